# Arundo-PKX

Arundo-PKX is the laser-line peak extractor of a 3D inspection sensor's
vision processor. For each of 2,048 sensor columns it fits a parabola to the
log intensity of a window of rows, keeps the strongest peak of the profile
and sends 2,048 results on a 256-bit AXI4-Stream after the profile ends.
Pixels arrive 32 per cycle at 1.0 GHz. The block is built in ASAP7 and
closed at the SS corner (0.63 V, 100 C).

The design has two levels: `pkx_top` (pixel feeder, line buffers, state
memories, spine registers, result packer and AXI4-Lite registers) and
`pkx_tile` (four lanes), hardened once and placed eight times. It is built
at a window of W = 5 rows, with 21 SRAM macros (5 line buffers, 16 state
macros).

![pkx_tile after detailed placement](runs/pictures/pkx_tile_place.png)

`pkx_tile` after detailed placement (run r04, commit b20afdd). The four lanes are the
vertical strips, with their moment, reciprocal and multiplier registers in
bit-ordered slices, and all pins are on the south edge.

## Targets and results

Figures come from the runs in `runs/` (the run and its commit are given).
Timing is at SS with ideal clocks, 30 ps uncertainty and 5% derates, and
the tile's views at the top are estimates from its placed database.

| target | specification | measured | run, commit |
|---|---|---|---|
| clock, tile | 1.0 GHz at SS (placed WNS of -50 ps or better) | WNS +14.0 ps, TNS 0 placed; +149 ps register to register in functional mode | r04, b20afdd |
| routed tile | setup and hold at SS and FF | setup +62.1 ps at SS; hold +37.5 ps at SS, +11.0 ps at FF; 0 router violations; DRC, LVS and IR drop (0.37%) pass | r07, d4c2770 |
| clock, top | 1.0 GHz at SS (placed WNS of -50 ps or better) | WNS +16.6 ps, TNS 0 placed; -245 ps at the first global route | r05, a7da0dd |
| throughput | 32 pixels a cycle | `pixels_per_cycle` 32 | r06, e8fd8b2 |
| drain | 256 cycles a packet | `drain_cycles` 256 | r06, e8fd8b2 |
| size | about 224,000 cells | 267,271 at first synthesis (W = 5); 270,246 placed (8 x 30,199 + 28,654) | r01, r04, r05 |
| tile outline | 2:1 at 58% | 125.5 x 62.9 um core, 57.7% | r04, b20afdd |
| tile pins | one long edge, facing the spine | 501 of 501 on the south edge, M5 and M3 | r04 |
| channels | at most 12 um | 10.15 um | r05 |
| spine congestion | zero overflow (DR-10) | 0 overflow; worst cut 48% of M4 and M6 tracks | r05 |
| SLVT share | at most 32% a level | tile 0.1%, top 0.04% | r04, r05 |
| slice placement | 90% within 2 um | 3,180 of 3,180 (100%) | r04 |
| scan | chains of at most 700 flops | all flops are scan flops; tile 4,579 flops for 8 chains; chains stitched in the top's flow, not yet in the tile's | r04, r05 |
| insertion delay, skew | at most 595 ps, 100 ps (about 200 ps in the tile, 25 ps spread) | tile alone: mean 195 ps at SS, 24.1 ps skew; the top's tree is not built | r07, d4c2770 |
| IR drop | 3% a rail (0.5% tile, 2.5% top) | not run | |
| sign-off | SIGNOFF PASS at both levels | lock, design, bench and mutants (30 of 30, 19 of 20) pass at both levels; early sign-off passes at both levels; the full run has not been made | r06, e8fd8b2 |

## Status

Closed:

- The specification, interface notes, review table (DR-1 to DR-15) and
  integration notes.
- The bit-exact lane model, the port-level model, the case generator and
  the ten-run testbench, which passes with mutants at both levels.
- The RTL of both levels at full size, built at W = 5 by the sizing rule
  (r01).
- Both levels through placement at 1.0 GHz within the target, with the
  tile's floorplan check and the early sign-off of both levels in CI.
- The tile through clock tree, routing and GDS, with setup and hold met at
  SS, TT and FF, and DRC, LVS and IR drop passing at sign-off (r07).

Open:

- The top's first global route misses timing by 245 ps (r05): line-buffer
  read registers must be placed beside their macros, and the per-column
  spine registers kept apart in synthesis.
- The tile's full sign-off run (r07) fails on coverage (87.2% of lines,
  88.6% of branches, against 90%) and on a missing runs/signoff.csv row.
  Every other check passes.
- The top's clock tree, routing and GDS, the full sign-off at both
  levels, and the top's IR-drop run with the bump feed points and the
  tiles' current (DR-8, DR-12).
- One mutant survives (a line buffer's read-data enable stuck at 1), which
  no port-level test can see (r06).
- The floorplan check has no top-level cases yet.
- The own checks that the sign-off command does not make: flat timing,
  insertion and skew, scan shift, the four-state reset simulation (the
  RTL avoids the struct forms that Icarus misreads) and coverage.
- Nothing is signed off: no level has a SIGNOFF PASS.

## Documents

- `doc/spec.rst`: the specification, with floorplan, clocking and sizes
- `doc/interface.rst`: ports, registers and the outcome where requests meet
- `doc/design_review.rst`: review findings and the tests that cover them
- `doc/integration.rst`: notes for the integrating team
- `runs/`: the run table and a record for each run that decided something

## Tools

The project needs the installed tools of this machine kind: Yosys (with
`read_slang`), OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout,
Python 3, GNU make, OpenROAD-flow-scripts' ASAP7 platform under
`$FLOW_HOME/platforms/asap7`, and the `signoff` command, which is the
project's sign-off. Only a `signoff` verdict of SIGNOFF PASS counts as
signed off.

## Building and testing

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs `signoff run --only lock,design,bench,mutants` at both levels, the tile's
flow through detailed placement with the floorplan check (and the check's
own failure on a bad input), and `signoff run --early` on the placed tile
and the synthesized top. Stage targets save a database each under `build/`
(`make tile-place`, `make top-place`, `make top-groute`). On a clean clone
with 15 cores, `make ci` took 1,131 s at commit 7d1cf6c.

# Arundo-PKX

Arundo-PKX is the laser-line peak extractor of a 3D inspection sensor's
vision processor. For each of 2,048 sensor columns it fits a parabola to the
log intensity of a window of rows, keeps the strongest peak of the profile
and sends 2,048 results on a 256-bit AXI4-Stream after the profile ends.
Pixels arrive 32 per cycle at 1.0 GHz. The block is built in ASAP7 and
closed at the SS corner (0.63 V, 100 C). It has two levels: `pkx_top`
holds the pixel feeder, 5 line buffers, 16 state macros, the spine
registers, the result packer and the AXI4-Lite registers, and `pkx_tile`
(four lanes) is hardened once and placed eight times. It is built at a
window of W = 5 rows.

![pkx_top after detailed routing](runs/pictures/pkx_top_route.png)

`pkx_top` after detailed routing and its ECO stages (run r26, whose
databases r27 rebuilt byte for byte): the eight tiles in two rows, the
spine between them with the line buffers on its center line and the
state macros beside the tile pins, and the pixel and result ports on the
west and east edges.

**Release 1.0** (`doc/release.rst`, tag `v1.0`). Both levels are signed
off: r27, a `make signoff` from a clean clone at b9f2b1d and e28ee25
(`runs/r27_clean_build.rst`), read SIGNOFF PASS for `pkx_tile` and
`pkx_top` and all 24 own checks pass. No stage input changed between
those commits and the release commit. On r27's databases,
`signoff run --release` reads SIGNOFF PASS at both levels, and the
hand-off views of the release commit pass their checks
(`runs/r29_release.rst`). A second clean build of the top (r28) repeated
every r27 database byte for byte through `6_final.odb`.

## Targets and results

Timing is at SS (0.63 V, 100 C) with 30 ps setup and 8 ps hold
uncertainty and 5% derates. Paths through an SRAM rest on its typical-only
view with a 10% derate and are estimates. Every figure is from r27
(e28ee25; the tile's databases are r23's, rebuilt byte for byte).

| target | specification | measured |
|---|---|---|
| sign-off, tile | SIGNOFF PASS | SIGNOFF PASS (26 passed; 27 under `--release`) |
| sign-off, top | SIGNOFF PASS | SIGNOFF PASS (28 passed; 29 under `--release`) |
| own checks | every one passes | 24 of 24 |
| routed top | setup and hold at SS and FF | setup +18.8 ps at SS, +132.9 ps at TT, +182.2 ps at FF; hold +25.0 ps at SS, +16.4 ps at TT, +5.6 ps at FF, both modes; 0 router violations |
| routed tile | setup and hold at SS and FF | setup +63.1 ps at SS; hold +38.0 ps at SS, +25.8 ps at TT, +11.2 ps at FF; 0 router violations |
| flat timing | setup and hold across the hierarchy | setup +18.8 ps at SS; hold +5.2 ps at FF, both modes |
| insertion delay | at most 595 ps | 585.4 ps at `u_spine_column_1.u_row_held` |
| skew | at most 100 ps | 78.4 ps flat (507.0 to 585.4 ps over 45,356 sinks) |
| port skew | 50 ps | top 26.0 ps, tile 12.2 ps |
| clock slew | 60 ps at TT | top 44.5 ps, tile 23.8 ps at the register clock pins |
| throughput | 32 pixels a cycle | `pixels_per_cycle` 32 |
| drain | 256 cycles a packet | `drain_cycles` 256 |
| size | about 224,000 cells | 319,214 (8 x 34,057 + 46,758) |
| outline, goal | tile 8,307 um2, top 147,830 um2 | tile 8,306.6 um2; top 146,483 um2 (604.15 x 242.46 um) |
| pins | tile on one long edge; top by interface | tile 501 of 501 on the south edge; top 849 of 849 on their edges |
| scan | chains of at most 700 flops | tile 8 chains of 572 to 573; top 14 plus 64 through the tiles |
| reset | no control output unknown after reset | 12 of 12 outputs known |
| state read to write-back | at most 60 cycles | 5 cycles at the tile pins |
| IR drop | 0.5% in the tile, 2.5% at the top | tile 0.37%; top 1.99% (13.9 mV) with the bump feed points |
| power | from the workload | tile 17.7 mW; top 318.7 mW at TT, the tiles included |

## Status

Closed: every target above, in one clean build, and the hand-off views
with their checks. The violation classes and their fixes are in
`doc/closure.rst`.

Open (figures and causes in `doc/closure.rst` and `doc/release.rst`):

- DR-9's 35 ps budget for the top's own clock sinks is not met; flat
  timing meets every path through a tile pin (`doc/spec.rst`, Timing
  budgets).
- 3,087 of 8,958 hold cells could go (`make top-hold-cells`, r24); no
  ECO stage removes cells.
- The register files' Liberty power (5.5 mW each against 1.2 mW in the
  IR budget) was not analysed further.
- The tree ECO's plan reads the arrivals once and does not bound what a
  move does to the new parent's other loads.
- The top's leaf buffers each drive two tile clock pins, which see 36 to
  136 ps of transition at SS; flat timing meets every path, and the
  tile's hand-off models are written for that range. Timed with those
  models, the top reads hold +2.9 ps at FF (+5.6 ps in sign-off).
- Six mutants survive the sign-off's mutant check at the ports; own
  checks (`check-clock-gates`, `check-reciprocal-sweep`) catch their
  changes.
- The kit has no antenna rules, so the route and ECO stages' antenna
  checks cannot find a violation; `make check-eco-route-fails` shows the
  ECO's refusal under rules added in its own session.

## Testing

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs `signoff run --only lock,design,bench,mutants,coverage` at both
levels beside the tile's flow through detailed placement and its floorplan
check, then the four-state reset simulation with its bad case and
`signoff run --early` at both levels. On a clean clone it took 836 s at
39af007 (v1.0) beside the top's ECO stages, 797 s at 407d171, 829 s at c854223 beside the top's ECO stage, 676 s at f6d918c
and 1,596 s at b9f2b1d at the lowest priority beside the top's sign-off
(15 cores).

## Flow

Each stage target saves a database under `build/`: `make tile-gds`,
`tile-final-views`, `top-place`, `top-cts` (the clock tree, the skew plan
stage `4_2_skew` and the tree's repair), `top-route-global`, `top-route`,
`top-eco` (the clock net and tile-launched hold ECO with routing,
`5_2_eco`), `top-tree-eco` (late clock subtrees hung on earlier nets, with
routing, `5_2_tree`), `top-hold-eco` (hold cells with routing, `5_2_hold`),
`top-vt-eco` and
`top-gds`. `make tile-final-eco ECO_FROM=<folder>
ECO_OUT=<folder>` runs the tile's ECO with routing on a routed tile into a
folder of its own. A stage is rebuilt when the content of its
inputs changes; `md5sum -c build/pkx_*/stamps/*.md5` shows which. `make
signoff` builds both levels to GDS, runs `signoff run --record` at both
levels and every own check, and fails unless both levels read SIGNOFF
PASS and every check passes. `make handoff` writes the integration views,
`make check-handoff-top` compares the top's model with its routed timing
and `make check-handoff-tile` times the routed top with the tile's
models. Reports: `make top-cell-classes`, `top-hold-cells`,
`spine-paths`. Each own check has a `-fails` target that shows it
rejecting a bad input from `tests/cases/`.

## Tools

The project needs Yosys with `read_slang`, OpenROAD and OpenSTA,
Verilator, Icarus Verilog, KLayout, Python 3, GNU make, the ASAP7 platform
of OpenROAD-flow-scripts under `$FLOW_HOME/platforms/asap7`, and the
machine's `signoff` command, which is the project's sign-off. Only a
`signoff` verdict of SIGNOFF PASS counts as signed off.

## Documents

- `doc/spec.rst`: the specification, with floorplan, clocking and sizes
- `doc/interface.rst`: ports, registers and the outcome where requests meet
- `doc/design_review.rst`: review findings and the tests that cover them
- `doc/integration.rst`: notes for the integrating team and the hand-off views
- `doc/closure.rst`: the closure report, with margins, every violation
  class, what is open, waived or unchecked, and the surviving mutants
- `runs/`: the run table and a record for each run that decided something

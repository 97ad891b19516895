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

![pkx_top after detailed routing](runs/pictures/pkx_top_route.png)

`pkx_top` after detailed routing (run r09): the eight tiles in two rows,
the spine between them with the line buffers on its center line and the
state macros beside the tile pins, and the pixel and result ports on the
west and east edges.

![pkx_tile after detailed routing](runs/pictures/pkx_tile_route.png)

`pkx_tile` after detailed routing (run r07), all pins on the south edge.

## Targets and results

Figures come from the runs in `runs/` (the run and its commit are given).
Timing is at SS (0.63 V, 100 C) with 30 ps setup and 8 ps hold
uncertainty and 5% derates; paths through an SRAM rest on its typical-only
view with a 10% derate and are estimates.

| target | specification | measured | run, commit |
|---|---|---|---|
| sign-off, tile | SIGNOFF PASS | SIGNOFF PASS, 26 checks | r08, 1efb78d and de56172 |
| sign-off, top | SIGNOFF PASS | SIGNOFF FAIL: 22 checks pass; ir, drc, lvs, slack, clocks, electrical and levels fail (see Status). On the GDS streamed again, drc, lvs and levels pass | r09, 685a62f and 947ab48 |
| routed tile | setup and hold at SS and FF | setup +62.1 ps at SS; hold +37.5 ps at SS, +11.0 ps at FF; 0 router violations; DRC, LVS pass | r07, d4c2770 |
| routed top | setup and hold at SS and FF | setup -33.7 ps (11 scan-input endpoints) at SS; hold -20.7 ps at FF (45 endpoints); 0 router violations | r09, 0175f98 |
| flat timing | setup and hold across the hierarchy | setup -135.1 ps at SS in the functional mode; hold -24.7 ps at FF in both modes and +6.4 ps at SS; hold inside the tiles 4.0 ps worse than alone | r09 |
| insertion delay | at most 595 ps | 571.7 ps at most, flat, SS | r09 |
| skew | at most 100 ps | 152.6 ps (419.1 to 571.7 ps) | r09 |
| throughput | 32 pixels a cycle | `pixels_per_cycle` 32 | r08 |
| drain | 256 cycles a packet | `drain_cycles` 256 | r08 |
| size | about 224,000 cells | 317,278 placed and routed (8 x 34,057 + 44,822) | r07, r09 |
| tile outline | 2:1 at 58% | 125.5 x 62.9 um core, 57.7% placed (63.7% routed, with hold cells) | r04, r07 |
| top outline | tiles, spine and strips | die 604.15 x 242.46 um, channels 10.15 um, spine 110.16 um | r09 |
| pins | tile on one long edge; top by interface | tile 501 of 501 on the south edge; top 849 of 849 on their edges | r09 |
| SLVT share | at most 32% a level | tile 1.1%, top 2.3% | r09 |
| slice placement | 90% within 2 um | 3,180 of 3,180 (100%) | r07 |
| scan | chains of at most 700 flops, one domain each | tile 8 chains of 572 to 573; top 14 of up to 649 plus 64 through the tiles; shift simulation 78 of 78 | r09 |
| reset | no control output unknown after reset | 12 of 12 outputs known (Icarus) | c72b70d |
| state read to write-back | at most 60 cycles | 5 cycles at the tile pins | d03c835 |
| coverage | 90% of lines and branches | tile 100% and 100% of the counted points (two exclusions with reasons), top 93.3% and 94.0% | r08 |
| IR drop | 0.5% in the tile, 2.5% at the top | tile 0.36%; top 2.58% (VDD) and 2.76% (VSS) with the bump feed points | r08, r09 |
| power | from the workload | tile 17.7 mW; top 175.6 mW at TT, the tiles included | r08, r09 |
| port skew | 50 ps | 30 ps at most at the top | r09 |

## Status

Closed:

- The specification, interface notes, review table (DR-1 to DR-15),
  integration notes, models, case generator and the ten-run testbench.
- The RTL of both levels at full size, built at W = 5 (r01).
- `pkx_tile`: routed to GDS and signed off (SIGNOFF PASS, r08, commit
  1efb78d), with coverage at 100% of the counted lines and branches.
- `pkx_top`: placed, clock tree, routed with 0 router violations, GDS
  (r09). Spine congestion, insertion delay, SLVT share, channels, pins and
  scan pass.
- Own checks, each with a case that it must reject: floorplan and targets
  at both levels, placed and routed; flat timing with insertion and skew;
  scan shift through every chain at both levels; the four-state reset
  simulation; the state read to write-back bound. CI runs coverage and
  the reset simulation.

Open:

- The top is not signed off. Its sign-off (r09) misses setup at SS by
  33.7 ps on the scan inputs of the tiles, hold at FF by 20.7 ps on SRAM
  data inputs, data slew on 54 drain entry inputs (468 ps against 320),
  clock slew at TT on 159 clock pins (168 ps against 60), and IR drop.
  Each stands in signoff/pending with its figure. LVS, DRC's cell check
  and levels failed in that run on a GDS streamed without the tile's
  abstract and on a tile run of an earlier stream; on the GDS streamed
  again and the tile's repeated run, drc, lvs and levels pass (signoff run
  --only drc,lvs,levels, commit 947ab48).
- Skew across the hierarchy is 152.6 ps against 100 ps. The top's
  ungated register tree spreads over 120 ps, and the SRAM clock pins sit
  30 to 100 ps after the leaves they hang on.
- Flat setup reads -135.1 ps on the same scan-input paths, through the
  tile's scan-in hold buffers.
- Four mutants survive the sign-off's mutant check, and the thresholds are
  met (tile 90.0% and 95.0%, top all and control draws above them). No
  port-level test exists for them at the built size, for the reasons in
  "Surviving mutants" below. The side-by-side simulations behind those
  reasons ran outside the committed checks.
- The restart and 1,025-row bench cases use one-beat rows for simulation
  speed.
- The ECO stage (flow/pkx_top/eco.tcl) was tried twice on the routed top
  and stopped both times: its detailed route began from about 411,000
  violations (r09). The pre-ECO database is the best routed top.
- IR drop at the top is 2.58% on VDD and 2.76% on VSS against 2.5%, at
  the south state macros of spine columns 0 and 2.
- `make signoff` has not been run from a clean checkout; the figures above
  come from the stage targets and sign-off runs named in the table. The
  routed top was built from the RTL of commit 5549c73, whose drain differs
  from the frozen RTL only in the form of one expression; sign-off's rtl
  and equiv checks pass between the frozen RTL and that netlist.

## RTL freeze

The RTL is frozen at commit c72b70d. The runs of r09 called for two RTL
changes, both made before the freeze: the tiles' chains reach the top's
scan ports, and the drain registers the served flags itself. From here an
RTL change needs a reason from a report, a review or a failing test,
written in its commit and in its run record. With the freeze the
specification's outline (tile die 127.66 x 65.07 um, top die 604.15 x
242.46 um) is the die-area goal of each level.

## Surviving mutants

Each survivor leaves every port the same in every cycle after a reset of
legal length, at W = 5. The argument has to be repeated when W changes.

- Tile 9 and 26 invert the inverter that forms bit 0 of the Booth negation
  word in the reciprocal's product stage (lanes 3 and 1), which moves ERR
  by one. Over every positive D up to 8,191 the reciprocal then differs
  for 24 values. A window's D is 10 y(0) + 5 (y(-1) + y(1)) - 10 (y(-2) +
  y(2)), a multiple of 5 of at most 5,100, and the only multiples of 5
  among the 24 are D = 15 x 2^k for k = 0 to 8. All nine normalise to
  M = 61,440, where RM becomes 17,475 in place of 17,476. Both give the
  width-table index 34, and DELTA8 = (56 S1 RM) >> (11 + E) is the same
  for both at every E from 3 to 11 and every S1 from -765 to 765, so the
  position, amplitude, width and live flag do not change. A Verilator run
  of pkx_reciprocal over every D, and of pkx_lane_multiplier over 41,337
  windows with both values (0 differ; 263 differ with RM = 17,460), gave
  these figures.
- Tile 109 holds lane 1's clock gate open (`reciprocal_busy` stuck at 1 in
  its enable). Each pipeline stage's flag is the flag before it ANDed with
  a data condition, and the gate is open whenever a window is at the
  input, a flag is set, or reset is asserted. The added edges come only
  while every flag is clear, and change only the data of empty stages,
  which the result compare reads only while a lane's live flag is set.
  Two tiles run side by side over 200,000 random cycles with 77 resets
  differed on no port (3,425 differences with `reciprocal_busy` dropped
  from the enable instead).
- Top 91 holds `g_line_buffer[4].u_line_buffer.r` at 1, so the read data
  register loads at every edge. The macro changes `rd_out` only at the
  edge that ends a read, and the register's gate is open in the cycle
  after every read and throughout reset, so both designs hold the same
  data except after a read in the last cycle of the line buffer's reset.
  The feeder blocks reads in the cycle after any reset cycle, so that read
  needs a reset of exactly one cycle; the specification's minimum is 16.
  Two line buffers side by side over 400,000 cycles differed nowhere with
  resets of 2 or 16 cycles, and 987 times with one-cycle resets.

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

It runs `signoff run --only lock,design,bench,mutants,coverage` at both
levels side by side with the tile's flow through detailed placement and
its floorplan check (and the check's own failure on a bad input), then the
four-state reset simulation and its bad case, and `signoff run --early` on
the placed tile and the synthesized top. On a clean clone with 15 cores,
`make ci` took 661 s at commit de56172, while sign-off runs shared the
machine.

Each stage target saves a database under `build/`: `make tile-gds`,
`make tile-final-views`, `make top-place`, `make top-cts`,
`make top-route-global`, `make top-route`, `make top-eco`, `make top-gds`.
The top's final stage takes the routed database (`5_route`) unless
`TOP_FINAL_FROM=5_2_eco` names the ECO stage. A stage is rebuilt when the
content of its inputs changes; `md5sum -c build/pkx_*/stamps/*.md5` shows
which. `make signoff` builds both levels from the committed files to GDS,
runs `signoff run --record` at both levels and every own check, and fails
unless both levels read SIGNOFF PASS and every check passes. The own
checks also run alone: `make check-flat-timing`, `check-scan-tile`,
`check-scan-top`, `check-scan-in-cone`, `check-reset`,
`check-state-latency`, `check-tile-bench`, `check-floorplan-top` and
`check-floorplan-routed`. The targets `check-flat-timing-fails`,
`check-scan-fails`, `check-scan-in-cone-fails`, `check-reset-fails`,
`check-state-latency-fails`, `check-tile-bench-fails`,
`check-floorplan-fails` and `check-floorplan-top-fails` show each check
rejecting a bad input from `tests/cases/`.

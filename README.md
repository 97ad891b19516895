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

`pkx_top` after detailed routing and its ECO stages (run r25): the eight
tiles in two rows, the spine between them with the line buffers on its
center line and the state macros beside the tile pins, and the pixel and
result ports on the west and east edges.

**Both levels read SIGNOFF PASS in r25, but the design is not closed.**
r25 (`runs/r25_eco.rst`) ran `make signoff` at f7a24bc on r24's databases
up to the detailed route, with the top's new ECO stages with routing
after it: the tile reads SIGNOFF PASS with 27 checks and the top with 29.
Flat timing, an own check, still fails on insertion (613.6 ps against
595 ps) and on hold at FF (-0.7 ps at one endpoint), so 23 of the 24 own
checks pass. r25 is not a clean build from one commit (its stages up to
the route are r24's), and release 1.0 is not cut.

## Targets and results

Timing is at SS (0.63 V, 100 C) with 30 ps setup and 8 ps hold
uncertainty and 5% derates. Paths through an SRAM rest on its typical-only
view with a 10% derate and are estimates. r25's ECO stages ran at c854223
and 1575bfe and its sign-off at f7a24bc; r24 ran at commits 508895c to
3c6abf4 in one clone; r16 at 7cce67e, r17 at 78035de, r19 at 2316917.

| target | specification | measured | run |
|---|---|---|---|
| sign-off, tile | SIGNOFF PASS | SIGNOFF PASS, 27 checks | r25 (r23's tile); r24, r16, r19 |
| sign-off, top | SIGNOFF PASS | SIGNOFF PASS, 29 checks | r25 (r24: FAIL on one clock net's slew, 337 ps at FF) |
| routed top | setup and hold at SS and FF | setup +18.8 ps at SS, +126.1 ps at TT, +175.9 ps at FF; hold +18.9 ps at SS, +9.6 ps at TT, +5.4 ps at FF, both modes; 0 router violations | r25 |
| routed tile | setup and hold at SS and FF | setup +63.1 ps at SS; hold +38.0 ps at SS, +25.8 ps at TT, +11.2 ps at FF; 0 router violations | r25 (r23's tile) |
| flat timing | setup and hold across the hierarchy | setup +18.8 ps at SS; hold +19.0 ps at SS, **-0.7 ps at FF** (1 endpoint, both modes) | r25 (r24: -1.4 ps at FF) |
| insertion delay | at most 595 ps | **613.6 ps** at the read-data flops of `g_line_buffer[3]` | r25 (r24 620.4 ps) |
| skew | at most 100 ps | 91.6 ps flat (522.0 to 613.6 ps over 45,356 sinks) | r25 (r24 115.2 ps) |
| port skew | 50 ps | 38.9 ps at most | r25 |
| clock slew | 60 ps at TT | 44.5 ps at most at the register clock pins | r25 |
| electrical | 320 ps slew | passes; worst clock net 195.6 ps at SS in the ECO stage's reading | r25 (r24 337.0 ps) |
| throughput | 32 pixels a cycle | `pixels_per_cycle` 32 | r25 |
| drain | 256 cycles a packet | `drain_cycles` 256 | r25 |
| size | about 224,000 cells | 319,001 (8 x 34,057 + 46,545) | r25 |
| outline, goal | tile 8,307 um2, top 147,830 um2 | tile 8,306.6 um2 (goal passes); top 146,483 um2 (604.15 x 242.46 um) | r25 |
| pins | tile on one long edge; top by interface | tile 501 of 501 on the south edge; top 849 of 849 on their edges | r15 |
| scan | chains of at most 700 flops | tile 8 chains of 572 to 573; top 14 plus 64 through the tiles | r25 |
| reset | no control output unknown after reset | 12 of 12 outputs known | r25 (own check) |
| state read to write-back | at most 60 cycles | 5 cycles at the tile pins | r25 (own check) |
| IR drop | 0.5% in the tile, 2.5% at the top | top 1.99% (13.9 mV) with the bump feed points; tile passes | r25 |
| power | from the workload | tile 17.7 mW; top 318.7 mW at TT, the tiles included | r25 |

## Status

Closed in r25: the top's electrical miss (the clock net ECO splits the
routed register tree's slow nets, `clknet_5_1_0_clk_regs` from 324.5 to
53.9 ps), flat skew (91.6 ps), the top's ECO stages with routing
(`5_2_eco` and `5_2_hold`, 0 router violations) and the tile's ECO on
request (`make tile-final-eco`, a hold cell routed clean on the signed-off
tile). Closed in r24: the top's setup, the Vt ECO stage's reading, the
AXI4-Lite port strip and the skew plan from the build's own tree.

Open (figures and causes in `doc/closure.rst` and the run records):

- Flat insertion: 613.6 ps; the latest flops hang behind a gate on a
  three-load net of the tiles' tree (`delaynet_18_clk`), which the clock
  net ECO leaves for its four-load floor.
- Flat hold at FF: -0.7 ps at `u_spine_column_1.r[102]/D`, fed by a tile
  through a top hold cell; the tile's timing views read hold a few ps
  better than flat timing, and the ECO's 15 ps margin for them covers only
  pins that a tile drives with no top cell between.
- Repeatability: the tree repair's `optimize_mirroring` mirrored one
  instance more in r24b than in r24; two more runs on r24's input gave
  r24's database, so the difference is intermittent.
- A clean build from one commit with the ECO stages has not been run.
- DR-9's 35 ps budget for the top's own sinks is not met; flat timing
  meets every path through a tile pin (`doc/spec.rst`, Timing budgets).
- 3,087 of 8,958 hold cells could go (`make top-hold-cells`, r24); no
  ECO stage removes cells yet.
- The register files' Liberty power (5.5 mW each against 1.2 mW in the
  IR budget) was not analysed further.
- Six mutants survive the sign-off's mutant check at the ports; own checks
  (`check-clock-gates`, `check-reciprocal-sweep`) catch their changes.
- The ECO stages' checks on the route (violations left, a net without
  wire, antennas) were not driven by a bad input; the tile ECO's reading
  after the change is (`make tile-final-eco-fails`).
- Release 1.0 has not been cut.

## Testing

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs `signoff run --only lock,design,bench,mutants,coverage` at both
levels beside the tile's flow through detailed placement and its floorplan
check, then the four-state reset simulation with its bad case and
`signoff run --early` at both levels. On a clean clone it took 797 s at
407d171, 829 s at c854223 beside the top's ECO stage and 676 s at f6d918c
(15 cores).

## Flow

Each stage target saves a database under `build/`: `make tile-gds`,
`tile-final-views`, `top-place`, `top-cts` (the clock tree, the skew plan
stage `4_2_skew` and the tree's repair), `top-route-global`, `top-route`,
`top-eco` (the clock net and tile-fed hold ECO with routing, `5_2_eco`),
`top-hold-eco` (hold cells with routing, `5_2_hold`), `top-vt-eco` and
`top-gds`. `make tile-final-eco ECO_FROM=<folder>
ECO_OUT=<folder>` runs the tile's ECO with routing on a routed tile into a
folder of its own. A stage is rebuilt when the content of its
inputs changes; `md5sum -c build/pkx_*/stamps/*.md5` shows which. `make
signoff` builds both levels to GDS, runs `signoff run --record` at both
levels and every own check, and fails unless both levels read SIGNOFF
PASS and every check passes. `make handoff` writes the integration views
and `make check-handoff-top` compares the top's model with its routed
timing. Reports: `make top-cell-classes`, `top-hold-cells`,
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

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

`pkx_top` after detailed routing and its ECO stages (run r26): the eight
tiles in two rows, the spine between them with the line buffers on its
center line and the state macros beside the tile pins, and the pixel and
result ports on the west and east edges.

**Both levels read SIGNOFF PASS in r26 and all 24 own checks pass.**
r26 (`runs/r26_tree_eco.rst`) ran `make signoff` at c81f420 on r24's
databases up to the detailed route: the tile reads SIGNOFF PASS with 27
checks, the top with 29, and flat timing passes (insertion 585.4 ps, skew
78.4 ps, hold +5.2 ps at FF). The clean build r27 (`runs/r27_clean_build.rst`,
a clean clone at b9f2b1d and e28ee25) rebuilt every database of r26 byte
for byte, from the global route through `6_final.odb`, and a second clean
build (r28) repeated r27 through the global route. r27's `make signoff`
ended with SIGNOFF PASS at both levels (tile 26 checks passed, top 28,
as the verdict lines count them) and all 24 own checks pass, with every
top figure equal to r26's. Release 1.0 is not cut yet.

## Targets and results

Timing is at SS (0.63 V, 100 C) with 30 ps setup and 8 ps hold
uncertainty and 5% derates. Paths through an SRAM rest on its typical-only
view with a 10% derate and are estimates. r26's ECO stages and sign-off
ran at c81f420 on r24's databases up to the route; r25 ran at c854223,
1575bfe and f7a24bc; r24 at commits 508895c to 3c6abf4 in one clone; r16
at 7cce67e, r19 at 2316917.

| target | specification | measured | run |
|---|---|---|---|
| sign-off, tile | SIGNOFF PASS | SIGNOFF PASS, 27 checks | r26 (r23's tile); r25, r24, r16, r19 |
| sign-off, top | SIGNOFF PASS | SIGNOFF PASS, 29 checks | r26; r25 (r24: FAIL on one clock net's slew, 337 ps at FF) |
| routed top | setup and hold at SS and FF | setup +18.8 ps at SS, +132.9 ps at TT, +182.2 ps at FF; hold +25.0 ps at SS, +16.4 ps at TT, +5.6 ps at FF, both modes; 0 router violations | r26 |
| routed tile | setup and hold at SS and FF | setup +63.1 ps at SS; hold +38.0 ps at SS, +25.8 ps at TT, +11.2 ps at FF; 0 router violations | r26 (r23's tile) |
| flat timing | setup and hold across the hierarchy | setup +18.8 ps at SS; hold +25.1 ps at SS, +5.2 ps at FF, both modes | r26 (r25: -0.7 ps at FF) |
| insertion delay | at most 595 ps | 585.4 ps at `u_spine_column_1.u_row_held` | r26 (r25 613.6 ps) |
| skew | at most 100 ps | 78.4 ps flat (507.0 to 585.4 ps over 45,356 sinks) | r26 (r25 91.6 ps) |
| port skew | 50 ps | 26.0 ps at most | r26 |
| clock slew | 60 ps at TT | 44.5 ps at most at the register clock pins | r26 |
| electrical | 320 ps slew | passes; worst clock net 195.6 ps at SS in the clock net ECO's reading | r26 (r24 337.0 ps) |
| throughput | 32 pixels a cycle | `pixels_per_cycle` 32 | r26 |
| drain | 256 cycles a packet | `drain_cycles` 256 | r26 |
| size | about 224,000 cells | 319,214 (8 x 34,057 + 46,758) | r26 |
| outline, goal | tile 8,307 um2, top 147,830 um2 | tile 8,306.6 um2 (goal passes); top 146,483 um2 (604.15 x 242.46 um) | r26 |
| pins | tile on one long edge; top by interface | tile 501 of 501 on the south edge; top 849 of 849 on their edges | r15 |
| scan | chains of at most 700 flops | tile 8 chains of 572 to 573; top 14 plus 64 through the tiles | r26 |
| reset | no control output unknown after reset | 12 of 12 outputs known | r26 (own check) |
| state read to write-back | at most 60 cycles | 5 cycles at the tile pins | r26 (own check) |
| IR drop | 0.5% in the tile, 2.5% at the top | top 1.99% (13.9 mV) with the bump feed points; tile passes | r26 |
| power | from the workload | tile 17.7 mW; top 318.7 mW at TT, the tiles included | r26 |

## Status

Closed in r26: flat insertion (585.4 ps; the tree ECO `5_2_tree` hangs
late clock subtrees on earlier nets nearby, and the Vt ECO's skew swaps
stop at 590 ps and speed the latest branch while it stands past it),
flat hold at FF (+5.2 ps; the tile-launched hold margin now covers every
path through a tile output, with top cells on it or not) and the tree
repair's repeatability (the cell mirroring moved to the global-route
stage's fresh session, b9f2b1d, which gives r24's global route byte for
byte). Closed in r25: the top's electrical miss, flat skew and the ECO
stages with routing; in r24: the top's setup, the Vt ECO stage's reading,
the AXI4-Lite port strip and the skew plan from the build's own tree.

Open (figures and causes in `doc/closure.rst` and the run records):

- Release 1.0: the top's `signoff run --release`, the hand-off views from
  r27 and the release notes.
- The tree ECO's plan reads the arrivals once: it does not follow what a
  move does to the net it leaves, nor what a new load does to the
  parent's other loads (r26: one branch 18 ps later, mended by the Vt
  ECO's insertion swaps).
- DR-9's 35 ps budget for the top's own sinks is not met; flat timing
  meets every path through a tile pin (`doc/spec.rst`, Timing budgets).
- 3,087 of 8,958 hold cells could go (`make top-hold-cells`, r24); no
  ECO stage removes cells yet.
- The register files' Liberty power (5.5 mW each against 1.2 mW in the
  IR budget) was not analysed further.
- Six mutants survive the sign-off's mutant check at the ports; own checks
  (`check-clock-gates`, `check-reciprocal-sweep`) catch their changes.
- The kit has no antenna rules, so the antenna checks of the route and
  ECO stages cannot find a violation; `make check-eco-route-fails` shows
  the ECO's three route refusals failing on bad inputs, the antenna one
  under rules added in its own session.
- Release 1.0 has not been cut.

## Testing

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs `signoff run --only lock,design,bench,mutants,coverage` at both
levels beside the tile's flow through detailed placement and its floorplan
check, then the four-state reset simulation with its bad case and
`signoff run --early` at both levels. On a clean clone it took 797 s at
407d171, 829 s at c854223 beside the top's ECO stage, 676 s at f6d918c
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

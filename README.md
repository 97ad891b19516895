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

`pkx_top` after detailed routing (run r24): the eight tiles in two rows,
the spine between them with the line buffers on its center line and the
state macros beside the tile pins, and the pixel and result ports on the
west and east edges.

**The top is not signed off.** The latest build from committed files
(r24, `runs/r24_closure.rst`) reads SIGNOFF PASS at the tile and SIGNOFF
FAIL at the top, on the slew of one clock net and on a pending row that its
own setup had made stale; flat timing misses insertion, skew and hold at
FF. The misses are listed in `signoff/pending` and below.

## Targets and results

Timing is at SS (0.63 V, 100 C) with 30 ps setup and 8 ps hold
uncertainty and 5% derates. Paths through an SRAM rest on its typical-only
view with a 10% derate and are estimates. r24 ran at commits 508895c to
3c6abf4 in one clone (its record gives the passes); r16 at 7cce67e, r17 at
78035de, r19 at 2316917.

| target | specification | measured | run |
|---|---|---|---|
| sign-off, tile | SIGNOFF PASS | SIGNOFF PASS, 26 checks | r24 (r23's tile); r16, r19 |
| sign-off, top | SIGNOFF PASS | **SIGNOFF FAIL**: electrical (5 clock pins over the 320 ps slew limit on `clknet_5_1_0_clk_regs`, up to 337 ps at FF) and slack (the pending row for setup at SS no longer fails); every other check passes | r24; last PASS r17 (not a clean build) |
| routed top | setup and hold at SS and FF | setup +18.9 ps at SS, +124.7 ps at TT, +175.9 ps at FF; hold +20.6 ps at SS, +20.2 ps at TT, +5.5 ps at FF, both modes; 0 router violations | r24 (r19: -3.4 ps at SS) |
| routed tile | setup and hold at SS and FF | setup +63.1 ps at SS; hold +38.0 ps at SS, +25.8 ps at TT, +11.2 ps at FF; 0 router violations | r24 (r23's tile) |
| flat timing | setup and hold across the hierarchy | setup +18.9 ps at SS; hold +20.6 ps at SS, **-1.4 ps at FF** (1 endpoint); shift mode hold +20.6 ps at SS | r24 (r19: setup -9.0 ps) |
| insertion delay | at most 595 ps | **620.4 ps** at `u_spine_column_1.u_state_ram_south_0` wclk | r24 (r19 586.4 ps) |
| skew | at most 100 ps | **115.2 ps** flat (505.2 to 620.4 ps over 45,356 sinks) | r24 (r19 94.4 ps) |
| port skew | 50 ps | 31.9 ps at most | r24 |
| clock slew | 60 ps at TT | 44.3 ps at most at the register clock pins | r24 |
| throughput | 32 pixels a cycle | `pixels_per_cycle` 32 | r24 |
| drain | 256 cycles a packet | `drain_cycles` 256 | r24 |
| size | about 224,000 cells | 318,672 (8 x 34,057 + 46,216) | r24 |
| outline, goal | tile 8,307 um2, top 147,830 um2 | tile 8,306.6 um2 (goal passes); top 146,482 um2 (604.15 x 242.46 um) | r24 |
| pins | tile on one long edge; top by interface | tile 501 of 501 on the south edge; top 849 of 849 on their edges | r15 |
| scan | chains of at most 700 flops | tile 8 chains of 572 to 573; top 14 plus 64 through the tiles | r24 |
| reset | no control output unknown after reset | 12 of 12 outputs known | r24 (own check) |
| state read to write-back | at most 60 cycles | 5 cycles at the tile pins | r24 (own check) |
| IR drop | 0.5% in the tile, 2.5% at the top | top VDD 2.02%, VSS 2.03% (14.2 mV) with the bump feed points; tile passes | r24 |
| power | from the workload | tile 17.7 mW; top 319.2 mW at TT, the tiles included | r24 |

## Status

Closed in r24: the top's setup (the drain's `m_axis_tready` paths, RTL
change 24365f3; +18.9 ps at SS, flat as well), the Vt ECO stage's reading
(it now reads as sign-off reads, equal to sign-off's figures on r22), the
AXI4-Lite port strip (legalization finds every site on its first try),
the top's placement repeating (r24 and r24b byte for byte up to the skew
plan), and the skew plan made from the build's own tree.

Open (figures and causes in `doc/closure.rst` and `runs/r24_closure.rst`):

- Clock tree: the plan from placement parasitics left the routed tree at
  130.2 ps of skew and an SRAM clock pin at 620.4 ps, and the skew swaps
  took skew to 115.2 ps only; one clock net (`clknet_5_1_0_clk_regs`, 12
  leaf buffers) reaches 337 ps of slew, which a Vt swap can't mend.
- Flat hold at FF: -1.4 ps on one endpoint; the tile's timing views read
  hold a few ps better than flat timing (`doc/integration.rst`).
- Repeatability: the tree repair's `optimize_mirroring` mirrored one
  instance more in r24b than in r24, and the builds part from there.
- DR-9's 35 ps budget for the top's own sinks is not met; flat timing
  meets every path through a tile pin (`doc/spec.rst`, Timing budgets).
- 3,087 of 8,958 hold cells could go (`make top-hold-cells`), which needs
  an ECO with routing; the top's ECO stage with routing has not reached
  zero violations in the flow.
- The register files' Liberty power (5.5 mW each against 1.2 mW in the
  IR budget) was not analysed further.
- Six mutants survive the sign-off's mutant check at the ports; own checks
  (`check-clock-gates`, `check-reciprocal-sweep`) catch their changes.
- Release 1.0 has not been cut.

## Testing

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs `signoff run --only lock,design,bench,mutants,coverage` at both
levels beside the tile's flow through detailed placement and its floorplan
check, then the four-state reset simulation with its bad case and
`signoff run --early` at both levels. On a clean clone it took 676 s at
f6d918c, 796 s at 79fc760 and 2,125 s at c687bd8 beside the closure build
(15 cores).

## Flow

Each stage target saves a database under `build/`: `make tile-gds`,
`tile-final-views`, `top-place`, `top-cts` (the clock tree, the skew plan
stage `4_2_skew` and the tree's repair), `top-route-global`, `top-route`,
`top-vt-eco` and `top-gds`. A stage is rebuilt when the content of its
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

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

`pkx_top` after detailed routing (run r17): the eight tiles in two rows,
the spine between them with the line buffers on its center line and the
state macros beside the tile pins, and the pixel and result ports on the
west and east edges.

![pkx_tile after detailed routing](runs/pictures/pkx_tile_route.png)

`pkx_tile` after detailed routing (run r16), all pins on the south edge.

## Targets and results

Figures come from the runs in `runs/` (the run and its commit are given).
Timing is at SS (0.63 V, 100 C) with 30 ps setup and 8 ps hold
uncertainty and 5% derates; paths through an SRAM rest on its typical-only
view with a 10% derate and are estimates.

| target | specification | measured | run, commit |
|---|---|---|---|
| sign-off, tile | SIGNOFF PASS | SIGNOFF PASS, 26 checks, on the tile rebuilt from a clean clone | r16 at 7cce67e (before: r08, r10) |
| sign-off, top | SIGNOFF PASS | SIGNOFF PASS, 29 checks, clocks, slack, drc, lvs, ir and levels among them | r17 at 78035de (before: r16 at 7cce67e) |
| routed tile | setup and hold at SS and FF | setup +65.8 ps at SS; hold +37.1 ps at SS, +26.0 ps at TT, +9.5 ps at FF; 0 router violations; DRC, LVS pass | r16 |
| routed top | setup and hold at SS and FF | setup +16.3 ps at SS; hold +9.7 ps at SS, +23.3 ps at TT, +5.3 ps at FF, both modes; 0 router violations | r17 (r16: +2.1 ps, +3.4 ps at FF) |
| flat timing | setup and hold across the hierarchy | setup +10.2 ps at SS in the functional mode; hold +15.0 ps at SS and +4.1 ps at FF in the functional mode, +36.4 ps and +4.1 ps in the shift mode; hold inside the tiles 4.1 ps worse than alone at SS | r17 (r16: +8.9 ps, +2.1 ps at FF) |
| insertion delay | at most 595 ps | 580.5 ps at most, flat, SS (`u_spine_column_0.drain_data[130]`); r16 574.7 ps, r15 623.3 ps on the same placement; r20 580.4 ps, r19 586.4 ps | r17 |
| skew | at most 100 ps | 94.4 ps flat at SS (492.0 to 586.4 ps over 45,098 sinks) on the clean rebuild with the skew swaps, whose top misses setup (r19, below); 94.5 ps on r17's route (r20, SIGNOFF PASS at the top); r17 108.5 ps, r16 167.5 ps | r19 at 2316917; r20 at f857eac; r17 |
| throughput | 32 pixels a cycle | `pixels_per_cycle` 32 | r16 |
| drain | 256 cycles a packet | `drain_cycles` 256 | r16 |
| size | about 224,000 cells | 317,175 placed and routed (8 x 34,057 + 44,719) | r16 tile, r17 top |
| tile outline | 2:1 at 58% | 125.5 x 62.9 um core, 57.7% placed (63.7% routed, with hold cells) | r04, r07 |
| top outline | tiles, spine and strips | die 604.15 x 242.46 um, channels 10.15 um, spine 110.16 um | r15 |
| pins | tile on one long edge; top by interface | tile 501 of 501 on the south edge; top 849 of 849 on their edges | r15 |
| SLVT share | at most 32% a level | tile 1.1%, top 2.5% | r16 tile, r17 top |
| slice placement | 90% within 2 um | 3,180 of 3,180 (100%) | r16 |
| scan | chains of at most 700 flops, one domain each | tile 8 chains of 572 to 573; top 14 of up to 649 plus 64 through the tiles; shift simulation 78 of 78 at the top, 8 of 8 in the tile | r17 top, r16 tile |
| reset | no control output unknown after reset | 12 of 12 outputs known (Icarus) | c72b70d |
| state read to write-back | at most 60 cycles | 5 cycles at the tile pins | d03c835 |
| coverage | 90% of lines and branches | tile 100% and 100% of the counted points (two exclusions with reasons), top 93.3% and 94.0% | r16 tile, r17 top |
| IR drop | 0.5% in the tile, 2.5% at the top | tile 0.37%; top 1.95% (VDD) and 2.07% (VSS) with the bump feed points | r16 tile, r17 top |
| power | from the workload | tile 17.7 mW; top 318.4 mW at TT, the tiles included | r16 tile, r17 top |
| port skew | 50 ps | 39.9 ps at SS, 32.5 ps at TT, 35.7 ps at FF at the top (0 of 622 port registers over); r16 46.1 ps | r17 |
| clock slew | 60 ps at TT | 41.4 ps at most on the top's 8,503 register clock pins (r16 32.6 ps); tile 24.0 ps | r17 top, r16 tile |

## Status

The tile's figures come from r16 and the top's from r17, as each row
says. r16 rebuilt both levels from a clean clone at commit 7cce67e with
`make tile-gds tile-final-views top-place` and then `make signoff` (no
file changed in between; record in runs/r16_clean_rebuild.rst, 17,487 s
in all). r17 (commit 78035de, runs/r17_top_skew_plan.rst) started from
r16's build: the same tile and the same top up to its clock tree, and
`make top-gds` ran the new skew plan stage (`4_2_skew`) and every top
stage after it to GDS; `signoff run --record` then ran at the top and
the top's own checks ran beside it. The clock stage was not run again:
its script changed after r16 only in comments and in options that are
off by default, with which it wrote r16's database byte for byte (r16
record), and its stamp was rewritten by hand. A clean `make signoff` at
r17's commit has not been run; it would run the clock stage too. r20
(runs/r20_skew_swaps.rst) took r17's routed top through the Vt ECO stage
with the new skew swaps (commit 61ad129), the final stage and GDS, and
read flat skew 94.5 ps and SIGNOFF PASS at the top; it stands on r17's
build, so the top's figures above stay r17's.

r19 (runs/r19_clean_rebuild.rst) ran `make signoff SIGNOFF_JOBS=12` from
a clean clone, in three passes in that clone: commit a02af49 to the top's
detailed route, then 314c84a (the skew swaps) and 2316917 (their setup
section) from the Vt ECO stage on, with nothing that the earlier stages
read changed in between. The tile came out byte for byte r16's and signs
off again (SIGNOFF PASS, 26 checks). The top's global placement did not
repeat r16's with the same inputs, so its tree differs; on it the skew
swaps took flat skew from 106.9 to 94.4 ps, but the top reads **SIGNOFF
FAIL**: setup -3.4 ps at SS on 7 endpoints from `m_axis_tready` to the
drain (the Vt ECO stage read +4.4 ps on them, from an SDC reference for
the port budgets that its own swaps had moved), and flat timing reads
setup -9.0 ps at SS. Every other check of r19 is in its record.

Closed:

- The specification, interface notes, review table (DR-1 to DR-15),
  integration notes, models, case generator and the ten-run testbench.
- The RTL of both levels at full size, built at W = 5 (r01).
- `make signoff` from a clean clone (r16, commit 7cce67e): both levels
  to GDS, SIGNOFF PASS at both (tile 26 checks, top 29), and every own
  check but flat timing's skew item passes. r19 did the same with the
  current flow (three passes in one clone, 2316917 at the end): the tile
  signs off again, byte for byte r16's; the top does not (setup, see
  Open), and 18 of the 19 own checks pass (flat timing fails on setup).
- `pkx_tile`: routed to GDS and signed off (r08, r10, and again in r16
  after the rebuild), with coverage at 100% of the counted lines and
  branches.
- `pkx_top` (r17): placed, clock tree, skew plan, routed with 0 router
  violations, Vt ECO (7 swaps), GDS, and signed off: SIGNOFF PASS, 29
  checks (setup +16.3 ps at SS, hold +5.3 ps at FF, port skew 39.9 ps,
  IR drop VDD 1.95% and VSS 2.07% with the bump feed points, drc, lvs,
  levels, equiv, gate-level simulation, power and mutants). r16 signed
  off the same way without the skew plan (setup +2.1 ps, hold +3.4 ps,
  port skew 46.1 ps).
- Skew plan (r17): `flow/pkx_top/clock_balance.py` walks a routed tree
  from the clock port and plans a chain of BUFx2 delay cells in front of
  each branch whose earliest sink comes more than 85 ps before the latest,
  as far as its latest sink allows; the stage `4_2_skew` builds the
  committed plan (`flow/pkx_top/skew_plan.tsv`, 10 sites from r16's tree)
  before the tree's timing repair, and `make top-skew-plan` writes a new
  plan from a build. Flat skew went from 167.5 ps to 108.5 ps, the tree
  repair needed 446 hold buffers instead of 787, and setup went from
  +2.1 ps to +16.3 ps.
- Skew swaps (r20): the Vt ECO stage first balances the core clock's
  routed tree by Vt swaps of its own cells (`flow/pkx_top/skew_eco.tcl`),
  the earliest sink's branch slower or the latest's faster, while the
  port registers stay near the core flops' mean, setup and hold keep
  their floors, and hold at the flops fed straight from a tile keeps
  15 ps. On r17's route: 11 swaps, flat skew 108.5 to 94.5 ps, port
  skew 39.9 to 28.5 ps at SS, flat FF hold +4.2 ps, SIGNOFF PASS. A
  setup section then delays the capture clocks of setup misses (r19:
  11 swaps, -17.0 to +4.4 ps in the stage's reading, which sign-off did
  not confirm; see Open).
- Port skew and clock slew (r15, r16): the clock stage's port section
  judges its taps on global-route parasitics over the 622 port registers
  that sign-off counts, then moves the registers still more than 25 ps
  from the mean to a nearby leaf or gives them a buffer of their own; the
  leaf section gives a flop far from its driver on an upper tree net a
  copy of that driver.
- Hold closure (r12 to r16): the flow repairs the AXI4-Lite inputs against
  a minimum delay 50 ps under the budget; hold cells are kept from the
  resizer's electrical and setup repair; and the Vt ECO stage (`5_2_vt`)
  mends the last setup, hold and slew misses on the routed database by
  swapping cells between Vt flavours of the same size and pins, with no
  routing (r16: 23 swaps, setup -19.4 ps to +2.1 ps and hold -2.8 ps to
  +3.4 ps in its own reading).
- Flat timing's insertion (574.7 ps against 595 ps) and FF hold (+2.1 ps)
  pass in r16.
- Own checks, each with a case that it must reject: floorplan and targets
  at both levels, placed and routed; flat timing with insertion and skew;
  scan shift through every chain at both levels; the scan-in cone behind
  the functional mode's false path; the four-state reset simulation; the
  state read to write-back bound; the tile bench. CI runs coverage and the
  reset simulation.

Open:

- The clean rebuild's top misses setup (r19, commit 2316917): sign-off
  reads -3.4 ps at SS on 7 endpoints from `m_axis_tready` to the drain,
  flat timing -9.0 ps. The Vt ECO stage's setup section (r19's third
  pass) had read them at +4.4 ps: its SDC picks the port budgets'
  reference pin for the core flops' mean when it is read, and the stage's
  own clock swaps moved that mean. A trial that read the SDC and the
  SPEF again after each group of swaps (not committed) read -24.9 ps
  after the skew section and ended at -0.1 ps, so the setup section has
  to read the SDC after each swap, or aim above its target by the mean's
  move (r19 record). signoff/pending lists both misses.
- DR-9's budget for the top's own sinks (35 ps from the tiles' mean) is
  not met: r19 has 7,588 of 8,466 flops and SRAM pins within it of the
  tiles' mean of 532.0 ps, the rest from 40.0 ps before it to 54.4 ps
  after (r20 8,122, r17 7,591). Flat skew passes (r19 94.4 ps, r20
  94.5 ps; r17 108.5 ps).
- The skew plan (`4_2_skew`) still applies r16's plan to whatever tree
  the clock stage builds: on r19's tree its sites were all there and its
  chains came within 10 ps of the plan, but the tree was another one.
  The skew swaps after routing now do the balancing that counts; a plan
  from a later tree was not made.
- r18's second plan (not adopted) put one SRAM clock pin at 632.3 ps: the
  detailed router took two clock nets on detours that their global route
  did not have (`clknet_5_16_0_clk_regs` 175 to 295 um, 33 to 60 ps to
  its leaves), so a plan made before routing can't hold (r17 record).
- The top's global placement did not repeat itself in r19 (same inputs,
  script and threads as r16, whose placement was r12's byte for byte),
  so a clean rebuild can give another tree and other timing.
- The flat figures move with small changes of the inputs: r15, the same
  flow on the same placement with a tile whose views differ by about
  0.1 ps, read insertion 623.3 ps and FF hold -4.1 ps. The port section's
  trial taps are judged on an incremental global route, which reads a
  new net 13 to 15 ps early (probe in the r16 record); taps placed beside
  their candidate's driver took the latest flop 53 ps earlier but left
  the pixel registers up to 40 ps from the mean, so they are not the
  default.
- Port skew passes with 10.1 ps to spare (39.9 ps at SS, r17; r16 had
  3.9 ps).
- The global-route stage holds the clock tree's cells FIRM through its
  legalizations; in r13 its first legalization after repair found no site
  within 27 um for two cells in the crowded strip at the north end of the
  channel between tiles 2 and 4 (AXI4-Lite port buffers, flops, about 90
  hold cells and the register clock's delay buffers), and its second try
  with 100 um of vertical reach placed them; in r17 the first try failed
  the same way on `u_registers.s_axil_rvalid` and the second placed it.
  That strip is short of room; widening the port zone changes the
  floorplan and was not tried.
- The ECO stage with new cells and routing (flow/pkx_top/eco.tcl) is not
  in the flow: its detailed route on r10 stood at 5,420 violations after
  a 32-minute first pass and was stopped. `TOP_FINAL_FROM=5_2_eco` names
  it.
- Power reads 318.6 mW at TT: the 16 register files count 5.5 mW each
  from their Liberty internal power, against the 1.2 mW of the
  specification's IR budget, which sign-off's IR check uses. Not analysed
  further.
- Six mutants survive the sign-off's mutant checks (tile 4, 9, 21, 26 and
  109 in r16's tile run; top 91), and the thresholds are met (tile 86.7%
  and 95.0%, top 100% and 95.0%). No port-level test exists for them at
  the built size, for the reasons in "Surviving mutants" below. The
  side-by-side simulations behind those reasons ran outside the committed
  checks.
- The restart and 1,025-row bench cases use one-beat rows for simulation
  speed.
- The detailed router is not byte-repeatable on the tile at 8 threads
  (r16 against r10: 321,952 and 321,869 vias, views within about 0.1 ps),
  so a clean rebuild gives a slightly different tile and top tree.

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
- Tile 4 and 21 survive in r16's run of the tile and in the CI run at
  commit 64a92f9; r10's run proved both equivalent. Tile 21 holds the
  scan enable of lane 1's clock-gating cell at 1, and the cell passes
  every edge when ENA or SE is high, so lane 1's gated clock is the same
  as under tile 109 below, and that argument and its side-by-side run
  apply to it unchanged. Tile 4 drops the reset term from lane 2's gate
  enable (`enable | ~rst_n` becomes `enable`), so the gate stays closed
  in reset while no window is at the lane input and every stage flag is
  clear. A closed gate then holds stage data that no flag marks live,
  which is the state a reset leaves; a set flag keeps the enable high, so
  the first edge in reset clears it and the gate closes after. The
  four-state reset simulation (`checks/reset_sim.sh`) with this change in
  every lane passed, 12 of 12 outputs known (12 s); no side-by-side run
  was made for tile 4, so its argument rests on the reasoning above.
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
`make ci` took 661 s at commit de56172, 835 s at 724c8f4, 879 s at
c921e14 run at low priority beside the top's global-route stage,
768 s at 799ae9d, 828 s at a352563, 823 s at e2fd165, 932 s at be6cc0f,
1,142 s at 64a92f9 run at low priority beside the top's detailed
route, 905 s at 729eb7e, and 875 s at 78035de beside the top's tree
repair and global route.

Each stage target saves a database under `build/`: `make tile-gds`,
`make tile-final-views`, `make top-place`, `make top-cts`,
`make top-route-global`, `make top-route`, `make top-vt-eco`, `make top-eco`,
`make top-gds`; `make top-cts` runs the skew plan stage (`4_2_skew`)
between the clock tree (`4_1_cts`) and its repair (`4_cts`), and `make
top-skew-plan` writes a new plan (`flow/pkx_top/skew_plan.tsv`) from the
build's routed top. The top's final stage takes the Vt ECO's database
(`5_2_vt`) unless `TOP_FINAL_FROM` names another (`5_route` leaves the
ECO out, `5_2_eco` takes the ECO stage with routing). A stage is rebuilt when the
content of its inputs changes; `md5sum -c build/pkx_*/stamps/*.md5` shows
which. `make signoff` builds both levels from the committed files to GDS,
runs `signoff run --record` at both levels and every own check, and fails
unless both levels read SIGNOFF PASS and every check passes; the tile's
sign-off runs beside the top's back end (`SIGNOFF_TILE_JOBS`, 4) and the
own checks beside the top's sign-off (`SIGNOFF_JOBS`, 8). The own
checks also run alone: `make check-flat-timing`, `check-scan-tile`,
`check-scan-top`, `check-scan-in-cone`, `check-reset`,
`check-state-latency`, `check-tile-bench`, `check-floorplan-top` and
`check-floorplan-routed`. The targets `check-flat-timing-fails`,
`check-scan-fails`, `check-scan-in-cone-fails`, `check-reset-fails`,
`check-state-latency-fails`, `check-tile-bench-fails`,
`check-floorplan-fails` and `check-floorplan-top-fails` show each check
rejecting a bad input from `tests/cases/`.

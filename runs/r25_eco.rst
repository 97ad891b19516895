r25: the ECO stages with routing
================================

r25 adds two stages with routing to the top's flow, between the detailed
route and the Vt ECO, and runs the tile's ECO on request on the signed-off
tile. It was built in ``/work/main`` with ``build/`` linked to a new folder
under ``/var/cache``, which took r24's databases up to ``5_route.odb``
(hard links, with r24's stamps; every stamp up to the route matched the
committed files). Figures come from the stage reports and from
``signoff run`` as ``make signoff`` called it.

Stages of the top after the route::

  5_route -> 5_2_eco (clock nets, tile-fed hold) -> 5_2_hold (hold cells)
          -> 5_2_vt (skew and Vt swaps, no routing) -> 6_final

How it ran
----------

#. c854223: ``5_2_eco`` (3,593 s at 8 threads, 25.8 GB at most), then
   ``5_2_vt`` on it (r25a, 631 s). r25a's Vt ECO read hold at FF -17.0 ps
   on 18 endpoints, all where the split nets had moved the launching
   flops earlier, on paths with no cell left to swap; its ``6_final`` was
   stopped and its sign-off not run.
#. 1575bfe: ``5_2_hold`` on r25a's ``5_2_eco.odb``, then ``make
   signoff`` from the Vt ECO on.

Clock net ECO (``5_2_eco``)
---------------------------

Cause of r24's electrical miss: ``clknet_5_1_0_clk_regs`` had its BUFx16f
driver (SLVT already) at the east end of eleven leaf buffers spread over
104 x 48 um, three of them copies that the clock stage's leaf section had
hung on it; the clock stage judged it at placement parasitics, 224 ps,
and it read 324.5 ps routed. Routed slews on the register tree's upper
nets read up to 1.7 times their placement estimates (``clknet_5_10_0``:
135 ps placed, 232 ps routed). The same nets held the latest sinks.

Fix (c854223): the stage reads the routed slews at SS from an extraction
of ``5_route.odb`` in a session of its own, and every register-tree net
over 140 ps at a load with at least four loads is cut in two halves of
equal count along the longer side of its loads; the driver moves to its
half's centre, and a copy on the same input net drives the other half.

::

  eco: clknet_5_3_0_clk_regs 156.6 ps at clkbuf_leaf_27_clk_regs/A left: 3 loads
  eco: delaynet_18_clk 167.9 ps at u_spine_column_2.u_window_south.u_clock_gate.u_icg/CLK left: 3 loads
  eco: net8093 168.4 ps at u_spine_column_0.u_window_north.u_clock_gate.u_icg/CLK left: 3 loads
  eco: clknet_5_10_0_clk_regs 231.8 ps at clkbuf_leaf_19_clk_regs_split_0/A: 6 loads kept by clkbuf_5_10_0_clk_regs (moved 53.2 um), 5 on clkbuf_5_10_0_clk_regs_eco at 161.8, 126.0 um
  eco: clknet_5_13_0_clk_regs 149.6 ps at clkbuf_leaf_109_clk_regs_split_1/A: 6 loads kept by clkbuf_5_13_0_clk_regs (moved 18.4 um), 7 on clkbuf_5_13_0_clk_regs_eco at 305.1, 135.4 um
  eco: clknet_5_1_0_clk_regs 324.5 ps at clkbuf_leaf_3_clk_regs_split_0/A: 6 loads kept by clkbuf_5_1_0_clk_regs (moved 56.1 um), 5 on clkbuf_5_1_0_clk_regs_eco at 73.7, 85.2 um
  eco: clknet_5_7_0_clk_regs 202.4 ps at clkbuf_leaf_63_clk_regs/A: 5 loads kept by clkbuf_5_7_0_clk_regs (moved 41.8 um), 5 on clkbuf_5_7_0_clk_regs_eco at 129.9, 167.0 um

Routed slew at SS, the stage's reading after its own extraction:

==========================  ========  ========
net                         before    after
==========================  ========  ========
``clknet_5_1_0_clk_regs``   324.5 ps  53.9 ps
``.._eco`` (new)                      43.0 ps
input ``clknet_3_0_1``      28.2 ps   195.6 ps
``clknet_5_10_0_clk_regs``  231.8 ps  42.9 ps
``.._eco`` (new)                      39.8 ps
input ``clknet_3_2_1``      75.1 ps   82.2 ps
``clknet_5_7_0_clk_regs``   202.4 ps  49.5 ps
``.._eco`` (new)                      30.8 ps
input ``clknet_3_1_1``      69.2 ps   88.1 ps
``clknet_5_13_0_clk_regs``  149.6 ps  34.7 ps
``.._eco`` (new)                      41.3 ps
input ``clknet_3_3_1``      40.0 ps   91.0 ps
worst clock net             324.5 ps  195.6 ps (``clknet_3_0_1``)
==========================  ========  ========

The copy of ``clkbuf_5_1_0_clk_regs`` went 87 um west of its input net's
driver, whose slew rose to 195.6 ps: under the limit, but a net that the
rule would mend on a second pass.

The same stage puts one HB1xp67 (RVT) ahead of each data pin of a top
flop that a tile's output drives straight with under 15 ps of hold at FF
in either mode (one session a mode): 49 of the 469 such pins, from
u_spine_column_0.r[52]/D at +0.9 ps to u_spine_column_2.r[37]/D at
+14.9 ps, u_spine_column_2.r[85]/D (r24's flat miss) at +4.1 ps among
them. The route: 131 cells changed, 110 nets routed again, 292 nets
rewired beside them by the repair passes, 0 violations after one pass
over the die (474 violations) and the repair passes, 3,203 s.

Hold ECO (``5_2_hold``)
-----------------------

Cause of r25a's hold misses: a split net's sinks come earlier, and paths
from them into branches that did not move lose hold; at FF
``u_spine_column_0.u_state_ram_north_1`` read -27.2 ps at ``wdata_in[30]``
and ``u_spine_column_0.r[610]/SI`` -24.6 ps on ``5_2_eco.odb``. Fix: a
stage that reads hold on the clock net ECO's database, one corner and one
mode a session (SS, TT, FF, both modes), and puts a chain of HB1xp67
cells ahead of every endpoint under 8 ps, one for each 11 ps of
shortfall, where the endpoint keeps 20 ps of setup at SS at 30 ps a cell.

The readings found 190 endpoints under 8 ps (190 at FF in the functional
mode, 189 in the shift mode, 15 at TT, 3 at SS), from -27.2 ps to +7.9 ps,
each with 82 ps or more of setup at SS, so no chain was cut short: 115
endpoints got one cell, 65 two, 9 three and 1 four, 276 cells. The route:
389 cells changed, 466 nets routed again, 272 rewired beside them, 0
violations (525 after the pass over the die, 206 after the first repair
pass), 3,249 s of a 3,595 s stage at 8 threads, 25.9 GB at most.

Vt ECO (``5_2_vt``) on the hold ECO's database, 658 s:

====================================  ===========  ===========
figure                                r25a         r25
====================================  ===========  ===========
hold before the swaps (SS, TT, FF)    -27.2 ps     +5.4 ps
tree sinks before the skew swaps      491.3 to     491.2 to
                                      613.9 ps     614.0 ps
skew swaps                            12           14
tree sinks after                      518.9 to     522.0 to
                                      613.7 ps     613.7 ps
skew (the stage's reading)            94.8 ps      91.7 ps
port registers from the core mean     28.2 ps      28.7 ps
data swaps                            165          3
setup, func, SS (one-corner reading)  +18.8 ps     +18.8 ps
hold, func, TT                        -8.3 ps      +9.6 ps
hold, func, FF                        -17.0 ps     +5.4 ps
hold endpoints under zero, FF         18           0
====================================  ===========  ===========

The latest sinks, ``g_line_buffer[3].u_line_buffer.u_read_data``'s flops
at 613.7 ps, hang behind a clock gate on ``delaynet_18_clk``, a net of the
tiles' tree with three loads (three clock gates, 57.7 fF, 94.7 ps of wire
and buffer delay to the next buffer), which the clock net ECO left for its
four-load floor.

Tile ECO (on request)
---------------------

``make tile-final-eco ECO_FROM=build/pkx_tile ECO_OUT=<scratch>`` on the
signed-off tile (r23's, SIGNOFF PASS in r24), into a folder of its own:

==========================================  ==========  ==========
figure (one corner a session)               before      after
==========================================  ==========  ==========
setup, SS                                   +63.1 ps    +63.1 ps
hold, SS                                    +38.0 ps    +38.4 ps
hold, FF                                    +11.2 ps    +13.1 ps
``u_lane_1.u_multiplier.r[355]/D`` hold FF  +11.2 ps    +30.0 ps
same endpoint, setup SS                     +841.0 ps   +796.3 ps
==========================================  ==========  ==========

One HB1xp67 (RVT), 2 cells changed, 2 nets routed again, 41 nets rewired
beside them, 0 violations, 887 s at 4 threads, 11.3 GB at most (at
c854223). Run again with the script that takes the bad case, it gave the
same figures (1,076 s beside the bad case, 11.4 GB).

The bad case, ``make tile-final-eco-fails``, puts three HB1xp67 cells
ahead of the worst setup endpoint at SS (``st_wr_data[73]/D``, +63.1 ps);
the route is clean and the reading after the change refuses it::

  ERROR: setup_wns_SS_ps is -41.0 ps after the ECO
  tile-final-eco-fails: the reading after the ECO refused it, as it must

The tree repair's repeatability
-------------------------------

``flow/pkx_top/clock_repair.tcl`` ran twice more on r24's
``4_2_skew.odb`` at 4 threads, side by side: both gave r24's
``4_cts.odb`` byte for byte (md5 2d12fbdd..., 16,904 instances
mirrored). r24b's 16,903 came from the same input; the difference is
intermittent and its cause was not found.

Cell count by class
-------------------

``make top-cell-classes`` on r25's stage databases (the sign-off count
leaves out macros, taps, fill and decap):

================  =========  =========  ==========  ==========
class             5_route    5_2_eco    5_2_hold    6_final
================  =========  =========  ==========  ==========
hold cells        8,958      9,007      9,283       9,283
clock tree        891        895        895         895
sign-off count    46,216     46,269     46,545      46,545
================  =========  =========  ==========  ==========

Sign-off
--------

``make signoff`` at f7a24bc, which found every stage up to date (the
pending rows of r24's slew misses removed, since r25's first top sign-off
at 1575bfe, stopped before its end, found nothing under
them):

* Tile: **SIGNOFF PASS**, 27 checks (the lock check now among them).
* Top: **SIGNOFF PASS**, 29 checks, from ``build/signoff/pkx_top/report.json``:

  ==========================  ==========  ==========
  figure                      r24         r25
  ==========================  ==========  ==========
  setup, SS                   +18.9 ps    +18.8 ps
  setup, TT                   +124.7 ps   +126.1 ps
  setup, FF                   +175.9 ps   +175.9 ps
  hold, SS                    +20.6 ps    +18.9 ps
  hold, TT                    +20.2 ps    +9.6 ps
  hold, FF                    +5.5 ps     +5.4 ps
  electrical                  FAIL        PASS
  port skew                   31.9 ps     38.9 ps
  clock slew at TT            44.3 ps     44.5 ps
  clock skew (sign-off's)     105.4 ps    94.1 ps
  IR drop                     2.03%       1.99%
  power at TT                 319.2 mW    318.7 mW
  placed cells                46,216      46,545
  router violations           0           0
  ==========================  ==========  ==========

The Vt ECO's one-corner readings (``5_2_vt.rpt``) equal these setup and
hold figures at every corner.

Own checks
----------

24 own checks, 23 pass (``build/signoff/checks.summary``). Flat timing
(``make check-flat-timing``):

==========================  ============  ==============
item                        r25           r24
==========================  ============  ==============
setup, func, SS             +18.8 ps      +18.9 ps
hold, func, SS              +19.0 ps      +20.6 ps
hold, func, FF              **-0.7 ps**   **-1.4 ps**
hold, shift, FF             **-0.7 ps**   **-1.4 ps**
insertion                   **613.6 ps**  **620.4 ps**
skew                        91.6 ps       **115.2 ps**
==========================  ============  ==============

The FF hold miss is ``u_spine_column_1.r[102]/D``, launched by
``u_tile_2/st_wr_data[102]`` through the top's hold cell ``hold17719``
(HB4xp67, RVT); the top's own reading with the tile's views is +5.4 ps.
The neighbouring flops of that register (``r[115]``, ``r[105]``,
``r[118]``, ``r[117]``, ``r[110]``) read +1.2 to +2.8 ps flat. The
clock net ECO's tile margin (15 ps at FF) counts only the data pins that
a tile output drives with no top cell between, and the hold ECO's target
(8 ps) reads the views as they are.

``make handoff`` (469 s) wrote the views from this build again, and
``make check-handoff-top`` passes at SS, TT and FF (15 comparisons, within
1.2 ps of the routed timing).

What r25 leaves open
--------------------

* Flat insertion: the nets of the tiles' tree with fewer than four loads
  are not split; ``delaynet_18_clk`` feeds the latest gated branch.
* Flat hold at FF: the tile margin should cover every path from a tile
  output, not only the direct ones.
* A clean build from one commit through the ECO stages.
* The copy of ``clkbuf_5_1_0_clk_regs`` raised its input net to 195.6 ps
  of slew; it passes, but the split's placement does not look at the net
  above.

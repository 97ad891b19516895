r26: the tree ECO, tile-launched hold and the mirroring fix
============================================================

r26 reruns the top's ECO stages on r24's databases up to the detailed
route, with three changes from r25's findings, and starts the clean
builds. It ran in ``/work/main`` with ``build/`` linked to a new folder
under ``/var/cache`` that took r24's databases up to ``5_route.odb`` (hard
links; the top's stamps up to the route matched the committed files, and
``make tile-gds tile-final-views top-route`` found nothing to do). Figures
come from the stage reports and from ``signoff run`` as ``make signoff``
called it.

Stages of the top after the route::

  5_route -> 5_2_eco (clock nets, tile-launched hold) -> 5_2_tree (late
  subtrees) -> 5_2_hold (hold cells) -> 5_2_vt (skew, insertion and Vt
  swaps, no routing) -> 6_final

How it ran
----------

#. cd7ed01 put the late-subtree moves into ``5_2_eco``; a dry run of its
   plan on r25's ``5_2_eco.odb`` showed that the splits had moved other
   branches (the west half of the register tree at 604.9 ps, which the
   plan made before the splits did not see), and the run was stopped in
   its first minutes.
#. c81f420: the moves in a stage of their own, ``5_2_tree``, after the
   splits; ``make signoff`` ran every top stage from ``5_2_eco`` on, the
   tile's sign-off and the own checks. The tile's stages were found up to
   date.

Tile-launched hold (``5_2_eco``)
--------------------------------

Cause of r25's flat FF miss: ``u_spine_column_1.r[102]/D`` is launched in
``u_tile_2`` and reaches the flop through the top hold cell
``hold17719``; the tile's fast view reads such paths some 6 ps better
than flat timing, and r25's 15 ps margin counted only the pins that a
tile output drives with no top cell between. The hold ECO after it read
the path against its 8 ps target. Fix (cd7ed01): the clock net ECO's
reading takes every top flop data pin whose worst hold path at FF runs
through a tile output pin (``find_timing_paths -through`` the 1,208 tile
outputs, one session a mode), with a setup guard of 40 ps at SS, and the
hold ECO's readings give such paths the same 15 ps target. On r24's
route the reading found 98 pins under 15 ps in the functional mode (r25's
direct-only reading: 49), and all 98 got an HB1xp67; none was refused by
the setup guard. The hold ECO later found 2 more through a tile output
under 15 ps at FF in each mode.

The clock net splits are r25's (four nets, the same cuts)::

  clknet_5_1_0_clk_regs   324.5 -> 53.9 ps    input clknet_3_0_1 28.2 -> 195.6 ps
  clknet_5_10_0_clk_regs  231.8 -> 42.9 ps    input clknet_3_2_1 75.1 -> 82.2 ps
  clknet_5_7_0_clk_regs   202.4 -> 49.5 ps    input clknet_3_1_1 69.2 -> 88.1 ps
  clknet_5_13_0_clk_regs  149.6 -> 34.7 ps    input clknet_3_3_1 40.0 -> 91.0 ps

229 cells changed, 208 nets routed again, 323 rewired beside them, 0
violations, 3,553 s of a 3,971 s stage at 8 threads, 25.8 GB at most.

Tree ECO (``5_2_tree``)
-----------------------

Cause of r25's flat insertion miss (613.6 ps against 595 ps, 504 sinks
over): no tile flop was over; the late sinks hung on a few subtrees whose
input pin arrives through a long wire. ``delaynet_18_clk`` (the end of a
three-cell delay chain on the tiles' tree) fed three clock gates and a
delay buffer over 62 um: 55 ps of wire to the gate of ``u_spine_column_2``'s
south window, whose registers then sat 154 ps further on behind the gate
(ICGx1), a BUFx24 and two levels of buffers. The west leaves of the
register tree sat 34 ps of wire behind ``wire8098``. The Vt ECO's skew
swaps then took the routed latest sink (614.0 ps) as their bound, and two
swaps on the register tree's root chain (``delaybuf_39_clk``,
``delaybuf_40_clk``) moved every register sink about 7.5 ps later.

Fix (c81f420, ``flow/pkx_top/eco_rehang.tcl``): on the clock net ECO's
routed tree, the highest pin on a late sink's path whose subtree (at most
600 sinks, no tile) can be brought to 588 ps is hung on an earlier net of
the same branch (behind the same clock gate or behind none), driven by a
buffer, within 50 um (15 um for a register's own clock pin), with room
for the subtree's setup (15 ps guard) and its earliest sink above the
top's earliest. The gain is estimated from the routed arrivals and
0.8 ps a um of wire.

The stage's moves, its estimate, and the routed figures at SS before and
after (the stage's own extraction):

=============================================================  ==========  ===========  ===============  ===============
pin, new net                                                    estimated   sinks        latest (ps)      earliest (ps)
=============================================================  ==========  ===========  ===============  ===============
``delaybuf_15_clk/A``, ``clknet_leaf_4_clk_split_0``            27.5 ps     256          613.9 -> 550.2   608.1 -> 544.4
``clkbuf_3_0_0_clk_regs/A``, ``skew_delay_net_3_0``             31.0 ps     270          604.8 -> 572.9   555.1 -> 523.2
``u_spine_column_2.u_window_south`` gate, ``clknet_leaf_4_..``  30.4 ps     178          604.6 -> 538.4   587.6 -> 521.5
``clkbuf_4_4__f_`` (column 1 south window), its ``clknet_0_``   15.5 ps     13           598.3 -> 527.2   594.6 -> 523.8
``clkbuf_4_10__f_`` (the same), its ``clknet_0_``               10.2 ps     8            597.4 -> 527.9   597.1 -> 527.6
``clkbuf_5_15_0_clk_regs/A``, ``clknet_3_3_0_clk_regs``         19.3 ps     244          595.9 -> 560.9   541.4 -> 506.5
=============================================================  ==========  ===========  ===============  ===============

The latest top sink went from 613.9 to 600.7 ps, 24 sinks over the
588 ps target. 6 cells changed, 9 nets routed again, 260 rewired beside
them, 0 violations, 2,925 s of a 3,256 s stage, 25.7 GB at most.

The routed gains differ from the estimates, in both directions, and the
stage left two weaknesses that its own report shows:

* Moves off ``delaynet_18_clk`` left its driver with one load, so the
  gate of ``u_spine_column_1``'s south window, still on it, came about
  55 ps earlier as well, and the two leaf moves in that window came on
  top (598.3 to 527.2 ps where 15.5 ps was estimated). The plan reads the
  arrivals once and does not follow what a move does to the net it
  leaves.
* ``clkbuf_3_0_0_clk_regs`` went onto the net of the skew plan's BUFx2
  ``skew_delay_3_0``, whose other load is the delay chain to
  ``u_spine_column_1.u_row_held``'s clock gate: that gate went from
  418.9 to 437.0 ps and its registers from 582.8 to 600.7 ps, the latest
  sink after the stage. The plan does not bound what a new load does to
  the parent net's other loads. The Vt ECO's insertion swaps mended it
  (below).

Hold ECO (``5_2_hold``)
-----------------------

The moves brought 969 sinks under the moved pins 32 to 71 ps earlier (and the gate of ``u_spine_column_1``'s south window with them); paths from them
into branches that did not move lost hold. The readings (one corner and
one mode a session) found 248 endpoints under target: 246 under 8 ps and
2 through a tile output under 15 ps at FF in the functional mode, 244
and 2 in the shift mode, 64 at TT and 16 at SS, the worst
``u_feeder.beat_codes[65]/SI`` at -45.4 ps at SS (a scan input, fed by
the flop before it on its chain). Every endpoint kept 20 ps of setup
with its chain: 440 hold cells, 531 cells changed, 688 nets routed again,
433 rewired, 0 violations, 3,354 s of a 3,730 s stage, 25.9 GB at most.

Vt ECO (``5_2_vt``)
-------------------

The skew swaps now stop at 590 ps: no swap may take a sink past
``skew_insertion_cap_ps``, and while the latest sink stands past it, its
branch takes a faster flavour (c81f420). On the hold ECO's database:

====================================  ===========  ===========
figure                                r25          r26
====================================  ===========  ===========
tree sinks before the swaps           491.2 to     492.5 to
                                      614.0 ps     601.0 ps
skew swaps (of them for insertion)    14           7 (2)
tree sinks after                      522.0 to     507.0 to
                                      613.7 ps     585.4 ps
skew (the stage's reading)            91.7 ps      78.4 ps
port registers from the core mean     28.7 ps      21.8 ps
hold before the swaps, FF             +5.4 ps      +3.5 ps
setup, func, SS (one-corner reading)  +18.8 ps     +18.8 ps
hold, func, TT                        +9.6 ps      +16.4 ps
hold, func, FF                        +5.4 ps      +5.6 ps
====================================  ===========  ===========

The two insertion swaps took ``u_spine_column_1.u_row_held``'s clock gate
from ICGx1 RVT to LVT and then SLVT (601.0 to 591.2 to 585.4 ps). 512 s.

The top's global placement and tree repair repeat
-------------------------------------------------

A clean clone at 99a4210 (r26c, ``build/`` empty, ``make tile-gds
tile-final-views top-route`` at 8 threads for the tile and 4 for the top)
was compared stage by stage with r23's tile and r24's top:

* Tile: every database the same as r23's (md5), but ``4_cts.odb``, which
  differs in 3 bytes of one net's record (``_49584_``); ``5_1_groute.odb``
  on, the views, the netlist and the abstract are the same. The GDS and
  SPEF differ only in their date stamps.
* Top: ``1_synth.v`` to ``4_2_skew.odb`` and the skew plan the same as
  r24's, which closes r19's finding on the global placement again (see
  r24). ``4_cts.odb`` differs: ``optimize_mirroring`` mirrored 16,903
  instances where r24 mirrored 16,904, as in r24b, from the same HPWL
  before (1,029,778.9 um).

Cause: the mirroring, run in the tree repair's session after its timing
repair, does not repeat; the repair before it does. On r24's
``4_2_skew.odb`` at 4 threads:

==================================================  ==========================
run                                                 database (md5)
==================================================  ==========================
tree repair without mirroring, twice                ``a2f201f4863b`` both
mirroring alone, fresh session on that, three times  ``2d12fbdda27b`` all three
                                                    (r24's ``4_cts.odb``),
                                                    16,904 mirrored each
global-route stage with the mirroring first, on     ``b3282120b25d``
the unmirrored database                             (r24's ``5_1_groute.odb``)
==================================================  ==========================

Fix (b9f2b1d): the tree repair no longer mirrors, and the global-route
stage mirrors first, in its fresh session, before it keeps the hold
cells and makes the clock tree FIRM. The stage then gives r24's global
route byte for byte, so the flow at this commit rebuilds r24's
databases, and r26's ECO stages start from the database that they read
here. The clean build r26c was stopped after ``4_cts``; a second clean
clone at b9f2b1d (r27) started the builds that the closure's last run
needs.

Cell count by class
-------------------

``make top-cell-classes`` on r26's stage databases (the sign-off count
leaves out macros, taps, fill and decap):

================  =========  =========  ==========  ==========  ==========
class             5_route    5_2_eco    5_2_tree    5_2_hold    6_final
================  =========  =========  ==========  ==========  ==========
hold cells        8,958      9,056      9,056       9,496       9,496
clock tree        891        895        895         895         895
sign-off count    46,216     46,318     46,318      46,758      46,758
================  =========  =========  ==========  ==========  ==========

Sign-off
--------

``make signoff`` at c81f420 (15,155 s from ``5_2_eco`` to the end,
``rc=0``):

* Tile (r23's): **SIGNOFF PASS**, 27 checks.
* Top: **SIGNOFF PASS**, 29 checks, from ``build/signoff/pkx_top/report.json``:

  ==========================  ==========  ==========
  figure                      r25         r26
  ==========================  ==========  ==========
  setup, SS                   +18.8 ps    +18.8 ps
  setup, TT                   +126.1 ps   +132.9 ps
  setup, FF                   +175.9 ps   +182.2 ps
  hold, SS                    +18.9 ps    +25.0 ps
  hold, TT                    +9.6 ps     +16.4 ps
  hold, FF                    +5.4 ps     +5.6 ps
  port skew                   38.9 ps     26.0 ps
  clock slew at TT            44.5 ps     44.5 ps
  clock skew (sign-off's)     94.1 ps     73.5 ps
  IR drop                     1.99%       1.99%
  power at TT                 318.7 mW    318.7 mW
  placed cells                46,545      46,758
  router violations           0           0
  ==========================  ==========  ==========

  The worst setup path at SS is ``s_axil_wvalid`` to
  ``u_registers.status_clear[0]``, the worst hold path at FF
  ``u_spine_column_0.r[158]`` to ``u_spine_column_0.u_state_ram_south_0``'s
  ``wdata_in[30]``. The Vt ECO's one-corner readings equal these setup
  and hold figures at every corner.

Own checks
----------

All 24 own checks pass (``build/signoff/checks.summary``), each with its
bad case. Flat timing (``make check-flat-timing``)::

  PASS flat setup func SS: WNS 18.8 ps, TNS 0.0 ps
  PASS flat hold func SS: WNS 25.1 ps, TNS 0.0 ps
  PASS flat insertion func SS: max 585.4 ps at u_spine_column_1.u_row_held.q[30]$_DFF_P_/CLK, limit 595.0 ps
  PASS flat skew func SS: 78.4 ps (min 507.0, mean 537.5, max 585.4) over 45356 sinks, 37 of them SRAM pins, limit 100.0 ps
  PASS flat setup func FF: WNS 179.5 ps, TNS 0.0 ps
  PASS flat hold func FF: WNS 5.2 ps, TNS 0.0 ps
  PASS flat hold shift SS: WNS 25.1 ps, TNS 0.0 ps
  PASS flat hold shift FF: WNS 5.2 ps, TNS 0.0 ps

==========================  ============  ==============
item                        r26           r25
==========================  ============  ==============
setup, func, SS             +18.8 ps      +18.8 ps
hold, func, FF              +5.2 ps       **-0.7 ps**
hold, shift, FF             +5.2 ps       **-0.7 ps**
insertion                   585.4 ps      **613.6 ps**
skew                        78.4 ps       91.6 ps
==========================  ============  ==============

Both pending rows (flat insertion and flat hold) are removed after this
run; ``signoff/pending`` is empty.

What r26 leaves open
--------------------

* r26 is not a clean build from one commit: its stages up to the route
  are r24's, and its ECO stages ran at c81f420. The flow at b9f2b1d
  rebuilds r24's global route byte for byte (above), so a clean build at
  that commit should reach r26's ``5_route.odb``; that has not been run
  to the end. The clean clone r27 at b9f2b1d had built the tile (the same
  databases as r23's) and was in the top's stages when the session ended.
* The tree ECO's plan does not follow what a move does to the net it
  leaves or to the new parent's other loads (above); r26 needed the Vt
  ECO's insertion swaps to mend the second. A guard for parents (a
  BUFx12 or larger whose own latest sink stays 10 ps under the target)
  was tried on r26's ``5_2_eco.odb`` as a plan only and is not in the
  flow.
* The insertion margin is 9.6 ps (585.4 ps against 595 ps), and FF hold
  flat is +5.2 ps.
* The clock net ECO's split of ``clknet_5_1_0_clk_regs`` raises its input
  net to 195.6 ps of slew, as in r25.

Hand-off views
--------------

``make handoff`` (298 s) wrote the integration views from r26's top
again, and ``make check-handoff-top`` passes at SS, TT and FF: 15
comparisons, within 1.2 ps of the routed timing (460 s in all).

r16: both levels from a clean clone to sign-off, and port-tap trials
===================================================================

r16 is the first rebuild of both levels from a clean clone, with the flow
of commit 7cce67e (r15's flow; that commit only pins the tile's detailed
route at 8 threads, the count the signed-off tile was routed at). In the
clone, with ``build/`` a fresh folder:

* ``make tile-gds tile-final-views top-place`` (2,611 s), then
* ``make signoff SIGNOFF_JOBS=12``, with no file changed in between: the
  tile's views, the top from synthesis's netlist on to GDS, ``signoff run
  --record`` at both levels and every own check.

The split let the clock-stage trials below start on the same placement
while the first part ran; the second part found every stage of the first
up to date and went on from the top's clock stage.

Reproduction
------------

* Tile: synthesis and placement came out byte for byte the same as the
  tile of r10 (``3_place.odb``). The scan-stitched database's bytes differ,
  with the same chains and the same stage reports up to global route;
  detailed routing differs (321,952 vias, r10: 321,869), and the timing
  views moved by about 0.1 ps (one SS table entry 160.82 ps, r10 160.72
  ps).
* Top: synthesis's netlist, floorplan, global and detailed placement are
  byte for byte r12's (``3_place.odb``), so this run's placement is the
  one r13 to r15 started from. From the clock stage on it differs from
  r15: the only input that changed is the tile's views, and the tree's
  leaf arrivals differ by a few ps; the port section then hung four taps
  on ``clknet_3_0_0_clk_regs`` (r15: three).

Top stages
----------

======================  ========  ===============================================
stage                   seconds   result
======================  ========  ===============================================
clock (``4_1_cts``)     2,016     8 taps, 4 registers moved, 1 own buffer;
                                  port registers at most 22.8 ps from the core
                                  mean in the section's own global route
tree repair             396       setup -6.1 ps, 787 hold buffers
global route            2,255     no overflow (21.23% of resources); setup
                                  +7.7 ps, hold +8.7 ps (r15: -18.4 ps setup)
detailed route          4,834     0 violations, 22.3 GB at most (8 threads)
Vt ECO (``5_2_vt``)     141       23 swaps; setup -19.4 to +2.1 ps, hold -2.8
                                  to +3.4 ps in its own reading
final, GDS              304, 20
======================  ========  ===============================================

A fresh global route of the tree-repair database read the latest flop at
618.5 ps (r15: 647.8 ps) and the port registers from 29.4 ps before to
32.4 ps after the core mean (``r[32]``; r15: 38.0 ps before to 17.7 ps
after), SS, global-route parasitics without derates.

Sign-off (``build/signoff/*``, from ``make signoff``)
-----------------------------------------------------

Tile: **SIGNOFF PASS, 26 checks**. Setup +65.8 ps at SS, hold +37.1 ps at
SS, +26.0 ps at TT, +9.5 ps at FF; insertion 195.3 ps, skew 23.9 ps, port
skew 12.3 ps, clock slew 24.0 ps; IR drop 0.37%; 17.66 mW; 34,057 cells,
63.7% utilization; lines and branches 100%; mutants 86.7% (26 of 30,
4 proved equivalent) and 95% of the control draw. Tile mutants 4 and 21,
proved equivalent in r10's run, survived here (README, "Surviving
mutants"); the CI run at commit 64a92f9 gave the same.

Top: **SIGNOFF PASS, 29 checks** (2,054 s of it drc, 12 jobs):

* slack 36 of 36: setup +2.1 ps at SS (``pix_data[221]`` to
  ``u_feeder.r[562]``), +114.4 ps at TT, +176.1 ps at FF; hold +32.5 ps at
  SS, +19.3 ps at TT, +3.4 ps at FF (``u_spine_column_0.u_window_north.q[31]``
  to the scan input of ``u_spine_column_0.r[126]``), both modes;
* clocks 16 of 16: port skew 46.1 ps at SS against 50 ps, 42.6 ps at TT,
  40.8 ps at FF, the worst ``u_spine_column_0.r[161]`` (the scan-chain tail
  on its own buffer); clock slew 32.6 ps at TT;
* ir: VDD 2.00%, VSS 2.31% (limit 2.5%); power 318.6 mW at TT;
* 45,072 cells at the top (SLVT 2.6%), 253,714 in all levels' logic;
  mutants 100% and 95% (top 91 survives, as before); drc, lvs, levels,
  equiv, gatesim, coverage (93.3% lines, 94.0% branches) and the rest pass.

Own checks (``build/signoff_summary.txt``)
------------------------------------------

``make signoff`` took 14,876 s (the first part 2,611 s more) and ended
with exit status 2, since one own check failed:

* flat timing (``check-flat-timing``) FAILS one item: skew 167.5 ps
  against 100 ps (407.2 ps at ``u_spine_column_2.u_window_north.q[145]``
  to 574.7 ps in spine column 0; r15 206.5 ps). The rest passes:
  insertion 574.7 ps against 595 ps (r15 623.3 ps); setup +8.9 ps at SS
  and +175.4 ps at FF; hold +20.9 ps at SS and +2.1 ps at FF in both
  modes (r15 -4.1 ps at FF from ``rst_n``); hold inside the tiles 3.9 ps
  worse than the tile alone at SS and equal at FF. Its bad case
  (``check-flat-timing-fails``) is rejected as expected.
* floorplan and targets: placed tile, top, routed (33 of 33 in the tile,
  SLVT 363 of 34,057 cells; 37 of 37 at the top, SLVT 1,155 of 45,072;
  channels 10.152 um; slices 3,180 of 3,180), and their bad cases; the
  bump list matches the grid;
* scan shift: 78 of 78 chains at the top (Verilator, 397 s), 8 of 8 in the
  tile, chains the same as r15's; the bad chain case, the scan-in cone and
  its bad case;
* four-state reset simulation and its bad case; the tile bench and its bad
  case; state read to write-back and its bad case: pass.

Flat timing by group at SS (insertion from the top's clock pin, ps):

====================  ======  =====  ======  =====
group                 sinks   min    median  max
====================  ======  =====  ======  =====
tile flops            36,632  426.0  463.5   500.4
SRAM clock pins       37      455.4  517.9   572.8
line buffer 4 (read)  257     426.5  428.6   500.8
spine column 0        1,122   440.7  501.2   574.7
spine column 2        1,122   407.2  453.3   528.9
spine column 3        1,122   409.0  451.7   507.2
feeder                664     457.5  500.2   560.4
====================  ======  =====  ======  =====

4,618 sinks lie under 440 ps and 332 over 540 ps. The early ones are the
gated window and row registers of spine columns 2 and 3, the read
registers of line buffers 3 and 4, and the earliest tile registers; the
late ones spine column 0 and the SRAMs beside it.

Clock-stage trials on r12's placement
-------------------------------------

Each trial ran a draft of the clock stage that became commit 64a92f9,
with the options below set and the fresh read on (see the comment above
the options in flow/pkx_top/clock.tcl), then the tree repair, on r12's
placement with the tile views of r10, in a scratch folder (4 threads, 32
to 45 minutes for the clock stage); a fresh global route of the tree-repair
database then read every register's clock arrival (SS, global-route
parasitics, no derates). "port" gives the earliest and the latest of
sign-off's 622 port registers against the core flops' mean, "latest" the
latest flop, all in ps.

* r15 (no option; its own tree repair): port -38.0/+17.7, latest 647.8;
  three taps on ``clknet_3_0_0_clk_regs``.
* taps beside the driver: port -29.8/+40.3, latest 594.5; 8 taps and one
  register on a buffer of its own.
* taps beside the driver and one round from a fresh global route: port
  -35.0/+50.3, latest 607.2; 10 taps.
* the same, but beside the driver only on nets where the port registers
  are under half the flops below: the same taps as the trial above up to
  its fresh round; stopped.
* only candidate nets with port registers at least half the flops below
  them, and one fresh round: 2 candidate nets in round 0, the port
  registers up to 51.1 ps after the mean on the fresh route before the
  last round; stopped.

A tap beside its candidate's driver keeps the long wire off the candidate
net, and the latest flop came 53 ps earlier than r15's. The pixel
registers came later against the mean. The section judges each trial tap
on an incremental global route, and a probe of the first trial's
``4_1_cts`` database rebuilt the tap ``clkbuf_port_1`` in an incremental
round on top of a fresh global route: its leaf buffers read 481.1 to 487.4
ps there, against 494.5 to 500.9 ps on the fresh route before, and their
flops (``clknet_leaf_5_clk_regs``) 524.6 to 527.9 ps against 539.4 to
542.6 ps; a fresh route after it read 548.8 to 552.1 ps. A net made in an
incremental round reads 13 to 15 ps early, and the section keeps the taps
that look best by that error. A round that starts from a fresh global
route still judged its trials incrementally and left the port registers
worse. None of the options is the default.

The same stage with every option off, on the clean rebuild's placement and
tile views, wrote a ``4_1_cts.odb`` byte for byte the same as r16's (commit
7cce67e): the options change nothing while off, and the clock stage
repeats at 4 threads.

What r16 leaves open
--------------------

* Flat skew, 167.5 ps against 100 ps (own check); insertion and FF hold
  pass in this run (574.7 ps, +2.1 ps), but r15, the same flow on the same
  placement with a tile that differs by 0.1 ps, read 623.3 ps and -4.1 ps:
  the flow's clock result is that sensitive to its inputs.
* Port skew passes with 3.9 ps to spare.
* For the port section: judge a group's chosen tap on a fresh global route
  before keeping it, or count the early reading of a new net in the trial;
  then taps beside the driver can be tried again.

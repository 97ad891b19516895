r17: the top's clock tree balanced by a skew plan
==================================================

r17 rebuilds the top from its clock tree on, with the skew plan stage
``4_2_skew`` (commit 78035de) between the tree and its repair. The tile is
r16's, unchanged. The top's databases up to ``4_1_cts.odb`` are r16's,
carried over: ``flow/pkx_top/clock.tcl`` changed after r16 only in comments
and in options that are off by default, and the r16 record shows that
stage writing the same database with them (its stamp was rewritten to the
new content by hand, so that make did not run the 34-minute stage again).
``make top-gds`` then ran ``4_2_skew`` and every later stage.

Diagnosis, on r16's routed tree
-------------------------------

``flow/pkx_top/skew_tree.tcl`` wrote every pin of r16's clock nets with
its arrival (6_final with its SPEF, SS, the SDC's derates). The flat check
had read 407.2 to 574.7 ps; the tree shows why:

* The tree builder made two trees under the clock port: a macro tree for
  the eight tile pins and the 27 clock gates (16 window and row gates of
  the spine columns, 6 of the drain, 5 of the line buffers), and the
  register tree for 3,667 flops, behind five BUFx24 delay buffers
  (``delaybuf_29_clk`` to ``delaybuf_33_clk``, 140 ps) that it added to
  match the macro tree's estimate with the tiles' 189 ps of insertion. The
  routed register tree ran about 70 ps past that estimate, so every sink
  on the macro tree came early: the gated window registers of spine
  column 2 at 407.5 ps, behind ``clkbuf_0_clk``, the tiles 426 to 500 ps.
* Within the register tree the east half (``clkbuf_1_1_0_clk_regs``) came
  about 40 ps before the west: the west branch runs through three
  repeaters to ``clkbuf_2_0_0_clk_regs`` and then, past
  ``clkbuf_5_0_0_clk_regs`` at x = 180 um, over 58 um and 73 um of wire
  (``wire7975``, 110 ps of slew at SS) to leaves at x = 40 um in spine
  column 0, where the latest sinks are (574.7 ps).
* Arrivals read at the clock stage's global route differ from the routed
  ones by -71 to -4 ps (r16, per sink), and at the routing stage's global
  route by -76 to +21 ps, so a balance judged there would miss by more
  than the tree's own error. The routed reading is the one to balance on.

No sink can be made earlier without a new tree. The plan makes the early
branches later instead: ``flow/pkx_top/clock_balance.py`` walks the tree
from the clock port, and at each input pin whose earliest sink comes
more than 85 ps before the latest sink it plans as much delay as the
earliest lacks and the latest allows, in steps that a chain of BUFx2
cells (SLVT, LVT, RVT) can give; a tile pin stands for the tile's flops,
184 to 206 ps after it at 32 ps of pin slew and 0.134 ps more for each ps
of slew beyond (r16's tile 5, and the slope over the eight tiles). On
r16's tree it gave 10 sites and 291 ps of delay, with the sinks planned
from 484.0 to 574.7 ps:

==========================================  =======  =======================
site                                        planned  earliest, latest sink
==========================================  =======  =======================
``clkbuf_0_clk/A`` (macro tree)             67.0     407.5, 505.6
``clkbuf_1_1_0_clk_regs/A`` (east half)     38.0     415.3, 534.8
``clkbuf_5_16_0_clk_regs_split_far_0/A``    38.0     453.3, 453.3
``clkbuf_3_3_0_clk_regs/A``                 29.0     457.5, 534.1
``clkbuf_5_8_0_clk_regs/A``                 24.0     466.8, 490.0
``clkbuf_2_3_0_clk_regs/A``                 19.0     475.9, 545.2
``clkbuf_5_19_0_clk_regs/A``                19.0     478.0, 493.6
``clkbuf_5_9_0_clk_regs/A``                 19.0     482.6, 519.6
``clkbuf_port_9/A``                         19.0     483.2, 483.9
``clkbuf_leaf_2_clk/A`` (tiles 4 and 6)     19.0     474.5, 525.4
==========================================  =======  =======================

The stage puts the chains in before the tree's timing repair, so that the
hold and setup repair of every later stage work on the balanced tree.

Top stages (``make top-gds``, 7,765 s for the stages below)
------------------------------------------------------------

======================  ========  ===============================================
stage                   seconds   result (r16 in brackets)
======================  ========  ===============================================
skew plan (``4_2_skew``) 101      10 chains, 14 cells; each within 3 ps of its
                                  planned delay on the stage's own reading
                                  (e.g. ``clkbuf_0_clk/A``: 66.4 ps for 67.0,
                                  three BUFx2 LVT); 2 delay buffers more at the
                                  AXI4-Lite clock's root
tree repair             420       setup -11.5 ps, 446 hold buffers (787)
global route            2,475     no overflow (21.22% of resources); setup
                                  +11.0 ps, hold +13.4 ps (+7.7, +8.7)
detailed route          4,213     0 violations (8 threads)
Vt ECO (``5_2_vt``)     153       7 swaps (23); setup +18.2 ps, hold -3.2 to
                                  +4.2 ps in its own reading (+2.1, +3.4)
final, GDS              382, 21
======================  ========  ===============================================

Sign-off (``signoff run signoff/pkx_top.toml --record -j 8``, 3,122 s)
------------------------------------------------------------------------

Top: **SIGNOFF PASS, 29 checks** (drc 3,111 s of it, beside the own
checks below):

* slack 36 of 36: setup +16.3 ps at SS (``m_axis_tready`` to the output
  clock gate's enable; r16 +2.1 ps on a pixel input), +114.7 ps at TT,
  +163.4 ps at FF; hold +9.7 ps at SS (``scan_in[9]`` to an AXI4-Lite
  register's scan input), +23.3 ps at TT, +5.3 ps at FF
  (``u_spine_column_0.u_window_north.q[41]`` to the scan input of
  ``cfg_limits[9]``; r16 +3.4 ps), both modes;
* clocks 16 of 16: port skew 39.9 ps at SS against 50 ps
  (``u_feeder.r[343]``, before the mean; r16 46.1 ps after it at
  ``u_spine_column_0.r[161]``), 32.5 ps at TT, 35.7 ps at FF; clock slew
  41.4 ps at TT (r16 32.6 ps; limit 60);
* ir: VDD 1.95%, VSS 2.07% (r16 2.00% and 2.31%; limit 2.5%); power
  318.4 mW at TT;
* 44,719 cells at the top (SLVT 2.5%; r16 45,072); mutants 100% and 95%
  (top 91 survives, as before); coverage 93.3% of lines and 94.0% of
  branches; drc, lvs, levels (the tile's r16 report), equiv, gatesim and
  the rest pass.

Own checks
----------

* Flat timing (``make check-flat-timing``, 1,128 s): setup +10.2 ps at
  SS and +158.7 ps at FF; hold +15.0 ps at SS and +4.1 ps at FF in the
  functional mode, +36.4 ps and +4.1 ps in the shift mode; hold inside
  the tiles 4.1 ps worse than the tile alone at SS, equal at FF;
  insertion 580.5 ps at most against 595 ps (r16 574.7 ps). Skew
  **108.5 ps, not met** against 100 ps (r16 167.5 ps), from 472.0 ps at
  ``u_feeder.beat_codes[49]`` to 580.5 ps at
  ``u_spine_column_0.drain_data[130]``; its bad case
  (``check-flat-timing-fails``) is rejected as expected.
* Floorplan and targets, routed (``check-floorplan-routed``): the tile as
  in r16; the top 44,719 cells, SLVT 1,117 (2.5%), channels and pins as
  before; the bump list matches the grid.
* Scan shift at the top: 78 of 78 chains (Verilator, 525 s); the scan-in
  cone and its bad cases pass and are rejected as expected.
* The tile, its checks, the reset simulation, the tile bench and the
  state-latency check are r16's: nothing they read changed.

Flat timing by group at SS (insertion from the top's clock pin, ps; r16
in brackets):

====================  ======  =============  =============  =============
group                 sinks   min            median         max
====================  ======  =============  =============  =============
tile flops            36,632  491.2 (426.0)  529.7 (463.5)  556.1 (500.4)
SRAM clock pins       37      508.5 (455.4)  544.5 (517.9)  570.8 (572.8)
line buffer 4 (read)  257     495.5 (426.5)  498.7 (428.6)  520.2 (500.8)
spine column 0        1,122   485.1 (440.7)  523.3 (501.2)  580.5 (574.7)
spine column 2        1,122   481.9 (407.2)  513.8 (453.3)  573.0 (528.9)
spine column 3        1,122   480.8 (409.0)  508.0 (451.6)  543.3 (507.2)
feeder                664     472.0 (457.5)  495.9 (500.2)  559.1 (560.4)
drain                 1,742   500.8 (431.3)  524.3 (457.1)  552.5 (512.0)
====================  ======  =============  =============  =============

81 sinks lie under 480 ps (r16 36,652) and 102 over 570 ps (r16 112).

Why 108.5 and not the plan's 90.7
---------------------------------

The plan, read against r16's routed tree, put the sinks from 484.0 to
574.7 ps. Read the same way on r17's tree (``skew_tree.tcl``, the tile
model of the plan) they lie from 472.0 to 580.5 ps, which is what flat
timing measured. Sink by sink r17 less r16 runs from -18.6 to +89.9 ps;
the branches without a chain moved by the routing alone: the feeder's
``beat_codes`` registers (no site above them) came 12 ps earlier, spine
column 0's latest 6 ps later. The chains themselves read as planned. A
plan judged on one route thus lands within about 12 ps of its figures on
the next, and its window has to leave that much.

A second pass
-------------

``clock_balance.py`` now takes the plan a tree was built with, so that a
plan made on r17's tree keeps r16's sites and adds to them. Made with a
window of 80 ps, it has 22 sites (the 10 of r16's plan, 4 of them with
more delay, and 12 new ones, among them the feeder's pixel port taps
``clkbuf_port_5`` and ``clkbuf_port_6``), planned 495.5 to 580.5 ps. Its
first version counted 19 ps for a single cell and gave
``clkbuf_3_1_0_clk_regs/A`` one within 19.2 ps of room, which the stage
refused (no chain fits; 21.6 ps read); the planner now counts 22, 27 and
35 ps for a single cell, as the stage reads them. That plan is r18, below
(``runs/r18_skew_plan.tsv``).

Notes
-----

* The committed plan was written by ``clock_balance.py`` as of commit
  78035de. With the single-cell steps of commit aa4c43b, ``make
  top-skew-plan`` on r16's tree would write 22 ps where that plan has 19
  and 35 where it has 29 or 38; the stage builds each site to the plan's
  figure either way, within the chains it can make.
* The stage's candidate search reads the chains with placement parasitics
  at the tree stage; routed, the chains read within a few ps of that
  (r17's tree against the plan).
* The clock stage's stamp was rewritten by hand for this run (see the
  top of this record); a clean build runs the clock stage again.

r18: the second pass, not adopted
---------------------------------

r18 ran the 22-site plan (``runs/r18_skew_plan.tsv``, written by
``clock_balance.py`` at commit aa4c43b from r17's tree with r17's plan
carried on) in a scratch checkout of commit cce089f with that plan in
place of ``flow/pkx_top/skew_plan.tsv``, and a copy of r17's build: ``make
top-gds`` from ``4_2_skew`` on (8,206 s). The scratch checkout's newer file
dates made make write the tile's views and GDS again; the views came out
byte for byte r16's.

* ``4_2_skew``: 22 chains, 30 cells, each within 4 ps of its planned
  delay (the feeder taps ``clkbuf_port_5`` and ``clkbuf_port_6`` 3.6 ps
  over); tree repair 458 hold buffers; global route without overflow,
  setup +1.2 ps (r17 +11.0 ps); detailed route 0 violations; Vt ECO 15
  swaps, setup +9.5 ps, hold +3.6 ps in its own reading.
* Flat timing at SS in the functional mode (the check's own two sta runs
  for that mode and corner, not the make target): setup +9.5 ps, hold
  +4.2 ps, but insertion **632.3 ps** at
  ``u_spine_column_2.u_state_ram_south_1.u_macro/wclk`` against 595 ps,
  and skew 140.1 ps (492.2 to 632.3 ps). The earliest sink rose by 20 ps
  as planned; one SRAM clock pin came about 50 ps past the plan's latest
  sink. Sign-off was not run on r18.

Why the SRAM pin came late (read at the next session from the tree of
r18's ``6_final`` with its SPEF, ``flow/pkx_top/skew_tree.tcl``, against
r17's, and from a global-route reading of r18's ``5_1_groute``): the
plan's own additions on that branch came as planned (the chain at
``clkbuf_1_1_0_clk_regs/A``, 38 to 60 ps). The rest came from the
detailed router, which took two clock nets on detours that the global
route did not have:

======================================  ==========  ==========  ===================
net                                     r17         r18         r18 at global route
======================================  ==========  ==========  ===================
``clknet_5_16_0_clk_regs`` (8 loads)    175 um,     295 um,     slew 108.5 ps at
                                        M4 to M6;   M4 and M5;  ``clkbuf_leaf_185``
                                        33.1 ps to  59.6 ps,
                                        leaf 185,   slew 184 ps
                                        slew 107 ps
``clknet_1_1_1_clk_regs``               8.8 ps,     22.1 ps,    slew 29.4 ps
                                        slew 32 ps  slew 69 ps
======================================  ==========  ==========  ===================

On the first net the SRAM clock buffer, 111 um from its driver, read
68.7 ps of wire (r17 36.6 ps). In all, the SRAM pin came 89.4 ps later
than in r17 (542.9 to 632.3 ps) and the flops on ``clkbuf_leaf_185_clk_regs``
83.3 ps later (522.4 to 605.7 ps), 22 ps of each from the plan; 401
sinks came over 580 ps. A plan made
before routing can't foresee such a detour, which is why the skew swaps
of r20 balance the tree after routing.

r18 is worse than r17 on both flat items, so the committed plan stays
r16's, and r17's figures stand.

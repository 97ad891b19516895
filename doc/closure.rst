Closure report
==============

Arundo-PKX is built as one top level, ``pkx_top``, and one hardened tile,
``pkx_tile``, placed eight times, at a window of W = 5 rows. The top holds
the pixel feeder, 5 line buffers (``fakeram7_64x256``), 16 state macros
(``fakeregfile_64x64``), the spine registers, the drain and the AXI4-Lite
registers, and each tile runs four lanes. Both levels are built in ASAP7
and closed at 1.0 GHz at SS (0.63 V, 100 C), with 30 ps of setup and 8 ps
of hold uncertainty and 5% derates. Paths through an SRAM rest on its
typical-only view with a 10% derate, so their figures are estimates, and
so are power and IR drop wherever the SRAMs count.

Each figure names its run, and the commit is given with the run where a
figure first appears and in the run table at the end. The run records in
``runs/`` hold the tool lines behind the figures.

Sign-off status
---------------

The design is signed off by r27: one ``make signoff`` from a clean clone
gave SIGNOFF PASS at both levels and every own check passed, which is
when the requirements count it signed off. Release 1.0 takes r27's
figures (``doc/release.rst``).

====  ==========================  ==========================  ========  ========  ================================
run   commit                      build                       tile      top       own checks
====  ==========================  ==========================  ========  ========  ================================
r16   7cce67e                     clean clone                 PASS, 26  PASS, 29  flat timing fails on skew
                                                              checks    checks    (167.5 ps), the rest pass
r17   78035de                     r16's build from the        r16's     PASS, 29  flat timing fails on skew
                                  clock tree on               run       checks    (108.5 ps)
r20   f857eac (skew swaps at      r17's route, scratch        r16's     PASS, 29  flat timing passes, the rest
      61ad129)                    folders                     tile      checks    were not run on this build
r19   a02af49, then 314c84a and   clean clone, three passes   PASS, 26  FAIL on   18 of 19, flat timing fails
      2316917                                                 checks    slack     on setup (-9.0 ps)
r24   508895c, b68ab5b, 6c6d659,  clean clone, four passes,   PASS, 26  FAIL on   23 of 24, flat timing fails on
      3c6abf4                     r23's tile                  checks    slew and  insertion, skew and hold at FF
                                                                        slack
r25   c854223, 1575bfe, f7a24bc   r24's build to the route,   PASS, 27  PASS, 29  23 of 24, flat timing fails on
                                  then the ECO stages         checks    checks    insertion and hold at FF
r26   c81f420                     r24's build to the route,   PASS, 27  PASS, 29  24 of 24
                                  then the ECO stages         checks    checks
r27   b9f2b1d, then e28ee25       clean clone, one run        PASS, 26  PASS, 28  24 of 24
                                                              passed    passed
====  ==========================  ==========================  ========  ========  ================================

r27's verdict lines count 26 and 28 passed checks. Its record check read
not applicable at both levels: ``make signoff`` runs ``signoff run
--record``, which writes the figures to ``runs/signoff.csv`` instead of
comparing them. The release runs without ``--record`` compare them
(``runs/r29_release.rst``).

r16 is the only clean build that passed sign-off at both levels, and it
missed flat skew alone. r20 passes sign-off and all flat items, but it is
a trial on r17's build, whose clock stage stamp was rewritten by hand, so
it is not a release. r19 is the clean build of the flow at 2316917. Its
tile is r16's byte for byte and signs off again, and its top misses setup
at SS by 3.4 ps on 7 endpoints.

r24 is the closure build, from a clean clone in four passes with r23's
tile. It closes r19's two setup misses. The top reads +18.9 ps at SS and
flat timing +18.9 ps, and the tile signs off with 26 checks. The top still
reads SIGNOFF FAIL, on two sections:

* electrical: 4 clock leaf buffer inputs over the 320 ps slew limit at SS
  and TT and 5 at FF, the worst 337.0 ps at FF
  (``clkbuf_leaf_242_clk_regs/A``);
* slack: ``signoff/pending`` still holds the row for setup at SS, under
  which nothing fails now, and sign-off asks for the row to be removed.

Flat timing fails on insertion (620.4 ps against 595 ps), on skew
(115.2 ps against 100 ps) and on hold at FF in both modes (-1.4 ps). The
figures are in `Final run r24`_.

r25 (``runs/r25_eco.rst``) adds the ECO stages with routing to the top's
flow and ran ``make signoff`` on r24's databases up to the detailed route.
The clock net ECO took the net that failed the slew limit from 324.5 to
53.9 ps, the hold ECO and the Vt ECO left hold at +5.4 ps at FF in the
top's reading, and flat skew passes at 91.6 ps. Both levels read SIGNOFF PASS, the tile with 27 checks and the top with 29. Flat timing
still fails on insertion (613.6 ps) and on hold at FF (-0.7 ps at one
endpoint), so 23 of the 24 own checks pass. r25 is not a clean build: its
stages up to the route are r24's, hard-linked with their stamps.

r26 (``runs/r26_tree_eco.rst``) adds the tree ECO stage ``5_2_tree``,
which hangs late clock subtrees on earlier nets nearby, widens the
tile-launched hold margin to every path through a tile output, and caps
the Vt ECO's skew swaps at 590 ps with a pass that speeds the latest
branch while it stands past it. On r24's databases up to the route, both
levels read SIGNOFF PASS (tile 27 checks, top 29) and all 24 own checks
pass: flat insertion 585.4 ps, skew 78.4 ps, hold +5.2 ps at FF, setup
+18.8 ps at SS. It is the first build whose figures meet every target,
but it is not a clean build from one commit, so the design is not yet
counted as signed off. The same run found why the tree repair did not
repeat (the cell mirroring in the repair's session); at b9f2b1d the flow
mirrors in the global-route stage's fresh session and rebuilds r24's
global route byte for byte.

r27 (``runs/r27_clean_build.rst``) is the clean build: a clean clone at
b9f2b1d, moved to e28ee25 during its global route with no stage input
changed. Every database from the global route through ``6_final.odb`` is
r26's byte for byte, and a second clean clone (r28) repeated r27
through ``6_final.odb``. r27's ``make signoff`` reads SIGNOFF PASS at
both levels and all 24 own checks pass, with r26's figures.

Design at sign-off
------------------

=======================  ==================================  ==================================
item                     ``pkx_tile``                        ``pkx_top``
=======================  ==================================  ==================================
outline                  die 127.66 x 65.07 um, core         die 604.15 x 242.46 um, channels
                         125.5 x 62.9 um (r04)               10.15 um, spine 110.16 um (r15)
utilization              57.7% placed (r04), 63.7% routed    59.7% (r09)
                         with hold cells (r07)
cells at sign-off        34,057 (r16, r19 and r23)           44,719 (r17), 44,967 (r19),
                                                             46,216 (r24)
flops                    4,579                               8,503 (r17), 8,761 (r24)
macros                   none                                5 line buffers, 16 state macros,
                                                             8 tiles
scan chains              8 of 572 or 573 flops               14 of up to 649 flops, and 64
                                                             through the tiles
pins                     501 of 501 on the south edge (r15)  849 of 849 on their edges (r15)
routing                  M1 to M6                            signals M1 to M7, power M8 and M9
SLVT                     363 of 34,057 (1.1%, r16 and r23)   1,117 of 44,719 (2.5%, r17), 2.6%
                                                             (r19), 1,200 of 46,216 (2.6%,
                                                             r24)
slices within 2 um       3,180 of 3,180 (r16)                none
=======================  ==================================  ==================================

The whole design holds 317,175 placed cells in r17 (8 x 34,057 + 44,719),
317,423 in r19 and 318,672 in r24, against the requirements' estimate of
224,000. The first synthesis (r01, b20afdd) counted 30,583 cells in the tile and
22,607 of the top's own at W = 5, and about 24,000 more a step of two in
W. We build at W = 5, which comes nearest the estimate (the
specification's Size section).

Cell count by class
~~~~~~~~~~~~~~~~~~~

The records hold these totals:

=========================  ===================================  ===================================
stage                      ``pkx_tile``                         ``pkx_top`` (own cells)
=========================  ===================================  ===================================
synthesis, flow count      30,583 (r01 and r04, b20afdd)        22,607 (r01, b20afdd)
synthesis, sign-off count  30,575 (r08 to r16, r23)             23,191 (r09), 23,189 (r10 to r19),
                                                                24,803 (r24)
placed                     30,199 (r04, and in r07)             28,654, taps aside (r05, top
                                                                placed with the tile's placed
                                                                views), 33,015 (r24)
at sign-off                34,057 (r07, r10, r16, r19, r23)     44,822 (r09), 45,072 (r16),
                                                                44,719 (r17), 44,967 (r19),
                                                                46,216 (r24)
=========================  ===================================  ===================================

The tile's growth from placement to sign-off (3,858 cells in r07) is hold
cells, clock buffers and fanout buffers, with 3,340 HB4xp67 hold cells.
The top's tree repair added 787 hold buffers in r16, 446 in r17 and 478
in r19.

The split by class in the final databases is the tile's of r23 (c687bd8)
and the top's of r24 (3c6abf4). ``make top-cell-classes`` wrote the top's
column, and the tile's comes from ``checks/cell_classes.tcl`` on the
tile's ``1_synth.v`` and ``6_final.odb`` outside make, with no macro LEF.
The script's name rules do not cover the tile's 417 ``place*`` buffers,
so that run ended with an error after writing its table, and those
buffers have a row of their own. SLVT cells are counted by master name in
the final netlists.

=============================================  ==============  ==============
class                                          ``pkx_tile``    ``pkx_top``
=============================================  ==============  ==============
flops                                          4,579           8,761
clock gates                                    4               28
synthesized logic                              24,406          14,240
synthesized buffers                            148             1,770
clock tree buffers and inverters               220             891
clock tree dummy loads                         178             292
clock delay chains                             3               72
hold cells                                     3,340           8,958
electrical repeaters                           237             9,210
setup repeaters                                32              8
buffers named ``place*``                       417             0
port buffers                                   484             820
scan port buffers and shift enable bins        8               140
tie cells                                      1               1,026
total placed cells, macros, taps and fill      34,057          46,216
aside
taps                                           1,053           11,911
SLVT cells                                     363 (1.1%)      1,200 (2.6%)
=============================================  ==============  ==============

The top gained 21,413 cells between synthesis and sign-off in r24, and
18,168 of them are electrical repeaters and hold cells.

Margins
-------

Timing at the top
~~~~~~~~~~~~~~~~~

Sign-off figures in ps, where n.r. marks a figure that the run's record
does not give. The hold rows are the worse of the functional and the shift
mode, and setup is the functional mode's. Shift-mode setup at
100 MHz had more than 5 ns of slack in flat timing (r09) and is not
recorded since.

=================  ===========  ===========  ===========  ===========  ===========
item               r16          r17          r20          r19          r24
                   (7cce67e)    (78035de)    (f857eac)    (2316917)    (3c6abf4)
=================  ===========  ===========  ===========  ===========  ===========
verdict            PASS         PASS         PASS         FAIL         FAIL
setup, SS          +2.1         +16.3        +16.2        -3.4         +18.9
setup, TT          +114.4       +114.7       n.r.         +85.9        +124.7
setup, FF          +176.1       +163.4       n.r.         +137.1       +175.9
hold, SS           +32.5        +9.7         +14.1        +18.4        +20.6
hold, TT           +19.3        +23.3        +21.1        +19.4        +20.2
hold, FF           +3.4         +5.3         +5.4         +3.5         +5.5
port skew, SS      46.1         39.9         28.5         41.0         30.1
port skew, TT      42.6         32.5         31.2         43.4         26.5
port skew, FF      40.8         35.7         35.0         46.5         31.9
clock slew, TT     32.6         41.4         41.4         32.2         44.3
=================  ===========  ===========  ===========  ===========  ===========

The limits are 50 ps of port skew and 60 ps of clock slew at TT. r19's
setup miss is 7 of 22,309 endpoints, 12.1 ps in all, from
``m_axis_tready`` to ``u_drain.read_column[0]`` and the drain's registers.
Its port skew at FF (``u_drain.r[58]``) leaves 3.5 ps.

r24 passes setup and hold at every corner in both modes. Its worst setup
path at SS is an AXI4-Lite input (``s_axil_wvalid`` to
``u_registers.status_clear[0]``), and the worst hold at FF is +5.5 ps
(``u_spine_column_3.u_window_north.q[0]`` to ``u_spine_column_2.r[123]``).
Its verdict is FAIL on electrical and slack, as given under `Sign-off
status`_.

Timing in the tile
~~~~~~~~~~~~~~~~~~

r19's tile is r16's byte for byte, so one column serves both. r23 rebuilt
the tile from the scan stitch on (c687bd8), and r24 signed it off.

=====================  ==============================  ==========================  ===========
item                   r16 and r19 (7cce67e)           r23 (c687bd8), in r24       limit
=====================  ==============================  ==========================  ===========
setup, SS              +65.8 ps                        +63.1 ps                    0
setup, TT and FF       +332 and +479 ps (r07,          +332.1 and +478.1 ps        0
                       d4c2770)
hold, SS / TT / FF     +37.1 / +26.0 / +9.5 ps         +38.0 / +25.8 / +11.2 ps    0
insertion              195.3 ps                        195.0 ps                    200 ps plan
skew                   23.9 ps                         24.3 ps                     25 ps plan
port skew              12.3 ps                         12.2 ps                     sign-off's
clock slew, TT         24.0 ps                         23.8 ps                     60 ps
IR drop                0.37%                           0.37%                       0.5%
=====================  ==============================  ==========================  ===========

Flat timing
~~~~~~~~~~~

``make check-flat-timing`` times the whole hierarchy flat at SS and FF
with the 5% late derate and measures insertion and skew over 45,098
sinks. Figures in ps. The last two rows compare hold inside the tiles
with the tile's own run.

=================================  ==========  ==========  ==========  ==========  ==========
item                               r16         r17         r20         r19         r24
=================================  ==========  ==========  ==========  ==========  ==========
setup, func, SS                    +8.9        +10.2       +9.5        -9.0        +18.9
setup, func, FF                    +175.4      +158.7      +161.5      +136.3      +174.7
hold, func, SS                     +20.9       +15.0       +15.2       +15.0       +20.6
hold, func, FF                     +2.1        +4.1        +4.2        +3.5        -1.4
hold, shift, SS                    +20.9       +36.4       +24.9       n.r.        +20.6
hold, shift, FF                    +2.1        +4.1        +4.2        n.r.        -1.4
insertion (limit 595)              574.7       580.5       580.4       586.4       620.4
skew (limit 100)                   167.5       108.5       94.5        94.4        115.2
tile hold against alone, SS        3.9 worse   4.1 worse   n.r.        n.r.        3.8 worse
tile hold against alone, FF        equal       equal       n.r.        n.r.        0.9 worse
=================================  ==========  ==========  ==========  ==========  ==========

r19's setup miss has a TNS of -51.5 ps, on the paths from ``m_axis_tready``
to the drain and from ``pix_data`` to ``u_feeder.r[534]``. r24 counts
45,356 sinks and fails on insertion, skew and hold at FF. Insertion reaches 620.4 ps at an SRAM
clock pin (``u_spine_column_1.u_state_ram_south_0.u_macro/wclk``), skew
is 115.2 ps (505.2 to 620.4 ps, mean 546.9 ps), and hold at FF misses by
1.4 ps from a tile output into a spine register (``u_tile_4/st_wr_data[85]``
to ``u_spine_column_2.r[85]``), a path that the top's sign-off, with the
tile's timing view, reads at +5.9 ps.

IR drop and power
~~~~~~~~~~~~~~~~~

=================================  ==========  ==========  ==========  ==========  ==========
item                               r16         r17         r20         r19         r24
=================================  ==========  ==========  ==========  ==========  ==========
IR drop VDD, top                   2.00%       1.95%       n.r.        1.95%       2.02%
IR drop VSS, top                   2.31%       2.07%       2.07%       2.20%       2.03%
power at TT, top with the tiles    318.6 mW    318.4 mW    318.4 mW    318.5 mW    319.2 mW
=================================  ==========  ==========  ==========  ==========  ==========

The limits are 2.5% at the top and 0.5% in the tile, whose drop is
0.37% (r16 and r23). The drops of the two levels add to at most 0.37% +
2.20% = 2.57% in r19 and 0.37% + 2.03% = 2.40% in r24, inside the
requirements' 3% per rail.

Power
-----

Power is read at TT on the activity of the testbench's sustained run
(three 16-row profiles at full rate, 24 to 3,381 ns of simulation), as the
specification asks. The top's run counts each tile with the power of the
tile's own run.

=================================================  ==========  =============================
item                                               power       source
=================================================  ==========  =============================
``pkx_tile``, one tile                             17.66 mW    r16 (r19 counts the same)
``pkx_top`` with its eight tiles                   318.0 mW    r12 (e2e4b05)
the eight tiles (8 x 17.66 mW)                     141.3 mW    derived
the 16 register files                              88.2 mW     r12, from their Liberty
                                                               internal power
the rest (top logic, clock tree, line buffers)     88.5 mW     derived from r12
=================================================  ==========  =============================

Each register file counts about 5.5 mW from its Liberty internal power,
against the 1.2 mW that the specification's IR budget gives it (19.2 mW
for the sixteen). Sign-off's IR check uses the 1.2 mW, so the drop at the
state macros rests on a figure 4.6 times lower than the Liberty view's.
Which of the two is right was not analysed further. Sign-off also notes
that the activity comes from a run without cell delays, so glitch power is
left out, and that SRAM power is only what Liberty and the configuration
state, so power and IR drop are estimates (r19's log).

r09 read 175.6 mW at the top and r10 317.5 mW, and r10's record left the
rise unexplained. r15's first sign-off run, without the tile's run in its
build folder, read 177.4 mW. The eight tiles' 141.3 mW make up most of the
difference, so r09's figure most likely lacked the tiles' power as well.
This was not confirmed by a run.

Violations and their closure
----------------------------

Top setup from ``m_axis_tready`` into the drain
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The port's input budget is 500 ps, counted from the core flops' mean
clock arrival. Up to 24365f3 the port fed the drain's read issue, whose
credit check looked at the transfer of the same cycle, and the enable of
the output data register's clock gate. That gate hangs on the core
clock's macro tree, and its clock pin came about 120 ps before the core
flops' mean (394.8 ps after the clock port in r17's tree), so these paths
had little room.

=============================  ================================  ==============  =========
run, commit                    reading                           worst setup     endpoints
=============================  ================================  ==============  =========
r13, c3497b2                   tree repair, placement            -13.3 ps (the   3
                               parasitics                        output gate's
                                                                 ``ENA``)
r17, 78035de                   sign-off                          +16.3 ps        0
r19, a02af49                   global-route stage                -37.6 ps
r19, 314c84a                   Vt ECO, skew swaps and data       -11.3 ps        4
                               swaps
r19, 2316917                   Vt ECO with the setup section     +4.4 ps         0
r19, 2316917                   sign-off                          -3.4 ps         7
r19, 2316917                   flat timing                       -9.0 ps
r19 trial, not committed       Vt ECO, SDC read again            -0.1 ps         1
r24, 3c6abf4                   sign-off                          +29.1 ps        0
r24, 3c6abf4                   flat timing                       +27.3 ps        0
=============================  ================================  ==============  =========

r19's new placement and tree moved these paths by about 30 ps against
r17. The fix is in the RTL (24365f3). ``m_axis_tready`` now reaches only
the output stage. The read issue no longer looks at the transfer of the
same cycle, so the drain holds seven credits in place of six and its FIFO
is one entry deeper, and the output data register loads through a hold
multiplexer on the core clock in place of its own clock gate. The top
testbench and coverage pass on the change, as its commit records. The Vt
ECO fix below (c687bd8) applies as well. With both, r24 reads +29.1 ps at
sign-off and +27.3 ps in flat timing at SS, the worst from
``m_axis_tready`` to ``u_drain.r[315]``.

Pixel inputs into the feeder
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The pixel inputs have 450 ps of input budget and end at the feeder's
input registers in the west strip. They carry hold cells, which FF needs,
and at SS each HB4xp67 costs about 130 ps.

=============================  ================================  ===============================
run, commit                    reading                           worst setup
=============================  ================================  ===============================
r11, 7f0a7f4                   routed, extracted                 -23.0 ps (``pix_data[285]`` to
                                                                 ``u_feeder.r[626]``), cause
                                                                 not analysed
r12, e2e4b05                   global-route stage                -49.2 ps at 48 endpoints
                                                                 (``u_feeder.r[643]``)
r12, e2e4b05                   Vt ECO                            -47.4 to +2.1 ps
r12, 6446423                   sign-off                          +5.0 ps (``u_feeder.r[385]``)
r13, c3497b2                   sign-off                          +6.6 ps (``u_feeder.r[554]``)
r16, 7cce67e                   sign-off                          +2.1 ps (``u_feeder.r[562]``)
r19, 314c84a                   Vt ECO                            -11.3 ps with the drain paths
                                                                 (``u_feeder.r[535]``)
r19, 2316917                   sign-off                          not among the misses
r19, 2316917                   flat timing                       under zero (``u_feeder.r[534]``)
r24, 3c6abf4                   sign-off                          +79.8 ps (``pix_data[22]`` to
                                                                 ``u_feeder.r[363]``)
r24, 3c6abf4                   flat timing                       not under the flat WNS of
                                                                 +18.9 ps
=============================  ================================  ===============================

In r12 the Vt ECO stage took 64 HB4xp67 hold cells on these paths from
RVT to LVT, two on each of the worst, for about 31 ps each with at least
64 ps of hold kept through the cell. The hold cells also stay out of the
resizer's setup and electrical repair (c921e14, 31047d0, e2e4b05).

Flat timing counts the input budget from the flat netlist's mean clock
arrival, which differs from sign-off's reference over the top's own
registers (r15: 280.8 ps against 311.0 ps at FF), so the two can disagree
on these paths as they did in r19. c687bd8 raises the Vt ECO stage's setup
target from +2 to +10 ps in its own reading, which leaves more room for a
reference that moves. Nothing else changes on these paths. In r24 they
keep +79.8 ps at sign-off, and their flat figure is not below the flat
WNS of +18.9 ps, which lies on an AXI4-Lite input.

Stale budget reference in the Vt ECO stage
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The port budgets count from the core flops' mean arrival through a
``-reference_pin`` that the SDC's ``at_mean_arrival`` picks when the SDC
is read. The Vt ECO session read the SDC once, before its clock swaps,
and the swaps moved that mean later by several ps. Sign-off reads the SDC
afresh on the saved database, so the stage stopped at +4.4 ps on paths
that sign-off read at -3.4 ps (r19).

=====================================================  ===========
reading (r19's ``5_route.odb``)                        setup, SS
=====================================================  ===========
Vt ECO stage, SDC read once, after the setup section   +4.4 ps
sign-off on the same database                          -3.4 ps
trial: after the skew section, SDC read once           -17.0 ps
trial: after the skew section, SDC read again          -24.9 ps
trial: after 19 setup swaps, in the stage's reading    +2.6 ps
trial: after those swaps, SDC read again               -0.1 ps
=====================================================  ===========

The trial's working copy of ``flow/pkx_top/skew_eco.tcl`` was not
committed. The 7.8 ps between -17.0 and -24.9 ps accounts for the gap
between the stage and sign-off, and the last two rows show that each swap
moves the mean again. Commit c687bd8 reads the SDC again after each clock
swap that the bounds let stand, judges the swap once more from the new
references and undoes it if it then fails, and takes the stage's last
reading after a fresh read. It also raises the targets to +10 ps of setup
and +5 ps of hold (from +2 and +3 ps) and writes the budget references
before and after into the stage's summary. From 9570587 and 6535078 on,
its last reading is made in sessions of one corner and one mode each, as
sign-off reads.

r24 is the stage's first run in a build. It took 234 s and made 3 skew
swaps on two cells, 15 data swaps and 2 slew swaps, and undid none. Setup
went from +9.3 to +22.0 ps and hold from -6.1 to +5.5 ps in its
three-corner session. The one-corner readings equal sign-off's in the
functional mode, and the reference at SS is the same register in both
(``u_spine_column_2.drain_data[179]``).

=====================  ====================  ===========
figure (r24)           Vt ECO, one corner    sign-off
=====================  ====================  ===========
setup, func, SS        +18.9 ps              +18.9 ps
setup, func, TT        +124.7 ps             +124.7 ps
setup, func, FF        +175.9 ps             +175.9 ps
hold, func, SS         +20.6 ps              +20.6 ps
hold, func, TT         +20.2 ps              +20.2 ps
hold, func, FF         +5.5 ps               +5.5 ps
setup, shift, SS       +5,121.8 ps           +5,118.9 ps
setup, shift, FF       +5,540.8 ps           +5,543.8 ps
=====================  ====================  ===========

The shift mode's setup differs by up to 3.0 ps, with 5 ns of margin, and
this was not followed up.

Repeatability of the builds
~~~~~~~~~~~~~~~~~~~~~~~~~~~

======================================  ==========================  ==========================
stage                                   r16 against r12 or r10      r19 against r16
======================================  ==========================  ==========================
top synthesis, floorplan, grid          same bytes (r12)            same bytes
top global placement                    same bytes (r12's           bytes differ
                                        ``3_place.odb``)            (``3_1_gplace.odb``)
tile synthesis and placement            same bytes (r10)            same bytes
tile scan stitch                        bytes differ, same chains   not recorded
tile detailed route                     differs (321,952 vias       same bytes
                                        against 321,869)
tile timing views                       about 0.1 ps apart          same bytes
======================================  ==========================  ==========================

r19's top placement database differed from r16's only in the order in
which the scan stitch removed old tie cells, and with it the database
slots of the shift enable's bin buffers. Every location and connection was
equal (05fc5b0). The ties were sorted by the text of their object handles,
which is a memory address and changes from run to run. From that stage on
all later top stages differed, with another clock tree and other timing. The
stitch now removes ties in the order of their database ids (05fc5b0).

A second build of the top from the same commit and tile, r24b, in
another clone at the same thread counts, equals r24 byte for byte from
synthesis through ``4_2_skew.odb`` and ``skew_plan.tsv``, so the
placement now repeats. ``4_cts.odb`` differs in the orientation of one
cell (``wire7936`` is MY in r24 and R0 in r24b), with every cell at the
same place and every connection the same. The tree repair stage's
``optimize_mirroring`` mirrored 16,904 instances in r24 and 16,903 in
r24b at 4 threads. Every later stage differs in consequence, and at
global route r24 read -2.2 ps of setup with 46,245 instances (macros
included) where r24b read -7.9 ps with 46,710. The tree repair stage is
not yet repeatable, and the cause inside ``optimize_mirroring`` was not
analysed. The tile's detailed router repeated itself at 8 threads in
r19, after it had not in r16 against r10.

r26 settles the tree repair. A clean clone at 99a4210 gave r24's
databases through ``4_2_skew.odb`` and 16,903 mirrored cells in
``4_cts.odb`` again. The repair without the mirroring gave the same
database twice; ``optimize_mirroring`` alone, in a fresh session on that
database, gave 16,904 three times out of three and r24's ``4_cts.odb``
byte for byte; and the global-route stage with the mirroring first, on
the unmirrored database, gave r24's ``5_1_groute.odb`` byte for byte
(md5 ``b3282120b25d``). Since b9f2b1d the repair does not mirror and the
global-route stage mirrors first. The cause inside the command, which
depends on its session's history, was not analysed further. The tile of
the same clean clone equals r23's in every database but ``4_cts.odb``
(3 bytes in one net's record; ``5_1_groute.odb`` on are the same).

The flat figures are sensitive to small changes of their inputs. r15 ran
the same flow on the same placement as r16 with a tile whose views differ
by about 0.1 ps, and read insertion 623.3 ps and FF hold -4.1 ps where r16
read 574.7 ps and +2.1 ps.

Clock tree insertion and skew
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The requirements allow 595 ps of insertion from the top clock pin to any
flop or macro, tiles included, and 100 ps of skew. Flat timing measures
both at SS with the 5% late derate.

==============================  ==========  ==========  ==================
run, commit                     insertion   skew        earliest sink
==============================  ==========  ==========  ==================
r09, 0175f98                    571.7 ps    152.6 ps    419.1 ps
r10, 7f0a7f4                    549.9 ps    124.8 ps    425.1 ps
r12, e2e4b05                    551.9 ps    147.6 ps    404.4 ps
r13, c3497b2                    574.3 ps    166.3 ps    408.0 ps
r15, be6cc0f                    623.3 ps    206.5 ps    416.7 ps
r16, 7cce67e                    574.7 ps    167.5 ps    407.2 ps
r17, 78035de (skew plan)        580.5 ps    108.5 ps    472.0 ps
r18, cce089f (second plan)      632.3 ps    140.1 ps    492.2 ps
r20, f857eac (skew swaps)       580.4 ps    94.5 ps     486.0 ps
r19, 2316917                    586.4 ps    94.4 ps     492.0 ps
r24, 3c6abf4                    620.4 ps    115.2 ps    505.2 ps
r25, f7a24bc (ECO stages)       613.6 ps    91.6 ps     522.0 ps
==============================  ==========  ==========  ==================

In r09 the SRAM clock pins hung on leaves of the register tree, and one
SRAM took an upper level at 289 ps. From r10 each SRAM has a clock buffer
of its own beside its pins (7f0a7f4). The leaf buffers moved to their
sinks in r12 (7eddb1d), and the port-register taps of r13 to r15
(a352563, bc5d3c2, be6cc0f) brought port skew under its limit in r15 but
made flat skew worse. In r15 three taps hung on ``clknet_3_0_0_clk_regs`` made
spine column 0 late, up to 623.3 ps.

r17's diagnosis on r16's routed tree found two trees under the clock port.
The macro tree feeds the eight tile pins and 27 clock gates, and the
register tree feeds 3,667 flops behind five BUFx24 delay buffers
(140 ps) that the tree builder added to match its estimate. The routed
register tree ran about 70 ps past that estimate, so the sinks on the
macro tree came early, the gated window registers of spine column 2 at
407.5 ps. No sink can be made earlier without a new tree, so the skew plan
stage ``4_2_skew`` (78035de) puts chains of BUFx2 cells in front of the
early branches before the tree's repair. From r16's tree it planned 10
sites and 291 ps of delay. Flat skew went from 167.5 to 108.5 ps, the tree
repair needed 446 hold buffers instead of 787, and setup went from +2.1 to
+16.3 ps.

A plan judged on one route lands within about 12 ps of its figures on the
next (r17). r18's second plan of 22 sites (cce089f with
``runs/r18_skew_plan.tsv``) raised the earliest sink to 492.2 ps, but the
detailed router took two clock nets on detours that their global route did
not have (``clknet_5_16_0_clk_regs`` from 175 to 295 um and from 33 to
60 ps to its leaves), and one SRAM clock pin came at 632.3 ps. A plan made
before routing can't hold against such detours, so the plan was not
adopted.

The skew swaps of the Vt ECO stage (61ad129, ``flow/pkx_top/skew_eco.tcl``)
balance the routed tree by Vt swaps of its own cells, which leaves the
wires as routed. On r17's route (r20) 11 swaps took flat skew from 108.5 to
94.5 ps. The first try read flat FF hold -0.3 ps at a spine flop fed
straight from a tile, a path that the top's timing with the tile's fast
view read at +10.8 ps, since that view gives the tile's clock to output
about 10 ps slower than flat timing does. Swaps now keep 15 ps of hold at the 555 flops that
a tile output drives straight. On r19's tree 5 swaps took skew from 106.9
to 94.4 ps. The margins in r19 are 5.6 ps of skew and 8.6 ps of insertion.
On r24's tree 3 swaps took skew from 130.2 to 115.2 ps by moving the
earliest sink from 490.2 to 505.2 ps. The latest sink, an SRAM clock pin
at 620.4 ps, can't be made earlier by a swap, so r24 misses insertion by
25.4 ps and skew by 15.2 ps.

In r25 the clock net ECO split the four register-tree nets over 140 ps of
routed slew (``clknet_5_1_0``, ``5_10_0``, ``5_7_0`` and ``5_13_0`` of
``clk_regs``), which held the latest sinks: the routed tree read 491.2 to
614.0 ps before the skew swaps and 14 swaps took the earliest to 522.0 ps,
so flat skew passes at 91.6 ps. The latest sinks are now the read-data
flops of ``g_line_buffer[3]`` at 613.6 ps, behind a gate on
``delaynet_18_clk``, a three-load net of the tiles' tree that the stage
does not split; insertion misses by 18.6 ps.

A swap moves a branch by one flavour step, 4 to 17 ps on these trees, and
can't add more delay than the RVT flavours of its cells give. The stage
reads the tile's insertion from r16's flat reading (184 to 206 ps at 32 ps
of pin slew), as the skew plan does.

The skew plan from the stage's own tree
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Up to r19 the plan was made once from r16's routed tree and committed,
and ``4_2_skew`` applied it to whatever tree the clock stage built. On
r19's tree all site pins were there and the chains came within 10 ps of
the plan (``clkbuf_0_clk/A`` 56.8 ps of 67.0 ps). r24's placement, with
the new drain, gave a tree without one of the plan's sites
(``clkbuf_5_16_0_clk_regs_split_far_0``), and the stage stopped. From
b68ab5b the stage writes its own tree (``4_1_cts`` at placement
parasitics) and plans from it with ``flow/pkx_top/clock_balance.py``. The
committed plan and ``make top-skew-plan`` are removed.

In r24 the stage planned 4 sites and added 118.6 ps:

::

  skew plan: # Sinks from 440.1 to 581.8 ps before, planned 491.4 to 581.8 ps.
  skew plan: clkbuf_1_1_0_clk_regs/A planned 35.0 ps (room 35.0), adds 35.6 ps with BUFx2_ASAP7_75t_R
  skew plan: clkbuf_2_1_0_clk_regs/A planned 22.0 ps (room 40.5), adds 22.0 ps with BUFx2_ASAP7_75t_SL
  skew plan: clkbuf_0_clk/A planned 43.0 ps (room 44.8), adds 40.2 ps with BUFx2_ASAP7_75t_SL, BUFx2_ASAP7_75t_L
  skew plan: delaybuf_23_clk/A planned 22.0 ps (room 31.1), adds 20.8 ps with BUFx2_ASAP7_75t_SL

The stage's own reading after the chains put the flops at 485.1 to
579.2 ps and the SRAM clock pins at 523.9 to 580.1 ps. On the routed
database the Vt ECO stage read 490.2 to 620.4 ps before its skew swaps,
so the latest SRAM clock pin came about 40 ps later than at placement
parasitics. The plan holds at the early end, and insertion is lost after
it, in the tree repair and routing.

DR-9's budget for the top's own sinks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The plan puts the top's own flops and SRAM clock pins within 35 ps of the
tiles' mean (design review, DR-9), to keep insertion under 595 ps and skew
under 100 ps with room. The budget is not met. Insertion and skew
themselves pass in r19 and r20, and both fail in r24.

===============  ==================  ===============  ================================
run              within 35 ps, of    tiles' mean      the rest, against that mean
                 8,466
===============  ==================  ===============  ================================
r17 (78035de)    7,591               not recorded     55.2 ps before to 53.3 ps after
r20 (f857eac)    8,122               527.2 ps         41.2 ps before to 53.2 ps after
r19 (2316917)    7,588               532.0 ps         40.0 ps before to 54.4 ps after
r24 (3c6abf4)    7,459 of 8,724      547.1 ps         41.9 ps before to 73.3 ps after
===============  ==================  ===============  ================================

r24's figures come from the flat sink table of ``make check-flat-timing``
(``flat_timing_func_SS.rpt.sinks.tsv``), read outside the check in the
same way that gives r19's 7,588, 532.0 ps, 40.0 and 54.4 ps from r19's
table.

Port skew
~~~~~~~~~

Sign-off limits the skew at the 622 port registers to 50 ps, measured
from the core flops' mean.

=========================  ==========  ==========================================
run, commit                SS          note
=========================  ==========  ==========================================
r10, 7f0a7f4               65.7 ps     47 registers over, ``u_feeder.r[429]``
r12, e2e4b05               60.3 ps     33 over, ``u_feeder.r[347]``
r13, c3497b2               80.3 ps     197 over, ``u_spine_column_0.r[161]``, made
                                       late by a leaf copy on its repeater's net
r15, be6cc0f               45.1 ps     0 over
r16, 7cce67e               46.1 ps     ``u_spine_column_0.r[161]``
r17, 78035de               39.9 ps     ``u_feeder.r[343]``
r20, f857eac               28.5 ps     ``u_drain.r[59]``
r19, 2316917               41.0 ps     46.5 ps at FF, ``u_drain.r[58]``
r24, 3c6abf4               30.1 ps     31.9 ps at FF, ``u_drain.r[457]``, 608
                                       registers
r25, f7a24bc               38.9 ps     at most, over the corners
=========================  ==========  ==========================================

The clock stage judges its port taps on global-route parasitics over the
622 registers that sign-off counts, then moves the registers still more
than 25 ps from the mean to a nearby leaf or gives them a buffer of their
own (bc5d3c2, be6cc0f). Routing still moves the west branches against the
mean, by about 20 ps in r13 and 29 ps in r15. An incremental global route
reads a new net 13 to 15 ps early (r16's probe), and taps placed beside
their candidate's driver took the latest flop 53 ps earlier but left the
pixel registers up to 40 ps from the mean, so they are not the default.

The margin was 3.9 ps in r16 and 10.1 ps in r17, and r19 leaves 3.5 ps at
FF. In 24365f3 the output data register moves from its own clock gate to
the core clock, which changes the clock of the ``m_axis_tdata`` port
registers. In r24 sign-off counts 608 port registers, and the worst at SS
is one of them (``u_drain.m_axis_tdata[155]``, 30.1 ps before the mean).
The margin at FF is 18.1 ps, the widest recorded there.

Clock slew
~~~~~~~~~~

Sign-off limits the slew at the register clock pins to 60 ps at TT.

=========================  ==============  ==================================================
run, commit                worst, TT       note
=========================  ==============  ==================================================
r09, 0175f98               168 ps          159 of 8,503 pins, leaves that also carry SRAM
                                           clock pins
r10, 7f0a7f4               148 ps          139 pins
r12, e2e4b05               114.6 ps        26 pins on three gated row-register leaves
r13, c3497b2               70.4 ps         1 pin, ``u_spine_column_2.r[610]``, 38 um from
                                           its upper-net driver
r15, be6cc0f               35.0 ps
r16, 7cce67e               32.6 ps
r17, 78035de               41.4 ps
r19, 2316917               32.2 ps
r24, 3c6abf4               44.3 ps         ``u_feeder.window_newest[3]``
r25, f7a24bc               44.5 ps
=========================  ==============  ==================================================

The fixes were an SRAM clock buffer of its own (7f0a7f4), leaf buffers
moved to their sinks and copied for spread sinks (7eddb1d), leaves mended
by distance too (a352563), and a copy of the driver beside a flop that
hangs far from it on an upper net (bc5d3c2). The tile reads 24.0 ps
(r16).

Hold at FF
~~~~~~~~~~

================  ===================================  ===================================
run, commit       sign-off, FF                         flat timing, FF
================  ===================================  ===================================
r09, 0175f98      -20.7 ps at 45 endpoints (SRAM data  -24.7 ps
                  and scan inputs)
r10, 7f0a7f4      -8.7 ps at 6 (SRAM data inputs)      -8.9 ps
r12, e2e4b05      +7.4 ps                              +5.2 ps
r13, c3497b2      +3.5 ps                              +1.2 ps
r15, be6cc0f      +3.1 ps                              -4.1 ps (``rst_n`` into
                                                       ``u_feeder.r[662]``)
r16, 7cce67e      +3.4 ps                              +2.1 ps
r17, 78035de      +5.3 ps                              +4.1 ps
r20, f857eac      +5.4 ps                              +4.2 ps (first try -0.3 ps)
r19, 2316917      +3.5 ps                              +3.5 ps
r24, 3c6abf4      +5.5 ps                              -1.4 ps (``u_tile_4/st_wr_data[85]``
                                                       into ``u_spine_column_2.r[85]``)
r25, f7a24bc      +5.4 ps                              -0.7 ps (``u_tile_2/st_wr_data[102]``
                                                       into ``u_spine_column_1.r[102]``)
================  ===================================  ===================================

In the tile, a hold margin of 10 ps left +3 ps at FF, and 20 ps with
HB4xp67 delay cells freed for hold repair gave +11.0 ps (r07, d4c2770).
At the top, r10 also missed hold at SS by 8.0 ps on an AXI4-Lite data
input (``s_axil_wdata[12]``). The flow now repairs the AXI4-Lite inputs
against a minimum delay 50 ps under the budget (c921e14), keeps hold cells
out of the resizer's electrical and setup repair (31047d0, e2e4b05), and
mends the last misses with Vt swaps on the routed database (``5_2_vt``).
r15's flat miss came from the flat netlist's input reference (280.8 ps at
FF against sign-off's 311.0 ps). c687bd8 raises the Vt ECO's hold target
from +3 to +5 ps.

r24's flat miss is on a spine register fed straight from a tile, the path
class of r20's first try. Sign-off reads +5.9 ps on it with the tile's
fast view, and flat timing 7.3 ps less. The Vt ECO stage judges hold as
sign-off does, so it did not see this path. The miss is open.

IR drop
~~~~~~~

======================  ==========  ==========  ===================================
run, commit             VDD         VSS         note
======================  ==========  ==========  ===================================
r09, 0175f98            2.58%       2.76%       SRAMs' M4 pins fed through M5 straps
                                                above them
r10, 7f0a7f4            9.77%       1.99%       the SRAM grid's 2 um halo cut the
                                                core's M5 straps short of a row's
                                                VDD rail
r12, e2e4b05            1.95%       2.03%       halo removed (dedd50b)
r15, be6cc0f            2.00%       2.39%       1.95% and 2.24% without the tiles'
                                                power
r16, 7cce67e            2.00%       2.31%
r17, 78035de            1.95%       2.07%
r19, 2316917            1.95%       2.20%
r24, 3c6abf4            2.02%       2.03%
======================  ==========  ==========  ===================================

The limit at the top is 2.5% (DR-8). Each bump feeds the grid at the
points where M9 straps pass under its 16 um pad, the M8 and M9 straps run
at a 6 um pitch over the whole top, and each SRAM carries M5 straps of its
own at a 1.08 um pitch (affe150). The top's run applies each tile's power
at its M6 supply pins (DR-12), and a top run without the tile's run reads
too low, as r15's first run did. r19 leaves 0.30% at VSS, and r24 leaves
0.47% at VDD. The tile reads
0.37% against 0.5% (r16).

The AXI4-Lite port strip
~~~~~~~~~~~~~~~~~~~~~~~~

The north end of the channel between tiles 2 and 4 holds the AXI4-Lite
port buffers, 23 AXI4-Lite flops, about 90 hold cells and the register
clock's delay buffers, in a strip of 10.15 by 8.1 um beside the channel's
hard blockage. The global-route stage holds the clock tree's cells FIRM
through its legalizations (c3497b2).

* r13 (a352563): the first legalization after repair found no site for
  ``delaybuf_1_s_axil_aclk`` (DPL-0036). With the tree FIRM (c3497b2) it
  found no site within 27 um for two cells, ``_30932_`` and
  ``u_registers.s_axil_rvalid``, and the second try, with 100 um of
  vertical reach, placed all cells.
* r17 and r19: the first try failed the same way, on
  ``u_registers.s_axil_rvalid`` in r17, and the second placed the cells.
  r19's record does not give it, and f3973bb's commit does.

f3973bb widens the port zone at that channel end from 8 to 20 um. In r24
the first legalization after repair placed all 44,828 cells with no
failure, and so did the second (44,954 cells).

Scan
~~~~

r09 missed setup at SS in the functional mode by 33.7 ps on 11 endpoints,
each a top scan input into a tile's scan input (``scan_in[46]`` to
``u_tile_4/scan_in[0]``), because the tile's view keeps its scan-in setup
check in that mode. Flat timing read -135.1 ps there. The functional mode
now has a setup false path from ``scan_in`` to ``clk`` registers, with its
reason in the SDC (7ef8b5a, dedd50b). ``make check-scan-in-cone`` proves on
the routed netlists that every ``scan_in`` bit ends on a mux-scan input,
and its bad cases are rejected. The 64 scan-in crossings into the tiles
are listed as static with that proof as reason (dedd50b, after r10).

The chains meet the 700-flop limit: 8 of 572 or 573 flops in the tile and
14 of up to 649 at the top, with 64 more through the tiles. The shift
simulation passes 78 of 78 chains at the top and 8 of 8 in the tile (r16,
r17, r19). Sign-off's equivalence and RTL checks compare only with
``scan_en`` at 0 (r19's log), so the shift mode rests on the shift
simulation.

Spine routing and SRAM output paths
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

==============  ====================================  ========================================
run, commit     worst setup                           cause and fix
==============  ====================================  ========================================
r05, c04ae26    -245.2 ps at the first global route   the placer pulled the SRAM output
                (line buffer 0's ``rd_out[196]``)     registers toward their loads, so the
                                                      macro pin drove the long wire
r05, c04ae26    -220.1 ps (a column 3 register into   synthesis merged the per-column
                column 2's window)                    register copies
r09, 0175f98    -90 ps (``drain_served`` of           the return multiplexer's select
                ``u_spine_column_2``)                 crossed the die
r09, 0175f98    -60.7 ps in the global-route stage    the three fixes below in place
==============  ====================================  ========================================

The 2,304 flops behind SRAM output pins are now placed in rows beside the
pin edge before global placement and held there, the spine column's
registers carry ``keep`` (cdddc19), and the drain registers the served
flags itself (5549c73). The spine's worst cut used 48.4% of the M4 and
M6 tracks at W = 5 with no overflow, and a scratch run at W = 7
overflowed 2,779 times (r05, DR-10).

Data slew, GDS, LVS, DRC and levels
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Data slew: 54 pins over 320 ps at SS in r09, up to 468 ps on the drain
  entries, passed from r10 with electrical repair after each hold repair.
  The first Vt ECO of r12 left three pins over (328.2 ps), and its slew
  section (6446423) took the last to 284.7 ps. The tile's ``scan_en``
  failed slew at FF with 140 pins on one buffer, and its repair uses a
  fanout limit of 32 (r07).
* GDS and LVS: in r09 the four mirrored tiles stood a tile's height below
  their place, since the stream named the tile's abstract by a relative
  path. The stream now passes absolute LEF paths and stops on a missing
  file (de56172), and lvs passes 7 of 7 from then on.
* Levels: a top run needs a tile run that judged the same GDS (r09, and
  r15's first run).
* Netlist: 122 repair and tree buffers shared their name with a net, and
  the final stage now renames them (r09).
* Structure: two constant response bits and ten unread AXI4-Lite inputs
  are listed with reasons in the sign-off configuration (r09).

The tile's first closure
~~~~~~~~~~~~~~~~~~~~~~~~

r07's first report timed the routed tile without its parasitics (174 ps of
insertion, +242 ps setup at SS, -2.2 ps hold at FF). The final stage now
writes ``6_final.spef`` and the reports and views read it, after which the
flow agrees with sign-off to 0.1 ps. Coverage read 87.2% of lines and
88.6% of branches against 90%. r08 (1efb78d) excluded the elaboration-time
constant functions and the unreachable amplitude clamp, each with its
reason, and read 100% of the counted lines and branches and SIGNOFF PASS.

The ECO stages with routing
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top's first ECO stage with routing (r09, r10) repaired timing on the
routed top and routed the changed nets again. Its extraction in the
stage's own session rewrote the router's wires (about 411,000 violations
in r09); with extraction in a session of its own (7e3b753) its detailed
route on r10 stood at 5,420 violations after a 32-minute first pass and
was stopped. The stages of c854223 and 1575bfe (``flow/eco/eco.tcl``)
route only the nets of new, moved and reconnected cells: one detailed
pass over the die, which routes the nets without wires, and then the
router's repair passes, which work around the violations that the pass
leaves (on the top, 474 and 525 after the pass, 0 after the repair
passes). A net that stops the router with DRT-1231 loses its wires and
the route runs again, at most four times; no run needed that.

==========================  ==========  ========  =========  ===========  ==========
stage (run)                 changes     nets      seconds    memory       violations
==========================  ==========  ========  =========  ===========  ==========
``5_2_eco`` (r25, top)      4 nets      110       3,593      25.8 GB      0
                            split, 49
                            hold cells
``5_2_hold`` (r25, top)     276 hold    466       3,595      25.9 GB      0
                            cells
``5_2_eco`` (r26, top)      4 nets      208       3,971      25.8 GB      0
                            split, 98
                            hold cells
``5_2_tree`` (r26, top)     6 pins      9         3,256      25.7 GB      0
                            moved
``5_2_hold`` (r26, top)     440 hold    688       3,730      25.9 GB      0
                            cells
``tile-final-eco`` (r25,    1 hold      2         887        11.3 GB      0
on r23's signed-off tile)   cell
==========================  ==========  ========  =========  ===========  ==========

The top's stages run at 8 threads and the tile's at 4. ``5_2_eco`` splits
every register-tree net over 140 ps of routed slew at SS with four loads
or more (r24's ``clknet_5_1_0_clk_regs``: 324.5 ps before, 53.9 ps after)
and puts a hold cell ahead of each flop data pin that a tile drives
straight with under 15 ps of hold at FF. ``5_2_hold`` reads hold on that
database one corner and one mode a session and puts chains of hold cells
ahead of every endpoint under 8 ps, since the split nets move their sinks
earlier and the paths from them lose hold (r25a, without the stage:
-17.0 ps at FF after the Vt ECO). The tile's ECO moved its worst FF hold
endpoint from +11.2 to +30.0 ps and the tile's worst FF hold from +11.2
to +13.1 ps, with setup at SS unchanged (+63.1 ps). Figures in
``runs/r25_eco.rst``.

``make tile-final-eco-fails`` drives the tile ECO's reading after the
change with a bad input: three hold cells on the worst setup path read
-41.0 ps at SS, and the target refuses them. ``make
check-eco-route-fails`` drives the three route refusals of
``pkx::eco_finish`` on the routed tile: a router report with 3
violations around a moved cell, a missing report, a net whose wire was
removed, and antenna violations under rules that its session adds, since
the kit carries none. Figures and the check's weak points are in
``runs/r27_clean_build.rst``.

Failed, waived and unchecked
----------------------------

Failed in the latest build (r27, the clean build at b9f2b1d and
e28ee25): nothing. Both levels read SIGNOFF PASS and all 24 own checks
pass, with r26's figures; the release runs on r27's databases pass too
(``runs/r29_release.rst``). r25's two flat misses pass since r26:
insertion 585.4 ps (613.6 ps in r25) and hold at FF +5.2 ps (-0.7 ps in
r25).

Failed in the latest clean build (r24, 3c6abf4) and passing in r25: the
top's electrical section (one clock net at 337.0 ps against 320 ps), its
slack section (a stale pending row), flat skew (115.2 ps, 91.6 ps in r25)
and flat hold at FF (-1.4 ps into ``u_spine_column_2.r[85]``, which the
tile-fed hold cells of ``5_2_eco`` mend). r19's two setup misses (the
top's -3.4 ps and flat -9.0 ps at SS) pass in r24, at +18.9 ps in both,
and in r25 at +18.8 ps.

Open against the plan or with little margin:

* DR-9's 35 ps budget for the top's own sinks (7,459 of 8,724 in r24).
* Routing puts the latest SRAM clock pin about 40 ps after the skew
  plan's reading at placement parasitics (r24).
* The register files' power: 5.5 mW each in Liberty against the 1.2 mW
  that the IR budget and sign-off's IR check use.
* The tree repair stage did not repeat (r24, r24b, r26's clean clone)
  until b9f2b1d moved the mirroring to the global-route stage's fresh
  session. Since then r27 and r28, two clean clones, built the same
  databases through ``6_final.odb`` (``runs/r29_release.rst``). The tile's
  detailed route at 8 threads differed between r10 and r16 and repeated
  in r19 and r26.
* The top's tree reaches the eight tile clock pins through leaf buffers
  that each drive two tile pins up to 103 um apart
  (``clkbuf_leaf_8_clk`` drives ``u_tile_1`` and ``u_tile_3``). The pins
  see rising transitions of 36.1 to 135.8 ps at SS (r27), where the
  tile's own sign-off drives ``clk`` through the SDC's
  ``BUFx4_ASAP7_75t_R``. Flat timing, with the tiles' netlists under the
  top's tree, meets every path (hold inside the tiles +10.2 ps at FF),
  and the tile's hand-off models are written for the measured range
  (``doc/integration.rst``, Timing models). A tree that buffers each tile
  pin on its own needs a new clock stage and was not built.
* Timing the routed top with the tile's hand-off models reads hold
  +2.9 ps at FF (``make check-handoff-tile``, r27's databases), 2.7 ps
  under sign-off's +5.6 ps with the tile's flow views, since one early
  model serves eight pins with different transitions.
* The tree ECO's plan reads the arrivals once and does not bound what a
  new load does to its parent's other loads: in r26 one branch came
  18 ps later (``u_spine_column_1.u_row_held``, 600.7 ps after the
  stage), and the Vt ECO's insertion swaps took it to 585.4 ps.
* Flat insertion has 9.6 ps of margin and flat FF hold 5.2 ps (r26).
* The hold cells that the tree no longer needs (3,087 of 8,958 in r24)
  stay: the ECO stages with routing are in the flow (r25), but none
  removes cells yet.
* The kit carries no antenna rules, so the antenna checks of the route
  and ECO stages cannot find a violation on this kit.

Waived, each with its reason in the configuration or the SDC:

* Two coverage exclusions in the tile. The constant functions run only
  at elaboration (50 points), and the amplitude clamp to 255 can't be
  reached at W = 5 (2 points).
* The functional mode's setup false path from ``scan_in``, proven by
  ``make check-scan-in-cone``, and its 64 static crossings.
* Two constant AXI4-Lite response bits and ten unread AXI4-Lite inputs.
* Six surviving mutants, each argued below, with the thresholds met
  (tile 86.7% and 95.0%, top 100% and 95.0%).
* DRC markers in the rules that stock blocks break too, which sign-off
  does not judge (266,723 markers in 18 rules in r19, and 265,019 in the
  same 18 rules in r24).

Not checked, or checked only in part:

* DRC runs on a sample of windows (305 of the top's 1,525 in r19 and in
  r24).
* ASAP7 has no LVS deck, so LVS traces the GDS's metal and vias to the
  cells' pins and extracts no device. The SRAMs are black boxes taken as
  their LEF pins, and the tiles are traced to their pins (r19's log).
* SRAM timing, power and IR drop rest on typical-only views and are
  estimates.
* Glitch power is left out, since the activity comes from a simulation
  without cell delays.
* Equivalence and the RTL check compare only with ``scan_en`` at 0.
* Sign-off's crossing check does not search the shift mode, which only
  shifts the chains.
* Shift-mode setup is not recorded after r09.
* The restart and 1,025-row bench cases use one-beat rows for simulation
  speed (r06).
* The side-by-side simulations of tile 109 and top 91 ran outside the
  committed checks; the gate checkers and the reciprocal sweep are
  committed as own checks.
* The tile's hand-off models are checked at the top
  (``make check-handoff-tile``) in the functional mode only, since the
  shift mode has no timing model.
* No clean ``make signoff`` was run at r17's commit, and r17 and r20 stand
  on a clock stage whose stamp was rewritten by hand.
* r24 ran in four passes at four commits, and its tile was built at
  c687bd8 in r23. No single pass from synthesis at one commit was made.
  r25 ran its ECO stages, Vt ECO, final stage and sign-off at three
  commits (c854223, 1575bfe, f7a24bc) on r24's databases up to the route,
  and r26 at c81f420 on the same databases.
* The flat figures move with small input changes (r15 against r16).

Surviving mutants
-----------------

Six mutants survive sign-off's mutant checks, tile 4, 9, 21, 26 and 109 in
r16's tile run and top 91. In r24 only tile 9 and 26 survive in r23's
tile run, and top 91 at the top. Each leaves every port the same in every
cycle after a reset of legal length at W = 5, and the argument must be
repeated when W changes. No port-level test can tell them apart at the built size,
for the reasons below. Two own checks see them inside the design:
``make check-clock-gates`` holds every clock gate of both benches to the
rule that the specification states for it, and rejects copies of the RTL
with the faults of tile 4, 21 and 109 and top 91; ``make
check-reciprocal-sweep`` repeats the argument for tile 9 and 26 over every
D and 41,337 windows, and rejects a reciprocal with a higher negation bit
inverted (``tests/cases/``). Sign-off's mutant check reads the ports only,
so it still lists the survivors.

* Tile 9 and 26 invert the inverter that forms bit 0 of the Booth negation
  word in the reciprocal's product stage (lanes 3 and 1), which moves ERR
  by one. Over every positive D up to 8,191 the reciprocal then differs
  for 24 values. A window's D is 10 y(0) + 5 (y(-1) + y(1)) - 10 (y(-2) +
  y(2)), a multiple of 5 of at most 5,100, and the only multiples of 5
  among the 24 are D = 15 x 2^k for k = 0 to 8. All nine normalise to
  M = 61,440, where RM becomes 17,475 in place of 17,476. Both give the
  width-table index 34, and DELTA8 = (56 S1 RM) >> (11 + E) is the same
  for both at every E from 3 to 11 and every S1 from -765 to 765, so the
  position, amplitude, width and live flag do not change. A Verilator run
  of ``pkx_reciprocal`` over every D, and of ``pkx_lane_multiplier`` over
  41,337 windows with both values (0 differ, and 263 differ with
  RM = 17,460), gave these figures.
* Tile 4 and 21 survive in r16's tile run and in the CI run at commit
  64a92f9. r10's run proved both equivalent. Tile 21 holds the scan enable
  of lane 1's clock-gating cell at 1, and the cell passes every edge when
  ENA or SE is high, so lane 1's gated clock is the same as under tile 109
  below, and that argument and its side-by-side run apply unchanged. Tile
  4 drops the reset term from lane 2's gate enable (``enable | ~rst_n``
  becomes ``enable``), so the gate stays closed in reset while no window
  is at the lane input and every stage flag is clear. A closed gate then
  holds stage data that no flag marks live, which is the state a reset
  leaves. A set flag keeps the enable high, so the first edge in reset
  clears it and the gate closes after. The four-state reset simulation
  (``checks/reset_sim.sh``) with this change in every lane passed, 12 of
  12 outputs known (12 s). No side-by-side run was made for tile 4, so its
  argument rests on the reasoning above.
* Tile 109 holds lane 1's clock gate open (``reciprocal_busy`` stuck at 1
  in its enable). Each pipeline stage's flag is the flag before it ANDed
  with a data condition, and the gate is open whenever a window is at the
  input, a flag is set, or reset is asserted. The added edges come only
  while every flag is clear, and change only the data of empty stages,
  which the result compare reads only while a lane's live flag is set.
  Two tiles run side by side over 200,000 random cycles with 77 resets
  differed on no port, and 3,425 times with ``reciprocal_busy`` dropped
  from the enable instead.
* Top 91 holds ``g_line_buffer[4].u_line_buffer.r`` at 1, so the read data
  register loads at every edge. The macro changes ``rd_out`` only at the
  edge that ends a read, and the register's gate is open in the cycle
  after every read and throughout reset, so both designs hold the same
  data except after a read in the last cycle of the line buffer's reset.
  The feeder blocks reads in the cycle after any reset cycle, so that read
  needs a reset of one cycle, and the specification's minimum is 16. Two
  line buffers side by side over 400,000 cycles differed nowhere with
  resets of 2 or 16 cycles, and 987 times with one-cycle resets.

RTL freeze
----------

The RTL was frozen at commit c72b70d. The runs of r09 called for two RTL
changes, both made before the freeze: the tiles' chains reach the top's
scan ports, and the drain registers the served flags itself (5549c73).
From the freeze on, an RTL change needs a reason from a report, a review
or a failing test, written in its commit and in its run record. With the
freeze the specification's outline (tile die 127.66 x 65.07 um, top die
604.15 x 242.46 um) became the die-area goal of each level. e7f34bd puts
the goals in the limits: 8,307 um2 for the tile, and 147,830 um2 for the
top, which is its outline with the three channels between tile columns
widened to the 12 um that the requirements allow (609.70 x 242.46 um). The
outlines now measure 8,306.6 and 146,482 um2.

One RTL change followed the freeze. 24365f3 takes ``m_axis_tready`` to the
drain's output stage alone, for r19's setup miss, whose figure its commit
gives. Its run record is r24's, whose top closes that miss (+29.1 ps at
SS on these paths).

Run history
-----------

r16 (7cce67e) rebuilt both levels from a clean clone with ``make tile-gds
tile-final-views top-place`` and then ``make signoff``, with no file
changed in between (17,487 s in all). Both levels read SIGNOFF PASS, and
all own checks passed but flat timing's skew item (167.5 ps).

r17 (78035de) started from r16's build, with the same tile and the same
top up to its clock tree. ``make top-gds`` ran the new skew plan stage and
every top stage after it to GDS, and ``signoff run --record`` ran at the
top with the top's own checks beside it. The clock stage was not run
again, since its script had changed after r16 only in comments and in
options that are off by default, with which it wrote r16's database byte
for byte. Its stamp was rewritten by hand. r17 reads SIGNOFF PASS at the
top with flat skew 108.5 ps.

r18 (cce089f) tried a second skew plan on a copy of r17's build and was
not adopted (flat insertion 632.3 ps). r20 took r17's routed top through
the Vt ECO stage with the skew swaps (61ad129), the final stage and GDS,
and read flat skew 94.5 ps and SIGNOFF PASS at the top. It stands on
r17's build, so the top's figures in the README stay r17's.

r19 ran ``make signoff SIGNOFF_JOBS=12`` from a clean clone in three passes
in that clone: commit a02af49 to the top's detailed route, then 314c84a
(the skew swaps), which was stopped after the Vt ECO stage read setup
misses, and 2316917 (their setup section) from the Vt ECO stage on.
Nothing that the earlier stages read changed in between. The tile came out
byte for byte r16's and signs off again. The top's placement database did
not repeat r16's, so its tree differs. On it the skew swaps took flat skew
from 106.9 to 94.4 ps, but the top reads SIGNOFF FAIL on setup, and 18 of
the 19 own checks pass. The third pass took 4,070 s and exited with 2.

r22 ran the Vt ECO stage of c687bd8 on a copy of r19's route and found
that its three-corner reading took another budget reference than
sign-off, which the one-corner readings (9570587, 6535078) mend. r23
rebuilt the tile from the scan stitch on at c687bd8, SIGNOFF PASS.

r24 is the closure build described in `Final run r24`_, from a clean
clone in four passes (508895c, b68ab5b, 6c6d659, 3c6abf4) on r23's tile.
Both of r19's setup misses pass. The top reads SIGNOFF FAIL on electrical
and slack, and flat timing fails on insertion, skew and hold at FF. r24b
built the top again from the same commit in another clone, up to global
route, to compare the databases.

Continuous integration
----------------------

``make ci`` runs ``signoff run --only lock,design,bench,mutants,coverage``
at both levels beside the tile's flow through detailed placement, its
floorplan check and the check's bad case, then the four-state reset simulation and its bad case,
and ``signoff run --early`` on the placed tile and the synthesized top. On
a clean clone with 15 cores it took:

==========  ==========  =====================================================
commit      time        note
==========  ==========  =====================================================
de56172     661 s
724c8f4     835 s
c921e14     879 s       at low priority beside the top's global-route stage
799ae9d     768 s
a352563     828 s
e2fd165     823 s
be6cc0f     932 s
64a92f9     1,142 s     at low priority beside the top's detailed route
729eb7e     905 s
78035de     875 s       beside the top's tree repair and global route
f6d918c     676 s
c854223     829 s       beside the top's clock net ECO
407d171     797 s
==========  ==========  =====================================================

The aim is 20 minutes.

Final run r24
-------------

r24 ran ``make signoff`` in a clean clone with r23's tile, which is the
tile that the commit builds, so every tile stage was up to date and only
the tile's sign-off ran. The top was built from synthesis in four passes
in the same clone. Each pass stopped on a failed stage, the fix was
committed, the clone moved to it, and ``make signoff`` ran again from the
failed stage. No file that an earlier stage reads changed in between.

#. 508895c: synthesis to the clock tree. The skew plan stage stopped,
   since the committed plan named a site that this tree does not have.
#. b68ab5b: the skew plan from the stage's own tree. The move to this
   commit brought two report scripts into ``flow/lib/``, which every top stage's
   stamp lists, and the floorplan started again. It was stopped, the
   scripts moved to ``checks/`` (6c6d659), and the floorplan's database
   came out byte for byte as before.
#. 6c6d659: skew plan and tree repair. The global-route stage stopped
   with RSZ-3006 in its second electrical repair, since a kept hold cell
   (``hold19195/A``) was among the loads of net ``_04983_``.
#. 3c6abf4: global route and every later stage, with the sign-off of
   both levels and the own checks. Electrical repair that stops with
   RSZ-3006 now runs again with the hold cells free.

Against r19 the build carries these changes:

* The drain takes ``m_axis_tready`` at its output stage alone (24365f3).
* The scan stitch removes old ties in the order of their database ids
  (05fc5b0).
* The AXI4-Lite port zone at the north end of the middle channel is 20 um
  (f3973bb).
* The Vt ECO stage reads the SDC again after each clock swap and aims at
  +10 ps of setup and +5 ps of hold (c687bd8), and its last reading is
  made one corner and one mode a session (9570587, 6535078).
* The skew plan stage plans from its own tree (b68ab5b).

The top's stages took 9,233 s in all, the longest being the clock tree
(3,328 s), global route (1,375 s) and detailed route (2,740 s). Global
route had no overflow and read -2.2 ps of setup at
``u_registers.s_axil_bresp[1]``, and detailed route ended with 0
violations. On the routed top the Vt ECO stage read +9.3 ps of setup and
-6.1 ps of hold before its swaps.

=======================================  ==========================  =========================
item                                     r24 (3c6abf4)               r19 (2316917)
=======================================  ==========================  =========================
tile verdict                             SIGNOFF PASS, 26 checks     SIGNOFF PASS, 26 checks
                                         (r23's tile)
top verdict                              SIGNOFF FAIL, electrical    SIGNOFF FAIL, slack
                                         and slack
own checks                               23 of 24, flat timing       18 of 19
                                         fails
tile bytes against r16                   differ from the stitch on   same
                                         (r23), abstract LEF same
top setup, SS / TT / FF                  +18.9 / +124.7 / +175.9 ps  -3.4 / +85.9 / +137.1 ps
top hold, SS / TT / FF                   +20.6 / +20.2 / +5.5 ps     +18.4 / +19.4 / +3.5 ps
flat setup, SS and FF                    +18.9 and +174.7 ps         -9.0 and +136.3 ps
flat hold, SS and FF                     +20.6 and -1.4 ps           +15.0 and +3.5 ps
flat insertion and skew                  620.4 and 115.2 ps          586.4 and 94.4 ps
DR-9, sinks within 35 ps                 7,459 of 8,724              7,588 of 8,466
port skew, SS / TT / FF                  30.1 / 26.5 / 31.9 ps       41.0 / 43.4 / 46.5 ps
clock slew, TT                           44.3 ps                     32.2 ps
clock leaf buffer input slew, worst      337.0 ps at FF, 5 pins      n.r.
                                         over 320 ps
IR drop, VDD and VSS                     2.02% and 2.03%             1.95% and 2.20%
power at TT                              319.2 mW                    318.5 mW
cells at the top, SLVT share             46,216, 2.6%                44,967, 2.6%
Vt ECO budget references at SS           the same registers as       not written
                                         sign-off's
first legalization after global route    all 44,828 cells placed     no site for the AXI4-Lite
                                                                     strip's cells
coverage, lines and branches             93.3% and 94.0%             93.3% and 94.0%
mutant survivors                         top 91, tile 9 and 26       top 91, tile n.r.
hold cells that could go                 3,560 of 8,958, 3,087       3,567 of 9,060
                                         together
=======================================  ==========================  =========================

``make top-hold-cells`` on r24's final top finds 3,560 hold cells that
each keep 5 ps of hold in every mode and corner, and 3,087 that could go
together, since many share a cone. Three of them are on paths under 50 ps
of setup at SS. Removing them needs the ECO stage with routing.

Run table
---------

The table is kept in ``runs/README.rst`` and included here. The records
it names are in ``runs/``.

.. include:: ../runs/README.rst
   :start-after: stage was not reached.

Recorded sign-off figures
~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run --record`` writes these figures to ``runs/signoff.csv``,
included here. r19's and r24's top runs wrote their figures in their
clones, and they were not committed, since both failed. The top's
figures now in the file are r26's (``make signoff`` at c81f420).

.. csv-table::
   :file: ../runs/signoff.csv
   :header-rows: 1

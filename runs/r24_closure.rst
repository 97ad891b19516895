r24: the closure build
=======================

r24 is ``make signoff`` in a clean clone of the repository, with
``build/`` linked to a new folder under ``/var/cache``. It carries one
fix for each violation class of r19, and its top was built twice from
the same commit to compare the stage databases (r24b). Figures come from
the build's reports and from ``signoff run`` as ``make signoff`` called
it.

How it ran
----------

* Tile: r23's tile (``runs/r23_tile_stitch_order.rst``), copied into the
  build with its stamps; it is the tile that this commit builds, and
  ``make signoff`` found every tile stage up to date and ran the tile's
  sign-off.
* Top: from synthesis, in four passes in the same clone. Each pass
  stopped on a stage that failed, the fix was committed, the clone moved
  to it, and ``make signoff`` ran again from the failed stage; no file
  that an earlier stage reads changed in between, and the stamps showed
  which stage ran again.

  #. 508895c: synthesis to the clock tree (3,328 s for ``4_1_cts``); the
     skew plan stage stopped, since the committed plan from r16's tree
     named a site (``clkbuf_5_16_0_clk_regs_split_far_0``) that this tree
     does not have.
  #. b68ab5b (the stage plans from its own tree): the plan ran, but the
     clone's pull had brought two report scripts into ``flow/lib/``, which
     every top stage's stamp lists, and the floorplan started again; it
     was stopped, the scripts moved to ``checks/`` (6c6d659), and the
     floorplan's stamp and database, which came out byte for byte as
     before, were given back their earlier times.
  #. 6c6d659: skew plan (63 s), tree repair (277 s); global route stopped
     with RSZ-3006 in its second electrical repair (below).
  #. 3c6abf4: global route and everything after it, with the tile's and
     the top's sign-off and the own checks.

Skew plan from the stage's own tree
-----------------------------------

Cause: the plan was made once from r16's routed tree and committed, and
r24's placement (new drain) gave another tree. Fix (b68ab5b): the stage
writes its own tree at placement parasitics and plans from it with the
same generator; the committed plan and ``make top-skew-plan`` are gone.

::

  skew plan: # Sinks from 440.1 to 581.8 ps before, planned 491.4 to 581.8 ps.
  skew plan: clkbuf_1_1_0_clk_regs/A planned 35.0 ps (room 35.0), adds 35.6 ps with BUFx2_ASAP7_75t_R
  skew plan: clkbuf_2_1_0_clk_regs/A planned 22.0 ps (room 40.5), adds 22.0 ps with BUFx2_ASAP7_75t_SL
  skew plan: clkbuf_0_clk/A planned 43.0 ps (room 44.8), adds 40.2 ps with BUFx2_ASAP7_75t_SL, BUFx2_ASAP7_75t_L
  skew plan: delaybuf_23_clk/A planned 22.0 ps (room 31.1), adds 20.8 ps with BUFx2_ASAP7_75t_SL

The stage's own reading after the chains: flops 485.1 to 579.2 ps, SRAM
clock pins 523.9 to 580.1 ps. The routed figures are below.

Electrical repair at global route
---------------------------------

The second electrical repair of the global-route stage stopped with
``[ERROR RSZ-3006] Failed to insert buffer before loads for net _04983_``
after ``Load pin 'hold19195/A' is dont_touch``: hold cells are kept from
resizing outside hold repair, and repair_design could not split a net
with one among its loads. Fix (3c6abf4): such a repair runs again with
the hold cells free.

Repeatability (r24b)
--------------------

Cause of r19's different placement (05fc5b0): the scan stitch removed the
old tie cells in the order of their handles' text, a memory address, and
that order set the database slots of the shift enable's bin buffers. r19's
``3_1_gplace.odb`` held every location and connection of r16's, in
another order. Fix: the ties go in the order of their database ids.

r24b built the top a second time from the same commit and tile, in
another clone, to the global route, at the same thread counts:

====================  ============  =================================
database              r24 and r24b  note
====================  ============  =================================
``1_synth.v``         same          and in r21, with r19's tile
``2_floorplan.odb``   same          and in r21
``2_pdn.odb``         same          and in r21
``3_1_gplace.odb``    same          and in r21
``3_2_repair.odb``    same          r21 differs (r19's tile views)
``3_place.odb``       same
``chains.tsv``        same          and in r21
``4_1_cts.odb``       same
``skew_plan.tsv``     same
``4_2_skew.odb``      same
``4_cts.odb``         differ        one cell's orientation
====================  ============  =================================

The two ``4_cts.odb`` hold the same cells at the same places with the
same connections; ``wire7936`` is MY in one and R0 in the other. The tree
repair stage's ``optimize_mirroring`` mirrored 16,904 instances in r24 and
16,903 in r24b from the same database at 4 threads (HPWL before equal,
after 1,021,697.8 against 1,021,697.3 um). Every later stage differs in
consequence. This step is not yet repeatable; it was not analysed
further.

Cell count by class
-------------------

``make top-cell-classes`` on r19 (the sign-off count leaves out macros,
taps, fill and decap):

=====================  =========  ========  =========  ==========
class                  synthesis  3_place   4_cts      sign-off
=====================  =========  ========  =========  ==========
logic and buffers      14,656     14,656    14,653     14,651
flops, clock gates     8,531      8,531     8,531      8,531
ties                   2          1,026     1,026      1,026
port buffers                      820       820        820
electrical repeaters              6,108     8,860      9,499
setup repeaters                   2         4          8
hold cells                                  7,434      9,060
clock tree and loads                        1,168      1,168
clock delay cells                           68         68
scan buffers and bins             136       136        136
total                  23,189     31,279    42,700     44,967
=====================  =========  ========  =========  ==========

Most of the growth is electrical repair (``wire*`` buffers behind the line
buffers' read registers and the spine registers, 8,510 of them) and hold
cells. ``make top-hold-cells`` on r19's final top finds that 3,567 of its
9,060 hold cells could go with hold at +5 ps or more at SS and FF in both
modes (an estimate, within a few ps), among them one of the three on
``pix_data[193]`` to ``u_feeder.r[534]`` (110.4 ps at SS). Removing them
needs the ECO stage with routing, which is not in the flow yet; they
stay, and the figures for r24 are below.

Stages of the top
-----------------

==========================  ========  =================================================
stage                       seconds   result
==========================  ========  =================================================
synthesis to ``3_place``    1,003     24,803 cells from synthesis (8,761 flops, 256
                                      more for the drain's output register)
clock (``4_1_cts``)         3,328     beside other runs
skew plan (``4_2_skew``)    63        4 chains, 5 cells, from the stage's own tree
tree repair (``4_cts``)     277       469 hold buffers; setup -18.5 ps in the stage's
                                      reading (AXI4-Lite status_clear)
global route                1,375     no overflow (21.34%); the first legalization after
                                      repair found every site; setup -2.2 ps
                                      (``u_registers.s_axil_bresp[1]``); 46,245 cells
detailed route              2,740     0 violations, 538,575 vias, 21.9 GB at most
                                      (8 threads)
Vt ECO (``5_2_vt``)         234       3 skew swaps, 17 data swaps
final, GDS                  213
==========================  ========  =================================================

The routed tree read 490.2 to 620.4 ps (130.2 ps), its latest sink the
clock pin of ``u_spine_column_1.u_state_ram_south_0`` (the plan stage had
read the SRAM pins at 523.9 to 580.1 ps). The skew swaps, which may not
pass the latest sink, took the earliest to 505.2 ps: 115.2 ps.

Vt ECO readings against sign-off
--------------------------------

The stage's last reading (one corner and one mode a session) and
sign-off's, on the same database:

==================  ================  ===================
figure              ``5_2_vt.rpt``    ``signoff run``
==================  ================  ===================
setup, func, SS     +18.9 ps          +18.9 ps
setup, func, TT     +124.7 ps         +124.7 ps
setup, func, FF     +175.9 ps         +175.9 ps
hold, func, SS      +20.6 ps          +20.6 ps
hold, func, FF      +5.5 ps           +5.5 ps
==================  ================  ===================

The drain's paths from ``m_axis_tready`` now read +13.1 ps and more at
global route (``u_drain.m_axis_tvalid``, ``u_drain.r[315]``), where r19
had read -37.6 ps, and the pixel inputs no longer appear among the worst.

Sign-off
--------

* Tile (r23's): **SIGNOFF PASS**, 26 checks, the die area goal among
  them.
* Top: **SIGNOFF FAIL**, two checks failed:

  - electrical, 7 of 13: slew over 320 ps at 4 to 5 clock pins, all on
    ``clknet_5_1_0_clk_regs`` (driver ``clkbuf_5_1_0_clk_regs``,
    BUFx16f SLVT, 12 leaf buffers): 324.5 ps at SS, 326.3 ps at TT,
    337.0 ps at FF. The Vt ECO's slew pass found them (6 pins over 95% of
    the limit left) with no faster flavour of the driver.
  - slack, 36 of 37: ``nothing fails under the pending row
    pkx_top:slack:setup/func/SS: remove the row``. Setup passes at every
    corner; the row was r19's, and the run read the pending file of its
    commit.

  Every other check passes: clocks (port skew and clock slew at TT),
  ir, drc, lvs, equiv, gatesim, bench, coverage, mutants, levels and the
  rest (``build/signoff/pkx_top.log``).

Own checks
----------

``make signoff`` ran 24 own checks (``build/signoff/checks.summary``):
23 pass, among them the floorplan checks placed and routed at both
levels, the bump plan, scan shift at both levels, the scan-in cone, the
reset simulation, the tile bench, the state read to write-back bound, the
clock gate checkers on every bench run and the reciprocal sweep, each
with its bad case. ``check-flat-timing`` fails. The last pass took
6,825 s from the global route to the end, the tile's sign-off beside the
top's back end.

Flat timing (``make check-flat-timing``):

==========================  ============  ==============
item                        r24           r19
==========================  ============  ==============
setup, func, SS             +18.9 ps      -9.0 ps
hold, func, SS              +20.6 ps      +15.0 ps
hold, func, FF              **-1.4 ps**   +3.5 ps
hold, shift, SS             +20.6 ps      +35.7 ps (gated flops left out then)
insertion                   **620.4 ps**  586.4 ps
skew                        **115.2 ps**  94.4 ps
==========================  ============  ==============

The FF hold miss is ``u_spine_column_2.r[85]/D``, which the top's own
reading, with the tile's timing views, puts at +5.5 ps or more; the views
written by ``write_timing_model`` read hold a few ps better than flat
timing (``doc/integration.rst``).

Hand-off views
--------------

``make handoff`` (624 s) wrote both levels' views from this build, and
``make check-handoff-top`` passes at SS, TT and FF (inputs within 0.0 ps,
outputs within 1.2 ps of the routed timing); its bad case fails as it
must.

What r24 leaves open
--------------------

* The skew plan from placement parasitics put one SRAM clock pin 40 ps
  later after routing than the stage read it, so insertion and skew miss;
  a plan that counts the routed tree's offsets, or the chains put in after
  routing with the ECO stage, is the next step.
* One clock net over the slew limit; it needs a stronger driver or a
  split, that is the ECO stage with routing.
* Flat hold at FF, -1.4 ps.
* ``optimize_mirroring`` in the tree repair stage does not repeat.
* The hold cells that the tree no longer needs (3,087 of 8,958 in r24,
  ``make top-hold-cells``) stay.

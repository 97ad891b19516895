Integration notes
=================

.. |top_run| replace:: r27
.. |tile_run| replace:: r23

These notes are for the team that places ``pkx_top`` in the vision
processor. ``pkx_top`` is delivered as a hard block that holds eight copies
of ``pkx_tile`` and 21 SRAM macros. The chip integrates ``pkx_top`` alone.
The tile's views come with it for the GDS merge, LVS and timing of the
top's netlist. The ports are listed in the interface notes.

The views below come from run |top_run|, the clean build of release 1.0
(its databases are r26's byte for byte), for the top and run
|tile_run| for the tile, whose database the top of |top_run| holds
unchanged. Every timing, size and power figure below comes from that one
build. ``make handoff`` writes the views into ``build/handoff/pkx_top``
and ``build/handoff/pkx_tile`` from the routed databases that ``make
signoff`` leaves, and never rebuilds a stage.
``build/handoff/manifest.tsv`` gives the size and checksum of every file
and the checksum of the database it came from. On |top_run| at 09be280
the target wrote the views of both levels in 357 s at three sessions of
one thread (``runs/r29_release.rst``).

Views
-----

Each level has the same set of files, named after the level (``pkx_top``
below).

========================  ====================================  ==========================
file                      contents                              corners and modes
========================  ====================================  ==========================
``pkx_top.gds``           layout, the tiles merged in           
``pkx_top.lef``           abstract: pins, VDD and VSS on M9,
                          M1 to M9 blocked over the outline
``pkx_top_SS.lib``        timing model for setup                SS, TT, FF; functional
``pkx_top_SS_early.lib``  timing model for hold                 SS, TT, FF; functional
``pkx_top_lvs.v``         netlist with taps, fill, decap cells
                          and supply connections
``pkx_top_sim.v``         netlist for simulation, logic cells
                          only
``pkx_top.spef``          parasitics of the routed layout       one file for SS, TT, FF
``pkx_top_func_SS.sdc``   constraints as sign-off read them     SS, TT, FF; functional and
                                                                shift
========================  ====================================  ==========================

Sizes on |top_run|: GDS 134 MB, SPEF 93 MB, LVS netlist 20.9 MB,
simulation netlist 6.1 MB, LEF 144 kB, each Liberty file 661 to 662 kB
and each SDC 367 to 381 kB. The tile's files are 41 MB, 46 MB, 6.8 MB,
3.9 MB, 78 kB, 363 to 364 kB and 209 to 222 kB.

Notes on the views:

* The SRAMs have no layout of their own in the kit, so their cells in the
  GDS are empty. Their LEF, Liberty and our behavioural models
  (``rtl/sim``) stand in for them.
* The top's netlists instantiate ``pkx_tile``, whose netlists are in the
  tile's folder. The simulation netlists of both levels link with the kit's
  cells and the two SRAM views and nothing else (319,235 leaf cells).
* The kit has one set of extraction rules (``rcx_patterns.rules`` has a
  single corner), so one SPEF serves every corner. Sign-off extracts once
  as well, and its SS, TT and FF files are equal to ``pkx_top.spef`` but
  for the date line.
* Each SDC is the committed one (``constraints/pkx_top.sdc``) as read on
  the routed database at that corner and mode, and written back with
  ``write_sdc``. Every port budget then has a plain ``-reference_pin``, the
  register clock pin nearest the mean clock arrival, so that the file needs
  neither the sign-off helper nor a clock tree. Times are in ps and loads
  in fF, as a ``set_units`` line states. All twelve files of |top_run| and
  |tile_run| are equal to sign-off's own copies scaled from ns, line for
  line but for the order of four derate lines at TT and FF. These files
  are for timing the top's netlist and SPEF, with the tile's models, and
  do not apply to the timing model, which has no inner pins.

Timing models
~~~~~~~~~~~~~

The models are written by ``write_timing_model`` in the functional mode,
one OpenROAD session for each corner with only that corner's libraries
(and the tile's model of that corner) loaded. With several corners in one
session, the fast model would get the slow corner's clock-to-output. The
SDC is read without its input driver and output load, which the tool would
otherwise count into the arcs. Two more changes make the models agree with
the routed block at every port:

* ``write_timing_model`` sets the SDC's derates aside. Every setup and hold
  value is therefore written again from the derated paths, so that the
  checks hold the block's 5% OCV. At SS this adds up to 59.3 ps of setup
  (``s_axil_wvalid``) and 46.1 ps of hold (``s_axil_wdata[17]``) at the
  top's inputs.
* The tool keeps only the late clock-to-output of each output, the slowest
  path with the largest pin capacitances. The early model moves each
  clock-to-output table by the difference to the earliest path, up to
  32.1 ps at SS (``scan_out[8]``).

At the level above, read the model of each corner with
``read_liberty -max`` and its early model with ``read_liberty -min`` (in
PrimeTime, ``set_min_library``). Derate the model's delay arcs with the
chip's cell and net derates, and give its check arcs none
(no ``-cell_check``), since they hold the block's derates already.

* The model's checks hold for an ideal transition at the input pin. With a
  ``BUFx4_ASAP7_75t_R`` driver on every data input, setup slack falls by up
  to 12.7 ps at SS, 8.3 ps at TT and 5.6 ps at FF (``pix_data[191]``), and
  hold slack does not fall.
* VDD and VSS are input pins without timing in the models.
* The shift mode has no model. Scan timing at the chip uses the netlist,
  SPEF and shift SDC.
* Paths through an SRAM rest on its typical-only view, so the figures are
  estimates.
* The tile's models are written for the transitions that the routed top
  gives the tile's clock pins at the model's corner: the late model for
  the largest and the early model for the smallest
  (``flow/handoff/tile_clock.tcl``, whose output the tile's models
  session reads). The clock-to-output tables are indexed by the output
  load alone, so the transition at ``clk`` when a model is written holds
  wherever the model is used. On |top_run| the eight tile pins see

  ======  ==============================================
  corner  rising transition at ``u_tile_*/clk``
  ======  ==============================================
  SS      36.1 ps (``u_tile_7``) to 135.8 ps (``u_tile_3``)
  TT      31.1 ps (``u_tile_2``) to 132.1 ps (``u_tile_3``)
  FF      29.7 ps (``u_tile_2``) to 132.8 ps (``u_tile_3``)
  ======  ==============================================

  Written at 0 ps, as before, the early model read the tile's outputs too
  early: timing the routed top with the tile's hand-off models in place
  of its flow view gave hold -1.7 ps at FF (``u_tile_0/st_wr_data[18]``
  to ``u_spine_column_0.r[18]``), where flat timing reads +6.2 ps on the
  same path. ``make check-handoff-tile`` times the routed top at every
  corner with the tile's models (``-max``) and early models (``-min``),
  and fails on a negative worst setup or hold. With the models at the
  transitions above it reads

  ======  ==========  ==========  ==================================
  corner  setup       hold        sign-off, tile's flow view
  ======  ==========  ==========  ==================================
  SS      +18.8 ps    +25.0 ps    +18.8 ps, +25.0 ps
  TT      +132.9 ps   +16.4 ps    +132.9 ps, +16.4 ps
  FF      +182.2 ps   +2.9 ps     +182.2 ps, +5.6 ps
  ======  ==========  ==========  ==================================

  The worst hold at FF is still ``u_spine_column_0.r[18]``, 3.3 ps below
  flat timing, since ``u_tile_0/clk`` sees 93.5 ps where the early model
  takes 29.7 ps. ``make check-handoff-tile-fails`` writes the FF models at
  0 ps and shows the check failing on them (hold -1.7 ps).
* The top's model keeps an ideal transition at its own ``clk`` and
  ``s_axil_aclk`` ports, since the chip's clock driver is not known here.
* The top was signed off with the tile's flow views
  (``build/pkx_tile/pkx_tile_*.lib``), ``write_timing_model``'s own,
  written at an ideal clock transition. Flat timing with the tile's
  netlist and SPEF covers the difference (+5.2 ps of hold at FF at its
  worst endpoint).

``make check-handoff-top`` reads the abstract and both models of each
corner back into a session of their own, under a wrapper with a port for
every pin, and compares each port's worst setup and hold slack through the
model with the routed top's, with zero delays outside and the SDC's
derates, uncertainty and 5 fF loads. It fails when the LEF and Liberty
pins differ or a port is timed on one side only, and when any port
differs by more than 2 ps. The input checks come from the same derated
paths as the model, so they agree to rounding. The 2 ps cover the output
arcs, which the tool takes from the output buffer's table at a lumped
load. On |top_run|:

======  ============  =====  =============  =============  ==========
corner  paths         ports  worst, model   worst, routed  largest
                                                           difference
======  ============  =====  =============  =============  ==========
SS      input setup   381    1,063.2 ps     1,063.2 ps     0.0 ps
SS      input hold    458    -404.9 ps      -404.9 ps      0.0 ps
SS      output setup  376    26.2 ps        25.8 ps        1.2 ps
SS      output hold   376    553.5 ps       554.1 ps       -1.1 ps
TT      output setup  376    231.7 ps       231.4 ps       1.1 ps
TT      output hold   376    403.7 ps       404.3 ps       -1.1 ps
FF      output setup  376    338.8 ps       338.5 ps       1.1 ps
FF      output hold   376    318.1 ps       318.7 ps       -1.1 ps
======  ============  =====  =============  =============  ==========

The inputs agree to 0.0 ps at TT and FF too, and every largest output
difference is at ``s_axil_rdata[23]``. ``make check-handoff-top-fails``
shows the check failing on the FF models read as the SS ones (204.7 ps of
input setup, 370.1 ps of output setup) and on ``write_timing_model``'s
own SS model (59.3 ps of input setup, 42.3 ps of input hold, 30.0 ps of
output hold).

Clocks
------

``clk`` runs at 1.0 GHz and ``s_axil_aclk`` at 500 MHz, both at 100 MHz in
the shift mode. Both must come from one source with rising edges aligned,
because every transfer between the two domains is a timed synchronous path
with no synchroniser. An integrator who needs an unrelated register clock
must add a bridge outside the block.

=================  =====  ======================================
pin                layer  place
=================  =====  ======================================
``clk``            M5     north edge, x = 302.06 um
``s_axil_aclk``    M7     north edge, x = 306.43 um
=================  =====  ======================================

The insertion delay from the ``clk`` pin to any flop or macro, tile flops
included, must be at most 595 ps, with at most 100 ps of skew. The sensor
receive block and the consumer of the result stream should balance their
trees to the block's mean clock arrival, since the port budgets below count
from it.

=======================================  ============  ============  ============
figure                                   SS            TT            FF
=======================================  ============  ============  ============
mean arrival at the registers, ``clk``   502.8 ps      397.4 ps      343.7 ps
mean arrival, ``s_axil_aclk``            487.8 ps      357.5 ps      283.3 ps
top model, clock tree arcs of ``clk``    273.5 to      223.8 to      195.7 to
                                         533.6 ps      434.9 ps      390.7 ps
``clk`` pin to the top's flops           439.1 to      351.2 to      302.6 to
                                         533.6 ps      434.9 ps      390.7 ps
``clk`` pin to the tiles' clock pins     273.5 to      223.8 to      195.7 to
                                         319.6 ps      270.4 ps      244.1 ps
tile model, clock pin to the tile's      169.5 to      130.9 to      110.7 to
flops                                    206.6 ps      168.0 ps      149.5 ps
=======================================  ============  ============  ============

The mean arrivals are sign-off's on |top_run|, midway between the early and
late arrival with the SDC's derates. The other rows are without derates,
for the rising edge, with an ideal transition at the top's clock pin and,
in the tile model's row, the tile pins' range of transitions above. The
model rows are the clock tree arcs of the models (``min_clock_tree_path``
to ``max_clock_tree_path``). The top's flops and the tiles' clock pins are
read on the routed top as the models are written, from the earliest early
arrival to the latest late one. The earliest arc of the top's model is
therefore a tile's clock pin (``u_tile_0/clk`` at SS), and its latest is
a top flop.

Flat timing of |top_run|, with the 5% late derate and a ``BUFx4`` driver
on the ``clk`` pin, reads 507.0 to 585.4 ps at SS at the top's flops,
513.6 to 577.6 ps at the tiles' flops and 536.7 to 582.5 ps at the SRAM
clock pins, over 45,356 sinks. The latest is
``u_spine_column_1.u_row_held.q[30]``, so the insertion limit is met with
9.6 ps to spare, and the skew of 78.4 ps meets the 100 ps limit. Inside
the tile, |tile_run|'s flops come 184.5 to 203.9 ps after the tile's clock
pin at SS, with the 5% late derate and 32 ps of slew at the pin.

Resets
------

Both resets are synchronous and active low, and each is sampled by a
register at the port.

* ``rst_n`` must be held low for at least 16 ``clk`` cycles and
  ``s_axil_aresetn`` for at least 4 ``s_axil_aclk`` cycles.
* The consumer of ``m_axis_*`` must share ``rst_n``. A core reset ends a
  packet in flight without ``tlast``, and AXI4-Stream expects one reset for
  both ends of a stream.
* After a core reset the block ignores pixels up to the next ``pix_sop``.
  The sensor does not have to be reset with the block.
* A register reset alone returns LIMITS to its reset value and leaves the
  core running. The profile in flight keeps the limits it copied.

Port budgets
------------

The budgets count from the mean clock arrival at the block's registers
(the ``-reference_pin`` of each SDC). Drivers are assumed no stronger than
``BUFx4_ASAP7_75t_R`` and loads at least 5 fF. Every port has its own
register, so the paths are short on both sides.

========================  ===============  ==========  ==========  ==========
ports                     clock            functional  functional  shift
                                           input       output
========================  ===============  ==========  ==========  ==========
``pix_*``                 ``clk``          450 ps                  4 ns
``m_axis_tready``         ``clk``          500 ps                  4 ns
other ``m_axis_*``        ``clk``                      500 ps      4 ns
``s_axil_*``              ``s_axil_aclk``  1,100 ps    1,100 ps    4 ns
``rst_n``, ``scan_in``    ``clk``          500 ps                  4 ns
``scan_out``              ``clk``                      500 ps      4 ns
========================  ===============  ==========  ==========  ==========

Every minimum delay is 0. ``scan_en`` is held at 0 in the functional mode
and at 1 in the shift mode, and the setup of ``scan_in`` into the ``clk``
registers is a false path in the functional mode (its hold stays checked).

Through the models, with the 5% derates and without uncertainty, the
ports read as follows. Input times count from the launching edge at the
block's clock pin, for capture one period later. Output times count from
the edge at the clock pin.

=====================  ===============  ===============  ===============
inputs                 latest arrival   hold time, SS    hold time, FF
                       at SS
=====================  ===============  ===============  ===============
``pix_*``              1,097.6 ps       367.2 ps         298.2 ps
``m_axis_tready``      1,093.2 ps       394.7 ps         295.4 ps
``rst_n``              1,105.0 ps       396.9 ps         296.2 ps
``s_axil_*``           1,671.8 ps       306.3 ps         194.5 ps
=====================  ===============  ===============  ===============

=====================  ===============  ===============  ===============
outputs                clock to output  clock to output  clock to output
                       at SS, latest    at SS, earliest  at FF, earliest
=====================  ===============  ===============  ===============
``m_axis_*``           736.9 ps         564.0 ps         374.2 ps
``s_axil_*``           772.4 ps         560.3 ps         325.4 ps
``scan_out``           943.3 ps         621.8 ps         411.8 ps
=====================  ===============  ===============  ===============

Pins and floorplan
------------------

The die is 604.2 x 242.5 um. Pixels enter on the west edge and results
leave on the east edge. The AXI4-Lite port, both clocks and both resets
are on the north edge at the center channel, and the scan ports are on the
south edge in the channels between tiles. Signals use M1 to M7. M8 and M9
carry power only, and the abstract blocks every layer up to M9 over the
whole block, so the parent routes over it only above M9.

Power and bumps
---------------

The block is fed by flip-chip bumps with 16 um pads on a 50 um pitch for
each rail, VSS offset from VDD by half a pitch on the diagonal. A bump
feeds the grid where the M9 straps (1.6 um wide, a VDD and VSS pair every
6 um) pass under its pad. ``signoff/pkx_top.bumps.toml`` lists those feed
points, and ``make top-bumps-check`` fails when they no longer match the
grid.

======  ====================================  =====  ===========
rail    bump centers                          bumps  feed points
======  ====================================  =====  ===========
VDD     x = 25 + 50i um (i = 0 to 11),        60     160
        y = 25 + 50j um (j = 0 to 4)
VSS     x = 50 + 50i um (i = 0 to 10),        44     120
        y = 50 + 50j um (j = 0 to 3)
======  ====================================  =====  ===========

======================================  ============================================
figure                                  value
======================================  ============================================
supply                                  0.63 V at SS (100 C), 0.70 V at TT (25 C),
                                        0.77 V at FF (0 C)
power on the sustained workload, TT     318.7 mW, the tiles included (17.66 mW each)
static IR drop at the top (|top_run|)   VDD 1.95% (13.7 mV), VSS 1.99% (13.9 mV),
                                        limit 2.5%
static IR drop in the tile              0.37%, limit 0.5%
======================================  ============================================

The IR-drop limit of 3% per rail is shared as 0.5% inside the tile and
2.5% at the top. A line buffer's 3.0 mW budget comes to about 1.9 W/mm2
over its outline, so M8 and M9 keep their 6 um pitch over the whole
block. Sign-off counts each SRAM with its Liberty power and adds 3.0 mW
for each 64x256 line buffer (5.8 mW in all) and 1.2 mW for each 64x64
state macro (6.7 mW in all). The SRAMs' power is only what their Liberty
and these additions state, so the power and drop figures are estimates.

Scan
----

``scan_en`` shifts every chain and is also the test enable of every clock
gate. Shift runs at 100 MHz on both clocks. Chains never cross between
``clk`` and ``s_axil_aclk``, and each holds at most 700 flops.
``scan_in`` and ``scan_out`` have 78 bits.

=================  ===============  ==============================================
``scan_in`` and    clock            chains
``scan_out`` bits
=================  ===============  ==============================================
0 to 8             ``clk``          top chains 0 to 8, 668 or 669 flops each
9                  ``s_axil_aclk``  top chain 9, the 74 AXI4-Lite registers
10 to 13           ``clk``          top chains 10 to 13, 668 or 669 flops each
``14 + 8t + c``    ``clk``          chain ``c`` of tile ``t`` (``t`` and ``c`` 0 to
                                    7), 572 or 573 flops, wired straight to the
                                    tile's ports
=================  ===============  ==============================================

The top has 8,761 scan flops and each tile 4,579. ``make check-scan-top``
shifts every chain of the routed netlists.

ECO
---

A change after sign-off is made on the signed-off database, not by a new
build. The committed RTL and flow scripts stay as they are, so that
``make`` still rebuilds the signed-off block.

A functional ECO goes as follows:

#. The RTL change is a patch in ``eco/``, which ``make`` applies to a copy
   of the RTL. The copy is synthesized only to give the reference for
   equivalence.
#. A script on ``6_final.odb`` adds or changes the cells, with the
   procedures of ``flow/eco/eco.tcl``. New cells are placed next to the
   logic they join and legalized with every other cell locked. Fill is
   taken out first and put back after. Only the nets of new, resized,
   moved or reconnected cells lose their wires and are routed again, by
   incremental global routing and one detailed-routing pass over the die
   followed by the router's repair passes, to zero violations. ``make
   tile-final-eco ECO_FROM=<folder> ECO_OUT=<folder>`` runs the tile's
   ECO (``flow/pkx_tile/eco.tcl``, one hold cell ahead of the endpoint
   with the least hold slack at FF) on a routed tile into a folder of its
   own, times its input and its output at SS and FF one corner a session,
   and fails on negative slack after the change. It is the template for a
   tile ECO.
#. The final stage extracts the layout, and the GDS is streamed. The ECO
   has its own sign-off configuration with the same limits, a ``[frozen]``
   table against the signed-off database, equivalence against the patched
   RTL, and its own targets.
#. ``make handoff`` writes the views again. A change inside the tile changes
   the tile's views, so the top is timed and signed off again with them,
   and the tile's pins must not move.

The top's flow runs ECO stages of its own between the detailed route and
the final stage, each on the database of the one before:

=============  =======  ==========================================================
stage          routing  change
=============  =======  ==========================================================
``5_2_eco``    yes      every register-tree net over 140 ps of routed slew at SS
                        with four loads or more is cut in two halves, the far half
                        driven by a copy of the driver; every top flop whose worst
                        hold path at FF through a tile output is under 15 ps gets
                        an ``HB1xp67`` ahead of it, where 40 ps of setup at SS
                        remain (``flow/pkx_top/eco.tcl``)
``5_2_tree``   yes      the input of a late subtree of the ``clk`` tree is hung on
                        an earlier net of the same branch within 50 um (15 um for
                        a register), so that its latest sink comes to 588 ps
                        (``flow/pkx_top/tree_eco.tcl``)
``5_2_hold``   yes      every endpoint under 8 ps of hold at SS, TT or FF (15 ps
                        through a tile output) gets a chain of ``HB1xp67``, one
                        for each 11 ps of shortfall and at most four, as long as
                        20 ps of setup at SS remain
                        (``flow/pkx_top/hold_eco.tcl``)
``5_2_vt``     no       clock tree cells take another Vt flavour for skew, and the
                        latest branch a faster one while it is past 590 ps; data
                        cells then take a slower flavour for hold and a faster one
                        for setup (``flow/pkx_top/vt_eco.tcl``)
=============  =======  ==========================================================

The stages with routing use the procedures of ``flow/eco/eco.tcl`` and
route only the changed nets. Nets that reach a tile's clock pin are left
alone by ``5_2_eco`` and ``5_2_tree``.

The block has no spare cells, and its fill is filler and decap cells
without logic. A metal-only ECO can therefore only reconnect cells that are
already placed, such as a tie, a buffer or a gate whose inputs are swapped.
Its ``[frozen]`` table keeps the base layers, the same cells in the same
places with the fill. The Vt swaps of ``5_2_vt`` change implant
layers and are not metal-only. A change that needs a new gate needs base
layers as well and goes as a functional ECO.

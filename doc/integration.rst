Integration notes
=================

These notes are for the team that places ``pkx_top`` in the vision
processor. The ports are listed in the interface notes.

Clocks
------

``clk`` runs at 1.0 GHz and ``s_axil_aclk`` at 500 MHz. Both must come from
one source with rising edges aligned, because every transfer between the
two domains is a timed synchronous path with no synchroniser. The register
clock is the core clock divided by two, and the pair is timed as related
clocks. An integrator who needs an unrelated register clock must add a
bridge outside the block.

The block is balanced for an insertion delay of about 500 ps from the
``clk`` pin to every flop and macro, tiles included, with at most 595 ps and
100 ps of skew. The sensor receive block that drives the pixels and the
consumer of the result stream should balance their trees to the same
latency, since the port budgets below count from the mean clock arrival.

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

The budgets count from the mean clock arrival at the block's registers.

===================  ===============  ===================================
ports                budget           note
===================  ===============  ===================================
``pix_*``            450 ps input     the adjacent deserializer's output
                                      register and wire
``m_axis_tdata``     500 ps output    also ``tvalid``, ``tlast``,
                                      ``tuser``
``m_axis_tready``    500 ps input
``s_axil_*``         1,100 ps in and  on ``s_axil_aclk``
                     out
other ports          500 ps           resets and ``scan_en`` in
                                      functional mode
all ports            4 ns             scan shift mode at 100 MHz
===================  ===============  ===================================

Drivers are assumed no stronger than ``BUFx4_ASAP7_75t_R`` and loads at
least 5 fF. Every port has its own register, so the paths are short on
both sides.

Pins and floorplan
------------------

The die is 604.2 x 242.5 um. Pixels enter on the west edge and
results leave on the east edge. The AXI4-Lite port, both clocks and both
resets are on the north edge at the center channel, and the scan ports are
on the south edge in the channels between tiles. Signals use M1 to M7.
M8 and M9 carry power only, so the parent can route over the block on
higher layers.

Power and bumps
---------------

The block is fed by flip-chip bumps on a 50 um pitch for each rail, each
with a 16 um pad. The IR-drop limit is 3% per rail, shared as 0.5% inside
the tile and 2.5% at the top. The drop at the top is judged with each bump
fed at the points where the M9 straps pass under its pad. The M8 and M9
strap pitch is tightened over the line-buffer columns, which draw about
1.9 W/mm2. Each 64x256 line buffer counts 3.0 mW and each 64x64 state
macro 1.2 mW.

Scan
----

``scan_en`` shifts every chain and is also the test enable of every clock
gate. ``scan_in`` and ``scan_out`` have 78 bits: the top's 14 chains first,
then 8 for each tile in tile order. Shift runs at 100 MHz on both clocks.
Chains never cross between ``clk`` and ``s_axil_aclk``.

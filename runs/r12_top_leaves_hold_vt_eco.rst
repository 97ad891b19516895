r12: leaf buffers at their sinks, hold margins, the SRAM grid without halo and the Vt ECO
=========================================================================================

r12 is the top's flow at commit e2e4b05 on the tile of r10 (the tile was
not rebuilt), from synthesis to GDS, with the changes made since r10:

* the SRAM macro grid without its 2 um halo (commit dedd50b), so that the
  core's M5 straps reach the VDD rail of the row beside each SRAM;
* the functional mode's scan-in false path ending on ``clk`` registers and
  the scan-in crossings listed as static (commit dedd50b);
* leaf buffers moved to their sinks and copied for spread sinks, on every
  register-tree net whose sinks read over 50 ps of clock slew at SS after
  the tree (commit 7eddb1d);
* a flow-only margin of 50 ps on the AXI4-Lite inputs' minimum delay
  (``PKX_REGISTER_HOLD_MARGIN``), hold cells kept from the resizer's
  electrical and setup repair, and the Vt ECO stage ``5_2_vt`` between
  the route and the final stage (commits c921e14, 31047d0, e2e4b05).

Clock tree
----------

After the tree (SS, placement parasitics, ``4_1_cts.sinks.rpt``):

==================  =====  =================  =================
sinks               count  r10 min/mean/max   r12 min/mean/max
==================  =====  =================  =================
tile clock pins     8      276.4/283.8/294.0  275.9/283.1/293.9
core flops          8,429  439.9/482.1/555.0  439.6/487.1/557.4
AXI4-Lite flops     74     458.7/478.8/500.9  473.8/481.7/490.0
SRAM clock pins     37     473.0/504.5/524.5  468.6/510.3/540.9
==================  =====  =================  =================

The leaf section mended 23 nets (14 buffers moved, 23 copies). A probe of
the same database read the register clock pins at 53.6 ps at most at SS,
on two gated row-register leaves; the stage's own log line reads 177.2 ps
before and after because its count takes in the tiles' clock pins, whose
nets the section leaves alone (u_tile_7/clk, 177.5 ps).

Tried on the same placement and not kept (each a run of the clock stage
alone in a scratch folder, figures at SS with placement parasitics):

* The first leaf section mended every net whose sinks spread over 40 um:
  60 buffers moved and 125 copies, and the tile pins' arrivals spread from
  243.4 to 313.5 ps, with the core mean 20 ps later. Nets with a tile or
  SRAM pin are now left out.
* Late leaves hung one level higher: the latest leaf came only 4 ps
  earlier (546.7 to 542.8 ps), and a second round made it later (555.8
  ps), since each move loads the net it joins. A first version without
  that guard ended with the latest flop at 593.1 ps.
* ``clock_tree_synthesis -balance_levels``: the same tree. Without
  ``-repair_clock_nets``: core flops 429.2 to 558.2 ps, no gain.
* A sub-tree for the feeder's pixel registers, one trunk buffer tapped
  from an upper net of the register tree: the pixel registers came to 483
  to 563 ps against a port-register mean of 486.8 ps, but the tap's extra
  wire delayed spine column 0's leaves to 576 ps, and with an isolation
  buffer the pixel leaves spread over 131 ps. Not adopted.

The feeder's pixel registers switch from 502 to 557 ps at this stage,
those behind the clock-net repeater ``wire7976`` (one level more than the
rest) latest, against a port-register mean of 504.5 ps.

After the tree and its repair (``4_cts``, SS and FF, placement
parasitics): setup -33.9 ps on the pixel inputs (r10: -28.4 ps), hold
+5.9 ps.

Global route
------------

After its two repair passes the global-route stage read setup -49.2 ps at
48 endpoints (SS and FF loaded, global-route parasitics), every one a pixel
input into a feeder register (``pix_data[302]`` to ``u_feeder.r[643]``,
three hold cells on the path), hold +10.1 ps and no overflow (21.3% of the
routing resources used, 1,294,193 um of wire), in 2,869 s. r10 read -21.7
ps there. The hold cells now stay out of the setup repair as well as the
electrical repair, and in r10 that repair removed 19 and 45 buffers on the
pixel paths; the cells are needed there at FF (see below), but at SS each
HB4xp67 costs about 130 ps.

Final congestion report of the global router (``5_1_groute.log``)::

    Layer   Resource   Demand   Usage (%)   Max H / Max V / Total Overflow
    M2       1294684   406839      31.42%             0 /  0 /  0
    M3       2037608   417476      20.49%             0 /  0 /  0
    M4       1872049   557684      29.79%             0 /  0 /  0
    M5       1865011   251243      13.47%             0 /  0 /  0
    M6       1347927   408873      30.33%             0 /  0 /  0
    M7       1340175    33934       2.53%             0 /  0 /  0
    Total    9757454  2076049      21.28%             0 /  0 /  0

The first try of this stage kept every hold cell dont-touch through hold
repair too, which stopped with RSZ-3009 (``insert_buffer`` on a driver
whose loads were all marked); commit e2e4b05 takes the mark off for hold
repair. A try before that left the mark on through ``global_connect``,
which skips dont-touch cells: 15,388 supply pins on no net at the tree
stage.

Detailed route and Vt ECO
-------------------------

Detailed route: 0 violations and 0 antenna violations in 3,283 s at 8
threads, 21.8 GB at most.

The Vt ECO (``5_2_vt``, 8 threads, SS, TT and FF loaded with a SPEF from
a session of its own) read setup -47.4 ps at 52 endpoints and hold -2.5 ps
at one (``u_registers.s_axil_rdata[12]``). It swapped 70 cells and left
setup at +2.1 ps and hold at +3.8 ps, with no endpoint under zero:

* 64 hold cells HB4xp67 from RVT to LVT on the pixel inputs, two on each
  of the worst paths: each gave about 31 ps of setup at SS and kept at
  least 64 ps of hold through the cell (``pix_data`` to ``u_feeder.r[439]``
  from -47.4 ps to +18.4 ps);
* six cells from LVT to RVT on the paths of three hold endpoints.

No wire changed. The report is ``build/pkx_top/reports/5_2_vt.swaps.tsv``.

The first pass of this stage, without its slew section, left three data
pins over the 320 ps transition limit at SS (``_22564_/A`` at 328.2 ps,
from sign-off's electrical check on that database); commit 6446423 added
the section, and one swap (``u_spine_column_1.u_window_north.q[124]``,
LVT to SLVT) took the pin to 284.7 ps. The final stage then took 261 s
and the GDS 16 s.

Sign-off
--------

``signoff run signoff/pkx_top.toml --record -j 8`` on the final database:
SIGNOFF FAIL, 26 checks pass; slack and ir fail, and clocks is open. The
run took 40 minutes, 2,367 s of it in drc.

* slack: every timing item passes at SS, TT and FF in both modes; setup
  +5.0 ps at SS (``pix_data[44]`` to ``u_feeder.r[385]``), hold +18.0 ps
  at SS, +15.2 ps at TT and +7.4 ps at FF. The check failed only on the
  three hold rows of signoff/pending, which it reads when it starts and
  which this run showed stale; ``signoff run --only slack,ir`` with the
  rows removed passed slack, 36 of 36.
* ir: VDD 1.95% (worst at ``u_tile_5``), VSS 2.03% (at
  ``clkbuf_leaf_201_clk_regs``), limit 2.5%, with the bump feed points.
  In r10 VDD read 9.77% beside the SRAMs; the SRAM grid without its halo
  mended it. The check failed only on the stale VDD row, now removed.
* electrical: 13 of 13 (the three slew pins of the first pass are gone).
* clocks (open, on pending rows): port skew 60.3 ps at SS against 50 ps,
  33 of 622 port registers over (r10: 65.7 ps, 47), worst
  ``u_feeder.r[347]`` at 507.0 ps against a mean of 446.7 ps; 55.3 ps at
  TT and 53.5 ps at FF. Clock slew at TT 114.6 ps against 60 ps on 26 of
  8,503 register clock pins (r10: 148 ps on 139), all on three gated
  leaves of the row registers (``clknet_3_5__leaf_u_spine_column_1.u_row_held.gated_clk``
  at 114.1 ps, its ``3_4`` sibling at 101.9 ps, and the one of spine
  column 2 at 73.0 ps, probe on the final database at TT). Their buffers
  stand 60 to 70 um from flops a few um apart; the leaf section read them
  under its 50 ps mark after the tree and left them. The rest of the pins
  over 60 ps in that probe are tile clock pins, which the check does not
  count.
* drc 3 of 3, lvs 7 of 7, levels, equiv, rtl, gatesim 20 of 20,
  mutants, power, routing, grid, crossings, constrained, exceptions, sdc,
  bench 14 of 14, coverage: pass.

Own checks on the same database:

* flat timing (``make check-flat-timing``): setup +17.8 ps at SS and
  +150.9 ps at FF, hold +0.9 ps at SS and +5.2 ps at FF in the functional
  mode; shift mode hold +33.4 ps at SS and +5.2 ps at FF; hold inside the
  tiles 1.0 ps worse than the tile alone at FF; insertion at most 551.9 ps
  (limit 595). Skew fails: 147.6 ps (limit 100), from 404.4 ps at
  ``u_spine_column_3.u_window_north.q[48]`` to 551.9 ps at
  ``u_spine_column_1.r[2]``. The tiles' flops lie from 432.5 to 488.3 ps
  and the SRAM clock pins from 458.6 to 541.4 ps. In r10 the skew was
  124.8 ps from 425.1 ps; why the window registers came earlier was not
  analysed.
* scan shift through 78 of 78 chains at the top (Verilator); scan-in cone
  PASS (78 top and 8 tile ports); floorplan and targets routed, 37 of 37
  at the top (SLVT 1,154 of 45,421 cells, 2.5%) and 33 of 33 in the tile;
  the bump list matches the grid.

Power reads 318.0 mW at TT (r10: 317.5 mW), of which the 16 register
files count 88.2 mW from their Liberty internal power.

What r12 leaves open: port skew and clock slew (above), and flat skew.
For the next run: a leaf mark on the buffer's distance from its sinks as
well as on slew; the pixel registers' own sub-tree with its tap isolated
and only their leaves on it; and hold cells kept from electrical repair
only, so that setup repair may again take hold cells off the pixel paths.

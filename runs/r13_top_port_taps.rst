r13: port-register taps, leaf buffers by distance, a FIRM clock tree through global route
======================================================================================

r13 is the top's flow at commit c3497b2 from the clock stage to GDS, on
r12's placement (``3_place``, commit e2e4b05; no input of the stages up to
placement changed since) and the tile of r10. Its first attempt, at
commit a352563, stopped in the global-route stage (see below). The changes
since r12:

* the clock stage's leaf section also mends a net whose loads are all
  registers when one stands over 30 um from its buffer, leaving the tree
  builder's dummy loads out of the count and moving them with the buffer
  (commit a352563);
* a new section of the clock stage hangs the late leaf buffers of the
  core clock's port registers on tap buffers from nearby register-tree
  nets, each net chosen by trial with a fresh parasitic estimate
  (commit a352563);
* the global-route stage holds the clock tree's cells FIRM through its
  legalizations and runs legalization again with a longer reach when a
  cell finds no site (commit c3497b2).

Clock tree
----------

The leaf section took 66 nets (r12: 23): 49 buffers moved to their sinks
and 42 copies. The three gated row-register leaves that failed clock slew
at sign-off in r12 are among them; their buffers had stood 46 to 60 um
from their flops, with a dummy load (``clkload179`` and the like) beside
the buffer.

The port-register section, at SS with placement parasitics
(``4_1_cts.log``): 608 port registers (the flops on paths from ``pix_*``
and ``m_axis_tready`` and to ``m_axis_t*``) at 461.9/497.0/542.7 ps
before it, at most 58.2 ps from the core flops' mean of 484.5 ps
(``u_feeder.r[347]``); after it 461.9/495.8/525.8 ps, at most 41.7 ps from
the mean of 484.2 ps. Two rounds found 20 and 12 late leaf buffers; three
taps were kept (from ``clknet_5_7_0``, ``clknet_5_5_0`` and
``clknet_5_4_0_clk_regs``). Each try's measure is the sum of the squares
of the port registers' distances from the mean beyond 30 ps.

Tried on r12's placement before (clock stage alone, same figures): a
first version that ranked the tries by the late group's own latest
register hung all five groups on ``clknet_3_1_1_clk_regs`` and left the
port registers 37 ps from the mean, the loading of that net making its
other leaves late; a measure on the largest distance alone took none of
the taps that helped a group whose registers were not the worst; and a
measure beyond 15 ps ended at 40.0 ps (before the dummy loads were left
out of the leaf section) and 47.6 ps (after).

After the tree (``4_1_cts.sinks.rpt``):

==================  =====  =================  =================
sinks               count  r12 min/mean/max   r13 min/mean/max
==================  =====  =================  =================
tile clock pins     8      275.9/283.1/293.9  275.9/283.1/293.9
core flops          8,429  439.6/487.1/557.4  439.9/485.6/558.8
AXI4-Lite flops     74     473.8/481.7/490.0  491.1/499.5/508.2
SRAM clock pins     37     468.6/510.3/540.9  479.7/515.3/539.8
==================  =====  =================  =================

After the tree and its repair (``4_cts``, SS and FF, placement
parasitics): setup -13.3 ps at 3 endpoints, the worst the gating check of
the output clock gate (``u_drain.u_output.u_clock_gate.u_icg/ENA``), hold
+10.2 ps (r12: -33.9 ps and +5.9 ps).

Global route
------------

The first attempt stopped at the first legalization after repair
(DPL-0036): no site for the AXI4-Lite clock's BUFx24
``delaybuf_1_s_axil_aclk`` in the strip at the north end of the channel
between tiles 2 and 4 (10.15 by 8.1 um beside the channel's hard
blockage), which at the tree stage already held 91 HB4xp67 hold cells,
the AXI4-Lite port buffers, 23 AXI4-Lite flops and the register clock's
14 delay buffers. With the tree's 1,217 cells FIRM, the same legalization
found no site within 27 um for two cells (``_30932_`` and
``u_registers.s_axil_rvalid``); the second try, with 100 um of vertical
reach, placed every cell.

The stage read setup +3.0 ps and hold +10.5 ps (SS and FF, global-route
parasitics) with no endpoint under zero and three data pins over the slew
limit, in 2,567 s (r12: setup -49.2 ps at 48 pixel endpoints, hold +10.1
ps). A probe of the port registers on this database (SS, placement
parasitics) read them at most 39.5 ps from the core flops' mean
(``u_feeder.r[347]`` at 520.6 ps against 481.1 ps).

Global router's first congestion report (``5_1_groute.log``), no
overflow on any layer, 21.22% of the resources used, 1,289,546 um of
wire.

Detailed route and Vt ECO
-------------------------

Detailed route: 0 violations and 0 antenna violations in 3,443 s at 8
threads, 22.5 GB at most. The Vt ECO (``5_2_vt``) read setup +8.2 ps and
hold -4.1 ps at one endpoint (``u_registers.s_axil_rdata[12]``), swapped
10 cells (six for hold, four for data slew) and left setup at +8.2 ps and
hold at +3.3 ps, in 97 s. The final stage took 211 s and the GDS 13 s.

Sign-off
--------

``signoff run signoff/pkx_top.toml --record -j 8`` on the final database,
with signoff/pending holding rows for the two clock items:
SIGNOFF OPEN, 28 checks pass, clocks open. The run took 40 minutes, 2,404
s of it in drc.

* slack: 36 of 36. Setup +6.6 ps at SS (``pix_data[213]`` to
  ``u_feeder.r[554]``), +93.4 ps at TT, +140.5 ps at FF; hold +33.5 ps at
  SS, +24.2 ps at TT, +3.5 ps at FF (``u_registers.limits[24]`` to
  ``r[24]``), the same in the shift mode.
* ir: VDD 1.95% (at ``u_tile_5``), VSS 2.03%, limit 2.5%.
* electrical 13 of 13, drc 3 of 3, lvs 7 of 7, levels, equiv, rtl,
  gatesim 20 of 20, mutants, power (318.4 mW at TT), routing, grid,
  crossings, constrained, exceptions, sdc, bench 14 of 14, coverage,
  macros, corners, parasitics: pass.
* clocks (open, on its pending rows):

  - clock slew at TT: 70.4 ps against 60 ps on 1 of 8,503 register clock
    pins, ``u_spine_column_2.r[610]`` (r12: 114.6 ps on 26). The flop
    hangs on ``clknet_5_16_0_clk_regs``, an upper net of the register
    tree that drives six leaf buffers, an SRAM's buffer and a dummy load
    (read in r13's clock-stage database); two of the six are copies that
    the leaf section hung on it, and the flop stands 38 um from the
    driver. The leaf section judges only nets
    whose loads are all registers by distance.
  - port skew: 80.3 ps at SS against 50 ps, 197 of 622 port registers
    over (74.0 ps at TT, 71.8 ps at FF; r12: 60.3 ps on 33). The worst is
    ``u_spine_column_0.r[161]``, the head of a scan chain, counted for
    its path from ``scan_in``: its leaf buffer ``clkbuf_leaf_232_clk_regs``
    stands 55 um from its driver, the repeater ``wire7975``, where it
    stood in r12 too, and the leaf's stage reads 63 ps. In r13 the leaf
    section hung a copy of ``clkbuf_leaf_231_clk_regs`` on the
    repeater's net (``net7974``, read in both runs' final DEF: 7 loads in
    r12, 8 in r13), which made every leaf of that net later. The
    others are the feeder's pixel registers under ``clkbuf_5_5_0_clk_regs``,
    which took one of the taps as a load. The mean of the registers came 7
    ps earlier than in r12 (440.0 ps against 446.7 ps), so registers at
    the same arrival as in r12 now count as over.

A probe of the final database (SS, its SPEF; the frame of the flow's own
figures, about 32 ps later than sign-off's) read the pixel registers at
most 59.7 ps after the core flops' mean, against 41.7 ps after the tree
and 39.5 ps at global route with placement parasitics: the routed wires
of the west branches came out slower than the placement estimate by
about 20 ps against the mean. The port section judges its taps on that
estimate; it missed the scan-chain heads, which it does not count as
port registers, and the extra load of each tap on the net it joins. The
same probe on the global-route database with global-route parasitics
read the pixel registers 54.3 ps after the core flops' mean (564.2 ps
against 509.9 ps), within 6 ps of the routed figure, where placement
parasitics read 39.5 ps: port skew is judged better at global route.

Own checks on the same database:

* flat timing (``make check-flat-timing``): setup +8.2 ps at SS and
  +144.4 ps at FF, hold +31.0 ps at SS and +1.2 ps at FF in the
  functional mode, shift mode hold +31.0 ps at SS and +1.2 ps at FF;
  hold inside the tiles 3.9 ps worse than the tile alone at SS and 0.1 ps
  at FF; insertion at most 574.3 ps at ``u_spine_column_0.r[96]`` (limit
  595). Skew fails: 166.3 ps (limit 100), from 408.0 ps at the gated
  window registers of spine column 3 (``u_spine_column_3.u_window_north.q[87]``
  and others) to 574.3 ps (r12: 147.6 ps).
* scan shift through 78 of 78 chains at the top (Verilator); scan-in cone
  PASS; floorplan and targets routed, 37 of 37 at the top (SLVT 1,116 of
  44,982 cells, 2.5%) and 33 of 33 in the tile; the bump list matches the
  grid.

What r13 leaves open: port skew (worse than r12), clock slew on one pin,
flat skew (worse than r12). The leaf section's copies and moved buffers
load the nets above them, which helped the leaves' slew and made other
leaves of those nets later. For the next run: judge the leaf moves and
the port taps on their arrival as well as on slew (a move that makes a
leaf later than the core mean by more than a bound is undone), count the
scan-chain heads and tails among the port registers, give the port taps a
trunk of their own so that no tree net takes their load, and take the
routed-wire penalty of the west branches (about 20 ps) into the port
section's aim.

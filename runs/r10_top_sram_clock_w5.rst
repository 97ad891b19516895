r10 and r11: SRAM clock buffers, SRAM straps, a second repair pass and the ECO
==============================================================================

Both levels were rebuilt on a new machine from the committed files. The
tile came out as in r07 (34,057 cells, setup +62.1 ps at SS, hold
+11.0 ps at FF), and ``signoff run signoff/pkx_tile.toml --record`` read
SIGNOFF PASS again with the tile bench of commit 9fae8b8 (26 checks).

The top was synthesized from the frozen RTL. r10 ran the flow of commit
7f0a7f4 without its early-leaf section, which is the clock stage of
commit de4229b, with the SRAM macro grid of commit affe150. It carries:

* A clock buffer for each SRAM beside its pin edge, hung on the net above
  the register-tree leaf that switches nearest the core flops' mean
  (r09 hung the pins on the leaf itself, over up to 40 um of wire).
* M5 straps of their own over every SRAM at a 1.08 um pitch.
* Electrical repair after each hold repair, and a second setup and hold
  pass on the legal placement at global route.
* A setup false path from ``scan_in`` to ``clk`` in the functional mode,
  proven by ``make check-scan-in-cone``.

r11 adds the early-leaf buffers of commit 7f0a7f4 to the same placement:
every leaf whose flops switch more than 20 ps before the core flops' mean
gets one more buffer once the tree is legal.

Clock tree at placement (SS, ``4_1_cts.sinks.rpt``):

==================  =====  =================  =================
sinks               count  r10 min/mean/max   r11 min/mean/max
==================  =====  =================  =================
tile clock pins     8      276.4/283.8/294.0  276.4/283.8/294.0
core flops          8,429  439.9/482.1/555.0  458.0/485.6/555.0
AXI4-Lite flops     74     458.7/478.8/500.9  458.7/478.8/500.9
SRAM clock pins     37     473.0/504.5/524.5  473.0/505.2/524.5
==================  =====  =================  =================

In r09 the SRAM clock pins spread from 502 to 584 ps.

==============================  ==================  ==================
stage                           r10                 r11
==============================  ==================  ==================
after the tree and repair       WNS -28.4 ps (pix)  WNS -28.4 ps (pix)
global route                    WNS -21.7 ps, hold  WNS -9.0 ps, hold
                                met, 0 overflow     met, 0 overflow
detailed route                  0 violations,       0 violations,
                                56 min at 8 thr.    54 min at 8 thr.
routed, extracted (SS, FF)      setup +7.5 ps,      setup -23.0 ps at
                                hold -8.7 ps at     20, hold -10.7 ps
                                6 endpoints         at 42 endpoints
cells                           45,112              45,148
==============================  ==================  ==================

r11's routed setup misses are pixel inputs into the feeder's registers
(``pix_data[285]`` to ``u_feeder.r[626]``, -23.0 ps), which are also the worst at
global route; their cause was not analysed. The early-leaf buffers narrow
the spread but did not pay for themselves in slack, so r10 is the routed
top that goes on, r11 was not signed off, and commit de4229b takes the
early-leaf buffers out again.

Sign-off on r10 (``signoff run signoff/pkx_top.toml -j 4``, without
``--record``, 5,109 s of drc in a run of about 85 minutes): SIGNOFF FAIL,
23 checks pass, drc (305 of 1,525 windows), lvs, levels, equiv, rtl,
gatesim (20 of 20), mutants, power and routing among them. slack, clocks,
crossings, constrained, electrical and record fail, and ir is open.
Electrical fails only because the pending row for data slew no longer
matches a miss, and record because the run did not record. The misses:

* setup at SS in the functional mode passes (r09: -33.7 ps), and data slew
  passes (r09: 468 ps on the drain entries).
* hold: -8.7 ps at FF at 6 endpoints (SRAM data inputs), -8.0 ps at SS
  and -5.9 ps at TT at one AXI4-Lite data input
  (``s_axil_wdata[12]`` to ``u_registers.limits[12]``).
* IR drop: VSS 1.99% (r09 2.76%), worst at a tile; VDD 9.77% at the last
  row of cells under a line buffer. The SRAM macro grid's 2 um halo cut
  the core's M5 straps short of that row's VDD rail, which then fed 70 um
  of cells through M1 and M2 alone: 145 points over 2.5%, all in that
  band, and at most 2.88% elsewhere. The macro grid now has no halo
  (commit of this record); a scratch grid shows the strap reaching the
  rail. That grid has not been through a full run.
* clocks: port skew 65.7 ps against 50 ps (``u_feeder.r[429]``, 513.7 ps
  against a mean of 447.9 ps), and clock slew at TT 148 ps against 60 ps
  on 139 pins (``u_spine_column_2.r[614]``).
* crossings and constrained: the new false path made ``scan_in`` an
  asynchronous input, with 64 unlisted crossings into the tiles' scan
  inputs, and left the AXI4-Lite chain's scan input unbounded. The false
  path now ends on ``clk`` registers, and the crossings are listed as
  static, with the proof as reason (commit dedd50b). ``signoff run
  --only crossings,constrained,exceptions,sdc,slack`` on r10 with those
  files: crossings, constrained, exceptions and sdc pass, and slack fails
  on the hold misses above alone.

Own checks on r10: scan shift 78 of 78 chains at the top and 8 of 8 in
the tile (Verilator); floorplan and targets, routed, 37 of 37 at the top
and 33 of 33 in the tile, SLVT 2.4% at the top; scan-in cone PASS (78
ports, 14 SI and 64 tile pins), and its three bad cases rejected. Power
reads 317.5 mW at TT (r09: 175.6 mW), of which the 16 register files count
88.2 mW from their Liberty internal power; the cause of the rise was not
analysed.

Flat timing on r10 (``make check-flat-timing``): setup +11.0 ps at SS
(r09 -135.1 ps), hold -8.0 ps at SS and -8.9 ps at FF, insertion at most
549.9 ps (limit 595), skew 124.8 ps (limit 100, r09 152.6 ps), from 425.1
to 549.9 ps over 45,098 sinks.

The ECO stage now extracts the routed database in a session of its own.
Extracting in the stage's own session rewrote the router's wires, which is
what turned 12 violations into 411,000 in r09. On r10 it read setup
+7.5 ps and hold -8.7 ps at 6 endpoints with the extracted parasitics,
added 95 hold buffers (98 endpoints within its 15 ps margin), and left 175
cells new, resized or moved, with 340 nets on them and 5,016 nets at
worker-box edges to route again. Three tries:

* beside the r11 route, stopped at 30% of its first pass for memory
  (1,376 violations then, 24 GB);
* beside a sign-off run, killed by the kernel's out-of-memory handler;
* at 8 threads with a sign-off run and CI on the machine: its first pass
  over the die took 32 minutes and ended at 5,420 violations, and the
  first repair pass stood at 4,055 after 10 minutes and 30% of the die,
  at 27 GB. It was stopped for time.

The first repair pass moved at about the rate of the first pass, so at
this size the ECO would cost about as much as the full route. The hold misses
are open, and so is the choice between this ECO and a full route that
keeps the global-route guides.

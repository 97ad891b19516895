r09: top through clock tree, routing, GDS and a first full sign-off
===================================================================

``make top-gds`` with the flow of commit 0175f98 and the RTL of commit
5549c73, then ``signoff run signoff/pkx_top.toml -j 6``. The tile is the
routed tile of r07 and r08, read through its abstract and its SS, TT and
FF views. The SRAM views are typical only and derated by 10%, so every
path through an SRAM is an estimate.

Three changes from r05 took the first global route from -245 ps to
-90 ps:

* Synthesis merged the per-column copies of the spine's window controls,
  limits and tile resets, so one flop of column 3 fed the windows of
  column 2 (-220 ps). The spine column's registers now carry keep.
* The 2,304 flops behind SRAM output pins are placed in rows beside the
  pin edge before global placement and held there. Left free, the placer
  pulled them toward their loads and the SRAM output drove the long wire
  (-245 ps).
* The drain registers the spine columns' served flags itself, a cycle
  after the columns send them, so the return multiplexer's select no
  longer crosses the die (-90 ps on ``u_spine_column_2.drain_served``).

Clock tree (placement parasitics, SS, from ``4_1_cts.sinks.rpt``):

==================  =====  ===========  ===========  ===========
sinks               count  min (ps)     mean (ps)    max (ps)
==================  =====  ===========  ===========  ===========
tile clock pins     8      276.9        283.4        293.3
core flops          8,429  439.8        479.1        559.6
AXI4-Lite flops     74     469.1        484.3        505.9
SRAM clock pins     37     502.2        533.5        583.8
==================  =====  ===========  ===========  ===========

The SRAM clock pins were taken off before the tree and hung after on
leaves of the ungated register tree. Hung on the nearest leaf, one SRAM
took an upper level of the tree at 289 ps. The AXI4-Lite clock got 13
delay buffers at its root to match the core flops' mean.

==============================  ==============================
stage                           result
==============================  ==============================
placed (SS, ideal clocks)       WNS -22.7 ps, TNS -45 ps
after the tree and repair       WNS -44.4 ps, hold +12.4 ps
global route                    0 overflow (M2 31%, M4 29%,
                                M6 31%); WNS -60.7 ps, hold
                                -18.9 ps at 65 endpoints
detailed route                  0 violations, 47.8 minutes at
                                8 threads, 19.4 GB
cells                           44,822 (fill and taps aside),
                                SLVT 2.3%
==============================  ==============================

Sign-off on the routed top (``signoff run signoff/pkx_top.toml --record
-j 8``, commit 685a62f): SIGNOFF FAIL, 22 checks pass; ir, drc, lvs,
slack, clocks, electrical and levels fail. Power 175.6 mW on the workload
at TT, port skew 30 ps at most (limit 50), gate-level simulation 20 of 20,
mutants pass (one control survivor, a line buffer's read-pending flag stuck
at 1). The misses:

* Setup at SS in the functional mode: -33.7 ps at 11 endpoints, every one
  a top scan input into a tile's scan input (``scan_in[46]`` to
  ``u_tile_4/scan_in[0]``). The tile's view keeps its scan-in setup check
  in the functional mode.
* Hold at FF: -20.7 ps at 45 endpoints, SRAM data inputs
  (``u_spine_column_1.u_state_ram_south_1.u_macro/wdata_in[42]``) and
  scan inputs.
* Data slew: 54 pins over 320 ps at SS, the drain entries' inputs
  (468 ps at ``u_drain.g_entry[3].u_entry.q[236]``).
* Clock slew at TT: 159 of 8,503 clock pins over 60 ps, up to 168 ps, on
  the leaves that also carry SRAM clock pins.
* LVS and DRC's cell check: the four mirrored tiles stood a tile's height
  below their place in the GDS. The DRC deck itself ran 258 rules on 379
  of the die's 1,891 windows with markers only in the rules that stock
  blocks break. The stream named the tile's abstract by a relative path, which
  KLayout resolves from the DEF's folder, so the abstract was skipped with
  a warning and the mirror offset of an unknown macro was left out.
  flow/lib/stream_gds.py now passes absolute LEF paths and stops on a
  missing file; streamed again, every tile is in place and a run of lvs
  alone passes 7 of 7.
* Levels: the tile's own run (r08) judged an earlier stream of the same
  tile layout, so the check found no run for this GDS file. The tile's
  run was repeated on the current stream (SIGNOFF PASS).
* ``signoff run --only drc,lvs,levels`` on the GDS streamed again, at
  commit 947ab48: drc passes (258 rules on 305 of 1,525 windows, markers
  only in the rules that stock blocks break), lvs and levels pass.
* Structure: two constant response bits and ten unread AXI4-Lite inputs
  (byte offsets, protection) had no [[allow]] entry. They are listed now,
  with reasons.
* The final netlist first failed to read, because 122 repair and tree
  buffers shared their name with a net. The final stage now renames them.

Own checks on the same database:

* Scan shift: 78 of 78 chains (14 own, longest 649 flops, and 64 through
  the tiles), Verilator, 314 s.
* Floorplan and targets, routed: 37 of 37 at the top and 33 of 33 in the
  tile. SLVT 2.3% at the top and 1.1% in the tile, channels 10.152 um,
  signal wires up to M7, utilization 59.7% at the top.
* Flat timing at SS in the functional mode: setup -135.1 ps (scan input
  through the tile's scan-in hold buffers into ``u_tile_4``), hold
  +6.4 ps; hold inside the tiles 4.0 ps worse than the tile alone.
  Insertion at most 571.7 ps (limit 595); skew 152.6 ps (limit 100), from
  419.1 to 571.7 ps over 45,098 sinks.

* IR drop with the bump feed points and the tiles' own power: 2.58% on
  VDD and 2.76% on VSS (limit 2.5%), worst at the south state macros of
  spine columns 0 and 2, where the SRAMs' M4 pins take their current
  through the M5 straps above them. VSS has 44 bumps against VDD's 60,
  since its grid is offset on the diagonal.

Own checks on the same database, continued:

* Flat timing at FF: hold -24.7 ps in the functional and the shift mode
  (TNS -513 ps), on the same SRAM data inputs as sign-off. Shift-mode
  setup has over 5 ns to spare.

ECO (flow/pkx_top/eco.tcl), tried twice on the routed database and
stopped both times. With the sign-off parasitics extracted it found no
setup miss and 1,163 hold endpoints within its 15 ps margin, repaired
them, and left 358 and then 407 nets to route again. Both times the
detailed router began from about 411,000 violations at 20% of its first
pass, against a few thousand in the full route, first with decap fill
placed anew and then with plain filler only, so the fill is not the
cause. The incremental global route ended with congestion the first time
(GRT-0116) and was allowed to the second. The cause is not found; the
pre-ECO database stands as the best routed top.

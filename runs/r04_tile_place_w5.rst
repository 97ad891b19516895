r04: tile through detailed placement at W = 5
=============================================

The tile at the chosen window length, RTL of commit b20afdd, flow of
commit 784fce5 with the picture target of 465fccb, 8 threads.

=================  ==================================================
figure             value
=================  ==================================================
cells              30,583 at synthesis, 30,199 placed, 4,579 flops
core / outline     125.5 x 62.9 um / 127.7 x 65.1 um
cell area          4,558 um2, 57.7% utilization with taps
WNS / TNS (SS)     +14.0 ps / 0 in the flow's view (``scan_en`` live)
func mode          +149 ps setup, +12 ps hold (ideal clocks)
SLVT               31 cells (0.1%)
slices within 2um  3,180 of 3,180
stage times        synthesis 38 s, floorplan 13 s, global placement
                   149 s, repair 40 s, detailed placement 40 s
=================  ==================================================

The floorplan check passed all 20 items, and ``signoff run --early`` on
3_place.odb passed lock, placement, sdc, constrained and exceptions in
both modes.

Worst paths in functional mode (case analysis on ``scan_en``)::

  u_lane_2.u_multiplier.r[337]/D     required 950.84  arrival 801.60  slack 149.24
  u_lane_0.u_multiplier.r[216]/D     required 941.65  arrival 790.12  slack 151.54
  u_lane_0.u_multiplier.result[10]/D required 932.04  arrival 765.69  slack 166.35

Open: clock tree, routing and the chains are not built yet, and scan shift
mode has about 3,200 unconstrained endpoints until the chains are
stitched (the SI pins sit on a tie cell).

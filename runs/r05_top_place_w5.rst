r05: top through placement and a first global route at W = 5
=============================================================

``make top-groute top-picture NUM_THREADS=4`` on commit a7da0dd, with the
tile's views from its placed database (r04), so every figure of the tiles
is an estimate. The SRAM views are typical only and derated by 10%.

======================  ===============================================
figure                  value
======================  ===============================================
die                     604.15 x 242.46 um
channels                10.15 um between tiles
spine                   110.16 um high
top's own cells         22,607 at synthesis, 28,654 placed (taps aside)
design area             83,739 um2 with tiles and macros, 58%
WNS / TNS placed (SS)   +16.6 ps / 0
WNS / TNS global route  -245.2 ps / -14,566 ps
overflow                0 (M4 25%, M6 26% of resources used)
stage times             floorplan 10 s, grid 145 s, global placement
                        221 s, repair about 120 s, detailed placement
                        about 150 s, global route 202 s
======================  ===============================================

Spine cuts (DR-10), share of the M4 and M6 tracks across the spine, worst
cut of each kind::

  358.8 um  logic               M4 926/2295  M6 530/1721  36.3%
  321.8 um  fakeregfile_64x64   M4 933/1711  M6 728/1721  48.4%
  254.8 um  fakeram7_64x256     M4 713/1320  M6 595/1721  43.0%

A scratch run of the same scripts at W = 7 overflowed 2,779 times (M4
1,561, M6 859), with every cut near 60%. The 110 um spine is right for
W = 5 and too short for W = 7.

Placement meets timing, but the global route does not. The worst paths::

  g_line_buffer[0].u_line_buffer.u_macro/rd_out[196] -> u_read_data.q[196]   -245.2 ps, depth 1
  u_spine_column_3.r[611] -> u_spine_column_2.u_window_north.q[121]          -220.1 ps, depth 8

* The placer pulls line-buffer read registers far from their macro,
  toward the windows they feed, and the macro's output pin then drives
  the long wire. A region fence made global placement diverge
  (GPL-0305). The next run pre-places these registers beside the macro
  pins, as the tile does with its slices.
* Synthesis merges the per-column copies of some spine registers, so one
  flop in column 3 feeds the windows of column 2. The copies need to be
  kept apart in synthesis.

Not run: the clock tree, routing, the floorplan check at the top (it has
no top-level cases yet) and the IR-drop analysis with the bump feed points.

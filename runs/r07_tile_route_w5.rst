r07: tile through routing, GDS and a full sign-off run at W = 5
===============================================================

``make tile-gds tile-report`` in a build folder of its own (6 threads for
detailed routing), then ``signoff run signoff/pkx_tile.toml`` on the
result, with the flow of commit d4c2770. The chains were stitched by location after placement, and then the
clock tree was built. Setup and hold were repaired at SS and FF. The tile
was routed globally and in detail on M1 to M6, filled and streamed to GDS.

The first report of this run timed the routed tile without parasitics:
it extracted them but never read them back, and gave 174 ps of
insertion, +242 ps setup at SS and -2.2 ps hold at FF. Those figures
were wrong. The final stage now writes 6_final.spef, and the reports and
views read it. The flow's report then agrees with sign-off to 0.1 ps.

========================  ============================================
figure (sign-off)         value
========================  ============================================
setup (SS / TT / FF)      +62.1 / +332 / +479 ps, TNS 0
hold (SS / TT / FF)       +37.5 / +26.3 / +11.0 ps
insertion, SS             mean 195 ps, skew 24.1 ps
clock slew at TT          23.9 ps (limit 60)
port skew                 12 ps at most
placed cells              34,057 (30,199 after placement)
cell area                 4,996 um2, 63.7% with taps
routing                   0 router violations, 0 opens, 0 shorts
DRC                       pass (36 of 91 windows, as the deck samples)
LVS                       pass
power                     17.7 mW on the workload
IR drop                   0.37% (limit 0.5%)
chains                    8 of 572 or 573 flops, all on clk
========================  ============================================

The repair got there in three steps:

* The hold margin was raised from 10 to 20 ps. With 10, sign-off read
  only +3 ps at FF.
* Hold repair used HB4xp67 delay cells (3,340), which are freed for that
  step alone.
* Repair used a fanout limit of 32. Without it, 140 ``scan_en`` pins sat
  on one buffer, and that net's slew failed at FF.

Detailed routing took 1,142 s, and a whole run from stitching to GDS
about 26 minutes. The full sign-off run took about 10 minutes.

Verdict: SIGNOFF FAIL. 25 checks pass, and two items are open:

* coverage: 87.2% of lines and 88.6% of branches, against 90%;
* record: runs/signoff.csv has no row for the tile yet.

Open as well: hold cells and clock and fanout buffers added 3,858 cells,
the skew leaves about 1 ps of the 25 ps spread budget, and no scan-shift
simulation of the chains exists yet.

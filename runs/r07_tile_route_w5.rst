r07: tile through routing and GDS at W = 5
==========================================

``make tile-gds tile-report`` on the flow of commit 7ca5abb, in a build
folder of its own, 6 threads for detailed routing: chains stitched by
location after placement, the clock tree, repair at SS and FF, global and
detailed routing on M1 to M6, fill and GDS. Timing is from extracted
parasitics, one session a corner, in functional mode.

========================  ===========================================
figure                    value
========================  ===========================================
insertion, SS             172.2 to 174.6 ps (2.5 ps spread)
insertion, TT / FF        128.5 to 132.5 ps / 105.6 to 112.2 ps
clock slew at registers   18.0 ps at SS, 13.8 ps at TT
setup WNS (SS / TT / FF)  +241.8 / +465.5 / +588.2 ps, TNS 0
hold WNS (SS / TT / FF)   +12.3 / +6.5 / -2.2 ps, 5 endpoints at FF
router violations         0 (2 at the 90% pass, cleared)
antenna                   0 net, 0 pin violations
stage times               tree 31 s, repair 62 s, global route 55 s,
                          detailed route 1,259 s, final 23 s, GDS 5 s
========================  ===========================================

The tree is inside the planned 200 ps with far less than the 25 ps of
spread. Setup has ample margin at every corner after the tree.

Open:

* Five hold endpoints miss by up to 2.2 ps at FF (-8.7 ps in total). The
  repair ran at SS and FF in one session, and the fast corner read alone
  is slightly worse. The fix is an ECO round on the routed database with
  the fast corner loaded alone, and a few picoseconds more hold margin,
  since flat timing at the top reads tile hold 4 to 6 ps worse.
* The full sign-off of the routed tile was started and had not finished
  at the time of this record.

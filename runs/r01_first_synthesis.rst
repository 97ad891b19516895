r01: first synthesis and the window length
==========================================

Both levels were synthesized with flow/synth/synth.tcl (LVT at SS, before
scan, the tiles and macros black boxes at the top) at W = 5, 7 and 9, on
the RTL of commit b20afdd, with WINDOW_ROWS changed in a scratch copy of
the package for 7 and 9.

=====  ==========  ===============  ============
W      tile cells  top's own cells  whole design
=====  ==========  ===============  ============
5      30,583      22,607           267,271
7      32,783      28,646           290,910
9      35,271      34,383           316,551
=====  ==========  ===============  ============

Every size is over the 224,000-cell estimate. The tile is about 18% over
its 26,000 estimate, mostly carry-save adder arrays (7,600 XOR, XNOR and
MAJ cells) and 4,579 pipeline flops.

Decision: the block is built at W = 5, the nearest to 224,000. The
specification's "Size" section carries the corrected sizes, and the top
has 5 line buffers and 21 macros in all.

Not run: a placed count at 7 and 9. The step between sizes (about 24,000
cells a step of two) is much larger than the 8,000 that the plan assumed,
so the choice does not depend on placement growth.

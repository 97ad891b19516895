r29: release 1.0 on r27's databases
====================================

r29 gathers the runs that release 1.0 rests on, all on the databases of
r27, the clean build (``runs/r27_clean_build.rst``): the release bars of
``signoff run`` at both levels, ``make handoff`` and its checks at the
release commit, and the end of r28, the second clean build of the top.
r27's clone moved to the release commit before the hand-off run, and
every content stamp of its build read the same there (``md5sum -c
build/pkx_*/stamps/*.md5``: all 31 stamps unchanged at 09be280).

Release bars
------------

``signoff run signoff/pkx_top.toml --release -j 4 --out
build/signoff_release/pkx_top`` in r27's clone (at 88e1797, which changes
no stage input from e28ee25), beside r28's detailed route:

ended with ``rc=0`` after 5,382 s (the DRC sample last, 5,375 s)::

  PASS  slack        36 of 36 items passed, 1012 s
  PASS  electrical   13 of 13 items passed, 1008 s
  PASS  mutants      2 of 2 items passed, 3744 s
          note: survivor 91 (control): rtl/pkx_line_buffer.sv:38: g_line_buffer[4].u_line_buffer.r stuck at 1
  PASS  drc          3 of 3 items passed, 5375 s
  PASS  record       19 of 19 items passed, 0 s
  figures: ... power_mw=318.73 period_ns=1 setup_slack_ns=0.018779 hold_slack_ns=0.005608 timed_endpoints=46479 exceptions=3 excepted_endpoints=77
  SIGNOFF PASS pkx_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The lock check is not applicable in a clone that has no sibling lock
folder. ``signoff lock`` in the main checkout at 09be280 reads ``LOCK
PASS`` (0 of 2 locked files missing or changed).

``signoff run signoff/pkx_tile.toml --release -j 3`` on the same tile
databases (r23's, in a scratch build folder at e28ee25) read **SIGNOFF
PASS**, 27 passed, in 1,512 s::

  SIGNOFF PASS pkx_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults

The release runs compare the figures with ``runs/signoff.csv`` (the
record check), which ``make signoff`` writes with ``--record`` and does
not compare.

The tile's hand-off models
--------------------------

Timing the routed top with the tile's hand-off models (the model read
with ``-max``, the early model with ``-min``) in place of its flow view
read hold -1.7 ps at FF on four endpoints, the worst
``u_tile_0/st_wr_data[18]`` into ``u_spine_column_0.r[18]``, where
sign-off reads +5.6 ps and flat timing +6.2 ps on the same path.

Cause: the models were written with an ideal transition at ``clk``, and
their clock-to-output tables are indexed by the output load alone. On the
same path the flat timing report gives the tile's first clock buffer
47.6 ps (its wire from ``clkbuf_leaf_1_clk`` included) where the tile
alone at 0 ps gives 13.8 ps. The tile alone at FF, with derates, puts
the earliest arrival at ``st_wr_data[18]`` (fall) at 185.2 ps with 0 ps
at ``clk``, 189.8 ps with 30 ps and 191.9 ps with 50 ps. The top's tree
reaches the tile pins with these rising transitions (r27, sign-off's
reading of the routed top with the tile's flow view)::

  slew FF u_tile_0/clk: 93.5 to 93.7 ps     slew SS u_tile_0/clk: 92.4 to 92.6 ps
  slew FF u_tile_1/clk: 46.2 to 47.1 ps     slew SS u_tile_1/clk: 56.9 to 58.0 ps
  slew FF u_tile_2/clk: 29.7 to 30.5 ps     slew SS u_tile_2/clk: 36.5 to 37.7 ps
  slew FF u_tile_3/clk: 132.6 to 132.7 ps   slew SS u_tile_3/clk: 135.4 to 135.7 ps
  slew FF u_tile_4/clk: 63.4 to 63.5 ps     slew SS u_tile_4/clk: 68.8 to 69.0 ps
  slew FF u_tile_5/clk: 65.4 to 65.8 ps     slew SS u_tile_5/clk: 66.7 to 67.4 ps
  slew FF u_tile_6/clk: 83.6 to 83.7 ps     slew SS u_tile_6/clk: 87.6 to 87.8 ps
  slew FF u_tile_7/clk: 32.7 to 33.2 ps     slew SS u_tile_7/clk: 36.1 to 37.4 ps

The spread comes from the top's tree: each tile pin hangs on a leaf
buffer that drives another tile pin too, up to 103 um away
(``clkbuf_leaf_8_clk`` drives ``u_tile_1/clk`` 54 um and ``u_tile_3/clk``
101 um from it; ``clkbuf_leaf_1_clk`` is 103 um from ``u_tile_0/clk``).

Fix (09be280): ``flow/handoff/tile_clock.tcl`` reads the routed top at
each corner as sign-off does and writes the smallest and the largest
rising transition at the tile pins as ``set_input_transition -min`` and
``-max`` on ``clk``, which the tile's models session reads. The late
model then takes the largest transition and the early model the
smallest. The top's own model keeps 0 ps at its clock ports. ``make
check-handoff-tile`` (``flow/handoff/tile_models.tcl``) times the routed
top at each corner with the tile's models and fails on a negative worst
setup or hold.

==========  ======================  ======================  ======================
corner      models at 0 ps          models at the range     sign-off, flow view
==========  ======================  ======================  ======================
SS          +18.8 / +23.6 ps        +18.8 / +25.0 ps        +18.8 / +25.0 ps
TT          not read                +132.9 / +16.4 ps       +132.9 / +16.4 ps
FF          +182.2 / -1.7 ps        +182.2 / +2.9 ps        +182.2 / +5.6 ps
==========  ======================  ======================  ======================

(setup / hold.) ``make check-handoff-tile-fails`` writes the FF models at
0 ps and the check fails on them::

  views: pkx_tile_FF.lib and pkx_tile_FF_early.lib, clock pin transition 0 ps
  FAIL handoff pkx_tile models in pkx_top FF: setup 182.2 ps, hold -1.7 ps
  the check rejects the tile's models written at 0 ps as expected

The remaining 3.3 ps against flat timing on ``u_tile_0``'s path come from
one early model serving eight pins: ``u_tile_0/clk`` sees 93.5 ps where
the early model takes 29.7 ps. A tree that buffers each tile pin on its
own would narrow the range; it needs a new clock stage and was not built.

Hand-off views at the release commit
------------------------------------

In r27's clone at 09be280, whose flow and check files are the release
commit's (the release commit changes documents and run records only),
``make handoff`` wrote the 34 views of both levels again, since
``flow/handoff/views.tcl`` changed, in 357 s at three sessions of one
thread (the longest ``views_pkx_top_FF``, 203 s).
``build/handoff/manifest.tsv`` names commit 09be280 and the databases
``pkx_tile/6_final.odb`` 99fea07acb6b and ``pkx_top/6_final.odb``
afbc551ad8b3, r27's. Then::

  make check-handoff-top          15 PASS lines, the largest difference 1.2 ps (output setup at SS, s_axil_rdata[23]); rc=0
  make check-handoff-top-fails    rejects the FF models as the SS ones and write_timing_model's own model; rc=0
  make check-handoff-tile         PASS at SS (+18.8 / +25.0 ps), TT (+132.9 / +16.4 ps), FF (+182.2 / +2.9 ps); rc=0
  make check-handoff-tile-fails   FAIL on the models at 0 ps (hold -1.7 ps at FF), as expected; rc=0

The hand-off check of the top gives the same figures as on r26's views
(``doc/integration.rst``).

Second build
------------

r28, the second clean clone at e28ee25, ran its detailed route at 8
threads in 4,074 s beside the top's release run: ``5_route.odb`` is
4e1a5c90376d, r27's. ``make top-gds`` then ran its ECO stages, final
stage and GDS at 8 threads in 11,945 s (``rc=0``), after the release
was cut at 39af007, whose flow files are e28ee25's:

==================  =============  =============  ======================
file                r27            r28            stage seconds, r28
==================  =============  =============  ======================
top 5_route.odb     4e1a5c90376d   same           4,074
top 5_2_eco.odb     87f905816474   same           3,320
top 5_2_tree.odb    c42d914bf86a   same           3,865
top 5_2_hold.odb    30ac3b9943bb   same           4,040
top 5_2_vt.odb      aa9a4362b01a   same           428
top 6_final.odb     afbc551ad8b3   same           255
top 6_final.v       95e3d88ce45f   same
top 6_final.def     50d83a97968c   same
top 6_final.spef    0a88b36f2d91   284b359872bc   (``*DATE`` line only)
top 6_final.gds     ddd4baeffbae   f3ecbc35e097   15 (dates only)
==================  =============  =============  ======================

The two GDS streams have the same 14,427,006 records and differ only in
the BGNLIB record and 182 BGNSTR records, whose contents are the
library's and the structures' dates (a record-by-record comparison run
once and not committed). The second build of the top from one commit
therefore repeats r27 byte for byte in every database.

More DRC draws
--------------

Sign-off's DRC runs its deck on a sample of windows, and ``--seed`` draws
others. On r27's databases, outside the release run:

* ``signoff run signoff/pkx_tile.toml --only drc --seed N -j 3`` with N =
  11, 12 and 13: PASS each, on 36 of the tile's 91 windows (530 to
  617 s).
* ``signoff run signoff/pkx_top.toml --only drc --seed 11 -j 4``: PASS on
  305 of the top's 1,525 windows (3,864 s), 266,873 markers in the 18
  rules that stock blocks break too.

The draws overlap, so together they still leave windows unchecked. The M3
corner-spacing marker that the router's checker reported in the tile
(``runs/r27_clean_build.rst``) was not located in a drawn window.

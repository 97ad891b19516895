r27 and r28: the clean build and its repeat
===========================================

r27 is a ``make signoff`` from a clean clone with ``build/`` linked to an
empty folder under ``/var/cache``. It built the tile and the top up to
the clock tree repair at b9f2b1d, and every later stage at e28ee25, to
which the clone moved while the top's global route ran. Between the two
commits only documents, the run records and ``signoff/pending`` changed,
and no stage's content stamp. r28 is a second clean clone at e28ee25
that built the top again to the global route (``make
top-route-global``, 7,259 s at 4 threads), beside r27, with r27's tile
hard-linked in.

Databases
---------

md5 of each stage's output (first 12 digits) against r26, whose stages
up to the route are r24's:

==================  =============  =====================  ======================
file                r27            r26                    r28
==================  =============  =====================  ======================
tile, 1_synth.v to  as r26         r23's                  as r27
6_final.odb, views
top 1_synth.v       6b28651d3778   same                   same
top 3_1_gplace.odb  3c58fbfd05b3   same                   same
top 3_place.odb     f987349a8a22   same                   same
top 4_1_cts.odb     a3e4ea74ba36   same                   same
top 4_2_skew.odb    d4cc50c3bfb2   same                   same
top 4_cts.odb       a2f201f4863b   2d12fbdda27b           same
top 5_1_groute.odb  b3282120b25d   same                   same
top 5_route.odb     4e1a5c90376d   same                   same
top 5_2_eco.odb     87f905816474   same                   same
top 5_2_tree.odb    c42d914bf86a   same                   same
top 5_2_hold.odb    30ac3b9943bb   same                   same
top 5_2_vt.odb      aa9a4362b01a   same                   same
top 6_final.odb     afbc551ad8b3   same                   same
top 6_final.v, def  95e3d88ce45f,  same                   same
                    50d83a97968c
==================  =============  =====================  ======================

``4_cts.odb`` differs from r24's by design: since b9f2b1d the tree repair
no longer mirrors cells, and the global-route stage mirrors them first in
its own session (``runs/r26_tree_eco.rst``). From ``5_1_groute.odb`` on,
r27 is r24's and r26's build byte for byte, so r26's sign-off figures
stand for r27's databases. The SPEF files are equal to r26's but for
their ``*DATE`` line. The two top GDS files have the same size and
differ in 1,098 bytes (the tile's in bytes near its end); they were not
parsed to confirm that these bytes are the records' time stamps.

r28 repeats r27 in every database of the top, the tree repair's
included, through ``6_final.odb``, ``6_final.v`` and ``6_final.def``. Its
detailed route ran later, alone among the top's routes, in 4,074 s at 8
threads (r27: 3,885 s), and its ECO stages, final stage and GDS followed
in 11,945 s (``runs/r29_release.rst``). Its SPEF equals r27's but for the
``*DATE`` line, and its GDS differs from r27's only in the BGNLIB record
and the 182 BGNSTR records, which hold the library's and each
structure's dates (a record-by-record comparison of the two streams,
run once and not committed).

Sign-off
--------

``make signoff`` ended with ``rc=0`` after 20,691 s of the resumed run:
**SIGNOFF PASS** for ``pkx_tile`` (26 passed) and for ``pkx_top`` (28
passed), and 24 of 24 own checks pass. Every numeric figure of the top's
``report.json`` equals r26's but the RTL simulation time. Flat timing::

  PASS flat insertion func SS: max 585.4 ps at u_spine_column_1.u_row_held.q[30]$_DFF_P_/CLK, limit 595.0 ps
  PASS flat skew func SS: 78.4 ps (min 507.0, mean 537.5, max 585.4) over 45356 sinks, 37 of them SRAM pins, limit 100.0 ps
  PASS flat hold func FF: WNS 5.2 ps, TNS 0.0 ps

``make handoff`` from r27 was stopped with the session. It ran again at
09be280 with the release's view scripts, and the release runs on r27's
databases are recorded in ``runs/r29_release.rst``.

``signoff run signoff/pkx_tile.toml --release -j 3`` on the same tile
databases (r23's, in a scratch build folder) read **SIGNOFF PASS**, 27
passed, in 1,512 s. At a release the tile's extra bench does not count,
and the mutant and coverage bars were still met.

ECO route refusals
------------------

``make check-eco-route-fails`` (new, ``checks/eco_route_fails.tcl``, 38 s
at 2 threads on the routed tile) drives the three route refusals of the
ECO stages with bad inputs::

  NOTE antenna: the kit carries no antenna rules (...), so check_antennas in pkx::eco_finish cannot find a violation on a layout of this kit. Case 3 adds rules in this session only.
  PASS antenna, routed tile as read: check_antennas finds 0 nets, accepted
  PASS router, unchanged box: 0 bytes, 0 violations, accepted
  PASS router, moved cell: build/checks/eco_route/moved.drc.rpt: 3 violations (1 Short, 2 Min Area), refused: ...
  PASS router, no report: refused: the router wrote no build/checks/eco_route/missing.drc.rpt
  PASS unrouted, both routed: _00000_ (4 pins) and _00001_ (3 pins): unrouted {}, accepted
  PASS unrouted, one wire destroyed: unrouted {_00000_}, refused: 1 rerouted nets have no wire: _00000_
  PASS antenna, rules added: check_antennas finds 5440 nets, _00001_ among them, refused: 5440 nets break the antenna rules
  PASS eco route refusals: all 7 readings

With ``ECO_ROUTE_BAD_DRC`` pointed at the clean report, the check fails
(exit 2): ``FAIL router, moved cell: ...clean.drc.rpt: 0 violations,
accepted``.

Weak points of the check: the router report comes from the router's
checker (``drt::check_drc``) around a moved cell, not from a detailed
route that ended with violations; the antenna case rests on rules that
the session adds, since the kit has none; and ``pkx::fail`` raises an
error in the check's session in place of leaving it. In an early probe
the router's checker also found one corner spacing violation on M3 of
the signed-off tile at (27.918, 28.409) um, between ``_03337_`` and
``u_lane_0.u_reciprocal.rin[31]``, where the tile's own route reported
none and sign-off's DRC passed. It was not followed further.

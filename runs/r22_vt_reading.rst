r22: the Vt ECO stage's reading against sign-off's, on r19's route
====================================================================

r19 signed off the top at -3.4 ps of setup at SS where its Vt ECO stage
had read +4.4 ps. r22 runs the stage of commit c687bd8 on a copy of r19's
routed top (``5_route.odb``, r16's tile), in a scratch folder, and then
the final stage and ``signoff run --only slack`` on the result. The
stage's sign-off readings (``flow/pkx_top/vt_reading.tcl``, commits
9570587 and 6535078) ran by hand on the same database, before they were
part of the stage.

Cause
-----

The port budgets count from the register that the SDC's
``at_mean_arrival`` takes as nearest the clock's mean arrival when the
SDC is read. Two things kept the stage's reference apart from
sign-off's:

* The stage read the SDC once, before its own clock swaps, and a swap
  above the reference register moved every budget with it (r19).
* With three corners loaded, ``at_mean_arrival`` takes the register
  nearest the mean at every corner at once (here
  ``u_spine_column_3.r[19]``), while sign-off loads one corner a run and
  takes that corner's nearest register (``u_drain.r[34]`` at SS). On this
  database the two differ by 2.8 ps at SS.

Fix
---

* The stage reads the SDC again after every clock swap that its bounds
  let stand, and judges the swap once more from the new references
  (c687bd8). Parasitics are not read again: a Vt swap changes no wire.
* Its last reading is made as sign-off reads, in sessions of one corner
  and one mode each, with the shift enable held by the mode, the
  AXI4-Lite budgets as written, and in the shift mode the clock gates' SE
  pins held low so that gated flops keep their clock arrival (9570587,
  6535078). The figures go into ``5_2_vt.rpt``.
* The stage aims at +10 ps of setup and +5 ps of hold (was +2 and +3 ps).

Results
-------

The stage made 24 skew swaps (10 to balance, 14 for setup) and 9 data
swaps, in 2,756 s beside other runs (load about 20 on 15 cores); flat
skew in the stage's reading went from 106.9 to 94.6 ps. Setup in the
three-corner session went from -18.0 to -1.5 ps.

=======================  ======================  ===================  ================
figure                   three-corner session    one-corner readings  ``signoff run``
=======================  ======================  ===================  ================
setup, func, SS          -1.5 ps                 -4.3 ps              -4.3 ps
setup, func, TT          (not separated)         +86.8 ps             +86.8 ps
setup, func, FF          (not separated)         +138.9 ps            +138.9 ps
hold, func, SS           (not separated)         +14.8 ps             +14.8 ps
hold, func, FF           +5.3 ps (all corners)   +5.3 ps              +5.3 ps
hold, shift, SS          (not separated)         +17.2 ps             +17.2 ps
reference at SS (clk)    u_spine_column_3.r[19]  u_drain.r[34]        u_drain.r[34]
=======================  ======================  ===================  ================

Sign-off's worst endpoints at SS are the ones the stage lists
(``u_drain.r[68]`` -4.3 ps, ``r[67]`` -3.3 ps, ``read_column[0]``
-2.8 ps, from ``m_axis_tready``); the pixel input to ``u_feeder.r[534]``
is no longer among them. The one reading that differs is setup in the
shift mode at SS, 5,182.4 ps in the reading against 5,398.9 ps at
sign-off, which was not followed up (5 ns of margin).

r22 carries r19's drain, whose ``m_axis_tready`` paths the RTL change of
24365f3 takes away; it shows the readings, not a closed top.

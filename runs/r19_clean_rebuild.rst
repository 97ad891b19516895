r19: both levels from a clean clone, with the skew swaps
========================================================

r19 is the second rebuild of both levels from a clean clone
(a scratch clone, ``build/`` linked to a fresh folder), with
``make signoff SIGNOFF_JOBS=12``. It ran in three passes in the same
clone, because the skew swaps were written and tried (r20) while its
first pass was building:

1. commit a02af49 (r17's flow), about four hours: the tile, and the top
   from synthesis to detailed routing;
2. the clone moved to commit 314c84a (skew swaps in the Vt ECO stage,
   and ``make signoff``'s side-by-side steps), and ``make signoff`` ran
   again: it found every stage up to the top's detailed route up to date
   (no input of them had changed), ran the Vt ECO, final and GDS stages
   and started the tile's sign-off, and was stopped when the Vt ECO
   stage's reading showed setup misses (below);
3. the clone moved to commit 2316917 (the skew swaps' setup section) and
   ``make signoff`` ran once more, from the Vt ECO stage on, with both
   levels' sign-off and every own check.

Between the passes only the Vt ECO stage's scripts, the Makefile's
``signoff`` target, documents and records changed, so every stage up to
the top's detailed route is the one a single clean run at 2316917 would
have run.

Reproduction
------------

* Tile: synthesis, placement, detailed route (``5_route.odb``) and the
  three timing views came out byte for byte r16's, so the tile is r16's
  (and the tile's router repeated itself this time at 8 threads).
* Top: synthesis's netlist, floorplan and power grid are byte for byte
  r16's, but global placement (``3_1_gplace.odb``) is not, with the same
  inputs, script and 4 threads; r16 had repeated r12's placement. From
  there every top stage differs from r16 and r17: a different placement,
  and so a different clock tree, to which the stage ``4_2_skew`` applied
  the committed plan made from r16's tree (every site pin was there; the
  chains came within 10 ps of the plan, ``clkbuf_0_clk/A`` 56.8 ps of
  67.0).

Top stages (first pass)
-----------------------

======================  ========  ===============================================
stage                   seconds   result
======================  ========  ===============================================
clock (``4_1_cts``)     3,066     beside other runs (r16: 2,016)
skew plan               113       10 chains, 14 cells
tree repair             448       478 hold buffers (r17 446)
global route            2,958     no overflow (21.21% of resources); setup
                                  -37.6 ps in the stage's reading, from
                                  ``m_axis_tready`` to the drain
detailed route          4,524     0 violations, 22.3 GB at most (8 threads)
======================  ========  ===============================================

Vt ECO with the skew swaps alone (second pass, 314c84a)
-------------------------------------------------------

The routed tree read 479.6 to 586.6 ps (106.9 ps); 5 swaps took it to
492.0 to 586.4 ps (94.4 ps) and the port registers from 52.6 to 46.9 ps
from the core flops' mean. Setup read -18.0 ps at SS before the swaps
and -17.0 ps after; the data swaps took it to **-11.3 ps, 4 endpoints**
(``m_axis_tready`` to ``u_drain.u_output.u_clock_gate.u_icg/ENA`` and
``u_drain.r[67]``, ``r[68]``; ``pix_data[194]`` to ``u_feeder.r[535]``),
whose cells were SLVT already. Sign-off would have failed on slack, so
the pass was stopped after the GDS stream.

These paths count from the input budget, which starts at the core
flops' mean arrival (516.9 ps at SS in the stage's reading), and end at
capture clocks that come well before that mean: the drain's output clock
gate hangs on the core clock's macro tree (in r17's tree its clock pin
came 394.8 ps after the port). In r17 the same paths read +16.3 ps; the
new placement and tree moved them by about 30 ps.

Vt ECO with the setup section (third pass, 2316917)
---------------------------------------------------

The skew section made the same 5 swaps; the setup section then made 11
(``clkbuf_leaf_6_clk_regs`` SL to L to R, ``clkbuf_leaf_119_clk_regs`` SL
to L to R, ``clkbuf_leaf_4_clk`` SL to L to R, ``clkbuf_leaf_91_clk_regs``,
``clkbuf_leaf_118_clk_regs``, ``clkbuf_port_1``, ``clkbuf_port_8`` and
``delaybuf_3_clk`` SL to L) and took setup from -17.0 to +4.4 ps in the
stage's reading, with the sinks still at 492.0 to 586.4 ps (94.4 ps) and
the port registers at most 44.1 ps from the core mean. The data swaps
made 5 swaps: hold +3.5 ps, setup +4.4 ps, no slew pin over. The same
stage on a copy of r19's ``5_route.odb`` in a scratch folder had given
the same 16 and 5 swaps before the pass.

Own checks (``build/signoff/checks.summary``):

18 of 19 pass: the floorplan checks placed and routed at both levels and
their bad cases, the bump plan, the scan shift at both levels and its bad
case, the scan-in cone and its bad case, the reset simulation and its bad
case, the tile bench and its bad case, the state read to write-back bound
and its bad case, and flat timing's bad cases. ``check-flat-timing``
fails, on setup at SS only (below). The third pass of ``make signoff``
took 4,070 s, the tile's sign-off beside the top's Vt ECO, final and GDS
stages and the own checks beside the top's sign-off; it exited with 2.

Flat timing at SS, functional mode: skew **94.4 ps** (492.0 to 586.4 ps,
mean 531.4 ps; limit 100 ps), insertion 586.4 ps at
``u_spine_column_0.r[171]`` (limit 595 ps), hold +15.0 ps, but setup
**-9.0 ps** (TNS -51.5 ps) from ``m_axis_tready`` to
``u_drain.read_column[0]``, the drain's output clock gate, ``u_drain.r[68]``
and ``pix_data`` to ``u_feeder.r[534]``. At FF: setup +136.3 ps, hold
+3.5 ps. DR-9's budget for the top's own sinks: 7,588 of 8,466 within
35 ps of the tiles' mean (532.0 ps), from 40.0 ps before it to 54.4 ps
after.

Sign-off (``build/signoff/*``, from ``make signoff``)
----------------------------------------------------

Tile: **SIGNOFF PASS, 26 checks** (the tile is r16's, byte for byte).

**SIGNOFF FAIL, 28 checks pass, slack fails** (2,221 s of drc at 12
jobs, beside the own checks):

* slack 35 of 36: setup **-3.4 ps** at SS in the functional mode, 7 of
  22,309 endpoints, 12.1 ps in all, the worst ``m_axis_tready`` to
  ``u_drain.read_column[0]``; setup +85.9 ps at TT and +137.1 ps at FF;
  hold +18.4 ps at SS, +19.4 ps at TT, +3.5 ps at FF;
* clocks 16 of 16: port skew 41.0 ps at SS, 43.4 ps at TT, 46.5 ps at FF
  (``u_drain.r[58]``, against 50 ps); clock slew 32.2 ps at TT;
* ir: VDD 1.95%, VSS 2.20% (limit 2.5%); power 318.5 mW at TT;
* 44,967 cells at the top (SLVT 2.6%), coverage 93.3% of lines and
  94.0% of branches; drc, lvs, levels, equiv, gatesim, mutants and the
  rest pass.

The run read signoff/pending of commit 2316917, which had no row for
setup, hence FAIL rather than OPEN; the rows for this miss were added
after it.

Why the stage and sign-off disagree
-----------------------------------

The port budgets count from the core flops' mean arrival through a
``-reference_pin`` that the SDC's ``at_mean_arrival`` picks when the SDC
is read. The Vt ECO session reads the SDC once, before its clock swaps,
which moved that mean later by several ps; sign-off reads it on the
saved database. So the stage's setup section stopped at +4.4 ps on paths
that sign-off reads at -3.4 ps. The fix is to read the SDC (and the
SPEF) again after each group of swaps; see the end of this record.

A trial of that fix (not committed)
-----------------------------------

The Vt ECO stage ran once more on a copy of r19's ``5_route.odb``, with
the SDC and the SPEF read again after the skew section and after the
setup section (a working copy of ``flow/pkx_top/skew_eco.tcl``, not
committed). Read again after the 5 skew swaps, setup was **-24.9 ps**
where the stale reading had said -17.0 ps, which accounts for the
7.8 ps between the stage and sign-off. The setup section then made 19
swaps to +2.6 ps in its reading, and the next read of the SDC gave
-0.1 ps: each swap moves the mean again. The data swaps then left -0.1 ps on one
endpoint (hold +3.0 ps; port registers at most 47.3 ps from the mean in
the stage's reading). So the setup section
has to read the SDC after each swap, or aim above its target by the
mean's move; neither was tried, and no routed database with such swaps
was signed off.

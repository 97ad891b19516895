Release 1.0
===========

Release 1.0 of Arundo-PKX is the commit that adds these notes, tagged
``v1.0``. Its figures come from run r27, a ``make signoff`` from a clean
clone with ``build/`` empty (``runs/r27_clean_build.rst``). r27 built the
tile and the top up to the clock tree repair at b9f2b1d and every later
stage and both sign-off runs at e28ee25. No stage input changed between
b9f2b1d, e28ee25 and the release commit: every content stamp of r27's
build reads the same at the release commit (``md5sum -c
build/pkx_*/stamps/*.md5`` in r27's clone after it moved to the release
commit). The release runs on r27's databases are recorded in
``runs/r29_release.rst``: ``signoff run --release`` at both levels,
``make handoff`` at the release commit with the hand-off checks, and the
second build (r28) of the top.

Contents
--------

* The RTL of ``pkx_top`` and ``pkx_tile`` at a window of W = 5 rows
  (``rtl/``), with the behavioural models of the SRAMs for simulation.
* The constraints of both levels in the functional and shift modes
  (``constraints/``) and the sign-off configurations (``signoff/``),
  which include the locked limits.
* The flow of both levels from synthesis to GDS (``flow/``, ``Makefile``),
  with the top's ECO stages after the detailed route (``5_2_eco``,
  ``5_2_tree``, ``5_2_hold``, ``5_2_vt``) and the tile's ECO on request
  (``make tile-final-eco``).
* The testbenches (``tb/``), the own checks (``checks/``) and their bad
  cases (``tests/cases/``).
* ``make handoff``, which writes the integration views of both levels:
  GDS, abstract LEF, Liberty models at SS, TT and FF (late and early),
  the LVS and simulation netlists, SPEF and the SDC of each mode and
  corner. The views are built, not committed. ``make check-handoff-top``
  compares the top's model with its routed timing and ``make
  check-handoff-tile`` times the routed top with the tile's models.
  ``doc/integration.rst`` describes the views.
* The specification (``doc/spec.rst``), the interface notes, the review
  findings, the integration notes and the closure report.

Results
-------

Both levels read SIGNOFF PASS in r27 (26 and 28 checks passed, the record
check not applicable under ``--record``), and all 24 own checks of ``make
signoff`` pass. The release runs read SIGNOFF PASS under the release bars:
the tile with 27 checks in 1,512 s and the top with 29 checks in
5,382 s. Timing is at SS (0.63 V, 100 C) with 30 ps of setup and
8 ps of hold uncertainty and 5% derates.

==========================  ==========================  ===============================
figure                      ``pkx_tile``                ``pkx_top``
==========================  ==========================  ===============================
setup, SS / TT / FF         +63.1 / +332.1 / +478.1 ps  +18.8 / +132.9 / +182.2 ps
hold, SS / TT / FF          +38.0 / +25.8 / +11.2 ps    +25.0 / +16.4 / +5.6 ps
port skew                   12.2 ps                     26.0 ps
clock slew at TT            23.8 ps                     44.5 ps
IR drop                     0.37%                       1.99%
power at TT                 17.7 mW                     318.7 mW, the tiles included
placed cells                34,057                      46,758, and 8 tiles
die                         127.66 x 65.07 um           604.15 x 242.46 um
router violations           0                           0
==========================  ==========================  ===============================

Flat timing of the whole hierarchy at SS reads +18.8 ps of setup, and
+5.2 ps of hold at FF in both modes. The clock insertion delay is at most
585.4 ps against 595 ps, and the skew is 78.4 ps over 45,356 sinks
against 100 ps.

Open items
----------

* DR-9's budget of 35 ps for the top's own clock sinks around the tiles'
  mean is not met. The tile's port budgets rest on it, and flat timing
  meets every path through a tile pin, so the block closes with it open
  (``doc/spec.rst``, Timing budgets).
* 3,087 of the top's 8,958 hold cells were found removable after the
  skew fixes (r24). No ECO stage removes cells, so they stay.
* The register files' Liberty power is 5.5 mW each against the 1.2 mW
  in the IR budget, and it was not analysed further.
* The tree ECO's plan reads the clock arrivals once. A move can make the
  new parent's other loads later, which the Vt ECO's insertion swaps
  then correct (one branch by 18 ps in r26 and r27).
* The top's tree drives the tile clock pins through leaf buffers that
  each reach two tiles, up to 103 um apart, so the pins see 36.1 to
  135.8 ps of transition at SS. Flat timing meets every path with it,
  and the tile's hand-off models are written for that range.
* Timing the routed top with the tile's hand-off models reads hold
  +2.9 ps at FF, against +5.6 ps in sign-off with the tile's flow views
  and +5.2 ps flat.
* Six mutants survive sign-off's mutant check at the ports. Two own
  checks (``check-clock-gates``, ``check-reciprocal-sweep``) catch their
  changes inside the design.

Known limitations
-----------------

* The kit has no sign-off DRC or LVS deck. DRC runs the flow's KLayout
  deck on a sample of windows, and LVS traces metal and vias to the cell
  pins without extracting devices.
* The SRAMs have typical-only views, so paths through them and their
  power and IR drop are estimates, and their cells in the GDS are empty.
* The kit carries no antenna rules, so the antenna checks of the route
  and ECO stages cannot find a violation.
* One extraction corner serves SS, TT and FF.
* The margins are small in places: 9.6 ps of insertion delay and 5.2 ps
  of flat hold at FF.
* The flow's databases repeat byte for byte only at the thread counts
  that the Makefile pins (4 for the top's placement and clock stages, 8
  for routing and the top's ECO stages and for the tile).
* The top's timing model is written with an ideal transition at its
  clock ports, since the chip's clock driver is not known here.

r06: testbench and mutants at W = 5
===================================

``signoff run signoff/pkx_top.toml --only lock,design,bench`` on commit
9631c6a, 4 cores: design 14 of 14 items, bench 14 of 14, 98 s with the
Verilator build. ``--only mutants`` passed its 2 items in 517 s.

==============  ======  ====================================
run             cycles  checks
==============  ======  ====================================
workload        3,468   three 16-row profiles at full rate
back_to_back    4,864   DR-1
stall           3,888   DR-2, random back-pressure
limits          4,694   DR-3, DR-15
restart         4,348   DR-4
reset_drain     2,794   DR-5
resets          8,140   DR-6, every reset alone and together
registers       3,672   every register, strobes, SLVERR
peaks           3,886   DR-7, DR-13, DR-14, arithmetic corners
protocol        4,556   every protocol error
==============  ======  ====================================

Figures: ``pixels_per_cycle`` 32 (goal at least 32) and
``drain_cycles`` 256 (goal at most 256).

Two mutants survived, and both need a better test:

* ``rtl/pkx_lane_pkg.sv:299``, one term of the Booth digit select
  inverted in the amplitude multiplier of ``u_tile_7.u_lane_1``.
* ``rtl/pkx_line_buffer.sv:38``, a line buffer's read-enable register
  stuck at 1, which changes only the macro's pins while it is idle.

The RTL simulates at about 1,500 to 2,000 cycles a second, so two cases
are shorter than the specification's wording: the restart profile has
one-beat rows up to row 476 before the reset is released at row 480, and
the 1,025-row profile has one-beat rows 2 to 1,021. Both still count the
rows that the checks need.

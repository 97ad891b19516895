r06: testbench and mutants at W = 5
===================================

``signoff run signoff/pkx_top.toml --only lock,design,bench`` on commit
9631c6a, 4 cores: design 14 of 14 items, bench 14 of 14, 98 s with the
Verilator build. ``--only mutants`` passed its 2 items in 517 s. The
cases of commit e8fd8b2 then added decisive corner windows in every lane,
and the figures below are from that commit (24.5 s of simulation in all).

==============  ======  ====================================
run             cycles  checks
==============  ======  ====================================
workload        3,468   three 16-row profiles at full rate
back_to_back    4,864   DR-1
stall           5,392   DR-2, random back-pressure
limits          3,670   DR-3, DR-15
restart         4,348   DR-4
reset_drain     2,794   DR-5
resets          8,140   DR-6, every reset alone and together
registers       3,674   every register, strobes, SLVERR
peaks           3,446   DR-7, DR-13, DR-14, arithmetic corners
protocol        4,556   every protocol error
==============  ======  ====================================

Figures: ``pixels_per_cycle`` 32 (goal at least 32) and
``drain_cycles`` 256 (goal at most 256).

At 9631c6a two mutants survived, and each got a better test:

* ``rtl/pkx_lane_pkg.sv:299``, one term of the Booth digit select in the
  offset product of ``u_tile_7.u_lane_1``. It moves only the lowest bits
  of ``C1Q*S1*RM``, so the peaks run gained a W-row profile whose windows
  all sit at a rounding step of the offset or the amplitude, 16 of each
  kind in every lane.
* ``rtl/pkx_lane_multiplier.sv:109``, the width clamp of
  ``u_tile_6.u_lane_1``. Every arithmetic and limit corner now reaches all
  32 lanes as the window that decides its column.

With those tests the mutants are 30 of 30 caught over all modules and 19
of 20 in control logic. The survivor is ``rtl/pkx_line_buffer.sv:38``, a
line buffer's read-data enable stuck at 1. The macro model changes its
output only on a read, so the extra loads reload the value the register
already holds, and no port-level test can see it. The proof cannot
replace it because it cuts the macro out.

The RTL simulates at about 1,500 to 2,000 cycles a second, so two cases
are shorter than the specification's wording: the restart profile has
one-beat rows up to row 476 before the reset is released at row 480, and
the 1,025-row profile has one-beat rows 2 to 1,021. Both still count the
rows that the checks need.

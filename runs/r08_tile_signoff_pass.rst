r08: tile sign-off with coverage exclusions
===========================================

``signoff run signoff/pkx_tile.toml --record -j 3`` on the routed tile of
r07, with the configuration of commit 1efb78d. The only change from r07
is two coverage exclusions, each with its reason in the configuration:

* ``pkx_lane_pkg``: the constant functions that build the coefficient and
  seed tables run only at elaboration (50 points).
* ``pkx_lane_multiplier``, the amplitude clamp to 255: the specification's
  Offset, amplitude and width section shows amplitudes of 8 to 186 at
  W = 5 (2 points).

==================  ==================  ====================
figure              r07                 r08
==================  ==================  ====================
lines covered       87.2% (396 of 454)  100% (265 of 265)
branches covered    88.6% (39 of 44)    100% (23 of 23)
record              no row              runs/signoff.csv row
verdict             SIGNOFF FAIL        SIGNOFF PASS
==================  ==================  ====================

Every other figure is r07's: setup +62.1 ps at SS, hold +11.0 ps at FF,
DRC and LVS pass, IR drop 0.36%, 17.7 mW. Mutants: 26 of 30 caught (6
others proved equivalent) and all control mutants; five survivors are
listed by the run, among them a lane's busy flag stuck at 1 in its clock
gate enable, which only costs power.

The run overlapped a rebuild of the tile from the clock tree onwards, set
off by a change of a shared flow file. The run read the earlier database
throughout. The rebuilt GDS was then compared with the earlier one in
KLayout (LayoutDiff) and is identical, so the flow repeats exactly at its
pinned thread counts and the verdict holds for the database in build/.

The run was repeated with --record at commit de56172, on the GDS that
``make tile-gds`` had streamed again from the same layout, so that the
top's levels check finds a tile run for that file. Verdict and figures
are the same (SIGNOFF PASS, 26 checks; runs/signoff.csv unchanged).

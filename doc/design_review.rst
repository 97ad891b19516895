Design review
=============

The plan was read against the requirements from three sides: ordinary
operation, limits and errors, and budgets. Each finding below came with a
failing case worked through the plan, and the plan was corrected for each.
The table keeps the finding, its fix and the test or run that covers it.
Findings DR-1 to DR-11 are from the first review of the plan, and DR-12 to
DR-15 from a second one. A test name is a run of the top-level testbench
(``+test=NAME``).

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 6 24 8 32 30

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - Profile B starts the cycle after A's ``pix_eop``. A's last writes
       (groups 42 to 63) land after B has started and A drains while B is
       current. One record of "groups written" then gives A zeros, or a
       3-row B the survivors of A. Back-to-back 1-row profiles would need a
       packet every 64 cycles.
     - serious
     - A profile tag on every window and write, a record for each tag, and
       a descriptor owned by the drain. At most one packet is pending, and a
       profile that ends while a descriptor is held is dropped and counted.
     - ``back_to_back``: A long, B 3 rows, C long back to back with
       ``tready`` high, then four 1-row profiles with DROPS checked.
   * - DR-2
     - The state macros have one read port, which the lanes use every cycle
       of a streaming profile. With ``tready`` low for 200 cycles at the
       drain start, the drain and the next profile's lanes need the port
       together.
     - serious
     - The lanes always own the read port and first-center-row windows
       issue no read. A drain beat whose read misses the next profile's
       first write of its group is sent as zeros with ``tuser``, and a
       sticky overrun bit is set.
     - ``stall``: ``tready`` low for 200 cycles at the drain start, next
       profile with no gap, both packets checked.
   * - DR-3
     - Limits copied at the start of a new profile judge the old profile's
       last center row, still in the lanes, with the new width limits.
     - serious
     - The shadow copy is taken when the profile's first center row enters
       the spine, when no old window is in flight.
     - ``limits``: limits changed during A, B with no gap, a peak in
       group 50 or above of A's last center row with a width between the
       old and new limits.
   * - DR-4
     - A core reset released at row 480 makes row 481 the block's row 0,
       and a lost ``pix_eop`` merges two profiles, both without a flag.
     - serious
     - ``pix_sop`` marks a profile's first beat. A ``pix_sop`` inside an
       open profile ends it as errored, and after a core reset the input
       is ignored up to the next ``pix_sop``.
     - ``restart``: reset released at row 480, a dropped ``pix_eop``.
   * - DR-5
     - A core reset at beat 100 of a drain drops ``tvalid`` and the packet
       never gets ``tlast``, so a consumer that is not reset sees 356 beats
       before the next ``tlast``.
     - moderate
     - The consumer shares ``rst_n``, and the specification states that a
       core reset ends the packet.
     - ``reset_drain``: core reset at beat 100, the next packet framed and
       correct.
   * - DR-6
     - A register reset while the host is idle leaves the limit flops with
       their old values when their clock gate opens only on a write. Lane
       valid bits behind an input-valid gate are caught the same way.
     - moderate
     - The clock-gate wrapper opens the clock while its domain's reset is
       asserted.
     - ``resets``: LIMITS read back after a register reset alone with no
       traffic; the four-state reset simulation.
   * - DR-7
     - The installed ``fakeregfile_64x64`` model is single-port and ORs
       writes, and ``fakeram7_64x256`` ships only an empty stub.
     - moderate
     - Own behavioural models with the LEF's pin names behind the SRAM
       wrappers. A read of the word written in the same cycle returns X
       and is never used.
     - ``peaks``: a survivor overwritten by a stronger one and kept against
       a weaker one; gate-level simulation of the netlists.
   * - DR-8
     - The line buffers draw about 1.9 W/mm2. With one feed point for each
       50 um bump, the drop at the line-buffer columns reaches 2.5 to 3.2%,
       over the top's share.
     - serious
     - The limit is split 0.5% in the tile and 2.5% at the top. Each bump is
       given as the points where M9 straps pass under its 16 um pad, and the
       M8 and M9 straps run at a 6 um pitch over the whole top, which also
       puts straps of both rails under every pad.
     - Top IR-drop run with the bump sources and the drop map over spine
       columns 0 to 2; tile IR-drop run against 0.5%.
   * - DR-9
     - 330 ps to the tile pin and 220 ps in the tile put tile flops at
       550 ps, and top sinks within 50 ps of that reach 600 ps, over the
       595 ps limit.
     - moderate
     - About 500 ps is planned: 200 ps in the tile with at most 25 ps of
       spread, 300 ps to the tile pins, top sinks within 35 ps of the
       tiles' mean.
     - Flat insertion and skew script at SS with the 5% late derate, after
       the clock tree at both levels.
   * - DR-10
     - A 90 um spine carries about 1,500 horizontal signals. Where a line
       buffer blocks M4 the cut uses 87% of the tracks, and 95% where north
       and south state macros line up.
     - moderate
     - A spine of about 110 um, with line buffers and state macros in
       separate x ranges of each column.
     - First global route of the top: congestion report and picture at the
       spine cuts.
   * - DR-11
     - The top's own content (9,000 flops, 4,600 rotation-mux cells, hold
       buffers on 1,560 macro inputs, port buffers) counts about 22,000
       cells against the 16,000 estimate.
     - moderate
     - Count at the first synthesis, set W within 5 to 9 to come nearest
       224,000 placed cells, and correct the planned sizes.
     - Synthesis cell report for each level and ``placed_cells`` in the
       run table.
   * - DR-12
     - The top's IR-drop run counts SRAM power only. If the tile view
       carries no current, M8 and M9 are sized for the SRAMs alone while
       the same straps feed eight tiles, and both levels pass with a total
       drop over 3%.
     - serious
     - The top's IR-drop run applies each tile's power from the sustained
       workload at its M6 supply pins, fails when a tile draws no current,
       and M8 and M9 are sized from that map.
     - Top IR-drop run (not yet run: the top is not routed).
   * - DR-13
     - A line midway between two rows gives two equal center codes. Under a
       strict local-maximum test neither row is a candidate and the column
       returns zero, while the model and the RTL agree.
     - serious
     - The test is ``y(0) >= y(-1)`` and ``y(0) >= y(1)``. D, the offset
       limit and the survivor rule then choose between equal rows.
     - ``peaks``: two-row and saturated peaks.
   * - DR-14
     - In a profile of exactly W rows only the last row gives windows, and
       about the last 20 groups are still in the lanes at ``pix_eop``. A
       record latched at profile end sends zeros for them without
       ``tuser``.
     - serious
     - The descriptor is reserved at profile end, and the tag's record is
       copied into it only after the profile's last write has landed, and
       then cleared.
     - ``peaks``: a profile of exactly W rows with peaks in every group.
   * - DR-15
     - Software changes the width limits from 10-20 to 30-40 with two
       writes. A copy taken between them gives 30 to 20, so no width passes
       and the whole profile is zero without a flag.
     - moderate
     - All four limits are in the one 32-bit LIMITS register, so that a
       single write changes the whole set.
     - ``limits``: a LIMITS write around the copy cycle of a first center
       row.

Arundo-PKX specification
========================

Arundo-PKX finds the laser line in each column of a 2,048-column sensor.
Pixels arrive 32 per cycle at 1.0 GHz, one row every 64 cycles. For every
column we fit a parabola to the log intensity of a window of ``WINDOW_ROWS``
rows, keep the strongest peak of the profile and send the 2,048 results on a
256-bit AXI4-Stream after the profile ends. The block is built in ASAP7 and
closed at the SS corner (0.63 V, 100 C).

The design has two levels. ``pkx_top`` holds the pixel feeder, the line
buffers, the state memories, the spine registers that feed the tiles, the
result packer and the AXI4-Lite registers. ``pkx_tile`` is a logic-only tile
of four lanes, hardened once and placed eight times. Ports and registers are
given in the interface notes; this document gives the function, the
structure and the budgets.

Terms
-----

W
   ``WINDOW_ROWS``, the window length in rows, odd, 5 to 9. The block is
   built at W = 5 (see "Size").
h
   ``(W-1)/2``, the rows on each side of the window's center row.
group
   One 32-column slice of a row, carried by one beat. Group ``g`` holds
   columns ``32g`` to ``32g+31``.
profile
   The rows from a beat with ``pix_sop`` to the beat with ``pix_eop``, at
   most 1,024 rows of 64 beats each.
center row
   The row at the middle of a window. A profile of ``R`` rows has center
   rows ``h`` to ``R-1-h``, and a profile shorter than W rows has none.

Function
--------

Log2 code
~~~~~~~~~

Each 10-bit pixel ``p`` becomes an 8-bit code. For ``p = 0`` the code is 0.
Otherwise, with ``e`` the position of the leading one (0 to 9), the upper
four bits are ``e`` and the lower four bits are the four bits below the
leading one, zero-padded on the right where fewer than four exist:

* ``e >= 4``: ``code = 16e + ((p >> (e-4)) & 15)``
* ``e < 4``: ``code = 16e + ((p << (4-e)) & 15)``

Pixels 0 and 1 both give code 0. The largest code is ``0x9F`` (159), for
pixels 992 to 1023.

Window and moments
~~~~~~~~~~~~~~~~~~

A window holds, for one column, the codes ``y(k)`` of rows ``c+k`` with
``k = -h .. h`` around center row ``c``. The constants and sums are

======  ============================  ======  =====  =====
name    definition                    W=5     W=7    W=9
======  ============================  ======  =====  =====
K2      sum of k^2                    10      28     60
K4      sum of k^4                    34      196    708
DET     ``W*K4 - K2^2``               70      588    2772
C1Q     ``round(16*DET/(2*K2))``      56      168    370
KU      ``round(2^24/DET)``           239675  28533  6052
KV      ``round(2^16/(2*K2))``        3277    1170   546
======  ============================  ======  =====  =====

Rounding here is half up. From the window we form

* ``S0 = sum y(k)``, ``S1 = sum k*y(k)``, ``S2 = sum k^2*y(k)``
* ``LEFT = sum of y(k) for k < 0``, ``RIGHT = sum of y(k) for k > 0``
* ``D = K2*S0 - W*S2`` and ``U = K4*S0 - K2*S2``

The least-squares parabola ``y = a + b*k + c*k^2`` has ``b = S1/K2``,
``c = -D/DET`` and ``a = U/DET``. D is positive for a maximum. D lies within plus or minus 3,180 at W = 5,
11,130 at W = 7 and 33,390 at W = 9, so the D of a candidate is below
2^16 at every W.

Candidate test
~~~~~~~~~~~~~~

A window is a candidate when all of the following hold. Otherwise it
leaves the stored survivor unchanged.

#. Local maximum: ``y(0) > THRESHOLD``, ``y(0) >= y(-1)`` and
   ``y(0) >= y(1)``. Equal neighbours pass, so a line midway between two
   rows or a saturated line is kept; the survivor rule then picks one row.
#. ``D > 0``.
#. The offset lies within one row: ``-256 <= DELTA8 <= 256``.
#. ``WIDTH_MIN <= WIDTH <= WIDTH_MAX``.
#. ``abs(LEFT - RIGHT) <= ASYM_MAX``.

``THRESHOLD``, ``WIDTH_MIN``, ``WIDTH_MAX`` and ``ASYM_MAX`` are the four
bytes of the LIMITS register (interface notes).

Reciprocal
~~~~~~~~~~

For ``1 <= D < 2^16``, with ``E`` the position of the leading one of D:

#. Normalise: ``M = D << (15 - E)``, so that ``2^15 <= M < 2^16``.
#. Seed: ``I = (M >> 9) & 63`` and
   ``T = floor((2^18 + 129 + 2I) / (2*(129 + 2I)))``, that is
   ``round(2^17/(129 + 2I))``, from 1,016 down to 514.
#. One Newton-Raphson step: ``P = M*T``, ``ERR = 2^26 - P`` and
   ``RM = (T*ERR) >> 20``.

Then ``1/D`` is ``RM * 2^-(15+E)``. Over every D, RM lies between 16,384
and 32,766 and its relative error is below 1e-4.

Offset, amplitude and width
~~~~~~~~~~~~~~~~~~~~~~~~~~~

All shifts of signed values are arithmetic, that is, they round toward
minus infinity.

* Offset in 1/256 row: ``DELTA8 = (C1Q * S1 * RM) >> (11 + E)``. This is
  ``16 * b/(2c)`` scaled, the vertex of the parabola relative to the center
  row, positive toward later rows.
* Amplitude with 8 fraction bits:
  ``AFX = (U*KU + S1*DELTA8*KV) >> 16``, the parabola's value at its
  vertex, ``a + b*delta/2``. The result amplitude is
  ``AMP = min(255, max(1, (AFX + 128) >> 8))``, in code units.
* Width, the full width of the parabola at 16 code units (one octave, half
  the intensity) below its vertex, in 1/16 row:
  ``WIDTH16 = TW[E & 1][RM >> 9] >> (E >> 1)`` with
  ``TW[p][j] = isqrt((128*DET*(2j + 1)) >> p)``, the table of
  ``128*sqrt(DET/D)``. ``WIDTH = min(255, WIDTH16)``, so the widest
  reported line is 15.94 rows.
* Position in unsigned 10.6 rows, rounded half up:
  ``POSITION = 64*c + ((DELTA8 + 2) >> 2)``.

Every value that the inputs can reach has a result:

* D of zero or below gives no candidate, so flat and hollow windows never
  reach the reciprocal.
* An offset beyond one row gives no candidate.
* The center row is at least h and at most ``1023 - h``, so with the
  offset within one row ``POSITION`` lies between 64 and
  ``64*(1024 - h)``. It never wraps and never needs saturation.
* An amplitude below 1 is raised to 1 and one above 255 is held at 255.
  Neither clamp can be reached from the pixel port: an exhaustive pass over
  the code windows gives amplitudes of 8 to 186 at W = 5 (5 to 189 at
  W = 7), so the clamps only guard the format.
* A width above 255 (15.94 rows) is held at 255. The smallest width that
  any window gives is 19 (1.2 rows) at W = 5 and 29 (1.8 rows) at W = 7.

The result word is ``{POSITION[15:0], AMP[7:0], WIDTH[7:0]}``. AMP is at
least 1, so a survivor never encodes as the all-zero word, which means "no
survivor".

Survivor rule
~~~~~~~~~~~~~

Each column keeps one result word a profile. For the windows of the
profile's first center row the stored word is taken as zero. A candidate
replaces the stored word when its AMP is strictly greater than the stored
AMP, so the earlier row wins a tie, and any candidate replaces an empty
word. The word is written back for every window, changed or not.

Profile protocol
~~~~~~~~~~~~~~~~

A profile starts with ``pix_sop`` and ``pix_sor`` on its first beat and ends
with ``pix_eop`` on the last beat of its last row. Every row has exactly 64
beats, with ``pix_sor`` on the first. The profile is errored when any of
these happen, and each event counts once in the ERRORS counter and sets
``STATUS.PROTOCOL``:

* a beat with ``pix_sor`` before beat 64 of a row (short row), or a 65th
  beat without ``pix_sor`` (long row). A long row counts once, and its
  beats are dropped up to the next ``pix_sor``;
* a first beat of a profile without ``pix_sor``. It still starts row 0, so
  a ``pix_sor`` on the next beat also counts as a short row;
* ``pix_eop`` on a beat other than the 64th of its row. ``pix_eop`` ends the
  profile on any beat, a dropped one included. On a beat dropped after a
  long row it also counts as a misplaced ``pix_eop``. Past row 1,024 it
  counts no further error;
* a 1,025th row (its beats are dropped up to ``pix_eop``). Every
  ``pix_sor`` of an open profile starts a row that counts toward the 1,024,
  a short row included;
* ``pix_sop`` inside an open profile, which counts one error, also in
  mid-row, ends that profile as errored and starts the next one with the
  same beat. When that beat also carries ``pix_eop``, it ends both profiles
  in order, and ERRORS can rise by more than one on one beat.

A profile that ends by ``pix_sop`` counts in PROFILES like one that ends by
``pix_eop``. Beats outside an open profile are dropped. After ``pix_eop``
each beat outside a profile counts one error, whatever other markers it
carries, up to a beat with ``pix_sop``, which starts the next profile. After
a core reset the input is ignored silently up to the next ``pix_sop``, so
that a reset released in mid-profile never makes a later row row 0. An
errored profile still produces its packet when a descriptor is free. Every
beat of that packet carries ``m_axis_tuser``, and its data is not specified.

Each profile carries a tag bit that toggles at every ``pix_sop``. The tag
travels with every window and comes back with every state write.

Result packet
~~~~~~~~~~~~~

After a profile ends, the drain sends one packet of 256 beats of 256 bits.
Beat ``b`` carries columns ``8b`` to ``8b+7``, column ``8b+i`` in
``tdata[32i+31:32i]``, and ``tlast`` is set on beat 255. A group that no
window of the profile wrote (a profile shorter than W rows, or rows cut
short) reads as zeros.

* With ``m_axis_tready`` held high the packet takes exactly 256 cycles from
  its first beat to its last.
* The lanes own the state read port, and the drain reads in the cycles
  that the lanes leave free. A beat whose read is lost or late is sent as
  zeros with ``m_axis_tuser``, and OVERRUNS counts the packet once; the
  interface notes ("Where requests meet") give when a read is late. When the
  next profile follows with no gap, the drain tolerates 55 cycles of
  ``m_axis_tready`` low at the start of a packet at W = 5 (a 56-cycle stall
  loses one beat), and about 190 at W = 7.
* At most one packet is pending. A profile that ends while the previous
  packet's descriptor is still held gets no packet; ``STATUS.DROP`` is set
  and DROPS counts it.
* A core reset ends a packet without ``tlast``. The stream's consumer shares
  ``rst_n``.

Limits
~~~~~~

LIMITS is written on ``s_axil_aclk``. The core copies all 32 bits into its
shadow register when the first window of a profile's first center row
enters the spine. The copy holds for every window of the profile, including
the last center row's, which is still in the lanes when the next profile
starts. Since all four limits are in one register, the copy is always a set
that software wrote.

Structure
---------

Data flow
~~~~~~~~~

#. Feeder (top, west). The pixel port is registered, each pixel becomes a
   log2 code, and the row counter, the beat counter and the protocol checks
   decide which beats enter the line buffers.
#. Line buffers (top, spine center line). W single-port
   ``fakeram7_64x256`` macros, one word per group. In each accepted beat the
   buffer of row ``r mod W`` is written with the new codes and the other
   ``W-1`` are read at the same group. Read data is registered next to each
   macro.
#. Window (top, spine). For each tile the spine puts the rows in age order
   with a W:1 rotation multiplexer per row slice, adds the current row and
   registers the window next to the tile's pins.
#. Lanes (tile). Tile ``t`` owns columns ``4t`` to ``4t+3`` of every group,
   one lane a column.
#. State (top, spine). Tile ``t`` has two 1R1W ``fakeregfile_64x64`` macros
   in the spine, macro 0 for lanes 0 and 1 and macro 1 for lanes 2 and 3.
#. Drain (top, east). After the profile ends the drain reads every state
   word, and the packer sends the packet.

Lane pipeline
~~~~~~~~~~~~~

A lane is a fixed-latency pipeline with a valid bit and no stall.

=====================  ==================================================  ======
stage group            work                                                cycles
=====================  ==================================================  ======
input                  tile input register                                 1
moments                local-maximum test, S0, S1, S2, LEFT, RIGHT, D, U   3
reciprocal             leading-one, normalise, seed, Newton-Raphson        6
multipliers            ``C1Q*S1*RM``, shift by E, offset limit,            5
                       ``S1*DELTA8``, amplitude, width table, width and
                       asymmetry limits, position
survivor               compare with the stored word                        1
=====================  ==================================================  ======

A window on the tile's ``win_*`` pins in cycle 0 gives its write request on
``st_wr_*`` in cycle 16. The stage numbers are constants of the lane
package.

State timing
~~~~~~~~~~~~

The tile's read request for a window's group is on ``st_rd_*`` in cycle 11
of that window. The spine registers it, the macro reads, and the spine
registers the word, so the word is on ``st_rd_data`` in cycle 14. The tile
registers it at edge 15, when the window is at its survivor stage, and the
write request is on ``st_wr_*`` in cycle 16. The spine registers the write,
and it lands in the macro at edge 18. A group's read to its write-back
therefore takes 7 cycles, well under the 60-cycle bound, and a group is
accessed once a row, 64 beats apart at the fastest.
The design never reads a state word in the cycle that the same word is
written.

Windows of the first center row issue no state read, so the lanes first use
the read port at the profile's second center row. The top keeps a 64-bit
record of the groups written for each tag. When a profile ends, the drain
reserves its descriptor and the profile's error flag. It copies the tag's
record into the descriptor only once the profile's last write has landed,
and then clears the record. A profile of exactly W rows writes every group
once, in its last 64 beats, and its packet still carries every group.

Clocks and resets
-----------------

``clk`` (1,000 ps) and ``s_axil_aclk`` (2,000 ps) come from one source with
rising edges aligned. Every transfer between them is a timed synchronous
path, and the pair is listed as related in the sign-off configuration.

* Status crosses as sticky levels. A write-one-to-clear is held for one
  ``s_axil_aclk`` cycle, edge-detected in the core domain and applied once.
  A new event in the same cycle wins over the clear.
* LIMITS crosses by the shadow copy above.
* The counters are read across directly.

Both resets are synchronous and active low. Only control registers are
reset. Datapath registers are qualified by reset valid bits, and memory
contents are never used before they are written in the current profile.

===================  ====================================================
reset                effect
===================  ====================================================
``rst_n`` alone      Pixels are dropped and ``m_axis_tvalid`` is low. The
                     feeder, the spine, the tiles, the state records, the
                     drain, STATUS and the counters return to reset. A
                     packet in flight ends without ``tlast``. After release
                     the input is ignored up to the next ``pix_sop``.
                     LIMITS and the AXI4-Lite port are untouched.
``s_axil_aresetn``   ``s_axil_awready``, ``wready``, ``arready``,
alone                ``bvalid`` and ``rvalid`` are low, and LIMITS returns
                     to its reset value. The core keeps the shadow copy of
                     the running profile; which profile first copies the
                     reset value is given in the interface notes.
both                 Both of the above.
===================  ====================================================

The minimum length is 16 ``clk`` cycles for ``rst_n`` and 4
``s_axil_aclk`` cycles for ``s_axil_aresetn``. Each reset enters through a
register, and the tiles' reset passes two more registers in the spine and
the tile, so the deepest control register is in reset from the third edge
of the pulse. Sixteen cycles leave that register more than ten edges in
reset, enough to clear every valid bit and the drain's handshake.

The first transfer after a reset is given in the interface notes. The
port-facing valid registers take the port reset directly, and every deeper
register is released no later than the first accepted beat reaches it.

Clock gating and scan
---------------------

Clock gates are instantiated through one wrapper around the ASAP7 ICG cell.
Its test enable is ``scan_en``, and it enables the clock while its domain's
reset is asserted, so that every gated register sees the reset. We gate each
lane's pipeline, the line-buffer read and window registers, the drain's
skid entries, and the AXI4-Lite register file. The drain's output data
register loads through a multiplexer on the ungated clock instead, so that
its clock pin stands with the core flops that the stream budget counts
from.

Each gate passes the edges that the table gives, every edge while its
domain's reset is asserted and every edge while ``scan_en`` is high. It
blocks every other edge. A lane out of reset with no window at its input
and every stage flag clear therefore receives no edge, and a line buffer's
read data register loads only at the end of the cycle after a read.

=======================  ================  ==================================
gated registers          enable            the gate passes the edge that ends
=======================  ================  ==================================
lane pipeline, one gate  lane input and    a cycle with a window at the lane
a lane                   stage flags       input or a live window in any of
                                           the 14 stages
line-buffer read data    ``read_pending``  the cycle after a read of the
                                           macro made out of reset
spine row held           ``beat_valid``    a cycle with an accepted beat
spine current row        ``row_valid``     the cycle after an accepted beat
spine window, north and  ``window_valid``  the cycle after the feeder issues
south                                      a window
drain skid entry         ``entry_write``   a cycle in which a beat is written
                                           into that entry
LIMITS                   ``limits_write``  a cycle of an AXI4-Lite write of
                                           LIMITS
=======================  ================  ==================================

At the lanes and the line buffers a wrong edge does not show at the ports.
An extra edge reloads only stages that no flag marks live, or the word that
the macro already holds, and a lane that misses its edges in reset while
idle keeps only stage data that no flag marks. The rule is therefore
checked inside the design on every run of both testbenches
(``make check-clock-gates``).

The SRAMs sit behind wrappers. Our own behavioural models of
``fakeram7_64x256`` and of the 1R1W ``fakeregfile_64x64`` have the LEF's
pin names. A read of the address that is written in the same cycle returns
X in the model and is never used by the design.

Full scan uses our own replacement and stitching scripts, since the flow's
``scan_replace`` fails on ASAP7. Chains hold at most 700 flops, stay in one
clock domain and are stitched by location after global placement. The
tile has 8 chains and the top 14 of its own, so ``scan_in`` and
``scan_out`` of the top have 78 bits. Bits 0 to 13 carry the top's chains,
and bit ``14 + 8t + c`` carries chain ``c`` of tile ``t`` straight to the
tile's ports.

=========  ======  ==========================  ===========================
level      chains  flops per chain             clock domains
=========  ======  ==========================  ===========================
tile       8       572 to 573 (4,579 flops)    ``clk``
top        14      up to 649 (8,503 flops)     13 on ``clk``, 1 on
                                               ``s_axil_aclk``
=========  ======  ==========================  ===========================

Size
----

The requirements estimate 26,000 cells for the tile and 16,000 for the
top's own logic, 224,000 in all. We counted cells at the first synthesis
of each level (flow/synth/synth.tcl, LVT at SS, before scan, the tiles and
macros black boxes at the top) for every accepted W:

=====  ==========  ================  ==============  ============
W      tile cells  top's own cells   whole design    line buffers
=====  ==========  ================  ==============  ============
5      30,583      22,607            267,271         5
7      32,783      28,646            290,910         7
9      35,271      34,383            316,551         9
=====  ==========  ================  ==============  ============

Each count is over the estimate, because the lanes' carry-save adder
arrays, the Booth products and 4,579 pipeline flops (W = 5) make the tile
about 18% larger than planned. We build at W = 5, which comes nearest the
224,000 estimate. The block then has 21 macros: 5 line buffers and 16
state macros. The planned sizes change as follows:

* The tile holds about 30,200 cells after placement, 4,520 um2 of cells
  with scan flops. At 58% utilization and 2:1 its core is 125.5 x 62.9 um
  and its outline 127.7 x 65.1 um. It has 501 pins: window 179, state
  271, limits 32, scan 17, clock and reset.
* The top's die is 604.2 x 242.5 um, with 10.15 um channels between the
  tiles and a spine of 110.2 um. The first global route of the top at
  W = 5 uses at most 48% of the M4 and M6 tracks across the spine, while
  the same spine at W = 7 overflowed.
* The drain tolerates 55 cycles of ``m_axis_tready`` low at the start of
  a packet when the next profile follows with no gap, against about 190
  at W = 7.

Floorplan
---------

Tile
~~~~

The tile is a 2:1 rectangle at 58% utilization with all pins on the south
long edge, on M5 (M3 where the pitch needs it), and the clock pin at the
middle of that edge. The four lanes are vertical strips. Data enters at the
pin edge, moves north through the moments, reciprocal and multipliers, and
comes back to the survivor stage beside the pins. Each lane's moment,
reciprocal and multiplier registers are placed in bit-ordered horizontal
slices inside the lane's strip before global placement. Routing uses M1 to
M6. The grid uses M1 rails and M2, with straps on M5 and M6, and the supply
pins are on M6.

Top
~~~

=============  ==================================================  =========================
region         contents                                            size (estimate)
=============  ==================================================  =========================
north row      tiles 0, 2, 4, 6 from west to east, pins south      4 tiles, 10 um channels
spine          line buffers, state macros, spine registers,        about 110 um high
               AXI4-Lite block
south row      tiles 1, 3, 5, 7, mirrored about x, pins north      as the north row
west strip     pixel input registers, log2 feeder, row control     about 30 um wide
east strip     result packer, output registers                     about 30 um wide
=============  ==================================================  =========================

Tiles ``2j`` and ``2j+1`` face each other across spine column ``j``, which
serves columns ``8j`` to ``8j+7`` of every group. Each spine column holds
the four state macros of its two tiles next to their pins and one or two
line buffers on the spine's center line (2, 1, 1 and 1 at W = 5). Line
buffers and state macros take separate x ranges within a column, so that no
vertical cut crosses more than one macro's M4 blockage. Macros are not
rotated by 90 degrees.

Pins: ``pix_*`` west, ``m_axis_*`` east, ``s_axil_*``, both clocks and both
resets north at the center channel, ``scan_*`` south. Signals use M1 to M7
and power M8 and M9.

Timing budgets
--------------

Every register-to-register path is one cycle, and there are no multicycle
paths. The one false path inside a clock is the setup check from
``scan_in`` to registers of ``clk`` in the functional mode. Every ``scan_in`` bit ends on scan
inputs of mux-scan flops, at the top or inside a tile, and those flops
select the scan input only while ``scan_en`` is high, which the functional
mode holds low. ``make check-scan-in-cone`` proves this structure on the
routed netlists of both levels. Hold from ``scan_in`` stays checked, and the
shift mode times these paths in full. Uncertainty is 30 ps for setup and 8 ps for
hold, with 5% derates early and late, and 10% on the fakeram macros, which
have only a typical view. Setup is closed at SS and hold at SS and FF.

Insertion delay is at most 595 ps from the top clock pin to any flop or
macro, tile flops included, with at most 100 ps of skew. We plan about
500 ps: 200 ps inside the tile with at most 25 ps of spread, 300 ps from the
top pin to the tile clock pins, and the top's own flops and macros within
35 ps of the tiles' mean. That gives at most about 535 ps, 560 ps with the
5% late derate, and 70 ps of skew.

The built top does not keep its own sinks within 35 ps of the tiles'
mean. On r19 (``make spine-paths``) 7,587 of 8,466 are within it at SS,
from 40.0 ps before the mean to 54.4 ps after it (standard deviation
22.4 ps). The tile's port budgets of 150 ps (``constraints/pkx_tile.sdc``)
rest on that figure, and on the spine side the paths take more: inputs
arrive up to 361.5 ps after the mean (755 of the 1,024 ``st_rd_data``
pins over 150 ps) and outputs are needed up to 554.7 ps before it
(``st_rd_valid``), since the spine registers drive up to 19 fF and their
paths carry hold cells. The tile leaves room on its own side: flat timing
meets every path through a tile pin at every corner and in both modes,
with at least 231.8 ps of setup at SS and 5.3 ps of hold at FF. The
budget is therefore kept, and the margin that it was meant to carry is
checked flat. A budget derived from the measured spread (about 400 ps
for inputs and 600 ps for outputs) would need the tile to be closed
again and is not used.

The tree builder would balance the SRAMs with the tiles' clock pins, about
190 ps ahead of the top's flops, so the SRAM clock pins are built into the
register tree by hand. Each SRAM has a clock buffer of its own beside its
clock pins, hung on the net of the register tree at which it switches
nearest the mean of the top's flops, so that its clock pins see a short
wire.

The tree builder also balances the tiles' clock pins and the clock gates
(its macro tree) against its own estimate of the register tree, which the
routed register tree overruns (by about 70 ps in r16). No sink can be made
earlier without a new tree, so a skew plan makes the early branches later:
after the tree and before its timing repair, chains of BUFx2 delay cells
go in front of the branches whose earliest sink comes more than 85 ps
before the latest, each as long as that branch's latest sink allows. The
stage plans the chains from its own tree, read at placement parasitics
(``flow/pkx_top/clock_balance.py``).

Routing moves the branches again (r17: up to 12 ps against the plan; r18:
two clock nets detoured by the detailed router, one SRAM clock pin 50 ps
late), so the Vt ECO stage balances the routed tree once more before it
mends the data paths: a tree cell takes another Vt flavour of the same
size and pins, which moves every sink below it by a few ps while every
wire stays as routed. The earliest sink's branch takes a slower flavour
at the highest cell where no sink below passes the routed tree's latest,
or the latest sink's branch a faster one, until the sinks lie within
95 ps; a swap stands only where the port registers stay near the core
flops' mean and the worst setup and hold slack keep their floors
(``flow/pkx_top/skew_eco.tcl``). Then a setup miss whose capture clock
can come later takes a slower flavour at the lowest tree cell above its
capture pin, under the same bounds, where the miss gains and the worst
setup slack does not fall.

Port budgets count from the mean clock arrival: pixels 450 ps input delay,
results 500 ps output delay (``m_axis_tready`` 500 ps input delay),
AXI4-Lite 1,100 ps in and out on ``s_axil_aclk``. In shift mode every port
has 4 ns in and out.

Power
-----

Static IR drop is within 3% per rail, 0.5% inside the tile and 2.5% at the
top. Each 64x256 macro counts 3.0 mW and each 64x64 macro 1.2 mW. The
activity comes from the testbench's sustained run at full pixel rate.

The tiles hold most of the cells, so the top's IR-drop run applies each
tile's own power from that workload at the tile's M6 supply pins, and the
run is not valid when any tile draws no current. Each rail has a 16 um
bump every 50 um in both directions, VSS offset from VDD by half a pitch
on the diagonal, and a bump feeds the grid only where M9 straps pass
under its pad. The M8 and M9 straps are 1.6 um wide at a 6 um pitch for a
VDD and VSS pair over the whole top. No signal uses those layers, and the
pitch puts two or three straps of each rail under every pad.

The SRAMs' supply rails are 96 nm wide M4 lines across the macro. Each SRAM
carries its own M5 straps at a 1.08 um pitch for a VDD and VSS pair, kept
0.24 um clear of the pin edges, so that no point of a rail is more than
0.5 um from a via. With only the core's M5 straps at 5.4 um over them, a
state macro read 1.7% of drop against the cells beside it.

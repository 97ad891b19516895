Arundo-PKX interface
====================

These notes give what is seen at the ports and registers of ``pkx_top`` and
``pkx_tile``. The function behind them is in the specification. All
outputs are driven from registers.

Top ports
---------

Clocks and resets
~~~~~~~~~~~~~~~~~

==================  ===  =====  =============================================
port                dir  width  description
==================  ===  =====  =============================================
``clk``             in   1      core clock, 1.0 GHz
``rst_n``           in   1      core reset, synchronous, active low, at least
                                16 ``clk`` cycles
``s_axil_aclk``     in   1      register clock, 500 MHz, rising edges aligned
                                with ``clk``
``s_axil_aresetn``  in   1      register reset, synchronous, active low, at
                                least 4 ``s_axil_aclk`` cycles
==================  ===  =====  =============================================

Pixel input (``clk``)
~~~~~~~~~~~~~~~~~~~~~

==================  ===  =====  =============================================
port                dir  width  description
==================  ===  =====  =============================================
``pix_valid``       in   1      beat valid; there is no ready
``pix_data``        in   320    32 pixels of 10 bits, column ``32g+n`` of
                                group ``g`` in ``pix_data[10n+9:10n]``
``pix_sop``         in   1      first beat of a profile
``pix_sor``         in   1      first beat of a row
``pix_eop``         in   1      last beat of a profile
==================  ===  =====  =============================================

Markers are read only on valid beats. A beat with ``pix_sop`` also carries
``pix_sor``. Groups arrive in order 0 to 63 within a row.

Result stream (``clk``)
~~~~~~~~~~~~~~~~~~~~~~~

==================  ===  =====  =============================================
port                dir  width  description
==================  ===  =====  =============================================
``m_axis_tvalid``   out  1      beat valid
``m_axis_tready``   in   1      consumer ready
``m_axis_tdata``    out  256    columns ``8b`` to ``8b+7`` of beat ``b``,
                                column ``8b+i`` in ``tdata[32i+31:32i]``
``m_axis_tlast``    out  1      beat 255 of a packet
``m_axis_tuser``    out  1      the beat is not valid data: the profile was
                                errored, or the beat missed its read
==================  ===  =====  =============================================

Each 32-bit result is ``{POSITION[15:0], AMP[7:0], WIDTH[7:0]}``, and zero
means that the column has no survivor. The stream follows AXI4-Stream: once
``tvalid`` is high, it and the beat stay unchanged until ``tready`` is high.
The consumer shares ``rst_n``. When a profile has a packet, ``tvalid``
rises with its first beat no later than at the 31st ``clk`` edge after the
edge that takes the beat ending the profile.

Register port (``s_axil_aclk``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The AXI4-Lite port has 8-bit addresses and 32-bit data: ``s_axil_awvalid``,
``awready``, ``awaddr[7:0]``, ``awprot[2:0]``, ``wvalid``, ``wready``,
``wdata[31:0]``, ``wstrb[3:0]``, ``bvalid``, ``bready``, ``bresp[1:0]``,
``arvalid``, ``arready``, ``araddr[7:0]``, ``arprot[2:0]``, ``rvalid``,
``rready``, ``rdata[31:0]`` and ``rresp[1:0]``, all with the ``s_axil_``
prefix. ``awprot`` and ``arprot`` are ignored, and so are address bits 1 and
0.

* A write is taken when both its address and its data are valid.
  ``awready`` and ``wready`` rise together for one cycle, in the cycle after
  the edge that samples both valid signals with no write response pending.
  ``bvalid`` rises in the cycle after the write is taken and stays high
  until ``bready``. One write is handled at a time.
* A read is taken when ``arvalid`` is high and no read response is pending.
  ``arready`` rises in the cycle after the edge that samples ``arvalid``
  with no read response pending, and ``rvalid`` in the cycle after the read
  is taken, high until ``rready``.
* The read and write channels work independently. A read whose address is
  taken after a write's ``bvalid`` has risen sees that write. For a read
  and a write of one register that overlap otherwise, the order is free.
* An unmapped address gives SLVERR (``2'b10``) with read data zero, and a
  write to a read-only register gives SLVERR and changes nothing. Every
  other access gives OKAY.

Scan
~~~~

==================  ===  =====  =============================================
port                dir  width  description
==================  ===  =====  =============================================
``scan_en``         in   1      shift enable; also the clock gates' test
                                enable
``scan_in``         in   78     chain inputs: 14 of the top, then 8 a tile
``scan_out``        out  78     chain outputs, in the same order
==================  ===  =====  =============================================

Until the chains are stitched ``scan_out`` is tied low.

Registers
---------

===========  ======  ======  ===========  ===================================
register     offset  access  reset        fields
===========  ======  ======  ===========  ===================================
ID           0x00    RO      0x504B5801   block identifier
CONFIG       0x04    RO      0x08000805   ``[7:0]`` W, ``[15:8]`` tiles,
                                          ``[31:16]`` columns
LIMITS       0x08    RW      0x60C01020   ``[7:0]`` THRESHOLD,
                                          ``[15:8]`` WIDTH_MIN,
                                          ``[23:16]`` WIDTH_MAX,
                                          ``[31:24]`` ASYM_MAX
STATUS       0x0C    RW1C    0x00000000   ``[0]`` PROTOCOL, ``[1]`` OVERRUN,
                                          ``[2]`` DROP
PROFILES     0x10    RO      0x00000000   ``[15:0]`` profiles ended
ERRORS       0x14    RO      0x00000000   ``[15:0]`` protocol errors
DROPS        0x18    RO      0x00000000   ``[15:0]`` profiles dropped
OVERRUNS     0x1C    RO      0x00000000   ``[15:0]`` packets with a missed beat
===========  ======  ======  ===========  ===================================

CONFIG gives W as built. LIMITS, in the units of the specification:
THRESHOLD in code units, WIDTH_MIN and WIDTH_MAX in 1/16 row, ASYM_MAX in
code units. Its reset value is a threshold of 32, widths from 1 to 12 rows
and an asymmetry of 96.

LIMITS takes ``wstrb`` byte by byte. STATUS clears the bits written as 1 in
byte 0 when ``wstrb[0]`` is set. The counters are 16 bits, wrap at 65,536
and read zero in bits 31 to 16. STATUS and the counters are in the core
domain: ``rst_n`` clears them, and a read during core reset returns zero.
A read taken three or more ``clk`` cycles after the edge that takes a beat
sees in STATUS and the counters the protocol errors and the profile end that
the beat causes, and four or more cycles after it the drop. LIMITS is in the
register domain, and ``s_axil_aresetn`` returns it to its reset value.

Where requests meet
-------------------

===================================  ==========================================
case                                 outcome
===================================  ==========================================
drain and lanes on a state read      The lanes always win. The drain reads each
port                                 result beat in the cycles left free, at
                                     least four cycles and at most seven beats
                                     before the beat is transferred. A pixel
                                     beat of group g in row W-1 or later of a
                                     profile writes the state of g at the 22nd
                                     ``clk`` edge after the edge that takes it.
                                     A result beat whose read loses to a lane
                                     read, or is at or after any later
                                     profile's first write of its group, is
                                     sent as zeros with ``tuser``. A beat of a
                                     group that no window of the profile wrote
                                     is sent as zeros without ``tuser``, or
                                     with ``tuser`` when the profile is
                                     errored, and its read is never lost or
                                     late.
                                     STATUS.OVERRUN and OVERRUNS count a lost
                                     or late read when it returns, which can be
                                     up to seven beats before that beat is
                                     transferred. An errored profile's packet
                                     also counts in OVERRUNS when one of its
                                     reads is lost or late.
LIMITS write and a profile's first   The profile uses the whole old or the
center row                           whole new value, never a mix. A write
                                     whose ``bvalid`` rises before beat 0 of
                                     row W-1 is accepted applies to the
                                     profile. One whose ``bvalid`` rises 64 or
                                     more cycles after it applies to the next
                                     profile. In between the order is free. A
                                     register reset counts here as a write of
                                     the reset value whose ``bvalid`` rises at
                                     the first ``s_axil_aclk`` edge that
                                     samples ``s_axil_aresetn`` low.
write-one-to-clear and a new event   The event wins: the bit stays set.
in the same core cycle
profile end while a packet is        The profile is dropped (DROP, DROPS). It
pending                              is sent if its ``pix_eop`` is accepted
                                     after the pending packet's last beat, and
                                     dropped if it comes 16 or more cycles
                                     before that beat. In between the order is
                                     free.
``pix_sop`` inside an open profile   The open profile ends errored; the beat
                                     starts the next profile.
``rst_n`` during a packet            The packet ends without ``tlast``;
                                     ``m_axis_tvalid`` is low from the cycle
                                     after the first ``clk`` edge that samples
                                     ``rst_n`` low.
``rst_n`` during a profile           The profile is abandoned with no packet.
                                     After release the input is ignored up to
                                     the next ``pix_sop``.
``s_axil_aresetn`` during a          The ready and valid outputs are low from
transfer                             the cycle after the first ``s_axil_aclk``
                                     edge that samples ``s_axil_aresetn`` low.
                                     The transfer is abandoned with no
                                     response. A write taken at or before that
                                     edge has taken effect, a
                                     write-one-to-clear included, except that
                                     LIMITS then returns to its reset value.
first cycle after a reset            A pixel beat presented at the first
                                     ``clk`` edge that samples ``rst_n`` high
                                     is taken. An AXI4-Lite request presented
                                     at the first ``s_axil_aclk`` edge that
                                     samples ``s_axil_aresetn`` high is taken
                                     with its usual latency.
===================================  ==========================================

Tile ports
----------

All tile ports are on ``clk``. Inputs are driven from spine registers and
outputs come from tile registers.

====================  ===  ======  ==========================================
port                  dir  width   description
====================  ===  ======  ==========================================
``clk``               in   1       core clock
``rst_n``             in   1       core reset from the spine, active low
``win_valid``         in   1       window valid
``win_first``         in   1       window of the profile's first center row
``win_tag``           in   1       profile tag
``win_group``         in   6       group of the window
``win_row``           in   10      center row
``win_data``          in   32W     codes: lane ``l``, row slot ``i`` (0 the
                                   oldest, ``k = i-h``) in
                                   ``win_data[8(4i+l)+7:8(4i+l)]``
``st_rd_valid``       out  1       state read request
``st_rd_group``       out  6       group to read
``st_rd_data``        in   128     stored words, on the port three cycles
                                   after the request (the tile registers
                                   them in the fourth), lane ``l`` in
                                   ``st_rd_data[32l+31:32l]``
``st_wr_valid``       out  1       state write request
``st_wr_group``       out  6       group to write
``st_wr_tag``         out  1       profile tag of the write
``st_wr_data``        out  128     new words, lane ``l`` in
                                   ``st_wr_data[32l+31:32l]``
``cfg_limits``        in   32      the profile's LIMITS copy, held by the
                                   spine
``scan_en``           in   1       shift enable
``scan_in``           in   8       chain inputs
``scan_out``          out  8       chain outputs, tied low until stitching
====================  ===  ======  ==========================================

Every valid window gives exactly one write request. A window on ``win_*``
in cycle 0 has its read request on ``st_rd_*`` in cycle 11 and its write
request on ``st_wr_*`` in cycle 16. A window with ``win_first`` issues no
read request. ``cfg_limits`` must hold the profile's copy from its first
window until its last window has left the tile, 16 cycles later.

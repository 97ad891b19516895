r20: skew swaps in the Vt ECO stage, on r17's routed top
========================================================

r20 tried the skew swaps of ``flow/pkx_top/skew_eco.tcl`` (sourced by the
Vt ECO stage, ``flow/pkx_top/vt_eco.tcl``) on r17's routed top
(``5_route.odb`` of r17, the tile of r16), in scratch folders: the Vt ECO
stage, the final stage and the GDS stream by hand, then ``make
check-flat-timing`` and ``signoff run signoff/pkx_top.toml`` on that
build. Nothing before the Vt ECO stage ran again.

Why
---

r17 read 108.5 ps of flat skew (472.0 to 580.5 ps) with the skew plan, and
r18's second plan showed that a plan made before routing can't foresee
what the detailed router does to the clock nets (r18 record, in
``r17_top_skew_plan.rst``). The routed tree's cells can still be moved
without routing: a tree buffer, clock gate or delay cell takes another Vt
flavour of the same size and pins, as the Vt ECO does for data cells. At
SS a BUFx16f tree buffer reads about 4 to 10 ps slower in LVT than in
SLVT and 8 to 17 ps slower again in RVT, depending on its load.

First try (not kept)
--------------------

10 swaps took the sinks from 472.0 to 580.5 ps to 486.2 to 580.4 ps
(94.2 ps) in the stage's own reading; flat timing agreed to 0.1 ps, but
read hold at FF **-0.3 ps** (r17 +4.1 ps) at
``u_spine_column_2.r[254]$_DFF_P_/D``, from ``u_tile_5/st_wr_data[126]``.
Two swaps of ``skew_delay_0_0`` (SLVT to LVT to RVT) had moved that flop
4.4 ps later at FF. At the top, with the tile's fast view, the same path
read +10.8 ps: the view reads the tile's clock to output about 10 ps
slower than flat timing does (flat: 314.3 ps of clock to the tile's flop
and 63.2 ps to the top's D pin; top: 197.2 ps to the tile's clock pin and
190.6 ps of arc). The Vt ECO's hold pass can't mend such a path, since no
top cell lies on it.

Second try (committed, 61ad129)
-------------------------------

A swap now also has to keep hold at every flop below the cell that a tile
output drives straight (555 flops) at 15 ps in the top's reading, or at
what it was. The stage made 11 swaps and refused 9:

=====================================  ===========  ==================================
cell                                   flavours     earliest sink, before to after (ps)
=====================================  ===========  ==================================
``clkbuf_port_6``                      SL, L, R     ``u_feeder.beat_codes[49]`` 472.0 to 498.3
``clkbuf_port_5``                      SL, L, R     ``u_feeder.beat_codes[43]`` 472.7 to 498.8
``clkbuf_2_1_0_clk_regs``              SL, L        ``u_feeder.window_newest[1]`` 477.3 to 481.0
``skew_delay_4_0``                     L, R         ``u_feeder.window_newest[1]`` 481.0 to 489.5
``clkbuf_3_5_0_clk_regs``              SL, L, R     ``u_spine_column_3.drain_data[134]`` 480.8 to 493.3
``clkbuf_5_18_0_clk_regs``             SL, L        ``u_spine_column_2.r[175]`` 481.9 to 488.8
``clkbuf_port_1``                      SL, L        ``u_feeder.r[419]`` 484.4 to 494.6
``clkbuf_3_2_0_clk_regs``              SL, L        ``u_spine_column_1.r[535]`` 485.0 to 488.9
=====================================  ===========  ==================================

The refusals were eight cells above tile-fed flops of spine columns 2 and 3
(hold 13.3 to 14.1 ps against 15 ps) and one that would have put a sink
at 581.1 ps. In the stage's reading the sinks then lay from 486.0 to
580.4 ps (94.5 ps), and the port registers at most 31.9 ps from the core
flops' mean (45.2 ps before; sign-off reads this from its own mean, 39.9
ps on r17). The data swaps that follow made 7 swaps, as on r17: setup
+18.2 ps, hold +4.2 ps in the stage's reading. The stage took about 15
minutes (r17's Vt ECO 153 s).

``make check-flat-timing`` on that build (every item passes):

======================  ==========================  =========================
item                    r20                         r17
======================  ==========================  =========================
setup, func SS          +9.5 ps                     +10.2 ps
hold, func SS           +15.2 ps                    +15.0 ps
setup, func FF          +161.5 ps                   +158.7 ps
hold, func FF           +4.2 ps                     +4.1 ps
hold, shift SS          +24.9 ps                    +36.4 ps
hold, shift FF          +4.2 ps                     +4.1 ps
insertion               580.4 ps                    580.5 ps
skew                    **94.5 ps** (486.0 to       108.5 ps (472.0 to
                        580.4 ps, mean 525.9 ps)    580.5 ps)
======================  ==========================  =========================

DR-9's budget for the top's own sinks (within 35 ps of the tiles' mean,
527.2 ps, read from the flat check's sink list): 8,122 of the top's 8,466
flops and SRAM pins (r17 7,591), the rest from 41.2 ps before that mean
to 53.2 ps after (r17 55.2 and 53.3 ps), so that item is still not met.

``signoff run signoff/pkx_top.toml -j 8`` on that build, from a checkout
of commit f857eac (the tile's run of r17's build for the levels check):
**SIGNOFF PASS, 29 checks**, 3,289 s in all (drc the longest). Against r17:

======================  ==========================  =========================
item                    r20                         r17
======================  ==========================  =========================
setup, SS               +16.2 ps                    +16.3 ps
hold, SS / TT / FF      +14.1 / +21.1 / +5.4 ps     +9.7 / +23.3 / +5.3 ps
port skew, func         28.5 / 31.2 / 35.0 ps       39.9 / 32.5 / 35.7 ps
(SS / TT / FF)          (``u_drain.r[59]``, SS)
clock slew, TT          41.4 ps                     41.4 ps
IR drop                 2.07%                       2.07% (VSS)
power, TT               318.4 mW                    318.4 mW
======================  ==========================  =========================

r20 itself is not a release: it stands on r17's build, whose clock stage
stamp was rewritten by hand (r17 record). The clean rebuild of r19 takes
the same stage.

Limits of the method
--------------------

* The stage re-reads only the sinks below a swapped cell; the others move
  by a fraction of a ps through the cell's input pin, and its closing
  reading covers every sink.
* A swap makes a branch later or earlier by one flavour step (4 to 17 ps
  here); it can't add more delay than the RVT flavours of a branch's
  cells give.
* The tile's insertion comes from r16's flat reading (184 to 206 ps at
  32 ps of pin slew), as in the skew plan; on r20 the stage and flat
  timing agreed within 0.1 ps.

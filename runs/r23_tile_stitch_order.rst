r23: the tile with the scan stitch's new tie order
====================================================

Commit 05fc5b0 makes the scan stitch remove the old tie cells in the
order of their database ids. The tile's stitch stage reads that script,
so r23 rebuilt the tile from ``3_3_stitch`` on at commit c687bd8, in a
scratch clone whose build held r19's tile up to ``3_place`` (those stages
read nothing that changed, and r16 and r19 gave them byte for byte).
``make tile-final-views`` ran at 8 threads, 2,299 s beside other runs.
The tile's sign-off then ran inside r24's ``make signoff``.

Cause and result
----------------

The stitch sorted tie nets and cells as object handles, whose text is a
memory address. On the top that order changed from run to run (r16
against r19: every location and connection of ``3_1_gplace.odb`` equal,
the database slots of the shift enable's bin buffers different), and
every later stage followed. On the tile the old order had repeated
(r10, r16, r19), but it is not the id order: ``chains.tsv`` is the same,
``3_3_stitch.odb`` and every later database differ from r19's, and so do
the timing views. The abstract LEF is byte for byte r19's.

======================  ================  ================
figure (tile)           r16 and r19       r23
======================  ================  ================
setup, SS               +65.8 ps          +63.1 ps
hold, SS / TT / FF      +37.1 / +26.0 /   +38.0 / +25.8 /
                        +9.5 ps           +11.2 ps
global route            no overflow       no overflow, setup +51.5 ps
detailed route          0 violations      0 violations (1,931 s)
sign-off                SIGNOFF PASS, 26  SIGNOFF PASS, 26 checks, die
                        checks            area goal among them
power, TT               17.7 mW           17.7 mW
======================  ================  ================

The tile of r23 is the tile that a clean build at c687bd8 or later gives,
and r24 builds the top on it.

The kit's extra DRC rules
=========================

The whole sign-off runs the kit's main DRC rules only, because the
sign-off command leaves the extra rules out of a design of over 10,000
cells, at a release too. To know what they find, they were run on their
own, with a copy of the sign-off configuration in the build folder that
differs only in ``[decks] extra_rules = true``::

   signoff run build/extra/zapateado_dec.toml --only drc --out build/signoff/drc_extra1
   signoff run build/extra/zapateado_dec_r8.toml --only drc --out build/signoff/drc_extra2
   signoff run build/extra/zapateado_dec_r11.toml --only drc --out build/signoff/drc_extra_r11
   signoff run build/extra/zapateado_dec_r12.toml --only drc --out build/signoff/drc_extra_r12
   signoff run build/extra/zapateado_dec_r13.toml --only drc --out build/signoff/drc_extra_r13
   signoff run build/extra/zapateado_dec.toml --only drc --out build/signoff/extra14

The first run read the GDS of the layout signed off at 8d76d0c, the second
a copy of the final GDS of the layout of 6b6e333. The fresh-clone sign-off
of 11400aa rebuilt that GDS with the same SHA-256 (632a6e107cf1c393...),
which is the GDS of release 1.0. The third run read a copy of the GDS of
release 1.1 (SHA-256 e3ceb23bf219..., the same in both fresh-clone runs of
release 1.1) and took 4,864 s beside those runs. The fourth read a copy of
the GDS of release 1.2 (SHA-256 65b8bf9fe6a7..., the same in the working
copy's layout and the fresh-clone run of 8df4290) and took 4,551 s beside
that run. The fifth read a copy of the GDS of release 1.3 (SHA-256
4dd7a8803cff..., the same in the working copy's layout and the fresh-clone
run of dee69aa) and took 3,289 s beside that run. The sixth read the GDS
of release 1.4 in the working copy (SHA-256 4a51f610d3a8..., the same in
the fresh-clone runs of 2d0499b and 0821e16) and took 3,414 s beside
them.

Results
-------

=====================  =====================  =====================  ==============
Run                    GDS                    Rules run              Markers
=====================  =====================  =====================  ==============
layout4 (main rules)   6b6e333                590                    0
drc_extra1             8d76d0c                862                    0
drc_extra2             6b6e333                862                    0
drc_extra_r11          release 1.1            862                    0
drc_extra_r12          release 1.2            862                    0
drc_extra_r13          release 1.3            862                    0
extra14                release 1.4            862                    0
=====================  =====================  =====================  ==============

The extra rules are the 272 rules that the run with them adds to the 590
main ones. drc_extra1 took 3,634 s, against about 1,100 s for the main
rules alone, and drc_extra2 took 4,522 s beside other runs; the extra rules
ran in six parts on one core each. No rule is flagged, so none needs a fix
or a reason. drc_extra2 printed::

   PASS  drc          3 of 3 items passed, 4522 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_1024x64_c2_bm_bist, RM_IHPSG13_1P_512x64_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
           note: density was not checked

What was not checked
--------------------

The density rules were not run, since the block has no metal fill; the
chip's fill is expected to meet them (Integration notes, Metal fill and
antennas). The SRAMs are black boxes in these runs as in the whole
sign-off.

Release 1.5
-----------

The same run on the GDS of release 1.5 in the working copy (SHA-256
84606ade7bb8..., the same in the fresh-clone runs of 9c39bd0 and
17be0f8)::

   signoff run build/extra/zapateado_dec.toml --only drc --out build/signoff/extra15

ran the 862 rules in 1,340 s beside those runs and found no marker::

   PASS  drc          3 of 3 items passed, 1340 s

The memories stay black boxes, and density was not checked.

Release 1.6
-----------

The same run on the GDS of release 1.6 in the working copy (SHA-256
3fabd99a3358..., the same in the fresh-clone runs of 858c487 and
065cfbd), with the configuration's layout paths now naming the two-lane
build::

   signoff run build/extra/zapateado_dec.toml --only drc --out build/signoff/extra16

ran the 862 rules in 1,288 s beside those runs and found no marker::

   PASS  drc          3 of 3 items passed, 1288 s

The memories stay black boxes, and density was not checked.

Release 1.7
-----------

The same run on the filled GDS of release 1.7 in the working copy
(SHA-256 cbb78a4eb4c5..., the same in the fresh-clone run of 81613b6),
with ``extra_rules = true`` and ``density = false`` in the copy, since the
whole sign-off runs the density rules::

   signoff run build/extra/zapateado_dec.toml --only drc --out build/signoff/extra17

ran the 862 rules in 1,729 s beside the release runs and found no marker
on the fill or elsewhere (``drc_violations`` 0, the items ``deck``,
``gds/wires`` and ``gds/cells`` passed). The check itself read FAIL, for
one item only: the pending row of TM2.c had nothing under it, because
that copy left the density rules out::

   FAIL  drc          3 of 4 items passed, 1729 s
           fail pending/rule/TM2.c: nothing fails under the pending row zapateado_dec:drc:rule/TM2.c: remove the row

The memories stay black boxes.

Release 1.9
-----------

The same run on the filled GDS of release 1.9 in the working copy
(SHA-256 f1196bba45c4..., the same in the fresh-clone run of a8a8e41),
with a copy of the configuration whose only deck file sets
``extra_rules = true`` (the block variant's decks with the extra rules)::

   signoff run build/extra/zapateado_dec.toml --only drc --out build/signoff/drc_extra19

ran the 862 rules in 1,475 s beside the release runs and found no marker
(``drc_violations`` 0, the items ``deck``, ``gds/wires`` and ``gds/cells``
passed)::

   PASS  drc          3 of 3 items passed, 1475 s
           note: density was not checked

The memories stay black boxes.

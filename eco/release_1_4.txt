# Release 1.4 (501b0fe) as laid out again by make base BASE_RELEASE=1_4 (gds THREADS=8) from its commit's
# tree: its DEF and GDS equal those of the release run (runs/release_1_4.rst, f6921f6fcc1d... and
# 4a51f610d3a8...). The digests of its results and the flow's final figures; check_base.py compares a
# rebuilt release 1.4 with it.
sha256 final.def f6921f6fcc1d26ad8ed91d9b2e94f02415f68f60b61d7d36308d9668714e3245
sha256 final.v ecb879f0915f6c9a95405502ceeb37034afd3792afb2a00f70d494aedf35145b
sha256 final.spef 1aea2f70d56fd75fac5d853337f9249dffb9aebb1c18c0ac463857b9abc55c2b
sha256 final.gds 4a51f610d3a8d166778e99eea85f7987e78a280b2cdba8c549067a17b52ace90
figure slow setup wns 1.440 tns 0.000
figure slow hold wns 0.229 tns 0.000
figure fast setup wns 3.693 tns 0.000
figure fast hold wns 0.061 tns 0.000
figure cells 46270 area 805799

# Release 1.6 (1b9a977) as laid out again by make base BASE_RELEASE=1_6 (gds THREADS=8) from its commit's
# tree: its DEF and GDS equal those of the release run (runs/release_1_6.rst, 9e92a22bedf7... and
# 3fabd99a3358...). The digests of its results and the flow's final figures; check_base.py compares a
# rebuilt release 1.6 with it.
sha256 final.def 9e92a22bedf74ee3f5ab22fe56666b57e09ce20360adb98b6977aab96362be57
sha256 final.v 70b982eada7568c5b1653912dd3879b34f607fd8d7732987da4db45ca3ac0958
sha256 final.spef 72f2186834b6c6e29295c3d1cf06d3ae4fe6226ba3eedf2a46bea1a08a964eea
sha256 final.gds 3fabd99a3358c1bbab1ac2370baa2b26cd500fdc4c9741e1dc6e20f93383e54d
figure slow setup wns 1.622 tns 0.000
figure slow hold wns 0.214 tns 0.000
figure fast setup wns 3.685 tns 0.000
figure fast hold wns 0.062 tns 0.000
figure cells 43489 area 772867

# Release 1.5 (2afb999) as laid out again by make base BASE_RELEASE=1_5 (gds THREADS=8) from its commit's
# tree: its DEF and GDS equal those of the release run (runs/release_1_5.rst, 64d3fc15ff2b... and
# 84606ade7bb8...). The digests of its results and the flow's final figures; check_base.py compares a
# rebuilt release 1.5 with it.
sha256 final.def 64d3fc15ff2bb9db4bdcb4ab83328b3d41e14cf89c103f5d07889538e635ca06
sha256 final.v a3c5a3f8ac11c0002ee3f7a100d97b6dd435cacb9173f25359ff506fe197f0eb
sha256 final.spef 2f5db5e7edb53a93c7b38d8d0e10299bf7c0ad731c83222508356b209e237fac
sha256 final.gds 84606ade7bb83cbe8765a84996bb1de51af151158ffa2043ce8b61d90e972b9b
figure slow setup wns 0.801 tns 0.000
figure slow hold wns 0.148 tns 0.000
figure fast setup wns 3.661 tns 0.000
figure fast hold wns 0.048 tns 0.000
figure cells 51082 area 860770

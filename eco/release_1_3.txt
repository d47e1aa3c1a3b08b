# Release 1.3 (39de269) as laid out by make signoff THREADS=8 on fresh clones of dee69aa and 39de269
# (runs/release_1_3.rst), which gave the same layout: the digests of its results and the flow's final
# figures. check_base.py compares a rebuilt release 1.3 with it.
sha256 final.def 5784e6b121aebd20a27ab70a1b896dffe515d2c879c888fd5f3533fc5680d56e
sha256 final.v 82e44a45468db2cf35225fad1c2a5a7b25eaa6ebe07054a06aeeea7a1573a576
sha256 final.spef e88f430ffd6bae37f0ff2d18342210881df44ef6d6b1bc6e76fccf4360c93a68
sha256 final.gds 4dd7a8803cff206f36c86478d13e31863ee5abd2afc0ef7e90e9d2fb6caeb928
figure slow setup wns 1.514 tns 0.000
figure slow hold wns 0.159 tns 0.000
figure fast setup wns 3.624 tns 0.000
figure fast hold wns 0.054 tns 0.000
figure cells 46025 area 802498

# Release 1.0 (b5035a1) as laid out by its own make signoff THREADS=8 on a fresh clone
# (runs/release_1_0.rst): the digests of its results and the flow's final figures.
# Copied from that run's build folder; check_base.py compares a rebuilt release 1.0 with it.
sha256 final.def 364edc08e31b6ea972d594a7a8b0cc863c5ee3dc5601ea36360dd39966f7f748
sha256 final.v cb369410168b2374d2aacbbdf0cfa62fa783bdd15538ef65e4cef55ca070357c
sha256 final.spef 56d11bd8edd560d00973ea300da7a22d292e5c1cfacea43513261e5be20f3445
sha256 final.gds 632a6e107cf1c393e412a21cc05e932fd9fbbfad2ca446eb9e3ef96f472b783d
figure slow setup wns 1.421 tns 0.000
figure slow hold wns 0.093 tns 0.000
figure fast setup wns 3.688 tns 0.000
figure fast hold wns 0.072 tns 0.000
figure cells 41187 area 697510

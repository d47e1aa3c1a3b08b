# Decks of the die-level density rules: the block's decks with the kit's density rules on the filled GDS.
# make signoff runs this variant with --only drc. TM2.c stays open here: TopMetal2 is the chip's.
[decks]
extra_rules = false
density = true

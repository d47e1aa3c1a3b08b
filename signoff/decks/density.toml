# Decks of the density variant: the block's main rules with the kit's density rules added. make signoff
# runs it with --only drc beside the block run. TM2.c stays open here, because TopMetal2 is the chip's.
[decks]
extra_rules = false
density = true

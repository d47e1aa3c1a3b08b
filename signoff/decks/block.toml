# Decks of the block as delivered: the kit's main DRC rules and LVS on the filled GDS.
# A release of over 10,000 cells runs the main rules alone, so the extra rules, which run on one core,
# are left out here too.
[decks]
extra_rules = false

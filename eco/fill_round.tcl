# Trial of a metal-only change on the filled layout
#
# Two spare inverters of group g20 are chained onto the output of _28327_, the synthesized cell nearest
# to them, and the second one's output is left open. A spare inverter of group g40 takes the
# input port fe_bits[8], whose pin lies 11 um from the group, with its output left open, so
# that the round clears fill around a block port too. The function stays as it was, and the
# round takes fill out, routes and fills again as a real change would. Read by flow/eco.tcl.

eco_spare_in spare_g20_r1_inv_1_0/A _28327_/Y
eco_spare_out spare_g20_r1_inv_1_0/Y eco_fill_round
eco_spare_in spare_g20_r1_inv_1_1/A eco_fill_round
eco_spare_in spare_g40_r1_inv_1_0/A fe_bits[8]

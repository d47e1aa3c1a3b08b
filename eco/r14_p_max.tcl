# Release 1.4: P_MAX lowered from 2^30 to 3 x 2^26 (specification, Update)
#
# Stage 1 takes below[r] = P[r][r] < P_MAX for the six diagonal entries. Release 1.3's nand2b
# in front of u_rls.s1_p_below[r] gives b31 | ~b30. Its B pin now takes
# m = b30 | b29 | b28 | (b27 & b26) from three spare gates, so below[r] = b31 | ~m.
# Each group carries one a21oi and one a22oi, so it serves two rows; the a22oi
# takes b28 on both B pins. Read by flow/eco.tcl.

# Spare group and gates of each row: diagonal entry, group, and first or second gate set
set p_max_rows {
    0 0  g12 first
    1 6  g18 first
    2 11 g05 first
    3 15 g05 second
    4 18 g12 second
    5 20 g18 second
}

proc p_max_row {row entry group set} {
    set bit "u_rls.g_entry\[$entry\].s5_entry"
    foreach index {26 27 28 29 30} {
        set q($index) "$bit\[$index\]\$_DFF_P_/Q"
    }
    set below [eco_driver "u_rls.s1_p_below\[$row\]\$_DFF_PP0_/D"]
    set master [[[$::block findInst $below] getMaster] getName]
    if {$master ne "sg13g2_nand2b_1"} {
        error "row $row is driven by $below ($master), not by the nand2b of release 1.3"
    }

    # Group the low bits: ~((b27 & b26) | b28)
    if {$set eq "first"} {
        set low spare_${group}_r1_a21oi_1_5
        set high spare_${group}_r1_nor2_1_3
        set join spare_${group}_r1_nand2_1_2
        eco_spare_in $low/A1 $q(27)
        eco_spare_in $low/A2 $q(26)
        eco_spare_in $low/B1 $q(28)
    } else {
        set low spare_${group}_r1_a22oi_1_8
        set high spare_${group}_r1_nor2_1_13
        set join spare_${group}_r1_nand2_1_12
        eco_spare_in $low/A1 $q(27)
        eco_spare_in $low/A2 $q(26)
        eco_spare_in $low/B1 $q(28)
        eco_spare_in $low/B2 $q(28)
    }
    eco_spare_out $low/Y r14_p_max_low_$row

    # Group the high bits: ~(b30 | b29)
    eco_spare_in $high/A $q(30)
    eco_spare_in $high/B $q(29)
    eco_spare_out $high/Y r14_p_max_high_$row

    # Join them into m and feed the old gate
    eco_spare_in $join/A r14_p_max_low_$row
    eco_spare_in $join/B r14_p_max_high_$row
    eco_spare_out $join/Y r14_p_max_at_$row
    eco_move $below/B r14_p_max_at_$row
    puts "eco: row $row (P entry $entry) through group $group, $below/B moved to r14_p_max_at_$row"
}

foreach {row entry group set} $p_max_rows {
    p_max_row $row $entry $group $set
}

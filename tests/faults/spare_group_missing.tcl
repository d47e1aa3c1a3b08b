# One spare group is taken out of the placed layout, cells and tie nets.
set block [ord::get_db_block]
set nets {}
foreach net [$block getNets] {
    if {[string match "spare_g07_*" [$net getName]]} {
        $net setDoNotTouch 0
        lappend nets $net
    }
}
foreach inst [$block getInsts] {
    if {[string match "spare_g07_*" [$inst getName]]} {
        $inst setDoNotTouch 0
        odb::dbInst_destroy $inst
    }
}
foreach net $nets {
    odb::dbNet_destroy $net
}

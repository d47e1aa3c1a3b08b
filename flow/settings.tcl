# Flow settings

# Libraries, from the open flow's copy of the kit where it has one, as sign-off reads them
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set tech_lef     $platform_dir/lef/sg13g2_tech.lef
set cell_lef     $platform_dir/lef/sg13g2_stdcell.lef
set slow_libs    [list $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
set fast_libs    [list $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib]
set macro_masters {
    RM_IHPSG13_2P_256x32_c2_bm_bist
    RM_IHPSG13_1P_1024x64_c2_bm_bist
    RM_IHPSG13_1P_512x64_c2_bm_bist
}
set cell_gds     $platform_dir/gds/sg13g2_stdcell.gds
set layer_map    $platform_dir/sg13g2.map
set macro_lefs {}
set macro_gds {}
foreach master $macro_masters {
    set folder [expr {[file exists $platform_dir/lef/$master.lef] ? $platform_dir : $sram_dir}]
    lappend macro_lefs $folder/lef/$master.lef
    lappend macro_gds $folder/gds/$master.gds
    lappend slow_libs $folder/lib/${master}_slow_1p08V_125C.lib
    lappend fast_libs $folder/lib/${master}_fast_1p32V_m55C.lib
}
set rc_script    $platform_dir/setRC.tcl
set dont_use     {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1}

# Floorplan
set core_utilization  0.56
set frozen_die        {2457.12 1640.52}
set die_aspect        1.5
set core_margin       10.0
set site_name         CoreSite
set strip_gap         10.0
set macro_halo        20.0
set north_channel     40.0
set comb_gap          120.0
set weights_gap       120.0
set row_halo          5.0
set row_halo_y        2.5
set gcell_size        7.2
set pin_depth         0.3
set pin_edge_inset    0.8
set pin_hor_layer     Metal3
set pin_ver_layer     Metal2
set pin_pitch         3.36
set south_pin_pitch   5.76
# Cells are kept out of the channel mouths this far on each side of the memories' inner edge line
set mouth_depth       57.6

# Power grid
set rail_width        0.44
set rail_via_columns  2
set macro_strap_layer Metal5
set top_strap_layer   TopMetal1
set top_strap_width   4.0
set top_strap_pitch   80.0
set macro_strap_width 2.2
set macro_strap_pitch 20.0

# Spare cells (specification, section Floorplan, spare cells). A group is two abutted rows:
# the flip-flops with their tie cells, and the gates with theirs, each row with an antenna diode
# that a metal-only change can join to a long wire. Each tie cell drives the inputs of the cells
# next to it, at most spare_tie_fanout of them.
set spare_prefix      spare_
set spare_rows {
    {sg13g2_sdfrbpq_1 sg13g2_tielo sg13g2_tielo sg13g2_sdfrbpq_1 sg13g2_antennanp}
    {sg13g2_inv_1 sg13g2_inv_1 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_tielo sg13g2_a21oi_1 sg13g2_o21ai_1
     sg13g2_tielo sg13g2_a22oi_1 sg13g2_mux2_1 sg13g2_tielo sg13g2_xnor2_1 sg13g2_nand2_1 sg13g2_nor2_1
     sg13g2_tielo sg13g2_inv_1 sg13g2_inv_1 sg13g2_antennanp}
}
set spare_tie_cell    sg13g2_tielo
set spare_tie_fanout  7
# Groups stand on a diamond lattice: rows of groups spare_radius apart, groups twice that apart in a row,
# alternate rows shifted by spare_radius, so that no point is farther than spare_radius (Manhattan)
# from a lattice point. A point in a keep-out moves to the nearest legal place within half the radius.
set spare_radius      190.0
# The bound that the floorplan check holds, from the logic cells outside the macro channels to the nearest group
set spare_reach       200.0
# Groups the floorplan gives, held by the spare stage and the floorplan check
set spare_groups      57
# Gaps narrower than this between macros, or between a macro and the core edge, are macro channels, kept
# free of groups. The two 120 um gaps, which hold 3,275 logic cells, get groups outside their mouths.
set macro_channel_gap 100.0

# Placement
set signal_layers     Metal2-Metal5
set clock_layers      Metal2-Metal5
set place_density     0.50
# A net at 1.99 ns on the global routes read 2.54 ns once extracted, over its pin's limit of 2.51 ns
set slew_margin       30
# On global routes and extracted wires, which now carry sign-off's 1.12 times the capacitance, half the margin is
# enough. The full margin on the routes buffered the front-end inputs at the west edge one track over capacity.
set route_slew_margin 15
set cap_margin        20
set scan_chains       8
set scan_cells {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1  sg13g2_sdfrbp_1
    sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}
set lockup_cell       sg13g2_dllrq_1
set first_stage_pattern {*stage1_q*}
set tie_high_cell     sg13g2_tiehi

# Clock tree
# The trunk that runs every cycle drew 2.28 mW with sg13g2_buf_16 among the tree's buffers and 1.81 mW
# without it, at placement (runs/clock_tree_r12.rst). Only sg13g2_buf_4 left a skew of 441 ps. The root cell
# also heads the tree behind each of the 153 clock gates; with sg13g2_buf_8 there the two-lane layout drew
# 8.27 mW at sign-off where it drew 8.58 mW with sg13g2_buf_16 (runs/release_1_6.rst).
set clock_root_buffer     sg13g2_buf_8
set clock_buffers         {sg13g2_buf_4 sg13g2_buf_8}
set clock_fanout          8
set clock_max_skew        0.15
set memory_clock_buffer   sg13g2_buf_8
set memory_clock_advance  0.8
set memory_advance_window 0.15
set tap_trials            24
set port_skew_limit       0.3

# Repairs
# Every setup repair aims at 1.5 ns, the spare plan's 1.03 ns for a fix at the 200 um reach and 0.5 ns for the
# change's own routing, since the flow's corners now read the wires as sign-off does.
set setup_margin        1.5
set hold_margin         0.1
set shift_hold_margin   0.05
set route_hold_margin   0.05

# Routing
# Signals and clocks route on Metal2 to Metal5 and reach the Metal1 pins by vias. Nothing above Metal5 carries a signal.
# The adjustments are lighter than 0.65 and 0.5 on Metal2 and Metal3, which left 553 tracks over capacity at the memory channels.
# Release 1.5's canceller needs 16 % more wire; with 0.3 on Metal3 and 0.15 on Metal5 one to six gcell edges of its
# horizontal layers stayed one track over, whatever the placement density, and with 0.25 one edge at the TopMetal1
# strap column x = 1,460 um in two of four layouts of the final netlist (runs/release_1_5.rst).
set route_layers        Metal2-Metal5
set route_adjustments   {Metal2 0.4 Metal3 0.3 Metal4 0.15 Metal5 0.15}
set route_slack_floor   -0.1
set route_time_limit    3600
set antenna_cell        sg13g2_antennanp
set antenna_margin      30
# Decap fillers carry more Activ and Metal1 than plain ones and bring both to the kit's global density
# (specification, section Fill). They are placed after routing, where the router's Metal1 is only via landings.
set filler_cells        {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}

# Metal fill (specification, section Fill): the shapes and their spacing to other metal in the rules file,
# and the wider clearances here, in um
set fill_rules            [file join [file dirname [info script]] fill_rules.json]
set fill_net_name         FILL
set fill_signal_layers    {Metal2 Metal3 Metal4 Metal5}
set fill_clock_space      2.0
set fill_memory_pin_clear 3.0
set fill_spare_clear      2.0
# A metal-only change takes the fill out of the box around each touched net's pins, widened by this
set fill_eco_clear        10.0
set rcx_rules           $platform_dir/rcx_patterns.rules
# The kit's rules are nominal. Sign-off reads the slow corner with 1.12 times their capacitance and the fast one
# with 0.88, the spread of the kit's other rule sets, and each cut at the technology LEF's resistance (20 ohm on
# Via1 to Via4), where the platform's wire script sets 2 ohm. The flow's estimates and extractions take the same.
set rc_corner_scales    {slow 1.12 fast 0.88}
# With the decap fillers and the fill in place, the router's earlier engine reads 1.6 % more capacitance than
# sign-off's extraction of the same layout (546.6 against 538.2 pF), where unfilled the two agreed to 0.1 %.
# The final extraction takes the sign-off's total (runs/release_1_7.rst).
set final_rc_correction 0.9846

# Synthesis of zapateado_dec

set top        $::env(DESIGN_TOP)
set out_dir    $::env(SYNTH_OUT)
set std_lib    $::env(LIB_SLOW)
set macro_libs $::env(MACRO_LIBS_SLOW)

# Read the libraries, standard cells first for the units
read_liberty -dont_use $::env(DONT_USE_CELLS) $std_lib
foreach lib $macro_libs {
    read_liberty $lib
}
read_lef -tech $::env(TECH_LEF)
set_thread_count $::env(SYNTH_THREADS)

# Keep every register of the RTL under its own name
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# Read the RTL with the lane count of this build
read_rtl -top $top -parameter MUL_LANES=$::env(MUL_LANES) {*}$::env(RTL_FILES)
link_design $top

# Constrain for the functional mode
read_sdc -read_dir $::env(SDC_INCLUDE_DIR) $::env(SYNTH_SDC)

synthesize -effort high -stages $out_dir/stages
report_results
stat -flat
write_netlist -flat $out_dir/synth.v

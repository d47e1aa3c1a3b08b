# zapateado_dec functional mode

# Clocks
create_clock -name clk -period 9.765625 [get_ports clk]
create_clock -name pclk -period 40.0 [get_ports pclk]
set_clock_uncertainty -setup 0.3 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Functional mode holds the test pins low, so the reset synchronizers and the scan muxes are out of every path.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_load 0.010 [all_inputs]

# Transition limit
# The slow library is characterized for input slews up to 2.5074 ns, with its next table point at 1.263 ns.
# Every net is held to that point, so that no gate is driven in the widest step of its tables, where an edge of
# 1.65 ns on the worst path of release 1.5 added 1.43 ns to a single nand4 stage.
set_max_transition 1.263 [current_design]

# Port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set clk_ports  [at_mean_arrival clk]
set pclk_ports [at_mean_arrival pclk]

# Front end
set fe_inputs [get_ports {fe_bits[*] fe_bits_valid fe_bits_beat[*] fe_imp_data[*] fe_imp_chan[*] fe_imp_valid}]
set_input_delay {*}$clk_ports -max 3.9 $fe_inputs
set_input_delay {*}$clk_ports -min 0.0 $fe_inputs
set_output_delay {*}$clk_ports -max 3.9 [get_ports fe_imp_ready]
set_output_delay {*}$clk_ports -min 0.0 [get_ports fe_imp_ready]

# Sample port
set_input_delay {*}$clk_ports -max 4.9 [get_ports m_axis_tready]
set_input_delay {*}$clk_ports -min 0.0 [get_ports m_axis_tready]
set_output_delay {*}$clk_ports -max 4.9 [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast}]
set_output_delay {*}$clk_ports -min 0.0 [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast}]

# APB
set apb_inputs [get_ports {paddr[*] psel penable pwrite pwdata[*]}]
set apb_outputs [get_ports {prdata[*] pready pslverr}]
set_input_delay {*}$pclk_ports -max 18.0 $apb_inputs
set_input_delay {*}$pclk_ports -min 0.0 $apb_inputs
set_output_delay {*}$pclk_ports -max 18.0 $apb_outputs
set_output_delay {*}$pclk_ports -min 0.0 $apb_outputs

# Test ports, a fifth of the clk period; the last chain ends in the pclk segment
set test_budget [expr {0.2 * 9.765625}]
set_input_delay {*}$clk_ports -max $test_budget [get_ports {scan_in[*] scan_en test_mode}]
set_input_delay {*}$clk_ports -min 0.0 [get_ports {scan_in[*] scan_en test_mode}]
set_output_delay {*}$clk_ports -max $test_budget [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$clk_ports -min 0.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$pclk_ports -max [expr {0.2 * 40.0}] [get_ports {scan_out[7]}]
set_output_delay {*}$pclk_ports -min 0.0 [get_ports {scan_out[7]}]

# Resets
# rst_n and presetn are asynchronous and reach only the first stages of their reset synchronizers. Bound the wire so that the release lands within one period.
set_max_delay 9.765625 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 40.0 -ignore_clock_latency -from [get_ports presetn]
set_false_path -hold -from [get_ports presetn]

# Crossings between clk and pclk
set first_stages [get_pins {u_apb.u_sync_*.stage1_q*/D}]
# The APB request, its acknowledge and the ready flag cross in two-flop synchronizers, so only the skew between the launching flop and the first stage matters.
set_max_delay 9.765625 -ignore_clock_latency -to $first_stages
set_false_path -hold -to $first_stages
# The held address, direction and write data load only at a launch and stay still until the acknowledge has crossed back, and no reset changes them, so they need only arrive within one clk period.
set held_request [get_cells {u_apb.hold_addr* u_apb.hold_wdata* u_apb.hold_write*}]
set_max_delay 9.765625 -ignore_clock_latency -from $held_request -to [get_clocks clk]
set_false_path -hold -from $held_request -to [get_clocks clk]
# The held read data and the drop flag change only where ack rises, never by a reset, and the pclk side reads them only while the synchronized ack is high.
set held_read [get_cells {u_apb.read_data* u_apb.drop*}]
set_max_delay 9.765625 -ignore_clock_latency -from $held_read -to [get_clocks pclk]
set_false_path -hold -from $held_read -to [get_clocks pclk]

# Scan lockup latch
# The latch passes data only while scan_en is high, never in this mode, but its path into the pclk segment is still a crossing. Bound it like the others.
set lockup [get_cells -quiet u_scan_lockup]
if {[llength $lockup]} {
    set_max_delay 9.765625 -ignore_clock_latency -from $lockup -to [get_clocks pclk]
    set_false_path -hold -from $lockup -to [get_clocks pclk]
}

# zapateado_dec scan shift mode

# Clocks
# The tester drives clk and pclk from one 20 MHz source in this mode, so the two clocks are timed together.
create_clock -name clk -period 50.0 [get_ports clk]
create_clock -name pclk -period 50.0 [get_ports pclk]
set_clock_uncertainty -setup 0.3 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Shift mode holds test_mode and scan_en high, so the resets come straight from the pins and every flop shifts.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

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
set budget [expr {0.2 * 50.0}]

# Ports on pclk
set apb_inputs  [get_ports {paddr[*] psel penable pwrite pwdata[*] presetn}]
set apb_outputs [get_ports {prdata[*] pready pslverr scan_out[7]}]
set_input_delay {*}$pclk_ports -max $budget $apb_inputs
set_input_delay {*}$pclk_ports -min 0.0 $apb_inputs
set_output_delay {*}$pclk_ports -max $budget $apb_outputs
set_output_delay {*}$pclk_ports -min 0.0 $apb_outputs

# Ports on clk
set clk_inputs [get_ports {rst_n test_mode scan_en scan_in[*] fe_bits[*] fe_bits_valid fe_bits_beat[*] fe_imp_data[*] fe_imp_chan[*] fe_imp_valid m_axis_tready}]
set clk_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] fe_imp_ready m_axis_tdata[*] m_axis_tvalid m_axis_tlast}]
set_input_delay {*}$clk_ports -max $budget $clk_inputs
set_input_delay {*}$clk_ports -min 0.0 $clk_inputs
set_output_delay {*}$clk_ports -max $budget $clk_outputs
set_output_delay {*}$clk_ports -min 0.0 $clk_outputs

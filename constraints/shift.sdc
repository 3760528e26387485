# times in ps, capacitances in fF
set_cmd_units -time ps -capacitance fF

# clocks, both at the 100 MHz shift rate
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

create_clock -name hclk -period 10000 [get_ports hclk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# test controls
# shift mode: scan enable on, and test_mode holding the reset synchronizers' asynchronous clear off, so
# that rst_n and hrst_n reach no register and each domain's reset comes from its scan-loaded plain stages
set_case_analysis 1 [get_ports {scan_en test_mode}]

# variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# the macros have a typical view only, so they take a wider derate
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram*]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set hclk_outside [at_mean_arrival hclk]

# every port keeps 3 ns of the shift period outside the block
set clk_inputs [get_ports {tone_valid tone_data[*] tone_symbol[*] tone_index[*] report_ready scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set clk_outputs [get_ports {tone_ready report_valid report_data[*] report_last scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set hclk_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hwdata[*] ahb_hready scan_in[7]}]
set hclk_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*] irq scan_out[7]}]

set_input_delay {*}$clk_outside -max 3000 $clk_inputs
set_input_delay {*}$clk_outside -min 0 $clk_inputs
set_output_delay {*}$clk_outside -max 3000 $clk_outputs
set_output_delay {*}$clk_outside -min 0 $clk_outputs

set_input_delay {*}$hclk_outside -max 3000 $hclk_inputs
set_input_delay {*}$hclk_outside -min 0 $hclk_inputs
set_output_delay {*}$hclk_outside -max 3000 $hclk_outputs
set_output_delay {*}$hclk_outside -min 0 $hclk_outputs

# scan_en and test_mode reach registers of both clocks
set test_inputs [get_ports {scan_en test_mode}]
set_input_delay {*}$clk_outside -max 3000 $test_inputs
set_input_delay {*}$clk_outside -min 0 $test_inputs
set_input_delay {*}$hclk_outside -max 3000 -add_delay $test_inputs
set_input_delay {*}$hclk_outside -min 0 -add_delay $test_inputs

# resets
# rst_n and hrst_n are asynchronous to both clocks; with test_mode at 1 they reach no register, since the
# reset synchronizers' asynchronous clear is held off; the bound and the hold exception are those of the
# functional constraints, kept as they are
set_max_delay 800 -ignore_clock_latency -from [get_ports {rst_n hrst_n}]
set_false_path -hold -from [get_ports {rst_n hrst_n}]

# clock crossings
# clk and hclk come from separate ports with no fixed phase; the chains never cross between them and the
# functional crossings pass the synchronizers, so a crossing needs a bounded delay, not a capture edge
set clk_registers [all_registers -clock clk]
set hclk_registers [all_registers -clock hclk]
set_max_delay 800 -ignore_clock_latency -from $clk_registers -to $hclk_registers
set_max_delay 800 -ignore_clock_latency -from $hclk_registers -to $clk_registers
# the same paths have no hold relation between unrelated clocks
set_false_path -hold -from $clk_registers -to $hclk_registers
set_false_path -hold -from $hclk_registers -to $clk_registers

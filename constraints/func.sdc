# times in ps, capacitances in fF
set_cmd_units -time ps -capacitance fF

# clocks
create_clock -name clk -period 813.8 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

create_clock -name hclk -period 2500 [get_ports hclk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# test controls
if {![info exists ::scan_ports_free] || !$::scan_ports_free} {
  # functional mode holds scan_en and test_mode low
  set_case_analysis 0 [get_ports {scan_en test_mode}]
} else {
  # the implementation flow leaves them free, so that placement and repair also see the shift paths; they
  # only change for shift mode, whose 10 ns period spans more than 12 functional cycles, and are timed with 11
  set_multicycle_path -setup 11 -from [get_ports {scan_en test_mode}]
  # hold is kept at the same launch edge as for a single cycle
  set_multicycle_path -hold 10 -from [get_ports {scan_en test_mode}]
}

# variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# the macros have a typical view only, so they take a wider derate
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram*]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [get_ports {tone_ready report_valid report_data[*] report_last scan_out[*]}]
set_load 10 [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*] irq}]

source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set hclk_outside [at_mean_arrival hclk]

# tone stream, from the FFT abutting the west edge
set tone_inputs [get_ports {tone_valid tone_data[*] tone_symbol[*] tone_index[*]}]
set_input_delay {*}$clk_outside -max 360 $tone_inputs
set_input_delay {*}$clk_outside -min 0 $tone_inputs
set_output_delay {*}$clk_outside -max 360 [get_ports tone_ready]
set_output_delay {*}$clk_outside -min 0 [get_ports tone_ready]

# report stream
set_input_delay {*}$clk_outside -max 450 [get_ports report_ready]
set_input_delay {*}$clk_outside -min 0 [get_ports report_ready]
set report_outputs [get_ports {report_valid report_data[*] report_last}]
set_output_delay {*}$clk_outside -max 450 $report_outputs
set_output_delay {*}$clk_outside -min 0 $report_outputs

# AHB-Lite and interrupt
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hwdata[*] ahb_hready}]
set_input_delay {*}$hclk_outside -max 1100 $ahb_inputs
set_input_delay {*}$hclk_outside -min 0 $ahb_inputs
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*] irq}]
set_output_delay {*}$hclk_outside -max 1250 $ahb_outputs
set_output_delay {*}$hclk_outside -min 0 $ahb_outputs

# scan, chains 0 to 6 on clk and chain 7 on hclk
set clk_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set clk_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$clk_outside -max 450 $clk_scan_inputs
set_input_delay {*}$clk_outside -min 0 $clk_scan_inputs
set_output_delay {*}$clk_outside -max 450 $clk_scan_outputs
set_output_delay {*}$clk_outside -min 0 $clk_scan_outputs
set_input_delay {*}$hclk_outside -max 450 [get_ports {scan_in[7]}]
set_input_delay {*}$hclk_outside -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$hclk_outside -max 450 [get_ports {scan_out[7]}]
set_output_delay {*}$hclk_outside -min 0 [get_ports {scan_out[7]}]

# scan_en and test_mode reach registers of both clocks
set test_inputs [get_ports {scan_en test_mode}]
set_input_delay {*}$clk_outside -max 450 $test_inputs
set_input_delay {*}$clk_outside -min 0 $test_inputs
set_input_delay {*}$hclk_outside -max 450 -add_delay $test_inputs
set_input_delay {*}$hclk_outside -min 0 -add_delay $test_inputs

# resets
# rst_n and hrst_n are asynchronous to both clocks: they are asserted asynchronously and released
# through two-stage reset synchronizers, so only the wire delay to those is bounded, and hold has no meaning
set_max_delay 800 -ignore_clock_latency -from [get_ports {rst_n hrst_n}]
set_false_path -hold -from [get_ports {rst_n hrst_n}]

# clock crossings
# clk and hclk are asynchronous; requests and acknowledges pass two-stage synchronizers and the data
# beside them is held stable until the acknowledge, so a crossing needs a bounded delay, not a capture edge
set clk_registers [all_registers -clock clk]
set hclk_registers [all_registers -clock hclk]
set_max_delay 800 -ignore_clock_latency -from $clk_registers -to $hclk_registers
set_max_delay 800 -ignore_clock_latency -from $hclk_registers -to $clk_registers
# the same paths have no hold relation between asynchronous clocks
set_false_path -hold -from $clk_registers -to $hclk_registers
set_false_path -hold -from $hclk_registers -to $clk_registers

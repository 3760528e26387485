source [file dirname [info script]]/settings.tcl
set ::clock_tree_built 1
open_corners $::env(STAGE_IN) $flow_corners
set stage $::env(STAGE_OUT)

# the rows were filled before detailed routing; a gap left by the ECO is closed here
filler_placement $filler_cells
global_connect
check_placement -verbose
check_stage_rules $stage

# the database, DEF and netlist go out before extraction, which drops the router's patches
save_stage $stage
write_verilog -remove_cells [concat $tap_master $filler_cells] $results/$stage.v

# the kit has one set of extraction rules, which every corner reads
extract_parasitics -ext_model_file $rcx_rules
foreach corner $flow_corners {
  write_spef $results/${stage}_$corner.spef
  read_spef -corner $corner $results/${stage}_$corner.spef
}
report_clock_tree $stage
report_timing_summary $stage
report_corner_slack $stage
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/$stage.electrical.txt
report_design_area

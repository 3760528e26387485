source [file dirname [info script]]/settings.tcl
set ::clock_tree_built 1
open_corners $::env(STAGE_IN) $flow_corners
set stage $::env(STAGE_OUT)

set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer share} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $share
}

global_route -guide_file $results/$stage.guide -congestion_report_file $results/$stage.congestion.rpt -verbose
estimate_parasitics -global_routing
report_clock_tree ${stage}_routed
report_timing_summary ${stage}_routed
report_corner_slack ${stage}_routed

# repair on the routed estimates, then route the changed nets again
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin -skip_remap
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $results/$stage.congestion.rpt
write_guides $results/$stage.guide

estimate_parasitics -global_routing
report_wire_length -summary -global_route
check_antennas -report_file $results/$stage.antenna.rpt
report_clock_tree $stage
report_timing_summary $stage
report_corner_slack $stage
check_stage_rules $stage

save_stage $stage

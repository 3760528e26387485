source [file dirname [info script]]/settings.tcl
set ::clock_tree_built 1
open_corners $::env(STAGE_IN) $flow_corners
set stage $::env(STAGE_OUT)

set_routing_layers -signal $signal_layers -clock $clock_layers
read_guides [file rootname $::env(STAGE_IN)].guide
filler_placement $filler_cells
global_connect
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $results/$stage.drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
set violations [detailed_route_num_drvs]
puts "$stage: $violations routing violations"
check_antennas -report_file $results/$stage.antenna.rpt

# the database and DEF go out before extraction, which drops the router's patches
save_stage $stage

extract_parasitics -ext_model_file $rcx_rules
write_spef $results/$stage.spef
read_spef $results/$stage.spef
report_clock_tree $stage
report_timing_summary $stage
report_corner_slack $stage
report_wire_length -summary -detailed_route
check_stage_rules $stage
if {$violations > 0} {
  error "$stage: $violations routing violations are left"
}

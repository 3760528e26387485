source [file dirname [info script]]/settings.tcl
open_stage $::env(STAGE_IN)

# the first pass only gives the scan stitch its locations; the second follows timing
if {$::env(PLACE_PASS) eq "first"} {
  global_placement -density $place_density -random_seed $place_seed
} else {
  buffer_ports
  estimate_parasitics -placement
  global_placement -timing_driven -density $place_density -random_seed $place_seed
  estimate_parasitics -placement
  report_timing_summary $::env(STAGE_OUT)
  check_flow_rules $::env(STAGE_OUT)
}

save_stage $::env(STAGE_OUT)
save_netlist $::env(STAGE_OUT)

source [file dirname [info script]]/settings.tcl
set ::clock_tree_built 1
set corner $::env(VIEW_CORNER)
set views $results/views
file mkdir $views

# functional mode, with the test controls held by case analysis
set scan_ports_free 0

# the timing model is written from the constraints without their driving cells, whose delay would
# otherwise be counted into every arc of the model
set functional_sdc $sdc_file
set source [open $functional_sdc]
set text [read $source]
close $source
set sdc_file $results/views_${corner}.sdc
set model [open $sdc_file w]
foreach line [split $text \n] {
  if {![regexp {^\s*set_driving_cell\M} $line]} {
    puts $model $line
  }
}
close $model

# one corner a session, so that no other corner's clock-to-output reaches this view
set flow_corners [list $corner]
open_corners $::env(STAGE_IN) $flow_corners
read_spef $results/final_$corner.spef
report_corner_slack views_$corner
write_timing_model -corner $corner -library_name ${design_top}_$corner $views/${design_top}_$corner.lib

if {$corner eq "typical"} {
  write_abstract_lef -bloat_occupied_layers $views/$design_top.lef
  set sdc_file $functional_sdc
  read_stage_constraints
  write_sdc $views/$design_top.sdc
}

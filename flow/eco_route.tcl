source [file dirname [info script]]/settings.tcl
set stage $::env(STAGE_OUT)

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(STAGE_IN)

# a net to route comes with its kept wiring as special wiring, which makes read_def mark it special; the
# router takes it up again once the mark is cleared
set block [ord::get_db_block]
set routed_nets 0
set file [open [file rootname $::env(STAGE_IN)].nets]
foreach name [split [string trim [read $file]] \n] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "$stage: no net $name to route"
  }
  $net clearSpecial
  incr routed_nets
}
close $file
puts "$stage: $routed_nets nets to route"

# new branches stay between the frozen base layers and the frozen upper layers
set bottom_layer M2
set top_layer M5
set_routing_layers -signal $bottom_layer-$top_layer
global_route -guide_file $results/$stage.guide -verbose
detailed_route -output_drc $results/$stage.drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -verbose 1
set violations [detailed_route_num_drvs]
puts "$stage: $violations routing violations"
write_def $results/$stage.def

if {$violations > 0} {
  error "$stage: $violations routing violations are left"
}

source [file dirname [info script]]/settings.tcl
set ::clock_tree_built 1
open_corners $::env(STAGE_IN) $flow_corners
set stage $::env(STAGE_OUT)
set_routing_layers -signal $signal_layers -clock $clock_layers
lassign [split $signal_layers -] bottom_layer top_layer

proc extracted {name} {
  global rcx_rules results
  extract_parasitics -ext_model_file $rcx_rules
  write_spef $results/$name.spef
  read_spef $results/$name.spef
}

proc misses {} {
  global flow_corners
  set found {}
  foreach corner $flow_corners {
    if {[worst_slack -max -corner $corner] < 0} {
      lappend found "setup at $corner"
    }
    if {[worst_slack -min -corner $corner] < $::eco_hold_margin} {
      lappend found "hold at $corner"
    }
  }
  if {[sta::max_slew_violation_count] || [sta::max_capacitance_violation_count]} {
    lappend found "slew or capacitance"
  }
  return $found
}

# timing, slew and capacitance on the extracted routed database; each round repairs, legalizes, routes
# the touched nets again and extracts anew
extracted ${stage}_start
report_corner_slack ${stage}_start
set round 0
set routed 0
set before [worst_slack -max]
while {[llength [set found [misses]]] && $round < $eco_rounds} {
  incr round
  puts "$stage: round $round for [join $found {, }]"
  global_route -start_incremental
  remove_fillers
  repair_design
  repair_timing -setup -setup_margin 0 -skip_remap
  repair_timing -hold -hold_margin $eco_hold_margin
  detailed_placement
  filler_placement $filler_cells
  global_connect
  check_placement -verbose
  global_route -end_incremental
  detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
  set routed 1
  extracted ${stage}_round$round
  report_corner_slack ${stage}_round$round

  # a round that gains nothing is the last
  set after [worst_slack -max]
  if {$after <= $before + 1 && [llength [misses]] >= [llength $found]} {
    break
  }
  set before $after
}
if {[llength $found]} {
  puts "$stage: left after $round rounds: [join $found {, }]"
}

# antennas, by the technology's rules; each repair routes the changed nets again
set antennas [check_antennas -report_file $results/$stage.antenna.rpt]
for {set round 0} {$antennas > 0 && $round < $eco_rounds} {incr round} {
  repair_antennas
  detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
  set routed 1
  set antennas [check_antennas -report_file $results/$stage.antenna.rpt]
}
puts "$stage: $antennas antenna violations"

# the routed database came in clean, so only a route of this stage can leave violations
set violations [expr {$routed ? [detailed_route_num_drvs] : 0}]
save_stage $stage

extracted $stage
report_clock_tree $stage
report_timing_summary $stage
report_corner_slack $stage
check_stage_rules $stage
if {$violations > 0} {
  error "$stage: $violations routing violations are left"
}

source [file dirname [info script]]/settings.tcl
open_stage $::env(STAGE_IN)

# the largest legalization move of the given cells since their recorded locations, as "um (cell)"
proc largest_move {locations} {
  set largest 0
  set farthest none
  foreach {name location} $locations {
    lassign $location x_before y_before
    lassign [[[ord::get_db_block] findInst $name] getLocation] x_after y_after
    set moved [expr {abs($x_after - $x_before) + abs($y_after - $y_before)}]
    if {$moved > $largest} {
      set largest $moved
      set farthest $name
    }
  }
  return "[format %.2f [ord::dbu_to_microns $largest]] um ($farthest)"
}

# cells from before repair, to tell the repair buffers afterwards, and where global placement left them
set placed_before {}
set global_locations {}
set global_buffers {}
foreach inst [[ord::get_db_block] getInsts] {
  dict set placed_before [$inst getName] 1
  if {[$inst getPlacementStatus] eq "PLACED"} {
    dict set global_locations [$inst getName] [$inst getLocation]
    if {[$inst getSourceType] eq "TIMING"} {
      dict set global_buffers [$inst getName] [$inst getLocation]
    }
  }
}

# Global placement does not hold its cells to the placement blockages: it spreads some over the macros,
# next to the pins they drive and up to 90 um from the nearest row. Legalizing first lets repair build
# its buffer trees from the sites the cells will keep.
detailed_placement
puts "detail_place: legalization ahead of repair, largest move [largest_move $global_locations];\
  of the [dict size $global_buffers] buffers of timing-driven global placement [largest_move $global_buffers]"

estimate_parasitics -placement
repair_design
estimate_parasitics -placement
report_timing_summary $::env(STAGE_OUT)_design_repaired

# setup repair here keeps the placed slack inside the margin that the clock tree will need; it only sizes
# and buffers, so that both revisions keep the logic of the synthesized netlist and differ in sizes and
# buffers alone
if {$place_repair_timing} {
  repair_timing -setup -skip_remap
}
# where repair left its buffers, to measure how far legalization moves them
set repair_locations {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![dict exists $placed_before [$inst getName]]} {
    dict set repair_locations [$inst getName] [$inst getLocation]
  }
}
detailed_placement
puts "detail_place: legalization after repair, largest move of the [dict size $repair_locations] repair buffers\
  [largest_move $repair_locations]"
improve_placement
check_placement -verbose

estimate_parasitics -placement
report_timing_summary $::env(STAGE_OUT)
check_flow_rules $::env(STAGE_OUT)

save_stage $::env(STAGE_OUT)

source [file dirname [info script]]/settings.tcl
set ::clock_tree_built 1
set corner $::env(PATH_CORNER)

# functional mode, one corner a session, with the extracted wiring of that corner
set scan_ports_free 0
set flow_corners [list $corner]
open_corners $::env(STAGE_IN) $flow_corners
read_spef $results/final_$corner.spef

# worst setup and hold slack at each endpoint that the change touched
set out [open $::env(PATH_REPORT) w]
set source [open $::env(PATH_PINS)]
foreach name [split [string trim [read $source]] \n] {
  set pins [get_pins -quiet $name]
  if {[llength $pins] != 1} {
    puts $out "$name missing"
    continue
  }
  set setup [get_property $pins slack_max]
  set hold [get_property $pins slack_min]
  puts $out [format "%s %s %s" $name $setup $hold]
}
close $source
close $out

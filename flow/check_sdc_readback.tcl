source [file dirname [info script]]/settings.tcl
set corner $::env(CHECK_CORNER)
set report_file $::env(CHECK_REPORT)

# the hand-off netlist with its parasitics, one corner per session
foreach file [concat [list $tech_lef] $cell_lefs $macro_lefs] {
  read_lef $file
}
foreach file [corner_liberty_files $corner] {
  read_liberty $file
}
read_verilog $::env(CHECK_NETLIST)
link_design $design_top
read_spef $::env(CHECK_SPEF)

# the constraints as after the tree, through the flow's reader, which lists every pattern that matches
# nothing. Every message they raise is kept for the report.
set ::clock_tree_built 1
set scan_ports_free 0
set sdc_file $::env(CHECK_MODE_SDC)
sta::redirect_string_begin
set failed [catch {read_constraints} result]
set messages [sta::redirect_string_end]
puts $messages
if {$failed} {
  error "reading $sdc_file: $result"
}
set_propagated_clock [all_clocks]

# the timer passes no clock edge through a clock gate whose test enable is held at 1, which leaves every
# register behind a gate untimed in shift mode; there the scan enable is held at the flip-flops' scan
# enables instead, and the gates' test enables are left free, so that those registers are timed
if {$::env(CHECK_MODE) eq "shift"} {
  set scan_pins {}
  foreach cell [get_cells -filter "ref_name =~ SDF*"] {
    lappend scan_pins [get_pins [get_full_name $cell]/SE]
  }
  set gate_pins {}
  foreach cell [get_cells -filter "ref_name =~ ICG*"] {
    lappend gate_pins [get_pins [get_full_name $cell]/SE]
  }
  if {![llength $scan_pins] || ![llength $gate_pins]} {
    error "shift mode: [llength $scan_pins] scan flip-flops and [llength $gate_pins] clock gates found"
  }
  unset_case_analysis [get_ports $scan_enable_port]
  set_case_analysis 1 $scan_pins
  puts "shift mode: scan_en held at [llength $scan_pins] scan enables, [llength $gate_pins] clock gates left free"
}

# a load set after the parasitics is timed only once they are read again
read_spef $::env(CHECK_SPEF)
sta::find_timing_cmd 1

proc worst {side} {
  set found {}
  foreach end [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 -sort_by_slack] {
    set slack [$end slack]
    if {![llength $found] || $slack < [lindex $found 0]} {
      set found [list $slack [get_full_name [$end pin]]]
    }
  }
  if {![llength $found]} {
    return "none"
  }
  format "%.3f %s" [expr {[lindex $found 0] * 1e12}] [lindex $found 1]
}

set out [open $report_file w]
puts $out "corner $corner"
puts $out "constraints $sdc_file"
puts $out "netlist $::env(CHECK_NETLIST)"
puts $out "parasitics $::env(CHECK_SPEF)"
puts $out "mode $::env(CHECK_MODE)"
puts $out "unmatched [llength $unmatched_constraints] [lrange $unmatched_constraints 0 4]"
foreach line [split $messages \n] {
  if {[string trim $line] ne ""} {
    puts $out "message $line"
  }
}
foreach clock [all_clocks] {
  puts $out [format "clock %s period %.3f propagated %d" [get_name $clock] [expr {[$clock period] * 1e12}] [$clock is_propagated]]
}
puts $out "setup [worst max]"
puts $out "hold [worst min]"
puts $out "end"
close $out

source [file dirname [info script]]/settings.tcl
set corner $::env(CHECK_CORNER)
set report_file $::env(CHECK_REPORT)

# one corner per session, so that no corner's latency leaks into another's
foreach file [concat [list $tech_lef] $cell_lefs $macro_lefs] {
  read_lef $file
}
foreach file [corner_liberty_files $corner] {
  read_liberty $file
}
read_def $::env(CHECK_DEF)
read_spef $::env(CHECK_SPEF)

# functional mode; port budgets do not move the clock, so the constraints are read as before the tree,
# which spares their measurement of the mean arrival
set scan_ports_free 0
set ::clock_tree_built 0
read_sdc $sdc_file
set_propagated_clock [all_clocks]
sta::find_timing_cmd 1

# a clock gate drives a clock, so it belongs to the tree and is no sink; decided once per master
proc is_tree_cell {cell} {
  global tree_masters
  set master [get_property $cell ref_name]
  if {![info exists tree_masters($master)]} {
    set tree_masters($master) 0
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
      if {[sta::is_clock $pin]} {
        set tree_masters($master) 1
      }
    }
  }
  return $tree_masters($master)
}

# latest (max) or earliest (min) arrival, in ps, of the rising edge of a clock at a pin, or nothing
proc rise_arrival {pin clock side} {
  set vertex [lindex [$pin vertices] 0]
  set found ""
  set paths [$vertex path_iterator rise $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> name] && $name eq $clock} {
      set time [expr {[$path arrival] * 1e12}]
      if {$found eq ""} {
        set found $time
      }
      set found [tcl::mathfunc::$side $found $time]
    }
  }
  $paths finish
  return $found
}

proc is_macro {cell} {
  expr {[get_property $cell ref_name] in $::macro_masters}
}

set out [open $report_file w]
puts $out "corner $corner"
puts $out "layout $::env(CHECK_DEF)"
puts $out "parasitics $::env(CHECK_SPEF)"

set registers [all_registers -edge_triggered -clock_pins]
set found {}
foreach clock {clk hclk} {
  set rows {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[is_tree_cell $cell]} {
      continue
    }
    set late [rise_arrival $pin $clock max]
    set early [rise_arrival $pin $clock min]
    set name [get_full_name $pin]
    if {$late eq "" || $early eq ""} {
      puts $out "no_arrival $clock $name"
      continue
    }
    dict set found $name 1
    lappend rows [list $late $name [is_macro $cell] $early]
  }
  if {![llength $rows]} {
    puts $out "sinks $clock 0"
    continue
  }
  set ordered [lsort -real -index 0 $rows]
  set macros [llength [lsearch -all -index 2 $rows 1]]
  set sum [tcl::mathop::+ {*}[lmap row $rows { lindex $row 0 }]]
  puts $out "sinks $clock [llength $rows] flops [expr {[llength $rows] - $macros}] macros $macros"
  puts $out [format "insertion %s max %.2f %s" $clock {*}[lrange [lindex $ordered end] 0 1]]
  set earliest [lindex [lsort -real -index 3 $rows] 0]
  puts $out [format "insertion %s min %.2f %s" $clock [lindex $earliest 3] [lindex $earliest 1]]
  puts $out [format "insertion %s mean %.2f" $clock [expr {$sum / [llength $rows]}]]

  # slew on the clock network: tree pins in the fan-in of the sinks, and the sinks themselves
  set sink_pins [lmap row $rows { get_pins [lindex $row 1] }]
  set sharpest {0 none}
  foreach pin [concat [get_fanin -to $sink_pins -flat] $sink_pins] {
    if {![sta::is_clock $pin]} {
      continue
    }
    set slew [get_property $pin slew_max]
    if {$slew > [lindex $sharpest 0]} {
      set sharpest [list $slew [get_full_name $pin]]
    }
  }
  puts $out [format "slew %s max %.2f %s" $clock {*}$sharpest]
}

# every edge-triggered register and macro takes one of the two clocks; each one that does not is listed,
# and the judge leaves out the spare flip-flops that no change has used
set unclocked {}
foreach pin $registers {
  set cell [get_cells -of_objects $pin]
  if {![dict exists $found [get_full_name $pin]] && ![is_tree_cell $cell]} {
    lappend unclocked [get_full_name $cell]
  }
}
puts $out "unclocked [llength $unclocked]"
foreach name $unclocked {
  puts $out "unclocked_cell $name"
}
puts $out "end"
close $out

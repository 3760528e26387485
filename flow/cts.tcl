source [file dirname [info script]]/settings.tcl
open_corners $::env(STAGE_IN) $flow_corners
set block [ord::get_db_block]
set stage $::env(STAGE_OUT)
set core [$block getCoreArea]

proc center {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc is_buffer {inst} {
  string match BUF* [[$inst getMaster] getName]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# the platform estimates clock wires with the resistance of the lowest layers
set_wire_rc -clock -layer $clock_wire_layer

# the tree builder would give the macros' clock gates a tree of their own, clocked well apart from the
# registers; the gates' clock pins leave the net here and join the register tree once it stands, and
# each gate keeps its own net to its macro
set macro_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set macro_pin [$inst findITerm $macro_clock_pin]
    set gate [driver_of [$macro_pin getNet]]
    if {$gate eq "" || ![string match $macro_gate_master [[$gate getMaster] getName]]} {
      error "$stage: the clock pin of [$inst getName] is not driven by a $macro_gate_master gate"
    }
    set iterm [$gate findITerm CLK]
    lappend macro_clocks [list $iterm [$iterm getNet] [$inst getName]/[[$macro_pin getMTerm] getName]]
    $iterm disconnect
  }
}

estimate_parasitics -placement
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew $clock_max_skew
report_cts -out_file $results/$stage.cts.txt

# the clock root moves to the south edge of the band, straight above the clock pin; the wire from the
# pin crosses the south macro row on the upper layers
set band_bottom [$core yMin]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock] && [lindex [center $box] 1] < [lindex [center $core] 1]} {
    set band_bottom [expr {max($band_bottom, [$box yMax])}]
  }
}
set band_bottom [expr {$band_bottom + round($macro_halo * [$block getDbUnitsPerMicron])}]
set clock_net [[$block findBTerm clk] getNet]
foreach iterm [$clock_net getITerms] {
  set root [$iterm getInst]
  set pin_x [lindex [center [[$block findBTerm clk] getBBox]] 0]
  $root setLocation [expr {$pin_x - [[$root getMaster] getWidth] / 2}] $band_bottom
  puts "$stage: clock root [$root getName] at [ord::dbu_to_microns $pin_x] [ord::dbu_to_microns $band_bottom] um"
}

# leaves of the ungated clk tree: buffers whose path back to the clock pin passes buffers alone
proc ungated {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [expr {[$bterm getName] eq "clk"}]
    }
    set inst [driver_of $net]
    if {$inst eq "" || ![is_buffer $inst]} {
      return 0
    }
    set net [[lindex [lmap iterm [$inst getITerms] { if {[$iterm isInputSignal]} { set iterm } else { continue } }] 0] getNet]
  }
  return 0
}

set leaves {}
foreach net [$block getNets] {
  set inst [driver_of $net]
  if {$inst eq "" || ![is_buffer $inst]} {
    continue
  }
  set sinks [lmap iterm [$net getITerms] { if {[[$iterm getMTerm] getSigType] eq "CLOCK"} { set iterm } else { continue } }]
  if {[llength $sinks] && [ungated $net]} {
    set input [lindex [lmap iterm [$inst getITerms] { if {[$iterm isInputSignal]} { set iterm } else { continue } }] 0]
    lappend leaves [list [$input getNet] {*}[center [$inst getBBox]]]
  }
}
if {![llength $leaves]} {
  error "$stage: the clk tree has no ungated leaf"
}

# macro clock gates that stand together share a buffer at the gates, which a second buffer in the band
# drives; the pair is fed from the net that feeds the nearest leaf, and then from nets higher up the tree
# until the macros, behind their gates, arrive no later than the registers' mean, with the second buffer
# beside the driver of its feed so that the tree's upper nets take no long wire
set groups {}
foreach item $macro_clocks {
  lassign $item iterm net macro_pin
  lassign [center [$iterm getBBox]] x y
  set joined 0
  for {set i 0} {$i < [llength $groups]} {incr i} {
    lassign [lindex $groups $i] group_x group_y members macro_pins
    if {abs($group_x - $x) + abs($group_y - $y) <= $macro_clock_reach * [$block getDbUnitsPerMicron]} {
      lappend members $iterm
      lappend macro_pins $macro_pin
      set count [llength $members]
      lset groups $i [list [expr {($group_x * ($count - 1) + $x) / $count}] [expr {($group_y * ($count - 1) + $y) / $count}] $members $macro_pins]
      set joined 1
      break
    }
  }
  if {!$joined} {
    lappend groups [list $x $y [list $iterm] [list $macro_pin]]
  }
}

set macro_buffers {}
set index 0
foreach group $groups {
  lassign $group x y members macro_pins
  set nearest ""
  set distance Inf
  foreach leaf $leaves {
    lassign $leaf feed leaf_x leaf_y
    set gap [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$gap < $distance} {
      set distance $gap
      set nearest [list $feed $leaf_x $leaf_y]
    }
  }
  lassign $nearest feed leaf_x leaf_y
  foreach iterm $members {
    $iterm connect $feed
  }
  set pins [lmap iterm $members { get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }]
  set at_pins [insert_buffer -buffer_cell $clock_root_buffer -load_pins $pins \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name macro_clock_$index -net_name macro_clock_$index]
  insert_buffer -buffer_cell $clock_root_buffer -load_pins [get_pins -of_objects $at_pins -filter "direction == input"] \
    -location [list [ord::dbu_to_microns $leaf_x] [ord::dbu_to_microns $leaf_y]] -buffer_name macro_feed_$index -net_name macro_feed_$index]
  lappend macro_buffers [list [[lindex $members 0] getNet] [lmap pin $macro_pins { get_pins $pin }]]
  incr index
}

proc clock_middle {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising clock edge reaches [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2}]
}

set ::clock_tree_built 1
read_stage_constraints
estimate_parasitics -placement
set register_pins [lmap pin [all_registers -clock_pins -clock clk] {
  if {[[[$block findInst [get_full_name [get_cells -of_objects $pin]]] getMaster] isBlock]} { continue } else { set pin }
}]
set middles [lmap pin $register_pins { clock_middle $pin slow }]
set register_mean [expr {[tcl::mathop::+ {*}$middles] / [llength $middles]}]
foreach item $macro_buffers {
  lassign $item net pins
  set buffer [driver_of [[lindex [lmap iterm [[driver_of $net] getITerms] { if {[$iterm isInputSignal]} { set iterm } else { continue } }] 0] getNet]]
  set input [lindex [lmap iterm [$buffer getITerms] { if {[$iterm isInputSignal]} { set iterm } else { continue } }] 0]
  set tried {}
  for {set level 0} {$level < 8} {incr level} {
    set arrival [tcl::mathfunc::max {*}[lmap pin $pins { clock_middle $pin slow }]]
    lappend tried [list [expr {abs($arrival - $register_mean)}] $arrival [$input getNet] [$buffer getLocation]]
    set feeder [driver_of [$input getNet]]
    if {$arrival <= $register_mean || $feeder eq "" || ![is_buffer $feeder]} {
      break
    }
    set upper [[lindex [lmap iterm [$feeder getITerms] { if {[$iterm isInputSignal]} { set iterm } else { continue } }] 0] getNet]
    $input disconnect
    $input connect $upper
    set upper_driver [driver_of $upper]
    if {$upper_driver ne ""} {
      $buffer setLocation [[$upper_driver getBBox] xMin] [[$upper_driver getBBox] yMin]
    }
    estimate_parasitics -placement
  }
  lassign [lindex [lsort -real -index 0 $tried] 0] gap arrival feed location
  if {$feed ne [$input getNet]} {
    $input disconnect
    $input connect $feed
    $buffer setLocation {*}$location
    estimate_parasitics -placement
  }
  puts "$stage: [llength $pins] macro clock pins through [$buffer getName] from [$feed getName], [format %.1f $arrival] ps against a register mean of [format %.1f $register_mean] ps at the slow corner"
}

report_clock_tree ${stage}_built
report_timing_summary ${stage}_built
report_corner_slack ${stage}_built

# useful skew: a register that misses setup, and whose own outputs have room, takes its clock through a
# buffer more on its leaf; a second round adds another for those still short
for {set round 1} {$round <= $useful_skew_rounds} {incr round} {
  set late {}
  foreach pin [all_registers -clock clk -data_pins] {
    set slack [get_property $pin slack_max]
    if {$slack >= $setup_margin} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    set inst [$block findInst [get_full_name $cell]]
    if {[[$inst getMaster] isBlock] || [string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set room Inf
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
      set room [expr {min($room, [get_property $output slack_max])}]
    }
    set clock [$inst findITerm CLK]
    if {$room - $setup_margin >= $setup_margin - $slack && $clock ne "NULL"} {
      dict lappend late [[$clock getNet] getName] [get_pins [get_full_name $cell]/CLK]
    }
  }
  if {![dict size $late]} {
    break
  }
  set count 0
  dict for {net pins} $late {
    set pins [lsort -unique $pins]
    insert_buffer -buffer_cell $useful_skew_buffer -load_pins $pins -buffer_name useful_skew -net_name useful_skew
    incr count [llength $pins]
  }
  estimate_parasitics -placement
  puts "$stage: useful skew round $round, $count registers on [dict size $late] leaves delayed"
}
report_corner_slack ${stage}_skewed

repair_timing -setup -setup_margin $setup_margin -skip_remap
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# each macro keeps its own gate, which drives nothing else
foreach item $macro_clocks {
  lassign $item iterm net macro_pin
  set loads [lmap load [[[[$iterm getInst] findITerm GCLK] getNet] getITerms] {
    if {[$load isOutputSignal]} { continue } else { string cat [[$load getInst] getName]/[[$load getMTerm] getName] }
  }]
  if {$loads ne [list $macro_pin]} {
    error "$stage: the clock gate [[$iterm getInst] getName] drives {$loads}, not $macro_pin alone"
  }
}

estimate_parasitics -placement
report_clock_tree $stage
report_timing_summary $stage
report_corner_slack $stage
check_stage_rules $stage

save_stage $stage

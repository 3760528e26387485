source [file dirname [info script]]/settings.tcl
set ::clock_tree_built 1
open_corners $::env(ECO_START) $flow_corners
set stage $::env(STAGE_OUT)
set_routing_layers -signal $signal_layers -clock $clock_layers
lassign [split $signal_layers -] bottom_layer top_layer
foreach corner $flow_corners {
  read_spef -corner $corner [file rootname $::env(ECO_START)]_$corner.spef
}
report_corner_slack ${stage}_start

# the patch: eco_cells and eco_rewired
source $::env(ECO_PATCH)
set db [ord::get_db]
set block [ord::get_db_block]

set start_status {}
foreach inst [$block getInsts] {
  dict set start_status [$inst getName] [$inst getPlacementStatus]
}

proc is_filler {inst} {
  return [expr {[lsearch -exact $::filler_cells [[$inst getMaster] getName]] >= 0}]
}

proc output_terms {inst} {
  return [lmap iterm [$inst getITerms] { if {[$iterm isOutputSignal]} { set iterm } else { continue } }]
}

proc load_count {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      incr count
    }
  }
  return $count
}

# clock root of a net: a port, or a clock gate
proc clock_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return "port [$bterm getName]"
    }
    set driver [lindex [lmap iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set iterm } else { continue } }] 0]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return "gate [$inst getName]"
    }
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

remove_fillers
global_route -start_incremental

# new nets and cells; new registers are scan twins of the synthesized flip-flops
set touched {}
proc net_of {reference} {
  global block touched
  lassign $reference kind name pin
  switch $kind {
    new {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
      }
    }
    pin {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        error "$::stage: no cell $name in the layout"
      }
      set iterm [$inst findITerm $pin]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "${name}_$pin"]
        $iterm connect $net
      }
    }
    port {
      # logic meets an input port only behind its port buffer
      set net [[$block findBTerm $name] getNet]
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
          set net [[lindex [output_terms [$iterm getInst]] 0] getNet]
          break
        }
      }
    }
  }
  dict set touched [$net getName] $net
  return $net
}

set new_cells {}
set new_registers {}
foreach cell $eco_cells {
  lassign $cell name master pins clock
  if {[regexp {^DFFHQNx(\d)_(ASAP7_75t_\w+)$} $master -> size flavour]} {
    set master SDFHx${size}_$flavour
    lappend new_registers [list $name $clock]
  }
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  if {$inst eq "NULL"} {
    error "$stage: could not create $name ($master)"
  }
  dict for {pin reference} $pins {
    [$inst findITerm $pin] connect [net_of $reference]
  }
  lappend new_cells $inst
}

set old_nets {}
foreach item $eco_rewired {
  lassign $item name pin reference
  set iterm [[$block findInst $name] findITerm $pin]
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect [net_of $reference]
  lappend old_nets $old
  dict set touched [$old getName] $old
}

# sweep the gates that drive nothing any more
set removed {}
set candidates $old_nets
while {[llength $candidates]} {
  set net [lindex $candidates 0]
  set candidates [lrange $candidates 1 end]
  if {[load_count $net]} {
    continue
  }
  set drivers [lmap iterm [$net getITerms] { $iterm getInst }]
  foreach inst $drivers {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential] || [llength [lmap iterm [output_terms $inst] { if {[$iterm getNet] ne "NULL" && [load_count [$iterm getNet]]} { set iterm } else { continue } }]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set input [$iterm getNet]
      if {$input ne "NULL" && ![$iterm isOutputSignal] && [$input getSigType] eq "SIGNAL"} {
        lappend candidates $input
        dict set touched [$input getName] $input
      }
    }
    lappend removed [list [$inst getName] [[$inst getMaster] getName]]
    odb::dbInst_destroy $inst
  }
  if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
    dict unset touched [$net getName]
    odb::dbNet_destroy $net
  }
}
puts "$stage: [llength $new_cells] cells added, [llength $removed] swept"
foreach item $removed {
  puts "$stage: swept [join $item { }]"
}

# first places: the mean of the placed cells that share a net, three passes for chains of new cells
set placed {}
for {set pass 0} {$pass < 3} {incr pass} {
  foreach inst $new_cells {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      if {[[$iterm getMTerm] getName] in {CLK SE SI}} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst || (![dict exists $start_status [$neighbour getName]] && ![dict exists $placed [$neighbour getName]])} {
          continue
        }
        set box [$neighbour getBBox]
        lappend xs [$box xCenter]
        lappend ys [$box yCenter]
      }
      foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend xs [$box xCenter]
        lappend ys [$box yCenter]
      }
    }
    if {[llength $xs]} {
      set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
      set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      dict set placed [$inst getName] 1
    }
  }
}

# scan: each new register joins the nearest chain of its clock, after the nearest register of that
# chain; a chain's last register stays last
proc scan_next {net} {
  set nets [list $net]
  for {set depth 0} {$depth < 16 && [llength $nets]} {incr depth} {
    set next {}
    foreach net $nets {
      foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
          return [list port $bterm]
        }
      }
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} {
          return [list flop $inst]
        }
        if {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
          foreach output [output_terms $inst] {
            if {[$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        }
      }
    }
    set nets $next
  }
  return ""
}

proc trace_chains {} {
  global block scan_clock_chains
  set chains {}
  dict for {domain numbers} $scan_clock_chains {
    foreach chain $numbers {
      set members {}
      set net [[$block findBTerm scan_in\[$chain\]] getNet]
      while {1} {
        set step [scan_next $net]
        if {$step eq ""} {
          error "scan chain $chain breaks after [llength $members] registers"
        }
        lassign $step kind object
        if {$kind eq "port"} {
          break
        }
        lappend members $object
        set net [[$object findITerm QN] getNet]
      }
      dict set chains $chain [list $domain $members]
    }
  }
  return $chains
}

# the second revision follows the first one's chain places, so that both keep one chain description
set plan {}
if {[info exists ::env(ECO_SCAN_PLAN)]} {
  set file [open $::env(ECO_SCAN_PLAN)]
  foreach line [split [string trim [read $file]] \n] {
    lassign [split $line \t] name chain previous_name
    dict set plan $name [list $chain $previous_name]
  }
  close $file
}

set chains [trace_chains]
set chain_report {}
set plan_lines {}
foreach item $new_registers {
  lassign $item name clock
  set inst [$block findInst $name]
  set box [$inst getBBox]
  set best ""
  if {[dict exists $plan $name]} {
    lassign [dict get $plan $name] chain previous_name
    set index [lsearch -exact [lmap member [lindex [dict get $chains $chain] 1] { $member getName }] $previous_name]
    if {$index < 0} {
      error "$stage: $previous_name is not on chain $chain"
    }
    set other [[$block findInst $previous_name] getBBox]
    set best [list [expr {abs([$other xCenter] - [$box xCenter]) + abs([$other yCenter] - [$box yCenter])}] $chain $index]
  }
  dict for {chain entry} [expr {$best eq "" ? $chains : {}}] {
    lassign $entry domain members
    if {"port $domain" ne $clock} {
      continue
    }
    set index 0
    foreach member $members {
      set other [$member getBBox]
      set distance [expr {abs([$other xCenter] - [$box xCenter]) + abs([$other yCenter] - [$box yCenter])}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $chain $index]
      }
      incr index
    }
  }
  if {$best eq ""} {
    error "$stage: no chain is clocked from $clock for $name"
  }
  lassign $best distance chain index
  set members [lindex [dict get $chains $chain] 1]
  if {$index == [llength $members] - 1} {
    incr index -1
  }
  set previous [lindex $members $index]
  set following [lindex $members [expr {$index + 1}]]
  set shift_net [[$following findITerm SI] getNet]
  [$following findITerm SI] disconnect
  [$inst findITerm SI] connect $shift_net
  [$following findITerm SI] connect [[$inst findITerm QN] getNet]
  [$inst findITerm SE] connect [[$previous findITerm SE] getNet]
  foreach net [list $shift_net [[$previous findITerm SE] getNet]] {
    dict set touched [$net getName] $net
  }
  set chains [trace_chains]
  lappend plan_lines [join [list $name $chain [$previous getName]] \t]
  lappend chain_report "$name joins chain $chain after [$previous getName], [expr {$distance / 1000.0}] um away"

  # clock: the leaf net of the nearest register on the same branch
  set best ""
  foreach other [$block getInsts] {
    if {$other eq $inst || ![[$other getMaster] isSequential] || [string match ICG* [[$other getMaster] getName]]} {
      continue
    }
    set pin [$other findITerm CLK]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
      continue
    }
    set other_box [$other getBBox]
    set distance [expr {abs([$other_box xCenter] - [$box xCenter]) + abs([$other_box yCenter] - [$box yCenter])}]
    if {$best ne "" && $distance >= [lindex $best 0]} {
      continue
    }
    if {[clock_root [$pin getNet]] eq $clock} {
      set best [list $distance [$pin getNet]]
    }
  }
  [$inst findITerm CLK] connect [lindex $best 1]
  dict set touched [[lindex $best 1] getName] [lindex $best 1]
  lappend chain_report "$name clocked by [[lindex $best 1] getName]"
}
foreach line $chain_report {
  puts "$stage: $line"
}
set file [open $results/scan_plan.txt w]
puts $file [join $plan_lines \n]
close $file

# legalize the new cells alone
proc hold_start_cells {status} {
  global block start_status
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_status $name]} {
      continue
    }
    if {$status eq "LOCKED"} {
      $inst setPlacementStatus LOCKED
    } else {
      $inst setPlacementStatus [dict get $start_status $name]
    }
  }
}

hold_start_cells LOCKED
detailed_placement
hold_start_cells free
check_placement -verbose
read_stage_constraints
foreach corner $flow_corners {
  read_spef -corner $corner [file rootname $::env(ECO_START)]_$corner.spef
}
report_corner_slack ${stage}_placed
save_stage ${stage}_placed

# hold on the new paths; start cells keep their sizes, so only buffers join them
set_dont_touch [get_cells *]
foreach inst $new_cells {
  unset_dont_touch [sta::find_instance [$inst getName]]
}
set before [llength [$block getInsts]]
hold_start_cells LOCKED
repair_timing -hold -hold_margin $eco_hold_margin -hold_missed_only -skip_cell_moves
detailed_placement
hold_start_cells free
check_placement -verbose
puts "$stage: hold repair added [expr {[llength [$block getInsts]] - $before}] cells"
foreach inst [$block getInsts] {
  if {![dict exists $start_status [$inst getName]]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        dict set touched [$net getName] $net
      }
    }
  }
}

# route the touched nets again
set rerouted 0
dict for {name net} $touched {
  if {[$block findNet $name] eq "NULL"} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}
puts "$stage: $rerouted nets rerouted"
global_route -end_incremental -congestion_report_file $results/$stage.congestion.rpt
filler_placement $filler_cells
global_connect
save_stage ${stage}_global
detailed_route -output_drc $results/$stage.drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
set violations [detailed_route_num_drvs]

set antennas [check_antennas -report_file $results/$stage.antenna.rpt]
for {set round 0} {$antennas > 0 && $round < $eco_rounds} {incr round} {
  repair_antennas
  detailed_route -output_drc $results/$stage.drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
  set violations [detailed_route_num_drvs]
  set antennas [check_antennas -report_file $results/$stage.antenna.rpt]
}
puts "$stage: $violations routing violations, $antennas antenna violations"

filler_placement $filler_cells
global_connect
check_placement -verbose
unset_dont_touch [get_cells *]
save_stage $stage

# chains as the stitch step writes them
set file [open $results/scan_chains.txt w]
dict for {chain entry} [trace_chains] {
  lassign $entry domain members
  puts $file [join [list $chain $domain [llength $members] [[lindex $members 0] getName] [[lindex $members end] getName]] \t]
}
close $file

# cells and nets against the start
set file [open $results/$stage.changes.txt w]
foreach inst [$block getInsts] {
  if {![dict exists $start_status [$inst getName]] && ![is_filler $inst]} {
    puts $file "added [$inst getName] [[$inst getMaster] getName]"
  }
}
foreach item $removed {
  puts $file "removed [join $item { }]"
}
dict for {name net} $touched {
  if {[$block findNet $name] ne "NULL"} {
    puts $file "rerouted $name"
  }
}
close $file

extract_parasitics -ext_model_file $rcx_rules
foreach corner $flow_corners {
  write_spef $results/${stage}_$corner.spef
  read_spef -corner $corner $results/${stage}_$corner.spef
}
report_clock_tree $stage
report_timing_summary $stage
report_corner_slack $stage
if {$violations > 0 || $antennas > 0} {
  error "$stage: $violations routing violations and $antennas antenna violations are left"
}

source [file dirname [info script]]/settings.tcl
open_stage $::env(STAGE_IN)
set block [ord::get_db_block]

# clock of a sink: back through buffers, inverters and clock gates to a port
proc clock_port {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [lindex [lmap iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set iterm } else { continue } }] 0]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

proc is_register {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [$master isSequential]}]
}

# a register whose data input, within a few gates, comes from a register of another clock or from a
# reset synchronizer: the first stage of a synchronizer, data held for a handshake, a reset stage
proc unfit_chain_end {inst domain} {
  set nets [list [[$inst findITerm D] getNet]]
  for {set level 0} {$level < 4 && [llength $nets]} {incr level} {
    set next {}
    foreach net $nets {
      if {$net eq "NULL"} {
        continue
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
          continue
        }
        set driver [$iterm getInst]
        if {[is_register $driver]} {
          set clock [$driver findITerm [expr {[[$driver getMaster] isBlock] ? "clk" : "CLK"}]]
          if {$clock ne "NULL" && [$clock getNet] ne "NULL" && [clock_port [$clock getNet]] ne $domain} {
            return 1
          }
          if {![string match SDF* [[$driver getMaster] getName]] && ![[$driver getMaster] isBlock]} {
            return 1
          }
          continue
        }
        foreach input [$driver getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            lappend next [$input getNet]
          }
        }
      }
    }
    set nets $next
  }
  return 0
}

# position on a Hilbert curve over the core, so that neighbours on the curve are neighbours on the die
proc hilbert {x y order} {
  set index 0
  for {set step [expr {1 << ($order - 1)}]} {$step > 0} {set step [expr {$step >> 1}]} {
    set rx [expr {($x & $step) > 0}]
    set ry [expr {($y & $step) > 0}]
    incr index [expr {$step * $step * ((3 * $rx) ^ $ry)}]
    if {!$ry} {
      if {$rx} {
        set x [expr {$step - 1 - $x}]
        set y [expr {$step - 1 - $y}]
      }
      lassign [list $y $x] x y
    }
  }
  return $index
}

set core [$block getCoreArea]
set order 12
set cells_per_side [expr {1 << $order}]
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set domain [clock_port [[$inst findITerm CLK] getNet]]
  if {![dict exists $scan_clock_chains $domain]} {
    error "scan_stitch: [$inst getName] is clocked from '$domain', which has no chains"
  }
  set box [$inst getBBox]
  set x [expr {int(($cells_per_side - 1) * double([$box xCenter] - [$core xMin]) / [$core dx])}]
  set y [expr {int(($cells_per_side - 1) * double([$box yCenter] - [$core yMin]) / [$core dy])}]
  dict lappend flops $domain [list [hilbert $x $y $order] $inst]
}

proc port_term {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan_stitch: no port $name"
  }
  return $bterm
}

proc output_net {inst} {
  set output [$inst findITerm QN]
  if {[$output getNet] eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
    $output connect $net
  }
  return [$output getNet]
}

set report {}
dict for {domain chains} $scan_clock_chains {
  set ordered [lmap item [lsort -integer -index 0 [dict get $flops $domain]] { lindex $item 1 }]
  set count [llength $chains]
  set total [llength $ordered]
  set k 0
  foreach chain $chains {
    set first [expr {$k * $total / $count}]
    set last [expr {($k + 1) * $total / $count - 1}]
    set members [lrange $ordered $first $last]

    # scan_out must never follow a synchronizer or a reset stage
    for {set end [expr {[llength $members] - 1}]} {$end >= 0} {incr end -1} {
      if {![unfit_chain_end [lindex $members $end] $domain]} {
        break
      }
    }
    if {$end < 0} {
      error "scan_stitch: chain $chain has no register that may end it"
    }
    set members [concat [lreplace $members $end $end] [list [lindex $members $end]]]

    set previous [[port_term scan_in\[$chain\]] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block scan_in\[$chain\]]
      [port_term scan_in\[$chain\]] connect $previous
    }
    foreach inst $members {
      [$inst findITerm SI] connect $previous
      set previous [output_net $inst]
    }

    # the scan output leaves its tie cell for the chain's last register
    set port [port_term scan_out\[$chain\]]
    set tie_net [$port getNet]
    $port disconnect
    if {$tie_net ne "NULL" && ![llength [$tie_net getBTerms]]} {
      set loads [lmap iterm [$tie_net getITerms] { if {[$iterm isOutputSignal]} { continue } else { set iterm } }]
      if {![llength $loads]} {
        foreach iterm [$tie_net getITerms] {
          odb::dbInst_destroy [$iterm getInst]
        }
        odb::dbNet_destroy $tie_net
      }
    }
    $port connect $previous
    lappend report [list $chain $domain [llength $members] [[lindex $members 0] getName] [[lindex $members end] getName]]
    incr k
  }
}

set file [open $results/scan_chains.txt w]
foreach line $report {
  puts $file [join $line \t]
  puts "scan_stitch: chain [lindex $line 0] on [lindex $line 1], [lindex $line 2] registers"
}
close $file

save_stage $::env(STAGE_OUT)
save_netlist scan

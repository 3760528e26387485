# platform
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lef_dir $platform_dir/lef
set lib_dir $platform_dir/lib/NLDM

set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef \
  $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef \
  $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_masters {fakeram_256x128 fakeram7_256x32 fakeram_32x46}
set macro_lefs [lmap master $macro_masters { string cat $lef_dir/$master.lef }]

# slow corner, every threshold flavour; the macros have a typical view only
set liberty_files {}
foreach flavour {RVT LVT SLVT} {
  lappend liberty_files \
    $lib_dir/asap7sc7p5t_AO_${flavour}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_INVBUF_${flavour}_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${flavour}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${flavour}_SS_nldm_220123.lib \
    $lib_dir/asap7sc7p5t_SIMPLE_${flavour}_SS_nldm_211120.lib.gz
}
foreach master $macro_masters {
  lappend liberty_files $lib_dir/$master.lib
}

set site asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_R
# weak cells crowd the pins; flip-flops without a scan twin would break the chains
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4*}
set thread_count 8

# design
set design_top greenockite
set results $::env(RESULTS)
set revision $::env(REV)
set sdc_file $::env(SDC)
set scan_ports_free 1

# floorplan: the core outline comes from the scan-inserted netlist (outline.tcl of the level); the second
# revision keeps the first one's height and gives up a strip at the east edge
set core_utilization {a 0.51 b 0.56}
set core_aspect_ratio 1.4
set core_margin 1.08
set macro_halo 2.0
set pin_channel 10.0
set macro_gap [expr {2 * $macro_halo}]
set tap_distance 25
# each memory macro's clock gate, fixed on a free site within reach of its macro's clock pin, or else in a
# short row of its own across the channel, which keeps a margin to both macros
set macro_gate_master ICGx8DC_ASAP7_75t_*
set macro_gate_reach 10.0
set macro_gate_row_margin $macro_halo

# pins, all coordinates in um on the die; the band between the macro rows holds the west and east pins
set pin_length 0.5
set west_pin_layer M4
set east_pin_layer M4
set north_pin_layer M5
set clock_pin_layer M7
set west_pin_pitch 0.576
set east_pin_pitch 0.576
set north_pin_pitch 0.384
set north_pin_east_margin 4.0
set clock_pin_x 145.0
set clock_pin_pitch 1.024
# the report stream's output registers stand beside their east pins, each with room for SDFHx4
set port_register_pins {report_valid report_last report_data*}
set port_register_room_master SDFHx4_ASAP7_75t_R
set port_register_reach 30.0

# routing layers: signals up to M7, M8 and M9 carry only the supply
set signal_layers M2-M7
set clock_layers M4-M7

# power grid
set rail_width 0.018
set m5_strap {width 0.216 spacing 0.144 pitch 6.48 offset 1.08}
set m6_strap {width 0.288 spacing 0.192 pitch 6.48 offset 1.62}
set m7_strap {width 0.544 spacing 0.448 pitch 10.8 offset 4.32}
set m8_strap {width 1.6 spacing 1.6 pitch 12.96 offset 6.48}
set m9_strap {width 1.6 spacing 1.6 pitch 12.96 offset 6.48}
# the resource table's macro draws as much as a 256x128 macro on a twentieth of its area, and takes its
# supply over dense straps of its own
set small_macros {fakeram_32x46}
set small_macro_m5_strap {width 0.216 spacing 0.144 pitch 1.44 offset 0.36}
set small_macro_m6_strap {width 0.288 spacing 0.192 pitch 1.92 offset 0.48}
set small_macro_m7_strap {width 0.544 spacing 0.448 pitch 2.88 offset 0.32}
# the deck's via spacing on V6 and V8 needs wider cut pitches than the generator's default
set m6_m7_cut_pitch 0.078
set m8_m9_cut_pitch 0.114

# placement
set place_density 0.62
set place_seed 1
set place_repair_timing 1

# spare cells
# columns by rows of clusters over the band and over each row region beside the macro rows; a channel
# narrower than the split takes one column. Both revisions must come to the same count
set spare_prefix spare_
set spare_gates {INVx1 3 NAND2x1 2 NOR2x1 2 AO21x1 1 OA21x2 1 AO22x1 1 XOR2x1 1 BUFx2 1}
set spare_flops {SDFHx1 3}
set spare_tie TIELOx1
set spare_clock clk
set spare_flavour R
set spare_band_grid {11 2}
set spare_channel_grid {2 3}
set spare_channel_width 3.0
set spare_channel_split 20.0
set spare_clusters 37
set spare_cluster_rows 4

# scan: chains 0 to 6 on clk and chain 7 on hclk
set scan_clock_chains {clk {0 1 2 3 4 5 6} hclk {7}}
set scan_enable_port scan_en

# clock tree of BUFx12-class cells; clock wires are estimated on M5, where they will mostly run, and a
# register delayed for useful skew takes a smaller buffer
set clock_wire_layer M5
set clock_root_buffer BUFx12f_ASAP7_75t_SL
set clock_buffers {BUFx12f_ASAP7_75t_SL}
set clock_max_skew 30
set macro_clock_pin clk
set macro_clock_reach 12.0
set useful_skew_buffer BUFx4f_ASAP7_75t_SL
set useful_skew_rounds 2

# repair behind the clock tree, in ps
set setup_margin 10
set hold_margin 10

# routing: the router's default cut of a quarter of each layer's tracks; M8 and M9 stay out of reach
set route_layer_adjustments {M2-M7 0.25}

# fill: every row is closed before detailed routing, so that each well reaches a tap and the router sees
# the decoupling cells' own metal; the widest cells go first, which keeps the count of fill cells low
set filler_cells {}
foreach flavour {R L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend filler_cells ${cell}_ASAP7_75t_$flavour
  }
}

# ECO on the routed database, and extraction by the kit's rules; hold keeps a margin there, because the
# sign-off times each corner in a session of its own, where the port budgets refer to that corner's
# mean clock arrival, and reads hold at the ports a few ps worse than the flow's session of all corners
set eco_rounds 3
set eco_hold_margin 10
set rcx_rules $platform_dir/rcx_patterns.rules

# timing corners behind the placement: slow for setup, fast for hold, typical for clock slew; the
# macros have a typical view only, which every corner reads
set flow_corners {slow typical fast}
set corner_suffix {slow SS typical TT fast FF}

# stage databases
proc open_stage {database} {
  global liberty_files thread_count platform_dir
  set_thread_count $thread_count
  foreach file $liberty_files {
    read_liberty $file
  }
  read_db $database
  read_constraints
  set_dont_use [get_lib_cells $::dont_use_cells]
  source $platform_dir/setRC.tcl
  # the platform gives the supply layers no resistance
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
}

proc save_stage {name} {
  global results
  write_db $results/$name.odb
  write_def $results/$name.def
}

proc save_netlist {name} {
  global results tap_master filler_cells
  write_verilog -remove_cells [concat $tap_master $filler_cells] $results/$name.v
}

# every pattern of a query in the constraints must find something
set constraint_queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}

proc strict_query {query args} {
  set found [uplevel 1 [list ::strict_$query {*}$args]]
  set options {}
  set patterns {}
  for {set i 0} {$i < [llength $args]} {incr i} {
    set word [lindex $args $i]
    if {$word in {-filter -of_objects -hsc}} {
      lappend options $word [lindex $args [incr i]]
    } elseif {[string match -* $word]} {
      lappend options $word
    } else {
      lappend patterns {*}$word
    }
  }
  if {"-of_objects" ni $options && "-quiet" ni $options} {
    foreach pattern $patterns {
      if {![llength [uplevel 1 [list ::strict_$query -quiet {*}$options $pattern]]]} {
        lappend ::unmatched_constraints "$query $pattern"
      }
    }
  }
  return $found
}

proc read_constraints {} {
  global sdc_file constraint_queries unmatched_constraints
  set unmatched_constraints {}
  foreach query $constraint_queries {
    rename $query ::strict_$query
    interp alias {} $query {} strict_query $query
  }
  read_sdc $sdc_file
  foreach query $constraint_queries {
    interp alias {} $query {}
    rename ::strict_$query $query
  }
}

# the rules that every placed stage keeps
proc check_flow_rules {stage} {
  global unmatched_constraints
  set faults {}

  foreach query $unmatched_constraints {
    lappend faults "constraint matches nothing: $query"
  }
  if {![check_setup -unconstrained_endpoints -verbose]} {
    lappend faults "unconstrained endpoints"
  }

  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set site [[lindex [$block getRows] 0] getSite]
  set macros [lmap inst [$block getInsts] { if {[$inst isBlock]} { set inst } else { continue } }]
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
      lappend faults "macro $name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "macro $name lies outside the core"
    }
    if {([$box xMin] - [$core xMin]) % [$site getWidth] || ([$box yMin] - [$core yMin]) % [$site getHeight]} {
      lappend faults "macro $name is off the placement grid"
    }
    foreach other $macros {
      set next [$other getBBox]
      if {$other ne $inst && [$box xMin] < [$next xMax] && [$next xMin] < [$box xMax] && [$box yMin] < [$next yMax] && [$next yMin] < [$box yMax]} {
        lappend faults "macro $name overlaps [$other getName]"
      }
    }
  }

  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend faults "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
      }
    }
  }
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning} message]} {
      lappend faults "supply $net: $message"
    }
  }

  if {[llength $faults]} {
    foreach fault [lrange $faults 0 49] {
      puts "$stage: $fault"
    }
    error "$stage: [llength $faults] faults against the flow rules"
  }
  puts "$stage: flow rules kept"
}

# slack at the slow corner and the worst paths
proc report_timing_summary {stage} {
  global results
  set file $results/$stage.timing.txt
  report_worst_slack -max > $file
  report_tns >> $file
  report_checks -path_delay max -group_path_count 40 -format summary >> $file
  report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} >> $file
  puts "$stage: worst slack [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps"
}

# liberty files of one corner, the macros' typical views included
proc corner_liberty_files {corner} {
  global liberty_files corner_suffix
  set suffix [dict get $corner_suffix $corner]
  return [lmap file $liberty_files { string map [list _SS_ _${suffix}_] $file }]
}

proc open_corners {database corners} {
  global thread_count platform_dir
  set_thread_count $thread_count
  define_corners {*}$corners
  foreach corner $corners {
    foreach file [corner_liberty_files $corner] {
      read_liberty -corner $corner $file
    }
  }
  read_db $database
  read_stage_constraints
  set_dont_use [get_lib_cells $::dont_use_cells]
  source $platform_dir/setRC.tcl
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
}

# the test controls carry input delays on both clocks; while the flow leaves them free, a clk launch
# captured by hclk registers, or the reverse, is a path of neither mode, and its multicycle hold lands
# 16 ns from any edge, which hold repair would try to pad
proc read_stage_constraints {} {
  global scan_ports_free
  read_constraints
  if {$scan_ports_free} {
    set controls [get_ports {scan_en test_mode}]
    set_false_path -from [get_clocks clk] -through $controls -to [get_clocks hclk]
    set_false_path -from [get_clocks hclk] -through $controls -to [get_clocks clk]
  }
}

# arrival of the rising clock edge at every register and macro clock pin, per corner and clock, and the
# slew there; the insertion delay is the latest late arrival at the slow corner
proc report_clock_tree {stage} {
  global results flow_corners
  set file [open $results/$stage.clock.txt w]
  set pins [all_registers -clock_pins]
  foreach corner $flow_corners {
    set arrivals {}
    foreach pin $pins {
      with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
      if {![regexp {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> clock early late]} {
        continue
      }
      with_output_to_variable text {report_slews -scenes $corner -digits 3 $pin}
      set slew [tcl::mathfunc::max {*}[regexp -all -inline {[0-9.]+(?=\s|$)} [lindex [split $text \n] 0]]]
      set macro [[[[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]] getMaster] isBlock]
      dict lappend arrivals $clock [list $early $late $slew $macro [get_full_name $pin]]
    }
    dict for {clock rows} $arrivals {
      set latest [lindex [lsort -real -index 1 $rows] end]
      set earliest [lindex [lsort -real -index 0 $rows] 0]
      set sharpest [lindex [lsort -real -index 2 $rows] end]
      set middles [lmap row $rows { expr {([lindex $row 0] + [lindex $row 1]) / 2} }]
      set macro_middles [lmap row $rows { if {[lindex $row 3]} { expr {([lindex $row 0] + [lindex $row 1]) / 2} } else { continue } }]
      set line [format "%-8s %-5s sinks %5d  late max %6.1f ps (%s)  early min %6.1f ps  mean %6.1f ps  spread %5.1f ps  slew max %5.1f ps (%s)" \
        $corner $clock [llength $rows] [lindex $latest 1] [lindex $latest 4] [lindex $earliest 0] \
        [expr {[tcl::mathop::+ {*}$middles] / [llength $middles]}] \
        [expr {[tcl::mathfunc::max {*}$middles] - [tcl::mathfunc::min {*}$middles]}] [lindex $sharpest 2] [lindex $sharpest 4]]
      if {[llength $macro_middles]} {
        append line [format "  macros %6.1f to %6.1f ps" [tcl::mathfunc::min {*}$macro_middles] [tcl::mathfunc::max {*}$macro_middles]]
      }
      puts $file $line
      puts "$stage: $line"
    }
  }
  close $file
}

# setup and hold slack at each corner, and the worst hold paths
proc report_corner_slack {stage} {
  global results flow_corners
  set file [open $results/$stage.corners.txt w]
  foreach corner $flow_corners {
    set line [format "%-8s setup WNS %8.1f ps  TNS %10.1f ps  hold WNS %8.1f ps  TNS %10.1f ps" $corner \
      [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
      [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
    puts $file $line
    puts "$stage: $line"
  }
  close $file
  report_checks -path_delay min -group_path_count 20 -format summary > $results/$stage.hold.txt
  report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout} >> $results/$stage.hold.txt
}

# once input delays refer to a register's clock pin, the unloaded AHB inputs that the design ignores
# count as unconstrained endpoints, so the rules are kept against the constraints as read before the
# tree, which match the same objects
proc check_stage_rules {stage} {
  set ::clock_tree_built 0
  read_stage_constraints
  check_flow_rules $stage
  set ::clock_tree_built 1
  read_stage_constraints
}


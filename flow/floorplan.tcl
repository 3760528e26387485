source [file dirname [info script]]/settings.tcl

set_thread_count $thread_count
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach file $liberty_files {
  read_liberty $file
}
read_verilog $::env(NETLIST)
link_design $design_top
read_constraints
set_dont_use [get_lib_cells $dont_use_cells]

# outline
source $::env(OUTLINE)
if {$outline_revision ne $revision} {
  error "floorplan: the outline is drawn for revision $outline_revision, not $revision"
}
initialize_floorplan -die_area $die_area -core_area $core_area -site $site
source $platform_dir/openRoad/make_tracks.tcl
lassign $core_area core_left core_bottom core_right core_top
set block [ord::get_db_block]
set row_height [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getHeight]]
set site_width [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getWidth]]

# macros, found by master and instance name, in index order
proc find_macros {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[[$inst getMaster] getName] eq $master && [string match $pattern $name]} {
      regexp {\[(\d+)\]} $name -> index
      if {![info exists index]} {
        set index 0
      }
      lappend found [list $index $inst]
      unset index
    }
  }
  if {![llength $found]} {
    error "floorplan: no $master matches $pattern"
  }
  return [lmap item [lsort -integer -index 0 $found] { lindex $item 1 }]
}

proc pairs {insts} {
  set units {}
  foreach {west east} $insts {
    lappend units [list pair $west $east]
  }
  return $units
}

set tone_banks [find_macros fakeram_256x128 {u_tone_buffer.g_bank\[*\].u_ram.*}]
set tone_half0 {}
set tone_half1 {}
foreach inst $tone_banks {
  regexp {g_bank\\?\[(\d+)} [$inst getName] -> bank
  if {$bank < 8} {
    lappend tone_half0 $inst
  } else {
    lappend tone_half1 $inst
  }
}

# west to east; a pair turns its pin edges towards one channel, a stack faces a channel of its own
set north_units [concat \
  [pairs $tone_half1] \
  [pairs [find_macros fakeram_256x128 {u_ifft.u_work*}]] \
  [list [list pair [find_macros fakeram_256x128 {u_ifft.u_twiddle.*}] [find_macros fakeram_32x46 {u_sequencer.u_table.*}]]]]
set south_units [concat \
  [pairs $tone_half0] \
  [list [concat stack [find_macros fakeram7_256x32 {u_descrambler.g_lane\[*\].u_sine.*}]]] \
  [pairs [find_macros fakeram_256x128 {u_search.u_profile*}]]]

# read data sits low on the macros' west edge: north macros stay upright and south macros
# are flipped, so that it faces the band between the rows
set facing(north,east) MY
set facing(north,west) R0
set facing(south,east) R180
set facing(south,west) MX

proc on_grid {value origin step direction} {
  set steps [expr {($value - $origin) / $step}]
  set steps [expr {$direction eq "up" ? ceil($steps - 1e-6) : floor($steps + 1e-6)}]
  return [format %.3f [expr {$origin + $steps * $step}]]
}

# a macro placed on the rows alone can leave its M4 signal pins between the M4 tracks, where the router
# finds no access to them, so each macro moves inwards by whole rows until its pins are on the tracks
set m4_tracks [[ord::get_db_block] findTrackGrid [[[ord::get_db] getTech] findLayer M4]]
lassign [$m4_tracks getGridPatternY 0] m4_track_origin m4_track_count m4_track_step

proc on_m4_tracks {inst} {
  global m4_track_origin m4_track_step
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      set box [$iterm getBBox]
      return [expr {(([$box yMin] + [$box yMax]) / 2 - $m4_track_origin) % $m4_track_step == 0}]
    }
  }
  return 1
}

proc place_on_tracks {inst left y orientation inwards} {
  global row_height
  for {set rows 0} {$rows <= 16} {incr rows} {
    set row_y [format %.3f [expr {$y + $inwards * $rows * $row_height}]]
    $inst setPlacementStatus PLACED
    place_macro -macro_name [$inst getName] -location [list $left $row_y] -orientation $orientation -exact
    if {[on_m4_tracks $inst]} {
      return $row_y
    }
  }
  error "floorplan: [$inst getName] finds no row with its pins on the M4 tracks"
}

proc place_row {side units} {
  global core_left core_bottom core_top row_height site_width pin_channel macro_gap facing
  set x $core_left
  foreach unit $units {
    set kind [lindex $unit 0]
    set insts [lrange $unit 1 end]
    if {$kind eq "pair"} {
      set turns [list east west]
    } else {
      set turns [lrepeat [llength $insts] east]
    }
    set offset 0.0
    set unit_right $x
    foreach inst $insts turn $turns {
      set master [$inst getMaster]
      set width [ord::dbu_to_microns [$master getWidth]]
      set height [ord::dbu_to_microns [$master getHeight]]
      if {$side eq "north"} {
        set y [on_grid [expr {$core_top - $offset - $height}] $core_bottom $row_height down]
      } else {
        set y [on_grid [expr {$core_bottom + $offset}] $core_bottom $row_height up]
      }
      set left [on_grid $x $core_left $site_width up]
      set y [place_on_tracks $inst $left $y $facing($side,$turn) [expr {$side eq "north" ? -1 : 1}]]
      $inst setPlacementStatus FIRM
      if {$kind eq "pair"} {
        set x [expr {$left + $width + $pin_channel}]
        set unit_right [expr {$left + $width}]
      } else {
        set offset [expr {$side eq "north" ? $core_top - $y : $y + $height - $core_bottom}]
        set unit_right [expr {$left + $width + $pin_channel}]
      }
    }
    set x [expr {$unit_right + $macro_gap}]
  }
  return $unit_right
}

set north_end [place_row north $north_units]
place_row south $south_units

# rows are cut around the macros, which keeps cells out of their halos; the tap cells end every row too.
# The macros' signal pins leave through the channels between facing pin edges, about 530 of them in a
# 10 um channel, and cells placed there would take the tracks that the pins need, so the rows are cut
# across the whole channel.
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x [expr {$pin_channel / 2}] -halo_width_y $macro_halo

# macro clock gates: each stands at its macro's clock pin, on a free site of the rows nearby or else in a
# short row of its own at the pin's end of the channel. That row holds a tap at each end, the gate at the
# pin and decaps in the rest, so that no other cell is placed into the channel.
proc overlaps {box taken} {
  lassign $box left bottom right top
  if {![dict exists $taken $bottom]} {
    return 0
  }
  foreach other [dict get $taken $bottom] {
    if {$left < [lindex $other 1] && [lindex $other 0] < $right} {
      return 1
    }
  }
  return 0
}

proc take {inst} {
  global taken
  set box [$inst getBBox]
  dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}

proc add_cell {master name x y orientation status} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  $inst setOrient $orientation
  $inst setLocation $x $y
  $inst setPlacementStatus $status
  take $inst
  return $inst
}

# the free site nearest a point, as {distance x y orientation}, searched over the rows nearest first
proc nearest_site {width point_x point_y} {
  global block taken
  set best [list Inf]
  set rows [lsort -integer -index 0 [lmap row [$block getRows] {
    set row_box [$row getBBox]
    list [expr {abs(([$row_box yMin] + [$row_box yMax]) / 2 - $point_y)}] $row
  }]]
  foreach item $rows {
    lassign $item distance_y row
    if {$distance_y >= [lindex $best 0]} {
      break
    }
    set row_box [$row getBBox]
    set step [[$row getSite] getWidth]
    if {[$row_box xMax] - [$row_box xMin] < $width} {
      continue
    }
    set first [expr {[$row_box xMin] + max(0, ($point_x - $width / 2 - [$row_box xMin]) / $step) * $step}]
    set first [expr {min($first, [$row_box xMin] + ([$row_box xMax] - [$row_box xMin] - $width) / $step * $step)}]
    for {set shift 0} {$shift < 64} {incr shift} {
      foreach x [list [expr {$first - $shift * $step}] [expr {$first + $shift * $step}]] {
        set box [list $x [$row_box yMin] [expr {$x + $width}] [$row_box yMax]]
        if {$x < [$row_box xMin] || $x + $width > [$row_box xMax] || [overlaps $box $taken]} {
          continue
        }
        set distance [expr {$distance_y + abs($x + $width / 2 - $point_x)}]
        if {$distance < [lindex $best 0]} {
          set best [list $distance $x [$row_box yMin] [$row getOrient]]
        }
      }
    }
  }
  return $best
}

set taken {}
foreach inst [$block getInsts] {
  if {![$inst isBlock] && [$inst isPlaced]} {
    take $inst
  }
}

set site [[lindex [$block getRows] 0] getSite]
set site_step [$site getWidth]
set row_step [$site getHeight]
set dbu [$block getDbUnitsPerMicron]
set core_box [$block getCoreArea]
set row_orientation {}
foreach row [$block getRows] {
  dict set row_orientation [[$row getBBox] yMin] [$row getOrient]
}
set first_row [lindex [lsort -integer -index 0 [lmap row [$block getRows] { list [[$row getBBox] yMin] [$row getOrient] }]] 0]
set tap_width [[[ord::get_db] findMaster $tap_master] getWidth]
set fill_masters [lsort -integer -decreasing -index 0 [lmap name $filler_cells {
  if {[string match *_R $name]} { list [[[ord::get_db] findMaster $name] getWidth] $name } else { continue }
}]]

set macros [lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} \
  [lmap inst [$block getInsts] { if {[$inst isBlock]} { set inst } else { continue } }]]
set gate_rows 0
foreach inst $macros {
  set pin [$inst findITerm $macro_clock_pin]
  set gate ""
  foreach iterm [[$pin getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set gate [$iterm getInst]
    }
  }
  if {$gate eq "" || ![string match $macro_gate_master [[$gate getMaster] getName]]} {
    error "floorplan: the clock pin of [$inst getName] is not driven by a $macro_gate_master gate"
  }
  set pin_box [$pin getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set width [[$gate getMaster] getWidth]

  set site_found [nearest_site $width $pin_x $pin_y]
  if {[lindex $site_found 0] <= $macro_gate_reach * $dbu} {
    lassign $site_found distance x y orientation
    $gate setOrient $orientation
    $gate setLocation $x $y
    $gate setPlacementStatus FIRM
    take $gate
    puts "floorplan: [$gate getName] at [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] um in the rows,\
      [format %.1f [ord::dbu_to_microns $distance]] um from the clock pin of [$inst getName]"
    continue
  }

  # a short row across the channel on the pin's side, on the row nearest the pin that is still free
  set box [$inst getBBox]
  set margin [expr {round($macro_gate_row_margin * $dbu)}]
  if {$pin_x > ([$box xMin] + [$box xMax]) / 2} {
    set left [expr {[$box xMax] + $margin}]
    set right [expr {[$box xMax] + round($pin_channel * $dbu) - $margin}]
  } else {
    set left [expr {[$box xMin] - round($pin_channel * $dbu) + $margin}]
    set right [expr {[$box xMin] - $margin}]
  }
  set left [expr {[$core_box xMin] + int(ceil(double($left - [$core_box xMin]) / $site_step)) * $site_step}]
  set right [expr {[$core_box xMin] + ($right - [$core_box xMin]) / $site_step * $site_step}]
  set row_y ""
  set candidates {}
  for {set y [expr {[$core_box yMin] + ([$box yMin] - [$core_box yMin] + $row_step - 1) / $row_step * $row_step}]} \
      {$y + $row_step <= [$box yMax]} {incr y $row_step} {
    lappend candidates [list [expr {abs($y + $row_step / 2 - $pin_y)}] $y]
  }
  foreach item [lsort -integer -index 0 $candidates] {
    set y [lindex $item 1]
    set free 1
    foreach row [$block getRows] {
      set row_box [$row getBBox]
      if {[$row_box yMin] == $y && $left < [$row_box xMax] && [$row_box xMin] < $right} {
        set free 0
        break
      }
    }
    if {$free} {
      set row_y $y
      break
    }
  }
  if {$row_y eq "" || $right - $left < $width + 2 * $tap_width} {
    error "floorplan: no room for a clock gate row beside the clock pin of [$inst getName]"
  }
  if {[dict exists $row_orientation $row_y]} {
    set orientation [dict get $row_orientation $row_y]
  } elseif {(($row_y - [lindex $first_row 0]) / $row_step) % 2 == 0} {
    set orientation [lindex $first_row 1]
  } else {
    set orientation [expr {[lindex $first_row 1] eq "R0" ? "MX" : "R0"}]
  }
  set name macro_gate_row_$gate_rows
  odb::dbRow_create $block $name $site $left $row_y $orientation HORIZONTAL [expr {($right - $left) / $site_step}] $site_step
  add_cell $tap_master ${name}_tap_west $left $row_y $orientation LOCKED
  add_cell $tap_master ${name}_tap_east [expr {$right - $tap_width}] $row_y $orientation LOCKED
  if {$pin_x < $left} {
    set gate_x [expr {$left + $tap_width}]
    set gap_left [expr {$gate_x + $width}]
    set gap_right [expr {$right - $tap_width}]
  } else {
    set gate_x [expr {$right - $tap_width - $width}]
    set gap_left [expr {$left + $tap_width}]
    set gap_right $gate_x
  }
  $gate setOrient $orientation
  $gate setLocation $gate_x $row_y
  $gate setPlacementStatus FIRM
  take $gate
  set x $gap_left
  set count 0
  foreach decap $fill_masters {
    lassign $decap decap_width decap_name
    while {$x + $decap_width <= $gap_right} {
      add_cell $decap_name ${name}_decap_$count $x $row_y $orientation LOCKED
      incr x $decap_width
      incr count
    }
  }
  if {$x != $gap_right} {
    error "floorplan: $name leaves [ord::dbu_to_microns [expr {$gap_right - $x}]] um unfilled"
  }
  incr gate_rows
  puts "floorplan: [$gate getName] at [ord::dbu_to_microns $gate_x] [ord::dbu_to_microns $row_y] um in $name,\
    [format %.1f [ord::dbu_to_microns [expr {abs($gate_x + $width / 2 - $pin_x) + abs($row_y + $row_step / 2 - $pin_y)}]]] um from the clock pin of [$inst getName]"
}
puts "floorplan: [llength $macros] macro clock gates placed, $gate_rows of them in rows of their own"

# placement blockages over every part of the core that holds no row (the macros, their halos and the pin
# channels between them), so that global placement and the repair buffers placed from it see only the
# sites that legalization can use. Each band of one row height is cut into the stretches its rows leave
# free, and equal stretches of neighbouring bands are merged into one blockage.
set band_free {}
for {set y [$core_box yMin]} {$y + $row_step <= [$core_box yMax]} {incr y $row_step} {
  set covered {}
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMin] == $y} {
      lappend covered [list [$row_box xMin] [$row_box xMax]]
    }
  }
  set free {}
  set x [$core_box xMin]
  foreach span [lsort -integer -index 0 $covered] {
    lassign $span left right
    if {$left > $x} {
      lappend free [list $x $left]
    }
    set x [expr {max($x, $right)}]
  }
  if {$x < [$core_box xMax]} {
    lappend free [list $x [$core_box xMax]]
  }
  lappend band_free [list $y $free]
}
set open_spans {}
set blockages 0
proc close_span {left right bottom top} {
  global block blockages
  set blockage [odb::dbBlockage_create $block $left $bottom $right $top]
  incr blockages
}
foreach band $band_free {
  lassign $band y free
  set still_open {}
  foreach {span bottom} $open_spans {
    if {$span in $free} {
      lappend still_open $span $bottom
    } else {
      close_span {*}$span $bottom $y
    }
  }
  foreach span $free {
    if {![dict exists $still_open $span]} {
      lappend still_open $span $y
    }
  }
  set open_spans $still_open
}
set band_top [expr {[lindex $band_free end 0] + $row_step}]
foreach {span bottom} $open_spans {
  close_span {*}$span $bottom $band_top
}
puts "floorplan: $blockages placement blockages over the core outside the rows"

# pins
proc port_order {pattern} {
  set ports {}
  foreach port [get_ports $pattern] {
    set name [get_name $port]
    if {![regexp {^(.*)\[(\d+)\]$} $name -> base bit]} {
      set base $name
      set bit -1
    }
    lappend ports [list $base $bit $name]
  }
  return [lmap item [lsort -index 0 [lsort -integer -index 1 $ports]] { lindex $item 2 }]
}

proc place_side {names layer edge start pitch size} {
  global die_area
  lassign $die_area die_left die_bottom die_right die_top
  set position $start
  foreach name $names {
    switch $edge {
      west { set location [list $die_left $position] }
      east { set location [list $die_right $position] }
      north { set location [list $position $die_top] }
      south { set location [list $position $die_bottom] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    set position [expr {$position + $pitch}]
  }
}

set band_bottom $core_bottom
set band_top $core_top
foreach unit [concat $north_units $south_units] {
  foreach inst [lrange $unit 1 end] {
    set box [$inst getBBox]
    if {$unit in $north_units} {
      set band_top [expr {min($band_top, [ord::dbu_to_microns [$box yMin]])}]
    } else {
      set band_bottom [expr {max($band_bottom, [ord::dbu_to_microns [$box yMax]])}]
    }
  }
}
set band_middle [expr {($band_bottom + $band_top) / 2}]

set west_pins [port_order {tone_*}]
set west_start [expr {$band_middle - ([llength $west_pins] - 1) * $west_pin_pitch / 2}]
place_side $west_pins $west_pin_layer west $west_start $west_pin_pitch [list $pin_length 0.024]

set east_pins [concat [port_order {report_*}] [port_order {scan_en test_mode scan_in* scan_out*}]]
set east_start [expr {$band_middle - ([llength $east_pins] - 1) * $east_pin_pitch / 2}]
place_side $east_pins $east_pin_layer east $east_start $east_pin_pitch [list $pin_length 0.024]

# AHB pins end at the east end of the north row, inside the narrower second revision
set north_pins [concat [port_order {ahb_*}] irq]
set north_start [expr {$north_end - $north_pin_east_margin - [llength $north_pins] * $north_pin_pitch}]
place_side $north_pins $north_pin_layer north $north_start $north_pin_pitch [list 0.024 $pin_length]

place_side {clk rst_n hclk hrst_n} $clock_pin_layer south $clock_pin_x $clock_pin_pitch [list 0.032 $pin_length]

# report port registers: the registers that drive the report stream's outputs, whose next value
# report_ready selects, stand in the rows nearest their pins, so that report_ready reaches them over a
# buffer tree of its own beside the east pins. Each keeps room for the largest scan flip-flop that repair
# may size it to.
set port_register_room [[[ord::get_db] findMaster $port_register_room_master] getWidth]
set port_registers 0
foreach name [port_order $port_register_pins] {
  set bterm [$block findBTerm $name]
  # the flip-flop behind the pin, through the inverter or buffer that synthesis may put after its QN
  set net [$bterm getNet]
  set driver ""
  for {set depth 0} {$depth < 3 && $driver eq ""} {incr depth} {
    set source ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set source [$iterm getInst]
      }
    }
    if {$source eq ""} {
      break
    }
    set master [[$source getMaster] getName]
    if {[regexp {^(DFF|SDF)} $master]} {
      set driver $source
    } elseif {[regexp {^(INV|BUF)} $master]} {
      set net [[$source findITerm A] getNet]
    } else {
      break
    }
  }
  if {$driver eq ""} {
    error "floorplan: $name is not driven by a flip-flop"
  }
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set site_found [nearest_site $port_register_room [expr {[$core_box xMax] - $port_register_room}] $pin_y]
  if {[lindex $site_found 0] > $port_register_reach * $dbu} {
    error "floorplan: no site within reach of the pin $name"
  }
  lassign $site_found distance x y orientation
  $driver setOrient $orientation
  $driver setLocation $x $y
  $driver setPlacementStatus FIRM
  dict lappend taken $y [list $x [expr {$x + $port_register_room}]]
  incr port_registers
}
puts "floorplan: $port_registers report port registers placed beside their pins"

# power grid
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
foreach layer {M5 M6 M7 M8 M9} {
  set strap [set [string tolower $layer]_strap]
  add_pdn_stripe -grid core -layer $layer -width [dict get $strap width] -spacing [dict get $strap spacing] \
    -pitch [dict get $strap pitch] -offset [dict get $strap offset]
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch

# the resource table's M4 supply pins join dense M5, M6 and M7 straps over the macro
define_pdn_grid -name small_macros -voltage_domains CORE -macro -cells $small_macros \
  -halo [lrepeat 4 $macro_halo]
foreach layer {M5 M6 M7} {
  set strap [set small_macro_[string tolower $layer]_strap]
  add_pdn_stripe -grid small_macros -layer $layer -width [dict get $strap width] \
    -spacing [dict get $strap spacing] -pitch [dict get $strap pitch] -offset [dict get $strap offset]
}
add_pdn_connect -grid small_macros -layers {M4 M5}
add_pdn_connect -grid small_macros -layers {M5 M6}
add_pdn_connect -grid small_macros -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
add_pdn_connect -grid small_macros -layers {M7 M8}

# the other macros' M4 supply pins join the M5 straps that cross them
define_pdn_grid -name macros -voltage_domains CORE -macro -orient {R0 R180 MX MY} \
  -halo [lrepeat 4 $macro_halo] -default
add_pdn_connect -grid macros -layers {M4 M5}
pdngen

set_routing_layers -signal $signal_layers -clock $clock_layers

save_stage $::env(STAGE_OUT)

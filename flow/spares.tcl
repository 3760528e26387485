source [file dirname [info script]]/settings.tcl
open_stage $::env(STAGE_IN)
set block [ord::get_db_block]
set db [ord::get_db]
set stage $::env(STAGE_OUT)
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# band between the macro rows
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
set band_bottom [$core yMin]
set band_top [$core yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    if {([$box yMin] + [$box yMax]) / 2 < $middle} {
      set band_bottom [expr {max($band_bottom, [$box yMax])}]
    } else {
      set band_top [expr {min($band_top, [$box yMin])}]
    }
  }
}

# row segments in the band, and those beside the macro rows wide enough for a cluster
set band_rows {}
set side_rows {}
set row_orient {}
foreach row [$block getRows] {
  if {[string match macro_gate_row_* [$row getName]]} {
    continue
  }
  set box [$row getBBox]
  set segment [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  dict set row_orient [$box yMin] [$row getOrient]
  if {[$box yMin] >= $band_bottom && [$box yMax] <= $band_top} {
    lappend band_rows $segment
  } elseif {[$box xMax] - [$box xMin] >= [ord::microns_to_dbu $spare_channel_width]} {
    lappend side_rows $segment
  }
}
if {![llength $band_rows]} {
  error "$stage: no rows between the macro rows"
}

# channels: segments beside the macro rows joined upwards where they overlap
set channels {}
foreach segment [lsort -integer -index 1 [lsort -integer -index 0 $side_rows]] {
  lassign $segment x1 y1 x2 y2
  set joined 0
  for {set i 0} {$i < [llength $channels]} {incr i} {
    lassign [lindex $channels $i end] u1 v1 u2 v2
    if {$v2 == $y1 && $x1 < $u2 && $u1 < $x2} {
      lset channels $i end+1 $segment
      set joined 1
      break
    }
  }
  if {!$joined} {
    lappend channels [list $segment]
  }
}

# grid points: the band first, row by row from the west, then each channel from the south
set points {}
lassign $spare_band_grid columns rows
set bottom [tcl::mathfunc::min {*}[lmap segment $band_rows { lindex $segment 1 }]]
set top [tcl::mathfunc::max {*}[lmap segment $band_rows { lindex $segment 3 }]]
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    lappend points [list \
      [expr {[$core xMin] + ($column + 0.5) * ([$core xMax] - [$core xMin]) / $columns}] \
      [expr {$bottom + ($row + 0.5) * ($top - $bottom) / $rows}]]
  }
}
lassign $spare_channel_grid columns rows
foreach channel $channels {
  set bottom [lindex $channel 0 1]
  set top [lindex $channel end 3]
  for {set row 0} {$row < $rows} {incr row} {
    set y [expr {$bottom + ($row + 0.5) * ($top - $bottom) / $rows}]
    foreach segment $channel {
      lassign $segment x1 y1 x2 y2
      if {$y1 <= $y && $y < $y2} {
        break
      }
    }
    set across [expr {$x2 - $x1 < [ord::microns_to_dbu $spare_channel_split] ? 1 : $columns}]
    for {set column 0} {$column < $across} {incr column} {
      lappend points [list [expr {$x1 + ($column + 0.5) * ($x2 - $x1) / $across}] $y]
    }
  }
}
if {[llength $points] != $spare_clusters} {
  error "$stage: the grid gives [llength $points] clusters in [llength $channels] channels, not $spare_clusters"
}

# cells of one cluster, widest first; the tie cell and the gates are kept as they are, the flip-flops
# are left free for the tree builder
set members [list [list $spare_tie 0 1]]
foreach {cell count} $spare_gates {
  for {set i 0} {$i < $count} {incr i} {
    lappend members [list $cell $i 1]
  }
}
foreach {cell count} $spare_flops {
  for {set i 0} {$i < $count} {incr i} {
    lappend members [list $cell $i 0]
  }
}
set widths {}
foreach member $members {
  set master [$db findMaster [lindex $member 0]_ASAP7_75t_$spare_flavour]
  if {$master eq "NULL"} {
    error "$stage: no master [lindex $member 0]_ASAP7_75t_$spare_flavour"
  }
  lappend widths [$master getWidth]
}
set order [lsort -integer -decreasing -indices $widths]

proc spare_cell {master name x y orient} {
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# the flip-flops' clock pins join the clock, so that the tree builder balances them and the timer sees
# no unclocked register; their data and scan pins are tied low like the gates' inputs
set clock_net [[$block findBTerm $spare_clock] getNet]

# each cluster stands on a few rows around its grid point, the cells of each row side by side; the
# detailed placement legalizes them against the placed logic
set kept {}
set cell_count 0
set area 0
set map [open $results/spares.txt w]
puts $map "cluster x_um y_um cells"
set index 0
foreach point $points {
  lassign $point x y
  set cluster [format %sc%02d $spare_prefix $index]
  set first_row [expr {[$core yMin] + round(($y - [$core yMin]) / $row_height - $spare_cluster_rows / 2.0) * $row_height}]

  set net [odb::dbNet_create $block ${cluster}_low]
  set cells {}

  set fill [lrepeat $spare_cluster_rows 0]
  set places {}
  foreach i $order {
    set row [lsearch -exact $fill [tcl::mathfunc::min {*}$fill]]
    lappend places [list $i $row [lindex $fill $row]]
    lset fill $row [expr {[lindex $fill $row] + [lindex $widths $i]}]
  }
  foreach place $places {
    lassign $place i row offset
    lassign [lindex $members $i] cell number keep
    set row_y [expr {$first_row + $row * $row_height}]
    set left [expr {[$core xMin] + int(($x - [lindex $fill $row] / 2 - [$core xMin]) / $site_width) * $site_width + $offset}]
    set name ${cluster}_[string tolower $cell]_$number
    set inst [spare_cell [$db findMaster ${cell}_ASAP7_75t_$spare_flavour] $name $left $row_y [dict get $row_orient $row_y]]
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
        $iterm connect $clock_net
      } elseif {[$iterm isInputSignal] || ($cell eq $spare_tie && [$iterm isOutputSignal])} {
        $iterm connect $net
      }
    }
    if {$keep} {
      lappend kept $name
    }
    lappend cells $inst
  }

  foreach inst $cells {
    set master [$inst getMaster]
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
  incr cell_count [llength $cells]
  puts $map [format "%s %.3f %.3f %d" $cluster [ord::dbu_to_microns [expr {round($x)}]] [ord::dbu_to_microns [expr {round($y)}]] [llength $cells]]
  incr index
}
close $map
set_dont_touch [get_cells $kept]
global_connect

puts [format "%s: %d spare clusters, %d cells (%d dont_touch, %d flip-flops free), %.1f um2" \
  $stage [llength $points] $cell_count [llength $kept] [expr {$cell_count - [llength $kept]}] $area]

check_flow_rules $stage
save_stage $stage

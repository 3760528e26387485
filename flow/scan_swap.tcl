source [file dirname [info script]]/settings.tcl
open_stage $::env(STAGE_IN)

# every flip-flop with a scan twin becomes that twin, under its own name; the scan inputs stay open
# until the chains are stitched by location
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm $scan_enable_port] getNet]
set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^DFF([HL])QNx(\d)_(ASAP7_75t_\w+)$} [[$inst getMaster] getName] -> edge size flavour]} {
    continue
  }
  set twin [$db findMaster SDF${edge}x${size}_$flavour]
  if {$twin eq "NULL"} {
    error "scan_swap: no scan twin for [[$inst getMaster] getName]"
  }
  set name [$inst getName]
  set location [$inst getLocation]
  set orientation [$inst getOrient]
  set status [$inst getPlacementStatus]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  # a register that the floorplan has placed keeps its site
  if {$status ne "NONE" && $status ne "UNPLACED"} {
    $scan_inst setOrient $orientation
    $scan_inst setLocation {*}$location
    $scan_inst setPlacementStatus $status
  }
  incr swapped
}
global_connect
puts "scan_swap: $swapped flip-flops swapped"

set left [lmap inst [$block getInsts] {
  if {[regexp {^DFF} [[$inst getMaster] getName]]} { $inst getName } else { continue }
}]
puts "scan_swap: [llength $left] flip-flops without a scan twin: [lrange $left 0 9]"

save_stage $::env(STAGE_OUT)

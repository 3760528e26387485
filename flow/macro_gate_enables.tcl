source [file dirname [info script]]/settings.tcl
# after the clock tree: propagated clocks, placement parasitics, slow corner
set ::clock_tree_built 1
open_stage $::env(STAGE_IN)
estimate_parasitics -placement

# the setup slack at the enable of each memory macro's clock gate, one row a gate
set enables {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![$inst isBlock]} {
    continue
  }
  foreach iterm [[[$inst findITerm $macro_clock_pin] getNet] getITerms] {
    if {[$iterm isOutputSignal] && [string match $macro_gate_master [[[$iterm getInst] getMaster] getName]]} {
      lappend enables [get_pins [string map {\\ {}} [[$iterm getInst] getName]]/ENA]
    }
  }
}
if {[llength $enables] != 24} {
  error "macro_gate_enables: [llength $enables] macro clock gates, not 24"
}
report_checks -path_delay max -to $enables -group_path_count 24 -endpoint_path_count 1 -format end \
  > $::env(STAGE_OUT).txt
puts "macro_gate_enables: [llength $enables] gates"

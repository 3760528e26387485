# words of the command line, name=value as tools.mk writes them
foreach word $argv {
  lassign [split $word =] name value
  set option($name) $value
}
foreach name {top lanes sdc out stages threads libs lefs files} {
  if {![info exists option($name)]} {
    error "synth.tcl: $name=... missing"
  }
}

set_thread_count $option(threads)

# the first library sets the units, so the macros come last
read_liberty [split $option(libs) ,]
read_lef [split $option(lefs) ,]

# weak cells crowd the pins; scan cells are the flow's to insert; latches and all flip-flops but the
# rising-edge ones that have a scan twin would stay out of the chains
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4* DFFLQN* DHL* DLL*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L} -per_port

# registers pair by name with the RTL, none is joined with an equal twin, and each stores
# the RTL value rather than its complement
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $option(top) -parameter LANES=$option(lanes) {*}[split $option(files) ,]

set scan_ports_free 1
read_sdc -read_dir /opt/signoff $option(sdc)
# a late derate 5% above the layout's leaves room for the wires that synthesis only estimates
set_timing_derate -late 1.10

synthesize -effort high -stages $option(stages)

write_netlist $option(out)
report_cell_usage > [file rootname $option(out)].cells.txt
report_results > [file rootname $option(out)].results.txt
report_estimate -path_count 4 > [file rootname $option(out)].estimate.txt
report_checks -path_count 40 -format end > [file rootname $option(out)].checks.txt

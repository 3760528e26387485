source [file dirname [info script]]/settings.tcl
open_stage $::env(STAGE_IN)
estimate_parasitics -placement

# every failing setup endpoint at the slow corner, worst path of each, on placement parasitics
report_checks -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0 -format summary \
  > $::env(STAGE_OUT).txt

# and every endpoint within 100 ps, which the clock tree and routing may still push over
report_checks -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max 100 -format summary \
  > $::env(STAGE_OUT).margin.txt

# the report stream's ready input, whose exception keeps it a path into the port registers
report_checks -path_delay max -from [get_ports report_ready] -group_path_count 3 > $::env(STAGE_OUT).report_ready.txt

report_worst_slack -max
report_tns

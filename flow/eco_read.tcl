source [file dirname [info script]]/settings.tcl

# the ECO's patched layout comes as DEF: the database is built again from the kit's LEFs and that DEF
set_thread_count $thread_count
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(STAGE_IN)
save_stage $::env(STAGE_OUT)

set ::clock_tree_built 1
source flow/fec_top/load.tcl
source flow/fec_top/report.tcl

# filler cells carry the rails only, so they go in after routing
# each flavour takes fillers of its own implant
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# global_connect passes over dont-touch cells, which left the trunk buffers'
# supply pins on no net (third top: grid and ir failed on them), so the
# trunk is released first
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
global_connect
check_placement -verbose

# the database and DEF before extraction, which drops the router's patches
write_db $::env(TOP_OUT)
write_def [file rootname $::env(TOP_OUT)].def
write_verilog -remove_cells {FILLER* TAPCELL*} [file rootname $::env(TOP_OUT)].v

# fillers are left out of the counts below
foreach inst [$block getInsts] {
  if {[string match FILLER* [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
  }
}

set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef [file rootname $::env(TOP_OUT)].spef
report_stage final

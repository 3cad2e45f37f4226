set ::clock_tree_built 1
source flow/common/load.tcl
source flow/common/report.tcl

# filler cells carry the rails only, so they go in after routing
# each flavour takes fillers of its own implant
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

# the database and DEF before extraction, which drops the router's patches
write_db $::env(PART_OUT)
write_def [file rootname $::env(PART_OUT)].def
write_verilog -remove_cells {FILLER* TAPCELL*} [file rootname $::env(PART_OUT)].v

# fillers are left out of the counts below
foreach inst [$block getInsts] {
  if {[string match FILLER* [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
  }
}

set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef [file rootname $::env(PART_OUT)].spef
report_stage final

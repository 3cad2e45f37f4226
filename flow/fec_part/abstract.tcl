source flow/common/load.tcl

# one corner a session, since a view written with several loaded takes the
# slow clock-to-output at every corner
set corner $::env(PART_CORNERS)
estimate_parasitics -placement
write_timing_model -library_name fec_part_$corner -cell_name fec_part $::env(PART_VIEW_DIR)/fec_part_$corner.lib

if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $::env(PART_VIEW_DIR)/fec_part.lef
}

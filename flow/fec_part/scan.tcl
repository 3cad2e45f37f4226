source flow/common/load.tcl

# a quick placement gives the locations that the chains follow
global_placement -density 0.60 -pad_left 1 -pad_right 1
source flow/common/scan_stitch.tcl

write_db $::env(PART_OUT)

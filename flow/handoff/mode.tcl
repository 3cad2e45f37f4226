source flow/handoff/load.tcl

write_sdc -no_timestamp -digits 6 $::env(HANDOFF_OUT)

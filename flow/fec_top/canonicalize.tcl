# The partition is hardened at its default parameters. Yosys still writes
# them on each black-box instance, which the netlist readers of OpenROAD and
# sign-off reject, so every parameter on those instances is dropped here.
set listing $::env(OBJECTS_DIR)/fec_part_instances.il
tee -q -o $listing dump t:fec_part
set file [open $listing]
set names {}
foreach {match name} [regexp -all -inline -line {^\s*parameter \\(\S+)} [read $file]] {
  lappend names $name
}
close $file
foreach name [lsort -unique $names] {
  setparam -unset $name t:fec_part
}

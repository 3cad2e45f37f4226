set platform $::env(FLOW_HOME)/platforms/asap7
source $platform/liberty_suppressions.tcl

# Placement reads the slow corner alone. From the clock tree on, the fast
# corner comes in too, for hold, with the partition's view of each corner.
set corners [expr {[info exists ::env(TOP_CORNERS)] ? $::env(TOP_CORNERS) : "ss"}]
set part_lib [expr {[info exists ::env(TOP_PART_LIB)] ? $::env(TOP_PART_LIB) : ""}]
if {[info exists ::env(TOP_CORNERS)]} {
  define_corners {*}$corners
}
foreach corner $corners {
  set process [string toupper $corner]
  set options [expr {[info exists ::env(TOP_CORNERS)] ? [list -corner $corner] : {}}]
  foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_{LVT,RVT,SLVT}_${process}_nldm_*]] {
    read_liberty {*}$options $lib
  }
  if {$part_lib ne ""} {
    read_liberty {*}$options [string map [list _ss.lib _$corner.lib] $part_lib]
  }
}

read_db $::env(TOP_IN)
read_sdc $::env(TOP_SDC)
source $platform/setRC.tcl

set block [ord::get_db_block]
file mkdir $::env(TOP_REPORTS)

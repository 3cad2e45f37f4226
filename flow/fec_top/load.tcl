set platform $::env(FLOW_HOME)/platforms/asap7
source $platform/liberty_suppressions.tcl

# slow corner: every Vt that synthesis may use, and the partition's view
foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_{LVT,RVT,SLVT}_SS_nldm_*]] {
  read_liberty $lib
}
if {[info exists ::env(TOP_PART_LIB)] && $::env(TOP_PART_LIB) ne ""} {
  read_liberty $::env(TOP_PART_LIB)
}

read_db $::env(TOP_IN)
read_sdc $::env(TOP_SDC)
source $platform/setRC.tcl

set block [ord::get_db_block]
file mkdir $::env(TOP_REPORTS)

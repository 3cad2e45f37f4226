set stage_start [clock seconds]
suppress_message STA 1111
suppress_message STA 1140
suppress_message STA 1212

set platform $::env(FLOW_HOME)/platforms/asap7
set library_dir $platform/lib/NLDM

# the flavours are those whose LEF came in with synthesis
read_db $::env(PART_IN)
set flavours {}
foreach lib [[ord::get_db] getLibs] {
  if {[regexp {asap7sc7p5t_28_(S?L|R)_} [$lib getName] -> tag]} {
    lappend flavours ${tag}VT
  }
}

# slow corner for setup, fast corner for hold; the SRAMs have one view for all
set corners [expr {[info exists ::env(PART_CORNERS)] ? $::env(PART_CORNERS) : "ss ff"}]
define_corners {*}$corners
foreach corner $corners {
  set process [string toupper $corner]
  foreach flavour $flavours {
    foreach {group stamp} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
      read_liberty -corner $corner $library_dir/asap7sc7p5t_${group}_${flavour}_${process}_nldm_$stamp
    }
  }
  read_liberty -corner $corner $library_dir/fakeram_256x128.lib
  read_liberty -corner $corner $library_dir/fakeregfile_128x64.lib
}

source $platform/setRC.tcl
read_sdc $::env(PART_SDC)

set_dont_use $::env(PART_DONT_USE)
set block [ord::get_db_block]
file mkdir $::env(PART_REPORTS)

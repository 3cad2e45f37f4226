set platform $::env(FLOW_HOME)/platforms/asap7
source $platform/liberty_suppressions.tcl
suppress_message STA 1212

# libraries, one set per corner; the SRAMs have a typical view only
set level $::env(HANDOFF_LEVEL)
set corners $::env(HANDOFF_CORNERS)
define_corners {*}$corners
foreach corner $corners {
  set process [string toupper $corner]
  foreach flavour {LVT RVT SLVT} {
    foreach {group stamp} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz} {
      read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${process}_nldm_$stamp
    }
    # OpenSTA passes no edge through a clock gate whose test enable is held
    # at 1, which drops the gated registers from the mean clock arrival in
    # the test modes. The register library is therefore read from a copy
    # without the condition on the gate's clock arc, as sign-off reads it.
    read_liberty -corner $corner $::env(HANDOFF_LIBRARIES)/asap7sc7p5t_SEQ_${flavour}_${process}_nldm_220123.lib
  }
  if {$level eq "fec_part"} {
    read_liberty -corner $corner $platform/lib/NLDM/fakeram_256x128.lib
    read_liberty -corner $corner $platform/lib/NLDM/fakeregfile_128x64.lib
  } else {
    read_liberty -corner $corner $::env(HANDOFF_PART_VIEWS)/fec_part_$corner.lib
  }
}

# the hand-off netlist on the cells' abstracts
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
if {$level eq "fec_part"} {
  read_lef $platform/lef/fakeram_256x128.lef
  read_lef $platform/lef/fakeregfile_128x64.lef
} else {
  read_lef $::env(HANDOFF_PART_LEF)
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $level

# extracted parasitics of each corner
foreach corner $corners {
  read_spef -corner $corner $::env(HANDOFF_SPEF_[string toupper $corner])
}

# the SDC measures the port registers' mean clock arrival on the built tree
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

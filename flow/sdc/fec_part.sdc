# sign-off sets SIGNOFF_MODE to func, shift or capture. The flow leaves it
# unset, so that scan_en and test_mode stay free and shift paths get hold repair.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

# clock
if {$mode eq "shift"} {
  create_clock -name clk -period 8000 [get_ports clk]
} else {
  create_clock -name clk -period 889 [get_ports clk]
}
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the SRAM views are characterised at the typical corner only, so their
# delays get a 10% derate each way at every corner
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# test modes
switch $mode {
  func {
    # functional mode: test logic idle
    set_case_analysis 0 [get_ports test_mode]
    # functional mode: flops take their functional data input
    set_case_analysis 0 [get_ports scan_en]
  }
  shift {
    # shift mode holds the test mode for the whole pattern load
    set_case_analysis 1 [get_ports test_mode]
    # shift mode: every flop takes its scan input
    set_case_analysis 1 [get_ports scan_en]
  }
  capture {
    # capture mode holds the test mode between shifts
    set_case_analysis 1 [get_ports test_mode]
    # capture mode: flops take their functional data input at speed
    set_case_analysis 0 [get_ports scan_en]
  }
}

# drivers and loads at the boundary
set inputs {}
set test_inputs {}
foreach port [all_inputs -no_clocks] {
  if {$mode eq "flow" && [get_full_name $port] in {scan_en test_mode}} {
    lappend test_inputs $port
  } else {
    lappend inputs $port
  }
}
set outputs [all_outputs]

# timing views go without the driver, which write_timing_model would count
# into every arc
if {![info exists ::env(PART_VIEWS)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 $outputs

# port budgets, counted from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set_input_delay {*}$outside -max 560 $inputs
set_input_delay {*}$outside -min 0 $inputs

# the flow times scan_en and test_mode at the functional clock, but they
# switch only for shift at 8.0 ns, so they come without a delay there to keep
# repair off the scan enable tree
if {[llength $test_inputs]} {
  set_input_delay {*}$outside 0 $test_inputs
}

# the crossbar output crosses the die to the destination's arbiter, so the
# partition keeps the smaller share of that path
set crossbar {}
set others {}
foreach port $outputs {
  if {[string match xo_* [get_full_name $port]]} {
    lappend crossbar $port
  } else {
    lappend others $port
  }
}
set_output_delay {*}$outside -max 560 $others
set_output_delay {*}$outside -min 0 $others
set_output_delay {*}$outside -max 710 $crossbar
set_output_delay {*}$outside -min 0 $crossbar

# sign-off sets SIGNOFF_MODE to func, shift or capture. The flow leaves it
# unset, so that scan_en and test_mode stay free and shift paths get hold repair.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

# core clock
if {$mode eq "shift"} {
  create_clock -name clk -period 8000 [get_ports clk]
} else {
  create_clock -name clk -period 889 [get_ports clk]
}

# AXI clock at the test clock mux
set axil_mux [get_pins u_clk_rst.u_axil_mux.mux/Y]
if {$mode eq "shift"} {
  # shift mode: the mux passes clk, so the AXI registers shift at the core rate
  create_generated_clock -name axil_clk -source [get_ports clk] -combinational $axil_mux
} else {
  # the divider is a register; its clock goes on the mux output after it,
  # because a generated clock on the register's own output stops the tree builder
  create_generated_clock -name axil_clk -source [get_ports clk] -divide_by 2 $axil_mux
}

# forwarded AXI clock
create_generated_clock -name axil_clk_o -source $axil_mux -divide_by 1 [get_ports axil_clk_o]

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# test modes
switch $mode {
  func {
    # functional mode: test logic idle and the AXI clock from the divider
    set_case_analysis 0 [get_ports test_mode]
    # functional mode: flops take their functional data input
    set_case_analysis 0 [get_ports scan_en]
  }
  shift {
    # shift mode holds the test mode and routes clk through the AXI clock mux
    set_case_analysis 1 [get_ports test_mode]
    # shift mode: every flop takes its scan input
    set_case_analysis 1 [get_ports scan_en]
  }
  capture {
    # capture mode holds the test mode, which bypasses the reset synchronizers
    set_case_analysis 1 [get_ports test_mode]
    # capture mode: flops take their functional data input at speed
    set_case_analysis 0 [get_ports scan_en]
  }
}

# drivers and loads at the boundary
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# port budgets, counted from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set axil_edge [at_mean_arrival axil_clk]

# ingress from the adjacent inner decoder
set ingress_in [get_ports {in_valid in_sob in_data[*]}]
set_input_delay {*}$core_edge -max 356 $ingress_in
set_input_delay {*}$core_edge -min 0 $ingress_in
set_output_delay {*}$core_edge -max 356 [get_ports in_ready]
set_output_delay {*}$core_edge -min 0 [get_ports in_ready]

# egress to the distant framer
set egress_out [get_ports {out_valid out_sob out_data[*]}]
set_output_delay {*}$core_edge -max 444 $egress_out
set_output_delay {*}$core_edge -min 0 $egress_out
set_input_delay {*}$core_edge -max 444 [get_ports out_ready]
set_input_delay {*}$core_edge -min 0 [get_ports out_ready]

# AXI4-Lite on the divided clock
set axil_in [get_ports s_axil_* -filter "direction == input"]
set axil_out [get_ports s_axil_* -filter "direction == output"]
set_input_delay {*}$axil_edge -max 978 $axil_in
set_input_delay {*}$axil_edge -min 0 $axil_in
set_output_delay {*}$axil_edge -max 978 $axil_out
set_output_delay {*}$axil_edge -min 0 $axil_out

# scan chain ends, half a period either way
if {$mode eq "shift"} {
  set scan_budget 4000
} else {
  set scan_budget 444
}
set_input_delay {*}$core_edge -max $scan_budget [get_ports scan_in[*]]
set_input_delay {*}$core_edge -min 0 [get_ports scan_in[*]]
set_output_delay {*}$core_edge -max $scan_budget [get_ports scan_out[*]]
set_output_delay {*}$core_edge -min 0 [get_ports scan_out[*]]

if {$mode in {func capture}} {
  # scan_en is held at 0 here, so every scan flop and every partition takes
  # its functional input and the chains carry no data at speed. The chain
  # paths are set up in shift at 125 MHz; their hold stays timed in every mode.
  set_false_path -setup -from [get_ports scan_in[*]]
  set_false_path -setup -to [get_ports scan_out[*]]
  set_false_path -setup -to [get_pins -hierarchical */SI]
  set_false_path -setup -to [get_pins u_part*/scan_in[*]]
}

# The test controls are static within a mode, where case analysis holds
# them. The tester settles them well ahead of the clock, so the flow gives
# them the whole period across their fan-out to every scan flop.
set_input_delay {*}$core_edge -max 0 [get_ports {test_mode scan_en}]
set_input_delay {*}$core_edge -min 0 [get_ports {test_mode scan_en}]

# resets
set resets [get_ports {rst_n axil_rst_n}]
if {$mode eq "func" || $mode eq "flow"} {
  # Both resets are asserted asynchronously and enter two-flop
  # synchronizers, so they are bounded to one core period and carry no hold check.
  set_max_delay -ignore_clock_latency 889 -from $resets
}
if {$mode eq "func"} {
  set_false_path -hold -from $resets
} elseif {$mode ne "flow"} {
  # test modes bypass the synchronizers and the tester drives the resets
  # like any other input
  set_input_delay {*}$core_edge -max $scan_budget $resets
  set_input_delay {*}$core_edge -min 0 $resets
}
if {$mode eq "capture"} {
  # The test protocol holds both resets released through every at-speed
  # capture, and pulses them only in shift and slow capture cycles.
  set_case_analysis 1 $resets
}

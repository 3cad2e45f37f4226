# Hold and clock pin patches on the routed top. Not a stage of make
# top-gds and not run by CI: it ran as make top-patch, between the
# threshold-voltage stage and the final stage, at commit 6e0745e, on top
# run 14's routed database, and its route of the touched nets did not
# complete. The flow now mends the causes in the clock tree, ECO and
# threshold-voltage stages. Sign-off of top run 14 read three kinds of
# miss that the stages of that commit left:
#
# - hold at FF in shift from the reset ports into the reset synchronizers'
#   first stage (-54.7 ps), which the ECO's hold step never saw (see the
#   shift session below);
# - hold at SS in func and capture on one AXI scan input
#   (u_axil.s_axil_rdata[25]/SI, -10.4 ps), which the hold repair, at FF
#   alone, does not see;
# - the clock slew at one register that the tree builder hung on a
#   level-two clock net 83 um from its driver (u_sched.tap_nz[35], 90.5 ps
#   at TT against 60 ps).
#
# Each corner is read in a session of its own. The slow session adds a
# clock buffer at each register clock pin over the slew limit and delay
# stages at scan inputs short of hold at SS in func and capture; the fast
# session adds delay stages at the ends of the reset ports' paths and at
# scan inputs short of hold at FF in shift, with 45 ps of margin on the
# port paths, since sign-off counts their delays from its own register
# nearest the mean clock arrival (30 ps earlier at FF than the flow's), and
# then routes the new and changed nets alone, leaving every other wire.
# Only scan inputs and input port paths take delay here: a scan input has
# no setup path in func and capture, and shift runs at 125 MHz; the reset
# ports have a period of setup.
if {![info exists ::env(PATCH_STEP)]} {
  set threads [expr {[info exists ::env(TOP_THREADS)] ? $::env(TOP_THREADS) : 3}]
  set root [file rootname $::env(TOP_OUT)]
  set out $::env(TOP_OUT)
  foreach {step corner input output} [list slow ss $::env(TOP_IN) ${root}_slow.odb fast ff ${root}_slow.odb $out] {
    set ::env(PATCH_STEP) $step
    set ::env(TOP_CORNERS) $corner
    set ::env(TOP_IN) $input
    set ::env(TOP_OUT) $output
    exec openroad -exit -no_init -no_splash -threads $threads [info script] >@ stdout 2>@ stderr
  }
  exit
}

set ::clock_tree_built 1
source flow/fec_top/load.tcl
source flow/fec_top/report.tcl
source flow/fec_top/axil_source.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# the threshold-voltage stage's extraction for every net it has, and
# estimates for the nets that this stage makes
estimate_parasitics -placement
read_spef $::env(TOP_SPEF)

proc read_mode {mode} {
  set ::env(SIGNOFF_MODE) $mode
  read_sdc $::env(TOP_SDC)
  set_propagated_clock [all_clocks]
  if {$mode eq "shift"} {
    # as in the ECO's hold step: clock gates held open by scan_en pass
    # their edges
    set held_open {}
    foreach gate [get_cells -filter "ref_name =~ ICGx*" *] {
      foreach pin [get_pins -of_objects $gate -filter "direction == input"] {
        if {[get_property $pin lib_pin_name] ne "CLK" && [sta::pin_sim_logic_value $pin] eq "1"} {
          lappend held_open $pin
        }
      }
    }
    if {[llength $held_open]} {
      set_logic_dc $held_open
    }
  }
}

set ::patch_nets {}
set ::patch_count 0
proc note_nets {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] in {SIGNAL CLOCK}} {
      lappend ::patch_nets [[$iterm getNet] getName]
    }
  }
}

# one BUFx2 stage in front of a load pin, at the load
proc delay_stage {pin_name} {
  set inst [sta::sta_to_db_inst [[get_pins $pin_name] instance]]
  lassign [$inst getLocation] x y
  set name patch_hold_$::patch_count
  incr ::patch_count
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [get_pins $pin_name] \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name $name -net_name ${name}_net
  set load [$inst findITerm [get_property [get_pins $pin_name] lib_pin_name]]
  note_nets [[[$load getNet] getFirstOutput] getInst]
}

# Hold endpoints short of the margin that this stage may delay: scan inputs,
# and the ends of paths from the two reset ports, with the port margin.
proc patch_hold {corner mode margin port_margin} {
  for {set round 0} {$round < 12} {incr round} {
    set added 0
    foreach path_end [find_timing_paths -path_delay min -slack_max $port_margin \
        -group_path_count 200 -endpoint_path_count 1] {
      set slack [get_property $path_end slack]
      set end_pin [get_property $path_end endpoint]
      set start_pin [get_property [lindex [get_property $path_end points] 0] pin]
      set from_port [expr {[get_full_name $start_pin] in {rst_n axil_rst_n}}]
      set is_scan [expr {[get_property $end_pin lib_pin_name] eq "SI"}]
      if {!$from_port && !$is_scan} {
        if {$slack < 0} {
          puts [format "patch: %s %s %s at %.1f ps, not a scan input or port path, left" $corner $mode [get_full_name $end_pin] $slack]
        }
        continue
      }
      set want [expr {$from_port ? $port_margin : $margin}]
      if {$slack >= $want} continue
      set stages [expr {max(1, int(($want - $slack) / ($corner eq "ss" ? 25.0 : 12.0)))}]
      for {set i 0} {$i < $stages} {incr i} {
        delay_stage [get_full_name $end_pin]
      }
      puts [format "patch: %s %s %s at %.1f ps from %s, %d stages" $corner $mode [get_full_name $end_pin] $slack \
        [get_full_name $start_pin] $stages]
      incr added $stages
    }
    if {!$added} break
  }
}

set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
global_route -start_incremental

if {$::env(PATCH_STEP) eq "slow"} {
  # Register clock pins over 60 ps of slew at SS, each behind a BUFx4 at the
  # register. Sign-off limits clock pins to 60 ps at TT; the tree's leaves
  # read 15 to 40 ps at SS.
  read_mode func
  set count 0
  foreach pin [all_registers -clock_pins] {
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {$slew <= 60.0} continue
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[[$inst getMaster] isBlock]} continue
    lassign [$inst getLocation] x y
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_SL -load_pins [list $pin] \
      -location [list [ord::dbu_to_microns $x] [expr {[ord::dbu_to_microns $y] + 0.27}]] \
      -buffer_name patch_clock_$count -net_name patch_clock_${count}_net
    set iterm [$inst findITerm [get_property $pin lib_pin_name]]
    set buffer [[[$iterm getNet] getFirstOutput] getInst]
    [[$buffer findITerm A] getNet] setSigType CLOCK
    [[$buffer findITerm Y] getNet] setSigType CLOCK
    note_nets $buffer
    puts [format "patch: clock buffer %s at %s, %.1f ps of slew at SS" [$buffer getName] [get_full_name $pin] $slew]
    incr count
  }
  if {$count > 8} {
    error "patch: $count register clock pins over 60 ps at SS, more than a patch should take"
  }
  foreach mode {func capture} {
    read_mode $mode
    patch_hold ss $mode 10.0 10.0
  }
} else {
  # Shift alone: read_sdc adds to the constraints already read, so that in
  # the ECO's and the threshold-voltage stage's sessions, which read func,
  # capture and shift in that order, shift kept func's false hold paths and
  # capture's constant resets, and the reset ports' shift paths went
  # unchecked there. Sign-off passes func and capture at FF.
  read_mode shift
  set_clock_uncertainty -hold 58 -from [get_clocks axil_clk] -to [get_clocks clk]
  # no margin at scan inputs here: the wires are final, and top run 14's
  # sign-off read every scan input at FF in shift positive; a stage beside
  # an egress register at 9.2 ps stopped the first patch's route (DRT-1231)
  patch_hold ff shift 0.0 45.0
  set worst [expr {[sta::worst_slack_cmd min] * 1e12}]
  puts [format "patch: worst hold in shift at FF %.1f ps" $worst]
  if {$worst < 0} {
    error "patch: hold fails in shift at FF"
  }
}

# new cells into rows, every other cell locked
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
set ::patch_nets [lsort -unique $::patch_nets]
foreach name $::patch_nets {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
set out [open [file rootname $::env(TOP_OUT)].nets w]
puts $out [join $::patch_nets \n]
close $out
puts "patch: $::patch_count delay stages, [llength $::patch_nets] nets to route"

if {$::env(PATCH_STEP) eq "slow"} {
  write_db $::env(TOP_OUT)
  exit
}

# The nets of both sessions are routed, every other wire stays.
set names [lsort -unique [split [string trim [exec cat [file rootname $::env(TOP_IN)].nets [file rootname $::env(TOP_OUT)].nets]] \n]]
foreach name $names {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
# The wires of the nets on the cells within 1 um of each new cell go too,
# so that the router finds pin access round the new cells.
set margin [ord::microns_to_dbu 1.0]
set cleared 0
foreach inst [$block getInsts] {
  if {![string match patch_* [$inst getName]]} continue
  set box [$inst getBBox]
  foreach other [$block getInsts] {
    set other_box [$other getBBox]
    if {[$other_box xMax] < [$box xMin] - $margin || [$other_box xMin] > [$box xMax] + $margin
        || [$other_box yMax] < [$box yMin] - $margin || [$other_box yMin] > [$box yMax] + $margin
        || [[$other getMaster] isBlock]} {
      continue
    }
    foreach iterm [$other getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr cleared
      }
    }
  }
}
puts "patch: wires of $cleared more nets round the new cells removed"

# The router can stop with DRT-1231 on a pin that has no access point left
# among the wires round it (top run 14's first patch: an SE pin of an egress
# register beside a new delay stage). As in the ECO, the wires of every net
# on that cell and on the cells within 2 um of it are removed and the route
# runs again, at most three times.
for {set attempt 0} {1} {incr attempt} {
  utl::redirectStringBegin
  set failed [catch {
    detailed_route -output_drc $::env(TOP_REPORTS)/patch_route_drc.rpt -droute_end_iter 64 -verbose 1
  } message]
  set output [utl::redirectStringEnd]
  puts $output
  if {!$failed} {
    break
  }
  if {$attempt >= 3 || ![regexp {Pin (\S+) does not have access point} $output -> pin_name]} {
    error "detailed route: $message"
  }
  set inst_name [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]
  set inst [$block findInst [string map {\\ {}} $inst_name]]
  if {$inst eq "NULL"} {
    set inst [$block findInst $inst_name]
  }
  if {$inst eq "NULL"} {
    error "detailed route: no cell $inst_name for the pin without access point"
  }
  set box [$inst getBBox]
  set margin [ord::microns_to_dbu 2.0]
  set cleared {}
  foreach other [$block getInsts] {
    set other_box [$other getBBox]
    if {[$other_box xMax] < [$box xMin] - $margin || [$other_box xMin] > [$box xMax] + $margin
        || [$other_box yMax] < [$box yMin] - $margin || [$other_box yMin] > [$box yMax] + $margin
        || [[$other getMaster] isBlock]} {
      continue
    }
    foreach iterm [$other getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        lappend cleared [$net getName]
      }
    }
  }
  puts "patch: DRT-1231 at $pin_name, the wires of [llength [lsort -unique $cleared]] nets round [$inst getName] removed, route attempt [expr {$attempt + 2}]"
}
set violations [detailed_route_num_drvs]
puts "patch_route_violations $violations"
if {![design_is_routed]} {
  error "unrouted nets remain"
}
global_connect
axil_source_check $block
if {$violations > 0} {
  write_db [file rootname $::env(TOP_OUT)]_violations.odb
  error "detailed route left $violations violations"
}
write_db $::env(TOP_OUT)

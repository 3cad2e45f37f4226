# Timing ECO on the routed top, between detailed routing and the final
# stage. It repairs slew, capacitance, setup and hold at the slow corner and
# hold at the fast corner on the extraction of the routed database, and
# routes again.
#
# Each corner is repaired in an openroad session of its own: with the slow
# corner loaded beside the fast one, the fast corner takes slow latencies up
# to the AXI divider. The first session therefore only runs the others: an
# extraction of the routed input (unless TOP_SPEF names one), then the
# design repair at SS, then hold at FF with the detailed route.
if {![info exists ::env(ECO_STEP)]} {
  set threads [expr {[info exists ::env(TOP_THREADS)] ? $::env(TOP_THREADS) : 3}]
  set root [file rootname $::env(TOP_OUT)]
  set steps {}
  if {![info exists ::env(TOP_SPEF)] || $::env(TOP_SPEF) eq ""} {
    set ::env(TOP_SPEF) ${root}_input.spef
    lappend steps extract ss $::env(TOP_IN) $::env(TOP_SPEF)
  }
  lappend steps design ss $::env(TOP_IN) ${root}_design.odb hold ff ${root}_design.odb $::env(TOP_OUT)
  foreach {step corner input output} $steps {
    set ::env(ECO_STEP) $step
    set ::env(TOP_CORNERS) $corner
    set ::env(TOP_IN) $input
    set ::env(TOP_OUT) $output
    exec openroad -exit -no_init -no_splash -threads $threads [info script] >@ stdout 2>@ stderr
  }
  exit
}

set ::clock_tree_built 1
source flow/fec_top/load.tcl
source flow/fec_top/rows.tcl
source flow/fec_top/report.tcl
source flow/fec_top/axil_source.tcl
source flow/fec_top/stop_count.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# The extraction of the routed input: the platform's rules, and its via
# resistances per cut (its table for the estimates), which the technology
# file leaves at zero.
if {$::env(ECO_STEP) eq "extract"} {
  foreach {layer ohm} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohm
  }
  set_propagated_clock [all_clocks]
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
  write_spef $::env(TOP_OUT)
  exit
}

proc placement {} {
  set cells {}
  foreach inst [$::block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
  }
  return $cells
}

# Only new and resized cells move in legalisation: every other cell is
# locked around it. Nets on cells that are new, resized or moved lose their
# wires, so that the router connects them again and leaves the rest.
proc legalise {before} {
  set locked {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
        && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  snap_to_rows
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  set nets {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        dict set nets [$net getName] $net
      }
    }
  }
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  return [dict keys $nets]
}

# Nets whose far loads are over the slew target on the extraction, which
# repair_design leaves whole: top run 11's scan enable net net4583 (one
# BUFx24 to 84 loads in a box of 22 x 7 um) read 275.4 ps against the
# 256 ps target before the ECO, repair_design with scan_en free left it as
# it was, and sign-off read 354.7 ps after the route that follows. The
# loads of such a net are split, in the order of their x position, into
# groups of at most 20, each behind a new BUFx12f placed at the group's
# centre and driven from the net, so that legalisation places the new
# buffers and the incremental global route gives the new nets their guides.
# Only nets with at least 16 loads are searched.
proc split_slow_nets {target_ps corner} {
  set master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R]
  set split 0
  foreach net [$::block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} {
      continue
    }
    set loads {}
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] < 16 || $driver eq "" || [[[$driver getInst] getMaster] isBlock]} {
      continue
    }
    set worst 0.0
    foreach iterm $loads {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        set worst 0.0
        break
      }
      set pin [sta::find_pin [$iterm getName]]
      set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
      set worst [expr {max($worst, $slew)}]
    }
    if {$worst <= $target_ps} {
      continue
    }
    set sorted [lsort -integer -index 1 [lmap iterm $loads {list $iterm [lindex [$iterm getAvgXY] 1]}]]
    set groups [expr {([llength $sorted] + 19) / 20}]
    set size [expr {([llength $sorted] + $groups - 1) / $groups}]
    set name [$net getName]
    for {set group 0} {$group < $groups} {incr group} {
      set members [lrange $sorted [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
      set x 0
      set y 0
      foreach member $members {
        lassign [[lindex $member 0] getAvgXY] ok px py
        incr x $px
        incr y $py
      }
      set buffer [odb::dbInst_create $::block $master eco_split_${corner}_${split}_$group]
      set out [odb::dbNet_create $::block eco_split_${corner}_${split}_${group}_out]
      $out setSigType SIGNAL
      foreach member $members {
        set iterm [lindex $member 0]
        $iterm disconnect
        $iterm connect $out
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $out
      $buffer setLocation [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]
      $buffer setPlacementStatus PLACED
      est::estimate_parasitic_net [sta::find_net [$out getName]]
    }
    est::estimate_parasitic_net [sta::find_net $name]
    puts [format "eco: split %s (%d loads, %.1f ps at its worst load) into %d groups" $name [llength $loads] $worst $groups]
    incr split
  }
  puts "eco: $split nets split at $corner"
}

# fill goes back in at the end if the input had it
set fillers 0
foreach inst [$block getInsts] {
  if {[string match FILLER* [[$inst getMaster] getName]]} {
    incr fillers
  }
}
if {$fillers > 0} {
  remove_fillers
  odb::dbBoolProperty_create $block eco_refill 1
}

# Sign-off's extraction times every net that the ECO leaves alone. Nets
# that change are estimated on Steiner trees: with routing as the source,
# the resizer buffers along the global routes loaded from the database,
# which are no tree there (RSZ-0074 on a rebuffer net, or a crash in
# getPinGridPositions). The estimate of every net comes first, because
# estimating single nets before it crashes.
estimate_parasitics -placement
read_spef -corner $corners $::env(TOP_SPEF)
set changed {}
set earlier [file rootname $::env(TOP_IN)].nets
if {[file exists $earlier]} {
  set changed [split [string trim [exec cat $earlier]] \n]
  foreach name $changed {
    est::estimate_parasitic_net [sta::find_net $name]
  }
}

# The trunk's long nets take its wire model, in place of the extraction
# where the ECO gives one a new driver.
source flow/fec_top/trunk.tcl
proc trunk_model {names} {
  set saved $::trunk_long_nets
  set ::trunk_long_nets $names
  trunk_parasitics
  set ::trunk_long_nets $saved
}
set trunk_changed [lmap name $changed {expr {$name in $trunk_long_nets ? $name : [continue]}}]
if {[llength $trunk_changed]} {
  trunk_model $trunk_changed
}

# The timer passes no rising edge through a clock gate whose enable or
# test enable is held at 1, as scan_en holds every gate in shift, so the
# registers behind it would be left unclocked in shift and their hold not
# repaired (top run 9: the AXI address registers behind u_axil.u_aw_gate
# read -7.0 ps at FF in shift through the hierarchy). The constant is
# stopped at such pins, as in the flat timing check, for the rest of the
# session, so shift is a session's last mode.
proc hold_open_gates {} {
  set held_open {}
  foreach gate [get_cells -filter "ref_name =~ ICGx*" *] {
    foreach pin [get_pins -of_objects $gate -filter "direction == input"] {
      if {[get_property $pin lib_pin_name] ne "CLK" && [sta::pin_sim_logic_value $pin] eq "1"} {
        lappend held_open $pin
      }
    }
  }
  puts "eco: [llength $held_open] clock gate pins held open in shift"
  if {[llength $held_open]} {
    set_logic_dc $held_open
  }
}

# Setup at SS guards the hold repair at FF. The fast step's session holds
# the fast corner alone, where setup has room to spare, so its hold repair
# put buffers on paths that were near their setup limit at SS: top run 15's
# design step ended at +7.1 ps at u_clk_rst.clock_stop, and sign-off read
# -135.3 ps there at SS, from u_axil.read_word[3], after the fast step and
# the route. The design step therefore writes, per mode, the SS setup slack
# of every register endpoint under 200 ps, and the fast step gives each such
# register's clock pin as much setup uncertainty at FF as brings its FF
# slack down to the FF delay that its SS slack, less 10 ps for the route
# after, allows: 0.45 of it, the ratio of a BUFx2 stage's delay at FF to SS
# in top run 15's ECO (10.7 against 23.7 ps). Its hold repair, which keeps
# the setup slack of the loads it delays, then buffers those paths only as
# far as their setup at SS allows. A pin's uncertainty takes the place of
# its clock's, so the pin gets the constraints' 27 ps of setup uncertainty
# plus the guard's, and their 8 ps of hold, which the step checks on the
# hold slack of the guarded endpoints; no constraint is written out.
set guard_limit 200.0
set guard_margin 10.0
set guard_ratio 0.45
set guard_setup_base 27.0
set guard_hold_base 8.0

proc setup_guard_write {out mode} {
  set count 0
  foreach path_end [find_timing_paths -path_delay max -slack_max $::guard_limit -group_path_count 100000 -endpoint_path_count 1] {
    set pin [get_property $path_end endpoint]
    if {[string first / [get_full_name $pin]] < 0} continue
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {$inst eq "NULL"} continue
    set master [$inst getMaster]
    if {[$master isBlock] || ![regexp {^(SDF|DFF)} [$master getName]]} continue
    puts $out [list $mode [get_full_name $pin] [get_property $path_end slack]]
    incr count
  }
  puts [format "eco: setup guard, %d register endpoints under %.0f ps at SS in %s" $count $::guard_limit $mode]
}

proc setup_guard_apply {entries mode} {
  set need {}
  set clock_pins {}
  foreach entry $entries {
    lassign $entry entry_mode name ss
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      error "setup guard: no pin $name"
    }
    set clock [get_full_name [get_pins -of_objects [get_cells -of_objects $pin] -filter "lib_pin_name == CLK"]]
    dict set clock_pins $clock 1
    if {$entry_mode ne $mode} continue
    set ff [get_property $pin slack_max]
    if {$ff > 1e6} {
      error "setup guard: $name has no setup path at FF in $mode"
    }
    set allowed [expr {$::guard_ratio * ($ss - $::guard_margin)}]
    set uncertainty [expr {max(0.0, $ff - $allowed)}]
    if {![dict exists $need $clock] || [dict get $need $clock] < $uncertainty} {
      dict set need $clock $uncertainty
    }
  }
  # every guarded pin is set in each mode, to the constraints' own value
  # where this mode leaves it free
  set hold_before {}
  foreach entry $entries {
    lassign $entry entry_mode name
    if {$entry_mode eq $mode} {
      dict set hold_before $name [get_property [get_pins $name] slack_min]
    }
  }
  set largest 0.0
  dict for {clock -} $clock_pins {
    set uncertainty [expr {[dict exists $need $clock] ? [dict get $need $clock] : 0.0}]
    set_clock_uncertainty -setup [expr {$::guard_setup_base + $uncertainty}] [get_pins $clock]
    set_clock_uncertainty -hold $::guard_hold_base [get_pins $clock]
    set largest [expr {max($largest, $uncertainty)}]
  }
  dict for {name slack} $hold_before {
    set after [get_property [get_pins $name] slack_min]
    if {abs($after - $slack) > 0.01} {
      error [format "setup guard: hold slack at %s moved from %.2f to %.2f ps" $name $slack $after]
    }
  }
  puts [format "eco: setup guard in %s, %d of %d register clock pins, up to %.1f ps at FF" \
    $mode [dict size $need] [dict size $clock_pins] $largest]
}

global_route -start_incremental
set before [placement]

if {$::env(ECO_STEP) eq "design"} {
  # slew and capacitance at the slow corner
  read_mode func
  set_propagated_clock [all_clocks]
  repair_design -slew_margin 20 -cap_margin 10
  # the scan enable tree, which func holds constant, with scan_en free
  read_mode flow
  set_propagated_clock [all_clocks]
  repair_design -slew_margin 20 -cap_margin 10
  split_slow_nets 256.0 ss

  # The AXI clock stop count's gate and branches (flow/fec_top/stop_count.tcl),
  # after the design repair, since single nets are estimated only once a
  # repair has run on the extraction (EST-0104 before it).
  set stop_nets [stop_count_untangle $block]
  foreach name $stop_nets {
    est::estimate_parasitic_net [sta::find_net $name]
  }
  set changed [concat $changed $stop_nets]
  read_mode func
  set_propagated_clock [all_clocks]

  # A register clock pin still on a long clock wire takes a leaf buffer of
  # its own at the register. Sign-off's limit is 60 ps at TT, and the slew
  # at SS is the higher, so 55 ps at SS leaves room for the route after.
  set leaf_count 0
  foreach pin [all_registers -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock]} continue
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {$slew <= 55.0} continue
    lassign [$inst getLocation] x y
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_SL -load_pins [list $pin] \
      -location [list [ord::dbu_to_microns $x] [expr {[ord::dbu_to_microns $y] + 0.27}]] \
      -buffer_name eco_clock_leaf_$leaf_count -net_name eco_clock_leaf_${leaf_count}_net
    set buffer [[[[$inst findITerm [get_property $pin lib_pin_name]] getNet] getFirstOutput] getInst]
    foreach iterm [list [$buffer findITerm A] [$buffer findITerm Y]] {
      [$iterm getNet] setSigType CLOCK
      est::estimate_parasitic_net [sta::find_net [[$iterm getNet] getName]]
      lappend changed [[$iterm getNet] getName]
    }
    puts [format "eco: clock leaf %s at %s, %.1f ps of slew at SS" [$buffer getName] [get_full_name $pin] $slew]
    incr leaf_count
  }
  if {$leaf_count > 8} {
    error "eco: $leaf_count register clock pins over 55 ps at SS, a fault of the clock tree"
  }

  # the top's core register clock pins
  set clock_pins {}
  set axil_pins [lmap pin [all_registers -clock axil_clk -clock_pins] {get_full_name $pin}]
  foreach pin [all_registers -clock clk -clock_pins] {
    # the divider is a node of the AXI tree, early by design
    if {[get_full_name $pin] in $axil_pins || [string match {u_clk_rst.divider$*} [get_full_name $pin]]} {
      continue
    }
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock] || [string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    lappend clock_pins $pin
  }

  # The domain's late arrivals over both levels: the top's registers, and
  # each partition's clock pin plus the shortest and longest clock path of
  # its slow view.
  set view [exec cat $::env(TOP_PART_LIB)]
  regexp {min_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"} $view -> view_min
  regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"} $view -> view_max
  set partitions [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] getName] eq "fec_part" ? [get_pins [$inst getName]/clk] : [continue]}
  }]
  proc core_span {clock_pins partitions view_min view_max} {
    set top [lmap pin $clock_pins {get_property $pin arrival_max_rise}]
    set part [lmap pin $partitions {get_property $pin arrival_max_rise}]
    set early [expr {min([tcl::mathfunc::min {*}$top], [tcl::mathfunc::min {*}$part] + $view_min)}]
    set late [expr {max([tcl::mathfunc::max {*}$top], [tcl::mathfunc::max {*}$part] + $view_max)}]
    return [list $early $late [tcl::mathfunc::max {*}$top]]
  }

  # Core balance on the extraction. The skew stage balances the top's
  # registers against the partitions' on global-route estimates, which
  # put the partitions' clock pins early (top run 9: 267.1 ps estimated,
  # 308.9 to 325.7 ps routed at SS), so the top's registers were clocked
  # ahead of the partitions' and the domain's skew read 129.3 ps flat.
  # Stages go between the top's register tree root and its trunk net, one
  # at a time, while each narrows the span of late arrivals over both
  # levels; one that widens it comes out again. The trunk net keeps its
  # name and guides, and its wire model, for its new driver. A BUFx4
  # stage on that net added 84 ps in a trial on top run 9, so the stages
  # are the root's own cell.
  set root_net [$block findNet clk_top_root_out]
  trunk_model clk_top_root_out
  set balance_stages {}
  lassign [core_span $clock_pins $partitions $view_min $view_max] early late
  set span [expr {$late - $early}]
  while {[llength $balance_stages] < 4} {
    puts [format "core balance: late arrivals %.1f to %.1f ps, %d stages" $early $late [llength $balance_stages]]
    set driver [$root_net getFirstOutput]
    set driver_inst [$driver getInst]
    lassign [$driver_inst getLocation] x y
    set name eco_clock_balance_[llength $balance_stages]
    $root_net setDoNotTouch 0
    $driver_inst setDoNotTouch 0
    set stage [odb::dbInst_create $block [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL] $name]
    set stage_net [odb::dbNet_create $block ${name}_in]
    $stage_net setSigType CLOCK
    $driver disconnect
    $driver connect $stage_net
    [$stage findITerm A] connect $stage_net
    [$stage findITerm Y] connect $root_net
    $stage setLocation [expr {$x - [ord::microns_to_dbu 2.0]}] $y
    $stage setPlacementStatus PLACED
    est::estimate_parasitic_net [sta::find_net ${name}_in]
    trunk_model clk_top_root_out

    lassign [core_span $clock_pins $partitions $view_min $view_max] next_early next_late
    if {$next_late - $next_early >= $span} {
      puts [format "core balance: late arrivals %.1f to %.1f ps with %s, taken out again" $next_early $next_late $name]
      $driver disconnect
      [$stage findITerm A] disconnect
      [$stage findITerm Y] disconnect
      odb::dbInst_destroy $stage
      odb::dbNet_destroy $stage_net
      $driver connect $root_net
      trunk_model clk_top_root_out
      $root_net setDoNotTouch 1
      $driver_inst setDoNotTouch 1
      break
    }
    $root_net setDoNotTouch 1
    $driver_inst setDoNotTouch 1
    $stage setDoNotTouch 1
    lappend balance_stages $name
    set early $next_early
    set late $next_late
    set span [expr {$late - $early}]
  }
  puts "eco: [llength $balance_stages] core balance stages"

  # A leaf clock net whose registers are all clocked more than 90 ps
  # before the domain's latest register, on either level, takes BUFx4
  # stages in front of its driver, and a register clocked that early on a
  # net of later ones takes them in front of its own clock pin. Sixth top
  # run: the last register of scan chain 1, u_sched.tap_col[8], sits at
  # the south edge by its scan_out port on a branch of its own and was
  # clocked at 391 ps at SS against 467 to 564 ps for every other core
  # register, so the domain's skew read 173 ps flat through the hierarchy.
  # The limit is 100 ps, and the partitions read up to 13 ps later flat
  # than their views (top run 9: 571.4 ps against 557.9 ps at SS).
  set latest [lindex [core_span $clock_pins $partitions $view_min $view_max] 1]
  proc arrival {name} {
    get_property [get_pins $name] arrival_max_rise
  }
  set net_latest {}
  foreach pin $clock_pins {
    set net [[[sta::sta_to_db_inst [$pin instance]] findITerm CLK] getNet]
    set name [get_full_name $pin]
    if {![dict exists $net_latest $net] || [arrival [dict get $net_latest $net]] < [arrival $name]} {
      dict set net_latest $net $name
    }
  }
  set stages 0
  foreach pin $clock_pins {
    set name [get_full_name $pin]
    set inst [sta::sta_to_db_inst [$pin instance]]
    while {[arrival $name] < $latest - 90.0 && $stages < 40} {
      set net [[$inst findITerm CLK] getNet]
      set driver [[$net getFirstOutput] getInst]
      set load [get_pins $name]
      set where $inst
      if {[dict exists $net_latest $net] && [arrival [dict get $net_latest $net]] < $latest - 90.0
          && [$driver findITerm A] ne "NULL"} {
        set driver_pin [get_pins -of_objects [get_nets -of_objects $load] -filter "direction == output"]
        set load [get_pins -of_objects [get_cells -of_objects $driver_pin] -filter "direction == input"]
        set where $driver
      }
      lassign [$where getLocation] x y
      insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [list $load] \
        -location [list [ord::dbu_to_microns $x] [expr {[ord::dbu_to_microns $y] + 0.27}]] \
        -buffer_name eco_clock_delay_$stages -net_name eco_clock_delay_${stages}_net
      set stage [[[[$where findITerm [expr {$where eq $inst ? "CLK" : "A"}]] getNet] getFirstOutput] getInst]
      foreach iterm [list [$stage findITerm A] [$stage findITerm Y]] {
        est::estimate_parasitic_net [sta::find_net [[$iterm getNet] getName]]
      }
      puts [format "clock delay stage %d in front of %s: %s at %.1f ps, latest %.1f ps" $stages [$where getName] \
        $name [arrival $name] $latest]
      incr stages
    }
  }
  puts "eco: $stages clock delay stages"

  # Setup at the slow corner. The margin covers what the route after the
  # ECO moves: top run 8's ECO ended its sizing at +24.0 ps and sign-off
  # read -4.6 ps after the route (u_part4/xo_dest[0] to
  # u_xbar.g_dest[0].head[14]). Buffering stopped with RSZ-0074 on a split
  # load's net, whose global route has no tree, so the repair only sizes
  # and swaps.
  repair_timing -setup -setup_margin 35 -repair_tns 100 -skip_buffer_removal -skip_gate_cloning -skip_buffering

  # Hold at the slow corner too, where an AXI register's scan input from a
  # core register can fail alone (top run 14: u_axil.s_axil_rdata[25]/SI,
  # -10.4 ps at SS in func and capture, met at FF). The clock stop count's
  # divider branches take their own stages first, as at FF.
  set guard [open [file rootname $::env(TOP_OUT)].guard w]
  foreach mode {func capture shift} {
    read_mode $mode
    if {$mode eq "shift"} {
      hold_open_gates
    }
    set_propagated_clock [all_clocks]
    if {$mode eq "func"} {
      set changed [concat $changed [stop_count_delay $block 10.0]]
    }
    repair_timing -hold -hold_margin 5
    setup_guard_write $guard $mode
  }
  close $guard
} else {
  set guard_file [file rootname $::env(TOP_IN)].guard
  if {![file exists $guard_file]} {
    error "eco: no setup guard $guard_file from the design step"
  }
  set guard_entries [split [string trim [exec cat $guard_file]] \n]

  # Slew at the fast corner too: the scan enable's leaves read 321 ps there
  # against 320 ps, and passed at SS (seventh top run). The margin is 20%,
  # since the route after the ECO moves them: a second ECO round on top
  # run 8, repaired to a 10% margin, left 12 pins at FF at up to 322.3 ps
  # (wire4642/A, u_sched.tap_row[49]/SE) after its route.
  read_mode func
  set_propagated_clock [all_clocks]
  repair_design -slew_margin 20 -cap_margin 10
  read_mode flow
  set_propagated_clock [all_clocks]
  repair_design -slew_margin 20 -cap_margin 10
  split_slow_nets 256.0 ff

  # hold at the fast corner in each mode
  # The AXI-to-core steps of the scan chains take 50 ps of hold
  # uncertainty on top of the constraints' 8 ps, as in the hold stage: top
  # run 8's ECO left u_axil.w_bits[2] to u_sched.tap_col[8]/SI at +10 ps,
  # and sign-off read -31.0 ps at FF in shift after the route that follows.
  foreach mode {func capture shift} {
    read_mode $mode
    if {$mode eq "shift"} {
      set_clock_uncertainty -hold 58 -from [get_clocks axil_clk] -to [get_clocks clk]
      hold_open_gates
    }
    set_propagated_clock [all_clocks]
    if {$mode eq "func"} {
      # the divider's branches into the clock stop count, in stages of
      # their own (flow/fec_top/stop_count.tcl)
      set changed [concat $changed [stop_count_delay $block 25.0]]
    }
    setup_guard_apply $guard_entries $mode
    repair_timing -hold -hold_margin 10
  }
}

set changed [lsort -unique [concat $changed [legalise $before]]]
global_route -end_incremental
check_placement -verbose
set out [open [file rootname $::env(TOP_OUT)].nets w]
puts $out [join $changed \n]
close $out
puts "eco: [llength $changed] nets to route"

if {$::env(ECO_STEP) eq "design"} {
  axil_source_check $block
  write_db $::env(TOP_OUT)
  exit
}

# every net to route needs its guides
set unguided 0
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK} && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [llength [$net getGuides]] == 0} {
    incr unguided
  }
}
if {$unguided > 0} {
  error "$unguided nets have no route guides"
}

# Every signal and clock wire is removed and the whole top routed again
# from its guides, as in the routing stage. Routed from the wires that the
# ECO had left (sixth top run), the router ended after 64 iterations with
# 1,060 violations, spacing of untouched clock root nets and gated clocks
# to the rails on M1 and M2 in the spine's east half, stuck from the fifth
# iteration on, while the same nets from their guides had routed clean.
set destroyed 0
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK} && ![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
puts "eco: wires of $destroyed nets removed"

# The trunk's long nets and the partitions' clock nets follow their own
# guides, as in the routing stage, in place of the incremental global
# route's.
trunk_guides

# Detailed route. It can stop with DRT-1231 on a pin that has no access
# point left among the wires already routed round it (sixth top run's ECO:
# u_egress.g_entry[0].row[132]/SI, beside a new hold buffer, in the third
# iteration). The wires of every net on that cell and on the cells within
# 2 um of it are then removed and the route runs again, at most three times.
# The router writes nothing to the database before it ends, so each attempt
# starts from the same routes less the removed ones.
for {set attempt 0} {1} {incr attempt} {
  utl::redirectStringBegin
  set failed [catch {
    detailed_route \
      -output_drc $::env(TOP_REPORTS)/eco_route_drc.rpt \
      -droute_end_iter 64 \
      -verbose 1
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
  puts "eco: DRT-1231 at $pin_name, the wires of [llength [lsort -unique $cleared]] nets round [$inst getName] removed, route attempt [expr {$attempt + 2}]"
}
set violations [detailed_route_num_drvs]
puts "eco_route_violations $violations"
if {![design_is_routed]} {
  error "unrouted nets remain"
}

if {[odb::dbBoolProperty_find $block eco_refill] ne "NULL"} {
  filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
}
global_connect
report_stage eco

if {$violations > 0} {
  write_db [file rootname $::env(TOP_OUT)]_violations.odb
  error "detailed route left $violations violations"
}
axil_source_check $block
write_db $::env(TOP_OUT)

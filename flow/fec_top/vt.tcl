# Threshold-voltage swaps on the routed top, between the timing ECO and the
# final stage. A cell and its SLVT flavour share footprint and pins, so no
# wire moves and the router is not run again, where another ECO round
# routes the whole top (about 90 minutes). Top run 10 left three kinds of
# miss after its ECO, each closed by a swap in a probe on sign-off's
# extraction: data paths from a partition into the crossbar heads
# (-4.8 ps), egress output ports launched behind four skew stages
# (-15.2 ps), and one egress entry leaf 1.9 ps over the port-register skew
# limit.
#
# The first session only runs the others: an extraction of the ECO's
# database, the swaps at SS, and checks at FF, SS and TT of slew, clock pin
# slew, setup in func and capture, the port registers' clock arrival
# against the domain's mean, and hold in every mode.
if {![info exists ::env(VT_STEP)]} {
  set threads [expr {[info exists ::env(TOP_THREADS)] ? $::env(TOP_THREADS) : 3}]
  set root [file rootname $::env(TOP_OUT)]
  set ::env(TOP_SPEF) ${root}_input.spef
  foreach {step corner input output} [list partition ss $::env(TOP_VT_PART_DB) ${root}_partition.txt \
      extract ss $::env(TOP_IN) $::env(TOP_SPEF) \
      swap ss $::env(TOP_IN) $::env(TOP_OUT) check ff $::env(TOP_OUT) ${root}_check.txt \
      check ss $::env(TOP_OUT) ${root}_check_slow.txt check tt $::env(TOP_OUT) ${root}_check_typical.txt] {
    set ::env(VT_STEP) $step
    set ::env(TOP_CORNERS) $corner
    set ::env(TOP_IN) $input
    set ::env(TOP_OUT) $output
    exec openroad -exit -no_init -no_splash -threads $threads [info script] >@ stdout 2>@ stderr
  }
  exit
}

set ::clock_tree_built 1

proc late_arrival {pin} {
  dict get [::clock_arrival::edges [lindex [$pin vertices] 0] rise max] [list clk ss rise]
}

# The partition's registers and their mean late clock arrival from its pin, on
# the routed partition with the slew that its views take at the pin.
if {$::env(VT_STEP) eq "partition"} {
  set ::env(PART_IN) $::env(TOP_IN)
  set ::env(PART_SDC) flow/sdc/fec_part.sdc
  set ::env(PART_VIEWS) 1
  set ::env(PART_CORNERS) ss
  set ::env(PART_REPORTS) [file dirname $::env(TOP_OUT)]
  set ::env(SIGNOFF_MODE) func
  source flow/common/load.tcl
  read_spef $::env(TOP_VT_PART_SPEF)
  set_input_transition $::env(TOP_VT_PART_SLEW) [get_ports clk]
  set_propagated_clock [all_clocks]
  lassign [::clock_arrival::measure clk] - pins means
  set late 0.0
  dict for {pin -} $pins {
    set late [expr {$late + [late_arrival $pin]}]
  }
  set late [expr {$late / [dict size $pins]}]
  set out [open $::env(TOP_OUT) w]
  puts $out "[dict size $pins] $late"
  close $out
  puts [format "partition: %d registers, mean clock arrival %.1f ps, late %.1f ps" \
    [dict size $pins] [expr {[dict get $means ss] * 1e12}] [expr {$late * 1e12}]]
  exit
}

source flow/fec_top/load.tcl
source flow/fec_top/report.tcl

# the ECO's extraction, with the platform's via resistances per cut
if {$::env(VT_STEP) eq "extract"} {
  foreach {layer ohm} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohm
  }
  set_propagated_clock [all_clocks]
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
  write_spef $::env(TOP_OUT)
  exit
}
# TOP_SPEF=placement times an unrouted database on placement estimates,
# for the checks' negative run (tests/vt/negative.sh) alone
if {$::env(TOP_SPEF) eq "placement"} {
  estimate_parasitics -placement
  source flow/fec_top/trunk.tcl
  trunk_parasitics
} else {
  read_spef $::env(TOP_SPEF)
}

proc time_mode {mode} {
  read_mode $mode
  set_propagated_clock [all_clocks]
}

# Slew on this stage's extraction, which equals sign-off's, with scan_en
# and test_mode free as in the flow's own mode: each of sign-off's modes
# holds scan_en constant, so its tree has no slew there, but sign-off
# judges its pins all the same. Top run 11 passed this stage with 28 scan
# enable pins over the limit at SS and 68 at FF (up to 385.0 ps), which
# only sign-off then found.
proc slew_check {out corner} {
  read_mode flow
  set_propagated_clock [all_clocks]
  # both in the library's time unit, ps
  set slack [sta::max_slew_check_slack]
  set limit [sta::max_slew_check_limit]
  puts $out [format "slew %s worst slack %.1f ps against a limit of %.1f ps" $corner $slack $limit]
  if {$slack < 0} {
    report_check_types -max_slew -violators
  }
  return $slack
}

# Slew at every register and macro clock pin in the mode, against
# sign-off's limit at TT (60 ps); the other corners are only reported.
proc clock_pin_check {out corner mode} {
  set worst 0.0
  set over {}
  foreach pin [all_registers -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock]} continue
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    set worst [expr {max($worst, $slew)}]
    if {$slew > 60.0} {
      lappend over [format "%s %.1f ps" [get_full_name $pin] $slew]
    }
  }
  puts $out [format "clock pin slew %s %s worst %.1f ps, %d pins over 60 ps" $mode $corner $worst [llength $over]]
  foreach line [lrange $over 0 19] {
    puts $out "  $line"
  }
  return [expr {$corner eq "tt" ? [llength $over] : 0}]
}

proc clock_pin {pin} {
  get_pins -of_objects [get_cells -of_objects $pin] -filter "lib_pin_name == CLK"
}

# The clock pins of the registers on the core ports' paths, as a dict.
proc port_registers {} {
  set registers {}
  foreach {side ports count} [list from [get_ports -filter "direction == input" {in_* out_ready}] 1 \
      to [get_ports -filter "direction == output" {in_ready out_*}] 100] {
    foreach path_end [find_timing_paths -$side $ports -path_delay max -group_path_count 100000 \
        -endpoint_path_count $count -unique_paths_to_endpoint] {
      set pin [get_property $path_end [expr {$side eq "from" ? "endpoint" : "startpoint"}]]
      if {[string first / [get_full_name $pin]] < 0} continue
      set clock [clock_pin $pin]
      if {[llength $clock] == 1} {
        dict set registers [get_full_name $clock] 1
      }
    }
  }
  return $registers
}

# The port registers' clock arrival at the session's corner against the
# domain's mean, with the limit of sign-off's clocks check: 5% of the
# period, 44.45 ps. Top run 15 passed this stage with
# u_egress.g_entry[0].row[2] 69.9 ps after the mean at SS, which only
# sign-off then found. Returns the number of registers over.
proc port_skew_check {out corner} {
  set registers [port_registers]
  if {[dict size $registers] == 0} {
    error "port skew: no port register found"
  }
  set mean [expr {[mean_clock_arrival clk] * 1e-12}]
  set over {}
  set worst 0.0
  set worst_name none
  dict for {name -} $registers {
    set times [::clock_arrival::at_vertex [lindex [[get_pins $name] vertices] 0] rise]
    if {![dict exists $times clk $corner]} {
      error "port skew: no arrival of clk at $name at $corner"
    }
    set off [expr {([dict get $times clk $corner] - $mean) * 1e12}]
    if {abs($off) > abs($worst)} {
      set worst $off
      set worst_name $name
    }
    if {abs($off) > 44.45} {
      lappend over [format "%s %+.1f ps" $name $off]
    }
  }
  puts $out [format "port skew %s: %d port registers, mean %.1f ps, worst %+.1f ps at %s, %d over 44.45 ps" \
    $corner [dict size $registers] [expr {$mean * 1e12}] $worst $worst_name [llength $over]]
  foreach line [lrange $over 0 19] {
    puts $out "  $line"
  }
  return [llength $over]
}

# Setup in the session's mode at its corner, in ps. Top run 15 passed this
# stage at -135.3 ps at SS in func (u_axil.read_word[3] to
# u_clk_rst.clock_stop), which only sign-off then found.
proc setup_check {out corner mode} {
  set slack [expr {[sta::worst_slack_cmd max] * 1e12}]
  puts $out [format "setup %s %s %.1f ps" $mode $corner $slack]
  if {$slack < 0} {
    foreach path_end [find_timing_paths -path_delay max -slack_max 0.0 -group_path_count 5 -endpoint_path_count 1] {
      puts $out [format "  %s to %s %.1f ps" [get_full_name [get_property $path_end startpoint]] \
        [get_full_name [get_property $path_end endpoint]] [get_property $path_end slack]]
    }
  }
  return $slack
}

# Slew, clock pin slew, setup, port register skew and hold in every mode as
# in the ECO's hold steps, each corner in a session of its own after the
# swaps
if {$::env(VT_STEP) eq "check"} {
  set corner $::env(TOP_CORNERS)
  # every check runs and is written out, and the step then fails on each
  # that missed, so that one miss hides no other
  set out [open $::env(TOP_OUT) w]
  set slew [slew_check $out $corner]
  set setup {}
  set skew_over 0
  set worst {}
  set clock_over 0
  foreach mode {func capture shift} {
    time_mode $mode
    incr clock_over [clock_pin_check $out $corner $mode]
    if {$mode ne "shift"} {
      lappend setup [setup_check $out $corner $mode]
    }
    if {$mode eq "func"} {
      set skew_over [port_skew_check $out $corner]
    }
    if {$mode eq "shift"} {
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
    set slack [expr {[sta::worst_slack_cmd min] * 1e12}]
    puts $out [format "hold %s %s %.1f ps" $mode $corner $slack]
    lappend worst $slack
  }
  close $out
  puts [exec cat $::env(TOP_OUT)]
  set misses {}
  if {$slew < 0} {
    lappend misses "slew over its limit"
  }
  if {[tcl::mathfunc::min {*}$worst] < 0} {
    lappend misses "hold fails"
  }
  if {$clock_over} {
    lappend misses "$clock_over clock pins over 60 ps of slew at TT"
  }
  if {[tcl::mathfunc::min {*}$setup] < 0} {
    lappend misses [format "setup fails, %.1f ps" [tcl::mathfunc::min {*}$setup]]
  }
  if {$skew_over} {
    lappend misses "$skew_over port registers over 44.45 ps from the mean clock arrival"
  }
  if {[llength $misses]} {
    error "after the swaps at [string toupper $corner]: [join $misses {; }]"
  }
  exit
}

set db [ord::get_db]
set swapped {}
proc faster {inst} {
  if {![regexp {^(.*)_ASAP7_75t_(L|R)$} [[$inst getMaster] getName] -> base]} {
    return 0
  }
  set target [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
  if {$target eq "NULL"} {
    return 0
  }
  puts "vt: [$inst getName] [[$inst getMaster] getName] to [$target getName]"
  replace_cell [get_cells [$inst getName]] [$target getName]
  lappend ::swapped [$inst getName]
  return 1
}

# the cells of the clock network from a clock pin up to the port
proc clock_cells {pin} {
  set cells {}
  for {set depth 0} {$depth < 40} {incr depth} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      break
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {$driver eq ""} {
      break
    }
    set inst [sta::sta_to_db_inst [$driver instance]]
    lappend cells $inst
    set pin [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input && lib_pin_name =~ *A*"]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set pin [get_pins -of_objects [get_cells -of_objects $driver] -filter "lib_pin_name == CLK"]
    }
    if {[llength $pin] != 1} {
      break
    }
  }
  return $cells
}

# Port registers clocked later than the limit of the clocks check (5% of
# the period from the domain's mean arrival, 44.45 ps) less a 4 ps
# margin: the first clock gate or clock buffer above them that is not
# SLVT yet.
time_mode func
set registers [port_registers]
puts "vt: [dict size $registers] port registers"
for {set round 0} {$round < 4} {incr round} {
  sta::worst_slack_cmd max
  set arrivals {}
  dict for {name -} $registers {
    set times [::clock_arrival::at_vertex [lindex [[get_pins $name] vertices] 0] rise]
    if {[dict exists $times clk ss]} {
      lappend arrivals [list $name [dict get $times clk ss]]
    }
  }
  set mean [expr {[mean_clock_arrival clk] * 1e-12}]
  set changed 0
  foreach entry $arrivals {
    lassign $entry name arrival
    if {$arrival - $mean < 40.45e-12} continue
    foreach inst [clock_cells [get_pins $name]] {
      if {[faster $inst]} {
        incr changed
        break
      }
    }
  }
  set latest [lindex [lsort -real -index 1 $arrivals] end]
  puts [format "vt: port registers' mean %.1f ps, latest %s %.1f ps, round %d, %d clock cells" \
    [expr {$mean * 1e12}] [lindex $latest 0] [expr {[lindex $latest 1] * 1e12}] $round $changed]
  if {!$changed} break
}

# Flat timing counts the input budgets from the register nearest the mean
# clock arrival over both levels, which lies later than the top's own,
# since the partitions hold most of the registers (top run 10: its late
# arrival 544.3 ps against 507.2 ps, and out_ready missed by 3.5 ps flat
# while sign-off passed it). Input port paths keep that difference, taken
# as the mean late arrival over both levels, on top of the margin.
lassign [exec cat [file rootname $::env(TOP_OUT)]_partition.txt] part_count part_late
lassign [::clock_arrival::measure clk] - top_pins -
set flat_sum 0.0
dict for {pin -} $top_pins {
  set flat_sum [expr {$flat_sum + [late_arrival $pin]}]
}
set flat_count [dict size $top_pins]
foreach pin [get_pins -of_objects [get_cells -filter "ref_name == fec_part" *] -filter "lib_pin_name == clk"] {
  set flat_sum [expr {$flat_sum + $part_count * ([late_arrival $pin] + $part_late)}]
  incr flat_count $part_count
}
set flat_late [expr {$flat_sum / $flat_count}]
set reference [lindex [at_mean_arrival clk] end]
set top_late [late_arrival $reference]
set margin 5.0
set input_margin [expr {$margin + max(0.0, ($flat_late - $top_late) * 1e12)}]
puts [format "vt: late clock arrival %.1f ps at the reference register, %.1f ps over both levels, input margin %.1f ps" \
  [expr {$top_late * 1e12}] [expr {$flat_late * 1e12}] $input_margin]
set inputs [get_ports -filter "direction == input" {in_* out_ready}]

# Hold buffers on paths that still fail setup at SS, after each mode's
# data swaps: the ECO's hold repair at FF leaves them RVT, and they can
# stand where the setup repair had nothing left (top run 14: three BUFx2 on the path from the AXI read
# word into the clock stop count, one of them driving a long wire for
# 161 ps, left the count at -38.4 ps). The check step after this one reads
# hold at FF in every mode.
proc hold_buffer_swaps {mode} {
  set changed 0
  foreach path_end [find_timing_paths -path_delay max -slack_max 0.0 -group_path_count 100 -endpoint_path_count 10] {
    foreach point [lrange [get_property $path_end points] 1 end] {
      set inst [sta::sta_to_db_inst [[get_property $point pin] instance]]
      if {$inst ne "NULL" && [string match hold* [$inst getName]]} {
        incr changed [faster $inst]
      }
    }
  }
  puts [format "vt: %s, %d hold buffers on failing paths, worst setup %.1f ps" $mode $changed [expr {[sta::worst_slack_cmd max] * 1e12}]]
}

# Setup at SS in func and capture: the data cells of each path under the
# margin, then, where all are SLVT, its launching register and the skew
# stages that lie on its launch clock path and not on its capture one.
foreach mode {func capture} {
  time_mode $mode
  for {set round 0} {$round < 6} {incr round} {
    set changed 0
    # each search frees the paths of the one before
    foreach search [list "-slack_max $margin -group_path_count 100" \
        "-from {$inputs} -slack_max $input_margin -group_path_count 2000"] {
      foreach path_end [find_timing_paths -path_delay max -endpoint_path_count 1 {*}$search] {
        set data 0
        set points [get_property $path_end points]
        set start_pin [get_property [lindex $points 0] pin]
        foreach point [lrange $points 1 end] {
          set inst [sta::sta_to_db_inst [[get_property $point pin] instance]]
          if {$inst eq "NULL" || [[$inst getMaster] isBlock]} continue
          if {[regexp {^(hold|clk)} [$inst getName]] || [regexp {^(SDF|DFF|ICG)} [[$inst getMaster] getName]]} continue
          incr data [faster $inst]
        }
        set launch NULL
        if {[string first / [get_full_name $start_pin]] >= 0} {
          set launch [sta::sta_to_db_inst [$start_pin instance]]
        }
        if {$data || $launch eq "NULL" || ![regexp {^(SDF|DFF)} [[$launch getMaster] getName]]} {
          incr changed $data
          continue
        }
        set capture_pin [get_property $path_end endpoint]
        if {[string first / [get_full_name $capture_pin]] < 0} {
          set capture {}
          foreach {key pin} [array get ::clock_arrival::chosen clk,*] {
            set capture [concat $capture [clock_cells $pin]]
          }
        } else {
          set capture [clock_cells [clock_pin $capture_pin]]
        }
        incr changed [faster $launch]
        foreach inst [clock_cells [clock_pin $start_pin]] {
          if {[string match clk_delay_* [$inst getName]] && $inst ni $capture} {
            incr changed [faster $inst]
          }
        }
      }
    }
    puts [format "vt: %s round %d, %d cells, worst setup %.1f ps" $mode $round $changed [expr {[sta::worst_slack_cmd max] * 1e12}]]
    if {!$changed} break
  }
  hold_buffer_swaps $mode
}

puts "vt: [llength $swapped] cells to SLVT"
source flow/fec_top/axil_source.tcl
axil_source_check $block
write_db $::env(TOP_OUT)

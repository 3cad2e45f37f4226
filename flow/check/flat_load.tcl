set session_start [clock seconds]
suppress_msg 1212

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set reports $::env(FLAT_REPORTS)
file mkdir $reports
set summary [open $reports/summary.txt w]

set passed 0
set failed 0

proc verdict {ok name value limit} {
  global passed failed summary
  if {$ok} {
    set line "PASS $name: $value"
    incr passed
  } else {
    set line "FAIL $name: $value, limit $limit"
    incr failed
  }
  puts $line
  puts $summary $line
  flush $summary
}

proc figure {name value} {
  global summary
  puts "FIGURE $name $value"
  puts $summary "FIGURE $name $value"
  flush $summary
}

proc finish {what} {
  global passed failed summary mode corner session_start
  set line "$what $mode $corner: $passed passed, $failed failed, [expr {[clock seconds] - $session_start}] s"
  puts $line
  puts $summary $line
  close $summary
  exit [expr {$failed > 0}]
}

# inputs
set inputs [list $::env(FLAT_PART_NETLIST) $::env(FLAT_TOP_NETLIST) $::env(FLAT_SDC) $::env(FLAT_PART_SDC)]
set spefs [list $::env(FLAT_TOP_SPEF) $::env(FLAT_PART_SPEF)]
set development [expr {[info exists ::env(FLAT_NO_SPEF)] && $::env(FLAT_NO_SPEF) eq "1"}]
if {$development} {
  set spefs [lmap path $spefs {expr {[file readable $path] ? $path : ""}}]
} else {
  lappend inputs {*}$spefs
}
foreach path $inputs {
  if {![file readable $path]} {
    error "missing input $path"
  }
}
lassign $spefs top_spef part_spef

# libraries of the corner
set library $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set process [string toupper $corner]
foreach flavour {LVT RVT SLVT} {
  foreach {group stamp} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
    read_liberty $library/asap7sc7p5t_${group}_${flavour}_${process}_nldm_$stamp
  }
}

# the SRAMs have a typical view only, which serves every corner
read_liberty $library/fakeram_256x128.lib
read_liberty $library/fakeregfile_128x64.lib

# netlists
read_verilog $::env(FLAT_PART_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design fec_top

set unlinked {}
set leaves 0
foreach inst [get_cells -hierarchical *] {
  if {[get_property $inst is_hierarchical]} continue
  incr leaves
  if {[get_property $inst liberty_cell] eq "NULL"} {
    lappend unlinked "[get_full_name $inst] ([get_property $inst ref_name])"
  }
}
set partitions [get_cells -filter "ref_name == fec_part" u_part*]
figure leaf_instances $leaves
verdict [expr {[llength $unlinked] == 0}] unlinked_instances [string trim "[llength $unlinked] [lrange $unlinked 0 9]"] 0
verdict [expr {[llength $partitions] == 8}] partition_copies [llength $partitions] 8
if {[llength $unlinked] || [llength $partitions] != 8} {
  error "the tile did not link in full"
}

# Parasitics, one extraction for every corner. The top's SPEF goes first,
# and each partition's then adds its wiring behind the partition's pins to
# the top's nets. A later read of the top's SPEF would drop that wiring again.
if {$development} {
  verdict 0 parasitics "development run, read [llength [lsearch -all -not $spefs {}]] of 2" "SPEF of both levels"
}
if {$top_spef ne ""} {
  read_spef $top_spef
}
if {$part_spef ne ""} {
  foreach part $partitions {
    read_spef -path [get_full_name $part] $part_spef
  }
}
if {$top_spef ne "" || $part_spef ne ""} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  set file [open $reports/annotation.rpt w]
  puts $file $annotation
  close $file
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
      || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    error "unparsed parasitic annotation report in $reports/annotation.rpt"
  }

  # A driver without a load has no wire, so the extraction writes no net for
  # it. Such drivers (unused ports and outputs) are counted apart.
  if {![regexp {unannotated drivers\.\n(.*?)Found \d+ partially} $annotation -> section]} {
    error "unparsed list of unannotated drivers in $reports/annotation.rpt"
  }
  set dangling 0
  set missing {}
  foreach line [split $section \n] {
    set name [string trim $line]
    if {$name eq ""} continue
    set pin [get_pins -quiet $name]
    set net [expr {$pin ne "" ? [get_nets -quiet -of_objects $pin] : [get_nets -quiet $name]}]
    if {$net ne "" && $net ne "NULL"} {
      sta::redirect_string_begin
      report_net [get_full_name $net]
      set text [sta::redirect_string_end]
      if {![regexp {Number of loads: (\d+)} $text -> loads]} {
        error "unparsed net report of $name"
      }
      if {$loads == 0} {
        incr dangling
        continue
      }
    }
    lappend missing $name
  }
  if {$dangling + [llength $missing] != $unannotated} {
    error "unparsed list of unannotated drivers in $reports/annotation.rpt"
  }
  figure drivers_without_load $dangling
  verdict [expr {[llength $missing] == 0}] unannotated_drivers [string trim "[llength $missing] [lrange $missing 0 9]"] 0
  verdict [expr {$partial == 0}] partially_annotated_drivers $partial 0
}

# The partition SDC derates the SRAMs, which have a typical view only. The
# top SDC sees no SRAM, so those lines are taken over here. A derate on a
# library cell wins over the SDC's global one.
set derates 0
set file [open $::env(FLAT_PART_SDC)]
foreach line [split [read $file] \n] {
  if {[regexp {^\s*set_timing_derate\s.*get_lib_cells} $line]} {
    eval $line
    incr derates
  }
}
close $file
if {$derates == 0} {
  error "no SRAM derate found in $::env(FLAT_PART_SDC)"
}
figure sram_derates $derates

# constraints of the mode after the tree
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
foreach clock [all_clocks] {
  if {![get_property $clock is_propagated]} {
    set_propagated_clock $clock
  }
}

# OpenSTA passes no rising edge through an ICG whose enable or test enable is
# held at 1, as scan_en holds every gate in shift mode, and its registers are
# then left unclocked. The constant is stopped at such pins, so that the open
# gate passes the clock as the cell does.
suppress_msg 1521
set held_open {}
foreach gate [get_cells -hierarchical -filter "ref_name =~ ICGx*"] {
  foreach pin [get_pins -of_objects $gate -filter "direction == input"] {
    if {[get_property $pin lib_pin_name] ne "CLK" && [sta::pin_sim_logic_value $pin] eq "1"} {
      lappend held_open $pin
    }
  }
}
if {[llength $held_open]} {
  set_logic_dc $held_open
}
figure clock_gate_pins_held_open [llength $held_open]

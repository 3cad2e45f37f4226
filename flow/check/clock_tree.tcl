set clock_tree_alone [expr {![info exists session_start]}]
if {$clock_tree_alone} {
  source [file join [file dirname [info script]] flat_load.tcl]
}

# the specification's limits in ps, at every corner
set insertion_limits {clk 600 axil_clk 715 axil_clk_o 715}
if {[info exists ::env(CLOCK_INSERTION_LIMITS)]} {
  set insertion_limits $::env(CLOCK_INSERTION_LIMITS)
}
set skew_limit 100
if {[info exists ::env(CLOCK_SKEW_LIMIT)]} {
  set skew_limit $::env(CLOCK_SKEW_LIMIT)
}

# {clock {early late}} of the rising clock edge at a pin, from report_arrival
proc rise_arrivals {pin} {
  sta::redirect_string_begin
  report_arrival -digits 2 $pin
  set text [sta::redirect_string_end]
  set found {}
  foreach line [split [string trim $text] \n] {
    if {[regexp {^\((\S+) \^\) r (-?[0-9.]+):(-?[0-9.]+) f } $line -> clock early late]} {
      dict set found $clock [list $early $late]
    } elseif {![regexp {^\(\S+ [v^]\) r (-?[0-9.]+|---):(-?[0-9.]+|---) f (-?[0-9.]+|---):(-?[0-9.]+|---)$} $line]} {
      error "unparsed arrival at [get_full_name $pin]: $line"
    }
  }
  return $found
}

# A register whose output feeds the source of a generated clock is a divider.
# It is tapped early from the trunk on purpose, so it is listed apart and not
# taken as a sink of its master.
set register_cells [dict create]
foreach inst [all_registers -cells] {
  dict set register_cells [get_full_name $inst] 1
}
proc registers_behind {pin depth} {
  global register_cells
  set found {}
  if {$depth == 0} {
    return $found
  }
  if {[get_property $pin is_port]} {
    set nets [get_nets -quiet [get_full_name $pin]]
  } else {
    set nets [get_nets -quiet -of_objects $pin]
  }
  foreach net $nets {
    if {$net eq "NULL"} continue
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      set inst [get_cells -quiet -of_objects $driver]
      if {$inst eq ""} continue
      set name [get_full_name $inst]
      if {[dict exists $register_cells $name]} {
        lappend found $name
      } else {
        foreach input [get_pins -of_objects $inst -filter "direction == input"] {
          lappend found {*}[registers_behind $input [expr {$depth - 1}]]
        }
      }
    }
  }
  return [lsort -unique $found]
}
set dividers {}
foreach clock [all_clocks] {
  if {![get_property $clock is_generated]} continue
  foreach source [get_property $clock sources] {
    lappend dividers {*}[registers_behind $source 6]
  }
}
set dividers [lsort -unique $dividers]

# arrivals at every register and macro clock pin
set sinks [dict create]
set unclocked {}
set divider_arrivals {}
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  set inst [get_full_name [get_cells -of_objects $pin]]
  set arrivals [rise_arrivals $pin]
  if {![dict size $arrivals]} {
    lappend unclocked $name
    continue
  }
  if {$inst in $dividers} {
    lappend divider_arrivals $name $arrivals
    continue
  }
  set owner top
  regexp {^(u_part[0-9]+)/} $name -> owner
  dict for {clock times} $arrivals {
    dict lappend sinks $clock [list $owner {*}$times $name]
  }
}

set file [open $reports/clock_tree.rpt w]
puts $file "Clock arrivals at register and macro clock pins, $mode mode, $corner corner (ps)"
puts $file "Early and late arrivals carry the SDC's derates. Skew is the larger spread of the early or the late arrivals."
puts $file ""

# count, earliest early, earliest late and latest late arrival, skew and
# the latest pin of a list of {owner early late pin}
proc spread {entries} {
  set early [lsort -real -index 1 $entries]
  set late [lsort -real -index 2 $entries]
  set skew [expr {max([lindex $early end 1] - [lindex $early 0 1], [lindex $late end 2] - [lindex $late 0 2])}]
  return [list [llength $entries] [lindex $early 0 1] [lindex $late 0 2] [lindex $late end 2] \
    [format %.2f $skew] [lindex $late end 3]]
}

# insertion and skew per domain
puts $file [format "%-12s %7s %9s %9s %9s %8s  %s" domain sinks "min early" "min late" "max late" skew "latest pin"]
foreach clock [lsort [dict keys $sinks]] {
  lassign [spread [dict get $sinks $clock]] count first_early first_late last skew last_pin
  puts $file [format "%-12s %7d %9.2f %9.2f %9.2f %8.2f  %s" $clock $count $first_early $first_late $last $skew $last_pin]
  figure ${clock}_sinks $count
  if {[dict exists $insertion_limits $clock]} {
    set limit [dict get $insertion_limits $clock]
    verdict [expr {$last <= $limit}] ${clock}_insertion_ps $last $limit
    verdict [expr {$skew <= $skew_limit}] ${clock}_skew_ps $skew $skew_limit
  } else {
    figure ${clock}_insertion_ps $last
    figure ${clock}_skew_ps $skew
  }
}
foreach clock [dict keys $insertion_limits] {
  if {$clock ne "axil_clk_o" && ![dict exists $sinks $clock]} {
    verdict 0 ${clock}_insertion_ps "no sink reached" [dict get $insertion_limits $clock]
  }
}
verdict [expr {[llength $unclocked] == 0}] unclocked_registers [string trim "[llength $unclocked] [lrange $unclocked 0 9]"] 0
puts $file ""

# forwarded AXI clock at its port
set port_arrivals [rise_arrivals [get_ports axil_clk_o]]
if {![dict exists $port_arrivals axil_clk_o]} {
  verdict 0 axil_clk_o_insertion_ps "no arrival at the port" [dict get $insertion_limits axil_clk_o]
} else {
  lassign [dict get $port_arrivals axil_clk_o] early late
  puts $file [format "axil_clk_o at its port: early %.2f, late %.2f" $early $late]
  verdict [expr {$late <= [dict get $insertion_limits axil_clk_o]}] axil_clk_o_insertion_ps $late [dict get $insertion_limits axil_clk_o]
}

# dividers, tapped apart from the sinks
foreach {name arrivals} $divider_arrivals {
  dict for {clock times} $arrivals {
    puts $file [format "divider %s: %s early %.2f, late %.2f" $name $clock {*}$times]
  }
}
puts $file ""

# The split between the levels: the top's latency to each partition's clock
# root, taken at the cells on its clk port net, and the partition's own
# insertion from there to its registers and macros.
puts $file "Split of the clk insertion between the levels (late arrivals, ps)"
puts $file "The root is the cells on a partition's clk port net. Own insertion runs from there to the partition's registers and macros."
puts $file [format "%-9s %9s %9s %9s %9s %9s %8s" level "to root" "min sink" "max sink" "own min" "own max" skew]
set own_entries {}
foreach entry [dict get $sinks clk] {
  dict lappend own_entries [lindex $entry 0] $entry
}
foreach part [lsort -dictionary [dict keys $own_entries]] {
  lassign [spread [dict get $own_entries $part]] count first_early first_late last skew last_pin
  if {$part eq "top"} {
    puts $file [format "%-9s %9s %9.2f %9.2f %9s %9s %8.2f" top - $first_late $last - - $skew]
    continue
  }
  set roots [get_pins -of_objects [get_nets $part/clk] -filter "direction == input"]
  if {![llength $roots]} {
    error "no cell on the clk port net of $part"
  }
  set root 0
  foreach pin $roots {
    set arrivals [rise_arrivals $pin]
    if {![dict exists $arrivals clk]} {
      error "no clk arrival at the clock root [get_full_name $pin]"
    }
    set root [expr {max($root, [lindex [dict get $arrivals clk] 1])}]
  }
  set own_min [expr {$first_late - $root}]
  set own_max [expr {$last - $root}]
  puts $file [format "%-9s %9.2f %9.2f %9.2f %9.2f %9.2f %8.2f" $part $root $first_late $last $own_min $own_max $skew]
  figure ${part}_root_latency_ps [format %.2f $root]
  figure ${part}_own_insertion_ps [format %.2f $own_max]
}
puts $file ""

# OpenSTA's own view, with early against late arrivals
close $file
sta::redirect_file_append_begin $reports/clock_tree.rpt
report_clock_latency -digits 2
sta::redirect_file_end

if {$clock_tree_alone} {
  finish "clock tree"
}

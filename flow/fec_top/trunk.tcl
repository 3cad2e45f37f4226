# The core clock trunk's long nets on M6 and M7.
#
# Global routing puts these nets on M4 and M5 (fourth top run: the three
# spine nets 149, 146 and 296 um on M4, the west channel net 148 um on M5),
# where the single-width wire has 19 to 20 ohm/um, and the router's clock
# layer range cannot hold them alone: it applies to every net of the clock
# network, and with M6 to M7 for all of them global routing did not end.
# So the trunk's long nets are routed by guides of their own, along the
# spine on M6 and up the west channel on M7, at the trunk rule's double
# spacing, and the stages in front of detailed routing time them with the
# wire RC of those layers instead of the global routes' M4 and M5.
#
# Each net is a line at its driver's y (along the spine) or x (up the west
# channel), three gcells wide, with a via stack at each pin and, where a
# pin lies off the line, a stub on the other layer.

# The two nets into the partitions' clock pins keep the default rule (see
# the clock tree stage) but take guides too: left to the global router, the
# west one ran 148 um on M4 in the seventh top run (M6 in the sixth), and
# its four partition pins arrived about 12 ps later than the east side's.
set trunk_long_nets {clk_trunk_0_out clk_trunk_1_out clk_trunk_2_out part_clk_root_w_out part_clk_root_e_out clk_top_root_out part_clk_left_out part_clk_right_out}

# Wire RC at the default width and double spacing: the platform's
# per-layer resistance and capacitance, per um (the capacitance kept,
# though double spacing halves the coupling part); via resistance per cut
# from the platform's table.
set trunk_rc {M6 {11.862 0.176} M7 {12.531 0.147}}
set trunk_via_ohm {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2}

proc trunk_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] ok x y
    if {!$ok} {
      error "trunk net [$net getName]: no location for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    lappend pins [list $iterm $x $y [$iterm isOutputSignal]]
  }
  set drivers [lsearch -all -index 3 $pins 1]
  if {[llength $drivers] != 1 || [llength $pins] < 2} {
    error "trunk net [$net getName]: [llength $drivers] drivers, [llength $pins] pins"
  }
  return [concat [lrange $pins [lindex $drivers 0] [lindex $drivers 0]] [lreplace $pins [lindex $drivers 0] [lindex $drivers 0]]]
}

# horizontal when the pins spread wider than tall
proc trunk_horizontal {pins} {
  set xs [lmap pin $pins {lindex $pin 1}]
  set ys [lmap pin $pins {lindex $pin 2}]
  expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}
}

# Each long net as an RC tree from its driver: the driver's via stack to
# its junction on the line, line segments between the junctions, and each
# load's stub and via stack. Returns a list of nodes {name parent ohm fF}
# in order from the driver; a load node's name is its pin's.
proc trunk_tree {net} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set stack 0.0
  foreach via {V1 V2 V3 V4 V5} {
    set stack [expr {$stack + [dict get $::trunk_via_ohm $via]}]
  }
  set pins [trunk_pins $net]
  set horizontal [trunk_horizontal $pins]
  lassign [expr {$horizontal ? {M6 M7} : {M7 M6}}] line_layer stub_layer
  lassign [dict get $::trunk_rc $line_layer] line_r line_c
  lassign [dict get $::trunk_rc $stub_layer] stub_r stub_c
  set along [expr {$horizontal ? 1 : 2}]
  set across [expr {$horizontal ? 2 : 1}]
  set line [lindex $pins 0 $across]
  set coords [lsort -real -unique [lmap pin $pins {expr {[lindex $pin $along] / double($dbu)}}]]
  set caps [lrepeat [llength $coords] 0.0]
  foreach pin $pins {
    set stub [expr {abs([lindex $pin $across] - $line) / double($dbu)}]
    set index [lsearch -real $coords [expr {[lindex $pin $along] / double($dbu)}]]
    lset caps $index [expr {[lindex $caps $index] + $stub_c * $stub / 2}]
  }
  for {set i 1} {$i < [llength $coords]} {incr i} {
    set half [expr {$line_c * ([lindex $coords $i] - [lindex $coords [expr {$i - 1}]]) / 2}]
    lset caps $i [expr {[lindex $caps $i] + $half}]
    lset caps [expr {$i - 1}] [expr {[lindex $caps [expr {$i - 1}]] + $half}]
  }
  set pin_ohm {}
  set pin_cap {}
  foreach pin $pins {
    set stub [expr {abs([lindex $pin $across] - $line) / double($dbu)}]
    lappend pin_ohm [expr {$stack + $stub_r * $stub + ($stub > 0 ? [dict get $::trunk_via_ohm V6] : 0.0)}]
    lappend pin_cap [expr {$stub_c * $stub / 2}]
  }
  # the driver, then the line outwards from its junction, then the loads
  set root [lsearch -real $coords [expr {[lindex $pins 0 $along] / double($dbu)}]]
  set nodes [list [list driver {} 0.0 [lindex $pin_cap 0]]]
  lappend nodes [list j$root driver [lindex $pin_ohm 0] [lindex $caps $root]]
  for {set i [expr {$root + 1}]} {$i < [llength $coords]} {incr i} {
    lappend nodes [list j$i j[expr {$i - 1}] [expr {$line_r * ([lindex $coords $i] - [lindex $coords [expr {$i - 1}]])}] [lindex $caps $i]]
  }
  for {set i [expr {$root - 1}]} {$i >= 0} {incr i -1} {
    lappend nodes [list j$i j[expr {$i + 1}] [expr {$line_r * ([lindex $coords [expr {$i + 1}]] - [lindex $coords $i])}] [lindex $caps $i]]
  }
  foreach pin [lrange $pins 1 end] ohm [lrange $pin_ohm 1 end] cap [lrange $pin_cap 1 end] {
    set index [lsearch -real $coords [expr {[lindex $pin $along] / double($dbu)}]]
    lappend nodes [list [lindex $pin 0] j$index $ohm $cap]
  }
  return $nodes
}

# The driver's pi model (O'Brien and Savarino, from the first three moments
# of its admittance) and the Elmore delay to each load, set on the timer in
# place of the estimate: set_pi_model and set_elmore take precedence over a
# parasitic network. Units are the libraries' (fF, kohm, ps).
proc trunk_parasitics {} {
  set block [ord::get_db_block]
  foreach name $::trunk_long_nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "trunk net $name not found"
    }
    set nodes [trunk_tree $net]
    set count [llength $nodes]
    set parent {}
    set ohm {}
    set cap {}
    set index {}
    for {set i 0} {$i < $count} {incr i} {
      lassign [lindex $nodes $i] node up r c
      dict set index $node $i
      lappend parent [expr {$up eq "" ? -1 : [dict get $index $up]}]
      lappend ohm $r
      lappend cap $c
    }
    # capacitance below each node, then Elmore delay (ohm fF = 1e-3 ps)
    set down $cap
    for {set i [expr {$count - 1}]} {$i > 0} {incr i -1} {
      set p [lindex $parent $i]
      lset down $p [expr {[lindex $down $p] + [lindex $down $i]}]
    }
    set elmore [lrepeat $count 0.0]
    for {set i 1} {$i < $count} {incr i} {
      lset elmore $i [expr {[lindex $elmore [lindex $parent $i]] + [lindex $ohm $i] * [lindex $down $i] * 1e-3}]
    }
    # second moment: the same sum over C times Elmore below each node
    set weighted [lmap c $cap t $elmore {expr {$c * $t}}]
    set below $weighted
    for {set i [expr {$count - 1}]} {$i > 0} {incr i -1} {
      set p [lindex $parent $i]
      lset below $p [expr {[lindex $below $p] + [lindex $below $i]}]
    }
    set second [lrepeat $count 0.0]
    for {set i 1} {$i < $count} {incr i} {
      lset second $i [expr {[lindex $second [lindex $parent $i]] + [lindex $ohm $i] * [lindex $below $i] * 1e-3}]
    }
    set y1 0.0
    set y2 0.0
    set y3 0.0
    foreach c $cap t $elmore m $second {
      set y1 [expr {$y1 + $c}]
      set y2 [expr {$y2 - $c * $t}]
      set y3 [expr {$y3 + $c * $m}]
    }
    # y in fF, fF ps, fF ps^2: far capacitance, resistance in kohm, near
    set far [expr {$y2 * $y2 / $y3}]
    set rpi [expr {-$y3 * $y3 / ($y2 * $y2 * $y2)}]
    set near [expr {$y1 - $far}]
    set driver [[$net getFirstOutput] getInst]
    set drvr_pin "[$driver getName]/[[[$net getFirstOutput] getMTerm] getName]"
    sta::set_pi_model $drvr_pin [format %.6f $near] [format %.6f $rpi] [format %.6f $far]
    for {set i 0} {$i < $count} {incr i} {
      set node [lindex $nodes $i 0]
      if {[string match j* $node] || $node eq "driver"} {
        continue
      }
      set load "[[$node getInst] getName]/[[$node getMTerm] getName]"
      sta::set_elmore $drvr_pin $load [format %.6f [expr {max([lindex $elmore $i], 1e-6)}]]
    }
  }
}

# Parasitics of the global routes, with the trunk's long nets on M6 and M7.
proc estimate_routed {} {
  estimate_parasitics -global_routing
  trunk_parasitics
}

proc trunk_snap {v step} {
  expr {($v / $step) * $step}
}

# a box from its extent along the line and across it
proc trunk_box {horizontal a0 a1 c0 c1} {
  if {$horizontal} {
    return [odb::new_Rect $a0 $c0 $a1 $c1]
  }
  return [odb::new_Rect $c0 $a0 $c1 $a1]
}

# The estimate of the global routes alone, which drops the trunk's models.
# It comes before every change of the netlist or the placement: with the
# models in place, the first global routing stage that used them crashed
# in its incremental global route after setup repair (Signal 11 in
# endIncremental), and a removed cell would leave the timer an Elmore
# delay to a pin that no longer exists.
proc estimate_unmodelled {} {
  estimate_parasitics -global_routing
}

# Route guides of the long nets on their planned route, in place of the
# global router's, for detailed routing.
proc trunk_guides {} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set grid [$block getGCellGrid]
  set step [expr {[lindex [$grid getGridX] 1] - [lindex [$grid getGridX] 0]}]
  set layers {}
  foreach name {M1 M2 M3 M4 M5 M6 M7} {
    lappend layers [$tech findLayer $name]
  }
  foreach name $::trunk_long_nets {
    set net [$block findNet $name]
    set pins [trunk_pins $net]
    set horizontal [trunk_horizontal $pins]
    foreach guide [$net getGuides] {
      odb::dbGuide_destroy $guide
    }
    set line_layer [$tech findLayer [expr {$horizontal ? "M6" : "M7"}]]
    set stub_layer [$tech findLayer [expr {$horizontal ? "M7" : "M6"}]]
    set along [expr {$horizontal ? 1 : 2}]
    set across [expr {$horizontal ? 2 : 1}]
    set line [trunk_snap [lindex $pins 0 $across] $step]
    set low [trunk_snap [tcl::mathfunc::min {*}[lmap pin $pins {lindex $pin $along}]] $step]
    set high [expr {[trunk_snap [tcl::mathfunc::max {*}[lmap pin $pins {lindex $pin $along}]] $step] + $step}]
    set band [list [expr {$line - $step}] [expr {$line + 2 * $step}]]
    set count 0
    odb::dbGuide_create $net $line_layer $line_layer [trunk_box $horizontal $low $high {*}$band] 0
    incr count
    foreach pin $pins {
      lassign $pin iterm
      set a [trunk_snap [lindex $pin $along] $step]
      set c [trunk_snap [lindex $pin $across] $step]
      set cell [trunk_box $horizontal $a [expr {$a + $step}] $c [expr {$c + $step}]]
      # A partition's clock pin lies on its edge, and the gcell of the
      # pin's centre may lie wholly under the partition's obstructions:
      # its stack takes the gcells around it too, so that the router can
      # reach the pin from the channel side.
      if {[[[$iterm getInst] getMaster] isBlock]} {
        set cell [trunk_box $horizontal [expr {$a - $step}] [expr {$a + 2 * $step}] [expr {$c - $step}] [expr {$c + 2 * $step}]]
      }
      # the via stack from the pin up to the line's layer and the stub's
      foreach layer [lrange $layers 0 5] next [lrange $layers 1 6] {
        set guide [odb::dbGuide_create $net $layer $next $cell 0]
        if {[$layer getName] eq "M1"} {
          $guide setIsConnectedToTerm 1
        }
        incr count
      }
      odb::dbGuide_create $net [lindex $layers 6] [lindex $layers 6] $cell 0
      incr count
      if {$c < [lindex $band 0] || $c >= [lindex $band 1]} {
        set c0 [expr {min($c, $line)}]
        set c1 [expr {max($c, $line) + $step}]
        odb::dbGuide_create $net $stub_layer $stub_layer [trunk_box $horizontal $a [expr {$a + $step}] $c0 $c1] 0
        incr count
      }
    }
    puts [format "trunk guides: %s on %s, %.1f um, %d guides" $name [$line_layer getName] [expr {($high - $low) / double([$block getDbUnitsPerMicron])}] $count]
  }
}

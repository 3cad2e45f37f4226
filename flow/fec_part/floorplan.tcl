source flow/common/load.tcl

# outline, frozen with the RTL
set width 139.968
set height 118.26
set halo 2.16

set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set start_utilization [expr {($cell_area + $macro_area) / ($width * ($height - 0.54))}]
puts [format "outline %.3f x %.3f um, cells %.1f um2, macros %.1f um2, utilization %.1f%%" \
  $width $height $cell_area $macro_area [expr {100 * $start_utilization}]]
set report [open $::env(PART_REPORTS)/floorplan.txt w]
puts $report [format "start_utilization %.4f" $start_utilization]
close $report

# one row of margin at the south and north edges keeps the boundary rails and
# their vias inside the die
initialize_floorplan -die_area [list 0 0 $width $height] \
  -core_area [list 0 0.27 $width [expr {$height - 0.27}]] -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# macros
proc find_macro {macros name} {
  set found [lsearch -all -inline -regexp [lmap inst $macros {$inst getName}] "(^|\[./\])${name}(\[./\]|$)"]
  if {[llength $found] != 1} {
    error "expected one macro named $name, found [llength $found]"
  }
  return $found
}

proc macro_size {name} {
  set master [[[ord::get_db_block] findInst $name] getMaster]
  return [list [expr {[$master getWidth] / 1000.0}] [expr {[$master getHeight] / 1000.0}]]
}

# the data SRAMs have their pins on the west side, so the low one is mirrored
# to face the root search in the middle
set data_lo [find_macro $macros u_data_lo]
set data_hi [find_macro $macros u_data_hi]
set syn [find_macro $macros u_syn]

# place_macro keeps macros inside the core, which stops a row short of the
# south edge, so the macros are placed through odb
proc place_at {name x y orientation} {
  set inst [[ord::get_db_block] findInst $name]
  $inst setOrient $orientation
  $inst setLocation [expr {round($x * 1000)}] [expr {round($y * 1000)}]
  $inst setPlacementStatus FIRM
}

place_at $data_lo 0 0 MY
lassign [macro_size $data_hi] macro_width
place_at $data_hi [expr {$width - $macro_width}] 0 R0
lassign [macro_size $syn] macro_width
place_at $syn [expr {round(($width - $macro_width) / 2 / 0.054) * 0.054}] 0 R0

# rows, keep-outs and taps
cut_rows -halo_width_x $halo -halo_width_y $halo
set keep_out [expr {round($halo * 1000)}]
foreach inst $macros {
  set box [$inst getBBox]
  odb::dbBlockage_create $block [expr {max(0, [$box xMin] - $keep_out)}] [expr {max(0, [$box yMin] - $keep_out)}] \
    [expr {min(round($width * 1000), [$box xMax] + $keep_out)}] [expr {[$box yMax] + $keep_out}]
}
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L

# pins, all on the north edge, facing the spine
set names [lsort -dictionary [lmap bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  $bterm getName
}]]

proc take {names patterns} {
  set taken {}
  foreach pattern $patterns {
    lappend taken {*}[lsearch -all -inline -regexp $names $pattern]
  }
  return $taken
}

set west [take $names {
  {^scan_in\[0\]} {^scan_out\[0\]} {^scan_in\[1\]} {^scan_out\[1\]}
  ^test_mode ^scan_en ^rst_n ^part_id ^sts_ ^xo_
}]
set ingress [take $names {^ing_valid ^ing_row ^ing_slot ^ing_data}]
set east [take $names {
  ^xi_ ^egr_ ^sch_ ^cfg_ ^cnt_ ^bist_
  {^scan_in\[2\]} {^scan_out\[2\]} {^scan_in\[3\]} {^scan_out\[3\]}
}]

# the clock pin sits in the middle, between the halves of the row bus
set split [lsearch -exact $ingress {ing_data[128]}]
set order [concat $west [lrange $ingress 0 $split-1] clk [lrange $ingress $split end] $east]

if {[lsort $order] ne [lsort -unique $names] || [llength $order] != [llength $names]} {
  error "pin order and ports differ: [llength $order] ordered, [llength $names] ports"
}

set track 0.048
set edge_margin 2.0
set count [llength $order]
set pitch [expr {floor(($width - 2 * $edge_margin) / ($count - 1) / $track) * $track}]
if {$pitch < 2 * $track} {
  error "$count pins do not fit on the north edge"
}
set start [expr {0.012 + round(($width - ($count - 1) * $pitch) / 2 / $track) * $track}]
suppress_message PPL 70
set index 0
# Pins stop 55 nm short of the core, so that the M5 straps, which run to
# the core edge, keep their end-to-end spacing where they meet a pin.
foreach port $order {
  place_pin -pin_name $port -layer M5 -location [list [expr {$start + $index * $pitch}] $height] \
    -pin_size {0.024 0.192} -force_to_die_boundary -placed_status
  incr index
}
puts [format "%d pins at %.3f um pitch" $count $pitch]

# ties and scan flops
set tie_lo [get_lib_pins */TIELOx1_ASAP7_75t_L/L]
set tie_hi [get_lib_pins */TIEHIx1_ASAP7_75t_L/H]
repair_tie_fanout -separation 0 [lindex $tie_lo 0]
repair_tie_fanout -separation 0 [lindex $tie_hi 0]

# ties land on their loads, some of them on a macro, so they wait for the placer
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus NONE
  }
}
source flow/common/scan_swap.tcl

report_design_area
write_db $::env(PART_OUT)

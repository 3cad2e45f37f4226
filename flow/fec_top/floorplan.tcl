source flow/fec_top/load.tcl

# outline, frozen with the RTL
set die_width 599.872
set die_height 299.936
set part_width 139.968
set part_height 118.26
set spine 40.0
set channel 8.0
set edge_channel [expr {($die_height - 2 * $part_height - $spine) / 2}]

set part_master [[ord::get_db] findMaster fec_part]
set abstract_width [ord::dbu_to_microns [$part_master getWidth]]
set abstract_height [ord::dbu_to_microns [$part_master getHeight]]
if {abs($abstract_width - $part_width) > 0.001 || abs($abstract_height - $part_height) > 0.001} {
  error "partition abstract is $abstract_width x $abstract_height um, the frozen outline $part_width x $part_height um"
}

# die, with the rows 0.54 um in from its edge so that the outer rails keep their vias
set margin 0.54
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $platform/openRoad/make_tracks.tcl

# partitions: south row in R0, north row mirrored so that all ports face the spine
set south_y $edge_channel
set north_y [expr {$edge_channel + $part_height + $spine}]
for {set column 0} {$column < 4} {incr column} {
  set x [expr {$channel + $column * ($part_width + $channel)}]
  place_macro -macro_name u_part$column -location [list $x $south_y] -orientation R0
  place_macro -macro_name u_part[expr {$column + 4}] -location [list $x $north_y] -orientation MX
}

# spine and channels as placed
proc box_um {name} {
  set box [[[ord::get_db_block] findInst $name] getBBox]
  lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}
}
lassign [box_um u_part0] p0_west south_bottom p0_east spine_bottom
lassign [box_um u_part4] - spine_top - north_top

# Top logic stays in the spine and, for the clock and AXI logic, in the
# southwest corner. The global placer takes no notice of blockages, so the
# rows are also cut back from the other channels, and nothing is placed there.
proc channel_keepout {x1 y1 x2 y2} {
  set block [ord::get_db_block]
  lassign [lmap value [list $x1 $y1 $x2 $y2] {ord::microns_to_dbu $value}] left bottom right top
  odb::dbBlockage_create $block $left $bottom $right $top
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $bottom || [$box yMin] >= $top || [$box xMax] <= $left || [$box xMin] >= $right} {
      continue
    }
    set site [$row getSite]
    set pitch [$site getWidth]
    lassign [$row getOrigin] x y
    set orient [$row getOrient]
    set name [$row getName]
    set end [$box xMax]
    odb::dbRow_destroy $row
    set west_sites [expr {($left - $x) / $pitch}]
    if {$west_sites > 0} {
      odb::dbRow_create $block ${name}_w $site $x $y $orient HORIZONTAL $west_sites $pitch
    }
    set east_x [expr {$x + (($right - $x + $pitch - 1) / $pitch) * $pitch}]
    set east_sites [expr {($end - $east_x) / $pitch}]
    if {$east_sites > 0} {
      odb::dbRow_create $block ${name}_e $site $east_x $y $orient HORIZONTAL $east_sites $pitch
    }
  }
}

# rows and taps around the partitions
set halo 2.0
cut_rows -halo_width_x $halo -halo_width_y $halo
# The south channel keeps rows under P0 and under the scan ports at the
# east end of each column, so that each port's buffer sits beside it.
set scan_window [expr {16 * 1.92 + 3.0}]
set west_end $p0_east
for {set column 1} {$column < 4} {incr column} {
  lassign [box_um u_part$column] - - column_east
  channel_keepout $west_end 0 [expr {$column_east - $scan_window}] $south_bottom
  set west_end $column_east
}
channel_keepout $west_end 0 $die_width $south_bottom
channel_keepout 0 $north_top $die_width $die_height
channel_keepout 0 $spine_top $p0_west $die_height
lassign [box_um u_part3] - - p3_east
channel_keepout $p3_east 0 $die_width $die_height
# The channels between the columns keep no rows up to a halo into the
# spine: the short rows that were left there lay between the M5 straps, so
# their rails had no via (first routed top: 770 mV of drop on one VDD rail
# and 233 mV on one VSS rail at the spine's edges).
for {set column 1} {$column < 4} {incr column} {
  lassign [box_um u_part[expr {$column - 1}]] - - west_end
  lassign [box_um u_part$column] east_start
  channel_keepout $west_end 0 $east_start [expr {$spine_bottom + $halo}]
  channel_keepout $west_end [expr {$spine_top - $halo}] $east_start $die_height
}

tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L

# pins
proc port_names {pattern} {
  lsort -dictionary [lmap port [get_ports $pattern] {get_full_name $port}]
}
set ingress [concat in_valid in_sob in_ready [port_names in_data*]]
set egress [concat out_valid out_sob out_ready [port_names out_data*]]
set south_west [concat rst_n axil_rst_n axil_clk_o [port_names s_axil_*]]

proc on_track {layer position} {
  set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  if {[[[ord::get_db_tech] findLayer $layer] getDirection] eq "VERTICAL"} {
    lassign [$grid getGridPatternX 0] origin count step
  } else {
    lassign [$grid getGridPatternY 0] origin count step
  }
  set index [expr {round(([ord::microns_to_dbu $position] - $origin) / double($step))}]
  ord::dbu_to_microns [expr {$origin + $index * $step}]
}

# pins in the given order, one every step um, alternating layers
proc place_row {pins edge layers start step} {
  set die [[ord::get_db_block] getDieArea]
  set position $start
  set index 0
  foreach pin $pins {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    set along [on_track $layer $position]
    switch $edge {
      west  { set location [list 0.2 $along]; set size {0.4 0.032} }
      east  { set location [list [expr {[ord::dbu_to_microns [$die xMax]] - 0.2}] $along]; set size {0.4 0.032} }
      south { set location [list $along 0.2]; set size {0.032 0.4} }
    }
    place_pin -pin_name $pin -layer $layer -location $location -pin_size $size
    set position [expr {$position + $step}]
    incr index
  }
}

# ingress and egress at the spine, centred on it
set spine_middle [expr {($spine_bottom + $spine_top) / 2}]
set bus_step 0.096
set bus_start [expr {$spine_middle - [llength $ingress] * $bus_step / 2}]
place_row $ingress west {M4 M6} $bus_start $bus_step
place_row $egress east {M4 M6} $bus_start $bus_step

# The clock enters at the southwest corner on M7, the layer of its trunk
# north through the west channel.
place_pin -pin_name clk -layer M7 -location [list [on_track M7 [expr {$p0_west / 2}]] 0.2] -pin_size {0.032 0.4}

# resets, forwarded clock, AXI and the test controls under P0
place_row [concat $south_west test_mode scan_en] south {M5} [expr {$p0_west + 1}] 0.8

# The ends of each scan chain sit under the column of its partitions, at
# the east end, so that the last top flop in the spine is near its port.
set chain_step 1.92
for {set column 0} {$column < 4} {incr column} {
  set chain_ports {}
  foreach chain [list [expr {2 * $column}] [expr {2 * $column + 1}] [expr {2 * $column + 8}] [expr {2 * $column + 9}]] {
    lappend chain_ports "scan_in\[$chain\]" "scan_out\[$chain\]"
  }
  lassign [box_um u_part$column] - - east_end
  place_row $chain_ports south {M5} [expr {$east_end - 1 - [llength $chain_ports] * $chain_step}] $chain_step
}

# scan flops in place of plain ones; chains are stitched after placement
source flow/common/scan_swap.tcl

write_db $::env(TOP_OUT)

source flow/fec_top/load.tcl

set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]

# supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# bump array: 50 um pitch centred on the die, columns alternating VDD and
# VSS, as many bump sites as fit 16 um from the die edge: 12 x 6, so that
# each rail has one bump per 5,000 um2 (11 x 5 left 30 VDD and 25 VSS bumps,
# and 4.8% of drop on VSS at the first routed top)
set bump_pitch 50.0
set bump_columns [expr {int(($die_width - 16.0) / $bump_pitch) + 1}]
set bump_rows [expr {int(($die_height - 16.0) / $bump_pitch) + 1}]
set bump_x0 [expr {($die_width - ($bump_columns - 1) * $bump_pitch) / 2}]
set bump_y0 [expr {($die_height - ($bump_rows - 1) * $bump_pitch) / 2}]

# core grid: rails, M5 and M6 in the spine and channels, M7 to M9 everywhere
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

set m7_width 0.544
set m7_pitch 10.8
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing [expr {$m7_pitch / 2 - $m7_width}] \
  -pitch $m7_pitch -offset 1.0 -starts_with POWER

# The root search in the middle third of each partition draws the most
# current, so the M7 pairs there are doubled, a quarter pitch off the
# others. Each south partition sets them for its column.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fec_part" || [$inst getOrient] ne "R0"} {
    continue
  }
  set box [$inst getBBox]
  set third [expr {[ord::dbu_to_microns [$box getDX]] / 3}]
  set middle [expr {[ord::dbu_to_microns [$box xMin]] + $third}]
  set first [expr {1.0 + ceil(($middle - 1.0) / $m7_pitch) * $m7_pitch + $m7_pitch / 4}]
  set count [expr {int($third / $m7_pitch)}]
  add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing [expr {$m7_pitch / 2 - $m7_width}] \
    -pitch $m7_pitch -offset $first -number_of_straps $count -starts_with POWER
}

# M8 and M9 pairs at a seventh of two bump pitches (14.3 um), so that every
# bump column lies on an M9 strap of its own net (VDD columns 100 um apart
# at seven pitches, VSS columns half a pitch off). 2 um is the widest strap
# that the layers allow; at the first routed top, 1.6 um pairs every 20 um
# read 14.5 mV median drop on VDD. A trial with the partitions' power alone
# gave 10.6 and 10.9 mV worst for VDD and VSS with this grid and the 12 x 6
# bumps, against 21.5 and 29.6 mV before. Offsets are strap centres from
# the core origin.
set core [$block getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set upper_width 2.0
set upper_pitch [expr {2 * $bump_pitch / 7}]

# M8 pairs at half that pitch (7.1 um). From a bump, current spreads along
# M8 up to 50 um to the middle between a net's bump columns, and that run
# set most of the top's drop at the second routed top (15.7 and 16.3 mV
# worst against 14 mV). M9 keeps the wider pitch, which leaves room for
# the bump pads.
set m8_pitch [expr {$upper_pitch / 2}]
add_pdn_stripe -grid core -layer M8 -width $upper_width -spacing [expr {$m8_pitch / 2 - $upper_width}] \
  -pitch $m8_pitch -offset [expr {fmod($bump_y0 - $core_y0, $m8_pitch)}] -starts_with POWER
add_pdn_stripe -grid core -layer M9 -width $upper_width -spacing [expr {$upper_pitch / 2 - $upper_width}] \
  -pitch $upper_pitch -offset [expr {fmod($bump_x0 - $core_x0, $upper_pitch)}] -starts_with POWER

# The deck wants 45 nm between V6 cuts and pdngen puts them 34 nm apart,
# and its V8 arrays fail the GDS check, hence the cut pitches.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# partitions: their M6 straps are their supply pins, reached from M7. The
# halo stays inside the 2.0 um by which the rows are cut back, so that the
# core straps reach past the outer rails of the spine's first and last rows
# (second routed top: the straps stopped 0.06 um short of them and those
# rails had no via, 84% and 95% drop).
define_pdn_grid -name partition -macro -cells fec_part -voltage_domains CORE -halo {1.8 1.8 1.8 1.8}
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch 0.078

pdngen

# pdngen leaves a few via arrays, where a strap is split beside an M8
# strap's edge, whose cuts stand a few nm outside their own M8 landing
# (second routed top: V7.AUX.1 at the west die edge). Such vias are
# removed; the straps they join keep their full-size vias.
proc box_inside {inner outer} {
  expr {[$inner xMin] >= [$outer xMin] && [$inner yMin] >= [$outer yMin]
        && [$inner xMax] <= [$outer xMax] && [$inner yMax] <= [$outer yMax]}
}
set loose_vias {}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] || [set via [$sbox getBlockVia]] eq "NULL"} {
        continue
      }
      set metals {}
      set cuts {}
      foreach box [$via getBoxes] {
        if {[[$box getTechLayer] getType] eq "CUT"} {
          lappend cuts $box
        } else {
          lappend metals $box
        }
      }
      set loose 0
      foreach cut $cuts {
        foreach metal $metals {
          if {![box_inside $cut $metal]} {
            set loose 1
          }
        }
      }
      if {$loose} {
        lappend loose_vias $sbox
      }
    }
  }
}
foreach sbox $loose_vias {
  puts [format "removed via with loose cuts at %.3f %.3f" [ord::dbu_to_microns [$sbox xMin]] [ord::dbu_to_microns [$sbox yMin]]]
  odb::dbSBox_destroy $sbox
}

# Under each bump the M9 strap is widened into a 10 um pad, which is also
# the net's pin. The deck allows no M9 wider than 4 um (M9.W.5 sizes it down
# by 2 um a side; the solid 16 um pads of the first routed top broke it 27
# times), so the pad is a grid of 2 um bars: three upright, one of them the
# strap, and three across, 2 um apart. At 10 um it keeps 1.1 um from the
# other net's straps 7.1 um to each side. The bars' crossings are recorded
# as feed points for the sign-off drop analysis.
set pad_half 5.0
set sources {VDD {} VSS {}}
set m9 [[ord::get_db_tech] findLayer M9]
foreach net {VDD VSS} {
  set bterm [odb::dbBTerm_create [$block findNet $net] $net]
  $bterm setSigType [expr {$net eq "VDD" ? "POWER" : "GROUND"}]
  $bterm setIoType INOUT
}
proc box_dbu {x1 y1 x2 y2} {
  lmap value [list $x1 $y1 $x2 $y2] {ord::microns_to_dbu $value}
}
for {set column 0} {$column < $bump_columns} {incr column} {
  set net [expr {$column % 2 ? "VSS" : "VDD"}]
  set swire [lindex [[$block findNet $net] getSWires] 0]
  set x [expr {$bump_x0 + $column * $bump_pitch}]
  for {set row 0} {$row < $bump_rows} {incr row} {
    set y [expr {$bump_y0 + $row * $bump_pitch}]
    set bars {}
    # the middle upright is 2.4 um wide, so that the strap's edges, which
    # the 14.3 um pitch puts up to a few nm off the bump's centre, fall
    # inside it and leave no short jog
    foreach offset {-4.0 0.0 4.0} half {1.0 1.2 1.0} {
      lappend bars [box_dbu [expr {$x + $offset - $half}] [expr {$y - $pad_half}] [expr {$x + $offset + $half}] [expr {$y + $pad_half}]]
      lappend bars [box_dbu [expr {$x - $pad_half}] [expr {$y + $offset - 1.0}] [expr {$x + $pad_half}] [expr {$y + $offset + 1.0}]]
    }
    set bpin [odb::dbBPin_create [$block findBTerm $net]]
    foreach box $bars {
      odb::dbSBox_create $swire $m9 {*}$box STRIPE
      odb::dbBox_create $bpin $m9 {*}$box
    }
    $bpin setPlacementStatus FIRM
    foreach {dx dy} {0 0 -4 -4 4 -4 -4 4 4 4} {
      dict lappend sources $net [format {["M9", %.3f, %.3f]} [expr {$x + $dx}] [expr {$y + $dy}]]
    }
  }
}

set toml [open [file dirname $::env(TOP_OUT)]/bumps.toml w]
puts $toml "# generated by flow/fec_top/pdn.tcl (make top-pdn) from the bump array; do not edit"
puts $toml "\[power\]"
foreach net {VDD VSS} {
  puts $toml "sources.$net = \["
  puts $toml "  [join [dict get $sources $net] ",\n  "],"
  puts $toml "\]"
}
close $toml

# The platform gives M8 and M9 no resistance, which stops the drop
# analysis, so they take the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(TOP_OUT)

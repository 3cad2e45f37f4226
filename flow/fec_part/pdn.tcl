source flow/common/load.tcl

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails and straps; the M6 straps are the partition's supply pins
set pitch 5.4
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $pitch -offset 0.513

# the root search switches every cycle under the virus load and sits in the
# middle, so the central two fifths of each axis get a second set of straps
# halfway between the first
set die [$block getDieArea]
set width [expr {[$die dx] / 1000.0}]
set height [expr {[$die dy] / 1000.0}]
set x_first [expr {ceil(($width * 0.3 - 0.3) / $pitch) * $pitch + 0.3 + $pitch / 2}]
set y_first [expr {ceil(($height * 0.3 - 0.513) / $pitch) * $pitch + 0.513 + $pitch / 2}]
set x_count [expr {int($width * 0.4 / $pitch)}]
set y_count [expr {int($height * 0.4 / $pitch)}]
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $pitch \
  -offset $x_first -number_of_straps $x_count
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $pitch \
  -offset $y_first -number_of_straps $y_count

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAM supply pins are M4 bars across the macro, reached from the M5 straps above
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram_256x128} \
  -halo {2.16 2.16 2.16 2.16}
add_pdn_connect -grid sram -layers {M4 M5}

# The syndrome register file draws the most current of the three macros on
# the least area (8.4 um wide), and the core straps cross its bars only three
# times: sign-off run 2 read 0.445% of drop at its pins against the 0.4%
# share. Its own M5 straps at a fifth of the pitch halved the drop in a
# trial with the macros' power alone (5.2 to 2.6 mV).
define_pdn_grid -name regfile -voltage_domains CORE -macro -cells {fakeregfile_128x64} \
  -halo {2.16 2.16 2.16 2.16}
add_pdn_stripe -grid regfile -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.54
add_pdn_connect -grid regfile -layers {M4 M5}
add_pdn_connect -grid regfile -layers {M5 M6}

pdngen

check_power_grid -net VDD
check_power_grid -net VSS
write_db $::env(PART_OUT)

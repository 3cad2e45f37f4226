# Writes the scan chain list of a database, as the scan stage writes it
# (chain, position, instance), by walking each chain forward from its
# scan_in port: through buffers and inverters to the one scan flop whose SI
# they reach, then on from that flop's QN. A chain that reaches no SI, or
# more than one, or loops, stops the script with an error.
#
# usage: SCAN_LIST_DB=x.odb SCAN_LIST_OUT=x.tsv openroad -exit scan_list.tcl
read_db $::env(SCAN_LIST_DB)
set block [ord::get_db_block]

proc role {master} {
  set name [$master getName]
  if {[string match SDFH* $name]} { return flop }
  if {[regexp {^(BUF|HB)} $name]} { return buffer }
  if {[string match INV* $name]} { return inverter }
  return other
}

# the SI pins reached from a net through buffers and inverters
proc next_flops {net} {
  set found {}
  set queue [list $net]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $seen [$net getName]]} { continue }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} { continue }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      switch [role [$inst getMaster]] {
        flop {
          if {$pin eq "SI"} { lappend found $inst }
        }
        buffer - inverter {
          set out [$inst findITerm Y]
          if {$out ne "NULL" && [$out getNet] ne "NULL"} { lappend queue [$out getNet] }
        }
      }
    }
  }
  return $found
}

set chains 0
while {[$block findBTerm "scan_in\[$chains\]"] ne "NULL"} { incr chains }
if {$chains == 0} { error "no scan_in ports" }

set report [open $::env(SCAN_LIST_OUT) w]
puts $report "chain\tposition\tinstance"
for {set chain 0} {$chain < $chains} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set position 0
  set visited {}
  while 1 {
    set flops [next_flops $net]
    if {[llength $flops] == 0} { break }
    if {[llength $flops] > 1} {
      error "chain $chain position $position: [llength $flops] scan inputs reached"
    }
    set flop [lindex $flops 0]
    if {[dict exists $visited [$flop getName]]} { error "chain $chain loops at [$flop getName]" }
    dict set visited [$flop getName] 1
    puts $report "$chain\t$position\t[$flop getName]"
    incr position
    set net [[$flop findITerm QN] getNet]
    if {$net eq "NULL"} { error "chain $chain: [$flop getName] QN unconnected" }
  }
  if {$position == 0} { error "chain $chain: scan_in reaches no scan flop" }
  puts "chain $chain: $position flops"
}
close $report

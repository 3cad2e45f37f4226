# ASAP7 has no usable scan_replace, and odb can't swap masters whose pin
# counts differ. So each DFFHQN is rebuilt as the SDFH of the same drive and
# flavour under the same name. CLK, D and QN keep their nets, SE joins scan_en,
# and SI stays open until the chains are stitched after placement.
set block [ord::get_db_block]
set db [ord::get_db]

set scan_port [$block findBTerm scan_en]
set scan_enable [$scan_port getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  $scan_port connect $scan_enable
}

set swapped 0
set left {}
foreach inst [$block getInsts] {
  set old_master [[$inst getMaster] getName]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $old_master -> drive flavour]} {
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    if {$scan_master eq "NULL"} {
      error "no scan twin for $old_master"
    }
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
      [$flop findITerm $pin] connect $net
    }
    [$flop findITerm SE] connect $scan_enable
    incr swapped
  } elseif {[regexp {^(DFF|DHL|DLL|SDF)} $old_master]} {
    lappend left "[$inst getName] ($old_master)"
  }
}

puts "scan swap: $swapped flops"
if {[llength $left]} {
  error "sequential cells without a scan twin: [lrange $left 0 9]"
}

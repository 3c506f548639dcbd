# Connectivity and placement of a loaded database, one record a line:
#   inst NAME MASTER MASTER_TYPE X Y STATUS SOURCE DONT_TOUCH
#   pin INST PIN DIRECTION NET
#   port NAME DIRECTION NET
#   net NAME SIGNAL_TYPE
# Supply pins are left out. Names are written as the database holds them.

proc dump_netlist {path} {
  set block [ord::get_db_block]
  set out [open $path w]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    lassign [$inst getLocation] x y
    puts $out [join [list inst [$inst getName] [$master getName] [$master getType] $x $y \
      [$inst getPlacementStatus] [$inst getSourceType] [$inst isDoNotTouch]] "\t"]
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      set net_name [expr {$net eq "NULL" ? "-" : [$net getName]}]
      puts $out [join [list pin [$inst getName] [$mterm getName] [$mterm getIoType] $net_name] "\t"]
    }
  }
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    set net_name [expr {$net eq "NULL" ? "-" : [$net getName]}]
    puts $out [join [list port [$bterm getName] [$bterm getIoType] $net_name] "\t"]
  }
  foreach net [$block getNets] {
    puts $out [join [list net [$net getName] [$net getSigType]] "\t"]
  }
  close $out
}

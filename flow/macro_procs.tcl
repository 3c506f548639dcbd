# Macro placement by master name

proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -command compare_names $found]
}

proc compare_names {a b} {
  string compare -nocase [$a getName] [$b getName]
}

proc fix_at {inst x y orientation} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  $inst setOrient $orientation
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
  utl::info FLW 902 "[$inst getName] ([[$inst getMaster] getName]) at $x $y $orientation"
}

proc place_partition {name x y} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 904 "no partition instance $name"
  }
  fix_at $inst $x $y R0
}

# SRAMs carry their bank and way in the instance path, as in u_bank1.u_tag2 or
# g_bank[1].g_way[2]; without them they are taken in name order, bank 0 first.
proc place_sram {master_name bank way x y orientation} {
  set insts [macros_of $master_name]
  set chosen {}
  foreach inst $insts {
    set name [string tolower [$inst getName]]
    if {[regexp {bank\W*(\d)} $name -> b] && [regexp {(?:way|tag|data)\W*(\d)} $name -> w] && $b == $bank && $w == $way} {
      lappend chosen $inst
    }
  }
  if {![llength $chosen]} {
    set chosen [list [lindex $insts [expr {$bank * 4 + $way}]]]
  }
  if {[llength $chosen] != 1 || [lindex $chosen 0] eq ""} {
    utl::error FLW 905 "bank $bank way $way of $master_name: found [llength $chosen]"
  }
  fix_at [lindex $chosen 0] $x $y $orientation
}

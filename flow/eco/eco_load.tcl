# Loading and bookkeeping shared by the ECO stages. The stages run under the
# layout flow's make (its run target), so the flow's variables are set.

source $::env(SCRIPTS_DIR)/load.tcl

# A database of the ECO, with both corners' libraries and the level's
# constraints read as after the clock tree.
proc eco_load {database} {
  if {[env_var_exists_and_non_empty PLATFORM_TCL]} {
    source $::env(PLATFORM_TCL)
  }
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
  read_db $database
  set ::clock_tree_built 1
  read_sdc $::env(FLOW_SDC_FILE)
  set_propagated_clock [all_clocks]
  source $::env(PLATFORM_DIR)/setRC.tcl
}

proc eco_write_lines {path lines} {
  set handle [open $path w]
  foreach line $lines {
    puts $handle $line
  }
  close $handle
}

proc eco_read_lines {path} {
  set lines {}
  if {![file exists $path]} {
    return $lines
  }
  set handle [open $path]
  foreach line [split [read $handle] "\n"] {
    set line [string trim $line]
    if {$line ne "" && ![string match "#*" $line]} {
      lappend lines $line
    }
  }
  close $handle
  return $lines
}

# The words of a line as written, since names keep their backslashes
# (u_queue.count\[3\]) and a Tcl list would take them away.
proc eco_words {line} {
  regexp -all -inline {\S+} $line
}

proc eco_supply_net {net} {
  expr {[$net getSigType] in {POWER GROUND}}
}

# Instance pins of a net, sorted, with its ports. An instance goes by its id,
# master and place, so that a renamed register keeps its pins while a new
# cell that takes a removed cell's id does not.
proc eco_net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins "[$inst getId]:[[$inst getMaster] getName]:[join [$inst getLocation] :]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins "port/[$bterm getName]"
  }
  lsort $pins
}

# Wires of the named nets are removed, so that the router lays them again.
proc eco_destroy_wires {names} {
  set block [ord::get_db_block]
  set count 0
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL" || [eco_supply_net $net]} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr count
    }
  }
  return $count
}

# Final netlists and parasitics of one level at one corner, with one mode's constraints
# Environment: LEFS, LIBS, NETLISTS, TOP, SPEF, BLOCK_SPEFS (pairs of instance and
# file, for the hardened copies), SDC, EXTRA_SDC (optional).

proc need {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    error "$name is not set"
  }
  return $::env($name)
}

proc need_file {path} {
  if {![file readable $path]} {
    error "missing $path"
  }
  return $path
}

foreach lef [need LEFS] {
  read_lef [need_file $lef]
}
foreach lib [need LIBS] {
  read_liberty [need_file $lib]
}
foreach netlist [need NETLISTS] {
  read_verilog [need_file $netlist]
}
# The hierarchy is kept, so that each copy's parasitics can be read under its instance.
link_design -hier [need TOP]

proc read_parasitics {} {
  read_spef [need_file [need SPEF]]
  if {[info exists ::env(BLOCK_SPEFS)]} {
    foreach {instance spef} $::env(BLOCK_SPEFS) {
      read_spef -path $instance [need_file $spef]
    }
  }
}

# Parasitics before the constraints, for the mean clock arrival that the port
# budgets refer to, and again after them, since set_load is timed wrongly
# until the parasitics are read once more.
read_parasitics
set ::clock_tree_built 1
read_sdc [need_file [need SDC]]
if {[info exists ::env(EXTRA_SDC)]} {
  foreach extra $::env(EXTRA_SDC) {
    read_sdc [need_file $extra]
  }
}
set_propagated_clock [all_clocks]
read_parasitics

# Drivers with loads but no parasitics; unloaded outputs are left out.
proc unannotated_drivers {} {
  with_output_to_variable text { report_parasitic_annotation -report_unannotated }
  set section ""
  set missing {}
  foreach line [split $text "\n"] {
    if {[regexp {^Found \d+ unannotated} $line]} {
      set section unannotated
      continue
    }
    if {[regexp {^Found} $line]} {
      set section ""
      continue
    }
    set name [string trim $line]
    if {$section ne "unannotated" || $name eq ""} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
      set pin [get_ports -quiet $name]
    }
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
      lappend missing $name
    }
  }
  return $missing
}

# Summary file and failure count, shared by the checks
set ::failures 0
proc result {summary passed line} {
  set mark [expr {$passed ? "pass" : "FAIL"}]
  puts $summary "$mark  $line"
  puts "$mark  $line"
  if {!$passed} {
    incr ::failures
  }
}

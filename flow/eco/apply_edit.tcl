# Routed database with the logical patch applied, written as Verilog
read_db $::env(ECO_DATABASE)
source $::env(ECO_EDIT)

# Fill, decap and tap cells have no signal pins and stay out of the netlist,
# as in the flow's final netlist.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signal 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        set signal 1
        break
      }
    }
    if {!$signal} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(ECO_NETLIST)

if {[info exists ::env(ECO_DUMP)]} {
  source [file join [file dirname [info script]] dump_netlist.tcl]
  dump_netlist $::env(ECO_DUMP)
}

# Routed database with the logical patch applied, written as Verilog
read_db $::env(ECO_DATABASE)
source $::env(ECO_EDIT)
write_verilog $::env(ECO_NETLIST)
if {[info exists ::env(ECO_DUMP)]} {
  source [file join [file dirname [info script]] dump_netlist.tcl]
  dump_netlist $::env(ECO_DUMP)
}

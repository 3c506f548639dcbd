# Trial edit of the top: the miss unit's pick-valid register
set eco1_register {u_lookup.u_miss.pick_valid$*}
set eco1_name eco1_pick_valid
source [file join [file dirname [info script]] .. register_cone.tcl]

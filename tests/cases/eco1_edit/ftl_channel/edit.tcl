# Trial edit of the partition: the arbiter's operation-valid register
set eco1_register {u_arbiter.op_valid$*}
set eco1_name eco1_op_valid
source [file join [file dirname [info script]] .. register_cone.tcl]

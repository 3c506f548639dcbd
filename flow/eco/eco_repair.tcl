# Timing repair of the routed ECO on extracted parasitics, with the level's
# own hook after detailed routing, as the flow repairs the routed level.
# Environment: ECO_START (routed database), ECO_OUT, ECO_SDC (constraints as read).

source [file join [file dirname [info script]] eco_load.tcl]
eco_load $::env(ECO_START)
source $::env(POST_DETAIL_ROUTE_TCL)
write_db $::env(ECO_OUT)
write_sdc $::env(ECO_SDC)

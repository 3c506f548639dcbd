# Settings of laypnr's repair for the top's ECO repair before routing
# (flow/eco/eco_repair.tcl, ECO_REPAIR_TCL). Only the new cells may be sized
# there, and at the level's own setting the repair stopped hundreds of
# picoseconds short on the functional fixes' edit, judging each further step
# not worth its area; these let it spend more area for slack and close the
# ends within reach (runs record 24).
set_opt_config -area_per_period 20 -effort high -close_reachable 1

# One mode's constraints at one corner, written out as plain SDC on a final layout
# Environment: DATABASE, LIBS (list), SDC, OUT.

foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(DATABASE)

# The port budgets name the register nearest the mean clock arrival of this
# corner. It is found as the final stage's timing finds it: with the tree
# built, before parasitics.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

write_sdc -digits 4 $::env(OUT)

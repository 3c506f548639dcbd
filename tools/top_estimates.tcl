# The top's PLATFORM_TCL: the platform's own, then laypnr's extraction rules,
# so that wire estimates foretell extraction (set in tools.mk).

source $::env(PLATFORM_DIR)/liberty_suppressions.tcl

# Estimates that foretell extraction
# From global-route parasitics without the rules, the clock tree read 50 to
# 60 ps slower at the fast corner than its placement estimate (40 ps more
# toward the partitions' clock pins than the top's registers), and hold repair
# at global route added 5,756 buffers for it. With the rules the two estimates
# lie within about 10 ps. -flow keeps the rules through the platform's setRC.tcl;
# an explicit set_wire_rc in a stage's own script (the clock tree's M5 figure)
# still sets them aside for that stage.
set_extraction_rules_file -flow $::env(PLATFORM_DIR)/rcx_patterns.rules

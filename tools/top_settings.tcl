# Settings of laypnr's own for the top, kept in its database from the
# floorplan on (hook POST_TAPCELL_TCL, set in tools.mk).

# No cures against crosstalk
# Without this, repairs buffer the inputs of blocks (SRAMs, partitions),
# resets and wires over the partitions against switching neighbours, which no
# limit of the specification asks for, and those buffers crowd the rows below
# the SRAM row.
set_signoff_parts -noise_cures 0

# After global placement: flash-side flops under their pins, then the scan
# chains by location, so the chains see the flops where they stay.
source [file join [file dirname [info script]] flash_flops.tcl]
source [file join [file dirname [info script]] scan.tcl]

# After global placement: the receive-clock region is lifted, so that the
# legalizer and the clock tree may put other cells and buffers among the
# domain's cells (rclk_region.tcl), then flash-side flops under their pins,
# then the scan chains by location, so the chains see the flops where they stay.
set rclk_region [[ord::get_db_block] findRegion rclk_domain]
if {$rclk_region eq "NULL"} {
  utl::error FLW 963 "no rclk_domain region after global placement"
}
foreach group [$rclk_region getGroups] {
  odb::dbGroup_destroy $group
}
odb::dbRegion_destroy $rclk_region

source [file join [file dirname [info script]] flash_flops.tcl]
source [file join [file dirname [info script]] scan.tcl]

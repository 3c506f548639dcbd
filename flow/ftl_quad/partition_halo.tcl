# Row halo of the partitions
# Rows stop 2 um short of every macro, but under the partitions they run up
# to one row below the south edge, since the band there holds the flash
# ports' buffers. The row right under the edge is cut too, because its upper
# rail would touch the partition's own M1 and M2 rails (8 router shorts in a
# build without this cut).
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set halo [expr {round(2.0 * $dbu)}]
set below [expr {round(0.27 * $dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ftl_channel"} {
    odb::dbBox_create $inst $halo $below $halo $halo
  }
}

# The macro placer may put soft blockages of the 2 um placement halo around
# the fixed macros. Around a partition such a blockage covers the band, and
# its other sides have no rows, so it is removed.
set removed 0
foreach blockage [$block getBlockages] {
  set inst [$blockage getInstance]
  if {$inst ne "NULL" && [[$inst getMaster] getName] eq "ftl_channel"} {
    odb::dbBlockage_destroy $blockage
    incr removed
  }
}
utl::info FLW 914 "row halo of the partitions cut to one row below them; $removed soft blockages around them removed"

# Placement areas of the top, found from the placed partitions.

set block [ord::get_db_block]
set core [$block getCoreArea]

# partitions, west to east
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ftl_channel"} {
    set box [$inst getBBox]
    lappend partitions [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set partitions [lsort -integer -index 0 $partitions]

# channels beside the partitions, up to their north edge
set channels {}
set west [$core xMin]
foreach box $partitions {
  lassign $box x0 y0 x1 y1
  if {$x0 > $west} {
    lappend channels [list $west [$core yMin] $x0 $y1]
  }
  set west $x1
}
if {$west < [$core xMax]} {
  lappend channels [list $west [$core yMin] [$core xMax] $y1]
}

proc inside {box channel} {
  lassign $channel x0 y0 x1 y1
  expr {[$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMin] >= $y0 && [$box yMax] <= $y1}
}

# The channels lie far from every unit of the top, and cells placed there
# stretched its paths across the die, so they are blocked. The well taps and
# end caps in them are removed, since no cell needs them there and the
# legalizer refuses fixed cells under a blockage.
foreach channel $channels {
  odb::dbBlockage_create $block {*}$channel
}
set removed 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isEndCap] && [[$inst getMaster] getType] ne "CORE_WELLTAP"} {
    continue
  }
  foreach channel $channels {
    if {[inside [$inst getBBox] $channel]} {
      odb::dbInst_destroy $inst
      incr removed
      break
    }
  }
}
# Rows left in the channels hold no taps, and sign-off counts every row that lies
# over 30 um from a tap, so those row pieces go too.
set rows_removed 0
foreach row [$block getRows] {
  foreach channel $channels {
    if {[inside [$row getBBox] $channel]} {
      odb::dbRow_destroy $row
      incr rows_removed
      break
    }
  }
}
utl::info FLW 910 "blocked [llength $channels] channels and removed $removed taps and end caps and $rows_removed rows in them"

# Port buffers, then the band below the partitions kept from global
# placement, which would spread the top's logic into its free rows. The
# band is opened again after global placement (scan.tcl), since the legalizer
# refuses fixed cells under a blockage.
source [file join [file dirname [info script]] port_buffers.tcl]
port_buffers_insert
set band_top [lindex [lindex $partitions 0] 1]
set ::band_blockage [odb::dbBlockage_create $block [$core xMin] [$core yMin] [$core xMax] $band_top]

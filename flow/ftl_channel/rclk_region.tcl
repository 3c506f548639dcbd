# Receive-clock domain beside its port
# The rclk port is on the south edge, but the codeword FIFO's entries are read
# on the core side, whose pins are on the north edge, so the placer pulled the
# whole rclk domain (about 1,100 registers with both clock gates) into the
# north rows. The tree then ran 150 um north before its root gate and reached
# the FIFO 380 ps after the port. Here every register and clock gate behind
# rclk, but the capture flops, is held in a region at the south edge above
# the port for global placement, and the FIFO's read mux and the core side
# stay free. global_place.tcl lifts the region again, since as a fence it
# kept the tree's buffers out of the box, onto its edges.

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]

proc rclk_is_register {inst} {
  set master [[$inst getMaster] getName]
  expr {[string match *DFF* $master] || [string match SDF* $master]}
}

# registers and gates of the domain, through gates, buffers and inverters
set port [$block findBTerm rclk]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
  utl::error FLW 960 "no rclk port net"
}
set members {}
set queue [list [$port getNet]]
set seen {}
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if {[dict exists $seen [$net getName]]} {
    continue
  }
  dict set seen [$net getName] 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[rclk_is_register $inst]} {
      if {![string match u_flash_if.u_rx_capture.capture_* [$inst getName]]} {
        lappend members $inst
      }
      continue
    }
    if {[regexp {^(ICG|BUF|INV|CKINV)} $master]} {
      if {[string match ICG* $master]} {
        lappend members $inst
      }
      set output [$inst findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend queue [$output getNet]
      }
    }
  }
}
set members [lsort -unique $members]
if {[llength $members] < 100} {
  utl::error FLW 961 "only [llength $members] cells found behind rclk"
}

# Box above the port, as wide as the receive pins' span allows and tall
# enough for the members at ::rclk_region_fill of the rows, from the third
# row up, so that the flash flops keep the lowest rows under their pins.
set ::rclk_region_fill 0.55
set area 0
foreach inst $members {
  set master [$inst getMaster]
  set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set width [expr {round(36.0 * $dbu)}]
set height [expr {round($area / $::rclk_region_fill / $width)}]
set height [expr {(($height + $row_height - 1) / $row_height) * $row_height}]
set pin [$port getBBox]
set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
set x0 [expr {max([$core xMin], min($pin_x - $width / 2, [$core xMax] - $width))}]
set y0 [expr {[$core yMin] + 3 * $row_height}]
set x1 [expr {$x0 + $width}]
set y1 [expr {$y0 + $height}]

set region [odb::dbRegion_create $block rclk_domain]
$region setRegionType INCLUSIVE
odb::dbBox_create $region $x0 $y0 $x1 $y1
set group [odb::dbGroup_create $region rclk_domain]
foreach inst $members {
  $group addInst $inst
}
utl::info FLW 962 [format "rclk domain: %d cells held in %.1f x %.1f um at %.1f,%.1f" \
  [llength $members] [expr {$width / double($dbu)}] [expr {$height / double($dbu)}] \
  [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}]]

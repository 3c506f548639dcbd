# Pin sides by port name

set ::pins_assigned {}

proc add_side {pattern side {start ""} {end ""}} {
  set names {}
  foreach port [lsort -dictionary [get_ports -quiet $pattern]] {
    set name [get_name $port]
    if {[dict exists $::pins_assigned $name]} {
      continue
    }
    dict set ::pins_assigned $name $side
    lappend names $name
  }
  if {![llength $names]} {
    return
  }
  set region "$side:*"
  if {$start ne ""} {
    set region "$side:$start-$end"
  }
  set_io_pin_constraint -pin_names $names -region $region
}

# One pin at a given x on the south edge, fixed, so place_pins leaves it
proc fix_pin {name side layer x width height} {
  place_pin -pin_name $name -layer $layer -location [list $x [expr {$height / 2}]] \
    -pin_size [list $width $height] -force_to_die_boundary
  dict set ::pins_assigned $name $side
}

# A port that no pattern names would land anywhere, so it stops the flow.
proc check_sides_complete {} {
  set missing {}
  foreach port [get_ports *] {
    if {![dict exists $::pins_assigned [get_name $port]]} {
      lappend missing [get_name $port]
    }
  }
  if {[llength $missing]} {
    utl::error FLW 901 "ports with no pin side: [lrange $missing 0 20]"
  }
}

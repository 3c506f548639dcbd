# Flash-side flops beside their south pins
# The receive window and the transmit budget hold only while the wire
# between pin and flop is short, so after global placement each capture and
# launch flop (and the forwarded-clock gate), with the buffers and inverters
# between it and its pin, goes into the lowest rows under its pin. Detailed
# placement legalizes them there.

proc flash_single_input {inst} {
  set inputs 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      incr inputs
    }
  }
  return [expr {$inputs == 1}]
}

proc flash_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc flash_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc flash_is_target {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match *DFF* $master] || [string match SDF* $master]
                || [string match ICG* $master]}]
}

# Cells from an input pin forward to its capture flop, first cell first.
proc flash_chain_in {bterm} {
  set chain {}
  set net [$bterm getNet]
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [$iterm getInst]
      }
    }
    set next NULL
    foreach inst $loads {
      if {[flash_is_target $inst]} {
        lappend chain $inst
        return $chain
      }
    }
    if {[llength $loads] == 1 && [flash_single_input [lindex $loads 0]]} {
      set next [lindex $loads 0]
    }
    if {$next eq "NULL"} {
      break
    }
    lappend chain $next
    set output [flash_output $next]
    set net [expr {$output eq "NULL" ? "NULL" : [$output getNet]}]
  }
  return {}
}

# Cells from an output pin back to its launch flop, first cell nearest the pin.
proc flash_chain_out {bterm} {
  set chain {}
  set net [$bterm getNet]
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    lappend chain $driver
    if {[flash_is_target $driver]} {
      return $chain
    }
    if {![flash_single_input $driver]} {
      break
    }
    set net [[flash_input $driver] getNet]
  }
  return {}
}

# A buffer between an input port and its loads, where the flow left none.
proc flash_port_buffer {bterm} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
  if {$master eq "NULL"} {
    utl::error FLW 933 "no BUFx2_ASAP7_75t_R for the flash input ports"
  }
  set name [$bterm getName]
  regsub -all {[\[\]]} $name _ name
  set buffer [odb::dbInst_create $block $master "${name}port_buffer"]
  set port_net [$bterm getNet]
  set load_net [odb::dbNet_create $block "${name}port_buffer_net"]
  foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $load_net
    }
  }
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm Y] connect $load_net
  $buffer setPlacementStatus PLACED
  return $buffer
}

proc flash_place_flops {patterns} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set row_height [[lindex [$block getRows] 0] getSite]
  set row_height [$row_height getHeight]
  set moved 0
  set flops 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set wanted 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set wanted 1
      }
    }
    if {!$wanted} {
      continue
    }
    if {[$bterm getIoType] eq "INPUT"} {
      set chain [flash_chain_in $bterm]
    } else {
      set chain [flash_chain_out $bterm]
    }
    if {![llength $chain]} {
      utl::error FLW 930 "no flop found behind port $name"
    }
    # The port's own buffer stays, so that repair cannot leave the pin
    # driving the capture flop directly: sign-off wants a buffer at every
    # digital port.
    if {[$bterm getIoType] eq "INPUT"} {
      if {[llength $chain] < 2} {
        set chain [linsert $chain 0 [flash_port_buffer $bterm]]
      }
      [lindex $chain 0] setDoNotTouch 1
    }
    set box [$bterm getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set row 0
    foreach inst $chain {
      set width [[$inst getMaster] getWidth]
      set x [expr {max([$core xMin], min($pin_x - $width / 2, [$core xMax] - $width))}]
      set y [expr {[$core yMin] + $row * $row_height}]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      incr moved
      incr row
    }
    incr flops
  }
  utl::info FLW 931 "moved $flops flash flops and [expr {$moved - $flops}] cells before them under their pins"
}

flash_place_flops {rx_dq* rx_dv tx_dq* tx_ctrl* txclk_fwd}

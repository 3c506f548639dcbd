# Port buffers of the top
# Sign-off asks for a buffer between every digital port and its logic. Each
# core-side, APB and test port of the top gets a BUFx2 of its own here, before
# global placement, which then puts it by its pin; the buffer is kept from
# repair. The flash ports run straight to the partitions' pins, behind which
# each partition has buffers of its own, and a buffer for them could only
# stand in a far row; the clock ports feed their trees; the scan ports are
# joined to their chains after global placement, by the scan stitching, which
# buffers a chain's end where its flop also feeds logic. None of these gets one.

proc port_buffer_needed {bterm skip} {
  set name [$bterm getName]
  foreach pattern $skip {
    if {[string match $pattern $name]} {
      return 0
    }
  }
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {![[[$iterm getInst] getMaster] isBlock]} {
      return 1
    }
  }
  return 0
}

proc port_buffers_insert {skip} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
  if {$master eq "NULL"} {
    utl::error FLW 960 "no BUFx2_ASAP7_75t_R for the port buffers"
  }
  set count 0
  foreach bterm [$block getBTerms] {
    if {![port_buffer_needed $bterm $skip]} {
      continue
    }
    set net [$bterm getNet]
    set name [$bterm getName]
    regsub -all {[\[\]]} $name _ name
    set buffer [odb::dbInst_create $block $master "port_buffer_$name"]
    set inner [odb::dbNet_create $block "port_buffer_${name}_net"]
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $inner
    }
    if {[$bterm getIoType] eq "INPUT"} {
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $inner
    } else {
      [$buffer findITerm A] connect $inner
      [$buffer findITerm Y] connect $net
    }
    $buffer setDoNotTouch 1
    incr count
  }
  utl::info FLW 961 "$count port buffers"
}

port_buffers_insert {core_clk pclk fl* scan_in* scan_out*}

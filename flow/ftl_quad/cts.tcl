# Clock wires are estimated on M5, where the tree's long wires run. The
# platform's clock figure is near 51 ohm/um, M5 has 19, and the tree built
# against the higher figure came out deeper than it routes.
set_wire_rc -clock -layer M5

# SRAM clock pins off the tree
# The tree builder would put the SRAMs on a macro tree of their own, clocked
# well before the registers around them, and hold repair then pays for the
# difference. Their clock pins are taken off here and hung on the register
# tree once it is built.
set ::sram_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match fakeram* [[$inst getMaster] getName]]} {
    continue
  }
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    utl::error FLW 950 "SRAM [$inst getName] has no clock"
  }
  lappend ::sram_clocks [$inst getName] [$net getName]
  $pin disconnect
}
utl::info FLW 951 "[expr {[llength $::sram_clocks] / 2}] SRAM clock pins taken off the tree"

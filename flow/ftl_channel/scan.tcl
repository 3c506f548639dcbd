# chain, clock port
set ::scan_chains {
  0 core_clk
  1 core_clk
  2 txclk
  3 rclk
}
set ::scan_partitions {}
source [file join [file dirname [info script]] .. scan_stitch.tcl]

# chain, clock port
set ::scan_chains {
  0 core_clk
  1 core_clk
  2 txclk
  3 rclk
}
set ::scan_partitions {}
# The receive capture and transmit launch flops sit on leaves of their own,
# clocked apart from the rest of their clock, so no chain may end on them.
set ::scan_inner {u_flash_if.u_rx_capture.capture_* u_flash_if.u_tx_launch.tx_*}
source [file join [file dirname [info script]] .. scan_stitch.tcl]

# chain, clock port
# Chains 0 to 15 run through the partitions, chain 4n+k as chain k of u_chan<n>.
set ::scan_chains {
  16 core_clk
  17 core_clk
  18 pclk
}
set ::scan_partitions {ftl_channel 4}
source [file join [file dirname [info script]] .. scan_stitch.tcl]

# port buffers: inputs sized for their placed loads, then the scan ports'
port_buffers_size
port_buffers_scan
odb::dbBlockage_destroy $::band_blockage

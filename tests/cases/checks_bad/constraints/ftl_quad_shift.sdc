# Bad case of the own checks, top in shift mode. Times in ps.
# core_clk is far shorter than the ten inverters between its two flops.
create_clock -name core_clk -period 50 [get_ports core_clk]
foreach n {0 1 2 3} {
  create_clock -name fl${n}_txclk -period 1250 [get_ports fl${n}_txclk]
  create_clock -name fl${n}_rclk -period 1250 [get_ports fl${n}_rclk]
  create_generated_clock -name fl${n}_txclk_fwd -source [get_ports fl${n}_txclk] -divide_by 1 [get_ports fl${n}_txclk_fwd]
  set_input_delay -clock fl${n}_rclk -max 1050 [get_ports "fl${n}_rx_dq* fl${n}_rx_dv"]
  set_input_delay -clock fl${n}_rclk -min 200 [get_ports "fl${n}_rx_dq* fl${n}_rx_dv"]
}
set_input_delay -clock core_clk 0 [get_ports core_in]
set_output_delay -clock core_clk 0 [get_ports core_out*]

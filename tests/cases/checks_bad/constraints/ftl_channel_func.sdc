# Bad case of the own checks, partition. Times in ps.
# core_clk is far shorter than the ten inverters between its two flops.
create_clock -name core_clk -period 50 [get_ports core_clk]
create_clock -name txclk -period 1250 [get_ports txclk]
create_clock -name rclk -period 1250 [get_ports rclk]
create_generated_clock -name txclk_fwd -source [get_ports txclk] -divide_by 1 [get_ports txclk_fwd]
set_input_delay -clock rclk -max 1060 [get_ports {rx_dq* rx_dv}]
set_input_delay -clock rclk -min 190 [get_ports {rx_dq* rx_dv}]
set_input_delay -clock core_clk 0 [get_ports core_in]
set_output_delay -clock core_clk 0 [get_ports core_out]

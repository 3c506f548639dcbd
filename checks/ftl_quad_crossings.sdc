# Partition crossings under the top's clock names, read after either mode's SDC
# for flat timing. Times in ps.

# clock-domain crossings inside each partition
# The partition's own constraints give these: operation, event, program-data and
# codeword FIFOs cross with Gray pointers through two-flop synchronizers and words
# held in flops until the pointer has crossed, and each domain's reset reaches the
# others through synchronizers. The top's SDC names only its own pair (pclk and
# core_clk), so the same bound of 800 ps and no hold relation are restated here.
foreach n {0 1 2 3} {
  foreach {from to} [list core_clk fl${n}_txclk fl${n}_txclk core_clk core_clk fl${n}_rclk fl${n}_rclk core_clk] {
    # asynchronous pair, bounded
    set_max_delay 800 -ignore_clock_latency -from [get_clocks $from] -to [get_clocks $to]
    # asynchronous pair, no hold relation
    set_false_path -hold -from [get_clocks $from] -to [get_clocks $to]
  }
}

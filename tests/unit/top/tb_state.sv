// Shared bench state: the cycle count and the accept cycles that the
// partition model uses to check the erase hold.
package tb_state;

  int unsigned cycle;
  bit          park_every_load;
  int unsigned errors;
  int unsigned request_accept_cycle[int unsigned];
  int unsigned erase_accept_cycle[int unsigned];
  logic [65:0] updates_taken[$];
  int unsigned update_accept_cycle[$];
  int unsigned update_done_cycle[$];
  int unsigned words_to_channel[4];
  int unsigned programs_to_channel[4];
  int unsigned erases_to_channel[4];
  int unsigned reads_to_channel[4];

  function automatic void fail(string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

endpackage

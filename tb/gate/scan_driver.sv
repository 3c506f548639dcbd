`timescale 1ns/1ps

// Shift clock and random chain inputs; logs scan_in and scan_out once a cycle
module scan_driver #(
  parameter int CHAINS = 4
) (
  output logic              clock,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  // 100 MHz, as the shift constraints
  localparam real HALF_NS = 5.0;

  int cycles = 0;
  int seed = 1;
  string log_path = "scan_shift.log";
  int log;

  initial begin
    clock = 1'b0;
    scan_in = '0;
    void'($value$plusargs("cycles=%d", cycles));
    void'($value$plusargs("log=%s", log_path));
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    if (cycles <= 0) begin
      $error("scan_driver: no +cycles");
      $finish;
    end
    log = $fopen(log_path, "w");
    if (log == 0) begin
      $error("scan_driver: cannot write %s", log_path);
      $finish;
    end
    $fdisplay(log, "chains %0d cycles %0d", CHAINS, cycles);

    // Each line holds the inputs that the next rising edge takes and the
    // outputs sampled just before it, chain 0 first.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      #(HALF_NS);
      clock = 1'b0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = 1'($urandom);
      end
      #(0.001);
      $fwrite(log, "%0d ", cycle);
      for (int chain = 0; chain < CHAINS; chain++) begin
        $fwrite(log, "%b", scan_in[chain]);
      end
      $fwrite(log, " ");
      for (int chain = 0; chain < CHAINS; chain++) begin
        $fwrite(log, "%b", scan_out[chain]);
      end
      $fwrite(log, "\n");
      #(HALF_NS - 0.001);
      clock = 1'b1;
    end
    #(HALF_NS);
    $fdisplay(log, "end");
    $fclose(log);
    $finish;
  end

endmodule

`timescale 1ns/1ps

// Events at a partition's own core-side pins, for the bench's arbiter checks
package tb_probe_pkg;

  localparam int PIN_READ = 0;
  localparam int PIN_WORK = 1;
  localparam int PIN_PAGE = 2;
  localparam int PIN_READ_FREED = 3;
  localparam int PIN_COMPLETION = 4;

  typedef struct {
    int kind;
    int die;
    int tag;
    bit erase;
    int status;
    realtime time_ns;
  } pin_event_t;

  pin_event_t pin_events [4][$];

  // set by the probe, which the partition-level bench alone binds
  bit probe_bound = 1'b0;

endpackage

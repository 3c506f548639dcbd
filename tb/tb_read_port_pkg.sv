// Events at the partitions' rd_ and crd_rd_ pins, filled by the probe of the
// hit-latency check (tb/gate/read_port_probe.sv) and read by the bench.
package tb_read_port_pkg;

  typedef struct {
    int channel;
    bit credit;
    int die;
    int tag;
    realtime time_ns;
  } read_port_event_t;

  read_port_event_t read_port_events [$];
  int read_port_probes = 0;

endpackage

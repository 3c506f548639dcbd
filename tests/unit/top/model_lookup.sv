// Bench model of the lookup with the real unit's ports. A request reaches
// its partition five cycles after acceptance, on channel LPN[1:0] and die
// LPN[4:2]; one in eight (or every one, when the bench asks) is held for 20
// cycles as if parked. die_load_pending
// shows a load while parked and from three cycles before its issue. Map updates are taken at random.
module ftl_lookup
  import ftl_pkg::*;
  import tb_state::*;
(
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               test_mode,
  input  logic                               req_valid,
  output logic                               req_ready,
  input  logic [45:0]                        req_addr,
  input  logic [TAG_W-1:0]                   req_tag,
  input  logic                               ports_enable,
  input  logic [AXI_ADDR_W-1:4]              map_base,
  output logic                               sweep_done,
  output logic                               axi_error,
  output logic                               busy,
  input  logic                               upd_valid,
  output logic                               upd_ready,
  input  logic [LPN_W-1:0]                   upd_lpn,
  input  logic [PA_W-1:0]                    upd_pa,
  output logic                               update_in_flight,
  output logic [CHANNELS*DIES-1:0]           die_load_pending,
  input  logic [CHANNELS-1:0]                crd_rd_valid,
  input  logic [CHANNELS-1:0][2:0]           crd_rd_die,
  output logic [CHANNELS-1:0]                rd_valid,
  output logic [CHANNELS-1:0][2:0]           rd_die,
  output logic [CHANNELS-1:0][DIE_ADDR_W-1:0] rd_addr,
  output logic [CHANNELS-1:0][TAG_W-1:0]     rd_tag,
  output logic                               axi_arvalid,
  input  logic                               axi_arready,
  output logic [AXI_ADDR_W-1:0]              axi_araddr,
  output logic [AXI_ID_W-1:0]                axi_arid,
  output logic [7:0]                         axi_arlen,
  output logic [2:0]                         axi_arsize,
  output logic [1:0]                         axi_arburst,
  input  logic                               axi_rvalid,
  output logic                               axi_rready,
  input  logic [AXI_DATA_W-1:0]              axi_rdata,
  input  logic [AXI_ID_W-1:0]                axi_rid,
  input  logic [1:0]                         axi_rresp,
  input  logic                               axi_rlast,
  output logic                               axi_awvalid,
  input  logic                               axi_awready,
  output logic [AXI_ADDR_W-1:0]              axi_awaddr,
  output logic [AXI_ID_W-1:0]                axi_awid,
  output logic [7:0]                         axi_awlen,
  output logic [2:0]                         axi_awsize,
  output logic [1:0]                         axi_awburst,
  output logic                               axi_wvalid,
  input  logic                               axi_wready,
  output logic [AXI_DATA_W-1:0]              axi_wdata,
  output logic [15:0]                        axi_wstrb,
  output logic                               axi_wlast,
  input  logic                               axi_bvalid,
  output logic                               axi_bready,
  input  logic [AXI_ID_W-1:0]                axi_bid,
  input  logic [1:0]                         axi_bresp
);

  typedef struct {
    int unsigned due;
    int unsigned channel;
    int unsigned die;
    int unsigned tag;
    bit          parked;
  } load_t;

  load_t       loads[$];
  int unsigned sweep_count;
  int unsigned update_hold;
  logic        inject_axi_error;
  logic [CHANNELS*DIES-1:0] pending_next;

  assign axi_arvalid = 1'b0;
  assign axi_araddr = '0;
  assign axi_arid = '0;
  assign axi_arlen = '0;
  assign axi_arsize = '0;
  assign axi_arburst = '0;
  assign axi_rready = rst_n;
  assign axi_awvalid = 1'b0;
  assign axi_awaddr = '0;
  assign axi_awid = '0;
  assign axi_awlen = '0;
  assign axi_awsize = '0;
  assign axi_awburst = '0;
  assign axi_wvalid = 1'b0;
  assign axi_wdata = '0;
  assign axi_wstrb = '0;
  assign axi_wlast = 1'b0;
  assign axi_bready = rst_n;

  initial begin
    inject_axi_error = 1'b0;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      loads.delete();
      sweep_count <= 0;
      sweep_done <= 1'b0;
      req_ready <= 1'b0;
      upd_ready <= 1'b0;
      update_hold <= 0;
      update_in_flight <= 1'b0;
      rd_valid <= '0;
      die_load_pending <= '0;
      axi_error <= 1'b0;
      busy <= 1'b1;
    end else begin
      if (sweep_count < 40) begin
        sweep_count <= sweep_count + 1;
      end
      sweep_done <= sweep_count >= 40;
      axi_error <= inject_axi_error;
      if (req_valid && req_ready) begin
        load_t load;
        load.parked = park_every_load || ($urandom % 8) == 0;
        load.due = cycle + (load.parked ? 20 : 5);
        load.channel = int'(req_addr[13:12]);
        load.die = int'(req_addr[16:14]);
        load.tag = int'(req_tag);
        request_accept_cycle[load.tag] = cycle;
        loads.push_back(load);
      end
      req_ready <= sweep_done && ports_enable && loads.size() < 6;

      // issue the loads that are due, one a channel
      rd_valid <= '0;
      pending_next = '0;
      for (int index = 0; index < loads.size(); index++) begin
        // translated from three cycles before issue, or parked
        if (loads[index].parked || loads[index].due <= cycle + 3) begin
          pending_next[loads[index].channel * DIES + loads[index].die] = 1'b1;
        end
      end
      for (int channel = 0; channel < CHANNELS; channel++) begin
        for (int index = 0; index < loads.size(); index++) begin
          if (loads[index].channel == channel && loads[index].due <= cycle) begin
            rd_valid[channel] <= 1'b1;
            rd_die[channel] <= 3'(loads[index].die);
            rd_addr[channel] <= DIE_ADDR_W'(loads[index].tag);
            rd_tag[channel] <= TAG_W'(loads[index].tag);
            loads.delete(index);
            break;
          end
        end
      end
      die_load_pending <= pending_next;

      if (upd_valid && upd_ready) begin
        tb_state::updates_taken.push_back({upd_lpn, upd_pa});
        update_done_cycle.push_back(cycle + 8);
        update_hold <= 8;
      end else if (update_hold != 0) begin
        update_hold <= update_hold - 1;
      end
      update_in_flight <= (upd_valid && upd_ready) || update_hold > 1;
      upd_ready <= ($urandom % 3) != 0;
      busy <= loads.size() != 0 || update_hold != 0 || !sweep_done || (|rd_valid);
    end
  end

  logic unused_inputs;
  assign unused_inputs = ^{test_mode, map_base, upd_lpn, upd_pa, crd_rd_valid, crd_rd_die, axi_arready,
                           axi_rvalid, axi_rdata, axi_rid, axi_rresp, axi_rlast, axi_awready, axi_wready,
                           axi_bvalid, axi_bid, axi_bresp};

endmodule

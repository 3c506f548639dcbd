// Park buffer. A lookup that cannot go on at edge 3 waits here, either for a
// read credit of its die or for a free MSHR, and replays oldest first. An
// entry stays held while its replay runs through the pipeline and is freed or
// parked again at the replay's edge 3, so a die with a parked or replaying
// load lets no later load of that die pass it. An entry is written one edge
// after the edge-3 decision, from a write register beside the decision logic,
// while the dies with a credit wait are registered from the decision itself.
// The replay candidate is registered one cycle ahead of its issue.
module ftl_park
  import ftl_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          test_mode,

  // park at edge 3
  input  logic                          park_possible,
  input  logic                          park_valid,
  input  logic                          park_reuse,
  input  logic [$clog2(PARK)-1:0]       park_reuse_index,
  input  logic                          park_credit_wait,
  input  logic [4:0]                    park_die,
  input  logic [LPN_W-1:0]              park_lpn,
  input  logic [TAG_W-1:0]              park_tag,
  output logic                          park_full,

  // replay left edge 3 towards its queue or an MSHR
  input  logic                          release_valid,
  input  logic [$clog2(PARK)-1:0]       release_index,

  // replay eligibility
  input  logic [CHANNELS*DIES-1:0]      credit_ok,
  input  logic                          mshr_free,

  // replay candidate
  output logic                          candidate_valid,
  output logic [$clog2(PARK)-1:0]       candidate_index,
  output logic                          candidate_credit_wait,
  output logic [4:0]                    candidate_die,
  output logic [LPN_W-1:0]              candidate_lpn,
  output logic [TAG_W-1:0]              candidate_tag,
  input  logic                          issue,

  output logic [CHANNELS*DIES-1:0]      die_parked,
  output logic                          busy
);

  localparam int IW = $clog2(PARK);

  logic [PARK-1:0]              valid;
  logic [PARK-1:0]              replaying;
  logic [PARK-1:0]              credit_wait;
  logic [PARK-1:0][4:0]         die;
  logic [PARK-1:0][LPN_W-1:0]   lpn;
  logic [PARK-1:0][TAG_W-1:0]   tag;
  // older[i][j]: entry i was parked before entry j
  logic [PARK-1:0][PARK-1:0]    older;

  logic                         free_found;
  logic [IW-1:0]                free_index;
  logic [IW-1:0]                target;
  logic [PARK-1:0]              blocked;
  logic [PARK-1:0]              eligible;
  logic [PARK-1:0]              oldest;
  logic                         select_found;
  logic [IW-1:0]                select_index;
  logic [PARK-1:0]              pending;

  // write register
  logic                         write_valid;
  logic                         write_reuse;
  logic [IW-1:0]                write_target;
  logic                         write_credit_wait;
  logic [4:0]                   write_die;
  logic [LPN_W-1:0]             write_lpn;
  logic [TAG_W-1:0]             write_tag;

  logic entry_clk;

  ftl_clock_gate u_gate (
    .clk(clk),
    .enable(|valid | park_possible | write_valid | ~rst_n),
    .test_en(test_mode),
    .gated_clk(entry_clk)
  );

  // an entry with its write pending is taken
  always_comb begin
    pending = '0;
    if (write_valid) begin
      pending[write_target] = 1'b1;
    end
  end

  ftl_lookup_first #(.N(PARK)) u_free (
    .request(~valid & ~pending),
    .found(free_found),
    .index(free_index)
  );

  assign park_full = ~free_found;
  assign target = park_reuse ? park_reuse_index : free_index;

  // an older credit wait of the same die goes first
  always_comb begin
    for (int i = 0; i < PARK; i++) begin
      blocked[i] = 1'b0;
      for (int j = 0; j < PARK; j++) begin
        if (j != i) begin
          blocked[i] = blocked[i] | (valid[j] & credit_wait[j] & older[j][i] & (die[j] == die[i]));
        end
      end
    end
  end

  for (genvar i = 0; i < PARK; i++) begin : g_eligible
    assign eligible[i] = valid[i] & ~replaying[i]
                       & (credit_wait[i] ? (credit_ok[die[i]] & ~blocked[i]) : mshr_free);
  end

  // oldest eligible entry
  always_comb begin
    for (int i = 0; i < PARK; i++) begin
      oldest[i] = eligible[i];
      for (int j = 0; j < PARK; j++) begin
        if (j != i) begin
          oldest[i] = oldest[i] & ~(eligible[j] & older[j][i]);
        end
      end
    end
  end

  ftl_lookup_first #(.N(PARK)) u_select (
    .request(oldest),
    .found(select_found),
    .index(select_index)
  );

  always_ff @(posedge entry_clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      write_reuse <= 1'b0;
      write_target <= '0;
      write_credit_wait <= 1'b0;
      write_die <= '0;
      write_lpn <= '0;
      write_tag <= '0;
    end else begin
      write_valid <= park_valid;
      write_reuse <= park_reuse;
      write_target <= target;
      write_credit_wait <= park_credit_wait;
      write_die <= park_die;
      write_lpn <= park_lpn;
      write_tag <= park_tag;
    end
  end

  always_ff @(posedge entry_clk) begin
    if (!rst_n) begin
      valid <= '0;
      replaying <= '0;
      credit_wait <= '0;
      die <= '0;
      lpn <= '0;
      tag <= '0;
      older <= '0;
    end else begin
      if (issue) begin
        replaying[candidate_index] <= 1'b1;
      end
      if (release_valid) begin
        valid[release_index] <= 1'b0;
        replaying[release_index] <= 1'b0;
      end
      if (write_valid) begin
        valid[write_target] <= 1'b1;
        replaying[write_target] <= 1'b0;
        credit_wait[write_target] <= write_credit_wait;
        die[write_target] <= write_die;
        lpn[write_target] <= write_lpn;
        tag[write_target] <= write_tag;
        // a new entry is the youngest; a parked-again replay keeps its age
        if (!write_reuse) begin
          for (int j = 0; j < PARK; j++) begin
            older[j][write_target] <= valid[j] & ~(release_valid & (release_index == IW'(j)));
            older[write_target][j] <= 1'b0;
          end
        end
      end
    end
  end

  // candidate register, left empty in the cycle after an issue
  always_ff @(posedge entry_clk) begin
    if (!rst_n) begin
      candidate_valid <= 1'b0;
      candidate_index <= '0;
    end else begin
      candidate_valid <= select_found & ~issue;
      candidate_index <= select_index;
    end
  end

  assign candidate_credit_wait = credit_wait[candidate_index];
  assign candidate_die = die[candidate_index];
  assign candidate_lpn = lpn[candidate_index];
  assign candidate_tag = tag[candidate_index];

  // dies with a credit wait, registered from the entries' next state, the
  // pending write and the decision at edge 3, so the replay selections
  // downstream start at a flop and a later load of the die sees it at once
  logic [PARK-1:0]              keep;
  logic [CHANNELS*DIES-1:0]     die_parked_next;

  for (genvar i = 0; i < PARK; i++) begin : g_keep
    assign keep[i] = valid[i] & credit_wait[i]
                   & ~(release_valid & (release_index == IW'(i)))
                   & ~(write_valid & (write_target == IW'(i)))
                   & ~(park_valid & (target == IW'(i)));
  end

  always_comb begin
    die_parked_next = '0;
    for (int i = 0; i < PARK; i++) begin
      if (keep[i]) begin
        die_parked_next[die[i]] = 1'b1;
      end
    end
    if (write_valid && write_credit_wait) begin
      die_parked_next[write_die] = 1'b1;
    end
    if (park_valid && park_credit_wait) begin
      die_parked_next[park_die] = 1'b1;
    end
  end

  always_ff @(posedge entry_clk) begin
    if (!rst_n) begin
      die_parked <= '0;
    end else begin
      die_parked <= die_parked_next;
    end
  end

  assign busy = |valid | write_valid;

  // a reservation always leaves room
  always_ff @(posedge clk) begin
    if (rst_n && park_valid && !park_reuse) begin
      assert (free_found);
    end
  end

endmodule

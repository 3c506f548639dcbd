// Bench model of a partition with the real partition's ports. Reads return
// XFER_WORDS words {tag, word index} against codeword credits; programs take
// a page of program data and erases wait a while, then complete against
// completion credits and return their slot credit. It checks the credits the
// top spends, the program data and the erase hold against loads and updates.
module ftl_channel
  import ftl_pkg::*;
  import tb_state::*;
(
  input  logic                   core_clk,
  input  logic                   core_rst_n,
  input  logic                   txclk,
  input  logic                   txrst_n,
  output logic [15:0]            tx_dq,
  output logic [3:0]             tx_ctrl,
  output logic                   txclk_fwd,
  input  logic                   rclk,
  input  logic                   rxrst_n,
  input  logic [15:0]            rx_dq,
  input  logic                   rx_dv,
  input  logic                   rd_valid,
  input  logic [2:0]             rd_die,
  input  logic [DIE_ADDR_W-1:0]  rd_addr,
  input  logic [TAG_W-1:0]       rd_tag,
  input  logic                   pe_valid,
  input  logic                   pe_erase,
  input  logic [2:0]             pe_die,
  input  logic [DIE_ADDR_W-1:0]  pe_addr,
  input  logic [TAG_W-1:0]       pe_tag,
  input  logic                   pd_valid,
  input  logic [63:0]            pd_data,
  input  logic                   pd_last,
  output logic                   cw_valid,
  output logic [63:0]            cw_data,
  output logic [TAG_W-1:0]       cw_tag,
  output logic                   cw_last,
  output logic [1:0]             cw_status,
  input  logic                   cw_credit,
  output logic                   cpl_valid,
  output logic [TAG_W-1:0]       cpl_tag,
  output logic                   cpl_erase,
  output logic [1:0]             cpl_status,
  input  logic                   cpl_credit,
  output logic                   crd_rd_valid,
  output logic [2:0]             crd_rd_die,
  output logic                   crd_pe_valid,
  output logic [2:0]             crd_pe_die,
  output logic                   crd_pd_valid,
  input  logic [TIMER_W-1:0]     cfg_t_read,
  input  logic [TIMER_W-1:0]     cfg_t_prog,
  input  logic [TIMER_W-1:0]     cfg_t_erase,
  input  logic [TIMER_W-1:0]     cfg_t_suspend,
  input  logic [XFER_W-1:0]      cfg_xfer_words,
  input  logic [3:0]             cfg_prog_every,
  input  logic [1:0]             cfg_suspend_max,
  input  logic                   scan_en,
  input  logic                   test_mode,
  input  logic [CHAN_CHAINS-1:0] scan_in,
  output logic [CHAN_CHAINS-1:0] scan_out
);

  // channel number from the instance name u_chan<n>
  int CHANNEL;
  string instance_path;

  initial begin
    instance_path = $sformatf("%m");
    CHANNEL = int'(instance_path[instance_path.len() - 1]) - int'("0");
  end

  typedef struct {
    int unsigned tag;
    int unsigned die;
    bit          erase;
    int unsigned words;
    int unsigned due;
  } operation_t;

  // input registers
  logic                  rd_valid_q;
  logic [2:0]            rd_die_q;
  logic [TAG_W-1:0]      rd_tag_q;
  logic                  pe_valid_q;
  logic                  pe_erase_q;
  logic [2:0]            pe_die_q;
  logic [TAG_W-1:0]      pe_tag_q;
  logic                  pd_valid_q;
  logic [63:0]           pd_data_q;
  logic                  pd_last_q;
  logic                  cw_credit_q;
  logic                  cpl_credit_q;

  int unsigned reads[$];
  int unsigned read_die[$];
  operation_t  programs[$];
  operation_t  finished[$];
  operation_t  erases[$];
  int unsigned erase_seen[8][$];
  int unsigned slots_used[8];
  int unsigned pd_words_held;
  int unsigned pd_returns_due[$];
  int unsigned cw_credits;
  int unsigned cpl_credits;
  int unsigned word_index;
  int unsigned gap;
  int unsigned xfer;

  assign tx_dq = '0;
  assign tx_ctrl = 4'b0001;
  assign txclk_fwd = 1'b0;
  assign scan_out = '0;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      rd_valid_q <= 1'b0;
      pe_valid_q <= 1'b0;
      pd_valid_q <= 1'b0;
      cw_credit_q <= 1'b0;
      cpl_credit_q <= 1'b0;
      cw_valid <= 1'b0;
      cpl_valid <= 1'b0;
      crd_rd_valid <= 1'b0;
      crd_pe_valid <= 1'b0;
      crd_pd_valid <= 1'b0;
      reads.delete();
      read_die.delete();
      programs.delete();
      finished.delete();
      erases.delete();
      for (int die = 0; die < 8; die++) begin
        erase_seen[die].delete();
        slots_used[die] = 0;
      end
      pd_words_held = 0;
      pd_returns_due.delete();
      cw_credits = CW_CREDITS;
      cpl_credits = CPL_CREDITS;
      word_index = 0;
      gap = 0;
    end else begin
      xfer = int'(cfg_xfer_words);
      rd_valid_q <= rd_valid;
      rd_die_q <= rd_die;
      rd_tag_q <= rd_tag;
      pe_valid_q <= pe_valid;
      pe_erase_q <= pe_erase;
      pe_die_q <= pe_die;
      pe_tag_q <= pe_tag;
      pd_valid_q <= pd_valid;
      pd_data_q <= pd_data;
      pd_last_q <= pd_last;
      cw_credit_q <= cw_credit;
      cpl_credit_q <= cpl_credit;

      // credits coming back
      if (cw_credit_q) begin
        cw_credits++;
      end
      if (cpl_credit_q) begin
        cpl_credits++;
      end
      if (cw_credits > CW_CREDITS || cpl_credits > CPL_CREDITS) begin
        fail($sformatf("channel %0d: more credits returned than spent", CHANNEL));
      end

      // reads; no read accepted up to an erase's accept cycle may follow it
      if (rd_valid_q) begin
        // a read into an empty queue starts after a while, as after an array read
        if (reads.size() == 0) begin
          gap = 5 + $urandom % 20;
        end
        reads.push_back(int'(rd_tag_q));
        read_die.push_back(int'(rd_die_q));
        reads_to_channel[CHANNEL]++;
        foreach (erase_seen[rd_die_q][index]) begin
          if (request_accept_cycle[int'(rd_tag_q)] <= erase_accept_cycle[erase_seen[rd_die_q][index]]) begin
            fail($sformatf("channel %0d die %0d: read %0h arrived after erase %0h that it preceded",
                           CHANNEL, rd_die_q, rd_tag_q, erase_seen[rd_die_q][index]));
          end
        end
      end

      // programs and erases
      if (pe_valid_q) begin
        operation_t operation;
        operation.tag = int'(pe_tag_q);
        operation.die = int'(pe_die_q);
        operation.erase = pe_erase_q;
        operation.words = 0;
        operation.due = cycle + 30 + ($urandom % 40);
        slots_used[pe_die_q]++;
        if (slots_used[pe_die_q] > SLOTS) begin
          fail($sformatf("channel %0d die %0d: more than SLOTS slots", CHANNEL, pe_die_q));
        end
        if (pe_erase_q) begin
          // every update accepted before the erase has taken effect
          foreach (update_accept_cycle[index]) begin
            if (update_accept_cycle[index] < erase_accept_cycle[int'(pe_tag_q)]
                && (index >= update_done_cycle.size() || update_done_cycle[index] > cycle)) begin
              fail($sformatf("channel %0d: erase %0h ahead of the update accepted at cycle %0d", CHANNEL, pe_tag_q,
                             update_accept_cycle[index]));
            end
          end
          erase_seen[pe_die_q].push_back(int'(pe_tag_q));
          erases.push_back(operation);
          erases_to_channel[CHANNEL]++;
        end else begin
          programs.push_back(operation);
          programs_to_channel[CHANNEL]++;
        end
      end

      // program data, checked against the oldest program short of data
      if (pd_valid_q) begin
        int found;
        found = -1;
        words_to_channel[CHANNEL]++;
        pd_words_held++;
        if (pd_words_held > PD_DEPTH) begin
          fail($sformatf("channel %0d: program-data FIFO overrun", CHANNEL));
        end
        pd_returns_due.push_back(cycle + ($urandom % 6));
        foreach (programs[index]) begin
          if (found < 0 && programs[index].words < xfer) begin
            found = index;
          end
        end
        if (found < 0) begin
          fail($sformatf("channel %0d: program data with no program", CHANNEL));
        end else begin
          if (pd_data_q != {32'(programs[found].tag), 32'(programs[found].words)}) begin
            fail($sformatf("channel %0d: program %0h word %0d is %h", CHANNEL, programs[found].tag,
                           programs[found].words, pd_data_q));
          end
          if (pd_last_q != (programs[found].words == xfer - 1)) begin
            fail($sformatf("channel %0d: program %0h pd_last at word %0d", CHANNEL, programs[found].tag,
                           programs[found].words));
          end
          programs[found].words++;
          if (programs[found].words == xfer) begin
            programs[found].due = cycle + 20 + ($urandom % 20);
            finished.push_back(programs[found]);
            programs.delete(found);
          end
        end
      end

      crd_pd_valid <= 1'b0;
      if (pd_returns_due.size() != 0 && pd_returns_due[0] <= cycle) begin
        void'(pd_returns_due.pop_front());
        pd_words_held--;
        crd_pd_valid <= 1'b1;
      end

      // completions, one a cycle, each followed by its slot credit
      cpl_valid <= 1'b0;
      crd_pe_valid <= 1'b0;
      if (cpl_credits != 0) begin
        if (finished.size() != 0 && finished[0].due <= cycle) begin
          operation_t done;
          done = finished.pop_front();
          cpl_valid <= 1'b1;
          cpl_tag <= TAG_W'(done.tag);
          cpl_erase <= 1'b0;
          cpl_status <= 2'(done.tag % 2);
          cpl_credits--;
          crd_pe_valid <= 1'b1;
          crd_pe_die <= 3'(done.die);
          slots_used[done.die]--;
        end else if (erases.size() != 0 && erases[0].due <= cycle) begin
          operation_t done;
          done = erases.pop_front();
          cpl_valid <= 1'b1;
          cpl_tag <= TAG_W'(done.tag);
          cpl_erase <= 1'b1;
          cpl_status <= 2'b00;
          cpl_credits--;
          crd_pe_valid <= 1'b1;
          crd_pe_die <= 3'(done.die);
          slots_used[done.die]--;
        end
      end

      // codewords, with a gap between reads
      cw_valid <= 1'b0;
      crd_rd_valid <= 1'b0;
      if (gap != 0) begin
        gap--;
      end else if (reads.size() != 0 && cw_credits != 0 && ($urandom % 4) != 0) begin
        cw_valid <= 1'b1;
        cw_tag <= TAG_W'(reads[0]);
        cw_data <= {32'(reads[0]), 32'(word_index)};
        cw_last <= word_index == xfer - 1;
        cw_status <= 2'b00;
        cw_credits--;
        if (word_index == xfer - 1) begin
          word_index = 0;
          crd_rd_valid <= 1'b1;
          crd_rd_die <= 3'(read_die[0]);
          void'(reads.pop_front());
          void'(read_die.pop_front());
          gap = $urandom % 10;
        end else begin
          word_index++;
        end
      end
    end
  end

  logic unused_inputs;
  assign unused_inputs = ^{txclk, txrst_n, rclk, rxrst_n, rx_dq, rx_dv, rd_addr, pe_addr, cfg_t_read, cfg_t_prog,
                           cfg_t_erase, cfg_t_suspend, cfg_prog_every, cfg_suspend_max, scan_en, test_mode, scan_in};

endmodule

// Occasion sequencer of Dulcimer-SIC.
// It keeps the pending and active configuration sets, starts an occasion when a full half and a pending set
// meet, checks the grid, and runs the first-pass detections, the ranking, the reports, the cancellations and
// the redetections. It issues the residual reads and write-backs, stalls a detection read that meets a recent
// cancellation of the same word, feeds the bins to the peak detector and hands the records to the formatter.
module sic_seq
  import sic_pkg::*;
(
  input  logic                clk,
  input  logic                rst_core,
  input  logic                scan_en,

  input  cfg_t                cfg_shadow,
  input  logic                cfg_commit,
  output logic [15:0]         core_status,

  input  logic [1:0]          half_full,
  input  logic [1:0][10:0]    half_beats,
  input  logic [1:0]          half_overrun,
  output logic [1:0]          half_release,

  output logic                eng_busy,
  output logic                eng_half,
  output logic [3:0]          eng_ce,
  output logic [3:0]          eng_we,
  output logic [3:0][7:0]     eng_addr,

  output logic [12:0]         shape_m,
  output logic [3:0]          shape_nsym,
  output logic [10:0]         m0,
  output logic [7:0]          n_slot,
  output logic [3:0]          l_start,
  output logic [3:0]          comb,
  output logic [11:0][3:0]    koff,
  output logic                prep_start,
  output logic                prep_bank,
  output logic [11:0]         prep_nid,
  input  logic                prep_busy,
  output logic                use_bank,
  output logic                det_issue,
  output logic [3:0]          det_elem,
  output logic                det_pass_first,
  output logic                det_pass_last,
  output logic                det_first_pass,
  output logic                canc_start,
  output logic [8:0]          canc_rows,

  output logic                lane_run,
  output logic [15:0]         cand_inc0,
  output logic [15:0]         cand_step,
  output logic                canc_valid,
  output logic [1:0]          canc_elem,
  output logic [1:0]          canc_tap,
  output logic [15:0]         canc_inc,
  output logic [15:0]         canc_step,
  output logic [15:0]         canc_step12,
  output logic [15:0]         canc_step13,
  output logic [15:0]         canc_gain_i,
  output logic [15:0]         canc_gain_q,
  output logic                canc_sub,
  input  logic                lane_res_valid,
  input  logic [3:0][31:0]    lane_res_i,
  input  logic [3:0][31:0]    lane_res_q,

  output logic                peak_start,
  output logic [31:0]         peak_thr,
  output logic [15:0]         peak_gain_scale,
  output logic                bin_valid,
  output logic [31:0]         bin_acc_i,
  output logic [31:0]         bin_acc_q,
  input  logic                peak_done,
  input  logic [2:0]          peak_tap_count,
  input  logic [3:0][4:0]     peak_tap_bin,
  input  logic [3:0][15:0]    peak_tap_gain_i,
  input  logic [3:0][15:0]    peak_tap_gain_q,
  input  logic [31:0]         peak_power,

  output logic                rec_valid,
  output logic [63:0]         rec_data,
  output logic                rec_last,
  input  logic                rec_ready
);

  typedef enum logic [3:0] {
    S_IDLE,
    S_SIZE,
    S_CHECK,
    S_SELECT,
    S_FETCH,
    S_DETECT,
    S_RANK,
    S_REPORT,
    S_TAPS,
    S_CANCEL,
    S_NEXT,
    S_FINISH
  } state_t;

  state_t state_q;
  logic   next_half_q;

  // pending and active configuration
  logic pend_valid_q;
  logic configured_q;
  logic pend_clk;
  logic act_clk;
  logic start_ok;
  logic load_active;
  cfg_t pend_q;
  cfg_t act_q;

  assign start_ok = (state_q == S_IDLE) && pend_valid_q && half_full[next_half_q];
  assign load_active = start_ok;

  sic_clock_gate u_gate_pend (.clk(clk), .enable(cfg_commit), .test_enable(scan_en), .gated_clk(pend_clk));
  sic_clock_gate u_gate_act (.clk(clk), .enable(load_active), .test_enable(scan_en), .gated_clk(act_clk));

  always_ff @(posedge pend_clk) begin
    pend_q <= cfg_shadow;
  end

  always_ff @(posedge act_clk) begin
    act_q <= pend_q;
  end

  // A commit in the cycle that consumes the pending set leaves the new one pending.
  always_ff @(posedge clk) begin
    if (rst_core) begin
      pend_valid_q <= 1'b0;
      configured_q <= 1'b0;
    end else begin
      if (cfg_commit) begin
        pend_valid_q <= 1'b1;
        configured_q <= 1'b1;
      end else if (load_active) begin
        pend_valid_q <= 1'b0;
      end
    end
  end

  assign shape_m = act_q.shape_m;
  assign shape_nsym = act_q.shape_nsym;
  assign m0 = act_q.m0;
  assign n_slot = act_q.n_slot;
  assign l_start = act_q.l_start;
  assign comb = act_q.comb;
  assign koff = act_q.koff;
  assign peak_thr = act_q.thr;
  assign peak_gain_scale = act_q.gain_scale;

  // grid check
  logic        occ_half_q;
  logic        running_q;
  logic [10:0] beats_q;
  logic        overrun_q;
  logic [16:0] elements_q;
  logic [11:0] last_elem_q;
  logic [8:0]  rows_q;
  logic        shape_ok;
  logic        offsets_ok;
  logic [7:0]  closed_q;
  logic [3:0]  grid_errors_q;
  logic [7:0]  occ_done_q;
  logic [7:0]  occ_number_q;
  logic [1:0]  release_q;

  always_comb begin
    offsets_ok = 1'b1;
    for (int symbol = 0; symbol < 12; symbol++) begin
      if ((4'(symbol) < act_q.shape_nsym) && (act_q.koff[symbol] >= act_q.comb)) begin
        offsets_ok = 1'b0;
      end
    end
  end

  assign shape_ok = (act_q.shape_m[1:0] == 2'd0)
                  && (act_q.shape_nsym >= 4'd1)
                  && (act_q.shape_nsym <= 4'd12)
                  && (elements_q >= 17'd16)
                  && (elements_q <= 17'd4096)
                  && ({1'b0, act_q.l_start} + {1'b0, act_q.shape_nsym} <= 5'd14)
                  && (act_q.comb >= 4'd1)
                  && (act_q.comb <= 4'd12)
                  && offsets_ok
                  && ({4'd0, beats_q} == elements_q[16:2])
                  && !overrun_q
                  && (act_q.ncand <= 5'd16);

  // candidate order
  // The candidate of the next operation and the one after it are registered in S_SELECT, ahead of the bank
  // lookup in S_FETCH. During the last first-pass detection the one after it is the strongest candidate of
  // the earlier detections, so that the first cancellation finds its sequence in a bank whichever candidate
  // ranks first: the last one detected is in the other bank.
  logic [3:0]       cand_index_q;
  logic [3:0]       rank_index_q;
  logic             ranked_q;
  logic [15:0][3:0] order_q;
  logic [3:0]       target;
  logic [4:0]       ahead_index;
  logic             ahead_valid;
  logic [3:0]       ahead;
  logic [3:0]       cur_index_q;

  assign ahead_index = ranked_q ? ({1'b0, rank_index_q} + 5'd1) : ({1'b0, cand_index_q} + 5'd1);

  always_ff @(posedge clk) begin
    if (state_q == S_SELECT) begin
      target <= ranked_q ? order_q[rank_index_q] : cand_index_q;
      if (ranked_q || (ahead_index < act_q.ncand)) begin
        ahead <= ranked_q ? order_q[ahead_index[3:0]] : ahead_index[3:0];
        ahead_valid <= ahead_index < act_q.ncand;
      end else begin
        ahead <= cur_index_q;
        ahead_valid <= cand_index_q != 4'd0;
      end
    end
  end

  // generator banks
  logic [1:0]      bank_ok_q;
  logic [1:0][3:0] bank_cand_q;
  logic            use_bank_q;
  logic            prep_start_q;
  logic            prep_bank_q;
  logic            prep_inflight_q;
  logic [11:0]     prep_nid_q;
  logic [1:0]      bank_hit;
  logic [1:0]      bank_has_ahead;
  logic            prep_target;
  logic            prep_ahead;
  logic            fetch_hit;

  assign bank_hit[0] = bank_ok_q[0] && (bank_cand_q[0] == target);
  assign bank_hit[1] = bank_ok_q[1] && (bank_cand_q[1] == target);
  assign bank_has_ahead[0] = (bank_ok_q[0] || (prep_inflight_q && !prep_bank_q)) && (bank_cand_q[0] == ahead);
  assign bank_has_ahead[1] = (bank_ok_q[1] || (prep_inflight_q && prep_bank_q)) && (bank_cand_q[1] == ahead);
  assign fetch_hit = (state_q == S_FETCH) && (bank_hit != 2'b00);
  assign prep_target = (state_q == S_FETCH) && (bank_hit == 2'b00) && !prep_inflight_q;
  assign prep_ahead = fetch_hit && ahead_valid && (bank_has_ahead == 2'b00) && !prep_inflight_q;

  always_ff @(posedge clk) begin
    if (rst_core) begin
      bank_ok_q <= '0;
      bank_cand_q <= '0;
      use_bank_q <= 1'b0;
      prep_start_q <= 1'b0;
      prep_bank_q <= 1'b0;
      prep_inflight_q <= 1'b0;
      prep_nid_q <= '0;
    end else begin
      prep_start_q <= 1'b0;
      if (prep_inflight_q && !prep_start_q && !prep_busy) begin
        prep_inflight_q <= 1'b0;
        bank_ok_q[prep_bank_q] <= 1'b1;
      end
      if (state_q == S_CHECK) begin
        bank_ok_q <= '0;
      end
      if (fetch_hit) begin
        use_bank_q <= bank_hit[1];
      end
      if (prep_target || prep_ahead) begin
        prep_start_q <= 1'b1;
        prep_inflight_q <= 1'b1;
        prep_bank_q <= prep_target ? ~use_bank_q : ~bank_hit[1];
        bank_ok_q[prep_target ? ~use_bank_q : ~bank_hit[1]] <= 1'b0;
        bank_cand_q[prep_target ? ~use_bank_q : ~bank_hit[1]] <= prep_target ? target : ahead;
        prep_nid_q <= act_q.cand[prep_target ? target : ahead].nid;
        if (prep_target) begin
          use_bank_q <= ~use_bank_q;
        end
      end
    end
  end

  assign prep_start = prep_start_q;
  assign prep_bank = prep_bank_q;
  assign prep_nid = prep_nid_q;
  assign use_bank = use_bank_q;

  // candidate window
  logic [15:0] cand_inc0_q;
  logic [15:0] cand_step_q;

  always_ff @(posedge clk) begin
    if (state_q == S_FETCH) begin
      cand_inc0_q <= act_q.cand[target].inc0;
      cand_step_q <= act_q.cand[target].step;
    end
  end

  assign cand_inc0 = cand_inc0_q;
  assign cand_step = cand_step_q;

  // cancellation schedule
  // The generator fills row 0 in the 17 cycles after canc_start, then the lanes take one tap a cycle. A row's
  // words are read 6 cycles after its last tap, when the lanes' regenerated word is complete, and written back
  // 3 cycles after the read.
  typedef struct packed {
    logic       valid;
    logic [7:0] row;
    logic [3:0] in_range;
  } row_event_t;

  logic        canc_go;
  logic        canc_start_q;
  logic [4:0]  lead_q;
  logic        tap_valid_q;
  logic [11:0] tap_index_q;
  logic [1:0]  gain_tap_q [1:3];
  logic        gain_valid_q [1:3];
  row_event_t  read_pipe_q [1:6];
  row_event_t  write_pipe_q [1:3];
  row_event_t  row_end;
  logic        canc_first_read;
  logic        canc_last_read;
  logic        canc_last_write_q;
  logic        canc_counting_q;
  logic [15:0] canc_count_q;
  logic [11:0] last_tap_index;

  assign last_tap_index = {rows_q[7:0] - 8'd1, 4'hf};

  always_comb begin
    row_end.valid = tap_valid_q && (tap_index_q[3:0] == 4'hf);
    row_end.row = tap_index_q[11:4];
    for (int slot = 0; slot < 4; slot++) begin
      row_end.in_range[slot] = {1'b0, tap_index_q[11:4], 2'(slot), 2'b00} < elements_q[12:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst_core) begin
      canc_start_q <= 1'b0;
      lead_q <= '0;
      tap_valid_q <= 1'b0;
      tap_index_q <= '0;
      for (int stage = 1; stage <= 3; stage++) begin
        gain_valid_q[stage] <= 1'b0;
        gain_tap_q[stage] <= '0;
      end
      for (int stage = 1; stage <= 6; stage++) begin
        read_pipe_q[stage] <= '0;
      end
      for (int stage = 1; stage <= 3; stage++) begin
        write_pipe_q[stage] <= '0;
      end
      canc_last_write_q <= 1'b0;
    end else begin
      canc_start_q <= canc_go;
      if (canc_start_q) begin
        lead_q <= 5'd16;
      end else if (lead_q != 5'd0) begin
        lead_q <= lead_q - 5'd1;
      end
      if (lead_q == 5'd1) begin
        tap_valid_q <= 1'b1;
        tap_index_q <= '0;
      end else if (tap_valid_q) begin
        tap_index_q <= tap_index_q + 12'd1;
        if (tap_index_q == last_tap_index) begin
          tap_valid_q <= 1'b0;
        end
      end
      gain_valid_q[1] <= tap_valid_q;
      gain_tap_q[1] <= tap_index_q[1:0];
      for (int stage = 2; stage <= 3; stage++) begin
        gain_valid_q[stage] <= gain_valid_q[stage-1];
        gain_tap_q[stage] <= gain_tap_q[stage-1];
      end
      read_pipe_q[1] <= row_end;
      for (int stage = 2; stage <= 6; stage++) begin
        read_pipe_q[stage] <= read_pipe_q[stage-1];
      end
      write_pipe_q[1] <= read_pipe_q[6];
      for (int stage = 2; stage <= 3; stage++) begin
        write_pipe_q[stage] <= write_pipe_q[stage-1];
      end
      canc_last_write_q <= write_pipe_q[3].valid && (write_pipe_q[3].row == rows_q[7:0] - 8'd1);
    end
  end

  assign canc_first_read = read_pipe_q[6].valid && (read_pipe_q[6].row == 8'd0);
  assign canc_last_read = read_pipe_q[6].valid && (read_pipe_q[6].row == rows_q[7:0] - 8'd1);

  // cancellation cycle count
  always_ff @(posedge clk) begin
    if (rst_core) begin
      canc_counting_q <= 1'b0;
      canc_count_q <= '0;
    end else begin
      if (canc_go) begin
        canc_count_q <= '0;
      end else if (canc_counting_q && (canc_count_q != 16'hffff)) begin
        canc_count_q <= canc_count_q + 16'd1;
      end
      if (canc_first_read) begin
        canc_counting_q <= 1'b1;
      end else if (canc_last_write_q) begin
        canc_counting_q <= 1'b0;
      end
    end
  end

  assign canc_start = canc_start_q;
  assign canc_rows = rows_q;
  assign canc_valid = tap_valid_q;
  assign canc_elem = tap_index_q[3:2];
  assign canc_tap = tap_index_q[1:0];
  assign canc_sub = write_pipe_q[3].valid;

  // tap settings of the cancellation
  logic [NTAPS-1:0][15:0] tap_inc_q;
  logic [NTAPS-1:0][15:0] tap_step_q;
  logic [NTAPS-1:0][15:0] tap_step12_q;
  logic [NTAPS-1:0][15:0] tap_step13_q;
  logic [1:0]       taps_tap_q;
  logic [3:0]       taps_step_q;
  logic [4:0]       taps_bits_q;
  logic [15:0]      taps_addend_q;
  logic             taps_done;
  logic [15:0]      canc_inc_q;
  logic [15:0]      canc_step_q;
  logic [15:0]      canc_step12_q;
  logic [15:0]      canc_step13_q;
  logic [15:0]      canc_gain_i_q;
  logic [15:0]      canc_gain_q_q;
  logic [1:0]       next_tap;

  // current result
  // It holds the best first-pass detection until the ranking, and then each redetection.
  logic             cur_clk;
  logic             cur_load;
  logic [2:0]       cur_tap_count_q;
  logic [3:0][4:0]  cur_tap_bin_q;
  logic [3:0][15:0] cur_gain_i_q;
  logic [3:0][15:0] cur_gain_q_q;
  logic [31:0]      cur_power_q;
  logic [15:0]      cur_det_count_q;

  // tap increment and element step
  // Each tap's f = inc0 + bin x step and its element step COMB x f are built by shift and add.
  assign taps_done = (state_q == S_TAPS) && (taps_tap_q == 2'd3) && (taps_step_q == 4'd11);

  always_ff @(posedge clk) begin
    if (state_q != S_TAPS) begin
      taps_tap_q <= '0;
      taps_step_q <= '0;
    end else begin
      taps_step_q <= taps_step_q + 4'd1;
      if (taps_step_q == 4'd11) begin
        taps_step_q <= '0;
        taps_tap_q <= taps_tap_q + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (state_q == S_TAPS) begin
      case (taps_step_q)
        4'd0: begin
          tap_inc_q[taps_tap_q] <= cand_inc0_q;
          taps_bits_q <= cur_tap_bin_q[taps_tap_q];
          taps_addend_q <= cand_step_q;
        end
        4'd1, 4'd2, 4'd3, 4'd4, 4'd5: begin
          if (taps_bits_q[0]) begin
            tap_inc_q[taps_tap_q] <= tap_inc_q[taps_tap_q] + taps_addend_q;
          end
          taps_bits_q <= taps_bits_q >> 1;
          taps_addend_q <= taps_addend_q << 1;
        end
        4'd6: begin
          tap_step_q[taps_tap_q] <= '0;
          taps_bits_q <= {1'b0, act_q.comb};
          taps_addend_q <= tap_inc_q[taps_tap_q];
        end
        4'd7, 4'd8, 4'd9, 4'd10: begin
          if (taps_bits_q[0]) begin
            tap_step_q[taps_tap_q] <= tap_step_q[taps_tap_q] + taps_addend_q;
          end
          taps_bits_q <= taps_bits_q >> 1;
          taps_addend_q <= taps_addend_q << 1;
        end
        default: begin
          tap_step12_q[taps_tap_q] <= {tap_step_q[taps_tap_q][12:0], 3'b000} + {tap_step_q[taps_tap_q][13:0], 2'b00};
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    for (int tap = 0; tap < NTAPS; tap++) begin
      tap_step13_q[tap] <= tap_step12_q[tap] + tap_step_q[tap];
    end
  end

  // tap buses
  // Increments travel with the tag and gains four cycles later, when the lane's multiplier takes them.
  assign next_tap = (lead_q == 5'd1) ? 2'd0 : (tap_index_q[1:0] + 2'd1);

  always_ff @(posedge clk) begin
    canc_inc_q <= tap_inc_q[next_tap];
    canc_step_q <= tap_step_q[next_tap];
    canc_step12_q <= tap_step12_q[next_tap];
    canc_step13_q <= tap_step13_q[next_tap];
    if (gain_valid_q[3] && ({1'b0, gain_tap_q[3]} < cur_tap_count_q)) begin
      canc_gain_i_q <= cur_gain_i_q[gain_tap_q[3]];
      canc_gain_q_q <= cur_gain_q_q[gain_tap_q[3]];
    end else begin
      canc_gain_i_q <= '0;
      canc_gain_q_q <= '0;
    end
  end

  assign canc_inc = canc_inc_q;
  assign canc_step = canc_step_q;
  assign canc_step12 = canc_step12_q;
  assign canc_step13 = canc_step13_q;
  assign canc_gain_i = canc_gain_i_q;
  assign canc_gain_q = canc_gain_q_q;

  // hazard record of cancellation reads
  logic [3:0][7:0] hazard_row_q;
  logic [3:0][2:0] hazard_age_q;

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 4; slot++) begin
      if (rst_core) begin
        hazard_age_q[slot] <= 3'd7;
        hazard_row_q[slot] <= '0;
      end else if (read_pipe_q[6].valid && read_pipe_q[6].in_range[slot]) begin
        hazard_age_q[slot] <= 3'd0;
        hazard_row_q[slot] <= read_pipe_q[6].row;
      end else if (hazard_age_q[slot] != 3'd7) begin
        hazard_age_q[slot] <= hazard_age_q[slot] + 3'd1;
      end
    end
  end

  // detection issue
  logic        det_go;
  logic        issuing_q;
  logic [11:0] elem_q;
  logic [2:0]  pass_q;
  logic        need_read;
  logic [1:0]  read_slot;
  logic [7:0]  read_row;
  logic        slot_write;
  logic        slot_read;
  logic        slot_hazard;
  logic        stall;
  logic        issue;
  logic        det_issue_q;
  logic [3:0]  det_elem_q;
  logic        det_pass_first_q;
  logic        det_pass_last_q;
  logic        det_first_pass_q;
  logic        det_counting_q;
  logic [15:0] det_count_q;
  logic        peak_start_q;
  logic        detecting_q;
  logic [5:0]  bins_sent_q;
  logic        det_finish;

  assign need_read = elem_q[1:0] == 2'd0;
  assign read_slot = elem_q[3:2];
  assign read_row = elem_q[11:4];
  assign slot_write = write_pipe_q[3].valid && write_pipe_q[3].in_range[read_slot];
  assign slot_read = read_pipe_q[6].valid && read_pipe_q[6].in_range[read_slot];
  assign slot_hazard = (hazard_age_q[read_slot] < 3'd6) && (hazard_row_q[read_slot] == read_row);
  assign stall = need_read && (slot_write || slot_read || slot_hazard);
  assign issue = issuing_q && !stall;

  always_ff @(posedge clk) begin
    if (rst_core) begin
      issuing_q <= 1'b0;
      elem_q <= '0;
      pass_q <= '0;
      det_issue_q <= 1'b0;
      det_elem_q <= '0;
      det_pass_first_q <= 1'b0;
      det_pass_last_q <= 1'b0;
      det_first_pass_q <= 1'b0;
      peak_start_q <= 1'b0;
    end else begin
      peak_start_q <= det_go;
      det_issue_q <= issue;
      if (det_go) begin
        issuing_q <= 1'b1;
        elem_q <= '0;
        pass_q <= '0;
      end else if (issue) begin
        det_elem_q <= elem_q[3:0];
        det_pass_first_q <= elem_q == 12'd0;
        det_pass_last_q <= elem_q == last_elem_q;
        det_first_pass_q <= pass_q == 3'd0;
        if (elem_q == last_elem_q) begin
          elem_q <= '0;
          pass_q <= pass_q + 3'd1;
          if (pass_q == 3'd7) begin
            issuing_q <= 1'b0;
          end
        end else begin
          elem_q <= elem_q + 12'd1;
        end
      end
    end
  end

  assign det_issue = det_issue_q;
  assign det_elem = det_elem_q;
  assign det_pass_first = det_pass_first_q;
  assign det_pass_last = det_pass_last_q;
  assign det_first_pass = det_first_pass_q;
  assign peak_start = peak_start_q;

  // SRAM requests of the occasion's half
  // A write-back takes the port first, then a cancellation read, then a detection read.
  always_comb begin
    for (int slot = 0; slot < 4; slot++) begin
      eng_ce[slot] = 1'b0;
      eng_we[slot] = 1'b0;
      eng_addr[slot] = read_row;
      if (write_pipe_q[3].valid && write_pipe_q[3].in_range[slot]) begin
        eng_ce[slot] = 1'b1;
        eng_we[slot] = 1'b1;
        eng_addr[slot] = write_pipe_q[3].row;
      end else if (read_pipe_q[6].valid && read_pipe_q[6].in_range[slot]) begin
        eng_ce[slot] = 1'b1;
        eng_addr[slot] = read_pipe_q[6].row;
      end else if (issue && need_read && (read_slot == 2'(slot))) begin
        eng_ce[slot] = 1'b1;
      end
    end
  end

  assign eng_busy = running_q;
  assign eng_half = occ_half_q;
  assign lane_run = running_q;

  // bins to the peak detector
  logic [1:0]  bin_lane_q;
  logic        bin_valid_q;
  logic [31:0] bin_acc_i_q;
  logic [31:0] bin_acc_q_q;

  always_ff @(posedge clk) begin
    if (rst_core) begin
      bin_lane_q <= '0;
      bin_valid_q <= 1'b0;
    end else if (lane_res_valid) begin
      bin_lane_q <= 2'd1;
      bin_valid_q <= 1'b1;
    end else if (bin_lane_q != 2'd0) begin
      bin_lane_q <= bin_lane_q + 2'd1;
      bin_valid_q <= 1'b1;
    end else begin
      bin_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (lane_res_valid || (bin_lane_q != 2'd0)) begin
      bin_acc_i_q <= lane_res_i[bin_lane_q];
      bin_acc_q_q <= lane_res_q[bin_lane_q];
    end
  end

  assign bin_valid = bin_valid_q;
  assign bin_acc_i = bin_acc_i_q;
  assign bin_acc_q = bin_acc_q_q;

  // detection progress and cycle count
  assign det_finish = detecting_q && (bins_sent_q == 6'(NBINS)) && peak_done;

  always_ff @(posedge clk) begin
    if (rst_core) begin
      detecting_q <= 1'b0;
      bins_sent_q <= '0;
      det_counting_q <= 1'b0;
      det_count_q <= '0;
    end else begin
      if (det_go) begin
        detecting_q <= 1'b1;
        bins_sent_q <= '0;
        det_count_q <= '0;
      end else begin
        if (bin_valid_q) begin
          bins_sent_q <= bins_sent_q + 6'd1;
        end
        if (det_finish) begin
          detecting_q <= 1'b0;
        end
        if (det_counting_q && (det_count_q != 16'hffff)) begin
          det_count_q <= det_count_q + 16'd1;
        end
      end
      if (issue && (elem_q == 12'd0) && (pass_q == 3'd0)) begin
        det_counting_q <= 1'b1;
      end else if (det_finish) begin
        det_counting_q <= 1'b0;
      end
    end
  end

  // first-pass peak powers
  logic [31:0] power [16];
  logic        power_load;

  assign power_load = (state_q == S_DETECT) && det_finish && !ranked_q;

  for (genvar index = 0; index < 16; index++) begin : g_power
    logic        power_clk;
    logic [31:0] power_q;

    sic_clock_gate u_gate (.clk(clk), .enable(power_load && (cand_index_q == 4'(index))), .test_enable(scan_en), .gated_clk(power_clk));

    always_ff @(posedge power_clk) begin
      power_q <= peak_power;
    end

    assign power[index] = power_q;
  end

  // current result load
  assign cur_load = (state_q == S_DETECT) && det_finish && (ranked_q || (cand_index_q == 4'd0) || (peak_power > cur_power_q));

  sic_clock_gate u_gate_cur (.clk(clk), .enable(cur_load), .test_enable(scan_en), .gated_clk(cur_clk));

  always_ff @(posedge cur_clk) begin
    cur_index_q <= target;
    cur_tap_count_q <= peak_tap_count;
    cur_tap_bin_q <= peak_tap_bin;
    cur_gain_i_q <= peak_tap_gain_i;
    cur_gain_q_q <= peak_tap_gain_q;
    cur_power_q <= peak_power;
    cur_det_count_q <= det_count_q;
  end

  // ranking by selection
  // The scan runs in index order and takes only a strictly higher power, so the lower index wins a tie.
  logic [3:0]  scan_q;
  logic [3:0]  best_q;
  logic [31:0] best_power_q;
  logic        best_found_q;
  logic [15:0] taken_q;
  logic        scan_takes;
  logic [3:0]  scan_winner;
  logic        rank_done;

  assign scan_takes = !taken_q[scan_q] && (!best_found_q || (power[scan_q] > best_power_q));
  assign scan_winner = scan_takes ? scan_q : best_q;
  assign rank_done = (state_q == S_RANK) && ({1'b0, scan_q} == act_q.ncand - 5'd1) && ({1'b0, rank_index_q} == act_q.ncand - 5'd1);

  always_ff @(posedge clk) begin
    if (state_q != S_RANK) begin
      scan_q <= '0;
      best_found_q <= 1'b0;
      if (state_q == S_CHECK) begin
        taken_q <= '0;
      end
    end else begin
      if (scan_takes) begin
        best_q <= scan_q;
        best_power_q <= power[scan_q];
        best_found_q <= 1'b1;
      end
      scan_q <= scan_q + 4'd1;
      if ({1'b0, scan_q} == act_q.ncand - 5'd1) begin
        scan_q <= '0;
        best_found_q <= 1'b0;
        order_q[rank_index_q] <= scan_winner;
        taken_q[scan_winner] <= 1'b1;
      end
    end
  end

  // records
  logic [2:0]  beat_q;
  logic        cancel_before_q;
  logic        will_cancel;
  logic [1:0]  beat_tap;
  logic        record_done;

  assign beat_tap = 2'(beat_q - 3'd2);
  assign rec_valid = state_q == S_REPORT;
  assign rec_last = beat_q == (cur_tap_count_q + 3'd1);
  assign record_done = rec_valid && rec_ready && rec_last;
  assign will_cancel = ({1'b0, rank_index_q} < act_q.ncand - 5'd1) && (cur_tap_count_q != 3'd0);

  always_comb begin
    case (beat_q)
      3'd0: rec_data = {1'b1, rank_index_q, cur_index_q, act_q.cand[cur_index_q].nid, cur_tap_count_q, occ_number_q, cur_power_q};
      3'd1: rec_data = {31'd0, rank_index_q == 4'd0, cancel_before_q ? canc_count_q : 16'd0, cur_det_count_q};
      default: rec_data = {27'd0, cur_tap_bin_q[beat_tap], cur_gain_q_q[beat_tap], cur_gain_i_q[beat_tap]};
    endcase
  end

  // occasion sequence
  logic op_cancel_q;

  assign det_go = fetch_hit && !op_cancel_q;
  assign canc_go = taps_done;

  always_ff @(posedge clk) begin
    if (rst_core) begin
      state_q <= S_IDLE;
      next_half_q <= 1'b0;
      occ_half_q <= 1'b0;
      running_q <= 1'b0;
      grid_errors_q <= '0;
      occ_done_q <= '0;
      closed_q <= '0;
      occ_number_q <= '0;
      release_q <= '0;
      cand_index_q <= '0;
      rank_index_q <= '0;
      ranked_q <= 1'b0;
      op_cancel_q <= 1'b0;
      beat_q <= '0;
      cancel_before_q <= 1'b0;
      beats_q <= '0;
      overrun_q <= 1'b0;
      elements_q <= '0;
      last_elem_q <= '0;
      rows_q <= '0;
    end else begin
      release_q <= '0;
      case (state_q)
        S_IDLE: begin
          if (start_ok) begin
            state_q <= S_SIZE;
            beats_q <= half_beats[next_half_q];
            overrun_q <= half_overrun[next_half_q];
          end
        end
        S_SIZE: begin
          state_q <= S_CHECK;
          elements_q <= {13'd0, act_q.shape_nsym} * {4'd0, act_q.shape_m};
        end
        S_CHECK: begin
          last_elem_q <= 12'(elements_q - 17'd1);
          rows_q <= 9'((elements_q + 17'd15) >> 4);
          cand_index_q <= '0;
          rank_index_q <= '0;
          ranked_q <= 1'b0;
          op_cancel_q <= 1'b0;
          cancel_before_q <= 1'b0;
          closed_q <= closed_q + 8'd1;
          occ_number_q <= closed_q;
          if (!shape_ok) begin
            state_q <= S_IDLE;
            grid_errors_q <= grid_errors_q + 4'd1;
            release_q[next_half_q] <= 1'b1;
            next_half_q <= ~next_half_q;
          end else begin
            running_q <= 1'b1;
            occ_half_q <= next_half_q;
            if (act_q.ncand == 5'd0) begin
              state_q <= S_FINISH;
            end else begin
              state_q <= S_SELECT;
            end
          end
        end
        S_SELECT: begin
          state_q <= S_FETCH;
        end
        S_FETCH: begin
          if (fetch_hit) begin
            state_q <= op_cancel_q ? S_TAPS : S_DETECT;
          end
        end
        S_DETECT: begin
          if (det_finish) begin
            if (ranked_q) begin
              state_q <= S_REPORT;
              beat_q <= '0;
            end else if ({1'b0, cand_index_q} == act_q.ncand - 5'd1) begin
              state_q <= S_RANK;
            end else begin
              cand_index_q <= cand_index_q + 4'd1;
              state_q <= S_SELECT;
            end
          end
        end
        S_RANK: begin
          if ({1'b0, scan_q} == act_q.ncand - 5'd1) begin
            rank_index_q <= rank_index_q + 4'd1;
          end
          if (rank_done) begin
            rank_index_q <= '0;
            ranked_q <= 1'b1;
            state_q <= S_REPORT;
            beat_q <= '0;
          end
        end
        S_REPORT: begin
          if (rec_ready) begin
            beat_q <= beat_q + 3'd1;
          end
          if (record_done) begin
            cancel_before_q <= will_cancel;
            if (will_cancel) begin
              op_cancel_q <= 1'b1;
              state_q <= S_SELECT;
            end else begin
              state_q <= S_NEXT;
            end
          end
        end
        S_TAPS: begin
          if (taps_done) begin
            state_q <= S_CANCEL;
          end
        end
        S_CANCEL: begin
          if (canc_last_read) begin
            state_q <= S_NEXT;
          end
        end
        S_NEXT: begin
          op_cancel_q <= 1'b0;
          rank_index_q <= rank_index_q + 4'd1;
          if ({1'b0, rank_index_q} == act_q.ncand - 5'd1) begin
            state_q <= S_FINISH;
          end else begin
            state_q <= S_SELECT;
          end
        end
        default: begin
          state_q <= S_IDLE;
          running_q <= 1'b0;
          occ_done_q <= occ_done_q + 8'd1;
          release_q[next_half_q] <= 1'b1;
          next_half_q <= ~next_half_q;
        end
      endcase
    end
  end

  assign half_release = release_q;
  assign core_status = {occ_done_q, grid_errors_q, 1'b0, configured_q, running_q, pend_valid_q};

endmodule

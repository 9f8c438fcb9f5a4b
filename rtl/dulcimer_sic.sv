// Dulcimer-SIC, PRS successive interference canceller
module dulcimer_sic #(
  parameter int LANES = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,

  input  logic [127:0] grid_tdata,
  input  logic         grid_tvalid,
  input  logic         grid_tlast,
  output logic         grid_tready,

  output logic [63:0]  res_tdata,
  output logic         res_tvalid,
  output logic         res_tlast,
  input  logic         res_tready,

  input  logic         ring_in_valid,
  input  logic [15:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [15:0]  ring_out_data,

  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // scan chains are stitched in the flow
  /* verilator lint_off UNUSEDSIGNAL */
  logic [7:0] scan_in_unused;
  /* verilator lint_on UNUSEDSIGNAL */

  assign scan_in_unused = scan_in;
  assign scan_out = '0;

  // resets
  logic rst_port;
  logic rst_core;
  logic ring_rst_port;
  logic ring_rst_core;

  sic_reset u_reset_core (
    .clk(clk),
    .rst_n(rst_n),
    .rst_port(rst_port),
    .rst_core(rst_core)
  );

  sic_reset u_reset_ring (
    .clk(ring_clk),
    .rst_n(ring_rst_n),
    .rst_port(ring_rst_port),
    .rst_core(ring_rst_core)
  );

  // register ring and configuration
  sic_pkg::cfg_t cfg_shadow;
  logic          cfg_commit;
  logic [15:0]   core_status;

  sic_ring u_ring (
    .ring_clk(ring_clk),
    .ring_rst_port(ring_rst_port),
    .ring_rst_core(ring_rst_core),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .clk(clk),
    .rst_core(rst_core),
    .scan_en(scan_en),
    .cfg_shadow(cfg_shadow),
    .cfg_commit(cfg_commit),
    .core_status(core_status)
  );

  // grid ingest
  logic            wr_en;
  logic            wr_half;
  logic [1:0]      wr_slot;
  logic [7:0]      wr_addr;
  logic [127:0]    wr_data;
  logic [1:0]      half_full;
  logic [1:0][10:0] half_beats;
  logic [1:0]      half_overrun;
  logic [1:0]      half_release;

  sic_ingest u_ingest (
    .clk(clk),
    .rst_port(rst_port),
    .rst_core(rst_core),
    .scan_en(scan_en),
    .grid_tdata(grid_tdata),
    .grid_tvalid(grid_tvalid),
    .grid_tlast(grid_tlast),
    .grid_tready(grid_tready),
    .wr_en(wr_en),
    .wr_half(wr_half),
    .wr_slot(wr_slot),
    .wr_addr(wr_addr),
    .wr_data(wr_data),
    .half_full(half_full),
    .half_beats(half_beats),
    .half_overrun(half_overrun),
    .half_release(half_release)
  );

  // residual buffer
  logic                eng_busy;
  logic                eng_half;
  logic [3:0]          eng_ce;
  logic [3:0]          eng_we;
  logic [3:0][7:0]     eng_addr;
  logic [3:0][127:0]   wr_words;
  logic [3:0][127:0]   rd_words;
  logic [3:0][127:0]   pair_rdata;
  logic [3:0]          pair_rvalid;

  sic_residual_ram u_ram (
    .clk(clk),
    .rst_core(rst_core),
    .scan_en(scan_en),
    .ing_en(wr_en),
    .ing_half(wr_half),
    .ing_slot(wr_slot),
    .ing_addr(wr_addr),
    .ing_data(wr_data),
    .eng_busy(eng_busy),
    .eng_half(eng_half),
    .eng_ce(eng_ce),
    .eng_we(eng_we),
    .eng_addr(eng_addr),
    .eng_wdata(wr_words),
    .pair_rdata(pair_rdata),
    .pair_rvalid(pair_rvalid)
  );

  // sequence generator
  logic [12:0]          shape_m;
  logic [3:0]           shape_nsym;
  logic [10:0]          m0;
  logic [7:0]           n_slot;
  logic [3:0]           l_start;
  logic [3:0]           comb;
  logic [11:0][3:0]     koff;
  logic                 prep_start;
  logic                 prep_bank;
  logic [11:0]          prep_nid;
  logic                 prep_busy;
  logic                 use_bank;
  logic                 det_issue;
  logic [3:0]           det_elem;
  logic                 det_pass_first;
  logic                 det_pass_last;
  logic                 det_first_pass;
  logic                 bcast_valid;
  logic                 bcast_sym_start;
  logic [3:0]           bcast_koff;
  logic                 bcast_pass_first;
  logic                 bcast_pass_last;
  logic                 bcast_first_pass;
  logic signed [16:0]   bcast_d_i;
  logic signed [16:0]   bcast_d_q;
  logic                 canc_start;
  logic [8:0]           canc_rows;
  logic [3:0][3:0][1:0] row_units;
  logic [3:0][2:0]      row_restart;
  logic [3:0][3:0]      row_koff;

  sic_prs_gen u_prs_gen (
    .clk(clk),
    .rst_core(rst_core),
    .scan_en(scan_en),
    .shape_m(shape_m),
    .shape_nsym(shape_nsym),
    .m0(m0),
    .n_slot(n_slot),
    .l_start(l_start),
    .koff(koff),
    .prep_start(prep_start),
    .prep_bank(prep_bank),
    .prep_nid(prep_nid),
    .prep_busy(prep_busy),
    .use_bank(use_bank),
    .det_issue(det_issue),
    .det_elem(det_elem),
    .det_pass_first(det_pass_first),
    .det_pass_last(det_pass_last),
    .det_first_pass(det_first_pass),
    .rd_words(rd_words),
    .bcast_valid(bcast_valid),
    .bcast_sym_start(bcast_sym_start),
    .bcast_koff(bcast_koff),
    .bcast_pass_first(bcast_pass_first),
    .bcast_pass_last(bcast_pass_last),
    .bcast_first_pass(bcast_first_pass),
    .bcast_d_i(bcast_d_i),
    .bcast_d_q(bcast_d_q),
    .canc_start(canc_start),
    .canc_rows(canc_rows),
    .row_units(row_units),
    .row_restart(row_restart),
    .row_koff(row_koff)
  );

  // lanes
  logic               lane_run;
  logic [15:0]        cand_inc0;
  logic [15:0]        cand_step;
  logic               canc_valid;
  logic [1:0]         canc_elem;
  logic [1:0]         canc_tap;
  logic [15:0]        canc_inc;
  logic [15:0]        canc_step;
  logic [15:0]        canc_step12;
  logic [15:0]        canc_step13;
  logic [15:0]        canc_gain_i;
  logic [15:0]        canc_gain_q;
  logic               canc_sub;
  logic [3:0][31:0]   lane_res_i;
  logic [3:0][31:0]   lane_res_q;

  // Every lane captures its pass result in the same cycle, so lane 0's strobe serves all four.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0]         lane_res_valid;
  /* verilator lint_on UNUSEDSIGNAL */

  sic_lane #(
    .LANE(0),
    .LANES(LANES)
  ) u_lane_0 (
    .clk(clk),
    .rst_core(rst_core),
    .scan_en(scan_en),
    .run(lane_run),
    .pair_rdata(pair_rdata[0]),
    .pair_rvalid(pair_rvalid[0]),
    .rd_word(rd_words[0]),
    .wr_word(wr_words[0]),
    .cand_inc0(cand_inc0),
    .cand_step(cand_step),
    .comb(comb),
    .det_valid(bcast_valid),
    .det_sym_start(bcast_sym_start),
    .det_koff(bcast_koff),
    .det_pass_first(bcast_pass_first),
    .det_pass_last(bcast_pass_last),
    .det_first_pass(bcast_first_pass),
    .det_d_i(bcast_d_i),
    .det_d_q(bcast_d_q),
    .canc_valid(canc_valid),
    .canc_elem(canc_elem),
    .canc_tap(canc_tap),
    .canc_inc(canc_inc),
    .canc_step(canc_step),
    .canc_step12(canc_step12),
    .canc_step13(canc_step13),
    .canc_gain_i(canc_gain_i),
    .canc_gain_q(canc_gain_q),
    .canc_units(row_units[0]),
    .canc_restart(row_restart[0]),
    .canc_koff(row_koff[0]),
    .canc_sub(canc_sub),
    .res_valid(lane_res_valid[0]),
    .res_i(lane_res_i[0]),
    .res_q(lane_res_q[0])
  );

  sic_lane #(
    .LANE(1),
    .LANES(LANES)
  ) u_lane_1 (
    .clk(clk),
    .rst_core(rst_core),
    .scan_en(scan_en),
    .run(lane_run),
    .pair_rdata(pair_rdata[1]),
    .pair_rvalid(pair_rvalid[1]),
    .rd_word(rd_words[1]),
    .wr_word(wr_words[1]),
    .cand_inc0(cand_inc0),
    .cand_step(cand_step),
    .comb(comb),
    .det_valid(bcast_valid),
    .det_sym_start(bcast_sym_start),
    .det_koff(bcast_koff),
    .det_pass_first(bcast_pass_first),
    .det_pass_last(bcast_pass_last),
    .det_first_pass(bcast_first_pass),
    .det_d_i(bcast_d_i),
    .det_d_q(bcast_d_q),
    .canc_valid(canc_valid),
    .canc_elem(canc_elem),
    .canc_tap(canc_tap),
    .canc_inc(canc_inc),
    .canc_step(canc_step),
    .canc_step12(canc_step12),
    .canc_step13(canc_step13),
    .canc_gain_i(canc_gain_i),
    .canc_gain_q(canc_gain_q),
    .canc_units(row_units[1]),
    .canc_restart(row_restart[1]),
    .canc_koff(row_koff[1]),
    .canc_sub(canc_sub),
    .res_valid(lane_res_valid[1]),
    .res_i(lane_res_i[1]),
    .res_q(lane_res_q[1])
  );

  sic_lane #(
    .LANE(2),
    .LANES(LANES)
  ) u_lane_2 (
    .clk(clk),
    .rst_core(rst_core),
    .scan_en(scan_en),
    .run(lane_run),
    .pair_rdata(pair_rdata[2]),
    .pair_rvalid(pair_rvalid[2]),
    .rd_word(rd_words[2]),
    .wr_word(wr_words[2]),
    .cand_inc0(cand_inc0),
    .cand_step(cand_step),
    .comb(comb),
    .det_valid(bcast_valid),
    .det_sym_start(bcast_sym_start),
    .det_koff(bcast_koff),
    .det_pass_first(bcast_pass_first),
    .det_pass_last(bcast_pass_last),
    .det_first_pass(bcast_first_pass),
    .det_d_i(bcast_d_i),
    .det_d_q(bcast_d_q),
    .canc_valid(canc_valid),
    .canc_elem(canc_elem),
    .canc_tap(canc_tap),
    .canc_inc(canc_inc),
    .canc_step(canc_step),
    .canc_step12(canc_step12),
    .canc_step13(canc_step13),
    .canc_gain_i(canc_gain_i),
    .canc_gain_q(canc_gain_q),
    .canc_units(row_units[2]),
    .canc_restart(row_restart[2]),
    .canc_koff(row_koff[2]),
    .canc_sub(canc_sub),
    .res_valid(lane_res_valid[2]),
    .res_i(lane_res_i[2]),
    .res_q(lane_res_q[2])
  );

  sic_lane #(
    .LANE(3),
    .LANES(LANES)
  ) u_lane_3 (
    .clk(clk),
    .rst_core(rst_core),
    .scan_en(scan_en),
    .run(lane_run),
    .pair_rdata(pair_rdata[3]),
    .pair_rvalid(pair_rvalid[3]),
    .rd_word(rd_words[3]),
    .wr_word(wr_words[3]),
    .cand_inc0(cand_inc0),
    .cand_step(cand_step),
    .comb(comb),
    .det_valid(bcast_valid),
    .det_sym_start(bcast_sym_start),
    .det_koff(bcast_koff),
    .det_pass_first(bcast_pass_first),
    .det_pass_last(bcast_pass_last),
    .det_first_pass(bcast_first_pass),
    .det_d_i(bcast_d_i),
    .det_d_q(bcast_d_q),
    .canc_valid(canc_valid),
    .canc_elem(canc_elem),
    .canc_tap(canc_tap),
    .canc_inc(canc_inc),
    .canc_step(canc_step),
    .canc_step12(canc_step12),
    .canc_step13(canc_step13),
    .canc_gain_i(canc_gain_i),
    .canc_gain_q(canc_gain_q),
    .canc_units(row_units[3]),
    .canc_restart(row_restart[3]),
    .canc_koff(row_koff[3]),
    .canc_sub(canc_sub),
    .res_valid(lane_res_valid[3]),
    .res_i(lane_res_i[3]),
    .res_q(lane_res_q[3])
  );

  // peak detector
  logic             peak_start;
  logic [31:0]      peak_thr;
  logic [15:0]      peak_gain_scale;
  logic             bin_valid;
  logic [31:0]      bin_acc_i;
  logic [31:0]      bin_acc_q;
  logic             peak_done;
  logic [2:0]       peak_tap_count;
  logic [3:0][4:0]  peak_tap_bin;
  logic [3:0][15:0] peak_tap_gain_i;
  logic [3:0][15:0] peak_tap_gain_q;
  logic [31:0]      peak_power;

  sic_peak u_peak (
    .clk(clk),
    .rst_core(rst_core),
    .start(peak_start),
    .thr(peak_thr),
    .gain_scale(peak_gain_scale),
    .bin_valid(bin_valid),
    .bin_acc_i(bin_acc_i),
    .bin_acc_q(bin_acc_q),
    .done(peak_done),
    .tap_count(peak_tap_count),
    .tap_bin(peak_tap_bin),
    .tap_gain_i(peak_tap_gain_i),
    .tap_gain_q(peak_tap_gain_q),
    .peak_power(peak_power)
  );

  // sequencer
  logic        rec_valid;
  logic [63:0] rec_data;
  logic        rec_last;
  logic        rec_ready;

  sic_seq u_seq (
    .clk(clk),
    .rst_core(rst_core),
    .scan_en(scan_en),
    .cfg_shadow(cfg_shadow),
    .cfg_commit(cfg_commit),
    .core_status(core_status),
    .half_full(half_full),
    .half_beats(half_beats),
    .half_overrun(half_overrun),
    .half_release(half_release),
    .eng_busy(eng_busy),
    .eng_half(eng_half),
    .eng_ce(eng_ce),
    .eng_we(eng_we),
    .eng_addr(eng_addr),
    .shape_m(shape_m),
    .shape_nsym(shape_nsym),
    .m0(m0),
    .n_slot(n_slot),
    .l_start(l_start),
    .comb(comb),
    .koff(koff),
    .prep_start(prep_start),
    .prep_bank(prep_bank),
    .prep_nid(prep_nid),
    .prep_busy(prep_busy),
    .use_bank(use_bank),
    .det_issue(det_issue),
    .det_elem(det_elem),
    .det_pass_first(det_pass_first),
    .det_pass_last(det_pass_last),
    .det_first_pass(det_first_pass),
    .canc_start(canc_start),
    .canc_rows(canc_rows),
    .lane_run(lane_run),
    .cand_inc0(cand_inc0),
    .cand_step(cand_step),
    .canc_valid(canc_valid),
    .canc_elem(canc_elem),
    .canc_tap(canc_tap),
    .canc_inc(canc_inc),
    .canc_step(canc_step),
    .canc_step12(canc_step12),
    .canc_step13(canc_step13),
    .canc_gain_i(canc_gain_i),
    .canc_gain_q(canc_gain_q),
    .canc_sub(canc_sub),
    .lane_res_valid(lane_res_valid[0]),
    .lane_res_i(lane_res_i),
    .lane_res_q(lane_res_q),
    .peak_start(peak_start),
    .peak_thr(peak_thr),
    .peak_gain_scale(peak_gain_scale),
    .bin_valid(bin_valid),
    .bin_acc_i(bin_acc_i),
    .bin_acc_q(bin_acc_q),
    .peak_done(peak_done),
    .peak_tap_count(peak_tap_count),
    .peak_tap_bin(peak_tap_bin),
    .peak_tap_gain_i(peak_tap_gain_i),
    .peak_tap_gain_q(peak_tap_gain_q),
    .peak_power(peak_power),
    .rec_valid(rec_valid),
    .rec_data(rec_data),
    .rec_last(rec_last),
    .rec_ready(rec_ready)
  );

  // result stream
  sic_result u_result (
    .clk(clk),
    .rst_port(rst_port),
    .rst_core(rst_core),
    .rec_valid(rec_valid),
    .rec_data(rec_data),
    .rec_last(rec_last),
    .rec_ready(rec_ready),
    .res_tvalid(res_tvalid),
    .res_tdata(res_tdata),
    .res_tlast(res_tlast),
    .res_tready(res_tready)
  );

endmodule

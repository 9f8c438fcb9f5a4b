// One rotator-MAC lane of Dulcimer-SIC.
// In detection we rotate the broadcast descrambled element by the phase of the lane's bin, multiply in two
// stages, round, and add into two 32-bit saturating accumulators whose sum is kept at the end of each pass.
// In cancellation the lane regenerates one tap per cycle for the elements of its own SRAM pair, sums the four
// taps in the same accumulators, rotates by the QPSK unit and subtracts the word from the residual.
// An offset stage ahead of the phase accumulator computes each symbol's start phase 8192 + k' f.
module sic_lane #(
  parameter int LANE = 0,
  parameter int LANES = 4
) (
  input  logic               clk,
  input  logic               rst_core,
  input  logic               scan_en,
  input  logic               run,

  input  logic [127:0]       pair_rdata,
  input  logic               pair_rvalid,
  output logic [127:0]       rd_word,
  output logic [127:0]       wr_word,

  input  logic [15:0]        cand_inc0,
  input  logic [15:0]        cand_step,
  input  logic [3:0]         comb,

  input  logic               det_valid,
  input  logic               det_sym_start,
  input  logic [3:0]         det_koff,
  input  logic               det_pass_first,
  input  logic               det_pass_last,
  input  logic               det_first_pass,
  input  logic signed [16:0] det_d_i,
  input  logic signed [16:0] det_d_q,

  input  logic               canc_valid,
  input  logic [1:0]         canc_elem,
  input  logic [1:0]         canc_tap,
  input  logic [15:0]        canc_inc,
  input  logic [15:0]        canc_step,
  input  logic [15:0]        canc_step12,
  input  logic [15:0]        canc_step13,
  input  logic signed [15:0] canc_gain_i,
  input  logic signed [15:0] canc_gain_q,
  input  logic [3:0][1:0]    canc_units,
  input  logic [2:0]         canc_restart,
  input  logic [3:0]         canc_koff,
  input  logic               canc_sub,

  output logic               res_valid,
  output logic signed [31:0] res_i,
  output logic signed [31:0] res_q
);

  if (LANES != 4) begin : g_lanes_check
    $fatal(1, "sic_lane: the bin schedule and the cancellation need LANES = 4");
  end

  localparam logic [15:0] START_PHASE = 16'd8192;
  localparam logic [15:0] LANE_FACTOR = 16'(LANE);
  localparam logic [15:0] LANES_FACTOR = 16'(LANES);

  typedef struct packed {
    logic       valid;
    logic       canc;
    logic       restart;
    logic       first;
    logic       last;
    logic [1:0] tap;
    logic [1:0] elem;
    logic [1:0] unit;
  } tag_t;

  // clock gates
  logic run_clk;
  logic res_clk;
  logic rd_clk;
  logic wr_clk;
  logic res_load;

  sic_clock_gate u_gate_run (.clk(clk), .enable(run), .test_enable(scan_en), .gated_clk(run_clk));
  sic_clock_gate u_gate_res (.clk(clk), .enable(res_load), .test_enable(scan_en), .gated_clk(res_clk));
  sic_clock_gate u_gate_rd (.clk(clk), .enable(pair_rvalid), .test_enable(scan_en), .gated_clk(rd_clk));
  sic_clock_gate u_gate_wr (.clk(clk), .enable(canc_sub), .test_enable(scan_en), .gated_clk(wr_clk));

  // residual read register
  logic [127:0] rd_word_q;

  always_ff @(posedge rd_clk) begin
    rd_word_q <= pair_rdata;
  end

  assign rd_word = rd_word_q;

  // tag pipeline
  tag_t tag_in;
  // A packed array: synthesis and the sign-off reading then name its flops alike (an unpacked
  // [1:8] array became a memory that synthesis renumbered from 0).
  tag_t [8:1] tag_q;

  always_comb begin
    tag_in.valid = det_valid | canc_valid;
    tag_in.canc = canc_valid;
    tag_in.restart = canc_valid ? ((canc_elem == 2'd0) & canc_restart[2]) : det_sym_start;
    tag_in.first = canc_valid ? (canc_tap == 2'd0) : det_pass_first;
    tag_in.last = canc_valid ? (canc_tap == 2'd3) : det_pass_last;
    tag_in.tap = canc_tap;
    tag_in.elem = canc_elem;
    tag_in.unit = canc_units[canc_elem];
  end

  always_ff @(posedge clk) begin
    if (rst_core) begin
      for (int stage = 1; stage <= 8; stage++) begin
        tag_q[stage] <= '0;
      end
    end else begin
      tag_q[1] <= tag_in;
      for (int stage = 2; stage <= 8; stage++) begin
        tag_q[stage] <= tag_q[stage-1];
      end
    end
  end

  // bin increment and element step
  // The next pass's increment and step are ready long before its first element, since N is at least 16.
  logic [15:0] lane_inc0_q;
  logic [15:0] lane_step0_q;
  logic [15:0] next_inc_q;
  logic [15:0] next_step_q;
  logic [15:0] det_inc_q;
  logic [15:0] det_step_q;
  logic [15:0] bin_inc;
  logic [15:0] bin_step;

  always_comb begin
    bin_inc = det_inc_q;
    bin_step = det_step_q;
    if (det_pass_first) begin
      bin_inc = det_first_pass ? lane_inc0_q : next_inc_q;
      bin_step = det_first_pass ? lane_step0_q : next_step_q;
    end
  end

  // The comb size is fixed for the whole occasion, so we copy it into every lane ahead of the step products
  // to keep the sequencer's broadcast net off their carry chains.
  logic [3:0] comb_q;

  always_ff @(posedge run_clk) begin
    comb_q <= comb;
    lane_inc0_q <= cand_inc0 + cand_step * LANE_FACTOR;
    lane_step0_q <= lane_inc0_q * {12'd0, comb_q};
    next_step_q <= next_inc_q * {12'd0, comb_q};
    if (det_valid && det_pass_first) begin
      det_inc_q <= bin_inc;
      det_step_q <= bin_step;
      next_inc_q <= bin_inc + cand_step * LANES_FACTOR;
    end
  end

  // offset stage: symbol start phase and element step
  // A cancellation lane sees only every fourth word of a row, so its first element steps 13 elements from the
  // previous one, or restarts 0, 4, 8 or 12 elements into a symbol that began since.
  logic [15:0] offset_inc;
  logic [3:0]  offset_koff;
  logic [15:0] restart_term;
  logic [15:0] offset_low_q;
  logic [15:0] offset_high_q;
  logic [15:0] restart_term_q;
  logic [15:0] offset_step_q;
  logic [15:0] start_phase_q;
  logic [15:0] step_q;

  always_comb begin
    offset_inc = canc_valid ? canc_inc : bin_inc;
    offset_koff = canc_valid ? canc_koff : det_koff;
    restart_term = '0;
    if (canc_valid) begin
      case (canc_restart[1:0])
        2'd0: restart_term = '0;
        2'd1: restart_term = {canc_step[13:0], 2'b00};
        2'd2: restart_term = {canc_step[12:0], 3'b000};
        default: restart_term = canc_step12;
      endcase
    end
  end

  // The product offset_inc k' is registered as two partial sums, one per pair of k' bits, and the start
  // phase adds both. This keeps the mode select from canc_valid ahead of a single short carry chain.
  always_ff @(posedge run_clk) begin
    offset_low_q <= (offset_koff[0] ? offset_inc : '0) + (offset_koff[1] ? {offset_inc[14:0], 1'b0} : '0);
    offset_high_q <= (offset_koff[2] ? {offset_inc[13:0], 2'b00} : '0) + (offset_koff[3] ? {offset_inc[12:0], 3'b000} : '0);
    restart_term_q <= restart_term;
    if (canc_valid) begin
      offset_step_q <= (canc_elem == 2'd0) ? canc_step13 : canc_step;
    end else begin
      offset_step_q <= bin_step;
    end
  end

  always_ff @(posedge run_clk) begin
    start_phase_q <= START_PHASE + offset_low_q + offset_high_q + restart_term_q;
    step_q <= offset_step_q;
  end

  // phase stage
  logic [3:0][15:0] tap_phase_q;
  logic [15:0]      phase_q;
  logic [15:0]      phase_base;
  logic [15:0]      phase_next;

  assign phase_base = tag_q[2].canc ? tap_phase_q[tag_q[2].tap] : phase_q;
  assign phase_next = tag_q[2].restart ? start_phase_q : (phase_base + step_q);

  always_ff @(posedge run_clk) begin
    if (tag_q[2].valid) begin
      phase_q <= phase_next;
    end
    if (tag_q[2].valid && tag_q[2].canc) begin
      tap_phase_q[tag_q[2].tap] <= phase_next;
    end
  end

  // quarter-wave lookup
  logic [14:0] rising;
  logic [14:0] falling;
  logic [14:0] sin_mag_q;
  logic [14:0] cos_mag_q;
  logic        sin_neg_q;
  logic        cos_neg_q;

  sic_quarter_wave u_table (.index(phase_q[13:6]), .rising(rising), .falling(falling));

  // Cancellation negates the sine, so that both modes share one product layout.
  always_ff @(posedge run_clk) begin
    sin_mag_q <= phase_q[14] ? falling : rising;
    cos_mag_q <= phase_q[14] ? rising : falling;
    sin_neg_q <= phase_q[15] ^ tag_q[3].canc;
    cos_neg_q <= phase_q[15] ^ phase_q[14];
  end

  // signed sine, cosine and operands
  logic signed [15:0] sin_q;
  logic signed [15:0] cos_q;
  logic signed [16:0] x_i_q;
  logic signed [16:0] x_q_q;
  logic signed [16:0] x_i_neg_q;
  logic signed [16:0] x_i;
  logic signed [16:0] x_q;

  assign x_i = tag_q[4].canc ? 17'(canc_gain_i) : det_d_i;
  assign x_q = tag_q[4].canc ? 17'(canc_gain_q) : det_d_q;

  always_ff @(posedge run_clk) begin
    sin_q <= sin_neg_q ? -$signed({1'b0, sin_mag_q}) : $signed({1'b0, sin_mag_q});
    cos_q <= cos_neg_q ? -$signed({1'b0, cos_mag_q}) : $signed({1'b0, cos_mag_q});
    x_i_q <= x_i;
    x_q_q <= x_q;
    x_i_neg_q <= -x_i;
  end

  // multiplier, first stage
  // Each 17 x 16 product is reduced to a sum and a carry vector. The products are x_i cos, x_q sin,
  // x_q cos and -x_i sin, so that the second stage only adds, and the rounding constant rides in the
  // first and third product's constant row.
  logic [31:0] round_half;
  logic [3:0][31:0] product_sum_q;
  logic [3:0][31:0] product_carry_q;
  logic [1:0][31:0] ic_tree;
  logic [1:0][31:0] qs_tree;
  logic [1:0][31:0] qc_tree;
  logic [1:0][31:0] is_tree;

  assign round_half = tag_q[5].canc ? 32'd16384 : 32'd1024;
  assign ic_tree = carry_save(product_rows(x_i_q, cos_q, round_half));
  assign qs_tree = carry_save(product_rows(x_q_q, sin_q, '0));
  assign qc_tree = carry_save(product_rows(x_q_q, cos_q, round_half));
  assign is_tree = carry_save(product_rows(x_i_neg_q, sin_q, '0));

  always_ff @(posedge run_clk) begin
    product_sum_q <= {is_tree[1], qc_tree[1], qs_tree[1], ic_tree[1]};
    product_carry_q <= {is_tree[0], qc_tree[0], qs_tree[0], ic_tree[0]};
  end

  // multiplier, second stage and rounding
  // Both sums fit in 32 bits, since |x| is at most 32768 and |sin| and |cos| at most 32767.
  logic signed [31:0] sum_i;
  logic signed [31:0] sum_q;
  logic signed [20:0] prod_i_q;
  logic signed [20:0] prod_q_q;

  assign sum_i = product_sum_q[0] + product_carry_q[0] + product_sum_q[1] + product_carry_q[1];
  assign sum_q = product_sum_q[2] + product_carry_q[2] + product_sum_q[3] + product_carry_q[3];

  // A bubble enters the accumulators as zero, so that they need no load enable.
  logic acc_clear_q;

  always_ff @(posedge run_clk) begin
    acc_clear_q <= tag_q[6].valid & tag_q[6].first;
    if (!tag_q[6].valid) begin
      prod_i_q <= '0;
      prod_q_q <= '0;
    end else if (tag_q[6].canc) begin
      prod_i_q <= 21'(sum_i >>> 15);
      prod_q_q <= 21'(sum_q >>> 15);
    end else begin
      prod_i_q <= 21'(sum_i >>> 11);
      prod_q_q <= 21'(sum_q >>> 11);
    end
  end

  // saturating accumulators
  // The first element of a pass, or tap 0 of an element, adds to zero, which never clamps.
  logic signed [31:0] acc_i_q;
  logic signed [31:0] acc_q_q;
  logic signed [31:0] acc_i_base;
  logic signed [31:0] acc_q_base;
  logic signed [32:0] acc_i_sum;
  logic signed [32:0] acc_q_sum;

  assign acc_i_base = acc_clear_q ? '0 : acc_i_q;
  assign acc_q_base = acc_clear_q ? '0 : acc_q_q;
  assign acc_i_sum = 33'(acc_i_base) + 33'(prod_i_q);
  assign acc_q_sum = 33'(acc_q_base) + 33'(prod_q_q);

  always_ff @(posedge run_clk) begin
    acc_i_q <= saturate32(acc_i_sum);
    acc_q_q <= saturate32(acc_q_sum);
  end

  // pass result
  logic signed [31:0] res_i_q;
  logic signed [31:0] res_q_q;
  logic               res_valid_q;

  assign res_load = tag_q[8].valid & ~tag_q[8].canc & tag_q[8].last;

  always_ff @(posedge res_clk) begin
    res_i_q <= acc_i_q;
    res_q_q <= acc_q_q;
  end

  always_ff @(posedge clk) begin
    if (rst_core) begin
      res_valid_q <= 1'b0;
    end else begin
      res_valid_q <= res_load;
    end
  end

  assign res_valid = res_valid_q;
  assign res_i = res_i_q;
  assign res_q = res_q_q;

  // regenerated word, rotated by the QPSK unit
  // The tap sum stays below 2^18, so the accumulators never clamp it.
  logic signed [18:0] sum_tap_i;
  logic signed [18:0] sum_tap_q;
  logic signed [18:0] regen_i_q [4];
  logic signed [18:0] regen_q_q [4];

  assign sum_tap_i = acc_i_q[18:0];
  assign sum_tap_q = acc_q_q[18:0];

  always_ff @(posedge run_clk) begin
    if (tag_q[8].valid && tag_q[8].canc && tag_q[8].last) begin
      case (tag_q[8].unit)
        2'd0: begin
          regen_i_q[tag_q[8].elem] <= sum_tap_i;
          regen_q_q[tag_q[8].elem] <= sum_tap_q;
        end
        2'd1: begin
          regen_i_q[tag_q[8].elem] <= -sum_tap_q;
          regen_q_q[tag_q[8].elem] <= sum_tap_i;
        end
        2'd2: begin
          regen_i_q[tag_q[8].elem] <= -sum_tap_i;
          regen_q_q[tag_q[8].elem] <= -sum_tap_q;
        end
        default: begin
          regen_i_q[tag_q[8].elem] <= sum_tap_q;
          regen_q_q[tag_q[8].elem] <= -sum_tap_i;
        end
      endcase
    end
  end

  // subtract and write-back register
  logic [127:0] wr_word_q;
  logic [127:0] wr_word_next;

  always_comb begin
    for (int element = 0; element < 4; element++) begin
      wr_word_next[32*element +: 16] = saturate16(20'($signed(rd_word_q[32*element +: 16])) - 20'(regen_i_q[element]));
      wr_word_next[32*element+16 +: 16] = saturate16(20'($signed(rd_word_q[32*element+16 +: 16])) - 20'(regen_q_q[element]));
    end
  end

  always_ff @(posedge wr_clk) begin
    wr_word_q <= wr_word_next;
  end

  assign wr_word = wr_word_q;

  // partial product rows
  // Row 15 carries the negative weight of y[15] as ~(x << 15), and the constant row adds its one.
  function automatic logic [16:0][31:0] product_rows(input logic signed [16:0] x, input logic signed [15:0] y,
                                                     input logic [31:0] constant);
    logic [16:0][31:0] rows;
    for (int row = 0; row < 15; row++) begin
      rows[row] = y[row] ? (32'(x) << row) : '0;
    end
    rows[15] = y[15] ? ~(32'(x) << 15) : '0;
    rows[16] = constant | {31'd0, y[15]};
    return rows;
  endfunction

  // one level of 3:2 counters over the first count rows
  function automatic logic [16:0][31:0] reduce_level(input logic [16:0][31:0] rows, input int count);
    logic [16:0][31:0] result;
    int groups;
    groups = count / 3;
    result = '0;
    for (int group = 0; group < 5; group++) begin
      if (group < groups) begin
        result[2*group] = rows[3*group] ^ rows[3*group+1] ^ rows[3*group+2];
        result[2*group+1] = ((rows[3*group] & rows[3*group+1]) | (rows[3*group] & rows[3*group+2])
                            | (rows[3*group+1] & rows[3*group+2])) << 1;
      end
    end
    for (int rest = 0; rest < 2; rest++) begin
      if (3*groups + rest < count) begin
        result[2*groups+rest] = rows[3*groups+rest];
      end
    end
    return result;
  endfunction

  // 17 rows to 2 in six levels
  function automatic logic [1:0][31:0] carry_save(input logic [16:0][31:0] rows);
    logic [16:0][31:0] level;
    level = reduce_level(rows, 17);
    level = reduce_level(level, 12);
    level = reduce_level(level, 8);
    level = reduce_level(level, 6);
    level = reduce_level(level, 4);
    level = reduce_level(level, 3);
    return {level[0], level[1]};
  endfunction

  function automatic logic [31:0] saturate32(input logic signed [32:0] value);
    if (value[32] != value[31]) begin
      return value[32] ? 32'h8000_0000 : 32'h7fff_ffff;
    end
    return value[31:0];
  endfunction

  function automatic logic [15:0] saturate16(input logic signed [19:0] value);
    if (value > 20'sd32767) begin
      return 16'h7fff;
    end
    if (value < -20'sd32768) begin
      return 16'h8000;
    end
    return value[15:0];
  endfunction

endmodule

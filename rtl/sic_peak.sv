// Peak detector: bin powers, local-maximum taps and their gains for one detection.
// Each bin goes through a five-stage pipeline that forms its power and, in parallel, both gains, so nothing
// is left to compute after bin 31. A bin is held until the next bin's power decides its right-hand side,
// and a qualifying bin is then inserted into a four-entry list kept in order of decreasing power,
// behind entries of equal power since those have lower bins.
module sic_peak (
  input  logic                clk,
  input  logic                rst_core,
  input  logic                start,
  input  logic [31:0]         thr,
  input  logic [15:0]         gain_scale,
  input  logic                bin_valid,
  input  logic signed [31:0]  bin_acc_i,
  input  logic signed [31:0]  bin_acc_q,
  output logic                done,
  output logic [2:0]          tap_count,
  output logic [3:0][4:0]     tap_bin,
  output logic [3:0][15:0]    tap_gain_i,
  output logic [3:0][15:0]    tap_gain_q,
  output logic [31:0]         peak_power
);

  // Of the arithmetic stages only the input register has a load enable. The stages behind it run free,
  // so they hold the last bin for as long as the input register does, which the hold stage relies on
  // for the gains.

  // stage valids
  logic       in_valid;
  logic [4:0] stage_valid;
  logic       power_valid;

  always_ff @(posedge clk) begin
    if (rst_core) begin
      in_valid    <= 1'b0;
      stage_valid <= '0;
    end else begin
      in_valid    <= bin_valid;
      stage_valid <= {stage_valid[3:0], in_valid};
    end
  end

  assign power_valid = stage_valid[4];

  // input register
  logic signed [31:0] acc [2];

  always_ff @(posedge clk) begin
    if (bin_valid) begin
      acc[0] <= bin_acc_i;
      acc[1] <= bin_acc_q;
    end
  end

  // Index 0 is I and 1 is Q. Both products are taken by 4-bit digits of the second operand, and each
  // digit by two radix-4 selects from 0, x, 2x and 3x, so that every stage is one two-operand add.
  logic        [30:0] square [2];
  logic        [31:0] power;
  logic signed [15:0] gain   [2];

  for (genvar part = 0; part < 2; part++) begin : g_part

    // stage A: multiples
    logic signed [15:0] coarse;
    logic signed [17:0] coarse_triple;
    logic signed [16:0] coarse_negative;
    logic signed [31:0] fine;
    logic signed [33:0] fine_triple;

    always_ff @(posedge clk) begin
      coarse          <= acc[part][31:16];
      coarse_triple   <= 18'($signed(acc[part][31:16])) * 18'sd3;
      coarse_negative <= -17'($signed(acc[part][31:16]));
      fine            <= acc[part];
      fine_triple     <= 34'(acc[part]) * 34'sd3;
    end

    // stage B: digit products
    logic signed [19:0] square_digit [4];
    logic signed [35:0] gain_digit   [4];
    logic signed [19:0] coarse_pick  [8];
    logic signed [35:0] fine_pick    [8];

    for (genvar pick = 0; pick < 8; pick++) begin : g_pick
      logic [1:0] coarse_code;
      logic [1:0] scale_code;

      assign coarse_code = coarse[2*pick +: 2];
      assign scale_code  = gain_scale[2*pick +: 2];

      // The top pair of the coarse value is a signed radix-4 digit (-2 to 1).
      if (pick == 7) begin : g_signed
        always_comb begin
          case (coarse_code)
            2'd0:    coarse_pick[pick] = '0;
            2'd1:    coarse_pick[pick] = 20'(coarse);
            2'd2:    coarse_pick[pick] = 20'(coarse_negative) <<< 1;
            default: coarse_pick[pick] = 20'(coarse_negative);
          endcase
        end
      end else begin : g_unsigned
        always_comb begin
          case (coarse_code)
            2'd0:    coarse_pick[pick] = '0;
            2'd1:    coarse_pick[pick] = 20'(coarse);
            2'd2:    coarse_pick[pick] = 20'(coarse) <<< 1;
            default: coarse_pick[pick] = 20'(coarse_triple);
          endcase
        end
      end

      always_comb begin
        case (scale_code)
          2'd0:    fine_pick[pick] = '0;
          2'd1:    fine_pick[pick] = 36'(fine);
          2'd2:    fine_pick[pick] = 36'(fine) <<< 1;
          default: fine_pick[pick] = 36'(fine_triple);
        endcase
      end
    end

    always_ff @(posedge clk) begin
      for (int digit = 0; digit < 4; digit++) begin
        square_digit[digit] <= coarse_pick[2*digit] + (coarse_pick[2*digit+1] <<< 2);
        gain_digit[digit]   <= fine_pick[2*digit] + (fine_pick[2*digit+1] <<< 2);
      end
    end

    // stage C: digit pairs
    logic signed [23:0] square_pair [2];
    logic signed [39:0] gain_pair   [2];

    always_ff @(posedge clk) begin
      square_pair[0] <= 24'(square_digit[0]) + (24'(square_digit[1]) <<< 4);
      square_pair[1] <= 24'(square_digit[2]) + (24'(square_digit[3]) <<< 4);
      gain_pair[0]   <= 40'(gain_digit[0]) + (40'(gain_digit[1]) <<< 4);
      gain_pair[1]   <= 40'(gain_digit[2]) + (40'(gain_digit[3]) <<< 4);
    end

    // stage D: square and gain product
    // The square is below 2^31, so its sum is taken modulo 2^31. Of the product we keep bits 47:23,
    // since adding 2^23 and shifting by 24 equals adding 1 to those bits and shifting by one.
    logic signed [24:0] gain_high;

    always_ff @(posedge clk) begin
      square[part] <= 31'(square_pair[0]) + (31'(square_pair[1]) <<< 8);
      gain_high    <= 25'((48'(gain_pair[0]) + (48'(gain_pair[1]) <<< 8)) >>> 23);
    end

    // stage E: rounded and saturated gain
    logic signed [23:0] gain_round;
    logic signed [15:0] gain_clamped;

    assign gain_round = 24'((gain_high + 25'sd1) >>> 1);

    always_ff @(posedge clk) begin
      if (gain_round[23:15] == {9{gain_round[15]}}) begin
        gain_clamped <= gain_round[15:0];
      end else if (gain_round[23]) begin
        gain_clamped <= 16'sh8000;
      end else begin
        gain_clamped <= 16'sh7fff;
      end
    end

    // The gain leaves one stage after the power, in step with the hold stage.
    always_ff @(posedge clk) begin
      gain[part] <= gain_clamped;
    end
  end

  // stage E: power
  always_ff @(posedge clk) begin
    power <= {1'b0, square[0]} + {1'b0, square[1]};
  end

  // hold stage
  logic        held_valid;
  logic [4:0]  held_bin;
  logic [4:0]  bin_count;
  logic [31:0] held_power;
  logic        held_above_thr;
  logic        held_above_left;
  logic        held_last;
  logic        rises;
  logic        decide;
  logic        qualify;

  assign rises   = power > held_power;
  assign decide  = held_valid & (power_valid | held_last);
  assign qualify = decide & held_above_thr & held_above_left & (held_last | ~rises);

  always_ff @(posedge clk) begin
    if (rst_core | start) begin
      held_valid <= 1'b0;
      bin_count  <= '0;
    end else if (power_valid) begin
      held_valid <= 1'b1;
      bin_count  <= bin_count + 5'd1;
    end else if (decide) begin
      held_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (power_valid) begin
      held_power      <= power;
      held_bin        <= bin_count;
      held_last       <= bin_count == 5'd31;
      held_above_thr  <= power >= thr;
      held_above_left <= (bin_count == 5'd0) | rises;
    end
  end

  // candidate stage
  logic        cand_valid;
  logic        cand_last;
  logic [31:0] cand_power;
  logic [4:0]  cand_bin;
  logic [15:0] cand_gain_i;
  logic [15:0] cand_gain_q;

  always_ff @(posedge clk) begin
    if (rst_core | start) begin
      cand_valid <= 1'b0;
      cand_last  <= 1'b0;
    end else begin
      cand_valid <= qualify;
      cand_last  <= decide & held_last;
    end
  end

  always_ff @(posedge clk) begin
    cand_power  <= held_power;
    cand_bin    <= held_bin;
    cand_gain_i <= gain[0];
    cand_gain_q <= gain[1];
  end

  // insert stage
  // Two qualifying bins are never adjacent, so candidates come at least two cycles apart and the
  // list compare can be registered before the list is updated.
  logic [3:0]        tap_valid;
  logic [3:0][31:0]  tap_power;
  logic [3:0]        stays;
  logic              insert_valid;
  logic              insert_last;
  logic [3:0]        insert_stays;
  logic [31:0]       insert_power;
  logic [4:0]        insert_bin;
  logic [15:0]       insert_gain_i;
  logic [15:0]       insert_gain_q;

  for (genvar tap = 0; tap < 4; tap++) begin : g_compare
    assign stays[tap] = tap_valid[tap] & (tap_power[tap] >= cand_power);
  end

  always_ff @(posedge clk) begin
    if (rst_core | start) begin
      insert_valid <= 1'b0;
      insert_last  <= 1'b0;
    end else begin
      insert_valid <= cand_valid;
      insert_last  <= cand_last;
    end
  end

  always_ff @(posedge clk) begin
    insert_stays  <= stays;
    insert_power  <= cand_power;
    insert_bin    <= cand_bin;
    insert_gain_i <= cand_gain_i;
    insert_gain_q <= cand_gain_q;
  end

  // tap list
  always_ff @(posedge clk) begin
    if (rst_core | start) begin
      tap_valid <= '0;
    end else if (insert_valid) begin
      tap_valid <= {tap_valid[2:0], 1'b1};
    end
  end

  // An entry keeps its place, takes the candidate, or takes the entry above it.
  for (genvar tap = 0; tap < 4; tap++) begin : g_tap
    logic [31:0] next_power;
    logic [4:0]  next_bin;
    logic [15:0] next_gain_i;
    logic [15:0] next_gain_q;

    if (tap == 0) begin : g_first
      assign next_power  = insert_power;
      assign next_bin    = insert_bin;
      assign next_gain_i = insert_gain_i;
      assign next_gain_q = insert_gain_q;
    end else begin : g_next
      logic takes_candidate;

      assign takes_candidate = insert_stays[tap-1];
      assign next_power      = takes_candidate ? insert_power  : tap_power[tap-1];
      assign next_bin        = takes_candidate ? insert_bin    : tap_bin[tap-1];
      assign next_gain_i     = takes_candidate ? insert_gain_i : tap_gain_i[tap-1];
      assign next_gain_q     = takes_candidate ? insert_gain_q : tap_gain_q[tap-1];
    end

    always_ff @(posedge clk) begin
      if (insert_valid & ~insert_stays[tap]) begin
        tap_power[tap]  <= next_power;
        tap_bin[tap]    <= next_bin;
        tap_gain_i[tap] <= next_gain_i;
        tap_gain_q[tap] <= next_gain_q;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_core | start) begin
      done <= 1'b0;
    end else if (insert_last) begin
      done <= 1'b1;
    end
  end

  // results
  always_comb begin
    case (tap_valid)
      4'b1111: tap_count = 3'd4;
      4'b0111: tap_count = 3'd3;
      4'b0011: tap_count = 3'd2;
      4'b0001: tap_count = 3'd1;
      default: tap_count = 3'd0;
    endcase
  end

  assign peak_power = tap_valid[0] ? tap_power[0] : 32'd0;

endmodule

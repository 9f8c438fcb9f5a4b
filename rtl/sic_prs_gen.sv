// NR PRS sequence generator, element select and descrambler of Dulcimer-SIC.
// A preparation unit advances each symbol's c_init by 1600 + 2 m0 steps with constant 64-step and 2-step GF(2)
// jumps into one of two banks of start states, while the generator steps x1 and x2 two bits per element from the other.
// In detection we follow the sequencer's element issue, pick the element from the four pair read registers,
// descramble it and broadcast it, with its flags and comb offset four cycles ahead of the data.
// In cancellation the generator runs one 16-element row ahead into a row register for the lanes.
module sic_prs_gen (
  input  logic                clk,
  input  logic                rst_core,
  input  logic                scan_en,

  input  logic [12:0]         shape_m,
  input  logic [3:0]          shape_nsym,
  input  logic [10:0]         m0,
  input  logic [7:0]          n_slot,
  input  logic [3:0]          l_start,
  input  logic [11:0][3:0]    koff,

  input  logic                prep_start,
  input  logic                prep_bank,
  input  logic [11:0]         prep_nid,
  output logic                prep_busy,
  input  logic                use_bank,

  input  logic                det_issue,
  input  logic [3:0]          det_elem,
  input  logic                det_pass_first,
  input  logic                det_pass_last,
  input  logic                det_first_pass,
  input  logic [3:0][127:0]   rd_words,

  output logic                bcast_valid,
  output logic                bcast_sym_start,
  output logic [3:0]          bcast_koff,
  output logic                bcast_pass_first,
  output logic                bcast_pass_last,
  output logic                bcast_first_pass,
  output logic signed [16:0]  bcast_d_i,
  output logic signed [16:0]  bcast_d_q,

  input  logic                canc_start,
  input  logic [8:0]          canc_rows,
  output logic [3:0][3:0][1:0] row_units,
  output logic [3:0][2:0]     row_restart,
  output logic [3:0][3:0]     row_koff
);

  // GF(2) jump matrices
  // Row r of a matrix holds the state bits whose sum is bit r after the jump. State bit r is x(n + r).
  function automatic logic [30:0][30:0] jump_rows(input int steps, input logic [30:0] taps);
    logic [30:0][30:0] rows;
    logic [30:0]       feedback;
    for (int row = 0; row < 31; row++) begin
      rows[row] = 31'(1) << row;
    end
    for (int step = 0; step < steps; step++) begin
      feedback = '0;
      for (int row = 0; row < 31; row++) begin
        if (taps[row]) begin
          feedback = feedback ^ rows[row];
        end
      end
      for (int row = 0; row < 30; row++) begin
        rows[row] = rows[row+1];
      end
      rows[30] = feedback;
    end
    return rows;
  endfunction

  function automatic logic [30:0] apply_rows(input logic [30:0][30:0] rows, input logic [30:0] state);
    logic [30:0] result;
    for (int row = 0; row < 31; row++) begin
      result[row] = ^(rows[row] & state);
    end
    return result;
  endfunction

  localparam logic [30:0] X1_TAPS = 31'b1001;
  localparam logic [30:0] X2_TAPS = 31'b1111;
  localparam logic [30:0][30:0] X1_STEP2 = jump_rows(2, X1_TAPS);
  localparam logic [30:0][30:0] X2_STEP2 = jump_rows(2, X2_TAPS);
  localparam logic [30:0][30:0] X1_STEP64 = jump_rows(64, X1_TAPS);
  localparam logic [30:0][30:0] X2_STEP64 = jump_rows(64, X2_TAPS);

  // 1600 = 25 x 64 steps
  localparam logic [6:0] OFFSET_JUMPS = 7'd25;

  typedef enum logic [2:0] {
    PREP_IDLE,
    PREP_MULTIPLY,
    PREP_LOAD,
    PREP_JUMP64,
    PREP_JUMP2,
    PREP_STORE
  } prep_state_t;

  // preparation control
  prep_state_t prep_state_q;
  logic [3:0]  multiply_count_q;
  logic [6:0]  jump_count_q;
  logic [3:0]  prep_symbol_q;
  logic        prep_bank_q;

  always_ff @(posedge clk) begin
    if (rst_core) begin
      prep_state_q <= PREP_IDLE;
      multiply_count_q <= '0;
      jump_count_q <= '0;
      prep_symbol_q <= '0;
      prep_bank_q <= 1'b0;
    end else begin
      case (prep_state_q)
        PREP_IDLE: begin
          if (prep_start) begin
            prep_state_q <= PREP_MULTIPLY;
            prep_bank_q <= prep_bank;
            prep_symbol_q <= '0;
            multiply_count_q <= '0;
          end
        end
        PREP_MULTIPLY: begin
          multiply_count_q <= multiply_count_q + 4'd1;
          if (multiply_count_q == 4'd11) begin
            prep_state_q <= PREP_LOAD;
          end
        end
        PREP_LOAD: begin
          prep_state_q <= PREP_JUMP64;
          jump_count_q <= OFFSET_JUMPS + {1'b0, m0[10:5]};
        end
        PREP_JUMP64: begin
          jump_count_q <= jump_count_q - 7'd1;
          if (jump_count_q == 7'd1) begin
            if (m0[4:0] == 5'd0) begin
              prep_state_q <= PREP_STORE;
            end else begin
              prep_state_q <= PREP_JUMP2;
              jump_count_q <= {2'b00, m0[4:0]};
            end
          end
        end
        PREP_JUMP2: begin
          jump_count_q <= jump_count_q - 7'd1;
          if (jump_count_q == 7'd1) begin
            prep_state_q <= PREP_STORE;
          end
        end
        default: begin
          prep_symbol_q <= prep_symbol_q + 4'd1;
          if (prep_symbol_q + 4'd1 >= shape_nsym) begin
            prep_state_q <= PREP_IDLE;
          end else begin
            prep_state_q <= PREP_LOAD;
          end
        end
      endcase
    end
  end

  assign prep_busy = prep_state_q != PREP_IDLE;

  // preparation datapath
  // c_init = 2^10 (2^12 (nid / 1024) + P) + nid mod 1024 with P = (14 n_slot + l + 1)(2 (nid mod 1024) + 1),
  // and P grows by the second factor from one symbol to the next.
  logic        prep_clk;
  logic [11:0] slot_factor_q;
  logic [20:0] id_factor_q;
  logic [20:0] shifted_factor_q;
  logic [20:0] product_q;
  logic [11:0] prep_nid_q;
  logic [30:0] prep_x1_q;
  logic [30:0] prep_x2_q;
  logic [20:0] init_high;

  sic_clock_gate u_gate_prep (.clk(clk), .enable(prep_busy | prep_start), .test_enable(scan_en), .gated_clk(prep_clk));

  assign init_high = product_q + {7'd0, prep_nid_q[11:10], 12'd0};

  always_ff @(posedge prep_clk) begin
    case (prep_state_q)
      PREP_IDLE: begin
        prep_nid_q <= prep_nid;
        slot_factor_q <= {n_slot, 4'd0} - {3'd0, n_slot, 1'b0} + {8'd0, l_start} + 12'd1;
        id_factor_q <= {10'd0, prep_nid[9:0], 1'b1};
        shifted_factor_q <= {10'd0, prep_nid[9:0], 1'b1};
        product_q <= '0;
      end
      PREP_MULTIPLY: begin
        if (slot_factor_q[0]) begin
          product_q <= product_q + shifted_factor_q;
        end
        slot_factor_q <= slot_factor_q >> 1;
        shifted_factor_q <= shifted_factor_q << 1;
      end
      PREP_LOAD: begin
        prep_x1_q <= 31'd1;
        prep_x2_q <= {init_high, prep_nid_q[9:0]};
      end
      PREP_JUMP64: begin
        prep_x1_q <= apply_rows(X1_STEP64, prep_x1_q);
        prep_x2_q <= apply_rows(X2_STEP64, prep_x2_q);
      end
      PREP_JUMP2: begin
        prep_x1_q <= apply_rows(X1_STEP2, prep_x1_q);
        prep_x2_q <= apply_rows(X2_STEP2, prep_x2_q);
      end
      default: begin
        product_q <= product_q + id_factor_q;
      end
    endcase
  end

  // symbol start states, two banks of twelve
  logic [30:0] start_x2 [2][12];
  logic [30:0] start_x1_q;
  logic        start_x1_clk;

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    for (genvar symbol = 0; symbol < 12; symbol++) begin : g_symbol
      logic        store;
      logic        store_clk;
      logic [30:0] start_x2_q;

      assign store = (prep_state_q == PREP_STORE) && (prep_bank_q == 1'(bank)) && (prep_symbol_q == 4'(symbol));

      sic_clock_gate u_gate (.clk(clk), .enable(store), .test_enable(scan_en), .gated_clk(store_clk));

      always_ff @(posedge store_clk) begin
        start_x2_q <= prep_x2_q;
      end

      assign start_x2[bank][symbol] = start_x2_q;
    end
  end

  sic_clock_gate u_gate_x1 (.clk(clk), .enable(prep_state_q == PREP_STORE), .test_enable(scan_en), .gated_clk(start_x1_clk));

  always_ff @(posedge start_x1_clk) begin
    start_x1_q <= prep_x1_q;
  end

  // cancellation row control
  logic       row_run_q;
  logic       row_first_q;
  logic [3:0] row_element_q;
  logic [8:0] row_count_q;

  always_ff @(posedge clk) begin
    if (rst_core) begin
      row_run_q <= 1'b0;
      row_first_q <= 1'b0;
      row_element_q <= '0;
      row_count_q <= '0;
    end else if (canc_start) begin
      row_run_q <= 1'b1;
      row_first_q <= 1'b1;
      row_element_q <= '0;
      row_count_q <= '0;
    end else if (row_run_q) begin
      row_first_q <= 1'b0;
      row_element_q <= row_element_q + 4'd1;
      if (row_element_q == 4'd15) begin
        row_count_q <= row_count_q + 9'd1;
        if (row_count_q + 9'd1 == canc_rows) begin
          row_run_q <= 1'b0;
        end
      end
    end
  end

  // sequence stepping
  // The start state of the next symbol and the first symbol are held in registers, so that a symbol start
  // costs only a 3:1 select ahead of the two-step update.
  logic        step;
  logic        first;
  logic [12:0] element_k_q;
  logic [3:0]  symbol_q;
  logic        next_start_q;
  logic [12:0] current_k;
  logic [3:0]  current_symbol;
  logic [3:0]  following_symbol;
  logic        symbol_start;
  logic [30:0] x1_q;
  logic [30:0] x2_q;
  logic [30:0] first_state_q;
  logic [30:0] next_state_q;
  logic [30:0] current_x1;
  logic [30:0] current_x2;
  logic [1:0]  unit;
  logic [3:0]  symbol_koff;

  assign step = det_issue | row_run_q;
  assign first = det_issue ? det_pass_first : row_first_q;
  assign current_k = first ? '0 : element_k_q;
  assign current_symbol = first ? '0 : symbol_q;
  assign following_symbol = current_symbol + 4'd1;
  assign symbol_start = first | next_start_q;
  assign symbol_koff = (current_symbol < 4'd12) ? koff[current_symbol] : '0;
  assign current_x1 = symbol_start ? start_x1_q : x1_q;

  always_comb begin
    current_x2 = x2_q;
    if (first) begin
      current_x2 = first_state_q;
    end else if (next_start_q) begin
      current_x2 = next_state_q;
    end
  end

  // u = 1, j, -1, -j for (a, b) = 00, 10, 11, 01
  assign unit = {current_x1[1] ^ current_x2[1], current_x1[0] ^ current_x2[0] ^ current_x1[1] ^ current_x2[1]};

  always_ff @(posedge clk) begin
    if (rst_core) begin
      element_k_q <= '0;
      symbol_q <= '0;
      next_start_q <= 1'b0;
    end else if (step) begin
      next_start_q <= current_k + 13'd1 == shape_m;
      if (current_k + 13'd1 == shape_m) begin
        element_k_q <= '0;
        symbol_q <= following_symbol;
      end else begin
        element_k_q <= current_k + 13'd1;
        symbol_q <= current_symbol;
      end
    end
  end

  always_ff @(posedge clk) begin
    first_state_q <= start_x2[use_bank][0];
    if (step && symbol_start) begin
      next_state_q <= (following_symbol < 4'd12) ? start_x2[use_bank][following_symbol] : '0;
    end
    if (step) begin
      x1_q <= apply_rows(X1_STEP2, current_x1);
      x2_q <= apply_rows(X2_STEP2, current_x2);
    end
  end

  // row register
  // The row that is complete moves in as its last element is generated.
  logic [3:0][3:0][1:0] fill_units_q;
  logic [3:0][2:0]      fill_restart_q;
  logic [3:0][3:0]      fill_koff_q;
  logic [3:0][3:0][1:0] row_units_q;
  logic [3:0][2:0]      row_restart_q;
  logic [3:0][3:0]      row_koff_q;
  logic [3:0][3:0][1:0] fill_units_next;
  logic [3:0][2:0]      fill_restart_next;
  logic [3:0][3:0]      fill_koff_next;

  always_comb begin
    fill_units_next = fill_units_q;
    fill_restart_next = fill_restart_q;
    fill_koff_next = fill_koff_q;
    fill_units_next[row_element_q[3:2]][row_element_q[1:0]] = unit;
    if (row_element_q[1:0] == 2'd0) begin
      fill_restart_next[row_element_q[3:2]] = {current_k < 13'd16, current_k[3:2]};
      fill_koff_next[row_element_q[3:2]] = symbol_koff;
    end
  end

  always_ff @(posedge clk) begin
    if (row_run_q) begin
      fill_units_q <= fill_units_next;
      fill_restart_q <= fill_restart_next;
      fill_koff_q <= fill_koff_next;
      if (row_element_q == 4'd15) begin
        row_units_q <= fill_units_next;
        row_restart_q <= fill_restart_next;
        row_koff_q <= fill_koff_next;
      end
    end
  end

  assign row_units = row_units_q;
  assign row_restart = row_restart_q;
  assign row_koff = row_koff_q;

  // detection element pipeline
  typedef struct packed {
    logic       valid;
    logic       sym_start;
    logic [3:0] koff;
    logic       pass_first;
    logic       pass_last;
    logic       first_pass;
    logic [3:0] elem;
    logic [1:0] unit;
  } element_t;

  element_t   issue_q;
  logic [3:0] pick_elem_q;
  logic [1:0] pick_unit_q;

  always_ff @(posedge clk) begin
    if (rst_core) begin
      issue_q <= '0;
      pick_elem_q <= '0;
      pick_unit_q <= '0;
    end else begin
      issue_q.valid <= det_issue;
      issue_q.sym_start <= symbol_start;
      issue_q.koff <= symbol_koff;
      issue_q.pass_first <= det_pass_first;
      issue_q.pass_last <= det_pass_last;
      issue_q.first_pass <= det_first_pass;
      issue_q.elem <= det_elem;
      issue_q.unit <= unit;
      pick_elem_q <= issue_q.elem;
      pick_unit_q <= issue_q.unit;
    end
  end

  assign bcast_valid = issue_q.valid;
  assign bcast_sym_start = issue_q.sym_start;
  assign bcast_koff = issue_q.koff;
  assign bcast_pass_first = issue_q.pass_first;
  assign bcast_pass_last = issue_q.pass_last;
  assign bcast_first_pass = issue_q.first_pass;

  // element select and descrambler
  logic [31:0]        select_q;
  logic [1:0]         select_unit_q;
  logic signed [16:0] element_i;
  logic signed [16:0] element_q;
  logic signed [16:0] d_i_q;
  logic signed [16:0] d_q_q;
  logic signed [16:0] bcast_d_i_q;
  logic signed [16:0] bcast_d_q_q;

  always_ff @(posedge clk) begin
    select_q <= rd_words[pick_elem_q[3:2]][32*pick_elem_q[1:0] +: 32];
    select_unit_q <= pick_unit_q;
  end

  assign element_i = 17'($signed(select_q[15:0]));
  assign element_q = 17'($signed(select_q[31:16]));

  // multiply by conj(u)
  always_ff @(posedge clk) begin
    case (select_unit_q)
      2'd0: begin
        d_i_q <= element_i;
        d_q_q <= element_q;
      end
      2'd1: begin
        d_i_q <= element_q;
        d_q_q <= -element_i;
      end
      2'd2: begin
        d_i_q <= -element_i;
        d_q_q <= -element_q;
      end
      default: begin
        d_i_q <= -element_q;
        d_q_q <= element_i;
      end
    endcase
  end

  // one more stage, so that the lanes take the data four cycles after its flags
  always_ff @(posedge clk) begin
    bcast_d_i_q <= d_i_q;
    bcast_d_q_q <= d_q_q;
  end

  assign bcast_d_i = bcast_d_i_q;
  assign bcast_d_q = bcast_d_q_q;

endmodule

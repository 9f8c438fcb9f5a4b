// Ping-pong residual buffer of eight SRAMs, in which slot p of halves A and B forms pair p
module sic_residual_ram (
  input  logic                clk,
  input  logic                rst_core,
  input  logic                scan_en,

  input  logic                ing_en,
  input  logic                ing_half,
  input  logic [1:0]          ing_slot,
  input  logic [7:0]          ing_addr,
  input  logic [127:0]        ing_data,

  input  logic                eng_busy,
  input  logic                eng_half,
  input  logic [3:0]          eng_ce,
  input  logic [3:0]          eng_we,
  input  logic [3:0][7:0]     eng_addr,
  input  logic [3:0][127:0]   eng_wdata,

  output logic [3:0][127:0]   pair_rdata,
  output logic [3:0]          pair_rvalid
);

  // half ownership
  logic [1:0] eng_owns;
  logic [1:0] eng_owns_q;

  assign eng_owns[0] = eng_busy & ~eng_half;
  assign eng_owns[1] = eng_busy & eng_half;

  always_ff @(posedge clk) begin
    if (rst_core) begin
      eng_owns_q <= '0;
    end else begin
      eng_owns_q <= eng_owns;
    end
  end

  // SRAM control registers
  logic [1:0][3:0]      ce_q;
  logic [1:0][3:0]      we_q;
  logic [1:0][3:0][7:0] addr_q;

  always_ff @(posedge clk) begin
    for (int half = 0; half < 2; half++) begin
      for (int slot = 0; slot < 4; slot++) begin
        if (rst_core) begin
          ce_q[half][slot] <= 1'b0;
          we_q[half][slot] <= 1'b0;
        end else if (eng_owns[half]) begin
          ce_q[half][slot] <= eng_ce[slot];
          we_q[half][slot] <= eng_we[slot];
        end else begin
          ce_q[half][slot] <= ing_en && (ing_half == 1'(half)) && (ing_slot == 2'(slot));
          we_q[half][slot] <= 1'b1;
        end
        addr_q[half][slot] <= eng_owns[half] ? eng_addr[slot] : ing_addr;
      end
    end
  end

  // read data valid in the cycle after an engine read
  logic [3:0] read_q;
  logic [3:0] rvalid_q;

  always_ff @(posedge clk) begin
    if (rst_core) begin
      read_q <= '0;
      rvalid_q <= '0;
    end else begin
      read_q <= (eng_owns[0] | eng_owns[1]) ? (eng_ce & ~eng_we) : '0;
      rvalid_q <= read_q;
    end
  end

  assign pair_rvalid = rvalid_q;

  // ingest data, one register per pair
  logic [3:0][127:0] ing_word;

  for (genvar slot = 0; slot < 4; slot++) begin : g_pair
    logic         ing_clk;
    logic [127:0] ing_word_q;

    sic_clock_gate u_gate_ing (.clk(clk), .enable(ing_en && (ing_slot == 2'(slot))), .test_enable(scan_en), .gated_clk(ing_clk));

    always_ff @(posedge ing_clk) begin
      ing_word_q <= ing_data;
    end

    assign ing_word[slot] = ing_word_q;
  end

  // write data, a 2:1 half mux per SRAM
  logic [1:0][3:0][127:0] wdata;
  logic [1:0][3:0][127:0] rdata;

  always_comb begin
    for (int half = 0; half < 2; half++) begin
      for (int slot = 0; slot < 4; slot++) begin
        wdata[half][slot] = eng_owns_q[half] ? eng_wdata[slot] : ing_word[slot];
      end
    end
  end

  sic_sram_256x128 u_sram_a0 (.clk(clk), .ce(ce_q[0][0]), .we(we_q[0][0]), .addr(addr_q[0][0]), .wdata(wdata[0][0]), .rdata(rdata[0][0]));
  sic_sram_256x128 u_sram_a1 (.clk(clk), .ce(ce_q[0][1]), .we(we_q[0][1]), .addr(addr_q[0][1]), .wdata(wdata[0][1]), .rdata(rdata[0][1]));
  sic_sram_256x128 u_sram_a2 (.clk(clk), .ce(ce_q[0][2]), .we(we_q[0][2]), .addr(addr_q[0][2]), .wdata(wdata[0][2]), .rdata(rdata[0][2]));
  sic_sram_256x128 u_sram_a3 (.clk(clk), .ce(ce_q[0][3]), .we(we_q[0][3]), .addr(addr_q[0][3]), .wdata(wdata[0][3]), .rdata(rdata[0][3]));
  sic_sram_256x128 u_sram_b0 (.clk(clk), .ce(ce_q[1][0]), .we(we_q[1][0]), .addr(addr_q[1][0]), .wdata(wdata[1][0]), .rdata(rdata[1][0]));
  sic_sram_256x128 u_sram_b1 (.clk(clk), .ce(ce_q[1][1]), .we(we_q[1][1]), .addr(addr_q[1][1]), .wdata(wdata[1][1]), .rdata(rdata[1][1]));
  sic_sram_256x128 u_sram_b2 (.clk(clk), .ce(ce_q[1][2]), .we(we_q[1][2]), .addr(addr_q[1][2]), .wdata(wdata[1][2]), .rdata(rdata[1][2]));
  sic_sram_256x128 u_sram_b3 (.clk(clk), .ce(ce_q[1][3]), .we(we_q[1][3]), .addr(addr_q[1][3]), .wdata(wdata[1][3]), .rdata(rdata[1][3]));

  // read data of the engine's half
  always_comb begin
    for (int slot = 0; slot < 4; slot++) begin
      pair_rdata[slot] = eng_owns_q[1] ? rdata[1][slot] : rdata[0][slot];
    end
  end

endmodule

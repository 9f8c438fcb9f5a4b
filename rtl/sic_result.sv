// Result stream: an eight-beat record buffer in front of the east-edge output register.
// res_tready is used as it arrives, with no flop in between, in the load enable of the output register,
// which takes the next beat whenever the engine takes the current one or the register is empty.
// A core reset empties the buffer, and the receiver recognises the cut record by the start marker of the next one.
module sic_result (
  input  logic        clk,
  input  logic        rst_port,
  input  logic        rst_core,

  input  logic        rec_valid,
  input  logic [63:0] rec_data,
  input  logic        rec_last,
  output logic        rec_ready,

  output logic        res_tvalid,
  output logic [63:0] res_tdata,
  output logic        res_tlast,
  input  logic        res_tready
);

  localparam int DEPTH = 8;

  // record buffer
  logic [DEPTH-1:0][64:0] buffer;
  logic [2:0]             wr_ptr;
  logic [2:0]             rd_ptr;
  logic [3:0]             count;
  logic                   push;
  logic                   pop;
  logic                   load;

  assign rec_ready = ~count[3];
  assign push      = rec_valid & rec_ready;

  always_ff @(posedge clk) begin
    if (push) begin
      buffer[wr_ptr] <= {rec_last, rec_data};
    end
  end

  // Both counts are formed ahead, so that pop, which follows res_tready, only selects between them.
  logic [3:0] count_kept;
  logic [3:0] count_taken;

  assign count_kept  = count + {3'b0, push};
  assign count_taken = count_kept - 4'd1;

  always_ff @(posedge clk) begin
    if (rst_core) begin
      wr_ptr <= '0;
      rd_ptr <= '0;
      count  <= '0;
    end else begin
      if (push) begin
        wr_ptr <= wr_ptr + 3'd1;
      end
      if (pop) begin
        rd_ptr <= rd_ptr + 3'd1;
      end
      count <= pop ? count_taken : count_kept;
    end
  end

  // output register
  // It loads only when a beat moves up, so an empty buffer never puts unknown data on res_tlast.
  assign load = res_tready | ~res_tvalid;
  assign pop  = load & (count != 4'd0);

  always_ff @(posedge clk) begin
    if (pop) begin
      res_tdata <= buffer[rd_ptr][63:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst_port) begin
      res_tvalid <= 1'b0;
      res_tlast  <= 1'b0;
    end else if (load) begin
      res_tvalid <= count != 4'd0;
      if (pop) begin
        res_tlast <= buffer[rd_ptr][64];
      end
    end
  end

endmodule

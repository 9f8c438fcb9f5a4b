// Result stream: an eight-beat record buffer in front of the east-edge output register.
// res_tready is used as it arrives, with no flop in between, as the load enable of the output register,
// which loads whenever the engine takes the beat or the register is empty. A core reset empties the buffer,
// and the receiver recognises the cut record by the start marker of the next one.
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
      count <= count + {3'b0, push} - {3'b0, pop};
    end
  end

  // output register
  assign load = res_tready | ~res_tvalid;
  assign pop  = load & (count != 4'd0);

  always_ff @(posedge clk) begin
    if (load) begin
      {res_tlast, res_tdata} <= buffer[rd_ptr];
    end
  end

  always_ff @(posedge clk) begin
    if (rst_port) begin
      res_tvalid <= 1'b0;
    end else if (load) begin
      res_tvalid <= count != 4'd0;
    end
  end

endmodule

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

  // body to follow

endmodule

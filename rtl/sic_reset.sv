// Reset synchronizer with the port-then-datapath staging of one clock domain
module sic_reset (
  input  logic clk,
  input  logic rst_n,
  output logic rst_port,
  output logic rst_core
);

  logic rst_n_sync;
  logic rst_sync;
  logic rst_tail;

  sic_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_sync (
    .clk (clk),
    .rst (1'b0),
    .d   (rst_n),
    .q   (rst_n_sync)
  );

  assign rst_sync = ~rst_n_sync;

  // staging
  always_ff @(posedge clk) begin
    rst_core <= rst_sync;
    rst_tail <= rst_core;
  end

  // The handshakes see the reset a cycle before the datapath and leave it a cycle after.
  assign rst_port = rst_sync | rst_core | rst_tail;

endmodule

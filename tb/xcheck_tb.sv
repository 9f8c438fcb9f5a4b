// Four-state check: no control output of dulcimer_sic is unknown once the resets have acted
`timescale 1ns/1ps
module xcheck_tb;

  localparam [5:0] NODE = 6'd13;

  reg          clk = 1'b0;
  reg          rst_n = 1'b0;
  reg          ring_clk = 1'b0;
  reg          ring_rst_n = 1'b0;
  reg  [127:0] grid_tdata = 128'd0;
  reg          grid_tvalid = 1'b0;
  reg          grid_tlast = 1'b0;
  wire         grid_tready;
  wire [63:0]  res_tdata;
  wire         res_tvalid;
  wire         res_tlast;
  reg          res_tready = 1'b0;
  reg          ring_in_valid = 1'b0;
  reg  [15:0]  ring_in_data = 16'd0;
  wire         ring_out_valid;
  wire [15:0]  ring_out_data;
  reg          scan_en = 1'b0;
  reg  [7:0]   scan_in = 8'd0;
  wire [7:0]   scan_out;

  dulcimer_sic dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .grid_tdata     (grid_tdata),
    .grid_tvalid    (grid_tvalid),
    .grid_tlast     (grid_tlast),
    .grid_tready    (grid_tready),
    .res_tdata      (res_tdata),
    .res_tvalid     (res_tvalid),
    .res_tlast      (res_tlast),
    .res_tready     (res_tready),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  always #0.5 clk = ~clk;

  initial begin
    #2.3;
    forever #5 ring_clk = ~ring_clk;
  end

  // checks start a few cycles after each reset is released
  integer core_after = 0;
  integer ring_after = 0;
  integer unknown = 0;
  integer unknown_ready = 0;
  integer unknown_valid = 0;
  integer unknown_last = 0;
  integer unknown_scan = 0;
  integer unknown_ring = 0;
  integer result_beats = 0;

  always @(posedge clk) begin
    core_after = rst_n ? core_after + 1 : 0;
    if (core_after > 8 && (^{grid_tready, res_tvalid, res_tlast, scan_out} === 1'bx)) begin
      unknown = unknown + 1;
      unknown_ready = unknown_ready + (^grid_tready === 1'bx);
      unknown_valid = unknown_valid + (^res_tvalid === 1'bx);
      unknown_last = unknown_last + (^res_tlast === 1'bx);
      unknown_scan = unknown_scan + (^scan_out === 1'bx);
      if (unknown <= 5) begin
        $display("XCHECK unknown at %0t: grid_tready %b res_tvalid %b res_tlast %b scan_out %b",
                 $time, grid_tready, res_tvalid, res_tlast, scan_out);
      end
    end
    if (res_tvalid === 1'b1 && res_tready) begin
      result_beats = result_beats + 1;
    end
  end

  always @(posedge ring_clk) begin
    ring_after = ring_rst_n ? ring_after + 1 : 0;
    if (ring_after > 8 && ring_out_valid !== 1'b0 && ring_out_valid !== 1'b1) begin
      unknown = unknown + 1;
      unknown_ring = unknown_ring + 1;
      if (unknown <= 5) begin
        $display("XCHECK unknown at %0t: ring_out_valid %b", $time, ring_out_valid);
      end
    end
  end

  reg inject = 1'b0;
  reg injected = 1'b0;

  always @(negedge clk) begin
    if (inject && !injected && res_tvalid === 1'b1) begin
      res_tready <= 1'bx;
      injected <= 1'b1;
    end else begin
      res_tready <= ($random % 3) != 0;
    end
  end

  task ring_word(input valid, input [15:0] data);
    begin
      @(negedge ring_clk);
      ring_in_valid = valid;
      ring_in_data = data;
    end
  endtask

  task ring_write(input [7:0] address, input [15:0] value);
    begin
      ring_word(1'b1, {1'b1, 1'b0, NODE, address});
      ring_word(1'b1, value);
    end
  endtask

  reg [23:0]  writes [0:127];
  reg [127:0] beats [0:255];
  reg [31:0]  meta [0:3];
  integer     i;

  initial begin
    $readmemh("tests/cases/tiny.meta.hex", meta);
    $readmemh("tests/cases/tiny.cfg.hex", writes, 0, meta[3]);
    $readmemh("tests/cases/tiny.grid.hex", beats, 0, meta[0] - 1);

    repeat (60) @(negedge clk);
    rst_n = 1'b1;
    repeat (6) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (4) ring_word(1'b0, 16'd0);

    // configuration, commit and one grid
    for (i = 0; i < meta[3]; i = i + 1) begin
      ring_write(writes[i][23:16], writes[i][15:0]);
    end
    ring_write(8'h01, 16'h0001);
    repeat (40) ring_word(1'b0, 16'd0);
    for (i = 0; i < meta[0]; i = i + 1) begin
      @(negedge clk);
      grid_tvalid = 1'b1;
      grid_tdata = beats[i];
      grid_tlast = (i == meta[0] - 1);
      @(posedge clk);
      while (grid_tready !== 1'b1) begin
        @(posedge clk);
      end
    end
    @(negedge clk);
    grid_tvalid = 1'b0;
    grid_tlast = 1'b0;

    // a deliberately unknown res_tready under a waiting beat, to show that the check can fail
    if ($test$plusargs("inject_x")) begin
      inject = 1'b1;
    end

    repeat (2500) @(negedge clk);
    if (unknown == 0 && result_beats > 0) begin
      $display("XCHECK PASS: %0d result beats, no unknown control output", result_beats);
    end else begin
      $display("XCHECK unknown clk samples: grid_tready %0d, res_tvalid %0d, res_tlast %0d, scan_out %0d; ring_clk samples: ring_out_valid %0d",
               unknown_ready, unknown_valid, unknown_last, unknown_scan, unknown_ring);
      $display("XCHECK FAIL: %0d unknown samples, %0d result beats", unknown, result_beats);
    end
    $finish;
  end

endmodule

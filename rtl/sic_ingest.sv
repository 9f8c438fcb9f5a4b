// Grid ingest into the idle half of the residual buffer.
// Beats are captured at the west edge without qualification, then written straight into the half being
// filled, or parked in a one-beat skid buffer when they arrive behind a tlast beat whose next half is
// still full. Each half counts its written beats, stops at 1,024, flags an overrun and closes on the tlast beat.
module sic_ingest (
  input  logic                  clk,
  input  logic                  rst_port,
  input  logic                  rst_core,
  input  logic                  scan_en,

  input  logic [127:0]          grid_tdata,
  input  logic                  grid_tvalid,
  input  logic                  grid_tlast,
  output logic                  grid_tready,

  output logic                  wr_en,
  output logic                  wr_half,
  output logic [1:0]            wr_slot,
  output logic [7:0]            wr_addr,
  output logic [127:0]          wr_data,

  output logic [1:0]            half_full,
  output logic [1:0][10:0]      half_beats,
  output logic [1:0]            half_overrun,
  input  logic [1:0]            half_release
);

  // port flops
  logic [127:0] port_data;
  logic         port_valid;
  logic         port_last;
  logic         port_ready;
  logic         ready_q;

  always_ff @(posedge clk) begin
    port_data  <= grid_tdata;
    port_valid <= grid_tvalid;
    port_last  <= grid_tlast;
    port_ready <= ready_q;
  end

  assign grid_tready = ready_q;

  logic in_valid;

  assign in_valid = port_valid & port_ready;

  // skid buffer
  logic [127:0] skid_data;
  logic         skid_last;
  logic         skid_valid;
  logic         skid_clk;
  logic         push;
  logic         pop;

  sic_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (push),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= port_data;
    skid_last <= port_last;
  end

  // head of the queue
  logic         head_valid;
  logic [127:0] head_data;
  logic         head_last;

  assign head_valid = skid_valid | in_valid;
  assign head_data  = skid_valid ? skid_data : port_data;
  assign head_last  = skid_valid ? skid_last : port_last;

  // half being filled
  logic              fill_half;
  logic [1:0]        closed;
  logic [1:0][10:0]  beats;
  logic [1:0]        overrun;
  logic [1:0]        full_settle;
  logic [10:0]       fill_beats;
  logic              take;
  logic              write;
  logic              drop;

  assign fill_beats = beats[fill_half];
  assign take       = head_valid & ~closed[fill_half];
  assign write      = take & ~fill_beats[10];
  assign drop       = take & fill_beats[10];

  assign push = in_valid & ~take;
  assign pop  = take & skid_valid;

  always_ff @(posedge clk) begin
    if (rst_core) begin
      skid_valid <= 1'b0;
    end else if (push) begin
      skid_valid <= 1'b1;
    end else if (pop) begin
      skid_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_core) begin
      fill_half <= 1'b0;
    end else if (take & head_last) begin
      fill_half <= ~fill_half;
    end
  end

  for (genvar half = 0; half < 2; half++) begin : g_half
    logic filling;

    assign filling = take & (fill_half == 1'(half));

    always_ff @(posedge clk) begin
      if (rst_core | half_release[half]) begin
        closed[half]      <= 1'b0;
        beats[half]       <= '0;
        overrun[half]     <= 1'b0;
        full_settle[half] <= 1'b0;
        half_full[half]   <= 1'b0;
      end else begin
        if (filling & write) begin
          beats[half] <= beats[half] + 11'd1;
        end
        if (filling & drop) begin
          overrun[half] <= 1'b1;
        end
        if (filling & head_last) begin
          closed[half] <= 1'b1;
        end
        // Full rises two cycles after the half closes, behind the residual buffer's write pipeline.
        full_settle[half] <= closed[half];
        half_full[half]   <= full_settle[half];
      end
    end
  end

  assign half_beats   = beats;
  assign half_overrun = overrun;

  // write port
  always_ff @(posedge clk) begin
    if (rst_core) begin
      wr_en <= 1'b0;
    end else begin
      wr_en <= write;
    end
  end

  always_ff @(posedge clk) begin
    if (write) begin
      wr_half <= fill_half;
      wr_slot <= fill_beats[1:0];
      wr_addr <= fill_beats[9:2];
      wr_data <= head_data;
    end
  end

  // ready
  // Ready falls as soon as the head of the queue is a tlast beat whose next half is still full, or the
  // half being filled is full. The flop adds one cycle, so one beat can arrive behind that tlast beat.
  // Ready stays low while it is parked, so a beat in the port flops never meets a full skid buffer.
  always_ff @(posedge clk) begin
    if (rst_port) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= ~closed[fill_half] & ~(head_valid & head_last & closed[~fill_half]);
    end
  end

endmodule

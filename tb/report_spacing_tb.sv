// Time between consecutive reports of one occasion, and its records against the reference model
`timescale 1ns/1ps
module report_spacing_tb;

  localparam logic [5:0] NODE          = 6'd13;
  localparam logic [7:0] REG_COMMIT    = 8'h01;
  localparam int         MAX_BEATS     = 1024;
  localparam int         MAX_RESULT    = 128;
  localparam int         MAX_WRITES    = 128;
  localparam longint     SPACING_LIMIT = 37000;
  localparam longint     DETECT_LIMIT  = 32800;
  localparam longint     CANCEL_LIMIT  = 4200;
  localparam longint     WATCHDOG      = 400000;
  localparam longint     QUIET_AFTER   = 2000;

  // ports
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         ring_clk = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic [127:0] grid_tdata = '0;
  logic         grid_tvalid = 1'b0;
  logic         grid_tlast = 1'b0;
  logic         grid_tready;
  logic [63:0]  res_tdata;
  logic         res_tvalid;
  logic         res_tlast;
  logic         res_tready = 1'b1;
  logic         ring_in_valid = 1'b0;
  logic [15:0]  ring_in_data = '0;
  logic         ring_out_valid;
  logic [15:0]  ring_out_data;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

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

  // 1.0 GHz core, 100 MHz ring
  always #0.5 clk = ~clk;

  initial begin
    #2.3;
    forever #5 ring_clk = ~ring_clk;
  end

  // errors and verdict
  int errors = 0;
  longint cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  function automatic void fail(string message);
    errors++;
    $display("[cycle %0d] error: %s", cycle, message);
  endfunction

  function automatic void verdict(string summary);
    $display("report spacing: %s", summary);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  endfunction

  // case files
  string        case_name = "spacing";
  string        case_folder = "tests/own_cases";
  logic [31:0]  meta [4];
  logic [127:0] grid [MAX_BEATS];
  logic [63:0]  expected [MAX_RESULT];
  logic [23:0]  writes [MAX_WRITES];
  int           grid_beats;
  int           result_beats;
  int           records;
  int           write_count;

  function automatic bit present(string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      return 1'b0;
    end
    $fclose(handle);
    return 1'b1;
  endfunction

  function automatic bit load_case();
    string stem;
    stem = {case_folder, "/", case_name};
    if (!present({stem, ".meta.hex"}) || !present({stem, ".cfg.hex"}) || !present({stem, ".grid.hex"}) || !present({stem, ".rec.hex"})) begin
      fail($sformatf("a file of case %s is missing under %s", case_name, case_folder));
      return 1'b0;
    end
    foreach (meta[i]) begin
      meta[i] = '0;
    end
    $readmemh({stem, ".meta.hex"}, meta);
    grid_beats = int'(meta[0]);
    result_beats = int'(meta[1]);
    records = int'(meta[2]);
    write_count = int'(meta[3]);
    if (grid_beats < 1 || grid_beats > MAX_BEATS || result_beats < 2 || result_beats > MAX_RESULT
        || records < 1 || write_count < 1 || write_count >= MAX_WRITES) begin
      fail($sformatf("case %s: meta.hex gives %0d grid beats, %0d result beats, %0d records and %0d writes",
                     case_name, grid_beats, result_beats, records, write_count));
      return 1'b0;
    end
    writes[write_count] = '0;
    $readmemh({stem, ".grid.hex"}, grid, 0, grid_beats - 1);
    $readmemh({stem, ".rec.hex"}, expected, 0, result_beats - 1);
    $readmemh({stem, ".cfg.hex"}, writes, 0, write_count);
    if (writes[write_count] != 24'hFFFFFF) begin
      fail($sformatf("case %s: cfg.hex is not closed by FFFFFF after %0d writes", case_name, write_count));
      return 1'b0;
    end
    return 1'b1;
  endfunction

  // ring words
  logic [16:0] ring_words [$];
  int          ring_next = 0;
  bit          ring_go = 1'b0;

  function automatic void queue_frame(logic [7:0] address, logic [15:0] data);
    ring_words.push_back({1'b1, 1'b1, 1'b0, NODE, address});
    ring_words.push_back({1'b1, data});
  endfunction

  always @(posedge ring_clk) begin
    if (ring_go && (ring_next < ring_words.size())) begin
      ring_in_valid <= ring_words[ring_next][16];
      ring_in_data <= ring_words[ring_next][15:0];
      ring_next <= ring_next + 1;
    end else begin
      ring_in_valid <= 1'b0;
      ring_in_data <= '0;
    end
  end

  // acknowledges on ring_out
  // Every frame is a write to this node, so one that comes back without its acknowledge was refused.
  // Until the ring reset ends, ring_out can carry the power-up contents of the forwarding registers.
  bit ring_data_next = 1'b0;
  int frames_acknowledged = 0;

  always @(posedge ring_clk) begin
    if (!ring_rst_n || !ring_out_valid) begin
      ring_data_next <= 1'b0;
    end else if (ring_data_next) begin
      ring_data_next <= 1'b0;
    end else begin
      ring_data_next <= 1'b1;
      if (ring_out_data[15] && (ring_out_data[13:8] == NODE)) begin
        if (ring_out_data[14]) begin
          frames_acknowledged <= frames_acknowledged + 1;
        end else begin
          fail($sformatf("ring write to register 0x%02h came back refused", ring_out_data[7:0]));
        end
      end
    end
  end

  // grid stream
  int grid_next = 0;
  int grid_taken = 0;
  bit grid_go = 1'b0;

  always @(posedge clk) begin
    if (grid_tvalid && grid_tready) begin
      grid_taken <= grid_taken + 1;
    end
    if (grid_go && (!grid_tvalid || grid_tready)) begin
      if (grid_next < grid_beats) begin
        grid_tvalid <= 1'b1;
        grid_tdata <= grid[grid_next];
        grid_tlast <= grid_next == grid_beats - 1;
        grid_next <= grid_next + 1;
      end else begin
        grid_tvalid <= 1'b0;
        grid_tlast <= 1'b0;
      end
    end
  end

  // result stream
  // The output register holds its power-up value until the synchronized core reset reaches it, so beats
  // count only once rst_n is high.
  int     beat_count = 0;
  int     record_count = 0;
  int     position = 0;
  longint record_start [$];
  longint spacing_max = 0;

  always @(posedge clk) begin
    logic [63:0] want;
    logic [63:0] mask;
    logic        want_last;
    longint      spacing;

    if (rst_n && res_tvalid && res_tready) begin
      if (beat_count >= result_beats) begin
        fail($sformatf("extra result beat %016h after the %0d expected", res_tdata, result_beats));
      end else begin
        want = expected[beat_count];
        want_last = (beat_count == result_beats - 1) || expected[beat_count + 1][63];
        mask = (position == 1) ? 64'hFFFF_FFFF_0000_0000 : '1;
        if ((res_tdata & mask) !== (want & mask)) begin
          fail($sformatf("record %0d beat %0d is %016h, expected %016h (mask %016h)",
                         record_count, position, res_tdata, want, mask));
        end
        if (res_tlast !== want_last) begin
          fail($sformatf("record %0d beat %0d has res_tlast %b", record_count, position, res_tlast));
        end

        // Spacing is taken between the first beats of two records as they leave the port.
        if (position == 0) begin
          record_start.push_back(cycle);
          if (record_start.size() > 1) begin
            spacing = cycle - record_start[record_start.size() - 2];
            if (spacing > spacing_max) begin
              spacing_max = spacing;
            end
            $display("[cycle %0d] record %0d (candidate %0d) starts %0d cycles after record %0d",
                     cycle, record_count, res_tdata[58:55], spacing, record_count - 1);
            if (spacing > SPACING_LIMIT) begin
              fail($sformatf("records %0d and %0d are %0d cycles apart, over %0d",
                             record_count - 1, record_count, spacing, SPACING_LIMIT));
            end
          end else begin
            $display("[cycle %0d] record 0 (candidate %0d) starts", cycle, res_tdata[58:55]);
          end
        end

        // cycle counts of beat 1
        if (position == 1) begin
          $display("[cycle %0d] record %0d counts %0d cycles of cancellation and %0d of detection",
                   cycle, record_count, res_tdata[31:16], res_tdata[15:0]);
          if (res_tdata[31:16] > CANCEL_LIMIT) begin
            fail($sformatf("record %0d: cancellation of %0d cycles", record_count, res_tdata[31:16]));
          end
          if (res_tdata[15:0] > DETECT_LIMIT) begin
            fail($sformatf("record %0d: detection of %0d cycles", record_count, res_tdata[15:0]));
          end
        end
      end

      beat_count <= beat_count + 1;
      if (res_tlast) begin
        position <= 0;
        record_count <= record_count + 1;
      end else begin
        position <= position + 1;
      end
    end
  end

  // watchdog
  initial begin
    repeat (WATCHDOG) @(posedge clk);
    fail($sformatf("watchdog: %0d of %0d result beats after %0d cycles", beat_count, result_beats, cycle));
    verdict("stopped by the watchdog");
  end

  // one occasion
  task automatic run_occasion();
    // Both resets for 10 ring cycles, and the core out of reset before the ring node takes a commit.
    repeat (10) @(posedge ring_clk);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (20) @(posedge clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;

    // configuration, commit and grid
    repeat (8) ring_words.push_back('0);
    for (int i = 0; i < write_count; i++) begin
      queue_frame(writes[i][23:16], writes[i][15:0]);
    end
    queue_frame(REG_COMMIT, 16'h0001);
    repeat (4) @(negedge ring_clk);
    ring_go = 1'b1;
    @(negedge clk);
    grid_go = 1'b1;

    // records, then a quiet spell to catch any extra beat
    wait (beat_count >= result_beats);
    repeat (QUIET_AFTER) @(posedge clk);
    @(negedge clk);

    if (grid_taken != grid_beats) begin
      fail($sformatf("ingest took %0d of %0d grid beats", grid_taken, grid_beats));
    end
    if (frames_acknowledged != write_count + 1) begin
      fail($sformatf("%0d of %0d ring frames acknowledged", frames_acknowledged, write_count + 1));
    end
    if (record_count != records || beat_count != result_beats) begin
      fail($sformatf("%0d records of %0d beats, expected %0d of %0d", record_count, beat_count, records, result_beats));
    end
  endtask

  initial begin
    string spacings;

    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("folder=%s", case_folder));
    if (!load_case()) begin
      verdict("case files unreadable");
    end else begin
      $display("case %s: %0d grid beats, %0d records of %0d beats, %0d register writes",
               case_name, grid_beats, records, result_beats, write_count);
      run_occasion();
      spacings = "";
      for (int k = 1; k < record_start.size(); k++) begin
        spacings = {spacings, (k > 1) ? ", " : "", $sformatf("%0d", record_start[k] - record_start[k - 1])};
      end
      verdict($sformatf("case %s, %0d records, spacings %s cycles (largest %0d, limit %0d)",
                        case_name, record_count, spacings, spacing_max, SPACING_LIMIT));
    end
  end

endmodule

// Self-checking top-level testbench of dulcimer_sic, one test per run (+test=NAME)
module dulcimer_sic_tb;

  // ring register map
  localparam logic [5:0]  NODE            = 6'd13;
  localparam logic [7:0]  REG_ID          = 8'h00;
  localparam logic [7:0]  REG_COMMIT      = 8'h01;
  localparam logic [7:0]  REG_STATUS      = 8'h02;
  localparam logic [7:0]  REG_SHAPE_M     = 8'h03;
  localparam logic [7:0]  REG_SHAPE_NSYM  = 8'h04;
  localparam logic [7:0]  REG_SLOT        = 8'h06;
  localparam logic [7:0]  REG_NCAND       = 8'h07;
  localparam logic [7:0]  REG_COMB        = 8'h0B;
  localparam logic [7:0]  REG_KOFF0       = 8'h0C;
  localparam logic [15:0] ID_VALUE        = 16'h51C1;

  localparam logic [15:0] STATUS_PENDING    = 16'h0001;
  localparam logic [15:0] STATUS_RUNNING    = 16'h0002;
  localparam logic [15:0] STATUS_CONFIGURED = 16'h0004;
  localparam logic [15:0] STATUS_ERRORS     = 16'h00F0;

  // cases in tests/cases
  localparam int WORKLOAD = 0;
  localparam int SMALL_A  = 1;
  localparam int SMALL_B  = 2;
  localparam int SMALL_C  = 3;
  localparam int TINY     = 4;
  localparam int SATURATE = 5;
  localparam int NOTAP    = 6;
  localparam int GAIN     = 7;
  localparam int CROWD_A  = 8;
  localparam int CROWD_B  = 9;
  localparam int CASES    = 10;

  localparam int MAX_BEATS  = 1024;
  localparam int MAX_RESULT = 128;
  localparam int MAX_WRITES = 128;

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
  logic         res_tready = 1'b0;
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

  // ---------------------------------------------------------------------------
  // Run control

  string       test_name = "";
  int          errors = 0;
  int unsigned random_state = 32'h2545_f491;
  longint      core_cycle = 0;
  longint      ring_cycle = 0;

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL [cycle %0d] %s", core_cycle, message);
    if (errors >= 25) begin
      $display("BENCH FAIL stopping after %0d errors", errors);
      $finish;
    end
  endfunction

  // A fatal error leaves the bench in no state to go on, so the run stops here.
  function automatic void fatal(string message);
    errors++;
    $display("BENCH FAIL [cycle %0d] %s", core_cycle, message);
    $finish;
  endfunction

  function automatic void note(string message);
    $display("[cycle %0d] %s", core_cycle, message);
  endfunction

  function automatic int unsigned random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_below(int bound);
    return int'(random_word() % int'(bound));
  endfunction

  // ---------------------------------------------------------------------------
  // Case files

  string        case_name [CASES] = '{"workload", "small_a", "small_b", "small_c", "tiny", "saturate", "notap", "gain",
                                      "crowd_a", "crowd_b"};
  logic [127:0] case_grid   [CASES][MAX_BEATS];
  logic [63:0]  case_result [CASES][MAX_RESULT];
  logic [23:0]  case_write  [CASES][MAX_WRITES];
  int           case_beats        [CASES];
  int           case_result_beats [CASES];
  int           case_records      [CASES];
  int           case_writes       [CASES];

  logic [127:0] load_grid   [MAX_BEATS];
  logic [63:0]  load_result [MAX_RESULT];
  logic [23:0]  load_write  [MAX_WRITES];
  logic [31:0]  load_meta   [4];

  function automatic bit file_present(string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      return 1'b0;
    end
    $fclose(handle);
    return 1'b1;
  endfunction

  function automatic void load_case(int index);
    string stem;
    int    beat;
    int    records;
    stem = {"tests/cases/", case_name[index]};
    foreach (load_meta[i]) begin
      load_meta[i] = '0;
    end
    if (!file_present({stem, ".meta.hex"}) || !file_present({stem, ".grid.hex"})
        || !file_present({stem, ".rec.hex"}) || !file_present({stem, ".cfg.hex"})) begin
      fatal($sformatf("case %s: a file is missing under tests/cases", case_name[index]));
    end
    $readmemh({stem, ".meta.hex"}, load_meta);
    case_beats[index] = int'(load_meta[0]);
    case_result_beats[index] = int'(load_meta[1]);
    case_records[index] = int'(load_meta[2]);
    case_writes[index] = int'(load_meta[3]);
    if (case_beats[index] < 1 || case_beats[index] > MAX_BEATS || case_result_beats[index] > MAX_RESULT
        || case_writes[index] >= MAX_WRITES) begin
      fatal($sformatf("case %s: counts out of range in the meta file", case_name[index]));
    end

    $readmemh({stem, ".grid.hex"}, load_grid, 0, case_beats[index] - 1);
    $readmemh({stem, ".cfg.hex"}, load_write, 0, case_writes[index]);
    if (case_result_beats[index] > 0) begin
      $readmemh({stem, ".rec.hex"}, load_result, 0, case_result_beats[index] - 1);
    end
    for (int i = 0; i < case_beats[index]; i++) begin
      case_grid[index][i] = load_grid[i];
    end
    for (int i = 0; i < case_result_beats[index]; i++) begin
      case_result[index][i] = load_result[i];
    end
    for (int i = 0; i <= case_writes[index]; i++) begin
      case_write[index][i] = load_write[i];
    end
    if (case_write[index][case_writes[index]] != 24'hFFFFFF) begin
      fatal($sformatf("case %s: register writes do not end with FFFFFF", case_name[index]));
    end

    // record boundaries follow from the tap counts
    beat = 0;
    records = 0;
    while (beat < case_result_beats[index]) begin
      if (!case_result[index][beat][63]) begin
        fatal($sformatf("case %s: expected beat %0d is not a record start", case_name[index], beat));
      end
      beat += 2 + int'(case_result[index][beat][42:40]);
      records++;
    end
    if (beat != case_result_beats[index] || records != case_records[index]) begin
      fatal($sformatf("case %s: records do not add up to the meta counts", case_name[index]));
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Clocks

  real core_half_ns = 0.5;

  initial begin
    real period_ns;
    period_ns = 1.0;
    void'($value$plusargs("period_ns=%f", period_ns));
    core_half_ns = period_ns / 2.0;
    forever begin
      #(core_half_ns * 1ns);
      clk = ~clk;
    end
  end

  // The ring clock is offset so that its edges never meet those of clk.
  initial begin
    #(2.3ns);
    forever begin
      #(5ns);
      ring_clk = ~ring_clk;
    end
  end

  // ---------------------------------------------------------------------------
  // Core ports: sampling on the rising edge, driving on the falling edge

  typedef struct {
    logic [63:0] data;
    logic [63:0] mask;
    logic        last;
    int          serial;
    int          index;
    int          occasion;
    bit          cancel_before;
  } expected_beat_t;

  typedef struct {
    logic [127:0] data;
    logic         last;
  } grid_beat_t;

  localparam int READY_ALWAYS  = 0;
  localparam int READY_RANDOM  = 1;
  localparam int READY_TOGGLE  = 2;
  localparam int READY_BUDGET  = 3;

  int             core_low_run = 0;
  int             core_since_low = 1000;
  int             core_last_low_run = 0;
  bit             core_blocked = 1'b0;
  bit             core_reset_acted = 1'b0;
  bit             grid_fire = 1'b0;

  expected_beat_t expected_beats [$];
  bit             need_record_start = 1'b0;
  int             next_serial = 0;
  int             records_complete = 0;
  int             result_beats_seen = 0;
  int             occasion_next = 0;
  longint         record_start [int];
  logic [31:0]    record_figures [int];
  int             record_taps [int];

  grid_beat_t     grid_queue [$];
  int             grid_gap_percent = 0;
  int             grid_pushed = 0;
  int             grid_accepted = 0;
  longint         grid_accept_cycle [$];

  int             ready_mode = READY_ALWAYS;
  int             ready_percent = 50;
  int             ready_budget = 0;
  int             ready_stall = 0;

  function automatic void flush_results();
    expected_beats.delete();
    need_record_start = 1'b1;
    records_complete = next_serial;
    occasion_next = 0;
  endfunction

  function automatic void check_result_beat(logic [63:0] data, logic last);
    expected_beat_t beat;
    result_beats_seen++;
    if (need_record_start) begin
      if (!data[63]) begin
        fail($sformatf("first result beat after a core reset has no record start: %h", data));
      end
      need_record_start = 1'b0;
    end
    if (expected_beats.size() == 0) begin
      fail($sformatf("unexpected result beat %h last %b", data, last));
      return;
    end
    beat = expected_beats.pop_front();
    if ((((data ^ beat.data) & beat.mask) != 64'd0) || (last !== beat.last)) begin
      fail($sformatf("occasion %0d record %0d beat %0d: got %h last %b, expected %h last %b",
                     beat.occasion, beat.serial, beat.index, data, last, beat.data, beat.last));
    end
    if (beat.index == 0) begin
      record_start[beat.serial] = core_cycle;
      record_taps[beat.serial] = int'(beat.data[42:40]);
    end
    if (beat.index == 1) begin
      record_figures[beat.serial] = data[31:0];
      if (data[15:0] == 16'd0) begin
        fail($sformatf("record %0d reports a detection of 0 cycles", beat.serial));
      end
      if ((data[31:16] != 16'd0) != beat.cancel_before) begin
        fail($sformatf("record %0d reports %0d cancellation cycles, expected %s", beat.serial, data[31:16],
                       beat.cancel_before ? "a cancellation" : "none"));
      end
    end
    if (beat.last) begin
      records_complete = beat.serial + 1;
    end
  endfunction

  always @(posedge clk) begin
    core_cycle++;
    if (!rst_n) begin
      core_low_run++;
      core_since_low = 0;
      core_last_low_run = core_low_run;
    end else begin
      core_low_run = 0;
      core_since_low++;
    end

    // The block may see a reset three cycles late and raise its handshakes from the fourth cycle after release.
    core_blocked = (!rst_n && core_low_run >= 4) || (rst_n && core_since_low <= 4 && core_last_low_run >= 4);
    if (!rst_n && core_low_run == 4) begin
      flush_results();
    end
    if (core_blocked && (grid_tready !== 1'b0 || res_tvalid !== 1'b0)) begin
      fail($sformatf("handshake high during core reset: grid_tready %b res_tvalid %b", grid_tready, res_tvalid));
    end

    core_reset_acted = core_reset_acted || core_blocked;
    grid_fire = grid_tvalid && grid_tready;
    if (res_tvalid && res_tready && core_reset_acted) begin
      check_result_beat(res_tdata, res_tlast);
    end
  end

  // grid driver
  always @(negedge clk) begin
    if (grid_fire) begin
      grid_fire = 1'b0;
      grid_accepted++;
      grid_accept_cycle.push_back(core_cycle);
      void'(grid_queue.pop_front());
      grid_tvalid = 1'b0;
    end
    if (!grid_tvalid) begin
      if (grid_queue.size() > 0 && random_below(100) >= grid_gap_percent) begin
        grid_tvalid = 1'b1;
        grid_tdata = grid_queue[0].data;
        grid_tlast = grid_queue[0].last;
      end else begin
        grid_tdata = {random_word(), random_word(), random_word(), random_word()};
        grid_tlast = random_word() % 2 == 0;
      end
    end
  end

  // result ready driver
  always @(negedge clk) begin
    case (ready_mode)
      READY_RANDOM: begin
        if (ready_stall > 0) begin
          ready_stall--;
          res_tready = 1'b0;
        end else if (random_below(1000) < 5) begin
          ready_stall = random_below(300);
          res_tready = 1'b0;
        end else begin
          res_tready = random_below(100) < ready_percent;
        end
      end
      READY_TOGGLE: res_tready = !res_tready;
      READY_BUDGET: res_tready = result_beats_seen < ready_budget;
      default: res_tready = 1'b1;
    endcase
  end

  // ---------------------------------------------------------------------------
  // Register ring: driving on the falling edge, checking every word on the rising edge

  typedef struct {
    logic        valid;
    logic [15:0] data;
    int          tag;
    int          action;
  } ring_word_t;

  typedef struct {
    logic        valid;
    logic [15:0] data;
    int          tag;
    longint      index;
    int          role;
    bit          blocked;
    int          idle_state;
    int          since_low;
    bit          clear_after;
  } ring_entry_t;

  localparam int ACTION_NONE    = 0;
  localparam int ACTION_RESET   = 1;
  localparam int ACTION_RELEASE = 2;

  localparam int ROLE_IDLE   = 0;
  localparam int ROLE_HEADER = 1;
  localparam int ROLE_DATA   = 2;

  localparam int IDLE_NONE  = 0;
  localparam int IDLE_MAYBE = 1;
  localparam int IDLE_SURE  = 2;

  localparam int MUST_NOT = 0;
  localparam int EITHER   = 1;
  localparam int MUST     = 2;

  ring_word_t  ring_queue [$];
  ring_entry_t ring_history [$];
  int          ring_tag_next = 0;
  int          ring_tag_driven = -1;
  bit          ring_chatter = 1'b0;
  longint      ring_drive_core_cycle [int];
  bit          ring_done [int];
  bit          ring_acked [int];
  logic [15:0] ring_value [int];
  longint      ring_data_edge [int];

  int          ring_low_run = 0;
  int          ring_since_low = 1000;
  int          ring_last_low_run = 0;
  bit          ring_expect_data = 1'b0;
  int          ring_idle_state = IDLE_NONE;
  bit          ring_was_blocked = 1'b0;

  // bench copy of the node's registers
  logic [15:0] shadow [256];
  bit          commit_active = 1'b0;
  longint      commit_busy_until = -1;
  logic [15:0] frame_header = '0;
  bit          frame_executed = 1'b0;

  function automatic int register_mask(logic [7:0] address);
    if (address >= 8'h20 && address < 8'h60) begin
      case (address[1:0])
        2'd0: return 32'h0FFF;
        2'd1: return 32'hFFFF;
        2'd2: return 32'hFFFF;
        default: return -1;
      endcase
    end
    case (address)
      8'h00: return 32'hFFFF;
      8'h01: return 32'h0001;
      8'h02: return 32'hFFF7;
      8'h03: return 32'h1FFF;
      8'h04: return 32'h000F;
      8'h05: return 32'h07FF;
      8'h06: return 32'h0FFF;
      8'h07: return 32'h001F;
      8'h08: return 32'hFFFF;
      8'h09: return 32'hFFFF;
      8'h0A: return 32'hFFFF;
      8'h0B: return 32'h000F;
      8'h0C: return 32'hFFFF;
      8'h0D: return 32'hFFFF;
      8'h0E: return 32'hFFFF;
      default: return -1;
    endcase
  endfunction

  function automatic bit config_register(logic [7:0] address);
    return register_mask(address) >= 0 && address > REG_STATUS;
  endfunction

  function automatic int frame_decision(ring_entry_t header, ring_entry_t data);
    logic [7:0] address;
    bit         write;
    bit         guarded;
    address = header.data[7:0];
    write = header.data[15];
    guarded = write && (config_register(address) || address == REG_COMMIT);
    if (register_mask(address) < 0 || (write && (address == REG_ID || address == REG_STATUS))) begin
      return MUST_NOT;
    end
    if (data.role != ROLE_DATA || header.blocked || data.blocked || header.idle_state == IDLE_NONE) begin
      return MUST_NOT;
    end
    if (guarded && commit_active && header.index <= commit_busy_until) begin
      return MUST_NOT;
    end
    if (data.since_low >= 6 && header.idle_state == IDLE_SURE && !(guarded && commit_active)) begin
      return MUST;
    end
    return EITHER;
  endfunction

  function automatic void shadow_clear();
    foreach (shadow[i]) begin
      shadow[i] = '0;
    end
    commit_active = 1'b1;
    commit_busy_until = -1;
  endfunction

  function automatic void check_ring_word(ring_entry_t word, ring_entry_t following, logic out_valid, logic [15:0] out_data);
    logic [7:0]  address;
    logic [15:0] expected;
    int          decision;
    if (out_valid !== word.valid) begin
      fail($sformatf("ring word %0d: valid %b came out as %b", word.index, word.valid, out_valid));
    end
    if (word.role == ROLE_HEADER) begin
      frame_header = word.data;
      frame_executed = 1'b0;
      if (word.data[13:8] != NODE || word.data[14]) begin
        if (out_data !== word.data) begin
          fail($sformatf("ring header %h for another node came out as %h", word.data, out_data));
        end
      end else begin
        decision = frame_decision(word, following);
        if ((out_data & 16'hBFFF) !== (word.data & 16'hBFFF)) begin
          fail($sformatf("ring header %h came out as %h", word.data, out_data));
        end
        frame_executed = out_data[14];
        if (decision == MUST && !frame_executed) begin
          fail($sformatf("ring frame %h refused, expected it executed (word %0d)", word.data, word.index));
        end
        if (decision == MUST_NOT && frame_executed) begin
          fail($sformatf("ring frame %h executed, expected it refused (word %0d, %0d cycles after ring_rst_n was low, idle state %0d)",
                         word.data, word.index, following.since_low, word.idle_state));
        end
      end
    end

    if (word.role == ROLE_DATA) begin
      address = frame_header[7:0];
      if (!frame_executed || frame_header[15]) begin
        if (out_data !== word.data) begin
          fail($sformatf("ring data word %h of frame %h came out as %h", word.data, frame_header, out_data));
        end
      end
      if (frame_executed && frame_header[15]) begin
        if (address == REG_COMMIT) begin
          if (word.data[0]) begin
            commit_active = 1'b1;
            commit_busy_until = word.index + 1;
          end
        end else begin
          shadow[address] = word.data & 16'(register_mask(address));
        end
      end
      if (frame_executed && !frame_header[15]) begin
        case (address)
          REG_ID: begin
            if (out_data !== ID_VALUE) begin
              fail($sformatf("ID read %h", out_data));
            end
          end
          REG_COMMIT: begin
            if (out_data[15:1] != 15'd0) begin
              fail($sformatf("COMMIT read %h has unused bits set", out_data));
            end
            if (!commit_active && out_data[0]) begin
              fail("COMMIT reads 1 with no commit started");
            end
            if (commit_active && word.index - 1 <= commit_busy_until && !out_data[0]) begin
              fail("COMMIT reads 0 right after the commit was written");
            end
            if (!out_data[0]) begin
              commit_active = 1'b0;
            end
          end
          REG_STATUS: begin
            if (out_data[3]) begin
              fail($sformatf("STATUS read %h has bit 3 set", out_data));
            end
          end
          default: begin
            expected = shadow[address];
            if (out_data !== expected) begin
              fail($sformatf("register %h read %h, expected %h", address, out_data, expected));
            end
          end
        endcase
      end
      if (word.tag >= 0) begin
        ring_acked[word.tag] = frame_executed;
        ring_value[word.tag] = out_data;
        ring_data_edge[word.tag] = word.index;
        ring_done[word.tag] = 1'b1;
      end
    end
    if (word.clear_after) begin
      shadow_clear();
    end
  endfunction

  function automatic void queue_chatter();
    int          choice;
    logic [5:0]  node;
    logic [7:0]  address;
    choice = random_below(4);
    node = 6'(random_below(64));
    if (node == NODE) begin
      node = 6'd14;
    end
    address = 8'h03 + 8'(random_below(12));
    case (choice)
      0: begin
        ring_queue.push_back('{1'b1, {random_word() % 2 == 0, random_word() % 2 == 0, node, 8'(random_word())}, -1, ACTION_NONE});
        ring_queue.push_back('{1'b1, 16'(random_word()), -1, ACTION_NONE});
      end
      1: begin
        ring_queue.push_back('{1'b1, {2'b00, NODE, address}, -1, ACTION_NONE});
        ring_queue.push_back('{1'b1, 16'(random_word()), -1, ACTION_NONE});
      end
      2: begin
        ring_queue.push_back('{1'b1, {2'b00, NODE, REG_ID}, -1, ACTION_NONE});
        ring_queue.push_back('{1'b1, 16'(random_word()), -1, ACTION_NONE});
      end
      default: begin
        ring_queue.push_back('{1'b1, {2'b00, NODE, REG_STATUS}, -1, ACTION_NONE});
        ring_queue.push_back('{1'b1, 16'(random_word()), -1, ACTION_NONE});
      end
    endcase
  endfunction

  always @(negedge ring_clk) begin
    ring_word_t word;
    if (ring_queue.size() == 0 && ring_chatter) begin
      queue_chatter();
    end
    if (ring_queue.size() > 0) begin
      word = ring_queue.pop_front();
    end else begin
      word = '{1'b0, 16'(random_word()), -1, ACTION_NONE};
    end
    ring_in_valid = word.valid;
    ring_in_data = word.data;
    ring_tag_driven = word.tag;
    if (word.tag >= 0 && !ring_drive_core_cycle.exists(word.tag)) begin
      ring_drive_core_cycle[word.tag] = core_cycle;
    end
    if (word.action == ACTION_RESET) begin
      ring_rst_n = 1'b0;
    end
    if (word.action == ACTION_RELEASE) begin
      ring_rst_n = 1'b1;
    end
  end

  always @(posedge ring_clk) begin
    ring_entry_t entry;
    ring_entry_t sent;
    ring_cycle++;
    if (!ring_rst_n) begin
      ring_low_run++;
      ring_since_low = 0;
      ring_last_low_run = ring_low_run;
    end else begin
      ring_low_run = 0;
      ring_since_low++;
    end

    entry.valid = ring_in_valid;
    entry.data = ring_in_data;
    entry.tag = ring_tag_driven;
    entry.index = ring_cycle;
    entry.blocked = (!ring_rst_n && ring_low_run >= 4) || (ring_rst_n && ring_since_low <= 4 && ring_last_low_run >= 4);
    entry.since_low = ring_since_low;
    entry.clear_after = entry.blocked && !ring_was_blocked;
    ring_was_blocked = entry.blocked;

    // Idle cycles count only once the node is surely in reset, since it may see the reset three cycles late.
    if (entry.clear_after) begin
      ring_idle_state = IDLE_NONE;
    end
    entry.idle_state = ring_idle_state;
    if (!ring_in_valid) begin
      entry.role = ROLE_IDLE;
      ring_expect_data = 1'b0;
      if (ring_rst_n && ring_since_low >= 5) begin
        ring_idle_state = IDLE_SURE;
      end else if (ring_idle_state == IDLE_NONE) begin
        ring_idle_state = IDLE_MAYBE;
      end
    end else if (ring_expect_data) begin
      entry.role = ROLE_DATA;
      ring_expect_data = 1'b0;
    end else begin
      entry.role = ROLE_HEADER;
      ring_expect_data = 1'b1;
    end
    ring_history.push_back(entry);

    // every word leaves exactly two ring_clk cycles after it entered
    if (ring_history.size() == 3) begin
      sent = ring_history.pop_front();
      check_ring_word(sent, ring_history[0], ring_out_valid, ring_out_data);
    end
  end

  // ---------------------------------------------------------------------------
  // Ring transactions

  function automatic int queue_frame(bit write, logic [7:0] address, logic [15:0] data);
    int tag;
    tag = ring_tag_next++;
    ring_queue.push_back('{1'b1, {write, 1'b0, NODE, address}, tag, ACTION_NONE});
    ring_queue.push_back('{1'b1, data, tag, ACTION_NONE});
    return tag;
  endfunction

  function automatic void queue_foreign_frame();
    logic [5:0] node;
    node = 6'(random_below(64));
    if (node == NODE) begin
      node = 6'd12;
    end
    ring_queue.push_back('{1'b1, {random_word() % 2 == 0, random_word() % 2 == 0, node, 8'(random_word())}, -1, ACTION_NONE});
    ring_queue.push_back('{1'b1, 16'(random_word()), -1, ACTION_NONE});
  endfunction

  function automatic void queue_idle(int cycles, int action);
    for (int i = 0; i < cycles; i++) begin
      ring_queue.push_back('{1'b0, 16'(random_word()), -1, i == 0 ? action : ACTION_NONE});
    end
  endfunction

  task automatic ring_wait(int tag);
    longint deadline;
    deadline = ring_cycle + 2000;
    while (!ring_done.exists(tag)) begin
      if (ring_cycle > deadline) begin
        fatal($sformatf("ring frame %0d never came back", tag));
      end
      @(negedge ring_clk);
    end
  endtask

  task automatic ring_read(logic [7:0] address, output logic [15:0] value, output bit acked);
    int tag;
    tag = queue_frame(1'b0, address, 16'(random_word()));
    ring_wait(tag);
    value = ring_value[tag];
    acked = ring_acked[tag];
  endtask

  task automatic ring_write(logic [7:0] address, logic [15:0] value, output bit acked);
    int tag;
    tag = queue_frame(1'b1, address, value);
    ring_wait(tag);
    acked = ring_acked[tag];
  endtask

  task automatic read_status(output logic [15:0] value);
    bit acked;
    ring_read(REG_STATUS, value, acked);
    if (!acked) begin
      fail("STATUS read refused");
    end
  endtask

  // STATUS once no occasion runs and the refresh has caught up
  task automatic read_settled_status(output logic [15:0] value);
    wait_status(STATUS_RUNNING, 16'h0000, 200, "occasion end");
    repeat (40) @(negedge ring_clk);
    read_status(value);
  endtask

  task automatic wait_status(logic [15:0] mask, logic [15:0] value, int timeout, string what);
    logic [15:0] status;
    longint      deadline;
    deadline = ring_cycle + timeout;
    forever begin
      read_status(status);
      if ((status & mask) == value) begin
        return;
      end
      if (ring_cycle > deadline) begin
        fail($sformatf("%s: STATUS %h, expected %h under mask %h", what, status, value, mask));
        return;
      end
      repeat (2) @(negedge ring_clk);
    end
  endtask

  // Writes every configuration register whose copy differs from the case, so the shadow ends up as after a ring reset plus the case's writes.
  task automatic write_shadow(int c);
    logic [15:0] target [256];
    bit          listed [256];
    int          tags [$];
    int          mask;
    logic [7:0]  address;
    foreach (target[i]) begin
      target[i] = '0;
      listed[i] = 1'b0;
    end
    for (int i = 0; i < case_writes[c]; i++) begin
      address = case_write[c][i][23:16];
      mask = register_mask(address);
      if (!config_register(address)) begin
        fatal($sformatf("case %s writes register %h, which is no configuration register", case_name[c], address));
      end
      target[address] = case_write[c][i][15:0] & 16'(mask);
      listed[address] = 1'b1;
    end
    for (int i = 3; i < 256; i++) begin
      if (config_register(8'(i)) && (listed[i] || shadow[i] != target[i])) begin
        tags.push_back(queue_frame(1'b1, 8'(i), target[i]));
      end
    end
    foreach (tags[i]) begin
      ring_wait(tags[i]);
      if (!ring_acked[tags[i]]) begin
        fail($sformatf("configuration write for case %s refused", case_name[c]));
      end
    end
  endtask

  task automatic write_register(logic [7:0] address, logic [15:0] value);
    bit acked;
    ring_write(address, value, acked);
    if (!acked) begin
      fail($sformatf("write of %h to register %h refused", value, address));
    end
  endtask

  longint commit_done_edge = 0;

  task automatic wait_commit_done();
    int tag;
    for (int poll = 0; poll < 200; poll++) begin
      tag = queue_frame(1'b0, REG_COMMIT, 16'(random_word()));
      ring_wait(tag);
      if (ring_acked[tag] && !ring_value[tag][0]) begin
        commit_done_edge = ring_data_edge[tag];
        return;
      end
    end
    fatal("COMMIT bit 0 never cleared");
  endtask

  task automatic commit_shadow();
    write_register(REG_COMMIT, 16'h0001);
    wait_commit_done();
  endtask

  // ---------------------------------------------------------------------------
  // Grids and occasions

  function automatic void queue_beat(logic [127:0] data, logic last);
    grid_queue.push_back('{data, last});
    grid_pushed++;
  endfunction

  function automatic void queue_grid(int c);
    for (int i = 0; i < case_beats[c]; i++) begin
      queue_beat(case_grid[c][i], i == case_beats[c] - 1);
    end
  endfunction

  task automatic wait_grid_sent(int timeout, string what);
    longint deadline;
    deadline = core_cycle + timeout;
    while (grid_queue.size() > 0) begin
      if (core_cycle > deadline) begin
        fatal($sformatf("%s: grid not taken within %0d cycles", what, timeout));
      end
      @(negedge clk);
    end
  endtask

  // Expected records of case c as occasion number occasion; returns the serial number of its first record.
  function automatic int expect_case_as(int c, int occasion);
    expected_beat_t beat;
    int             first;
    int             position;
    int             taps;
    bit             previous_taps;
    first = next_serial;
    position = 0;
    previous_taps = 1'b0;
    for (int record = 0; record < case_records[c]; record++) begin
      taps = int'(case_result[c][position][42:40]);
      for (int i = 0; i < 2 + taps; i++) begin
        beat.data = case_result[c][position + i];
        if (i == 0) begin
          beat.data[39:32] = 8'(occasion);
        end
        beat.mask = (i == 1) ? 64'hFFFF_FFFF_0000_0000 : 64'hFFFF_FFFF_FFFF_FFFF;
        beat.last = (i == 1 + taps);
        beat.serial = next_serial;
        beat.index = i;
        beat.occasion = occasion;
        beat.cancel_before = record > 0 && previous_taps;
        expected_beats.push_back(beat);
      end
      previous_taps = taps > 0;
      position += 2 + taps;
      next_serial++;
    end
    return first;
  endfunction

  function automatic int expect_case(int c);
    int first;
    first = expect_case_as(c, occasion_next);
    occasion_next++;
    return first;
  endfunction

  task automatic wait_records(int timeout, string what);
    longint deadline;
    deadline = core_cycle + timeout;
    while (records_complete < next_serial) begin
      if (core_cycle > deadline) begin
        fatal($sformatf("%s: %0d of %0d records after %0d cycles", what, records_complete, next_serial, timeout));
      end
      @(negedge clk);
    end
  endtask

  // Waits while nothing may come out, which the scoreboard checks beat by beat.
  task automatic wait_quiet(int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic play_case(int c, int timeout);
    write_shadow(c);
    commit_shadow();
    void'(expect_case(c));
    queue_grid(c);
    wait_grid_sent(timeout, case_name[c]);
    wait_records(timeout, case_name[c]);
  endtask

  task automatic core_reset(int cycles);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (cycles) @(negedge clk);
    rst_n = 1'b1;
  endtask

  // Both resets from power-up, each released after its own length.
  task automatic start_up(int core_cycles, int ring_cycles);
    fork
      begin
        repeat (core_cycles) @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        queue_idle(ring_cycles, ACTION_NONE);
        queue_idle(1, ACTION_RELEASE);
        queue_idle(6, ACTION_NONE);
        while (ring_queue.size() > 0) begin
          @(negedge ring_clk);
        end
      end
    join
    repeat (8) @(negedge clk);
  endtask

  // ---------------------------------------------------------------------------
  // Common steps of the tests

  longint ref_start  [CASES][16];
  logic [31:0] ref_figure [CASES][16];
  int     sweep_offset [2][256];
  int     sweep_count [2];

  task automatic core_reset_now(int cycles);
    rst_n = 1'b0;
    repeat (cycles) @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic wait_record_started(int serial, int timeout, string what);
    longint deadline;
    deadline = core_cycle + timeout;
    while (!record_start.exists(serial)) begin
      if (core_cycle > deadline) begin
        fatal($sformatf("%s: record %0d did not start within %0d cycles", what, serial, timeout));
      end
      @(negedge clk);
    end
  endtask

  task automatic wait_ring_idle();
    while (ring_queue.size() > 0) begin
      @(negedge ring_clk);
    end
    repeat (3) @(negedge ring_clk);
  endtask

  function automatic logic [15:0] status_word(int occasions, int grid_errors, bit configured, bit running, bit pending);
    return {8'(occasions), 4'(grid_errors), 1'b0, configured, running, pending};
  endfunction

  // A grid that the occasion check must reject: it takes an occasion number, counts a grid error and consumes the pending set.
  task automatic expect_rejection(int errors_before, string what);
    occasion_next++;
    wait_status(STATUS_ERRORS | STATUS_PENDING | STATUS_RUNNING, status_word(0, errors_before + 1, 1'b0, 1'b0, 1'b0), 120, what);
  endtask

  task automatic grid_errors_now(output int count);
    logic [15:0] status;
    read_status(status);
    count = int'(status[7:4]);
  endtask

  // The beats that a core reset left in the first half form a grid of their own, which case c's configuration then judges.
  task automatic settle_tail(int c, int tail, string what);
    int errors_before;
    if (tail == 0) begin
      return;
    end
    grid_errors_now(errors_before);
    write_shadow(c);
    if (tail == case_beats[c]) begin
      void'(expect_case(c));
      commit_shadow();
      wait_records(400000, {what, ": tail that matches the shape"});
    end else begin
      commit_shadow();
      expect_rejection(errors_before, {what, ": tail of a cut grid"});
    end
  endtask

  // After a reset met a commit, the commit must have been copied whole or not at all.
  task automatic settle_commit(int c, string what);
    logic [15:0] status;
    wait_commit_done();
    repeat (40) @(negedge ring_clk);
    read_status(status);
    if (status[0] != status[2]) begin
      fail($sformatf("%s: STATUS %h, pending and configured disagree", what, status));
    end
    if (status[0]) begin
      void'(expect_case(c));
      queue_grid(c);
      wait_grid_sent(20000, what);
      wait_records(400000, {what, ": commit copied"});
    end else begin
      queue_grid(c);
      wait_grid_sent(20000, what);
      wait_quiet(600);
      write_shadow(c);
      void'(expect_case(c));
      commit_shadow();
      wait_records(400000, {what, ": commit repeated"});
    end
  endtask

  task automatic measure_case(int c);
    int     first;
    longint last;
    write_shadow(c);
    commit_shadow();
    first = expect_case(c);
    queue_grid(c);
    wait_grid_sent(20000, case_name[c]);
    last = grid_accept_cycle[grid_accepted - 1];
    wait_records(400000, case_name[c]);
    for (int k = 0; k < case_records[c]; k++) begin
      ref_start[c][k] = record_start[first + k] - last;
      ref_figure[c][k] = record_figures[first + k];
      note($sformatf("%s record %0d: %0d cycles after the grid, cancellation %0d, detection %0d cycles", case_name[c], k,
                     ref_start[c][k], ref_figure[c][k][31:16], ref_figure[c][k][15:0]));
    end
  endtask

  // A core reset leaves nothing of the occasion that it cut, so a case played after it with res_tready high
  // reports the cycle counts of its reference play.
  function automatic void check_figures(int c, int first, int records, string what);
    for (int k = 0; k < records; k++) begin
      if (!record_figures.exists(first + k)) begin
        fail($sformatf("%s: record %0d of %s never reported its cycle counts", what, k, case_name[c]));
      end else if (record_figures[first + k] != ref_figure[c][k]) begin
        fail($sformatf("%s: record %0d reports %0d cancellation and %0d detection cycles, the reference play %0d and %0d",
                       what, k, record_figures[first + k][31:16], record_figures[first + k][15:0],
                       ref_figure[c][k][31:16], ref_figure[c][k][15:0]));
      end
    end
  endfunction

  task automatic play_checked(int c, string what);
    int first;
    first = next_serial;
    play_case(c, 200000);
    check_figures(c, first, case_records[c], what);
  endtask

  function automatic void add_offset(int slot, int offset, int earliest);
    if (offset >= earliest && sweep_count[slot] < 256) begin
      sweep_offset[slot][sweep_count[slot]] = offset;
      sweep_count[slot]++;
    end
  endfunction

  // Commit times after the grid's last beat that cover first pass, ranking and report, every cancellation and redetection.
  // The fine windows open 25 cycles early because the copy lands about two ring_clk cycles after the COMMIT frame is queued.
  function automatic void plan_sweep(int slot, int c);
    int     records;
    longint bound;
    int     earliest;
    int     stop;
    int     detect;
    int     cancel;
    int     report;
    records = case_records[c];
    bound = ref_start[c][0] - longint'(records) * longint'(ref_figure[c][0][15:0]);
    earliest = bound < 0 ? 1 : int'(bound) + 1;
    stop = int'(ref_start[c][records - 1]) + 20;
    sweep_count[slot] = 0;
    for (int offset = earliest; offset < stop; offset += 60) begin
      add_offset(slot, offset, earliest);
    end
    report = int'(ref_start[c][0]);
    for (int offset = report - 45; offset <= report + 15; offset += 10) begin
      add_offset(slot, offset, earliest);
    end
    for (int k = 1; k < records; k++) begin
      detect = int'(ref_figure[c][k][15:0]);
      cancel = int'(ref_figure[c][k][31:16]);
      report = int'(ref_start[c][k]);
      if (cancel > 0) begin
        for (int offset = report - detect - cancel - 45; offset <= report - detect + 15; offset += 10) begin
          add_offset(slot, offset, earliest);
        end
      end
    end
  endfunction

  // ---------------------------------------------------------------------------
  // workload: sustained full-size occasions, ping-pong halves and the cycle figures

  task automatic test_workload();
    int          first [2];
    int          records;
    int          third;
    int          serial;
    longint      last_beat;
    longint      spacing;
    longint      detect;
    longint      cancel;
    longint      detect_max;
    longint      cancel_max;
    longint      sum_max;
    longint      spacing_max;

    records = case_records[WORKLOAD];
    ready_mode = READY_ALWAYS;
    write_shadow(WORKLOAD);
    commit_shadow();
    first[0] = expect_case(WORKLOAD);
    queue_grid(WORKLOAD);
    wait_grid_sent(5000, "first workload grid");
    last_beat = grid_accept_cycle[grid_accepted - 1];

    // next grid into the other half
    commit_shadow();
    first[1] = expect_case(WORKLOAD);
    queue_grid(WORKLOAD);
    wait_grid_sent(5000, "second workload grid");
    if (record_start.exists(first[0])) begin
      fail("second grid was not taken before the first occasion reported");
    end

    // a third grid waits until the first occasion releases its half
    third = grid_pushed;
    queue_grid(WORKLOAD);
    wait_records(1200000, "workload occasions");
    wait_grid_sent(5000, "third workload grid");
    if (grid_accept_cycle[third] <= record_start[first[0] + records - 2]) begin
      fail($sformatf("third grid taken in cycle %0d while both halves were in use", grid_accept_cycle[third]));
    end

    // counts reported in beat 1 against what the ports show
    detect = longint'(record_figures[first[0]][15:0]);
    note($sformatf("first record %0d cycles after the last grid beat, first-pass detection %0d cycles",
                   record_start[first[0]] - last_beat, detect));
    if (record_start[first[0]] - last_beat < longint'(records) * detect) begin
      fail($sformatf("first record %0d cycles after the grid, less than %0d first-pass detections of %0d cycles",
                     record_start[first[0]] - last_beat, records, detect));
    end
    detect_max = 0;
    cancel_max = 0;
    sum_max = 0;
    spacing_max = 0;
    for (int occasion = 0; occasion < 2; occasion++) begin
      for (int k = 0; k < records; k++) begin
        serial = first[occasion] + k;
        detect = longint'(record_figures[serial][15:0]);
        cancel = longint'(record_figures[serial][31:16]);
        if (detect > detect_max) begin
          detect_max = detect;
        end
        if (cancel > cancel_max) begin
          cancel_max = cancel;
        end
        if (detect + cancel > sum_max) begin
          sum_max = detect + cancel;
        end
        // A redetection may start once the cancellation has issued its last read, so the two counts overlap by up to the 6-cycle write-back.
        if (k > 0) begin
          spacing = record_start[serial] - record_start[serial - 1];
          if (spacing + 6 < cancel + detect) begin
            fail($sformatf("records %0d and %0d are %0d cycles apart, but report %0d + %0d cycles", serial - 1, serial,
                           spacing, cancel, detect));
          end
          if (spacing > spacing_max) begin
            spacing_max = spacing;
          end
        end
      end
    end
    // The pair figure is the time between two reports at the port, which takes in everything that the
    // cancellation and the redetection wait for, not only the spans that beat 1 counts.
    note($sformatf("largest cancellation plus redetection as counted in beat 1: %0d cycles", sum_max));
    $display("FIGURE detect_cycles %0d", detect_max);
    $display("FIGURE cancel_cycles %0d", cancel_max);
    $display("FIGURE cancel_redetect_cycles %0d", spacing_max);
  endtask

  // ---------------------------------------------------------------------------
  // stalls: random back-pressure and grid gaps

  task automatic test_stalls();
    int order [6];
    int first;
    order = '{SMALL_A, SMALL_B, SMALL_C, TINY, NOTAP, GAIN};
    for (int pass = 0; pass < 2; pass++) begin
      ready_mode = pass == 0 ? READY_RANDOM : READY_TOGGLE;
      ready_percent = 30 + random_below(50);
      grid_gap_percent = pass == 0 ? 40 : 70;
      first = -1;
      foreach (order[i]) begin
        write_shadow(order[i]);
        if (first >= 0) begin
          wait_record_started(first, 200000, "stalled occasion");
        end
        commit_shadow();
        first = expect_case(order[i]);
        queue_grid(order[i]);
      end
      wait_grid_sent(50000, "stalled grids");
      wait_records(600000, "stalled occasions");
    end
    grid_gap_percent = 0;
    ready_mode = READY_ALWAYS;
  endtask

  // ---------------------------------------------------------------------------
  // commit: a commit in every phase of a running occasion, and a commit that replaces a pending set

  task automatic test_commit();
    int     cases [2];
    int     running;
    int     index [2];
    int     total;
    int     offset;
    int     c;
    longint last;
    cases = '{SMALL_A, SMALL_B};
    measure_case(SMALL_A);
    measure_case(SMALL_B);
    plan_sweep(0, SMALL_A);
    plan_sweep(1, SMALL_B);
    total = 2 * (sweep_count[0] > sweep_count[1] ? sweep_count[0] : sweep_count[1]);
    note($sformatf("commit sweep: %0d and %0d commit times", sweep_count[0], sweep_count[1]));

    // the running case is pending, the other one waits in the shadow
    write_shadow(SMALL_A);
    commit_shadow();
    write_shadow(SMALL_B);
    running = 0;
    index = '{0, 0};
    for (int i = 0; i < total; i++) begin
      c = cases[running];
      offset = sweep_offset[running][index[running] % sweep_count[running]];
      index[running]++;
      void'(expect_case(c));
      queue_grid(c);
      wait_grid_sent(20000, case_name[c]);
      last = grid_accept_cycle[grid_accepted - 1];
      while (core_cycle < last + longint'(offset)) begin
        @(negedge clk);
      end
      commit_shadow();
      wait_records(400000, $sformatf("%s with a commit %0d cycles after its grid", case_name[c], offset));
      write_shadow(c);
      running = 1 - running;
    end
    void'(expect_case(cases[running]));
    queue_grid(cases[running]);
    wait_records(400000, "last committed case");

    // a second commit replaces the pending set
    write_shadow(SMALL_B);
    commit_shadow();
    write_shadow(SMALL_C);
    commit_shadow();
    void'(expect_case(SMALL_C));
    queue_grid(SMALL_C);
    wait_records(400000, "second commit");

    // that set is used, so the next grid waits for a commit
    queue_grid(SMALL_A);
    wait_grid_sent(20000, "grid ahead of its commit");
    wait_quiet(3000);
    wait_status(STATUS_PENDING | STATUS_RUNNING, 16'h0000, 64, "grid waiting for its commit");
    write_shadow(SMALL_A);
    void'(expect_case(SMALL_A));
    commit_shadow();
    wait_records(400000, "commit behind its grid");
  endtask

  // ---------------------------------------------------------------------------
  // m0, hazard, saturate: arithmetic cases

  task automatic test_m0();
    play_case(SMALL_A, 400000);
    play_case(SMALL_B, 400000);
    play_case(SMALL_C, 400000);
    play_case(GAIN, 400000);

    // sixteen candidates, so that every power register and rank takes part
    play_case(CROWD_A, 400000);
    play_case(CROWD_B, 400000);
  endtask

  task automatic test_hazard();
    int first;
    play_case(TINY, 100000);
    ready_mode = READY_RANDOM;
    ready_percent = 40;
    play_case(TINY, 200000);
    ready_mode = READY_ALWAYS;

    // back to back, with the second commit during the first occasion
    commit_shadow();
    first = expect_case(TINY);
    queue_grid(TINY);
    wait_record_started(first, 100000, "tiny");
    commit_shadow();
    void'(expect_case(TINY));
    queue_grid(TINY);
    wait_records(200000, "tiny back to back");
  endtask

  task automatic test_saturate();
    play_case(SATURATE, 600000);
  endtask

  // ---------------------------------------------------------------------------
  // grid_errors: early, late and missing grid_tlast, invalid configurations, a core reset on every beat

  task automatic bad_configuration(int kind, output int beats);
    logic [15:0] comb;
    write_shadow(SMALL_A);
    beats = case_beats[SMALL_A];
    case (kind)
      0: write_register(REG_NCAND, 16'd20);
      1: begin
        write_register(REG_SHAPE_M, 16'd4);
        write_register(REG_SHAPE_NSYM, 16'd3);
        beats = 3;
      end
      2: begin
        write_register(REG_SHAPE_M, 16'd4);
        write_register(REG_SHAPE_NSYM, 16'd13);
        write_register(REG_SLOT, shadow[REG_SLOT] & 16'h00FF);
        beats = 13;
      end
      3: begin
        write_register(REG_SLOT, (shadow[REG_SLOT] & 16'h00FF) | 16'h0C00);
      end
      4: write_register(REG_COMB, 16'd0);
      5: write_register(REG_COMB, 16'd13);
      6: begin
        comb = shadow[REG_COMB];
        write_register(REG_KOFF0, (shadow[REG_KOFF0] & 16'hFFF0) | (comb & 16'h000F));
      end
      default: begin
        write_register(REG_SHAPE_M, 16'd18);
        write_register(REG_SHAPE_NSYM, 16'd2);
        beats = 9;
      end
    endcase
  endtask

  task automatic test_grid_errors();
    int errors_before;
    int bad;
    int good;
    int beats;
    int base;
    int released;
    int tail;
    string what;

    // each bad grid is followed by a good grid with another configuration, which waits for its own commit
    for (int kind = 0; kind < 3; kind++) begin
      bad = kind == 2 ? WORKLOAD : SMALL_A;
      good = kind == 1 ? SMALL_C : SMALL_B;
      what = kind == 0 ? "early grid_tlast" : kind == 1 ? "late grid_tlast" : "missing grid_tlast";
      grid_errors_now(errors_before);
      write_shadow(bad);
      commit_shadow();
      case (kind)
        0: begin
          for (int i = 0; i < case_beats[SMALL_A] - 1; i++) begin
            queue_beat(case_grid[SMALL_A][i], i == case_beats[SMALL_A] - 2);
          end
        end
        1: begin
          for (int i = 0; i < case_beats[SMALL_A]; i++) begin
            queue_beat(case_grid[SMALL_A][i], 1'b0);
          end
          queue_beat(case_grid[SMALL_A][0], 1'b1);
        end
        default: begin
          for (int i = case_beats[WORKLOAD] - 100; i < case_beats[WORKLOAD]; i++) begin
            queue_beat(case_grid[WORKLOAD][i], 1'b0);
          end
          queue_grid(WORKLOAD);
        end
      endcase
      wait_grid_sent(20000, what);
      expect_rejection(errors_before, what);

      queue_grid(good);
      wait_grid_sent(20000, {what, ": next grid"});
      wait_quiet(2000);
      wait_status(STATUS_PENDING | STATUS_RUNNING, 16'h0000, 64, {what, ": next grid waits for a commit"});
      write_shadow(good);
      void'(expect_case(good));
      commit_shadow();
      wait_records(400000, {what, ": next grid"});
    end

    // configurations that the occasion check rejects
    for (int kind = 0; kind < 8; kind++) begin
      grid_errors_now(errors_before);
      bad_configuration(kind, beats);
      commit_shadow();
      for (int i = 0; i < beats; i++) begin
        queue_beat(case_grid[SMALL_A][i % case_beats[SMALL_A]], i == beats - 1);
      end
      wait_grid_sent(20000, "invalid configuration");
      expect_rejection(errors_before, $sformatf("invalid configuration %0d", kind));
    end
    play_case(SMALL_B, 400000);

    // a core reset on every beat of a small grid, and one before the grid
    write_shadow(SMALL_B);
    for (int k = -1; k < case_beats[SMALL_B]; k++) begin
      commit_shadow();
      base = grid_pushed;
      if (k < 0) begin
        @(negedge clk);
        rst_n = 1'b0;
        queue_grid(SMALL_B);
        repeat (4) @(negedge clk);
        rst_n = 1'b1;
      end else begin
        queue_grid(SMALL_B);
        while (grid_accepted - base < k) begin
          @(negedge clk);
        end
        core_reset_now(4);
      end
      released = grid_accepted;
      wait_grid_sent(20000, "grid cut by a core reset");
      tail = grid_accepted - released;
      wait_status(STATUS_CONFIGURED | STATUS_PENDING | STATUS_RUNNING, 16'h0000, 120,
                  $sformatf("core reset after beat %0d", k));
      settle_tail(SMALL_B, tail, $sformatf("core reset after beat %0d", k));
      void'(expect_case(SMALL_B));
      commit_shadow();
      queue_grid(SMALL_B);
      wait_records(400000, $sformatf("grid after a core reset at beat %0d", k));
    end
  endtask

  // ---------------------------------------------------------------------------
  // core_reset: minimum-length core resets in mid-traffic, around a cancellation and on every beat of a stalled record

  task automatic test_core_reset();
    int first;
    int released;
    int tail;
    int length;
    int cancel_read;
    longint deadline;
    longint last;

    measure_case(TINY);
    ring_chatter = 1'b1;
    for (int round = 0; round < 6; round++) begin
      ready_mode = READY_RANDOM;
      ready_percent = 70;
      write_shadow(SMALL_A);
      commit_shadow();
      first = expect_case(SMALL_A);
      queue_grid(SMALL_A);
      write_shadow(GAIN);
      wait_record_started(first, 200000, "small_a before a core reset");
      commit_shadow();
      grid_gap_percent = 95;
      queue_grid(GAIN);
      wait_record_started(first + round % 3, 200000, "small_a before a core reset");
      repeat (random_below(40)) @(negedge clk);
      core_reset_now(4);
      released = grid_accepted;
      grid_gap_percent = 0;
      ready_mode = READY_ALWAYS;
      wait_grid_sent(20000, "gain grid cut by a core reset");
      tail = grid_accepted - released;
      wait_status(STATUS_CONFIGURED | STATUS_PENDING | STATUS_RUNNING, 16'h0000, 120, "core reset in mid-traffic");
      settle_tail(GAIN, tail, "core reset in mid-traffic");
      play_checked(TINY, "tiny after a core reset in mid-traffic");
    end
    ring_chatter = 1'b0;
    wait_ring_idle();

    // A core reset in every cycle around the read of tiny's second cancellation. Records 0 and 1 of each cut
    // occasion carry the counts of the first cancellation after the previous reset.
    cancel_read = int'(ref_start[TINY][2]) - int'(ref_figure[TINY][2][15:0]) - int'(ref_figure[TINY][2][31:16]);
    for (int offset = cancel_read - 32; offset < cancel_read + 8; offset++) begin
      commit_shadow();
      first = expect_case(TINY);
      queue_grid(TINY);
      wait_grid_sent(20000, "tiny before a core reset in its cancellation");
      last = grid_accept_cycle[grid_accepted - 1];
      while (core_cycle < last + longint'(offset)) begin
        @(negedge clk);
      end
      core_reset_now(4);
      check_figures(TINY, first, 2, $sformatf("tiny cut %0d cycles after its grid", offset));
    end
    play_checked(TINY, "tiny after the cancellation sweep");

    // a core reset on every beat of a record held by res_tready
    write_shadow(TINY);
    length = 2 + int'(case_result[TINY][0][42:40]);
    for (int k = 0; k <= length; k++) begin
      ready_mode = READY_BUDGET;
      ready_budget = result_beats_seen + k;
      commit_shadow();
      first = expect_case(TINY);
      queue_grid(TINY);
      deadline = core_cycle + 100000;
      while (!(res_tvalid && result_beats_seen == ready_budget)) begin
        if (core_cycle > deadline) begin
          fatal($sformatf("no result beat waiting after %0d beats", k));
        end
        @(negedge clk);
      end
      repeat (10) @(negedge clk);
      core_reset_now(4);
      ready_mode = READY_ALWAYS;
      wait_quiet(100);
      wait_status(STATUS_CONFIGURED | STATUS_PENDING | STATUS_RUNNING, 16'h0000, 120, "core reset in a stalled record");
      play_checked(TINY, "tiny after a core reset in a stalled record");
    end
  endtask

  // ---------------------------------------------------------------------------
  // ring_reset: a minimum-length ring reset in mid-traffic and in every cycle of a commit handshake

  task automatic gapless_ring_reset(int reset_word, int frames);
    int base;
    base = ring_queue.size();
    for (int i = 0; i < frames; i++) begin
      if (i % 3 == 0) begin
        void'(queue_frame(1'b0, REG_SHAPE_M + 8'(i % 8), 16'(random_word())));
      end else begin
        queue_foreign_frame();
      end
    end
    ring_queue[base + reset_word].action = ACTION_RESET;
    ring_queue[base + reset_word + 4].action = ACTION_RELEASE;
  endtask

  task automatic test_ring_reset();
    int          first;
    int          tag;
    logic [15:0] status;
    logic [15:0] value;
    bit          acked;

    // mid-traffic: gapless frames across the reset, then an idle cycle and more frames
    for (int round = 0; round < 4; round++) begin
      write_shadow(SMALL_A);
      commit_shadow();
      first = expect_case(SMALL_A);
      queue_grid(SMALL_A);
      wait_record_started(first, 200000, "small_a during a ring reset");
      for (int i = 0; i < 4; i++) begin
        void'(queue_frame(1'b0, REG_SHAPE_M, 16'(random_word())));
      end
      gapless_ring_reset(3 + round, 16);
      if (round % 2 == 1) begin
        queue_idle(1, ACTION_NONE);
        for (int i = 0; i < 6; i++) begin
          void'(queue_frame(1'b0, REG_SHAPE_M + 8'(i), 16'(random_word())));
        end
      end
      queue_idle(1, ACTION_NONE);
      for (int i = 0; i < 8; i++) begin
        void'(queue_frame(1'b0, REG_SHAPE_M + 8'(i), 16'(random_word())));
        queue_foreign_frame();
      end
      wait_ring_idle();
      read_status(status);
      if (status != 16'h0000 && !status[2]) begin
        fail($sformatf("STATUS %h after a ring reset, expected 0 or the configured core", status));
      end
      wait_commit_done();
      wait_status(STATUS_CONFIGURED, STATUS_CONFIGURED, 64, "STATUS refreshed after a ring reset");
      for (int address = 3; address < 8'h60; address++) begin
        if (config_register(8'(address))) begin
          ring_read(8'(address), value, acked);
          if (!acked || value != 16'h0000) begin
            fail($sformatf("register %h reads %h after a ring reset", address, value));
          end
        end
      end
      wait_records(400000, "small_a across a ring reset");
    end

    // a ring reset in every ring_clk cycle of a commit handshake while an occasion runs
    for (int j = 0; j < 12; j++) begin
      write_shadow(SMALL_A);
      commit_shadow();
      first = expect_case(SMALL_A);
      queue_grid(SMALL_A);
      write_shadow(SMALL_B);
      wait_record_started(first, 200000, "small_a before a commit");
      tag = queue_frame(1'b1, REG_COMMIT, 16'h0001);
      queue_idle(j, ACTION_NONE);
      queue_idle(4, ACTION_RESET);
      queue_idle(6, ACTION_RELEASE);
      ring_wait(tag);
      if (!ring_acked[tag]) begin
        fail("COMMIT ahead of a ring reset refused");
      end
      wait_records(400000, $sformatf("small_a with a ring reset %0d cycles into a commit", j));
      settle_commit(SMALL_B, $sformatf("ring reset %0d cycles into a commit", j));
    end
  endtask

  // ---------------------------------------------------------------------------
  // both_resets: from a random start, each reset in each cycle of a crossing, and both together

  task automatic test_both_resets();
    int          tag;
    logic [15:0] status;
    logic [15:0] settled;

    wait_commit_done();
    wait_status(STATUS_CONFIGURED | STATUS_PENDING | STATUS_RUNNING, 16'h0000, 120, "after power-up");
    play_case(TINY, 100000);

    // a core reset in every clk cycle of a commit handshake
    for (int delay = 0; delay < 96; delay++) begin
      tag = queue_frame(1'b1, REG_COMMIT, 16'h0001);
      while (!ring_drive_core_cycle.exists(tag)) begin
        @(negedge clk);
      end
      repeat (delay) @(negedge clk);
      core_reset_now(4);
      ring_wait(tag);
      if (!ring_acked[tag]) begin
        fail("COMMIT refused during a core reset");
      end
      settle_commit(TINY, $sformatf("core reset %0d cycles into a commit", delay));
    end

    // a ring reset in every ring_clk cycle of the status refresh
    read_settled_status(settled);
    for (int j = 0; j < 16; j++) begin
      queue_idle(j, ACTION_NONE);
      queue_idle(4, ACTION_RESET);
      queue_idle(4, ACTION_RELEASE);
      wait_ring_idle();
      read_status(status);
      if (status != 16'h0000 && status != settled) begin
        fail($sformatf("STATUS %h after a ring reset, expected 0 or %h", status, settled));
      end
      wait_status(16'hFFFF, settled, 64, "STATUS after a ring reset");
      wait_commit_done();
    end

    // a core reset in every clk cycle of the status refresh
    write_shadow(TINY);
    for (int delay = 0; delay < 90; delay++) begin
      commit_shadow();
      wait_status(STATUS_CONFIGURED | STATUS_PENDING, STATUS_CONFIGURED | STATUS_PENDING, 64, "STATUS after a commit");
      @(negedge ring_clk);
      repeat (delay) @(negedge clk);
      core_reset_now(4);
      wait_status(STATUS_CONFIGURED | STATUS_PENDING | STATUS_RUNNING, 16'h0000, 64,
                  $sformatf("STATUS after a core reset %0d cycles into the refresh", delay));
    end
    play_case(TINY, 100000);

    // both resets together in every ring_clk cycle of a commit handshake
    for (int j = 0; j < 12; j++) begin
      write_shadow(TINY);
      tag = queue_frame(1'b1, REG_COMMIT, 16'h0001);
      queue_idle(j, ACTION_NONE);
      queue_idle(4, ACTION_RESET);
      queue_idle(6, ACTION_RELEASE);
      while (ring_rst_n) begin
        @(negedge clk);
      end
      core_reset_now(4 + random_below(60));
      wait_ring_idle();
      settle_commit(TINY, $sformatf("both resets %0d cycles into a commit", j));
    end

    // both resets apart, in either order and overlapping
    for (int order = 0; order < 4; order++) begin
      write_shadow(TINY);
      commit_shadow();
      if (order % 2 == 0) begin
        queue_idle(4, ACTION_RESET);
        queue_idle(6, ACTION_RELEASE);
        while (ring_rst_n) begin
          @(negedge clk);
        end
        repeat (order * 9) @(negedge clk);
        core_reset_now(4);
      end else begin
        @(negedge clk);
        rst_n = 1'b0;
        queue_idle(4, ACTION_RESET);
        queue_idle(6, ACTION_RELEASE);
        repeat (order * 7) @(negedge clk);
        rst_n = 1'b1;
      end
      wait_ring_idle();
      wait_commit_done();
      wait_status(STATUS_CONFIGURED | STATUS_PENDING | STATUS_RUNNING, 16'h0000, 120, "after both resets");
      play_case(TINY, 100000);
    end
  endtask

  // ---------------------------------------------------------------------------
  // ring: register map, refusals, forwarding and back-to-back frames

  task automatic test_ring();
    int          tags [$];
    int          tag;
    int          write_tag;
    logic [15:0] value;
    logic [15:0] status;
    bit          acked;

    ring_read(REG_ID, value, acked);
    if (!acked || value != ID_VALUE) begin
      fail($sformatf("ID reads %h, acknowledge %b", value, acked));
    end

    // every address read and written, back to back
    for (int address = 0; address < 256; address++) begin
      tags.push_back(queue_frame(1'b0, 8'(address), 16'(random_word())));
    end
    foreach (tags[i]) begin
      ring_wait(tags[i]);
      if (ring_acked[tags[i]] != (register_mask(8'(i)) >= 0)) begin
        fail($sformatf("read of register %h acknowledge %b", i, ring_acked[tags[i]]));
      end
    end
    tags.delete();
    for (int address = 0; address < 256; address++) begin
      if (address != REG_COMMIT) begin
        tag = queue_frame(1'b1, 8'(address), 16'(random_word()));
        ring_wait(tag);
        if (ring_acked[tag] != config_register(8'(address))) begin
          fail($sformatf("write of register %h acknowledge %b", address, ring_acked[tag]));
        end
      end
    end
    for (int address = 0; address < 256; address++) begin
      tags.push_back(queue_frame(1'b0, 8'(address), 16'(random_word())));
    end
    foreach (tags[i]) begin
      ring_wait(tags[i]);
    end
    tags.delete();

    // unused bits read as 0
    for (int address = 3; address < 8'h60; address++) begin
      if (config_register(8'(address))) begin
        write_register(8'(address), 16'hFFFF);
        ring_read(8'(address), value, acked);
        if (value != 16'(register_mask(8'(address)))) begin
          fail($sformatf("register %h reads %h after writing FFFF", address, value));
        end
      end
    end

    // Writing from the top address down, STEP ahead of INC and ID, shows a write that lands in a neighbouring field.
    for (int address = 8'h5F; address >= 3; address--) begin
      if (config_register(8'(address))) begin
        tags.push_back(queue_frame(1'b1, 8'(address), 16'(random_word())));
      end
    end
    foreach (tags[i]) begin
      ring_wait(tags[i]);
      if (!ring_acked[tags[i]]) begin
        fail("configuration write refused in the descending sweep");
      end
    end
    tags.delete();
    for (int address = 3; address < 8'h60; address++) begin
      if (config_register(8'(address))) begin
        ring_read(8'(address), value, acked);
        if (!acked || value != shadow[address]) begin
          fail($sformatf("register %h reads %h after the descending sweep, expected %h", 8'(address), value, shadow[address]));
        end
      end
    end

    // other nodes' frames, frames already acknowledged, and own frames, back to back
    for (int i = 0; i < 200; i++) begin
      case (random_below(4))
        0: queue_foreign_frame();
        1: begin
          ring_queue.push_back('{1'b1, {1'b0, 1'b1, NODE, REG_SHAPE_M}, -1, ACTION_NONE});
          ring_queue.push_back('{1'b1, 16'(random_word()), -1, ACTION_NONE});
        end
        2: void'(queue_frame(1'b0, REG_ID, 16'(random_word())));
        default: void'(queue_frame(1'b0, 8'h20 + 8'(random_below(64)), 16'(random_word())));
      endcase
      if (random_below(10) == 0) begin
        queue_idle(1 + random_below(3), ACTION_NONE);
      end
    end
    wait_ring_idle();

    // a configuration write right behind COMMIT is refused
    write_shadow(TINY);
    tag = queue_frame(1'b1, REG_COMMIT, 16'h0001);
    write_tag = queue_frame(1'b1, REG_SHAPE_M, 16'h0123);
    ring_wait(write_tag);
    if (!ring_acked[tag]) begin
      fail("COMMIT refused");
    end
    if (ring_acked[write_tag]) begin
      fail("configuration write during a commit executed");
    end
    wait_commit_done();

    // STATUS shows the pending set at most 32 ring_clk cycles after COMMIT clears
    while (ring_cycle < commit_done_edge + 32) begin
      @(negedge ring_clk);
    end
    read_status(status);
    if (!status[0] || !status[2]) begin
      fail($sformatf("STATUS %h 32 ring_clk cycles after the commit", status));
    end

    // writing COMMIT bit 0 as 0 starts nothing
    write_register(REG_COMMIT, 16'h0000);
    ring_read(REG_COMMIT, value, acked);

    // the committed set is the shadow as the commit found it
    void'(expect_case(TINY));
    queue_grid(TINY);
    wait_records(100000, "tiny after the refused write");
  endtask

  // ---------------------------------------------------------------------------
  // notap: a candidate without taps, an occasion without candidates, STATUS through an occasion

  task automatic test_notap();
    logic [15:0] status;
    play_case(NOTAP, 100000);

    // NCAND = 0 runs no candidate and sends nothing, but takes an occasion number
    write_shadow(NOTAP);
    write_register(REG_NCAND, 16'd0);
    commit_shadow();
    occasion_next++;
    queue_grid(NOTAP);
    wait_grid_sent(20000, "occasion without candidates");
    wait_quiet(1000);
    wait_status(STATUS_PENDING | STATUS_RUNNING, 16'h0000, 64, "occasion without candidates");
    play_case(NOTAP, 100000);

    // STATUS before, during and after an occasion
    read_settled_status(status);
    write_shadow(GAIN);
    commit_shadow();
    wait_status(STATUS_PENDING | STATUS_CONFIGURED | STATUS_RUNNING, STATUS_PENDING | STATUS_CONFIGURED, 40,
                "pending set after a commit");
    void'(expect_case(GAIN));
    queue_grid(GAIN);
    wait_status(STATUS_RUNNING | STATUS_PENDING, STATUS_RUNNING, 150, "occasion running");
    wait_records(100000, "gain");
    wait_status(16'hFFFF, status_word(int'(status[15:8]) + 1, int'(status[7:4]), 1'b1, 1'b0, 1'b0), 64, "occasion counted");
  endtask

  initial begin
    int     seed;
    longint limit_us;
    seed = 1;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    foreach (shadow[i]) begin
      shadow[i] = '0;
    end
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'(seed) * 32'h9E37_79B9 + 32'h2545_F491;
    for (int c = 0; c < CASES; c++) begin
      load_case(c);
    end

    if (test_name == "workload") begin
      limit_us = 2000;
    end else if (test_name == "saturate") begin
      limit_us = 800;
    end else begin
      limit_us = 1500;
    end
    fork
      begin
        #(limit_us * 1us);
        fatal($sformatf("watchdog: test %s still running after %0d us", test_name, limit_us));
      end
    join_none

    note($sformatf("test %s, seed %0d", test_name, seed));
    if (test_name == "both_resets") begin
      start_up(4, 4);
    end else begin
      start_up(8, 6);
    end
    wait_commit_done();
    case (test_name)
      "workload":    test_workload();
      "stalls":      test_stalls();
      "commit":      test_commit();
      "m0":          test_m0();
      "hazard":      test_hazard();
      "saturate":    test_saturate();
      "grid_errors": test_grid_errors();
      "core_reset":  test_core_reset();
      "ring_reset":  test_ring_reset();
      "both_resets": test_both_resets();
      "ring":        test_ring();
      "notap":       test_notap();
      default:       fatal($sformatf("unknown test %s", test_name));
    endcase

    wait_quiet(200);
    note($sformatf("%0d records in %0d result beats, %0d grid beats, %0d ring frames", records_complete,
                   result_beats_seen, grid_accepted, ring_tag_next));
    if (expected_beats.size() != 0) begin
      fail($sformatf("%0d expected result beats never came", expected_beats.size()));
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule

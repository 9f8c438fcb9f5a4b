// Register ring node with the configuration shadow and its crossings into the core clock.
// Every word passes through two unreset flops, so it leaves two ring_clk cycles after it came in.
// A header for this node is executed while it sits in the first flop and its data word is on ring_in:
// the acknowledge bit is set on the way out, and a read replaces the data word one cycle later.
// Commit and status cross as four-phase level handshakes through sic_sync.
module sic_ring #(
  parameter logic [5:0] NODE = 6'd13
) (
  input  logic           ring_clk,
  input  logic           ring_rst_port,
  input  logic           ring_rst_core,

  input  logic           ring_in_valid,
  input  logic [15:0]    ring_in_data,
  output logic           ring_out_valid,
  output logic [15:0]    ring_out_data,

  input  logic           clk,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic           rst_core,  // unused: the core-side handshakes must survive a core reset
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic           scan_en,

  output sic_pkg::cfg_t  cfg_shadow,
  output logic           cfg_commit,
  input  logic [15:0]    core_status
);

  localparam logic [15:0] ID_VALUE = 16'h51C1;

  localparam logic [7:0] ADDR_ID     = 8'h00;
  localparam logic [7:0] ADDR_COMMIT = 8'h01;
  localparam logic [7:0] ADDR_STATUS = 8'h02;
  localparam logic [7:0] ADDR_LAST   = 8'h0E;

  // forwarding flops
  logic        in_valid;
  logic [15:0] in_word;
  logic        in_is_data;

  always_ff @(posedge ring_clk) begin
    in_valid   <= ring_in_valid;
    in_word    <= ring_in_data;
    in_is_data <= in_valid & ~in_is_data;
  end

  // pairing after a reset
  // The pairing flop has no reset, so after a ring reset starts we execute nothing until an idle
  // cycle has realigned it. The idle may come while the reset is still on.
  logic port_reset_d;
  logic aligned;

  always_ff @(posedge ring_clk) begin
    port_reset_d <= ring_rst_port;
    if (~in_valid) begin
      aligned <= 1'b1;
    end else if (ring_rst_port & ~port_reset_d) begin
      aligned <= 1'b0;
    end
  end

  // header decode
  logic       commit_busy;
  logic       header;
  logic       is_write;
  logic [7:0] addr;
  logic       candidate_addr;
  logic       known_addr;
  logic       read_only;
  logic       refused;
  logic       execute;

  assign header         = in_valid & ~in_is_data;
  assign is_write       = in_word[15];
  assign addr           = in_word[7:0];
  assign candidate_addr = ~addr[7] & (addr[6] ^ addr[5]) & (addr[1:0] != 2'b11);
  assign known_addr     = (addr <= ADDR_LAST) | candidate_addr;
  assign read_only      = (addr == ADDR_ID) | (addr == ADDR_STATUS);
  assign refused        = ~known_addr | (is_write & (read_only | commit_busy)) | ring_rst_port | port_reset_d;
  assign execute        = header & aligned & ring_in_valid & (in_word[13:8] == NODE) & ~in_word[14] & ~refused;

  // data phase
  logic       exec_read;
  logic       exec_write;
  logic [7:0] reg_addr;

  always_ff @(posedge ring_clk) begin
    exec_read  <= execute & ~is_write;
    exec_write <= execute & is_write;
    reg_addr   <= addr;
  end

  // Only executed frames use reg_addr, and they always carry a known address, so a partial decode is enough.
  logic       reg_candidate;
  logic [3:0] reg_index;

  assign reg_candidate = reg_addr[6] | reg_addr[5];
  assign reg_index     = {reg_addr[6], reg_addr[4:2]};

  // shadow registers
  logic [12:0]       shape_m;
  logic [3:0]        shape_nsym;
  logic [10:0]       m0;
  logic [7:0]        n_slot;
  logic [3:0]        l_start;
  logic [4:0]        ncand;
  logic [15:0]       thr_lo;
  logic [15:0]       thr_hi;
  logic [15:0]       gain_scale;
  logic [3:0]        comb;
  logic [15:0]       koff0;
  logic [15:0]       koff1;
  logic [15:0]       koff2;
  logic [15:0][11:0] cand_nid;
  logic [15:0][15:0] cand_inc0;
  logic [15:0][15:0] cand_step;

  // The gated clocks also run during ring_rst_core, which clears the shadow through the data input.
  logic [15:0] write_word;

  assign write_word = ring_rst_core ? 16'h0000 : in_word;

  // global registers
  logic [11:0] global_load;
  logic [11:0] global_clk;

  for (genvar index = 0; index < 12; index++) begin : g_global
    assign global_load[index] = ring_rst_core
                              | (exec_write & ~reg_candidate & (reg_addr[3:0] == 4'(index + 3)));

    sic_clock_gate u_gate (
      .clk         (ring_clk),
      .enable      (global_load[index]),
      .test_enable (scan_en),
      .gated_clk   (global_clk[index])
    );
  end

  always_ff @(posedge global_clk[0]) shape_m    <= write_word[12:0];
  always_ff @(posedge global_clk[1]) shape_nsym <= write_word[3:0];
  always_ff @(posedge global_clk[2]) m0         <= write_word[10:0];
  always_ff @(posedge global_clk[3]) {l_start, n_slot} <= write_word[11:0];
  always_ff @(posedge global_clk[4]) ncand      <= write_word[4:0];
  always_ff @(posedge global_clk[5]) thr_lo     <= write_word;
  always_ff @(posedge global_clk[6]) thr_hi     <= write_word;
  always_ff @(posedge global_clk[7]) gain_scale <= write_word;
  always_ff @(posedge global_clk[8]) comb       <= write_word[3:0];
  always_ff @(posedge global_clk[9]) koff0      <= write_word;
  always_ff @(posedge global_clk[10]) koff1     <= write_word;
  always_ff @(posedge global_clk[11]) koff2     <= write_word;

  // candidate registers
  for (genvar index = 0; index < 16; index++) begin : g_candidate
    logic       selected;
    logic [2:0] field_load;
    logic [2:0] field_clk;

    assign selected = exec_write & reg_candidate & (reg_index == 4'(index));

    for (genvar field = 0; field < 3; field++) begin : g_field
      assign field_load[field] = ring_rst_core | (selected & (reg_addr[1:0] == 2'(field)));

      sic_clock_gate u_gate (
        .clk         (ring_clk),
        .enable      (field_load[field]),
        .test_enable (scan_en),
        .gated_clk   (field_clk[field])
      );
    end

    logic [11:0] nid;
    logic [15:0] inc0;
    logic [15:0] step;

    always_ff @(posedge field_clk[0]) nid  <= write_word[11:0];
    always_ff @(posedge field_clk[1]) inc0 <= write_word;
    always_ff @(posedge field_clk[2]) step <= write_word;

    assign cand_nid[index]  = nid;
    assign cand_inc0[index] = inc0;
    assign cand_step[index] = step;
  end

  // shadow to the core
  sic_pkg::cand_t [15:0] cand;

  for (genvar index = 0; index < 16; index++) begin : g_shadow
    assign cand[index] = '{nid: cand_nid[index], inc0: cand_inc0[index], step: cand_step[index]};
  end

  assign cfg_shadow = '{
    cand:       cand,
    shape_m:    shape_m,
    shape_nsym: shape_nsym,
    m0:         m0,
    n_slot:     n_slot,
    l_start:    l_start,
    ncand:      ncand,
    thr:        {thr_hi, thr_lo},
    gain_scale: gain_scale,
    comb:       comb,
    koff:       {koff2, koff1, koff0}
  };

  // commit, ring side
  logic commit_req;
  logic commit_ack;
  logic commit_ack_sync;

  // The acknowledge synchronizers are never cleared by a ring reset: the node must keep seeing
  // an acknowledge that is still high, or a new commit could start before the core has answered the old one.
  sic_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_commit_ack_sync (
    .clk (ring_clk),
    .rst (1'b0),
    .d   (commit_ack),
    .q   (commit_ack_sync)
  );

  assign commit_busy = commit_req | commit_ack_sync;

  always_ff @(posedge ring_clk) begin
    if (ring_rst_core) begin
      commit_req <= 1'b0;
    end else if (exec_write & (reg_addr == ADDR_COMMIT) & in_word[0]) begin
      commit_req <= 1'b1;
    end else if (commit_ack_sync) begin
      commit_req <= 1'b0;
    end
  end

  // commit, core side
  // Neither core-side handshake has a core reset, so a handshake in flight always completes its four
  // phases. The ring request alone brings this side back to idle. A cfg_commit pulse during a core
  // reset is ignored by the sequencer, and that commit is lost with the pending set.
  logic commit_req_sync;

  sic_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_commit_req_sync (
    .clk (clk),
    .rst (1'b0),
    .d   (commit_req),
    .q   (commit_req_sync)
  );

  always_ff @(posedge clk) begin
    commit_ack <= commit_req_sync;
    cfg_commit <= commit_req_sync & ~commit_ack;
  end

  // status, ring side
  logic        status_req;
  logic        status_ack;
  logic        status_ack_sync;
  logic [15:0] status_hold;
  logic [15:0] status;

  sic_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_status_ack_sync (
    .clk (ring_clk),
    .rst (1'b0),
    .d   (status_ack),
    .q   (status_ack_sync)
  );

  // The request runs free: it rises once the last acknowledge has fallen and falls once it is seen.
  // STATUS loads for as long as the acknowledge is seen high, since status_hold cannot change then.
  always_ff @(posedge ring_clk) begin
    if (ring_rst_core) begin
      status_req <= 1'b0;
      status     <= '0;
    end else begin
      status_req <= ~status_ack_sync;
      if (status_ack_sync) begin
        status <= status_hold;
      end
    end
  end

  // status, core side
  logic status_req_sync;

  sic_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_status_req_sync (
    .clk (clk),
    .rst (1'b0),
    .d   (status_req),
    .q   (status_req_sync)
  );

  always_ff @(posedge clk) begin
    status_ack <= status_req_sync;
    if (status_req_sync & ~status_ack) begin
      status_hold <= core_status;
    end
  end

  // read data
  logic [15:0] read_value;

  always_comb begin
    read_value = '0;
    if (reg_candidate) begin
      case (reg_addr[1:0])
        2'd0:    read_value = {4'b0, cand_nid[reg_index]};
        2'd1:    read_value = cand_inc0[reg_index];
        default: read_value = cand_step[reg_index];
      endcase
    end else begin
      case (reg_addr[3:0])
        4'h0:    read_value = ID_VALUE;
        4'h1:    read_value = {15'b0, commit_busy};
        4'h2:    read_value = status;
        4'h3:    read_value = {3'b0, shape_m};
        4'h4:    read_value = {12'b0, shape_nsym};
        4'h5:    read_value = {5'b0, m0};
        4'h6:    read_value = {4'b0, l_start, n_slot};
        4'h7:    read_value = {11'b0, ncand};
        4'h8:    read_value = thr_lo;
        4'h9:    read_value = thr_hi;
        4'hA:    read_value = gain_scale;
        4'hB:    read_value = {12'b0, comb};
        4'hC:    read_value = koff0;
        4'hD:    read_value = koff1;
        default: read_value = koff2;
      endcase
    end
  end

  // output flops
  always_ff @(posedge ring_clk) begin
    ring_out_valid <= in_valid;
    if (execute) begin
      ring_out_data <= in_word | 16'h4000;
    end else if (exec_read) begin
      ring_out_data <= read_value;
    end else begin
      ring_out_data <= in_word;
    end
  end

endmodule

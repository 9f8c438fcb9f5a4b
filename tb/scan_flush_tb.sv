// Scan flush of the gate-level dulcimer_sic through all eight chains
`timescale 1ns/1ps
module scan_flush_tb;

  localparam int CHAINS = 8;
  localparam int MAX_CYCLES = 32768;

  logic         clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         ring_clk = 1'b0;
  logic         ring_rst_n = 1'b1;
  logic [127:0] grid_tdata = '0;
  logic         grid_tvalid = 1'b0;
  logic         grid_tlast = 1'b0;
  wire          grid_tready;
  wire  [63:0]  res_tdata;
  wire          res_tvalid;
  wire          res_tlast;
  logic         res_tready = 1'b0;
  logic         ring_in_valid = 1'b0;
  logic [15:0]  ring_in_data = '0;
  wire          ring_out_valid;
  wire  [15:0]  ring_out_data;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = '0;
  wire  [7:0]   scan_out;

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

  // shift clocks, 10 ns each
  // The ring clock runs 3 ns behind clk, so chain 7 shifts on its own edges. It skips whole
  // pulses while ring_stopped is set, which the scan_en changes need.
  logic ring_stopped = 1'b0;

  always #5 clk = ~clk;

  initial begin
    #3;
    forever begin
      #5 ring_clk = !ring_stopped;
      #5 ring_clk = 1'b0;
    end
  end

  // scan_en timing rule
  // The flow's constraints launch scan_en from a rising edge of clk with 0 to 500 ps of input
  // delay and give it ten core periods to every clk flop (setup 10, hold 9), and 10 ns to every
  // ring_clk flop with no hold check. A change must therefore come in the 500 ps after a rising
  // edge of clk, no clock may rise in the 10 ns after that edge, and ring_clk, whose hold is
  // not timed, must also stay low in the 10 ns before it.
  localparam realtime ENABLE_WINDOW = 0.5;
  localparam realtime QUIET_TIME = 10.0;

  realtime clk_rise = -1.0e9;
  realtime ring_rise = -1.0e9;
  realtime enable_launch = -1.0e9;
  int      enable_changes = 0;
  int      enable_failures = 0;

  always @(posedge clk) begin
    if ($realtime > enable_launch && $realtime < enable_launch + QUIET_TIME) begin
      $display("FAIL clk rises at %.3f ns, %.3f ns after the clk edge that launched scan_en",
               $realtime, $realtime - enable_launch);
      enable_failures++;
    end
    clk_rise = $realtime;
  end

  always @(posedge ring_clk) begin
    if ($realtime > enable_launch - QUIET_TIME && $realtime < enable_launch + QUIET_TIME) begin
      $display("FAIL ring_clk rises at %.3f ns, %.3f ns after the clk edge that launched scan_en",
               $realtime, $realtime - enable_launch);
      enable_failures++;
    end
    ring_rise = $realtime;
  end

  // The initial value at time 0 is no change.
  always @(scan_en) if ($realtime > 0) begin
    enable_changes++;
    $display("scan_en goes to %b at %.3f ns, %.3f ns after a rising edge of clk", scan_en, $realtime,
             $realtime - clk_rise);
    if ($isunknown(scan_en) || $realtime - clk_rise > ENABLE_WINDOW) begin
      $display("FAIL scan_en changes %.3f ns after the last rising edge of clk, outside the first %.3f ns",
               $realtime - clk_rise, ENABLE_WINDOW);
      enable_failures++;
    end
    enable_launch = clk_rise;
    if (ring_rise > enable_launch - QUIET_TIME) begin
      $display("FAIL ring_clk rose %.3f ns before the clk edge that launched scan_en, less than %.3f ns",
               enable_launch - ring_rise, QUIET_TIME);
      enable_failures++;
    end
  end

  // scan_en changes 200 ps after a rising edge of clk, or where +enable_delay_ps says, with the
  // ring clock stopped for a period on either side of that edge
  int  enable_delay_ps = 200;
  bit  shifting = 1'b0;

  task automatic switch_scan_enable(logic value);
    @(posedge clk);
    ring_stopped = 1'b1;
    @(posedge clk);
    #(enable_delay_ps / 1000.0);
    scan_en = value;
    shifting = value;
    @(negedge clk);
    ring_stopped = 1'b0;
  endtask

  // Both resets stay released. Every flop resets through its D input, which scan_en masks,
  // and the reset synchronizers are scan flops on the chains themselves.

  // chain settings from the netlist trace
  int cycles = 0;
  int unchained = 0;
  int expected_length [CHAINS];
  logic [CHAINS-1:0] expected_invert;

  // one pseudo-random source per chain, so that a chain fed from another input is caught
  logic [30:0] source [CHAINS];
  logic        shifted [CHAINS][MAX_CYCLES];
  logic        observed [CHAINS][MAX_CYCLES];
  int          shift_count [CHAINS];

  function automatic logic [30:0] advance(logic [30:0] state);
    return {state[29:0], state[30] ^ state[27]};
  endfunction

  // A chain samples scan_out and drives its next scan_in bit on the falling edge of its own clock,
  // so scan_out sampled in cycle t shows the bit shifted in cycle t - length.
  task automatic shift_chain(int chain);
    int t;
    t = shift_count[chain];
    if (shifting && t < cycles) begin
      observed[chain][t] = scan_out[chain];
      source[chain] = advance(source[chain]);
      shifted[chain][t] = source[chain][0];
      scan_in[chain] = source[chain][0];
      shift_count[chain] = t + 1;
    end
  endtask

  always @(negedge clk) begin
    for (int chain = 0; chain < CHAINS - 1; chain++) begin
      shift_chain(chain);
    end
  end

  always @(negedge ring_clk) begin
    shift_chain(CHAINS - 1);
  end

  // First delay at which the output of one chain repeats the input of another, in either polarity,
  // over the whole window after the delay. The window is at least half the run, longer than any chain.
  task automatic find_delay(input int from, input int to, output int delay, output logic invert);
    delay = 0;
    invert = 1'b0;
    for (int candidate = 1; candidate <= cycles / 2 && delay == 0; candidate++) begin
      bit matched;
      logic polarity;
      polarity = observed[to][candidate] ^ shifted[from][0];
      matched = !$isunknown(polarity);
      for (int t = candidate; t < cycles && matched; t++) begin
        matched = observed[to][t] === (shifted[from][t - candidate] ^ polarity);
      end
      if (matched) begin
        delay = candidate;
        invert = polarity;
      end
    end
  endtask

  function automatic string polarity_name(logic invert);
    return invert ? "inverting" : "non-inverting";
  endfunction

  // what scan_out shows from the cycle given on, for a chain that never repeats its pattern
  function automatic string describe_output(int chain, int first);
    int unknown;
    int transitions;
    unknown = 0;
    transitions = 0;
    for (int t = first; t < cycles; t++) begin
      unknown += $isunknown(observed[chain][t]);
      transitions += t > first && observed[chain][t] !== observed[chain][t - 1];
    end
    if (unknown > 0) begin
      return $sformatf("%0d of %0d bits after the flush are X", unknown, cycles - first);
    end
    if (transitions == 0) begin
      return $sformatf("stuck at %b after the flush", observed[chain][cycles - 1]);
    end
    return $sformatf("toggles %0d times after the flush, in no fixed relation to its input", transitions);
  endfunction

  initial begin
    int failures;
    failures = 0;

    void'($value$plusargs("cycles=%d", cycles));
    void'($value$plusargs("unchained=%d", unchained));
    void'($value$plusargs("enable_delay_ps=%d", enable_delay_ps));
    for (int chain = 0; chain < CHAINS; chain++) begin
      int value;
      value = 0;
      void'($value$plusargs($sformatf("length%0d=%%d", chain), value));
      expected_length[chain] = value;
      value = 0;
      void'($value$plusargs($sformatf("invert%0d=%%d", chain), value));
      expected_invert[chain] = value[0];
      source[chain] = 31'h2545F491 ^ 31'(31'h1F35A7 * (chain + 1));
      shift_count[chain] = 0;
    end
    if (cycles < 64 || cycles > MAX_CYCLES) begin
      $display("FAIL run length of %0d cycles is outside 64 to %0d", cycles, MAX_CYCLES);
      $display("SCAN FLUSH FAIL");
      $finish(0);
    end

    // into shift, flush, out of shift
    switch_scan_enable(1'b1);
    wait (shift_count[0] == cycles && shift_count[CHAINS - 1] == cycles);
    switch_scan_enable(1'b0);
    @(posedge clk);
    #20;
    $display("shifted %0d cycles on clk and ring_clk at 10 ns, scan_en high", cycles);

    if (enable_changes != 2) begin
      $display("FAIL scan_en changed %0d times, not 2", enable_changes);
      failures++;
    end
    if (enable_failures > 0) begin
      $display("FAIL %0d breaches of the scan_en timing rule", enable_failures);
      failures++;
    end

    // compare each scan_out with its own scan_in
    for (int chain = 0; chain < CHAINS; chain++) begin
      string clock_name;
      int delay;
      logic invert;
      clock_name = chain < CHAINS - 1 ? "clk" : "ring_clk";
      find_delay(chain, chain, delay, invert);

      if (delay == 0) begin
        $display("chain %0d  %-8s  no pattern at scan_out  (netlist %0d flops)", chain, clock_name, expected_length[chain]);
        $display("FAIL chain %0d: scan_out[%0d] never repeats scan_in[%0d], %s", chain, chain, chain,
                 describe_output(chain, expected_length[chain] > 0 ? expected_length[chain] : cycles / 2));
        for (int other = 0; other < CHAINS; other++) begin
          int elsewhere;
          logic other_invert;
          if (other != chain) begin
            find_delay(chain, other, elsewhere, other_invert);
            if (elsewhere > 0) begin
              $display("FAIL chain %0d: scan_in[%0d] comes out at scan_out[%0d] after %0d cycles",
                       chain, chain, other, elsewhere);
            end
          end
        end
        failures++;
        continue;
      end

      $display("chain %0d  %-8s  %0d flops, %s  (netlist %0d flops, %s)", chain, clock_name, delay,
               polarity_name(invert), expected_length[chain], polarity_name(expected_invert[chain]));
      if (expected_length[chain] == 0) begin
        $display("FAIL chain %0d: the netlist holds no complete chain from scan_in[%0d] to scan_out[%0d]",
                 chain, chain, chain);
        failures++;
      end else if (delay != expected_length[chain]) begin
        $display("FAIL chain %0d: shifts through %0d flops, the netlist chain has %0d",
                 chain, delay, expected_length[chain]);
        failures++;
      end
      if (invert != expected_invert[chain]) begin
        $display("FAIL chain %0d: scan_out[%0d] is %s, the netlist chain is %s", chain, chain,
                 polarity_name(invert), polarity_name(expected_invert[chain]));
        failures++;
      end
    end

    if (unchained > 0) begin
      $display("FAIL %0d scan flops are on no complete chain in the netlist", unchained);
      failures++;
    end
    if (failures == 0) begin
      $display("SCAN FLUSH PASS");
    end else begin
      $display("SCAN FLUSH FAIL");
    end
    $finish(0);
  end

endmodule

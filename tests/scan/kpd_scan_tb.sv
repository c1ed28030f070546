// Scan shift test of the kpd netlist: each chain must pass its own random stream
`timescale 1ns / 1ps

module kpd_scan_tb;

  localparam int CHAINS = 16;
  localparam int CORE_CHAINS = 15;
  localparam int MARGIN = 64;

  // ports
  logic        clk = 1'b0;
  logic        rst_n;
  logic [15:0] pix_tdata;
  logic        pix_tvalid;
  logic        pix_tlast;
  logic        pix_tuser;
  logic        pix_tready;
  logic [63:0] kp_tdata;
  logic        kp_tvalid;
  logic        kp_tlast;
  logic        kp_tready;
  logic        pclk = 1'b0;
  logic        presetn;
  logic [11:0] apb_paddr;
  logic        apb_psel;
  logic        apb_penable;
  logic        apb_pwrite;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        irq;
  logic        scan_en;
  logic        scan_mode;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  kpd u_kpd (.*);

  // shift clocks at 20 MHz
  always #25ns clk = ~clk;
  always #25ns pclk = ~pclk;

  // shift mode, idle inputs
  initial begin
    scan_mode = 1'b1;
    scan_en = 1'b1;
    rst_n = 1'b1;
    presetn = 1'b1;
    scan_in = '0;
    pix_tdata = '0;
    pix_tvalid = 1'b0;
    pix_tlast = 1'b0;
    pix_tuser = 1'b0;
    kp_tready = 1'b0;
    apb_paddr = '0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_pwdata = '0;
  end

  // settings
  int bound = 2048;
  int seed = 1;
  int cycles;
  int expected [CHAINS];

  function automatic string clock_name(int chain);
    return chain < CORE_CHAINS ? "clk" : "pclk";
  endfunction

  // xorshift generator
  function automatic logic [31:0] next_state(logic [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  // stimulus and response by cycle
  logic [CHAINS-1:0] stimulus [];
  logic [CHAINS-1:0] response [];

  task automatic shift();
    logic [31:0] state [CHAINS];

    foreach (state[chain]) begin
      state[chain] = (32'h9e3779b9 * (seed + 1)) ^ (32'h85ebca6b * (chain + 1));
      if (state[chain] == 0) begin
        state[chain] = 32'h1;
      end
    end

    // Inputs change 5 ns after the falling edge and outputs are sampled
    // 5 ns before the rising one, so neither meets a clock edge.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      #5ns;
      foreach (state[chain]) begin
        state[chain] = next_state(state[chain]);
        stimulus[cycle][chain] = state[chain][31];
      end
      scan_in = stimulus[cycle];
      #15ns;
      response[cycle] = scan_out;
      #30ns;
    end
  endtask

  // mismatches at one delay
  function automatic int mismatches(int chain, int delay, int limit, output int first);
    int count = 0;
    first = -1;
    for (int cycle = delay; cycle < cycles && count < limit; cycle++) begin
      if (response[cycle][chain] !== stimulus[cycle - delay][chain]) begin
        if (first < 0) begin
          first = cycle;
        end
        count++;
      end
    end
    return count;
  endfunction

  int failures = 0;
  int lengths [CHAINS];

  task automatic fail(int chain, string reason);
    failures++;
    $display("SCAN FAIL: chain %0d %s", chain, reason);
    $error("scan chain %0d fails", chain);
  endtask

  // The length is the smallest delay at which every bit from then on
  // matches. Otherwise the share of mismatches at each delay tells a broken
  // bit or an inversion from a broken link.
  task automatic judge(int chain);
    int first;
    int best_delay = -1;
    int best_count;
    int inverted_delay = -1;
    int inverted_count;
    int unknown_first = -1;
    int unknown_count = 0;

    lengths[chain] = -1;
    for (int delay = 0; delay <= bound; delay++) begin
      if (mismatches(chain, delay, 1, first) == 0) begin
        lengths[chain] = delay;
        break;
      end
    end

    if (lengths[chain] >= 0) begin
      $display("CHAIN %0d %s length %0d", chain, clock_name(chain), lengths[chain]);
      if (expected[chain] >= 0 && lengths[chain] != expected[chain]) begin
        fail(chain, $sformatf("length %0d, %0d expected", lengths[chain], expected[chain]));
      end
      return;
    end

    for (int cycle = bound; cycle < cycles; cycle++) begin
      if ($isunknown(response[cycle][chain])) begin
        if (unknown_first < 0) begin
          unknown_first = cycle;
        end
        unknown_count++;
      end
    end
    if (unknown_count > 0) begin
      fail(chain, $sformatf("output unknown on %0d of the last %0d cycles, first at cycle %0d",
                            unknown_count, cycles - bound, unknown_first));
      return;
    end

    for (int delay = 0; delay <= bound; delay++) begin
      int count = mismatches(chain, delay, cycles, first);
      int compared = cycles - delay;
      if (best_delay < 0 || count * (cycles - best_delay) < best_count * compared) begin
        best_count = count;
        best_delay = delay;
      end
      if (inverted_delay < 0 || (compared - count) * (cycles - inverted_delay) < inverted_count * compared) begin
        inverted_count = compared - count;
        inverted_delay = delay;
      end
    end
    if (best_count <= (cycles - best_delay) / 8) begin
      void'(mismatches(chain, best_delay, cycles, first));
      fail(chain, $sformatf("%0d bits differ after the flush at length %0d, first at cycle %0d",
                            best_count, best_delay, first));
    end else if (inverted_count <= (cycles - inverted_delay) / 8) begin
      fail(chain, $sformatf("output inverted at length %0d", inverted_delay));
    end else begin
      fail(chain, $sformatf("no length up to %0d reproduces scan_in", bound));
    end
  endtask

  // The flops start unknown, so each output should turn known only once its chain is flushed.
  task automatic report_flush();
    string text = "note: outputs known from cycles";

    for (int chain = 0; chain < CHAINS; chain++) begin
      int known = 0;
      for (int cycle = 0; cycle < cycles; cycle++) begin
        if ($isunknown(response[cycle][chain])) begin
          known = cycle + 1;
        end
      end
      text = $sformatf("%s %0d", text, known);
    end
    $display("%s", text);
  endtask

  initial begin
    void'($value$plusargs("scan_bound=%d", bound));
    void'($value$plusargs("scan_seed=%d", seed));
    foreach (expected[chain]) begin
      expected[chain] = -1;
      void'($value$plusargs($sformatf("scan_length_%0d=%%d", chain), expected[chain]));
    end

    cycles = 2 * bound + MARGIN;
    stimulus = new[cycles];
    response = new[cycles];
    $display("note: %0d shift cycles of 50 ns, lengths searched up to %0d, seed %0d", cycles, bound, seed);
    shift();

    for (int chain = 0; chain < CHAINS; chain++) begin
      judge(chain);
    end
    report_flush();

    if (failures == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("note: %0d of %0d chains failed", failures, CHAINS);
    end
    $finish;
  end

endmodule

// Self-checking top-level testbench of kpd
module kpd_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // register map
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_IRQ_STATUS = 12'h008;
  localparam logic [11:0] ADDR_IRQ_ENABLE = 12'h00C;
  localparam logic [11:0] ADDR_FRAME_SIZE = 12'h010;
  localparam logic [11:0] ADDR_CONTRAST = 12'h018;
  localparam logic [11:0] ADDR_KERNEL = 12'h040;
  localparam logic [11:0] ADDR_SNAP_FRAMES = 12'h100;
  localparam logic [11:0] ADDR_SNAP_KEYPOINTS = 12'h104;
  localparam logic [11:0] ADDR_SNAP_FLAGS = 12'h108;
  localparam logic [27:0] ID_UPPER = 28'h4B5_0440;
  localparam int CONFIG_REGS = 29;

  // case storage
  localparam int BEATS_PER_TILE = 2048;
  localparam int STIM_DEPTH = 1 << 17;
  localparam int EXPECT_DEPTH = 1 << 14;
  localparam int MAX_FRAMES = 64;
  localparam int MAX_TILES = STIM_DEPTH / BEATS_PER_TILE;

  // timing
  localparam real PCLK_PERIOD_NS = 25.0;
  localparam real PCLK_PHASE_NS = 3.217;
  localparam real RESET_NS = 100.0;
  localparam int IDLE_LIMIT = 100000;

  // ports
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic [15:0] pix_tdata = '0;
  logic pix_tvalid = 1'b0;
  logic pix_tlast = 1'b0;
  logic pix_tuser = 1'b0;
  logic pix_tready;
  logic [63:0] kp_tdata;
  logic kp_tvalid;
  logic kp_tlast;
  logic kp_tready = 1'b0;
  logic pclk = 1'b0;
  logic presetn = 1'b1;
  logic [11:0] apb_paddr = '0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic irq;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  kpd dut (.*);

  // run control
  string test_name = "basic";
  string case_dir = "tests/cases";
  int seed = 1;
  real clk_period_ns = 7.843;
  bit failed = 1'b0;
  bit abort_case = 1'b0;
  bit started = 1'b0;
  longint unsigned clk_cycle = 0;
  longint unsigned watchdog_cycles = 400000;
  string waiting_for = "start";

  function automatic void fail(string message);
    if (!failed) begin
      failed = 1'b1;
      $display("[%0t] BENCH FAIL: %s", $time, message);
      $finish;
    end
  endfunction

  function automatic void note(string message);
    if (!failed) $display("[%0t] %s", $time, message);
  endfunction

  // random streams
  int unsigned pix_random = 1;
  int unsigned kp_random = 1;
  int unsigned seq_random = 1;

  function automatic int unsigned next_random(inout int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic int unsigned seq_below(int unsigned limit);
    return next_random(seq_random) % limit;
  endfunction

  // clocks
  initial begin
    real high_ns;
    real low_ns;
    int period_ps;
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    period_ps = int'(clk_period_ns * 1000.0);
    high_ns = real'(period_ps / 2) / 1000.0;
    low_ns = real'(period_ps - period_ps / 2) / 1000.0;
    forever begin
      #(low_ns) clk = 1'b1;
      #(high_ns) clk = 1'b0;
    end
  end

  initial begin
    #(PCLK_PHASE_NS);
    forever #(PCLK_PERIOD_NS / 2.0) pclk = ~pclk;
  end

  always @(posedge clk) clk_cycle <= clk_cycle + 1;

  // case data
  logic [31:0] stim_mem [STIM_DEPTH];
  logic [67:0] expect_mem [EXPECT_DEPTH];
  logic [17:0] beat_mem [STIM_DEPTH];
  int frame_count;
  int beat_total;
  int record_total;
  int frame_beat_first [MAX_FRAMES];
  int frame_beat_count [MAX_FRAMES];
  int frame_config_word [MAX_FRAMES];
  bit frame_commit [MAX_FRAMES];
  bit frame_reset [MAX_FRAMES];
  bit frame_cut [MAX_FRAMES];
  bit frame_overflow [MAX_FRAMES];
  int frame_record_first [MAX_FRAMES];
  int frame_record_count [MAX_FRAMES];

  task automatic load_case(string name);
    string stim_path;
    string expect_path;
    int handle;
    int word;
    int record;
    int frame;

    stim_path = {case_dir, "/", name, ".stim.hex"};
    expect_path = {case_dir, "/", name, ".expect.hex"};
    handle = $fopen(stim_path, "r");
    if (handle == 0) begin
      fail({"cannot open ", stim_path});
      return;
    end
    $fclose(handle);
    handle = $fopen(expect_path, "r");
    if (handle == 0) begin
      fail({"cannot open ", expect_path});
      return;
    end
    $fclose(handle);

    // all ones marks words that the file did not fill
    foreach (stim_mem[i]) stim_mem[i] = '1;
    foreach (expect_mem[i]) expect_mem[i] = '1;
    $readmemh(stim_path, stim_mem);
    $readmemh(expect_path, expect_mem);

    frame_count = int'(stim_mem[0]);
    if (frame_count < 1 || frame_count > MAX_FRAMES)
      fail($sformatf("%s: bad frame count %h", stim_path, stim_mem[0]));
    word = 1;
    beat_total = 0;
    for (frame = 0; frame < frame_count; frame++) begin
      logic [31:0] header;
      int beats;
      header = stim_mem[word];
      beats = int'(stim_mem[word + 1]);
      if (header[7:0] != 8'd0 || header[28:17] != '0 || beats <= 0 || beats % BEATS_PER_TILE != 0
          || beat_total + beats > STIM_DEPTH || (header[29] && frame != frame_count - 1))
        fail($sformatf("%s: bad header of frame %0d at word %0d", stim_path, frame, word));
      word += 2;
      frame_commit[frame] = header[31];
      frame_reset[frame] = header[30];
      frame_cut[frame] = header[29];
      frame_overflow[frame] = header[16];
      frame_config_word[frame] = word;
      if (header[31]) word += CONFIG_REGS;
      frame_beat_first[frame] = beat_total;
      frame_beat_count[frame] = beats;
      for (int beat = 0; beat < beats; beat++) begin
        if (word >= STIM_DEPTH || stim_mem[word][31:18] != '0)
          fail($sformatf("%s: beat %0d of frame %0d missing or bad at word %0d", stim_path, beat, frame, word));
        beat_mem[beat_total + beat] = stim_mem[word][17:0];
        word++;
      end
      beat_total += beats;
    end
    if (word < STIM_DEPTH && stim_mem[word] != '1)
      fail($sformatf("%s: words after the last frame", stim_path));

    record_total = int'(expect_mem[0]);
    if (record_total < 1 || record_total >= EXPECT_DEPTH)
      fail($sformatf("%s: bad record count %h", expect_path, expect_mem[0]));
    // records move down by one, so index 0 is the first record
    for (record = 0; record < record_total; record++) begin
      expect_mem[record] = expect_mem[record + 1];
      if (expect_mem[record][67:65] != '0)
        fail($sformatf("%s: record %0d missing or bad", expect_path, record));
    end
    if (expect_mem[record_total + 1] != '1)
      fail($sformatf("%s: more records than its count", expect_path));

    // records of each frame end with kp_tlast, but for a frame cut short
    record = 0;
    for (frame = 0; frame < frame_count; frame++) begin
      frame_record_first[frame] = record;
      if (frame_cut[frame]) begin
        for (; record < record_total; record++)
          if (expect_mem[record][64]) fail($sformatf("%s: end of frame in the frame cut short", expect_path));
        frame_record_count[frame] = record - frame_record_first[frame];
        break;
      end
      while (record < record_total && !expect_mem[record][64]) record++;
      if (record >= record_total)
        fail($sformatf("%s: frame %0d has no end-of-frame record", expect_path, frame));
      record++;
      frame_record_count[frame] = record - frame_record_first[frame];
    end
    if (record != record_total)
      fail($sformatf("%s: records after the last end of frame", expect_path));
    note($sformatf("case %s: %0d frames, %0d tiles, %0d records", name, frame_count,
                   beat_total / BEATS_PER_TILE, record_total));
  endtask

  function automatic logic [31:0] config_value(int frame, int index);
    return stim_mem[frame_config_word[frame] + index];
  endfunction

  function automatic logic [11:0] config_address(int index);
    return index < 4 ? 12'h010 + 12'(4 * index) : ADDR_KERNEL + 12'(4 * (index - 4));
  endfunction

  function automatic logic [31:0] config_mask(int index);
    case (index)
      0: return 32'h0FFF_0FFF;
      1: return 32'h0000_0007;
      3: return 32'h0000_0FFF;
      default: return 32'h0000_07FF;
    endcase
  endfunction

  // pixel driver
  int pix_index = 0;
  int pix_sends = 0;
  int pix_end = 0;
  bit pix_full_rate = 1'b0;
  int pix_gap_percent = 0;
  int pix_flip_index = -1;
  logic [17:0] pix_flip_mask = '0;
  longint unsigned tile_accept_cycle [MAX_TILES];
  real tile_accept_ns [MAX_TILES];
  longint unsigned beats_accepted = 0;
  longint unsigned pix_stall_cycles = 0;

  always @(posedge clk) begin
    // the source drops its frame together with the core
    if (!rst_n) begin
      pix_tvalid <= 1'b0;
      pix_end = pix_index;
    end else begin
      if (pix_tvalid && pix_tready) begin
        if (pix_index % BEATS_PER_TILE == 0) begin
          tile_accept_cycle[pix_index / BEATS_PER_TILE] = clk_cycle;
          tile_accept_ns[pix_index / BEATS_PER_TILE] = $realtime;
        end
        pix_index = pix_index + 1;
        beats_accepted = beats_accepted + 1;
      end
      if (pix_tvalid && !pix_tready) begin
        // AXI4-Stream: hold the beat until it is taken
        pix_stall_cycles = pix_stall_cycles + 1;
      end else if (pix_index < pix_end
                   && (pix_full_rate || next_random(pix_random) % 100 >= pix_gap_percent)) begin
        pix_tvalid <= 1'b1;
        {pix_tuser, pix_tlast, pix_tdata} <= beat_mem[pix_index] ^ (pix_index == pix_flip_index ? pix_flip_mask : 18'd0);
      end else begin
        pix_tvalid <= 1'b0;
      end
    end
  end

  // keypoint monitor and checker
  bit kp_always_ready = 1'b0;
  bit kp_force_low = 1'b0;
  int kp_ready_percent = 100;
  int kp_burst_per_mille = 0;
  int kp_burst_max = 0;
  int kp_burst_left = 0;
  bit kp_hold_pending = 1'b0;
  logic [64:0] kp_hold_value;
  int unsigned seen_frames = 0;
  int unsigned seen_keypoints = 0;
  longint unsigned records_taken = 0;
  int candidate_next [2];
  int candidate_stop [2];
  bit candidate_live [2] = '{1'b0, 1'b0};
  int candidate_done = -1;
  int candidate_base = 0;
  string candidate_name [2];

  function automatic string describe(logic [67:0] value);
    if (value[63])
      return $sformatf("%017h (end of frame, octave %0d, tlast %0d)", value, value[62:60], value[64]);
    return $sformatf("%017h (octave %0d, y %0d, x %0d, layer %0d, polarity %0d, DoG %0d, tlast %0d)",
                     value, value[62:60], value[59:48], value[47:36], value[35:34], value[33],
                     $signed(value[11:0]), value[64]);
  endfunction

  function automatic void take_record(logic [67:0] got);
    bit matched;
    string report;
    matched = 1'b0;
    report = "";
    if (!candidate_live[0] && !candidate_live[1])
      fail($sformatf("record %0d not expected: got %s", records_taken, describe(got)));
    for (int c = 0; c < 2; c++) begin
      if (!candidate_live[c]) continue;
      if (candidate_next[c] >= candidate_stop[c]) begin
        report = {report, $sformatf(" %s: no more records expected (%0d received);", candidate_name[c],
                                    candidate_stop[c] - candidate_base)};
        candidate_live[c] = 1'b0;
      end else if (expect_mem[candidate_next[c]] !== got) begin
        report = {report, $sformatf(" %s: record %0d expected %s;", candidate_name[c], candidate_next[c],
                                    describe(expect_mem[candidate_next[c]]))};
        candidate_live[c] = 1'b0;
      end else begin
        candidate_next[c]++;
        matched = 1'b1;
        if (candidate_next[c] == candidate_stop[c]) candidate_done = c;
      end
    end
    if (!matched) fail({"keypoint mismatch:", report, " got ", describe(got)});
    records_taken++;
    if (got[63]) seen_frames++;
    else seen_keypoints++;
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      seen_frames = 0;
      seen_keypoints = 0;
      kp_hold_pending = 1'b0;
    end else if (started) begin
      if (kp_hold_pending) begin
        if (!kp_tvalid) fail("kp_tvalid fell before kp_tready took the record");
        else if ({kp_tlast, kp_tdata} !== kp_hold_value)
          fail($sformatf("kp_tdata or kp_tlast changed while stalled: %017h then %017h",
                         kp_hold_value, {kp_tlast, kp_tdata}));
      end
      if (kp_tvalid && kp_tready) take_record({3'b000, kp_tlast, kp_tdata});
      kp_hold_pending = kp_tvalid && !kp_tready;
      kp_hold_value = {kp_tlast, kp_tdata};
    end

    if (kp_force_low) begin
      kp_tready <= 1'b0;
    end else if (kp_always_ready) begin
      kp_tready <= 1'b1;
    end else if (kp_burst_left > 0) begin
      kp_burst_left--;
      kp_tready <= 1'b0;
    end else if (next_random(kp_random) % 1000 < kp_burst_per_mille) begin
      kp_burst_left = 1 + next_random(kp_random) % kp_burst_max;
      kp_tready <= 1'b0;
    end else begin
      kp_tready <= next_random(kp_random) % 100 < kp_ready_percent;
    end
  end

  // reset windows of the streams
  int clk_reset_edges = 0;
  int clk_edges_since_release = 1000;
  bit core_reset_done = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      clk_reset_edges++;
      clk_edges_since_release = 0;
      if (clk_reset_edges >= 3) core_reset_done = 1'b1;
    end else if (clk_edges_since_release < 1000) begin
      clk_edges_since_release++;
    end
    if (core_reset_done && (!rst_n || clk_edges_since_release <= 2)) begin
      if (pix_tready !== 1'b0)
        fail($sformatf("pix_tready is %b during rst_n or %0d clk edges after its release", pix_tready,
                       clk_edges_since_release));
      if (kp_tvalid !== 1'b0)
        fail($sformatf("kp_tvalid is %b during rst_n or %0d clk edges after its release", kp_tvalid,
                       clk_edges_since_release));
    end
  end

  // reset window of APB, irq samples
  int pclk_reset_edges = 0;
  int pclk_edges_since_release = 1000;
  bit apb_reset_done = 1'b0;
  logic irq_previous = 1'b0;
  logic irq_previous_pclk = 1'b0;
  longint unsigned irq_rise_cycle = 0;
  longint unsigned pclk_cycle = 0;
  longint unsigned irq_rise_pclk = 0;
  int irq_pulse = 0;
  int irq_pulse_longest = 0;

  always @(posedge pclk) begin
    pclk_cycle <= pclk_cycle + 1;
    irq_pulse = apb_reset_done && irq === 1'b1 ? irq_pulse + 1 : 0;
    if (irq_pulse > irq_pulse_longest) irq_pulse_longest = irq_pulse;
    if (!presetn) begin
      pclk_reset_edges++;
      pclk_edges_since_release = 0;
      if (pclk_reset_edges >= 3) apb_reset_done = 1'b1;
    end else if (pclk_edges_since_release < 1000) begin
      pclk_edges_since_release++;
    end
    if (apb_reset_done && (!presetn || pclk_edges_since_release <= 2) && apb_pready !== 1'b0)
      fail($sformatf("apb_pready is %b during presetn or %0d pclk edges after its release", apb_pready,
                     pclk_edges_since_release));
    if (apb_reset_done && irq === 1'b1 && !irq_previous_pclk) irq_rise_pclk = pclk_cycle;
    irq_previous_pclk = apb_reset_done && irq === 1'b1;
  end

  always @(posedge clk) begin
    if (apb_reset_done && irq === 1'b1 && !irq_previous) irq_rise_cycle = clk_cycle;
    irq_previous = apb_reset_done && irq === 1'b1;
  end

  // activity watchdog and run limit
  longint unsigned apb_transfers = 0;
  longint unsigned idle_cycles = 0;
  longint unsigned activity_previous = 0;

  always @(posedge clk) begin
    if (started) begin
      if (beats_accepted + records_taken + apb_transfers != activity_previous) idle_cycles = 0;
      else idle_cycles++;
      activity_previous = beats_accepted + records_taken + apb_transfers;
      if (idle_cycles > IDLE_LIMIT)
        fail($sformatf("no transfer on any port for %0d clk cycles while waiting for %s", IDLE_LIMIT, waiting_for));
      if (clk_cycle > watchdog_cycles)
        fail($sformatf("watchdog: %0d clk cycles, still waiting for %s", watchdog_cycles, waiting_for));
    end
  end

  // APB master
  realtime apb_complete_ns;
  bit apb_strict = 1'b0;

  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output logic error);
    int extra;
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? data : 32'h0;
    @(negedge pclk);
    apb_penable = 1'b1;
    extra = 0;
    while (apb_pready !== 1'b1) begin
      @(negedge pclk);
      extra++;
      if (extra > 64)
        fail($sformatf("APB %s of %03h not answered after %0d access cycles", write ? "write" : "read", address, extra));
    end
    read_data = apb_prdata;
    error = apb_pslverr;
    if (^{read_data, error} === 1'bx)
      fail($sformatf("APB %s of %03h answered with unknown data or response", write ? "write" : "read", address));
    @(posedge pclk);
    apb_complete_ns = $realtime;
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_transfers++;
    if (apb_strict && extra != 0)
      fail($sformatf("APB %s of %03h took %0d access cycles, not one", write ? "write" : "read", address, extra + 1));
  endtask

  task automatic apb_write(logic [11:0] address, logic [31:0] data, bit expect_error = 1'b0);
    logic [31:0] unused;
    logic error;
    apb_transfer(1'b1, address, data, unused, error);
    if (error !== expect_error && !abort_case)
      fail($sformatf("write of %08h to %03h: PSLVERR %b, expected %b", data, address, error, expect_error));
    shadow_track(address, data, error);
  endtask

  task automatic apb_read(logic [11:0] address, output logic [31:0] data, input bit expect_error = 1'b0);
    logic error;
    apb_transfer(1'b0, address, 32'h0, data, error);
    if (error !== expect_error && !abort_case)
      fail($sformatf("read of %03h: PSLVERR %b, expected %b", address, error, expect_error));
  endtask

  task automatic apb_check(logic [11:0] address, logic [31:0] expected, string what);
    logic [31:0] data;
    apb_read(address, data);
    if (data !== expected) fail($sformatf("%s: read %08h from %03h, expected %08h", what, data, address, expected));
  endtask

  // shadow registers as written
  logic [31:0] shadow_model [CONFIG_REGS];
  bit shadow_known [CONFIG_REGS];

  function automatic int shadow_index(logic [11:0] address);
    for (int i = 0; i < CONFIG_REGS; i++)
      if (config_address(i) == {address[11:2], 2'b00}) return i;
    return -1;
  endfunction

  function automatic void shadow_track(logic [11:0] address, logic [31:0] data, logic error);
    int index;
    index = shadow_index(address);
    if (index >= 0 && !error) begin
      shadow_model[index] = data & config_mask(index);
      shadow_known[index] = 1'b1;
    end
  endfunction

  task automatic check_shadows(string what);
    logic [31:0] data;
    for (int i = 0; i < CONFIG_REGS; i++) begin
      if (!shadow_known[i]) continue;
      apb_read(config_address(i), data);
      if (data !== shadow_model[i])
        fail($sformatf("%s: shadow %03h reads %08h, last written %08h", what, config_address(i), data, shadow_model[i]));
    end
  endtask

  // configuration and commit
  bit commit_outstanding = 1'b0;

  task automatic write_config(int frame, bit changed_only = 1'b0);
    logic [31:0] value;
    for (int i = 0; i < CONFIG_REGS; i++) begin
      value = config_value(frame, i) & config_mask(i);
      if (changed_only && shadow_known[i] && shadow_model[i] == value) continue;
      apb_write(config_address(i), config_value(frame, i));
    end
  endtask

  task automatic poll_ctrl(int bit_index, logic level, int limit, string what);
    logic [31:0] data;
    int reads;
    reads = 0;
    waiting_for = what;
    while (!abort_case) begin
      apb_read(ADDR_CTRL, data);
      if (data[31:2] != '0) fail($sformatf("CTRL reads %08h, reserved bits set", data));
      if (data[bit_index] === level) break;
      reads++;
      if (reads >= limit) fail($sformatf("%s: CTRL bit %0d still %b after %0d reads", what, bit_index, data[bit_index], reads));
    end
  endtask

  // commit timing rule: BUSY seen, then 8 pclk cycles before the first beat
  task automatic commit_start();
    apb_write(ADDR_CTRL, 32'h1);
    poll_ctrl(0, 1'b1, 20, "COMMIT_BUSY after a commit");
    repeat (8) @(posedge pclk);
    commit_outstanding = 1'b1;
  endtask

  task automatic commit_finish(bit expect_done, int limit = 2000);
    logic [31:0] status;
    if (abort_case) return;
    poll_ctrl(0, 1'b0, limit, "COMMIT_BUSY to fall");
    apb_read(ADDR_IRQ_STATUS, status);
    if (status[0] !== expect_done)
      fail($sformatf("IRQ_STATUS.COMMIT_DONE is %b after the commit, expected %b", status[0], expect_done));
    apb_write(ADDR_IRQ_STATUS, 32'h1);
    commit_outstanding = 1'b0;
  endtask

  // streams from the sequencer
  task automatic send_beats(int first, int count, bit wait_done = 1'b1);
    if (pix_index != pix_end) fail("bench: pixel driver busy");
    pix_index = first;
    pix_end = first + count;
    pix_sends++;
    if (wait_done) wait_beats();
  endtask

  task automatic wait_beats();
    waiting_for = "pixel beats";
    wait (pix_index == pix_end);
  endtask

  task automatic expect_records(int first, int count, string name = "expected");
    candidate_base = first;
    candidate_next[0] = first;
    candidate_stop[0] = first + count;
    candidate_name[0] = name;
    candidate_live[0] = 1'b1;
    candidate_live[1] = 1'b0;
    candidate_done = count == 0 ? 0 : -1;
  endtask

  task automatic expect_either(int frame_a, int frame_b, string name_a, string name_b);
    candidate_base = 0;
    candidate_next[0] = frame_record_first[frame_a];
    candidate_stop[0] = frame_record_first[frame_a] + frame_record_count[frame_a];
    candidate_next[1] = frame_record_first[frame_b];
    candidate_stop[1] = frame_record_first[frame_b] + frame_record_count[frame_b];
    candidate_name[0] = name_a;
    candidate_name[1] = name_b;
    candidate_live[0] = 1'b1;
    candidate_live[1] = 1'b1;
    candidate_done = -1;
  endtask

  task automatic expect_nothing();
    candidate_live[0] = 1'b0;
    candidate_live[1] = 1'b0;
    candidate_done = -1;
  endtask

  task automatic wait_records(string what, output int which);
    waiting_for = what;
    wait (candidate_done >= 0);
    which = candidate_done;
  endtask

  // snapshot
  task automatic snapshot(output logic [31:0] frames, output logic [31:0] keypoints, output logic [31:0] flags);
    logic [31:0] status;
    apb_write(ADDR_IRQ_STATUS, 32'h2);
    apb_write(ADDR_CTRL, 32'h2);
    poll_ctrl(1, 1'b0, 50, "SNAP_BUSY to fall");
    apb_read(ADDR_IRQ_STATUS, status);
    if (status[1] !== 1'b1) fail($sformatf("IRQ_STATUS reads %08h after a snapshot, SNAP_DONE not set", status));
    apb_write(ADDR_IRQ_STATUS, 32'h2);
    apb_read(ADDR_SNAP_FRAMES, frames);
    apb_read(ADDR_SNAP_KEYPOINTS, keypoints);
    apb_read(ADDR_SNAP_FLAGS, flags);
  endtask

  // BAND_OVF comes from the frames sent since the last snapshot or rst_n
  bit band_overflow_expected = 1'b0;

  task automatic check_counts(string what, logic [1:0] errors_expected = 2'b00);
    logic [31:0] frames;
    logic [31:0] keypoints;
    logic [31:0] flags;
    logic [2:0] flags_expected;
    flags_expected = {band_overflow_expected, errors_expected};
    band_overflow_expected = 1'b0;
    snapshot(frames, keypoints, flags);
    if (frames !== seen_frames || keypoints !== seen_keypoints)
      fail($sformatf("%s: snapshot has %0d frames and %0d keypoints, the port carried %0d and %0d", what,
                     frames, keypoints, seen_frames, seen_keypoints));
    if (flags !== {29'd0, flags_expected})
      fail($sformatf("%s: SNAP_FLAGS reads %08h, expected %08h (BAND_OVF, TILE_ERR, FRAME_ERR)", what, flags,
                     {29'd0, flags_expected}));
  endtask

  // whole case
  // A frame marked for rst_n waits for the records before it, and each such frame starts a new
  // list of expected records.
  task automatic run_case(int first_frame = 0, int last_frame = -1);
    int segment;
    if (last_frame < 0) last_frame = frame_count - 1;
    segment = first_frame;
    for (int frame = first_frame; frame <= last_frame; frame++) begin
      if (frame_reset[frame]) begin
        if (frame > segment) finish_frames(segment, frame - 1);
        poll_ctrl(0, 1'b0, 20, "no commit pending before rst_n");
        @(posedge clk);
        #1;
        pulse_rst_n();
        segment = frame;
      end
      if (frame == segment) begin
        int last;
        last = frame;
        while (last < last_frame && !frame_reset[last + 1]) last++;
        expect_records(frame_record_first[frame],
                       frame_record_first[last] + frame_record_count[last] - frame_record_first[frame]);
      end
      if (frame_overflow[frame]) band_overflow_expected = 1'b1;
      if (frame_commit[frame] || frame == segment) begin
        wait_beats();
        if (frame_commit[frame]) begin
          if (commit_outstanding) commit_finish(1'b1);
          write_config(frame);
          commit_start();
        end
        send_beats(frame_beat_first[frame], frame_beat_count[frame], 1'b0);
      end else begin
        if (pix_index == pix_end && pix_index != frame_beat_first[frame])
          fail("bench: frames out of order");
        pix_end += frame_beat_count[frame];
      end
    end
    finish_frames(segment, last_frame);
  endtask

  task automatic finish_frames(int first_frame, int last_frame);
    int which;
    wait_beats();
    wait_records($sformatf("records of frames %0d to %0d", first_frame, last_frame), which);
    if (commit_outstanding) commit_finish(1'b1);
    // a frame cut short must not end
    if (frame_cut[last_frame]) begin
      waiting_for = "quiet keypoint port after a frame cut short";
      repeat (2 * BEATS_PER_TILE) @(posedge clk);
    end
  endtask

  // stream settings
  task automatic streams_full_rate();
    pix_full_rate = 1'b1;
    kp_always_ready = 1'b1;
  endtask

  task automatic streams_random();
    pix_full_rate = 1'b0;
    kp_always_ready = 1'b0;
    pix_gap_percent = 5 + seq_below(30);
    kp_ready_percent = 40 + seq_below(50);
    kp_burst_per_mille = 1 + seq_below(3);
    kp_burst_max = 100 + seq_below(700);
    note($sformatf("stalls: pixel gaps %0d%%, kp_tready %0d%%, bursts %0d per mille up to %0d cycles",
                   pix_gap_percent, kp_ready_percent, kp_burst_per_mille, kp_burst_max));
  endtask

  // resets
  realtime presetn_release_ns;
  int unsigned frames_before_reset;
  int unsigned keypoints_before_reset;
  int restart_first = -1;
  int restart_count = 0;

  // rst_n for 100 ns; the caller places it 1 ns after a clk edge
  task automatic pulse_rst_n();
    frames_before_reset = seen_frames;
    keypoints_before_reset = seen_keypoints;
    band_overflow_expected = 1'b0;
    rst_n = 1'b0;
    expect_nothing();
    #1;
    if (core_reset_done && (pix_tready !== 1'b0 || kp_tvalid !== 1'b0))
      fail("pix_tready or kp_tvalid not 0 right after rst_n asserted");
    #(RESET_NS - 1.0);
    // a beat restarts in the first clk cycle after the release
    if (restart_first >= 0) begin
        pix_index = restart_first;
      pix_end = restart_first + restart_count;
      pix_sends++;
      restart_first = -1;
    end
    rst_n = 1'b1;
  endtask

  int presetn_pulses = 0;

  task automatic pulse_presetn();
    presetn_pulses++;
    presetn = 1'b0;
    #1;
    if (apb_reset_done && apb_pready !== 1'b0) fail("apb_pready not 0 right after presetn asserted");
    #(RESET_NS - 1.0);
    presetn = 1'b1;
    presetn_release_ns = $realtime;
  endtask

  // power-up: both resets together, released apart
  task automatic power_up(bit random_release);
    real rst_n_hold;
    real presetn_hold;
    rst_n_hold = random_release ? RESET_NS + 0.137 * real'(seq_below(400)) : RESET_NS + 40.3;
    presetn_hold = random_release ? RESET_NS + 0.137 * real'(seq_below(400)) : RESET_NS + 52.9;
    #0.5;
    rst_n = 1'b0;
    presetn = 1'b0;
    fork
      #(rst_n_hold) rst_n = 1'b1;
      #(presetn_hold) presetn = 1'b1;
    join
    started = 1'b1;
    repeat (4) @(posedge pclk);
  endtask

  // workload

  task automatic test_workload();
    logic [31:0] id;
    int tiles;
    real tile_cycles;
    load_case("workload");
    apb_read(ADDR_ID, id);
    if (id[31:4] !== ID_UPPER || !(id[3:0] inside {4'd1, 4'd2})) fail($sformatf("ID reads %08h", id));
    streams_full_rate();
    run_case();
    tiles = beat_total / BEATS_PER_TILE;
    if (tiles < 3) fail("workload case has fewer than three tiles");
    tile_cycles = real'(tile_accept_cycle[tiles - 1] - tile_accept_cycle[1]) / real'(tiles - 2);
    note($sformatf("steady state: %0.3f cycles per tile over %0d tiles", tile_cycles, tiles - 2));
    $display("FIGURE tile_cycles %0d", int'($ceil(tile_cycles)));
    $display("FIGURE lanes %0d", id[3:0]);
    $display("FIGURE steady_start_ns %0d", int'(tile_accept_ns[1]));
    $display("FIGURE steady_end_ns %0d", int'(tile_accept_ns[tiles - 1]));
    check_counts("workload");
  endtask

  // cases with stalls

  // every case starts from reset
  task automatic next_case(string name);
    wait_beats();
    poll_ctrl(0, 1'b0, 20, "no commit pending before the next case");
    @(posedge clk);
    #1;
    pulse_rst_n();
    load_case(name);
  endtask

  // back to back at full rate, so that a commit meets the last slots of the frame before it
  task automatic test_handover();
    next_case("handover");
    streams_full_rate();
    run_case();
    check_counts("handover");
  endtask

  // The two keypoints of the case fill the egress buffer while kp_tready is low, and every later
  // candidate is dropped, so the whole frame must still go in.
  task automatic test_beyond_edge();
    int which;
    int limit;
    next_case("beyond_edge");
    if (frame_count != 1 || frame_record_count[0] != 3) fail("case beyond_edge must be one frame with two keypoints");
    streams_random();
    pix_full_rate = 1'b1;
    kp_force_low = 1'b1;
    expect_records(0, record_total);
    write_config(0);
    commit_start();
    send_beats(frame_beat_first[0], frame_beat_count[0], 1'b0);
    waiting_for = "the pixels of a frame with kp_tready low";
    limit = frame_beat_count[0] + 2 * BEATS_PER_TILE;
    for (int cycle = 0; cycle < limit && pix_index != pix_end; cycle++) @(posedge clk);
    if (pix_index != pix_end)
      fail($sformatf("kp_tready low with two records waiting: the input stopped at beat %0d of %0d, although every later candidate is dropped",
                     pix_index - frame_beat_first[0], frame_beat_count[0]));
    kp_force_low = 1'b0;
    wait_records("records of the frame sent with kp_tready low", which);
    commit_finish(1'b1);
    check_counts("beyond_edge");
  endtask

  task automatic test_band_overflow();
    next_case("band_overflow");
    if (!frame_overflow[0]) fail("case band_overflow must overflow the band store");
    streams_random();
    run_case();
    check_counts("band_overflow");
  endtask

  task automatic test_case(string name);
    load_case(name);
    streams_random();
    // The queue and the compactor hold a whole dense tile, so only a slow port fills them and
    // stops the filters.
    if (name == "dense") begin
      kp_ready_percent = 3 + seq_below(5);
      note($sformatf("kp_tready lowered to %0d%%", kp_ready_percent));
    end
    run_case();
    note($sformatf("pix_tready held a beat for %0d clk cycles", pix_stall_cycles));
    if (name == "dense" && pix_stall_cycles < 1000) fail("dense case: the keypoint stalls never held the pixel input");
    check_counts(name);
  endtask

  // frame starts on short credit
  localparam int QUEUE_DEPTH = 256;
  localparam int FIFO_DEPTH = 120;
  localparam int CREDIT_QUIET = 40000;
  localparam int FLAT_FRAMES_MAX = 100;

  // With kp_tready held at 0 the merger stops at its third record, and every later entry stays in
  // the candidate queue and then in the compactor FIFO, where it keeps its credit. A flat tile has
  // no candidate, so each flat one-tile frame keeps exactly two credits, one at each tile marker.
  // An end-of-tile slot holds three credits for R cycles, so with fewer than six free the first
  // slot of the next frame cannot follow it. The free credit falls by two a frame and passes 5 or
  // 4 before the scheduler stops.
  task automatic test_short_credit();
    int prefix;
    int settings;
    int flat_first;
    int flat_frames;
    int quiet;
    int which;
    longint unsigned accepted;
    logic [67:0] frame_end;

    // the last frame of the dense case fills the queue and leaves the FIFO short of full
    load_case("dense");
    prefix = frame_count - 1;
    settings = prefix;
    while (settings > 0 && !frame_commit[settings]) settings--;
    if (frame_beat_count[prefix] != BEATS_PER_TILE || !frame_commit[settings]
        || frame_record_first[prefix] + frame_record_count[prefix] != record_total)
      fail("case dense must end with a one-tile frame");
    if (frame_record_count[prefix] - 2 > QUEUE_DEPTH + FIFO_DEPTH - 6)
      fail("bench: the dense frame alone would use up the credit");

    flat_first = beat_total;
    for (int beat = 0; beat < BEATS_PER_TILE; beat++)
      beat_mem[flat_first + beat] = {beat == 0, beat == BEATS_PER_TILE - 1, 16'h8080};
    frame_end = expect_mem[record_total - 1];

    streams_full_rate();
    kp_force_low = 1'b1;
    write_config(settings);
    commit_start();
    send_beats(frame_beat_first[prefix], BEATS_PER_TILE, 1'b0);

    // With four or more credits free, two slots are out at a time and a tile takes about
    // 2,048 x R / 2 cycles. A longer stall means at most three, so the frame start of the current
    // tile has waited, or the scheduler has stopped at a tile marker.
    flat_frames = 0;
    quiet = 0;
    waiting_for = "the pixel input to stall on credit";
    while (quiet < CREDIT_QUIET) begin
      if (pix_index == pix_end) begin
        if (flat_frames == FLAT_FRAMES_MAX)
          fail($sformatf("%0d flat frames with kp_tready at 0 and the input never stalled", flat_frames));
        expect_mem[record_total + flat_frames] = frame_end;
        send_beats(flat_first, BEATS_PER_TILE, 1'b0);
        flat_frames++;
      end
      accepted = beats_accepted;
      @(posedge clk);
      quiet = beats_accepted == accepted ? quiet + 1 : 0;
    end
    note($sformatf("input stalled for %0d cycles in flat frame %0d with kp_tready at 0", quiet, flat_frames));

    expect_records(frame_record_first[prefix], frame_record_count[prefix] + flat_frames, "short credit");
    kp_force_low = 1'b0;
    wait_beats();
    wait_records("records of the frames sent on short credit", which);
    commit_finish(1'b1);
    check_counts("frame starts on short credit");

    pix_stall_cycles = 0;
    @(posedge clk);
    #1;
    pulse_rst_n();
  endtask

  // reset runs

  // the resets case: frames 0 and 1 carry the same pixels, committed as configurations A and B
  int active_config = -1;

  task automatic load_resets_case();
    load_case("resets");
    if (frame_count != 2 || !frame_commit[0] || !frame_commit[1] || frame_beat_count[0] != frame_beat_count[1])
      fail("case resets must have two frames of one size, each with a commit");
    for (int beat = 0; beat < frame_beat_count[0]; beat++)
      if (beat_mem[beat] != beat_mem[frame_beat_first[1] + beat]) fail("case resets: the frames differ in pixels");
    if (frame_record_count[0] == frame_record_count[1]) begin
      bit same;
      same = 1'b1;
      for (int r = 0; r < frame_record_count[0]; r++)
        if (expect_mem[r] != expect_mem[frame_record_first[1] + r]) same = 1'b0;
      if (same) fail("case resets: both configurations give the same records");
    end
  endtask

  function automatic string config_name(int which);
    return which == 0 ? "configuration A" : "configuration B";
  endfunction

  task automatic enable_irq();
    apb_write(ADDR_IRQ_ENABLE, 32'h3);
  endtask

  // one commit with no reset: clk cycles from the last beat to COMMIT_DONE
  task automatic measure_commit(output int clk_cycles, output int pclk_cycles);
    int target;
    int which;
    longint unsigned beat_cycle;
    longint unsigned beat_pclk;
    target = 1 - active_config;
    apb_write(ADDR_IRQ_STATUS, 32'h3);
    write_config(target, 1'b1);
    commit_start();
    expect_records(frame_record_first[target], frame_record_count[target], config_name(target));
    send_beats(frame_beat_first[0], frame_beat_count[0]);
    beat_cycle = clk_cycle;
    beat_pclk = pclk_cycle;
    wait (irq_rise_cycle > beat_cycle && irq_rise_pclk > beat_pclk);
    clk_cycles = int'(irq_rise_cycle - beat_cycle);
    pclk_cycles = int'(irq_rise_pclk - beat_pclk);
    wait_records("records of the reference commit", which);
    commit_finish(1'b1);
    active_config = target;
  endtask

  task automatic measure_snapshot(output int clk_cycles, output int pclk_cycles);
    logic [31:0] frames;
    logic [31:0] keypoints;
    logic [31:0] flags;
    longint unsigned start_cycle;
    longint unsigned start_pclk;
    apb_write(ADDR_IRQ_STATUS, 32'h3);
    start_cycle = clk_cycle;
    start_pclk = pclk_cycle;
    snapshot(frames, keypoints, flags);
    clk_cycles = int'(irq_rise_cycle - start_cycle);
    pclk_cycles = int'(irq_rise_pclk - start_pclk);
  endtask

  // --- rst_n

  // rst_n at a clk cycle of a commit from the active configuration to the other
  localparam int ANCHOR_WRITE = 0;
  localparam int ANCHOR_BEAT = 1;
  localparam int ANCHOR_LAST = 2;

  task automatic commit_point_rst_n(int anchor, int offset, output int landed_beat);
    int target;
    int which;
    bit reset_fired;
    logic [31:0] ctrl;
    logic [31:0] status;
    int first;
    int count;
    int generation;
    first = frame_beat_first[0];
    count = frame_beat_count[0];
    target = 1 - active_config;
    write_config(target, 1'b1);
    expect_either(active_config, target, config_name(active_config), config_name(target));
    reset_fired = 1'b0;
    landed_beat = -1;
    generation = pix_sends;
    fork
      begin
        apb_write(ADDR_CTRL, 32'h1);
        poll_ctrl(0, 1'b1, 20, "COMMIT_BUSY after a commit");
        repeat (8) @(posedge pclk);
        if (!reset_fired) send_beats(first, count);
      end
      begin
        case (anchor)
          ANCHOR_WRITE: begin
            wait (apb_psel && apb_pwrite && apb_paddr == ADDR_CTRL);
            repeat (offset) @(posedge clk);
          end
          ANCHOR_BEAT: wait (pix_sends > generation && pix_index >= first + offset);
          default: begin
            wait (pix_sends > generation && pix_index == first + count);
            repeat (offset) @(posedge clk);
          end
        endcase
        @(posedge clk);
        #1;
        reset_fired = 1'b1;
        landed_beat = pix_sends > generation ? pix_index - first : -1;
        pulse_rst_n();
      end
    join

    // the request still set in pclk is taken by the next frame, else a new commit is sent
    repeat (2) @(posedge pclk);
    apb_read(ADDR_CTRL, ctrl);
    apb_read(ADDR_IRQ_STATUS, status);
    if (ctrl[0] && status[0]) fail("COMMIT_DONE set while the commit is still pending after rst_n");
    apb_write(ADDR_IRQ_STATUS, 32'h1);
    if (!ctrl[0]) apb_write(ADDR_CTRL, 32'h1);
    poll_ctrl(0, 1'b1, 20, "COMMIT_BUSY after rst_n");
    repeat (8) @(posedge pclk);
    expect_records(frame_record_first[target], frame_record_count[target], config_name(target));
    send_beats(first, count);
    wait_records($sformatf("records after rst_n at %0d clk cycles from anchor %0d", offset, anchor), which);
    commit_finish(1'b1);
    active_config = target;
    check_counts($sformatf("snapshot after rst_n at %0d clk cycles from anchor %0d", offset, anchor));
  endtask

  // rst_n at a clk cycle of a snapshot
  task automatic snapshot_point_rst_n(int offset);
    logic [31:0] status;
    logic [31:0] frames;
    logic [31:0] keypoints;
    logic [31:0] flags;
    if (seen_frames == 0) fail("bench: no frame since rst_n before a snapshot point");
    apb_write(ADDR_IRQ_STATUS, 32'h2);
    fork
      apb_write(ADDR_CTRL, 32'h2);
      begin
        wait (apb_psel && apb_pwrite && apb_paddr == ADDR_CTRL);
        repeat (offset) @(posedge clk);
        @(posedge clk);
        #1;
        pulse_rst_n();
      end
    join
    poll_ctrl(1, 1'b0, 50, "SNAP_BUSY after rst_n");
    apb_read(ADDR_IRQ_STATUS, status);
    if (status[1] !== 1'b1) fail($sformatf("snapshot with rst_n at clk cycle %0d: SNAP_DONE not set", offset));
    apb_read(ADDR_SNAP_FRAMES, frames);
    apb_read(ADDR_SNAP_KEYPOINTS, keypoints);
    apb_read(ADDR_SNAP_FLAGS, flags);
    if (!((frames == frames_before_reset && keypoints == keypoints_before_reset) || (frames == 0 && keypoints == 0))
        || flags[31:3] != '0 || flags[1:0] != '0)
      fail($sformatf("snapshot with rst_n at clk cycle %0d: %0d frames, %0d keypoints, flags %08h; expected %0d and %0d or 0 and 0",
                     offset, frames, keypoints, flags, frames_before_reset, keypoints_before_reset));
    check_counts($sformatf("snapshot after rst_n at clk cycle %0d", offset));
  endtask

  // rst_n during pixel and keypoint transfers, each followed by a beat in the first cycle
  task automatic reset_mid_traffic();
    int which;
    int cut;
    int first;
    int count;
    first = frame_beat_first[0];
    count = frame_beat_count[0];

    // during pixel transfers of a frame whose commit is pending
    cut = 200 + seq_below(count - 400);
    write_config(0, 1'b1);
    commit_start();
    expect_records(frame_record_first[0], frame_record_count[0], config_name(0));
    send_beats(first, count, 1'b0);
    wait (pix_index >= first + cut || pix_index == pix_end);
    if (pix_index == pix_end) fail("bench: pixel reset point missed");
    @(posedge clk);
    #1;
    restart_first = first;
    restart_count = count;
    note($sformatf("rst_n at beat %0d of configuration A, beat 0 offered again in the first cycle", pix_index - first));
    pulse_rst_n();
    expect_records(frame_record_first[0], frame_record_count[0], config_name(0));
    wait_beats();
    wait_records("records of configuration A after rst_n", which);
    commit_finish(1'b1);

    // during keypoint transfers of A while B is pending on its first tile
    streams_full_rate();
    kp_always_ready = 1'b0;
    kp_ready_percent = 70;
    kp_burst_per_mille = 0;
    write_config(0, 1'b1);
    commit_start();
    expect_records(frame_record_first[0], frame_record_count[0], config_name(0));
    send_beats(first, count);
    commit_finish(1'b1);
    write_config(1, 1'b1);
    commit_start();
    send_beats(first, count, 1'b0);
    wait (pix_index >= first + 64 || pix_index == pix_end);
    if (candidate_next[0] == frame_record_first[0] + frame_record_count[0])
      fail("bench: configuration A sent all records before the keypoint reset point");
    kp_force_low = 1'b1;
    wait (kp_tvalid === 1'b1);
    @(posedge clk);
    #1;
    if (pix_index >= first + count - 16) fail("bench: keypoint reset point came after the pixel transfer");
    note($sformatf("rst_n with record %0d of configuration A waiting, at beat %0d of the next frame",
                   candidate_next[0] - frame_record_first[0], pix_index - first));
    restart_first = first;
    restart_count = count;
    pulse_rst_n();
    kp_force_low = 1'b0;
    expect_records(frame_record_first[1], frame_record_count[1], config_name(1));
    wait_beats();
    wait_records("records of configuration B after rst_n", which);
    commit_finish(1'b1);
    active_config = 1;
    check_counts("after rst_n during keypoint transfers");
  endtask

  // after rst_n with no commit the core is back on the reset configuration
  task automatic reset_configuration_check();
    int cut;
    load_case("reset_frame");
    cut = frame_count - 1;
    if (!frame_reset[cut] || !frame_cut[cut] || frame_commit[cut])
      fail("case reset_frame must end with a frame cut short after rst_n");

    // from configuration B, which has one octave
    run_case(cut, cut);
    note($sformatf("%0d tiles at the reset configuration after configuration B gave %0d keypoints",
                   frame_beat_count[cut] / BEATS_PER_TILE, seen_keypoints));

    // from octave 1 of a two-octave configuration
    @(posedge clk);
    #1;
    pulse_rst_n();
    run_case();
    note($sformatf("the same tiles after a reset at octave 1 of two gave %0d keypoints", seen_keypoints));

    @(posedge clk);
    #1;
    pulse_rst_n();
    load_resets_case();
    active_config = -1;
  endtask

  // both resets together from a random point of the case
  task automatic both_resets_random();
    int delay;
    delay = 100 + seq_below(4 * frame_beat_count[0]);
    note($sformatf("both resets %0d clk cycles into the case", delay));
    streams_random();
    fork
      run_case_abortable();
      begin
        repeat (delay) @(posedge clk);
        #1;
        abort_case = 1'b1;
        fork
          pulse_rst_n();
          pulse_presetn();
        join
      end
    join
    abort_case = 1'b0;
    commit_outstanding = 1'b0;
    apb_check(ADDR_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after both resets");
    apb_check(ADDR_IRQ_STATUS, 32'h0, "IRQ_STATUS after both resets");
    poll_ctrl(0, 1'b0, 20, "COMMIT_BUSY after both resets");
    apb_check(ADDR_CTRL, 32'h0, "CTRL after both resets");
    check_shadows("after both resets");
    streams_random();
    run_case();
    active_config = 1;
    check_counts("after both resets");
  endtask

  // the case as run_case, stopping at the abort flag
  task automatic run_case_abortable();
    int which;
    expect_records(0, record_total);
    for (int frame = 0; frame < frame_count && !abort_case; frame++) begin
      if (commit_outstanding) commit_finish(1'b1);
      if (abort_case) break;
      for (int i = 0; i < CONFIG_REGS && !abort_case; i++) begin
        logic [31:0] unused;
        logic error;
        apb_transfer(1'b1, config_address(i), config_value(frame, i), unused, error);
        shadow_track(config_address(i), config_value(frame, i), error);
      end
      if (abort_case) break;
      commit_start();
      if (abort_case) break;
      send_beats(frame_beat_first[frame], frame_beat_count[frame], 1'b0);
      wait (pix_index == pix_end || abort_case);
    end
    if (!abort_case) wait (candidate_done >= 0 || abort_case);
    if (!abort_case) commit_finish(1'b1);
    wait (abort_case);
  endtask

  task automatic test_resets_clk();
    int commit_window;
    int commit_window_pclk;
    int snap_window;
    int snap_window_pclk;
    int landed;
    int snap_points;
    int points;

    load_resets_case();
    streams_random();
    run_case();
    active_config = 1;
    check_counts("first pass of the resets case");
    reset_mid_traffic();
    reset_configuration_check();
    both_resets_random();

    // reference handshakes
    streams_random();
    enable_irq();
    measure_commit(commit_window, commit_window_pclk);
    measure_snapshot(snap_window, snap_window_pclk);
    note($sformatf("commit done %0d clk cycles after the last beat, snapshot done %0d clk cycles after its write",
                   commit_window, snap_window));
    if (commit_window <= 0 || commit_window > 2000 || snap_window <= 0 || snap_window > 200)
      fail("reference handshakes out of range");

    // sweeps, snapshot points between commit points
    snap_points = snap_window + 16;
    points = 0;
    for (int offset = 0; ; offset++) begin
      commit_point_rst_n(ANCHOR_WRITE, offset, landed);
      if (points < snap_points) snapshot_point_rst_n(points);
      points++;
      if (landed >= 16) break;
      if (offset > 400) fail("bench: rst_n sweep from the commit write never reached the pixel transfer");
    end
    note($sformatf("rst_n swept over %0d clk cycles from the setup of the commit write", points));
    commit_point_rst_n(ANCHOR_BEAT, 256, landed);
    commit_point_rst_n(ANCHOR_BEAT, 1024, landed);
    commit_point_rst_n(ANCHOR_BEAT, frame_beat_count[0] - 100, landed);
    for (int offset = 0; offset <= commit_window + 24; offset++) begin
      commit_point_rst_n(ANCHOR_LAST, offset, landed);
      if (points < snap_points) snapshot_point_rst_n(points);
      points++;
    end
    while (points < snap_points) begin
      commit_point_rst_n(ANCHOR_LAST, 0, landed);
      snapshot_point_rst_n(points);
      points++;
    end
    note($sformatf("rst_n swept over %0d clk cycles after the last beat and %0d of the snapshot",
                   commit_window + 25, snap_points));
  endtask

  // --- presetn

  logic [31:0] last_snap_frames;
  logic [31:0] last_snap_keypoints;

  // presetn at a pclk cycle of a commit; the anchor is the setup of the CTRL write
  task automatic commit_point_presetn(int anchor, int offset, output int landed_beat, input bit snapshot_after = 1'b1);
    int target;
    int which;
    int first;
    int count;
    logic [31:0] unused;
    logic error;
    logic [31:0] status;
    bit fresh;
    realtime completed;
    int generation;
    int pulses;
    first = frame_beat_first[0];
    count = frame_beat_count[0];
    target = 1 - active_config;
    write_config(target, 1'b1);
    expect_either(active_config, target, config_name(active_config), config_name(target));
    landed_beat = -1;
    generation = pix_sends;
    pulses = presetn_pulses;
    fork
      begin
        apb_transfer(1'b1, ADDR_CTRL, 32'h1, unused, error);
        completed = apb_complete_ns;
        if (error) begin
          expect_records(frame_record_first[active_config], frame_record_count[active_config], config_name(active_config));
        end else begin
          // after presetn the request may be gone before BUSY is read
          for (int reads = 0; reads < 20; reads++) begin
            apb_read(ADDR_CTRL, status);
            if (status[0] || presetn_pulses != pulses) break;
            if (reads == 19) fail("COMMIT_BUSY not set after a commit");
          end
          repeat (8) @(posedge pclk);
        end
        send_beats(first, count);
      end
      begin
        case (anchor)
          ANCHOR_WRITE: begin
            wait (apb_psel && apb_pwrite && apb_paddr == ADDR_CTRL);
            repeat (offset) @(posedge pclk);
          end
          ANCHOR_BEAT: wait (pix_sends > generation && pix_index >= first + offset);
          default: begin
            wait (pix_sends > generation && pix_index == first + count);
            repeat (offset) @(posedge pclk);
          end
        endcase
        #1;
        landed_beat = pix_sends > generation ? pix_index - first : -1;
        pulse_presetn();
      end
    join
    fresh = !error && completed > presetn_release_ns;
    if (fresh)
      expect_records(frame_record_first[target], frame_record_count[target], config_name(target));
    wait_records($sformatf("records with presetn at %0d pclk cycles from anchor %0d", offset, anchor), which);
    poll_ctrl(0, 1'b0, 400, "COMMIT_BUSY after presetn");
    apb_read(ADDR_IRQ_STATUS, status);
    if (status[0] !== fresh)
      fail($sformatf("presetn at %0d pclk cycles from anchor %0d: COMMIT_DONE is %b, expected %b",
                     offset, anchor, status[0], fresh));
    apb_write(ADDR_IRQ_STATUS, 32'h1);

    // a new commit completes, and the frame uses the other configuration
    commit_start();
    expect_records(frame_record_first[target], frame_record_count[target], config_name(target));
    send_beats(first, count);
    wait_records("records of the commit after presetn", which);
    commit_finish(1'b1);
    active_config = target;
    if (snapshot_after) begin
      check_counts($sformatf("snapshot after presetn at %0d pclk cycles from anchor %0d", offset, anchor));
      last_snap_frames = seen_frames;
      last_snap_keypoints = seen_keypoints;
    end
  endtask

  // presetn at a pclk cycle of a snapshot

  task automatic snapshot_point_presetn(int offset);
    logic [31:0] unused;
    logic error;
    logic [31:0] status;
    logic [31:0] frames;
    logic [31:0] keypoints;
    logic [31:0] flags;
    bit fresh;
    realtime completed;
    if (seen_frames == last_snap_frames) fail("bench: no frame since the last snapshot");
    apb_write(ADDR_IRQ_STATUS, 32'h2);
    fork
      begin
        apb_transfer(1'b1, ADDR_CTRL, 32'h2, unused, error);
        completed = apb_complete_ns;
      end
      begin
        wait (apb_psel && apb_pwrite && apb_paddr == ADDR_CTRL);
        repeat (offset) @(posedge pclk);
        #1;
        pulse_presetn();
      end
    join
    fresh = !error && completed > presetn_release_ns;
    poll_ctrl(1, 1'b0, 50, "SNAP_BUSY after presetn");
    apb_read(ADDR_IRQ_STATUS, status);
    if (status[1] !== fresh)
      fail($sformatf("presetn at pclk cycle %0d of a snapshot: SNAP_DONE is %b, expected %b", offset, status[1], fresh));
    apb_read(ADDR_SNAP_FRAMES, frames);
    apb_read(ADDR_SNAP_KEYPOINTS, keypoints);
    apb_read(ADDR_SNAP_FLAGS, flags);
    if (!((frames == seen_frames && keypoints == seen_keypoints)
          || (!fresh && frames == last_snap_frames && keypoints == last_snap_keypoints))
        || flags[31:3] != '0 || flags[1:0] != '0)
      fail($sformatf("presetn at pclk cycle %0d of a snapshot: %0d frames, %0d keypoints, flags %08h; expected %0d and %0d%s",
                     offset, frames, keypoints, flags, seen_frames, seen_keypoints,
                     fresh ? "" : $sformatf(" or %0d and %0d", last_snap_frames, last_snap_keypoints)));
    check_counts($sformatf("snapshot after presetn at pclk cycle %0d", offset));
    last_snap_frames = seen_frames;
    last_snap_keypoints = seen_keypoints;
  endtask

  // presetn during traffic and during an APB transfer, then a transfer in the first cycle
  task automatic presetn_mid_traffic();
    int which;
    logic [31:0] unused;
    logic error;
    logic [31:0] value;
    write_config(0, 1'b1);
    commit_start();
    expect_records(frame_record_first[0], frame_record_count[0], config_name(0));
    send_beats(frame_beat_first[0], frame_beat_count[0]);
    commit_finish(1'b1);
    wait (records_taken > 0 && candidate_next[0] > frame_record_first[0]);

    // during a shadow write, held over the reset
    value = config_value(0, 2) ^ 32'h155;
    fork
      begin
        apb_transfer(1'b1, ADDR_CONTRAST, value, unused, error);
        shadow_track(ADDR_CONTRAST, value, error);
      end
      begin
        wait (apb_penable && apb_paddr == ADDR_CONTRAST);
        #1;
        pulse_presetn();
      end
    join
    note($sformatf("shadow write held over presetn answered with PSLVERR %b", error));

    // while idle, then a read in the first pclk cycle after the release
    @(posedge pclk);
    #1;
    pulse_presetn();
    apb_read(ADDR_ID, value);
    if (value[31:4] !== ID_UPPER) fail($sformatf("ID read in the first cycle after presetn gives %08h", value));
    apb_check(ADDR_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after presetn");
    apb_check(ADDR_IRQ_STATUS, 32'h0, "IRQ_STATUS after presetn");
    poll_ctrl(0, 1'b0, 20, "COMMIT_BUSY after presetn");
    apb_check(ADDR_CTRL, 32'h0, "CTRL after presetn");
    check_shadows("after presetn");
    wait_records("records of configuration A over presetn", which);

    write_config(1);
    commit_start();
    expect_records(frame_record_first[1], frame_record_count[1], config_name(1));
    send_beats(frame_beat_first[1], frame_beat_count[1]);
    wait_records("records of configuration B after presetn", which);
    commit_finish(1'b1);
    active_config = 1;
  endtask

  task automatic test_resets_apb();
    int commit_window;
    int commit_window_pclk;
    int snap_window;
    int snap_window_pclk;
    int landed;
    int points;
    int snap_points;
    logic [31:0] flags;

    load_resets_case();
    streams_random();
    run_case();
    active_config = 1;
    presetn_mid_traffic();

    enable_irq();
    measure_commit(commit_window, commit_window_pclk);
    measure_snapshot(snap_window, snap_window_pclk);
    note($sformatf("commit done %0d pclk cycles after the last beat, snapshot done %0d pclk cycles after its write",
                   commit_window_pclk, snap_window_pclk));
    if (commit_window_pclk <= 0 || commit_window_pclk > 500 || snap_window_pclk <= 0 || snap_window_pclk > 100)
      fail("reference handshakes out of range");
    snapshot(last_snap_frames, last_snap_keypoints, flags);

    snap_points = snap_window_pclk + 6;
    points = 0;
    for (int offset = 0; ; offset++) begin
      commit_point_presetn(ANCHOR_WRITE, offset, landed, points >= snap_points);
      if (points < snap_points) snapshot_point_presetn(points);
      points++;
      if (landed >= 16) break;
      if (offset > 100) fail("bench: presetn sweep from the commit write never reached the pixel transfer");
    end
    commit_point_presetn(ANCHOR_BEAT, 256, landed);
    commit_point_presetn(ANCHOR_BEAT, 1024, landed);
    commit_point_presetn(ANCHOR_BEAT, frame_beat_count[0] - 100, landed);
    for (int offset = 0; offset <= commit_window_pclk + 8; offset++) begin
      commit_point_presetn(ANCHOR_LAST, offset, landed, points >= snap_points);
      if (points < snap_points) snapshot_point_presetn(points);
      points++;
    end
    while (points < snap_points) begin
      commit_point_presetn(ANCHOR_LAST, 0, landed, 1'b0);
      snapshot_point_presetn(points);
      points++;
    end
    note($sformatf("presetn swept over the commit write, %0d pclk cycles after the last beat and %0d of the snapshot",
                   commit_window_pclk + 9, snap_points));
  endtask

  // registers

  // W1C writes of one IRQ_STATUS bit every second pclk cycle while its event comes. A write in the
  // cycle of the event must leave the bit set, which shows as an irq pulse of two cycles instead
  // of one. Odd rounds start a cycle later, so that the writes meet the event in both phases.
  task automatic w1c_race(int bit_index, int rounds);
    int ties;
    int writes;
    int which;
    int target;
    string name;
    name = bit_index == 0 ? "COMMIT_DONE" : "SNAP_DONE";
    ties = 0;
    apb_write(ADDR_IRQ_ENABLE, 32'(1) << bit_index);
    for (int round = 0; round < rounds; round++) begin
      apb_write(ADDR_IRQ_STATUS, 32'h3);
      if (bit_index == 0) begin
        target = 1 - active_config;
        write_config(target, 1'b1);
        commit_start();
        expect_records(frame_record_first[target], frame_record_count[target], config_name(target));
        send_beats(frame_beat_first[target], frame_beat_count[target], 1'b0);
      end else begin
        apb_write(ADDR_CTRL, 32'h2);
      end
      repeat (round % 2) @(posedge pclk);
      irq_pulse_longest = 0;
      writes = 0;
      while (irq_pulse_longest == 0 || irq_pulse != 0) begin
        apb_write(ADDR_IRQ_STATUS, 32'(1) << bit_index);
        writes++;
        if (writes > 4000) fail($sformatf("%s never showed on irq during W1C writes to it, round %0d", name, round));
      end
      if (irq_pulse_longest > 2)
        fail($sformatf("irq stayed high for %0d pclk cycles under W1C writes to %s", irq_pulse_longest, name));
      if (irq_pulse_longest == 2) ties++;
      if (bit_index == 0) begin
        wait_records("records of a commit under W1C writes", which);
        commit_finish(1'b0);
        active_config = target;
      end else begin
        poll_ctrl(1, 1'b0, 50, "SNAP_BUSY to fall");
      end
    end
    if (ties == 0) fail($sformatf("bench: no W1C write met %s in its cycle in %0d rounds", name, rounds));
    note($sformatf("%s: %0d of %0d W1C rounds met the event in its cycle", name, ties, rounds));
  endtask

  task automatic test_registers();
    logic [31:0] data;
    logic [31:0] frames;
    logic [31:0] keypoints;
    logic [31:0] flags;
    logic [31:0] status;
    int which;
    logic [11:0] unlisted [8] = '{12'h020, 12'h03C, 12'h0A4, 12'h0A7, 12'h0FC, 12'h10C, 12'h400, 12'hFFC};

    load_resets_case();
    streams_random();
    apb_strict = 1'b1;

    // reset values
    apb_read(ADDR_ID, data);
    if (data[31:4] !== ID_UPPER || !(data[3:0] inside {4'd1, 4'd2})) fail($sformatf("ID reads %08h", data));
    apb_check(ADDR_CTRL, 32'h0, "CTRL after reset");
    apb_check(ADDR_IRQ_STATUS, 32'h0, "IRQ_STATUS after reset");
    apb_check(ADDR_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after reset");
    if (irq !== 1'b0) fail("irq set after reset");

    // read-only and unlisted addresses
    apb_write(ADDR_ID, 32'h0, 1'b1);
    apb_check(ADDR_ID, data, "ID after a write");
    for (int i = 0; i < 8; i++) begin
      logic [31:0] value;
      apb_read(unlisted[i], value, 1'b1);
      if (value !== 32'h0) fail($sformatf("unlisted address %03h reads %08h", unlisted[i], value));
      apb_write(unlisted[i], 32'hFFFF_FFFF, 1'b1);
    end

    // shadow registers: masks and read-back, low address bits ignored
    for (int i = 0; i < CONFIG_REGS; i++) begin
      apb_write(config_address(i), 32'hFFFF_FFFF);
      apb_check(config_address(i), config_mask(i), "shadow written with ones");
      apb_write(config_address(i) | 12'h3, 32'h5A5A_5A5A ^ (32'h1111_1111 * i));
      apb_check(config_address(i) | 12'h1, (32'h5A5A_5A5A ^ (32'h1111_1111 * i)) & config_mask(i), "shadow pattern");
    end
    apb_write(ADDR_IRQ_ENABLE, 32'hFFFF_FFFF);
    apb_check(ADDR_IRQ_ENABLE, 32'h3, "IRQ_ENABLE written with ones");
    apb_write(ADDR_IRQ_ENABLE, 32'h0);
    apb_write(ADDR_CTRL, 32'hFFFF_FFFC);
    apb_check(ADDR_CTRL, 32'h0, "CTRL after a write without COMMIT or SNAPSHOT");
    apb_write(ADDR_IRQ_STATUS, 32'hFFFF_FFFF);
    apb_check(ADDR_IRQ_STATUS, 32'h0, "IRQ_STATUS after clearing nothing");

    // frames and counts on the port
    run_case();
    check_counts("after the resets case");
    for (int i = 0; i < 3; i++) begin
      logic [11:0] address;
      address = ADDR_SNAP_FRAMES + 12'(4 * i);
      apb_read(address, data);
      apb_write(address, ~data, 1'b1);
      apb_check(address, data, "snapshot register after a write");
    end

    // a read during a snapshot returns the previous one
    expect_records(frame_record_first[0], frame_record_count[0], config_name(0));
    write_config(0, 1'b1);
    commit_start();
    send_beats(frame_beat_first[0], frame_beat_count[0]);
    wait_records("records before the snapshot read", which);
    commit_finish(1'b1);
    active_config = 0;
    apb_read(ADDR_SNAP_FRAMES, frames);
    apb_read(ADDR_SNAP_KEYPOINTS, keypoints);
    if (frames == seen_frames) fail("bench: counts did not move between snapshots");
    apb_write(ADDR_IRQ_STATUS, 32'h2);
    apb_write(ADDR_CTRL, 32'h2);
    apb_check(ADDR_SNAP_FRAMES, frames, "SNAP_FRAMES read right after the snapshot request");
    poll_ctrl(1, 1'b0, 50, "SNAP_BUSY to fall");
    apb_check(ADDR_SNAP_FRAMES, seen_frames, "SNAP_FRAMES after the snapshot");
    apb_check(ADDR_SNAP_KEYPOINTS, seen_keypoints, "SNAP_KEYPOINTS after the snapshot");

    // sticky flags from wrong sideband bits; the beats are used as counted
    pix_flip_index = frame_beat_first[0] + 5;
    pix_flip_mask = 18'h2_0000;
    expect_records(frame_record_first[0], frame_record_count[0], config_name(0));
    send_beats(frame_beat_first[0], frame_beat_count[0]);
    wait_records("records of a frame with a wrong pix_tuser", which);
    check_counts("after a wrong pix_tuser", 2'b01);
    pix_flip_index = frame_beat_first[0] + 700;
    pix_flip_mask = 18'h1_0000;
    expect_records(frame_record_first[0], frame_record_count[0], config_name(0));
    send_beats(frame_beat_first[0], frame_beat_count[0]);
    wait_records("records of a frame with a wrong pix_tlast", which);
    pix_flip_index = -1;
    check_counts("after a wrong pix_tlast", 2'b10);
    check_counts("flags cleared by the previous snapshot");

    // irq follows IRQ_STATUS and IRQ_ENABLE one pclk cycle later
    apb_write(ADDR_IRQ_STATUS, 32'h3);
    apb_write(ADDR_CTRL, 32'h2);
    poll_ctrl(1, 1'b0, 50, "SNAP_BUSY to fall");
    apb_check(ADDR_IRQ_STATUS, 32'h2, "IRQ_STATUS after a snapshot");
    apb_check(ADDR_IRQ_STATUS, 32'h2, "IRQ_STATUS after a read");
    if (irq !== 1'b0) fail("irq set with IRQ_ENABLE 0");
    apb_write(ADDR_IRQ_ENABLE, 32'h1);
    repeat (2) @(negedge pclk);
    if (irq !== 1'b0) fail("irq set by a disabled bit");
    apb_write(ADDR_IRQ_ENABLE, 32'h2);
    repeat (2) @(negedge pclk);
    if (irq !== 1'b1) fail("irq not set one pclk cycle after IRQ_ENABLE");
    apb_write(ADDR_IRQ_STATUS, 32'h1);
    repeat (2) @(negedge pclk);
    if (irq !== 1'b1) fail("irq cleared by a write of 1 to another bit");
    apb_write(ADDR_IRQ_STATUS, 32'h2);
    repeat (2) @(negedge pclk);
    if (irq !== 1'b0) fail("irq not cleared one pclk cycle after the W1C write");
    apb_check(ADDR_IRQ_STATUS, 32'h0, "IRQ_STATUS after W1C");

    // W1C writes against every IRQ_STATUS event
    w1c_race(1, 6);
    w1c_race(0, 6);
    apb_write(ADDR_IRQ_STATUS, 32'h3);
    apb_write(ADDR_IRQ_ENABLE, 32'h0);

    // a pending commit refuses shadow writes and commits
    write_config(0, 1'b1);
    apb_write(ADDR_CTRL, 32'h1);
    apb_check(ADDR_CTRL, 32'h1, "CTRL with a commit pending");
    for (int i = 0; i < CONFIG_REGS; i++) apb_write(config_address(i), ~shadow_model[i], 1'b1);
    check_shadows("shadows after refused writes");
    apb_write(ADDR_CTRL, 32'h1, 1'b1);

    // commit and snapshot in one write: the idle one starts, the busy one is refused
    apb_write(ADDR_CTRL, 32'h3, 1'b1);
    poll_ctrl(1, 1'b0, 50, "SNAP_BUSY to fall");
    apb_check(ADDR_IRQ_STATUS, 32'h2, "SNAP_DONE from CTRL = 3 with a commit pending");
    apb_write(ADDR_IRQ_STATUS, 32'h2);
    repeat (8) @(posedge pclk);
    commit_outstanding = 1'b1;
    expect_records(frame_record_first[0], frame_record_count[0], config_name(0));
    send_beats(frame_beat_first[0], frame_beat_count[0]);
    wait_records("records of the pending commit", which);
    commit_finish(1'b1);

    write_config(1, 1'b1);
    apb_write(ADDR_CTRL, 32'h3);
    apb_read(ADDR_CTRL, data);
    if (data[0] !== 1'b1) fail("COMMIT_BUSY not set by CTRL = 3");
    poll_ctrl(1, 1'b0, 50, "SNAP_BUSY to fall");
    apb_read(ADDR_IRQ_STATUS, status);
    if (status !== 32'h2) fail($sformatf("IRQ_STATUS reads %08h after CTRL = 3", status));
    apb_write(ADDR_IRQ_STATUS, 32'h2);
    repeat (8) @(posedge pclk);
    commit_outstanding = 1'b1;
    expect_records(frame_record_first[1], frame_record_count[1], config_name(1));
    send_beats(frame_beat_first[1], frame_beat_count[1]);
    wait_records("records of the commit from CTRL = 3", which);
    commit_finish(1'b1);
    check_counts("end of the register run");
    apb_strict = 1'b0;
  endtask

  // main

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cases=%s", case_dir));
    seq_random = 32'h9E37_79B9 ^ (seed * 32'h0001_0001 + 1);
    pix_random = 32'h85EB_CA6B ^ (seed * 32'h0101_0101 + 3);
    kp_random = 32'hC2B2_AE35 ^ (seed * 32'h0011_0011 + 7);
    for (int i = 0; i < CONFIG_REGS; i++) shadow_known[i] = 1'b0;
    note($sformatf("test %s, seed %0d, clk period %0.3f ns", test_name, seed, clk_period_ns));

    case (test_name)
      "workload": watchdog_cycles = 400000;
      "resets_clk", "resets_apb": watchdog_cycles = 4000000;
      default: watchdog_cycles = 1500000;
    endcase

    power_up(test_name == "resets_clk" || test_name == "resets_apb");
    case (test_name)
      "workload": test_workload();
      "basic", "octaves", "empty_tiles", "band_sparse":
        test_case(test_name);
      "dense": begin
        test_short_credit();
        test_case(test_name);
      end
      "config": begin
        test_case(test_name);
        test_handover();
      end
      "dark": begin
        test_case(test_name);
        test_beyond_edge();
      end
      "band_mismatch": begin
        test_case(test_name);
        test_band_overflow();
      end
      "resets_clk": test_resets_clk();
      "resets_apb": test_resets_apb();
      "registers": test_registers();
      default: fail({"unknown test ", test_name});
    endcase

    // nothing more may arrive
    waiting_for = "quiet ports at the end";
    repeat (200) @(posedge clk);
    if (!failed) begin
      $display("BENCH PASS");
      $finish;
    end
  end

endmodule

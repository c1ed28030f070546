// Directed checks of CTRL after presetn, of the window after COMMIT_DONE, and of FRAME_ERR
module kpd_directed_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam logic [11:0] ADDRESS_CTRL = 12'h004;
  localparam logic [11:0] ADDRESS_IRQ_STATUS = 12'h008;
  localparam logic [11:0] ADDRESS_IRQ_ENABLE = 12'h00C;
  localparam logic [11:0] ADDRESS_CONTRAST = 12'h018;
  localparam logic [11:0] ADDRESS_SNAP_FRAMES = 12'h100;
  localparam logic [11:0] ADDRESS_SNAP_KEYPOINTS = 12'h104;
  localparam logic [11:0] ADDRESS_SNAP_FLAGS = 12'h108;
  localparam int CONFIG_REGS = 29;
  localparam int TILE_BEATS = 2048;
  localparam int FRAME_BEATS = 2 * TILE_BEATS;
  localparam int MAX_RECORDS = 64;
  localparam logic [31:0] TEST_CONTRAST = 32'h155;
  localparam realtime RESET_TIME = 100ns;
  localparam realtime TIME_LIMIT = 2ms;

  // ports
  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic [15:0] pix_tdata = '0;
  logic        pix_tvalid = 1'b0;
  logic        pix_tlast = 1'b0;
  logic        pix_tuser = 1'b0;
  logic        pix_tready;
  logic [63:0] kp_tdata;
  logic        kp_tvalid;
  logic        kp_tlast;
  logic        kp_tready = 1'b1;
  logic        pclk = 1'b0;
  logic        presetn = 1'b1;
  logic [11:0] apb_paddr = '0;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        irq;
  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  kpd dut (.*);

  // clocks, 127.5 MHz and 40 MHz, drifting against each other
  always begin
    #3.922 clk = 1'b1;
    #3.921 clk = 1'b0;
  end

  // pclk stays low while pclk_hold is set, so that a test can restart it at a phase of its choice
  bit pclk_hold = 1'b0;

  initial begin
    #3.217;
    forever begin
      #12.5 pclk = ~pclk;
      if (!pclk && pclk_hold) wait (!pclk_hold);
    end
  end

  // checks
  string group = "setup";
  int checks = 0;
  int failures = 0;
  int group_checks [string];
  bit verbose = 1'b0;

  function automatic void check(bit condition, string name, string detail);
    checks++;
    if (group_checks.exists(group)) group_checks[group]++;
    else group_checks[group] = 1;
    if (verbose) $display("[%t] check %s: %s: %s", $realtime, group, name, detail);
    if (!condition) begin
      failures++;
      $display("[%t] DIRECTED FAIL: %s: %s: %s", $realtime, group, name, detail);
      $error("%s: %s", group, name);
    end
  endfunction

  // case data: frame 0 of the case is flat, frame 1 has keypoints, both two tiles on one commit
  logic [31:0] stim [16384];
  logic [67:0] expected [MAX_RECORDS];
  logic [31:0] config_values [CONFIG_REGS];
  logic [17:0] flat_beats [FRAME_BEATS];
  logic [17:0] feature_beats [FRAME_BEATS];
  int flat_records;
  int feature_first;
  int feature_records;

  function automatic logic [11:0] config_address(int index);
    return index < 4 ? 12'h010 + 12'(4 * index) : 12'h040 + 12'(4 * (index - 4));
  endfunction

  task automatic load_case(string directory);
    string stim_path;
    string expect_path;
    int handle;
    int word;
    int frame_ends;
    stim_path = {directory, "/dark.stim.hex"};
    expect_path = {directory, "/dark.expect.hex"};
    handle = $fopen(stim_path, "r");
    if (handle == 0) $fatal(1, "cannot open %s", stim_path);
    $fclose(handle);
    handle = $fopen(expect_path, "r");
    if (handle == 0) $fatal(1, "cannot open %s", expect_path);
    $fclose(handle);
    foreach (stim[i]) stim[i] = '1;
    foreach (expected[i]) expected[i] = '1;
    $readmemh(stim_path, stim);
    $readmemh(expect_path, expected);

    if (stim[0] != 32'd2 || stim[1] != 32'h8000_0000 || stim[2] != 32'(FRAME_BEATS))
      $fatal(1, "%s: expected two frames of %0d beats, the first with a commit", stim_path, FRAME_BEATS);
    word = 3;
    for (int i = 0; i < CONFIG_REGS; i++) config_values[i] = stim[word + i];
    word += CONFIG_REGS;
    for (int beat = 0; beat < FRAME_BEATS; beat++) flat_beats[beat] = stim[word + beat][17:0];
    word += FRAME_BEATS;
    if (stim[word] != 32'h0 || stim[word + 1] != 32'(FRAME_BEATS))
      $fatal(1, "%s: the second frame must follow without a commit", stim_path);
    word += 2;
    for (int beat = 0; beat < FRAME_BEATS; beat++) feature_beats[beat] = stim[word + beat][17:0];
    if (stim[word + FRAME_BEATS - 1] === '1 || stim[word + FRAME_BEATS] !== '1)
      $fatal(1, "%s: the second frame is cut short or followed by more words", stim_path);
    if (config_values[1] != 32'd1 || config_values[0] != 32'h0040_0070)
      $fatal(1, "%s: expected 112 x 64 frames of one octave", stim_path);

    // the faults below are made from clean frames
    for (int beat = 0; beat < FRAME_BEATS; beat++) begin
      if (flat_beats[beat][17:16] != {beat == 0, beat % TILE_BEATS == TILE_BEATS - 1}
          || feature_beats[beat][17:16] != {beat == 0, beat % TILE_BEATS == TILE_BEATS - 1})
        $fatal(1, "%s: pix_tuser or pix_tlast of beat %0d is not that of a clean frame", stim_path, beat);
    end

    // records move down by one, so index 0 is the first record
    for (int record = 0; record + 1 < MAX_RECORDS; record++) expected[record] = expected[record + 1];
    frame_ends = 0;
    flat_records = 0;
    feature_records = 0;
    for (int record = 0; record < MAX_RECORDS && expected[record] !== '1; record++) begin
      if (frame_ends == 0) flat_records++;
      else feature_records++;
      if (expected[record][64]) frame_ends++;
    end
    feature_first = flat_records;
    if (frame_ends != 2 || flat_records != 1 || feature_records < 2)
      $fatal(1, "%s: expected a flat frame and a frame with keypoints", expect_path);
  endtask

  // pixel driver, full rate
  logic [17:0] stream [FRAME_BEATS];
  int stream_index = 0;
  int stream_end = 0;

  always @(posedge clk) begin
    if (pix_tvalid && pix_tready) stream_index = stream_index + 1;
    if (rst_n && stream_index < stream_end) begin
      pix_tvalid <= 1'b1;
      {pix_tuser, pix_tlast, pix_tdata} <= stream[stream_index];
    end else begin
      pix_tvalid <= 1'b0;
    end
  end

  // keypoint sink
  logic [64:0] received [$];
  int unsigned frames_sent = 0;
  int unsigned keypoints_sent = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      frames_sent = 0;
      keypoints_sent = 0;
    end else if (kp_tvalid && kp_tready) begin
      received.push_back({kp_tlast, kp_tdata});
      if (kp_tdata[63]) frames_sent++;
      else keypoints_sent++;
    end
  end

  // pclk edges, counted for the decision cycle of each transfer
  int unsigned pclk_edges = 0;

  always @(posedge pclk) pclk_edges = pclk_edges + 1;

  // APB master
  // A transfer starts at a falling edge of pclk and ends at the falling edge after its access
  // cycle, so the next one can follow at once. Its decision edge is the rising edge that raises
  // apb_pready, and back-to-back transfers are decided every second edge.
  typedef struct {
    logic [31:0] data;
    logic        error;
    int unsigned decided;
  } response_t;

  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              output response_t response);
    int waited;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? data : 32'h0;
    @(negedge pclk);
    apb_penable = 1'b1;
    waited = 0;
    while (apb_pready !== 1'b1) begin
      @(negedge pclk);
      waited++;
      if (waited > 64) $fatal(1, "APB transfer to %03h not answered", address);
    end
    response.data = apb_prdata;
    response.error = apb_pslverr;
    response.decided = pclk_edges;
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_read(input logic [11:0] address, output response_t response);
    apb_transfer(1'b0, address, 32'h0, response);
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data, output response_t response);
    apb_transfer(1'b1, address, data, response);
  endtask

  // set-up writes that must be accepted
  task automatic write_ok(logic [11:0] address, logic [31:0] data);
    response_t response;
    @(negedge pclk);
    apb_write(address, data, response);
    check(response.error === 1'b0, $sformatf("write of %08h to %03h accepted", data, address),
          $sformatf("PSLVERR %b", response.error));
  endtask

  task automatic read_value(logic [11:0] address, output logic [31:0] data);
    response_t response;
    @(negedge pclk);
    apb_read(address, response);
    data = response.data;
  endtask

  task automatic wait_commit_idle(string what);
    logic [31:0] ctrl;
    int reads;
    reads = 0;
    do begin
      read_value(ADDRESS_CTRL, ctrl);
      reads++;
    end while (ctrl[0] !== 1'b0 && reads < 2000);
    check(ctrl[0] === 1'b0, {"COMMIT_BUSY falls, ", what}, $sformatf("CTRL %08h after %0d reads", ctrl, reads));
  endtask

  // checks of one transfer
  task automatic expect_read(response_t response, logic [31:0] value, string name);
    check(response.error === 1'b0 && response.data === value, name,
          $sformatf("read %08h, PSLVERR %b, expected %08h", response.data, response.error, value));
  endtask

  task automatic expect_error(response_t response, logic expected_error, string name);
    check(response.error === expected_error, name,
          $sformatf("PSLVERR %b, expected %b", response.error, expected_error));
  endtask

  task automatic expect_decided(response_t response, int unsigned anchor, int unsigned offset, string name);
    check(response.decided == anchor + offset, {"decision edge of ", name},
          $sformatf("edge %0d after the anchor, planned %0d", response.decided - anchor, offset));
  endtask

  task automatic expect_contrast(logic [31:0] value, string name);
    logic [31:0] data;
    read_value(ADDRESS_CONTRAST, data);
    check(data === value, name, $sformatf("CONTRAST reads %08h, expected %08h", data, value));
  endtask

  // resets
  int unsigned release_edge;

  // presetn for 100 ns and more, released at a falling edge of pclk
  task automatic pulse_presetn();
    @(negedge pclk);
    presetn = 1'b0;
    #(RESET_TIME);
    @(negedge pclk);
    presetn = 1'b1;
    release_edge = pclk_edges;
  endtask

  // frames
  task automatic send_frame(logic [17:0] beats [FRAME_BEATS], int clear_user_beat, int set_user_beat, string name);
    int cycles;
    for (int beat = 0; beat < FRAME_BEATS; beat++) stream[beat] = beats[beat];
    if (clear_user_beat >= 0) stream[clear_user_beat][17] = 1'b0;
    if (set_user_beat >= 0) stream[set_user_beat][17] = 1'b1;
    @(posedge clk);
    #1;
    stream_index = 0;
    stream_end = FRAME_BEATS;
    cycles = 0;
    while (stream_index != stream_end && cycles < 4 * FRAME_BEATS) begin
      @(posedge clk);
      cycles++;
    end
    check(stream_index == stream_end, {"every beat accepted, ", name},
          $sformatf("%0d of %0d beats taken in %0d cycles", stream_index, FRAME_BEATS, cycles));
  endtask

  task automatic expect_frame_records(int first, int count, string name);
    int cycles;
    bit same;
    string detail;
    cycles = 0;
    while (received.size() < count && cycles < 20000) begin
      @(posedge clk);
      cycles++;
    end
    repeat (200) @(posedge clk);
    same = received.size() == count;
    detail = $sformatf("%0d records, expected %0d", received.size(), count);
    for (int record = 0; record < count && record < received.size(); record++) begin
      if (received[record] !== expected[first + record][64:0]) begin
        if (same) detail = $sformatf("record %0d is %017h, expected %017h", record, received[record],
                                     expected[first + record][64:0]);
        same = 1'b0;
      end
    end
    check(same, name, detail);
    received.delete();
  endtask

  task automatic commit_request();
    logic [31:0] ctrl;
    write_ok(ADDRESS_CTRL, 32'h1);
    read_value(ADDRESS_CTRL, ctrl);
    check(ctrl[0] === 1'b1, "COMMIT_BUSY after the commit request", $sformatf("CTRL %08h", ctrl));
    repeat (8) @(posedge pclk);
  endtask

  task automatic snapshot(output logic [31:0] frames, output logic [31:0] keypoints, output logic [31:0] flags);
    logic [31:0] ctrl;
    int reads;
    write_ok(ADDRESS_CTRL, 32'h2);
    reads = 0;
    do begin
      read_value(ADDRESS_CTRL, ctrl);
      reads++;
    end while (ctrl[1] !== 1'b0 && reads < 50);
    check(ctrl[1] === 1'b0, "SNAP_BUSY falls", $sformatf("CTRL %08h after %0d reads", ctrl, reads));
    write_ok(ADDRESS_IRQ_STATUS, 32'h2);
    read_value(ADDRESS_SNAP_FRAMES, frames);
    read_value(ADDRESS_SNAP_KEYPOINTS, keypoints);
    read_value(ADDRESS_SNAP_FLAGS, flags);
  endtask

  task automatic expect_snapshot(logic [2:0] flags_expected, string name);
    logic [31:0] frames;
    logic [31:0] keypoints;
    logic [31:0] flags;
    snapshot(frames, keypoints, flags);
    check(frames === frames_sent && keypoints === keypoints_sent, {"snapshot counts ", name},
          $sformatf("%0d frames and %0d keypoints, the port carried %0d and %0d", frames, keypoints,
                    frames_sent, keypoints_sent));
    check(flags === {29'd0, flags_expected}, {"SNAP_FLAGS ", name},
          $sformatf("%08h, expected %08h (BAND_OVF, TILE_ERR, FRAME_ERR)", flags, {29'd0, flags_expected}));
  endtask

  // CTRL and shadow writes after presetn
  //
  // The register file leaves reset at the second pclk edge after the release, so the first
  // transfer can be decided at edge 3. The busy synchronizers, reset to 1, pass the core's idle
  // level at edge 4, so transfers decided at edges 3 and 4 see COMMIT_BUSY and SNAP_BUSY at 1.
  typedef enum {READ_CTRL, READ_STATUS, WRITE_SHADOW, READ_SHADOW, WRITE_COMMIT} access_t;

  task automatic window_transfer(access_t kind, int unsigned offset, bit in_window, string name);
    response_t response;
    case (kind)
      READ_CTRL: begin
        apb_read(ADDRESS_CTRL, response);
        expect_read(response, in_window ? 32'h3 : 32'h0, name);
      end
      WRITE_SHADOW: begin
        apb_write(ADDRESS_CONTRAST, TEST_CONTRAST, response);
        expect_error(response, in_window, name);
      end
      READ_SHADOW: begin
        apb_read(ADDRESS_CONTRAST, response);
        expect_read(response, in_window ? config_values[2] : TEST_CONTRAST, name);
      end
      WRITE_COMMIT: begin
        apb_write(ADDRESS_CTRL, 32'h1, response);
        expect_error(response, in_window, name);
      end
      default: $fatal(1, "no presetn case for %s", kind.name());
    endcase
    expect_decided(response, release_edge, offset, name);
  endtask

  // presetn alone, then a transfer decided at edge first, then one back to back at first + 2
  task automatic presetn_case(int unsigned first, access_t first_kind, access_t second_kind, string name);
    bit first_refused;
    bit second_refused;
    pulse_presetn();
    first_refused = first <= 4;
    second_refused = first + 2 <= 4;
    repeat (first - 1) @(negedge pclk);
    window_transfer(first_kind, first, first_refused,
                    $sformatf("%s: first transfer at edge %0d", name, first));
    // a refused shadow write shows as the old value on the read that follows
    window_transfer(second_kind, first + 2, second_kind == READ_SHADOW ? first_refused : second_refused,
                    $sformatf("%s: second transfer at edge %0d", name, first + 2));
    write_ok(ADDRESS_CONTRAST, config_values[2]);
  endtask

  task automatic test_presetn_window();
    response_t response;
    group = "presetn_window";

    // power-up: the read is set up during presetn and decided at edge 3
    #0.5;
    rst_n = 1'b0;
    presetn = 1'b0;
    #(RESET_TIME);
    @(posedge clk);
    #1;
    rst_n = 1'b1;
    @(negedge pclk);
    fork
      begin
        repeat (2) @(negedge pclk);
        presetn = 1'b1;
        release_edge = pclk_edges;
      end
      begin
        apb_read(ADDRESS_CTRL, response);
      end
    join
    expect_read(response, 32'h3, "power-up: first CTRL read, set up during presetn");
    expect_decided(response, release_edge, 3, "power-up: first CTRL read");
    apb_read(ADDRESS_CTRL, response);
    expect_read(response, 32'h0, "power-up: second CTRL read");
    expect_decided(response, release_edge, 5, "power-up: second CTRL read");
    apb_read(ADDRESS_IRQ_STATUS, response);
    expect_read(response, 32'h0, "power-up: IRQ_STATUS");

    for (int i = 0; i < CONFIG_REGS; i++) write_ok(config_address(i), config_values[i]);

    // presetn alone, first transfer in and after the window
    presetn_case(3, READ_CTRL, READ_CTRL, "CTRL read at once");
    presetn_case(4, READ_CTRL, WRITE_SHADOW, "CTRL read one cycle late");
    presetn_case(5, READ_CTRL, READ_CTRL, "CTRL read after the window");
    presetn_case(3, WRITE_SHADOW, READ_SHADOW, "shadow write at once");
    presetn_case(4, WRITE_SHADOW, READ_SHADOW, "shadow write one cycle late");
    presetn_case(5, WRITE_SHADOW, READ_SHADOW, "shadow write after the window");
    presetn_case(3, WRITE_COMMIT, READ_CTRL, "commit at once");
    expect_contrast(config_values[2], "CONTRAST restored");
  endtask

  // COMMIT_DONE and irq before COMMIT_BUSY reads 0
  //
  // The edge that sets COMMIT_DONE also clears the request. The core drops its acknowledge three
  // clk edges later, and the pclk synchronizer passes that at the second pclk edge after, so
  // transfers decided at the first and second edges after COMMIT_DONE still see COMMIT_BUSY.
  int unsigned irq_edge;

  task automatic done_transfer(access_t kind, int unsigned offset, string name);
    response_t response;
    bit in_window;
    in_window = offset <= 2;
    case (kind)
      READ_CTRL: begin
        apb_read(ADDRESS_CTRL, response);
        expect_read(response, in_window ? 32'h1 : 32'h0, name);
        if (in_window) check(irq === 1'b1, {"irq high while COMMIT_BUSY reads 1, ", name}, $sformatf("irq %b", irq));
      end
      WRITE_SHADOW: begin
        apb_write(ADDRESS_CONTRAST, TEST_CONTRAST, response);
        expect_error(response, in_window, name);
      end
      READ_STATUS: begin
        apb_read(ADDRESS_IRQ_STATUS, response);
        expect_read(response, 32'h1, name);
      end
      WRITE_COMMIT: begin
        apb_write(ADDRESS_CTRL, 32'h1, response);
        expect_error(response, in_window, name);
      end
      default: $fatal(1, "no COMMIT_DONE case for %s", kind.name());
    endcase
    expect_decided(response, irq_edge, offset, name);
  endtask

  task automatic done_case(int unsigned first, access_t first_kind, access_t second_kind, string name);
    int waited;
    logic [31:0] contrast;
    bit written;
    write_ok(ADDRESS_IRQ_STATUS, 32'h3);
    commit_request();
    fork
      send_frame(flat_beats, -1, -1, name);
      begin
        waited = 0;
        @(negedge pclk);
        while (irq !== 1'b1 && waited < 4000) begin
          @(negedge pclk);
          waited++;
        end
        irq_edge = pclk_edges;
        check(irq === 1'b1, {"irq from COMMIT_DONE, ", name}, $sformatf("irq %b after %0d pclk cycles", irq, waited));
        repeat (first - 1) @(negedge pclk);
        done_transfer(first_kind, first, $sformatf("%s: first transfer at edge %0d", name, first));
        done_transfer(second_kind, first + 2, $sformatf("%s: second transfer at edge %0d", name, first + 2));
      end
    join
    expect_frame_records(0, flat_records, {"records of the flat frame, ", name});
    wait_commit_idle(name);
    read_value(ADDRESS_CONTRAST, contrast);
    written = (first_kind == WRITE_SHADOW && first > 2) || (second_kind == WRITE_SHADOW && first + 2 > 2);
    check(contrast === (written ? TEST_CONTRAST : config_values[2]), {"CONTRAST after ", name},
          $sformatf("%08h", contrast));
    write_ok(ADDRESS_CONTRAST, config_values[2]);
  endtask

  task automatic test_done_window();
    group = "done_window";
    write_ok(ADDRESS_IRQ_ENABLE, 32'h1);
    done_case(1, READ_STATUS, READ_CTRL, "IRQ_STATUS then CTRL");
    done_case(1, READ_CTRL, WRITE_SHADOW, "CTRL then shadow write");
    done_case(1, WRITE_SHADOW, READ_CTRL, "shadow write at once");
    done_case(2, WRITE_SHADOW, WRITE_SHADOW, "shadow write one cycle late");
    done_case(2, READ_CTRL, READ_CTRL, "CTRL one cycle late");
    done_case(1, WRITE_COMMIT, READ_CTRL, "commit at once");
    write_ok(ADDRESS_IRQ_STATUS, 32'h3);
    write_ok(ADDRESS_IRQ_ENABLE, 32'h0);
  endtask

  // FRAME_ERR
  // Framing is by count, so both frames must give the records of the clean frame, and a commit
  // pending at a frame start without pix_tuser is still taken there.
  task automatic test_frame_error();
    logic [31:0] status;
    group = "frame_err";
    expect_snapshot(3'b000, "after the clean frames");

    send_frame(feature_beats, -1, -1, "clean frame");
    expect_frame_records(feature_first, feature_records, "records of the clean frame");
    expect_snapshot(3'b000, "after the clean frame");

    write_ok(ADDRESS_IRQ_STATUS, 32'h3);
    commit_request();
    send_frame(feature_beats, 0, -1, "frame without pix_tuser on beat 0");
    expect_frame_records(feature_first, feature_records, "records of the frame without pix_tuser on beat 0");
    wait_commit_idle("frame without pix_tuser");
    read_value(ADDRESS_IRQ_STATUS, status);
    check(status[0] === 1'b1, "commit taken by the frame without pix_tuser", $sformatf("IRQ_STATUS %08h", status));
    write_ok(ADDRESS_IRQ_STATUS, 32'h1);
    expect_snapshot(3'b001, "after the frame without pix_tuser");

    send_frame(feature_beats, -1, TILE_BEATS, "frame with pix_tuser on beat 0 of tile 1");
    expect_frame_records(feature_first, feature_records, "records of the frame with pix_tuser on beat 0 of tile 1");
    expect_snapshot(3'b001, "after pix_tuser on beat 0 of tile 1");

    send_frame(feature_beats, -1, -1, "clean frame that follows");
    expect_frame_records(feature_first, feature_records, "records of the clean frame that follows");
    expect_snapshot(3'b000, "after the clean frame that follows");
  endtask

  // release 2.1: COMMIT_DONE, SNAP_DONE and irq once the matching busy bit reads 0
  //
  // A CTRL read returns the busy level of the cycle before its decision edge, and irq in its access
  // cycle is the level set at that edge. So a read decided at the edge at which irq rises must
  // already show the busy bit at 0.
  int irq_source = -1;
  int unsigned irq_rise_edge = 0;
  logic irq_before = 1'b0;
  bit requested_since_rise = 1'b0;
  bit config_applied = 1'b0;

  // irq against the busy bits, while a group watches one done bit
  always @(posedge pclk) begin
    // sampled after the edge has settled and before the master moves at the falling edge
    #2;
    if (irq_before !== 1'b1 && irq === 1'b1) begin
      irq_rise_edge = pclk_edges;
      requested_since_rise = 1'b0;
    end
    irq_before = irq;
    if (irq_source >= 0 && apb_pready === 1'b1 && apb_paddr == ADDRESS_CTRL) begin
      if (apb_pwrite && apb_pwdata[irq_source] && apb_pslverr === 1'b0) begin
        requested_since_rise = 1'b1;
      end else if (!apb_pwrite && irq === 1'b1 && !requested_since_rise) begin
        check(apb_prdata[irq_source] === 1'b0,
              {irq_source == 0 ? "COMMIT_BUSY" : "SNAP_BUSY", " reads 0 while irq is high"},
              $sformatf("CTRL %08h decided at edge %0d, irq rose at edge %0d", apb_prdata, pclk_edges,
                        irq_rise_edge));
      end
    end
  end

  task automatic watch_irq(int source);
    irq_source = source;
    write_ok(ADDRESS_IRQ_ENABLE, 32'h1 << source);
  endtask

  task automatic unwatch_irq();
    write_ok(ADDRESS_IRQ_STATUS, 32'h3);
    write_ok(ADDRESS_IRQ_ENABLE, 32'h0);
    irq_source = -1;
  endtask

  // to the falling edge of pclk that follows edge number
  task automatic wait_cycle(int unsigned number, string name);
    check(pclk_edges < number, {"planned cycle still ahead, ", name},
          $sformatf("at edge %0d, planned the cycle after edge %0d", pclk_edges, number));
    while (pclk_edges < number) @(negedge pclk);
  endtask

  task automatic wait_irq(string name);
    int waited;
    waited = 0;
    @(negedge pclk);
    while (irq !== 1'b1 && waited < 4000) begin
      @(negedge pclk);
      waited++;
    end
    irq_edge = pclk_edges;
    check(irq === 1'b1, {"irq rises, ", name}, $sformatf("irq %b after %0d pclk cycles", irq, waited));
  endtask

  // pclk restarted at one phase of clk
  // Hold pclk low up to a clk edge and let it rise half a period later. A frame sent after this
  // starts at the same phase of both clocks every time, so the commit acknowledge reaches pclk at
  // the same edge counted from here, and a reset can be placed by edge count where an earlier
  // frame showed the wait.
  int unsigned align_edge;

  task automatic align_pclk();
    @(posedge pclk);
    pclk_hold = 1'b1;
    @(negedge pclk);
    @(posedge clk);
    pclk_hold = 1'b0;
    align_edge = pclk_edges;
  endtask

  // rst_n for 100 ns and more, asserted at once and released after a clk edge; the pixel driver
  // stops with it, so that no rest of a frame follows the release
  task automatic pulse_rst_n();
    rst_n = 1'b0;
    stream_end = stream_index;
    #(RESET_TIME);
    @(posedge clk);
    #1;
    rst_n = 1'b1;
  endtask

  // first transfers after presetn, as in presetn_window, and no done bit
  task automatic after_presetn(string name);
    response_t response;
    repeat (2) @(negedge pclk);
    apb_read(ADDRESS_CTRL, response);
    expect_read(response, 32'h3, {"first CTRL read after ", name});
    expect_decided(response, release_edge, 3, {"first CTRL read after ", name});
    apb_read(ADDRESS_CTRL, response);
    expect_read(response, 32'h0, {"second CTRL read after ", name});
    apb_read(ADDRESS_IRQ_STATUS, response);
    expect_read(response, 32'h0, {"no done bit after ", name});
  endtask

  // both resets and the configuration, where presetn_window does not run
  task automatic start_up();
    group = "setup";
    #0.5;
    rst_n = 1'b0;
    presetn = 1'b0;
    #(RESET_TIME);
    @(posedge clk);
    #1;
    rst_n = 1'b1;
    @(negedge pclk);
    presetn = 1'b1;
    wait_commit_idle("after power-up");
    for (int i = 0; i < CONFIG_REGS; i++) write_ok(config_address(i), config_values[i]);
  endtask

  // a commit taken by a flat frame, where no group before frame_err has left one
  task automatic apply_config();
    group = "setup";
    write_ok(ADDRESS_IRQ_STATUS, 32'h3);
    commit_request();
    send_frame(flat_beats, -1, -1, "frame that takes the configuration");
    expect_frame_records(0, flat_records, "records of the frame that takes the configuration");
    wait_commit_idle("configuration taken");
    write_ok(ADDRESS_IRQ_STATUS, 32'h3);
    config_applied = 1'b1;
  endtask

  // COMMIT_DONE once COMMIT_BUSY reads 0
  // The first frame gives the irq edge counted from the restart of pclk, and the later frames
  // place their transfers around that edge.
  int unsigned done_offset;

  task automatic test_commit_ready();
    response_t response;
    logic [31:0] ctrl;
    group = "commit_ready";
    write_ok(ADDRESS_IRQ_STATUS, 32'h3);
    watch_irq(0);

    // commit request in the first setup cycle after irq
    commit_request();
    align_pclk();
    fork
      send_frame(flat_beats, -1, -1, "commit after irq");
      begin
        wait_irq("commit after irq");
        done_offset = irq_edge - align_edge;
        apb_write(ADDRESS_CTRL, 32'h1, response);
        expect_decided(response, irq_edge, 1, "commit after irq");
        expect_error(response, 1'b0, "commit in the first setup cycle after irq accepted");
        apb_read(ADDRESS_CTRL, response);
        expect_read(response, 32'h1, "COMMIT_BUSY after the commit that follows irq");
      end
    join
    expect_frame_records(0, flat_records, "records of the frame before the commit after irq");
    write_ok(ADDRESS_IRQ_STATUS, 32'h1);

    // that commit, taken by the next frame, or a new one where it was refused; CTRL one edge
    // before irq, then a shadow write
    read_value(ADDRESS_CTRL, ctrl);
    if (ctrl[0] !== 1'b1) commit_request();
    align_pclk();
    fork
      send_frame(flat_beats, -1, -1, "shadow write after irq");
      begin
        wait_cycle(align_edge + done_offset - 2, "CTRL read before irq");
        apb_read(ADDRESS_CTRL, response);
        expect_decided(response, align_edge, done_offset - 1, "CTRL read one edge before irq");
        expect_read(response, 32'h1, "CTRL one edge before irq reads COMMIT_BUSY 1");
        apb_write(ADDRESS_CONTRAST, TEST_CONTRAST, response);
        expect_decided(response, irq_rise_edge, 1, "shadow write after irq");
        expect_error(response, 1'b0, "shadow write in the first setup cycle after irq accepted");
        apb_read(ADDRESS_CONTRAST, response);
        expect_read(response, TEST_CONTRAST, "CONTRAST written in the first setup cycle after irq");
      end
    join
    expect_frame_records(0, flat_records, "records of the frame with the shadow write after irq");
    write_ok(ADDRESS_IRQ_STATUS, 32'h1);
    write_ok(ADDRESS_CONTRAST, config_values[2]);

    // CTRL decided at the edge at which irq rises
    commit_request();
    align_pclk();
    fork
      send_frame(flat_beats, -1, -1, "CTRL at the irq edge");
      begin
        wait_cycle(align_edge + done_offset - 1, "CTRL read at the irq edge");
        apb_read(ADDRESS_CTRL, response);
        expect_decided(response, align_edge, done_offset, "CTRL read at the irq edge");
        check(response.data === 32'h0 && irq_rise_edge == response.decided,
              "irq rises at the first edge at which COMMIT_BUSY reads 0",
              $sformatf("CTRL %08h decided at edge %0d, irq rose at edge %0d", response.data,
                        response.decided, irq_rise_edge));
      end
    join
    expect_frame_records(0, flat_records, "records of the frame with CTRL at the irq edge");
    wait_commit_idle("commit_ready");
    config_applied = 1'b1;
    unwatch_irq();
  endtask

  // SNAP_DONE once SNAP_BUSY reads 0
  localparam int POLL_READS = 8;
  int unsigned request_edge;
  int unsigned poll_edges [POLL_READS];
  logic [31:0] poll_values [POLL_READS];

  task automatic request_snapshot();
    response_t response;
    @(negedge pclk);
    apb_write(ADDRESS_CTRL, 32'h2, response);
    check(response.error === 1'b0, $sformatf("write of %08h to %03h accepted", 32'h2, ADDRESS_CTRL),
          $sformatf("PSLVERR %b", response.error));
    request_edge = response.decided;
  endtask

  // a snapshot request, then reads of one register back to back from the second edge after it,
  // or from the third with delay 1
  task automatic poll_snapshot(logic [11:0] address, int delay);
    response_t response;
    request_snapshot();
    repeat (delay) @(negedge pclk);
    for (int i = 0; i < POLL_READS; i++) begin
      apb_read(address, response);
      poll_edges[i] = response.decided;
      poll_values[i] = response.data;
    end
  endtask

  task automatic busy_poll_case(int delay, string name);
    poll_snapshot(ADDRESS_CTRL, delay);
    for (int i = 0; i < POLL_READS; i++) begin
      check(poll_values[i] === {30'd0, poll_edges[i] < irq_rise_edge, 1'b0},
            {"SNAP_BUSY reads 1 before SNAP_DONE and 0 from it, ", name},
            $sformatf("CTRL %08h at edge %0d after the request, SNAP_DONE at edge %0d", poll_values[i],
                      poll_edges[i] - request_edge, irq_rise_edge - request_edge));
    end
    write_ok(ADDRESS_IRQ_STATUS, 32'h2);
  endtask

  task automatic register_poll_case(logic [11:0] address, logic [31:0] value, string name);
    logic [31:0] previous;
    read_value(address, previous);
    if (previous === value) $fatal(1, "%s: the register would not change", name);
    poll_snapshot(address, 0);
    for (int i = 0; i < POLL_READS; i++) begin
      if (poll_edges[i] >= irq_rise_edge) begin
        check(poll_values[i] === value, "snapshot registers hold the new snapshot from SNAP_DONE on",
              $sformatf("%s: %08h at edge %0d after the request, SNAP_DONE at edge %0d, expected %08h", name,
                        poll_values[i], poll_edges[i] - request_edge, irq_rise_edge - request_edge, value));
      end
    end
    write_ok(ADDRESS_IRQ_STATUS, 32'h2);
  endtask

  task automatic test_snapshot_ready();
    response_t response;
    group = "snapshot_ready";
    write_ok(ADDRESS_IRQ_STATUS, 32'h3);
    watch_irq(1);

    // snapshot request in the first setup cycle after irq
    write_ok(ADDRESS_CTRL, 32'h2);
    wait_irq("snapshot after irq");
    apb_write(ADDRESS_CTRL, 32'h2, response);
    expect_decided(response, irq_edge, 1, "snapshot after irq");
    expect_error(response, 1'b0, "snapshot request in the first setup cycle after irq accepted");
    apb_read(ADDRESS_CTRL, response);
    expect_read(response, 32'h2, "SNAP_BUSY after the snapshot that follows irq");
    apb_write(ADDRESS_IRQ_STATUS, 32'h2, response);
    wait_irq("second snapshot");
    // the irq monitor checks this read
    apb_read(ADDRESS_CTRL, response);
    write_ok(ADDRESS_IRQ_STATUS, 32'h2);

    // SNAP_BUSY read at every edge from the request on, in two runs
    busy_poll_case(0, "CTRL at even edges");
    busy_poll_case(1, "CTRL at odd edges");

    // snapshot registers, each after a change of its value
    commit_request();
    send_frame(flat_beats, -1, -1, "flat frame before SNAP_FRAMES");
    expect_frame_records(0, flat_records, "records of the flat frame before SNAP_FRAMES");
    wait_commit_idle("snapshot_ready");
    config_applied = 1'b1;
    write_ok(ADDRESS_IRQ_STATUS, 32'h1);
    register_poll_case(ADDRESS_SNAP_FRAMES, frames_sent, "SNAP_FRAMES");

    send_frame(feature_beats, 0, -1, "frame without pix_tuser on beat 0 before SNAP_KEYPOINTS");
    expect_frame_records(feature_first, feature_records, "records of the frame before SNAP_KEYPOINTS");
    register_poll_case(ADDRESS_SNAP_KEYPOINTS, keypoints_sent, "SNAP_KEYPOINTS");
    register_poll_case(ADDRESS_SNAP_FLAGS, 32'h0, "SNAP_FLAGS cleared by the snapshot before");
    unwatch_irq();
  endtask

  // presetn and rst_n between the old done point and the fall of the busy bit
  // The old done point, where 2.0 set the done bit, lies three edges before irq: the busy
  // synchronizer passes the core's dropped acknowledge at the second edge after it, and the done
  // bit follows at the next. A reset is asserted in the falling half of the first or the second
  // cycle of that wait, while busy still reads 1.
  localparam int WAIT_EDGES = 3;
  int unsigned snapshot_offset;

  task automatic commit_reset_case(bit core_reset, int unsigned cycle, string name);
    response_t response;
    logic [31:0] status;
    int unsigned old_done;
    write_ok(ADDRESS_IRQ_STATUS, 32'h3);
    commit_request();
    align_pclk();
    old_done = align_edge + done_offset - WAIT_EDGES;
    if (!core_reset) begin
      fork
        send_frame(flat_beats, -1, -1, name);
        begin
          wait_cycle(old_done + cycle - 1, name);
          pulse_presetn();
          after_presetn(name);
        end
      join
      expect_frame_records(0, flat_records, {"records of the frame, ", name});
      read_value(ADDRESS_IRQ_STATUS, status);
      check(status === 32'h0, {"no COMMIT_DONE after the frame, ", name}, $sformatf("IRQ_STATUS %08h", status));
      watch_irq(0);
    end else begin
      // the frame runs on its own until rst_n cuts it
      for (int beat = 0; beat < FRAME_BEATS; beat++) stream[beat] = flat_beats[beat];
      @(posedge clk);
      #1;
      stream_index = 0;
      stream_end = FRAME_BEATS;
      fork
        begin
          wait_cycle(old_done + cycle, name);
          pulse_rst_n();
        end
        begin
          wait_irq(name);
          check(irq_edge == align_edge + done_offset, {"done bit where the busy bit falls, ", name},
                $sformatf("irq at edge %0d after the restart of pclk, planned %0d", irq_edge - align_edge,
                          done_offset));
          apb_read(ADDRESS_CTRL, response);
          expect_read(response, 32'h0, {"CTRL in the first setup cycle after irq, ", name});
        end
      join
      repeat (200) @(posedge clk);
      received.delete();
      config_applied = 1'b0;
      wait_commit_idle(name);
    end
  endtask

  task automatic snapshot_reset_case(bit core_reset, int unsigned cycle, string name);
    response_t response;
    logic [31:0] previous;
    logic [31:0] frames;
    logic [31:0] snapshot_frames;
    int unsigned old_done;
    write_ok(ADDRESS_IRQ_STATUS, 32'h3);
    read_value(ADDRESS_SNAP_FRAMES, previous);
    frames = frames_sent;
    if (previous === frames) $fatal(1, "%s: the frame count has not moved since the last snapshot", name);
    request_snapshot();
    old_done = request_edge + snapshot_offset - WAIT_EDGES;
    if (!core_reset) begin
      wait_cycle(old_done + cycle - 1, name);
      pulse_presetn();
      after_presetn(name);
      watch_irq(1);
    end else begin
      fork
        begin
          wait_cycle(old_done + cycle, name);
          pulse_rst_n();
        end
        begin
          wait_irq(name);
          check(irq_edge == request_edge + snapshot_offset, {"done bit where the busy bit falls, ", name},
                $sformatf("irq at edge %0d after the request, planned %0d", irq_edge - request_edge,
                          snapshot_offset));
          apb_read(ADDRESS_CTRL, response);
          expect_read(response, 32'h0, {"CTRL in the first setup cycle after irq, ", name});
        end
      join
      config_applied = 1'b0;
    end
    read_value(ADDRESS_SNAP_FRAMES, snapshot_frames);
    check(snapshot_frames === frames, {"SNAP_FRAMES holds the snapshot of the request, ", name},
          $sformatf("%08h, expected %08h", snapshot_frames, frames));
  endtask

  task automatic test_ready_resets();
    response_t response;
    group = "ready_resets";
    write_ok(ADDRESS_IRQ_STATUS, 32'h3);

    // done points of a snapshot and of a commit frame
    watch_irq(1);
    request_snapshot();
    wait_irq("snapshot done point");
    snapshot_offset = irq_edge - request_edge;
    apb_read(ADDRESS_CTRL, response);
    expect_read(response, 32'h0, "CTRL in the first setup cycle after SNAP_DONE");

    write_ok(ADDRESS_IRQ_STATUS, 32'h3);
    watch_irq(0);
    commit_request();
    align_pclk();
    fork
      send_frame(flat_beats, -1, -1, "commit done point");
      begin
        wait_irq("commit done point");
        done_offset = irq_edge - align_edge;
        apb_read(ADDRESS_CTRL, response);
        expect_read(response, 32'h0, "CTRL in the first setup cycle after COMMIT_DONE");
      end
    join
    expect_frame_records(0, flat_records, "records of the frame of the commit done point");

    // presetn in either cycle of the wait
    watch_irq(1);
    snapshot_reset_case(1'b0, 0, "presetn in the first cycle of the snapshot wait");
    watch_irq(0);
    commit_reset_case(1'b0, 0, "presetn in the first cycle of the commit wait");
    watch_irq(1);
    snapshot_reset_case(1'b0, 1, "presetn in the second cycle of the snapshot wait");
    watch_irq(0);
    commit_reset_case(1'b0, 1, "presetn in the second cycle of the commit wait");

    // rst_n in the wait
    commit_reset_case(1'b1, 0, "rst_n in the first cycle of the commit wait");
    watch_irq(1);
    snapshot_reset_case(1'b1, 1, "rst_n in the second cycle of the snapshot wait");

    // a commit after the resets
    write_ok(ADDRESS_IRQ_STATUS, 32'h3);
    watch_irq(0);
    commit_request();
    align_pclk();
    fork
      send_frame(flat_beats, -1, -1, "commit after the resets");
      begin
        wait_irq("commit after the resets");
        apb_read(ADDRESS_CTRL, response);
        expect_read(response, 32'h0, "CTRL in the first setup cycle after COMMIT_DONE, after the resets");
      end
    join
    expect_frame_records(0, flat_records, "records of the frame after the resets");
    wait_commit_idle("ready_resets");
    config_applied = 1'b1;
    unwatch_irq();
  endtask

  // groups, run in this order
  string group_order [6] = '{"presetn_window", "done_window", "commit_ready", "snapshot_ready",
                             "ready_resets", "frame_err"};
  bit selected [string];

  function automatic void select_groups(string list);
    string name;
    bit known;
    int start;
    start = 0;
    for (int i = 0; i <= list.len(); i++) begin
      if (i < list.len() && list[i] != ",") continue;
      name = list.substr(start, i - 1);
      start = i + 1;
      known = 1'b0;
      foreach (group_order[g]) if (group_order[g] == name) known = 1'b1;
      if (!known) $fatal(1, "unknown group '%s' in +groups=%s", name, list);
      selected[name] = 1'b1;
    end
  endfunction

  // main
  initial begin
    string directory;
    string list;
    $timeformat(-9, 3, " ns", 12);
    directory = "tests/cases";
    void'($value$plusargs("cases=%s", directory));
    verbose = $test$plusargs("verbose");
    load_case(directory);

    list = "presetn_window,done_window,frame_err";
    void'($value$plusargs("groups=%s", list));
    select_groups(list);

    if (selected.exists("presetn_window")) test_presetn_window();
    else start_up();
    if (selected.exists("done_window")) begin
      test_done_window();
      config_applied = 1'b1;
    end
    if (selected.exists("commit_ready")) test_commit_ready();
    if (selected.exists("snapshot_ready")) test_snapshot_ready();
    if (selected.exists("ready_resets")) test_ready_resets();
    if (selected.exists("frame_err")) begin
      if (!config_applied) apply_config();
      test_frame_error();
    end

    foreach (group_checks[name]) $display("directed: %s %0d checks", name, group_checks[name]);
    if (failures == 0) $display("directed: %0d checks passed", checks);
    else $display("directed: FAIL, %0d of %0d checks failed", failures, checks);
    $finish;
  end

  initial begin
    #(TIME_LIMIT);
    $error("time limit");
    $display("directed: FAIL, time limit of %t reached in group %s", TIME_LIMIT, group);
    $finish;
  end

endmodule

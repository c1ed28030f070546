// Four-state reset check of kpd: control outputs must be known after both resets
`timescale 1ns / 1ps

module kpd_xstate_tb;

  localparam int TILE_BEATS = 2048;
  localparam int DRAIN_CYCLES = 4000;
  localparam realtime TIME_LIMIT = 200us;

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

  // clocks
  // The core clock alternates 3.921 ns and 3.922 ns phases to keep 7.843 ns on a 1 ps grid.
  always begin
    #3.921 clk = 1'b1;
    #3.922 clk = 1'b0;
  end

  initial begin
    #1.7;
    forever begin
      pclk = 1'b1;
      #12.5;
      pclk = 1'b0;
      #12.5;
    end
  end

  // reset, data inputs left unknown
  initial begin
    $timeformat(-9, 3, " ns", 0);
    rst_n = 1'b0;
    presetn = 1'b0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    pix_tvalid = 1'b0;
    pix_tlast = 1'b0;
    pix_tuser = 1'b0;
    pix_tdata = 'x;
    kp_tready = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = 'x;
    #100ns;
    rst_n = 1'b1;
    presetn = 1'b1;
  end

  // checking starts two edges of each clock after release
  logic checking = 1'b0;
  int   failures = 0;
  bit   reported [string];

  initial begin
    wait (rst_n === 1'b1 && presetn === 1'b1);
    fork
      repeat (2) @(posedge clk);
      repeat (2) @(posedge pclk);
    join
    checking = 1'b1;
  end

  task automatic judge(input string name, input logic unknown, input string value);
    if (checking && unknown && !reported.exists(name)) begin
      reported[name] = 1'b1;
      failures++;
      $display("XSTATE FAIL: %s at %t (value %s)", name, $realtime, value);
      $error("%s is unknown", name);
    end
  endtask

  int edges_checked = 0;
  realtime check_start;

  always @(posedge clk or negedge clk or posedge pclk or negedge pclk) begin
    if (checking) begin
      if (edges_checked == 0) begin
        check_start = $realtime;
      end
      edges_checked++;
    end
    judge("pix_tready", $isunknown(pix_tready), $sformatf("%b", pix_tready));
    judge("kp_tvalid", $isunknown(kp_tvalid), $sformatf("%b", kp_tvalid));
    judge("kp_tlast", $isunknown(kp_tlast), $sformatf("%b", kp_tlast));
    judge("apb_pready", $isunknown(apb_pready), $sformatf("%b", apb_pready));
    judge("apb_pslverr", $isunknown(apb_pslverr), $sformatf("%b", apb_pslverr));
    judge("irq", $isunknown(irq), $sformatf("%b", irq));
    judge("scan_out", $isunknown(scan_out), $sformatf("%b", scan_out));
    if (kp_tvalid === 1'b1) begin
      judge("kp_tdata", $isunknown(kp_tdata), $sformatf("%h", kp_tdata));
    end
    if (apb_pready === 1'b1) begin
      judge("apb_prdata", $isunknown(apb_prdata), $sformatf("%h", apb_prdata));
    end
  end

  // keypoint sink
  int keypoints = 0;
  int frame_ends = 0;

  always @(posedge clk) begin
    if (rst_n === 1'b1) begin
      kp_tready <= ~kp_tready;
    end
    if (kp_tvalid === 1'b1 && kp_tready === 1'b1) begin
      if (kp_tlast === 1'b1) begin
        frame_ends++;
      end else begin
        keypoints++;
      end
    end
  end

  // APB master
  task automatic apb_transfer(input logic write, input logic [11:0] address,
                              input logic [31:0] write_data, output logic [31:0] read_data);
    @(posedge pclk);
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= write;
    apb_paddr <= address;
    apb_pwdata <= write ? write_data : 'x;

    @(posedge pclk);
    apb_penable <= 1'b1;

    do begin
      @(posedge pclk);
    end while (apb_pready !== 1'b1);
    read_data = apb_prdata;
    if (apb_pslverr !== 1'b0) begin
      $display("note: PSLVERR on %s of 0x%03h", write ? "write" : "read", address);
    end
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
    apb_pwrite <= 1'b0;
    apb_pwdata <= 'x;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    apb_transfer(1'b1, address, data, unused);
  endtask

  // One 64x64 frame of one octave, so that the single tile ends the frame. Every shadow
  // register is written before the commit, because unwritten shadows are unknown by design.
  int kernels [5][5] = '{
    '{408, 248, 55, 5, 0},
    '{324, 237, 92, 19, 2},
    '{256, 212, 117, 44, 11},
    '{210, 184, 127, 68, 28},
    '{172, 162, 128, 86, 50}
  };
  bit configured = 1'b0;
  bit apb_done = 1'b0;

  initial begin
    logic [31:0] id;
    wait (presetn === 1'b1);
    repeat (3) @(posedge pclk);

    apb_transfer(1'b0, 12'h000, 'x, id);
    $display("note: ID reads 0x%08h", id);

    apb_write(12'h010, {4'd0, 12'd64, 4'd0, 12'd64});
    apb_write(12'h014, 32'd1);
    apb_write(12'h018, 32'd8);
    apb_write(12'h01C, 32'd194);
    for (int kernel = 0; kernel < 5; kernel++) begin
      for (int coefficient = 0; coefficient < 5; coefficient++) begin
        apb_write(12'(12'h040 + 12'h014 * kernel + 4 * coefficient), 32'(kernels[kernel][coefficient]));
      end
    end
    apb_write(12'h00C, 32'h3);
    apb_write(12'h004, 32'h1);
    configured = 1'b1;
    apb_done = 1'b1;
  end

  // pixel source
  function automatic logic [7:0] pixel(input int row, input int column);
    int near;
    int far;
    near = (row - 24) ** 2 + (column - 20) ** 2;
    far = (row - 38) ** 2 + (column - 43) ** 2;
    if (near <= 12) begin
      return 8'(230 - 10 * near);
    end else if (far <= 12) begin
      return 8'(200 - 9 * far);
    end
    return 8'(40 + row / 4 + column / 8);
  endfunction

  int  beats_sent = 0;
  bit  tile_done = 1'b0;

  initial begin
    wait (configured);
    repeat (4) @(posedge pclk);
    @(posedge clk);

    for (int beat = 0; beat < TILE_BEATS; beat++) begin
      // one idle cycle in eight
      if (beat % 8 == 7) begin
        @(posedge clk);
      end
      pix_tvalid <= 1'b1;
      pix_tdata <= {pixel(beat / 32, 2 * (beat % 32) + 1), pixel(beat / 32, 2 * (beat % 32))};
      pix_tuser <= beat == 0;
      pix_tlast <= beat == TILE_BEATS - 1;
      do begin
        @(posedge clk);
      end while (pix_tready !== 1'b1);
      beats_sent++;
      pix_tvalid <= 1'b0;
      pix_tdata <= 'x;
      pix_tuser <= 1'b0;
      pix_tlast <= 1'b0;
    end
    tile_done = 1'b1;

    repeat (DRAIN_CYCLES) @(posedge clk);
    wait (apb_done);
    $display("note: %0d beats sent, %0d keypoint and %0d end-of-frame records taken, irq %b",
             beats_sent, keypoints, frame_ends, irq);
    $display("note: %0d clock edges checked from %t to %t", edges_checked, check_start, $realtime);
    if (failures == 0) begin
      $display("XSTATE PASS");
    end
    $finish;
  end

  // stalled traffic can not pass
  initial begin
    #TIME_LIMIT;
    if (!tile_done) begin
      $display("XSTATE FAIL: pix_tready at %t (stalled after %0d beats)", $realtime, beats_sent);
    end
    if (!apb_done) begin
      $display("XSTATE FAIL: apb_pready at %t (APB transfer stalled)", $realtime);
    end
    $fatal(1, "traffic did not finish in %t", TIME_LIMIT);
  end

endmodule

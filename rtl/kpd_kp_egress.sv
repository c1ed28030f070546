// Keypoint stream skid buffer and record counters
module kpd_kp_egress (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        record_valid,
  input  logic [63:0] record_data,
  input  logic        record_last,
  output logic        record_ready,

  output logic [63:0] kp_tdata,
  output logic        kp_tvalid,
  output logic        kp_tlast,
  input  logic        kp_tready,

  output logic [31:0] frame_count,
  output logic [31:0] keypoint_count
);

  logic        spare_valid;
  logic [63:0] spare_data;
  logic        spare_last;
  logic        accept;
  logic        output_free;
  logic        sent;

  // kp_tready reaches registers only, so the merger sees a registered ready
  assign record_ready = ~spare_valid;
  assign accept = record_valid & ~spare_valid;
  assign output_free = ~kp_tvalid | kp_tready;
  assign sent = kp_tvalid & kp_tready;

  // output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      kp_tvalid <= 1'b0;
      kp_tlast <= 1'b0;
    end else if (output_free) begin
      kp_tvalid <= spare_valid | accept;
      kp_tlast <= spare_valid ? spare_last : accept & record_last;
    end
  end

  always_ff @(posedge clk) begin
    if (output_free) begin
      kp_tdata <= spare_valid ? spare_data : record_data;
    end
  end

  // skid register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spare_valid <= 1'b0;
      spare_last <= 1'b0;
    end else begin
      spare_valid <= ~output_free & (spare_valid | accept);
      if (!spare_valid) begin
        spare_last <= record_last;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!spare_valid) begin
      spare_data <= record_data;
    end
  end

  // counters on port transfers
  // A transfer is registered first and counted a cycle later, so that kp_tready, which comes
  // late from the port, reaches one flip-flop here instead of the 32-bit increment.
  logic frame_sent;
  logic keypoint_sent;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_sent <= 1'b0;
      keypoint_sent <= 1'b0;
      frame_count <= '0;
      keypoint_count <= '0;
    end else begin
      frame_sent <= sent & kp_tlast;
      keypoint_sent <= sent & ~kp_tlast;
      if (frame_sent) begin
        frame_count <= frame_count + 32'd1;
      end
      if (keypoint_sent) begin
        keypoint_count <= keypoint_count + 32'd1;
      end
    end
  end

endmodule

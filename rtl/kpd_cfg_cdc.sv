// Configuration and status crossing between pclk and clk
//
// A commit is a four-phase handshake. The pclk request is taken in clk at the start of an
// octave-0 frame, when the staging copy loads the shadow registers, and the acknowledge comes
// back once the merger has loaded. A snapshot fills a held register in clk in one cycle, and pclk
// copies it when the acknowledge arrives. The shadow and held registers cross as qualified data,
// stable while their handshake is busy.
//
// Reset of one side alone:
//
// rst_n, commit. The clk side of the handshake returns to idle and the staging copy to the reset
// values. A request still set in pclk is seen again after the release and taken by the next
// octave-0 frame. If pclk had already seen the acknowledge, the request is clear and nothing
// follows. An acknowledge cut short by the reset is either caught by the pclk synchronizer, which
// completes the commit, or missed, and then the commit is taken again.
//
// presetn, commit. The request clears and the pclk acknowledge and busy synchronizers reset to 1,
// so COMMIT_BUSY reads 1 until both show the core idle. A commit that the core had taken keeps
// its busy level until the merger has loaded, and no COMMIT_DONE follows because we raise the
// acknowledge only while the synchronized request is still set. A commit not yet taken is withdrawn
// unless a frame starts by the fourth clk edge after the assertion. The shadow keeps its values.
//
// rst_n, snapshot. The clk side returns to idle and the held register keeps its contents. A
// request still set in pclk is taken again after the release, with the counters as they are
// then. If pclk had already caught the acknowledge, it copies the held register as it was.
//
// presetn, snapshot. The request clears and the acknowledge synchronizer resets to 1, so SNAP_BUSY
// reads 1 until the core's acknowledge is seen low. No rising acknowledge follows, so the
// snapshot registers keep their values.
//
// Each case needs the minimum reset length, so that the other side's synchronizer has passed the
// old level and sampled the new one before the release.
module kpd_cfg_cdc (
  input  logic         pclk,
  input  logic         presetn,
  input  logic [11:0]  shadow_width,
  input  logic [11:0]  shadow_height,
  input  logic [2:0]   shadow_octaves,
  input  logic [10:0]  shadow_contrast,
  input  logic [11:0]  shadow_edge_limit,
  input  logic [274:0] shadow_kernel,
  input  logic         commit_start,
  input  logic         snapshot_start,
  output logic         commit_busy,
  output logic         commit_done,
  output logic         snapshot_busy,
  output logic         snapshot_load,
  output logic [66:0]  snapshot_data,

  input  logic         clk,
  input  logic         rst_n,
  output logic         commit_request,
  input  logic         commit_take,
  input  logic         commit_loaded,
  output logic [11:0]  stage_width,
  output logic [11:0]  stage_height,
  output logic [2:0]   stage_octaves,
  output logic [10:0]  stage_contrast,
  output logic [11:0]  stage_edge_limit,
  output logic [274:0] stage_kernel,
  input  logic [31:0]  frame_count,
  input  logic [31:0]  keypoint_count,
  input  logic         frame_error_event,
  input  logic         tile_error_event,
  input  logic         band_overflow_event
);

  // reset values of the configuration
  localparam logic [11:0] RESET_WIDTH = 12'd2048;
  localparam logic [11:0] RESET_HEIGHT = 12'd1536;
  localparam logic [2:0] RESET_OCTAVES = 3'd6;
  localparam logic [10:0] RESET_CONTRAST = 11'd8;
  localparam logic [11:0] RESET_EDGE_LIMIT = 12'd194;
  localparam logic [274:0] RESET_KERNEL = {
    11'd50, 11'd86, 11'd128, 11'd162, 11'd172,
    11'd28, 11'd68, 11'd127, 11'd184, 11'd210,
    11'd11, 11'd44, 11'd117, 11'd212, 11'd256,
    11'd2, 11'd19, 11'd92, 11'd237, 11'd324,
    11'd0, 11'd5, 11'd55, 11'd248, 11'd408
  };

  // pclk side
  logic commit_pending;
  logic commit_ack_sync;
  logic commit_ack_seen;
  logic commit_core_busy_sync;
  logic snapshot_pending;
  logic snapshot_ack_sync;
  logic snapshot_ack_seen;

  // clk side
  logic       commit_request_sync;
  logic       commit_core_busy;
  logic       commit_ack;
  logic       snapshot_request_sync;
  logic       snapshot_ack;
  logic       snapshot_take;
  logic [2:0] error_events;
  logic [2:0] error_flags;

  // synchronizers into pclk, reset to 1 so that the core counts as busy until it shows idle
  kpd_sync #(.RESET_VALUE(1'b1)) u_commit_ack_sync (
    .clk      (pclk),
    .reset_n  (presetn),
    .data_in  (commit_ack),
    .data_out (commit_ack_sync)
  );

  kpd_sync #(.RESET_VALUE(1'b1)) u_commit_busy_sync (
    .clk      (pclk),
    .reset_n  (presetn),
    .data_in  (commit_core_busy),
    .data_out (commit_core_busy_sync)
  );

  kpd_sync #(.RESET_VALUE(1'b1)) u_snapshot_ack_sync (
    .clk      (pclk),
    .reset_n  (presetn),
    .data_in  (snapshot_ack),
    .data_out (snapshot_ack_sync)
  );

  // synchronizers into clk
  kpd_sync #(.RESET_VALUE(1'b0)) u_commit_request_sync (
    .clk      (clk),
    .reset_n  (rst_n),
    .data_in  (commit_pending),
    .data_out (commit_request_sync)
  );

  kpd_sync #(.RESET_VALUE(1'b0)) u_snapshot_request_sync (
    .clk      (clk),
    .reset_n  (rst_n),
    .data_in  (snapshot_pending),
    .data_out (snapshot_request_sync)
  );

  // pclk requests
  assign commit_done = commit_pending & commit_ack_sync & ~commit_ack_seen;
  assign snapshot_load = snapshot_pending & snapshot_ack_sync & ~snapshot_ack_seen;
  assign commit_busy = commit_pending | commit_ack_sync | commit_core_busy_sync;
  assign snapshot_busy = snapshot_pending | snapshot_ack_sync;

  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      commit_pending <= 1'b0;
      commit_ack_seen <= 1'b1;
      snapshot_pending <= 1'b0;
      snapshot_ack_seen <= 1'b1;
    end else begin
      commit_ack_seen <= commit_ack_sync;
      snapshot_ack_seen <= snapshot_ack_sync;
      if (commit_start) begin
        commit_pending <= 1'b1;
      end else if (commit_done) begin
        commit_pending <= 1'b0;
      end
      if (snapshot_start) begin
        snapshot_pending <= 1'b1;
      end else if (snapshot_load) begin
        snapshot_pending <= 1'b0;
      end
    end
  end

  // core commit handshake
  // The scheduler sees the request only until it takes it, so a second octave-0 frame that
  // starts before the merger has loaded does not take it again.
  assign commit_request = commit_request_sync & ~commit_core_busy & ~commit_ack;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      commit_core_busy <= 1'b0;
      commit_ack <= 1'b0;
    end else begin
      if (commit_take) begin
        commit_core_busy <= 1'b1;
      end else if (commit_loaded) begin
        commit_core_busy <= 1'b0;
      end
      // Raised only while the request is still seen. After presetn alone a late acknowledge
      // pulse could otherwise reach pclk after busy has fallen and complete a new commit.
      commit_ack <= commit_request_sync & (commit_ack | commit_loaded);
    end
  end

  // staging copy
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_width <= RESET_WIDTH;
      stage_height <= RESET_HEIGHT;
      stage_octaves <= RESET_OCTAVES;
      stage_contrast <= RESET_CONTRAST;
      stage_edge_limit <= RESET_EDGE_LIMIT;
      stage_kernel <= RESET_KERNEL;
    end else if (commit_take) begin
      stage_width <= shadow_width;
      stage_height <= shadow_height;
      stage_octaves <= shadow_octaves;
      stage_contrast <= shadow_contrast;
      stage_edge_limit <= shadow_edge_limit;
      stage_kernel <= shadow_kernel;
    end
  end

  // core snapshot handshake
  // The acknowledge rises in the cycle after the take and follows the request down.
  assign snapshot_take = snapshot_request_sync & ~snapshot_ack;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      snapshot_ack <= 1'b0;
    end else begin
      snapshot_ack <= snapshot_request_sync;
    end
  end

  // sticky flags, FRAME_ERR, TILE_ERR, BAND_OVF
  // The events come from across the die and are registered on arrival. An event in the cycle
  // of a take goes to the flags for the next snapshot.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_events <= '0;
      error_flags <= '0;
    end else begin
      error_events <= {band_overflow_event, tile_error_event, frame_error_event};
      error_flags <= (snapshot_take ? 3'd0 : error_flags) | error_events;
    end
  end

  // held snapshot, no reset
  always_ff @(posedge clk) begin
    if (snapshot_take) begin
      snapshot_data <= {error_flags, keypoint_count, frame_count};
    end
  end

endmodule

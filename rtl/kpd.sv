// Ernakulam-KPD keypoint detector, top level
module kpd #(
  parameter int LANES = 2
) (
  // core clock and reset
  input  logic        clk,
  input  logic        rst_n,

  // pixel stream from the ISP
  input  logic [15:0] pix_tdata,
  input  logic        pix_tvalid,
  input  logic        pix_tlast,
  input  logic        pix_tuser,
  output logic        pix_tready,

  // keypoint records to the descriptor engine
  output logic [63:0] kp_tdata,
  output logic        kp_tvalid,
  output logic        kp_tlast,
  input  logic        kp_tready,

  // register interface
  input  logic        pclk,
  input  logic        presetn,
  input  logic [11:0] apb_paddr,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        irq,

  // scan
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  localparam int EXCHANGE_BITS = 204;

  // resets
  logic core_rst_n;
  logic apb_rst_n;

  // ingress to scheduler
  logic        word_valid;
  logic        word_ready;
  logic [63:0] word_data;
  logic [8:0]  word_index;
  logic        word_tuser;
  logic        word_stray_tuser;

  // slots
  logic               slot_valid;
  logic               slot_sot;
  logic               slot_eot;
  logic               slot_commit;
  logic [5:0]         slot_x;
  logic [5:0]         slot_y;
  logic [8*LANES-1:0] slot_pixel;

  // lane results
  logic [LANES-1:0]         result_valid;
  logic [LANES-1:0]         result_sot;
  logic [LANES-1:0]         result_eot;
  logic [LANES-1:0]         result_commit;
  logic [6*LANES-1:0]       result_x;
  logic [6*LANES-1:0]       result_y;
  logic [2*LANES-1:0]       result_found;
  logic [2*LANES-1:0]       result_polarity;
  logic [24*LANES-1:0]      result_value;
  logic [EXCHANGE_BITS-1:0] exchange [LANES];

  // tile fields and credit
  logic        tile_info_valid;
  logic [19:0] tile_info;
  logic [2:0]  credit_return;

  // compactor, queue, merger, egress
  logic        entry_valid;
  logic [31:0] entry_data;
  logic        entry_ready;
  logic        head_valid;
  logic [31:0] head_data;
  logic        head_pop;
  logic        record_valid;
  logic [63:0] record_data;
  logic        record_last;
  logic        record_ready;

  // configuration and status
  logic [11:0]  shadow_width;
  logic [11:0]  shadow_height;
  logic [2:0]   shadow_octaves;
  logic [10:0]  shadow_contrast;
  logic [11:0]  shadow_edge_limit;
  logic [274:0] shadow_kernel;
  logic         commit_start;
  logic         snapshot_start;
  logic         commit_busy;
  logic         commit_done;
  logic         snapshot_busy;
  logic         snapshot_load;
  logic [66:0]  snapshot_data;
  logic         commit_request;
  logic         commit_take;
  logic         commit_loaded;
  logic [11:0]  stage_width;
  logic [11:0]  stage_height;
  logic [2:0]   stage_octaves;
  logic [10:0]  stage_contrast;
  logic [11:0]  stage_edge_limit;
  logic [274:0] stage_kernel;
  logic [31:0]  frame_count;
  logic [31:0]  keypoint_count;
  logic         frame_error_event;
  logic         tile_error_event;
  logic         band_overflow_event;

  // reset synchronizers
  kpd_reset_sync u_core_reset_sync (
    .clk         (clk),
    .reset_n_in  (rst_n),
    .scan_mode   (scan_mode),
    .reset_n_out (core_rst_n)
  );

  kpd_reset_sync u_apb_reset_sync (
    .clk         (pclk),
    .reset_n_in  (presetn),
    .scan_mode   (scan_mode),
    .reset_n_out (apb_rst_n)
  );

  // pixel path
  kpd_pix_ingress u_ingress (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .pix_tdata        (pix_tdata),
    .pix_tvalid       (pix_tvalid),
    .pix_tlast        (pix_tlast),
    .pix_tuser        (pix_tuser),
    .pix_tready       (pix_tready),
    .word_valid       (word_valid),
    .word_ready       (word_ready),
    .word_data        (word_data),
    .word_index       (word_index),
    .word_tuser       (word_tuser),
    .word_stray_tuser (word_stray_tuser),
    .tile_error_event (tile_error_event)
  );

  kpd_tile_sched #(
    .LANES (LANES)
  ) u_tile_sched (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .word_valid        (word_valid),
    .word_ready        (word_ready),
    .word_data         (word_data),
    .word_index        (word_index),
    .word_tuser        (word_tuser),
    .word_stray_tuser  (word_stray_tuser),
    .stage_width       (stage_width),
    .stage_height      (stage_height),
    .stage_octaves     (stage_octaves),
    .commit_request    (commit_request),
    .commit_take       (commit_take),
    .slot_valid        (slot_valid),
    .slot_sot          (slot_sot),
    .slot_eot          (slot_eot),
    .slot_commit       (slot_commit),
    .slot_x            (slot_x),
    .slot_y            (slot_y),
    .slot_pixel        (slot_pixel),
    .tile_info_valid   (tile_info_valid),
    .tile_info         (tile_info),
    .credit_return     (credit_return),
    .frame_error_event (frame_error_event)
  );

  // lanes
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [EXCHANGE_BITS-1:0] exchange_in;

    if (LANES == 2) begin : g_pair
      assign exchange_in = exchange[1 - lane];
    end else begin : g_single
      assign exchange_in = '0;
    end

    kpd_lane #(
      .LANE  (lane),
      .LANES (LANES)
    ) u_lane (
      .clk              (clk),
      .rst_n            (core_rst_n),
      .scan_en          (scan_en),
      .slot_valid       (slot_valid),
      .slot_sot         (slot_sot),
      .slot_eot         (slot_eot),
      .slot_commit      (slot_commit),
      .slot_x           (slot_x + 6'(lane)),
      .slot_y           (slot_y),
      .slot_pixel       (slot_pixel[8*lane +: 8]),
      .stage_kernel     (stage_kernel),
      .stage_contrast   (stage_contrast),
      .stage_edge_limit (stage_edge_limit),
      .exchange_out     (exchange[lane]),
      .exchange_in      (exchange_in),
      .result_valid     (result_valid[lane]),
      .result_sot       (result_sot[lane]),
      .result_eot       (result_eot[lane]),
      .result_commit    (result_commit[lane]),
      .result_x         (result_x[6*lane +: 6]),
      .result_y         (result_y[6*lane +: 6]),
      .result_found     (result_found[2*lane +: 2]),
      .result_polarity  (result_polarity[2*lane +: 2]),
      .result_value     (result_value[24*lane +: 24])
    );
  end

  // candidates
  kpd_compact #(
    .LANES (LANES)
  ) u_compact (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .result_valid    (result_valid[0]),
    .result_sot      (result_sot[0]),
    .result_eot      (result_eot[0]),
    .result_commit   (result_commit[0]),
    .result_x        (result_x),
    .result_y        (result_y),
    .result_found    (result_found),
    .result_polarity (result_polarity),
    .result_value    (result_value),
    .tile_info_valid (tile_info_valid),
    .tile_info       (tile_info),
    .credit_return   (credit_return),
    .entry_valid     (entry_valid),
    .entry_data      (entry_data),
    .entry_ready     (entry_ready)
  );

  kpd_cand_queue u_cand_queue (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .entry_valid (entry_valid),
    .entry_data  (entry_data),
    .entry_ready (entry_ready),
    .head_valid  (head_valid),
    .head_data   (head_data),
    .head_pop    (head_pop)
  );

  // records
  kpd_merge u_merge (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .head_valid          (head_valid),
    .head_data           (head_data),
    .head_pop            (head_pop),
    .stage_width         (stage_width),
    .stage_height        (stage_height),
    .commit_loaded       (commit_loaded),
    .band_overflow_event (band_overflow_event),
    .record_valid        (record_valid),
    .record_data         (record_data),
    .record_last         (record_last),
    .record_ready        (record_ready)
  );

  kpd_kp_egress u_egress (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .record_valid   (record_valid),
    .record_data    (record_data),
    .record_last    (record_last),
    .record_ready   (record_ready),
    .kp_tdata       (kp_tdata),
    .kp_tvalid      (kp_tvalid),
    .kp_tlast       (kp_tlast),
    .kp_tready      (kp_tready),
    .frame_count    (frame_count),
    .keypoint_count (keypoint_count)
  );

  // registers and configuration
  kpd_apb_regs #(
    .LANES (LANES)
  ) u_apb_regs (
    .pclk              (pclk),
    .presetn           (apb_rst_n),
    .apb_paddr         (apb_paddr),
    .apb_psel          (apb_psel),
    .apb_penable       (apb_penable),
    .apb_pwrite        (apb_pwrite),
    .apb_pwdata        (apb_pwdata),
    .apb_prdata        (apb_prdata),
    .apb_pready        (apb_pready),
    .apb_pslverr       (apb_pslverr),
    .irq               (irq),
    .shadow_width      (shadow_width),
    .shadow_height     (shadow_height),
    .shadow_octaves    (shadow_octaves),
    .shadow_contrast   (shadow_contrast),
    .shadow_edge_limit (shadow_edge_limit),
    .shadow_kernel     (shadow_kernel),
    .commit_start      (commit_start),
    .snapshot_start    (snapshot_start),
    .commit_busy       (commit_busy),
    .commit_done       (commit_done),
    .snapshot_busy     (snapshot_busy),
    .snapshot_load     (snapshot_load),
    .snapshot_data     (snapshot_data)
  );

  kpd_cfg_cdc u_cfg_cdc (
    .pclk                (pclk),
    .presetn             (apb_rst_n),
    .shadow_width        (shadow_width),
    .shadow_height       (shadow_height),
    .shadow_octaves      (shadow_octaves),
    .shadow_contrast     (shadow_contrast),
    .shadow_edge_limit   (shadow_edge_limit),
    .shadow_kernel       (shadow_kernel),
    .commit_start        (commit_start),
    .snapshot_start      (snapshot_start),
    .commit_busy         (commit_busy),
    .commit_done         (commit_done),
    .snapshot_busy       (snapshot_busy),
    .snapshot_load       (snapshot_load),
    .snapshot_data       (snapshot_data),
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .commit_request      (commit_request),
    .commit_take         (commit_take),
    .commit_loaded       (commit_loaded),
    .stage_width         (stage_width),
    .stage_height        (stage_height),
    .stage_octaves       (stage_octaves),
    .stage_contrast      (stage_contrast),
    .stage_edge_limit    (stage_edge_limit),
    .stage_kernel        (stage_kernel),
    .frame_count         (frame_count),
    .keypoint_count      (keypoint_count),
    .frame_error_event   (frame_error_event),
    .tile_error_event    (tile_error_event),
    .band_overflow_event (band_overflow_event)
  );

  // chains are stitched in the layout
  assign scan_out = '0;

endmodule

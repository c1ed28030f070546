// One pixel lane: row history, vertical and horizontal filters, DoG layers and detector.
// Every slot moves one stage a cycle and reaches the result ports exactly LATENCY cycles
// after it entered, valid or not, so the lanes never stall and stay in step.
// With two lanes each one owns every second column, and the vertical results and DoG columns
// that the neighbour needs cross through exchange_out and exchange_in.
module kpd_lane #(
  parameter int LANE = 0,
  parameter int LANES = 2,
  localparam int EXCHANGE_BITS = 204,
  localparam int LATENCY = 21
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  // slot from the scheduler
  input  logic                     slot_valid,
  input  logic                     slot_sot,
  input  logic                     slot_eot,
  input  logic                     slot_commit,
  input  logic [5:0]               slot_x,
  input  logic [5:0]               slot_y,
  input  logic [7:0]               slot_pixel,

  // staging configuration
  input  logic [274:0]             stage_kernel,
  input  logic [10:0]              stage_contrast,
  input  logic [11:0]              stage_edge_limit,

  // neighbour lane
  output logic [EXCHANGE_BITS-1:0] exchange_out,
  input  logic [EXCHANGE_BITS-1:0] exchange_in,

  // detector result
  output logic                     result_valid,
  output logic                     result_sot,
  output logic                     result_eot,
  output logic                     result_commit,
  output logic [5:0]               result_x,
  output logic [5:0]               result_y,
  output logic [1:0]               result_found,
  output logic [1:0]               result_polarity,
  output logic [23:0]              result_value
);

  localparam int WORD_BITS = (LANES == 2) ? 5 : 6;

  localparam logic [274:0] RESET_KERNEL = {
    11'd50, 11'd86,  11'd128, 11'd162, 11'd172,
    11'd28, 11'd68,  11'd127, 11'd184, 11'd210,
    11'd11, 11'd44,  11'd117, 11'd212, 11'd256,
    11'd2,  11'd19,  11'd92,  11'd237, 11'd324,
    11'd0,  11'd5,   11'd55,  11'd248, 11'd408
  };
  localparam logic [10:0] RESET_CONTRAST = 11'd8;
  localparam logic [11:0] RESET_EDGE_LIMIT = 12'd194;

  // Stage n holds the slot that entered n cycles ago. Stage LATENCY is the result.
  localparam int LAST = LATENCY - 1;

  // slot pipeline
  logic [LAST:1]          valid_stage;
  logic [LAST:1]          sot_stage;
  logic [LAST:1]          eot_stage;
  logic [LAST:1]          commit_stage;
  logic [WORD_BITS-1:0]   word_stage [1:LAST];
  logic [5:0]             y_stage [1:LAST];
  logic [7:0]             pixel_first;
  logic [5:0]             column_last;
  logic                   position_inside;

  // staging configuration
  logic [274:0]           kernel_staged;
  logic [10:0]            contrast_staged;
  logic [11:0]            edge_limit_staged;

  // datapath
  logic [7:0]             column_centre;
  logic [35:0]            column_pairs;
  logic [59:0]            vertical;
  logic [59:0]            vertical_sent;
  logic [59:0]            vertical_own;
  logic [59:0]            vertical_other;
  logic [59:0]            gaussian;
  logic [143:0]           dog_column;
  logic [143:0]           dog_sent;
  logic [143:0]           dog_own;
  logic [143:0]           dog_other;
  logic                   vertical_sent_clk;
  logic                   vertical_arrival_clk;
  logic                   dog_sent_clk;
  logic                   dog_arrival_clk;

  // slot pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_stage <= '0;
      sot_stage <= '0;
      eot_stage <= '0;
      commit_stage <= '0;
    end else begin
      valid_stage <= {valid_stage[LAST-1:1], slot_valid};
      sot_stage <= {sot_stage[LAST-1:1], slot_sot};
      eot_stage <= {eot_stage[LAST-1:1], slot_eot};
      commit_stage <= {commit_stage[LAST-1:1], slot_commit};
    end
  end

  // With two lanes the lane's own number gives the low column bit, whatever slot_x[0] holds.
  always_ff @(posedge clk) begin
    word_stage[1] <= slot_x[5:6-WORD_BITS];
    y_stage[1] <= slot_y;
    pixel_first <= slot_pixel;
    for (int stage = 2; stage <= LAST; stage++) begin
      word_stage[stage] <= word_stage[stage-1];
      y_stage[stage] <= y_stage[stage-1];
    end
  end

  // staging configuration, registered next to the filters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      kernel_staged <= RESET_KERNEL;
      contrast_staged <= RESET_CONTRAST;
      edge_limit_staged <= RESET_EDGE_LIMIT;
    end else begin
      kernel_staged <= stage_kernel;
      contrast_staged <= stage_contrast;
      edge_limit_staged <= stage_edge_limit;
    end
  end

  // stages 1 to 4: row history and folded column
  kpd_row_hist #(
    .LANES (LANES)
  ) u_row_hist (
    .clk           (clk),
    .scan_en       (scan_en),
    .read_valid    (valid_stage[1]),
    .read_word     (word_stage[1]),
    .pixel         (pixel_first),
    .capture_valid (valid_stage[2]),
    .write_valid   (valid_stage[3]),
    .write_word    (word_stage[3]),
    .column_centre (column_centre),
    .column_pairs  (column_pairs)
  );

  // stages 5 to 7: vertical filters
  for (genvar kernel = 0; kernel < 5; kernel++) begin : g_vertical
    kpd_vfilt #(
      .RESET_COEFFICIENTS (RESET_KERNEL[55*kernel +: 55])
    ) u_vfilt (
      .clk                (clk),
      .rst_n              (rst_n),
      .scan_en            (scan_en),
      .stage_coefficients (kernel_staged[55*kernel +: 55]),
      .coefficient_load   (valid_stage[3] & commit_stage[3]),
      .stage_valid        (valid_stage[5:4]),
      .column_centre      (column_centre),
      .column_pairs       (column_pairs),
      .result             (vertical[12*kernel +: 12])
    );
  end

  // stage 8: vertical results, sent to the other lane and kept
  kpd_clock_gate u_vertical_sent_gate (
    .clk       (clk),
    .enable    (valid_stage[7]),
    .scan_en   (scan_en),
    .gated_clk (vertical_sent_clk)
  );

  always_ff @(posedge vertical_sent_clk) begin
    vertical_sent <= vertical;
  end

  // stage 9: own results and the other lane's, aligned
  kpd_clock_gate u_vertical_arrival_gate (
    .clk       (clk),
    .enable    (valid_stage[8]),
    .scan_en   (scan_en),
    .gated_clk (vertical_arrival_clk)
  );

  always_ff @(posedge vertical_arrival_clk) begin
    vertical_own <= vertical_sent;
  end

  if (LANES == 2) begin : g_vertical_exchange
    always_ff @(posedge vertical_arrival_clk) begin
      vertical_other <= exchange_in[59:0];
    end
  end else begin : g_vertical_alone
    assign vertical_other = vertical_own;
  end

  // stages 10 to 13: horizontal filters
  for (genvar kernel = 0; kernel < 5; kernel++) begin : g_horizontal
    kpd_hfilt #(
      .LANE               (LANE),
      .LANES              (LANES),
      .RESET_COEFFICIENTS (RESET_KERNEL[55*kernel +: 55])
    ) u_hfilt (
      .clk                (clk),
      .rst_n              (rst_n),
      .scan_en            (scan_en),
      .stage_coefficients (kernel_staged[55*kernel +: 55]),
      .coefficient_load   (valid_stage[9] & commit_stage[9]),
      .stage_valid        (valid_stage[11:9]),
      .own_column         (vertical_own[12*kernel +: 12]),
      .other_column       (vertical_other[12*kernel +: 12]),
      .result             (gaussian[12*kernel +: 12])
    );
  end

  // stage 14: DoG column
  kpd_dog #(
    .LANES (LANES)
  ) u_dog (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .read_valid     (valid_stage[11]),
    .read_word      (word_stage[11]),
    .gaussian_valid (valid_stage[13]),
    .gaussian       (gaussian),
    .write_valid    (valid_stage[13]),
    .write_word     (word_stage[13]),
    .column         (dog_column)
  );

  // stage 15: DoG column, sent to the other lane and kept
  kpd_clock_gate u_dog_sent_gate (
    .clk       (clk),
    .enable    (valid_stage[14]),
    .scan_en   (scan_en),
    .gated_clk (dog_sent_clk)
  );

  always_ff @(posedge dog_sent_clk) begin
    dog_sent <= dog_column;
  end

  assign exchange_out = {dog_sent, vertical_sent};

  // stage 16: own DoG column and the other lane's, aligned
  kpd_clock_gate u_dog_arrival_gate (
    .clk       (clk),
    .enable    (valid_stage[15]),
    .scan_en   (scan_en),
    .gated_clk (dog_arrival_clk)
  );

  always_ff @(posedge dog_arrival_clk) begin
    dog_own <= dog_sent;
  end

  if (LANES == 2) begin : g_dog_exchange
    always_ff @(posedge dog_arrival_clk) begin
      dog_other <= exchange_in[203:60];
    end
  end else begin : g_dog_alone
    assign dog_other = dog_own;
  end

  // stages 17 to 21: detector
  assign column_last = (LANES == 2) ? 6'({word_stage[LAST], 1'(LANE)}) : 6'(word_stage[LAST]);
  assign position_inside = (column_last >= 6'd10) && (y_stage[LAST] >= 6'd10);

  kpd_detect #(
    .LANE             (LANE),
    .LANES            (LANES),
    .RESET_CONTRAST   (RESET_CONTRAST),
    .RESET_EDGE_LIMIT (RESET_EDGE_LIMIT)
  ) u_detect (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .stage_contrast   (contrast_staged),
    .stage_edge_limit (edge_limit_staged),
    .contrast_load    (valid_stage[15] & commit_stage[15]),
    .edge_limit_load  (valid_stage[18] & commit_stage[18]),
    .stage_valid      (valid_stage[20:16]),
    .test_enable      (valid_stage[LAST] & position_inside),
    .own_column       (dog_own),
    .other_column     (dog_other),
    .found            (result_found),
    .polarity         (result_polarity),
    .value            (result_value)
  );

  // result
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
      result_sot <= 1'b0;
      result_eot <= 1'b0;
      result_commit <= 1'b0;
    end else begin
      result_valid <= valid_stage[LAST];
      result_sot <= sot_stage[LAST];
      result_eot <= eot_stage[LAST];
      result_commit <= commit_stage[LAST];
    end
  end

  always_ff @(posedge clk) begin
    result_x <= column_last - 6'd5;
    result_y <= y_stage[LAST] - 6'd5;
  end

endmodule

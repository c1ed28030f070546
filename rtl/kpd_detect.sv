// Keypoint test of DoG layers 1 and 2 at the position one column and one row behind the
// newest DoG column of this lane. A window of DoG columns, shifted on valid slots, supplies the
// 3x3x4 neighbourhood. The first stage compares against the 26 neighbours, checks the contrast
// and forms the second differences, and the next four compute the edge ratio with exact products.
module kpd_detect #(
  parameter int LANE = 0,
  parameter int LANES = 2,
  parameter logic [10:0] RESET_CONTRAST = '0,
  parameter logic [11:0] RESET_EDGE_LIMIT = '0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // configuration
  input  logic [10:0]  stage_contrast,
  input  logic [11:0]  stage_edge_limit,
  input  logic         contrast_load,
  input  logic         edge_limit_load,

  // valid bits of the columns and of the four stages behind them
  input  logic [4:0]   stage_valid,
  input  logic         test_enable,

  // DoG columns of this slot
  input  logic [143:0] own_column,
  input  logic [143:0] other_column,

  // bit 0 for layer 1, bit 1 for layer 2
  output logic [1:0]   found,
  output logic [1:0]   polarity,
  output logic [23:0]  value
);

  // Lane 0 of two tests the second-newest column, since the newest one is lane 1's.
  localparam int FIRST = (LANES == 2 && LANE == 0) ? 1 : 0;
  localparam int TAPS = FIRST + 3;
  localparam int HISTORY = TAPS - LANES;

  logic [10:0]         contrast;
  logic [11:0]         edge_limit;
  logic [143:0]        current [LANES];
  logic [143:0]        window [TAPS];
  logic [143:0]        history [HISTORY];
  logic signed [11:0]  dog [3][3][4];
  logic signed [15:0]  wide [3][3][4];
  logic [1:0]          greater;
  logic [1:0]          less;
  logic [1:0]          salient;
  logic [11:0]         magnitude [2];
  logic signed [15:0]  row_difference [2];
  logic signed [15:0]  column_difference [2];
  logic signed [15:0]  cross_difference [2];
  logic signed [15:0]  trace [2];
  logic [1:0]          first_maximum;
  logic [1:0]          first_minimum;
  logic [1:0]          first_salient;
  logic signed [13:0]  first_a [2];
  logic signed [13:0]  first_b [2];
  logic signed [13:0]  first_c [2];
  logic signed [14:0]  first_trace [2];
  logic [23:0]         first_value;
  logic [1:0]          product_qualified;
  logic [1:0]          product_maximum;
  logic signed [27:0]  product_ab [2];
  logic [25:0]         square_c [2];
  logic [27:0]         square_trace [2];
  logic [23:0]         product_value;
  logic [1:0]          determinant_qualified;
  logic [1:0]          determinant_maximum;
  logic signed [31:0]  determinant [2];
  logic [27:0]         determinant_square [2];
  logic [23:0]         determinant_value;
  logic [1:0]          limit_qualified;
  logic [1:0]          limit_maximum;
  logic [1:0]          limit_positive;
  logic [41:0]         limit_right [2];
  logic [27:0]         limit_square [2];
  logic [23:0]         limit_value;
  logic [1:0]          pass;
  logic                first_clk;
  logic                product_clk;
  logic                determinant_clk;
  logic                limit_clk;
  logic                value_clk;

  // configuration copies
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      contrast <= RESET_CONTRAST;
    end else if (contrast_load) begin
      contrast <= stage_contrast;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      edge_limit <= RESET_EDGE_LIMIT;
    end else if (edge_limit_load) begin
      edge_limit <= stage_edge_limit;
    end
  end

  // columns newest first
  if (LANES == 2) begin : g_two_lanes
    assign current[0] = (LANE == 1) ? own_column : other_column;
    assign current[1] = (LANE == 0) ? own_column : other_column;
  end else begin : g_one_lane
    assign current[0] = own_column;
  end

  always_comb begin
    for (int tap = 0; tap < LANES; tap++) begin
      window[tap] = current[tap];
    end
    for (int tap = LANES; tap < TAPS; tap++) begin
      window[tap] = history[tap - LANES];
    end
  end

  // neighbourhood by column (left to right), row (top to bottom) and layer
  always_comb begin
    for (int x = 0; x < 3; x++) begin
      for (int y = 0; y < 3; y++) begin
        for (int layer = 0; layer < 4; layer++) begin
          dog[x][y][layer] = window[FIRST + 2 - x][48*y + 12*layer +: 12];
          wide[x][y][layer] = {{4{dog[x][y][layer][11]}}, dog[x][y][layer]};
        end
      end
    end
  end

  // extremum, contrast and second differences
  always_comb begin
    for (int index = 0; index < 2; index++) begin
      greater[index] = 1'b1;
      less[index] = 1'b1;
      for (int x = 0; x < 3; x++) begin
        for (int y = 0; y < 3; y++) begin
          for (int layer = index; layer < index + 3; layer++) begin
            if (x != 1 || y != 1 || layer != index + 1) begin
              greater[index] &= dog[1][1][index + 1] > dog[x][y][layer];
              less[index] &= dog[1][1][index + 1] < dog[x][y][layer];
            end
          end
        end
      end

      magnitude[index] = dog[1][1][index + 1][11] ? 12'(-dog[1][1][index + 1]) : dog[1][1][index + 1];
      salient[index] = magnitude[index] > {1'b0, contrast};

      row_difference[index] = wide[2][1][index + 1] + wide[0][1][index + 1] - (wide[1][1][index + 1] <<< 1);
      column_difference[index] = wide[1][2][index + 1] + wide[1][0][index + 1] - (wide[1][1][index + 1] <<< 1);
      cross_difference[index] = wide[2][2][index + 1] - wide[2][0][index + 1] - wide[0][2][index + 1] + wide[0][0][index + 1];
      trace[index] = wide[2][1][index + 1] + wide[0][1][index + 1] + wide[1][2][index + 1] + wide[1][0][index + 1]
                   - (wide[1][1][index + 1] <<< 2);
    end
  end

  kpd_clock_gate u_first_gate (
    .clk       (clk),
    .enable    (stage_valid[0]),
    .scan_en   (scan_en),
    .gated_clk (first_clk)
  );

  // A, B and C stay within +-8190 and A + B within +-16380, so 14 and 15 bits are exact.
  always_ff @(posedge first_clk) begin
    for (int tap = 0; tap < HISTORY; tap++) begin
      history[tap] <= window[tap];
    end
    first_maximum <= greater;
    first_minimum <= less;
    first_salient <= salient;
    for (int index = 0; index < 2; index++) begin
      first_a[index] <= 14'(row_difference[index]);
      first_b[index] <= 14'(column_difference[index]);
      first_c[index] <= 14'(cross_difference[index]);
      first_trace[index] <= 15'(trace[index]);
    end
    first_value <= {dog[1][1][2], dog[1][1][1]};
  end

  // products
  kpd_clock_gate u_product_gate (
    .clk       (clk),
    .enable    (stage_valid[1]),
    .scan_en   (scan_en),
    .gated_clk (product_clk)
  );

  always_ff @(posedge product_clk) begin
    product_qualified <= (first_maximum | first_minimum) & first_salient;
    product_maximum <= first_maximum;
    for (int index = 0; index < 2; index++) begin
      product_ab[index] <= 28'(first_a[index]) * 28'(first_b[index]);
      square_c[index] <= 26'(28'(first_c[index]) * 28'(first_c[index]));
      square_trace[index] <= 28'(30'(first_trace[index]) * 30'(first_trace[index]));
    end
    product_value <= first_value;
  end

  // det16 = 16 A B - C^2
  kpd_clock_gate u_determinant_gate (
    .clk       (clk),
    .enable    (stage_valid[2]),
    .scan_en   (scan_en),
    .gated_clk (determinant_clk)
  );

  always_ff @(posedge determinant_clk) begin
    determinant_qualified <= product_qualified;
    determinant_maximum <= product_maximum;
    for (int index = 0; index < 2; index++) begin
      determinant[index] <= (32'(product_ab[index]) <<< 4) - signed'(32'(square_c[index]));
      determinant_square[index] <= square_trace[index];
    end
    determinant_value <= product_value;
  end

  // EDGE_LIMIT x det16, where a positive det16 is below 2^30
  kpd_clock_gate u_limit_gate (
    .clk       (clk),
    .enable    (stage_valid[3]),
    .scan_en   (scan_en),
    .gated_clk (limit_clk)
  );

  always_ff @(posedge limit_clk) begin
    limit_qualified <= determinant_qualified;
    limit_maximum <= determinant_maximum;
    for (int index = 0; index < 2; index++) begin
      limit_positive[index] <= determinant[index] > 0;
      limit_right[index] <= 42'(edge_limit) * 42'(determinant[index][29:0]);
      limit_square[index] <= determinant_square[index];
    end
    limit_value <= determinant_value;
  end

  // 256 (A + B)^2 < EDGE_LIMIT x det16
  always_comb begin
    for (int index = 0; index < 2; index++) begin
      pass[index] = test_enable & limit_qualified[index] & limit_positive[index]
                  & ({6'd0, limit_square[index], 8'd0} < limit_right[index]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      found <= '0;
      polarity <= '0;
    end else begin
      found <= pass;
      polarity <= pass & limit_maximum;
    end
  end

  kpd_clock_gate u_value_gate (
    .clk       (clk),
    .enable    (stage_valid[4]),
    .scan_en   (scan_en),
    .gated_clk (value_clk)
  );

  always_ff @(posedge value_clk) begin
    value <= limit_value;
  end

endmodule

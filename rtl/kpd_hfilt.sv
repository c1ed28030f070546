// Horizontal filter of one kernel, centred four columns behind this lane's newest column.
// The window holds the vertical results of the last slots, both lanes' columns with two lanes,
// and shifts on valid slots only. Four stages follow: symmetric pairs, five products, their
// sum, then rounding and saturation. The coefficients are loaded as the commit slot enters the
// products.
module kpd_hfilt #(
  parameter int LANE = 0,
  parameter int LANES = 2,
  parameter logic [54:0] RESET_COEFFICIENTS = '0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // configuration
  input  logic [54:0] stage_coefficients,
  input  logic        coefficient_load,

  // valid bits of the columns, the pairs and the products
  input  logic [2:0]  stage_valid,

  // vertical results of this slot
  input  logic [11:0] own_column,
  input  logic [11:0] other_column,
  output logic [11:0] result
);

  // Lane 0 of two centres on the second-newest column, since the newest one is lane 1's.
  localparam int FIRST = (LANES == 2 && LANE == 0) ? 1 : 0;
  localparam int TAPS = FIRST + 9;
  localparam int HISTORY = TAPS - LANES;

  logic [54:0] coefficients;
  logic [11:0] current [LANES];
  logic [11:0] window [TAPS];
  logic [11:0] history [HISTORY];
  logic [11:0] centre;
  logic [12:0] pairs [4];
  logic [22:0] product_centre;
  logic [23:0] product_pairs [4];
  logic [26:0] sum;
  logic [16:0] rounded;
  logic        window_clk;
  logic        product_clk;
  logic        sum_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coefficients <= RESET_COEFFICIENTS;
    end else if (coefficient_load) begin
      coefficients <= stage_coefficients;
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

  // window and symmetric pairs
  kpd_clock_gate u_window_gate (
    .clk       (clk),
    .enable    (stage_valid[0]),
    .scan_en   (scan_en),
    .gated_clk (window_clk)
  );

  always_ff @(posedge window_clk) begin
    for (int tap = 0; tap < HISTORY; tap++) begin
      history[tap] <= window[tap];
    end
    centre <= window[FIRST + 4];
    for (int pair = 1; pair < 5; pair++) begin
      pairs[pair-1] <= 13'(window[FIRST + 4 - pair]) + 13'(window[FIRST + 4 + pair]);
    end
  end

  // products
  kpd_clock_gate u_product_gate (
    .clk       (clk),
    .enable    (stage_valid[1]),
    .scan_en   (scan_en),
    .gated_clk (product_clk)
  );

  always_ff @(posedge product_clk) begin
    product_centre <= 23'(coefficients[10:0]) * 23'(centre);
    for (int pair = 1; pair < 5; pair++) begin
      product_pairs[pair-1] <= 24'(coefficients[11*pair +: 11]) * 24'(pairs[pair-1]);
    end
  end

  // adder tree
  kpd_clock_gate u_sum_gate (
    .clk       (clk),
    .enable    (stage_valid[2]),
    .scan_en   (scan_en),
    .gated_clk (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    sum <= 27'(product_centre) + 27'(product_pairs[0]) + 27'(product_pairs[1])
         + 27'(product_pairs[2]) + 27'(product_pairs[3]);
  end

  // round and saturate
  assign rounded = 17'((sum + 27'd512) >> 10);

  always_ff @(posedge clk) begin
    result <= (|rounded[16:12]) ? 12'hfff : rounded[11:0];
  end

endmodule

// Vertical filter of one kernel on the folded nine-pixel column.
// Three stages: five products, their sum, then rounding and saturation to 8.4 fixed point.
// The coefficients are this filter's own copy, loaded as the commit slot enters the products.
module kpd_vfilt #(
  parameter logic [54:0] RESET_COEFFICIENTS = '0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // configuration
  input  logic [54:0] stage_coefficients,
  input  logic        coefficient_load,

  // valid bits of the column and of the products
  input  logic [1:0]  stage_valid,

  input  logic [7:0]  column_centre,
  input  logic [35:0] column_pairs,
  output logic [11:0] result
);

  logic [54:0] coefficients;
  logic [18:0] product_centre;
  logic [19:0] product_pairs [4];
  logic [22:0] sum;
  logic [16:0] rounded;
  logic        product_clk;
  logic        sum_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coefficients <= RESET_COEFFICIENTS;
    end else if (coefficient_load) begin
      coefficients <= stage_coefficients;
    end
  end

  // products
  kpd_clock_gate u_product_gate (
    .clk       (clk),
    .enable    (stage_valid[0]),
    .scan_en   (scan_en),
    .gated_clk (product_clk)
  );

  always_ff @(posedge product_clk) begin
    product_centre <= 19'(coefficients[10:0]) * 19'(column_centre);
    for (int pair = 1; pair < 5; pair++) begin
      product_pairs[pair-1] <= 20'(coefficients[11*pair +: 11]) * 20'(column_pairs[9*(pair-1) +: 9]);
    end
  end

  // adder tree
  kpd_clock_gate u_sum_gate (
    .clk       (clk),
    .enable    (stage_valid[1]),
    .scan_en   (scan_en),
    .gated_clk (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    sum <= 23'(product_centre) + 23'(product_pairs[0]) + 23'(product_pairs[1])
         + 23'(product_pairs[2]) + 23'(product_pairs[3]);
  end

  // round and saturate
  assign rounded = 17'((sum + 23'd32) >> 6);

  always_ff @(posedge clk) begin
    result <= (|rounded[16:12]) ? 12'hfff : rounded[11:0];
  end

endmodule

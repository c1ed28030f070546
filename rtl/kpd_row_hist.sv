// Row history of one lane: the last eight rows of every lane column in two macros.
// A word of bank 0 holds rows y-8 to y-5 and a word of bank 1 rows y-4 to y-1, one byte each,
// oldest in the low byte. The word of a column is read when its pixel arrives, joined with the
// pixel into the nine-pixel column, and written back shifted by one row two cycles later.
module kpd_row_hist #(
  parameter int LANES = 2,
  localparam int WORD_BITS = (LANES == 2) ? 5 : 6
) (
  input  logic                 clk,
  input  logic                 scan_en,

  // stage 1: read
  input  logic                 read_valid,
  input  logic [WORD_BITS-1:0] read_word,
  input  logic [7:0]           pixel,

  // stage 2: read data on its way
  input  logic                 capture_valid,

  // stage 3: write back
  input  logic                 write_valid,
  input  logic [WORD_BITS-1:0] write_word,

  // stage 4: folded column, pair j is p[4-j] + p[4+j]
  output logic [7:0]           column_centre,
  output logic [35:0]          column_pairs
);

  logic [7:0]  read_address;
  logic [7:0]  write_address;
  logic [31:0] older_read;
  logic [31:0] newer_read;
  logic [31:0] older_write;
  logic [31:0] newer_write;
  logic [7:0]  pixel_delayed;
  logic [7:0]  pixel_captured;
  logic [31:0] older_captured;
  logic [31:0] newer_captured;
  logic [7:0]  rows [9];
  logic        capture_clk;
  logic        fold_clk;

  assign read_address = 8'(read_word);
  assign write_address = 8'(write_word);

  // Port B writes two cycles after port A read the same word. The scheduler sends every column
  // once a row, at least 32 slots apart, so a word is never read and written in one cycle.
  kpd_sram_dp256x32 u_bank0 (
    .clk           (clk),
    .scan_en       (scan_en),
    .read_enable   (read_valid),
    .read_address  (read_address),
    .read_data     (older_read),
    .write_enable  (write_valid),
    .write_address (write_address),
    .write_data    (older_write)
  );

  kpd_sram_dp256x32 u_bank1 (
    .clk           (clk),
    .scan_en       (scan_en),
    .read_enable   (read_valid),
    .read_address  (read_address),
    .read_data     (newer_read),
    .write_enable  (write_valid),
    .write_address (write_address),
    .write_data    (newer_write)
  );

  always_ff @(posedge clk) begin
    pixel_delayed <= pixel;
  end

  // read data capture
  kpd_clock_gate u_capture_gate (
    .clk       (clk),
    .enable    (capture_valid),
    .scan_en   (scan_en),
    .gated_clk (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    older_captured <= older_read;
    newer_captured <= newer_read;
    pixel_captured <= pixel_delayed;
  end

  // nine-pixel column, rows y-8 to y
  always_comb begin
    for (int row = 0; row < 4; row++) begin
      rows[row] = older_captured[8*row +: 8];
      rows[row + 4] = newer_captured[8*row +: 8];
    end
    rows[8] = pixel_captured;
  end

  assign older_write = {rows[4], rows[3], rows[2], rows[1]};
  assign newer_write = {rows[8], rows[7], rows[6], rows[5]};

  // symmetric pairs
  kpd_clock_gate u_fold_gate (
    .clk       (clk),
    .enable    (write_valid),
    .scan_en   (scan_en),
    .gated_clk (fold_clk)
  );

  always_ff @(posedge fold_clk) begin
    column_centre <= rows[4];
    for (int pair = 1; pair < 5; pair++) begin
      column_pairs[9*(pair-1) +: 9] <= 9'(rows[4 - pair]) + 9'(rows[4 + pair]);
    end
  end

endmodule

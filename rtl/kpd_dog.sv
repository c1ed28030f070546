// DoG layers of one lane and their history of two rows.
// The four layers of the newest Gaussian row are joined with the two rows above, read from
// three macros that hold one 96-bit word per lane column, into a DoG column of three rows.
// The word of a column is read one stage ahead of its Gaussians and written back with the
// newest two rows two cycles after the read.
module kpd_dog #(
  parameter int LANES = 2,
  localparam int WORD_BITS = (LANES == 2) ? 5 : 6
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // history read, two stages ahead of the Gaussians
  input  logic                 read_valid,
  input  logic [WORD_BITS-1:0] read_word,

  // Gaussians of kernels 0 to 4, 12 bits each
  input  logic                 gaussian_valid,
  input  logic [59:0]          gaussian,

  // history write, one stage ahead of the write data
  input  logic                 write_valid,
  input  logic [WORD_BITS-1:0] write_word,

  // three rows of four layers, oldest row and layer 0 in the low bits
  output logic [143:0]         column
);

  logic        read_enable;
  logic        write_enable;
  logic [7:0]  read_address;
  logic [7:0]  write_address;
  logic [95:0] history_read;
  logic [95:0] history_captured;
  logic [95:0] history_write;
  logic [12:0] differences [4];
  logic [47:0] layers;
  logic [47:0] layers_captured;
  logic        capture_clk;

  // The macros of lane 1 sit in the outermost row, far from the lane's stage registers, so
  // their enables and addresses come from registers of their own that the placer can put
  // beside them.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_enable <= 1'b0;
      write_enable <= 1'b0;
    end else begin
      read_enable <= read_valid;
      write_enable <= write_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_address <= 8'(read_word);
    write_address <= 8'(write_word);
  end

  // Port B writes two cycles after port A read the same word. The next read of that word is a
  // row later, at least 32 slots, so a word is never read and written in one cycle.
  kpd_sram_dp256x32 u_hist0 (
    .clk           (clk),
    .scan_en       (scan_en),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (history_read[31:0]),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (history_write[31:0])
  );

  kpd_sram_dp256x32 u_hist1 (
    .clk           (clk),
    .scan_en       (scan_en),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (history_read[63:32]),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (history_write[63:32])
  );

  kpd_sram_dp256x32 u_hist2 (
    .clk           (clk),
    .scan_en       (scan_en),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (history_read[95:64]),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (history_write[95:64])
  );

  // differences of neighbouring Gaussians, saturated to 12 bits
  always_comb begin
    for (int layer = 0; layer < 4; layer++) begin
      differences[layer] = {1'b0, gaussian[12*(layer+1) +: 12]} - {1'b0, gaussian[12*layer +: 12]};
      if (differences[layer][12] != differences[layer][11]) begin
        layers[12*layer +: 12] = differences[layer][12] ? 12'h800 : 12'h7ff;
      end else begin
        layers[12*layer +: 12] = differences[layer][11:0];
      end
    end
  end

  // layers and read data capture
  kpd_clock_gate u_capture_gate (
    .clk       (clk),
    .enable    (gaussian_valid),
    .scan_en   (scan_en),
    .gated_clk (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    layers_captured <= layers;
    history_captured <= history_read;
  end

  assign column = {layers_captured, history_captured};
  assign history_write = {layers_captured, history_captured[95:48]};

endmodule

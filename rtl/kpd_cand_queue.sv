// Candidate queue
//
// A 256-entry FIFO in the two-port macro, read ahead into a four-entry register FIFO whose
// first entry is the head that the merger sees. Reads are started from registered counts only,
// and four entries cover the three cycles from a pop to the replacement entry, so the merger
// can pop one entry every cycle.
module kpd_cand_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        entry_valid,
  input  logic [31:0] entry_data,
  output logic        entry_ready,

  output logic        head_valid,
  output logic [31:0] head_data,
  input  logic        head_pop
);

  localparam int AHEAD = 4;

  // macro side
  logic [7:0]  write_address;
  logic [7:0]  read_address;
  logic [8:0]  stored;
  logic [8:0]  stored_next;
  logic        write;
  logic        read;
  logic        read_pending;
  logic        capture_valid;
  logic        capture_clk;
  logic [31:0] read_data;
  logic [31:0] capture;

  // read-ahead registers, entry 0 is the head
  logic [2:0]  ahead_count;
  logic [AHEAD-1:0] ahead_valid;
  logic [31:0] ahead_data [AHEAD];
  logic [AHEAD-1:0] shifted_valid;
  logic [AHEAD-1:0] fill_kept;
  logic [AHEAD-1:0] fill_shifted;
  logic [31:0] kept_data [AHEAD];
  logic [31:0] shifted_data [AHEAD];

  // Words are read only while the count, which includes writes up to the last edge, is not
  // zero, and written only while it is below 256. The read address then always trails the
  // write address, so a word is never read and written in the same cycle.
  assign write = entry_valid & entry_ready;
  assign read = (stored != 9'd0) & (ahead_count != 3'(AHEAD));
  assign stored_next = stored + 9'(write) - 9'(read);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_address <= '0;
      read_address <= '0;
      stored <= '0;
      entry_ready <= 1'b0;
      read_pending <= 1'b0;
      capture_valid <= 1'b0;
      ahead_count <= '0;
    end else begin
      if (write) begin
        write_address <= write_address + 8'd1;
      end
      if (read) begin
        read_address <= read_address + 8'd1;
      end
      stored <= stored_next;
      entry_ready <= stored_next != 9'd256;
      read_pending <= read;
      capture_valid <= read_pending;
      ahead_count <= ahead_count + 3'(read) - 3'(head_pop);
    end
  end

  kpd_sram_dp256x32 u_ram (
    .clk           (clk),
    .scan_en       (scan_en),
    .read_enable   (read),
    .read_address  (read_address),
    .read_data     (read_data),
    .write_enable  (write),
    .write_address (write_address),
    .write_data    (entry_data)
  );

  kpd_clock_gate u_capture_gate (
    .clk       (clk),
    .enable    (read_pending),
    .scan_en   (scan_en),
    .gated_clk (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    capture <= read_data;
  end

  // read-ahead FIFO: shift down on a pop, the capture register fills the first free entry
  // head_pop comes late from the merge decision, so both outcomes are prepared and it only
  // selects between them.
  always_comb begin
    shifted_valid = {1'b0, ahead_valid[AHEAD-1:1]};
    fill_kept = capture_valid ? ~ahead_valid & {ahead_valid[AHEAD-2:0], 1'b1} : '0;
    fill_shifted = capture_valid ? ~shifted_valid & {shifted_valid[AHEAD-2:0], 1'b1} : '0;
    for (int entry = 0; entry < AHEAD; entry++) begin
      kept_data[entry] = fill_kept[entry] ? capture : ahead_data[entry];
      if (entry < AHEAD - 1) begin
        shifted_data[entry] = fill_shifted[entry] ? capture : ahead_data[entry+1];
      end else begin
        shifted_data[entry] = capture;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ahead_valid <= '0;
    end else if (head_pop) begin
      ahead_valid <= shifted_valid | fill_shifted;
    end else begin
      ahead_valid <= ahead_valid | fill_kept;
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < AHEAD; entry++) begin
      ahead_data[entry] <= head_pop ? shifted_data[entry] : kept_data[entry];
    end
  end

  assign head_valid = ahead_valid[0];
  assign head_data = ahead_data[0];

endmodule

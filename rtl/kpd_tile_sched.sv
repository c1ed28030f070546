// Tile scheduler
//
// Tiles are written into one of the two tile buffers while the other one is read out in raster
// order, one slot a cycle (a pixel pair with two lanes, a pixel with one), only while the credit
// covers the compactor entries the slot could produce. Each buffer has its own read capture
// register, so the next tile's first word is fetched while the current tile's last word is being
// issued and issue runs on across tiles and frames without a gap. We also count tile positions
// and octaves, check the frame marker, and take a pending commit at an octave-0 frame start.
module kpd_tile_sched #(
  parameter int LANES = 2
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  // words from the ingress
  input  logic               word_valid,
  output logic               word_ready,
  input  logic [63:0]        word_data,
  input  logic [8:0]         word_index,
  input  logic               word_tuser,
  input  logic               word_stray_tuser,

  // configuration
  input  logic [11:0]        stage_width,
  input  logic [11:0]        stage_height,
  input  logic [2:0]         stage_octaves,
  input  logic               commit_request,
  output logic               commit_take,

  // slot to the lanes
  output logic               slot_valid,
  output logic               slot_sot,
  output logic               slot_eot,
  output logic               slot_commit,
  output logic [5:0]         slot_x,
  output logic [5:0]         slot_y,
  output logic [8*LANES-1:0] slot_pixel,

  // tile fields to the compactor
  output logic               tile_info_valid,
  output logic [19:0]        tile_info,

  input  logic [2:0]         credit_return,
  output logic               frame_error_event
);

  localparam int SLOT_BITS = 8 * LANES;
  localparam int COLUMN_BITS = (LANES == 2) ? 5 : 6;
  localparam int SUB_BITS = COLUMN_BITS - 3;
  localparam logic [6:0] CREDIT_START = 7'd120;
  // The flags of a frame's first tile are sampled this many cycles after its first slot, once
  // a commit taken there has reached the geometry copies below.
  localparam logic [3:0] INFO_DELAY = 4'd10;

  // buffers
  logic [1:0]         buffer_full;
  logic [1:0]         buffer_user;
  logic [1:0]         buffer_stray;
  logic [1:0]         buffer_read;
  logic [1:0]         buffer_write;
  logic [1:0]         buffer_enable;
  logic [8:0]         buffer_address [2];
  logic [63:0]        buffer_data [2];
  logic [1:0]         capture_clk;
  logic [63:0]        capture0;
  logic [63:0]        capture1;

  // fill side
  logic               fill_select;
  logic               fill_write;

  // fetch side
  logic               fetch_select;
  logic [8:0]         fetch_index;
  logic [1:0]         fetch_pending;
  logic [1:0]         capture_valid;
  logic               fetch;

  // word being issued
  logic               consume_select;
  logic [8:0]         consume_index;
  logic               consume;
  logic               current_valid;
  logic [63:0]        current_word;
  logic               tile_user;
  logic               tile_stray;

  // issue
  logic [COLUMN_BITS-1:0] column;
  logic [5:0]         row;
  logic               at_first;
  logic               at_last;
  logic               credit_ok;
  logic               issue;
  logic               word_end;
  logic               take;
  logic [COLUMN_BITS-1:0] slot_column;
  logic [6:0]         credit;
  logic [2:0]         credit_back_first;
  logic [2:0]         credit_back;
  logic [1:0]         slot_cost;
  logic               request_first;
  logic               request;

  // tile position and geometry
  logic [6:0]         tile_x;
  logic [6:0]         tile_y;
  logic [11:0]        tile_left;
  logic [11:0]        tile_top;
  logic [2:0]         octave;
  logic               frame_first;
  logic [11:0]        width_copy;
  logic [11:0]        height_copy;
  logic [2:0]         octaves_copy;
  logic [11:0]        frame_width;
  logic [11:0]        frame_height;
  logic               last_in_row;
  logic               last_row;
  logic [2:0]         octave_last;
  logic [3:0]         info_countdown;

  // fill side
  assign word_ready = ~buffer_full[fill_select];
  assign fill_write = word_valid & word_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_select <= 1'b0;
      buffer_user <= '0;
      buffer_stray <= '0;
    end else if (fill_write) begin
      if (word_index == 9'd0) begin
        buffer_user[fill_select] <= word_tuser;
        buffer_stray[fill_select] <= word_stray_tuser;
      end else begin
        buffer_stray[fill_select] <= buffer_stray[fill_select] | word_stray_tuser;
      end
      if (word_index == 9'd511) begin
        fill_select <= ~fill_select;
      end
    end
  end

  // A buffer is marked full by its last write and free again when its last word moves into
  // current_word. Writes need a free buffer and reads a full one, so a buffer is never both.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_full <= '0;
    end else begin
      for (int buffer = 0; buffer < 2; buffer++) begin
        if (fill_write && fill_select == 1'(buffer) && word_index == 9'd511) begin
          buffer_full[buffer] <= 1'b1;
        end
        if (consume && consume_select == 1'(buffer) && consume_index == 9'd511) begin
          buffer_full[buffer] <= 1'b0;
        end
      end
    end
  end

  // fetch side
  // A word is fetched once the capture register of its buffer has been emptied, so a capture
  // register never loads over a word that has not moved on yet.
  assign fetch = buffer_full[fetch_select] & ~fetch_pending[fetch_select] & ~capture_valid[fetch_select];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_select <= 1'b0;
      fetch_index <= '0;
      fetch_pending <= '0;
      capture_valid <= '0;
    end else begin
      if (fetch) begin
        fetch_index <= fetch_index + 9'd1;
        if (fetch_index == 9'd511) begin
          fetch_select <= ~fetch_select;
        end
      end
      for (int buffer = 0; buffer < 2; buffer++) begin
        fetch_pending[buffer] <= buffer_read[buffer];
        if (fetch_pending[buffer]) begin
          capture_valid[buffer] <= 1'b1;
        end else if (consume && consume_select == 1'(buffer)) begin
          capture_valid[buffer] <= 1'b0;
        end
      end
    end
  end

  // tile buffers
  always_comb begin
    for (int buffer = 0; buffer < 2; buffer++) begin
      buffer_read[buffer] = fetch & (fetch_select == 1'(buffer));
      buffer_write[buffer] = fill_write & (fill_select == 1'(buffer));
      buffer_enable[buffer] = buffer_read[buffer] | buffer_write[buffer];
      buffer_address[buffer] = buffer_full[buffer] ? fetch_index : word_index;
    end
  end

  kpd_sram_sp512x64 u_tile_buf0 (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (buffer_enable[0]),
    .write      (buffer_write[0]),
    .address    (buffer_address[0]),
    .write_data (word_data),
    .read_data  (buffer_data[0])
  );

  kpd_sram_sp512x64 u_tile_buf1 (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (buffer_enable[1]),
    .write      (buffer_write[1]),
    .address    (buffer_address[1]),
    .write_data (word_data),
    .read_data  (buffer_data[1])
  );

  // read capture, one register per buffer at the macro pins
  kpd_clock_gate u_capture_gate0 (
    .clk       (clk),
    .enable    (fetch_pending[0]),
    .scan_en   (scan_en),
    .gated_clk (capture_clk[0])
  );

  kpd_clock_gate u_capture_gate1 (
    .clk       (clk),
    .enable    (fetch_pending[1]),
    .scan_en   (scan_en),
    .gated_clk (capture_clk[1])
  );

  always_ff @(posedge capture_clk[0]) begin
    capture0 <= buffer_data[0];
  end

  always_ff @(posedge capture_clk[1]) begin
    capture1 <= buffer_data[1];
  end

  // word being issued
  assign word_end = issue & (&column[SUB_BITS-1:0]);
  assign consume = capture_valid[consume_select] & (~current_valid | word_end);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      consume_select <= 1'b0;
      consume_index <= '0;
      current_valid <= 1'b0;
    end else begin
      if (consume) begin
        consume_index <= consume_index + 9'd1;
        if (consume_index == 9'd511) begin
          consume_select <= ~consume_select;
        end
      end
      current_valid <= consume | (current_valid & ~word_end);
    end
  end

  always_ff @(posedge clk) begin
    if (consume) begin
      current_word <= consume_select ? capture1 : capture0;
      if (consume_index == 9'd0) begin
        tile_user <= buffer_user[consume_select];
        tile_stray <= buffer_stray[consume_select];
      end
    end
  end

  // credit and issue
  assign slot_cost = {1'b1, at_first | at_last};
  assign credit_ok = (at_first | at_last) ? (credit >= 7'd3) : (credit >= 7'd2);
  assign issue = current_valid & credit_ok;
  assign take = issue & at_first & frame_first & (octave == 3'd0) & request;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credit_back_first <= '0;
      credit_back <= '0;
      credit <= CREDIT_START;
      request_first <= 1'b0;
      request <= 1'b0;
    end else begin
      credit_back_first <= credit_return;
      credit_back <= credit_back_first;
      credit <= credit + 7'(credit_back) - (issue ? 7'(slot_cost) : 7'd0);
      request_first <= commit_request;
      request <= request_first;
    end
  end

  // The first and last slot of a tile are flagged a slot ahead, to keep the compares off the
  // issue path.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      column <= '0;
      row <= '0;
      at_first <= 1'b1;
      at_last <= 1'b0;
    end else if (issue) begin
      column <= column + 1'b1;
      if (&column) begin
        row <= row + 6'd1;
      end
      at_first <= at_last;
      at_last <= (column == COLUMN_BITS'(-2)) & (&row);
    end
  end

  // slot registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_valid <= 1'b0;
      slot_sot <= 1'b0;
      slot_eot <= 1'b0;
      slot_commit <= 1'b0;
      frame_error_event <= 1'b0;
      slot_column <= '0;
      slot_y <= '0;
    end else begin
      slot_valid <= issue;
      slot_sot <= issue & at_first;
      slot_eot <= issue & at_last;
      slot_commit <= take;
      frame_error_event <= issue & at_first & ((tile_user != frame_first) | tile_stray);
      if (issue) begin
        slot_column <= column;
        slot_y <= row;
      end
    end
  end

  always_ff @(posedge clk) begin
    slot_pixel <= current_word[SLOT_BITS*column[SUB_BITS-1:0] +: SLOT_BITS];
  end

  assign slot_x = 6'(slot_column * LANES);

  // The staging copy loads in the cycle in which the commit slot leaves for the lanes.
  assign commit_take = slot_commit;

  // geometry copies, registered here because the staging copy is far away
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      width_copy <= 12'd2048;
      height_copy <= 12'd1536;
      octaves_copy <= 3'd6;
      frame_width <= 12'd2048;
      frame_height <= 12'd1536;
      last_in_row <= 1'b0;
      last_row <= 1'b0;
    end else begin
      width_copy <= stage_width;
      height_copy <= stage_height;
      octaves_copy <= stage_octaves;
      frame_width <= width_copy >> octave;
      frame_height <= height_copy >> octave;
      last_in_row <= 13'(tile_left) + 13'd64 >= 13'(frame_width);
      last_row <= 13'(tile_top) + 13'd64 >= 13'(frame_height);
    end
  end

  // tile position, advanced by the last slot of a tile
  // An octave count of 0 acts as 1.
  assign octave_last = (octaves_copy == 3'd0) ? 3'd0 : octaves_copy - 3'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tile_x <= '0;
      tile_y <= '0;
      tile_left <= '0;
      tile_top <= '0;
      octave <= '0;
      frame_first <= 1'b1;
    end else if (issue && at_last) begin
      frame_first <= last_in_row & last_row;
      if (last_in_row) begin
        tile_x <= '0;
        tile_left <= '0;
        if (last_row) begin
          tile_y <= '0;
          tile_top <= '0;
          octave <= (octave >= octave_last) ? 3'd0 : octave + 3'd1;
        end else begin
          tile_y <= tile_y + 7'd1;
          tile_top <= tile_top + 12'd48;
        end
      end else begin
        tile_x <= tile_x + 7'd1;
        tile_left <= tile_left + 12'd48;
      end
    end
  end

  // tile fields for the compactor
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      info_countdown <= '0;
      tile_info_valid <= 1'b0;
    end else begin
      if (issue && at_first) begin
        info_countdown <= INFO_DELAY;
      end else if (info_countdown != 4'd0) begin
        info_countdown <= info_countdown - 4'd1;
      end
      tile_info_valid <= info_countdown == 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (info_countdown == 4'd1) begin
      tile_info <= {tile_x, tile_y, last_in_row, last_row, frame_first, octave};
    end
  end

endmodule

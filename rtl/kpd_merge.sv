// Keypoint merger
//
// We turn candidate queue entries into keypoint and end-of-frame records, one merge step a cycle
// on the queue head and the band store head. Bottom-band candidates of a tile outside the last
// row wait in the band store, a FIFO in the two-port macro, and are merged into the tile below,
// which drops the duplicates. Each start-of-tile entry sets up the limits of its tile so that a
// step needs only short compares.
module kpd_merge (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        head_valid,
  input  logic [31:0] head_data,
  output logic        head_pop,

  input  logic [11:0] stage_width,
  input  logic [11:0] stage_height,
  output logic        commit_loaded,
  output logic        band_overflow_event,

  output logic        record_valid,
  output logic [63:0] record_data,
  output logic        record_last,
  input  logic        record_ready
);

  localparam logic [11:0] RESET_WIDTH = 12'd2048;
  localparam logic [11:0] RESET_HEIGHT = 12'd1536;
  localparam int SLOTS = 4;

  // queue entry fields
  logic        queue_start;
  logic        queue_candidate;
  logic [5:0]  queue_x;
  logic [5:0]  queue_y;
  logic        queue_layer;
  logic        queue_polarity;
  logic [11:0] queue_value;
  logic [6:0]  entry_tile_x;
  logic [6:0]  entry_tile_y;
  logic        entry_last_in_row;
  logic        entry_last_row;
  logic        entry_first;
  logic        entry_commit;
  logic [2:0]  entry_octave;

  assign queue_start = head_data[31] & ~head_data[30];
  assign queue_candidate = ~head_data[31];
  assign queue_x = head_data[30:25];
  assign queue_y = head_data[24:19];
  assign queue_layer = head_data[18];
  assign queue_polarity = head_data[17];
  assign queue_value = head_data[11:0];
  assign entry_tile_x = head_data[29:23];
  assign entry_tile_y = head_data[22:16];
  assign entry_last_in_row = head_data[15];
  assign entry_last_row = head_data[14];
  assign entry_first = head_data[13];
  assign entry_commit = head_data[12];
  assign entry_octave = head_data[11:9];

  // current tile
  // Frame coordinates are kept in 16-pixel blocks: 48 tx is block 3 tx, so frame x is
  // {x_base + x[5:4], x[3:0]} and the owned columns run from {x_base, 5 or 8} to
  // {x_base + 3, 7 or 10}.
  logic [8:0]         x_base;
  logic [8:0]         y_base;
  logic [12:0]        column_low;
  logic [12:0]        column_high;
  logic [5:0]         column_first;
  logic               tile_last_in_row;
  logic               tile_last_row;
  logic               tile_has_above;
  logic               tile_parity;
  logic [2:0]         tile_octave;
  logic signed [13:0] width_limit;
  logic signed [13:0] height_limit;
  logic [11:0]        merge_width;
  logic [11:0]        merge_height;

  // local limits, worked out in the cycle after the start of a tile
  logic               tile_settle;
  logic [5:0]         column_last;
  logic               column_none;
  logic [5:0]         row_last;
  logic               row_none;

  // step decision
  logic step_enable;
  logic advance;
  logic load_tile;
  logic pop_queue;
  logic pop_band;
  logic emit_queue;
  logic emit_band;
  logic emit_end;
  logic store_band;
  logic band_write;
  logic band_flush;
  logic band_pop;
  logic band_overflow;
  logic band_full;
  logic band_empty;

  // geometry of the entry at the head, loaded when it starts a tile
  logic [11:0] next_width;
  logic [11:0] next_height;
  logic [11:0] octave_width;
  logic [11:0] octave_height;
  logic [8:0]  entry_x_base;
  logic [8:0]  entry_y_base;

  assign next_width = entry_commit ? stage_width : merge_width;
  assign next_height = entry_commit ? stage_height : merge_height;
  assign octave_width = next_width >> entry_octave;
  assign octave_height = next_height >> entry_octave;
  assign entry_x_base = {2'b00, entry_tile_x} + {1'b0, entry_tile_x, 1'b0};
  assign entry_y_base = {2'b00, entry_tile_y} + {1'b0, entry_tile_y, 1'b0};

  // a start-of-tile entry never waits for the band store or the egress
  assign load_tile = head_valid & ~tile_settle & queue_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      x_base <= '0;
      y_base <= '0;
      column_low <= '0;
      column_high <= '0;
      column_first <= '0;
      tile_last_in_row <= 1'b0;
      tile_last_row <= 1'b0;
      tile_has_above <= 1'b0;
      tile_parity <= 1'b0;
      tile_octave <= '0;
      width_limit <= '0;
      height_limit <= '0;
    end else if (load_tile) begin
      x_base <= entry_x_base;
      y_base <= entry_y_base;
      column_low <= {entry_x_base, entry_tile_x == 7'd0 ? 4'd5 : 4'd8};
      column_high <= {entry_x_base + 9'd3, entry_last_in_row ? 4'd10 : 4'd7};
      column_first <= entry_tile_x == 7'd0 ? 6'd5 : 6'd8;
      tile_last_in_row <= entry_last_in_row;
      tile_last_row <= entry_last_row;
      tile_has_above <= entry_tile_y != 7'd0;
      tile_parity <= entry_tile_y[0];
      tile_octave <= entry_octave;
      width_limit <= $signed({2'b00, octave_width}) - 14'sd6;
      height_limit <= $signed({2'b00, octave_height}) - 14'sd6;
    end
  end

  // own geometry copy
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      merge_width <= RESET_WIDTH;
      merge_height <= RESET_HEIGHT;
    end else if (load_tile && entry_commit) begin
      merge_width <= stage_width;
      merge_height <= stage_height;
    end
  end

  // local limits
  // We spend one cycle per tile here so that a candidate is tested with 6-bit compares. The
  // last column is the lower of the owned edge and the frame edge, and a tile past the frame
  // edge owns no column at all.
  logic signed [13:0] column_room;
  logic signed [13:0] row_room;
  logic [5:0]         owned_last;

  assign column_room = width_limit - $signed({1'b0, x_base, 4'd0});
  assign row_room = height_limit - $signed({1'b0, y_base, 4'd0});
  assign owned_last = tile_last_in_row ? 6'd58 : 6'd55;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tile_settle <= 1'b0;
      column_last <= '0;
      column_none <= 1'b1;
      row_last <= '0;
      row_none <= 1'b1;
    end else begin
      tile_settle <= load_tile;
      if (tile_settle) begin
        column_last <= column_room >= $signed({8'd0, owned_last}) ? owned_last : column_room[5:0];
        column_none <= column_room < 14'sd0;
        row_last <= row_room >= 14'sd63 ? 6'd63 : row_room[5:0];
        row_none <= row_room < 14'sd0;
      end
    end
  end

  // candidate tests
  logic queue_owned;
  logic queue_in_band;

  assign queue_owned = !column_none
                    && !row_none
                    && queue_x >= column_first
                    && queue_x <= column_last
                    && queue_y <= row_last;
  assign queue_in_band = queue_y >= 6'd53 && !tile_last_row;

  // band store head, decoded a cycle ahead
  // The decode holds whether the head is valid, stale or belongs, and its key in local
  // coordinates. A belonging entry lies within 64 columns of the tile, so its local x needs
  // only bits 5:0 of the frame x.
  logic [29:0] band_head;
  logic [16:0] band_following_key;
  logic        band_head_ready;
  logic        band_following_ready;
  logic        band_valid;
  logic        band_stale;
  logic        band_belongs;
  logic [12:0] band_key;
  logic [12:0] queue_key;
  logic        band_before;
  logic        band_same;

  // key is band entry bits 29:13, parity to layer
  function automatic logic [15:0] band_view(input logic ready, input logic [16:0] key);
    logic [12:0] frame_x;
    logic        previous_row;
    logic [5:0]  local_y;
    logic [5:0]  local_x;
    frame_x = {1'b0, key[15:4]};
    previous_row = ready & tile_has_above & (key[16] != tile_parity);
    local_y = {3'b000, key[3:1]} + 6'd5;
    local_x = {key[9:8] - x_base[1:0], key[7:4]};
    band_view = {ready,
                 previous_row && frame_x < column_low,
                 previous_row && frame_x >= column_low && frame_x <= column_high,
                 local_y, local_x, key[0]};
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      band_valid <= 1'b0;
      band_stale <= 1'b0;
      band_belongs <= 1'b0;
    end else if (band_flush) begin
      band_valid <= 1'b0;
      band_stale <= 1'b0;
      band_belongs <= 1'b0;
    end else if (band_pop) begin
      {band_valid, band_stale, band_belongs} <= band_view(band_following_ready, band_following_key)[15:13];
    end else begin
      {band_valid, band_stale, band_belongs} <= band_view(band_head_ready, band_head[29:13])[15:13];
    end
  end

  always_ff @(posedge clk) begin
    if (band_pop) begin
      band_key <= band_view(band_following_ready, band_following_key)[12:0];
    end else begin
      band_key <= band_view(band_head_ready, band_head[29:13])[12:0];
    end
  end

  // While entries are on their way from the macro the head is unknown, so we wait.
  logic band_known;

  assign band_known = band_valid | band_empty;

  assign queue_key = {queue_y, queue_x, queue_layer};
  assign band_before = band_key < queue_key;
  assign band_same = band_key == queue_key;

  // merge steps, first that applies
  always_comb begin
    pop_queue = 1'b0;
    pop_band = 1'b0;
    emit_queue = 1'b0;
    emit_band = 1'b0;
    emit_end = 1'b0;
    store_band = 1'b0;
    if (queue_start) begin
      pop_queue = 1'b1;
    end else if (band_stale) begin
      pop_band = 1'b1;
    end else if (queue_candidate && !queue_owned) begin
      pop_queue = 1'b1;
    end else if (queue_candidate && band_belongs && band_before) begin
      emit_band = 1'b1;
      pop_band = 1'b1;
    end else if (queue_candidate && band_belongs && band_same) begin
      emit_queue = 1'b1;
      pop_queue = 1'b1;
      pop_band = 1'b1;
    end else if (queue_candidate && queue_in_band) begin
      store_band = 1'b1;
      pop_queue = 1'b1;
    end else if (queue_candidate) begin
      emit_queue = 1'b1;
      pop_queue = 1'b1;
    end else if (band_belongs) begin
      emit_band = 1'b1;
      pop_band = 1'b1;
    end else begin
      emit_end = tile_last_in_row & tile_last_row;
      pop_queue = 1'b1;
    end
  end

  assign step_enable = head_valid & ~tile_settle & (queue_start | band_known);
  assign advance = step_enable & (record_ready | ~(emit_queue | emit_band | emit_end));
  assign head_pop = advance & pop_queue;
  assign band_pop = advance & pop_band;
  assign band_write = advance & store_band & ~band_full;
  assign band_overflow = advance & store_band & band_full;
  assign band_flush = load_tile & entry_first;

  // records
  logic [11:0] queue_frame_x;
  logic [11:0] queue_frame_y;
  logic [11:0] band_frame_y;
  logic [1:0]  queue_layer_code;
  logic [1:0]  band_layer_code;
  logic [63:0] queue_record;
  logic [63:0] band_record;
  logic [63:0] end_record;

  assign queue_frame_x = {x_base[7:0] + {6'd0, queue_x[5:4]}, queue_x[3:0]};
  assign queue_frame_y = {y_base[7:0] + {6'd0, queue_y[5:4]}, queue_y[3:0]};
  assign band_frame_y = {y_base[7:0], 4'd5 + {1'b0, band_head[16:14]}};
  assign queue_layer_code = queue_layer ? 2'd2 : 2'd1;
  assign band_layer_code = band_head[13] ? 2'd2 : 2'd1;
  assign queue_record = {1'b0, tile_octave, queue_frame_y, queue_frame_x,
                         queue_layer_code, queue_polarity, 21'd0, queue_value};
  assign band_record = {1'b0, tile_octave, band_frame_y, band_head[28:17],
                        band_layer_code, band_head[12], 21'd0, band_head[11:0]};
  assign end_record = {1'b1, tile_octave, 60'd0};

  assign record_valid = step_enable & (emit_queue | emit_band | emit_end);
  assign record_data = emit_band ? band_record : (emit_end ? end_record : queue_record);
  assign record_last = emit_end;

  // band store write, one cycle after the step
  logic        write_pending;
  logic [29:0] write_entry;
  logic [29:0] band_entry;
  logic [2:0]  queue_band_row;
  logic [9:0]  write_pointer;
  logic [9:0]  write_pointer_next;
  logic [9:0]  read_pointer;
  logic [9:0]  band_count;

  assign queue_band_row = queue_y[2:0] + 3'd3;
  assign band_entry = {tile_parity, queue_frame_x, queue_band_row, queue_layer, queue_polarity, queue_value};
  assign write_pointer_next = write_pointer + {9'd0, write_pending};

  always_ff @(posedge clk) begin
    write_entry <= band_entry;
  end

  // Entries are counted until they leave the head, so a word is never rewritten while a slot
  // may still be loading it.
  assign band_full = band_count[9];
  assign band_empty = band_count == 10'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pending <= 1'b0;
      write_pointer <= '0;
      band_count <= '0;
    end else begin
      write_pending <= band_write;
      write_pointer <= write_pointer_next;
      if (band_flush) begin
        band_count <= '0;
      end else if (band_write) begin
        band_count <= band_count + 10'd1;
      end else if (band_pop) begin
        band_count <= band_count - 10'd1;
      end
    end
  end

  // read ahead into four slots
  // A read is issued from registers alone and its data is caught straight from DOUT by the
  // slot chosen at issue, on a clock gated by a registered one-hot enable. Issue, capture and
  // decode take three cycles, so four slots let the head pop every cycle.
  logic             read_issue;
  logic [31:0]      band_read_data;
  logic [1:0]       slot_head;
  logic [1:0]       slot_fill;
  logic [2:0]       slot_count;
  logic [SLOTS-1:0] slot_capture;
  logic [SLOTS-1:0] slot_ready;
  logic [SLOTS-1:0] slot_clock;
  logic [29:0]      slot_entry [SLOTS];

  assign read_issue = read_pointer != write_pointer && slot_count != 3'd4;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer <= '0;
      slot_head <= '0;
      slot_fill <= '0;
      slot_count <= '0;
      slot_capture <= '0;
      slot_ready <= '0;
    end else if (band_flush) begin
      // a read still in flight lands in a free slot and is never used
      read_pointer <= write_pointer_next;
      slot_head <= slot_fill;
      slot_count <= '0;
      slot_capture <= '0;
      slot_ready <= '0;
    end else begin
      read_pointer <= read_pointer + {9'd0, read_issue};
      slot_fill <= slot_fill + {1'b0, read_issue};
      slot_head <= slot_head + {1'b0, band_pop};
      slot_count <= slot_count + {2'd0, read_issue} - {2'd0, band_pop};
      for (int slot = 0; slot < SLOTS; slot++) begin
        slot_capture[slot] <= read_issue && slot_fill == 2'(slot);
        slot_ready[slot] <= slot_capture[slot] | (slot_ready[slot] & ~(band_pop && slot_head == 2'(slot)));
      end
    end
  end

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    kpd_clock_gate u_gate (
      .clk       (clk),
      .enable    (slot_capture[slot]),
      .scan_en   (scan_en),
      .gated_clk (slot_clock[slot])
    );

    logic [29:0] entry;

    always_ff @(posedge slot_clock[slot]) begin
      entry <= band_read_data[29:0];
    end

    assign slot_entry[slot] = entry;
  end

  assign band_head = slot_entry[slot_head];
  assign band_head_ready = slot_ready[slot_head];
  assign band_following_key = slot_entry[slot_head + 2'd1][29:13];
  assign band_following_ready = slot_ready[slot_head + 2'd1];

  kpd_sram_dp512x32 u_band_store (
    .clk           (clk),
    .scan_en       (scan_en),
    .read_enable   (read_issue),
    .read_address  (read_pointer[8:0]),
    .read_data     (band_read_data),
    .write_enable  (write_pending),
    .write_address (write_pointer[8:0]),
    .write_data    ({2'b00, write_entry})
  );

  // events for the configuration crossing
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      commit_loaded <= 1'b0;
      band_overflow_event <= 1'b0;
    end else begin
      commit_loaded <= load_tile & entry_commit;
      band_overflow_event <= band_overflow;
    end
  end

endmodule

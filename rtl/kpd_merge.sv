// Keypoint merger
//
// We take one merge step a cycle on the candidate queue head and the band store head, both held
// in registers, and turn queue entries into keypoint and end-of-frame records. Candidates in the
// bottom band of a tile that is not in the last row go to the band store, a FIFO in the two-port
// macro, and come back when the tile below passes, where the duplicates are dropped. The tile
// geometry is worked out once at the start-of-tile entry so that a step needs only a few compares.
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
  localparam int SLOTS = 3;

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
  // Frame coordinates are kept in 16-pixel blocks. block[k] is the block of local block k, so
  // local x maps to frame x as {block[x[5:4]], x[3:0]} with a select instead of an adder.
  logic [8:0]         x_block [4];
  logic [8:0]         y_block [4];
  logic               tile_left;
  logic               tile_last_in_row;
  logic               tile_last_row;
  logic               tile_has_above;
  logic               tile_parity;
  logic [2:0]         tile_octave;
  logic signed [13:0] width_limit;
  logic signed [13:0] height_limit;
  logic [11:0]        merge_width;
  logic [11:0]        merge_height;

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

  // geometry of the entry at the head, loaded when it starts a tile
  logic [11:0] next_width;
  logic [11:0] next_height;
  logic [11:0] octave_width;
  logic [11:0] octave_height;
  logic [8:0]  entry_x_block;
  logic [8:0]  entry_y_block;

  assign next_width = entry_commit ? stage_width : merge_width;
  assign next_height = entry_commit ? stage_height : merge_height;
  assign octave_width = next_width >> entry_octave;
  assign octave_height = next_height >> entry_octave;
  assign entry_x_block = {2'b00, entry_tile_x} + {1'b0, entry_tile_x, 1'b0};
  assign entry_y_block = {2'b00, entry_tile_y} + {1'b0, entry_tile_y, 1'b0};

  assign load_tile = advance & queue_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int block = 0; block < 4; block++) begin
        x_block[block] <= '0;
        y_block[block] <= '0;
      end
      tile_left <= 1'b0;
      tile_last_in_row <= 1'b0;
      tile_last_row <= 1'b0;
      tile_has_above <= 1'b0;
      tile_parity <= 1'b0;
      tile_octave <= '0;
      width_limit <= '0;
      height_limit <= '0;
    end else if (load_tile) begin
      for (int block = 0; block < 4; block++) begin
        x_block[block] <= entry_x_block + 9'(block);
        y_block[block] <= entry_y_block + 9'(block);
      end
      tile_left <= entry_tile_x == 7'd0;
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

  // candidate position
  logic [12:0] queue_frame_x;
  logic [12:0] queue_frame_y;
  logic [12:0] column_low;
  logic [12:0] column_high;
  logic        queue_owned;
  logic        queue_in_band;

  assign queue_frame_x = {x_block[queue_x[5:4]], queue_x[3:0]};
  assign queue_frame_y = {y_block[queue_y[5:4]], queue_y[3:0]};
  assign column_low = {x_block[0], tile_left ? 4'd5 : 4'd8};
  assign column_high = {x_block[3], tile_last_in_row ? 4'd10 : 4'd7};

  assign queue_owned = queue_frame_x >= column_low
                     && queue_frame_x <= column_high
                     && $signed({1'b0, queue_frame_x}) <= width_limit
                     && $signed({1'b0, queue_frame_y}) <= height_limit;
  assign queue_in_band = queue_y >= 6'd53 && !tile_last_row;

  // band store head
  logic [29:0] band_head;
  logic        band_head_valid;
  logic        band_empty;
  logic        band_known;
  logic        band_parity;
  logic [11:0] band_x;
  logic [2:0]  band_row;
  logic        band_layer;
  logic        band_polarity;
  logic [11:0] band_value;
  logic [5:0]  band_y;
  logic        band_previous_row;
  logic        band_stale;
  logic        band_belongs;
  logic        band_before;
  logic        band_same;

  assign band_parity = band_head[29];
  assign band_x = band_head[28:17];
  assign band_row = band_head[16:14];
  assign band_layer = band_head[13];
  assign band_polarity = band_head[12];
  assign band_value = band_head[11:0];
  assign band_y = {3'b000, band_row} + 6'd5;

  // While entries are on their way from the macro the head is unknown, so we wait.
  assign band_known = band_head_valid | band_empty;

  assign band_previous_row = band_head_valid & tile_has_above & (band_parity != tile_parity);
  assign band_stale = band_previous_row && {1'b0, band_x} < column_low;
  assign band_belongs = band_previous_row
                     && {1'b0, band_x} >= column_low
                     && {1'b0, band_x} <= column_high;

  // keys (y, x, layer) of the band head against the queue head, both in the current tile
  assign band_before = band_y < queue_y
                    || (band_y == queue_y && {1'b0, band_x} < queue_frame_x)
                    || (band_y == queue_y && {1'b0, band_x} == queue_frame_x && !band_layer && queue_layer);
  assign band_same = band_y == queue_y
                  && {1'b0, band_x} == queue_frame_x
                  && band_layer == queue_layer;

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

  assign step_enable = head_valid & (queue_start | band_known);
  assign advance = step_enable & (record_ready | ~(emit_queue | emit_band | emit_end));
  assign head_pop = advance & pop_queue;
  assign band_pop = advance & pop_band;
  assign band_write = advance & store_band & ~band_full;
  assign band_overflow = advance & store_band & band_full;
  assign band_flush = load_tile & entry_first;

  // records
  logic [1:0]  queue_layer_code;
  logic [1:0]  band_layer_code;
  logic [63:0] queue_record;
  logic [63:0] band_record;
  logic [63:0] end_record;

  assign queue_layer_code = queue_layer ? 2'd2 : 2'd1;
  assign band_layer_code = band_layer ? 2'd2 : 2'd1;
  assign queue_record = {1'b0, tile_octave, queue_frame_y[11:0], queue_frame_x[11:0],
                         queue_layer_code, queue_polarity, 21'd0, queue_value};
  assign band_record = {1'b0, tile_octave, y_block[0][7:0], band_y[3:0], band_x,
                        band_layer_code, band_polarity, 21'd0, band_value};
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
  assign band_entry = {tile_parity, queue_frame_x[11:0], queue_band_row, queue_layer, queue_polarity, queue_value};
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

  // read ahead into three slots
  // A read is issued from registers alone and its data is caught straight from DOUT by the
  // slot chosen at issue, on a clock gated by a registered one-hot enable. Three slots cover
  // the two cycles from issue to use, so the head can pop every cycle.
  logic                read_issue;
  logic [31:0]         band_read_data;
  logic [1:0]          slot_head;
  logic [1:0]          slot_fill;
  logic [1:0]          slot_count;
  logic [SLOTS-1:0]    slot_capture;
  logic [SLOTS-1:0]    slot_ready;
  logic [SLOTS-1:0]    slot_clock;
  logic [29:0]         slot_entry [SLOTS];

  assign read_issue = read_pointer != write_pointer && slot_count != 2'd3;

  function automatic logic [1:0] next_slot(input logic [1:0] slot);
    next_slot = slot == 2'd2 ? 2'd0 : slot + 2'd1;
  endfunction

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
      if (read_issue) begin
        slot_fill <= next_slot(slot_fill);
      end
      if (band_pop) begin
        slot_head <= next_slot(slot_head);
      end
      slot_count <= slot_count + {1'b0, read_issue} - {1'b0, band_pop};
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

  always_comb begin
    case (slot_head)
      2'd1: begin
        band_head = slot_entry[1];
        band_head_valid = slot_ready[1];
      end
      2'd2: begin
        band_head = slot_entry[2];
        band_head_valid = slot_ready[2];
      end
      default: begin
        band_head = slot_entry[0];
        band_head_valid = slot_ready[0];
      end
    endcase
  end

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

// Pixel stream ingress
//
// A two-entry skid buffer takes the AXI4-Stream beats, so pix_tready comes from a register and
// the pixel inputs only feed registers. Four beats are packed into one 64-bit tile buffer word,
// and the words wait in a small FIFO for the scheduler, which can write one word a cycle while
// the stream brings one every four cycles. The beat count of the tile checks pix_tlast here,
// and pix_tuser is passed on with the word for the scheduler's frame check.
module kpd_pix_ingress (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [15:0] pix_tdata,
  input  logic        pix_tvalid,
  input  logic        pix_tlast,
  input  logic        pix_tuser,
  output logic        pix_tready,

  output logic        word_valid,
  input  logic        word_ready,
  output logic [63:0] word_data,
  output logic [8:0]  word_index,
  output logic        word_tuser,
  output logic        word_stray_tuser,

  output logic        tile_error_event
);

  localparam int DEPTH = 4;

  // skid buffer
  logic        beat_valid;
  logic [15:0] beat_data;
  logic        beat_last;
  logic        beat_user;
  logic        skid_valid;
  logic [15:0] skid_data;
  logic        skid_last;
  logic        skid_user;
  logic        accept;
  logic        beat_ready;
  logic        beat_take;
  logic        beat_free;
  logic        skid_valid_next;

  // packing
  logic [10:0] beat_count;
  logic [47:0] pack_data;
  logic        first_user;
  logic        stray_user;
  logic        word_done;
  logic        beat_is_first;
  logic        beat_is_last;

  // word FIFO
  logic [63:0] fifo_data [DEPTH];
  logic [8:0]  fifo_index [DEPTH];
  logic        fifo_user [DEPTH];
  logic        fifo_stray [DEPTH];
  logic [1:0]  write_pointer;
  logic [1:0]  read_pointer;
  logic [2:0]  fifo_count;
  logic        fifo_push;
  logic        fifo_pop;

  // skid buffer
  assign accept = pix_tvalid & pix_tready;
  assign beat_take = beat_valid & beat_ready;
  assign beat_free = ~beat_valid | beat_take;
  assign skid_valid_next = skid_valid ? ~beat_free : (accept & ~beat_free);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      skid_valid <= 1'b0;
      pix_tready <= 1'b0;
    end else begin
      if (beat_free) begin
        beat_valid <= skid_valid | accept;
      end
      skid_valid <= skid_valid_next;
      pix_tready <= ~skid_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_free) begin
      if (skid_valid) begin
        beat_data <= skid_data;
        beat_last <= skid_last;
        beat_user <= skid_user;
      end else begin
        beat_data <= pix_tdata;
        beat_last <= pix_tlast;
        beat_user <= pix_tuser;
      end
    end
    if (accept & ~beat_free) begin
      skid_data <= pix_tdata;
      skid_last <= pix_tlast;
      skid_user <= pix_tuser;
    end
  end

  // beat count and packing
  // Only the fourth beat of a word needs room in the FIFO, the other three go into pack_data.
  assign word_done = beat_count[1:0] == 2'd3;
  assign beat_ready = ~word_done | (fifo_count != 3'(DEPTH));
  assign beat_is_first = beat_count == 11'd0;
  assign beat_is_last = beat_count == 11'd2047;
  assign fifo_push = beat_take & word_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_count <= '0;
      tile_error_event <= 1'b0;
    end else begin
      if (beat_take) begin
        beat_count <= beat_count + 11'd1;
      end
      tile_error_event <= beat_take & (beat_last != beat_is_last);
    end
  end

  always_ff @(posedge clk) begin
    if (beat_take) begin
      // the fourth beat goes straight into the FIFO word
      case (beat_count[1:0])
        2'd0: pack_data[15:0] <= beat_data;
        2'd1: pack_data[31:16] <= beat_data;
        2'd2: pack_data[47:32] <= beat_data;
        default: ;
      endcase
      if (beat_is_first) begin
        first_user <= beat_user;
      end
      if (beat_count[1:0] == 2'd0) begin
        stray_user <= beat_user & ~beat_is_first;
      end else begin
        stray_user <= stray_user | beat_user;
      end
    end
  end

  // word FIFO
  assign fifo_pop = word_valid & word_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      fifo_count <= '0;
    end else begin
      if (fifo_push) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (fifo_pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
      fifo_count <= fifo_count + 3'(fifo_push) - 3'(fifo_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (fifo_push) begin
      fifo_data[write_pointer] <= {beat_data, pack_data};
      fifo_index[write_pointer] <= beat_count[10:2];
      fifo_user[write_pointer] <= first_user;
      fifo_stray[write_pointer] <= stray_user | beat_user;
    end
  end

  assign word_valid = fifo_count != 3'd0;
  assign word_data = fifo_data[read_pointer];
  assign word_index = fifo_index[read_pointer];
  assign word_tuser = fifo_user[read_pointer];
  assign word_stray_tuser = fifo_stray[read_pointer];

endmodule

// Candidate compactor
//
// Each slot from the lanes brings at most one tile marker and two candidates, which we write as
// up to three FIFO entries in queue order, and one entry a cycle moves on to the candidate queue.
// The 120 entries are split into three banks of 40 rows, so three consecutive entries always
// land in different banks. Credits that a slot does not use go back at once, and each entry
// returns one more when it leaves the FIFO.
module kpd_compact #(
  parameter int LANES = 2
) (
  input  logic                clk,
  input  logic                rst_n,

  // slot markers of lane 0
  input  logic                result_valid,
  input  logic                result_sot,
  input  logic                result_eot,
  input  logic                result_commit,

  // candidates of every lane
  input  logic [6*LANES-1:0]  result_x,
  input  logic [6*LANES-1:0]  result_y,
  input  logic [2*LANES-1:0]  result_found,
  input  logic [2*LANES-1:0]  result_polarity,
  input  logic [24*LANES-1:0] result_value,

  // tile fields from the scheduler
  input  logic                tile_info_valid,
  input  logic [19:0]         tile_info,

  output logic [2:0]          credit_return,

  // to the candidate queue
  output logic                entry_valid,
  output logic [31:0]         entry_data,
  input  logic                entry_ready
);

  localparam int CANDIDATES = 2 * LANES;
  localparam int ITEMS = CANDIDATES + 2;
  localparam int ROWS = 40;

  // arrival
  logic                  arrival_valid;
  logic                  arrival_sot;
  logic                  arrival_eot;
  logic                  arrival_commit;
  logic [CANDIDATES-1:0] arrival_found;
  logic [6*LANES-1:0]    arrival_x;
  logic [6*LANES-1:0]    arrival_y;
  logic [CANDIDATES-1:0] arrival_polarity;
  logic [24*LANES-1:0]   arrival_value;
  logic                  info_arrival_valid;
  logic [19:0]           info_arrival;
  logic [19:0]           info_next;
  logic [20:0]           tile_current;
  logic [20:0]           tile_fields;
  logic [1:0]            candidate_count;

  // packing
  logic [ITEMS-1:0]      item_valid;
  logic [31:0]           item_data [ITEMS];
  logic [2:0]            item_rank [ITEMS];
  logic [31:0]           pack_data [3];
  logic [1:0]            pack_count;
  logic [31:0]           write_data [3];
  logic [1:0]            write_count;

  // FIFO
  logic [31:0]           fifo [3][ROWS];
  logic [5:0]            write_row;
  logic [1:0]            write_bank;
  logic [5:0]            read_row;
  logic [1:0]            read_bank;
  logic [6:0]            occupancy;
  logic [5:0]            write_row_next;
  logic [5:0]            read_row_next;
  logic [2:0]            write_bank_sum;
  logic [1:0]            bank_port [3];
  logic [2:0]            bank_write;
  logic [5:0]            bank_row [3];
  logic [31:0]           bank_data [3];
  logic [31:0]           fifo_head;
  logic                  pop;

  // arrival registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arrival_valid <= 1'b0;
      arrival_sot <= 1'b0;
      arrival_eot <= 1'b0;
      arrival_commit <= 1'b0;
      arrival_found <= '0;
      info_arrival_valid <= 1'b0;
    end else begin
      arrival_valid <= result_valid;
      arrival_sot <= result_sot;
      arrival_eot <= result_eot;
      arrival_commit <= result_commit;
      arrival_found <= result_found;
      info_arrival_valid <= tile_info_valid;
    end
  end

  always_ff @(posedge clk) begin
    arrival_x <= result_x;
    arrival_y <= result_y;
    arrival_polarity <= result_polarity;
    arrival_value <= result_value;
    info_arrival <= tile_info;
    if (info_arrival_valid) begin
      info_next <= info_arrival;
    end
  end

  // The fields of a tile are taken at its start-of-tile slot and kept for its end-of-tile entry,
  // because the next tile's fields can arrive before that.
  assign tile_fields = arrival_sot ? {info_next[19:3], arrival_commit, info_next[2:0]} : tile_current;

  always_ff @(posedge clk) begin
    if (arrival_sot) begin
      tile_current <= tile_fields;
    end
  end

  // entries of this slot in queue order
  always_comb begin
    item_valid[0] = arrival_sot;
    item_data[0] = {2'b10, tile_fields, 9'd0};
    for (int lane = 0; lane < LANES; lane++) begin
      for (int layer = 0; layer < 2; layer++) begin
        item_valid[1 + 2*lane + layer] = arrival_found[2*lane + layer];
        item_data[1 + 2*lane + layer] = {1'b0, arrival_x[6*lane +: 6], arrival_y[6*lane +: 6], 1'(layer),
                                         arrival_polarity[2*lane + layer], 5'd0,
                                         arrival_value[24*lane + 12*layer +: 12]};
      end
    end
    item_valid[ITEMS-1] = arrival_eot;
    item_data[ITEMS-1] = {2'b11, tile_fields, 9'd0};
  end

  // item i goes to write port rank[i], the number of valid items before it
  always_comb begin
    item_rank[0] = '0;
    for (int item = 1; item < ITEMS; item++) begin
      item_rank[item] = item_rank[item-1] + 3'(item_valid[item-1]);
    end
    for (int port = 0; port < 3; port++) begin
      pack_data[port] = '0;
      for (int item = 0; item < ITEMS; item++) begin
        if (item_valid[item] && item_rank[item] == 3'(port)) begin
          pack_data[port] = pack_data[port] | item_data[item];
        end
      end
    end
    pack_count = 2'(item_rank[ITEMS-1] + 3'(item_valid[ITEMS-1]));
  end

  always_comb begin
    candidate_count = '0;
    for (int candidate = 0; candidate < CANDIDATES; candidate++) begin
      candidate_count = candidate_count + 2'(arrival_found[candidate]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_count <= '0;
    end else begin
      write_count <= pack_count;
    end
  end

  always_ff @(posedge clk) begin
    write_data <= pack_data;
  end

  // FIFO write, port j into bank (write_bank + j) mod 3
  always_comb begin
    write_row_next = (write_row == 6'(ROWS - 1)) ? 6'd0 : write_row + 6'd1;
    write_bank_sum = 3'(write_bank) + 3'(write_count);
    for (int bank = 0; bank < 3; bank++) begin
      if (2'(bank) >= write_bank) begin
        bank_port[bank] = 2'(bank) - write_bank;
        bank_row[bank] = write_row;
      end else begin
        bank_port[bank] = 2'(bank) + 2'd3 - write_bank;
        bank_row[bank] = write_row_next;
      end
      bank_write[bank] = bank_port[bank] < write_count;
      case (bank_port[bank])
        2'd0: bank_data[bank] = write_data[0];
        2'd1: bank_data[bank] = write_data[1];
        default: bank_data[bank] = write_data[2];
      endcase
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 3; bank++) begin
      for (int row = 0; row < ROWS; row++) begin
        if (bank_write[bank] && bank_row[bank] == 6'(row)) begin
          fifo[bank][row] <= bank_data[bank];
        end
      end
    end
  end

  // FIFO read into the output register
  always_comb begin
    fifo_head = '0;
    for (int bank = 0; bank < 3; bank++) begin
      for (int row = 0; row < ROWS; row++) begin
        if (read_bank == 2'(bank) && read_row == 6'(row)) begin
          fifo_head = fifo_head | fifo[bank][row];
        end
      end
    end
  end

  assign pop = (occupancy != 7'd0) & (~entry_valid | entry_ready);
  assign read_row_next = (read_row == 6'(ROWS - 1)) ? 6'd0 : read_row + 6'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_row <= '0;
      write_bank <= '0;
      read_row <= '0;
      read_bank <= '0;
      occupancy <= '0;
      entry_valid <= 1'b0;
      credit_return <= '0;
    end else begin
      if (write_bank_sum >= 3'd3) begin
        write_bank <= 2'(write_bank_sum - 3'd3);
        write_row <= write_row_next;
      end else begin
        write_bank <= 2'(write_bank_sum);
      end
      if (pop) begin
        if (read_bank == 2'd2) begin
          read_bank <= 2'd0;
          read_row <= read_row_next;
        end else begin
          read_bank <= read_bank + 2'd1;
        end
      end
      occupancy <= occupancy + 7'(write_count) - 7'(pop);
      entry_valid <= pop | (entry_valid & ~entry_ready);
      credit_return <= (arrival_valid ? 3'd2 - 3'(candidate_count) : 3'd0) + 3'(pop);
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      entry_data <= fifo_head;
    end
  end

endmodule

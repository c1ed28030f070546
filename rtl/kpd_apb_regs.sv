// APB register file
//
// We decide every transfer in its setup cycle, the cycle in which apb_psel is high and
// apb_pready still low, and raise the response registers for the first access cycle. A write
// takes effect at that same edge. The configuration lives in shadow registers without reset,
// and writes to them are refused while a commit is busy.
module kpd_apb_regs #(
  parameter int LANES = 2
) (
  input  logic         pclk,
  input  logic         presetn,
  input  logic [11:0]  apb_paddr,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  output logic         irq,

  output logic [11:0]  shadow_width,
  output logic [11:0]  shadow_height,
  output logic [2:0]   shadow_octaves,
  output logic [10:0]  shadow_contrast,
  output logic [11:0]  shadow_edge_limit,
  output logic [274:0] shadow_kernel,

  output logic         commit_start,
  output logic         snapshot_start,
  input  logic         commit_busy,
  input  logic         commit_done,
  input  logic         snapshot_busy,
  input  logic         snapshot_load,
  input  logic [66:0]  snapshot_data
);

  localparam logic [31:0] ID_VALUE = 32'h4B50_4400 | 32'(LANES);

  // word addresses
  localparam logic [9:0] ADDRESS_ID = 10'h000;
  localparam logic [9:0] ADDRESS_CTRL = 10'h001;
  localparam logic [9:0] ADDRESS_IRQ_STATUS = 10'h002;
  localparam logic [9:0] ADDRESS_IRQ_ENABLE = 10'h003;
  localparam logic [9:0] ADDRESS_FRAME_SIZE = 10'h004;
  localparam logic [9:0] ADDRESS_OCTAVES = 10'h005;
  localparam logic [9:0] ADDRESS_CONTRAST = 10'h006;
  localparam logic [9:0] ADDRESS_EDGE_LIMIT = 10'h007;
  localparam logic [9:0] ADDRESS_KERNEL_FIRST = 10'h010;
  localparam logic [9:0] ADDRESS_KERNEL_LAST = 10'h028;
  localparam logic [9:0] ADDRESS_SNAP_FRAMES = 10'h040;
  localparam logic [9:0] ADDRESS_SNAP_KEYPOINTS = 10'h041;
  localparam logic [9:0] ADDRESS_SNAP_FLAGS = 10'h042;

  logic        access;
  logic        write;
  logic [9:0]  address;
  logic [4:0]  kernel_index;
  logic        is_id;
  logic        is_ctrl;
  logic        is_irq_status;
  logic        is_irq_enable;
  logic        is_frame_size;
  logic        is_octaves;
  logic        is_contrast;
  logic        is_edge_limit;
  logic        is_kernel;
  logic        is_snapshot;
  logic        is_shadow;
  logic        listed;
  logic        error;
  logic        shadow_write;
  logic [31:0] read_data;

  logic [1:0]  irq_status;
  logic [1:0]  irq_enable;
  logic [1:0]  irq_status_next;
  logic [1:0]  irq_enable_next;
  logic [31:0] snap_frames;
  logic [31:0] snap_keypoints;
  logic [2:0]  snap_flags;

  // decode
  // The decision cycle is the setup cycle in normal use. Keying it on apb_pready instead of
  // apb_penable also answers a master that was left in its access cycle by presetn.
  assign access = apb_psel & ~apb_pready;
  assign write = apb_pwrite;
  assign address = apb_paddr[11:2];
  assign kernel_index = 5'(address - ADDRESS_KERNEL_FIRST);

  assign is_id = address == ADDRESS_ID;
  assign is_ctrl = address == ADDRESS_CTRL;
  assign is_irq_status = address == ADDRESS_IRQ_STATUS;
  assign is_irq_enable = address == ADDRESS_IRQ_ENABLE;
  assign is_frame_size = address == ADDRESS_FRAME_SIZE;
  assign is_octaves = address == ADDRESS_OCTAVES;
  assign is_contrast = address == ADDRESS_CONTRAST;
  assign is_edge_limit = address == ADDRESS_EDGE_LIMIT;
  assign is_kernel = address >= ADDRESS_KERNEL_FIRST && address <= ADDRESS_KERNEL_LAST;
  assign is_snapshot = address == ADDRESS_SNAP_FRAMES
                    || address == ADDRESS_SNAP_KEYPOINTS
                    || address == ADDRESS_SNAP_FLAGS;
  assign is_shadow = is_frame_size | is_octaves | is_contrast | is_edge_limit | is_kernel;
  assign listed = is_id | is_ctrl | is_irq_status | is_irq_enable | is_shadow | is_snapshot;

  // responses
  always_comb begin
    error = 1'b0;
    if (!listed) begin
      error = 1'b1;
    end else if (write) begin
      error = is_id
           || is_snapshot
           || (is_shadow && commit_busy)
           || (is_ctrl && apb_pwdata[0] && commit_busy)
           || (is_ctrl && apb_pwdata[1] && snapshot_busy);
    end
  end

  assign shadow_write = access & write & is_shadow & ~commit_busy;
  assign commit_start = access & write & is_ctrl & apb_pwdata[0] & ~commit_busy;
  assign snapshot_start = access & write & is_ctrl & apb_pwdata[1] & ~snapshot_busy;

  // read data
  always_comb begin
    read_data = '0;
    case (address)
      ADDRESS_ID: read_data = ID_VALUE;
      ADDRESS_CTRL: read_data = {30'd0, snapshot_busy, commit_busy};
      ADDRESS_IRQ_STATUS: read_data = {30'd0, irq_status};
      ADDRESS_IRQ_ENABLE: read_data = {30'd0, irq_enable};
      ADDRESS_FRAME_SIZE: read_data = {4'd0, shadow_height, 4'd0, shadow_width};
      ADDRESS_OCTAVES: read_data = {29'd0, shadow_octaves};
      ADDRESS_CONTRAST: read_data = {21'd0, shadow_contrast};
      ADDRESS_EDGE_LIMIT: read_data = {20'd0, shadow_edge_limit};
      ADDRESS_SNAP_FRAMES: read_data = snap_frames;
      ADDRESS_SNAP_KEYPOINTS: read_data = snap_keypoints;
      ADDRESS_SNAP_FLAGS: read_data = {29'd0, snap_flags};
      default: begin
        for (int coefficient = 0; coefficient < 25; coefficient++) begin
          if (is_kernel && kernel_index == 5'(coefficient)) begin
            read_data = {21'd0, shadow_kernel[11 * coefficient +: 11]};
          end
        end
      end
    endcase
  end

  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
    end else begin
      apb_pready <= access;
      apb_pslverr <= access & error;
      apb_prdata <= access && !write && listed ? read_data : '0;
    end
  end

  // interrupt
  // An event sets its bit even when a write clears it in the same cycle.
  always_comb begin
    irq_status_next = irq_status;
    irq_enable_next = irq_enable;
    if (access && write && is_irq_status) begin
      irq_status_next = irq_status & ~apb_pwdata[1:0];
    end
    if (access && write && is_irq_enable) begin
      irq_enable_next = apb_pwdata[1:0];
    end
    irq_status_next = irq_status_next | {snapshot_load, commit_done};
  end

  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      irq_status <= '0;
      irq_enable <= '0;
      irq <= 1'b0;
    end else begin
      irq_status <= irq_status_next;
      irq_enable <= irq_enable_next;
      irq <= |(irq_status_next & irq_enable_next);
    end
  end

  // shadow configuration, no reset
  always_ff @(posedge pclk) begin
    if (shadow_write && is_frame_size) begin
      shadow_width <= apb_pwdata[11:0];
      shadow_height <= apb_pwdata[27:16];
    end
    if (shadow_write && is_octaves) begin
      shadow_octaves <= apb_pwdata[2:0];
    end
    if (shadow_write && is_contrast) begin
      shadow_contrast <= apb_pwdata[10:0];
    end
    if (shadow_write && is_edge_limit) begin
      shadow_edge_limit <= apb_pwdata[11:0];
    end
  end

  always_ff @(posedge pclk) begin
    for (int coefficient = 0; coefficient < 25; coefficient++) begin
      if (shadow_write && is_kernel && kernel_index == 5'(coefficient)) begin
        shadow_kernel[11 * coefficient +: 11] <= apb_pwdata[10:0];
      end
    end
  end

  // snapshot registers, no reset
  always_ff @(posedge pclk) begin
    if (snapshot_load) begin
      snap_frames <= snapshot_data[31:0];
      snap_keypoints <= snapshot_data[63:32];
      snap_flags <= snapshot_data[66:64];
    end
  end

endmodule

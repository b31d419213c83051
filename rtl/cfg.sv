// Stripe sets and the write scheduler for the height and kernel SRAMs
//
// Commands are taken from the head of the FIFO, one per cycle at most.
// FOCAL, SCALE and BANK load the pending set, and height words go to the
// inactive height bank as one-cycle requests. The last tile word completes
// the pending set, which then holds every further set command at the head
// until a stripe start copies it to the active set. A kernel command is
// copied to the kernel write port and stays at the head until the kernel
// store accepts it, so the FIFO still counts it and nothing passes it.
module cfg
  import fdc_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // FIFO head
  input  logic                 cmd_valid,
  output logic                 cmd_ready,
  input  logic [CMD_WIDTH-1:0] cmd_data,

  input  logic                 stripe_start,

  // active set
  output logic signed [15:0]   active_focal,
  output logic [15:0]          active_scale,
  output logic [15:0]          active_row_step,
  output logic [1:0]           active_kernel_bank,
  output logic                 active_height_bank,

  // height writes
  output logic                 height_write_valid,
  output logic                 height_write_bank,
  output logic [7:0]           height_write_address,
  output logic [31:0]          height_write_data,

  // kernel writes
  output logic                 kernel_write_valid,
  input  logic                 kernel_write_ready,
  output logic [7:0]           kernel_write_address,
  output logic [59:0]          kernel_write_data
);

  command_t    head;
  logic        is_kernel;
  logic        execute;
  logic        load_focal;
  logic        load_scale;
  logic        load_bank;
  logic        load_height;
  logic        load_kernel;
  logic        swap;

  logic [15:0] pending_focal;
  logic [15:0] pending_scale;
  logic [15:0] pending_row_step;
  logic [1:0]  pending_kernel_bank;
  logic        pending_complete;

  logic [7:0]  write_address;
  logic [59:0] write_data;

  logic        scale_clk;
  logic        active_clk;
  logic        write_clk;

  // command decode
  assign head = cmd_data;
  assign is_kernel = head.kind == CMD_KERNEL;
  assign cmd_ready = kernel_write_valid ? kernel_write_ready : !(is_kernel || pending_complete);
  assign execute = cmd_valid && cmd_ready;

  assign load_focal = execute && (head.kind == CMD_FOCAL);
  assign load_scale = execute && (head.kind == CMD_SCALE);
  assign load_bank = execute && (head.kind == CMD_BANK);
  assign load_height = execute && (head.kind == CMD_HEIGHT);
  assign load_kernel = cmd_valid && is_kernel && !kernel_write_valid;
  assign swap = stripe_start && pending_complete;

  // pending set
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_focal <= 16'd0;
      pending_kernel_bank <= 2'd0;
      pending_complete <= 1'b0;
    end else begin
      if (load_focal) begin
        pending_focal <= head.data[15:0];
      end
      if (load_bank) begin
        pending_kernel_bank <= head.data[1:0];
      end
      if (swap) begin
        pending_complete <= 1'b0;
      end else if (load_height && head.last) begin
        pending_complete <= 1'b1;
      end
    end
  end

  clock_gate u_scale_gate (
    .clk         (clk),
    .enable      (load_scale || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (scale_clk)
  );

  always_ff @(posedge scale_clk) begin
    if (!rst_n) begin
      pending_scale <= 16'd0;
      pending_row_step <= 16'd0;
    end else begin
      pending_scale <= head.data[15:0];
      pending_row_step <= head.data[31:16];
    end
  end

  // active set
  clock_gate u_active_gate (
    .clk         (clk),
    .enable      (swap || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (active_clk)
  );

  always_ff @(posedge active_clk) begin
    if (!rst_n) begin
      active_focal <= 16'sd0;
      active_scale <= 16'd0;
      active_row_step <= 16'd0;
      active_kernel_bank <= 2'd0;
      active_height_bank <= 1'b0;
    end else begin
      active_focal <= pending_focal;
      active_scale <= pending_scale;
      active_row_step <= pending_row_step;
      active_kernel_bank <= pending_kernel_bank;
      active_height_bank <= !active_height_bank;
    end
  end

  // write requests
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      height_write_valid <= 1'b0;
      kernel_write_valid <= 1'b0;
    end else begin
      height_write_valid <= load_height;
      if (load_kernel) begin
        kernel_write_valid <= 1'b1;
      end else if (kernel_write_ready) begin
        kernel_write_valid <= 1'b0;
      end
    end
  end

  // Height and kernel writes share one address and data register, because a
  // height word never leaves the FIFO while a kernel write is held.
  clock_gate u_write_gate (
    .clk         (clk),
    .enable      (load_height || load_kernel),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_address <= head.address;
    write_data <= head.data;
    height_write_bank <= !active_height_bank;
  end

  assign height_write_address = write_address;
  assign height_write_data = write_data[31:0];
  assign kernel_write_address = write_address;
  assign kernel_write_data = write_data;

endmodule

// Command FIFO from the metrology clock to the pixel clock
//
// The entries are flip-flops written in the write clock and read through a
// mux in the read clock. The pointers cross as Gray codes through two-flop
// synchronizers, and each side compares its own pointer with the other's
// synchronized copy, so read_valid and write_ready are both pessimistic.
// Each side clears its pointer and its synchronizer in its own reset.
module cdc_fifo
  import fdc_pkg::*;
#(
  parameter int WIDTH = CMD_WIDTH,
  parameter int DEPTH = FIFO_DEPTH
) (
  input  logic             scan_en,

  // write side
  input  logic             write_clk,
  input  logic             write_rst_n,
  input  logic             write_valid,
  output logic             write_ready,
  input  logic [WIDTH-1:0] write_data,

  // read side
  input  logic             read_clk,
  input  logic             read_rst_n,
  output logic             read_valid,
  input  logic             read_ready,
  output logic [WIDTH-1:0] read_data
);

  localparam int INDEX_WIDTH = $clog2(DEPTH);

  logic [INDEX_WIDTH:0] write_binary;
  logic [INDEX_WIDTH:0] write_binary_next;
  logic [INDEX_WIDTH:0] write_gray;
  logic [INDEX_WIDTH:0] read_gray_synced;
  logic [INDEX_WIDTH:0] read_binary;
  logic [INDEX_WIDTH:0] read_binary_next;
  logic [INDEX_WIDTH:0] read_gray;
  logic [INDEX_WIDTH:0] write_gray_synced;
  logic                 write_enable;
  logic                 read_enable;
  logic [WIDTH-1:0]     entries [DEPTH];

  // write pointer
  assign write_ready = write_rst_n && (write_gray != {~read_gray_synced[INDEX_WIDTH:INDEX_WIDTH-1], read_gray_synced[INDEX_WIDTH-2:0]});
  assign write_enable = write_valid && write_ready;
  assign write_binary_next = write_binary + 1'b1;

  always_ff @(posedge write_clk) begin
    if (!write_rst_n) begin
      write_binary <= '0;
      write_gray <= '0;
    end else if (write_enable) begin
      write_binary <= write_binary_next;
      write_gray <= write_binary_next ^ (write_binary_next >> 1);
    end
  end

  // storage, one clock gate per entry
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] word;

    clock_gate u_gate (
      .clk         (write_clk),
      .enable      (write_enable && (write_binary[INDEX_WIDTH-1:0] == INDEX_WIDTH'(i))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= write_data;
    end

    assign entries[i] = word;
  end

  // read pointer
  assign read_valid = read_gray != write_gray_synced;
  assign read_enable = read_valid && read_ready;
  assign read_binary_next = read_binary + 1'b1;
  assign read_data = entries[read_binary[INDEX_WIDTH-1:0]];

  always_ff @(posedge read_clk) begin
    if (!read_rst_n) begin
      read_binary <= '0;
      read_gray <= '0;
    end else if (read_enable) begin
      read_binary <= read_binary_next;
      read_gray <= read_binary_next ^ (read_binary_next >> 1);
    end
  end

  // Pointer crossings. A pointer cleared by reset can reach the other side as
  // a torn Gray code. With the block's clocks the read side always resets
  // first (by the fourth pixel clock edge after the pin falls, 28.6 ns, while
  // the write pointer clears after more than two metrology periods, 32 ns),
  // so only the write side can see a torn pointer, and only while every entry
  // is being discarded. Both sides are then in reset together, and either
  // may leave first because both pointers start from zero.
  bit_sync #(
    .WIDTH (INDEX_WIDTH + 1)
  ) u_write_pointer_sync (
    .clk   (read_clk),
    .clear (!read_rst_n),
    .d     (write_gray),
    .q     (write_gray_synced)
  );

  bit_sync #(
    .WIDTH (INDEX_WIDTH + 1)
  ) u_read_pointer_sync (
    .clk   (write_clk),
    .clear (!write_rst_n),
    .d     (read_gray),
    .q     (read_gray_synced)
  );

endmodule

// Kernel coefficient store
//
// Every lane has its own 256x64 copy of the four kernel banks, so that each
// pixel can use a different kernel. The SRAM input flops load at the window
// stage edge, either the lanes' read addresses or a pending write from the
// command path, which goes to all copies at once. The macros read at the next
// edge and the coefficients are captured right at the macro one edge later.
module kernel_store #(
  parameter int LANES = 4
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // reads for the lanes
  input  logic                   kernel_read_next,
  input  logic [LANES-1:0][7:0]  kernel_address_next,
  output logic [LANES-1:0][59:0] kernel_coefficients,

  // writes from the command path
  input  logic                   kernel_write_valid,
  output logic                   kernel_write_ready,
  input  logic [7:0]             kernel_write_address,
  input  logic [59:0]            kernel_write_data
);

  logic read_request;
  logic write_accept;

  // A pixel reset stops the reads but not the writes, because the command
  // path has a reset of its own and lands its kernel writes meanwhile.
  assign read_request = rst_n & kernel_read_next;
  assign kernel_write_ready = !read_request;
  assign write_accept = kernel_write_valid & kernel_write_ready;

  // Write data, shared by all copies
  logic        write_clk;
  logic [59:0] write_word;

  clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_accept | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_word <= kernel_write_data;
  end

  for (genvar k = 0; k < LANES; k++) begin : g_copy
    logic        sram_enable;
    logic        sram_write;
    logic [7:0]  sram_address;
    logic        capture_enable;
    logic        capture_clk;
    logic [59:0] coefficients;

    /* verilator lint_off UNUSEDSIGNAL */
    logic [63:0] read_word;
    /* verilator lint_on UNUSEDSIGNAL */

    // SRAM input flops
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        sram_enable <= write_accept;
        sram_write <= write_accept;
      end else begin
        sram_enable <= read_request | write_accept;
        sram_write <= write_accept;
      end
    end

    always_ff @(posedge clk) begin
      if (read_request) begin
        sram_address <= kernel_address_next[k];
      end else begin
        sram_address <= kernel_write_address;
      end
    end

    sram_1p_256x64 u_sram (
      .clk        (clk),
      .enable     (sram_enable),
      .write      (sram_write),
      .address    (sram_address),
      .write_data ({4'b0, write_word}),
      .read_data  (read_word)
    );

    // Coefficient capture, only after a read
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        capture_enable <= 1'b0;
      end else begin
        capture_enable <= sram_enable & !sram_write;
      end
    end

    clock_gate u_capture_gate (
      .clk         (clk),
      .enable      (capture_enable | !rst_n),
      .test_enable (scan_en),
      .gated_clk   (capture_clk)
    );

    always_ff @(posedge capture_clk) begin
      coefficients <= read_word[59:0];
    end

    assign kernel_coefficients[k] = coefficients;
  end

endmodule

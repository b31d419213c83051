// Reset synchronizer. Both edges of the reset are taken through two flops,
// so every register behind it resets synchronously. In scan mode the
// synchronizer is bypassed and the pin drives the reset directly.
module reset_sync (
  input  logic clk,
  input  logic raw_rst_n,
  input  logic scan_mode,
  output logic rst_n
);

  logic meta;
  logic held;

  always_ff @(posedge clk) begin
    meta <= raw_rst_n;
    held <= meta;
  end

  assign rst_n = scan_mode ? raw_rst_n : held;

endmodule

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

  // The bypass is a kit mux cell, so that synthesis cannot merge the raw
  // pin into the logic behind the synchronizer.
  sg13g2_mux2_1 u_bypass (
    .A0 (held),
    .A1 (raw_rst_n),
    .S  (scan_mode),
    .X  (rst_n)
  );

endmodule

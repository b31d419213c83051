// Output register at the east pins
module pixel_out #(
  parameter int LANES = 4
) (
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  lane_valid,
  input  logic                  lane_sos,
  input  logic                  lane_eos,
  input  logic [LANES-1:0][7:0] lane_pixels,

  output logic                  pix_out_valid,
  output logic                  pix_out_sos,
  output logic                  pix_out_eos,
  output logic [8*LANES-1:0]    pix_out_data
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pix_out_valid <= 1'b0;
      pix_out_sos <= 1'b0;
      pix_out_eos <= 1'b0;
    end else begin
      pix_out_valid <= lane_valid;
      pix_out_sos <= lane_sos;
      pix_out_eos <= lane_eos;
    end
  end

  // The lanes hold their pixels between beats, so the data register runs on
  // the free clock and keeps the port flops off a gated branch.
  always_ff @(posedge clk) begin
    pix_out_data <= lane_pixels;
  end

endmodule

// Output register at the east pins, with the beat's valid and markers
// carried from the pre-add stage beside the lanes
module pixel_out #(
  parameter int LANES = 4
) (
  input  logic                  clk,
  input  logic                  rst_n,

  // stage 3
  input  logic                  preadd_valid,
  input  logic                  preadd_sos,
  input  logic                  preadd_eos,

  // stage 8
  input  logic [LANES-1:0][7:0] lane_pixels,

  // stage 9, east pins
  output logic                  pix_out_valid,
  output logic                  pix_out_sos,
  output logic                  pix_out_eos,
  output logic [8*LANES-1:0]    pix_out_data
);

  logic [8:4] valid;
  logic [8:4] sos;
  logic [8:4] eos;

  // Valid and markers of stages 4 to 9
  // The markers are qualified by valid on entry, so they are low on every
  // cycle without a beat.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
      sos <= '0;
      eos <= '0;
      pix_out_valid <= 1'b0;
      pix_out_sos <= 1'b0;
      pix_out_eos <= 1'b0;
    end else begin
      valid <= {valid[7:4], preadd_valid};
      sos <= {sos[7:4], preadd_valid & preadd_sos};
      eos <= {eos[7:4], preadd_valid & preadd_eos};
      pix_out_valid <= valid[8];
      pix_out_sos <= sos[8];
      pix_out_eos <= eos[8];
    end
  end

  // The lanes hold their pixels between beats, so the data register runs on
  // the free clock and keeps the port flops off a gated branch.
  always_ff @(posedge clk) begin
    pix_out_data <= lane_pixels;
  end

endmodule

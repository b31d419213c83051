// Tozeur-FDC focus-map dose compensator, top level
module fdc #(
  parameter int LANES = 4
) (
  // clocks and resets
  input  logic                 pix_clk,
  input  logic                 pix_rst_n,
  input  logic                 met_clk,
  input  logic                 met_rst_n,

  // pixel in, west edge
  input  logic                 pix_in_valid,
  input  logic                 pix_in_sos,
  input  logic                 pix_in_eos,
  input  logic [8*LANES-1:0]   pix_in_data,

  // pixel out, east edge
  output logic                 pix_out_valid,
  output logic                 pix_out_sos,
  output logic                 pix_out_eos,
  output logic [8*LANES-1:0]   pix_out_data,

  // metrology stream
  input  logic                 met_tvalid,
  output logic                 met_tready,
  input  logic [31:0]          met_tdata,
  input  logic                 met_tlast,

  // test
  input  logic                 scan_en,
  input  logic                 scan_mode,
  input  logic [7:0]           scan_in,
  output logic [7:0]           scan_out
);

  // chains are stitched in the layout
  assign scan_out = '0;

endmodule

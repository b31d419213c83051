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
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]           scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]           scan_out
);

  // Resets
  logic pix_rst_sync_n;
  logic met_rst_sync_n;
  logic cmd_rst_sync_n;

  reset_sync u_pix_reset_sync (
    .clk       (pix_clk),
    .raw_rst_n (pix_rst_n),
    .scan_mode (scan_mode),
    .rst_n     (pix_rst_sync_n)
  );

  reset_sync u_met_reset_sync (
    .clk       (met_clk),
    .raw_rst_n (met_rst_n),
    .scan_mode (scan_mode),
    .rst_n     (met_rst_sync_n)
  );

  reset_sync u_cmd_reset_sync (
    .clk       (pix_clk),
    .raw_rst_n (met_rst_n),
    .scan_mode (scan_mode),
    .rst_n     (cmd_rst_sync_n)
  );

  // Command path
  logic                           decoded_valid;
  logic                           decoded_ready;
  logic [fdc_pkg::CMD_WIDTH-1:0]  decoded_command;
  logic                           command_valid;
  logic                           command_ready;
  logic [fdc_pkg::CMD_WIDTH-1:0]  command;

  logic                           stripe_start;
  logic signed [15:0]             active_focal;
  logic [15:0]                    active_scale;
  logic [15:0]                    active_row_step;
  logic [1:0]                     active_kernel_bank;
  logic                           active_height_bank;

  logic                           height_write_valid;
  logic                           height_write_bank;
  logic [7:0]                     height_write_address;
  logic [31:0]                    height_write_data;

  logic                           kernel_write_valid;
  logic                           kernel_write_ready;
  logic [7:0]                     kernel_write_address;
  logic [59:0]                    kernel_write_data;

  met_decoder u_met_decoder (
    .clk       (met_clk),
    .rst_n     (met_rst_sync_n),
    .scan_en   (scan_en),
    .s_tvalid  (met_tvalid),
    .s_tready  (met_tready),
    .s_tdata   (met_tdata),
    .s_tlast   (met_tlast),
    .cmd_valid (decoded_valid),
    .cmd_ready (decoded_ready),
    .cmd_data  (decoded_command)
  );

  cdc_fifo u_cdc_fifo (
    .scan_en     (scan_en),
    .write_clk   (met_clk),
    .write_rst_n (met_rst_sync_n),
    .write_valid (decoded_valid),
    .write_ready (decoded_ready),
    .write_data  (decoded_command),
    .read_clk    (pix_clk),
    .read_rst_n  (cmd_rst_sync_n),
    .read_valid  (command_valid),
    .read_ready  (command_ready),
    .read_data   (command)
  );

  cfg u_cfg (
    .clk                  (pix_clk),
    .rst_n                (cmd_rst_sync_n),
    .scan_en              (scan_en),
    .cmd_valid            (command_valid),
    .cmd_ready            (command_ready),
    .cmd_data             (command),
    .stripe_start         (stripe_start),
    .active_focal         (active_focal),
    .active_scale         (active_scale),
    .active_row_step      (active_row_step),
    .active_kernel_bank   (active_kernel_bank),
    .active_height_bank   (active_height_bank),
    .height_write_valid   (height_write_valid),
    .height_write_bank    (height_write_bank),
    .height_write_address (height_write_address),
    .height_write_data    (height_write_data),
    .kernel_write_valid   (kernel_write_valid),
    .kernel_write_ready   (kernel_write_ready),
    .kernel_write_address (kernel_write_address),
    .kernel_write_data    (kernel_write_data)
  );

  // Front end, stages 1 to 3
  logic                          beat_write;
  logic [1:0]                    beat_buffer;
  logic [7:0]                    beat_column;
  logic [8*LANES-1:0]            beat_data;

  logic                          shift;
  logic                          advance;
  logic [7:0]                    event_column;
  logic [2:0]                    event_row;
  logic [1:0]                    event_buffer;
  logic                          flushing;
  logic                          flush_row;
  logic                          out_sos;
  logic                          out_eos;
  logic                          out_west;
  logic                          out_east;
  logic                          kernel_read_next;

  logic [3:0][8*LANES-1:0]       line_data;
  logic [15:0]                   height_upper;
  logic [15:0]                   height_lower;
  logic [LANES-1:0][7:0]         kernel_address_next;

  logic                          preadd_valid;
  logic                          preadd_sos;
  logic                          preadd_eos;
  logic [LANES-1:0][5:0][10:0]   preadd_sums;

  stripe_ctrl #(
    .LANES (LANES)
  ) u_stripe_ctrl (
    .clk              (pix_clk),
    .rst_n            (pix_rst_sync_n),
    .pix_in_valid     (pix_in_valid),
    .pix_in_sos       (pix_in_sos),
    .pix_in_eos       (pix_in_eos),
    .pix_in_data      (pix_in_data),
    .beat_write       (beat_write),
    .beat_buffer      (beat_buffer),
    .beat_column      (beat_column),
    .beat_data        (beat_data),
    .shift            (shift),
    .advance          (advance),
    .event_column     (event_column),
    .event_row        (event_row),
    .event_buffer     (event_buffer),
    .flushing         (flushing),
    .flush_row        (flush_row),
    .out_sos          (out_sos),
    .out_eos          (out_eos),
    .out_west         (out_west),
    .out_east         (out_east),
    .kernel_read_next (kernel_read_next),
    .stripe_start     (stripe_start)
  );

  line_buffer #(
    .LANES (LANES)
  ) u_line_buffer (
    .clk          (pix_clk),
    .rst_n        (pix_rst_sync_n),
    .scan_en      (scan_en),
    .beat_write   (beat_write),
    .beat_buffer  (beat_buffer),
    .beat_column  (beat_column),
    .beat_data    (beat_data),
    .advance      (advance),
    .event_column (event_column),
    .line_data    (line_data)
  );

  window #(
    .LANES (LANES)
  ) u_window (
    .clk              (pix_clk),
    .rst_n            (pix_rst_sync_n),
    .scan_en          (scan_en),
    .beat_write       (beat_write),
    .beat_column      (beat_column),
    .beat_data        (beat_data),
    .line_data        (line_data),
    .shift            (shift),
    .event_row        (event_row),
    .event_buffer     (event_buffer),
    .flushing         (flushing),
    .flush_row        (flush_row),
    .kernel_read_next (kernel_read_next),
    .out_sos          (out_sos),
    .out_eos          (out_eos),
    .out_west         (out_west),
    .out_east         (out_east),
    .preadd_valid     (preadd_valid),
    .preadd_sos       (preadd_sos),
    .preadd_eos       (preadd_eos),
    .preadd_sums      (preadd_sums)
  );

  height_store u_height_store (
    .clk                  (pix_clk),
    .rst_n                (pix_rst_sync_n),
    .cmd_rst_n            (cmd_rst_sync_n),
    .scan_en              (scan_en),
    .height_write_valid   (height_write_valid),
    .height_write_bank    (height_write_bank),
    .height_write_address (height_write_address),
    .height_write_data    (height_write_data),
    .active_height_bank   (active_height_bank),
    .advance              (advance),
    .event_column         (event_column),
    .height_upper         (height_upper),
    .height_lower         (height_lower)
  );

  classifier #(
    .LANES (LANES)
  ) u_classifier (
    .clk                 (pix_clk),
    .rst_n               (pix_rst_sync_n),
    .scan_en             (scan_en),
    .advance             (advance),
    .event_column        (event_column),
    .event_row           (event_row),
    .height_upper        (height_upper),
    .height_lower        (height_lower),
    .active_focal        (active_focal),
    .active_scale        (active_scale),
    .active_row_step     (active_row_step),
    .active_kernel_bank  (active_kernel_bank),
    .kernel_address_next (kernel_address_next)
  );

  // Kernel store and lanes, stages 3 to 8
  logic [LANES-1:0][59:0] kernel_coefficients;
  logic [LANES-1:0][7:0]  lane_pixels;

  kernel_store #(
    .LANES (LANES)
  ) u_kernel_store (
    .clk                  (pix_clk),
    .rst_n                (pix_rst_sync_n),
    .scan_en              (scan_en),
    .kernel_read_next     (kernel_read_next),
    .kernel_address_next  (kernel_address_next),
    .kernel_coefficients  (kernel_coefficients),
    .kernel_write_valid   (kernel_write_valid),
    .kernel_write_ready   (kernel_write_ready),
    .kernel_write_address (kernel_write_address),
    .kernel_write_data    (kernel_write_data)
  );

  for (genvar k = 0; k < LANES; k++) begin : g_lane
    lane u_lane (
      .clk                 (pix_clk),
      .rst_n               (pix_rst_sync_n),
      .scan_en             (scan_en),
      .preadd_valid        (preadd_valid),
      .preadd_sums         (preadd_sums[k]),
      .kernel_coefficients (kernel_coefficients[k]),
      .lane_pixel          (lane_pixels[k])
    );
  end

  // Output register, stage 9
  pixel_out #(
    .LANES (LANES)
  ) u_pixel_out (
    .clk           (pix_clk),
    .rst_n         (pix_rst_sync_n),
    .preadd_valid  (preadd_valid),
    .preadd_sos    (preadd_sos),
    .preadd_eos    (preadd_eos),
    .lane_pixels   (lane_pixels),
    .pix_out_valid (pix_out_valid),
    .pix_out_sos   (pix_out_sos),
    .pix_out_eos   (pix_out_eos),
    .pix_out_data  (pix_out_data)
  );

  // The scan chains, scan_in included, are stitched in the layout
  assign scan_out = '0;

endmodule

// Convolution lane
//
// One lane weights the six symmetric sums of its pixel's window with the six
// coefficients of the pixel's kernel, adds the products and rounds the result
// to an 8-bit pixel. It runs every cycle, and the valid bit of the beat gates
// the clocks of the wide stage registers. The beat's valid and markers travel
// to the east edge beside the lanes, in the output register's unit.
module lane (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // stage 3, from the window
  input  logic             preadd_valid,
  input  logic [5:0][10:0] preadd_sums,

  // stage 4, from the kernel store
  input  logic [59:0]      kernel_coefficients,

  // stage 8
  output logic [7:0]       lane_pixel
);

  // Valid of stages 4 and 5, for the gates of stages 5 and 6
  logic [5:4] valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[4], preadd_valid};
    end
  end

  // Stage 4, transport of the sums to meet the coefficients
  logic             sums_clk;
  logic [5:0][10:0] sums;

  clock_gate u_sums_gate (
    .clk         (clk),
    .enable      (preadd_valid | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (sums_clk)
  );

  always_ff @(posedge sums_clk) begin
    sums <= preadd_sums;
  end

  // Stage 5, six multiplies
  logic                     products_clk;
  logic signed [20:0]       products [6];

  clock_gate u_products_gate (
    .clk         (clk),
    .enable      (valid[4] | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (products_clk)
  );

  for (genvar i = 0; i < 6; i++) begin : g_multiply
    logic signed [11:0] multiplicand;
    logic signed [9:0]  coefficient;

    assign multiplicand = $signed({1'b0, sums[i]});
    assign coefficient = $signed(kernel_coefficients[10*i+9:10*i]);

    always_ff @(posedge products_clk) begin
      products[i] <= multiplicand * coefficient;
    end
  end

  // Stage 6, sum of the six products
  // Bits below the rounding position only matter for their carries, so they
  // are not kept.
  logic               total_clk;
  logic signed [23:7] total;

  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [23:0] product_sum;
  /* verilator lint_on UNUSEDSIGNAL */

  clock_gate u_total_gate (
    .clk         (clk),
    .enable      (valid[5] | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (total_clk)
  );

  assign product_sum = 24'(products[0]) + 24'(products[1]) + 24'(products[2])
                     + 24'(products[3]) + 24'(products[4]) + 24'(products[5]);

  always_ff @(posedge total_clk) begin
    total <= product_sum[23:7];
  end

  // Stage 7, round half up and clamp to 0..255
  // Stages 7 and 8 are only 8 bits wide and follow the gated total, so they
  // run on the free clock.
  logic signed [23:8] rounded;
  logic [7:0]         clamped;
  logic [7:0]         pixel;

  assign rounded = total[23:8] + 16'(total[7]);

  always_comb begin
    if (rounded[23]) begin
      clamped = 8'd0;
    end else if (|rounded[22:16]) begin
      clamped = 8'd255;
    end else begin
      clamped = rounded[15:8];
    end
  end

  always_ff @(posedge clk) begin
    pixel <= clamped;
  end

  // Stage 8, transport to the east
  always_ff @(posedge clk) begin
    lane_pixel <= pixel;
  end

endmodule

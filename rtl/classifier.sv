// Focus class of each lane's pixel, computed eight events ahead.
// The class depends only on the output position and the active set, so the
// classifier runs as eight stages that all load on the events that advance the
// position, and its last stage holds the class of the next output beat. The
// interpolation is split as offset + lane * step, which needs two multiplies
// for the beat and one per lane for the scale.
module classifier #(
  parameter int LANES = 4
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  // completion event
  input  logic                      advance,
  input  logic [7:0]                event_column,
  input  logic [2:0]                event_row,

  // grid point read for the first stage
  input  logic [15:0]               height_upper,
  input  logic [15:0]               height_lower,

  // active set
  input  logic [15:0]               active_focal,
  input  logic [15:0]               active_scale,
  input  logic [15:0]               active_row_step,
  input  logic [1:0]                active_kernel_bank,

  output logic [LANES-1:0][7:0]     kernel_address_next
);

  // The first stage takes the position eight events ahead of the event. Event
  // column c completes output beat c - 1, so the stage takes grid point c, and
  // column 0 completes beat 255 of the row before.
  localparam int STAGES = 8;
  localparam logic [7:0] EAST_COLUMN = 8'(256 - STAGES);
  localparam logic [7:0] WEST_COLUMN = 8'(257 - STAGES);

  // row weight a(r), stepped when the first stage enters a new output row
  logic        [16:0] row_weight;
  logic        [17:0] weight_sum;
  logic        [16:0] weight_step;
  logic        [16:0] weight_next;
  logic               step_row;

  assign step_row = advance && (event_column == WEST_COLUMN);
  assign weight_sum = 18'(row_weight) + 18'(active_row_step);

  // The stepped weight is registered ahead, because the weight steps only
  // once a row and the row step only changes between stripes.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      weight_step <= 17'd0;
    end else if (weight_sum > 18'd65536) begin
      weight_step <= 17'd65536;
    end else begin
      weight_step <= weight_sum[16:0];
    end
  end

  // Rows 0 and 1 of the stripe give no output, so the weight starts there.
  assign weight_next = (event_row <= 3'd1) ? 17'd0 : weight_step;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_weight <= 17'd0;
    end else if (step_row) begin
      row_weight <= weight_next;
    end
  end

  // stage clocks
  logic [STAGES-1:0] stage_clk;

  for (genvar stage = 0; stage < STAGES; stage++) begin : g_stage
    clock_gate u_gate (
      .clk         (clk),
      .enable      (advance || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (stage_clk[stage])
    );
  end

  // 1: grid points c - 1 and c
  logic signed [15:0] upper;
  logic signed [15:0] lower;
  logic signed [15:0] upper_before;
  logic signed [15:0] lower_before;
  logic               grid_east;
  logic        [8:0]  grid_weight;

  always_ff @(posedge stage_clk[0]) begin
    upper_before <= upper;
    lower_before <= lower;
    upper <= height_upper;
    lower <= height_lower;
    grid_east <= (event_column == EAST_COLUMN);
    grid_weight <= step_row ? weight_next[16:8] : row_weight[16:8];
  end

  // 2: differences, with the east edge taking point 255 for both
  logic signed [15:0] east_upper;
  logic signed [15:0] east_lower;
  logic signed [15:0] base;
  logic signed [16:0] spread;
  logic signed [16:0] slope;
  logic signed [17:0] slope_change;
  logic        [8:0]  difference_weight;

  assign east_upper = grid_east ? upper_before : upper;
  assign east_lower = grid_east ? lower_before : lower;

  always_ff @(posedge stage_clk[1]) begin
    base <= upper_before;
    spread <= 17'(lower_before) - 17'(upper_before);
    slope <= 17'(east_upper) - 17'(upper_before);
    slope_change <= 18'(east_lower) - 18'(lower_before) - 18'(east_upper) + 18'(upper_before);
    difference_weight <= grid_weight;
  end

  // 3: products with the row weight
  logic signed [15:0] product_base;
  logic signed [16:0] product_slope;
  logic signed [26:0] spread_product;
  logic signed [26:0] slope_product;

  always_ff @(posedge stage_clk[2]) begin
    product_base <= base;
    product_slope <= slope;
    spread_product <= 27'(spread * signed'({1'b0, difference_weight}));
    slope_product <= 27'(slope_change * signed'({1'b0, difference_weight}));
  end

  // 4: hv + 512 = offset + lane * step, exact in 27 bits
  logic signed [26:0] offset;
  logic signed [26:0] step;

  always_ff @(posedge stage_clk[3]) begin
    offset <= 27'(product_base) * 27'(LANES * 256) + 27'sd512 + spread_product * 27'(LANES);
    step <= (27'(product_slope) <<< 8) + slope_product;
  end

  // 5: height of each lane
  logic [LANES-1:0][16:0] height;

  always_ff @(posedge stage_clk[4]) begin
    for (int lane = 0; lane < LANES; lane++) begin
      height[lane] <= 17'((offset + step * 27'(lane)) >>> 10);
    end
  end

  // 6: defocus, h - focal
  logic [LANES-1:0][16:0] defocus;

  always_ff @(posedge stage_clk[5]) begin
    for (int lane = 0; lane < LANES; lane++) begin
      defocus[lane] <= height[lane] - 17'(signed'(active_focal));
    end
  end

  // 7: d * scale, kept from bit 11 up
  logic signed [32:0]     scale_product [LANES];
  logic [LANES-1:0][21:0] scaled;
  logic [1:0]             scaled_bank;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      scale_product[lane] = signed'(defocus[lane]) * signed'({1'b0, active_scale});
    end
  end

  // The kernel bank is taken with the scale, so that a beat never pairs a
  // class of one set with the bank of another when the set is reset.
  always_ff @(posedge stage_clk[6]) begin
    for (int lane = 0; lane < LANES; lane++) begin
      scaled[lane] <= scale_product[lane][32:11];
    end
    scaled_bank <= active_kernel_bank;
  end

  // 8: clamp((d * scale + 2048) >>> 12, -32, 31), the rounding bit being bit 11
  logic [LANES-1:0][20:0] rounded;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      rounded[lane] = 21'((signed'(scaled[lane]) + 23'sd1) >>> 1);
    end
  end

  logic [LANES-1:0][5:0]  focus_class;
  logic [1:0]             class_bank;

  always_ff @(posedge stage_clk[7]) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (signed'(rounded[lane]) > 21'sd31) begin
        focus_class[lane] <= 6'd31;
      end else if (signed'(rounded[lane]) < -21'sd32) begin
        focus_class[lane] <= 6'd32;
      end else begin
        focus_class[lane] <= rounded[lane][5:0];
      end
    end
    class_bank <= scaled_bank;
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_address
    assign kernel_address_next[lane] = {class_bank, focus_class[lane]};
  end

endmodule

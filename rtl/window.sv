// Five-row window and the symmetric pre-add of each lane.
// On every event the window moves one beat west and takes the event's column
// for each of its rows from the input beat or a line buffer, picked by the
// row's age so that rows above and below the stripe repeat its first and last
// row. The west and east edges are repeated in the pre-add, and the six sums
// of each lane are registered one cycle after the window.
module window #(
  parameter int LANES = 4
) (
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,

  // accepted beat
  input  logic                            beat_write,
  input  logic [7:0]                      beat_column,
  input  logic [8*LANES-1:0]              beat_data,

  // line buffer words of the event's column
  input  logic [3:0][8*LANES-1:0]         line_data,

  // completion event
  input  logic                            shift,
  input  logic [2:0]                      event_row,
  input  logic [1:0]                      event_buffer,
  input  logic                            flushing,
  input  logic                            flush_row,
  input  logic                            kernel_read_next,
  input  logic                            out_sos,
  input  logic                            out_eos,
  input  logic                            out_west,
  input  logic                            out_east,

  // stage 3
  output logic                            preadd_valid,
  output logic                            preadd_sos,
  output logic                            preadd_eos,
  output logic [LANES-1:0][5:0][10:0]     preadd_sums
);

  localparam int COLUMNS = 2 * LANES + 2;

  logic [4:0][COLUMNS-1:0][7:0] pixels;
  logic [4:0][LANES-1:0][7:0]   column_in;
  logic [4:0][2:0]              age;
  logic [4:0][1:0]              buffer;
  logic [4:0]                   from_beat;
  logic                         fill;
  logic [2:0]                   floor_age;

  logic                         window_valid;
  logic                         window_sos;
  logic                         window_eos;
  logic                         window_west;
  logic                         window_east;

  logic [4:0][LANES+3:0][7:0]   taps;
  logic [LANES-1:0][5:0][10:0]  sums;

  // Row j of the window (0 is the top) takes input row q - 2 + j clamped into
  // the stripe, that is the row of age min(4 - j, q), and in the flush no row
  // younger than R - 1, which is age 1 in virtual row R and age 2 in row R + 1.
  assign floor_age = flushing ? (flush_row ? 3'd2 : 3'd1) : 3'd0;

  always_comb begin
    for (int row = 0; row < 5; row++) begin
      age[row] = (event_row < 3'(4 - row)) ? event_row : 3'(4 - row);
      age[row] = (age[row] < floor_age) ? floor_age : age[row];
      buffer[row] = event_buffer - age[row][1:0];
      from_beat[row] = (age[row] == 3'd0);
      column_in[row] = from_beat[row] ? beat_data : line_data[buffer[row]];
    end
  end

  // Beat (q, 0) may arrive after the event of column 0, and then fills in the
  // newest column of the rows that take the input row.
  assign fill = beat_write && (beat_column == 8'd0);

  // window registers
  for (genvar row = 0; row < 5; row++) begin : g_row
    logic                     old_clk;
    logic                     new_clk;
    logic [LANES+1:0][7:0]    older;
    logic [LANES-1:0][7:0]    newer;

    clock_gate u_old_gate (
      .clk         (clk),
      .enable      (shift || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (old_clk)
    );

    clock_gate u_new_gate (
      .clk         (clk),
      .enable      (shift || (fill && from_beat[row]) || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (new_clk)
    );

    always_ff @(posedge old_clk) begin
      older[1:0] <= older[LANES+1:LANES];
      older[LANES+1:2] <= newer;
    end

    always_ff @(posedge new_clk) begin
      newer <= column_in[row];
    end

    assign pixels[row] = {newer, older};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_valid <= 1'b0;
    end else begin
      window_valid <= kernel_read_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_sos <= 1'b0;
      window_eos <= 1'b0;
      window_west <= 1'b0;
      window_east <= 1'b0;
    end else if (shift) begin
      window_sos <= out_sos;
      window_eos <= out_eos;
      window_west <= out_west;
      window_east <= out_east;
    end
  end

  // edge replication
  always_comb begin
    for (int row = 0; row < 5; row++) begin
      for (int column = 0; column < LANES + 4; column++) begin
        if (window_west && (column < 2)) begin
          taps[row][column] = pixels[row][2];
        end else if (window_east && (column > LANES + 1)) begin
          taps[row][column] = pixels[row][LANES+1];
        end else begin
          taps[row][column] = pixels[row][column];
        end
      end
    end
  end

  // symmetric sums, centre at taps[2][lane + 2]
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      sums[lane][0] = 11'(taps[2][lane+2]);
      sums[lane][1] = 11'(taps[2][lane+1]) + 11'(taps[2][lane+3])
                    + 11'(taps[1][lane+2]) + 11'(taps[3][lane+2]);
      sums[lane][2] = 11'(taps[1][lane+1]) + 11'(taps[1][lane+3])
                    + 11'(taps[3][lane+1]) + 11'(taps[3][lane+3]);
      sums[lane][3] = 11'(taps[2][lane]) + 11'(taps[2][lane+4])
                    + 11'(taps[0][lane+2]) + 11'(taps[4][lane+2]);
      sums[lane][4] = 11'(taps[1][lane]) + 11'(taps[1][lane+4])
                    + 11'(taps[3][lane]) + 11'(taps[3][lane+4])
                    + 11'(taps[0][lane+1]) + 11'(taps[0][lane+3])
                    + 11'(taps[4][lane+1]) + 11'(taps[4][lane+3]);
      sums[lane][5] = 11'(taps[0][lane]) + 11'(taps[0][lane+4])
                    + 11'(taps[4][lane]) + 11'(taps[4][lane+4]);
    end
  end

  // pre-add register
  logic sum_clk;

  clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (window_valid || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  // Only the bits that a sum can reach are registered: 8 for one pixel, 10
  // for four and 11 for eight.
  logic [LANES-1:0][7:0]       center;
  logic [LANES-1:0][3:0][9:0]  sum_of_four;
  logic [LANES-1:0][10:0]      sum_of_eight;

  always_ff @(posedge sum_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      center[lane] <= sums[lane][0][7:0];
      sum_of_four[lane][0] <= sums[lane][1][9:0];
      sum_of_four[lane][1] <= sums[lane][2][9:0];
      sum_of_four[lane][2] <= sums[lane][3][9:0];
      sum_of_four[lane][3] <= sums[lane][5][9:0];
      sum_of_eight[lane] <= sums[lane][4];
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_sums
    assign preadd_sums[lane][0] = 11'(center[lane]);
    assign preadd_sums[lane][1] = 11'(sum_of_four[lane][0]);
    assign preadd_sums[lane][2] = 11'(sum_of_four[lane][1]);
    assign preadd_sums[lane][3] = 11'(sum_of_four[lane][2]);
    assign preadd_sums[lane][4] = sum_of_eight[lane];
    assign preadd_sums[lane][5] = 11'(sum_of_four[lane][3]);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      preadd_valid <= 1'b0;
      preadd_sos <= 1'b0;
      preadd_eos <= 1'b0;
    end else begin
      preadd_valid <= window_valid;
      preadd_sos <= window_valid && window_sos;
      preadd_eos <= window_valid && window_eos;
    end
  end

endmodule

// Four rows of pixels in two-port SRAMs, read three events ahead.
// Row q is written into SRAM q mod 4 as its beats arrive. Each event that
// advances the position reads all four SRAMs at the column three events
// ahead, and the words land in one of three capture slots at the macros, so
// the window finds the column it needs however the events are spaced. The
// oldest row is read there before the new row overwrites it.
module line_buffer #(
  parameter int LANES = 4
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  // accepted beat
  input  logic                          beat_write,
  input  logic [1:0]                    beat_buffer,
  input  logic [7:0]                    beat_column,
  input  logic [8*LANES-1:0]            beat_data,

  // completion event
  input  logic                          advance,
  input  logic [7:0]                    event_column,

  // words of the event's column, one per SRAM
  output logic [3:0][8*LANES-1:0]       line_data
);

  localparam int WIDTH = 8 * LANES;
  localparam int SLOTS = 3;
  localparam logic [7:0] READ_AHEAD = 8'd3;

  logic [3:0]       write_enable;
  logic [7:0]       write_address;
  logic [WIDTH-1:0] write_data;
  logic [3:0]       read_enable;
  logic [7:0]       read_address;
  logic [3:0][31:0] read_data;

  logic [1:0]       slot;
  logic [1:0]       read_slot;
  logic [1:0]       capture_slot;
  logic             capture_valid;

  logic [SLOTS-1:0][3:0][WIDTH-1:0] slot_data;

  // write port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_enable <= 4'd0;
    end else begin
      for (int index = 0; index < 4; index++) begin
        write_enable[index] <= beat_write && (beat_buffer == 2'(index));
      end
    end
  end

  always_ff @(posedge clk) begin
    write_address <= beat_column;
    write_data <= beat_data;
  end

  // read port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_enable <= 4'd0;
    end else begin
      read_enable <= {4{advance}};
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      read_address <= event_column + READ_AHEAD;
    end
  end

  // slot pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot <= 2'd0;
      read_slot <= 2'd0;
      capture_slot <= 2'd0;
      capture_valid <= 1'b0;
    end else begin
      if (advance) begin
        slot <= (slot == 2'(SLOTS - 1)) ? 2'd0 : slot + 2'd1;
      end
      read_slot <= slot;
      capture_slot <= read_slot;
      capture_valid <= read_enable[0];
    end
  end

  // macros and capture slots
  for (genvar buffer = 0; buffer < 4; buffer++) begin : g_buffer
    sram_2p_256x32 u_sram (
      .clk           (clk),
      .write_enable  (write_enable[buffer]),
      .write_address (write_address),
      .write_data    (32'(write_data)),
      .read_enable   (read_enable[buffer]),
      .read_address  (read_address),
      .read_data     (read_data[buffer])
    );

    for (genvar index = 0; index < SLOTS; index++) begin : g_slot
      logic             slot_clk;
      logic [WIDTH-1:0] captured;

      clock_gate u_gate (
        .clk         (clk),
        .enable      ((capture_valid && (capture_slot == 2'(index))) || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (slot_clk)
      );

      always_ff @(posedge slot_clk) begin
        captured <= read_data[buffer][WIDTH-1:0];
      end

      assign slot_data[index][buffer] = captured;
    end
  end

  always_comb begin
    case (slot)
      2'd1:    line_data = slot_data[1];
      2'd2:    line_data = slot_data[2];
      default: line_data = slot_data[0];
    endcase
  end

endmodule

// Height tiles in two banks of an upper and a lower 256x16 SRAM.
// The classifier's bank is read one grid point per event, eleven events ahead,
// into three capture slots at the macros as in the line buffer. Tile words from
// the command path go to the other bank in the cycle after their request.
module height_store (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cmd_rst_n,
  input  logic        scan_en,

  // tile writes, always to the inactive bank
  input  logic        height_write_valid,
  input  logic        height_write_bank,
  input  logic [7:0]  height_write_address,
  input  logic [31:0] height_write_data,
  input  logic        active_height_bank,

  // completion event
  input  logic        advance,
  input  logic [7:0]  event_column,

  // grid point of the classifier's first stage
  output logic [15:0] height_upper,
  output logic [15:0] height_lower
);

  // The classifier's first stage takes the point for the event eight events
  // ahead, and the slots add three.
  localparam logic [7:0] READ_AHEAD = 8'd11;
  localparam int SLOTS = 3;

  logic             read_request;
  logic [7:0]       read_address;

  logic [1:0]       slot;
  logic [1:0]       read_slot;
  logic             read_bank;
  logic             read_pulse;
  logic [1:0]       capture_slot;
  logic             capture_bank;
  logic             capture_valid;

  logic [SLOTS-1:0]                 slot_bank;
  logic [SLOTS-1:0][1:0][15:0]      slot_upper;
  logic [SLOTS-1:0][1:0][15:0]      slot_lower;

  // Reads stop while the pixel side is in reset. The SRAM input flops take
  // the command path's reset, so that tiles are still written during a pixel
  // reset.
  assign read_request = advance && rst_n;
  assign read_address = event_column + READ_AHEAD;

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic        write_hit;
    logic        read_hit;
    logic [1:0]  enable;
    logic [1:0]  write;
    logic [1:0][7:0]  address;
    logic [1:0][15:0] write_data;
    logic [1:0][15:0] read_data;

    assign write_hit = height_write_valid && (height_write_bank == 1'(bank));
    assign read_hit = read_request && (active_height_bank == 1'(bank));

    // SRAM input flops, index 0 upper and 1 lower
    always_ff @(posedge clk) begin
      if (!cmd_rst_n) begin
        enable <= 2'd0;
        write <= 2'd0;
      end else begin
        enable <= {2{write_hit || read_hit}};
        write <= {2{write_hit}};
      end
    end

    always_ff @(posedge clk) begin
      address[0] <= write_hit ? height_write_address : read_address;
      address[1] <= write_hit ? height_write_address : read_address;
      write_data[0] <= height_write_data[15:0];
      write_data[1] <= height_write_data[31:16];
    end

    sram_1p_256x16 u_upper (
      .clk        (clk),
      .enable     (enable[0]),
      .write      (write[0]),
      .address    (address[0]),
      .write_data (write_data[0]),
      .read_data  (read_data[0])
    );

    sram_1p_256x16 u_lower (
      .clk        (clk),
      .enable     (enable[1]),
      .write      (write[1]),
      .address    (address[1]),
      .write_data (write_data[1]),
      .read_data  (read_data[1])
    );

    // capture slots
    for (genvar index = 0; index < SLOTS; index++) begin : g_slot
      logic        slot_clk;
      logic [15:0] captured_upper;
      logic [15:0] captured_lower;

      clock_gate u_gate (
        .clk         (clk),
        .enable      ((capture_valid && (capture_slot == 2'(index))) || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (slot_clk)
      );

      always_ff @(posedge slot_clk) begin
        captured_upper <= read_data[0];
        captured_lower <= read_data[1];
      end

      assign slot_upper[index][bank] = captured_upper;
      assign slot_lower[index][bank] = captured_lower;
    end
  end

  // slot pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot <= 2'd0;
      read_slot <= 2'd0;
      read_bank <= 1'b0;
      read_pulse <= 1'b0;
      capture_slot <= 2'd0;
      capture_bank <= 1'b0;
      capture_valid <= 1'b0;
      slot_bank <= '0;
    end else begin
      if (advance) begin
        slot <= (slot == 2'(SLOTS - 1)) ? 2'd0 : slot + 2'd1;
      end
      read_slot <= slot;
      read_bank <= active_height_bank;
      read_pulse <= advance;
      capture_slot <= read_slot;
      capture_bank <= read_bank;
      capture_valid <= read_pulse;
      if (capture_valid) begin
        slot_bank[capture_slot] <= capture_bank;
      end
    end
  end

  // slot and bank of the event
  logic              current_bank;
  logic [1:0][15:0]  current_upper;
  logic [1:0][15:0]  current_lower;

  always_comb begin
    case (slot)
      2'd1: begin
        current_bank = slot_bank[1];
        current_upper = slot_upper[1];
        current_lower = slot_lower[1];
      end
      2'd2: begin
        current_bank = slot_bank[2];
        current_upper = slot_upper[2];
        current_lower = slot_lower[2];
      end
      default: begin
        current_bank = slot_bank[0];
        current_upper = slot_upper[0];
        current_lower = slot_lower[0];
      end
    endcase
  end

  assign height_upper = current_upper[current_bank];
  assign height_lower = current_lower[current_bank];

endmodule

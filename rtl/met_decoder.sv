// Metrology packet decoder
//
// The first word of every packet is decoded into a command kind, a start
// address and the number of payload words to use, which is the smaller of
// the header's length and the type's capacity. Each used payload word then
// becomes one command for the FIFO, except that kernel words are paired and
// the pair becomes one command. We accept a word only while the FIFO can take
// a command, whether or not that word needs one, so met_tready is the FIFO's
// ready and is low while the FIFO is full or in reset.
module met_decoder
  import fdc_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // metrology stream
  input  logic                 s_tvalid,
  output logic                 s_tready,
  input  logic [31:0]          s_tdata,
  input  logic                 s_tlast,

  // commands to the FIFO
  output logic                 cmd_valid,
  input  logic                 cmd_ready,
  output logic [CMD_WIDTH-1:0] cmd_data
);

  logic        in_packet;
  logic [2:0]  kind;
  logic [9:0]  words_left;
  logic [7:0]  address;
  logic        kernel_high;
  logic [31:0] kernel_low;

  logic        accept;
  logic        used;
  logic        is_kernel;
  logic        low_load;
  logic        low_clk;
  logic [7:0]  header_type;
  logic [15:0] header_length;
  logic [9:0]  header_words;
  command_t    command;

  assign s_tready = cmd_ready;
  assign accept = s_tvalid && cmd_ready;
  assign used = in_packet && (words_left != 10'd0);
  assign is_kernel = kind == CMD_KERNEL;

  // header fields
  assign header_type = s_tdata[31:24];
  assign header_length = s_tdata[15:0];

  always_comb begin
    case (header_type)
      PACKET_FOCAL,
      PACKET_SCALE,
      PACKET_BANK: header_words = {9'd0, header_length != 16'd0};
      PACKET_KERNEL: header_words = (header_length >= 16'(KERNEL_WORDS)) ? 10'(KERNEL_WORDS) : header_length[9:0];
      PACKET_TILE: header_words = (header_length >= 16'(TILE_WORDS)) ? 10'(TILE_WORDS) : {2'd0, header_length[7:0]};
      default: header_words = 10'd0;
    endcase
  end

  // packet state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_packet <= 1'b0;
      kind <= 3'd0;
      words_left <= 10'd0;
      address <= 8'd0;
      kernel_high <= 1'b0;
    end else if (accept) begin
      in_packet <= !s_tlast;
      if (!in_packet) begin
        kind <= header_type[2:0];
        words_left <= header_words;
        address <= (header_type == PACKET_KERNEL) ? s_tdata[23:16] : 8'd0;
        kernel_high <= 1'b0;
      end else if (used) begin
        words_left <= words_left - 10'd1;
        if (is_kernel) begin
          kernel_high <= !kernel_high;
        end
        if (!is_kernel || kernel_high) begin
          address <= address + 8'd1;
        end
      end
    end
  end

  // first word of a kernel pair
  assign low_load = accept && used && is_kernel && !kernel_high;

  clock_gate u_low_gate (
    .clk         (clk),
    .enable      (low_load),
    .test_enable (scan_en),
    .gated_clk   (low_clk)
  );

  always_ff @(posedge low_clk) begin
    kernel_low <= s_tdata;
  end

  // command out
  assign cmd_valid = s_tvalid && used && (!is_kernel || kernel_high);

  assign command.kind = kind;
  assign command.last = (kind == CMD_HEIGHT) && (address == 8'hff);
  assign command.address = address;
  assign command.data = {s_tdata[27:0], is_kernel ? kernel_low : s_tdata};
  assign cmd_data = command;

endmodule

// Pixel input register, stripe state and completion events.
// Every output beat is completed by one event, and the front end moves only on
// events. Columns 1 to 255 of a row complete on the arrival of their beat, and
// column 0 completes in the cycle after the last beat of the row before, so a
// row always gives 256 events at fixed positions. The flush after eos makes one
// event per cycle for two virtual rows and the last east-edge beat.
module stripe_ctrl #(
  parameter int LANES = 4
) (
  input  logic                 clk,
  input  logic                 rst_n,

  // west pins
  input  logic                 pix_in_valid,
  input  logic                 pix_in_sos,
  input  logic                 pix_in_eos,
  input  logic [8*LANES-1:0]   pix_in_data,

  // accepted beat
  output logic                 beat_write,
  output logic [1:0]           beat_buffer,
  output logic [7:0]           beat_column,
  output logic [8*LANES-1:0]   beat_data,

  // completion event
  output logic                 shift,
  output logic                 advance,
  output logic [7:0]           event_column,
  output logic [2:0]           event_row,
  output logic [1:0]           event_buffer,
  output logic                 flushing,
  output logic                 flush_row,
  output logic                 out_sos,
  output logic                 out_eos,
  output logic                 out_west,
  output logic                 out_east,

  // to the kernel store, lanes and configuration
  output logic                 kernel_read_next,
  output logic                 stripe_start
);

  typedef enum logic [1:0] {
    IDLE   = 2'd0,
    STRIPE = 2'd1,
    FLUSH  = 2'd2
  } state_t;

  logic               in_valid;
  logic               in_sos;
  logic               in_eos;
  logic [8*LANES-1:0] in_data;

  state_t             state;
  logic [1:0]         flush_phase;
  logic [7:0]         column;
  logic [2:0]         row;
  logic [1:0]         buffer;
  logic [7:0]         next_beat;

  logic               last_event;
  logic               start;
  logic               stripe_beat;
  logic               row_end;
  logic               out_valid;

  // input register at the pins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= pix_in_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_sos <= pix_in_sos;
    in_eos <= pix_in_eos;
    in_data <= pix_in_data;
  end

  // beats and events
  assign last_event = (state == FLUSH) && (flush_phase == 2'd2);
  assign start = in_valid && in_sos && ((state == IDLE) || last_event);
  assign stripe_beat = in_valid && (state == STRIPE);
  assign beat_write = start || stripe_beat;
  assign beat_buffer = start ? 2'd0 : buffer;
  assign beat_column = next_beat;
  assign beat_data = in_data;

  always_comb begin
    case (state)
      IDLE:    shift = start;
      STRIPE:  shift = (column == 8'd0) || (stripe_beat && (next_beat != 8'd0));
      FLUSH:   shift = 1'b1;
      default: shift = 1'b0;
    endcase
  end

  // The last flush event keeps the position at column 0 unless a new stripe
  // starts with it, so that the next sos beat finds column 0 prefetched.
  assign advance = shift && !(last_event && !start);
  assign row_end = advance && (column == 8'd255);

  assign event_column = column;
  assign event_row = row;
  assign event_buffer = buffer;
  assign flushing = (state == FLUSH);
  assign flush_row = flush_phase[0];

  // output beat completed by this event
  assign out_valid = (state != IDLE) && (((row >= 3'd2) && (column != 8'd0)) || ((row >= 3'd3) && (column == 8'd0)));
  assign out_sos = (row == 3'd2) && (column == 8'd1);
  assign out_eos = last_event;
  assign out_west = (column == 8'd1);
  assign out_east = (column == 8'd0);
  assign kernel_read_next = shift && out_valid;

  // The pipeline behind is reset on the same edge, but cfg is not.
  assign stripe_start = start && rst_n;

  // stripe state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      flush_phase <= 2'd0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= STRIPE;
          end
        end
        STRIPE: begin
          if (stripe_beat && in_eos && (next_beat == 8'd255)) begin
            state <= FLUSH;
            flush_phase <= 2'd0;
          end
        end
        FLUSH: begin
          if (last_event) begin
            state <= start ? STRIPE : IDLE;
          end else if (row_end) begin
            flush_phase <= flush_phase + 2'd1;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // position of the next event
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      column <= 8'd0;
      row <= 3'd0;
      buffer <= 2'd0;
    end else begin
      if (advance) begin
        column <= column + 8'd1;
      end
      if (start || last_event) begin
        row <= 3'd0;
        buffer <= 2'd0;
      end else if (row_end) begin
        row <= (row == 3'd4) ? row : row + 3'd1;
        buffer <= buffer + 2'd1;
      end
    end
  end

  // column of the next beat
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_beat <= 8'd0;
    end else if (beat_write) begin
      next_beat <= next_beat + 8'd1;
    end
  end

endmodule

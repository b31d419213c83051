// Four-state reset of fdc from an unknown start, then a little traffic
`ifdef ACTIVE_CEILING_NETLIST
`define ACTIVE_CEILING
`elsif ACTIVE_CEILING_RTL
`define ACTIVE_CEILING
`endif

module reset_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam real PIX_PERIOD_NS = 7.142;
  localparam real MET_PERIOD_NS = 16.0;
  localparam real MET_PHASE_NS = 3.3;
  localparam int ROWS = 2;
  localparam int BEATS_PER_ROW = 256;
  localparam int STRIPES = 2;
  localparam int FLUSH_CYCLES = 513;
  localparam real TIMEOUT_NS = 80000.0;

  // packet types
  localparam logic [7:0] FOCAL = 8'h01;
  localparam logic [7:0] SCALE = 8'h02;
  localparam logic [7:0] BANK = 8'h03;
  localparam logic [7:0] KERNEL = 8'h04;
  localparam logic [7:0] TILE = 8'h05;

  // Minimum reset lengths of the interface, 8 cycles of each clock
  real pix_reset_ns = 57.0;
  real met_reset_ns = 128.0;

  logic        pix_clk = 1'b0;
  logic        met_clk = 1'b0;
  logic        pix_rst_n = 1'b0;
  logic        met_rst_n = 1'b0;
  logic        pix_in_valid = 1'b0;
  logic        pix_in_sos = 1'b0;
  logic        pix_in_eos = 1'b0;
  logic [31:0] pix_in_data = 'x;
  logic        pix_out_valid;
  logic        pix_out_sos;
  logic        pix_out_eos;
  logic [31:0] pix_out_data;
  logic        met_tvalid = 1'b0;
  logic        met_tready;
  logic [31:0] met_tdata = 'x;
  logic        met_tlast = 1'bx;
  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  fdc dut (.*);

  initial forever #(PIX_PERIOD_NS / 2.0) pix_clk = ~pix_clk;
  initial begin
    #(MET_PHASE_NS);
    forever #(MET_PERIOD_NS / 2.0) met_clk = ~met_clk;
  end

  longint unsigned random_state = 64'h2545_f491_4f6c_dd1d;

  function automatic logic [31:0] random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[63:32];
  endfunction

  // Findings
  int unknown_controls = 0;
  int unknown_data = 0;
  int reported = 0;
  bit pix_released = 0;
  bit met_released = 0;

  function automatic void report(string text);
    if (reported < 10) $display("reset: %0.1f ns: %s", $realtime, text);
    reported++;
  endfunction

  // Resets together from time 0, each released after its own length
  initial begin
    if ($value$plusargs("pix_reset_ns=%f", pix_reset_ns)) $display("reset: pix_rst_n held %0.1f ns", pix_reset_ns);
    if ($value$plusargs("met_reset_ns=%f", met_reset_ns)) $display("reset: met_rst_n held %0.1f ns", met_reset_ns);
    fork
      begin
        #(pix_reset_ns) pix_rst_n = 1'b1;
        pix_released = 1;
      end
      begin
        #(met_reset_ns) met_rst_n = 1'b1;
        met_released = 1;
      end
    join
  end

  // Outputs, checked mid-cycle once each reset has been released
  always @(negedge pix_clk) begin
    if (pix_released) begin
      if ($isunknown({pix_out_valid, pix_out_sos, pix_out_eos})) begin
        unknown_controls++;
        report($sformatf("pix_out_valid %b, pix_out_sos %b, pix_out_eos %b", pix_out_valid, pix_out_sos, pix_out_eos));
      end else if (pix_out_valid && $isunknown(pix_out_data)) begin
        unknown_data++;
        report($sformatf("pix_out_data %h on a valid beat", pix_out_data));
      end
    end
  end

  always @(negedge met_clk) begin
    if (met_released && $isunknown(met_tready)) begin
      unknown_controls++;
      report($sformatf("met_tready %b", met_tready));
    end
  end

  // The active ceiling, where the design has one, must be known once the
  // metrology reset has reached the pixel side (three pix_clk edges)
  int unknown_ceilings = 0;
`ifdef ACTIVE_CEILING_NETLIST
  wire [7:0] active_ceiling = {dut.\u_cfg.active_ceiling[7] , dut.\u_cfg.active_ceiling[6] , dut.\u_cfg.active_ceiling[5] ,
                               dut.\u_cfg.active_ceiling[4] , dut.\u_cfg.active_ceiling[3] , dut.\u_cfg.active_ceiling[2] ,
                               dut.\u_cfg.active_ceiling[1] , dut.\u_cfg.active_ceiling[0] };
`elsif ACTIVE_CEILING_RTL
  wire [7:0] active_ceiling = dut.u_cfg.active_ceiling;
`endif
`ifdef ACTIVE_CEILING
  int met_released_edges = 0;
  always @(negedge pix_clk) begin
    if (met_released) begin
      if (met_released_edges >= 3 && $isunknown(active_ceiling)) begin
        unknown_ceilings++;
        report($sformatf("active ceiling %b", active_ceiling));
      end
      met_released_edges++;
    end
  end
`endif

  // Output beats and markers, so that a run without traffic cannot pass
  int output_beats = 0;
  int output_starts = 0;
  int output_ends = 0;

  always @(negedge pix_clk) begin
    if (pix_released && pix_out_valid === 1'b1) begin
      output_beats++;
      if (pix_out_sos === 1'b1) output_starts++;
      if (pix_out_eos === 1'b1) output_ends++;
    end
  end

  // Metrology stream. Inputs change at the falling edge; a word moves at a
  // rising edge where met_tready, sampled at the falling edge before, is high.
  task automatic send_word(logic [31:0] word, logic last);
    logic ready;
    @(negedge met_clk);
    met_tvalid = 1'b1;
    met_tdata = word;
    met_tlast = last;
    do begin
      ready = met_tready;
      @(negedge met_clk);
    end while (ready !== 1'b1);
    met_tvalid = 1'b0;
    met_tdata = 'x;
    met_tlast = 1'bx;
  endtask

  task automatic send_packet(logic [7:0] kind, logic [7:0] address, logic [31:0] payload []);
    send_word({kind, address, 16'(payload.size())}, payload.size() == 0);
    foreach (payload[i]) send_word(payload[i], i == payload.size() - 1);
  endtask

  // 64 kernels of one bank, centre weight near 256 and small random rings
  task automatic send_kernels(logic [1:0] bank);
    logic [31:0] payload [] = new[128];
    for (int index = 0; index < 64; index++) begin
      logic [59:0] kernel;
      kernel[9:0] = 10'd192 + 10'(random_word() % 64);
      for (int ring = 1; ring < 6; ring++) kernel[10*ring +: 10] = 10'(random_word() % 16);
      payload[2 * index] = kernel[31:0];
      payload[2 * index + 1] = {4'd0, kernel[59:32]};
    end
    send_packet(KERNEL, {bank, 6'd0}, payload);
  endtask

  task automatic send_set(logic [1:0] bank);
    logic [31:0] single [] = new[1];
    logic [31:0] tile [] = new[256];
    single[0] = {16'd0, 16'(random_word())};
    send_packet(FOCAL, 8'd0, single);
    single[0] = {16'd9000, 16'd300};
    send_packet(SCALE, 8'd0, single);
    single[0] = {30'd0, bank};
    send_packet(BANK, 8'd0, single);
    foreach (tile[i]) tile[i] = random_word();
    send_packet(TILE, 8'd0, tile);
  endtask

  event set_sent [STRIPES];

  initial begin
    wait (met_released);
    repeat (3) @(negedge met_clk);
    for (int stripe = 0; stripe < STRIPES; stripe++) begin
      send_kernels(2'(stripe));
      send_set(2'(stripe));
      -> set_sent[stripe];
      $display("reset: %0.1f ns: stripe set %0d sent", $realtime, stripe);
      if (stripe + 1 < STRIPES) @(posedge pix_in_sos);
    end
  end

  // Pixel stream, each stripe once its set has had time to land
  initial begin
    wait (pix_released);
    for (int stripe = 0; stripe < STRIPES; stripe++) begin
      wait (set_sent[stripe].triggered);
      repeat (300) @(negedge pix_clk);
      for (int beat = 0; beat < ROWS * BEATS_PER_ROW; beat++) begin
        pix_in_valid = 1'b1;
        pix_in_sos = (beat == 0);
        pix_in_eos = (beat == ROWS * BEATS_PER_ROW - 1);
        pix_in_data = random_word();
        @(negedge pix_clk);
      end
      pix_in_valid = 1'b0;
      pix_in_sos = 1'b0;
      pix_in_eos = 1'b0;
      pix_in_data = 'x;
      repeat (FLUSH_CYCLES + 20) @(negedge pix_clk);
    end
    repeat (20) @(negedge pix_clk);
    finish_run();
  end

  initial begin
    #(TIMEOUT_NS);
    finish_run(1);
  end

  function automatic void finish_run(bit timed_out = 0);
    int expected_beats = STRIPES * ROWS * BEATS_PER_ROW;
    $display("reset: %0d output beats, %0d starts, %0d ends, %0d unknown controls, %0d unknown data on valid beats",
             output_beats, output_starts, output_ends, unknown_controls, unknown_data);
`ifdef ACTIVE_CEILING
    $display("reset: %0d cycles with an unknown active ceiling bit", unknown_ceilings);
`endif
    if (unknown_controls != 0 || unknown_data != 0) $fatal(1, "reset: FAIL, unknown outputs after reset");
    if (unknown_ceilings != 0) $fatal(1, "reset: FAIL, unknown active ceiling after reset");
    if (timed_out) $fatal(1, "reset: FAIL, traffic not finished after %0.0f ns", TIMEOUT_NS);
    if (output_beats != expected_beats || output_starts != STRIPES || output_ends != STRIPES)
      $fatal(1, "reset: FAIL, %0d beats, %0d starts and %0d ends where %0d, %0d and %0d were sent",
             output_beats, output_starts, output_ends, expected_beats, STRIPES, STRIPES);
    $display("reset: PASS, resets of %0.1f and %0.1f ns from an unknown start", pix_reset_ns, met_reset_ns);
    $finish;
  endfunction

endmodule

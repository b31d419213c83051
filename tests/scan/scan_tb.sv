// Scan shift through every chain of a netlist of fdc
module scan_tb;
  timeunit 1ns;
  timeprecision 1ps;

  `include "chains.svh"

  localparam real SHIFT_PERIOD_NS = 20.0;

  // Cycle plan: random fill with the synchronizer flops held at zero for a
  // window once every chain is full, then a walking one and a walking zero
  localparam int HOLD_WINDOW = 64;
  localparam int HOLD_START = LONGEST_CHAIN + 1;
  localparam int HOLD_END = HOLD_START + HOLD_WINDOW;
  localparam int WALK_ONE = HOLD_END + LONGEST_CHAIN;
  localparam int WALK_ZERO = WALK_ONE + 2 * LONGEST_CHAIN + 2;
  localparam int CYCLES = WALK_ZERO + 2 * LONGEST_CHAIN + 2;

  logic        pix_clk = 1'b0;
  logic        met_clk = 1'b0;
  logic        pix_rst_n = 1'b1;
  logic        met_rst_n = 1'b1;
  logic        pix_in_valid = 1'b0;
  logic        pix_in_sos = 1'b0;
  logic        pix_in_eos = 1'b0;
  logic [31:0] pix_in_data = '0;
  logic        pix_out_valid;
  logic        pix_out_sos;
  logic        pix_out_eos;
  logic [31:0] pix_out_data;
  logic        met_tvalid = 1'b0;
  logic        met_tready;
  logic [31:0] met_tdata = '0;
  logic        met_tlast = 1'b0;
  logic        scan_en = 1'b1;
  logic        scan_mode = 1'b1;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  fdc dut (.*);

  // Both clocks from the tester, in phase
  always #(SHIFT_PERIOD_NS / 2.0) pix_clk = ~pix_clk;
  always #(SHIFT_PERIOD_NS / 2.0) met_clk = ~met_clk;

  longint unsigned random_state = 64'h9e37_79b9_7f4a_7c15;

  function automatic bit random_bit();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[40];
  endfunction

  // Stream of one chain: bit s enters the chain at edge s and leaves it
  // CHAIN_LENGTH edges later
  bit stream [CHAIN_COUNT][CYCLES];

  function automatic void plan_streams();
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        if (cycle < HOLD_END) stream[chain][cycle] = random_bit();
        else if (cycle < WALK_ONE + LONGEST_CHAIN + 1) stream[chain][cycle] = (cycle == WALK_ONE);
        else stream[chain][cycle] = (cycle != WALK_ZERO) && (cycle < WALK_ZERO + LONGEST_CHAIN + 1);
      end
    end

    // A flop at position p holds the bit that entered p edges earlier, so
    // the window is moved back by p for each synchronizer flop
    for (int hold = 0; hold < HOLD_COUNT; hold++) begin
      for (int cycle = HOLD_START; cycle < HOLD_END; cycle++) begin
        stream[HOLD_CHAIN[hold]][cycle - HOLD_POSITION[hold]] = HOLD_INVERTS[hold];
      end
    end
  endfunction

  int mismatches [CHAIN_COUNT];
  int checked [CHAIN_COUNT];
  int capture_unknowns = 0;
  int seeded_unknowns = 0;
  int seeded_flops = 0;
  int reported = 0;

  initial begin
    string seed_text;
    int failed_chains;
    if ($value$plusargs("seed=%s", seed_text)) random_state ^= 64'(seed_text.atoi()) << 20;
    failed_chains = 0;
    plan_streams();

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAIN_COUNT; chain++) scan_in[chain] = stream[chain][cycle];
      #(SHIFT_PERIOD_NS / 4.0);

      // scan_out after `cycle` edges
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        logic expected;
        if (cycle < CHAIN_LENGTH[chain]) continue;
        expected = stream[chain][cycle - CHAIN_LENGTH[chain]] ^ CHAIN_INVERTS[chain];
        checked[chain]++;
        if (scan_out[chain] !== expected) begin
          mismatches[chain]++;
          if (reported < 10) begin
            $display("scan: chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain], expected);
            reported++;
          end
        end
      end
      #(SHIFT_PERIOD_NS * 3.0 / 4.0);
    end

    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      $display("scan: chain %0d, %0d flops, %0d bits checked, %0d wrong", chain, CHAIN_LENGTH[chain], checked[chain], mismatches[chain]);
      if (mismatches[chain] != 0 || checked[chain] == 0) failed_chains++;
    end

    capture();

    if (failed_chains != 0) $fatal(1, "scan: FAIL, %0d of %0d chains shift wrong", failed_chains, CHAIN_COUNT);
    if (seeded_unknowns != seeded_flops) $fatal(1, "scan: FAIL, the unknowns did not reach the synchronizer flops");
    if (capture_unknowns != 0) $fatal(1, "scan: FAIL, the synchronizer flops reach the logic in scan mode");
    $display("scan: PASS, %0d chains, synchronizer flops held at 0 for %0d shift cycles and unknown in capture", CHAIN_COUNT, HOLD_WINDOW);
    $finish;
  end

  // Capture with every synchronizer flop unknown. In scan mode the bypass
  // must keep its contents off the logic, so after one capture edge with the
  // reset pins high only the second stages, which capture the first, may be
  // unknown. The memories are cleared just before the capture edge, because
  // they are written while the unknowns pass down the chains in the load.
  task automatic capture();
    logic load [CHAIN_COUNT][LONGEST_CHAIN];
    bit second [CHAIN_COUNT][LONGEST_CHAIN + 1];
    int unloaded = 0;

    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      for (int step = 0; step < LONGEST_CHAIN; step++) load[chain][step] = random_bit();
    end
    for (int hold = 0; hold < HOLD_COUNT; hold++) begin
      load[HOLD_CHAIN[hold]][LONGEST_CHAIN - HOLD_POSITION[hold]] = 1'bx;
      second[HOLD_CHAIN[hold]][HOLD_POSITION[hold]] = HOLD_SECOND[hold];
      if (HOLD_SECOND[hold]) seeded_flops++;
    end

    for (int step = 0; step < LONGEST_CHAIN; step++) begin
      for (int chain = 0; chain < CHAIN_COUNT; chain++) scan_in[chain] = load[chain][step];
      #(SHIFT_PERIOD_NS);
    end

    clear_memories();
    scan_en = 1'b0;
    scan_in = '0;
    #(SHIFT_PERIOD_NS);
    scan_en = 1'b1;

    // Flop p of a chain of length L reaches scan_out after L - p edges
    for (int step = 0; step < LONGEST_CHAIN; step++) begin
      #(SHIFT_PERIOD_NS / 4.0);
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        int position = CHAIN_LENGTH[chain] - step;
        if (position < 1) continue;
        unloaded++;
        if (second[chain][position]) begin
          if (scan_out[chain] === 1'bx) seeded_unknowns++;
        end else if ($isunknown(scan_out[chain])) begin
          capture_unknowns++;
          if (reported < 20) begin
            $display("scan: flop %0d of chain %0d is unknown after capture", position, chain);
            reported++;
          end
        end
      end
      #(SHIFT_PERIOD_NS * 3.0 / 4.0);
    end
    $display("scan: capture, %0d bits unloaded, %0d unknown, %0d of %0d second stages unknown as seeded",
             unloaded, capture_unknowns, seeded_unknowns, seeded_flops);
  endtask

endmodule

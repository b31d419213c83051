// Self-checking top-level testbench of fdc
module fdc_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import fdc_model_pkg::*;

  localparam real MET_PERIOD_NS = 16.0;
  // met_clk starts off the pixel grid, and the two periods have no common multiple in a run
  localparam real MET_PHASE_NS = 3.3;

  // tile shapes
  localparam int TILE_SPREAD = 0;
  localparam int TILE_SMOOTH = 1;
  localparam int TILE_STEEP = 2;
  localparam int TILE_EDGE = 3;
  localparam int TILE_EXTREME = 4;

  // pixel data
  localparam int DATA_RANDOM = 0;
  localparam int DATA_EXTREME = 1;
  localparam int DATA_RAMP = 2;

  real pix_period_ns;
  string test_name;
  int seed;
  longint watchdog_cycles;

  logic                 pix_clk;
  logic                 pix_rst_n;
  logic                 met_clk;
  logic                 met_rst_n;
  logic                 pix_in_valid;
  logic                 pix_in_sos;
  logic                 pix_in_eos;
  logic [8*LANES-1:0]   pix_in_data;
  logic                 pix_out_valid;
  logic                 pix_out_sos;
  logic                 pix_out_eos;
  logic [8*LANES-1:0]   pix_out_data;
  logic                 met_tvalid;
  logic                 met_tready;
  logic [31:0]          met_tdata;
  logic                 met_tlast;
  logic                 scan_en;
  logic                 scan_mode;
  logic [7:0]           scan_in;
  logic [7:0]           scan_out;

  fdc dut (.*);

  fdc_model model;

  // random numbers, independent of the simulator's own
  longint unsigned random_state;

  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[63:32];
  endfunction

  function automatic int random_range(int low, int high);
    int unsigned span = high - low + 1;
    return low + int'(random_word() % span);
  endfunction

  function automatic bit chance(int percent);
    return random_range(0, 99) < percent;
  endfunction

  // clocks

  task automatic start_clocks();
    fork
      forever #(pix_period_ns / 2.0) pix_clk = ~pix_clk;
      begin
        #(MET_PHASE_NS);
        forever #(MET_PERIOD_NS / 2.0) met_clk = ~met_clk;
      end
    join_none
  endtask

  // distance from now to the nearest rising edge of each clock
  function automatic real edge_distance(real first_edge, real period);
    real phase = $realtime - first_edge;
    phase = phase - $floor(phase / period) * period;
    return (phase < period - phase) ? phase : period - phase;
  endfunction

  // monitors

  always @(posedge pix_clk)
    if (model != null)
      model.pixel_edge(pix_in_valid, pix_in_sos, pix_in_eos, pix_in_data,
                       pix_out_valid, pix_out_sos, pix_out_eos, pix_out_data,
                       pix_rst_n, met_rst_n, $realtime);

  bit met_taken;
  longint met_words_taken;

`ifdef FDC_BLANK
  always @(negedge met_rst_n)
    if (model != null) model.met_pin_fall($realtime);
`endif

  always @(posedge met_clk) begin
    if (model != null)
      model.metrology_edge(met_tvalid, met_tready, met_tdata, met_tlast, met_rst_n);
    if (met_tvalid && met_tready) begin
      met_taken = 1;
      met_words_taken++;
    end
  end

  // pixel stream driver

  typedef struct packed {
    logic        mark;
    logic        valid;
    logic        sos;
    logic        eos;
    logic [31:0] data;
  } pixel_beat_t;

  pixel_beat_t pixel_queue[$];
  bit idle_noise;
  int marks_driven;

  function automatic pixel_beat_t idle_beat();
    pixel_beat_t beat = '0;
    if (idle_noise) begin
      beat.sos = chance(10);
      beat.eos = chance(10);
      beat.data = random_word();
    end
    return beat;
  endfunction

  always @(negedge pix_clk) begin
    pixel_beat_t beat;
    if (pixel_queue.size() != 0) beat = pixel_queue.pop_front();
    else beat = idle_beat();
    pix_in_valid = beat.valid;
    pix_in_sos = beat.sos;
    pix_in_eos = beat.eos;
    pix_in_data = beat.data;
    if (beat.mark) marks_driven++;
  end

  function automatic void push_idle(int cycles);
    repeat (cycles) pixel_queue.push_back(idle_beat());
  endfunction

  function automatic void push_beat(bit sos, bit eos, logic [31:0] data, bit mark);
    pixel_beat_t beat;
    beat.mark = mark;
    beat.valid = 1;
    beat.sos = sos;
    beat.eos = eos;
    beat.data = data;
    pixel_queue.push_back(beat);
  endfunction

  function automatic logic [31:0] beat_data(int style, int row, int column);
    logic [31:0] data;
    for (int lane = 0; lane < LANES; lane++) begin
      case (style)
        DATA_EXTREME: data[8*lane +: 8] = chance(50) ? 8'hff : 8'h00;
        DATA_RAMP: data[8*lane +: 8] = 8'(column * LANES + lane + 3 * row);
        default: data[8*lane +: 8] = 8'(random_word());
      endcase
    end
    return data;
  endfunction

  // Stray markers are placed by beat number within the stripe. Gaps inside
  // rows come at random, the gap after each row is fixed or random up to row_gap.
  function automatic void push_stripe(int rows, int gap_percent = 0, int row_gap = 0,
                                      bit random_row_gap = 0, int data_style = DATA_RANDOM,
                                      bit mark = 1, int stray_eos = -1, int stray_sos = -1);
    for (int row = 0; row < rows; row++) begin
      for (int column = 0; column < BEATS; column++) begin
        int number = row * BEATS + column;
        bit first = (number == 0);
        bit last = (row == rows - 1 && column == BEATS - 1);
        if (gap_percent != 0 && !first)
          while (chance(gap_percent)) pixel_queue.push_back(idle_beat());
        push_beat(first || number == stray_sos, last || number == stray_eos,
                  beat_data(data_style, row, column), first && mark);
      end
      if (row < rows - 1) push_idle(random_row_gap ? random_range(0, row_gap) : row_gap);
    end
  endfunction

  task automatic wait_mark(int count);
    while (marks_driven < count) @(posedge pix_clk);
  endtask

  task automatic wait_cycles(int cycles);
    repeat (cycles) @(posedge pix_clk);
  endtask

  // metrology stream driver

  typedef struct packed {
    logic        last;
    logic [31:0] data;
  } met_word_t;

  met_word_t met_queue[$];
  met_word_t met_current;
  bit met_presenting;
  bit met_abort_request;
  int met_gap_percent;

  always @(negedge met_clk) begin
    if (met_taken || met_abort_request) met_presenting = 0;
    met_taken = 0;
    met_abort_request = 0;
    if (!met_presenting && met_queue.size() != 0 && !chance(met_gap_percent)) begin
      met_current = met_queue.pop_front();
      met_presenting = 1;
    end
    met_tvalid = met_presenting;
    met_tdata = met_presenting ? met_current.data : random_word();
    met_tlast = met_presenting ? met_current.last : chance(50);
  end

  // drop the word on offer and everything queued behind it
  function automatic void met_abort();
    met_queue.delete();
    met_abort_request = 1;
  endfunction

  function automatic void push_word(logic [31:0] data, bit last);
    met_word_t word;
    word.last = last;
    word.data = data;
    met_queue.push_back(word);
  endfunction

  function automatic logic [31:0] header(int kind, int address, int length);
    logic [31:0] word;
    word[31:24] = kind[7:0];
    word[23:16] = address[7:0];
    word[15:0] = length[15:0];
    return word;
  endfunction

  function automatic logic [31:0] with_noise(logic [31:0] used, int used_bits);
    logic [31:0] noise = random_word();
    return (noise & ~((32'h1 << used_bits) - 1)) | (used & ((32'h1 << used_bits) - 1));
  endfunction

  function automatic logic [63:0] random_kernel();
    int coefficients[6];
    int sum = 0;
    logic [63:0] word = '0;
    if (chance(6)) begin
      for (int index = 0; index < 6; index++) coefficients[index] = random_range(-512, 511);
    end else begin
      for (int index = 1; index < 6; index++) coefficients[index] = random_range(-24, 24);
      sum = 4 * (coefficients[1] + coefficients[2] + coefficients[3] + coefficients[5]) + 8 * coefficients[4];
      coefficients[0] = int'(clamp(256 - sum + random_range(-48, 48), -512, 511));
    end
    for (int index = 0; index < 6; index++) word[index*10 +: 10] = coefficients[index][9:0];
    return word;
  endfunction

  function automatic logic [63:0] plain_kernel(int center, int neighbour);
    logic [63:0] word = '0;
    word[9:0] = center[9:0];
    word[19:10] = neighbour[9:0];
    return word;
  endfunction

  function automatic void push_kernel_pair(logic [63:0] word, bit last);
    push_word(word[31:0], 0);
    push_word(with_noise({4'b0, word[59:32]}, 28), last);
  endfunction

  function automatic void send_kernels(int address, int count);
    push_word(header(KERNEL, address, 2 * count), 0);
    for (int pair = 0; pair < count; pair++) push_kernel_pair(random_kernel(), pair == count - 1);
  endfunction

  function automatic void send_kernel_word(int address, logic [63:0] word);
    push_word(header(KERNEL, address, 2), 0);
    push_kernel_pair(word, 1);
  endfunction

  function automatic void send_focal(int focal);
    push_word(header(FOCAL, random_word(), 1), 0);
    push_word(with_noise(focal, 16), 1);
  endfunction

  function automatic void send_scale(int scale, int row_step);
    push_word(header(SCALE, random_word(), 1), 0);
    push_word({row_step[15:0], scale[15:0]}, 1);
  endfunction

  function automatic void send_bank(int bank);
    push_word(header(BANK, random_word(), 1), 0);
    push_word(with_noise(bank, 2), 1);
  endfunction

  // tiles

  int tile_upper[BEATS];
  int tile_lower[BEATS];

  function automatic void make_tile(int shape);
    int walk_upper = random_range(-2000, 2000);
    int walk_lower = random_range(-2000, 2000);
    for (int point = 0; point < BEATS; point++) begin
      case (shape)
        TILE_SMOOTH: begin
          walk_upper = int'(clamp(walk_upper + random_range(-250, 250), -4000, 4000));
          walk_lower = int'(clamp(walk_lower + random_range(-250, 250), -4000, 4000));
          tile_upper[point] = walk_upper;
          tile_lower[point] = walk_lower;
        end
        TILE_EDGE: begin
          tile_upper[point] = 0;
          tile_lower[point] = 0;
        end
        TILE_EXTREME: begin
          tile_upper[point] = chance(50) ? -32768 : 32767;
          tile_lower[point] = chance(50) ? -32768 : random_range(-32768, 32767);
        end
        default: begin
          tile_upper[point] = random_range(-3000, 3000);
          tile_lower[point] = random_range(-3000, 3000);
        end
      endcase
    end

    // a steep last interval, and a last point far from the first
    if (shape == TILE_STEEP) begin
      tile_upper[0] = -3000;
      tile_lower[0] = 3000;
      tile_upper[254] = -2000;
      tile_upper[255] = 1000;
      tile_lower[254] = 1500;
      tile_lower[255] = -500;
    end

    // a different class on each of the last beats of a row
    if (shape == TILE_EDGE) begin
      int pattern[10] = '{-20, 13, -7, 25, -30, 5, 17, -12, 9, -26};
      for (int index = 0; index < 10; index++) begin
        tile_upper[246 + index] = pattern[index];
        tile_lower[246 + index] = -pattern[index] / 2 + 3;
      end
    end
  endfunction

  function automatic void send_tile(int words = BEATS, int length = BEATS);
    push_word(header(TILE, random_word(), length), 0);
    for (int index = 0; index < words; index++) begin
      int point = index % BEATS;
      push_word({tile_lower[point][15:0], tile_upper[point][15:0]}, index == words - 1);
    end
  endfunction

  function automatic void send_set(int focal, int scale, int row_step, int bank);
    send_focal(focal);
    send_scale(scale, row_step);
    send_bank(bank);
    send_tile();
  endfunction

  function automatic void send_random_set(int shape, int bank);
    make_tile(shape);
    if (shape == TILE_EXTREME)
      send_set(chance(50) ? -32768 : 32767, 65535, 65535, bank);
    else
      send_set(random_range(-300, 300), random_range(30, 80),
               chance(20) ? 65535 : random_range(0, 40000), bank);
  endfunction

  task automatic wait_met_drained();
    while (met_queue.size() != 0 || met_presenting) @(posedge met_clk);
  endtask

  // every command accepted so far has landed, however slow the crossing
  task automatic wait_settled();
    wait_met_drained();
    while (!model.settled()) @(posedge pix_clk);
    wait_cycles(4);
  endtask

  task automatic wait_quiet();
    while (pixel_queue.size() != 0) @(posedge pix_clk);
    wait_cycles(2);
    while (!model.quiet()) @(posedge pix_clk);
  endtask

  // resets, asserted and released away from both clocks' rising edges

  real pixel_reset_time;
  real met_reset_time;

  task automatic align_to_pixel_clock();
    @(posedge pix_clk);
    #(0.25 * pix_period_ns);
    if (edge_distance(MET_PHASE_NS, MET_PERIOD_NS) < 1.0) #(1.5);
  endtask

  function automatic void start_pixel_reset();
    pix_rst_n = 0;
    pixel_reset_time = $realtime;
    pixel_queue.delete();

    // A start taken in at the edges before the reset acts would still swap the
    // stripe sets, so the first three beats carry none.
    for (int index = 0; index < 64; index++) push_beat(index >= 3 && chance(50), chance(20), random_word(), 0);
  endfunction

  // The two edges after the release still see the reset, so both carry a stripe
  // start that must be ignored. The caller queues the real start right after.
  task automatic end_pixel_reset(int cycles);
    #(pixel_reset_time + cycles * pix_period_ns - $realtime);
    pix_rst_n = 1;
    pixel_queue.delete();
    push_beat(1, 0, random_word(), 0);
    push_beat(1, 0, random_word(), 0);
  endtask

  task automatic pixel_reset(int cycles);
    align_to_pixel_clock();
    start_pixel_reset();
    end_pixel_reset(cycles);
  endtask

  task automatic start_met_reset();
    @(posedge met_clk);
    #(4.0);
    if (edge_distance(pix_period_ns / 2.0, pix_period_ns) < 0.5) #(1.0);
    met_rst_n = 0;
    met_reset_time = $realtime;
    met_abort();
    wait_met_reset_acting();
  endtask

  // Words taken in the first edges after the fall are lost, so a packet for after
  // the reset is queued only once met_tready has gone low.
  task automatic wait_met_reset_acting();
    repeat (3) @(posedge met_clk);
  endtask

  task automatic end_met_reset(real length_ns);
    #(met_reset_time + length_ns - $realtime);
    met_rst_n = 1;
  endtask

  task automatic power_up();
    pix_rst_n = 0;
    met_rst_n = 0;
    wait_cycles(24);
    align_to_pixel_clock();
    pix_rst_n = 1;
    met_rst_n = 1;
    wait_cycles(8);
    model.enable_checks();
  endtask

  // A minimum-length pulse on both resets together. A new set for the bank
  // given goes out while the metrology reset is held, unless the bank is negative.
  task automatic both_resets(int restart_rows, int set_bank);
    align_to_pixel_clock();
    start_pixel_reset();
    met_rst_n = 0;
    met_reset_time = $realtime;
    met_abort();
    fork
      begin
        end_pixel_reset(8);
        if (restart_rows != 0) push_stripe(restart_rows);
      end
      begin
        if (set_bank >= 0) begin
          wait_met_reset_acting();
          send_random_set(TILE_SMOOTH, set_bank);
        end
        end_met_reset(8 * MET_PERIOD_NS);
      end
    join
  endtask

  // tests

  task automatic test_workload();
    int stripe_count = 3;
    stripe_record first;
    real rate;
    watchdog_cycles = 20000;
    met_gap_percent = 10;
    power_up();
    send_kernels(0, 64);
    send_random_set(TILE_SPREAD, 0);
    wait_settled();

    // back to back, the next start in the first cycle after the flush
    for (int stripe = 0; stripe < stripe_count; stripe++) begin
      push_stripe(4);
      if (stripe < stripe_count - 1) push_idle(FLUSH_BEATS);
    end

    // each stripe's set goes out once the stripe has started, kernels first
    for (int stripe = 1; stripe < stripe_count; stripe++) begin
      wait_mark(stripe);
      send_kernels((stripe % 4) * 64, 64);
      send_random_set(TILE_SPREAD, stripe % 4);
    end
    wait_quiet();

    first = model.stripes[0];
    rate = 1000.0 * first.rows * ROW_PIXELS / (first.last_output_ns - first.first_output_ns + pix_period_ns);
    $display("FIGURE mpixel_per_s %0.2f", rate);
  endtask

  task automatic test_random();
    int rows[8] = '{2, 1, 5, 4, 1, 3, 6, 2};
    int shapes[8] = '{TILE_SPREAD, TILE_STEEP, TILE_SMOOTH, TILE_SPREAD, TILE_EXTREME, TILE_STEEP, TILE_SPREAD, TILE_SMOOTH};
    int gaps[8] = '{10, 0, 30, 0, 5, 20, 3, 50};
    watchdog_cycles = 60000;
    met_gap_percent = 30;
    idle_noise = 1;
    power_up();
    for (int bank = 0; bank < 4; bank++) send_kernels(bank * 64, 64);

    for (int stripe = 0; stripe < 8; stripe++) begin
      if (stripe == 0 || chance(80)) begin
        if (stripe != 0 && chance(40)) send_kernels(random_range(0, 3) * 64, 64);
        send_random_set(shapes[stripe], random_range(0, 3));
      end
      wait_settled();
      push_idle(random_range(0, 40));

      // rows of one fixed period, where the latency is exact
      if (stripe == 3) begin
        int idle = random_range(20, 60);
        model.next_row_period = BEATS + idle;
        push_stripe(rows[stripe], 0, idle, 0, DATA_RANDOM);
      end else begin
        push_stripe(rows[stripe], gaps[stripe], 40, 1, (stripe == 6) ? DATA_EXTREME : ((stripe == 2) ? DATA_RAMP : DATA_RANDOM));
      end
      wait_quiet();
    end

    $display("classes covered: %0d of 64", model.classes_covered());
    if (model.classes_covered() != 64) model.bench_fail("random stripes left focus classes unused");
  endtask

  task automatic test_stripes();
    watchdog_cycles = 20000;
    met_gap_percent = 10;
    power_up();
    for (int bank = 0; bank < 4; bank++) send_kernels(bank * 64, 64);
    make_tile(TILE_EDGE);
    send_set(0, 4096, 20000, 2);
    wait_settled();

    // stripes of one, two and three rows at the shortest legal distance
    push_stripe(1);
    push_idle(FLUSH_BEATS);
    push_stripe(2);
    push_idle(FLUSH_BEATS);
    push_stripe(3);
    push_idle(600);

    // rows followed by idle cycles, then gaps anywhere
    push_stripe(3, 0, 17);
    push_idle(520);
    push_stripe(2, 30);
    wait_quiet();
  endtask

  task automatic test_sets();
    int baseline;
    int waiting;
    int kernels_from;
    longint first_write;
    longint last_write;
    stripe_record gapped;
    watchdog_cycles = 20000;
    met_gap_percent = 10;
    power_up();
    send_kernels(0, 64);
    send_kernels(64, 64);
    send_random_set(TILE_SPREAD, 0);
    wait_settled();

    for (int stripe = 0; stripe < 5; stripe++) begin
      push_stripe(4);
      if (stripe < 4) push_idle(FLUSH_BEATS);
    end

    // a kernel reload sent during the output of stripe 1 holds up the tile
    // behind it, so stripe 2 starts with no complete set
    wait_mark(1);
    wait_cycles(600);
    send_kernels(128, 64);
    send_random_set(TILE_SMOOTH, 2);

    // two sets during stripe 3: the second waits in the FIFO for the swap
    wait_mark(3);
    send_random_set(TILE_SPREAD, 1);
    baseline = model.command_count() + 3 + BEATS;
    send_random_set(TILE_STEEP, 0);
    wait_cycles(1400);
    waiting = model.command_count() - baseline;
    $display("commands waiting for the swap: %0d, met_tready %0d", waiting, met_tready);
    if (waiting < 8 || waiting > 10 || met_tready)
      model.fail($sformatf("a waiting set took %0d commands with met_tready %0d, expected 8 to 10 and low",
                           waiting, met_tready));
    wait_quiet();

    // A reload of the one bank that is neither active nor pending, sent once
    // output has begun in a stripe with gaps, lands in the idle cycles between
    // reads. The next stripe reads the whole bank.
    push_stripe(4, 30);
    wait_mark(6);
    wait_cycles(800);
    gapped = model.stripes[$];
    kernels_from = model.command_count();
    send_kernels(192, 64);
    send_random_set(TILE_SMOOTH, 3);
    wait_quiet();
    wait_settled();
    first_write = model.commands[kernels_from].landed[0];
    last_write = model.commands[kernels_from + 63].landed[0];
    $display("kernel writes from cycle %0d to %0d, output beats from %0d to %0d",
             first_write, last_write, gapped.first_output_cycle, gapped.last_output_cycle);
    if (first_write <= gapped.first_output_cycle || last_write >= gapped.last_output_cycle)
      model.bench_fail("the reload did not fall between output beats");
    push_stripe(2, 10);
    wait_quiet();
  endtask

  task automatic test_protocol();
    watchdog_cycles = 30000;
    met_gap_percent = 20;
    idle_noise = 1;
    power_up();

    // one kernel packet longer than its capacity loads every bank
    push_word(header(KERNEL, 0, 600), 0);
    for (int pair = 0; pair < BEATS; pair++) push_kernel_pair(random_kernel(), 0);
    for (int index = 0; index < 88; index++) push_word(random_word(), index == 87);

    // extra words, pairs cut by the length and by met_tlast, and a wrap
    push_word(header(KERNEL, 10, 4), 0);
    for (int index = 0; index < 10; index++) push_word(random_word(), index == 9);
    push_word(header(KERNEL, 127, 3), 0);
    push_kernel_pair(random_kernel(), 0);
    push_word(random_word(), 0);
    push_word(random_word(), 1);
    push_word(header(KERNEL, 129, 10), 0);
    push_kernel_pair(random_kernel(), 0);
    push_word(random_word(), 1);
    push_word(header(KERNEL, 254, 8), 0);
    for (int pair = 0; pair < 4; pair++) push_kernel_pair(random_kernel(), pair == 3);

    // packets of unknown type, empty packets, and a kernel packet of length 0
    push_word(header(8'h00, 3, 5), 0);
    for (int index = 0; index < 5; index++) push_word(random_word(), index == 4);
    push_word(header(8'h06, 0, 3), 0);
    for (int index = 0; index < 3; index++) push_word(random_word(), index == 2);
    push_word(header(8'hff, 0, 100), 1);
    push_word(header(8'h80, 0, 2), 0);
    push_kernel_pair(random_kernel(), 1);
    push_word(header(KERNEL, 40, 20), 1);
    push_word(header(FOCAL, 0, 1), 1);
    push_word(header(KERNEL, 41, 0), 0);
    push_kernel_pair(random_kernel(), 1);

    // configuration with extra words, an empty SCALE, and a tile over its capacity
    push_word(header(FOCAL, 0, 3), 0);
    push_word(with_noise(random_range(-200, 200), 16), 0);
    push_word(random_word(), 0);
    push_word(random_word(), 1);
    push_word(header(SCALE, 0, 0), 0);
    push_word(random_word(), 1);
    push_word(header(SCALE, 0, 1), 0);
    push_word({16'(random_range(0, 30000)), 16'(random_range(30, 80))}, 0);
    push_word(random_word(), 1);
    send_bank(0);
    make_tile(TILE_SPREAD);
    send_tile(300, 300);
    wait_settled();

    // eos in mid-row and sos in mid-stripe, then starts lost in the flush
    push_stripe(2, 0, 0, 0, DATA_RANDOM, 1, 100, BEATS + 7);
    push_idle(199);
    push_stripe(1, 0, 0, 0, DATA_RANDOM, 0);
    push_idle(FLUSH_BEATS - 1 - 199 - BEATS);
    push_beat(1, 0, random_word(), 0);

    // the first legal start, with no new set
    push_stripe(1);
    wait_quiet();

    // a tile cut short leaves the set incomplete
    send_focal(random_range(-200, 200));
    send_bank(2);
    make_tile(TILE_SMOOTH);
    send_tile(100, BEATS);
    wait_settled();
    push_stripe(1, 10);
    wait_quiet();

    // a whole tile completes the set, with the pending registers kept
    send_tile();
    wait_settled();
    push_stripe(2, 10);
    wait_quiet();
  endtask

  task automatic test_pixel_reset();
    watchdog_cycles = 20000;
    met_gap_percent = 10;
    idle_noise = 1;
    power_up();
    send_kernels(0, 64);
    send_random_set(TILE_SPREAD, 0);
    wait_settled();
    push_stripe(4);

    // during a kernel reload, early in the stripe
    wait_mark(1);
    send_kernels(64, 64);
    send_random_set(TILE_SMOOTH, 1);
    wait_cycles(120);
    pixel_reset(20);
    push_stripe(4);

    // during the tile, with output flowing; the set is not complete yet
    wait_mark(2);
    wait_cycles(600);
    pixel_reset(12);
    push_stripe(4);
    push_idle(FLUSH_BEATS);

    // every command of the set has landed
    push_stripe(2);
    wait_quiet();

    // while kernel writes wait behind the reads of a continuous stripe, with
    // the FIFO full; they land during the reset and after it
    push_stripe(4);
    wait_mark(5);
    wait_cycles(600);
    send_kernels(128, 64);
    send_random_set(TILE_STEEP, 2);
    wait_cycles(100);
    if (met_tready) model.bench_fail("met_tready high, so no kernel write waits at the pixel reset");
    pixel_reset(8);
    push_stripe(4);
    push_idle(FLUSH_BEATS);
    push_stripe(2);
    wait_quiet();
    $display("pixel reset run ends in cycle %0d", model.cycle);
  endtask

  task automatic test_met_reset();
    watchdog_cycles = 20000;
    met_gap_percent = 10;
    power_up();
    send_kernels(0, 64);
    send_kernels(64, 64);
    send_random_set(TILE_SPREAD, 1);
    wait_settled();
    push_stripe(6);

    // in mid-tile, while the stripe's output flows on to class 0
    wait_mark(1);
    send_kernels(128, 64);
    send_random_set(TILE_SMOOTH, 2);
    wait_cycles(700);
    start_met_reset();
    send_random_set(TILE_SPREAD, 2);
    end_met_reset(20 * MET_PERIOD_NS);
    wait_quiet();
    wait_settled();
    push_stripe(2);

    // in mid-kernel-packet, then the whole reload again
    wait_mark(2);
    send_kernels(192, 64);
    wait_cycles(100);
    start_met_reset();
    send_kernels(192, 64);
    send_random_set(TILE_STEEP, 3);
    end_met_reset(8 * MET_PERIOD_NS);
    wait_quiet();
    wait_settled();
    push_stripe(2);
    wait_quiet();
  endtask

  task automatic test_min_reset();
    watchdog_cycles = 20000;
    met_gap_percent = 20;
    idle_noise = 1;

    // the design runs from its random start state baseline the first reset
    for (int index = 0; index < 40; index++) begin
      if (chance(50)) push_beat(chance(10), chance(10), random_word(), 0);
      else push_idle(1);
      push_word(random_word(), chance(30));
    end
    wait_cycles(40);

    // power-up, with the first packet offered while the reset is held
    align_to_pixel_clock();
    start_pixel_reset();
    met_rst_n = 0;
    met_reset_time = $realtime;
    met_abort();
    fork
      begin
        end_pixel_reset(8);
        pixel_queue.delete();
      end
      begin
        wait_met_reset_acting();
        send_kernels(0, 64);
        send_kernels(64, 64);
        send_random_set(TILE_SPREAD, 1);
        end_met_reset(8 * MET_PERIOD_NS);
      end
    join
    wait_cycles(4);
    model.enable_checks();
    wait_settled();
    push_stripe(2);

    // pixel reset alone
    wait_mark(1);
    wait_cycles(300);
    pixel_reset(8);
    push_stripe(2);

    // metrology reset alone, in mid-kernel-packet
    wait_mark(2);
    wait_cycles(200);
    send_kernels(128, 64);
    wait_cycles(100);
    start_met_reset();
    send_kernels(128, 64);
    send_random_set(TILE_STEEP, 2);
    end_met_reset(8 * MET_PERIOD_NS);
    wait_quiet();
    wait_settled();
    push_stripe(2);

    // both together, in mid-tile and mid-stripe
    wait_mark(3);
    wait_cycles(100);
    send_random_set(TILE_SMOOTH, 0);
    wait_cycles(500);
    both_resets(2, 0);
    wait_quiet();
    wait_settled();
    push_stripe(2);
    wait_quiet();
  endtask

  // The reset is asserted at each pixel cycle of a kernel word's way into the
  // pixel side. The word may land or be lost, and the stream must go on intact.
  task automatic test_sweep();
    logic [63:0] old_word;
    logic [63:0] new_word;
    longint taken;
    int newer_before;
    string outcome;
    watchdog_cycles = 40000;
`ifdef FDC_BLANK
    watchdog_cycles = 70000;
`endif
    met_gap_percent = 0;
    power_up();

    for (int offset = -4; offset <= 20; offset++) begin
      old_word = plain_kernel(256, random_range(-8, 8));
      new_word = plain_kernel(random_range(0, 64), 48);
      send_kernel_word(0, old_word);
      wait_settled();

      // words go one per edge, so the last is taken two periods after the header
      taken = met_words_taken;
      send_kernel_word(0, new_word);
      while (met_words_taken < taken + 1) @(met_words_taken);
      #(2 * MET_PERIOD_NS + offset * pix_period_ns + 0.4);
      met_rst_n = 0;
      met_abort();
      #(8 * MET_PERIOD_NS);
      met_rst_n = 1;

`ifdef FDC_BLANK
      // the output stays blank until a complete set, so a tile follows
      make_tile(TILE_SPREAD);
      send_tile();
      wait_settled();
`else
      wait_cycles(30);
`endif
      newer_before = model.newer_word_matches;
      push_stripe(1);
      wait_quiet();
      outcome = (model.newer_word_matches != newer_before) ? "landed" : "lost";
      $display("reset at %0d pixel cycles from the last word: %s", offset, outcome);
    end

    // the stream carries a whole set after the last reset
    for (int bank = 0; bank < 4; bank++) send_kernels(bank * 64, 64);
    send_random_set(TILE_SPREAD, 3);
    wait_settled();
    push_stripe(2, 10);
    wait_quiet();
  endtask

`ifdef FDC_CEILING
  // Output ceiling of release 1.1. Each case starts from both resets, with
  // pass-through kernels in bank 0, so that a stripe's output is its input
  // cut at the ceiling, and random kernels in bank 1.

  bit ceiling_started;
  bit ceiling_kernels;
  int case_first_stripe;
  int case_reset_lanes;

  function automatic void send_ceiling(int ceiling);
    push_word(header(CEILING, random_word(), 1), 0);
    push_word(with_noise(ceiling, 8), 1);
  endfunction

  function automatic void send_ceiling_set(int ceiling, int bank);
    make_tile(TILE_SPREAD);
    send_focal(random_range(-300, 300));
    send_scale(random_range(30, 80), random_range(0, 40000));
    send_bank(bank);
    send_ceiling(ceiling);
    send_tile();
  endfunction

  task automatic begin_case(string name, longint budget);
    if (!ceiling_started) begin
      power_up();
      ceiling_started = 1;
    end else begin
      wait_quiet();
      wait_settled();
      both_resets(0, -1);
      wait_cycles(40);
    end
    if (!ceiling_kernels) begin
      push_word(header(KERNEL, 0, 128), 0);
      for (int pair = 0; pair < 64; pair++) push_kernel_pair(plain_kernel(256, 0), pair == 63);
      send_kernels(64, 64);
      ceiling_kernels = 1;
    end
    watchdog_cycles = model.cycle + budget;
    case_first_stripe = model.stripes.size();
    case_reset_lanes = model.reset_ceiling_lanes;
    $display("case %s from cycle %0d", name, model.cycle);
  endtask

  // The ceilings that the stripes of the case must have taken, each of which
  // below 255 has cut some pixel
  task automatic end_case(string name, int ceilings[$]);
    wait_quiet();
    if (model.stripes.size() - case_first_stripe != ceilings.size())
      model.bench_fail($sformatf("case %s started %0d stripes, expected %0d", name,
                                 model.stripes.size() - case_first_stripe, ceilings.size()));
    foreach (ceilings[index]) begin
      stripe_record stripe;
      if (case_first_stripe + index >= model.stripes.size()) break;
      stripe = model.stripes[case_first_stripe + index];
      $display("case %s stripe %0d: ceiling %0d, %0d pixels cut, %0d beats after the next swap (%0d would differ)",
               name, stripe.number, stripe.set.ceiling, stripe.cut_lanes, stripe.late_beats, stripe.late_distinct);
      if (stripe.set.ceiling != ceilings[index])
        model.bench_fail($sformatf("case %s stripe %0d takes ceiling %0d, expected %0d", name,
                                   stripe.number, stripe.set.ceiling, ceilings[index]));
      if (ceilings[index] < FULL_SCALE && !stripe.aborted && stripe.cut_lanes == 0)
        model.bench_fail($sformatf("case %s stripe %0d: the ceiling cut no pixel", name, stripe.number));
    end
  endtask

  // Back to back at the earliest start, each stripe with a new ceiling, so
  // that its last nine beats leave after the next set has swapped in
  task automatic case_boundary();
    int ceilings[$] = '{140, 220, 60, 250, 0, 180, 255, 30};
    int rows[8] = '{2, 3, 2, 3, 2, 2, 2, 1};
    int banks[8] = '{0, 0, 1, 0, 0, 1, 0, 0};
    begin_case("boundary", 16000);
    met_gap_percent = 0;
    send_ceiling_set(ceilings[0], banks[0]);
    wait_settled();

    foreach (rows[stripe]) begin
      case (stripe)
        2: push_stripe(rows[stripe], 25);
        3: push_stripe(rows[stripe], 0, 40);
        4: push_stripe(rows[stripe], 10, 30, 1, DATA_RAMP);
        default: push_stripe(rows[stripe]);
      endcase
      if (stripe < $size(rows) - 1) push_idle(FLUSH_BEATS);
    end

    // only the ceiling and the tile where the kernel bank stays
    for (int stripe = 1; stripe < $size(rows); stripe++) begin
      wait_mark(stripe);
      if (banks[stripe] != banks[stripe - 1]) begin
        send_ceiling_set(ceilings[stripe], banks[stripe]);
      end else begin
        make_tile(TILE_SMOOTH);
        send_ceiling(ceilings[stripe]);
        send_tile();
      end
    end
    end_case("boundary", ceilings);

    for (int stripe = case_first_stripe; stripe < model.stripes.size() - 1; stripe++) begin
      stripe_record earlier = model.stripes[stripe];
      if (model.stripes[stripe + 1].start != earlier.eos_cycle + FLUSH_BEATS + 1)
        model.bench_fail($sformatf("stripe %0d does not start at the earliest cycle", stripe + 1));
      if (earlier.late_beats != OUTPUT_STAGES || earlier.late_distinct == 0)
        model.bench_fail($sformatf("stripe %0d: %0d beats after the next swap, %0d of them telling the ceilings apart",
                                   stripe, earlier.late_beats, earlier.late_distinct));
    end
  endtask

  // Ceilings at both ends and in the middle, with noise above bit 7 and
  // once with every bit above it set
  task automatic case_values();
    int ceilings[$] = '{0, 1, 128, 254, 255, 127, 0};
    int banks[7] = '{0, 0, 1, 0, 0, 0, 1};
    begin_case("values", 14000);
    met_gap_percent = 10;
    send_ceiling_set(ceilings[0], banks[0]);
    wait_settled();
    foreach (banks[stripe]) begin
      push_stripe(2, 5);
      if (stripe < $size(banks) - 1) push_idle(FLUSH_BEATS + random_range(0, 40));
    end
    for (int stripe = 1; stripe < $size(banks); stripe++) begin
      wait_mark(stripe);
      make_tile(TILE_SPREAD);
      send_bank(banks[stripe]);
      if (stripe == 5) begin
        push_word(header(CEILING, 0, 1), 0);
        push_word(32'hffff_ff00 | ceilings[stripe], 1);
      end else begin
        send_ceiling(ceilings[stripe]);
      end
      send_tile();
    end
    end_case("values", ceilings);
  endtask

  // Faulty and waiting CEILING packets, one stripe after each
  task automatic case_packets();
    int ceilings[$] = '{100, 100, 170, 90, 40, 200, 30, 30, 220};
    begin_case("packets", 20000);
    met_gap_percent = 20;
    idle_noise = 1;

    send_ceiling(100);
    make_tile(TILE_SPREAD);
    send_tile();
    wait_settled();
    push_stripe(1);
    wait_quiet();

    // length 0, met_tlast on the header, and types whose low bits read as CEILING
    push_word(header(CEILING, 0, 0), 0);
    push_word(7, 1);
    push_word(header(CEILING, 0, 1), 1);
    push_word(header(8'h86, 0, 1), 0);
    push_word(8, 1);
    push_word(header(8'h0e, 0, 2), 0);
    push_word(9, 0);
    push_word(10, 1);
    send_tile();
    wait_settled();
    push_stripe(1);
    wait_quiet();

    // cut short by met_tlast on word 0
    push_word(header(CEILING, 0, 5), 0);
    push_word(with_noise(170, 8), 1);
    send_tile();
    wait_settled();
    push_stripe(1);
    wait_quiet();

    // longer than the header says
    push_word(header(CEILING, 0, 1), 0);
    push_word(with_noise(90, 8), 0);
    push_word(20, 0);
    push_word(10, 1);
    send_tile();
    wait_settled();
    push_stripe(1);
    wait_quiet();

    // longer than the capacity
    push_word(header(CEILING, 0, 4), 0);
    push_word(with_noise(40, 8), 0);
    push_word(250, 0);
    push_word(3, 0);
    push_word(7, 1);
    send_tile();
    wait_settled();
    push_stripe(1);
    wait_quiet();

    // sent while the set is complete: it waits for the next start
    send_ceiling(200);
    send_tile();
    wait_settled();
    send_ceiling(30);
    wait_met_drained();
    wait_cycles(300);
    push_stripe(1);
    wait_quiet();
    send_tile();
    wait_settled();
    push_stripe(1);
    wait_quiet();

    // with no tile behind it the set stays incomplete
    send_ceiling(220);
    wait_settled();
    push_stripe(1);
    wait_quiet();
    send_tile();
    wait_settled();
    push_stripe(1);
    end_case("packets", ceilings);
    idle_noise = 0;
  endtask

  // A metrology reset in mid-stripe under ceiling 60 and random kernels, with
  // a complete set of ceiling 90 waiting. The stripe goes on through the
  // pass-through kernel at address 0 at 255, and the pending ceiling is 255
  // again, so a tile alone brings 255.
  task automatic case_metrology();
    int ceilings[$] = '{60, 255, 45};
    begin_case("metrology", 12000);
    met_gap_percent = 10;
    send_ceiling_set(60, 1);
    wait_settled();
    push_stripe(6);
    wait_mark(1);
    send_ceiling_set(90, 0);
    wait_settled();
    wait_cycles(100);
    start_met_reset();
    $display("metrology reset falls in pixel cycle %0d", model.events[$].fall);
    make_tile(TILE_SPREAD);
    send_tile();
    end_met_reset(20 * MET_PERIOD_NS);
    wait_quiet();
    wait_settled();
    if (model.reset_ceiling_lanes == case_reset_lanes)
      model.bench_fail("no beat after the metrology reset tells its ceiling from the stripe's");
    push_stripe(2);
    wait_quiet();

    send_ceiling(45);
    send_tile();
    wait_settled();
    push_stripe(2);
    end_case("metrology", ceilings);
  endtask

  // CEILING commands behind a complete set fill the FIFO
  task automatic case_backlog();
    int ceilings[$] = '{150, 210, 0};
    int baseline;
    int waiting;
    begin_case("backlog", 10000);
    met_gap_percent = 0;
    send_ceiling_set(150, 0);
    wait_settled();
    push_stripe(4);
    push_idle(FLUSH_BEATS);
    push_stripe(3);
    push_idle(FLUSH_BEATS);
    push_stripe(2);

    wait_mark(1);
    send_ceiling(210);
    make_tile(TILE_SMOOTH);
    send_tile();
    wait_settled();
    baseline = model.command_count();
    for (int index = 0; index < 12; index++) begin
      ceilings[2] = random_range(10, 240);
      send_ceiling(ceilings[2]);
    end
    send_tile();
    wait_cycles(250);
    waiting = model.command_count() - baseline;
    $display("CEILING commands waiting for the swap: %0d, met_tready %0d", waiting, met_tready);
    if (waiting < 8 || waiting > 10 || met_tready)
      model.fail($sformatf("waiting CEILING packets took %0d commands with met_tready %0d, expected 8 to 10 and low",
                           waiting, met_tready));
    if (model.stripes.size() != case_first_stripe + 1)
      model.bench_fail("the FIFO was not full before the second stripe started");
    end_case("backlog", ceilings);
  endtask

  // Pixel resets keep the active ceiling, and a set sent across one lands
  task automatic case_pixel();
    int ceilings[$] = '{70, 70, 70, 230, 230};
    begin_case("pixel", 14000);
    met_gap_percent = 10;
    send_ceiling_set(70, 0);
    wait_settled();
    push_stripe(4);
    wait_mark(1);
    wait_cycles(700);
    pixel_reset(12);
    push_stripe(2);

    wait_mark(2);
    send_ceiling_set(230, 0);
    wait_cycles(300);
    pixel_reset(10);
    push_stripe(2);
    push_idle(FLUSH_BEATS);
    push_stripe(2);
    wait_quiet();
    push_stripe(1);
    end_case("pixel", ceilings);
  endtask

  task automatic test_ceiling();
    string case_name = "";
    void'($value$plusargs("case=%s", case_name));
    if (case_name == "" || case_name == "boundary") case_boundary();
    if (case_name == "" || case_name == "values") case_values();
    if (case_name == "" || case_name == "packets") case_packets();
    if (case_name == "" || case_name == "metrology") case_metrology();
    if (case_name == "" || case_name == "backlog") case_backlog();
    if (case_name == "" || case_name == "pixel") case_pixel();
    if (!ceiling_started) model.bench_fail({"unknown ceiling case ", case_name});
`ifdef FDC_BLANK
    // The design's bench entry has room for no further run, so the whole
    // ceiling run of release 1.3 goes on with the blank cases.
    $display("ceiling: %0d lanes after metrology resets blanked where the stripe's ceiling gives more",
             model.reset_ceiling_lanes);
    if (case_name == "") run_blank_cases("");
`else
    $display("ceiling: %0d lanes after metrology resets at 255 where the stripe's ceiling differs, %0d lanes of %0d beats matched only with the other set's ceiling",
             model.reset_ceiling_lanes, model.mixed_lanes, model.mixed_beats);
`endif
  endtask

`ifdef FDC_BLANK
  // Release 1.3: the output is blank from a metrology reset until a complete
  // set becomes active at a stripe start. The cases start like the ceiling
  // cases, from both resets with bank 0 pass-through and bank 1 random, so
  // that a blanked stripe would otherwise show its input.

  int case_blank_beats;
  int case_reset_words;
  int case_marks;

  task automatic begin_blank_case(string name, longint budget, bit load_kernels = 1);
    if (!ceiling_started) begin
      power_up();
      ceiling_started = 1;
    end else begin
      wait_quiet();
      wait_settled();
      both_resets(0, -1);
      wait_cycles(40);
    end
    if (load_kernels && !ceiling_kernels) begin
      push_word(header(KERNEL, 0, 128), 0);
      for (int pair = 0; pair < 64; pair++) push_kernel_pair(plain_kernel(256, 0), pair == 63);
      send_kernels(64, 64);
      ceiling_kernels = 1;
    end
    watchdog_cycles = model.cycle + budget;
    case_first_stripe = model.stripes.size();
    case_marks = marks_driven;
    case_blank_beats = model.blank_beats;
    case_reset_words = model.reset_word_lanes;
    $display("case %s from cycle %0d", name, model.cycle);
  endtask

  // Every stripe below 255 must have cut some pixel, a blanked one included,
  // except the first unknown ones, whose kernel words nobody wrote.
  task automatic end_blank_case(string name, int ceilings[$], int unknown = 0);
    wait_quiet();
    if (model.stripes.size() - case_first_stripe != ceilings.size())
      model.bench_fail($sformatf("case %s started %0d stripes, expected %0d", name,
                                 model.stripes.size() - case_first_stripe, ceilings.size()));
    foreach (ceilings[index]) begin
      stripe_record stripe;
      if (case_first_stripe + index >= model.stripes.size()) break;
      stripe = model.stripes[case_first_stripe + index];
      $display("case %s stripe %0d: ceiling %0d, %0d pixels cut, %0d beats after the next swap (%0d would differ)",
               name, stripe.number, stripe.set.ceiling, stripe.cut_lanes, stripe.late_beats, stripe.late_distinct);
      if (stripe.set.ceiling != ceilings[index])
        model.bench_fail($sformatf("case %s stripe %0d takes ceiling %0d, expected %0d", name,
                                   stripe.number, stripe.set.ceiling, ceilings[index]));
      if (index >= unknown && ceilings[index] < FULL_SCALE && !stripe.aborted && stripe.cut_lanes == 0)
        model.bench_fail($sformatf("case %s stripe %0d: the ceiling cut no pixel", name, stripe.number));
    end
    $display("case %s: %0d beats blanked by a metrology reset, %0d lanes where the reset set's kernel word would have shown",
             name, model.blank_beats - case_blank_beats, model.reset_word_lanes - case_reset_words);
  endtask

  // The pin falls a quarter period after pixel edge first_edge - 1, so that
  // first_edge is the first to see it, as the model counts cycles.
  task automatic met_reset_at_edge(longint first_edge);
    do begin
      @(posedge pix_clk);
      #(0.25 * pix_period_ns);
    end while (model.cycle < first_edge - 1);
    if (model.cycle != first_edge - 1)
      model.bench_fail($sformatf("metrology reset meant for pixel edge %0d comes at %0d", first_edge, model.cycle + 1));
    met_rst_n = 0;
    met_reset_time = $realtime;
    met_abort();
  endtask

  // the cycle of the sos beat of the stripe just marked
  task automatic marked_start(int count, output longint start);
    wait_mark(count);
    @(posedge pix_clk);
    #(0.25 * pix_period_ns);
    start = model.stripes[$].start;
  endtask

  // From power-up, kernel SRAMs random: stripes with no set, then with a set
  // that lacks its tile, are blank; the tile lifts the blank at the next start
  // with the CEILING sent before it.
  task automatic case_powerup();
    int ceilings[$] = '{0, 0, 200, 200};
    begin_blank_case("powerup", 14000, 0);
    met_gap_percent = 10;
    push_stripe(2, 10);
    wait_quiet();

    send_kernel_word(0, plain_kernel(256, 0));
    send_kernels(64, 64);
    send_focal(random_range(-300, 300));
    send_scale(random_range(30, 80), random_range(0, 40000));
    send_bank(1);
    send_ceiling(200);
    wait_settled();
    push_stripe(1);
    wait_quiet();

    make_tile(TILE_SPREAD);
    send_tile();
    wait_settled();
    push_stripe(2);
    wait_quiet();
    push_stripe(1, 20);
    end_blank_case("powerup", ceilings, 1);
  endtask

  // The blank lifts with the default ceiling where only a tile was sent, and
  // later, after a reset between stripes, with a CEILING value. The stripes
  // run back to back, so the last nine beats of the blanked stripe leave after
  // the lift and the lifted stripe's last nine after the next swap.
  task automatic case_lift();
    int ceilings[$] = '{0, 255, 90, 0, 90};
    stripe_record blanked;
    begin_blank_case("lift", 16000);
    met_gap_percent = 0;
    wait_settled();
    push_stripe(2);
    push_idle(FLUSH_BEATS);
    push_stripe(2, 0, 20);
    push_idle(FLUSH_BEATS);
    push_stripe(2);
    wait_mark(case_marks + 1);
    make_tile(TILE_SMOOTH);
    send_tile();
    wait_mark(case_marks + 2);
    send_ceiling_set(90, 1);
    wait_quiet();
    wait_settled();

    start_met_reset();
    end_met_reset(10 * MET_PERIOD_NS);
    wait_cycles(40);
    push_stripe(2);
    push_idle(FLUSH_BEATS);
    push_stripe(2, 10);
    wait_mark(case_marks + 4);
    send_ceiling(90);
    make_tile(TILE_SPREAD);
    send_tile();
    end_blank_case("lift", ceilings);

    blanked = model.stripes[case_first_stripe];
    if (blanked.late_beats != OUTPUT_STAGES || blanked.late_distinct == 0)
      model.bench_fail($sformatf("lift: %0d beats of the blanked stripe after the swap, %0d of them telling the ceilings apart",
                                 blanked.late_beats, blanked.late_distinct));
    if (model.stripes[case_first_stripe + 1].start != blanked.eos_cycle + FLUSH_BEATS + 1)
      model.bench_fail("lift: the lifted stripe does not start at the earliest cycle");
  endtask

  // A metrology reset in mid-stripe under ceiling 60 from bank 1, with bank 0
  // holding pass-through words, at every pixel cycle from 10 before to 8
  // after the first of six idle input cycles in row 2. Output row 0 is
  // completed by row 2, so the idle cycles stop the completions and the beats
  // before them either meet the blank on their way to the clamp or leave.
  task automatic case_midstripe();
    localparam int GAP_AT = 128;
    localparam int GAP = 6;
    int ceilings[$];
    begin_blank_case("midstripe", 60000);
    met_gap_percent = 0;
    for (int offset = -10; offset <= 8; offset++) begin
      longint start;
      longint gap;
      int blank_before = model.blank_beats;
      int zero_before = model.window_zero_beats;
      int own_before = model.window_own_beats;
      int words_before = model.reset_word_lanes;
      send_ceiling_set(60, 1);
      wait_settled();

      for (int row = 0; row < 3; row++)
        for (int column = 0; column < BEATS; column++) begin
          if (row == 2 && column == GAP_AT) push_idle(GAP);
          push_beat(row == 0 && column == 0, row == 2 && column == BEATS - 1, beat_data(DATA_RANDOM, row, column),
                    row == 0 && column == 0);
        end
      marked_start(case_marks + offset + 11, start);
      gap = start + 2 * BEATS + GAP_AT;
      met_reset_at_edge(gap + offset);
      end_met_reset(10 * MET_PERIOD_NS);
      wait_quiet();
      wait_settled();
      ceilings.push_back(60);

      $display("midstripe: reset seen first at edge %0d, %0d after the idle cycles begin: %0d beats blanked, %0d before the blank edge left as 0, %0d with their own set",
               gap + offset, offset, model.blank_beats - blank_before, model.window_zero_beats - zero_before,
               model.window_own_beats - own_before);
      if (model.blank_beats == blank_before || model.reset_word_lanes == words_before)
        model.bench_fail($sformatf("midstripe offset %0d: no blanked lane where the reset set's word would have shown", offset));
    end
    end_blank_case("midstripe", ceilings);
  endtask

  // A metrology reset at each pixel cycle from 4 before to 3 after the start
  // of a stripe whose complete set (ceiling 80, bank 0) waits for it, behind a
  // stripe at ceiling 60 from bank 1. Swapped or not, the new stripe is blank.
  task automatic case_swap();
    int ceilings[$];
    begin_blank_case("swap", 40000);
    met_gap_percent = 0;
    for (int offset = -4; offset <= 3; offset++) begin
      longint start;
      stripe_record later;
      int blank_before = model.blank_beats;
      send_ceiling_set(60, 1);
      wait_settled();
      push_stripe(2);
      push_idle(FLUSH_BEATS);
      push_stripe(2);
      marked_start(case_marks + 2 * (offset + 4) + 1, start);
      send_ceiling_set(80, 0);
      met_reset_at_edge(start + 2 * BEATS - 1 + FLUSH_BEATS + 1 + offset);
      end_met_reset(10 * MET_PERIOD_NS);
      wait_quiet();
      wait_settled();

      // The set swaps in only where the reset acts after the swap's edge.
      later = model.stripes[$];
      ceilings.push_back(60);
      ceilings.push_back((offset >= 0) ? 80 : 0);
      $display("swap: reset seen first %0d cycles from the start: %0d beats blanked, the stripe takes ceiling %0d",
               offset, model.blank_beats - blank_before, later.set.ceiling);
      if (later.set.ceiling != 0 && model.blank_beats - blank_before < later.rows * BEATS)
        model.bench_fail($sformatf("swap offset %0d: the stripe after the reset is not blanked as a whole", offset));
    end
    end_blank_case("swap", ceilings);
  endtask

  // A metrology reset in the middle of a kernel reload blanks the rest of the
  // stripe. The reload and a set sent again lift it. A reset in mid-tile then
  // leaves no complete set, and a tile alone lifts the blank at 255.
  task automatic case_commands();
    int ceilings[$] = '{70, 120, 0, 255};
    begin_blank_case("commands", 30000);
    met_gap_percent = 10;
    send_ceiling_set(70, 1);
    wait_settled();
    push_stripe(4);
    wait_mark(case_marks + 1);
    send_kernels(128, 64);
    wait_cycles(150);
    start_met_reset();
    end_met_reset(10 * MET_PERIOD_NS);
    wait_quiet();
    wait_settled();

    send_kernels(128, 64);
    send_ceiling_set(120, 2);
    wait_settled();
    push_stripe(4);
    wait_mark(case_marks + 2);
    make_tile(TILE_SMOOTH);
    send_tile();
    wait_cycles(400);
    start_met_reset();
    end_met_reset(10 * MET_PERIOD_NS);
    wait_quiet();
    wait_settled();

    push_stripe(2, 10);
    wait_mark(case_marks + 3);
    make_tile(TILE_SPREAD);
    send_tile();
    wait_quiet();
    wait_settled();
    push_stripe(2, 10);
    end_blank_case("commands", ceilings);
  endtask

  // A pixel reset alone, in a blanked stripe and while a complete set waits,
  // neither lifts the blank nor loses the set. Then a metrology reset, and
  // both together, each at its minimum length in mid-stripe.
  task automatic case_resets();
    int ceilings[$] = '{0, 0, 150, 40, 0};
    begin_blank_case("resets", 20000);
    met_gap_percent = 10;
    push_stripe(3);
    wait_mark(case_marks + 1);
    wait_cycles(600);
    pixel_reset(8);
    push_stripe(2);
    wait_quiet();

    send_ceiling_set(150, 1);
    wait_settled();
    pixel_reset(8);
    push_stripe(4);
    wait_mark(case_marks + 3);
    wait_cycles(700);
    start_met_reset();
    end_met_reset(8 * MET_PERIOD_NS);
    wait_quiet();
    wait_settled();

    send_ceiling_set(40, 0);
    wait_settled();
    push_stripe(3);
    wait_mark(case_marks + 4);
    wait_cycles(650);
    both_resets(2, -1);
    end_blank_case("resets", ceilings);
  endtask

  task automatic run_blank_cases(string case_name);
    bit known = 0;
    if (case_name == "" || case_name == "powerup") begin case_powerup(); known = 1; end
    if (case_name == "" || case_name == "lift") begin case_lift(); known = 1; end
    if (case_name == "" || case_name == "midstripe") begin case_midstripe(); known = 1; end
    if (case_name == "" || case_name == "swap") begin case_swap(); known = 1; end
    if (case_name == "" || case_name == "commands") begin case_commands(); known = 1; end
    if (case_name == "" || case_name == "resets") begin case_resets(); known = 1; end
    if (!known) model.bench_fail({"unknown blank case ", case_name});
    $display("blank: %0d beats blanked by a metrology reset, %0d lanes of them where the reset set's kernel word would have shown, %0d beats before the blank edge left as 0 and %0d with their own set",
             model.blank_beats, model.reset_word_lanes, model.window_zero_beats, model.window_own_beats);
  endtask

  task automatic test_blank();
    string case_name = "";
    void'($value$plusargs("case=%s", case_name));
    run_blank_cases(case_name);
  endtask
`endif
`else
  task automatic test_ceiling();
    model.bench_fail("test ceiling needs the bench built with FDC_CEILING (release 1.1)");
  endtask
`endif

  // run control

  task automatic finish_run();
    int failed_stripes = 0;
    wait_quiet();
    wait_met_drained();
    wait_cycles(CHECK_LAG + 8);
    foreach (model.stripes[index]) begin
      stripe_record stripe = model.stripes[index];
      string note = "";
      if (stripe.aborted) note = "cut by a pixel reset, ";
      if (!stripe.aborted && stripe.rows != 0 && stripe.beats_seen != stripe.rows * BEATS) begin
        model.fail($sformatf("stripe %0d gave %0d output beats for %0d rows",
                             stripe.number, stripe.beats_seen, stripe.rows));
        failed_stripes++;
      end
`ifdef FDC_CEILING
      $display("stripe %0d: %0d rows, %s%0d beats checked, focal %0d scale %0d row step %0d kernel bank %0d ceiling %0d, latency up to %0d",
               stripe.number, stripe.rows, note, stripe.beats_seen,
               stripe.set.focal, stripe.set.scale, stripe.set.row_step, stripe.set.kernel_bank, stripe.set.ceiling,
               stripe.max_latency);
`else
      $display("stripe %0d: %0d rows, %s%0d beats checked, focal %0d scale %0d row step %0d kernel bank %0d, latency up to %0d",
               stripe.number, stripe.rows, note, stripe.beats_seen,
               stripe.set.focal, stripe.set.scale, stripe.set.row_step, stripe.set.kernel_bank, stripe.max_latency);
`endif
    end
    $display("%0d output beats checked, %0d of them against either set after a metrology reset",
             model.beats_checked, model.either_beats);
    if (model.beats_checked == 0) model.bench_fail("no output beat was checked");
    if (model.errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

  initial begin
    pix_clk = 0;
    met_clk = 0;
    pix_in_valid = 0;
    pix_in_sos = 0;
    pix_in_eos = 0;
    pix_in_data = '0;
    met_tvalid = 0;
    met_tdata = '0;
    met_tlast = 0;
    scan_en = 0;
    scan_mode = 0;
    scan_in = '0;
    met_taken = 0;
    met_words_taken = 0;
    met_presenting = 0;
    met_abort_request = 0;
    met_current = '0;
`ifdef FDC_CEILING
    ceiling_started = 0;
    ceiling_kernels = 0;
`endif
    met_gap_percent = 0;
    idle_noise = 0;
    marks_driven = 0;
    pixel_queue.delete();
    met_queue.delete();
    pixel_reset_time = 0.0;
    met_reset_time = 0.0;
    watchdog_cycles = 100000;

    pix_period_ns = 7.142;
    void'($value$plusargs("period_ns=%f", pix_period_ns));
    test_name = "workload";
    void'($value$plusargs("test=%s", test_name));
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random_state = 64'h9e37_79b9_7f4a_7c15 ^ (64'(seed) * 64'h0000_0001_0000_01b3);
    for (int index = 0; index < 8; index++) void'(random_word());

    // a random start runs the design baseline any reset
    pix_rst_n = (test_name == "minreset");
    met_rst_n = (test_name == "minreset");

    model = new();
    start_clocks();
    fork
      begin
        wait_cycles(1);
        while (model.cycle < watchdog_cycles && model.errors < 20) @(posedge pix_clk);
        if (model.errors < 20) $error("watchdog: test %s still running after %0d pixel cycles", test_name, watchdog_cycles);
        $display("BENCH FAIL");
        $finish;
      end
    join_none

    $display("test %s, seed %0d, pix_clk period %0.3f ns", test_name, seed, pix_period_ns);
    case (test_name)
      "workload": test_workload();
      "random": test_random();
      "stripes": test_stripes();
      "sets": test_sets();
      "protocol": test_protocol();
      "pixreset": test_pixel_reset();
      "metreset": test_met_reset();
      "minreset": test_min_reset();
      "sweep": test_sweep();
      "ceiling": test_ceiling();
`ifdef FDC_BLANK
      "blank": test_blank();
`endif
      default: model.bench_fail({"unknown test ", test_name});
    endcase
    finish_run();
  end

endmodule

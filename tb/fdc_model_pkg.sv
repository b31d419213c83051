// Reference model of fdc as seen at its ports
package fdc_model_pkg;

  localparam int LANES = 4;
  localparam int BEATS = 256;
  localparam int ROW_PIXELS = LANES * BEATS;
  localparam int FLUSH_BEATS = 2 * BEATS;
  localparam int OUTPUT_STAGES = 9;

  // packet types
  localparam int FOCAL = 8'h01;
  localparam int SCALE = 8'h02;
  localparam int BANK = 8'h03;
  localparam int KERNEL = 8'h04;
  localparam int TILE = 8'h05;
  localparam int CEILING = 8'h06;

  localparam int FULL_SCALE = 255;

  // Commands keep their order, but the time one takes to cross into the pixel
  // side is free. We let every command land anywhere from its acceptance to
  // LANDING_WINDOW pixel cycles later, and every kernel read anywhere from
  // READ_FIRST to READ_LAST cycles around its completion cycle.
  localparam int LANDING_WINDOW = 48;
  localparam int READ_FIRST = -2;
  localparam int READ_LAST = 8;

  // The command timelines run this far behind the pins, the output check further
  // still, so that every read or landing that a check depends on is known.
  localparam int TIMELINE_LAG = 16;
  localparam int CHECK_LAG = 24;

  // A beat completed this many cycles before a metrology reset falls has left
  // the block before the reset reaches the pixel side, so it keeps its stripe set.
  localparam int EITHER_BEFORE = 12;

`ifdef FDC_BLANK
  // Release 1.3 blanks the output from the edge at which a metrology reset
  // reaches the pixel side, the third after the fall of the pin, or the fourth
  // where the fall comes within the setup window of the first. The six beats
  // completed before that edge may meet the blank on their way to the clamp.
  localparam int BLANK_EDGE = 2;
  localparam int BLANK_BEFORE = 6;
  localparam real SETUP_WINDOW_NS = 0.5;
`endif

  localparam int HISTORY = 8192;
  localparam longint NEVER = 64'h3fff_ffff_ffff_ffff;
  localparam longint NOT_YET = -1;
  localparam longint LOST = -2;

  // output beat sources
  localparam int FROM_STRIPE_SET = 0;
  localparam int FROM_EITHER_SET = 1;
  localparam int FROM_RESET_SET = 2;

  typedef enum {IDLE, STRIPE, FLUSH} stripe_state_t;

  typedef struct {
    int focal;
    int scale;
    int row_step;
    int kernel_bank;
    int height_bank;
    int ceiling;
  } stripe_set_t;

  // pixel arithmetic

  function automatic longint clamp(longint value, longint low, longint high);
    if (value < low) return low;
    if (value > high) return high;
    return value;
  endfunction

  function automatic longint coefficient(logic [63:0] word, int index);
    logic signed [9:0] bits;
    longint value;
    bits = word[index*10 +: 10];
    value = bits;
    return value;
  endfunction

  function automatic int row_weight(int row, int row_step);
    longint position = 0;
    for (int step = 0; step < row; step++)
      position = clamp(position + row_step, 0, 65536);
    return int'(position >>> 8);
  endfunction

  function automatic int focus_class(int upper, int upper_next, int lower, int lower_next,
                                      int lane, int weight, int focal, int scale);
    longint upper_height, lower_height, blend, height, offset, quotient;
    upper_height = 4 * longint'(upper) + lane * (longint'(upper_next) - upper);
    lower_height = 4 * longint'(lower) + lane * (longint'(lower_next) - lower);
    blend = 256 * upper_height + weight * (lower_height - upper_height);
    height = (blend + 512) >>> 10;
    offset = height - focal;
    quotient = (offset * scale + 2048) >>> 12;
    return int'(clamp(quotient, -32, 31));
  endfunction

  function automatic int sum_index(int dy, int dx);
    int near, far;
    if (dy < 0) dy = -dy;
    if (dx < 0) dx = -dx;
    near = (dy < dx) ? dy : dx;
    far = (dy < dx) ? dx : dy;
    if (far == 0) return 0;
    if (far == 1) return (near == 0) ? 1 : 2;
    return (near == 0) ? 3 : ((near == 1) ? 4 : 5);
  endfunction

  function automatic int filter_pixel(longint sums[6], logic [63:0] word);
    longint accumulator = 0;
    for (int index = 0; index < 6; index++)
      accumulator += sums[index] * coefficient(word, index);
    return int'(clamp((accumulator + 128) >>> 8, 0, FULL_SCALE));
  endfunction

  function automatic int under_ceiling(int value, int ceiling);
    return (value > ceiling) ? ceiling : value;
  endfunction

  function automatic bit same_set(stripe_set_t a, stripe_set_t b);
    return a.focal == b.focal && a.scale == b.scale && a.row_step == b.row_step
        && a.kernel_bank == b.kernel_bank && a.height_bank == b.height_bank && a.ceiling == b.ceiling;
  endfunction

  function automatic stripe_set_t reset_set();
    stripe_set_t set;
    set.focal = 0;
    set.scale = 0;
    set.row_step = 0;
    set.kernel_bank = 0;
    set.height_bank = 0;
    set.ceiling = FULL_SCALE;
    return set;
  endfunction

  // the active set after a metrology reset
  function automatic stripe_set_t active_reset_set();
    stripe_set_t set = reset_set();
`ifdef FDC_BLANK
    set.ceiling = 0;
`endif
    return set;
  endfunction

  class stripe_record;
    int number;
    longint start;
    int rows;
    longint eos_cycle;
    byte unsigned pixels[$];
    longint arrival[$];
    int first_reset_event;
    bit aborted;

    bit resolved;
    stripe_set_t set;
    int upper[BEATS];
    int lower[BEATS];
    bit known[BEATS];

    int beats_expected;
    int beats_seen;
    int beats_dropped;
    longint max_latency;
    int row_period;
    real first_output_ns;
    real last_output_ns;
    longint first_output_cycle;
    longint last_output_cycle;

    // pixels that the ceiling cut, and beats that left after the next stripe's
    // swap, with those that the next stripe's ceiling would have changed
    int cut_lanes;
    int late_beats;
    int late_distinct;

    function new(int number, longint start, int first_reset_event);
      this.number = number;
      this.start = start;
      this.first_reset_event = first_reset_event;
      rows = 0;
      eos_cycle = 0;
      aborted = 0;
      resolved = 0;
      set = reset_set();
      for (int index = 0; index < BEATS; index++) begin
        upper[index] = 0;
        lower[index] = 0;
        known[index] = 0;
      end
      beats_expected = 0;
      beats_seen = 0;
      beats_dropped = 0;
      max_latency = 0;
      row_period = 0;
      first_output_ns = 0.0;
      last_output_ns = 0.0;
      first_output_cycle = 0;
      last_output_cycle = 0;
      cut_lanes = 0;
      late_beats = 0;
      late_distinct = 0;
    endfunction

    // rows and columns clamped into the stripe, which replicates its edges
    function int pixel(int row, int x);
      if (row < 0) row = 0;
      if (rows != 0 && row > rows - 1) row = rows - 1;
      if (x < 0) x = 0;
      if (x > ROW_PIXELS - 1) x = ROW_PIXELS - 1;
      if (row * ROW_PIXELS + x >= pixels.size()) $fatal(1, "model: pixel (%0d, %0d) read before it arrived", row, x);
      return pixels[row * ROW_PIXELS + x];
    endfunction
  endclass

  class beat_record;
    stripe_record stripe;
    int row;
    int column;
    longint complete;
    longint due;
    bit first;
    bit last;

    function new(stripe_record stripe, int row, int column, longint complete);
      this.stripe = stripe;
      this.row = row;
      this.column = column;
      this.complete = complete;
      due = complete + OUTPUT_STAGES;
      first = (row == 0 && column == 0);
      last = (stripe.rows != 0 && row == stripe.rows - 1 && column == BEATS - 1);
    endfunction
  endclass

  class command_record;
    int kind;
    int index;
    int address;
    logic [63:0] word;
    int first_value;
    int second_value;
    longint accepted;
    longint landed[2];
    int bank;

    function new(int kind, longint accepted);
      this.kind = kind;
      this.accepted = accepted;
      index = 0;
      address = 0;
      word = '0;
      first_value = 0;
      second_value = 0;
      landed[0] = NOT_YET;
      landed[1] = NOT_YET;
      bank = 0;
    endfunction
  endclass

  // metrology reset as the pixel side sees it
  class reset_event;
    longint fall;
    longint rise;
    int completions;
    bit late;

    function new(longint fall);
      this.fall = fall;
      rise = NEVER;
      completions = 0;
      late = 0;
    endfunction
  endclass

  // The model follows the pins cycle by cycle. Pixel beats drive the stripe
  // state and give every output beat its completion cycle. Metrology words are
  // decoded into commands, which two timelines land as early and as late as the
  // block may, so a stripe set or kernel word counts as known where both agree
  // and either outcome is accepted where they differ.
  class fdc_model;

    int errors;
    int bench_errors;
    int beats_checked;
    int either_beats;
    int newer_word_matches;
    bit class_seen[64];

    // lanes after a metrology reset where the stripe's own ceiling would have
    // given another value, and lanes near one that matched only with the
    // ceiling of the other set
    int reset_ceiling_lanes;
    int mixed_lanes;
    int mixed_beats;

`ifdef FDC_BLANK
    // blank after a metrology reset: beats that had to leave as 0, beats of
    // the six cycles before that left as 0 though their own set gave more,
    // and lanes that had to be 0 where the reset set's kernel word at the
    // stripe's ceiling was not
    real met_fall_ns;
    int blank_beats;
    int window_zero_beats;
    int window_own_beats;
    int reset_word_lanes;
`endif

    // pins, kept for the delayed check
    longint cycle;
    longint check_from;
    longint output_tag[HISTORY];
    bit output_valid[HISTORY];
    bit output_sos[HISTORY];
    bit output_eos[HISTORY];
    logic [31:0] output_data[HISTORY];
    real edge_ns[HISTORY];

    // pixel reset
    bit pixel_pin_before;
    bit pixel_seen_low;
    longint pixel_reset_from;
    longint pixel_reset_until;

    // stripe state
    stripe_state_t state;
    stripe_record current;
    stripe_record stripes[$];
    stripe_record starts[$];
    int row;
    int column;
    int next_row_period;
    beat_record expected[$];
    longint read_tag[HISTORY];
    bit read_sure[HISTORY];

    // metrology reset, seen from both clocks
    bit met_pin_before_pixel;
    reset_event events[$];
    bit met_pin_before;
    bit met_seen_low;
    bit met_released;
    longint met_edge;
    longint met_fall_edge;
    longint met_rise_edge;
    bit met_checks;
    int quiet_edges;

    // packet decoder
    bit expect_header;
    int packet_type;
    int packet_address;
    int packet_length;
    int payload_index;
    logic [31:0] kernel_low;
    command_record commands[$];
    command_record kernel_history[256][$];

    // command timelines: 0 lands everything as early as it can, 1 as late
    int next_command[2];
    stripe_set_t pending[2];
    stripe_set_t active[2];
    bit complete[2];
    int bank_before_reset[2];
    int height_upper[2][BEATS];
    int height_lower[2][BEATS];
    bit height_known[2][BEATS];
    bit kernel_warned[256];

    function new();
      errors = 0;
      bench_errors = 0;
      beats_checked = 0;
      either_beats = 0;
      newer_word_matches = 0;
      foreach (class_seen[index]) class_seen[index] = 0;
      reset_ceiling_lanes = 0;
      mixed_lanes = 0;
      mixed_beats = 0;
`ifdef FDC_BLANK
      met_fall_ns = 0.0;
      blank_beats = 0;
      window_zero_beats = 0;
      window_own_beats = 0;
      reset_word_lanes = 0;
`endif
      cycle = -1;
      check_from = NEVER;
      for (int index = 0; index < HISTORY; index++) begin
        output_tag[index] = -1;
        output_valid[index] = 0;
        output_sos[index] = 0;
        output_eos[index] = 0;
        output_data[index] = '0;
        edge_ns[index] = 0.0;
        read_tag[index] = -1;
        read_sure[index] = 0;
      end
      pixel_pin_before = 0;
      pixel_seen_low = 0;
      pixel_reset_from = 0;
      pixel_reset_until = NEVER;
      state = IDLE;
      current = null;
      row = 0;
      column = 0;
      next_row_period = 0;
      met_pin_before_pixel = 0;
      met_pin_before = 0;
      met_seen_low = 0;
      met_released = 0;
      met_edge = -1;
      met_fall_edge = -2;
      met_rise_edge = NEVER;
      met_checks = 0;
      quiet_edges = 0;
      reset_decoder();
      for (int line = 0; line < 2; line++) begin
        next_command[line] = 0;
        pending[line] = reset_set();
        active[line] = active_reset_set();
        complete[line] = 0;
        bank_before_reset[line] = 1;
        for (int point = 0; point < BEATS; point++) begin
          height_upper[line][point] = 0;
          height_lower[line][point] = 0;
          height_known[line][point] = 0;
        end
      end
      foreach (kernel_warned[index]) kernel_warned[index] = 0;
    endfunction

    function void fail(string text);
      errors++;
      if (errors <= 20) $error("%s", text);
    endfunction

    // a test that leaves the model unable to predict is the bench's fault
    function void bench_fail(string text);
      bench_errors++;
      fail({"bench: ", text});
    endfunction

    function void enable_checks();
      check_from = cycle + 1;
      met_checks = 1;
    endfunction

    // all accepted commands have landed or are lost, in both timelines
    function bit settled();
      return next_command[0] == commands.size() && next_command[1] == commands.size();
    endfunction

    function bit quiet();
      return state == IDLE && expected.size() == 0;
    endfunction

    function int command_count();
      return commands.size();
    endfunction

`ifdef FDC_BLANK
    function void met_pin_fall(real now_ns);
      met_fall_ns = now_ns;
    endfunction
`endif

    // pixel clock edge

    function void pixel_edge(bit in_valid, bit in_sos, bit in_eos, logic [31:0] in_data,
                             bit out_valid, bit out_sos, bit out_eos, logic [31:0] out_data,
                             bit pixel_pin, bit met_pin, real now_ns);
      int slot;
      cycle++;
      slot = int'(cycle % HISTORY);
      output_tag[slot] = cycle;
      output_valid[slot] = out_valid;
      output_sos[slot] = out_sos;
      output_eos[slot] = out_eos;
      output_data[slot] = out_data;
      edge_ns[slot] = now_ns;

      // metrology reset reaching the pixel side
      if (!met_pin && met_pin_before_pixel) begin
        reset_event fresh = new(cycle);
`ifdef FDC_BLANK
        fresh.late = (now_ns - met_fall_ns < SETUP_WINDOW_NS);
`endif
        events.push_back(fresh);
      end
      if (met_pin && !met_pin_before_pixel && events.size() != 0 && events[$].rise == NEVER)
        events[$].rise = cycle;
      met_pin_before_pixel = met_pin;

      // the beat at the second edge after the fall is still taken in, and the third clears
      if (!pixel_pin && pixel_pin_before) begin
        pixel_reset_from = cycle + 2;
        pixel_reset_until = NEVER;
      end
      if (pixel_pin && !pixel_pin_before && pixel_seen_low)
        pixel_reset_until = cycle + 2;
      if (!pixel_pin) pixel_seen_low = 1;
      pixel_pin_before = pixel_pin;
      if (cycle == pixel_reset_from)
        reset_front_end();

      if (cycle >= pixel_reset_from && cycle < pixel_reset_until) begin
        // beats are ignored in reset
      end else begin
        front_end(in_valid, in_sos, in_eos, in_data);
      end

      if (cycle >= TIMELINE_LAG)
        advance_timelines(cycle - TIMELINE_LAG);
      if (cycle >= CHECK_LAG)
        check_output(cycle - CHECK_LAG);
    endfunction

    function void reset_front_end();
      state = IDLE;
      if (current != null) current.aborted = 1;
      current = null;

      // The beat due at this edge was loaded into the output register at the
      // edge before, so it still leaves, and every later one is lost.
      for (int index = expected.size() - 1; index >= 0; index--) begin
        beat_record beat = expected[index];
        if (beat.due > cycle) begin
          read_sure[beat.complete % HISTORY] = 0;
          beat.stripe.beats_dropped++;
          expected.delete(index);
        end
      end
    endfunction

    function void front_end(bit valid, bit sos, bit eos, logic [31:0] data);
      if (state == FLUSH) begin
        longint step = cycle - current.eos_cycle;
        if (step <= FLUSH_BEATS) begin
          int flush_row = current.rows + int'((step - 1) / BEATS);
          complete_from(flush_row, int'((step - 1) % BEATS));
          return;
        end
        state = IDLE;
        current = null;
      end
      if (state == IDLE) begin
        if (!(valid && sos)) return;
        current = new(stripes.size(), cycle, events.size());
        current.row_period = next_row_period;
        next_row_period = 0;
        stripes.push_back(current);
        starts.push_back(current);
        state = STRIPE;
        row = 0;
        column = 0;
      end
      if (!valid) return;

      for (int lane = 0; lane < LANES; lane++)
        current.pixels.push_back(data[8*lane +: 8]);
      current.arrival.push_back(cycle);
      complete_from(row, column);
      if (column == BEATS - 1 && eos) begin
        current.rows = row + 1;
        current.eos_cycle = cycle;
        state = FLUSH;
      end else if (column == BEATS - 1) begin
        row++;
        column = 0;
      end else begin
        column++;
      end
    endfunction

    // beat (y, j) on the pins completes the output beats behind it
    function void complete_from(int y, int j);
      if (y < 2) return;
      if (j >= 1) expect_beat(y - 2, j - 1, cycle);
      if (j == BEATS - 1) expect_beat(y - 2, BEATS - 1, cycle + 1);
    endfunction

    function void expect_beat(int out_row, int out_column, longint completion);
      beat_record beat = new(current, out_row, out_column, completion);
      int slot = int'(completion % HISTORY);
      expected.push_back(beat);
      current.beats_expected++;
      read_tag[slot] = completion;
      read_sure[slot] = 1;
    endfunction

    // command timelines

    function bit read_possible(longint at);
      for (int offset = READ_FIRST; offset <= READ_LAST; offset++)
        if (read_tag[(at - offset) % HISTORY] == at - offset) return 1;
      return 0;
    endfunction

    function bit read_certain(longint at);
      for (int offset = READ_FIRST; offset <= READ_LAST; offset++) begin
        int slot = int'((at - offset) % HISTORY);
        if (read_tag[slot] != at - offset || !read_sure[slot]) return 0;
      end
      return 1;
    endfunction

    // the reset reaches the pixel side at the third or fourth edge after the
    // fall, and releases at the third or later
    function bit command_reset(int line, longint now);
      bit in_reset = 0;
      bit first = 0;
      longint bound = NEVER;
      for (int index = events.size() - 1; index >= 0 && index >= events.size() - 3; index--) begin
        reset_event event_seen = events[index];
        longint from = event_seen.fall + ((line == 0) ? 4 : 1);
        longint release_at = (event_seen.rise == NEVER) ? NEVER : event_seen.rise + ((line == 0) ? 2 : 4);
        if (now >= from && now < release_at) begin
          in_reset = 1;
          bound = event_seen.rise;
          if (now == from) begin
            first = 1;
            bank_before_reset[line] = active[line].height_bank ? 0 : 1;
            pending[line] = reset_set();
            active[line] = active_reset_set();
            complete[line] = 0;
          end
        end
      end
      if (!in_reset) return 0;

      while (next_command[line] < commands.size() && commands[next_command[line]].accepted < bound) begin
        command_record lost_command = commands[next_command[line]];
        lost_command.landed[line] = LOST;
        if (line == 1) lost_command.bank = bank_before_reset[1];
        next_command[line]++;
      end

      // a tile word that only the early timeline wrote leaves its height unknown
      if (line == 0 && first) begin
        foreach (commands[index]) begin
          command_record command = commands[index];
          if (command.kind == TILE && command.landed[1] == LOST && command.landed[0] >= 0)
            height_known[command.bank][command.index] = 0;
        end
      end
      return 1;
    endfunction

    function void swap(int line);
      if (!complete[line]) return;
      active[line].focal = pending[line].focal;
      active[line].scale = pending[line].scale;
      active[line].row_step = pending[line].row_step;
      active[line].kernel_bank = pending[line].kernel_bank;
      active[line].ceiling = pending[line].ceiling;
      active[line].height_bank = active[line].height_bank ? 0 : 1;
      complete[line] = 0;
    endfunction

    function void land(int line, longint now);
      command_record command;
      bit blocked;
      if (next_command[line] >= commands.size()) return;
      command = commands[next_command[line]];
      if (now < command.accepted + ((line == 0) ? 0 : LANDING_WINDOW)) return;
      if (command.kind == KERNEL)
        blocked = (line == 0) ? read_certain(now) : read_possible(now);
      else
        blocked = complete[line];
      if (blocked) return;

      command.landed[line] = now;
      next_command[line]++;
      case (command.kind)
        FOCAL: pending[line].focal = command.first_value;
        SCALE: begin
          pending[line].scale = command.first_value;
          pending[line].row_step = command.second_value;
        end
        BANK: pending[line].kernel_bank = command.first_value;
        CEILING: pending[line].ceiling = command.first_value;
        TILE: begin
          int bank = active[line].height_bank ? 0 : 1;
          if (line == 1) begin
            command.bank = bank;
            height_upper[bank][command.index] = command.first_value;
            height_lower[bank][command.index] = command.second_value;
            height_known[bank][command.index] = 1;
          end
          if (command.index == BEATS - 1) complete[line] = 1;
        end
        default: ;
      endcase
    endfunction

    function void advance_timelines(longint now);
      stripe_record starting = null;
      if (starts.size() != 0 && starts[0].start == now) starting = starts.pop_front();

      // the early line lands before a swap in the same cycle, the late line after
      for (int line = 0; line < 2; line++) begin
        if (command_reset(line, now)) continue;
        if (line == 1 && starting != null) swap(line);
        land(line, now);
        if (line == 0 && starting != null) swap(line);
      end

      if (starting != null) begin
        int bank = active[1].height_bank;
`ifdef FDC_BLANK
        // A start in the cycles where one timeline has taken a metrology
        // reset and the other not yet is blank whichever set it takes.
        if (!same_set(active[0], active[1]) && reset_between_lines(now)) begin
          starting.set = active_reset_set();
          starting.resolved = 1;
          return;
        end
`endif
        if (!same_set(active[0], active[1]))
          bench_fail($sformatf("stripe %0d starts too close to a set completion or a metrology reset to predict its set",
                               starting.number));
        starting.set = active[1];
        for (int point = 0; point < BEATS; point++) begin
          starting.upper[point] = height_upper[bank][point];
          starting.lower[point] = height_lower[bank][point];
          starting.known[point] = height_known[bank][point];
        end
        starting.resolved = 1;
      end
    endfunction

`ifdef FDC_BLANK
    function bit reset_between_lines(longint now);
      foreach (events[index])
        if (now >= events[index].fall + 1 && now < events[index].fall + 4) return 1;
      return 0;
    endfunction
`endif

    // kernel words that a read of address at completion cycle E may return
    function bit kernel_candidates(int address, longint completion, ref logic [63:0] words[$]);
      command_record history[$] = kernel_history[address];
      int base = -1;
      words.delete();
      for (int index = history.size() - 1; index >= 0; index--) begin
        if (history[index].landed[1] >= 0 && history[index].landed[1] < completion + READ_FIRST) begin
          base = index;
          break;
        end
      end
      if (base < 0) return 0;
      words.push_back(history[base].word);
      for (int index = base + 1; index < history.size(); index++)
        if (history[index].landed[0] >= 0 && history[index].landed[0] <= completion + READ_LAST)
          words.push_back(history[index].word);
      return 1;
    endfunction

    function bit pixel_class(stripe_record stripe, stripe_set_t set, int out_row, int x, output int result);
      int point = x / LANES;
      int lane = x % LANES;
      int next_point = (point + 1 < BEATS) ? point + 1 : BEATS - 1;
      if (set.scale == 0) begin
        result = 0;
        return 1;
      end
      if (!stripe.known[point] || !stripe.known[next_point]) begin
        result = 0;
        return 0;
      end
      result = focus_class(stripe.upper[point], stripe.upper[next_point],
                           stripe.lower[point], stripe.lower[next_point],
                           lane, row_weight(out_row, set.row_step), set.focal, set.scale);
      return 1;
    endfunction

`ifdef FDC_BLANK
    // A reset counts for a stripe's beats where it acts after the stripe's
    // swap, at the edge after its start. One that acts earlier is in the
    // stripe's set already.
    function int beat_source(beat_record beat);
      int source = FROM_STRIPE_SET;
      foreach (events[index]) begin
        reset_event event_seen = events[index];
        longint blank_from = event_seen.fall + BLANK_EDGE;
        if (event_seen.fall + event_seen.late < beat.stripe.start) continue;
        if (beat.complete >= blank_from + event_seen.late)
          source = FROM_RESET_SET;
        else if (beat.complete >= blank_from - BLANK_BEFORE && source == FROM_STRIPE_SET)
          source = FROM_EITHER_SET;
      end
      return source;
    endfunction
`else
    function int beat_source(beat_record beat);
      int source = FROM_STRIPE_SET;
      foreach (events[index]) begin
        reset_event event_seen = events[index];
        longint reach = event_seen.fall + 3;
        if (beat.complete > reach) event_seen.completions++;
        if (index < beat.stripe.first_reset_event || beat.complete < event_seen.fall - EITHER_BEFORE) continue;
        if (event_seen.completions > 16 && beat.complete >= reach + 32)
          source = FROM_RESET_SET;
        else if (source == FROM_STRIPE_SET)
          source = FROM_EITHER_SET;
      end
      return source;
    endfunction
`endif

    // output check, CHECK_LAG cycles behind the pins

    function void check_output(longint at);
      int slot = int'(at % HISTORY);
      beat_record beat;
      while (expected.size() != 0 && expected[0].due < at) begin
        beat = expected.pop_front();
        if (at > check_from) bench_fail("output beat skipped by the checker");
      end
      if (expected.size() != 0 && expected[0].due == at) begin
        beat = expected.pop_front();
        if (at >= check_from) compare_beat(beat, slot);
        return;
      end
      if (at < check_from) return;
      if (output_valid[slot])
        fail($sformatf("cycle %0d: output beat 0x%08x with sos %0d eos %0d where none is due",
                       at, output_data[slot], output_sos[slot], output_eos[slot]));
      else if (output_sos[slot] || output_eos[slot])
        fail($sformatf("cycle %0d: pix_out_sos or pix_out_eos high while pix_out_valid is low", at));
    endfunction

    function void compare_beat(beat_record beat, int slot);
      stripe_record stripe = beat.stripe;
      stripe_record next = null;
      stripe_set_t options[$];
      int ceilings[$];
      logic [31:0] expected_data = '0;
      bit matched = 1;
      bit distinct = 0;
      bit mixed = 0;
      int source;
      longint latency;
      string place = $sformatf("stripe %0d beat (%0d, %0d) due in cycle %0d", stripe.number, beat.row, beat.column, beat.due);

      if (!output_valid[slot]) begin
        fail({place, ": no output beat"});
        return;
      end
      if (!stripe.resolved) bench_fail({place, ": stripe set not resolved"});

      source = beat_source(beat);
`ifdef FDC_BLANK
      if (source == FROM_EITHER_SET) either_beats++;
`else
      if (source != FROM_RESET_SET) options.push_back(stripe.set);
      if (source != FROM_STRIPE_SET) options.push_back(reset_set());
      if (source == FROM_EITHER_SET) either_beats++;

      // Near a metrology reset the ceiling may come from either set, whichever
      // kernel word the beat read.
      foreach (options[option]) ceilings.push_back(options[option].ceiling);
      if (ceilings.size() == 2 && ceilings[0] == ceilings[1]) void'(ceilings.pop_back());
`endif

      if (stripe.number + 1 < stripes.size() && stripes[stripe.number + 1].start < beat.due
          && stripes[stripe.number + 1].resolved)
        next = stripes[stripe.number + 1];

`ifdef FDC_BLANK
      matched = blank_lanes(beat, slot, source, next, expected_data, distinct);
`else
      for (int lane = 0; lane < LANES; lane++) begin
        int x = beat.column * LANES + lane;
        int got = output_data[slot][8*lane +: 8];
        longint sums[6];
        bit lane_ok = 0;
        bit lane_whole = 0;
        bit lane_cut = 0;
        bit first_value = 1;
        int matched_full = -1;
        for (int index = 0; index < 6; index++) sums[index] = 0;
        for (int dy = -2; dy <= 2; dy++)
          for (int dx = -2; dx <= 2; dx++) begin
            int term = sum_index(dy, dx);
            sums[term] += stripe.pixel(beat.row + dy, x + dx);
          end

        foreach (options[option]) begin
          int focus;
          int address;
          logic [63:0] words[$];
          if (!pixel_class(stripe, options[option], beat.row, x, focus)) begin
            bench_fail({place, ": heights used before they were written"});
            continue;
          end
          if (options[option].scale != 0) class_seen[focus + 32] = 1;
          address = options[option].kernel_bank * 64 + (focus & 63);
          if (!kernel_candidates(address, beat.complete, words)) begin
            if (!kernel_warned[address])
              bench_fail($sformatf("%s: kernel address %0d read before it was written", place, address));
            kernel_warned[address] = 1;
            lane_ok = 1;
            lane_whole = 1;
            continue;
          end
          foreach (words[index]) begin
            int full = filter_pixel(sums, words[index]);
            foreach (ceilings[choice]) begin
              int value = under_ceiling(full, ceilings[choice]);
              if (first_value) expected_data[8*lane +: 8] = value[7:0];
              first_value = 0;
              if (value == got) begin
                lane_ok = 1;
                matched_full = full;
                if (index != 0) newer_word_matches++;
                if (ceilings[choice] == options[option].ceiling) lane_whole = 1;
                if (full > ceilings[choice]) lane_cut = 1;
              end
            end
          end
        end
        if (!lane_ok) matched = 0;
        if (lane_ok && !lane_whole) begin
          mixed_lanes++;
          mixed = 1;
        end
        if (lane_cut) stripe.cut_lanes++;
        if (matched_full >= 0) begin
          if (next != null && under_ceiling(matched_full, next.set.ceiling) != got) distinct = 1;
          if (source == FROM_RESET_SET && under_ceiling(matched_full, stripe.set.ceiling) != got) reset_ceiling_lanes++;
        end
      end
`endif

      if (mixed) begin
        mixed_beats++;
        if (mixed_beats <= 4)
          $display("note: %s, completed in cycle %0d: matched only with the kernel word of one set and the ceiling of the other",
                   place, beat.complete);
      end
      if (next != null) begin
        stripe.late_beats++;
        if (distinct) stripe.late_distinct++;
      end

      if (!matched)
        fail($sformatf("%s: expected 0x%08x, got 0x%08x", place, expected_data, output_data[slot]));
      if (output_sos[slot] != beat.first || output_eos[slot] != beat.last)
        fail($sformatf("%s: expected sos %0d eos %0d, got sos %0d eos %0d",
                       place, beat.first, beat.last, output_sos[slot], output_eos[slot]));

      beats_checked++;
      stripe.beats_seen++;
      if (stripe.beats_seen == 1) begin
        stripe.first_output_ns = edge_ns[slot];
        stripe.first_output_cycle = beat.due;
      end
      stripe.last_output_ns = edge_ns[slot];
      stripe.last_output_cycle = beat.due;
      latency = beat.due - stripe.arrival[beat.row * BEATS + beat.column];
      if (latency > stripe.max_latency) stripe.max_latency = latency;
      if (stripe.row_period != 0) begin
        if (latency > 2 * stripe.row_period + 12)
          fail($sformatf("%s: latency %0d over two rows of %0d cycles plus 12", place, latency, stripe.row_period));
        if (beat.row + 2 < stripe.rows && latency != 2 * stripe.row_period + 10)
          fail($sformatf("%s: latency %0d, expected %0d", place, latency, 2 * stripe.row_period + 10));
      end
    endfunction

`ifdef FDC_BLANK
    // Release 1.3: every lane takes the class and kernel word of the beat's
    // own set. It leaves at the set's ceiling, or as 0 where a metrology reset
    // may have reached the beat, and must be 0 where the reset surely has.
    function bit blank_lanes(beat_record beat, int slot, int source, stripe_record next,
                             output logic [31:0] expected_data, output bit distinct);
      stripe_record stripe = beat.stripe;
      stripe_set_t set = stripe.set;
      bit matched = 1;
      bit own_above_zero = 0;
      bit all_zero = 1;
      string place = $sformatf("stripe %0d beat (%0d, %0d) due in cycle %0d", stripe.number, beat.row, beat.column, beat.due);
      expected_data = '0;
      distinct = 0;

      for (int lane = 0; lane < LANES; lane++) begin
        int x = beat.column * LANES + lane;
        int got = output_data[slot][8*lane +: 8];
        longint sums[6];
        int focus;
        int address;
        logic [63:0] words[$];
        bit known = 0;
        bit lane_ok = 0;
        bit lane_cut = 0;
        bit first_value = 1;
        int matched_full = -1;
        int own_full = -1;
        for (int index = 0; index < 6; index++) sums[index] = 0;
        for (int dy = -2; dy <= 2; dy++)
          for (int dx = -2; dx <= 2; dx++)
            sums[sum_index(dy, dx)] += stripe.pixel(beat.row + dy, x + dx);
        if (got != 0) all_zero = 0;

        // the beat's own set
        if (pixel_class(stripe, set, beat.row, x, focus)) begin
          if (set.scale != 0) class_seen[focus + 32] = 1;
          address = set.kernel_bank * 64 + (focus & 63);
          known = kernel_candidates(address, beat.complete, words);
        end else if (source != FROM_RESET_SET && set.ceiling != 0) begin
          bench_fail({place, ": heights used before they were written"});
        end
        if (known) begin
          foreach (words[index]) begin
            int full = filter_pixel(sums, words[index]);
            int value = under_ceiling(full, set.ceiling);
            if (own_full < 0) own_full = full;
            if (first_value && source != FROM_RESET_SET) expected_data[8*lane +: 8] = value[7:0];
            first_value = 0;
            if (value != 0) own_above_zero = 1;
            if (value == got && source != FROM_RESET_SET) begin
              lane_ok = 1;
              matched_full = full;
              if (index != 0) newer_word_matches++;
              if (full > set.ceiling) lane_cut = 1;
            end
          end
        end else if (source != FROM_RESET_SET && set.ceiling != 0) begin
          if (!kernel_warned[address])
            bench_fail($sformatf("%s: kernel address %0d read before it was written", place, address));
          kernel_warned[address] = 1;
          lane_ok = 1;
        end

        // a ceiling of 0 or the blank gives 0 whatever the kernel word
        if (got == 0 && (source != FROM_STRIPE_SET || set.ceiling == 0)) begin
          lane_ok = 1;
          if (own_full > 0) begin
            lane_cut = 1;
            if (matched_full < 0) matched_full = own_full;
          end
        end

        if (source == FROM_RESET_SET) begin
          logic [63:0] reset_words[$];
          if (own_full >= 0 && under_ceiling(own_full, set.ceiling) != 0) reset_ceiling_lanes++;
          if (kernel_candidates(0, beat.complete, reset_words))
            foreach (reset_words[index])
              if (under_ceiling(filter_pixel(sums, reset_words[index]), set.ceiling) != 0) begin
                reset_word_lanes++;
                break;
              end
        end

        if (!lane_ok) matched = 0;
        if (lane_cut) stripe.cut_lanes++;
        if (matched_full >= 0 && next != null && under_ceiling(matched_full, next.set.ceiling) != got) distinct = 1;
      end

      if (source == FROM_RESET_SET) blank_beats++;
      if (source == FROM_EITHER_SET && all_zero && own_above_zero) window_zero_beats++;
      if (source == FROM_EITHER_SET && !(all_zero && own_above_zero)) window_own_beats++;
      return matched;
    endfunction
`endif

    // metrology clock edge

    function void reset_decoder();
      expect_header = 1;
      packet_type = 0;
      packet_address = 0;
      packet_length = 0;
      payload_index = 0;
      kernel_low = '0;
    endfunction

    function void metrology_edge(bit valid, bit ready, logic [31:0] data, bit last, bit reset_pin);
      bit decoder_in_reset;
      met_edge++;
      if (!reset_pin && met_pin_before) begin
        met_fall_edge = met_edge;
        met_rise_edge = NEVER;
      end
      if (reset_pin && !met_pin_before) begin
        met_rise_edge = met_edge;
        met_released = met_seen_low;
      end
      if (!reset_pin) met_seen_low = 1;
      met_pin_before = reset_pin;

      // the decoder is reset from the second edge after the fall to the third after the rise
      decoder_in_reset = (met_edge >= met_fall_edge + 1 && met_edge < met_rise_edge + 2);
      if (met_edge == met_fall_edge + 1) reset_decoder();

      // met_tready may still be high at the second edge, and must be at the third after the rise
      if (met_checks) begin
        if (met_edge >= met_fall_edge + 2 && met_edge <= met_rise_edge + 1 && ready)
          fail($sformatf("metrology edge %0d: met_tready high while the command path is in reset", met_edge));
        if (met_edge == met_rise_edge + 2 && !ready)
          fail($sformatf("metrology edge %0d: met_tready low at the third edge after the reset was released", met_edge));
        if (next_command[1] == commands.size() && !decoder_in_reset && met_edge > met_rise_edge + 6)
          quiet_edges++;
        else
          quiet_edges = 0;
        if (quiet_edges > 8 && !ready)
          fail($sformatf("metrology edge %0d: met_tready low with the command FIFO empty", met_edge));
      end

      if (valid && ready && !decoder_in_reset && met_released) decode(data, last);
    endfunction

    function void decode(logic [31:0] data, bit last);
      int capacity;
      if (expect_header) begin
        packet_type = data[31:24];
        packet_address = data[23:16];
        packet_length = data[15:0];
        payload_index = 0;
        expect_header = last;
        return;
      end

      case (packet_type)
        FOCAL, SCALE, BANK: capacity = 1;
`ifdef FDC_CEILING
        CEILING: capacity = 1;
`endif
        KERNEL: capacity = 512;
        TILE: capacity = BEATS;
        default: capacity = 0;
      endcase
      if (payload_index < packet_length && payload_index < capacity) begin
        command_record command;
        case (packet_type)
          FOCAL: begin
            command = new(FOCAL, cycle);
            command.first_value = int'($signed(data[15:0]));
          end
          SCALE: begin
            command = new(SCALE, cycle);
            command.first_value = int'(data[15:0]);
            command.second_value = int'(data[31:16]);
          end
          BANK: begin
            command = new(BANK, cycle);
            command.first_value = int'(data[1:0]);
          end
          CEILING: begin
            command = new(CEILING, cycle);
            command.first_value = int'(data[7:0]);
          end
          TILE: begin
            command = new(TILE, cycle);
            command.index = payload_index;
            command.first_value = int'($signed(data[15:0]));
            command.second_value = int'($signed(data[31:16]));
          end
          KERNEL: begin
            if (payload_index % 2 == 0) begin
              kernel_low = data;
            end else begin
              command = new(KERNEL, cycle);
              command.address = (packet_address + payload_index / 2) % 256;
              command.word = {4'b0, data[27:0], kernel_low};
              kernel_history[command.address].push_back(command);
            end
          end
          default: ;
        endcase
        if (command != null) commands.push_back(command);
      end
      payload_index++;
      if (last) expect_header = 1;
    endfunction

    function int classes_covered();
      int count = 0;
      foreach (class_seen[index]) count += class_seen[index];
      return count;
    endfunction

  endclass

endpackage

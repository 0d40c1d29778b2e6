package dcn_bench_pkg;

  localparam int OUT_CHANNELS = dcn_pkg::OUT_CHANNELS;
  localparam int SLICES = 4;
  localparam int LATENCY = 36;

  typedef class dcn_group;

  localparam logic [11:0] ADDR_CTRL = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h004;
  localparam logic [11:0] ADDR_SHAPE = 12'h008;
  localparam logic [11:0] ADDR_REQUANT = 12'h00C;
  localparam logic [11:0] ADDR_BIAS0 = 12'h010;

  localparam logic [31:0] SHAPE_MASK = 32'h0FFF_077F;
  localparam logic [31:0] REQUANT_MASK = 32'hFF1F_FFFF;

  localparam logic [31:0] STATUS_CMD_PENDING = 32'h1;
  localparam logic [31:0] STATUS_CLEAR_PENDING = 32'h2;
  localparam logic [31:0] STATUS_GROUP_ACTIVE = 32'h4;
  localparam logic [31:0] STATUS_LOAD_ACTIVE = 32'h8;

  typedef struct packed {
    logic [6:0] width_m1;
    logic [2:0] passes;
    logic [11:0] rows_m1;
    logic [15:0] scale;
    logic [4:0] shift;
    logic [7:0] zero_point;
    logic [3:0][31:0] bias;
  } dcn_config_t;

  function automatic dcn_config_t reset_config();
    dcn_config_t cfg;
    cfg = '0;
    cfg.passes = 3'd1;
    return cfg;
  endfunction

  function automatic logic [31:0] shape_word(dcn_config_t cfg);
    return {4'd0, cfg.rows_m1, 5'd0, cfg.passes, 1'b0, cfg.width_m1};
  endfunction

  function automatic logic [31:0] requant_word(dcn_config_t cfg);
    return {cfg.zero_point, 3'd0, cfg.shift, cfg.scale};
  endfunction

  // random numbers and stimulus live in classes because Verilator calls class methods but
  // inlines every package function at each call, which multiplies the unrolled loops
  class random_source;

    static int unsigned rng_state = 32'h1234_5678;

    static function void rng_seed(int unsigned seed);
      rng_state = seed * 32'h9E37_79B9 + 32'h6A09_E667;
      if (rng_state == 0) begin
        rng_state = 32'h1;
      end
      repeat (8) begin
        void'(rand32());
      end
    endfunction

    static function int unsigned rand32();
      int unsigned value;
      value = rng_state;
      value = value ^ (value << 13);
      value = value ^ (value >> 17);
      value = value ^ (value << 5);
      rng_state = value;
      return value;
    endfunction

    static function int rand_range(int low, int high);
      if (high <= low) begin
        return low;
      end
      return low + int'(rand32() % (high - low + 1));
    endfunction

    static function bit rand_percent(int percent);
      return int'(rand32() % 100) < percent;
    endfunction

    static function logic [255:0] rand256();
      logic [255:0] value;
      for (int i = 0; i < 8; i++) begin
        value[32*i +: 32] = rand32();
      end
      return value;
    endfunction

  endclass

  function automatic void rng_seed(int unsigned seed);
    random_source::rng_seed(seed);
  endfunction

  function automatic int unsigned rand32();
    return random_source::rand32();
  endfunction

  function automatic int rand_range(int low, int high);
    return random_source::rand_range(low, high);
  endfunction

  function automatic bit rand_percent(int percent);
    return random_source::rand_percent(percent);
  endfunction

  function automatic logic [255:0] rand256();
    return random_source::rand256();
  endfunction

  // run verdict
  class bench_log;

    static string run = "";
    static int errors = 0;
    static string first = "";
    static bit finished = 0;

    static function void finish();
      if (finished) begin
        return;
      end
      finished = 1;
      if (errors == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL %0d errors in %s, first: %s", errors, run, first);
      end
      $finish;
    endfunction

    static function void error(string message, real time_ns, longint core_cycle, longint hclk_cycle);
      errors++;
      if (errors == 1) begin
        first = $sformatf("core cycle %0d: %s", core_cycle, message);
      end
      if (errors <= 25) begin
        $display("MISMATCH %s t=%0.3fns core cycle %0d hclk cycle %0d: %s", run, time_ns, core_cycle, hclk_cycle, message);
      end
      if (errors >= 25) begin
        finish();
      end
    endfunction

  endclass

  // reference arithmetic

  function automatic int clamp(int value, int low, int high);
    if (value < low) begin
      return low;
    end
    if (value > high) begin
      return high;
    end
    return value;
  endfunction

  function automatic void tap_fields(logic [255:0] desc, int tap, output int dy, output int dx, output int m);
    logic [27:0] field;
    field = desc[28*tap +: 28];
    dy = int'(signed'(field[9:0]));
    dx = int'(signed'(field[19:10]));
    m = int'(field[27:20]);
  endfunction

  function automatic void sample_position(int x, int width, int tap, int dy, int dx,
                                          output int row, output int frac_row,
                                          output int col, output int frac_col);
    int ky;
    int kx;
    int rpos;
    int cpos;
    int low;
    int high;
    ky = tap / 3;
    kx = tap % 3;
    rpos = clamp(4 * (ky + 2) + dy, 0, 28);
    low = 4 * (x - 8);
    if (low < 0) begin
      low = 0;
    end
    high = 4 * (x + 8);
    if (high > 4 * (width - 1)) begin
      high = 4 * (width - 1);
    end
    cpos = clamp(4 * (x + kx - 1) + dx, low, high);
    row = rpos >> 2;
    frac_row = rpos & 3;
    col = cpos >> 2;
    frac_col = cpos & 3;
  endfunction

  function automatic int tag_of(int row, int frac_row, int col, int frac_col);
    return (row << 11) | (col << 4) | (frac_row << 2) | frac_col;
  endfunction

  function automatic longint saturate32(longint value);
    if (value > 64'sd2147483647) begin
      return 64'sd2147483647;
    end
    if (value < -64'sd2147483648) begin
      return -64'sd2147483648;
    end
    return value;
  endfunction

  function automatic int requantize(longint total, dcn_config_t cfg);
    longint product;
    longint rounding;
    longint value;
    int shift;
    shift = int'(cfg.shift);
    product = total * longint'(cfg.scale);
    rounding = (shift == 0) ? 0 : (64'sd1 <<< (shift - 1));
    value = ((product + rounding) >>> shift) + longint'(signed'(cfg.zero_point));
    if (value > 127) begin
      value = 127;
    end
    if (value < -128) begin
      value = -128;
    end
    return int'(value);
  endfunction

  // stimulus

  typedef enum int {
    OFFSET_GRID,
    OFFSET_SMALL,
    OFFSET_WIDE,
    OFFSET_EXTREME,
    OFFSET_SAME_POINT,
    OFFSET_EDGE,
    OFFSET_SWEEP
  } offset_mode_t;

  typedef struct {
    int offset_weight [7];
    int feature_range;
    int weight_range;
    int modulation_full_percent;
    int mode_run;
  } stimulus_t;

  function automatic stimulus_t stimulus_mixed();
    stimulus_t stim;
    stim.offset_weight = '{10, 25, 15, 10, 10, 15, 15};
    stim.feature_range = 128;
    stim.weight_range = 128;
    stim.modulation_full_percent = 10;
    stim.mode_run = 12;
    return stim;
  endfunction

  function automatic stimulus_t stimulus_typical();
    stimulus_t stim;
    stim.offset_weight = '{5, 50, 30, 0, 5, 0, 10};
    stim.feature_range = 128;
    stim.weight_range = 64;
    stim.modulation_full_percent = 0;
    stim.mode_run = 4;
    return stim;
  endfunction

  // reuse-tag cache statistics, gathered while the tap issue is computed

  longint cache_lookups = 0;
  longint cache_hits = 0;
  longint cache_refills = 0;
  longint shared_taps = 0;
  bit row7_seen [4];
  bit last_column_seen [4];

  class dcn_group;
    int id;
    dcn_config_t cfg;
    int width;
    int passes;
    int rows;
    string label;

    logic [255:0] weight_word [SLICES][64];
    logic [255:0] window [];
    logic [255:0] desc [];
    logic [31:0] result [];
    longint totals [];
    longint pixel_edge [];

    // nine entries a pixel: the tag of each tap, then the tags in issue order and their misses
    int tap_tag [];
    int issue_tag [];
    bit issue_miss [];

    bit load_issued;
    bit started;
    bit aborted;
    bit done;
    bit retake;
    bit may_drop;
    longint take_deadline;
    realtime ready_time;
    realtime reset_time;
    int weights_accepted;
    int window_accepted;
    int desc_accepted;
    int results_seen;
    longint first_weight_edge;
    longint first_desc_edge;
    longint last_desc_edge;
    longint last_result_edge;
    realtime load_time;

    function new(int id, dcn_config_t cfg, string label);
      this.id = id;
      this.cfg = cfg;
      this.label = label;
      width = int'(cfg.width_m1) + 1;
      passes = int'(cfg.passes);
      rows = int'(cfg.rows_m1) + 1;
      window = new[rows * passes * width * 8];
      desc = new[rows * passes * width];
      pixel_edge = new[rows * passes * width];
      tap_tag = new[9 * rows * passes * width];
      issue_tag = new[9 * rows * passes * width];
      issue_miss = new[9 * rows * passes * width];
      result = new[rows * width];
      for (int k = 0; k < SLICES; k++) begin
        for (int a = 0; a < 64; a++) begin
          weight_word[k][a] = '0;
        end
      end
    endfunction

    function int weight_beats();
      return 36 * passes;
    endfunction

    function int window_beats();
      return rows * passes * width * 8;
    endfunction

    function int pixels();
      return rows * passes * width;
    endfunction

    function int results();
      return rows * width;
    endfunction

    function logic [255:0] weight_beat(int beat);
      logic [255:0] value;
      int quarter;
      int address;
      quarter = beat % 4;
      address = beat / 4;
      for (int k = 0; k < SLICES; k++) begin
        value[64*k +: 64] = weight_word[k][address][64*quarter +: 64];
      end
      return value;
    endfunction

    function int feature_byte(int pass_index, int col, int row, int channel);
      logic [255:0] beat;
      beat = window[(pass_index * width + col) * 8 + row];
      return int'(signed'(beat[8*channel +: 8]));
    endfunction

    function int weight_byte(int slice, int address, int out_channel, int lane);
      return int'(signed'(weight_word[slice][address][8*(8*out_channel + lane) +: 8]));
    endfunction

    // tap sum A[o] of one pixel in one pass
    function void tap_sum(int pass_index, int pass, int x, output longint total [4]);
      logic [255:0] d;
      int dy;
      int dx;
      int m;
      int row;
      int frac_row;
      int col;
      int frac_col;
      int w00;
      int w01;
      int w10;
      int w11;
      int vector [32];
      longint slice_sum [4];
      longint modulated;
      d = desc[pass_index * width + x];
      for (int o = 0; o < 4; o++) begin
        total[o] = 0;
      end
      for (int t = 0; t < 9; t++) begin
        tap_fields(d, t, dy, dx, m);
        sample_position(x, width, t, dy, dx, row, frac_row, col, frac_col);
        w00 = (4 - frac_row) * (4 - frac_col);
        w01 = (4 - frac_row) * frac_col;
        w10 = frac_row * (4 - frac_col);
        w11 = frac_row * frac_col;
        for (int c = 0; c < 32; c++) begin
          int acc;
          acc = w00 * feature_byte(pass_index, col, row, c);
          if (w01 != 0) begin
            acc += w01 * feature_byte(pass_index, col + 1, row, c);
          end
          if (w10 != 0) begin
            acc += w10 * feature_byte(pass_index, col, row + 1, c);
          end
          if (w11 != 0) begin
            acc += w11 * feature_byte(pass_index, col + 1, row + 1, c);
          end
          vector[c] = (acc + 8) >>> 4;
        end
        for (int o = 0; o < OUT_CHANNELS; o++) begin
          slice_sum[o] = 0;
          for (int k = 0; k < SLICES; k++) begin
            for (int j = 0; j < 8; j++) begin
              slice_sum[o] += vector[8*k + j] * weight_byte(k, 9 * pass + t, o, j);
            end
          end
          modulated = (slice_sum[o] * m + 128) >>> 8;
          total[o] += modulated;
        end
      end
    endfunction

    // tap issue of every pixel: sorted order, a lookup by the first tap of each reuse group that
    // finds the oldest valid match, fifo allocation and a clear per pass
    function void issue_taps(int pass_index);
      int entry_tag [16];
      bit entry_valid [16];
      int pointer;
      int seen [$];
      for (int e = 0; e < 16; e++) begin
        entry_valid[e] = 0;
        entry_tag[e] = 0;
      end
      pointer = 0;
      for (int x = 0; x < width; x++) begin
        int pixel;
        int tags [9];
        int dy;
        int dx;
        int m;
        int row;
        int frac_row;
        int col;
        int frac_col;
        pixel = pass_index * width + x;
        for (int t = 0; t < 9; t++) begin
          tap_fields(desc[pixel], t, dy, dx, m);
          sample_position(x, width, t, dy, dx, row, frac_row, col, frac_col);
          tags[t] = tag_of(row, frac_row, col, frac_col);
          tap_tag[9 * pixel + t] = tags[t];
          if (row == 7) begin
            row7_seen[frac_col] = 1;
          end
          if (col == width - 1) begin
            last_column_seen[frac_row] = 1;
          end
        end
        tags.sort();
        for (int i = 0; i < 9; i++) begin
          bit hit;
          issue_tag[9 * pixel + i] = tags[i];
          issue_miss[9 * pixel + i] = 0;
          if (i > 0 && tags[i] == tags[i-1]) begin
            shared_taps++;
            continue;
          end
          cache_lookups++;
          hit = 0;
          for (int age = 0; age < 16; age++) begin
            int e;
            e = (pointer + age) % 16;
            if (entry_valid[e] && entry_tag[e] == tags[i]) begin
              hit = 1;
              break;
            end
          end
          if (hit) begin
            cache_hits++;
          end else begin
            foreach (seen[s]) begin
              if (seen[s] == tags[i]) begin
                cache_refills++;
                break;
              end
            end
            seen.push_back(tags[i]);
            entry_valid[pointer] = 1;
            entry_tag[pointer] = tags[i];
            pointer = (pointer + 1) % 16;
          end
          issue_miss[9 * pixel + i] = !hit;
        end
      end
    endfunction

    function void compute_totals();
      longint total [4];
      longint partial [4];
      totals = new[rows * width * 4];
      for (int tile = 0; tile < rows; tile++) begin
        for (int x = 0; x < width; x++) begin
          for (int p = 0; p < passes; p++) begin
            tap_sum(tile * passes + p, p, x, total);
            for (int o = 0; o < 4; o++) begin
              longint base;
              base = (p == 0) ? longint'(signed'(cfg.bias[o])) : partial[o];
              partial[o] = saturate32(total[o] + base);
            end
          end
          for (int o = 0; o < 4; o++) begin
            totals[(tile * width + x) * 4 + o] = partial[o];
          end
        end
        for (int p = 0; p < passes; p++) begin
          issue_taps(tile * passes + p);
        end
      end
    endfunction

    function void compute_results();
      for (int i = 0; i < rows * width; i++) begin
        logic [31:0] word;
        word = '0;
        for (int o = 0; o < OUT_CHANNELS; o++) begin
          word[8*o +: 8] = 8'(requantize(totals[i * 4 + o], cfg));
        end
        result[i] = word;
      end
    endfunction

    // scale and shift that bring the largest total near the int8 range
    function void fit_requant(int headroom);
      longint largest;
      longint scaled;
      int shift;
      largest = 1;
      foreach (totals[i]) begin
        if (totals[i] > largest) begin
          largest = totals[i];
        end
        if (-totals[i] > largest) begin
          largest = -totals[i];
        end
      end
      cfg.scale = 16'(rand_range(1, 65535));
      scaled = largest * longint'(cfg.scale);
      shift = 0;
      while (shift < 31 && (scaled >>> shift) > longint'(headroom)) begin
        shift++;
      end
      cfg.shift = 5'(shift);
    endfunction

  endclass

  class stimulus_source;

    static function int pick_mode(stimulus_t stim);
      int sum;
      int pick;
      sum = 0;
      foreach (stim.offset_weight[i]) begin
        sum += stim.offset_weight[i];
      end
      pick = rand_range(0, sum - 1);
      foreach (stim.offset_weight[i]) begin
        if (pick < stim.offset_weight[i]) begin
          return i;
        end
        pick -= stim.offset_weight[i];
      end
      return 0;
    endfunction

    static function int rand_signed_byte(int range);
      if (range >= 128) begin
        return rand_range(-128, 127);
      end
      return rand_range(-range, range - 1);
    endfunction

    // quarter-pixel targets in the reach of pixel x
    static function void reach(int x, int width, output int low, output int high);
      low = 4 * (x - 8);
      if (low < 0) begin
        low = 0;
      end
      high = 4 * (x + 8);
      if (high > 4 * (width - 1)) begin
        high = 4 * (width - 1);
      end
    endfunction

    static function void edge_target(int x, int width, output int rpos, output int cpos);
      int low;
      int high;
      reach(x, width, low, high);
      rpos = rand_range(0, 28);
      cpos = rand_range(low, high);
      case (rand_range(0, 7))
        0: rpos = 28;
        1: rpos = rand_range(25, 27);
        2: cpos = high;
        3: cpos = (high >= 4) ? rand_range(high - 3, high - 1) : high;
        4: begin
          rpos = 28;
          cpos = high;
        end
        5: cpos = low;
        6: rpos = rand_range(0, 3);
        default: begin
          rpos = rand_range(24, 28);
          cpos = rand_range((high - 7 < low) ? low : high - 7, high);
        end
      endcase
    endfunction

    static function logic [255:0] make_descriptor(int x, int width, stimulus_t stim, int mode);
      logic [255:0] d;
      int same_rpos;
      int same_cpos;
      int low;
      int high;
      d = rand256();
      reach(x, width, low, high);
      same_rpos = rand_range(0, 28);
      same_cpos = rand_range(low, high);
      for (int t = 0; t < 9; t++) begin
        int ky;
        int kx;
        int dy;
        int dx;
        int m;
        int rpos;
        int cpos;
        ky = t / 3;
        kx = t % 3;
        case (mode)
          OFFSET_GRID: begin
            dy = 4 * rand_range(-1, 1);
            dx = 4 * rand_range(-1, 1);
          end
          OFFSET_SMALL: begin
            dy = rand_range(-6, 6);
            dx = rand_range(-6, 6);
          end
          OFFSET_WIDE: begin
            dy = rand_range(-48, 48);
            dx = rand_range(-48, 48);
          end
          OFFSET_EXTREME: begin
            dy = rand_percent(50) ? (rand_percent(50) ? 511 : -512) : rand_range(-512, 511);
            dx = rand_percent(50) ? (rand_percent(50) ? 511 : -512) : rand_range(-512, 511);
          end
          OFFSET_SAME_POINT: begin
            dy = same_rpos - 4 * (ky + 2);
            dx = same_cpos - 4 * (x + kx - 1);
          end
          OFFSET_EDGE: begin
            edge_target(x, width, rpos, cpos);
            dy = rpos - 4 * (ky + 2);
            dx = cpos - 4 * (x + kx - 1);
          end
          default: begin
            dy = rand_range(-2, 30) - 4 * (ky + 2);
            dx = rand_range(low - 2, high + 2) - 4 * (x + kx - 1);
          end
        endcase
        if (rand_percent(stim.modulation_full_percent)) begin
          m = rand_percent(50) ? 255 : 0;
        end else begin
          m = rand_range(0, 255);
        end
        d[28*t +: 28] = {8'(m), 10'(dx), 10'(dy)};
      end
      return d;
    endfunction

    static function void fill_group(dcn_group group, stimulus_t stim);
      int mode;
      int run_left;
      run_left = 0;
      mode = 0;
      for (int k = 0; k < SLICES; k++) begin
        for (int a = 0; a < 64; a++) begin
          group.weight_word[k][a] = rand256();
          for (int i = 0; i < 8 * OUT_CHANNELS; i++) begin
            group.weight_word[k][a][8*i +: 8] = 8'(rand_signed_byte(stim.weight_range));
          end
        end
      end
      foreach (group.window[i]) begin
        for (int c = 0; c < 32; c++) begin
          group.window[i][8*c +: 8] = 8'(rand_signed_byte(stim.feature_range));
        end
      end
      for (int i = 0; i < group.pixels(); i++) begin
        if (run_left == 0) begin
          mode = pick_mode(stim);
          run_left = rand_range(1, stim.mode_run);
        end
        run_left--;
        group.desc[i] = make_descriptor(i % group.width, group.width, stim, mode);
      end
    endfunction

    static function dcn_config_t random_shape(int width, int passes, int rows);
      dcn_config_t cfg;
      cfg = reset_config();
      cfg.width_m1 = 7'(width - 1);
      cfg.passes = 3'(passes);
      cfg.rows_m1 = 12'(rows - 1);
      cfg.zero_point = 8'(rand_range(-20, 20));
      for (int o = 0; o < 4; o++) begin
        case (rand_range(0, 9))
          0: cfg.bias[o] = rand_percent(50) ? 32'h7FFF_F000 : 32'h8000_0F00;
          1: cfg.bias[o] = rand32();
          default: cfg.bias[o] = 32'(rand_range(-50000, 50000));
        endcase
      end
      return cfg;
    endfunction

  endclass

  function automatic void fill_group(dcn_group group, stimulus_t stim);
    stimulus_source::fill_group(group, stim);
  endfunction

  // descriptors of the protocol sections

  typedef enum int {
    DESC_LOW_ROWS,
    DESC_FAR_REACH,
    DESC_FEW_TAGS,
    DESC_MIXED
  } desc_kind_t;

  class protocol_source;

    static function logic [27:0] tap_at(int tap, int x, int rpos, int cpos, int m);
      int dy;
      int dx;
      dy = rpos - 4 * (tap / 3 + 2);
      dx = cpos - 4 * (x + tap % 3 - 1);
      return {8'(m), 10'(dx), 10'(dy)};
    endfunction

    // all taps on rows 0 and 1, and the last in sorted order alone on its tag, so that a miss reads the lowest rows at the last read edge
    static function logic [255:0] low_rows(int x, int width);
      logic [255:0] d;
      int low;
      int high;
      int top;
      int last;
      int cpos;
      d = rand256();
      stimulus_source::reach(x, width, low, high);
      top = rand_percent(80) ? rand_range(1, 3) : rand_range(4, 7);
      last = rand_range(0, 8);
      cpos = rand_range(low, high) & ~3;
      for (int t = 0; t < 9; t++) begin
        int rpos;
        rpos = (t == last) ? top : rand_range(0, top - 1);
        d[28*t +: 28] = tap_at(t, x, rpos, cpos, rand_range(64, 255));
      end
      return d;
    endfunction

    // taps clamped to both ends of the reach and spread between them
    static function logic [255:0] far_reach(int x, int width);
      logic [255:0] d;
      int low;
      int high;
      d = rand256();
      stimulus_source::reach(x, width, low, high);
      for (int t = 0; t < 9; t++) begin
        int cpos;
        case (rand_range(0, 9))
          0, 1, 2: cpos = low - rand_range(0, 40);
          3, 4, 5: cpos = high + rand_range(0, 40);
          6: cpos = (low + 3 > high) ? high : rand_range(low, low + 3);
          7: cpos = (high - 3 < low) ? low : rand_range(high - 3, high);
          default: cpos = rand_range(low, high);
        endcase
        d[28*t +: 28] = tap_at(t, x, rand_range(-2, 30), cpos, rand_range(32, 255));
      end
      return d;
    endfunction

    // nine taps on two or three positions, so that hits follow the miss that fills their entry
    static function logic [255:0] few_tags(int x, int width);
      logic [255:0] d;
      int low;
      int high;
      int count;
      int rpos [3];
      int cpos [3];
      d = rand256();
      stimulus_source::reach(x, width, low, high);
      count = rand_range(2, 3);
      for (int k = 0; k < 3; k++) begin
        rpos[k] = rand_range(0, 28);
        cpos[k] = rand_range(low, high);
      end
      for (int t = 0; t < 9; t++) begin
        int k;
        k = (t < count) ? t : rand_range(0, count - 1);
        d[28*t +: 28] = tap_at(t, x, rpos[k], cpos[k], rand_range(32, 255));
      end
      return d;
    endfunction

    static function logic [255:0] make(desc_kind_t kind, int x, int width);
      case (kind)
        DESC_LOW_ROWS: return low_rows(x, width);
        DESC_FAR_REACH: return far_reach(x, width);
        DESC_FEW_TAGS: return few_tags(x, width);
        default: return rand_percent(50) ? few_tags(x, width) : far_reach(x, width);
      endcase
    endfunction

    // when repeated, every pass of a tile takes the descriptors of its first pass and so the same tags
    static function void fill_descriptors(dcn_group group, desc_kind_t kind, bit repeated);
      for (int i = 0; i < group.pixels(); i++) begin
        int pass_index;
        pass_index = i / group.width;
        if (repeated && pass_index % group.passes != 0) begin
          group.desc[i] = group.desc[i - group.width];
        end else begin
          group.desc[i] = make(kind, i % group.width, group.width);
        end
      end
    endfunction

  endclass

  function automatic dcn_config_t random_shape(int width, int passes, int rows);
    return stimulus_source::random_shape(width, passes, rows);
  endfunction



  // macro instances are told apart by their instance names, which keep the RTL's instance and
  // generate block names in a flattened netlist too

  localparam int PLACE_OTHER = 0;
  localparam int PLACE_WINDOW = 1;
  localparam int PLACE_WEIGHTS = 2;

  typedef struct {
    int role;
    int slice;
    int bank;
    int half;
  } macro_place_t;

  class macro_names;

    static function int find(string name, string key);
      for (int i = 0; i + key.len() <= name.len(); i++) begin
        if (name.substr(i, i + key.len() - 1) == key) begin
          return i;
        end
      end
      return -1;
    endfunction

    // the first decimal digit after the key, or -1
    static function int digit_after(string name, string key);
      int at;
      at = find(name, key);
      if (at < 0) begin
        return -1;
      end
      for (int i = at + key.len(); i < name.len(); i++) begin
        if (name.getc(i) >= "0" && name.getc(i) <= "9") begin
          return int'(name.getc(i)) - int'("0");
        end
      end
      return -1;
    endfunction

    static function macro_place_t place(string name);
      macro_place_t result;
      result.role = PLACE_OTHER;
      result.slice = digit_after(name, "u_slice");
      result.bank = -1;
      result.half = -1;
      if (find(name, "u_window") >= 0) begin
        result.role = PLACE_WINDOW;
        result.bank = digit_after(name, "g_bank");
        result.half = digit_after(name, "g_half");
      end else if (find(name, "u_weights") >= 0) begin
        result.role = PLACE_WEIGHTS;
      end
      return result;
    endfunction

  endclass

  typedef struct {
    bit write;
    logic [11:0] addr;
    logic [2:0] size;
    logic [1:0] trans;
    bit sel;
    logic [31:0] wdata;
    int hold;
    bit expect_error;
    bit check_data;
    logic [31:0] expect_data;
    bit error;
    bit cut;
    logic [31:0] rdata;
    longint taken;
    longint ended;
  } ahb_t;

  // expected response of each transfer, with the register shadow updated in bus order
  class register_model;

    static dcn_config_t writable;
    static bit ctrl_expect_error = 0;

    static function string register_name(logic [11:0] addr);
      case (addr)
        ADDR_CTRL: return "CTRL";
        ADDR_STATUS: return "STATUS";
        ADDR_SHAPE: return "SHAPE";
        ADDR_REQUANT: return "REQUANT";
        ADDR_BIAS0, ADDR_BIAS0 + 12'h4, ADDR_BIAS0 + 12'h8, ADDR_BIAS0 + 12'hC: return $sformatf("BIAS%0d", (addr - ADDR_BIAS0) >> 2);
        default: return $sformatf("%03h", addr);
      endcase
    endfunction

    static function logic [31:0] register_value(logic [11:0] addr);
      case (addr)
        ADDR_SHAPE: return shape_word(writable);
        ADDR_REQUANT: return requant_word(writable);
        ADDR_BIAS0, ADDR_BIAS0 + 12'h4, ADDR_BIAS0 + 12'h8, ADDR_BIAS0 + 12'hC: return writable.bias[(addr - ADDR_BIAS0) >> 2];
        default: return 32'd0;
      endcase
    endfunction

    static function ahb_t transfer(bit write, logic [11:0] addr, logic [31:0] wdata = 32'd0,
                                   logic [2:0] size = 3'd2, logic [1:0] trans = 2'b10, bit sel = 1);
      ahb_t t;
      bit error;
      t.write = write;
      t.addr = addr;
      t.size = size;
      t.trans = trans;
      t.sel = sel;
      t.wdata = wdata;
      t.hold = 0;
      t.error = 0;
      t.cut = 0;
      t.rdata = 32'd0;
      t.check_data = 0;
      t.expect_data = 32'd0;
      t.expect_error = 0;
      t.taken = -1;
      t.ended = -1;
      if (!sel || !trans[1]) begin
        return t;
      end
      error = 0;
      if (size != 3'd2 || addr[1:0] != 2'b00) begin
        error = 1;
      end else begin
        case (addr)
          ADDR_CTRL: begin
            if (write && wdata[1:0] != 2'b00) begin
              error = ctrl_expect_error;
            end
          end
          ADDR_STATUS: error = write;
          ADDR_SHAPE: begin
            if (write && wdata[10:8] == 3'd0) begin
              error = 1;
            end else if (write) begin
              writable.width_m1 = wdata[6:0];
              writable.passes = wdata[10:8];
              writable.rows_m1 = wdata[27:16];
            end
          end
          ADDR_REQUANT: begin
            if (write) begin
              writable.scale = wdata[15:0];
              writable.shift = wdata[20:16];
              writable.zero_point = wdata[31:24];
            end
          end
          ADDR_BIAS0, ADDR_BIAS0 + 12'h4, ADDR_BIAS0 + 12'h8, ADDR_BIAS0 + 12'hC: begin
            if (write) begin
              writable.bias[(addr - ADDR_BIAS0) >> 2] = wdata;
            end
          end
          default: error = 1;
        endcase
      end
      t.expect_error = error;
      t.check_data = !write && !error && addr != ADDR_STATUS;
      t.expect_data = register_value(addr);
      return t;
    endfunction

    // a word write of ctrl or shape is decided on hwdata, which the slave samples in a wait state;
    // a transfer refused on its size or address is refused without one, like any other
    static function bit wait_state(logic write, logic [11:0] addr, logic [2:0] size);
      return write && size == 3'd2 && (addr == ADDR_CTRL || addr == ADDR_SHAPE);
    endfunction

    static function int data_cycles(ahb_t t);
      return 1 + int'(wait_state(t.write, t.addr, t.size)) + int'(t.expect_error);
    endfunction

    static function string response_name(ahb_t t);
      return {wait_state(t.write, t.addr, t.size) ? "a wait state, then " : "", t.expect_error ? "ERROR" : "OKAY"};
    endfunction

    static function string timing_error(ahb_t t, ahb_t behind);
      if (t.ended - t.taken != data_cycles(t)) begin
        return $sformatf("ahb %s %03h size %0d data %08h: %0d data-phase cycles, expected %0d (%s)", t.write ? "write" : "read", t.addr, t.size, t.wdata,
                         t.ended - t.taken, data_cycles(t), response_name(t));
      end
      if (behind.taken >= 0 && behind.taken != t.ended) begin
        return $sformatf("ahb %s %03h behind %s %03h: taken %0d cycles after the data phase ended", behind.write ? "write" : "read", behind.addr,
                         t.write ? "write" : "read", t.addr, behind.taken - t.ended);
      end
      return "";
    endfunction

  endclass

endpackage

`timescale 1ns/1ps

module nickeline_dcn_tb;

  import dcn_bench_pkg::*;

  localparam int KIND_WEIGHT = 0;
  localparam int KIND_WINDOW = 1;

  // clocks and resets

  logic core_clk = 1'b0;
  logic hclk = 1'b0;
  logic core_rst_n = 1'b0;
  logic hresetn = 1'b0;

  real core_period = 0.937;
  longint core_period_ps = 937;
  real hclk_period = 2.5;
  real hclk_phase = 0.0;
  real core_drive = 0.2;
  real hclk_drive = 0.5;

  // ports

  logic feat_valid = 1'b0;
  logic [255:0] feat_data = '0;
  wire feat_ready;
  logic desc_valid = 1'b0;
  logic [255:0] desc_data = '0;
  wire desc_ready;
  wire res_valid;
  wire [31:0] res_data;

  logic hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0] htrans = 2'b00;
  logic hwrite = 1'b0;
  logic [2:0] hsize = 3'd0;
  logic [31:0] hwdata = '0;
  logic hready_low = 1'b0;
  wire hready;
  wire [31:0] hrdata;
  wire hreadyout;
  wire hresp;

  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [19:0] scan_in = '0;
  wire [19:0] scan_out;

  // the only slave on this bus, so hready follows hreadyout unless a foreign wait state is modelled
  assign hready = hready_low ? 1'b0 : hreadyout;

  nickeline_dcn dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .hclk(hclk),
    .hresetn(hresetn),
    .feat_valid(feat_valid),
    .feat_ready(feat_ready),
    .feat_data(feat_data),
    .desc_valid(desc_valid),
    .desc_ready(desc_ready),
    .desc_data(desc_data),
    .res_valid(res_valid),
    .res_data(res_data),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hwdata(hwdata),
    .hready(hready),
    .hrdata(hrdata),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run control

  string test_name = "workload";
  int seed = 1;
  int section = 0;

  // +section=N runs section N of a test alone
  function automatic bit section_on(int number);
    return section == 0 || section == number;
  endfunction

  function automatic void finish_bench();
    bench_log::finish();
  endfunction

  longint core_edges = 0;
  longint hclk_edges = 0;

  function automatic void report_error(string message);
    bench_log::error(message, $realtime, core_edges + 1, hclk_edges + 1);
  endfunction

  function automatic void bench_stop(string message);
    report_error(message);
    finish_bench();
  endfunction

  // clocks

  bit clocks_ready = 0;

  // whole picoseconds, so that edge times can be predicted exactly
  initial begin
    real high;
    real low;
    wait (clocks_ready);
    high = real'(core_period_ps / 2) / 1000.0;
    low = real'(core_period_ps - core_period_ps / 2) / 1000.0;
    forever begin
      #(low);
      core_clk = 1'b1;
      #(high);
      core_clk = 1'b0;
    end
  end

  initial begin
    wait (clocks_ready);
    #(hclk_phase);
    forever begin
      #(hclk_period / 2.0);
      hclk = ~hclk;
    end
  end

  realtime core_edge_time = 0;
  realtime hclk_edge_time = 0;

  always @(posedge core_clk) begin
    core_edges <= core_edges + 1;
    core_edge_time = $realtime;
  end

  always @(posedge hclk) begin
    hclk_edges <= hclk_edges + 1;
    hclk_edge_time = $realtime;
  end

  // core reset synchronizer as the port sees it

  logic sync1 = 1'b1;
  logic sync2 = 1'b1;
  logic sync3 = 1'b1;
  logic ready_allowed = 1'b1;
  bit core_armed = 0;
  longint min_take_edge = 0;
  realtime core_reset_assert_time = 0;
  int core_reset_count = 0;

  always @(negedge core_rst_n) begin
    core_reset_assert_time = $realtime;
  end

  // streams

  typedef struct {
    logic [255:0] data;
    int gid;
    int kind;
    int index;
  } beat_t;

  typedef struct {
    logic [255:0] data;
    int gid;
    int index;
  } descriptor_t;

  typedef struct {
    longint edge_number;
    logic [31:0] data;
    int gid;
    int index;
  } expect_t;

  dcn_group group_list [$];
  beat_t feat_queue [$];
  descriptor_t desc_queue [$];
  expect_t expect_queue [$];

  bit feat_fire = 0;
  bit desc_fire = 0;
  bit feat_offer = 0;
  bit desc_offer = 0;
  bit junk_when_idle = 1;
  int feat_stall_percent = 0;
  int desc_stall_percent = 0;
  int desc_gap_percent = 0;
  int desc_gap_max = 1;
  int desc_gap_left = 0;
  int column_hold_low = 0;
  int column_hold_high = 0;
  int feat_gap_left = 0;
  bit feat_hold = 0;
  bit desc_hold = 0;
  int pause_gid = -1;
  int pause_index = -1;
  int pause_cycles = 0;

  longint last_desc_edge = -1000;
  longint last_group_end_edge = -1000;
  int live_hint = 0;
  int next_load_id = 0;
  int results_checked = 0;
  int pixels_accepted = 0;

  dcn_config_t applied_cfg;

  function automatic dcn_group current_group();
    for (int i = live_hint; i < group_list.size(); i++) begin
      dcn_group g;
      g = group_list[i];
      if (g.done || g.aborted) begin
        if (i == live_hint) begin
          live_hint++;
        end
        continue;
      end
      if (g.load_issued) begin
        return g;
      end
      return null;
    end
    return null;
  endfunction

  // a source drops the beats of abandoned groups after its own pop, so an accepted beat is never mistaken
  bit feat_purge = 0;
  bit desc_purge = 0;

  function automatic void purge_aborted();
    feat_purge = 1;
    desc_purge = 1;
  endfunction

  function automatic void purge_features();
    beat_t kept [$];
    foreach (feat_queue[i]) begin
      if (!group_list[feat_queue[i].gid].aborted) begin
        kept.push_back(feat_queue[i]);
      end
    end
    if (kept.size() != feat_queue.size()) begin
      feat_offer = 0;
    end
    feat_queue = kept;
    feat_purge = 0;
  endfunction

  function automatic void purge_descriptors();
    descriptor_t kept [$];
    foreach (desc_queue[i]) begin
      if (!group_list[desc_queue[i].gid].aborted) begin
        kept.push_back(desc_queue[i]);
      end
    end
    if (kept.size() != desc_queue.size()) begin
      desc_offer = 0;
    end
    desc_queue = kept;
    desc_purge = 0;
  endfunction

  function automatic void abort_group(dcn_group g, string why);
    if (g.done || g.aborted) begin
      return;
    end
    g.aborted = 1;
    $display("NOTE group %0d (%s) abandoned: %s", g.id, g.label, why);
  endfunction

  // the sources put the beats of a group that runs again back in front, after their own pop
  dcn_group feat_requeue [$];
  dcn_group desc_requeue [$];

  function automatic void requeue_features(dcn_group g);
    beat_t kept [$];
    for (int b = 0; b < g.weight_beats(); b++) begin
      kept.push_back('{g.weight_beat(b), g.id, KIND_WEIGHT, b});
    end
    foreach (g.window[i]) begin
      kept.push_back('{g.window[i], g.id, KIND_WINDOW, i});
    end
    foreach (feat_queue[i]) begin
      if (feat_queue[i].gid != g.id) begin
        kept.push_back(feat_queue[i]);
      end
    end
    feat_queue = kept;
    feat_offer = 0;
  endfunction

  function automatic void requeue_descriptors(dcn_group g);
    descriptor_t kept [$];
    foreach (g.desc[i]) begin
      kept.push_back('{g.desc[i], g.id, i});
    end
    foreach (desc_queue[i]) begin
      if (desc_queue[i].gid != g.id) begin
        kept.push_back(desc_queue[i]);
      end
    end
    desc_queue = kept;
    desc_offer = 0;
  endfunction

  // a load must run from its first beat after the guard
  function automatic void restart_group(dcn_group g, bit may_drop);
    expect_t kept [$];
    foreach (expect_queue[i]) begin
      if (expect_queue[i].gid != g.id) begin
        kept.push_back(expect_queue[i]);
      end
    end
    expect_queue = kept;
    g.started = 0;
    g.weights_accepted = 0;
    g.window_accepted = 0;
    g.desc_accepted = 0;
    g.results_seen = 0;
    g.retake = 1;
    g.may_drop = may_drop;
    g.reset_time = core_reset_assert_time;
    g.take_deadline = 64'h7FFF_FFFF_FFFF_FFFF;
    feat_requeue.push_back(g);
    desc_requeue.push_back(g);
    if (may_drop) begin
      $display("NOTE group %0d (%s) to run again or be abandoned: core_rst_n fell %0.3f ns after its feat_ready rose", g.id, g.label, core_reset_assert_time - g.ready_time);
    end else begin
      $display("NOTE group %0d (%s) to run again: core_rst_n fell %0.3f ns before its feat_ready rose", g.id, g.label, g.ready_time - core_reset_assert_time);
    end
  endfunction

  // A load whose feat_ready had not risen when core_rst_n fell is kept, and one cut within a core
  // cycle after the rise may run again or be dropped. Either must raise feat_ready within this many
  // cycles after the guard, which leaves room for the take and the commit ahead of the load.
  localparam int RETAKE_CYCLES = 16;

  function automatic void retake_overdue(dcn_group g);
    if (g.may_drop) begin
      abort_group(g, "core reset within a cycle after its feat_ready rose, not taken again");
    end else begin
      report_error($sformatf("load of group %0d (%s) lost: core_rst_n fell at %0.3f ns before its feat_ready rose (CTRL write at %0.3f ns), and feat_ready stayed low for %0d cycles after the guard",
                             g.id, g.label, g.reset_time, g.load_time, RETAKE_CYCLES));
      abort_group(g, "load lost");
    end
    purge_aborted();
  endfunction

  // reset_n of the core falls at edge e3, and only results due by edge e3 + 1 still leave
  function automatic void core_reset_asserted(longint e3);
    expect_t kept [$];
    longint cut;
    cut = e3 + 1;
    foreach (expect_queue[i]) begin
      if (expect_queue[i].edge_number <= cut) begin
        kept.push_back(expect_queue[i]);
      end
    end
    expect_queue = kept;
    foreach (group_list[i]) begin
      dcn_group g;
      g = group_list[i];
      if (!g.load_issued || g.done || g.aborted) begin
        continue;
      end
      if (!g.started) begin
        g.retake = 1;
        g.reset_time = core_reset_assert_time;
        g.take_deadline = 64'h7FFF_FFFF_FFFF_FFFF;
        continue;
      end
      if (g.desc_accepted == g.pixels() && g.last_desc_edge + LATENCY <= cut) begin
        continue;
      end
      if (core_reset_assert_time < g.ready_time) begin
        restart_group(g, 0);
      end else if (core_reset_assert_time <= g.ready_time + core_period) begin
        restart_group(g, 1);
      end else begin
        abort_group(g, "core reset");
      end
    end
    purge_aborted();
    last_desc_edge = -1000;
    macro_reset_asserted(e3);
  endfunction

  // loads that wait over the reset, written before or during it
  function automatic void core_reset_released(longint f3);
    min_take_edge = f3 + 32;
    macro_quiet_until = f3 + 8;
    foreach (group_list[i]) begin
      dcn_group g;
      g = group_list[i];
      if (!g.load_issued || g.done || g.aborted || g.started) begin
        continue;
      end
      if (!g.retake) begin
        g.retake = 1;
        g.reset_time = core_reset_assert_time;
      end
      g.take_deadline = min_take_edge + RETAKE_CYCLES;
    end
  endfunction

  always @(posedge core_clk) begin
    sync1 <= core_rst_n;
    sync2 <= sync1;
    sync3 <= sync2;
    ready_allowed <= test_mode ? core_rst_n : sync2 && sync3;
    if (!test_mode && sync3 && !sync2) begin
      core_reset_asserted(core_edges + 1);
    end
    if (!test_mode && !sync3 && sync2) begin
      core_reset_released(core_edges + 1);
    end
    if (!sync3) begin
      core_armed <= 1;
    end
  end

  // feature source

  always @(posedge core_clk) begin
    #(core_drive);
    if (feat_fire) begin
      if (feat_queue.size() > 0) begin
        if (column_hold_high > 0 && feat_queue[0].kind == KIND_WINDOW && feat_queue[0].index % 8 == 7) begin
          feat_gap_left = rand_range(column_hold_low, column_hold_high);
        end
        void'(feat_queue.pop_front());
      end
      feat_offer = 0;
    end
    if (feat_purge) begin
      purge_features();
    end
    while (feat_requeue.size() > 0) begin
      requeue_features(feat_requeue.pop_front());
    end
    if (feat_queue.size() == 0) begin
      feat_offer = 0;
    end else if (feat_gap_left > 0) begin
      feat_gap_left--;
    end else if (!feat_offer && !feat_hold && !rand_percent(feat_stall_percent)) begin
      feat_offer = 1;
    end
    feat_valid = feat_offer;
    if (feat_offer) begin
      feat_data = feat_queue[0].data;
    end else if (junk_when_idle) begin
      feat_data = rand256();
    end
  end

  // descriptor source

  always @(posedge core_clk) begin
    #(core_drive);
    if (desc_fire) begin
      if (desc_queue.size() > 0) begin
        void'(desc_queue.pop_front());
      end
      desc_offer = 0;
    end
    if (desc_purge) begin
      purge_descriptors();
    end
    while (desc_requeue.size() > 0) begin
      requeue_descriptors(desc_requeue.pop_front());
    end
    if (desc_queue.size() == 0) begin
      desc_offer = 0;
    end else if (desc_gap_left > 0) begin
      desc_gap_left--;
    end else if (!desc_offer && !desc_hold) begin
      if (pause_cycles > 0 && desc_queue[0].gid == pause_gid && desc_queue[0].index == pause_index) begin
        desc_gap_left = pause_cycles - 1;
        pause_cycles = 0;
        $display("NOTE descriptor pause of %0d cycles before group %0d pixel %0d", desc_gap_left + 1, pause_gid, pause_index);
      end else if (rand_percent(desc_gap_percent)) begin
        desc_gap_left = rand_range(1, desc_gap_max) - 1;
      end else if (!rand_percent(desc_stall_percent)) begin
        desc_offer = 1;
      end
    end
    desc_valid = desc_offer;
    if (desc_offer) begin
      desc_data = desc_queue[0].data;
    end else if (junk_when_idle) begin
      desc_data = rand256();
    end
  end

  // macro pins

  localparam int MACRO_WINDOW_WRITE = 0;
  localparam int MACRO_WINDOW_READ = 1;
  localparam int MACRO_WEIGHT_WRITE = 2;
  localparam int MACRO_WEIGHT_READ = 3;

  // a weight read holds the weight base in address and the taps allowed at its issue position in taps
  typedef struct {
    int kind;
    int slice;
    int bank;
    int half;
    int address;
    logic [255:0] data;
    int taps;
    int position;
  } macro_event_t;

  macro_event_t expected_macro [longint][$];
  macro_place_t regfile_places [];
  macro_place_t weight_places [];
  bit macro_armed = 0;
  longint macro_quiet_from = -1;
  longint macro_quiet_until = -1;
  int weight_taps_used [SLICES];
  longint macro_checked [4];
  longint macro_pixels = 0;

  function automatic string macro_text(macro_event_t item);
    case (item.kind)
      MACRO_WINDOW_WRITE: return $sformatf("slice %0d window bank %0d macro %0d write of %016h at %0d", item.slice, item.bank, item.half, item.data[63:0], item.address);
      MACRO_WINDOW_READ: return $sformatf("slice %0d window bank %0d macro %0d read at %0d", item.slice, item.bank, item.half, item.address);
      MACRO_WEIGHT_WRITE: return $sformatf("slice %0d weight write of word %0d", item.slice, item.address);
      default: return $sformatf("slice %0d weight read at %0d", item.slice, item.address);
    endcase
  endfunction

  function automatic void expect_macro(longint edge_number, macro_event_t item);
    expected_macro[edge_number].push_back(item);
  endfunction

  // a window beat is written at edge n + 3 into bank (row mod 2, slot mod 2), macro row div 4,
  // address 64 ((row div 2) mod 2) + slot div 2, and the weight word with its quarter 3
  function automatic void expect_feature_writes(beat_t beat, longint e);
    dcn_group g;
    macro_event_t item;
    g = group_list[beat.gid];
    item.taps = 0;
    item.position = 0;
    for (int k = 0; k < SLICES; k++) begin
      item.slice = k;
      if (beat.kind == KIND_WINDOW) begin
        int row;
        int slot;
        row = beat.index % 8;
        slot = (beat.index / 8) % 128;
        item.kind = MACRO_WINDOW_WRITE;
        item.bank = 2 * (row % 2) + slot % 2;
        item.half = row / 4;
        item.address = 64 * ((row / 2) % 2) + slot / 2;
        item.data = '0;
        item.data[63:0] = beat.data[64*k +: 64];
        expect_macro(e + 3, item);
      end else if (beat.index % 4 == 3) begin
        item.kind = MACRO_WEIGHT_WRITE;
        item.bank = -1;
        item.half = -1;
        item.address = beat.index / 4;
        item.data = g.weight_word[k][beat.index / 4];
        expect_macro(e + 3, item);
      end
    end
  endfunction

  // Tap i of a pixel accepted at edge n reads the weight at edge n + 13 + i, and on a miss every
  // window bank at edge n + 9 + i, rows r and r + 1 and slots s and s + 1 spread over the banks by
  // parity. A hit reads no window macro.
  function automatic void expect_taps(dcn_group g, int index, longint e);
    int pass_index;
    int base;
    macro_event_t item;
    pass_index = index / g.width;
    base = (pass_index * g.width) % 128;
    item.data = '0;
    for (int i = 0; i < 9; i++) begin
      int tag;
      int row;
      int slot;
      int allowed;
      tag = g.issue_tag[9 * index + i];
      row = tag >> 11;
      slot = (base + ((tag >> 4) & 127)) % 128;
      allowed = 0;
      for (int t = 0; t < 9; t++) begin
        if (g.tap_tag[9 * index + t] == tag) begin
          allowed |= 1 << t;
        end
      end
      for (int k = 0; k < SLICES; k++) begin
        item.slice = k;
        item.kind = MACRO_WEIGHT_READ;
        item.bank = -1;
        item.half = -1;
        item.address = 9 * (pass_index % g.passes);
        item.taps = allowed;
        item.position = i;
        expect_macro(e + 13 + i, item);
        if (!g.issue_miss[9 * index + i]) begin
          continue;
        end
        item.kind = MACRO_WINDOW_READ;
        item.taps = 0;
        for (int b = 0; b < 4; b++) begin
          int bank_row;
          int bank_slot;
          bank_row = (row % 2 == b / 2) ? row : (row + 1) % 8;
          bank_slot = (slot % 2 == b % 2) ? slot : (slot + 1) % 128;
          item.bank = b;
          item.half = bank_row / 4;
          item.address = 64 * ((bank_row / 2) % 2) + bank_slot / 2;
          expect_macro(e + 9 + i, item);
        end
      end
    end
  endfunction

  // pending accesses stop at a core reset, and none is judged until the reset has been released
  function automatic void macro_reset_asserted(longint e3);
    longint edge_number;
    macro_quiet_from = e3 - 2;
    macro_quiet_until = 64'h7FFF_FFFF_FFFF_FFFF;
    while (expected_macro.last(edge_number) == 1 && edge_number >= macro_quiet_from) begin
      expected_macro.delete(edge_number);
    end
  endfunction

  function automatic bit macro_quiet(longint edge_number);
    return edge_number >= macro_quiet_from && edge_number <= macro_quiet_until;
  endfunction

  function automatic bit take_expected(longint edge_number, macro_event_t seen);
    if (!expected_macro.exists(edge_number)) begin
      return 0;
    end
    foreach (expected_macro[edge_number][i]) begin
      macro_event_t want;
      want = expected_macro[edge_number][i];
      if (want.kind != seen.kind || want.slice != seen.slice) begin
        continue;
      end
      if (want.kind == MACRO_WEIGHT_READ) begin
        int tap;
        tap = seen.address - want.address;
        if (want.position == 0) begin
          weight_taps_used[seen.slice] = 0;
        end
        if (tap < 0 || tap > 8 || ((want.taps >> tap) & 1) == 0 || ((weight_taps_used[seen.slice] >> tap) & 1) == 1) begin
          report_error($sformatf("slice %0d weight read of tap %0d at issue position %0d, expected one of taps %09b not yet issued", seen.slice, tap, want.position, want.taps));
        end
        weight_taps_used[seen.slice] |= 1 << tap;
      end else if (want.bank != seen.bank || want.half != seen.half || want.address != seen.address || want.data != seen.data) begin
        continue;
      end
      expected_macro[edge_number].delete(i);
      return 1;
    end
    return 0;
  endfunction

  function automatic void macro_seen(longint edge_number, macro_event_t seen);
    if (take_expected(edge_number, seen)) begin
      macro_checked[seen.kind]++;
    end else if (!macro_quiet(edge_number)) begin
      report_error({"unexpected ", macro_text(seen)});
    end
  endfunction

  // the accesses traced at edge edge_number against those expected there
  function automatic void check_macros(longint edge_number);
    while (fakeregfile_128x64_trace::accesses.size() > 0) begin
      fakeregfile_128x64_trace::access_t access;
      macro_place_t place;
      macro_event_t seen;
      access = fakeregfile_128x64_trace::access_t'(fakeregfile_128x64_trace::accesses.pop_front());
      place = regfile_places[access.place];
      if (place.role != PLACE_WINDOW) begin
        continue;
      end
      seen.kind = access.write ? MACRO_WINDOW_WRITE : MACRO_WINDOW_READ;
      seen.slice = place.slice;
      seen.bank = place.bank;
      seen.half = place.half;
      seen.address = int'(access.address);
      seen.data = '0;
      seen.data[63:0] = access.data;
      seen.taps = 0;
      seen.position = 0;
      if (access.write && access.mask !== '1) begin
        report_error($sformatf("%s with mask %016h", macro_text(seen), access.mask));
      end
      macro_seen(edge_number, seen);
    end
    while (fakeram7_64x256_trace::accesses.size() > 0) begin
      fakeram7_64x256_trace::access_t access;
      macro_event_t seen;
      access = fakeram7_64x256_trace::access_t'(fakeram7_64x256_trace::accesses.pop_front());
      seen.kind = access.write ? MACRO_WEIGHT_WRITE : MACRO_WEIGHT_READ;
      seen.slice = weight_places[access.place].slice;
      seen.bank = -1;
      seen.half = -1;
      seen.address = int'(access.address);
      seen.data = access.data;
      seen.taps = 0;
      seen.position = 0;
      macro_seen(edge_number, seen);
    end
    if (expected_macro.exists(edge_number)) begin
      if (!macro_quiet(edge_number)) begin
        foreach (expected_macro[edge_number][i]) begin
          report_error({"missing ", macro_text(expected_macro[edge_number][i])});
        end
      end
      expected_macro.delete(edge_number);
    end
  endfunction

  // every window and weight macro must be found by its name before tracing starts
  function automatic void arm_macros();
    bit window_found [SLICES][4][2];
    bit weights_found [SLICES];
    regfile_places = new[fakeregfile_128x64_trace::places.size()];
    foreach (regfile_places[i]) begin
      macro_place_t place;
      place = macro_names::place(fakeregfile_128x64_trace::places[i]);
      regfile_places[i] = place;
      if (place.role == PLACE_WINDOW) begin
        if (place.slice < 0 || place.slice >= SLICES || place.bank < 0 || place.bank > 3 || place.half < 0 || place.half > 1 ||
            window_found[place.slice][place.bank][place.half]) begin
          bench_stop({"bench: window macro not placed by its name: ", fakeregfile_128x64_trace::places[i]});
        end
        window_found[place.slice][place.bank][place.half] = 1;
      end
    end
    weight_places = new[fakeram7_64x256_trace::places.size()];
    foreach (weight_places[i]) begin
      macro_place_t place;
      place = macro_names::place(fakeram7_64x256_trace::places[i]);
      weight_places[i] = place;
      if (place.role != PLACE_WEIGHTS || place.slice < 0 || place.slice >= SLICES || weights_found[place.slice]) begin
        bench_stop({"bench: weight macro not placed by its name: ", fakeram7_64x256_trace::places[i]});
      end
      weights_found[place.slice] = 1;
    end
    if (fakeregfile_128x64_trace::places.size() != 8 * SLICES + 2 || weight_places.size() != SLICES) begin
      bench_stop($sformatf("bench: %0d register files and %0d weight macros traced, the design has %0d and %0d",
                           fakeregfile_128x64_trace::places.size(), weight_places.size(), 8 * SLICES + 2, SLICES));
    end
    fakeregfile_128x64_trace::accesses.delete();
    fakeram7_64x256_trace::accesses.delete();
    fakeregfile_128x64_trace::enabled = 1;
    fakeram7_64x256_trace::enabled = 1;
    macro_armed = 1;
  endfunction

  // core monitor

  longint overwrite_margin = 1000000;
  int overwrite_beats = 0;
  int overwrites_at_gate = 0;

  // the old column of a slot can be read by the pixels up to min(g' + 9, e'), and the last of them must be 16 edges old
  function automatic void check_overwrite(dcn_group g, int column, longint e);
    int previous;
    int pass_end;
    int reader;
    longint margin;
    previous = column - 128;
    pass_end = (previous / g.width) * g.width + g.width - 1;
    reader = (previous + 9 < pass_end) ? previous + 9 : pass_end;
    if (g.desc_accepted <= reader) begin
      report_error($sformatf("window column %0d of group %0d accepted before pixel %0d, which can read the old column of its slot", column, g.id, reader));
      return;
    end
    margin = e - g.pixel_edge[reader];
    overwrite_beats++;
    if (margin < overwrite_margin) begin
      overwrite_margin = margin;
    end
    if (margin == 16) begin
      overwrites_at_gate++;
    end
    if (margin < 16) begin
      report_error($sformatf("window column %0d of group %0d accepted %0d edges after pixel %0d, which can read the old column of its slot", column, g.id, margin, reader));
    end
  endfunction

  function automatic void feature_accepted(longint e);
    beat_t beat;
    dcn_group g;
    dcn_group active;
    beat = feat_queue[0];
    g = group_list[beat.gid];
    active = current_group();
    expect_feature_writes(beat, e);
    if (g.aborted) begin
      return;
    end
    if (!g.load_issued) begin
      report_error($sformatf("feature beat %0d of group %0d accepted without a load command", beat.index, g.id));
      return;
    end
    if (active != g) begin
      report_error($sformatf("feature beat %0d of group %0d accepted while group %0d is unfinished", beat.index, g.id, (active == null) ? -1 : active.id));
    end
    if (beat.kind == KIND_WEIGHT) begin
      if (beat.index == 0) begin
        g.first_weight_edge = e;
        if (e < min_take_edge) begin
          report_error($sformatf("weight load of group %0d began at cycle %0d, within 32 cycles of the core reset release (cycle %0d)", g.id, e, min_take_edge - 32));
        end
        if (e <= last_group_end_edge) begin
          report_error($sformatf("weight load of group %0d began at cycle %0d, before the previous group drained (last result %0d)", g.id, e, last_group_end_edge));
        end
      end
      g.started = 1;
      g.weights_accepted++;
    end else begin
      if (g.weights_accepted != g.weight_beats()) begin
        report_error($sformatf("window beat of group %0d accepted after %0d of %0d weight beats", g.id, g.weights_accepted, g.weight_beats()));
      end
      if (beat.index >= 8 * 128) begin
        check_overwrite(g, beat.index / 8, e);
      end
      g.window_accepted++;
    end
  endfunction

  function automatic void descriptor_accepted(longint e);
    descriptor_t item;
    dcn_group g;
    dcn_group active;
    int pass_index;
    int x;
    int reach_col;
    item = desc_queue[0];
    g = group_list[item.gid];
    active = current_group();
    expect_taps(g, item.index, e);
    macro_pixels++;
    if (g.aborted) begin
      return;
    end
    if (!g.load_issued || active != g) begin
      report_error($sformatf("descriptor %0d of group %0d accepted while group %0d is unfinished", item.index, g.id, (active == null) ? -1 : active.id));
    end
    if (g.weights_accepted != g.weight_beats()) begin
      report_error($sformatf("descriptor of group %0d accepted during its weight load (%0d of %0d beats)", g.id, g.weights_accepted, g.weight_beats()));
    end
    if (e - last_desc_edge < 9) begin
      report_error($sformatf("descriptors accepted %0d cycles apart", e - last_desc_edge));
    end
    pass_index = item.index / g.width;
    x = item.index % g.width;
    reach_col = (x + 9 > g.width - 1) ? g.width - 1 : x + 9;
    if (g.window_accepted < (pass_index * g.width + reach_col + 1) * 8) begin
      report_error($sformatf("pixel %0d of group %0d accepted with %0d window beats, its columns need %0d", item.index, g.id, g.window_accepted, (pass_index * g.width + reach_col + 1) * 8));
    end
    if (x + 8 >= g.width - 1 && pass_index < g.rows * g.passes - 1 && g.window_accepted < ((pass_index + 1) * g.width + 1) * 8) begin
      report_error($sformatf("pixel %0d of group %0d accepted with %0d window beats, column 0 of the next pass needs %0d", item.index, g.id, g.window_accepted, ((pass_index + 1) * g.width + 1) * 8));
    end
    g.pixel_edge[item.index] = e;
    if (g.desc_accepted == 0) begin
      g.first_desc_edge = e;
    end
    g.last_desc_edge = e;
    g.desc_accepted++;
    last_desc_edge = e;
    pixels_accepted++;
    if (pass_index % g.passes == g.passes - 1) begin
      int tile;
      int slot;
      tile = pass_index / g.passes;
      slot = tile * g.width + x;
      expect_queue.push_back('{e + LATENCY, g.result[slot], g.id, slot});
    end
  endfunction

  function automatic void result_seen(longint e, expect_t item, bit present);
    dcn_group g;
    g = group_list[item.gid];
    results_checked++;
    if (!present) begin
      report_error($sformatf("group %0d result %0d missing at cycle %0d (expected %08h)", item.gid, item.index, e, item.data));
    end else if (res_data !== item.data) begin
      report_error($sformatf("group %0d (%s) tile %0d pixel %0d: expected %08h, got %08h", item.gid, g.label, item.index / g.width, item.index % g.width, item.data, res_data));
    end
    if (g.aborted) begin
      return;
    end
    g.results_seen++;
    if (g.results_seen == g.results()) begin
      g.done = 1;
      g.last_result_edge = e;
      last_group_end_edge = e;
    end
  endfunction

  bit stray_ready = 0;
  string cut_note = "";

  always @(negedge core_clk) begin
    longint e;
    dcn_group active;
    e = core_edges + 1;
    feat_fire = 0;
    desc_fire = 0;
    if (macro_armed && !bench_log::finished) begin
      check_macros(core_edges);
    end
    if (core_armed && !bench_log::finished) begin
      if ($isunknown({feat_ready, desc_ready, res_valid})) begin
        report_error($sformatf("unknown control output feat_ready=%b desc_ready=%b res_valid=%b", feat_ready, desc_ready, res_valid));
      end
      if (!ready_allowed && (feat_ready === 1'b1 || desc_ready === 1'b1)) begin
        report_error($sformatf("ready high while the core is in reset (feat_ready=%b desc_ready=%b)", feat_ready, desc_ready));
      end
      active = current_group();
      if ((feat_ready === 1'b1 || desc_ready === 1'b1) && active == null) begin
        if (!stray_ready) begin
          report_error($sformatf("ready high with no weight load commanded (feat_ready=%b desc_ready=%b)%s", feat_ready, desc_ready,
                                 (cut_note == "") ? "" : {", after the ", cut_note}));
        end
        stray_ready = 1;
      end else begin
        stray_ready = 0;
      end
      if (feat_ready === 1'b1 && active != null) begin
        if (!active.started) begin
          active.ready_time = core_edge_time;
        end
        active.started = 1;
        active.retake = 0;
      end
      if (active != null && active.retake && !active.started && e > active.take_deadline) begin
        retake_overdue(active);
      end
      if (desc_ready === 1'b1 && active != null && active.started && active.weights_accepted < active.weight_beats()) begin
        report_error($sformatf("desc_ready high during the weight load of group %0d", active.id));
      end
      if (res_valid === 1'b1) begin
        if (expect_queue.size() == 0 || expect_queue[0].edge_number != e) begin
          report_error($sformatf("unexpected result %08h (next expected at cycle %0d)", res_data, (expect_queue.size() == 0) ? -1 : expect_queue[0].edge_number));
        end else begin
          result_seen(e, expect_queue.pop_front(), 1);
        end
      end else begin
        if (res_data !== 32'd0) begin
          report_error($sformatf("res_data %08h while res_valid is low", res_data));
        end
        if (expect_queue.size() > 0 && expect_queue[0].edge_number == e) begin
          result_seen(e, expect_queue.pop_front(), 0);
        end
      end
      while (expect_queue.size() > 0 && expect_queue[0].edge_number < e) begin
        result_seen(e, expect_queue.pop_front(), 0);
      end
      feat_fire = (feat_valid === 1'b1) && (feat_ready === 1'b1);
      desc_fire = (desc_valid === 1'b1) && (desc_ready === 1'b1);
      if (feat_fire) begin
        feature_accepted(e);
      end
      if (desc_fire) begin
        descriptor_accepted(e);
      end
    end
  end

  // ahb-lite monitor

  localparam int PHASE_NONE = 0;
  localparam int PHASE_WAIT = 1;
  localparam int PHASE_RESPONSE = 2;
  localparam int PHASE_ERROR_SECOND = 3;

  bit ahb_armed = 0;
  bit ahb_reset_applied = 0;
  int monitor_phase = PHASE_NONE;
  bit monitor_write = 0;

  always @(negedge hclk) begin
    if (ahb_armed && !bench_log::finished) begin
      if ($isunknown({hreadyout, hresp}) || $isunknown(hrdata)) begin
        report_error($sformatf("unknown ahb output hreadyout=%b hresp=%b hrdata=%h", hreadyout, hresp, hrdata));
      end else if (ahb_reset_applied || monitor_phase == PHASE_NONE) begin
        if (hreadyout !== 1'b1 || hresp !== 1'b0 || hrdata !== 32'd0) begin
          report_error($sformatf("ahb outside a data phase: hreadyout=%b hresp=%b hrdata=%08h", hreadyout, hresp, hrdata));
        end
      end else if (monitor_phase == PHASE_WAIT) begin
        if (hreadyout !== 1'b0 || hresp !== 1'b0 || hrdata !== 32'd0) begin
          report_error($sformatf("first cycle of a ctrl or shape write, expected a wait state: hreadyout=%b hresp=%b hrdata=%08h", hreadyout, hresp, hrdata));
        end
      end else if (monitor_phase == PHASE_ERROR_SECOND) begin
        if (hreadyout !== 1'b1 || hresp !== 1'b1 || hrdata !== 32'd0) begin
          report_error($sformatf("second error cycle: hreadyout=%b hresp=%b hrdata=%08h", hreadyout, hresp, hrdata));
        end
      end else if (hreadyout === 1'b0) begin
        if (hresp !== 1'b1) begin
          report_error($sformatf("wait state outside the first cycle of a ctrl or shape write: hresp=%b hrdata=%08h", hresp, hrdata));
        end else if (hrdata !== 32'd0) begin
          report_error($sformatf("hrdata %08h in the first error cycle", hrdata));
        end
      end else if (hresp === 1'b1) begin
        report_error("error response of one cycle");
      end else if (monitor_write && hrdata !== 32'd0) begin
        report_error($sformatf("hrdata %08h in a write data phase", hrdata));
      end
    end
    if (hresetn !== 1'b1) begin
      if (hresetn === 1'b0) begin
        ahb_armed = 1;
      end
      ahb_reset_applied = 1;
      monitor_phase = PHASE_NONE;
    end else begin
      ahb_reset_applied = 0;
      case (monitor_phase)
        PHASE_WAIT: monitor_phase = PHASE_RESPONSE;
        PHASE_RESPONSE: monitor_phase = (hreadyout === 1'b1) ? PHASE_NONE : PHASE_ERROR_SECOND;
        default: monitor_phase = PHASE_NONE;
      endcase
      if (hsel === 1'b1 && hready === 1'b1 && htrans[1] === 1'b1) begin
        monitor_phase = register_model::wait_state(hwrite, haddr, hsize) ? PHASE_WAIT : PHASE_RESPONSE;
        monitor_write = hwrite;
      end
    end
  end

  // ahb-lite master


  ahb_t ahb_list [$];
  bit ahb_busy = 0;

  // at the negedge before the edge that ends the address phase of a CTRL write
  event ctrl_write_taken;

  function automatic ahb_t transfer(bit write, logic [11:0] addr, logic [31:0] wdata = 32'd0,
                                    logic [2:0] size = 3'd2, logic [1:0] trans = 2'b10, bit sel = 1);
    return register_model::transfer(write, addr, wdata, size, trans, sel);
  endfunction

  task automatic drive_idle_bus();
    hsel = 1'b0;
    htrans = 2'b00;
    haddr = 12'(rand32());
    hwrite = rand32() & 1;
    hsize = 3'd2;
  endtask

  // the group of the load command on the bus, marked as loaded at the edge that ends the command's wait state
  dcn_group load_group = null;

  function automatic void load_took_effect();
    if (load_group == null) begin
      return;
    end
    if (!load_group.load_issued) begin
      load_group.load_issued = 1;
      load_group.load_time = hclk_edge_time;
    end
  endfunction

  // one master process runs each ahb_list, and aligned means the caller already stands just after an hclk edge
  int ahb_requests = 0;
  int ahb_served = 0;
  bit ahb_aligned = 0;

  task automatic ahb_run(bit aligned = 0);
    if (ahb_busy) begin
      bench_stop("ahb master used by two threads");
    end
    ahb_busy = 1;
    ahb_aligned = aligned;
    ahb_requests++;
    wait (ahb_served == ahb_requests);
    ahb_busy = 0;
  endtask

  initial begin
    forever begin
      int a;
      int d;
      bit wait_ended;
      wait (ahb_requests != ahb_served);
      a = 0;
      d = -1;
      wait_ended = 0;
      while (a < ahb_list.size() || d >= 0) begin
        if (!ahb_aligned) begin
          @(posedge hclk);
          #(hclk_drive);
        end
        ahb_aligned = 0;
        hready_low = 1'b0;
        if (wait_ended && ahb_list[d].addr == ADDR_CTRL && !ahb_list[d].expect_error) begin
          load_took_effect();
        end
        if (a < ahb_list.size()) begin
          hsel = ahb_list[a].sel;
          haddr = ahb_list[a].addr;
          htrans = ahb_list[a].trans;
          hwrite = ahb_list[a].write;
          hsize = ahb_list[a].size;
          if (d < 0 && ahb_list[a].hold > 0) begin
            hready_low = 1'b1;
            ahb_list[a].hold--;
          end
          if (ahb_list[a].sel && ahb_list[a].trans[1] && hresetn !== 1'b1) begin
            bench_stop("ahb transfer during hresetn");
          end
        end else begin
          drive_idle_bus();
        end
        hwdata = (d >= 0 && ahb_list[d].write) ? ahb_list[d].wdata : rand32();
        @(negedge hclk);

        // hresetn ends the transfers on the bus, and the rest of the list is dropped
        if (hresetn !== 1'b1) begin
          for (int i = (d >= 0) ? d : a; i < ahb_list.size(); i++) begin
            ahb_list[i].cut = 1;
          end
          break;
        end
        wait_ended = d >= 0 && hreadyout === 1'b0 && hresp === 1'b0;
        if (d >= 0 && hreadyout === 1'b1) begin
          ahb_list[d].ended = hclk_edges;
          ahb_list[d].error = hresp;
          ahb_list[d].rdata = hrdata;
          if (hresp !== ahb_list[d].expect_error) begin
            report_error($sformatf("ahb %s %03h size %0d data %08h: expected %s, got %s", ahb_list[d].write ? "write" : "read", ahb_list[d].addr, ahb_list[d].size, ahb_list[d].wdata,
                                   ahb_list[d].expect_error ? "ERROR" : "OKAY", (hresp === 1'b1) ? "ERROR" : "OKAY"));
          end else if (ahb_list[d].check_data && hrdata !== ahb_list[d].expect_data) begin
            report_error($sformatf("ahb read %03h: expected %08h, got %08h", ahb_list[d].addr, ahb_list[d].expect_data, hrdata));
          end
          d = -1;
        end
        if (a < ahb_list.size() && hready === 1'b1) begin
          if (ahb_list[a].sel && ahb_list[a].trans[1]) begin
            ahb_list[a].taken = hclk_edges;
            d = a;
            if (ahb_list[a].write && ahb_list[a].addr == ADDR_CTRL) begin
              -> ctrl_write_taken;
            end
          end
          a++;
        end
      end
      @(posedge hclk);
      #(hclk_drive);
      drive_idle_bus();
      hready_low = 1'b0;
      ahb_served = ahb_requests;
    end
  end

  // data phases of the list as run, without foreign wait states
  function automatic void check_timing();
    for (int i = 0; i < ahb_list.size(); i++) begin
      ahb_t behind;
      string message;
      if (ahb_list[i].taken < 0 || ahb_list[i].cut) begin
        continue;
      end
      behind = transfer(0, ADDR_STATUS, 32'd0, 3'd2, 2'b00);
      if (i + 1 < ahb_list.size()) begin
        behind = ahb_list[i + 1];
      end
      message = register_model::timing_error(ahb_list[i], behind);
      if (message != "") begin
        report_error(message);
      end
    end
  endfunction

  task automatic ahb_write(logic [11:0] addr, logic [31:0] data);
    ahb_list.delete();
    ahb_list.push_back(transfer(1, addr, data));
    ahb_run();
  endtask

  task automatic ahb_read(logic [11:0] addr, output logic [31:0] data);
    ahb_list.delete();
    ahb_list.push_back(transfer(0, addr));
    ahb_run();
    data = ahb_list[0].rdata;
  endtask

  task automatic check_registers();
    ahb_list.delete();
    ahb_list.push_back(transfer(0, ADDR_SHAPE));
    ahb_list.push_back(transfer(0, ADDR_REQUANT));
    for (int i = 0; i < 4; i++) begin
      ahb_list.push_back(transfer(0, ADDR_BIAS0 + 12'(4 * i)));
    end
    ahb_list.push_back(transfer(0, ADDR_CTRL));
    ahb_run();
  endtask

  task automatic configure(dcn_config_t cfg);
    ahb_list.delete();
    ahb_list.push_back(transfer(1, ADDR_SHAPE, shape_word(cfg)));
    ahb_list.push_back(transfer(1, ADDR_REQUANT, requant_word(cfg)));
    for (int i = 0; i < 4; i++) begin
      ahb_list.push_back(transfer(1, ADDR_BIAS0 + 12'(4 * i), cfg.bias[i]));
    end
    ahb_run();
  endtask

  task automatic wait_status(logic [31:0] mask, logic [31:0] value, int limit, string what);
    logic [31:0] status;
    for (int i = 0; i < limit; i++) begin
      ahb_read(ADDR_STATUS, status);
      if ((status & mask) == value) begin
        return;
      end
    end
    bench_stop($sformatf("STATUS %08h after %0d reads, waiting for %s", status, limit, what));
  endtask

  task automatic expect_status(logic [31:0] mask, logic [31:0] value, string what);
    logic [31:0] status;
    ahb_read(ADDR_STATUS, status);
    if ((status & mask) != value) begin
      report_error($sformatf("STATUS %08h, expected bits %08h = %08h (%s)", status, mask, value, what));
    end
  endtask

  function automatic bit retake_open();
    foreach (group_list[i]) begin
      if (group_list[i].retake && !group_list[i].started && !group_list[i].aborted && !group_list[i].done) begin
        return 1;
      end
    end
    return 0;
  endfunction

  // one command, whose load is for the oldest group not yet loaded, once any load left open by a core reset is settled
  task automatic command(bit commit, bit load, dcn_group group = null);
    longint deadline;
    deadline = core_edges + 4000;
    while (retake_open()) begin
      @(posedge core_clk);
      if (core_edges > deadline) begin
        bench_stop("bench: a load kept over a core reset is still open");
      end
    end
    wait_status(STATUS_CMD_PENDING | STATUS_CLEAR_PENDING, 0, 4000, "no command pending");
    register_model::ctrl_expect_error = 0;
    if (load) begin
      if (group == null || group.cfg != (commit ? register_model::writable : applied_cfg)) begin
        bench_stop("bench: the loaded group does not use the applied configuration");
      end
      while (next_load_id < group.id) begin
        if (!group_list[next_load_id].aborted && !group_list[next_load_id].done) begin
          bench_stop($sformatf("bench: group %0d loaded ahead of group %0d", group.id, next_load_id));
        end
        next_load_id++;
      end
      load_group = group;
    end

    ahb_write(ADDR_CTRL, {30'd0, load, commit});
    if (ahb_list[0].error) begin
      if (load) begin
        group.load_issued = 0;
      end
      load_group = null;
      return;
    end

    load_took_effect();
    load_group = null;
    if (commit) begin
      applied_cfg = register_model::writable;
    end
    if (load) begin
      next_load_id = group.id + 1;
    end
  endtask

  // groups

  function automatic dcn_group new_group(dcn_config_t cfg, stimulus_t stim, string label, bit fit = 1);
    dcn_group g;
    g = new(group_list.size(), cfg, label);
    fill_group(g, stim);
    g.compute_totals();
    if (fit) begin
      g.fit_requant(rand_range(60, 400));
    end
    g.compute_results();
    group_list.push_back(g);
    return g;
  endfunction

  function automatic dcn_group new_directed_group(dcn_config_t cfg, desc_kind_t kind, bit repeated, string label);
    dcn_group g;
    g = new(group_list.size(), cfg, label);
    fill_group(g, stimulus_mixed());
    protocol_source::fill_descriptors(g, kind, repeated);
    g.compute_totals();
    g.fit_requant(rand_range(60, 400));
    g.compute_results();
    group_list.push_back(g);
    return g;
  endfunction

  function automatic void enqueue_group(dcn_group g);
    for (int b = 0; b < g.weight_beats(); b++) begin
      feat_queue.push_back('{g.weight_beat(b), g.id, KIND_WEIGHT, b});
    end
    foreach (g.window[i]) begin
      feat_queue.push_back('{g.window[i], g.id, KIND_WINDOW, i});
    end
    foreach (g.desc[i]) begin
      desc_queue.push_back('{g.desc[i], g.id, i});
    end
  endfunction

  // configure, command and enqueue one group
  task automatic start_group(dcn_group g, bit commit = 1);
    if (commit) begin
      configure(g.cfg);
    end
    enqueue_group(g);
    command(commit, 1, g);
  endtask

  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic wait_hclk(int cycles);
    repeat (cycles) @(posedge hclk);
  endtask

  function automatic string group_progress(dcn_group g);
    return $sformatf("group %0d (%s, W=%0d P=%0d H=%0d): weights %0d/%0d, window %0d/%0d, pixels %0d/%0d, results %0d/%0d",
                     g.id, g.label, g.width, g.passes, g.rows, g.weights_accepted, g.weight_beats(), g.window_accepted,
                     g.window_beats(), g.desc_accepted, g.pixels(), g.results_seen, g.results());
  endfunction

  task automatic wait_done(dcn_group g, int limit = 0);
    longint deadline;
    if (limit == 0) begin
      limit = 40 * g.pixels() + 2000;
    end
    deadline = core_edges + limit;
    while (!g.done && !g.aborted) begin
      @(posedge core_clk);
      if (core_edges > deadline) begin
        bench_stop({"timeout: ", group_progress(g)});
      end
    end
  endtask

  task automatic wait_started(dcn_group g, int limit = 3000);
    longint deadline;
    deadline = core_edges + limit;
    while (!g.started && !g.aborted) begin
      @(posedge core_clk);
      if (core_edges > deadline) begin
        bench_stop({"timeout waiting for the load: ", group_progress(g)});
      end
    end
  endtask

  task automatic wait_pixels(dcn_group g, int count);
    longint deadline;
    deadline = core_edges + 40 * count + 3000;
    while (g.desc_accepted < count && !g.done && !g.aborted) begin
      @(posedge core_clk);
      if (core_edges > deadline) begin
        bench_stop({"timeout waiting for pixels: ", group_progress(g)});
      end
    end
  endtask

  task automatic wait_all_done();
    foreach (group_list[i]) begin
      if (group_list[i].load_issued) begin
        wait_done(group_list[i]);
      end
    end
  endtask

  function automatic real taps_per_cycle(dcn_group g);
    if (g.desc_accepted < 2 || g.last_desc_edge == g.first_desc_edge) begin
      return 0.0;
    end
    return 9.0 * real'(g.desc_accepted - 1) / real'(g.last_desc_edge - g.first_desc_edge);
  endfunction

  // resets

  // core_rst_n low for the given number of core edges, changed away from any edge
  task automatic core_reset(int cycles);
    @(posedge core_clk);
    #(core_drive);
    core_rst_n = 1'b0;
    core_reset_count++;
    repeat (cycles) @(posedge core_clk);
    #(core_drive);
    core_rst_n = 1'b1;
  endtask

  // in test mode the raw port is the core reset, so the bench takes each change of it as the last
  // synchronizer stage, and a ready must be low from the first edge that samples the port low
  task automatic core_reset_test_mode(int cycles, bit ready_high);
    @(posedge core_clk);
    #(core_drive);
    if (test_mode !== 1'b1 || (ready_high && feat_ready !== 1'b1)) begin
      bench_stop("bench: a test-mode core reset without test_mode or without the high feat_ready it checks");
    end
    core_rst_n = 1'b0;
    core_reset_count++;
    @(posedge core_clk);
    #(core_drive);
    core_reset_asserted(core_edges - 1);
    if (ready_high && feat_ready !== 1'b0) begin
      report_error("feat_ready still high one edge after core_rst_n fell in test mode");
    end
    repeat (cycles - 1) @(posedge core_clk);
    #(core_drive);
    core_rst_n = 1'b1;
    core_reset_released(core_edges);
  endtask

  // hresetn low for the given number of hclk edges; the bus is idle throughout
  task automatic hclk_reset(int cycles, bit leave_aligned = 0, bit start_aligned = 0);
    if (!start_aligned) begin
      @(posedge hclk);
      #(hclk_drive);
    end
    drive_idle_bus();
    hresetn = 1'b0;
    repeat (cycles) @(posedge hclk);
    #(hclk_drive);
    hresetn = 1'b1;
    if (!leave_aligned) begin
      @(negedge hclk);
    end
  endtask

  // the bench view after a joint clear
  function automatic void joint_clear_taken();
    register_model::writable = reset_config();
    applied_cfg = reset_config();
    foreach (group_list[i]) begin
      if (group_list[i].load_issued && !group_list[i].started && !group_list[i].done) begin
        abort_group(group_list[i], "joint reset dropped its pending load");
      end
    end
    purge_aborted();
  endfunction

  // joint power-on reset and the clear handshake behind it
  task automatic power_on();
    core_rst_n = 1'b0;
    hresetn = 1'b0;
    register_model::writable = reset_config();
    applied_cfg = reset_config();
    repeat (12) @(posedge hclk);
    $asserton;
    #(hclk_drive);
    hresetn = 1'b1;
    @(posedge core_clk);
    #(core_drive);
    core_rst_n = 1'b1;
    wait_status(32'hF, 0, 200, "power-on clear");
    arm_macros();
    check_registers();
  endtask

  // a small group on the applied configuration shows which configuration the core holds
  task automatic probe_config(string label);
    dcn_group g;
    g = new_group(applied_cfg, stimulus_mixed(), label, 0);
    enqueue_group(g);
    command(0, 1, g);
    wait_done(g);
  endtask

  // loop counts kept in variables, which stops Verilator from unrolling loops that wait on clocks
  int group_rounds = 3;
  int start_rounds = 4;
  int overlap_rounds = 3;
  int hclk_offsets = 12;
  int commit_offsets = 28;
  int load_offsets = 21;
  int take_first = 31;
  int take_offsets = 12;
  real wait_end_first = -0.75;
  real wait_end_step = 0.25;
  int wait_end_steps = 13;
  int release_rounds = 6;
  int cut_registers = 4;
  int cut_cases = 4;
  int register_rounds = 4;
  int read_age_tiles = 240;
  int clear_tiles = 8;
  int protocol_rounds = 9;

  // sustained workload

  task automatic test_workload();
    dcn_group g [3];
    real figure;
    junk_when_idle = 0;
    g[0] = new_group(random_shape(8, 2, 6), stimulus_typical(), "w8");
    g[1] = new_group(random_shape(128, 2, 2), stimulus_typical(), "w128");
    g[2] = new_group(random_shape(40, 3, 2), stimulus_typical(), "w40");
    foreach (g[i]) begin
      enqueue_group(g[i]);
    end
    configure(g[0].cfg);
    command(1, 1, g[0]);
    configure(g[1].cfg);
    command(1, 1, g[1]);
    wait_started(g[1], 20000);
    configure(g[2].cfg);
    command(1, 1, g[2]);
    wait_done(g[2]);

    figure = 10.0;
    foreach (g[i]) begin
      real value;
      value = taps_per_cycle(g[i]);
      $display("NOTE group %0d W=%0d P=%0d H=%0d: load from cycle %0d, %0d pixels from cycle %0d to %0d, last result %0d, %0.4f taps per cycle",
               g[i].id, g[i].width, g[i].passes, g[i].rows, g[i].first_weight_edge, g[i].desc_accepted, g[i].first_desc_edge,
               g[i].last_desc_edge, g[i].last_result_edge, value);
      if (value < figure) begin
        figure = value;
      end
    end
    $display("FIGURE taps_per_cycle %0.4f", figure);
    if (figure < 1.0) begin
      report_error($sformatf("sustained rate %0.4f taps per cycle, below 1.0", figure));
    end
  endtask

  // random shapes, stimulus, stalls and gaps

  task automatic random_register_traffic(int count);
    for (int i = 0; i < count; i++) begin
      dcn_config_t cfg;
      cfg = random_shape(rand_range(1, 128), rand_range(1, 7), rand_range(1, 4096));
      cfg.scale = 16'(rand32());
      cfg.shift = 5'(rand32());
      case (rand_range(0, 3))
        0: ahb_write(ADDR_SHAPE, shape_word(cfg) | (rand32() & ~SHAPE_MASK));
        1: ahb_write(ADDR_REQUANT, requant_word(cfg) | (rand32() & ~REQUANT_MASK));
        2: ahb_write(ADDR_BIAS0 + 12'(4 * rand_range(0, 3)), rand32());
        default: check_registers();
      endcase
    end
  endtask

  task automatic test_random();
    int widths [15] = '{1, 2, 3, 7, 8, 9, 10, 11, 17, 63, 64, 65, 100, 127, 128};
    int stalls [5] = '{0, 0, 10, 30, 60};
    int spent;
    int round;
    spent = 0;
    round = 0;
    while (spent < 15000) begin
      int width;
      int passes;
      int rows;
      int choice;
      dcn_group g;
      if (round == 0 && seed % 2 == 1) begin
        width = 128;
        passes = 2;
        rows = 2;
      end else if (round == 0) begin
        width = rand_range(1, 10);
        passes = 2;
        rows = 4;
      end else begin
        width = rand_percent(60) ? widths[rand_range(0, 14)] : rand_range(1, 128);
        passes = rand_range(1, 7);
        rows = rand_range(1, 4);
        while (rows * passes * width > 600 && rows > 1) begin
          rows--;
        end
        while (rows * passes * width > 600 && passes > 1) begin
          passes--;
        end
      end
      feat_stall_percent = stalls[rand_range(0, 4)];
      desc_stall_percent = stalls[rand_range(0, 4)];
      desc_gap_percent = rand_range(0, 4);
      desc_gap_max = rand_range(1, 60);
      choice = (round == 0) ? 9 : rand_range(0, 9);
      if (choice < 2) begin
        g = new_group(applied_cfg, stimulus_mixed(), $sformatf("random %0d load only", round), 0);
        enqueue_group(g);
        command(0, 1, g);
      end else if (choice < 4) begin
        g = new_group(random_shape(width, passes, rows), stimulus_mixed(), $sformatf("random %0d commit then load", round));
        configure(g.cfg);
        command(1, 0);
        random_register_traffic(2);
        configure(g.cfg);
        enqueue_group(g);
        command(0, 1, g);
      end else begin
        g = new_group(random_shape(width, passes, rows), stimulus_mixed(), $sformatf("random %0d", round));
        start_group(g);
      end
      if (round == 0 && seed % 2 == 1) begin
        pause_gid = g.id;
        pause_index = g.width + 51;
        pause_cycles = 20;
      end
      $display("NOTE group %0d: W=%0d P=%0d H=%0d, stalls %0d%%/%0d%%, gaps %0d%% up to %0d", g.id, g.width, g.passes, g.rows,
               feat_stall_percent, desc_stall_percent, desc_gap_percent, desc_gap_max);
      spent += g.pixels() * 9 * (100 + desc_stall_percent + feat_stall_percent) / 100 + 36 * g.passes + 100;
      wait_started(g, 40 * g.pixels() + 3000);
      random_register_traffic(rand_range(1, 4));
      wait_pixels(g, rand_range(0, g.pixels()));
      round++;
    end
    wait_all_done();
    for (int f = 0; f < 4; f++) begin
      if (!row7_seen[f] || !last_column_seen[f]) begin
        report_error($sformatf("stimulus missed fraction %0d on row 7 (%b) or on the last column (%b)", f, row7_seen[f], last_column_seen[f]));
      end
    end
  endtask

  // group changes, commits in mid-stream and the descriptor pause

  task automatic test_groups();
    dcn_group a;
    dcn_group b;
    dcn_group c;
    dcn_group d;
    dcn_group e;
    dcn_group f;
    dcn_group h;

    // a commit issued in mid-stream applies only after the group drains
    feat_stall_percent = 10;
    desc_stall_percent = 10;
    a = new_group(random_shape(24, 2, 3), stimulus_mixed(), "running at commit");
    start_group(a);
    wait_pixels(a, 40);
    b = new_group(random_shape(12, 1, 2), stimulus_mixed(), "committed in mid-stream");
    configure(b.cfg);
    command(1, 0);
    expect_status(STATUS_CMD_PENDING | STATUS_GROUP_ACTIVE, STATUS_CMD_PENDING | STATUS_GROUP_ACTIVE, "commit waits for the running group");

    // registers written while the commit waits must not reach it
    random_register_traffic(4);
    configure(random_shape(rand_range(1, 128), rand_range(1, 7), rand_range(1, 9)));
    expect_status(STATUS_CMD_PENDING, STATUS_CMD_PENDING, "commit still waiting");
    enqueue_group(b);
    command(0, 1, b);
    wait_done(a);
    wait_done(b);

    // weight load armed during the previous group and a descriptor pause in its last tile
    feat_stall_percent = 0;
    desc_stall_percent = 0;
    c = new_group(random_shape(64, 1, 2), stimulus_mixed(), "paused last tile");
    d = new_group(random_shape(20, 2, 2), stimulus_mixed(), "armed during the pause");
    enqueue_group(c);
    enqueue_group(d);
    configure(c.cfg);
    command(1, 1, c);
    wait_started(c);
    configure(d.cfg);
    command(1, 1, d);
    pause_gid = c.id;
    pause_index = 64 + 40;
    pause_cycles = 50;
    wait_pixels(c, 104);
    $display("NOTE pause begins with %s", group_progress(c));
    expect_status(STATUS_CMD_PENDING | STATUS_GROUP_ACTIVE, STATUS_CMD_PENDING | STATUS_GROUP_ACTIVE, "load armed during the descriptor pause");
    wait_done(c);
    wait_done(d);

    // status through a held weight load, then a held descriptor stream
    e = new_group(random_shape(5, 7, 1), stimulus_mixed(), "seven passes");
    feat_hold = 1;
    configure(e.cfg);
    enqueue_group(e);
    command(1, 1, e);
    wait_status(32'hF, STATUS_GROUP_ACTIVE | STATUS_LOAD_ACTIVE, 400, "weight load in progress");
    desc_hold = 1;
    feat_hold = 0;
    while (e.weights_accepted < e.weight_beats()) begin
      @(posedge core_clk);
    end
    wait_status(32'hF, STATUS_GROUP_ACTIVE, 400, "group running");
    desc_hold = 0;
    wait_done(e);
    wait_status(32'hF, 32'h0, 100, "idle after the group");

    // loads only, back to back, with holds in mid-group
    feat_stall_percent = 20;
    desc_stall_percent = 20;
    f = new_group(applied_cfg, stimulus_mixed(), "load only", 0);
    h = new_group(applied_cfg, stimulus_mixed(), "load only again", 0);
    enqueue_group(f);
    enqueue_group(h);
    command(0, 1, f);
    wait_pixels(f, 10);
    feat_hold = 1;
    desc_hold = 1;
    wait_core(150);
    feat_hold = 0;
    wait_core(40);
    desc_hold = 0;
    command(0, 1, h);
    wait_done(f);
    wait_done(h);

    // full width, one pass, then one pixel groups back to back
    feat_stall_percent = 0;
    desc_stall_percent = 0;
    a = new_group(random_shape(128, 1, 2), stimulus_mixed(), "full width");
    start_group(a);
    for (int i = 0; i < group_rounds; i++) begin
      b = new_group(random_shape(1, i + 1, 2), stimulus_mixed(), $sformatf("one pixel, %0d passes", i + 1));
      start_group(b);
    end
    wait_done(b);
  endtask
  // resets of one domain alone

  // unmapped write cut by hresetn in its first error cycle, then a write and a read in the first cycle after the reset
  task automatic error_cut_by_reset(int reset_cycles);
    logic [31:0] value;
    if (ahb_busy) begin
      bench_stop("ahb master used by two threads");
    end
    ahb_busy = 1;
    @(posedge hclk);
    #(hclk_drive);
    hsel = 1'b1;
    haddr = 12'h040;
    htrans = 2'b10;
    hwrite = 1'b1;
    hsize = 3'd2;
    @(posedge hclk);
    #(hclk_drive);
    drive_idle_bus();
    hwdata = rand32();
    hresetn = 1'b0;
    @(negedge hclk);
    if (hreadyout !== 1'b0 || hresp !== 1'b1) begin
      report_error($sformatf("unmapped write: first response cycle hreadyout=%b hresp=%b", hreadyout, hresp));
    end
    repeat (reset_cycles) @(posedge hclk);
    #(hclk_drive);
    hresetn = 1'b1;
    ahb_busy = 0;
    value = rand32();
    ahb_list.delete();
    ahb_list.push_back(transfer(1, ADDR_BIAS0 + 12'h4, value));
    ahb_list.push_back(transfer(0, ADDR_BIAS0 + 12'h4));
    ahb_run(1);
  endtask

  // each reset alone in mid-traffic, with loads pending and commands written during it
  task automatic resets_in_traffic();
    dcn_group g [10];
    dcn_config_t spare;

    // core reset in mid-traffic with a load pending behind the running group
    feat_stall_percent = 5;
    desc_stall_percent = 5;
    g[0] = new_group(random_shape(32, 2, 2), stimulus_mixed(), "cut by core reset");
    g[1] = new_group(random_shape(10, 3, 1), stimulus_mixed(), "pending over core reset");
    enqueue_group(g[0]);
    enqueue_group(g[1]);
    configure(g[0].cfg);
    command(1, 1, g[0]);
    wait_started(g[0]);
    configure(g[1].cfg);
    command(1, 1, g[1]);
    spare = random_shape(rand_range(1, 128), rand_range(1, 7), rand_range(1, 4096));
    configure(spare);
    wait_pixels(g[0], 60);
    fork
      core_reset(12);
      begin
        wait (core_rst_n === 1'b0);
        wait (core_rst_n === 1'b1);
        check_registers();
      end
    join
    wait_done(g[1]);
    if (!g[0].aborted) begin
      report_error("the group cut by the core reset completed");
    end
    wait_status(32'hF, 32'h0, 100, "idle after the pending load ran");
    check_registers();

    // a command written while the core is in reset waits for the reset guard
    g[2] = new_group(random_shape(6, 2, 1), stimulus_mixed(), "commanded during core reset");
    enqueue_group(g[2]);
    configure(g[2].cfg);
    fork
      core_reset(40);
      begin
        wait (core_rst_n === 1'b0);
        wait_hclk(2);
        command(1, 1, g[2]);
      end
    join
    wait_done(g[2]);

    // core reset during a weight load, keeping the applied configuration
    feat_stall_percent = 70;
    g[3] = new_group(random_shape(16, 3, 1), stimulus_mixed(), "cut in its weight load");
    start_group(g[3]);
    while (g[3].weights_accepted < 20) begin
      @(posedge core_clk);
    end
    core_reset(8);
    feat_stall_percent = 5;
    if (!g[3].aborted) begin
      report_error("the group cut in its weight load was not abandoned");
    end
    probe_config("applied configuration after core reset");

    // hresetn in mid-traffic with a load pending and an error response in progress
    g[4] = new_group(random_shape(20, 2, 2), stimulus_mixed(), "running over hresetn");
    g[5] = new_group(random_shape(9, 1, 3), stimulus_mixed(), "pending over hresetn");
    enqueue_group(g[4]);
    enqueue_group(g[5]);
    configure(g[4].cfg);
    command(1, 1, g[4]);
    wait_started(g[4]);
    configure(g[5].cfg);
    command(1, 1, g[5]);
    spare = random_shape(rand_range(1, 128), rand_range(1, 7), rand_range(1, 4096));
    configure(spare);
    wait_pixels(g[4], 30);
    error_cut_by_reset(3);
    check_registers();
    wait_done(g[4]);
    wait_done(g[5]);
    wait_status(32'hF, 32'h0, 100, "idle after hresetn");

    // hresetn alone while the core idles, then a read in the first cycle after it
    hclk_reset(2, 1);
    ahb_list.delete();
    ahb_list.push_back(transfer(0, ADDR_SHAPE));
    ahb_run(1);
    wait_hclk(4);
    probe_config("applied configuration after hresetn");

    // core reset during a sustained stream, both valids held through the reset
    feat_stall_percent = 0;
    desc_stall_percent = 0;
    g[6] = new_group(random_shape(40, 1, 3), stimulus_mixed(), "cut at full rate");
    g[7] = new_group(random_shape(40, 1, 1), stimulus_mixed(), "after the cut");
    enqueue_group(g[6]);
    enqueue_group(g[7]);
    configure(g[6].cfg);
    command(1, 1, g[6]);
    wait_pixels(g[6], rand_range(5, 80));
    core_reset(8);
    configure(g[7].cfg);
    command(1, 1, g[7]);
    wait_done(g[7]);

    // core resets in test mode, first during a held weight load with the next load commanded in the reset
    test_mode = 1'b1;
    g[8] = new_group(random_shape(12, 2, 1), stimulus_mixed(), "cut in test mode");
    g[9] = new_group(random_shape(20, 1, 2), stimulus_mixed(), "loaded after the test-mode reset");
    feat_hold = 1;
    start_group(g[8]);
    wait_started(g[8]);
    configure(g[9].cfg);
    enqueue_group(g[9]);
    fork
      core_reset_test_mode(40, 1);
      begin
        wait (core_rst_n === 1'b0);
        wait_hclk(2);
        command(1, 1, g[9]);
      end
    join
    feat_hold = 0;
    if (!g[8].aborted) begin
      report_error("the group cut by the test-mode core reset was not abandoned");
    end

    // then at full rate, acting at the edge before a result is due, so that result must not appear
    wait_pixels(g[9], rand_range(8, 30));
    begin
      longint deadline;
      deadline = core_edges + 100;
      do begin
        @(posedge core_clk);
        #(core_drive);
        if (core_edges > deadline) begin
          bench_stop({"bench: no result due for the test-mode reset: ", group_progress(g[9])});
        end
      end while (expect_queue.size() == 0 || expect_queue[0].edge_number != core_edges + 3);
    end
    core_reset_test_mode(8, 0);
    if (!g[9].aborted) begin
      report_error("the group cut at full rate by the test-mode core reset was not abandoned");
    end
    probe_config("applied configuration after the test-mode resets");
    test_mode = 1'b0;
  endtask

  // Edge 1 of a write ends its address phase, and edge 2 ends the wait state of CTRL and SHAPE or
  // the data phase of the others, which is where the write acts.
  function automatic string cut_edge_name(logic [11:0] addr, int cut_edge);
    bit waits;
    waits = register_model::wait_state(1'b1, addr, 3'd2);
    case (cut_edge)
      1: return "the end of its address phase";
      2: return waits ? "the end of its wait state" : "the end of its data phase";
      default: return waits ? "the end of its data phase" : "the edge after its data phase";
    endcase
  endfunction

  // one write with a STATUS read right behind it, and hresetn low from edge cut_edge on for low_cycles edges
  task automatic cut_write(logic [11:0] addr, logic [31:0] value, int cut_edge, int low_cycles, dcn_group g);
    dcn_config_t kept;
    logic [31:0] status;
    logic [31:0] expected;
    bit acts;
    string name;
    string outcome;
    acts = cut_edge > 2;
    name = register_model::register_name(addr);
    kept = register_model::writable;
    cut_note = $sformatf("%s write of %08h cut by hresetn at %s", name, value, cut_edge_name(addr, cut_edge));
    ahb_list.delete();
    ahb_list.push_back(transfer(1, addr, value));
    ahb_list.push_back(transfer(0, ADDR_STATUS));
    if (!acts) begin
      register_model::writable = kept;
    end
    if (addr == ADDR_CTRL && acts) begin
      enqueue_group(g);
      load_group = g;
    end
    @(posedge hclk);
    #(hclk_drive);
    fork
      ahb_run(1);
      begin
        #(0.1 + (cut_edge - 1) * hclk_period);
        hresetn = 1'b0;
        repeat (low_cycles) @(posedge hclk);
        #(hclk_drive);
        hresetn = 1'b1;
      end
    join
    load_group = null;
    if (addr == ADDR_CTRL && acts && g.load_issued) begin
      applied_cfg = register_model::writable;
      next_load_id = g.id + 1;
    end

    // a command made by the write has raised feat_ready by now
    wait_core(40);
    if (addr == ADDR_CTRL && acts) begin
      if (!g.started) begin
        report_error({cut_note, " was lost: feat_ready stayed low"});
        abort_group(g, "command lost");
        purge_aborted();
      end
      wait_done(g);
    end else begin
      ahb_read(ADDR_STATUS, status);
      if ((status & 32'hF) != 0) begin
        report_error({cut_note, $sformatf(" took effect: STATUS %08h", status)});
        core_reset(8);
        wait_core(40);
        wait_status(32'hF, 32'h0, 200, "idle after the stray command");
      end
    end

    // register read back, and put back when it is wrong
    if (addr != ADDR_CTRL) begin
      ahb_list.delete();
      ahb_list.push_back(transfer(0, addr));
      ahb_list[0].check_data = 0;
      ahb_run();
      expected = register_model::register_value(addr);
      outcome = acts ? "was lost" : "took effect";
      if (ahb_list[0].rdata !== expected) begin
        report_error({cut_note, $sformatf(" %s: %s reads %08h, expected %08h", outcome, name, ahb_list[0].rdata, expected)});
        ahb_write(addr, expected);
      end
    end
    cut_note = "";

    // the command handshake still works
    if (addr == ADDR_CTRL && !acts) begin
      enqueue_group(g);
      command(1, 1, g);
      wait_done(g);
    end
  endtask

  // writes cut by hresetn at each edge of their transfer, with the engine idle
  task automatic resets_cut_writes();
    logic [11:0] targets [4] = '{ADDR_CTRL, ADDR_SHAPE, ADDR_REQUANT, ADDR_BIAS0};
    int cuts [4] = '{1, 2, 2, 3};
    int lengths [4] = '{3, 2, 3, 2};
    feat_stall_percent = 0;
    desc_stall_percent = 0;
    wait_status(32'hF, 32'h0, 200, "idle before the cut writes");
    for (int t = 0; t < cut_registers; t++) begin
      for (int k = 0; k < cut_cases; k++) begin
        logic [11:0] addr;
        logic [31:0] value;
        dcn_group g;
        addr = targets[t];
        g = null;
        case (addr)
          ADDR_CTRL: begin
            g = new_group(random_shape(1, 1, 1), stimulus_mixed(), $sformatf("CTRL write cut at edge %0d", cuts[k]));
            configure(g.cfg);
            value = 32'h0000_0003;
          end
          ADDR_SHAPE: begin
            do begin
              value = shape_word(random_shape(rand_range(1, 128), rand_range(1, 7), rand_range(1, 4096)));
            end while (value == register_model::register_value(addr));
          end
          default: begin
            if (addr == ADDR_BIAS0) begin
              addr = ADDR_BIAS0 + 12'(4 * k);
            end
            do begin
              value = rand32();
            end while ((value & ((addr == ADDR_REQUANT) ? REQUANT_MASK : 32'hFFFF_FFFF)) == register_model::register_value(addr));
          end
        endcase
        cut_write(addr, value, cuts[k], lengths[k], g);
      end
    end
    check_registers();
    expect_status(32'hF, 32'h0, "idle after the cut writes");
  endtask

  task automatic test_resets();
    if (section_on(1)) begin
      resets_in_traffic();
    end
    if (section_on(2)) begin
      resets_cut_writes();
    end
  endtask

  // resets at their minimum lengths, alone and together, and in each cycle of a command handshake

  function automatic dcn_config_t small_shape();
    return random_shape(rand_range(1, 12), rand_range(1, 2), rand_range(1, 2));
  endfunction

  // a group in flight, maybe a command pending, and uncommitted register values
  task automatic random_start(output dcn_group running, output dcn_group pending);
    feat_stall_percent = rand_range(0, 30);
    desc_stall_percent = rand_range(0, 30);
    running = new_group(small_shape(), stimulus_mixed(), "random start");
    start_group(running);
    pending = null;
    if (rand_percent(60)) begin
      pending = new_group(small_shape(), stimulus_mixed(), "pending at the reset");
      configure(pending.cfg);
      enqueue_group(pending);
      command(1, 1, pending);
    end
    configure(random_shape(rand_range(2, 128), rand_range(1, 7), rand_range(1, 4096)));
    wait_pixels(running, rand_range(0, running.pixels() - 1));
    wait_core(rand_range(0, 20));
  endtask

  // after resets that may be taken either way, the shape register tells a joint clear from separate resets
  task automatic settle_either(bit had_pending_load);
    logic [31:0] shape;
    wait_core(4);
    ahb_list.delete();
    ahb_list.push_back(transfer(0, ADDR_SHAPE));
    ahb_list[0].check_data = 0;
    ahb_run();
    shape = ahb_list[0].rdata;
    if (shape == 32'h0000_0100 && shape_word(register_model::writable) != 32'h0000_0100) begin
      $display("NOTE resets taken as joint");
      if (had_pending_load) begin
        bench_stop("bench: a load was pending across resets of unknown outcome");
      end
      joint_clear_taken();
    end else begin
      $display("NOTE resets taken as separate");
    end
    wait_status(STATUS_CMD_PENDING | STATUS_CLEAR_PENDING, 0, 200, "clear and commands settled");
    check_registers();
  endtask

  task automatic joint_reset(int hclk_cycles, int core_tail);
    @(posedge core_clk);
    #(core_drive);
    core_rst_n = 1'b0;
    core_reset_count++;
    wait_core(2);
    hclk_reset(hclk_cycles);
    joint_clear_taken();
    wait_core(core_tail);
    #(core_drive);
    core_rst_n = 1'b1;
  endtask

  longint core_first_edge_ps = -1;

  always @(posedge core_clk) begin
    if (core_first_edge_ps < 0) begin
      core_first_edge_ps = longint'($realtime * 1000.0);
    end
  end

  // true when a change at time t (ns) lands within 80 ps of a core rising edge
  function automatic bit near_core_edge(real t);
    longint offset;
    offset = (longint'(t * 1000.0) - core_first_edge_ps) % core_period_ps;
    if (offset < 0) begin
      offset += core_period_ps;
    end
    return offset < 80 || offset > core_period_ps - 80;
  endfunction

  // core_rst_n released gap ns before hresetn falls, each of legal length
  task automatic release_before_hreset(real gap, int hreset_cycles);
    realtime fall;
    realtime release_time;
    int ahead;
    ahead = 2 + int'((12.0 * core_period + gap) / hclk_period);
    @(posedge hclk);

    // when hclk is a multiple of the core period no later hclk edge helps, so the release moves by 0.1 ns steps
    for (int attempt = 0; attempt < 40; attempt++) begin
      fall = $realtime + (ahead + attempt % 8) * hclk_period + hclk_drive;
      release_time = fall - gap + 0.1 * real'(attempt / 8);
      if (!near_core_edge(release_time) && !near_core_edge(release_time - 12 * core_period)) begin
        ahead += attempt % 8;
        break;
      end
      if (attempt == 39) begin
        bench_stop("no reset release time away from the core clock edges");
      end
    end
    fork
      begin
        #(release_time - 12 * core_period - $realtime);
        core_rst_n = 1'b0;
        core_reset_count++;
        #(12 * core_period);
        core_rst_n = 1'b1;
      end
      begin
        repeat (ahead) @(posedge hclk);
        #(hclk_drive);
        drive_idle_bus();
        hresetn = 1'b0;
        repeat (hreset_cycles) @(posedge hclk);
        #(hclk_drive);
        hresetn = 1'b1;
      end
    join
    $display("NOTE core_rst_n released at %0.3f ns, hresetn fell at %0.3f ns", release_time, fall);
  endtask

  // random start, then each reset alone at its minimum length and both together
  task automatic joint_random_starts();
    dcn_group running;
    dcn_group pending;
    for (int round = 0; round < start_rounds; round++) begin
      random_start(running, pending);
      case (round)
        0: begin
          core_reset(8);
          if (pending != null) begin
            wait_done(pending);
          end
        end
        1, 3: begin
          hclk_reset(2);
          check_registers();
          wait_done(running);
          if (pending != null) begin
            wait_done(pending);
          end
        end
        default: begin
          joint_reset(8, 4);
          wait_status(32'hF, 32'h0, 200, "joint clear bench_log::finished");
        end
      endcase
      wait_status(STATUS_CMD_PENDING | STATUS_CLEAR_PENDING, 0, 200, "commands settled");
      check_registers();
      probe_config($sformatf("after reset round %0d", round));
    end
  endtask

  // both resets at their minimum lengths with an overlap too short to promise a joint clear
  task automatic joint_short_overlaps();
    for (int round = 0; round < overlap_rounds; round++) begin
      configure(small_shape());
      command(1, 0);
      configure(random_shape(rand_range(2, 128), rand_range(1, 7), rand_range(1, 4096)));
      fork
        core_reset(8);
        begin
          wait_core(rand_range(0, 8));
          hclk_reset(2);
        end
      join
      settle_either(0);
      probe_config($sformatf("after short overlap %0d", round));
    end
  endtask

  // hresetn in each hclk cycle after a commit and load command
  task automatic joint_hresetn_after_command();
    dcn_group g;
    feat_stall_percent = 0;
    desc_stall_percent = 0;
    for (int offset = 0; offset < hclk_offsets; offset++) begin
      g = new_group(random_shape(1 + offset % 3, 1, 1), stimulus_mixed(), $sformatf("hresetn %0d cycles after the command", offset));
      configure(g.cfg);
      enqueue_group(g);
      command(1, 1, g);
      repeat (offset) begin
        @(posedge hclk);
        #(hclk_drive);
      end
      hclk_reset(2 + offset % 2, 0, 1);
      wait_done(g);
      wait_core(100);
      wait_status(32'hF, 32'h0, 100, "idle after the handshake");
      check_registers();
    end
  endtask

  // core reset at each core cycle around a commit
  task automatic joint_core_reset_in_commit();
    dcn_group g;
    for (int offset = 0; offset < commit_offsets; offset++) begin
      g = new_group(random_shape(1 + offset % 4, 1, 1), stimulus_mixed(), $sformatf("core reset %0d cycles into the commit", offset));
      configure(g.cfg);
      wait_status(STATUS_CMD_PENDING | STATUS_CLEAR_PENDING, 0, 200, "no command pending");
      fork
        command(1, 0);
        begin
          wait_core(offset);
          core_reset(8);
        end
      join
      wait_status(STATUS_CMD_PENDING, 0, 200, "commit taken after the core reset");
      check_registers();
      enqueue_group(g);
      command(0, 1, g);
      wait_done(g);
    end
  endtask

  // core reset at each core cycle around a commit and load, until after its feat_ready rose
  task automatic joint_core_reset_in_load();
    dcn_group g;
    for (int offset = 0; offset < load_offsets; offset++) begin
      g = new_group(random_shape(2 + offset % 3, 1, 1), stimulus_mixed(), $sformatf("core reset %0d cycles into the load", offset));
      configure(g.cfg);
      enqueue_group(g);
      wait_status(STATUS_CMD_PENDING | STATUS_CLEAR_PENDING, 0, 200, "no command pending");
      fork
        command(1, 1, g);
        begin
          wait_core(offset);
          core_reset(8);
        end
      join
      wait_done(g);
      wait_status(STATUS_CMD_PENDING, 0, 200, "load taken");
      if (g.aborted) begin
        probe_config($sformatf("reloaded after core reset %0d", offset));
      end
    end
  endtask

  // core_rst_n released just before hresetn falls, after an odd number of commands
  task automatic joint_release_before_hresetn();
    for (int round = 0; round < release_rounds; round++) begin
      real gaps [6] = '{1.0, 1.0, 1.0, 0.4, 2.0, 3.3};
      for (int i = 0; i < 1 + 2 * (round % 2); i++) begin
        configure(small_shape());
        command(1, 0);
      end
      wait_status(STATUS_CMD_PENDING, 0, 200, "commits acknowledged");
      configure(random_shape(rand_range(2, 128), rand_range(1, 7), rand_range(1, 4096)));
      release_before_hreset(gaps[round], 2 + round % 2);
      settle_either(0);
      probe_config($sformatf("after release before hresetn %0d", round));
    end
  endtask

  // core_rst_n falls just after the given core edge
  task automatic core_reset_at(longint edge_number, int cycles);
    while (core_edges < edge_number - 1) begin
      @(negedge core_clk);
    end
    if (core_edges >= edge_number) begin
      bench_stop($sformatf("bench: core reset due after edge %0d, now at edge %0d", edge_number, core_edges));
    end
    core_reset(cycles);
  endtask

  // core reset at each core cycle around the take of a load that waits behind a one-pixel group,
  // from before that group's result to after the waiting group's feat_ready rose
  task automatic joint_core_reset_at_take();
    feat_stall_percent = 0;
    desc_stall_percent = 0;
    for (int offset = 0; offset < take_offsets; offset++) begin
      dcn_group running;
      dcn_group waiting;
      int after;
      after = take_first + offset;
      running = new_group(random_shape(1, 1, 1), stimulus_mixed(), "ends at the core reset");
      waiting = new_group(random_shape(1 + offset % 2, 1, 1), stimulus_mixed(), $sformatf("core reset %0d cycles after the last pixel of the group ahead", after));
      enqueue_group(running);
      enqueue_group(waiting);
      desc_hold = 1;
      configure(running.cfg);
      command(1, 1, running);
      configure(waiting.cfg);
      command(1, 1, waiting);
      expect_status(STATUS_CMD_PENDING | STATUS_GROUP_ACTIVE, STATUS_CMD_PENDING | STATUS_GROUP_ACTIVE, "load waiting behind a running group");
      desc_hold = 0;
      wait_pixels(running, 1);
      core_reset_at(running.last_desc_edge + after, 10);
      wait_done(running);
      wait_done(waiting);
      wait_status(STATUS_CMD_PENDING, 0, 200, "waiting load taken or dropped");
    end
  endtask

  // a time moved off the core edges by a few picoseconds, so that the bench and the synchronizer sample alike
  function automatic realtime clear_of_core_edge(realtime t);
    longint offset;
    offset = (longint'(t * 1000.0) - core_first_edge_ps) % core_period_ps;
    if (offset < 3 || offset > core_period_ps - 3) begin
      return t + 0.006;
    end
    return t;
  endfunction

  // core reset at sub-cycle steps around the edge that ends the wait state of a commit and load on an idle engine
  task automatic joint_core_reset_at_wait_end();
    dcn_group g;
    for (int step = 0; step < wait_end_steps; step++) begin
      real offset;
      offset = wait_end_first + wait_end_step * step;
      g = new_group(random_shape(1, 1, 1), stimulus_mixed(), $sformatf("core reset %0.3f ns from the end of its wait state", offset));
      configure(g.cfg);
      enqueue_group(g);
      fork
        command(1, 1, g);
        begin
          realtime fall;
          @(ctrl_write_taken);
          fall = clear_of_core_edge(hclk_edge_time + 2 * hclk_period + offset);
          #(fall - $realtime);
          core_rst_n = 1'b0;
          core_reset_count++;
          repeat (10) @(posedge core_clk);
          #(core_drive);
          core_rst_n = 1'b1;
        end
      join
      wait_done(g);
      wait_status(STATUS_CMD_PENDING, 0, 200, "load taken after the core reset");
    end
  endtask

  task automatic test_joint();
    if (section_on(1)) begin
      joint_random_starts();
    end
    if (section_on(2)) begin
      joint_short_overlaps();
    end
    if (section_on(3)) begin
      joint_hresetn_after_command();
    end
    if (section_on(4)) begin
      joint_core_reset_in_commit();
    end
    if (section_on(5)) begin
      joint_core_reset_in_load();
    end
    if (section_on(6)) begin
      joint_release_before_hresetn();
    end
    if (section_on(7)) begin
      joint_core_reset_at_take();
    end
    if (section_on(8)) begin
      joint_core_reset_at_wait_end();
    end
  endtask
  // ahb-lite slave

  task automatic test_ahb();
    logic [11:0] registers [$] = '{ADDR_SHAPE, ADDR_REQUANT, ADDR_BIAS0, ADDR_BIAS0 + 12'h4, ADDR_BIAS0 + 12'h8, ADDR_BIAS0 + 12'hC};
    logic [11:0] unmapped [8] = '{12'h020, 12'h024, 12'h03C, 12'h040, 12'h100, 12'h400, 12'h800, 12'hFFC};
    logic [11:0] mapped [7] = '{ADDR_CTRL, ADDR_STATUS, ADDR_SHAPE, ADDR_REQUANT, ADDR_BIAS0, ADDR_BIAS0 + 12'h8, ADDR_BIAS0 + 12'hC};
    dcn_group g;
    dcn_group h;
    ahb_t t;

    // every register, single and back to back
    for (int round = 0; round < register_rounds; round++) begin
      ahb_list.delete();
      foreach (registers[i]) begin
        logic [31:0] value;
        case (round)
          0: value = 32'hFFFF_FFFF;
          1: value = 32'h0000_0100;
          default: value = rand32() | 32'h0000_0100;
        endcase
        ahb_list.push_back(transfer(1, registers[i], value));
        if (round != 2) begin
          ahb_list.push_back(transfer(0, registers[i]));
        end
      end
      ahb_list.push_back(transfer(0, ADDR_CTRL));
      ahb_list.push_back(transfer(0, ADDR_STATUS));
      if (round == 2) begin
        foreach (registers[i]) begin
          ahb_list.push_back(transfer(0, registers[i]));
        end
      end
      ahb_run();
      check_timing();
      for (int i = 0; i < ahb_list.size(); i++) begin
        if (ahb_list[i].addr == ADDR_STATUS && ahb_list[i].rdata != 32'd0) begin
          report_error($sformatf("STATUS %08h while idle", ahb_list[i].rdata));
        end
      end
    end

    // write then read with no gap, and write after write
    foreach (registers[i]) begin
      ahb_list.delete();
      ahb_list.push_back(transfer(1, registers[i], rand32() | 32'h0000_0300));
      ahb_list.push_back(transfer(0, registers[i]));
      ahb_list.push_back(transfer(1, registers[i], rand32() | 32'h0000_0100));
      ahb_list.push_back(transfer(1, registers[i], rand32() | 32'h0000_0700));
      ahb_list.push_back(transfer(0, registers[i]));
      ahb_run();
      check_timing();
    end

    // ctrl and shape writes, accepted and refused, each with a transfer right behind
    ahb_list.delete();
    ahb_list.push_back(transfer(1, ADDR_SHAPE, shape_word(small_shape())));
    ahb_list.push_back(transfer(0, ADDR_SHAPE));
    ahb_list.push_back(transfer(1, ADDR_SHAPE, rand32() & ~32'h0000_0700));
    ahb_list.push_back(transfer(1, ADDR_CTRL, rand32() & ~32'h0000_0003));
    ahb_list.push_back(transfer(1, ADDR_SHAPE, rand32() | 32'h0000_0100));
    ahb_list.push_back(transfer(1, ADDR_SHAPE, 32'h0000_0000));
    ahb_list.push_back(transfer(1, ADDR_REQUANT, rand32()));
    ahb_list.push_back(transfer(1, ADDR_CTRL, 32'h0000_0000));
    ahb_list.push_back(transfer(0, ADDR_STATUS));
    ahb_list.push_back(transfer(0, ADDR_SHAPE));
    ahb_list.push_back(transfer(0, ADDR_REQUANT));
    ahb_run();
    check_timing();

    // refused transfers change nothing
    ahb_list.delete();
    ahb_list.push_back(transfer(1, ADDR_SHAPE, 32'h0FFF_F87F));
    ahb_list.push_back(transfer(0, ADDR_SHAPE));
    ahb_list.push_back(transfer(1, ADDR_STATUS, 32'hFFFF_FFFF));
    ahb_list.push_back(transfer(0, ADDR_STATUS));
    foreach (unmapped[i]) begin
      ahb_list.push_back(transfer(1, unmapped[i], rand32()));
      ahb_list.push_back(transfer(0, unmapped[i]));
    end
    foreach (mapped[i]) begin
      for (int size = 0; size < 8; size++) begin
        if (size != 2) begin
          ahb_list.push_back(transfer(1, mapped[i], rand32() | 32'h0000_0100, 3'(size)));
          ahb_list.push_back(transfer(0, mapped[i], 32'd0, 3'(size)));
        end
      end
      for (int offset = 1; offset < 4; offset++) begin
        ahb_list.push_back(transfer(1, mapped[i] + 12'(offset), rand32() | 32'h0000_0100));
        ahb_list.push_back(transfer(0, mapped[i] + 12'(offset)));
        ahb_list.push_back(transfer(1, mapped[i] + 12'(offset), rand32() | 32'h0000_0100, 3'(offset - 1)));
      end
    end
    ahb_run();
    check_timing();
    check_registers();
    expect_status(32'hF, 32'h0, "no command from refused transfers");

    // idle, busy and unselected transfers do nothing
    ahb_list.delete();
    ahb_list.push_back(transfer(1, ADDR_SHAPE, 32'h0000_0203, 3'd2, 2'b00));
    ahb_list.push_back(transfer(1, ADDR_REQUANT, rand32(), 3'd2, 2'b01));
    ahb_list.push_back(transfer(1, ADDR_BIAS0, rand32(), 3'd2, 2'b10, 0));
    ahb_list.push_back(transfer(1, ADDR_CTRL, 32'h3, 3'd2, 2'b00));
    ahb_list.push_back(transfer(1, ADDR_CTRL, 32'h3, 3'd2, 2'b01));
    ahb_list.push_back(transfer(1, ADDR_CTRL, 32'h3, 3'd2, 2'b11, 0));
    ahb_list.push_back(transfer(0, ADDR_SHAPE, 32'd0, 3'd2, 2'b01));
    ahb_list.push_back(transfer(0, ADDR_SHAPE, 32'd0, 3'd2, 2'b00));
    ahb_list.push_back(transfer(0, ADDR_STATUS));
    ahb_run();
    check_timing();
    check_registers();
    expect_status(32'hF, 32'h0, "no command from idle or busy transfers");

    // ctrl without a command bit
    ahb_list.delete();
    ahb_list.push_back(transfer(1, ADDR_CTRL, 32'h0));
    ahb_list.push_back(transfer(1, ADDR_CTRL, 32'hFFFF_FFFC));
    ahb_list.push_back(transfer(0, ADDR_CTRL));
    ahb_list.push_back(transfer(0, ADDR_STATUS));
    ahb_run();
    check_timing();
    expect_status(32'hF, 32'h0, "no command from empty ctrl writes");

    // an error response followed at once by a pipelined transfer
    ahb_list.delete();
    ahb_list.push_back(transfer(1, 12'h200, rand32()));
    ahb_list.push_back(transfer(1, ADDR_BIAS0 + 12'h8, rand32()));
    ahb_list.push_back(transfer(0, 12'h204));
    ahb_list.push_back(transfer(0, ADDR_BIAS0 + 12'h8));
    ahb_list.push_back(transfer(1, ADDR_SHAPE, 32'h0000_0000));
    ahb_list.push_back(transfer(0, ADDR_SHAPE));
    ahb_run();
    check_timing();

    // a command held behind a foreign wait state is taken once
    g = new_group(random_shape(3, 1, 1), stimulus_mixed(), "commanded behind wait states");
    configure(g.cfg);
    enqueue_group(g);
    ahb_list.delete();
    t = transfer(1, ADDR_CTRL, 32'h3);
    t.hold = 2;
    ahb_list.push_back(t);
    load_group = g;
    ahb_run();
    if (!ahb_list[0].error) begin
      load_took_effect();
      applied_cfg = register_model::writable;
      next_load_id = g.id + 1;
    end
    load_group = null;
    wait_done(g);

    // a second command while one is pending is refused and the register set stays writable
    g = new_group(random_shape(6, 2, 1), stimulus_mixed(), "holds the engine");
    feat_hold = 1;
    start_group(g);
    wait_status(STATUS_LOAD_ACTIVE, STATUS_LOAD_ACTIVE, 200, "weight load");
    h = new_group(random_shape(9, 1, 2), stimulus_mixed(), "committed while busy");
    configure(h.cfg);
    wait_status(STATUS_CMD_PENDING | STATUS_CLEAR_PENDING, 0, 4000, "no command pending");

    // the commit waits behind the weight load, so the commands right behind it are refused
    ahb_list.delete();
    ahb_list.push_back(transfer(1, ADDR_CTRL, 32'h1));
    applied_cfg = register_model::writable;
    register_model::ctrl_expect_error = 1;
    ahb_list.push_back(transfer(1, ADDR_CTRL, 32'h1));
    ahb_list.push_back(transfer(1, ADDR_CTRL, 32'h2));
    ahb_list.push_back(transfer(1, ADDR_CTRL, 32'h3));
    ahb_list.push_back(transfer(0, ADDR_STATUS));
    ahb_list.push_back(transfer(1, ADDR_SHAPE, shape_word(random_shape(100, 5, 7))));
    ahb_list.push_back(transfer(0, ADDR_SHAPE));
    ahb_list.push_back(transfer(1, ADDR_CTRL, 32'h1));
    ahb_list.push_back(transfer(1, ADDR_SHAPE, rand32() & ~32'h0000_0700));
    ahb_list.push_back(transfer(1, ADDR_CTRL, 32'h3));
    ahb_list.push_back(transfer(1, ADDR_BIAS0, rand32()));
    ahb_list.push_back(transfer(0, ADDR_BIAS0));
    ahb_run();
    check_timing();
    register_model::ctrl_expect_error = 0;
    if ((ahb_list[4].rdata & 32'hF) != (STATUS_CMD_PENDING | STATUS_GROUP_ACTIVE | STATUS_LOAD_ACTIVE)) begin
      report_error($sformatf("STATUS %08h with a commit pending behind a weight load", ahb_list[4].rdata));
    end
    check_registers();
    feat_hold = 0;
    wait_done(g);
    enqueue_group(h);
    command(0, 1, h);
    wait_done(h);
    wait_status(32'hF, 32'h0, 100, "idle at the end");
    check_registers();
  endtask

  // model-generated cases

  logic [31:0] case_config [9];
  logic [255:0] case_features [16384];
  logic [255:0] case_descriptors [4096];
  logic [31:0] case_results [4096];

  task automatic test_cases();
    string names [$] = '{"w8_p2_h2", "w1_p1_h3", "w128_p2_h1_edges", "w65_p3_h1", "w2_p3_h1_saturate"};
    feat_stall_percent = 10;
    desc_stall_percent = 10;
    foreach (names[n]) begin
      dcn_config_t cfg;
      dcn_group g;
      int weight_beats;
      int disagreements;
      string prefix;
      prefix = {"tests/cases/", names[n]};
      foreach (case_config[i]) begin
        case_config[i] = 'x;
      end
      $readmemh({prefix, "_config.hex"}, case_config);
      if ($isunknown(case_config[8])) begin
        bench_stop({"cannot read ", prefix, "_config.hex"});
      end
      cfg = reset_config();
      cfg.width_m1 = case_config[0][6:0];
      cfg.passes = case_config[0][10:8];
      cfg.rows_m1 = case_config[0][27:16];
      cfg.scale = case_config[1][15:0];
      cfg.shift = case_config[1][20:16];
      cfg.zero_point = case_config[1][31:24];
      for (int o = 0; o < 4; o++) begin
        cfg.bias[o] = case_config[2 + o];
      end
      g = new(group_list.size(), cfg, names[n]);
      weight_beats = g.weight_beats();
      if (case_config[6] != weight_beats + g.window_beats() || case_config[7] != g.pixels() || case_config[8] != g.results()) begin
        bench_stop($sformatf("%s: counts %0d %0d %0d do not fit its shape", names[n], case_config[6], case_config[7], case_config[8]));
      end
      $readmemh({prefix, "_feature.hex"}, case_features, 0, weight_beats + g.window_beats() - 1);
      $readmemh({prefix, "_descriptor.hex"}, case_descriptors, 0, g.pixels() - 1);
      $readmemh({prefix, "_result.hex"}, case_results, 0, g.results() - 1);
      for (int b = 0; b < weight_beats; b++) begin
        for (int k = 0; k < SLICES; k++) begin
          g.weight_word[k][b / 4][64 * (b % 4) +: 64] = case_features[b][64 * k +: 64];
        end
      end
      foreach (g.window[i]) begin
        g.window[i] = case_features[weight_beats + i];
      end
      foreach (g.desc[i]) begin
        g.desc[i] = case_descriptors[i];
      end
      g.compute_totals();
      g.compute_results();
      group_list.push_back(g);

      // both reference models must agree before the design is judged
      disagreements = 0;
      foreach (g.result[i]) begin
        if (g.result[i] !== case_results[i]) begin
          disagreements++;
          if (disagreements <= 3) begin
            report_error($sformatf("models disagree on %s result %0d: bench model %08h, case file %08h", names[n], i, g.result[i], case_results[i]));
          end
        end
      end
      $display("NOTE case %s: W=%0d P=%0d H=%0d, %0d results, models disagree on %0d", names[n], g.width, g.passes, g.rows, g.results(), disagreements);
      start_group(g);
    end
  endtask

  // counterexamples of the protocol models (model/rumur) and the window model (model/dcn_model.py), one directed section each

  localparam int ROUND_READ_AGE = 0;
  localparam int ROUND_OVERWRITE = 1;
  localparam int ROUND_DESC_GATE = 3;
  localparam int ROUND_CACHE_CLEAR = 5;
  localparam int ROUND_FEW_TAGS = 7;

  // the group and stream setting of each round
  function automatic dcn_group protocol_group(int round);
    dcn_config_t cfg;
    desc_kind_t kind;
    bit repeated;
    string label;
    dcn_group g;
    int pick;
    repeated = 0;
    feat_stall_percent = 0;
    desc_stall_percent = 0;
    desc_gap_percent = 0;
    column_hold_low = 0;
    column_hold_high = 0;
    if (round < ROUND_OVERWRITE) begin
      // read-done delay, with the window 128 columns ahead so that every overwrite waits at the gate
      // expected: a delay under 16 cycles overwrites a slot that the last taps of its pixel still read, a gate error and wrong results; passes otherwise
      cfg = random_shape(1, 1, read_age_tiles);
      kind = DESC_LOW_ROWS;
      label = "read-done delay";
    end else if (round < ROUND_DESC_GATE) begin
      // slot-overwrite gate at W = 128 with gaps in pass 0, one of them long near the end of the pass, and pass 1 waiting at the gate
      // expected: a gate one column short lets pass 1 overwrite a column that a pixel held back by a gap still reads, a gate error and wrong results; passes otherwise
      cfg = random_shape(128, 2, 1);
      kind = DESC_FAR_REACH;
      label = $sformatf("overwrite gate %0d", round - ROUND_OVERWRITE);
      desc_gap_percent = 25;
      desc_gap_max = 40;
    end else if (round < ROUND_CACHE_CLEAR) begin
      // descriptor gate at W = 8 and W = 128, each column arriving just in time
      // expected: a gate one column early accepts a pixel before a column it can reach or before column 0 of the next pass, a gate error, and on the last pass wrong results; passes otherwise
      pick = (round == ROUND_DESC_GATE) ? 8 : 128;
      cfg = random_shape(pick, (pick == 8) ? 3 : 2, (pick == 8) ? 2 : 1);
      kind = DESC_FAR_REACH;
      label = $sformatf("descriptor gate W=%0d", pick);
      column_hold_low = 6;
      column_hold_high = 24;
    end else if (round < ROUND_FEW_TAGS) begin
      // tag cache at a pass start, every pass of a tile with the same tags on new window data
      // expected: a cache kept across a pass start hits on vectors of the previous pass and gives wrong results; passes otherwise
      pick = round - ROUND_CACHE_CLEAR + 1;
      cfg = random_shape(pick, 3, clear_tiles / pick);
      kind = DESC_MIXED;
      repeated = 1;
      label = $sformatf("cache clear W=%0d", pick);
    end else begin
      // hits in the cycle right after the miss that fills their entry
      // expected: a vector store that gives such a hit the entry as it was before that miss gives wrong results; passes otherwise
      pick = (round == ROUND_FEW_TAGS) ? 16 : 3;
      cfg = random_shape(pick, 2, 2);
      kind = DESC_FEW_TAGS;
      label = $sformatf("hit after miss W=%0d", pick);
    end
    g = new_directed_group(cfg, kind, repeated, label);
    if (round >= ROUND_OVERWRITE && round < ROUND_DESC_GATE) begin
      pause_gid = g.id;
      pause_index = (round == ROUND_OVERWRITE) ? 127 : rand_range(118, 126);
      pause_cycles = rand_range(120, 200);
    end
    return g;
  endfunction

  task automatic test_protocol();
    int section_start [6] = '{ROUND_READ_AGE, ROUND_OVERWRITE, ROUND_DESC_GATE, ROUND_CACHE_CLEAR, ROUND_FEW_TAGS, protocol_rounds};
    int first;
    int last;
    dcn_group g;

    first = (section >= 1 && section <= 5) ? section_start[section - 1] : 0;
    last = (section >= 1 && section <= 5) ? section_start[section] : protocol_rounds;

    for (int round = first; round < last; round++) begin
      g = protocol_group(round);
      desc_hold = (round < ROUND_DESC_GATE);
      start_group(g);

      // descriptors held until the window is 128 columns ahead, about 1100 cycles after the weight load at W = 1
      if (round < ROUND_DESC_GATE) begin
        wait_started(g);
        while ((g.weights_accepted < g.weight_beats() || g.window_accepted < 8 * 128) && !g.aborted) begin
          @(posedge core_clk);
        end
        wait_core((round == ROUND_READ_AGE) ? 76 : 0);
        desc_hold = 0;
      end

      // gaps in pass 0 only
      if (round >= ROUND_OVERWRITE && round < ROUND_DESC_GATE) begin
        wait_pixels(g, 128);
        desc_gap_percent = 0;
      end

      wait_done(g);
      if (round < ROUND_DESC_GATE) begin
        $display("NOTE %s: %0d overwriting beats, %0d at the earliest edge the gate allows, closest %0d edges after the last reader",
                 g.label, overwrite_beats, overwrites_at_gate, overwrite_margin);
        overwrite_beats = 0;
        overwrites_at_gate = 0;
        overwrite_margin = 1000000;
      end
    end
  endtask

  // watchdog

  initial begin
    longint limit;
    limit = 60000;
    void'($value$plusargs("watchdog=%d", limit));
    wait (core_edges > limit);
    bench_stop($sformatf("watchdog at core cycle %0d", core_edges));
  end

  // The design's assertions hold from the first reset on. Before it, every register and the
  // reset synchronizer itself hold power-up values, so the checks wait for the joint reset.
  initial begin
    $assertoff;
    if (!$value$plusargs("period_ns=%f", core_period)) begin
      core_period = 0.937;
    end
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("section=%d", section));
    bench_log::run = $sformatf("%s/seed %0d", test_name, seed);
    rng_seed(seed + 7919 * test_name.len());
    core_period_ps = longint'(core_period * 1000.0);
    core_period = real'(core_period_ps) / 1000.0;
    core_drive = core_period * 0.25;
    hclk_drive = hclk_period * 0.2;
    hclk_phase = real'(rand_range(1, 2499)) / 1000.0;
    clocks_ready = 1;
    $display("NOTE run %s, core period %0.3f ns, hclk period %0.3f ns, hclk phase %0.3f ns, OUT_CHANNELS %0d", bench_log::run, core_period, hclk_period, hclk_phase, OUT_CHANNELS);
    power_on();
    case (test_name)
      "workload": test_workload();
      "random": test_random();
      "groups": test_groups();
      "resets": test_resets();
      "joint": test_joint();
      "ahb": test_ahb();
      "cases": test_cases();
      "protocol": test_protocol();
      default: bench_stop({"unknown test ", test_name});
    endcase
    wait_all_done();
    wait_core(60);
    if (current_group() != null) begin
      report_error({"unfinished ", group_progress(current_group())});
    end
    if (feat_queue.size() != 0 || desc_queue.size() != 0) begin
      $display("NOTE %0d feature beats and %0d descriptors left unsent", feat_queue.size(), desc_queue.size());
    end
    $display("NOTE %0d groups, %0d pixels accepted, %0d results checked, %0d core resets", group_list.size(), pixels_accepted, results_checked, core_reset_count);
    $display("NOTE reuse cache model: %0d lookups, %0d hits, %0d refetches after eviction, %0d taps sharing a group", cache_lookups, cache_hits, cache_refills, shared_taps);
    if (expected_macro.size() != 0) begin
      report_error($sformatf("macro accesses expected at %0d edges were never judged", expected_macro.size()));
    end
    $display("NOTE macro pins: %0d window writes, %0d window reads, %0d weight writes and %0d weight reads matched for %0d pixels",
             macro_checked[MACRO_WINDOW_WRITE], macro_checked[MACRO_WINDOW_READ], macro_checked[MACRO_WEIGHT_WRITE], macro_checked[MACRO_WEIGHT_READ], macro_pixels);
    $display("FIGURE cycles %0d", core_edges);
    finish_bench();
  end

endmodule

`timescale 1ns/1ps

module pcu_chan_tb;

  localparam int MaxCycles = 90000;
  localparam int MaxWords = 16384;
  localparam int MaxErrors = 20;
  localparam int LatencyWords = 24;
  localparam int RowLatency = 6;
  localparam int RowSettle = 10;
  localparam int WorkloadLines = 64;
  localparam int WorkloadThreshold = 500;
  localparam int WorkloadThresholdSpread = 240;
  localparam int CutCycles = 33;

  // clock
  real period_ns = 8.695;
  logic clk = 1'b0;

  /* verilator lint_off ZERODLY */
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end
  /* verilator lint_on ZERODLY */

  // device under test
  logic        rst_n = 1'b0;
  logic        pix_valid = 1'b0;
  logic        pix_sol = 1'b0;
  logic [63:0] pix_data = '0;
  logic        flag_valid;
  logic        flag_sol;
  logic [7:0]  flag_mask;
  logic [10:0] flag_amp;
  logic [2:0]  flag_index;
  logic        cut_valid = 1'b0;
  logic [3:0]  cut_line = '0;
  logic [9:0]  cut_x = '0;
  logic        row_valid;
  logic [63:0] row_data;
  logic        cfg_enable = 1'b0;
  logic [2:0]  cfg_line_offset = '0;
  logic [9:0]  cfg_pixel_offset = '0;
  logic [10:0] cfg_threshold = 11'h7ff;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [1:0]  scan_in = '0;
  logic [1:0]  scan_out;

  pcu_chan dut (.*);

  // run options
  string test_name = "random";
  int seed = 1;
  int errors = 0;
  int cycle = 0;
  int unsigned random_state = 0;
  int unsigned planned_scene = 0;

  function automatic int unsigned mix(int unsigned value);
    value = value ^ (value >> 16);
    value = value * 32'h7feb352d;
    value = value ^ (value >> 15);
    value = value * 32'h846ca68b;
    return value ^ (value >> 16);
  endfunction

  function automatic int draw(int range);
    random_state = mix(random_state + 32'h9e3779b9);
    return int'(random_state % $unsigned(range));
  endfunction

  function automatic bit chance(int percent);
    return draw(100) < percent;
  endfunction

  task automatic fail(string message);
    errors++;
    if (errors <= MaxErrors) $display("BENCH FAIL cycle %0d: %s", cycle, message);
  endtask

  // pixel scenes
  function automatic logic [7:0] clip(int value);
    return value < 0 ? 8'd0 : value > 255 ? 8'd255 : 8'(value);
  endfunction

  function automatic int spike(int unsigned bits);
    int height;
    height = 4 + int'(bits % 120);
    return bits[31] ? -height : height;
  endfunction

  // aligned is the pixel's aligned index, so patterns fall on chosen pixels of a flag word
  function automatic logic [7:0] scene_pixel(int unsigned scene, int aligned);
    int unsigned segment, noise, word_bits;
    int base, position, first, second, pair;
    segment = mix(scene ^ mix(32'(aligned / 64) + 32'h51ed27));
    noise = mix(scene + 32'h85ebca6b * 32'(aligned) + 32'h27d4eb2f);
    word_bits = mix(scene ^ mix(32'(aligned / 8) * 32'h2545f491 + 32'h1b873593));
    base = int'((segment >> 8) & 255);
    position = aligned % 8;
    first = spike(word_bits);
    case (segment % 8)
      0, 1: return noise[7:0];
      2: return noise[0] ? 8'd255 : 8'd0;
      3: return clip(base + int'(noise % 5) - 2);
      4: begin
        // pixel 2 against pixel 7, equal heights one time in four
        second = word_bits[5:4] == 2'd0 ? first : spike(mix(word_bits));
        if (position == 2) return clip(base + first);
        if (position == 7) return clip(base + second);
        return 8'(base);
      end
      5: begin
        pair = int'(word_bits[9:8]) % 3;
        if (position == pair || position == pair + 5) return clip(base + first);
        return 8'(base);
      end
      6: return clip(base + int'(noise % 48) - 24);
      default: return (aligned / 4) % 2 == 1 ? 8'(base) : 8'((segment >> 16) & 255);
    endcase
  endfunction

  function automatic logic [63:0] scene_word(int unsigned scene, int shift, int word);
    logic [63:0] value;
    for (int i = 0; i < 8; i++) value[8*i +: 8] = scene_pixel(scene, 8 * word + i + shift);
    return value;
  endfunction

  function automatic int clamp(int value, int low, int high);
    return value < low ? low : value > high ? high : value;
  endfunction

  function automatic int magnitude(int center, int left, int right, int far_left, int far_right);
    int h;
    h = 6 * center - 2 * left - 2 * right - far_left - far_right;
    return h < 0 ? -h : h;
  endfunction

  // planned magnitude of aligned pixel x of line, from the scene of a capture not yet fully sent
  function automatic int planned_magnitude(int unsigned scene, int line_offset, int pixel_offset, int line, int x);
    int shift, r, q, v[5];
    shift = 1024 * line_offset + pixel_offset;
    r = x >= pixel_offset ? line - line_offset : line - line_offset - 1;
    q = x >= pixel_offset ? x - pixel_offset : x - pixel_offset + 1024;
    if (r < 0) return -1;
    for (int d = -2; d <= 2; d++) v[d + 2] = scene_pixel(scene, 1024 * r + clamp(q + d, 0, 1023) + shift);
    return magnitude(v[2], v[1], v[3], v[0], v[4]);
  endfunction

  // stimulus history, one entry per cycle
  bit          enable_at [MaxCycles + 8];
  bit          present_at [MaxCycles];
  logic [63:0] present_data [MaxCycles];
  logic [10:0] threshold_at [MaxCycles];
  bit          reset_at [MaxCycles];
  bit          request_at [MaxCycles];
  int          request_line [MaxCycles];
  int          request_x [MaxCycles];
  logic [63:0] row_seen [MaxCycles];
  bit          start_at [MaxCycles];
  int          offsets_at [MaxCycles];

  // model of the partition's capture
  bit running = 0;
  bit offsets_known = 0;
  int line_offset = 0;
  int pixel_offset = 0;
  int unsigned capture_scene = 0;
  int captured = 0;
  int flags_seen = 0;
  logic [63:0] raw [MaxWords];
  int raw_cycle [MaxWords];
  bit          slot_known [2048];
  logic [63:0] slot_data [2048];
  int          slot_cycle [2048];
  int candidates [$];
  bit alive [$];

  // statistics
  int flag_words = 0, flagged_words = 0, multi_words = 0, tie_words = 0;
  int near_above = 0, near_equal = 0, full_scale = 0, early_flags = 0, shared_lines = 0;
  int rows_checked = 0, rows_skipped = 0, captures = 0, resets = 0, held_resets = 0;
  int worst_latency = 0, quick_restarts = 0, edge_rows = 0;
  int late_starts = 0, bare_starts = 0, dropped_sols = 0, late_rows = 0;
  bit late_capture = 0;

  // expected flag word from the raw words captured so far
  function automatic int raw_pixel(int m);
    return int'(raw[m / 8][8 * (m % 8) +: 8]);
  endfunction

  function automatic int aligned_magnitude(int line, int x);
    int r, q, base;
    r = x >= pixel_offset ? line - line_offset : line - line_offset - 1;
    q = x >= pixel_offset ? x - pixel_offset : x - pixel_offset + 1024;
    if (r < 0) return -1;
    base = 1024 * r;
    return magnitude(raw_pixel(base + q), raw_pixel(base + clamp(q - 1, 0, 1023)), raw_pixel(base + clamp(q + 1, 0, 1023)),
                     raw_pixel(base + clamp(q - 2, 0, 1023)), raw_pixel(base + clamp(q + 2, 0, 1023)));
  endfunction

  function automatic logic [21:0] expected_word(int magnitudes [8], int threshold);
    logic [7:0] mask;
    int amp, index;
    mask = '0;
    amp = 0;
    index = 0;
    for (int i = 0; i < 8; i++) begin
      if (magnitudes[i] > threshold) begin
        mask[i] = 1'b1;
        if (magnitudes[i] > amp) begin
          amp = magnitudes[i];
          index = i;
        end
      end
    end
    return {mask, 11'(amp), 3'(index)};
  endfunction

  // threshold choice for the next aligned line
  logic [10:0] next_threshold = 11'h7ff;
  int boundary_group = 127;
  bit threshold_due = 0;

  function automatic int choose_threshold(int line);
    int x, m;
    if (test_name == "workload") return WorkloadThreshold + draw(WorkloadThresholdSpread);
    if (test_name == "offsets" && line <= line_offset + 2) return chance(70) ? 0 : draw(6);
    if (test_name == "thresholds" || chance(35)) begin
      for (int attempt = 0; attempt < 8; attempt++) begin
        x = draw(1024);
        m = planned_magnitude(capture_scene, line_offset, pixel_offset, line, x);
        if (m >= 0) return clamp(m - (chance(25) ? 0 : 1 + draw(2)), 0, 2047);
      end
    end
    case (draw(10))
      0: return 0;
      1: return 2047;
      2: return 1529;
      3: return draw(40);
      default: return draw(test_name == "gaps" ? 500 : 900);
    endcase
  endfunction

  function automatic int alive_count();
    int count = 0;
    foreach (alive[j]) if (alive[j]) count++;
    return count;
  endfunction

  // flag port
  task automatic check_flags();
    int k, line, group, started, magnitudes [8], now;
    logic [21:0] got, want;
    if (!rst_n && !test_mode) begin
      if (flag_valid !== 1'b0 || flag_sol !== 1'b0 || flag_mask !== '0 || flag_amp !== '0 || flag_index !== '0)
        fail($sformatf("flag port not cleared in reset: valid %b sol %b mask %b amp %0d index %0d", flag_valid, flag_sol, flag_mask, flag_amp, flag_index));
      return;
    end
    if (flag_valid === 1'bx || flag_valid === 1'bz) begin
      fail("flag_valid unknown");
      return;
    end
    now = captured + (running && enable_at[cycle] && present_at[cycle - 3] ? 1 : 0);
    if (!flag_valid) begin
      if (running && now > flags_seen + 17 + LatencyWords)
        fail($sformatf("flag word %0d missing, %0d raw words captured", flags_seen, now));
      if (test_name == "workload" && running && flags_seen > 0)
        fail($sformatf("gap in the flag stream after word %0d with pixels valid in every cycle", flags_seen - 1));
      return;
    end
    if (!running) begin
      fail("flag_valid outside a running capture");
      return;
    end
    k = flags_seen;
    line = k / 128;
    group = k % 128;
    if (captured <= k + 16) begin
      fail($sformatf("flag word %0d before raw word %0d was captured", k, k + 16));
      flags_seen++;
      return;
    end
    if (now - (k + 17) > worst_latency) worst_latency = now - (k + 17);
    if (now > k + 17 + LatencyWords) fail($sformatf("flag word %0d leaves %0d words after raw word %0d", k, now - k - 17, k + 16));
    if (flag_sol !== (group == 0)) fail($sformatf("flag word %0d: flag_sol %b", k, flag_sol));

    // thresholds that line may use
    if (group == 0) begin
      candidates.delete();
      alive.delete();
      started = raw_cycle[k + 16] - 1;
      for (int t = started; t < cycle; t++) begin
        bit seen = 0;
        foreach (candidates[j]) if (candidates[j] == int'(threshold_at[t])) seen = 1;
        if (!seen) begin
          candidates.push_back(int'(threshold_at[t]));
          alive.push_back(1'b1);
        end
      end
      if (candidates.size() > 1) shared_lines++;
    end

    for (int i = 0; i < 8; i++) magnitudes[i] = aligned_magnitude(line, 8 * group + i);
    got = {flag_mask, flag_amp, flag_index};
    want = 'x;
    foreach (candidates[j]) begin
      logic [21:0] expected;
      expected = expected_word(magnitudes, candidates[j]);
      if (j == 0 || alive[j]) want = expected;
      if (expected !== got) alive[j] = 1'b0;
    end
    if (!(alive_count() > 0)) begin
      fail($sformatf("flag word %0d (line %0d group %0d, offsets %0d/%0d, threshold %0d of %0d choices): mask %b amp %0d index %0d, expected mask %b amp %0d index %0d",
        k, line, group, line_offset, pixel_offset, candidates[0], candidates.size(), flag_mask, flag_amp, flag_index, want[21:14], want[13:3], want[2:0]));
      foreach (alive[j]) alive[j] = 1'b1;
    end

    // statistics
    flag_words++;
    if (candidates.size() == 1) begin
      int threshold, count, best, ties;
      threshold = candidates[0];
      count = 0;
      best = -1;
      ties = 0;
      for (int i = 0; i < 8; i++) begin
        if (magnitudes[i] == threshold + 1 || magnitudes[i] == threshold + 2) near_above++;
        if (magnitudes[i] == threshold) near_equal++;
        if (magnitudes[i] > threshold) begin
          count++;
          if (magnitudes[i] == 1530) full_scale++;
          if (magnitudes[i] == best) ties++;
          if (magnitudes[i] > best) begin
            best = magnitudes[i];
            ties = 0;
          end
          if (8 * group + i < pixel_offset && line == line_offset + 1) early_flags++;
        end
      end
      if (count > 0) flagged_words++;
      if (count > 1) multi_words++;
      if (ties > 0) tie_words++;
    end
    flags_seen++;
    if (group == boundary_group && test_name inside {"random", "thresholds"} && chance(40)) begin
      next_threshold = 11'(chance(50) ? int'(cfg_threshold) + 1 + draw(3) : draw(1200));
      threshold_due = 1;
    end
    if (group == 64) begin
      boundary_group = 118 + draw(10);
      next_threshold = 11'(choose_threshold(line + 1));
      threshold_due = 1;
    end
  endtask

  // row port
  task automatic check_rows();
    int requested, p, lo, po;
    logic [63:0] want;
    bit lost, usable;
    if (!rst_n && !test_mode && row_valid !== 1'b0) fail("row_valid high in reset");
    if (cycle >= RowLatency) begin
      requested = cycle - RowLatency;
      lost = 0;
      for (int t = requested; t < cycle; t++) if (reset_at[t]) lost = 1;
      if (row_valid !== (request_at[requested] && !lost))
        fail($sformatf("row_valid %b, request %0d cycles earlier %b", row_valid, RowLatency, request_at[requested]));
      row_seen[requested] = row_data;
    end

    // judged once the slots around the read have settled
    if (cycle < RowSettle) return;
    requested = cycle - RowSettle;
    if (!request_at[requested]) return;
    for (int t = requested; t < requested + RowLatency; t++) if (reset_at[t]) return;
    usable = 1;
    for (int t = requested - 3; t <= requested + 8; t++) if (start_at[t]) usable = 0;
    lo = offsets_at[requested] >> 10;
    po = offsets_at[requested] & 1023;
    p = (((request_line[requested] - lo) % 16 + 16) % 16) * 1024 + request_x[requested] - po;
    p = (p + 16384) % 16384;
    for (int j = 0; j < 8; j++) begin
      int b, s;
      b = (p + j) % 16384;
      s = b / 8;
      if (!slot_known[s] || slot_cycle[s] >= requested - 4) usable = 0;
      else want[8*j +: 8] = slot_data[s][8 * (b % 8) +: 8];
    end
    if (!usable) begin
      rows_skipped++;
      return;
    end
    rows_checked++;
    if (late_capture) late_rows++;
    if (p % 1024 > 1016 || request_x[requested] > 1016 || request_x[requested] < po && po > 0) edge_rows++;
    if (row_seen[requested] !== want)
      fail($sformatf("row (line %0d, x %0d) with offsets %0d/%0d: %h, expected %h", request_line[requested], request_x[requested], lo, po, row_seen[requested], want));
  endtask

  // reset is asynchronous, so the ports are judged before the next clock edge
  always @(negedge rst_n) begin
    #(period_ns / 4.0);
    if (!rst_n && !test_mode) begin
      if ({flag_valid, flag_sol, flag_mask, flag_amp, flag_index} !== '0 || row_valid !== 1'b0)
        fail($sformatf("ports not cleared by reset: flag %b %b %b %0d %0d, row_valid %b", flag_valid, flag_sol, flag_mask, flag_amp, flag_index, row_valid));
    end else if (!rst_n && test_mode && held_step > 0) begin
      if ({flag_valid, flag_sol, flag_mask, flag_amp, flag_index} !== held_flags)
        fail("reset acted while test_mode was high");
    end
  end

  // capture model, updated with the inputs of the current cycle
  task automatic follow_capture();
    bit effective_reset;
    effective_reset = !rst_n && !test_mode;
    reset_at[cycle] = effective_reset;
    start_at[cycle] = 0;
    if (scan_en) begin
      running = 0;
    end else if (effective_reset) begin
      running = 0;
      offsets_known = 0;
      foreach (slot_known[s]) if (slot_known[s] && slot_cycle[s] >= cycle - 2) slot_known[s] = 0;
    end else if (enable_at[cycle] && !enable_at[cycle - 1]) begin
      running = 1;
      offsets_known = 1;
      start_at[cycle] = 1;
      late_capture = !present_at[cycle - 3];
      line_offset = int'(cfg_line_offset);
      pixel_offset = int'(cfg_pixel_offset);
      capture_scene = planned_scene;
      captured = 0;
      flags_seen = 0;
      captures++;
    end else if (!enable_at[cycle]) begin
      running = 0;
    end
    if (running && present_at[cycle - 3]) begin
      if (captured < MaxWords) begin
        raw[captured] = present_data[cycle - 3];
        raw_cycle[captured] = cycle;
      end
      slot_known[captured % 2048] = 1;
      slot_data[captured % 2048] = present_data[cycle - 3];
      slot_cycle[captured % 2048] = cycle;
      captured++;
    end
    offsets_at[cycle] = 1024 * line_offset + pixel_offset;
  endtask

  // stimulus, acting as the top
  typedef enum {Idle, Sending} send_state_t;
  send_state_t send_state = Idle;
  int idle_left = 12;
  int captures_planned = 0;
  int capture_total = 4;
  int words_to_send = 0;
  int next_word = 0;
  int planned_line_offset = 0;
  int planned_pixel_offset = 0;
  int hold_offsets_until = 0;
  int gap_mode = 0;
  int gap_left = 0;
  int next_request = 20;
  int reset_left = 0;
  int resets_planned = 0;
  int held_resets_planned = 0;
  int next_disturbance = 0;
  int held_step = 0;
  int finish_at = 0;
  int scan_step = 0;
  logic [23:0] held_flags = '0;
  int lead_left = 0;
  bit first_sol = 1;

  function automatic int choose_pixel_offset();
    case (draw(9))
      0: return 0;
      1: return 1;
      2: return 1023;
      3: return 8 * draw(128);
      4: return 1016 + draw(8);
      5: return 7 + draw(3);
      default: return draw(1024);
    endcase
  endfunction

  task automatic plan_capture();
    int lines;
    planned_scene = mix(32'(seed) * 32'h3c6ef372 + 32'(captures_planned) + 1);
    planned_line_offset = draw(8);
    planned_pixel_offset = choose_pixel_offset();
    lines = 3 + draw(14);
    case (test_name)
      "offsets": begin
        if (captures_planned == 0) begin
          planned_line_offset = 0;
          planned_pixel_offset = 0;
          lines = 18;
        end else begin
          if (chance(50)) planned_line_offset = 7;
          if (chance(40)) planned_pixel_offset = 1023;
          lines = planned_line_offset + 2 + draw(2);
        end
      end
      "restarts": lines = 1 + draw(planned_line_offset + 3);
      "resets", "test_mode": lines = 10 + draw(8);
      "thresholds": lines = planned_line_offset + 4 + draw(6);
      "workload": begin
        planned_line_offset = 1 + draw(3);
        planned_pixel_offset = draw(1024);
        lines = WorkloadLines;
      end
      "scan_hold": begin
        planned_line_offset = 0;
        planned_pixel_offset = 0;
        lines = captures_planned == 1 ? 12 : 18;
      end
      default: ;
    endcase
    words_to_send = 128 * lines + (chance(50) && test_name != "workload" ? draw(128) : 0);
    captures_planned++;
  endtask

  function automatic bit word_valid();
    if (test_name == "workload") return 1;
    if (gap_left == 0) begin
      case (test_name)
        "gaps": gap_mode = 1 + draw(4);
        "restarts", "offsets", "rows": gap_mode = chance(80) ? 0 : 1 + draw(4);
        default: gap_mode = draw(5);
      endcase
      gap_left = 20 + draw(400);
    end
    gap_left--;
    case (gap_mode)
      0: return 1;
      1: return chance(30);
      2: return chance(80);
      3: return chance(95);
      default: return (cycle / (2 + draw(2))) % 2 == 0;
    endcase
  endfunction

  task automatic present_idle_traffic();
    pix_valid = chance(50);
    pix_sol = chance(50);
    pix_data = {32'(draw(1 << 30)) ^ 32'(mix(cycle)), 32'(mix(cycle + 7))};
  endtask

  // starts without a valid sol word in the start cycle
  task automatic choose_start();
    lead_left = 0;
    first_sol = 1;
    if (test_name != "starts") return;
    if (captures_planned inside {2, 4} || chance(50)) begin
      lead_left = 1 + draw(6);
      late_starts++;
    end
    if (captures_planned inside {3, 4} || chance(30)) begin
      first_sol = 0;
      bare_starts++;
    end
  endtask

  task automatic send_word();
    pix_valid = 1;
    pix_sol = next_word % 128 == 0;
    if (next_word == 0) pix_sol = first_sol;
    else if (pix_sol && test_name == "starts" && chance(15)) begin
      pix_sol = 0;
      dropped_sols++;
    end
    pix_data = scene_word(planned_scene, 1024 * planned_line_offset + planned_pixel_offset, next_word);
    present_at[cycle] = 1;
    present_data[cycle] = pix_data;
    next_word++;
  endtask

  task automatic send_pixels();
    present_at[cycle] = 0;
    present_data[cycle] = 'x;
    case (send_state)
      Idle: begin
        present_idle_traffic();
        if (idle_left > 0) idle_left--;
        if (idle_left == 0 && reset_left == 0 && captures_planned < capture_total) begin
          plan_capture();
          choose_start();
          cfg_line_offset = 3'(planned_line_offset);
          cfg_pixel_offset = 10'(planned_pixel_offset);
          hold_offsets_until = cycle + 4;
          case (test_name)
            "offsets": next_threshold = 0;
            "workload": next_threshold = 11'(choose_threshold(0));
            default: next_threshold = 11'(draw(700));
          endcase
          threshold_due = 1;
          next_word = 0;
          send_state = Sending;
          if (lead_left > 0) begin
            lead_left--;
            pix_valid = 0;
          end else begin
            send_word();
          end
        end
      end
      Sending: begin
        if (lead_left > 0) begin
          lead_left--;
          pix_valid = 0;
          pix_sol = chance(50);
          pix_data = {32'(mix(cycle + 3)), 32'(mix(cycle + 5))};
        end else if (next_word >= words_to_send) begin
          present_idle_traffic();
          send_state = Idle;
          idle_left = test_name == "restarts" || chance(30) ? 1 + draw(3) : 5 + draw(60);
          if (test_name == "scan_hold") idle_left = 200;
          if (idle_left == 1) quick_restarts++;
        end else if (word_valid()) begin
          send_word();
        end else begin
          pix_valid = 0;
          pix_sol = chance(50);
          pix_data = {32'(mix(cycle + 3)), 32'(mix(cycle + 5))};
        end
      end
    endcase
    enable_at[cycle + 3] = send_state == Sending;

    // offsets are held around the start and wander while capture runs
    if (cycle > hold_offsets_until && test_name != "workload" && chance(2)) begin
      cfg_line_offset = 3'(draw(8));
      cfg_pixel_offset = 10'(draw(1024));
    end
  endtask

  // resets in traffic, and reset pulses that test mode must hold off
  task automatic disturb();
    // scan shift with the memories held, ended by a reset that clears the shifted state
    if (scan_step > 0) begin
      scan_step++;
      scan_in = 2'(draw(4));
      case (scan_step)
        3: scan_en = 1;
        10: idle_left = 1;
        900: begin
          rst_n = 0;
          stop_sending();
          idle_left = 1000;
        end
        901: test_mode = 0;
        903: scan_en = 0;
        906: begin
          rst_n = 1;
          scan_step = 0;
          idle_left = 10;
        end
        default: ;
      endcase
      return;
    end
    if (reset_left > 0) begin
      reset_left--;
      if (reset_left == 0) rst_n = 1;
      return;
    end
    if (held_step > 0) begin
      held_step++;
      case (held_step)
        3: if (flag_valid && flag_amp != 0) begin
          rst_n = 0;
          held_flags = {flag_valid, flag_sol, flag_mask, flag_amp, flag_index};
        end else held_step--;
        6: rst_n = 1;
        8: begin
          test_mode = 0;
          held_step = 0;
        end
        default: ;
      endcase
      return;
    end
    if (test_name == "scan_hold" && captures_planned == 1 && send_state == Idle && !running && cycle > next_request + 12) begin
      test_mode = 1;
      scan_step = 1;
      idle_left = 1000;
      return;
    end
    if (cycle < next_disturbance || !running || flags_seen < 200) return;
    if (test_name == "resets" && resets_planned < 5 && flag_valid && flag_amp != 0) begin
      rst_n = 0;
      reset_left = 3 + draw(5);
      resets_planned++;
      resets++;
      stop_sending();
      idle_left = reset_left + 2 + draw(20);
      next_disturbance = cycle + 1500 + draw(1500);
    end else if (test_name == "test_mode" && held_resets_planned < 6) begin
      test_mode = 1;
      held_step = 1;
      held_resets_planned++;
      held_resets++;
      next_disturbance = cycle + 700 + draw(500);
    end
  endtask

  // the top's capture control is cleared with the partitions
  task automatic stop_sending();
    for (int t = cycle; t <= cycle + 3; t++) enable_at[t] = 0;
    send_state = Idle;
  endtask

  task automatic send_threshold();
    if (threshold_due) begin
      cfg_threshold = next_threshold;
      threshold_due = 0;
    end else if ((test_name == "thresholds" || test_name == "random") && chance(1)) begin
      cfg_threshold = 11'(draw(2) == 0 ? draw(2048) : int'(cfg_threshold) + 1);
    end
    threshold_at[cycle] = cfg_threshold;
  endtask

  task automatic send_request();
    int lo, po, p, n, a;
    cut_valid = 0;
    request_at[cycle] = 0;
    if (!rst_n || !offsets_known || scan_step > 0 || finish_at > 0 || cycle < next_request) return;

    // the top cuts nothing around a capture start, where the stream reads of two captures meet
    if (send_state == Sending && words_to_send - next_word < 12) return;
    if (send_state == Idle && idle_left < 12 && captures_planned < capture_total) return;
    for (int t = cycle - 4; t <= cycle + 3; t++) if (enable_at[t] && !enable_at[t - 1]) return;
    if (test_name == "scan_hold" && captures_planned == 1 && send_state == Idle) return;

    lo = line_offset;
    po = pixel_offset;
    if (chance(test_name == "scan_hold" ? 90 : 15) && captured < 2000) begin
      n = captured + 16 + draw(2030 - captured);
      p = (8 * n + draw(8)) % 16384;
      a = p + po;
      cut_x = 10'(a % 1024);
      cut_line = 4'((a / 1024 + lo) % 16);
    end else if (chance(75) && captured > 12) begin
      n = captured - 8 - draw(captured < 2030 ? captured - 8 : 2030);
      p = (8 * n + draw(8)) % 16384;
      a = p + po;
      cut_x = 10'(a % 1024);
      cut_line = 4'((a / 1024 + lo) % 16);
    end else begin
      cut_line = 4'(draw(16));
      case (draw(6))
        0: cut_x = 10'(1016 + draw(8));
        1: cut_x = 10'(po);
        2: cut_x = 10'(po > 0 ? po - 1 : 0);
        default: cut_x = 10'(draw(1024));
      endcase
    end
    cut_valid = 1;
    request_at[cycle] = 1;
    request_line[cycle] = int'(cut_line);
    request_x[cycle] = int'(cut_x);
    next_request = cycle + 4 + (test_name inside {"rows", "starts"} || chance(30) ? 0 : draw(24));
  endtask

  // back-to-back cuts of complete windows, one line request every four cycles
  int cut_start = -CutCycles;
  int window_line = 0;
  int window_x = 0;
  int cuts = 0;
  int first_cut = 0;
  int requests_sent = 0;

  task automatic send_cuts();
    int step, delay, first_line, newest, oldest;
    cut_valid = 0;
    request_at[cycle] = 0;
    step = cycle - cut_start;

    // a cut must end before the capture does, since the top flushes it at the stop
    if (step >= CutCycles && running && send_state == Sending && words_to_send - next_word > CutCycles + 8) begin
      delay = 16 + 128 * line_offset + pixel_offset / 8;
      first_line = pixel_offset > 0 ? line_offset + 1 : line_offset;
      case (draw(20))
        0: window_x = 0;
        1: window_x = 1016;
        default: window_x = draw(1017);
      endcase

      // complete once the merge has passed the window's last word, and cut before the deadline
      newest = flags_seen - 1 - (window_x + 7) / 8;
      newest = newest >= 0 ? newest / 128 - 7 : -8;
      oldest = flags_seen + delay + 48 - 2048 - window_x / 8;
      oldest = oldest > 0 ? (oldest + 127) / 128 : 0;
      if (oldest < first_line) oldest = first_line;
      if (newest >= oldest) begin
        window_line = newest - draw(newest - oldest + 1);
        cut_start = cycle;
        step = 0;
        if (cuts == 0) first_cut = cycle;
        cuts++;
      end
    end

    if (step < 8 * 4 && step % 4 == 0) begin
      cut_valid = 1;
      cut_line = 4'((window_line + step / 4) % 16);
      cut_x = 10'(window_x);
      request_at[cycle] = 1;
      request_line[cycle] = int'(cut_line);
      request_x[cycle] = window_x;
      requests_sent++;
    end
  endtask

  // main loop
  initial begin
    int limit;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    random_state = mix(32'(seed) * 32'h2545f491 + 32'h6a09e667);
    case (test_name)
      "random": capture_total = 12;
      "thresholds": capture_total = 16;
      "offsets": capture_total = 20;
      "gaps": capture_total = 8;
      "restarts": capture_total = 60;
      "resets": capture_total = 8;
      "test_mode": capture_total = 3;
      "rows": capture_total = 8;
      "starts": capture_total = 10;
      "scan_hold": capture_total = 3;
      "workload": capture_total = 1;
      default: begin
        $display("BENCH FAIL unknown test %s", test_name);
        $finish;
      end
    endcase
    limit = MaxCycles - 100;
    cycle = 0;
    while (cycle < limit && (finish_at == 0 || cycle <= finish_at)) begin
      @(negedge clk);
      if (cycle >= 2 && scan_step == 0) begin
        check_flags();
        check_rows();
      end
      if (cycle == 5) rst_n = 1;
      if (cycle >= 6) disturb();
      if (rst_n || test_mode) send_pixels();
      else begin
        present_idle_traffic();
        present_at[cycle] = 0;
        enable_at[cycle + 3] = 0;
      end
      cfg_enable = enable_at[cycle];
      send_threshold();
      if (cycle < 6) request_at[cycle] = 0;
      else if (test_name == "workload") send_cuts();
      else send_request();
      follow_capture();
      if (finish_at == 0 && captures_planned >= capture_total && send_state == Idle && !running && rst_n) finish_at = cycle + 40;
      cycle++;
    end
    $display("%s seed %0d: %0d cycles, %0d captures, %0d flag words (%0d flagged, %0d with several, %0d ties, %0d at threshold + 1 or 2, %0d at threshold, %0d at full scale, %0d early), %0d lines with two thresholds",
      test_name, seed, cycle, captures, flag_words, flagged_words, multi_words, tie_words, near_above, near_equal, full_scale, early_flags, shared_lines);
    $display("%s seed %0d: %0d rows checked, %0d skipped, %0d at edges, %0d resets, %0d held resets, %0d quick restarts, worst flag latency %0d words",
      test_name, seed, rows_checked, rows_skipped, edge_rows, resets, held_resets, quick_restarts, worst_latency);
    if (cycle >= limit) fail("stimulus did not finish");
    if (flagged_words == 0 || rows_checked == 0) fail("nothing was checked");
    if (test_name == "resets" && resets < 3 || test_name == "test_mode" && held_resets < 3) fail("too few resets");
    if (test_name == "starts") begin
      $display("%s seed %0d: %0d late starts (%0d rows checked after them), %0d starts with sol low, %0d line starts with sol low",
        test_name, seed, late_starts, late_rows, bare_starts, dropped_sols);
      if (late_starts < 3 || late_rows < 100 || bare_starts < 2 || dropped_sols == 0) fail("too few starts without a valid sol word");
    end
    if (test_name == "workload") begin
      $display("%s seed %0d: %0d cuts from cycle %0d, %0d row requests", test_name, seed, cuts, first_cut, requests_sent);
      if (rows_checked != requests_sent) fail($sformatf("%0d of %0d rows checked", rows_checked, requests_sent));
      if (cuts == 0 || CutCycles * cuts < 9 * (cycle - first_cut) / 10) fail("the cuts did not follow back to back");
      if (5 * flagged_words < flag_words || 5 * flagged_words > 3 * flag_words)
        fail($sformatf("%0d of %0d flag words flagged, outside 20 to 60%%", flagged_words, flag_words));
    end
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

  // watchdog
  initial begin
    real period = 8.695;
    void'($value$plusargs("period_ns=%f", period));
    #(real'(MaxCycles) * period * 1.5);
    $display("BENCH FAIL watchdog expired");
    $finish;
  end

endmodule

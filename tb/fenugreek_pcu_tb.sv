`timescale 1ns/1ps

module fenugreek_pcu_tb;

  localparam int NODE = 5;
  localparam int PACKET_WORDS = 33;
  localparam int CASE_DEPTH = 1 << 17;
  localparam int MAX_SEGMENTS = 64;
  localparam int MAX_DEFECTS = 8192;
  localparam int MAX_FAULTS = 1024;
  localparam int DRAIN_CYCLES = 64;
  localparam int LEAD_IN_WORDS = 24;  // beyond the 16 words of read delay

  localparam int ADDR_CONTROL = 'h00;
  localparam int ADDR_STATUS = 'h01;
  localparam int ADDR_DROPS = 'h02;
  localparam int ADDR_FRAMING_ERRORS = 'h03;
  localparam int ADDR_VALID_MISMATCHES = 'h04;
  localparam int ADDR_PACKETS = 'h05;
  localparam int ADDR_THRESHOLD0 = 'h08;
  localparam int ADDR_OFFSET0 = 'h0C;

  localparam logic [1:0] STATE_IDLE = 2'd0;
  localparam logic [1:0] STATE_ARMED = 2'd1;
  localparam logic [1:0] STATE_RUNNING = 2'd2;
  localparam logic [1:0] STATE_STOPPING = 2'd3;

  // clocks
  real period_ns = 8.695;
  logic clk_pix = 1'b0;
  logic clk_ring = 1'b0;
  logic clk_test = 1'b0;

  // pixel period from the command line
  /* verilator lint_off ZERODLY */
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk_pix = ~clk_pix;
  end
  /* verilator lint_on ZERODLY */

  always #20 clk_ring = ~clk_ring;
  always #5 clk_test = ~clk_test;

  // device under test
  logic rst_pix_n = 1'b1;
  logic rst_ring_n = 1'b1;
  logic [3:0] pix_valid = '0;
  logic [3:0] pix_sol = '0;
  logic [63:0] pix_data [4] = '{default: '0};
  logic patch_valid;
  logic patch_last;
  logic [63:0] patch_data;
  logic patch_ready = 1'b0;
  logic ring_in_valid = 1'b0;
  logic [31:0] ring_in_data = '0;
  logic ring_out_valid;
  logic [31:0] ring_out_data;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [9:0] scan_in = '0;
  logic [9:0] scan_out;

  fenugreek_pcu dut (
    .clk_pix(clk_pix),
    .rst_pix_n(rst_pix_n),
    .pix0_valid(pix_valid[0]),
    .pix0_sol(pix_sol[0]),
    .pix0_data(pix_data[0]),
    .pix1_valid(pix_valid[1]),
    .pix1_sol(pix_sol[1]),
    .pix1_data(pix_data[1]),
    .pix2_valid(pix_valid[2]),
    .pix2_sol(pix_sol[2]),
    .pix2_data(pix_data[2]),
    .pix3_valid(pix_valid[3]),
    .pix3_sol(pix_sol[3]),
    .pix3_data(pix_data[3]),
    .patch_valid(patch_valid),
    .patch_last(patch_last),
    .patch_data(patch_data),
    .patch_ready(patch_ready),
    .clk_ring(clk_ring),
    .rst_ring_n(rst_ring_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .clk_test(clk_test),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // failure accounting
  int failures = 0;

  function automatic void fail(string text);
    failures++;
    if (failures <= 200)
      $display("FAIL %0.0f ns: %s", $realtime, text);
  endfunction

  task automatic finish_run();
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d failures)", failures);
    end
    $finish;
  endtask

  // case file
  string test_name = "";
  logic [63:0] case_mem [CASE_DEPTH];
  int case_length = 0;
  int segment_count = 0;

  logic [63:0] segment_offsets [MAX_SEGMENTS];
  logic [63:0] segment_thresholds [MAX_SEGMENTS];
  logic [63:0] segment_control [MAX_SEGMENTS];
  logic [63:0] segment_stop [MAX_SEGMENTS];
  logic [63:0] segment_expect [MAX_SEGMENTS];
  int segment_defect_first [MAX_SEGMENTS];
  int segment_defect_count [MAX_SEGMENTS];
  int segment_fault_first [MAX_SEGMENTS];
  int segment_fault_count [MAX_SEGMENTS];
  int segment_packet_at [MAX_SEGMENTS];

  logic [3:0] defect_mask [MAX_DEFECTS];
  int defect_amp [MAX_DEFECTS];
  int defect_l0 [MAX_DEFECTS];
  int defect_l1 [MAX_DEFECTS];
  int defect_x0 [MAX_DEFECTS];
  int defect_x1 [MAX_DEFECTS];

  int fault_kind [MAX_FAULTS];
  int fault_channel [MAX_FAULTS];
  int fault_line [MAX_FAULTS];
  int fault_word [MAX_FAULTS];

  function automatic bit is_data_line(string text);
    for (int i = 0; i < text.len(); i++) begin
      if (text[i] == "/" && i + 1 < text.len() && text[i + 1] == "/") return 1'b0;
      if (text[i] != " " && text[i] != "\t" && text[i] != "\n" && text[i] != "\r") return 1'b1;
    end
    return 1'b0;
  endfunction

  task automatic load_case();
    string path = {"tests/cases/", test_name, ".hex"};
    string text;
    int fd;
    int at = 0;
    int defects = 0;
    int faults = 0;

    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail($sformatf("case file %s cannot be opened", path));
      finish_run();
    end
    while (!$feof(fd)) begin
      text = "";
      void'($fgets(text, fd));
      if (is_data_line(text)) case_length++;
    end
    $fclose(fd);
    if (case_length < 1 || case_length > CASE_DEPTH) begin
      fail($sformatf("case file %s holds %0d words", path, case_length));
      finish_run();
    end
    $readmemh(path, case_mem, 0, case_length - 1);

    segment_count = int'(case_mem[at++]);
    if (segment_count < 1 || segment_count > MAX_SEGMENTS) begin
      fail($sformatf("case file %s gives %0d segments", path, segment_count));
      finish_run();
    end
    for (int s = 0; s < segment_count; s++) begin
      int count;
      segment_offsets[s] = case_mem[at++];
      segment_thresholds[s] = case_mem[at++];
      segment_control[s] = case_mem[at++];
      segment_stop[s] = '0;
      if (segment_control[s][2]) segment_stop[s] = case_mem[at++];

      count = int'(case_mem[at++]);
      segment_defect_first[s] = defects;
      segment_defect_count[s] = count;
      for (int n = 0; n < count && defects < MAX_DEFECTS && at < case_length; n++) begin
        logic [63:0] word = case_mem[at++];
        defect_mask[defects] = word[63:60];
        defect_amp[defects] = int'(word[59:52]);
        defect_l0[defects] = int'(word[51:40]);
        defect_l1[defects] = int'(word[39:28]);
        defect_x0[defects] = int'(word[27:18]);
        defect_x1[defects] = int'(word[17:8]);
        defects++;
      end

      count = int'(case_mem[at++]);
      segment_fault_first[s] = faults;
      segment_fault_count[s] = count;
      for (int n = 0; n < count && faults < MAX_FAULTS && at < case_length; n++) begin
        logic [63:0] word = case_mem[at++];
        fault_kind[faults] = int'(word[63:56]);
        fault_channel[faults] = int'(word[55:52]);
        fault_line[faults] = int'(word[51:36]);
        fault_word[faults] = int'(word[35:28]);
        faults++;
      end

      segment_expect[s] = case_mem[at++];
      segment_packet_at[s] = at;
      at += PACKET_WORDS * int'(segment_expect[s][15:0]);
      if (at > case_length) break;
    end
    if (at != case_length || defects >= MAX_DEFECTS || faults >= MAX_FAULTS) begin
      fail($sformatf("case file %s is malformed (%0d words read, %0d in file)", path, at, case_length));
      finish_run();
    end
  endtask

  // segment fields
  function automatic int segment_lines(int s); return int'(segment_control[s][63:48]); endfunction
  function automatic int segment_gap_period(int s); return int'(segment_control[s][47:32]); endfunction
  function automatic int segment_gap_length(int s); return int'(segment_control[s][31:16]); endfunction
  function automatic bit segment_superset(int s); return segment_control[s][1] && !segment_control[s][0]; endfunction
  function automatic bit segment_stopped(int s); return segment_control[s][2]; endfunction
  function automatic int segment_stop_word(int s); return int'(segment_stop[s][31:16]); endfunction
  function automatic int segment_stop_gap(int s); return int'(segment_stop[s][15:0]); endfunction
  function automatic int segment_ready_mode(int s); return int'(segment_control[s][7:4]); endfunction
  function automatic int segment_ready_seed(int s); return int'(segment_control[s][15:8]); endfunction
  function automatic int segment_packets(int s); return int'(segment_expect[s][15:0]); endfunction
  function automatic int segment_drops(int s); return int'(segment_expect[s][31:16]); endfunction
  function automatic int segment_valid_mismatches(int s); return int'(segment_expect[s][47:32]); endfunction
  function automatic int segment_framing_errors(int s); return int'(segment_expect[s][63:48]); endfunction
  function automatic logic [12:0] segment_offset(int s, int c); return segment_offsets[s][13 * c +: 13]; endfunction
  function automatic logic [10:0] segment_threshold(int s, int c); return segment_thresholds[s][11 * c +: 11]; endfunction

  function automatic int segment_shift(int s, int c);
    return 1024 * int'(segment_offset(s, c)[12:10]) + int'(segment_offset(s, c)[9:0]);
  endfunction

  function automatic int first_merged_line(int s);
    int first = 0;
    for (int c = 0; c < 4; c++) begin
      int line = int'(segment_offset(s, c)[12:10]) + (segment_offset(s, c)[9:0] != 0 ? 1 : 0);
      if (line > first) first = line;
    end
    return first;
  endfunction

  // scene
  function automatic void select_defects(int s, int low, int high, ref int list[$]);
    list.delete();
    for (int d = segment_defect_first[s]; d < segment_defect_first[s] + segment_defect_count[s]; d++)
      if (defect_mask[d] != 0 && defect_l1[d] >= low && defect_l0[d] <= high) list.push_back(d);
  endfunction

  function automatic logic [7:0] scene_pixel(int s, int c, int line, int q, ref int list[$]);
    int a = 1024 * line + q + segment_shift(s, c);
    int al = a >> 10;
    int ax = a & 1023;
    int h = (al * 73 + ax * 151 + c * 37) & 255;
    int v = 32 + 4 * c + ((h * h) >> 14);
    foreach (list[n]) begin
      int d = list[n];
      if (defect_mask[d][c] && al >= defect_l0[d] && al <= defect_l1[d] && ax >= defect_x0[d] && ax <= defect_x1[d])
        v += defect_amp[d];
    end
    return v > 255 ? 8'd255 : v[7:0];
  endfunction

  function automatic logic [63:0] scene_word(int s, int c, int line, int w, ref int list[$]);
    logic [63:0] word;
    for (int i = 0; i < 8; i++) word[8 * i +: 8] = scene_pixel(s, c, line, 8 * w + i, list);
    return word;
  endfunction

  // pixel drivers
  int stream_line = -1;
  int stream_word = 0;
  bit stream_busy = 1'b0;
  bit stream_stop = 1'b0;

  task automatic idle_cycles(int count);
    repeat (count) begin
      @(negedge clk_pix);
      for (int c = 0; c < 4; c++) begin
        pix_valid[c] = 1'b0;
        pix_sol[c] = 1'($urandom);
        pix_data[c] = {$urandom, $urandom};
      end
    end
  endtask

  task automatic drive_word(int s, int line, int w, bit with_faults, ref int list[$]);
    logic [3:0] valid = '1;
    logic [3:0] sol = (w == 0) ? '1 : '0;

    if (with_faults) begin
      for (int f = segment_fault_first[s]; f < segment_fault_first[s] + segment_fault_count[s]; f++) begin
        if (fault_line[f] != line || fault_channel[f] > 3) continue;
        case (fault_kind[f])
          1: if (w == 0) sol[fault_channel[f]] = 1'b0;
          2: if (w == fault_word[f]) sol[fault_channel[f]] = 1'b1;
          3: if (w == fault_word[f]) valid[fault_channel[f]] = 1'b0;
          default: ;
        endcase
      end
    end

    @(negedge clk_pix);
    for (int c = 0; c < 4; c++) begin
      pix_valid[c] = valid[c];
      pix_sol[c] = valid[c] ? sol[c] : 1'($urandom);
      pix_data[c] = valid[c] ? scene_word(s, c, line, w, list) : {$urandom, $urandom};
    end
  endtask

  // valid words without sol ahead of line 0, which must not be captured.
  // They are full scale, so a disabled channel that writes one into its
  // line buffer shows a flagged step in line 0.
  task automatic lead_in(int count);
    repeat (count) begin
      @(negedge clk_pix);
      pix_valid = '1;
      pix_sol = '0;
      for (int c = 0; c < 4; c++) pix_data[c] = '1;
    end
  endtask

  task automatic stream_segment(int s, int line_count, bit with_faults);
    int period = segment_gap_period(s);
    int length = segment_gap_length(s);
    int sent = 0;
    int list[$];

    // a segment after a stop request starts with its sol, so that a capture
    // that failed to stop runs on into it instead of meeting a framing error
    stream_busy = 1'b1;
    if (s == 0 || !segment_stopped(s - 1)) lead_in(LEAD_IN_WORDS);
    for (int line = 0; line < line_count && !stream_stop; line++) begin
      stream_line = line;
      stream_word = 0;
      select_defects(s, line, line + 9, list);
      for (int w = 0; w < 128; w++) begin
        if (period > 0 && sent > 0 && sent % period == 0) idle_cycles(length);
        stream_word = w;
        drive_word(s, line, w, with_faults, list);
        sent++;
      end
    end
    idle_cycles(1);
    stream_line = -1;
    stream_busy = 1'b0;
  endtask

  // link ready patterns
  int ready_mode = 0;
  bit ready_hold = 1'b0;
  logic [31:0] ready_state = 32'h1;

  // inputs change on the falling edge, so derived clocks inside the block never race them
  always @(negedge clk_pix) begin
    case (ready_mode)
      1: patch_ready = ~patch_ready;
      2: patch_ready = !ready_hold;
      3: begin
        ready_state = ready_state ^ (ready_state << 13);
        ready_state = ready_state ^ (ready_state >> 17);
        ready_state = ready_state ^ (ready_state << 5);
        patch_ready = ready_state[7];
      end
      default: patch_ready = 1'b1;
    endcase
  end

  // link monitor
  longint pix_cycle = 0;
  bit link_armed = 1'b0;
  bit link_stalled = 1'b0;
  logic [63:0] stalled_data;
  logic stalled_last;
  logic [63:0] packet_words[$];
  longint packet_start_cycle = 0;
  longint last_end_cycle = -100;
  longint previous_start_cycle = -100;
  longint waiting_since = -1;
  int link_quiet = 0;
  int link_owner = -1;

  logic [63:0] rx_words[$];
  int rx_owner[$];
  int rx_total = 0;

  longint saturated_cycles = 0;
  int saturated_pairs = 0;

  // the FIFO is empty from the pixel reset until a packet completes, which
  // takes far more than this many cycles. A flop that powers up with its
  // reset already low clears only at the first edge, so that edge is skipped.
  localparam int RESET_QUIET_CYCLES = 64;
  int pix_reset_edges = 0;
  int since_pix_reset = RESET_QUIET_CYCLES + 1;

  always @(posedge clk_pix) begin
    pix_cycle++;
    if (!rst_pix_n) begin
      pix_reset_edges++;
      since_pix_reset = 0;
    end else if (since_pix_reset <= RESET_QUIET_CYCLES) begin
      pix_reset_edges = 0;
      since_pix_reset++;
    end
    if ((rst_pix_n ? since_pix_reset <= RESET_QUIET_CYCLES : pix_reset_edges > 1) && patch_valid !== 1'b0)
      fail($sformatf("patch_valid is %b %s", patch_valid,
                     rst_pix_n ? $sformatf("%0d cycles after the pixel reset", since_pix_reset) : "during the pixel reset"));

    if (!rst_pix_n) begin
      link_armed <= 1'b1;
      link_stalled = 1'b0;
      packet_words.delete();
      waiting_since = -1;
      last_end_cycle = -100;
    end else if (link_armed) begin
      if (link_stalled) begin
        if (!patch_valid)
          fail("patch_valid dropped while patch_ready was low");
        else if (patch_data !== stalled_data || patch_last !== stalled_last)
          fail($sformatf("patch word changed while patch_ready was low: held %h last %b, seen %h last %b",
                         stalled_data, stalled_last, patch_data, patch_last));
      end

      if (patch_valid && packet_words.size() == 0 && waiting_since < 0) waiting_since = pix_cycle;

      if (patch_valid && patch_ready) begin
        if (packet_words.size() == 0) begin
          packet_start_cycle = pix_cycle;
          if (waiting_since >= 0 && waiting_since - last_end_cycle <= 2) begin
            saturated_cycles += pix_cycle - previous_start_cycle;
            saturated_pairs++;
          end
          previous_start_cycle = pix_cycle;
        end
        packet_words.push_back(patch_data);
        if (patch_last) begin
          if (packet_words.size() != PACKET_WORDS) begin
            fail($sformatf("patch_last on word %0d of a packet, expected on word %0d (header %h)",
                           packet_words.size(), PACKET_WORDS, packet_words[0]));
          end else begin
            foreach (packet_words[i]) rx_words.push_back(packet_words[i]);
            rx_owner.push_back(link_owner);
            rx_total++;
          end
          packet_words.delete();
          last_end_cycle = pix_cycle;
          waiting_since = -1;
        end else if (packet_words.size() == PACKET_WORDS) begin
          fail($sformatf("no patch_last on word %0d (header %h)", PACKET_WORDS, packet_words[0]));
          packet_words.delete();
          last_end_cycle = pix_cycle;
          waiting_since = -1;
        end
      end

      link_stalled = patch_valid && !patch_ready;
      stalled_data = patch_data;
      stalled_last = patch_last;
      link_quiet = (patch_valid || packet_words.size() != 0) ? 0 : link_quiet + 1;
    end
  end

  // ring monitor
  logic [15:0] reg_control = '0;
  logic [15:0] reg_threshold [4] = '{default: 16'h07FF};
  logic [15:0] reg_offset [4] = '{default: 16'h0000};
  bit ring_armed = 1'b0;
  int ring_edges = 0;
  bit ring_slot_served = 1'b0;
  logic ring_slot_valid = 1'b0;
  logic [31:0] ring_slot_expect;
  logic [31:0] ring_slot_mask;
  logic [31:0] ring_seen[$];

  function automatic bit rw_address(int address);
    return address == ADDR_CONTROL || (address >= ADDR_THRESHOLD0 && address < ADDR_OFFSET0 + 4);
  endfunction

  function automatic bit ro_address(int address);
    return address >= ADDR_STATUS && address <= ADDR_PACKETS;
  endfunction

  function automatic logic [15:0] rw_value(int address);
    if (address == ADDR_CONTROL) return reg_control;
    if (address >= ADDR_OFFSET0) return reg_offset[address - ADDR_OFFSET0];
    return reg_threshold[address - ADDR_THRESHOLD0];
  endfunction

  function automatic void ring_reset_values();
    reg_control = '0;
    for (int c = 0; c < 4; c++) begin
      reg_threshold[c] = 16'h07FF;
      reg_offset[c] = 16'h0000;
    end
  endfunction

  always @(posedge clk_ring) begin : ring_monitor
    logic [31:0] word;
    int address;
    if (ring_armed) begin
      if (!rst_ring_n || !ring_slot_served || !ring_slot_valid) begin
        if (ring_out_valid)
          fail($sformatf("ring_out_valid high with no word due (ring data %h)", ring_out_data));
      end else if (!ring_out_valid) begin
        fail($sformatf("ring word %h not forwarded", ring_slot_expect));
      end else begin
        if ((ring_out_data & ring_slot_mask) !== (ring_slot_expect & ring_slot_mask))
          fail($sformatf("ring word out %h, expected %h (mask %h)", ring_out_data, ring_slot_expect, ring_slot_mask));
        ring_seen.push_back(ring_out_data);
      end
    end

    if (!rst_ring_n) begin
      ring_armed <= 1'b1;
      ring_edges = 0;
      ring_slot_served = 1'b0;
      ring_reset_values();
    end else begin
      word = ring_in_data;
      address = int'(word[21:16]);
      if (ring_edges < 3) ring_edges++;
      ring_slot_served = ring_edges >= 3;
      ring_slot_valid = ring_in_valid;
      ring_slot_expect = word;
      ring_slot_mask = '1;
      if (ring_slot_served && ring_in_valid && word[31] && int'(word[30:27]) == NODE && !word[26]) begin
        ring_slot_expect[26] = 1'b1;
        if (word[25]) begin
          if (address == ADDR_CONTROL) reg_control = {15'd0, word[0]};
          else if (address >= ADDR_THRESHOLD0 && address < ADDR_OFFSET0)
            reg_threshold[address - ADDR_THRESHOLD0] = {5'd0, word[10:0]};
          else if (address >= ADDR_OFFSET0 && address < ADDR_OFFSET0 + 4)
            reg_offset[address - ADDR_OFFSET0] = {3'd0, word[12:0]};
        end else if (ro_address(address)) begin
          ring_slot_mask[15:0] = '0;
        end else if (rw_address(address)) begin
          ring_slot_expect[15:0] = rw_value(address);
        end else begin
          ring_slot_expect[15:0] = '0;
        end
      end
    end
  end

  // ring master
  function automatic logic [31:0] ring_word(bit write, int address, logic [15:0] data);
    return {1'b1, 4'(NODE), 1'b0, write, 3'b000, 6'(address), data};
  endfunction

  task automatic ring_idle(int cycles);
    repeat (cycles) begin
      @(negedge clk_ring);
      ring_in_valid = 1'b0;
      ring_in_data = $urandom;
    end
  endtask

  task automatic ring_burst(input logic [31:0] words[$], output logic [31:0] seen[$]);
    ring_seen.delete();
    foreach (words[i]) begin
      @(negedge clk_ring);
      ring_in_valid = 1'b1;
      ring_in_data = words[i];
    end
    ring_idle(1);
    @(posedge clk_ring);
    #1;
    seen = ring_seen;
    ring_seen.delete();
    if (seen.size() != words.size())
      fail($sformatf("ring returned %0d words for %0d sent", seen.size(), words.size()));
  endtask

  task automatic ring_write(int address, logic [15:0] data);
    logic [31:0] words[$];
    logic [31:0] seen[$];
    words.push_back(ring_word(1'b1, address, data));
    ring_burst(words, seen);
  endtask

  task automatic ring_read(int address, output logic [15:0] data);
    logic [31:0] words[$];
    logic [31:0] seen[$];
    words.push_back(ring_word(1'b0, address, 16'h0000));
    ring_burst(words, seen);
    data = seen.size() > 0 ? seen[0][15:0] : 16'hxxxx;
  endtask

  // register dump
  task automatic read_registers(output logic [15:0] values[16]);
    logic [31:0] words[$];
    logic [31:0] seen[$];
    for (int a = 0; a < 16; a++) words.push_back(ring_word(1'b0, a, 16'($urandom)));
    ring_burst(words, seen);
    for (int a = 0; a < 16; a++) values[a] = a < seen.size() ? seen[a][15:0] : 16'hxxxx;
  endtask

  task automatic expect_value(string name, logic [15:0] seen, logic [15:0] expected);
    if (seen !== expected)
      fail($sformatf("%s reads %h, expected %h", name, seen, expected));
  endtask

  task automatic wait_status(logic [1:0] state, int ring_cycles, string reason);
    logic [15:0] value;
    int waited = 0;
    forever begin
      ring_read(ADDR_STATUS, value);
      if (value[1:0] == state && value[15:2] == 0) break;
      if (waited >= ring_cycles) begin
        fail($sformatf("STATUS reads %h, expected state %0d %s", value, state, reason));
        break;
      end
      ring_idle(2);
      waited += 5;
    end
  endtask

  task automatic write_config(int s);
    logic [31:0] words[$];
    logic [31:0] seen[$];
    for (int c = 0; c < 4; c++) words.push_back(ring_word(1'b1, ADDR_OFFSET0 + c, {3'd0, segment_offset(s, c)}));
    for (int c = 0; c < 4; c++) words.push_back(ring_word(1'b1, ADDR_THRESHOLD0 + c, {5'd0, segment_threshold(s, c)}));
    ring_burst(words, seen);
  endtask

  task automatic wait_drained();
    int waited = 0;
    while (link_quiet < DRAIN_CYCLES || stream_busy) begin
      @(posedge clk_pix);
      if (++waited > 200000) begin
        fail("patch link does not drain");
        break;
      end
    end
  endtask

  // resets
  task automatic pulse_pix_reset();
    @(negedge clk_pix);
    rst_pix_n = 1'b0;
    repeat (4) @(posedge clk_pix);
    @(negedge clk_pix);
    rst_pix_n = 1'b1;
  endtask

  task automatic pulse_ring_reset(int cycles);
    @(negedge clk_ring);
    rst_ring_n = 1'b0;
    ring_in_valid = 1'b0;
    repeat (cycles) @(posedge clk_ring);
    @(negedge clk_ring);
    rst_ring_n = 1'b1;
  endtask

  task automatic check_reset_values(string when, bit ring_side, bit pix_side);
    logic [15:0] values[16];
    ring_idle(13);
    read_registers(values);
    if (ring_side) begin
      expect_value({"CONTROL ", when}, values[ADDR_CONTROL], 16'h0000);
      for (int c = 0; c < 4; c++) begin
        expect_value($sformatf("THRESHOLD%0d %s", c, when), values[ADDR_THRESHOLD0 + c], 16'h07FF);
        expect_value($sformatf("OFFSET%0d %s", c, when), values[ADDR_OFFSET0 + c], 16'h0000);
      end
    end
    if (pix_side) begin
      expect_value({"DROPS ", when}, values[ADDR_DROPS], 16'h0000);
      expect_value({"FRAMING_ERRORS ", when}, values[ADDR_FRAMING_ERRORS], 16'h0000);
      expect_value({"VALID_MISMATCHES ", when}, values[ADDR_VALID_MISMATCHES], 16'h0000);
      expect_value({"PACKETS ", when}, values[ADDR_PACKETS], 16'h0000);
    end
  endtask

  // counters and scoreboard
  logic [15:0] base_drops = '0;
  logic [15:0] base_framing = '0;
  logic [15:0] base_mismatches = '0;
  logic [15:0] base_packets = '0;
  int scored_packets = 0;

  function automatic string header_text(logic [63:0] header);
    return $sformatf("amp %0d peak (%0d, %0d) window (%0d, %0d)", header[10:0], header[36:21], header[20:11],
                     header[62:47], header[46:37]);
  endfunction

  function automatic bit same_packet(int rx, int s, int e);
    for (int j = 0; j < PACKET_WORDS; j++)
      if (rx_words[PACKET_WORDS * rx + j] !== case_mem[segment_packet_at[s] + PACKET_WORDS * e + j]) return 1'b0;
    return 1'b1;
  endfunction

  // header rule and window pixels from the scene
  function automatic void check_packet_shape(int rx, int s);
    logic [63:0] header = rx_words[PACKET_WORDS * rx];
    int peak_x = int'(header[20:11]);
    logic [15:0] peak_line = header[36:21];
    logic [15:0] first_line = 16'(first_merged_line(s));
    logic [15:0] window_line = peak_line >= first_line + 16'd3 ? peak_line - 16'd3 : first_line;
    int window_x = peak_x < 3 ? 0 : (peak_x > 1019 ? 1016 : peak_x - 3);
    int list[$];

    if (header[63] || int'(header[46:37]) != window_x || header[62:47] != window_line) begin
      fail($sformatf("segment %0d: header %h (%s) breaks the window rule, expected window (%0d, %0d)",
                     s, header, header_text(header), window_line, window_x));
      return;
    end
    if (segment_fault_count[s] != 0) return;

    select_defects(s, int'(window_line) - 1, int'(window_line) + 9, list);
    for (int l = 0; l < 8; l++) begin
      for (int c = 0; c < 4; c++) begin
        logic [63:0] expected;
        logic [63:0] seen = rx_words[PACKET_WORDS * rx + 1 + 4 * l + c];
        for (int i = 0; i < 8; i++) begin
          int raw = 1024 * (int'(window_line) + l) + window_x + i - segment_shift(s, c);
          expected[8 * i +: 8] = scene_pixel(s, c, raw >> 10, raw & 1023, list);
        end
        if (seen !== expected) begin
          fail($sformatf("segment %0d: packet %s line %0d channel %0d is %h, the scene gives %h",
                         s, header_text(header), l, c, seen, expected));
          return;
        end
      end
    end
  endfunction

  // set comparison
  function automatic int score_segment(int s);
    int count = segment_packets(s);
    bit matched[] = new[count];
    int received = 0;
    int arrival_release[$];
    int arrival_complete[$];

    for (int rx = 0; rx < rx_owner.size(); rx++) begin
      int found = -1;
      int near = -1;
      logic [63:0] header;
      if (rx_owner[rx] != s) continue;
      received++;
      header = rx_words[PACKET_WORDS * rx];
      check_packet_shape(rx, s);
      for (int e = 0; e < count && found < 0; e++) begin
        if (matched[e]) continue;
        if (case_mem[segment_packet_at[s] + PACKET_WORDS * e] == header && near < 0) near = e;
        if (same_packet(rx, s, e)) found = e;
      end
      if (found >= 0) begin
        matched[found] = 1'b1;
        arrival_release.push_back(found);
        arrival_complete.push_back(128 * (int'(header[62:47]) + 7) + (int'(header[46:37]) + 7) / 8);
      end else if (near >= 0) begin
        for (int j = 1; j < PACKET_WORDS; j++) begin
          logic [63:0] expected = case_mem[segment_packet_at[s] + PACKET_WORDS * near + j];
          if (rx_words[PACKET_WORDS * rx + j] !== expected) begin
            fail($sformatf("segment %0d: packet %s word %0d expected %h, seen %h", s, header_text(header), j,
                           expected, rx_words[PACKET_WORDS * rx + j]));
            break;
          end
        end
      end else begin
        fail($sformatf("segment %0d: unexpected packet %s (header %h)", s, header_text(header), header));
      end
    end

    // oldest first: a record released earlier whose window completed clearly
    // earlier must reach the link first (the model lists packets in release order)
    for (int a = 0; a < arrival_release.size(); a++)
      for (int b = a + 1; b < arrival_release.size(); b++)
        if (arrival_release[b] < arrival_release[a] && arrival_complete[b] + 4 < arrival_complete[a])
          fail($sformatf("segment %0d: packet %0d in release order came after packet %0d, although it was older and complete first",
                         s, arrival_release[b], arrival_release[a]));

    if (!segment_superset(s)) begin
      for (int e = 0; e < count; e++)
        if (!matched[e])
          fail($sformatf("segment %0d: missing packet %s", s,
                         header_text(case_mem[segment_packet_at[s] + PACKET_WORDS * e])));
    end
    return received;
  endfunction

  // counter check
  task automatic checkpoint(int first, int last, logic [1:0] state);
    logic [15:0] values[16];
    int received = 0;
    int framing = 0;
    int mismatches = 0;
    int drops = 0;
    bit drops_known = 1'b1;

    ring_idle(13);
    read_registers(values);
    for (int s = first; s <= last; s++) begin
      int count = score_segment(s);
      received += count;
      framing += segment_framing_errors(s);
      mismatches += segment_valid_mismatches(s);
      if (segment_superset(s)) begin
        drops += segment_packets(s) - count;
      end else if (segment_drops(s) == 'hFFFF) begin
        drops_known = 1'b0;
      end else begin
        drops += segment_drops(s);
      end
    end

    if (values[ADDR_FRAMING_ERRORS] - base_framing != 16'(framing))
      fail($sformatf("segments %0d to %0d: FRAMING_ERRORS rose by %0d, expected %0d", first, last,
                     16'(values[ADDR_FRAMING_ERRORS] - base_framing), framing));
    if (values[ADDR_VALID_MISMATCHES] - base_mismatches != 16'(mismatches))
      fail($sformatf("segments %0d to %0d: VALID_MISMATCHES rose by %0d, expected %0d", first, last,
                     16'(values[ADDR_VALID_MISMATCHES] - base_mismatches), mismatches));
    if (drops_known && values[ADDR_DROPS] - base_drops != 16'(drops))
      fail($sformatf("segments %0d to %0d: DROPS rose by %0d, expected %0d (%0d packets received)", first, last,
                     16'(values[ADDR_DROPS] - base_drops), drops, received));
    if (values[ADDR_PACKETS] - base_packets != 16'(received))
      fail($sformatf("segments %0d to %0d: PACKETS rose by %0d, %0d packets received", first, last,
                     16'(values[ADDR_PACKETS] - base_packets), received));
    expect_value("STATUS after the stop", values[ADDR_STATUS], 16'(state));

    $display("segments %0d to %0d: %0d packets received, DROPS +%0d, FRAMING_ERRORS +%0d, VALID_MISMATCHES +%0d",
             first, last, received, 16'(values[ADDR_DROPS] - base_drops),
             16'(values[ADDR_FRAMING_ERRORS] - base_framing), 16'(values[ADDR_VALID_MISMATCHES] - base_mismatches));
    base_drops = values[ADDR_DROPS];
    base_framing = values[ADDR_FRAMING_ERRORS];
    base_mismatches = values[ADDR_VALID_MISMATCHES];
    base_packets = values[ADDR_PACKETS];
  endtask

  // segment sequence
  task automatic arm_segment(int s);
    logic [15:0] value;
    write_config(s);
    ring_write(ADDR_CONTROL, 16'h0001);
    ring_idle(30);
    ring_read(ADDR_STATUS, value);
    expect_value($sformatf("STATUS before segment %0d", s), value, 16'(STATE_ARMED));
  endtask

  task automatic begin_stream(int s);
    stream_busy = 1'b1;
    stream_line = -1;
    ready_mode = segment_ready_mode(s);
    ready_state = 32'h9E37_79B9 ^ 32'(segment_ready_seed(s));
    ready_hold = 1'b1;
    link_owner = s;
  endtask

  task automatic stop_and_drain();
    ring_write(ADDR_CONTROL, 16'h0000);
    wait_status(STATE_IDLE, 400, "after enable was cleared");
    ready_hold = 1'b0;
    wait_drained();
  endtask

  task automatic run_segment(int s);
    if (segment_stopped(s)) fail($sformatf("segment %0d has a stop request, which only config_traffic makes", s));
    arm_segment(s);
    begin_stream(s);
    stream_segment(s, segment_lines(s), 1'b1);
    ready_hold = 1'b0;
    stop_and_drain();
    checkpoint(s, s, STATE_IDLE);
    link_owner = -2;
  endtask

  // register traffic while streaming
  task automatic wait_line(int line);
    while (stream_busy && stream_line < line) @(posedge clk_pix);
  endtask

  task automatic register_traffic(int s, bit has_next);
    int lines = segment_lines(s);
    int next = has_next ? s + 1 : s;
    logic [15:0] values[16];
    logic [31:0] words[$];
    logic [31:0] seen[$];

    if (lines < 8) begin
      $display("segment %0d too short for register traffic", s);
      return;
    end

    wait_line(lines / 2);
    read_registers(values);
    expect_value("CONTROL while running", values[ADDR_CONTROL], 16'h0001);
    if (segment_fault_count[s] == 0) begin
      expect_value("STATUS while running", values[ADDR_STATUS], 16'(STATE_RUNNING));
      expect_value("FRAMING_ERRORS while running", values[ADDR_FRAMING_ERRORS], base_framing);
      expect_value("VALID_MISMATCHES while running", values[ADDR_VALID_MISMATCHES], base_mismatches);
    end

    // read-only, unused and foreign words
    words.push_back({1'b1, 4'(NODE + 1), 1'b0, 1'b1, 3'b000, 6'(ADDR_CONTROL), 16'h0000});
    for (int a = 1; a < 8; a++) words.push_back(ring_word(1'b1, a, 16'($urandom)));
    words.push_back(ring_word(1'b1, 'h10, 16'hFFFF));
    words.push_back(ring_word(1'b1, 'h3F, 16'hFFFF));
    words.push_back({1'b0, 31'($urandom)});
    words.push_back({1'b1, 4'(NODE), 1'b1, 1'b1, 3'b101, 6'(ADDR_THRESHOLD0), 16'h0000});
    words.push_back(ring_word(1'b0, ADDR_THRESHOLD0, 16'h0000));
    words.push_back({1'b1, 4'(NODE), 1'b1, 1'b0, 3'b000, 6'(ADDR_OFFSET0), 16'hA5A5});
    words.push_back({1'b1, 4'(NODE), 1'b0, 1'b0, 3'b111, 6'(ADDR_THRESHOLD0 + 1), 16'hA5A5});
    words.push_back({1'b1, 4'(0), 1'b0, 1'b0, 3'b000, 6'(ADDR_OFFSET0), 16'h1234});
    words.push_back(ring_word(1'b0, 'h10, 16'h0000));
    words.push_back(ring_word(1'b0, 'h3F, 16'h5A5A));
    words.push_back({1'b0, 31'($urandom)});
    ring_burst(words, seen);

    // rewrite of every RW register
    words.delete();
    words.push_back(ring_word(1'b1, ADDR_CONTROL, 16'h0001));
    for (int c = 0; c < 4; c++) begin
      logic [15:0] offset = has_next ? {3'd0, segment_offset(next, c)} : {3'd0, segment_offset(s, c) ^ 13'h1555};
      words.push_back(ring_word(1'b1, ADDR_THRESHOLD0 + c, {5'd0, segment_threshold(s, c)}));
      words.push_back(ring_word(1'b1, ADDR_OFFSET0 + c, offset | 16'hE000));
      words.push_back(ring_word(1'b0, ADDR_OFFSET0 + c, 16'h0000));
    end
    ring_burst(words, seen);

    read_registers(values);
    expect_value("CONTROL after the rewrite", values[ADDR_CONTROL], 16'h0001);
    if (segment_fault_count[s] == 0) begin
      expect_value("STATUS after the rewrite", values[ADDR_STATUS], 16'(STATE_RUNNING));
      expect_value("FRAMING_ERRORS after writes to it", values[ADDR_FRAMING_ERRORS], base_framing);
      expect_value("VALID_MISMATCHES after writes to it", values[ADDR_VALID_MISMATCHES], base_mismatches);
    end

    // the line on which a threshold takes effect is not fixed, so thresholds change only in the defect-free tail
    wait_line(lines - 4);
    words.delete();
    for (int c = 0; c < 4; c++)
      words.push_back(ring_word(1'b1, ADDR_THRESHOLD0 + c, {5'd0, segment_threshold(next, c)}));
    ring_burst(words, seen);

    // keep enable low for 13 ring cycles, because a write may take 12 to reach the pixel domain
    wait_line(lines - 1);
    ring_write(ADDR_CONTROL, 16'h0000);
    ring_idle(13);
    ring_write(ADDR_CONTROL, 16'h0001);
  endtask

  // stop request in the last line
  task automatic wait_word(int line, int word);
    while (stream_busy && (stream_line < line || (stream_line == line && stream_word < word))) @(posedge clk_pix);
  endtask

  task automatic stop_request(int s);
    int lines = segment_lines(s);
    int gap = segment_stop_gap(s);
    int stopping = 0;
    int reads = 0;
    logic [15:0] value;
    logic [31:0] words[$];
    logic [31:0] seen[$];

    // offsets of the next capture, written while this one runs
    wait_line(1);
    for (int c = 0; c < 4; c++)
      words.push_back(ring_word(1'b1, ADDR_OFFSET0 + c, {3'd0, segment_offset(s + 1, c)}));
    ring_burst(words, seen);

    // enable low, then high again after gap ring cycles without a word
    wait_word(lines - 1, segment_stop_word(s));
    ring_seen.delete();
    @(negedge clk_ring);
    ring_in_valid = 1'b1;
    ring_in_data = ring_word(1'b1, ADDR_CONTROL, 16'h0000);
    ring_idle(gap);
    @(negedge clk_ring);
    ring_in_valid = 1'b1;
    ring_in_data = ring_word(1'b1, ADDR_CONTROL, 16'h0001);
    ring_idle(1);
    @(posedge clk_ring);
    #1;
    if (ring_seen.size() != 2)
      fail($sformatf("segment %0d: ring returned %0d words for the two writes of CONTROL", s, ring_seen.size()));
    ring_seen.delete();
    if (!stream_busy || stream_line != lines - 1)
      fail($sformatf("segment %0d: the stop request was not written in line %0d", s, lines - 1));

    // running, stopping until the line ends, then armed. Idle may come
    // between, if the stop completes while the pixel side still sees enable low.
    forever begin
      ring_read(ADDR_STATUS, value);
      if (value == 16'(STATE_STOPPING)) begin
        stopping++;
      end else if (value == 16'(STATE_ARMED) && stopping > 0) begin
        break;
      end else if (value != 16'(stopping > 0 ? STATE_IDLE : STATE_RUNNING)) begin
        fail($sformatf("segment %0d: STATUS reads %h after the stop request, after %0d reads of stopping",
                       s, value, stopping));
        break;
      end
      if (++reads == 80) begin
        fail($sformatf("segment %0d: STATUS still reads %h 80 reads after the stop request, after %0d reads of stopping",
                       s, value, stopping));
        break;
      end
    end
    $display("segment %0d: stop request at word %0d of line %0d, %0d ring cycles between the writes, %0d reads of stopping",
             s, segment_stop_word(s), lines - 1, gap, stopping);
  endtask

  task automatic run_config_traffic();
    int first = 0;
    arm_segment(0);
    for (int s = 0; s < segment_count; s++) begin
      bit has_next = s + 1 < segment_count;
      begin_stream(s);
      fork
        stream_segment(s, segment_lines(s), 1'b1);
        if (segment_stopped(s)) stop_request(s);
        else register_traffic(s, has_next);
      join
      ready_hold = 1'b0;

      // enable is high again after a stop request, so the next segment starts without a write
      if (segment_stopped(s)) begin
        wait_drained();
        checkpoint(first, s, STATE_ARMED);
        first = s + 1;
      end else if (has_next) begin
        logic [15:0] value;
        ring_idle(30);
        ring_read(ADDR_STATUS, value);
        expect_value($sformatf("STATUS before segment %0d", s + 1), value, 16'(STATE_ARMED));
      end
    end
    stop_and_drain();
    checkpoint(first, segment_count - 1, STATE_IDLE);
    link_owner = -2;
  endtask

  // packets stay unchecked until both resets have been applied together
  task automatic run_resets();
    logic [31:0] words[$];
    logic [31:0] seen[$];
    logic [15:0] values[16];

    write_config(0);
    ring_write(ADDR_CONTROL, 16'h0001);
    ring_idle(30);
    link_owner = -1;
    stream_stop = 1'b0;
    stream_busy = 1'b1;
    fork
      stream_segment(0, 1 << 20, 1'b0);
    join_none
    ready_mode = 0;

    // pixel reset alone
    wait_line(12);
    repeat (37) @(posedge clk_pix);
    pulse_pix_reset();
    check_reset_values("after the pixel reset", 1'b0, 1'b1);
    read_registers(values);
    expect_value("CONTROL after the pixel reset", values[ADDR_CONTROL], 16'h0001);
    wait_status(STATE_RUNNING, 200, "after the pixel reset");

    // ring reset alone
    wait_line(stream_line + 3);
    repeat (71) @(posedge clk_pix);
    @(negedge clk_ring);
    rst_ring_n = 1'b0;
    ring_in_valid = 1'b0;
    repeat (4) @(posedge clk_ring);
    @(negedge clk_ring);
    rst_ring_n = 1'b1;
    ring_seen.delete();
    @(posedge clk_ring);
    @(negedge clk_ring);
    ring_in_valid = 1'b1;
    ring_in_data = ring_word(1'b1, ADDR_THRESHOLD0, 16'h0123);
    @(negedge clk_ring);
    ring_in_data = ring_word(1'b1, ADDR_THRESHOLD0 + 1, 16'h0456);
    ring_idle(1);
    @(posedge clk_ring);
    #1;
    if (ring_seen.size() != 1 || ring_seen[0] !== (ring_word(1'b1, ADDR_THRESHOLD0 + 1, 16'h0456) | 32'h0400_0000))
      fail($sformatf("after the ring reset %0d words returned, expected only the write on the third edge",
                     ring_seen.size()));
    ring_seen.delete();
    read_registers(values);
    expect_value("THRESHOLD0 after a write before the node serves", values[ADDR_THRESHOLD0], 16'h07FF);
    expect_value("THRESHOLD1 after a write on the first served edge", values[ADDR_THRESHOLD0 + 1], 16'h0456);
    wait_status(STATE_IDLE, 200, "after the ring reset");
    read_registers(values);
    expect_value("FRAMING_ERRORS after the ring reset", values[ADDR_FRAMING_ERRORS], 16'h0000);
    expect_value("VALID_MISMATCHES after the ring reset", values[ADDR_VALID_MISMATCHES], 16'h0000);
    pulse_ring_reset(4);
    check_reset_values("after the ring reset", 1'b1, 1'b0);

    // ring reset in every cycle of a configuration transfer
    for (int delay = 0; delay < 14; delay++) begin
      words.delete();
      for (int c = 0; c < 4; c++) begin
        words.push_back(ring_word(1'b1, ADDR_OFFSET0 + c, 16'h1FFF - 16'(delay)));
        words.push_back(ring_word(1'b1, ADDR_THRESHOLD0 + c, 16'h0100 + 16'(delay)));
      end
      words.push_back(ring_word(1'b1, ADDR_CONTROL, 16'h0001));
      foreach (words[i]) begin
        @(negedge clk_ring);
        ring_in_valid = 1'b1;
        ring_in_data = words[i];
      end
      @(negedge clk_ring);
      ring_in_valid = 1'b0;
      repeat (delay) @(negedge clk_ring);
      rst_ring_n = 1'b0;
      repeat (4) @(posedge clk_ring);
      @(negedge clk_ring);
      rst_ring_n = 1'b1;
      ring_seen.delete();
      check_reset_values($sformatf("after a ring reset %0d cycles into a transfer", delay), 1'b1, 1'b0);
    end
    wait_status(STATE_IDLE, 200, "after the ring resets during transfers");

    // both resets together
    write_config(0);
    ring_write(ADDR_CONTROL, 16'h0001);
    wait_status(STATE_RUNNING, 200, "before the joint reset");
    wait_line(stream_line + 2);
    repeat (53) @(posedge clk_pix);
    @(negedge clk_ring);
    rst_ring_n = 1'b0;
    rst_pix_n = 1'b0;
    ring_in_valid = 1'b0;
    link_owner = -2;
    fork
      begin
        repeat (4) @(posedge clk_pix);
        @(negedge clk_pix);
        rst_pix_n = 1'b1;
      end
      begin
        repeat (4) @(posedge clk_ring);
        @(negedge clk_ring);
        rst_ring_n = 1'b1;
      end
    join
    ring_idle(3);
    check_reset_values("after both resets", 1'b1, 1'b1);

    stream_stop = 1'b1;
    wait (!stream_busy);
    stream_stop = 1'b0;
    wait_drained();
    read_registers(values);
    expect_value("STATUS after both resets", values[ADDR_STATUS], 16'h0000);
    base_drops = values[ADDR_DROPS];
    base_framing = values[ADDR_FRAMING_ERRORS];
    base_mismatches = values[ADDR_VALID_MISMATCHES];
    base_packets = values[ADDR_PACKETS];

    for (int s = 0; s < segment_count; s++) run_segment(s);
  endtask

  // watchdog
  initial begin : watchdog
    int budget_us;
    int pix_cycles;
    int words;
    pix_cycles = 0;
    wait (segment_count > 0);
    for (int s = 0; s < segment_count; s++) begin
      words = 128 * segment_lines(s);
      pix_cycles += words;
      if (segment_gap_period(s) > 0) pix_cycles += words / segment_gap_period(s) * segment_gap_length(s);
    end
    budget_us = int'(3.0 * real'(pix_cycles) * period_ns / 1000.0) + 60 * segment_count + 400;
    repeat (budget_us) #1000;
    fail($sformatf("watchdog expired after %0d us", budget_us));
    finish_run();
  end

  // main sequence
  initial begin : main
    logic [15:0] values[16];
    int stray;

    if (!$value$plusargs("test=%s", test_name)) begin
      fail("no +test=NAME given");
      finish_run();
    end
    // a falling edge before the first clock edge clears every flop with an
    // asynchronous reset, whatever value it starts from
    #1;
    rst_pix_n = 1'b0;
    rst_ring_n = 1'b0;

    load_case();
    $display("test %s: %0d segments", test_name, segment_count);

    repeat (8) @(posedge clk_ring);
    @(negedge clk_ring);
    rst_ring_n = 1'b1;
    @(negedge clk_pix);
    rst_pix_n = 1'b1;
    ring_idle(4);
    read_registers(values);
    for (int a = ADDR_STATUS; a <= ADDR_PACKETS; a++)
      expect_value($sformatf("register %0d after reset", a), values[a], 16'h0000);

    if (test_name == "resets") begin
      run_resets();
    end else if (test_name == "config_traffic") begin
      run_config_traffic();
    end else begin
      for (int s = 0; s < segment_count; s++) run_segment(s);
    end

    stray = 0;
    foreach (rx_owner[i]) if (rx_owner[i] == -2) stray++;
    if (stray != 0) fail($sformatf("%0d packets arrived while no segment was running", stray));

    if (test_name == "workload") begin
      if (saturated_pairs == 0) begin
        fail("the link never saturated, patch_cycles cannot be measured");
        $display("FIGURE patch_cycles 0");
      end else begin
        $display("FIGURE patch_cycles %0d",
                 (saturated_cycles + longint'(saturated_pairs) / 2) / longint'(saturated_pairs));
      end
    end
    finish_run();
  end

endmodule

`timescale 1ns/1ps

module scan_tb;

  localparam int CHAINS = 10;
  localparam int GROUPS = 5;
  localparam real PIX_PERIOD = 8.695;
  localparam real RING_PERIOD = 40.0;
  localparam real TEST_PERIOD = 10.0;
  localparam int START_CYCLES = 10;
  localparam int MARGIN_ROUNDS = 4;

  logic clk_pix = 1'b0;
  logic clk_ring = 1'b0;
  logic clk_test = 1'b0;

  always #(PIX_PERIOD / 2.0) clk_pix = ~clk_pix;
  always #(RING_PERIOD / 2.0) clk_ring = ~clk_ring;
  always #(TEST_PERIOD / 2.0) clk_test = ~clk_test;

  logic rst_pix_n = 1'b1;
  logic rst_ring_n = 1'b1;
  logic patch_valid;
  logic patch_last;
  logic [63:0] patch_data;
  logic ring_out_valid;
  logic [31:0] ring_out_data;
  logic test_mode = 1'b0;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  fenugreek_pcu dut (
    .clk_pix        (clk_pix),
    .rst_pix_n      (rst_pix_n),
    .pix0_valid     (1'b0),
    .pix0_sol       (1'b0),
    .pix0_data      (64'd0),
    .pix1_valid     (1'b0),
    .pix1_sol       (1'b0),
    .pix1_data      (64'd0),
    .pix2_valid     (1'b0),
    .pix2_sol       (1'b0),
    .pix2_data      (64'd0),
    .pix3_valid     (1'b0),
    .pix3_sol       (1'b0),
    .pix3_data      (64'd0),
    .patch_valid    (patch_valid),
    .patch_last     (patch_last),
    .patch_data     (patch_data),
    .patch_ready    (1'b1),
    .clk_ring       (clk_ring),
    .rst_ring_n     (rst_ring_n),
    .ring_in_valid  (1'b0),
    .ring_in_data   (32'd0),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .clk_test       (clk_test),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  `include "scan_chains.svh"

  // shift clocks at the group muxes
  wire [GROUPS-1:0] clk_shift = {
    dut.\u_clock_ctrl.u_mux_group4.u_mux .X,
    dut.\u_clock_ctrl.u_mux_group3.u_mux .X,
    dut.\u_clock_ctrl.u_mux_group2.u_mux .X,
    dut.\u_clock_ctrl.u_mux_group1.u_mux .X,
    dut.\u_clock_ctrl.u_mux_group0.u_mux .X
  };

  int errors = 0;
  int checked_bits = 0;

  initial $timeformat(-9, 1, " ns", 0);

  task automatic report(input string text);
    errors++;
    if (errors <= 30) $display("SCAN ERROR at %0t: %s", $time, text);
  endtask

  // Expected chain contents, bit 0 next to scan_in. Captured values are
  // not predicted and stay unknown until shifted out.
  logic [MAX_LENGTH-1:0] expected [CHAINS];
  logic [CHAINS-1:0] next_bit;
  int shift_edges [CHAINS];
  int capture_edges [CHAINS];
  logic scan_enable_model = 1'b1;
  bit running = 1'b0;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      expected[chain] = 'x;
      shift_edges[chain] = 0;
      capture_edges[chain] = 0;
    end
  end

  // the divider must give one group edge every clk_test period, in order
  int previous_group = GROUPS - 1;
  realtime previous_edge = 0.0;

  task automatic group_edge(input int group);
    logic enabled;

    if (group != (previous_group + 1) % GROUPS ||
        (previous_edge > 0.0 && ($realtime - previous_edge < TEST_PERIOD - 0.5 ||
                                 $realtime - previous_edge > TEST_PERIOD + 0.5)))
      report($sformatf("clk_shift%0d rose %.1f ns after clk_shift%0d", group, $realtime - previous_edge, previous_group));
    previous_group = group;
    previous_edge = $realtime;

    enabled = scan_enable_model;
    for (int chain = 2 * group; chain < 2 * group + 2; chain++) begin
      logic emerging;

      emerging = expected[chain][chain_length(chain) - 1];
      if (emerging !== 1'bx) begin
        checked_bits++;
        if (scan_out[chain] !== emerging)
          report($sformatf("chain %0d: scan_out %b, expected %b after %0d shift edges",
                           chain, scan_out[chain], emerging, shift_edges[chain]));
      end
      if (enabled) begin
        expected[chain] = {expected[chain][MAX_LENGTH-2:0], next_bit[chain]};
        shift_edges[chain]++;
      end else begin
        expected[chain] = 'x;
        capture_edges[chain]++;
      end
    end

    // the scan enable register loads on group 4's edge
    if (group == GROUPS - 1) scan_enable_model = scan_en;
  endtask

  task automatic drive_group(input int group);
    for (int chain = 2 * group; chain < 2 * group + 2; chain++) begin
      next_bit[chain] = $urandom % 2;
      scan_in[chain] = next_bit[chain];
    end
  endtask

  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    always @(posedge clk_shift[group]) begin
      if (running) begin
        group_edge(group);
        #2 drive_group(group);
      end
    end
  end

  // flop contents against the chain order
  task automatic check_contents(input string when);
    int mismatches;

    for (int chain = 0; chain < CHAINS; chain++) begin
      logic [MAX_LENGTH-1:0] actual;

      actual = chain_state(chain);
      mismatches = 0;
      for (int position = 0; position < chain_length(chain); position++) begin
        if (expected[chain][position] !== 1'bx) begin
          checked_bits++;
          if (actual[position] !== expected[chain][position]) begin
            mismatches++;
            if (mismatches <= 3)
              report($sformatf("%s: chain %0d position %0d holds %b, expected %b",
                               when, chain, position, actual[position], expected[chain][position]));
          end
        end
      end
      if (mismatches > 3) report($sformatf("%s: chain %0d has %0d mismatched flops", when, chain, mismatches));
    end
  endtask

  task automatic rounds(input int count);
    repeat (count) @(posedge clk_shift[GROUPS-1]);
    #3;
  endtask

  task automatic expect_known(input string when);
    for (int chain = 0; chain < CHAINS; chain++)
      for (int position = 0; position < chain_length(chain); position++)
        if (expected[chain][position] === 1'bx) begin
          report($sformatf("%s: chain %0d position %0d not loaded", when, chain, position));
          break;
        end
  endtask

  // random divider start

  // The kit's flops keep their state in UDPs, which cannot be deposited, so
  // each divider flop's D pin is forced for one clk_test edge instead.
  localparam int SETTLE_CYCLES = 5;
  localparam int WATCH_CYCLES = 3 * GROUPS;

  `include "divider.svh"

  function automatic logic [GROUPS-1:0] next_group(input logic [GROUPS-1:0] state);
    return {state[GROUPS-2:0], state[GROUPS-1]};
  endfunction

  // clk_test cycles until a single group clock is high and moves up one
  // group each cycle, -1 if the group clocks never get there
  task automatic start_divider(input logic [GROUPS-1:0] state, output int settled);
    logic [GROUPS-1:0] seen [WATCH_CYCLES + 1];

    @(negedge clk_test) divider_load = state;
    force_divider();
    for (int cycle = 0; cycle <= WATCH_CYCLES; cycle++) begin
      @(posedge clk_test) #0.5;
      if (cycle == 0) release_divider();
      #0.5 seen[cycle] = clk_shift;
    end
    if (seen[0] !== state)
      report($sformatf("divider took %b when forced to %b", seen[0], state));

    settled = -1;
    for (int cycle = WATCH_CYCLES; cycle >= 0; cycle--) begin
      if ($isunknown(seen[cycle]) || $countones(seen[cycle]) != 1) break;
      if (cycle < WATCH_CYCLES && seen[cycle + 1] !== next_group(seen[cycle])) break;
      settled = cycle;
    end
  endtask

  // every divider state in a random order; the chains then run from the last
  task automatic random_divider_starts();
    int order [1 << GROUPS];
    int settled;
    int slowest = 0;
    int recovered = 0;

    @(negedge clk_test) test_mode = 1'b1;
    repeat (3) @(posedge clk_test);

    for (int state = 0; state < (1 << GROUPS); state++) order[state] = state;
    for (int last = (1 << GROUPS) - 1; last > 0; last--) begin
      int pick = $urandom % (last + 1);
      int kept = order[last];

      order[last] = order[pick];
      order[pick] = kept;
    end

    foreach (order[index]) begin
      start_divider(order[index], settled);
      if (settled < 0) $display("divider start %b: never settled", order[index][GROUPS-1:0]);
      else $display("divider start %b: settled after %0d clk_test cycles", order[index][GROUPS-1:0], settled);
      if (settled < 0 || settled > SETTLE_CYCLES)
        report($sformatf("divider start %b did not settle within %0d clk_test cycles", order[index][GROUPS-1:0], SETTLE_CYCLES));
      else
        recovered++;
      if (settled > slowest) slowest = settled;
    end
    $display("divider settled from %0d of %0d states, the slowest after %0d clk_test cycles, limit %0d",
             recovered, 1 << GROUPS, slowest, SETTLE_CYCLES);
  endtask

  initial begin
    #((5 * MAX_LENGTH + 1000) * GROUPS * TEST_PERIOD);
    report("watchdog: the sequence did not finish");
    $display("SCAN FAIL: %0d errors", errors);
    $finish;
  end

  initial begin
    int seed;

    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));

    if ($test$plusargs("random_divider")) begin
      random_divider_starts();
      if (errors) begin
        $display("SCAN FAIL: %0d errors", errors);
        $finish;
      end
    end else begin
      // divider start: cleared while test_mode is low, then free-running
      repeat (4) @(posedge clk_test);
      @(negedge clk_test) test_mode = 1'b1;
    end
    repeat (START_CYCLES) @(posedge clk_test);
    @(posedge clk_shift[GROUPS-1]);
    #2;
    for (int group = 0; group < GROUPS; group++) drive_group(group);
    running = 1'b1;

    // load a pattern, then check every flop and shift it out
    rounds(MAX_LENGTH + MARGIN_ROUNDS);
    expect_known("after loading");
    check_contents("after loading");

    // asynchronous resets while shifting must not clear the chains
    rounds(MAX_LENGTH / 2);
    #10 rst_pix_n = 1'b0;
    rst_ring_n = 1'b0;
    #20 check_contents("during reset pulses");
    rounds(3);
    rst_pix_n = 1'b1;
    #60 rst_ring_n = 1'b1;
    rounds(1);
    check_contents("after reset pulses");
    rounds(MAX_LENGTH - MAX_LENGTH / 2);
    check_contents("after shifting out");

    // one capture edge in every group, then shift the next pattern through
    @(posedge clk_shift[GROUPS-1]);
    #5 scan_en = 1'b0;
    @(posedge clk_shift[GROUPS-1]);
    #5 scan_en = 1'b1;
    rounds(2);
    for (int chain = 0; chain < CHAINS; chain++)
      if (capture_edges[chain] != 1)
        report($sformatf("chain %0d saw %0d capture edges", chain, capture_edges[chain]));

    rounds(MAX_LENGTH + MARGIN_ROUNDS);
    expect_known("after capture");
    check_contents("after capture and reload");
    rounds(MAX_LENGTH + MARGIN_ROUNDS);
    check_contents("at the end");

    for (int chain = 0; chain < CHAINS; chain++)
      $display("chain %0d group %0d: %0d flops, %0d shift edges, %0d capture edges",
               chain, chain_group(chain), chain_length(chain), shift_edges[chain], capture_edges[chain]);
    $display("%0d bits compared", checked_bits);
    if (errors == 0) $display("SCAN PASS");
    else $display("SCAN FAIL: %0d errors", errors);
    $finish;
  end

  // activity dump for the IR analysis in shift mode

  // +vcd=FILE dumps the block for +vcd_rounds=N rounds of all five groups,
  // from the end of the first load on, ahead of the reset pulses
  initial begin
    string vcd_file;
    int vcd_rounds;

    if ($value$plusargs("vcd=%s", vcd_file)) begin
      if (!$value$plusargs("vcd_rounds=%d", vcd_rounds)) vcd_rounds = 100;
      if (vcd_rounds < 1 || vcd_rounds >= MAX_LENGTH / 2)
        report($sformatf("+vcd_rounds=%0d outside 1 to %0d", vcd_rounds, MAX_LENGTH / 2 - 1));
      else begin
        wait (running);
        repeat (MAX_LENGTH + MARGIN_ROUNDS) @(posedge clk_shift[GROUPS-1]);
        $dumpfile(vcd_file);
        $dumpvars(0, dut);
        repeat (vcd_rounds) @(posedge clk_shift[GROUPS-1]);
        $dumpoff;
      end
    end
  end

endmodule

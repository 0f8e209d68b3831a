`timescale 1ns/1ps

module chan_shift_tb;

  localparam int CHAINS = 2;
  localparam int MAX_EDGES = 16384;
  localparam real PERIOD = 50.0;
  localparam real HIGH = 10.0;

  logic clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
  wire flag_valid, flag_sol, row_valid;
  wire [10:0] flag_amp;
  wire [2:0] flag_index;
  wire [7:0] flag_mask;
  wire [63:0] row_data;

  // the group clock in shift mode
  always begin
    #(PERIOD - HIGH) clk = 1'b1;
    #(HIGH) clk = 1'b0;
  end

  pcu_chan dut (
    .clk              (clk),
    .rst_n            (1'b1),
    .pix_valid        (1'b0),
    .pix_sol          (1'b0),
    .pix_data         (64'd0),
    .cfg_enable       (1'b0),
    .cfg_line_offset  (3'd0),
    .cfg_pixel_offset (10'd0),
    .cfg_threshold    (11'd0),
    .flag_valid       (flag_valid),
    .flag_sol         (flag_sol),
    .flag_mask        (flag_mask),
    .flag_amp         (flag_amp),
    .flag_index       (flag_index),
    .cut_valid        (1'b0),
    .cut_line         (4'd0),
    .cut_x            (10'd0),
    .row_valid        (row_valid),
    .row_data         (row_data),
    .scan_en          (1'b1),
    .test_mode        (1'b1),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  logic sent [CHAINS][MAX_EDGES];
  logic seen [CHAINS][MAX_EDGES];

  // Each chain's length is found from its bit streams, so a netlist that
  // does not shift fails here instead of giving a quiet activity file.
  initial begin
    int longest;
    int dump_edges;
    int edges;
    int seed;
    string vcd;
    int found;
    int failed;

    if (!$value$plusargs("longest=%d", longest)) longest = 2048;
    if (!$value$plusargs("dump_edges=%d", dump_edges)) dump_edges = 200;
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    edges = 2 * longest + 16;
    if (edges + dump_edges > MAX_EDGES) begin
      $display("SHIFT FAIL: %0d edges asked, at most %0d", edges + dump_edges, MAX_EDGES);
      $finish;
    end

    // fill the chains, then dump whole periods of shifting
    for (int edge_index = 0; edge_index < edges + dump_edges; edge_index++) begin
      @(posedge clk);
      if (edge_index == edges && $value$plusargs("vcd=%s", vcd)) begin
        $dumpfile(vcd);
        $dumpvars(0, dut);
      end
      #20.0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        sent[chain][edge_index] = $urandom % 2;
        scan_in[chain] = sent[chain][edge_index];
      end
      #25.0;
      for (int chain = 0; chain < CHAINS; chain++) seen[chain][edge_index] = scan_out[chain];
    end
    @(posedge clk);
    $dumpflush;

    // a bit sent after edge k leaves a chain of n flops after edge k + n
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      found = 0;
      for (int length = 1; length <= longest && !found; length++) begin
        int match;
        match = 1;
        for (int index = length; index < edges + dump_edges && match; index++)
          if (seen[chain][index] !== sent[chain][index - length]) match = 0;
        if (match) found = length;
      end
      if (found) $display("chain %0d: %0d flops", chain, found);
      else begin
        $display("chain %0d: scan_out does not follow scan_in within %0d edges", chain, longest);
        failed++;
      end
    end
    $display("%0d edges dumped", dump_edges);
    if (failed) $display("SHIFT FAIL");
    else $display("SHIFT PASS");
    $finish;
  end

endmodule

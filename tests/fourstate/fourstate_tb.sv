`timescale 1ns/1ps

module fourstate_tb;

  localparam real PIX_PERIOD = 8.695;
  localparam real RING_PERIOD = 40.0;
  localparam real TEST_PERIOD = 10.0;
  localparam int RESET_CYCLES = 4;
  localparam int SETTLE_CYCLES = 3;
  localparam int RUN_CYCLES = 3000;
  localparam int NODE = 5;

  logic clk_pix = 1'b0;
  logic clk_ring = 1'b0;
  logic clk_test = 1'b0;

  always #(PIX_PERIOD / 2.0) clk_pix = ~clk_pix;
  always #(RING_PERIOD / 2.0) clk_ring = ~clk_ring;
  always #(TEST_PERIOD / 2.0) clk_test = ~clk_test;

  logic rst_pix_n = 1'b0;
  logic rst_ring_n = 1'b0;
  logic [3:0] pix_valid = '0;
  logic [3:0] pix_sol = '0;
  logic [63:0] pix_data = '0;
  logic patch_valid;
  logic patch_last;
  logic [63:0] patch_data;
  logic patch_ready = 1'b1;
  logic ring_in_valid = 1'b0;
  logic [31:0] ring_in_data = '0;
  logic ring_out_valid;
  logic [31:0] ring_out_data;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [9:0] scan_in = '0;
  logic [9:0] scan_out;

  fenugreek_pcu dut (
    .clk_pix        (clk_pix),
    .rst_pix_n      (rst_pix_n),
    .pix0_valid     (pix_valid[0]),
    .pix0_sol       (pix_sol[0]),
    .pix0_data      (pix_data),
    .pix1_valid     (pix_valid[1]),
    .pix1_sol       (pix_sol[1]),
    .pix1_data      (pix_data),
    .pix2_valid     (pix_valid[2]),
    .pix2_sol       (pix_sol[2]),
    .pix2_data      (pix_data),
    .pix3_valid     (pix_valid[3]),
    .pix3_sol       (pix_sol[3]),
    .pix3_data      (pix_data),
    .patch_valid    (patch_valid),
    .patch_last     (patch_last),
    .patch_data     (patch_data),
    .patch_ready    (patch_ready),
    .clk_ring       (clk_ring),
    .rst_ring_n     (rst_ring_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .clk_test       (clk_test),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  int errors = 0;
  int data_unknown_cycles = 0;

  task automatic report(input string text);
    errors++;
    if (errors <= 20) $display("FOURSTATE ERROR at %0t: %s", $time, text);
  endtask

  initial $timeformat(-9, 1, " ns", 0);

  // resets
  bit pix_checked = 1'b0;
  bit ring_checked = 1'b0;

  initial begin
    repeat (RESET_CYCLES) @(posedge clk_pix);
    @(negedge clk_pix) rst_pix_n = 1'b1;
    repeat (SETTLE_CYCLES) @(posedge clk_pix);
    @(negedge clk_pix) pix_checked = 1'b1;
  end

  initial begin
    repeat (RESET_CYCLES) @(posedge clk_ring);
    @(negedge clk_ring) rst_ring_n = 1'b1;
    repeat (SETTLE_CYCLES) @(posedge clk_ring);
    @(negedge clk_ring) ring_checked = 1'b1;
  end

  // pixel-domain outputs, sampled mid-cycle
  always @(negedge clk_pix) begin
    if (pix_checked && ring_checked) begin
      if ($isunknown(patch_valid)) report("patch_valid unknown");
      if ($isunknown(patch_last)) report("patch_last unknown");
      if ($isunknown(scan_out)) report($sformatf("scan_out unknown (%b)", scan_out));
      if (patch_valid === 1'b1 && $isunknown(patch_data))
        report($sformatf("patch_data unknown with patch_valid high (%h)", patch_data));
      if (patch_valid === 1'b0 && $isunknown(patch_data)) data_unknown_cycles++;
    end
  end

  // ring-domain outputs
  int ring_words_out = 0;
  logic [31:0] ring_expected [$];

  always @(negedge clk_ring) begin
    if (pix_checked && ring_checked) begin
      if ($isunknown(ring_out_valid)) report("ring_out_valid unknown");
      if (ring_out_valid === 1'b1) begin
        ring_words_out++;
        if ($isunknown(ring_out_data))
          report($sformatf("ring_out_data unknown with ring_out_valid high (%h)", ring_out_data));
        else if (ring_expected.size() == 0)
          report($sformatf("ring word %h with none due", ring_out_data));
        else begin
          logic [31:0] expected;
          expected = ring_expected.pop_front();
          if (ring_out_data !== expected)
            report($sformatf("ring word %h, expected %h", ring_out_data, expected));
        end
      end
    end
  end

  function automatic logic [31:0] request(input bit write, input logic [5:0] address,
                                          input logic [15:0] data);
    return {1'b1, 4'(NODE), 1'b0, write, 3'b000, address, data};
  endfunction

  function automatic logic [31:0] served(input logic [31:0] word, input logic [15:0] data);
    return {word[31:27], 1'b1, word[25:16], data};
  endfunction

  task automatic ring_word(input logic [31:0] word, input logic [31:0] expected);
    @(negedge clk_ring);
    ring_in_valid = 1'b1;
    ring_in_data = word;
    ring_expected.push_back(expected);
    @(negedge clk_ring);
    ring_in_valid = 1'b0;
    ring_in_data = '0;
  endtask

  // register traffic
  logic [31:0] word;

  initial begin
    wait (pix_checked && ring_checked);
    repeat (20) @(posedge clk_ring);

    word = request(1'b0, 6'h08, 16'h0000);
    ring_word(word, served(word, 16'h07ff));
    word = request(1'b1, 6'h09, 16'h0123);
    ring_word(word, served(word, 16'h0123));
    word = request(1'b0, 6'h09, 16'h0000);
    ring_word(word, served(word, 16'h0123));
    word = request(1'b0, 6'h01, 16'h0000);
    ring_word(word, served(word, 16'h0000));
    word = request(1'b0, 6'h02, 16'h0000);
    ring_word(word, served(word, 16'h0000));
    word = 32'h1234_5678;
    ring_word(word, word);
    word = {1'b1, 4'd3, 1'b0, 26'h0a5_5a5a};
    ring_word(word, word);
    word = request(1'b0, 6'h3f, 16'hffff);
    ring_word(word, served(word, 16'h0000));
  end

  initial begin
    repeat (RUN_CYCLES) @(posedge clk_pix);
    if (!pix_checked || !ring_checked) report("resets never released");
    if (ring_expected.size() != 0 || ring_words_out != 8)
      report($sformatf("%0d ring words out, %0d still due", ring_words_out, ring_expected.size()));
    $display("patch_data unknown with patch_valid low in %0d of the checked cycles", data_unknown_cycles);
    if (errors == 0) $display("FOURSTATE PASS");
    else $display("FOURSTATE FAIL: %0d errors", errors);
    $finish;
  end

endmodule

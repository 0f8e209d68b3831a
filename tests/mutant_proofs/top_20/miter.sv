module miter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        enable,
  input  logic        stream_valid,
  input  logic [63:0] stream_word,
  input  logic [2:0]  line_offset,
  input  logic [9:0]  pixel_offset,
  input  logic [10:0] cfg_threshold
);

`ifndef CONTROL
  // in pcu_chan the unit's reset and the bus pipe's enable register share
  // g_channel[2].stage2_n | test_mode, so enable is low whenever the reset is
  always_comb assume (rst_n || !enable);
`endif

  `define SIDE(p) \
    logic p``_flag_valid, p``_flag_sol; logic [7:0] p``_flag_mask; logic [10:0] p``_flag_amp; logic [2:0] p``_flag_index; \
    logic p``_current_valid; logic [6:0] p``_group; logic [3:0] p``_lines_done; logic p``_window_valid, p``_window_sol; \
    logic [7:0] p``_window_allowed; logic [7:0][7:0] p``_center; logic [7:0][8:0] p``_near, p``_far; \
    logic p``_kernel_valid, p``_kernel_sol; logic [7:0][10:0] p``_magnitude; logic [10:0] p``_threshold; \
    logic [55:0] p``_previous; logic [63:0] p``_current; logic [15:0] p``_last_pair; logic [11:1] p``_current_boundary; \
    logic [21:0] p``_flags; \
    assign p``_flags = {p``_flag_valid, p``_flag_sol, p``_flag_mask, p``_flag_amp, p``_flag_index};

  `define CONNECT(p) \
    .clk (clk), .enable (enable), .stream_valid (stream_valid), .stream_word (stream_word), \
    .line_offset (line_offset), .pixel_offset (pixel_offset), .cfg_threshold (cfg_threshold), \
    .flag_valid (p``_flag_valid), .flag_sol (p``_flag_sol), .flag_mask (p``_flag_mask), .flag_amp (p``_flag_amp), \
    .flag_index (p``_flag_index)

  `SIDE(good)
  `SIDE(mutant)

  pcu_highpass u_good (.rst_n (rst_n), `CONNECT(good));
  pcu_highpass u_mutant (.rst_n (1'b1), `CONNECT(mutant));

  logic initialised = 1'b0;
  logic reset_before = 1'b0;
  always_ff @(posedge clk) begin
    initialised <= 1'b1;
    reset_before <= !rst_n;
  end

  // both sides power up in the same state, whatever it is
  always_comb begin
    if (!initialised) begin
      assume (good_flags == mutant_flags);
      assume (good_current_valid == mutant_current_valid && good_group == mutant_group);
      assume (good_lines_done == mutant_lines_done && good_window_valid == mutant_window_valid);
      assume (good_window_sol == mutant_window_sol && good_window_allowed == mutant_window_allowed);
      assume (good_center == mutant_center && good_near == mutant_near && good_far == mutant_far);
      assume (good_kernel_valid == mutant_kernel_valid && good_kernel_sol == mutant_kernel_sol);
      assume (good_magnitude == mutant_magnitude && good_threshold == mutant_threshold);
      assume (good_previous == mutant_previous && good_current == mutant_current);
      assume (good_last_pair == mutant_last_pair && good_current_boundary == mutant_current_boundary);
      assume (reset_before == 1'b0);
    end
  end

  // claim, except in the first cycle of a reset, which the bus pipe and the
  // merge spend in reset
  always_comb begin
    if (initialised && (rst_n || reset_before))
      assert (good_flags == mutant_flags);
  end

`ifndef CONTROL
  // invariants
  always_comb begin
    if (initialised) begin
      assert (good_previous == mutant_previous && good_current == mutant_current);
      assert (good_last_pair == mutant_last_pair && good_current_boundary == mutant_current_boundary);
    end
    if (initialised && rst_n) begin
      assert (good_current_valid == mutant_current_valid);
      assert (good_window_valid == mutant_window_valid);
      assert (good_kernel_valid == mutant_kernel_valid);
      if (good_current_valid)
        assert (good_group == mutant_group && good_lines_done == mutant_lines_done);
      if (good_window_valid)
        assert (good_window_sol == mutant_window_sol && good_window_allowed == mutant_window_allowed
                && good_center == mutant_center && good_near == mutant_near && good_far == mutant_far);
      if (good_kernel_valid)
        assert (good_magnitude == mutant_magnitude && good_kernel_sol == mutant_kernel_sol);
      if (good_threshold != mutant_threshold)
        assert (!good_kernel_valid
                && ((good_window_valid && good_window_sol)
                    || (!good_window_valid && (!good_current_valid || good_group == 7'd0))));
    end
  end
`endif

endmodule

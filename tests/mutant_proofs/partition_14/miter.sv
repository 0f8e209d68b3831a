module miter (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             pix_valid,
  input  logic             pix_sol,
  input  logic [63:0]      pix_data,
  input  logic             cut_valid,
  input  logic [3:0]       cut_line,
  input  logic [9:0]       cut_x,
  input  logic             cfg_enable,
  input  logic [2:0]       cfg_line_offset,
  input  logic [9:0]       cfg_pixel_offset,
  input  logic [10:0]      cfg_threshold,
  input  logic [1:0]       scan_in,
  input  logic [3:0][63:0] free_data
);

  `include "chan_side.svh"

  `SIDE(good, pcu_chan)
  `SIDE(mutant, pcu_chan_mutant)

  `include "chan_rules.svh"

  // claim
  always_comb begin
    if (initialised) begin
      assert (good_flags == mutant_flags);
      assert (good_row_valid == mutant_row_valid && good_row_data == mutant_row_data);
      assert (good_scan_out == mutant_scan_out);
    end
  end

`ifndef CONTROL
  // invariants
  always_comb begin
    if (initialised) begin
      assert (`STATE(good) == `STATE(mutant));
      assert (good_pending == mutant_pending && good_grant_stage == mutant_grant_stage);

      // the filter loads its sums and magnitudes in every cycle, from
      // stream words that need not be equal, and uses them only when valid
      if (good_window_valid) assert (good_near == mutant_near && good_far == mutant_far);
      if (good_kernel_valid) assert (good_magnitude == mutant_magnitude);

      assert (good_access_enable[2:0] == mutant_access_enable[2:0]);
      if (good_access_enable[3]) assert (mutant_access_enable[3]);

      // a bank's word agrees from its real read until it is taken
      for (int bank = 0; bank < 4; bank++) begin
        if (good_reading[bank]) assert (good_access_enable[bank] && !good_access_write[bank]);
        if (good_loaded[bank]) assert (good_sram_data[bank] == mutant_sram_data[bank]);
        if (good_taken[bank]) assert (good_read_data[bank] == mutant_read_data[bank]);
      end
    end
  end
`endif

endmodule

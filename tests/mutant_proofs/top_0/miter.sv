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
  function automatic outer;
    input [1:0] bank;
    outer = bank == 2'd0 || bank == 2'd3;
  endfunction

  // invariants
  always_comb begin
    if (initialised) begin
      assert (`STATE(good) == `STATE(mutant));
      if (good_window_valid) assert (good_near == mutant_near && good_far == mutant_far);
      if (good_kernel_valid) assert (good_magnitude == mutant_magnitude);

      // banks 0, 1 and 3 are read alike
      assert (good_pending[3] == mutant_pending[3] && good_pending[1:0] == mutant_pending[1:0]);
      for (int stage = 0; stage < 3; stage++) begin
        assert (good_grant_stage[stage][3] == mutant_grant_stage[stage][3]);
        assert (good_grant_stage[stage][1:0] == mutant_grant_stage[stage][1:0]);
      end
      assert (good_access_enable[3] == mutant_access_enable[3]);
      assert (good_access_enable[1:0] == mutant_access_enable[1:0]);
      assert (good_sram_data[3] == mutant_sram_data[3] && good_sram_data[1:0] == mutant_sram_data[1:0]);
      assert (good_read_data[3] == mutant_read_data[3] && good_read_data[1:0] == mutant_read_data[1:0]);

      // an extra read of bank 2 belongs to the latest request, whose row
      // lies in banks 3 and 0 or 0 and 1, so its word is never assembled
      assert ((good_request_stage[2:0] & ~cut_history[2:0]) == 3'd0);
      if (good_pending[2] != mutant_pending[2])
        assert (mutant_pending[2] && outer(good_request_bank)
                && (good_request_stage[1:0] != 2'd0 || good_assembly_bank == good_request_bank));
      if (good_grant_stage[0][2] != mutant_grant_stage[0][2])
        assert (mutant_grant_stage[0][2] && outer(good_request_bank)
                && (good_request_stage[1:0] != 2'd0 || good_assembly_bank == good_request_bank));
      if (good_grant_stage[1][2] != mutant_grant_stage[1][2])
        assert (mutant_grant_stage[1][2]
                && outer(good_request_stage[1] ? good_request_bank : good_assembly_bank));
      if (good_grant_stage[2][2] != mutant_grant_stage[2][2])
        assert (mutant_grant_stage[2][2] && outer(good_assembly_bank));

      // bank 2's output register differs only after an extra read, and a
      // read on either side refreshes it before its word is taken
      assert ((good_access_enable[2] != mutant_access_enable[2])
              == (good_grant_stage[0][2] != mutant_grant_stage[0][2]));
      if (good_access_enable[2]) assert (mutant_access_enable[2]);
      if (good_reading[2]) assert (good_access_enable[2] && mutant_access_enable[2] && !good_access_write[2]);
      if (good_stream_stage[0])
        assert (good_access_enable[good_stream_bank[0]] && !good_access_write[good_stream_bank[0]]);
      if (good_loaded[2]) assert (good_sram_data[2] == mutant_sram_data[2]);
      if (good_taken[2]) assert (good_read_data[2] == mutant_read_data[2]);
    end
  end
`endif

endmodule

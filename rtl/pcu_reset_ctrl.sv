module pcu_reset_ctrl (
  input  logic [4:0] clk_group,
  input  logic       clk_ring_group,
  input  logic       test_mode,
  input  logic       rst_pix_n,
  input  logic       rst_ring_n,
  output logic       rst_pix_sync_n,
  output logic       rst_ring_sync_n,
  output logic [3:0] rst_chan_n,
  output logic [3:0] rst_pipe_n
);

  // synchronizers
  logic pix_synchronized_n;
  logic ring_synchronized_n;

  pcu_reset_sync u_sync_pix (
    .clk       (clk_group[4]),
    .rst_n_in  (rst_pix_n),
    .rst_n_out (pix_synchronized_n)
  );

  pcu_reset_sync u_sync_ring (
    .clk       (clk_ring_group),
    .rst_n_in  (rst_ring_n),
    .rst_n_out (ring_synchronized_n)
  );

  assign rst_pix_sync_n = pix_synchronized_n | test_mode;
  assign rst_ring_sync_n = ring_synchronized_n | test_mode;

  // partition reset pipelines
  // every channel gets the same two stages, so the four partitions leave
  // reset in the same clk_pix cycle. The output stays raw because pcu_chan
  // applies test_mode at its own point of use.
  for (genvar channel = 0; channel < 4; channel++) begin : g_channel
    logic stage1_n;
    logic stage2_n;

    always_ff @(posedge clk_group[channel] or negedge rst_pix_sync_n) begin
      if (!rst_pix_sync_n) begin
        stage1_n <= 1'b0;
        stage2_n <= 1'b0;
      end else begin
        stage1_n <= 1'b1;
        stage2_n <= stage1_n;
      end
    end

    assign rst_chan_n[channel] = stage2_n;
    assign rst_pipe_n[channel] = stage2_n | test_mode;
  end

endmodule

module pcu_clock_ctrl (
  input  logic       clk_pix,
  input  logic       clk_ring,
  input  logic       clk_test,
  input  logic       test_mode,
  input  logic       scan_en,
  output logic [4:0] clk_group,
  output logic       clk_ring_group,
  output logic       scan_enable
);

  // shift clock divider
  logic test_mode_shift;
  logic [4:0] shift_stage;

  pcu_sync2 u_sync_test_mode (
    .clk   (clk_test),
    .rst_n (1'b1),
    .d     (test_mode),
    .q     (test_mode_shift)
  );

  // the stages have no reset and may power up in any pattern. Stage 0 only
  // loads a one when stages 0 to 3 are clear, so extra ones shift out and
  // the ring settles to a single one within five clk_test cycles.
  always_ff @(posedge clk_test) begin
    if (!test_mode_shift) begin
      shift_stage <= '0;
    end else begin
      shift_stage[0] <= ~|shift_stage[3:0];
      shift_stage[4:1] <= shift_stage[3:0];
    end
  end

  // group clock muxes
  pcu_clock_mux u_mux_group0 (
    .clk_func    (clk_pix),
    .clk_test    (shift_stage[0]),
    .select_test (test_mode),
    .clk_out     (clk_group[0])
  );

  pcu_clock_mux u_mux_group1 (
    .clk_func    (clk_pix),
    .clk_test    (shift_stage[1]),
    .select_test (test_mode),
    .clk_out     (clk_group[1])
  );

  pcu_clock_mux u_mux_group2 (
    .clk_func    (clk_pix),
    .clk_test    (shift_stage[2]),
    .select_test (test_mode),
    .clk_out     (clk_group[2])
  );

  pcu_clock_mux u_mux_group3 (
    .clk_func    (clk_pix),
    .clk_test    (shift_stage[3]),
    .select_test (test_mode),
    .clk_out     (clk_group[3])
  );

  pcu_clock_mux u_mux_group4 (
    .clk_func    (clk_pix),
    .clk_test    (shift_stage[4]),
    .select_test (test_mode),
    .clk_out     (clk_group[4])
  );

  pcu_clock_mux u_mux_ring (
    .clk_func    (clk_ring),
    .clk_test    (shift_stage[4]),
    .select_test (test_mode),
    .clk_out     (clk_ring_group)
  );

  // registered scan enable
  logic scan_enable_reg;

  always_ff @(posedge clk_group[4]) begin
    scan_enable_reg <= scan_en;
  end

  assign scan_enable = scan_enable_reg;

endmodule

logic initialised = 1'b0;
always_ff @(posedge clk) initialised <= 1'b1;

// both sides start in reset with the same state, whatever it is
always_comb begin
  if (!initialised) begin
    assume (!rst_n);
    assume (`STATE(good) == `STATE(mutant) && good_access_enable == mutant_access_enable);
    assume (good_pending == mutant_pending && good_grant_stage == mutant_grant_stage);
    assume (good_near == mutant_near && good_far == mutant_far && good_magnitude == mutant_magnitude);
    assume (good_sram_data == mutant_sram_data && good_read_data == mutant_read_data);
  end
end

// one row request in any four cycles, none in the 5 cycles before a
// capture start or in the 4 cycles after it
logic [4:0] cut_history;
logic [3:0] start_history;
always_ff @(posedge clk) begin
  cut_history <= {cut_history[3:0], cut_valid};
  start_history <= {start_history[2:0], good_start};
end

always_comb begin
  if (initialised) begin
    assume (!(cut_valid && cut_history[2:0] != 3'd0));
    assume (!(good_start && cut_history != 5'd0));
    assume (!(cut_valid && (good_start || start_history != 4'd0)));
  end
end

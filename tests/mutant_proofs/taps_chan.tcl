yosys -import

set blocks {
  u_pixel_in {start valid_stage sol_stage data_stage enable_previous next_pointer startup_count line_offset pixel_offset}
  u_linebuf {read_delay access_enable access_write access_row held_valid held_pointer delayed_data
             write_data_low write_data_high stream_stage stream_bank sram_data read_data}
  u_highpass {current_valid group lines_done previous current last_pair current_boundary window_valid
              window_sol window_allowed center near far kernel_valid kernel_sol magnitude threshold}
  u_patch_port {offset_next pending pending_row pending_row_zero request_bank request_shift assembly_bank
                assembly_shift request_stage grant_stage}
}

foreach side {good mutant} {
  foreach {block signals} $blocks {
    foreach signal $signals {
      connect -nounset -set ${side}_$signal u_$side.$block.$signal
    }
  }
  connect -nounset -set ${side}_stream_history u_$side.stream_history

  # one free word per bank, shared by both sides
  for {set bank 0} {$bank < 4} {incr bank} {
    set low [expr {64 * $bank}]
    connect -nounset -set "u_$side.u_linebuf.banks\[$bank\].u_sram.u_macro.free_word" "free_data\[[expr {$low + 63}]:$low\]"
  }
}

`define SIDE(p, chan_module) \
  logic p``_flag_valid, p``_flag_sol; logic [7:0] p``_flag_mask; logic [10:0] p``_flag_amp; logic [2:0] p``_flag_index; \
  logic p``_row_valid; logic [63:0] p``_row_data; logic [1:0] p``_scan_out; \
  logic [21:0] p``_flags; \
  assign p``_flags = {p``_flag_valid, p``_flag_sol, p``_flag_mask, p``_flag_amp, p``_flag_index}; \
  \
  chan_module u_``p ( \
    .clk (clk), .rst_n (rst_n), .pix_valid (pix_valid), .pix_sol (pix_sol), .pix_data (pix_data), \
    .flag_valid (p``_flag_valid), .flag_sol (p``_flag_sol), .flag_mask (p``_flag_mask), \
    .flag_amp (p``_flag_amp), .flag_index (p``_flag_index), \
    .cut_valid (cut_valid), .cut_line (cut_line), .cut_x (cut_x), \
    .row_valid (p``_row_valid), .row_data (p``_row_data), \
    .cfg_enable (cfg_enable), .cfg_line_offset (cfg_line_offset), .cfg_pixel_offset (cfg_pixel_offset), \
    .cfg_threshold (cfg_threshold), .scan_en (1'b0), .test_mode (1'b0), .scan_in (scan_in), \
    .scan_out (p``_scan_out)); \
  \
  logic p``_start; \
  logic [2:0] p``_valid_stage, p``_sol_stage; logic [2:0][63:0] p``_data_stage; logic p``_enable_previous; \
  logic [10:0] p``_next_pointer; logic [4:0] p``_startup_count; logic [2:0] p``_line_offset; logic [9:0] p``_pixel_offset; \
  logic [10:0] p``_read_delay; logic [3:0] p``_access_enable, p``_access_write; logic [3:0][8:0] p``_access_row; \
  logic p``_held_valid; logic [10:0] p``_held_pointer; logic [63:0] p``_delayed_data, p``_write_data_low, p``_write_data_high; \
  logic [2:0] p``_stream_stage; logic [2:0][1:0] p``_stream_bank; logic [3:0][63:0] p``_sram_data, p``_read_data; \
  logic p``_current_valid; logic [6:0] p``_group; logic [3:0] p``_lines_done; logic [55:0] p``_previous; \
  logic [63:0] p``_current; logic [15:0] p``_last_pair; logic [11:1] p``_current_boundary; \
  logic p``_window_valid, p``_window_sol; logic [7:0] p``_window_allowed; logic [7:0][7:0] p``_center; \
  logic [7:0][8:0] p``_near, p``_far; logic p``_kernel_valid, p``_kernel_sol; logic [7:0][10:0] p``_magnitude; \
  logic [10:0] p``_threshold; \
  logic [13:0] p``_offset_next; logic [3:0] p``_pending; logic [8:0] p``_pending_row, p``_pending_row_zero; \
  logic [1:0] p``_request_bank; logic [2:0] p``_request_shift; logic [1:0] p``_assembly_bank; logic [2:0] p``_assembly_shift; \
  logic [5:0] p``_request_stage; logic [2:0][3:0] p``_grant_stage; logic [3:0] p``_stream_history; \
  \
  logic [3:0] p``_reading, p``_loaded, p``_taken; \
  always_comb begin \
    for (int bank = 0; bank < 4; bank++) begin \
      p``_reading[bank] = p``_grant_stage[0][bank] || (p``_stream_stage[0] && p``_stream_bank[0] == 2'(bank)); \
      p``_loaded[bank] = p``_grant_stage[1][bank] || (p``_stream_stage[1] && p``_stream_bank[1] == 2'(bank)); \
      p``_taken[bank] = p``_grant_stage[2][bank] || (p``_stream_stage[2] && p``_stream_bank[2] == 2'(bank)); \
    end \
  end

// registers outside the SRAM read path
`define STATE(p) { \
    p``_flags, p``_row_data, p``_valid_stage, p``_sol_stage, p``_data_stage, p``_enable_previous, \
    p``_next_pointer, p``_startup_count, p``_line_offset, p``_pixel_offset, \
    p``_read_delay, p``_access_write, p``_access_row, p``_held_valid, p``_held_pointer, \
    p``_delayed_data, p``_write_data_low, p``_write_data_high, p``_stream_stage, p``_stream_bank, \
    p``_current_valid, p``_group, p``_lines_done, p``_previous, p``_current, p``_last_pair, \
    p``_current_boundary, p``_window_valid, p``_window_sol, p``_window_allowed, p``_center, \
    p``_kernel_valid, p``_kernel_sol, p``_threshold, \
    p``_offset_next, p``_pending_row, p``_pending_row_zero, p``_request_bank, \
    p``_request_shift, p``_assembly_bank, p``_assembly_shift, p``_request_stage, p``_stream_history}

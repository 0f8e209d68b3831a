module miter (
  input  logic        clk,
  input  logic        rst_pix_n,
  input  logic [3:0]  pix_valid,
  input  logic [3:0]  pix_sol,
  input  logic [63:0] pix_data,
  input  logic        enable,
  input  logic [12:0] offset0,
  input  logic [12:0] offset1,
  input  logic [12:0] offset2,
  input  logic [12:0] offset3,
  input  logic [4:0]  drop_count,
  input  logic        cut_dropped,
  input  logic        packet_done,
  input  logic        request_valid,
  input  logic [3:0]  request_line,
  input  logic [9:0]  request_x,
  input  logic [10:0] threshold
);

  logic rst_pix_sync_n;
  logic rst_ring_sync_n;
  logic [3:0] rst_chan_n;
  logic [3:0] rst_pipe_n;

  pcu_reset_ctrl u_reset_ctrl (
    .clk_group ({5{clk}}), .clk_ring_group (clk), .test_mode (1'b0),
    .rst_pix_n (rst_pix_n), .rst_ring_n (1'b1),
    .rst_pix_sync_n (rst_pix_sync_n), .rst_ring_sync_n (rst_ring_sync_n),
    .rst_chan_n (rst_chan_n), .rst_pipe_n (rst_pipe_n));

  logic run;
  logic [3:0][12:0] active_offset;
  logic start_top, flush;
  logic [3:0] first_line;
  logic [10:0] dmax;
  logic [1:0] state;
  logic [15:0] drops, framing_errors, valid_mismatches, packets;

  pcu_capture_ctrl u_capture_ctrl (
    .clk (clk), .rst_n (rst_pix_sync_n), .pix_valid (pix_valid), .pix_sol (pix_sol),
    .enable (enable), .offset0 (offset0), .offset1 (offset1), .offset2 (offset2), .offset3 (offset3),
    .run (run), .active_offset0 (active_offset[0]), .active_offset1 (active_offset[1]),
    .active_offset2 (active_offset[2]), .active_offset3 (active_offset[3]),
    .start (start_top), .flush (flush), .first_line (first_line), .dmax (dmax), .state (state),
    .drop_count (drop_count), .cut_dropped (cut_dropped), .packet_done (packet_done),
    .drops (drops), .framing_errors (framing_errors), .valid_mismatches (valid_mismatches),
    .packets (packets));

  logic chan_cfg_enable;
  logic [2:0] chan_cfg_line_offset;
  logic [9:0] chan_cfg_pixel_offset;
  logic [10:0] chan_cfg_threshold;

  pcu_bus_pipe u_pipe3 (
    .clk (clk), .rst_n (rst_pipe_n[3]),
    .chan_flag_valid (1'b0), .chan_flag_sol (1'b0), .chan_flag_mask (8'd0), .chan_flag_amp (11'd0),
    .chan_flag_index (3'd0), .merge_flag_valid (), .merge_flag_sol (), .merge_flag_mask (),
    .merge_flag_amp (), .merge_flag_index (),
    .request_valid (request_valid), .request_line (request_line), .request_x (request_x),
    .chan_cut_valid (), .chan_cut_line (), .chan_cut_x (),
    .chan_row_valid (1'b0), .chan_row_data (64'd0), .cut_row_valid (), .cut_row_data (),
    .run (run), .line_offset (active_offset[3][12:10]), .pixel_offset (active_offset[3][9:0]),
    .threshold (threshold), .chan_cfg_enable (chan_cfg_enable),
    .chan_cfg_line_offset (chan_cfg_line_offset), .chan_cfg_pixel_offset (chan_cfg_pixel_offset),
    .chan_cfg_threshold (chan_cfg_threshold));

  // control: an offset that does not wait for the capture start
  logic [9:0] pixel_offset_source;
`ifdef CONTROL
  assign pixel_offset_source = offset3[9:0];
`else
  assign pixel_offset_source = chan_cfg_pixel_offset;
`endif

  logic good_capture, good_stream_read;
  logic [10:0] good_pointer;
  logic [63:0] good_data;
  logic [2:0] good_line_offset;
  logic [9:0] good_pixel_offset;
  logic mutant_capture, mutant_stream_read;
  logic [10:0] mutant_pointer;
  logic [63:0] mutant_data;
  logic [2:0] mutant_line_offset;
  logic [9:0] mutant_pixel_offset;

  // pcu_chan applies test_mode to its reset, 0 in functional mode
  pcu_pixel_in u_good (
    .clk (clk), .rst_n (rst_chan_n[3]), .pix_valid (pix_valid[3]), .pix_sol (pix_sol[3]),
    .pix_data (pix_data), .cfg_enable (chan_cfg_enable), .cfg_line_offset (chan_cfg_line_offset),
    .cfg_pixel_offset (pixel_offset_source), .capture (good_capture),
    .stream_read (good_stream_read), .capture_pointer (good_pointer), .capture_data (good_data),
    .line_offset (good_line_offset), .pixel_offset (good_pixel_offset));

  pcu_pixel_in_mutant u_mutant (
    .clk (clk), .rst_n (rst_chan_n[3]), .pix_valid (pix_valid[3]), .pix_sol (pix_sol[3]),
    .pix_data (pix_data), .cfg_enable (chan_cfg_enable), .cfg_line_offset (chan_cfg_line_offset),
    .cfg_pixel_offset (pixel_offset_source), .capture (mutant_capture),
    .stream_read (mutant_stream_read), .capture_pointer (mutant_pointer), .capture_data (mutant_data),
    .line_offset (mutant_line_offset), .pixel_offset (mutant_pixel_offset));

  // the block starts in reset
  logic initialised = 1'b0;
  always_ff @(posedge clk) initialised <= 1'b1;
  always_comb if (!initialised) assume (!rst_pix_n);

  // claim
  always_comb begin
    if (initialised) begin
      assert (good_pixel_offset == mutant_pixel_offset);
    end
  end

endmodule

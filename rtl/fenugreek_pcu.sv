module fenugreek_pcu (
  input  logic        clk_pix,
  input  logic        rst_pix_n,
  input  logic        pix0_valid,
  input  logic        pix0_sol,
  input  logic [63:0] pix0_data,
  input  logic        pix1_valid,
  input  logic        pix1_sol,
  input  logic [63:0] pix1_data,
  input  logic        pix2_valid,
  input  logic        pix2_sol,
  input  logic [63:0] pix2_data,
  input  logic        pix3_valid,
  input  logic        pix3_sol,
  input  logic [63:0] pix3_data,
  output logic        patch_valid,
  output logic        patch_last,
  output logic [63:0] patch_data,
  input  logic        patch_ready,
  input  logic        clk_ring,
  input  logic        rst_ring_n,
  input  logic        ring_in_valid,
  input  logic [31:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [31:0] ring_out_data,
  input  logic        clk_test,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [9:0]  scan_in,
  output logic [9:0]  scan_out
);

  // clocks and resets
  logic [4:0] clk_group;
  logic clk_ring_group;
  logic scan_enable;
  logic rst_pix_sync_n;
  logic rst_ring_sync_n;
  logic [3:0] rst_chan_n;
  logic [3:0] rst_pipe_n;

  pcu_clock_ctrl u_clock_ctrl (
    .clk_pix        (clk_pix),
    .clk_ring       (clk_ring),
    .clk_test       (clk_test),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .clk_group      (clk_group),
    .clk_ring_group (clk_ring_group),
    .scan_enable    (scan_enable)
  );

  pcu_reset_ctrl u_reset_ctrl (
    .clk_group       (clk_group),
    .clk_ring_group  (clk_ring_group),
    .test_mode       (test_mode),
    .rst_pix_n       (rst_pix_n),
    .rst_ring_n      (rst_ring_n),
    .rst_pix_sync_n  (rst_pix_sync_n),
    .rst_ring_sync_n (rst_ring_sync_n),
    .rst_chan_n      (rst_chan_n),
    .rst_pipe_n      (rst_pipe_n)
  );

  // register ring
  logic ring_enable;
  logic [3:0][10:0] ring_threshold;
  logic [3:0][12:0] ring_offset;
  logic [1:0] ring_state;
  logic [15:0] ring_drops;
  logic [15:0] ring_framing_errors;
  logic [15:0] ring_valid_mismatches;
  logic [15:0] ring_packets;

  pcu_ring_node u_ring_node (
    .clk              (clk_ring_group),
    .rst_n            (rst_ring_sync_n),
    .ring_in_valid    (ring_in_valid),
    .ring_in_data     (ring_in_data),
    .ring_out_valid   (ring_out_valid),
    .ring_out_data    (ring_out_data),
    .enable           (ring_enable),
    .threshold0       (ring_threshold[0]),
    .threshold1       (ring_threshold[1]),
    .threshold2       (ring_threshold[2]),
    .threshold3       (ring_threshold[3]),
    .offset0          (ring_offset[0]),
    .offset1          (ring_offset[1]),
    .offset2          (ring_offset[2]),
    .offset3          (ring_offset[3]),
    .state            (ring_state),
    .drops            (ring_drops),
    .framing_errors   (ring_framing_errors),
    .valid_mismatches (ring_valid_mismatches),
    .packets          (ring_packets)
  );

  // configuration and status transfer
  logic pixel_enable;
  logic [3:0][10:0] pixel_threshold;
  logic [3:0][12:0] pixel_offset;
  logic [1:0] capture_state;
  logic [15:0] drops;
  logic [15:0] framing_errors;
  logic [15:0] valid_mismatches;
  logic [15:0] packets;

  pcu_config_cdc u_config_cdc (
    .clk_ring     (clk_ring_group),
    .rst_ring_n   (rst_ring_sync_n),
    .clk_pix      (clk_group[4]),
    .rst_pix_n    (rst_pix_sync_n),
    .ring_config  ({ring_offset, ring_threshold, ring_enable}),
    .pixel_config ({pixel_offset, pixel_threshold, pixel_enable}),
    .pixel_status ({packets, valid_mismatches, framing_errors, drops, capture_state}),
    .ring_status  ({ring_packets, ring_valid_mismatches, ring_framing_errors, ring_drops, ring_state})
  );

  // capture control
  logic run;
  logic [3:0][12:0] active_offset;
  logic start;
  logic flush;
  logic [3:0] first_line;
  logic [10:0] dmax;
  logic [4:0] drop_count;
  logic cut_dropped;
  logic packet_done;

  pcu_capture_ctrl u_capture_ctrl (
    .clk              (clk_group[4]),
    .rst_n            (rst_pix_sync_n),
    .pix_valid        ({pix3_valid, pix2_valid, pix1_valid, pix0_valid}),
    .pix_sol          ({pix3_sol, pix2_sol, pix1_sol, pix0_sol}),
    .enable           (pixel_enable),
    .offset0          (pixel_offset[0]),
    .offset1          (pixel_offset[1]),
    .offset2          (pixel_offset[2]),
    .offset3          (pixel_offset[3]),
    .run              (run),
    .active_offset0   (active_offset[0]),
    .active_offset1   (active_offset[1]),
    .active_offset2   (active_offset[2]),
    .active_offset3   (active_offset[3]),
    .start            (start),
    .flush            (flush),
    .first_line       (first_line),
    .dmax             (dmax),
    .state            (capture_state),
    .drop_count       (drop_count),
    .cut_dropped      (cut_dropped),
    .packet_done      (packet_done),
    .drops            (drops),
    .framing_errors   (framing_errors),
    .valid_mismatches (valid_mismatches),
    .packets          (packets)
  );

  // channel buses
  logic [3:0] chan_flag_valid;
  logic [3:0] chan_flag_sol;
  logic [3:0][7:0] chan_flag_mask;
  logic [3:0][10:0] chan_flag_amp;
  logic [3:0][2:0] chan_flag_index;
  logic [3:0] chan_cut_valid;
  logic [3:0][3:0] chan_cut_line;
  logic [3:0][9:0] chan_cut_x;
  logic [3:0] chan_row_valid;
  logic [3:0][63:0] chan_row_data;
  logic [3:0] chan_cfg_enable;
  logic [3:0][2:0] chan_cfg_line_offset;
  logic [3:0][9:0] chan_cfg_pixel_offset;
  logic [3:0][10:0] chan_cfg_threshold;
  logic [3:0] merge_flag_valid;
  logic [3:0] merge_flag_sol;
  logic [3:0][7:0] merge_flag_mask;
  logic [3:0][10:0] merge_flag_amp;
  logic [3:0][2:0] merge_flag_index;
  logic request_valid;
  logic [3:0] request_line;
  logic [9:0] request_x;
  logic [3:0] cut_row_valid;
  logic [3:0][63:0] cut_row_data;

  // channel partitions
  pcu_chan u_chan0 (
    .clk              (clk_group[0]),
    .rst_n            (rst_chan_n[0]),
    .pix_valid        (pix0_valid),
    .pix_sol          (pix0_sol),
    .pix_data         (pix0_data),
    .flag_valid       (chan_flag_valid[0]),
    .flag_sol         (chan_flag_sol[0]),
    .flag_mask        (chan_flag_mask[0]),
    .flag_amp         (chan_flag_amp[0]),
    .flag_index       (chan_flag_index[0]),
    .cut_valid        (chan_cut_valid[0]),
    .cut_line         (chan_cut_line[0]),
    .cut_x            (chan_cut_x[0]),
    .row_valid        (chan_row_valid[0]),
    .row_data         (chan_row_data[0]),
    .cfg_enable       (chan_cfg_enable[0]),
    .cfg_line_offset  (chan_cfg_line_offset[0]),
    .cfg_pixel_offset (chan_cfg_pixel_offset[0]),
    .cfg_threshold    (chan_cfg_threshold[0]),
    .scan_en          (scan_enable),
    .test_mode        (test_mode),
    .scan_in          (scan_in[1:0]),
    .scan_out         ()
  );

  pcu_chan u_chan1 (
    .clk              (clk_group[1]),
    .rst_n            (rst_chan_n[1]),
    .pix_valid        (pix1_valid),
    .pix_sol          (pix1_sol),
    .pix_data         (pix1_data),
    .flag_valid       (chan_flag_valid[1]),
    .flag_sol         (chan_flag_sol[1]),
    .flag_mask        (chan_flag_mask[1]),
    .flag_amp         (chan_flag_amp[1]),
    .flag_index       (chan_flag_index[1]),
    .cut_valid        (chan_cut_valid[1]),
    .cut_line         (chan_cut_line[1]),
    .cut_x            (chan_cut_x[1]),
    .row_valid        (chan_row_valid[1]),
    .row_data         (chan_row_data[1]),
    .cfg_enable       (chan_cfg_enable[1]),
    .cfg_line_offset  (chan_cfg_line_offset[1]),
    .cfg_pixel_offset (chan_cfg_pixel_offset[1]),
    .cfg_threshold    (chan_cfg_threshold[1]),
    .scan_en          (scan_enable),
    .test_mode        (test_mode),
    .scan_in          (scan_in[3:2]),
    .scan_out         ()
  );

  pcu_chan u_chan2 (
    .clk              (clk_group[2]),
    .rst_n            (rst_chan_n[2]),
    .pix_valid        (pix2_valid),
    .pix_sol          (pix2_sol),
    .pix_data         (pix2_data),
    .flag_valid       (chan_flag_valid[2]),
    .flag_sol         (chan_flag_sol[2]),
    .flag_mask        (chan_flag_mask[2]),
    .flag_amp         (chan_flag_amp[2]),
    .flag_index       (chan_flag_index[2]),
    .cut_valid        (chan_cut_valid[2]),
    .cut_line         (chan_cut_line[2]),
    .cut_x            (chan_cut_x[2]),
    .row_valid        (chan_row_valid[2]),
    .row_data         (chan_row_data[2]),
    .cfg_enable       (chan_cfg_enable[2]),
    .cfg_line_offset  (chan_cfg_line_offset[2]),
    .cfg_pixel_offset (chan_cfg_pixel_offset[2]),
    .cfg_threshold    (chan_cfg_threshold[2]),
    .scan_en          (scan_enable),
    .test_mode        (test_mode),
    .scan_in          (scan_in[5:4]),
    .scan_out         ()
  );

  pcu_chan u_chan3 (
    .clk              (clk_group[3]),
    .rst_n            (rst_chan_n[3]),
    .pix_valid        (pix3_valid),
    .pix_sol          (pix3_sol),
    .pix_data         (pix3_data),
    .flag_valid       (chan_flag_valid[3]),
    .flag_sol         (chan_flag_sol[3]),
    .flag_mask        (chan_flag_mask[3]),
    .flag_amp         (chan_flag_amp[3]),
    .flag_index       (chan_flag_index[3]),
    .cut_valid        (chan_cut_valid[3]),
    .cut_line         (chan_cut_line[3]),
    .cut_x            (chan_cut_x[3]),
    .row_valid        (chan_row_valid[3]),
    .row_data         (chan_row_data[3]),
    .cfg_enable       (chan_cfg_enable[3]),
    .cfg_line_offset  (chan_cfg_line_offset[3]),
    .cfg_pixel_offset (chan_cfg_pixel_offset[3]),
    .cfg_threshold    (chan_cfg_threshold[3]),
    .scan_en          (scan_enable),
    .test_mode        (test_mode),
    .scan_in          (scan_in[7:6]),
    .scan_out         ()
  );

  // bus pipes
  pcu_bus_pipe u_pipe0 (
    .clk                   (clk_group[0]),
    .rst_n                 (rst_pipe_n[0]),
    .chan_flag_valid       (chan_flag_valid[0]),
    .chan_flag_sol         (chan_flag_sol[0]),
    .chan_flag_mask        (chan_flag_mask[0]),
    .chan_flag_amp         (chan_flag_amp[0]),
    .chan_flag_index       (chan_flag_index[0]),
    .merge_flag_valid      (merge_flag_valid[0]),
    .merge_flag_sol        (merge_flag_sol[0]),
    .merge_flag_mask       (merge_flag_mask[0]),
    .merge_flag_amp        (merge_flag_amp[0]),
    .merge_flag_index      (merge_flag_index[0]),
    .request_valid         (request_valid),
    .request_line          (request_line),
    .request_x             (request_x),
    .chan_cut_valid        (chan_cut_valid[0]),
    .chan_cut_line         (chan_cut_line[0]),
    .chan_cut_x            (chan_cut_x[0]),
    .chan_row_valid        (chan_row_valid[0]),
    .chan_row_data         (chan_row_data[0]),
    .cut_row_valid         (cut_row_valid[0]),
    .cut_row_data          (cut_row_data[0]),
    .run                   (run),
    .line_offset           (active_offset[0][12:10]),
    .pixel_offset          (active_offset[0][9:0]),
    .threshold             (pixel_threshold[0]),
    .chan_cfg_enable       (chan_cfg_enable[0]),
    .chan_cfg_line_offset  (chan_cfg_line_offset[0]),
    .chan_cfg_pixel_offset (chan_cfg_pixel_offset[0]),
    .chan_cfg_threshold    (chan_cfg_threshold[0])
  );

  pcu_bus_pipe u_pipe1 (
    .clk                   (clk_group[1]),
    .rst_n                 (rst_pipe_n[1]),
    .chan_flag_valid       (chan_flag_valid[1]),
    .chan_flag_sol         (chan_flag_sol[1]),
    .chan_flag_mask        (chan_flag_mask[1]),
    .chan_flag_amp         (chan_flag_amp[1]),
    .chan_flag_index       (chan_flag_index[1]),
    .merge_flag_valid      (merge_flag_valid[1]),
    .merge_flag_sol        (merge_flag_sol[1]),
    .merge_flag_mask       (merge_flag_mask[1]),
    .merge_flag_amp        (merge_flag_amp[1]),
    .merge_flag_index      (merge_flag_index[1]),
    .request_valid         (request_valid),
    .request_line          (request_line),
    .request_x             (request_x),
    .chan_cut_valid        (chan_cut_valid[1]),
    .chan_cut_line         (chan_cut_line[1]),
    .chan_cut_x            (chan_cut_x[1]),
    .chan_row_valid        (chan_row_valid[1]),
    .chan_row_data         (chan_row_data[1]),
    .cut_row_valid         (cut_row_valid[1]),
    .cut_row_data          (cut_row_data[1]),
    .run                   (run),
    .line_offset           (active_offset[1][12:10]),
    .pixel_offset          (active_offset[1][9:0]),
    .threshold             (pixel_threshold[1]),
    .chan_cfg_enable       (chan_cfg_enable[1]),
    .chan_cfg_line_offset  (chan_cfg_line_offset[1]),
    .chan_cfg_pixel_offset (chan_cfg_pixel_offset[1]),
    .chan_cfg_threshold    (chan_cfg_threshold[1])
  );

  pcu_bus_pipe u_pipe2 (
    .clk                   (clk_group[2]),
    .rst_n                 (rst_pipe_n[2]),
    .chan_flag_valid       (chan_flag_valid[2]),
    .chan_flag_sol         (chan_flag_sol[2]),
    .chan_flag_mask        (chan_flag_mask[2]),
    .chan_flag_amp         (chan_flag_amp[2]),
    .chan_flag_index       (chan_flag_index[2]),
    .merge_flag_valid      (merge_flag_valid[2]),
    .merge_flag_sol        (merge_flag_sol[2]),
    .merge_flag_mask       (merge_flag_mask[2]),
    .merge_flag_amp        (merge_flag_amp[2]),
    .merge_flag_index      (merge_flag_index[2]),
    .request_valid         (request_valid),
    .request_line          (request_line),
    .request_x             (request_x),
    .chan_cut_valid        (chan_cut_valid[2]),
    .chan_cut_line         (chan_cut_line[2]),
    .chan_cut_x            (chan_cut_x[2]),
    .chan_row_valid        (chan_row_valid[2]),
    .chan_row_data         (chan_row_data[2]),
    .cut_row_valid         (cut_row_valid[2]),
    .cut_row_data          (cut_row_data[2]),
    .run                   (run),
    .line_offset           (active_offset[2][12:10]),
    .pixel_offset          (active_offset[2][9:0]),
    .threshold             (pixel_threshold[2]),
    .chan_cfg_enable       (chan_cfg_enable[2]),
    .chan_cfg_line_offset  (chan_cfg_line_offset[2]),
    .chan_cfg_pixel_offset (chan_cfg_pixel_offset[2]),
    .chan_cfg_threshold    (chan_cfg_threshold[2])
  );

  pcu_bus_pipe u_pipe3 (
    .clk                   (clk_group[3]),
    .rst_n                 (rst_pipe_n[3]),
    .chan_flag_valid       (chan_flag_valid[3]),
    .chan_flag_sol         (chan_flag_sol[3]),
    .chan_flag_mask        (chan_flag_mask[3]),
    .chan_flag_amp         (chan_flag_amp[3]),
    .chan_flag_index       (chan_flag_index[3]),
    .merge_flag_valid      (merge_flag_valid[3]),
    .merge_flag_sol        (merge_flag_sol[3]),
    .merge_flag_mask       (merge_flag_mask[3]),
    .merge_flag_amp        (merge_flag_amp[3]),
    .merge_flag_index      (merge_flag_index[3]),
    .request_valid         (request_valid),
    .request_line          (request_line),
    .request_x             (request_x),
    .chan_cut_valid        (chan_cut_valid[3]),
    .chan_cut_line         (chan_cut_line[3]),
    .chan_cut_x            (chan_cut_x[3]),
    .chan_row_valid        (chan_row_valid[3]),
    .chan_row_data         (chan_row_data[3]),
    .cut_row_valid         (cut_row_valid[3]),
    .cut_row_data          (cut_row_data[3]),
    .run                   (run),
    .line_offset           (active_offset[3][12:10]),
    .pixel_offset          (active_offset[3][9:0]),
    .threshold             (pixel_threshold[3]),
    .chan_cfg_enable       (chan_cfg_enable[3]),
    .chan_cfg_line_offset  (chan_cfg_line_offset[3]),
    .chan_cfg_pixel_offset (chan_cfg_pixel_offset[3]),
    .chan_cfg_threshold    (chan_cfg_threshold[3])
  );

  // record merge, pending table, cut and patch FIFO
  logic [22:0] position;
  logic release_valid;
  logic [10:0] release_amplitude;
  logic [9:0] release_peak_x;
  logic [15:0] release_peak_line;
  logic [15:0] release_window_line;
  logic [9:0] release_window_x;
  logic offer_valid;
  logic [63:0] offer_header;
  logic [15:0] offer_window_line;
  logic [9:0] offer_window_x;
  logic offer_take;
  logic fifo_room;
  logic fifo_write;
  logic [63:0] fifo_data;
  logic fifo_commit;
  logic fifo_abort;

  pcu_merge u_merge (
    .clk                 (clk_group[4]),
    .rst_n               (rst_pix_sync_n),
    .scan_en             (scan_enable),
    .start               (start),
    .flush               (flush),
    .first_line          (first_line),
    .flag_valid          (merge_flag_valid),
    .flag_sol            (merge_flag_sol),
    .flag_mask           (merge_flag_mask),
    .flag_amp            (merge_flag_amp),
    .flag_index          (merge_flag_index),
    .position            (position),
    .release_valid       (release_valid),
    .release_amplitude   (release_amplitude),
    .release_peak_x      (release_peak_x),
    .release_peak_line   (release_peak_line),
    .release_window_line (release_window_line),
    .release_window_x    (release_window_x)
  );

  // the pending table, FIFO and cut shift with groups 1 to 3, which keeps
  // group 4 under a quarter of the scan flops
  pcu_pending u_pending (
    .clk                 (clk_group[1]),
    .rst_n               (rst_pix_sync_n),
    .flush               (flush),
    .release_valid       (release_valid),
    .release_amplitude   (release_amplitude),
    .release_peak_x      (release_peak_x),
    .release_peak_line   (release_peak_line),
    .release_window_line (release_window_line),
    .release_window_x    (release_window_x),
    .position            (position),
    .dmax                (dmax),
    .offer_valid         (offer_valid),
    .offer_header        (offer_header),
    .offer_window_line   (offer_window_line),
    .offer_window_x      (offer_window_x),
    .offer_take          (offer_take),
    .drop_count          (drop_count)
  );

  pcu_cut u_cut (
    .clk               (clk_group[3]),
    .rst_n             (rst_pix_sync_n),
    .flush             (flush),
    .offer_valid       (offer_valid),
    .offer_header      (offer_header),
    .offer_window_line (offer_window_line),
    .offer_window_x    (offer_window_x),
    .offer_take        (offer_take),
    .fifo_room         (fifo_room),
    .request_valid     (request_valid),
    .request_line      (request_line),
    .request_x         (request_x),
    .row_valid         (cut_row_valid),
    .row_data          (cut_row_data),
    .fifo_write        (fifo_write),
    .fifo_data         (fifo_data),
    .fifo_commit       (fifo_commit),
    .fifo_abort        (fifo_abort),
    .cut_dropped       (cut_dropped)
  );

  pcu_patch_fifo u_patch_fifo (
    .clk         (clk_group[2]),
    .rst_n       (rst_pix_sync_n),
    .scan_en     (scan_enable),
    .fifo_write  (fifo_write),
    .fifo_data   (fifo_data),
    .fifo_commit (fifo_commit),
    .fifo_abort  (fifo_abort),
    .fifo_room   (fifo_room),
    .patch_valid (patch_valid),
    .patch_last  (patch_last),
    .patch_data  (patch_data),
    .patch_ready (patch_ready),
    .packet_done (packet_done)
  );

  // chains are stitched after placement
  assign scan_out = '0;

endmodule

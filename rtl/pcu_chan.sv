module pcu_chan (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pix_valid,
  input  logic        pix_sol,
  input  logic [63:0] pix_data,
  output logic        flag_valid,
  output logic        flag_sol,
  output logic [7:0]  flag_mask,
  output logic [10:0] flag_amp,
  output logic [2:0]  flag_index,
  input  logic        cut_valid,
  input  logic [3:0]  cut_line,
  input  logic [9:0]  cut_x,
  output logic        row_valid,
  output logic [63:0] row_data,
  input  logic        cfg_enable,
  input  logic [2:0]  cfg_line_offset,
  input  logic [9:0]  cfg_pixel_offset,
  input  logic [10:0] cfg_threshold,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [1:0]  scan_in,
  output logic [1:0]  scan_out
);

  logic             reset_n;
  logic             capture;
  logic             stream_read;
  logic [10:0]      capture_pointer;
  logic [63:0]      capture_data;
  logic [2:0]       line_offset;
  logic [9:0]       pixel_offset;
  logic [3:0]       row_request;
  logic [3:0][8:0]  row_address;
  logic [3:0]       row_grant;
  logic [3:0][63:0] read_data;
  logic             stream_valid;
  logic [63:0]      stream_word;
  logic [3:0]       stream_history;

  // reset held inactive in test mode
  assign reset_n = rst_n | test_mode;

  // chains are stitched after placement
  assign scan_out = 2'b00;

  pcu_pixel_in u_pixel_in (
    .clk              (clk),
    .rst_n            (reset_n),
    .pix_valid        (pix_valid),
    .pix_sol          (pix_sol),
    .pix_data         (pix_data),
    .cfg_enable       (cfg_enable),
    .cfg_line_offset  (cfg_line_offset),
    .cfg_pixel_offset (cfg_pixel_offset),
    .capture          (capture),
    .stream_read      (stream_read),
    .capture_pointer  (capture_pointer),
    .capture_data     (capture_data),
    .line_offset      (line_offset),
    .pixel_offset     (pixel_offset)
  );

  pcu_linebuf u_linebuf (
    .clk             (clk),
    .rst_n           (reset_n),
    .scan_en         (scan_en),
    .enable          (cfg_enable),
    .capture         (capture),
    .stream_read     (stream_read),
    .capture_pointer (capture_pointer),
    .capture_data    (capture_data),
    .line_offset     (line_offset),
    .pixel_offset    (pixel_offset),
    .row_request     (row_request),
    .row_address     (row_address),
    .row_grant       (row_grant),
    .read_data       (read_data),
    .stream_valid    (stream_valid),
    .stream_word     (stream_word)
  );

  pcu_highpass u_highpass (
    .clk           (clk),
    .rst_n         (reset_n),
    .enable        (cfg_enable),
    .stream_valid  (stream_valid),
    .stream_word   (stream_word),
    .line_offset   (line_offset),
    .pixel_offset  (pixel_offset),
    .cfg_threshold (cfg_threshold),
    .flag_valid    (flag_valid),
    .flag_sol      (flag_sol),
    .flag_mask     (flag_mask),
    .flag_amp      (flag_amp),
    .flag_index    (flag_index)
  );

  pcu_patch_port u_patch_port (
    .clk          (clk),
    .rst_n        (reset_n),
    .cut_valid    (cut_valid),
    .cut_line     (cut_line),
    .cut_x        (cut_x),
    .line_offset  (line_offset),
    .pixel_offset (pixel_offset),
    .row_grant    (row_grant),
    .read_data    (read_data),
    .row_request  (row_request),
    .row_address  (row_address),
    .row_valid    (row_valid),
    .row_data     (row_data)
  );

  // flag latency check
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      stream_history <= '0;
    end else begin
      stream_history <= cfg_enable ? {stream_history[2:0], stream_valid} : 4'd0;
    end
  end

  // stream_valid trails the sram read by a cycle, so at full rate the flags of a word
  // must leave the output register five cycles after its read
  always_ff @(posedge clk) begin
    if (reset_n && cfg_enable && stream_history[3:2] == 2'b11) begin
      assert (flag_valid);
    end
  end

endmodule

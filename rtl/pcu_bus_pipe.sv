module pcu_bus_pipe (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        chan_flag_valid,
  input  logic        chan_flag_sol,
  input  logic [7:0]  chan_flag_mask,
  input  logic [10:0] chan_flag_amp,
  input  logic [2:0]  chan_flag_index,
  output logic        merge_flag_valid,
  output logic        merge_flag_sol,
  output logic [7:0]  merge_flag_mask,
  output logic [10:0] merge_flag_amp,
  output logic [2:0]  merge_flag_index,
  input  logic        request_valid,
  input  logic [3:0]  request_line,
  input  logic [9:0]  request_x,
  output logic        chan_cut_valid,
  output logic [3:0]  chan_cut_line,
  output logic [9:0]  chan_cut_x,
  input  logic        chan_row_valid,
  input  logic [63:0] chan_row_data,
  output logic        cut_row_valid,
  output logic [63:0] cut_row_data,
  input  logic        run,
  input  logic [2:0]  line_offset,
  input  logic [9:0]  pixel_offset,
  input  logic [10:0] threshold,
  output logic        chan_cfg_enable,
  output logic [2:0]  chan_cfg_line_offset,
  output logic [9:0]  chan_cfg_pixel_offset,
  output logic [10:0] chan_cfg_threshold
);

  // valids
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      merge_flag_valid <= 1'b0;
      chan_cut_valid <= 1'b0;
      cut_row_valid <= 1'b0;
      chan_cfg_enable <= 1'b0;
    end else begin
      merge_flag_valid <= chan_flag_valid;
      chan_cut_valid <= request_valid;
      cut_row_valid <= chan_row_valid;
      chan_cfg_enable <= run;
    end
  end

  // payloads
  always_ff @(posedge clk) begin
    merge_flag_sol <= chan_flag_sol;
    merge_flag_mask <= chan_flag_mask;
    merge_flag_amp <= chan_flag_amp;
    merge_flag_index <= chan_flag_index;
    chan_cut_line <= request_line;
    chan_cut_x <= request_x;
    cut_row_data <= chan_row_data;
    chan_cfg_line_offset <= line_offset;
    chan_cfg_pixel_offset <= pixel_offset;
    chan_cfg_threshold <= threshold;
  end

endmodule

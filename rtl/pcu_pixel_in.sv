module pcu_pixel_in (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pix_valid,
  input  logic        pix_sol,
  input  logic [63:0] pix_data,
  input  logic        cfg_enable,
  input  logic [2:0]  cfg_line_offset,
  input  logic [9:0]  cfg_pixel_offset,
  output logic        capture,
  output logic        stream_read,
  output logic [10:0] capture_pointer,
  output logic [63:0] capture_data,
  output logic [2:0]  line_offset,
  output logic [9:0]  pixel_offset
);

  logic [2:0]       valid_stage;
  logic [2:0]       sol_stage;
  logic [2:0][63:0] data_stage;
  logic             enable_previous;
  logic             start;
  logic [10:0]      next_pointer;
  logic [4:0]       startup_count;

  // input registers and delay
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_stage <= '0;
    end else begin
      valid_stage <= {valid_stage[1:0], pix_valid};
    end
  end

  always_ff @(posedge clk) begin
    sol_stage <= {sol_stage[1:0], pix_sol};
    data_stage <= {data_stage[1:0], pix_data};
  end

  assign start = cfg_enable & ~enable_previous;
  assign capture = valid_stage[2] & cfg_enable;
  assign capture_data = data_stage[2];

  // write pointer, word count restarts at sol
  assign capture_pointer[10:7] = start ? 4'd0 : next_pointer[10:7];
  assign capture_pointer[6:0] = (start | sol_stage[2]) ? 7'd0 : next_pointer[6:0];

  // reads start at raw word 16, the first to give an aligned word
  assign stream_read = capture & startup_count[4] & ~start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_previous <= 1'b0;
      next_pointer <= '0;
      startup_count <= '0;
      line_offset <= '0;
      pixel_offset <= '0;
    end else begin
      enable_previous <= cfg_enable;
      if (capture) begin
        next_pointer <= capture_pointer + 11'd1;
      end else if (start) begin
        next_pointer <= '0;
      end
      if (start) begin
        startup_count <= {4'd0, capture};
        line_offset <= cfg_line_offset;
        pixel_offset <= cfg_pixel_offset;
      end else if (capture && !startup_count[4]) begin
        startup_count <= startup_count + 5'd1;
      end
    end
  end

endmodule

module pcu_highpass (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        enable,
  input  logic        stream_valid,
  input  logic [63:0] stream_word,
  input  logic [2:0]  line_offset,
  input  logic [9:0]  pixel_offset,
  input  logic [10:0] cfg_threshold,
  output logic        flag_valid,
  output logic        flag_sol,
  output logic [7:0]  flag_mask,
  output logic [10:0] flag_amp,
  output logic [2:0]  flag_index
);

  logic              arrival;
  logic [55:0]       previous;
  logic [63:0]       aligned;
  logic              current_valid;
  logic [63:0]       current;
  logic [15:0]       last_pair;
  logic [6:0]        group;
  logic [3:0]        lines_done;
  logic [11:1]       current_boundary;
  logic [6:0]        arrival_group;
  logic [9:0]        line_start;
  logic [9:0]        boundary_distance;
  logic [11:1]       arrival_boundary;
  logic [11:0][7:0]  window;
  logic [7:0]        allowed;
  logic [7:0][8:0]   near_sum;
  logic [7:0][8:0]   far_sum;

  logic              window_valid;
  logic              window_sol;
  logic [7:0]        window_allowed;
  logic [7:0][7:0]   center;
  logic [7:0][8:0]   near;
  logic [7:0][8:0]   far;

  logic [7:0][11:0]  rise;
  logic [7:0][11:0]  fall;
  logic              kernel_valid;
  logic              kernel_sol;
  logic [7:0][10:0]  magnitude;
  logic [10:0]       threshold;

  logic [7:0]        flagged;
  logic [7:0][7:0]   beats;
  logic [7:0]        winner;
  logic [10:0]       peak;
  logic [2:0]        peak_index;
  logic              emit;
  logic              found;

  // two-word shifter
  assign arrival = stream_valid & enable;

  pcu_align u_align (
    .source ({stream_word, previous}),
    .offset (~pixel_offset[2:0]),
    .result (aligned)
  );

  // raw line start inside the window of the arriving word
  assign arrival_group = current_valid ? group + 7'd1 : 7'd0;
  assign line_start = pixel_offset + 10'd2;
  assign boundary_distance = {line_start[9:3] - arrival_group, line_start[2:0]};

  always_comb begin
    for (int position = 1; position < 12; position++) begin
      arrival_boundary[position] = boundary_distance == 10'(position);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      current_valid <= 1'b0;
      group <= '0;
      lines_done <= '0;
    end else if (!enable) begin
      current_valid <= 1'b0;
    end else if (arrival) begin
      current_valid <= 1'b1;
      group <= arrival_group;
      if (!current_valid) begin
        lines_done <= '0;
      end else if (group == 7'd127 && lines_done != 4'd8) begin
        lines_done <= lines_done + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (arrival) begin
      previous <= stream_word[63:8];
      current <= aligned;
      last_pair <= current[63:48];
      current_boundary <= arrival_boundary;
    end
  end

  // neighbour window, fired by the next aligned word
  assign window = {aligned[15:0], current, last_pair};

  always_comb begin
    for (int pixel = 0; pixel < 8; pixel++) begin
      logic [7:0] left_far;
      logic [7:0] left_near;
      logic [7:0] right_near;
      logic [7:0] right_far;
      int middle;
      middle = pixel + 2;
      left_near = current_boundary[middle] ? window[middle] : window[middle - 1];
      left_far = current_boundary[middle - 1] ? window[middle - 1] : window[middle - 2];
      left_far = current_boundary[middle] ? window[middle] : left_far;
      right_near = current_boundary[middle + 1] ? window[middle] : window[middle + 1];
      right_far = current_boundary[middle + 2] ? window[middle + 1] : window[middle + 2];
      right_far = current_boundary[middle + 1] ? window[middle] : right_far;
      near_sum[pixel] = 9'(left_near) + 9'(right_near);
      far_sum[pixel] = 9'(left_far) + 9'(right_far);
    end
  end

  always_comb begin
    for (int pixel = 0; pixel < 8; pixel++) begin
      // pixels below the pixel offset come from the previous raw line
      allowed[pixel] = ({group, 3'(pixel)} >= pixel_offset)
        ? (lines_done >= {1'b0, line_offset})
        : (lines_done > {1'b0, line_offset});
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_valid <= 1'b0;
    end else begin
      window_valid <= arrival & current_valid;
    end
  end

  always_ff @(posedge clk) begin
    window_sol <= group == 7'd0;
    window_allowed <= allowed;
    center <= current;
    near <= near_sum;
    far <= far_sum;
  end

  // kernel sums and magnitude
  always_comb begin
    for (int pixel = 0; pixel < 8; pixel++) begin
      rise[pixel] = {2'b00, center[pixel], 2'b00} + {3'b000, center[pixel], 1'b0}
        - {2'b00, near[pixel], 1'b0} - {3'b000, far[pixel]};
      fall[pixel] = {2'b00, near[pixel], 1'b0} + {3'b000, far[pixel]}
        - {2'b00, center[pixel], 2'b00} - {3'b000, center[pixel], 1'b0};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      kernel_valid <= 1'b0;
      threshold <= '1;
    end else begin
      kernel_valid <= window_valid & enable;
      if (window_valid && window_sol) begin
        threshold <= cfg_threshold;
      end
    end
  end

  always_ff @(posedge clk) begin
    kernel_sol <= window_sol;
    for (int pixel = 0; pixel < 8; pixel++) begin
      if (!window_allowed[pixel]) begin
        magnitude[pixel] <= '0;
      end else if (rise[pixel][11]) begin
        magnitude[pixel] <= fall[pixel][10:0];
      end else begin
        magnitude[pixel] <= rise[pixel][10:0];
      end
    end
  end

  // threshold and peak select
  always_comb begin
    beats = '0;
    for (int pixel = 0; pixel < 8; pixel++) begin
      flagged[pixel] = magnitude[pixel] > threshold;
      beats[pixel][pixel] = 1'b1;
      for (int other = pixel + 1; other < 8; other++) begin
        beats[pixel][other] = magnitude[pixel] >= magnitude[other];
        beats[other][pixel] = ~beats[pixel][other];
      end
    end
    peak = '0;
    peak_index = '0;
    for (int pixel = 0; pixel < 8; pixel++) begin
      winner[pixel] = &beats[pixel];
      peak = peak | (winner[pixel] ? magnitude[pixel] : 11'd0);
      peak_index = peak_index | (winner[pixel] ? 3'(pixel) : 3'd0);
    end
  end

  // the largest allowed magnitude is flagged whenever any pixel is, so the peak
  // select does not wait for the threshold compare
  assign emit = kernel_valid & enable;
  assign found = emit & (flagged != 8'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flag_valid <= 1'b0;
      flag_sol <= 1'b0;
      flag_mask <= '0;
      flag_amp <= '0;
      flag_index <= '0;
    end else begin
      flag_valid <= emit;
      flag_sol <= emit & kernel_sol;
      flag_mask <= emit ? flagged : 8'd0;
      flag_amp <= found ? peak : 11'd0;
      flag_index <= found ? peak_index : 3'd0;
    end
  end

endmodule

module pcu_capture_ctrl (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [3:0]  pix_valid,
  input  logic [3:0]  pix_sol,
  input  logic        enable,
  input  logic [12:0] offset0,
  input  logic [12:0] offset1,
  input  logic [12:0] offset2,
  input  logic [12:0] offset3,
  output logic        run,
  output logic [12:0] active_offset0,
  output logic [12:0] active_offset1,
  output logic [12:0] active_offset2,
  output logic [12:0] active_offset3,
  output logic        start,
  output logic        flush,
  output logic [3:0]  first_line,
  output logic [10:0] dmax,
  output logic [1:0]  state,
  input  logic [4:0]  drop_count,
  input  logic        cut_dropped,
  input  logic        packet_done,
  output logic [15:0] drops,
  output logic [15:0] framing_errors,
  output logic [15:0] valid_mismatches,
  output logic [15:0] packets
);

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] ARMED = 2'd1;
  localparam logic [1:0] RUNNING = 2'd2;
  localparam logic [1:0] STOPPING = 2'd3;

  // largest of four, lowest index on a tie, compares in parallel
  function automatic logic [9:0] largest(input logic [9:0] value0, input logic [9:0] value1, input logic [9:0] value2, input logic [9:0] value3);
    logic above01;
    logic above02;
    logic above03;
    logic above12;
    logic above13;
    logic above23;
    logic [3:0] winner;
    above01 = value0 >= value1;
    above02 = value0 >= value2;
    above03 = value0 >= value3;
    above12 = value1 >= value2;
    above13 = value1 >= value3;
    above23 = value2 >= value3;
    winner[0] = above01 & above02 & above03;
    winner[1] = ~above01 & above12 & above13;
    winner[2] = ~above02 & ~above12 & above23;
    winner[3] = ~above03 & ~above13 & ~above23;
    largest = ({10{winner[0]}} & value0) | ({10{winner[1]}} & value1) | ({10{winner[2]}} & value2) | ({10{winner[3]}} & value3);
  endfunction

  // port register
  logic [3:0] valid_port;
  logic [3:0] sol_port;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_port <= '0;
      sol_port <= '0;
    end else begin
      valid_port <= pix_valid;
      sol_port <= pix_sol;
    end
  end

  // word checks
  logic [6:0] word_index;
  logic capturing;
  logic all_valid;
  logic all_sol;
  logic any_sol;
  logic mismatch;
  logic framing;
  logic stop;
  logic checking;
  logic error;
  logic [1:0] holdoff;
  logic begin_capture;
  logic run_next;
  logic flush_next;

  assign capturing = state[1];
  assign all_valid = &valid_port;
  assign all_sol = &sol_port;
  assign any_sol = |sol_port;
  assign mismatch = |valid_port & ~all_valid;
  assign framing = all_valid & ((any_sol & ~all_sol) | (all_sol & (word_index != 7'd0)) | (~any_sol & (word_index == 7'd0)));

  // a stop takes effect once the current line is complete, so a stream that
  // pauses at a line end stops at once. The word in that cycle belongs to
  // the next line and is neither captured nor checked.
  assign stop = capturing & ((state == STOPPING) | ~enable) & (word_index == 7'd0);
  assign checking = capturing & ~stop;
  assign error = checking & (mismatch | framing);

  // a start waits four cycles after a flush so that merge, pending table and
  // cut have cleared, which also keeps run low between two captures
  assign begin_capture = (state == ARMED) & enable & all_valid & all_sol & (holdoff == 2'd0);
  assign run_next = begin_capture | (checking & ~error);
  assign flush_next = run & ~run_next;

  // capture state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      run <= 1'b0;
      start <= 1'b0;
      flush <= 1'b0;
      holdoff <= '0;
      word_index <= '0;
    end else begin
      run <= run_next;
      start <= begin_capture;
      flush <= flush_next;

      if (flush_next) begin
        holdoff <= 2'd3;
      end else if (holdoff != 2'd0) begin
        holdoff <= holdoff - 2'd1;
      end

      if (begin_capture) begin
        word_index <= 7'd1;
      end else if (checking && !error && all_valid) begin
        word_index <= word_index + 7'd1;
      end

      case (state)
        IDLE: begin
          if (enable) begin
            state <= ARMED;
          end
        end
        ARMED: begin
          if (!enable) begin
            state <= IDLE;
          end else if (begin_capture) begin
            state <= RUNNING;
          end
        end
        default: begin
          if (error || stop) begin
            state <= enable ? ARMED : IDLE;
          end else if (!enable) begin
            state <= STOPPING;
          end
        end
      endcase
    end
  end

  // offsets and derived bounds, taken at each start
  logic [3:0] first_line0;
  logic [3:0] first_line1;
  logic [3:0] first_line2;
  logic [3:0] first_line3;
  logic [9:0] first_line_largest;
  logic [9:0] delay_largest;

  assign first_line0 = {1'b0, offset0[12:10]} + {3'd0, |offset0[9:0]};
  assign first_line1 = {1'b0, offset1[12:10]} + {3'd0, |offset1[9:0]};
  assign first_line2 = {1'b0, offset2[12:10]} + {3'd0, |offset2[9:0]};
  assign first_line3 = {1'b0, offset3[12:10]} + {3'd0, |offset3[9:0]};
  assign first_line_largest = largest({6'd0, first_line0}, {6'd0, first_line1}, {6'd0, first_line2}, {6'd0, first_line3});

  // offset bits 12:3 are 128 * line_offset + pixel_offset / 8
  assign delay_largest = largest(offset0[12:3], offset1[12:3], offset2[12:3], offset3[12:3]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_offset0 <= '0;
      active_offset1 <= '0;
      active_offset2 <= '0;
      active_offset3 <= '0;
      first_line <= '0;
      dmax <= '0;
    end else if (begin_capture) begin
      active_offset0 <= offset0;
      active_offset1 <= offset1;
      active_offset2 <= offset2;
      active_offset3 <= offset3;
      first_line <= first_line_largest[3:0];
      dmax <= {1'b0, delay_largest} + 11'd16;
    end
  end

  // status counters
  logic [5:0] drop_increment;
  logic [16:0] drops_sum;

  assign drops_sum = {1'b0, drops} + {11'd0, drop_increment};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_increment <= '0;
      drops <= '0;
      framing_errors <= '0;
      valid_mismatches <= '0;
      packets <= '0;
    end else begin
      drop_increment <= {1'b0, drop_count} + {5'd0, cut_dropped};
      drops <= drops_sum[16] ? 16'hffff : drops_sum[15:0];

      if (checking && mismatch && valid_mismatches != 16'hffff) begin
        valid_mismatches <= valid_mismatches + 16'd1;
      end

      if (checking && framing && framing_errors != 16'hffff) begin
        framing_errors <= framing_errors + 16'd1;
      end

      if (packet_done) begin
        packets <= packets + 16'd1;
      end
    end
  end

endmodule

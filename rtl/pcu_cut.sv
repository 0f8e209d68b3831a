module pcu_cut (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         flush,
  input  logic         offer_valid,
  input  logic [63:0]  offer_header,
  input  logic [15:0]  offer_window_line,
  input  logic [9:0]   offer_window_x,
  output logic         offer_take,
  input  logic         fifo_room,
  output logic         request_valid,
  output logic [3:0]   request_line,
  output logic [9:0]   request_x,
  input  logic [3:0]   row_valid,
  input  logic [255:0] row_data,
  output logic         fifo_write,
  output logic [63:0]  fifo_data,
  output logic         fifo_commit,
  output logic         fifo_abort,
  output logic         cut_dropped
);

  localparam int ROW_LATENCY = 8;

  // request sequencer
  // a cut occupies the sequencer for 33 cycles. Its rows are still being
  // written when the next cut starts, so the write side below runs on its own.
  logic        busy;
  logic [4:0]  step;
  logic        request_next;
  logic [62:0] header;

  assign offer_take = offer_valid & fifo_room & ~busy & ~flush;
  // steps 3, 7 ... 27 issue the requests after the first
  assign request_next = busy & (step[1:0] == 2'b11) & (step[4:2] != 3'b111);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      step <= '0;
      request_valid <= 1'b0;
    end else if (flush) begin
      busy <= 1'b0;
      step <= '0;
      request_valid <= 1'b0;
    end else if (offer_take) begin
      busy <= 1'b1;
      step <= '0;
      request_valid <= 1'b1;
    end else begin
      busy <= busy & (step != 5'd31);
      step <= step + 5'(busy);
      request_valid <= request_next;
    end
  end

  always_ff @(posedge clk) begin
    if (offer_take) begin
      header <= offer_header[62:0];
      request_line <= offer_window_line[3:0];
      request_x <= offer_window_x;
    end else if (request_next) begin
      request_line <= request_line + 4'd1;
    end
  end

  // rows in flight
  // cleared by flush, so that rows of a discarded cut are never written.
  logic [ROW_LATENCY-1:0] row_pending;
  logic                   row_arrival;

  assign row_arrival = row_pending[ROW_LATENCY-1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_pending <= '0;
    end else if (flush) begin
      row_pending <= '0;
    end else begin
      row_pending <= {row_pending[ROW_LATENCY-2:0], request_valid};
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n) !row_arrival || &row_valid);

  // packet writer
  logic         header_load;
  logic [1:0]   channels_left;
  logic [2:0]   row_index;
  logic         last_word;
  logic [191:0] row_hold;

  // header lands in the cycle before the first row word
  assign header_load = busy & (step == 5'd7);
  assign last_word = (channels_left == 2'd1) & (row_index == 3'd7);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      channels_left <= '0;
      row_index <= '0;
      fifo_write <= 1'b0;
      fifo_commit <= 1'b0;
      fifo_abort <= 1'b0;
    end else if (flush) begin
      channels_left <= '0;
      row_index <= '0;
      fifo_write <= 1'b0;
      fifo_commit <= 1'b0;
      fifo_abort <= 1'b1;
    end else begin
      if (row_arrival) begin
        channels_left <= 2'd3;
      end else if (channels_left != 2'd0) begin
        channels_left <= channels_left - 2'd1;
      end
      if (channels_left == 2'd1) begin
        row_index <= row_index + 3'd1;
      end
      fifo_write <= header_load | row_arrival | (channels_left != 2'd0);
      fifo_commit <= last_word;
      fifo_abort <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (header_load) begin
      fifo_data <= {1'b0, header};
    end else if (row_arrival) begin
      fifo_data <= row_data[63:0];
    end else begin
      fifo_data <= row_hold[63:0];
    end
    if (row_arrival) begin
      row_hold <= row_data[255:64];
    end else begin
      row_hold[127:0] <= row_hold[191:64];
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n) !header_load || (!row_arrival && channels_left == 2'd0));

  // cuts discarded by flush
  // two cuts are open while one is written and the next is requested, so a
  // flush can discard both. The second is reported one cycle after the first.
  logic [1:0] open_cuts;
  logic       second_drop;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open_cuts <= '0;
      second_drop <= 1'b0;
      cut_dropped <= 1'b0;
    end else begin
      if (flush) begin
        open_cuts <= '0;
      end else begin
        open_cuts <= open_cuts + 2'(offer_take) - 2'(last_word);
      end
      second_drop <= flush & (open_cuts == 2'd2);
      cut_dropped <= (flush & (open_cuts != 2'd0)) | second_drop;
    end
  end

endmodule

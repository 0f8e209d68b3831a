module pcu_patch_fifo (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        fifo_write,
  input  logic [63:0] fifo_data,
  input  logic        fifo_commit,
  input  logic        fifo_abort,
  output logic        fifo_room,
  output logic        patch_valid,
  output logic        patch_last,
  output logic [63:0] patch_data,
  input  logic        patch_ready,
  output logic        packet_done
);

  localparam int PACKET_WORDS = 33;
  localparam int DEPTH = 512;
  localparam int PREFETCH_WORDS = 4;

  logic [9:0] write_pointer;
  logic [9:0] commit_pointer;
  logic [9:0] read_pointer;

  // write side
  // fifo_write and fifo_data drive the SRAM write port directly, so they
  // must come straight from flops in the writer.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      commit_pointer <= '0;
    end else if (fifo_abort) begin
      write_pointer <= commit_pointer;
    end else if (fifo_write) begin
      write_pointer <= write_pointer + 10'd1;
      if (fifo_commit) begin
        commit_pointer <= write_pointer + 10'd1;
      end
    end
  end

  // room for a whole packet
  // while a packet is open its remaining words are still owed, so two packets
  // are counted from the committed pointer.
  logic [9:0] committed_words;
  logic       packet_open;

  assign committed_words = commit_pointer - read_pointer;
  assign packet_open = write_pointer != commit_pointer;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_room <= 1'b0;
    end else if (packet_open) begin
      fifo_room <= (committed_words <= 10'(DEPTH - 2 * PACKET_WORDS));
    end else begin
      fifo_room <= (committed_words <= 10'(DEPTH - PACKET_WORDS));
    end
  end

  // memory
  logic        read_enable;
  logic [8:0]  read_address;
  logic [63:0] read_data;

  pcu_sram_2p512x32 u_sram_low (
    .clk          (clk),
    .scan_en      (scan_en),
    .write_enable (fifo_write),
    .write_addr   (write_pointer[8:0]),
    .write_data   (fifo_data[31:0]),
    .read_enable  (read_enable),
    .read_addr    (read_address),
    .read_data    (read_data[31:0])
  );

  pcu_sram_2p512x32 u_sram_high (
    .clk          (clk),
    .scan_en      (scan_en),
    .write_enable (fifo_write),
    .write_addr   (write_pointer[8:0]),
    .write_data   (fifo_data[63:32]),
    .read_enable  (read_enable),
    .read_addr    (read_address),
    .read_data    (read_data[63:32])
  );

  // read requests
  // credits cover the prefetch buffer together with the words still in the
  // read pipeline, so a word read from the SRAM always has a slot.
  logic [2:0] credits;
  logic [2:0] buffer_count;
  logic       buffer_pop;
  logic       read_issue;

  assign buffer_pop = (buffer_count != 3'd0) & (~patch_valid | patch_ready);
  assign read_issue = (commit_pointer != read_pointer) & ((credits != 3'd0) | buffer_pop);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer <= '0;
      read_enable <= 1'b0;
      credits <= 3'(PREFETCH_WORDS);
    end else begin
      if (read_issue) begin
        read_pointer <= read_pointer + 10'd1;
      end
      read_enable <= read_issue;
      credits <= credits + 3'(buffer_pop) - 3'(read_issue);
    end
  end

  always_ff @(posedge clk) begin
    read_address <= read_pointer[8:0];
  end

  // sram output capture
  // loaded every cycle without an enable, because the macro's clock-to-output
  // time leaves no room for logic in front of these flops.
  logic        read_pending;
  logic        capture_valid;
  logic [63:0] capture_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      capture_valid <= 1'b0;
    end else begin
      read_pending <= read_enable;
      capture_valid <= read_pending;
    end
  end

  always_ff @(posedge clk) begin
    capture_data <= read_data;
  end

  // prefetch buffer
  logic [63:0] buffer_data [PREFETCH_WORDS];
  logic [1:0]  buffer_head;
  logic [1:0]  buffer_tail;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_head <= '0;
      buffer_tail <= '0;
      buffer_count <= '0;
    end else begin
      if (capture_valid) begin
        buffer_tail <= buffer_tail + 2'd1;
      end
      if (buffer_pop) begin
        buffer_head <= buffer_head + 2'd1;
      end
      buffer_count <= buffer_count + 3'(capture_valid) - 3'(buffer_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (capture_valid) begin
      buffer_data[buffer_tail] <= capture_data;
    end
  end

  // link output
  logic [5:0] word_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      patch_valid <= 1'b0;
      patch_last <= 1'b0;
      word_index <= '0;
      packet_done <= 1'b0;
    end else begin
      patch_valid <= (buffer_count != 3'd0) | (patch_valid & ~patch_ready);
      if (buffer_pop) begin
        patch_last <= word_index == 6'(PACKET_WORDS - 1);
        word_index <= (word_index == 6'(PACKET_WORDS - 1)) ? 6'd0 : word_index + 6'd1;
      end
      packet_done <= patch_valid & patch_ready & patch_last;
    end
  end

  always_ff @(posedge clk) begin
    if (buffer_pop) begin
      patch_data <= buffer_data[buffer_head];
    end
  end

endmodule

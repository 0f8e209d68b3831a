module pcu_linebuf (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             enable,
  input  logic             capture,
  input  logic             stream_read,
  input  logic [10:0]      capture_pointer,
  input  logic [63:0]      capture_data,
  input  logic [2:0]       line_offset,
  input  logic [9:0]       pixel_offset,
  input  logic [3:0]       row_request,
  input  logic [3:0][8:0]  row_address,
  output logic [3:0]       row_grant,
  output logic [3:0][63:0] read_data,
  output logic             stream_valid,
  output logic [63:0]      stream_word
);

  logic [10:0]      read_delay;
  logic [10:0]      read_pointer;
  logic             hold_write;
  logic             held_valid;
  logic [10:0]      held_pointer;
  logic [63:0]      delayed_data;
  logic [63:0]      write_data_low;
  logic [63:0]      write_data_high;
  logic [63:0]      write_source;
  logic [3:0]       stream_select;
  logic [3:0]       held_select;
  logic [3:0]       direct_select;
  logic [3:0]       access_enable;
  logic [3:0]       access_write;
  logic [3:0][8:0]  access_row;
  logic [3:0][63:0] sram_data;
  logic [2:0]       stream_stage;
  logic [2:0][1:0]  stream_bank;

  // read delay D
  always_ff @(posedge clk) begin
    read_delay <= 11'({line_offset, pixel_offset[9:3]}) + 11'd16;
  end

  assign read_pointer = capture_pointer - read_delay;
  assign write_source = held_valid ? delayed_data : capture_data;

  // the write waits a cycle when the aligned read takes its bank
  assign hold_write = stream_read & (read_delay[1:0] == 2'd0);

  // bank arbitration
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      stream_select[bank] = stream_read & (read_pointer[1:0] == 2'(bank));
      held_select[bank] = held_valid & (held_pointer[1:0] == 2'(bank));
      direct_select[bank] = capture & ~hold_write & (capture_pointer[1:0] == 2'(bank));
      row_grant[bank] = row_request[bank] & ~stream_select[bank] & ~held_select[bank] & ~direct_select[bank];
    end
  end

  // one access per bank, one write per cycle
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert ((stream_select & (held_select | direct_select)) == 4'd0);
      assert (held_select == 4'd0 || direct_select == 4'd0);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_enable <= '0;
      access_write <= '0;
      held_valid <= 1'b0;
      stream_stage <= '0;
    end else begin
      access_enable <= stream_select | held_select | direct_select | row_grant;
      access_write <= held_select | direct_select;
      held_valid <= capture & hold_write;
      stream_stage <= enable ? {stream_stage[1:0], stream_read} : 3'd0;
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 4; bank++) begin
      if (stream_select[bank]) begin
        access_row[bank] <= read_pointer[10:2];
      end else if (held_select[bank]) begin
        access_row[bank] <= held_pointer[10:2];
      end else if (direct_select[bank]) begin
        access_row[bank] <= capture_pointer[10:2];
      end else begin
        access_row[bank] <= row_address[bank];
      end
    end
    held_pointer <= capture_pointer;
    delayed_data <= capture_data;
    // one write register for each pair of banks, so that no data net
    // spans both logic bands
    if (|(held_select[1:0] | direct_select[1:0])) begin
      write_data_low <= write_source;
    end
    if (|(held_select[3:2] | direct_select[3:2])) begin
      write_data_high <= write_source;
    end
    stream_bank <= {stream_bank[1:0], read_pointer[1:0]};
  end

  // memories and output registers
  for (genvar bank = 0; bank < 4; bank++) begin : banks
    pcu_sram_1p512x64 u_sram (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (access_enable[bank]),
      .write   (access_write[bank]),
      .addr    (access_row[bank]),
      .wdata   (bank < 2 ? write_data_low : write_data_high),
      .rdata   (sram_data[bank])
    );
  end

  always_ff @(posedge clk) begin
    read_data <= sram_data;
  end

  assign stream_valid = stream_stage[2];
  assign stream_word = read_data[stream_bank[2]];

endmodule

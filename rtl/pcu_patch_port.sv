module pcu_patch_port (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             cut_valid,
  input  logic [3:0]       cut_line,
  input  logic [9:0]       cut_x,
  input  logic [2:0]       line_offset,
  input  logic [9:0]       pixel_offset,
  input  logic [3:0]       row_grant,
  input  logic [3:0][63:0] read_data,
  output logic [3:0]       row_request,
  output logic [3:0][8:0]  row_address,
  output logic             row_valid,
  output logic [63:0]      row_data
);

  logic [13:0]     offset_next;
  logic [13:0]     position;
  logic [13:0]     position_next;
  logic [3:0]      new_request;
  logic [3:0]      pending;
  logic [8:0]      pending_row;
  logic [8:0]      pending_row_zero;
  logic [1:0]      request_bank;
  logic [2:0]      request_shift;
  logic [1:0]      assembly_bank;
  logic [2:0]      assembly_shift;
  logic [5:0]      request_stage;
  logic [2:0][3:0] grant_stage;
  logic [63:0]     first_word;
  logic [63:0]     second_word;
  logic [63:0]     row_word;
  logic            first_arrived;
  logic            second_arrived;
  logic [7:0]      pixel_arrived;

  // raw position of the request
  always_ff @(posedge clk) begin
    offset_next <= {1'b0, line_offset, pixel_offset} - 14'd8;
  end

  assign position = {cut_line, cut_x} - {1'b0, line_offset, pixel_offset};
  assign position_next = {cut_line, cut_x} - offset_next;

  // word p/8 + 1 sits in the next bank, and on the next row only in bank 0
  always_comb begin
    case (position[4:3])
      2'd0: new_request = 4'b0011;
      2'd1: new_request = 4'b0110;
      2'd2: new_request = 4'b1100;
      default: new_request = 4'b1001;
    endcase
  end

  assign row_request = cut_valid ? new_request : pending;
  assign row_address[0] = cut_valid ? position_next[13:5] : pending_row_zero;
  assign row_address[1] = cut_valid ? position[13:5] : pending_row;
  assign row_address[2] = row_address[1];
  assign row_address[3] = row_address[1];

  // request register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= '0;
      request_stage <= '0;
      grant_stage <= '0;
    end else begin
      pending <= row_request & ~row_grant;
      request_stage <= {request_stage[4:0], cut_valid};
      grant_stage <= {grant_stage[1:0], row_grant};
    end
  end

  always_ff @(posedge clk) begin
    if (cut_valid) begin
      pending_row <= position[13:5];
      pending_row_zero <= position_next[13:5];
      request_bank <= position[4:3];
      request_shift <= position[2:0];
    end
    if (request_stage[1]) begin
      assembly_bank <= request_bank;
      assembly_shift <= request_shift;
    end
  end

  // row assembly as the words arrive
  assign first_word = read_data[assembly_bank];
  assign second_word = read_data[assembly_bank + 2'd1];
  assign first_arrived = grant_stage[2][assembly_bank];
  assign second_arrived = grant_stage[2][assembly_bank + 2'd1];

  pcu_align u_align (
    .source ({second_word[55:0], first_word}),
    .offset (assembly_shift),
    .result (row_word)
  );

  always_comb begin
    for (int pixel = 0; pixel < 8; pixel++) begin
      pixel_arrived[pixel] = pixel + 32'(assembly_shift) < 8 ? first_arrived : second_arrived;
    end
  end

  always_ff @(posedge clk) begin
    for (int pixel = 0; pixel < 8; pixel++) begin
      if (pixel_arrived[pixel]) begin
        row_data[8 * pixel +: 8] <= row_word[8 * pixel +: 8];
      end
    end
  end

  assign row_valid = request_stage[5];

  // every word of a row is read within two cycles of its first chance
  always_ff @(posedge clk) begin
    if (rst_n && request_stage[2]) begin
      assert (pending == 4'd0);
    end
  end

endmodule

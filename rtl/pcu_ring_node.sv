module pcu_ring_node (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ring_in_valid,
  input  logic [31:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [31:0] ring_out_data,
  output logic        enable,
  output logic [10:0] threshold0,
  output logic [10:0] threshold1,
  output logic [10:0] threshold2,
  output logic [10:0] threshold3,
  output logic [12:0] offset0,
  output logic [12:0] offset1,
  output logic [12:0] offset2,
  output logic [12:0] offset3,
  input  logic [1:0]  state,
  input  logic [15:0] drops,
  input  logic [15:0] framing_errors,
  input  logic [15:0] valid_mismatches,
  input  logic [15:0] packets
);

  // request decode
  logic served;
  logic write;
  logic [5:0] address;
  logic [15:0] write_data;

  assign served = ring_in_valid & ring_in_data[31] & (ring_in_data[30:27] == 4'd5) & ~ring_in_data[26];
  assign write = served & ring_in_data[25];
  assign address = ring_in_data[21:16];
  assign write_data = ring_in_data[15:0];

  // register file
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable <= 1'b0;
      threshold0 <= 11'h7ff;
      threshold1 <= 11'h7ff;
      threshold2 <= 11'h7ff;
      threshold3 <= 11'h7ff;
      offset0 <= '0;
      offset1 <= '0;
      offset2 <= '0;
      offset3 <= '0;
    end else if (write) begin
      case (address)
        6'h00: enable <= write_data[0];
        6'h08: threshold0 <= write_data[10:0];
        6'h09: threshold1 <= write_data[10:0];
        6'h0a: threshold2 <= write_data[10:0];
        6'h0b: threshold3 <= write_data[10:0];
        6'h0c: offset0 <= write_data[12:0];
        6'h0d: offset1 <= write_data[12:0];
        6'h0e: offset2 <= write_data[12:0];
        6'h0f: offset3 <= write_data[12:0];
        default: ;
      endcase
    end
  end

  // read mux
  logic [15:0] read_data;

  always_comb begin
    case (address)
      6'h00: read_data = {15'd0, enable};
      6'h01: read_data = {14'd0, state};
      6'h02: read_data = drops;
      6'h03: read_data = framing_errors;
      6'h04: read_data = valid_mismatches;
      6'h05: read_data = packets;
      6'h08: read_data = {5'd0, threshold0};
      6'h09: read_data = {5'd0, threshold1};
      6'h0a: read_data = {5'd0, threshold2};
      6'h0b: read_data = {5'd0, threshold3};
      6'h0c: read_data = {3'd0, offset0};
      6'h0d: read_data = {3'd0, offset1};
      6'h0e: read_data = {3'd0, offset2};
      6'h0f: read_data = {3'd0, offset3};
      default: read_data = '0;
    endcase
  end

  // ring output
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_data <= '0;
    end else begin
      ring_out_valid <= ring_in_valid;
      if (served) begin
        ring_out_data <= {ring_in_data[31:27], 1'b1, ring_in_data[25:16], ring_in_data[25] ? write_data : read_data};
      end else begin
        ring_out_data <= ring_in_data;
      end
    end
  end

endmodule

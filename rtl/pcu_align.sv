module pcu_align (
  input  logic [119:0] source,
  input  logic [2:0]   offset,
  output logic [63:0]  result
);

  assign result = source[8 * offset +: 64];

endmodule

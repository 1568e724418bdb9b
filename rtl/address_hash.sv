module address_hash (
  input  logic [223:0] matrix,
  input  logic [27:0]  hash_input,
  output logic [7:0]   hash_out
);

  for (genvar k = 0; k < 8; k++) begin : gen_row
    assign hash_out[k] = ^(matrix[28*k +: 28] & hash_input);
  end

endmodule

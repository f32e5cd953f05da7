// Reference of the lane adder

module mac_lane_adder_reference (
  input  logic signed [31:0] accumulator,
  input  logic signed [15:0] product,
  output logic signed [31:0] sum
);

  assign sum = accumulator + 32'(product);

endmodule

// Two lanes, the second with its adder flattened into the lane
module mac_lane_adder(accumulator, product, sum);
  input [31:0] accumulator;
  input [15:0] product;
  output [31:0] sum;
  FAx1_ASAP7_75t_R _0_ (
    .A(accumulator[0]),
    .B(product[0]),
    .CI(1'b0),
    .SN(sum[0])
  );
endmodule

module mac_lane(accumulator, product, sum);
  input [31:0] accumulator;
  input [15:0] product;
  output [31:0] sum;
  mac_lane_adder u_adder (
    .accumulator(accumulator),
    .product(product),
    .sum(sum)
  );
endmodule

module mac_lane$1(accumulator, product, sum);
  input [31:0] accumulator;
  input [15:0] product;
  output [31:0] sum;
  FAx1_ASAP7_75t_R \u_adder._0_  (
    .A(accumulator[0]),
    .B(product[0]),
    .CI(1'b0),
    .SN(sum[0])
  );
endmodule

module lanes(accumulator, product, sum);
  input [31:0] accumulator;
  input [15:0] product;
  output [63:0] sum;
  mac_lane lane0 (
    .accumulator(accumulator),
    .product(product),
    .sum(sum[31:0])
  );
  mac_lane$1 lane1 (
    .accumulator(accumulator),
    .product(product),
    .sum(sum[63:32])
  );
endmodule

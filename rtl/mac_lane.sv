// Multiply-accumulate lane

module mac_lane (
  input  logic        clk,
  input  logic        reset,
  input  logic        test_enable,
  input  logic [7:0]  weight,
  input  logic [7:0]  activation,
  input  logic        product_enable,
  input  logic        accumulate_enable,
  input  logic        first,
  input  logic        shadow_load,
  output logic [15:0] result
);

  logic signed [7:0]  weight_value;
  logic signed [7:0]  activation_value;
  logic signed [15:0] product;
  logic signed [31:0] product_extended;
  logic signed [31:0] accumulator;
  logic signed [31:0] accumulator_sum;
  logic               accumulator_fits;
  logic               accumulate_start;
  logic               product_clk;
  logic               accumulate_clk;
  logic               shadow_clk;

  assign weight_value = weight;
  assign activation_value = activation;

  // Register the product
  clock_gate u_product_gate (
    .clk         (clk),
    .enable      (product_enable),
    .reset       (reset),
    .test_enable (test_enable),
    .gated_clk   (product_clk)
  );

  always_ff @(posedge product_clk) begin
    if (reset) begin
      product <= '0;
    end else begin
      product <= weight_value * activation_value;
    end
  end

  // Start a new sum on the first column
  // Each lane registers the channel's first flag for its accumulate stage
  // itself, so that the flag drives only this lane's adder.
  always_ff @(posedge clk) begin
    if (reset) begin
      accumulate_start <= 1'b0;
    end else begin
      accumulate_start <= first;
    end
  end

  // Accumulate, or start a new sum on the first column
  // The start flag selects after the adder, which is a module of its own so
  // that synthesis cannot fold the select back into the carry chain.
  assign product_extended = 32'(product);

  mac_lane_adder u_adder (
    .accumulator (accumulator),
    .product     (product),
    .sum         (accumulator_sum)
  );

  clock_gate u_accumulate_gate (
    .clk         (clk),
    .enable      (accumulate_enable),
    .reset       (reset),
    .test_enable (test_enable),
    .gated_clk   (accumulate_clk)
  );

  always_ff @(posedge accumulate_clk) begin
    if (reset) begin
      accumulator <= '0;
    end else begin
      accumulator <= accumulate_start ? product_extended : accumulator_sum;
    end
  end

  // Narrow the sum to 16 bits into the shadow register
  assign accumulator_fits = (accumulator[31:16] == {16{accumulator[31]}});

  clock_gate u_shadow_gate (
    .clk         (clk),
    .enable      (shadow_load),
    .reset       (reset),
    .test_enable (test_enable),
    .gated_clk   (shadow_clk)
  );

  always_ff @(posedge shadow_clk) begin
    if (reset) begin
      result <= '0;
    end else if (accumulator_fits) begin
      result <= accumulator[16:1];
    end else begin
      result <= {accumulator[31], {15{!accumulator[31]}}};
    end
  end

endmodule

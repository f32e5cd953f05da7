// Accumulator adder of a lane

(* keep_hierarchy *)
module mac_lane_adder (
  input  logic signed [31:0] accumulator,
  input  logic signed [15:0] product,
  output logic signed [31:0] sum
);

  logic [16:0] low_sum;
  logic [15:0] high_up;
  logic [15:0] high_down;
  logic        carry;
  logic        negative;

  // Add the product to the low half
  assign low_sum = {1'b0, accumulator[15:0]} + {1'b0, product};
  assign carry = low_sum[16];
  assign negative = product[15];

  // Select the high half
  // The sign-extended product adds 0 or -1 to the high half, and the carry
  // of the low half adds 0 or 1, so the high half is the accumulator's, one
  // more or one less. Both neighbours are ready before the carry.
  assign high_up = accumulator[31:16] + 16'd1;
  assign high_down = accumulator[31:16] - 16'd1;

  always_comb begin
    if (carry == negative) begin
      sum[31:16] = accumulator[31:16];
    end else if (carry) begin
      sum[31:16] = high_up;
    end else begin
      sum[31:16] = high_down;
    end
    sum[15:0] = low_sum[15:0];
  end

endmodule

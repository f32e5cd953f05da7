// Gate unit

module gate_unit #(
  parameter int LATENCY = 4
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         test_enable,
  input  logic         in_valid,
  input  logic [2:0]   in_kind,
  input  logic [127:0] in_values,
  input  logic [31:0]  in_cell,
  input  logic [63:0]  in_residual,
  input  logic [15:0]  in_tag,
  output logic         out_valid,
  output logic [2:0]   out_kind,
  output logic [15:0]  out_tag,
  output logic [63:0]  out_bytes,
  output logic [31:0]  out_cell,
  output logic [127:0] out_values
);

  localparam int STAGES = 4;

  localparam logic [2:0] KIND_LSTM = 3'd0;
  localparam logic [2:0] KIND_ENCODER = 3'd1;
  localparam logic [2:0] KIND_PROJECTION = 3'd2;
  localparam logic [2:0] KIND_MASK = 3'd3;

  // Sigmoid of a lane result, or tanh through the sigmoid of twice the value
  function automatic logic [15:0] activate(input logic [15:0] value, input logic tanh_mode);
    logic signed [15:0] doubled;
    logic signed [15:0] argument;
    logic               negative;
    logic signed [14:0] shifted;
    logic [14:0]        base;
    logic               carry;
    logic [14:0]        sigmoid;

    // Double with saturation for tanh
    doubled = (value[15] == value[14]) ? {value[14:0], 1'b0} : {value[15], {15{!value[15]}}};
    argument = tanh_mode ? doubled : value;
    negative = argument[15];

    // Select the segment of the absolute value
    if (negative ? (argument > -16'sd4096) : (argument < 16'sd4096)) begin
      shifted = argument[14:0];
      base = 15'd8192;
      carry = 1'b0;
    end else if (negative ? (argument > -16'sd9728) : (argument < 16'sd9728)) begin
      shifted = 15'(argument >>> 1);
      base = negative ? 15'd6144 : 15'd10240;
      carry = negative & argument[0];
    end else if (negative ? (argument > -16'sd20480) : (argument < 16'sd20480)) begin
      shifted = 15'(argument >>> 3);
      base = negative ? 15'd2560 : 15'd13824;
      carry = negative & (argument[2:0] != 3'd0);
    end else begin
      shifted = '0;
      base = negative ? 15'd0 : 15'd16384;
      carry = 1'b0;
    end

    // For a negative value the offset and carry give 16384 minus the segment value, so no negation is needed
    sigmoid = base + shifted + 15'(carry);

    // Scale to tanh
    activate = tanh_mode ? ({sigmoid, 1'b0} - 16'd16384) : {1'b0, sigmoid};
  endfunction

  // Stage 1 registers
  logic         valid1;
  logic [2:0]   kind1;
  logic [15:0]  tag1;
  logic [127:0] values1;
  logic [31:0]  cell1;

  // Stage 2 and 3 LSTM registers, unit A at index 0 and unit B at index 1
  logic [15:0]  forget_term2 [2];
  logic [13:0]  input_term2 [2];
  logic [14:0]  output_gate2 [2];
  logic [15:0]  cell3 [2];
  logic [15:0]  tanh_cell3 [2];
  logic [14:0]  output_gate3 [2];

  // Stage 2 and 3 registers of the other kinds and the control
  logic [127:0] values2;
  logic [127:0] values3;
  logic [2:0]   kind2;
  logic [2:0]   kind3;
  logic [15:0]  tag2;
  logic [15:0]  tag3;
  logic         valid2;
  logic         valid3;

  // Stage 4 registers
  logic         valid4;
  logic [2:0]   kind4;
  logic [15:0]  tag4;
  logic [127:0] result4;

  // Clock gates of the stage registers
  // Each stage's data registers load only with an item, which the stage
  // before marks valid; the valid bits themselves run on the free clock.
  logic stage1_clk;
  logic stage2_clk;
  logic stage3_clk;
  logic stage4_clk;

  clock_gate u_stage1_gate (
    .clk         (clk),
    .enable      (in_valid),
    .reset       (reset),
    .test_enable (test_enable),
    .gated_clk   (stage1_clk)
  );

  clock_gate u_stage2_gate (
    .clk         (clk),
    .enable      (valid1),
    .reset       (reset),
    .test_enable (test_enable),
    .gated_clk   (stage2_clk)
  );

  clock_gate u_stage3_gate (
    .clk         (clk),
    .enable      (valid2),
    .reset       (reset),
    .test_enable (test_enable),
    .gated_clk   (stage3_clk)
  );

  clock_gate u_stage4_gate (
    .clk         (clk),
    .enable      (valid3),
    .reset       (reset),
    .test_enable (test_enable),
    .gated_clk   (stage4_clk)
  );

  // Activate or narrow the inputs (stage 1)
  logic [127:0] activated;
  logic [63:0]  relu_bytes;
  logic [63:0]  residual_bytes;
  logic [127:0] values1_next;

  always_comb begin
    for (int index = 0; index < 8; index++) begin
      activated[16*index +: 16] = activate(in_values[16*index +: 16], (in_kind == KIND_LSTM) && (index % 4 == 2));
    end
  end

  always_comb begin
    for (int index = 0; index < 8; index++) begin
      logic [10:0] scaled;
      logic signed [11:0] sum;

      // Shift right by 5
      scaled = in_values[16*index + 5 +: 11];

      // Clamp negative values to zero, then narrow
      if (scaled[10]) begin
        relu_bytes[8*index +: 8] = 8'd0;
      end else if (scaled[9:7] != 3'd0) begin
        relu_bytes[8*index +: 8] = 8'd127;
      end else begin
        relu_bytes[8*index +: 8] = {1'b0, scaled[6:0]};
      end

      // Add the residual in 12 bits, then narrow
      sum = 12'(signed'(scaled)) + 12'(signed'(in_residual[8*index +: 8]));
      if (sum[11:7] == {5{sum[11]}}) begin
        residual_bytes[8*index +: 8] = sum[7:0];
      end else begin
        residual_bytes[8*index +: 8] = {sum[11], {7{!sum[11]}}};
      end
    end
  end

  always_comb begin
    case (in_kind)
      KIND_LSTM: values1_next = activated;
      KIND_MASK: values1_next = activated;
      KIND_ENCODER: values1_next = {64'd0, relu_bytes};
      KIND_PROJECTION: values1_next = {64'd0, residual_bytes};
      default: values1_next = in_values;
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      valid1 <= 1'b0;
    end else begin
      valid1 <= in_valid;
    end
  end

  always_ff @(posedge stage1_clk) begin
    if (reset) begin
      kind1 <= '0;
      tag1 <= '0;
      values1 <= '0;
      cell1 <= '0;
    end else begin
      kind1 <= in_kind;
      tag1 <= in_tag;
      values1 <= values1_next;
      cell1 <= in_cell;
    end
  end

  // Multiply the gates, shifting each product on its own (stage 2)
  logic [15:0] forget_term2_next [2];
  logic [13:0] input_term2_next [2];

  always_comb begin
    for (int unit = 0; unit < 2; unit++) begin
      logic signed [15:0] input_gate;
      logic signed [15:0] forget_gate;
      logic signed [15:0] candidate;
      logic signed [15:0] previous_cell;
      logic signed [29:0] forget_product;
      logic signed [29:0] input_product;
      input_gate = values1[64*unit +: 16];
      forget_gate = values1[64*unit + 16 +: 16];
      candidate = values1[64*unit + 32 +: 16];
      previous_cell = cell1[16*unit +: 16];
      forget_product = forget_gate * previous_cell;
      input_product = input_gate * candidate;
      forget_term2_next[unit] = 16'(forget_product >>> 14);
      input_term2_next[unit] = 14'(input_product >>> 16);
    end
  end

  always_ff @(posedge stage2_clk) begin
    for (int unit = 0; unit < 2; unit++) begin
      if (reset) begin
        forget_term2[unit] <= '0;
        input_term2[unit] <= '0;
        output_gate2[unit] <= '0;
      end else begin
        forget_term2[unit] <= forget_term2_next[unit];
        input_term2[unit] <= input_term2_next[unit];
        output_gate2[unit] <= values1[64*unit + 48 +: 15];
      end
    end
  end

  // Form the new cell value and its tanh (stage 3)
  logic [15:0] cell3_next [2];

  always_comb begin
    for (int unit = 0; unit < 2; unit++) begin
      logic signed [16:0] sum;
      sum = 17'(signed'(forget_term2[unit])) + 17'(signed'(input_term2[unit]));
      if (sum[16:15] == {2{sum[16]}}) begin
        cell3_next[unit] = sum[15:0];
      end else begin
        cell3_next[unit] = {sum[16], {15{!sum[16]}}};
      end
    end
  end

  always_ff @(posedge stage3_clk) begin
    for (int unit = 0; unit < 2; unit++) begin
      if (reset) begin
        cell3[unit] <= '0;
        tanh_cell3[unit] <= '0;
        output_gate3[unit] <= '0;
      end else begin
        cell3[unit] <= cell3_next[unit];
        tanh_cell3[unit] <= activate(cell3_next[unit], 1'b1);
        output_gate3[unit] <= output_gate2[unit];
      end
    end
  end

  // Carry the other kinds and the control alongside
  always_ff @(posedge clk) begin
    if (reset) begin
      valid2 <= 1'b0;
      valid3 <= 1'b0;
    end else begin
      valid2 <= valid1;
      valid3 <= valid2;
    end
  end

  always_ff @(posedge stage2_clk) begin
    if (reset) begin
      values2 <= '0;
      kind2 <= '0;
      tag2 <= '0;
    end else begin
      values2 <= values1;
      kind2 <= kind1;
      tag2 <= tag1;
    end
  end

  always_ff @(posedge stage3_clk) begin
    if (reset) begin
      values3 <= '0;
      kind3 <= '0;
      tag3 <= '0;
    end else begin
      values3 <= values2;
      kind3 <= kind2;
      tag3 <= tag2;
    end
  end

  // Form the hidden value and the result word (stage 4)
  logic [7:0] hidden [2];

  always_comb begin
    for (int unit = 0; unit < 2; unit++) begin
      logic signed [15:0] output_gate;
      logic signed [15:0] tanh_cell;
      logic signed [29:0] product;
      logic signed [8:0]  shifted;
      output_gate = 16'(output_gate3[unit]);
      tanh_cell = tanh_cell3[unit];
      product = output_gate * tanh_cell;
      shifted = 9'(product >>> 21);
      if (shifted[8] == shifted[7]) begin
        hidden[unit] = shifted[7:0];
      end else begin
        hidden[unit] = {shifted[8], {7{!shifted[8]}}};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      valid4 <= 1'b0;
    end else begin
      valid4 <= valid3;
    end
  end

  always_ff @(posedge stage4_clk) begin
    if (reset) begin
      kind4 <= '0;
      tag4 <= '0;
      result4 <= '0;
    end else begin
      kind4 <= kind3;
      tag4 <= tag3;
      if (kind3 == KIND_LSTM) begin
        result4 <= {32'd0, cell3[1], cell3[0], 48'd0, hidden[1], hidden[0]};
      end else begin
        result4 <= values3;
      end
    end
  end

  // Pad to the chosen latency
  logic         valid_delay [LATENCY-STAGES+1];
  logic [2:0]   kind_delay [LATENCY-STAGES+1];
  logic [15:0]  tag_delay [LATENCY-STAGES+1];
  logic [127:0] result_delay [LATENCY-STAGES+1];

  assign valid_delay[0] = valid4;
  assign kind_delay[0] = kind4;
  assign tag_delay[0] = tag4;
  assign result_delay[0] = result4;

  for (genvar stage = 1; stage <= LATENCY - STAGES; stage++) begin : g_pad
    always_ff @(posedge clk) begin
      if (reset) begin
        valid_delay[stage] <= 1'b0;
        kind_delay[stage] <= '0;
        tag_delay[stage] <= '0;
        result_delay[stage] <= '0;
      end else begin
        valid_delay[stage] <= valid_delay[stage-1];
        kind_delay[stage] <= kind_delay[stage-1];
        tag_delay[stage] <= tag_delay[stage-1];
        result_delay[stage] <= result_delay[stage-1];
      end
    end
  end

  // Drive the three result ports from one word, each kind using only its own fields
  assign out_valid = valid_delay[LATENCY-STAGES];
  assign out_kind = kind_delay[LATENCY-STAGES];
  assign out_tag = tag_delay[LATENCY-STAGES];
  assign out_values = result_delay[LATENCY-STAGES];
  assign out_bytes = result_delay[LATENCY-STAGES][63:0];
  assign out_cell = result_delay[LATENCY-STAGES][95:64];

  // Check the latency against the stages
  latency_bound: assert property (@(posedge clk) LATENCY >= STAGES);

endmodule

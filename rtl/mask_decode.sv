// Mask multiply, overlap-add and output port

module mask_decode
  import wasp_sse_pkg::*;
(
  input  logic                        clk,
  input  logic                        reset,
  input  logic                        test_enable,

  // Gate unit results
  input  logic                        result_valid,
  input  logic [2:0]                  result_kind,
  input  logic [1:0]                  result_group,
  input  logic                        result_last,
  input  logic [3:0]                  result_frame,
  input  logic [BUS_LANES-1:0][15:0]  result_values,
  input  logic [63:0]                 mask_residual,

  // Masked bytes toward the assembly register
  output logic                        mask_valid,
  output logic [1:0]                  mask_group,
  output logic                        mask_last,
  output logic [3:0]                  mask_frame,
  output logic [63:0]                 mask_bytes,

  // Decoder flow
  input  logic                        decode_issue,
  output logic                        decode_ready,
  input  logic [2:0]                  stream,
  input  logic [3:0]                  out_shift,
  input  logic                        carry_clear,
  input  logic [2:0]                  carry_clear_stream,
  output logic                        chunk_output_done,

  // Output stream
  output logic                        out_valid,
  input  logic                        out_ready,
  output logic [31:0]                 out_data,
  output logic [2:0]                  out_stream
);

  localparam int OUTPUT_ENTRIES = 2;

  logic                        mask_input;
  logic                        mask_clk;
  logic                        mask_stage_valid;
  logic [1:0]                  mask_stage_group;
  logic                        mask_stage_last;
  logic [3:0]                  mask_stage_frame;
  logic [BUS_LANES-1:0][14:0]  mask_gate;
  logic [BUS_LANES-1:0][7:0]   mask_encoder;
  logic [BUS_LANES-1:0][7:0]   mask_product;

  logic                        decode_input;
  logic [15:0]                 carry [STREAMS];
  logic                        carry_write;
  logic                        carry_clk;
  logic signed [16:0]          sum;
  logic [15:0]                 sum_saturated;
  logic                        sample_valid;
  logic                        sample_last;
  logic [15:0]                 sample;
  logic [2:0]                  sample_stream;
  logic [31:0]                 sample_word;

  logic                        stage_valid;
  logic                        stage_last;
  logic [31:0]                 stage_data;
  logic [2:0]                  stage_stream;
  logic                        pop;
  logic [1:0]                  in_flight;
  logic [1:0]                  in_flight_next;
  logic                        hold_valid_next;
  logic                        stage_valid_next;

  // Capture the mask gate values and the encoder bytes
  assign mask_input = result_valid && (result_kind == KIND_MASK);

  clock_gate u_mask_gate (
    .clk         (clk),
    .enable      (mask_input),
    .reset       (reset),
    .test_enable (test_enable),
    .gated_clk   (mask_clk)
  );

  always_ff @(posedge mask_clk) begin
    if (reset) begin
      mask_gate <= '0;
      mask_encoder <= '0;
      mask_stage_group <= '0;
      mask_stage_last <= 1'b0;
      mask_stage_frame <= '0;
    end else begin
      for (int value = 0; value < BUS_LANES; value++) begin
        mask_gate[value] <= result_values[value][14:0];
        mask_encoder[value] <= mask_residual[8 * value +: 8];
      end
      mask_stage_group <= result_group;
      mask_stage_last <= result_last;
      mask_stage_frame <= result_frame;
    end
  end

  // Multiply the mask into the encoder output
  // A gate value is at most 16384, so the shifted product always fits in
  // eight bits and needs no saturation.
  always_comb begin
    logic signed [21:0] product;
    for (int value = 0; value < BUS_LANES; value++) begin
      product = signed'({1'b0, mask_gate[value]}) * signed'(mask_encoder[value]);
      mask_product[value] = 8'(product >>> 14);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      mask_stage_valid <= 1'b0;
      mask_valid <= 1'b0;
      mask_group <= '0;
      mask_last <= 1'b0;
      mask_frame <= '0;
      mask_bytes <= '0;
    end else begin
      mask_stage_valid <= mask_input;
      mask_valid <= mask_stage_valid;
      if (mask_stage_valid) begin
        mask_group <= mask_stage_group;
        mask_last <= mask_stage_last;
        mask_frame <= mask_stage_frame;
        mask_bytes <= mask_product;
      end
    end
  end

  // Overlap-add with the stream's carry
  assign decode_input = result_valid && (result_kind == KIND_DECODER);
  assign sum = signed'({carry[stream][15], carry[stream]}) + signed'({result_values[0][15], result_values[0]});

  always_comb begin
    if (sum > 17'sd32767) begin
      sum_saturated = 16'h7FFF;
    end else if (sum < -17'sd32768) begin
      sum_saturated = 16'h8000;
    end else begin
      sum_saturated = sum[15:0];
    end
  end

  assign carry_write = decode_input || carry_clear;

  clock_gate u_carry_gate (
    .clk         (clk),
    .enable      (carry_write),
    .reset       (reset),
    .test_enable (test_enable),
    .gated_clk   (carry_clk)
  );

  always_ff @(posedge carry_clk) begin
    if (reset) begin
      carry <= '{default: '0};
    end else begin
      for (int index = 0; index < STREAMS; index++) begin
        if (carry_clear && (carry_clear_stream == 3'(index))) begin
          carry[index] <= '0;
        end else if (decode_input && (stream == 3'(index))) begin
          carry[index] <= result_values[1];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      sample_valid <= 1'b0;
      sample_last <= 1'b0;
      sample <= '0;
      sample_stream <= '0;
    end else begin
      sample_valid <= decode_input;
      sample_last <= decode_input && (result_frame == 4'(CHUNK - 1));
      if (decode_input) begin
        sample <= sum_saturated;
        sample_stream <= stream;
      end
    end
  end

  // Scale to the output word
  assign sample_word = 32'(signed'(sample)) << out_shift;

  // Hold the output sample
  // The holding register drives the port. The staging entry takes a
  // sample that arrives while the holding register waits for out_ready.
  assign pop = out_valid && out_ready;

  always_comb begin
    hold_valid_next = out_valid;
    stage_valid_next = stage_valid;
    if (pop) begin
      hold_valid_next = stage_valid || sample_valid;
      stage_valid_next = stage_valid && sample_valid;
    end else if (sample_valid) begin
      hold_valid_next = 1'b1;
      stage_valid_next = out_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
      out_data <= '0;
      out_stream <= '0;
      stage_valid <= 1'b0;
      stage_last <= 1'b0;
      stage_data <= '0;
      stage_stream <= '0;
      chunk_output_done <= 1'b0;
    end else begin
      out_valid <= hold_valid_next;
      stage_valid <= stage_valid_next;
      chunk_output_done <= 1'b0;
      if (pop && stage_valid) begin
        out_data <= stage_data;
        out_stream <= stage_stream;
        chunk_output_done <= stage_last;
      end else if (sample_valid && (pop || !out_valid)) begin
        out_data <= sample_word;
        out_stream <= sample_stream;
        chunk_output_done <= sample_last;
      end
      if (sample_valid && ((pop && stage_valid) || (!pop && out_valid))) begin
        stage_data <= sample_word;
        stage_stream <= sample_stream;
        stage_last <= sample_last;
      end
    end
  end

  // Grant credits for decoder steps
  // A decoder step may start only while its result has a place to go, so
  // results in flight and held never exceed the two entries.
  assign in_flight_next = in_flight + 2'(decode_issue) - 2'(sample_valid);

  always_ff @(posedge clk) begin
    if (reset) begin
      in_flight <= '0;
      decode_ready <= 1'b0;
    end else begin
      in_flight <= in_flight_next;
      decode_ready <= (3'(in_flight_next) + 3'(hold_valid_next) + 3'(stage_valid_next)) < 3'(OUTPUT_ENTRIES);
    end
  end

  // The staging entry never overflows
  // The check waits for a known reset, since the reset synchronizer
  // starts unknown in a four-state simulation.
  output_overflow: assert property (@(posedge clk) disable iff (reset !== 1'b0)
    !sample_valid || !stage_valid || pop);

endmodule

// SEC-DED decoder

module secded_decoder (
  input  logic        clk,
  input  logic        reset,
  input  logic        test_enable,
  input  logic        in_valid,
  input  logic [38:0] word,
  output logic        out_valid,
  output logic [31:0] data,
  output logic [6:0]  check,
  output logic        single_error,
  output logic        double_error
);

  // List the Hamming positions of the data bits, skipping powers of two
  function automatic logic [191:0] data_positions();
    int count;
    count = 0;
    data_positions = '0;
    for (int position = 3; position <= 38; position++) begin
      if ((position & (position - 1)) != 0) begin
        data_positions[6*count +: 6] = 6'(position);
        count++;
      end
    end
  endfunction

  localparam logic [191:0] POSITIONS = data_positions();

  logic [5:0]  syndrome;
  logic        overall;
  logic [31:0] corrected;
  logic        load_clk;

  // Recompute the check bits against the stored ones
  always_comb begin
    syndrome = word[37:32];
    for (int index = 0; index < 32; index++) begin
      syndrome = syndrome ^ ({6{word[index]}} & POSITIONS[6*index +: 6]);
    end
  end

  // Check the overall parity
  assign overall = ^word;

  // Flip the data bit that the syndrome names
  always_comb begin
    for (int index = 0; index < 32; index++) begin
      corrected[index] = word[index] ^ (overall & (syndrome == POSITIONS[6*index +: 6]));
    end
  end

  // Register the flags
  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
      single_error <= 1'b0;
      double_error <= 1'b0;
    end else begin
      out_valid <= in_valid;
      single_error <= in_valid & overall;
      double_error <= in_valid & !overall & (syndrome != 6'd0);
    end
  end

  // Register the corrected weight
  clock_gate u_load_gate (
    .clk         (clk),
    .enable      (in_valid),
    .reset       (reset),
    .test_enable (test_enable),
    .gated_clk   (load_clk)
  );

  always_ff @(posedge load_clk) begin
    if (reset) begin
      data <= '0;
      check <= '0;
    end else begin
      data <= corrected;
      check <= word[38:32];
    end
  end

endmodule

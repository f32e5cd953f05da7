// SEC-DED encoder

module secded_encoder (
  input  logic [31:0] data,
  input  logic [38:0] inject,
  output logic [38:0] word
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

  logic [5:0] check;
  logic       parity;

  // Form the check bits
  always_comb begin
    check = '0;
    for (int index = 0; index < 32; index++) begin
      check = check ^ ({6{data[index]}} & POSITIONS[6*index +: 6]);
    end
  end

  // Form the overall parity
  assign parity = ^{check, data};

  // Apply the injection mask
  assign word = {parity, check, data} ^ inject;

endmodule

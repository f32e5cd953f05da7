// Register next values for the netlist register proof

// Each module gives the value that a group of registers takes at the next
// clock edge, from the registers and ports that its logic reads. Inputs
// named reset_stage, rst_n and test_mode form the core reset.

// Core reset from the synchronizer's last stage
module core_reset (reset_stage, rst_n, test_mode, reset);
  input reset_stage;
  input rst_n;
  input test_mode;
  output reset;

  assign reset = test_mode ? !rst_n : !reset_stage;
endmodule

// Lane product register
module product_reference (weight, activation, reset_stage, rst_n, test_mode, product);
  input [7:0] weight;
  input [7:0] activation;
  input reset_stage;
  input rst_n;
  input test_mode;
  output [15:0] product;

  wire reset;

  core_reset u_reset (reset_stage, rst_n, test_mode, reset);
  wire signed [15:0] full = $signed(weight) * $signed(activation);

  assign product = reset ? 16'd0 : full;
endmodule

// Mask byte register, which holds while no mask value is staged
module mask_reference (gate, encoder, load, held, reset_stage, rst_n, test_mode, bytes);
  input [14:0] gate;
  input [7:0] encoder;
  input load;
  input [7:0] held;
  input reset_stage;
  input rst_n;
  input test_mode;
  output [7:0] bytes;

  wire reset;

  core_reset u_reset (reset_stage, rst_n, test_mode, reset);
  wire signed [23:0] full = $signed({1'b0, gate}) * $signed(encoder);

  assign bytes = reset ? 8'd0 : load ? full[21:14] : held;
endmodule

// Hamming (39,32) decoder registers
// Data bit i sits at the i-th code position from 3 to 38 that is not a
// power of two, check bit j (word[32 + j]) at position 2^j, and word[38]
// is the overall parity.
module decoder_reference (word, valid, reset_stage, rst_n, test_mode, data, single_error, double_error);
  input [38:0] word;
  input valid;
  input reset_stage;
  input rst_n;
  input test_mode;
  output [31:0] data;
  output single_error;
  output double_error;

  wire reset;

  core_reset u_reset (reset_stage, rst_n, test_mode, reset);
  reg [5:0] position [0:31];
  reg [5:0] syndrome;
  reg [31:0] corrected;
  integer index;
  integer next;

  always @* begin
    next = 3;
    for (index = 0; index < 32; index = index + 1) begin
      if ((next & (next - 1)) == 0)
        next = next + 1;
      position[index] = next;
      next = next + 1;
    end
    syndrome = word[37:32];
    for (index = 0; index < 32; index = index + 1)
      if (word[index])
        syndrome = syndrome ^ position[index];
    for (index = 0; index < 32; index = index + 1)
      corrected[index] = word[index] ^ (^word && syndrome == position[index]);
  end

  assign data = reset ? 32'd0 : corrected;
  assign single_error = !reset && valid && ^word;
  assign double_error = !reset && valid && !(^word) && syndrome != 6'd0;
endmodule

// Encoded weight word of the register block, with the injection masks
module encoder_reference (data, inject_data, inject_check, reset_stage, rst_n, test_mode, word);
  input [31:0] data;
  input [31:0] inject_data;
  input [6:0] inject_check;
  input reset_stage;
  input rst_n;
  input test_mode;
  output [38:0] word;

  wire reset;

  core_reset u_reset (reset_stage, rst_n, test_mode, reset);
  reg [5:0] check;
  integer index;
  integer position;

  always @* begin
    check = 6'd0;
    position = 3;
    for (index = 0; index < 32; index = index + 1) begin
      if ((position & (position - 1)) == 0)
        position = position + 1;
      if (data[index])
        check = check ^ position[5:0];
      position = position + 1;
    end
  end

  assign word = reset ? 39'd0 : {^{check, data}, check, data} ^ {inject_check, inject_data};
endmodule

// Input stream port

module stream_in (
  input  logic        clk,
  input  logic        reset,

  // Sample stream
  input  logic        in_valid,
  input  logic [31:0] in_data,
  input  logic [2:0]  in_stream,
  output logic        in_ready,

  // Core state and narrowing shift
  input  logic        core_ready,
  input  logic [4:0]  in_shift,

  // Held sample toward the framer
  output logic        sample_valid,
  output logic [2:0]  sample_stream,
  output logic [7:0]  sample_byte,
  input  logic        sample_done,
  input  logic        accept
);

  logic        ready_register;
  logic        held;
  logic        held_next;
  logic        transfer;
  logic [31:0] held_data;
  logic [2:0]  held_stream;
  logic [31:0] shifted;

  // Accept a sample into the port register
  assign transfer = in_valid && in_ready;
  assign held_next = transfer || (held && !sample_done);

  always_ff @(posedge clk) begin
    if (reset) begin
      held <= 1'b0;
      held_data <= '0;
      held_stream <= '0;
    end else begin
      held <= held_next;
      if (transfer) begin
        held_data <= in_data;
        held_stream <= in_stream;
      end
    end
  end

  // Ready for the next sample once the framer has taken this one
  always_ff @(posedge clk) begin
    if (reset) begin
      ready_register <= 1'b0;
    end else begin
      ready_register <= !held_next && accept;
    end
  end

  // Closed in every cycle in which the core reset is asserted, then until
  // the state banks are filled (core_ready)
  assign in_ready = ready_register && core_ready && !reset;

  // Narrow to eight bits
  assign shifted = signed'(held_data) >>> in_shift;

  always_comb begin
    if ((shifted[31:7] == '0) || (shifted[31:7] == '1)) begin
      sample_byte = shifted[7:0];
    end else begin
      sample_byte = shifted[31] ? 8'h80 : 8'h7F;
    end
  end

  assign sample_valid = held;
  assign sample_stream = held_stream;

endmodule

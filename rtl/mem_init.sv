// Memory initializer

module mem_init
  import wasp_sse_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  output logic        core_ready,
  output logic        state_fill_request,
  output logic [7:0]  state_fill_address,
  input  logic        fill_start,
  output logic        fill_busy,
  input  logic        weight_request,
  input  logic        weight_write,
  input  logic [2:0]  weight_bank,
  input  logic [10:0] weight_address,
  input  logic [38:0] weight_word,
  output logic [BANKS-1:0] maint_request,
  output logic        maint_write,
  output logic [10:0] maint_address,
  output logic [38:0] maint_word
);

  logic [10:0] fill_address;

  // Zero the state banks after reset, then report ready
  always_ff @(posedge clk) begin
    if (reset) begin
      state_fill_request <= 1'b0;
      state_fill_address <= '0;
      core_ready <= 1'b0;
    end else if (state_fill_request) begin
      state_fill_address <= state_fill_address + 8'd1;
      if (state_fill_address == 8'd255) begin
        state_fill_request <= 1'b0;
        core_ready <= 1'b1;
      end
    end else if (!core_ready) begin
      state_fill_request <= 1'b1;
    end
  end

  // Sweep the weight banks on command, restarting on a new command
  always_ff @(posedge clk) begin
    if (reset) begin
      fill_busy <= 1'b0;
      fill_address <= '0;
    end else if (fill_start) begin
      fill_busy <= 1'b1;
      fill_address <= '0;
    end else if (fill_busy) begin
      fill_address <= fill_address + 11'd1;
      if (fill_address == 11'd2047) begin
        fill_busy <= 1'b0;
      end
    end
  end

  // Route the fill or the register access to the banks
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      maint_request[bank] = fill_busy | (weight_request & (weight_bank == 3'(bank)));
    end
  end

  assign maint_write = fill_busy | weight_write;
  assign maint_address = fill_busy ? fill_address : weight_address;
  assign maint_word = fill_busy ? 39'd0 : weight_word;

endmodule

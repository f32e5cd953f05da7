// Scan shift test

`timescale 1ns/1ps

// Take the product from its define, as the design does
`ifdef WASP_SSE16
`define WASP_SSE_TOP wasp_sse16
`else
`define WASP_SSE_TOP wasp_sse
`endif

module scan_shift_tb;

  `include "scan_chains.svh"

  localparam real PERIOD_NS = 10.0;
  localparam int PATTERN_LENGTH = 160;
  localparam int REPORTED_MISMATCHES = 4;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b1;
  logic presetn = 1'b1;
  logic in_valid = 1'b0;
  logic [31:0] in_data = '0;
  logic [2:0] in_stream = '0;
  logic out_ready = 1'b0;
  logic psel = 1'b0;
  logic penable = 1'b0;
  logic pwrite = 1'b0;
  logic [11:0] paddr = '0;
  logic [31:0] pwdata = '0;
  logic test_mode = 1'b1;
  logic scan_en = 1'b1;
  logic [15:0] scan_in = '0;

  wire in_ready;
  wire out_valid;
  wire [31:0] out_data;
  wire [2:0] out_stream;
  wire [31:0] prdata;
  wire pready;
  wire pslverr;
  wire irq;
  wire [15:0] scan_out;

  bit stream [CHAIN_COUNT][];
  int compared [CHAIN_COUNT];
  int mismatches [CHAIN_COUNT];
  int shift_cycles;

  // Clocks at 100 MHz
  // pclk rises a quarter period after clk, so that the two domains never
  // share an edge.
  always #(PERIOD_NS / 2) clk = ~clk;

  initial begin
    #(PERIOD_NS / 4);
    forever #(PERIOD_NS / 2) pclk = ~pclk;
  end

  `WASP_SSE_TOP dut (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_data(in_data),
    .in_stream(in_stream),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_data(out_data),
    .out_stream(out_stream),
    .pclk(pclk),
    .presetn(presetn),
    .psel(psel),
    .penable(penable),
    .pwrite(pwrite),
    .paddr(paddr),
    .pwdata(pwdata),
    .prdata(prdata),
    .pready(pready),
    .pslverr(pslverr),
    .irq(irq),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Pattern bit of a chain
  // Each chain carries its own walking one and zero and its own random
  // bits, so that two chains that trade places are seen.
  function automatic bit pattern_bit(int chain, int index, ref bit [15:0] lfsr);
    int step;
    step = index % PATTERN_LENGTH;
    if (step < 32) begin
      return (step % 16) == chain;
    end
    if (step < 64) begin
      return (step % 16) != chain;
    end
    if (step < 96) begin
      return step % 2 == 1;
    end
    if (step < 128) begin
      return (step / 2) % 2 == 1;
    end
    lfsr = {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
    return lfsr[0];
  endfunction

  // Fill each chain's input stream
  task automatic make_streams();
    int longest;
    bit [15:0] lfsr;
    longest = 0;
    foreach (CHAIN_LENGTH[chain]) begin
      if (CHAIN_LENGTH[chain] > longest) begin
        longest = CHAIN_LENGTH[chain];
      end
    end
    shift_cycles = longest + PATTERN_LENGTH;
    foreach (stream[chain]) begin
      lfsr = 16'hace1 ^ 16'(chain * 16'h1f3);
      stream[chain] = new[shift_cycles];
      for (int index = 0; index < shift_cycles; index++) begin
        stream[chain][index] = pattern_bit(chain, index, lfsr);
      end
    end
  endtask

  // Compare each chain's output with the bit shifted in its length ago
  task automatic compare_outputs(int cycle);
    int shifted;
    bit expected;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      shifted = cycle - CHAIN_LENGTH[chain];
      if (shifted < 0) begin
        continue;
      end
      expected = stream[chain][shifted] ^ CHAIN_INVERTS[chain];
      compared[chain]++;
      if (scan_out[chain] !== expected) begin
        mismatches[chain]++;
        if (mismatches[chain] <= REPORTED_MISMATCHES) begin
          $display("scan shift: chain %0d cycle %0d bit %0d: scan_out %b, expected %b", chain, cycle, shifted, scan_out[chain], expected);
        end
      end
    end
  endtask

  initial begin
    int failed;
    make_streams();
    $display("scan shift: %0d chains, %0d shift cycles at %0.1f ns, test_mode and scan_en high", CHAIN_COUNT, shift_cycles, PERIOD_NS);
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      $display("scan shift: chain %0d, %0d flops, %s", chain, CHAIN_LENGTH[chain], CHAIN_INVERTS[chain] ? "inverting" : "not inverting");
    end

    // Shift on the falling edge of clk, comparing first
    for (int cycle = 0; cycle <= shift_cycles; cycle++) begin
      @(negedge clk);
      compare_outputs(cycle);
      if (cycle < shift_cycles) begin
        for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
          scan_in[chain] = stream[chain][cycle];
        end
      end
      if (cycle % 200 == 0 && cycle > 0) begin
        $display("scan shift: %0d of %0d cycles, %0.0f ns", cycle, shift_cycles, $realtime);
      end
    end

    // Results by chain
    failed = 0;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      $display("scan shift: chain %0d, %0d bits compared, %0d mismatches", chain, compared[chain], mismatches[chain]);
      if (mismatches[chain] > 0 || compared[chain] < PATTERN_LENGTH) begin
        failed++;
      end
    end
    if (failed > 0) begin
      $display("SCAN SHIFT FAIL: %0d of %0d chains", failed, CHAIN_COUNT);
      $fatal(1, "scan shift failed");
    end
    $display("SCAN SHIFT PASS: %0d chains", CHAIN_COUNT);
    $finish;
  end

endmodule

// Four-state reset check

`timescale 1ns/1ps

// Take the product from its define, as the design does
`ifdef WASP_SSE16
`define WASP_SSE_TOP wasp_sse16
`else
`define WASP_SSE_TOP wasp_sse
`endif

module reset_check_tb;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic in_valid = 1'b0;
  logic [31:0] in_data = '0;
  logic [2:0] in_stream = '0;
  logic out_ready = 1'b1;
  logic psel = 1'b0;
  logic penable = 1'b0;
  logic pwrite = 1'b0;
  logic [11:0] paddr = '0;
  logic [31:0] pwdata = '0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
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

  int errors = 0;

  always #0.5 clk = ~clk;
  always #5.0 pclk = ~pclk;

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

  // Check every control output for X or Z
  task automatic check_controls(input string phase);
    if ($isunknown({in_ready, out_valid, pready, pslverr, irq})) begin
      $display("reset check: %s: unknown control output in_ready=%b out_valid=%b pready=%b pslverr=%b irq=%b",
               phase, in_ready, out_valid, pready, pslverr, irq);
      errors++;
    end
  endtask

  initial begin
    $display("reset check: both resets low for 8 pclk cycles");
    repeat (8) @(posedge pclk);
    check_controls("during reset");
    if (in_ready !== 1'b0) begin
      $display("reset check: in_ready is %b during reset", in_ready);
      errors++;
    end

    $display("reset check: release both resets");
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge pclk);
    presetn = 1'b1;

    // Sample the controls on every clk edge until the core is ready
    for (int cycle = 0; cycle < 400; cycle++) begin
      @(negedge clk);
      check_controls("after release");
    end
    if (in_ready !== 1'b1) begin
      $display("reset check: in_ready is %b 400 cycles after release", in_ready);
      errors++;
    end

    if (errors == 0) begin
      $display("reset check: PASS");
    end else begin
      $error("reset check: FAIL with %0d errors", errors);
    end
    $finish;
  end

endmodule

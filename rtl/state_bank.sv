// State bank

module state_bank (
  input  logic         clk,
  input  logic         reset,
  input  logic         test_enable,
  input  logic         request,
  input  logic         write,
  input  logic [7:0]   address,
  input  logic [255:0] write_word,
  output logic [255:0] read_word,
  output logic         read_valid
);

  logic         chip_enable;
  logic         write_enable;
  logic [7:0]   macro_address;
  logic [255:0] macro_write_word;
  logic         write_load;
  logic         write_clk;
  logic [255:0] macro_word;
  logic         read_pending;
  logic         capture_clk;

  // Register the request at the macro pins
  always_ff @(posedge clk) begin
    if (reset) begin
      chip_enable <= 1'b0;
      write_enable <= 1'b0;
      macro_address <= '0;
    end else begin
      chip_enable <= request;
      write_enable <= request & write;
      macro_address <= address;
    end
  end

  // Register the write data
  assign write_load = request & write;

  clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_load),
    .reset       (reset),
    .test_enable (test_enable),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    if (reset) begin
      macro_write_word <= '0;
    end else begin
      macro_write_word <= write_word;
    end
  end

  // Macro
  fakeram7_256x256 u_ram (
    .clk     (clk),
    .ce_in   (chip_enable),
    .we_in   (write_enable),
    .addr_in (macro_address),
    .wd_in   (macro_write_word),
    .rd_out  (macro_word)
  );

  // Follow the read through the macro
  always_ff @(posedge clk) begin
    if (reset) begin
      read_pending <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      read_pending <= chip_enable & !write_enable;
      read_valid <= read_pending;
    end
  end

  // Capture the read data at the macro pins
  clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (read_pending),
    .reset       (reset),
    .test_enable (test_enable),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    if (reset) begin
      read_word <= '0;
    end else begin
      read_word <= macro_word;
    end
  end

endmodule

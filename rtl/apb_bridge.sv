// APB clock-domain bridge

module apb_bridge (
  input  logic        pclk,
  input  logic        pclk_apb_reset,
  input  logic        pclk_core_reset,
  input  logic        clk,
  input  logic        clk_core_reset,
  input  logic        clk_apb_reset,
  input  logic        test_enable,
  input  logic        start,
  input  logic [9:0]  start_address,
  input  logic        start_write,
  input  logic [31:0] start_write_data,
  output logic        pending,
  output logic        complete,
  output logic [31:0] complete_read_data,
  output logic        complete_error,
  output logic        core_ready_pclk,
  output logic        irq,
  output logic        request,
  output logic [9:0]  address,
  output logic        write,
  output logic [31:0] write_data,
  input  logic        done,
  input  logic [31:0] read_data,
  input  logic        error,
  input  logic        core_ready,
  input  logic        irq_level
);

  // Reset both ends of the handshake by either reset
  logic pclk_reset;
  logic clk_reset;

  assign pclk_reset = pclk_apb_reset | pclk_core_reset;
  assign clk_reset = clk_core_reset | clk_apb_reset;

  logic        request_toggle;
  logic [9:0]  held_address;
  logic        held_write;
  logic [31:0] held_write_data;
  logic        held_clk;
  logic        acknowledge_pclk;
  logic        request_clk;
  logic        request_seen;
  logic        request_pulse;
  logic        arrival;
  logic        capture_clk;
  logic        acknowledge_toggle;
  logic [31:0] held_read_data;
  logic        held_error;
  logic        response_clk;

  // Toggle the request and hold it open until the acknowledge returns
  always_ff @(posedge pclk) begin
    if (pclk_reset) begin
      request_toggle <= 1'b0;
      pending <= 1'b0;
    end else begin
      request_toggle <= request_toggle ^ start;
      pending <= start | (pending & !complete);
    end
  end

  // Hold the address and data while the request is open
  clock_gate u_held_gate (
    .clk         (pclk),
    .enable      (start),
    .reset       (pclk_reset),
    .test_enable (test_enable),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    if (pclk_reset) begin
      held_address <= '0;
      held_write <= 1'b0;
      held_write_data <= '0;
    end else begin
      held_address <= start_address;
      held_write <= start_write;
      held_write_data <= start_write_data;
    end
  end

  // Bring the acknowledge into pclk
  sync_2ff u_acknowledge_sync (
    .clk   (pclk),
    .reset (pclk_reset),
    .d     (acknowledge_toggle),
    .q     (acknowledge_pclk)
  );

  // Complete when the acknowledge matches the request
  assign complete = pending & (acknowledge_pclk == request_toggle);
  assign complete_read_data = held_read_data;
  assign complete_error = held_error;

  // Bring the request into clk
  sync_2ff u_request_sync (
    .clk   (clk),
    .reset (clk_reset),
    .d     (request_toggle),
    .q     (request_clk)
  );

  // Detect a new request
  always_ff @(posedge clk) begin
    if (clk_reset) begin
      request_seen <= 1'b0;
      request_pulse <= 1'b0;
    end else begin
      request_seen <= request_clk;
      request_pulse <= arrival;
    end
  end

  // Pass no request on from the first cycle of a reset
  assign request = request_pulse & !clk_reset;

  assign arrival = request_clk ^ request_seen;

  // Capture the held address and data when the request arrives
  clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (arrival),
    .reset       (clk_reset),
    .test_enable (test_enable),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    if (clk_reset) begin
      address <= '0;
      write <= 1'b0;
      write_data <= '0;
    end else begin
      address <= held_address;
      write <= held_write;
      write_data <= held_write_data;
    end
  end

  // Hold the response and toggle the acknowledge
  always_ff @(posedge clk) begin
    if (clk_reset) begin
      acknowledge_toggle <= 1'b0;
    end else begin
      acknowledge_toggle <= acknowledge_toggle ^ done;
    end
  end

  // Reset the error to 1, so that an acknowledge cut off by a reset of this end fails the access
  clock_gate u_response_gate (
    .clk         (clk),
    .enable      (done),
    .reset       (clk_reset),
    .test_enable (test_enable),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    if (clk_reset) begin
      held_read_data <= '0;
      held_error <= 1'b1;
    end else begin
      held_read_data <= read_data;
      held_error <= error;
    end
  end

  // Bring the ready and interrupt levels into pclk
  sync_2ff u_ready_sync (
    .clk   (pclk),
    .reset (pclk_core_reset),
    .d     (core_ready),
    .q     (core_ready_pclk)
  );

  sync_2ff u_irq_sync (
    .clk   (pclk),
    .reset (pclk_reset),
    .d     (irq_level),
    .q     (irq)
  );

  // The core end takes one request at a time and answers each once
  single_request: assert property (@(posedge clk) disable iff (clk_reset !== 1'b0) !(arrival && (request_seen ^ acknowledge_toggle)));
  single_answer: assert property (@(posedge clk) disable iff (clk_reset !== 1'b0) !(done && !(request_seen ^ acknowledge_toggle)));

endmodule

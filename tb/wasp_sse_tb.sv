// Wasp-SSE top-level testbench

// Take the product from its define, as the design does
`ifdef WASP_SSE16
`define WASP_SSE_TOP wasp_sse16
`else
`define WASP_SSE_TOP wasp_sse
`endif

module wasp_sse_tb;

  // Register offsets
  localparam logic [11:0] ID_ADDRESS           = 12'h000;
  localparam logic [11:0] CTRL_ADDRESS         = 12'h004;
  localparam logic [11:0] STATUS_ADDRESS       = 12'h008;
  localparam logic [11:0] SHIFT_ADDRESS        = 12'h00C;
  localparam logic [11:0] WADDR_ADDRESS        = 12'h010;
  localparam logic [11:0] WDATA_ADDRESS        = 12'h014;
  localparam logic [11:0] WCHECK_ADDRESS       = 12'h018;
  localparam logic [11:0] INJECT_DATA_ADDRESS  = 12'h01C;
  localparam logic [11:0] INJECT_CHECK_ADDRESS = 12'h020;
  localparam logic [11:0] ECC_COUNT_ADDRESS    = 12'h024;
  localparam logic [11:0] IRQ_ENABLE_ADDRESS   = 12'h028;
  localparam logic [11:0] CLEAR_ADDRESS        = 12'h02C;
  localparam logic [11:0] CHUNKS_ADDRESS       = 12'h030;

  // Field masks
  localparam logic [31:0] CTRL_MASK         = 32'h0000_0003;
  localparam logic [31:0] STATUS_MASK       = 32'h0000_000F;
  localparam logic [31:0] SHIFT_MASK        = 32'h0000_0F1F;
  localparam logic [31:0] WADDR_MASK        = 32'h0007_07FF;
  localparam logic [31:0] WCHECK_MASK       = 32'h0000_037F;
  localparam logic [31:0] INJECT_CHECK_MASK = 32'h0000_007F;
  localparam logic [31:0] FULL_MASK         = 32'hFFFF_FFFF;

  // Product sizes and the reference model's cases for them
  // The sizes follow the product define and not the RTL package, because
  // the same bench also runs on netlists, which hold no package. The two
  // bases come from the weight map: the mask layer, and the last layer that
  // reads words 0 to 1365.
`ifdef WASP_SSE16
  localparam int    LANES        = 16;
  localparam int    FRAME_PASSES = 1481;
  localparam string CASE_FOLDER  = "tests/cases/lanes16/";
  localparam int    MASK_BASE    = 1382;
  localparam int    CROSSING_BASE = 1348;
`else
  localparam int    LANES        = 24;
  localparam int    FRAME_PASSES = 1769;
  localparam string CASE_FOLDER  = "tests/cases/";
  localparam int    MASK_BASE    = 1670;
  localparam int    CROSSING_BASE = 1294;
`endif
  localparam int    BANKS        = LANES / 4;
  localparam int    LAST_BANK    = BANKS - 1;

  // Figures of the interface and the specification
  localparam logic [31:0] ID_VALUE     = 32'h5753_5345;
  localparam int          CHUNK        = 16;
  localparam int          STREAMS      = 8;
  localparam int          BANK_WORDS   = 2048;
  localparam int          FRAME_BUDGET = 2048;
  localparam int          STATE_FILL   = 256;
  localparam int          READY_CYCLES = 300;
  localparam int          WEIGHT_FILL  = 2048;

  // Tags of the input events
  localparam logic [3:0] RUN_TAG   = 4'hC;
  localparam logic [3:0] DRAIN_TAG = 4'hD;
  localparam logic [3:0] CLEAR_TAG = 4'hE;

  // Limits of the bench
  localparam int MAX_WEIGHTS    = 16384;
  localparam int MAX_LINES      = 8192;
  localparam int APB_WAIT_LIMIT = 40;
  localparam int POLL_LIMIT     = 4000;
  localparam int OUTPUT_TIMEOUT = 150000;
  localparam int PRINT_LIMIT    = 40;

  // Runs
  localparam int RUN_WORKLOAD          = 0;
  localparam int RUN_WEIGHTS           = 1;
  localparam int RUN_BACKPRESSURE      = 2;
  localparam int RUN_CLEAR             = 3;
  localparam int RUN_SATURATE          = 4;
  localparam int RUN_STOP              = 5;
  localparam int RUN_RESET_CORE        = 6;
  localparam int RUN_RESET_APB         = 7;
  localparam int RUN_RESET_IN_TRANSFER = 8;

  // Run options
  string       test_name = "workload";
  int          selected = -1;
  int unsigned seed = 1;
  real         clk_period = 1.0;
  real         pclk_period = 10.0;
  real         pclk_offset = 0.3;
  int          errors = 0;

  // Ports
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        in_valid = 1'b0;
  logic        in_ready;
  logic [31:0] in_data = '0;
  logic [2:0]  in_stream = '0;
  logic        out_valid;
  logic        out_ready = 1'b0;
  logic [31:0] out_data;
  logic [2:0]  out_stream;
  logic        pclk = 1'b0;
  logic        presetn = 1'b0;
  logic        psel = 1'b0;
  logic        penable = 1'b0;
  logic        pwrite = 1'b0;
  logic [11:0] paddr = '0;
  logic [31:0] pwdata = '0;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;
  logic        irq;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  `WASP_SSE_TOP dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_valid   (in_valid),
    .in_ready   (in_ready),
    .in_data    (in_data),
    .in_stream  (in_stream),
    .out_valid  (out_valid),
    .out_ready  (out_ready),
    .out_data   (out_data),
    .out_stream (out_stream),
    .pclk       (pclk),
    .presetn    (presetn),
    .psel       (psel),
    .penable    (penable),
    .pwrite     (pwrite),
    .paddr      (paddr),
    .pwdata     (pwdata),
    .prdata     (prdata),
    .pready     (pready),
    .pslverr    (pslverr),
    .irq        (irq),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // Reporting
  longint cycle = 0;

  function automatic void fail(input string message);
    errors++;
    if (errors <= PRINT_LIMIT) $display("ERROR at cycle %0d: %s", cycle, message);
  endfunction

  function automatic void progress(input string message);
    $display("[cycle %0d] %s", cycle, message);
  endfunction

  task automatic finish_run();
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  endtask

  // Reset windows seen from each clock
  int     core_low_cycles = 0;
  int     core_high_cycles = 0;
  bit     core_reset_acted = 1'b0;
  int     apb_low_cycles = 0;
  int     apb_high_cycles = 0;
  bit     apb_reset_acted = 1'b0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n) begin
      core_low_cycles <= 0;
      if (core_high_cycles < 1000000) core_high_cycles <= core_high_cycles + 1;
    end
    else begin
      core_high_cycles <= 0;
      core_low_cycles <= core_low_cycles + 1;
      if (core_low_cycles >= 2) core_reset_acted <= 1'b1;
    end
  end

  always @(posedge pclk) begin
    if (presetn) begin
      apb_low_cycles <= 0;
      if (apb_high_cycles < 1000000) apb_high_cycles <= apb_high_cycles + 1;
    end
    else begin
      apb_high_cycles <= 0;
      apb_low_cycles <= apb_low_cycles + 1;
      if (apb_low_cycles >= 2) apb_reset_acted <= 1'b1;
    end
  end

  // A reset surely acts from the third edge after its pin falls until two edges after it rises
  function automatic bit core_in_reset();
    return (!rst_n && core_low_cycles >= 3) || (rst_n && core_high_cycles < 2);
  endfunction

  function automatic bit core_filling();
    return rst_n && core_high_cycles < STATE_FILL;
  endfunction

  function automatic bit apb_in_reset();
    return (!presetn && apb_low_cycles >= 3) || (presetn && apb_high_cycles < 2);
  endfunction

  // Inputs change a quarter period after the rising edge, and outputs are sampled at the falling edge
  task automatic clk_drive_point();
    @(posedge clk);
    #(clk_period * 0.25ns);
  endtask

  task automatic pclk_drive_point();
    @(posedge pclk);
    #(pclk_period * 0.25ns);
  endtask

  task automatic wait_cycles(input int count);
    #(count * clk_period * 1ns);
  endtask

  // Case files

  logic [47:0] weight_file [MAX_WEIGHTS];
  logic [35:0] input_file [MAX_LINES];
  logic [35:0] expected_file [MAX_LINES];
  logic [31:0] config_file [2];

  string      case_name = "";
  int         weight_count = 0;
  int         input_count = 0;
  int         expected_count = 0;
  logic [4:0] case_in_shift = '0;
  logic [3:0] case_out_shift = '0;
  logic [7:0] case_streams = '0;

  function automatic logic [31:0] case_shift();
    return (32'(case_out_shift) << 8) | 32'(case_in_shift);
  endfunction

  // Read one case written by the reference model
  task automatic read_case(input string name);
    string directory;
    directory = {CASE_FOLDER, name, "/"};
    case_name = name;
    for (int index = 0; index < MAX_WEIGHTS; index++) weight_file[index] = '1;
    for (int index = 0; index < MAX_LINES; index++) begin
      input_file[index] = '1;
      expected_file[index] = '1;
    end
    config_file[0] = '1;
    config_file[1] = '1;
    $readmemh({directory, "weights.hex"}, weight_file);
    $readmemh({directory, "input.hex"}, input_file);
    $readmemh({directory, "expected.hex"}, expected_file);
    $readmemh({directory, "config.hex"}, config_file);

    // Find the end markers
    weight_count = -1;
    for (int index = 0; index < MAX_WEIGHTS && weight_count < 0; index++) begin
      if (weight_file[index] == 48'hF000_0000_0000) weight_count = index;
    end
    input_count = -1;
    for (int index = 0; index < MAX_LINES && input_count < 0; index++) begin
      if (input_file[index] == 36'hF_0000_0000) input_count = index;
    end
    expected_count = -1;
    for (int index = 0; index < MAX_LINES && expected_count < 0; index++) begin
      if (expected_file[index] == 36'hF_0000_0000) expected_count = index;
    end
    if (weight_count < 0 || input_count < 0 || expected_count < 0 || config_file[0] > 31 || config_file[1] > 15) begin
      fail($sformatf("case %s is missing, unterminated or out of range", name));
      weight_count = weight_count < 0 ? 0 : weight_count;
      input_count = input_count < 0 ? 0 : input_count;
      expected_count = expected_count < 0 ? 0 : expected_count;
    end

    // Check the fields
    case_in_shift = config_file[0][4:0];
    case_out_shift = config_file[1][3:0];
    case_streams = '0;
    for (int index = 0; index < weight_count; index++) begin
      if (int'(weight_file[index][47:44]) >= BANKS || int'(weight_file[index][43:32]) >= BANK_WORDS)
        fail($sformatf("case %s weight line %0d is out of range", name, index));
    end
    for (int index = 0; index < input_count; index++) begin
      if (input_file[index][35:32] <= 4'd7) case_streams[input_file[index][34:32]] = 1'b1;
      else if (input_file[index][35:32] < RUN_TAG)
        fail($sformatf("case %s input line %0d has tag %0h", name, index, input_file[index][35:32]));
    end
    for (int index = 0; index < expected_count; index++) begin
      if (expected_file[index][35:32] > 4'd7)
        fail($sformatf("case %s expected line %0d has stream %0h", name, index, expected_file[index][35:32]));
    end
    progress($sformatf("case %s has %0d weight words, %0d input lines, %0d outputs, IN_SHIFT %0d, OUT_SHIFT %0d",
                       name, weight_count, input_count, expected_count, case_in_shift, case_out_shift));
  endtask

  // Output checking and input accounting

  logic [31:0] expected_queue [STREAMS][$];
  int          expected_total = 0;
  int          received [STREAMS];
  int          output_total = 0;
  int          chunks_completed = 0;
  longint      chunk_cycles [$];
  bit [7:0]    count_only = '0;
  int          counted [STREAMS];
  int          staged [STREAMS];
  int          accepted_total = 0;
  int          input_chunks = 0;
  int          chunk_order [$];
  bit          order_check = 1'b0;

  // Load the case's expected outputs and clear the counters
  function automatic void arm_expected();
    expected_total = 0;
    for (int stream = 0; stream < STREAMS; stream++) begin
      expected_queue[stream].delete();
      received[stream] = 0;
      counted[stream] = 0;
      staged[stream] = 0;
    end
    for (int index = 0; index < expected_count; index++) begin
      expected_queue[expected_file[index][34:32]].push_back(expected_file[index][31:0]);
      expected_total++;
    end

    // Note the stream of each chunk in the order of the output stream
    chunk_order.delete();
    for (int index = 0; index < expected_count; index += CHUNK)
      chunk_order.push_back(int'(expected_file[index][34:32]));
    order_check = 1'b1;
    output_total = 0;
    chunks_completed = 0;
    chunk_cycles.delete();
    count_only = '0;
    accepted_total = 0;
    input_chunks = 0;
  endfunction

  // Compare one output sample with the model
  function automatic void record_output(input logic [2:0] stream, input logic [31:0] data);
    int index;
    if (count_only[stream]) begin
      counted[stream]++;
      if (counted[stream] % CHUNK == 0) progress($sformatf("unchecked chunk of stream %0d done", stream));
      return;
    end
    index = received[stream];

    // Chunks come out in the order in which they completed at the input
    if (order_check && index % CHUNK == 0) begin
      if (chunk_order.size() == 0) fail($sformatf("chunk of stream %0d beyond the model's chunks", stream));
      else if (chunk_order[0] != int'(stream))
        fail($sformatf("chunk of stream %0d comes out where the model gives stream %0d", stream, chunk_order[0]));
      if (chunk_order.size() != 0) void'(chunk_order.pop_front());
    end
    if (index >= expected_queue[stream].size())
      fail($sformatf("extra output %0d of stream %0d: 0x%08h", index, stream, data));
    else if (data !== expected_queue[stream][index])
      fail($sformatf("stream %0d output %0d is 0x%08h, model gives 0x%08h", stream, index, data,
                     expected_queue[stream][index]));
    received[stream]++;
    output_total++;
    if (received[stream] % CHUNK == 0) begin
      chunks_completed++;
      chunk_cycles.push_back(cycle);
      progress($sformatf("chunk %0d done, stream %0d, %0d of %0d outputs", chunks_completed, stream,
                         output_total, expected_total));
    end
  endfunction

  // Count one accepted input sample
  function automatic void record_input(input logic [2:0] stream);
    accepted_total++;
    staged[stream]++;
    if (staged[stream] % CHUNK == 0) input_chunks++;
  endfunction

  // Port monitors

  bit          hold_pending = 1'b0;
  logic [31:0] held_data = '0;
  logic [2:0]  held_stream = '0;
  bit          offer_stalled = 1'b0;
  bit          input_taken = 1'b0;
  bit          end_hold_armed = 1'b0;

  // Modes of out_ready, 0 always ready, 1 random, 2 held low
  int          out_ready_mode = 0;
  int          out_ready_percent = 60;

  always @(negedge clk) begin
    if (core_reset_acted) begin
      // Record the transfers of the coming edge
      if (in_valid && in_ready) record_input(in_stream);
      if (out_valid && out_ready) begin
        record_output(out_stream, out_data);

        // Stop taking outputs two samples before the end of a chunk
        if (end_hold_armed && (received[out_stream] + counted[out_stream]) % CHUNK == CHUNK - 2) begin
          out_ready_mode = 2;
          end_hold_armed = 1'b0;
        end
      end

      // No unknown control output
      assert (!$isunknown(in_ready) && !$isunknown(out_valid))
        else fail("in_ready or out_valid is unknown");
      if (out_valid) begin
        assert (!$isunknown({out_data, out_stream}))
          else fail("out_data or out_stream is unknown with out_valid");
      end

      // Closed stream ports during a core reset and the state-bank fill
      if (core_in_reset() || core_filling()) begin
        assert (!in_ready) else fail("in_ready is high during a core reset or the state-bank fill");
        assert (!out_valid) else fail("out_valid is high during a core reset or the state-bank fill");
      end

      // An offered output holds until it is taken
      if (hold_pending && rst_n && core_high_cycles > 4) begin
        assert (out_valid && out_data == held_data && out_stream == held_stream)
          else fail($sformatf("output changed before its transfer, stream %0d data 0x%08h, now %0b %0d 0x%08h",
                              held_stream, held_data, out_valid, out_stream, out_data));
      end
      hold_pending = out_valid && !out_ready && rst_n;
      held_data = out_data;
      held_stream = out_stream;

      // No input taken at the edge at which a core reset withdraws an offered output
      if (offer_stalled && !out_valid && input_taken)
        fail("input sample taken at the edge at which the core reset withdraws the offered output");
      offer_stalled = out_valid && !out_ready;
      input_taken = in_valid && in_ready;
    end
  end

  always @(negedge pclk) begin
    if (apb_reset_acted) begin
      assert (!$isunknown(pready) && !$isunknown(irq)) else fail("pready or irq is unknown");
      if (psel && penable && pready) begin
        assert (!$isunknown(pslverr)) else fail("pslverr is unknown with pready");
        if (!pwrite) begin
          assert (!$isunknown(prdata)) else fail("prdata is unknown with pready");
        end
      end

      // A quiet APB slave while presetn is in effect
      if (apb_in_reset()) begin
        assert (!pready) else fail("pready is high while presetn is in effect");
        assert (!irq) else fail("irq is high while presetn is in effect");
      end
    end
  end

  // APB master

  typedef struct packed {
    logic        done;
    logic        error;
    logic [31:0] data;
    logic [15:0] waits;
    logic [63:0] setup_cycle;
  } apb_result_t;

  realtime     apb_free_time = -1.0;
  int          apb_setups = 0;
  int          apb_max_waits = 0;

  // Request to the bus process
  bit          request_pending = 1'b0;
  bit          request_write = 1'b0;
  bit          request_poll = 1'b0;
  bit          request_checked = 1'b0;
  bit          request_error = 1'b0;
  logic [11:0] request_address = '0;
  logic [31:0] request_data = '0;
  logic [31:0] request_mask = '0;
  logic [31:0] request_expected = '0;
  string       request_what = "";
  int          requests_issued = 0;
  int          requests_done = 0;
  apb_result_t response = '0;

  // Run APB3 transfers one at a time, dropping one when presetn falls as a master in reset would
  initial begin
    apb_result_t result;
    int          polls;
    forever begin
      while (!request_pending) @(request_pending);
      polls = 0;
      do begin
        result = '0;

        // Drive the setup phase, straight after the previous transfer where possible
        if ($realtime != apb_free_time) pclk_drive_point();
        psel = 1'b1;
        penable = 1'b0;
        pwrite = request_write;
        paddr = request_address;
        pwdata = request_write ? request_data : $urandom();
        result.setup_cycle = cycle;
        apb_setups++;

        // Drive the access phase
        pclk_drive_point();
        penable = 1'b1;

        // Wait for pready
        forever begin
          @(negedge pclk);
          if (!presetn) break;
          if (pready) begin
            result.done = 1'b1;
            result.error = pslverr;
            result.data = prdata;
            break;
          end
          result.waits++;
          if (int'(result.waits) >= APB_WAIT_LIMIT) break;
        end
        if (result.done && !result.error && int'(result.waits) > apb_max_waits) apb_max_waits = int'(result.waits);

        // Leave the bus idle after the completing edge
        pclk_drive_point();
        psel = 1'b0;
        penable = 1'b0;
        apb_free_time = $realtime;
        polls++;
      end while (request_poll && result.done && !result.error && polls < POLL_LIMIT
                 && (result.data & request_mask) != (request_expected & request_mask));

      // Check the response
      if (request_checked) begin
        if (!result.done)
          fail($sformatf("%s: access to 0x%03h got no pready", request_what, request_address));
        else if (result.error != request_error)
          fail($sformatf("%s: access to 0x%03h gave pslverr %0b", request_what, request_address, result.error));
        else if (!result.error && (result.data & request_mask) != (request_expected & request_mask))
          fail($sformatf("%s: 0x%03h reads 0x%08h, expected 0x%08h under 0x%08h", request_what, request_address,
                         result.data, request_expected, request_mask));
      end
      response = result;
      request_pending = 1'b0;
      requests_done++;
    end
  end

  // Hand one access to the bus process and wait for it
  task automatic bus_request(input bit write, input bit poll, input bit checked, input bit error,
                             input logic [11:0] address, input logic [31:0] data, input logic [31:0] mask,
                             input logic [31:0] expected, input string what);
    int ticket;
    while (request_pending) @(request_pending);
    request_write = write;
    request_poll = poll;
    request_checked = checked;
    request_error = error;
    request_address = address;
    request_data = data;
    request_mask = mask;
    request_expected = expected;
    request_what = what;
    request_pending = 1'b1;
    requests_issued++;
    ticket = requests_issued;
    while (requests_done < ticket) @(requests_done);
  endtask

  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              output apb_result_t result);
    bus_request(write, 1'b0, 1'b0, 1'b0, address, data, '0, '0, "");
    result = response;
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data, input bit error = 1'b0);
    bus_request(1'b1, 1'b0, 1'b1, error, address, data, '0, '0, "write");
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data, input bit error = 1'b0);
    bus_request(1'b0, 1'b0, 1'b1, error, address, '0, '0, '0, "read");
    data = response.data;
  endtask

  task automatic reg_expect(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] expected,
                            input string what);
    bus_request(1'b0, 1'b0, 1'b1, 1'b0, address, '0, mask, expected, what);
  endtask

  task automatic reg_poll(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] expected,
                          input string what);
    bus_request(1'b0, 1'b1, 1'b1, 1'b0, address, '0, mask, expected, what);
  endtask

  // Interrupt checks

  localparam int IRQ_EDGES = 3;
  localparam int IRQ_HOLD  = 4;

  int    irq_max_edges = 0;
  bit    irq_watch = 1'b0;
  bit    irq_watch_level = 1'b0;
  string irq_watch_what = "";

  // Fail once when irq leaves the level that it must hold
  always @(negedge pclk) begin
    if (irq_watch && irq !== irq_watch_level) begin
      fail($sformatf("%s: irq is %b, expected to stay %0b", irq_watch_what, irq, irq_watch_level));
      irq_watch = 1'b0;
    end
  end

  function automatic void irq_free();
    irq_watch = 1'b0;
  endfunction

  // The condition changes before the access completes, so irq settles within three pclk edges of the completing one
  task automatic irq_settles(input bit level, input string what);
    int edges = 0;
    irq_watch = 1'b0;
    @(negedge pclk);
    while (irq !== level && edges < IRQ_EDGES) begin
      @(negedge pclk);
      edges++;
    end
    if (irq !== level) begin
      fail($sformatf("%s: irq is not %0b within %0d pclk cycles", what, level, IRQ_EDGES));
      return;
    end
    if (edges > irq_max_edges) irq_max_edges = edges;

    // Hold it from here on
    irq_watch_level = level;
    irq_watch_what = what;
    irq_watch = 1'b1;
    repeat (IRQ_HOLD) @(negedge pclk);
  endtask

  // Poll until clk-domain registers answer, checking that refused accesses complete at once
  longint last_refused_cycle = 0;
  longint ready_cycle = 0;

  task automatic wait_core_ready(input string what);
    apb_result_t result;
    int          polls = 0;
    do begin
      apb_transfer(1'b0, STATUS_ADDRESS, 32'h0, result);
      polls++;
      if (result.done && result.error) begin
        last_refused_cycle = result.setup_cycle;
        if (result.waits != 0)
          fail($sformatf("%s: access refused before ready took %0d wait states", what, result.waits));
      end
    end while (result.done && result.error && polls < POLL_LIMIT);
    ready_cycle = result.setup_cycle;
    if (!result.done || result.error) fail($sformatf("%s: the core never became ready", what));
    else if (result.data[1:0] != 2'b01) fail($sformatf("%s: STATUS reads 0x%08h when ready", what, result.data));
  endtask

  // Weight access

  function automatic logic [31:0] waddr_value(input int bank, input int address);
    return (32'(bank) << 16) | (32'(address) & 32'h7FF);
  endfunction

  // Hamming positions of the data bits, 3, 5, 6, 7, 9 and on, skipping powers of two
  logic [5:0] data_position [32];

  initial begin
    int position;
    position = 2;
    for (int data_bit = 0; data_bit < 32; data_bit++) begin
      position++;
      while ((position & (position - 1)) == 0) position++;
      data_position[data_bit] = 6'(position);
    end
  end

  // Encode the seven stored check bits of a data word
  function automatic logic [31:0] check_bits(input logic [31:0] data);
    logic [5:0] hamming = '0;
    for (int index = 0; index < 32; index++) begin
      if (data[index]) hamming ^= data_position[index];
    end
    return 32'({^data ^ ^hamming, hamming});
  endfunction

  task automatic weight_write(input int bank, input int address, input logic [31:0] data, input bit error = 1'b0);
    reg_write(WADDR_ADDRESS, waddr_value(bank, address));
    reg_write(WDATA_ADDRESS, data, error);
  endtask

  task automatic weight_read(input int bank, input int address, output logic [31:0] data);
    reg_write(WADDR_ADDRESS, waddr_value(bank, address));
    reg_read(WDATA_ADDRESS, data);
  endtask

  task automatic weight_expect(input int bank, input int address, input logic [31:0] expected, input string what);
    reg_write(WADDR_ADDRESS, waddr_value(bank, address));
    reg_expect(WDATA_ADDRESS, FULL_MASK, expected, what);
  endtask

  // Zero every weight bank
  task automatic fill_weights();
    longint start = cycle;
    reg_write(CTRL_ADDRESS, 32'h2);
    reg_poll(STATUS_ADDRESS, 32'h2, 32'h0, "weight fill");
    progress($sformatf("weight fill done after %0d cycles", cycle - start));
  endtask

  // Weight lines of the loaded case
  logic [47:0] loaded_weights [$];

  // Load the case's shifts and weights as software does
  task automatic program_case();
    int          next_bank = -1;
    int          next_address = -1;
    int          written = 0;
    int          bank;
    int          address;
    logic [31:0] data;
    longint      start = cycle;
    fill_weights();
    reg_write(SHIFT_ADDRESS, case_shift());
    loaded_weights.delete();
    for (int index = 0; index < weight_count; index++) begin
      loaded_weights.push_back(weight_file[index]);
      bank = int'(weight_file[index][47:44]);
      address = int'(weight_file[index][43:32]);
      data = weight_file[index][31:0];
      if (bank != next_bank || address != next_address) reg_write(WADDR_ADDRESS, waddr_value(bank, address));
      reg_write(WDATA_ADDRESS, data);
      written++;
      next_bank = bank;
      next_address = (address + 1) % BANK_WORDS;
    end
    progress($sformatf("case %s loaded, %0d weight words in %0d cycles", case_name, written, cycle - start));
  endtask

  // Find the first weight line of a bank
  function automatic int find_weight(input int bank);
    for (int index = 0; index < weight_count; index++) begin
      if (int'(weight_file[index][47:44]) == bank && weight_file[index][31:0] != 0) return index;
    end
    return -1;
  endfunction

  // Sample stream drivers

  logic [34:0] input_queue [$];
  int          inputs_queued = 0;
  bit          feed_stop = 1'b0;
  bit          feed_busy = 1'b0;
  bit          feed_random = 1'b0;
  int          feed_gap_percent = 25;
  longint      last_accept_cycle = 0;

  // Offer queued samples in order, each until it is taken
  initial begin
    logic [34:0] sample;
    bit          accepted;
    forever begin
      while (inputs_queued == 0) @(inputs_queued);
      sample = input_queue.pop_front();

      // Leave a random gap
      if (feed_random && $urandom_range(0, 99) < feed_gap_percent) begin
        clk_drive_point();
        in_valid = 1'b0;
        wait_cycles($urandom_range(0, 11));
      end

      // Offer the sample
      clk_drive_point();
      in_valid = 1'b1;
      in_stream = sample[34:32];
      in_data = sample[31:0];
      accepted = 1'b0;
      forever begin
        @(negedge clk);
        if (in_ready) begin
          accepted = 1'b1;
          last_accept_cycle = cycle + 1;
          break;
        end
        if (feed_stop) break;
        while (!in_ready && !feed_stop) @(in_ready or feed_stop);
      end

      // Drop the rest when stopped
      if (feed_stop) begin
        inputs_queued -= input_queue.size();
        input_queue.delete();
      end

      // Go idle when nothing follows
      if (input_queue.size() == 0) begin
        clk_drive_point();
        in_valid = 1'b0;
        in_stream = 3'($urandom());
        in_data = $urandom();
      end
      inputs_queued--;
    end
  end

  function automatic void send_sample(input int stream, input logic [31:0] data);
    input_queue.push_back({3'(stream), data});
    inputs_queued++;
  endfunction

  task automatic wait_inputs_taken();
    while (inputs_queued != 0) @(inputs_queued);
  endtask

  // Drive out_ready by its mode
  initial begin
    forever begin
      clk_drive_point();
      if (out_ready_mode == 0) begin
        out_ready = 1'b1;
        while (out_ready_mode == 0) @(out_ready_mode);
      end
      else out_ready = out_ready_mode == 1 && $urandom_range(0, 99) < out_ready_percent;
    end
  end

  // Hold the last two samples of a chunk at the output, so that the last one waits behind the one offered
  task automatic hold_chunk_end(input int hold_cycles);
    int mode = out_ready_mode;
    end_hold_armed = 1'b1;
    while (end_hold_armed) @(end_hold_armed);
    wait_cycles(hold_cycles);
    if (!out_valid) fail("no output offered while the end of a chunk is held");
    progress($sformatf("last two samples of a chunk held for %0d cycles", hold_cycles));
    out_ready_mode = mode;
  endtask

  // Clear one stream and wait until the clear has acted
  task automatic clear_stream(input int stream);
    progress($sformatf("clearing stream %0d with %0d samples staged", stream, staged[stream] % CHUNK));
    reg_write(CLEAR_ADDRESS, 32'h1 << stream);
    reg_poll(CLEAR_ADDRESS, 32'h1 << stream, 32'h0, "clear");
    staged[stream] = 0;
  endtask

  // Wait until a number of the case's outputs have been delivered
  task automatic wait_delivered(input int count);
    longint last_change = cycle;
    int     last_total = output_total;
    while (output_total < count && !feed_stop) begin
      wait_cycles(64);
      if (output_total != last_total) begin
        last_total = output_total;
        last_change = cycle;
      end
      else if (cycle - last_change > longint'(OUTPUT_TIMEOUT)) begin
        fail($sformatf("drain: outputs stop at %0d of %0d", output_total, count));
        break;
      end
    end
  endtask

  // Feed the case's input lines in order
  task automatic feed_case();
    logic [3:0]  tag;
    logic [31:0] value;
    feed_busy = 1'b1;
    for (int index = 0; index < input_count && !feed_stop; index++) begin
      tag = input_file[index][35:32];
      value = input_file[index][31:0];
      if (tag <= 4'd7) send_sample(int'(tag), value);
      else begin
        wait_inputs_taken();
        if (feed_stop) break;
        case (tag)
          CLEAR_TAG: clear_stream(int'(value[2:0]));
          DRAIN_TAG: begin
            wait_delivered(int'(value));
            progress($sformatf("drained with %0d outputs delivered", output_total));
          end
          default: begin
            progress($sformatf("RUN written %0d", value[0]));
            reg_write(CTRL_ADDRESS, 32'(value[0]));
            if (!value[0]) reg_poll(STATUS_ADDRESS, 32'h1, 32'h1, "stop of the case");
          end
        endcase
      end
    end
    wait_inputs_taken();
    feed_busy = 1'b0;
  endtask

  // Set RUN and feed the case in the background
  task automatic start_case();
    arm_expected();
    reg_write(CTRL_ADDRESS, 32'h1);
    feed_stop = 1'b0;
    fork
      feed_case();
    join_none
  endtask

  // Wait until every expected output has arrived
  task automatic wait_outputs(input string what);
    int     last_total = -1;
    longint last_change = cycle;
    while (output_total < expected_total) begin
      wait_cycles(256);
      if (output_total != last_total) begin
        last_total = output_total;
        last_change = cycle;
      end
      else if (cycle - last_change > longint'(OUTPUT_TIMEOUT)) begin
        fail($sformatf("%s: outputs stop at %0d of %0d", what, output_total, expected_total));
        break;
      end
    end
    progress($sformatf("%s: %0d outputs checked", what, output_total));
  endtask

  // Check that nothing more comes out
  task automatic check_quiet(input int cycles, input string what);
    int total = output_total;
    wait_cycles(cycles);
    if (output_total != total || out_valid) fail($sformatf("%s: output after the last expected one", what));
    for (int stream = 0; stream < STREAMS; stream++) begin
      if (received[stream] != expected_queue[stream].size())
        fail($sformatf("%s: stream %0d gave %0d outputs, model gives %0d", what, stream, received[stream],
                       expected_queue[stream].size()));
    end
  endtask

  // Resets

  // Hold a reset for the stated minimum, four cycles of the slower clock
  function automatic real reset_hold_ns();
    return 4.0 * (clk_period > pclk_period ? clk_period : pclk_period);
  endfunction

  task automatic pulse_reset(input bit core, input bit apb);
    if (core) rst_n = 1'b0;
    if (apb) presetn = 1'b0;
    #(reset_hold_ns() * 1ns);
    if (core) rst_n = 1'b1;
    if (apb) presetn = 1'b1;
  endtask

  task automatic power_up();
    rst_n = 1'b0;
    presetn = 1'b0;
    #(reset_hold_ns() * 1ns + $urandom_range(1, 20) * 1ns);
    clk_drive_point();
    rst_n = 1'b1;
    pclk_drive_point();
    presetn = 1'b1;
    wait_apb_release();
    wait_core_ready("power-up");
    progress("core ready after power-up");
  endtask

  // Wait for the third rising edge after presetn rises, so that the next setup phase falls in the fourth cycle
  task automatic wait_apb_release();
    while (!presetn) @(presetn);
    repeat (2) @(posedge pclk);
  endtask

  // Read ID in the fourth pclk cycle after presetn rises
  task automatic check_id_after_release(input string what);
    apb_result_t result;
    wait_apb_release();
    apb_transfer(1'b0, ID_ADDRESS, 32'h0, result);
    if (!result.done || result.error || result.data != ID_VALUE || result.waits != 0)
      fail($sformatf("%s: ID read gives 0x%08h, pslverr %0b, %0d wait states", what, result.data, result.error,
                     result.waits));
  endtask

  // Check the reset value of every register
  localparam int REGISTERS = 11;
  localparam logic [11:0] RESET_ADDRESS [REGISTERS] = '{
    CTRL_ADDRESS, STATUS_ADDRESS, SHIFT_ADDRESS, WADDR_ADDRESS, WCHECK_ADDRESS, INJECT_DATA_ADDRESS,
    INJECT_CHECK_ADDRESS, ECC_COUNT_ADDRESS, IRQ_ENABLE_ADDRESS, CLEAR_ADDRESS, CHUNKS_ADDRESS};
  localparam logic [31:0] RESET_MASK [REGISTERS] = '{
    CTRL_MASK, STATUS_MASK, SHIFT_MASK, WADDR_MASK, WCHECK_MASK, FULL_MASK, INJECT_CHECK_MASK, FULL_MASK,
    FULL_MASK, 32'hFF, FULL_MASK};

  task automatic check_reset_values(input string what);
    for (int index = 0; index < REGISTERS; index++) begin
      reg_expect(RESET_ADDRESS[index], RESET_MASK[index], index == 1 ? 32'h1 : 32'h0, what);
    end
  endtask

  // Workload, model cases and backpressure

  // Sustained load on all streams, giving the frame time
  task automatic run_workload();
    real    cycles_per_frame;
    longint span;
    int     intervals;
    power_up();
    read_case("workload");
    program_case();
    start_case();
    wait_outputs("workload");
    check_quiet(4000, "workload");

    // Measure the steady state after the first chunk
    intervals = chunk_cycles.size() - 1;
    if (intervals < 2) fail("workload gives too few chunks to measure the frame time");
    else begin
      span = chunk_cycles[intervals] - chunk_cycles[0];
      cycles_per_frame = real'(span) / real'(intervals * CHUNK);
      progress($sformatf("%0d chunks in %0d cycles after the first", intervals, span));
      $display("FIGURE cycles_per_frame %0d", longint'(cycles_per_frame));
      if (cycles_per_frame > real'(FRAME_BUDGET))
        fail($sformatf("%0.1f cycles per frame exceeds %0d", cycles_per_frame, FRAME_BUDGET));
    end
    reg_expect(CHUNKS_ADDRESS, FULL_MASK, 32'(chunks_completed), "chunk count");
    reg_expect(ECC_COUNT_ADDRESS, FULL_MASK, 32'h0, "error count after a clean load");
    reg_expect(STATUS_ADDRESS, STATUS_MASK, 32'h0, "status while running");
  endtask

  // A model case run straight through
  task automatic run_plain(input string name);
    power_up();
    read_case(name);
    program_case();
    start_case();
    wait_outputs(name);
    check_quiet(4000, name);
    reg_expect(ECC_COUNT_ADDRESS, FULL_MASK, 32'h0, "error count after a clean load");
  endtask

  // Random gaps at the input and random backpressure at the output
  task automatic run_backpressure();
    longint start;
    power_up();
    read_case("short");
    program_case();
    feed_random = 1'b1;
    out_ready_mode = 1;
    start_case();

    // Stall the output, then complete a second queued chunk of stream 4 so that the input backs up
    while (output_total < 3) @(output_total);
    out_ready_mode = 2;
    wait_inputs_taken();
    if (staged[4] != CHUNK + 9) fail($sformatf("stream 4 holds %0d samples, the case gives 25", staged[4]));
    for (int index = 0; index < 8; index++) send_sample(4, $urandom());
    wait_cycles(CHUNK * FRAME_BUDGET);
    if (!out_valid) fail("no output is held while out_ready is low");
    if (inputs_queued != 1 || in_ready) fail("input does not back up behind two queued chunks of one stream");
    progress($sformatf("output held for %0d cycles with %0d sample waiting", CHUNK * FRAME_BUDGET, inputs_queued));
    out_ready_mode = 1;

    // Count the extra chunk of stream 4, which the model does not cover
    while (received[4] < CHUNK) @(output_total);
    count_only[4] = 1'b1;
    wait_outputs("backpressure");
    start = cycle;
    while (counted[4] < CHUNK && cycle - start < longint'(OUTPUT_TIMEOUT)) wait_cycles(256);
    if (counted[4] != CHUNK) fail($sformatf("the extra chunk of stream 4 gave %0d outputs", counted[4]));
    out_ready_mode = 0;
    check_quiet(4000, "backpressure");
  endtask

  // Clear

  // Clear meeting a chunk in process, a queued chunk, a repeated clear and discarded samples
  task automatic run_clear_meets();
    int          stream = -1;
    int          other;
    int          taken;
    logic [31:0] fresh_samples [CHUNK];
    logic [31:0] fresh_expected [$];

    // Take the first chunk of a stream that the case starts from reset
    for (int candidate = 0; candidate < STREAMS && stream < 0; candidate++) begin
      taken = 0;
      for (int index = 0; index < input_count && taken < CHUNK; index++) begin
        if (input_file[index][35:32] == 4'hE && int'(input_file[index][2:0]) == candidate) break;
        if (input_file[index][35:32] == 4'(candidate)) begin
          fresh_samples[taken] = input_file[index][31:0];
          taken++;
        end
      end
      if (taken == CHUNK && expected_queue[candidate].size() >= CHUNK) stream = candidate;
    end
    if (stream < 0) begin
      fail("clear case has no full first chunk to repeat");
      return;
    end
    for (int index = 0; index < CHUNK; index++) fresh_expected.push_back(expected_queue[stream][index]);
    other = (stream + 4) % STREAMS;
    order_check = 1'b0;
    progress($sformatf("clear of stream %0d with a chunk in process and one queued", stream));

    // Queue two chunks that the model does not cover
    count_only[stream] = 1'b1;
    counted[stream] = 0;
    for (int index = 0; index < 2 * CHUNK; index++) send_sample(stream, fresh_samples[index % CHUNK]);
    wait_inputs_taken();
    wait_cycles(4 * FRAME_BUDGET);

    // Clear it while its chunk is in process
    reg_write(CLEAR_ADDRESS, 32'h1 << stream);
    reg_expect(CLEAR_ADDRESS, 32'hFF, 32'h1 << stream, "clear pending while its chunk is in process");

    // Offer samples that the pending clear discards
    for (int index = 0; index < 5; index++) send_sample(stream, $urandom());
    wait_inputs_taken();
    reg_expect(CLEAR_ADDRESS, 32'hFF, 32'h1 << stream, "clear still pending after the discarded samples");

    // Write the clear again and clear an idle stream, which acts meanwhile
    reg_write(CLEAR_ADDRESS, (32'h1 << stream) | (32'h1 << other));
    wait_cycles(2000);
    reg_expect(CLEAR_ADDRESS, 32'hFF, 32'h1 << stream, "clear of an idle stream beside a pending clear");
    reg_poll(CLEAR_ADDRESS, 32'hFF, 32'h0, "clear after the chunk in process");
    if (counted[stream] != CHUNK)
      fail($sformatf("the chunk in process at the clear gave %0d outputs, expected %0d", counted[stream], CHUNK));

    // Restart the stream from a fresh state
    count_only[stream] = 1'b0;
    expected_queue[stream] = fresh_expected;
    received[stream] = 0;
    expected_total = output_total + CHUNK;
    for (int index = 0; index < CHUNK; index++) send_sample(stream, fresh_samples[index]);
    wait_outputs("restart after the clear");
    check_quiet(4000, "queued chunk dropped by the clear");
    if (counted[stream] != CHUNK) fail("the queued chunk was processed after its clear");
  endtask

  // Clear every stream at once, then run a case from that fresh state
  task automatic run_after_clear_all(input string name);
    bit same;
    progress("clearing all streams");
    reg_write(CLEAR_ADDRESS, 32'hFF);
    reg_poll(CLEAR_ADDRESS, 32'hFF, 32'h0, "clear of all streams");
    read_case(name);

    // Keep the weights when the case shares them
    same = loaded_weights.size() == weight_count;
    for (int index = 0; index < weight_count && same; index++) same = loaded_weights[index] == weight_file[index];
    if (!same) begin
      reg_write(CTRL_ADDRESS, 32'h0);
      reg_poll(STATUS_ADDRESS, 32'h1, 32'h1, "stop before loading weights");
      program_case();
    end
    reg_write(SHIFT_ADDRESS, case_shift());
    start_case();

    // Hold the output before the last two samples of the first four chunks, one cycle longer each time
    fork
      for (int round = 0; round < 4; round++) hold_chunk_end(400 + round);
    join_none
    wait_outputs(name);
    check_quiet(4000, name);
    reg_expect(CLEAR_ADDRESS, 32'hFF, 32'h0, "no clear pending at the end");
  endtask

  task automatic run_clear();
    run_plain("clear");
    run_clear_meets();
    run_after_clear_all("queue");
  endtask

  // Stop and resume

  task automatic run_stop();
    int          chunks_at_stop;
    int          outputs_stopped;
    int          index;
    logic [31:0] data;
    logic [31:0] waddr;

    power_up();
    read_case("short");
    program_case();
    start_case();

    // Write RUN 0 and 1 in the first chunk, with the others queued behind it
    while (input_chunks < 3) @(input_chunks);
    wait_cycles($urandom_range(2000, 12000));
    if (chunks_completed != 0) fail("case short leaves no chunk in process for RUN 0 and 1");
    reg_write(CTRL_ADDRESS, 32'h0);
    reg_write(CTRL_ADDRESS, 32'h1);
    reg_expect(STATUS_ADDRESS, 32'h1, 32'h0, "running on after RUN 0 and 1");
    while (chunks_completed < 2) @(chunks_completed);
    if (chunk_cycles[1] - chunk_cycles[0] > CHUNK * FRAME_BUDGET)
      fail($sformatf("the engine paused %0d cycles between chunks after RUN 0 and 1",
                     chunk_cycles[1] - chunk_cycles[0]));

    // Stop in the middle of the third chunk
    wait_cycles($urandom_range(2000, 12000));
    chunks_at_stop = chunks_completed;
    if (input_chunks <= chunks_completed) fail("case short leaves no chunk in process to stop in");
    fork
      hold_chunk_end(400);
    join_none
    reg_read(WADDR_ADDRESS, waddr);
    reg_write(CTRL_ADDRESS, 32'h0);
    reg_read(WDATA_ADDRESS, data, 1'b1);
    reg_expect(WADDR_ADDRESS, WADDR_MASK, waddr, "WADDR after a refused read");
    reg_expect(STATUS_ADDRESS, 32'h1, 32'h0, "STOPPED while the chunk finishes");

    // Keep the stop pending while the chunk's last sample waits behind a held output
    while (end_hold_armed) @(end_hold_armed);
    wait_cycles(32);
    reg_expect(STATUS_ADDRESS, 32'h1, 32'h0, "STOPPED while the last sample waits for the output holding register");
    reg_poll(STATUS_ADDRESS, 32'h1, 32'h1, "stop");
    if (chunks_completed != chunks_at_stop + 1)
      fail($sformatf("STOPPED with %0d chunks done, expected %0d", chunks_completed, chunks_at_stop + 1));
    if (output_total != CHUNK * chunks_completed) fail("outputs of a partial chunk at the stop");
    progress($sformatf("stopped after chunk %0d", chunks_completed));

    // Stay stopped
    outputs_stopped = output_total;
    wait_cycles(CHUNK * FRAME_BUDGET + 4000);
    if (output_total != outputs_stopped) fail("outputs while stopped");
    reg_expect(STATUS_ADDRESS, STATUS_MASK, 32'h1, "status while stopped");
    reg_expect(CHUNKS_ADDRESS, FULL_MASK, 32'(chunks_completed), "chunk count while stopped");

    // Read and rewrite a weight while stopped
    index = find_weight(3);
    if (index < 0) fail("case short has no weight in bank 3");
    else begin
      weight_expect(3, int'(weight_file[index][43:32]), weight_file[index][31:0], "weight readback while stopped");
      reg_expect(WCHECK_ADDRESS, WCHECK_MASK, check_bits(weight_file[index][31:0]), "WCHECK of a clean word");
      weight_write(3, int'(weight_file[index][43:32]), weight_file[index][31:0]);
    end

    // Resume
    reg_write(CTRL_ADDRESS, 32'h1);
    wait_outputs("stop and resume");
    check_quiet(4000, "stop and resume");
  endtask

  // Registers, weight access and error handling

  task automatic run_weights();
    apb_result_t result;
    logic [31:0] data;
    logic [31:0] words [3];
    logic [31:0] value;
    logic [31:0] mask;
    longint      fill_start;
    int          position;
    int          bad_words;

    // Read ID with no wait state while the core is in reset, and refuse other registers at once
    presetn = 1'b0;
    rst_n = 1'b0;
    #(reset_hold_ns() * 1ns);
    presetn = 1'b1;
    check_id_after_release("ID during core reset");
    apb_transfer(1'b1, SHIFT_ADDRESS, 32'h1F, result);
    if (!result.done || !result.error || result.waits != 0)
      fail("write during the core reset does not complete at once with pslverr");
    wait_cycles(200);
    apb_transfer(1'b0, CTRL_ADDRESS, 32'h0, result);
    if (!result.done || !result.error || result.waits != 0)
      fail("read during the core reset does not complete at once with pslverr");
    clk_drive_point();
    rst_n = 1'b1;
    wait_core_ready("weights");
    apb_transfer(1'b0, ID_ADDRESS | 12'h3, 32'h0, result);
    if (!result.done || result.error || result.data != ID_VALUE || result.waits != 0)
      fail("ID read with address bits 1:0 set");
    check_reset_values("reset value");

    // Write and read back the read-write registers
    reg_write(SHIFT_ADDRESS, 32'h0000_0A13);
    reg_expect(SHIFT_ADDRESS, SHIFT_MASK, 32'h0000_0A13, "SHIFT");
    reg_write(SHIFT_ADDRESS | 12'h1, 32'h0000_051C);
    reg_expect(SHIFT_ADDRESS | 12'h2, SHIFT_MASK, 32'h0000_051C, "SHIFT through byte addresses");
    reg_write(INJECT_DATA_ADDRESS, 32'hA5A5_5A5A);
    reg_expect(INJECT_DATA_ADDRESS, FULL_MASK, 32'hA5A5_5A5A, "INJECT_DATA");
    reg_write(INJECT_DATA_ADDRESS, 32'h0);
    reg_write(INJECT_CHECK_ADDRESS, 32'h55);
    reg_expect(INJECT_CHECK_ADDRESS, INJECT_CHECK_MASK, 32'h55, "INJECT_CHECK");
    reg_write(INJECT_CHECK_ADDRESS, 32'h0);
    reg_write(IRQ_ENABLE_ADDRESS, FULL_MASK);
    reg_expect(IRQ_ENABLE_ADDRESS, FULL_MASK, 32'h3, "IRQ_ENABLE with every bit written");
    reg_write(IRQ_ENABLE_ADDRESS, 32'hFFFF_FFFD);
    reg_expect(IRQ_ENABLE_ADDRESS, FULL_MASK, 32'h1, "IRQ_ENABLE bit 0 alone");
    reg_write(IRQ_ENABLE_ADDRESS, 32'hFFFF_FFFE);
    reg_expect(IRQ_ENABLE_ADDRESS, FULL_MASK, 32'h2, "IRQ_ENABLE bit 1 alone");
    reg_write(IRQ_ENABLE_ADDRESS, 32'h0);
    reg_expect(IRQ_ENABLE_ADDRESS, FULL_MASK, 32'h0, "IRQ_ENABLE cleared");
    if (irq) fail("irq with IRQ_ENABLE written but no error");
    reg_write(WADDR_ADDRESS, waddr_value(5, 1234));
    reg_expect(WADDR_ADDRESS, WADDR_MASK, waddr_value(5, 1234), "WADDR");

    // Refuse unmapped addresses without effect
    reg_read(12'h034, data, 1'b1);
    reg_write(12'h034, FULL_MASK, 1'b1);
    reg_write(12'h100, FULL_MASK, 1'b1);
    reg_read(12'hFFC, data, 1'b1);
    reg_expect(SHIFT_ADDRESS, SHIFT_MASK, 32'h0000_051C, "SHIFT after unmapped writes");
    reg_expect(CTRL_ADDRESS, CTRL_MASK, 32'h0, "CTRL after unmapped writes");

    // Fill, refusing weight access meanwhile
    fill_start = cycle;
    reg_write(CTRL_ADDRESS, 32'h2);
    reg_expect(CTRL_ADDRESS, CTRL_MASK, 32'h0, "CTRL.FILL reads 0");
    reg_expect(STATUS_ADDRESS, 32'h3, 32'h3, "FILL_BUSY during the fill");
    reg_write(WADDR_ADDRESS, waddr_value(2, 40));
    reg_write(WDATA_ADDRESS, 32'h1234_5678, 1'b1);
    reg_read(WDATA_ADDRESS, data, 1'b1);
    reg_expect(WADDR_ADDRESS, WADDR_MASK, waddr_value(2, 40), "ADDR after refused access during the fill");
    reg_poll(STATUS_ADDRESS, 32'h2, 32'h0, "weight fill");
    if (cycle - fill_start < longint'(WEIGHT_FILL))
      fail($sformatf("weight fill ended after %0d cycles", cycle - fill_start));
    weight_expect(2, 40, 32'h0, "word written during the fill");

    // Write and read back words in every bank, with auto-increment
    for (int bank = 0; bank < BANKS; bank++) begin
      position = $urandom_range(100, 1900);
      for (int index = 0; index < 3; index++) words[index] = $urandom();
      reg_write(WADDR_ADDRESS, waddr_value(bank, position));
      for (int index = 0; index < 3; index++) reg_write(WDATA_ADDRESS, words[index]);
      reg_expect(WADDR_ADDRESS, WADDR_MASK, waddr_value(bank, position + 3), "ADDR after three writes");
      reg_write(WADDR_ADDRESS, waddr_value(bank, position));
      for (int index = 0; index < 3; index++) begin
        reg_expect(WDATA_ADDRESS, FULL_MASK, words[index], "weight readback");
        reg_expect(WCHECK_ADDRESS, WCHECK_MASK, check_bits(words[index]), "WCHECK of a clean word");
      end
      reg_expect(WADDR_ADDRESS, WADDR_MASK, waddr_value(bank, position + 3), "ADDR after three reads");
      reg_expect(WDATA_ADDRESS, FULL_MASK, 32'h0, "word beyond the written ones");

      // Correct a single error and flag a double error in this bank's own decoder
      reg_write(INJECT_DATA_ADDRESS, 32'h1 << (5 * bank));
      reg_write(WDATA_ADDRESS, words[0]);
      reg_write(INJECT_DATA_ADDRESS, 32'h3 << (5 * bank));
      reg_write(WDATA_ADDRESS, words[1]);
      reg_write(INJECT_DATA_ADDRESS, 32'h0);
      reg_write(WADDR_ADDRESS, waddr_value(bank, position + 4));
      reg_expect(WDATA_ADDRESS, FULL_MASK, words[0], "single error corrected in each bank");
      reg_expect(WCHECK_ADDRESS, WCHECK_MASK, 32'h100 | check_bits(words[0]), "WCHECK of a single error in each bank");
      reg_expect(WDATA_ADDRESS, FULL_MASK, words[1] ^ (32'h3 << (5 * bank)), "double error used as read in each bank");
      reg_expect(WCHECK_ADDRESS, WCHECK_MASK, 32'h200 | check_bits(words[1]), "WCHECK of a double error in each bank");
      reg_expect(ECC_COUNT_ADDRESS, FULL_MASK, 32'(bank + 1) * 32'h0001_0001, "one error of each kind from each bank");
    end
    reg_expect(STATUS_ADDRESS, STATUS_MASK, 32'hD, "sticky bits from the errors of every bank");
    reg_write(ECC_COUNT_ADDRESS, 32'h0);

    // Wrap from 2047 to 0 within the bank
    reg_write(WADDR_ADDRESS, waddr_value(BANKS - 2, 2046));
    for (int index = 0; index < 3; index++) begin
      words[index] = $urandom();
      reg_write(WDATA_ADDRESS, words[index]);
    end
    reg_expect(WADDR_ADDRESS, WADDR_MASK, waddr_value(BANKS - 2, 1), "ADDR after the wrap");
    weight_expect(BANKS - 2, 0, words[2], "word 0 after the wrap");
    weight_expect(BANKS - 3, 0, 32'h0, "word 0 of the bank below after the wrap");
    weight_expect(LAST_BANK, 0, 32'h0, "word 0 of the bank above after the wrap");

    // Refuse banks beyond the last
    for (int bank = BANKS; bank < 8; bank++) begin
      reg_write(WADDR_ADDRESS, waddr_value(bank, 10));
      reg_write(WDATA_ADDRESS, 32'hDEAD_BEEF, 1'b1);
      reg_read(WDATA_ADDRESS, data, 1'b1);
      reg_expect(WADDR_ADDRESS, WADDR_MASK, waddr_value(bank, 10), "ADDR after a refused bank");
    end
    for (int bank = 0; bank < BANKS; bank++) weight_expect(bank, 10, 32'h0, "word 10 after refused banks");
    reg_expect(STATUS_ADDRESS, STATUS_MASK, 32'h1, "status before error injection");
    reg_expect(ECC_COUNT_ADDRESS, FULL_MASK, 32'h0, "no errors before injection");

    // Correct single data-bit errors
    value = 32'h3C5A_F00D;
    for (int data_bit = 0; data_bit < 32; data_bit += 9) begin
      reg_write(INJECT_DATA_ADDRESS, 32'h1 << data_bit);
      weight_write(1, 200 + data_bit, value);
      reg_write(INJECT_DATA_ADDRESS, 32'h0);
      weight_expect(1, 200 + data_bit, value, "single data error corrected");
      reg_expect(WCHECK_ADDRESS, WCHECK_MASK, 32'h100 | check_bits(value), "WCHECK of a single data error");
    end
    reg_expect(ECC_COUNT_ADDRESS, FULL_MASK, 32'd4, "four single errors");
    reg_expect(STATUS_ADDRESS, 32'hC, 32'h8, "SINGLE without DOUBLE");

    // Use the data as read for check-bit, parity-bit and unused-syndrome errors
    for (int check_bit = 0; check_bit < 7; check_bit += 3) begin
      reg_write(INJECT_CHECK_ADDRESS, 32'h1 << check_bit);
      weight_write(1, 300 + check_bit, value);
      reg_write(INJECT_CHECK_ADDRESS, 32'h0);
      weight_expect(1, 300 + check_bit, value, "single check error leaves the data");
      reg_expect(WCHECK_ADDRESS, WCHECK_MASK, 32'h100 | (check_bits(value) ^ (32'h1 << check_bit)),
                 "WCHECK of a single check error");
    end

    // Flip the data bits at positions 3, 24 and 38, whose syndrome 61 names no bit
    mask = '0;
    for (int data_bit = 0; data_bit < 32; data_bit++) begin
      position = int'(data_position[data_bit]);
      if (position == 38 || position == 24 || position == 3) mask[data_bit] = 1'b1;
    end
    reg_write(INJECT_DATA_ADDRESS, mask);
    weight_write(1, 400, value);
    reg_write(INJECT_DATA_ADDRESS, 32'h0);
    weight_expect(1, 400, value ^ mask, "odd error with an unused syndrome is used as read");
    reg_expect(WCHECK_ADDRESS, 32'h300, 32'h100, "WCHECK of an odd error with an unused syndrome");
    reg_expect(ECC_COUNT_ADDRESS, FULL_MASK, 32'd8, "eight single errors");
    if (irq) fail("irq without a double error");

    // Flag double errors and raise irq
    reg_write(IRQ_ENABLE_ADDRESS, 32'h1);
    repeat (4) @(posedge pclk);
    if (irq) fail("irq with IRQ_ENABLE but no double error");
    reg_write(INJECT_DATA_ADDRESS, 32'h0000_0110);
    weight_write(2, 500, value);
    reg_write(INJECT_DATA_ADDRESS, 32'h0);
    weight_expect(2, 500, value ^ 32'h0000_0110, "double data error is used as read");
    reg_expect(WCHECK_ADDRESS, WCHECK_MASK, 32'h200 | check_bits(value), "WCHECK of a double data error");
    repeat (4) @(posedge pclk);
    if (!irq) fail("no irq after a double error");
    reg_write(INJECT_CHECK_ADDRESS, 32'h41);
    weight_write(2, 501, value);
    reg_write(INJECT_CHECK_ADDRESS, 32'h0);
    weight_expect(2, 501, value, "double check error leaves the data");
    reg_write(INJECT_DATA_ADDRESS, 32'h8000_0000);
    reg_write(INJECT_CHECK_ADDRESS, 32'h02);
    weight_write(2, 502, value);
    reg_write(INJECT_DATA_ADDRESS, 32'h0);
    reg_write(INJECT_CHECK_ADDRESS, 32'h0);
    weight_expect(2, 502, value ^ 32'h8000_0000, "data and check error is used as read");
    reg_expect(WCHECK_ADDRESS, WCHECK_MASK, 32'h200 | (check_bits(value) ^ 32'h02), "WCHECK of a mixed double error");
    reg_expect(ECC_COUNT_ADDRESS, FULL_MASK, 32'h0003_0008, "three double errors");
    reg_expect(STATUS_ADDRESS, STATUS_MASK, 32'hD, "SINGLE and DOUBLE");

    // Follow IRQ_ENABLE, then clear everything by writing ECC_COUNT
    reg_write(IRQ_ENABLE_ADDRESS, 32'h0);
    repeat (4) @(posedge pclk);
    if (irq) fail("irq stays high after IRQ_ENABLE is cleared");
    reg_write(IRQ_ENABLE_ADDRESS, 32'h1);
    repeat (4) @(posedge pclk);
    if (!irq) fail("irq does not return with IRQ_ENABLE");
    weight_write(0, 0, 32'h0);
    reg_expect(WCHECK_ADDRESS, WCHECK_MASK, 32'h200 | (check_bits(value) ^ 32'h02), "WCHECK after a write");
    reg_write(ECC_COUNT_ADDRESS, 32'h1234);
    repeat (4) @(posedge pclk);
    if (irq) fail("irq stays high after ECC_COUNT is cleared");
    reg_expect(ECC_COUNT_ADDRESS, FULL_MASK, 32'h0, "ECC_COUNT after clearing");
    reg_expect(STATUS_ADDRESS, STATUS_MASK, 32'h1, "sticky bits after clearing");
    weight_expect(1, 200, value, "single data error corrected");
    reg_expect(ECC_COUNT_ADDRESS, FULL_MASK, 32'h1, "counting after clearing");

    // Follow SINGLE with IRQ_ENABLE[1]
    progress("irq on single errors with IRQ_ENABLE[1]");
    irq_settles(1'b0, "SINGLE with IRQ_ENABLE[0] alone");
    irq_free();
    reg_write(IRQ_ENABLE_ADDRESS, 32'h2);
    irq_settles(1'b1, "SINGLE with IRQ_ENABLE[1] written");
    reg_write(IRQ_ENABLE_ADDRESS, 32'h3);
    reg_expect(IRQ_ENABLE_ADDRESS, FULL_MASK, 32'h3, "IRQ_ENABLE with both bits");
    irq_free();
    reg_write(IRQ_ENABLE_ADDRESS, 32'h1);
    irq_settles(1'b0, "IRQ_ENABLE[1] cleared without DOUBLE");

    // Raise irq from a single error read with IRQ_ENABLE[1] set
    reg_write(ECC_COUNT_ADDRESS, 32'h0);
    reg_write(IRQ_ENABLE_ADDRESS, 32'h2);
    reg_expect(STATUS_ADDRESS, STATUS_MASK, 32'h1, "sticky bits before a single error");
    irq_settles(1'b0, "IRQ_ENABLE[1] without SINGLE");
    irq_free();
    weight_expect(1, 209, value, "single data error corrected");
    irq_settles(1'b1, "single error read with IRQ_ENABLE[1]");
    reg_expect(STATUS_ADDRESS, STATUS_MASK, 32'h9, "SINGLE from a read");
    irq_free();
    reg_write(ECC_COUNT_ADDRESS, 32'h0);
    irq_settles(1'b0, "ECC_COUNT written with IRQ_ENABLE[1]");

    // Raise nothing from single errors with IRQ_ENABLE[1] clear
    reg_write(IRQ_ENABLE_ADDRESS, 32'h1);
    weight_expect(1, 218, value, "single data error corrected");
    irq_settles(1'b0, "single error read with IRQ_ENABLE[0] alone");
    reg_write(IRQ_ENABLE_ADDRESS, 32'h0);
    weight_expect(1, 227, value, "single data error corrected");
    irq_settles(1'b0, "single error read with IRQ_ENABLE clear");
    reg_expect(ECC_COUNT_ADDRESS, FULL_MASK, 32'h2, "two single errors with IRQ_ENABLE[1] clear");
    reg_expect(STATUS_ADDRESS, STATUS_MASK, 32'h9, "SINGLE with IRQ_ENABLE[1] clear");

    // Use both enables with single and double errors from separate reads
    progress("irq with both enables");
    irq_free();
    reg_write(IRQ_ENABLE_ADDRESS, 32'h3);
    irq_settles(1'b1, "SINGLE with both enables");
    irq_free();
    reg_write(ECC_COUNT_ADDRESS, 32'h0);
    irq_settles(1'b0, "ECC_COUNT written with both enables");
    irq_free();
    weight_expect(2, 500, value ^ 32'h0000_0110, "double data error is used as read");
    irq_settles(1'b1, "double error read with both enables");
    weight_expect(1, 300, value, "single check error leaves the data");
    reg_expect(STATUS_ADDRESS, STATUS_MASK, 32'hD, "SINGLE and DOUBLE from separate reads");
    reg_write(IRQ_ENABLE_ADDRESS, 32'h2);
    irq_settles(1'b1, "IRQ_ENABLE[0] cleared while SINGLE holds");
    reg_write(IRQ_ENABLE_ADDRESS, 32'h3);
    reg_write(IRQ_ENABLE_ADDRESS, 32'h1);
    irq_settles(1'b1, "IRQ_ENABLE[1] cleared while DOUBLE holds");
    irq_free();
    reg_write(IRQ_ENABLE_ADDRESS, 32'h0);
    irq_settles(1'b0, "both enables cleared");
    reg_expect(ECC_COUNT_ADDRESS, FULL_MASK, 32'h0001_0001, "one error of each kind");

    // Keep each enable to its own error
    reg_write(ECC_COUNT_ADDRESS, 32'h0);
    reg_write(IRQ_ENABLE_ADDRESS, 32'h2);
    weight_expect(2, 501, value, "double check error leaves the data");
    irq_settles(1'b0, "double error read with IRQ_ENABLE[1] alone");
    reg_expect(STATUS_ADDRESS, STATUS_MASK, 32'h5, "DOUBLE without SINGLE");
    irq_free();
    reg_write(IRQ_ENABLE_ADDRESS, 32'h1);
    irq_settles(1'b1, "DOUBLE with IRQ_ENABLE[0]");
    weight_expect(1, 303, value, "single check error leaves the data");
    irq_free();
    reg_write(IRQ_ENABLE_ADDRESS, 32'h2);
    irq_settles(1'b1, "SINGLE with IRQ_ENABLE[1] after DOUBLE");
    irq_free();
    reg_write(ECC_COUNT_ADDRESS, 32'h0);
    irq_settles(1'b0, "ECC_COUNT written with IRQ_ENABLE[1]");
    irq_free();
    reg_write(IRQ_ENABLE_ADDRESS, 32'h1);

    // Queue a chunk, then fill with RUN written meanwhile
    reg_write(SHIFT_ADDRESS, 32'h0000_0300);
    arm_expected();
    order_check = 1'b0;
    for (int index = 0; index < 4 * CHUNK; index++) expected_queue[6].push_back(32'h0);
    expected_total = 4 * CHUNK;
    for (int index = 0; index < CHUNK; index++) send_sample(6, $urandom());
    wait_inputs_taken();
    fill_start = cycle;
    reg_write(CTRL_ADDRESS, 32'h2);
    reg_write(CTRL_ADDRESS, 32'h1);
    reg_poll(STATUS_ADDRESS, 32'h2, 32'h0, "fill with RUN written meanwhile");
    while (output_total < CHUNK) @(output_total);
    if (chunk_cycles[0] - fill_start < longint'(WEIGHT_FILL) + longint'(CHUNK) * longint'(FRAME_PASSES))
      fail($sformatf("chunk done %0d cycles after the fill began, too early to have waited for the fill",
                     chunk_cycles[0] - fill_start));
    reg_write(CTRL_ADDRESS, 32'h0);
    reg_poll(STATUS_ADDRESS, 32'h1, 32'h1, "stop after the fill");
    reg_write(ECC_COUNT_ADDRESS, 32'h0);

    // Write words with single errors into bank 0 and double errors into bank 1
    bad_words = 1366;
    reg_write(INJECT_DATA_ADDRESS, 32'h0000_0020);
    reg_write(WADDR_ADDRESS, waddr_value(0, 0));
    for (int address = 0; address < bad_words; address++) reg_write(WDATA_ADDRESS, 32'h0);
    reg_write(INJECT_DATA_ADDRESS, 32'h0);
    reg_write(INJECT_CHECK_ADDRESS, 32'h0000_0003);
    reg_write(WADDR_ADDRESS, waddr_value(1, 0));
    for (int address = 0; address < bad_words; address++) reg_write(WDATA_ADDRESS, 32'h0);
    reg_write(INJECT_CHECK_ADDRESS, 32'h0);
    progress($sformatf("%0d words with errors written in banks 0 and 1", bad_words));

    // Refuse weight access while RUN is 1
    reg_write(CTRL_ADDRESS, 32'h1);
    reg_write(WADDR_ADDRESS, waddr_value(3, 77));
    reg_write(WDATA_ADDRESS, 32'h0000_0001, 1'b1);
    reg_expect(WADDR_ADDRESS, WADDR_MASK, waddr_value(3, 77), "ADDR after a write while running");

    // Refuse weight access and fill while a chunk is in process
    for (int index = 0; index < CHUNK; index++) send_sample(6, $urandom());
    wait_inputs_taken();
    wait_cycles(5000);
    reg_write(WDATA_ADDRESS, 32'h0000_0001, 1'b1);
    reg_read(WDATA_ADDRESS, data, 1'b1);
    reg_write(CTRL_ADDRESS, 32'h2, 1'b1);
    reg_write(CTRL_ADDRESS, 32'h3, 1'b1);
    reg_expect(CTRL_ADDRESS, CTRL_MASK, 32'h1, "RUN after a refused fill");
    reg_expect(STATUS_ADDRESS, 32'h3, 32'h0, "no fill while running");
    reg_expect(WADDR_ADDRESS, WADDR_MASK, waddr_value(3, 77), "ADDR after refused access while running");
    reg_write(CTRL_ADDRESS, 32'h0);
    reg_write(WDATA_ADDRESS, 32'h0000_0001, 1'b1);
    reg_poll(STATUS_ADDRESS, 32'h1, 32'h1, "stop after a chunk with errors");
    if (output_total != 2 * CHUNK) fail($sformatf("%0d outputs after the second chunk", output_total));

    // Count every engine read of a word with an error
    reg_expect(ECC_COUNT_ADDRESS, FULL_MASK, (32'(CHUNK * bad_words) << 16) | 32'(CHUNK * bad_words),
               "errors counted in one chunk of engine reads");
    reg_expect(STATUS_ADDRESS, STATUS_MASK, 32'hD, "sticky bits from engine reads");
    if (!irq) fail("no irq after double errors in engine reads");
    reg_expect(WADDR_ADDRESS, WADDR_MASK, waddr_value(3, 77), "ADDR after the stop");
    weight_expect(3, 77, 32'h0, "refused write reached the bank");

    // Take either term from the same engine reads
    irq_settles(1'b1, "DOUBLE from engine reads with IRQ_ENABLE[0]");
    reg_write(IRQ_ENABLE_ADDRESS, 32'h3);
    reg_write(IRQ_ENABLE_ADDRESS, 32'h2);
    irq_settles(1'b1, "SINGLE from engine reads with IRQ_ENABLE[1]");
    irq_free();
    reg_write(IRQ_ENABLE_ADDRESS, 32'h0);
    irq_settles(1'b0, "errors from engine reads with IRQ_ENABLE clear");
    irq_free();
    reg_write(IRQ_ENABLE_ADDRESS, 32'h2);
    irq_settles(1'b1, "SINGLE from engine reads with IRQ_ENABLE[1] again");
    irq_free();

    // Add up several banks in one cycle, then saturate both counters, with two more chunks
    count_bank_errors(bad_words);
    reg_expect(CHUNKS_ADDRESS, FULL_MASK, 32'd4, "chunk count");
    reg_write(ECC_COUNT_ADDRESS, 32'h0);
    check_quiet(2000, "zero-weight chunks");
    meet_engine_errors();
    clear_status_bits();
    meet_status_clear();
    progress($sformatf("longest APB access took %0d wait states", apb_max_waits));
    progress($sformatf("irq settled at most %0d pclk cycles after an access completed", irq_max_edges));
  endtask

  // Errors of several banks in one cycle and saturation

  localparam logic [31:0] SINGLE_CHECK = 32'h01;
  localparam logic [31:0] DOUBLE_CHECK = 32'h03;

  // Write zero words from a start address with the check-bit mask applied, so that the data stays zero
  task automatic plant_errors(input int bank, input int first, input int count, input logic [31:0] check_mask);
    reg_write(INJECT_CHECK_ADDRESS, check_mask);
    reg_write(WADDR_ADDRESS, waddr_value(bank, first));
    for (int index = 0; index < count; index++) reg_write(WDATA_ADDRESS, 32'h0);
    reg_write(INJECT_CHECK_ADDRESS, 32'h0);
  endtask

  // Banks 0 and 1 hold a single and a double error in words 0 to bad_words - 1, and the counters hold one chunk of them
  task automatic count_bank_errors(input int bad_words);
    int          previous;
    int          chunk_errors;
    int          crossing_start;
    int          crossing_end;
    logic [31:0] data;

    // Plant three mask-layer words: single errors in every bank, double errors in every bank, and single errors
    // in the even banks with double errors in the odd ones
    progress("errors of several banks in one cycle");
    for (int bank = 0; bank < BANKS; bank++) begin
      plant_errors(bank, MASK_BASE, 1, SINGLE_CHECK);
      plant_errors(bank, MASK_BASE + 1, 1, DOUBLE_CHECK);
      plant_errors(bank, MASK_BASE + 2, 1, bank % 2 == 0 ? SINGLE_CHECK : DOUBLE_CHECK);
    end

    // Count every bank's error of each read in one chunk
    previous = CHUNK * bad_words;
    chunk_errors = CHUNK * (bad_words + BANKS + BANKS / 2);
    reg_write(CTRL_ADDRESS, 32'h1);
    for (int index = 0; index < CHUNK; index++) send_sample(6, $urandom());
    wait_delivered(3 * CHUNK);
    reg_expect(ECC_COUNT_ADDRESS, FULL_MASK, 32'(previous + chunk_errors) * 32'h0001_0001,
               "errors of several banks in one cycle counted in one chunk");
    reg_expect(STATUS_ADDRESS, STATUS_MASK, 32'hC, "sticky bits from errors of several banks");

    // Give banks 2 and 3 a single and a double error in the words of the last layer that reads words below
    // bad_words, so that each read there adds two of each kind and the next chunk steps over 0xFFFF
    reg_write(CTRL_ADDRESS, 32'h0);
    reg_poll(STATUS_ADDRESS, 32'h1, 32'h1, "stop before the saturating chunk");
    plant_errors(2, CROSSING_BASE, bad_words - CROSSING_BASE, SINGLE_CHECK);
    plant_errors(3, CROSSING_BASE, bad_words - CROSSING_BASE, DOUBLE_CHECK);
    crossing_start = previous + chunk_errors + CHUNK * CROSSING_BASE;
    crossing_end = crossing_start + 2 * CHUNK * (bad_words - CROSSING_BASE);
    if (crossing_start >= 32'hFFFF || crossing_end <= 32'hFFFF || crossing_start % 2 != 0)
      fail($sformatf("the saturating chunk counts from %0d to %0d, which does not step over 0xFFFF by two",
                     crossing_start, crossing_end));
    progress($sformatf("saturating chunk counts from %0d in steps of two", crossing_start));

    // Saturate both counters and hold them at 0xFFFF through further errors
    reg_write(CTRL_ADDRESS, 32'h1);
    for (int index = 0; index < CHUNK; index++) send_sample(6, $urandom());
    wait_outputs("zero-weight chunks");
    reg_expect(ECC_COUNT_ADDRESS, FULL_MASK, FULL_MASK, "saturated error counters");
    reg_write(CTRL_ADDRESS, 32'h0);
    reg_poll(STATUS_ADDRESS, 32'h1, 32'h1, "stop after the saturating chunk");
    weight_read(0, 0, data);
    reg_expect(WCHECK_ADDRESS, 32'h300, 32'h100, "single error read after saturation");
    weight_read(1, 0, data);
    reg_expect(WCHECK_ADDRESS, 32'h300, 32'h200, "double error read after saturation");
    reg_expect(ECC_COUNT_ADDRESS, FULL_MASK, FULL_MASK, "error counters held at 0xFFFF");
    reg_expect(STATUS_ADDRESS, STATUS_MASK, 32'hD, "sticky bits after saturation");

    // Clear the planted words, so that only banks 0 and 1 hold errors again
    plant_errors(2, CROSSING_BASE, bad_words - CROSSING_BASE, 32'h0);
    plant_errors(3, CROSSING_BASE, bad_words - CROSSING_BASE, 32'h0);
    for (int bank = 0; bank < BANKS; bank++) plant_errors(bank, MASK_BASE, 3, 32'h0);
    reg_write(CTRL_ADDRESS, 32'h1);
  endtask

  // Write IRQ_ENABLE and ECC_COUNT while engine reads find a single and a double error in nearly every cycle
  task automatic meet_engine_errors();
    logic [31:0] count;
    logic [31:0] later;
    longint      start;
    longint      limit;

    reg_write(IRQ_ENABLE_ADDRESS, 32'h0);
    reg_write(ECC_COUNT_ADDRESS, 32'h0);
    irq_settles(1'b0, "IRQ_ENABLE clear before the errors");
    reg_expect(STATUS_ADDRESS, STATUS_MASK, 32'h0, "status before the errors");

    // Start a chunk over banks 0 and 1, which hold errors in words 0 to 1365
    for (int index = 0; index < CHUNK; index++) expected_queue[6].push_back(32'h0);
    expected_total += CHUNK;
    for (int index = 0; index < CHUNK; index++) send_sample(6, $urandom());
    reg_poll(STATUS_ADDRESS, 32'h8, 32'h8, "first single error of the chunk");
    progress("engine reads find errors, writes meet them");

    // Writes that leave IRQ_ENABLE[1] clear keep irq low
    for (int round = 0; round < 4; round++) begin
      repeat ($urandom_range(0, 7)) @(posedge pclk);
      if (round % 2 == 0) reg_write(ECC_COUNT_ADDRESS, 32'h0);
      else reg_write(IRQ_ENABLE_ADDRESS, 32'h0);
      reg_expect(STATUS_ADDRESS, 32'h8, 32'h8, "SINGLE while errors arrive with IRQ_ENABLE clear");
    end
    irq_settles(1'b0, "writes meeting errors with IRQ_ENABLE clear");

    // A write that sets IRQ_ENABLE[1] raises irq
    irq_free();
    reg_write(IRQ_ENABLE_ADDRESS, 32'h2);
    irq_settles(1'b1, "IRQ_ENABLE[1] written while errors arrive");
    reg_expect(IRQ_ENABLE_ADDRESS, FULL_MASK, 32'h2, "IRQ_ENABLE written while errors arrive");

    // ECC_COUNT writes clear the counters and keep irq high without a gap
    for (int round = 0; round < 8; round++) begin
      repeat ($urandom_range(0, 7)) @(posedge pclk);
      start = cycle;
      reg_write(ECC_COUNT_ADDRESS, $urandom());
      reg_read(ECC_COUNT_ADDRESS, count);
      limit = cycle - start;
      if (count[15:0] == 16'h0 || longint'(count[15:0]) > limit || longint'(count[31:16]) > limit)
        fail($sformatf("ECC_COUNT reads 0x%08h %0d cycles after a write that met errors", count, limit));
      reg_expect(STATUS_ADDRESS, 32'hC, 32'hC, "sticky bits after ECC_COUNT met errors");
    end
    irq_settles(1'b1, "ECC_COUNT written while errors arrive with IRQ_ENABLE[1]");

    // Clearing one enable keeps irq while the other term holds
    reg_write(IRQ_ENABLE_ADDRESS, 32'h3);
    reg_write(IRQ_ENABLE_ADDRESS, 32'h1);
    reg_write(ECC_COUNT_ADDRESS, 32'h0);
    reg_write(IRQ_ENABLE_ADDRESS, 32'h3);
    reg_write(IRQ_ENABLE_ADDRESS, 32'h2);
    reg_write(ECC_COUNT_ADDRESS, 32'h0);
    irq_settles(1'b1, "one enable cleared while errors arrive");

    // A write that clears IRQ_ENABLE[1] drops irq while errors keep arriving
    irq_free();
    reg_write(IRQ_ENABLE_ADDRESS, 32'h0);
    irq_settles(1'b0, "IRQ_ENABLE cleared while errors arrive");
    reg_expect(IRQ_ENABLE_ADDRESS, FULL_MASK, 32'h0, "IRQ_ENABLE cleared while errors arrive");
    reg_expect(STATUS_ADDRESS, 32'hC, 32'hC, "sticky bits with IRQ_ENABLE cleared");

    // Check that the errors went on through every write
    reg_read(ECC_COUNT_ADDRESS, count);
    reg_read(ECC_COUNT_ADDRESS, later);
    if (later[15:0] <= count[15:0]) fail("the engine reads stopped finding errors before the last write");
    wait_outputs("chunk with writes meeting errors");
    irq_free();
    reg_write(ECC_COUNT_ADDRESS, 32'h0);
    reg_expect(CHUNKS_ADDRESS, FULL_MASK, 32'd5, "chunk count");
  endtask

  // Sticky bits cleared through STATUS (release 1.3)

  int single_total = 0;
  int double_total = 0;

  // Take one error by a WDATA read of word 0 in bank 0 (single) or bank 1 (double)
  task automatic take_error(input bit double_error);
    logic [31:0] data;
    weight_read(double_error ? 1 : 0, 0, data);
    if (double_error) double_total++;
    else single_total++;
  endtask

  function automatic logic [31:0] count_value();
    return (32'(double_total) << 16) | 32'(single_total);
  endfunction

  // Write STATUS and check both sticky bits and both counters
  task automatic status_write(input logic [31:0] data, input logic [31:0] expected, input string what);
    reg_write(STATUS_ADDRESS, data);
    reg_expect(STATUS_ADDRESS, STATUS_MASK, expected, what);
    reg_expect(ECC_COUNT_ADDRESS, FULL_MASK, count_value(), {what, ", counters"});
  endtask

  task automatic clear_status_bits();
    progress("sticky bits cleared through STATUS");

    // Stop the engine and start from clear bits
    reg_write(CTRL_ADDRESS, 32'h0);
    reg_poll(STATUS_ADDRESS, 32'h1, 32'h1, "stop before the STATUS writes");
    reg_write(IRQ_ENABLE_ADDRESS, 32'h0);
    reg_write(ECC_COUNT_ADDRESS, 32'h0);
    single_total = 0;
    double_total = 0;
    take_error(1'b0);
    take_error(1'b1);
    reg_expect(STATUS_ADDRESS, STATUS_MASK, 32'hD, "both sticky bits before the STATUS writes");

    // Leave both bits for writes of 0, of bits 0 and 1 and of every bit above 3
    status_write(32'h0, 32'hD, "STATUS written 0");
    status_write(32'h3, 32'hD, "STATUS written with bits 0 and 1");
    status_write(32'hFFFF_FFF3, 32'hD, "STATUS written with every bit but 2 and 3");

    // Clear each bit alone, then both
    status_write(32'h8, 32'h5, "SINGLE cleared alone");
    take_error(1'b0);
    status_write(32'h4, 32'h9, "DOUBLE cleared alone");
    take_error(1'b1);
    status_write(32'hC, 32'h1, "both bits cleared");
    take_error(1'b0);
    take_error(1'b1);
    status_write(FULL_MASK, 32'h1, "STATUS written with every bit");
    status_write(32'hC, 32'h1, "bits cleared again while clear");

    // Drop irq by clearing the enabled bit and raise it again by a new error
    reg_write(IRQ_ENABLE_ADDRESS, 32'h2);
    irq_settles(1'b0, "IRQ_ENABLE[1] with both bits clear");
    irq_free();
    take_error(1'b0);
    irq_settles(1'b1, "single error with IRQ_ENABLE[1]");
    reg_write(STATUS_ADDRESS, 32'h4);
    irq_settles(1'b1, "DOUBLE cleared while SINGLE holds irq");
    irq_free();
    reg_write(STATUS_ADDRESS, 32'h8);
    irq_settles(1'b0, "SINGLE cleared with IRQ_ENABLE[1]");
    irq_free();
    take_error(1'b0);
    irq_settles(1'b1, "single error after the SINGLE clear");
    irq_free();
    reg_write(IRQ_ENABLE_ADDRESS, 32'h1);
    irq_settles(1'b0, "IRQ_ENABLE[0] with SINGLE alone");
    irq_free();
    take_error(1'b1);
    irq_settles(1'b1, "double error with IRQ_ENABLE[0]");
    reg_write(STATUS_ADDRESS, 32'h8);
    irq_settles(1'b1, "SINGLE cleared while DOUBLE holds irq");
    irq_free();
    reg_write(STATUS_ADDRESS, 32'h4);
    irq_settles(1'b0, "DOUBLE cleared with IRQ_ENABLE[0]");
    irq_free();
    take_error(1'b1);
    irq_settles(1'b1, "double error after the DOUBLE clear");
    reg_expect(STATUS_ADDRESS, STATUS_MASK, 32'h5, "DOUBLE from the last error");
    reg_expect(ECC_COUNT_ADDRESS, FULL_MASK, count_value(), "counters after the clears");
    irq_free();

    // Keep a double error taken after the single-error handler read STATUS
    progress("double error inside the window of the single-error handler");
    reg_write(STATUS_ADDRESS, 32'hC);
    reg_write(IRQ_ENABLE_ADDRESS, 32'h3);
    irq_settles(1'b0, "both enables with both bits clear");
    irq_free();
    take_error(1'b0);
    irq_settles(1'b1, "single error with both enables");
    irq_free();
    reg_expect(STATUS_ADDRESS, STATUS_MASK, 32'h9, "STATUS read by the handler");
    reg_write(IRQ_ENABLE_ADDRESS, 32'h1);
    take_error(1'b1);
    irq_settles(1'b1, "double error after the handler read STATUS");
    reg_write(STATUS_ADDRESS, 32'h8);
    irq_settles(1'b1, "double error kept through the handler's clear");
    reg_expect(STATUS_ADDRESS, STATUS_MASK, 32'h5, "DOUBLE kept by the handler's clear");
    reg_expect(ECC_COUNT_ADDRESS, FULL_MASK, count_value(), "double count kept by the handler's clear");
    irq_free();

    // A write of ECC_COUNT still clears both bits and both counters
    reg_write(ECC_COUNT_ADDRESS, 32'h0);
    irq_settles(1'b0, "ECC_COUNT written after the handler's clear");
    irq_free();
    reg_expect(STATUS_ADDRESS, STATUS_MASK, 32'h1, "sticky bits after ECC_COUNT");
    reg_expect(ECC_COUNT_ADDRESS, FULL_MASK, 32'h0, "ECC_COUNT after its write");
    reg_write(IRQ_ENABLE_ADDRESS, 32'h0);
  endtask

  // Meetings of clears and engine reads, placed to the clk cycle

  localparam int MEET_WORD  = 6;
  localparam int MEET_STEP  = 32;
  localparam int MEET_LIMIT = 1024;
  localparam int MEET_POLLS = 40;

  // Restart the core on one chunk and write a register a number of clk cycles after its last sample
  task automatic meet_trial(input int lead, input logic [11:0] address, input logic [31:0] data,
                            input logic [31:0] enables, input bit wait_error, output logic [31:0] status,
                            output logic [31:0] count);
    int ratio;
    int pclk_edges;
    int delay;
    int polls;
    ratio = int'(pclk_period / clk_period);
    pclk_edges = (lead + ratio - 1) / ratio;
    delay = pclk_edges * ratio - lead;

    // Reset the core alone, which keeps the weights and gives the engine the same start each time
    clk_drive_point();
    pulse_reset(1'b1, 1'b0);
    wait_core_ready("meeting trial");
    reg_write(IRQ_ENABLE_ADDRESS, enables);
    reg_write(CTRL_ADDRESS, 32'h1);
    for (int index = 0; index < CHUNK - 1; index++) send_sample(6, 32'h0);
    wait_inputs_taken();
    wait_cycles(16);

    // Offer the last sample delay cycles after a pclk edge and start the write pclk_edges later
    pclk_drive_point();
    fork
      begin
        wait_cycles(delay);
        send_sample(6, 32'h0);
      end
      begin
        repeat (pclk_edges) pclk_drive_point();
        reg_write(address, data);
      end
    join

    // Read the outcome once the error has surely been taken
    polls = 0;
    do begin
      reg_read(ECC_COUNT_ADDRESS, count);
      polls++;
    end while (wait_error && count == 32'h0 && polls < MEET_POLLS);
    reg_read(STATUS_ADDRESS, status);
    reg_read(ECC_COUNT_ADDRESS, count);
    status &= 32'hC;
  endtask

  // Clear both bits through STATUS and report whether the error was kept
  task automatic status_meet(input int lead, output bit kept);
    logic [31:0] status;
    logic [31:0] count;
    meet_trial(lead, STATUS_ADDRESS, 32'hC, 32'h0, 1'b1, status, count);
    kept = status == 32'hC;
    if (count != 32'h0001_0001)
      fail($sformatf("STATUS clear %0d cycles after the last sample: ECC_COUNT reads 0x%08h, expected 0x00010001",
                     lead, count));
    if (status != 32'hC && status != 32'h0)
      fail($sformatf("STATUS clear %0d cycles after the last sample: SINGLE and DOUBLE from one read differ, 0x%h",
                     lead, status));
  endtask

  task automatic meet_check(input int lead, input logic [11:0] address, input logic [31:0] data,
                            input logic [31:0] expected_status, input logic [31:0] expected_count,
                            input string what);
    logic [31:0] status;
    logic [31:0] count;
    meet_trial(lead, address, data, 32'h0, 1'b0, status, count);
    if (status != expected_status || count != expected_count)
      fail($sformatf("%s: STATUS bits 0x%h and ECC_COUNT 0x%08h, expected 0x%h and 0x%08h", what, status, count,
                     expected_status, expected_count));
  endtask

  // Find the last lead at which a STATUS clear keeps an engine error, and meet ECC_COUNT writes there. Every
  // clk-domain write is taken to land the same number of cycles after its pclk edge, so both clears land on the
  // error's edge at that lead.
  task automatic meet_status_clear();
    int          low;
    int          high;
    int          middle;
    int          trials = 0;
    bit          kept;
    logic [31:0] status;
    logic [31:0] count;

    // Plant one error of each kind in the first column of block 0's forward intra LSTM, read once a forward step
    progress("clears meeting engine reads at single-cycle steps");
    reg_write(CTRL_ADDRESS, 32'h0);
    reg_poll(STATUS_ADDRESS, 32'h1, 32'h1, "stop before planting the meeting errors");
    fill_weights();
    reg_write(INJECT_DATA_ADDRESS, 32'h0000_0020);
    weight_write(0, MEET_WORD, 32'h0);
    reg_write(INJECT_DATA_ADDRESS, 32'h0);
    reg_write(INJECT_CHECK_ADDRESS, 32'h0000_0003);
    weight_write(1, MEET_WORD, 32'h0);
    reg_write(INJECT_CHECK_ADDRESS, 32'h0);

    // Step the clear later until it lands after the error, then halve the step
    low = 0;
    status_meet(low, kept);
    trials++;
    if (!kept) begin
      fail($sformatf("a STATUS clear started with the last sample loses the first error of word %0d", MEET_WORD));
      return;
    end
    high = low;
    while (kept && high < MEET_LIMIT) begin
      low = high;
      high += MEET_STEP;
      status_meet(high, kept);
      trials++;
    end
    if (kept) begin
      fail($sformatf("a STATUS clear %0d cycles after the last sample keeps the error", high));
      return;
    end
    while (high - low > 1) begin
      middle = (low + high) / 2;
      status_meet(middle, kept);
      trials++;
      if (kept) low = middle;
      else high = middle;
    end
    progress($sformatf("STATUS clear keeps the error up to %0d cycles after the last sample, %0d trials", low,
                       trials));

    // Write ECC_COUNT on the edge of the error and on the next one
    meet_check(low, ECC_COUNT_ADDRESS, 32'h0, 32'hC, 32'h0001_0001, "ECC_COUNT written on the edge of the error");
    meet_check(low + 1, ECC_COUNT_ADDRESS, 32'h0, 32'h0, 32'h0, "ECC_COUNT written one edge after the error");

    // Clear one bit on the edge of the error and on the next one
    meet_check(low, STATUS_ADDRESS, 32'h8, 32'hC, 32'h0001_0001, "SINGLE cleared on the edge of the error");
    meet_check(low, STATUS_ADDRESS, 32'h4, 32'hC, 32'h0001_0001, "DOUBLE cleared on the edge of the error");
    meet_check(low + 1, STATUS_ADDRESS, 32'h4, 32'h8, 32'h0001_0001, "DOUBLE cleared one edge after the error");

    // Take the double error while the handler's SINGLE clear crosses, with IRQ_ENABLE[0] set
    meet_trial(low + 1, STATUS_ADDRESS, 32'h8, 32'h1, 1'b0, status, count);
    if (status != 32'h4 || count != 32'h0001_0001)
      fail($sformatf("double error while the handler's clear crosses: STATUS bits 0x%h and ECC_COUNT 0x%08h", status,
                     count));
    irq_settles(1'b1, "double error while the handler's clear crosses");
    irq_free();
  endtask

  // Resets in mid-traffic

  int     dummy_stream = 7;
  bit     feed_go = 1'b0;
  longint dummy_accept_cycle = 0;
  longint rise_cycle = 0;

  // Offer a sample through reset and fill, then feed the case once configured
  task automatic feed_after_reset();
    feed_busy = 1'b1;
    send_sample(dummy_stream, 32'h0);
    wait_inputs_taken();
    dummy_accept_cycle = last_accept_cycle;
    while (!feed_go) @(feed_go);
    feed_case();
  endtask

  // Reset the core alone or with the APB side in mid-traffic, then run the case afresh
  task automatic reset_mid_traffic(input bit apb_too, input bit during_input, input string what);
    apb_result_t result;
    longint      deadline;
    int          target;

    // Reset while samples go in, or while a chunk's outputs come out under backpressure
    out_ready_mode = 1;
    if (during_input) begin
      target = $urandom_range(8, 40);
      while (accepted_total < target) @(accepted_total);
    end
    else begin
      target = CHUNK + $urandom_range(1, 14);
      while (output_total < target) @(output_total);
    end
    wait_cycles($urandom_range(0, 30));
    clk_drive_point();
    progress($sformatf("%s asserted with %0d samples in and %0d outputs out", what, accepted_total, output_total));
    feed_stop = 1'b1;
    rst_n = 1'b0;
    if (apb_too) presetn = 1'b0;
    fork
      begin
        #(reset_hold_ns() * 1ns);
        rst_n = 1'b1;
        if (apb_too) presetn = 1'b1;
        rise_cycle = cycle;
      end
      begin
        // Arm the fresh run once the reset has acted
        while (core_low_cycles < 3) @(core_low_cycles);
        while (feed_busy) @(feed_busy);
        arm_expected();
        out_ready_mode = 0;
        feed_stop = 1'b0;
        feed_go = 1'b0;
        dummy_accept_cycle = 0;
        fork
          feed_after_reset();
        join_none
      end
      begin
        // Access a clk-domain register while rst_n is held, then during the fill
        if (!apb_too) begin
          @(posedge pclk);
          apb_transfer(1'b0, CTRL_ADDRESS, 32'h0, result);
          if (!result.done || !result.error) fail("access during the core reset does not complete with pslverr");
          apb_transfer(1'b1, SHIFT_ADDRESS, 32'h1F, result);
          if (!result.done || !result.error || result.waits != 0)
            fail("access during the state-bank fill does not complete at once with pslverr");

          // Write IRQ_ENABLE from the first pclk cycle after rst_n rises, which must have no effect
          while (!rst_n) @(rst_n);
          apb_transfer(1'b1, IRQ_ENABLE_ADDRESS, 32'h3, result);
          if (!result.done || !result.error || result.waits != 0)
            fail("IRQ_ENABLE write right after rst_n rises does not complete at once with pslverr");
        end
      end
    join

    // Read ID in the fourth pclk cycle after presetn
    if (apb_too) check_id_after_release(what);

    // Poll until ready, which must come within the stated time
    wait_core_ready(what);
    deadline = rise_cycle + longint'(READY_CYCLES) + longint'(4.0 * pclk_period / clk_period + 0.5);
    if (last_refused_cycle > deadline)
      fail($sformatf("%s: access starting %0d cycles after release is refused", what, last_refused_cycle - rise_cycle));
    while (dummy_accept_cycle == 0) @(dummy_accept_cycle);
    if (dummy_accept_cycle - rise_cycle > longint'(READY_CYCLES)
        || dummy_accept_cycle - rise_cycle < longint'(STATE_FILL))
      fail($sformatf("%s: in_ready rises %0d cycles after release", what, dummy_accept_cycle - rise_cycle));
    progress($sformatf("%s released, in_ready after %0d cycles, APB ready after %0d", what,
                       dummy_accept_cycle - rise_cycle, ready_cycle - rise_cycle));
    if (irq) fail($sformatf("%s: irq high after the reset", what));
    check_reset_values(what);

    // Drop the sample taken after reset unless its stream is unused
    if (case_streams[dummy_stream]) clear_stream(dummy_stream);
    staged[dummy_stream] = 0;

    // Restart without reloading weights
    reg_write(SHIFT_ADDRESS, case_shift());
    reg_write(CTRL_ADDRESS, 32'h1);
    feed_go = 1'b1;
  endtask

  // Core reset against one input sample, with the output stalled
  localparam int TRIAL_EDGES = 5;

  task automatic reset_edge_trial(input int offered_edge);
    bit     valid_ahead [TRIAL_EDGES + 2];
    int     taken_edge = 0;
    int     fall_edge = 0;
    longint start;
    string  what;

    // Stall the first output of a fresh chunk, with the input idle
    what = $sformatf("sample offered for edge %0d after rst_n falls", offered_edge);
    out_ready_mode = 2;
    reg_write(CTRL_ADDRESS, 32'h1);
    for (int index = 0; index < CHUNK; index++) send_sample(0, $urandom());
    wait_inputs_taken();
    start = cycle;
    while (!out_valid && cycle - start < longint'(OUTPUT_TIMEOUT)) wait_cycles(64);
    @(negedge clk);
    if (!out_valid || !in_ready)
      fail($sformatf("%s: out_valid %0b and in_ready %0b before the reset", what, out_valid, in_ready));

    // Drop rst_n between edges 0 and 1, and offer the sample across one edge alone
    clk_drive_point();
    rst_n = 1'b0;
    fork
      begin
        #(reset_hold_ns() * 1ns);
        rst_n = 1'b1;
      end
      begin
        for (int edge_index = 1; edge_index <= TRIAL_EDGES + 1; edge_index++) begin
          in_valid = edge_index == offered_edge;
          in_stream = 3'($urandom());
          in_data = $urandom();
          @(negedge clk);
          valid_ahead[edge_index] = out_valid;
          if (in_valid && in_ready) taken_edge = edge_index;
          clk_drive_point();
        end
        in_valid = 1'b0;
      end
    join

    // Find the edge at which the reset withdraws the output
    for (int edge_index = 1; edge_index <= TRIAL_EDGES && fall_edge == 0; edge_index++) begin
      if (valid_ahead[edge_index] && !valid_ahead[edge_index + 1]) fall_edge = edge_index;
    end
    if (!valid_ahead[1]) fail($sformatf("%s: no output offered when rst_n falls", what));
    else if (fall_edge == 0)
      fail($sformatf("%s: out_valid still high %0d edges after rst_n falls", what, TRIAL_EDGES));
    else if (fall_edge < 2 || fall_edge > 3)
      fail($sformatf("%s: out_valid falls at edge %0d, not two or three edges after rst_n falls", what, fall_edge));
    if (taken_edge != 0 && fall_edge != 0 && taken_edge >= fall_edge)
      fail($sformatf("%s: taken at edge %0d, and the core reset withdraws the offered output at edge %0d", what,
                     taken_edge, fall_edge));
    progress($sformatf("%s: %s, out_valid falls at edge %0d", what,
                       taken_edge == 0 ? "not taken" : $sformatf("taken at edge %0d", taken_edge), fall_edge));
    wait_core_ready(what);
  endtask

  task automatic run_reset_core();
    power_up();
    read_case("short");
    program_case();

    // Offer a sample for each of the first edges after rst_n falls
    for (int edge_index = 1; edge_index <= TRIAL_EDGES; edge_index++) reset_edge_trial(edge_index);
    out_ready_mode = 0;
    reg_write(SHIFT_ADDRESS, case_shift());

    dummy_stream = 7;
    for (int stream = 0; stream < STREAMS; stream++) begin
      if (!case_streams[stream]) dummy_stream = stream;
    end

    // Raise irq from a single error in a word the engine never reads
    reg_write(INJECT_DATA_ADDRESS, 32'h0000_0001);
    weight_write(BANKS - 2, 2040, 32'h0);
    weight_expect(BANKS - 2, 2040, 32'h0, "single error corrected");
    reg_write(IRQ_ENABLE_ADDRESS, 32'h3);
    irq_settles(1'b1, "single error with both enables");
    irq_free();
    start_case();
    reset_mid_traffic(1'b0, seed % 2 == 1, "core reset");

    // Set IRQ_ENABLE[1] again for the reset of both sides
    reg_write(IRQ_ENABLE_ADDRESS, 32'h2);
    reg_expect(IRQ_ENABLE_ADDRESS, FULL_MASK, 32'h2, "IRQ_ENABLE before both resets");
    reset_mid_traffic(1'b1, seed % 2 == 0, "both resets");
    wait_outputs("after both resets");
    check_quiet(4000, "after both resets");
  endtask

  // APB reset alone, idle and during a transfer, with the engine running
  task automatic run_reset_apb();
    apb_result_t result;
    apb_result_t write_result;
    logic [31:0] data;
    logic [31:0] enables;
    int          delay;
    int          setups;
    power_up();
    read_case("short");
    program_case();

    // Raise irq from a single and a double error in words the engine never reads
    reg_write(INJECT_DATA_ADDRESS, 32'h0000_0001);
    weight_write(LAST_BANK, 2046, 32'h0);
    reg_write(INJECT_DATA_ADDRESS, 32'h0000_0003);
    weight_write(LAST_BANK, 2047, 32'h0);
    reg_write(INJECT_DATA_ADDRESS, 32'h0);
    weight_read(LAST_BANK, 2046, data);
    reg_write(IRQ_ENABLE_ADDRESS, 32'h2);
    irq_settles(1'b1, "single error with IRQ_ENABLE[1]");
    irq_free();
    weight_read(LAST_BANK, 2047, data);
    reg_write(IRQ_ENABLE_ADDRESS, 32'h1);
    repeat (4) @(posedge pclk);
    if (!irq) fail("no irq after a double error");
    start_case();

    for (int round = 0; round < 2; round++) begin
      // Hold irq by SINGLE alone in the first round and by both terms in the second
      enables = round == 0 ? 32'h2 : 32'h3;
      reg_write(IRQ_ENABLE_ADDRESS, enables);
      irq_settles(1'b1, $sformatf("IRQ_ENABLE 0x%0h before presetn", enables));
      irq_free();
      while (chunks_completed < round + 1) @(chunks_completed);
      wait_cycles($urandom_range(1000, 10000));
      write_result = '0;
      if (round == 0) begin
        // Reset the idle slave
        pclk_drive_point();
        progress("presetn asserted with the bus idle");
        pulse_reset(1'b0, 1'b1);
      end
      else begin
        // Reset in the middle of a write
        delay = $urandom_range(0, 5);
        setups = apb_setups;
        progress($sformatf("presetn asserted %0d pclk cycles into a write", delay));
        fork
          apb_transfer(1'b1, INJECT_CHECK_ADDRESS, 32'h7F, write_result);
          begin
            while (apb_setups <= setups) @(apb_setups);
            repeat (delay) pclk_drive_point();
            #(clk_period * 1ns);
            pulse_reset(1'b0, 1'b1);
          end
        join
      end

      // Access clk-domain registers from the fourth pclk cycle after release
      wait_apb_release();
      apb_transfer(1'b0, IRQ_ENABLE_ADDRESS, 32'h0, result);
      if (!result.done || result.error || result.data != enables)
        fail($sformatf("IRQ_ENABLE read in the fourth pclk cycle after presetn gives pslverr %0b, data 0x%08h",
                       result.error, result.data));
      apb_transfer(1'b0, CTRL_ADDRESS, 32'h0, result);
      if (!result.done || result.error || result.data[1:0] != 2'b01)
        fail($sformatf("CTRL read right after presetn gives pslverr %0b, data 0x%08h", result.error, result.data));
      repeat (4) @(posedge pclk);
      if (!irq) fail($sformatf("irq does not return after presetn with IRQ_ENABLE 0x%0h", enables));

      // Nothing repeated or made up
      reg_expect(SHIFT_ADDRESS, SHIFT_MASK, case_shift(), "SHIFT after presetn");
      reg_expect(IRQ_ENABLE_ADDRESS, FULL_MASK, enables, "IRQ_ENABLE after presetn");
      reg_expect(STATUS_ADDRESS, STATUS_MASK, 32'hC, "STATUS after presetn");
      reg_expect(ECC_COUNT_ADDRESS, FULL_MASK, 32'h0001_0001, "ECC_COUNT after presetn");
      reg_expect(WADDR_ADDRESS, WADDR_MASK, waddr_value(LAST_BANK, 0), "WADDR after presetn");
      reg_expect(INJECT_DATA_ADDRESS, FULL_MASK, 32'h0, "INJECT_DATA after presetn");
      reg_expect(CLEAR_ADDRESS, 32'hFF, 32'h0, "CLEAR after presetn");
      reg_read(INJECT_CHECK_ADDRESS, data);
      if (data[6:0] != 7'h00 && data[6:0] != 7'h7F) fail($sformatf("INJECT_CHECK reads 0x%02h after presetn", data));
      if (write_result.done && data[6:0] != 7'h7F) fail("write completed before presetn is lost");
      if (write_result.done && write_result.error) fail("write completed with pslverr at presetn");
      reg_write(INJECT_CHECK_ADDRESS, 32'h0);
    end
    wait_outputs("APB resets");
    check_quiet(4000, "APB resets");
    reg_expect(CHUNKS_ADDRESS, FULL_MASK, 32'(chunks_completed), "chunk count after APB resets");
  endtask

  // Resets in each cycle of a transfer

  task automatic run_reset_in_transfer();
    localparam int          SWEEP = 80;
    localparam logic [31:0] SENTINEL = 32'hC0DE_0001;
    apb_result_t write_result;
    apb_result_t result;
    logic [31:0] data;
    logic [31:0] value;
    int          bank;
    int          address;
    int          advanced;
    int          setups;
    bit          core;
    bit          apb;
    bit          must_land;
    string       name;

    power_up();
    fill_weights();
    weight_write(0, 0, SENTINEL);
    for (int kind = 0; kind < 3; kind++) begin
      core = kind != 1;
      apb = kind != 0;
      name = kind == 0 ? "rst_n" : kind == 1 ? "presetn" : "both resets";
      bank = kind + BANKS - 4;
      for (int offset = 0; offset < SWEEP; offset++) begin
        address = 8 + 3 * offset;
        value = {8'(kind + 1), 8'(offset), 16'($urandom())};
        reg_write(WADDR_ADDRESS, waddr_value(bank, address));

        // Start the write and the reset a given number of clk cycles apart
        setups = apb_setups;
        fork
          apb_transfer(1'b1, WDATA_ADDRESS, value, write_result);
          begin
            while (apb_setups <= setups) @(apb_setups);
            wait_cycles(offset);
            pulse_reset(core, apb);
          end
        join

        // The write completes under rst_n alone, and never with pslverr from presetn
        if (kind == 0 && !write_result.done)
          fail($sformatf("%s at offset %0d: write gets no pready", name, offset));
        if (kind != 0 && write_result.done && write_result.error)
          fail($sformatf("%s at offset %0d: write completes with pslverr", name, offset));

        // First accesses after the reset
        if (apb) check_id_after_release($sformatf("%s at offset %0d", name, offset));
        if (core) wait_core_ready(name);

        // The write lands at most once
        reg_read(WADDR_ADDRESS, data);
        if (core) begin
          advanced = -1;
          if (data[18:0] != 19'h0)
            fail($sformatf("%s at offset %0d: WADDR reads 0x%05h after reset", name, offset, data[18:0]));
        end
        else begin
          advanced = int'(data[10:0]) - address;
          if (int'(data[18:16]) != bank || (advanced != 0 && advanced != 1) || (write_result.done && advanced != 1))
            fail($sformatf("%s at offset %0d: WADDR reads 0x%05h for a write at %0d, completed %0b", name, offset,
                           data[18:0], address, write_result.done));
        end
        must_land = (write_result.done && !write_result.error) || advanced == 1;
        weight_expect(0, 0, SENTINEL, $sformatf("%s at offset %0d: word where a repeated write lands", name, offset));
        weight_read(bank, address, data);
        if (data != value && data != 32'h0)
          fail($sformatf("%s at offset %0d: written word reads 0x%08h", name, offset, data));
        if (must_land && data != value) fail($sformatf("%s at offset %0d: completed write is lost", name, offset));
        if (advanced == 0 && data != 32'h0)
          fail($sformatf("%s at offset %0d: write lands without advancing ADDR", name, offset));
        reg_expect(WDATA_ADDRESS, FULL_MASK, 32'h0, $sformatf("%s at offset %0d: next word", name, offset));
      end
      progress($sformatf("%s swept over %0d cycles of a transfer", name, SWEEP));
    end
    cut_register_writes();
  endtask

  // Cut writes of STATUS, IRQ_ENABLE and ECC_COUNT off by presetn in each clk cycle of the transfer
  task automatic cut_register_writes();
    localparam int          SWEEP = 64;
    localparam logic [11:0] CUT_ADDRESS [3] = '{STATUS_ADDRESS, IRQ_ENABLE_ADDRESS, ECC_COUNT_ADDRESS};
    apb_result_t write_result;
    logic [31:0] data;
    logic [31:0] value;
    logic [31:0] old_enables;
    logic [31:0] old_count;
    logic [31:0] status;
    logic [31:0] count;
    logic [31:0] enables;
    logic [31:0] first;
    logic [31:0] second;
    int          setups;
    int          landings;
    bit          landed;
    string       name;
    string       what;

    // Plant a single and a double error in the last two words of the last bank
    reg_write(INJECT_DATA_ADDRESS, 32'h0000_0001);
    weight_write(LAST_BANK, 2046, 32'h0);
    reg_write(INJECT_DATA_ADDRESS, 32'h0000_0003);
    weight_write(LAST_BANK, 2047, 32'h0);
    reg_write(INJECT_DATA_ADDRESS, 32'h0);

    for (int kind = 0; kind < 3; kind++) begin
      name = kind == 0 ? "STATUS clear" : kind == 1 ? "IRQ_ENABLE write" : "ECC_COUNT write";
      landings = 0;
      old_enables = kind == 0 ? 32'h2 : 32'h3;
      reg_write(IRQ_ENABLE_ADDRESS, old_enables);
      reg_read(STATUS_ADDRESS, status);
      reg_read(ECC_COUNT_ADDRESS, count);
      for (int offset = 0; offset < SWEEP; offset++) begin
        what = $sformatf("%s cut off by presetn at offset %0d", name, offset);

        // Set both sticky bits again, counting the errors, and IRQ_ENABLE to a value of the offset for its own sweep
        if (status[3:2] != 2'b11) begin
          reg_write(WADDR_ADDRESS, waddr_value(LAST_BANK, status[3] ? 2047 : 2046));
          if (!status[3]) begin
            reg_read(WDATA_ADDRESS, data);
            count += 32'h1;
          end
          if (!status[2]) begin
            reg_read(WDATA_ADDRESS, data);
            count += 32'h1_0000;
          end
        end
        old_count = count;
        if (kind == 1) begin
          old_enables = 32'(offset % 4);
          reg_write(IRQ_ENABLE_ADDRESS, old_enables);
        end
        value = kind == 0 ? 32'h8 : kind == 1 ? old_enables ^ 32'h3 : $urandom();

        // Start the write and presetn a given number of clk cycles apart
        setups = apb_setups;
        fork
          apb_transfer(1'b1, CUT_ADDRESS[kind], value, write_result);
          begin
            while (apb_setups <= setups) @(apb_setups);
            wait_cycles(offset);
            pulse_reset(1'b0, 1'b1);
          end
        join
        if (write_result.done && write_result.error) fail($sformatf("%s: write completes with pslverr", what));
        check_id_after_release(what);

        // Read the registers back, and the written one again to see a write landing late
        reg_read(STATUS_ADDRESS, status);
        reg_read(ECC_COUNT_ADDRESS, count);
        reg_read(IRQ_ENABLE_ADDRESS, enables);
        first = kind == 0 ? status : kind == 1 ? enables : count;
        reg_read(CUT_ADDRESS[kind], second);
        if (second != first)
          fail($sformatf("%s: register reads 0x%08h, then 0x%08h", what, first, second));

        // The write lands whole or not at all, and surely once completed
        case (kind)
          0: begin
            landed = !status[3];
            if (!status[2]) fail($sformatf("%s: DOUBLE cleared", what));
            if (count != old_count || enables != old_enables)
              fail($sformatf("%s: ECC_COUNT 0x%08h and IRQ_ENABLE 0x%h changed", what, count, enables));
          end
          1: begin
            landed = enables == value;
            if (enables != old_enables && enables != value)
              fail($sformatf("%s: IRQ_ENABLE reads 0x%08h", what, enables));
            if (status[3:2] != 2'b11 || count != old_count)
              fail($sformatf("%s: STATUS 0x%h and ECC_COUNT 0x%08h changed", what, status, count));
          end
          default: begin
            landed = count == 32'h0;
            if (landed ? status[3:2] != 2'b00 : status[3:2] != 2'b11 || count != old_count)
              fail($sformatf("%s: STATUS 0x%h and ECC_COUNT 0x%08h, before 0x%08h", what, status, count,
                             old_count));
          end
        endcase
        if (write_result.done && !landed) fail($sformatf("%s: completed write is lost", what));
        if (landed) landings++;

        // irq follows the registers as read back
        if (irq !== ((status[2] & enables[0]) | (status[3] & enables[1])))
          fail($sformatf("%s: irq is %b with STATUS 0x%h and IRQ_ENABLE 0x%h", what, irq, status, enables));
      end
      progress($sformatf("%s cut off by presetn over %0d cycles of a transfer, landed %0d times", name, SWEEP,
                         landings));
    end
  endtask

  // Run selection

  initial begin
    int watchdog_cycles;

    // Read the run's options
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", clk_period)) clk_period = 1.0;
    void'($urandom(seed));
    pclk_offset = 0.3 + real'($urandom_range(0, 9));
    $display("Test %s, seed %0d, clk period %0.3f ns, pclk period %0.1f ns", test_name, seed, clk_period,
             pclk_period);

    // Start both clocks
    fork
      forever #(clk_period * 0.5ns) clk = ~clk;
      begin
        #(pclk_offset * 1ns);
        forever #(pclk_period * 0.5ns) pclk = ~pclk;
      end
    join_none

    // Stop a run that hangs
    watchdog_cycles = test_name == "workload" ? 3000000 : 2000000;
    fork
      begin
        wait_cycles(watchdog_cycles);
        fail($sformatf("watchdog, run exceeds %0d cycles", watchdog_cycles));
        finish_run();
      end
    join_none

    case (test_name)
      "workload":          selected = RUN_WORKLOAD;
      "weights":           selected = RUN_WEIGHTS;
      "backpressure":      selected = RUN_BACKPRESSURE;
      "clear":             selected = RUN_CLEAR;
      "saturate":          selected = RUN_SATURATE;
      "stop":              selected = RUN_STOP;
      "reset_core":        selected = RUN_RESET_CORE;
      "reset_apb":         selected = RUN_RESET_APB;
      "reset_in_transfer": selected = RUN_RESET_IN_TRANSFER;
      default: begin
        fail($sformatf("unknown test %s", test_name));
        finish_run();
      end
    endcase
  end

  // Each run in its own process
  initial begin
    if (selected < 0) @(selected);
    if (selected == RUN_WORKLOAD) begin
      run_workload();
      finish_run();
    end
  end

  initial begin
    if (selected < 0) @(selected);
    if (selected == RUN_WEIGHTS) begin
      run_weights();
      finish_run();
    end
  end

  initial begin
    if (selected < 0) @(selected);
    if (selected == RUN_BACKPRESSURE) begin
      run_backpressure();
      finish_run();
    end
  end

  initial begin
    if (selected < 0) @(selected);
    if (selected == RUN_CLEAR) begin
      run_clear();
      finish_run();
    end
  end

  initial begin
    if (selected < 0) @(selected);
    if (selected == RUN_SATURATE) begin
      run_plain("saturate");
      finish_run();
    end
  end

  initial begin
    if (selected < 0) @(selected);
    if (selected == RUN_STOP) begin
      run_stop();
      finish_run();
    end
  end

  initial begin
    if (selected < 0) @(selected);
    if (selected == RUN_RESET_CORE) begin
      run_reset_core();
      finish_run();
    end
  end

  initial begin
    if (selected < 0) @(selected);
    if (selected == RUN_RESET_APB) begin
      run_reset_apb();
      finish_run();
    end
  end

  initial begin
    if (selected < 0) @(selected);
    if (selected == RUN_RESET_IN_TRANSFER) begin
      run_reset_in_transfer();
      finish_run();
    end
  end

endmodule

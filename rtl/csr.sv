// Control and status registers

module csr
  import wasp_sse_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         apb_reset,
  input  logic         test_enable,
  input  logic         request,
  input  logic [9:0]   address,
  input  logic         write,
  input  logic [31:0]  write_data,
  output logic         done,
  output logic [31:0]  read_data,
  output logic         error,
  output logic         run,
  output logic [4:0]   in_shift,
  output logic [3:0]   out_shift,
  output logic         fill_start,
  input  logic         fill_busy,
  output logic [7:0]   clear_request,
  input  logic [7:0]   clear_pending,
  input  logic         engine_idle,
  input  logic         chunk_done,
  output logic         irq_level,
  output logic         weight_request,
  output logic         weight_write,
  output logic [2:0]   weight_bank,
  output logic [10:0]  weight_address,
  output logic [38:0]  weight_word,
  input  logic [BANKS-1:0]        bank_read_valid,
  input  logic [32 * BANKS - 1:0] bank_data,
  input  logic [7 * BANKS - 1:0]  bank_check,
  input  logic [BANKS-1:0]        bank_single,
  input  logic [BANKS-1:0]        bank_double
);

  // Reset the handshake side by either reset
  logic bridge_reset;

  assign bridge_reset = reset | apb_reset;

  // Register word addresses
  localparam logic [9:0] ADDRESS_CTRL = 10'd1;
  localparam logic [9:0] ADDRESS_STATUS = 10'd2;
  localparam logic [9:0] ADDRESS_SHIFT = 10'd3;
  localparam logic [9:0] ADDRESS_WADDR = 10'd4;
  localparam logic [9:0] ADDRESS_WDATA = 10'd5;
  localparam logic [9:0] ADDRESS_WCHECK = 10'd6;
  localparam logic [9:0] ADDRESS_INJECT_DATA = 10'd7;
  localparam logic [9:0] ADDRESS_INJECT_CHECK = 10'd8;
  localparam logic [9:0] ADDRESS_ECC_COUNT = 10'd9;
  localparam logic [9:0] ADDRESS_IRQ_ENABLE = 10'd10;
  localparam logic [9:0] ADDRESS_CLEAR = 10'd11;
  localparam logic [9:0] ADDRESS_CHUNKS = 10'd12;

  logic        run_bit;
  logic        irq_enable;
  logic        irq_enable_single;
  logic [10:0] word_address;
  logic [2:0]  word_bank;
  logic [6:0]  last_check;
  logic        last_single;
  logic        last_double;
  logic [31:0] inject_data;
  logic [6:0]  inject_check;
  logic [15:0] single_count;
  logic [15:0] double_count;
  logic        single_sticky;
  logic        double_sticky;
  logic [31:0] chunk_count;
  logic        read_pending;
  logic [BANKS-1:0] single_flags;
  logic [BANKS-1:0] double_flags;

  // Decode the register
  logic select_ctrl;
  logic select_shift;
  logic select_waddr;
  logic select_wdata;
  logic select_inject_data;
  logic select_inject_check;
  logic select_status;
  logic select_ecc_count;
  logic select_irq_enable;
  logic select_clear;

  assign select_ctrl = (address == ADDRESS_CTRL);
  assign select_shift = (address == ADDRESS_SHIFT);
  assign select_waddr = (address == ADDRESS_WADDR);
  assign select_wdata = (address == ADDRESS_WDATA);
  assign select_inject_data = (address == ADDRESS_INJECT_DATA);
  assign select_inject_check = (address == ADDRESS_INJECT_CHECK);
  assign select_status = (address == ADDRESS_STATUS);
  assign select_ecc_count = (address == ADDRESS_ECC_COUNT);
  assign select_irq_enable = (address == ADDRESS_IRQ_ENABLE);
  assign select_clear = (address == ADDRESS_CLEAR);

  // Check the access against the engine state
  logic stopped;
  logic weight_access_allowed;
  logic wdata_error;
  logic ctrl_error;
  logic register_write;
  logic read_issue;
  logic write_issue;
  logic read_complete;

  assign stopped = !run_bit & !run & engine_idle;
  assign weight_access_allowed = stopped & !fill_busy & !fill_start & (word_bank <= 3'(BANKS - 1));
  assign wdata_error = select_wdata & !weight_access_allowed;
  assign ctrl_error = select_ctrl & write & write_data[1] & !stopped;
  assign register_write = request & write & !ctrl_error;
  assign read_issue = request & select_wdata & !write & weight_access_allowed;
  assign write_issue = request & select_wdata & write & weight_access_allowed;

  // Select the bank of the pending read
  logic        bank_valid;
  logic [31:0] bank_word;
  logic [6:0]  bank_stored_check;
  logic        bank_single_error;
  logic        bank_double_error;

  always_comb begin
    bank_valid = 1'b0;
    bank_word = '0;
    bank_stored_check = '0;
    bank_single_error = 1'b0;
    bank_double_error = 1'b0;
    for (int bank = 0; bank < BANKS; bank++) begin
      logic selected;
      selected = (weight_bank == 3'(bank));
      bank_valid = bank_valid | (selected & bank_read_valid[bank]);
      bank_word = bank_word | ({32{selected}} & bank_data[32*bank +: 32]);
      bank_stored_check = bank_stored_check | ({7{selected}} & bank_check[7*bank +: 7]);
      bank_single_error = bank_single_error | (selected & bank_single[bank]);
      bank_double_error = bank_double_error | (selected & bank_double[bank]);
    end
  end

  assign read_complete = read_pending & bank_valid;

  // Read the registers
  logic [31:0] register_value;

  always_comb begin
    register_value = '0;
    register_value = register_value | ({32{address == ADDRESS_CTRL}} & {31'd0, run_bit});
    register_value = register_value | ({32{address == ADDRESS_STATUS}} & {28'd0, single_sticky, double_sticky, fill_busy, stopped});
    register_value = register_value | ({32{address == ADDRESS_SHIFT}} & {20'd0, out_shift, 3'd0, in_shift});
    register_value = register_value | ({32{address == ADDRESS_WADDR}} & {13'd0, word_bank, 5'd0, word_address});
    register_value = register_value | ({32{address == ADDRESS_WCHECK}} & {22'd0, last_double, last_single, 1'b0, last_check});
    register_value = register_value | ({32{address == ADDRESS_INJECT_DATA}} & inject_data);
    register_value = register_value | ({32{address == ADDRESS_INJECT_CHECK}} & {25'd0, inject_check});
    register_value = register_value | ({32{address == ADDRESS_ECC_COUNT}} & {double_count, single_count});
    register_value = register_value | ({32{address == ADDRESS_IRQ_ENABLE}} & {30'd0, irq_enable_single, irq_enable});
    register_value = register_value | ({32{address == ADDRESS_CLEAR}} & {24'd0, clear_pending});
    register_value = register_value | ({32{address == ADDRESS_CHUNKS}} & chunk_count);
  end

  // Answer the bridge, a weight read when its word returns
  assign done = (request & !read_issue) | read_complete;
  assign read_data = read_pending ? bank_word : register_value;
  assign error = request & (wdata_error | ctrl_error);

  // Hold a weight read open until its bank answers
  always_ff @(posedge clk) begin
    if (bridge_reset) begin
      read_pending <= 1'b0;
    end else if (read_issue) begin
      read_pending <= 1'b1;
    end else if (read_complete) begin
      read_pending <= 1'b0;
    end
  end

  // Engine control
  always_ff @(posedge clk) begin
    if (reset) begin
      run_bit <= 1'b0;
      run <= 1'b0;
      fill_start <= 1'b0;
      clear_request <= '0;
    end else begin
      if (register_write & select_ctrl) begin
        run_bit <= write_data[0];
      end
      run <= run_bit & !fill_busy & !fill_start;
      fill_start <= register_write & select_ctrl & write_data[1];
      clear_request <= {8{register_write & select_clear}} & write_data[7:0];
    end
  end

  // Shift and interrupt enable
  always_ff @(posedge clk) begin
    if (reset) begin
      in_shift <= '0;
      out_shift <= '0;
      irq_enable <= 1'b0;
      irq_enable_single <= 1'b0;
    end else begin
      if (register_write & select_shift) begin
        in_shift <= write_data[4:0];
        out_shift <= write_data[11:8];
      end
      if (register_write & select_irq_enable) begin
        irq_enable <= write_data[0];
        irq_enable_single <= write_data[1];
      end
    end
  end

  // Weight address, advanced by each weight access that succeeds
  always_ff @(posedge clk) begin
    if (reset) begin
      word_address <= '0;
      word_bank <= '0;
    end else if (register_write & select_waddr) begin
      word_address <= write_data[10:0];
      word_bank <= write_data[18:16];
    end else if (write_issue | read_complete) begin
      word_address <= word_address + 11'd1;
    end
  end

  // Record the check bits and flags of a weight read
  always_ff @(posedge clk) begin
    if (reset) begin
      last_check <= '0;
      last_single <= 1'b0;
      last_double <= 1'b0;
    end else if (read_complete) begin
      last_check <= bank_stored_check;
      last_single <= bank_single_error;
      last_double <= bank_double_error;
    end
  end

  // Injection masks
  logic inject_clk;

  clock_gate u_inject_gate (
    .clk         (clk),
    .enable      (register_write & select_inject_data),
    .reset       (reset),
    .test_enable (test_enable),
    .gated_clk   (inject_clk)
  );

  always_ff @(posedge inject_clk) begin
    if (reset) begin
      inject_data <= '0;
    end else begin
      inject_data <= write_data;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      inject_check <= '0;
    end else if (register_write & select_inject_check) begin
      inject_check <= write_data[6:0];
    end
  end

  // Issue the weight access
  logic [38:0] encoded_word;
  logic        word_clk;

  secded_encoder u_encoder (
    .data   (write_data),
    .inject ({inject_check, inject_data}),
    .word   (encoded_word)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      weight_request <= 1'b0;
      weight_write <= 1'b0;
      weight_bank <= '0;
      weight_address <= '0;
    end else begin
      weight_request <= read_issue | write_issue;
      weight_write <= write;
      weight_bank <= word_bank;
      weight_address <= word_address;
    end
  end

  clock_gate u_word_gate (
    .clk         (clk),
    .enable      (write_issue),
    .reset       (reset),
    .test_enable (test_enable),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    if (reset) begin
      weight_word <= '0;
    end else begin
      weight_word <= encoded_word;
    end
  end

  // Count the errors of every bank read, several banks in one cycle adding up
  logic        ecc_clear;
  logic        single_clear;
  logic        double_clear;
  logic [2:0]  single_increment;
  logic [2:0]  double_increment;
  logic [16:0] single_sum;
  logic [16:0] double_sum;
  logic        single_clk;
  logic        double_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      single_flags <= '0;
      double_flags <= '0;
    end else begin
      single_flags <= bank_read_valid & bank_single;
      double_flags <= bank_read_valid & bank_double;
    end
  end

  always_comb begin
    single_increment = '0;
    double_increment = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      single_increment = single_increment + 3'(single_flags[bank]);
      double_increment = double_increment + 3'(double_flags[bank]);
    end
  end

  assign ecc_clear = register_write & select_ecc_count;
  assign single_sum = {1'b0, single_count} + 17'(single_increment);
  assign double_sum = {1'b0, double_count} + 17'(double_increment);

  // Clear one sticky bit by writing 1 to it in STATUS
  assign single_clear = register_write & select_status & write_data[3];
  assign double_clear = register_write & select_status & write_data[2];

  // A clear keeps the errors of its own cycle
  clock_gate u_single_gate (
    .clk         (clk),
    .enable      (ecc_clear | single_clear | (single_flags != '0)),
    .reset       (reset),
    .test_enable (test_enable),
    .gated_clk   (single_clk)
  );

  always_ff @(posedge single_clk) begin
    if (reset) begin
      single_count <= '0;
      single_sticky <= 1'b0;
    end else if (ecc_clear) begin
      single_count <= 16'(single_increment);
      single_sticky <= (single_flags != '0);
    end else begin
      single_count <= single_sum[16] ? 16'hFFFF : single_sum[15:0];
      single_sticky <= !single_clear | (single_flags != '0);
    end
  end

  clock_gate u_double_gate (
    .clk         (clk),
    .enable      (ecc_clear | double_clear | (double_flags != '0)),
    .reset       (reset),
    .test_enable (test_enable),
    .gated_clk   (double_clk)
  );

  always_ff @(posedge double_clk) begin
    if (reset) begin
      double_count <= '0;
      double_sticky <= 1'b0;
    end else if (ecc_clear) begin
      double_count <= 16'(double_increment);
      double_sticky <= (double_flags != '0);
    end else begin
      double_count <= double_sum[16] ? 16'hFFFF : double_sum[15:0];
      double_sticky <= !double_clear | (double_flags != '0);
    end
  end

  // Raise the interrupt level on either kind of error
  always_ff @(posedge clk) begin
    if (reset) begin
      irq_level <= 1'b0;
    end else begin
      irq_level <= (double_sticky & irq_enable) | (single_sticky & irq_enable_single);
    end
  end

  // Count completed chunks
  logic chunk_clk;

  clock_gate u_chunk_gate (
    .clk         (clk),
    .enable      (chunk_done),
    .reset       (reset),
    .test_enable (test_enable),
    .gated_clk   (chunk_clk)
  );

  always_ff @(posedge chunk_clk) begin
    if (reset) begin
      chunk_count <= '0;
    end else begin
      chunk_count <= chunk_count + 32'd1;
    end
  end

  // A request never meets an open weight read
  request_while_reading: assert property (@(posedge clk) disable iff (bridge_reset !== 1'b0) !(request && read_pending));

endmodule

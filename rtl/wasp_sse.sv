// Wasp-SSE top level

`ifdef WASP_SSE16
/* verilator lint_off DECLFILENAME */
module wasp_sse16
`else
module wasp_sse
`endif
  import wasp_sse_pkg::*;
(
  // Core clock and reset
  input  logic        clk,
  input  logic        rst_n,

  // Input sample stream
  input  logic        in_valid,
  output logic        in_ready,
  input  logic [31:0] in_data,
  input  logic [2:0]  in_stream,

  // Output sample stream
  output logic        out_valid,
  input  logic        out_ready,
  output logic [31:0] out_data,
  output logic [2:0]  out_stream,

  // APB
  input  logic        pclk,
  input  logic        presetn,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [11:0] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,
  output logic        irq,

  // Test
  input  logic        test_mode,
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0] scan_out
);

  // Resets
  logic core_reset;
  logic core_reset_pclk;
  logic apb_reset;
  logic apb_reset_clk;

  // APB crossing and registers
  logic        apb_start;
  logic [9:0]  apb_start_address;
  logic        apb_start_write;
  logic [31:0] apb_start_write_data;
  logic        apb_pending;
  logic        apb_complete;
  logic [31:0] apb_complete_read_data;
  logic        apb_complete_error;
  logic        core_ready_pclk;
  logic        register_request;
  logic [9:0]  register_address;
  logic        register_write;
  logic [31:0] register_write_data;
  logic        register_done;
  logic [31:0] register_read_data;
  logic        register_error;
  logic        irq_level;

  // Engine control
  logic        core_ready;
  logic        run;
  logic [4:0]  in_shift;
  logic [3:0]  out_shift;
  logic        fill_start;
  logic        fill_busy;
  logic [7:0]  clear_request;
  logic [7:0]  clear_pending;
  logic        engine_idle;
  logic        chunk_done;

  // Weight banks
  logic        weight_request;
  logic        weight_write;
  logic [2:0]  weight_bank;
  logic [10:0] weight_address;
  logic [38:0] weight_word;
  logic [BANKS-1:0] maint_request;
  logic        maint_write;
  logic [10:0] maint_address;
  logic [38:0] maint_word;
  logic        engine_read;
  logic [10:0] engine_address;
  logic [BANKS-1:0]       bank_read_valid;
  logic [BANKS-1:0][31:0] bank_data;
  logic [BANKS-1:0][6:0]  bank_check;
  logic [BANKS-1:0]       bank_single;
  logic [BANKS-1:0]       bank_double;

  // Lanes
  logic [CHANNELS-1:0][7:0] channel_activation;
  logic [CHANNELS-1:0]      channel_product_enable;
  logic [CHANNELS-1:0]      channel_accumulate_enable;
  logic [CHANNELS-1:0]      channel_first;
  logic [CHANNELS-1:0]      channel_shadow_load;
  logic [LANES-1:0][15:0]   lane_result;

  // Columns and drains
  logic                column_valid;
  logic                column_first;
  logic                column_last;
  logic [SEGMENTS-1:0] column_segment;
  logic [4:0]          column_byte;
  logic                drain_valid;
  logic [1:0]          drain_channel;
  logic [2:0]          drain_kind;
  tag_t                drain_tag;

  // Gate unit
  logic                       gate_valid;
  logic [2:0]                 gate_kind;
  logic [BUS_LANES-1:0][15:0] gate_values;
  logic [31:0]                gate_cell;
  logic [63:0]                gate_residual;
  tag_t                       gate_tag;
  logic                       result_valid;
  logic [2:0]                 result_kind;
  tag_t                       result_tag;
  logic [63:0]                result_bytes;
  logic [31:0]                result_cell;
  logic [BUS_LANES-1:0][15:0] result_values;

  // Operand loads and stores
  logic         load_valid;
  logic [1:0]   load_kind;
  logic [1:0]   load_index;
  logic         operand_clear;
  logic         engine_request;
  logic         engine_write;
  logic [1:0]   engine_bank;
  logic [7:0]   engine_row;
  logic [1:0]   engine_source;
  logic         engine_cell_set;
  logic         assembly_clear;
  logic [255:0] cell_word;
  logic         engine_read_valid;
  logic [255:0] engine_read_word;

  // Mask and decoder
  logic [63:0]  mask_residual;
  logic         mask_valid;
  logic [1:0]   mask_group;
  logic         mask_last;
  logic [3:0]   mask_frame;
  logic [63:0]  mask_bytes;
  logic         decode_issue;
  logic         decode_ready;
  logic         output_chunk_done;
  logic [2:0]   chunk_in_process_stream;
  logic         carry_clear;

  // Framer and state banks
  logic                              sample_valid;
  logic [2:0]                        sample_stream;
  logic [7:0]                        sample_byte;
  logic                              sample_done;
  logic                              accept;
  logic                              framer_idle;
  logic                              stream_drop;
  logic [2:0]                        drop_stream;
  logic                              chunk_valid;
  logic [2:0]                        chunk_stream;
  logic                              chunk_word;
  logic                              chunk_pop;
  logic                              framer_request;
  logic                              framer_write;
  logic [1:0]                        framer_bank;
  logic [7:0]                        framer_row;
  logic [8 * QUEUE_BYTES - 1:0]      framer_word;
  logic                              framer_grant;
  logic                              framer_read_valid;
  logic [8 * QUEUE_BYTES - 1:0]      framer_read_word;
  logic                              state_fill_request;
  logic [7:0]                        state_fill_address;
  logic [STATE_BANKS-1:0]            state_request;
  logic [STATE_BANKS-1:0]            state_write;
  logic [STATE_BANKS-1:0][7:0]       state_address;
  logic [STATE_BANKS-1:0][255:0]     state_write_word;
  logic [STATE_BANKS-1:0][255:0]     state_read_word;
  logic [STATE_BANKS-1:0]            state_read_valid;

  // Scan outputs stand tied until the flow stitches the chains
  assign scan_out = '0;

  // Reset synchronizers, each reset into each clock domain
  reset_sync u_reset_sync_core (
    .clk        (clk),
    .reset_n_in (rst_n),
    .test_mode  (test_mode),
    .reset      (core_reset)
  );

  reset_sync u_reset_sync_core_pclk (
    .clk        (pclk),
    .reset_n_in (rst_n),
    .test_mode  (test_mode),
    .reset      (core_reset_pclk)
  );

  reset_sync u_reset_sync_apb (
    .clk        (pclk),
    .reset_n_in (presetn),
    .test_mode  (test_mode),
    .reset      (apb_reset)
  );

  reset_sync u_reset_sync_apb_clk (
    .clk        (clk),
    .reset_n_in (presetn),
    .test_mode  (test_mode),
    .reset      (apb_reset_clk)
  );

  // APB slave, crossing and registers
  apb_slave u_apb_slave (
    .pclk               (pclk),
    .reset              (apb_reset),
    .psel               (psel),
    .penable            (penable),
    .pwrite             (pwrite),
    .paddr              (paddr),
    .pwdata             (pwdata),
    .prdata             (prdata),
    .pready             (pready),
    .pslverr            (pslverr),
    .core_ready         (core_ready_pclk),
    .start              (apb_start),
    .start_address      (apb_start_address),
    .start_write        (apb_start_write),
    .start_write_data   (apb_start_write_data),
    .pending            (apb_pending),
    .complete           (apb_complete),
    .complete_read_data (apb_complete_read_data),
    .complete_error     (apb_complete_error)
  );

  apb_bridge u_apb_bridge (
    .pclk               (pclk),
    .pclk_apb_reset     (apb_reset),
    .pclk_core_reset    (core_reset_pclk),
    .clk                (clk),
    .clk_core_reset     (core_reset),
    .clk_apb_reset      (apb_reset_clk),
    .test_enable        (scan_en),
    .start              (apb_start),
    .start_address      (apb_start_address),
    .start_write        (apb_start_write),
    .start_write_data   (apb_start_write_data),
    .pending            (apb_pending),
    .complete           (apb_complete),
    .complete_read_data (apb_complete_read_data),
    .complete_error     (apb_complete_error),
    .core_ready_pclk    (core_ready_pclk),
    .irq                (irq),
    .request            (register_request),
    .address            (register_address),
    .write              (register_write),
    .write_data         (register_write_data),
    .done               (register_done),
    .read_data          (register_read_data),
    .error              (register_error),
    .core_ready         (core_ready),
    .irq_level          (irq_level)
  );

  csr u_csr (
    .clk             (clk),
    .reset           (core_reset),
    .apb_reset       (apb_reset_clk),
    .test_enable     (scan_en),
    .request         (register_request),
    .address         (register_address),
    .write           (register_write),
    .write_data      (register_write_data),
    .done            (register_done),
    .read_data       (register_read_data),
    .error           (register_error),
    .run             (run),
    .in_shift        (in_shift),
    .out_shift       (out_shift),
    .fill_start      (fill_start),
    .fill_busy       (fill_busy),
    .clear_request   (clear_request),
    .clear_pending   (clear_pending),
    .engine_idle     (engine_idle),
    .chunk_done      (chunk_done),
    .irq_level       (irq_level),
    .weight_request  (weight_request),
    .weight_write    (weight_write),
    .weight_bank     (weight_bank),
    .weight_address  (weight_address),
    .weight_word     (weight_word),
    .bank_read_valid (bank_read_valid),
    .bank_data       (bank_data),
    .bank_check      (bank_check),
    .bank_single     (bank_single),
    .bank_double     (bank_double)
  );

  // Memory initializer
  mem_init u_mem_init (
    .clk                (clk),
    .reset              (core_reset),
    .core_ready         (core_ready),
    .state_fill_request (state_fill_request),
    .state_fill_address (state_fill_address),
    .fill_start         (fill_start),
    .fill_busy          (fill_busy),
    .weight_request     (weight_request),
    .weight_write       (weight_write),
    .weight_bank        (weight_bank),
    .weight_address     (weight_address),
    .weight_word        (weight_word),
    .maint_request      (maint_request),
    .maint_write        (maint_write),
    .maint_address      (maint_address),
    .maint_word         (maint_word)
  );

  // Weight banks, decoders and their four lanes each
  for (genvar index = 0; index < BANKS; index++) begin : bank
    logic [38:0] read_word;
    logic        read_valid;

    weight_bank u_weight_bank (
      .clk            (clk),
      .reset          (core_reset),
      .test_enable    (scan_en),
      .engine_read    (engine_read),
      .engine_address (engine_address),
      .maint_request  (maint_request[index]),
      .maint_write    (maint_write),
      .maint_address  (maint_address),
      .maint_word     (maint_word),
      .read_word      (read_word),
      .read_valid     (read_valid)
    );

    secded_decoder u_secded_decoder (
      .clk          (clk),
      .reset        (core_reset),
      .test_enable  (scan_en),
      .in_valid     (read_valid),
      .word         (read_word),
      .out_valid    (bank_read_valid[index]),
      .data         (bank_data[index]),
      .check        (bank_check[index]),
      .single_error (bank_single[index]),
      .double_error (bank_double[index])
    );

    for (genvar position = 0; position < 4; position++) begin : lane
      localparam int LANE = 4 * index + position;
      localparam int CHANNEL = LANE / BUS_LANES;

      mac_lane u_mac_lane (
        .clk               (clk),
        .reset             (core_reset),
        .test_enable       (scan_en),
        .weight            (bank_data[index][8 * position +: 8]),
        .activation        (channel_activation[CHANNEL]),
        .product_enable    (channel_product_enable[CHANNEL]),
        .accumulate_enable (channel_accumulate_enable[CHANNEL]),
        .first             (channel_first[CHANNEL]),
        .shadow_load       (channel_shadow_load[CHANNEL]),
        .result            (lane_result[LANE])
      );
    end
  end

  // Input port and framer
  stream_in u_stream_in (
    .clk           (clk),
    .reset         (core_reset),
    .in_valid      (in_valid),
    .in_data       (in_data),
    .in_stream     (in_stream),
    .in_ready      (in_ready),
    .core_ready    (core_ready),
    .in_shift      (in_shift),
    .sample_valid  (sample_valid),
    .sample_stream (sample_stream),
    .sample_byte   (sample_byte),
    .sample_done   (sample_done),
    .accept        (accept)
  );

  framer u_framer (
    .clk               (clk),
    .reset             (core_reset),
    .test_enable       (scan_en),
    .sample_valid      (sample_valid),
    .sample_stream     (sample_stream),
    .sample_byte       (sample_byte),
    .sample_done       (sample_done),
    .accept            (accept),
    .clear_pending     (clear_pending),
    .stream_drop       (stream_drop),
    .drop_stream       (drop_stream),
    .framer_idle       (framer_idle),
    .chunk_valid       (chunk_valid),
    .chunk_stream      (chunk_stream),
    .chunk_word        (chunk_word),
    .chunk_pop         (chunk_pop),
    .framer_request    (framer_request),
    .framer_write      (framer_write),
    .framer_bank       (framer_bank),
    .framer_row        (framer_row),
    .framer_word       (framer_word),
    .framer_grant      (framer_grant),
    .framer_read_valid (framer_read_valid),
    .framer_read_word  (framer_read_word)
  );

  // Sequencer
  sequencer u_sequencer (
    .clk               (clk),
    .reset             (core_reset),
    .run               (run),
    .engine_idle       (engine_idle),
    .chunk_done        (chunk_done),
    .clear_request     (clear_request),
    .clear_pending     (clear_pending),
    .chunk_valid       (chunk_valid),
    .chunk_stream      (chunk_stream),
    .chunk_word        (chunk_word),
    .chunk_pop         (chunk_pop),
    .framer_idle       (framer_idle),
    .stream_drop       (stream_drop),
    .drop_stream       (drop_stream),
    .weight_read       (engine_read),
    .weight_address    (engine_address),
    .column_valid      (column_valid),
    .column_first      (column_first),
    .column_last       (column_last),
    .column_segment    (column_segment),
    .column_byte       (column_byte),
    .drain_valid       (drain_valid),
    .drain_channel     (drain_channel),
    .drain_kind        (drain_kind),
    .drain_tag         (drain_tag),
    .load_valid        (load_valid),
    .load_kind         (load_kind),
    .load_index        (load_index),
    .operand_clear     (operand_clear),
    .engine_request    (engine_request),
    .engine_write      (engine_write),
    .engine_bank       (engine_bank),
    .engine_row        (engine_row),
    .engine_source     (engine_source),
    .engine_cell_set   (engine_cell_set),
    .assembly_clear    (assembly_clear),
    .result_valid      (result_valid),
    .result_layer      (result_tag.layer),
    .result_last       (result_tag.last),
    .result_frame      (result_tag.frame),
    .result_cell_set   (result_tag.cell_set),
    .result_block      (result_tag.block),
    .mask_valid        (mask_valid),
    .mask_last         (mask_last),
    .mask_frame        (mask_frame),
    .decode_ready      (decode_ready),
    .decode_issue      (decode_issue),
    .output_chunk_done (output_chunk_done),
    .stream            (chunk_in_process_stream),
    .carry_clear       (carry_clear)
  );

  // Operand buffer, broadcast and result bus
  operand_buffer u_operand_buffer (
    .clk                       (clk),
    .reset                     (core_reset),
    .test_enable               (scan_en),
    .column_valid              (column_valid),
    .column_first              (column_first),
    .column_last               (column_last),
    .column_segment            (column_segment),
    .column_byte               (column_byte),
    .channel_activation        (channel_activation),
    .channel_product_enable    (channel_product_enable),
    .channel_accumulate_enable (channel_accumulate_enable),
    .channel_first             (channel_first),
    .channel_shadow_load       (channel_shadow_load),
    .lane_result               (lane_result),
    .drain_valid               (drain_valid),
    .drain_channel             (drain_channel),
    .drain_kind                (drain_kind),
    .drain_tag                 (drain_tag),
    .gate_valid                (gate_valid),
    .gate_kind                 (gate_kind),
    .gate_values               (gate_values),
    .gate_cell                 (gate_cell),
    .gate_residual             (gate_residual),
    .gate_tag                  (gate_tag),
    .result_valid              (result_valid),
    .result_kind               (result_kind),
    .result_index              (result_tag.index),
    .result_hidden             (result_tag.hidden),
    .result_cell_set           (result_tag.cell_set),
    .result_bytes              (result_bytes),
    .result_cell               (result_cell),
    .mask_residual             (mask_residual),
    .load_valid                (load_valid),
    .load_kind                 (load_kind),
    .load_index                (load_index),
    .load_word                 (engine_read_word),
    .load_word_valid           (engine_read_valid),
    .operand_clear             (operand_clear),
    .store_source              (engine_source),
    .store_cell_set            (engine_cell_set),
    .cell_word                 (cell_word)
  );

  // Gate unit
  gate_unit #(
    .LATENCY (GATE_LATENCY)
  ) u_gate_unit (
    .clk         (clk),
    .reset       (core_reset),
    .test_enable (scan_en),
    .in_valid    (gate_valid),
    .in_kind     (gate_kind),
    .in_values   (gate_values),
    .in_cell     (gate_cell),
    .in_residual (gate_residual),
    .in_tag      (gate_tag),
    .out_valid   (result_valid),
    .out_kind    (result_kind),
    .out_tag     (result_tag),
    .out_bytes   (result_bytes),
    .out_cell    (result_cell),
    .out_values  (result_values)
  );

  // Mask multiply, overlap-add and output port
  mask_decode u_mask_decode (
    .clk                (clk),
    .reset              (core_reset),
    .test_enable        (scan_en),
    .result_valid       (result_valid),
    .result_kind        (result_kind),
    .result_group       (result_tag.index[1:0]),
    .result_last        (result_tag.last),
    .result_frame       (result_tag.frame),
    .result_values      (result_values),
    .mask_residual      (mask_residual),
    .mask_valid         (mask_valid),
    .mask_group         (mask_group),
    .mask_last          (mask_last),
    .mask_frame         (mask_frame),
    .mask_bytes         (mask_bytes),
    .decode_issue       (decode_issue),
    .decode_ready       (decode_ready),
    .stream             (chunk_in_process_stream),
    .out_shift          (out_shift),
    .carry_clear        (carry_clear),
    .carry_clear_stream (drop_stream),
    .chunk_output_done  (output_chunk_done),
    .out_valid          (out_valid),
    .out_ready          (out_ready),
    .out_data           (out_data),
    .out_stream         (out_stream)
  );

  // State banks and their ports
  state_port u_state_port (
    .clk               (clk),
    .reset             (core_reset),
    .test_enable       (scan_en),
    .fill_request      (state_fill_request),
    .fill_address      (state_fill_address),
    .engine_request    (engine_request),
    .engine_write      (engine_write),
    .engine_bank       (engine_bank),
    .engine_row        (engine_row),
    .engine_source     (engine_source),
    .cell_word         (cell_word),
    .assembly_clear    (assembly_clear),
    .engine_read_valid (engine_read_valid),
    .engine_read_word  (engine_read_word),
    .result_valid      (result_valid),
    .result_kind       (result_kind),
    .result_index      (result_tag.index),
    .result_bytes      (result_bytes),
    .mask_valid        (mask_valid),
    .mask_group        (mask_group),
    .mask_bytes        (mask_bytes),
    .framer_request    (framer_request),
    .framer_write      (framer_write),
    .framer_bank       (framer_bank),
    .framer_row        (framer_row),
    .framer_word       (framer_word),
    .framer_grant      (framer_grant),
    .framer_read_valid (framer_read_valid),
    .framer_read_word  (framer_read_word),
    .bank_request      (state_request),
    .bank_write        (state_write),
    .bank_address      (state_address),
    .bank_write_word   (state_write_word),
    .bank_read_word    (state_read_word),
    .bank_read_valid   (state_read_valid)
  );

  for (genvar index = 0; index < STATE_BANKS; index++) begin : state
    state_bank u_state_bank (
      .clk         (clk),
      .reset       (core_reset),
      .test_enable (scan_en),
      .request     (state_request[index]),
      .write       (state_write[index]),
      .address     (state_address[index]),
      .write_word  (state_write_word[index]),
      .read_word   (state_read_word[index]),
      .read_valid  (state_read_valid[index])
    );
  end

  // Check the hidden-state loop bound
  // The loop counts from each lane channel's last accumulate before its
  // shadow copy, as the lanes' own inputs show it. An LSTM drain queues the
  // time of the accumulate whose shadow it takes, and each hidden
  // write-back takes the oldest entry. The next register must take the
  // value at most 15 cycles after the accumulate, so that it holds it
  // within 16. The checks wait for a known reset, since the reset
  // synchronizer starts unknown in a four-state simulation.
  localparam int LOOP_CYCLES = 16;
  localparam int LOOP_ENTRIES = 4;

  logic [7:0]                   loop_time;
  logic [CHANNELS-1:0][7:0]     accumulate_time;
  logic [CHANNELS-1:0][7:0]     shadow_time;
  logic [LOOP_ENTRIES-1:0][7:0] loop_queue;
  logic [2:0]                   loop_count;
  logic                         loop_drain;
  logic                         loop_write;
  logic [7:0]                   loop_age;
  logic [7:0]                   drain_time;

  assign loop_drain = drain_valid && (drain_kind == KIND_LSTM);
  assign loop_write = result_valid && (result_kind == KIND_LSTM);
  assign loop_age = loop_time - loop_queue[0];

  // Take the time that the drained shadow holds
  // The operand buffer reads the shadow one cycle after the drain control,
  // when a shadow copy of the same cycle has already landed.
  always_comb begin
    drain_time = '0;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      if (drain_channel == 2'(channel)) begin
        drain_time = channel_shadow_load[channel] ? accumulate_time[channel] : shadow_time[channel];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      loop_time <= '0;
      accumulate_time <= '0;
      shadow_time <= '0;
      loop_queue <= '0;
      loop_count <= '0;
    end else begin
      loop_time <= loop_time + 8'd1;

      // Follow each channel's sum into its shadow
      for (int channel = 0; channel < CHANNELS; channel++) begin
        if (channel_accumulate_enable[channel]) begin
          accumulate_time[channel] <= loop_time;
        end
        if (channel_shadow_load[channel]) begin
          shadow_time[channel] <= accumulate_time[channel];
        end
      end

      // Queue the drains and retire the write-backs in order
      if (loop_write) begin
        for (int entry = 0; entry < LOOP_ENTRIES - 1; entry++) begin
          loop_queue[entry] <= loop_queue[entry + 1];
        end
      end
      for (int entry = 0; entry < LOOP_ENTRIES; entry++) begin
        if (loop_drain && (loop_count - 3'(loop_write) == 3'(entry))) begin
          loop_queue[entry] <= drain_time;
        end
      end
      loop_count <= loop_count + 3'(loop_drain) - 3'(loop_write && (loop_count != 3'd0));
    end
  end

  hidden_loop_bound: assert property (@(posedge clk) disable iff (core_reset !== 1'b0)
    !loop_write || ((loop_count != 3'd0) && (loop_age < 8'(LOOP_CYCLES))));

  hidden_loop_complete: assert property (@(posedge clk) disable iff (core_reset !== 1'b0)
    (loop_count == 3'd0) || (loop_age < 8'(LOOP_CYCLES)));

  hidden_loop_entries: assert property (@(posedge clk) disable iff (core_reset !== 1'b0)
    !loop_drain || loop_write || (loop_count < 3'(LOOP_ENTRIES)));

endmodule

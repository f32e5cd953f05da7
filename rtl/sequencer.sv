// Engine sequencer

module sequencer
  import wasp_sse_pkg::*;
(
  input  logic                clk,
  input  logic                reset,

  // Engine control
  input  logic                run,
  output logic                engine_idle,
  output logic                chunk_done,
  input  logic [7:0]          clear_request,
  output logic [7:0]          clear_pending,

  // Chunk queue of the framer
  input  logic                chunk_valid,
  input  logic [2:0]          chunk_stream,
  input  logic                chunk_word,
  output logic                chunk_pop,
  input  logic                framer_idle,
  output logic                stream_drop,
  output logic [2:0]          drop_stream,

  // Weight read
  output logic                weight_read,
  output logic [10:0]         weight_address,

  // Column stream
  output logic                column_valid,
  output logic                column_first,
  output logic                column_last,
  output logic [SEGMENTS-1:0] column_segment,
  output logic [4:0]          column_byte,

  // Drain of the shadows
  output logic                drain_valid,
  output logic [1:0]          drain_channel,
  output logic [2:0]          drain_kind,
  output tag_t                drain_tag,

  // Operand loads
  output logic                load_valid,
  output logic [1:0]          load_kind,
  output logic [1:0]          load_index,
  output logic                operand_clear,

  // Engine access to the state banks
  output logic                engine_request,
  output logic                engine_write,
  output logic [1:0]          engine_bank,
  output logic [7:0]          engine_row,
  output logic [1:0]          engine_source,
  output logic                engine_cell_set,
  output logic                assembly_clear,

  // Results
  input  logic                result_valid,
  input  logic [2:0]          result_layer,
  input  logic                result_last,
  input  logic [3:0]          result_frame,
  input  logic                result_cell_set,
  input  logic                result_block,
  input  logic                mask_valid,
  input  logic                mask_last,
  input  logic [3:0]          mask_frame,

  // Output side
  input  logic                decode_ready,
  output logic                decode_issue,
  input  logic                output_chunk_done,
  output logic [2:0]          stream,
  output logic                carry_clear
);

  typedef enum logic [2:0] {
    PHASE_IDLE,
    PHASE_PROLOGUE,
    PHASE_STEP,
    PHASE_ISSUE,
    PHASE_DRAIN
  } phase_t;

  typedef enum logic [1:0] {
    CLEAR_IDLE,
    CLEAR_WAIT,
    CLEAR_ZERO
  } clear_phase_t;

  // Pass descriptor that follows the last column of a pass to its drain
  typedef struct packed {
    logic       valid;
    logic [1:0] pass;
    logic [3:0] frame;
    logic       cell_set;
    logic [1:0] hidden;
    logic       last_pass;
  } drain_descriptor_t;

  // A column issued in cycle n accumulates in n+5 and its pass's shadow
  // copy follows in n+6, so the drain control leaves in n+6 for the first
  // drain cycle in n+7.
  localparam int DRAIN_DELAY = 6;

  // Columns of a step at which its load lists start
  // An LSTM step reads its x word for the last time HIDDEN + 2 columns
  // before its end, and a prefetch lands five cycles after it is armed, so
  // the lead follows the hidden size to keep eight cycles between the two.
  localparam logic [7:0] PREFETCH_LEAD = 8'(HIDDEN - 4);
  localparam logic [7:0] VECTOR_PREFETCH_LEAD = 8'd3;
  localparam logic [7:0] RESIDUAL_COLUMN = 8'd6;
  localparam logic [7:0] ENCODER_VECTOR_COLUMN = 8'd20;

  phase_t            phase;
  logic [2:0]        layer;
  logic              block;
  logic              word;
  logic [4:0]        step;
  logic [1:0]        pass;
  logic [5:0]        column;
  logic [7:0]        step_cycle;
  logic [1:0]        pointer;
  logic [2:0]        steps_in_flight;
  logic              output_done_seen;

  logic [5:0]        columns;
  logic [7:0]        step_length;
  logic              last_column_of_pass;
  logic              last_pass;
  logic              last_column_of_step;
  logic              last_step;
  logic              direction;
  logic [3:0]        frame;
  logic              emit;
  logic              step_start_ok;
  logic              swap_now;
  logic [1:0]        pointer_view;
  logic [SEGMENTS-1:0] segment;
  logic [4:0]        byte_index;
  logic [2:0]        next_layer;
  logic              next_block;
  logic              layer_drained;
  logic              start_chunk;

  logic              list_active;
  logic              list_prefetch;
  logic [4:0]        list_step;
  logic [1:0]        list_entry;
  logic              list_arm;
  logic              list_arm_prefetch;
  logic [4:0]        list_arm_step;
  logic [2:0]        list_count;
  logic [1:0]        list_kind;
  logic [1:0]        list_index;
  logic [1:0]        list_bank;
  logic [7:0]        list_row;

  logic              store_active;
  logic [1:0]        store_entry;
  logic [2:0]        store_layer;
  logic [3:0]        store_frame;
  logic              store_set;
  logic              store_block;
  logic              store_trigger;
  logic [2:0]        trigger_layer;
  logic [3:0]        trigger_frame;
  logic [2:0]        store_count;
  logic [1:0]        store_bank;
  logic [7:0]        store_row;
  logic [1:0]        store_source;
  logic              store_finish;

  clear_phase_t      clear_phase;
  logic [2:0]        clear_stream;
  logic [6:0]        clear_row;
  logic [2:0]        clear_pick;
  logic              clear_ready;
  logic              clear_act;
  logic              clear_finish;

  logic              grant_store;
  logic              grant_load;
  logic              grant_clear;
  logic [1:0]        load_kind_stage [3];
  logic [1:0]        load_index_stage [3];
  logic [2:0]        load_valid_stage;

  drain_descriptor_t drain_pipe [DRAIN_DELAY];
  logic              drain_hold_last;
  logic [1:0]        drain_left;
  logic [1:0]        drain_count;

  // Inter-state row of a position
  function automatic logic [7:0] inter_row(input logic stream_odd, input logic block_index, input logic [3:0] position);
    inter_row = (stream_odd ? 8'(INTER_STREAM_ROWS) : 8'd0)
              + (block_index ? 8'(INTER_BLOCK_ROWS) : 8'd0)
              + 8'(3 * position);
  endfunction

  // Frame of a step
  function automatic logic [3:0] step_frame(input logic [2:0] layer_code, input logic [4:0] step_index);
    if (layer_code == LAYER_INTRA) begin
      step_frame = step_index[0] ? ~step_index[4:1] : step_index[4:1];
    end else begin
      step_frame = step_index[3:0];
    end
  endfunction

  // Decode the step position
  assign columns = layer_columns(layer);
  assign step_length = layer_length(layer);
  assign last_column_of_pass = (column == columns - 6'd1);
  assign last_pass = (pass == layer_last_pass(layer));
  assign last_column_of_step = last_column_of_pass && last_pass;
  assign last_step = (layer == LAYER_INTRA) ? (step == 5'(2 * CHUNK - 1)) : (step == 5'(CHUNK - 1));
  assign direction = step[0];
  assign frame = step_frame(layer, step);

  // Start a step once its operands have landed
  // A load presented in this cycle would land one cycle after the first
  // broadcast read, so the step waits for it.
  assign step_start_ok = !list_active
                      && !(engine_request && !engine_write)
                      && ((layer != LAYER_DECODER) || decode_ready);

  assign emit = (phase == PHASE_ISSUE) || ((phase == PHASE_STEP) && step_start_ok);

  // Exchange current and next hidden registers at a projection step
  assign swap_now = emit
                 && (column == 6'd0)
                 && (pass == 2'd0)
                 && ((layer == LAYER_INTRA_PROJECTION) || (layer == LAYER_INTER_PROJECTION));
  assign pointer_view = pointer ^ {swap_now && (layer == LAYER_INTRA_PROJECTION), swap_now};

  // Select the broadcast operand of the column
  always_comb begin
    segment = '0;
    byte_index = '0;
    case (layer)
      LAYER_ENCODER: begin
        if (column == 6'(ENCODER_COLUMNS - 1)) begin
          segment[SEGMENT_BIAS] = 1'b1;
        end else begin
          segment[SEGMENT_X] = 1'b1;
          byte_index = {1'b0, frame} + 5'(column);
        end
      end
      LAYER_INTRA, LAYER_INTER: begin
        if (column < 6'(FEATURES)) begin
          segment[SEGMENT_X] = 1'b1;
          byte_index = column[4:0];
        end else if (column < 6'(FEATURES + HIDDEN)) begin
          segment[SEGMENT_HIDDEN + int'({direction, pointer_view[direction]})] = 1'b1;
          byte_index = 5'(column - 6'(FEATURES));
        end else begin
          segment[SEGMENT_BIAS] = 1'b1;
        end
      end
      LAYER_INTRA_PROJECTION: begin
        if (column < 6'(HIDDEN)) begin
          segment[SEGMENT_HIDDEN + int'({1'b0, pointer_view[0]})] = 1'b1;
          byte_index = column[4:0];
        end else if (column < 6'(2 * HIDDEN)) begin
          segment[SEGMENT_HIDDEN + int'({1'b1, pointer_view[1]})] = 1'b1;
          byte_index = 5'(column - 6'(HIDDEN));
        end else begin
          segment[SEGMENT_BIAS] = 1'b1;
        end
      end
      LAYER_INTER_PROJECTION: begin
        if (column < 6'(HIDDEN)) begin
          segment[SEGMENT_HIDDEN + int'({1'b0, pointer_view[0]})] = 1'b1;
          byte_index = column[4:0];
        end else begin
          segment[SEGMENT_BIAS] = 1'b1;
        end
      end
      default: begin
        if (column < 6'(FEATURES)) begin
          segment[SEGMENT_X] = 1'b1;
          byte_index = column[4:0];
        end else begin
          segment[SEGMENT_BIAS] = 1'b1;
        end
      end
    endcase
  end

  // Follow the layer order of a chunk
  always_comb begin
    next_block = block;
    case (layer)
      LAYER_ENCODER: next_layer = LAYER_INTRA;
      LAYER_INTRA: next_layer = LAYER_INTRA_PROJECTION;
      LAYER_INTRA_PROJECTION: next_layer = LAYER_INTER;
      LAYER_INTER: next_layer = LAYER_INTER_PROJECTION;
      LAYER_INTER_PROJECTION: begin
        next_layer = block ? LAYER_MASK : LAYER_INTRA;
        next_block = 1'b1;
      end
      default: next_layer = LAYER_DECODER;
    endcase
  end

  // Take the next complete chunk
  // The run level already waits for a weight fill to end. The framer
  // offers no chunk of a stream whose clear is pending. The chunk stays
  // queued until the engine's read of its word is granted, so the framer
  // cannot refill the word before the read.
  assign start_chunk = (phase == PHASE_IDLE) && chunk_valid && run;
  assign chunk_pop = grant_load && (layer == LAYER_ENCODER);

  // Wait for the layer to drain
  assign layer_drained = (steps_in_flight == 3'd0)
                      && !store_active
                      && !list_active
                      && ((layer != LAYER_DECODER) || output_done_seen);

  // Step the phase and counters
  always_ff @(posedge clk) begin
    if (reset) begin
      phase <= PHASE_IDLE;
      layer <= LAYER_ENCODER;
      block <= 1'b0;
      word <= 1'b0;
      stream <= '0;
      step <= '0;
      pass <= '0;
      column <= '0;
      step_cycle <= '0;
      output_done_seen <= 1'b0;
      chunk_done <= 1'b0;
    end else begin
      chunk_done <= 1'b0;
      if (output_chunk_done) begin
        output_done_seen <= 1'b1;
      end
      case (phase)
        PHASE_IDLE: begin
          if (start_chunk) begin
            phase <= PHASE_PROLOGUE;
            layer <= LAYER_ENCODER;
            block <= 1'b0;
            stream <= chunk_stream;
            word <= chunk_word;
            output_done_seen <= 1'b0;
          end
        end
        PHASE_PROLOGUE: begin
          phase <= PHASE_STEP;
        end
        PHASE_DRAIN: begin
          if (layer_drained) begin
            step <= '0;
            pass <= '0;
            column <= '0;
            step_cycle <= '0;
            if (layer == LAYER_DECODER) begin
              phase <= PHASE_IDLE;
              chunk_done <= 1'b1;
            end else begin
              phase <= PHASE_PROLOGUE;
              layer <= next_layer;
              block <= next_block;
            end
          end
        end
        default: begin
          if (emit) begin
            phase <= PHASE_ISSUE;
            if (last_column_of_step) begin
              phase <= last_step ? PHASE_DRAIN : PHASE_STEP;
              column <= '0;
              pass <= '0;
              step_cycle <= '0;
              if (!last_step) begin
                step <= step + 5'd1;
              end
            end else begin
              step_cycle <= step_cycle + 8'd1;
              if (last_column_of_pass) begin
                column <= '0;
                pass <= pass + 2'd1;
              end else begin
                column <= column + 6'd1;
              end
            end
          end
        end
      endcase
    end
  end

  assign engine_idle = (phase == PHASE_IDLE);

  // Register the column toward the banks and the operand buffer
  always_ff @(posedge clk) begin
    if (reset) begin
      weight_read <= 1'b0;
      weight_address <= '0;
      column_valid <= 1'b0;
      column_first <= 1'b0;
      column_last <= 1'b0;
      column_segment <= '0;
      column_byte <= '0;
      decode_issue <= 1'b0;
    end else begin
      weight_read <= emit;
      column_valid <= emit;
      column_first <= emit && (column == 6'd0);
      column_last <= emit && last_column_of_pass;
      column_segment <= segment;
      column_byte <= byte_index;
      decode_issue <= emit && (layer == LAYER_DECODER) && (step_cycle == 8'd0);
      if (emit) begin
        if (step_cycle == 8'd0) begin
          weight_address <= layer_base(layer, block, (layer == LAYER_INTRA) && direction);
        end else begin
          weight_address <= weight_address + 11'd1;
        end
      end
    end
  end

  // Point to the current hidden registers
  // A projection step exchanges its registers as it starts, an intra LSTM
  // step after its last write-back.
  always_ff @(posedge clk) begin
    if (reset) begin
      pointer <= '0;
    end else if ((phase == PHASE_PROLOGUE) && (layer == LAYER_INTRA)) begin
      pointer <= '0;
    end else if (swap_now) begin
      pointer <= pointer_view;
    end else if (store_trigger && (trigger_layer == LAYER_INTRA)) begin
      pointer[result_cell_set] <= !pointer[result_cell_set];
    end
  end

  // Clear operands and assembly at an LSTM layer
  always_ff @(posedge clk) begin
    if (reset) begin
      operand_clear <= 1'b0;
      assembly_clear <= 1'b0;
    end else begin
      operand_clear <= (phase == PHASE_PROLOGUE) && (layer == LAYER_INTRA);
      assembly_clear <= (phase == PHASE_PROLOGUE) && layer_is_lstm(layer);
    end
  end

  // Count steps until their results are stored
  always_ff @(posedge clk) begin
    if (reset) begin
      steps_in_flight <= '0;
    end else begin
      steps_in_flight <= steps_in_flight
                       + 3'(emit && (step_cycle == 8'd0))
                       - 3'(store_finish || (result_valid && result_last && (result_layer == LAYER_DECODER)));
    end
  end

  // Arm load lists
  // A prefetch list loads the next step's operands once the current step
  // no longer reads the registers that they overwrite. An LSTM step reads
  // its x word for the last time HIDDEN + 2 columns before its end, a mask
  // or decoder step just before its bias column. A late list loads an operand
  // that the step itself reads only at its drains, once the previous
  // frame's last drain or mask multiply has read the old one.
  always_comb begin
    list_arm = 1'b0;
    list_arm_prefetch = 1'b1;
    list_arm_step = step;
    if (phase == PHASE_PROLOGUE) begin
      list_arm = 1'b1;
    end else if (emit) begin
      case (layer)
        LAYER_INTRA, LAYER_INTER, LAYER_INTRA_PROJECTION, LAYER_INTER_PROJECTION: begin
          if ((step_cycle == step_length - PREFETCH_LEAD) && !last_step) begin
            list_arm = 1'b1;
            list_arm_step = step + 5'd1;
          end
          if ((step_cycle == RESIDUAL_COLUMN) && !layer_is_lstm(layer)) begin
            list_arm = 1'b1;
            list_arm_prefetch = 1'b0;
          end
        end
        LAYER_MASK: begin
          if ((step_cycle == step_length - VECTOR_PREFETCH_LEAD) && !last_step) begin
            list_arm = 1'b1;
            list_arm_step = step + 5'd1;
          end
          if (step_cycle == ENCODER_VECTOR_COLUMN) begin
            list_arm = 1'b1;
            list_arm_prefetch = 1'b0;
          end
        end
        LAYER_DECODER: begin
          if ((step_cycle == step_length - VECTOR_PREFETCH_LEAD) && !last_step) begin
            list_arm = 1'b1;
            list_arm_step = step + 5'd1;
          end
        end
        default: begin
          list_arm = 1'b0;
        end
      endcase
    end
  end

  // List the loads of each step
  always_comb begin
    logic [3:0] list_frame;
    logic       list_set;
    list_frame = step_frame(layer, list_step);
    list_set = list_step[0];
    list_count = 3'd1;
    list_kind = LOAD_X;
    list_index = '0;
    list_bank = '0;
    list_row = 8'(SCRATCH_ROW) + 8'(list_frame);
    if (!list_prefetch) begin
      case (layer)
        LAYER_INTRA_PROJECTION: begin
          list_bank = block ? BLOCK_OUTPUT_BANK : ENCODER_BANK;
        end
        LAYER_INTER_PROJECTION: begin
          list_bank = PROJECTION_BANK;
        end
        default: begin
          list_kind = LOAD_CELL_LOW;
          list_bank = ENCODER_BANK;
        end
      endcase
    end else begin
      case (layer)
        LAYER_ENCODER: begin
          list_bank = stream[2:1];
          list_row = 8'(QUEUE_ROW) + {6'd0, stream[0], word};
        end
        LAYER_INTRA: begin
          list_bank = block ? BLOCK_OUTPUT_BANK : ENCODER_BANK;
        end
        LAYER_INTRA_PROJECTION: begin
          list_count = 3'd2;
          list_kind = LOAD_HIDDEN;
          list_bank = HIDDEN_BANK;
          if (list_entry == 2'd0) begin
            list_index = {1'b0, !pointer[0]};
          end else begin
            list_index = {1'b1, !pointer[1]};
            list_row = 8'(BACKWARD_ROW) + 8'(list_frame);
          end
        end
        LAYER_INTER: begin
          list_count = 3'd4;
          case (list_entry)
            2'd0: begin
              list_bank = PROJECTION_BANK;
            end
            2'd1: begin
              list_kind = LOAD_HIDDEN;
              list_index = {list_set, pointer[list_set]};
              list_bank = stream[2:1];
              list_row = inter_row(stream[0], block, list_frame);
            end
            2'd2: begin
              list_kind = LOAD_CELL_LOW;
              list_index = {1'b0, list_set};
              list_bank = stream[2:1];
              list_row = inter_row(stream[0], block, list_frame) + 8'd1;
            end
            default: begin
              list_kind = LOAD_CELL_HIGH;
              list_index = {1'b0, list_set};
              list_bank = stream[2:1];
              list_row = inter_row(stream[0], block, list_frame) + 8'd2;
            end
          endcase
        end
        LAYER_INTER_PROJECTION: begin
          list_kind = LOAD_HIDDEN;
          list_index = {1'b0, !pointer[0]};
          list_bank = HIDDEN_BANK;
        end
        LAYER_MASK: begin
          list_bank = BLOCK_OUTPUT_BANK;
        end
        default: begin
          list_bank = PROJECTION_BANK;
        end
      endcase
    end
  end

  // Walk the load list
  always_ff @(posedge clk) begin
    if (reset) begin
      list_active <= 1'b0;
      list_prefetch <= 1'b0;
      list_step <= '0;
      list_entry <= '0;
    end else begin
      if (list_arm) begin
        list_active <= 1'b1;
        list_prefetch <= list_arm_prefetch;
        list_step <= list_arm_step;
        list_entry <= '0;
      end else if (grant_load) begin
        list_entry <= list_entry + 2'd1;
        if (3'(list_entry) == list_count - 3'd1) begin
          list_active <= 1'b0;
        end
      end
    end
  end

  // Store after the last write-back of a step
  assign store_trigger = (result_valid && result_last
                          && (result_layer != LAYER_MASK) && (result_layer != LAYER_DECODER))
                      || (mask_valid && mask_last);
  assign trigger_layer = mask_valid ? LAYER_MASK : result_layer;
  assign trigger_frame = mask_valid ? mask_frame : result_frame;

  // List the stores of each step
  always_comb begin
    store_count = 3'd1;
    store_source = SOURCE_ASSEMBLY;
    store_row = 8'(SCRATCH_ROW) + 8'(store_frame);
    case (store_layer)
      LAYER_ENCODER: begin
        store_bank = ENCODER_BANK;
      end
      LAYER_INTRA: begin
        store_bank = HIDDEN_BANK;
        if (store_set) begin
          store_row = 8'(BACKWARD_ROW) + 8'(store_frame);
        end
      end
      LAYER_INTER: begin
        store_count = 3'd4;
        store_bank = stream[2:1];
        case (store_entry)
          2'd0: begin
            store_row = inter_row(stream[0], store_block, store_frame);
          end
          2'd1: begin
            store_bank = HIDDEN_BANK;
          end
          2'd2: begin
            store_source = SOURCE_CELL_LOW;
            store_row = inter_row(stream[0], store_block, store_frame) + 8'd1;
          end
          default: begin
            store_source = SOURCE_CELL_HIGH;
            store_row = inter_row(stream[0], store_block, store_frame) + 8'd2;
          end
        endcase
      end
      LAYER_INTER_PROJECTION: begin
        store_bank = BLOCK_OUTPUT_BANK;
      end
      default: begin
        store_bank = PROJECTION_BANK;
      end
    endcase
  end

  assign store_finish = grant_store && (3'(store_entry) == store_count - 3'd1);

  // Walk the store burst
  always_ff @(posedge clk) begin
    if (reset) begin
      store_active <= 1'b0;
      store_entry <= '0;
      store_layer <= '0;
      store_frame <= '0;
      store_set <= 1'b0;
      store_block <= 1'b0;
    end else begin
      if (store_trigger) begin
        store_active <= 1'b1;
        store_entry <= '0;
        store_layer <= trigger_layer;
        store_frame <= trigger_frame;
        store_set <= result_cell_set;
        store_block <= result_block;
      end else if (grant_store) begin
        store_entry <= store_entry + 2'd1;
        if (store_finish) begin
          store_active <= 1'b0;
        end
      end
    end
  end

  // Arbitrate the engine port
  // Stores go first, because the next step's write-backs follow them
  // closely. Clear writes fill the cycles that remain.
  assign grant_store = store_active;
  assign grant_load = list_active && !store_active;
  assign grant_clear = (clear_phase == CLEAR_ZERO) && !store_active && !list_active;

  always_ff @(posedge clk) begin
    if (reset) begin
      engine_request <= 1'b0;
      engine_write <= 1'b0;
      engine_bank <= '0;
      engine_row <= '0;
      engine_source <= SOURCE_ZERO;
      engine_cell_set <= 1'b0;
    end else begin
      engine_request <= grant_store || grant_load || grant_clear;
      engine_write <= grant_store || grant_clear;
      if (grant_store) begin
        engine_bank <= store_bank;
        engine_row <= store_row;
        engine_source <= store_source;
        engine_cell_set <= store_set;
      end else if (grant_load) begin
        engine_bank <= list_bank;
        engine_row <= list_row;
        engine_source <= SOURCE_ZERO;
        engine_cell_set <= 1'b0;
      end else begin
        engine_bank <= clear_stream[2:1];
        engine_row <= (clear_stream[0] ? 8'(INTER_STREAM_ROWS) : 8'd0) + 8'(clear_row);
        engine_source <= SOURCE_ZERO;
        engine_cell_set <= 1'b0;
      end
    end
  end

  // Follow each load to its landing
  always_ff @(posedge clk) begin
    if (reset) begin
      load_valid_stage <= '0;
      load_kind_stage <= '{default: '0};
      load_index_stage <= '{default: '0};
    end else begin
      load_valid_stage <= {load_valid_stage[1:0], grant_load};
      load_kind_stage[0] <= list_kind;
      load_index_stage[0] <= list_index;
      load_kind_stage[1] <= load_kind_stage[0];
      load_index_stage[1] <= load_index_stage[0];
      load_kind_stage[2] <= load_kind_stage[1];
      load_index_stage[2] <= load_index_stage[1];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      load_valid <= 1'b0;
      load_kind <= '0;
      load_index <= '0;
    end else begin
      load_valid <= load_valid_stage[2];
      load_kind <= load_kind_stage[2];
      load_index <= load_index_stage[2];
    end
  end

  // Delay each pass end to its drain
  always_ff @(posedge clk) begin
    if (reset) begin
      drain_pipe <= '{default: '0};
    end else begin
      drain_pipe[0].valid <= emit && last_column_of_pass;
      drain_pipe[0].pass <= pass;
      drain_pipe[0].frame <= frame;
      drain_pipe[0].cell_set <= direction;
      drain_pipe[0].hidden <= {direction, !pointer[direction]};
      drain_pipe[0].last_pass <= last_pass;
      for (int stage = 1; stage < DRAIN_DELAY; stage++) begin
        drain_pipe[stage] <= drain_pipe[stage - 1];
      end
    end
  end

  // Count the drain cycles of a pass
  always_comb begin
    if (layer_is_lstm(layer)) begin
      drain_count = 2'(CHANNELS);
    end else if (layer == LAYER_DECODER) begin
      drain_count = 2'((DECODER_ROWS + BUS_LANES - 1) / BUS_LANES);
    end else if (drain_pipe[DRAIN_DELAY - 1].last_pass) begin
      drain_count = 2'(LAST_PASS_DRAINS);
    end else begin
      drain_count = 2'(CHANNELS);
    end
  end

  // Step the result bus through the lane channels
  always_ff @(posedge clk) begin
    if (reset) begin
      drain_valid <= 1'b0;
      drain_channel <= '0;
      drain_kind <= '0;
      drain_tag <= '0;
      drain_hold_last <= 1'b0;
      drain_left <= '0;
    end else begin
      drain_kind <= layer_kind(layer);
      drain_tag.layer <= layer;
      drain_tag.block <= block;
      if (drain_pipe[DRAIN_DELAY - 1].valid) begin
        drain_hold_last <= drain_pipe[DRAIN_DELAY - 1].last_pass;
        drain_left <= drain_count - 2'd1;
        drain_valid <= 1'b1;
        drain_channel <= '0;
        drain_tag.index <= 4'(drain_pipe[DRAIN_DELAY - 1].pass) * 4'(CHANNELS);
        drain_tag.frame <= drain_pipe[DRAIN_DELAY - 1].frame;
        drain_tag.cell_set <= drain_pipe[DRAIN_DELAY - 1].cell_set;
        drain_tag.hidden <= drain_pipe[DRAIN_DELAY - 1].hidden;
        drain_tag.last <= drain_pipe[DRAIN_DELAY - 1].last_pass && (drain_count == 2'd1);
      end else if (drain_left != 2'd0) begin
        drain_left <= drain_left - 2'd1;
        drain_valid <= 1'b1;
        drain_channel <= drain_channel + 2'd1;
        drain_tag.index <= drain_tag.index + 4'd1;
        drain_tag.last <= drain_hold_last && (drain_left == 2'd1);
      end else begin
        drain_valid <= 1'b0;
        drain_tag.last <= 1'b0;
      end
    end
  end

  // Pick the lowest pending clear that can act
  // A stream whose chunk is in process waits, while the clears of other
  // streams go ahead. No chunk of a pending stream can start.
  always_comb begin
    clear_ready = 1'b0;
    clear_pick = '0;
    for (int index = STREAMS - 1; index >= 0; index--) begin
      if (clear_pending[index] && (engine_idle || (stream != 3'(index)))) begin
        clear_ready = 1'b1;
        clear_pick = 3'(index);
      end
    end
  end

  // Drop the stream's staged and queued samples once the framer is idle
  assign clear_act = (clear_phase == CLEAR_WAIT) && framer_idle;
  assign clear_finish = grant_clear && (clear_row == 7'(INTER_STREAM_ROWS - 1));

  always_ff @(posedge clk) begin
    if (reset) begin
      clear_phase <= CLEAR_IDLE;
      clear_stream <= '0;
      clear_row <= '0;
      clear_pending <= '0;
      stream_drop <= 1'b0;
      drop_stream <= '0;
      carry_clear <= 1'b0;
    end else begin
      stream_drop <= clear_act;
      carry_clear <= clear_act;
      drop_stream <= clear_stream;
      clear_pending <= (clear_pending & ~(8'(clear_finish) << clear_stream)) | clear_request;
      case (clear_phase)
        CLEAR_IDLE: begin
          if (clear_ready) begin
            clear_phase <= CLEAR_WAIT;
            clear_stream <= clear_pick;
          end
        end
        CLEAR_WAIT: begin
          if (clear_act) begin
            clear_phase <= CLEAR_ZERO;
            clear_row <= '0;
          end
        end
        default: begin
          if (grant_clear) begin
            clear_row <= clear_row + 7'd1;
            if (clear_finish) begin
              clear_phase <= CLEAR_IDLE;
            end
          end
        end
      endcase
    end
  end

  // One load list and one store burst at a time
  list_overlap: assert property (@(posedge clk) disable iff (reset !== 1'b0)
    !list_arm || !list_active);

  store_overlap: assert property (@(posedge clk) disable iff (reset !== 1'b0)
    !store_trigger || !store_active);

  // A drain never overlaps the next pass's drain
  // A pass lasts at least three columns and drains in at most three
  // cycles, so each shadow copy waits for the drain before it by
  // construction.
  drain_overlap: assert property (@(posedge clk) disable iff (reset !== 1'b0)
    !drain_pipe[DRAIN_DELAY - 1].valid || (drain_left == 2'd0));

endmodule

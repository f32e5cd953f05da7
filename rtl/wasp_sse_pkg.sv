// Wasp-SSE package

package wasp_sse_pkg;

  // Model size
  // The derivative Wasp-SSE 16 is built with the define WASP_SSE16.
`ifdef WASP_SSE16
  localparam int LANES = 16;
`else
  localparam int LANES = 24;
`endif
  localparam int BANKS = LANES / 4;
  localparam int HIDDEN = LANES;
  localparam int FEATURES = 32;
  localparam int CHUNK = 16;
  localparam int STREAMS = 8;
  localparam int QUEUE_BYTES = CHUNK + 1;
  localparam int STATE_BANKS = 4;

  // Result bus and lane channels
  // One lane channel holds the eight lanes that share one cycle of the
  // result bus, so a pass drains in one cycle per channel.
  localparam int BUS_LANES = 8;
  localparam int CHANNELS = LANES / BUS_LANES;

  // Gate unit latency from in_valid to out_valid
  localparam int GATE_LATENCY = 4;

  // Columns of each layer, bias column included
  localparam int ENCODER_COLUMNS = 3;
  localparam int LSTM_COLUMNS = FEATURES + HIDDEN + 1;
  localparam int INTRA_PROJECTION_COLUMNS = 2 * HIDDEN + 1;
  localparam int INTER_PROJECTION_COLUMNS = HIDDEN + 1;
  localparam int VECTOR_COLUMNS = FEATURES + 1;

  // Passes of each layer kind
  localparam int LSTM_PASSES = 4;
  localparam int LINEAR_PASSES = (FEATURES + LANES - 1) / LANES;
  localparam int DECODER_ROWS = 2;
  localparam int DECODER_PASSES = 1;

  // Weight map
  localparam int LSTM_WORDS = LSTM_PASSES * LSTM_COLUMNS;
  localparam int ENCODER_BASE = 0;
  localparam int BLOCK_BASE = ENCODER_BASE + LINEAR_PASSES * ENCODER_COLUMNS;
  localparam int INTRA_FORWARD_OFFSET = 0;
  localparam int INTRA_BACKWARD_OFFSET = LSTM_WORDS;
  localparam int INTRA_PROJECTION_OFFSET = 2 * LSTM_WORDS;
  localparam int INTER_OFFSET = INTRA_PROJECTION_OFFSET + LINEAR_PASSES * INTRA_PROJECTION_COLUMNS;
  localparam int INTER_PROJECTION_OFFSET = INTER_OFFSET + LSTM_WORDS;
  localparam int BLOCK_WORDS = INTER_PROJECTION_OFFSET + LINEAR_PASSES * INTER_PROJECTION_COLUMNS;
  localparam int MASK_BASE = BLOCK_BASE + 2 * BLOCK_WORDS;
  localparam int DECODER_BASE = MASK_BASE + LINEAR_PASSES * VECTOR_COLUMNS;

  // Drain cycles of the last linear pass
  localparam int LAST_PASS_ROWS = FEATURES - (LINEAR_PASSES - 1) * LANES;
  localparam int LAST_PASS_DRAINS = (LAST_PASS_ROWS + BUS_LANES - 1) / BUS_LANES;

  // Layer codes, in the order of a chunk
  localparam logic [2:0] LAYER_ENCODER = 3'd0;
  localparam logic [2:0] LAYER_INTRA = 3'd1;
  localparam logic [2:0] LAYER_INTRA_PROJECTION = 3'd2;
  localparam logic [2:0] LAYER_INTER = 3'd3;
  localparam logic [2:0] LAYER_INTER_PROJECTION = 3'd4;
  localparam logic [2:0] LAYER_MASK = 3'd5;
  localparam logic [2:0] LAYER_DECODER = 3'd6;

  // Gate unit kinds
  localparam logic [2:0] KIND_LSTM = 3'd0;
  localparam logic [2:0] KIND_ENCODER = 3'd1;
  localparam logic [2:0] KIND_PROJECTION = 3'd2;
  localparam logic [2:0] KIND_MASK = 3'd3;
  localparam logic [2:0] KIND_DECODER = 3'd4;

  // State-bank map
  localparam int QUEUE_ROW = 192;
  localparam int SCRATCH_ROW = 196;
  localparam int BACKWARD_ROW = 212;
  localparam int INTER_STREAM_ROWS = 96;
  localparam int INTER_BLOCK_ROWS = 48;
  localparam logic [1:0] ENCODER_BANK = 2'd0;
  localparam logic [1:0] PROJECTION_BANK = 2'd1;
  localparam logic [1:0] BLOCK_OUTPUT_BANK = 2'd2;
  localparam logic [1:0] HIDDEN_BANK = 2'd3;

  // Broadcast segments, one-hot
  localparam int SEGMENT_X = 0;
  localparam int SEGMENT_HIDDEN = 1;
  localparam int SEGMENT_BIAS = 5;
  localparam int SEGMENTS = 6;
  localparam logic [7:0] BIAS_INPUT = 8'd127;

  // Operand load destinations
  localparam logic [1:0] LOAD_X = 2'd0;
  localparam logic [1:0] LOAD_HIDDEN = 2'd1;
  localparam logic [1:0] LOAD_CELL_LOW = 2'd2;
  localparam logic [1:0] LOAD_CELL_HIGH = 2'd3;

  // Engine store sources
  localparam logic [1:0] SOURCE_ZERO = 2'd0;
  localparam logic [1:0] SOURCE_ASSEMBLY = 2'd1;
  localparam logic [1:0] SOURCE_CELL_LOW = 2'd2;
  localparam logic [1:0] SOURCE_CELL_HIGH = 2'd3;

  // Tag that travels with each drain cycle through the gate unit
  typedef struct packed {
    logic       block;
    logic [3:0] frame;
    logic       last;
    logic       cell_set;
    logic [1:0] hidden;
    logic [3:0] index;
    logic [2:0] layer;
  } tag_t;

  // Layer shape
  function automatic logic [5:0] layer_columns(input logic [2:0] layer);
    case (layer)
      LAYER_ENCODER: layer_columns = 6'(ENCODER_COLUMNS);
      LAYER_INTRA: layer_columns = 6'(LSTM_COLUMNS);
      LAYER_INTRA_PROJECTION: layer_columns = 6'(INTRA_PROJECTION_COLUMNS);
      LAYER_INTER: layer_columns = 6'(LSTM_COLUMNS);
      LAYER_INTER_PROJECTION: layer_columns = 6'(INTER_PROJECTION_COLUMNS);
      default: layer_columns = 6'(VECTOR_COLUMNS);
    endcase
  endfunction

  function automatic logic [1:0] layer_last_pass(input logic [2:0] layer);
    case (layer)
      LAYER_INTRA: layer_last_pass = 2'(LSTM_PASSES - 1);
      LAYER_INTER: layer_last_pass = 2'(LSTM_PASSES - 1);
      LAYER_DECODER: layer_last_pass = 2'(DECODER_PASSES - 1);
      default: layer_last_pass = 2'(LINEAR_PASSES - 1);
    endcase
  endfunction

  function automatic logic [7:0] layer_length(input logic [2:0] layer);
    case (layer)
      LAYER_ENCODER: layer_length = 8'(LINEAR_PASSES * ENCODER_COLUMNS);
      LAYER_INTRA: layer_length = 8'(LSTM_WORDS);
      LAYER_INTRA_PROJECTION: layer_length = 8'(LINEAR_PASSES * INTRA_PROJECTION_COLUMNS);
      LAYER_INTER: layer_length = 8'(LSTM_WORDS);
      LAYER_INTER_PROJECTION: layer_length = 8'(LINEAR_PASSES * INTER_PROJECTION_COLUMNS);
      LAYER_MASK: layer_length = 8'(LINEAR_PASSES * VECTOR_COLUMNS);
      default: layer_length = 8'(DECODER_PASSES * VECTOR_COLUMNS);
    endcase
  endfunction

  function automatic logic [10:0] layer_base(input logic [2:0] layer, input logic block, input logic backward);
    logic [10:0] block_offset;
    block_offset = block ? 11'(BLOCK_BASE + BLOCK_WORDS) : 11'(BLOCK_BASE);
    case (layer)
      LAYER_ENCODER: layer_base = 11'(ENCODER_BASE);
      LAYER_INTRA: layer_base = block_offset + (backward ? 11'(INTRA_BACKWARD_OFFSET) : 11'(INTRA_FORWARD_OFFSET));
      LAYER_INTRA_PROJECTION: layer_base = block_offset + 11'(INTRA_PROJECTION_OFFSET);
      LAYER_INTER: layer_base = block_offset + 11'(INTER_OFFSET);
      LAYER_INTER_PROJECTION: layer_base = block_offset + 11'(INTER_PROJECTION_OFFSET);
      LAYER_MASK: layer_base = 11'(MASK_BASE);
      default: layer_base = 11'(DECODER_BASE);
    endcase
  endfunction

  function automatic logic layer_is_lstm(input logic [2:0] layer);
    layer_is_lstm = (layer == LAYER_INTRA) || (layer == LAYER_INTER);
  endfunction

  function automatic logic [2:0] layer_kind(input logic [2:0] layer);
    case (layer)
      LAYER_ENCODER: layer_kind = KIND_ENCODER;
      LAYER_INTRA: layer_kind = KIND_LSTM;
      LAYER_INTER: layer_kind = KIND_LSTM;
      LAYER_MASK: layer_kind = KIND_MASK;
      LAYER_DECODER: layer_kind = KIND_DECODER;
      default: layer_kind = KIND_PROJECTION;
    endcase
  endfunction

endpackage

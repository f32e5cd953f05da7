// Operand buffer

module operand_buffer
  import wasp_sse_pkg::*;
(
  input  logic                          clk,
  input  logic                          reset,
  input  logic                          test_enable,

  // Columns from the sequencer
  input  logic                          column_valid,
  input  logic                          column_first,
  input  logic                          column_last,
  input  logic [SEGMENTS-1:0]           column_segment,
  input  logic [4:0]                    column_byte,

  // Lane channels
  output logic [CHANNELS-1:0][7:0]      channel_activation,
  output logic [CHANNELS-1:0]           channel_product_enable,
  output logic [CHANNELS-1:0]           channel_accumulate_enable,
  output logic [CHANNELS-1:0]           channel_first,
  output logic [CHANNELS-1:0]           channel_shadow_load,
  input  logic [LANES-1:0][15:0]        lane_result,

  // Drain control
  input  logic                          drain_valid,
  input  logic [1:0]                    drain_channel,
  input  logic [2:0]                    drain_kind,
  input  tag_t                          drain_tag,

  // Gate unit inputs
  output logic                          gate_valid,
  output logic [2:0]                    gate_kind,
  output logic [BUS_LANES-1:0][15:0]    gate_values,
  output logic [31:0]                   gate_cell,
  output logic [63:0]                   gate_residual,
  output tag_t                          gate_tag,

  // Gate unit results
  input  logic                          result_valid,
  input  logic [2:0]                    result_kind,
  input  logic [3:0]                    result_index,
  input  logic [1:0]                    result_hidden,
  input  logic                          result_cell_set,
  input  logic [63:0]                   result_bytes,
  input  logic [31:0]                   result_cell,
  output logic [63:0]                   mask_residual,

  // Loads from the state banks
  input  logic                          load_valid,
  input  logic [1:0]                    load_kind,
  input  logic [1:0]                    load_index,
  input  logic [255:0]                  load_word,
  input  logic                          load_word_valid,
  input  logic                          operand_clear,

  // Cell words for the state banks
  input  logic [1:0]                    store_source,
  input  logic                          store_cell_set,
  output logic [255:0]                  cell_word
);

  localparam int HIDDEN_REGISTERS = 4;
  localparam int CELL_SETS = 2;
  localparam int CELL_LOW_UNITS = 16;

  logic [FEATURES-1:0][7:0]         x_word;
  logic [HIDDEN-1:0][7:0]           hidden [HIDDEN_REGISTERS];
  logic [HIDDEN-1:0][15:0]          cell_value [CELL_SETS];

  logic                             select_valid;
  logic                             select_first;
  logic                             select_last;
  logic [SEGMENTS-1:0]              select_segment;
  logic [4:0]                       select_byte;
  logic                             mux_valid;
  logic                             mux_first;
  logic                             mux_last;
  logic [SEGMENTS-1:0]              mux_segment;
  logic [FEATURES-1:0]              mux_byte;
  logic [7:0]                       broadcast_value;
  logic [7:0]                       broadcast;
  logic                             broadcast_valid;
  logic                             broadcast_first;
  logic                             broadcast_last;
  logic [CHANNELS-1:0]              channel_last;
  logic [CHANNELS-1:0]              channel_last_accumulate;

  logic [CHANNELS-1:0]              channel_drain;
  logic                             drain_hub_valid;
  logic [2:0]                       drain_hub_kind;
  tag_t                             drain_hub_tag;
  logic [BUS_LANES-1:0][15:0]       bus_values;
  logic [31:0]                      drain_cell;

  logic                             x_load;
  logic                             x_clk;
  logic [HIDDEN_REGISTERS-1:0]      hidden_load;
  logic [HIDDEN_REGISTERS-1:0]      hidden_write;
  logic [HIDDEN_REGISTERS-1:0]      hidden_clk;
  logic [CELL_SETS-1:0]             cell_load_low;
  logic [CELL_SETS-1:0]             cell_load_high;
  logic [CELL_SETS-1:0]             cell_write;
  logic [CELL_SETS-1:0]             cell_clk;
  logic                             lstm_result;
  logic                             gate_clk;

  // Take the column in
  always_ff @(posedge clk) begin
    if (reset) begin
      select_valid <= 1'b0;
      select_first <= 1'b0;
      select_last <= 1'b0;
      select_segment <= '0;
      select_byte <= '0;
    end else begin
      select_valid <= column_valid;
      select_first <= column_first;
      select_last <= column_last;
      select_segment <= column_valid ? column_segment : '0;
      select_byte <= column_byte;
    end
  end

  // Decode the byte select for the operand read
  always_ff @(posedge clk) begin
    if (reset) begin
      mux_valid <= 1'b0;
      mux_first <= 1'b0;
      mux_last <= 1'b0;
      mux_segment <= '0;
      mux_byte <= '0;
    end else begin
      mux_valid <= select_valid;
      mux_first <= select_first;
      mux_last <= select_last;
      mux_segment <= select_segment;
      mux_byte <= FEATURES'(1) << select_byte;
    end
  end

  // Select the broadcast byte
  always_comb begin
    logic [7:0] position_value;
    broadcast_value = mux_segment[SEGMENT_BIAS] ? BIAS_INPUT : 8'd0;
    for (int position = 0; position < FEATURES; position++) begin
      position_value = mux_segment[SEGMENT_X] ? x_word[position] : 8'd0;
      if (position < HIDDEN) begin
        for (int index = 0; index < HIDDEN_REGISTERS; index++) begin
          position_value = position_value | (mux_segment[SEGMENT_HIDDEN + index] ? hidden[index][position] : 8'd0);
        end
      end
      broadcast_value = broadcast_value | (mux_byte[position] ? position_value : 8'd0);
    end
  end

  // Register the broadcast in the hub
  always_ff @(posedge clk) begin
    if (reset) begin
      broadcast <= '0;
      broadcast_valid <= 1'b0;
      broadcast_first <= 1'b0;
      broadcast_last <= 1'b0;
    end else begin
      broadcast <= broadcast_value;
      broadcast_valid <= mux_valid;
      broadcast_first <= mux_first;
      broadcast_last <= mux_last;
    end
  end

  // Copy the broadcast and lane controls into each lane channel
  // The copies sit beside the lanes, so the hub register drives only
  // the long wire across the weight banks.
  always_ff @(posedge clk) begin
    if (reset) begin
      channel_activation <= '0;
      channel_product_enable <= '0;
      channel_first <= '0;
      channel_last <= '0;
      channel_accumulate_enable <= '0;
      channel_last_accumulate <= '0;
      channel_shadow_load <= '0;
    end else begin
      for (int channel = 0; channel < CHANNELS; channel++) begin
        channel_activation[channel] <= broadcast;
        channel_product_enable[channel] <= broadcast_valid;
        channel_first[channel] <= broadcast_first;
        channel_last[channel] <= broadcast_last;
      end
      channel_accumulate_enable <= channel_product_enable;
      channel_last_accumulate <= channel_last;
      channel_shadow_load <= channel_last_accumulate;
    end
  end

  // Register the drain select beside the lanes and in the hub
  always_ff @(posedge clk) begin
    if (reset) begin
      channel_drain <= '0;
      drain_hub_valid <= 1'b0;
      drain_hub_kind <= '0;
      drain_hub_tag <= '0;
    end else begin
      for (int channel = 0; channel < CHANNELS; channel++) begin
        channel_drain[channel] <= drain_valid && (drain_channel == 2'(channel));
      end
      drain_hub_valid <= drain_valid;
      drain_hub_kind <= drain_kind;
      drain_hub_tag <= drain_tag;
    end
  end

  // Gather eight lane results onto the result bus
  always_comb begin
    bus_values = '0;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      for (int lane = 0; lane < BUS_LANES; lane++) begin
        bus_values[lane] = bus_values[lane] | (channel_drain[channel] ? lane_result[BUS_LANES * channel + lane] : 16'd0);
      end
    end
  end

  // Select the cells of the drained pair of units
  always_comb begin
    drain_cell = '0;
    for (int pair = 0; pair < HIDDEN / 2; pair++) begin
      if (drain_hub_tag.index == 4'(pair)) begin
        drain_cell = {cell_value[drain_hub_tag.cell_set][2 * pair + 1], cell_value[drain_hub_tag.cell_set][2 * pair]};
      end
    end
  end

  // Register the gate unit inputs
  clock_gate u_gate_gate (
    .clk         (clk),
    .enable      (drain_hub_valid),
    .reset       (reset),
    .test_enable (test_enable),
    .gated_clk   (gate_clk)
  );

  always_ff @(posedge gate_clk) begin
    if (reset) begin
      gate_values <= '0;
      gate_cell <= '0;
      gate_residual <= '0;
    end else begin
      gate_values <= bus_values;
      gate_cell <= drain_cell;
      gate_residual <= x_word[8 * drain_hub_tag.index[1:0] +: 8];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      gate_valid <= 1'b0;
      gate_kind <= '0;
      gate_tag <= '0;
    end else begin
      gate_valid <= drain_hub_valid;
      gate_kind <= drain_hub_kind;
      gate_tag <= drain_hub_tag;
    end
  end

  // Load the x word
  assign x_load = load_valid && (load_kind == LOAD_X);

  clock_gate u_x_gate (
    .clk         (clk),
    .enable      (x_load),
    .reset       (reset),
    .test_enable (test_enable),
    .gated_clk   (x_clk)
  );

  always_ff @(posedge x_clk) begin
    if (reset) begin
      x_word <= '0;
    end else begin
      x_word <= load_word;
    end
  end

  // Load and write back the hidden registers
  // A load fills a whole register, a write-back of the gate unit one pair
  // of units.
  assign lstm_result = result_valid && (result_kind == KIND_LSTM);

  for (genvar index = 0; index < HIDDEN_REGISTERS; index++) begin : hidden_register
    logic [HIDDEN-1:0][7:0] value;

    assign hidden_load[index] = load_valid && (load_kind == LOAD_HIDDEN) && (load_index == 2'(index));
    assign hidden_write[index] = lstm_result && (result_hidden == 2'(index));
    assign hidden[index] = value;

    clock_gate u_hidden_gate (
      .clk         (clk),
      .enable      (operand_clear | hidden_load[index] | hidden_write[index]),
      .reset       (reset),
      .test_enable (test_enable),
      .gated_clk   (hidden_clk[index])
    );

    always_ff @(posedge hidden_clk[index]) begin
      if (reset || operand_clear) begin
        value <= '0;
      end else if (hidden_load[index]) begin
        value <= load_word[8 * HIDDEN - 1:0];
      end else begin
        for (int unit = 0; unit < HIDDEN; unit++) begin
          if (hidden_write[index] && (result_index == 4'(unit / 2))) begin
            value[unit] <= result_bytes[8 * (unit % 2) +: 8];
          end
        end
      end
    end
  end

  // Load and write back the cell registers
  // The low word holds units 0 to 15 and the high word the units above.
  // The mask layer keeps its encoder vector in the low word of set 0.
  for (genvar set = 0; set < CELL_SETS; set++) begin : cell_register
    logic [HIDDEN-1:0][15:0] value;

    assign cell_load_low[set] = load_valid && (load_kind == LOAD_CELL_LOW) && (load_index[0] == 1'(set));
    assign cell_load_high[set] = load_valid && (load_kind == LOAD_CELL_HIGH) && (load_index[0] == 1'(set));
    assign cell_write[set] = lstm_result && (result_cell_set == 1'(set));
    assign cell_value[set] = value;

    clock_gate u_cell_gate (
      .clk         (clk),
      .enable      (operand_clear | cell_load_low[set] | cell_load_high[set] | cell_write[set]),
      .reset       (reset),
      .test_enable (test_enable),
      .gated_clk   (cell_clk[set])
    );

    always_ff @(posedge cell_clk[set]) begin
      if (reset || operand_clear) begin
        value <= '0;
      end else begin
        for (int unit = 0; unit < HIDDEN; unit++) begin
          if (cell_load_low[set] && (unit < CELL_LOW_UNITS)) begin
            value[unit] <= load_word[16 * unit +: 16];
          end else if (cell_load_high[set] && (unit >= CELL_LOW_UNITS)) begin
            value[unit] <= load_word[16 * (unit - CELL_LOW_UNITS) +: 16];
          end else if (cell_write[set] && (result_index == 4'(unit / 2))) begin
            value[unit] <= result_cell[16 * (unit % 2) +: 16];
          end
        end
      end
    end
  end

  // Read the encoder vector for the mask multiply
  assign mask_residual = cell_value[0][4 * result_index[1:0] +: 4];

  // Select a cell word for a store
  // With 16 hidden units every unit sits in the low word, so the high
  // word is stored as zero.
  if (HIDDEN > CELL_LOW_UNITS) begin : cell_store
    always_comb begin
      cell_word = '0;
      if (store_source == SOURCE_CELL_LOW) begin
        cell_word = cell_value[store_cell_set][CELL_LOW_UNITS - 1:0];
      end else if (store_source == SOURCE_CELL_HIGH) begin
        cell_word[16 * (HIDDEN - CELL_LOW_UNITS) - 1:0] = cell_value[store_cell_set][HIDDEN - 1:CELL_LOW_UNITS];
      end
    end
  end else begin : cell_store_low
    always_comb begin
      cell_word = '0;
      if (store_source == SOURCE_CELL_LOW) begin
        cell_word = cell_value[store_cell_set][CELL_LOW_UNITS - 1:0];
      end
    end
  end

  // Every load lands with its read data
  // The check waits for a known reset, since the reset synchronizer
  // starts unknown in a four-state simulation.
  load_alignment: assert property (@(posedge clk) disable iff (reset !== 1'b0)
    load_valid == load_word_valid);

endmodule

// State-bank ports

module state_port
  import wasp_sse_pkg::*;
(
  input  logic                              clk,
  input  logic                              reset,
  input  logic                              test_enable,

  // Zero fill after a core reset
  input  logic                              fill_request,
  input  logic [7:0]                        fill_address,

  // Engine access
  input  logic                              engine_request,
  input  logic                              engine_write,
  input  logic [1:0]                        engine_bank,
  input  logic [7:0]                        engine_row,
  input  logic [1:0]                        engine_source,
  input  logic [255:0]                      cell_word,
  input  logic                              assembly_clear,
  output logic                              engine_read_valid,
  output logic [255:0]                      engine_read_word,

  // Write-backs into the assembly register
  input  logic                              result_valid,
  input  logic [2:0]                        result_kind,
  input  logic [3:0]                        result_index,
  input  logic [63:0]                       result_bytes,
  input  logic                              mask_valid,
  input  logic [1:0]                        mask_group,
  input  logic [63:0]                       mask_bytes,

  // Framer access
  input  logic                              framer_request,
  input  logic                              framer_write,
  input  logic [1:0]                        framer_bank,
  input  logic [7:0]                        framer_row,
  input  logic [8 * QUEUE_BYTES - 1:0]      framer_word,
  output logic                              framer_grant,
  output logic                              framer_read_valid,
  output logic [8 * QUEUE_BYTES - 1:0]      framer_read_word,

  // State banks
  output logic [STATE_BANKS-1:0]            bank_request,
  output logic [STATE_BANKS-1:0]            bank_write,
  output logic [STATE_BANKS-1:0][7:0]       bank_address,
  output logic [STATE_BANKS-1:0][255:0]     bank_write_word,
  input  logic [STATE_BANKS-1:0][255:0]     bank_read_word,
  input  logic [STATE_BANKS-1:0]            bank_read_valid
);

  localparam int READ_LATENCY = 3;

  logic [FEATURES-1:0][7:0]                 assembly;
  logic                                     assembly_lstm;
  logic                                     assembly_linear;
  logic                                     assembly_load;
  logic                                     assembly_clk;
  logic [255:0]                             engine_word;
  logic [STATE_BANKS-1:0]                   engine_hit;
  logic [STATE_BANKS-1:0]                   framer_hit;
  logic [STATE_BANKS-1:0]                   engine_owner [READ_LATENCY];

  // Assemble the engine's output word
  // An LSTM write-back brings the hidden values of one pair of units, a
  // linear one eight output bytes.
  assign assembly_lstm = result_valid && (result_kind == KIND_LSTM);
  assign assembly_linear = result_valid && ((result_kind == KIND_ENCODER) || (result_kind == KIND_PROJECTION));
  assign assembly_load = assembly_clear | assembly_lstm | assembly_linear | mask_valid;

  clock_gate u_assembly_gate (
    .clk         (clk),
    .enable      (assembly_load),
    .reset       (reset),
    .test_enable (test_enable),
    .gated_clk   (assembly_clk)
  );

  always_ff @(posedge assembly_clk) begin
    if (reset || assembly_clear) begin
      assembly <= '0;
    end else begin
      for (int position = 0; position < FEATURES; position++) begin
        if (assembly_lstm && (result_index == 4'(position / 2))) begin
          assembly[position] <= result_bytes[8 * (position % 2) +: 8];
        end else if (assembly_linear && (result_index[1:0] == 2'(position / 8))) begin
          assembly[position] <= result_bytes[8 * (position % 8) +: 8];
        end else if (mask_valid && (mask_group == 2'(position / 8))) begin
          assembly[position] <= mask_bytes[8 * (position % 8) +: 8];
        end
      end
    end
  end

  // Select the engine's write data
  assign engine_word = ((engine_source == SOURCE_ASSEMBLY) ? assembly : 256'd0) | cell_word;

  // Arbitrate each bank
  // The fill goes first, then the engine. The framer waits for a cycle in
  // which the engine leaves its bank alone.
  for (genvar bank = 0; bank < STATE_BANKS; bank++) begin : port
    assign engine_hit[bank] = engine_request && (engine_bank == 2'(bank)) && !fill_request;
    assign framer_hit[bank] = framer_request && (framer_bank == 2'(bank)) && !fill_request && !engine_hit[bank];

    assign bank_request[bank] = fill_request | engine_hit[bank] | framer_hit[bank];
    assign bank_write[bank] = fill_request | (engine_hit[bank] & engine_write) | (framer_hit[bank] & framer_write);

    always_comb begin
      if (fill_request) begin
        bank_address[bank] = fill_address;
        bank_write_word[bank] = '0;
      end else if (engine_hit[bank]) begin
        bank_address[bank] = engine_row;
        bank_write_word[bank] = engine_word;
      end else begin
        bank_address[bank] = framer_row;
        bank_write_word[bank] = 256'(framer_word);
      end
    end
  end

  assign framer_grant = framer_request && !fill_request
                     && !(engine_request && (engine_bank == framer_bank));

  // Follow the owner of each read
  always_ff @(posedge clk) begin
    if (reset) begin
      engine_owner <= '{default: '0};
    end else begin
      engine_owner[0] <= engine_hit & ~{STATE_BANKS{engine_write}};
      for (int stage = 1; stage < READ_LATENCY; stage++) begin
        engine_owner[stage] <= engine_owner[stage - 1];
      end
    end
  end

  // Return read data to its owner
  always_comb begin
    engine_read_valid = 1'b0;
    engine_read_word = '0;
    framer_read_valid = 1'b0;
    framer_read_word = '0;
    for (int bank = 0; bank < STATE_BANKS; bank++) begin
      if (bank_read_valid[bank] && engine_owner[READ_LATENCY - 1][bank]) begin
        engine_read_valid = 1'b1;
        engine_read_word = engine_read_word | bank_read_word[bank];
      end
      if (bank_read_valid[bank] && !engine_owner[READ_LATENCY - 1][bank]) begin
        framer_read_valid = 1'b1;
        framer_read_word = framer_read_word | bank_read_word[bank][8 * QUEUE_BYTES - 1:0];
      end
    end
  end

  // One engine read and one framer read return at a time
  // The check waits for a known reset, since the reset synchronizer
  // starts unknown in a four-state simulation.
  logic [STATE_BANKS-1:0] engine_returns;
  logic [STATE_BANKS-1:0] framer_returns;

  assign engine_returns = bank_read_valid & engine_owner[READ_LATENCY - 1];
  assign framer_returns = bank_read_valid & ~engine_owner[READ_LATENCY - 1];

  engine_return: assert property (@(posedge clk) disable iff (reset !== 1'b0)
    (engine_returns & (engine_returns - 4'd1)) == 4'd0);

  framer_return: assert property (@(posedge clk) disable iff (reset !== 1'b0)
    (framer_returns & (framer_returns - 4'd1)) == 4'd0);

endmodule

// Framer and chunk queue

module framer
  import wasp_sse_pkg::*;
(
  input  logic                          clk,
  input  logic                          reset,
  input  logic                          test_enable,

  // Held input sample
  input  logic                          sample_valid,
  input  logic [2:0]                    sample_stream,
  input  logic [7:0]                    sample_byte,
  output logic                          sample_done,
  output logic                          accept,

  // Stream clear
  input  logic [STREAMS-1:0]            clear_pending,
  input  logic                          stream_drop,
  input  logic [2:0]                    drop_stream,
  output logic                          framer_idle,

  // Chunk queue
  output logic                          chunk_valid,
  output logic [2:0]                    chunk_stream,
  output logic                          chunk_word,
  input  logic                          chunk_pop,

  // State port
  output logic                          framer_request,
  output logic                          framer_write,
  output logic [1:0]                    framer_bank,
  output logic [7:0]                    framer_row,
  output logic [8 * QUEUE_BYTES - 1:0]  framer_word,
  input  logic                          framer_grant,
  input  logic                          framer_read_valid,
  input  logic [8 * QUEUE_BYTES - 1:0]  framer_read_word
);

  typedef enum logic [2:0] {
    FRAMER_IDLE,
    FRAMER_READ,
    FRAMER_WAIT,
    FRAMER_WRITE,
    FRAMER_DONE
  } framer_state_t;

  framer_state_t                   state;
  logic [3:0]                      count [STREAMS];
  logic [STREAMS-1:0]              fill_word;
  logic [7:0]                      last_sample [STREAMS];
  logic [1:0]                      waiting [STREAMS];
  logic [1:0]                      waiting_next [STREAMS];

  logic [2:0]                      current_stream;
  logic [4:0]                      current_position;
  logic [7:0]                      current_byte;
  logic                            start;
  logic                            discard;
  logic                            complete;
  logic                            word_load;
  logic                            word_clk;
  logic [QUEUE_BYTES-1:0][7:0]     word_next;
  logic [QUEUE_BYTES-1:0][7:0]     word_register;

  logic [3:0]                      rank [STREAMS][2];
  logic [3:0]                      rank_next [STREAMS][2];
  logic [4:0]                      total;
  logic [4:0]                      total_after;
  logic [STREAMS-1:0]              head_hit;
  logic [2:0]                      head_stream;
  logic                            queue_pop;
  logic                            drop_oldest;
  logic                            drop_newest;
  logic [3:0]                      drop_rank [2];
  logic [1:0]                      waiting_after [STREAMS];

  // Take the held sample
  // A sample of a stream whose clear is pending is discarded at once.
  assign start = (state == FRAMER_IDLE) && sample_valid && !clear_pending[sample_stream];
  assign discard = (state == FRAMER_IDLE) && sample_valid && clear_pending[sample_stream];
  assign complete = (state == FRAMER_WRITE) && framer_grant && (current_position == 5'(CHUNK));
  assign sample_done = (state == FRAMER_DONE);
  assign framer_idle = (state == FRAMER_IDLE);

  // Read, modify and write the queue word
  always_ff @(posedge clk) begin
    if (reset) begin
      state <= FRAMER_IDLE;
      current_stream <= '0;
      current_position <= '0;
      current_byte <= '0;
    end else begin
      case (state)
        FRAMER_IDLE: begin
          if (start) begin
            current_stream <= sample_stream;
            current_position <= 5'(count[sample_stream]) + 5'd1;
            current_byte <= sample_byte;
            state <= (count[sample_stream] == 4'd0) ? FRAMER_WRITE : FRAMER_READ;
          end else if (discard) begin
            state <= FRAMER_DONE;
          end
        end
        FRAMER_READ: begin
          if (framer_grant) begin
            state <= FRAMER_WAIT;
          end
        end
        FRAMER_WAIT: begin
          if (framer_read_valid) begin
            state <= FRAMER_WRITE;
          end
        end
        FRAMER_WRITE: begin
          if (framer_grant) begin
            state <= FRAMER_DONE;
          end
        end
        default: begin
          state <= FRAMER_IDLE;
        end
      endcase
    end
  end

  // Build the next queue word
  // The first sample of a chunk starts a fresh word behind the last sample
  // of the stream's previous chunk.
  always_comb begin
    word_next = '0;
    if (state == FRAMER_IDLE) begin
      word_next[0] = last_sample[sample_stream];
      word_next[1] = sample_byte;
    end else begin
      word_next = framer_read_word;
      word_next[current_position] = current_byte;
    end
  end

  assign word_load = (start && (count[sample_stream] == 4'd0)) || ((state == FRAMER_WAIT) && framer_read_valid);

  clock_gate u_word_gate (
    .clk         (clk),
    .enable      (word_load),
    .reset       (reset),
    .test_enable (test_enable),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    if (reset) begin
      word_register <= '0;
    end else begin
      word_register <= word_next;
    end
  end

  // Request the state port
  assign framer_request = (state == FRAMER_READ) || (state == FRAMER_WRITE);
  assign framer_write = (state == FRAMER_WRITE);
  assign framer_bank = current_stream[2:1];
  assign framer_row = 8'(QUEUE_ROW) + {6'd0, current_stream[0], fill_word[current_stream]};
  assign framer_word = word_register;

  // Accept input only while every stream has a free queue word
  // The held sample is released only in the cycle after its write, so the
  // counts below already include a chunk that it completed.
  always_comb begin
    accept = 1'b1;
    for (int index = 0; index < STREAMS; index++) begin
      if (waiting[index] == 2'd2) begin
        accept = 1'b0;
      end
    end
  end

  // Update the per-stream framing state
  always_ff @(posedge clk) begin
    if (reset) begin
      count <= '{default: '0};
      fill_word <= '0;
      last_sample <= '{default: '0};
      waiting <= '{default: '0};
    end else begin
      waiting <= waiting_next;
      if ((state == FRAMER_WRITE) && framer_grant) begin
        if (complete) begin
          count[current_stream] <= '0;
          fill_word[current_stream] <= !fill_word[current_stream];
          last_sample[current_stream] <= current_byte;
        end else begin
          count[current_stream] <= 4'(current_position);
        end
      end
      if (stream_drop) begin
        count[drop_stream] <= '0;
        fill_word[drop_stream] <= 1'b0;
        last_sample[drop_stream] <= '0;
      end
    end
  end

  // Order the waiting chunks by completion
  // Each complete chunk that waits holds its rank in the order of
  // completion, 0 for the oldest. A stream's older chunk stands in slot 0.
  // A pop or a drop removes chunks, and every chunk behind them moves up
  // by as many ranks.
  always_comb begin
    head_hit = '0;
    head_stream = '0;
    for (int index = 0; index < STREAMS; index++) begin
      head_hit[index] = (waiting[index] != 2'd0) && (rank[index][0] == 4'd0);
      if (head_hit[index]) begin
        head_stream = 3'(index);
      end
    end
  end

  assign chunk_valid = ((head_hit & ~clear_pending) != '0);
  assign chunk_stream = head_stream;
  assign chunk_word = fill_word[head_stream] ^ (waiting[head_stream] == 2'd1);
  assign queue_pop = chunk_pop;

  // Chunks that a drop removes
  // A drop of the head's own stream in the cycle of its pop removes the
  // head once.
  assign drop_oldest = stream_drop && (waiting[drop_stream] != 2'd0) && !(queue_pop && (head_stream == drop_stream));
  assign drop_newest = stream_drop && (waiting[drop_stream] == 2'd2);
  assign drop_rank[0] = rank[drop_stream][0];
  assign drop_rank[1] = rank[drop_stream][1];
  assign total_after = total - 5'(queue_pop) - 5'(drop_oldest) - 5'(drop_newest);

  // Move the remaining chunks up
  function automatic logic [3:0] moved(input logic [3:0] position);
    moved = position
          - 4'(queue_pop)
          - 4'(drop_oldest && (drop_rank[0] < position))
          - 4'(drop_newest && (drop_rank[1] < position));
  endfunction

  always_comb begin
    for (int index = 0; index < STREAMS; index++) begin
      waiting_after[index] = waiting[index] - 2'(queue_pop && (head_stream == 3'(index)));
      rank_next[index][0] = moved(rank[index][0]);
      rank_next[index][1] = moved(rank[index][1]);
      if (queue_pop && (head_stream == 3'(index))) begin
        rank_next[index][0] = moved(rank[index][1]);
      end
      if (stream_drop && (drop_stream == 3'(index))) begin
        waiting_after[index] = '0;
      end

      // Append a completed chunk behind all others
      waiting_next[index] = waiting_after[index];
      if (complete && (current_stream == 3'(index))) begin
        waiting_next[index] = waiting_after[index] + 2'd1;
        rank_next[index][waiting_after[index][0]] = total_after[3:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int index = 0; index < STREAMS; index++) begin
        rank[index][0] <= '0;
        rank[index][1] <= '0;
      end
      total <= '0;
    end else begin
      rank <= rank_next;
      total <= total_after + 5'(complete);
    end
  end

  // The engine pops only a waiting chunk, and a stream never holds three
  // The checks wait for a known reset, since the reset synchronizer
  // starts unknown in a four-state simulation.
  queue_pop_valid: assert property (@(posedge clk) disable iff (reset !== 1'b0)
    !queue_pop || (head_hit != '0));

  queue_overflow: assert property (@(posedge clk) disable iff (reset !== 1'b0)
    !complete || (waiting_after[current_stream] != 2'd2));

endmodule

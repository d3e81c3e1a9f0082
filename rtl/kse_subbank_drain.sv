// Sub-bank drain queue and result beats.
// Drain commands queue here, and the head command offers its four counter words {tag, beat} in order to the
// counter read port, which takes one whenever it has no hit. A word that is not touched needs no read and goes
// into the queue as a zero beat, once no read is in flight ahead of it. A drain read is only offered while the
// beat queue has room for it, counting reads still in flight, so the queue never overflows.
// After 4 cycles in which a read was offered and not taken, the input is blocked for one cycle to force a free slot.
// A longer wait lets the slowest of the sixteen sub-banks hold up every drain when all reads hit.
module kse_subbank_drain
  import kse_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  // Drain commands
  input  logic                          drain_valid,
  input  logic [TAG_WIDTH-1:0]          drain_tag,

  // Counter read port
  output logic                          drain_ready,
  output logic [COUNTER_ADDR_WIDTH-1:0] drain_address,
  input  logic                          drain_issue,
  input  logic                          drain_touched,
  input  logic                          beat_push,
  input  logic [BEAT_WIDTH-1:0]         beat_word,

  // Input bubble request
  output logic                          out_block,

  // Result beats
  output logic                          beat_valid,
  output logic [BEAT_WIDTH-1:0]         beat_data,
  input  logic                          beat_take
);

  localparam int COMMANDS = 4;
  localparam int QUEUE_BEATS = BEATS_PER_RESULT;
  localparam int POINTER_WIDTH = $clog2(COMMANDS) + 1;
  localparam int BEAT_POINTER_WIDTH = $clog2(QUEUE_BEATS) + 1;
  localparam int BEAT_INDEX_WIDTH = $clog2(BEATS_PER_RESULT);
  localparam int WAIT_CYCLES = 4;

  logic [TAG_WIDTH-1:0]          command_tag [COMMANDS];
  logic [POINTER_WIDTH-1:0]      command_write;
  logic [POINTER_WIDTH-1:0]      command_read;
  logic                          command_pending;
  logic [BEAT_INDEX_WIDTH-1:0]   beat_index;

  logic [BEAT_WIDTH-1:0]         queue_data [QUEUE_BEATS];
  logic [BEAT_POINTER_WIDTH-1:0] queue_count;
  logic [BEAT_POINTER_WIDTH-1:0] push_entry;
  logic [BEAT_POINTER_WIDTH-1:0] queue_reserved;

  logic [$clog2(WAIT_CYCLES)-1:0] wait_count;
  logic                          waiting;
  logic                          word_ready;
  logic                          zero_push;
  logic                          word_done;

  // Command queue
  assign command_pending = (command_write != command_read);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_write <= '0;
      command_read <= '0;
      beat_index <= '0;
    end else begin
      if (drain_valid)
        command_write <= command_write + 1'b1;
      if (word_done) begin
        beat_index <= beat_index + 1'b1;
        if (beat_index == BEAT_INDEX_WIDTH'(BEATS_PER_RESULT - 1))
          command_read <= command_read + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (drain_valid)
      command_tag[command_write[POINTER_WIDTH-2:0]] <= drain_tag;
  end

  // Read offer, reserving a queue entry per read
  assign word_ready = command_pending && (queue_reserved != BEAT_POINTER_WIDTH'(QUEUE_BEATS));
  assign drain_ready = word_ready && drain_touched;
  assign drain_address = {command_tag[command_read[POINTER_WIDTH-2:0]], beat_index};

  // Zero beat of an untouched word, kept behind any read in flight
  assign zero_push = word_ready && !drain_touched && (queue_reserved == queue_count);
  assign word_done = drain_issue || zero_push;

  always_ff @(posedge clk) begin
    if (!rst_n)
      queue_reserved <= '0;
    else
      queue_reserved <= queue_reserved + BEAT_POINTER_WIDTH'(word_done) - BEAT_POINTER_WIDTH'(beat_take);
  end

  // Forced bubble
  assign waiting = drain_ready && !drain_issue;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wait_count <= '0;
      out_block <= 1'b0;
    end else begin
      if (drain_issue)
        wait_count <= '0;
      else if (waiting)
        wait_count <= wait_count + 1'b1;
      out_block <= waiting && (wait_count == '1);
    end
  end

  // Beat queue, head in entry 0
  always_ff @(posedge clk) begin
    if (!rst_n)
      queue_count <= '0;
    else
      queue_count <= queue_count + BEAT_POINTER_WIDTH'(beat_push || zero_push) - BEAT_POINTER_WIDTH'(beat_take);
  end

  assign push_entry = queue_count - BEAT_POINTER_WIDTH'(beat_take);

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < QUEUE_BEATS; entry++) begin
      if (beat_push && push_entry == BEAT_POINTER_WIDTH'(entry))
        queue_data[entry] <= beat_word;
      else if (zero_push && push_entry == BEAT_POINTER_WIDTH'(entry))
        queue_data[entry] <= '0;
      else if (beat_take && entry + 1 < QUEUE_BEATS)
        queue_data[entry] <= queue_data[entry + 1];
    end
  end

  assign beat_valid = (queue_count != '0);
  assign beat_data = queue_data[0];

  // Queue limits
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    drain_valid |-> (command_write - command_read) != POINTER_WIDTH'(COMMANDS));

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    beat_take |-> beat_valid);

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !(beat_push && zero_push));

endmodule

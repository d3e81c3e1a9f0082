// Result output
//
// Score beats from the fabric go into the output register on m_axis, or into a three-beat queue behind it while the
// register is taken. Together they hold SCORE_BUFFER_DEPTH beats, and each beat accepted on m_axis returns one
// credit to the fabric. The read's k-mer count replaces lane 0 of the first beat as it enters the output register,
// and tlast marks the fourth.
module kse_result
  import kse_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // Score beats from the fabric
  input  logic score_valid,
  input  logic [BEAT_WIDTH-1:0] score_data,
  output logic score_credit,

  // Read totals from the tag tracker
  input  logic [SCORE_WIDTH-1:0] result_kmers,
  output logic result_loaded,
  output logic result_done,

  // Stream
  output logic result_valid,
  input  logic result_accept,
  output logic [BEAT_WIDTH-1:0] result_data,
  output logic result_last
);

  // The fabric's score join starts with this many credits
  localparam int SCORE_BUFFER_DEPTH = 4;
  localparam int QUEUE_DEPTH = SCORE_BUFFER_DEPTH - 1;
  localparam int POINTER_WIDTH = $clog2(QUEUE_DEPTH);
  localparam int BEAT_INDEX_WIDTH = $clog2(BEATS_PER_RESULT);

  logic [BEAT_WIDTH-1:0] queue [QUEUE_DEPTH];
  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [POINTER_WIDTH:0] queued;

  logic output_valid;
  logic [BEAT_WIDTH-1:0] output_data;
  logic output_last;
  logic [BEAT_INDEX_WIDTH-1:0] load_index;
  logic [BEAT_WIDTH-1:0] queue_head;
  logic [BEAT_WIDTH-1:0] incoming;
  logic output_clk;

  logic output_free;
  logic load_queue;
  logic load_port;
  logic push;

  // Steering
  assign output_free = ~output_valid | result_accept;
  assign load_queue = output_free & (queued != '0);
  assign load_port = output_free & (queued == '0) & score_valid;
  assign push = score_valid & ~load_port;

  // Queue
  for (genvar entry = 0; entry < QUEUE_DEPTH; entry++) begin : g_queue
    logic entry_clk;
    logic [BEAT_WIDTH-1:0] entry_data;

    kse_clock_gate u_gate (
      .clk (clk),
      .rst_n (rst_n),
      .enable (push && write_pointer == POINTER_WIDTH'(entry)),
      .scan_en (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_data <= score_data;
    end

    assign queue[entry] = entry_data;
  end

  // Output register
  kse_clock_gate u_output_gate (
    .clk (clk),
    .rst_n (rst_n),
    .enable (load_queue | load_port),
    .scan_en (scan_en),
    .gated_clk (output_clk)
  );

  always_comb begin
    queue_head = queue[0];
    for (int entry = 1; entry < QUEUE_DEPTH; entry++) begin
      if (read_pointer == POINTER_WIDTH'(entry))
        queue_head = queue[entry];
    end
  end

  assign incoming = load_queue ? queue_head : score_data;

  always_ff @(posedge output_clk) begin
    output_data[BEAT_WIDTH-1:SCORE_WIDTH] <= incoming[BEAT_WIDTH-1:SCORE_WIDTH];
    output_data[SCORE_WIDTH-1:0] <= (load_index == '0) ? result_kmers : incoming[SCORE_WIDTH-1:0];
  end

  always_ff @(posedge output_clk) begin
    if (!rst_n)
      output_last <= 1'b0;
    else
      output_last <= load_index == BEAT_INDEX_WIDTH'(BEATS_PER_RESULT - 1);
  end

  // Pointers, beat index and credit
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      queued <= '0;
      output_valid <= 1'b0;
      load_index <= '0;
      score_credit <= 1'b0;
    end else begin
      if (push)
        write_pointer <= (write_pointer == POINTER_WIDTH'(QUEUE_DEPTH - 1)) ? '0 : write_pointer + POINTER_WIDTH'(1);
      if (load_queue)
        read_pointer <= (read_pointer == POINTER_WIDTH'(QUEUE_DEPTH - 1)) ? '0 : read_pointer + POINTER_WIDTH'(1);
      queued <= queued + (POINTER_WIDTH + 1)'(push) - (POINTER_WIDTH + 1)'(load_queue);
      output_valid <= ~output_free | load_queue | load_port;
      if (load_queue || load_port)
        load_index <= load_index + BEAT_INDEX_WIDTH'(1);
      score_credit <= result_accept;
    end
  end

  // Stream side
  assign result_valid = output_valid;
  assign result_data = output_data;
  assign result_last = output_last;
  assign result_loaded = (load_queue | load_port) & (load_index == BEAT_INDEX_WIDTH'(BEATS_PER_RESULT - 1));
  assign result_done = result_accept & output_last;

  // Checks
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) push |-> queued != (POINTER_WIDTH + 1)'(QUEUE_DEPTH));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) result_accept |-> result_valid);

endmodule

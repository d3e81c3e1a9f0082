// Tag tracker
//
// Tags are handed out and freed in round-robin order, because results leave in intake order, so the tags in use
// always run from the oldest to the next free one. Each read's k-mer total is stored under its tag when its last
// beat is accepted, and completions from the sixteen sub-banks are counted per tag in wrapping counters. The oldest
// undrained read is drained once it has ended and its completed count equals its total, with at most four drains
// outstanding. Its tag is freed when the result output has sent the read's fourth beat.
module kse_tag_tracker
  import kse_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // Tag allocation, a cycle after the tag was taken
  input  logic tag_allocated,
  output logic tag_freed,
  output logic [$clog2(TAGS+1)-1:0] tags_in_use,

  // Reads from the intake
  input  logic read_end,
  input  logic [TAG_WIDTH-1:0] read_end_tag,
  input  logic [SCORE_WIDTH-1:0] read_end_kmers,
  input  logic read_end_overflow,

  // Completions
  input  logic [BANKS*SUBBANKS-1:0] cmp_valid,
  input  logic [BANKS*SUBBANKS*TAG_WIDTH-1:0] cmp_tag,

  // Drains
  output logic drain_valid,
  output logic [TAG_WIDTH-1:0] drain_tag,

  // Result output
  output logic [SCORE_WIDTH-1:0] result_kmers,
  input  logic result_loaded,
  input  logic result_done
);

  localparam int SOURCES = BANKS * SUBBANKS;
  localparam int INCREMENT_WIDTH = $clog2(SOURCES + 1);
  localparam int USE_WIDTH = $clog2(TAGS + 1);

  // In flight per tag stays below 1,400 k-mers (two units of 32 in each lane plus every buffer and pipeline
  // stage downstream), so 12 bits wrap safely.
  localparam int COUNT_WIDTH = 12;

  localparam int DRAIN_CREDITS = 4;
  localparam int DRAIN_WIDTH = $clog2(DRAIN_CREDITS + 1);

  logic [TAG_WIDTH-1:0] load_tag;
  logic [USE_WIDTH-1:0] reads_ended;
  logic [DRAIN_WIDTH-1:0] drains_outstanding;

  logic [SOURCES-1:0] completion_valid;
  logic [TAG_WIDTH-1:0] completion_tag [SOURCES];
  logic [INCREMENT_WIDTH-1:0] increment_next [TAGS];
  logic [INCREMENT_WIDTH-1:0] increment [TAGS];
  logic [COUNT_WIDTH-1:0] completed [TAGS];
  logic [SCORE_WIDTH-1:0] total_kmers [TAGS];
  logic total_overflow [TAGS];

  logic [TAG_WIDTH-1:0] head_tag;
  logic head_settled;
  logic head_match;
  logic drain_issue;

  // Tags in use
  // The intake hands tags out in order and keeps its own count. Allocations come from the intake's registers a
  // cycle late and frees leave through a register here, so the stream pins and the result pins stay a cycle
  // away from each other, and the count seen by STATUS lags by a cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_freed <= 1'b0;
      load_tag <= '0;
      tags_in_use <= '0;
    end else begin
      tag_freed <= result_done;
      if (result_loaded)
        load_tag <= load_tag + TAG_WIDTH'(1);
      tags_in_use <= tags_in_use + USE_WIDTH'(tag_allocated) - USE_WIDTH'(tag_freed);
    end
  end

  // Read totals
  for (genvar tag = 0; tag < TAGS; tag++) begin : g_total
    logic total_clk;

    kse_clock_gate u_gate (
      .clk (clk),
      .rst_n (rst_n),
      .enable (read_end && read_end_tag == TAG_WIDTH'(tag)),
      .scan_en (scan_en),
      .gated_clk (total_clk)
    );

    logic [SCORE_WIDTH-1:0] kmers;
    logic overflow;

    always_ff @(posedge total_clk) begin
      kmers <= read_end_kmers;
      overflow <= read_end_overflow;
    end

    assign total_kmers[tag] = kmers;
    assign total_overflow[tag] = overflow;
  end

  // Completions, registered at the boundary
  always_ff @(posedge clk) begin
    if (!rst_n)
      completion_valid <= '0;
    else
      completion_valid <= cmp_valid;
  end

  always_ff @(posedge clk) begin
    for (int source = 0; source < SOURCES; source++)
      completion_tag[source] <= cmp_tag[source*TAG_WIDTH +: TAG_WIDTH];
  end

  // Completions per tag, one stage ahead of the counters
  always_comb begin
    for (int tag = 0; tag < TAGS; tag++) begin
      increment_next[tag] = '0;
      for (int source = 0; source < SOURCES; source++)
        increment_next[tag] = increment_next[tag]
                            + INCREMENT_WIDTH'(completion_valid[source] && completion_tag[source] == TAG_WIDTH'(tag));
    end
  end

  always_ff @(posedge clk) begin
    for (int tag = 0; tag < TAGS; tag++) begin
      if (!rst_n)
        increment[tag] <= '0;
      else
        increment[tag] <= increment_next[tag];
    end
  end

  // Completed counters, cleared by the drain of their tag
  always_ff @(posedge clk) begin
    for (int tag = 0; tag < TAGS; tag++) begin
      if (!rst_n || (drain_valid && drain_tag == TAG_WIDTH'(tag)))
        completed[tag] <= '0;
      else
        completed[tag] <= completed[tag] + COUNT_WIDTH'(increment[tag]);
    end
  end

  // Drain in intake order
  // head_match is one cycle behind, so it is used only while the head and its total have not just changed.
  always_ff @(posedge clk) begin
    head_match <= completed[head_tag] == total_kmers[head_tag][COUNT_WIDTH-1:0];
  end

  assign drain_issue = (reads_ended != '0) & head_settled & head_match
                       & (drains_outstanding != DRAIN_WIDTH'(DRAIN_CREDITS));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_valid <= 1'b0;
      drain_tag <= '0;
      head_tag <= '0;
      head_settled <= 1'b0;
      reads_ended <= '0;
      drains_outstanding <= '0;
    end else begin
      drain_valid <= drain_issue;
      if (drain_issue) begin
        drain_tag <= head_tag;
        head_tag <= head_tag + TAG_WIDTH'(1);
      end
      head_settled <= ~drain_issue & ~(read_end & (read_end_tag == head_tag));
      reads_ended <= reads_ended + USE_WIDTH'(read_end) - USE_WIDTH'(drain_issue);
      drains_outstanding <= drains_outstanding + DRAIN_WIDTH'(drain_issue) - DRAIN_WIDTH'(result_done);
    end
  end

  // Reported count of the result going into the output register
  assign result_kmers = total_overflow[load_tag] ? '1 : total_kmers[load_tag];

  // Checks
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) result_done |-> drains_outstanding != '0);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) result_loaded |-> load_tag != head_tag);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) reads_ended <= tags_in_use);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) tags_in_use <= USE_WIDTH'(TAGS));

endmodule

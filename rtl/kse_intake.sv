// Read intake
//
// Each accepted beat becomes one work unit in the intake register: the beat's bases behind the last 15 bases of the
// read so far, the read's tag, the beat's k-mer count and a final flag on the read's last beat. A first beat takes
// a free tag. Tags are handed out here in order and come back in order two cycles after the read's last result
// beat, so the tag count sits beside the stream pins. The unit goes to the next lane in round-robin order with a free pending slot, and a unit without
// k-mers retires in place. Two cycles after a read's last beat is accepted, its k-mer total goes to the tag tracker.
module kse_intake
  import kse_pkg::*;
#(
  localparam int WINDOW_WIDTH = 2 * (BEAT_BASES + KMER_BASES - 1),
  localparam int UNIT_COUNT_WIDTH = $clog2(BEAT_BASES + 1)
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic run,

  // Beats
  output logic beat_ready,
  input  logic beat_accept,
  input  logic [BEAT_WIDTH-1:0] beat_data,
  input  logic beat_last,
  input  logic [4:0] beat_bases_minus_one,

  // Tags
  input  logic tag_freed,
  output logic tag_allocated,
  output logic read_end,
  output logic [TAG_WIDTH-1:0] read_end_tag,
  output logic [SCORE_WIDTH-1:0] read_end_kmers,
  output logic read_end_overflow,

  // Lanes
  input  logic [LANES-1:0] lane_ready,
  input  logic [LANES-1:0] lane_ready_next,
  output logic unit_waiting,
  output logic [LANES-1:0] lane_load,
  output logic [WINDOW_WIDTH-1:0] unit_window,
  output logic [UNIT_COUNT_WIDTH-1:0] unit_count,
  output logic [TAG_WIDTH-1:0] unit_tag,
  output logic unit_final
);

  localparam int TAIL_BASES = KMER_BASES - 1;
  localparam int TAIL_WIDTH = 2 * TAIL_BASES;
  localparam int USE_WIDTH = $clog2(TAGS + 1);

  logic in_read;
  logic unit_valid;
  logic unit_first;
  logic accepted;
  logic unit_valid_next;
  logic [TAG_WIDTH-1:0] free_tag;
  logic [USE_WIDTH-1:0] tags_held;
  logic [USE_WIDTH-1:0] tags_kept;
  logic [USE_WIDTH-1:0] tags_taken;
  logic tag_returned;
  logic tag_allocate;
  logic ready_without_beat;
  logic ready_after_beat;
  logic [TAIL_WIDTH-1:0] tail;
  logic intake_clk;

  logic first_beat;
  logic [UNIT_COUNT_WIDTH-1:0] beat_bases;
  logic [UNIT_COUNT_WIDTH-1:0] beat_kmers;
  logic unit_leaves;
  logic handoff;

  logic [$clog2(LANES)-1:0] next_lane;
  logic [LANES-1:0] priority_mask;
  logic [LANES-1:0] masked_ready;
  logic [LANES-1:0] candidates;
  logic [LANES-1:0] grant;

  logic [SCORE_WIDTH:0] read_total;

  // Beat size and k-mers
  // Only a read's last beat may be short, so tuser is read on that beat alone.
  assign first_beat = ~in_read;
  assign beat_bases = beat_last ? UNIT_COUNT_WIDTH'(beat_bases_minus_one) + UNIT_COUNT_WIDTH'(1)
                                : UNIT_COUNT_WIDTH'(BEAT_BASES);

  always_comb begin
    if (!first_beat)
      beat_kmers = beat_bases;
    else if (beat_bases > UNIT_COUNT_WIDTH'(TAIL_BASES))
      beat_kmers = beat_bases - UNIT_COUNT_WIDTH'(TAIL_BASES);
    else
      beat_kmers = '0;
  end

  // Tags in order
  // A freed tag comes from the tracker beside the result pins and is registered again here, on the far side of
  // the die, before it counts.
  assign tags_kept = tags_held - USE_WIDTH'(tag_returned);
  assign tags_taken = tags_kept + USE_WIDTH'(1);
  assign tag_allocate = beat_accept & first_beat;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_tag <= '0;
      tags_held <= '0;
      tag_returned <= 1'b0;
    end else begin
      tag_returned <= tag_freed;
      if (tag_allocate)
        free_tag <= free_tag + TAG_WIDTH'(1);
      tags_held <= tag_allocate ? tags_taken : tags_kept;
    end
  end

  // Acceptance
  // beat_ready is registered to keep logic off the s_axis_tready path. Its next value is prepared twice from
  // registered state, with and without a beat taken now, so that s_axis_tvalid and s_axis_tlast only steer the
  // last mux. It ignores a unit without k-mers leaving, which costs a cycle at most.
  assign unit_leaves = unit_valid & (unit_count == '0 | (|lane_ready));
  assign unit_valid_next = beat_accept | (unit_valid & ~unit_leaves);

  assign ready_without_beat = run
                            & (~(unit_valid & ~unit_leaves) | (|lane_ready_next))
                            & (in_read | (tags_kept != USE_WIDTH'(TAGS)));
  assign ready_after_beat = run
                          & (|lane_ready_next)
                          & (~beat_last | (tags_kept != USE_WIDTH'(first_beat ? TAGS - 1 : TAGS)));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_read <= 1'b0;
      unit_valid <= 1'b0;
      accepted <= 1'b0;
      beat_ready <= 1'b0;
    end else begin
      if (beat_accept)
        in_read <= ~beat_last;
      unit_valid <= unit_valid_next;
      accepted <= beat_accept;
      beat_ready <= beat_accept ? ready_after_beat : ready_without_beat;
    end
  end

  // Intake register
  kse_clock_gate u_intake_gate (
    .clk (clk),
    .rst_n (rst_n),
    .enable (beat_accept),
    .scan_en (scan_en),
    .gated_clk (intake_clk)
  );

  always_ff @(posedge intake_clk) begin
    if (first_beat) begin
      unit_window <= {{(WINDOW_WIDTH - BEAT_WIDTH){1'b0}}, beat_data};
      unit_tag <= free_tag;
    end else begin
      unit_window <= {beat_data, tail};
    end
    unit_count <= beat_kmers;
    unit_final <= beat_last;
    unit_first <= first_beat;
  end

  // The intake register keeps the last beat, whose top 15 bases lead the next beat's window
  assign tail = unit_first ? unit_window[BEAT_WIDTH-1 -: TAIL_WIDTH] : unit_window[WINDOW_WIDTH-1 -: TAIL_WIDTH];

  // Lane choice
  // The search starts at the lane after the last one served and wraps to lane 0.
  assign handoff = unit_valid & (unit_count != '0) & (|lane_ready);
  assign priority_mask = ~((LANES'(1) << next_lane) - LANES'(1));
  assign masked_ready = lane_ready & priority_mask;
  assign candidates = (masked_ready != '0) ? masked_ready : lane_ready;
  assign grant = candidates & (~candidates + LANES'(1));
  assign lane_load = handoff ? grant : '0;
  assign unit_waiting = unit_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_lane <= '0;
    end else if (handoff) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (grant[lane])
          next_lane <= $clog2(LANES)'(lane + 1);
      end
    end
  end

  // Allocations for the tag tracker
  // A tag was taken in the cycle before exactly when the last accepted beat was a first beat and was accepted
  // then. Both come from registers beside the stream pins, so the tracker across the die gets a whole cycle.
  assign tag_allocated = accepted & unit_first;

  // Read totals
  assign read_total = (unit_first ? '0 : {1'b0, read_end_kmers}) + (SCORE_WIDTH + 1)'(unit_count);

  always_ff @(posedge clk) begin
    if (accepted) begin
      read_end_kmers <= read_total[SCORE_WIDTH-1:0];
      read_end_overflow <= (read_end_overflow & ~unit_first) | read_total[SCORE_WIDTH];
      read_end_tag <= unit_tag;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      read_end <= 1'b0;
    else
      read_end <= accepted & unit_final;
  end

  // Checks
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) beat_accept |-> !unit_valid || unit_leaves);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) tag_allocate |-> tags_kept != USE_WIDTH'(TAGS));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) tag_allocated == $past(tag_allocate));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) tags_held <= USE_WIDTH'(TAGS));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) $onehot0(lane_load) && (lane_load & ~lane_ready) == '0);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) unit_valid && unit_count == '0 |-> unit_final && unit_first);

endmodule

// Extractor lane
//
// A lane holds an active and a pending work unit, each a window of up to 47 bases with its tag, k-mer count and
// final flag, and the 16 lowest bases of the active window are the lane register. Each cycle that the lane holds a
// credit it sends one k-mer, the first of a unit as loaded and every later one by shifting the window down one
// base. A pending unit replaces a finished active unit and sends its first k-mer on the same edge, so the lane runs
// without a bubble.
module kse_lane
  import kse_pkg::*;
#(
  localparam int WINDOW_WIDTH = 2 * (BEAT_BASES + KMER_BASES - 1),
  localparam int UNIT_COUNT_WIDTH = $clog2(BEAT_BASES + 1)
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // Work unit from the intake
  input  logic unit_waiting,
  input  logic unit_load,
  input  logic [WINDOW_WIDTH-1:0] unit_window,
  input  logic [UNIT_COUNT_WIDTH-1:0] unit_count,
  input  logic [TAG_WIDTH-1:0] unit_tag,
  input  logic unit_final,
  output logic unit_ready,
  output logic unit_ready_next,

  // Fabric input
  output logic lane_valid,
  output flit_t lane_flit,
  input  logic lane_credit
);

  localparam int CREDIT_WIDTH = $clog2(BUFFER_DEPTH + 1);

  logic [CREDIT_WIDTH-1:0] credits;
  logic credit_available;

  logic active_valid;
  logic active_done;
  logic active_started;
  logic [WINDOW_WIDTH-1:0] active_window;
  logic [UNIT_COUNT_WIDTH-1:0] active_count;
  logic [TAG_WIDTH-1:0] active_tag;
  logic active_final;
  logic final_kmer;

  logic pending_valid;
  logic [WINDOW_WIDTH-1:0] pending_window;
  logic [UNIT_COUNT_WIDTH-1:0] pending_count;
  logic [TAG_WIDTH-1:0] pending_tag;
  logic pending_final;

  logic active_free;
  logic take_pending;
  logic take_unit;
  logic park_unit;
  logic send_active;
  logic send_pending;
  logic send;
  logic shift;
  logic window_enable;
  logic pending_enable;
  logic window_clk;
  logic pending_clk;

  // Send and refill
  // The active window is free once its unit has sent every k-mer, since the last one has then left the lane
  // register. A unit from the intake waits one cycle in the window, as the lane register still shows the last
  // k-mer sent.
  // The fabric's credit is used in the cycle it arrives, without a capture flop. A registered credit lengthens
  // the loop to the fabric's buffer by a cycle and costs about half a k-mer a cycle of throughput.
  assign credit_available = (credits != '0) | lane_credit;
  assign active_free = ~active_valid | active_done;
  assign take_pending = active_free & pending_valid;
  assign take_unit = active_free & ~pending_valid & unit_load;
  assign park_unit = unit_load & ~take_unit;
  assign send_active = active_valid & ~active_done & credit_available;
  assign send_pending = take_pending & credit_available;
  assign send = send_active | send_pending;
  assign shift = send_active & active_started;
  assign unit_ready = ~pending_valid;
  assign unit_ready_next = ~((pending_valid & ~take_pending) | park_unit);

  // The gates open whenever a slot could take the waiting unit, which keeps the lane choice off their enables.
  // A slot that is clocked without taking the unit holds nothing that is read.
  assign window_enable = shift | take_pending | (active_free & ~pending_valid & unit_waiting);
  assign pending_enable = ~pending_valid & unit_waiting;

  // Control and credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= CREDIT_WIDTH'(BUFFER_DEPTH);
      active_valid <= 1'b0;
      pending_valid <= 1'b0;
      lane_valid <= 1'b0;
    end else begin
      credits <= credits + CREDIT_WIDTH'(lane_credit) - CREDIT_WIDTH'(send);
      active_valid <= ~active_free | pending_valid | unit_load;
      pending_valid <= (pending_valid & ~take_pending) | park_unit;
      lane_valid <= send;
    end
  end

  // Active unit, whose low bases are the lane register
  kse_clock_gate u_window_gate (
    .clk (clk),
    .rst_n (rst_n),
    .enable (window_enable),
    .scan_en (scan_en),
    .gated_clk (window_clk)
  );

  always_ff @(posedge window_clk) begin
    if (take_pending) begin
      active_window <= pending_window;
      active_tag <= pending_tag;
      active_final <= pending_final;
    end else if (take_unit) begin
      active_window <= unit_window;
      active_tag <= unit_tag;
      active_final <= unit_final;
    end else begin
      active_window <= {2'b00, active_window[WINDOW_WIDTH-1:2]};
    end
  end

  always_ff @(posedge clk) begin
    if (take_pending) begin
      active_count <= pending_count - UNIT_COUNT_WIDTH'(send_pending);
      active_started <= send_pending;
    end else if (take_unit) begin
      active_count <= unit_count;
      active_started <= 1'b0;
    end else if (send_active) begin
      active_count <= active_count - UNIT_COUNT_WIDTH'(1);
      active_started <= 1'b1;
    end
  end

  // Registered form of active_count == 0
  always_ff @(posedge clk) begin
    if (take_pending)
      active_done <= send_pending & (pending_count == UNIT_COUNT_WIDTH'(1));
    else if (take_unit)
      active_done <= 1'b0;
    else if (send_active)
      active_done <= active_count == UNIT_COUNT_WIDTH'(1);
  end

  always_ff @(posedge clk) begin
    if (send_pending)
      final_kmer <= pending_final & (pending_count == UNIT_COUNT_WIDTH'(1));
    else if (send_active)
      final_kmer <= active_final & (active_count == UNIT_COUNT_WIDTH'(1));
  end

  assign lane_flit.final_kmer = final_kmer;
  assign lane_flit.tag = active_tag;
  assign lane_flit.kmer = active_window[KMER_WIDTH-1:0];

  // Pending unit
  kse_clock_gate u_pending_gate (
    .clk (clk),
    .rst_n (rst_n),
    .enable (pending_enable),
    .scan_en (scan_en),
    .gated_clk (pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    pending_window <= unit_window;
    pending_count <= unit_count;
    pending_tag <= unit_tag;
    pending_final <= unit_final;
  end

  // Checks
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) unit_load |-> unit_ready && unit_count != '0);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) credits <= CREDIT_WIDTH'(BUFFER_DEPTH));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) send |-> credit_available);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) active_valid |-> active_done == (active_count == '0));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) unit_load |-> unit_waiting);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    lane_valid && lane_flit.final_kmer |=> !lane_valid || lane_flit.tag != $past(lane_flit.tag));

endmodule

// One sub-bank: bucket lookup, counter update and drain.
// A k-mer enters from the stage-two router output register, is hashed and compared against its 4-way bucket,
// and a hit bumps one 16-bit counter of its tag. Every k-mer, hit or miss, completes five cycles after it enters,
// so completions keep the input order. Drain commands read a tag's four counter words into result beats.
module kse_subbank
  import kse_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,

  // Routing positions
  input  logic [POSITION_WIDTH-1:0]    cfg_p1,
  input  logic [POSITION_WIDTH-1:0]    cfg_p2,

  // Input register and bubble request
  input  logic                         in_valid,
  input  flit_t                        in_flit,
  output logic                         out_block,

  // Table commands
  input  logic                         table_valid,
  input  logic [1:0]                   table_op,
  input  logic                         table_macro,
  input  logic [BUCKET_ADDR_WIDTH-1:0] table_bucket,
  input  logic [BEAT_WIDTH-1:0]        table_wdata,
  output logic                         table_done,
  output logic [BEAT_WIDTH-1:0]        table_rdata,

  // Drain commands and result beats
  input  logic                         drain_valid,
  input  logic [TAG_WIDTH-1:0]         drain_tag,
  output logic                         beat_valid,
  output logic [BEAT_WIDTH-1:0]        beat_data,
  input  logic                         beat_take,

  // Completions
  output logic                         cmp_valid,
  output logic [TAG_WIDTH-1:0]         cmp_tag
);

  logic                          match_valid;
  logic [TAG_WIDTH-1:0]          match_tag;
  logic                          match_hit;
  logic [CLASS_WIDTH-1:0]        match_class;

  logic                          drain_ready;
  logic [COUNTER_ADDR_WIDTH-1:0] drain_address;
  logic                          drain_issue;
  logic                          drain_touched;
  logic                          beat_push;
  logic [BEAT_WIDTH-1:0]         beat_word;

  kse_subbank_lookup u_lookup (
    .clk          (clk),
    .rst_n        (rst_n),
    .cfg_p1       (cfg_p1),
    .cfg_p2       (cfg_p2),
    .in_valid     (in_valid),
    .in_flit      (in_flit),
    .table_valid  (table_valid),
    .table_op     (table_op),
    .table_macro  (table_macro),
    .table_bucket (table_bucket),
    .table_wdata  (table_wdata),
    .table_done   (table_done),
    .table_rdata  (table_rdata),
    .match_valid  (match_valid),
    .match_tag    (match_tag),
    .match_hit    (match_hit),
    .match_class  (match_class)
  );

  kse_subbank_counter u_counter (
    .clk           (clk),
    .rst_n         (rst_n),
    .match_valid   (match_valid),
    .match_tag     (match_tag),
    .match_hit     (match_hit),
    .match_class   (match_class),
    .drain_ready   (drain_ready),
    .drain_address (drain_address),
    .drain_issue   (drain_issue),
    .drain_touched (drain_touched),
    .beat_push     (beat_push),
    .beat_word     (beat_word),
    .cmp_valid     (cmp_valid),
    .cmp_tag       (cmp_tag)
  );

  kse_subbank_drain u_drain (
    .clk           (clk),
    .rst_n         (rst_n),
    .drain_valid   (drain_valid),
    .drain_tag     (drain_tag),
    .drain_ready   (drain_ready),
    .drain_address (drain_address),
    .drain_issue   (drain_issue),
    .drain_touched (drain_touched),
    .beat_push     (beat_push),
    .beat_word     (beat_word),
    .out_block     (out_block),
    .beat_valid    (beat_valid),
    .beat_data     (beat_data),
    .beat_take     (beat_take)
  );

endmodule

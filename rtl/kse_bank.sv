// Bank partition: stage-two router, four sub-banks and the result join.
// K-mers from the four stage-one routers are routed on the base at P2 to the sub-bank of that code. Table
// commands go to the sub-bank named in cfg_addr, or to all four for a clear, and drain commands go to all four.
// The input ports are registered here, apart from fwd_, which the router writes straight into its buffers.
module kse_bank
  import kse_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,

  // Scan
  input  logic                            scan_en,
  input  logic [BANK_SCAN_CHAINS-1:0]     scan_in,
  output logic [BANK_SCAN_CHAINS-1:0]     scan_out,

  // Configuration
  input  logic [POSITION_WIDTH-1:0]       cfg_p1,
  input  logic [POSITION_WIDTH-1:0]       cfg_p2,
  input  logic                            cfg_valid,
  input  logic [1:0]                      cfg_op,
  input  logic [CFG_ADDR_WIDTH-1:0]       cfg_addr,
  input  logic [BEAT_WIDTH-1:0]           cfg_wdata,
  output logic                            cfg_done,
  output logic [BEAT_WIDTH-1:0]           cfg_rdata,

  // Forward path
  input  logic [PORTS-1:0]                fwd_valid,
  input  logic [PORTS*FLIT_WIDTH-1:0]     fwd_flit,
  output logic [PORTS-1:0]                fwd_credit,

  // Reverse path
  output logic                            rev_valid,
  output logic [BEAT_WIDTH-1:0]           rev_data,
  input  logic                            rev_credit,

  // Drains and completions
  input  logic                            drain_valid,
  input  logic [TAG_WIDTH-1:0]            drain_tag,
  output logic [SUBBANKS-1:0]             cmp_valid,
  output logic [SUBBANKS*TAG_WIDTH-1:0]   cmp_tag
);

  logic [POSITION_WIDTH-1:0]       position_p1;
  logic [POSITION_WIDTH-1:0]       position_p2;

  logic                            table_valid;
  logic [1:0]                      table_op;
  logic [CFG_ADDR_WIDTH-1:0]       table_address;
  logic [BEAT_WIDTH-1:0]           table_wdata;
  logic [SUBBANKS-1:0]             table_select;
  logic [SUBBANKS-1:0]             table_done;
  logic [BEAT_WIDTH-1:0]           table_rdata [SUBBANKS];
  logic [1:0]                      table_subbank;

  logic                            command_valid;
  logic [TAG_WIDTH-1:0]            command_tag;

  logic [SUBBANKS-1:0]             subbank_valid;
  logic [SUBBANKS*FLIT_WIDTH-1:0]  subbank_flit;
  logic [SUBBANKS-1:0]             subbank_block;

  logic [SUBBANKS-1:0]             beat_valid;
  logic [SUBBANKS*BEAT_WIDTH-1:0]  beat_data;
  logic                            beat_take;

  // Scan chains are stitched after placement
  assign scan_out = '0;

  // Port registers
  always_ff @(posedge clk) begin
    position_p1 <= cfg_p1;
    position_p2 <= cfg_p2;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_valid <= 1'b0;
      command_valid <= 1'b0;
    end else begin
      table_valid <= cfg_valid;
      command_valid <= drain_valid;
    end
  end

  // A clear writes zeros from the table data register
  always_ff @(posedge clk) begin
    if (cfg_valid) begin
      table_op <= cfg_op;
      table_address <= cfg_addr;
      table_wdata <= (cfg_op == CFG_OP_WRITE) ? cfg_wdata : '0;
    end
  end

  always_ff @(posedge clk) begin
    command_tag <= drain_tag;
  end

  // Stage-two router
  kse_router #(
    .COUNT_CREDITS (1'b0)
  ) u_router (
    .clk           (clk),
    .rst_n         (rst_n),
    .position      (position_p2),
    .in_valid      (fwd_valid),
    .in_flit       (fwd_flit),
    .in_credit     (fwd_credit),
    .out_valid     (subbank_valid),
    .out_flit      (subbank_flit),
    .out_credit    ('0),
    .out_block     (subbank_block),
    .final_pending ()
  );

  // Sub-banks
  assign table_subbank = table_address[CFG_ADDR_WIDTH-1 -: 2];

  for (genvar subbank = 0; subbank < SUBBANKS; subbank++) begin : g_subbank
    assign table_select[subbank] = table_valid && (table_op == CFG_OP_CLEAR || table_subbank == subbank);

    kse_subbank u_subbank (
      .clk          (clk),
      .rst_n        (rst_n),
      .cfg_p1       (position_p1),
      .cfg_p2       (position_p2),
      .in_valid     (subbank_valid[subbank]),
      .in_flit      (subbank_flit[subbank*FLIT_WIDTH +: FLIT_WIDTH]),
      .out_block    (subbank_block[subbank]),
      .table_valid  (table_select[subbank]),
      .table_op     (table_op),
      .table_macro  (table_address[BUCKET_ADDR_WIDTH]),
      .table_bucket (table_address[BUCKET_ADDR_WIDTH-1:0]),
      .table_wdata  (table_wdata),
      .table_done   (table_done[subbank]),
      .table_rdata  (table_rdata[subbank]),
      .drain_valid  (command_valid),
      .drain_tag    (command_tag),
      .beat_valid   (beat_valid[subbank]),
      .beat_data    (beat_data[subbank*BEAT_WIDTH +: BEAT_WIDTH]),
      .beat_take    (beat_take),
      .cmp_valid    (cmp_valid[subbank]),
      .cmp_tag      (cmp_tag[subbank*TAG_WIDTH +: TAG_WIDTH])
    );
  end

  // Table responses
  always_ff @(posedge clk) begin
    if (!rst_n)
      cfg_done <= 1'b0;
    else
      cfg_done <= (table_op == CFG_OP_CLEAR) ? (&table_done) : (|table_done);
  end

  always_ff @(posedge clk) begin
    if (table_done[table_subbank] && table_op == CFG_OP_READ)
      cfg_rdata <= table_rdata[table_subbank];
  end

  // Result join
  kse_bank_join u_join (
    .clk        (clk),
    .rst_n      (rst_n),
    .beat_valid (beat_valid),
    .beat_data  (beat_data),
    .beat_take  (beat_take),
    .rev_valid  (rev_valid),
    .rev_data   (rev_data),
    .rev_credit (rev_credit)
  );

endmodule

// Fabric partition
//
// Four stage-one routers take the k-mers of the sixteen lanes, lane i on router i/4 input i%4, and send each on the
// output given by its base at P1, which is the bank index. Router r output b drives bank b input r. On the reverse
// path a four-beat buffer per bank feeds the score join, which sends the summed beats to the top.
module kse_fabric
  import kse_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // Test
  input  logic scan_en,
  input  logic [FABRIC_SCAN_CHAINS-1:0] scan_in,
  output logic [FABRIC_SCAN_CHAINS-1:0] scan_out,

  // Configuration
  input  logic [POSITION_WIDTH-1:0] cfg_p1,

  // Lanes
  input  logic [LANES-1:0] lane_valid,
  input  logic [LANES*FLIT_WIDTH-1:0] lane_flit,
  output logic [LANES-1:0] lane_credit,

  // Banks, forward
  output logic [BANKS*PORTS-1:0] fwd_valid,
  output logic [BANKS*PORTS*FLIT_WIDTH-1:0] fwd_flit,
  input  logic [BANKS*PORTS-1:0] fwd_credit,

  // Banks, reverse
  input  logic [BANKS-1:0] rev_valid,
  input  logic [BANKS*BEAT_WIDTH-1:0] rev_data,
  output logic [BANKS-1:0] rev_credit,

  // Scores
  output logic score_valid,
  output logic [BEAT_WIDTH-1:0] score_data,
  input  logic score_credit
);

  localparam int ROUTERS = LANES / PORTS;

  logic [POSITION_WIDTH-1:0] position_p1;
  logic [PORTS-1:0] router_valid [ROUTERS];
  logic [PORTS*FLIT_WIDTH-1:0] router_flit [ROUTERS];
  logic [PORTS-1:0] router_credit [ROUTERS];

  logic [BANKS-1:0] head_valid;
  logic [BANKS*BEAT_WIDTH-1:0] head_data;
  logic head_take;

  // Scan chains are stitched after placement
  assign scan_out = '0;

  // Port register
  always_ff @(posedge clk) begin
    position_p1 <= cfg_p1;
  end

  // Stage-one routers
  // final_pending is left open, and its registers are kept in synthesis for the revision-2 allocator change.
  for (genvar router = 0; router < ROUTERS; router++) begin : g_router
    kse_router #(
      .COUNT_CREDITS (1'b1)
    ) u_router (
      .clk (clk),
      .rst_n (rst_n),
      .position (position_p1),
      .in_valid (lane_valid[router*PORTS +: PORTS]),
      .in_flit (lane_flit[router*PORTS*FLIT_WIDTH +: PORTS*FLIT_WIDTH]),
      .in_credit (lane_credit[router*PORTS +: PORTS]),
      .out_valid (router_valid[router]),
      .out_flit (router_flit[router]),
      .out_credit (router_credit[router]),
      .out_block ('0),
      .final_pending ()
    );

    for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
      assign fwd_valid[bank*PORTS + router] = router_valid[router][bank];
      assign fwd_flit[(bank*PORTS + router)*FLIT_WIDTH +: FLIT_WIDTH] =
        router_flit[router][bank*FLIT_WIDTH +: FLIT_WIDTH];
      assign router_credit[router][bank] = fwd_credit[bank*PORTS + router];
    end
  end

  // Reverse buffers
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_reverse
    kse_rev_buffer u_buffer (
      .clk (clk),
      .rst_n (rst_n),
      .scan_en (scan_en),
      .rev_valid (rev_valid[bank]),
      .rev_data (rev_data[bank*BEAT_WIDTH +: BEAT_WIDTH]),
      .rev_credit (rev_credit[bank]),
      .head_valid (head_valid[bank]),
      .head_data (head_data[bank*BEAT_WIDTH +: BEAT_WIDTH]),
      .head_take (head_take)
    );
  end

  // Score join
  kse_score_join u_join (
    .clk (clk),
    .rst_n (rst_n),
    .scan_en (scan_en),
    .head_valid (head_valid),
    .head_data (head_data),
    .head_take (head_take),
    .score_valid (score_valid),
    .score_data (score_data),
    .score_credit (score_credit)
  );

endmodule

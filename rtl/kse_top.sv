// K-mer search engine top
//
// The top takes reads on s_axis, cuts them into k-mers in sixteen lanes and sends them through the fabric to the
// four banks. It counts completions per read, drains each finished read in intake order and sends its scores on
// m_axis. Configuration arrives on APB in the pclk domain and crosses to the core through one request and
// acknowledge handshake.
module kse_top
  import kse_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic pclk,
  input  logic presetn,

  // Test
  input  logic scan_en,
  input  logic test_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out,

  // Reads
  input  logic s_axis_tvalid,
  output logic s_axis_tready,
  input  logic [BEAT_WIDTH-1:0] s_axis_tdata,
  input  logic s_axis_tlast,
  input  logic [4:0] s_axis_tuser,

  // Scores
  output logic m_axis_tvalid,
  input  logic m_axis_tready,
  output logic [BEAT_WIDTH-1:0] m_axis_tdata,
  output logic m_axis_tlast,

  // APB
  input  logic apb_psel,
  input  logic apb_penable,
  input  logic apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic apb_pready,
  output logic apb_pslverr
);

  localparam int WINDOW_WIDTH = 2 * (BEAT_BASES + KMER_BASES - 1);
  localparam int UNIT_COUNT_WIDTH = $clog2(BEAT_BASES + 1);
  localparam int USE_WIDTH = $clog2(TAGS + 1);
  localparam int FABRIC_SCAN_BASE = BANKS * BANK_SCAN_CHAINS;
  localparam int TOP_SCAN_BASE = FABRIC_SCAN_BASE + FABRIC_SCAN_CHAINS;

  // Resets
  logic core_rst_n;
  logic intake_run;
  logic fabric_rst_n;
  logic [BANKS-1:0] bank_rst_n;
  logic apb_rst_n;

  // Configuration
  logic request;
  logic [11:0] request_addr;
  logic [31:0] request_wdata;
  logic request_write;
  logic acknowledge;
  logic [31:0] response_rdata;
  logic response_error;
  logic run;
  logic [POSITION_WIDTH-1:0] position_p1;
  logic [BANKS*POSITION_WIDTH-1:0] position_p2;
  logic [BANKS-1:0] cfg_valid;
  logic [1:0] cfg_op;
  logic [CFG_ADDR_WIDTH-1:0] cfg_addr;
  logic [BEAT_WIDTH-1:0] cfg_wdata;
  logic [BANKS-1:0] cfg_done;
  logic [BANKS*BEAT_WIDTH-1:0] cfg_rdata;

  // Intake and tags
  logic beat_ready;
  logic beat_accept;
  logic tag_allocated;
  logic tag_freed;
  logic [USE_WIDTH-1:0] tags_in_use;
  logic read_end;
  logic [TAG_WIDTH-1:0] read_end_tag;
  logic [SCORE_WIDTH-1:0] read_end_kmers;
  logic read_end_overflow;

  // Lanes
  logic [LANES-1:0] lane_ready;
  logic [LANES-1:0] lane_ready_next;
  logic unit_waiting;
  logic [LANES-1:0] lane_load;
  logic [WINDOW_WIDTH-1:0] unit_window;
  logic [UNIT_COUNT_WIDTH-1:0] unit_count;
  logic [TAG_WIDTH-1:0] unit_tag;
  logic unit_final;
  logic [LANES-1:0] lane_valid;
  logic [LANES*FLIT_WIDTH-1:0] lane_flit;
  logic [LANES-1:0] lane_credit;

  // Fabric and banks
  logic [BANKS*PORTS-1:0] fwd_valid;
  logic [BANKS*PORTS*FLIT_WIDTH-1:0] fwd_flit;
  logic [BANKS*PORTS-1:0] fwd_credit;
  logic [BANKS-1:0] rev_valid;
  logic [BANKS*BEAT_WIDTH-1:0] rev_data;
  logic [BANKS-1:0] rev_credit;
  logic [BANKS*SUBBANKS-1:0] cmp_valid;
  logic [BANKS*SUBBANKS*TAG_WIDTH-1:0] cmp_tag;
  logic drain_valid;
  logic [TAG_WIDTH-1:0] drain_tag;

  // Results
  logic score_valid;
  logic [BEAT_WIDTH-1:0] score_data;
  logic score_credit;
  logic [SCORE_WIDTH-1:0] result_kmers;
  logic result_loaded;
  logic result_done;
  logic result_valid;
  logic result_accept;

  // Core reset
  // One copy of the synchronizer's last stage resets the top's core logic and one each partition, so that
  // all of it leaves reset on the same edge and no copy's net crosses the die.
  kse_reset_sync #(
    .COPIES (1 + 1 + BANKS)
  ) u_core_reset_sync (
    .clk (clk),
    .rst_n (rst_n),
    .test_mode (test_mode),
    .sync_rst_n ({bank_rst_n, fabric_rst_n, core_rst_n})
  );

  // APB reset
  kse_reset_sync u_apb_reset_sync (
    .clk (pclk),
    .rst_n (presetn),
    .test_mode (test_mode),
    .sync_rst_n (apb_rst_n)
  );

  // Stream ports
  // The reset pin closes both streams from the moment it is asserted, ahead of the first reset edge.
  assign s_axis_tready = beat_ready & rst_n;
  assign beat_accept = s_axis_tvalid & s_axis_tready;
  assign m_axis_tvalid = result_valid & rst_n;
  assign result_accept = m_axis_tvalid & m_axis_tready;

  // Scan
  assign scan_out[TOP_SCAN_BASE +: TOP_SCAN_CHAINS] = '0;

  // APB and configuration
  kse_apb u_apb (
    .pclk (pclk),
    .apb_rst_n (apb_rst_n),
    .apb_pin_rst_n (presetn),
    .core_pin_rst_n (rst_n),
    .apb_psel (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite (apb_pwrite),
    .apb_paddr (apb_paddr),
    .apb_pwdata (apb_pwdata),
    .apb_prdata (apb_prdata),
    .apb_pready (apb_pready),
    .apb_pslverr (apb_pslverr),
    .request (request),
    .request_addr (request_addr),
    .request_wdata (request_wdata),
    .request_write (request_write),
    .acknowledge (acknowledge),
    .response_rdata (response_rdata),
    .response_error (response_error),
    .core_rst_n (core_rst_n)
  );

  kse_config u_config (
    .clk (clk),
    .rst_n (core_rst_n),
    .pin_rst_n (rst_n),
    .request (request),
    .request_addr (request_addr),
    .request_wdata (request_wdata),
    .request_write (request_write),
    .acknowledge (acknowledge),
    .response_rdata (response_rdata),
    .response_error (response_error),
    .tags_in_use (tags_in_use),
    .run (run),
    .intake_run (intake_run),
    .position_p1 (position_p1),
    .position_p2 (position_p2),
    .cfg_valid (cfg_valid),
    .cfg_op (cfg_op),
    .cfg_addr (cfg_addr),
    .cfg_wdata (cfg_wdata),
    .cfg_done (cfg_done),
    .cfg_rdata (cfg_rdata)
  );

  // Intake
  kse_intake u_intake (
    .clk (clk),
    .rst_n (core_rst_n),
    .scan_en (scan_en),
    .run (intake_run),
    .beat_ready (beat_ready),
    .beat_accept (beat_accept),
    .beat_data (s_axis_tdata),
    .beat_last (s_axis_tlast),
    .beat_bases_minus_one (s_axis_tuser),
    .tag_freed (tag_freed),
    .tag_allocated (tag_allocated),
    .read_end (read_end),
    .read_end_tag (read_end_tag),
    .read_end_kmers (read_end_kmers),
    .read_end_overflow (read_end_overflow),
    .lane_ready (lane_ready),
    .lane_ready_next (lane_ready_next),
    .unit_waiting (unit_waiting),
    .lane_load (lane_load),
    .unit_window (unit_window),
    .unit_count (unit_count),
    .unit_tag (unit_tag),
    .unit_final (unit_final)
  );

  // Lanes
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    kse_lane u_lane (
      .clk (clk),
      .rst_n (core_rst_n),
      .scan_en (scan_en),
      .unit_waiting (unit_waiting),
      .unit_load (lane_load[lane]),
      .unit_window (unit_window),
      .unit_count (unit_count),
      .unit_tag (unit_tag),
      .unit_final (unit_final),
      .unit_ready (lane_ready[lane]),
      .unit_ready_next (lane_ready_next[lane]),
      .lane_valid (lane_valid[lane]),
      .lane_flit (lane_flit[lane*FLIT_WIDTH +: FLIT_WIDTH]),
      .lane_credit (lane_credit[lane])
    );
  end

  // Tag tracker
  kse_tag_tracker u_tag_tracker (
    .clk (clk),
    .rst_n (core_rst_n),
    .scan_en (scan_en),
    .tag_allocated (tag_allocated),
    .tag_freed (tag_freed),
    .tags_in_use (tags_in_use),
    .read_end (read_end),
    .read_end_tag (read_end_tag),
    .read_end_kmers (read_end_kmers),
    .read_end_overflow (read_end_overflow),
    .cmp_valid (cmp_valid),
    .cmp_tag (cmp_tag),
    .drain_valid (drain_valid),
    .drain_tag (drain_tag),
    .result_kmers (result_kmers),
    .result_loaded (result_loaded),
    .result_done (result_done)
  );

  // Result output
  kse_result u_result (
    .clk (clk),
    .rst_n (core_rst_n),
    .scan_en (scan_en),
    .score_valid (score_valid),
    .score_data (score_data),
    .score_credit (score_credit),
    .result_kmers (result_kmers),
    .result_loaded (result_loaded),
    .result_done (result_done),
    .result_valid (result_valid),
    .result_accept (result_accept),
    .result_data (m_axis_tdata),
    .result_last (m_axis_tlast)
  );

  // Fabric
  kse_fabric u_fabric (
    .clk (clk),
    .rst_n (fabric_rst_n),
    .scan_en (scan_en),
    .scan_in (scan_in[FABRIC_SCAN_BASE +: FABRIC_SCAN_CHAINS]),
    .scan_out (scan_out[FABRIC_SCAN_BASE +: FABRIC_SCAN_CHAINS]),
    .cfg_p1 (position_p1),
    .lane_valid (lane_valid),
    .lane_flit (lane_flit),
    .lane_credit (lane_credit),
    .fwd_valid (fwd_valid),
    .fwd_flit (fwd_flit),
    .fwd_credit (fwd_credit),
    .rev_valid (rev_valid),
    .rev_data (rev_data),
    .rev_credit (rev_credit),
    .score_valid (score_valid),
    .score_data (score_data),
    .score_credit (score_credit)
  );

  // Banks
  kse_bank u_bank0 (
    .clk (clk),
    .rst_n (bank_rst_n[0]),
    .scan_en (scan_en),
    .scan_in (scan_in[0*BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS]),
    .scan_out (scan_out[0*BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS]),
    .cfg_p1 (position_p1),
    .cfg_p2 (position_p2[0*POSITION_WIDTH +: POSITION_WIDTH]),
    .cfg_valid (cfg_valid[0]),
    .cfg_op (cfg_op),
    .cfg_addr (cfg_addr),
    .cfg_wdata (cfg_wdata),
    .cfg_done (cfg_done[0]),
    .cfg_rdata (cfg_rdata[0*BEAT_WIDTH +: BEAT_WIDTH]),
    .fwd_valid (fwd_valid[0*PORTS +: PORTS]),
    .fwd_flit (fwd_flit[0*PORTS*FLIT_WIDTH +: PORTS*FLIT_WIDTH]),
    .fwd_credit (fwd_credit[0*PORTS +: PORTS]),
    .rev_valid (rev_valid[0]),
    .rev_data (rev_data[0*BEAT_WIDTH +: BEAT_WIDTH]),
    .rev_credit (rev_credit[0]),
    .drain_valid (drain_valid),
    .drain_tag (drain_tag),
    .cmp_valid (cmp_valid[0*SUBBANKS +: SUBBANKS]),
    .cmp_tag (cmp_tag[0*SUBBANKS*TAG_WIDTH +: SUBBANKS*TAG_WIDTH])
  );

  kse_bank u_bank1 (
    .clk (clk),
    .rst_n (bank_rst_n[1]),
    .scan_en (scan_en),
    .scan_in (scan_in[1*BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS]),
    .scan_out (scan_out[1*BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS]),
    .cfg_p1 (position_p1),
    .cfg_p2 (position_p2[1*POSITION_WIDTH +: POSITION_WIDTH]),
    .cfg_valid (cfg_valid[1]),
    .cfg_op (cfg_op),
    .cfg_addr (cfg_addr),
    .cfg_wdata (cfg_wdata),
    .cfg_done (cfg_done[1]),
    .cfg_rdata (cfg_rdata[1*BEAT_WIDTH +: BEAT_WIDTH]),
    .fwd_valid (fwd_valid[1*PORTS +: PORTS]),
    .fwd_flit (fwd_flit[1*PORTS*FLIT_WIDTH +: PORTS*FLIT_WIDTH]),
    .fwd_credit (fwd_credit[1*PORTS +: PORTS]),
    .rev_valid (rev_valid[1]),
    .rev_data (rev_data[1*BEAT_WIDTH +: BEAT_WIDTH]),
    .rev_credit (rev_credit[1]),
    .drain_valid (drain_valid),
    .drain_tag (drain_tag),
    .cmp_valid (cmp_valid[1*SUBBANKS +: SUBBANKS]),
    .cmp_tag (cmp_tag[1*SUBBANKS*TAG_WIDTH +: SUBBANKS*TAG_WIDTH])
  );

  kse_bank u_bank2 (
    .clk (clk),
    .rst_n (bank_rst_n[2]),
    .scan_en (scan_en),
    .scan_in (scan_in[2*BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS]),
    .scan_out (scan_out[2*BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS]),
    .cfg_p1 (position_p1),
    .cfg_p2 (position_p2[2*POSITION_WIDTH +: POSITION_WIDTH]),
    .cfg_valid (cfg_valid[2]),
    .cfg_op (cfg_op),
    .cfg_addr (cfg_addr),
    .cfg_wdata (cfg_wdata),
    .cfg_done (cfg_done[2]),
    .cfg_rdata (cfg_rdata[2*BEAT_WIDTH +: BEAT_WIDTH]),
    .fwd_valid (fwd_valid[2*PORTS +: PORTS]),
    .fwd_flit (fwd_flit[2*PORTS*FLIT_WIDTH +: PORTS*FLIT_WIDTH]),
    .fwd_credit (fwd_credit[2*PORTS +: PORTS]),
    .rev_valid (rev_valid[2]),
    .rev_data (rev_data[2*BEAT_WIDTH +: BEAT_WIDTH]),
    .rev_credit (rev_credit[2]),
    .drain_valid (drain_valid),
    .drain_tag (drain_tag),
    .cmp_valid (cmp_valid[2*SUBBANKS +: SUBBANKS]),
    .cmp_tag (cmp_tag[2*SUBBANKS*TAG_WIDTH +: SUBBANKS*TAG_WIDTH])
  );

  kse_bank u_bank3 (
    .clk (clk),
    .rst_n (bank_rst_n[3]),
    .scan_en (scan_en),
    .scan_in (scan_in[3*BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS]),
    .scan_out (scan_out[3*BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS]),
    .cfg_p1 (position_p1),
    .cfg_p2 (position_p2[3*POSITION_WIDTH +: POSITION_WIDTH]),
    .cfg_valid (cfg_valid[3]),
    .cfg_op (cfg_op),
    .cfg_addr (cfg_addr),
    .cfg_wdata (cfg_wdata),
    .cfg_done (cfg_done[3]),
    .cfg_rdata (cfg_rdata[3*BEAT_WIDTH +: BEAT_WIDTH]),
    .fwd_valid (fwd_valid[3*PORTS +: PORTS]),
    .fwd_flit (fwd_flit[3*PORTS*FLIT_WIDTH +: PORTS*FLIT_WIDTH]),
    .fwd_credit (fwd_credit[3*PORTS +: PORTS]),
    .rev_valid (rev_valid[3]),
    .rev_data (rev_data[3*BEAT_WIDTH +: BEAT_WIDTH]),
    .rev_credit (rev_credit[3]),
    .drain_valid (drain_valid),
    .drain_tag (drain_tag),
    .cmp_valid (cmp_valid[3*SUBBANKS +: SUBBANKS]),
    .cmp_tag (cmp_tag[3*SUBBANKS*TAG_WIDTH +: SUBBANKS*TAG_WIDTH])
  );

endmodule

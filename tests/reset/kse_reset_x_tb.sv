`timescale 1ns / 1ps

// Four-state reset of the engine from an unknown start: control ports must be known after reset
module kse_reset_x_tb;

  localparam bit [11:0] CTRL = 12'h000;
  localparam bit [11:0] STATUS = 12'h004;
  localparam int RESET_CYCLES = 40;
  localparam int RUN_CYCLES = 300;
  localparam int TIMEOUT = 100;

  int failures = 0;

  // Clocks and resets
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'bx;
  logic presetn = 1'bx;

  always #0.4545 clk = ~clk;

  initial begin
    #0.3;
    forever
      #5 pclk = ~pclk;
  end

  // Design under test
  // Data inputs stay unknown whenever their valid or select is low.
  logic [kse_pkg::SCAN_CHAINS-1:0] scan_out;
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tready;
  logic [63:0] s_axis_tdata = 'x;
  logic s_axis_tlast = 1'bx;
  logic [4:0] s_axis_tuser = 'x;
  logic m_axis_tvalid;
  logic m_axis_tready = 1'b0;
  logic [63:0] m_axis_tdata;
  logic m_axis_tlast;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'bx;
  logic [11:0] apb_paddr = 'x;
  logic [31:0] apb_pwdata = 'x;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;

  kse_top dut (
    .clk (clk),
    .rst_n (rst_n),
    .pclk (pclk),
    .presetn (presetn),
    .scan_en (1'b0),
    .test_mode (1'b0),
    .scan_in ('x),
    .scan_out (scan_out),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tdata (s_axis_tdata),
    .s_axis_tlast (s_axis_tlast),
    .s_axis_tuser (s_axis_tuser),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tdata (m_axis_tdata),
    .m_axis_tlast (m_axis_tlast),
    .apb_psel (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite (apb_pwrite),
    .apb_paddr (apb_paddr),
    .apb_pwdata (apb_pwdata),
    .apb_prdata (apb_prdata),
    .apb_pready (apb_pready),
    .apb_pslverr (apb_pslverr)
  );

  // Watched controls
  localparam int WATCHED = 17;

  logic [WATCHED-1:0] unknown;
  string watched_name [WATCHED] = '{
    "s_axis_tready", "m_axis_tvalid", "m_axis_tlast", "apb_pready", "apb_pslverr",
    "lane_valid", "lane_credit", "fwd_valid", "fwd_credit", "rev_valid", "rev_credit",
    "score_valid", "score_credit", "drain_valid", "cmp_valid", "cfg_valid", "cfg_done"};

  assign unknown = {
    $isunknown(dut.cfg_done), $isunknown(dut.cfg_valid), $isunknown(dut.cmp_valid), $isunknown(dut.drain_valid),
    $isunknown(dut.score_credit), $isunknown(dut.score_valid), $isunknown(dut.rev_credit),
    $isunknown(dut.rev_valid), $isunknown(dut.fwd_credit), $isunknown(dut.fwd_valid),
    $isunknown(dut.lane_credit), $isunknown(dut.lane_valid), $isunknown(apb_pslverr), $isunknown(apb_pready),
    $isunknown(m_axis_tlast), $isunknown(m_axis_tvalid), $isunknown(s_axis_tready)};

  // Sampling window
  // Sampling starts once every register with a reset has seen a reset edge of its clock.
  bit watching = 1'b0;
  longint first_seen [WATCHED];
  longint cycle = 0;
  longint release_cycle = 0;

  initial
    foreach (first_seen[index])
      first_seen[index] = -1;

  always @(negedge clk) begin
    cycle++;
    if (watching)
      for (int index = 0; index < WATCHED; index++)
        if (unknown[index] && first_seen[index] < 0)
          first_seen[index] = cycle;
  end

  // APB master
  task automatic apb_access(input bit write, input bit [11:0] address, input bit [31:0] data,
                            output bit [31:0] read_data);
    int waited = 0;
    @(posedge pclk);
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= write;
    apb_paddr <= address;
    apb_pwdata <= data;
    @(posedge pclk);
    apb_penable <= 1'b1;
    do begin
      @(posedge pclk);
      waited++;
    end while (apb_pready !== 1'b1 && waited < TIMEOUT);
    read_data = apb_prdata;
    if (waited >= TIMEOUT) begin
      $display("FAIL apb %s of 0x%03h: no pready in %0d pclk cycles", write ? "write" : "read", address, TIMEOUT);
      failures++;
    end else if (apb_pslverr !== 1'b0) begin
      $display("FAIL apb %s of 0x%03h ended with pslverr %b", write ? "write" : "read", address, apb_pslverr);
      failures++;
    end else if (!write && $isunknown(apb_prdata)) begin
      $display("FAIL apb read of 0x%03h returned %h", address, apb_prdata);
      failures++;
    end
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
    apb_pwrite <= 1'bx;
    apb_paddr <= 'x;
    apb_pwdata <= 'x;
  endtask

  // Run
  // Both pins come up unknown and fall 50 ps after time zero, which the asynchronous clears see as a falling
  // edge. Assertions start after the first core reset edge, because an unknown disable condition does not
  // disable.
  initial begin
    bit [31:0] status;
    int unknown_at_start;

    #0.05;
    rst_n = 1'b0;
    presetn = 1'b0;

    // A two-state start would make the check pass unseen
    #0.05;
    unknown_at_start = $countones(unknown);
    $display("unknown before the first edge: %0d of %0d control ports", unknown_at_start, WATCHED);
    if (unknown_at_start == 0) begin
      $display("FAIL reset-x: nothing was unknown at the start");
      $fatal(1);
    end

    // The pins assert every branch of both reset trees and close the ports before any clock edge
    if (dut.core_rst_n !== 1'b0 || dut.fabric_rst_n !== 1'b0 || dut.bank_rst_n !== '0 || dut.apb_rst_n !== 1'b0) begin
      $display("FAIL reset tree before the first edge: core %b fabric %b banks %b apb %b", dut.core_rst_n,
               dut.fabric_rst_n, dut.bank_rst_n, dut.apb_rst_n);
      failures++;
    end
    if (s_axis_tready !== 1'b0 || m_axis_tvalid !== 1'b0 || apb_pready !== 1'b0) begin
      $display("FAIL ports before the first edge: s_axis_tready %b m_axis_tvalid %b apb_pready %b", s_axis_tready,
               m_axis_tvalid, apb_pready);
      failures++;
    end

    $assertoff(0, dut);
    repeat (2)
      @(negedge clk);
    $asserton(0, dut);

    repeat (4)
      @(negedge clk);
    repeat (2)
      @(negedge pclk);
    watching = 1'b1;
    repeat (RESET_CYCLES)
      @(negedge clk);

    @(negedge pclk);
    rst_n = 1'b1;
    presetn = 1'b1;
    release_cycle = cycle;
    m_axis_tready = 1'b1;
    repeat (RUN_CYCLES)
      @(negedge clk);

    // One read and one write over APB, then the engine runs idle
    apb_access(1'b0, STATUS, 32'd0, status);
    if (status[0] !== 1'b1) begin
      $display("FAIL STATUS reads %08h after reset, idle not set", status);
      failures++;
    end
    apb_access(1'b1, CTRL, 32'd1, status);
    repeat (RUN_CYCLES)
      @(negedge clk);
    if (s_axis_tready !== 1'b1) begin
      $display("FAIL s_axis_tready is %b with the engine running and idle", s_axis_tready);
      failures++;
    end

    // Findings
    for (int index = 0; index < WATCHED; index++) begin
      if (first_seen[index] < 0) begin
        $display("known %s", watched_name[index]);
      end else begin
        $display("FAIL %s unknown, first at core cycle %0d (reset released at cycle %0d)", watched_name[index],
                 first_seen[index], release_cycle);
        failures++;
      end
    end

    if (failures == 0) begin
      $display("PASS reset-x: %0d control ports known through %0d cycles of reset and %0d after", WATCHED,
               RESET_CYCLES, 2 * RUN_CYCLES);
      $finish;
    end
    $display("FAIL reset-x: %0d failures", failures);
    $fatal(1);
  end

  initial begin
    #100us;
    $display("FAIL reset-x: run did not end");
    $fatal(1);
  end

endmodule

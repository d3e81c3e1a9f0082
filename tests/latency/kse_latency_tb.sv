`timescale 1ns / 1ps

// Intake to counter update latency of a lone k-mer, once for each sub-bank
module kse_latency_tb;

  localparam bit [11:0] CTRL = 12'h000;
  localparam bit [11:0] STATUS = 12'h004;
  localparam bit [11:0] TABLE_DATA_LO = 12'h010;
  localparam bit [11:0] TABLE_DATA_HI = 12'h014;
  localparam bit [11:0] TABLE_CMD = 12'h018;
  localparam bit [1:0] OP_WRITE = 2'd1;
  localparam bit [1:0] OP_CLEAR = 2'd3;
  localparam int TARGETS = 16;
  localparam int TIMEOUT = 200;

  int limit = 14;
  int failures = 0;

  // Clocks and resets
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

  always #0.4545 clk = ~clk;

  initial begin
    #0.3;
    forever
      #5 pclk = ~pclk;
  end

  // Design under test
  logic [kse_pkg::SCAN_CHAINS-1:0] scan_out;
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tready;
  logic [63:0] s_axis_tdata = '0;
  logic s_axis_tlast = 1'b0;
  logic [4:0] s_axis_tuser = '0;
  logic m_axis_tvalid;
  logic [63:0] m_axis_tdata;
  logic m_axis_tlast;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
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
    .scan_in ('0),
    .scan_out (scan_out),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tdata (s_axis_tdata),
    .s_axis_tlast (s_axis_tlast),
    .s_axis_tuser (s_axis_tuser),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (1'b1),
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

  // Counter macro write ports
  // Sub-bank 4b+s of the engine is sub-bank s of bank b.
  logic [TARGETS-1:0] write_enable;
  logic [6:0] write_address [TARGETS];
  logic [63:0] write_data [TARGETS];

  for (genvar subbank = 0; subbank < 4; subbank++) begin : g_watch
    assign write_enable[subbank] = dut.u_bank0.g_subbank[subbank].u_subbank.u_counter.u_counter_ram.u_macro.wen_in;
    assign write_enable[4 + subbank] = dut.u_bank1.g_subbank[subbank].u_subbank.u_counter.u_counter_ram.u_macro.wen_in;
    assign write_enable[8 + subbank] = dut.u_bank2.g_subbank[subbank].u_subbank.u_counter.u_counter_ram.u_macro.wen_in;
    assign write_enable[12 + subbank] = dut.u_bank3.g_subbank[subbank].u_subbank.u_counter.u_counter_ram.u_macro.wen_in;
    assign write_address[subbank] = dut.u_bank0.g_subbank[subbank].u_subbank.u_counter.u_counter_ram.u_macro.waddr_in;
    assign write_address[4 + subbank] = dut.u_bank1.g_subbank[subbank].u_subbank.u_counter.u_counter_ram.u_macro.waddr_in;
    assign write_address[8 + subbank] = dut.u_bank2.g_subbank[subbank].u_subbank.u_counter.u_counter_ram.u_macro.waddr_in;
    assign write_address[12 + subbank] = dut.u_bank3.g_subbank[subbank].u_subbank.u_counter.u_counter_ram.u_macro.waddr_in;
    assign write_data[subbank] = dut.u_bank0.g_subbank[subbank].u_subbank.u_counter.u_counter_ram.u_macro.wdata_in;
    assign write_data[4 + subbank] = dut.u_bank1.g_subbank[subbank].u_subbank.u_counter.u_counter_ram.u_macro.wdata_in;
    assign write_data[8 + subbank] = dut.u_bank2.g_subbank[subbank].u_subbank.u_counter.u_counter_ram.u_macro.wdata_in;
    assign write_data[12 + subbank] = dut.u_bank3.g_subbank[subbank].u_subbank.u_counter.u_counter_ram.u_macro.wdata_in;
  end

  // Edge count, handshake and write capture
  // Both monitors sample ahead of the edge's updates, so they see what the design and the macro capture.
  longint cycle = 0;
  longint accept_cycle = -1;
  longint write_cycle = -1;
  int write_target = -1;
  logic [6:0] captured_address;
  logic [63:0] captured_data;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (s_axis_tvalid && s_axis_tready)
      accept_cycle <= cycle;
    for (int target = 0; target < TARGETS; target++) begin
      if (write_enable[target] === 1'b1 && write_cycle < 0) begin
        write_cycle <= cycle;
        write_target <= target;
        captured_address <= write_address[target];
        captured_data <= write_data[target];
      end
    end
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
    if (waited >= TIMEOUT || apb_pslverr !== 1'b0) begin
      $display("FAIL apb %s of 0x%03h (pready %b, pslverr %b)", write ? "write" : "read", address,
               apb_pready, apb_pslverr);
      $fatal(1);
    end
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  task automatic apb_write(bit [11:0] address, bit [31:0] data);
    bit [31:0] unused;
    apb_access(1'b1, address, data, unused);
  endtask

  task automatic wait_not_busy();
    bit [31:0] status;
    int polls = 0;
    do begin
      apb_access(1'b0, STATUS, 32'd0, status);
      polls++;
    end while (status[1] && polls < 100);
    if (status[1]) begin
      $display("FAIL table clear never ended");
      $fatal(1);
    end
  endtask

  // Table entry of one k-mer
  // With the reset positions (P1 = 0, every P2 = 1) base 0 picks the bank and base 1 the sub-bank, and the key is
  // bases 2 to 15.
  function automatic bit [31:0] target_kmer(int target);
    bit [31:0] kmer;
    kmer = 32'h9e37_79b9 ^ (32'h0104_0601 * target);
    kmer[1:0] = 2'(target / 4);
    kmer[3:2] = 2'(target % 4);
    return kmer;
  endfunction

  function automatic bit [3:0] target_class(int target);
    return 4'(1 + target % 15);
  endfunction

  function automatic bit [31:0] bucket_command(int target);
    bit [27:0] key;
    bit [19:0] remainder;
    bit [7:0] bucket;
    key = target_kmer(target) >> 4;
    remainder = key[27:8];
    bucket = key[7:0] ^ remainder[7:0] ^ remainder[15:8] ^ {remainder[19:16], remainder[19:16]};
    return {14'd0, OP_WRITE, 3'd0, 2'(target / 4), 2'(target % 4), 1'b0, bucket};
  endfunction

  function automatic bit [31:0] way_word(int target);
    bit [27:0] key;
    key = target_kmer(target) >> 4;
    return {8'd0, target_class(target), key[27:8]};
  endfunction

  // One read of one k-mer on an idle engine
  task automatic measure(int target);
    int latency;
    int waited = 0;
    bit [3:0] class_code;

    class_code = target_class(target);
    accept_cycle = -1;
    write_cycle = -1;
    @(negedge clk);
    s_axis_tvalid <= 1'b1;
    s_axis_tdata <= {32'd0, target_kmer(target)};
    s_axis_tuser <= 5'd15;
    s_axis_tlast <= 1'b1;
    do
      @(negedge clk);
    while (accept_cycle < 0);
    s_axis_tvalid <= 1'b0;

    while (write_cycle < 0 && waited < TIMEOUT) begin
      @(negedge clk);
      waited++;
    end

    if (write_cycle < 0) begin
      $display("FAIL sub-bank %0d: no counter write within %0d cycles", target, TIMEOUT);
      failures++;
      return;
    end

    latency = int'(write_cycle - accept_cycle);
    $display("latency sub-bank %0d (bank %0d, sub-bank %0d): %0d cycles", target, target / 4, target % 4, latency);
    if (write_target != target) begin
      $display("FAIL sub-bank %0d: the write went to sub-bank %0d", target, write_target);
      failures++;
    end
    if (captured_address[1:0] !== class_code[3:2] || captured_data[16*class_code[1:0] +: 16] !== 16'd1) begin
      $display("FAIL sub-bank %0d: write of word %0d data %016h does not count class %0d", target,
               captured_address, captured_data, class_code);
      failures++;
    end
    if (latency > limit) begin
      $display("FAIL sub-bank %0d: %0d cycles, over the limit of %0d", target, latency, limit);
      failures++;
    end

    // The engine is idle again once the result has left
    wait (m_axis_tvalid && m_axis_tlast);
    repeat (8)
      @(negedge clk);
  endtask

  // Run
  // Assertions wait for the first core reset edge, because core_rst_n is unknown before it and an unknown
  // disable condition does not disable.
  initial begin
    int worst;

    worst = 0;
    void'($value$plusargs("latency_limit=%d", limit));

    $assertoff(0, dut);
    repeat (2)
      @(negedge clk);
    $asserton(0, dut);
    repeat (20)
      @(posedge pclk);
    rst_n = 1'b1;
    presetn = 1'b1;
    repeat (4)
      @(posedge pclk);

    apb_write(TABLE_CMD, {14'd0, OP_CLEAR, 16'd0});
    wait_not_busy();
    for (int target = 0; target < TARGETS; target++) begin
      apb_write(TABLE_DATA_LO, way_word(target));
      apb_write(TABLE_DATA_HI, 32'd0);
      apb_write(TABLE_CMD, bucket_command(target));
    end
    apb_write(CTRL, 32'd1);

    for (int target = 0; target < TARGETS; target++) begin
      measure(target);
      if (write_cycle >= 0 && accept_cycle >= 0)
        worst = (int'(write_cycle - accept_cycle) > worst) ? int'(write_cycle - accept_cycle) : worst;
    end

    $display("FIGURE latency_cycles %0d", worst);
    if (failures == 0) begin
      $display("PASS latency: %0d cycles at worst over %0d sub-banks, limit %0d", worst, TARGETS, limit);
      $finish;
    end
    $display("FAIL latency: %0d failures, worst %0d cycles, limit %0d", failures, worst, limit);
    $fatal(1);
  end

  // Watchdog
  initial begin
    #200us;
    $display("FAIL latency: run did not end");
    $fatal(1);
  end

endmodule

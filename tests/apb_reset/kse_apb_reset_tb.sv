// Reset pins against APB accesses on the crossing's gate netlist with cell delays
`timescale 1ns/1ps
module kse_apb_reset_tb;

  localparam logic [11:0] ADDRESS_POSITION = 12'h008;
  localparam logic [31:0] VALUE_RESET = 32'h0011_1100;
  localparam logic [31:0] VALUE_A = 32'h0087_6503;
  localparam logic [31:0] VALUE_B = 32'h00dc_ba09;
  localparam real PCLK_NS = 10.0;

  // presetn reaches apb_pready through one gate, so an edge this soon after the pin falls can still end an access
  localparam real PIN_TO_PREADY_NS = 0.1;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic run;
  logic [3:0] position_p1;
  logic [15:0] position_p2;
  logic [31:0] position;

  kse_apb_crossing dut (.*);

  assign position = {8'd0, position_p2, 4'd0, position_p1};

  // Clocks
  // 909 ps against 10 ns, so the core's edges take a new phase to pclk in every trial
  always begin
    #0.454 clk = 1'b1;
    #0.455 clk = 1'b0;
  end

  always begin
    #(PCLK_NS / 2) pclk = 1'b1;
    #(PCLK_NS / 2) pclk = 1'b0;
  end

  // Settings
  string kind = "core";
  bit write_access = 1'b1;
  int start_ps = 0;
  int stop_ps = 50000;
  int step_ps = 2;
  string sdf = "";
  bit next_access = 1'b0;

  initial begin
    string direction = "write";
    void'($value$plusargs("kind=%s", kind));
    void'($value$plusargs("dir=%s", direction));
    void'($value$plusargs("start_ps=%d", start_ps));
    void'($value$plusargs("stop_ps=%d", stop_ps));
    void'($value$plusargs("step_ps=%d", step_ps));
    next_access = $test$plusargs("next");
    if ($value$plusargs("sdf=%s", sdf))
      $sdf_annotate(sdf, dut);
    write_access = direction == "write";
    if (!(kind == "core" || kind == "apb") || !(direction == "write" || direction == "read"))
      $fatal(1, "unknown +kind=%s or +dir=%s", kind, direction);
  end

  // Bus monitor
  // pready and the outputs are sampled at the edge, before the flops' outputs move.
  int completions = 0;
  realtime end_time;
  bit outside_phase = 1'b0;
  bit end_error;
  logic [31:0] end_rdata;

  always @(posedge pclk) begin
    if (apb_pready !== 1'b0) begin
      if (!(apb_psel && apb_penable) || apb_pready !== 1'b1)
        outside_phase = 1'b1;
      else begin
        completions++;
        end_time = $realtime;
        end_error = apb_pslverr;
        end_rdata = apb_prdata;
      end
    end
  end

  // Core register monitor
  // Sampled on clk, where every bit has settled, so a word is never read half changed. A core reset takes the
  // register's bits over two edges, so under a core reset the word is watched only until the pin falls.
  bit b_seen = 1'b0;
  bit foreign_seen = 1'b0;
  bit monitor_position = 1'b0;
  logic [31:0] foreign_value;

  always @(posedge clk) begin
    if (position === VALUE_B)
      b_seen = 1'b1;
    if (position !== VALUE_A && !(write_access && position === VALUE_B) && !(kind == "core" && position === VALUE_RESET)
        && !foreign_seen && monitor_position && (kind == "apb" || rst_n)) begin
      foreign_seen = 1'b1;
      foreign_value = position;
    end
  end

  // Host
  task automatic access(input bit write, input logic [31:0] data, output bit error, output logic [31:0] rdata,
                        output bit ended);
    int cycles = 0;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = ADDRESS_POSITION;
    apb_pwdata = data;
    @(posedge pclk);
    #1 apb_penable = 1'b1;
    ended = 1'b0;
    while (!ended && cycles < 40 && apb_psel) begin
      @(posedge pclk);
      cycles++;
      if (apb_pready === 1'b1 && apb_psel) begin
        ended = 1'b1;
        error = apb_pslverr;
        rdata = apb_prdata;
      end
    end
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  // The host's own flops drop its access 50 ps after presetn falls
  always @(negedge presetn) begin
    #0.05;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  end

  task automatic power_on;
    rst_n = 1'b0;
    presetn = 1'b0;
    repeat (4) @(posedge pclk);
    #3 rst_n = 1'b1;
    #1 presetn = 1'b1;
    repeat (8) @(posedge pclk);
    #1;
  endtask

  // One trial: the pin falls offset_ps after the edge that precedes the access's setup phase
  int failures = 0;
  int trials = 0;
  int error_ends = 0;
  int normal_ends = 0;

  task automatic fail(int offset_ps, string message);
    failures++;
    if (failures <= 20)
      $display("FAIL %s %s%s offset %0d ps: %s", kind, write_access ? "write" : "read", next_access ? " next" : "",
               offset_ps, message);
  endtask

  task automatic trial(int offset_ps);
    bit error;
    bit ended;
    logic [31:0] rdata;
    realtime fall;

    power_on();
    access(1'b1, VALUE_A, error, rdata, ended);
    if (!ended || error || position !== VALUE_A)
      $fatal(1, "setup write of POSITION failed");

    // With +next the access under test follows the setup write without an idle cycle, while the write's
    // acknowledge is still falling
    if (!next_access)
      @(posedge pclk);
    fall = $realtime + offset_ps / 1000.0;
    completions = 0;
    outside_phase = 1'b0;
    b_seen = 1'b0;
    foreign_seen = 1'b0;
    monitor_position = 1'b1;
    fork
      begin
        #(offset_ps / 1000.0);
        if (kind == "core") begin
          rst_n = 1'b0;
          repeat (6) @(posedge pclk);
          rst_n = 1'b1;
        end else begin
          presetn = 1'b0;
          repeat (3) @(posedge pclk);
          presetn = 1'b1;
        end
      end
      begin
        if (!next_access)
          #1;
        if (presetn)
          access(write_access, VALUE_B, error, rdata, ended);
      end
    join
    repeat (12) @(posedge pclk);
    monitor_position = 1'b0;
    trials++;

    // Checks
    if (outside_phase)
      fail(offset_ps, "apb_pready outside an access phase");
    if (completions > 1)
      fail(offset_ps, $sformatf("access ended %0d times", completions));
    else if (completions == 1 && end_time < fall + (kind == "apb" ? PIN_TO_PREADY_NS : 0.0)) begin
      normal_ends++;
      if (end_error)
        fail(offset_ps, "undisturbed access ended with pslverr");
      else if (write_access && !b_seen)
        fail(offset_ps, "write ended but POSITION never took its value");
      else if (!write_access && end_rdata !== VALUE_A)
        fail(offset_ps, $sformatf("read ended with %h for %h", end_rdata, VALUE_A));
    end else if (kind == "core") begin
      if (completions == 0)
        fail(offset_ps, "access never ended");
      else if (end_error) begin
        error_ends++;
        if (end_rdata !== '0)
          fail(offset_ps, $sformatf("pslverr with prdata %h", end_rdata));
      end else begin
        normal_ends++;
        if (write_access && !b_seen)
          fail(offset_ps, "write ended without pslverr but POSITION never took its value");
        if (!write_access && end_rdata !== VALUE_A)
          fail(offset_ps, $sformatf("read ended without pslverr with %h for %h", end_rdata, VALUE_A));
      end
    end else if (completions != 0)
      fail(offset_ps, "access ended after presetn fell");
    if (foreign_seen)
      fail(offset_ps, $sformatf("POSITION took %h, which no access wrote", foreign_value));

    // The crossing serves the next access
    access(1'b0, '0, error, rdata, ended);
    if (!ended || error)
      fail(offset_ps, "next access after the reset did not end normally");
    else if (kind == "core" && rdata !== VALUE_RESET)
      fail(offset_ps, $sformatf("next read after the core reset gave %h", rdata));
    else if (kind == "apb" && rdata !== VALUE_A && !(write_access && rdata === VALUE_B))
      fail(offset_ps, $sformatf("next read after the APB reset gave %h", rdata));
  endtask

  // Sweep
  initial begin
    bit error;
    bit ended;
    logic [31:0] rdata;
    int reference_edges = 0;

    #0.001;

    // The sweep must reach past the end of an undisturbed access
    power_on();
    access(1'b1, VALUE_A, error, rdata, ended);
    if (!next_access)
      @(posedge pclk);
    fork
      begin
        if (!next_access)
          #1;
        access(write_access, VALUE_B, error, rdata, ended);
      end
      begin
        while (!(apb_pready === 1'b1 && apb_psel)) begin
          @(posedge pclk);
          reference_edges++;
        end
      end
    join
    if (!ended || error)
      $fatal(1, "reference access failed");
    $display("reference access ends at pclk edge %0d after its start", reference_edges);
    if (stop_ps < reference_edges * PCLK_NS * 1000)
      $fatal(1, "sweep stops at %0d ps, before the reference access ends", stop_ps);

    for (int offset = start_ps; offset <= stop_ps; offset += step_ps)
      trial(offset);

    $display("RESULT %s %s%s: %0d trials, %0d failures, %0d ended with pslverr, %0d without",
             kind, write_access ? "write" : "read", next_access ? " next" : "", trials, failures, error_ends, normal_ends);
    if (failures != 0)
      $fatal(1, "%0d trials failed", failures);
    $finish;
  end

endmodule

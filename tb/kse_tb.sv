`timescale 1ns / 1ps

// Top-level testbench of the k-mer search engine
module kse_tb;
  import kse_reference::*;

  // Register map
  localparam bit [11:0] CTRL = 12'h000;
  localparam bit [11:0] STATUS = 12'h004;
  localparam bit [11:0] POSITION = 12'h008;
  localparam bit [11:0] TABLE_DATA_LO = 12'h010;
  localparam bit [11:0] TABLE_DATA_HI = 12'h014;
  localparam bit [11:0] TABLE_CMD = 12'h018;

  localparam bit [1:0] OP_WRITE = 2'd1;
  localparam bit [1:0] OP_READ = 2'd2;
  localparam bit [1:0] OP_CLEAR = 2'd3;

  localparam bit [31:0] POSITION_RESET = 32'h0011_1100;
  localparam bit [31:0] POSITION_MASK = 32'h00ff_ff0f;
  localparam int TAGS = 32;
  localparam int APB_TIMEOUT = 1000;

  // Run selection
  string test_name = "workload";
  int seed = 1;
  real period_ns = 0.909;
  real pclk_period_ns = 10.0;
  real load_pclk_period_ns = 2.0;

  // Clocks and resets
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b1;
  logic presetn = 1'b1;

  initial begin
    int period_ps;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = int'(period_ns * 1000.0);
    forever begin
      #((period_ps - period_ps / 2) / 1000.0) clk = 1'b1;
      #((period_ps / 2) / 1000.0) clk = 1'b0;
    end
  end

  // The APB clock starts 0.3 ns late, so it keeps no fixed phase to clk
  initial begin
    void'($value$plusargs("load_pclk_ns=%f", load_pclk_period_ns));
    #0.3;
    forever
      #(pclk_period_ns / 2.0) pclk = ~pclk;
  end

  // Design under test
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [kse_pkg::SCAN_CHAINS-1:0] scan_in = '0;
  logic [kse_pkg::SCAN_CHAINS-1:0] scan_out;

  logic s_axis_tvalid = 1'b0;
  logic s_axis_tready;
  logic [63:0] s_axis_tdata = '0;
  logic s_axis_tlast = 1'b0;
  logic [4:0] s_axis_tuser = '0;

  logic m_axis_tvalid;
  logic m_axis_tready = 1'b0;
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
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tuser(s_axis_tuser),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tlast(m_axis_tlast),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr)
  );

  // Reporting
  int errors = 0;

  function automatic void fail(string text);
    errors++;
    if (errors <= 40)
      $display("%t  ERROR %s", $realtime, text);
  endfunction

  function automatic void note(string text);
    $display("%t  %s", $realtime, text);
  endfunction

  task automatic finish_run();
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors in test %s", errors, test_name);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // Shared state
  random_source rng;
  random_source traffic;
  engine_model model;

  longint cycle = 0;
  longint watchdog_cycles = 400000;

  read_item send_queue[$];
  read_item pending[$];
  read_item current_read = null;
  int beat_index = 0;
  int result_beat = 0;
  bit abandon_read = 1'b0;
  bit engine_stopped = 1'b1;
  bit window_open = 1'b0;
  longint intake_stalls = 0;
  longint in_flight_sum = 0;
  int reads_submitted = 0;
  int first_beats_accepted = 0;
  int reads_completed = 0;
  longint kmers_accepted = 0;

  int valid_percent = 100;
  int ready_percent = 100;
  int ready_stretch = 1;
  bit ready_forced = 1'b0;
  bit ready_forced_value = 1'b0;
  int ready_left = 0;
  bit ready_level = 1'b1;

  bit result_held = 1'b0;
  bit expect_first_beat = 1'b0;
  bit run_reset = 1'b0;
  longint release_edge = 0;
  longint beats_in_apb_reset = 0;
  longint results_in_apb_reset = 0;
  logic [63:0] held_data = '0;
  logic held_last = 1'b0;

  // Stream beats
  function automatic int beat_bases(read_item item, int index);
    int left = item.length() - 32 * index;
    return left > 32 ? 32 : left;
  endfunction

  function automatic bit [63:0] beat_data(read_item item, int index);
    bit [63:0] data = traffic.next();
    int count = beat_bases(item, index);
    for (int i = 0; i < count; i++)
      data[2*i +: 2] = item.bases[32*index + i];
    return data;
  endfunction

  function automatic bit next_ready();
    if (ready_forced)
      return ready_forced_value;
    if (ready_left == 0) begin
      ready_level = traffic.chance(ready_percent);
      ready_left = traffic.pick(1, ready_stretch);
    end
    ready_left--;
    return ready_level;
  endfunction

  function automatic string lane_differences(bit [63:0] expected, bit [63:0] seen, int beat);
    string text = "";
    for (int lane = 0; lane < 4; lane++) begin
      if (expected[16*lane +: 16] != seen[16*lane +: 16]) begin
        if (beat == 0 && lane == 0)
          text = {text, $sformatf(" count %0d/%0d", expected[15:0], seen[15:0])};
        else
          text = {text, $sformatf(" class%0d %0d/%0d", 4*beat + lane, expected[16*lane +: 16], seen[16*lane +: 16])};
      end
    end
    return text;
  endfunction

  function automatic void take_result_beat();
    read_item item;
    bit [63:0] expected;

    if (pending.size() == 0) begin
      fail($sformatf("result beat 0x%016h with no read in flight", m_axis_tdata));
      return;
    end

    item = pending[0];
    if (result_beat == 0) begin
      item.result_cycle = cycle;
      if (!item.complete)
        fail($sformatf("read %0d: result began before its last beat was accepted", item.number));
    end

    expected = item.expected[64*result_beat +: 64];
    if (m_axis_tdata !== expected)
      fail($sformatf("read %0d (%0d bases) beat %0d: expected %016h seen %016h (expected/seen:%s)",
                     item.number, item.length(), result_beat, expected, m_axis_tdata,
                     lane_differences(expected, m_axis_tdata, result_beat)));
    if (m_axis_tlast !== (result_beat == 3))
      fail($sformatf("read %0d beat %0d: m_axis_tlast %b", item.number, result_beat, m_axis_tlast));

    if (result_beat == 3) begin
      item.result_end_cycle = cycle;
      void'(pending.pop_front());
      reads_completed++;
      result_beat = 0;
    end else begin
      result_beat++;
    end
  endfunction

  function automatic void accept_beat();
    int count;

    if (current_read == null) begin
      fail("s_axis handshake with no beat offered");
      return;
    end

    count = beat_bases(current_read, beat_index);
    if (beat_index == 0) begin
      kmers_accepted += count > 15 ? longint'(count - 15) : 0;
      current_read.expected = model.result(current_read);
      current_read.accepted_cycle = cycle;
      pending.push_back(current_read);
      first_beats_accepted++;
      if (pending.size() > TAGS)
        fail($sformatf("read %0d accepted with %0d reads already in flight", current_read.number, TAGS));
    end else begin
      kmers_accepted += longint'(count);
    end

    if (32 * (beat_index + 1) >= current_read.length()) begin
      current_read.complete = 1'b1;
      current_read = null;
    end else begin
      beat_index++;
    end
  endfunction

  // Results are taken before beats, so a tag freed at this edge is counted before a new read takes one
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle >= watchdog_cycles) begin
      fail($sformatf("watchdog: %0d core cycles, %0d reads in flight", cycle, pending.size()));
      finish_run();
    end

    // Both streams are closed by the pin in every cycle of a core reset, and once a reset has reached a clk
    // edge the intake stays closed until software sets CTRL.run again. A pulse that reaches no edge is shorter
    // than the four periods that rst_n must stay low, and is not held to the second rule.
    if (!rst_n && (s_axis_tready !== 1'b0 || m_axis_tvalid !== 1'b0))
      fail($sformatf("rst_n asserted: s_axis_tready %b m_axis_tvalid %b", s_axis_tready, m_axis_tvalid));
    if (!rst_n)
      run_reset = 1'b1;
    else if (run_reset && s_axis_tready === 1'b1)
      fail("s_axis_tready high after a core reset and before CTRL.run is set");
    if (!presetn) begin
      beats_in_apb_reset += s_axis_tvalid && s_axis_tready;
      results_in_apb_reset += m_axis_tvalid && m_axis_tready;
    end
    if (expect_first_beat && s_axis_tready === 1'b1) begin
      expect_first_beat = 1'b0;
      if (!s_axis_tvalid || current_read == null || beat_index != 0)
        fail("no first beat offered in the first cycle s_axis_tready rose after the core reset");
      else
        note($sformatf("first beat after the core reset taken on clk edge %0d after rst_n rose", cycle - release_edge + 1));
    end

    if (result_held && rst_n && !(m_axis_tvalid && m_axis_tdata === held_data && m_axis_tlast === held_last))
      fail("m_axis beat changed or withdrawn before it was accepted");
    if (m_axis_tvalid && m_axis_tready)
      take_result_beat();
    result_held = rst_n && m_axis_tvalid && !m_axis_tready;
    held_data = m_axis_tdata;
    held_last = m_axis_tlast;
    m_axis_tready <= next_ready();

    if (s_axis_tvalid && s_axis_tready && engine_stopped)
      fail("s_axis beat accepted while CTRL.run is 0");
    if (window_open && s_axis_tvalid && !s_axis_tready)
      intake_stalls++;
    if (s_axis_tvalid && s_axis_tready)
      accept_beat();
    if (window_open)
      in_flight_sum += first_beats_accepted - reads_completed;
    if (abandon_read) begin
      current_read = null;
      abandon_read = 1'b0;
    end

    if (!(s_axis_tvalid && !s_axis_tready && current_read != null)) begin
      if (current_read == null && send_queue.size() != 0 && send_queue[0].offer_cycle <= cycle + 1) begin
        current_read = send_queue.pop_front();
        beat_index = 0;
      end
      if (current_read != null && beat_index > 0 && 32 * (beat_index + 1) >= current_read.length()
          && current_read.last_beat_delay > 0) begin
        current_read.last_beat_delay--;
        s_axis_tvalid <= 1'b0;
      end else if (current_read != null && traffic.chance(valid_percent)) begin
        s_axis_tvalid <= 1'b1;
        s_axis_tdata <= beat_data(current_read, beat_index);
        s_axis_tuser <= 5'(beat_bases(current_read, beat_index) - 1);
        s_axis_tlast <= (32 * (beat_index + 1) >= current_read.length());
      end else begin
        s_axis_tvalid <= 1'b0;
      end
    end
  end

  // APB master
  event apb_setup_sampled;
  realtime apb_setup_time;
  bit apb_aborted = 1'b0;
  longint apb_start_cycle = 0;
  longint apb_end_cycle = 0;

  // No access completes in any cycle of an APB reset
  always @(posedge pclk)
    if (!presetn && apb_pready !== 1'b0)
      fail("apb_pready high while presetn is asserted");

  task automatic apb_transfer(input bit write, input bit [11:0] address, input bit [31:0] data,
                              output bit [31:0] read_data, output bit error, input bit immediate = 1'b0);
    int waited = 0;

    if (!immediate)
      @(posedge pclk);
    apb_start_cycle = cycle;
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= write;
    apb_paddr <= address;
    apb_pwdata <= data;

    @(posedge pclk);
    apb_setup_time = $realtime;
    ->apb_setup_sampled;
    apb_penable <= 1'b1;
    do begin
      @(posedge pclk);
      waited++;
    end while (apb_pready !== 1'b1 && presetn && waited < APB_TIMEOUT);

    apb_aborted = !presetn;
    read_data = apb_prdata;
    error = apb_pslverr === 1'b1;
    if (apb_aborted) begin
      read_data = 0;
      error = 1'b1;
    end else if (waited >= APB_TIMEOUT) begin
      fail($sformatf("APB %s of 0x%03h: no pready in %0d pclk cycles", write ? "write" : "read", address, APB_TIMEOUT));
      error = 1'b1;
    end
    apb_end_cycle = cycle;
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  task automatic write_register(bit [11:0] address, bit [31:0] data, string what);
    bit [31:0] unused;
    bit error;
    apb_transfer(1'b1, address, data, unused, error);
    if (error)
      fail($sformatf("%s: write of %08h to 0x%03h ended with pslverr", what, data, address));
  endtask

  task automatic refused_write(bit [11:0] address, bit [31:0] data, string what);
    bit [31:0] unused;
    bit error;
    apb_transfer(1'b1, address, data, unused, error);
    if (!error)
      fail($sformatf("%s: write of %08h to 0x%03h was not refused", what, data, address));
  endtask

  task automatic read_register(input bit [11:0] address, output bit [31:0] data);
    bit error;
    apb_transfer(1'b0, address, 32'd0, data, error);
    if (error)
      fail($sformatf("read of 0x%03h ended with pslverr", address));
  endtask

  task automatic expect_register(bit [11:0] address, bit [31:0] expected, bit [31:0] mask, string what);
    bit [31:0] data;
    read_register(address, data);
    if ((data & mask) != (expected & mask))
      fail($sformatf("%s: 0x%03h reads %08h, expected %08h (mask %08h)", what, address, data, expected, mask));
  endtask

  // Engine control
  bit [31:0] data_low_shadow = 0;
  bit [31:0] data_high_shadow = 0;

  function automatic bit [31:0] table_command(bit [1:0] operation, int index);
    return {14'd0, operation, 3'd0, 13'(index)};
  endfunction

  task automatic status(output bit [31:0] value);
    read_register(STATUS, value);
  endtask

  task automatic wait_not_busy();
    bit [31:0] value;
    int polls = 0;
    do begin
      status(value);
      polls++;
    end while (value[1] && polls < 200);
    if (value[1])
      fail("STATUS busy never cleared");
  endtask

  task automatic wait_idle();
    bit [31:0] value;
    int polls = 0;
    do begin
      status(value);
      polls++;
    end while (!value[0] && polls < 200);
    if (!value[0])
      fail($sformatf("STATUS idle never set (STATUS %08h)", value));
  endtask

  task automatic write_bucket(int index, bit [63:0] value);
    if (value[31:0] != data_low_shadow) begin
      write_register(TABLE_DATA_LO, value[31:0], "table data");
      data_low_shadow = value[31:0];
    end
    if (value[63:32] != data_high_shadow) begin
      write_register(TABLE_DATA_HI, value[63:32], "table data");
      data_high_shadow = value[63:32];
    end
    write_register(TABLE_CMD, table_command(OP_WRITE, index), "table write");
  endtask

  task automatic read_bucket(input int index, output bit [63:0] value);
    write_register(TABLE_CMD, table_command(OP_READ, index), "table read");
    read_register(TABLE_DATA_LO, value[31:0]);
    read_register(TABLE_DATA_HI, value[63:32]);
    data_low_shadow = value[31:0];
    data_high_shadow = value[63:32];
  endtask

  // Bulk loads run pclk at 2 ns (+load_pclk_ns) to save simulation time. Every other access sees the 10 ns clock.
  task automatic load_tables();
    int indexes[$];
    real saved_period = pclk_period_ns;
    foreach (model.changed[index])
      indexes.push_back(index);
    pclk_period_ns = load_pclk_period_ns;
    foreach (indexes[i])
      write_bucket(indexes[i], model.word(indexes[i]));
    pclk_period_ns = saved_period;
    model.changed.delete();
    note($sformatf("%0d bucket words loaded", indexes.size()));
  endtask

  task automatic clear_tables();
    write_register(TABLE_CMD, table_command(OP_CLEAR, 0), "table clear");
    wait_not_busy();
    model.clear();
  endtask

  task automatic set_positions();
    write_register(POSITION, model.position_register(), "position");
  endtask

  task automatic set_run(bit run);
    if (run) begin
      engine_stopped = 1'b0;
      run_reset = 1'b0;
    end
    write_register(CTRL, {31'd0, run}, "run");
    if (!run)
      engine_stopped = 1'b1;
  endtask

  function automatic void random_positions();
    model.p1 = 4'(rng.below(16));
    foreach (model.p2[b]) begin
      do
        model.p2[b] = 4'(rng.below(16));
      while (model.p2[b] == model.p1);
    end
  endfunction

  function automatic bit traffic_done();
    return send_queue.size() == 0 && current_read == null && pending.size() == 0;
  endfunction

  task automatic wait_results(longint limit = 100000);
    longint deadline = cycle + limit;
    while (!traffic_done() && cycle < deadline)
      @(posedge clk);
    if (!traffic_done()) begin
      fail($sformatf("no progress: %0d reads unsent, %0d in flight after %0d cycles",
                     send_queue.size() + (current_read != null), pending.size(), limit));
      if (pending.size() != 0)
        fail($sformatf("oldest read in flight: read %0d, %0d bases, first beat at cycle %0d, %0d result beats seen",
                       pending[0].number, pending[0].length(), pending[0].accepted_cycle, result_beat));
      finish_run();
    end
  endtask

  task automatic wait_cycles(int count);
    repeat (count)
      @(posedge clk);
  endtask

  task automatic wait_accepted(int count);
    longint deadline = cycle + 50000;
    while (first_beats_accepted < count && cycle < deadline)
      @(posedge clk);
    if (first_beats_accepted < count) begin
      fail($sformatf("intake stalled at %0d reads, waiting for %0d", first_beats_accepted, count));
      finish_run();
    end
  endtask

  task automatic wait_in_flight(int count);
    longint deadline = cycle + 50000;
    while (pending.size() != count && cycle < deadline)
      @(posedge clk);
    if (pending.size() != count)
      fail($sformatf("%0d reads in flight, waiting for %0d", pending.size(), count));
  endtask

  // Core reset discards every read in flight, so the bench forgets them too
  function automatic void forget_reads();
    engine_stopped = 1'b1;
    pending.delete();
    result_beat = 0;
    abandon_read = 1'b1;
    data_low_shadow = 0;
    data_high_shadow = 0;
    model.reset_positions();
  endfunction

  task automatic power_on_reset();
    // Drop the pins just after time 0, so the reset synchronizers clear from an unknown start before the first clk edge
    #0.1;
    rst_n = 1'b0;
    presetn = 1'b0;
    repeat (3)
      @(posedge pclk);
    #(pclk_period_ns / 4.0) presetn = 1'b1;
    @(posedge clk);
    #0.3 rst_n = 1'b1;
    wait_cycles(8);
  endtask

  // Reads and targets
  read_item targets[$];

  function automatic read_item random_read(int length);
    read_item item = new();
    repeat (length)
      item.bases.push_back(rng.base());
    return item;
  endfunction

  function automatic read_item uniform_read(int length, base_t base);
    read_item item = new();
    repeat (length)
      item.bases.push_back(base);
    return item;
  endfunction

  function automatic read_item target_read(int length);
    read_item target = targets[rng.below(targets.size())];
    read_item item = new();
    int start;
    if (length > target.length())
      return random_read(length);
    start = rng.below(target.length() - length + 1);
    for (int i = 0; i < length; i++)
      item.bases.push_back(target.bases[start + i]);
    return item;
  endfunction

  // Every k-mer of a target goes into the tables with the target's class
  function automatic void make_targets(int count, int length);
    int refused = 0;
    targets.delete();
    for (int t = 0; t < count; t++) begin
      read_item target = random_read(length);
      int class_number = 1 + t % 15;
      for (int start = 0; start + 16 <= length; start++)
        if (!model.insert(target.kmer(start), class_number))
          refused++;
      targets.push_back(target);
    end
    if (refused != 0)
      note($sformatf("%0d target k-mers found their bucket full and stay misses", refused));
  endfunction

  // Each submission is a copy, so one read can be in flight several times. Expected scores are taken when its
  // first beat is accepted, under the positions and tables of that moment.
  read_item last_submitted = null;

  function automatic void submit(read_item item);
    read_item copy = new();
    copy.bases = item.bases;
    copy.last_beat_delay = item.last_beat_delay;
    copy.offer_cycle = item.offer_cycle;
    copy.number = reads_submitted++;
    copy.complete = 1'b0;
    send_queue.push_back(copy);
    last_submitted = copy;
  endfunction

  function automatic read_item mixed_read(int target_percent, int length);
    if (targets.size() != 0 && rng.chance(target_percent))
      return target_read(length);
    return random_read(length);
  endfunction

  task automatic start_with_targets(int count, int length);
    power_on_reset();
    clear_tables();
    random_positions();
    set_positions();
    make_targets(count, length);
    load_tables();
    set_run(1'b1);
  endtask

  // Sustained 150-base reads from the targets
  // The window opens once all 32 tags are in use, which takes about 700 reads in revision 2, and closes while
  // 200 reads are still queued. Loading at the power run's 10 ns pclk takes about 160,000 cycles, hence the
  // watchdog.
  task automatic test_workload();
    int reads = 3000;
    int first_read = 800;
    int last_read = 2800;
    int start_in_flight;
    longint start_cycle;
    longint start_kmers;
    realtime start_time;
    longint end_cycle;
    longint end_kmers;
    realtime end_time;
    real rate;
    real mean_in_flight;

    watchdog_cycles = 300000;
    start_with_targets(8, 165);
    ready_percent = 92;
    ready_stretch = 3;
    for (int i = 0; i < reads; i++)
      submit(target_read(150));

    wait_accepted(first_read);
    start_cycle = cycle;
    start_kmers = kmers_accepted;
    start_time = $realtime;
    start_in_flight = first_beats_accepted - reads_completed;
    window_open = 1'b1;
    wait_accepted(last_read);
    window_open = 1'b0;
    end_cycle = cycle;
    end_kmers = kmers_accepted;
    end_time = $realtime;
    wait_results();

    rate = real'(end_kmers - start_kmers) / real'(end_cycle - start_cycle);
    mean_in_flight = real'(in_flight_sum) / real'(end_cycle - start_cycle);
    $display("FIGURE kmers_per_cycle %0.2f", rate);
    $display("FIGURE window_start_ns %0.1f", start_time);
    $display("FIGURE window_end_ns %0.1f", end_time);
    $display("FIGURE reads_in_flight %0.2f", mean_in_flight);
    note($sformatf("intake stalled in %0d of %0d window cycles", intake_stalls, end_cycle - start_cycle));
    if (start_in_flight < TAGS)
      note($sformatf("%0d reads in flight as the window opened, fewer than the %0d tags", start_in_flight, TAGS));
    if (rate < 11.0)
      note($sformatf("sustained rate %0.2f k-mers per cycle is below the 11.0 target", rate));
  endtask

  // Reads around the one-beat and two-beat boundaries
  task automatic test_lengths();
    int lengths[$] = '{1, 15, 16, 17, 20, 31, 32, 33, 47, 48, 63, 64, 65, 150};

    watchdog_cycles = 200000;
    start_with_targets(4, 200);

    foreach (lengths[i]) begin
      submit(target_read(lengths[i]));
      wait_results();
      submit(random_read(lengths[i]));
      wait_results();
    end

    // The last beat held back 50 cycles, so the first beat's k-mers are all counted while the read is open.
    // Its last k-mer hits, and 33 reads use every tag.
    for (int i = 0; i < 33; i++) begin
      read_item item;
      int tries = 0;
      do begin
        item = target_read(33);
        tries++;
      end while (model.lookup(item.kmer(17)) == 0 && tries < 20);
      item.last_beat_delay = 50;
      submit(item);
      wait_results();
    end

    ready_percent = 80;
    ready_stretch = 6;
    valid_percent = 90;
    for (int i = 0; i < 120; i++) begin
      if (rng.chance(50))
        submit(mixed_read(80, lengths[rng.below(lengths.size())]));
      else
        submit(mixed_read(80, rng.chance(50) ? 150 : rng.pick(151, 200)));
    end
    wait_results();

    valid_percent = 100;
    ready_percent = 100;
    for (int i = 0; i < 80; i++)
      submit(mixed_read(70, rng.pick(1, 20)));
    wait_results();
  endtask

  // With P1 = 0 and every P2 = 15 a k-mer goes to bank base[0] and sub-bank base[15], so equal bases 0 to 7
  // and equal bases 15 to 22 send eight consecutive k-mers to one sub-bank.
  function automatic read_item hazard_read(base_t bank, base_t subbank);
    read_item item = new();
    for (int i = 0; i < 23; i++)
      item.bases.push_back(i < 8 ? bank : (i >= 15 ? subbank : rng.base()));
    return item;
  endfunction

  // Classes from words 1 and 2 with a few misses, so same-word hits come at every spacing
  function automatic void insert_hazard_kmers(read_item item);
    int choices[$] = '{4, 5, 4, 8, 9, 4, 8, 0};
    for (int start = 0; start + 16 <= item.length(); start++) begin
      int class_number = choices[rng.below(choices.size())];
      if (class_number != 0)
        void'(model.insert(item.kmer(start), class_number));
    end
  endfunction

  // Counter-word hazards
  task automatic test_hazards();
    read_item pool[$];
    read_item item;
    int classes[4] = '{4, 8, 4, 5};

    watchdog_cycles = 300000;
    power_on_reset();
    clear_tables();
    model.p1 = 0;
    foreach (model.p2[b])
      model.p2[b] = 15;
    set_positions();

    // Word 1, word 2, word 1 on one tag
    item = hazard_read(2'd1, 2'd2);
    for (int start = 0; start < 8; start++)
      void'(model.insert(item.kmer(start), classes[start % 4]));
    pool.push_back(item);

    for (int i = 0; i < 15; i++) begin
      item = hazard_read(2'd1, 2'd2);
      insert_hazard_kmers(item);
      pool.push_back(item);
    end
    for (int i = 0; i < 8; i++) begin
      item = hazard_read(rng.base(), rng.base());
      insert_hazard_kmers(item);
      pool.push_back(item);
    end

    // A run of equal bases repeats one k-mer, so one word is hit every cycle
    item = uniform_read(16, 2'd0);
    void'(model.insert(item.kmer(0), 6));
    item = uniform_read(16, 2'd3);
    void'(model.insert(item.kmer(0), 15));

    load_tables();
    set_run(1'b1);

    foreach (pool[i]) begin
      submit(pool[i]);
      wait_results();
    end

    for (int group = 2; group <= 4; group++) begin
      repeat (6) begin
        for (int i = 0; i < group; i++)
          submit(pool[rng.below(16)]);
        wait_results();
      end
    end

    valid_percent = 90;
    ready_percent = 85;
    ready_stretch = 4;
    repeat (300)
      submit(pool[rng.below(pool.size())]);
    wait_results();

    valid_percent = 100;
    for (int base = 0; base < 4; base++)
      submit(uniform_read(rng.pick(17, 120), base_t'(base)));
    repeat (20) begin
      submit(uniform_read(rng.pick(16, 100), rng.base()));
      submit(pool[rng.below(pool.size())]);
    end
    wait_results();

    test_saturation();
  endtask

  // With P1 = 15 and P2[0] = 0, fifteen G bases and then A send every k-mer to bank 0, the first fifteen to
  // sub-bank 2 and the rest to sub-bank 0. Its counter saturates and the bank's sum goes past 65,535. The
  // 64-base period at the end then adds hits in the other banks to the fabric's saturated sum. The all-A k-mer
  // holds class 6 from the hazard reads, so the others take class 6 too.
  task automatic test_saturation();
    read_item period = random_read(64);
    read_item item = new();

    set_run(1'b0);
    wait_idle();
    model.p1 = 4'd15;
    model.p2 = '{4'd0, 4'd3, 4'd7, 4'd11};
    set_positions();

    repeat (15)
      item.bases.push_back(2'd2);
    repeat (65560)
      item.bases.push_back(2'd0);
    for (int i = 0; i < 256; i++)
      item.bases.push_back(period.bases[i % 64]);
    for (int start = 0; start < 15; start++)
      void'(model.insert(item.kmer(start), 6));
    for (int start = 65560; start + 16 <= item.length(); start++)
      void'(model.insert(item.kmer(start), 6));
    void'(model.insert(item.kmer(15), 6));
    load_tables();
    set_run(1'b1);

    ready_percent = 100;
    submit(item);
    item = last_submitted;
    wait_results(70000);
    if (item.expected[15:0] != 16'hffff || item.expected[16*6 +: 16] != 16'hffff)
      fail("saturation read does not reach 65535 in the reference model");
  endtask

  // Tag reuse with no counter write between the drain and the next hit
  task automatic test_reuse();
    read_item hit;
    read_item second;
    bit seen[int];

    watchdog_cycles = 200000;
    power_on_reset();
    clear_tables();
    random_positions();
    set_positions();

    // First k-mer per sub-bank hits, every later one there misses
    hit = random_read(150);
    second = random_read(150);
    for (int start = 0; start + 16 <= 150; start++) begin
      int unit = model.unit_of(hit.kmer(start));
      if (!seen.exists(unit)) begin
        seen[unit] = 1'b1;
        void'(model.insert(hit.kmer(start), 5));
      end
    end
    seen.delete();
    for (int start = 0; start + 16 <= 150; start++) begin
      int unit = model.unit_of(second.kmer(start));
      if (!seen.exists(unit)) begin
        seen[unit] = 1'b1;
        void'(model.insert(second.kmer(start), 6));
      end
    end
    load_tables();
    set_run(1'b1);

    // One read in flight at a time, so any tag order reuses a tag with only misses between
    repeat (3) begin
      submit(hit);
      wait_results();
      repeat (31) begin
        submit(random_read(150));
        wait_results();
      end
    end
    repeat (12) begin
      submit(rng.chance(50) ? hit : second);
      wait_results();
    end

    ready_percent = 70;
    ready_stretch = 10;
    repeat (40) begin
      submit(hit);
      submit(random_read(rng.pick(16, 60)));
      submit(second);
      submit(random_read(150));
    end
    wait_results();

    test_word_reuse();
  endtask

  // Every counter word of every tag in every sub-bank is hit, with results held until all 32 tags are in use,
  // so the oldest read drains while the newest still counts. Then every tag is used again with misses only. A
  // touched bit that a drain left set would bring back the old count, and one that it cleared for another tag
  // would lose the newest read's count.
  task automatic test_word_reuse();
    read_item probes[16][4];
    read_item item;

    ready_percent = 100;
    set_run(1'b0);
    wait_idle();
    foreach (probes[unit, word]) begin
      probes[unit][word] = unit_read(unit / 4, unit % 4);
      void'(model.insert(probes[unit][word].kmer(0), word == 0 ? 1 + rng.below(3) : 4 * word + rng.below(4)));
    end
    load_tables();
    set_run(1'b1);

    ready_forced = 1'b1;
    ready_forced_value = 1'b0;
    repeat (TAGS) begin
      item = new();
      foreach (probes[unit, word])
        item.bases = {item.bases, probes[unit][word].bases};
      submit(item);
    end
    wait_in_flight(TAGS);
    while (current_read != null)
      @(posedge clk);
    wait_cycles(200);
    ready_forced = 1'b0;
    wait_results();
    repeat (TAGS + 8)
      submit(random_read(rng.pick(16, 40)));
    wait_results();
  endtask

  // Long stalls on the result port
  task automatic test_backpressure();
    bit [31:0] value;

    watchdog_cycles = 200000;
    start_with_targets(4, 180);

    ready_forced = 1'b1;
    ready_forced_value = 1'b0;
    repeat (60)
      submit(mixed_read(85, 150));
    wait_in_flight(TAGS);
    wait_cycles(600);
    status(value);
    if (int'(value[13:8]) != TAGS || value[0])
      fail($sformatf("STATUS %08h with %0d reads in flight and results stalled", value, pending.size()));
    if (first_beats_accepted != TAGS)
      fail($sformatf("%0d reads accepted with results stalled, expected %0d", first_beats_accepted, TAGS));
    wait_cycles(2000);

    ready_forced = 1'b0;
    ready_percent = 100;
    wait_cycles(150);
    ready_forced = 1'b1;
    wait_cycles(1500);
    ready_forced = 1'b0;
    wait_results();

    ready_percent = 25;
    ready_stretch = 300;
    valid_percent = 80;
    repeat (100)
      submit(mixed_read(85, rng.chance(80) ? 150 : rng.pick(1, 64)));
    wait_results(200000);

    ready_percent = 50;
    ready_stretch = 1;
    repeat (40)
      submit(mixed_read(85, 150));
    wait_results();
  endtask

  // Core reset alone, in mid-traffic
  task automatic assert_core_reset_in_traffic(bit hold_result);
    bit [31:0] unused;
    bit error;
    int edges = 0;

    if (hold_result) begin
      ready_forced = 1'b1;
      ready_forced_value = 1'b0;
      while (m_axis_tvalid !== 1'b1 && edges < 20000) begin
        @(posedge clk);
        edges++;
      end
    end
    edges = 0;
    do begin
      @(posedge clk);
      #0.3;
      edges++;
    end while (!(s_axis_tvalid && s_axis_tready) && edges < 5000);
    if (!(s_axis_tvalid && s_axis_tready))
      fail("core reset: intake never ready");
    if (hold_result && !m_axis_tvalid)
      fail("core reset: no result beat pending");

    // Between edges, with a beat offered and the pending result made acceptable at the same moment
    if (hold_result)
      ready_forced_value = 1'b1;
    rst_n = 1'b0;
    #0.05;
    if (s_axis_tready !== 1'b0 || m_axis_tvalid !== 1'b0)
      fail($sformatf("core reset asserted: s_axis_tready %b m_axis_tvalid %b", s_axis_tready, m_axis_tvalid));
    forget_reads();

    // Access during the core reset
    repeat (4)
      @(posedge pclk);
    apb_transfer(1'b0, CTRL, 32'd0, unused, error);
    if (!error)
      fail("APB read during core reset ended without pslverr");
    apb_transfer(1'b1, POSITION, 32'h0000_2310, unused, error);
    if (!error)
      fail("APB write during core reset ended without pslverr");
    ready_forced = 1'b0;
  endtask

  // release_edge numbers the first clk edge after rst_n rises, and the core leaves reset on the fourth
  task automatic release_core_reset();
    @(posedge clk);
    #0.3 rst_n = 1'b1;
    release_edge = cycle;
  endtask

  // Core release
  // The core leaves reset on the fourth clk edge after rst_n rises, and the APB side sees it two pclk edges
  // later through its own synchronizer. With pclk at 0.1 ns, back-to-back reads of CTRL probe that edge: an
  // access whose setup edge comes before it must end with pslverr, because the core is still in reset, and one
  // whose setup edge comes 0.3 ns after it must be served.
  task automatic check_core_release();
    real saved_period = pclk_period_ns;
    realtime fourth_edge;
    realtime last_refused = 0.0;
    realtime first_served = 0.0;
    int refused = 0;
    int served = 0;

    pclk_period_ns = 0.1;
    @(posedge clk);
    #0.3 rst_n = 1'b0;
    forget_reads();
    wait_cycles(6);
    @(posedge clk);
    fourth_edge = $realtime + 4 * period_ns;
    #0.3 rst_n = 1'b1;
    release_edge = cycle;
    while (served < 3 && $realtime < fourth_edge + 100.0) begin
      bit [31:0] value;
      bit error;
      apb_transfer(1'b0, CTRL, 32'd0, value, error, 1'b1);
      if (error) begin
        refused++;
        last_refused = apb_setup_time;
        if (apb_setup_time > fourth_edge + 0.3)
          fail($sformatf("core release: access set up %0.2f ns after the fourth clk edge ended with pslverr",
                         apb_setup_time - fourth_edge));
      end else begin
        served++;
        if (first_served == 0.0)
          first_served = apb_setup_time;
        if (apb_setup_time < fourth_edge)
          fail($sformatf("core release: access set up %0.2f ns before the fourth clk edge was served",
                         fourth_edge - apb_setup_time));
        if (value[0] !== 1'b0)
          fail($sformatf("core release: CTRL reads %08h", value));
      end
    end
    pclk_period_ns = saved_period;
    if (refused == 0 || served == 0)
      fail($sformatf("core release: %0d accesses refused and %0d served around the fourth clk edge", refused, served));
    else
      note($sformatf("core release: last refused access set up %0.2f ns and first served one %0.2f ns after the fourth clk edge",
                     last_refused - fourth_edge, first_served - fourth_edge));
  endtask

  // APB release
  // An access offered from the first pclk cycle after presetn rises. ready_edge counts the pclk edges after the
  // rise up to the one that raises apb_pready.
  task automatic access_after_presetn(input bit write, input bit [11:0] address, input bit [31:0] data,
                                      output bit [31:0] read_data, output bit error, output int ready_edge);
    int edges = 0;
    ready_edge = 0;
    fork
      apb_transfer(write, address, data, read_data, error, 1'b1);
      while (ready_edge == 0 && edges < APB_TIMEOUT) begin
        @(negedge pclk);
        edges++;
        if (apb_pready === 1'b1)
          ready_edge = edges;
      end
    join
  endtask

  // The APB side leaves reset on the fourth pclk edge after presetn rises and acts from the fifth. With the
  // core held in reset, an access offered from the first cycle ends on exactly that edge with pslverr.
  task automatic check_apb_release();
    bit [31:0] value;
    bit error;
    int ready_edge;

    @(posedge clk);
    #0.3 rst_n = 1'b0;
    forget_reads();
    @(negedge pclk);
    presetn = 1'b0;
    repeat (2)
      @(negedge pclk);
    presetn = 1'b1;
    access_after_presetn(1'b0, STATUS, 32'd0, value, error, ready_edge);
    if (!error || ready_edge != 5)
      fail($sformatf("APB release: access from the first cycle after presetn ended on pclk edge %0d with pslverr %b, expected edge 5 with pslverr",
                     ready_edge, error));
    release_core_reset();
  endtask

  // The first access after a reset may still be refused, but it is never half done
  task automatic first_write_after_reset(bit [11:0] address, bit [31:0] data, bit [31:0] mask);
    bit [31:0] unused;
    bit [31:0] value;
    bit error;
    int tries = 0;

    apb_transfer(1'b1, address, data, unused, error, 1'b1);
    note($sformatf("write to 0x%03h in the first APB cycle after reset: pslverr %b", address, error));
    read_register(address, value);
    if (error && (value & mask) == (data & mask))
      fail($sformatf("write to 0x%03h refused with pslverr but took effect", address));
    if (!error && (value & mask) != (data & mask))
      fail($sformatf("write to 0x%03h accepted but reads %08h", address, value));
    while ((value & mask) != (data & mask) && tries < 8) begin
      write_register(address, data, "retry after reset");
      read_register(address, value);
      tries++;
    end
  endtask

  task automatic first_read_after_reset(bit [11:0] address, bit [31:0] expected, bit [31:0] mask);
    bit [31:0] value;
    bit error;
    apb_transfer(1'b0, address, 32'd0, value, error, 1'b1);
    note($sformatf("read of 0x%03h in the first APB cycle after reset: pslverr %b", address, error));
    if (!error && (value & mask) != (expected & mask))
      fail($sformatf("read of 0x%03h in the first cycle after reset gives %08h, expected %08h", address, value, expected));
  endtask

  task automatic test_core_reset();
    bit [31:0] value;

    watchdog_cycles = 200000;
    start_with_targets(4, 180);
    ready_percent = 85;
    ready_stretch = 3;
    repeat (50)
      submit(mixed_read(85, rng.chance(70) ? 150 : rng.pick(10, 100)));
    wait_accepted(12);

    // A replayed last access would bring this value back after the reset
    write_register(TABLE_DATA_LO, 32'h5a5a_0f0f, "data before reset");
    assert_core_reset_in_traffic(1'b0);

    // The first beat of the next read stays offered through the release
    random_positions();
    release_core_reset();
    first_write_after_reset(POSITION, model.position_register(), POSITION_MASK);
    wait_cycles(40);
    expect_register(CTRL, 32'd0, 32'h1, "CTRL after core reset");
    expect_register(TABLE_DATA_LO, 32'd0, 32'hffff_ffff, "TABLE_DATA_LO after core reset");
    expect_register(TABLE_DATA_HI, 32'd0, 32'hffff_ffff, "TABLE_DATA_HI after core reset");
    expect_register(STATUS, 32'h0000_0001, 32'h0000_3f03, "STATUS after core reset");
    if (pending.size() != 0)
      fail("core reset: a beat was accepted while stopped");

    // Tables keep their contents, so the old targets still hit. The next read's first beat has been offered
    // through the reset and is taken in the first cycle s_axis_tready rises.
    ready_percent = 90;
    expect_first_beat = 1'b1;
    set_run(1'b1);
    wait_results();

    // Second reset with a result beat pending, where a replayed run write would show in CTRL
    repeat (40)
      submit(mixed_read(85, 150));
    wait_accepted(reads_submitted - 30);
    write_register(CTRL, 32'd1, "run before reset");
    assert_core_reset_in_traffic(1'b1);
    release_core_reset();
    first_read_after_reset(POSITION, POSITION_RESET, POSITION_MASK);
    wait_cycles(40);
    expect_register(CTRL, 32'd0, 32'h1, "CTRL after second core reset");
    expect_register(POSITION, POSITION_RESET, POSITION_MASK, "POSITION after second core reset");
    random_positions();
    set_positions();
    expect_first_beat = 1'b1;
    set_run(1'b1);
    wait_results();

    status(value);
    if (value[13:8] != 0)
      fail($sformatf("tags in use after traffic: STATUS %08h", value));

    check_core_release();
    wait_cycles(40);
    random_positions();
    set_positions();
    set_run(1'b1);

    test_resets_in_stream();
    test_short_core_resets();
  endtask

  // Core resets while sixteen lanes each stream a one-beat read of its own tag, each followed by a one-k-mer
  // read on every tag. A completion count that kept a value through the reset would hold its tag's next read
  // forever. The resets fall on the first or the second sixteen reads of a burst, so both halves of the tags
  // are caught with completions in flight.
  task automatic test_resets_in_stream();
    ready_forced = 1'b0;
    ready_percent = 100;
    valid_percent = 100;
    for (int round = 0; round < 10; round++) begin
      int first = first_beats_accepted;
      repeat (TAGS)
        submit(mixed_read(85, 32));
      wait_accepted(first + 16);
      wait_cycles(round % 2 == 0 ? 8 + rng.below(8) : 26 + rng.below(8));
      @(posedge clk);
      #0.3 rst_n = 1'b0;
      forget_reads();
      send_queue.delete();
      wait_cycles(3);
      release_core_reset();
      repeat (4)
        @(posedge pclk);
      set_run(1'b1);
      repeat (TAGS + 2)
        submit(mixed_read(85, 16));
      wait_results(3000);
    end
  endtask

  // Short core resets
  task automatic test_short_core_resets();
    // A pulse between two clock edges still resets the core, because the pin clears the synchronizer's three
    // stages, which then hold the reset for three edges
    write_register(TABLE_DATA_LO, 32'h1357_2468, "data before a short reset");
    expect_register(CTRL, 32'd1, 32'h1, "CTRL before a short reset");
    @(posedge clk);
    #0.2 rst_n = 1'b0;
    forget_reads();
    #0.4 rst_n = 1'b1;
    repeat (4)
      @(posedge pclk);
    expect_register(CTRL, 32'd0, 32'h1, "CTRL after a reset pulse between clock edges");
    expect_register(TABLE_DATA_LO, 32'd0, 32'hffff_ffff, "TABLE_DATA_LO after a reset pulse between clock edges");

    // A 5 ns reset that ends 1 ns before a pclk edge and holds no pclk edge. The core is still in reset at
    // that edge, so the APB side must not yet take it as running.
    @(posedge pclk);
    #4 rst_n = 1'b0;
    #5 rst_n = 1'b1;
    @(posedge pclk);
    first_write_after_reset(TABLE_DATA_LO, 32'h2468_ace0, 32'hffff_ffff);

    // In test mode the reset pin acts on the core directly
    test_mode = 1'b1;
    @(posedge clk);
    #0.3 rst_n = 1'b0;
    forget_reads();
    wait_cycles(4);
    release_core_reset();
    repeat (3)
      @(posedge pclk);
    expect_register(TABLE_DATA_LO, 32'd0, 32'hffff_ffff, "TABLE_DATA_LO after a reset in test mode");
    random_positions();
    set_positions();
    set_run(1'b1);
    repeat (10)
      submit(mixed_read(85, rng.pick(16, 150)));
    wait_results();
    test_mode = 1'b0;
  endtask

  // APB reset alone, during an access and during stream traffic
  task automatic presetn_during_access(bit write, bit [11:0] address, bit [31:0] data);
    bit [31:0] unused;
    bit error;
    fork
      apb_transfer(write, address, data, unused, error);
      begin
        @(apb_setup_sampled);
        @(negedge pclk);
        presetn = 1'b0;
        #0.05;
        if (apb_pready !== 1'b0)
          fail("apb_pready high as presetn falls");
      end
    join
    if (!apb_aborted)
      note("APB access ended before presetn");
    repeat (3)
      @(posedge pclk);
    @(negedge pclk);
    presetn = 1'b1;
  endtask

  // An APB reset alone leaves the core running, so an access offered from the first pclk cycle after presetn
  // rises must be served, once the APB side acts on the fifth edge
  task automatic first_access_after_presetn(input bit write, input bit [11:0] address, input bit [31:0] data,
                                            output bit [31:0] read_data);
    bit error;
    int ready_edge;
    access_after_presetn(write, address, data, read_data, error, ready_edge);
    note($sformatf("%s of 0x%03h from the first pclk cycle after presetn ended on pclk edge %0d", write ? "write" : "read",
                   address, ready_edge));
    if (error || ready_edge < 5)
      fail($sformatf("%s of 0x%03h from the first pclk cycle after presetn ended on pclk edge %0d with pslverr %b",
                     write ? "write" : "read", address, ready_edge, error));
  endtask

  task automatic test_apb_reset();
    bit [31:0] value;
    bit [31:0] original;
    bit [31:0] interrupted;
    bit [31:0] unused;
    bit error;

    watchdog_cycles = 200000;
    start_with_targets(3, 160);
    set_run(1'b0);
    wait_idle();

    // Interrupted POSITION write, stopped engine
    original = model.position_register();
    random_positions();
    interrupted = model.position_register();
    presetn_during_access(1'b1, POSITION, interrupted);
    first_access_after_presetn(1'b0, POSITION, 32'd0, value);
    if ((value & POSITION_MASK) != (original & POSITION_MASK) && (value & POSITION_MASK) != (interrupted & POSITION_MASK))
      fail($sformatf("POSITION %08h after an interrupted write of %08h over %08h", value, interrupted, original));
    random_positions();
    set_positions();
    wait_cycles(100);
    expect_register(POSITION, model.position_register(), POSITION_MASK, "POSITION after presetn");
    expect_register(CTRL, 32'd0, 32'h1, "CTRL after presetn");

    // An invented write of zero to CTRL would stop the stream
    set_run(1'b1);
    ready_percent = 90;
    repeat (40)
      submit(mixed_read(85, 150));
    wait_accepted(8);
    beats_in_apb_reset = 0;
    results_in_apb_reset = 0;
    presetn_during_access(1'b0, STATUS, 32'd0);
    note($sformatf("APB reset in traffic: %0d read beats and %0d result beats moved while presetn was low",
                   beats_in_apb_reset, results_in_apb_reset));
    if (beats_in_apb_reset == 0 || results_in_apb_reset == 0)
      fail("an APB reset stopped a stream");
    first_access_after_presetn(1'b1, TABLE_DATA_LO, 32'h1234_5678, unused);
    expect_register(TABLE_DATA_LO, 32'h1234_5678, 32'hffff_ffff, "TABLE_DATA_LO after presetn");
    expect_register(CTRL, 32'd1, 32'h1, "CTRL after presetn in traffic");

    wait_accepted(20);
    presetn_during_access(1'b1, TABLE_DATA_HI, 32'hcafe_0001);
    wait_cycles(200);
    read_register(TABLE_DATA_HI, value);
    if (value != 32'hcafe_0001 && value != data_high_shadow)
      fail($sformatf("TABLE_DATA_HI %08h after an interrupted write", value));
    write_register(TABLE_DATA_HI, 32'h0bad_f00d, "data after presetn");
    wait_cycles(300);
    expect_register(TABLE_DATA_HI, 32'h0bad_f00d, 32'hffff_ffff, "TABLE_DATA_HI, no replay");
    expect_register(CTRL, 32'd1, 32'h1, "CTRL after second presetn");
    wait_results();

    // Core reset during an APB access ends it with pslverr
    repeat (20)
      submit(mixed_read(85, 150));
    wait_accepted(reads_submitted - 15);
    fork
      apb_transfer(1'b1, TABLE_DATA_LO, 32'h7777_0000, unused, error);
      begin
        @(apb_setup_sampled);
        #0.2 rst_n = 1'b0;
        forget_reads();
      end
    join
    if (!error)
      fail("core reset during an APB write: no pslverr");
    apb_transfer(1'b0, STATUS, 32'd0, unused, error);
    if (!error)
      fail("APB read during core reset: no pslverr");
    release_core_reset();
    first_read_after_reset(CTRL, 32'd0, 32'h1);
    wait_cycles(100);
    expect_register(TABLE_DATA_LO, 32'd0, 32'hffff_ffff, "TABLE_DATA_LO after core reset");
    random_positions();
    set_positions();
    set_run(1'b1);
    wait_results();

    check_apb_release();
    repeat (4)
      @(posedge pclk);
    random_positions();
    set_positions();
    set_run(1'b1);
    repeat (10)
      submit(mixed_read(85, 150));
    wait_results();
  endtask

  // Register access, table commands and refusals
  task automatic test_config();
    bit [31:0] value;
    bit [63:0] word;
    bit [63:0] written[int];
    int indexes[$];
    longint clear_start;
    longint clear_end;
    longint busy_start = 0;
    bit [11:0] unmapped[$] = '{12'h00c, 12'h01c, 12'h020, 12'h100, 12'hffc};

    watchdog_cycles = 300000;
    power_on_reset();

    // Reset values
    expect_register(CTRL, 32'd0, 32'h1, "CTRL reset");
    expect_register(STATUS, 32'h0000_0001, 32'h0000_3f03, "STATUS reset");
    expect_register(POSITION, POSITION_RESET, POSITION_MASK, "POSITION reset");
    expect_register(TABLE_DATA_LO, 32'd0, 32'hffff_ffff, "TABLE_DATA_LO reset");
    expect_register(TABLE_DATA_HI, 32'd0, 32'hffff_ffff, "TABLE_DATA_HI reset");
    expect_register(TABLE_CMD, 32'd0, 32'hffff_ffff, "TABLE_CMD reads 0");

    // Back-to-back accesses, with psel held high from one access into the next
    begin
      bit [31:0] unused;
      bit [31:0] low;
      bit [31:0] high;
      bit [31:0] position;
      bit error_low;
      bit error_high;
      bit error_position;
      apb_transfer(1'b1, TABLE_DATA_LO, 32'h0bad_cafe, unused, error_low);
      apb_transfer(1'b1, TABLE_DATA_HI, 32'hfeed_0001, unused, error_high, 1'b1);
      apb_transfer(1'b0, TABLE_DATA_LO, 32'd0, low, error_low, 1'b1);
      apb_transfer(1'b0, TABLE_DATA_HI, 32'd0, high, error_high, 1'b1);
      apb_transfer(1'b0, POSITION, 32'd0, position, error_position, 1'b1);
      if (error_low || error_high || error_position || low != 32'h0bad_cafe || high != 32'hfeed_0001
          || (position & POSITION_MASK) != POSITION_RESET)
        fail($sformatf("back-to-back accesses read %08h %08h %08h (pslverr %b%b%b)", low, high, position,
                       error_low, error_high, error_position));
      write_register(TABLE_DATA_LO, 32'd0, "data");
      write_register(TABLE_DATA_HI, 32'd0, "data");
    end

    // Clear and refusals while busy
    write_register(TABLE_CMD, table_command(OP_CLEAR, 0), "table clear");
    clear_start = apb_start_cycle;
    clear_end = apb_end_cycle;
    if (clear_end - clear_start > 200)
      fail($sformatf("clear access took %0d cycles instead of ending at once", clear_end - clear_start));
    status(value);
    if (!value[1])
      fail($sformatf("STATUS %08h right after a clear", value));
    refused_write(CTRL, 32'd1, "run while busy");
    refused_write(TABLE_CMD, table_command(OP_WRITE, 5), "table write while busy");
    expect_register(CTRL, 32'd0, 32'h1, "CTRL after refused run");

    // STATUS is sampled somewhere inside each access, which bounds the busy time from both sides
    do begin
      busy_start = apb_start_cycle;
      status(value);
    end while (value[1] && cycle < clear_end + 2000);
    if (value[1])
      fail("clear never finished");
    else if (apb_end_cycle < clear_start + 256)
      fail($sformatf("clear finished within %0d cycles", apb_end_cycle - clear_start));
    else if (busy_start > clear_end + 256 + 8)
      fail($sformatf("clear still busy %0d cycles after it was issued", busy_start - clear_end));

    write_register(TABLE_CMD, table_command(OP_CLEAR, 0), "table clear");
    refused_write(POSITION, 32'h0022_2201, "POSITION while busy");
    refused_write(TABLE_CMD, table_command(OP_READ, 7), "table read while busy");
    wait_not_busy();
    expect_register(POSITION, POSITION_RESET, POSITION_MASK, "POSITION after refused write");

    // Write and read back one word in every bank, sub-bank and macro
    for (int unit = 0; unit < 32; unit++) begin
      int index = unit * 256 + (unit == 0 ? 0 : (unit == 31 ? 255 : rng.below(256)));
      word = {rng.next()};
      written[index] = word;
      write_bucket(index, word);
      model.set_word(index, word);
      indexes.push_back(index);
    end
    model.changed.delete();
    foreach (indexes[i]) begin
      read_bucket(indexes[i], word);
      if (word != written[indexes[i]])
        fail($sformatf("bucket word %04h reads %016h, written %016h", indexes[i], word, written[indexes[i]]));
    end

    // Refused while running
    write_register(POSITION, 32'h0032_1004, "POSITION while stopped");
    set_run(1'b1);
    refused_write(POSITION, 32'h0011_1100, "POSITION while running");
    refused_write(TABLE_CMD, table_command(OP_WRITE, 3), "table write while running");
    write_register(TABLE_DATA_LO, 32'h0f0f_0f0f, "data while running");
    write_register(TABLE_DATA_HI, 32'hf0f0_f0f0, "data while running");
    refused_write(TABLE_CMD, table_command(OP_READ, indexes[3]), "table read while running");
    expect_register(TABLE_DATA_LO, 32'h0f0f_0f0f, 32'hffff_ffff, "data after refused table read");
    expect_register(TABLE_DATA_HI, 32'hf0f0_f0f0, 32'hffff_ffff, "data after refused table read");
    refused_write(TABLE_CMD, table_command(OP_CLEAR, 0), "clear while running");
    expect_register(POSITION, 32'h0032_1004, POSITION_MASK, "POSITION after refused writes");
    expect_register(STATUS, 32'h0000_0000, 32'h0000_3f03, "STATUS while running");

    // Refused while stopped with reads in flight
    model.p1 = 4'h4;
    model.p2 = '{4'h0, 4'h1, 4'h2, 4'h3};
    ready_forced = 1'b1;
    ready_forced_value = 1'b0;
    repeat (3)
      submit(random_read(40));
    wait_in_flight(3);
    while (current_read != null)
      @(posedge clk);
    set_run(1'b0);
    status(value);
    if (value[0] || value[13:8] != 3)
      fail($sformatf("STATUS %08h, stopped with 3 reads in flight", value));
    refused_write(POSITION, 32'h0011_1100, "POSITION while not idle");
    refused_write(TABLE_CMD, table_command(OP_WRITE, 3), "table write while not idle");
    refused_write(TABLE_CMD, table_command(OP_CLEAR, 0), "clear while not idle");
    submit(random_read(20));
    wait_cycles(200);
    if (first_beats_accepted != 3)
      fail("a read was accepted while stopped");
    ready_forced = 1'b0;
    ready_percent = 100;
    wait_in_flight(0);
    wait_idle();
    set_run(1'b1);
    wait_results();
    set_run(1'b0);
    wait_idle();

    // Malformed commands and positions
    refused_write(POSITION, 32'h0011_1101, "P2 equal to P1 in bank 0");
    refused_write(POSITION, 32'h0090_0009, "P2 equal to P1 in bank 3");
    refused_write(POSITION, 32'h00ff_ff0f, "every P2 equal to P1");
    refused_write(TABLE_CMD, table_command(2'd0, 9), "table op 0");
    expect_register(POSITION, 32'h0032_1004, POSITION_MASK, "POSITION after refused writes");
    read_bucket(indexes[9], word);
    if (word != written[indexes[9]])
      fail("bucket changed by a refused command");

    // Unmapped addresses
    foreach (unmapped[i]) begin
      bit error;
      apb_transfer(1'b0, unmapped[i], 32'd0, value, error);
      if (!error || value != 0)
        fail($sformatf("read of unmapped 0x%03h: pslverr %b data %08h", unmapped[i], error, value));
      refused_write(unmapped[i], 32'hffff_ffff, "unmapped write");
    end
    expect_register(CTRL, 32'd0, 32'h1, "CTRL after unmapped writes");
    expect_register(POSITION, 32'h0032_1004, POSITION_MASK, "POSITION after unmapped writes");
    expect_register(TABLE_DATA_LO, word[31:0], 32'hffff_ffff, "TABLE_DATA_LO after unmapped writes");

    // Clear empties every bucket
    clear_tables();
    foreach (indexes[i]) begin
      if (i % 4 == 0) begin
        read_bucket(indexes[i], word);
        if (word != 0)
          fail($sformatf("bucket word %04h reads %016h after a clear", indexes[i], word));
      end
    end

    // The engine uses what was loaded
    model.p1 = 4'h4;
    model.p2 = '{4'h0, 4'h1, 4'h2, 4'h3};
    make_targets(2, 60);
    load_tables();
    set_run(1'b1);
    repeat (12)
      submit(target_read(rng.pick(16, 60)));
    wait_results();

    test_positions();
    test_ways();
  endtask

  // The k-mer of a bank and sub-bank whose other 14 bases are the key, lowest position first
  function automatic bit [31:0] kmer_of(int bank, int subbank, bit [27:0] key);
    bit [31:0] kmer;
    int kept = 0;
    for (int i = 0; i < 16; i++) begin
      if (i == int'(model.p1)) begin
        kmer[2*i +: 2] = 2'(bank);
      end else if (i == int'(model.p2[bank])) begin
        kmer[2*i +: 2] = 2'(subbank);
      end else begin
        kmer[2*i +: 2] = key[2*kept +: 2];
        kept++;
      end
    end
    return kmer;
  endfunction

  function automatic bit [27:0] key_of(bit [7:0] bucket, bit [19:0] remainder);
    bit [7:0] hash = remainder[7:0] ^ remainder[15:8] ^ {remainder[19:16], remainder[19:16]};
    return {remainder, bucket ^ hash};
  endfunction

  function automatic read_item kmer_read(bit [31:0] kmer);
    read_item item = new();
    for (int i = 0; i < 16; i++)
      item.bases.push_back(kmer[2*i +: 2]);
    return item;
  endfunction

  // Buckets that ordinary loads seldom make. In each sub-bank one bucket has all four ways full, and is also
  // looked up with a fifth remainder that it does not hold. Another has ways 0 to 2 empty and a remainder of
  // zero in way 3, which an empty way must not match.
  task automatic test_ways();
    read_item reads[$];

    set_run(1'b0);
    wait_idle();
    clear_tables();
    random_positions();
    set_positions();
    for (int unit = 0; unit < 16; unit++) begin
      int bank = unit / 4;
      int subbank = unit % 4;
      bit [7:0] full = 8'(rng.below(256));
      bit [7:0] sparse = full + 8'd1;
      bit [19:0] remainders[5];
      bit [31:0] ways[4];

      foreach (remainders[w]) begin
        remainders[w] = 20'(rng.next());
        for (int v = 0; v < w; v++)
          if (remainders[v] == remainders[w] || remainders[w] == 0)
            remainders[w] = remainders[w] + 20'(w + 1);
      end
      foreach (ways[w])
        ways[w] = {8'd0, 4'(1 + (unit + 3 * w) % 15), remainders[w]};
      model.set_word(engine_model::word_index(2'(bank), 2'(subbank), 1'b0, full), {ways[1], ways[0]});
      model.set_word(engine_model::word_index(2'(bank), 2'(subbank), 1'b1, full), {ways[3], ways[2]});
      model.set_word(engine_model::word_index(2'(bank), 2'(subbank), 1'b1, sparse), {8'd0, 4'(1 + unit % 15), 20'd0, 32'd0});

      foreach (remainders[w])
        reads.push_back(kmer_read(kmer_of(bank, subbank, key_of(full, remainders[w]))));
      reads.push_back(kmer_read(kmer_of(bank, subbank, key_of(sparse, 20'd0))));
    end
    load_tables();

    set_run(1'b1);
    foreach (reads[i])
      submit(reads[i]);
    wait_results();
  endtask

  // P1 takes every position, and bank b's P2 sits 4b+1 positions above it, so every base is the low and the
  // high removed base of every bank once. Each round sends one hit to every sub-bank.
  task automatic test_positions();
    read_item probes[16][16];
    bit [3:0] positions[16][4];

    set_run(1'b0);
    wait_idle();
    clear_tables();
    for (int round = 0; round < 16; round++) begin
      model.p1 = 4'(round);
      foreach (model.p2[b]) begin
        model.p2[b] = 4'(round + 4 * b + 1);
        positions[round][b] = model.p2[b];
      end
      foreach (probes[round][unit]) begin
        probes[round][unit] = unit_read(unit / 4, unit % 4);
        void'(model.insert(probes[round][unit].kmer(0), 1 + (round + unit) % 15));
      end
    end
    load_tables();

    for (int round = 0; round < 16; round++) begin
      model.p1 = 4'(round);
      model.p2 = positions[round];
      set_positions();
      set_run(1'b1);
      foreach (probes[round][unit])
        submit(probes[round][unit]);
      wait_results();
      set_run(1'b0);
      wait_idle();
    end
  endtask

  // A 16-base read whose only k-mer goes to the given bank and sub-bank
  function automatic read_item unit_read(int bank, int subbank);
    read_item item = random_read(16);
    item.bases[model.p1] = base_t'(bank);
    item.bases[model.p2[bank]] = base_t'(subbank);
    return item;
  endfunction

  // Single k-mers on an idle engine, where every lane, router and sub-bank gives the same time to the result
  task automatic test_latency();
    read_item probes[16];
    read_item item;
    read_item burst[3];
    int reference[2] = '{-1, -1};
    int worst = 0;
    int best = 1 << 30;
    int latency;

    watchdog_cycles = 100000;
    power_on_reset();
    clear_tables();
    random_positions();
    set_positions();
    foreach (probes[unit]) begin
      probes[unit] = unit_read(unit / 4, unit % 4);
      void'(model.insert(probes[unit].kmer(0), 1 + rng.below(15)));
    end
    for (int base = 0; base < 4; base++)
      void'(model.insert(uniform_read(16, base_t'(base)).kmer(0), 12 + base));
    load_tables();
    set_run(1'b1);
    ready_forced = 1'b1;
    ready_forced_value = 1'b1;

    // Read n takes lane n % 16, so the first 256 pair every lane with every sub-bank. The random gap moves
    // the routers' priority diagonals, which rotate while idle.
    for (int n = 0; n < 544; n++) begin
      bit hit;
      int total;
      submit(n < 512 ? probes[(n / 16) % 16] : random_read(16));
      item = last_submitted;
      wait_results();
      latency = int'(item.result_cycle - item.accepted_cycle);
      worst = latency > worst ? latency : worst;
      best = latency < best ? latency : best;
      hit = item.expected[255:16] != 0;
      total = int'(item.result_end_cycle - item.accepted_cycle);
      if (reference[hit] < 0)
        reference[hit] = total;
      else if (total != reference[hit])
        fail($sformatf("read %0d (hit %b): %0d cycles from intake to the last result beat, earlier ones took %0d",
                       n, hit, total, reference[hit]));
      wait_cycles(6 + rng.below(4));
    end
    note($sformatf("intake to first result beat: %0d to %0d cycles", best, worst));
    $display("FIGURE latency_to_result_cycles %0d", worst);

    // Back-to-back one-beat reads take separate lanes, and these meet no contention, so their results follow
    // each other at the port's rate
    for (int group = 0; group < 16; group++) begin
      for (int i = 0; i < 3; i++) begin
        submit(uniform_read(32, base_t'((group + i) % 4)));
        burst[i] = last_submitted;
      end
      wait_results();
      for (int i = 1; i < 3; i++)
        if (burst[i].result_end_cycle - burst[i-1].result_end_cycle > 6)
          fail($sformatf("read %0d ended %0d cycles after read %0d, which was taken one cycle before it",
                         burst[i].number, burst[i].result_end_cycle - burst[i-1].result_end_cycle, burst[i-1].number));
      wait_cycles(10);
    end

    // The short-read test runs here because the bench already has the twelve runs that sign-off allows
    test_short_reads();
  endtask

  // Sends the reads back to back and returns the mean spacing of their last result beats, leaving out the
  // first 40 while the tags fill. With a limit, any read that ends more than limit cycles after the one before
  // it fails.
  task automatic result_spacing(input string what, input read_item reads[$], input int limit, output real spacing);
    localparam int SETTLE = 40;
    read_item sent[$];
    int late = 0;
    int widest = 0;

    foreach (reads[i]) begin
      submit(reads[i]);
      sent.push_back(last_submitted);
    end
    wait_results();

    for (int i = SETTLE + 1; i < sent.size(); i++) begin
      int gap = int'(sent[i].result_end_cycle - sent[i-1].result_end_cycle);
      widest = gap > widest ? gap : widest;
      if (limit > 0 && gap > limit)
        late++;
    end
    spacing = real'(sent[sent.size()-1].result_end_cycle - sent[SETTLE].result_end_cycle)
            / real'(sent.size() - 1 - SETTLE);
    note($sformatf("%s: one read every %0.2f cycles over reads %0d to %0d, widest gap %0d", what, spacing, SETTLE,
                   sent.size() - 1, widest));
    if (late != 0)
      fail($sformatf("%s: one read every %0.2f cycles, %0d of %0d reads ended over %0d cycles after the previous",
                     what, spacing, late, sent.size() - 1 - SETTLE, limit));
  endtask

  // One-beat reads at the result port's rate
  // Each read leaves four result beats, so with m_axis_tready held high, reads whose k-mers all miss, or that
  // have none, must end exactly one every 4 cycles once the tags are in use. A read whose k-mer hits also waits
  // for a counter read in its drain, so its rate is only measured.
  task automatic test_short_reads();
    localparam int READS = 300;
    read_item reads[$];
    read_item item;
    real spacing;

    power_on_reset();
    forget_reads();
    clear_tables();
    random_positions();
    set_positions();
    set_run(1'b1);
    ready_forced = 1'b1;
    ready_forced_value = 1'b1;
    valid_percent = 100;

    // Empty table
    repeat (READS)
      reads.push_back(random_read(16));
    result_spacing("16-base reads on an empty table", reads, 4, spacing);
    reads.delete();
    repeat (READS)
      reads.push_back(random_read(rng.pick(1, 15)));
    result_spacing("reads of 1 to 15 bases", reads, 4, spacing);

    // Loaded table
    set_run(1'b0);
    wait_idle();
    make_targets(4, 100);
    load_tables();
    set_run(1'b1);
    reads.delete();
    repeat (READS) begin
      do
        item = random_read(16);
      while (model.lookup(item.kmer(0)) != 0);
      reads.push_back(item);
    end
    result_spacing("16-base reads that miss a loaded table", reads, 4, spacing);
    reads.delete();
    repeat (READS) begin
      do
        item = target_read(16);
      while (model.lookup(item.kmer(0)) == 0);
      reads.push_back(item);
    end
    result_spacing("16-base reads that hit", reads, 0, spacing);
    $display("FIGURE short_read_hit_cycles %0.2f", spacing);
  endtask

  // A read alternating two bases
  function automatic read_item periodic_read(int length, base_t first, base_t second);
    read_item item = new();
    for (int i = 0; i < length; i++)
      item.bases.push_back(i % 2 == 0 ? first : second);
    return item;
  endfunction

  // Low-complexity reads, whose k-mers all go to one or two sub-banks
  task automatic test_hotspot();
    read_item burst[$];
    read_item probe;
    read_item probes[16];
    read_item pairs[16][3];

    watchdog_cycles = 200000;
    power_on_reset();
    clear_tables();

    // With P1 even and every P2 odd, bases b and s in turn send k-mers to sub-bank s of bank b and to
    // sub-bank b of bank s
    model.p1 = 4'(2 * rng.below(8));
    foreach (model.p2[b])
      model.p2[b] = 4'(2 * rng.below(8) + 1);
    set_positions();
    for (int bank = 0; bank < 4; bank++)
      for (int subbank = 0; subbank < 4; subbank++)
        void'(model.insert(periodic_read(16, base_t'(bank), base_t'(subbank)).kmer(0), 1 + rng.below(15)));
    // Pair k of a sub-bank s puts a hit of word 3 - k in sub-bank s + k, so each sub-bank gets one in words 0
    // to 2 across the three others
    foreach (probes[unit]) begin
      probes[unit] = unit_read(unit / 4, unit % 4);
      void'(model.insert(probes[unit].kmer(0), 1 + rng.below(3)));
      for (int k = 1; k < 4; k++) begin
        read_item side = unit_read(unit / 4, (unit + k) % 4);
        void'(model.insert(side.kmer(0), 4 * (3 - k) + 1 + rng.below(3)));
        pairs[unit][k-1] = new();
        pairs[unit][k-1].bases = {probes[unit].bases, side.bases};
      end
    end
    make_targets(2, 120);
    load_tables();
    set_run(1'b1);
    ready_forced = 1'b1;
    ready_forced_value = 1'b1;

    // Bursts of reads alternating A with base s, and all-A reads for s = 0, in every lane. Sub-bank s of bank 0
    // takes a k-mer a cycle, and each stage-one credit to bank 0 returns every fourth cycle. The active units
    // of the sixteen lanes hold 512 bases, here two reads, which share the hot sub-banks fairly. Each pair is
    // therefore done once the bases up to it have been counted at one k-mer a cycle in each hot sub-bank, two
    // for s > 0, while a starved lane would hold its read back until the whole burst is done.
    for (int subbank = 0; subbank < 4; subbank++) begin
      longint bases = 0;
      longint start = cycle;
      burst.delete();
      repeat (8) begin
        submit(periodic_read(256, 2'd0, base_t'(subbank)));
        burst.push_back(last_submitted);
      end
      wait_results();
      foreach (burst[i]) begin
        longint limit = 512 * (i / 2 + 1) / (subbank == 0 ? 1 : 2) + 128;
        bases += burst[i].length();
        if (burst[i].result_end_cycle - start > limit)
          fail($sformatf("hot-spot read %0d ended %0d cycles after its burst began, %0d bases ahead of it",
                         burst[i].number, burst[i].result_end_cycle - start, bases));
      end
    end

    // A drain waits at most four cycles for a read cycle in a sub-bank that a later read hits every cycle, and
    // then four edges more for the bubble, so the probe ends within a few cycles of its idle time. The pair
    // reads behind it also hit another sub-bank of the bank, which queues a counted beat there ahead of zero
    // beats while the bank join waits for the hot sub-bank.
    for (int unit = 0; unit < 16; unit++) begin
      int bank = unit / 4;
      int subbank = unit % 4;
      longint idle;
      submit(probes[unit]);
      probe = last_submitted;
      wait_results();
      idle = probe.result_end_cycle - probe.accepted_cycle;
      submit(probes[unit]);
      probe = last_submitted;
      foreach (pairs[unit][k])
        submit(pairs[unit][k]);
      submit(periodic_read(bank == subbank ? 300 : 500, base_t'(bank), base_t'(subbank)));
      wait_results();
      if (probe.result_end_cycle - probe.accepted_cycle > idle + 12)
        fail($sformatf("read %0d to bank %0d sub-bank %0d took %0d cycles to its result under a hot sub-bank, %0d when idle",
                       probe.number, bank, subbank, probe.result_end_cycle - probe.accepted_cycle, idle));
    end

    // A short read to another bank ends before a long hot-spot read taken ahead of it, and waits for it
    for (int bank = 1; bank < 4; bank++) begin
      submit(uniform_read(150, 2'd0));
      submit(periodic_read(16, base_t'(bank), rng.base()));
      submit(target_read(16));
      wait_results();
    end

    // Mixed traffic around the hot sub-bank
    ready_forced = 1'b0;
    ready_percent = 80;
    repeat (60)
      submit(rng.chance(30) ? uniform_read(rng.pick(16, 200), rng.base()) : mixed_read(80, rng.pick(16, 150)));
    wait_results();
  endtask

  // Drain reads and stage-two bubbles
  // With P1 = 0 and every P2 = 15, bank b's base 0 and base 15 pick the bank and the sub-bank, so b^15 s^n sends
  // its first n k-mers (n up to 15) to sub-bank s of bank b, one a cycle from one lane.
  function automatic read_item split_read(int bank, int subbank, int count);
    read_item item = new();
    repeat (15)
      item.bases.push_back(base_t'(bank));
    repeat (count)
      item.bases.push_back(base_t'(subbank));
    return item;
  endfunction

  // A k-mer for the same sub-bank whose key holds neither base, so it is in no table
  function automatic read_item stranger_read(int bank, int subbank);
    read_item item = new();
    base_t other = 2'd0;
    while (other == base_t'(bank) || other == base_t'(subbank))
      other++;
    item.bases.push_back(base_t'(bank));
    repeat (14)
      item.bases.push_back(other);
    item.bases.push_back(base_t'(subbank));
    return item;
  endfunction

  function automatic void insert_split(int bank, int subbank, bit every_kmer);
    read_item item = split_read(bank, subbank, 15);
    for (int index = 0; index < 15; index++)
      if (every_kmer || index % 4 != 3)
        void'(model.insert(item.kmer(index), 4 + index % 12));
  endfunction

  function automatic void split_positions();
    model.p1 = 4'd0;
    foreach (model.p2[b])
      model.p2[b] = 4'd15;
  endfunction

  // A probe read of one k-mer, then the 15 k-mers of b^15 s^15 taken a given number of edges later. Every fourth
  // k-mer of the stream misses, so the probe's drain read always finds a free read cycle within three cycles and
  // forces no bubble. The stream then takes exactly as long as behind a probe that touched no word.
  task automatic drain_wait_case(int bank, int subbank, int offset, bit touched, output longint duration);
    read_item probe = touched ? split_read(bank, subbank, 1) : stranger_read(bank, subbank);
    read_item stream = split_read(bank, subbank, 15);
    longint start = cycle + 6;

    probe.offer_cycle = start;
    stream.offer_cycle = start + offset;
    submit(probe);
    probe = last_submitted;
    submit(stream);
    stream = last_submitted;
    wait_results();
    if (probe.accepted_cycle != start || stream.accepted_cycle != start + offset)
      fail($sformatf("drain timing: reads offered at edges %0d and %0d were taken at %0d and %0d", start,
                     start + offset, probe.accepted_cycle, stream.accepted_cycle));
    duration = stream.result_end_cycle - stream.accepted_cycle;
  endtask

  // Rotation of one scenario by turn: a one-k-mer read and a stream of 10 k-mers on router input turn, then a
  // stream of 15 on input turn + 1, all for sub-bank turn + 1 of bank 0, whose counter port they keep busy. The
  // one-k-mer read drains while both streams wait for the sub-bank, so its read waits four cycles and forces a
  // bubble in the turn of one input, which the allocator serves next. The allocator treats every input and
  // output alike, so every rotation takes the same cycles, and the shorter stream's result shows any change in
  // the order. A core reset first gives every router the same priority diagonal on the same edge, and one-k-mer
  // reads for bank 1 move the intake to lane 4 * turn + 2.
  task automatic rotated_case(int turn, output longint timing[$]);
    read_item items[$];
    longint start;

    @(posedge clk);
    #0.3 rst_n = 1'b0;
    forget_reads();
    wait_cycles(6);
    release_core_reset();
    repeat (4)
      @(posedge pclk);
    split_positions();
    set_positions();
    set_run(1'b1);

    repeat (4 * turn + 2) begin
      read_item filler = random_read(16);
      filler.bases[0] = 2'd1;
      submit(filler);
    end
    wait_results();

    start = cycle + 8;
    start += (4 - (start - release_edge) % 4) % 4;
    items.push_back(split_read(0, 1 + turn, 1));
    items.push_back(split_read(0, 1 + turn, 10));
    items.push_back(split_read(0, 1 + turn, 15));
    foreach (items[i]) begin
      items[i].offer_cycle = start + i;
      submit(items[i]);
      items[i] = last_submitted;
    end
    wait_results();

    timing.delete();
    foreach (items[i]) begin
      if (items[i].accepted_cycle != start + i)
        fail($sformatf("rotation %0d: read %0d offered at edge %0d was taken at %0d", turn, i, start + i,
                       items[i].accepted_cycle));
      timing.push_back(items[i].result_cycle - start);
      timing.push_back(items[i].result_end_cycle - start);
    end
  endtask

  task automatic test_drain_timing();
    longint reference[$];
    longint timing[$];

    watchdog_cycles = 200000;
    power_on_reset();
    clear_tables();
    split_positions();
    set_positions();
    for (int unit = 0; unit < 16; unit++)
      if (unit / 4 != unit % 4)
        insert_split(unit / 4, unit % 4, 1'b0);
    load_tables();
    set_run(1'b1);
    ready_forced = 1'b1;
    ready_forced_value = 1'b1;

    // Every sub-bank whose two codes differ, every phase of the drain read against the stream
    for (int unit = 0; unit < 16; unit++) begin
      if (unit / 4 == unit % 4)
        continue;
      for (int offset = 1; offset <= 8; offset++) begin
        longint with_read;
        longint without_read;
        drain_wait_case(unit / 4, unit % 4, offset, 1'b1, with_read);
        drain_wait_case(unit / 4, unit % 4, offset, 1'b0, without_read);
        if (with_read != without_read)
          fail($sformatf("bank %0d sub-bank %0d, stream %0d edges after the probe: %0d cycles to its result behind a drain read, %0d behind none",
                         unit / 4, unit % 4, offset, with_read, without_read));
      end
    end

    // Rotations 1 and 2 put the longer and the shorter stream on input 2
    set_run(1'b0);
    wait_idle();
    for (int subbank = 1; subbank < 4; subbank++)
      insert_split(0, subbank, 1'b1);
    load_tables();
    for (int turn = 0; turn < 3; turn++) begin
      rotated_case(turn, timing);
      note($sformatf("rotation %0d: results begin and end %0d %0d, %0d %0d, %0d %0d cycles after the first read",
                     turn, timing[0], timing[1], timing[2], timing[3], timing[4], timing[5]));
      if (turn == 0) begin
        reference = timing;
      end else begin
        foreach (timing[i])
          if (timing[i] != reference[i])
            fail($sformatf("rotation %0d: read %0d %s %0d cycles after the first read, %0d in rotation 0", turn,
                           i / 2, i % 2 == 0 ? "result begins" : "result ends", timing[i], reference[i]));
      end
    end
  endtask

  // Mixed random traffic with reconfiguration between phases
  task automatic test_random();
    watchdog_cycles = 300000;
    start_with_targets(3, 140);

    for (int phase = 0; phase < 3; phase++) begin
      valid_percent = rng.pick(50, 100);
      ready_percent = rng.pick(40, 100);
      ready_stretch = rng.pick(1, 40);
      repeat (70) begin
        int kind = rng.below(10);
        if (kind < 3)
          submit(mixed_read(70, rng.pick(1, 48)));
        else if (kind < 8)
          submit(mixed_read(85, rng.pick(49, 140)));
        else
          submit(random_read(rng.pick(141, 500)));
      end

      // Stop in mid-traffic
      wait_accepted(reads_submitted - 40);
      set_run(1'b0);
      wait_cycles(rng.pick(50, 500));
      set_run(1'b1);
      wait_results();

      set_run(1'b0);
      wait_idle();
      random_positions();
      set_positions();
      if (phase == 1) begin
        clear_tables();
        make_targets(3, 140);
      end else begin
        repeat (20) begin
          read_item extra = random_read(16);
          void'(model.insert(extra.kmer(0), rng.pick(1, 15)));
        end
      end
      load_tables();
      set_run(1'b1);
    end

    repeat (30)
      submit(mixed_read(80, rng.pick(1, 140)));
    wait_results();
  endtask

  // Run
  initial begin
    $timeformat(-9, 3, " ns", 12);
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    rng = new(longint'(seed));
    traffic = new(longint'(seed) + 1000);
    model = new();

    case (test_name)
      "workload": test_workload();
      "lengths": test_lengths();
      "hazards": test_hazards();
      "reuse": test_reuse();
      "backpressure": test_backpressure();
      "core_reset": test_core_reset();
      "apb_reset": test_apb_reset();
      "config": test_config();
      "short_reads": test_short_reads();
      "latency": test_latency();
      "random": test_random();
      "hotspot": test_hotspot();
      "drain_timing": test_drain_timing();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    wait_cycles(20);
    if (pending.size() != 0 || m_axis_tvalid === 1'b1)
      fail("result beats left over at the end of the run");
    note($sformatf("%0d reads, %0d results, %0d k-mers", reads_submitted, reads_completed, kmers_accepted));
    finish_run();
  end

endmodule

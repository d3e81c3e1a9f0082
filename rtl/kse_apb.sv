// APB slave, pclk side of the configuration crossing
//
// An access is held in address, data and direction registers while a request level goes to the core, which answers
// with an acknowledge level and a held response. The access ends when the synchronized acknowledge rises, and the
// request then falls. A new request waits for the acknowledge to fall. While the core is in reset, or when it enters
// reset during an access that the core has not yet answered, the access ends with pslverr.
module kse_apb (
  input  logic pclk,
  input  logic apb_rst_n,
  input  logic apb_pin_rst_n,
  input  logic core_pin_rst_n,

  // APB
  input  logic apb_psel,
  input  logic apb_penable,
  input  logic apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic apb_pready,
  output logic apb_pslverr,

  // Crossing
  output logic request,
  output logic [11:0] request_addr,
  output logic [31:0] request_wdata,
  output logic request_write,
  input  logic acknowledge,
  input  logic [31:0] response_rdata,
  input  logic response_error,
  input  logic core_rst_n
);

  logic acknowledge_seen;
  logic core_state;
  logic core_running;
  logic ready;
  logic access;
  logic waiting;

  // Synchronizers
  // Each chain is set or cleared by a reset pin, at any moment of a pclk cycle, and the flops that read it are
  // not reset at that moment. The APB reset pin sets the acknowledge chain, which can then only stop an access
  // from starting or end one that the pin holds without apb_pready. The core state chain is cleared by the core's
  // reset pin, so a core reset reaches the APB side without waiting for the core clock to move it through the
  // reset flop. Only core_running reads that chain: one further pclk stage that the pin does not clear, from
  // which every flop that decides the end of an access takes one clean level of the core's state.
  kse_sync #(
    .RESET_VALUE (1'b1)
  ) u_acknowledge_sync (
    .clk (pclk),
    .rst_n (apb_pin_rst_n),
    .d (acknowledge),
    .q (acknowledge_seen)
  );

  kse_sync u_core_state_sync (
    .clk (pclk),
    .rst_n (core_pin_rst_n),
    .d (core_rst_n),
    .q (core_state)
  );

  // No reset: it follows core_state on every edge, and no flop reads it while the APB side is in reset.
  always_ff @(posedge pclk) begin
    core_running <= core_state;
  end

  // Access phases
  // The ready flop is qualified by the APB reset pin, so no access completes at the first edge of an APB reset,
  // before the synchronized reset has cleared the flop.
  assign access = apb_psel & ~ready;
  assign apb_pready = ready & apb_pin_rst_n;

  always_ff @(posedge pclk) begin
    if (!apb_rst_n) begin
      waiting <= 1'b0;
      request <= 1'b0;
      ready <= 1'b0;
      apb_pslverr <= 1'b0;
    end else begin
      ready <= 1'b0;
      apb_pslverr <= 1'b0;
      if (!waiting) begin
        if (access && !core_running) begin
          ready <= 1'b1;
          apb_pslverr <= 1'b1;
        end else if (access && !acknowledge_seen) begin
          waiting <= 1'b1;
          request <= 1'b1;
        end
      end else if (!core_running) begin
        waiting <= 1'b0;
        request <= 1'b0;
        ready <= 1'b1;
        apb_pslverr <= 1'b1;
      end else if (acknowledge_seen) begin
        waiting <= 1'b0;
        request <= 1'b0;
        ready <= 1'b1;
        apb_pslverr <= response_error;
      end
    end
  end

  // Held request
  // These registers have no reset, because the core may still act on a request that it saw before an APB
  // reset dropped it. They load in every setup cycle until the request rises and then hold, so no reset pin
  // reaches their enable and the request never rises with some bits of an access loaded and others not.
  always_ff @(posedge pclk) begin
    if (!waiting && access) begin
      request_addr <= apb_paddr;
      request_wdata <= apb_pwdata;
      request_write <= apb_pwrite;
    end
  end

  // Read data
  always_ff @(posedge pclk) begin
    if (apb_rst_n && waiting && core_running && acknowledge_seen)
      apb_prdata <= response_rdata;
    else
      apb_prdata <= '0;
  end

  // Checks
  assert property (@(posedge pclk) disable iff (apb_rst_n !== 1'b1) apb_pready |-> apb_psel && apb_penable);

endmodule

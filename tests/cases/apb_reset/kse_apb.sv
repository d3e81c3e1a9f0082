// Bad case of check-apb-reset: the APB side reads the synchronizers that the reset pins clear without a further pclk stage
// APB slave, pclk side of the configuration crossing
//
// An access is held in address, data and direction registers while a request level goes to the core, which answers
// with an acknowledge level and a held response. The access ends when the synchronized acknowledge rises, and the
// request then falls. A new request waits for the acknowledge to fall. While the core is in reset, or when it enters
// reset during an access, the access ends at once with pslverr.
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
  logic core_running;
  logic ready;
  logic access;
  logic waiting;

  // Synchronizers
  // The core state chain is cleared by the core's reset pin, so a core reset shows here at once and not only
  // after the core clock has moved it through the reset flop.
  kse_sync u_acknowledge_sync (
    .clk (pclk),
    .rst_n (apb_pin_rst_n),
    .d (acknowledge),
    .q (acknowledge_seen)
  );

  kse_sync u_core_state_sync (
    .clk (pclk),
    .rst_n (core_pin_rst_n),
    .d (core_rst_n),
    .q (core_running)
  );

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
  // reset dropped it.
  always_ff @(posedge pclk) begin
    if (!waiting && access && core_running && !acknowledge_seen) begin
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

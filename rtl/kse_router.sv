// 4x4 router of the k-mer butterfly
//
// Each input buffers BUFFER_DEPTH flits and requests every output it holds a flit for. The allocator
// grants at most one flit per input and per output each cycle, and the oldest flit of each granted pair
// goes straight into that output's register. Stage one counts credits per output (COUNT_CREDITS set),
// stage two relies on out_block alone, and out_block holds an output in either case.
module kse_router
  import kse_pkg::*;
#(
  parameter bit COUNT_CREDITS = 1
) (
  input  logic clk,
  input  logic rst_n,
  input  logic [POSITION_WIDTH-1:0] position,
  input  logic [PORTS-1:0] in_valid,
  input  logic [PORTS*FLIT_WIDTH-1:0] in_flit,
  output logic [PORTS-1:0] in_credit,
  output logic [PORTS-1:0] out_valid,
  output logic [PORTS*FLIT_WIDTH-1:0] out_flit,
  input  logic [PORTS-1:0] out_credit,
  input  logic [PORTS-1:0] out_block,
  output logic [PORTS*PORTS-1:0] final_pending
);

  logic [PORTS-1:0][PORTS-1:0] request;
  logic [PORTS-1:0][PORTS-1:0] grant;
  logic [PORTS-1:0] taken;
  flit_t [PORTS-1:0] head_flit [PORTS];

  // Input buffers
  for (genvar i = 0; i < PORTS; i++) begin : g_input
    kse_router_input u_input (
      .clk,
      .rst_n,
      .position,
      .in_valid      (in_valid[i]),
      .in_flit       (in_flit[i*FLIT_WIDTH +: FLIT_WIDTH]),
      .grant         (grant[i]),
      .request       (request[i]),
      .final_pending (final_pending[i*PORTS +: PORTS]),
      .head_flit     (head_flit[i]),
      .in_credit     (in_credit[i])
    );
  end

  // Allocator
  kse_router_allocator #(
    .COUNT_CREDITS (COUNT_CREDITS)
  ) u_allocator (
    .clk,
    .rst_n,
    .request,
    .granted       (out_valid),
    .out_credit,
    .out_block,
    .grant,
    .taken
  );

  // Output registers
  // The mux result is zero without a grant, so out_flit needs no reset and no hold.
  flit_t [PORTS-1:0] selected;

  always_comb begin
    for (int o = 0; o < PORTS; o++) begin
      selected[o] = '0;
      for (int i = 0; i < PORTS; i++) begin
        selected[o] = selected[o] | (head_flit[i][o] & {FLIT_WIDTH{grant[i][o]}});
      end
    end
  end

  always_ff @(posedge clk) begin
    out_flit <= selected;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= '0;
    end else begin
      out_valid <= taken;
    end
  end

endmodule

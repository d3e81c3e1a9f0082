// Router allocator
//
// Four fixed-priority wavefront arrays, one starting from each diagonal, run side by side and the current
// priority diagonal selects one of them, so every cycle gives a maximal matching of the qualified requests.
// The diagonal moves on only once every pair on it that holds a flit has been granted since the diagonal
// arrived (a pair holding no flit counts as served), and it then skips ahead to the next diagonal that holds
// a flit. A pair on the priority diagonal wins its output in the first cycle that output has a credit and no
// block, so a hold ends as soon as the waiting outputs drain and it never withholds a grant elsewhere.
module kse_router_allocator
  import kse_pkg::*;
#(
  parameter bit COUNT_CREDITS = 1
) (
  input  logic clk,
  input  logic rst_n,
  input  logic [PORTS-1:0][PORTS-1:0] request,
  input  logic [PORTS-1:0] granted,
  input  logic [PORTS-1:0] out_credit,
  input  logic [PORTS-1:0] out_block,
  output logic [PORTS-1:0][PORTS-1:0] grant,
  output logic [PORTS-1:0] taken
);

  // Output availability
  logic [PORTS-1:0] available;

  if (COUNT_CREDITS) begin : g_credit
    // The count lags the grants by one cycle. It holds the credits before last cycle's grants, which
    // granted (the output valid register) then takes off, so no decrement hangs behind the wavefront.
    logic [BUFFER_DEPTH-1:0] credit [PORTS];
    logic [PORTS-1:0] positive;

    always_comb begin
      for (int o = 0; o < PORTS; o++) begin
        positive[o] = granted[o] ? credit[o][1] : credit[o][0];
        available[o] = !out_block[o] && (positive[o] || out_credit[o]);
      end
    end

    always_ff @(posedge clk) begin
      for (int o = 0; o < PORTS; o++) begin
        if (!rst_n) begin
          credit[o] <= '1;
        end else if (granted[o] && !out_credit[o]) begin
          credit[o] <= credit[o] >> 1;
        end else if (out_credit[o] && !granted[o]) begin
          credit[o] <= {credit[o][BUFFER_DEPTH-2:0], 1'b1};
        end
      end
    end

    // Credit overflow
    always_ff @(posedge clk) begin
      for (int o = 0; o < PORTS; o++) begin
        if (rst_n) begin
          assert (!(out_credit[o] && !granted[o] && credit[o][BUFFER_DEPTH-1]));
        end
      end
    end
  end else begin : g_block
    assign available = ~out_block;
  end

  // Qualified requests
  logic [PORTS-1:0][PORTS-1:0] qualified;

  always_comb begin
    for (int i = 0; i < PORTS; i++) begin
      qualified[i] = request[i] & available;
    end
  end

  // Wavefront arrays
  logic [PORTS-1:0] diagonal;
  logic [PORTS-1:0][PORTS-1:0] array_grant [PORTS];

  for (genvar p = 0; p < PORTS; p++) begin : g_array
    logic [PORTS-1:0] row_free [PORTS+1];
    logic [PORTS-1:0] column_free [PORTS+1];

    assign row_free[0] = '1;
    assign column_free[0] = '1;

    for (genvar s = 0; s < PORTS; s++) begin : g_stage
      for (genvar i = 0; i < PORTS; i++) begin : g_cell
        localparam int TARGET = (i + p + s) % PORTS;

        assign array_grant[p][i][TARGET] = qualified[i][TARGET] && row_free[s][i] && column_free[s][TARGET];
        assign row_free[s+1][i] = row_free[s][i] && !array_grant[p][i][TARGET];
        assign column_free[s+1][TARGET] = column_free[s][TARGET] && !array_grant[p][i][TARGET];
      end
    end
  end

  // Grant of the current diagonal
  always_comb begin
    grant = '0;
    for (int p = 0; p < PORTS; p++) begin
      grant = grant | (array_grant[p] & {(PORTS*PORTS){diagonal[p]}});
    end
  end

  always_comb begin
    for (int o = 0; o < PORTS; o++) begin
      taken[o] = 1'b0;
      for (int i = 0; i < PORTS; i++) begin
        taken[o] = taken[o] || grant[i][o];
      end
    end
  end

  // Priority diagonal
  logic [PORTS-1:0] served;
  logic [PORTS-1:0] waiting;
  logic [PORTS-1:0] diagonal_grant;
  logic [PORTS-1:0] occupied;
  logic [PORTS-1:0] following;
  logic advance;

  // A qualified request on the priority diagonal is always granted, so the hold decision is taken
  // from the qualified requests and stays off the wavefront path.
  always_comb begin
    for (int i = 0; i < PORTS; i++) begin
      waiting[i] = 1'b0;
      diagonal_grant[i] = 1'b0;
      for (int p = 0; p < PORTS; p++) begin
        waiting[i] = waiting[i] || (diagonal[p] && request[i][(i+p)%PORTS]);
        diagonal_grant[i] = diagonal_grant[i] || (diagonal[p] && qualified[i][(i+p)%PORTS]);
      end
    end
  end

  assign advance = &(served | ~waiting | diagonal_grant);

  // Next diagonal holding a flit
  // Without the skip, an empty diagonal passed on the way lends its priority order to pairs that
  // already had their turn, which biases two slow outputs credited out of phase.
  always_comb begin
    for (int q = 0; q < PORTS; q++) begin
      occupied[q] = 1'b0;
      for (int i = 0; i < PORTS; i++) begin
        occupied[q] = occupied[q] || request[i][(i+q)%PORTS];
      end
    end
  end

  always_comb begin
    following = {diagonal[PORTS-2:0], diagonal[PORTS-1]};
    for (int step = PORTS - 1; step >= 1; step--) begin
      logic [PORTS-1:0] candidate;
      candidate = PORTS'({diagonal, diagonal} >> (PORTS - step));
      if (|(candidate & occupied)) begin
        following = candidate;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      diagonal <= PORTS'(1);
      served <= '0;
    end else if (advance) begin
      diagonal <= following;
      served <= '0;
    end else begin
      served <= served | diagonal_grant;
    end
  end

endmodule

// Router input buffer
//
// An input holds BUFFER_DEPTH flits, each tagged at write with the output its routing base selects, and
// any entry can be freed while older ones wait. A pairwise age bit per entry pair picks the oldest and
// the next-oldest flit for every output. From these we keep the request, the final flag of the oldest
// flit and the oldest flit itself ready per output, so a grant only selects among settled values.
module kse_router_input
  import kse_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic [POSITION_WIDTH-1:0] position,
  input  logic in_valid,
  input  flit_t in_flit,
  input  logic [PORTS-1:0] grant,
  output logic [PORTS-1:0] request,
  output logic [PORTS-1:0] final_pending,
  output flit_t [PORTS-1:0] head_flit,
  output logic in_credit
);

  // Entries, with a one-hot output per held flit and zero when free
  flit_t entry_flit [BUFFER_DEPTH];
  logic [PORTS-1:0] entry_route [BUFFER_DEPTH];

  // Route of the incoming flit
  logic [1:0] code;
  logic [PORTS-1:0] write_route;

  assign code = in_flit.kmer[2*position +: 2];

  always_comb begin
    for (int o = 0; o < PORTS; o++) begin
      write_route[o] = in_valid && code == 2'(o);
    end
  end

  // Lowest free entry
  logic [BUFFER_DEPTH-1:0] occupied;
  logic [BUFFER_DEPTH-1:0] write_slot;

  always_comb begin
    for (int e = 0; e < BUFFER_DEPTH; e++) begin
      occupied[e] = |entry_route[e];
    end
  end

  always_comb begin
    for (int e = 0; e < BUFFER_DEPTH; e++) begin
      write_slot[e] = in_valid && !occupied[e];
      for (int f = 0; f < e; f++) begin
        write_slot[e] = write_slot[e] && occupied[f];
      end
    end
  end

  // Age order
  // ahead[e][f] is set when entry f was written before entry e, with one bit kept per pair. The bits
  // have no reset, because a pair is only compared once both of its entries have been written.
  logic [BUFFER_DEPTH-1:0] ahead [BUFFER_DEPTH];

  for (genvar e = 0; e < BUFFER_DEPTH; e++) begin : g_age_row
    assign ahead[e][e] = 1'b0;
    for (genvar f = e + 1; f < BUFFER_DEPTH; f++) begin : g_age_pair
      logic lower_older;

      always_ff @(posedge clk) begin
        if (write_slot[e]) begin
          lower_older <= 1'b0;
        end else if (write_slot[f]) begin
          lower_older <= 1'b1;
        end
      end

      assign ahead[f][e] = lower_older;
      assign ahead[e][f] = !lower_older;
    end
  end

  // Oldest and next-oldest flit per output
  logic [BUFFER_DEPTH-1:0] match [PORTS];
  logic [BUFFER_DEPTH-1:0] oldest [PORTS];
  logic [BUFFER_DEPTH-1:0] behind [PORTS];
  logic [BUFFER_DEPTH-1:0] second [PORTS];

  always_comb begin
    for (int o = 0; o < PORTS; o++) begin
      for (int e = 0; e < BUFFER_DEPTH; e++) begin
        match[o][e] = entry_route[e][o];
      end
      for (int e = 0; e < BUFFER_DEPTH; e++) begin
        oldest[o][e] = match[o][e] && !(|(match[o] & ahead[e]));
      end
      behind[o] = match[o] & ~oldest[o];
      for (int e = 0; e < BUFFER_DEPTH; e++) begin
        second[o][e] = behind[o][e] && !(|(behind[o] & ahead[e]));
      end
    end
  end

  // Head flits for the output mux
  always_comb begin
    for (int o = 0; o < PORTS; o++) begin
      head_flit[o] = '0;
      for (int e = 0; e < BUFFER_DEPTH; e++) begin
        head_flit[o] = head_flit[o] | (entry_flit[e] & {FLIT_WIDTH{oldest[o][e]}});
      end
    end
  end

  // Request and final flag after this cycle
  // Both outcomes of the grant are prepared here, so the grant only drives the select of a mux.
  logic [PORTS-1:0] second_final;
  logic [PORTS-1:0] oldest_final;
  logic [PORTS-1:0] request_kept;
  logic [PORTS-1:0] request_taken;
  logic [PORTS-1:0] final_kept;
  logic [PORTS-1:0] final_taken;
  logic [PORTS-1:0] written_final;

  always_comb begin
    for (int o = 0; o < PORTS; o++) begin
      oldest_final[o] = 1'b0;
      second_final[o] = 1'b0;
      for (int e = 0; e < BUFFER_DEPTH; e++) begin
        oldest_final[o] = oldest_final[o] || (oldest[o][e] && entry_flit[e].final_kmer);
        second_final[o] = second_final[o] || (second[o][e] && entry_flit[e].final_kmer);
      end
      written_final[o] = write_route[o] && in_flit.final_kmer;
      request_kept[o] = request[o] || write_route[o];
      request_taken[o] = |behind[o] || write_route[o];
      final_kept[o] = request[o] ? oldest_final[o] : written_final[o];
      final_taken[o] = |behind[o] ? second_final[o] : written_final[o];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request <= '0;
      final_pending <= '0;
    end else begin
      for (int o = 0; o < PORTS; o++) begin
        request[o] <= grant[o] ? request_taken[o] : request_kept[o];
        final_pending[o] <= grant[o] ? final_taken[o] : final_kept[o];
      end
    end
  end

  // Entry update
  for (genvar e = 0; e < BUFFER_DEPTH; e++) begin : g_entry
    logic [PORTS-1:0] leaving;

    always_comb begin
      for (int o = 0; o < PORTS; o++) begin
        leaving[o] = grant[o] && oldest[o][e];
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        entry_route[e] <= '0;
      end else if (write_slot[e]) begin
        entry_route[e] <= write_route;
      end else begin
        entry_route[e] <= entry_route[e] & ~leaving;
      end
    end

    always_ff @(posedge clk) begin
      if (write_slot[e]) begin
        entry_flit[e] <= in_flit;
      end
    end
  end

  // Upstream overrun
  always_ff @(posedge clk) begin
    if (rst_n && in_valid) begin
      assert (!(&occupied));
    end
  end

  // Credit upstream
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_credit <= 1'b0;
    end else begin
      in_credit <= |grant;
    end
  end

endmodule

// Reverse beat buffer for one bank
module kse_rev_buffer
  import kse_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // Bank side
  input  logic rev_valid,
  input  logic [BEAT_WIDTH-1:0] rev_data,
  output logic rev_credit,

  // Join side
  output logic head_valid,
  output logic [BEAT_WIDTH-1:0] head_data,
  input  logic head_take
);

  // The bank's join starts with the same number of credits
  localparam int REV_BUFFER_DEPTH = 4;
  localparam int POINTER_WIDTH = $clog2(REV_BUFFER_DEPTH);

  logic [BEAT_WIDTH-1:0] entries [REV_BUFFER_DEPTH];
  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [POINTER_WIDTH:0] occupancy;

  // Entries
  for (genvar entry = 0; entry < REV_BUFFER_DEPTH; entry++) begin : g_entry
    logic entry_clk;

    kse_clock_gate u_gate (
      .clk (clk),
      .rst_n (rst_n),
      .enable (rev_valid && write_pointer == POINTER_WIDTH'(entry)),
      .scan_en (scan_en),
      .gated_clk (entry_clk)
    );

    logic [BEAT_WIDTH-1:0] entry_data;

    always_ff @(posedge entry_clk) begin
      entry_data <= rev_data;
    end

    assign entries[entry] = entry_data;
  end

  // Pointers and credit
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      occupancy <= '0;
      rev_credit <= 1'b0;
    end else begin
      if (rev_valid)
        write_pointer <= write_pointer + POINTER_WIDTH'(1);
      if (head_take)
        read_pointer <= read_pointer + POINTER_WIDTH'(1);
      occupancy <= occupancy + (POINTER_WIDTH + 1)'(rev_valid) - (POINTER_WIDTH + 1)'(head_take);
      rev_credit <= head_take;
    end
  end

  assign head_valid = occupancy != '0;
  assign head_data = entries[read_pointer];

  // Checks
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    rev_valid |-> occupancy != (POINTER_WIDTH + 1)'(REV_BUFFER_DEPTH));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) head_take |-> head_valid);

endmodule

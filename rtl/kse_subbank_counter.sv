// Sub-bank counter update and completion.
// A hit reads its counter word {tag, class[3:2]} from the register file, the read data goes straight into the
// lane incrementer, and the new word is written two edges after the read. A word still on its way to the macro
// is taken from the write register (pending write) or from a copy of the word written at the previous edge, and
// an untouched word reads as zero. Drain reads use the read port in any cycle without a hit.
module kse_subbank_counter
  import kse_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  // Compare stage
  input  logic                          match_valid,
  input  logic [TAG_WIDTH-1:0]          match_tag,
  input  logic                          match_hit,
  input  logic [CLASS_WIDTH-1:0]        match_class,

  // Drain reads
  input  logic                          drain_ready,
  input  logic [COUNTER_ADDR_WIDTH-1:0] drain_address,
  output logic                          drain_issue,
  output logic                          drain_touched,
  output logic                          beat_push,
  output logic [BEAT_WIDTH-1:0]         beat_word,

  // Completions
  output logic                          cmp_valid,
  output logic [TAG_WIDTH-1:0]          cmp_tag
);

  localparam int LANE_WIDTH = $clog2(SCORE_LANES);
  localparam int WORD_WIDTH = COUNTER_ADDR_WIDTH - TAG_WIDTH;

  logic                          read_enable;
  logic                          read_hit;
  logic                          read_drain;
  logic [COUNTER_ADDR_WIDTH-1:0] read_address;
  logic [LANE_WIDTH-1:0]         read_lane;
  logic                          read_kmer;
  logic [TAG_WIDTH-1:0]          read_tag;

  logic                          data_hit;
  logic                          data_drain;
  logic [COUNTER_ADDR_WIDTH-1:0] data_address;
  logic [LANE_WIDTH-1:0]         data_lane;
  logic                          data_kmer;
  logic [TAG_WIDTH-1:0]          data_tag;
  logic [SCORE_LANES-1:0]        use_pending;
  logic [SCORE_LANES-1:0]        use_last;
  logic [SCORE_LANES-1:0]        use_memory;

  logic                          write_enable;
  logic [COUNTER_ADDR_WIDTH-1:0] write_address;
  logic [BEAT_WIDTH-1:0]         write_data;
  logic [BEAT_WIDTH-1:0]         last_data;

  logic [COUNTER_WORDS-1:0]      touched;
  logic                          pending_match;
  logic                          last_match;
  logic [BEAT_WIDTH-1:0]         read_data;
  logic [BEAT_WIDTH-1:0]         base_word;
  logic [BEAT_WIDTH-1:0]         next_word;

  function automatic logic [SCORE_WIDTH-1:0] saturating_increment(logic [SCORE_WIDTH-1:0] score);
    return (score == '1) ? score : score + 1'b1;
  endfunction

  // Read port arbitration
  assign drain_issue = drain_ready && !match_hit;

  // Drain word state
  // A word that no write has reached since its last drain is zero, so the drain skips its read. A write still
  // in the pipeline counts as touching it.
  assign drain_touched = touched[drain_address]
                       || (read_hit && read_address == drain_address)
                       || (data_hit && data_address == drain_address)
                       || (write_enable && write_address == drain_address);

  // Counter address register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_enable <= 1'b0;
      read_hit <= 1'b0;
      read_drain <= 1'b0;
      read_kmer <= 1'b0;
    end else begin
      read_enable <= match_hit || drain_ready;
      read_hit <= match_hit;
      read_drain <= drain_issue;
      read_kmer <= match_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_address <= match_hit ? {match_tag, match_class[CLASS_WIDTH-1 -: WORD_WIDTH]} : drain_address;
    read_lane <= match_class[LANE_WIDTH-1:0];
    read_tag <= match_tag;
  end

  // Bypass select for the next read data
  // Each lane gets its own copy of the selects, to keep their fanout off the counter loop.
  assign pending_match = data_hit && (data_address == read_address);
  assign last_match = write_enable && (write_address == read_address);

  always_ff @(posedge clk) begin
    use_pending <= {SCORE_LANES{read_enable && pending_match}};
    use_last <= {SCORE_LANES{read_enable && !pending_match && last_match}};
    use_memory <= {SCORE_LANES{read_enable && !pending_match && !last_match && touched[read_address]}};
  end

  // Touched bits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      touched <= '0;
    end else begin
      for (int word = 0; word < COUNTER_WORDS; word++) begin
        if (write_enable && write_address == COUNTER_ADDR_WIDTH'(word))
          touched[word] <= 1'b1;
        else if (read_drain && read_address == COUNTER_ADDR_WIDTH'(word))
          touched[word] <= 1'b0;
      end
    end
  end

  kse_counter_ram u_counter_ram (
    .clk           (clk),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data),
    .write_mask    ({BEAT_WIDTH{1'b1}})
  );

  // Read data stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_hit <= 1'b0;
      data_drain <= 1'b0;
      data_kmer <= 1'b0;
    end else begin
      data_hit <= read_hit;
      data_drain <= read_drain;
      data_kmer <= read_kmer;
    end
  end

  always_ff @(posedge clk) begin
    data_address <= read_address;
    data_lane <= read_lane;
    data_tag <= read_tag;
  end

  // Lane increment on both sources
  // The macro read data only passes the incrementer and two muxes, because its select and the lane come from
  // flops. The bypass word and the zero of an untouched word share the other arm.
  always_comb begin
    for (int lane = 0; lane < SCORE_LANES; lane++) begin
      logic [SCORE_WIDTH-1:0] memory_score;
      logic [SCORE_WIDTH-1:0] bypass_score;
      memory_score = read_data[SCORE_WIDTH*lane +: SCORE_WIDTH];
      bypass_score = ({SCORE_WIDTH{use_pending[lane]}} & write_data[SCORE_WIDTH*lane +: SCORE_WIDTH]) |
                     ({SCORE_WIDTH{use_last[lane]}} & last_data[SCORE_WIDTH*lane +: SCORE_WIDTH]);
      base_word[SCORE_WIDTH*lane +: SCORE_WIDTH] = use_memory[lane] ? memory_score : bypass_score;
      if (LANE_WIDTH'(lane) == data_lane) begin
        memory_score = saturating_increment(memory_score);
        bypass_score = saturating_increment(bypass_score);
      end
      next_word[SCORE_WIDTH*lane +: SCORE_WIDTH] = use_memory[lane] ? memory_score : bypass_score;
    end
  end

  assign beat_push = data_drain;
  assign beat_word = base_word;

  // Write register and completion
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_enable <= 1'b0;
      cmp_valid <= 1'b0;
    end else begin
      write_enable <= data_hit;
      cmp_valid <= data_kmer;
    end
  end

  always_ff @(posedge clk) begin
    write_address <= data_address;
    write_data <= next_word;
    last_data <= write_data;
    cmp_tag <= data_tag;
  end

  // A drain never meets a write of its own tag
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    read_drain |-> !(data_hit &&
                     data_address[WORD_WIDTH +: TAG_WIDTH] == read_address[WORD_WIDTH +: TAG_WIDTH]));

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    read_drain |-> !(write_enable &&
                     write_address[WORD_WIDTH +: TAG_WIDTH] == read_address[WORD_WIDTH +: TAG_WIDTH]));

endmodule

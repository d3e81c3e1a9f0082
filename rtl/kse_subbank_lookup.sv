// Sub-bank key hash, bucket read and way compare.
// The k-mer in the input register loses the bases at P1 and P2, and the other 14 bases are hashed into the
// bucket address register that drives both bucket macros. One stage later the lowest way that holds the
// remainder with a nonzero class gives the hit. Table commands take the same macro input registers without
// arbitration, because they are only issued while no lookup is in flight.
module kse_subbank_lookup
  import kse_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,

  // Routing positions
  input  logic [POSITION_WIDTH-1:0]    cfg_p1,
  input  logic [POSITION_WIDTH-1:0]    cfg_p2,

  // Input register
  input  logic                         in_valid,
  input  flit_t                        in_flit,

  // Table commands, operands held until done
  input  logic                         table_valid,
  input  logic [1:0]                   table_op,
  input  logic                         table_macro,
  input  logic [BUCKET_ADDR_WIDTH-1:0] table_bucket,
  input  logic [BEAT_WIDTH-1:0]        table_wdata,
  output logic                         table_done,
  output logic [BEAT_WIDTH-1:0]        table_rdata,

  // Compare stage
  output logic                         match_valid,
  output logic [TAG_WIDTH-1:0]         match_tag,
  output logic                         match_hit,
  output logic [CLASS_WIDTH-1:0]       match_class
);

  localparam int KEY_BASES = KEY_WIDTH / 2;
  localparam int WAYS = 4;
  localparam int WAY_WIDTH = 32;

  logic [POSITION_WIDTH-1:0]    low_position;
  logic [POSITION_WIDTH-1:0]    high_position;
  logic [KEY_BASES-1:0]         skip_one;
  logic [KEY_BASES-1:0]         skip_two;
  logic [KEY_WIDTH-1:0]         key;
  logic [REMAINDER_WIDTH-1:0]   remainder;
  logic [BUCKET_ADDR_WIDTH-1:0] bucket;

  logic                         bucket_enable;
  logic [1:0]                   bucket_write;
  logic [BUCKET_ADDR_WIDTH-1:0] bucket_address;
  logic                         clearing;
  logic                         clear_end;
  logic                         table_access;

  logic                         lookup_valid;
  logic [TAG_WIDTH-1:0]         lookup_tag;
  logic [REMAINDER_WIDTH-1:0]   lookup_remainder;
  logic [REMAINDER_WIDTH-1:0]   match_remainder;

  logic [BEAT_WIDTH-1:0]        ways_low;
  logic [BEAT_WIDTH-1:0]        ways_high;
  logic [WAYS*WAY_WIDTH-1:0]    ways;

  // Key compaction
  // The positions only change while the engine is stopped, so the base selects are registered to keep the
  // position compare out of the hash path.
  assign low_position = (cfg_p1 < cfg_p2) ? cfg_p1 : cfg_p2;
  assign high_position = (cfg_p1 < cfg_p2) ? cfg_p2 : cfg_p1;

  always_ff @(posedge clk) begin
    for (int base = 0; base < KEY_BASES; base++) begin
      skip_one[base] <= (base >= low_position);
      skip_two[base] <= (base + 1 >= high_position);
    end
  end

  always_comb begin
    for (int base = 0; base < KEY_BASES; base++) begin
      if (skip_two[base])
        key[2*base +: 2] = in_flit.kmer[2*base+4 +: 2];
      else if (skip_one[base])
        key[2*base +: 2] = in_flit.kmer[2*base+2 +: 2];
      else
        key[2*base +: 2] = in_flit.kmer[2*base +: 2];
    end
  end

  // Bucket hash
  assign remainder = key[KEY_WIDTH-1:BUCKET_ADDR_WIDTH];
  assign bucket = key[7:0] ^ remainder[7:0] ^ remainder[15:8] ^ {remainder[19:16], remainder[19:16]};

  // Macro input registers
  assign clear_end = clearing && (bucket_address == '1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bucket_enable <= 1'b0;
      bucket_write <= '0;
      clearing <= 1'b0;
      table_access <= 1'b0;
    end else if (table_valid) begin
      bucket_enable <= 1'b1;
      bucket_write[0] <= (table_op == CFG_OP_CLEAR) || (table_op == CFG_OP_WRITE && !table_macro);
      bucket_write[1] <= (table_op == CFG_OP_CLEAR) || (table_op == CFG_OP_WRITE && table_macro);
      clearing <= (table_op == CFG_OP_CLEAR);
      table_access <= (table_op != CFG_OP_CLEAR);
    end else begin
      bucket_enable <= in_valid || (clearing && !clear_end);
      bucket_write <= {2{clearing && !clear_end}};
      clearing <= clearing && !clear_end;
      table_access <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (table_valid)
      bucket_address <= (table_op == CFG_OP_CLEAR) ? '0 : table_bucket;
    else if (clearing)
      bucket_address <= bucket_address + 1'b1;
    else
      bucket_address <= bucket;
  end

  kse_bucket_ram u_ways_low (
    .clk          (clk),
    .enable       (bucket_enable),
    .write_enable (bucket_write[0]),
    .address      (bucket_address),
    .write_data   (table_wdata),
    .read_data    (ways_low)
  );

  kse_bucket_ram u_ways_high (
    .clk          (clk),
    .enable       (bucket_enable),
    .write_enable (bucket_write[1]),
    .address      (bucket_address),
    .write_data   (table_wdata),
    .read_data    (ways_high)
  );

  // Table command completion
  always_ff @(posedge clk) begin
    if (!rst_n)
      table_done <= 1'b0;
    else
      table_done <= table_access || clear_end;
  end

  assign table_rdata = table_macro ? ways_high : ways_low;

  // Lookup pipeline
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_valid <= 1'b0;
      match_valid <= 1'b0;
    end else begin
      lookup_valid <= in_valid;
      match_valid <= lookup_valid;
    end
  end

  always_ff @(posedge clk) begin
    lookup_tag <= in_flit.tag;
    lookup_remainder <= remainder;
    match_tag <= lookup_tag;
    match_remainder <= lookup_remainder;
  end

  // Way compare, lowest way first
  assign ways = {ways_high, ways_low};

  always_comb begin
    match_hit = 1'b0;
    match_class = '0;
    for (int way = WAYS - 1; way >= 0; way--) begin
      if (ways[way*WAY_WIDTH+REMAINDER_WIDTH +: CLASS_WIDTH] != '0 &&
          ways[way*WAY_WIDTH +: REMAINDER_WIDTH] == match_remainder) begin
        match_hit = match_valid;
        match_class = ways[way*WAY_WIDTH+REMAINDER_WIDTH +: CLASS_WIDTH];
      end
    end
  end

  // Table commands only while idle
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    table_valid |-> !(in_valid || lookup_valid || match_valid || clearing || table_access));

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    clearing |-> !in_valid);

endmodule

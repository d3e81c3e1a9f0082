`timescale 1ns / 1ps

// Reference model of the engine's tables and results for the top-level testbench
package kse_reference;

  typedef bit [1:0] base_t;

  localparam int SCORE_LIMIT = 65535;

  // Deterministic generator, so a run repeats from its seed alone
  class random_source;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed * 64'h9e37_79b9_7f4a_7c15 + 64'h2545_f491_4f6c_dd1d;
      if (state == 0)
        state = 1;
    endfunction

    function longint unsigned next();
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      return state * 64'h2545_f491_4f6c_dd1d;
    endfunction

    function int below(int limit);
      longint unsigned value = next() >> 16;
      return int'(value % longint'(limit));
    endfunction

    function int pick(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction

    function base_t base();
      return base_t'(next() >> 40);
    endfunction
  endclass

  // One read as the bench sends it
  class read_item;
    base_t bases[$];
    bit [255:0] expected;
    int number;
    bit complete;
    longint accepted_cycle;
    longint result_cycle;
    longint result_end_cycle;
    int last_beat_delay;
    longint offer_cycle;

    function int length();
      return bases.size();
    endfunction

    function bit [31:0] kmer(int start);
      bit [31:0] value;
      for (int i = 0; i < 16; i++)
        value[2*i +: 2] = bases[start + i];
      return value;
    endfunction
  endclass

  // Place of a k-mer in the tables
  typedef struct packed {
    bit [1:0] bank;
    bit [1:0] subbank;
    bit [7:0] bucket;
    bit [19:0] remainder;
  } location_t;

  // Table image, positions and the result rule
  class engine_model;
    bit [3:0] p1;
    bit [3:0] p2[4];
    bit [63:0] words[int];
    bit changed[int];

    function new();
      reset_positions();
    endfunction

    function void reset_positions();
      p1 = 0;
      foreach (p2[b])
        p2[b] = 1;
    endfunction

    function bit [31:0] position_register();
      return {8'd0, p2[3], p2[2], p2[1], p2[0], 4'd0, p1};
    endfunction

    function void clear();
      words.delete();
      changed.delete();
    endfunction

    // Word index as in TABLE_CMD[12:0]
    static function int word_index(bit [1:0] bank, bit [1:0] subbank, bit macro, bit [7:0] bucket);
      return int'({bank, subbank, macro, bucket});
    endfunction

    function bit [63:0] word(int index);
      if (words.exists(index))
        return words[index];
      return 64'd0;
    endfunction

    function void set_word(int index, bit [63:0] value);
      words[index] = value;
      changed[index] = 1'b1;
    endfunction

    function location_t locate(bit [31:0] kmer);
      location_t where;
      bit [27:0] key;
      bit [7:0] hash;
      int kept = 0;

      where.bank = kmer[2*p1 +: 2];
      where.subbank = kmer[2*p2[where.bank] +: 2];
      for (int i = 0; i < 16; i++) begin
        if (i != int'(p1) && i != int'(p2[where.bank])) begin
          key[2*kept +: 2] = kmer[2*i +: 2];
          kept++;
        end
      end

      where.remainder = key[27:8];
      hash = where.remainder[7:0] ^ where.remainder[15:8] ^ {where.remainder[19:16], where.remainder[19:16]};
      where.bucket = key[7:0] ^ hash;
      return where;
    endfunction

    function bit [31:0] way_entry(location_t where, int way);
      bit [63:0] value = word(word_index(where.bank, where.subbank, 1'(way / 2), where.bucket));
      return way % 2 == 0 ? value[31:0] : value[63:32];
    endfunction

    function int lookup(bit [31:0] kmer);
      location_t where = locate(kmer);
      for (int way = 0; way < 4; way++) begin
        bit [31:0] entry = way_entry(where, way);
        if (entry[23:20] != 0 && entry[19:0] == where.remainder)
          return int'(entry[23:20]);
      end
      return 0;
    endfunction

    // A k-mer already present keeps its class, and a full bucket returns 0
    function bit insert(bit [31:0] kmer, int class_number);
      location_t where = locate(kmer);
      for (int way = 0; way < 4; way++) begin
        bit [31:0] entry = way_entry(where, way);
        if (entry[23:20] != 0 && entry[19:0] == where.remainder)
          return 1'b1;
      end

      for (int way = 0; way < 4; way++) begin
        bit [31:0] entry = way_entry(where, way);
        if (entry[23:20] == 0) begin
          int index = word_index(where.bank, where.subbank, 1'(way / 2), where.bucket);
          bit [63:0] value = word(index);
          entry = {8'd0, 4'(class_number), where.remainder};
          if (way % 2 == 0)
            value[31:0] = entry;
          else
            value[63:32] = entry;
          set_word(index, value);
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    function int unit_of(bit [31:0] kmer);
      location_t where = locate(kmer);
      return 4 * int'(where.bank) + int'(where.subbank);
    endfunction

    static function int kmer_count(int length);
      return length > 15 ? length - 15 : 0;
    endfunction

    // Beat k, lane j holds class 4k+j, and class 0 carries the k-mer count
    function bit [255:0] result(read_item item);
      int total[16];
      bit [255:0] beats;

      foreach (total[c])
        total[c] = 0;
      for (int start = 0; start + 16 <= item.length(); start++) begin
        int class_number = lookup(item.kmer(start));
        if (class_number != 0)
          total[class_number]++;
      end
      total[0] = kmer_count(item.length());

      foreach (total[c])
        beats[16*c +: 16] = 16'(total[c] > SCORE_LIMIT ? SCORE_LIMIT : total[c]);
      return beats;
    endfunction
  endclass

endpackage

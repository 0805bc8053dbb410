// ---------------------------------------------------------------
// peu_lane_tb.sv  Lane testbench for the lane's own edge cases
// ---------------------------------------------------------------

`timescale 1ns/1ps

module peu_lane_tb;

  import peu_pkg::*;

  // ---------------------------------------------------------------
  // Clock, reset and run selection
  // ---------------------------------------------------------------
  real   period_ns;
  string test;
  int    seed;
  logic  clk;
  logic  rst_n;
  int    cycle;
  int    errors;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.0;
    end
    if (!$value$plusargs("test=%s", test)) begin
      test = "examples";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    clk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // ---------------------------------------------------------------
  // Device under test
  // ---------------------------------------------------------------
  logic        word_valid;
  logic [1:0]  word_ready;
  logic [63:0] word_data;
  logic [1:0]  word_type;
  logic        word_last;
  logic        query_valid;
  logic        query_ready;
  logic [3:0]  query_width;
  logic [4:0]  query_slot;
  logic [1:0]  query_op;
  logic        query_prior_bank;
  logic        query_prior_value;
  logic [13:0] query_rows;
  logic [15:0] query_groups;
  logic [15:0] query_first;
  logic        map_valid;
  logic        map_ready;
  logic [63:0] map_data;
  logic        map_last;
  logic [15:0] map_group;
  logic [3:0]  scan_out;

  peu_lane dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .test_mode         (1'b0),
    .scan_en           (1'b0),
    .scan_in           (4'd0),
    .scan_out          (scan_out),
    .word_valid        (word_valid),
    .word_ready        (word_ready),
    .word_data         (word_data),
    .word_type         (word_type),
    .word_last         (word_last),
    .query_valid       (query_valid),
    .query_ready       (query_ready),
    .query_width       (query_width),
    .query_slot        (query_slot),
    .query_op          (query_op),
    .query_prior_bank  (query_prior_bank),
    .query_prior_value (query_prior_value),
    .query_rows        (query_rows),
    .query_groups      (query_groups),
    .query_first       (query_first),
    .map_valid         (map_valid),
    .map_ready         (map_ready),
    .map_data          (map_data),
    .map_last          (map_last),
    .map_group         (map_group)
  );

  // ---------------------------------------------------------------
  // Scenario state
  // ---------------------------------------------------------------
  // Queues hold what the gearbox, dispatch and merger will see. The
  // dictionary and program images follow the stream in order, so each
  // group is checked against the entries its codes message meets.
  logic [66:0]  stream_queue [$];
  logic [64:0]  prior_queue  [$];
  logic [58:0]  query_queue  [$];
  logic [80:0]  expect_queue [$];

  logic [255:0] dictionary [512];
  logic [511:0] programs   [32];
  bit           program_sent [32];

  logic [511:0] query_program;
  logic [3:0]   query_code_width;
  logic [58:0]  query_descriptor;
  int           query_next;

  int           stream_gap;
  int           stream_period;
  int           prior_gap;
  int           query_gap;
  int           map_gap;
  int           last_word_cycle;
  int           first_group_cycle;
  int           group_words_seen;
  int           result_rows;
  int           result_ones;
  bit           dump_cases;

  function automatic void clear_queues();
    stream_queue.delete();
    prior_queue.delete();
    query_queue.delete();
    expect_queue.delete();
  endfunction

  function automatic void push_stream(logic [1:0] kind, logic [255:0] beat, bit last);
    for (int w = 0; w < 4; w++) begin
      stream_queue.push_back({kind, last && w == 3, beat[64 * w +: 64]});
    end
  endfunction

  // ---------------------------------------------------------------
  // Reference LIKE evaluation
  // ---------------------------------------------------------------
  function automatic bit matches_at(logic [511:0] program_bits, logic [255:0] entry,
                                    int start, int stop, int offset);
    int length;
    int position;
    length = int'(entry[252:248]);
    for (int j = start; j < stop; j++) begin
      position = offset + j - start;
      if (position >= length) begin
        return 1'b0;
      end
      if (!program_bits[256 + j] && entry[8 * position +: 8] != program_bits[8 * j +: 8]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic bit like_match(logic [511:0] program_bits, logic [255:0] entry);
    int  starts [4];
    int  stops  [4];
    int  count;
    int  start;
    int  length;
    int  position;
    int  offset;
    int  size;
    bit  prefix;
    bit  suffix;
    bit  found;
    bit  matched;

    length = int'(entry[252:248]);
    prefix = program_bits[320];
    suffix = program_bits[321];
    count  = 0;
    start  = 0;
    for (int j = 0; j < PATTERN_CHARS; j++) begin
      if (count < 4 && program_bits[288 + j]) begin
        starts[count] = start;
        stops[count]  = j + 1;
        start         = j + 1;
        count         = count + 1;
      end
    end

    matched  = 1'b1;
    position = 0;
    if (count == 0) begin
      matched = !(prefix && suffix) || length == 0;
    end
    for (int k = 0; k < count && matched; k++) begin
      size = stops[k] - starts[k];
      if (k == count - 1 && suffix) begin
        offset = length - size;
        if (offset < position || (k == 0 && prefix && offset != 0)) begin
          matched = 1'b0;
        end else if (!matches_at(program_bits, entry, starts[k], stops[k], offset)) begin
          matched = 1'b0;
        end
      end else if (k == 0 && prefix) begin
        offset = 0;
        matched = matches_at(program_bits, entry, starts[k], stops[k], 0);
      end else begin
        found = 1'b0;
        for (offset = position; offset <= length - size; offset++) begin
          if (matches_at(program_bits, entry, starts[k], stops[k], offset)) begin
            found = 1'b1;
            break;
          end
        end
        matched = found;
      end
      position = offset + size;
    end
    return matched ^ program_bits[322];
  endfunction

  // ---------------------------------------------------------------
  // Programs and values
  // ---------------------------------------------------------------
  // like_program takes SQL LIKE text: '%' separates segments and '_'
  // is a wildcard character.
  function automatic logic [511:0] like_program(string pattern, bit negate);
    logic [511:0] bits;
    int           position;
    bit           open_start;
    bit           open_end;
    bits       = '0;
    position   = 0;
    open_start = pattern.len() > 0 && pattern[0] == "%";
    open_end   = pattern.len() > 0 && pattern[pattern.len() - 1] == "%";
    for (int i = 0; i < pattern.len(); i++) begin
      if (pattern[i] == "%") begin
        if (position > 0 && !bits[288 + position - 1]) begin
          bits[288 + position - 1] = 1'b1;
        end
      end else begin
        if (pattern[i] == "_") begin
          bits[256 + position] = 1'b1;
        end else begin
          bits[8 * position +: 8] = pattern[i];
        end
        position = position + 1;
      end
    end
    if (position > 0) begin
      bits[288 + position - 1] = 1'b1;
    end
    bits[320] = !open_start;
    bits[321] = !open_end;
    bits[322] = negate;
    return bits;
  endfunction

  function automatic logic [255:0] value_entry(string text);
    logic [255:0] entry;
    entry = '0;
    for (int i = 0; i < text.len(); i++) begin
      entry[8 * i +: 8] = text[i];
    end
    entry[252:248] = 5'(text.len());
    return entry;
  endfunction

  function automatic logic [255:0] random_bits256();
    logic [255:0] bits;
    for (int i = 0; i < 8; i++) begin
      bits[32 * i +: 32] = $urandom;
    end
    return bits;
  endfunction

  // Short values over a small alphabet match often, and the bytes past
  // the length are noise that must never match.
  function automatic logic [255:0] random_entry(int alphabet);
    logic [255:0] entry;
    int           length;
    entry  = random_bits256();
    length = ($urandom % 4 == 0) ? int'($urandom % 32) : int'($urandom % 9);
    for (int i = 0; i < length; i++) begin
      entry[8 * i +: 8] = 8'(97 + $urandom % alphabet);
    end
    entry[252:248] = 5'(length);
    return entry;
  endfunction

  function automatic logic [511:0] random_program(int alphabet);
    logic [511:0] bits;
    int           segments;
    int           position;
    int           size;
    bits     = {random_bits256(), random_bits256()};
    bits[319:256] = {32'd0, $urandom & $urandom & $urandom};
    segments = $urandom % 5;
    position = 0;
    for (int k = 0; k < segments; k++) begin
      size = ($urandom % 8 == 0) ? 1 + int'($urandom % 12) : 1 + int'($urandom % 3);
      for (int c = 0; c < size && position < 32; c++) begin
        bits[8 * position +: 8] = 8'(97 + $urandom % alphabet);
        bits[256 + position]    = ($urandom % 5 == 0);
        position = position + 1;
      end
      if (position > 0) begin
        bits[288 + position - 1] = 1'b1;
      end
    end
    // A fifth end mark, or one past the last segment, is ignored
    if ($urandom % 4 == 0 && position < 31) begin
      bits[288 + position + 1] = 1'b1;
    end
    return bits;
  endfunction

  // A pattern cut from a dictionary value, so anchors and the greedy
  // search meet values that match or nearly match
  function automatic logic [511:0] derived_program(logic [255:0] entry);
    logic [511:0] bits;
    int           length;
    int           segments;
    int           start;
    int           size;
    int           position;
    int           offset;
    length = int'(entry[252:248]);
    if (length == 0) begin
      return random_program(3);
    end
    bits          = {random_bits256(), random_bits256()};
    bits[319:256] = '0;
    segments      = 1 + $urandom % 4;
    offset        = ($urandom % 2 == 0) ? 0 : int'($urandom % 3);
    position      = 0;
    for (int k = 0; k < segments && offset < length; k++) begin
      start = offset;
      size  = 1 + int'($urandom % 4);
      // The last segment often takes the value's tail
      if (k == segments - 1 && $urandom % 2 == 0) begin
        size  = 1 + int'($urandom % 4);
        start = length - size < offset ? offset : length - size;
      end
      for (int c = 0; c < size && start + c < length && position < 32; c++) begin
        bits[8 * position +: 8] = entry[8 * (start + c) +: 8];
        bits[256 + position]    = ($urandom % 6 == 0);
        position = position + 1;
        offset   = start + c + 1;
      end
      bits[288 + position - 1] = 1'b1;
      offset = offset + int'($urandom % 3);
    end
    // A changed character makes a near miss
    if ($urandom % 4 == 0) begin
      bits[8 * ($urandom % position) +: 8] = 8'(97 + $urandom % 3);
    end
    return bits;
  endfunction

  // ---------------------------------------------------------------
  // Messages
  // ---------------------------------------------------------------
  function automatic void send_page(int first, logic [255:0] entries [$]);
    push_stream(TYPE_PAGE, 256'(first) | (random_bits256() << 9), entries.size() == 0);
    for (int e = 0; e < entries.size(); e++) begin
      push_stream(TYPE_PAGE, entries[e], e == entries.size() - 1);
      dictionary[(first + e) % 512] = entries[e];
    end
  endfunction

  function automatic void send_program(int slot, logic [511:0] bits);
    push_stream(TYPE_PROGRAM, 256'(slot) | (random_bits256() << 5), 1'b0);
    push_stream(TYPE_PROGRAM, bits[255:0], 1'b0);
    push_stream(TYPE_PROGRAM, bits[511:256], 1'b1);
    programs[slot]     = bits;
    program_sent[slot] = 1'b1;
  endfunction

  function automatic void begin_query(int width, int slot, int op, bit prior_bank, bit prior_value,
                                      int rows, int groups, int first);
    query_descriptor = {4'(width), 5'(slot), 2'(op), prior_bank, prior_value,
                        14'(rows - 1), 16'(groups - 1), 16'(first)};
    query_queue.push_back(query_descriptor);
    query_program    = programs[slot];
    query_code_width = width == 0 ? 4'd1 : width > 9 ? 4'd9 : 4'(width);
    query_next       = 0;
  endfunction

  // One group of the current query: codes, prior and the words the
  // merger must see. Codes pick from the low 'spread' entries.
  function automatic void send_group(int spread);
    int           rows;
    int           width;
    int           op;
    bit           prior_bank;
    bit           prior_value;
    int           group;
    int           beats;
    logic [8:0]   code;
    logic [255:0] codes_beat;
    logic [255:0] prior_beat;
    logic [63:0]  word;
    bit           prior_bit;
    bit           result;
    bit           value_bit;
    int           bit_position;

    rows        = int'(query_descriptor[45:32]) + 1;
    width       = int'(query_code_width);
    op          = int'(query_descriptor[49:48]);
    prior_bank  = query_descriptor[47];
    prior_value = query_descriptor[46];
    group       = (int'(query_descriptor[15:0]) + query_next) % 65536;
    query_next  = query_next + 1;

    beats = (rows * width + 255) / 256;
    codes_beat = random_bits256();
    prior_beat = random_bits256();
    word = '0;
    for (int r = 0; r < rows; r++) begin
      code = 9'($urandom % spread);
      code = code & 9'((1 << width) - 1);
      for (int b = 0; b < width; b++) begin
        bit_position = (r * width + b) % 256;
        codes_beat[bit_position] = code[b];
        if (bit_position == 255) begin
          push_stream(TYPE_CODES, codes_beat, (r * width + b) / 256 == beats - 1);
          codes_beat = random_bits256();
        end
      end

      prior_bit = prior_bank ? prior_beat[r % 256] : prior_value;
      if (prior_bank && (r % 256 == 255 || r == rows - 1)) begin
        for (int w = 0; w < 4; w++) begin
          prior_queue.push_back({r / 256 == (rows - 1) / 256 && w == 3, prior_beat[64 * w +: 64]});
        end
        prior_beat = random_bits256();
      end

      result = like_match(query_program, dictionary[code]);
      result_ones = result_ones + int'(result);
      result_rows = result_rows + 1;
      if (dump_cases) begin
        $display("CASE %0128x %064x %0d", query_program, dictionary[code], result);
      end
      case (op)
        1:       value_bit = prior_bit & result;
        2:       value_bit = prior_bit | result;
        3:       value_bit = prior_bit & ~result;
        default: value_bit = result;
      endcase
      word[r % 64] = value_bit;
      if (r % 64 == 63 || r == rows - 1) begin
        expect_queue.push_back({16'(group), r == rows - 1, word});
        word = '0;
      end
    end
    if ((rows * width) % 256 != 0) begin
      push_stream(TYPE_CODES, codes_beat, 1'b1);
    end
  endfunction

  // ---------------------------------------------------------------
  // Gearbox, dispatch and merger models
  // ---------------------------------------------------------------
  // The word offered follows the lane's registered ready, stream first,
  // as the gearbox does. Queue heads change only at the falling edge,
  // so no input moves at the rising edge that samples it.
  logic        stream_head_valid;
  logic [66:0] stream_head;
  logic        prior_head_valid;
  logic [64:0] prior_head;
  logic        stream_open;
  logic        prior_open;
  logic        query_open;
  logic        offer_stream;
  logic        query_head_valid;
  logic [58:0] query_head;

  always_comb begin
    offer_stream = stream_head_valid && stream_open
                   && (word_ready[0] || !(prior_head_valid && prior_open && word_ready[1]));
    word_valid   = offer_stream || (prior_head_valid && prior_open);
    word_type    = offer_stream ? stream_head[66:65] : TYPE_PRIOR;
    word_last    = offer_stream ? stream_head[64]    : prior_head[64];
    word_data    = offer_stream ? stream_head[63:0]  : prior_head[63:0];
  end

  assign query_valid       = query_open && query_head_valid;
  assign query_width       = query_head[58:55];
  assign query_slot        = query_head[54:50];
  assign query_op          = query_head[49:48];
  assign query_prior_bank  = query_head[47];
  assign query_prior_value = query_head[46];
  assign query_rows        = query_head[45:32];
  assign query_groups      = query_head[31:16];
  assign query_first       = query_head[15:0];

  always @(posedge clk) begin
    if (rst_n) begin
      if (word_valid && word_ready[0] && word_type != TYPE_PRIOR) begin
        void'(stream_queue.pop_front());
      end else if (word_valid && word_ready[1] && word_type == TYPE_PRIOR) begin
        void'(prior_queue.pop_front());
      end
      if (query_valid && query_ready) begin
        void'(query_queue.pop_front());
      end
      if (map_valid && map_ready) begin
        check_word();
      end
    end
    if (stream_period != 0) begin
      stream_open <= (cycle + 1) % stream_period == 0;
    end else begin
      stream_open <= stream_gap == 0 || $urandom % 100 >= stream_gap;
    end
    prior_open  <= prior_gap == 0 || $urandom % 100 >= prior_gap;
    query_open  <= query_gap == 0 || $urandom % 100 >= query_gap;
    map_ready   <= map_gap == 0 || $urandom % 100 >= map_gap;
  end

  always @(negedge clk) begin
    stream_head_valid = stream_queue.size() > 0;
    stream_head       = stream_queue.size() > 0 ? stream_queue[0] : '0;
    prior_head_valid  = prior_queue.size() > 0;
    prior_head        = prior_queue.size() > 0 ? prior_queue[0] : '0;
    query_head_valid  = query_queue.size() > 0;
    query_head        = query_queue.size() > 0 ? query_queue[0] : '0;
  end

  task automatic check_word();
    logic [80:0] expected;
    if (expect_queue.size() == 0) begin
      $display("BENCH FAIL cycle %0d: unexpected word group %04x last %0d data %016x",
               cycle, map_group, map_last, map_data);
      errors = errors + 1;
    end else begin
      expected = expect_queue.pop_front();
      if ({map_group, map_last, map_data} !== expected) begin
        $display("BENCH FAIL cycle %0d: word group %04x last %0d data %016x, expected %04x %0d %016x",
                 cycle, map_group, map_last, map_data, expected[80:65], expected[64], expected[63:0]);
        errors = errors + 1;
      end
      if (map_last) begin
        if (group_words_seen == 0) begin
          first_group_cycle = cycle;
        end
        group_words_seen = group_words_seen + 1;
        last_word_cycle  = cycle;
      end
    end
  endtask

  // Ports held low from the first reset edge on
  logic reset_held;

  always @(posedge clk) begin
    reset_held <= !rst_n;
    if (reset_held && !rst_n && (word_ready !== 2'b00 || query_ready !== 1'b0 || map_valid !== 1'b0)) begin
      $display("BENCH FAIL cycle %0d: a port is not idle in reset", cycle);
      errors = errors + 1;
    end
  end

  // ---------------------------------------------------------------
  // Scenarios
  // ---------------------------------------------------------------
  function automatic void load_random_dictionary(int alphabet);
    logic [255:0] entries [$];
    for (int e = 0; e < 512; e++) begin
      entries.push_back(random_entry(alphabet));
    end
    send_page(0, entries);
  endfunction

  // The examples of the specification, one single-row query each
  function automatic void build_examples();
    logic [255:0] entries [$];
    string        patterns [16];
    int           values   [16];
    bit           outcomes [16];
    int           count;

    entries.push_back(value_entry(""));
    entries.push_back(value_entry("abc"));
    entries.push_back(value_entry("abcd"));
    entries.push_back(value_entry("abab"));
    entries.push_back(value_entry("aaaaaaaaaaaaaaaaaaaaaaaaaaaaaaa"));
    entries.push_back(value_entry("aaaaaaaaaaaaaaaaaaaaaaaaaaaaaa"));
    entries.push_back(value_entry("bbbbbbbbbbbbbbbbbbbbbbbbbbbbbbx"));
    send_page(0, entries);

    patterns = '{"%", "", "", "abc", "abc", "ab%", "%cd", "%b_d%", "a%c%d", "a%d%d", "%ab%ab",
                 "aaaaaaaaaaaaaaaaaaaaaaaaaaaaaaaa", "aaaaaaaaaaaaaaaaaaaaaaaaaaaaaaa",
                 "aaaaaaaaaaaaaaaaaaaaaaaaaaaaaaa", "%x", "b%x"};
    values   = '{0, 0, 1, 1, 2, 2, 2, 2, 2, 2, 3, 4, 4, 5, 6, 6};
    outcomes = '{1, 1, 0, 1, 0, 1, 1, 1, 1, 0, 1, 0, 1, 0, 1, 1};
    count    = 16;

    for (int i = 0; i < count; i++) begin
      send_program(i, like_program(patterns[i], 1'b0));
      if (like_match(programs[i], dictionary[values[i]]) != outcomes[i]) begin
        $display("BENCH FAIL reference: '%s' on entry %0d gives %0d", patterns[i], values[i], !outcomes[i]);
        errors = errors + 1;
      end
      begin_query(3, i, 0, 1'b0, 1'b0, 1, 1, i);
      push_stream(TYPE_CODES, 256'(values[i]), 1'b1);
      expect_queue.push_back({16'(i), 1'b1, 63'd0, outcomes[i]});
    end
  endfunction

  // Random queries, widths, priors and operations
  function automatic void build_random(int queries, bit every_program);
    int width;
    int groups;
    int rows;
    load_random_dictionary(3);
    for (int q = 0; q < queries; q++) begin
      if ($urandom % 2 == 0 || !program_sent[q % 32] || every_program) begin
        if ($urandom % 2 == 0) begin
          send_program(q % 32, random_program(3));
        end else begin
          send_program(q % 32, derived_program(dictionary[$urandom % 512]));
        end
      end
      width  = ($urandom % 10 == 0) ? int'($urandom % 16) : 1 + int'($urandom % 9);
      groups = 1 + $urandom % 3;
      rows   = ($urandom % 6 == 0) ? 1 + int'($urandom % 8) : 1 + int'($urandom % 400);
      begin_query(width, q % 32, $urandom % 4, $urandom % 2, $urandom % 2, rows, groups, $urandom % 65536);
      for (int g = 0; g < groups; g++) begin
        send_group(512);
        // A program written mid-query serves later queries only
        if ($urandom % 6 == 0) begin
          send_program(q % 32, derived_program(dictionary[$urandom % 512]));
        end
      end
    end
  endfunction

  // Back-to-back groups and queries, short and long groups, loads just
  // before use and a page that rewrites entries a group just read
  function automatic void build_switch();
    logic [255:0] entries [$];
    load_random_dictionary(2);
    send_program(3, like_program("a%b", 1'b0));
    send_program(4, like_program("%ab%", 1'b1));
    begin_query(1, 3, 1, 1'b1, 1'b0, 1000, 2, 65535);
    send_group(2);
    send_group(2);
    begin_query(9, 4, 2, 1'b0, 1'b1, 65, 3, 7);
    send_group(512);
    send_group(512);
    send_group(512);
    begin_query(1, 3, 0, 1'b0, 1'b0, 1, 4, 100);
    for (int g = 0; g < 4; g++) begin
      send_group(2);
    end
    entries.push_back(value_entry("ab"));
    entries.push_back(value_entry("ba"));
    send_page(0, entries);
    send_program(5, like_program("_", 1'b0));
    begin_query(2, 5, 0, 1'b1, 1'b0, 2, 2, 200);
    send_group(4);
    send_group(4);
    send_program(5, like_program("%a", 1'b0));
    begin_query(15, 5, 1, 1'b1, 1'b0, 8, 1, 300);
    send_group(512);
    begin_query(0, 5, 2, 1'b0, 1'b0, 16384, 1, 400);
    send_group(2);
    begin_query(5, 3, 0, 1'b0, 1'b0, 64, 2, 500);
    send_group(32);
    send_group(32);
  endfunction

  // One-bit codes arriving a word every 65 cycles leave a gap of one
  // cycle after each 64th row, where a word's write-back meets the next
  // word's prior read on the same bank
  function automatic void build_gaps();
    load_random_dictionary(2);
    send_program(6, derived_program(dictionary[0]));
    begin_query(1, 6, 1, 1'b1, 1'b0, 640, 2, 20);
    send_group(2);
    send_group(2);
    begin_query(1, 6, 2, 1'b1, 1'b0, 200, 1, 30);
    send_group(2);
  endfunction

  // Long groups with loads done ahead: the lane must take a code in
  // every cycle, across group and query ends. A group's last word
  // leaves a fixed time after its last row plus one cycle a word, so the
  // span between the first and the last group's last words is known.
  int rate_cycles;

  function automatic void build_rate();
    int rows;
    load_random_dictionary(3);
    send_program(1, derived_program(dictionary[1]));
    send_program(2, derived_program(dictionary[2]));
    rate_cycles = 0;
    for (int q = 0; q < 4; q++) begin
      rows = 300 + 37 * q;
      begin_query(q == 3 ? 9 : 3 + 2 * q, 1 + q % 2, q % 4, q % 2, 1'b1, rows, 3, 1000 * q);
      for (int g = 0; g < 3; g++) begin
        send_group(512);
        if (q > 0 || g > 0) begin
          rate_cycles = rate_cycles + rows;
        end
      end
    end
    rate_cycles = rate_cycles + (rows + 63) / 64 - (300 + 63) / 64;
  endfunction

  // ---------------------------------------------------------------
  // Run
  // ---------------------------------------------------------------
  task automatic reset_lane(int cycles);
    rst_n = 1'b0;
    repeat (cycles) @(posedge clk);
    #(period_ns / 4.0);
    rst_n = 1'b1;
  endtask

  task automatic run_until_done(int limit);
    int quiet;
    quiet = 0;
    while (quiet < 40) begin
      @(posedge clk);
      if (stream_queue.size() == 0 && prior_queue.size() == 0 && query_queue.size() == 0
          && expect_queue.size() == 0 && !map_valid) begin
        quiet = quiet + 1;
      end else begin
        quiet = 0;
      end
      if (cycle > limit) begin
        $display("BENCH FAIL watchdog at cycle %0d: %0d stream, %0d prior, %0d query and %0d result words left",
                 cycle, stream_queue.size(), prior_queue.size(), query_queue.size(), expect_queue.size());
        errors = errors + 1;
        break;
      end
    end
  endtask

  initial begin
    rst_n            = 1'b0;
    cycle            = 0;
    errors           = 0;
    stream_gap       = 0;
    stream_period    = 0;
    prior_gap        = 0;
    query_gap        = 0;
    map_gap          = 0;
    group_words_seen = 0;
    result_rows      = 0;
    result_ones      = 0;
    dump_cases       = $test$plusargs("dump");
    #0;

    if (test == "examples") begin
      build_examples();
    end else if (test == "random") begin
      stream_gap = 20;
      prior_gap  = 30;
      query_gap  = 50;
      map_gap    = 40;
      build_random(40, 1'b0);
    end else if (test == "switch") begin
      map_gap = 10;
      build_switch();
    end else if (test == "rate") begin
      build_rate();
    end else if (test == "gaps") begin
      build_gaps();
    end else if (test == "reset") begin
      stream_gap = 10;
      build_random(6, 1'b0);
    end else begin
      $display("BENCH FAIL unknown test %s", test);
      $finish;
    end

    reset_lane(4);

    // The loads go at full rate, the codes a word at a time
    if (test == "gaps") begin
      wait (stream_queue.size() <= 64);
      stream_period = 65;
    end

    if (test == "reset") begin
      // Reset in mid-traffic, then a new run that starts in the first
      // cycle after the reset ends. Memories keep whatever the first run
      // left, so the new run loads every program it uses.
      repeat (1500) @(posedge clk);
      #(period_ns / 4.0);
      rst_n = 1'b0;
      clear_queues();
      stream_gap = 0;
      build_random(8, 1'b1);
      repeat (3) @(posedge clk);
      #(period_ns / 4.0);
      rst_n = 1'b1;
    end

    run_until_done(test == "switch" ? 60000 : 40000);

    if (test == "rate") begin
      $display("FIGURE cycles %0d", last_word_cycle - first_group_cycle);
      if (last_word_cycle - first_group_cycle != rate_cycles) begin
        $display("BENCH FAIL rate: %0d cycles after the first group, %0d at one code a cycle",
                 last_word_cycle - first_group_cycle, rate_cycles);
        errors = errors + 1;
      end
    end

    $display("results: %0d rows, %0d of them 1 before the combine", result_rows, result_ones);
    if (errors == 0 && query_ready === 1'b1) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule

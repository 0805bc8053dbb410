// ---------------------------------------------------------------
// peu_tb.sv  Self-checking top-level testbench of peu
// ---------------------------------------------------------------

`timescale 1ns/1ps

module peu_tb;

  // ===============================================================
  // Settings
  // ===============================================================

  localparam int  LANES             = 8;
  localparam real REG_PERIOD_NS     = 10.0;
  localparam real REG_PHASE_NS      = 3.217;
  localparam int  IDLE_LIMIT        = 20000;
  localparam int  CYCLE_LIMIT       = 2000000;
  localparam int  TAIL_CYCLES       = 300;
  localparam int  ERROR_LIMIT       = 8;
  localparam real SKEW_NS           = 0.05;

  localparam logic [15:0] ADDR_ID          = 16'h0000;
  localparam logic [15:0] ADDR_STATUS      = 16'h0004;
  localparam logic [15:0] ADDR_GROUPS_DONE = 16'h0010;
  localparam logic [15:0] ADDR_QUERY       = 16'h0100;
  localparam logic [31:0] ID_VALUE         = 32'h5045_5503;

  localparam logic [1:0] TYPE_CODES   = 2'd0;
  localparam logic [1:0] TYPE_PRIOR   = 2'd1;
  localparam logic [1:0] TYPE_PAGE    = 2'd2;
  localparam logic [1:0] TYPE_PROGRAM = 2'd3;

  // ===============================================================
  // Clocks and resets
  // ===============================================================

  real  period_ns;
  logic clk       = 1'b0;
  logic reg_clk   = 1'b0;
  logic rst_n     = 1'b0;
  logic reg_rst_n = 1'b0;

  initial begin
    real high_ns;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.943;
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    forever begin
      #(high_ns) clk = 1'b1;
      #(period_ns - high_ns) clk = 1'b0;
    end
  end

  // reg_clk starts at an odd offset so that its edges walk across clk's
  initial begin
    #(REG_PHASE_NS);
    forever #(REG_PERIOD_NS / 2.0) reg_clk = ~reg_clk;
  end

  // ===============================================================
  // Design under test
  // ===============================================================

  logic         in_valid    = 1'b0;
  logic [255:0] in_data     = '0;
  logic [2:0]   in_lane     = '0;
  logic [1:0]   in_type     = '0;
  logic         in_last     = 1'b0;
  logic         out_ready   = 1'b0;
  logic         reg_req     = 1'b0;
  logic         reg_write   = 1'b0;
  logic [15:0]  reg_addr    = '0;
  logic [31:0]  reg_wdata   = '0;
  logic         test_mode   = 1'b0;
  logic         scan_en     = 1'b0;
  logic [8:0]   scan_in     = '0;

  wire          in_ready;
  wire          out_valid;
  wire  [63:0]  out_data;
  wire  [2:0]   out_lane;
  wire  [15:0]  out_group;
  wire          out_last;
  wire          reg_ack;
  wire  [31:0]  reg_rdata;
  wire  [8:0]   scan_out;

  peu dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (in_valid),
    .in_ready  (in_ready),
    .in_data   (in_data),
    .in_lane   (in_lane),
    .in_type   (in_type),
    .in_last   (in_last),
    .out_valid (out_valid),
    .out_ready (out_ready),
    .out_data  (out_data),
    .out_lane  (out_lane),
    .out_group (out_group),
    .out_last  (out_last),
    .reg_clk   (reg_clk),
    .reg_rst_n (reg_rst_n),
    .reg_req   (reg_req),
    .reg_ack   (reg_ack),
    .reg_write (reg_write),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_rdata (reg_rdata),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // ===============================================================
  // Run state and reporting
  // ===============================================================

  string       test_name     = "";
  string       case_folder   = "tests/cases";
  string       case_path     = "";
  int          errors        = 0;
  longint      cycle         = 0;
  longint      start_cycle   = 0;
  longint      last_progress = 0;
  bit          finishing     = 1'b0;

  always @(posedge clk)
    cycle <= cycle + 1;

  function automatic string now();
    return $sformatf("%0.3f ns", $realtime);
  endfunction

  task automatic finish_run();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL with %0d errors", errors);
    $finish;
  endtask

  task automatic fail(input string message);
    errors++;
    $display("BENCH FAIL at %s: %s", now(), message);
    if (errors >= ERROR_LIMIT && !finishing) begin
      finishing = 1'b1;
      finish_run();
    end
  endtask

  task automatic progress();
    last_progress = cycle;
  endtask

  // ===============================================================
  // Reset windows seen from the ports
  // ===============================================================

  // A domain is certainly in reset at a sampling edge when its reset input
  // was low at the fourth and third edges before it: two synchronizer
  // flops, the registered reset stage, then the output register. With
  // test_mode 1 the synchronizers are bypassed, and two edges do.
  logic [3:0] core_reset_history = 4'hF;
  logic [3:0] reg_reset_history  = 4'hF;
  bit         core_reset_acted   = 1'b0;
  bit         reg_reset_acted    = 1'b0;

  wire core_held = test_mode ? core_reset_history[1:0] == 2'b00 : core_reset_history[3:2] == 2'b00;
  wire reg_held  = test_mode ? reg_reset_history[1:0] == 2'b00 : reg_reset_history[3:2] == 2'b00;
  wire core_calm = core_reset_acted && (&core_reset_history) && rst_n;
  wire reg_calm  = reg_reset_acted && (&reg_reset_history) && reg_rst_n;

  // Ingress takes its reset at the fourth edge after rst_n falls, the
  // second with test_mode 1, and in_ready is sampled low from that edge
  // on: at a sampling edge, rst_n was low at the three
  // edges before it, or at the one edge before it, and still is.
  wire ingress_held = !rst_n && (test_mode ? core_reset_history[0] == 1'b0 : core_reset_history[2:0] == 3'b000);

  always @(posedge clk) begin
    core_reset_history <= {core_reset_history[2:0], rst_n};
    if (core_held)
      core_reset_acted <= 1'b1;
  end

  always @(posedge reg_clk) begin
    reg_reset_history <= {reg_reset_history[2:0], reg_rst_n};
    if (reg_held)
      reg_reset_acted <= 1'b1;
  end

  // ===============================================================
  // Port assertions
  // ===============================================================

  // outputs in and out of reset
  always @(posedge clk) begin
    if (core_held && in_ready !== 1'b0)
      fail("in_ready is not low while the core is in reset");
    if (core_held && out_valid !== 1'b0)
      fail("out_valid is not low while the core is in reset");
    if (core_calm && (in_ready !== 1'b0 && in_ready !== 1'b1))
      fail("in_ready is unknown outside reset");
    if (core_calm && (out_valid !== 1'b0 && out_valid !== 1'b1))
      fail("out_valid is unknown outside reset");
  end

  // no beat is taken at the edge at which ingress takes its reset, or later in reset
  always @(posedge clk)
    if (ingress_held && in_ready !== 1'b0)
      fail($sformatf("in_ready is sampled %b at or after the edge at which ingress takes its reset (test_mode %b, rst_n low)",
                     in_ready, test_mode));

  always @(posedge reg_clk)
    if (reg_held && reg_ack !== 1'b0)
      fail("reg_ack is not low while the register port is in reset");

  // egress holds its word until taken
  logic         held_valid = 1'b0;
  logic [63:0]  held_data;
  logic [2:0]   held_lane;
  logic [15:0]  held_group;
  logic         held_last;

  always @(posedge clk) begin
    if (core_calm && held_valid) begin
      if (out_valid !== 1'b1)
        fail("out_valid fell before the word was taken");
      else if (out_data !== held_data || out_lane !== held_lane || out_group !== held_group || out_last !== held_last)
        fail("out_* changed while out_valid was high and out_ready low");
    end
    held_valid <= core_calm && out_valid === 1'b1 && out_ready === 1'b0;
    held_data  <= out_data;
    held_lane  <= out_lane;
    held_group <= out_group;
    held_last  <= out_last;
  end

  // four-phase acknowledge
  logic prior_ack = 1'b0;
  logic prior_req = 1'b0;

  always @(posedge reg_clk) begin
    if (reg_calm) begin
      if (reg_ack === 1'b1 && prior_ack !== 1'b1 && prior_req !== 1'b1)
        fail("reg_ack rose while reg_req was low");
      if (reg_ack !== 1'b1 && prior_ack === 1'b1 && prior_req === 1'b1)
        fail("reg_ack fell while reg_req was still high");
      if (reg_ack !== 1'b0 && reg_ack !== 1'b1)
        fail("reg_ack is unknown outside reset");
    end
    prior_ack <= reg_ack;
    prior_req <= reg_req;
  end

  // ===============================================================
  // Expected egress words
  // ===============================================================

  typedef struct {
    int           epoch;
    logic [15:0]  group;
    logic         last;
    logic [63:0]  data;
    int           line;
  } word_t;

  word_t   expected[LANES][$];
  int      epoch             = 0;
  int      pending_epoch     = 0;
  int      word_index[LANES];
  int      words_seen        = 0;
  int      words_dropped     = 0;
  longint  group_end_cycle[LANES][int];
  int      out_ready_percent = 75;
  bit      out_ready_bursts  = 1'b1;
  int      burst_left        = 0;
  bit      egress_hold       = 1'b0;

  task automatic expect_word(input int lane, input logic [15:0] group, input logic last,
                             input logic [63:0] data, input int line, input int word_epoch);
    word_t word;
    word.epoch = word_epoch;
    word.group = group;
    word.last  = last;
    word.data  = data;
    word.line  = line;
    expected[lane].push_back(word);
  endtask

  function automatic int expected_left();
    int total = 0;
    for (int lane = 0; lane < LANES; lane++)
      total += expected[lane].size();
    return total;
  endfunction

  // egress back-pressure
  always @(posedge clk) begin
    if (egress_hold) begin
      out_ready  <= 1'b0;
    end else if (burst_left > 0) begin
      out_ready  <= 1'b0;
      burst_left <= burst_left - 1;
    end else if (out_ready_bursts && $urandom_range(1999, 0) == 0) begin
      out_ready  <= 1'b0;
      burst_left <= $urandom_range(300, 20);
    end else begin
      out_ready  <= $urandom_range(99, 0) < out_ready_percent;
    end
  end

  // egress monitor
  always @(posedge clk) begin
    if (core_held && pending_epoch > epoch) begin
      epoch = pending_epoch;
      for (int lane = 0; lane < LANES; lane++) begin
        while (expected[lane].size() > 0 && expected[lane][0].epoch < epoch) begin
          void'(expected[lane].pop_front());
          words_dropped++;
        end
        word_index[lane] = 0;
      end
    end
    if (core_reset_acted && out_valid === 1'b1 && out_ready === 1'b1)
      take_word();
  end

  task automatic take_word();
    int    lane = int'(out_lane);
    word_t word;
    progress();
    words_seen++;
    if (expected[lane].size() == 0 || expected[lane][0].epoch > epoch) begin
      fail($sformatf("lane %0d: extra word, group %h word %0d data %h last %b",
                     lane, out_group, word_index[lane], out_data, out_last));
      return;
    end
    word = expected[lane].pop_front();
    if (out_group !== word.group || out_last !== word.last || out_data !== word.data)
      fail($sformatf("lane %0d group %h word %0d (case line %0d): expected data %h last %b, seen data %h last %b group %h",
                     lane, word.group, word_index[lane], word.line, word.data, word.last,
                     out_data, out_last, out_group));
    if (out_last === 1'b1) begin
      word_index[lane] = 0;
      group_end_cycle[lane][int'(out_group)] = cycle;
    end else begin
      word_index[lane]++;
    end
  endtask

  // ===============================================================
  // Ingress driver
  // ===============================================================

  typedef struct {
    bit           gap;
    int           cycles;
    logic [2:0]   lane;
    logic [1:0]   kind;
    logic         last;
    logic [255:0] data;
  } beat_t;

  beat_t  ingress_queue[$];
  int     beats_posted   = 0;
  int     beats_accepted = 0;
  bit     ingress_busy   = 1'b0;

  task automatic post_beat(input int lane, input logic [1:0] kind, input logic last, input logic [255:0] data);
    beat_t beat;
    beat.gap  = 1'b0;
    beat.lane = lane[2:0];
    beat.kind = kind;
    beat.last = last;
    beat.data = data;
    ingress_queue.push_back(beat);
    beats_posted++;
  endtask

  task automatic post_gap(input int cycles);
    beat_t beat;
    beat.gap    = 1'b1;
    beat.cycles = cycles;
    ingress_queue.push_back(beat);
  endtask

  // Stimulus is driven, and registered outputs sampled, a little after
  // each edge, so no simulator can order it against the design's updates.
  task automatic clk_step();
    @(posedge clk);
    #(SKEW_NS);
  endtask

  task automatic reg_step();
    @(posedge reg_clk);
    #(SKEW_NS);
  endtask

  task automatic ingress_drain();
    while (ingress_queue.size() > 0 || ingress_busy)
      clk_step();
  endtask

  function automatic logic [255:0] random_beat();
    logic [255:0] data;
    for (int i = 0; i < 8; i++)
      data[32 * i +: 32] = $urandom;
    return data;
  endfunction

  // in_ready comes from a register, so its value after one edge is the one
  // the next edge samples
  initial begin
    beat_t beat;
    bit    taken;
    clk_step();
    forever begin
      if (ingress_queue.size() == 0) begin
        ingress_busy = 1'b0;
        in_valid = 1'b0;
        in_data  = random_beat();
        in_lane  = 3'($urandom);
        in_type  = 2'($urandom);
        in_last  = 1'($urandom);
        clk_step();
      end else begin
        ingress_busy = 1'b1;
        beat = ingress_queue.pop_front();
        if (beat.gap) begin
          in_valid = 1'b0;
          repeat (beat.cycles) begin
            clk_step();
            progress();
          end
        end else begin
          in_valid = 1'b1;
          in_data  = beat.data;
          in_lane  = beat.lane;
          in_type  = beat.kind;
          in_last  = beat.last;
          do begin
            taken = in_ready === 1'b1;
            clk_step();
          end while (!taken);
          beats_accepted++;
          progress();
        end
      end
    end
  end

  // ===============================================================
  // Register-port master
  // ===============================================================

  int register_done  = 0;
  int case_done      = 0;
  int pushes_refused = 0;
  int ack_edges      = 0;

  task automatic register_raise(input bit write, input logic [15:0] address, input logic [31:0] wdata);
    reg_write = write;
    reg_addr  = address;
    reg_wdata = wdata;
    reg_req   = 1'b1;
  endtask

  // edges counts reg_clk edges from the request to the one that raised reg_ack
  task automatic register_wait_ack(output logic [31:0] rdata, output int edges);
    edges = 0;
    do begin
      reg_step();
      edges++;
    end while (reg_ack !== 1'b1);
    rdata = reg_rdata;
  endtask

  // address and data may change as the request falls
  task automatic register_release();
    reg_req   = 1'b0;
    reg_write = 1'($urandom);
    reg_addr  = 16'($urandom);
    reg_wdata = $urandom;
    do
      reg_step();
    while (reg_ack !== 1'b0);
    reg_step();
    register_done++;
    progress();
  endtask

  // one access, started just after a reg_clk edge
  task automatic register_access(input bit write, input logic [15:0] address,
                                 input logic [31:0] wdata, output logic [31:0] rdata);
    register_raise(write, address, wdata);
    register_wait_ack(rdata, ack_edges);
    register_release();
  endtask

  task automatic register_write(input logic [15:0] address, input logic [31:0] wdata);
    logic [31:0] rdata;
    register_access(1'b1, address, wdata, rdata);
  endtask

  task automatic register_check(input logic [15:0] address, input logic [31:0] value, input string what);
    logic [31:0] rdata;
    register_access(1'b0, address, 32'($urandom), rdata);
    if (rdata !== value)
      fail($sformatf("%s: read of %h gave %h, expected %h", what, address, rdata, value));
  endtask

  task automatic register_read(input logic [15:0] address, output logic [31:0] rdata);
    register_access(1'b0, address, 32'($urandom), rdata);
  endtask

  function automatic bit is_push_address(input logic [15:0] address);
    return address >= ADDR_QUERY && address < ADDR_QUERY + 16'h0080 && address[3:2] == 2'd3;
  endfunction

  // A push to a lane whose three places are full is refused, as STATUS
  // bit 16+n shows, so the case's push is made again once the lane's
  // dispatch place is free, as software does
  task automatic push_until_taken(input logic [15:0] address, input logic [31:0] wdata);
    int          lane = int'((address - ADDR_QUERY) >> 4);
    logic [31:0] status;
    register_write(address, wdata);
    register_read(ADDR_STATUS, status);
    while (status[16 + lane] === 1'b1) begin
      pushes_refused++;
      do
        register_read(ADDR_STATUS, status);
      while (status[8 + lane] === 1'b1);
      register_write(address, wdata);
      register_read(ADDR_STATUS, status);
    end
  endtask

  // ===============================================================
  // Resets
  // ===============================================================

  int resets_done = 0;

  // rst_n falls at a falling edge of clk, so the reset window above and the
  // design's synchronizer take it at the same rising edge
  task automatic core_reset_assert();
    @(negedge clk);
    rst_n         = 1'b0;
    pending_epoch = epoch + 1;
    $display("%s: rst_n asserted", now());
  endtask

  task automatic core_reset_release();
    rst_n = 1'b1;
    $display("%s: rst_n released", now());
    progress();
  endtask

  task automatic core_reset_pulse(input int cycles);
    if (cycles < 2)
      fail($sformatf("core reset of %0d cycles is shorter than two", cycles));
    core_reset_assert();
    repeat (cycles) @(posedge clk);
    #(period_ns * 0.29);
    core_reset_release();
  endtask

  task automatic reg_reset_assert();
    reg_rst_n = 1'b0;
    $display("%s: reg_rst_n asserted", now());
  endtask

  task automatic reg_reset_release();
    reg_rst_n = 1'b1;
    $display("%s: reg_rst_n released", now());
    progress();
  endtask

  task automatic reg_reset_pulse(input int cycles);
    if (cycles < 2)
      fail($sformatf("register-port reset of %0d cycles is shorter than two", cycles));
    @(posedge reg_clk);
    #(REG_PERIOD_NS * 0.41);
    reg_reset_assert();
    repeat (cycles) @(posedge reg_clk);
    #(REG_PERIOD_NS * 0.23);
    reg_reset_release();
  endtask

  // ===============================================================
  // Case file
  // ===============================================================

  typedef struct {
    byte          kind;
    int unsigned  a;
    int unsigned  b;
    int unsigned  c;
    logic [255:0] data;
    int           line;
  } operation_t;

  operation_t ingress_ops[$];
  operation_t register_ops[$];
  int         settings[string];

  task automatic read_case(input string path);
    int           file;
    int           line_number = 0;
    int           resets = 0;
    int           core_epoch = 0;
    string        line;
    string        word;
    int           fields;
    int unsigned  a, b, c;
    logic [255:0] data;
    logic [63:0]  data64;
    operation_t   op;

    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot open case file %s", path));
      finish_run();
    end

    while ($fgets(line, file) > 0) begin
      line_number++;
      if (line.len() == 0 || line[0] == "#" || line[0] == "\n" || line[0] == " ")
        continue;
      op.kind = line[0];
      op.line = line_number;
      op.a    = 0;
      op.b    = 0;
      op.c    = 0;
      op.data = '0;
      case (line[0])
        "B": begin
          fields = $sscanf(line, "B %h %h %h %h", a, b, c, data);
          op.a = a;
          op.b = b;
          op.c = c;
          op.data = data;
          if (fields != 4 || a > 7 || b > 3 || c > 1)
            fail($sformatf("%s line %0d: bad beat", path, line_number));
          ingress_ops.push_back(op);
        end
        "G", "T": begin
          fields = $sscanf(line, "%s %h", word, a);
          op.a = a;
          if (fields != 2)
            fail($sformatf("%s line %0d: bad count", path, line_number));
          ingress_ops.push_back(op);
        end
        "S": begin
          fields = $sscanf(line, "S %h", a);
          op.a = a;
          if (fields != 1)
            fail($sformatf("%s line %0d: bad count", path, line_number));
          register_ops.push_back(op);
        end
        "W", "R": begin
          fields = $sscanf(line, "%s %h %h", word, a, b);
          op.a = a;
          op.b = b;
          if (fields != 3)
            fail($sformatf("%s line %0d: bad register line", path, line_number));
          register_ops.push_back(op);
        end
        "X": begin
          fields = $sscanf(line, "X %s %h", word, b);
          resets++;
          op.b = b;
          op.c = resets;
          if (fields != 2 || (word != "core" && word != "reg"))
            fail($sformatf("%s line %0d: bad reset line", path, line_number));
          op.a = word == "reg";
          // egress runs on through a register-port reset, so its words keep their epoch
          if (word == "core")
            core_epoch++;
          ingress_ops.push_back(op);
          register_ops.push_back(op);
        end
        "E": begin
          fields = $sscanf(line, "E %h %h %h %h", a, b, c, data64);
          if (fields != 4 || a > 7 || c > 1)
            fail($sformatf("%s line %0d: bad expected word", path, line_number));
          else
            expect_word(a, 16'(b), 1'(c), data64, line_number, core_epoch);
        end
        "F": begin
          fields = $sscanf(line, "F %s %d", word, a);
          if (fields != 2)
            fail($sformatf("%s line %0d: bad setting", path, line_number));
          settings[word] = a;
        end
        default:
          fail($sformatf("%s line %0d: unknown line '%s'", path, line_number, line));
      endcase
    end
    $fclose(file);
  endtask

  // ===============================================================
  // Case threads
  // ===============================================================

  int ingress_barrier  = 0;
  int register_barrier = 0;

  task automatic ingress_thread();
    foreach (ingress_ops[i]) begin
      case (ingress_ops[i].kind)
        "B": post_beat(ingress_ops[i].a, 2'(ingress_ops[i].b), 1'(ingress_ops[i].c), ingress_ops[i].data);
        "G": post_gap(ingress_ops[i].a);
        "T": begin
          ingress_drain();
          while (case_done < int'(ingress_ops[i].a))
            clk_step();
        end
        "X": begin
          ingress_drain();
          ingress_barrier = ingress_ops[i].c;
          wait (register_barrier == ingress_barrier);
          if (ingress_ops[i].a == 0)
            core_reset_pulse(ingress_ops[i].b);
          else
            reg_reset_pulse(ingress_ops[i].b);
          resets_done = ingress_ops[i].c;
        end
        default: ;
      endcase
    end
    ingress_drain();
  endtask

  task automatic register_thread();
    logic [31:0] rdata;
    reg_step();
    foreach (register_ops[i]) begin
      case (register_ops[i].kind)
        "W": begin
          if (is_push_address(16'(register_ops[i].a)))
            push_until_taken(16'(register_ops[i].a), register_ops[i].b);
          else
            register_write(16'(register_ops[i].a), register_ops[i].b);
          case_done++;
        end
        "R": begin
          register_read(16'(register_ops[i].a), rdata);
          if (rdata !== register_ops[i].b)
            fail($sformatf("case line %0d: read of %h gave %h, expected %h",
                           register_ops[i].line, 16'(register_ops[i].a), rdata, register_ops[i].b));
          case_done++;
        end
        "S": begin
          while (beats_accepted < int'(register_ops[i].a))
            reg_step();
        end
        "X": begin
          register_barrier = register_ops[i].c;
          wait (resets_done == register_barrier);
          reg_step();
        end
        default: ;
      endcase
    end
  endtask

  // ===============================================================
  // Throughput figure
  // ===============================================================

  // Each lane is timed from the last word of the group before the window to
  // the last word of the window's last group, so the egress latency cancels.
  task automatic report_throughput();
    int     first  = settings.exists("window_first_group") ? settings["window_first_group"] : -1;
    int     last   = settings.exists("window_last_group") ? settings["window_last_group"] : -1;
    int     rows   = settings.exists("rows_per_group") ? settings["rows_per_group"] : 0;
    int     groups = last - first + 1;
    real    rate   = 0.0;
    longint values = 0;
    longint start_latest;
    longint end_earliest;

    if (first < 1 || groups < 1 || rows < 1) begin
      fail("the case sets no throughput window (rows_per_group, window_first_group, window_last_group)");
      return;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      longint begin_cycle;
      longint end_cycle;
      if (!group_end_cycle[lane].exists(first - 1) || !group_end_cycle[lane].exists(last)) begin
        fail($sformatf("lane %0d did not finish the groups of the throughput window", lane));
        return;
      end
      begin_cycle = group_end_cycle[lane][first - 1];
      end_cycle   = group_end_cycle[lane][last];
      values += longint'(groups) * rows;
      rate   += 1000.0 * groups * rows / real'(end_cycle - begin_cycle);
      $display("window of lane %0d: %0d values in %0d cycles", lane, groups * rows, end_cycle - begin_cycle);
      if (end_cycle - begin_cycle > longint'(groups) * rows)
        fail($sformatf("lane %0d lost %0d cycles in the window, where the source order of the rate allows none",
                       lane, end_cycle - begin_cycle - longint'(groups) * rows));
      if (lane == 0 || begin_cycle > start_latest)
        start_latest = begin_cycle;
      if (lane == 0 || end_cycle < end_earliest)
        end_earliest = end_cycle;
    end
    if (settings.exists("window_values") && values != settings["window_values"])
      fail($sformatf("the window holds %0d values, the case states %0d", values, settings["window_values"]));
    if (end_earliest - start_latest < longint'(groups - 1) * rows)
      fail("the lanes' windows do not overlap, so the eight lanes were not busy together");
    $display("FIGURE values_per_kcycle %0.3f", rate);
  endtask

  // ===============================================================
  // Watchdog
  // ===============================================================

  always @(posedge clk) begin
    if (!finishing && cycle - last_progress > IDLE_LIMIT) begin
      finishing = 1'b1;
      fail($sformatf("watchdog: no progress for %0d cycles (%0d words still expected, %0d beats queued, %0d register operations done)",
                     IDLE_LIMIT, expected_left(), ingress_queue.size(), register_done));
      finish_run();
    end
    if (!finishing && cycle > CYCLE_LIMIT) begin
      finishing = 1'b1;
      fail($sformatf("watchdog: run exceeded %0d cycles", CYCLE_LIMIT));
      finish_run();
    end
  end

  // ===============================================================
  // Bench-driven reset cases
  // ===============================================================

  localparam int PROBE_SLOT = 7;

  function automatic logic [15:0] query_address(input int lane, input int index);
    return ADDR_QUERY + 16'(16 * lane + 4 * index);
  endfunction

  // probe values for the pattern '%a%': entry 3 holds 'a' past its length
  function automatic logic [255:0] probe_entry(input int index);
    logic [255:0] entry = '0;
    case (index)
      0: begin entry[7:0]  = "a";    entry[252:248] = 5'd1; end
      1: begin entry[23:0] = "dcb";  entry[252:248] = 5'd3; end
      2: begin entry[31:0] = "azyx"; entry[252:248] = 5'd4; end
      default: begin entry[7:0] = "a"; entry[252:248] = 5'd0; end
    endcase
    return entry;
  endfunction

  function automatic bit probe_match(input int index);
    return index == 0 || index == 2;
  endfunction

  // dictionary entries 0 to 3, and '%a%' in slot 0 and the probe slot
  task automatic post_probe_loads(input int lane);
    logic [255:0] program_low  = '0;
    logic [255:0] program_high = '0;
    program_low[7:0]  = "a";
    program_high[32]  = 1'b1;
    post_beat(lane, TYPE_PAGE, 1'b0, 256'd0);
    for (int index = 0; index < 4; index++)
      post_beat(lane, TYPE_PAGE, index == 3, probe_entry(index));
    for (int i = 0; i < 2; i++) begin
      post_beat(lane, TYPE_PROGRAM, 1'b0, i == 0 ? 256'd0 : 256'(PROBE_SLOT));
      post_beat(lane, TYPE_PROGRAM, 1'b0, program_low);
      post_beat(lane, TYPE_PROGRAM, 1'b1, program_high);
    end
  endtask

  // codes beats waiting to be paced, per lane
  beat_t paced[LANES][$];
  int    paced_width[LANES];

  // one group of random probe codes, with its expected words, queued for post_paced
  task automatic pace_probe_group(input int lane, input int width, input int rows, input logic [15:0] group);
    logic [255:0] data   = '0;
    logic [63:0]  word   = '0;
    int           bit_at = 0;
    int           beats  = (rows * width + 255) / 256;
    int           code;
    beat_t        beat;
    beat.gap  = 1'b0;
    beat.lane = lane[2:0];
    beat.kind = TYPE_CODES;
    paced_width[lane] = width;
    for (int row = 0; row < rows; row++) begin
      code = width == 1 ? $urandom_range(1, 0) : $urandom_range(3, 0);
      word[row % 64] = probe_match(code);
      if (row % 64 == 63 || row == rows - 1) begin
        expect_word(lane, group, row == rows - 1, word, 0, pending_epoch);
        word = '0;
      end
      for (int b = 0; b < width; b++) begin
        data[bit_at] = (code >> b) & 1;
        bit_at++;
        if (bit_at == 256 || (row == rows - 1 && b == width - 1)) begin
          beat.last = --beats == 0;
          beat.data = bit_at == 256 ? data : data | (random_beat() << bit_at);
          paced[lane].push_back(beat);
          data   = '0;
          bit_at = 0;
        end
      end
    end
  endtask

  // Beats go out in proportion to each lane's code width, as the source
  // order of the rate asks, so no lane's queue holds up the others.
  task automatic post_paced();
    int  next[LANES];
    int  pick;
    real due;
    real best;
    for (int lane = 0; lane < LANES; lane++)
      next[lane] = 0;
    forever begin
      pick = -1;
      for (int lane = 0; lane < LANES; lane++) begin
        if (next[lane] < paced[lane].size()) begin
          due = next[lane] * 256.0 / paced_width[lane];
          if (pick < 0 || due < best) begin
            pick = lane;
            best = due;
          end
        end
      end
      if (pick < 0)
        break;
      ingress_queue.push_back(paced[pick][next[pick]]);
      beats_posted++;
      next[pick]++;
    end
    for (int lane = 0; lane < LANES; lane++)
      paced[lane].delete();
  endtask

  task automatic post_probe_group(input int lane, input int width, input int rows, input logic [15:0] group);
    pace_probe_group(lane, width, rows, group);
    post_paced();
  endtask

  task automatic stage_descriptor(input int lane, input int width, input int slot, input int rows,
                                  input int groups, input logic [15:0] first);
    register_write(query_address(lane, 0), 32'(width) | 32'(slot) << 4);
    register_write(query_address(lane, 1), 32'(rows - 1));
    register_write(query_address(lane, 2), 32'(first) | 32'(groups - 1) << 16);
  endtask

  task automatic push_descriptor(input int lane);
    register_write(query_address(lane, 3), 32'($urandom));
  endtask

  task automatic wait_lane_done(input int lane);
    while (expected[lane].size() > 0)
      clk_step();
    reg_step();
  endtask

  // ---------------------------------------------------------------
  // Core reset in each phase of the handshake
  // ---------------------------------------------------------------

  // A query on a lane that a core reset left empty: a descriptor that
  // software did not push after the reset would take the query's first
  // codes message as its own group and send a word that no group expects
  localparam logic [15:0] EMPTY_PROBE_GROUP = 16'h0C00;

  task automatic probe_lane_empty(input int lane, input string what);
    logic [15:0] group = EMPTY_PROBE_GROUP + 16'(lane);
    post_probe_loads(lane);
    stage_descriptor(lane, 2, PROBE_SLOT, 64, 1, group);
    push_descriptor(lane);
    post_probe_group(lane, 2, 64, group);
    wait_lane_done(lane);
    register_check(ADDR_STATUS, 32'h0, {what, ", after a query on the lane"});
    register_check(ADDR_GROUPS_DONE + 16'(4 * lane), 32'h1, {what, ", GROUPS_DONE after a query on the lane"});
  endtask

  // Phases: 0 reset before the request rises, 1 a set delay after it rises
  // and before reg_ack, 2 with reg_ack high, 3 after the request falls,
  // 4 after the handshake ends, 5 reset just before a reg_clk edge and the
  // request raised after it and before that edge, so that the core sees
  // the request at the edge at which it takes the reset.
  //
  // A push raised at least one reg_clk period and three clk periods before
  // rst_n falls is acknowledged after the reset and pushes nothing; one
  // raised after rst_n fell is performed after the reset, with the reset
  // staging values (width 1, slot 0, op 0, constant prior 0, one row,
  // group 0); in between either outcome is allowed, and STATUS must show
  // the one the core took.
  task automatic core_reset_in_phase(input bit push, input int phase, input int lane, input real delay_ns);
    logic [15:0] address      = push ? query_address(lane, 3) : query_address(lane, 1);
    logic [31:0] value        = 32'($urandom);
    logic [31:0] rdata;
    logic [31:0] status;
    bit          reset_on     = 1'b0;
    bit          released     = 1'b0;
    bit          access_done  = 1'b0;
    bit          ack_after    = 1'b0;
    bit          ack_in_reset = 1'b0;
    bit          either       = 1'b0;
    real         raised_ns    = 0.0;
    real         fell_ns      = 0.0;
    real         lead_ns;
    real         bound_ns     = REG_PERIOD_NS + 3.0 * period_ns;
    bit          performed_after;
    string       access       = push ? "QUERY_PUSH" : "QUERY_ROWS write";
    string       what         = $sformatf("core reset in phase %0d (%0.1f ns) of a %s on lane %0d",
                                          phase, phase == 1 ? delay_ns : 0.0, access, lane);

    fork
      // reset
      begin
        case (phase)
          0: ;
          1: begin
            wait (reg_req === 1'b1);
            #(delay_ns);
          end
          2: wait (reg_ack === 1'b1);
          3: wait (reg_req === 1'b0 && reg_ack === 1'b1);
          4: wait (access_done);
          default: begin
            @(posedge reg_clk);
            #(REG_PERIOD_NS - 2.2);
          end
        endcase
        #1.0;
        core_reset_assert();
        fell_ns  = $realtime;
        reset_on = 1'b1;
        repeat (40) @(posedge clk);
        #(period_ns * 0.29);
        core_reset_release();
        released = 1'b1;
      end
      // access
      begin
        if (phase == 0) begin
          wait (reset_on);
          reg_step();
        end else if (phase == 5) begin
          wait (reset_on);
          #(SKEW_NS);
        end
        register_raise(1'b1, address, value);
        raised_ns = $realtime;
        register_wait_ack(rdata, ack_edges);
        ack_after    = released;
        ack_in_reset = reset_on && !released;
        if (phase == 2)
          repeat (2) reg_step();
        register_release();
        access_done = 1'b1;
      end
    join
    lead_ns = fell_ns - raised_ns;

    // a request acknowledged before the reset ended is cleared with the core
    case (phase)
      0, 5:    performed_after = 1'b1;
      1: begin
        performed_after = push ? 1'b0 : ack_after;
        either          = push && lead_ns < bound_ns;
      end
      default: performed_after = 1'b0;
    endcase
    if ((phase == 0 || phase == 5) && !ack_after)
      fail($sformatf("%s: reg_ack rose before the core left reset", what));
    if (phase == 1 || phase == 5)
      $display("%s: raised %0.3f ns %s rst_n fell, acknowledged %s", what, lead_ns < 0.0 ? -lead_ns : lead_ns,
               lead_ns < 0.0 ? string'("after") : string'("before"),
               ack_after ? string'("after the reset") : ack_in_reset ? string'("in the reset") : string'("before the reset"));

    // first access after the reset, then the effect
    if (!released)
      wait (released);
    reg_step();
    if (!push) begin
      register_check(address, performed_after ? value & 32'h3FFF : 32'h0, what);
    end else begin
      register_read(ADDR_STATUS, status);
      if (either) begin
        performed_after = status[lane] === 1'b1;
        $display("%s: raised %0.3f ns before rst_n fell, under %0.3f ns, %s", what, lead_ns, bound_ns,
                 performed_after ? string'("performed after the reset") : string'("pushed nothing"));
      end
      if (status !== (performed_after ? 32'(1) << lane : 32'h0))
        fail($sformatf("%s: STATUS after the reset %h, expected %h (%s)", what, status,
                       performed_after ? 32'(1) << lane : 32'h0,
                       performed_after ? string'("the push performed after the reset") : string'("nothing pushed")));
      // the reset staging values: one row of width 1, program slot 0, op 0, constant prior 0, group 0
      if (performed_after) begin
        post_probe_loads(lane);
        post_probe_group(lane, 1, 1, 16'h0000);
        wait_lane_done(lane);
        register_check(ADDR_STATUS, 32'h0, {what, ", after its group"});
      end
      register_check(ADDR_GROUPS_DONE + 16'(4 * lane), 32'(performed_after), what);
      if (!performed_after)
        probe_lane_empty(lane, what);
    end
  endtask

  // A lane holds three descriptors whose codes are not sent, the master
  // pushes a fourth, and rst_n falls while that push may still be open.
  // After the reset no lane holds a descriptor that software did not push
  // after it.
  task automatic core_reset_full_push(input int lane, input int cycles, input real delay_ns);
    logic [15:0] first    = 16'h4400 + 16'(16 * lane);
    logic [31:0] rdata;
    logic [31:0] status;
    real         raised_ns;
    real         fell_ns;
    string       what     = $sformatf("core reset of %0d cycles %0.1f ns after a fourth push to lane %0d", cycles, delay_ns, lane);

    // three places full, no codes sent
    for (int k = 0; k < 3; k++) begin
      stage_descriptor(lane, 4, PROBE_SLOT, 100 + k, 1, first + 16'(k));
      push_descriptor(lane);
    end
    register_read(ADDR_STATUS, status);
    if (status !== (32'(1) << lane | 32'(1) << (8 + lane)))
      fail($sformatf("%s: STATUS with three descriptors pushed %h, expected %h", what, status,
                     32'(1) << lane | 32'(1) << (8 + lane)));
    stage_descriptor(lane, 6, PROBE_SLOT, 120, 1, first + 16'd3);

    fork
      // reset
      begin
        wait (reg_req === 1'b1);
        #(delay_ns);
        core_reset_assert();
        fell_ns = $realtime;
        repeat (cycles) @(posedge clk);
        #(period_ns * 0.29);
        core_reset_release();
      end
      // the fourth push
      begin
        register_raise(1'b1, query_address(lane, 3), 32'($urandom));
        raised_ns = $realtime;
        register_wait_ack(rdata, ack_edges);
        register_release();
      end
    join
    $display("%s: raised %0.3f ns before rst_n fell", what, fell_ns - raised_ns);

    reg_step();
    register_check(ADDR_STATUS, 32'h0, {what, ": STATUS after the reset"});
    register_check(ADDR_GROUPS_DONE + 16'(4 * lane), 32'h0, {what, ": GROUPS_DONE after the reset"});
    probe_lane_empty(lane, what);
  endtask

  // A push held by the master across a core reset while reg_rst_n is
  // pulsed: before rst_n falls (when 0), during the core reset (1) or after
  // it, while the core settles (2). rst_n falls 45 ns after the push rises
  // in the first case, with the front end in reset, and 13 ns after it in
  // the others, where the core reset clears the acknowledge before the
  // front end captures it. The mark of a push raised before a core reset
  // follows the port's reg_req, so a reset of the front end does not undo
  // it: the push pushes nothing.
  task automatic core_reset_push_reg_reset(input int lane, input int when);
    logic [31:0] rdata;
    bit          released = 1'b0;
    real         raised_ns;
    real         fell_ns;
    string       what     = $sformatf("QUERY_PUSH on lane %0d held across a core reset, reg_rst_n pulsed %s", lane,
                                      when == 0 ? string'("before rst_n fell") :
                                      when == 1 ? string'("in the core reset") : string'("after the core reset"));

    fork
      // core reset
      begin
        wait (reg_req === 1'b1);
        #(when == 0 ? 45.0 : 13.0);
        core_reset_assert();
        fell_ns = $realtime;
        repeat (40) @(posedge clk);
        #(period_ns * 0.29);
        core_reset_release();
        released = 1'b1;
      end
      // register-port reset
      begin
        wait (reg_req === 1'b1);
        case (when)
          0: #(12.0);
          1: begin
            wait (rst_n === 1'b0);
            #(10.0);
          end
          default: begin
            wait (released);
            #(5.0);
          end
        endcase
        reg_reset_assert();
        repeat (3) @(posedge reg_clk);
        #(REG_PERIOD_NS * 0.23);
        reg_reset_release();
      end
      // the push
      begin
        register_raise(1'b1, query_address(lane, 3), 32'($urandom));
        raised_ns = $realtime;
        register_wait_ack(rdata, ack_edges);
        register_release();
      end
    join
    $display("%s: raised %0.3f ns before rst_n fell, acknowledged %0.3f ns after it", what, fell_ns - raised_ns, $realtime - fell_ns);

    reg_step();
    register_check(ADDR_STATUS, 32'h0, {what, ": STATUS after the resets"});
    register_check(ADDR_GROUPS_DONE + 16'(4 * lane), 32'h0, {what, ": GROUPS_DONE after the resets"});
    probe_lane_empty(lane, what);
  endtask

  // ---------------------------------------------------------------
  // Core reset alone in mid-traffic
  // ---------------------------------------------------------------

  task automatic core_reset_mid_traffic();
    logic [31:0] value       = 32'($urandom);
    int          seen_before = words_seen;

    for (int lane = 0; lane < LANES; lane++) begin
      post_probe_loads(lane);
      stage_descriptor(lane, 2 + lane, PROBE_SLOT, 300 + 40 * lane, 2, 16'h2000 + 16'(16 * lane));
      push_descriptor(lane);
    end
    for (int lane = 0; lane < LANES; lane++) begin
      pace_probe_group(lane, 2 + lane, 300 + 40 * lane, 16'h2000 + 16'(16 * lane));
      pace_probe_group(lane, 2 + lane, 300 + 40 * lane, 16'h2001 + 16'(16 * lane));
    end
    post_paced();
    ingress_drain();
    while (words_seen - seen_before < 30)
      clk_step();

    // the next beat and request start in the first cycle after the reset
    core_reset_pulse(20);
    post_beat(3, TYPE_PAGE, 1'b0, 256'd0);
    reg_step();
    register_write(query_address(3, 0), value);
    register_check(query_address(3, 0), value & 32'h1FFF, "QUERY_CTRL after a core reset");
    register_check(ADDR_STATUS, 32'h0, "STATUS after a core reset in mid-traffic");
    for (int lane = 0; lane < LANES; lane++)
      register_check(ADDR_GROUPS_DONE + 16'(4 * lane), 32'h0, "GROUPS_DONE after a core reset");

    // the page begun above, then a fresh query
    for (int index = 0; index < 4; index++)
      post_beat(3, TYPE_PAGE, index == 3, probe_entry(index));
    post_probe_loads(3);
    stage_descriptor(3, 9, PROBE_SLOT, 333, 1, 16'h3000);
    push_descriptor(3);
    post_probe_group(3, 9, 333, 16'h3000);
    wait_lane_done(3);
    register_check(ADDR_STATUS, 32'h0, "STATUS after the query that follows a core reset");
    register_check(ADDR_GROUPS_DONE + 16'(4 * 3), 32'h1, "GROUPS_DONE after the query that follows a core reset");
  endtask

  // ---------------------------------------------------------------
  // Register-port resets
  // ---------------------------------------------------------------

  // reg_rst_n falls while the master holds reg_req for a push, before reg_ack
  task automatic reg_reset_during_push(input int lane, input int offset);
    logic [31:0] rdata;
    fork
      begin
        wait (reg_req === 1'b1);
        repeat (offset) reg_step();
        #1.0;
        reg_reset_assert();
        repeat (3) @(posedge reg_clk);
        #(REG_PERIOD_NS * 0.23);
        reg_reset_release();
      end
      begin
        register_raise(1'b1, query_address(lane, 3), 32'($urandom));
        register_wait_ack(rdata, ack_edges);
        register_release();
      end
    join
  endtask

  task automatic reg_resets_mid_traffic(input int ack_latency);
    int          offsets = ack_latency - 1 < LANES - 1 ? ack_latency - 1 : LANES - 1;
    logic [31:0] done_before[LANES];
    logic [31:0] rdata;
    logic [31:0] value;
    logic [31:0] status = 32'h0;

    // traffic on lane 7 throughout
    post_probe_loads(7);
    stage_descriptor(7, 9, PROBE_SLOT, 1500, 1, 16'h7700);
    push_descriptor(7);
    post_probe_group(7, 9, 1500, 16'h7700);
    for (int lane = 0; lane < LANES; lane++)
      register_read(ADDR_GROUPS_DONE + 16'(4 * lane), done_before[lane]);

    // a push held through each reset, which falls before reg_ack rises
    for (int offset = 0; offset < offsets; offset++) begin
      stage_descriptor(offset, 2 + offset, PROBE_SLOT, 90 + 7 * offset, 1, 16'h5000 + 16'(offset));
      reg_reset_during_push(offset, offset);
      status |= 32'(1) << offset;
    end
    register_read(ADDR_STATUS, rdata);
    if ((rdata & 32'h7F7F) !== status)
      fail($sformatf("STATUS after pushes held through register-port resets: %h, expected %h", rdata & 32'h7F7F, status));

    // exactly one descriptor each
    for (int offset = 0; offset < offsets; offset++) begin
      post_probe_loads(offset);
      pace_probe_group(offset, 2 + offset, 90 + 7 * offset, 16'h5000 + 16'(offset));
    end
    post_paced();
    for (int offset = 0; offset < offsets; offset++)
      wait_lane_done(offset);
    register_read(ADDR_STATUS, rdata);
    if ((rdata & 32'h7F7F) !== 32'h0)
      fail($sformatf("STATUS after the held pushes' groups: %h, a push was performed twice", rdata));
    for (int offset = 0; offset < offsets; offset++)
      register_check(ADDR_GROUPS_DONE + 16'(4 * offset), done_before[offset] + 1,
                     $sformatf("GROUPS_DONE of lane %0d after a push held through a register-port reset", offset));

    // reset with no request, then an access in the first cycle after it
    reg_reset_pulse(3);
    reg_step();
    register_check(ADDR_ID, ID_VALUE, "ID right after a register-port reset");
    value = 32'($urandom);
    register_write(query_address(6, 2), value);
    register_check(query_address(6, 2), value, "QUERY_GROUPS after a register-port reset");

    // reset after the request fell, with reg_ack still high
    value = 32'($urandom);
    fork
      begin
        wait (reg_req === 1'b1);
        wait (reg_req === 1'b0);
        #1.0;
        reg_reset_assert();
        repeat (3) @(posedge reg_clk);
        #(REG_PERIOD_NS * 0.23);
        reg_reset_release();
      end
      begin
        register_raise(1'b1, query_address(6, 1), value);
        register_wait_ack(rdata, ack_edges);
        register_release();
      end
    join
    wait (reg_rst_n === 1'b1);
    reg_step();
    register_check(query_address(6, 1), value & 32'h3FFF, "QUERY_ROWS written just before a register-port reset");

    wait_lane_done(7);
    register_check(ADDR_GROUPS_DONE + 16'(4 * 7), done_before[7] + 1, "GROUPS_DONE of the lane that ran through register-port resets");
  endtask

  // ---------------------------------------------------------------
  // Resets with and without test_mode
  // ---------------------------------------------------------------

  // The reset edges, counted from the change of a reset
  // input, made between edges. A port's value after an edge is the one
  // that the next edge samples, so a port first sampled low at edge N is
  // low after edge N-1. The first edge at which a domain works is the one
  // after which an output shows it: in_ready rises at the core's first
  // edge with ingress idle, and the front end takes a held request at its
  // first edge.
  task automatic core_reset_edges(input bit test, input int lane);
    int          ready_edge = test ? 2 : 4;
    int          valid_edge = test ? 3 : 5;
    int          work_edge  = test ? 2 : 4;
    int          ready_low  = 0;
    int          valid_low  = 0;
    int          working    = 0;
    logic [15:0] group      = 16'h7E00 + 16'(test);
    string       mode       = test ? "with test_mode 1" : "with test_mode 0";

    // a word held at egress, ingress idle
    egress_hold = 1'b1;
    post_probe_loads(lane);
    stage_descriptor(lane, 3, PROBE_SLOT, 70, 1, group);
    push_descriptor(lane);
    post_probe_group(lane, 3, 70, group);
    ingress_drain();
    while (out_valid !== 1'b1)
      clk_step();
    repeat (4) clk_step();
    test_mode = test;
    repeat (2) clk_step();
    if (in_ready !== 1'b1)
      fail($sformatf("%s: in_ready is not high with ingress idle before the reset", mode));

    // the value held before each edge is the one it samples
    core_reset_assert();
    for (int edges = 1; edges <= 8; edges++) begin
      if (ready_low == 0 && in_ready === 1'b0)
        ready_low = edges;
      if (valid_low == 0 && out_valid === 1'b0)
        valid_low = edges;
      clk_step();
    end
    @(negedge clk);
    core_reset_release();
    for (int edges = 1; edges <= 8 && working == 0; edges++) begin
      clk_step();
      if (in_ready === 1'b1)
        working = edges;
    end
    $display("%s: in_ready first sampled low at edge %0d and out_valid at edge %0d after rst_n fell, the core works from edge %0d after it rose",
             mode, ready_low, valid_low, working);
    if (ready_low != ready_edge)
      fail($sformatf("%s: in_ready first sampled low at edge %0d after rst_n fell, at edge %0d expected", mode, ready_low, ready_edge));
    if (valid_low != valid_edge)
      fail($sformatf("%s: out_valid first sampled low at edge %0d after rst_n fell, at edge %0d expected", mode, valid_low, valid_edge));
    if (working != work_edge)
      fail($sformatf("%s: the core works from edge %0d after rst_n rose (in_ready rose), from edge %0d expected",
                     mode, working, work_edge));

    // an access and a beat in the first cycle after the reset
    egress_hold = 1'b0;
    post_beat(lane, TYPE_PAGE, 1'b0, 256'd0);
    register_check(ADDR_GROUPS_DONE + 16'(4 * lane), 32'h0, {"GROUPS_DONE after a core reset ", mode});
    for (int index = 0; index < 4; index++)
      post_beat(lane, TYPE_PAGE, index == 3, probe_entry(index));
    test_mode = 1'b0;
    post_probe_loads(lane);
    stage_descriptor(lane, 5, PROBE_SLOT, 90, 1, group + 16'h0010);
    push_descriptor(lane);
    post_probe_group(lane, 5, 90, group + 16'h0010);
    wait_lane_done(lane);
    register_check(ADDR_GROUPS_DONE + 16'(4 * lane), 32'h1, {"GROUPS_DONE after the group that follows a core reset ", mode});
  endtask

  // reg_rst_n falls while the master holds a read with reg_ack high. An
  // idle port takes a request raised just after an edge at the next edge,
  // and the core's answer to it and to a held request it has performed
  // both cross in one reg_clk period, so the held read's answer after the
  // reset comes as many edges after the front end's first working edge
  // as the idle read's after the edge that took it.
  task automatic reg_reset_edges(input bit test);
    int          ack_edge  = test ? 2 : 4;
    int          work_edge = test ? 1 : 3;
    int          ack_low   = 0;
    int          answer    = 0;
    int          working;
    logic [31:0] rdata;
    string       mode      = test ? "with test_mode 1" : "with test_mode 0";

    test_mode = test;
    repeat (4) reg_step();
    register_raise(1'b0, ADDR_ID, 32'($urandom));
    register_wait_ack(rdata, answer);
    #(REG_PERIOD_NS * 0.37);
    reg_reset_assert();
    for (int edges = 1; edges <= 6; edges++) begin
      if (ack_low == 0 && reg_ack === 1'b0)
        ack_low = edges;
      reg_step();
    end
    reg_reset_release();

    // the held read is answered again after the reset
    register_wait_ack(rdata, ack_edges);
    working = ack_edges - (answer - 1);
    $display("%s: reg_ack first sampled low at edge %0d after reg_rst_n fell; the held read answered after edge %0d after it rose, an idle read after edge %0d, so the front end works from edge %0d",
             mode, ack_low, ack_edges, answer, working);
    if (ack_low != ack_edge)
      fail($sformatf("%s: reg_ack first sampled low at edge %0d after reg_rst_n fell, at edge %0d expected", mode, ack_low, ack_edge));
    if (working != work_edge)
      fail($sformatf("%s: the front end works from edge %0d after reg_rst_n rose (the held read answered after edge %0d), from edge %0d expected",
                     mode, working, ack_edges, work_edge));
    if (rdata !== ID_VALUE)
      fail($sformatf("%s: read held through a register-port reset gave %h", mode, rdata));
    register_release();
    test_mode = 1'b0;
    register_check(ADDR_ID, ID_VALUE, {"ID after a register-port reset ", mode});
  endtask

  // ---------------------------------------------------------------
  // Codes messages of the wrong length
  // ---------------------------------------------------------------

  // A probe group whose codes message has beats added or removed. Added
  // beats can follow a gap, so that they arrive after the group has ended.
  // A group that is not evaluated has no expected words, so any word of it
  // fails the run.
  task automatic post_sized_group(input int lane, input int width, input int rows, input logic [15:0] group,
                                  input int beats_added, input int gap, input bit evaluated);
    int words_before = expected[lane].size();

    pace_probe_group(lane, width, rows, group);
    if (!evaluated)
      while (expected[lane].size() > words_before)
        void'(expected[lane].pop_back());
    if (beats_added < 0) begin
      repeat (-beats_added)
        void'(paced[lane].pop_back());
      paced[lane][paced[lane].size() - 1].last = 1'b1;
    end else if (beats_added > 0) begin
      paced[lane][paced[lane].size() - 1].last = 1'b0;
    end
    post_paced();

    if (beats_added > 0 && gap > 0)
      post_gap(gap);
    for (int i = 0; i < beats_added; i++)
      post_beat(lane, TYPE_CODES, i == beats_added - 1, random_beat());
  endtask

  localparam int STOPPED_CYCLES = 2000;

  task automatic codes_length_errors(input int lane, input int other);
    logic [15:0] done_address = ADDR_GROUPS_DONE + 16'(4 * lane);
    logic [31:0] done_before;
    logic [31:0] rdata;

    // beats past the length, dropped during the group and after it
    post_probe_loads(lane);
    stage_descriptor(lane, 3, PROBE_SLOT, 150, 3, 16'h6000);
    push_descriptor(lane);
    post_sized_group(lane, 3, 150, 16'h6000, 1, 0, 1'b1);
    post_sized_group(lane, 3, 150, 16'h6001, 2, 400, 1'b1);
    post_sized_group(lane, 3, 150, 16'h6002, 0, 0, 1'b1);
    wait_lane_done(lane);
    register_read(done_address, done_before);

    // one beat short: the lane stops in that group, other lanes run on
    stage_descriptor(lane, 1, PROBE_SLOT, 300, 2, 16'h6100);
    push_descriptor(lane);
    post_sized_group(lane, 1, 300, 16'h6100, -1, 0, 1'b0);
    post_sized_group(lane, 1, 300, 16'h6101, 0, 0, 1'b0);
    ingress_drain();
    post_probe_loads(other);
    stage_descriptor(other, 4, PROBE_SLOT, 200, 1, 16'h6180);
    push_descriptor(other);
    post_probe_group(other, 4, 200, 16'h6180);
    wait_lane_done(other);
    repeat (STOPPED_CYCLES) begin
      clk_step();
      progress();
    end
    register_read(ADDR_STATUS, rdata);
    if (rdata[lane] !== 1'b1)
      fail($sformatf("lane %0d is not busy after a short codes message: STATUS %h", lane, rdata));
    register_check(done_address, done_before, "GROUPS_DONE after a short codes message");
    if (in_ready !== 1'b1)
      fail("in_ready is low although the stopped lane's queues took all its beats");

    // recovery by a core reset
    core_reset_pulse(20);
    reg_step();
    post_probe_loads(lane);
    stage_descriptor(lane, 5, PROBE_SLOT, 120, 1, 16'h6200);
    push_descriptor(lane);
    post_probe_group(lane, 5, 120, 16'h6200);
    wait_lane_done(lane);
    register_check(done_address, 32'h1, "GROUPS_DONE of the first group after a short codes message and a core reset");
  endtask

  // ---------------------------------------------------------------
  // Core reset while ingress takes beats
  // ---------------------------------------------------------------

  // One-beat messages, dictionary pages without entries and prior bitmaps
  // of one beat, spread over the lanes so that ingress takes them on most
  // cycles, with rst_n falling among them. in_ready must be sampled low
  // from the edge at which ingress takes its reset, whether a beat is
  // taken at the edge before it or not (port assertion on ingress_held).
  // Beats still queued are dropped; the one the source holds goes in
  // after the reset as a whole message.
  task automatic core_reset_in_ingress(input int offset);
    int    base  = beats_accepted;
    string taken = "";

    for (int i = 0; i < 40; i++)
      post_beat((i + offset) % LANES, (i + offset) % 3 == 1 ? TYPE_PRIOR : TYPE_PAGE, 1'b1, random_beat());
    while (beats_accepted < base + 12 + offset)
      clk_step();
    core_reset_assert();
    // the beat class each edge takes, sampled between edges
    for (int edges = 1; edges <= 5; edges++) begin
      taken = {taken, in_valid === 1'b1 && in_ready === 1'b1 ? (in_type == TYPE_PRIOR ? "P" : "S") : "-"};
      @(negedge clk);
    end
    ingress_queue.delete();
    repeat (16) @(posedge clk);
    #(period_ns * 0.29);
    core_reset_release();
    $display("core reset %0d beats into ingress traffic: beats taken at edges 1 to 5 after rst_n fell %s", 12 + offset, taken);
    ingress_drain();
  endtask

  // ---------------------------------------------------------------
  // Push to a full lane
  // ---------------------------------------------------------------

  // A push to a lane whose three places are full is acknowledged at once,
  // pushes nothing and sets STATUS bit 16+n until a push to lane n is
  // taken. Here the full lane's codes
  // wait at ingress behind another lane's codes, which wait for that
  // lane's descriptor, so a push that waited for the full lane would hold
  // the register port that the other descriptor needs.
  localparam int HELD_ROWS    = 1000;
  localparam int STALL_CYCLES = 200;
  localparam int REFUSE_LIMIT = 400;
  localparam int POLL_LIMIT   = 500;

  task automatic push_to_full_lane(input int lane, input int other);
    logic [15:0] first        = 16'h3A00;
    logic [15:0] held_first   = 16'h7A00;
    logic [7:0]  lanes        = 8'(1) << lane | 8'(1) << other;
    logic [31:0] mask         = {8'h00, lanes, lanes, lanes};
    logic [31:0] done_before;
    logic [31:0] other_before;
    logic [31:0] status;
    int          percent      = out_ready_percent;
    bit          bursts       = out_ready_bursts;
    int          held_posted;
    int          stalled      = 0;
    int          polls        = 0;
    bit          acked        = 1'b0;

    // egress always ready
    out_ready_percent = 100;
    out_ready_bursts  = 1'b0;
    register_read(ADDR_GROUPS_DONE + 16'(4 * lane), done_before);
    register_read(ADDR_GROUPS_DONE + 16'(4 * other), other_before);

    // both lanes loaded, then three descriptors fill the lane's three places
    post_probe_loads(lane);
    post_probe_loads(other);
    ingress_drain();
    for (int k = 0; k < 3; k++) begin
      stage_descriptor(lane, 9, PROBE_SLOT, 300, 1, first + 16'(k));
      push_descriptor(lane);
    end
    register_read(ADDR_STATUS, status);
    if ((status & mask) !== (32'(1) << lane | 32'(1) << (8 + lane)))
      fail($sformatf("push to a full lane: STATUS with three descriptors on lane %0d is %h, expected %h",
                     lane, status & mask, 32'(1) << lane | 32'(1) << (8 + lane)));

    // the other lane's codes before its descriptor, and the lane's codes behind them
    for (int k = 0; k < 3; k++)
      pace_probe_group(other, 9, HELD_ROWS, held_first + 16'(k));
    post_paced();
    held_posted = beats_posted;
    for (int k = 0; k < 3; k++)
      pace_probe_group(lane, 9, 300, first + 16'(k));
    post_paced();
    for (int i = 0; i < 20 * STALL_CYCLES && stalled < STALL_CYCLES; i++) begin
      clk_step();
      stalled = in_ready === 1'b0 ? stalled + 1 : 0;
    end
    register_read(ADDR_STATUS, status);
    $display("push to a full lane: in_ready %b for %0d cycles with %0d of %0d beats taken, the last %0d lane %0d's, STATUS %h",
             in_ready, stalled, beats_accepted, beats_posted, beats_posted - held_posted, lane, status);
    if (stalled < STALL_CYCLES || beats_accepted >= held_posted)
      fail($sformatf("push to a full lane: ingress did not stop on lane %0d's codes (in_ready low for %0d cycles, %0d beats taken, lane %0d's from beat %0d)",
                     other, stalled, beats_accepted, lane, held_posted));

    // staging writes to the full lane refuse nothing, and the fourth push is acknowledged and refused
    stage_descriptor(lane, 5, PROBE_SLOT, 200, 1, first + 16'd3);
    register_read(ADDR_STATUS, status);
    if ((status & mask) !== (32'(1) << lane | 32'(1) << (8 + lane)))
      fail($sformatf("push to a full lane: STATUS after staging writes to lane %0d is %h, expected %h",
                     lane, status & mask, 32'(1) << lane | 32'(1) << (8 + lane)));
    fork
      begin
        push_descriptor(lane);
        acked = 1'b1;
      end
      begin
        for (int i = 0; i < REFUSE_LIMIT && !acked; i++)
          reg_step();
        if (!acked)
          fail($sformatf("push to a full lane: QUERY_PUSH %0d is not acknowledged %0d reg_clk cycles after it was raised, with lane %0d's three places full",
                         lane, REFUSE_LIMIT, lane));
      end
    join
    register_read(ADDR_STATUS, status);
    $display("push to a full lane: in_ready %b after the refused push, STATUS %h", in_ready, status);
    if ((status & mask) !== (32'(1) << lane | 32'(1) << (8 + lane) | 32'(1) << (16 + lane)))
      fail($sformatf("push to a full lane: STATUS after the refused push %h, expected %h (bit %0d refused, bit %0d dispatch holds lane %0d)",
                     status & mask, 32'(1) << lane | 32'(1) << (8 + lane) | 32'(1) << (16 + lane), 16 + lane, 8 + lane, lane));
    register_check(query_address(lane, 0), 32'(5) | 32'(PROBE_SLOT) << 4, "QUERY_CTRL after a refused push");
    register_check(query_address(lane, 1), 32'(199), "QUERY_ROWS after a refused push");
    register_check(query_address(lane, 2), 32'(first + 16'd3), "QUERY_GROUPS after a refused push");

    // the other lane's descriptor lets ingress go on
    stage_descriptor(other, 9, PROBE_SLOT, HELD_ROWS, 3, held_first);
    push_descriptor(other);

    // the refused push made again once dispatch no longer holds the lane
    do begin
      register_read(ADDR_STATUS, status);
      polls++;
      if (status[16 + lane] !== 1'b1)
        fail($sformatf("push to a full lane: STATUS %h lost bit %0d before a push to lane %0d was taken", status, 16 + lane, lane));
    end while (status[8 + lane] !== 1'b0 && status[16 + lane] === 1'b1 && polls < POLL_LIMIT);
    if (status[8 + lane] !== 1'b0 && status[16 + lane] === 1'b1)
      fail($sformatf("push to a full lane: STATUS %h keeps bit %0d after %0d reads, with lane %0d's descriptor pushed",
                     status, 8 + lane, polls, other));
    push_descriptor(lane);
    register_read(ADDR_STATUS, status);
    if (status[16 + lane] !== 1'b0)
      fail($sformatf("push to a full lane: STATUS %h keeps bit %0d after the push to lane %0d was taken", status, 16 + lane, lane));
    post_probe_group(lane, 5, 200, first + 16'd3);

    // every row of both lanes
    wait_lane_done(other);
    wait_lane_done(lane);
    register_read(ADDR_STATUS, status);
    if ((status & mask) !== 32'h0)
      fail($sformatf("push to a full lane: STATUS after all groups %h", status & mask));
    register_check(ADDR_GROUPS_DONE + 16'(4 * lane), done_before + 4, "push to a full lane: GROUPS_DONE of the full lane");
    register_check(ADDR_GROUPS_DONE + 16'(4 * other), other_before + 3, "push to a full lane: GROUPS_DONE of the other lane");
    out_ready_percent = percent;
    out_ready_bursts  = bursts;
  endtask

  // ---------------------------------------------------------------
  // Run
  // ---------------------------------------------------------------

  task automatic handshake_reset_run();
    int ack_latency = 0;
    int lane        = 0;

    reg_step();
    for (int i = 0; i < 3; i++) begin
      register_check(ADDR_ID, ID_VALUE, "ID");
      if (ack_edges > ack_latency)
        ack_latency = ack_edges;
    end
    $display("register read acknowledged %0d reg_clk edges after the request", ack_latency);

    // phase 1 walks the reset from the rising request to the acknowledge
    for (int push = 0; push < 2; push++) begin
      core_reset_in_phase(push, 0, lane++ % LANES, 0.0);
      for (int step = 0; step < ack_latency; step++)
        core_reset_in_phase(push, 1, lane++ % LANES, step * REG_PERIOD_NS + (push ? 2.5 : 7.5));
      for (int phase = 2; phase < 6; phase++)
        core_reset_in_phase(push, phase, lane++ % LANES, 0.0);
    end
    $display("%s: cycle %0d, core resets after a fourth push to a full lane", now(), cycle);
    for (int cycles = 2; cycles <= 7; cycles++)
      core_reset_full_push(lane++ % LANES, cycles, 12.5 + 10.0 * (cycles - 2));
    for (int when = 0; when < 3; when++)
      core_reset_push_reg_reset(lane++ % LANES, when);
    $display("%s: cycle %0d, core resets while ingress takes beats", now(), cycle);
    for (int offset = 0; offset < 8; offset++)
      core_reset_in_ingress(offset);
    core_reset_pulse(8);
    $display("%s: cycle %0d, core reset in mid-traffic", now(), cycle);
    core_reset_mid_traffic();
    $display("%s: cycle %0d, register-port resets in mid-traffic", now(), cycle);
    reg_resets_mid_traffic(ack_latency);
    $display("%s: cycle %0d, resets with and without test_mode", now(), cycle);
    for (int test = 0; test < 2; test++) begin
      core_reset_edges(test, 5 + test);
      reg_reset_edges(test);
    end
    $display("%s: cycle %0d, codes messages of the wrong length", now(), cycle);
    codes_length_errors(0, 1);
    $display("%s: cycle %0d, a push to a full lane whose codes wait behind another lane's", now(), cycle);
    push_to_full_lane(3, 7);
  endtask

  // ===============================================================
  // Main sequence
  // ===============================================================

  task automatic wait_egress_empty();
    while (expected_left() > 0)
      clk_step();
    repeat (TAIL_CYCLES) clk_step();
  endtask

  initial begin
    for (int lane = 0; lane < LANES; lane++)
      word_index[lane] = 0;
    if (!$value$plusargs("test=%s", test_name)) begin
      fail("no +test=NAME given");
      finish_run();
    end
    if (test_name == "workload") begin
      out_ready_percent = 100;
      out_ready_bursts  = 1'b0;
    end

    if (test_name != "handshake_reset") begin
      void'($value$plusargs("cases=%s", case_folder));
      case_path = {case_folder, "/", test_name, ".vec"};
      read_case(case_path);
      if (settings.exists("out_ready_percent"))
        out_ready_percent = settings["out_ready_percent"];
      if (settings.exists("out_ready_bursts"))
        out_ready_bursts = settings["out_ready_bursts"] != 0;
    end

    // power-on reset of both domains
    repeat (6) @(posedge reg_clk);
    #(REG_PERIOD_NS * 0.31);
    reg_rst_n = 1'b1;
    @(posedge clk);
    #(period_ns * 0.43);
    rst_n = 1'b1;
    start_cycle = cycle;
    progress();
    if (!core_reset_acted || !reg_reset_acted)
      fail("the power-on reset was not seen to act");

    if (test_name == "handshake_reset") begin
      handshake_reset_run();
    end else begin
      fork
        ingress_thread();
        register_thread();
      join
    end
    wait_egress_empty();

    if (words_dropped > 0)
      $display("%0d expected words were dropped by core resets", words_dropped);
    $display("%0d egress words checked, %0d beats sent, %0d register operations, %0d pushes refused and made again",
             words_seen, beats_accepted, register_done, pushes_refused);
    if (test_name == "workload")
      report_throughput();
    $display("FIGURE cycles %0d", cycle - start_cycle);
    finishing = 1'b1;
    finish_run();
  end

endmodule

// ---------------------------------------------------------------
// peu_combine.sv  Bitmap word register, banks, prior and drain
// ---------------------------------------------------------------

module peu_combine
  import peu_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // Stage 7 row
  input  logic                   row7_valid,
  input  logic                   row7_first_group,
  input  logic                   row7_bank,

  // Stage 8 row
  input  logic                   row8_valid,
  input  logic                   row8_last_group,
  input  logic                   row8_bank,
  input  logic                   result,
  output logic                   bitmap_write,

  // Group assignment and start
  input  logic                   assign_valid,
  input  logic                   assign_bank,
  input  logic [15:0]            assign_group,
  input  logic [13:0]            assign_rows,
  input  logic [1:0]             assign_op,
  input  logic                   assign_prior_bank,
  input  logic                   assign_prior_value,
  input  logic                   assign_last_query,
  input  logic                   group_start,
  input  logic                   group_bank,
  output logic [1:0]             bank_free,
  output logic [1:0]             bank_ready,
  output logic [1:0][13:0]       bank_rows,
  output logic [1:0]             bank_last_query,

  // Prior class head
  input  logic                   prior_valid,
  input  logic [63:0]            prior_data,
  input  logic                   prior_last,
  output logic                   prior_pop,

  // Merger
  output logic                   map_valid,
  input  logic                   map_ready,
  output logic [63:0]            map_data,
  output logic                   map_last,
  output logic [15:0]            map_group,

  // Bank macros A and B
  output logic [1:0]             macro_enable,
  output logic [1:0]             macro_write,
  output logic [1:0][7:0]        macro_address,
  output logic [1:0][63:0]       macro_write_data,
  input  logic [1:0][63:0]       macro_read_data
);

  localparam logic [1:0] OP_AND_NOT = 2'd3;

  logic checks_armed;

  peu_check_arm u_check_arm (
    .clk   (clk),
    .rst_n (rst_n),
    .armed (checks_armed)
  );

  // ---------------------------------------------------------------
  // Bank states and group fields
  // ---------------------------------------------------------------
  // Group n of the lane uses bank n mod 2. A bank goes free, fill
  // (prior words), ready, active (the group's rows) and drain in turn,
  // and every engine below serves the banks in group order.
  wire  [1:0][2:0]  state;
  wire  [1:0][15:0] info_group;
  wire  [1:0][13:0] info_rows;
  wire  [1:0][1:0]  info_op;
  wire  [1:0]       info_prior_bank;
  wire  [1:0]       info_prior_value;
  wire  [1:0]       info_last_query;

  logic             fill_pointer;
  logic             fill_done;
  logic             writeback_go;
  logic             writeback_bank;
  logic             writeback_last;
  logic             drain_pointer;
  logic             drain_read;
  logic             drain_final;

  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic [2:0]  bank_state;
    logic [15:0] group;
    logic [13:0] rows;
    logic [1:0]  op;
    logic        prior_bank;
    logic        prior_value;
    logic        last_query;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        bank_state <= BANK_FREE;
      end else begin
        case (bank_state)
          BANK_FREE: begin
            if (assign_valid && assign_bank == 1'(b)) begin
              bank_state <= BANK_FILL;
            end
          end
          BANK_FILL: begin
            if (fill_done && fill_pointer == 1'(b)) begin
              bank_state <= BANK_READY;
            end
          end
          BANK_READY: begin
            if (group_start && group_bank == 1'(b)) begin
              bank_state <= BANK_ACTIVE;
            end
          end
          BANK_ACTIVE: begin
            if (writeback_go && writeback_last && writeback_bank == 1'(b)) begin
              bank_state <= BANK_DRAIN;
            end
          end
          BANK_DRAIN: begin
            if (drain_read && drain_final && drain_pointer == 1'(b)) begin
              bank_state <= BANK_FREE;
            end
          end
          default: begin
            bank_state <= BANK_FREE;
          end
        endcase
      end
    end

    always_ff @(posedge clk) begin
      if (assign_valid && assign_bank == 1'(b)) begin
        group       <= assign_group;
        rows        <= assign_rows;
        op          <= assign_op;
        prior_bank  <= assign_prior_bank;
        prior_value <= assign_prior_value;
        last_query  <= assign_last_query;
      end
    end

    assign state[b]            = bank_state;
    assign info_group[b]       = group;
    assign info_rows[b]        = rows;
    assign info_op[b]          = op;
    assign info_prior_bank[b]  = prior_bank;
    assign info_prior_value[b] = prior_value;
    assign info_last_query[b]  = last_query;
    assign bank_free[b]        = bank_state == BANK_FREE;
    assign bank_ready[b]       = bank_state == BANK_READY;
  end

  assign bank_rows       = info_rows;
  assign bank_last_query = info_last_query;

  // ---------------------------------------------------------------
  // Prior fill
  // ---------------------------------------------------------------
  // A prior message fills words 0 to rows/64 of its group's bank and
  // the rest of the message is dropped. A constant prior needs no words.
  logic       fill_active;
  logic       fill_writing;
  logic       fill_drop;
  logic [7:0] fill_word;
  logic       fill_final;

  assign fill_active  = state[fill_pointer] == BANK_FILL && !fill_drop;
  assign fill_writing = fill_active && info_prior_bank[fill_pointer] && prior_valid;
  assign fill_final   = fill_word == info_rows[fill_pointer][13:6] || prior_last;
  assign fill_done    = fill_active && (!info_prior_bank[fill_pointer] || (fill_writing && fill_final));
  assign prior_pop    = fill_writing || (fill_drop && prior_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_pointer <= 1'b0;
      fill_word    <= '0;
      fill_drop    <= 1'b0;
    end else begin
      if (fill_done) begin
        fill_pointer <= !fill_pointer;
        fill_word    <= '0;
        fill_drop    <= fill_writing && !prior_last;
      end else if (fill_writing) begin
        fill_word    <= fill_word + 1'b1;
      end else if (fill_drop && prior_valid && prior_last) begin
        fill_drop    <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------
  // Prior read, stage 7
  // ---------------------------------------------------------------
  // The first row of each word reads its prior word in stage 7, and the
  // macro output feeds the word register in stage 8.
  logic [13:0] row7;
  logic [13:0] next_row7;
  logic        prior_read;

  assign row7       = row7_first_group ? 14'd0 : next_row7;
  assign prior_read = row7_valid && row7[5:0] == 6'd0 && info_prior_bank[row7_bank];

  always_ff @(posedge clk) begin
    if (row7_valid) begin
      next_row7 <= row7 + 1'b1;
    end
  end

  // ---------------------------------------------------------------
  // Bitmap word register, stage 8
  // ---------------------------------------------------------------
  logic [13:0] row8;
  logic [63:0] word;
  logic [63:0] base;
  logic [63:0] initial_word;
  logic        prior_bit;
  logic        combined;
  logic        word_clk;

  always_ff @(posedge clk) begin
    row8 <= row7;
  end

  assign initial_word = info_prior_bank[row8_bank] ? macro_read_data[row8_bank]
                                                   : {64{info_prior_value[row8_bank]}};
  assign base         = row8[5:0] == 6'd0 ? initial_word : word;
  assign prior_bit    = base[row8[5:0]];

  always_comb begin
    case (info_op[row8_bank])
      OP_AND:     combined = prior_bit && result;
      OP_OR:      combined = prior_bit || result;
      OP_AND_NOT: combined = prior_bit && !result;
      default:    combined = result;
    endcase
  end

  assign bitmap_write = row8_valid;

  peu_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (row8_valid),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    for (int i = 0; i < WORD_BITS; i++) begin
      word[i] <= 6'(i) == row8[5:0] ? combined : base[i];
    end
  end

  // ---------------------------------------------------------------
  // Write-back
  // ---------------------------------------------------------------
  // A word is written back in the cycle after its last row. When a
  // prior read holds the same bank that cycle, the write waits one
  // cycle, and the next word's first row reaches the register no
  // earlier than that.
  logic       writeback_pending;
  logic [7:0] writeback_address;

  assign writeback_go = writeback_pending && !(prior_read && row7_bank == writeback_bank);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      writeback_pending <= 1'b0;
    end else if (row8_valid && (row8[5:0] == 6'd63 || row8_last_group)) begin
      writeback_pending <= 1'b1;
    end else if (writeback_go) begin
      writeback_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (row8_valid && (row8[5:0] == 6'd63 || row8_last_group)) begin
      writeback_bank    <= row8_bank;
      writeback_address <= row8[13:6];
      writeback_last    <= row8_last_group;
    end
  end

  // ---------------------------------------------------------------
  // Drain
  // ---------------------------------------------------------------
  // A drain read lands in the output register when that is free, else
  // in a two-word skid queue, and starts only when there is room for it.
  // Bits past a group's last row may hold prior bits and leave as 0.
  logic [7:0]       drain_word;
  logic             inflight;
  logic             inflight_bank;
  logic             inflight_last;
  logic [15:0]      inflight_group;
  logic [5:0]       inflight_limit;
  logic [63:0]      inflight_mask;
  logic [63:0]      inflight_data;
  logic [1:0]       skid_count;
  logic             skid_read;
  logic             skid_write;
  logic             output_load;
  logic             output_fill;
  logic             skid_push;
  logic             skid_pop;
  logic             output_clk;

  wire  [1:0][63:0] skid_data;
  wire  [1:0]       skid_last;
  wire  [1:0][15:0] skid_group;

  assign drain_final = drain_word == info_rows[drain_pointer][13:6];
  assign drain_read  = state[drain_pointer] == BANK_DRAIN
                       && {1'b0, skid_count} + {2'd0, map_valid} + {2'd0, inflight} < 3'd3;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_pointer <= 1'b0;
      drain_word    <= '0;
      inflight      <= 1'b0;
    end else begin
      inflight <= drain_read;
      if (drain_read && drain_final) begin
        drain_pointer <= !drain_pointer;
        drain_word    <= '0;
      end else if (drain_read) begin
        drain_word    <= drain_word + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    inflight_bank  <= drain_pointer;
    inflight_last  <= drain_final;
    inflight_group <= info_group[drain_pointer];
    inflight_limit <= drain_final ? info_rows[drain_pointer][5:0] : 6'd63;
  end

  for (genvar i = 0; i < WORD_BITS; i++) begin : g_mask
    assign inflight_mask[i] = 6'(i) <= inflight_limit;
  end

  assign inflight_data = macro_read_data[inflight_bank] & inflight_mask;

  // Skid queue
  assign output_load = !map_valid || map_ready;
  assign output_fill = output_load && (skid_count != 2'd0 || inflight);
  assign skid_pop    = output_load && skid_count != 2'd0;
  assign skid_push   = inflight && !(output_load && skid_count == 2'd0);

  for (genvar e = 0; e < 2; e++) begin : g_skid
    logic        entry_clk;
    logic [63:0] data;
    logic        last;
    logic [15:0] group;

    peu_clock_gate u_gate (
      .clk         (clk),
      .enable      (skid_push && skid_write == 1'(e)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data  <= inflight_data;
      last  <= inflight_last;
      group <= inflight_group;
    end

    assign skid_data[e]  = data;
    assign skid_last[e]  = last;
    assign skid_group[e] = group;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_count <= '0;
      skid_read  <= 1'b0;
      skid_write <= 1'b0;
      map_valid  <= 1'b0;
    end else begin
      skid_count <= skid_count + 2'(skid_push) - 2'(skid_pop);
      if (skid_pop) begin
        skid_read <= !skid_read;
      end
      if (skid_push) begin
        skid_write <= !skid_write;
      end
      if (output_load) begin
        map_valid <= output_fill;
      end
    end
  end

  // Output register
  peu_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (output_fill),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (skid_count != 2'd0) begin
      map_data  <= skid_data[skid_read];
      map_last  <= skid_last[skid_read];
      map_group <= skid_group[skid_read];
    end else begin
      map_data  <= inflight_data;
      map_last  <= inflight_last;
      map_group <= inflight_group;
    end
  end

  // ---------------------------------------------------------------
  // Bank ports
  // ---------------------------------------------------------------
  // Addresses and write data are selected by the bank's state, so only
  // the enables wait for the engines' decisions.
  for (genvar b = 0; b < 2; b++) begin : g_port
    logic fill_access;
    logic read_access;
    logic write_access;
    logic drain_access;

    assign fill_access  = fill_writing && fill_pointer == 1'(b);
    assign read_access  = prior_read && row7_bank == 1'(b);
    assign write_access = writeback_go && writeback_bank == 1'(b);
    assign drain_access = drain_read && drain_pointer == 1'(b);

    assign macro_enable[b]     = fill_access || read_access || write_access || drain_access;
    assign macro_write[b]      = fill_access || write_access;
    assign macro_address[b]    = state[b] == BANK_FILL   ? fill_word
                               : state[b] == BANK_DRAIN  ? drain_word
                               : read_access             ? row7[13:6]
                               : writeback_address;
    assign macro_write_data[b] = state[b] == BANK_FILL ? prior_data : word;

    // Each bank serves one engine at a time
    assert property (@(posedge clk) disable iff (!checks_armed)
        $onehot0({fill_access, read_access, write_access, drain_access}));
  end

  // ---------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------
  assert property (@(posedge clk) disable iff (!checks_armed)
      row8_valid && (row8[5:0] == 6'd63 || row8_last_group) |-> !writeback_pending || writeback_go);
  assert property (@(posedge clk) disable iff (!checks_armed) prior_read |-> state[row7_bank] == BANK_ACTIVE);
  assert property (@(posedge clk) disable iff (!checks_armed) writeback_go |-> state[writeback_bank] == BANK_ACTIVE);

endmodule

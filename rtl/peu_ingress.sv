// ---------------------------------------------------------------
// peu_ingress.sv  Ingress register and steering by credits
// ---------------------------------------------------------------

module peu_ingress #(
  parameter int STREAM_BEATS = 2,
  parameter int PRIOR_BEATS  = 1
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         reset_ahead_n,
  input  logic         scan_en,

  // Ingress port
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [255:0] in_data,
  input  logic [2:0]   in_lane,
  input  logic [1:0]   in_type,
  input  logic         in_last,

  // Beat to every gearbox
  output logic [255:0] beat_data,
  output logic [1:0]   beat_type,
  output logic         beat_last,
  output logic [7:0]   write_stream,
  output logic [7:0]   write_prior,

  // Credits back from the gearboxes
  input  logic [7:0]   free_stream,
  input  logic [7:0]   free_prior
);

  logic checks_armed;

  peu_check_arm u_check_arm (
    .clk   (clk),
    .rst_n (rst_n),
    .armed (checks_armed)
  );

  localparam int STREAM_BITS = $clog2(STREAM_BEATS + 1);
  localparam int PRIOR_BITS  = $clog2(PRIOR_BEATS + 1);

  localparam logic [1:0] TYPE_PRIOR = 2'd1;

  logic                   take;
  logic                   head_free;
  logic                   take_open;
  logic                   hold_open;
  logic                   open_next;
  logic                   head_open;
  logic                   pop;
  logic                   held;
  logic                   head_clk;
  logic                   head_valid;
  logic [2:0]             head_lane;
  logic                   head_prior;
  logic                   in_prior;
  logic [7:0]             returned_stream;
  logic [7:0]             returned_prior;
  logic [STREAM_BITS-1:0] stream_credit      [8];
  logic [STREAM_BITS-1:0] stream_credit_next [8];
  logic [PRIOR_BITS-1:0]  prior_credit       [8];
  logic [PRIOR_BITS-1:0]  prior_credit_next  [8];
  logic [7:0]             stream_open;
  logic [7:0]             prior_open;
  logic [7:0]             take_stream;
  logic [7:0]             take_prior;
  logic [7:0]             hold_stream;
  logic [7:0]             hold_prior;

  // ---------------------------------------------------------------
  // Head register
  // ---------------------------------------------------------------
  // in_ready promises that the head is empty or leaves at this edge,
  // so a beat taken here always has a place. The head's registers load
  // at every edge where in_ready is high, through a gate enabled by
  // head_open, a register copy of in_ready beside the gate, so that
  // in_valid reaches only head_valid, in_ready and the steering decode.
  // A load without in_valid loses nothing, since the head is empty or
  // leaving then, and head_valid still follows take: no beat field is
  // used without head_valid (checks below).
  assign take = in_valid && in_ready;
  assign pop  = |{write_stream, write_prior};

  peu_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_open),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    beat_data  <= in_data;
    beat_type  <= in_type;
    beat_last  <= in_last;
    head_lane  <= in_lane;
    head_prior <= in_type == TYPE_PRIOR;
  end

  // ---------------------------------------------------------------
  // Credits
  // ---------------------------------------------------------------
  // A credit is one free queue entry of a gearbox. It is spent when the
  // beat leaves the head and comes back two cycles after the entry
  // empties, through the gearbox's free register and the return
  // register here.
  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      stream_credit_next[lane] = stream_credit[lane]
                               - STREAM_BITS'(write_stream[lane])
                               + STREAM_BITS'(returned_stream[lane]);
      prior_credit_next[lane]  = prior_credit[lane]
                               - PRIOR_BITS'(write_prior[lane])
                               + PRIOR_BITS'(returned_prior[lane]);
      stream_open[lane]        = reset_ahead_n && stream_credit_next[lane] != '0;
      prior_open[lane]         = reset_ahead_n && prior_credit_next[lane] != '0;
    end
  end

  // ---------------------------------------------------------------
  // Steering
  // ---------------------------------------------------------------
  // The head's beat leaves at the next edge when its lane and class hold
  // a credit, and the write strobes are registered with that decision.
  // A beat taken now is steered from the port's own lane and type, so
  // the input path is a decode and a select.
  assign in_prior = in_type == TYPE_PRIOR;
  assign held     = head_valid && !pop;

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      take_stream[lane] = in_lane == 3'(lane) && !in_prior && stream_open[lane];
      take_prior[lane]  = in_lane == 3'(lane) && in_prior && prior_open[lane];
      hold_stream[lane] = held && head_lane == 3'(lane) && !head_prior && stream_open[lane];
      hold_prior[lane]  = held && head_lane == 3'(lane) && head_prior && prior_open[lane];
    end
  end

  // reset_ahead_n is the core reset one edge ahead of rst_n. It clears the
  // credits and the head's free state, so in_ready is already low at the
  // edge at which the head takes its reset, and it stays off the late
  // in_valid and in_type inputs.
  // The port's lane selects its credit flags, which are early, so in_lane
  // and in_type pass a select alone on the way to in_ready
  assign take_open = in_prior ? prior_open[in_lane] : stream_open[in_lane];
  assign hold_open = held && (head_prior ? prior_open[head_lane] : stream_open[head_lane]);
  assign head_free = reset_ahead_n && !held;
  assign open_next = take ? take_open : head_free || hold_open;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid      <= 1'b0;
      in_ready        <= 1'b0;
      head_open       <= 1'b0;
      write_stream    <= '0;
      write_prior     <= '0;
      returned_stream <= '0;
      returned_prior  <= '0;
      for (int lane = 0; lane < 8; lane++) begin
        stream_credit[lane] <= STREAM_BITS'(STREAM_BEATS);
        prior_credit[lane]  <= PRIOR_BITS'(PRIOR_BEATS);
      end
    end else begin
      head_valid      <= take || held;
      in_ready        <= open_next;
      head_open       <= open_next;
      write_stream    <= take ? take_stream : hold_stream;
      write_prior     <= take ? take_prior : hold_prior;
      returned_stream <= free_stream;
      returned_prior  <= free_prior;
      for (int lane = 0; lane < 8; lane++) begin
        stream_credit[lane] <= stream_credit_next[lane];
        prior_credit[lane]  <= prior_credit_next[lane];
      end
    end
  end

  // ---------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------
  assert property (@(posedge clk) disable iff (!checks_armed) $onehot0({write_stream, write_prior}));
  assert property (@(posedge clk) disable iff (!checks_armed) pop |-> head_valid);
  assert property (@(posedge clk) disable iff (!checks_armed) take |-> !head_valid || pop);
  // The head loads whenever head_open is high: it equals in_ready, so a load never
  // overwrites a beat that stays
  assert property (@(posedge clk) disable iff (!checks_armed) head_open == in_ready);
  assert property (@(posedge clk) disable iff (!checks_armed) head_open |-> !head_valid || pop);
  // No beat field is used without head_valid: the gearboxes read the beat only under a
  // write strobe, which needs head_valid (above), the hold decision reads head_lane and
  // head_prior only while held, which needs head_valid, and a beat in use is known
  assert property (@(posedge clk) disable iff (!checks_armed) held |-> head_valid);
  assert property (@(posedge clk) disable iff (!checks_armed)
                   pop |-> !$isunknown({beat_data, beat_type, beat_last, head_lane, head_prior}));

endmodule

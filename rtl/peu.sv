// ---------------------------------------------------------------
// peu.sv  Kington-PEU top with eight lane partitions
// ---------------------------------------------------------------

module peu (
  // Core clock and reset
  input  logic         clk,
  input  logic         rst_n,

  // Ingress
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [255:0] in_data,
  input  logic [2:0]   in_lane,
  input  logic [1:0]   in_type,
  input  logic         in_last,

  // Egress
  output logic         out_valid,
  input  logic         out_ready,
  output logic [63:0]  out_data,
  output logic [2:0]   out_lane,
  output logic [15:0]  out_group,
  output logic         out_last,

  // Register port
  input  logic         reg_clk,
  input  logic         reg_rst_n,
  input  logic         reg_req,
  output logic         reg_ack,
  input  logic         reg_write,
  input  logic [15:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic [31:0]  reg_rdata,

  // Test
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [8:0]   scan_in,
  output logic [8:0]   scan_out
);

  // Gearbox queue depths in beats. Stream: a lane's codes come in bursts
  // of at most two beats, one burst in 512/W cycles, and the lane has
  // taken the earlier burst's words into its own buffer long before the
  // next. Prior: a lane needs at most one prior beat per 16-row group,
  // and an entry can be written again eight cycles after its last write.
  localparam int STREAM_BEATS = 2;
  localparam int PRIOR_BEATS  = 1;

  logic         core_reset_sync_n;
  logic         core_reset_n;
  logic         front_reset_sync_n;
  logic         front_reset_n;
  logic         ingress_reset_n;
  logic         merge_reset_n;
  logic         register_reset_n;
  logic [7:0]   lane_reset_n;

  logic [255:0] beat_data;
  logic [1:0]   beat_type;
  logic         beat_last;
  logic [7:0]   write_stream;
  logic [7:0]   write_prior;
  logic [7:0]   free_stream;
  logic [7:0]   free_prior;

  logic [7:0]   word_valid;
  logic [1:0]   word_ready        [8];
  logic [63:0]  word_data         [8];
  logic [1:0]   word_type         [8];
  logic [7:0]   word_last;

  logic [7:0]   query_valid;
  logic [7:0]   query_ready;
  logic [3:0]   query_width       [8];
  logic [4:0]   query_slot        [8];
  logic [1:0]   query_op          [8];
  logic [7:0]   query_prior_bank;
  logic [7:0]   query_prior_value;
  logic [13:0]  query_rows        [8];
  logic [15:0]  query_groups      [8];
  logic [15:0]  query_first       [8];

  logic [7:0]   map_valid;
  logic [7:0]   map_ready;
  logic [63:0]  map_data          [8];
  logic [7:0]   map_last;
  logic [15:0]  map_group         [8];

  logic [7:0]   slice_valid;
  logic [63:0]  slice_data        [8];
  logic [7:0]   slice_last;
  logic [15:0]  slice_group       [8];
  logic [7:0]   pop;
  logic [7:0]   group_done;

  logic         port_request;
  logic         front_request;
  logic         front_write;
  logic [13:0]  front_address;
  logic [31:0]  front_wdata;
  logic         core_ack;
  logic [31:0]  core_rdata;
  logic [7:0]   push;
  logic [12:0]  push_control;
  logic [13:0]  push_rows;
  logic [31:0]  push_groups;
  logic [7:0]   holding;
  logic [7:0]   active;

  // ---------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------
  // In test mode the tester drives both resets past their synchronizers
  peu_sync u_core_reset_sync (
    .clk      (clk),
    .data_in  (rst_n),
    .data_out (core_reset_sync_n)
  );

  peu_sync u_front_reset_sync (
    .clk      (reg_clk),
    .data_in  (reg_rst_n),
    .data_out (front_reset_sync_n)
  );

  peu_reset_select u_core_reset_select (
    .test_mode    (test_mode),
    .reset_pin_n  (rst_n),
    .reset_sync_n (core_reset_sync_n),
    .reset_n      (core_reset_n)
  );

  peu_reset_select u_front_reset_select (
    .test_mode    (test_mode),
    .reset_pin_n  (reg_rst_n),
    .reset_sync_n (front_reset_sync_n),
    .reset_n      (front_reset_n)
  );

  // Every core unit and lane takes the reset through one registered
  // stage of its own, so the whole core leaves reset in one cycle, three
  // cycles after rst_n rises
  peu_reset_pipe u_reset_ingress (
    .clk         (clk),
    .reset_n_in  (core_reset_n),
    .reset_n_out (ingress_reset_n)
  );

  peu_reset_pipe u_reset_merge (
    .clk         (clk),
    .reset_n_in  (core_reset_n),
    .reset_n_out (merge_reset_n)
  );

  peu_reset_pipe u_reset_register (
    .clk         (clk),
    .reset_n_in  (core_reset_n),
    .reset_n_out (register_reset_n)
  );

  // ---------------------------------------------------------------
  // Ingress
  // ---------------------------------------------------------------
  peu_ingress #(
    .STREAM_BEATS (STREAM_BEATS),
    .PRIOR_BEATS  (PRIOR_BEATS)
  ) u_ingress (
    .clk           (clk),
    .rst_n         (ingress_reset_n),
    .reset_ahead_n (core_reset_n),
    .scan_en       (scan_en),
    .in_valid      (in_valid),
    .in_ready      (in_ready),
    .in_data       (in_data),
    .in_lane       (in_lane),
    .in_type       (in_type),
    .in_last       (in_last),
    .beat_data     (beat_data),
    .beat_type     (beat_type),
    .beat_last     (beat_last),
    .write_stream  (write_stream),
    .write_prior   (write_prior),
    .free_stream   (free_stream),
    .free_prior    (free_prior)
  );

  // ---------------------------------------------------------------
  // Lane 0
  // ---------------------------------------------------------------
  peu_reset_pipe u_reset_lane0 (
    .clk         (clk),
    .reset_n_in  (core_reset_n),
    .reset_n_out (lane_reset_n[0])
  );

  peu_gearbox #(
    .STREAM_BEATS (STREAM_BEATS),
    .PRIOR_BEATS  (PRIOR_BEATS)
  ) u_gearbox0 (
    .clk          (clk),
    .rst_n        (lane_reset_n[0]),
    .scan_en      (scan_en),
    .beat_data    (beat_data),
    .beat_type    (beat_type),
    .beat_last    (beat_last),
    .write_stream (write_stream[0]),
    .write_prior  (write_prior[0]),
    .free_stream  (free_stream[0]),
    .free_prior   (free_prior[0]),
    .word_valid   (word_valid[0]),
    .word_ready   (word_ready[0]),
    .word_data    (word_data[0]),
    .word_type    (word_type[0]),
    .word_last    (word_last[0])
  );

  peu_dispatch u_dispatch0 (
    .clk               (clk),
    .rst_n             (lane_reset_n[0]),
    .scan_en           (scan_en),
    .push              (push[0]),
    .push_control      (push_control),
    .push_rows         (push_rows),
    .push_groups       (push_groups),
    .query_valid       (query_valid[0]),
    .query_ready       (query_ready[0]),
    .query_width       (query_width[0]),
    .query_slot        (query_slot[0]),
    .query_op          (query_op[0]),
    .query_prior_bank  (query_prior_bank[0]),
    .query_prior_value (query_prior_value[0]),
    .query_rows        (query_rows[0]),
    .query_groups      (query_groups[0]),
    .query_first       (query_first[0]),
    .group_done        (group_done[0]),
    .holding           (holding[0]),
    .active            (active[0])
  );

  peu_lane u_lane0 (
    .clk               (clk),
    .rst_n             (lane_reset_n[0]),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (4'd0),
    .scan_out          (),
    .word_valid        (word_valid[0]),
    .word_ready        (word_ready[0]),
    .word_data         (word_data[0]),
    .word_type         (word_type[0]),
    .word_last         (word_last[0]),
    .query_valid       (query_valid[0]),
    .query_ready       (query_ready[0]),
    .query_width       (query_width[0]),
    .query_slot        (query_slot[0]),
    .query_op          (query_op[0]),
    .query_prior_bank  (query_prior_bank[0]),
    .query_prior_value (query_prior_value[0]),
    .query_rows        (query_rows[0]),
    .query_groups      (query_groups[0]),
    .query_first       (query_first[0]),
    .map_valid         (map_valid[0]),
    .map_ready         (map_ready[0]),
    .map_data          (map_data[0]),
    .map_last          (map_last[0]),
    .map_group         (map_group[0])
  );

  peu_merge_slice u_merge_slice0 (
    .clk         (clk),
    .rst_n       (lane_reset_n[0]),
    .scan_en     (scan_en),
    .map_valid   (map_valid[0]),
    .map_ready   (map_ready[0]),
    .map_data    (map_data[0]),
    .map_last    (map_last[0]),
    .map_group   (map_group[0]),
    .slice_valid (slice_valid[0]),
    .slice_data  (slice_data[0]),
    .slice_last  (slice_last[0]),
    .slice_group (slice_group[0]),
    .pop         (pop[0])
  );

  // ---------------------------------------------------------------
  // Lane 1
  // ---------------------------------------------------------------
  peu_reset_pipe u_reset_lane1 (
    .clk         (clk),
    .reset_n_in  (core_reset_n),
    .reset_n_out (lane_reset_n[1])
  );

  peu_gearbox #(
    .STREAM_BEATS (STREAM_BEATS),
    .PRIOR_BEATS  (PRIOR_BEATS)
  ) u_gearbox1 (
    .clk          (clk),
    .rst_n        (lane_reset_n[1]),
    .scan_en      (scan_en),
    .beat_data    (beat_data),
    .beat_type    (beat_type),
    .beat_last    (beat_last),
    .write_stream (write_stream[1]),
    .write_prior  (write_prior[1]),
    .free_stream  (free_stream[1]),
    .free_prior   (free_prior[1]),
    .word_valid   (word_valid[1]),
    .word_ready   (word_ready[1]),
    .word_data    (word_data[1]),
    .word_type    (word_type[1]),
    .word_last    (word_last[1])
  );

  peu_dispatch u_dispatch1 (
    .clk               (clk),
    .rst_n             (lane_reset_n[1]),
    .scan_en           (scan_en),
    .push              (push[1]),
    .push_control      (push_control),
    .push_rows         (push_rows),
    .push_groups       (push_groups),
    .query_valid       (query_valid[1]),
    .query_ready       (query_ready[1]),
    .query_width       (query_width[1]),
    .query_slot        (query_slot[1]),
    .query_op          (query_op[1]),
    .query_prior_bank  (query_prior_bank[1]),
    .query_prior_value (query_prior_value[1]),
    .query_rows        (query_rows[1]),
    .query_groups      (query_groups[1]),
    .query_first       (query_first[1]),
    .group_done        (group_done[1]),
    .holding           (holding[1]),
    .active            (active[1])
  );

  peu_lane u_lane1 (
    .clk               (clk),
    .rst_n             (lane_reset_n[1]),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (4'd0),
    .scan_out          (),
    .word_valid        (word_valid[1]),
    .word_ready        (word_ready[1]),
    .word_data         (word_data[1]),
    .word_type         (word_type[1]),
    .word_last         (word_last[1]),
    .query_valid       (query_valid[1]),
    .query_ready       (query_ready[1]),
    .query_width       (query_width[1]),
    .query_slot        (query_slot[1]),
    .query_op          (query_op[1]),
    .query_prior_bank  (query_prior_bank[1]),
    .query_prior_value (query_prior_value[1]),
    .query_rows        (query_rows[1]),
    .query_groups      (query_groups[1]),
    .query_first       (query_first[1]),
    .map_valid         (map_valid[1]),
    .map_ready         (map_ready[1]),
    .map_data          (map_data[1]),
    .map_last          (map_last[1]),
    .map_group         (map_group[1])
  );

  peu_merge_slice u_merge_slice1 (
    .clk         (clk),
    .rst_n       (lane_reset_n[1]),
    .scan_en     (scan_en),
    .map_valid   (map_valid[1]),
    .map_ready   (map_ready[1]),
    .map_data    (map_data[1]),
    .map_last    (map_last[1]),
    .map_group   (map_group[1]),
    .slice_valid (slice_valid[1]),
    .slice_data  (slice_data[1]),
    .slice_last  (slice_last[1]),
    .slice_group (slice_group[1]),
    .pop         (pop[1])
  );

  // ---------------------------------------------------------------
  // Lane 2
  // ---------------------------------------------------------------
  peu_reset_pipe u_reset_lane2 (
    .clk         (clk),
    .reset_n_in  (core_reset_n),
    .reset_n_out (lane_reset_n[2])
  );

  peu_gearbox #(
    .STREAM_BEATS (STREAM_BEATS),
    .PRIOR_BEATS  (PRIOR_BEATS)
  ) u_gearbox2 (
    .clk          (clk),
    .rst_n        (lane_reset_n[2]),
    .scan_en      (scan_en),
    .beat_data    (beat_data),
    .beat_type    (beat_type),
    .beat_last    (beat_last),
    .write_stream (write_stream[2]),
    .write_prior  (write_prior[2]),
    .free_stream  (free_stream[2]),
    .free_prior   (free_prior[2]),
    .word_valid   (word_valid[2]),
    .word_ready   (word_ready[2]),
    .word_data    (word_data[2]),
    .word_type    (word_type[2]),
    .word_last    (word_last[2])
  );

  peu_dispatch u_dispatch2 (
    .clk               (clk),
    .rst_n             (lane_reset_n[2]),
    .scan_en           (scan_en),
    .push              (push[2]),
    .push_control      (push_control),
    .push_rows         (push_rows),
    .push_groups       (push_groups),
    .query_valid       (query_valid[2]),
    .query_ready       (query_ready[2]),
    .query_width       (query_width[2]),
    .query_slot        (query_slot[2]),
    .query_op          (query_op[2]),
    .query_prior_bank  (query_prior_bank[2]),
    .query_prior_value (query_prior_value[2]),
    .query_rows        (query_rows[2]),
    .query_groups      (query_groups[2]),
    .query_first       (query_first[2]),
    .group_done        (group_done[2]),
    .holding           (holding[2]),
    .active            (active[2])
  );

  peu_lane u_lane2 (
    .clk               (clk),
    .rst_n             (lane_reset_n[2]),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (4'd0),
    .scan_out          (),
    .word_valid        (word_valid[2]),
    .word_ready        (word_ready[2]),
    .word_data         (word_data[2]),
    .word_type         (word_type[2]),
    .word_last         (word_last[2]),
    .query_valid       (query_valid[2]),
    .query_ready       (query_ready[2]),
    .query_width       (query_width[2]),
    .query_slot        (query_slot[2]),
    .query_op          (query_op[2]),
    .query_prior_bank  (query_prior_bank[2]),
    .query_prior_value (query_prior_value[2]),
    .query_rows        (query_rows[2]),
    .query_groups      (query_groups[2]),
    .query_first       (query_first[2]),
    .map_valid         (map_valid[2]),
    .map_ready         (map_ready[2]),
    .map_data          (map_data[2]),
    .map_last          (map_last[2]),
    .map_group         (map_group[2])
  );

  peu_merge_slice u_merge_slice2 (
    .clk         (clk),
    .rst_n       (lane_reset_n[2]),
    .scan_en     (scan_en),
    .map_valid   (map_valid[2]),
    .map_ready   (map_ready[2]),
    .map_data    (map_data[2]),
    .map_last    (map_last[2]),
    .map_group   (map_group[2]),
    .slice_valid (slice_valid[2]),
    .slice_data  (slice_data[2]),
    .slice_last  (slice_last[2]),
    .slice_group (slice_group[2]),
    .pop         (pop[2])
  );

  // ---------------------------------------------------------------
  // Lane 3
  // ---------------------------------------------------------------
  peu_reset_pipe u_reset_lane3 (
    .clk         (clk),
    .reset_n_in  (core_reset_n),
    .reset_n_out (lane_reset_n[3])
  );

  peu_gearbox #(
    .STREAM_BEATS (STREAM_BEATS),
    .PRIOR_BEATS  (PRIOR_BEATS)
  ) u_gearbox3 (
    .clk          (clk),
    .rst_n        (lane_reset_n[3]),
    .scan_en      (scan_en),
    .beat_data    (beat_data),
    .beat_type    (beat_type),
    .beat_last    (beat_last),
    .write_stream (write_stream[3]),
    .write_prior  (write_prior[3]),
    .free_stream  (free_stream[3]),
    .free_prior   (free_prior[3]),
    .word_valid   (word_valid[3]),
    .word_ready   (word_ready[3]),
    .word_data    (word_data[3]),
    .word_type    (word_type[3]),
    .word_last    (word_last[3])
  );

  peu_dispatch u_dispatch3 (
    .clk               (clk),
    .rst_n             (lane_reset_n[3]),
    .scan_en           (scan_en),
    .push              (push[3]),
    .push_control      (push_control),
    .push_rows         (push_rows),
    .push_groups       (push_groups),
    .query_valid       (query_valid[3]),
    .query_ready       (query_ready[3]),
    .query_width       (query_width[3]),
    .query_slot        (query_slot[3]),
    .query_op          (query_op[3]),
    .query_prior_bank  (query_prior_bank[3]),
    .query_prior_value (query_prior_value[3]),
    .query_rows        (query_rows[3]),
    .query_groups      (query_groups[3]),
    .query_first       (query_first[3]),
    .group_done        (group_done[3]),
    .holding           (holding[3]),
    .active            (active[3])
  );

  peu_lane u_lane3 (
    .clk               (clk),
    .rst_n             (lane_reset_n[3]),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (4'd0),
    .scan_out          (),
    .word_valid        (word_valid[3]),
    .word_ready        (word_ready[3]),
    .word_data         (word_data[3]),
    .word_type         (word_type[3]),
    .word_last         (word_last[3]),
    .query_valid       (query_valid[3]),
    .query_ready       (query_ready[3]),
    .query_width       (query_width[3]),
    .query_slot        (query_slot[3]),
    .query_op          (query_op[3]),
    .query_prior_bank  (query_prior_bank[3]),
    .query_prior_value (query_prior_value[3]),
    .query_rows        (query_rows[3]),
    .query_groups      (query_groups[3]),
    .query_first       (query_first[3]),
    .map_valid         (map_valid[3]),
    .map_ready         (map_ready[3]),
    .map_data          (map_data[3]),
    .map_last          (map_last[3]),
    .map_group         (map_group[3])
  );

  peu_merge_slice u_merge_slice3 (
    .clk         (clk),
    .rst_n       (lane_reset_n[3]),
    .scan_en     (scan_en),
    .map_valid   (map_valid[3]),
    .map_ready   (map_ready[3]),
    .map_data    (map_data[3]),
    .map_last    (map_last[3]),
    .map_group   (map_group[3]),
    .slice_valid (slice_valid[3]),
    .slice_data  (slice_data[3]),
    .slice_last  (slice_last[3]),
    .slice_group (slice_group[3]),
    .pop         (pop[3])
  );

  // ---------------------------------------------------------------
  // Lane 4
  // ---------------------------------------------------------------
  peu_reset_pipe u_reset_lane4 (
    .clk         (clk),
    .reset_n_in  (core_reset_n),
    .reset_n_out (lane_reset_n[4])
  );

  peu_gearbox #(
    .STREAM_BEATS (STREAM_BEATS),
    .PRIOR_BEATS  (PRIOR_BEATS)
  ) u_gearbox4 (
    .clk          (clk),
    .rst_n        (lane_reset_n[4]),
    .scan_en      (scan_en),
    .beat_data    (beat_data),
    .beat_type    (beat_type),
    .beat_last    (beat_last),
    .write_stream (write_stream[4]),
    .write_prior  (write_prior[4]),
    .free_stream  (free_stream[4]),
    .free_prior   (free_prior[4]),
    .word_valid   (word_valid[4]),
    .word_ready   (word_ready[4]),
    .word_data    (word_data[4]),
    .word_type    (word_type[4]),
    .word_last    (word_last[4])
  );

  peu_dispatch u_dispatch4 (
    .clk               (clk),
    .rst_n             (lane_reset_n[4]),
    .scan_en           (scan_en),
    .push              (push[4]),
    .push_control      (push_control),
    .push_rows         (push_rows),
    .push_groups       (push_groups),
    .query_valid       (query_valid[4]),
    .query_ready       (query_ready[4]),
    .query_width       (query_width[4]),
    .query_slot        (query_slot[4]),
    .query_op          (query_op[4]),
    .query_prior_bank  (query_prior_bank[4]),
    .query_prior_value (query_prior_value[4]),
    .query_rows        (query_rows[4]),
    .query_groups      (query_groups[4]),
    .query_first       (query_first[4]),
    .group_done        (group_done[4]),
    .holding           (holding[4]),
    .active            (active[4])
  );

  peu_lane u_lane4 (
    .clk               (clk),
    .rst_n             (lane_reset_n[4]),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (4'd0),
    .scan_out          (),
    .word_valid        (word_valid[4]),
    .word_ready        (word_ready[4]),
    .word_data         (word_data[4]),
    .word_type         (word_type[4]),
    .word_last         (word_last[4]),
    .query_valid       (query_valid[4]),
    .query_ready       (query_ready[4]),
    .query_width       (query_width[4]),
    .query_slot        (query_slot[4]),
    .query_op          (query_op[4]),
    .query_prior_bank  (query_prior_bank[4]),
    .query_prior_value (query_prior_value[4]),
    .query_rows        (query_rows[4]),
    .query_groups      (query_groups[4]),
    .query_first       (query_first[4]),
    .map_valid         (map_valid[4]),
    .map_ready         (map_ready[4]),
    .map_data          (map_data[4]),
    .map_last          (map_last[4]),
    .map_group         (map_group[4])
  );

  peu_merge_slice u_merge_slice4 (
    .clk         (clk),
    .rst_n       (lane_reset_n[4]),
    .scan_en     (scan_en),
    .map_valid   (map_valid[4]),
    .map_ready   (map_ready[4]),
    .map_data    (map_data[4]),
    .map_last    (map_last[4]),
    .map_group   (map_group[4]),
    .slice_valid (slice_valid[4]),
    .slice_data  (slice_data[4]),
    .slice_last  (slice_last[4]),
    .slice_group (slice_group[4]),
    .pop         (pop[4])
  );

  // ---------------------------------------------------------------
  // Lane 5
  // ---------------------------------------------------------------
  peu_reset_pipe u_reset_lane5 (
    .clk         (clk),
    .reset_n_in  (core_reset_n),
    .reset_n_out (lane_reset_n[5])
  );

  peu_gearbox #(
    .STREAM_BEATS (STREAM_BEATS),
    .PRIOR_BEATS  (PRIOR_BEATS)
  ) u_gearbox5 (
    .clk          (clk),
    .rst_n        (lane_reset_n[5]),
    .scan_en      (scan_en),
    .beat_data    (beat_data),
    .beat_type    (beat_type),
    .beat_last    (beat_last),
    .write_stream (write_stream[5]),
    .write_prior  (write_prior[5]),
    .free_stream  (free_stream[5]),
    .free_prior   (free_prior[5]),
    .word_valid   (word_valid[5]),
    .word_ready   (word_ready[5]),
    .word_data    (word_data[5]),
    .word_type    (word_type[5]),
    .word_last    (word_last[5])
  );

  peu_dispatch u_dispatch5 (
    .clk               (clk),
    .rst_n             (lane_reset_n[5]),
    .scan_en           (scan_en),
    .push              (push[5]),
    .push_control      (push_control),
    .push_rows         (push_rows),
    .push_groups       (push_groups),
    .query_valid       (query_valid[5]),
    .query_ready       (query_ready[5]),
    .query_width       (query_width[5]),
    .query_slot        (query_slot[5]),
    .query_op          (query_op[5]),
    .query_prior_bank  (query_prior_bank[5]),
    .query_prior_value (query_prior_value[5]),
    .query_rows        (query_rows[5]),
    .query_groups      (query_groups[5]),
    .query_first       (query_first[5]),
    .group_done        (group_done[5]),
    .holding           (holding[5]),
    .active            (active[5])
  );

  peu_lane u_lane5 (
    .clk               (clk),
    .rst_n             (lane_reset_n[5]),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (4'd0),
    .scan_out          (),
    .word_valid        (word_valid[5]),
    .word_ready        (word_ready[5]),
    .word_data         (word_data[5]),
    .word_type         (word_type[5]),
    .word_last         (word_last[5]),
    .query_valid       (query_valid[5]),
    .query_ready       (query_ready[5]),
    .query_width       (query_width[5]),
    .query_slot        (query_slot[5]),
    .query_op          (query_op[5]),
    .query_prior_bank  (query_prior_bank[5]),
    .query_prior_value (query_prior_value[5]),
    .query_rows        (query_rows[5]),
    .query_groups      (query_groups[5]),
    .query_first       (query_first[5]),
    .map_valid         (map_valid[5]),
    .map_ready         (map_ready[5]),
    .map_data          (map_data[5]),
    .map_last          (map_last[5]),
    .map_group         (map_group[5])
  );

  peu_merge_slice u_merge_slice5 (
    .clk         (clk),
    .rst_n       (lane_reset_n[5]),
    .scan_en     (scan_en),
    .map_valid   (map_valid[5]),
    .map_ready   (map_ready[5]),
    .map_data    (map_data[5]),
    .map_last    (map_last[5]),
    .map_group   (map_group[5]),
    .slice_valid (slice_valid[5]),
    .slice_data  (slice_data[5]),
    .slice_last  (slice_last[5]),
    .slice_group (slice_group[5]),
    .pop         (pop[5])
  );

  // ---------------------------------------------------------------
  // Lane 6
  // ---------------------------------------------------------------
  peu_reset_pipe u_reset_lane6 (
    .clk         (clk),
    .reset_n_in  (core_reset_n),
    .reset_n_out (lane_reset_n[6])
  );

  peu_gearbox #(
    .STREAM_BEATS (STREAM_BEATS),
    .PRIOR_BEATS  (PRIOR_BEATS)
  ) u_gearbox6 (
    .clk          (clk),
    .rst_n        (lane_reset_n[6]),
    .scan_en      (scan_en),
    .beat_data    (beat_data),
    .beat_type    (beat_type),
    .beat_last    (beat_last),
    .write_stream (write_stream[6]),
    .write_prior  (write_prior[6]),
    .free_stream  (free_stream[6]),
    .free_prior   (free_prior[6]),
    .word_valid   (word_valid[6]),
    .word_ready   (word_ready[6]),
    .word_data    (word_data[6]),
    .word_type    (word_type[6]),
    .word_last    (word_last[6])
  );

  peu_dispatch u_dispatch6 (
    .clk               (clk),
    .rst_n             (lane_reset_n[6]),
    .scan_en           (scan_en),
    .push              (push[6]),
    .push_control      (push_control),
    .push_rows         (push_rows),
    .push_groups       (push_groups),
    .query_valid       (query_valid[6]),
    .query_ready       (query_ready[6]),
    .query_width       (query_width[6]),
    .query_slot        (query_slot[6]),
    .query_op          (query_op[6]),
    .query_prior_bank  (query_prior_bank[6]),
    .query_prior_value (query_prior_value[6]),
    .query_rows        (query_rows[6]),
    .query_groups      (query_groups[6]),
    .query_first       (query_first[6]),
    .group_done        (group_done[6]),
    .holding           (holding[6]),
    .active            (active[6])
  );

  peu_lane u_lane6 (
    .clk               (clk),
    .rst_n             (lane_reset_n[6]),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (4'd0),
    .scan_out          (),
    .word_valid        (word_valid[6]),
    .word_ready        (word_ready[6]),
    .word_data         (word_data[6]),
    .word_type         (word_type[6]),
    .word_last         (word_last[6]),
    .query_valid       (query_valid[6]),
    .query_ready       (query_ready[6]),
    .query_width       (query_width[6]),
    .query_slot        (query_slot[6]),
    .query_op          (query_op[6]),
    .query_prior_bank  (query_prior_bank[6]),
    .query_prior_value (query_prior_value[6]),
    .query_rows        (query_rows[6]),
    .query_groups      (query_groups[6]),
    .query_first       (query_first[6]),
    .map_valid         (map_valid[6]),
    .map_ready         (map_ready[6]),
    .map_data          (map_data[6]),
    .map_last          (map_last[6]),
    .map_group         (map_group[6])
  );

  peu_merge_slice u_merge_slice6 (
    .clk         (clk),
    .rst_n       (lane_reset_n[6]),
    .scan_en     (scan_en),
    .map_valid   (map_valid[6]),
    .map_ready   (map_ready[6]),
    .map_data    (map_data[6]),
    .map_last    (map_last[6]),
    .map_group   (map_group[6]),
    .slice_valid (slice_valid[6]),
    .slice_data  (slice_data[6]),
    .slice_last  (slice_last[6]),
    .slice_group (slice_group[6]),
    .pop         (pop[6])
  );

  // ---------------------------------------------------------------
  // Lane 7
  // ---------------------------------------------------------------
  peu_reset_pipe u_reset_lane7 (
    .clk         (clk),
    .reset_n_in  (core_reset_n),
    .reset_n_out (lane_reset_n[7])
  );

  peu_gearbox #(
    .STREAM_BEATS (STREAM_BEATS),
    .PRIOR_BEATS  (PRIOR_BEATS)
  ) u_gearbox7 (
    .clk          (clk),
    .rst_n        (lane_reset_n[7]),
    .scan_en      (scan_en),
    .beat_data    (beat_data),
    .beat_type    (beat_type),
    .beat_last    (beat_last),
    .write_stream (write_stream[7]),
    .write_prior  (write_prior[7]),
    .free_stream  (free_stream[7]),
    .free_prior   (free_prior[7]),
    .word_valid   (word_valid[7]),
    .word_ready   (word_ready[7]),
    .word_data    (word_data[7]),
    .word_type    (word_type[7]),
    .word_last    (word_last[7])
  );

  peu_dispatch u_dispatch7 (
    .clk               (clk),
    .rst_n             (lane_reset_n[7]),
    .scan_en           (scan_en),
    .push              (push[7]),
    .push_control      (push_control),
    .push_rows         (push_rows),
    .push_groups       (push_groups),
    .query_valid       (query_valid[7]),
    .query_ready       (query_ready[7]),
    .query_width       (query_width[7]),
    .query_slot        (query_slot[7]),
    .query_op          (query_op[7]),
    .query_prior_bank  (query_prior_bank[7]),
    .query_prior_value (query_prior_value[7]),
    .query_rows        (query_rows[7]),
    .query_groups      (query_groups[7]),
    .query_first       (query_first[7]),
    .group_done        (group_done[7]),
    .holding           (holding[7]),
    .active            (active[7])
  );

  peu_lane u_lane7 (
    .clk               (clk),
    .rst_n             (lane_reset_n[7]),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (4'd0),
    .scan_out          (),
    .word_valid        (word_valid[7]),
    .word_ready        (word_ready[7]),
    .word_data         (word_data[7]),
    .word_type         (word_type[7]),
    .word_last         (word_last[7]),
    .query_valid       (query_valid[7]),
    .query_ready       (query_ready[7]),
    .query_width       (query_width[7]),
    .query_slot        (query_slot[7]),
    .query_op          (query_op[7]),
    .query_prior_bank  (query_prior_bank[7]),
    .query_prior_value (query_prior_value[7]),
    .query_rows        (query_rows[7]),
    .query_groups      (query_groups[7]),
    .query_first       (query_first[7]),
    .map_valid         (map_valid[7]),
    .map_ready         (map_ready[7]),
    .map_data          (map_data[7]),
    .map_last          (map_last[7]),
    .map_group         (map_group[7])
  );

  peu_merge_slice u_merge_slice7 (
    .clk         (clk),
    .rst_n       (lane_reset_n[7]),
    .scan_en     (scan_en),
    .map_valid   (map_valid[7]),
    .map_ready   (map_ready[7]),
    .map_data    (map_data[7]),
    .map_last    (map_last[7]),
    .map_group   (map_group[7]),
    .slice_valid (slice_valid[7]),
    .slice_data  (slice_data[7]),
    .slice_last  (slice_last[7]),
    .slice_group (slice_group[7]),
    .pop         (pop[7])
  );

  // ---------------------------------------------------------------
  // Result merger
  // ---------------------------------------------------------------
  peu_merge u_merge (
    .clk         (clk),
    .rst_n       (merge_reset_n),
    .scan_en     (scan_en),
    .slice_valid (slice_valid),
    .slice_data  (slice_data),
    .slice_last  (slice_last),
    .slice_group (slice_group),
    .pop         (pop),
    .out_valid   (out_valid),
    .out_ready   (out_ready),
    .out_data    (out_data),
    .out_lane    (out_lane),
    .out_group   (out_group),
    .out_last    (out_last),
    .group_done  (group_done)
  );

  // ---------------------------------------------------------------
  // Register port
  // ---------------------------------------------------------------
  peu_reg_front u_reg_front (
    .reg_clk       (reg_clk),
    .rst_n         (front_reset_n),
    .reg_req       (reg_req),
    .reg_ack       (reg_ack),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_rdata     (reg_rdata),
    .port_request  (port_request),
    .front_request (front_request),
    .front_write   (front_write),
    .front_address (front_address),
    .front_wdata   (front_wdata),
    .core_ack      (core_ack),
    .core_rdata    (core_rdata)
  );

  peu_reg_file u_reg_file (
    .clk           (clk),
    .rst_n         (register_reset_n),
    .scan_en       (scan_en),
    .front_request (front_request),
    .front_write   (front_write),
    .front_address (front_address),
    .front_wdata   (front_wdata),
    .port_request  (port_request),
    .core_ack      (core_ack),
    .core_rdata    (core_rdata),
    .push          (push),
    .push_control  (push_control),
    .push_rows     (push_rows),
    .push_groups   (push_groups),
    .holding       (holding),
    .active        (active),
    .group_done    (group_done)
  );

  // ---------------------------------------------------------------
  // Scan
  // ---------------------------------------------------------------
  // The layout flow stitches the chains and rewires these ports and the
  // lanes' scan pins
  assign scan_out = 9'd0;

endmodule

// ---------------------------------------------------------------
// peu_reg_file.sv  Core register file, staging and counters
// ---------------------------------------------------------------

module peu_reg_file (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Held request from the front end, asynchronous
  input  logic        front_request,
  input  logic        front_write,
  input  logic [13:0] front_address,
  input  logic [31:0] front_wdata,
  input  logic        port_request,

  // Answer to the front end
  output logic        core_ack,
  output logic [31:0] core_rdata,

  // Descriptor pushes
  output logic [7:0]  push,
  output logic [12:0] push_control,
  output logic [13:0] push_rows,
  output logic [31:0] push_groups,

  // Status
  input  logic [7:0]  holding,
  input  logic [7:0]  active,
  input  logic [7:0]  group_done
);

  // Device code of the ID, above the revision
  localparam logic [23:0] ID_DEVICE = 24'h50_4555;

  // Word addresses (byte address bits 15:2)
  localparam logic [13:0] ADDRESS_ID     = 14'h0000;
  localparam logic [13:0] ADDRESS_STATUS = 14'h0001;
  localparam logic [13:0] ADDRESS_DONE   = 14'h0004;
  localparam logic [8:0]  QUERY_REGION   = 9'h002;

  localparam logic [1:0] FIELD_CONTROL = 2'd0;
  localparam logic [1:0] FIELD_ROWS    = 2'd1;
  localparam logic [1:0] FIELD_GROUPS  = 2'd2;
  localparam logic [1:0] FIELD_PUSH    = 2'd3;

  logic [7:0]  holding_seen;
  logic [7:0]  holding_late;
  logic [7:0]  active_seen;
  logic [7:0]  done_seen;
  logic        request_seen;
  logic [2:0]  port_history;
  logic        reset_seen;
  logic        request_stale;
  logic        port_seen;
  logic [5:0]  settle;
  logic        settled;
  logic        start;
  logic        busy;
  logic        done;
  logic        perform;
  logic        request_clk;
  logic        write;
  logic [13:0] address;
  logic [31:0] wdata;
  logic        query_access;
  logic [2:0]  query_lane;
  logic [1:0]  query_field;
  logic        done_access;
  logic [2:0]  done_lane;
  logic        push_access;
  logic        push_full;
  logic        push_taken;
  logic [7:0]  refused;
  logic [31:0] stage_data;
  logic [31:0] read_value;
  logic [31:0] done_count;
  logic [31:0] done_next;
  logic        rdata_clk;
  logic        push_clk;
  logic [7:0]  revision;

  wire  [7:0][12:0] control;
  wire  [7:0][13:0] rows;
  wire  [7:0][31:0] groups;
  wire  [7:0][31:0] groups_done;

  // ---------------------------------------------------------------
  // Synchronizers
  // ---------------------------------------------------------------
  // The core follows the registered reg_req as well, so that it keeps a
  // performed request's result across a reset of the front end
  peu_sync u_request_sync (
    .clk      (clk),
    .data_in  (front_request),
    .data_out (request_seen)
  );

  peu_sync u_port_sync (
    .clk      (clk),
    .data_in  (port_request),
    .data_out (port_seen)
  );

  // ---------------------------------------------------------------
  // Lane status
  // ---------------------------------------------------------------
  // The dispatch registers and the merger stand across the die, so their
  // status is registered before use. holding_seen and active_seen sample
  // all eight dispatch slices and stand at the middle of the band, with
  // the push bus. The request sequence reads holding through a second
  // register, holding_late, in the column: a push sees the lane free
  // one cycle later than through holding_seen, and one in that cycle is
  // refused. Seeing the rise a cycle late is safe, because only this
  // register file sets holding
  // and a second push to the same lane takes a whole request handshake
  // through both synchronizers; each dispatch asserts that a push finds
  // its register empty. The STATUS read takes holding_seen and
  // active_seen as they are, so STATUS still follows an egress word
  // within three edges.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      holding_seen <= '0;
      holding_late <= '0;
      active_seen  <= '0;
      done_seen    <= '0;
    end else begin
      holding_seen <= holding;
      holding_late <= holding_seen;
      active_seen  <= active;
      done_seen    <= group_done;
    end
  end

  // ---------------------------------------------------------------
  // Settling after reset
  // ---------------------------------------------------------------
  // An acknowledge sent just before a core reset can still be in the
  // front end's synchronizer. The front end drops its request when it
  // captures one, within three reg_clk cycles; requests wait 63 core
  // cycles (59 ns) after reset so that such a request is not performed
  // again.
  assign settled = &settle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settle <= '0;
    end else if (!settled) begin
      settle <= settle + 6'd1;
    end
  end

  // ---------------------------------------------------------------
  // Requests raised before a core reset
  // ---------------------------------------------------------------
  // A request that the master raised before rst_n fell may have been
  // performed already, with its acknowledge lost to the reset, and the
  // staging registers it would push are cleared. At the first edge of
  // the reset the core marks a request that the port showed at least
  // three edges before it, so that one raised after rst_n fell is never
  // marked. The mark follows the port's registered reg_req, which no
  // reset clears, so a reset of the front end does not undo it, and it
  // clears when the master lowers reg_req. A marked push is acknowledged
  // and pushes nothing.
  always_ff @(posedge clk) begin
    port_history <= {port_history[1:0], port_seen};
    reset_seen   <= !rst_n;
  end

  always_ff @(posedge clk) begin
    if (!rst_n && !reset_seen) begin
      request_stale <= port_history[2] && port_seen;
    end else begin
      request_stale <= request_stale && port_seen;
    end
  end

  // ---------------------------------------------------------------
  // Request sequence
  // ---------------------------------------------------------------
  // done stays set until the port's reg_req is seen low, so a request
  // presented again after a front-end reset is answered, not repeated
  assign start   = request_seen && !done && !busy && settled;
  assign perform = busy && request_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy     <= 1'b0;
      done     <= 1'b0;
      core_ack <= 1'b0;
    end else begin
      if (start) begin
        busy <= 1'b1;
      end else if (perform || !request_seen) begin
        busy <= 1'b0;
      end
      if (perform) begin
        done <= 1'b1;
      end else if (!port_seen) begin
        done <= 1'b0;
      end
      core_ack <= request_seen && done;
    end
  end

  peu_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    write   <= front_write;
    address <= front_address;
    wdata   <= front_wdata;
  end

  // ---------------------------------------------------------------
  // Revision
  // ---------------------------------------------------------------
  peu_revision u_revision (
    .revision (revision)
  );

  // ---------------------------------------------------------------
  // Address decode
  // ---------------------------------------------------------------
  assign query_access = address[13:5] == QUERY_REGION;
  assign query_lane   = address[4:2];
  assign query_field  = address[1:0];
  assign done_access  = address >= ADDRESS_DONE && address < ADDRESS_DONE + 14'd8;
  assign done_lane    = 3'(address - ADDRESS_DONE);
  assign push_access  = write && query_access && query_field == FIELD_PUSH;
  assign push_full    = holding_late[query_lane];
  assign push_taken   = perform && push_access && !push_full && !request_stale;

  always_comb begin
    read_value = 32'd0;
    if (address == ADDRESS_ID) begin
      read_value = {ID_DEVICE, revision};
    end
    if (address == ADDRESS_STATUS) begin
      read_value = {8'd0, refused, holding_seen, active_seen};
    end
    if (done_access) begin
      read_value = groups_done[done_lane];
    end
    if (query_access) begin
      case (query_field)
        FIELD_CONTROL: read_value = {19'd0, control[query_lane]};
        FIELD_ROWS:    read_value = {18'd0, rows[query_lane]};
        FIELD_GROUPS:  read_value = groups[query_lane];
        default:       read_value = 32'd0;
      endcase
    end
  end

  // ---------------------------------------------------------------
  // Read data
  // ---------------------------------------------------------------
  // No reset: an answer captured just before a core reset is still
  // delivered with the data read before it
  peu_clock_gate u_rdata_gate (
    .clk         (clk),
    .enable      (perform),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    core_rdata <= read_value;
  end

  // ---------------------------------------------------------------
  // Query staging registers
  // ---------------------------------------------------------------
  // Every staging register loads from one data bus, which reset clears
  // while it opens all their clock gates
  assign stage_data = rst_n ? wdata : 32'd0;

  for (genvar n = 0; n < 8; n++) begin : g_stage
    logic        write_lane;
    logic        control_clk;
    logic        rows_clk;
    logic        groups_clk;
    logic [12:0] control_register;
    logic [13:0] rows_register;
    logic [31:0] groups_register;

    assign write_lane = perform && write && query_access && query_lane == 3'(n);

    peu_clock_gate u_control_gate (
      .clk         (clk),
      .enable      ((write_lane && query_field == FIELD_CONTROL) || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (control_clk)
    );

    peu_clock_gate u_rows_gate (
      .clk         (clk),
      .enable      ((write_lane && query_field == FIELD_ROWS) || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (rows_clk)
    );

    peu_clock_gate u_groups_gate (
      .clk         (clk),
      .enable      ((write_lane && query_field == FIELD_GROUPS) || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (groups_clk)
    );

    always_ff @(posedge control_clk) begin
      control_register <= stage_data[12:0];
    end

    always_ff @(posedge rows_clk) begin
      rows_register <= stage_data[13:0];
    end

    always_ff @(posedge groups_clk) begin
      groups_register <= stage_data;
    end

    assign control[n] = control_register;
    assign rows[n]    = rows_register;
    assign groups[n]  = groups_register;
  end

  // ---------------------------------------------------------------
  // Push
  // ---------------------------------------------------------------
  // The staged descriptor is copied onto one bus that every dispatch
  // register sees; only the addressed lane's push strobe is set
  peu_clock_gate u_push_gate (
    .clk         (clk),
    .enable      (push_taken),
    .test_enable (scan_en),
    .gated_clk   (push_clk)
  );

  always_ff @(posedge push_clk) begin
    push_control <= control[query_lane];
    push_rows    <= rows[query_lane];
    push_groups  <= groups[query_lane];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      push <= '0;
    end else begin
      push <= push_taken ? 8'(1) << query_lane : 8'd0;
    end
  end

  // A push to a lane whose three places are full is acknowledged and
  // refused, so that a waiting push cannot hold the register port while
  // the lane's codes wait at ingress behind a beat that needs the next
  // push. The lane's refused bit stays set until a push to it is taken.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      refused <= '0;
    end else if (perform && push_access && !request_stale) begin
      refused[query_lane] <= push_full;
    end
  end

  // ---------------------------------------------------------------
  // GROUPS_DONE counters
  // ---------------------------------------------------------------
  // At most one lane finishes a group in a cycle, so the counters share
  // one incrementer
  always_comb begin
    done_count = 32'd0;
    for (int lane = 0; lane < 8; lane++) begin
      if (done_seen[lane]) begin
        done_count = done_count | groups_done[lane];
      end
    end
  end

  assign done_next = rst_n ? done_count + 32'd1 : 32'd0;

  for (genvar n = 0; n < 8; n++) begin : g_done
    logic        count_clk;
    logic [31:0] count;

    peu_clock_gate u_count_gate (
      .clk         (clk),
      .enable      (done_seen[n] || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (count_clk)
    );

    always_ff @(posedge count_clk) begin
      count <= done_next;
    end

    assign groups_done[n] = count;
  end

endmodule

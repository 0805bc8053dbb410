// ---------------------------------------------------------------
// reset_check_tb.sv  Known control outputs after reset from X
// ---------------------------------------------------------------

`timescale 1ns/1ps

module reset_check_tb;

  localparam real CLK_NS      = 0.943;
  localparam real REG_CLK_NS  = 10.0;
  localparam int  CORE_RESET  = 12;   // clk cycles with rst_n low
  localparam int  REG_RESET   = 4;    // reg_clk cycles with reg_rst_n low
  localparam int  QUIET_EDGE  = 4;    // interface specification, section 2
  localparam int  CORE_CYCLES = 400;  // clk cycles checked after release

  logic        clk;
  logic        reg_clk;
  logic        rst_n;
  logic        reg_rst_n;

  wire         in_ready;
  wire         out_valid;
  wire         out_last;
  wire [63:0]  out_data;
  wire [2:0]   out_lane;
  wire [15:0]  out_group;
  wire         reg_ack;
  wire [31:0]  reg_rdata;
  wire [8:0]   scan_out;

  initial clk = 1'b0;
  always #(CLK_NS / 2) clk = ~clk;

  initial begin
    reg_clk = 1'b0;
    #(REG_CLK_NS / 4);
    forever #(REG_CLK_NS / 2) reg_clk = ~reg_clk;
  end

  // ---------------------------------------------------------------
  // Design, every input but the resets and in_data at 0; in_data is unknown
  // throughout, as a source may leave it while in_valid is low, so that a
  // beat field used without a valid beat shows as unknown
  // ---------------------------------------------------------------
  peu dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_valid   (1'b0),
    .in_ready   (in_ready),
    .in_data    ({256{1'bx}}),
    .in_lane    (3'b0),
    .in_type    (2'b0),
    .in_last    (1'b0),
    .out_valid  (out_valid),
    .out_ready  (1'b0),
    .out_data   (out_data),
    .out_lane   (out_lane),
    .out_group  (out_group),
    .out_last   (out_last),
    .reg_clk    (reg_clk),
    .reg_rst_n  (reg_rst_n),
    .reg_req    (1'b0),
    .reg_ack    (reg_ack),
    .reg_write  (1'b0),
    .reg_addr   (16'b0),
    .reg_wdata  (32'b0),
    .reg_rdata  (reg_rdata),
    .test_mode  (1'b0),
    .scan_en    (1'b0),
    .scan_in    (9'b0),
    .scan_out   (scan_out)
  );

  // ---------------------------------------------------------------
  // Checks, sampled half a cycle after each edge
  // ---------------------------------------------------------------
  int  core_edges;
  int  reg_edges;
  int  unknown;
  bit  data_known;
  bit  core_done;
  bit  reg_done;

  task automatic check(string name, bit bad, string value, int edge_no);
    if (bad) begin
      unknown++;
      if (unknown <= 10) $display("%s unknown at edge %0d: %s", name, edge_no, value);
    end
  endtask

  always @(negedge clk) if (core_edges >= QUIET_EDGE && !core_done) begin
    check("in_ready",  $isunknown(in_ready),  $sformatf("%b", in_ready),  core_edges);
    check("out_valid", $isunknown(out_valid), $sformatf("%b", out_valid), core_edges);
    if (out_valid === 1'b1)
      check("out_last", $isunknown(out_last), $sformatf("%b", out_last), core_edges);
`ifndef GATES
    // In the netlist scan_out is the last flop of a chain, defined in shift only
    check("scan_out",  $isunknown(scan_out),  $sformatf("%b", scan_out),  core_edges);
`endif
  end

  always @(negedge reg_clk) if (reg_edges >= QUIET_EDGE && !reg_done)
    check("reg_ack", $isunknown(reg_ack), $sformatf("%b", reg_ack), reg_edges);

  always @(posedge clk)     core_edges++;
  always @(posedge reg_clk) reg_edges++;

  // ---------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------
  initial begin
    rst_n     = 1'b0;
    reg_rst_n = 1'b0;
    fork
      begin
        repeat (CORE_RESET) @(posedge clk);
        #(CLK_NS / 4) rst_n = 1'b1;
        repeat (CORE_CYCLES) @(posedge clk);
        core_done = 1'b1;
      end
      begin
        repeat (REG_RESET) @(posedge reg_clk);
        #(REG_CLK_NS / 4) reg_rst_n = 1'b1;
      end
    join
    reg_done = 1'b1;

    $display("checked in_ready, out_valid, out_last with out_valid%s over %0d clk edges and reg_ack over %0d reg_clk edges",
`ifdef GATES
             "",
`else
             ", scan_out",
`endif
             core_edges - QUIET_EDGE, reg_edges - QUIET_EDGE);
    data_known = !$isunknown({out_data, out_lane, out_group, reg_rdata});
    $display("data outputs out_data, out_lane, out_group, reg_rdata %s; they are qualified by out_valid and reg_ack",
             data_known ? "known" : "still unknown, which is allowed before their first valid word");
    if (unknown != 0) $error("RESET FAIL: %0d unknown control output samples", unknown);
    else              $display("RESET PASS");
    $finish;
  end

endmodule

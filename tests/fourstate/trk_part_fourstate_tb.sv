`timescale 1ns / 1ps

module trk_part_fourstate_tb;

  localparam realtime CLK_PERIOD = 8.0;
  localparam int RESET_CYCLES = 8;
  localparam int CHECK_CYCLES = 64;

  logic        clk = 1'b0;
  logic        rst_n;
  logic        chip_req;
  logic [7:0]  chip_addr;
  logic        cfg_ack;
  logic        cfg_err;
  logic [31:0] cfg_rdata;
  logic        dump_valid;
  logic [63:0] dump_data;
  logic        dump_last;
  logic        sts_snap_pending;
  logic        sts_rpl_ready;
  logic        sts_overrun;
  logic        mbist_done;
  logic [1:0]  mbist_fail;
  logic [2:0]  scan_out;

  // every input idle and known, so that only the power-up state is unknown
  trk_part dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .smp_valid        (1'b0),
    .smp_first        (1'b0),
    .smp_l1_i         (4'd0),
    .smp_l1_q         (4'd0),
    .smp_l5_i         (4'd0),
    .smp_l5_q         (4'd0),
    .rpl_valid        (1'b0),
    .rpl_first        (1'b0),
    .rpl_last         (1'b0),
    .rpl_band         (1'b0),
    .rpl_half         (1'b0),
    .rpl_i            (2'd0),
    .rpl_q            (2'd0),
    .chip_req         (chip_req),
    .chip_addr        (chip_addr),
    .chip_valid       (1'b0),
    .chip_data        (32'd0),
    .cfg_req          (1'b0),
    .cfg_we           (1'b0),
    .cfg_addr         (12'd0),
    .cfg_wdata        (32'd0),
    .cfg_ack          (cfg_ack),
    .cfg_err          (cfg_err),
    .cfg_rdata        (cfg_rdata),
    .dump_valid       (dump_valid),
    .dump_ready       (1'b1),
    .dump_data        (dump_data),
    .dump_last        (dump_last),
    .sts_snap_pending (sts_snap_pending),
    .sts_rpl_ready    (sts_rpl_ready),
    .sts_overrun      (sts_overrun),
    .mbist_start      (1'b0),
    .mbist_done       (mbist_done),
    .mbist_fail       (mbist_fail),
    .scan_en          (1'b0),
    .scan_mode        (1'b0),
    .scan_in          (3'd0),
    .scan_out         (scan_out)
  );

  // Resets come out of power-up unknown and are asserted 1 ns later, before
  // the first clock edge, so that the asynchronous resets see an edge.
  initial begin
    $timeformat(-9, 1, " ns", 0);
    #1;
    rst_n = 1'b0;
  end

  always #(CLK_PERIOD / 2) clk = ~clk;

  // checks
  int checks = 0;
  int unknown = 0;
  string seen[$];

  task automatic check(input logic value, input string name);
    checks++;
    if ($isunknown(value)) begin
      unknown++;
      if (!(name inside {seen})) begin
        seen.push_back(name);
        $error("%s is %b at %0t", name, value, $realtime);
      end
    end
  endtask

  task automatic check_outputs;
    check(chip_req, "chip_req");
    check(cfg_ack, "cfg_ack");
    check(cfg_err, "cfg_err");
    check(dump_valid, "dump_valid");
    check(dump_last, "dump_last");
    check(sts_snap_pending, "sts_snap_pending");
    check(sts_rpl_ready, "sts_rpl_ready");
    check(sts_overrun, "sts_overrun");
    check(mbist_done, "mbist_done");
    check(mbist_fail[0], "mbist_fail[0]");
    check(mbist_fail[1], "mbist_fail[1]");
  endtask

  // checked mid-cycle from the last cycle of the shortest reset on
  initial begin
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    check_outputs();
    rst_n = 1'b1;
    repeat (CHECK_CYCLES) begin
      @(negedge clk);
      check_outputs();
    end
    $display("fourstate trk_part: %0d checks, %0d unknown", checks, unknown);
    if (unknown == 0) begin
      $display("FOURSTATE PASS");
    end else begin
      $display("FOURSTATE FAIL");
    end
    $finish;
  end

endmodule

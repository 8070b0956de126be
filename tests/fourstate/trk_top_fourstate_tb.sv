`timescale 1ns / 1ps

module trk_top_fourstate_tb;

  localparam realtime CLK_PERIOD = 8.0;
  localparam realtime TCK_PERIOD = 50.0;
  localparam int RESET_CYCLES = 8;
  localparam int TAP_RESET_CYCLES = 2;
  localparam int CHECK_CYCLES = 64;
  localparam int TAP_CHECK_CYCLES = 12;

  logic        clk = 1'b0;
  logic        rst_n;
  logic        tap_tck = 1'b0;
  logic        tap_trst_n;
  logic        aclk_phase;
  logic        dump_valid;
  logic [63:0] dump_data;
  logic        dump_last;
  logic        s_axi_awready;
  logic        s_axi_wready;
  logic        s_axi_bvalid;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_arready;
  logic        s_axi_rvalid;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        irq;
  logic        tap_tdo;
  logic [15:0] scan_out;

  // every input idle and known, so that only the power-up state is unknown
  trk_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .aclk_phase    (aclk_phase),
    .smp_valid     (1'b0),
    .smp_l1_i      (4'd0),
    .smp_l1_q      (4'd0),
    .smp_l5_i      (4'd0),
    .smp_l5_q      (4'd0),
    .dump_valid    (dump_valid),
    .dump_ready    (1'b1),
    .dump_data     (dump_data),
    .dump_last     (dump_last),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (16'd0),
    .s_axi_awprot  (3'd0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (32'd0),
    .s_axi_wstrb   (4'hf),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (1'b1),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (16'd0),
    .s_axi_arprot  (3'd0),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (1'b1),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .irq           (irq),
    .tap_tck       (tap_tck),
    .tap_tms       (1'b1),
    .tap_tdi       (1'b0),
    .tap_tdo       (tap_tdo),
    .tap_trst_n    (tap_trst_n),
    .scan_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (16'd0),
    .scan_out      (scan_out)
  );

  // Resets come out of power-up unknown and are asserted 1 ns later, before
  // the first clock edge, so that the asynchronous resets see an edge.
  initial begin
    $timeformat(-9, 1, " ns", 0);
    #1;
    rst_n = 1'b0;
    tap_trst_n = 1'b0;
  end

  always #(CLK_PERIOD / 2) clk = ~clk;
  always #(TCK_PERIOD / 2) tap_tck = ~tap_tck;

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

  task automatic check_core;
    check(aclk_phase, "aclk_phase");
    check(dump_valid, "dump_valid");
    check(dump_last, "dump_last");
    check(s_axi_awready, "s_axi_awready");
    check(s_axi_wready, "s_axi_wready");
    check(s_axi_bvalid, "s_axi_bvalid");
    check(s_axi_arready, "s_axi_arready");
    check(s_axi_rvalid, "s_axi_rvalid");
    check(irq, "irq");
  endtask

  // The core is checked mid-cycle from the last cycle of the shortest reset
  // on, the TAP on the rising tck edge after its reset has acted.
  initial begin
    fork
      begin
        repeat (RESET_CYCLES) @(posedge clk);
        @(negedge clk);
        check_core();
        rst_n = 1'b1;
        repeat (CHECK_CYCLES) begin
          @(negedge clk);
          check_core();
        end
      end
      begin
        repeat (TAP_RESET_CYCLES) @(posedge tap_tck);
        @(negedge tap_tck);
        tap_trst_n = 1'b1;
        repeat (TAP_CHECK_CYCLES) begin
          @(posedge tap_tck);
          check(tap_tdo, "tap_tdo");
        end
      end
    join
    $display("fourstate trk_top: %0d checks, %0d unknown", checks, unknown);
    if (unknown == 0) begin
      $display("FOURSTATE PASS");
    end else begin
      $display("FOURSTATE FAIL");
    end
    $finish;
  end

endmodule

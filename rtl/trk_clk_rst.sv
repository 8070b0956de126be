module trk_clk_rst (
  input  logic clk,
  input  logic rst_n,
  input  logic tap_tck,
  input  logic tap_trst_n,
  input  logic scan_mode,
  input  logic scan_en,
  output logic aclk,
  output logic aclk_phase,
  output logic tck,
  output logic rst_core_n,
  output logic rst_tck_n
);

  logic rst_core_synced_n;
  logic tap_reset_n;
  logic rst_tck_synced_n;

  // core reset
  trk_sync u_rst_core_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (1'b1),
    .q     (rst_core_synced_n)
  );

  assign rst_core_n = scan_mode ? rst_n : rst_core_synced_n;

  // aclk divider
  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      aclk_phase <= 1'b0;
    end else begin
      aclk_phase <= ~aclk_phase;
    end
  end

  // scan_en, not scan_mode, so that aclk stays divided in capture. The gate
  // also opens in reset, so that the aclk registers see clock edges there
  // (see the lane's clock gates).
  trk_clock_gate u_aclk_gate (
    .clk         (clk),
    .enable      (aclk_phase | ~rst_core_n),
    .test_enable (scan_en),
    .gclk        (aclk)
  );

  // test clock
  trk_clock_mux u_tck_mux (
    .clk0    (tap_tck),
    .clk1    (clk),
    .select  (scan_mode),
    .clk_out (tck)
  );

  // tap reset
  // the synchronizer's own reset is also muxed, so that rst_n reaches
  // every tck flop in scan mode
  assign tap_reset_n = scan_mode ? rst_n : tap_trst_n;

  trk_sync u_rst_tck_sync (
    .clk   (tck),
    .rst_n (tap_reset_n),
    .d     (1'b1),
    .q     (rst_tck_synced_n)
  );

  assign rst_tck_n = scan_mode ? rst_n : rst_tck_synced_n;

endmodule

module trk_part_bist (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         start,
  output logic         done,
  output logic [1:0]   fail,
  output logic [1:0]   bist_mode,
  input  logic [1:0]   bist_active,
  output logic [1:0]   bist_req,
  output logic [1:0]   bist_we,
  output logic [17:0]  bist_addr,
  output logic [127:0] bist_wdata,
  input  logic [127:0] rdata
);

  logic [1:0] engine_done;

  for (genvar i = 0; i < 2; i++) begin : g_engine
    trk_march #(
      .ADDR_W (9),
      .DATA_W (64)
    ) u_march (
      .clk         (clk),
      .rst_n       (rst_n),
      .start       (start),
      // the pair reports through done alone
      /* verilator lint_off PINCONNECTEMPTY */
      .busy        (),
      /* verilator lint_on PINCONNECTEMPTY */
      .done        (engine_done[i]),
      .fail        (fail[i]),
      .bist_mode   (bist_mode[i]),
      .bist_active (bist_active[i]),
      .bist_req    (bist_req[i]),
      .bist_we     (bist_we[i]),
      .bist_addr   (bist_addr[9*i +: 9]),
      .bist_wdata  (bist_wdata[64*i +: 64]),
      .rdata       (rdata[64*i +: 64])
    );
  end

  assign done = &engine_done;

endmodule

module trk_sram_256x32 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        req,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [31:0] wdata,
  input  logic [31:0] wmask,
  output logic [31:0] rdata,
  input  logic        bist_mode,
  output logic        bist_active,
  input  logic        bist_req,
  input  logic        bist_we,
  input  logic [7:0]  bist_addr,
  input  logic [31:0] bist_wdata
);

  logic        bist_wanted;
  logic        bist_enable;
  logic        bist_enable_next;
  logic        settled;
  logic        memory_enable;
  logic        bist_memory_enable;
  logic [31:0] macro_dout;

  // port handover
  // A_BIST_EN moves only out of an unsettled cycle and is followed by one,
  // so both enables are low on the edges around every change. rst_n is
  // sampled here, never used as an asynchronous reset, so that a reset
  // walks the same exit sequence.
  assign bist_wanted = bist_mode & rst_n;

  always_ff @(posedge clk) begin
    settled <= bist_wanted == bist_enable;
  end

  // if/else rather than a mux, so that an unknown power-up state clears in
  // a four-state simulation while rst_n is low
  always_comb begin
    if (settled) begin
      bist_enable_next = bist_enable;
    end else begin
      bist_enable_next = bist_wanted;
    end
  end

  always_ff @(posedge clk) begin
    bist_enable <= bist_enable_next;
  end

  assign bist_active        = bist_enable & settled;
  assign memory_enable      = req & settled & ~bist_enable & ~bist_mode;
  assign bist_memory_enable = bist_req & bist_active;

  // macro
  RM_IHPSG13_1P_256x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (memory_enable),
    .A_WEN       (req & we),
    .A_REN       (req & ~we),
    .A_ADDR      (addr),
    .A_DIN       (wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout),
    .A_BM        (wmask),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_enable),
    .A_BIST_MEN  (bist_memory_enable),
    .A_BIST_WEN  (bist_we),
    .A_BIST_REN  (~bist_we),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  (bist_wdata),
    .A_BIST_BM   ({32{1'b1}})
  );

  // read data register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rdata <= '0;
    end else begin
      rdata <= macro_dout;
    end
  end

  // handover rule of the macro, on the edge that moves A_BIST_EN and the
  // next one. The change is read at the flop input rather than by comparing
  // with $past, which starts random in a two-state simulation and would
  // flag the first edge. In a four-state simulation the enable flops are
  // unknown until the first edges of reset, so the rule applies once they
  // are known.
  assert property (@(posedge clk)
      !$isunknown({bist_enable_next, bist_enable, $past(bist_enable_next), $past(bist_enable),
                   memory_enable, bist_memory_enable})
      |-> !((bist_enable_next != bist_enable || $past(bist_enable_next != bist_enable))
            && (memory_enable || bist_memory_enable)))
    else $error("access next to an A_BIST_EN change");

endmodule

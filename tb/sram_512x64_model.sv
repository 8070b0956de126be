// Simulation model of the kit's 512x64 SRAM: the kit's behavioural core with one
// read bit that the testbench can hold stuck at 0 (trk_tb_pkg::sram_fault), to
// see the memory test find a faulty memory.
module RM_IHPSG13_1P_512x64_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [8:0]  A_ADDR,
  input  logic [63:0] A_DIN,
  input  logic        A_DLY,
  output logic [63:0] A_DOUT,
  input  logic [63:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [8:0]  A_BIST_ADDR,
  input  logic [63:0] A_BIST_DIN,
  input  logic [63:0] A_BIST_BM
);
  logic [63:0] core_dout;
  logic [63:0] stuck;

  SRAM_1P_behavioral_bm_bist #(
    .P_DATA_WIDTH(64),
    .P_ADDR_WIDTH(9)
  ) core (
    .A_CLK       (A_CLK),
    .A_MEN       (A_MEN),
    .A_WEN       (A_WEN),
    .A_REN       (A_REN),
    .A_ADDR      (A_ADDR),
    .A_DLY       (A_DLY),
    .A_DIN       (A_DIN),
    .A_DOUT      (core_dout),
    .A_BM        (A_BM),
    .A_BIST_CLK  (A_BIST_CLK),
    .A_BIST_EN   (A_BIST_EN),
    .A_BIST_MEN  (A_BIST_MEN),
    .A_BIST_WEN  (A_BIST_WEN),
    .A_BIST_REN  (A_BIST_REN),
    .A_BIST_ADDR (A_BIST_ADDR),
    .A_BIST_DIN  (A_BIST_DIN),
    .A_BIST_BM   (A_BIST_BM)
  );

  int unit;

  initial begin
    unit = trk_tb_pkg::sram_unit($sformatf("%m"));
    trk_tb_pkg::sram_units.push_back(unit);
  end

  assign stuck = trk_tb_pkg::sram_fault == trk_tb_pkg::FAULT_512X64
                 || (trk_tb_pkg::sram_fault == trk_tb_pkg::FAULT_ONE && trk_tb_pkg::sram_fault_unit == unit)
                 ? 64'(1) << 37 : '0;
  assign A_DOUT = core_dout & ~stuck;
endmodule

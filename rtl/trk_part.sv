// the 32-channel configuration is built with TRK_LANES set to 2
module trk_part #(
`ifdef TRK_LANES
  parameter int LANES = `TRK_LANES
`else
  parameter int LANES = 3
`endif
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        smp_valid,
  input  logic        smp_first,
  input  logic [3:0]  smp_l1_i,
  input  logic [3:0]  smp_l1_q,
  input  logic [3:0]  smp_l5_i,
  input  logic [3:0]  smp_l5_q,
  input  logic        rpl_valid,
  input  logic        rpl_first,
  input  logic        rpl_last,
  input  logic        rpl_band,
  input  logic        rpl_half,
  input  logic [1:0]  rpl_i,
  input  logic [1:0]  rpl_q,
  output logic        chip_req,
  output logic [7:0]  chip_addr,
  input  logic        chip_valid,
  input  logic [31:0] chip_data,
  input  logic        cfg_req,
  input  logic        cfg_we,
  input  logic [11:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic        cfg_err,
  output logic [31:0] cfg_rdata,
  output logic        dump_valid,
  input  logic        dump_ready,
  output logic [63:0] dump_data,
  output logic        dump_last,
  output logic        sts_snap_pending,
  output logic        sts_rpl_ready,
  output logic        sts_overrun,
  input  logic        mbist_start,
  output logic        mbist_done,
  output logic [1:0]  mbist_fail,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [2:0]  scan_in,
  output logic [2:0]  scan_out
);

  localparam int CHANNELS = 4 * LANES;

  // partition reset
  // The top's reset is released once more here, so that its recovery is met
  // inside the partition and not across the middle band. In scan mode rst_n
  // passes straight through, as at the top.
  logic rst_synced_n;
  logic rst_local_n;

  trk_sync u_rst_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (1'b1),
    .q     (rst_synced_n)
  );

  assign rst_local_n = scan_mode ? rst_n : rst_synced_n;

  // broadcast sample registers
  logic       smp_valid_q;
  logic       smp_first_q;
  logic [3:0] smp_l1_i_q;
  logic [3:0] smp_l1_q_q;
  logic [3:0] smp_l5_i_q;
  logic [3:0] smp_l5_q_q;

  always_ff @(posedge clk or negedge rst_local_n) begin
    if (!rst_local_n) begin
      smp_valid_q <= 1'b0;
      smp_first_q <= 1'b0;
      smp_l1_i_q  <= '0;
      smp_l1_q_q  <= '0;
      smp_l5_i_q  <= '0;
      smp_l5_q_q  <= '0;
    end else begin
      smp_valid_q <= smp_valid;
      smp_first_q <= smp_first;
      smp_l1_i_q  <= smp_l1_i;
      smp_l1_q_q  <= smp_l1_q;
      smp_l5_i_q  <= smp_l5_i;
      smp_l5_q_q  <= smp_l5_q;
    end
  end

  // lanes
  logic [LANES-1:0]       reg_we;
  logic [1:0]             reg_chan;
  logic [2:0]             reg_index;
  logic [31:0]            reg_wdata;
  logic [32*LANES-1:0]    reg_rdata;
  logic [CHANNELS*12-1:0] code_fetch;
  logic                   code_valid;
  logic [4:0]             code_chan;
  logic [11:0]            code_index;
  logic                   code_bit;
  logic [LANES-1:0]       rec_valid;
  logic [2*LANES-1:0]     rec_kind;
  logic [2*LANES-1:0]     rec_chan;
  logic [LANES-1:0]       rec_flag;
  logic [108*LANES-1:0]   rec_data;
  logic [LANES-1:0]       rec_take;
  logic [LANES-1:0]       drop;
  logic [LANES-1:0]       snap_pending;
  logic [LANES-1:0]       overrun;

  for (genvar l = 0; l < LANES; l++) begin : lane
    trk_lane u_lane (
      .clk          (clk),
      .rst_n        (rst_local_n),
      .scan_en      (scan_en),
      .smp_valid    (smp_valid_q),
      .smp_first    (smp_first_q),
      .smp_l1_i     (smp_l1_i_q),
      .smp_l1_q     (smp_l1_q_q),
      .smp_l5_i     (smp_l5_i_q),
      .smp_l5_q     (smp_l5_q_q),
      .reg_we       (reg_we[l]),
      .reg_chan     (reg_chan),
      .reg_index    (reg_index),
      .reg_wdata    (reg_wdata),
      .reg_rdata    (reg_rdata[32*l +: 32]),
      .code_fetch   (code_fetch[48*l +: 48]),
      .code_valid   (code_valid & (code_chan[4:2] == 3'(l))),
      .code_chan    (code_chan[1:0]),
      .code_index   (code_index),
      .code_bit     (code_bit),
      .rec_valid    (rec_valid[l]),
      .rec_kind     (rec_kind[2*l +: 2]),
      .rec_chan     (rec_chan[2*l +: 2]),
      .rec_flag     (rec_flag[l]),
      .rec_data     (rec_data[108*l +: 108]),
      .rec_take     (rec_take[l]),
      .drop         (drop[l]),
      .snap_pending (snap_pending[l]),
      .overrun      (overrun[l])
    );
  end

  // code memory and its test
  logic         bus_req;
  logic         bus_we;
  logic [9:0]   bus_addr;
  logic [63:0]  bus_wdata;
  logic         bus_done;
  logic [63:0]  bus_rdata;
  logic [1:0]   bist_mode;
  logic [1:0]   bist_active;
  logic [1:0]   bist_req;
  logic [1:0]   bist_we;
  logic [17:0]  bist_addr;
  logic [127:0] bist_wdata;
  logic [127:0] bist_rdata;
  logic         mbist_start_q;
  logic         bist_done;
  logic [1:0]   bist_fail;

  trk_code_mem #(
    .CHANNELS (CHANNELS)
  ) u_code_mem (
    .clk         (clk),
    .rst_n       (rst_local_n),
    .code_fetch  (code_fetch),
    .code_valid  (code_valid),
    .code_chan   (code_chan),
    .code_index  (code_index),
    .code_bit    (code_bit),
    .bus_req     (bus_req),
    .bus_we      (bus_we),
    .bus_addr    (bus_addr),
    .bus_wdata   (bus_wdata),
    .bus_done    (bus_done),
    .bus_rdata   (bus_rdata),
    .bist_mode   (bist_mode),
    .bist_active (bist_active),
    .bist_req    (bist_req),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_wdata  (bist_wdata),
    .bist_rdata  (bist_rdata)
  );

  trk_part_bist u_bist (
    .clk         (clk),
    .rst_n       (rst_local_n),
    .start       (mbist_start_q),
    .done        (bist_done),
    .fail        (bist_fail),
    .bist_mode   (bist_mode),
    .bist_active (bist_active),
    .bist_req    (bist_req),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_wdata  (bist_wdata),
    .rdata       (bist_rdata)
  );

  // registers
  logic        start_we;
  logic [2:0]  start_index;
  logic [27:0] start_wdata;
  logic [31:0] start_rdata;
  logic        start_locked;

  trk_part_regs #(
    .LANES (LANES)
  ) u_regs (
    .clk          (clk),
    .rst_n        (rst_local_n),
    .cfg_req      (cfg_req),
    .cfg_we       (cfg_we),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_ack      (cfg_ack),
    .cfg_err      (cfg_err),
    .cfg_rdata    (cfg_rdata),
    .reg_we       (reg_we),
    .reg_chan     (reg_chan),
    .reg_index    (reg_index),
    .reg_wdata    (reg_wdata),
    .reg_rdata    (reg_rdata),
    .drop         (drop),
    .bus_req      (bus_req),
    .bus_we       (bus_we),
    .bus_addr     (bus_addr),
    .bus_wdata    (bus_wdata),
    .bus_done     (bus_done),
    .bus_rdata    (bus_rdata),
    .start_we     (start_we),
    .start_index  (start_index),
    .start_wdata  (start_wdata),
    .start_rdata  (start_rdata),
    .start_locked (start_locked)
  );

  // replay correlator
  logic         rpl_ready;
  logic         result_valid;
  logic [4:0]   result_tag;
  logic         result_band;
  logic [107:0] result_data;
  logic         result_take;

  trk_replay u_replay (
    .clk          (clk),
    .rst_n        (rst_local_n),
    .rpl_valid    (rpl_valid),
    .rpl_first    (rpl_first),
    .rpl_last     (rpl_last),
    .rpl_band     (rpl_band),
    .rpl_half     (rpl_half),
    .rpl_i        (rpl_i),
    .rpl_q        (rpl_q),
    .chip_req     (chip_req),
    .chip_addr    (chip_addr),
    .chip_valid   (chip_valid),
    .chip_data    (chip_data),
    .start_we     (start_we),
    .start_index  (start_index),
    .start_wdata  (start_wdata),
    .start_rdata  (start_rdata),
    .start_locked (start_locked),
    .ready        (rpl_ready),
    .result_valid (result_valid),
    .result_tag   (result_tag),
    .result_band  (result_band),
    .result_data  (result_data),
    .result_take  (result_take)
  );

  // dump stream
  trk_part_dump #(
    .LANES (LANES)
  ) u_dump (
    .clk          (clk),
    .rst_n        (rst_local_n),
    .rec_valid    (rec_valid),
    .rec_kind     (rec_kind),
    .rec_chan     (rec_chan),
    .rec_flag     (rec_flag),
    .rec_data     (rec_data),
    .rec_take     (rec_take),
    .result_valid (result_valid),
    .result_tag   (result_tag),
    .result_band  (result_band),
    .result_data  (result_data),
    .result_take  (result_take),
    .dump_valid   (dump_valid),
    .dump_ready   (dump_ready),
    .dump_data    (dump_data),
    .dump_last    (dump_last)
  );

  // status and memory test registers
  always_ff @(posedge clk or negedge rst_local_n) begin
    if (!rst_local_n) begin
      sts_snap_pending <= 1'b0;
      sts_rpl_ready    <= 1'b0;
      sts_overrun      <= 1'b0;
      mbist_start_q    <= 1'b0;
      mbist_done       <= 1'b0;
      mbist_fail       <= '0;
    end else begin
      sts_snap_pending <= |snap_pending;
      sts_rpl_ready    <= rpl_ready;
      sts_overrun      <= |overrun;
      mbist_start_q    <= mbist_start;
      mbist_done       <= bist_done;
      mbist_fail       <= bist_fail;
    end
  end

  // Scan chains are stitched after synthesis, so scan_in has no load here and
  // scan_out is tied low.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [2:0] scan_unused;
  assign scan_unused = scan_in;
  /* verilator lint_on UNUSEDSIGNAL */

  assign scan_out = '0;

endmodule

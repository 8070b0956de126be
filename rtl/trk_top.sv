module trk_top (
  input  logic        clk,
  input  logic        rst_n,
  output logic        aclk_phase,
  input  logic        smp_valid,
  input  logic [3:0]  smp_l1_i,
  input  logic [3:0]  smp_l1_q,
  input  logic [3:0]  smp_l5_i,
  input  logic [3:0]  smp_l5_q,
  output logic        dump_valid,
  input  logic        dump_ready,
  output logic [63:0] dump_data,
  output logic        dump_last,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [15:0] s_axi_awaddr,
  input  logic [2:0]  s_axi_awprot,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [15:0] s_axi_araddr,
  input  logic [2:0]  s_axi_arprot,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        irq,
  input  logic        tap_tck,
  input  logic        tap_tms,
  input  logic        tap_tdi,
  output logic        tap_tdo,
  input  logic        tap_trst_n,
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // clocks and resets
  logic aclk;
  logic tck;
  logic rst_core_n;
  logic rst_tck_n;

  trk_clk_rst u_clk_rst (
    .clk        (clk),
    .rst_n      (rst_n),
    .tap_tck    (tap_tck),
    .tap_trst_n (tap_trst_n),
    .scan_mode  (scan_mode),
    .scan_en    (scan_en),
    .aclk       (aclk),
    .aclk_phase (aclk_phase),
    .tck        (tck),
    .rst_core_n (rst_core_n),
    .rst_tck_n  (rst_tck_n)
  );

  // sample input
  logic        sample_valid;
  logic        sample_first;
  logic [3:0]  sample_l1_i;
  logic [3:0]  sample_l1_q;
  logic [3:0]  sample_l5_i;
  logic [3:0]  sample_l5_q;
  logic [31:0] smp_count;
  logic        capture_armed;

  trk_smp_in u_smp_in (
    .clk           (clk),
    .rst_n         (rst_core_n),
    .pin_valid     (smp_valid),
    .pin_l1_i      (smp_l1_i),
    .pin_l1_q      (smp_l1_q),
    .pin_l5_i      (smp_l5_i),
    .pin_l5_q      (smp_l5_q),
    .capture_armed (capture_armed),
    .smp_valid     (sample_valid),
    .smp_first     (sample_first),
    .smp_l1_i      (sample_l1_i),
    .smp_l1_q      (sample_l1_q),
    .smp_l5_i      (sample_l5_i),
    .smp_l5_q      (sample_l5_q),
    .smp_count     (smp_count)
  );

  // host interface
  logic        host_req;
  logic        host_we;
  logic [15:0] host_addr;
  logic [31:0] host_wdata;
  logic        host_ack;
  logic [31:0] host_rdata;
  logic        host_err;

  // the protection bits carry no meaning for this slave
  /* verilator lint_off UNUSEDSIGNAL */
  logic [5:0]  axi_prot_unused;
  /* verilator lint_on UNUSEDSIGNAL */
  assign axi_prot_unused = {s_axi_awprot, s_axi_arprot};

  trk_axi u_axi (
    .aclk          (aclk),
    .rst_n         (rst_core_n),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .host_req      (host_req),
    .host_we       (host_we),
    .host_addr     (host_addr),
    .host_wdata    (host_wdata),
    .host_ack      (host_ack),
    .host_rdata    (host_rdata),
    .host_err      (host_err)
  );

  // register file
  logic [2:0]   threshold;
  logic         capture_cmd;
  logic [1:0]   release_cmd;
  logic         pass_cmd;
  logic         pass_buffer;
  logic         pass_band;
  logic         pass_half;
  logic         snap_refused;
  logic         capture_active;
  logic         capture_buffer;
  logic [1:0]   held;
  logic         records_pending;
  logic         pass_active;
  logic         pass_queued;
  logic         active_half;
  logic         queued_half;
  logic         result_held;
  logic [31:0]  snap_time0;
  logic [31:0]  snap_time1;
  logic [15:0]  rpl_interval;
  logic         capture_done;
  logic         pass_started;
  logic         pass_done;
  logic [127:0] key;
  logic [95:0]  nonce;
  logic         ctr_we;
  logic [31:0]  ctr_wdata;
  logic [31:0]  ctr;
  logic         chip_start;
  logic [1:0]   chip_part;
  logic         chip_half;
  logic [6:0]   chip_word;
  logic [5:0]   chip_blocks;
  logic         chip_busy;
  logic         chip_done;
  logic         chip_rd_req;
  logic [1:0]   chip_rd_part;
  logic [7:0]   chip_rd_word;
  logic         chip_rd_done;
  logic [31:0]  chip_rd_data;
  logic [3:0]   cfg_req;
  logic         cfg_we;
  logic [11:0]  cfg_addr;
  logic [31:0]  cfg_wdata;
  logic [3:0]   mid_cfg_ack;
  logic [3:0]   mid_cfg_err;
  logic [127:0] mid_cfg_rdata;
  logic         rd_cfg_ack;
  logic         rd_cfg_err;
  logic [31:0]  rd_cfg_rdata;
  logic [3:0]   mid_sts_snap_pending;
  logic [3:0]   mid_sts_rpl_ready;
  logic [3:0]   mid_sts_overrun;

  trk_regs u_regs (
    .clk             (clk),
    .rst_n           (rst_core_n),
    .aclk            (aclk),
    .aclk_phase      (aclk_phase),
    .host_req        (host_req),
    .host_we         (host_we),
    .host_addr       (host_addr),
    .host_wdata      (host_wdata),
    .host_ack        (host_ack),
    .host_rdata      (host_rdata),
    .host_err        (host_err),
    .irq             (irq),
    .smp_count       (smp_count),
    .threshold       (threshold),
    .capture_cmd     (capture_cmd),
    .release_cmd     (release_cmd),
    .pass_cmd        (pass_cmd),
    .pass_buffer     (pass_buffer),
    .pass_band       (pass_band),
    .pass_half       (pass_half),
    .snap_refused    (snap_refused),
    .capture_active  (capture_active),
    .capture_buffer  (capture_buffer),
    .held            (held),
    .records_pending (records_pending),
    .pass_active     (pass_active),
    .pass_queued     (pass_queued),
    .active_half     (active_half),
    .queued_half     (queued_half),
    .result_held     (result_held),
    .snap_time0      (snap_time0),
    .snap_time1      (snap_time1),
    .rpl_interval    (rpl_interval),
    .capture_done    (capture_done),
    .pass_started    (pass_started),
    .pass_done       (pass_done),
    .part_overrun    (mid_sts_overrun),
    .key             (key),
    .nonce           (nonce),
    .ctr_we          (ctr_we),
    .ctr_wdata       (ctr_wdata),
    .ctr             (ctr),
    .chip_start      (chip_start),
    .chip_part       (chip_part),
    .chip_half       (chip_half),
    .chip_word       (chip_word),
    .chip_blocks     (chip_blocks),
    .chip_busy       (chip_busy),
    .chip_done       (chip_done),
    .chip_rd_req     (chip_rd_req),
    .chip_rd_part    (chip_rd_part),
    .chip_rd_word    (chip_rd_word),
    .chip_rd_done    (chip_rd_done),
    .chip_rd_data    (chip_rd_data),
    .cfg_req         (cfg_req),
    .cfg_we          (cfg_we),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_ack         (rd_cfg_ack),
    .cfg_err         (rd_cfg_err),
    .cfg_rdata       (rd_cfg_rdata)
  );

  // snapshots and replay
  logic         record_buffer;
  logic         snap_records_busy;
  logic         result_taken;
  logic         rpl_valid;
  logic         rpl_first;
  logic         rpl_last;
  logic         rpl_band;
  logic         rpl_half;
  logic [1:0]   rpl_i;
  logic [1:0]   rpl_q;
  logic [3:0]   snap_bist_mode;
  logic [3:0]   snap_bist_active;
  logic [3:0]   snap_bist_req;
  logic [3:0]   snap_bist_we;
  logic [35:0]  snap_bist_addr;
  logic [255:0] snap_bist_wdata;
  logic [255:0] snap_rdata;

  trk_snapshot u_snapshot (
    .clk               (clk),
    .rst_n             (rst_core_n),
    .smp_valid         (sample_valid),
    .smp_l1_i          (sample_l1_i),
    .smp_l1_q          (sample_l1_q),
    .smp_l5_i          (sample_l5_i),
    .smp_l5_q          (sample_l5_q),
    .smp_count         (smp_count),
    .capture_armed     (capture_armed),
    .threshold         (threshold),
    .capture_cmd       (capture_cmd),
    .release_cmd       (release_cmd),
    .pass_cmd          (pass_cmd),
    .pass_buffer       (pass_buffer),
    .pass_band         (pass_band),
    .pass_half         (pass_half),
    .refused           (snap_refused),
    .capture_active    (capture_active),
    .capture_buffer    (capture_buffer),
    .held              (held),
    .records_pending   (records_pending),
    .pass_active       (pass_active),
    .pass_queued       (pass_queued),
    .active_half       (active_half),
    .queued_half       (queued_half),
    .result_held       (result_held),
    .snap_time0        (snap_time0),
    .snap_time1        (snap_time1),
    .rpl_interval      (rpl_interval),
    .capture_done      (capture_done),
    .pass_started      (pass_started),
    .pass_done         (pass_done),
    .record_buffer     (record_buffer),
    .part_snap_pending (mid_sts_snap_pending),
    .part_rpl_ready    (mid_sts_rpl_ready),
    .snap_records_busy (snap_records_busy),
    .result_taken      (result_taken),
    .rpl_valid         (rpl_valid),
    .rpl_first         (rpl_first),
    .rpl_last          (rpl_last),
    .rpl_band          (rpl_band),
    .rpl_half          (rpl_half),
    .rpl_i             (rpl_i),
    .rpl_q             (rpl_q),
    .bist_mode         (snap_bist_mode),
    .bist_active       (snap_bist_active),
    .bist_req          (snap_bist_req),
    .bist_we           (snap_bist_we),
    .bist_addr         (snap_bist_addr),
    .bist_wdata        (snap_bist_wdata),
    .bist_rdata        (snap_rdata)
  );

  // chip regenerator
  logic [3:0]   mid_chip_req;
  logic [31:0]  mid_chip_addr;
  logic [3:0]   chip_gen_valid;
  logic [127:0] chip_gen_data;
  logic [3:0]   chip_bist_mode;
  logic [3:0]   chip_bist_active;
  logic [3:0]   chip_bist_req;
  logic [3:0]   chip_bist_we;
  logic [31:0]  chip_bist_addr;
  logic [127:0] chip_bist_wdata;
  logic [127:0] chip_rdata;

  trk_chip_gen u_chip_gen (
    .clk             (clk),
    .rst_n           (rst_core_n),
    .key             (key),
    .nonce           (nonce),
    .ctr_we          (ctr_we),
    .ctr_wdata       (ctr_wdata),
    .ctr             (ctr),
    .cmd_start       (chip_start),
    .cmd_part        (chip_part),
    .cmd_half        (chip_half),
    .cmd_word        (chip_word),
    .cmd_blocks      (chip_blocks),
    .busy            (chip_busy),
    .done            (chip_done),
    .rd_req          (chip_rd_req),
    .rd_part         (chip_rd_part),
    .rd_word         (chip_rd_word),
    .rd_done         (chip_rd_done),
    .rd_data         (chip_rd_data),
    .part_chip_req   (mid_chip_req),
    .part_chip_addr  (mid_chip_addr),
    .part_chip_valid (chip_gen_valid),
    .part_chip_data  (chip_gen_data),
    .bist_mode       (chip_bist_mode),
    .bist_active     (chip_bist_active),
    .bist_req        (chip_bist_req),
    .bist_we         (chip_bist_we),
    .bist_addr       (chip_bist_addr),
    .bist_wdata      (chip_bist_wdata),
    .bist_rdata      (chip_rdata)
  );

  // dump stream
  logic [3:0]   mid_dump_full;
  logic [255:0] mid_dump_data;
  logic [3:0]   mid_dump_last;
  logic [3:0]   dump_take;
  logic         rec_valid;
  logic [63:0]  rec_data;
  logic         rec_last;
  logic         rec_take;

  trk_dump u_dump (
    .clk           (clk),
    .rst_n         (rst_core_n),
    .in_valid      (rec_valid),
    .in_data       (rec_data),
    .in_last       (rec_last),
    .in_take       (rec_take),
    .result_taken  (result_taken),
    .dump_valid    (dump_valid),
    .dump_ready    (dump_ready),
    .dump_data     (dump_data),
    .dump_last     (dump_last)
  );

  // test access and memory test
  logic        mbist_start_toggle;
  logic [1:0]  mbist_mode;
  logic        mbist_done;
  logic [15:0] mbist_fail;
  logic [3:0]  mbist_part_start;
  logic [3:0]  mid_mbist_done;
  logic [7:0]  mid_mbist_fail;

  trk_tap u_tap (
    .tck                (tck),
    .rst_tck_n          (rst_tck_n),
    .tms                (tap_tms),
    .tdi                (tap_tdi),
    .tdo                (tap_tdo),
    .mbist_start_toggle (mbist_start_toggle),
    .mbist_mode         (mbist_mode),
    .mbist_done         (mbist_done),
    .mbist_fail         (mbist_fail)
  );

  trk_mbist u_mbist (
    .clk              (clk),
    .rst_n            (rst_core_n),
    .start_toggle     (mbist_start_toggle),
    .mode             (mbist_mode),
    .done             (mbist_done),
    .fail             (mbist_fail),
    .part_start       (mbist_part_start),
    .part_done        (mid_mbist_done),
    .part_fail        (mid_mbist_fail),
    .snap_bist_mode   (snap_bist_mode),
    .snap_bist_active (snap_bist_active),
    .snap_bist_req    (snap_bist_req),
    .snap_bist_we     (snap_bist_we),
    .snap_bist_addr   (snap_bist_addr),
    .snap_bist_wdata  (snap_bist_wdata),
    .snap_rdata       (snap_rdata),
    .chip_bist_mode   (chip_bist_mode),
    .chip_bist_active (chip_bist_active),
    .chip_bist_req    (chip_bist_req),
    .chip_bist_we     (chip_bist_we),
    .chip_bist_addr   (chip_bist_addr),
    .chip_bist_wdata  (chip_bist_wdata),
    .chip_rdata       (chip_rdata)
  );

  // partition side of the middle band
  logic        mid_smp_valid [4];
  logic        mid_smp_first [4];
  logic [3:0]  mid_smp_l1_i [4];
  logic [3:0]  mid_smp_l1_q [4];
  logic [3:0]  mid_smp_l5_i [4];
  logic [3:0]  mid_smp_l5_q [4];
  logic        mid_rpl_valid [4];
  logic        mid_rpl_first [4];
  logic        mid_rpl_last [4];
  logic        mid_rpl_band [4];
  logic        mid_rpl_half [4];
  logic [1:0]  mid_rpl_i [4];
  logic [1:0]  mid_rpl_q [4];
  logic        mid_chip_valid [4];
  logic [31:0] mid_chip_data [4];
  logic        mid_cfg_req [4];
  logic        mid_cfg_we [4];
  logic [11:0] mid_cfg_addr [4];
  logic [31:0] mid_cfg_wdata [4];
  logic        mid_mbist_start [4];
  logic [3:0]  mid_snap_offered;
  logic [3:0]  mid_snap_held;
  logic [3:0]  mid_dump_inside;
  logic [3:0]  mid_dump_first;

  logic        part_chip_req [4];
  logic [7:0]  part_chip_addr [4];
  logic        part_cfg_ack [4];
  logic        part_cfg_err [4];
  logic [31:0] part_cfg_rdata [4];
  logic        part_dump_valid [4];
  logic        part_dump_ready [4];
  logic [63:0] part_dump_data [4];
  logic        part_dump_last [4];
  logic        part_sts_snap_pending [4];
  logic        part_sts_rpl_ready [4];
  logic        part_sts_overrun [4];
  logic        part_mbist_done [4];
  logic [1:0]  part_mbist_fail [4];
  logic [2:0]  part_scan_out [4];

  // middle band
  // every signal between the east block and a partition passes one register
  // here, the same for all four partitions
  for (genvar k = 0; k < 4; k++) begin : g_mid

    // samples and replay stream
    always_ff @(posedge clk or negedge rst_core_n) begin
      if (!rst_core_n) begin
        mid_smp_valid[k] <= 1'b0;
        mid_smp_first[k] <= 1'b0;
        mid_smp_l1_i[k]  <= '0;
        mid_smp_l1_q[k]  <= '0;
        mid_smp_l5_i[k]  <= '0;
        mid_smp_l5_q[k]  <= '0;
        mid_rpl_valid[k] <= 1'b0;
        mid_rpl_first[k] <= 1'b0;
        mid_rpl_last[k]  <= 1'b0;
        mid_rpl_band[k]  <= 1'b0;
        mid_rpl_half[k]  <= 1'b0;
        mid_rpl_i[k]     <= '0;
        mid_rpl_q[k]     <= '0;
      end else begin
        mid_smp_valid[k] <= sample_valid;
        mid_smp_first[k] <= sample_first;
        mid_smp_l1_i[k]  <= sample_l1_i;
        mid_smp_l1_q[k]  <= sample_l1_q;
        mid_smp_l5_i[k]  <= sample_l5_i;
        mid_smp_l5_q[k]  <= sample_l5_q;
        mid_rpl_valid[k] <= rpl_valid;
        mid_rpl_first[k] <= rpl_first;
        mid_rpl_last[k]  <= rpl_last;
        mid_rpl_band[k]  <= rpl_band;
        mid_rpl_half[k]  <= rpl_half;
        mid_rpl_i[k]     <= rpl_i;
        mid_rpl_q[k]     <= rpl_q;
      end
    end

    // chip reads
    always_ff @(posedge clk or negedge rst_core_n) begin
      if (!rst_core_n) begin
        mid_chip_req[k]               <= 1'b0;
        mid_chip_addr[8*k +: 8]       <= '0;
        mid_chip_valid[k]             <= 1'b0;
        mid_chip_data[k]              <= '0;
      end else begin
        mid_chip_req[k]   <= part_chip_req[k];
        mid_chip_valid[k] <= chip_gen_valid[k];
        if (part_chip_req[k]) begin
          mid_chip_addr[8*k +: 8] <= part_chip_addr[k];
        end
        if (chip_gen_valid[k]) begin
          mid_chip_data[k] <= chip_gen_data[32*k +: 32];
        end
      end
    end

    // register bus
    always_ff @(posedge clk or negedge rst_core_n) begin
      if (!rst_core_n) begin
        mid_cfg_req[k]            <= 1'b0;
        mid_cfg_we[k]             <= 1'b0;
        mid_cfg_addr[k]           <= '0;
        mid_cfg_wdata[k]          <= '0;
        mid_cfg_ack[k]            <= 1'b0;
        mid_cfg_err[k]            <= 1'b0;
        mid_cfg_rdata[32*k +: 32] <= '0;
      end else begin
        mid_cfg_req[k] <= cfg_req[k];
        mid_cfg_ack[k] <= part_cfg_ack[k];
        if (cfg_req[k]) begin
          mid_cfg_we[k]    <= cfg_we;
          mid_cfg_addr[k]  <= cfg_addr;
          mid_cfg_wdata[k] <= cfg_wdata;
        end
        if (part_cfg_ack[k]) begin
          mid_cfg_err[k]            <= part_cfg_err[k];
          mid_cfg_rdata[32*k +: 32] <= part_cfg_rdata[k];
        end
      end
    end

    // dump stream
    // the stage takes a beat only when empty, so its ready comes straight from
    // a register and it moves one beat every second cycle at most
    assign part_dump_ready[k] = ~mid_dump_full[k];

    // A record gets its partition field, and a snapshot record its buffer
    // bit, on its first beat as it enters this register. From here to the
    // output every stage that holds the first beat of a snapshot record keeps
    // the capture's records pending, so the buffer cannot change under it.
    logic [63:0] part_beat;
    always_comb begin
      part_beat = part_dump_data[k];
      if (!mid_dump_inside[k]) begin
        part_beat[61:60] = 2'(k);
        if (part_dump_data[k][63:62] == 2'd2) begin
          part_beat[54] = record_buffer;
        end
      end
    end

    always_ff @(posedge clk or negedge rst_core_n) begin
      if (!rst_core_n) begin
        mid_dump_full[k]          <= 1'b0;
        mid_dump_data[64*k +: 64] <= '0;
        mid_dump_last[k]          <= 1'b0;
        mid_dump_first[k]         <= 1'b0;
        mid_dump_inside[k]        <= 1'b0;
        mid_snap_offered[k]       <= 1'b0;
      end else begin
        mid_snap_offered[k] <= part_dump_valid[k] & (part_dump_data[k][63:62] == 2'd2);
        if (mid_dump_full[k]) begin
          if (dump_take[k]) begin
            mid_dump_full[k] <= 1'b0;
          end
        end else if (part_dump_valid[k]) begin
          mid_dump_full[k]          <= 1'b1;
          mid_dump_data[64*k +: 64] <= part_beat;
          mid_dump_last[k]          <= part_dump_last[k];
          mid_dump_first[k]         <= ~mid_dump_inside[k];
          mid_dump_inside[k]        <= ~part_dump_last[k];
        end
      end
    end

    assign mid_snap_held[k] = mid_dump_full[k] & mid_dump_first[k] &
                              (mid_dump_data[64*k+62 +: 2] == 2'd2);

    // status and memory test
    always_ff @(posedge clk or negedge rst_core_n) begin
      if (!rst_core_n) begin
        mid_sts_snap_pending[k]  <= 1'b0;
        mid_sts_rpl_ready[k]     <= 1'b0;
        mid_sts_overrun[k]       <= 1'b0;
        mid_mbist_start[k]       <= 1'b0;
        mid_mbist_done[k]        <= 1'b0;
        mid_mbist_fail[2*k +: 2] <= '0;
      end else begin
        mid_sts_snap_pending[k]  <= part_sts_snap_pending[k];
        mid_sts_rpl_ready[k]     <= part_sts_rpl_ready[k];
        mid_sts_overrun[k]       <= part_sts_overrun[k];
        mid_mbist_start[k]       <= mbist_part_start[k];
        mid_mbist_done[k]        <= part_mbist_done[k];
        mid_mbist_fail[2*k +: 2] <= part_mbist_fail[k];
      end
    end

  end

  // merge trees
  // The west partitions' streams and read answers merge in the band beside
  // their pins, and the west result merges with the east partitions' own
  // beside theirs, so that one record stream and one read answer run the
  // band's east half into the east block.
  logic [3:0]  mid_snap_busy;
  logic        west_valid;
  logic [63:0] west_data;
  logic        west_last;
  logic        west_take;
  logic        west_busy;
  logic [1:0]  west_in_take;
  logic [2:0]  east_in_take;
  logic        west_ack;
  logic        west_err;
  logic [31:0] west_rdata;

  assign mid_snap_busy = mid_snap_offered | mid_snap_held;

  trk_rec_merge #(.N(2)) u_rec_west (
    .clk       (clk),
    .rst_n     (rst_core_n),
    .in_valid  ({mid_dump_full[2], mid_dump_full[0]}),
    .in_data   ({mid_dump_data[128 +: 64], mid_dump_data[0 +: 64]}),
    .in_last   ({mid_dump_last[2], mid_dump_last[0]}),
    .in_take   (west_in_take),
    .in_busy   ({mid_snap_busy[2], mid_snap_busy[0]}),
    .out_valid (west_valid),
    .out_data  (west_data),
    .out_last  (west_last),
    .out_take  (west_take),
    .out_busy  (west_busy)
  );

  trk_rec_merge #(.N(3)) u_rec_east (
    .clk       (clk),
    .rst_n     (rst_core_n),
    .in_valid  ({mid_dump_full[3], mid_dump_full[1], west_valid}),
    .in_data   ({mid_dump_data[192 +: 64], mid_dump_data[64 +: 64], west_data}),
    .in_last   ({mid_dump_last[3], mid_dump_last[1], west_last}),
    .in_take   (east_in_take),
    .in_busy   ({mid_snap_busy[3], mid_snap_busy[1], west_busy}),
    .out_valid (rec_valid),
    .out_data  (rec_data),
    .out_last  (rec_last),
    .out_take  (rec_take),
    .out_busy  (snap_records_busy)
  );

  assign west_take = east_in_take[0];
  assign dump_take = {east_in_take[2], west_in_take[1], east_in_take[1], west_in_take[0]};

  trk_rd_merge #(.N(2)) u_rd_west (
    .clk       (clk),
    .rst_n     (rst_core_n),
    .in_ack    ({mid_cfg_ack[2], mid_cfg_ack[0]}),
    .in_err    ({mid_cfg_err[2], mid_cfg_err[0]}),
    .in_rdata  ({mid_cfg_rdata[64 +: 32], mid_cfg_rdata[0 +: 32]}),
    .out_ack   (west_ack),
    .out_err   (west_err),
    .out_rdata (west_rdata)
  );

  trk_rd_merge #(.N(3)) u_rd_east (
    .clk       (clk),
    .rst_n     (rst_core_n),
    .in_ack    ({mid_cfg_ack[3], mid_cfg_ack[1], west_ack}),
    .in_err    ({mid_cfg_err[3], mid_cfg_err[1], west_err}),
    .in_rdata  ({mid_cfg_rdata[96 +: 32], mid_cfg_rdata[32 +: 32], west_rdata}),
    .out_ack   (rd_cfg_ack),
    .out_err   (rd_cfg_err),
    .out_rdata (rd_cfg_rdata)
  );

  // partitions
  trk_part u_part0 (
    .clk              (clk),
    .rst_n            (rst_core_n),
    .smp_valid        (mid_smp_valid[0]),
    .smp_first        (mid_smp_first[0]),
    .smp_l1_i         (mid_smp_l1_i[0]),
    .smp_l1_q         (mid_smp_l1_q[0]),
    .smp_l5_i         (mid_smp_l5_i[0]),
    .smp_l5_q         (mid_smp_l5_q[0]),
    .rpl_valid        (mid_rpl_valid[0]),
    .rpl_first        (mid_rpl_first[0]),
    .rpl_last         (mid_rpl_last[0]),
    .rpl_band         (mid_rpl_band[0]),
    .rpl_half         (mid_rpl_half[0]),
    .rpl_i            (mid_rpl_i[0]),
    .rpl_q            (mid_rpl_q[0]),
    .chip_req         (part_chip_req[0]),
    .chip_addr        (part_chip_addr[0]),
    .chip_valid       (mid_chip_valid[0]),
    .chip_data        (mid_chip_data[0]),
    .cfg_req          (mid_cfg_req[0]),
    .cfg_we           (mid_cfg_we[0]),
    .cfg_addr         (mid_cfg_addr[0]),
    .cfg_wdata        (mid_cfg_wdata[0]),
    .cfg_ack          (part_cfg_ack[0]),
    .cfg_err          (part_cfg_err[0]),
    .cfg_rdata        (part_cfg_rdata[0]),
    .dump_valid       (part_dump_valid[0]),
    .dump_ready       (part_dump_ready[0]),
    .dump_data        (part_dump_data[0]),
    .dump_last        (part_dump_last[0]),
    .sts_snap_pending (part_sts_snap_pending[0]),
    .sts_rpl_ready    (part_sts_rpl_ready[0]),
    .sts_overrun      (part_sts_overrun[0]),
    .mbist_start      (mid_mbist_start[0]),
    .mbist_done       (part_mbist_done[0]),
    .mbist_fail       (part_mbist_fail[0]),
    .scan_en          (scan_en),
    .scan_mode        (scan_mode),
    .scan_in          (scan_in[6:4]),
    .scan_out         (part_scan_out[0])
  );

  trk_part u_part1 (
    .clk              (clk),
    .rst_n            (rst_core_n),
    .smp_valid        (mid_smp_valid[1]),
    .smp_first        (mid_smp_first[1]),
    .smp_l1_i         (mid_smp_l1_i[1]),
    .smp_l1_q         (mid_smp_l1_q[1]),
    .smp_l5_i         (mid_smp_l5_i[1]),
    .smp_l5_q         (mid_smp_l5_q[1]),
    .rpl_valid        (mid_rpl_valid[1]),
    .rpl_first        (mid_rpl_first[1]),
    .rpl_last         (mid_rpl_last[1]),
    .rpl_band         (mid_rpl_band[1]),
    .rpl_half         (mid_rpl_half[1]),
    .rpl_i            (mid_rpl_i[1]),
    .rpl_q            (mid_rpl_q[1]),
    .chip_req         (part_chip_req[1]),
    .chip_addr        (part_chip_addr[1]),
    .chip_valid       (mid_chip_valid[1]),
    .chip_data        (mid_chip_data[1]),
    .cfg_req          (mid_cfg_req[1]),
    .cfg_we           (mid_cfg_we[1]),
    .cfg_addr         (mid_cfg_addr[1]),
    .cfg_wdata        (mid_cfg_wdata[1]),
    .cfg_ack          (part_cfg_ack[1]),
    .cfg_err          (part_cfg_err[1]),
    .cfg_rdata        (part_cfg_rdata[1]),
    .dump_valid       (part_dump_valid[1]),
    .dump_ready       (part_dump_ready[1]),
    .dump_data        (part_dump_data[1]),
    .dump_last        (part_dump_last[1]),
    .sts_snap_pending (part_sts_snap_pending[1]),
    .sts_rpl_ready    (part_sts_rpl_ready[1]),
    .sts_overrun      (part_sts_overrun[1]),
    .mbist_start      (mid_mbist_start[1]),
    .mbist_done       (part_mbist_done[1]),
    .mbist_fail       (part_mbist_fail[1]),
    .scan_en          (scan_en),
    .scan_mode        (scan_mode),
    .scan_in          (scan_in[9:7]),
    .scan_out         (part_scan_out[1])
  );

  trk_part u_part2 (
    .clk              (clk),
    .rst_n            (rst_core_n),
    .smp_valid        (mid_smp_valid[2]),
    .smp_first        (mid_smp_first[2]),
    .smp_l1_i         (mid_smp_l1_i[2]),
    .smp_l1_q         (mid_smp_l1_q[2]),
    .smp_l5_i         (mid_smp_l5_i[2]),
    .smp_l5_q         (mid_smp_l5_q[2]),
    .rpl_valid        (mid_rpl_valid[2]),
    .rpl_first        (mid_rpl_first[2]),
    .rpl_last         (mid_rpl_last[2]),
    .rpl_band         (mid_rpl_band[2]),
    .rpl_half         (mid_rpl_half[2]),
    .rpl_i            (mid_rpl_i[2]),
    .rpl_q            (mid_rpl_q[2]),
    .chip_req         (part_chip_req[2]),
    .chip_addr        (part_chip_addr[2]),
    .chip_valid       (mid_chip_valid[2]),
    .chip_data        (mid_chip_data[2]),
    .cfg_req          (mid_cfg_req[2]),
    .cfg_we           (mid_cfg_we[2]),
    .cfg_addr         (mid_cfg_addr[2]),
    .cfg_wdata        (mid_cfg_wdata[2]),
    .cfg_ack          (part_cfg_ack[2]),
    .cfg_err          (part_cfg_err[2]),
    .cfg_rdata        (part_cfg_rdata[2]),
    .dump_valid       (part_dump_valid[2]),
    .dump_ready       (part_dump_ready[2]),
    .dump_data        (part_dump_data[2]),
    .dump_last        (part_dump_last[2]),
    .sts_snap_pending (part_sts_snap_pending[2]),
    .sts_rpl_ready    (part_sts_rpl_ready[2]),
    .sts_overrun      (part_sts_overrun[2]),
    .mbist_start      (mid_mbist_start[2]),
    .mbist_done       (part_mbist_done[2]),
    .mbist_fail       (part_mbist_fail[2]),
    .scan_en          (scan_en),
    .scan_mode        (scan_mode),
    .scan_in          (scan_in[12:10]),
    .scan_out         (part_scan_out[2])
  );

  trk_part u_part3 (
    .clk              (clk),
    .rst_n            (rst_core_n),
    .smp_valid        (mid_smp_valid[3]),
    .smp_first        (mid_smp_first[3]),
    .smp_l1_i         (mid_smp_l1_i[3]),
    .smp_l1_q         (mid_smp_l1_q[3]),
    .smp_l5_i         (mid_smp_l5_i[3]),
    .smp_l5_q         (mid_smp_l5_q[3]),
    .rpl_valid        (mid_rpl_valid[3]),
    .rpl_first        (mid_rpl_first[3]),
    .rpl_last         (mid_rpl_last[3]),
    .rpl_band         (mid_rpl_band[3]),
    .rpl_half         (mid_rpl_half[3]),
    .rpl_i            (mid_rpl_i[3]),
    .rpl_q            (mid_rpl_q[3]),
    .chip_req         (part_chip_req[3]),
    .chip_addr        (part_chip_addr[3]),
    .chip_valid       (mid_chip_valid[3]),
    .chip_data        (mid_chip_data[3]),
    .cfg_req          (mid_cfg_req[3]),
    .cfg_we           (mid_cfg_we[3]),
    .cfg_addr         (mid_cfg_addr[3]),
    .cfg_wdata        (mid_cfg_wdata[3]),
    .cfg_ack          (part_cfg_ack[3]),
    .cfg_err          (part_cfg_err[3]),
    .cfg_rdata        (part_cfg_rdata[3]),
    .dump_valid       (part_dump_valid[3]),
    .dump_ready       (part_dump_ready[3]),
    .dump_data        (part_dump_data[3]),
    .dump_last        (part_dump_last[3]),
    .sts_snap_pending (part_sts_snap_pending[3]),
    .sts_rpl_ready    (part_sts_rpl_ready[3]),
    .sts_overrun      (part_sts_overrun[3]),
    .mbist_start      (mid_mbist_start[3]),
    .mbist_done       (part_mbist_done[3]),
    .mbist_fail       (part_mbist_fail[3]),
    .scan_en          (scan_en),
    .scan_mode        (scan_mode),
    .scan_in          (scan_in[15:13]),
    .scan_out         (part_scan_out[3])
  );

  // scan chains
  // chains 0 to 3 are stitched in the layout, so they start open here
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0] top_scan_in;
  /* verilator lint_on UNUSEDSIGNAL */
  assign top_scan_in = scan_in[3:0];

  assign scan_out[3:0] = '0;
  for (genvar k = 0; k < 4; k++) begin : g_scan
    assign scan_out[4+3*k +: 3] = part_scan_out[k];
  end

endmodule

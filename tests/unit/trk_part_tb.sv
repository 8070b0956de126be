`timescale 1ns/1ps

module trk_part_tb;

  import trk_model_pkg::*;

  localparam int LANES = 4;
  localparam int CHANNELS = 4 * LANES;
  localparam int TIMEOUT = 200000;
  localparam int LEAD = 12;
  localparam int FOLLOW = SNAP_SAMPLES - LEAD;
  // the start register is locked from the announcement to the copy, and an
  // unlocked write is answered one cycle after its request
  localparam int HELD_OFF = LEAD + 1;

  logic        clk;
  logic        rst_n;
  logic        smp_valid;
  logic        smp_first;
  logic [3:0]  smp_l1_i;
  logic [3:0]  smp_l1_q;
  logic [3:0]  smp_l5_i;
  logic [3:0]  smp_l5_q;
  logic        rpl_valid;
  logic        rpl_first;
  logic        rpl_last;
  logic        rpl_band;
  logic        rpl_half;
  logic [1:0]  rpl_i;
  logic [1:0]  rpl_q;
  logic        chip_req;
  logic [7:0]  chip_addr;
  logic        chip_valid;
  logic [31:0] chip_data;
  logic        cfg_req;
  logic        cfg_we;
  logic [11:0] cfg_addr;
  logic [31:0] cfg_wdata;
  logic        cfg_ack;
  logic        cfg_err;
  logic [31:0] cfg_rdata;
  logic        dump_valid;
  logic        dump_ready;
  logic [63:0] dump_data;
  logic        dump_last;
  logic        sts_snap_pending;
  logic        sts_rpl_ready;
  logic        sts_overrun;
  logic        mbist_start;
  logic        mbist_done;
  logic [1:0]  mbist_fail;
  logic        scan_en;
  logic        scan_mode;
  logic [2:0]  scan_in;
  logic [2:0]  scan_out;

  trk_part #(
    .LANES (LANES)
  ) dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .smp_valid        (smp_valid),
    .smp_first        (smp_first),
    .smp_l1_i         (smp_l1_i),
    .smp_l1_q         (smp_l1_q),
    .smp_l5_i         (smp_l5_i),
    .smp_l5_q         (smp_l5_q),
    .rpl_valid        (rpl_valid),
    .rpl_first        (rpl_first),
    .rpl_last         (rpl_last),
    .rpl_band         (rpl_band),
    .rpl_half         (rpl_half),
    .rpl_i            (rpl_i),
    .rpl_q            (rpl_q),
    .chip_req         (chip_req),
    .chip_addr        (chip_addr),
    .chip_valid       (chip_valid),
    .chip_data        (chip_data),
    .cfg_req          (cfg_req),
    .cfg_we           (cfg_we),
    .cfg_addr         (cfg_addr),
    .cfg_wdata        (cfg_wdata),
    .cfg_ack          (cfg_ack),
    .cfg_err          (cfg_err),
    .cfg_rdata        (cfg_rdata),
    .dump_valid       (dump_valid),
    .dump_ready       (dump_ready),
    .dump_data        (dump_data),
    .dump_last        (dump_last),
    .sts_snap_pending (sts_snap_pending),
    .sts_rpl_ready    (sts_rpl_ready),
    .sts_overrun      (sts_overrun),
    .mbist_start      (mbist_start),
    .mbist_done       (mbist_done),
    .mbist_fail       (mbist_fail),
    .scan_en          (scan_en),
    .scan_mode        (scan_mode),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  initial begin
    clk = 1'b0;
    forever #4 clk = ~clk;
  end

  // checks
  int passed;
  int failed;

  function automatic void check(logic condition, string what);
    if (condition === 1'b1) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %0t: %s", $time, what);
    end
  endfunction

  trk_partition model;

  // chip memory of the partition, read 6 cycles after the request
  logic [31:0] chip_half0 [HALF_WORDS];
  logic [31:0] chip_half1 [HALF_WORDS];
  logic [5:0]  chip_pending;
  logic [7:0]  chip_pending_addr [6];
  int          chip_requests;

  always @(posedge clk) begin
    if (!rst_n) begin
      chip_pending  <= '0;
      chip_requests <= 0;
    end else begin
      chip_pending <= {chip_pending[4:0], chip_req};
      if (chip_req) begin
        chip_requests <= chip_requests + 1;
      end
    end
    chip_pending_addr[0] <= chip_addr;
    for (int k = 1; k < 6; k++) begin
      chip_pending_addr[k] <= chip_pending_addr[k-1];
    end
  end

  always_comb begin
    chip_valid = chip_pending[5];
    if (!chip_pending[5]) begin
      chip_data = 32'hDEAD_BEEF;
    end else if (chip_pending_addr[5][7]) begin
      chip_data = chip_half1[chip_pending_addr[5][6:0]];
    end else begin
      chip_data = chip_half0[chip_pending_addr[5][6:0]];
    end
  end

  // configuration bus
  // The fields are scrambled after the request cycle, since only the request
  // cycle carries them.
  task automatic cfg_access(input logic we, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic err, output int cycles);
    cfg_req   <= 1'b1;
    cfg_we    <= we;
    cfg_addr  <= addr;
    cfg_wdata <= wdata;
    @(posedge clk);
    cfg_req   <= 1'b0;
    cfg_we    <= 1'($urandom);
    cfg_addr  <= 12'($urandom);
    cfg_wdata <= $urandom;
    cycles = 0;
    do begin
      @(posedge clk);
      cycles++;
    end while (!cfg_ack && cycles < 1000);
    check(cfg_ack, $sformatf("cfg answer to 0x%03h", addr));
    rdata = cfg_rdata;
    err   = cfg_err;
    @(posedge clk);
    check(!cfg_ack, "cfg_ack lasts one cycle");
  endtask

  task automatic cfg_write(input logic [11:0] addr, input logic [31:0] wdata, output logic err);
    logic [31:0] unused_rdata;
    int cycles;
    cfg_access(1'b1, addr, wdata, unused_rdata, err, cycles);
  endtask

  task automatic cfg_read(input logic [11:0] addr, output logic [31:0] rdata, output logic err);
    int cycles;
    cfg_access(1'b0, addr, 32'h0, rdata, err, cycles);
  endtask

  // a write to the partition and the model, with the error answers compared
  task automatic write_both(input logic [11:0] addr, input logic [31:0] wdata);
    logic err;
    logic model_err;
    cfg_write(addr, wdata, err);
    model_err = model.write(addr, wdata);
    check(err == model_err, $sformatf("error answer of a write to 0x%03h", addr));
  endtask

  task automatic read_compare(input logic [11:0] addr, input logic [31:0] mask = '1);
    logic [31:0] data;
    logic [31:0] model_data;
    logic err;
    logic model_err;
    cfg_read(addr, data, err);
    model_err = model.read(addr, model_data);
    check(err == model_err && (err || (data & mask) == (model_data & mask)),
          $sformatf("read of 0x%03h: 0x%08h err %0d, model 0x%08h err %0d",
                    addr, data, err, model_data, model_err));
  endtask

  // dump stream monitor
  trk_record_t replay_expected [$];
  logic [63:0] first_beat;
  logic        have_first;
  logic        hold_due;
  logic [63:0] hold_data;
  logic        hold_last;
  int          records;
  int          replay_records;
  int          ready_percent;

  always @(posedge clk) begin
    if (!rst_n) begin
      have_first <= 1'b0;
      hold_due   <= 1'b0;
      dump_ready <= 1'b1;
    end else begin
      if (hold_due) begin
        check(dump_valid && dump_data == hold_data && dump_last == hold_last,
              "beat held while not ready");
      end
      hold_due  <= dump_valid & ~dump_ready;
      hold_data <= dump_data;
      hold_last <= dump_last;

      if (dump_valid && dump_ready) begin
        if (!have_first) begin
          check(!dump_last, "dump_last low on the first beat");
          first_beat <= dump_data;
          have_first <= 1'b1;
        end else begin
          check(dump_last, "dump_last high on the second beat");
          have_first <= 1'b0;
          take_record({dump_data, first_beat});
        end
      end

      dump_ready <= ($urandom_range(99) < ready_percent);
    end
  end

  // A record leaves its lane when its first beat is loaded for the stream,
  // so the model gives up its record at the lane's take pulse.
  trk_record_t track_expected [CHANNELS][$];
  trk_record_t snap_expected [CHANNELS][$];

  always @(posedge clk) begin
    if (rst_n) begin
      for (int l = 0; l < LANES; l++) begin
        if (dut.rec_take[l]) begin
          int channel;
          channel = 4 * l + int'(dut.rec_chan[2*l +: 2]);
          if (dut.rec_kind[2*l +: 2] == KIND_TRACK) begin
            check(model.channel[channel].dump_full,
                  $sformatf("lane takes a record of channel %0d that the model lacks", channel));
            track_expected[channel].push_back(model.channel[channel].take_dump());
          end else begin
            check(model.channel[channel].snap_pending,
                  $sformatf("lane takes a snapshot of channel %0d that the model lacks", channel));
            snap_expected[channel].push_back(model.channel[channel].take_snapshot(1'b0));
          end
        end
      end
    end
  end

  function automatic void take_record(trk_record_t got);
    trk_record_t want;
    int channel;
    records++;
    channel = int'(got.beat0[59:55]);
    case (got.beat0[63:62])
      KIND_TRACK: begin
        if (channel >= CHANNELS || track_expected[channel].size() == 0) begin
          check(1'b0, $sformatf("unexpected tracking record of channel %0d", channel));
          return;
        end
        want = track_expected[channel].pop_front();
      end
      KIND_SNAP: begin
        if (channel >= CHANNELS || snap_expected[channel].size() == 0) begin
          check(1'b0, $sformatf("unexpected snapshot record of channel %0d", channel));
          return;
        end
        want = snap_expected[channel].pop_front();
      end
      KIND_REPLAY: begin
        replay_records++;
        if (replay_expected.size() == 0) begin
          check(1'b0, "unexpected replay result");
          return;
        end
        want = replay_expected.pop_front();
      end
      default: begin
        check(1'b0, $sformatf("record of kind 0: %032h", got));
        return;
      end
    endcase
    check(got == want, $sformatf("record %032h, model %032h", got, want));
  endfunction

  // Round robin: a source that offers a record is passed over by at most
  // one record of each other source.
  int passed_over [LANES + 1];
  int most_passed_over;

  always @(posedge clk) begin
    if (!rst_n) begin
      foreach (passed_over[k]) begin
        passed_over[k] = 0;
      end
      most_passed_over = 0;
    end else if (dut.u_dump.advance && !dut.u_dump.second && dut.u_dump.found) begin
      for (int k = 0; k <= LANES; k++) begin
        if (!dut.u_dump.valid[k] || k == int'(dut.u_dump.pick)) begin
          passed_over[k] = 0;
        end else begin
          passed_over[k]++;
          if (passed_over[k] > most_passed_over) begin
            most_passed_over = passed_over[k];
          end
          check(passed_over[k] <= LANES, $sformatf("source %0d passed over %0d times", k,
                                                    passed_over[k]));
        end
      end
    end
  end

  // broadcast samples, one cycle in four
  int samples_driven;

  task automatic drive_samples(input int count, input int mark);
    logic [3:0] l1_i;
    logic [3:0] l1_q;
    logic [3:0] l5_i;
    logic [3:0] l5_q;
    for (int k = 0; k < count; k++) begin
      l1_i = 4'($urandom);
      l1_q = 4'($urandom);
      l5_i = 4'($urandom);
      l5_q = 4'($urandom);
      smp_valid <= 1'b1;
      smp_first <= (k == mark);
      smp_l1_i  <= l1_i;
      smp_l1_q  <= l1_q;
      smp_l5_i  <= l5_i;
      smp_l5_q  <= l5_q;
      void'(model.process_sample(l1_i, l1_q, l5_i, l5_q, k == mark));
      samples_driven++;
      @(posedge clk);
      smp_valid <= 1'b0;
      smp_first <= 1'b0;
      repeat (3) @(posedge clk);
    end
  endtask

  // snapshot mark
  logic snap_pending_seen;

  always @(posedge clk) begin
    if (!rst_n) begin
      snap_pending_seen <= 1'b0;
    end else if (smp_valid && smp_first) begin
      repeat (8) @(posedge clk);
      snap_pending_seen <= sts_snap_pending;
    end
  end

  // replay passes
  logic [63:0] snap [SNAP_WORDS];

  task automatic fill_snapshot();
    foreach (snap[w]) begin
      snap[w] = {$urandom, $urandom};
    end
  endtask

  task automatic write_start(input trk_replay_start_t start);
    write_both(REG_RPL_CARR, {4'b0, start.carrier_phase});
    write_both(REG_RPL_CODE, {4'b0, start.code_phase});
    write_both(REG_RPL_CRATE, {4'b0, start.carrier_rate});
    write_both(REG_RPL_KRATE, {4'b0, start.code_rate});
    write_both(REG_RPL_CHIP, {11'b0, start.tag, 4'b0, start.p0});
    write_both(REG_RPL_CTRL, 32'h1);
  endtask

  function automatic trk_sums_t expected_pass(trk_replay_start_t start, logic band, logic half);
    logic [31:0] words [HALF_WORDS];
    foreach (words[w]) begin
      words[w] = half ? chip_half1[w] : chip_half0[w];
    end
    return replay_pass(start, band, snap, words);
  endfunction

  // announcement on an idle stream, LEAD cycles ahead of the first sample
  task automatic announce(input logic band, input logic half);
    rpl_valid <= 1'b0;
    rpl_first <= 1'b1;
    rpl_last  <= 1'b0;
    rpl_band  <= band;
    rpl_half  <= half;
    @(posedge clk);
    rpl_first <= 1'b0;
    rpl_band  <= 1'($urandom);
    rpl_half  <= 1'($urandom);
    repeat (LEAD - 1) @(posedge clk);
  endtask

  // One pass of 8,192 samples, announced beforehand. The next pass's
  // announcement rides on sample next_at; at FOLLOW the next pass follows back
  // to back, and later ones need next_at - FOLLOW idle cycles before it. Band
  // and half are random outside the announcement, since only it carries them.
  task automatic run_pass(input trk_replay_start_t start, input logic band, input logic half,
                          input int next_at = -1, input logic next_band = 1'b0,
                          input logic next_half = 1'b0);
    replay_expected.push_back(replay_record(0, start.tag, band, expected_pass(start, band, half)));
    for (int k = 0; k < SNAP_SAMPLES; k++) begin
      if (k == next_at) begin
        check(sts_rpl_ready, $sformatf("ready at the announcement on sample %0d", k));
      end
      rpl_valid <= 1'b1;
      rpl_first <= (k == 0) || (k == next_at);
      rpl_last  <= (k == SNAP_SAMPLES - 1);
      rpl_band  <= (k == next_at) ? next_band : 1'($urandom);
      rpl_half  <= (k == next_at) ? next_half : 1'($urandom);
      rpl_i     <= snap[k / 16][4 * (k % 16) +: 2];
      rpl_q     <= snap[k / 16][4 * (k % 16) + 2 +: 2];
      @(posedge clk);
    end
  endtask

  task automatic stop_stream(input int cycles);
    rpl_valid <= 1'b0;
    rpl_first <= 1'b0;
    rpl_last  <= 1'b0;
    rpl_half  <= 1'($urandom);
    rpl_band  <= 1'($urandom);
    repeat (cycles) @(posedge clk);
  endtask

  function automatic trk_replay_start_t random_start(input int p0, input logic [27:0] code_rate);
    trk_replay_start_t start;
    start.carrier_phase = 28'($urandom);
    start.code_phase    = 28'($urandom);
    start.carrier_rate  = 28'($urandom);
    start.code_rate     = code_rate;
    start.p0            = 12'(p0);
    start.tag           = 5'($urandom);
    return start;
  endfunction

  function automatic logic model_idle();
    for (int c = 0; c < CHANNELS; c++) begin
      if (model.channel[c].dump_full || model.channel[c].snap_pending
          || track_expected[c].size() != 0 || snap_expected[c].size() != 0) begin
        return 1'b0;
      end
    end
    return replay_expected.size() == 0;
  endfunction

  task automatic drain(input string what);
    int cycles;
    cycles = 0;
    while (!model_idle() && cycles < TIMEOUT) begin
      @(posedge clk);
      cycles++;
    end
    check(model_idle(), $sformatf("%s: every expected record left", what));
  endtask

  task automatic wait_records(input int count, input string what);
    int cycles;
    cycles = 0;
    while (records < count && cycles < TIMEOUT) begin
      @(posedge clk);
      cycles++;
    end
    check(records >= count, $sformatf("%s: %0d of %0d records", what, records, count));
  endtask

  task automatic setup_e1(input int channel, input int n, input logic [27:0] carrier_rate,
                          input logic [27:0] code_rate, input logic [27:0] code_phase);
    logic [11:0] base;
    base = 12'(CHANNEL_STRIDE * channel);
    write_both(base + 12'(REG_CFG), 32'h0);
    write_both(base + 12'(REG_CARR_RATE), {4'b0, carrier_rate});
    write_both(base + 12'(REG_CODE_RATE), {4'b0, code_rate});
    write_both(base + 12'(REG_CARR_PHASE), $urandom & 32'h0FFF_FFFF);
    write_both(base + 12'(REG_CODE_PHASE), {4'b0, code_phase});
    write_both(base + 12'(REG_CHIP), e1_chip_register(model.code.code(channel), n));
    write_both(base + 12'(REG_CFG), 32'h1);
  endtask

  task automatic setup_l5(input int channel, input int n, input logic [12:0] xb_init,
                          input logic [27:0] carrier_rate, input logic [27:0] code_rate,
                          input logic [27:0] code_phase);
    logic [11:0] base;
    logic [31:0] cfg;
    base = 12'(CHANNEL_STRIDE * channel);
    cfg  = {3'b0, xb_init, 14'b0, 1'b1, 1'b0};
    write_both(base + 12'(REG_CFG), cfg);
    write_both(base + 12'(REG_CARR_RATE), {4'b0, carrier_rate});
    write_both(base + 12'(REG_CODE_RATE), {4'b0, code_rate});
    write_both(base + 12'(REG_CARR_PHASE), $urandom & 32'h0FFF_FFFF);
    write_both(base + 12'(REG_CODE_PHASE), {4'b0, code_phase});
    write_both(base + 12'(REG_CHIP), l5_chip_register(xb_init, n));
    write_both(base + 12'(REG_LFSR), l5_lfsr_register(xb_init, n));
    write_both(base + 12'(REG_CFG), cfg | 32'h1);
  endtask

  task automatic load_code(input int channel);
    logic [E1_CHIPS-1:0] code;
    for (int k = 0; k < E1_CHIPS; k++) begin
      code[k] = 1'($urandom);
    end
    write_both(REG_CODE_ADDR, 32'(CHANNEL_CODE_WORDS * channel));
    for (int w = 0; w < CHANNEL_CODE_WORDS; w++) begin
      logic [63:0] bits;
      bits = e1_code_word(code, w);
      write_both(REG_CODE_WLO, bits[31:0]);
      write_both(REG_CODE_WHI, bits[63:32]);
    end
  endtask

  // tests
  task automatic test_registers();
    logic [31:0] data;
    logic err;
    logic [11:0] bad [9] = '{12'h200, 12'h7FC, 12'h808, 12'h80C, 12'h824, 12'h83C,
                             12'h858, 12'hFFC, 12'h802};

    read_compare(REG_CAPS);
    cfg_read(REG_CAPS, data, err);
    check(data == 32'h0000_1004 && !err, $sformatf("CAPS 0x%08h", data));

    // offsets outside the map
    foreach (bad[k]) begin
      cfg_read(bad[k], data, err);
      check(err, $sformatf("read of 0x%03h answers an error", bad[k]));
      cfg_write(bad[k], 32'hFFFF_FFFF, err);
      check(err, $sformatf("write to 0x%03h answers an error", bad[k]));
    end

    // A channel keeps its band while its other registers are written, since
    // the chip state of one band does not read back in the other.
    for (int c = 5; c < CHANNELS; c += 9) begin
      logic [31:0] cfg;
      cfg = {$urandom & 32'h1FFF_0000} | ((c > 8) ? 32'h2 : 32'h0);
      write_both(12'(CHANNEL_STRIDE * c), cfg);
      for (int r = 1; r < 8; r++) begin
        write_both(12'(CHANNEL_STRIDE * c + 4 * r), $urandom);
      end
      for (int r = 0; r < 8; r++) begin
        if (c > 8 || r < 5 || r == 7) begin
          read_compare(12'(CHANNEL_STRIDE * c + 4 * r));
        end
      end

      // A disabled E1 channel still refreshes c[n+2] from the code memory,
      // and its LFSR register holds no state, so neither is compared here.
      if (c <= 8) begin
        read_compare(12'(CHANNEL_STRIDE * c + 12'(REG_CHIP)), 32'hFFF7_FFFF);
      end
      write_both(12'(CHANNEL_STRIDE * c), cfg | 32'h1);
      write_both(12'(CHANNEL_STRIDE * c + 12'(REG_CARR_PHASE)), $urandom);
      read_compare(12'(CHANNEL_STRIDE * c + 12'(REG_CARR_PHASE)));
      read_compare(12'(CHANNEL_STRIDE * c));
      write_both(12'(CHANNEL_STRIDE * c), cfg);
    end

    // start register
    for (int r = 0; r < 5; r++) begin
      write_both(12'(REG_RPL_CARR + 4 * r), $urandom);
      read_compare(12'(REG_RPL_CARR + 4 * r));
    end
    cfg_read(REG_RPL_CTRL, data, err);
    check(data == 32'h0 && !err, $sformatf("RPL_CTRL 0x%08h before loading", data));
    read_compare(REG_DROPS);
    write_both(REG_DROPS, 32'h0);
    read_compare(REG_CODE_WHI);
  endtask

  task automatic test_code_memory();
    logic [63:0] words [10];
    logic [9:0]  addresses [10] = '{10'd0, 10'd1, 10'd63, 10'd64, 10'd127, 10'd128,
                                    10'd511, 10'd512, 10'd1022, 10'd1023};
    logic [31:0] data;
    logic err;

    foreach (addresses[k]) begin
      words[k] = {$urandom, $urandom};
      write_both(REG_CODE_ADDR, 32'(addresses[k]));
      write_both(REG_CODE_WLO, words[k][31:0]);
      write_both(REG_CODE_WHI, words[k][63:32]);
      read_compare(REG_CODE_ADDR);
    end
    foreach (addresses[k]) begin
      write_both(REG_CODE_ADDR, 32'(addresses[k]));
      read_compare(REG_CODE_RLO);
      read_compare(REG_CODE_RHI);
      cfg_read(REG_CODE_RHI, data, err);
      check(data == words[k][63:32], $sformatf("code word %0d read back", addresses[k]));
    end

    // the read registers keep the last read across a write
    write_both(REG_CODE_ADDR, 32'd200);
    write_both(REG_CODE_WLO, $urandom);
    write_both(REG_CODE_WHI, $urandom);
    write_both(REG_CODE_ADDR, 32'd200);
    write_both(REG_CODE_WLO, $urandom);
    write_both(REG_CODE_WHI, $urandom);
    read_compare(REG_CODE_RLO);
    read_compare(REG_CODE_RHI);
    read_compare(REG_CODE_ADDR);
    write_both(REG_CODE_ADDR, 32'd200);
    read_compare(REG_CODE_RLO);
    read_compare(REG_CODE_RHI);
  endtask

  task automatic test_tracking_and_replay();
    trk_replay_start_t first_start;
    trk_replay_start_t second_start;
    trk_replay_start_t third_start;
    int records_before;
    int tracked [5] = '{0, 3, 5, 10, 15};

    load_code(0);
    load_code(3);
    load_code(10);
    setup_e1(0, 1022, 28'h0123_4567, 28'h1FF_FFFF, 28'hFFF_FFF0 - 28'h1FF_FFFF);
    setup_e1(3, 500, 28'hF00_0000, 28'h085_E000, 28'h000_1000);
    setup_e1(10, 4090, 28'h0400_0000, 28'h1FF_FFFF, 28'h800_0000);
    setup_l5(5, 10229, 13'h1ABC, 28'h0FED_CBA9, 28'h7FF_FFFF, 28'hFFF_FF00);
    setup_l5(15, 8189, 13'h0F0F, 28'h0000_0100, 28'h7FF_FFFF, 28'h0);
    foreach (tracked[k]) begin
      for (int r = 0; r < 8; r++) begin
        read_compare(12'(CHANNEL_STRIDE * tracked[k] + 4 * r));
      end
    end

    fill_snapshot();
    first_start  = random_start(1, 28'h7FF_FFFF);
    second_start = random_start(32, 28'h400_0000);
    second_start.code_phase = 28'hFFF_FFF0;
    third_start  = random_start(4094, 28'h085_E000);
    write_start(first_start);
    repeat (4) @(posedge clk);
    check(sts_rpl_ready, "sts_rpl_ready once loaded");

    // Three passes back to back, each start state written after the
    // previous pass has begun, beside tracking and a snapshot.
    records_before = records;
    ready_percent = 60;
    fork
      drive_samples(9000, 100);
      begin
        check(sts_rpl_ready, "ready before the first pass");
        announce(1'b0, 1'b0);
        fork
          run_pass(first_start, 1'b0, 1'b0, FOLLOW, 1'b1, 1'b1);
          begin
            logic [31:0] data;
            logic err;
            repeat (40) @(posedge clk);
            write_start(second_start);
            cfg_read(REG_RPL_CTRL, data, err);
            check(data == 32'h5, $sformatf("RPL_CTRL 0x%08h in a pass, next state loaded", data));
          end
        join
        fork
          run_pass(second_start, 1'b1, 1'b1, FOLLOW, 1'b0, 1'b1);
          begin
            repeat (40) @(posedge clk);
            write_start(third_start);
          end
        join
        run_pass(third_start, 1'b0, 1'b1);
        stop_stream(1);
      end
    join
    drain("tracking, snapshot and replay");
    check(records - records_before >= 4 + CHANNELS + 3,
          $sformatf("%0d records in the tracking run", records - records_before));
    check(snap_pending_seen, "sts_snap_pending after the marked sample");
    repeat (20) @(posedge clk);
    check(!sts_snap_pending, "sts_snap_pending low once the records left");
    check(!sts_overrun, "no overrun");
    for (int c = 0; c < CHANNELS; c++) begin
      check(!model.channel[c].dump_full, $sformatf("channel %0d has no record left", c));
    end
    read_compare(REG_DROPS);
  endtask

  // The start state is written in the cycle of a pass's announcement. The
  // write is held off until the copy, so the pass runs on the old state.
  task automatic test_start_write_at_announcement();
    trk_replay_start_t old_start;
    trk_replay_start_t new_start;
    logic [31:0] unused_rdata;
    logic err;
    int cycles;

    old_start = random_start(33, 28'h3FF_0000);
    new_start = old_start;
    new_start.carrier_phase = old_start.carrier_phase ^ 28'h800_0000;
    write_start(old_start);
    fork
      begin
        announce(1'b1, 1'b0);
        run_pass(old_start, 1'b1, 1'b0);
      end
      begin
        cfg_access(1'b1, REG_RPL_CARR, {4'b0, new_start.carrier_phase}, unused_rdata, err,
                   cycles);
        void'(model.write(REG_RPL_CARR, {4'b0, new_start.carrier_phase}));
        check(cycles >= HELD_OFF, $sformatf("write held off for %0d cycles", cycles));
      end
    join
    stop_stream(5);
    read_compare(REG_RPL_CARR);
  endtask

  // Announcements that come later than back to back: on the fifth sample
  // after FOLLOW, on the last sample, and on the idle stream after it. Each
  // next pass starts exactly LEAD cycles after its announcement.
  task automatic test_late_announcements();
    trk_replay_start_t starts [4];
    int next_at [3] = '{FOLLOW + 5, SNAP_SAMPLES - 1, -1};
    logic [3:0] bands = 4'b0110;
    logic [3:0] halves = 4'b1100;

    for (int c = 0; c < CHANNELS; c++) begin
      write_both(12'(CHANNEL_STRIDE * c), 32'h0);
    end
    drain("before the late announcements");
    ready_percent = 100;
    fill_snapshot();
    foreach (chip_half0[w]) begin
      chip_half0[w] = $urandom;
      chip_half1[w] = $urandom;
    end
    // the first pass refills on its sample 8,190, after the next announcement
    starts[0] = random_start(34, 28'h7FF_FFFF);
    starts[0].code_phase = 28'h0;
    starts[1] = random_start(4064, 28'h7FF_FFF0);
    starts[2] = random_start(2, 28'h555_5555);
    starts[3] = random_start(63, 28'h7FF_FFFF);

    write_start(starts[0]);
    announce(bands[0], halves[0]);
    for (int p = 0; p < 3; p++) begin
      fork
        run_pass(starts[p], bands[p], halves[p], next_at[p], bands[p+1], halves[p+1]);
        begin
          repeat (40) @(posedge clk);
          write_start(starts[p+1]);
        end
      join
      if (next_at[p] < 0) begin
        stop_stream(1);
        announce(bands[p+1], halves[p+1]);
      end else begin
        stop_stream(next_at[p] - FOLLOW);
      end
    end
    run_pass(starts[3], bands[3], halves[3]);
    stop_stream(1);
    drain("late announcements");
  endtask

  // With the stream stopped, the first result waits in the output stage and
  // the second in the holding register. A third pass, started against the
  // rule, leaves its sums in the accumulators until the stream moves again.
  task automatic test_result_waiting();
    trk_replay_start_t starts [3];
    logic [31:0] data;
    logic err;
    int records_before;

    for (int c = 0; c < CHANNELS; c++) begin
      write_both(12'(CHANNEL_STRIDE * c), 32'h0);
    end
    drain("before the waiting test");
    ready_percent = 0;
    records_before = records;
    starts[0] = random_start(2000, 28'h123_4567);
    starts[1] = random_start(100, 28'h7FF_0000);
    starts[2] = random_start(3000, 28'h00F_0000);
    write_start(starts[0]);
    announce(1'b0, 1'b0);
    run_pass(starts[0], 1'b0, 1'b0);
    stop_stream(30);
    write_start(starts[1]);
    repeat (4) @(posedge clk);
    check(sts_rpl_ready, "ready with the first result in the output stage");
    announce(1'b1, 1'b1);
    run_pass(starts[1], 1'b1, 1'b1);
    stop_stream(30);
    write_start(starts[2]);
    repeat (4) @(posedge clk);
    check(!sts_rpl_ready, "not ready while a result is held");
    cfg_read(REG_RPL_CTRL, data, err);
    check(data == 32'h3, $sformatf("RPL_CTRL 0x%08h with a result held", data));
    announce(1'b0, 1'b1);
    run_pass(starts[2], 1'b0, 1'b1);
    stop_stream(30);
    cfg_read(REG_RPL_CTRL, data, err);
    check(data == 32'h2, $sformatf("RPL_CTRL 0x%08h with a result waiting", data));
    check(!sts_rpl_ready, "not ready while a result waits");
    check(records == records_before, "nothing leaves while dump_ready is low");
    ready_percent = 30;
    wait_records(records_before + 3, "held and waiting results");
    repeat (10) @(posedge clk);
    cfg_read(REG_RPL_CTRL, data, err);
    check(data == 32'h0, $sformatf("RPL_CTRL 0x%08h after the three results", data));
  endtask

  // The stream is held for three epochs of channel 0. The first record waits
  // in the output stage, the second in the holding register, and the third
  // is dropped and counted.
  task automatic test_drop();
    logic [31:0] data;
    logic err;

    // the counter is set just below its end, so the drop shows saturation
    force dut.u_regs.drops = 16'hFFFE;
    @(posedge clk);
    release dut.u_regs.drops;
    model.drops = 16'hFFFE;
    read_compare(REG_DROPS);

    setup_e1(0, 1020, 28'h0123_4567, 28'h1FF_FFFF, 28'h0);
    ready_percent = 0;
    drive_samples(8 * 2060, -1);
    check(sts_overrun === model.any_overrun(), "sts_overrun follows the channel");
    check(model.drops == 16'hFFFF, $sformatf("model drops %0d", model.drops));
    read_compare(REG_DROPS);
    read_compare(12'(REG_STATUS));
    drive_samples(8 * 1025, -1);
    check(model.drops == 16'hFFFF, $sformatf("model drops %0d after a second drop", model.drops));
    read_compare(REG_DROPS);
    ready_percent = 100;
    drain("held records after the drop");
    write_both(12'(REG_STATUS), 32'h1);
    read_compare(12'(REG_STATUS));
    repeat (4) @(posedge clk);
    check(!sts_overrun, "overrun cleared");
    write_both(REG_DROPS, 32'h0);
    cfg_read(REG_DROPS, data, err);
    check(data == 32'h0, "DROPS cleared by a write");
    write_both(12'(REG_CFG), 32'h0);
  endtask

  task automatic test_memory_test();
    int cycles;
    mbist_start <= 1'b1;
    @(posedge clk);
    mbist_start <= 1'b0;
    cycles = 0;
    while (!mbist_done && cycles < 20000) begin
      @(posedge clk);
      cycles++;
    end
    check(mbist_done, $sformatf("memory test done after %0d cycles", cycles));
    check(mbist_fail == 2'b00, $sformatf("memory test fail bits %02b", mbist_fail));

    // a read bit of the first code memory stuck at zero
    force dut.bist_rdata[5] = 1'b0;
    mbist_start <= 1'b1;
    @(posedge clk);
    mbist_start <= 1'b0;
    repeat (4) @(posedge clk);
    check(!mbist_done, "done cleared by a new start");
    cycles = 0;
    while (!mbist_done && cycles < 20000) begin
      @(posedge clk);
      cycles++;
    end
    release dut.bist_rdata[5];
    check(mbist_done, $sformatf("memory test with a stuck bit done after %0d cycles", cycles));
    check(mbist_fail == 2'b01, $sformatf("memory test fail bits %02b with a stuck bit", mbist_fail));
  endtask

  initial begin
    string only;
    passed         = 0;
    failed         = 0;
    records        = 0;
    replay_records = 0;
    samples_driven = 0;
    ready_percent  = 100;
    rst_n          = 1'b0;
    smp_valid      = 1'b0;
    smp_first      = 1'b0;
    smp_l1_i       = '0;
    smp_l1_q       = '0;
    smp_l5_i       = '0;
    smp_l5_q       = '0;
    rpl_valid      = 1'b0;
    rpl_first      = 1'b0;
    rpl_last       = 1'b0;
    rpl_band       = 1'b0;
    rpl_half       = 1'b0;
    rpl_i          = '0;
    rpl_q          = '0;
    cfg_req        = 1'b0;
    cfg_we         = 1'b0;
    cfg_addr       = '0;
    cfg_wdata      = '0;
    mbist_start    = 1'b0;
    scan_en        = 1'b0;
    scan_mode      = 1'b0;
    scan_in        = '0;
    foreach (chip_half0[w]) begin
      chip_half0[w] = $urandom;
      chip_half1[w] = $urandom;
    end
    model = new(0, LANES);

    repeat (10) @(posedge clk);
    rst_n <= 1'b1;
    repeat (10) @(posedge clk);
    check(scan_out == 3'b000, "scan_out tied low");
    check(!sts_rpl_ready && !sts_snap_pending && !sts_overrun, "status low after reset");

    if (!$value$plusargs("only=%s", only)) begin
      only = "";
    end
    if (only == "" || only == "registers") test_registers();
    if (only == "" || only == "code") test_code_memory();
    if (only == "" || only == "tracking") test_tracking_and_replay();
    if (only == "" || only == "start") test_start_write_at_announcement();
    if (only == "" || only == "late") test_late_announcements();
    if (only == "" || only == "waiting") test_result_waiting();
    if (only == "" || only == "drop") test_drop();
    if (only == "" || only == "mbist") test_memory_test();

    $display("trk_part_tb: %0d records, %0d replay results, %0d chip reads, %0d samples",
             records, replay_records, chip_requests, samples_driven);
    $display("trk_part_tb: a waiting source was passed over at most %0d times",
             most_passed_over);
    $display("trk_part_tb: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "trk_part_tb failed");
    end
    $finish;
  end

  initial begin
    #(64'd20_000_000);
    $fatal(1, "trk_part_tb: time-out");
  end

endmodule

`timescale 1ns / 1ps

module trk_lane_tb;

  import trk_model_pkg::*;

  localparam int LANE       = 1;
  localparam int SAMPLES    = 7500;
  localparam int FIRST_AT   = 300;
  localparam int MAX_CYCLES = 60000;

  typedef struct {
    int          chan;
    int          index;
    logic [31:0] data;
    bit          last;
    bit          unmodelled;
  } write_t;

  typedef struct {
    logic [3:0] l1_i;
    logic [3:0] l1_q;
    logic [3:0] l5_i;
    logic [3:0] l5_q;
    logic       first;
  } sample_t;

  logic clk = 1'b0;
  logic rst_n;

  always #4 clk = ~clk;

  // lane
  logic         smp_valid;
  logic         smp_first;
  logic [3:0]   smp_l1_i;
  logic [3:0]   smp_l1_q;
  logic [3:0]   smp_l5_i;
  logic [3:0]   smp_l5_q;
  logic         reg_we;
  logic [1:0]   reg_chan;
  logic [2:0]   reg_index;
  logic [31:0]  reg_wdata;
  logic [31:0]  reg_rdata;
  logic [47:0]  lane_fetch;
  logic         rec_valid;
  logic [1:0]   rec_kind;
  logic [1:0]   rec_chan;
  logic         rec_flag;
  logic [107:0] rec_data;
  logic         rec_take;
  logic         drop;
  logic         snap_pending;
  logic         overrun;

  // code memory
  logic         code_valid;
  logic [4:0]   code_chan;
  logic [11:0]  code_index;
  logic         code_bit;
  logic         bus_req;
  logic         bus_we;
  logic [9:0]   bus_addr;
  logic [63:0]  bus_wdata;
  logic         bus_done;
  logic [63:0]  bus_rdata;
  logic [1:0]   bist_active;
  logic [127:0] bist_rdata;

  trk_lane u_lane (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .smp_valid    (smp_valid),
    .smp_first    (smp_first),
    .smp_l1_i     (smp_l1_i),
    .smp_l1_q     (smp_l1_q),
    .smp_l5_i     (smp_l5_i),
    .smp_l5_q     (smp_l5_q),
    .reg_we       (reg_we),
    .reg_chan     (reg_chan),
    .reg_index    (reg_index),
    .reg_wdata    (reg_wdata),
    .reg_rdata    (reg_rdata),
    .code_fetch   (lane_fetch),
    .code_valid   (code_valid && code_chan[4:2] == 3'(LANE)),
    .code_chan    (code_chan[1:0]),
    .code_index   (code_index),
    .code_bit     (code_bit),
    .rec_valid    (rec_valid),
    .rec_kind     (rec_kind),
    .rec_chan     (rec_chan),
    .rec_flag     (rec_flag),
    .rec_data     (rec_data),
    .rec_take     (rec_take),
    .drop         (drop),
    .snap_pending (snap_pending),
    .overrun      (overrun)
  );

  trk_code_mem #(.CHANNELS(16)) u_code (
    .clk         (clk),
    .rst_n       (rst_n),
    .code_fetch  ({96'b0, lane_fetch, 48'b0}),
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
    .bist_mode   (2'b00),
    .bist_active (bist_active),
    .bist_req    (2'b00),
    .bist_we     (2'b00),
    .bist_addr   (18'b0),
    .bist_wdata  (128'b0),
    .bist_rdata  (bist_rdata)
  );

  // reference
  trk_code_memory memory;
  trk_channel     model [4];

  int      cycle;
  int      checks;
  int      failures;
  bit      verbose;
  bit      sampling;
  int      sample_count;
  bit      marked;
  write_t  writes [$];
  bit      configured [4];
  int      last_advance [4];
  sample_t model_sample;
  int      process_chan;
  int      processed_chan;
  int      take_percent;

  // directed cases
  bit      hold_dump3;
  bit      take_at_step3;
  bit      clear_at_drop3;
  bit      chip_sync_armed;
  int      chip_sync_cycle;
  write_t  chip_sync_write;
  int      focus_until;
  int      focus_chan;
  int      focus_index;

  bit          bus_go;
  bit          bus_go_we;
  logic [9:0]  bus_go_addr;
  logic [63:0] bus_go_wdata;
  bit          bus_seen;
  logic [63:0] bus_seen_rdata;

  bit           offered;
  logic [1:0]   offered_kind;
  logic [1:0]   offered_chan;
  logic [107:0] offered_data;
  logic         offered_flag;
  bit           taken;

  int epochs;
  int drops_seen;
  int drops_model;
  int dumps_taken;
  int snaps_taken;
  int saturated_high;
  int saturated_low;
  int take_at_epoch;
  int clear_at_drop;
  int stale_chips;

  function automatic void check(bit ok, string what);
    checks++;
    if (!ok) begin
      failures++;
      if (failures <= 20) begin
        $display("FAIL cycle %0d: %s", cycle, what);
      end
    end
  endfunction

  function automatic logic [107:0] snap_data(trk_snap_state_t snap);
    return {26'b0, snap.carrier_phase, 12'b0, snap.chip_count, snap.code_phase};
  endfunction

  function automatic void count_saturation(trk_sums_t sums);
    logic [5:0][17:0] words;
    words = sums;
    foreach (words[j]) begin
      saturated_high += int'(words[j] == 18'h1ffff);
      saturated_low  += int'(words[j] == 18'h20000);
    end
  endfunction

  function automatic bit advance_ahead(int chan);
    return model[chan].enable && {1'b0, model[chan].code_phase} + {1'b0, model[chan].code_rate} >= 29'h10000000;
  endfunction

  function automatic bit epoch_ahead(int chan);
    return advance_ahead(chan) && model[chan].band && model[chan].count == 14'd10229;
  endfunction

  // one cycle
  // inputs change after the falling edge and outputs are read before the rising edge, where the model steps
  task automatic step();
    write_t  write;
    bit      writing;
    sample_t sample;

    smp_valid = sampling && (cycle % 4 == 0);
    smp_first = 1'b0;
    smp_l1_i  = 4'($urandom);
    smp_l1_q  = 4'($urandom);
    smp_l5_i  = 4'($urandom);
    smp_l5_q  = 4'($urandom);
    if (smp_valid) begin
      if ($urandom_range(99) < 95 || (sample_count >= 3000 && sample_count < 3400) || sample_count >= 7000) begin
        smp_l5_i = 4'd7;
        smp_l5_q = 4'd7;
      end

      // the mark falls on a sample where channel 2 advances, so that the record shows the count before it
      if (!marked && sample_count >= FIRST_AT && advance_ahead(2)) begin
        smp_first = 1'b1;
        marked    = 1'b1;
      end
      sample_count++;
    end
    sample = '{smp_l1_i, smp_l1_q, smp_l5_i, smp_l5_q, smp_first};

    writing = 1'b0;
    if (clear_at_drop3 && process_chan == 3 && epoch_ahead(3) && model[3].dump_full) begin
      write          = '{3, 7, 32'd1, 1'b1, 1'b0};
      writing        = 1'b1;
      clear_at_drop3 = 1'b0;
      clear_at_drop++;
    end else if (chip_sync_armed && cycle == chip_sync_cycle) begin
      write           = chip_sync_write;
      writing         = 1'b1;
      chip_sync_armed = 1'b0;
      focus_until     = cycle + 16;
      focus_chan      = write.chan;
      focus_index     = 5;
    end else if (writes.size() > 0 && $urandom_range(3) == 0) begin
      write   = writes.pop_front();
      writing = 1'b1;
    end
    if (writing) begin
      reg_we    = 1'b1;
      reg_chan  = 2'(write.chan);
      reg_index = 3'(write.index);
      reg_wdata = write.data;
    end else begin
      reg_we    = 1'b0;
      reg_chan  = 2'($urandom);
      reg_index = 3'($urandom);
      reg_wdata = $urandom;
      if (cycle <= focus_until) begin
        reg_chan  = 2'(focus_chan);
        reg_index = 3'(focus_index);
      end
    end

    bus_req   = bus_go;
    bus_we    = bus_go_we;
    bus_addr  = bus_go_addr;
    bus_wdata = bus_go_wdata;
    bus_go    = 1'b0;
    rec_take  = 1'b0;
    #1;

    // register read
    if (configured[reg_chan]) begin
      logic [31:0] expected;
      logic [31:0] mask;
      expected = model[reg_chan].read_register(5'(4 * reg_index));
      mask     = '1;
      if (reg_index == 3'd5 && !model[reg_chan].band && cycle - last_advance[reg_chan] < 24) begin
        mask[19] = 1'b0;
      end
      check((reg_rdata & mask) == (expected & mask),
            $sformatf("channel %0d register %0d reads %h, model %h", reg_chan, reg_index, reg_rdata, expected));
    end

    // a chip read for channel 1 just before its CHIP register changes
    if (chip_sync_armed && chip_sync_cycle == 0 && code_valid && code_chan == 5'(4 * LANE + 1)) begin
      chip_sync_cycle = cycle + 14;
      if (code_bit != chip_sync_write.data[19]) begin
        stale_chips++;
      end
    end

    // record offer
    if (offered && !taken) begin
      check(rec_valid && rec_kind == offered_kind && rec_chan == offered_chan && rec_data == offered_data,
            "record changed while offered");
    end
    offered      = rec_valid;
    offered_kind = rec_kind;
    offered_chan = rec_chan;
    offered_data = rec_data;
    offered_flag = rec_flag;
    if (rec_valid) begin
      if (rec_kind == KIND_TRACK) begin
        check(model[rec_chan].dump_full && rec_data == 108'(model[rec_chan].dump_sums),
              $sformatf("channel %0d dump offered as %h, model %h", rec_chan, rec_data, model[rec_chan].dump_sums));
      end else begin
        check(rec_kind == KIND_SNAP && model[rec_chan].snap_pending
              && rec_data == snap_data(model[rec_chan].snap_state),
              $sformatf("channel %0d snapshot offered as %h", rec_chan, rec_data));
      end
      if (hold_dump3 && rec_kind == KIND_TRACK && rec_chan == 2'd3) begin
        rec_take = take_at_step3 && process_chan == 3 && epoch_ahead(3);
      end else begin
        rec_take = $urandom_range(99) < take_percent;
      end
    end
    taken = rec_take;

    if (bus_done) begin
      bus_seen       = 1'b1;
      bus_seen_rdata = bus_rdata;
    end
    #1;

    @(posedge clk);

    // model order at the edge
    if (taken) begin
      if (offered_kind == KIND_TRACK) begin
        check(offered_flag == model[offered_chan].overrun, "dump record flag differs from the overrun bit");
        void'(model[offered_chan].take_dump());
        dumps_taken++;
      end else begin
        check(!offered_flag, "snapshot record flag set");
        void'(model[offered_chan].take_snapshot(1'b0));
        snaps_taken++;
      end
    end

    if (writing && write.index == 7) begin
      model[write.chan].write_register(5'h1c, write.data);
    end

    processed_chan = process_chan;
    if (process_chan >= 0) begin
      trk_channel  channel;
      trk_sums_t   sums;
      logic [13:0] count_before;
      channel      = model[process_chan];
      count_before = channel.count;
      if (model_sample.first) begin
        channel.capture_snapshot();
      end
      if (channel.band ? channel.process(model_sample.l5_i, model_sample.l5_q, sums)
                       : channel.process(model_sample.l1_i, model_sample.l1_q, sums)) begin
        epochs++;
        drops_model += int'(channel.last_dropped);
        count_saturation(sums);
        if (taken && offered_kind == KIND_TRACK && int'(offered_chan) == process_chan) begin
          take_at_epoch++;
        end
        if (verbose) begin
          $display("cycle %0d sample %0d: channel %0d epoch, sums %s%s", cycle, sample_count, process_chan,
                   sums_text(sums), channel.last_dropped ? ", dropped" : "");
        end
      end
      if (channel.count != count_before) begin
        last_advance[process_chan] = cycle;
      end
    end

    if (writing && write.index != 7 && !write.unmodelled) begin
      model[write.chan].write_register(5'(4 * write.index), write.data);
    end
    if (writing) begin
      configured[write.chan] = write.last;
    end

    if (smp_valid) begin
      model_sample = sample;
      process_chan = 0;
    end else if (process_chan >= 0 && process_chan < 3) begin
      process_chan++;
    end else begin
      process_chan = -1;
    end

    @(negedge clk);
    cycle++;

    // status outputs after the edge
    begin
      bit any_overrun;
      bit any_pending;
      any_overrun = 1'b0;
      any_pending = 1'b0;
      foreach (model[c]) begin
        any_overrun |= model[c].overrun;
        any_pending |= model[c].snap_pending;
      end
      check(overrun == any_overrun, "overrun output");
      check(snap_pending == any_pending, "snap_pending output");
      check(drop == (processed_chan >= 0 && model[processed_chan].last_dropped), "drop pulse");
      drops_seen += int'(drop);
    end

    if (cycle > MAX_CYCLES) begin
      $fatal(1, "lane bench: no end after %0d cycles", cycle);
    end
  endtask

  task automatic bus_access(bit we, int address, logic [63:0] wdata, output logic [63:0] rdata);
    int waited;
    bus_go       = 1'b1;
    bus_go_we    = we;
    bus_go_addr  = 10'(address);
    bus_go_wdata = wdata;
    bus_seen     = 1'b0;
    waited       = 0;
    while (!bus_seen) begin
      step();
      waited++;
      if (waited > 8) begin
        $fatal(1, "lane bench: code memory access %0d never done", address);
      end
    end
    rdata = bus_seen_rdata;
  endtask

  task automatic push(int chan, int index, logic [31:0] data, bit last = 1'b0, bit unmodelled = 1'b0);
    writes.push_back('{chan, index, data, last, unmodelled});
  endtask

  task automatic configure(int chan, bit band, logic [27:0] carr_rate, logic [27:0] code_rate,
                           logic [27:0] carr_phase, logic [27:0] code_phase, int chip,
                           logic [12:0] xb_init);
    logic [31:0] cfg;
    cfg = {3'b0, xb_init, 14'b0, band, 1'b0};
    push(chan, 0, cfg);
    push(chan, 1, {4'b0, carr_rate});
    push(chan, 2, {4'b0, code_rate});
    push(chan, 3, {4'b0, carr_phase});
    push(chan, 4, {4'b0, code_phase});
    if (band) begin
      push(chan, 5, l5_chip_register(xb_init, chip));
      push(chan, 6, l5_lfsr_register(xb_init, chip));
    end else begin
      push(chan, 5, e1_chip_register(memory.code(4 * LANE + chan), chip));
    end
    push(chan, 0, cfg | 32'd1, 1'b1);
  endtask

  // channel 3 restarts on the last chip of its code, so that it ends an epoch within a few samples
  task automatic restart_l5(logic [12:0] xb_init, logic [27:0] carr_phase, logic [27:0] code_phase);
    push(3, 0, {3'b0, xb_init, 14'b0, 2'b10});
    push(3, 3, {4'b0, carr_phase});
    push(3, 4, {4'b0, code_phase});
    push(3, 5, l5_chip_register(xb_init, 10229));
    push(3, 6, l5_lfsr_register(xb_init, 10229));
    push(3, 0, {3'b0, xb_init, 14'b0, 2'b11}, 1'b1);
  endtask

  task automatic run_until(int samples);
    while (sample_count < samples) begin
      step();
    end
  endtask

  task automatic settle();
    while (writes.size() > 0 || chip_sync_armed) begin
      step();
    end
  endtask

  initial begin
    logic [E1_CHIPS-1:0] code;
    logic [63:0]         word;
    logic [63:0]         unused;
    logic [12:0]         xb_init_2;
    logic [12:0]         xb_init_3;
    logic [E1_CHIPS-1:0] code_1;
    int                  old_fetch;
    int                  restart;
    bit                  wrong_code;

    wrong_code = $test$plusargs("wrong_code");
    verbose    = $test$plusargs("verbose");
    memory     = new();
    foreach (model[c]) begin
      model[c] = new(0, 4 * LANE + c, memory);
      last_advance[c] = 0;
    end
    take_percent = 30;
    hold_dump3   = 1'b1;
    process_chan = -1;
    focus_until  = -1;

    rst_n     = 1'b0;
    smp_valid = 1'b0;
    reg_we    = 1'b0;
    bus_req   = 1'b0;
    rec_take  = 1'b0;
    repeat (10) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    // code memory load and read-back
    // chips 0 and 1 of channel 1 are ones, so a fetch past 4,091 that reads the spare bits of word 63 shows
    for (int c = 0; c < 4; c++) begin
      for (int i = 0; i < E1_CHIPS; i++) begin
        code[i] = 1'($urandom);
      end
      if (c == 1) begin
        code[1:0]       = 2'b11;
        code[2043:2042] = 2'b10;
      end
      memory.load(4 * LANE + c, code);
      for (int w = 0; w < CHANNEL_CODE_WORDS; w++) begin
        word = memory.word[CHANNEL_CODE_WORDS * (4 * LANE + c) + w];
        if (wrong_code && c == 0 && w == 1023 / 64) begin
          word[1023 % 64] = !word[1023 % 64];
        end
        bus_access(1'b1, CHANNEL_CODE_WORDS * (4 * LANE + c) + w, word, unused);
      end
    end
    for (int k = 0; k < 8; k++) begin
      int address;
      address = CHANNEL_CODE_WORDS * 4 * LANE + $urandom_range(4 * CHANNEL_CODE_WORDS - 1);
      bus_access(1'b0, address, '0, word);
      check(word == memory.word[address] || (wrong_code && address == 64 * 4 * LANE + 1023 / 64),
            $sformatf("code word %0d reads %h, wrote %h", address, word, memory.word[address]));
    end

    // channels
    xb_init_2 = 13'($urandom);
    xb_init_3 = 13'($urandom);
    configure(0, 1'b0, 28'h0123457, 28'h1ffffff, 28'($urandom), 28'($urandom), 1020, '0);
    configure(1, 1'b0, 28'h0f00000, 28'h1003039, 28'($urandom), 28'($urandom), 4085, '0);
    configure(2, 1'b1, -28'sh0200000, 28'h7ffffff, 28'($urandom), 28'($urandom), 8185, xb_init_2);
    configure(3, 1'b1, 28'h0, 28'd80000, 28'h0, 28'h0, 10229, xb_init_3);
    settle();
    sampling = 1'b1;

    // channel 1 disabled over the mark
    // its CHIP write has ones in the unused bits 13:12, and its LFSR write must not reach the window that shares those flip-flops on E1
    run_until(260);
    push(1, 0, 32'd0, 1'b1);
    settle();
    push(1, 5, e1_chip_register(memory.code(4 * LANE + 1), int'(model[1].count)) | 32'h3000, 1'b1);
    push(1, 6, {3'b0, 13'h1fff, 3'b0, 10'h3ff, ~model[1].window[3:1]}, 1'b1, 1'b1);
    settle();
    for (int index = 5; index < 7; index++) begin
      focus_chan  = 1;
      focus_index = index;
      focus_until = cycle + 8;
      repeat (8) step();
    end
    run_until(FIRST_AT + 20);
    check(marked, "no snapshot mark");
    push(1, 0, 32'd1, 1'b1);

    // rate write while running, phase write while enabled
    run_until(600);
    push(0, 1, 32'h0234567, 1'b1);
    run_until(700);
    push(2, 3, 32'h0abcdef, 1'b1);

    // channel 1 restart near the epoch at 2,046
    // the CHIP write lands between a chip read for the old index and its delivery
    run_until(1000);
    push(1, 0, 32'd0, 1'b1);
    push(1, 3, {4'b0, 28'($urandom)}, 1'b1);
    push(1, 4, {4'b0, 28'($urandom)}, 1'b1);
    settle();
    repeat (32) step();
    code_1    = memory.code(4 * LANE + 1);
    old_fetch = (int'(model[1].count) + 2) % E1_CHIPS;
    restart   = (code_1[2042] != code_1[old_fetch]) ? 2040 : 2041;
    chip_sync_write = '{1, 5, e1_chip_register(code_1, restart), 1'b1, 1'b0};
    chip_sync_cycle = 0;
    chip_sync_armed = 1'b1;
    settle();
    push(1, 0, 32'd1, 1'b1);

    // saturation and overruns on channel 3
    // its record is held over two more epochs, and the second drop meets a status clear
    for (int k = 0; k < 2; k++) begin
      run_until(3500 + 100 * k);
      clear_at_drop3 = k == 1;
      restart_l5(xb_init_3, 28'h0, 28'hff9e580);
    end
    run_until(3700);
    hold_dump3 = 1'b0;
    run_until(3800);
    push(3, 7, 32'd1, 1'b1);

    // a held record taken on the edge of the next epoch makes room for it
    run_until(3850);
    hold_dump3    = 1'b1;
    take_at_step3 = 1'b1;
    for (int k = 0; k < 2; k++) begin
      run_until(3900 + 50 * k);
      restart_l5(xb_init_3, 28'h0, 28'hff9e580);
    end
    run_until(4000);
    hold_dump3 = 1'b0;

    // a second long epoch on the opposite carrier sign saturates the other way
    run_until(4050);
    restart_l5(xb_init_3, 28'h8000000, 28'h0);
    run_until(SAMPLES);

    // drain
    sampling     = 1'b0;
    take_percent = 100;
    settle();
    repeat (64) step();
    foreach (model[c]) begin
      check(!model[c].dump_full && !model[c].snap_pending, $sformatf("channel %0d record left behind", c));
    end
    check(!rec_valid, "record offered after the drain");

    // the run must have reached the cases it is meant to test
    check(epochs >= 10, $sformatf("only %0d epochs", epochs));
    check(drops_model == 2, $sformatf("%0d drops in the model", drops_model));
    check(drops_seen == drops_model, $sformatf("%0d drop pulses", drops_seen));
    check(snaps_taken == 4, $sformatf("%0d snapshot records", snaps_taken));
    check(saturated_high >= 1 && saturated_low >= 1,
          $sformatf("saturated sums: %0d high, %0d low", saturated_high, saturated_low));
    check(take_at_epoch == 1, $sformatf("%0d takes at an epoch", take_at_epoch));
    check(clear_at_drop == 1, $sformatf("%0d status clears at a drop", clear_at_drop));
    check(stale_chips == 1, "no stale chip in flight at the CHIP write");

    $display("lane bench: %0d samples, %0d epochs, %0d dumps taken, %0d snapshot records, %0d drops, %0d/%0d sums saturated high/low",
             sample_count, epochs, dumps_taken, snaps_taken, drops_seen, saturated_high, saturated_low);
    $display("lane bench: %0d checks, %0d failed", checks, failures);
    if (failures != 0) begin
      $fatal(1, "lane bench failed");
    end
    $finish;
  end

endmodule

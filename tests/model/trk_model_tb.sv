module trk_model_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import trk_model_pkg::*;

  int passed = 0;
  int failed = 0;
  string test_name;
  int test_misses;
  string bad_test;

  // +bad=NAME spoils one input of test NAME, to show that the test can fail
  function automatic bit bad(string name);
    return bad_test == name;
  endfunction

  function automatic void begin_test(string name);
    test_name = name;
    test_misses = 0;
  endfunction

  function automatic void expect_true(bit condition, string what);
    if (!condition) begin
      if (test_misses < 5)
        $display("  %s: %s", test_name, what);
      test_misses++;
    end
  endfunction

  function automatic void end_test();
    if (test_misses == 0) begin
      $display("PASS %s", test_name);
      passed++;
    end else begin
      $display("FAIL %s (%0d misses)", test_name, test_misses);
      failed++;
    end
  endfunction

  function automatic logic [127:0] hex128(logic [127:0] value, string name);
    return value ^ 128'(bad(name));
  endfunction

  function automatic int sign_of(logic chip);
    return chip ? -1 : 1;
  endfunction

  function automatic logic [E1_CHIPS-1:0] random_e1_code(int seed);
    logic [E1_CHIPS-1:0] code;
    int state;
    state = seed;
    for (int i = 0; i < E1_CHIPS; i++) begin
      state = state * 1103515245 + 12345;
      code[i] = state[16];
    end
    return code;
  endfunction

  // sample levels and requantizer

  task automatic test_levels();
    int level;
    int magnitude;
    logic [1:0] replay;
    begin_test("sample_levels");
    for (int s = -8; s < 8; s++) begin
      level = level4(4'(s));
      expect_true(level == 2 * s + 1 + int'(bad("sample_levels") && s == 3),
                  $sformatf("level of code %0d is %0d", s, level));
    end
    expect_true(level2(2'b00) == 1 && level2(2'b01) == 3 && level2(2'b10) == -1
                && level2(2'b11) == -3, "2-bit replay levels");
    end_test();

    begin_test("requantizer");
    for (int threshold = 0; threshold < 8; threshold++) begin
      for (int s = -8; s < 8; s++) begin
        level = 2 * s + 1;
        magnitude = ((level < 0 ? -level : level) - 1) / 2;
        replay = requantize(4'(s), 3'(threshold));
        expect_true(replay[1] == (level < 0), $sformatf("sign of code %0d", s));
        expect_true(replay[0] == (magnitude >= threshold + int'(bad("requantizer"))),
                    $sformatf("large bit of code %0d at threshold %0d", s, threshold));
      end
    end
    end_test();
  endtask

  // AES-128 and counter mode

  task automatic test_aes();
    logic [31:0] w[44];
    logic [127:0] key;
    logic [127:0] block;
    logic [127:0] plain[4];
    logic [127:0] cipher[4];

    // FIPS-197, Appendix C.1
    begin_test("fips197_c1");
    block = aes128_encrypt(128'h000102030405060708090a0b0c0d0e0f,
                           128'h00112233445566778899aabbccddeeff);
    expect_true(block == hex128(128'h69c4e0d86a7b0430d8cdb78070b4c55a, "fips197_c1"),
                $sformatf("ciphertext %h", block));
    end_test();

    // FIPS-197, Appendix B and the last round key of Appendix A.1
    begin_test("fips197_b");
    key = 128'h2b7e151628aed2a6abf7158809cf4f3c;
    block = aes128_encrypt(key, 128'h3243f6a8885a308d313198a2e0370734);
    expect_true(block == hex128(128'h3925841d02dc09fbdc118597196a0b32, "fips197_b"),
                $sformatf("ciphertext %h", block));
    trk_aes_model::key_schedule(key, w);
    expect_true({w[40], w[41], w[42], w[43]} == 128'hd014f9a8c9ee2589e13f0cc8b6630ca6,
                $sformatf("round key 10 %h", {w[40], w[41], w[42], w[43]}));
    end_test();

    // SP 800-38A, Appendix F.5.1, CTR-AES128.Encrypt
    begin_test("sp800_38a_f51");
    key = 128'h2b7e151628aed2a6abf7158809cf4f3c;
    plain[0] = 128'h6bc1bee22e409f96e93d7e117393172a;
    plain[1] = 128'hae2d8a571e03ac9c9eb76fac45af8e51;
    plain[2] = 128'h30c81c46a35ce411e5fbc1191a0a52ef;
    plain[3] = 128'hf69f2445df4f9b17ad2b417be66c3710;
    cipher[0] = 128'h874d6191b620e3261bef6864990db6ce;
    cipher[1] = 128'h9806f66b7970fdff8617187bb9fffdff;
    cipher[2] = 128'h5ae4df3edbd5d35e5b4f09020db03eab;
    cipher[3] = 128'h1e031dda2fbe03d1792170a0f3009cee;
    block = keystream_block(key, 96'hf0f1f2f3f4f5f6f7f8f9fafb, 32'hfcfdfeff);
    expect_true(block == hex128(128'hec8cdf7398607cb0f2d21675ea9ea1e4, "sp800_38a_f51"),
                $sformatf("output block 1 %h", block));
    for (int b = 0; b < 4; b++) begin
      block = keystream_block(key, 96'hf0f1f2f3f4f5f6f7f8f9fafb, 32'hfcfdfeff + 32'(b));
      expect_true((block ^ plain[b]) == cipher[b], $sformatf("ciphertext block %0d", b + 1));
    end
    end_test();
  endtask

  // chip words of a chip command

  task automatic test_chip_words();
    trk_chip_memory chips;
    logic [127:0] key;
    logic [95:0] nonce;
    logic [127:0] block;
    logic [31:0] counter;
    logic [3:0][31:0] words;
    int miss;
    chips = new();
    key = 128'h2b7e151628aed2a6abf7158809cf4f3c;
    nonce = 96'hf0f1f2f3f4f5f6f7f8f9fafb;

    begin_test("chip_command");
    counter = chips.command(key, nonce, 32'hfcfdfeff, 1'b1, 7'd8, 4);
    expect_true(counter == 32'hfcfdff03, $sformatf("counter after 4 blocks %h", counter));

    // chip p of the half is keystream bit p - 256, counted from the top bit of byte 0
    miss = 0;
    for (int b = 0; b < 4; b++) begin
      block = keystream_block(key, nonce, 32'hfcfdfeff + 32'(b));
      if (bad("chip_command") && b == 2)
        block[0] = ~block[0];
      for (int j = 0; j < 128; j++)
        if (chips.chip(1'b1, 256 + 128 * b + j) != block[127 - j])
          miss++;
    end
    expect_true(miss == 0, $sformatf("%0d chips differ from the keystream", miss));
    expect_true(chips.word[1][8] == 32'hcefb3137, $sformatf("word 8 %h", chips.word[1][8]));
    expect_true(chips.word[0][8] == 32'h0, "other half untouched");

    // counter wraps at 2^32 and the start word at 128
    counter = chips.command(key, nonce, 32'hffffffff, 1'b0, 7'd126, 2);
    expect_true(counter == 32'h1, $sformatf("counter after wrap %h", counter));
    words = chip_block_words(keystream_block(key, nonce, 32'h0));
    expect_true(chips.word[0][2] == words[0], "second block at word 2");
    words = chip_block_words(keystream_block(key, nonce, '1));
    expect_true(chips.word[0][126] == words[0] && chips.word[0][1] == words[3],
                "first block at words 126 to 1");
    end_test();
  endtask

  // L5 generators

  task automatic test_l5_generators();
    logic [12:0] x;
    int period;
    int ones;
    logic [L5_CHIPS-1:0] code;
    logic [8190:0] xa_bits;
    logic [8190:0] xb_bits;
    logic [12:0] xb_inits[4];
    logic [13:0] count;
    logic [12:0] xa;
    logic [12:0] xb;
    int expected_ones;
    logic chip;
    xb_inits = '{13'h1fff, 13'h0001, 13'h1234, 13'h0abc};

    begin_test("l5_register_periods");
    x = '1;
    period = 0;
    ones = 0;
    do begin
      ones += x[12];
      x = trk_l5::xa_step(x);
      period++;
    end while (x != '1 && period < 9000);
    expect_true(period == 8191 + int'(bad("l5_register_periods")),
                $sformatf("xa period %0d", period));
    expect_true(ones == 4096, $sformatf("xa ones over a period %0d", ones));
    x = 13'h1234;
    period = 0;
    ones = 0;
    do begin
      ones += x[12];
      x = trk_l5::xb_step(x);
      period++;
    end while (x != 13'h1234 && period < 9000);
    expect_true(period == 8191, $sformatf("xb period %0d", period));
    expect_true(ones == 4096, $sformatf("xb ones over a period %0d", ones));
    end_test();

    begin_test("l5_code_period");
    foreach (xb_inits[i]) begin
      count = 14'(L5_CHIPS - 1 - int'(bad("l5_code_period")));
      xa = 13'h0001;
      xb = 13'h0002;
      trk_l5::advance(count, xa, xb, xb_inits[i]);
      expect_true(count == 0 && xa == '1 && xb == xb_inits[i], "epoch state after 10229");
      for (int n = 1; n < L5_CHIPS; n++)
        trk_l5::advance(count, xa, xb, xb_inits[i]);
      expect_true(count == 14'(L5_CHIPS - 1), "count before the epoch");
      trk_l5::advance(count, xa, xb, xb_inits[i]);
      expect_true(count == 0 && xa == '1 && xb == xb_inits[i],
                  $sformatf("state after 10,230 chips: %0d %h %h", count, xa, xb));
    end
    end_test();

    // the code from the m-sequences, xa restarted at 8,190 and xb left running
    begin_test("l5_code_balance");
    x = '1;
    for (int k = 0; k < 8191; k++) begin
      xa_bits[k] = x[12];
      x = trk_l5::xa_step(x);
    end
    foreach (xb_inits[i]) begin
      x = xb_inits[i];
      for (int k = 0; k < 8191; k++) begin
        xb_bits[k] = x[12];
        x = trk_l5::xb_step(x);
      end
      code = l5_code(xb_inits[i]);
      if (bad("l5_code_balance"))
        code[9000] = ~code[9000];
      ones = 0;
      expected_ones = 0;
      for (int n = 0; n < L5_CHIPS; n++) begin
        chip = xa_bits[n < L5_XA_RELOAD ? n : n - L5_XA_RELOAD] ^ xb_bits[n % 8191];
        ones += int'(code[n]);
        expected_ones += int'(chip);
        if (code[n] != chip)
          expect_true(1'b0, $sformatf("XB_INIT %h chip %0d", xb_inits[i], n));
      end
      $display("  XB_INIT %h: %0d ones in 10,230 chips", xb_inits[i], ones);
      expect_true(ones == expected_ones, "ones against the m-sequences");

      // about three standard deviations of a random sequence of this length
      expect_true(ones > 5115 - 160 && ones < 5115 + 160, "balance");
    end
    end_test();
  endtask

  // register values against the channel stepping

  task automatic test_l5_registers();
    trk_channel channel;
    logic [L5_CHIPS-1:0] code;
    int starts[6];
    int n;
    logic [31:0] chip_value;
    logic [31:0] lfsr_value;
    logic [12:0] inits[4];
    logic [L5_CHIPS-1:0] last_code;
    logic [1:0] last_chips;
    channel = new(0, 20, null);
    inits = '{13'h1fff, 13'h0001, 13'h1234, 13'h0abc};
    starts = '{0, 1, 8189, 8190, 8191, 10229};
    code = l5_code(13'h0abc);

    begin_test("l5_chip_registers");
    lfsr_value = l5_lfsr_register(13'h0abc, 0);
    expect_true(lfsr_value == 32'h0abc1fff, $sformatf("LFSR at the epoch %h", lfsr_value));
    // c[n-1] at the epoch is the last chip of the period, seen here at both values
    last_chips = '0;
    foreach (inits[i]) begin
      chip_value = l5_chip_register(inits[i], 0);
      last_code = l5_code(inits[i]);
      last_chips[last_code[L5_CHIPS - 1]] = 1'b1;
      expect_true(chip_value == {15'b0, last_code[L5_CHIPS - 1], 16'h0},
                  $sformatf("CHIP at the epoch %h for XB_INIT %h", chip_value, inits[i]));
    end
    expect_true(last_chips == 2'b11, "last chips of both values");
    foreach (starts[s]) begin
      channel.configure(1'b1, '0, '0, '0, '0, starts[s], 13'h0abc);
      if (bad("l5_chip_registers") && s == 3)
        channel.xb[0] = ~channel.xb[0];
      expect_true(channel.read_register(REG_CHIP) == l5_chip_register(13'h0abc, starts[s]),
                  "CHIP read back");
      for (int k = 0; k < L5_CHIPS + 3; k++) begin
        n = (starts[s] + k) % L5_CHIPS;
        if (channel.window[0] != code[(n + L5_CHIPS - 1) % L5_CHIPS]
            || channel.chip_now() != code[n]
            || channel.chip_next() != code[(n + 1) % L5_CHIPS]
            || int'(channel.count) != n)
          expect_true(1'b0, $sformatf("start %0d chip %0d", starts[s], n));
        channel.advance_chip();
      end
    end
    end_test();
  endtask

  task automatic test_e1_registers();
    trk_code_memory memory;
    trk_channel channel;
    logic [E1_CHIPS-1:0] code;
    int starts[5];
    int n;
    logic [31:0] chip_value;
    memory = new();
    channel = new(0, 3, memory);
    code = random_e1_code(7);
    memory.load(3, code);
    starts = '{0, 1, 1022, 2000, 4091};

    begin_test("e1_code_memory");
    expect_true(memory.word[3 * 64 + 10] == code[640 +: 64], "word 10 of channel 3");
    expect_true(memory.word[3 * 64 + 63][59:0] == code[4032 +: 60]
                && memory.word[3 * 64 + 63][63:60] == 4'b0, "last word of channel 3");
    expect_true(memory.word[2 * 64 + 10] == 64'h0 && memory.word[4 * 64] == 64'h0,
                "other channels untouched");
    for (int i = 0; i < E1_CHIPS; i++)
      if (memory.chip(3, i) != (code[i] ^ (bad("e1_code_memory") && i == 100)))
        expect_true(1'b0, $sformatf("chip %0d", i));
    end_test();

    begin_test("e1_chip_registers");
    chip_value = e1_chip_register(code, 0);
    expect_true(chip_value == {12'b0, code[2], code[1], code[0], code[4091], 4'b0, 12'd0},
                $sformatf("CHIP at 0 %h", chip_value));
    chip_value = e1_chip_register(code, 4091);
    expect_true(chip_value == {12'b0, code[1], code[0], code[4091], code[4090], 4'b0, 12'd4091},
                $sformatf("CHIP at 4091 %h", chip_value));
    foreach (starts[s]) begin
      channel.configure(1'b0, '0, '0, '0, '0, starts[s]);
      if (bad("e1_chip_registers") && s == 2)
        channel.window[3] = ~channel.window[3];
      for (int k = 0; k < E1_CHIPS + 3; k++) begin
        n = (starts[s] + k) % E1_CHIPS;
        for (int j = 0; j < 4; j++)
          if (channel.window[j] != code[(n + j - 1 + E1_CHIPS) % E1_CHIPS])
            expect_true(1'b0, $sformatf("start %0d chip %0d window bit %0d", starts[s], n, j));
        expect_true(int'(channel.count) == n, "index");
        channel.advance_chip();
      end
    end
    end_test();
  endtask

  // replica table, as typed from the specification and as half-chip shifts of the prompt

  task automatic test_replica();
    trk_replica_t r;
    logic c_prev;
    logic c_now;
    logic c_next;
    logic h;
    logic [2:0] expected;
    logic [15:0] code;
    logic [31:0] prompt;

    begin_test("replica_table");
    for (int band = 0; band < 2; band++) begin
      for (int bits = 0; bits < 16; bits++) begin
        {h, c_next, c_now, c_prev} = 4'(bits);
        r = replica(1'(band), h, c_prev, c_now, c_next);
        if (band == 0)
          expected = h ? {c_next, ~c_now, c_now} : {~c_now, c_now, ~c_prev};
        else
          expected = h ? {c_next, c_now, c_now} : {c_now, c_now, c_prev};
        if (bad("replica_table") && band == 1 && bits == 9)
          expected[0] = ~expected[0];
        expect_true({r.early, r.prompt, r.late} == expected,
                    $sformatf("band %0d h %0d chips %b%b%b", band, h, c_prev, c_now, c_next));
      end
    end

    // early leads the prompt by half a chip and late trails it by half a chip
    code = 16'b1011_0010_0111_0100;
    for (int band = 0; band < 2; band++) begin
      for (int position = 0; position < 32; position++)
        prompt[position] = replica(1'(band), 1'(position % 2), 1'b0, code[position / 2],
                                   1'b0).prompt;
      for (int position = 2; position < 30; position++) begin
        r = replica(1'(band), 1'(position % 2), code[position / 2 - 1], code[position / 2],
                    code[position / 2 + 1]);
        expect_true(r.early == prompt[position + 1] && r.late == prompt[position - 1],
                    $sformatf("band %0d half-chip position %0d", band, position));
      end
    end
    end_test();

    // the same through a channel, one sample at k = 0 with levels +1 and +1
    begin_test("replica_channel");
    for (int band = 0; band < 2; band++) begin
      for (int bits = 0; bits < 16; bits++) begin
        trk_channel channel;
        trk_sums_t sums;
        channel = new(0, 0, null);
        {h, c_next, c_now, c_prev} = 4'(bits);
        channel.band = 1'(band);
        channel.enable = 1'b1;
        channel.code_phase = {h, 27'h0};
        channel.count = 14'd100;
        if (band == 0) begin
          channel.window = {1'b0, c_next, c_now, c_prev};
        end else begin
          channel.window = {3'b0, c_prev};
          channel.xb_init = '0;
          channel.xa = {c_now, c_next, 11'h0};
          channel.xb = '0;
        end
        void'(channel.process(4'd0, 4'd0 ^ 4'(bad("replica_channel")), sums));
        r = replica(1'(band), h, c_prev, c_now, c_next);
        expect_true(int'(channel.accumulator.ei) == 3 * sign_of(r.early)
                    && int'(channel.accumulator.eq) == sign_of(r.early)
                    && int'(channel.accumulator.pi) == 3 * sign_of(r.prompt)
                    && int'(channel.accumulator.pq) == sign_of(r.prompt)
                    && int'(channel.accumulator.li) == 3 * sign_of(r.late)
                    && int'(channel.accumulator.lq) == sign_of(r.late),
                    $sformatf("band %0d h %0d: %s", band, h, sums_text(channel.accumulator)));
      end
    end
    end_test();
  endtask

  // carrier table through the wipe-off

  task automatic test_wipe_off();
    int wi;
    int wq;
    int cosine[8];
    int sine[8];
    cosine = '{2, 1, -1, -2, -2, -1, 1, 2};
    sine = '{1, 2, 2, 1, -1, -2, -2, -1};
    begin_test("carrier_wipe_off");
    for (int k = 0; k < 8; k++) begin
      wipe_off(5, -3, {3'(k), 25'h1ffffff}, wi, wq);
      expect_true(wi == 5 * cosine[k] - 3 * sine[k] + int'(bad("carrier_wipe_off"))
                  && wq == -3 * cosine[k] - 5 * sine[k], $sformatf("k %0d: %0d %0d", k, wi, wq));
    end
    wipe_off(-15, -15, 28'h0, wi, wq);
    expect_true(wi == -45 && wq == -15, "largest sum");
    end_test();
  endtask

  // saturation at both ends

  task automatic test_saturation();
    trk_channel channel;
    trk_sums_t sums;
    int n;
    begin_test("saturation");
    expect_true(saturate(131071) == 18'sd131071 && saturate(131072) == 18'sd131071
                && saturate(-131072) == -18'sd131072 && saturate(-131073) == -18'sd131072
                && saturate(64'sh7fffffff) == 18'sd131071, "saturate");

    // levels +15 and +15 at k = 0 give wi = 45 and wq = 15, and no chip advances
    channel = new(0, 0, null);
    channel.band = 1'b1;
    channel.enable = 1'b1;
    channel.xa = '0;
    channel.xb = '0;
    n = 0;
    while (n < 3000) begin
      void'(channel.process(4'd7, 4'd7, sums));
      n++;
      if (n == 2912)
        expect_true(channel.accumulator.pi == 131040, "prompt sum before the limit");
    end
    expect_true(channel.accumulator.pi == 18'sd131071 && channel.accumulator.pq == 45000
                && channel.accumulator.ei == 18'sd131071,
                $sformatf("top: %s", sums_text(channel.accumulator)));

    // the sum leaves the limit on the first sample of the other sign
    void'(channel.process(4'b1000, 4'b1000, sums));
    expect_true(channel.accumulator.pi == 131071 - 45, "back from the top");
    for (int k = 0; k < 12000; k++)
      void'(channel.process(4'b1000, 4'b1000 ^ 4'(bad("saturation")), sums));
    expect_true(channel.accumulator.pi == -18'sd131072 && channel.accumulator.lq == -18'sd131072,
                $sformatf("bottom: %s", sums_text(channel.accumulator)));
    void'(channel.process(4'd7, 4'd7, sums));
    expect_true(channel.accumulator.pi == -131072 + 45, "back from the bottom");
    end_test();
  endtask

  // epochs, holding register, overrun and drops

  task automatic test_dumps();
    trk_partition part;
    trk_channel channel;
    logic [E1_CHIPS-1:0] code;
    trk_sums_t first;
    trk_record_t record;
    int epochs;
    int epoch_samples[$];
    int pi_expected;
    part = new(1, 4);
    channel = part.channel[2];
    code = random_e1_code(11);
    part.code.load(2, code);

    // E1 at chip 1022, one sample before the carry, 16 samples a chip
    begin_test("e1_epoch_dump");
    channel.configure(1'b0, 28'h0, 28'h1000000, 28'h0, 28'hf000000, 1022);
    epochs = part.process_sample(4'd0, 4'd0, 4'd0, 4'd0);
    first = channel.dump_sums;
    pi_expected = 3 * sign_of(code[1022] ^ 1'b1);
    expect_true(epochs == 1 && channel.dump_full && int'(first.pi) == pi_expected
                && int'(first.ei) == 3 * sign_of(code[1023])
                && int'(first.li) == 3 * sign_of(code[1022]),
                $sformatf("first dump %0d: %s", epochs, sums_text(first)));
    expect_true(channel.accumulator == '0 && channel.count == 14'd1023, "restart after the dump");

    for (int k = 1; k <= 2 * 16 * 1023 + 16; k++)
      if (part.process_sample(4'd3, 4'd0, 4'd0, 4'd0) != 0)
        epoch_samples.push_back(k);
    expect_true(epoch_samples.size() == 2 && epoch_samples[0] == 16 * 1023
                && epoch_samples[1] == 2 * 16 * 1023 + int'(bad("e1_epoch_dump")),
                $sformatf("%0d later epochs", epoch_samples.size()));
    expect_true(int'(channel.count) == 3 * 1023 + 1, $sformatf("index %0d", channel.count));
    end_test();

    // the second and third epochs met a full holding register
    begin_test("overrun_and_drops");
    expect_true(channel.overrun && part.drops == 16'd2 && part.any_overrun(),
                $sformatf("overrun %0d drops %0d", channel.overrun, part.drops));
    expect_true(channel.read_register(REG_STATUS) == 32'h3, "channel STATUS");
    record = channel.take_dump();
    expect_true(record == track_record(1, 2, 1'b1, first), "held record leaves with overrun");
    expect_true(record.beat0[63:54] == {2'd1, 2'd1, 5'd2, 1'b1 ^ bad("overrun_and_drops")},
                "record header");
    expect_true(!channel.dump_full, "holding empty");
    void'(part.write(12'h05C, 32'h1));
    expect_true(!channel.overrun && !part.any_overrun(), "overrun cleared by a write of 1");
    void'(part.write(REG_DROPS, 32'h0));
    expect_true(part.drops == 16'd0, "DROPS cleared by a write");
    end_test();

    // L5 epoch on the advance from 10,229 to 0
    begin_test("l5_epoch_dump");
    void'(part.write(12'h040, 32'h0));
    channel = part.channel[5];
    channel.configure(1'b1, 28'h0, 28'h4000000, 28'h0, 28'hc000000, 10229, 13'h0321);
    epochs = 0;
    epoch_samples.delete();
    for (int k = 1; k <= 4 * L5_CHIPS + 8; k++)
      if (part.process_sample(4'd0, 4'd0, 4'd0, 4'd0) != 0) begin
        epoch_samples.push_back(k);
        void'(channel.take_dump());
      end
    expect_true(epoch_samples.size() == 2 && epoch_samples[0] == 1
                && epoch_samples[1] == 1 + 4 * L5_CHIPS - int'(bad("l5_epoch_dump")),
                $sformatf("%0d epochs", epoch_samples.size()));
    expect_true(channel.xb == trk_l5::xb_step(13'h0321) && channel.xa == 13'h1ffe,
                "generators one chip after the epoch");
    end_test();
  endtask

  // snapshot record and capture layout

  task automatic test_snapshot();
    trk_partition part;
    trk_snapshot_model snap;
    trk_record_t record;
    logic [27:0] carrier;
    logic [27:0] code;
    part = new(3, 4);
    snap = new();

    begin_test("snapshot_record");
    part.channel[1].configure(1'b1, 28'h0000123, 28'h0100000, 28'habcdef1, 28'h1234567,
                                    10000, 13'h0004);
    void'(part.process_sample(4'd0, 4'd0, 4'd0, 4'd0));
    carrier = part.channel[1].carrier_phase;
    code = part.channel[1].code_phase;
    void'(part.process_sample(4'd0, 4'd0, 4'd0, 4'd0, 1'b1));
    expect_true(part.any_snapshot_pending() && part.channel[9].snap_pending,
                "every channel holds a record");
    record = part.channel[1].take_snapshot(1'b1);
    expect_true(record.beat0 == {2'd2, 2'd3, 5'd1, 1'b1, 26'b0, carrier}
                && record.beat1 == {22'b0, 14'd10000, code}, "record of the values before");
    record = snap_record(3, 17, 1'b1, {28'habcdef1, 28'h1234567, 14'h2abc});
    expect_true(record.beat0 == 64'hb8c000000abcdef1
                && record.beat1 == (64'h000002abc1234567 ^ 64'(bad("snapshot_record"))),
                $sformatf("layout %h %h", record.beat0, record.beat1));
    expect_true(!part.channel[1].snap_pending, "pending cleared");
    end_test();

    begin_test("capture_layout");
    for (int k = 0; k < SNAP_SAMPLES; k++)
      snap.capture(k, 4'd7, 4'd7, 4'b1000, 4'b0001, 3'd2);
    expect_true(snap.word[0][0] == 64'h5555555555555555
                && snap.word[0][511] == 64'h5555555555555555,
                "E1 words of +3 and +3");
    expect_true(snap.word[1][100] == 64'h3333333333333333, "L5 words of -3 and +1");
    snap.put(1'b0, 17, 2'b10, 2'b11);
    expect_true(snap.word[0][1] == (64'h55555555555555e5 ^ 64'(bad("capture_layout"))),
                $sformatf("sample 17 in word 1 bits 7:4, %h", snap.word[0][1]));
    expect_true(snap.sample_i(1'b0, 17) == 2'b10 && snap.sample_q(1'b0, 17) == 2'b11,
                "sample read back");
    end_test();
  endtask

  // replay passes against hand sums

  task automatic test_replay();
    trk_snapshot_model snap;
    trk_chip_memory chips;
    trk_replay_start_t start;
    trk_sums_t sums;
    trk_sums_t expected;
    trk_record_t record;
    snap = new();
    chips = new();
    for (int k = 0; k < SNAP_SAMPLES; k++)
      snap.put(1'b0, k, 2'b01, 2'b01);
    start = '0;
    start.p0 = 12'd1;

    // chips all zero, levels +3 and +3 at k = 0: wi = 9 and wq = 3 for 8,192 samples
    begin_test("replay_constant");
    sums = replay_pass(start, 1'b0, snap.word[0], chips.word[0]);
    expected = {-18'sd73728, -18'sd24576, 18'sd73728, 18'sd24576, -18'sd73728, -18'sd24576};
    expect_true(sums == expected, $sformatf("E1: %s", sums_text(sums)));
    sums = replay_pass(start, 1'b1, snap.word[0], chips.word[0]);
    expected = {18'sd73728, 18'sd24576, 18'sd73728, 18'sd24576, 18'sd73728,
                18'sd24576 + 18'(bad("replay_constant"))};
    expect_true(sums == expected, $sformatf("L5: %s", sums_text(sums)));

    // the same E1 pass held in the second half of the chip
    start.code_phase = 28'h8000000;
    sums = replay_pass(start, 1'b0, snap.word[0], chips.word[0]);
    expected = {18'sd73728, 18'sd24576, -18'sd73728, -18'sd24576, 18'sd73728, 18'sd24576};
    expect_true(sums == expected, $sformatf("E1 at h = 1: %s", sums_text(sums)));
    start.code_phase = '0;
    end_test();

    // L5 at a quarter chip a sample from p0 = 1, chips 0 to 31 set: chips 1 to 2,048 are
    // used, four samples each, two with h = 0 and two with h = 1
    begin_test("replay_chips");
    chips.word[0][0] = '1;
    start.code_rate = 28'h4000000;
    start.tag = 5'd9;
    sums = replay_pass(start, 1'b1, snap.word[0], chips.word[0]);
    expected = {18'sd71532, 18'sd23844, 18'sd71496, 18'sd23832, 18'sd71460, 18'sd23820};
    if (bad("replay_chips"))
      expected.li = 18'sd71496;
    expect_true(sums == expected, $sformatf("L5: %s", sums_text(sums)));

    // a full carrier turn every eight samples cancels every sum when the chips are zero
    chips.word[0][0] = '0;
    start.carrier_rate = 28'h2000000;
    sums = replay_pass(start, 1'b1, snap.word[0], chips.word[0]);
    expect_true(sums == '0, $sformatf("turning carrier: %s", sums_text(sums)));
    record = replay_record(1, 5'd31, 1'b1, {-18'sd2, 18'sd3, 18'sd4, -18'sd5, 18'sd6, -18'sd7});
    expect_true(record.beat0 == 64'hdfffffe0000c0004 && record.beat1 == 64'h003fffb0001bfff9,
                "replay record layout");
    record = track_record(2, 5, 1'b1, {18'sd1, -18'sd1, 18'sd131071, -18'sd131072, 18'sd0,
                                       18'sd5});
    expect_true(record.beat0 == 64'h62c0001ffffdffff && record.beat1 == 64'h0020000000000005,
                "tracking record layout");
    end_test();
  endtask

  // partition register map

  task automatic test_registers();
    trk_partition part;
    logic [31:0] data;
    logic error;
    part = new(0, 4);

    begin_test("partition_registers");
    void'(part.write(REG_CODE_ADDR, 32'd5));
    void'(part.write(REG_CODE_WLO, 32'h89abcdef));
    void'(part.write(REG_CODE_WHI, 32'h01234567));
    expect_true(part.code.word[5] == 64'h0123456789abcdef && part.code_address == 10'd6,
                "code word write and address increment");
    void'(part.write(REG_CODE_ADDR, 32'd5));
    void'(part.read(REG_CODE_RHI, data));
    expect_true(data == 32'h01234567, "code word read");

    void'(part.write(12'h020 + 12'(REG_CARR_PHASE), 32'h0000100));
    void'(part.write(12'h020 + 12'(REG_CFG), 32'h1));
    void'(part.write(12'h020 + 12'(REG_CARR_PHASE), 32'h0000200));
    void'(part.write(12'h020 + 12'(REG_CARR_RATE), 32'h0000010));
    void'(part.read(12'h020 + 12'(REG_CARR_PHASE), data));
    expect_true(data == 32'h100, "phase write of an enabled channel ignored");
    void'(part.read(12'h020 + 12'(REG_CARR_RATE), data));
    expect_true(data == 32'h10, "rate write of an enabled channel taken");

    error = part.write(bad("partition_registers") ? 12'h000 : 12'h200, 32'h0);
    expect_true(error, "offset past the last channel answers SLVERR");
    error = part.read(12'h900, data);
    expect_true(error, "unmapped offset answers SLVERR");
    error = part.read(REG_CAPS, data);
    expect_true(!error && data == 32'h00001004, $sformatf("CAPS %h", data));

    void'(part.write(REG_RPL_CHIP, 32'h001f0abc));
    void'(part.write(REG_RPL_CTRL, 32'h1));
    expect_true(part.replay_start.p0 == 12'habc && part.replay_start.tag == 5'd31
                && part.replay_loaded, "replay start register");
    error = part.read(REG_RPL_CTRL, data);
    expect_true(!error && data == 32'h1, "RPL_CTRL loaded bit");
    end_test();
  endtask

  // top container: register mirror, chip command, capture and replay

  task automatic test_array();
    trk_array model;
    trk_record_t record;
    logic [127:0] block;
    logic [3:0][31:0] words;
    model = new(4);

    begin_test("array_top");
    void'(model.write(16'h0060, 32'h2b7e1516));
    void'(model.write(16'h0064, 32'h28aed2a6));
    void'(model.write(16'h0068, 32'habf71588));
    void'(model.write(16'h006C, 32'h09cf4f3c));
    void'(model.write(16'h0070, 32'hf0f1f2f3));
    void'(model.write(16'h0074, 32'hf4f5f6f7));
    void'(model.write(16'h0078, 32'hf8f9fafb));
    void'(model.write(16'h007C, 32'hfcfdfeff));
    void'(model.write(16'h0080, {14'b0, 6'd2, 1'b0, 7'd4, 1'b1, 2'd3, 1'b1}));
    block = 128'hec8cdf7398607cb0f2d21675ea9ea1e4;
    words = chip_block_words(block);
    expect_true(model.chips[3].word[1][4] == words[0] && model.chips[3].word[1][7] == words[3],
                "chip command into partition 3, half 1, word 4");
    expect_true(model.counter == 32'hfcfdff01, $sformatf("counter %h", model.counter));
    void'(model.write(16'h0080, {14'b0, 6'd0, 1'b0, 7'd40, 1'b1, 2'd0, 1'b1}));
    expect_true(model.counter == 32'hfcfdff01 && model.chips[0].word[1][40] == 32'h0,
                "a count of zero makes no block");

    void'(model.write(16'h3020, 32'h00050003));
    expect_true(model.part[2].channel[1].enable && model.part[2].channel[1].band
                && model.part[2].channel[1].xb_init == 13'h5, "channel 1 of partition 2");

    // capture of constant samples, then a pass of chips all zero
    model.start_capture(1);
    for (int k = 0; k < SNAP_SAMPLES + 4; k++)
      void'(model.sample(4'd7, 4'd7, 4'd7, 4'd7));
    expect_true(model.snap[1].word[1][511] == 64'h5555555555555555 && model.capture_buffer < 0
                && model.snap[0].word[0][0] == 64'h0, "capture into buffer 1");
    expect_true(model.part[0].channel[4].snap_pending, "records of the marked sample");
    void'(model.write(16'h2850, 32'h00070001));
    record = model.replay(1, 1'b1, 1'b1 ^ bad("array_top"), 1'b0);
    expect_true(record == replay_record(1, 5'd7, 1'b1, {18'sd73728, 18'sd24576, 18'sd73728,
                                                     18'sd24576, 18'sd73728, 18'sd24576}),
                $sformatf("replay record %h %h", record.beat1, record.beat0));
    end_test();
  endtask

  initial begin
    if (!$value$plusargs("bad=%s", bad_test))
      bad_test = "";
    test_levels();
    test_aes();
    test_chip_words();
    test_l5_generators();
    test_l5_registers();
    test_e1_registers();
    test_replica();
    test_wipe_off();
    test_saturation();
    test_dumps();
    test_snapshot();
    test_replay();
    test_registers();
    test_array();
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "model tests failed");
    $finish;
  end

endmodule

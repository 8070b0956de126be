package trk_model_pkg;
  timeunit 1ns;
  timeprecision 1ps;

  // sizes
  localparam int E1_CHIPS = 4092;
  localparam int E1_EPOCH_CHIPS = 1023;
  localparam int L5_CHIPS = 10230;
  localparam int L5_XA_RELOAD = 8190;
  localparam int SUM_MAX = 131071;
  localparam int SUM_MIN = -131072;
  localparam int SNAP_SAMPLES = 8192;
  localparam int SNAP_WORDS = 512;
  localparam int HALF_WORDS = 128;
  localparam int HALF_CHIPS = 4096;
  localparam int CODE_WORDS = 1024;
  localparam int CHANNEL_CODE_WORDS = 64;
  localparam int CODE_CHANNELS = 16;
  localparam int CHANNEL_STRIDE = 'h20;

  // record kinds
  localparam logic [1:0] KIND_TRACK = 2'd1;
  localparam logic [1:0] KIND_SNAP = 2'd2;
  localparam logic [1:0] KIND_REPLAY = 2'd3;

  // channel register offsets
  localparam logic [4:0] REG_CFG = 5'h00;
  localparam logic [4:0] REG_CARR_RATE = 5'h04;
  localparam logic [4:0] REG_CODE_RATE = 5'h08;
  localparam logic [4:0] REG_CARR_PHASE = 5'h0C;
  localparam logic [4:0] REG_CODE_PHASE = 5'h10;
  localparam logic [4:0] REG_CHIP = 5'h14;
  localparam logic [4:0] REG_LFSR = 5'h18;
  localparam logic [4:0] REG_STATUS = 5'h1C;

  // partition register offsets
  localparam logic [11:0] REG_CAPS = 12'h800;
  localparam logic [11:0] REG_DROPS = 12'h804;
  localparam logic [11:0] REG_CODE_ADDR = 12'h810;
  localparam logic [11:0] REG_CODE_WLO = 12'h814;
  localparam logic [11:0] REG_CODE_WHI = 12'h818;
  localparam logic [11:0] REG_CODE_RLO = 12'h81C;
  localparam logic [11:0] REG_CODE_RHI = 12'h820;
  localparam logic [11:0] REG_RPL_CARR = 12'h840;
  localparam logic [11:0] REG_RPL_CODE = 12'h844;
  localparam logic [11:0] REG_RPL_CRATE = 12'h848;
  localparam logic [11:0] REG_RPL_KRATE = 12'h84C;
  localparam logic [11:0] REG_RPL_CHIP = 12'h850;
  localparam logic [11:0] REG_RPL_CTRL = 12'h854;

  typedef struct packed {
    logic signed [17:0] ei;
    logic signed [17:0] eq;
    logic signed [17:0] pi;
    logic signed [17:0] pq;
    logic signed [17:0] li;
    logic signed [17:0] lq;
  } trk_sums_t;

  typedef struct packed {
    logic [63:0] beat1;
    logic [63:0] beat0;
  } trk_record_t;

  typedef struct packed {
    logic [27:0] carrier_phase;
    logic [27:0] code_phase;
    logic [13:0] chip_count;
  } trk_snap_state_t;

  typedef struct packed {
    logic [27:0] carrier_phase;
    logic [27:0] code_phase;
    logic [27:0] carrier_rate;
    logic [27:0] code_rate;
    logic [11:0] p0;
    logic [4:0] tag;
  } trk_replay_start_t;

  typedef struct packed {
    logic early;
    logic prompt;
    logic late;
  } trk_replica_t;

  // sample levels

  function automatic int level4(logic [3:0] code);
    return 2 * int'($signed(code)) + 1;
  endfunction

  function automatic logic [1:0] requantize(logic [3:0] code, logic [2:0] threshold);
    logic [2:0] magnitude;
    magnitude = code[3] ? ~code[2:0] : code[2:0];
    return {code[3], magnitude >= threshold};
  endfunction

  function automatic int level2(logic [1:0] replay);
    int magnitude;
    magnitude = replay[0] ? 3 : 1;
    return replay[1] ? -magnitude : magnitude;
  endfunction

  // carrier wipe-off

  function automatic int carrier_cos(logic [2:0] k);
    case (k)
      3'd0: return 2;
      3'd1: return 1;
      3'd2: return -1;
      3'd3: return -2;
      3'd4: return -2;
      3'd5: return -1;
      3'd6: return 1;
      default: return 2;
    endcase
  endfunction

  function automatic int carrier_sin(logic [2:0] k);
    case (k)
      3'd0: return 1;
      3'd1: return 2;
      3'd2: return 2;
      3'd3: return 1;
      3'd4: return -1;
      3'd5: return -2;
      3'd6: return -2;
      default: return -1;
    endcase
  endfunction

  function automatic void wipe_off(int vi, int vq, logic [27:0] carrier_phase,
                                   output int wi, output int wq);
    int cosine;
    int sine;
    cosine = carrier_cos(carrier_phase[27:25]);
    sine = carrier_sin(carrier_phase[27:25]);
    wi = vi * cosine + vq * sine;
    wq = vq * cosine - vi * sine;
  endfunction

  // replica and accumulation

  function automatic trk_replica_t replica(logic band, logic half, logic c_prev, logic c_now,
                                           logic c_next);
    trk_replica_t result;
    if (band == 1'b0) begin
      result.early = half ? c_next : ~c_now;
      result.prompt = c_now ^ half;
      result.late = half ? c_now : ~c_prev;
    end else begin
      result.early = half ? c_next : c_now;
      result.prompt = c_now;
      result.late = half ? c_now : c_prev;
    end
    return result;
  endfunction

  function automatic logic signed [17:0] saturate(longint value);
    if (value > longint'(SUM_MAX))
      return 18'sd131071;
    if (value < longint'(SUM_MIN))
      return -18'sd131072;
    return value[17:0];
  endfunction

  function automatic logic signed [17:0] add_signed(logic signed [17:0] sum, int w, logic chip);
    longint term;
    term = chip ? -longint'(w) : longint'(w);
    return saturate(longint'(sum) + term);
  endfunction

  function automatic trk_sums_t accumulate(trk_sums_t sums, int wi, int wq, trk_replica_t chips);
    trk_sums_t next;
    next.ei = add_signed(sums.ei, wi, chips.early);
    next.eq = add_signed(sums.eq, wq, chips.early);
    next.pi = add_signed(sums.pi, wi, chips.prompt);
    next.pq = add_signed(sums.pq, wq, chips.prompt);
    next.li = add_signed(sums.li, wi, chips.late);
    next.lq = add_signed(sums.lq, wq, chips.late);
    return next;
  endfunction

  // phase update, returns the carry out of bit 27
  function automatic logic nco_step(ref logic [27:0] phase, input logic [27:0] rate);
    logic [28:0] total;
    total = {1'b0, phase} + {1'b0, rate};
    phase = total[27:0];
    return total[28];
  endfunction

  // L5 generators

  class trk_l5;
    static function logic [12:0] xa_step(logic [12:0] xa);
      return {xa[11:0], xa[8] ^ xa[9] ^ xa[11] ^ xa[12]};
    endfunction

    static function logic [12:0] xb_step(logic [12:0] xb);
      return {xb[11:0], xb[0] ^ xb[2] ^ xb[3] ^ xb[5] ^ xb[6] ^ xb[7] ^ xb[11] ^ xb[12]};
    endfunction

    // one chip advance of the count and both registers
    static function void advance(ref logic [13:0] count, ref logic [12:0] xa,
                                 ref logic [12:0] xb, input logic [12:0] xb_init);
      logic [13:0] next;
      next = (count == 14'(L5_CHIPS - 1)) ? 14'd0 : count + 14'd1;
      if (next == 14'd0) begin
        xa = '1;
        xb = xb_init;
      end else if (next == 14'(L5_XA_RELOAD)) begin
        xa = '1;
        xb = xb_step(xb);
      end else begin
        xa = xa_step(xa);
        xb = xb_step(xb);
      end
      count = next;
    endfunction

    static function logic [L5_CHIPS-1:0] code(logic [12:0] xb_init);
      logic [L5_CHIPS-1:0] chips;
      logic [13:0] count;
      logic [12:0] xa;
      logic [12:0] xb;
      count = 14'd0;
      xa = '1;
      xb = xb_init;
      for (int n = 0; n < L5_CHIPS; n++) begin
        chips[n] = xa[12] ^ xb[12];
        advance(count, xa, xb, xb_init);
      end
      return chips;
    endfunction

    static function void state(logic [12:0] xb_init, int n, output logic [12:0] xa,
                               output logic [12:0] xb, output logic c_prev);
      logic [13:0] count;
      int steps;
      count = 14'd0;
      xa = '1;
      xb = xb_init;
      c_prev = 1'b0;
      steps = (n == 0) ? L5_CHIPS : n;

      // chip n = 0 takes c[n-1] from the end of the period
      for (int k = 0; k < steps; k++) begin
        c_prev = xa[12] ^ xb[12];
        advance(count, xa, xb, xb_init);
      end
    endfunction
  endclass

  function automatic logic [L5_CHIPS-1:0] l5_code(logic [12:0] xb_init);
    return trk_l5::code(xb_init);
  endfunction

  // xa, xb and c[n-1] at chip n of the period
  function automatic void l5_state(logic [12:0] xb_init, int n, output logic [12:0] xa,
                                   output logic [12:0] xb, output logic c_prev);
    trk_l5::state(xb_init, n, xa, xb, c_prev);
  endfunction

  function automatic logic [31:0] l5_lfsr_register(logic [12:0] xb_init, int n);
    logic [12:0] xa;
    logic [12:0] xb;
    logic c_prev;
    l5_state(xb_init, n, xa, xb, c_prev);
    return {3'b0, xb, 3'b0, xa};
  endfunction

  function automatic logic [31:0] l5_chip_register(logic [12:0] xb_init, int n);
    logic [12:0] xa;
    logic [12:0] xb;
    logic c_prev;
    l5_state(xb_init, n, xa, xb, c_prev);
    return {15'b0, c_prev, 2'b0, 14'(n)};
  endfunction

  // E1 codes

  function automatic int wrap(int index, int period);
    int remainder;
    remainder = index % period;
    return (remainder < 0) ? remainder + period : remainder;
  endfunction

  function automatic logic [31:0] e1_chip_register(logic [E1_CHIPS-1:0] code, int n);
    logic [3:0] window;
    for (int k = 0; k < 4; k++)
      window[k] = code[wrap(n + k - 1, E1_CHIPS)];
    return {12'b0, window, 4'b0, 12'(n)};
  endfunction

  function automatic logic [63:0] e1_code_word(logic [E1_CHIPS-1:0] code, int word);
    logic [63:0] bits;
    for (int b = 0; b < 64; b++)
      bits[b] = (64 * word + b < E1_CHIPS) ? code[64 * word + b] : 1'b0;
    return bits;
  endfunction

  class trk_code_memory;
    logic [63:0] word[CODE_WORDS];

    function new();
      foreach (word[w])
        word[w] = '0;
    endfunction

    function void load(int channel, logic [E1_CHIPS-1:0] code);
      for (int w = 0; w < CHANNEL_CODE_WORDS; w++)
        word[CHANNEL_CODE_WORDS * channel + w] = e1_code_word(code, w);
    endfunction

    function logic chip(int channel, int index);
      int i;
      i = wrap(index, E1_CHIPS);
      return word[CHANNEL_CODE_WORDS * channel + i / 64][i % 64];
    endfunction

    function logic [E1_CHIPS-1:0] code(int channel);
      logic [E1_CHIPS-1:0] bits;
      for (int i = 0; i < E1_CHIPS; i++)
        bits[i] = chip(channel, i);
      return bits;
    endfunction
  endclass

  // AES-128

  class trk_aes_model;
    static logic [7:0] sbox_table[256];
    static bit sbox_ready = 1'b0;

    static function logic [7:0] gf_mul(logic [7:0] a, logic [7:0] b);
      logic [7:0] product;
      product = '0;
      for (int i = 0; i < 8; i++) begin
        if (b[i])
          product ^= a;
        a = {a[6:0], 1'b0} ^ (a[7] ? 8'h1b : 8'h00);
      end
      return product;
    endfunction

    // the S-box is derived from its definition, the inverse in GF(2^8) and the affine map
    static function logic [7:0] sbox(logic [7:0] x);
      logic [7:0] inverse;
      logic [7:0] power;
      inverse = 8'h01;
      power = x;
      for (int i = 1; i < 8; i++) begin
        power = gf_mul(power, power);
        inverse = gf_mul(inverse, power);
      end
      if (x == 8'h00)
        inverse = 8'h00;
      return inverse ^ {inverse[6:0], inverse[7]} ^ {inverse[5:0], inverse[7:6]}
             ^ {inverse[4:0], inverse[7:5]} ^ {inverse[3:0], inverse[7:4]} ^ 8'h63;
    endfunction

    static function logic [7:0] sub_byte(logic [7:0] x);
      if (!sbox_ready) begin
        for (int i = 0; i < 256; i++)
          sbox_table[i] = sbox(8'(i));
        sbox_ready = 1'b1;
      end
      return sbox_table[x];
    endfunction

    static function logic [31:0] sub_word(logic [31:0] w);
      return {sub_byte(w[31:24]), sub_byte(w[23:16]), sub_byte(w[15:8]), sub_byte(w[7:0])};
    endfunction

    static function void key_schedule(logic [127:0] key, output logic [31:0] w[44]);
      logic [7:0] rcon;
      logic [31:0] temp;
      rcon = 8'h01;
      for (int i = 0; i < 4; i++)
        w[i] = key[127 - 32 * i -: 32];
      for (int i = 4; i < 44; i++) begin
        temp = w[i - 1];
        if (i % 4 == 0) begin
          temp = sub_word({temp[23:0], temp[31:24]}) ^ {rcon, 24'h0};
          rcon = gf_mul(rcon, 8'h02);
        end
        w[i] = w[i - 4] ^ temp;
      end
    endfunction

    static function logic [127:0] encrypt(logic [127:0] key, logic [127:0] plain);
      logic [31:0] w[44];
      logic [7:0] s[16];
      logic [7:0] t[16];
      logic [127:0] cipher;
      key_schedule(key, w);

      // byte i of the state is row i % 4, column i / 4
      for (int i = 0; i < 16; i++)
        s[i] = plain[127 - 8 * i -: 8] ^ w[i / 4][31 - 8 * (i % 4) -: 8];

      for (int round = 1; round <= 10; round++) begin
        for (int r = 0; r < 4; r++)
          for (int c = 0; c < 4; c++)
            t[r + 4 * c] = sub_byte(s[r + 4 * ((c + r) % 4)]);

        if (round < 10) begin
          for (int c = 0; c < 4; c++) begin
            s[4 * c] = gf_mul(t[4 * c], 8'h02) ^ gf_mul(t[4 * c + 1], 8'h03) ^ t[4 * c + 2]
                       ^ t[4 * c + 3];
            s[4 * c + 1] = t[4 * c] ^ gf_mul(t[4 * c + 1], 8'h02) ^ gf_mul(t[4 * c + 2], 8'h03)
                           ^ t[4 * c + 3];
            s[4 * c + 2] = t[4 * c] ^ t[4 * c + 1] ^ gf_mul(t[4 * c + 2], 8'h02)
                           ^ gf_mul(t[4 * c + 3], 8'h03);
            s[4 * c + 3] = gf_mul(t[4 * c], 8'h03) ^ t[4 * c + 1] ^ t[4 * c + 2]
                           ^ gf_mul(t[4 * c + 3], 8'h02);
          end
        end else begin
          s = t;
        end

        for (int i = 0; i < 16; i++)
          s[i] ^= w[4 * round + i / 4][31 - 8 * (i % 4) -: 8];
      end

      for (int i = 0; i < 16; i++)
        cipher[127 - 8 * i -: 8] = s[i];
      return cipher;
    endfunction
  endclass

  function automatic logic [127:0] aes128_encrypt(logic [127:0] key, logic [127:0] plain);
    return trk_aes_model::encrypt(key, plain);
  endfunction

  // counter mode

  function automatic logic [127:0] keystream_block(logic [127:0] key, logic [95:0] nonce,
                                                   logic [31:0] counter);
    return aes128_encrypt(key, {nonce, counter});
  endfunction

  // word k holds keystream bits 32k to 32k+31, the first in bit 0
  function automatic logic [3:0][31:0] chip_block_words(logic [127:0] block);
    logic [3:0][31:0] words;
    for (int k = 0; k < 4; k++)
      for (int b = 0; b < 32; b++)
        words[k][b] = block[127 - 32 * k - b];
    return words;
  endfunction

  class trk_chip_memory;
    logic [31:0] word[2][HALF_WORDS];

    function new();
      foreach (word[h, w])
        word[h][w] = '0;
    endfunction

    // returns the counter after the last block
    function logic [31:0] command(logic [127:0] key, logic [95:0] nonce, logic [31:0] counter,
                                  logic half, logic [6:0] start_word, int blocks);
      logic [3:0][31:0] words;
      logic [6:0] address;
      for (int b = 0; b < blocks; b++) begin
        words = chip_block_words(keystream_block(key, nonce, counter));
        counter = counter + 32'd1;
        for (int k = 0; k < 4; k++) begin
          address = start_word + 7'(4 * b + k);
          word[half][address] = words[k];
        end
      end
      return counter;
    endfunction

    function logic chip(logic half, int p);
      int i;
      i = wrap(p, HALF_CHIPS);
      return word[half][i / 32][i % 32];
    endfunction

    function logic [31:0] read(logic [7:0] address);
      return word[address[7]][address[6:0]];
    endfunction
  endclass

  // snapshots

  class trk_snapshot_model;
    logic [63:0] word[2][SNAP_WORDS];

    function new();
      foreach (word[b, w])
        word[b][w] = '0;
    endfunction

    function void put(logic band, int k, logic [1:0] i, logic [1:0] q);
      word[band][k / 16][4 * (k % 16) +: 4] = {q, i};
    endfunction

    function void capture(int k, logic [3:0] l1_i, logic [3:0] l1_q, logic [3:0] l5_i,
                          logic [3:0] l5_q, logic [2:0] threshold);
      put(1'b0, k, requantize(l1_i, threshold), requantize(l1_q, threshold));
      put(1'b1, k, requantize(l5_i, threshold), requantize(l5_q, threshold));
    endfunction

    function logic [1:0] sample_i(logic band, int k);
      return word[band][k / 16][4 * (k % 16) +: 2];
    endfunction

    function logic [1:0] sample_q(logic band, int k);
      return word[band][k / 16][4 * (k % 16) + 2 +: 2];
    endfunction
  endclass

  // replay pass

  class trk_replay_model;
    static function logic chip(logic [31:0] half_words[HALF_WORDS], int p);
      int i;
      i = wrap(p, HALF_CHIPS);
      return half_words[i / 32][i % 32];
    endfunction

    static function trk_sums_t pass(trk_replay_start_t start, logic band,
                                    logic [63:0] snap_words[SNAP_WORDS],
                                    logic [31:0] half_words[HALF_WORDS]);
      trk_sums_t sums;
      logic [27:0] carrier_phase;
      logic [27:0] code_phase;
      int p;
      int wi;
      int wq;
      logic [3:0] pair;
      sums = '0;
      carrier_phase = start.carrier_phase;
      code_phase = start.code_phase;
      p = int'(start.p0);
      for (int k = 0; k < SNAP_SAMPLES; k++) begin
        pair = snap_words[k / 16][4 * (k % 16) +: 4];
        wipe_off(level2(pair[1:0]), level2(pair[3:2]), carrier_phase, wi, wq);
        sums = accumulate(sums, wi, wq, replica(band, code_phase[27], chip(half_words, p - 1),
                                                chip(half_words, p), chip(half_words, p + 1)));

        void'(nco_step(carrier_phase, start.carrier_rate));
        if (nco_step(code_phase, start.code_rate))
          p++;
      end
      return sums;
    endfunction
  endclass

  function automatic trk_sums_t replay_pass(trk_replay_start_t start, logic band,
                                            logic [63:0] snap_words[SNAP_WORDS],
                                            logic [31:0] half_words[HALF_WORDS]);
    return trk_replay_model::pass(start, band, snap_words, half_words);
  endfunction

  // dump records

  function automatic trk_record_t track_record(int partition, int channel, logic overrun,
                                               trk_sums_t sums);
    trk_record_t record;
    record.beat0 = {KIND_TRACK, 2'(partition), 5'(channel), overrun, sums.ei, sums.eq, sums.pi};
    record.beat1 = {10'b0, sums.pq, sums.li, sums.lq};
    return record;
  endfunction

  function automatic trk_record_t snap_record(int partition, int channel, logic buffer,
                                              trk_snap_state_t state);
    trk_record_t record;
    record.beat0 = {KIND_SNAP, 2'(partition), 5'(channel), buffer, 26'b0, state.carrier_phase};
    record.beat1 = {22'b0, state.chip_count, state.code_phase};
    return record;
  endfunction

  function automatic trk_record_t replay_record(int partition, logic [4:0] tag, logic band,
                                                trk_sums_t sums);
    trk_record_t record;
    record.beat0 = {KIND_REPLAY, 2'(partition), tag, band, sums.ei, sums.eq, sums.pi};
    record.beat1 = {10'b0, sums.pq, sums.li, sums.lq};
    return record;
  endfunction

  function automatic string sums_text(trk_sums_t sums);
    return $sformatf("EI %0d EQ %0d PI %0d PQ %0d LI %0d LQ %0d", sums.ei, sums.eq, sums.pi,
                     sums.pq, sums.li, sums.lq);
  endfunction

  // tracking channel

  class trk_channel;
    int partition;
    int index;
    trk_code_memory code;

    logic enable;
    logic band;
    logic [12:0] xb_init;
    logic [27:0] carrier_rate;
    logic [27:0] code_rate;
    logic [27:0] carrier_phase;
    logic [27:0] code_phase;
    logic [13:0] count;
    logic [3:0] window;
    logic [12:0] xa;
    logic [12:0] xb;
    trk_sums_t accumulator;

    logic dump_full;
    trk_sums_t dump_sums;
    logic overrun;
    logic last_dropped;

    logic snap_pending;
    trk_snap_state_t snap_state;

    function new(int partition_number = 0, int channel_number = 0,
                 trk_code_memory code_memory = null);
      partition = partition_number;
      index = channel_number;
      code = code_memory;
      reset();
    endfunction

    function void reset();
      enable = 1'b0;
      band = 1'b0;
      xb_init = '0;
      carrier_rate = '0;
      code_rate = '0;
      carrier_phase = '0;
      code_phase = '0;
      count = '0;
      window = '0;
      xa = '0;
      xb = '0;
      accumulator = '0;
      dump_full = 1'b0;
      dump_sums = '0;
      overrun = 1'b0;
      last_dropped = 1'b0;
      snap_pending = 1'b0;
      snap_state = '0;
    endfunction

    // registers

    function void write_register(logic [4:0] offset, logic [31:0] data);
      case (offset)
        REG_CFG: begin
          enable = data[0];
          band = data[1];
          xb_init = data[28:16];
        end
        REG_CARR_RATE: carrier_rate = data[27:0];
        REG_CODE_RATE: code_rate = data[27:0];
        REG_CARR_PHASE: if (!enable) carrier_phase = data[27:0];
        REG_CODE_PHASE: if (!enable) code_phase = data[27:0];
        REG_CHIP: begin
          if (!enable) begin
            count = data[13:0];
            window = data[19:16];
          end
        end
        REG_LFSR: begin
          if (!enable && band) begin
            xa = data[12:0];
            xb = data[28:16];
          end
        end
        REG_STATUS: if (data[0]) overrun = 1'b0;
        default: ;
      endcase
    endfunction

    function logic [31:0] read_register(logic [4:0] offset);
      case (offset)
        REG_CFG: return {3'b0, xb_init, 14'b0, band, enable};
        REG_CARR_RATE: return {4'b0, carrier_rate};
        REG_CODE_RATE: return {4'b0, code_rate};
        REG_CARR_PHASE: return {4'b0, carrier_phase};
        REG_CODE_PHASE: return {4'b0, code_phase};
        REG_CHIP: begin
          if (band)
            return {15'b0, window[0], 2'b0, count};
          return {12'b0, window, 4'b0, count[11:0]};
        end
        REG_LFSR: return band ? {3'b0, xb, 3'b0, xa} : 32'b0;
        REG_STATUS: return {29'b0, snap_pending, dump_full, overrun};
        default: return '0;
      endcase
    endfunction

    // software set-up as a sequence of register writes
    function void configure(logic new_band, logic [27:0] new_carrier_rate,
                            logic [27:0] new_code_rate, logic [27:0] new_carrier_phase,
                            logic [27:0] new_code_phase, int chip, logic [12:0] new_xb_init = '0);
      logic [31:0] cfg;
      cfg = {3'b0, new_xb_init, 14'b0, new_band, 1'b0};
      write_register(REG_CFG, cfg);
      write_register(REG_CARR_RATE, {4'b0, new_carrier_rate});
      write_register(REG_CODE_RATE, {4'b0, new_code_rate});
      write_register(REG_CARR_PHASE, {4'b0, new_carrier_phase});
      write_register(REG_CODE_PHASE, {4'b0, new_code_phase});
      if (new_band) begin
        write_register(REG_CHIP, l5_chip_register(new_xb_init, chip));
        write_register(REG_LFSR, l5_lfsr_register(new_xb_init, chip));
      end else begin
        write_register(REG_CHIP, e1_chip_register((code == null) ? '0 : code.code(index), chip));
      end
      write_register(REG_CFG, cfg | 32'd1);
    endfunction

    // chips around n

    function logic chip_now();
      return band ? xa[12] ^ xb[12] : window[1];
    endfunction

    function logic chip_next();
      logic [13:0] next_count;
      logic [12:0] next_xa;
      logic [12:0] next_xb;
      if (!band)
        return window[2];
      next_count = count;
      next_xa = xa;
      next_xb = xb;
      trk_l5::advance(next_count, next_xa, next_xb, xb_init);
      return next_xa[12] ^ next_xb[12];
    endfunction

    function trk_replica_t replica_now();
      return replica(band, code_phase[27], window[0], chip_now(), chip_next());
    endfunction

    function void advance_chip();
      if (band) begin
        window[0] = xa[12] ^ xb[12];
        trk_l5::advance(count, xa, xb, xb_init);
      end else begin
        count = (count[11:0] == 12'(E1_CHIPS - 1)) ? 14'd0 : {2'b0, count[11:0] + 12'd1};
        window = {(code == null) ? 1'b0 : code.chip(index, int'(count) + 2), window[3:1]};
      end
    endfunction

    function logic at_epoch();
      return band ? (count == 14'd0) : (int'(count[11:0]) % E1_EPOCH_CHIPS == 0);
    endfunction

    // the marked sample of a capture, taken before the sample is processed
    function void capture_snapshot();
      snap_state.carrier_phase = carrier_phase;
      snap_state.code_phase = code_phase;
      snap_state.chip_count = band ? count : {2'b0, count[11:0]};
      snap_pending = 1'b1;
    endfunction

    // one sample, returns 1 when it ends an epoch
    function logic process(logic [3:0] i, logic [3:0] q, output trk_sums_t sums);
      int wi;
      int wq;
      sums = '0;
      last_dropped = 1'b0;
      if (!enable)
        return 1'b0;

      wipe_off(level4(i), level4(q), carrier_phase, wi, wq);
      accumulator = accumulate(accumulator, wi, wq, replica_now());

      void'(nco_step(carrier_phase, carrier_rate));
      if (!nco_step(code_phase, code_rate))
        return 1'b0;
      advance_chip();
      if (!at_epoch())
        return 1'b0;

      sums = accumulator;
      accumulator = '0;
      if (dump_full) begin
        overrun = 1'b1;
        last_dropped = 1'b1;
      end else begin
        dump_full = 1'b1;
        dump_sums = sums;
      end
      return 1'b1;
    endfunction

    // the held record as it leaves, with the overrun bit of that moment
    function trk_record_t take_dump();
      dump_full = 1'b0;
      return track_record(partition, index, overrun, dump_sums);
    endfunction

    function trk_record_t take_snapshot(logic buffer);
      snap_pending = 1'b0;
      return snap_record(partition, index, buffer, snap_state);
    endfunction
  endclass

  // partition: channels, code memory, drop counter and the replay start register

  class trk_partition;
    int index;
    int lanes;
    trk_channel channel[];
    trk_code_memory code;
    logic [15:0] drops;
    logic [9:0] code_address;
    logic [31:0] code_write_low;
    logic [63:0] code_read;
    trk_replay_start_t replay_start;
    logic replay_loaded;

    function new(int partition_number = 0, int lane_count = 4);
      index = partition_number;
      lanes = lane_count;
      code = new();
      channel = new[4 * lanes];
      foreach (channel[c])
        channel[c] = new(index, c, (c < CODE_CHANNELS) ? code : null);
      reset();
    endfunction

    function void reset();
      foreach (channel[c])
        channel[c].reset();
      drops = '0;
      code_address = '0;
      code_write_low = '0;
      code_read = '0;
      replay_start = '0;
      replay_loaded = 1'b0;
    endfunction

    // returns 1 for an offset that answers SLVERR; bits 1:0 of the offset are not decoded
    function logic write(logic [11:0] byte_offset, logic [31:0] data);
      logic [11:0] offset;
      offset = {byte_offset[11:2], 2'b00};
      if (int'(offset) < CHANNEL_STRIDE * channel.size()) begin
        channel[offset / CHANNEL_STRIDE].write_register(offset[4:0], data);
        return 1'b0;
      end
      case (offset)
        REG_CAPS: ;
        REG_DROPS: drops = '0;
        REG_CODE_ADDR: begin
          code_address = data[9:0];
          code_read = code.word[code_address];
        end
        REG_CODE_WLO: code_write_low = data;
        REG_CODE_WHI: begin
          code.word[code_address] = {data, code_write_low};
          code_address = code_address + 10'd1;
        end
        REG_CODE_RLO: ;
        REG_CODE_RHI: ;
        REG_RPL_CARR: replay_start.carrier_phase = data[27:0];
        REG_RPL_CODE: replay_start.code_phase = data[27:0];
        REG_RPL_CRATE: replay_start.carrier_rate = data[27:0];
        REG_RPL_KRATE: replay_start.code_rate = data[27:0];
        REG_RPL_CHIP: begin
          replay_start.p0 = data[11:0];
          replay_start.tag = data[20:16];
        end
        REG_RPL_CTRL: if (data[0]) replay_loaded = 1'b1;
        default: return 1'b1;
      endcase
      return 1'b0;
    endfunction

    // returns 1 for an offset that answers SLVERR; bits 1:0 of the offset are not decoded
    function logic read(logic [11:0] byte_offset, output logic [31:0] data);
      logic [11:0] offset;
      offset = {byte_offset[11:2], 2'b00};
      data = '0;
      if (int'(offset) < CHANNEL_STRIDE * channel.size()) begin
        data = channel[offset / CHANNEL_STRIDE].read_register(offset[4:0]);
        return 1'b0;
      end
      case (offset)
        REG_CAPS: data = {19'b0, 5'(channel.size()), 4'b0, 4'(lanes)};
        REG_DROPS: data = {16'b0, drops};
        REG_CODE_ADDR: data = {22'b0, code_address};
        REG_CODE_WLO: data = code_write_low;
        REG_CODE_WHI: data = '0;
        REG_CODE_RLO: data = code_read[31:0];
        REG_CODE_RHI: data = code_read[63:32];
        REG_RPL_CARR: data = {4'b0, replay_start.carrier_phase};
        REG_RPL_CODE: data = {4'b0, replay_start.code_phase};
        REG_RPL_CRATE: data = {4'b0, replay_start.carrier_rate};
        REG_RPL_KRATE: data = {4'b0, replay_start.code_rate};
        REG_RPL_CHIP: data = {11'b0, replay_start.tag, 4'b0, replay_start.p0};
        REG_RPL_CTRL: data = {31'b0, replay_loaded};
        default: return 1'b1;
      endcase
      return 1'b0;
    endfunction

    // one broadcast sample, returns the number of epochs it ended; first marks a snapshot
    function int process_sample(logic [3:0] l1_i, logic [3:0] l1_q, logic [3:0] l5_i,
                                logic [3:0] l5_q, logic first = 1'b0);
      trk_sums_t sums;
      int epochs;
      epochs = 0;
      foreach (channel[c]) begin
        if (first)
          channel[c].capture_snapshot();
        if (channel[c].band ? channel[c].process(l5_i, l5_q, sums)
                            : channel[c].process(l1_i, l1_q, sums)) begin
          epochs++;
          if (channel[c].last_dropped && drops != 16'hFFFF)
            drops++;
        end
      end
      return epochs;
    endfunction

    function logic any_overrun();
      foreach (channel[c])
        if (channel[c].overrun)
          return 1'b1;
      return 1'b0;
    endfunction

    function logic any_snapshot_pending();
      foreach (channel[c])
        if (channel[c].snap_pending)
          return 1'b1;
      return 1'b0;
    endfunction
  endclass

  // top: four partitions, their chip halves, both snapshot buffers and the chip key

  localparam logic [15:0] REG_SNAP_THRESH = 16'h024;
  localparam logic [15:0] REG_KEY0 = 16'h060;
  localparam logic [15:0] REG_NONCE0 = 16'h070;
  localparam logic [15:0] REG_CTR = 16'h07C;
  localparam logic [15:0] REG_CHIP_CMD = 16'h080;

  class trk_array;
    trk_partition part[4];
    trk_chip_memory chips[4];
    trk_snapshot_model snap[2];
    logic [127:0] key;
    logic [95:0] nonce;
    logic [31:0] counter;
    logic [2:0] threshold;
    int capture_buffer;
    int capture_count;

    function new(int lanes = 4);
      foreach (part[p]) begin
        part[p] = new(p, lanes);
        chips[p] = new();
      end
      foreach (snap[b])
        snap[b] = new();
      reset();
    endfunction

    // the snapshot and chip memories keep their contents, as SRAMs do
    function void reset();
      foreach (part[p])
        part[p].reset();
      key = '0;
      nonce = '0;
      counter = '0;
      threshold = 3'd2;
      capture_buffer = -1;
      capture_count = 0;
    endfunction

    // mirror of a register write that the top accepted; a chip command runs at once
    function logic write(logic [15:0] address, logic [31:0] data);
      int words;
      if (address >= 16'h1000 && address < 16'h5000)
        return part[int'(address[15:12]) - 1].write(address[11:0], data);
      if (address >= REG_KEY0 && address < REG_KEY0 + 16'h10) begin
        words = int'(address[3:2]);
        key[127 - 32 * words -: 32] = data;
      end else if (address >= REG_NONCE0 && address < REG_CTR) begin
        words = int'(address[3:2]);
        nonce[95 - 32 * words -: 32] = data;
      end else if (address == REG_CTR) begin
        counter = data;
      end else if (address == REG_SNAP_THRESH) begin
        threshold = data[2:0];
      end else if (address == REG_CHIP_CMD && data[0] && data[17:12] != 6'd0
                   && data[17:12] <= 6'd32) begin
        counter = chips[data[2:1]].command(key, nonce, counter, data[3], data[10:4],
                                           int'(data[17:12]));
      end
      return 1'b0;
    endfunction

    // the next sample is the first of a snapshot into this buffer
    function void start_capture(int buffer);
      capture_buffer = buffer;
      capture_count = 0;
    endfunction

    // one sample at the pins, returns the number of epochs it ended
    function int sample(logic [3:0] l1_i, logic [3:0] l1_q, logic [3:0] l5_i, logic [3:0] l5_q);
      int epochs;
      logic first;
      epochs = 0;
      first = (capture_buffer >= 0) && (capture_count == 0);
      foreach (part[p])
        epochs += part[p].process_sample(l1_i, l1_q, l5_i, l5_q, first);
      if (capture_buffer >= 0) begin
        snap[capture_buffer].capture(capture_count, l1_i, l1_q, l5_i, l5_q, threshold);
        capture_count++;
        if (capture_count == SNAP_SAMPLES)
          capture_buffer = -1;
      end
      return epochs;
    endfunction

    // the result record of a pass, from each partition's loaded start register
    function trk_record_t replay(int partition, logic buffer, logic band, logic half);
      trk_sums_t sums;
      sums = replay_pass(part[partition].replay_start, band, snap[buffer].word[band],
                         chips[partition].word[half]);
      return replay_record(partition, part[partition].replay_start.tag, band, sums);
    endfunction
  endclass

endpackage

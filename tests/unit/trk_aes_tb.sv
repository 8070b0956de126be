`timescale 1ns/1ps

module trk_aes_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b1;

  always #4 clk = ~clk;

  int passed;
  int failed;
  int cycle;
  logic [127:0] key_fault;

  always @(posedge clk)
    cycle <= cycle + 1;

  task automatic check(input bit ok, input string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 20)
        $error("%s", what);
    end
  endtask

  // reference cipher, written byte by byte from the standard
  logic [7:0] sbox [256];

  function automatic logic [7:0] gf_mul(input logic [7:0] a, input logic [7:0] b);
    logic [7:0] product;
    logic [7:0] shifted;
    product = '0;
    shifted = a;
    for (int i = 0; i < 8; i++) begin
      if (b[i])
        product = product ^ shifted;
      shifted = {shifted[6:0], 1'b0} ^ (shifted[7] ? 8'h1b : 8'h00);
    end
    return product;
  endfunction

  initial
    for (int x = 0; x < 256; x++) begin
      logic [7:0] inverse;
      logic [7:0] affine_constant;
      affine_constant = 8'h63;
      inverse = '0;
      for (int y = 1; y < 256; y++)
        if (gf_mul(8'(x), 8'(y)) == 8'h01)
          inverse = 8'(y);
      for (int i = 0; i < 8; i++)
        sbox[x][i] = inverse[i] ^ inverse[(i + 4) % 8] ^ inverse[(i + 5) % 8]
                     ^ inverse[(i + 6) % 8] ^ inverse[(i + 7) % 8] ^ affine_constant[i];
    end

  function automatic logic [127:0] reference_aes(input logic [127:0] key, input logic [127:0] text);
    logic [7:0] state [16];
    logic [7:0] round_key [16];
    logic [7:0] moved [16];
    logic [7:0] temp [4];
    logic [7:0] rcon;
    logic [127:0] result;
    rcon = 8'h01;
    for (int n = 0; n < 16; n++) begin
      round_key[n] = key[127 - 8 * n -: 8];
      state[n] = text[127 - 8 * n -: 8] ^ round_key[n];
    end
    for (int round = 1; round <= 10; round++) begin
      temp[0] = sbox[round_key[13]] ^ rcon;
      temp[1] = sbox[round_key[14]];
      temp[2] = sbox[round_key[15]];
      temp[3] = sbox[round_key[12]];
      for (int n = 0; n < 16; n++)
        round_key[n] = round_key[n] ^ (n < 4 ? temp[n] : round_key[n - 4]);
      rcon = gf_mul(rcon, 8'h02);
      for (int c = 0; c < 4; c++)
        for (int r = 0; r < 4; r++)
          moved[4 * c + r] = sbox[state[4 * ((c + r) % 4) + r]];
      for (int c = 0; c < 4; c++)
        for (int r = 0; r < 4; r++)
          if (round == 10)
            state[4 * c + r] = moved[4 * c + r];
          else
            state[4 * c + r] = gf_mul(moved[4 * c + r], 8'h02) ^ gf_mul(moved[4 * c + (r + 1) % 4], 8'h03)
                               ^ moved[4 * c + (r + 2) % 4] ^ moved[4 * c + (r + 3) % 4];
      for (int n = 0; n < 16; n++)
        state[n] = state[n] ^ round_key[n];
    end
    for (int n = 0; n < 16; n++)
      result[127 - 8 * n -: 8] = state[n];
    return result;
  endfunction

  function automatic logic [31:0] chip_word(input logic [127:0] block, input int k);
    logic [31:0] word;
    for (int j = 0; j < 32; j++)
      word[j] = block[127 - 32 * k - j];
    return word;
  endfunction

  // FIPS-197, Appendix C.1 (AES-128), with the round[r].start and
  // round[r].k_sch lines
  localparam logic [127:0] C1_KEY = 128'h000102030405060708090a0b0c0d0e0f;
  localparam logic [127:0] C1_INPUT = 128'h00112233445566778899aabbccddeeff;
  localparam logic [127:0] C1_OUTPUT = 128'h69c4e0d86a7b0430d8cdb78070b4c55a;

  localparam logic [127:0] C1_START [1:10] = '{
    128'h00102030405060708090a0b0c0d0e0f0, 128'h89d810e8855ace682d1843d8cb128fe4,
    128'h4915598f55e5d7a0daca94fa1f0a63f7, 128'hfa636a2825b339c940668a3157244d17,
    128'h247240236966b3fa6ed2753288425b6c, 128'hc81677bc9b7ac93b25027992b0261996,
    128'hc62fe109f75eedc3cc79395d84f9cf5d, 128'hd1876c0f79c4300ab45594add66ff41f,
    128'hfde3bad205e5d0d73547964ef1fe37f1, 128'hbd6e7c3df2b5779e0b61216e8b10b689
  };

  localparam logic [127:0] C1_KEY_SCHEDULE [1:10] = '{
    128'hd6aa74fdd2af72fadaa678f1d6ab76fe, 128'hb692cf0b643dbdf1be9bc5006830b3fe,
    128'hb6ff744ed2c2c9bf6c590cbf0469bf41, 128'h47f7f7bc95353e03f96c32bcfd058dfd,
    128'h3caaa3e8a99f9deb50f3af57adf622aa, 128'h5e390f7df7a69296a7553dc10aa31f6b,
    128'h14f9701ae35fe28c440adf4d4ea9c026, 128'h47438735a41c65b9e016baf4aebf7ad2,
    128'h549932d1f08557681093ed9cbe2c974e, 128'h13111d7fe3944a17f307a78b4d2b30c5
  };

  // FIPS-197, Appendix B
  localparam logic [127:0] B_KEY = 128'h2b7e151628aed2a6abf7158809cf4f3c;
  localparam logic [127:0] B_INPUT = 128'h3243f6a8885a308d313198a2e0370734;
  localparam logic [127:0] B_OUTPUT = 128'h3925841d02dc09fbdc118597196a0b32;

  // SP 800-38A, Appendix F.5.1 (CTR-AES128.Encrypt)
  localparam logic [127:0] F51_KEY = 128'h2b7e151628aed2a6abf7158809cf4f3c;
  localparam logic [127:0] F51_COUNTER [4] = '{
    128'hf0f1f2f3f4f5f6f7f8f9fafbfcfdfeff, 128'hf0f1f2f3f4f5f6f7f8f9fafbfcfdff00,
    128'hf0f1f2f3f4f5f6f7f8f9fafbfcfdff01, 128'hf0f1f2f3f4f5f6f7f8f9fafbfcfdff02
  };
  localparam logic [127:0] F51_OUTPUT [4] = '{
    128'hec8cdf7398607cb0f2d21675ea9ea1e4, 128'h362b7c3c6773516318a077d7fc5073ae,
    128'h6a2cc3787889374fbeb4c81b17ba6c44, 128'he89c399ff0f198c6d40a31db156cabfe
  };
  localparam logic [127:0] F51_PLAINTEXT [4] = '{
    128'h6bc1bee22e409f96e93d7e117393172a, 128'hae2d8a571e03ac9c9eb76fac45af8e51,
    128'h30c81c46a35ce411e5fbc1191a0a52ef, 128'hf69f2445df4f9b17ad2b417be66c3710
  };
  localparam logic [127:0] F51_CIPHERTEXT [4] = '{
    128'h874d6191b620e3261bef6864990db6ce, 128'h9806f66b7970fdff8617187bb9fffdff,
    128'h5ae4df3edbd5d35e5b4f09020db03eab, 128'h1e031dda2fbe03d1792170a0f3009cee
  };

  // core alone
  logic         aes_start;
  logic [127:0] aes_key;
  logic [127:0] aes_block;
  logic         aes_done;
  logic [127:0] aes_out;
  bit           trace_c1;

  trk_aes u_aes (
    .clk       (clk),
    .rst_n     (rst_n),
    .start     (aes_start),
    .key       (aes_key ^ key_fault),
    .block_in  (aes_block),
    .done      (aes_done),
    .block_out (aes_out)
  );

  // round-by-round trace, read from inside the core, where the state is kept
  // in another basis
  always @(negedge clk)
    if (trace_c1 && u_aes.busy_q && !u_aes.step_q[0] && u_aes.step_q != 0) begin
      check(u_aes.round_key_q == C1_KEY_SCHEDULE[u_aes.step_q / 2],
            $sformatf("C.1 round %0d key %h", u_aes.step_q / 2, u_aes.round_key_q));
      if (u_aes.step_q != 20)
        check(u_aes.round_out == C1_START[u_aes.step_q / 2 + 1],
              $sformatf("C.1 round %0d start %h", u_aes.step_q / 2 + 1, u_aes.round_out));
    end

  task automatic run_aes(input logic [127:0] key, input logic [127:0] text, output logic [127:0] result,
                         output int latency);
    @(negedge clk);
    aes_key = key;
    aes_block = text;
    aes_start = 1'b1;
    @(negedge clk);
    aes_start = 1'b0;
    aes_key = '0;
    aes_block = '0;
    latency = 1;
    while (!aes_done && latency < 200) begin
      @(negedge clk);
      latency++;
    end
    result = aes_out;
  endtask

  // regenerator with its chip srams
  logic [127:0] gen_key;
  logic [95:0]  gen_nonce;
  logic         ctr_we;
  logic [31:0]  ctr_wdata;
  logic [31:0]  ctr;
  logic         cmd_start;
  logic [1:0]   cmd_part;
  logic         cmd_half;
  logic [6:0]   cmd_word;
  logic [5:0]   cmd_blocks;
  logic         gen_busy;
  logic         gen_done;
  logic         rd_req;
  logic [1:0]   rd_part;
  logic [7:0]   rd_word;
  logic         rd_done;
  logic [31:0]  rd_data;
  logic [3:0]   part_chip_req;
  logic [31:0]  part_chip_addr;
  logic [3:0]   part_chip_valid;
  logic [127:0] part_chip_data;
  logic [3:0]   bist_mode;
  logic [3:0]   bist_active;
  logic [3:0]   bist_req;
  logic [3:0]   bist_we;
  logic [31:0]  bist_addr;
  logic [127:0] bist_wdata;
  logic [127:0] bist_rdata;

  trk_chip_gen u_gen (
    .clk             (clk),
    .rst_n           (rst_n),
    .key             (gen_key ^ key_fault),
    .nonce           (gen_nonce),
    .ctr_we          (ctr_we),
    .ctr_wdata       (ctr_wdata),
    .ctr             (ctr),
    .cmd_start       (cmd_start),
    .cmd_part        (cmd_part),
    .cmd_half        (cmd_half),
    .cmd_word        (cmd_word),
    .cmd_blocks      (cmd_blocks),
    .busy            (gen_busy),
    .done            (gen_done),
    .rd_req          (rd_req),
    .rd_part         (rd_part),
    .rd_word         (rd_word),
    .rd_done         (rd_done),
    .rd_data         (rd_data),
    .part_chip_req   (part_chip_req),
    .part_chip_addr  (part_chip_addr),
    .part_chip_valid (part_chip_valid),
    .part_chip_data  (part_chip_data),
    .bist_mode       (bist_mode),
    .bist_active     (bist_active),
    .bist_req        (bist_req),
    .bist_we         (bist_we),
    .bist_addr       (bist_addr),
    .bist_wdata      (bist_wdata),
    .bist_rdata      (bist_rdata)
  );

  // Expected chip sram contents. Words of the running command may hold the
  // old or the new value until its done.
  logic [31:0] shadow [4][256];
  bit          known [4][256];
  logic [31:0] incoming [4][256];
  bit          changing [4][256];

  function automatic bit word_matches(input int part, input int word, input logic [31:0] data,
                                      output bit checked);
    bit old_ok;
    bit new_ok;
    old_ok = known[part][word] && data === shadow[part][word];
    new_ok = changing[part][word] && data === incoming[part][word];
    checked = known[part][word] || changing[part][word];
    return !checked || old_ok || new_ok;
  endfunction

  // replay reads, answered exactly four cycles after the request
  typedef struct {
    int cycle;
    int word;
  } replay_t;

  replay_t replay_queue [4][$];
  int      replay_percent;
  int      replay_answers;
  int      replay_checked;
  bit      directed_replay;

  always @(negedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (part_chip_valid[k]) begin
        if (replay_queue[k].size() == 0) begin
          check(1'b0, $sformatf("partition %0d replay answer without a request", k));
        end else begin
          replay_t request;
          bit checked;
          request = replay_queue[k].pop_front();
          replay_answers++;
          check(cycle == request.cycle + 4,
                $sformatf("partition %0d replay answer after %0d cycles", k, cycle - request.cycle));
          check(word_matches(k, request.word, part_chip_data[32 * k +: 32], checked),
                $sformatf("partition %0d replay word %h read %h", k, request.word, part_chip_data[32 * k +: 32]));
          if (checked)
            replay_checked++;
        end
      end else if (replay_queue[k].size() != 0 && replay_queue[k][0].cycle + 4 <= cycle) begin
        check(1'b0, $sformatf("partition %0d replay answer missing", k));
        void'(replay_queue[k].pop_front());
      end
    end
    if (!directed_replay) begin
      for (int k = 0; k < 4; k++) begin
        part_chip_req[k] = rst_n && $urandom_range(99) < replay_percent;
        part_chip_addr[8 * k +: 8] = 8'($urandom);
        if (part_chip_req[k])
          replay_queue[k].push_back('{cycle: cycle, word: int'(part_chip_addr[8 * k +: 8])});
      end
    end
  end

  task automatic replay_read(input int part, input int word);
    part_chip_req[part] = 1'b1;
    part_chip_addr[8 * part +: 8] = 8'(word);
    replay_queue[part].push_back('{cycle: cycle, word: word});
  endtask

  // bus read through CHIP_RADDR
  task automatic bus_read(input int part, input int word);
    bit checked;
    int wait_cycles;
    @(negedge clk);
    rd_req = 1'b1;
    rd_part = 2'(part);
    rd_word = 8'(word);
    @(negedge clk);
    rd_req = 1'b0;
    wait_cycles = 0;
    while (!rd_done && wait_cycles < 100) begin
      @(negedge clk);
      wait_cycles++;
    end
    check(rd_done === 1'b1, $sformatf("bus read of partition %0d word %h never done", part, word));
    check(word_matches(part, word, rd_data, checked),
          $sformatf("bus read of partition %0d word %h gave %h", part, word, rd_data));
  endtask

  // chip command
  int block_cycles_max;
  int done_pulses;

  always @(negedge clk)
    if (gen_done)
      done_pulses++;

  task automatic chip_command(input logic [127:0] key, input logic [95:0] nonce, input logic [31:0] counter,
                              input int part, input int half, input int word, input int blocks,
                              input bit extra_start, input int jump_block = -1, input logic [31:0] jump_value = '0);
    int cycles;
    int pulses;
    int starts;
    logic [31:0] final_counter;
    @(negedge clk);
    gen_key = key;
    gen_nonce = nonce;
    ctr_we = 1'b1;
    ctr_wdata = counter;
    @(negedge clk);
    ctr_we = 1'b0;
    check(ctr == counter, "CTR write");
    // a CTR write at the start of block jump_block wins over the advance
    for (int b = 0; b < blocks; b++) begin
      logic [127:0] block;
      logic [31:0] block_counter;
      if (jump_block >= 0 && b > jump_block)
        block_counter = jump_value + 32'(b - jump_block - 1);
      else
        block_counter = counter + 32'(b);
      final_counter = block_counter + 32'd1;
      block = reference_aes(key, {nonce, block_counter});
      for (int k = 0; k < 4; k++) begin
        int address;
        address = 128 * half + (word + 4 * b + k) % 128;
        incoming[part][address] = chip_word(block, k);
        changing[part][address] = 1'b1;
      end
    end
    pulses = done_pulses;
    cmd_start = 1'b1;
    cmd_part = 2'(part);
    cmd_half = 1'(half);
    cmd_word = 7'(word);
    cmd_blocks = 6'(blocks);
    @(negedge clk);
    cmd_start = 1'b0;
    cmd_part = 2'($urandom);
    cmd_half = 1'($urandom);
    cmd_word = 7'($urandom);
    cmd_blocks = 6'($urandom_range(32, 1));
    cycles = 1;
    starts = 0;
    while (gen_busy && cycles < 4000) begin
      check(!gen_done, "done while busy");
      cmd_start = extra_start && cycles == 30;
      if (u_gen.aes_start)
        starts++;
      ctr_we = u_gen.aes_start && starts == jump_block;
      ctr_wdata = jump_value;
      @(negedge clk);
      cycles++;
    end
    cmd_start = 1'b0;
    ctr_we = 1'b0;
    check(gen_done === 1'b1, $sformatf("no done %0d cycles after the command", cycles));
    @(negedge clk);
    check(done_pulses == pulses + 1, "one done pulse a command");
    check(ctr == final_counter, $sformatf("CTR %h after %0d blocks from %h", ctr, blocks, counter));
    if (cycles / blocks > block_cycles_max)
      block_cycles_max = cycles / blocks;
    check(cycles <= 90 * blocks, $sformatf("%0d cycles for %0d blocks", cycles, blocks));
    for (int p = 0; p < 4; p++)
      for (int a = 0; a < 256; a++)
        if (changing[p][a]) begin
          shadow[p][a] = incoming[p][a];
          known[p][a] = 1'b1;
          changing[p][a] = 1'b0;
        end
  endtask

  // replay read against the first chip write
  int collisions;

  always @(posedge clk)
    if (u_gen.writing_q && u_gen.replay_req_q[u_gen.part_q])
      collisions++;

  // replay reads and a bus read against the first chip write of a command
  bit collision_armed;

  initial begin
    bit checked;
    int wait_cycles;
    @(posedge collision_armed);
    @(negedge clk);
    while (!u_gen.aes_done)
      @(negedge clk);
    replay_read(2, 5);
    replay_read(0, 128);
    rd_req = 1'b1;
    rd_part = 2'd2;
    rd_word = 8'h10;
    @(negedge clk);
    rd_req = 1'b0;
    part_chip_req = '0;
    replay_read(2, 6);
    @(negedge clk);
    part_chip_req = '0;
    @(negedge clk);
    replay_read(2, 7);
    replay_read(1, 255);
    @(negedge clk);
    part_chip_req = '0;
    wait_cycles = 0;
    while (!rd_done && wait_cycles < 100) begin
      @(negedge clk);
      wait_cycles++;
    end
    check(rd_done === 1'b1 && word_matches(2, 16, rd_data, checked),
          $sformatf("bus read against the chip write gave %h", rd_data));
  end

  // bus reads while a command runs
  bit random_reads;
  bit bus_reading;

  initial
    forever begin
      @(negedge clk);
      if (random_reads && $urandom_range(19) == 0) begin
        bus_reading = 1'b1;
        bus_read($urandom_range(3), $urandom_range(255));
        bus_reading = 1'b0;
      end
    end

  initial begin
    logic [127:0] result;
    int latency;
    int seed;
    int commands;

    // a reset edge before the first clock, so that no flop starts unknown
    #1 rst_n = 1'b0;
    key_fault = '0;
    if ($test$plusargs("corrupt"))
      key_fault[0] = 1'b1;
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    commands = 40;
    void'($value$plusargs("commands=%d", commands));

    aes_start = 1'b0;
    aes_key = '0;
    aes_block = '0;
    gen_key = '0;
    gen_nonce = '0;
    ctr_we = 1'b0;
    ctr_wdata = '0;
    cmd_start = 1'b0;
    cmd_part = '0;
    cmd_half = 1'b0;
    cmd_word = '0;
    cmd_blocks = 6'd1;
    rd_req = 1'b0;
    rd_part = '0;
    rd_word = '0;
    bist_mode = '0;
    bist_req = '0;
    bist_we = '0;
    bist_addr = '0;
    bist_wdata = '0;
    part_chip_req = '0;
    part_chip_addr = '0;
    replay_percent = 0;
    directed_replay = 1'b0;
    repeat (10) @(negedge clk);
    rst_n = 1'b1;
    repeat (5) @(negedge clk);

    // reference against the typed vectors
    check(reference_aes(C1_KEY, C1_INPUT) == C1_OUTPUT, "reference model on C.1");
    check(reference_aes(B_KEY, B_INPUT) == B_OUTPUT, "reference model on appendix B");
    for (int b = 0; b < 4; b++)
      check(reference_aes(F51_KEY, F51_COUNTER[b]) == F51_OUTPUT[b], "reference model on F.5.1");

    // every S-box input, through the two halves of the core's S-box
    for (int x = 0; x < 256; x++)
      check(u_aes.finish_byte(u_aes.invert_byte(8'(x))) == sbox[x], $sformatf("S-box of %h", x));

    // core alone
    trace_c1 = 1'b1;
    run_aes(C1_KEY, C1_INPUT, result, latency);
    trace_c1 = 1'b0;
    check(result == C1_OUTPUT, $sformatf("C.1 output %h", result));
    $display("core latency: %0d cycles from start to done", latency);

    run_aes(B_KEY, B_INPUT, result, latency);
    check(result == B_OUTPUT, $sformatf("appendix B output %h", result));

    for (int b = 0; b < 4; b++) begin
      run_aes(F51_KEY, F51_COUNTER[b], result, latency);
      check(result == F51_OUTPUT[b], $sformatf("F.5.1 block %0d output %h", b + 1, result));
      check((result ^ F51_PLAINTEXT[b]) == F51_CIPHERTEXT[b], $sformatf("F.5.1 block %0d ciphertext", b + 1));
    end

    for (int i = 0; i < 300; i++) begin
      logic [127:0] key;
      logic [127:0] text;
      key = {$urandom, $urandom, $urandom, $urandom};
      text = {$urandom, $urandom, $urandom, $urandom};
      run_aes(key, text, result, latency);
      check(result == reference_aes(key, text), $sformatf("random block %0d", i));
    end

    // fill every chip sram half
    for (int p = 0; p < 4; p++)
      for (int h = 0; h < 2; h++)
        chip_command({$urandom, $urandom, $urandom, $urandom}, {$urandom, $urandom, $urandom}, $urandom,
                     p, h, $urandom_range(127), 32, 1'b0);
    $display("fill: %0d cycles a block at most", block_cycles_max);

    // F.5.1 through the regenerator, word 126 to cross the end of the half,
    // with replay reads and a bus read against the first chip write
    directed_replay = 1'b1;
    collision_armed = 1'b1;
    chip_command(F51_KEY, 96'hf0f1f2f3f4f5f6f7f8f9fafb, 32'hfcfdfeff, 2, 1, 126, 4, 1'b0);
    collision_armed = 1'b0;
    check(collisions >= 2, $sformatf("replay reads met the chip write %0d times", collisions));
    for (int b = 0; b < 4; b++)
      for (int k = 0; k < 4; k++) begin
        int address;
        address = 128 + (126 + 4 * b + k) % 128;
        check(shadow[2][address] == chip_word(F51_OUTPUT[b], k), "F.5.1 expected word");
        bus_read(2, address);
      end
    repeat (10) @(negedge clk);
    directed_replay = 1'b0;

    // CTR written in the cycle a block starts
    chip_command({$urandom, $urandom, $urandom, $urandom}, {$urandom, $urandom, $urandom}, 32'h0000_0100,
                 3, 0, 10, 4, 1'b0, 2, 32'h1234_5678);
    check(ctr == 32'h1234_5679, $sformatf("CTR %h after a write during the command", ctr));

    // random commands with replay traffic and bus reads
    replay_percent = 30;
    for (int i = 0; i < commands; i++) begin
      logic [31:0] counter;
      int part;
      counter = $urandom_range(3) == 0 ? 32'hffff_fff0 + 32'($urandom_range(15)) : $urandom;
      part = $urandom_range(3);
      random_reads = 1'b1;
      chip_command({$urandom, $urandom, $urandom, $urandom}, {$urandom, $urandom, $urandom}, counter,
                   part, $urandom_range(1), $urandom_range(127), $urandom_range(32, 1), i % 5 == 0);
      random_reads = 1'b0;
      wait (!bus_reading);
      replay_percent = $urandom_range(60);
    end
    replay_percent = 0;
    repeat (10) @(negedge clk);

    // test port of each chip sram, one word written and read back
    for (int k = 0; k < 4; k++) begin
      logic [31:0] pattern;
      int address;
      int wait_cycles;
      pattern = $urandom;
      address = $urandom_range(255);
      bist_mode[k] = 1'b1;
      wait_cycles = 0;
      while (!bist_active[k] && wait_cycles < 20) begin
        @(negedge clk);
        wait_cycles++;
      end
      check(bist_active === 4'(1 << k), $sformatf("partition %0d test port active %b", k, bist_active));
      bist_req[k] = 1'b1;
      bist_we[k] = 1'b1;
      bist_addr = 32'($urandom);
      bist_addr[8 * k +: 8] = 8'(address);
      bist_wdata = {$urandom, $urandom, $urandom, $urandom};
      bist_wdata[32 * k +: 32] = pattern;
      @(negedge clk);
      bist_we[k] = 1'b0;
      @(negedge clk);
      bist_req[k] = 1'b0;
      @(negedge clk);
      check(bist_rdata[32 * k +: 32] == pattern,
            $sformatf("partition %0d test port read %h", k, bist_rdata[32 * k +: 32]));
      shadow[k][address] = pattern;
      known[k][address] = 1'b1;
      bist_mode[k] = 1'b0;
      wait_cycles = 0;
      while (bist_active[k] && wait_cycles < 20) begin
        @(negedge clk);
        wait_cycles++;
      end
      repeat (4) @(negedge clk);
    end

    // full read back, also finds stray writes
    for (int p = 0; p < 4; p++)
      for (int a = 0; a < 256; a++)
        bus_read(p, a);

    $display("replay answers: %0d, %0d with a known word", replay_answers, replay_checked);
    $display("chip commands: %0d cycles a block at most", block_cycles_max);
    $display("trk_aes_tb: %0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "trk_aes_tb failed");
    $finish;
  end

  initial begin
    #5ms;
    $fatal(1, "trk_aes_tb watchdog");
  end

endmodule

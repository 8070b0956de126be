`timescale 1ns/1ps

module tracking_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic aclk_phase;
  logic smp_valid = 1'b0;
  logic [3:0] smp_l1_i = '0;
  logic [3:0] smp_l1_q = '0;
  logic [3:0] smp_l5_i = '0;
  logic [3:0] smp_l5_q = '0;
  logic dump_valid;
  logic dump_ready = 1'b0;
  logic [63:0] dump_data;
  logic dump_last;
  logic s_axi_awvalid = 1'b0;
  logic s_axi_awready;
  logic [15:0] s_axi_awaddr = '0;
  logic s_axi_wvalid = 1'b0;
  logic s_axi_wready;
  logic [31:0] s_axi_wdata = '0;
  logic s_axi_bvalid;
  logic s_axi_bready = 1'b0;
  logic [1:0] s_axi_bresp;
  logic s_axi_arvalid = 1'b0;
  logic s_axi_arready;
  logic [15:0] s_axi_araddr = '0;
  logic s_axi_rvalid;
  logic s_axi_rready = 1'b0;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic irq;
  logic tap_tck = 1'b0;
  logic tap_tdo;
  logic tap_trst_n = 1'b0;
  logic [15:0] scan_out;

  trk_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .aclk_phase(aclk_phase),
    .smp_valid(smp_valid),
    .smp_l1_i(smp_l1_i),
    .smp_l1_q(smp_l1_q),
    .smp_l5_i(smp_l5_i),
    .smp_l5_q(smp_l5_q),
    .dump_valid(dump_valid),
    .dump_ready(dump_ready),
    .dump_data(dump_data),
    .dump_last(dump_last),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_awprot(3'b000),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(4'hF),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_arprot(3'b000),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .irq(irq),
    .tap_tck(tap_tck),
    .tap_tms(1'b1),
    .tap_tdi(1'b0),
    .tap_tdo(tap_tdo),
    .tap_trst_n(tap_trst_n),
    .scan_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(16'h0000),
    .scan_out(scan_out)
  );

  localparam int E1_CHIPS = 4092;
  localparam int E1_EPOCH_CHIPS = 1023;
  localparam int L5_CHIPS = 10230;
  localparam int L5_XA_RELOAD = 8190;
  localparam longint unsigned CYCLE_LIMIT = 600000;

  // top registers
  localparam logic [15:0] A_CAPS = 16'h0004;
  localparam logic [15:0] A_STATUS = 16'h0008;
  localparam logic [15:0] A_IRQ_STATUS = 16'h000C;
  localparam logic [15:0] A_IRQ_ENABLE = 16'h0010;
  localparam logic [15:0] A_SMP_COUNT = 16'h0014;
  localparam logic [15:0] A_SNAP_CMD = 16'h0020;
  localparam logic [15:0] A_SNAP_THRESH = 16'h0024;
  localparam logic [15:0] A_SNAP_TIME0 = 16'h0028;
  localparam logic [15:0] A_SNAP_TIME1 = 16'h002C;
  localparam logic [15:0] A_RPL_CMD = 16'h0040;
  localparam logic [15:0] A_RPL_INTERVAL = 16'h0044;
  localparam logic [15:0] A_KEY0 = 16'h0060;
  localparam logic [15:0] A_NONCE0 = 16'h0070;
  localparam logic [15:0] A_CTR = 16'h007C;
  localparam logic [15:0] A_CHIP_CMD = 16'h0080;

  // partition registers
  localparam logic [15:0] R_CFG = 16'h00;
  localparam logic [15:0] R_CARR_RATE = 16'h04;
  localparam logic [15:0] R_CODE_RATE = 16'h08;
  localparam logic [15:0] R_CARR_PHASE = 16'h0C;
  localparam logic [15:0] R_CODE_PHASE = 16'h10;
  localparam logic [15:0] R_CHIP = 16'h14;
  localparam logic [15:0] R_LFSR = 16'h18;
  localparam logic [15:0] R_STATUS = 16'h1C;
  localparam logic [15:0] R_DROPS = 16'h804;
  localparam logic [15:0] R_CODE_ADDR = 16'h810;
  localparam logic [15:0] R_CODE_WLO = 16'h814;
  localparam logic [15:0] R_CODE_WHI = 16'h818;
  localparam logic [15:0] R_RPL_CARR = 16'h840;
  localparam logic [15:0] R_RPL_CODE = 16'h844;
  localparam logic [15:0] R_RPL_CRATE = 16'h848;
  localparam logic [15:0] R_RPL_KRATE = 16'h84C;
  localparam logic [15:0] R_RPL_CHIP = 16'h850;
  localparam logic [15:0] R_RPL_CTRL = 16'h854;

  int errors = 0;
  longint unsigned cycle = 0;

  function automatic void fail(string text);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, text);
  endfunction

  initial forever #4.0 clk = ~clk;

  // tck free of clk, with an offset that no clk edge shares
  initial begin
    #7.3;
    forever #25.0 tap_tck = ~tap_tck;
  end

  always @(posedge clk)
    cycle++;

  initial begin
    #(8.0 * CYCLE_LIMIT);
    $display("TRACKING FAIL: cycle limit %0d reached", CYCLE_LIMIT);
    $finish;
  end

  // pseudo-random numbers in separate streams, so that the sample stream and the stalls of the
  // dump stream do not depend on the register traffic
  int unsigned test_state = 32'h1357_9BDF;
  int unsigned sample_state = 32'h2468_ACE1;
  int unsigned frame_state = 32'h0F1E_2D3C;
  int unsigned ready_state = 32'h7A5B_3C1D;

  function automatic int unsigned xorshift(int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic int unsigned random32();
    test_state = xorshift(test_state);
    return test_state;
  endfunction

  function automatic logic [15:0] random_sample();
    sample_state = xorshift(sample_state);
    return 16'(sample_state);
  endfunction

  function automatic int frame_range(int lo, int hi);
    frame_state = xorshift(frame_state);
    return lo + int'(frame_state % (hi - lo + 1));
  endfunction

  function automatic bit random_ready();
    ready_state = xorshift(ready_state);
    return ready_state % 8 != 0;
  endfunction

  // misframed sample stream
  typedef enum int {
    EARLY1, EARLY2, EARLY3, DOUBLE, BURST, MISSING, LATE, PERIOD, KINDS
  } fault_t;

  localparam string FAULT_NAMES[KINDS] = '{"early by one", "early by two", "early by three",
                                           "double sample", "burst", "missing", "late",
                                           "wrong period"};

  int faults[KINDS];
  int plan_gap[$];
  bit plan_repeat[$];
  int wait_left = 0;
  logic [15:0] last_sample = '0;
  longint unsigned samples = 0;
  bit misframing = 1'b0;
  bit crowded = 1'b0;
  int window_faults = 0;

  function automatic void plan(int gap, bit repeated = 1'b0);
    plan_gap.push_back(gap);
    plan_repeat.push_back(repeated);
  endfunction

  // A regular stretch, then one fault of the stream. An early or late sample and a stretch of
  // the wrong period move the stream to another phase, while a double sample, a burst and
  // missing samples leave it on its four-cycle grid, as in the examples of the specification.
  function automatic void plan_stretch();
    fault_t kind;
    int count;
    int gap;
    repeat (frame_range(6, 60))
      plan(4);
    if (!misframing)
      return;
    kind = fault_t'(frame_range(0, KINDS - 1));
    faults[kind]++;
    window_faults++;
    case (kind)
      EARLY1: plan(1);
      EARLY2: plan(2);
      EARLY3: plan(3);
      DOUBLE: begin
        plan(1);
        plan(3, 1'b1);
      end
      BURST: begin
        count = frame_range(2, 6);
        repeat (count) plan(1);
        plan(4 - count % 4);
      end
      MISSING: plan(4 * frame_range(2, 5));
      LATE: plan(4 + frame_range(1, 3));
      PERIOD: begin
        count = frame_range(16, 96);
        gap = frame_range(0, 3);
        gap = gap < 2 ? gap + 2 : gap + 3;
        repeat (count) plan(gap);
      end
      default: ;
    endcase
  endfunction

  // The gap of a sample is the number of cycles to the next one. While the stream is crowded,
  // a sample comes in every cycle.
  always @(negedge clk) begin
    logic [15:0] value;
    bit repeated;
    int gap;
    if (wait_left == 0) begin
      if (plan_gap.size() == 0)
        plan_stretch();
      repeated = plan_repeat.pop_front();
      gap = plan_gap.pop_front();
      wait_left = crowded ? 0 : gap - 1;
      value = repeated ? last_sample : random_sample();
      last_sample = value;
      {smp_l1_i, smp_l1_q, smp_l5_i, smp_l5_q} = value;
      smp_valid = 1'b1;
      if (rst_n)
        samples++;
    end else begin
      {smp_l1_i, smp_l1_q, smp_l5_i, smp_l5_q} = random_sample();
      smp_valid = 1'b0;
      wait_left--;
    end
  end

  // dump stream, with short random stalls and a longer one every 16,384 cycles
  int tracking_records = 0;
  int snapshot_records = 0;
  int replay_records = 0;
  bit second_beat = 1'b0;
  logic [63:0] first_beat;

  always @(negedge clk) begin
    bit ready;
    ready = random_ready() && rst_n && cycle % 16384 >= 400;
    dump_ready = ready;
    if (ready && dump_valid === 1'b1) begin
      if (dump_last !== second_beat)
        fail($sformatf("beat %016h with dump_last %b", dump_data, dump_last));
      if (!second_beat) begin
        first_beat = dump_data;
        second_beat = 1'b1;
      end else begin
        second_beat = 1'b0;
        $display("record %0d %016h %016h", cycle, first_beat, dump_data);
        case (first_beat[63:62])
          2'd1: tracking_records++;
          2'd2: snapshot_records++;
          2'd3: replay_records++;
          default: fail($sformatf("record of kind 0: %016h %016h", first_beat, dump_data));
        endcase
      end
    end
  end

  // irq, with IRQ_ENABLE at 0x3F
  logic irq_last = 1'b0;

  always @(negedge clk)
    if (irq !== irq_last) begin
      $display("irq %0d %b", cycle, irq);
      irq_last = irq;
    end

  // AXI master, one transfer at a time, decided at the negedge before each aclk edge
  localparam int AXI_TIMEOUT = 4000;

  task automatic pre_edge();
    @(negedge clk);
    while (aclk_phase !== 1'b1)
      @(negedge clk);
  endtask

  task automatic reg_write(input logic [15:0] addr, input logic [31:0] data);
    int edges;
    pre_edge();
    s_axi_awaddr = addr;
    s_axi_wdata = data;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    s_axi_bready = 1'b1;
    edges = 0;
    while (s_axi_awready !== 1'b1) begin
      pre_edge();
      if (++edges > AXI_TIMEOUT) begin
        fail($sformatf("write %04h not taken", addr));
        return;
      end
    end
    @(negedge clk);
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    pre_edge();
    while (s_axi_bvalid !== 1'b1) begin
      pre_edge();
      if (++edges > AXI_TIMEOUT) begin
        fail($sformatf("write %04h: no response", addr));
        return;
      end
    end
    if (s_axi_bresp !== 2'b00)
      fail($sformatf("write %04h = %08h: response %0d", addr, data, s_axi_bresp));
    @(negedge clk);
    s_axi_bready = 1'b0;
  endtask

  task automatic reg_read(input logic [15:0] addr, output logic [31:0] data);
    int edges;
    data = 'x;
    pre_edge();
    s_axi_araddr = addr;
    s_axi_arvalid = 1'b1;
    s_axi_rready = 1'b1;
    edges = 0;
    while (s_axi_arready !== 1'b1) begin
      pre_edge();
      if (++edges > AXI_TIMEOUT) begin
        fail($sformatf("read %04h not taken", addr));
        return;
      end
    end
    @(negedge clk);
    s_axi_arvalid = 1'b0;
    pre_edge();
    while (s_axi_rvalid !== 1'b1) begin
      pre_edge();
      if (++edges > AXI_TIMEOUT) begin
        fail($sformatf("read %04h: no data", addr));
        return;
      end
    end
    data = s_axi_rdata;
    if (s_axi_rresp !== 2'b00)
      fail($sformatf("read %04h: response %0d", addr, s_axi_rresp));
    @(negedge clk);
    s_axi_rready = 1'b0;
  endtask

  // a read whose value goes into the compared lines
  task automatic reg_show(input logic [15:0] addr, input string name);
    logic [31:0] value;
    reg_read(addr, value);
    $display("register %0d %s %08h", cycle, name, value);
  endtask

  // Only bits 5:0 of IRQ_STATUS are kept and cleared, because revision B sets bit 6 on every
  // framing error.
  task automatic irq_show(input string when);
    logic [31:0] value;
    reg_read(A_IRQ_STATUS, value);
    $display("register %0d IRQ_STATUS.%s %02h", cycle, when, value[5:0]);
    if (value[5:0] != 0)
      reg_write(A_IRQ_STATUS, {26'b0, value[5:0]});
  endtask

  task automatic wait_cycles(int n);
    repeat (n) @(negedge clk);
  endtask

  // STATUS polled until the masked bits read as given
  task automatic wait_status(input logic [31:0] mask, input logic [31:0] value,
                             input int timeout, input string what);
    logic [31:0] status;
    longint unsigned start;
    start = cycle;
    forever begin
      reg_read(A_STATUS, status);
      if ((status & mask) == value)
        return;
      if (cycle - start > timeout) begin
        fail($sformatf("%s: STATUS %08h after %0d cycles", what, status, timeout));
        return;
      end
      wait_cycles(64);
    end
  endtask

  function automatic logic [15:0] chan_addr(int p, int c, logic [15:0] offset);
    return 16'(16'h1000 * (p + 1) + 32 * c) + offset;
  endfunction

  function automatic logic [15:0] part_addr(int p, logic [15:0] offset);
    return 16'(16'h1000 * (p + 1)) + offset;
  endfunction

  // channels, their bands and E1 codes
  int channels = 0;
  bit band[4][];
  logic [63:0] code[4][1024];

  function automatic bit e1_chip(int p, int c, int n);
    n = ((n % E1_CHIPS) + E1_CHIPS) % E1_CHIPS;
    return code[p][64 * c + n / 64][n % 64];
  endfunction

  // chip index and code phase that put an epoch at chip `epoch` after `lead` samples
  task automatic near_epoch(input logic [27:0] rate, input int lead, input int epoch,
                            input int period, output int chip, output logic [27:0] phase);
    longint total;
    longint whole;
    longint rest;
    total = longint'(lead) * longint'(rate);
    whole = (total - 1) >>> 28;
    rest = total - (whole <<< 28);
    chip = int'(((longint'(epoch) - 1 - whole) % period + period) % period);
    phase = 28'((64'd1 <<< 28) - rest);
  endtask

  // xa, xb and c[n-1] at chip n of the L5 period
  task automatic l5_state(input logic [12:0] xb_init, input int n, output logic [12:0] xa,
                          output logic [12:0] xb, output logic chip_prev);
    int count;
    count = 0;
    xa = '1;
    xb = xb_init;
    chip_prev = 1'b0;
    repeat (n == 0 ? L5_CHIPS : n) begin
      chip_prev = xa[12] ^ xb[12];
      count = count == L5_CHIPS - 1 ? 0 : count + 1;
      if (count == 0) begin
        xa = '1;
        xb = xb_init;
      end else begin
        xa = count == L5_XA_RELOAD ? 13'h1FFF : {xa[11:0], xa[8] ^ xa[9] ^ xa[11] ^ xa[12]};
        xb = {xb[11:0], xb[0] ^ xb[2] ^ xb[3] ^ xb[5] ^ xb[6] ^ xb[7] ^ xb[11] ^ xb[12]};
      end
    end
  endtask

  task automatic code_load(input int p, input int c);
    reg_write(part_addr(p, R_CODE_ADDR), 32'(64 * c));
    for (int w = 64 * c; w < 64 * c + 64; w++) begin
      code[p][w] = {random32(), random32()};
      if (w == 64 * c + 63)
        code[p][w][63:60] = '0;
      reg_write(part_addr(p, R_CODE_WLO), code[p][w][31:0]);
      reg_write(part_addr(p, R_CODE_WHI), code[p][w][63:32]);
    end
  endtask

  // a channel whose first epoch comes `lead` samples after its set-up
  task automatic chan_start(input int p, input int c, input int lead);
    logic [27:0] rate;
    logic [27:0] phase;
    logic [31:0] cfg;
    logic [31:0] chip_value;
    logic [12:0] xb_init;
    logic [12:0] xa;
    logic [12:0] xb;
    logic chip_prev;
    int chip;
    xb_init = 13'(random32());
    if (band[p][c]) begin
      rate = 28'(32'h07F0_0000 + random32() % 32'h000F_0000);
      near_epoch(rate, lead, L5_CHIPS, L5_CHIPS, chip, phase);
      l5_state(xb_init, chip, xa, xb, chip_prev);
      chip_value = {15'b0, chip_prev, 2'b0, 14'(chip)};
    end else begin
      rate = 28'(32'h01F0_0000 + random32() % 32'h000F_0000);
      near_epoch(rate, lead, E1_EPOCH_CHIPS * (1 + int'(random32() % 4)), E1_CHIPS, chip, phase);
      chip_value = {12'b0, e1_chip(p, c, chip + 2), e1_chip(p, c, chip + 1), e1_chip(p, c, chip),
                    e1_chip(p, c, chip - 1), 4'b0, 12'(chip)};
    end
    cfg = {3'b0, xb_init, 14'b0, band[p][c], 1'b0};
    reg_write(chan_addr(p, c, R_CFG), cfg);
    reg_write(chan_addr(p, c, R_CARR_RATE), {4'b0, 28'(random32())});
    reg_write(chan_addr(p, c, R_CODE_RATE), {4'b0, rate});
    reg_write(chan_addr(p, c, R_CARR_PHASE), {4'b0, 28'(random32())});
    reg_write(chan_addr(p, c, R_CODE_PHASE), {4'b0, phase});
    reg_write(chan_addr(p, c, R_CHIP), chip_value);
    if (band[p][c])
      reg_write(chan_addr(p, c, R_LFSR), {3'b0, xb, 3'b0, xa});
    reg_write(chan_addr(p, c, R_CFG), cfg | 32'd1);
  endtask

  // replay start state of one partition, with a code rate and first chip that keep the pass
  // inside its chip half
  task automatic replay_stage(input int p, input bit pass_band);
    logic [27:0] rate;
    int first;
    rate = pass_band ? 28'(32'h0500_0000 + random32() % 32'h0040_0000)
                     : 28'(32'h0100_0000 + random32() % 32'h00F0_0000);
    first = 1 + int'(random32() % (pass_band ? 1200 : 2900));
    reg_write(part_addr(p, R_RPL_CARR), {4'b0, 28'(random32())});
    reg_write(part_addr(p, R_RPL_CODE), {4'b0, 28'(random32())});
    reg_write(part_addr(p, R_RPL_CRATE), {4'b0, 28'(random32())});
    reg_write(part_addr(p, R_RPL_KRATE), {4'b0, rate});
    reg_write(part_addr(p, R_RPL_CHIP), {11'b0, 5'(random32()), 4'b0, 12'(first)});
    reg_write(part_addr(p, R_RPL_CTRL), 32'd1);
  endtask

  // every partition has taken its start state
  task automatic wait_start_taken(input string what);
    logic [31:0] value;
    longint unsigned start;
    start = cycle;
    for (int p = 0; p < 4; p++) begin
      forever begin
        reg_read(part_addr(p, R_RPL_CTRL), value);
        if (!value[0])
          break;
        if (cycle - start > 20000) begin
          fail($sformatf("%s: RPL_CTRL of partition %0d reads %08h", what, p, value));
          return;
        end
        wait_cycles(64);
      end
    end
  endtask

  function automatic logic [31:0] pass_command(int buffer, bit pass_band);
    return 32'd1 | 32'(buffer) << 1 | 32'(pass_band) << 2;
  endfunction

  // faults of the stream counted over a stretch of the run
  task automatic window_expect(input string what);
    irq_show(what);
    $display("note: %0d faults of the stream in %s", window_faults, what);
    if (window_faults == 0)
      fail($sformatf("no fault of the stream in %s", what));
    window_faults = 0;
  endtask

  initial begin
    logic [31:0] value;
    int lead;

    // resets
    wait_cycles(16);
    rst_n = 1'b1;
    tap_trst_n = 1'b1;
    wait_cycles(8);
    misframing = 1'b1;
    reg_write(A_IRQ_ENABLE, 32'h3F);
    reg_read(A_CAPS, value);
    $display("register %0d CAPS %08h", cycle, value);
    channels = int'(value[15:8]) / 4;
    if (channels < 8 || channels > 20) begin
      $display("TRACKING FAIL: CAPS reads %08h", value);
      $finish;
    end

    // E1 on one channel in three, so that every slot of every lane has both bands somewhere
    for (int p = 0; p < 4; p++) begin
      band[p] = new[channels];
      for (int c = 0; c < channels; c++)
        band[p][c] = c >= 16 || (c + p) % 3 != 0;
    end

    // key and chips of half 0 of every partition, made while the codes are written
    for (int k = 0; k < 4; k++)
      reg_write(A_KEY0 + 16'(4 * k), random32());
    for (int k = 0; k < 3; k++)
      reg_write(A_NONCE0 + 16'(4 * k), random32());
    reg_write(A_CTR, random32());
    for (int p = 0; p < 4; p++) begin
      reg_write(A_CHIP_CMD, 32'd1 | 32'(p) << 1 | 32'd32 << 12);
      for (int c = 0; c < channels; c++)
        if (!band[p][c])
          code_load(p, c);
      wait_status(32'h80, 32'h0, 12000, "chip command");
    end
    window_expect("setup");

    // channels start with their first epochs spread over about 2,000 samples
    for (int p = 0; p < 4; p++)
      for (int c = 0; c < channels; c++) begin
        lead = 200 + int'(random32() % 2000);
        chan_start(p, c, lead);
      end
    wait_cycles(20000);
    window_expect("first_epochs");

    // capture of buffer 0, which STATUS shows only from its first sample
    reg_write(A_SNAP_CMD, 32'd1);
    wait_cycles(64);
    wait_status(32'h11, 32'h0, 60000, "capture of buffer 0");
    reg_show(A_SNAP_TIME0, "SNAP_TIME0");
    window_expect("capture_0");

    // passes of both bands of buffer 0 back to back, while buffer 1 is captured
    for (int p = 0; p < 4; p++)
      replay_stage(p, 1'b0);
    reg_write(A_RPL_CMD, pass_command(0, 1'b0));
    wait_start_taken("first pass");
    for (int p = 0; p < 4; p++)
      replay_stage(p, 1'b1);
    reg_write(A_RPL_CMD, pass_command(0, 1'b1));
    reg_write(A_SNAP_THRESH, 32'd3);

    // the first sample of buffer 1 is followed by another in the next cycle
    crowded = 1'b1;
    reg_write(A_SNAP_CMD, 32'd1);
    crowded = 1'b0;
    wait_status(32'h260, 32'h0, 40000, "passes of buffer 0");
    reg_show(A_RPL_INTERVAL, "RPL_INTERVAL");
    window_expect("passes_0");
    wait_status(32'h11, 32'h0, 60000, "capture of buffer 1");
    reg_show(A_SNAP_TIME1, "SNAP_TIME1");
    window_expect("capture_1");

    // pass of buffer 1
    for (int p = 0; p < 4; p++)
      replay_stage(p, 1'b1);
    reg_write(A_RPL_CMD, pass_command(1, 1'b1));
    wait_status(32'h260, 32'h0, 30000, "pass of buffer 1");
    window_expect("pass_1");

    // tracking on to further epochs
    wait_cycles(90000);
    window_expect("last_epochs");

    // every channel stopped, then its state and status
    for (int p = 0; p < 4; p++)
      for (int c = 0; c < channels; c++)
        reg_write(chan_addr(p, c, R_CFG), 32'(band[p][c]) << 1);
    reg_show(A_SMP_COUNT, "SMP_COUNT");
    reg_show(A_STATUS, "STATUS");
    for (int p = 0; p < 4; p++) begin
      reg_show(part_addr(p, R_DROPS), $sformatf("DROPS.%0d", p));
      for (int c = 0; c < channels; c++) begin
        reg_show(chan_addr(p, c, R_CARR_PHASE), $sformatf("CARR_PHASE.%0d.%0d", p, c));
        reg_show(chan_addr(p, c, R_CODE_PHASE), $sformatf("CODE_PHASE.%0d.%0d", p, c));
        reg_show(chan_addr(p, c, R_CHIP), $sformatf("CHIP.%0d.%0d", p, c));
        if (band[p][c])
          reg_show(chan_addr(p, c, R_LFSR), $sformatf("LFSR.%0d.%0d", p, c));
        reg_show(chan_addr(p, c, R_STATUS), $sformatf("STATUS.%0d.%0d", p, c));
      end
    end
    wait_cycles(2000);

    // the run's own counts
    if (dump_valid !== 1'b0 || second_beat)
      fail("dump stream still busy at the end");
    // A lane that takes a new sample before a channel's slot has come round skips that channel
    // for the sample, so at the crowded first sample of buffer 1 only slot 0 makes a snapshot
    // record.
    if (snapshot_records < 4 * channels || snapshot_records > 8 * channels)
      fail($sformatf("%0d snapshot records, expected %0d to %0d", snapshot_records, 4 * channels,
                     8 * channels));
    if (replay_records != 12)
      fail($sformatf("%0d replay results, expected 12", replay_records));
    for (int k = 0; k < KINDS; k++) begin
      $display("note: %0d faults: %s", faults[k], FAULT_NAMES[k]);
      if (faults[k] == 0)
        fail($sformatf("no fault: %s", FAULT_NAMES[k]));
    end
    $display("note: %0d samples, %0d cycles", samples, cycle);
    $display("tracking_tb: %0d tracking, %0d snapshot and %0d replay records", tracking_records,
             snapshot_records, replay_records);
    if (errors == 0)
      $display("TRACKING DONE");
    else
      $display("TRACKING FAIL: %0d errors", errors);
    $finish;
  end

endmodule

`timescale 1ns/1ps

module trk_tb;
  import trk_model_pkg::*;
  import trk_tb_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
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
  logic [2:0] s_axi_awprot = '0;
  logic s_axi_wvalid = 1'b0;
  logic s_axi_wready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = '0;
  logic s_axi_bvalid;
  logic s_axi_bready = 1'b0;
  logic [1:0] s_axi_bresp;
  logic s_axi_arvalid = 1'b0;
  logic s_axi_arready;
  logic [15:0] s_axi_araddr = '0;
  logic [2:0] s_axi_arprot = '0;
  logic s_axi_rvalid;
  logic s_axi_rready = 1'b0;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic irq;
  logic tap_tck = 1'b0;
  logic tap_tms = 1'b1;
  logic tap_tdi = 1'b0;
  logic tap_tdo;
  logic tap_trst_n = 1'b1;
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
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
    .s_axi_awprot(s_axi_awprot),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_arprot(s_axi_arprot),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .irq(irq),
    .tap_tck(tap_tck),
    .tap_tms(tap_tms),
    .tap_tdi(tap_tdi),
    .tap_tdo(tap_tdo),
    .tap_trst_n(tap_trst_n),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run options
  real period_ns = 8.0;
  string test_name = "workload";
  int seed = 1;
  longint unsigned watchdog_cycles = 400000;

  initial begin
    string text;
    if ($value$plusargs("test=%s", text))
      test_name = text;
    void'($value$plusargs("seed=%d", seed));
    if ($value$plusargs("period_ns=%s", text))
      period_ns = text.atoreal();
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // tck runs free of clk, with an offset that no clk edge shares
  initial begin
    #7.3;
    forever #25.0 tap_tck = ~tap_tck;
  end

  always @(posedge clk)
    cycle++;

  realtime last_negedge = -1.0;

  // pseudo-random numbers that do not depend on the simulator
  int unsigned test_state = 32'h1234_5678;
  int unsigned sample_state = 32'h9E37_79B9;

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

  function automatic int random_below(int n);
    return int'(random32() % n);
  endfunction

  function automatic logic [15:0] random_sample();
    sample_state = xorshift(sample_state);
    return 16'(sample_state);
  endfunction

  function automatic int random_range(int lo, int hi);
    return lo + random_below(hi - lo + 1);
  endfunction

  // sample input, one cycle in four
  int smp_phase = 0;
  int count_base = 0;
  bit sample_constant_mode = 1'b0;
  logic [15:0] sample_constant = '0;

  always @(negedge clk) begin
    logic [15:0] value;
    if (smp_phase == 0) begin
      value = sample_constant_mode ? sample_constant : random_sample();
      samples.push_back(value);
      {smp_l1_i, smp_l1_q, smp_l5_i, smp_l5_q} = value;
      smp_valid = 1'b1;
    end else begin
      {smp_l1_i, smp_l1_q, smp_l5_i, smp_l5_q} = random_sample();
      smp_valid = 1'b0;
    end
    smp_phase = (smp_phase + 1) % 4;
  end

  // scoreboard state
  trk_code_memory code_mem[4];
  bit code_known[4][1024];
  trk_chip_memory chip_mem[4];
  bit chip_known[4][2][128];
  chan_tracker trackers[];
  logic [63:0] snap_record0[2][];
  logic [63:0] snap_record1[2][];
  bit snap_record_seen[2][];
  trk_record_t replay_expect[4][$];
  int replay_checked = 0;
  int saturated_high = 0;
  int saturated_low = 0;
  int tracking_records = 0;
  int snapshot_records = 0;
  int replay_records = 0;

  // tracking records of each channel, and the sums of its latest one at the upper and at the lower
  // limit, EI in bit 0 to LQ in bit 5
  int track_arrivals[];
  bit [5:0] high_sums[];
  bit [5:0] low_sums[];

  // first beats of the snapshot records as they arrive, and the count of them that stops the stream
  logic [63:0] snap_heads[$];
  int stop_after_snapshots = -1;

  logic [127:0] key_mirror;
  logic [95:0] nonce_mirror;
  logic [31:0] ctr_mirror;
  logic [2:0] threshold_mirror;
  logic [2:0] capture_threshold[2];
  bit held[2];
  int capture_lo[2];
  bit mark_pending[2];
  trk_replay_start_t staged[4];
  int e1_first_chip[];

  // channels a partition, from CAPS at the start of every run
  int lanes = 0;
  int channels = 0;

  function automatic int channel_index(int p, int c);
    return channels * p + c;
  endfunction

  function automatic chan_tracker tracker(int p, int c);
    return trackers[channel_index(p, c)];
  endfunction

  // channels 16 and up have no code memory
  function automatic void size_channels(int count);
    channels = count;
    trackers = new[4 * count];
    e1_first_chip = new[4 * count];
    track_arrivals = new[4 * count];
    high_sums = new[4 * count];
    low_sums = new[4 * count];
    for (int b = 0; b < 2; b++) begin
      snap_record0[b] = new[4 * count];
      snap_record1[b] = new[4 * count];
      snap_record_seen[b] = new[4 * count];
      for (int i = 0; i < 4 * count; i++) begin
        snap_record0[b][i] = '0;
        snap_record1[b][i] = '0;
        snap_record_seen[b][i] = 1'b0;
      end
    end
    for (int p = 0; p < 4; p++)
      for (int c = 0; c < count; c++) begin
        trackers[channel_index(p, c)] = new(p, c, c < CODE_CHANNELS ? code_mem[p] : null);
        trackers[channel_index(p, c)].reset(count_base);
      end
    foreach (e1_first_chip[i])
      e1_first_chip[i] = -1;
  endfunction

  function automatic void scoreboard_reset();
    int now;
    now = samples.size();
    collect_windows();
    foreach (trackers[i]) begin
      trackers[i].service();
      if (trackers[i].inbox.size() > 0)
        $display("note: %0d records of channel %0d.%0d dropped by a reset",
                 trackers[i].inbox.size(), i / channels, i % channels);
      trackers[i].reset(now);
    end
    foreach (replay_expect[p])
      replay_expect[p] = {};
    foreach (e1_first_chip[i])
      e1_first_chip[i] = -1;
    held = '{1'b0, 1'b0};
    mark_pending = '{1'b0, 1'b0};
    step_limit = 32'h7FFFFFFF;
    key_mirror = '0;
    nonce_mirror = '0;
    ctr_mirror = '0;
    threshold_mirror = 3'd2;
    foreach (staged[p])
      staged[p] = '0;
  endfunction

  initial begin
    foreach (code_known[p, w])
      code_known[p][w] = 1'b0;
    foreach (chip_known[p, h, w])
      chip_known[p][h][w] = 1'b0;
    for (int p = 0; p < 4; p++) begin
      code_mem[p] = new();
      chip_mem[p] = new();
    end
    scoreboard_reset();
  end

  function automatic void service_all();
    foreach (trackers[i])
      trackers[i].service();
  endfunction

  // dump stream
  int ready_mode = 1;
  int ready_percent = 50;
  bit beat_second = 1'b0;
  logic [63:0] first_beat = '0;
  bit stalled = 1'b0;
  logic [63:0] stalled_data = '0;
  logic stalled_last = 1'b0;

  function automatic void mark_found(int b, int s);
    mark_sample[b] = s;
    mark_pending[b] = 1'b0;
    if (!mark_pending[0] && !mark_pending[1])
      step_limit = 32'h7FFFFFFF;
    service_all();
  endfunction

  function automatic void dispatch(logic [63:0] beat0, logic [63:0] beat1);
    int kind;
    int p;
    int c;
    int b;
    int found;
    logic [17:0] sum;
    trk_record_t want;
    kind = int'(beat0[63:62]);
    p = int'(beat0[61:60]);
    c = int'(beat0[59:55]);
    b = int'(beat0[54]);
    case (kind)
      1: begin
        tracking_records++;
        if (beat1[63:54] != 0)
          fail($sformatf("tracking record with bits 63:54 of beat 1 set: %s",
                         record_text(beat0, beat1)));
        for (int k = 0; k < 3; k++) begin
          if (beat0[18 * k +: 18] == 18'h1FFFF || beat1[18 * k +: 18] == 18'h1FFFF)
            saturated_high++;
          if (beat0[18 * k +: 18] == 18'h20000 || beat1[18 * k +: 18] == 18'h20000)
            saturated_low++;
        end
        if (c >= channels) begin
          fail($sformatf("tracking record of channel %0d: %s", c, record_text(beat0, beat1)));
        end else begin
          track_arrivals[channel_index(p, c)]++;
          for (int k = 0; k < 6; k++) begin
            sum = k < 3 ? beat0[18 * (2 - k) +: 18] : beat1[18 * (5 - k) +: 18];
            high_sums[channel_index(p, c)][k] = sum == 18'h1FFFF;
            low_sums[channel_index(p, c)][k] = sum == 18'h20000;
          end
          tracker(p, c).receive(beat0, beat1, samples.size());
        end
      end
      2: begin
        snapshot_records++;
        snap_heads.push_back(beat0);
        if (snap_heads.size() == stop_after_snapshots)
          ready_mode = 0;
        if (beat0[53:28] != 0 || beat1[63:42] != 0)
          fail($sformatf("snapshot record with reserved bits set: %s", record_text(beat0, beat1)));
        if (c >= channels) begin
          fail($sformatf("snapshot record of channel %0d", c));
        end else begin
          snap_record0[b][channel_index(p, c)] = beat0;
          snap_record1[b][channel_index(p, c)] = beat1;
          snap_record_seen[b][channel_index(p, c)] = 1'b1;
          if (mark_pending[b]) begin
            found = tracker(p, c).locate_mark(beat0, beat1, capture_lo[b], samples.size());
            if (found >= 0)
              mark_found(b, found);
          end
          tracker(p, c).receive(beat0, beat1, samples.size());
        end
      end
      3: begin
        replay_records++;
        if (beat1[63:54] != 0)
          fail($sformatf("replay record with bits 63:54 of beat 1 set: %s",
                         record_text(beat0, beat1)));
        if (replay_expect[p].size() == 0) begin
          fail($sformatf("unexpected replay result of partition %0d: %s", p,
                         record_text(beat0, beat1)));
        end else begin
          want = replay_expect[p].pop_front();
          check(want.beat0 == beat0 && want.beat1 == beat1,
                $sformatf("replay result of partition %0d: %s, model %s", p,
                          record_text(beat0, beat1), record_text(want.beat0, want.beat1)));
          replay_checked++;
        end
      end
      default: fail($sformatf("record of kind 0: %s", record_text(beat0, beat1)));
    endcase
  endfunction

  always @(negedge clk) begin
    bit ready;
    if (rst_n && stalled
        && !(dump_valid === 1'b1 && dump_data === stalled_data && dump_last === stalled_last))
      fail("dump beat changed or withdrawn while dump_ready was low");
    ready = ready_mode == 1 || (ready_mode == 2 && random_below(100) < ready_percent);
    dump_ready = ready;
    stalled = 1'b0;
    if (!rst_n) begin
      beat_second = 1'b0;
    end else if (dump_valid === 1'b1) begin
      stalled = !ready;
      stalled_data = dump_data;
      stalled_last = dump_last;
      if (ready) begin
        if (!beat_second) begin
          if (dump_last !== 1'b0)
            fail($sformatf("first beat %016h with dump_last", dump_data));
          first_beat = dump_data;
          beat_second = 1'b1;
        end else begin
          if (dump_last !== 1'b1)
            fail($sformatf("second beat %016h without dump_last", dump_data));
          beat_second = 1'b0;
          dispatch(first_beat, dump_data);
        end
      end
    end else if (dump_valid !== 1'b0 && cycle > 4) begin
      fail("dump_valid is unknown");
    end
  end

  // ports held quiet in reset and while the reset synchronizer still holds the core
  int release_guard = 0;
  bit reset_quiet_failed = 1'b0;
  longint unsigned release_cycle = 0;

  // sampled a quarter period after the negedge, since rst_n acts without a clock
  always @(negedge clk) begin
    last_negedge = $realtime;
    if ((!rst_n || release_guard > 0) && cycle > 2) begin
      #(period_ns / 4.0);
      if (!rst_n)
        release_guard = scan_mode ? 0 : 2;
      if ((s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_arready !== 1'b0
           || s_axi_bvalid !== 1'b0 || s_axi_rvalid !== 1'b0 || dump_valid !== 1'b0
           || irq !== 1'b0) && !reset_quiet_failed) begin
        fail($sformatf("a port is active in reset (rst_n %b, %0d cycles from release): awready %b wready %b arready %b bvalid %b rvalid %b dump_valid %b irq %b",
                       rst_n, cycle - release_cycle, s_axi_awready, s_axi_wready, s_axi_arready,
                       s_axi_bvalid, s_axi_rvalid, dump_valid, irq));
        reset_quiet_failed = 1'b1;
      end
      if (rst_n)
        release_guard--;
    end
  end

  // aclk_phase is a core flip-flop, so it starts to toggle on the third clk edge after the release
  // of rst_n, behind the two-flop synchronizer, and on the first edge in scan mode
  event core_released;

  always @(core_released) begin
    bit scan;
    bit expected;
    scan = scan_mode;
    for (int edge_count = 1; edge_count <= 3; edge_count++) begin
      @(posedge clk);
      #(period_ns / 4.0);
      if (!rst_n)
        break;
      expected = scan ? edge_count % 2 : edge_count == 3;
      check(aclk_phase === expected,
            $sformatf("aclk_phase is %b after clk edge %0d from the release of rst_n (scan_mode %b)",
                      aclk_phase, edge_count, scan));
    end
  end

  // the class methods prepare every design input and signal drive_change, and this process
  // applies them shortly after; Verilator let a port written inside a class method reach the
  // design's combinational logic one clock late
  logic drive_awvalid = 1'b0;
  logic [15:0] drive_awaddr = '0;
  logic [2:0] drive_awprot = '0;
  logic drive_wvalid = 1'b0;
  logic [31:0] drive_wdata = '0;
  logic [3:0] drive_wstrb = '0;
  logic drive_bready = 1'b0;
  logic drive_arvalid = 1'b0;
  logic [15:0] drive_araddr = '0;
  logic [2:0] drive_arprot = '0;
  logic drive_rready = 1'b0;
  logic drive_rst_n = 1'b1;
  logic drive_trst_n = 1'b1;

  event drive_change;

  // power-on reset
  // rst_n falls at 2 ns, ahead of the first clk edge, as a power-on reset
  // does. From a random start state the design's own assertions would else
  // judge the state of the first edges, which no reset has cleared yet.
  initial begin
    #1;
    drive_rst_n = 1'b0;
    -> drive_change;
  end

  always @(drive_change) begin
    #(period_ns / 8.0);
    if (s_axi_awvalid !== drive_awvalid)
      s_axi_awvalid = drive_awvalid;
    if (s_axi_awaddr !== drive_awaddr)
      s_axi_awaddr = drive_awaddr;
    if (s_axi_awprot !== drive_awprot)
      s_axi_awprot = drive_awprot;
    if (s_axi_wvalid !== drive_wvalid)
      s_axi_wvalid = drive_wvalid;
    if (s_axi_wdata !== drive_wdata)
      s_axi_wdata = drive_wdata;
    if (s_axi_wstrb !== drive_wstrb)
      s_axi_wstrb = drive_wstrb;
    if (s_axi_bready !== drive_bready)
      s_axi_bready = drive_bready;
    if (s_axi_arvalid !== drive_arvalid)
      s_axi_arvalid = drive_arvalid;
    if (s_axi_araddr !== drive_araddr)
      s_axi_araddr = drive_araddr;
    if (s_axi_arprot !== drive_arprot)
      s_axi_arprot = drive_arprot;
    if (s_axi_rready !== drive_rready)
      s_axi_rready = drive_rready;
    if (rst_n !== drive_rst_n)
      rst_n = drive_rst_n;
    if (tap_trst_n !== drive_trst_n)
      tap_trst_n = drive_trst_n;
  end

  // AXI master
  localparam int AXI_TIMEOUT = 4000;
  int valid_delay_max = 0;
  int ready_delay_max = 0;
  int aw_sample = 0;
  int b_sample = 0;
  int ar_sample = 0;
  int r_sample = 0;
  longint unsigned aw_cycle = 0;
  longint unsigned b_cycle = 0;
  longint unsigned ar_cycle = 0;
  longint unsigned r_cycle = 0;
  int writes_open = 0;
  int reads_open = 0;

  function automatic int draw_delay(int max);
    return max > 0 ? random_below(max + 1) : 0;
  endfunction

  // one process runs every bus transfer, so the protocol code exists once
  bus_request bus_queue[$];
  int bus_issued = 0;
  int bus_completed = 0;
  bit bus_held = 1'b0;
  bit bus_active = 1'b0;

  initial begin
    bus_request request;
    forever begin
      wait (bus_queue.size() > 0 && !bus_held);
      bus_active = 1'b1;
      request = bus_queue.pop_front();
      if (request.write)
        steps.serve_write(request);
      else
        steps.serve_read(request);
      bus_completed++;
      bus_active = 1'b0;
    end
  end

  // responses that no transfer asked for
  always @(negedge clk) begin
    if (rst_n && drive_rst_n && aclk_phase === 1'b1 && cycle > 8) begin
      if (s_axi_bvalid === 1'b1 && writes_open == 0)
        fail("bvalid with no write open");
      if (s_axi_rvalid === 1'b1 && reads_open == 0)
        fail("rvalid with no read open");
    end
  end

  // interrupts
  logic [5:0] irq_seen = '0;

  // register set-up of one channel, written as software would
  function automatic logic [31:0] l5_chip_value(logic [12:0] xb_init, int n,
                                                output logic [31:0] lfsr);
    logic [12:0] xa;
    logic [12:0] xb;
    logic c_prev;
    l5_state(xb_init, n, xa, xb, c_prev);
    lfsr = {3'b0, xb, 3'b0, xa};
    return {15'b0, c_prev, 2'b0, 14'(n)};
  endfunction

  // start chip and code phase that put an epoch exactly `lead` samples after the start
  function automatic void near_epoch_start(input bit band, input logic [27:0] rate,
                                           input int lead, input int epoch, output int chip,
                                           output logic [27:0] phase);
    longint total;
    longint whole;
    longint rest;
    int period;
    total = longint'(lead) * longint'(rate);
    whole = (total - 1) / (64'd1 << 28);
    rest = total - whole * (64'd1 << 28);
    period = band ? L5_CHIPS : E1_CHIPS;
    chip = int'(((longint'(epoch) - 1 - whole) % period + period) % period);
    phase = 28'((64'd1 << 28) - rest);
  endfunction

  function automatic int random_epoch(bit band);
    return band ? L5_CHIPS : E1_EPOCH_CHIPS * random_range(1, 4);
  endfunction

  // chips that a channel at this rate passes between now and a later sample
  function automatic int chips_until(logic [27:0] rate, int last_sample);
    return int'((longint'(last_sample - samples.size()) * longint'(rate)) >>> 28) + 16;
  endfunction

  function automatic logic [27:0] e1_fast_rate();
    return 28'(32'h01F0_0000 + random_below(32'h000F_0000));
  endfunction

  function automatic logic [27:0] l5_fast_rate();
    return 28'(32'h07F0_0000 + random_below(32'h000F_0000));
  endfunction

  // every enabled channel has had its first record matched
  function automatic bit all_settled();
    foreach (trackers[i])
      if (!trackers[i].lost && (!trackers[i].settled()
          || (trackers[i].model().enable && trackers[i].tracking_checked == 0)))
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic logic [31:0] chip_command_word(int p, int half, int first, int blocks);
    return 32'd1 | 32'(p) << 1 | 32'(half) << 3 | 32'(first) << 4 | 32'(blocks) << 12;
  endfunction

  function automatic trk_snapshot_model snapshot_of(int b);
    trk_snapshot_model s;
    logic [15:0] v;
    s = new();
    for (int k = 0; k < SNAP_SAMPLES; k++) begin
      v = samples[mark_sample[b] + k];
      s.capture(k, v[15:12], v[11:8], v[7:4], v[3:0], capture_threshold[b]);
    end
    return s;
  endfunction

  // start state of a partition's pass from the snapshot record of one of its channels
  function automatic trk_replay_start_t start_from_record(int b, int p, int c, bit band);
    trk_replay_start_t s;
    int count;
    if (!snap_record_seen[b][channel_index(p, c)])
      fail($sformatf("no snapshot record of channel %0d.%0d for buffer %0d", p, c, b));
    count = int'(snap_record1[b][channel_index(p, c)][41:28]);
    s.carrier_phase = snap_record0[b][channel_index(p, c)][27:0];
    s.code_phase = snap_record1[b][channel_index(p, c)][27:0];
    s.carrier_rate = tracker(p, c).model().carrier_rate;
    s.code_rate = band ? 28'(32'h0500_0000 + random_below(32'h0040_0000))
                       : 28'(32'h0100_0000 + random_below(32'h00F0_0000));
    s.p0 = 12'(1 + count % (band ? 1200 : 2900));
    s.tag = 5'(random32());
    return s;
  endfunction

  function automatic trk_replay_start_t random_start(bit band);
    trk_replay_start_t s;
    s.carrier_phase = 28'(random32());
    s.code_phase = 28'(random32());
    s.carrier_rate = 28'(random32());
    s.code_rate = band ? 28'(32'h0500_0000 + random_below(32'h0040_0000))
                       : 28'(32'h0100_0000 + random_below(32'h00F0_0000));
    s.p0 = 12'(random_range(1, band ? 1200 : 2900));
    s.tag = 5'(random32());
    return s;
  endfunction

  function automatic void replay_predict(int b, int band, int half);
    trk_snapshot_model snap;
    trk_sums_t sums;
    snap = snapshot_of(b);
    for (int p = 0; p < 4; p++) begin
      for (int w = 0; w < 128; w++)
        if (!chip_known[p][half][w]) begin
          fail($sformatf("bench: pass reads chip half %0d of partition %0d before it is written",
                         half, p));
          break;
        end
      sums = replay_pass(staged[p], logic'(band), snap.word[band], chip_mem[p].word[half]);
      replay_expect[p].push_back(replay_record(p, staged[p].tag, logic'(band), sums));
    end
  endfunction

  function automatic logic [31:0] replay_command_word(int b, int band, int half);
    return 32'd1 | 32'(b) << 1 | 32'(band) << 2 | 32'(half) << 3;
  endfunction

  // TAP master
  typedef enum int {
    TLR, RTI, SEL_DR, CAP_DR, SHIFT_DR, EXIT1_DR, PAUSE_DR, EXIT2_DR, UPD_DR,
    SEL_IR, CAP_IR, SHIFT_IR, EXIT1_IR, PAUSE_IR, EXIT2_IR, UPD_IR
  } tap_state_t;

  tap_state_t tap_state = TLR;

  // tms and tdi change on the falling edge of tck in a module process, for the reason given
  // at drive_change
  bit tms_next = 1'b1;
  bit tdi_next = 1'b0;

  // in scan mode the TAP runs on clk
  bit tap_on_clk = 1'b0;

  always @(negedge tap_tck) begin
    if (!tap_on_clk) begin
      tap_tms = tms_next;
      tap_tdi = tdi_next;
    end
  end

  always @(negedge clk) begin
    if (tap_on_clk) begin
      tap_tms = tms_next;
      tap_tdi = tdi_next;
    end
  end
  bit tdo_failed = 1'b0;

  function automatic tap_state_t tap_next(tap_state_t s, bit tms);
    case (s)
      TLR: return tms ? TLR : RTI;
      RTI: return tms ? SEL_DR : RTI;
      SEL_DR: return tms ? SEL_IR : CAP_DR;
      CAP_DR: return tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR: return tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR: return tms ? UPD_DR : PAUSE_DR;
      PAUSE_DR: return tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR: return tms ? UPD_DR : SHIFT_DR;
      UPD_DR: return tms ? SEL_DR : RTI;
      SEL_IR: return tms ? TLR : CAP_IR;
      CAP_IR: return tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR: return tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR: return tms ? UPD_IR : PAUSE_IR;
      PAUSE_IR: return tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR: return tms ? UPD_IR : SHIFT_IR;
      default: return tms ? SEL_DR : RTI;
    endcase
  endfunction

  // memory contents are lost in a memory test
  function automatic void sram_lost();
    foreach (code_known[p, w])
      code_known[p][w] = 1'b0;
    foreach (chip_known[p, h, w])
      chip_known[p][h][w] = 1'b0;
  endfunction

  // a model reads unwritten code words as zeros, which the SRAM does not promise, so every word
  // that a tracked E1 channel has visited must have been written
  function automatic void code_coverage_check();
    int p;
    int c;
    int last;
    int chips;
    int w;
    foreach (trackers[i]) begin
      p = i / channels;
      c = i % channels;
      if (e1_first_chip[i] < 0 || trackers[i].lost || trackers[i].cands.size() != 1)
        continue;
      if (trackers[i].model().band)
        continue;
      last = int'(trackers[i].model().count[11:0]);
      chips = ((last - e1_first_chip[i]) % E1_CHIPS + E1_CHIPS) % E1_CHIPS + 4;
      for (int k = -1; k < chips; k++) begin
        w = 64 * c + ((e1_first_chip[i] + k) % E1_CHIPS + E1_CHIPS) % E1_CHIPS / 64;
        if (!code_known[p][w]) begin
          fail($sformatf("bench: channel %0d.%0d ran into code word %0d, which was never written",
                         p, c, w));
          break;
        end
      end
    end
  endfunction

  // room left in the windows given to channel writes, over the histories that were kept
  int placed_writes = 0;
  int least_before = 1 << 30;
  int least_after = 1 << 30;

  function automatic void collect_windows();
    foreach (trackers[i]) begin
      if (trackers[i].cands.size() != 1 || trackers[i].lost)
        continue;
      foreach (trackers[i].cands[0].slack_before[k]) begin
        placed_writes++;
        if (trackers[i].cands[0].slack_before[k] < least_before)
          least_before = trackers[i].cands[0].slack_before[k];
        if (trackers[i].cands[0].slack_after[k] < least_after)
          least_after = trackers[i].cands[0].slack_after[k];
      end
      trackers[i].cands[0].slack_before = {};
      trackers[i].cands[0].slack_after = {};
    end
  endfunction

  // watchdog, looked at every thousand cycles
  initial begin
    forever begin
      #(period_ns * 1000.0);
      if (cycle > watchdog_cycles) begin
        $display("BENCH FAIL: watchdog after %0d cycles in %s", cycle, test_name);
        $error("watchdog");
        $finish;
      end
    end
  end

  // channel plans of the workload, from the size
  int e1_channels[2];
  int late_channels[$];

  // An even and an odd channel run E1, so that both code SRAMs of a partition, which hold the
  // even and the odd channels, are read. Slots 2 and 3 of lane 0 and slot 2 of every other lane
  // start late.
  function automatic void plan_workload();
    int coded_lanes;
    coded_lanes = lanes < 4 ? lanes : 4;
    e1_channels = '{0, 4 * coded_lanes - 3};
    late_channels = '{2, 3};
    for (int l = 1; l < lanes; l++)
      late_channels.push_back(4 * l + 2);
  endfunction

  function automatic bit is_late(int c);
    foreach (late_channels[k])
      if (late_channels[k] == c)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit is_e1(int c);
    foreach (e1_channels[k])
      if (e1_channels[k] == c)
        return 1'b1;
    return 1'b0;
  endfunction

  // a channel's state at the present sample, if no held record had left
  function automatic chan_cand projected(int p, int c);
    chan_cand ahead;
    ahead = tracker(p, c).cands[0].copy();
    void'(ahead.run_to(samples.size() - RECORD_MARGIN));
    return ahead;
  endfunction

  function automatic int expected_drops(int p);
    int total;
    total = 0;
    for (int c = 0; c < channels; c++)
      total += projected(p, c).drops;
    return total > 32'hFFFF ? 32'hFFFF : total;
  endfunction

  // whether a register read lies on the channel's path between two samples
  function automatic bit read_near(int p, int c, logic [4:0] offset, logic [31:0] value, int lo,
                                   int hi, logic [31:0] mask = '1);
    chan_cand walker;
    walker = tracker(p, c).cands[0].copy();
    if (walker.next > lo)
      return 1'b0;
    void'(walker.run_to(lo, 1'b0));
    for (int s = lo; s <= hi && s < samples.size(); s++) begin
      if ((walker.m.read_register(offset) & mask) == (value & mask))
        return 1'b1;
      walker.step();
    end
    return 1'b0;
  endfunction

  // background bus traffic that a reset cuts short
  bit reader_on = 1'b0;

  // every step that waits on the design runs as a method, since Verilator would copy a
  // module task into each caller
  class bench_steps;

    // already at a negedge, whether or not the process that records it has run yet
    task to_negedge();
      if (!(clk === 1'b0 && ($realtime == last_negedge || $realtime - last_negedge >= period_ns - 0.001)))
        @(negedge clk);
    endtask

    // the negedge before an aclk edge, where handshakes of that edge are decided
    task to_pre_edge(output bit ok);
      int guard;
      guard = 0;
      ok = 1'b1;
      to_negedge();
      while (aclk_phase !== 1'b1 || !drive_rst_n) begin
        if (!drive_rst_n) begin
          ok = 1'b0;
          return;
        end
        @(negedge clk);
        guard++;
        if (guard > 64) begin
          ok = 1'b0;
          return;
        end
      end
    endtask

    // the test process drives the bus itself while the server is held
    task bus_get();
      bus_held = 1'b1;
      to_negedge();
      while (bus_active || bus_queue.size() > 0)
        @(negedge clk);
    endtask

    task bus_put();
      bus_held = 1'b0;
    endtask

    // a reset in flight ends the transfer unfinished
    task serve_write(input bus_request request);
      int aw_wait;
      int w_wait;
      int b_wait;
      int edges;
      bit aw_done;
      bit w_done;
      bit b_seen;
      logic [1:0] b_first;
      bit ok;
      aw_wait = request.at_once ? 0 : draw_delay(valid_delay_max);
      w_wait = request.at_once ? 0 : draw_delay(valid_delay_max);
      b_wait = draw_delay(ready_delay_max);
      drive_awaddr = request.addr;
      drive_awprot = 3'(random32());
      drive_wdata = request.data;
      drive_wstrb = request.strb;
      -> drive_change;
      aw_done = 1'b0;
      w_done = 1'b0;
      b_seen = 1'b0;
      request.done = 1'b0;
      request.resp = 2'bxx;
      edges = 0;
      writes_open++;
      if (request.at_once) begin
        drive_awvalid = 1'b1;
        drive_wvalid = 1'b1;
        -> drive_change;
      end
      forever begin
        to_pre_edge(ok);
        if (!drive_rst_n || !ok)
          break;
        drive_awvalid = !aw_done && aw_wait <= 0;
        drive_wvalid = !w_done && w_wait <= 0;
        drive_bready = aw_done && w_done && b_wait <= 0;
        -> drive_change;
        if (b_seen && !(s_axi_bvalid === 1'b1 && s_axi_bresp === b_first))
          fail($sformatf("write %04h: response withdrawn or changed before bready", request.addr));
        if (drive_awvalid && s_axi_awready === 1'b1) begin
          aw_done = 1'b1;
          aw_sample = samples.size();
          aw_cycle = cycle;
        end
        if (drive_wvalid && s_axi_wready === 1'b1)
          w_done = 1'b1;
        if (s_axi_bvalid === 1'b1 && !(aw_done && w_done) && !drive_bready)
          fail($sformatf("write %04h: response before address and data", request.addr));
        if (drive_bready && s_axi_bvalid === 1'b1) begin
          request.resp = s_axi_bresp;
          b_sample = samples.size();
          b_cycle = cycle;
          request.done = 1'b1;
        end else if (s_axi_bvalid === 1'b1 && !b_seen) begin
          b_seen = 1'b1;
          b_first = s_axi_bresp;
        end
        aw_wait--;
        w_wait--;
        if (aw_done && w_done)
          b_wait--;
        @(negedge clk);
        if (aw_done)
          drive_awvalid = 1'b0;
        if (w_done)
          drive_wvalid = 1'b0;
        -> drive_change;
        if (request.done)
          break;
        edges++;
        if (edges > AXI_TIMEOUT) begin
          fail($sformatf("write %04h: no response after %0d aclk cycles", request.addr, edges));
          break;
        end
      end
      drive_awvalid = 1'b0;
      drive_wvalid = 1'b0;
      drive_bready = 1'b0;
      -> drive_change;
      writes_open--;
    endtask

    task serve_read(input bus_request request);
      int ar_wait;
      int r_wait;
      int edges;
      bit ar_done;
      bit r_seen;
      logic [33:0] r_first;
      bit ok;
      ar_wait = request.at_once ? 0 : draw_delay(valid_delay_max);
      r_wait = draw_delay(ready_delay_max);
      drive_araddr = request.addr;
      drive_arprot = 3'(random32());
      -> drive_change;
      ar_done = 1'b0;
      r_seen = 1'b0;
      request.done = 1'b0;
      request.data = 'x;
      request.resp = 2'bxx;
      edges = 0;
      reads_open++;
      if (request.at_once)
        drive_arvalid = 1'b1;
      -> drive_change;
      forever begin
        to_pre_edge(ok);
        if (!drive_rst_n || !ok)
          break;
        drive_arvalid = !ar_done && ar_wait <= 0;
        drive_rready = ar_done && r_wait <= 0;
        -> drive_change;
        if (r_seen && !(s_axi_rvalid === 1'b1 && {s_axi_rresp, s_axi_rdata} === r_first))
          fail($sformatf("read %04h: data withdrawn or changed before rready", request.addr));
        if (drive_arvalid && s_axi_arready === 1'b1) begin
          ar_done = 1'b1;
          ar_sample = samples.size();
          ar_cycle = cycle;
        end
        if (s_axi_rvalid === 1'b1 && !ar_done && !drive_rready)
          fail($sformatf("read %04h: data before the address", request.addr));
        if (drive_rready && s_axi_rvalid === 1'b1) begin
          request.data = s_axi_rdata;
          request.resp = s_axi_rresp;
          r_sample = samples.size();
          r_cycle = cycle;
          request.done = 1'b1;
        end else if (s_axi_rvalid === 1'b1 && !r_seen) begin
          r_seen = 1'b1;
          r_first = {s_axi_rresp, s_axi_rdata};
        end
        ar_wait--;
        if (ar_done)
          r_wait--;
        @(negedge clk);
        if (ar_done)
          drive_arvalid = 1'b0;
        -> drive_change;
        if (request.done)
          break;
        edges++;
        if (edges > AXI_TIMEOUT) begin
          fail($sformatf("read %04h: no data after %0d aclk cycles", request.addr, edges));
          break;
        end
      end
      drive_arvalid = 1'b0;
      drive_rready = 1'b0;
      -> drive_change;
      reads_open--;
    endtask

    task bus_call(input bus_request request);
      int ticket;
      ticket = bus_issued;
      bus_issued++;
      bus_queue.push_back(request);
      wait (bus_completed > ticket);
    endtask

    // done is 0 for a transfer that a reset cut short
    task axi_write(input logic [15:0] addr, input logic [31:0] data,
                   input logic [3:0] strb, output logic [1:0] resp, output bit done,
                   input bit at_once = 1'b0);
      bus_request request;
      request = new(1'b1, addr, data, strb, at_once);
      bus_call(request);
      resp = request.resp;
      done = request.done;
    endtask

    task axi_read(input logic [15:0] addr, output logic [31:0] data,
                  output logic [1:0] resp, output bit done, input bit at_once = 1'b0);
      bus_request request;
      request = new(1'b0, addr, '0, 4'hF, at_once);
      bus_call(request);
      data = request.data;
      resp = request.resp;
      done = request.done;
    endtask

    task reg_write(input logic [15:0] addr, input logic [31:0] data,
                   input logic [1:0] expected = 2'b00, input logic [3:0] strb = 4'hF);
      logic [1:0] resp;
      bit done;
      axi_write(addr, data, strb, resp, done);
      if (done)
        check(resp === expected, $sformatf("write %04h = %08h: response %0d, expected %0d", addr,
                                           data, resp, expected));
      else if (drive_rst_n)
        fail($sformatf("write %04h did not complete", addr));
    endtask

    task reg_read(input logic [15:0] addr, output logic [31:0] data,
                  input logic [1:0] expected = 2'b00);
      logic [1:0] resp;
      bit done;
      axi_read(addr, data, resp, done);
      if (done)
        check(resp === expected, $sformatf("read %04h: response %0d, expected %0d", addr, resp,
                                           expected));
      else if (drive_rst_n)
        fail($sformatf("read %04h did not complete", addr));
    endtask

    task reg_expect(input logic [15:0] addr, input logic [31:0] value,
                    input string what, input logic [31:0] mask = '1);
      logic [31:0] data;
      reg_read(addr, data);
      check((data & mask) === (value & mask),
            $sformatf("%s (%04h) reads %08h, expected %08h", what, addr, data & mask, value & mask));
    endtask

    // waits in clk cycles
    task wait_cycles(int n);
      to_negedge();
      repeat (n) @(negedge clk);
    endtask

    task wait_samples_until(int target);
      to_negedge();
      while (samples.size() < target)
        @(negedge clk);
    endtask

    task irq_poll();
      logic [31:0] value;
      reg_read(A_IRQ_STATUS, value);
      check(value[31:6] == 0, $sformatf("IRQ_STATUS reserved bits read %08h", value));
      irq_seen |= value[5:0];
      if (value[5:0] != 0)
        reg_write(A_IRQ_STATUS, {26'b0, value[5:0]});
    endtask

    task wait_irq(input int index, input int timeout, input string what);
      longint unsigned start;
      start = cycle;
      to_negedge();
      while (!irq_seen[index]) begin
        if (irq === 1'b1)
          irq_poll();
        else
          @(negedge clk);
        if (cycle - start > timeout) begin
          fail($sformatf("no %s interrupt within %0d cycles", what, timeout));
          return;
        end
      end
      irq_seen[index] = 1'b0;
    endtask

    // a command that is refused raises REFUSED and nothing else
    task command(input logic [15:0] addr, input logic [31:0] data,
                 input bit refused, input string what);
      irq_poll();
      irq_seen[IRQ_REFUSED] = 1'b0;
      reg_write(addr, data);
      wait_cycles(16);
      irq_poll();
      check(irq_seen[IRQ_REFUSED] == refused,
            $sformatf("%s: %s", what, refused ? "not refused" : "refused"));
      irq_seen[IRQ_REFUSED] = 1'b0;
    endtask

    // resets
    task reset_core(input int low_cycles = 8);
      to_negedge();
      while (smp_phase != 1)
        @(negedge clk);
      drive_rst_n = 1'b0;
      -> drive_change;
      repeat (low_cycles) @(negedge clk);
      while (smp_phase != 1)
        @(negedge clk);
      release_core();
    endtask

    // released right after a sample, so the next sample is the first one counted
    task release_core();
      drive_rst_n = 1'b1;
      -> drive_change;
      -> core_released;
      release_cycle = cycle;
      count_base = samples.size();
      scoreboard_reset();
      irq_seen = '0;
    endtask

    task start_run();
      #1;
      drive_rst_n = 1'b0;
      drive_trst_n = 1'b0;
      -> drive_change;
      repeat (12) @(negedge clk);
      drive_trst_n = 1'b1;
      -> drive_change;
      while (smp_phase != 1)
        @(negedge clk);
      release_core();
      wait_cycles(4);
      reg_write(A_IRQ_ENABLE, 32'h3F);
      read_caps();
    endtask

    // +lanes=N names the size that the build was made for
    task read_caps();
      logic [31:0] value;
      int built;
      reg_read(A_CAPS, value);
      lanes = int'(value[3:0]);
      $display("note: CAPS reads %08h, %0d lanes", value, lanes);
      if (value[31:20] != 0 || value[19:16] != 4'd4 || int'(value[15:8]) != 16 * lanes
          || value[7:4] != 0 || lanes < 2 || lanes > 5) begin
        fail($sformatf("CAPS reads %08h, which gives no size of 2 to 5 lanes and 4 partitions",
                       value));
        finish_run();
      end
      if ($value$plusargs("lanes=%d", built) && built != lanes) begin
        fail($sformatf("CAPS gives %0d lanes in a build of %0d", lanes, built));
        finish_run();
      end
      size_channels(4 * lanes);
    endtask

    task chan_write(input int p, input int c, input logic [4:0] offset,
                    input logic [31:0] data);
      int lo;
      lo = samples.size() - 3;
      tracker(p, c).write_begin(offset, data, lo);
      reg_write(chan_addr(p, c, offset), data);
      tracker(p, c).write_end(samples.size() + 4);
    endtask

    task chan_setup(input int p, input int c, input bit band, input logic [27:0] carr_rate,
                    input logic [27:0] code_rate, input logic [27:0] carr_phase,
                    input logic [27:0] code_phase, input int chip,
                    input logic [12:0] xb_init, input bit enable);
      logic [31:0] cfg;
      logic [31:0] lfsr;
      logic [31:0] chip_value;
      cfg = {3'b0, xb_init, 14'b0, band, 1'b0};
      if (band)
        chip_value = l5_chip_value(xb_init, chip, lfsr);
      else
        chip_value = e1_chip_register(code_mem[p].code(c), chip);
      chan_write(p, c, REG_CFG, cfg);
      chan_write(p, c, REG_CARR_RATE, {4'b0, carr_rate});
      chan_write(p, c, REG_CODE_RATE, {4'b0, code_rate});
      chan_write(p, c, REG_CARR_PHASE, {4'b0, carr_phase});
      chan_write(p, c, REG_CODE_PHASE, {4'b0, code_phase});
      chan_write(p, c, REG_CHIP, chip_value);
      if (band)
        chan_write(p, c, REG_LFSR, lfsr);
      if (enable)
        chan_write(p, c, REG_CFG, cfg | 32'd1);
    endtask

    // an L5 channel whose first epoch comes `lead` samples after it starts
    task chan_near_epoch(input int p, input int c, input logic [27:0] rate,
                         input int lead, input bit enable = 1'b1);
      int chip;
      logic [27:0] phase;
      near_epoch_start(1'b1, rate, lead, L5_CHIPS, chip, phase);
      chan_setup(p, c, 1'b1, 28'(random32()), rate, 28'(random32()), phase, chip, 13'(random32()),
                 enable);
    endtask

    task wait_settled(input int timeout);
      longint unsigned start;
      start = cycle;
      to_negedge();
      while (!all_settled()) begin
        @(negedge clk);
        if (cycle - start > timeout) begin
          foreach (trackers[i])
            if (!trackers[i].lost && !trackers[i].settled())
              fail($sformatf("channel %0d.%0d: start never resolved (%0d histories, %0d writes open, %0d records waiting, %0d matched)",
                             i / channels, i % channels, trackers[i].cands.size(),
                             trackers[i].events.size(), trackers[i].inbox.size(),
                             trackers[i].tracking_checked));
          return;
        end
      end
    endtask

    // E1 codes in the code memory
    task code_load(input int p, input int first, input int count);
      logic [63:0] word;
      reg_write(part_base(p) + REG_CODE_ADDR, 32'(first));
      for (int w = first; w < first + count; w++) begin
        word = {random32(), random32()};
        reg_write(part_base(p) + REG_CODE_WLO, word[31:0]);
        reg_write(part_base(p) + REG_CODE_WHI, word[63:32]);
        code_mem[p].word[w % 1024] = word;
        code_known[p][w % 1024] = 1'b1;
      end
    endtask

    task code_check(input int p, input int w);
      logic [31:0] low;
      logic [31:0] high;
      reg_write(part_base(p) + REG_CODE_ADDR, 32'(w));
      reg_read(part_base(p) + REG_CODE_RLO, low);
      reg_read(part_base(p) + REG_CODE_RHI, high);
      if (code_known[p][w])
        check({high, low} === code_mem[p].word[w],
              $sformatf("code word %0d of partition %0d reads %016h, expected %016h", w, p,
                        {high, low}, code_mem[p].word[w]));
    endtask

    // chip regeneration
    task program_key();
      key_mirror = {random32(), random32(), random32(), random32()};
      nonce_mirror = {random32(), random32(), random32()};
      ctr_mirror = random32();
      for (int k = 0; k < 4; k++)
        reg_write(A_KEY0 + 16'(4 * k), key_mirror[127 - 32 * k -: 32]);
      for (int k = 0; k < 3; k++)
        reg_write(A_NONCE0 + 16'(4 * k), nonce_mirror[95 - 32 * k -: 32]);
      reg_write(A_CTR, ctr_mirror);
    endtask

    task chip_start(input int p, input int half, input int first, input int blocks);
      irq_seen[IRQ_CHIP_DONE] = 1'b0;
      reg_write(A_CHIP_CMD, chip_command_word(p, half, first, blocks));
      ctr_mirror = chip_mem[p].command(key_mirror, nonce_mirror, ctr_mirror, logic'(half),
                                       7'(first), blocks);
      for (int k = 0; k < 4 * blocks; k++)
        chip_known[p][half][(first + k) % 128] = 1'b1;
    endtask

    task chip_fill(input int p, input int half);
      chip_start(p, half, 0, 32);
      wait_irq(IRQ_CHIP_DONE, 6000, "chip command done");
    endtask

    task chip_check(input int p, input int half, input int w);
      logic [31:0] value;
      reg_write(A_CHIP_RADDR, 32'(p) << 8 | 32'(half) << 7 | 32'(w));
      reg_read(A_CHIP_RDATA, value);
      if (chip_known[p][half][w])
        check(value === chip_mem[p].word[half][w],
              $sformatf("chip word %0d of half %0d, partition %0d reads %08h, expected %08h", w, half,
                        p, value, chip_mem[p].word[half][w]));
    endtask

    // captures
    task capture(output int b);
      logic [31:0] value;
      longint unsigned start;
      b = held[0] ? 1 : 0;
      if (held[0] && held[1])
        fail("bench: capture with both buffers held");
      mark_sample[b] = -1;
      capture_lo[b] = samples.size() - 2;
      step_limit = capture_lo[b];
      mark_pending[b] = 1'b1;
      for (int i = 0; i < snap_record_seen[b].size(); i++)
        snap_record_seen[b][i] = 1'b0;
      capture_threshold[b] = threshold_mirror;
      irq_seen[IRQ_CAPTURE_DONE] = 1'b0;
      reg_write(A_SNAP_CMD, 32'd1);
      held[b] = 1'b1;
      start = cycle;
      while (mark_pending[b] && cycle - start < 600)
        @(negedge clk);
      reg_read(b == 0 ? A_SNAP_TIME0 : A_SNAP_TIME1, value);
      if (mark_pending[b]) begin
        $display("note: first sample of buffer %0d taken from SNAP_TIME", b);
        check(int'(value) + count_base >= capture_lo[b] && int'(value) + count_base <= b_sample + 4,
              $sformatf("SNAP_TIME%0d = %0d is outside the capture command", b, value));
        mark_found(b, int'(value) + count_base);
      end else begin
        check(int'(value) == mark_sample[b] - count_base,
              $sformatf("SNAP_TIME%0d = %0d, but the records mark sample %0d", b, value,
                        mark_sample[b] - count_base));
      end
    endtask

    task capture_wait(input int b);
      wait_irq(IRQ_CAPTURE_DONE, 40000, "capture done");
      check(samples.size() >= mark_sample[b] + SNAP_SAMPLES,
            $sformatf("capture of buffer %0d done after %0d samples", b,
                      samples.size() - mark_sample[b]));
    endtask

    // replay passes
    task replay_stage(input int p, input trk_replay_start_t s);
      reg_write(part_base(p) + REG_RPL_CARR, {4'b0, s.carrier_phase});
      reg_write(part_base(p) + REG_RPL_CODE, {4'b0, s.code_phase});
      reg_write(part_base(p) + REG_RPL_CRATE, {4'b0, s.carrier_rate});
      reg_write(part_base(p) + REG_RPL_KRATE, {4'b0, s.code_rate});
      reg_write(part_base(p) + REG_RPL_CHIP, {11'b0, s.tag, 4'b0, s.p0});
      reg_write(part_base(p) + REG_RPL_CTRL, 32'd1);
      staged[p] = s;
    endtask

    task replay_start(input int b, input int band, input int half);
      replay_predict(b, band, half);
      reg_write(A_RPL_CMD, replay_command_word(b, band, half));
      pass_cycle = cycle;
    endtask

    task wait_replay_results(input int timeout);
      longint unsigned start;
      start = cycle;
      to_negedge();
      while (replay_expect[0].size() + replay_expect[1].size() + replay_expect[2].size()
             + replay_expect[3].size() > 0) begin
        @(negedge clk);
        if (cycle - start > timeout) begin
          fail("replay results missing");
          return;
        end
      end
    endtask

    task tap_clock(input bit tms, input bit tdi, output bit tdo);
      tms_next = tms;
      tdi_next = tdi;
      if (tap_on_clk) begin
        @(negedge clk);
        @(posedge clk);
      end else begin
        @(negedge tap_tck);
        @(posedge tap_tck);
      end
      tdo = tap_tdo;
      if (tap_state != SHIFT_DR && tap_state != SHIFT_IR && tap_tdo !== 1'b0 && !tdo_failed) begin
        fail($sformatf("tap_tdo is %b outside Shift-DR and Shift-IR", tap_tdo));
        tdo_failed = 1'b1;
      end
      tap_state = tap_next(tap_state, tms);
    endtask

    task tap_to_idle();
      bit tdo;
      repeat (5) tap_clock(1'b1, 1'b0, tdo);
      tap_clock(1'b0, 1'b0, tdo);
    endtask

    task tap_ir(input logic [3:0] ir);
      bit tdo;
      logic [3:0] captured;
      tap_clock(1'b1, 1'b0, tdo);
      tap_clock(1'b1, 1'b0, tdo);
      tap_clock(1'b0, 1'b0, tdo);
      tap_clock(1'b0, 1'b0, tdo);
      for (int i = 0; i < 4; i++) begin
        tap_clock(i == 3, ir[i], tdo);
        captured[i] = tdo;
      end
      check(captured === 4'b0001, $sformatf("instruction register captured %b", captured));
      tap_clock(1'b1, 1'b0, tdo);
      tap_clock(1'b0, 1'b0, tdo);
    endtask

    // an IR or DR scan from Run-Test/Idle that pauses after `first` bits
    task tap_scan_paused(input bit ir, input int n, input int first, input logic [63:0] din,
                         output logic [63:0] dout);
      bit tdo;
      dout = '0;
      tap_clock(1'b1, 1'b0, tdo);
      if (ir)
        tap_clock(1'b1, 1'b0, tdo);
      tap_clock(1'b0, 1'b0, tdo);
      tap_clock(1'b0, 1'b0, tdo);
      for (int i = 0; i < n; i++) begin
        tap_clock(i == first - 1 || i == n - 1, din[i], tdo);
        dout[i] = tdo;
        if (i == first - 1) begin
          tap_clock(1'b0, 1'b0, tdo);
          tap_clock(1'b0, 1'b0, tdo);
          tap_clock(1'b1, 1'b0, tdo);
          tap_clock(1'b0, 1'b0, tdo);
        end
      end
      tap_clock(1'b1, 1'b0, tdo);
      tap_clock(1'b0, 1'b0, tdo);
    endtask

    // from Run-Test/Idle through Update-IR with no shift
    task tap_ir_unshifted();
      bit tdo;
      tap_clock(1'b1, 1'b0, tdo);
      tap_clock(1'b1, 1'b0, tdo);
      tap_clock(1'b0, 1'b0, tdo);
      tap_clock(1'b1, 1'b0, tdo);
      tap_clock(1'b1, 1'b0, tdo);
      tap_clock(1'b0, 1'b0, tdo);
    endtask

    // from Run-Test/Idle through Update-DR; stops in Update-DR when stay_in_update is set
    task tap_dr(input int n, input logic [63:0] din, output logic [63:0] dout,
                input bit stay_in_update = 1'b0);
      bit tdo;
      dout = '0;
      tap_clock(1'b1, 1'b0, tdo);
      tap_clock(1'b0, 1'b0, tdo);
      tap_clock(1'b0, 1'b0, tdo);
      for (int i = 0; i < n; i++) begin
        tap_clock(i == n - 1, din[i], tdo);
        dout[i] = tdo;
      end
      tap_clock(1'b1, 1'b0, tdo);
      if (!stay_in_update)
        tap_clock(1'b0, 1'b0, tdo);
    endtask

    // tap_trst_n is released 5 ns after a rising tck edge, and the TAP must stay in
    // Test-Logic-Reset over the two edges of its synchronizer, where tap_tms is low
    task tap_reset_release();
      bit tdo;
      tap_ir(4'b1111);
      drive_trst_n = 1'b0;
      -> drive_change;
      tms_next = 1'b1;
      #120.0;
      @(posedge tap_tck);
      #5.0;
      drive_trst_n = 1'b1;
      -> drive_change;
      tap_clock(1'b0, 1'b0, tdo);
      tap_clock(1'b0, 1'b0, tdo);
      tap_state = TLR;
      tap_clock(1'b1, 1'b0, tdo);
      tap_clock(1'b0, 1'b0, tdo);
      idcode_check("with tap_tms low on the two tck edges after the release of tap_trst_n");
    endtask

    // tms stays high through the reset, so the TAP waits in Test-Logic-Reset after it
    task tap_trst_pulse();
      drive_trst_n = 1'b0;
      -> drive_change;
      tms_next = 1'b1;
      #120.0;
      drive_trst_n = 1'b1;
      -> drive_change;
      tap_state = TLR;
    endtask

    task idcode_check(input string when);
      logic [63:0] value;
      tap_dr(32, 64'h0, value);
      check(value[31:0] === IDCODE_VALUE,
            $sformatf("IDCODE %s reads %08h", when, value[31:0]));
    endtask

    task mbist_start(input int mode, output longint unsigned started);
      logic [63:0] value;
      tap_ir(4'b1000);
      tap_dr(3, 64'(1 | mode << 1), value);
      started = cycle;
      tap_ir(4'b1001);
    endtask

    // polls MBIST_STAT until done; returns the status and the clk cycle of the read
    task mbist_poll(input int timeout, output logic [17:0] status,
                    output longint unsigned done_cycle);
      logic [63:0] value;
      longint unsigned start;
      start = cycle;
      forever begin
        tap_dr(18, 64'h0, value);
        status = value[17:0];
        done_cycle = cycle;
        if (status[0] === 1'b1)
          return;
        if (cycle - start > timeout) begin
          fail($sformatf("memory test not done after %0d cycles (MBIST_STAT %05h)", timeout,
                         status));
          return;
        end
      end
    endtask

    task mbist_expect_pass(input logic [17:0] status, input string what);
      check(status === 18'b11, $sformatf("%s: MBIST_STAT %05h, expected done and passed", what,
                                         status));
    endtask

    // account of the records
    longint unsigned pass_cycle = 0;

    function bit all_paid();
      foreach (trackers[i])
        if (!trackers[i].paid())
          return 1'b0;
      foreach (replay_expect[p])
        if (replay_expect[p].size() > 0)
          return 1'b0;
      return 1'b1;
    endfunction

    // Every record that the model has made by the cut must arrive, in order for its channel and
    // kind, and no other. The bound lets all that the design can hold at once (a tracking and a
    // snapshot record for each channel and a result for each partition) leave at 8 cycles a
    // record, a quarter of the stream's rate of a beat a cycle, since the arbiters were seen to
    // pass a record in 3 to 4 cycles. ACCOUNT_LATENCY covers the way to the port. The bound is
    // waited out in full, so that a record the model did not make shows up. A result may also
    // wait for its pass, which ends at most two passes after the last pass command.
    task account(input string when);
      int cut;
      int owed_track;
      int owed_snap;
      int owed_replay;
      int left_out;
      int bound;
      bit in_time;
      longint unsigned start;
      longint unsigned stop;
      longint unsigned paid_at;
      ready_mode = 1;
      to_negedge();
      cut = samples.size();
      foreach (trackers[i])
        foreach (trackers[i].events[k])
          if (trackers[i].events[k].hi > cut)
            cut = trackers[i].events[k].hi;
      wait_samples_until(cut);
      if (mark_pending[0] || mark_pending[1])
        fail("bench: account with the first sample of a capture unknown");
      owed_track = 0;
      owed_snap = 0;
      owed_replay = 0;
      left_out = 0;
      foreach (trackers[i]) begin
        if (!trackers[i].owe(cut))
          fail($sformatf("bench: channel %0d.%0d cannot be accounted at sample %0d",
                         i / channels, i % channels, cut));
        if (trackers[i].lost) begin
          left_out++;
        end else begin
          owed_track += trackers[i].cands[0].owed_track;
          owed_snap += trackers[i].cands[0].owed_snap;
        end
      end
      foreach (replay_expect[p])
        owed_replay += replay_expect[p].size();

      bound = 8 * 4 * (2 * channels + 1) + ACCOUNT_LATENCY;
      start = cycle;
      stop = start + longint'(bound);
      if (owed_replay > 0 && pass_cycle + 2 * (SNAP_SAMPLES + 12) + bound > stop)
        stop = pass_cycle + 2 * (SNAP_SAMPLES + 12) + bound;
      in_time = 1'b0;
      paid_at = stop;
      while (cycle < start + longint'(bound) || (!in_time && cycle < stop)) begin
        if (!in_time && all_paid()) begin
          in_time = 1'b1;
          paid_at = cycle;
        end
        @(negedge clk);
      end
      stop = cycle;
      foreach (trackers[i])
        trackers[i].close_account(int'(stop - start), cut);
      foreach (replay_expect[p])
        if (replay_expect[p].size() > 0)
          fail($sformatf("partition %0d: %0d replay results missing after %0d cycles", p,
                         replay_expect[p].size(), stop - start));
      $display("note: account %s at sample %0d: %0d tracking, %0d snapshot and %0d replay records owed, %0s after %0d of %0d cycles, %0d channels left out",
               when, cut, owed_track, owed_snap, owed_replay, in_time ? "all in" : "not all in",
               paid_at - start, stop - start, left_out);
    endtask

    task finish_run();
      int now;
      int tracked;
      int snapped;
      int unchecked;
      account("at the end");
      now = samples.size();
      foreach (trackers[i]) begin
        tracked += trackers[i].tracking_checked;
        snapped += trackers[i].snapshots_checked;
        unchecked += trackers[i].unchecked;
      end
      code_coverage_check();
      $display("summary: %0d cycles, %0d samples, %0d tracking and %0d snapshot records matched, %0d replay results matched, %0d records not predictable, %0d checks",
               cycle, now, tracked, snapped, replay_checked, unchecked, checks);
      report_windows();
      $display("FIGURE cycles %0d", cycle);
      if (errors == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL: %0d errors", errors);
        $error("%0d errors", errors);
      end
      $finish;
    endtask

    task report_windows();
      collect_windows();
      if (placed_writes > 0)
        $display("note: %0d channel writes placed, least room %0d samples before and %0d after",
                 placed_writes, least_before, least_after);
    endtask

    // code words around the chips that a channel starting at chip n visits
    task code_load_chips(input int p, input int c, input int n, input int chips);
      int first;
      int words;
      first = ((n - 1) % E1_CHIPS + E1_CHIPS) % E1_CHIPS / 64;
      words = chips / 64 + 2;
      if (words > 64)
        words = 64;
      if (first + words <= 64) begin
        code_load(p, 64 * c + first, words);
      end else begin
        code_load(p, 64 * c + first, 64 - first);
        code_load(p, 64 * c, words - (64 - first));
      end
    endtask

    // an E1 channel whose first epoch comes `lead` samples after it starts, with the code for
    // the `chips` chips that follow
    task e1_near_epoch(input int p, input int c, input logic [27:0] rate, input int lead,
                       input int chips, input bit enable = 1'b1);
      int chip;
      logic [27:0] phase;
      near_epoch_start(1'b0, rate, lead, random_epoch(1'b0), chip, phase);
      code_load_chips(p, c, chip, chips);
      e1_first_chip[channel_index(p, c)] = chip;
      chan_setup(p, c, 1'b0, 28'(random32()), rate, 28'(random32()), phase, chip, '0, enable);
    endtask

    task status_expect(input logic [31:0] value, input logic [31:0] mask,
                       input string what);
      reg_expect(A_STATUS, value, $sformatf("STATUS %s", what), mask);
    endtask

    task release_buffer(input int b, input bit refused, input string what);
      command(A_SNAP_CMD, 32'h100 << b, refused, what);
      if (!refused)
        held[b] = 1'b0;
    endtask

    // The second pass ends into a stopped stream, behind tracking records of every lane, and a
    // third pass follows it back to back. Lane 0 records reach the stream first, so the round
    // robin then offers the other lanes before the result that waits beside them, and the third
    // pass ends while the second one's result still fills the holding register.
    task passes_into_stopped_stream(input int b, input int second_pass);
      trk_replay_start_t start;
      int lead;
      logic [31:0] value;
      int held_results;
      int waiting_records;
      int lane_held[];
      int part_held;
      int part_left;
      int most_left;
      int left_total;
      int most_total;
      foreach (late_channels[k])
        for (int p = 0; p < 4; p++) begin
          lead = second_pass + (late_channels[k] < 4 ? 900 : 1300) - samples.size();
          chan_near_epoch(p, late_channels[k], l5_fast_rate(), lead);
        end
      wait_irq(IRQ_PASS_STARTED, 12000, "second pass started");

      // the third pass's first sample takes chip p0 - 1 past the last bit of its word
      for (int p = 0; p < 4; p++) begin
        start = start_from_record(b, p, 4 + p, 1'b0);
        start.p0 = 12'(32 * random_range(1, 90));
        start.code_phase = 28'(29'h1000_0000 - 29'(start.code_rate >> 1));
        replay_stage(p, start);
      end
      replay_start(b, 0, 1);
      wait_irq(IRQ_PASS_DONE, 12000, "pass done");
      wait (replay_expect[0].size() + replay_expect[1].size() + replay_expect[2].size()
            + replay_expect[3].size() == 8);
      wait_samples_until(second_pass + 800);
      ready_mode = 0;
      wait_irq(IRQ_PASS_DONE, 12000, "second pass done");
      wait_cycles(40);

      // The results wait beside late records of every lane. Into a stopped stream at most three
      // records leave the holding registers of partition 0 or 2, two those of partition 1 or 3,
      // and seven in all (the specification, Dump stream).
      held_results = 0;
      waiting_records = 0;
      left_total = 0;
      for (int p = 0; p < 4; p++) begin
        reg_read(part_base(p) + REG_RPL_CTRL, value);
        held_results += value[1];
        check(value[1], $sformatf("bench: partition %0d no longer holds the second pass's result",
                                  p));
        lane_held = new[lanes];
        part_held = 0;
        foreach (late_channels[k]) begin
          reg_read(chan_addr(p, late_channels[k], REG_STATUS), value);
          part_held += value[1];
          lane_held[late_channels[k] / 4] += value[1];
        end
        waiting_records += part_held;
        part_left = late_channels.size() - part_held;
        left_total += part_left;
        most_left = p % 2 == 0 ? 3 : 2;
        check(part_left <= most_left,
              $sformatf("%0d late records of partition %0d left their holding registers into a stopped stream, at most %0d can",
                        part_left, p, most_left));
        check(lane_held[0] < 2, $sformatf("bench: no late record of lane 0 has left partition %0d",
                                          p));
        for (int l = 1; l < lanes; l++)
          check(lane_held[l] > 0,
                $sformatf("bench: no late record of lane %0d waits in partition %0d", l, p));
      end
      most_total = 7;
      check(left_total <= most_total,
            $sformatf("%0d late records left their holding registers into a stopped stream, at most %0d can",
                      left_total, most_total));
      $display("note: %0d results and %0d tracking records of the late channels wait in the stopped stream",
               held_results, waiting_records);
      wait_irq(IRQ_PASS_STARTED, 2000, "third pass started");
      wait_irq(IRQ_PASS_DONE, 12000, "third pass done");
      wait_cycles(40);
      ready_mode = 1;
    endtask

    // snapshot records that arrived since the log was cleared: every channel once, with buffer b
    task held_records_check(input int b, input string which);
      int seen[];
      int p;
      int c;
      seen = new[4 * channels];
      foreach (snap_heads[k]) begin
        p = int'(snap_heads[k][61:60]);
        c = int'(snap_heads[k][59:55]);
        check(snap_heads[k][54] == logic'(b),
              $sformatf("held records: snapshot record %0d of %s (channel %0d.%0d) carries buffer %0d, not %0d",
                        k, which, p, c, snap_heads[k][54], b));
        if (c < channels)
          seen[channel_index(p, c)]++;
      end
      foreach (seen[i])
        check(seen[i] == 1, $sformatf("held records: %0d snapshot records of channel %0d.%0d in %s",
                                      seen[i], i / channels, i % channels, which));
      check(snap_heads.size() == 4 * channels,
            $sformatf("held records: %0d snapshot records in %s, expected %0d", snap_heads.size(),
                      which, 4 * channels));
    endtask

    // The stream stops while the last two snapshot records of a capture cross the merge tree, and
    // stays stopped past the capture's end. Partitions 1 and 3 take two of the last stage's three
    // turns, so the last records come from partitions 0 and 2 and wait in the merge stages, beyond
    // their band registers. A capture must then be refused, and the records must leave with the
    // buffer bit of their own capture.
    task capture_behind_held_records();
      int first;
      int next;
      int total;
      int pending;
      int in_flight;
      longint unsigned start;
      logic [31:0] value;
      logic [31:0] next_time;
      total = 4 * channels;

      // no tracking record moves and no epoch falls in the stall
      for (int p = 0; p < 4; p++)
        for (int c = 0; c < channels; c++)
          chan_write(p, c, REG_CFG, {3'b0, tracker(p, c).model().xb_init, 14'b0,
                                     tracker(p, c).model().band, 1'b0});
      account("before the capture behind held records");
      release_buffer(0, 1'b0, "release of buffer 0");
      release_buffer(1, 1'b0, "release of buffer 1");
      reg_read(A_SNAP_TIME1, next_time);

      snap_heads = {};
      stop_after_snapshots = total - 2;
      capture(first);
      check(first == 0, "bench: held records: capture with both buffers free not in buffer 0");
      start = cycle;
      while (ready_mode != 0 && cycle - start < 2000)
        @(negedge clk);
      stop_after_snapshots = -1;
      check(ready_mode == 0, $sformatf("bench: held records: only %0d of %0d snapshot records arrived",
                                       snap_heads.size(), total));
      capture_wait(first);

      // records still in their partitions' record registers are not in flight
      pending = 0;
      for (int p = 0; p < 4; p++)
        for (int c = 0; c < channels; c++) begin
          reg_read(chan_addr(p, c, REG_STATUS), value);
          pending += value[2];
        end
      in_flight = total - snap_heads.size() - pending;
      $display("note: %0d snapshot records of buffer %0d in flight between the partitions and the port, %0d in the partitions, at the capture command",
               in_flight, first, pending);
      check(in_flight > 0, "bench: held records: no snapshot record in flight at the capture command");
      reg_expect(A_STATUS, 32'h14, "held records: STATUS with records in flight", 32'h1D);

      irq_poll();
      irq_seen[IRQ_REFUSED] = 1'b0;
      irq_seen[IRQ_CAPTURE_DONE] = 1'b0;
      reg_write(A_SNAP_CMD, 32'd1);
      wait_cycles(16);
      irq_poll();
      check(irq_seen[IRQ_REFUSED],
            $sformatf("held records: capture with %0d snapshot records in flight not refused",
                      in_flight));
      irq_seen[IRQ_REFUSED] = 1'b0;
      reg_expect(A_STATUS, 32'h14, "held records: STATUS after the refused capture", 32'h1D);
      reg_expect(A_SNAP_TIME1, next_time, "held records: SNAP_TIME1 after the refused capture");

      // every record leaves with buffer 0, and a capture after them takes buffer 1
      ready_mode = 1;
      wait_cycles(200);
      held_records_check(first, "the held capture");
      check(!irq_seen[IRQ_CAPTURE_DONE], "held records: capture done after a refused capture");
      reg_expect(A_STATUS, 32'h04, "held records: STATUS after the records left", 32'h1D);
      snap_heads = {};
      capture(next);
      check(next == 1, "bench: held records: capture after the held records not in buffer 1");
      irq_poll();
      check(!irq_seen[IRQ_REFUSED], "held records: capture after the held records left refused");
      irq_seen[IRQ_REFUSED] = 1'b0;
      reg_expect(A_STATUS, 32'h05, "held records: STATUS with a capture into buffer 1", 32'h05);
      held_records_check(next, "the capture after them");
    endtask

    // every channel tracking, a capture, chips and three passes back to back
    task test_workload();
      int b0;
      int b1;
      int first_pass;
      logic [31:0] value;
      logic [27:0] rate;
      watchdog_cycles = 140000;
      start_run();
      plan_workload();
      program_key();

      // L5 channels first, since they need no code memory; the late ones start in the second pass
      for (int p = 0; p < 4; p++)
        for (int c = 0; c < channels; c++)
          if (!is_e1(c) && !is_late(c))
            chan_near_epoch(p, c, l5_fast_rate(), random_range(24, 64));
      wait_settled(4000);

      // E1 codes are loaded and the E1 channels start while the capture runs
      capture(b0);
      for (int p = 0; p < 4; p++)
        foreach (e1_channels[k]) begin
          rate = e1_fast_rate();
          e1_near_epoch(p, e1_channels[k], rate, random_range(24, 64), chips_until(rate, 19000));
        end
      wait_settled(4000);

      // bus reads of the code memory against lane reads
      for (int p = 0; p < 4; p++)
        repeat (4) code_check(p, 64 * e1_channels[random_below(2)] + random_below(64));
      for (int p = 0; p < 4; p++)
        chip_fill(p, 0);
      for (int p = 0; p < 4; p++)
        repeat (4) chip_check(p, 0, random_below(128));
      capture_wait(b0);

      // two passes of buffer 0 back to back, with chips made for the other half meanwhile
      for (int p = 0; p < 4; p++)
        replay_stage(p, start_from_record(b0, p, 2 + p, 1'b0));
      irq_seen[IRQ_PASS_STARTED] = 1'b0;
      replay_start(b0, 0, 0);
      wait_irq(IRQ_PASS_STARTED, 2000, "pass started");
      first_pass = samples.size();
      for (int p = 0; p < 4; p++)
        replay_stage(p, start_from_record(b0, p, 1 + p, 1'b1));
      replay_start(b0, 1, 0);
      status_expect(32'h60, 32'h60, "with a pass active and one queued");
      capture(b1);

      // bus reads of the chip memory beside the replay reads and the chip writes
      for (int p = 0; p < 4; p++) begin
        chip_start(p, 1, 0, 32);
        chip_check(p, 0, random_below(128));
        chip_check(p, 0, random_below(128));
        wait_irq(IRQ_CHIP_DONE, 6000, "chip command done");
      end
      passes_into_stopped_stream(b0, first_pass + SNAP_SAMPLES / 4);
      wait_replay_results(3000);
      reg_read(A_RPL_INTERVAL, value);
      check(value == 32'd8192, $sformatf("RPL_INTERVAL %0d after passes back to back", value));
      $display("FIGURE replay_cycles %0d", value[15:0]);
      for (int p = 0; p < 4; p++)
        repeat (4) chip_check(p, 1, random_below(128));
      capture_wait(b1);
      capture_behind_held_records();
    endtask

    // the TAP, IDCODE and the memory test of two groups in turn
    task test_mbist();
      logic [63:0] value;
      logic [17:0] status;
      longint unsigned started;
      longint unsigned done_cycle;
      watchdog_cycles = 30000;
      start_run();
      tap_to_idle();
      idcode_check("after reset");

      // an unlisted instruction selects BYPASS, which captures 0
      tap_ir(4'b0101);
      tap_dr(8, 64'hA5, value);
      check(value[7:0] === 8'h4A, $sformatf("BYPASS shifted out %02h for a5", value[7:0]));
      tap_ir(4'b1111);
      tap_dr(8, 64'h3C, value);
      check(value[7:0] === 8'h78, $sformatf("BYPASS shifted out %02h for 3c", value[7:0]));
      tap_ir(4'b0001);
      idcode_check("selected again");

      tap_ir(4'b1001);
      tap_dr(18, 64'h0, value);
      check(value[1:0] === 2'b00, $sformatf("MBIST_STAT %05h before any test", value[17:0]));

      // two groups in turn
      mbist_start(0, started);
      tap_dr(18, 64'h0, value);
      check(value[0] === 1'b0, "memory test done right after its start");
      mbist_poll(20000, status, done_cycle);
      mbist_expect_pass(status, "mode 0");
      check(done_cycle - started >= 10200,
            $sformatf("two groups in turn took only %0d cycles", done_cycle - started));
      if (status === 18'b11)
        $display("FIGURE mbist_cycles %0d", done_cycle - release_cycle);
      check(done_cycle - release_cycle < 40000, "memory test over 40,000 cycles");

      // scans through Pause-IR and Pause-DR, and an IR scan with no shift, which updates the
      // instruction with the captured 0001
      tap_scan_paused(1'b1, 4, 2, 64'hF, value);
      check(value[3:0] === 4'b0001, $sformatf("instruction register captured %b in a paused scan",
                                              value[3:0]));
      tap_dr(8, 64'h5A, value);
      check(value[7:0] === 8'hB4, $sformatf("BYPASS after a paused IR scan shifted out %02h for 5a",
                                            value[7:0]));
      tap_ir_unshifted();
      tap_scan_paused(1'b0, 32, 13, 64'h0, value);
      check(value[31:0] === IDCODE_VALUE,
            $sformatf("IDCODE after an IR scan with no shift, read through Pause-DR: %08h",
                      value[31:0]));

      // five clocks with tap_tms high reach Test-Logic-Reset, which selects IDCODE again
      tap_ir(4'b1111);
      tap_to_idle();
      idcode_check("after Test-Logic-Reset with BYPASS selected");

      // a stuck read bit in every SRAM of one size fails those SRAMs and no other; the second
      // test also shows that a start clears the fail bits of the first
      mbist_fault(FAULT_512X64, 3, 16'h0FFF);
      mbist_fault(FAULT_256X32, 2, 16'hF000);

      sram_lost();
      wait_cycles(20);
    endtask

    task mbist_fault(input sram_fault_t fault, input int mode, input logic [15:0] failing);
      logic [17:0] status;
      longint unsigned started;
      longint unsigned done_cycle;
      sram_fault = fault;
      mbist_start(mode, started);
      mbist_poll(8000, status, done_cycle);
      sram_fault = FAULT_NONE;
      check(status === {failing, 2'b01},
            $sformatf("mode %0d test with %s: MBIST_STAT %05h, expected %05h", mode, fault.name(),
                      status, {failing, 2'b01}));
      check(done_cycle - started < 7000,
            $sformatf("mode %0d test with %s took %0d cycles", mode, fault.name(),
                      done_cycle - started));
    endtask

    task background_reads();
      logic [31:0] value;
      logic [1:0] resp;
      bit done;
      while (reader_on && drive_rst_n) begin
        axi_read(A_SMP_COUNT, value, resp, done);
        wait_cycles(random_range(0, 6));
      end
    endtask

    task reset_values(input string when);
      logic [31:0] value;
      reg_expect(A_STATUS, 32'h0, $sformatf("STATUS %s", when));
      reg_expect(A_IRQ_STATUS, 32'h0, $sformatf("IRQ_STATUS %s", when));
      reg_expect(A_IRQ_ENABLE, 32'h0, $sformatf("IRQ_ENABLE %s", when));
      reg_expect(A_SNAP_THRESH, 32'h2, $sformatf("SNAP_THRESH %s", when));
      reg_expect(A_SNAP_TIME0, 32'h0, $sformatf("SNAP_TIME0 %s", when));
      reg_expect(A_SNAP_TIME1, 32'h0, $sformatf("SNAP_TIME1 %s", when));
      reg_expect(A_RPL_INTERVAL, 32'h0, $sformatf("RPL_INTERVAL %s", when));
      reg_expect(A_NONCE0 + 16'h4, 32'h0, $sformatf("NONCE1 %s", when));
      reg_expect(A_CTR, 32'h0, $sformatf("CTR %s", when));
      reg_expect(A_CHIP_RADDR, 32'h0, $sformatf("CHIP_RADDR %s", when));
      for (int p = 0; p < 4; p++) begin
        reg_expect(chan_addr(p, random_below(channels), REG_CFG), 32'h0, $sformatf("CFG %s", when));
        reg_expect(chan_addr(p, random_below(channels), REG_CODE_RATE), 32'h0,
                   $sformatf("CODE_RATE %s", when));
        reg_expect(chan_addr(p, random_below(channels), REG_STATUS), 32'h0,
                   $sformatf("channel STATUS %s", when));
        reg_expect(part_base(p) + REG_DROPS, 32'h0, $sformatf("DROPS %s", when));
        reg_expect(part_base(p) + REG_CODE_ADDR, 32'h0, $sformatf("CODE_ADDR %s", when));
        reg_expect(part_base(p) + REG_RPL_CTRL, 32'h0, $sformatf("RPL_CTRL %s", when));
        reg_expect(part_base(p) + REG_RPL_CHIP, 32'h0, $sformatf("RPL_CHIP %s", when));
      end
      reg_read(A_SMP_COUNT, value);
      check(int'(value) >= ar_sample - count_base - 1 && int'(value) <= r_sample - count_base + 1,
            $sformatf("SMP_COUNT %s reads %0d, %0d samples since the reset", when, value,
                      r_sample - count_base));
    endtask

    // rst_n low for exactly 8 cycles, released right after a sample, with a write presented in
    // the cycle the reset ends
    task reset_with_access(input logic [15:0] addr, input logic [31:0] data);
      logic [1:0] resp;
      bit done;
      logic [31:0] value;
      to_negedge();
      while (smp_phase != 1)
        @(negedge clk);
      drive_rst_n = 1'b0;
      -> drive_change;
      repeat (8) @(negedge clk);
      release_core();
      axi_write(addr, data, 4'hF, resp, done, 1'b1);
      check(done && resp === 2'b00, $sformatf("write in the first cycle after reset: done %0d, response %0d",
                                              done, resp));
      $display("note: first write after reset accepted %0d cycles after the release",
               aw_cycle - release_cycle);
      reg_read(addr, value);
      check(value === data, $sformatf("register %04h reads %08h after the first write, expected %08h",
                                      addr, value, data));
    endtask

    task test_resets();
      int lat;
      logic [31:0] value;
      bit tdo;
      real offsets[5] = '{400.0, 34.0, 46.0, 54.0, 62.0};
      watchdog_cycles = 50000;
      start_run();
      program_key();

      // tracking, watched through the TAP reset that follows
      for (int c = 0; c < 4; c++)
        chan_near_epoch(0, c, l5_fast_rate(), random_range(24, 64));
      for (int c = 0; c < 2; c++)
        e1_near_epoch(1, c, e1_fast_rate(), random_range(24, 64), 2400);
      wait_settled(4000);

      // tap_trst_n alone in the middle of a DR shift
      reg_write(A_NONCE0, 32'h1357_9BDF);
      tap_to_idle();
      tap_ir(4'b0001);
      tap_clock(1'b1, 1'b0, tdo);
      tap_clock(1'b0, 1'b0, tdo);
      tap_clock(1'b0, 1'b0, tdo);
      repeat (10) tap_clock(1'b0, 1'b1, tdo);
      tap_trst_pulse();
      tap_clock(1'b1, 1'b0, tdo);
      tap_clock(1'b1, 1'b0, tdo);
      tap_clock(1'b0, 1'b0, tdo);
      idcode_check("after tap_trst_n in Shift-DR");
      tap_reset_release();
      reg_expect(A_NONCE0, 32'h1357_9BDF, "NONCE0 after a TAP reset");
      reg_expect(chan_addr(0, 1, REG_CFG), 32'h1, "CFG after a TAP reset", 32'h1);

      // both resets together, each for its own minimum
      tap_ir(4'b1001);
      to_negedge();
      while (smp_phase != 1)
        @(negedge clk);
      drive_rst_n = 1'b0;
      drive_trst_n = 1'b0;
      -> drive_change;
      tms_next = 1'b1;
      repeat (16) @(negedge clk);
      drive_trst_n = 1'b1;
      -> drive_change;
      tap_state = TLR;
      release_core();
      reset_values("after both resets");
      tap_clock(1'b1, 1'b0, tdo);
      tap_clock(1'b1, 1'b0, tdo);
      tap_clock(1'b0, 1'b0, tdo);
      idcode_check("after both resets");
      reg_write(A_IRQ_ENABLE, 32'h3F);

      // rst_n in each cycle of a partition write and of a partition read
      reg_write(chan_addr(1, 3, REG_CARR_RATE), 32'h0123_4567);
      lat = int'(b_cycle - aw_cycle);
      $display("note: partition write takes %0d cycles from address to response", lat);
      for (int d = 0; d <= lat + 2; d++)
        sweep_write_reset(d);
      reg_read(chan_addr(2, 5, REG_CODE_PHASE), value);
      lat = int'(r_cycle - ar_cycle);
      $display("note: partition read takes %0d cycles from address to data", lat);
      for (int d = 0; d <= lat + 2; d++)
        sweep_read_reset(d);
      reg_write(A_IRQ_ENABLE, 32'h3F);

      // tap_trst_n in each cycle of the memory test start crossing
      // the first pulse comes long after the crossing, so that test must run and leaves done set,
      // and a start lost later shows at once as done still set
      foreach (offsets[k])
        sweep_tap_reset(offsets[k], 3 - k % 3);
      sram_lost();
      reset_behind_records();
    endtask

    // rst_n while the records of a capture fill the stopped stream, then tracking and a capture
    // again, checked from the first sample after the release
    task reset_behind_records();
      int b;
      reg_write(A_IRQ_ENABLE, 32'h3F);
      for (int p = 0; p < 4; p++)
        for (int l = 0; l < lanes; l++)
          chan_near_epoch(p, 4 * l + 1, l5_fast_rate(), random_range(24, 64));
      wait_settled(4000);
      ready_mode = 0;
      capture(b);
      status_expect(32'h11, 32'h11, "with records waiting in a stopped stream");
      reset_core(8);
      reset_values("after rst_n with records in a stopped stream");
      ready_mode = 1;
      reg_write(A_IRQ_ENABLE, 32'h3F);
      for (int p = 0; p < 4; p++)
        for (int l = 0; l < lanes; l++)
          chan_near_epoch(p, 4 * l + 2, l5_fast_rate(), random_range(24, 64));
      wait_settled(4000);
      capture(b);
      check(b == 0, "capture after rst_n not in buffer 0");
      wait_cycles(600);
    endtask

    // rst_n asserted d cycles after the address handshake of a partition write
    task sweep_write_reset(input int d);
      logic [1:0] resp;
      bit done;
      logic [31:0] value;
      logic [15:0] addr;
      addr = chan_addr(1, 3, REG_CARR_RATE);
      fork
        axi_write(addr, 32'h0ABC_0000 + 32'(d), 4'hF, resp, done);
        begin
          to_negedge();
          while (!(drive_awvalid && s_axi_awready === 1'b1 && aclk_phase === 1'b1))
            @(negedge clk);
          repeat (d + 1) @(negedge clk);
          drive_rst_n = 1'b0;
          -> drive_change;
        end
      join
      repeat (8) @(negedge clk);
      while (smp_phase != 1)
        @(negedge clk);
      release_core();
      axi_read(addr, value, resp, done, 1'b1);
      check(done && resp === 2'b00 && value === 32'h0,
            $sformatf("write cut by reset %0d cycles in: register reads %08h (response %0d)", d,
                      value, resp));
      reg_write(addr, 32'h0055_0000 + 32'(d));
      reg_expect(addr, 32'h0055_0000 + 32'(d), "CARR_RATE after a write cut by reset");
      tracker(1, 3).reset(samples.size());
      reg_write(addr, 32'h0);
    endtask

    task sweep_read_reset(input int d);
      logic [1:0] resp;
      bit done;
      logic [31:0] value;
      logic [15:0] addr;
      addr = chan_addr(2, 5, REG_CODE_PHASE);
      fork
        axi_read(addr, value, resp, done);
        begin
          to_negedge();
          while (!(drive_arvalid && s_axi_arready === 1'b1 && aclk_phase === 1'b1))
            @(negedge clk);
          repeat (d + 1) @(negedge clk);
          drive_rst_n = 1'b0;
          -> drive_change;
        end
      join
      check(!done || d > 0, "read completed although reset came first");
      repeat (8) @(negedge clk);
      while (smp_phase != 1)
        @(negedge clk);
      release_core();
      axi_write(addr, 32'h0000_1000 + 32'(d), 4'hF, resp, done, 1'b1);
      check(done && resp === 2'b00, $sformatf("write after a read cut by reset %0d cycles in", d));
      reg_expect(addr, 32'h0000_1000 + 32'(d), "CODE_PHASE after a read cut by reset");
      tracker(2, 5).reset(samples.size());
      reg_write(addr, 32'h0);
    endtask

    // tap_trst_n pulsed `offset` ns after the rising edge that enters Update-DR of MBIST_CTRL
    task sweep_tap_reset(input real offset, input int mode);
      logic [63:0] value;
      logic [17:0] status;
      longint unsigned started;
      longint unsigned done_cycle;
      bit tdo;
      tap_to_idle();
      tap_ir(4'b1000);
      tap_dr(3, 64'(1 | mode << 1), value, 1'b1);
      started = cycle;
      tms_next = 1'b0;
      #(offset);
      drive_trst_n = 1'b0;
      -> drive_change;
      tms_next = 1'b1;
      #120.0;
      drive_trst_n = 1'b1;
      -> drive_change;
      tap_state = TLR;
      tap_clock(1'b1, 1'b0, tdo);
      tap_clock(1'b1, 1'b0, tdo);
      tap_clock(1'b0, 1'b0, tdo);
      idcode_check($sformatf("after tap_trst_n %0.0f ns into Update-DR", offset));
      tap_ir(4'b1001);
      tap_dr(18, 64'h0, value);
      if (value[0] === 1'b1 && offset < 50.0) begin
        $display("note: tap_trst_n %0.0f ns into Update-DR came before the start", offset);
      end else if (value[0] === 1'b1) begin
        fail($sformatf("memory test not started by an Update-DR that ended %0.0f ns before tap_trst_n",
                       offset - 50.0));
      end else begin
        mbist_poll(10000, status, done_cycle);
        mbist_expect_pass(status, $sformatf("mode %0d test with tap_trst_n %0.0f ns into Update-DR",
                                            mode, offset));
        check(done_cycle - started >= 5100 && done_cycle - started < 7000,
              $sformatf("mode %0d took %0d cycles", mode, done_cycle - started));
      end
    endtask

    // two captures before either is replayed, with every refusal around captures, passes and
    // chip commands, and results held back by the stream
    task test_dr1();
      int b0;
      int b1;
      logic [31:0] value;
      logic [31:0] saved;
      longint unsigned started;
      trk_replay_start_t later[4];
      logic [31:0] held_bits[4];
      watchdog_cycles = 115000;
      start_run();
      program_key();

      // slow epochs, so that the stream can stop for a capture without losing records
      for (int p = 0; p < 4; p++) begin
        e1_near_epoch(p, 0, 28'h085_F000, random_range(24, 64), 1000);
        chan_near_epoch(p, 1, l5_fast_rate(), random_range(24, 64));
      end
      wait_settled(4000);

      // the first capture, with its records held in the stream
      ready_mode = 0;
      capture(b0);
      check(b0 == 0, "first capture not in buffer 0");
      status_expect(32'h01, 32'h03, "with a capture into buffer 0");
      command(A_SNAP_CMD, 32'h1, 1'b1, "capture while a capture runs");
      reg_expect(A_SNAP_TIME0, 32'(mark_sample[0] - count_base), "SNAP_TIME0 after a refused capture");
      command(A_RPL_CMD, replay_command_word(0, 0, 0), 1'b1, "pass of the buffer being captured");
      command(A_RPL_CMD, replay_command_word(1, 0, 0), 1'b1, "pass of a buffer not held");

      // chips for both halves, with the chip command refusals
      reg_read(A_CTR, saved);
      command(A_CHIP_CMD, chip_command_word(0, 0, 0, 0), 1'b1, "chip command of no blocks");
      reg_expect(A_CTR, saved, "CTR after a chip command of no blocks");
      chip_start(0, 0, 0, 32);
      command(A_CHIP_CMD, chip_command_word(1, 1, 0, 4), 1'b1, "chip command while one runs");
      wait_irq(IRQ_CHIP_DONE, 6000, "chip command done");
      reg_expect(A_CTR, ctr_mirror, "CTR after a refused chip command");
      for (int p = 1; p < 4; p++)
        chip_fill(p, 0);
      for (int p = 0; p < 4; p++)
        chip_fill(p, 1);
      chip_check(1, 1, random_below(128));
      chip_check(3, 0, random_below(128));
      capture_wait(b0);
      status_expect(32'h14, 32'h1D, "with records waiting");
      command(A_SNAP_CMD, 32'h1, 1'b1, "capture while records are pending");
      ready_mode = 1;
      wait_cycles(600);
      status_expect(32'h04, 32'h1D, "after the records left");

      // the second capture, with another threshold
      threshold_mirror = 3'(random_range(0, 7));
      reg_write(A_SNAP_THRESH, 32'(threshold_mirror));
      capture(b1);
      check(b1 == 1, "second capture not in buffer 1");
      capture_wait(b1);
      status_expect(32'h0C, 32'h1D, "with both buffers held");
      command(A_SNAP_CMD, 32'h1, 1'b1, "capture with both buffers held");

      // buffer 0 in E1; a pass of buffer 1 in L5 is queued before its start state is loaded
      for (int p = 0; p < 4; p++)
        replay_stage(p, start_from_record(b0, p, 0, 1'b0));
      irq_seen[IRQ_PASS_STARTED] = 1'b0;
      replay_start(b0, 0, 0);
      wait_irq(IRQ_PASS_STARTED, 2000, "pass started");
      started = cycle;
      release_buffer(0, 1'b1, "release of the buffer a pass reads");
      reg_read(A_CTR, saved);
      command(A_CHIP_CMD, chip_command_word(2, 0, 8, 1), 1'b1,
              "chip command for the half of the active pass");
      for (int p = 0; p < 4; p++) begin
        later[p] = start_from_record(b1, p, 1, 1'b1);
        staged[p] = later[p];
      end
      replay_start(b1, 1, 1);
      status_expect(32'h6C, 32'h6C, "with a pass active and one queued");
      command(A_RPL_CMD, replay_command_word(b0, 0, 0), 1'b1, "pass command with one queued");
      command(A_CHIP_CMD, chip_command_word(3, 1, 0, 1), 1'b1,
              "chip command for the half of the queued pass");
      reg_expect(A_CTR, saved, "CTR after refused chip commands");
      release_buffer(1, 1'b1, "release of the buffer a queued pass reads");

      // the stream stops before the first pass ends and stays stopped past the second
      while (cycle - started < 7600)
        @(negedge clk);
      ready_mode = 0;
      wait_irq(IRQ_PASS_DONE, 4000, "pass done");
      wait_cycles(400);
      irq_poll();
      check(!irq_seen[IRQ_PASS_STARTED], "queued pass started without its start state");
      status_expect(32'h40, 32'h60, "with a pass waiting for its start state");
      for (int p = 0; p < 4; p++)
        replay_stage(p, later[p]);
      wait_irq(IRQ_PASS_STARTED, 2000, "queued pass started");
      reg_read(A_RPL_INTERVAL, value);
      check(value > 32'd8192 && value < 32'd12000,
            $sformatf("RPL_INTERVAL %0d for a pass that waited for its start state", value));
      wait_irq(IRQ_PASS_DONE, 12000, "queued pass done");
      wait_cycles(1500);

      // how many results leave their holding registers into a stopped stream is left to the
      // design, so the status bits are checked against each other
      reg_read(A_STATUS, value);
      saved = 0;
      for (int p = 0; p < 4; p++) begin
        reg_read(part_base(p) + REG_RPL_CTRL, held_bits[p]);
        check(held_bits[p][2:0] == 3'b000 || held_bits[p][2:0] == 3'b010,
              $sformatf("RPL_CTRL of partition %0d reads %08h after both passes", p, held_bits[p]));
        saved |= 32'(held_bits[p][1]);
      end
      check(value[9] == saved[0] && value[6:5] == 2'b00,
            $sformatf("STATUS %08h against result-held bits %0d in a stopped stream", value, saved));
      $display("note: %0d partitions hold a result while the stream is stopped",
               held_bits[0][1] + held_bits[1][1] + held_bits[2][1] + held_bits[3][1]);
      ready_mode = 1;
      wait_replay_results(3000);
      status_expect(32'h0C, 32'h3FD, "after the results left");
      for (int p = 0; p < 4; p++)
        reg_expect(part_base(p) + REG_RPL_CTRL, 32'h0, "RPL_CTRL after the results left");

      // a release, then a capture into the lowest free buffer
      release_buffer(0, 1'b0, "release of buffer 0");
      status_expect(32'h08, 32'h3FD, "with buffer 1 held");
      capture(b0);
      check(b0 == 0, "capture with buffer 1 held not in buffer 0");
      status_expect(32'h09, 32'h0B, "with a capture into buffer 0 and buffer 1 held");

      // rst_n alone for exactly 8 cycles while a capture, a pass, a chip command, bus reads and
      // a stalling stream run, with a write in the cycle the reset ends
      for (int p = 0; p < 4; p++)
        replay_stage(p, random_start(1'b0));
      replay_start(b1, 0, 0);
      wait_irq(IRQ_PASS_STARTED, 2000, "pass started");
      chip_start(2, 1, 0, 32);
      ready_mode = 2;
      reader_on = 1'b1;
      fork
        background_reads();
      join_none
      wait_cycles(700);
      status_expect(32'h29, 32'h2B, "before the reset");
      reader_on = 1'b0;
      reset_with_access(A_NONCE0, 32'h0BAD_F00D);
      ready_mode = 1;
      wait_cycles(40);
      reset_values("after rst_n in mid-traffic");
      reg_write(A_IRQ_ENABLE, 32'h3F);
      for (int p = 0; p < 4; p++)
        chan_near_epoch(p, 2, l5_fast_rate(), random_range(24, 64));
      wait_settled(2000);
    endtask

    // coinciding epochs in one partition, then a stream stalled for over a millisecond
    task test_dr4();
      logic [27:0] rate;
      int lead;
      int lag[];
      int chip;
      int epoch;
      int epochs;
      logic [27:0] phase;
      logic [31:0] value;
      logic [12:0] xb[];
      longint unsigned stall_start;
      chan_cand ahead;
      chan_tracker watched;
      int lo_drops;
      int hi_drops;
      int least;
      int most;
      int b;
      int p;
      int probe;
      int watched_parts[2];
      watchdog_cycles = 160000;
      start_run();
      rate = 28'h1F0_0000;
      lead = 240;
      epoch = E1_EPOCH_CHIPS * random_range(1, 4);
      code_load(0, 0, 64);
      lag = new[channels];
      xb = new[channels];

      // Partition 2 measures when each enable of a burst takes effect. Its accesses cross two
      // merge stages of the read return as those of partition 0 do, so every write of its burst
      // takes as long.
      probe = 2;
      watched_parts = '{0, probe};
      for (int c = 0; c < channels; c++) begin
        xb[c] = 13'(random32());
        near_epoch_start(1'b1, rate, lead, L5_CHIPS, chip, phase);
        chan_setup(probe, c, 1'b1, 28'(random32()), rate, 28'(random32()), phase, chip, xb[c],
                   1'b0);
      end
      enable_burst(probe);
      wait_settled(6000);
      for (int c = 0; c < channels; c++)
        lag[c] = tracker(probe, c).cands[0].chosen[$] - tracker(probe, 0).cands[0].chosen[$];

      // partition 0 gives each channel the head start its enable lags by
      for (int c = 0; c < channels; c++) begin
        near_epoch_start(c >= 1, rate, lead - lag[c], c >= 1 ? L5_CHIPS : epoch, chip, phase);
        chan_setup(0, c, c >= 1, 28'(random32()), rate, 28'(random32()), phase, chip, xb[c], 1'b0);
      end
      enable_burst(0);
      wait_settled(6000);
      epochs = 0;
      for (int c = 0; c < channels; c++)
        if (tracker(0, c).cands[0].last_epoch == tracker(0, 0).cands[0].last_epoch)
          epochs++;
      check(epochs == channels, $sformatf("bench: only %0d of %0d first epochs fell in one sample",
                                          epochs, channels));
      reg_expect(part_base(0) + REG_DROPS, 32'h0, "DROPS after coinciding epochs");
      for (int c = 0; c < channels; c++)
        reg_expect(chan_addr(0, c, REG_STATUS), 32'h0, "channel STATUS after coinciding epochs");

      // only the E1 channel of partition 0 runs through the stall
      for (int c = 0; c < channels; c++) begin
        chan_write(probe, c, REG_CFG, {3'b0, xb[c], 14'b0, 1'b1, 1'b0});
        if (c >= 1)
          chan_write(0, c, REG_CFG, {3'b0, xb[c], 14'b0, 1'b1, 1'b0});
      end

      // the stream stops for 126,000 cycles; the records of a capture fill the stream first, so the
      // tracking records wait in their holding registers
      ready_mode = 0;
      capture(b);
      stall_start = cycle;
      while (cycle - stall_start < 126000)
        @(negedge clk);
      foreach (watched_parts[k]) begin
        p = watched_parts[k];
        for (int c = 0; c < channels; c++) begin
          ahead = projected(p, c);
          reg_read(chan_addr(p, c, REG_STATUS), value);
          check(value[31:3] == 0 && (!value[2] || ahead.m.snap_pending)
                && (!value[1] || ahead.m.dump_full) && (!value[0] || ahead.m.overrun),
                $sformatf("STATUS of channel %0d.%0d in a stalled stream reads %08h, model pending %0d full %0d overrun %0d",
                          p, c, value, ahead.m.snap_pending, ahead.m.dump_full, ahead.m.overrun));
        end
        reg_read(part_base(p) + REG_DROPS, value);
        check(value <= 32'(expected_drops(p)) && (value > 0 || p > 0),
              $sformatf("DROPS of partition %0d in a stalled stream reads %0d, at most %0d expected",
                        p, value, expected_drops(p)));
      end
      check(expected_drops(0) > 0, "bench: no record dropped in the stall");
      status_expect(32'h100, 32'h100, "with channels overrun");
      irq_poll();
      check(irq_seen[IRQ_OVERRUN], "no overrun interrupt");

      // the held records leave with the overrun bit
      account("after the stall");
      foreach (watched_parts[k]) begin
        p = watched_parts[k];
        lo_drops = 0;
        hi_drops = 0;
        for (int c = 0; c < channels; c++) begin
          watched = tracker(p, c);
          least = 1 << 30;
          most = 0;
          foreach (watched.cands[i]) begin
            if (watched.cands[i].drops < least)
              least = watched.cands[i].drops;
            if (watched.cands[i].drops > most)
              most = watched.cands[i].drops;
          end
          lo_drops += least;
          hi_drops += most;
        end
        reg_read(part_base(p) + REG_DROPS, value);
        check(value >= lo_drops && value <= hi_drops,
              $sformatf("DROPS of partition %0d after the stall reads %0d, expected %0d to %0d", p,
                        value, lo_drops, hi_drops));
        $display("note: partition %0d dropped %0d records in the stall", p, value);
        reg_write(part_base(p) + REG_DROPS, 32'h1);
        reg_expect(part_base(p) + REG_DROPS, 32'h0, "DROPS after a write");
        chan_write(p, 0, REG_STATUS, 32'h1);
        reg_expect(chan_addr(p, 0, REG_STATUS), 32'h0, "channel STATUS after clearing overrun");
      end
      status_expect(32'h0, 32'h100, "after every overrun bit is cleared");
    endtask

    // one enable write after another, started at the same phase of the sample and aclk cycles
    task enable_burst(input int p);
      to_negedge();
      while (!(smp_phase == 0 && aclk_phase === 1'b1))
        @(negedge clk);
      for (int c = 0; c < channels; c++)
        chan_write(p, c, REG_CFG, {3'b0, tracker(p, c).model().xb_init, 14'b0,
                                   tracker(p, c).model().band, 1'b1});
    endtask

    // Slots 2 and 3 of lane 1 in partitions 0 and 1 drive the I and the Q sums of their lane to the
    // upper limit in partition 0 and to the lower one in partition 1.
    function automatic bit lane_limit_channel(int p, int c);
      return p < 2 && (c == 6 || c == 7);
    endfunction

    // a memory test in full tracking, then rst_n in a memory test
    task test_dr6();
      logic [63:0] value;
      logic [17:0] status;
      longint unsigned started;
      longint unsigned done_cycle;
      int late;
      int limit_part[$];
      int limit_chan[$];
      bit limit_low[$];
      bit limit_q[$];
      int arrivals[$];
      int index;
      bit all_in;
      watchdog_cycles = 60000;
      ready_mode = 2;
      start_run();
      watchdog_cycles = 30000 + 3000 * channels;
      program_key();

      // the last lane and the channel before it start late, and E1 runs on channel 0 and on the
      // odd channel two below them, one in each code SRAM
      late = channels - 5;
      for (int p = 0; p < 4; p++)
        for (int c = 0; c < late; c++)
          if (lane_limit_channel(p, c))
            continue;
          else if (c == 0 || c == late - 2)
            e1_near_epoch(p, c, e1_fast_rate(), random_range(24, 64), 1500);
          else
            chan_near_epoch(p, c, l5_fast_rate(), random_range(24, 64));
      wait_settled(4000);

      // The late channels reach their first epoch in the memory test, but for those whose chip of
      // constant samples drives their accumulators to a limit, which ends after the test: channel
      // late of partitions 2 (upper) and 3 (lower), and the four of lane 1 above.
      for (int p = 0; p < 4; p++)
        for (int c = late; c < channels; c++)
          if ((c > late || p < 2) && !lane_limit_channel(p, c))
            chan_near_epoch(p, c, l5_fast_rate(), random_range(1500, 2200));
      limit_part = '{2, 3, 0, 0, 1, 1};
      limit_chan = '{late, late, 6, 7, 6, 7};
      limit_low = '{1'b0, 1'b1, 1'b0, 1'b0, 1'b1, 1'b1};
      limit_q = '{1'b0, 1'b0, 1'b0, 1'b1, 1'b0, 1'b1};
      foreach (limit_part[k]) begin
        arrivals.push_back(track_arrivals[channel_index(limit_part[k], limit_chan[k])]);
        saturating_channel(limit_part[k], limit_chan[k], limit_low[k], limit_q[k]);
      end
      wait_samples_until(samples.size() + 150);
      sample_constant = 16'h7777;
      sample_constant_mode = 1'b1;

      // the code memory is taken from the E1 channels
      tap_to_idle();
      mbist_start(0, started);
      foreach (trackers[i])
        if (trackers[i].model().enable && !trackers[i].model().band)
          trackers[i].lost = 1'b1;
      sram_lost();
      mbist_poll(20000, status, done_cycle);
      mbist_expect_pass(status, "memory test in full tracking");
      $display("note: memory test in full tracking took %0d cycles", done_cycle - started);
      do begin
        @(negedge clk);
        all_in = 1'b1;
        foreach (limit_part[k])
          if (track_arrivals[channel_index(limit_part[k], limit_chan[k])] == arrivals[k])
            all_in = 1'b0;
      end while (!all_in && cycle - started < 20000);
      sample_constant_mode = 1'b0;
      check(saturated_high > 0 && saturated_low > 0,
            $sformatf("bench: %0d records reached the upper and %0d the lower limit",
                      saturated_high, saturated_low));
      foreach (limit_part[k]) begin
        index = channel_index(limit_part[k], limit_chan[k]);
        check(high_sums[index] == (limit_low[k] ? 6'b0 : limit_q[k] ? 6'b101010 : 6'b010101)
              && low_sums[index] == (!limit_low[k] ? 6'b0 : limit_q[k] ? 6'b101010 : 6'b010101),
              $sformatf("bench: channel %0d.%0d has sums %06b at the upper and %06b at the lower limit, expected the %s sums at the %s",
                        limit_part[k], limit_chan[k], high_sums[index], low_sums[index],
                        limit_q[k] ? "Q" : "I", limit_low[k] ? "lower" : "upper"));
      end

      // rst_n stops a second test
      mbist_start(0, started);
      wait_cycles(1500);
      reset_core(8);
      wait_cycles(8);
      tap_dr(18, 64'h0, value);
      check(value[1:0] === 2'b00, $sformatf("MBIST_STAT %05h after rst_n stopped a test",
                                            value[17:0]));
      reg_write(A_IRQ_ENABLE, 32'h3F);

      // normal operation again
      for (int p = 0; p < 4; p++) begin
        code_load(p, 64 * 3 + 10, 4);
        code_check(p, 64 * 3 + 11);
        code_check(p, 64 * 3 + 13);
      end
      program_key();
      chip_fill(2, 1);
      chip_check(2, 1, random_below(128));
      chip_check(2, 1, random_below(128));
      for (int p = 0; p < 4; p++) begin
        e1_near_epoch(p, late, e1_fast_rate(), random_range(24, 64), 600);
        chan_near_epoch(p, late + 1, l5_fast_rate(), random_range(24, 64));
      end
      wait_settled(4000);
      window_rounds();
    endtask

    // An L5 channel whose chip before the epoch lasts 3,400 samples, so that a chip of level 45
    // passes the limit. The chip and its neighbours, which the early and late sums take, are 1
    // when negative is set. The carrier stands at index 0, where the I sums take 45 a sample, or
    // at index 6, where the Q sums do.
    task saturating_channel(input int p, input int c, input bit negative, input bit quadrature);
      logic [27:0] slow;
      logic [27:0] phase;
      logic [12:0] xb;
      logic [12:0] xa_end;
      logic [12:0] xb_end;
      logic last_chip;
      logic before_last;
      slow = 28'(32'h1000_0000 / 3400);
      phase = 28'(29'h1000_0000 - 29'd100 * 29'(slow));
      do begin
        xb = 13'(random32());
        l5_state(xb, L5_CHIPS - 1, xa_end, xb_end, before_last);
        l5_state(xb, 0, xa_end, xb_end, last_chip);
      end while (before_last != negative || last_chip != negative
                 || (xa_end[12] ^ xb_end[12]) != negative);
      chan_setup(p, c, 1'b1, 28'h0, slow, quadrature ? 28'hC00_0000 : 28'h0, phase, 10228, xb,
                 1'b1);
    endtask

    // the register map seen from the bus
    task rw_case(input logic [15:0] addr, input logic [31:0] mask, input string name);
      logic [31:0] pattern;
      pattern = random32();
      reg_write(addr, 32'hFFFF_FFFF);
      reg_expect(addr, mask, $sformatf("%s after writing ones", name));
      reg_write(addr, pattern);
      reg_expect(addr, pattern & mask, $sformatf("%s after writing %08h", name, pattern));
      reg_write(addr, 32'h0);
      reg_expect(addr, 32'h0, $sformatf("%s after writing zero", name));
    endtask

    task ro_case(input logic [15:0] addr, input logic [31:0] value, input string name);
      reg_expect(addr, value, name);
      reg_write(addr, ~value);
      reg_expect(addr, value, $sformatf("%s after a write", name));
    endtask

    task chan_rw_case(input int p, input int c, input logic [4:0] offset,
                      input logic [31:0] mask, input string name);
      chan_write(p, c, offset, 32'hFFFF_FFFF);
      reg_expect(chan_addr(p, c, offset), mask, $sformatf("%s of channel %0d.%0d after writing ones",
                                                          name, p, c));
    endtask

    task channel_masks(input int p, input int c);
      chan_write(p, c, REG_CFG, 32'hFFFF_FFFE);
      reg_expect(chan_addr(p, c, REG_CFG), 32'h1FFF_0002,
                 $sformatf("CFG of channel %0d.%0d after writing ones but enable", p, c));
      chan_rw_case(p, c, REG_CARR_RATE, 32'h0FFF_FFFF, "CARR_RATE");
      chan_rw_case(p, c, REG_CODE_RATE, 32'h0FFF_FFFF, "CODE_RATE");
      chan_rw_case(p, c, REG_CARR_PHASE, 32'h0FFF_FFFF, "CARR_PHASE");
      chan_rw_case(p, c, REG_CODE_PHASE, 32'h0FFF_FFFF, "CODE_PHASE");
      chan_rw_case(p, c, REG_CHIP, 32'h0001_3FFF, "L5 CHIP");
      chan_rw_case(p, c, REG_LFSR, 32'h1FFF_1FFF, "LFSR");
      chan_rw_case(p, c, REG_STATUS, 32'h0, "STATUS");
      chan_write(p, c, REG_CFG, 32'h0);

      // c[n+2] follows the code memory, so bit 19 is left out
      chan_write(p, c, REG_CHIP, 32'hFFFF_FFFF);
      reg_expect(chan_addr(p, c, REG_CHIP), 32'h0007_0FFF,
                 $sformatf("E1 CHIP of channel %0d.%0d after writing ones", p, c), 32'hFFF7_FFFF);
      for (int r = 1; r < 7; r++)
        chan_write(p, c, 5'(4 * r), 32'h0);
    endtask

    // On a disabled L5 channel a CHIP write leaves the code generator as it was, and an LFSR write
    // the chip count. Each write carries the complement of the other register's bits, so that a
    // load of the wrong fields shows in every bit.
    task chip_and_lfsr_apart(input int p, input int c);
      logic [31:0] lfsr;
      logic [31:0] chip;
      lfsr = random32() & 32'h1FFF_1FFF;
      chip = {15'b0, 1'(random32()), 2'b0, 1'(random32()), ~lfsr[12:0]};
      chan_write(p, c, REG_CFG, 32'h2);
      chan_write(p, c, REG_LFSR, lfsr);
      chan_write(p, c, REG_CHIP, chip);
      reg_expect(chan_addr(p, c, REG_LFSR), lfsr,
                 $sformatf("LFSR of channel %0d.%0d after a CHIP write", p, c));
      lfsr = {3'b0, 13'(random32()), 3'b0, ~chip[12:0]};
      chan_write(p, c, REG_LFSR, lfsr);
      reg_expect(chan_addr(p, c, REG_CHIP), chip,
                 $sformatf("CHIP of channel %0d.%0d after an LFSR write", p, c));
      reg_expect(chan_addr(p, c, REG_LFSR), lfsr,
                 $sformatf("LFSR of channel %0d.%0d after a second LFSR write", p, c));
      chan_write(p, c, REG_CFG, 32'h0);
    endtask

    // a write and a read presented on the same aclk edge
    task axi_together(input logic [15:0] waddr, input logic [31:0] wdata,
                      input logic [15:0] raddr, output logic [31:0] rdata);
      bit ok;
      bit aw_done;
      bit w_done;
      bit ar_done;
      bit b_done;
      bit r_done;
      longint unsigned b_at;
      longint unsigned r_at;
      int edges;
      bus_get();
      to_pre_edge(ok);
      drive_awaddr = waddr;
      drive_wdata = wdata;
      drive_wstrb = 4'hF;
      drive_araddr = raddr;
      drive_awvalid = 1'b1;
      drive_wvalid = 1'b1;
      drive_arvalid = 1'b1;
      drive_bready = 1'b1;
      drive_rready = 1'b1;
      -> drive_change;
      {aw_done, w_done, ar_done, b_done, r_done} = '0;
      writes_open++;
      reads_open++;
      edges = 0;
      while (!(b_done && r_done) && edges < AXI_TIMEOUT) begin
        if (drive_awvalid && s_axi_awready === 1'b1)
          aw_done = 1'b1;
        if (drive_wvalid && s_axi_wready === 1'b1)
          w_done = 1'b1;
        if (drive_arvalid && s_axi_arready === 1'b1)
          ar_done = 1'b1;
        if (!b_done && s_axi_bvalid === 1'b1) begin
          b_done = 1'b1;
          b_at = cycle;
          check(s_axi_bresp === 2'b00, "write beside a read: error response");
        end
        if (!r_done && s_axi_rvalid === 1'b1) begin
          r_done = 1'b1;
          r_at = cycle;
          rdata = s_axi_rdata;
          check(s_axi_rresp === 2'b00, "read beside a write: error response");
        end
        @(negedge clk);
        if (aw_done)
          drive_awvalid = 1'b0;
        if (w_done)
          drive_wvalid = 1'b0;
        if (ar_done)
          drive_arvalid = 1'b0;
        if (b_done)
          drive_bready = 1'b0;
        if (r_done)
          drive_rready = 1'b0;
        -> drive_change;
        to_pre_edge(ok);
        edges++;
      end
      check(b_done && r_done, "write and read presented together did not both complete");
      check(b_at <= r_at, "read answered before the write presented with it");
      drive_awvalid = 1'b0;
      drive_wvalid = 1'b0;
      drive_arvalid = 1'b0;
      drive_bready = 1'b0;
      drive_rready = 1'b0;
      -> drive_change;
      writes_open--;
      reads_open--;
      bus_put();
    endtask

    task test_axi();
      logic [31:0] value;
      logic [31:0] saved;
      logic [15:0] addr;
      logic [15:0] holes[$];
      logic [31:0] mirror[logic [15:0]];
      logic [31:0] masks[logic [15:0]];
      logic [15:0] keys[$];
      watchdog_cycles = 90000;
      start_run();
      reg_write(A_IRQ_ENABLE, 32'h0);

      // top registers
      ro_case(A_ID, ID_VALUE, "ID");
      ro_case(A_CAPS, 32'h0004_0000 | 32'(16 * lanes) << 8 | 32'(lanes), "CAPS");
      ro_case(A_STATUS, 32'h0, "STATUS");
      reg_expect(A_IRQ_STATUS, 32'h0, "IRQ_STATUS at reset");
      reg_expect(A_IRQ_ENABLE, 32'h0, "IRQ_ENABLE at reset");
      rw_case(A_IRQ_ENABLE, 32'h3F, "IRQ_ENABLE");
      reg_read(A_SMP_COUNT, saved);
      reg_write(A_SMP_COUNT, 32'h0);
      reg_read(A_SMP_COUNT, value);
      check(value > saved, $sformatf("SMP_COUNT %0d after %0d and a write", value, saved));
      reg_write(A_SNAP_CMD, 32'h0);
      reg_expect(A_SNAP_CMD, 32'h0, "SNAP_CMD");
      reg_expect(A_SNAP_THRESH, 32'h2, "SNAP_THRESH at reset");
      rw_case(A_SNAP_THRESH, 32'h7, "SNAP_THRESH");
      reg_write(A_SNAP_THRESH, 32'h2);
      ro_case(A_SNAP_TIME0, 32'h0, "SNAP_TIME0");
      ro_case(A_SNAP_TIME1, 32'h0, "SNAP_TIME1");
      reg_write(A_RPL_CMD, 32'hFFFF_FFFE);
      reg_expect(A_RPL_CMD, 32'h0, "RPL_CMD");
      ro_case(A_RPL_INTERVAL, 32'h0, "RPL_INTERVAL");
      for (int k = 0; k < 4; k++) begin
        reg_write(A_KEY0 + 16'(4 * k), random32());
        reg_expect(A_KEY0 + 16'(4 * k), 32'h0, $sformatf("KEY%0d", k));
      end
      for (int k = 0; k < 3; k++) begin
        reg_expect(A_NONCE0 + 16'(4 * k), 32'h0, $sformatf("NONCE%0d at reset", k));
        rw_case(A_NONCE0 + 16'(4 * k), 32'hFFFF_FFFF, $sformatf("NONCE%0d", k));
      end
      reg_expect(A_CTR, 32'h0, "CTR at reset");
      rw_case(A_CTR, 32'hFFFF_FFFF, "CTR");
      reg_write(A_CHIP_CMD, 32'hFFFF_FFFE);
      reg_expect(A_CHIP_CMD, 32'h0, "CHIP_CMD");
      reg_expect(A_CTR, 32'h0, "CTR after a chip command word without start");
      ro_case(A_CHIP_RDATA, 32'h0, "CHIP_RDATA at reset");
      reg_expect(A_CHIP_RADDR, 32'h0, "CHIP_RADDR at reset");
      rw_case(A_CHIP_RADDR, 32'h3FF, "CHIP_RADDR");
      status_expect(32'h0, 32'hFFFF_FFFF, "after the top registers");
      irq_poll();
      check(irq_seen == 0, $sformatf("interrupts %02h raised by the register test", irq_seen));

      // partition registers
      for (int p = 0; p < 4; p++) begin
        for (int c = 0; c < channels; c++)
          for (int r = 0; r < 8; r++)
            reg_expect(chan_addr(p, c, 5'(4 * r)), 32'h0,
                       $sformatf("register %0d of channel %0d.%0d at reset", r, p, c));
        ro_case(part_base(p) + REG_CAPS, 32'(channels) << 8 | 32'(lanes), "partition CAPS");
        reg_expect(part_base(p) + REG_DROPS, 32'h0, "DROPS at reset");
        reg_write(part_base(p) + REG_DROPS, 32'hFFFF_FFFF);
        reg_expect(part_base(p) + REG_DROPS, 32'h0, "DROPS after a write");
        reg_expect(part_base(p) + REG_CODE_RLO, 32'h0, "CODE_RLO at reset");
        reg_expect(part_base(p) + REG_CODE_RHI, 32'h0, "CODE_RHI at reset");
        reg_expect(part_base(p) + REG_CODE_ADDR, 32'h0, "CODE_ADDR at reset");
        reg_expect(part_base(p) + REG_CODE_WLO, 32'h0, "CODE_WLO at reset");
        rw_case(part_base(p) + REG_CODE_WLO, 32'hFFFF_FFFF, "CODE_WLO");
        rw_case(part_base(p) + REG_CODE_ADDR, 32'h3FF, "CODE_ADDR");
        reg_expect(part_base(p) + REG_CODE_WHI, 32'h0, "CODE_WHI");
        for (int r = 0; r < 4; r++) begin
          reg_expect(part_base(p) + REG_RPL_CARR + 12'(4 * r), 32'h0, "replay start at reset");
          rw_case(part_base(p) + REG_RPL_CARR + 12'(4 * r), 32'h0FFF_FFFF, "replay start");
        end
        reg_expect(part_base(p) + REG_RPL_CHIP, 32'h0, "RPL_CHIP at reset");
        rw_case(part_base(p) + REG_RPL_CHIP, 32'h001F_0FFF, "RPL_CHIP");
        reg_expect(part_base(p) + REG_RPL_CTRL, 32'h0, "RPL_CTRL at reset");
        if (p == 0)
          for (int c = 0; c < channels; c++)
            channel_masks(p, c);
        else
          channel_masks(p, random_below(channels));
      end

      for (int p = 0; p < 4; p++)
        for (int c = 0; c < channels; c++)
          chip_and_lfsr_apart(p, c);

      // code memory through the bus, with the address wrapping
      reg_write(part_base(2) + REG_CODE_ADDR, 32'd1022);
      for (int k = 0; k < 3; k++) begin
        code_mem[2].word[(1022 + k) % 1024] = {random32(), random32()};
        code_known[2][(1022 + k) % 1024] = 1'b1;
        reg_write(part_base(2) + REG_CODE_WLO, code_mem[2].word[(1022 + k) % 1024][31:0]);
        reg_write(part_base(2) + REG_CODE_WHI, code_mem[2].word[(1022 + k) % 1024][63:32]);
      end
      reg_expect(part_base(2) + REG_CODE_ADDR, 32'd1, "CODE_ADDR after three words from 1022");
      code_check(2, 1022);
      code_check(2, 1023);
      code_check(2, 0);

      // addresses outside the map and partial strobes
      holes = '{16'h0018, 16'h001C, 16'h0030, 16'h003C, 16'h0048, 16'h0050, 16'h005C, 16'h008C,
                16'h00FC, 16'h0100, 16'h0800, 16'h0FFC, 16'h5000, 16'h8000, 16'hFFFC};
      for (int p = 0; p < 4; p++) begin
        holes.push_back(chan_addr(p, channels, REG_CFG));
        holes.push_back(part_base(p) + 16'h7FC);
        holes.push_back(part_base(p) + 16'h808);
        holes.push_back(part_base(p) + 16'h824);
        holes.push_back(part_base(p) + 16'h858);
        holes.push_back(part_base(p) + 16'hFFC);
      end
      foreach (holes[i]) begin
        reg_read(holes[i], value, 2'b10);
        reg_write(holes[i], 32'hFFFF_FFFF, 2'b10);
      end
      reg_write(A_NONCE0, 32'h2468_ACE0);
      reg_write(A_NONCE0, 32'hFFFF_FFFF, 2'b10, 4'b0111);
      reg_write(A_NONCE0, 32'hFFFF_FFFF, 2'b10, 4'b1000);
      reg_write(A_NONCE0, 32'hFFFF_FFFF, 2'b10, 4'b0000);
      reg_expect(A_NONCE0, 32'h2468_ACE0, "NONCE0 after partial strobes");
      reg_write(part_base(3) + REG_RPL_CARR, 32'h0123_4567);
      reg_write(part_base(3) + REG_RPL_CARR, 32'h0FFF_FFFF, 2'b10, 4'b0011);
      reg_expect(part_base(3) + REG_RPL_CARR, 32'h0123_4567, "RPL_CARR after a partial strobe");

      // the interrupt output
      reg_write(A_IRQ_ENABLE, 32'h10);
      reg_write(A_RPL_CMD, replay_command_word(0, 0, 0));
      wait_cycles(16);
      reg_expect(A_IRQ_STATUS, 32'h10, "IRQ_STATUS after a refused pass");
      check(irq === 1'b1, "irq low with REFUSED pending and enabled");
      reg_write(A_IRQ_STATUS, 32'h2F);
      reg_expect(A_IRQ_STATUS, 32'h10, "IRQ_STATUS after clearing other bits");
      reg_write(A_IRQ_ENABLE, 32'h2F);
      wait_cycles(4);
      check(irq === 1'b0, "irq high with REFUSED disabled");
      reg_write(A_IRQ_ENABLE, 32'h10);
      wait_cycles(4);
      check(irq === 1'b1, "irq low with REFUSED enabled again");
      reg_write(A_IRQ_STATUS, 32'h10);
      wait_cycles(4);
      reg_expect(A_IRQ_STATUS, 32'h0, "IRQ_STATUS after clearing REFUSED");
      check(irq === 1'b0, "irq high with nothing pending");

      // a write and a read waiting together
      for (int k = 0; k < 4; k++) begin
        addr = k % 2 ? part_base(k) + REG_RPL_CODE : A_NONCE0 + 16'h4;
        saved = random32() & 32'h0FFF_FFFF;
        axi_together(addr, saved, addr, value);
        check(value === saved, $sformatf("read beside a write of %04h returned %08h, not %08h",
                                          addr, value, saved));
      end

      // random traffic back to back, with ready and valid delays
      for (int k = 0; k < 3; k++) begin
        masks[A_NONCE0 + 16'(4 * k)] = 32'hFFFF_FFFF;
      end
      masks[A_CTR] = 32'hFFFF_FFFF;
      masks[A_SNAP_THRESH] = 32'h7;
      masks[A_CHIP_RADDR] = 32'h3FF;
      for (int p = 0; p < 4; p++) begin
        masks[part_base(p) + REG_CODE_WLO] = 32'hFFFF_FFFF;
        for (int r = 0; r < 4; r++)
          masks[part_base(p) + REG_RPL_CARR + 12'(4 * r)] = 32'h0FFF_FFFF;
        masks[part_base(p) + REG_RPL_CHIP] = 32'h001F_0FFF;
      end
      foreach (masks[a]) begin
        keys.push_back(a);
        reg_read(a, value);
        mirror[a] = value;
      end
      for (int k = 0; k < 200; k++) begin
        valid_delay_max = k < 60 ? 0 : 3;
        ready_delay_max = k < 60 ? 0 : 3;
        addr = keys[random_below(keys.size())];
        if (random_below(2) == 0) begin
          value = random32();
          reg_write(addr, value);
          mirror[addr] = value & masks[addr];
        end else begin
          reg_expect(addr, mirror[addr], "register in random traffic");
        end
      end
      valid_delay_max = 0;
      ready_delay_max = 0;
      reg_write(A_SNAP_THRESH, 32'h2);
    endtask

    // Every channel stands still on E1 at the same chip index, with c[n+2] written wrong, and the
    // refresh must put the channel's own chip there. In round k that chip is bit k of the channel
    // number, so a refresh that reaches another channel shows in some round.
    task window_rounds();
      logic [63:0] word;
      logic [31:0] value;
      logic [31:0] expected;
      int n;
      int w;
      int coded;
      code_coverage_check();

      // the records of the tracking so far are settled before the rounds, which the model does
      // not follow; channels 16 and up have no code memory and only stand disabled
      for (int p = 0; p < 4; p++)
        for (int c = 0; c < channels; c++)
          chan_write(p, c, REG_CFG, 32'h0);
      account("before the code window rounds");
      for (int p = 0; p < 4; p++)
        for (int c = 0; c < channels; c++) begin
          reg_write(chan_addr(p, c, REG_CODE_RATE), 32'h0);
          tracker(p, c).lost = 1'b1;
        end
      coded = channels < CODE_CHANNELS ? channels : CODE_CHANNELS;
      w = random_below(64);
      for (int p = 0; p < 4; p++)
        for (int c = 0; c < coded; c++) begin
          word = {random32(), random32()};
          word[13:10] = 4'(c);
          code_mem[p].word[64 * c + w] = word;
          code_known[p][64 * c + w] = 1'b1;
          reg_write(part_base(p) + REG_CODE_ADDR, 32'(64 * c + w));
          reg_write(part_base(p) + REG_CODE_WLO, word[31:0]);
          reg_write(part_base(p) + REG_CODE_WHI, word[63:32]);
        end
      for (int k = 0; k < 4; k++) begin
        n = 64 * w + 8 + k;
        for (int p = 0; p < 4; p++)
          for (int c = 0; c < coded; c++) begin
            word = code_mem[p].word[64 * c + w];
            reg_write(chan_addr(p, c, REG_CHIP), {12'b0, ~word[10 + k], word[9 + k -: 3], 4'b0, 12'(n)});
            reg_write(chan_addr(p, c, REG_CFG), 32'h1);
          end
        for (int p = 0; p < 4; p++)
          for (int c = 0; c < coded; c++) begin
            word = code_mem[p].word[64 * c + w];
            expected = {12'b0, word[10 + k -: 4], 4'b0, 12'(n)};
            reg_read(chan_addr(p, c, REG_CHIP), value);
            check(value === expected,
                  $sformatf("CHIP of channel %0d.%0d standing at chip %0d reads %08h, expected %08h",
                            p, c, n, value, expected));
            reg_write(chan_addr(p, c, REG_CFG), 32'h0);
          end
      end

      // a channel at code rate 0 makes no record, so the model starts again from the disabled state
      foreach (trackers[i]) begin
        trackers[i].reset(samples.size());
        e1_first_chip[i] = -1;
      end
    endtask

    // scan_mode held at 1 with scan_en at 0, as in a capture: rst_n reaches every flip-flop
    // without the synchronizers, the TAP included, and the TAP runs on clk
    task test_scan();
      logic [63:0] value;
      bit tdo;
      watchdog_cycles = 30000;
      scan_mode = 1'b1;
      tap_on_clk = 1'b1;
      start_run();
      reg_expect(A_ID, ID_VALUE, "ID in scan mode");
      tap_to_idle();
      idcode_check("on clk in scan mode");
      tap_ir(4'b1111);
      tap_dr(8, 64'hC3, value);
      check(value[7:0] === 8'h86, $sformatf("BYPASS on clk shifted out %02h for c3", value[7:0]));

      // tracking in every lane, then rst_n in the middle of it with BYPASS selected
      for (int p = 0; p < 4; p++)
        for (int l = 0; l < lanes; l++)
          chan_near_epoch(p, 4 * l + 3, l5_fast_rate(), random_range(24, 64));
      reg_write(A_NONCE0, 32'h0F1E_2D3C);
      wait_settled(4000);
      tms_next = 1'b1;
      reset_core(8);
      tap_state = TLR;
      reset_values("after rst_n in scan mode");
      tap_clock(1'b0, 1'b0, tdo);
      idcode_check("after rst_n in scan mode");

      // normal operation right after the release
      reg_write(A_IRQ_ENABLE, 32'h3F);
      for (int p = 0; p < 4; p++)
        for (int l = 0; l < lanes; l++)
          chan_near_epoch(p, 4 * l, l5_fast_rate(), random_range(24, 64));
      wait_settled(4000);
    endtask

    // requests that meet on a running channel, the code memory and the capture path
    task test_conflicts();
      int b;
      logic [31:0] value;
      logic [27:0] rate;
      watchdog_cycles = 40000;
      start_run();

      // lane 0 runs E1 in its even slots and L5 in its odd ones
      for (int p = 0; p < 4; p++)
        for (int c = 0; c < 4; c++)
          if (c % 2 == 0) begin
            rate = e1_fast_rate();
            e1_near_epoch(p, c, rate, random_range(24, 64), chips_until(rate, samples.size() + 4000));
          end else begin
            chan_near_epoch(p, c, l5_fast_rate(), random_range(24, 64));
          end
      wait_settled(4000);

      // a running channel: reads see a state near the read, state writes are ignored
      for (int p = 0; p < 4; p++) begin
        reg_read(chan_addr(p, 1, REG_CARR_PHASE), value);
        check(read_near(p, 1, REG_CARR_PHASE, value, ar_sample - 6, r_sample + 2),
              $sformatf("CARR_PHASE of running channel %0d.1 reads %08h, no state near the read",
                        p, value));
        chan_write(p, 1, REG_CARR_PHASE, random32());
        chan_write(p, 1, REG_CODE_PHASE, random32());
        chan_write(p, 1, REG_CHIP, random32());
        chan_write(p, 1, REG_LFSR, random32());
        chan_write(p, 0, REG_CHIP, random32());
      end

      // The snapshot records show the ignored phase and chip writes, but not the code generator,
      // so it is read back once the model has passed the writes. The generator loads only in a
      // cycle that steps the channel to a new chip, so it is written several times, in both
      // aclk cycles of a sample.
      for (int p = 0; p < 4; p++)
        for (int k = 0; k < 8; k++) begin
          chan_write(p, 1, REG_LFSR, random32());
          wait_cycles(2 * (k % 2));
        end
      wait_cycles(64);
      for (int p = 0; p < 4; p++) begin
        reg_read(chan_addr(p, 1, REG_LFSR), value);
        check(read_near(p, 1, REG_LFSR, value, ar_sample - 6, r_sample + 2),
              $sformatf("LFSR of running channel %0d.1 reads %08h after an ignored write", p,
                        value));
      end
      lfsr_writes_in_every_slot();

      // bus reads of the code memory against the lanes' reads
      for (int p = 0; p < 4; p++)
        repeat (3) code_check(p, random_below(64));

      // rates of a running channel change from its next sample, seen in the snapshot records
      for (int p = 0; p < 4; p++) begin
        chan_write(p, 3, REG_CARR_RATE, random32());
        chan_write(p, 3, REG_CODE_RATE, {4'b0, l5_fast_rate()});
      end
      capture(b);
      command(A_SNAP_CMD, 32'h1, 1'b1, "capture while a capture runs");
      wait_cycles(1200);
    endtask

    // LFSR writes to the running channels of lane 0 must be ignored. A running channel loads its
    // chip state only in the cycle of its step with a chip advance or of its E1 code refresh, and
    // bus writes land in even cycles, where only the odd slots step and only the even slots take
    // their refresh. So the odd slots run L5, which advances at every second step near the
    // largest rate, the even slots E1, and every channel takes writes at the eight even offsets
    // of the 16-cycle refresh period. An E1 channel is written the complement of its chip window
    // and read back at once, since its chips move out within two advances; bit 19 refreshes from
    // the code memory in the meantime.
    task lfsr_writes_in_every_slot();
      logic [31:0] value;
      logic [31:0] data;
      for (int p = 0; p < 4; p++)
        for (int c = 0; c < 4; c++) begin
          for (int k = 0; k < 8; k++) begin
            to_negedge();
            while (cycle % 16 != 2 * k)
              @(negedge clk);
            data = random32();
            if (c % 2 == 0) begin
              value = projected(p, c).m.read_register(REG_CHIP);
              data[2:0] = ~value[19:17];
            end
            chan_write(p, c, REG_LFSR, data);
            if (c % 2 == 0) begin
              reg_read(chan_addr(p, c, REG_CHIP), value);
              check(read_near(p, c, REG_CHIP, value, ar_sample - 6, r_sample + 2, 32'hFFF7_FFFF),
                    $sformatf("CHIP of running E1 channel %0d.%0d reads %08h after an LFSR write of %08h",
                              p, c, value, data));
            end
          end
          if (c % 2 == 1) begin
            reg_read(chan_addr(p, c, REG_LFSR), value);
            check(read_near(p, c, REG_LFSR, value, ar_sample - 6, r_sample + 2),
                  $sformatf("LFSR of running channel %0d.%0d reads %08h after LFSR writes", p, c,
                            value));
          end
        end
    endtask

    // a short run for any size: one channel in every lane of every partition, E1 in the even
    // lanes that have code memory, a capture and one L5 pass from the last lane's records
    task test_lanes();
      int b;
      int c;
      logic [27:0] rate;
      watchdog_cycles = 70000;
      start_run();
      program_key();
      for (int p = 0; p < 4; p++)
        for (int l = 0; l < lanes; l++) begin
          c = 4 * l + (p + l) % 4;
          if (l % 2 == 0 && c < CODE_CHANNELS) begin
            rate = e1_fast_rate();
            e1_near_epoch(p, c, rate, random_range(24, 64),
                          chips_until(rate, samples.size() + 14000));
          end else begin
            chan_near_epoch(p, c, l5_fast_rate(), random_range(24, 64));
          end
        end
      wait_settled(6000);

      capture(b);
      for (int p = 0; p < 4; p++)
        chip_fill(p, 0);
      capture_wait(b);
      for (int p = 0; p < 4; p++)
        replay_stage(p, start_from_record(b, p, 4 * (lanes - 1) + (3 - p), 1'b1));
      irq_seen[IRQ_PASS_DONE] = 1'b0;
      replay_start(b, 1, 0);
      wait_irq(IRQ_PASS_DONE, 9000, "pass done");
    endtask

`include "tb/trk_tb_tap.svh"

  endclass

  bench_steps steps = new();

  initial begin
    test_state = 32'h1234_5678 + 32'(seed) * 32'h2545_F491;
    sample_state = 32'h0BAD_5EED + 32'(seed) * 32'h9E37_79B9;
    if (test_state == 0)
      test_state = 1;
    if (sample_state == 0)
      sample_state = 1;
    void'(random32());
    case (test_name)
      "workload": steps.test_workload();
      "mbist": steps.test_mbist();
      "resets": steps.test_resets();
      "dr1": steps.test_dr1();
      "dr4": steps.test_dr4();
      "dr6": steps.test_dr6();
      "axi": steps.test_axi();
      "conflicts": steps.test_conflicts();
      "scan": steps.test_scan();
      "mbist_pdl": steps.test_mbist_pdl(1'b0);
      "mbist_pdl_fault": steps.test_mbist_pdl(1'b1);
      "tap_update_dr": steps.test_tap_update_dr();
      "tap_update_ir": steps.test_tap_update_ir();
      "tap_pdl": steps.test_tap_pdl();
      "lanes": steps.test_lanes();
      default: begin
        fail($sformatf("unknown test %s", test_name));
      end
    endcase
    steps.finish_run();
  end

endmodule

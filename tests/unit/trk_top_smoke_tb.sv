`timescale 1ns / 1ps

module trk_top_smoke_tb;

  localparam realtime CLK_PERIOD = 8.0;
  localparam realtime TCK_PERIOD = 50.0;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        aclk_phase;
  logic        smp_valid = 1'b0;
  logic [3:0]  smp_l1_i = '0;
  logic [3:0]  smp_l1_q = '0;
  logic [3:0]  smp_l5_i = '0;
  logic [3:0]  smp_l5_q = '0;
  logic        dump_valid;
  logic        dump_ready = 1'b1;
  logic [63:0] dump_data;
  logic        dump_last;
  logic        s_axi_awvalid = 1'b0;
  logic        s_axi_awready;
  logic [15:0] s_axi_awaddr = '0;
  logic        s_axi_wvalid = 1'b0;
  logic        s_axi_wready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0]  s_axi_wstrb = '0;
  logic        s_axi_bvalid;
  logic        s_axi_bready = 1'b1;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_arvalid = 1'b0;
  logic        s_axi_arready;
  logic [15:0] s_axi_araddr = '0;
  logic        s_axi_rvalid;
  logic        s_axi_rready = 1'b1;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        irq;
  logic        tap_tck = 1'b0;
  logic        tap_tdo;
  logic        tap_trst_n = 1'b0;
  logic [15:0] scan_out;

  trk_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .aclk_phase    (aclk_phase),
    .smp_valid     (smp_valid),
    .smp_l1_i      (smp_l1_i),
    .smp_l1_q      (smp_l1_q),
    .smp_l5_i      (smp_l5_i),
    .smp_l5_q      (smp_l5_q),
    .dump_valid    (dump_valid),
    .dump_ready    (dump_ready),
    .dump_data     (dump_data),
    .dump_last     (dump_last),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awprot  (3'b000),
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
    .s_axi_arprot  (3'b000),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .irq           (irq),
    .tap_tck       (tap_tck),
    .tap_tms       (1'b1),
    .tap_tdi       (1'b0),
    .tap_tdo       (tap_tdo),
    .tap_trst_n    (tap_trst_n),
    .scan_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (16'd0),
    .scan_out      (scan_out)
  );

  // clocks
  always #(CLK_PERIOD / 2) clk = ~clk;

  initial begin
    #3.7;
    forever #(TCK_PERIOD / 2) tap_tck = ~tap_tck;
  end

  // checks
  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %0t: %s", $time, what);
    end
  endtask

  // samples, one cycle in four
  int unsigned sample_cycle = 0;
  bit          samples_on = 1'b0;

  always @(posedge clk) begin
    if (samples_on) begin
      sample_cycle <= sample_cycle + 1;
      smp_valid    <= (sample_cycle % 4) == 0;
      if ((sample_cycle % 4) == 0) begin
        smp_l1_i <= 4'($urandom);
        smp_l1_q <= 4'($urandom);
        smp_l5_i <= 4'($urandom);
        smp_l5_q <= 4'($urandom);
      end
    end
  end

  // samples as taken at the pins, by sample number
  logic [15:0] taken [$];

  always @(posedge clk) begin
    if (samples_on && smp_valid) begin
      taken.push_back({smp_l1_i, smp_l1_q, smp_l5_i, smp_l5_q});
    end
  end

  function automatic logic [1:0] requantize(input logic [3:0] code);
    logic [2:0] magnitude;
    magnitude = code[3] ? ~code[2:0] : code[2:0];
    return {code[3], magnitude >= 3'd2};
  endfunction

  // replay stream at partition 0 against the captured samples
  // rpl_first comes in pairs: the announcement, which carries the band and
  // half, then the first sample 12 cycles later.
  localparam int LEAD = 12;

  longint unsigned cycle = 0;
  longint unsigned first_read_cycle = 0;
  longint unsigned first_reads [$];
  longint unsigned announce_cycle = 0;
  bit              announced = 1'b0;
  int              announcements = 0;
  int              snap_first = -1;
  int              replay_band = 0;
  int              replay_index = 0;
  int              replay_errors = 0;
  int              replay_passes = 0;
  int              announce_errors = 0;
  int              path_errors = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always @(posedge clk) begin
    if (dut.u_snapshot.first_read) begin
      first_read_cycle = cycle;
      first_reads.push_back(cycle);
    end
    if (dut.u_part0.rpl_first && !announced) begin
      announced      = 1'b1;
      announce_cycle = cycle;
      if (dut.u_part0.rpl_band != 1'(announcements) || dut.u_part0.rpl_half != 1'b0) begin
        announce_errors++;
      end
      announcements++;
    end else if (dut.u_part0.rpl_first) begin
      announced = 1'b0;
      replay_index = 0;
      replay_band  = announcements - 1;
      if (!dut.u_part0.rpl_valid || cycle != announce_cycle + LEAD) begin
        announce_errors++;
      end
      if (cycle != first_read_cycle + 4) begin
        path_errors++;
      end
    end
    if (dut.u_part0.rpl_valid) begin
      logic [15:0] sample;
      logic [1:0]  want_i;
      logic [1:0]  want_q;
      sample = taken[snap_first + replay_index];
      want_i = requantize(replay_band == 0 ? sample[15:12] : sample[7:4]);
      want_q = requantize(replay_band == 0 ? sample[11:8] : sample[3:0]);
      if (dut.u_part0.rpl_i != want_i || dut.u_part0.rpl_q != want_q ||
          dut.u_part0.rpl_last != (replay_index == 8191)) begin
        replay_errors++;
      end
      if (dut.u_part0.rpl_last) begin
        replay_passes++;
      end
      replay_index++;
    end
  end

  // Replay path in every partition. A sample leaves the SRAM wrapper two
  // cycles after its read, is in the partition's input register three cycles
  // later, and is taken by the correlator's product register in that cycle.
  longint unsigned wrapper_cycle [4][$];
  logic [3:0]      wrapper_nibble [4][$];
  logic [3:0]      part_entry_valid;
  logic [3:0]      part_product_valid;
  logic [3:0]      entry_seen = 4'b0;
  logic [3:0]      part_entry_nibble [4];
  int              path_samples = 0;

  assign part_entry_valid   = {dut.u_part3.u_replay.entry.valid, dut.u_part2.u_replay.entry.valid,
                               dut.u_part1.u_replay.entry.valid, dut.u_part0.u_replay.entry.valid};
  assign part_product_valid = {dut.u_part3.u_replay.product_valid,
                               dut.u_part2.u_replay.product_valid,
                               dut.u_part1.u_replay.product_valid,
                               dut.u_part0.u_replay.product_valid};
  assign part_entry_nibble[0] = {dut.u_part0.u_replay.entry.q, dut.u_part0.u_replay.entry.i};
  assign part_entry_nibble[1] = {dut.u_part1.u_replay.entry.q, dut.u_part1.u_replay.entry.i};
  assign part_entry_nibble[2] = {dut.u_part2.u_replay.entry.q, dut.u_part2.u_replay.entry.i};
  assign part_entry_nibble[3] = {dut.u_part3.u_replay.entry.q, dut.u_part3.u_replay.entry.i};

  always @(posedge clk) begin
    if (dut.u_snapshot.stage2_valid) begin
      if (dut.u_snapshot.stage2_first && cycle != first_read_cycle + 2) begin
        path_errors++;
      end
      for (int p = 0; p < 4; p++) begin
        wrapper_cycle[p].push_back(cycle);
        wrapper_nibble[p].push_back(dut.u_snapshot.replay_nibble);
      end
    end
    for (int p = 0; p < 4; p++) begin
      if (entry_seen[p] && !part_product_valid[p]) begin
        path_errors++;
      end
      if (part_entry_valid[p]) begin
        path_samples++;
        if (wrapper_cycle[p].size() == 0 || wrapper_cycle[p].pop_front() + 3 != cycle ||
            wrapper_nibble[p].pop_front() != part_entry_nibble[p]) begin
          path_errors++;
        end
      end
    end
    entry_seen <= part_entry_valid;
  end

  // chip reads answered six cycles after the request at each partition
  longint unsigned chip_asked [4][$];
  int              chip_reads = 0;
  int              chip_errors = 0;
  logic [3:0]      part_chip_req;
  logic [3:0]      part_chip_valid;

  assign part_chip_req   = {dut.u_part3.chip_req, dut.u_part2.chip_req,
                            dut.u_part1.chip_req, dut.u_part0.chip_req};
  assign part_chip_valid = {dut.u_part3.chip_valid, dut.u_part2.chip_valid,
                            dut.u_part1.chip_valid, dut.u_part0.chip_valid};

  always @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      if (part_chip_req[p]) begin
        chip_asked[p].push_back(cycle);
      end
      if (part_chip_valid[p]) begin
        chip_reads++;
        if (chip_asked[p].size() == 0 || chip_asked[p].pop_front() + 6 != cycle) begin
          chip_errors++;
        end
      end
    end
  end

  // cycles from an RPL_CMD write's address and data handshake to the pass
  // sequencer, reported for the specification's command deadline
  longint unsigned command_cycle = 0;
  int              command_latency = -1;

  always @(posedge clk) begin
    if (aclk_phase && s_axi_awvalid && s_axi_awready && s_axi_wvalid && s_axi_wready &&
        s_axi_awaddr == 16'h0040) begin
      command_cycle = cycle;
    end
    if (dut.u_snapshot.pass_cmd) begin
      command_latency = int'(cycle - command_cycle);
    end
  end

  // dump stream with some back-pressure
  bit          stall_dump = 1'b0;
  int          records [4];
  int          snap_records [4];
  int          result_records [4];
  int          beat_index = 0;
  logic [63:0] first_beat;
  logic [63:0] held_beat;
  bit          holding = 1'b0;
  int          held_errors = 0;
  int          format_errors = 0;
  logic [63:0] probe_record [2];
  bit          probe_seen = 1'b0;

  always @(negedge clk) begin
    dump_ready <= stall_dump ? 1'b0 : ($urandom % 4) != 0;
  end

  always @(posedge clk) begin
    if (dump_valid && !dump_ready) begin
      if (holding && dump_data != held_beat) begin
        held_errors++;
      end
      holding   <= 1'b1;
      held_beat <= dump_data;
    end else begin
      holding <= 1'b0;
    end
    if (dump_valid && dump_ready) begin
      if (beat_index == 0) begin
        first_beat = dump_data;
        if (dump_last) begin
          format_errors++;
        end
        beat_index = 1;
      end else begin
        if (!dump_last || dump_data[63:54] != 10'd0) begin
          format_errors++;
        end
        beat_index = 0;
        records[first_beat[61:60]]++;
        case (first_beat[63:62])
          2'd2: begin
            snap_records[first_beat[61:60]]++;
            if (first_beat[61:60] == 2'd2 && first_beat[59:55] == 5'd3) begin
              probe_record[0] = first_beat;
              probe_record[1] = dump_data;
              probe_seen = 1'b1;
            end
          end
          2'd3: result_records[first_beat[61:60]]++;
          default: ;
        endcase
      end
    end
  end

  // host access, driven between aclk edges
  task automatic aclk_middle();
    @(negedge clk iff aclk_phase == 1'b1);
  endtask

  task automatic axi_write(input logic [15:0] addr, input logic [31:0] data,
                           output logic [1:0] resp, input logic [3:0] strobe = 4'hF);
    aclk_middle();
    s_axi_awvalid = 1'b1;
    s_axi_awaddr  = addr;
    s_axi_wvalid  = 1'b1;
    s_axi_wdata   = data;
    s_axi_wstrb   = strobe;
    do begin
      aclk_middle();
    end while (!(s_axi_awready && s_axi_wready));
    @(posedge clk);
    #1;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid  = 1'b0;
    do begin
      aclk_middle();
    end while (!s_axi_bvalid);
    resp = s_axi_bresp;
    @(posedge clk);
  endtask

  task automatic axi_read(input logic [15:0] addr, output logic [31:0] data,
                          output logic [1:0] resp);
    aclk_middle();
    s_axi_arvalid = 1'b1;
    s_axi_araddr  = addr;
    do begin
      aclk_middle();
    end while (!s_axi_arready);
    @(posedge clk);
    #1;
    s_axi_arvalid = 1'b0;
    do begin
      aclk_middle();
    end while (!s_axi_rvalid);
    data = s_axi_rdata;
    resp = s_axi_rresp;
    @(posedge clk);
  endtask

  task automatic write_ok(input logic [15:0] addr, input logic [31:0] data);
    logic [1:0] resp;
    axi_write(addr, data, resp);
    check(resp == 2'b00, $sformatf("write 0x%04h answered %0d", addr, resp));
  endtask

  task automatic read_word(input logic [15:0] addr, output logic [31:0] data);
    logic [1:0] resp;
    axi_read(addr, data, resp);
    check(resp == 2'b00, $sformatf("read 0x%04h answered %0d", addr, resp));
  endtask

  task automatic wait_irq(input int bit_index, input int limit);
    logic [31:0] value;
    int          polls = 0;
    do begin
      repeat (200) @(posedge clk);
      read_word(16'h000C, value);
      polls++;
    end while (!value[bit_index] && polls < limit);
    check(value[bit_index], $sformatf("IRQ_STATUS bit %0d set", bit_index));
    write_ok(16'h000C, 32'(1) << bit_index);
  endtask

  task automatic load_start_registers(input int pass);
    for (int p = 0; p < 4; p++) begin
      logic [15:0] base;
      base = 16'(16'h1000 * (p + 1));
      write_ok(base + 16'h850, {11'd0, 5'(p + 4 * pass), 4'd0, 12'd1});
      write_ok(base + 16'h854, 32'd1);
    end
  endtask

  // scenario
  logic [31:0] value;
  logic [1:0]  resp;

  initial begin
    repeat (10) @(posedge clk);
    tap_trst_n = 1'b1;
    #1;
    rst_n = 1'b1;
    repeat (8) @(posedge clk);
    samples_on = 1'b1;

    // identification
    read_word(16'h0000, value);
    check(value == 32'h54524B01, $sformatf("ID reads 0x%08h", value));
    read_word(16'h0004, value);
    check(value == 32'h00043003, $sformatf("CAPS reads 0x%08h", value));

    read_word(16'h0014, value);
    check(value + 2 >= taken.size() && value <= taken.size(),
          $sformatf("SMP_COUNT reads %0d with %0d samples driven", value, taken.size()));

    // error answers
    axi_read(16'h0100, value, resp);
    check(resp == 2'b10, "read outside the map answers SLVERR");
    axi_write(16'h0010, 32'h3F, resp, 4'h3);
    check(resp == 2'b10, "partial strobe answers SLVERR");
    read_word(16'h0010, value);
    check(value == 32'd0, "write with partial strobe ignored");

    // partition register
    write_ok(16'h2004, 32'h0ABC_DEF1);
    read_word(16'h2004, value);
    check(value == 32'h0ABC_DEF1, $sformatf("partition 1 CARR_RATE reads 0x%08h", value));
    write_ok(16'h306C, 32'h0123_4567);

    // capture into buffer 0
    write_ok(16'h0010, 32'h3F);
    write_ok(16'h0020, 32'h1);
    read_word(16'h0008, value);
    check(value[0] && !value[1] && value[2], $sformatf("STATUS after capture 0x%08h", value));
    write_ok(16'h0020, 32'h1);
    wait_irq(4, 5);
    wait_irq(0, 400);
    check(irq == 1'b0, "irq low once cleared");
    repeat (2000) @(posedge clk);
    for (int p = 0; p < 4; p++) begin
      check(snap_records[p] == 12, $sformatf("partition %0d sent %0d snapshot records", p, snap_records[p]));
    end
    check(probe_seen && probe_record[0][27:0] == 28'h0123_4567 && probe_record[0][54] == 1'b0,
          "snapshot record of partition 2 channel 3 carries its carrier phase and buffer 0");
    read_word(16'h0008, value);
    check(!value[0] && !value[4] && value[2], $sformatf("STATUS after capture done 0x%08h", value));
    read_word(16'h0028, value);
    snap_first = int'(value);
    check(snap_first > 0 && snap_first < taken.size(), $sformatf("SNAP_TIME0 reads %0d", value));

    // two passes back to back on buffer 0, E1 then L5
    load_start_registers(0);
    write_ok(16'h0040, 32'h1);
    wait_irq(1, 10);
    load_start_registers(1);
    write_ok(16'h0040, 32'h5);
    read_word(16'h0008, value);
    check(value[5] && value[6], $sformatf("STATUS with a pass queued 0x%08h", value));
    write_ok(16'h0040, 32'h1);
    wait_irq(4, 5);
    write_ok(16'h0020, 32'h100);
    wait_irq(4, 5);
    wait_irq(1, 100);
    write_ok(16'h000C, 32'h4);
    wait_irq(2, 100);
    repeat (2000) @(posedge clk);
    read_word(16'h0044, value);
    check(value == 32'd8192, $sformatf("RPL_INTERVAL reads %0d", value));
    check(first_reads.size() == 2 && first_reads[1] - first_reads[0] == 8192,
          $sformatf("first reads %p, 8,192 cycles apart", first_reads));
    for (int p = 0; p < 4; p++) begin
      check(result_records[p] == 2, $sformatf("partition %0d sent %0d replay results", p, result_records[p]));
    end
    check(replay_passes == 2 && replay_errors == 0,
          $sformatf("%0d passes replayed with %0d wrong samples", replay_passes, replay_errors));
    check(announcements == 2 && announce_errors == 0,
          $sformatf("%0d announcements with %0d errors of lead, band or half", announcements,
                    announce_errors));
    check(path_samples == 4 * 2 * 8192 && path_errors == 0,
          $sformatf("%0d samples taken by the correlators five cycles after their read, %0d late",
                    path_samples, path_errors));
    check(chip_reads > 0 && chip_errors == 0,
          $sformatf("%0d chip reads, %0d not answered after six cycles", chip_reads, chip_errors));
    check(held_errors == 0, "beats held while not ready");
    check(format_errors == 0, "record framing");

    check(command_latency > 0, "RPL_CMD write reaches the pass sequencer");
    $display("trk_top_smoke: RPL_CMD write to the pass sequencer in %0d cycles", command_latency);
    $display("trk_top_smoke: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "smoke test failed");
    end
    $finish;
  end

  // watchdog
  initial begin
    #2ms;
    $display("trk_top_smoke: %0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "watchdog expired");
  end

endmodule

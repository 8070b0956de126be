`timescale 1ns/1ps

module trk_tap_tb;

  localparam logic [3:0]  IR_IDCODE     = 4'b0001;
  localparam logic [3:0]  IR_MBIST_CTRL = 4'b1000;
  localparam logic [3:0]  IR_MBIST_STAT = 4'b1001;
  localparam logic [3:0]  IR_BYPASS     = 4'b1111;
  localparam logic [31:0] IDCODE_VALUE  = 32'h17A4_C001;

  logic  clk;
  logic  rst_n;
  logic  tap_tck;
  logic  tap_trst_n;
  logic  scan_mode;
  logic  scan_en;
  logic  tck;
  logic  rst_tck_n;
  logic  rst_core_n;
  logic  aclk;
  logic  aclk_phase;
  logic  tms;
  logic  tdi;
  logic  system_selected;
  string test_name;
  string inject_name;
  int    errors;
  int    cycle;

  // checking
  task automatic check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      $error("%s", message);
    end
  endtask

  // clocks; tck runs at 50 ns with an offset that is no multiple of clk
  initial begin
    clk = 1'b0;
    forever #4 clk = ~clk;
  end

  initial begin
    tap_tck = 1'b0;
    #3.3;
    forever #25 tap_tck = ~tap_tck;
  end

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

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  initial begin
    #20ms;
    $error("watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

  // TAP against a clk-domain stub
  logic        stub_tdo;
  logic        stub_toggle;
  logic [1:0]  stub_mode;
  logic        stub_done;
  logic [15:0] stub_fail;
  logic        stub_toggle_synced;
  logic        stub_toggle_seen;
  int          stub_starts;
  logic [1:0]  stub_last_mode;
  int          stub_latency;
  int          stub_countdown;
  logic [15:0] stub_fail_value;

  trk_tap u_tap (
    .tck                (tck),
    .rst_tck_n          (rst_tck_n),
    .tms                (tms),
    .tdi                (tdi),
    .tdo                (stub_tdo),
    .mbist_start_toggle (stub_toggle),
    .mbist_mode         (stub_mode),
    .mbist_done         (stub_done),
    .mbist_fail         (stub_fail)
  );

  trk_sync u_stub_sync (
    .clk   (clk),
    .rst_n (rst_core_n),
    .d     (stub_toggle),
    .q     (stub_toggle_synced)
  );

  // The mode must hold from the move of the toggle until the stub takes the
  // start. It is sampled with a nonblocking assignment, because Verilator
  // keeps a variable that such a block assigns with a blocking one at its
  // first value.
  logic [1:0] mode_at_toggle;

  always @(stub_toggle) begin
    mode_at_toggle <= stub_mode;
  end

  // fail carries noise until done, which the TAP must not capture
  always @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      stub_done      <= 1'b0;
      stub_countdown = 0;
    end else begin
      stub_toggle_seen <= stub_toggle_synced;
      if (stub_toggle_synced !== 1'bx && stub_toggle_synced !== stub_toggle_seen) begin
        stub_starts++;
        stub_last_mode = stub_mode;
        if (tap_checks_armed && stub_mode !== mode_at_toggle) begin
          errors++;
          $error("mode moved from %0d to %0d while the start toggle crossed", mode_at_toggle, stub_mode);
        end
        stub_done      <= 1'b0;
        stub_countdown = stub_latency;
      end else if (stub_countdown > 0) begin
        stub_countdown--;
        if (stub_countdown == 0) begin
          stub_done <= 1'b1;
        end
      end
      stub_fail <= stub_done ? stub_fail_value : 16'($urandom);
    end
  end

  // TAP checks start once the TAP has been reset, because a two-state
  // simulation can start its flops at any value
  bit tap_checks_armed;

  // TAP in front of the memory test controller and the SRAMs
  logic         system_tdo;
  logic         system_toggle;
  logic [1:0]   system_mode;
  logic         mbist_done;
  logic [15:0]  mbist_fail;
  logic [3:0]   part_start;
  logic [3:0]   part_done;
  logic [7:0]   part_fail;
  logic [3:0]   snap_bist_mode;
  logic [3:0]   snap_bist_active;
  logic [3:0]   snap_bist_req;
  logic [3:0]   snap_bist_we;
  logic [35:0]  snap_bist_addr;
  logic [255:0] snap_bist_wdata;
  logic [255:0] snap_rdata;
  logic [3:0]   chip_bist_mode;
  logic [3:0]   chip_bist_active;
  logic [3:0]   chip_bist_req;
  logic [3:0]   chip_bist_we;
  logic [31:0]  chip_bist_addr;
  logic [127:0] chip_bist_wdata;
  logic [127:0] chip_rdata;
  logic [7:0]   code_bist_active;

  trk_tap u_system_tap (
    .tck                (tck),
    .rst_tck_n          (rst_tck_n),
    .tms                (tms),
    .tdi                (tdi),
    .tdo                (system_tdo),
    .mbist_start_toggle (system_toggle),
    .mbist_mode         (system_mode),
    .mbist_done         (mbist_done),
    .mbist_fail         (mbist_fail)
  );

  trk_mbist u_mbist (
    .clk              (clk),
    .rst_n            (rst_core_n),
    .start_toggle     (system_toggle),
    .mode             (system_mode),
    .done             (mbist_done),
    .fail             (mbist_fail),
    .part_start       (part_start),
    .part_done        (part_done),
    .part_fail        (part_fail),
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

  // partitions, with the registers at their boundary
  for (genvar p = 0; p < 4; p++) begin : g_part
    logic         start;
    logic         done;
    logic [1:0]   fail;
    logic [1:0]   bist_mode;
    logic [1:0]   bist_active;
    logic [1:0]   bist_req;
    logic [1:0]   bist_we;
    logic [17:0]  bist_addr;
    logic [127:0] bist_wdata;
    logic [127:0] rdata;

    always_ff @(posedge clk or negedge rst_core_n) begin
      if (!rst_core_n) begin
        start        <= 1'b0;
        part_done[p] <= 1'b0;
        part_fail[2*p +: 2] <= '0;
      end else begin
        start        <= part_start[p];
        part_done[p] <= done;
        part_fail[2*p +: 2] <= fail;
      end
    end

    trk_part_bist u_bist (
      .clk         (clk),
      .rst_n       (rst_core_n),
      .start       (start),
      .done        (done),
      .fail        (fail),
      .bist_mode   (bist_mode),
      .bist_active (bist_active),
      .bist_req    (bist_req),
      .bist_we     (bist_we),
      .bist_addr   (bist_addr),
      .bist_wdata  (bist_wdata),
      .rdata       (rdata)
    );

    for (genvar m = 0; m < 2; m++) begin : g_code
      trk_sram_512x64 u_sram (
        .clk         (clk),
        .rst_n       (rst_core_n),
        .req         (1'b0),
        .we          (1'b0),
        .addr        ('0),
        .wdata       ('0),
        .wmask       ('0),
        .rdata       (rdata[64*m +: 64]),
        .bist_mode   (bist_mode[m]),
        .bist_active (bist_active[m]),
        .bist_req    (bist_req[m]),
        .bist_we     (bist_we[m]),
        .bist_addr   (bist_addr[9*m +: 9]),
        .bist_wdata  (bist_wdata[64*m +: 64])
      );
    end

    assign code_bist_active[2*p +: 2] = bist_active;
  end

  // top SRAMs
  for (genvar k = 0; k < 4; k++) begin : g_snap
    trk_sram_512x64 u_sram (
      .clk         (clk),
      .rst_n       (rst_core_n),
      .req         (1'b0),
      .we          (1'b0),
      .addr        ('0),
      .wdata       ('0),
      .wmask       ('0),
      .rdata       (snap_rdata[64*k +: 64]),
      .bist_mode   (snap_bist_mode[k]),
      .bist_active (snap_bist_active[k]),
      .bist_req    (snap_bist_req[k]),
      .bist_we     (snap_bist_we[k]),
      .bist_addr   (snap_bist_addr[9*k +: 9]),
      .bist_wdata  (snap_bist_wdata[64*k +: 64])
    );
  end

  for (genvar k = 0; k < 4; k++) begin : g_chip
    trk_sram_256x32 u_sram (
      .clk         (clk),
      .rst_n       (rst_core_n),
      .req         (1'b0),
      .we          (1'b0),
      .addr        ('0),
      .wdata       ('0),
      .wmask       ('0),
      .rdata       (chip_rdata[32*k +: 32]),
      .bist_mode   (chip_bist_mode[k]),
      .bist_active (chip_bist_active[k]),
      .bist_req    (chip_bist_req[k]),
      .bist_we     (chip_bist_we[k]),
      .bist_addr   (chip_bist_addr[8*k +: 8]),
      .bist_wdata  (chip_bist_wdata[32*k +: 32])
    );
  end

  // SRAMs seen in BIST, and overlap of the two groups
  logic [15:0] sram_active;
  logic [15:0] sram_tested;
  bit          groups_overlapped;

  assign sram_active = {chip_bist_active, snap_bist_active, code_bist_active};

  always @(posedge clk) begin
    sram_tested = sram_tested | sram_active;
    if (sram_active[7:0] != '0 && sram_active[15:8] != '0) begin
      groups_overlapped = 1'b1;
    end
  end

  // one stuck output bit in SRAM number fault_index (fail bit order)
  int fault_index;

  for (genvar p = 0; p < 4; p++) begin : g_part_fault
    for (genvar m = 0; m < 2; m++) begin : g_code_fault
      always @(fault_index) begin
        if (fault_index == 2*p + m) begin
          force g_part[p].g_code[m].u_sram.u_macro.A_DOUT[2*p + 9*m] = 1'b1;
        end else begin
          release g_part[p].g_code[m].u_sram.u_macro.A_DOUT[2*p + 9*m];
        end
      end
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_top_fault
    always @(fault_index) begin
      if (fault_index == 8 + k) begin
        force g_snap[k].u_sram.u_macro.A_DOUT[60 - k] = 1'b0;
      end else begin
        release g_snap[k].u_sram.u_macro.A_DOUT[60 - k];
      end
      if (fault_index == 12 + k) begin
        force g_chip[k].u_sram.u_macro.A_DOUT[7 * k] = 1'b0;
      end else begin
        release g_chip[k].u_sram.u_macro.A_DOUT[7 * k];
      end
    end
  end

  // aclk rises on a clk edge exactly when aclk_phase was high before it, or
  // on every clk edge while scan_en is high or the core reset is asserted.
  // The edge on which the synchronizer releases the reset is still one of the
  // reset's, because the gate took its enable while rst_core_n was low.
  bit      clock_checks;
  realtime clk_rise_time;
  realtime aclk_rise_time;

  always @(posedge clk) begin
    clk_rise_time = $realtime;
  end

  always @(posedge aclk) begin
    aclk_rise_time = $realtime;
    #0.1;
    if (clock_checks && aclk_rise_time != clk_rise_time) begin
      errors++;
      $error("aclk rose away from a clk edge");
    end
  end

  logic phase_last;
  logic out_of_reset_last;

  always @(posedge clk) begin
    logic phase_before;
    logic scan_en_before;
    logic out_of_reset;
    logic edge_expected;
    phase_before   = aclk_phase;
    scan_en_before = scan_en;
    out_of_reset   = rst_core_n;
    edge_expected  = phase_before || scan_en_before || !out_of_reset;
    if (clock_checks && out_of_reset && out_of_reset_last && phase_before === phase_last) begin
      errors++;
      $error("aclk_phase did not toggle");
    end
    phase_last        = phase_before;
    out_of_reset_last = out_of_reset;
    #1;
    if (clock_checks && (aclk_rise_time == clk_rise_time) !== edge_expected) begin
      errors++;
      $error("aclk edge %s with aclk_phase %b, scan_en %b and rst_core_n %b",
             aclk_rise_time == clk_rise_time ? "present" : "missing", phase_before, scan_en_before,
             out_of_reset);
    end
  end

  // TAP pin checks: tdo moves on falling edges only, and is 0 outside the
  // shift states
  logic tdo;
  logic [15:0] states_visited;

  assign tdo = system_selected ? system_tdo : stub_tdo;

  always @(stub_tdo) begin
    if (tap_checks_armed && rst_tck_n === 1'b1 && tck !== 1'b0) begin
      errors++;
      $error("tdo changed while tck is high");
    end
  end

  always @(posedge tck) begin
    states_visited[u_tap.state] = 1'b1;
    if (tap_checks_armed && u_tap.state != u_tap.SHIFT_DR && u_tap.state != u_tap.SHIFT_IR
        && stub_tdo !== 1'b0) begin
      errors++;
      $error("tdo is %b in state %s", stub_tdo, u_tap.state.name());
    end
  end

  // The update stages move on the falling edge of tck alone: the instruction
  // in Update-IR and Test-Logic-Reset, the mode and toggle in Update-DR.
  always @(u_tap.instruction) begin
    if (tap_checks_armed && rst_tck_n === 1'b1 && !(tck === 1'b0
        && (u_tap.state == u_tap.UPDATE_IR || u_tap.state == u_tap.TEST_LOGIC_RESET))) begin
      errors++;
      $error("instruction changed with tck %b in %s", tck, u_tap.state.name());
    end
  end

  always @(stub_mode or stub_toggle) begin
    if (tap_checks_armed && !(tck === 1'b0 && u_tap.state == u_tap.UPDATE_DR)) begin
      errors++;
      $error("MBIST_CTRL updated with tck %b in %s", tck, u_tap.state.name());
    end
  end

  // TAP access
  task automatic tap_step(input bit tms_value, input bit tdi_value, output bit tdo_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
  endtask

  task automatic tap_idle(input int count);
    bit unused;
    repeat (count) tap_step(1'b0, 1'b0, unused);
  endtask

  task automatic tap_reset_by_tms();
    bit unused;
    repeat (5) tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  // from Run-Test/Idle to just after the rising edge that enters Update-IR;
  // returns the captured bits, with a pause after pause_after bits if that is
  // below 4
  task automatic shift_ir_to_update(input logic [3:0] code, input int pause_after,
                                    output logic [3:0] captured);
    bit unused;
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    for (int i = 0; i < 4; i++) begin
      tap_step(i == 3 || i == pause_after - 1, code[i], captured[i]);
      if (i == pause_after - 1 && i != 3) begin
        tap_step(1'b0, 1'b0, unused);
        tap_step(1'b0, 1'b0, unused);
        tap_step(1'b1, 1'b0, unused);
        tap_step(1'b0, 1'b0, unused);
      end
    end
    tap_step(1'b1, 1'b0, unused);
  endtask

  // from Run-Test/Idle back to it
  task automatic shift_ir(input logic [3:0] code, input int pause_after, output logic [3:0] captured);
    bit unused;
    shift_ir_to_update(code, pause_after, captured);
    tap_step(1'b0, 1'b0, unused);
  endtask

  // to just after the rising edge that enters Update-DR, with a pause after
  // pause_after bits if that is below length
  task automatic shift_dr_to_update(input int length, input logic [31:0] data, input int pause_after,
                                    output logic [31:0] captured);
    bit unused;
    captured = '0;
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    for (int i = 0; i < length; i++) begin
      tap_step(i == length - 1 || i == pause_after - 1, data[i], captured[i]);
      if (i == pause_after - 1 && i != length - 1) begin
        tap_step(1'b0, 1'b0, unused);
        tap_step(1'b0, 1'b0, unused);
        tap_step(1'b1, 1'b0, unused);
        tap_step(1'b0, 1'b0, unused);
      end
    end
    tap_step(1'b1, 1'b0, unused);
  endtask

  task automatic shift_dr(input int length, input logic [31:0] data, input int pause_after,
                          output logic [31:0] captured);
    bit unused;
    shift_dr_to_update(length, data, pause_after, captured);
    tap_step(1'b0, 1'b0, unused);
  endtask

  task automatic select(input logic [3:0] code);
    logic [3:0] captured;
    shift_ir(code, 4, captured);
    check(captured === 4'b0001, $sformatf("IR captured %b", captured));
  endtask

  task automatic read_idcode(input string when);
    logic [31:0] value;
    shift_dr(32, 32'h0, 32, value);
    check(value === IDCODE_VALUE, $sformatf("IDCODE %h %s", value, when));
  endtask

  task automatic start_test(input logic [1:0] mode);
    logic [31:0] value;
    select(IR_MBIST_CTRL);
    shift_dr(3, {29'd0, mode, 1'b1}, 3, value);
    check(value[2:0] === 3'b000, $sformatf("MBIST_CTRL captured %b", value[2:0]));
  endtask

  task automatic read_status(output logic [17:0] status);
    logic [31:0] value;
    select(IR_MBIST_STAT);
    shift_dr(18, 32'h0, 18, value);
    status = value[17:0];
  endtask

  task automatic core_reset();
    @(negedge clk);
    rst_n = 1'b0;
    repeat (8) @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic tap_pin_reset();
    @(negedge tck);
    #7;
    tap_trst_n = 1'b0;
    repeat (2) @(posedge tck);
    #11;
    tap_trst_n = 1'b1;
    repeat (3) @(posedge tck);
  endtask

  // TAP tests against the stub
  task automatic run_tap_tests();
    logic [31:0] value;
    logic [3:0]  ir_captured;
    logic [1:0]  mode_before;
    logic        toggle_before;
    logic [17:0] status;
    bit          unused;
    int starts;
    system_selected = 1'b0;
    stub_latency    = 60;
    stub_fail_value = '0;

    read_idcode("after reset");

    // bypass, also for an unlisted code, with pauses inside the scans
    select(IR_BYPASS);
    shift_dr(24, 32'h00A5_C3F1, 9, value);
    check(value[23:0] === 24'h4B87E2, $sformatf("BYPASS gave %h", value[23:0]));
    select(4'b0101);
    shift_dr(8, 32'h0000_00B7, 8, value);
    check(value[7:0] === 8'h6E, $sformatf("unlisted code gave %h", value[7:0]));

    // an IR scan with a pause
    shift_ir(IR_IDCODE, 2, ir_captured);
    check(ir_captured === 4'b0001, $sformatf("IR captured %b around a pause", ir_captured));
    read_idcode("after an IR scan with a pause");
    select(IR_BYPASS);

    // Test-Logic-Reset by tms brings IDCODE back
    tap_reset_by_tms();
    read_idcode("after the tms reset");

    // Update-DR without bit 0 starts nothing and leaves the mode alone
    starts = stub_starts;
    mode_before = stub_mode;
    select(IR_MBIST_CTRL);
    shift_dr(3, 32'h6, 3, value);
    repeat (10) @(posedge clk);
    check(stub_starts == starts, "MBIST_CTRL with bit 0 clear started a test");
    check(stub_mode === mode_before, "MBIST_CTRL with bit 0 clear changed the mode");

    // start, with every mode
    stub_latency = 3000;
    for (int mode = 0; mode < 4; mode++) begin
      starts = stub_starts;
      start_test(2'(mode));
      tap_idle(2);
      check(stub_starts == starts + 1, $sformatf("mode %0d: %0d starts seen", mode, stub_starts - starts));
      check(stub_last_mode === 2'(mode), $sformatf("mode %0d arrived as %0d", mode, stub_last_mode));
    end

    // instruction update on the falling edge in Update-IR
    select(IR_BYPASS);
    shift_ir_to_update(IR_MBIST_CTRL, 4, ir_captured);
    check(ir_captured === 4'b0001, $sformatf("IR captured %b", ir_captured));
    #1;
    check(u_tap.instruction === IR_BYPASS, "instruction updated before the falling edge in Update-IR");
    fork
      tap_step(1'b0, 1'b0, unused);
      begin
        @(negedge tck);
        #1;
        check(u_tap.instruction === IR_MBIST_CTRL, "instruction not updated on the falling edge in Update-IR");
      end
    join

    // MBIST_CTRL update on the falling edge in Update-DR
    starts = stub_starts;
    toggle_before = stub_toggle;
    shift_dr_to_update(3, 32'h3, 3, value);
    #1;
    check(stub_toggle === toggle_before && stub_mode === 2'd3,
          "MBIST_CTRL updated before the falling edge in Update-DR");
    fork
      tap_step(1'b0, 1'b0, unused);
      begin
        @(negedge tck);
        #1;
        check(stub_toggle === !toggle_before && stub_mode === 2'd1,
              "MBIST_CTRL not updated on the falling edge in Update-DR");
      end
    join
    tap_idle(2);
    check(stub_starts == starts + 1, $sformatf("%0d starts seen for one update", stub_starts - starts));
    check(stub_last_mode === 2'd1, $sformatf("mode 1 arrived as %0d", stub_last_mode));

    // A pin reset in the second half of Update-DR comes after the update, so
    // the test starts and the TAP is reset.
    starts = stub_starts;
    shift_dr_to_update(3, 32'h5, 3, value);
    @(negedge tck);
    #5;
    tap_trst_n = 1'b0;
    repeat (2) @(posedge tck);
    #11;
    tap_trst_n = 1'b1;
    repeat (3) @(posedge tck);
    tap_idle(1);
    check(stub_starts == starts + 1, "a pin reset after the falling edge in Update-DR lost the start");
    check(stub_last_mode === 2'd2, $sformatf("mode 2 arrived as %0d", stub_last_mode));
    check(u_tap.instruction === IR_IDCODE, "IR not IDCODE after a pin reset in Update-DR");

    // status while busy shows no fail, whatever the fail lines carry
    stub_fail_value = 16'hA5C3;
    read_status(status);
    check(status === 18'd0, $sformatf("status while busy %h", status));
    wait (stub_done === 1'b1);
    tap_idle(3);
    read_status(status);
    check(status === {16'hA5C3, 1'b0, 1'b1}, $sformatf("status with fails %h", status));

    // a passing test, with a TAP reset on the pin while it runs
    starts = stub_starts;
    stub_fail_value = '0;
    start_test(2'd3);
    tap_idle(1);
    tap_pin_reset();
    tap_idle(1);
    check(u_tap.instruction === IR_IDCODE, "IR not IDCODE after the pin reset");
    read_idcode("after the pin reset");
    wait (stub_done === 1'b1);
    tap_idle(3);
    read_status(status);
    check(status === 18'b11, $sformatf("passing status %h", status));
    check(stub_starts == starts + 1, "the pin reset started or lost a test");

    // a pin reset in the middle of a scan
    select(IR_MBIST_CTRL);
    fork
      shift_dr(3, 32'h1, 3, value);
      begin
        repeat (5) @(posedge tck);
        tap_pin_reset();
      end
    join
    tap_idle(2);
    check(stub_starts == starts + 1, "a scan cut by a pin reset started a test");
    read_idcode("after the reset inside a scan");

    // status after a core reset of the stub
    core_reset();
    repeat (5) @(posedge tck);
    read_status(status);
    check(status === 18'd0, $sformatf("status after a core reset %h", status));
    starts = stub_starts;
    start_test(2'd1);
    tap_idle(2);
    check(stub_starts == starts + 1, "no start after a core reset");

    check(states_visited === 16'hFFFF, $sformatf("states visited %b", states_visited));
  endtask

  // memory test through the TAP; returns clk cycles from the toggle to done
  task automatic run_memory_test(input logic [1:0] mode, input logic [15:0] expected_fail,
                                 output int cycles);
    logic [17:0] status;
    logic toggle_before;
    int first;
    sram_tested       = '0;
    groups_overlapped = 1'b0;
    toggle_before     = system_toggle;
    start_test(mode);
    wait (system_toggle !== toggle_before);
    @(posedge clk);
    first = cycle;
    repeat (5) @(posedge clk);
    check(mbist_done === 1'b0, "done not cleared by the start");
    wait (mbist_done === 1'b1);
    cycles = cycle - first;
    check(sram_active === '0, $sformatf("SRAMs %h still in BIST at done", sram_active));
    tap_idle(3);
    read_status(status);
    check(status === {expected_fail, expected_fail == '0, 1'b1},
          $sformatf("mode %0d status %h, expected fail %h", mode, status, expected_fail));
    unique case (mode)
      2'd0: begin
        check(sram_tested === 16'hFFFF, $sformatf("mode 0 tested %h", sram_tested));
        check(!groups_overlapped, "mode 0 ran both groups at once");
      end
      2'd1: check(sram_tested === 16'h00FF, $sformatf("mode 1 tested %h", sram_tested));
      2'd2: check(sram_tested === 16'hFF00, $sformatf("mode 2 tested %h", sram_tested));
      2'd3: begin
        check(sram_tested === 16'hFFFF, $sformatf("mode 3 tested %h", sram_tested));
        check(groups_overlapped, "mode 3 did not run the groups together");
      end
    endcase
    repeat (30) @(posedge clk);
    check(mbist_done === 1'b1 && mbist_fail === expected_fail, "done or fail not held");
  endtask

  task automatic run_system_tests();
    int cycles;
    logic [17:0] status;
    system_selected = 1'b1;
    read_idcode("of the system TAP");

    for (int mode = 0; mode < 4; mode++) begin
      run_memory_test(2'(mode), '0, cycles);
      $display("FIGURE mbist_mode%0d_cycles %0d", mode, cycles);
    end

    // one engine of a partition starts late, and done waits for it
    fork
      run_memory_test(2'd1, '0, cycles);
      begin
        wait (part_start[2] === 1'b1);
        force g_part[2].bist_active[1] = 1'b0;
        repeat (200) @(posedge clk);
        release g_part[2].bist_active[1];
      end
    join
    check(cycles > 5135 + 150, $sformatf("test with a late engine took %0d cycles", cycles));

    // one stuck bit at a time, in every SRAM
    for (int i = 0; i < 16; i++) begin
      fault_index = i;
      run_memory_test(2'd3, 16'(1) << i, cycles);
    end
    fault_index = -1;

    // a core reset stops a test, with the start toggle at either level
    for (int i = 0; i < 2; i++) begin
      start_test(2'd0);
      repeat (3000) @(posedge clk);
      core_reset();
      repeat (20) @(posedge clk);
      check(sram_active === '0, "SRAMs still in BIST after a core reset");
      check(mbist_done === 1'b0, "done after a core reset");
      repeat (6000) @(posedge clk);
      check(mbist_done === 1'b0 && sram_active === '0, "test went on after a core reset");
      read_status(status);
      check(status === 18'd0, $sformatf("status after a core reset %h", status));
    end

    // a TAP reset does not stop a test

    start_test(2'd3);
    repeat (1000) @(posedge clk);
    tap_pin_reset();
    wait (mbist_done === 1'b1);
    tap_idle(3);
    read_status(status);
    check(status === 18'b11, $sformatf("status after a TAP reset during the test %h", status));
  endtask

  // capture edge of the system TAP
  realtime capture_time;

  always @(posedge tck) begin
    if (u_system_tap.state == u_system_tap.CAPTURE_DR) begin
      capture_time = $realtime;
    end
  end

  // The scan after the failing test leaves Run-Test/Idle two tck periods
  // after the rising edge that the fork starts on, so its capture edge comes
  // five periods (250 ns) after that edge, and rst_n falls lead ns before it.
  // The sweep runs past the two periods of the synchronizer of done, so that
  // a copy of the status kept on the tck side is also dropped inside it.
  task automatic run_status_reset_tests();
    localparam logic [15:0] FAIL_BIT = 16'h0004;
    logic [17:0] failed_status;
    logic [17:0] status;
    logic [31:0] value;
    realtime     reset_time;
    int          cycles;
    int          old_reads;
    int          cleared_reads;
    system_selected = 1'b1;
    failed_status   = {FAIL_BIT, 1'b0, 1'b1};
    old_reads       = 0;
    cleared_reads   = 0;
    fault_index     = 2;

    for (int lead = 0; lead <= 200; lead += 2) begin
      run_memory_test(2'd1, FAIL_BIT, cycles);
      tap_idle(1);
      fork
        begin
          tap_idle(2);
          shift_dr(18, 32'h0, 18, value);
        end
        begin
          #(250.0 - lead);
          rst_n = 1'b0;
          reset_time = $realtime;
          repeat (9) @(negedge clk);
          rst_n = 1'b1;
        end
      join
      status = value[17:0];
      check(capture_time - reset_time > lead - 0.01 && capture_time - reset_time < lead + 0.01,
            $sformatf("lead %0d ns: rst_n fell %0.3f ns before the capture edge", lead,
                      capture_time - reset_time));
      check(status[1] !== 1'b1, $sformatf("lead %0d ns: status %h reads passed after a failing test",
                                          lead, status));
      check(status === failed_status || status[1:0] === 2'b00,
            $sformatf("lead %0d ns: status %h is neither %h nor done 0 and passed 0", lead, status,
                      failed_status));
      if (status === failed_status) begin
        old_reads++;
      end else if (status[1:0] === 2'b00) begin
        cleared_reads++;
      end

      // after the reset settles
      tap_idle(4);
      read_status(status);
      check(status === 18'd0, $sformatf("lead %0d ns: status %h after the core reset", lead, status));
    end
    fault_index = -1;
    $display("status across rst_n: %0d reads of the old result, %0d cleared", old_reads, cleared_reads);
  endtask

  task automatic next_edge(input bit tap_side);
    if (tap_side) begin
      @(posedge tck);
    end else begin
      @(posedge clk);
    end
  endtask

  task automatic drive_reset_pin(input bit tap_side, input logic value);
    if (tap_side) begin
      tap_trst_n = value;
    end else begin
      rst_n = value;
    end
  endtask

  function automatic logic synced_reset(input bit tap_side);
    return tap_side ? rst_tck_n : rst_core_n;
  endfunction

  // a reset pin asserts its synchronized reset at once and releases it on
  // the second rising edge of its clock
  task automatic reset_release_check(input bit tap_side);
    string name;
    name = tap_side ? "rst_tck_n" : "rst_core_n";
    next_edge(tap_side);
    #1.3;
    drive_reset_pin(tap_side, 1'b0);
    #0.1;
    check(synced_reset(tap_side) === 1'b0, {name, " not asserted at once"});
    repeat (3) next_edge(tap_side);
    #1.7;
    drive_reset_pin(tap_side, 1'b1);
    next_edge(tap_side);
    #0.1;
    check(synced_reset(tap_side) === 1'b0, {name, " released on the first edge"});
    next_edge(tap_side);
    #0.1;
    check(synced_reset(tap_side) === 1'b1, {name, " not released on the second edge"});
  endtask

  task automatic run_clock_tests();
    clock_checks = 1'b1;

    // functional clocking
    repeat (20) @(posedge clk);
    reset_release_check(1'b0);
    check(aclk_phase === 1'b0, "aclk_phase not low in the first cycle after reset");
    @(posedge clk);
    #0.1;
    check(aclk_phase === 1'b1, "aclk_phase not high in the second cycle after reset");

    // core reset asserted while clk is low, in a cycle that ends without an
    // aclk edge, so that only the reset can open the gate for the next edge
    @(posedge clk);
    #0.1;
    if (aclk_phase) begin
      @(posedge clk);
    end
    @(negedge clk);
    #1.5;
    rst_n = 1'b0;
    repeat (9) @(posedge clk);
    #1.7;
    rst_n = 1'b1;
    repeat (4) @(posedge clk);
    reset_release_check(1'b1);
    repeat (20) @(posedge clk);
    check(tck === tap_tck, "tck is not tap_tck");

    // scan shift and capture
    @(negedge clk);
    scan_mode = 1'b1;
    scan_en   = 1'b1;
    repeat (20) @(posedge clk);
    #0.5;
    check(tck === clk, "tck does not follow clk in scan mode");
    @(negedge clk);
    #0.5;
    check(tck === clk, "tck does not follow clk in scan mode");
    #1.1;
    rst_n = 1'b0;
    #0.1;
    check(rst_core_n === 1'b0 && rst_tck_n === 1'b0, "rst_n does not reach both resets in scan mode");
    check(u_clk_rst.u_rst_tck_sync.stage === 1'b0 && u_clk_rst.u_rst_tck_sync.q === 1'b0,
          "rst_n does not reset the tck synchronizer in scan mode");
    #2.3;
    rst_n = 1'b1;
    #0.1;
    check(rst_core_n === 1'b1 && rst_tck_n === 1'b1, "resets not released with rst_n in scan mode");
    tap_trst_n = 1'b0;
    #0.1;
    check(rst_tck_n === 1'b1, "tap_trst_n acts in scan mode");
    repeat (4) @(posedge clk);
    tap_trst_n = 1'b1;
    @(negedge clk);
    scan_en = 1'b0;
    repeat (20) @(posedge clk);
    #0.5;
    check(tck === clk, "tck does not follow clk in capture");
    @(negedge clk);
    #0.5;
    check(tck === clk, "tck does not follow clk in capture");
    @(negedge clk);
    scan_mode = 1'b0;
    repeat (20) @(posedge clk);
    clock_checks = 1'b0;

    // the TAP still works
    core_reset();
    tap_pin_reset();
    tap_idle(4);
    system_selected = 1'b0;
    read_idcode("after the clock tests");
  endtask

  initial begin
    errors           = 0;
    cycle            = 0;
    stub_starts      = 0;
    stub_done        = 1'b0;
    stub_countdown   = 0;
    stub_latency     = 60;
    stub_fail_value  = '0;
    fault_index      = -1;
    states_visited   = '0;
    sram_tested      = '0;
    system_selected  = 1'b0;
    tms              = 1'b1;
    tdi              = 1'b0;
    clock_checks     = 1'b0;
    tap_checks_armed = 1'b0;
    scan_mode        = 1'b0;
    scan_en          = 1'b0;
    rst_n            = 1'b1;
    tap_trst_n       = 1'b1;
    #1;
    rst_n      = 1'b0;
    tap_trst_n = 1'b0;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "tap";
    end
    if (!$value$plusargs("inject=%s", inject_name)) begin
      inject_name = "";
    end
    if (inject_name == "tdo") begin
      force u_tap.tdo = 1'b0;
      force u_system_tap.tdo = 1'b0;
    end else if (inject_name == "aclk") begin
      force u_clk_rst.aclk = clk;
    end else if (inject_name == "reset") begin
      force u_clk_rst.rst_core_synced_n = 1'b1;
    end else if (inject_name != "") begin
      check(1'b0, {"unknown fault ", inject_name});
    end
    repeat (8) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge tck);
    tap_trst_n = 1'b1;
    tap_idle(4);
    tap_checks_armed = 1'b1;
    if (test_name == "tap") begin
      run_tap_tests();
    end else if (test_name == "system") begin
      run_system_tests();
    end else if (test_name == "clocks") begin
      run_clock_tests();
    end else if (test_name == "status_reset") begin
      run_status_reset_tests();
    end else begin
      check(1'b0, {"unknown test ", test_name});
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule

`timescale 1ns/1ps

module trk_march_tb;

  logic clk;
  logic rst_n;
  string test_name;
  string inject_name;
  int errors;
  int cycle;

  // memories under test
  logic        wide_req;
  logic        wide_we;
  logic [8:0]  wide_addr;
  logic [63:0] wide_wdata;
  logic [63:0] wide_rdata;
  logic        wide_start;
  logic        wide_busy;
  logic        wide_done;
  logic        wide_fail;
  logic        wide_bist_mode;
  logic        wide_bist_active;
  logic        wide_bist_req;
  logic        wide_bist_we;
  logic [8:0]  wide_bist_addr;
  logic [63:0] wide_bist_wdata;

  logic        narrow_req;
  logic        narrow_we;
  logic [7:0]  narrow_addr;
  logic [31:0] narrow_wdata;
  logic [31:0] narrow_rdata;
  logic        narrow_start;
  logic        narrow_busy;
  logic        narrow_done;
  logic        narrow_fail;
  logic        narrow_bist_mode;
  logic        narrow_bist_active;
  logic        narrow_bist_req;
  logic        narrow_bist_we;
  logic [7:0]  narrow_bist_addr;
  logic [31:0] narrow_bist_wdata;

  trk_sram_512x64 u_wide_sram (
    .clk         (clk),
    .rst_n       (rst_n),
    .req         (wide_req),
    .we          (wide_we),
    .addr        (wide_addr),
    .wdata       (wide_wdata),
    .wmask       ({64{1'b1}}),
    .rdata       (wide_rdata),
    .bist_mode   (wide_bist_mode),
    .bist_active (wide_bist_active),
    .bist_req    (wide_bist_req),
    .bist_we     (wide_bist_we),
    .bist_addr   (wide_bist_addr),
    .bist_wdata  (wide_bist_wdata)
  );

  trk_march #(
    .ADDR_W (9),
    .DATA_W (64)
  ) u_wide_march (
    .clk         (clk),
    .rst_n       (rst_n),
    .start       (wide_start),
    .busy        (wide_busy),
    .done        (wide_done),
    .fail        (wide_fail),
    .bist_mode   (wide_bist_mode),
    .bist_active (wide_bist_active),
    .bist_req    (wide_bist_req),
    .bist_we     (wide_bist_we),
    .bist_addr   (wide_bist_addr),
    .bist_wdata  (wide_bist_wdata),
    .rdata       (wide_rdata)
  );

  trk_sram_256x32 u_narrow_sram (
    .clk         (clk),
    .rst_n       (rst_n),
    .req         (narrow_req),
    .we          (narrow_we),
    .addr        (narrow_addr),
    .wdata       (narrow_wdata),
    .wmask       ({32{1'b1}}),
    .rdata       (narrow_rdata),
    .bist_mode   (narrow_bist_mode),
    .bist_active (narrow_bist_active),
    .bist_req    (narrow_bist_req),
    .bist_we     (narrow_bist_we),
    .bist_addr   (narrow_bist_addr),
    .bist_wdata  (narrow_bist_wdata)
  );

  trk_march #(
    .ADDR_W (8),
    .DATA_W (32)
  ) u_narrow_march (
    .clk         (clk),
    .rst_n       (rst_n),
    .start       (narrow_start),
    .busy        (narrow_busy),
    .done        (narrow_done),
    .fail        (narrow_fail),
    .bist_mode   (narrow_bist_mode),
    .bist_active (narrow_bist_active),
    .bist_req    (narrow_bist_req),
    .bist_we     (narrow_bist_we),
    .bist_addr   (narrow_bist_addr),
    .bist_wdata  (narrow_bist_wdata),
    .rdata       (narrow_rdata)
  );

  // clock and cycle count
  initial begin
    clk = 1'b0;
    forever #4 clk = ~clk;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  initial begin
    #50ms;
    $error("watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

  // macro pins, from the second edge on: the handover rule, no functional
  // access while a test holds the SRAM, no write-through, and bist_active
  // only after A_BIST_EN has been high for a full cycle
  bit   pins_armed;
  bit   active_forced;
  logic wide_last_enable;
  logic wide_last_access;
  logic narrow_last_enable;
  logic narrow_last_access;

  always @(posedge clk) begin
    logic enable;
    logic access;
    enable = u_wide_sram.u_macro.A_BIST_EN;
    access = u_wide_sram.u_macro.A_MEN || u_wide_sram.u_macro.A_BIST_MEN;
    if (pins_armed) begin
      if (enable !== wide_last_enable && (access || wide_last_access)) begin
        errors++;
        $error("wide macro accessed next to an A_BIST_EN change");
      end
      if (u_wide_sram.u_macro.A_MEN && (enable || wide_bist_mode)) begin
        errors++;
        $error("wide functional access while the test holds the SRAM");
      end
      if ((u_wide_sram.u_macro.A_MEN && u_wide_sram.u_macro.A_WEN && u_wide_sram.u_macro.A_REN)
          || (u_wide_sram.u_macro.A_BIST_MEN && u_wide_sram.u_macro.A_BIST_WEN
              && u_wide_sram.u_macro.A_BIST_REN)) begin
        errors++;
        $error("wide write-through");
      end
      if (!active_forced && wide_bist_active && !(enable && wide_last_enable)) begin
        errors++;
        $error("wide bist_active before the handover");
      end
    end
    wide_last_enable = enable;
    wide_last_access = access;
  end

  always @(posedge clk) begin
    logic enable;
    logic access;
    enable = u_narrow_sram.u_macro.A_BIST_EN;
    access = u_narrow_sram.u_macro.A_MEN || u_narrow_sram.u_macro.A_BIST_MEN;
    if (pins_armed) begin
      if (enable !== narrow_last_enable && (access || narrow_last_access)) begin
        errors++;
        $error("narrow macro accessed next to an A_BIST_EN change");
      end
      if (u_narrow_sram.u_macro.A_MEN && (enable || narrow_bist_mode)) begin
        errors++;
        $error("narrow functional access while the test holds the SRAM");
      end
      if ((u_narrow_sram.u_macro.A_MEN && u_narrow_sram.u_macro.A_WEN && u_narrow_sram.u_macro.A_REN)
          || (u_narrow_sram.u_macro.A_BIST_MEN && u_narrow_sram.u_macro.A_BIST_WEN
              && u_narrow_sram.u_macro.A_BIST_REN)) begin
        errors++;
        $error("narrow write-through");
      end
      if (!active_forced && narrow_bist_active && !(enable && narrow_last_enable)) begin
        errors++;
        $error("narrow bist_active before the handover");
      end
    end
    narrow_last_enable = enable;
    narrow_last_access = access;
  end

  // checking
  task automatic check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      $error("%s", message);
    end
  endtask

  task automatic idle_ports();
    wide_req     = 1'b0;
    wide_we      = 1'b0;
    wide_addr    = '0;
    wide_wdata   = '0;
    wide_start   = 1'b0;
    narrow_req   = 1'b0;
    narrow_we    = 1'b0;
    narrow_addr  = '0;
    narrow_wdata = '0;
    narrow_start = 1'b0;
  endtask

  task automatic reset_for(input int cycles);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (cycles) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
  endtask

  task automatic wide_access(input bit write, input logic [8:0] address, input logic [63:0] data);
    wide_req   = 1'b1;
    wide_we    = write;
    wide_addr  = address;
    wide_wdata = data;
    @(negedge clk);
    wide_req = 1'b0;
    wide_we  = 1'b0;
  endtask

  task automatic narrow_access(input bit write, input logic [7:0] address, input logic [31:0] data);
    narrow_req   = 1'b1;
    narrow_we    = write;
    narrow_addr  = address;
    narrow_wdata = data;
    @(negedge clk);
    narrow_req = 1'b0;
    narrow_we  = 1'b0;
  endtask

  // two back-to-back reads: each word appears exactly two cycles after its request
  task automatic functional_check(input logic [63:0] wide_value, input logic [31:0] narrow_value);
    wide_access(1'b1, 9'd5, wide_value);
    wide_access(1'b1, 9'd6, ~wide_value);
    narrow_access(1'b1, 8'd5, narrow_value);
    narrow_access(1'b1, 8'd6, ~narrow_value);
    fork
      wide_access(1'b0, 9'd5, '0);
      narrow_access(1'b0, 8'd5, '0);
    join
    fork
      wide_access(1'b0, 9'd6, '0);
      narrow_access(1'b0, 8'd6, '0);
    join
    check(wide_rdata === wide_value, $sformatf("wide read of word 5 gave %h", wide_rdata));
    check(narrow_rdata === narrow_value, $sformatf("narrow read of word 5 gave %h", narrow_rdata));
    @(negedge clk);
    check(wide_rdata === ~wide_value, $sformatf("wide read of word 6 gave %h", wide_rdata));
    check(narrow_rdata === ~narrow_value, $sformatf("narrow read of word 6 gave %h", narrow_rdata));
  endtask

  // functional reads on both ports, one a cycle
  task automatic read_traffic(input int cycles);
    repeat (cycles) begin
      wide_req    = 1'b1;
      wide_we     = 1'b0;
      wide_addr   = 9'($urandom);
      narrow_req  = 1'b1;
      narrow_we   = 1'b0;
      narrow_addr = 8'($urandom);
      @(negedge clk);
    end
    wide_req   = 1'b0;
    narrow_req = 1'b0;
  endtask

  // a stray engine request must not reach a macro that is changing ports
  task automatic stray_requests(input int cycles);
    force wide_bist_req = 1'b1;
    force narrow_bist_req = 1'b1;
    repeat (cycles) @(negedge clk);
    release wide_bist_req;
    release narrow_bist_req;
  endtask

  // at the end of each test: reads and stray requests across the exit, and
  // with slow_exit a wrapper that reports the port later than it gives it up
  task automatic exit_traffic(input bit wide, input bit slow_exit);
    if (wide) begin
      @(negedge wide_bist_mode);
    end else begin
      @(negedge narrow_bist_mode);
    end
    if (slow_exit) begin
      active_forced = 1'b1;
      if (wide) begin
        force wide_bist_active = 1'b1;
      end else begin
        force narrow_bist_active = 1'b1;
      end
      repeat (12) begin
        @(negedge clk);
        check(!(wide ? wide_done : narrow_done), "done while the wrapper still reports BIST");
      end
      release wide_bist_active;
      release narrow_bist_active;
      active_forced = 1'b0;
    end else begin
      fork
        read_traffic(12);
        stray_requests(6);
      join
    end
  endtask

  // runs both engines together; functional reads and a write are tried while
  // they enter, run and leave
  task automatic run_test(input bit expect_fail, input bit slow_exit,
                          output int wide_cycles, output int narrow_cycles);
    int first;
    bit wide_seen;
    bit narrow_seen;
    wide_start   = 1'b1;
    narrow_start = 1'b1;
    first = cycle;
    fork
      read_traffic(40);
      begin
        @(negedge clk);
        wide_start   = 1'b0;
        narrow_start = 1'b0;
        check(wide_busy && !wide_done && narrow_busy && !narrow_done, "busy not raised by start");
      end
      begin
        force wide_bist_req = 1'b1;
        force narrow_bist_req = 1'b1;
        @(negedge clk);
        wait (wide_bist_active && narrow_bist_active);
        release wide_bist_req;
        release narrow_bist_req;
      end
    join
    check(wide_bist_active && narrow_bist_active, "wrappers not in BIST");
    wide_access(1'b1, 9'd300, 64'h0123_4567_89AB_CDEF);
    narrow_access(1'b1, 8'd200, 32'h89AB_CDEF);
    wide_seen   = 1'b0;
    narrow_seen = 1'b0;
    fork
      exit_traffic(1'b1, slow_exit);
      exit_traffic(1'b0, slow_exit);
      while (!(wide_seen && narrow_seen)) begin
        @(negedge clk);
        if (wide_done && !wide_seen) begin
          wide_seen   = 1'b1;
          wide_cycles = cycle - first;
          check(!wide_busy, "wide busy with done");
          check(!u_wide_sram.bist_active, "wide wrapper still in BIST at done");
        end
        if (narrow_done && !narrow_seen) begin
          narrow_seen   = 1'b1;
          narrow_cycles = cycle - first;
          check(!narrow_busy, "narrow busy with done");
          check(!u_narrow_sram.bist_active, "narrow wrapper still in BIST at done");
        end
      end
    join
    check(wide_fail === expect_fail, $sformatf("wide fail %b, expected %b", wide_fail, expect_fail));
    check(narrow_fail === expect_fail, $sformatf("narrow fail %b, expected %b", narrow_fail, expect_fail));
    repeat (20) @(negedge clk);
    check(wide_done && narrow_done, "done not held");
    check(wide_fail === expect_fail && narrow_fail === expect_fail, "fail not held");
  endtask

  // March C- leaves zeros; the writes tried during the test must not land
  task automatic contents_check();
    fork
      wide_access(1'b0, 9'd300, '0);
      narrow_access(1'b0, 8'd200, '0);
    join
    @(negedge clk);
    check(wide_rdata === '0, $sformatf("wide word 300 holds %h after the test", wide_rdata));
    check(narrow_rdata === '0, $sformatf("narrow word 200 holds %h after the test", narrow_rdata));
  endtask

  // faults
  task automatic inject(input string name);
    case (name)
      "": ;
      "stuck0": begin
        force u_wide_sram.u_macro.A_DOUT[13] = 1'b0;
        force u_narrow_sram.u_macro.A_DOUT[13] = 1'b0;
      end
      "stuck1": begin
        force u_wide_sram.u_macro.A_DOUT[62] = 1'b1;
        force u_narrow_sram.u_macro.A_DOUT[30] = 1'b1;
      end
      "address": begin
        force wide_bist_addr[3] = 1'b0;
        force narrow_bist_addr[6] = 1'b0;
      end
      "handover": begin
        // functional enable held high across the BIST entry
        force u_wide_sram.memory_enable = 1'b1;
      end
      default: check(1'b0, {"unknown fault ", name});
    endcase
  endtask

  initial begin
    int wide_cycles;
    int narrow_cycles;
    errors        = 0;
    cycle         = 0;
    pins_armed    = 1'b0;
    active_forced = 1'b0;
    idle_ports();
    rst_n = 1'b1;
    #1;
    rst_n = 1'b0;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "pass";
    end
    if (!$value$plusargs("inject=%s", inject_name)) begin
      inject_name = (test_name == "pass") ? "" : test_name;
    end
    @(negedge clk);
    pins_armed = 1'b1;
    repeat (7) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    check(!wide_bist_active && !narrow_bist_active, "wrappers not functional after reset");
    functional_check(64'hA5A5_0F0F_3C3C_FF00, 32'h5A5A_F0F0);
    inject(inject_name);
    run_test(test_name != "pass", 1'b0, wide_cycles, narrow_cycles);
    $display("FIGURE march_cycles_512x64 %0d", wide_cycles);
    $display("FIGURE march_cycles_256x32 %0d", narrow_cycles);
    check(wide_cycles == 5128 && narrow_cycles == 2568,
          $sformatf("test took %0d and %0d cycles", wide_cycles, narrow_cycles));
    if (test_name == "pass") begin
      contents_check();
      functional_check(64'h1111_2222_3333_4444, 32'h5555_6666);

      // a reset in the middle of a test walks the exit handshake, even with
      // bist_mode held high
      wide_start   = 1'b1;
      narrow_start = 1'b1;
      @(negedge clk);
      wide_start   = 1'b0;
      narrow_start = 1'b0;
      repeat (1000) @(negedge clk);
      check(wide_bist_active && narrow_bist_active, "test not running before reset");
      rst_n = 1'b0;
      force wide_bist_mode = 1'b1;
      force narrow_bist_mode = 1'b1;
      repeat (8) @(negedge clk);
      check(!u_wide_sram.bist_enable && !u_narrow_sram.bist_enable, "A_BIST_EN set at the end of reset");
      check(!wide_bist_active && !narrow_bist_active, "wrappers in BIST at the end of reset");
      // released a cycle before the end of reset, so that the engines drive
      // their level again whether the simulator keeps the forced value or not
      release wide_bist_mode;
      release narrow_bist_mode;
      @(negedge clk);
      rst_n = 1'b1;
      @(negedge clk);
      check(!wide_busy && !wide_done && !wide_fail, "wide engine state after reset");
      check(!narrow_busy && !narrow_done && !narrow_fail, "narrow engine state after reset");
      functional_check(64'hFEDC_BA98_7654_3210, 32'h7654_3210);

      // a start during a test restarts it, without the entry handshake
      wide_start   = 1'b1;
      narrow_start = 1'b1;
      @(negedge clk);
      wide_start   = 1'b0;
      narrow_start = 1'b0;
      repeat (700) @(negedge clk);
      run_test(1'b0, 1'b0, wide_cycles, narrow_cycles);
      check(wide_cycles == 5125 && narrow_cycles == 2565,
            $sformatf("restarted test took %0d and %0d cycles", wide_cycles, narrow_cycles));
      contents_check();

      // done waits for the wrapper to report the port back
      run_test(1'b0, 1'b1, wide_cycles, narrow_cycles);
      check(wide_cycles > 5128 + 5 && narrow_cycles > 2568 + 5,
            $sformatf("test with a slow exit took %0d and %0d cycles", wide_cycles, narrow_cycles));
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule

    // TAP vectors retargeted from the memory test's PDL
    typedef struct {
      string kind;
      int tms;
      int tdi;
      string tdo;
      string state;
      string bit_name;
      int count;
      string text;
      int line;
    } vector_t;

    string vector_path = "tests/cases/mbist_pdl.vec";
    vector_t vectors[$];
    longint unsigned pdl_starts[$];
    int pdl_modes[$];
    longint unsigned pdl_done[$];
    logic [17:0] pdl_status[$];
    int poll_cycles = 0;

    function string sram_name(int unit);
      if (unit < 8)
        return $sformatf("code SRAM %0d of partition %0d", unit % 2, unit / 2);
      if (unit < 12)
        return $sformatf("snapshot SRAM of buffer %0d, %s", (unit - 8) / 2,
                         unit % 2 == 0 ? "E1" : "L5");
      return $sformatf("chip SRAM of partition %0d", unit - 12);
    endfunction

    function string fail_names(logic [15:0] fail);
      string text;
      text = "";
      for (int unit = 0; unit < 16; unit++) begin
        if (fail[unit] !== 1'b1)
          continue;
        if (text != "")
          text = {text, ", "};
        text = {text, $sformatf("bit %0d (%s)", unit, sram_name(unit))};
      end
      if (text == "")
        text = "none";
      return text;
    endfunction

    task vectors_load();
      int fd;
      int line;
      string text;
      string word;
      vector_t vector;
      void'($value$plusargs("vectors=%s", vector_path));
      fd = $fopen(vector_path, "r");
      if (fd == 0) begin
        fail($sformatf("cannot open the TAP vectors %s", vector_path));
        finish_run();
      end
      line = 0;
      while ($fgets(text, fd) > 0) begin
        line++;
        word = "";
        if ($sscanf(text, "%s", word) < 1 || word.substr(0, 0) == "#")
          continue;
        vector = '{kind: word, tms: 0, tdi: 0, tdo: "x", state: "-", bit_name: "", count: 0,
                   text: text, line: line};
        // $sscanf may return -1 for a line that ends before its last conversion, so the fields
        // are checked rather than the count
        if (word == "0" || word == "1") begin
          vector.kind = "v";
          vector.tdi = -1;
          vector.tdo = "";
          vector.state = "";
          void'($sscanf(text, "%d %d %s %s %s", vector.tms, vector.tdi, vector.tdo, vector.state,
                        vector.bit_name));
          if (!(vector.tdo == "0" || vector.tdo == "1" || vector.tdo == "x") || vector.state == ""
              || !(vector.tdi == 0 || vector.tdi == 1)) begin
            fail($sformatf("%s line %0d cannot be read: %s", vector_path, line, text));
            finish_run();
          end
        end else if (word == "loop") begin
          void'($sscanf(text, "%s %d", word, vector.count));
          if (vector.count < 1) begin
            fail($sformatf("%s line %0d: bad loop", vector_path, line));
            finish_run();
          end
        end else if (word == "scan") begin
          vector.tdo = "";
          void'($sscanf(text, "%s %s %d %s %s", word, vector.state, vector.count, vector.tdo,
                        vector.bit_name));
          if (vector.bit_name == "" || vector.tdo.len() != vector.count) begin
            fail($sformatf("%s line %0d: bad scan", vector_path, line));
            finish_run();
          end
        end else if (!(word == "end" || word == "proc" || word == "note")) begin
          fail($sformatf("%s line %0d: unknown line %s", vector_path, line, text));
          finish_run();
        end
        vectors.push_back(vector);
      end
      $fclose(fd);
      $display("note: %0d lines of TAP vectors from %s", vectors.size(), vector_path);
    endtask

    // Miscompares outside a poll loop are errors, except in the MBIST_STAT bits of `expected`,
    // which must then miscompare in every read of MBIST_STAT.
    task vectors_run(input logic [17:0] expected);
      int index;
      int loop_start;
      int loop_passes;
      int pass;
      bit pass_missed;
      bit in_loop;
      int shift;
      string scanned;
      string shifted;
      logic [17:0] status;
      logic [17:0] missed;
      longint unsigned capture_cycle;
      longint unsigned first_poll;
      bit tdo;
      index = 0;
      in_loop = 1'b0;
      scanned = "";
      while (index < vectors.size()) begin
        vector_t vector;
        vector = vectors[index];
        index++;
        case (vector.kind)
          "proc": $display("note: TAP vectors of %s", vector.text.substr(5, vector.text.len() - 2));
          "note": $display("note: PDL %s", vector.text.substr(5, vector.text.len() - 2));
          "scan": begin
            scanned = vector.bit_name;
            shifted = vector.tdo;
            shift = 0;
            status = 'x;
            missed = '0;
          end
          "loop": begin
            loop_start = index;
            loop_passes = vector.count;
            pass = 1;
            pass_missed = 1'b0;
            in_loop = 1'b1;
            first_poll = cycle;
          end
          "end": begin
            if (!pass_missed || pass == loop_passes) begin
              if (pass_missed)
                fail($sformatf("poll loop of %s line %0d not matched in %0d passes", vector_path,
                               vectors[loop_start - 1].line, loop_passes));
              else
                pdl_done.push_back(capture_cycle);
              if (pass > 1)
                poll_cycles = int'(cycle - first_poll) / pass;
              in_loop = 1'b0;
            end else begin
              pass++;
              pass_missed = 1'b0;
              index = loop_start;
            end
          end
          default: begin
            if (vector.state != "-" && vector.state != tap_state.name()) begin
              fail($sformatf("%s line %0d is for %s, the TAP is in %s", vector_path, vector.line,
                             vector.state, tap_state.name()));
              return;
            end
            tap_clock(vector.tms[0], vector.tdi[0], tdo);
            if (vector.state == "CAP_DR")
              capture_cycle = cycle;
            if (vector.state == "SHIFT_DR" && scanned == "MBIST_STAT" && shift < 18)
              status[shift] = tdo;
            if (vector.tdo != "x" && tdo !== (vector.tdo == "1")) begin
              if (in_loop)
                pass_missed = 1'b1;
              else if (scanned == "MBIST_STAT" && shift < 18 && expected[shift])
                missed[shift] = 1'b1;
              else
                fail($sformatf("%s line %0d, %s: tdo %b, expected %s", vector_path, vector.line,
                               vector.bit_name == "" ? vector.state : vector.bit_name, tdo,
                               vector.tdo));
            end
            if (vector.state == "SHIFT_DR" || vector.state == "SHIFT_IR")
              shift++;

            // a scan ends in Update-DR
            if (vector.state == "UPD_DR" && scanned == "MBIST_CTRL" && shifted.len() == 3
                && shifted.substr(2, 2) == "1") begin
              pdl_starts.push_back(cycle);
              pdl_modes.push_back(shifted.substr(0, 1).atobin());
            end
            if (vector.state == "UPD_DR" && scanned == "MBIST_STAT" && !in_loop) begin
              pdl_status.push_back(status);
              check(missed == expected,
                    $sformatf("MBIST_STAT read %0d: %05h, miscompares %05h, expected %05h",
                              pdl_status.size(), status, missed, expected));
            end
          end
        endcase
      end
      if (in_loop)
        fail($sformatf("%s ends inside a loop", vector_path));
    endtask

    task sram_units_check();
      int seen[16];
      foreach (seen[unit])
        seen[unit] = 0;
      foreach (sram_units[i])
        if (sram_units[i] >= 0 && sram_units[i] < 16)
          seen[sram_units[i]]++;
      check(sram_units.size() == 16, $sformatf("%0d SRAM models, 16 expected", sram_units.size()));
      foreach (seen[unit])
        check(seen[unit] == 1, $sformatf("%0d SRAM models take fail bit %0d (%s)", seen[unit], unit,
                                         sram_name(unit)));
    endtask

    // the memory test from the PDL's vectors, with a stuck bit in one named SRAM if asked
    task mbist_pdl(input bit with_fault);
      int unit;
      logic [17:0] expected;
      logic [17:0] result;
      longint unsigned length;
      string figure;
      pdl_starts.delete();
      pdl_modes.delete();
      pdl_done.delete();
      pdl_status.delete();
      expected = '0;
      result = 18'b11;
      if (with_fault) begin
        unit = 14;
        void'($value$plusargs("fault_sram=%d", unit));
        if (unit < 0 || unit > 15) begin
          fail($sformatf("+fault_sram=%0d names no SRAM", unit));
          finish_run();
        end
        sram_units_check();
        $display("note: stuck read bit in fail bit %0d, %s", unit, sram_name(unit));
        sram_fault_unit = unit;
        sram_fault = FAULT_ONE;
        expected = 18'b10 | 18'(1) << (2 + unit);
        result = 18'b01 | 18'(1) << (2 + unit);
      end
      vectors_run(expected);
      sram_fault = FAULT_NONE;
      sram_lost();

      check(pdl_starts.size() == 2 && pdl_done.size() == 2 && pdl_status.size() == 2,
            $sformatf("the vectors made %0d starts, %0d polls to done and %0d reads of MBIST_STAT, 2 each expected",
                      pdl_starts.size(), pdl_done.size(), pdl_status.size()));
      if (poll_cycles > 0)
        $display("note: a poll takes %0d clk cycles", poll_cycles);
      foreach (pdl_status[i]) begin
        $display("note: MBIST_STAT read %0d: %05h, done %b, passed %b, fail %s", i + 1,
                 pdl_status[i], pdl_status[i][0], pdl_status[i][1], fail_names(pdl_status[i][17:2]));
        check(pdl_status[i] === result, $sformatf("MBIST_STAT read %0d is %05h, expected %05h", i + 1,
                                                  pdl_status[i], result));
      end
      foreach (pdl_done[i]) begin
        if (i >= pdl_starts.size())
          break;
        length = pdl_done[i] - pdl_starts[i];
        figure = pdl_modes[i] == 0 ? "mbist_pdl_cycles" : "mbist_pdl_all_cycles";
        if (with_fault)
          $display("note: mode %0d test with the fault done at the poll %0d cycles after its start",
                   pdl_modes[i], length);
        else
          $display("FIGURE %s %0d", figure, length);
        check(length <= 40000, $sformatf("mode %0d test took %0d cycles to the poll that saw done",
                                         pdl_modes[i], length));
        check(length >= (pdl_modes[i] == 0 ? 10240 : 5120),
              $sformatf("mode %0d test done after only %0d cycles", pdl_modes[i], length));
      end
      check(pdl_modes.size() == 2 && pdl_modes[0] == 0 && pdl_modes[1] == 3,
            "the vectors do not start mode 0, then mode 3");
      wait_cycles(20);
    endtask

    task test_mbist_pdl(input bit with_fault);
      watchdog_cycles = 120000;
      start_run();
      vectors_load();
      mbist_pdl(with_fault);
    endtask

    // Under IEEE 1149.1 a data register updates on the falling edge of tck in Update-DR, so a
    // tap_trst_n that falls after that edge must find the memory test started.
    task reset_after_update(input real after, input int mode, input sram_fault_t fault,
                            input logic [15:0] failing);
      logic [63:0] value;
      logic [17:0] status;
      longint unsigned started;
      longint unsigned done_cycle;
      realtime entered;
      realtime fell;
      bit tdo;
      tap_to_idle();
      tap_ir(4'b1000);
      sram_fault = fault;
      tap_dr(3, 64'(1 | mode << 1), value, 1'b1);
      entered = $realtime;
      started = cycle;
      tms_next = 1'b1;

      // drive_change moves the pin period_ns / 8 after the request
      #(25.0 + after - period_ns / 8.0);
      drive_trst_n = 1'b0;
      -> drive_change;
      @(negedge tap_trst_n);
      fell = $realtime;
      check(fell > entered + 25.0 && fell < entered + 50.0,
            $sformatf("tap_trst_n fell %0.1f ns into Update-DR, not in its second half",
                      fell - entered));
      #120.0;
      drive_trst_n = 1'b1;
      -> drive_change;
      tap_state = TLR;
      tap_clock(1'b1, 1'b0, tdo);
      tap_clock(1'b1, 1'b0, tdo);
      tap_clock(1'b0, 1'b0, tdo);
      idcode_check($sformatf("after tap_trst_n %0.1f ns into Update-DR", fell - entered));

      tap_ir(4'b1001);
      mbist_poll(9000, status, done_cycle);
      sram_fault = FAULT_NONE;
      if (status[0] !== 1'b1) begin
        fail($sformatf("no memory test from the Update-DR that tap_trst_n followed %0.1f ns after the falling edge of tck",
                       fell - entered - 25.0));
      end else begin
        check(status === {failing, failing == 0 ? 2'b11 : 2'b01},
              $sformatf("mode %0d test with tap_trst_n %0.1f ns into Update-DR: MBIST_STAT %05h, expected %05h",
                        mode, fell - entered, status, {failing, failing == 0 ? 2'b11 : 2'b01}));
        check(done_cycle - started >= 5120 && done_cycle - started < 7000,
              $sformatf("mode %0d test took %0d cycles", mode, done_cycle - started));
        $display("note: tap_trst_n %0.1f ns into Update-DR: mode %0d test read %05h after %0d cycles",
                 fell - entered, mode, status, done_cycle - started);
      end
    endtask

    task tap_update_dr();
      reset_after_update(2.0, 3, FAULT_NONE, 16'h0000);
      reset_after_update(12.0, 2, FAULT_256X32, 16'hF000);
      reset_after_update(22.0, 1, FAULT_512X64, 16'h00FF);
      sram_lost();
      wait_cycles(20);
    endtask

    task test_tap_update_dr();
      watchdog_cycles = 40000;
      start_run();
      tap_update_dr();
    endtask

    // an IR scan that leaves Update-IR for Select-DR-Scan, then captures and shifts n bits
    task ir_then_dr(input logic [3:0] ir, input int n, input logic [63:0] din,
                    output logic [63:0] dout);
      bit tdo;
      tap_clock(1'b1, 1'b0, tdo);
      tap_clock(1'b1, 1'b0, tdo);
      tap_clock(1'b0, 1'b0, tdo);
      tap_clock(1'b0, 1'b0, tdo);
      for (int i = 0; i < 4; i++)
        tap_clock(i == 3, ir[i], tdo);
      tap_clock(1'b1, 1'b0, tdo);
      tap_clock(1'b1, 1'b0, tdo);
      tap_clock(1'b0, 1'b0, tdo);
      tap_clock(1'b0, 1'b0, tdo);
      dout = '0;
      for (int i = 0; i < n; i++) begin
        tap_clock(i == n - 1, din[i], tdo);
        dout[i] = tdo;
      end
      tap_clock(1'b1, 1'b0, tdo);
      tap_clock(1'b0, 1'b0, tdo);
    endtask

    // The instruction takes effect on the falling edge of tck in Update-IR. At the ports that
    // shows only in the capture that follows most closely, two rising edges later.
    task tap_update_ir();
      logic [63:0] value;
      bit tdo;
      tap_to_idle();
      ir_then_dr(4'b1111, 8, 64'hA5, value);
      check(value[7:0] === 8'h4A, $sformatf("BYPASS straight after Update-IR shifted out %02h for a5",
                                            value[7:0]));
      ir_then_dr(4'b0001, 32, 64'h0, value);
      check(value[31:0] === IDCODE_VALUE,
            $sformatf("IDCODE straight after Update-IR reads %08h", value[31:0]));
      ir_then_dr(4'b1001, 18, 64'h0, value);
      check(value[1:0] === 2'b00, $sformatf("MBIST_STAT straight after Update-IR reads %05h before any test",
                                            value[17:0]));
      ir_then_dr(4'b0110, 8, 64'h3C, value);
      check(value[7:0] === 8'h78, $sformatf("unlisted instruction straight after Update-IR shifted out %02h for 3c",
                                            value[7:0]));

      // tap_trst_n in the second half of Update-IR leaves IDCODE
      tap_ir(4'b1111);
      tap_clock(1'b1, 1'b0, tdo);
      tap_clock(1'b1, 1'b0, tdo);
      tap_clock(1'b0, 1'b0, tdo);
      tap_clock(1'b0, 1'b0, tdo);
      for (int i = 0; i < 4; i++)
        tap_clock(i == 3, 1'b1, tdo);
      tap_clock(1'b1, 1'b0, tdo);
      tms_next = 1'b1;
      #(35.0 - period_ns / 8.0);
      drive_trst_n = 1'b0;
      -> drive_change;
      #120.0;
      drive_trst_n = 1'b1;
      -> drive_change;
      tap_state = TLR;
      tap_clock(1'b1, 1'b0, tdo);
      tap_clock(1'b1, 1'b0, tdo);
      tap_clock(1'b0, 1'b0, tdo);
      idcode_check("after tap_trst_n 35 ns into Update-IR");
      wait_cycles(20);
    endtask

    task test_tap_update_ir();
      watchdog_cycles = 20000;
      start_run();
      tap_update_ir();
    endtask

    // all four in one run, for a run list that has room for one more entry
    task test_tap_pdl();
      watchdog_cycles = 150000;
      start_run();
      vectors_load();
      tap_update_ir();
      tap_update_dr();
      mbist_pdl(1'b0);
      mbist_pdl(1'b1);
    endtask

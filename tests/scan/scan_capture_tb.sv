`timescale 1ns/1ps

module scan_capture_tb;

  `include "scan_chains.svh"
  `include "scan_capture.svh"

  bit   loaded [PATTERNS+1][CELLS];
  bit   data [PATTERNS+1][INPUTS];
  logic state [PATTERNS][MAX_PULSES+1][CELLS];
  logic expected [PATTERNS][CELLS];
  logic unloaded [PATTERNS][CELLS];
  logic reference_out [PATTERNS][OUTPUTS];
  logic measured_out [PATTERNS][OUTPUTS];
  bit   strobed [PATTERNS][OUTPUTS];
  int   pattern;

  // rising edges at each probed clock pin, and their count at each sample
  int   probe_edges [PROBES];
  int   edges [PATTERNS][MAX_PULSES+1][PROBES];
  for (genvar j = 0; j < PROBES; j++) begin : probe
    initial probe_edges[j] = 0;
    always @(posedge clock_probe[j]) probe_edges[j]++;
  end

  // A falling-edge flop holds the bit of the rising-edge cell after it once
  // a load ends, since clk rests high.
  function automatic bit deposit_bit(int p, int index);
    return loaded[p][CELL_HOLDS[index]];
  endfunction

  // The bit of shift cycle t ends behind LOAD_CYCLES - t stages, and shorter
  // chains take padding first.
  function automatic bit load_bit(int chain, int cycle);
    int stage = LOAD_CYCLES - cycle;
    if (stage > SHIFT[chain]) return 1'b0;
    return loaded[pattern][STAGE_CELL[STAGE_BASE[chain] + stage - 1]];
  endfunction

  task automatic unload_bit(int chain, int cycle, logic value);
    if (pattern > 0 && cycle < SHIFT[chain])
      unloaded[pattern - 1][STAGE_CELL[STAGE_BASE[chain] + SHIFT[chain] - 1 - cycle]] = value;
  endtask

  // an output strobe of a capture procedure, outside Shift
  task automatic strobe_output(int index);
    if (pattern >= PATTERNS) $fatal(1, "scan capture: output strobe after the last pattern");
    measured_out[pattern][index] = port_out[index];
    strobed[pattern][index] = 1'b1;
  endtask

  `include "scan_procedures.svh"

  // The pattern's clk pulses at 125 MHz from a deposited state, with the
  // settings of the specification rather than those of the STIL, and with
  // every SRAM output unknown. The outputs are read where the procedures
  // strobe them, after the inputs and before the first pulse, and every cell
  // after each pulse.
  task automatic reference(int p);
    int pulses = PROCEDURE_PULSES[PATTERN_PROCEDURE[p]];
    sram_outputs_unknown();
    for (int k = 0; k < INPUTS; k++) port_in[k] = DATA_PORT[k] ? data[p][k] : 1'b0;
    for (int k = 0; k < $size(REFERENCE_PORT); k++) port_in[REFERENCE_PORT[k]] = REFERENCE_VALUE[k];
    port_in[CLOCK] = 1'b1;
    #8ns;
    deposit(p);
    #8ns;
    for (int k = 0; k < OUTPUTS; k++) reference_out[p][k] = port_out[k];
    for (int i = 0; i < CELLS; i++) state[p][0][i] = cell_value[i];
    for (int j = 0; j < PROBES; j++) edges[p][0][j] = probe_edges[j];
    for (int n = 1; n <= MAX_PULSES; n++) begin
      if (n <= pulses) begin
        port_in[CLOCK] = 1'b0;
        #4ns;
        port_in[CLOCK] = 1'b1;
        #4ns;
      end
      for (int i = 0; i < CELLS; i++) state[p][n][i] = cell_value[i];
      for (int j = 0; j < PROBES; j++) edges[p][n][j] = probe_edges[j];
    end
    for (int i = 0; i < CELLS; i++) expected[p][i] = state[p][pulses][i];
    sram_outputs_free();
  endtask

  int compared [CHAINS];
  int masked [CHAINS];
  int wrong [CHAINS];
  int first_wrong [CHAINS];
  int changed [CHAINS];
  int proc_compared [PROCEDURES];
  int proc_masked [PROCEDURES];
  int proc_changed [PROCEDURES];
  int proc_wrong [PROCEDURES];
  int proc_unlisted [PROCEDURES];
  int out_strobed [PROCEDURES];
  int out_wrong [PROCEDURES];
  int out_unknown [PROCEDURES];
  int failed;
  int aclk;
  int toggle;

  initial begin
    for (int p = 0; p <= PATTERNS; p++) begin
      for (int i = 0; i < CELLS; i++) loaded[p][i] = 1'($urandom());
      for (int k = 0; k < INPUTS; k++) data[p][k] = 1'($urandom());
      if (ALTERNATE >= 0) loaded[p][ALTERNATE] = p % 2 == 0;
    end

    // reference states
    for (int p = 0; p < PATTERNS; p++) reference(p);
    if (WRONG_OUTPUT >= 0) reference_out[0][WRONG_OUTPUT] = ~reference_out[0][WRONG_OUTPUT];

    // the STIL's procedures, from unknown inputs
    port_in = 'x;
    for (int p = 0; p < PATTERNS; p++)
      for (int k = 0; k < OUTPUTS; k++) strobed[p][k] = 1'b0;
    test_setup();
    for (pattern = 0; pattern <= PATTERNS; pattern++) begin
      load_unload();
      if (pattern < PATTERNS) run_procedure(PATTERN_PROCEDURE[pattern]);
    end

    // unloaded bits against the reference; a cell unknown there is masked
    for (int c = 0; c < CHAINS; c++) begin
      compared[c] = 0;
      masked[c] = 0;
      wrong[c] = 0;
      changed[c] = 0;
      first_wrong[c] = -1;
    end
    for (int r = 0; r < PROCEDURES; r++) begin
      proc_compared[r] = 0;
      proc_masked[r] = 0;
      proc_changed[r] = 0;
      proc_wrong[r] = 0;
      proc_unlisted[r] = 0;
      out_strobed[r] = 0;
      out_wrong[r] = 0;
      out_unknown[r] = 0;
    end
    for (int p = 0; p < PATTERNS; p++) begin
      automatic int r = PATTERN_PROCEDURE[p];
      for (int i = 0; i < CELLS; i++) begin
        if (CELL_KIND[i] != 0) continue;
        if ($isunknown(expected[p][i])) begin
          masked[CELL_CHAIN[i]]++;
          proc_masked[r]++;
          // after one pulse only the SRAM read registers that the STIL lists may be unknown
          if (PROCEDURE_PULSES[r] == 1 && !CELL_SRAM[i]) begin
            proc_unlisted[r]++;
            if (proc_unlisted[r] <= 5)
              $display("pattern %0d (%s): chain %0d scan cell %0d unknown after one pulse, not listed as an SRAM read register",
                       p, PROCEDURE_NAME[r], CELL_CHAIN[i], CELL_STAGE[i] - 1);
          end
          continue;
        end
        compared[CELL_CHAIN[i]]++;
        proc_compared[r]++;
        if (unloaded[p][i] !== expected[p][i]) begin
          wrong[CELL_CHAIN[i]]++;
          proc_wrong[r]++;
          if (first_wrong[CELL_CHAIN[i]] < 0) first_wrong[CELL_CHAIN[i]] = CELL_STAGE[i] - 1;
        end
        if (expected[p][i] !== loaded[p][i]) begin
          changed[CELL_CHAIN[i]]++;
          proc_changed[r]++;
        end
      end
      // outputs strobed by the procedure against the reference's at the same point
      for (int k = 0; k < OUTPUTS; k++) begin
        if (!strobed[p][k]) continue;
        out_strobed[r]++;
        if ($isunknown(reference_out[p][k])) begin
          out_unknown[r]++;
          if (out_unknown[r] <= 5)
            $display("pattern %0d (%s): output %s has no expected value", p, PROCEDURE_NAME[r], OUTPUT_NAME[k]);
        end else if (measured_out[p][k] !== reference_out[p][k]) begin
          out_wrong[r]++;
          if (out_wrong[r] <= 5)
            $display("pattern %0d (%s): output %s strobed %b, expected %b", p, PROCEDURE_NAME[r], OUTPUT_NAME[k],
                     measured_out[p][k], reference_out[p][k]);
        end
      end
    end

    failed = 0;

    // registers that each pulse changed, by the clock that the STIL gives them
    aclk = -1;
    for (int k = 0; k < CLOCKS; k++)
      if (CLOCK_NAME[k].substr(0, 3) == "aclk") aclk = k;
    for (int p = 0; p < PATTERNS; p++) begin
      automatic int r = PATTERN_PROCEDURE[p];
      toggle = ALTERNATE >= 0 ? loaded[p][ALTERNATE] ^ ACLK_INVERTED : -1;
      for (int n = 1; n <= PROCEDURE_PULSES[r]; n++) begin
        for (int k = 0; k < CLOCKS; k++) begin
          int registers;
          int moved;
          registers = 0;
          moved = 0;
          for (int i = 0; i < CELLS; i++) begin
            if (CELL_CLOCK[i] != k || CELL_KIND[i] != 0) continue;
            if ($isunknown(state[p][n][i]) || $isunknown(state[p][n-1][i])) continue;
            registers++;
            if (state[p][n][i] !== state[p][n-1][i]) moved++;
          end
          $display("pattern %0d (%s%s): pulse %0d changed %0d of %0d known registers on %s", p, PROCEDURE_NAME[r],
                   toggle >= 0 ? $sformatf(", aclk_phase loaded %0d", toggle) : "", n, moved, registers,
                   CLOCK_NAME[k]);
          // aclk pulses where aclk_phase was 1 before the edge: pulses 1 and 3 from a load of 1,
          // pulse 2 from a load of 0; it holds at every other pulse. The clock pins of its
          // probed flops must rise exactly there, and no aclk register may change elsewhere.
          if (k == aclk && toggle >= 0) begin
            automatic bit pulses_here = (n % 2 == 1) == (toggle == 1);
            if (!pulses_here && moved != 0) begin
              $display("pattern %0d (%s): aclk registers changed at pulse %0d, where aclk holds", p,
                       PROCEDURE_NAME[r], n);
              failed++;
            end
            for (int j = 0; j < PROBES; j++) begin
              automatic int rises = edges[p][n][j] - edges[p][n-1][j];
              if (PROBE_CLOCK[j] != aclk) continue;
              if (!pulses_here && rises != 0) begin
                $display("pattern %0d (%s): aclk rose at pulse %0d, where aclk holds (probe %0d)", p,
                         PROCEDURE_NAME[r], n, j);
                failed++;
              end else if (pulses_here && rises != 1) begin
                $display("pattern %0d (%s): aclk rose %0d times at pulse %0d, which it follows (probe %0d)",
                         p, PROCEDURE_NAME[r], rises, n, j);
                failed++;
              end
            end
          end
        end
      end
    end

    for (int c = 0; c < CHAINS; c++) begin
      $write("chain %0d: scan_out[%0d], %0d patterns, %0d bits compared, %0d masked, %0d wrong%s, ",
             c, SCAN_OUT[c], PATTERNS, compared[c], masked[c], wrong[c],
             wrong[c] > 0 ? $sformatf(" (first at scan cell %0d)", first_wrong[c]) : "");
      $display("%0d changed by the capture", changed[c]);
      if (wrong[c] > 0 || compared[c] == 0) failed++;
    end
    for (int r = 0; r < PROCEDURES; r++) begin
      $display("procedure %s (%0d pulses): %0d bits compared, %0d masked, %0d changed, %0d wrong; %0d output strobes compared, %0d wrong, %0d without an expected value",
               PROCEDURE_NAME[r], PROCEDURE_PULSES[r], proc_compared[r], proc_masked[r], proc_changed[r],
               proc_wrong[r], out_strobed[r], out_wrong[r], out_unknown[r]);
      if (proc_changed[r] == 0) $display("procedure %s changed no bit", PROCEDURE_NAME[r]);
      if (proc_unlisted[r] > 0)
        $display("procedure %s: %0d unknown cells that the STIL does not list", PROCEDURE_NAME[r], proc_unlisted[r]);
      if (out_strobed[r] == 0) $display("procedure %s strobed no output", PROCEDURE_NAME[r]);
      if (proc_changed[r] == 0 || proc_unlisted[r] > 0 || proc_wrong[r] > 0 || out_strobed[r] == 0 ||
          out_wrong[r] > 0 || out_unknown[r] > 0)
        failed++;
    end
    if (failed > 0) begin
      $display("scan capture: %0d failures", failed);
      $fatal(1, "scan capture failed");
    end
    $display("scan capture: %0d chains and %0d procedures passed", CHAINS, PROCEDURES);
    $finish;
  end

endmodule

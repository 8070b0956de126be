`timescale 1ns/1ps

module scan_capture_tb;

  `include "scan_chains.svh"
  `include "scan_capture.svh"

  bit   loaded [PATTERNS+1][CELLS];
  bit   data [PATTERNS+1][INPUTS];
  logic expected [PATTERNS][CELLS];
  logic unloaded [PATTERNS][CELLS];
  int   pattern;
  int   outputs_measured;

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

  `include "scan_procedures.svh"

  // one capture clock from a deposited state, with the settings of the
  // specification rather than those of the STIL
  task automatic reference(int p);
    for (int k = 0; k < INPUTS; k++) port_in[k] = DATA_PORT[k] ? data[p][k] : 1'b0;
    for (int k = 0; k < $size(REFERENCE_PORT); k++) port_in[REFERENCE_PORT[k]] = REFERENCE_VALUE[k];
    port_in[CLOCK] = 1'b1;
    #8ns;
    deposit(p);
    #8ns;
    port_in[CLOCK] = 1'b0;
    #4ns;
    port_in[CLOCK] = 1'b1;
    #4ns;
    for (int i = 0; i < CELLS; i++) expected[p][i] = cell_value[i];
  endtask

  int compared [CHAINS];
  int masked [CHAINS];
  int wrong [CHAINS];
  int unknown [CHAINS];
  int changed [CHAINS];
  int first_wrong [CHAINS];
  int failed;
  int total_compared;
  int total_masked;
  int total_changed;

  initial begin
    for (int p = 0; p <= PATTERNS; p++) begin
      for (int i = 0; i < CELLS; i++) loaded[p][i] = 1'($urandom());
      for (int k = 0; k < INPUTS; k++) data[p][k] = 1'($urandom());
      if (ALTERNATE >= 0) loaded[p][ALTERNATE] = p % 2 == 0;
    end

    // reference states
    for (int p = 0; p < PATTERNS; p++) reference(p);

    // the STIL's procedures, from unknown inputs
    port_in = 'x;
    outputs_measured = 0;
    test_setup();
    for (pattern = 0; pattern <= PATTERNS; pattern++) begin
      load_unload();
      if (pattern < PATTERNS) capture();
    end

    // compare
    for (int c = 0; c < CHAINS; c++) begin
      compared[c] = 0;
      masked[c] = 0;
      wrong[c] = 0;
      unknown[c] = 0;
      changed[c] = 0;
      first_wrong[c] = -1;
    end
    for (int p = 0; p < PATTERNS; p++) begin
      for (int i = 0; i < CELLS; i++) begin
        if (CELL_KIND[i] != 0) continue;
        if (CELL_MASK[i]) begin
          masked[CELL_CHAIN[i]]++;
          continue;
        end
        compared[CELL_CHAIN[i]]++;
        if ($isunknown(expected[p][i])) begin
          unknown[CELL_CHAIN[i]]++;
        end else if (unloaded[p][i] !== expected[p][i]) begin
          wrong[CELL_CHAIN[i]]++;
          if (first_wrong[CELL_CHAIN[i]] < 0) first_wrong[CELL_CHAIN[i]] = CELL_STAGE[i] - 1;
        end
        if (expected[p][i] !== loaded[p][i]) changed[CELL_CHAIN[i]]++;
      end
    end

    // registers that the capture changed, by the clock that the STIL gives them
    for (int p = 0; p < PATTERNS; p++) begin
      for (int k = 0; k < CLOCKS; k++) begin
        int registers;
        int moved;
        registers = 0;
        moved = 0;
        for (int i = 0; i < CELLS; i++) begin
          if (CELL_CLOCK[i] != k || CELL_MASK[i]) continue;
          registers++;
          if (expected[p][i] !== loaded[p][i]) moved++;
        end
        $display("pattern %0d: %0d of %0d registers on %s changed by the capture%s", p, moved, registers,
                 CLOCK_NAME[k], ALTERNATE >= 0 ? $sformatf(", toggle flop loaded %0d", loaded[p][ALTERNATE]) : "");
      end
    end

    failed = 0;
    total_compared = 0;
    total_masked = 0;
    total_changed = 0;
    for (int c = 0; c < CHAINS; c++) begin
      $write("chain %0d: scan_out[%0d], %0d patterns, %0d bits compared, %0d masked, %0d wrong%s, ",
             c, SCAN_OUT[c], PATTERNS, compared[c], masked[c], wrong[c],
             wrong[c] > 0 ? $sformatf(" (first at scan cell %0d)", first_wrong[c]) : "");
      $display("%0d unknown in the reference, %0d changed by the capture", unknown[c], changed[c]);
      if (wrong[c] > 0 || unknown[c] > 0 || compared[c] == 0) failed++;
      total_compared += compared[c];
      total_masked += masked[c];
      total_changed += changed[c];
    end
    $display("scan capture: %0d bits compared, %0d masked, %0d changed by the capture, %0d output strobes %s",
             total_compared, total_masked, total_changed, outputs_measured, "not compared");
    if (total_changed == 0) $fatal(1, "scan capture: the capture changed no bit");
    if (failed > 0) begin
      $display("scan capture: %0d of %0d chains failed", failed, CHAINS);
      $fatal(1, "scan capture failed");
    end
    $display("scan capture: %0d chains passed", CHAINS);
    $finish;
  end

endmodule

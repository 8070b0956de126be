`timescale 1ns/1ps

module scan_shift_tb;

  `include "scan_chains.svh"

  localparam time PERIOD = 40ns;
  localparam int EXTRA = 64;

  logic                clk;
  logic                rst_n;
  logic                scan_mode;
  logic                scan_en;
  logic [CHAINS-1:0]   scan_in;
  logic [CHAINS-1:0]   scan_out;

`ifdef SCAN_TOP
  trk_top dut (
    .clk        (clk),
    .rst_n      (rst_n),
    // scan_mode hands the TAP to clk and rst_n
    .tap_tck    (1'b0),
    .tap_trst_n (1'b0),
    .scan_mode  (scan_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`else
  trk_part dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_mode (scan_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );
`endif

  initial begin
    clk = 1'b0;
    forever #(PERIOD / 2) clk = ~clk;
  end

  // shift
  // Each bit is applied 5 ns after a rising edge and scan_out is read 5 ns
  // before the next one, as a tester strobes them. A cell behind k shift
  // stages then holds the bit applied k cycles earlier; a lockup and the
  // falling-edge flop hold the bit of the stage ahead of them.
  int longest;
  int cycles;
  int errors [CHAINS];
  int first_error [CHAINS];
  int cell_errors [CHAINS];
  int first_cell [CHAINS];
  int cells_checked [CHAINS];
  bit pattern [CHAINS][$];

  initial begin
    rst_n     = 1'b1;
    scan_mode = 1'b1;
    scan_en   = 1'b1;
    scan_in   = '0;
    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      longest = SHIFT[c] > longest ? SHIFT[c] : longest;
      errors[c] = 0;
      first_error[c] = -1;
      cell_errors[c] = 0;
      first_cell[c] = -1;
      cells_checked[c] = 0;
    end
    cycles = longest + EXTRA;

    for (int t = 0; t < cycles; t++) begin
      @(posedge clk);
      #5ns;
      for (int c = 0; c < CHAINS; c++) begin
        pattern[c].push_back(1'($urandom()));
        scan_in[SCAN_IN[c]] = pattern[c][t];
      end
      #30ns;
      for (int c = 0; c < CHAINS; c++) begin
        if (t >= SHIFT[c] && scan_out[SCAN_OUT[c]] !== pattern[c][t - SHIFT[c]]) begin
          errors[c]++;
          if (first_error[c] < 0) first_error[c] = t;
        end
      end

      // cells, once every chain is full
      if (t >= longest) begin
        for (int i = 0; i < CELLS; i++) begin
          cells_checked[CELL_CHAIN[i]]++;
          if (cell_value[i] !== pattern[CELL_CHAIN[i]][t - CELL_STAGE[i]]) begin
            cell_errors[CELL_CHAIN[i]]++;
            if (first_cell[CELL_CHAIN[i]] < 0) first_cell[CELL_CHAIN[i]] = CELL_POSITION[i];
          end
        end
      end
    end

    for (int c = 0; c < CHAINS; c++) begin
      $display("chain %0d: scan_in[%0d] to scan_out[%0d], %0d shift cycles, %0d bits compared, %0d wrong%s",
               c, SCAN_IN[c], SCAN_OUT[c], SHIFT[c], cycles - SHIFT[c], errors[c],
               errors[c] > 0 ? $sformatf(", first in cycle %0d", first_error[c]) : "");
      $display("chain %0d: %0d cell values compared, %0d wrong%s", c, cells_checked[c], cell_errors[c],
               cell_errors[c] > 0 ? $sformatf(", first at position %0d", first_cell[c]) : "");
    end
    for (int c = 0; c < CHAINS; c++) begin
      if (errors[c] > 0 || cell_errors[c] > 0) $fatal(1, "scan shift: chain %0d failed", c);
    end
    $display("scan shift: %0d chains passed", CHAINS);
    $finish;
  end

endmodule

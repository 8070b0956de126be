module trk_lane (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         smp_valid,
  input  logic         smp_first,
  input  logic [3:0]   smp_l1_i,
  input  logic [3:0]   smp_l1_q,
  input  logic [3:0]   smp_l5_i,
  input  logic [3:0]   smp_l5_q,
  input  logic         reg_we,
  input  logic [1:0]   reg_chan,
  input  logic [2:0]   reg_index,
  // no register has fields in bits 31:29
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]  reg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0]  reg_rdata,
  output logic [47:0]  code_fetch,
  input  logic         code_valid,
  input  logic [1:0]   code_chan,
  input  logic [11:0]  code_index,
  input  logic         code_bit,
  output logic         rec_valid,
  output logic [1:0]   rec_kind,
  output logic [1:0]   rec_chan,
  output logic         rec_flag,
  output logic [107:0] rec_data,
  input  logic         rec_take,
  output logic         drop,
  output logic         snap_pending,
  output logic         overrun
);

  localparam logic [2:0] REG_CFG        = 3'd0;
  localparam logic [2:0] REG_CARR_RATE  = 3'd1;
  localparam logic [2:0] REG_CODE_RATE  = 3'd2;
  localparam logic [2:0] REG_CARR_PHASE = 3'd3;
  localparam logic [2:0] REG_CODE_PHASE = 3'd4;
  localparam logic [2:0] REG_CHIP       = 3'd5;
  localparam logic [2:0] REG_LFSR       = 3'd6;
  localparam logic [2:0] REG_STATUS     = 3'd7;

  // on E1 the window c[n], c[n+1], c[n+2] sits in xa[2:0], which the L5 generator owns
  typedef struct packed {
    logic             enable;
    logic             band;
    logic [12:0]      xb_init;
    logic [27:0]      carr_rate;
    logic [27:0]      code_rate;
    logic [27:0]      carr_phase;
    logic [27:0]      code_phase;
    logic [13:0]      count;
    logic             chip_prev;
    logic [12:0]      xa;
    logic [12:0]      xb;
    logic [5:0][17:0] acc;
    logic [5:0][17:0] dump;
    logic             full;
    logic             overrun;
    logic [27:0]      snap_carr;
    logic [27:0]      snap_code;
    logic [13:0]      snap_count;
    logic             pending;
  } channel_t;

  // level 2s+1 of a sample code times +-1 or +-2; inverting the code negates the level
  function automatic logic [6:0] weigh(input logic [3:0] code, input logic negate, input logic double);
    logic [3:0] flipped;
    flipped = negate ? ~code : code;
    weigh = double ? {flipped[3], flipped, 2'b10} : {{2{flipped[3]}}, flipped, 1'b1};
  endfunction

  function automatic logic [17:0] accumulate(input logic [17:0] acc, input logic [6:0] term);
    logic [18:0] total;
    total = {acc[17], acc} + {{12{term[6]}}, term};
    if (total[18] != total[17]) begin
      accumulate = total[18] ? 18'h20000 : 18'h1ffff;
    end else begin
      accumulate = total[17:0];
    end
  endfunction

  channel_t state [4];
  channel_t base  [4];
  channel_t next  [4];

  // sample hold and slot sequence
  logic [15:0] sample_hold;
  logic        first_hold;
  logic [1:0]  slot;
  logic        slot_valid;
  logic [1:0]  wipe_chan;
  logic        wipe_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_hold <= '0;
      first_hold  <= 1'b0;
    end else if (smp_valid) begin
      sample_hold <= {smp_l1_i, smp_l1_q, smp_l5_i, smp_l5_q};
      first_hold  <= smp_first;
    end
  end

  assign wipe_chan  = smp_valid ? 2'd0 : slot + 2'd1;
  assign wipe_valid = smp_valid || (slot_valid && slot != 2'd3);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot       <= '0;
      slot_valid <= 1'b0;
    end else begin
      slot       <= wipe_chan;
      slot_valid <= wipe_valid;
    end
  end

  // carrier wipe-off
  logic [15:0] sample;
  logic [3:0]  sample_i;
  logic [3:0]  sample_q;
  logic [2:0]  carrier_index;
  logic        cos_negate;
  logic        cos_double;
  logic        sin_negate;
  logic        sin_double;
  logic [6:1]  wipe_i;
  logic [6:1]  wipe_q;
  // one product is odd and the other even, so bit 0 of a sum is always 1 and is not stored
  /* verilator lint_off UNUSEDSIGNAL */
  logic [6:0]  sum_i;
  logic [6:0]  sum_q;
  /* verilator lint_on UNUSEDSIGNAL */

  assign sample        = smp_valid ? {smp_l1_i, smp_l1_q, smp_l5_i, smp_l5_q} : sample_hold;
  assign sample_i      = state[wipe_chan].band ? sample[7:4] : sample[15:12];
  assign sample_q      = state[wipe_chan].band ? sample[3:0] : sample[11:8];
  assign carrier_index = state[wipe_chan].carr_phase[27:25];

  always_comb begin
    cos_negate = 1'b0;
    cos_double = 1'b0;
    sin_negate = 1'b0;
    sin_double = 1'b0;
    case (carrier_index)
      3'd0: begin cos_double = 1'b1; end
      3'd1: begin sin_double = 1'b1; end
      3'd2: begin cos_negate = 1'b1; sin_double = 1'b1; end
      3'd3: begin cos_negate = 1'b1; cos_double = 1'b1; end
      3'd4: begin cos_negate = 1'b1; cos_double = 1'b1; sin_negate = 1'b1; end
      3'd5: begin cos_negate = 1'b1; sin_negate = 1'b1; sin_double = 1'b1; end
      3'd6: begin sin_negate = 1'b1; sin_double = 1'b1; end
      default: begin cos_double = 1'b1; sin_negate = 1'b1; end
    endcase
  end

  assign sum_i = weigh(sample_i, cos_negate, cos_double) + weigh(sample_q, sin_negate, sin_double);
  assign sum_q = weigh(sample_q, cos_negate, cos_double) + weigh(sample_i, !sin_negate, sin_double);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wipe_i <= '0;
      wipe_q <= '0;
    end else begin
      wipe_i <= sum_i[6:1];
      wipe_q <= sum_q[6:1];
    end
  end

  // code refresh and record takes
  logic [11:0] fetch_index [4];
  logic [3:0]  refresh;
  logic [2:0]  rec_sel;
  logic        take;

  assign take = rec_take && rec_valid;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      logic [11:0] index;
      index = state[c].count[11:0];
      if (index == 12'd4090) begin
        fetch_index[c] = 12'd0;
      end else if (index == 12'd4091) begin
        fetch_index[c] = 12'd1;
      end else begin
        fetch_index[c] = index + 12'd2;
      end
      refresh[c] = code_valid && code_chan == 2'(c) && state[c].enable && !state[c].band
                && code_index == fetch_index[c];
    end
  end

  assign code_fetch = {fetch_index[3], fetch_index[2], fetch_index[1], fetch_index[0]};

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      base[c] = state[c];
      if (take && rec_sel == {1'b0, 2'(c)}) begin
        base[c].full = 1'b0;
      end
      if (take && rec_sel == {1'b1, 2'(c)}) begin
        base[c].pending = 1'b0;
      end
      if (reg_we && reg_chan == 2'(c) && reg_index == REG_STATUS && reg_wdata[0]) begin
        base[c].overrun = 1'b0;
      end
      if (refresh[c]) begin
        base[c].xa[2] = code_bit;
      end
    end
  end

  // channel step
  logic             enabled;
  logic             e1;
  logic             half;
  logic [27:0]      carr_phase;
  logic [27:0]      code_phase;
  logic [13:0]      count;
  logic [12:0]      xa;
  logic [12:0]      xb;
  logic [12:0]      xb_init;
  logic             chip_now;
  logic             chip_next;
  logic             early;
  logic             prompt;
  logic             late;
  logic [5:0][17:0] sums;
  logic [27:0]      carr_next;
  logic [27:0]      code_next;
  logic             advance;
  logic [11:0]      e1_index;
  logic             e1_wrap;
  logic             e1_epoch;
  logic             l5_wrap;
  logic             l5_short;
  logic             feedback_a;
  logic             feedback_b;
  logic             epoch;
  logic [13:0]      count_next;
  logic             chip_prev_next;
  logic [12:0]      xa_next;
  logic [12:0]      xb_next;
  logic [5:0][17:0] acc_next;
  logic             load_dump;
  logic             dropped;

  assign enabled    = base[slot].enable;
  assign e1         = !base[slot].band;
  assign carr_phase = base[slot].carr_phase;
  assign code_phase = base[slot].code_phase;
  assign count      = base[slot].count;
  assign xa         = base[slot].xa;
  assign xb         = base[slot].xb;
  assign xb_init    = base[slot].xb_init;
  assign half       = code_phase[27];

  assign e1_index = count[11:0];
  assign e1_wrap  = e1_index == 12'd4091;
  assign e1_epoch = e1_index == 12'd1022 || e1_index == 12'd2045 || e1_index == 12'd3068 || e1_wrap;
  assign l5_wrap  = count == 14'd10229;
  assign l5_short = count == 14'd8189;

  assign feedback_a = xa[8] ^ xa[9] ^ xa[11] ^ xa[12];
  assign feedback_b = xb[0] ^ xb[2] ^ xb[3] ^ xb[5] ^ xb[6] ^ xb[7] ^ xb[11] ^ xb[12];

  // the l5 chip after n follows the loads at 8,190 and at the epoch, where xa[12] becomes 1
  always_comb begin
    if (e1) begin
      chip_now  = xa[0];
      chip_next = xa[1];
    end else begin
      chip_now = xa[12] ^ xb[12];
      if (l5_wrap) begin
        chip_next = !xb_init[12];
      end else if (l5_short) begin
        chip_next = !xb[11];
      end else begin
        chip_next = xa[11] ^ xb[11];
      end
    end
  end

  assign early  = half ? chip_next : chip_now ^ e1;
  assign prompt = chip_now ^ (half && e1);
  assign late   = half ? chip_now : base[slot].chip_prev ^ e1;

  always_comb begin
    for (int j = 0; j < 6; j++) begin
      logic       flip;
      logic [6:0] wipe;
      flip = (j >= 4) ? early : (j >= 2) ? prompt : late;
      wipe = j[0] ? {wipe_i, 1'b1} : {wipe_q, 1'b1};
      sums[j] = accumulate(base[slot].acc[j], flip ? -wipe : wipe);
    end
  end

  assign carr_next            = carr_phase + base[slot].carr_rate;
  assign {advance, code_next} = {1'b0, code_phase} + {1'b0, base[slot].code_rate};
  assign epoch                = advance && (e1 ? e1_epoch : l5_wrap);

  always_comb begin
    count_next     = count;
    chip_prev_next = base[slot].chip_prev;
    xa_next        = xa;
    xb_next        = xb;
    if (advance) begin
      chip_prev_next = chip_now;
      if (e1) begin
        count_next   = {2'b00, e1_wrap ? 12'd0 : e1_index + 12'd1};
        xa_next[1:0] = xa[2:1];
      end else begin
        count_next = l5_wrap ? 14'd0 : count + 14'd1;
        xa_next    = (l5_wrap || l5_short) ? '1 : {xa[11:0], feedback_a};
        xb_next    = l5_wrap ? xb_init : {xb[11:0], feedback_b};
      end
    end
  end

  assign acc_next  = epoch ? '0 : sums;
  assign load_dump = epoch && !base[slot].full;
  assign dropped   = epoch && base[slot].full;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop <= 1'b0;
    end else begin
      drop <= slot_valid && enabled && dropped;
    end
  end

  // channel update and register writes
  always_comb begin
    for (int c = 0; c < 4; c++) begin
      logic stepped;
      logic written;
      stepped = slot_valid && slot == 2'(c);
      written = reg_we && reg_chan == 2'(c);
      next[c] = base[c];

      if (stepped && first_hold) begin
        next[c].snap_carr  = base[c].carr_phase;
        next[c].snap_code  = base[c].code_phase;
        next[c].snap_count = base[c].count;
        next[c].pending    = 1'b1;
      end

      if (stepped && base[c].enable) begin
        next[c].carr_phase = carr_next;
        next[c].code_phase = code_next;
        next[c].count      = count_next;
        next[c].chip_prev  = chip_prev_next;
        next[c].xa         = xa_next;
        next[c].xb         = xb_next;
        next[c].acc        = acc_next;
        if (load_dump) begin
          next[c].dump = sums;
          next[c].full = 1'b1;
        end
        if (dropped) begin
          next[c].overrun = 1'b1;
        end
      end

      if (written) begin
        case (reg_index)
          REG_CFG: begin
            next[c].enable  = reg_wdata[0];
            next[c].band    = reg_wdata[1];
            next[c].xb_init = reg_wdata[28:16];
          end
          REG_CARR_RATE: begin
            next[c].carr_rate = reg_wdata[27:0];
          end
          REG_CODE_RATE: begin
            next[c].code_rate = reg_wdata[27:0];
          end
          REG_CARR_PHASE: begin
            if (!state[c].enable) begin
              next[c].carr_phase = reg_wdata[27:0];
            end
          end
          REG_CODE_PHASE: begin
            if (!state[c].enable) begin
              next[c].code_phase = reg_wdata[27:0];
            end
          end
          REG_CHIP: begin
            if (!state[c].enable) begin
              next[c].chip_prev = reg_wdata[16];
              if (state[c].band) begin
                next[c].count = reg_wdata[13:0];
              end else begin
                next[c].count   = {2'b00, reg_wdata[11:0]};
                next[c].xa[2:0] = reg_wdata[19:17];
              end
            end
          end
          REG_LFSR: begin
            if (!state[c].enable && state[c].band) begin
              next[c].xa = reg_wdata[12:0];
              next[c].xb = reg_wdata[28:16];
            end
          end
          default: begin
          end
        endcase
      end
    end
  end

  // channel registers, one clock gate for each group of fields that loads together
  for (genvar c = 0; c < 4; c++) begin : g_channel
    logic stepped;
    logic written;
    logic running;
    logic disabled_write;
    logic [8:0] load;
    logic [8:0] gated_clk;
    logic             cfg_enable;
    logic             cfg_band;
    logic [12:0]      cfg_xb_init;
    logic [27:0]      carr_rate;
    logic [27:0]      code_rate;
    logic [27:0]      carr_phase_q;
    logic [27:0]      code_phase_q;
    logic [13:0]      count_q;
    logic             chip_prev_q;
    logic [12:0]      xa_q;
    logic [12:0]      xb_q;
    logic [5:0][17:0] acc_q;
    logic [5:0][17:0] dump_q;
    logic [27:0]      snap_carr;
    logic [27:0]      snap_code;
    logic [13:0]      snap_count;
    logic             full_q;
    logic             overrun_q;
    logic             pending_q;

    assign stepped        = slot_valid && slot == 2'(c);
    assign written        = reg_we && reg_chan == 2'(c);
    assign running        = stepped && state[c].enable;
    assign disabled_write = written && !state[c].enable;

    assign load[0] = written && reg_index == REG_CFG;
    assign load[1] = written && reg_index == REG_CARR_RATE;
    assign load[2] = written && reg_index == REG_CODE_RATE;
    assign load[3] = running || (disabled_write && reg_index == REG_CARR_PHASE);
    assign load[4] = running || (disabled_write && reg_index == REG_CODE_PHASE);
    assign load[5] = (running && advance) || refresh[c] || (disabled_write && reg_index == REG_CHIP)
                   || (disabled_write && reg_index == REG_LFSR && state[c].band);
    assign load[6] = running;
    assign load[7] = running && load_dump;
    assign load[8] = stepped && first_hold;

    // The gates also open while the reset is asserted, so that the registers
    // behind them see clock edges in reset. A register that powers up with
    // its reset already low gets no reset edge, and in simulation, which
    // models the asynchronous reset by its edge, it would keep a random value.
    for (genvar group = 0; group < 9; group++) begin : g_gate
      trk_clock_gate u_gate (
        .clk         (clk),
        .enable      (load[group] | ~rst_n),
        .test_enable (scan_en),
        .gclk        (gated_clk[group])
      );
    end

    // configuration and rates
    always_ff @(posedge gated_clk[0] or negedge rst_n) begin
      if (!rst_n) begin
        cfg_enable  <= 1'b0;
        cfg_band    <= 1'b0;
        cfg_xb_init <= '0;
      end else begin
        cfg_enable  <= reg_wdata[0];
        cfg_band    <= reg_wdata[1];
        cfg_xb_init <= reg_wdata[28:16];
      end
    end

    always_ff @(posedge gated_clk[1] or negedge rst_n) begin
      if (!rst_n) begin
        carr_rate <= '0;
      end else begin
        carr_rate <= reg_wdata[27:0];
      end
    end

    always_ff @(posedge gated_clk[2] or negedge rst_n) begin
      if (!rst_n) begin
        code_rate <= '0;
      end else begin
        code_rate <= reg_wdata[27:0];
      end
    end

    // phases: a register write only reaches a disabled channel, which never steps
    always_ff @(posedge gated_clk[3] or negedge rst_n) begin
      if (!rst_n) begin
        carr_phase_q <= '0;
      end else begin
        carr_phase_q <= running ? carr_next : reg_wdata[27:0];
      end
    end

    always_ff @(posedge gated_clk[4] or negedge rst_n) begin
      if (!rst_n) begin
        code_phase_q <= '0;
      end else begin
        code_phase_q <= running ? code_next : reg_wdata[27:0];
      end
    end

    // chip state
    always_ff @(posedge gated_clk[5] or negedge rst_n) begin
      if (!rst_n) begin
        count_q     <= '0;
        chip_prev_q <= 1'b0;
        xa_q        <= '0;
        xb_q        <= '0;
      end else begin
        count_q     <= next[c].count;
        chip_prev_q <= next[c].chip_prev;
        xa_q        <= next[c].xa;
        xb_q        <= next[c].xb;
      end
    end

    // accumulators and dump holding
    always_ff @(posedge gated_clk[6] or negedge rst_n) begin
      if (!rst_n) begin
        acc_q <= '0;
      end else begin
        acc_q <= acc_next;
      end
    end

    always_ff @(posedge gated_clk[7] or negedge rst_n) begin
      if (!rst_n) begin
        dump_q <= '0;
      end else begin
        dump_q <= sums;
      end
    end

    // snapshot record
    always_ff @(posedge gated_clk[8] or negedge rst_n) begin
      if (!rst_n) begin
        snap_carr  <= '0;
        snap_code  <= '0;
        snap_count <= '0;
      end else begin
        snap_carr  <= carr_phase;
        snap_code  <= code_phase;
        snap_count <= count;
      end
    end

    // flags
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        full_q    <= 1'b0;
        overrun_q <= 1'b0;
        pending_q <= 1'b0;
      end else begin
        full_q    <= next[c].full;
        overrun_q <= next[c].overrun;
        pending_q <= next[c].pending;
      end
    end

    assign state[c] = '{
      enable:     cfg_enable,
      band:       cfg_band,
      xb_init:    cfg_xb_init,
      carr_rate:  carr_rate,
      code_rate:  code_rate,
      carr_phase: carr_phase_q,
      code_phase: code_phase_q,
      count:      count_q,
      chip_prev:  chip_prev_q,
      xa:         xa_q,
      xb:         xb_q,
      acc:        acc_q,
      dump:       dump_q,
      full:       full_q,
      overrun:    overrun_q,
      snap_carr:  snap_carr,
      snap_code:  snap_code,
      snap_count: snap_count,
      pending:    pending_q
    };
  end

  // register read
  always_comb begin
    case (reg_index)
      REG_CFG:        reg_rdata = {3'b0, state[reg_chan].xb_init, 14'b0, state[reg_chan].band, state[reg_chan].enable};
      REG_CARR_RATE:  reg_rdata = {4'b0, state[reg_chan].carr_rate};
      REG_CODE_RATE:  reg_rdata = {4'b0, state[reg_chan].code_rate};
      REG_CARR_PHASE: reg_rdata = {4'b0, state[reg_chan].carr_phase};
      REG_CODE_PHASE: reg_rdata = {4'b0, state[reg_chan].code_phase};
      REG_CHIP: begin
        if (state[reg_chan].band) begin
          reg_rdata = {15'b0, state[reg_chan].chip_prev, 2'b0, state[reg_chan].count};
        end else begin
          reg_rdata = {12'b0, state[reg_chan].xa[2:0], state[reg_chan].chip_prev, 4'b0, state[reg_chan].count[11:0]};
        end
      end
      REG_LFSR:       reg_rdata = state[reg_chan].band ? {3'b0, state[reg_chan].xb, 3'b0, state[reg_chan].xa} : 32'b0;
      default:        reg_rdata = {29'b0, state[reg_chan].pending, state[reg_chan].full, state[reg_chan].overrun};
    endcase
  end

  // record offer
  logic any_record;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rec_sel <= '0;
    end else if (take || (!rec_valid && any_record)) begin
      rec_sel <= rec_sel + 3'd1;
    end
  end

  assign rec_valid = rec_sel[2] ? state[rec_chan].pending : state[rec_chan].full;
  assign rec_kind  = rec_sel[2] ? 2'd2 : 2'd1;
  assign rec_chan  = rec_sel[1:0];
  assign rec_flag  = !rec_sel[2] && state[rec_chan].overrun;
  assign rec_data  = rec_sel[2]
                   ? {26'b0, state[rec_chan].snap_carr, 12'b0, state[rec_chan].snap_count, state[rec_chan].snap_code}
                   : state[rec_chan].dump;

  always_comb begin
    any_record   = 1'b0;
    snap_pending = 1'b0;
    overrun      = 1'b0;
    for (int c = 0; c < 4; c++) begin
      any_record   = any_record | state[c].full | state[c].pending;
      snap_pending = snap_pending | state[c].pending;
      overrun      = overrun | state[c].overrun;
    end
  end

endmodule

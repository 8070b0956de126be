module trk_replay (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         rpl_valid,
  input  logic         rpl_first,
  input  logic         rpl_last,
  input  logic         rpl_band,
  input  logic         rpl_half,
  input  logic [1:0]   rpl_i,
  input  logic [1:0]   rpl_q,
  output logic         chip_req,
  output logic [7:0]   chip_addr,
  input  logic         chip_valid,
  input  logic [31:0]  chip_data,
  input  logic         start_we,
  input  logic [2:0]   start_index,
  input  logic [27:0]  start_wdata,
  output logic [31:0]  start_rdata,
  output logic         start_locked,
  output logic         ready,
  output logic         result_valid,
  output logic [4:0]   result_tag,
  output logic         result_band,
  output logic [107:0] result_data,
  input  logic         result_take
);

  localparam logic [3:0] LEAD = 4'd12;

  // The running pass can use both window words until its last sample, one
  // cycle before the next pass's first. The first word is therefore asked for
  // so that it returns in that cycle, and the second with the first sample.
  localparam logic [3:0] FETCH = LEAD - 4'd9;

  typedef struct packed {
    logic       valid;
    logic       first;
    logic       last;
    logic [1:0] i;
    logic [1:0] q;
  } sample_t;

  // input registers
  sample_t     entry;
  logic        band_q;
  logic        half_q;
  logic        chip_valid_q;
  logic [31:0] chip_data_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry        <= '0;
      band_q       <= 1'b0;
      half_q       <= 1'b0;
      chip_valid_q <= 1'b0;
      chip_data_q  <= '0;
    end else begin
      entry        <= '{rpl_valid, rpl_first, rpl_last, rpl_i, rpl_q};
      band_q       <= rpl_band;
      half_q       <= rpl_half;
      chip_valid_q <= chip_valid;
      chip_data_q  <= chip_data;
    end
  end

  // announcement
  // rpl_first comes in pairs: the announcement, then the first sample LEAD
  // cycles later. An announcement during a pass rides on one of its samples.
  logic [3:0] lead;
  logic       announce;
  logic       copy;
  logic       starting;
  logic       sample_last;
  logic       next_band;
  logic       half;

  assign announce    = entry.first & (lead == 4'd0);
  assign copy        = lead == LEAD - 4'd1;
  assign starting    = entry.valid & entry.first & (lead == LEAD);
  assign sample_last = entry.valid & entry.last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lead      <= '0;
      next_band <= 1'b0;
      half      <= 1'b0;
    end else begin
      if (announce) begin
        lead      <= 4'd1;
        next_band <= band_q;
        half      <= half_q;
      end else if (lead == LEAD) begin
        lead <= 4'd0;
      end else if (lead != 4'd0) begin
        lead <= lead + 4'd1;
      end
    end
  end

  // disabled in reset, where a four-state start leaves the counter unknown
  // Cell models take an asynchronous reset only on its falling edge, so from
  // a random start the first clock edges can come before the reset has
  // acted. The check waits for a clock edge in reset.
`ifndef SYNTHESIS
  bit reset_seen;
  initial reset_seen = 1'b0;
  /* verilator lint_off SYNCASYNCNET */
  always @(posedge clk)
    if (!rst_n)
      reset_seen <= 1'b1;
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
      lead == 4'd0 || ((entry.first == (lead == LEAD)) && (lead != LEAD || entry.valid)))
    else $error("replay first sample not %0d cycles after its announcement", LEAD);
  /* verilator lint_on SYNCASYNCNET */
`endif

  // start register
  logic [27:0] shadow_carr;
  logic [27:0] shadow_code;
  logic [27:0] shadow_carr_rate;
  logic [27:0] shadow_code_rate;
  logic [11:0] shadow_chip;
  logic [4:0]  shadow_tag;
  logic        loaded;
  logic        in_pass;
  logic        waiting;

  // Writes are held off from the announcement until the copy, so that the
  // chip prefetch and the copy see the state taken at the announcement.
  assign start_locked = announce | ((lead != 4'd0) & (lead != LEAD));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shadow_carr      <= '0;
      shadow_code      <= '0;
      shadow_carr_rate <= '0;
      shadow_code_rate <= '0;
      shadow_chip      <= '0;
      shadow_tag       <= '0;
    end else if (start_we) begin
      case (start_index)
        3'd0: shadow_carr      <= start_wdata[27:0];
        3'd1: shadow_code      <= start_wdata[27:0];
        3'd2: shadow_carr_rate <= start_wdata[27:0];
        3'd3: shadow_code_rate <= start_wdata[27:0];
        3'd4: begin
          shadow_chip <= start_wdata[11:0];
          shadow_tag  <= start_wdata[20:16];
        end
        default: ;
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loaded  <= 1'b0;
      in_pass <= 1'b0;
    end else begin
      loaded  <= (loaded & ~announce) | (start_we & (start_index == 3'd5) & start_wdata[0]);
      in_pass <= starting | (in_pass & ~sample_last);
    end
  end

  always_comb begin
    case (start_index)
      3'd0:    start_rdata = {4'b0, shadow_carr};
      3'd1:    start_rdata = {4'b0, shadow_code};
      3'd2:    start_rdata = {4'b0, shadow_carr_rate};
      3'd3:    start_rdata = {4'b0, shadow_code_rate};
      3'd4:    start_rdata = {11'b0, shadow_tag, 4'b0, shadow_chip};
      3'd5:    start_rdata = {29'b0, in_pass | (lead != 4'd0), result_valid, loaded};
      default: start_rdata = '0;
    endcase
  end

  assign ready = loaded & ~result_valid & ~waiting;

  // chip reads
  logic [11:0] start_position;
  logic        fetch_first;
  logic        fetch_second;
  logic [6:0]  next_word;
  logic        refill;
  logic        refill_req;

  assign start_position = shadow_chip - 12'd1;
  assign fetch_first    = lead == FETCH;
  assign fetch_second   = lead == FETCH + 4'd1;

  // Refill reads stop from the announcement to the first sample. The running
  // pass ends within that time, and a word read then would land among the
  // next pass's prefetched words.
  assign refill_req = refill & ~announce & ((lead == 4'd0) | (lead == LEAD));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chip_req  <= 1'b0;
      chip_addr <= '0;
      next_word <= '0;
    end else begin
      chip_req <= fetch_first | fetch_second | refill_req;
      if (fetch_first) begin
        chip_addr <= {half, start_position[11:5]};
        next_word <= start_position[11:5] + 7'd1;
      end else if (fetch_second | refill_req) begin
        chip_addr <= {half, next_word};
        next_word <= next_word + 7'd1;
      end
    end
  end

  // chip window
  logic [31:0] word_low;
  logic [31:0] word_high;
  logic [31:0] high_now;
  logic [33:0] word_pair;
  logic [4:0]  offset;
  logic [2:0]  window;
  logic        load_low;
  logic        load_high;

  // word_low holds chip p-1 at bit offset, word_high the word after it
  assign load_low  = chip_valid_q & copy;
  assign load_high = chip_valid_q & ~copy;
  assign high_now  = (chip_valid_q & starting) ? chip_data_q : word_high;
  assign word_pair = {high_now[1:0], word_low};
  assign window    = word_pair[{1'b0, offset} +: 3];

  // numerically controlled oscillators
  logic [27:0] carr_phase;
  logic [27:0] code_phase;
  logic [27:0] carr_rate;
  logic [27:0] code_rate;
  logic [28:0] code_sum;
  logic        advance;
  logic        band;
  logic [4:0]  tag;

  assign code_sum = {1'b0, code_phase} + {1'b0, code_rate};
  assign advance  = code_sum[28];
  assign refill   = entry.valid & advance & (offset == 5'd31);

  // The copy lands with the running pass's last sample at the latest, whose
  // own update is no longer needed.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      carr_phase <= '0;
      code_phase <= '0;
      carr_rate  <= '0;
      code_rate  <= '0;
      offset     <= '0;
      band       <= 1'b0;
      tag        <= '0;
    end else if (copy) begin
      carr_phase <= shadow_carr;
      code_phase <= shadow_code;
      carr_rate  <= shadow_carr_rate;
      code_rate  <= shadow_code_rate;
      offset     <= start_position[4:0];
      band       <= next_band;
      tag        <= shadow_tag;
    end else if (entry.valid) begin
      carr_phase <= carr_phase + carr_rate;
      code_phase <= code_sum[27:0];
      if (advance) begin
        offset <= offset + 5'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_low  <= '0;
      word_high <= '0;
    end else begin
      if (load_low) begin
        word_low <= chip_data_q;
      end else if (refill) begin
        word_low <= high_now;
      end
      if (load_high) begin
        word_high <= chip_data_q;
      end
    end
  end

  // carrier wipe-off
  logic signed [2:0] level_i;
  logic signed [2:0] level_q;
  logic signed [2:0] cosine;
  logic signed [2:0] sine;
  logic signed [4:0] wipe_i;
  logic signed [4:0] wipe_q;

  assign level_i = entry.i[1] ? (entry.i[0] ? -3'sd3 : -3'sd1) : (entry.i[0] ? 3'sd3 : 3'sd1);
  assign level_q = entry.q[1] ? (entry.q[0] ? -3'sd3 : -3'sd1) : (entry.q[0] ? 3'sd3 : 3'sd1);

  always_comb begin
    case (carr_phase[27:25])
      3'd0:    begin cosine =  3'sd2; sine =  3'sd1; end
      3'd1:    begin cosine =  3'sd1; sine =  3'sd2; end
      3'd2:    begin cosine = -3'sd1; sine =  3'sd2; end
      3'd3:    begin cosine = -3'sd2; sine =  3'sd1; end
      3'd4:    begin cosine = -3'sd2; sine = -3'sd1; end
      3'd5:    begin cosine = -3'sd1; sine = -3'sd2; end
      3'd6:    begin cosine =  3'sd1; sine = -3'sd2; end
      default: begin cosine =  3'sd2; sine = -3'sd1; end
    endcase
  end

  assign wipe_i = 5'(level_i) * 5'(cosine) + 5'(level_q) * 5'(sine);
  assign wipe_q = 5'(level_q) * 5'(cosine) - 5'(level_i) * 5'(sine);

  // replica
  logic half_chip;
  logic boc;
  logic early;
  logic prompt;
  logic late;

  assign half_chip = code_phase[27];
  assign boc       = ~band;
  assign early     = half_chip ? window[2] : window[1] ^ boc;
  assign prompt    = window[1] ^ (half_chip & boc);
  assign late      = half_chip ? window[1] : window[0] ^ boc;

  // product register
  logic              product_valid;
  logic              product_first;
  logic              product_last;
  logic signed [4:0] product_i;
  logic signed [4:0] product_q;
  logic [2:0]        product_replica;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid   <= 1'b0;
      product_first   <= 1'b0;
      product_last    <= 1'b0;
      product_i       <= '0;
      product_q       <= '0;
      product_replica <= '0;
    end else begin
      product_valid   <= entry.valid;
      product_first   <= starting;
      product_last    <= sample_last;
      product_i       <= wipe_i;
      product_q       <= wipe_q;
      product_replica <= {early, prompt, late};
    end
  end

  // accumulation, in the order EI, EQ, PI, PQ, LI, LQ
  logic signed [17:0] sums [6];
  logic signed [17:0] sums_next [6];
  logic [107:0]       sums_flat;
  logic [107:0]       sums_next_flat;
  logic               finish;

  logic signed [17:0] terms [6];

  always_comb begin
    for (int j = 0; j < 6; j++) begin
      terms[j] = (j % 2 == 0) ? 18'(product_i) : 18'(product_q);
      if (product_replica[2 - j / 2]) begin
        terms[j] = -terms[j];
      end
      sums_next[j] = (product_first ? 18'sd0 : sums[j]) + terms[j];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int j = 0; j < 6; j++) begin
        sums[j] <= '0;
      end
    end else if (product_valid) begin
      for (int j = 0; j < 6; j++) begin
        sums[j] <= sums_next[j];
      end
    end
  end

  // The next pass's copy lands while the last product is still being added,
  // so the finishing pass's tag and band are kept here.
  logic [4:0] finish_tag;
  logic       finish_band;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      finish_tag  <= '0;
      finish_band <= 1'b0;
    end else if (sample_last) begin
      finish_tag  <= tag;
      finish_band <= band;
    end
  end

  assign sums_flat      = {sums[0], sums[1], sums[2], sums[3], sums[4], sums[5]};
  assign sums_next_flat = {sums_next[0], sums_next[1], sums_next[2],
                           sums_next[3], sums_next[4], sums_next[5]};
  assign finish         = product_valid & product_last;

  // result holding register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
      result_tag   <= '0;
      result_band  <= 1'b0;
      result_data  <= '0;
      waiting      <= 1'b0;
    end else begin
      if (finish & ~result_valid) begin
        result_valid <= 1'b1;
        result_tag   <= finish_tag;
        result_band  <= finish_band;
        result_data  <= sums_next_flat;
      end else if (waiting & ~result_valid) begin
        result_valid <= 1'b1;
        result_tag   <= finish_tag;
        result_band  <= finish_band;
        result_data  <= sums_flat;
        waiting      <= 1'b0;
      end else if (result_take) begin
        result_valid <= 1'b0;
      end
      if (finish & result_valid) begin
        waiting <= 1'b1;
      end
    end
  end

endmodule

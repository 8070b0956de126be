module trk_snapshot (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         smp_valid,
  input  logic [3:0]   smp_l1_i,
  input  logic [3:0]   smp_l1_q,
  input  logic [3:0]   smp_l5_i,
  input  logic [3:0]   smp_l5_q,
  input  logic [31:0]  smp_count,
  output logic         capture_armed,

  input  logic [2:0]   threshold,
  input  logic         capture_cmd,
  input  logic [1:0]   release_cmd,
  input  logic         pass_cmd,
  input  logic         pass_buffer,
  input  logic         pass_band,
  input  logic         pass_half,
  output logic         refused,

  output logic         capture_active,
  output logic         capture_buffer,
  output logic [1:0]   held,
  output logic         records_pending,
  output logic         pass_active,
  output logic         pass_queued,
  output logic         active_half,
  output logic         queued_half,
  output logic         result_held,
  output logic [31:0]  snap_time0,
  output logic [31:0]  snap_time1,
  output logic [15:0]  rpl_interval,
  output logic         capture_done,
  output logic         pass_started,
  output logic         pass_done,
  output logic         record_buffer,

  input  logic [3:0]   part_snap_pending,
  input  logic [3:0]   part_rpl_ready,
  input  logic         snap_records_busy,
  input  logic         result_taken,

  output logic         rpl_valid,
  output logic         rpl_first,
  output logic         rpl_last,
  output logic         rpl_band,
  output logic         rpl_half,
  output logic [1:0]   rpl_i,
  output logic [1:0]   rpl_q,

  input  logic [3:0]   bist_mode,
  output logic [3:0]   bist_active,
  input  logic [3:0]   bist_req,
  input  logic [3:0]   bist_we,
  input  logic [35:0]  bist_addr,
  input  logic [255:0] bist_wdata,
  output logic [255:0] bist_rdata
);

  localparam logic [12:0] LAST_SAMPLE = 13'h1FFF;
  localparam logic [3:0]  LEAD        = 4'd12;

  // The announcement takes the place of a read in the pipeline, so a pass
  // that follows back to back is announced LEAD - 1 cycles before the running
  // pass's last read, and its first read comes right after that one.
  localparam logic [12:0] ANNOUNCE_INDEX = LAST_SAMPLE - 13'(LEAD) + 13'd1;

  function automatic logic [1:0] requantize(input logic [3:0] code, input logic [2:0] limit);
    logic [2:0] magnitude;
    magnitude = code[3] ? ~code[2:0] : code[2:0];
    return {code[3], magnitude >= limit};
  endfunction

  logic        armed;
  logic        running;
  logic [12:0] capture_index;
  logic        capture_write;
  logic        mark;
  logic        capture_accept;
  logic        capture_refused;
  logic        new_buffer;
  logic [1:0]  release_refused;
  logic [1:0]  held_next;

  logic        active_buffer;
  logic        active_band;
  logic        queued_buffer;
  logic        queued_band;
  logic [12:0] rpl_index;
  logic        first_read;
  logic        last_read;
  logic        announce;
  logic [3:0]  lead;
  logic        launch;
  logic        pass_refused;

  logic [5:0]  quiet_count;
  logic        quiet;
  logic [15:0] interval_count;
  logic        interval_seen;
  logic [3:0]  result_count;
  logic [3:0]  result_next;

  // capture control
  assign capture_active  = armed | running;
  assign capture_armed   = armed;
  assign mark            = smp_valid & armed;
  assign capture_write   = smp_valid & capture_active;
  assign capture_refused = capture_cmd & (capture_active | (&held) | records_pending);
  assign capture_accept  = capture_cmd & ~capture_refused;
  assign new_buffer      = held[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed          <= 1'b0;
      running        <= 1'b0;
      capture_buffer <= 1'b0;
      capture_index  <= '0;
      capture_done   <= 1'b0;
      record_buffer  <= 1'b0;
      snap_time0     <= '0;
      snap_time1     <= '0;
    end else begin
      capture_done <= capture_write & (capture_index == LAST_SAMPLE);
      if (capture_accept) begin
        armed          <= 1'b1;
        capture_buffer <= new_buffer;
      end
      if (capture_write) begin
        capture_index <= capture_index + 13'd1;
      end
      if (mark) begin
        armed         <= 1'b0;
        running       <= 1'b1;
        record_buffer <= capture_buffer;
        if (capture_buffer) begin
          snap_time1 <= smp_count;
        end else begin
          snap_time0 <= smp_count;
        end
      end else if (capture_write && capture_index == LAST_SAMPLE) begin
        running <= 1'b0;
      end
    end
  end

  // buffer held flags
  always_comb begin
    held_next = held;
    for (int b = 0; b < 2; b++) begin
      release_refused[b] = release_cmd[b] & ((pass_active & (active_buffer == b[0])) |
                                             (pass_queued & (queued_buffer == b[0])));
      if (release_cmd[b] && !release_refused[b]) begin
        held_next[b] = 1'b0;
      end
    end
    if (capture_accept) begin
      held_next[new_buffer] = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held    <= '0;
      refused <= 1'b0;
    end else begin
      held    <= held_next;
      refused <= capture_refused | (|release_refused) | pass_refused;
    end
  end

  // records of the last capture still to leave
  // the quiet count restarts on any sign of a record, so the flag stays up
  // while the marked sample walks into the lanes
  assign quiet = ~(|part_snap_pending) & ~snap_records_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      records_pending <= 1'b0;
      quiet_count     <= '0;
    end else if (mark) begin
      records_pending <= 1'b1;
      quiet_count     <= '0;
    end else if (records_pending) begin
      if (!quiet) begin
        quiet_count <= '0;
      end else if (quiet_count == 6'd63) begin
        records_pending <= 1'b0;
      end else begin
        quiet_count <= quiet_count + 6'd1;
      end
    end
  end

  // pass sequencer
  // The queued pass is announced when every partition is ready. It stays
  // queued, with its half and buffer guarded, until its first read.
  assign first_read   = pass_active & (rpl_index == 13'd0);
  assign last_read    = pass_active & (rpl_index == LAST_SAMPLE);
  assign announce     = pass_queued & (lead == 4'd0) & (&part_rpl_ready) &
                        (~pass_active | (rpl_index >= ANNOUNCE_INDEX));
  assign launch       = lead == LEAD - 4'd1;
  assign pass_refused = pass_cmd & (pass_queued | ~held[pass_buffer] |
                                    (capture_active & (capture_buffer == pass_buffer)));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_active   <= 1'b0;
      pass_queued   <= 1'b0;
      lead          <= '0;
      rpl_index     <= '0;
      active_buffer <= 1'b0;
      active_band   <= 1'b0;
      active_half   <= 1'b0;
      queued_buffer <= 1'b0;
      queued_band   <= 1'b0;
      queued_half   <= 1'b0;
      pass_started  <= 1'b0;
      pass_done     <= 1'b0;
    end else begin
      pass_started <= first_read;
      pass_done    <= last_read;
      if (pass_active) begin
        rpl_index <= rpl_index + 13'd1;
      end
      if (announce) begin
        lead <= 4'd1;
      end else if (launch) begin
        lead <= 4'd0;
      end else if (lead != 4'd0) begin
        lead <= lead + 4'd1;
      end
      if (launch) begin
        pass_active   <= 1'b1;
        pass_queued   <= 1'b0;
        active_buffer <= queued_buffer;
        active_band   <= queued_band;
        active_half   <= queued_half;
      end else if (last_read) begin
        pass_active <= 1'b0;
      end
      if (pass_cmd && !pass_refused) begin
        pass_queued   <= 1'b1;
        queued_buffer <= pass_buffer;
        queued_band   <= pass_band;
        queued_half   <= pass_half;
      end
    end
  end

  // pass interval
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      interval_count <= '0;
      interval_seen  <= 1'b0;
      rpl_interval   <= '0;
    end else if (first_read) begin
      interval_count <= 16'd1;
      interval_seen  <= 1'b1;
      if (interval_seen) begin
        rpl_interval <= interval_count;
      end
    end else if (interval_count != 16'hFFFF) begin
      interval_count <= interval_count + 16'd1;
    end
  end

  // replay results not yet on the stream, four for each pass
  always_comb begin
    result_next = result_count;
    if (last_read) begin
      result_next = result_next + 4'd4;
    end
    if (result_taken && result_next != 4'd0) begin
      result_next = result_next - 4'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_count <= '0;
    end else begin
      result_count <= result_next;
    end
  end

  assign result_held = |result_count;

  // snapshot memories, buffer b in SRAM 2b (E1) and 2b+1 (L5)
  logic [1:0]  sample_e1_i;
  logic [1:0]  sample_e1_q;
  logic [1:0]  sample_l5_i;
  logic [1:0]  sample_l5_q;
  logic [63:0] write_mask;
  logic [63:0] sram_rdata [4];

  assign sample_e1_i = requantize(smp_l1_i, threshold);
  assign sample_e1_q = requantize(smp_l1_q, threshold);
  assign sample_l5_i = requantize(smp_l5_i, threshold);
  assign sample_l5_q = requantize(smp_l5_q, threshold);

  assign write_mask = 64'hF << {capture_index[3:0], 2'b00};

  for (genvar i = 0; i < 4; i++) begin : g_sram
    logic       write;
    logic       read;
    logic [3:0] nibble;

    assign write  = capture_write & (capture_buffer == i[1]);
    assign read   = pass_active & (rpl_index[3:0] == 4'd0) & ({active_buffer, active_band} == i[1:0]);
    assign nibble = i[0] ? {sample_l5_q, sample_l5_i} : {sample_e1_q, sample_e1_i};

    trk_sram_512x64 u_sram (
      .clk         (clk),
      .rst_n       (rst_n),
      .req         (write | read),
      .we          (write),
      .addr        (write ? capture_index[12:4] : rpl_index[12:4]),
      .wdata       ({16{nibble}}),
      .wmask       (write_mask),
      .rdata       (sram_rdata[i]),
      .bist_mode   (bist_mode[i]),
      .bist_active (bist_active[i]),
      .bist_req    (bist_req[i]),
      .bist_we     (bist_we[i]),
      .bist_addr   (bist_addr[9*i +: 9]),
      .bist_wdata  (bist_wdata[64*i +: 64])
    );

    assign bist_rdata[64*i +: 64] = sram_rdata[i];
  end

  // replay read pipeline
  // one read serves 16 samples. the macro holds its output between reads, so
  // the wrapper's read register keeps the word and no copy is needed here
  logic        stage1_valid;
  logic        stage1_first;
  logic        stage1_last;
  logic        stage1_announce;
  logic [3:0]  stage1_slot;
  logic [1:0]  stage1_sram;
  logic        stage2_valid;
  logic        stage2_first;
  logic        stage2_last;
  logic        stage2_announce;
  logic [3:0]  stage2_slot;
  logic [1:0]  stage2_sram;
  logic [3:0]  replay_nibble;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid    <= 1'b0;
      stage1_first    <= 1'b0;
      stage1_last     <= 1'b0;
      stage1_announce <= 1'b0;
      stage1_slot     <= '0;
      stage1_sram     <= '0;
      stage2_valid    <= 1'b0;
      stage2_first    <= 1'b0;
      stage2_last     <= 1'b0;
      stage2_announce <= 1'b0;
      stage2_slot     <= '0;
      stage2_sram     <= '0;
    end else begin
      stage1_valid    <= pass_active;
      stage1_first    <= first_read;
      stage1_last     <= last_read;
      stage1_announce <= announce;
      stage2_valid    <= stage1_valid;
      stage2_first    <= stage1_first;
      stage2_last     <= stage1_last;
      stage2_announce <= stage1_announce;
      if (pass_active) begin
        stage1_slot <= rpl_index[3:0];
        stage1_sram <= {active_buffer, active_band};
      end
      if (stage1_valid) begin
        stage2_slot <= stage1_slot;
        stage2_sram <= stage1_sram;
      end
    end
  end

  assign replay_nibble = sram_rdata[stage2_sram][{stage2_slot, 2'b00} +: 4];

  // sample select register
  // The queued band and half cannot change before the launch, so the
  // announcement takes them straight from the queue.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rpl_valid <= 1'b0;
      rpl_first <= 1'b0;
      rpl_last  <= 1'b0;
      rpl_band  <= 1'b0;
      rpl_half  <= 1'b0;
      rpl_i     <= '0;
      rpl_q     <= '0;
    end else begin
      rpl_valid <= stage2_valid;
      rpl_first <= stage2_first | stage2_announce;
      rpl_last  <= stage2_last;
      if (stage2_announce) begin
        rpl_band <= queued_band;
        rpl_half <= queued_half;
      end
      if (stage2_valid) begin
        rpl_i <= replay_nibble[1:0];
        rpl_q <= replay_nibble[3:2];
      end
    end
  end

endmodule

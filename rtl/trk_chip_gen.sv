module trk_chip_gen (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [127:0] key,
  input  logic [95:0]  nonce,
  input  logic         ctr_we,
  input  logic [31:0]  ctr_wdata,
  output logic [31:0]  ctr,
  input  logic         cmd_start,
  input  logic [1:0]   cmd_part,
  input  logic         cmd_half,
  input  logic [6:0]   cmd_word,
  input  logic [5:0]   cmd_blocks,
  output logic         busy,
  output logic         done,
  input  logic         rd_req,
  input  logic [1:0]   rd_part,
  input  logic [7:0]   rd_word,
  output logic         rd_done,
  output logic [31:0]  rd_data,
  input  logic [3:0]   part_chip_req,
  input  logic [31:0]  part_chip_addr,
  output logic [3:0]   part_chip_valid,
  output logic [127:0] part_chip_data,
  input  logic [3:0]   bist_mode,
  output logic [3:0]   bist_active,
  input  logic [3:0]   bist_req,
  input  logic [3:0]   bist_we,
  input  logic [31:0]  bist_addr,
  input  logic [127:0] bist_wdata,
  output logic [127:0] bist_rdata
);

  logic         running_q;
  logic         writing_q;
  logic         done_q;
  logic [1:0]   part_q;
  logic         half_q;
  logic [6:0]   word_q;
  logic [4:0]   blocks_left_q;
  logic [1:0]   word_index_q;
  logic [31:0]  ctr_q;

  logic         aes_start;
  logic         aes_done;
  logic [127:0] keystream;

  logic [3:0]   replay_req_q;
  logic [31:0]  replay_addr_q;
  logic [3:0]   replay_stage1_q;
  logic [3:0]   replay_stage2_q;
  logic [3:0]   replay_valid_q;
  logic [127:0] replay_data_q;

  logic         read_pending_q;
  logic [1:0]   read_part_q;
  logic [7:0]   read_word_q;
  logic         read_stage1_q;
  logic         read_stage2_q;
  logic [1:0]   read_stage1_part_q;
  logic [1:0]   read_stage2_part_q;
  logic         read_done_q;
  logic [31:0]  read_data_q;

  logic         write_grant;
  logic         last_word;
  logic         read_issue;
  logic [31:0]  write_data;
  logic [127:0] sram_rdata;

  // block sequencing
  assign write_grant = writing_q & ~replay_req_q[part_q];
  assign last_word = word_index_q == 2'd3;
  assign aes_start = (cmd_start & ~running_q) | (write_grant & last_word & blocks_left_q != 5'd0);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      running_q <= 1'b0;
      writing_q <= 1'b0;
      done_q <= 1'b0;
      part_q <= '0;
      half_q <= 1'b0;
      word_q <= '0;
      blocks_left_q <= '0;
      word_index_q <= '0;
    end else begin
      done_q <= write_grant & last_word & blocks_left_q == 5'd0;
      if (cmd_start && !running_q) begin
        running_q <= 1'b1;
        part_q <= cmd_part;
        half_q <= cmd_half;
        word_q <= cmd_word;
        blocks_left_q <= 5'(cmd_blocks - 6'd1);
      end else if (aes_done) begin
        writing_q <= 1'b1;
      end else if (write_grant) begin
        word_q <= word_q + 7'd1;
        word_index_q <= word_index_q + 2'd1;
        if (last_word) begin
          writing_q <= 1'b0;
          running_q <= blocks_left_q != 5'd0;
          blocks_left_q <= blocks_left_q - 5'd1;
        end
      end
    end

  // block counter
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      ctr_q <= '0;
    else if (ctr_we)
      ctr_q <= ctr_wdata;
    else if (aes_start)
      ctr_q <= ctr_q + 32'd1;

  trk_aes u_aes (
    .clk       (clk),
    .rst_n     (rst_n),
    .start     (aes_start),
    .key       (key),
    .block_in  ({nonce, ctr_q}),
    .done      (aes_done),
    .block_out (keystream)
  );

  // Keystream bits count from the most significant bit of byte 0 and land
  // in word bit 0 first, so each word is a bit-reversed slice of the block.
  always_comb begin
    logic [31:0] slice;
    slice = keystream[127 - 32 * word_index_q -: 32];
    for (int j = 0; j < 32; j++)
      write_data[j] = slice[31 - j];
  end

  // replay read registers
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      replay_req_q <= '0;
      replay_addr_q <= '0;
      replay_stage1_q <= '0;
      replay_stage2_q <= '0;
      replay_valid_q <= '0;
      replay_data_q <= '0;
    end else begin
      replay_req_q <= part_chip_req;
      replay_addr_q <= part_chip_addr;
      replay_stage1_q <= replay_req_q;
      replay_stage2_q <= replay_stage1_q;
      replay_valid_q <= replay_stage2_q;
      replay_data_q <= sram_rdata;
    end

  // bus read
  assign read_issue = read_pending_q & ~replay_req_q[read_part_q] & ~(writing_q & part_q == read_part_q);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      read_pending_q <= 1'b0;
      read_part_q <= '0;
      read_word_q <= '0;
      read_stage1_q <= 1'b0;
      read_stage2_q <= 1'b0;
      read_stage1_part_q <= '0;
      read_stage2_part_q <= '0;
      read_done_q <= 1'b0;
      read_data_q <= '0;
    end else begin
      // a request is dropped while the previous one waits for the sram
      if (rd_req && !read_pending_q) begin
        read_pending_q <= 1'b1;
        read_part_q <= rd_part;
        read_word_q <= rd_word;
      end else if (read_issue) begin
        read_pending_q <= 1'b0;
      end
      read_stage1_q <= read_issue;
      read_stage1_part_q <= read_part_q;
      read_stage2_q <= read_stage1_q;
      read_stage2_part_q <= read_stage1_part_q;
      read_done_q <= read_stage2_q;
      if (read_stage2_q)
        read_data_q <= sram_rdata[32 * read_stage2_part_q +: 32];
    end

  // chip srams, replay read first, then the chip write, then the bus read
  for (genvar k = 0; k < 4; k++) begin : g_sram
    logic       replay_hit;
    logic       write_hit;
    logic       read_hit;
    logic [7:0] address;

    assign replay_hit = replay_req_q[k];
    assign write_hit = writing_q & part_q == 2'(k);
    assign read_hit = read_pending_q & read_part_q == 2'(k);

    always_comb
      if (replay_hit)
        address = replay_addr_q[8 * k +: 8];
      else if (write_hit)
        address = {half_q, word_q};
      else
        address = read_word_q;

    trk_sram_256x32 u_sram (
      .clk         (clk),
      .rst_n       (rst_n),
      .req         (replay_hit | write_hit | read_hit),
      .we          (~replay_hit & write_hit),
      .addr        (address),
      .wdata       (write_data),
      .wmask       ({32{1'b1}}),
      .rdata       (sram_rdata[32 * k +: 32]),
      .bist_mode   (bist_mode[k]),
      .bist_active (bist_active[k]),
      .bist_req    (bist_req[k]),
      .bist_we     (bist_we[k]),
      .bist_addr   (bist_addr[8 * k +: 8]),
      .bist_wdata  (bist_wdata[32 * k +: 32])
    );
  end

  assign ctr = ctr_q;
  assign busy = running_q;
  assign done = done_q;
  assign rd_done = read_done_q;
  assign rd_data = read_data_q;
  assign part_chip_valid = replay_valid_q;
  assign part_chip_data = replay_data_q;
  assign bist_rdata = sram_rdata;

endmodule

module trk_mbist (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         start_toggle,
  input  logic [1:0]   mode,
  output logic         done,
  output logic [15:0]  fail,
  output logic [3:0]   part_start,
  input  logic [3:0]   part_done,
  input  logic [7:0]   part_fail,
  output logic [3:0]   snap_bist_mode,
  input  logic [3:0]   snap_bist_active,
  output logic [3:0]   snap_bist_req,
  output logic [3:0]   snap_bist_we,
  output logic [35:0]  snap_bist_addr,
  output logic [255:0] snap_bist_wdata,
  input  logic [255:0] snap_rdata,
  output logic [3:0]   chip_bist_mode,
  input  logic [3:0]   chip_bist_active,
  output logic [3:0]   chip_bist_req,
  output logic [3:0]   chip_bist_we,
  output logic [31:0]  chip_bist_addr,
  output logic [127:0] chip_bist_wdata,
  input  logic [127:0] chip_rdata
);

  logic       toggle_synced;
  logic       toggle_seen;
  logic       toggle_moved;
  logic [1:0] settle_count;
  logic       start_request;
  logic       part_begin;
  logic       top_begin;
  logic       part_pulse;
  logic       part_waiting;
  logic       part_cleared;
  logic       part_finished;
  logic       top_pulse;
  logic       top_waiting;
  logic       top_later;
  logic       top_finished;
  logic       active;
  logic [7:0] top_done;
  logic [7:0] top_fail;

  // start from the test clock domain
  trk_sync u_start_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (start_toggle),
    .q     (toggle_synced)
  );

  // the toggle keeps its level through a core reset, so the first
  // synchronized value after reset is taken as the reference, not a start
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle_count <= '0;
      toggle_seen  <= 1'b0;
    end else begin
      toggle_seen <= toggle_synced;
      if (settle_count != 2'd3) begin
        settle_count <= settle_count + 2'd1;
      end
    end
  end

  // if/else rather than an xor, so that the first start after power-up is
  // taken in a four-state simulation, where the toggle starts unknown
  always_comb begin
    if (toggle_seen) begin
      toggle_moved = !toggle_synced;
    end else begin
      toggle_moved = toggle_synced;
    end
  end

  assign start_request = settle_count == 2'd3 && toggle_moved;

  // mode is held by the TAP while the toggle crosses, so it is read here
  // without a synchronizer
  assign part_begin = mode != 2'd2;
  assign top_begin  = mode[1];

  // group sequencing
  assign part_finished = part_waiting && part_cleared && &part_done;
  assign top_finished  = top_waiting && !top_pulse && &top_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      part_pulse   <= 1'b0;
      part_waiting <= 1'b0;
      part_cleared <= 1'b0;
      top_pulse    <= 1'b0;
      top_waiting  <= 1'b0;
      top_later    <= 1'b0;
    end else if (start_request) begin
      part_pulse   <= part_begin;
      part_waiting <= part_begin;
      part_cleared <= 1'b0;
      top_pulse    <= top_begin;
      top_waiting  <= top_begin;
      top_later    <= mode == 2'd0;
    end else begin
      part_pulse <= 1'b0;
      top_pulse  <= top_later && part_finished;
      // a partition's done is registered on its way out and can still be
      // high from the last test for a few cycles after the start
      if (part_waiting && part_done == '0) begin
        part_cleared <= 1'b1;
      end
      if (part_finished) begin
        part_waiting <= 1'b0;
        top_waiting  <= top_waiting || top_later;
        top_later    <= 1'b0;
      end
      if (top_finished) begin
        top_waiting <= 1'b0;
      end
    end
  end

  assign part_start = {4{part_pulse}};

  // status
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      done   <= 1'b0;
    end else if (start_request) begin
      active <= 1'b1;
      done   <= 1'b0;
    end else if (active && !part_waiting && !top_waiting && !top_later) begin
      active <= 1'b0;
      done   <= 1'b1;
    end
  end

  // The fail bits have no reset, so that a core reset clears done alone and
  // leaves the bits that the TAP may be taking unchanged. A start clears them.
  always_ff @(posedge clk) begin
    if (start_request) begin
      fail <= '0;
    end else begin
      if (part_finished) begin
        fail[7:0] <= part_fail;
      end
      if (top_finished) begin
        fail[15:8] <= top_fail;
      end
    end
  end

  // snapshot SRAMs
  for (genvar i = 0; i < 4; i++) begin : g_snap
    trk_march #(
      .ADDR_W (9),
      .DATA_W (64)
    ) u_march (
      .clk         (clk),
      .rst_n       (rst_n),
      .start       (top_pulse),
      // the group reports through done alone
      /* verilator lint_off PINCONNECTEMPTY */
      .busy        (),
      /* verilator lint_on PINCONNECTEMPTY */
      .done        (top_done[i]),
      .fail        (top_fail[i]),
      .bist_mode   (snap_bist_mode[i]),
      .bist_active (snap_bist_active[i]),
      .bist_req    (snap_bist_req[i]),
      .bist_we     (snap_bist_we[i]),
      .bist_addr   (snap_bist_addr[9*i +: 9]),
      .bist_wdata  (snap_bist_wdata[64*i +: 64]),
      .rdata       (snap_rdata[64*i +: 64])
    );
  end

  // chip SRAMs
  for (genvar i = 0; i < 4; i++) begin : g_chip
    trk_march #(
      .ADDR_W (8),
      .DATA_W (32)
    ) u_march (
      .clk         (clk),
      .rst_n       (rst_n),
      .start       (top_pulse),
      /* verilator lint_off PINCONNECTEMPTY */
      .busy        (),
      /* verilator lint_on PINCONNECTEMPTY */
      .done        (top_done[4+i]),
      .fail        (top_fail[4+i]),
      .bist_mode   (chip_bist_mode[i]),
      .bist_active (chip_bist_active[i]),
      .bist_req    (chip_bist_req[i]),
      .bist_we     (chip_bist_we[i]),
      .bist_addr   (chip_bist_addr[8*i +: 8]),
      .bist_wdata  (chip_bist_wdata[32*i +: 32]),
      .rdata       (chip_rdata[32*i +: 32])
    );
  end

endmodule

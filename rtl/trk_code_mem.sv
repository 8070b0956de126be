module trk_code_mem #(
  parameter int CHANNELS = 16
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [CHANNELS*12-1:0] code_fetch,
  output logic                   code_valid,
  output logic [4:0]             code_chan,
  output logic [11:0]            code_index,
  output logic                   code_bit,
  input  logic                   bus_req,
  input  logic                   bus_we,
  input  logic [9:0]             bus_addr,
  input  logic [63:0]            bus_wdata,
  output logic                   bus_done,
  output logic [63:0]            bus_rdata,
  input  logic [1:0]             bist_mode,
  output logic [1:0]             bist_active,
  input  logic [1:0]             bist_req,
  input  logic [1:0]             bist_we,
  input  logic [17:0]            bist_addr,
  input  logic [127:0]           bist_wdata,
  output logic [127:0]           bist_rdata
);

  typedef enum logic [1:0] {
    BUS_IDLE,
    BUS_WAIT,
    BUS_ISSUED,
    BUS_READY
  } bus_state_t;

  // fetch index of every coded channel
  logic [11:0] fetch_index [16];
  logic [15:0] coded;

  for (genvar c = 0; c < 16; c++) begin : g_fetch
    if (c < CHANNELS) begin : g_coded
      assign fetch_index[c] = code_fetch[12*c +: 12];
      assign coded[c]       = 1'b1;
    end else begin : g_uncoded
      assign fetch_index[c] = '0;
      assign coded[c]       = 1'b0;
    end
  end

  if (CHANNELS > 16) begin : g_no_code
    // channels 16 and up run L5 only, so their fetch index is never read
    /* verilator lint_off UNUSEDSIGNAL */
    logic ignored;
    assign ignored = ^code_fetch[CHANNELS*12-1:192];
    /* verilator lint_on UNUSEDSIGNAL */
  end

  // a wrapper drops functional requests from the moment its test mode is asked for
  logic [1:0] testing;

  assign testing = bist_mode | bist_active;

  // frame
  logic [3:0] frame;
  logic       fetch_cycle;
  logic [2:0] pair;
  logic [2:0] last_pair;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame <= '0;
    end else begin
      frame <= frame + 4'd1;
    end
  end

  assign fetch_cycle = !frame[0];
  assign pair        = frame[3:1];
  assign last_pair   = pair - 3'd1;

  // bus request
  bus_state_t  bus_state;
  logic        bus_we_q;
  logic [9:0]  bus_addr_q;
  logic [63:0] bus_wdata_q;
  logic        bus_sram;
  logic        bus_issue;

  assign bus_sram  = bus_addr_q[6];
  assign bus_issue = bus_state == BUS_WAIT && !fetch_cycle && !testing[bus_sram];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bus_state   <= BUS_IDLE;
      bus_we_q    <= 1'b0;
      bus_addr_q  <= '0;
      bus_wdata_q <= '0;
    end else begin
      case (bus_state)
        BUS_WAIT:   bus_state <= bus_issue ? BUS_ISSUED : BUS_WAIT;
        BUS_ISSUED: bus_state <= BUS_READY;
        default:    bus_state <= BUS_IDLE;
      endcase
      if (bus_req && (bus_state == BUS_IDLE || bus_state == BUS_READY)) begin
        bus_state   <= BUS_WAIT;
        bus_we_q    <= bus_we;
        bus_addr_q  <= bus_addr;
        bus_wdata_q <= bus_wdata;
      end
    end
  end

  // sram ports
  // fetches are held off in reset, where the wrappers' test state is not yet known
  logic [1:0]        request;
  logic [1:0]        fetching;
  logic [11:0]       index [2];
  logic [1:0][8:0]   address;
  logic [1:0][63:0]  rdata;
  logic [11:0]       read_index [2];
  logic [1:0]        read_valid;

  for (genvar s = 0; s < 2; s++) begin : g_sram
    assign index[s]    = fetch_index[{pair, 1'(s)}];
    assign fetching[s] = rst_n && fetch_cycle && coded[{pair, 1'(s)}] && !testing[s];
    assign request[s]  = fetching[s] || (bus_issue && bus_sram == 1'(s));
    assign address[s]  = fetch_cycle ? {pair, index[s][11:6]} : {bus_addr_q[9:7], bus_addr_q[5:0]};

    trk_sram_512x64 u_sram (
      .clk         (clk),
      .rst_n       (rst_n),
      .req         (request[s]),
      .we          (!fetch_cycle && bus_we_q),
      .addr        (address[s]),
      .wdata       (bus_wdata_q),
      .wmask       ({64{1'b1}}),
      .rdata       (rdata[s]),
      .bist_mode   (bist_mode[s]),
      .bist_active (bist_active[s]),
      .bist_req    (bist_req[s]),
      .bist_we     (bist_we[s]),
      .bist_addr   (bist_addr[9*s +: 9]),
      .bist_wdata  (bist_wdata[64*s +: 64])
    );

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        read_index[s] <= '0;
        read_valid[s] <= 1'b0;
      end else if (fetch_cycle) begin
        read_index[s] <= index[s];
        read_valid[s] <= fetching[s];
      end
    end
  end

  assign bist_rdata = rdata;

  // chip delivery
  // both srams answer in the same even cycle, so the odd channel's chip waits a cycle here
  logic        held_valid;
  logic [11:0] held_index;
  logic        held_bit;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
      held_index <= '0;
      held_bit   <= 1'b0;
    end else if (fetch_cycle) begin
      held_valid <= read_valid[1];
      held_index <= read_index[1];
      held_bit   <= rdata[1][read_index[1][5:0]];
    end
  end

  always_comb begin
    if (fetch_cycle) begin
      code_valid = read_valid[0];
      code_chan  = {1'b0, last_pair, 1'b0};
      code_index = read_index[0];
      code_bit   = rdata[0][read_index[0][5:0]];
    end else begin
      code_valid = held_valid;
      code_chan  = {1'b0, last_pair, 1'b1};
      code_index = held_index;
      code_bit   = held_bit;
    end
  end

  assign bus_done  = bus_state == BUS_READY;
  assign bus_rdata = rdata[bus_sram];

endmodule

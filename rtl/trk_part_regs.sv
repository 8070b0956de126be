module trk_part_regs #(
  parameter int LANES = 4
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  cfg_req,
  input  logic                  cfg_we,
  input  logic [11:0]           cfg_addr,
  input  logic [31:0]           cfg_wdata,
  output logic                  cfg_ack,
  output logic                  cfg_err,
  output logic [31:0]           cfg_rdata,
  output logic [LANES-1:0]      reg_we,
  output logic [1:0]            reg_chan,
  output logic [2:0]            reg_index,
  output logic [31:0]           reg_wdata,
  input  logic [32*LANES-1:0]   reg_rdata,
  input  logic [LANES-1:0]      drop,
  output logic                  bus_req,
  output logic                  bus_we,
  output logic [9:0]            bus_addr,
  output logic [63:0]           bus_wdata,
  input  logic                  bus_done,
  input  logic [63:0]           bus_rdata,
  output logic                  start_we,
  output logic [2:0]            start_index,
  output logic [27:0]           start_wdata,
  input  logic [31:0]           start_rdata,
  input  logic                  start_locked
);

  localparam int CHANNELS = 4 * LANES;
  localparam int LANE_BITS = (LANES > 1) ? $clog2(LANES) : 1;

  // input registers
  // The access fields are held from the request until the answer, since the
  // code memory and a held-off start register write finish later.
  logic        req_q;
  logic        we_q;
  logic [11:0] addr_q;
  logic [31:0] wdata_q;
  logic        busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_q   <= 1'b0;
      we_q    <= 1'b0;
      addr_q  <= '0;
      wdata_q <= '0;
    end else begin
      req_q <= cfg_req;
      if (!(req_q | busy)) begin
        we_q    <= cfg_we;
        addr_q  <= cfg_addr;
        wdata_q <= cfg_wdata;
      end
    end
  end

  // decode
  logic [9:0] word;
  logic       aligned;
  logic       is_chan;
  logic       is_caps;
  logic       is_drops;
  logic       is_code_addr;
  logic       is_code_wlo;
  logic       is_code_whi;
  logic       is_code_rlo;
  logic       is_code_rhi;
  logic       is_start;
  logic       is_code_op;
  logic       known;

  assign word         = addr_q[11:2];
  assign aligned      = addr_q[1:0] == 2'b00;
  assign is_chan      = aligned & ~addr_q[11] & ({1'b0, addr_q[10:5]} < 7'(CHANNELS));
  assign is_caps      = aligned & (word == 10'h200);
  assign is_drops     = aligned & (word == 10'h201);
  assign is_code_addr = aligned & (word == 10'h204);
  assign is_code_wlo  = aligned & (word == 10'h205);
  assign is_code_whi  = aligned & (word == 10'h206);
  assign is_code_rlo  = aligned & (word == 10'h207);
  assign is_code_rhi  = aligned & (word == 10'h208);
  assign is_start     = aligned & (word[9:3] == 7'h42) & (word[2:0] <= 3'd5);
  assign is_code_op   = we_q & (is_code_addr | is_code_whi);
  assign known        = is_chan | is_caps | is_drops | is_code_addr | is_code_wlo
                      | is_code_whi | is_code_rlo | is_code_rhi | is_start;

  // access sequencing
  logic active;
  logic done;
  logic lane_read;

  assign active = req_q | busy;

  always_comb begin
    if (!known) begin
      done = 1'b1;
    end else if (is_chan & ~we_q) begin
      done = lane_read;
    end else if (is_code_op) begin
      done = bus_done;
    end else if (is_start & we_q) begin
      done = ~start_locked;
    end else begin
      done = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy      <= 1'b0;
      lane_read <= 1'b0;
    end else begin
      busy      <= active & ~done;
      lane_read <= req_q & is_chan & ~we_q;
    end
  end

  // channel registers
  logic [LANE_BITS-1:0] lane;
  logic [31:0]          lane_rdata;

  assign lane      = LANE_BITS'(addr_q[10:7]);
  assign reg_chan  = addr_q[6:5];
  assign reg_index = addr_q[4:2];
  assign reg_wdata = wdata_q;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      reg_we[l] = req_q & we_q & is_chan & (lane == LANE_BITS'(l));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_rdata <= '0;
    end else if (req_q & is_chan) begin
      lane_rdata <= reg_rdata[32*lane +: 32];
    end
  end

  // drop counter
  logic [15:0] drops;
  logic [2:0]  drop_count;
  logic [16:0] drops_sum;

  always_comb begin
    drop_count = '0;
    for (int l = 0; l < LANES; l++) begin
      drop_count = drop_count + 3'(drop[l]);
    end
  end

  assign drops_sum = {1'b0, drops} + 17'(drop_count);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drops <= '0;
    end else if (req_q & we_q & is_drops) begin
      drops <= 16'(drop_count);
    end else if (drops_sum[16]) begin
      drops <= 16'hFFFF;
    end else begin
      drops <= drops_sum[15:0];
    end
  end

  // code memory access
  logic [9:0]  code_addr;
  logic [31:0] code_wlo;
  logic [63:0] code_read;

  assign bus_req   = req_q & is_code_op;
  assign bus_we    = is_code_whi;
  assign bus_addr  = is_code_addr ? wdata_q[9:0] : code_addr;
  assign bus_wdata = {wdata_q, code_wlo};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      code_addr <= '0;
      code_wlo  <= '0;
      code_read <= '0;
    end else begin
      if (active & is_code_op & bus_done) begin
        if (is_code_addr) begin
          code_addr <= wdata_q[9:0];
          code_read <= bus_rdata;
        end else begin
          code_addr <= code_addr + 10'd1;
        end
      end
      if (req_q & we_q & is_code_wlo) begin
        code_wlo <= wdata_q;
      end
    end
  end

  // replay start register
  assign start_we    = active & we_q & is_start & ~start_locked;
  assign start_index = word[2:0];
  assign start_wdata = wdata_q[27:0];

  // answer
  logic [31:0] local_rdata;

  always_comb begin
    local_rdata = '0;
    if (is_caps) begin
      local_rdata = {19'b0, 5'(CHANNELS), 4'b0, 4'(LANES)};
    end else if (is_drops) begin
      local_rdata = {16'b0, drops};
    end else if (is_code_addr) begin
      local_rdata = {22'b0, code_addr};
    end else if (is_code_wlo) begin
      local_rdata = code_wlo;
    end else if (is_code_rlo) begin
      local_rdata = code_read[31:0];
    end else if (is_code_rhi) begin
      local_rdata = code_read[63:32];
    end else if (is_start) begin
      local_rdata = start_rdata;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_ack   <= 1'b0;
      cfg_err   <= 1'b0;
      cfg_rdata <= '0;
    end else begin
      cfg_ack <= active & done;
      cfg_err <= active & done & ~known;
      if (active & done) begin
        cfg_rdata <= is_chan ? lane_rdata : local_rdata;
      end
    end
  end

endmodule

module trk_regs (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         aclk,
  input  logic         aclk_phase,

  input  logic         host_req,
  input  logic         host_we,
  input  logic [15:0]  host_addr,
  input  logic [31:0]  host_wdata,
  output logic         host_ack,
  output logic [31:0]  host_rdata,
  output logic         host_err,
  output logic         irq,

  input  logic [31:0]  smp_count,

  output logic [2:0]   threshold,
  output logic         capture_cmd,
  output logic [1:0]   release_cmd,
  output logic         pass_cmd,
  output logic         pass_buffer,
  output logic         pass_band,
  output logic         pass_half,
  input  logic         snap_refused,
  input  logic         capture_active,
  input  logic         capture_buffer,
  input  logic [1:0]   held,
  input  logic         records_pending,
  input  logic         pass_active,
  input  logic         pass_queued,
  input  logic         active_half,
  input  logic         queued_half,
  input  logic         result_held,
  input  logic [31:0]  snap_time0,
  input  logic [31:0]  snap_time1,
  input  logic [15:0]  rpl_interval,
  input  logic         capture_done,
  input  logic         pass_started,
  input  logic         pass_done,
  input  logic [3:0]   part_overrun,

  output logic [127:0] key,
  output logic [95:0]  nonce,
  output logic         ctr_we,
  output logic [31:0]  ctr_wdata,
  input  logic [31:0]  ctr,
  output logic         chip_start,
  output logic [1:0]   chip_part,
  output logic         chip_half,
  output logic [6:0]   chip_word,
  output logic [5:0]   chip_blocks,
  input  logic         chip_busy,
  input  logic         chip_done,
  output logic         chip_rd_req,
  output logic [1:0]   chip_rd_part,
  output logic [7:0]   chip_rd_word,
  input  logic         chip_rd_done,
  input  logic [31:0]  chip_rd_data,

  output logic [3:0]   cfg_req,
  output logic         cfg_we,
  output logic [11:0]  cfg_addr,
  output logic [31:0]  cfg_wdata,
  input  logic         cfg_ack,
  input  logic         cfg_err,
  input  logic [31:0]  cfg_rdata
);

  localparam logic [31:0] ID_VALUE = 32'h54524B01;

  localparam logic [5:0] REG_ID           = 6'h00;
  localparam logic [5:0] REG_CAPS         = 6'h01;
  localparam logic [5:0] REG_STATUS       = 6'h02;
  localparam logic [5:0] REG_IRQ_STATUS   = 6'h03;
  localparam logic [5:0] REG_IRQ_ENABLE   = 6'h04;
  localparam logic [5:0] REG_SMP_COUNT    = 6'h05;
  localparam logic [5:0] REG_SNAP_CMD     = 6'h08;
  localparam logic [5:0] REG_SNAP_THRESH  = 6'h09;
  localparam logic [5:0] REG_SNAP_TIME0   = 6'h0A;
  localparam logic [5:0] REG_SNAP_TIME1   = 6'h0B;
  localparam logic [5:0] REG_RPL_CMD      = 6'h10;
  localparam logic [5:0] REG_RPL_INTERVAL = 6'h11;
  localparam logic [5:0] REG_KEY0         = 6'h18;
  localparam logic [5:0] REG_KEY1         = 6'h19;
  localparam logic [5:0] REG_KEY2         = 6'h1A;
  localparam logic [5:0] REG_KEY3         = 6'h1B;
  localparam logic [5:0] REG_NONCE0       = 6'h1C;
  localparam logic [5:0] REG_NONCE1       = 6'h1D;
  localparam logic [5:0] REG_NONCE2       = 6'h1E;
  localparam logic [5:0] REG_CTR          = 6'h1F;
  localparam logic [5:0] REG_CHIP_CMD     = 6'h20;
  localparam logic [5:0] REG_CHIP_RADDR   = 6'h21;
  localparam logic [5:0] REG_CHIP_RDATA   = 6'h22;

  localparam logic [11:0] PART_CAPS = 12'h800;

  typedef enum logic [2:0] {
    IDLE,
    DECODE,
    CFG_WAIT,
    CHIP_WAIT,
    RESPOND
  } state_t;

  state_t      state;
  logic        open;
  logic [15:2] address;
  logic        top_space;
  logic        part_space;
  logic [1:0]  part_index;
  logic [5:0]  offset;
  logic        caps_read;
  logic        top_write;
  logic        known;
  logic [31:0] read_value;

  logic [5:0]  irq_status;
  logic [5:0]  irq_enable;
  logic [5:0]  irq_set;
  logic        irq_level;
  logic [3:0]  overrun_seen;
  logic        chip_running;
  logic        chip_refused;
  logic        refused_pulse;
  logic [9:0]  chip_raddr;
  logic [31:0] chip_rdata;
  logic [31:0] part_rdata;
  logic [31:0] caps_value;
  logic [31:0] status_value;

  // address decode
  // the address is taken into a clk register first, so that the decode and the
  // read multiplexer have a whole cycle of their own
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      address <= '0;
    end else if (state == IDLE) begin
      address <= host_addr[15:2];
    end
  end

  assign open       = state == DECODE;
  assign top_space  = address[15:8] == 8'h00;
  assign part_space = (address[15:12] >= 4'h1) & (address[15:12] <= 4'h4);
  assign part_index = 2'(address[13:12] - 2'd1);
  assign offset     = address[7:2];
  assign top_write  = open & top_space & host_we & known;

  always_comb begin
    known = 1'b1;
    case (offset)
      REG_ID, REG_CAPS, REG_STATUS, REG_IRQ_STATUS, REG_IRQ_ENABLE, REG_SMP_COUNT,
      REG_SNAP_CMD, REG_SNAP_THRESH, REG_SNAP_TIME0, REG_SNAP_TIME1,
      REG_RPL_CMD, REG_RPL_INTERVAL,
      REG_KEY0, REG_KEY1, REG_KEY2, REG_KEY3,
      REG_NONCE0, REG_NONCE1, REG_NONCE2, REG_CTR,
      REG_CHIP_CMD, REG_CHIP_RADDR, REG_CHIP_RDATA: known = 1'b1;
      default: known = 1'b0;
    endcase
  end

  // read data
  assign status_value = {22'd0, result_held, |part_overrun, chip_running | chip_busy,
                         pass_queued, pass_active, records_pending, held,
                         capture_buffer, capture_active};

  always_comb begin
    case (offset)
      REG_ID:           read_value = ID_VALUE;
      REG_STATUS:       read_value = status_value;
      REG_IRQ_STATUS:   read_value = {26'd0, irq_status};
      REG_IRQ_ENABLE:   read_value = {26'd0, irq_enable};
      REG_SMP_COUNT:    read_value = smp_count;
      REG_SNAP_THRESH:  read_value = {29'd0, threshold};
      REG_SNAP_TIME0:   read_value = snap_time0;
      REG_SNAP_TIME1:   read_value = snap_time1;
      REG_RPL_INTERVAL: read_value = {16'd0, rpl_interval};
      REG_NONCE0:       read_value = nonce[95:64];
      REG_NONCE1:       read_value = nonce[63:32];
      REG_NONCE2:       read_value = nonce[31:0];
      REG_CTR:          read_value = ctr;
      REG_CHIP_RADDR:   read_value = {22'd0, chip_raddr};
      REG_CHIP_RDATA:   read_value = chip_rdata;
      default:          read_value = '0;
    endcase
  end

  // CAPS is read from partition 0 so that it follows the partition's build.
  // The partitions' answers come merged in the middle band, and only the
  // partition that was asked answers.
  assign part_rdata = cfg_rdata;
  assign caps_value = {12'd0, 4'd4, 1'b0, part_rdata[12:8], 2'b00, 4'd0, part_rdata[3:0]};

  // access sequencer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state      <= IDLE;
      host_ack   <= 1'b0;
      host_rdata <= '0;
      host_err   <= 1'b0;
      caps_read  <= 1'b0;
      cfg_req    <= '0;
    end else begin
      cfg_req <= '0;
      case (state)
        IDLE: begin
          if (host_req != host_ack) begin
            state <= DECODE;
          end
        end

        DECODE: begin
          host_rdata <= '0;
          host_err   <= 1'b0;
          caps_read  <= 1'b0;
          if (top_space && offset == REG_CAPS && !host_we) begin
            state     <= CFG_WAIT;
            caps_read <= 1'b1;
            cfg_req   <= 4'b0001;
          end else if (top_space && known) begin
            state      <= (host_we && offset == REG_CHIP_RADDR) ? CHIP_WAIT : RESPOND;
            host_rdata <= host_we ? 32'd0 : read_value;
          end else if (part_space) begin
            state    <= CFG_WAIT;
            cfg_req  <= 4'b0001 << part_index;
          end else begin
            state    <= RESPOND;
            host_err <= 1'b1;
          end
        end

        CFG_WAIT: begin
          if (cfg_ack) begin
            state      <= RESPOND;
            host_rdata <= caps_read ? caps_value : part_rdata;
            host_err   <= ~caps_read & cfg_err;
          end
        end

        CHIP_WAIT: begin
          if (chip_rd_done) begin
            state <= RESPOND;
          end
        end

        RESPOND: begin
          // the answer toggles only on a clk edge between aclk edges, so the
          // aclk side never samples it while it changes
          if (!aclk_phase) begin
            state    <= IDLE;
            host_ack <= ~host_ack;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign cfg_we    = host_we & ~caps_read;
  assign cfg_addr  = caps_read ? PART_CAPS : host_addr[11:0];
  assign cfg_wdata = host_wdata;

  // command fields stay valid while the access is open
  assign pass_buffer  = host_wdata[1];
  assign pass_band    = host_wdata[2];
  assign pass_half    = host_wdata[3];
  assign chip_part    = host_wdata[2:1];
  assign chip_half    = host_wdata[3];
  assign chip_word    = host_wdata[10:4];
  assign chip_blocks  = host_wdata[17:12];
  assign ctr_wdata    = host_wdata;
  assign chip_rd_part = chip_raddr[9:8];
  assign chip_rd_word = chip_raddr[7:0];

  assign chip_refused = (chip_running | (chip_blocks == 6'd0) | (chip_blocks > 6'd32) |
                         (pass_active & (active_half == chip_half)) |
                         (pass_queued & (queued_half == chip_half)));

  // writable registers and command pulses
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      threshold     <= 3'd2;
      irq_enable    <= '0;
      key           <= '0;
      nonce         <= '0;
      chip_raddr    <= '0;
      chip_rdata    <= '0;
      capture_cmd   <= 1'b0;
      release_cmd   <= '0;
      pass_cmd      <= 1'b0;
      ctr_we        <= 1'b0;
      chip_start    <= 1'b0;
      chip_running  <= 1'b0;
      chip_rd_req   <= 1'b0;
      refused_pulse <= 1'b0;
    end else begin
      capture_cmd   <= top_write & (offset == REG_SNAP_CMD) & host_wdata[0];
      release_cmd   <= {2{top_write & (offset == REG_SNAP_CMD)}} & host_wdata[9:8];
      pass_cmd      <= top_write & (offset == REG_RPL_CMD) & host_wdata[0];
      ctr_we        <= top_write & (offset == REG_CTR);
      chip_start    <= top_write & (offset == REG_CHIP_CMD) & host_wdata[0] & ~chip_refused;
      refused_pulse <= top_write & (offset == REG_CHIP_CMD) & host_wdata[0] & chip_refused;
      chip_rd_req   <= top_write & (offset == REG_CHIP_RADDR);

      if (top_write && offset == REG_CHIP_CMD && host_wdata[0] && !chip_refused) begin
        chip_running <= 1'b1;
      end else if (chip_done) begin
        chip_running <= 1'b0;
      end

      if (chip_rd_done) begin
        chip_rdata <= chip_rd_data;
      end

      if (top_write) begin
        case (offset)
          REG_IRQ_ENABLE:  irq_enable     <= host_wdata[5:0];
          REG_SNAP_THRESH: threshold      <= host_wdata[2:0];
          REG_KEY0:        key[127:96]    <= host_wdata;
          REG_KEY1:        key[95:64]     <= host_wdata;
          REG_KEY2:        key[63:32]     <= host_wdata;
          REG_KEY3:        key[31:0]      <= host_wdata;
          REG_NONCE0:      nonce[95:64]   <= host_wdata;
          REG_NONCE1:      nonce[63:32]   <= host_wdata;
          REG_NONCE2:      nonce[31:0]    <= host_wdata;
          REG_CHIP_RADDR:  chip_raddr     <= host_wdata[9:0];
          default: ;
        endcase
      end
    end
  end

  // interrupts
  assign irq_set = {|(part_overrun & ~overrun_seen), snap_refused | refused_pulse,
                    chip_done, pass_done, pass_started, capture_done};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_status   <= '0;
      overrun_seen <= '0;
      irq_level    <= 1'b0;
    end else begin
      overrun_seen <= part_overrun;
      if (top_write && offset == REG_IRQ_STATUS) begin
        irq_status <= (irq_status & ~host_wdata[5:0]) | irq_set;
      end else begin
        irq_status <= irq_status | irq_set;
      end
      if (!aclk_phase) begin
        irq_level <= |(irq_status & irq_enable);
      end
    end
  end

  always_ff @(posedge aclk or negedge rst_n) begin
    if (!rst_n) begin
      irq <= 1'b0;
    end else begin
      irq <= irq_level;
    end
  end

endmodule

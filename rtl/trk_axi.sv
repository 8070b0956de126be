module trk_axi (
  input  logic        aclk,
  input  logic        rst_n,

  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [15:0] s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [15:0] s_axi_araddr,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,

  output logic        host_req,
  output logic        host_we,
  output logic [15:0] host_addr,
  output logic [31:0] host_wdata,
  input  logic        host_ack,
  input  logic [31:0] host_rdata,
  input  logic        host_err
);

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  typedef enum logic [2:0] {
    IDLE,
    TAKE_WRITE,
    TAKE_READ,
    WAIT,
    RESPOND
  } state_t;

  state_t state;

  // one transfer at a time, write first
  // host_req and host_ack are toggles, and an access is open while they differ
  always_ff @(posedge aclk or negedge rst_n) begin
    if (!rst_n) begin
      state         <= IDLE;
      s_axi_awready <= 1'b0;
      s_axi_wready  <= 1'b0;
      s_axi_arready <= 1'b0;
      s_axi_bvalid  <= 1'b0;
      s_axi_bresp   <= RESP_OKAY;
      s_axi_rvalid  <= 1'b0;
      s_axi_rdata   <= '0;
      s_axi_rresp   <= RESP_OKAY;
      host_req      <= 1'b0;
      host_we       <= 1'b0;
      host_addr     <= '0;
      host_wdata    <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (s_axi_awvalid && s_axi_wvalid) begin
            state         <= TAKE_WRITE;
            s_axi_awready <= 1'b1;
            s_axi_wready  <= 1'b1;
          end else if (s_axi_arvalid) begin
            state         <= TAKE_READ;
            s_axi_arready <= 1'b1;
          end
        end

        TAKE_WRITE: begin
          s_axi_awready <= 1'b0;
          s_axi_wready  <= 1'b0;
          host_we       <= 1'b1;
          host_addr     <= s_axi_awaddr;
          host_wdata    <= s_axi_wdata;
          if (s_axi_wstrb == 4'hF) begin
            state    <= WAIT;
            host_req <= ~host_req;
          end else begin
            state        <= RESPOND;
            s_axi_bvalid <= 1'b1;
            s_axi_bresp  <= RESP_SLVERR;
          end
        end

        TAKE_READ: begin
          state         <= WAIT;
          s_axi_arready <= 1'b0;
          host_we       <= 1'b0;
          host_addr     <= s_axi_araddr;
          host_req      <= ~host_req;
        end

        WAIT: begin
          if (host_ack == host_req) begin
            state <= RESPOND;
            if (host_we) begin
              s_axi_bvalid <= 1'b1;
              s_axi_bresp  <= host_err ? RESP_SLVERR : RESP_OKAY;
            end else begin
              s_axi_rvalid <= 1'b1;
              s_axi_rdata  <= host_rdata;
              s_axi_rresp  <= host_err ? RESP_SLVERR : RESP_OKAY;
            end
          end
        end

        RESPOND: begin
          if (s_axi_bvalid && s_axi_bready) begin
            state        <= IDLE;
            s_axi_bvalid <= 1'b0;
          end
          if (s_axi_rvalid && s_axi_rready) begin
            state        <= IDLE;
            s_axi_rvalid <= 1'b0;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

endmodule

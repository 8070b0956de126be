// One stage of the register read return's merge tree in the middle band.
// Only the partition that a bus access names answers, so the stage registers
// the answer of whichever source acknowledges, one cycle later.
module trk_rd_merge #(
  parameter int N = 2
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic [N-1:0]    in_ack,
  input  logic [N-1:0]    in_err,
  input  logic [32*N-1:0] in_rdata,
  output logic            out_ack,
  output logic            out_err,
  output logic [31:0]     out_rdata
);

  logic        err;
  logic [31:0] rdata;

  always_comb begin
    err   = 1'b0;
    rdata = '0;
    for (int k = 0; k < N; k++) begin
      if (in_ack[k]) begin
        err   = err | in_err[k];
        rdata = rdata | in_rdata[32*k +: 32];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_ack   <= 1'b0;
      out_err   <= 1'b0;
      out_rdata <= '0;
    end else begin
      out_ack <= |in_ack;
      if (|in_ack) begin
        out_err   <= err;
        out_rdata <= rdata;
      end
    end
  end

endmodule

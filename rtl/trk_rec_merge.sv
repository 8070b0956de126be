// One stage of the record stream's merge tree in the middle band. It takes
// whole records from N sources, round robin, into a register of one beat,
// and takes a beat only when that register is empty, so that every signal
// between stages comes from a register and a stage moves one beat every
// second cycle at most. Records arrive tagged with their partition and
// buffer; the stage changes no bit of them.
module trk_rec_merge #(
  parameter int N = 2
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic [N-1:0]    in_valid,
  input  logic [64*N-1:0] in_data,
  input  logic [N-1:0]    in_last,
  output logic [N-1:0]    in_take,
  input  logic [N-1:0]    in_busy,
  output logic            out_valid,
  output logic [63:0]     out_data,
  output logic            out_last,
  input  logic            out_take,
  output logic            out_busy
);

  localparam int W = $clog2(N);
  localparam logic [1:0] KIND_SNAPSHOT = 2'd2;

  logic         locked;
  logic [W-1:0] owner;
  logic [W-1:0] previous;
  logic [W-1:0] grant;
  logic         found;
  logic         take;
  logic         first;

  // round robin over whole records: a source keeps the stage from its first
  // beat to its last
  always_comb begin
    grant = owner;
    found = locked & in_valid[owner];
    if (!locked) begin
      for (int step = N; step >= 1; step--) begin
        if (in_valid[(int'(previous) + step) % N]) begin
          grant = W'((int'(previous) + step) % N);
          found = 1'b1;
        end
      end
    end
  end

  assign take = ~out_valid & found;

  always_comb begin
    in_take = '0;
    in_take[grant] = take;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      locked    <= 1'b0;
      owner     <= '0;
      previous  <= W'(N - 1);
      out_valid <= 1'b0;
      out_data  <= '0;
      out_last  <= 1'b0;
      first     <= 1'b0;
    end else if (take) begin
      owner     <= grant;
      locked    <= ~in_last[grant];
      if (in_last[grant]) begin
        previous <= grant;
      end
      out_valid <= 1'b1;
      out_data  <= in_data[64*grant +: 64];
      out_last  <= in_last[grant];
      first     <= ~locked;
    end else if (out_take) begin
      out_valid <= 1'b0;
    end
  end

  // A snapshot record whose first beat waits here, or upstream, keeps the
  // capture's records pending.
  assign out_busy = |in_busy | (out_valid & first & (out_data[63:62] == KIND_SNAPSHOT));

endmodule

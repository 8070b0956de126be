module trk_dump (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [3:0]   in_valid,
  input  logic [255:0] in_data,
  input  logic [3:0]   in_last,
  output logic [3:0]   in_take,
  input  logic         record_buffer,
  output logic         result_taken,
  output logic         dump_valid,
  input  logic         dump_ready,
  output logic [63:0]  dump_data,
  output logic         dump_last
);

  localparam logic [1:0] KIND_SNAPSHOT = 2'd2;
  localparam logic [1:0] KIND_RESULT   = 2'd3;

  logic       locked;
  logic [1:0] owner;
  logic [1:0] previous;
  logic [1:0] grant;
  logic       found;
  logic       load;
  logic       take;
  logic [63:0] beat;

  // round robin over whole records
  always_comb begin
    grant = owner;
    found = locked & in_valid[owner];
    if (!locked) begin
      for (int step = 4; step >= 1; step--) begin
        if (in_valid[2'(previous + 2'(step))]) begin
          grant = 2'(previous + 2'(step));
          found = 1'b1;
        end
      end
    end
  end

  assign load = ~dump_valid | dump_ready;
  assign take = load & found;

  always_comb begin
    in_take = '0;
    in_take[grant] = take;
  end

  // partition field and buffer bit on the first beat only
  always_comb begin
    beat = in_data[64*grant +: 64];
    if (!locked) begin
      beat[61:60] = grant;
      if (beat[63:62] == KIND_SNAPSHOT) begin
        beat[54] = record_buffer;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      locked       <= 1'b0;
      owner        <= '0;
      previous     <= 2'd3;
      result_taken <= 1'b0;
    end else begin
      result_taken <= take & ~locked & (beat[63:62] == KIND_RESULT);
      if (take) begin
        owner  <= grant;
        locked <= ~in_last[grant];
        if (in_last[grant]) begin
          previous <= grant;
        end
      end
    end
  end

  // output registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dump_valid <= 1'b0;
      dump_data  <= '0;
      dump_last  <= 1'b0;
    end else if (load) begin
      dump_valid <= found;
      if (found) begin
        dump_data <= beat;
        dump_last <= in_last[grant];
      end
    end
  end

endmodule

// Output stage of the record stream. Records reach it whole, from the last
// stage of the merge tree, already tagged with their partition and buffer.
module trk_dump (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         in_valid,
  input  logic [63:0]  in_data,
  input  logic         in_last,
  output logic         in_take,
  output logic         result_taken,
  output logic         dump_valid,
  input  logic         dump_ready,
  output logic [63:0]  dump_data,
  output logic         dump_last
);

  localparam logic [1:0] KIND_RESULT = 2'd3;

  logic load;
  logic in_record;

  assign load    = ~dump_valid | dump_ready;
  assign in_take = load & in_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_record       <= 1'b0;
      result_taken <= 1'b0;
    end else begin
      result_taken <= in_take & ~in_record & (in_data[63:62] == KIND_RESULT);
      if (in_take) begin
        in_record <= ~in_last;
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
      dump_valid <= in_valid;
      if (in_valid) begin
        dump_data <= in_data;
        dump_last <= in_last;
      end
    end
  end

endmodule

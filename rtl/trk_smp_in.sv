module trk_smp_in (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pin_valid,
  input  logic [3:0]  pin_l1_i,
  input  logic [3:0]  pin_l1_q,
  input  logic [3:0]  pin_l5_i,
  input  logic [3:0]  pin_l5_q,
  input  logic        capture_armed,
  output logic        smp_valid,
  output logic        smp_first,
  output logic [3:0]  smp_l1_i,
  output logic [3:0]  smp_l1_q,
  output logic [3:0]  smp_l5_i,
  output logic [3:0]  smp_l5_q,
  output logic [31:0] smp_count
);

  // pin registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      smp_valid <= 1'b0;
      smp_l1_i  <= '0;
      smp_l1_q  <= '0;
      smp_l5_i  <= '0;
      smp_l5_q  <= '0;
    end else begin
      smp_valid <= pin_valid;
      if (pin_valid) begin
        smp_l1_i <= pin_l1_i;
        smp_l1_q <= pin_l1_q;
        smp_l5_i <= pin_l5_i;
        smp_l5_q <= pin_l5_q;
      end
    end
  end

  // snapshot mark
  assign smp_first = smp_valid & capture_armed;

  // sample count, read as the number of the sample in the pin register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      smp_count <= '0;
    end else if (smp_valid) begin
      smp_count <= smp_count + 32'd1;
    end
  end

endmodule

module trk_aes (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         start,
  input  logic [127:0] key,
  input  logic [127:0] block_in,
  output logic         done,
  output logic [127:0] block_out
);

  // The S-box inverts in GF((2^4)^2) over x^4 + x + 1 and y^2 + y + LAMBDA, a
  // polynomial basis chosen for a short path, after "An Optimized AES
  // Algorithm and Its FPGA Implementation", section 3.1. Row i of a map is the
  // mask of input bits whose parity gives output bit i. FROM_COMPOSITE also
  // holds the affine matrix of the S-box.
  localparam logic [3:0] LAMBDA = 4'b1100;

  localparam logic [7:0] TO_COMPOSITE [8] = '{
    8'b10010001, 8'b10111100, 8'b01001010, 8'b11000100,
    8'b10101110, 8'b01110010, 8'b00001100, 8'b10100000
  };

  localparam logic [7:0] FROM_COMPOSITE [8] = '{
    8'b00110011, 8'b00100001, 8'b10000111, 8'b01010011,
    8'b00001101, 8'b01001110, 8'b10110000, 8'b10010110
  };

  function automatic logic [7:0] linear_map(input logic [7:0] rows [8], input logic [7:0] value);
    logic [7:0] result;
    for (int i = 0; i < 8; i++)
      result[i] = ^(rows[i] & value);
    return result;
  endfunction

  function automatic logic [3:0] gf16_mul(input logic [3:0] a, input logic [3:0] b);
    logic [6:0] product;
    product = '0;
    for (int i = 0; i < 4; i++)
      product = product ^ ({7{b[i]}} & (7'(a) << i));
    for (int i = 6; i >= 4; i--)
      product = product ^ ({7{product[i]}} & (7'b0010011 << (i - 4)));
    return product[3:0];
  endfunction

  function automatic logic [3:0] gf16_inv(input logic [3:0] value);
    case (value)
      4'h0: return 4'h0;
      4'h1: return 4'h1;
      4'h2: return 4'h9;
      4'h3: return 4'he;
      4'h4: return 4'hd;
      4'h5: return 4'hb;
      4'h6: return 4'h7;
      4'h7: return 4'h6;
      4'h8: return 4'hf;
      4'h9: return 4'h2;
      4'ha: return 4'hc;
      4'hb: return 4'h5;
      4'hc: return 4'ha;
      4'hd: return 4'h4;
      4'he: return 4'h3;
      default: return 4'h8;
    endcase
  endfunction

  function automatic logic [7:0] invert_byte(input logic [7:0] value);
    logic [7:0] mapped;
    logic [3:0] high;
    logic [3:0] sum;
    logic [3:0] norm_inv;
    mapped = linear_map(TO_COMPOSITE, value);
    high = mapped[7:4];
    sum = mapped[7:4] ^ mapped[3:0];
    norm_inv = gf16_inv(gf16_mul(gf16_mul(high, high), LAMBDA) ^ gf16_mul(mapped[3:0], sum));
    return {gf16_mul(high, norm_inv), gf16_mul(sum, norm_inv)};
  endfunction

  function automatic logic [7:0] finish_byte(input logic [7:0] value);
    return linear_map(FROM_COMPOSITE, value) ^ 8'h63;
  endfunction

  function automatic logic [7:0] xtime(input logic [7:0] value);
    return {value[6:0], 1'b0} ^ ({8{value[7]}} & 8'h1b);
  endfunction

  function automatic logic [31:0] mix_column(input logic [31:0] column);
    logic [7:0] a0;
    logic [7:0] a1;
    logic [7:0] a2;
    logic [7:0] a3;
    logic [7:0] total;
    a0 = column[31:24];
    a1 = column[23:16];
    a2 = column[15:8];
    a3 = column[7:0];
    total = a0 ^ a1 ^ a2 ^ a3;
    return {a0 ^ total ^ xtime(a0 ^ a1),
            a1 ^ total ^ xtime(a1 ^ a2),
            a2 ^ total ^ xtime(a2 ^ a3),
            a3 ^ total ^ xtime(a3 ^ a0)};
  endfunction

  // byte n of a block sits in bits 127-8n downto 120-8n
  function automatic logic [127:0] shift_rows(input logic [127:0] value);
    logic [127:0] result;
    for (int c = 0; c < 4; c++)
      for (int r = 0; r < 4; r++)
        result[127 - 8 * (4 * c + r) -: 8] = value[127 - 8 * (4 * ((c + r) % 4) + r) -: 8];
    return result;
  endfunction

  function automatic logic [7:0] round_constant(input logic [3:0] index);
    case (index)
      4'd0: return 8'h01;
      4'd1: return 8'h02;
      4'd2: return 8'h04;
      4'd3: return 8'h08;
      4'd4: return 8'h10;
      4'd5: return 8'h20;
      4'd6: return 8'h40;
      4'd7: return 8'h80;
      4'd8: return 8'h1b;
      default: return 8'h36;
    endcase
  endfunction

  logic         busy_q;
  logic         done_q;
  logic [4:0]   step_q;
  logic [127:0] state_q;
  logic [127:0] round_key_q;
  logic [31:0]  key_word_q;

  // Step 0 prepares the first round key. Odd steps invert the state bytes
  // and expand the round key. Even steps finish the S-box, shift, mix and add
  // the round key, while four of the inverters take the last key word for the
  // next expansion. The S-box is cut after the inversion to balance the two
  // steps, so between an odd and an even step the state and key_word_q hold
  // bytes in the composite basis.
  logic         key_step;
  logic         last_step;
  logic [127:0] inverter_in;
  logic [127:0] inverted;
  logic [127:0] substituted;
  logic [127:0] shifted;
  logic [127:0] mixed;
  logic [127:0] round_out;
  logic [31:0]  key_substituted;
  logic [127:0] next_round_key;

  assign key_step = ~step_q[0];
  assign last_step = step_q == 5'd20;

  // shared inverters
  assign inverter_in = {state_q[127:32], key_step ? {round_key_q[23:0], round_key_q[31:24]} : state_q[31:0]};

  always_comb
    for (int n = 0; n < 16; n++)
      inverted[8 * n +: 8] = invert_byte(inverter_in[8 * n +: 8]);

  // linear layer
  always_comb
    for (int n = 0; n < 16; n++)
      substituted[8 * n +: 8] = finish_byte(state_q[8 * n +: 8]);

  assign shifted = shift_rows(substituted);

  always_comb
    for (int c = 0; c < 4; c++)
      mixed[32 * c +: 32] = mix_column(shifted[32 * c +: 32]);

  assign round_out = (last_step ? shifted : mixed) ^ round_key_q;

  // key expansion
  always_comb
    for (int n = 0; n < 4; n++)
      key_substituted[8 * n +: 8] = finish_byte(key_word_q[8 * n +: 8]);

  always_comb begin
    logic [31:0] word;
    word = key_substituted ^ {round_constant(step_q[4:1]), 24'h0};
    for (int w = 0; w < 4; w++) begin
      word = word ^ round_key_q[127 - 32 * w -: 32];
      next_round_key[127 - 32 * w -: 32] = word;
    end
  end

  // control
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      busy_q <= 1'b0;
      done_q <= 1'b0;
      step_q <= '0;
    end else begin
      done_q <= busy_q & last_step;
      if (start) begin
        busy_q <= 1'b1;
        step_q <= '0;
      end else if (busy_q) begin
        busy_q <= ~last_step;
        step_q <= step_q + 5'd1;
      end
    end

  // datapath
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      state_q <= '0;
      round_key_q <= '0;
      key_word_q <= '0;
    end else begin
      // loaded every cycle, read only in the odd step after a key step
      key_word_q <= inverted[31:0];
      if (start) begin
        state_q <= block_in ^ key;
        round_key_q <= key;
      end else if (busy_q && !key_step) begin
        state_q <= inverted;
        round_key_q <= next_round_key;
      end else if (busy_q && step_q != 5'd0) begin
        state_q <= round_out;
      end
    end

  assign done = done_q;
  assign block_out = state_q;

endmodule

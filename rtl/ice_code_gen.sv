module ice_code_gen
  import ice_code_pkg::*;
(
  input  logic        clk_jump,
  input  logic        clk_state,
  input  logic        clk_dpdch,
  input  logic        clk_code,

  input  logic        jump_load,
  input  logic [23:0] code_number,

  input  logic        start,
  input  logic [3:0]  slot,
  input  logic [9:0]  dpcch_next,
  input  logic [31:0] dpdch_next,
  input  logic [2:0]  sf_code,
  input  logic [9:0]  beat,

  output logic [3:0]  scramble_i,
  output logic [3:0]  scramble_q,
  output logic [3:0]  dpdch_sign,
  output logic [3:0]  dpcch_sign
);

  logic [24:0] jump_state;
  logic [24:0] jump_next;
  logic [24:0] x_state;
  logic [24:0] y_state;
  logic [24:0] x_advanced;
  logic [24:0] y_advanced;
  logic [9:0]  dpcch_word;
  logic [31:0] dpdch_word;
  logic [3:0]  long_code;
  logic        c2_first;
  logic        c2_second;
  logic [4:0]  symbol;
  logic [15:0] dpcch_padded;
  logic        dpdch_bit;
  logic        dpcch_bit;
  logic [3:0]  scramble_i_next;
  logic [3:0]  scramble_q_next;
  logic [3:0]  dpdch_sign_next;
  logic [3:0]  dpcch_sign_next;

  // one slot of x per cycle from the code number
  always_comb begin
    for (int r = 0; r < 25; r++) begin
      jump_next[r] = ^(jump_state & X_JUMP[r]);
    end
  end

  always_ff @(posedge clk_jump) begin
    if (jump_load) begin
      jump_state <= {1'b1, code_number};
    end else begin
      jump_state <= jump_next;
    end
  end

  // four chips a beat
  always_comb begin
    x_advanced[20:0] = x_state[24:4];
    y_advanced[20:0] = y_state[24:4];
    for (int t = 0; t < 4; t++) begin
      x_advanced[21+t] = x_state[t+3] ^ x_state[t];
      y_advanced[21+t] = y_state[t+3] ^ y_state[t+2] ^ y_state[t+1] ^ y_state[t];
    end
  end

  always_ff @(posedge clk_state) begin
    if (start) begin
      x_state <= jump_state;
      y_state <= Y_SLOT[slot];
      dpcch_word <= dpcch_next;
    end else begin
      x_state <= x_advanced;
      y_state <= y_advanced;
    end
  end

  always_ff @(posedge clk_dpdch) begin
    dpdch_word <= dpdch_next;
  end

  // scrambling code, c2 taken at the even chip of each pair
  always_comb begin
    c2_first = ^(x_state & X_C2_EVEN) ^ ^(y_state & Y_C2_EVEN);
    c2_second = ^(x_state & X_C2_ODD) ^ ^(y_state & Y_C2_ODD);
    for (int t = 0; t < 4; t++) begin
      long_code[t] = x_state[t] ^ y_state[t];
      scramble_i_next[t] = long_code[t];
    end
    scramble_q_next[0] = long_code[0] ^ c2_first;
    scramble_q_next[1] = ~(long_code[1] ^ c2_first);
    scramble_q_next[2] = long_code[2] ^ c2_second;
    scramble_q_next[3] = ~(long_code[3] ^ c2_second);
  end

  // channel codes and decisions
  always_comb begin
    symbol = 5'(beat >> (sf_code + 3'd1));
    dpdch_bit = dpdch_word[symbol];
    dpcch_padded = {6'b0, dpcch_word};
    dpcch_bit = dpcch_padded[beat[9:6]];
    dpdch_sign_next = {~dpdch_bit, ~dpdch_bit, dpdch_bit, dpdch_bit};
    dpcch_sign_next = {4{dpcch_bit}};
  end

  always_ff @(posedge clk_code) begin
    scramble_i <= scramble_i_next;
    scramble_q <= scramble_q_next;
    dpdch_sign <= dpdch_sign_next;
    dpcch_sign <= dpcch_sign_next;
  end

endmodule

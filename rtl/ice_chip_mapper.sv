module ice_chip_mapper (
  input  logic            clk_chip,

  input  logic [3:0]      scramble_i,
  input  logic [3:0]      scramble_q,
  input  logic [3:0]      dpdch_sign,
  input  logic [3:0]      dpcch_sign,
  input  logic            zero,

  output logic [3:0]      chip_active,
  output logic [3:0][1:0] chip_select,
  output logic [3:0][1:0] chip_negate
);

  logic [3:0]      active_next;
  logic [3:0][1:0] select_next;
  logic [3:0][1:0] negate_next;

  // (s1 + j s2) (a wd + j b wc) is s1 a v(e1, e2) + j s2 a v(e1, -e2)
  // with e1 = -a b and e2 = -s1 s2, so each part is a stored value and a sign.
  always_comb begin
    for (int t = 0; t < 4; t++) begin
      active_next[t] = ~zero;
      select_next[t][0] = ~(dpdch_sign[t] ^ dpcch_sign[t]);
      select_next[t][1] = ~(scramble_i[t] ^ scramble_q[t]);
      negate_next[t][0] = ~zero & (scramble_i[t] ^ dpdch_sign[t]);
      negate_next[t][1] = ~zero & (scramble_q[t] ^ dpdch_sign[t]);
    end
  end

  always_ff @(posedge clk_chip) begin
    chip_active <= active_next;
    chip_select <= select_next;
    chip_negate <= negate_next;
  end

endmodule

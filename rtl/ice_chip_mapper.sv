module ice_chip_mapper (
  input  logic            clk_weights,
  input  logic            clk_chip,

  input  logic [31:0]     weights_next,

  input  logic [3:0]      scramble_i,
  input  logic [3:0]      scramble_q,
  input  logic [3:0]      dpdch_sign,
  input  logic [3:0]      dpcch_sign,
  input  logic            zero,

  output logic [3:0][9:0] chip_re,
  output logic [3:0][9:0] chip_im
);

  logic [31:0]     weights;
  logic [9:0]      dpdch_re;
  logic [9:0]      dpdch_im;
  logic [9:0]      dpcch_re;
  logic [9:0]      dpcch_im;
  logic [3:0]      first_dpdch;
  logic [3:0]      first_dpcch;
  logic [3:0]      second_dpdch;
  logic [3:0]      second_dpcch;
  logic [3:0][9:0] chip_re_next;
  logic [3:0][9:0] chip_im_next;

  always_ff @(posedge clk_weights) begin
    weights <= weights_next;
  end

  assign dpdch_re = 10'(signed'(weights[31:24]));
  assign dpdch_im = 10'(signed'(weights[23:16]));
  assign dpcch_re = 10'(signed'(weights[15:8]));
  assign dpcch_im = 10'(signed'(weights[7:0]));

  // (s1 + j s2) (a wd + j b wc), every product a sign flip
  // The four signs in each sum always multiply to -1, so the sum stays
  // within 511 in magnitude and is exact when taken modulo 2^10.
  always_comb begin
    first_dpdch = scramble_i ^ dpdch_sign;
    first_dpcch = scramble_i ^ dpcch_sign;
    second_dpdch = scramble_q ^ dpdch_sign;
    second_dpcch = scramble_q ^ dpcch_sign;
    for (int t = 0; t < 4; t++) begin
      chip_re_next[t] = (first_dpdch[t] ? -dpdch_re : dpdch_re)
                      + (first_dpcch[t] ? dpcch_im : -dpcch_im)
                      + (second_dpdch[t] ? dpdch_im : -dpdch_im)
                      + (second_dpcch[t] ? dpcch_re : -dpcch_re);
      chip_im_next[t] = (second_dpdch[t] ? -dpdch_re : dpdch_re)
                      + (second_dpcch[t] ? dpcch_im : -dpcch_im)
                      + (first_dpdch[t] ? -dpdch_im : dpdch_im)
                      + (first_dpcch[t] ? -dpcch_re : dpcch_re);
    end
  end

  always_ff @(posedge clk_chip) begin
    if (zero) begin
      chip_re <= '0;
      chip_im <= '0;
    end else begin
      chip_re <= chip_re_next;
      chip_im <= chip_im_next;
    end
  end

endmodule

module ice_pulse_shaper
  import ice_pkg::PULSE_TAPS;
#(
  parameter int TAP_BITS = $clog2(PULSE_TAPS)
) (
  input  logic                             clk_coeff,
  input  logic                             clk_product,
  input  logic                             clk_chip,
  input  logic                             clk_sample,

  input  logic [1:0][PULSE_TAPS-1:0][7:0]  cfg_coeff,
  input  logic [1:0]                       cfg_gain,
  input  logic [31:0]                      weights,

  input  logic                             product_first,
  input  logic [TAP_BITS-1:0]              product_tap,
  input  logic [1:0]                       product_value,

  input  logic                             chip_start,
  input  logic [3:0]                       chip_active,
  input  logic [3:0][1:0]                  chip_select,
  input  logic [3:0][1:0]                  chip_negate,
  input  logic                             sample_start,
  input  logic [1:0]                       offset_next,

  output logic [63:0]                      word_low,
  output logic [63:0]                      word_high
);

  localparam int TAPS = PULSE_TAPS;
  localparam int HISTORY = TAPS - 1;
  localparam int WINDOW = TAPS + 3;
  localparam int PRODUCTS = 4 * TAPS;
  localparam int PRODUCT_W = 17;
  localparam int SUM_W = 20;
  localparam int NEGATION_W = $clog2(TAPS + 1);

  logic [1:0][TAPS-1:0][7:0]         coeff;
  logic [1:0]                        gain_next;
  logic [1:0]                        gain;
  logic signed [9:0]                 dpdch_re;
  logic signed [9:0]                 dpdch_im;
  logic signed [9:0]                 dpcch_re;
  logic signed [9:0]                 dpcch_im;
  logic signed [9:0]                 value;
  logic [1:0][7:0]                   tap_coeff;
  logic [1:0][PRODUCT_W-1:0]         product_next;
  logic [1:0][PRODUCTS-1:0][PRODUCT_W-1:0] product;
  logic [HISTORY-1:0]                history_active;
  logic [HISTORY-1:0][1:0]           history_select;
  logic [HISTORY-1:0][1:0]           history_negate;
  logic [WINDOW-1:0]                 window_active;
  logic [WINDOW-1:0][1:0]            window_select;
  logic [WINDOW-1:0][1:0]            window_negate;
  logic [7:0][1:0][7:0]              sample_next;
  logic [7:0][1:0][7:0]              sample;
  logic [2:0][1:0][7:0]              previous;
  logic [1:0]                        offset;
  logic [10:0][1:0][7:0]             joined;
  logic [7:0][1:0][7:0]              aligned;

  // taken at the end of the pass set-up
  always_ff @(posedge clk_coeff) begin
    coeff <= cfg_coeff;
    gain_next <= cfg_gain;
  end

  // value v(e1, e2) = wd_re + e1 wc_im + e2 wd_im - e1 e2 wc_re, bit 0 of the
  // index for e1 = -1 and bit 1 for e2 = -1
  // The four signs multiply to -1, so |v| is at most 511 and fits 10 bits.
  assign dpdch_re = 10'(signed'(weights[31:24]));
  assign dpdch_im = 10'(signed'(weights[23:16]));
  assign dpcch_re = 10'(signed'(weights[15:8]));
  assign dpcch_im = 10'(signed'(weights[7:0]));

  always_comb begin
    value = dpdch_re
          + (product_value[0] ? -dpcch_im : dpcch_im)
          + (product_value[1] ? -dpdch_im : dpdch_im)
          + ((product_value[0] ^ product_value[1]) ? dpcch_re : -dpcch_re);
    for (int ph = 0; ph < 2; ph++) begin
      tap_coeff[ph] = '0;
      for (int t = 0; t < TAPS; t++) begin
        if (product_tap == TAP_BITS'(t)) begin
          tap_coeff[ph] = coeff[ph][t];
        end
      end
      product_next[ph] = PRODUCT_W'(signed'(tap_coeff[ph]) * value);
    end
  end

  // One product a phase and a cycle shifts in, the last entry first, so that
  // entry TAPS value + tap holds h[ph][tap] v(value) after 4 TAPS steps.
  always_ff @(posedge clk_product) begin
    for (int ph = 0; ph < 2; ph++) begin
      product[ph] <= {product[ph][PRODUCTS-2:0], product_next[ph]};
    end
    if (product_first) begin
      gain <= gain_next;
    end
  end

  // chips 4k - TAPS + 1 up to 4k + 3 of beat k
  always_comb begin
    window_active[HISTORY-1:0] = history_active;
    window_select[HISTORY-1:0] = history_select;
    window_negate[HISTORY-1:0] = history_negate;
    window_active[WINDOW-1:HISTORY] = chip_active;
    window_select[WINDOW-1:HISTORY] = chip_select;
    window_negate[WINDOW-1:HISTORY] = chip_negate;
  end

  // The history is cleared when a pass starts. Passes end in zero chips, so
  // this matters only for the first pass after reset.
  always_ff @(posedge clk_chip) begin
    if (chip_start) begin
      history_active <= '0;
      history_negate <= '0;
    end else begin
      history_active <= window_active[WINDOW-1:4];
      history_negate <= window_negate[WINDOW-1:4];
    end
    history_select <= window_select[WINDOW-1:4];
  end

  // select, negate, sum, round half up, shift by 7 + g and limit to 8 bits
  // A negated term is the complement of the product, and the missing ones
  // are added with the rounding constant, which has no bits below 2^6.
  always_comb begin
    for (int q = 0; q < 4; q++) begin
      for (int ph = 0; ph < 2; ph++) begin
        logic signed [SUM_W-1:0] total [2];
        logic [NEGATION_W-1:0]   negations [2];
        total[0] = '0;
        total[1] = '0;
        negations[0] = '0;
        negations[1] = '0;
        for (int t = 0; t < TAPS; t++) begin
          int c;
          logic [PRODUCT_W-1:0] low;
          logic [PRODUCT_W-1:0] high;
          logic [PRODUCT_W-1:0] term [2];
          c = HISTORY + q - t;
          low = (product[ph][t] & {PRODUCT_W{window_active[c] & ~window_select[c][0]}})
              | (product[ph][TAPS+t] & {PRODUCT_W{window_active[c] & window_select[c][0]}});
          high = (product[ph][2*TAPS+t] & {PRODUCT_W{window_active[c] & ~window_select[c][0]}})
               | (product[ph][3*TAPS+t] & {PRODUCT_W{window_active[c] & window_select[c][0]}});
          term[0] = (window_select[c][1] ? high : low) ^ {PRODUCT_W{window_negate[c][0]}};
          term[1] = (window_select[c][1] ? low : high) ^ {PRODUCT_W{window_negate[c][1]}};
          for (int part = 0; part < 2; part++) begin
            total[part] += SUM_W'(signed'(term[part]));
            negations[part] += NEGATION_W'(window_negate[c][part]);
          end
        end
        for (int part = 0; part < 2; part++) begin
          logic signed [SUM_W-1:0] scaled;
          total[part] += (SUM_W'(1) <<< (6 + gain)) | SUM_W'(negations[part]);
          scaled = total[part] >>> (7 + gain);
          if (scaled > 127) begin
            sample_next[2*q+ph][part] = 8'd127;
          end else if (scaled < -128) begin
            sample_next[2*q+ph][part] = 8'h80;
          end else begin
            sample_next[2*q+ph][part] = scaled[7:0];
          end
        end
      end
    end
  end

  always_ff @(posedge clk_sample) begin
    sample <= sample_next;
    if (sample_start) begin
      previous <= '0;
      offset <= offset_next;
    end else begin
      previous <= sample[7:5];
    end
  end

  // word alignment to the finger delay: the last three samples of the
  // previous beat come in front
  always_comb begin
    joined = {sample, previous};
    for (int k = 0; k < 8; k++) begin
      aligned[k] = joined[3+k-int'(offset)];
    end
    for (int k = 0; k < 4; k++) begin
      word_low[16*k+8 +: 8] = aligned[k][0];
      word_low[16*k +: 8] = aligned[k][1];
      word_high[16*k+8 +: 8] = aligned[4+k][0];
      word_high[16*k +: 8] = aligned[4+k][1];
    end
  end

endmodule

module ice_pulse_shaper
  import ice_pkg::PULSE_TAPS;
(
  input  logic                             clk_coeff,
  input  logic                             clk_chip,
  input  logic                             clk_product,
  input  logic                             clk_sample,

  input  logic [1:0][PULSE_TAPS-1:0][7:0]  cfg_coeff,
  input  logic [1:0]                       cfg_gain,

  input  logic                             chip_start,
  input  logic [3:0][9:0]                  chip_re,
  input  logic [3:0][9:0]                  chip_im,
  input  logic                             product_start,
  input  logic                             sample_start,
  input  logic [1:0]                       offset_next,

  output logic [63:0]                      word_low,
  output logic [63:0]                      word_high
);

  localparam int TAPS = PULSE_TAPS;
  localparam int HISTORY = TAPS - 1;
  localparam int WINDOW = TAPS + 3;
  localparam int GROUPS = (TAPS + 1) / 2;
  localparam int PRODUCT_W = 18;
  localparam int SUM_W = 20;

  logic [1:0][TAPS-1:0][7:0]  coeff;
  logic [1:0]                 chip_gain;
  logic [1:0]                 gain;
  logic [HISTORY-1:0][9:0]    history_re;
  logic [HISTORY-1:0][9:0]    history_im;
  logic [WINDOW-1:0][9:0]     window_re;
  logic [WINDOW-1:0][9:0]     window_im;
  logic signed [PRODUCT_W-1:0] partial_next [4][2][2][GROUPS];
  logic signed [PRODUCT_W-1:0] partial [4][2][2][GROUPS];
  logic [7:0][1:0][7:0]       sample_next;
  logic [7:0][1:0][7:0]       sample;
  logic [2:0][1:0][7:0]       previous;
  logic [1:0]                 offset;
  logic [10:0][1:0][7:0]      joined;
  logic [7:0][1:0][7:0]       aligned;

  // taken once a pass, when its first beat enters the chip registers
  always_ff @(posedge clk_coeff) begin
    coeff <= cfg_coeff;
    chip_gain <= cfg_gain;
  end

  // chips 4k - TAPS + 1 up to 4k + 3 of beat k
  always_comb begin
    window_re[HISTORY-1:0] = history_re;
    window_im[HISTORY-1:0] = history_im;
    window_re[WINDOW-1:HISTORY] = chip_re;
    window_im[WINDOW-1:HISTORY] = chip_im;
  end

  // The history is cleared when a pass starts. Passes end in zero chips, so
  // this matters only for the first pass after reset.
  always_ff @(posedge clk_chip) begin
    if (chip_start) begin
      history_re <= '0;
      history_im <= '0;
    end else begin
      history_re <= window_re[WINDOW-1:4];
      history_im <= window_im[WINDOW-1:4];
    end
  end

  // products, summed in pairs of taps (part 0 is I, 1 is Q)
  always_comb begin
    for (int q = 0; q < 4; q++) begin
      for (int ph = 0; ph < 2; ph++) begin
        for (int g = 0; g < GROUPS; g++) begin
          partial_next[q][ph][0][g] = '0;
          partial_next[q][ph][1][g] = '0;
          for (int u = 0; u < 2; u++) begin
            if (2 * g + u < TAPS) begin
              partial_next[q][ph][0][g] += signed'(coeff[ph][2*g+u]) * signed'(window_re[HISTORY+q-2*g-u]);
              partial_next[q][ph][1][g] += signed'(coeff[ph][2*g+u]) * signed'(window_im[HISTORY+q-2*g-u]);
            end
          end
        end
      end
    end
  end

  always_ff @(posedge clk_product) begin
    partial <= partial_next;
    if (product_start) begin
      gain <= chip_gain;
    end
  end

  // sum, round half up, shift by 7 + g and limit to 8 bits
  always_comb begin
    for (int q = 0; q < 4; q++) begin
      for (int ph = 0; ph < 2; ph++) begin
        for (int part = 0; part < 2; part++) begin
          logic signed [SUM_W-1:0] total;
          logic signed [SUM_W-1:0] scaled;
          total = SUM_W'(1) <<< (6 + gain);
          for (int g = 0; g < GROUPS; g++) begin
            total += SUM_W'(partial[q][ph][part][g]);
          end
          scaled = total >>> (7 + gain);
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

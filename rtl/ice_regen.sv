module ice_regen
  import ice_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             scan_en,

  input  logic                             pass_valid,
  input  logic [4:0]                       pass_entry,
  input  logic [1:0]                       pass_finger,
  input  logic                             pass_antenna,
  output logic                             pass_take,

  output logic                             decision_read,
  output logic [8:0]                       decision_addr,
  input  logic [31:0]                      decision_data,

  input  logic [1:0][PULSE_TAPS-1:0][7:0]  cfg_coeff,
  input  logic [1:0]                       cfg_gain,

  output logic                             hdr_valid,
  output logic                             hdr_antenna,
  output logic [14:0]                      hdr_first_pair,
  output logic [10:0]                      hdr_words,
  output logic [4:0]                       hdr_entry,
  output logic [2:0]                       hdr_pass,

  output logic                             fifo_valid,
  input  logic                             fifo_pop,
  output logic [14:0]                      fifo_first_pair,
  output logic [63:0]                      fifo_y0,
  output logic [63:0]                      fifo_y1,
  output logic [1:0]                       fifo_count,
  output logic                             fifo_last
);

  localparam int SAMPLES = 2 * (SLOT_CHIPS - 1 + PULSE_TAPS);
  localparam int SHORT_WORDS = ((SAMPLES - 1) >> 2) + 1;
  localparam int SHORT_BEATS = (SHORT_WORDS + 1) >> 1;
  localparam logic [9:0] CHIP_BEATS = 10'(SLOT_CHIPS / 4);
  localparam logic [9:0] TAKE_BEAT = 10'd616;
  localparam int TAP_BITS = $clog2(PULSE_TAPS);
  localparam logic [TAP_BITS-1:0] LAST_TAP = TAP_BITS'(PULSE_TAPS - 1);

  typedef enum logic [2:0] {
    TAG_CODE,
    TAG_START,
    TAG_DELAYS,
    TAG_WEIGHTS,
    TAG_DPCCH,
    TAG_FIRST,
    TAG_STREAM
  } read_tag_t;

  // set-up state
  logic        take_ready;
  logic        setup_busy;
  logic [2:0]  setup_step;
  logic [4:0]  setup_entry;
  logic [1:0]  setup_finger;
  logic        setup_antenna;
  logic        code_loaded;
  logic        first_loaded;
  logic [3:0]  jump_count;
  logic        next_ready;
  logic        setup_done;

  // products of the next pass
  logic        product_pending;
  logic        product_busy;
  logic        product_first;
  logic        product_late;
  logic [TAP_BITS-1:0] product_tap;
  logic [1:0]  product_value;

  // next pass
  logic [3:0]  slot_next;
  logic [2:0]  sf_next;
  logic [15:0] start_chip;
  logic [31:0] weights_next;
  logic [9:0]  dpcch_next;
  logic [1:0]  offset_next;
  logic        long_next;

  // decision reads
  read_tag_t   issue_tag;
  logic        return_valid;
  read_tag_t   return_tag;
  logic        capture_fresh;
  read_tag_t   capture_tag;
  logic [31:0] capture;
  logic        setup_read;
  logic [3:0]  setup_word;
  read_tag_t   setup_tag;
  logic        stream_read;
  logic [3:0]  stream_word;

  // header arithmetic
  logic [7:0]  delay;
  logic [16:0] first_sample;
  logic [10:0] words;
  logic [9:0]  beats;

  // generator stage
  logic        advance;
  logic        start;
  logic        generator_valid;
  logic [9:0]  beat;
  logic [2:0]  sf;
  logic        long_pass;
  logic [3:0]  word_index;
  logic        generator_first;
  logic        generator_last;
  logic [9:0]  beat_next;
  logic [11:0] word_mask;
  logic [3:0]  last_word;
  logic [3:0]  last_word_next;
  logic        boundary;

  // later stages
  logic        code_valid;
  logic        code_first;
  logic        code_last;
  logic        code_zero;
  logic        chip_valid;
  logic        chip_first;
  logic        chip_last;
  logic        sample_valid;
  logic        sample_last;
  logic        single_last;
  logic [14:0] pair;
  logic        push;
  logic        full;

  // gated clocks
  logic        jump_enable;
  logic        state_enable;
  logic        dpdch_enable;
  logic        code_enable;
  logic        chip_enable;
  logic        coeff_enable;
  logic        product_enable;
  logic        sample_enable;
  logic        clk_capture;
  logic        clk_jump;
  logic        clk_state;
  logic        clk_dpdch;
  logic        clk_code;
  logic        clk_chip;
  logic        clk_coeff;
  logic        clk_product;
  logic        clk_sample;

  // datapath
  logic [3:0]      scramble_i;
  logic [3:0]      scramble_q;
  logic [3:0]      dpdch_sign;
  logic [3:0]      dpcch_sign;
  logic [3:0]      chip_active;
  logic [3:0][1:0] chip_select;
  logic [3:0][1:0] chip_negate;
  logic [63:0]     word_low;
  logic [63:0]     word_high;

  // The take is the pass boundary, so it must follow pass_valid in the
  // same cycle.
  assign pass_take = pass_valid & take_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      take_ready <= 1'b0;
    end else begin
      take_ready <= ~pass_take & ~setup_busy & ~next_ready & (~generator_valid | (beat >= TAKE_BEAT));
    end
  end

  // set-up reads: code, slot start, delays, weights, DPCCH, first DPDCH word
  always_comb begin
    setup_read = setup_busy & (setup_step != 3'd6);
    setup_word = WORD_CODE;
    setup_tag = TAG_CODE;
    case (setup_step)
      3'd1: begin
        setup_word = WORD_SLOT_START;
        setup_tag = TAG_START;
      end
      3'd2: begin
        setup_word = WORD_DELAYS;
        setup_tag = TAG_DELAYS;
      end
      3'd3: begin
        setup_word = WORD_WEIGHTS_0 + {3'b0, setup_antenna};
        setup_tag = TAG_WEIGHTS;
      end
      3'd4: begin
        setup_word = WORD_DPCCH;
        setup_tag = TAG_DPCCH;
      end
      3'd5: begin
        setup_word = 4'd0;
        setup_tag = TAG_FIRST;
      end
      default: begin
        setup_word = WORD_CODE;
        setup_tag = TAG_CODE;
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      setup_busy <= 1'b0;
      setup_step <= 3'd0;
      setup_entry <= 5'd0;
      setup_finger <= 2'd0;
      setup_antenna <= 1'b0;
    end else if (pass_take) begin
      setup_busy <= 1'b1;
      setup_step <= 3'd1;
      setup_entry <= pass_entry;
      setup_finger <= pass_finger;
      setup_antenna <= pass_antenna;
    end else begin
      if (setup_read) begin
        setup_step <= setup_step + 3'd1;
      end
      if (setup_done) begin
        setup_busy <= 1'b0;
      end
    end
  end

  // decision memory port B
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decision_read <= 1'b0;
      decision_addr <= 9'd0;
      issue_tag <= TAG_CODE;
      return_valid <= 1'b0;
      return_tag <= TAG_CODE;
      capture_fresh <= 1'b0;
      capture_tag <= TAG_CODE;
    end else begin
      decision_read <= pass_take | setup_read | stream_read;
      if (pass_take) begin
        decision_addr <= {pass_entry, WORD_CODE};
        issue_tag <= TAG_CODE;
      end else if (setup_read) begin
        decision_addr <= {setup_entry, setup_word};
        issue_tag <= setup_tag;
      end else if (stream_read) begin
        decision_addr <= {setup_entry, stream_word};
        issue_tag <= TAG_STREAM;
      end
      return_valid <= decision_read;
      return_tag <= issue_tag;
      capture_fresh <= return_valid;
      capture_tag <= return_tag;
    end
  end

  ice_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (return_valid),
    .test_enable (scan_en),
    .gated_clk   (clk_capture)
  );

  always_ff @(posedge clk_capture) begin
    capture <= decision_data;
  end

  // fields of the job's words
  always_comb begin
    delay = capture[8*setup_finger +: 8];
    first_sample = {start_chip, 1'b0} + 17'(delay) - 17'(2 * PULSE_HALF);
    words = 11'(((13'(first_sample[1:0]) + 13'(SAMPLES - 1)) >> 2) + 13'd1);
    beats = 10'((words + 11'd1) >> 1);
  end

  always_ff @(posedge clk) begin
    if (capture_fresh) begin
      case (capture_tag)
        TAG_CODE: begin
          slot_next <= capture[27:24];
          sf_next <= capture[30:28];
        end
        TAG_START: begin
          start_chip <= capture[15:0];
        end
        TAG_DELAYS: begin
          offset_next <= first_sample[1:0];
          long_next <= (beats != 10'(SHORT_BEATS));
        end
        TAG_WEIGHTS: begin
          weights_next <= capture;
        end
        TAG_DPCCH: begin
          dpcch_next <= capture[9:0];
        end
        default: begin
        end
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hdr_valid <= 1'b0;
      hdr_antenna <= 1'b0;
      hdr_first_pair <= 15'd0;
      hdr_words <= 11'd0;
      hdr_entry <= 5'd0;
      hdr_pass <= 3'd0;
    end else begin
      hdr_valid <= capture_fresh & (capture_tag == TAG_DELAYS);
      if (capture_fresh & (capture_tag == TAG_DELAYS)) begin
        hdr_antenna <= setup_antenna;
        hdr_first_pair <= first_sample[16:2];
        hdr_words <= words;
        hdr_entry <= setup_entry;
        hdr_pass <= {setup_finger, setup_antenna};
      end
    end
  end

  // x at the slot start: one jump a cycle, one per slot index
  assign setup_done = setup_busy & code_loaded & first_loaded & (jump_count == 4'd0);
  assign jump_enable = (capture_fresh & (capture_tag == TAG_CODE)) | (jump_count != 4'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      code_loaded <= 1'b0;
      first_loaded <= 1'b0;
      jump_count <= 4'd0;
      next_ready <= 1'b0;
    end else begin
      if (capture_fresh & (capture_tag == TAG_CODE)) begin
        code_loaded <= 1'b1;
        jump_count <= capture[27:24];
      end else if (jump_count != 4'd0) begin
        jump_count <= jump_count - 4'd1;
      end
      if (capture_fresh & (capture_tag == TAG_FIRST)) begin
        first_loaded <= 1'b1;
      end
      if (setup_done) begin
        code_loaded <= 1'b0;
        first_loaded <= 1'b0;
        next_ready <= 1'b1;
      end else if (start) begin
        next_ready <= 1'b0;
      end
    end
  end

  // The products of a pass are written once the previous pass has no beat
  // left in front of the chip stage, and not while a stalled beat in the
  // chip stage still reads them. The first beat of the pass starts with the
  // third-last step, so that it reaches the chip stage after the last one.
  assign product_first = product_pending & ~product_busy & ~generator_valid & ~code_valid & (~chip_valid | advance);
  assign product_enable = product_first | product_busy;
  assign product_late = product_busy & (product_value == 2'd0) & (product_tap <= TAP_BITS'(2));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_pending <= 1'b0;
      product_busy <= 1'b0;
      product_tap <= LAST_TAP;
      product_value <= 2'd3;
    end else begin
      if (setup_done) begin
        product_pending <= 1'b1;
      end else if (product_first) begin
        product_pending <= 1'b0;
      end
      if (product_enable) begin
        if (product_tap == '0) begin
          product_tap <= LAST_TAP;
          product_value <= product_value - 2'd1;
          if (product_value == 2'd0) begin
            product_busy <= 1'b0;
          end
        end else begin
          product_tap <= product_tap - TAP_BITS'(1);
          product_busy <= 1'b1;
        end
      end
    end
  end

  ice_clock_gate u_jump_gate (
    .clk         (clk),
    .enable      (jump_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_jump)
  );

  // generator stage: beat counter and DPDCH word fetch
  assign advance = ~full;
  assign generator_first = generator_valid & (beat == 10'd0);
  assign generator_last = generator_valid & (beat == 10'(SHORT_BEATS - 1) + 10'(long_pass));
  assign start = next_ready & advance & (~generator_valid | generator_last) & ~product_pending
               & (~product_busy | product_late);
  assign beat_next = beat + 10'd1;
  assign word_mask = (12'd64 << sf) - 12'd1;

  always_comb begin
    case (sf)
      3'd0: last_word = 4'd9;
      3'd1: last_word = 4'd4;
      3'd2: last_word = 4'd2;
      3'd3: last_word = 4'd1;
      default: last_word = 4'd0;
    endcase
    case (sf_next)
      3'd0: last_word_next = 4'd9;
      3'd1: last_word_next = 4'd4;
      3'd2: last_word_next = 4'd2;
      3'd3: last_word_next = 4'd1;
      default: last_word_next = 4'd0;
    endcase
  end

  assign boundary = generator_valid & ~generator_last & ((12'(beat_next) & word_mask) == 12'd0) & (word_index != last_word);

  // The next word is read as soon as the current one is taken, long
  // before its first beat, and nothing else reads the port until then.
  always_comb begin
    stream_read = 1'b0;
    stream_word = 4'd1;
    if (start) begin
      stream_read = (last_word_next != 4'd0);
      stream_word = 4'd1;
    end else if (advance & boundary) begin
      stream_read = (word_index + 4'd1 != last_word);
      stream_word = word_index + 4'd2;
    end
  end

  // gates of flops with a reset stay open during reset, so that the reset also acts
  // at a clock edge where the synchronised reset never fell (a random start state)
  assign state_enable = (advance & (start | generator_valid)) | ~rst_n;
  assign dpdch_enable = advance & (start | boundary);

  ice_clock_gate u_state_gate (
    .clk         (clk),
    .enable      (state_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_state)
  );

  ice_clock_gate u_dpdch_gate (
    .clk         (clk),
    .enable      (dpdch_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_dpdch)
  );

  always_ff @(posedge clk_state or negedge rst_n) begin
    if (!rst_n) begin
      generator_valid <= 1'b0;
      beat <= 10'd0;
      sf <= 3'd0;
      long_pass <= 1'b0;
      word_index <= 4'd0;
    end else if (start) begin
      generator_valid <= 1'b1;
      beat <= 10'd0;
      sf <= sf_next;
      long_pass <= long_next;
      word_index <= 4'd0;
    end else begin
      generator_valid <= ~generator_last;
      beat <= beat_next;
      if (boundary) begin
        word_index <= word_index + 4'd1;
      end
    end
  end

  // stage flags
  assign code_enable = (advance & (generator_valid | code_valid)) | ~rst_n;
  assign chip_enable = (advance & (code_valid | chip_valid)) | ~rst_n;
  assign coeff_enable = setup_done;
  assign sample_enable = (advance & (chip_valid | sample_valid)) | ~rst_n;

  ice_clock_gate u_code_gate (
    .clk         (clk),
    .enable      (code_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_code)
  );

  ice_clock_gate u_chip_gate (
    .clk         (clk),
    .enable      (chip_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_chip)
  );

  ice_clock_gate u_coeff_gate (
    .clk         (clk),
    .enable      (coeff_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_coeff)
  );

  ice_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (product_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_product)
  );

  ice_clock_gate u_sample_gate (
    .clk         (clk),
    .enable      (sample_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_sample)
  );

  always_ff @(posedge clk_code or negedge rst_n) begin
    if (!rst_n) begin
      code_valid <= 1'b0;
      code_first <= 1'b0;
      code_last <= 1'b0;
      code_zero <= 1'b0;
    end else begin
      code_valid <= generator_valid;
      code_first <= generator_first;
      code_last <= generator_last;
      code_zero <= (beat >= CHIP_BEATS);
    end
  end

  always_ff @(posedge clk_chip or negedge rst_n) begin
    if (!rst_n) begin
      chip_valid <= 1'b0;
      chip_first <= 1'b0;
      chip_last <= 1'b0;
    end else begin
      chip_valid <= code_valid;
      chip_first <= code_valid & code_first;
      chip_last <= code_valid & code_last;
    end
  end

  // The pair count and the size of the last entry are taken with the
  // first beat, because the header registers belong to this pass only
  // until the next take.
  always_ff @(posedge clk_sample or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
      sample_last <= 1'b0;
      single_last <= 1'b0;
      pair <= 15'd0;
    end else begin
      sample_valid <= chip_valid;
      sample_last <= chip_valid & chip_last;
      if (chip_valid & chip_first) begin
        single_last <= hdr_words[0];
        pair <= hdr_first_pair;
      end else begin
        pair <= pair + 15'd2;
      end
    end
  end

  ice_code_gen u_code_gen (
    .clk_jump    (clk_jump),
    .clk_state   (clk_state),
    .clk_dpdch   (clk_dpdch),
    .clk_code    (clk_code),
    .jump_load   (capture_fresh & (capture_tag == TAG_CODE)),
    .code_number (capture[23:0]),
    .start       (start),
    .slot        (slot_next),
    .dpcch_next  (dpcch_next),
    .dpdch_next  (capture),
    .sf_code     (sf),
    .beat        (beat),
    .scramble_i  (scramble_i),
    .scramble_q  (scramble_q),
    .dpdch_sign  (dpdch_sign),
    .dpcch_sign  (dpcch_sign)
  );

  ice_chip_mapper u_chip_mapper (
    .clk_chip    (clk_chip),
    .scramble_i  (scramble_i),
    .scramble_q  (scramble_q),
    .dpdch_sign  (dpdch_sign),
    .dpcch_sign  (dpcch_sign),
    .zero        (code_zero),
    .chip_active (chip_active),
    .chip_select (chip_select),
    .chip_negate (chip_negate)
  );

  ice_pulse_shaper u_pulse_shaper (
    .clk_coeff     (clk_coeff),
    .clk_product   (clk_product),
    .clk_chip      (clk_chip),
    .clk_sample    (clk_sample),
    .cfg_coeff     (cfg_coeff),
    .cfg_gain      (cfg_gain),
    .weights       (weights_next),
    .product_first (product_first),
    .product_tap   (product_tap),
    .product_value (product_value),
    .chip_start    (code_valid & code_first),
    .chip_active   (chip_active),
    .chip_select   (chip_select),
    .chip_negate   (chip_negate),
    .sample_start  (chip_valid & chip_first),
    .offset_next   (offset_next),
    .word_low      (word_low),
    .word_high     (word_high)
  );

  assign push = sample_valid & advance;

  ice_regen_fifo u_fifo (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .push            (push),
    .push_first_pair (pair),
    .push_y0         (word_low),
    .push_y1         (word_high),
    .push_count      ((sample_last & single_last) ? 2'd1 : 2'd2),
    .push_last       (sample_last),
    .fifo_pop        (fifo_pop),
    .fifo_valid      (fifo_valid),
    .fifo_first_pair (fifo_first_pair),
    .fifo_y0         (fifo_y0),
    .fifo_y1         (fifo_y1),
    .fifo_count      (fifo_count),
    .fifo_last       (fifo_last),
    .full            (full)
  );

  // reads of a set-up and of a running pass never meet, no first beat and
  // no product step still needs the set-up registers when the next pass is
  // taken, and no beat in the chip stage reads a product being written
  // except the last beat of a pass as it leaves
  assert property (@(posedge clk) disable iff (!rst_n) !(stream_read === 1'b1 && (setup_busy === 1'b1 || pass_take === 1'b1)));
  assert property (@(posedge clk) disable iff (!rst_n) !(pass_take === 1'b1 && (code_first === 1'b1 || chip_first === 1'b1
                                                         || product_pending === 1'b1 || product_busy === 1'b1)));
  assert property (@(posedge clk) disable iff (!rst_n) !(product_enable === 1'b1 && chip_valid === 1'b1
                                    && (product_busy === 1'b1 || advance === 1'b0 || chip_last === 1'b0)));

endmodule

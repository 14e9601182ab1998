package ice_pkg;

  // pulse shaper span
  localparam int PULSE_TAPS = 4;
  localparam int PULSE_HALF = PULSE_TAPS / 2;

  // time base and residual
  localparam int SLOT_CHIPS = 2560;
  localparam int FRAME_CHIPS = 38400;
  localparam int RESIDUAL_WORDS = 8192;
  localparam int OVERWRITE_MARGIN = 64;

  // samples from the slot start to the last covered sample, less the first finger delay
  localparam int PASS_TAIL = 2 * (SLOT_CHIPS - 1 + PULSE_TAPS - 1 - PULSE_HALF) + 1;

  // job table and status queue
  localparam int JOB_ENTRIES = 32;
  localparam int JOB_ENTRY_BITS = 5;
  localparam int STATUS_DEPTH = 8;

  // job port messages
  localparam logic [3:0] MESSAGE_JOB = 4'd1;
  localparam logic [3:0] MESSAGE_USER = 4'd2;
  localparam int JOB_WORDS = 9;

  // status results
  localparam logic [3:0] RESULT_DONE = 4'd8;
  localparam logic [3:0] RESULT_REJECTED = 4'd9;

  // decision memory words of one job entry
  localparam int DECISION_WORDS = 16;
  localparam logic [3:0] WORD_DPCCH = 4'd10;
  localparam logic [3:0] WORD_CODE = 4'd11;
  localparam logic [3:0] WORD_SLOT_START = 4'd12;
  localparam logic [3:0] WORD_WEIGHTS_0 = 4'd13;
  localparam logic [3:0] WORD_WEIGHTS_1 = 4'd14;
  localparam logic [3:0] WORD_DELAYS = 4'd15;

  // configuration ring
  localparam int RING_BITS = 16 * PULSE_TAPS + 3;
  localparam int RING_GAIN = 16 * PULSE_TAPS;
  localparam int RING_ENABLE = 16 * PULSE_TAPS + 2;

  // raised cosine, roll-off 0.22, scaled by 127, at a whole number of half-chips
  function automatic logic [7:0] pulse_default(input int offset);
    case (offset)
      0: return 8'd127;
      1, -1: return 8'd80;
      3, -3: return 8'hE8;
      5, -5: return 8'd12;
      default: return 8'd0;
    endcase
  endfunction

  function automatic logic [RING_BITS-1:0] ring_default();
    logic [RING_BITS-1:0] value;
    value = '0;
    for (int phase = 0; phase < 2; phase++) begin
      for (int tap = 0; tap < PULSE_TAPS; tap++) begin
        value[8 * (PULSE_TAPS * phase + tap) +: 8] = pulse_default(2 * tap + phase - 2 * PULSE_HALF);
      end
    end
    value[RING_GAIN +: 2] = 2'd1;
    value[RING_ENABLE] = 1'b1;
    return value;
  endfunction

  localparam logic [RING_BITS-1:0] RING_DEFAULT = ring_default();

endpackage

module ice_job_intake
  import ice_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  // job port
  input  logic                      job_valid,
  input  logic [63:0]               job_data,
  output logic                      job_ready,

  // time base
  input  logic                      marker,
  input  logic [15:0]               frame_start,

  // job table
  input  logic                      free_valid,
  input  logic                      free_pair,
  input  logic [JOB_ENTRY_BITS-1:0] free_entry,
  output logic                      job_add_valid,
  output logic [JOB_ENTRY_BITS-1:0] job_add_entry,
  output logic [15:0]               job_add_deadline,
  output logic [15:0]               job_add_window_start,
  output logic [15:0]               job_add_window_end,
  output logic [7:0]                job_add_user,
  output logic [3:0]                job_add_slot,
  output logic [1:0]                job_add_fingers,

  // decision memory, write port
  output logic                      decision_write_enable,
  output logic [8:0]                decision_write_address,
  output logic [31:0]               decision_write_data,

  // user table
  output logic                      user_read_enable,
  output logic                      user_write_enable,
  output logic [7:0]                user_address,
  output logic [63:0]               user_write_data,
  input  logic [63:0]               user_read_data,

  // status of rejected messages
  output logic                      status_valid,
  output logic [15:0]               status_word,
  input  logic                      status_ready,

  output logic                      table_ready
);

  localparam int USER_VALID_BIT = 40;

  // message position and port flags
  logic        accept;
  logic        header;
  logic [3:0]  message_type;
  logic [3:0]  word_index;
  logic        aligned_seen;
  logic        swept;
  logic [7:0]  sweep_row;
  logic        ready_next;

  // job header and user row
  logic [JOB_ENTRY_BITS-1:0] entry;
  logic [7:0]  user;
  logic [3:0]  slot;
  logic [15:0] deadline;
  logic [1:0]  fingers;
  logic [2:0]  spreading;
  logic [15:0] frame;
  logic [31:0] delays;
  logic [1:0]  row_pending;
  logic        user_valid;
  logic [23:0] code_number;
  logic [15:0] slot_timing;

  // slot position and window
  logic [16:0] slot_sum;
  logic [15:0] deadline_offset;
  logic [15:0] slot_position;
  logic [15:0] deadline_position;
  logic signed [16:0] position_difference;
  logic [15:0] slot_lead;
  logic [15:0] slot_start;
  logic [7:0]  delay_used [4];
  logic [7:0]  delay_low_pair [2];
  logic [7:0]  delay_high_pair [2];
  logic [7:0]  delay_min;
  logic [7:0]  delay_max;
  logic [16:0] first_sample;
  logic [16:0] last_sample;

  // decision memory writes
  logic        upper_pending;
  logic [31:0] upper_data;
  logic [3:0]  upper_word;
  logic [1:0]  tail_pending;
  logic [2:0]  pair_index;

  // rejected message status, two words deep
  logic        reject;
  logic [15:0] reject_word;
  logic [1:0]  status_count;
  logic [1:0]  status_count_next;
  logic [15:0] status_second;
  logic        status_pop;

  assign accept = job_valid && job_ready;
  assign header = word_index == 4'd0;
  assign message_type = job_data[63:60];

  // message sequencing
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_index <= 4'd0;
    end else if (accept) begin
      if (header) begin
        word_index <= message_type == MESSAGE_JOB ? 4'd1 : 4'd0;
      end else if (word_index == 4'(JOB_WORDS - 1)) begin
        word_index <= 4'd0;
      end else begin
        word_index <= word_index + 4'd1;
      end
    end
  end

  // user table invalidation after reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_row <= 8'd0;
      swept <= 1'b0;
    end else if (!swept) begin
      sweep_row <= sweep_row + 8'd1;
      swept <= sweep_row == 8'd255;
    end
  end

  // the marker is taken from the port so that ready can rise in the cycle after it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      aligned_seen <= 1'b0;
    end else if (marker) begin
      aligned_seen <= 1'b1;
    end
  end

  assign table_ready = swept;

  // ready: low in the cycle after words 2 to 8, while no entry is free and while two
  // rejected messages wait for the status queue; the sixteen memory words of a job need
  // sixteen cycles of the write port, so word 2 takes a second cycle as well
  assign status_pop = status_valid && status_ready;
  assign status_count_next = status_count + 2'(reject) - 2'(status_pop);

  always_comb begin
    ready_next = swept && (aligned_seen || marker);
    if (accept && !header && word_index >= 4'd2) begin
      ready_next = 1'b0;
    end
    if (job_add_valid ? !free_pair : !free_valid) begin
      ready_next = 1'b0;
    end
    if (status_count_next == 2'd2) begin
      ready_next = 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      job_ready <= 1'b0;
    end else begin
      job_ready <= ready_next;
    end
  end

  // user table port: sweep, setup writes and job reads
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      user_read_enable <= 1'b0;
      user_write_enable <= 1'b0;
      user_address <= 8'd0;
      user_write_data <= 64'd0;
    end else begin
      user_read_enable <= accept && header && message_type == MESSAGE_JOB;
      user_write_enable <= !swept || (accept && header && message_type == MESSAGE_USER);
      if (!swept) begin
        user_address <= sweep_row;
        user_write_data <= 64'd0;
      end else if (accept && header) begin
        user_address <= job_data[59:52];
        user_write_data <= {23'd0, 1'b1, job_data[51:28], job_data[27:12]};
      end
    end
  end

  // job header
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry <= '0;
      user <= 8'd0;
      slot <= 4'd0;
      deadline <= 16'd0;
      fingers <= 2'd0;
      spreading <= 3'd0;
      frame <= 16'd0;
    end else if (accept && header && message_type == MESSAGE_JOB) begin
      entry <= free_entry;
      user <= job_data[59:52];
      slot <= job_data[51:48];
      deadline <= job_data[47:32];
      fingers <= job_data[31:30];
      spreading <= job_data[29:27];
      frame <= frame_start;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delays <= 32'd0;
    end else if (accept && word_index == 4'd1) begin
      delays <= job_data[31:0];
    end
  end

  // user row, two cycles after the read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_pending <= 2'd0;
      user_valid <= 1'b0;
      code_number <= 24'd0;
      slot_timing <= 16'd0;
    end else begin
      row_pending <= {row_pending[0], user_read_enable};
      if (row_pending[1]) begin
        user_valid <= user_read_data[USER_VALID_BIT];
        code_number <= user_read_data[39:16];
        slot_timing <= user_read_data[15:0];
      end
    end
  end

  // slot start S, one step a cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_sum <= 17'd0;
      deadline_offset <= 16'd0;
      slot_position <= 16'd0;
      deadline_position <= 16'd0;
      position_difference <= 17'd0;
      slot_lead <= 16'd0;
      slot_start <= 16'd0;
    end else begin
      slot_sum <= 17'(slot_timing) + 17'(slot) * 17'(SLOT_CHIPS);

      deadline_offset <= deadline - frame;

      if (slot_sum >= 17'(2 * FRAME_CHIPS)) begin
        slot_position <= 16'(slot_sum - 17'(2 * FRAME_CHIPS));
      end else if (slot_sum >= 17'(FRAME_CHIPS)) begin
        slot_position <= 16'(slot_sum - 17'(FRAME_CHIPS));
      end else begin
        slot_position <= 16'(slot_sum);
      end

      if (deadline_offset >= 16'(FRAME_CHIPS)) begin
        deadline_position <= deadline_offset - 16'(FRAME_CHIPS);
      end else begin
        deadline_position <= deadline_offset;
      end

      position_difference <= 17'(deadline_position) - 17'(slot_position);

      // lead of the deadline over the slot start, 2560 up to 2560 + 38399
      if (position_difference >= 17'sd2560) begin
        slot_lead <= 16'(position_difference);
      end else if (position_difference >= -17'sd35840) begin
        slot_lead <= 16'(position_difference) + 16'(FRAME_CHIPS);
      end else begin
        slot_lead <= 16'(position_difference) + 16'(2 * FRAME_CHIPS);
      end

      slot_start <= deadline - slot_lead;
    end
  end

  // least and greatest finger delay
  always_comb begin
    for (int f = 0; f < 4; f++) begin
      delay_used[f] = 2'(f) <= fingers ? delays[8*f +: 8] : delays[7:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 2; k++) begin
        delay_low_pair[k] <= 8'd0;
        delay_high_pair[k] <= 8'd0;
      end
      delay_min <= 8'd0;
      delay_max <= 8'd0;
    end else begin
      for (int k = 0; k < 2; k++) begin
        delay_low_pair[k] <= delay_used[2*k] < delay_used[2*k+1] ? delay_used[2*k] : delay_used[2*k+1];
        delay_high_pair[k] <= delay_used[2*k] > delay_used[2*k+1] ? delay_used[2*k] : delay_used[2*k+1];
      end
      delay_min <= delay_low_pair[0] < delay_low_pair[1] ? delay_low_pair[0] : delay_low_pair[1];
      delay_max <= delay_high_pair[0] > delay_high_pair[1] ? delay_high_pair[0] : delay_high_pair[1];
    end
  end

  // job window in samples
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_sample <= 17'd0;
      last_sample <= 17'd0;
    end else begin
      first_sample <= {slot_start, 1'b0} + 17'(delay_min) - 17'(2 * PULSE_HALF);
      last_sample <= {slot_start, 1'b0} + 17'(delay_max) + 17'(PASS_TAIL);
    end
  end

  assign pair_index = 3'(word_index - 4'd3);

  // decision memory writes: low half at once, high half in the following cycle, and the
  // code and slot start words after the last message word
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decision_write_enable <= 1'b0;
      decision_write_address <= 9'd0;
      decision_write_data <= 32'd0;
      upper_pending <= 1'b0;
      upper_data <= 32'd0;
      upper_word <= 4'd0;
      tail_pending <= 2'd0;
    end else begin
      decision_write_enable <= 1'b0;
      upper_pending <= 1'b0;
      if (tail_pending != 2'd0) begin
        tail_pending <= tail_pending - 2'd1;
      end
      if (accept && !header) begin
        decision_write_enable <= 1'b1;
        decision_write_data <= job_data[31:0];
        upper_data <= job_data[63:32];
        case (word_index)
          4'd1: begin
            decision_write_address <= {entry, WORD_DELAYS};
          end
          4'd2: begin
            decision_write_address <= {entry, WORD_WEIGHTS_0};
            upper_pending <= 1'b1;
            upper_word <= WORD_WEIGHTS_1;
          end
          4'd8: begin
            decision_write_address <= {entry, WORD_DPCCH};
            decision_write_data <= {22'd0, job_data[9:0]};
            tail_pending <= 2'd2;
          end
          default: begin
            decision_write_address <= {entry, pair_index, 1'b0};
            upper_pending <= 1'b1;
            upper_word <= {pair_index, 1'b1};
          end
        endcase
      end else if (upper_pending) begin
        decision_write_enable <= 1'b1;
        decision_write_address <= {entry, upper_word};
        decision_write_data <= upper_data;
      end else if (tail_pending == 2'd2) begin
        decision_write_enable <= 1'b1;
        decision_write_address <= {entry, WORD_CODE};
        decision_write_data <= {1'b0, spreading, slot, code_number};
      end else if (tail_pending == 2'd1) begin
        decision_write_enable <= 1'b1;
        decision_write_address <= {entry, WORD_SLOT_START};
        decision_write_data <= {16'd0, slot_start};
      end
    end
  end

  // job table entry, in the cycle after the last word
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      job_add_valid <= 1'b0;
      job_add_entry <= '0;
      job_add_deadline <= 16'd0;
      job_add_window_start <= 16'd0;
      job_add_window_end <= 16'd0;
      job_add_user <= 8'd0;
      job_add_slot <= 4'd0;
      job_add_fingers <= 2'd0;
    end else begin
      job_add_valid <= accept && word_index == 4'(JOB_WORDS - 1) && user_valid && spreading < 3'd6;
      if (accept && word_index == 4'(JOB_WORDS - 1)) begin
        job_add_entry <= entry;
        job_add_deadline <= deadline;
        job_add_window_start <= {first_sample[16:2], 1'b0};
        job_add_window_end <= {last_sample[16:2], 1'b1};
        job_add_user <= user;
        job_add_slot <= slot;
        job_add_fingers <= fingers;
      end
    end
  end

  // rejected messages
  always_comb begin
    reject = 1'b0;
    reject_word = {RESULT_REJECTED, user, slot};
    if (accept && header && message_type != MESSAGE_JOB && message_type != MESSAGE_USER) begin
      reject = 1'b1;
      reject_word = {RESULT_REJECTED, job_data[59:52], job_data[51:48]};
    end else if (accept && word_index == 4'(JOB_WORDS - 1) && !(user_valid && spreading < 3'd6)) begin
      reject = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_count <= 2'd0;
      status_valid <= 1'b0;
      status_word <= 16'd0;
      status_second <= 16'd0;
    end else begin
      status_count <= status_count_next;
      status_valid <= status_count_next != 2'd0;
      if (status_pop) begin
        status_word <= status_count == 2'd2 ? status_second : reject_word;
      end else if (status_count == 2'd0) begin
        status_word <= reject_word;
      end
      if (reject && status_count == 2'(status_pop) + 2'd1) begin
        status_second <= reject_word;
      end
    end
  end

endmodule

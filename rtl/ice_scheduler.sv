module ice_scheduler
  import ice_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      test_enable,

  // new jobs
  input  logic                      job_add_valid,
  input  logic [JOB_ENTRY_BITS-1:0] job_add_entry,
  input  logic [15:0]               job_add_deadline,
  input  logic [15:0]               job_add_window_start,
  input  logic [15:0]               job_add_window_end,
  input  logic [7:0]                job_add_user,
  input  logic [3:0]                job_add_slot,
  input  logic [1:0]                job_add_fingers,
  output logic                      free_valid,
  output logic                      free_pair,
  output logic [JOB_ENTRY_BITS-1:0] free_entry,

  // time base and configuration
  input  logic [15:0]               chip_count,
  input  logic                      filled,
  input  logic                      cfg_enable,

  // passes
  output logic                      pass_valid,
  output logic [JOB_ENTRY_BITS-1:0] pass_entry,
  output logic [1:0]                pass_finger,
  output logic                      pass_antenna,
  input  logic                      pass_take,
  input  logic                      pass_done,
  input  logic [JOB_ENTRY_BITS-1:0] pass_done_entry,

  // status of finished and expired jobs
  output logic                      status_valid,
  output logic [15:0]               status_word,
  input  logic                      status_ready
);

  localparam int ENTRIES = JOB_ENTRIES;
  localparam logic [15:0] CLEAR_LEAD = 16'(RESIDUAL_WORDS - OVERWRITE_MARGIN);
  localparam logic [15:0] SPAN_BASE = 16'(SLOT_CHIPS);

  // table: fields written once per job, through a clock gate per entry
  typedef struct packed {
    logic [15:0] deadline;
    logic [15:0] window_start;
    logic [7:0]  window_span;
    logic [7:0]  user;
    logic [3:0]  slot;
    logic [1:0]  fingers;
  } fields_t;

  fields_t     add_fields;
  fields_t     entry_fields [ENTRIES];
  fields_t     read_fields;

  // table: state of each entry
  logic [ENTRIES-1:0] busy;
  logic [ENTRIES-1:0] busy_next;
  logic [3:0]  started [ENTRIES];
  logic [1:0]  inflight [ENTRIES];

  // sweep over the table
  logic [JOB_ENTRY_BITS-1:0] sweep_index;
  logic [15:0] sweep_time;

  logic                      read_valid;
  logic [JOB_ENTRY_BITS-1:0] read_entry;
  logic                      read_busy;
  logic [15:0]               read_deadline;
  logic [15:0]               read_window_start;
  logic [7:0]                read_window_span;
  logic [15:0]               read_window_end;
  logic [7:0]                read_user;
  logic [3:0]                read_slot;
  logic [3:0]                read_total;

  logic [15:0] lead_difference;
  logic [15:0] written_difference;
  logic [15:0] clear_difference;

  logic                      judge_valid;
  logic [JOB_ENTRY_BITS-1:0] judge_entry;
  logic                      judge_busy;
  logic                      judge_eligible;
  logic                      judge_expired;
  logic [14:0]               judge_lead;
  logic [15:0]               judge_deadline;
  logic [15:0]               judge_window_start;
  logic [15:0]               judge_window_end;
  logic [7:0]                judge_user;
  logic [3:0]                judge_slot;
  logic [3:0]                judge_total;

  // decision on the judged entry
  logic        judge_live;
  logic        judge_taken;
  logic [3:0]  judge_started;
  logic        judge_idle;
  logic        candidate;
  logic        better;
  logic        finish;

  // best eligible job of the running sweep
  logic                      best_valid;
  logic [JOB_ENTRY_BITS-1:0] best_entry;
  logic [14:0]               best_lead;
  logic [15:0]               best_deadline;
  logic [15:0]               best_window_start;
  logic [15:0]               best_window_end;
  logic [2:0]                best_started;
  logic [3:0]                best_total;
  logic                      best_taken;
  logic                      spoiled;
  logic                      sweep_end;

  // offered pass, checked again in every cycle against the time base
  logic                      offer_valid;
  logic [JOB_ENTRY_BITS-1:0] offer_entry;
  logic [15:0]               offer_deadline;
  logic [15:0]               offer_window_start;
  logic [15:0]               offer_window_end;
  logic [2:0]                offer_started;
  logic [15:0]               offer_lead;
  logic [15:0]               offer_written;
  logic [15:0]               offer_clear;
  logic                      offer_eligible;
  logic                      take;

  // status word of a finished or expired job
  logic                      report_valid;
  logic [JOB_ENTRY_BITS-1:0] report_entry;
  logic                      report_accept;

  function automatic logic positive(input logic [15:0] difference);
    return difference != 16'd0 && !difference[15];
  endfunction

  assign take = pass_take && pass_valid;
  assign report_accept = report_valid && status_ready;

  // the window spans 2563 to 2693 words, and 2560 is a multiple of 256
  assign add_fields.deadline = job_add_deadline;
  assign add_fields.window_start = job_add_window_start;
  assign add_fields.window_span = job_add_window_end[7:0] - job_add_window_start[7:0];
  assign add_fields.user = job_add_user;
  assign add_fields.slot = job_add_slot;
  assign add_fields.fingers = job_add_fingers;

  // static fields
  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic    entry_clock;
    fields_t fields;

    ice_clock_gate u_gate (
      .clk(clk),
      .enable(job_add_valid && job_add_entry == JOB_ENTRY_BITS'(e)),
      .test_enable(test_enable),
      .gated_clk(entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      fields <= add_fields;
    end

    assign entry_fields[e] = fields;
  end

  // entry state: allocation, passes started and passes in flight
  always_comb begin
    busy_next = busy;
    if (job_add_valid) begin
      busy_next[job_add_entry] = 1'b1;
    end
    if (report_accept) begin
      busy_next[report_entry] = 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= '0;
      for (int e = 0; e < ENTRIES; e++) begin
        started[e] <= 4'd0;
        inflight[e] <= 2'd0;
      end
    end else begin
      busy <= busy_next;
      for (int e = 0; e < ENTRIES; e++) begin
        if (job_add_valid && job_add_entry == JOB_ENTRY_BITS'(e)) begin
          started[e] <= 4'd0;
          inflight[e] <= 2'd0;
        end else begin
          if (take && pass_entry == JOB_ENTRY_BITS'(e)) begin
            started[e] <= started[e] + 4'd1;
          end
          case ({take && pass_entry == JOB_ENTRY_BITS'(e), pass_done && pass_done_entry == JOB_ENTRY_BITS'(e)})
            2'b10: inflight[e] <= inflight[e] + 2'd1;
            2'b01: inflight[e] <= inflight[e] - 2'd1;
            default: inflight[e] <= inflight[e];
          endcase
        end
      end
    end
  end

  // lowest free entry, and whether a second one is free
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free_valid <= 1'b0;
      free_pair <= 1'b0;
      free_entry <= '0;
    end else begin
      free_valid <= busy_next != '1;
      free_pair <= ((~busy_next) & ((~busy_next) - ENTRIES'(1))) != '0;
      free_entry <= '0;
      for (int e = ENTRIES - 1; e >= 0; e--) begin
        if (!busy_next[e]) begin
          free_entry <= JOB_ENTRY_BITS'(e);
        end
      end
    end
  end

  // sweep, first stage: read one entry
  assign read_fields = entry_fields[sweep_index];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_index <= '0;
      sweep_time <= 16'd0;
      read_valid <= 1'b0;
      read_entry <= '0;
      read_busy <= 1'b0;
      read_deadline <= 16'd0;
      read_window_start <= 16'd0;
      read_window_span <= 8'd0;
      read_user <= 8'd0;
      read_slot <= 4'd0;
      read_total <= 4'd0;
    end else begin
      sweep_index <= sweep_index + 1'b1;
      if (sweep_index == '0) begin
        sweep_time <= chip_count;
      end
      read_valid <= 1'b1;
      read_entry <= sweep_index;
      read_busy <= busy[sweep_index];
      read_deadline <= read_fields.deadline;
      read_window_start <= read_fields.window_start;
      read_window_span <= read_fields.window_span;
      read_user <= read_fields.user;
      read_slot <= read_fields.slot;
      read_total <= {3'(read_fields.fingers) + 3'd1, 1'b0};
    end
  end

  // sweep, second stage: windows and deadline against the time at the start of the sweep
  assign read_window_end = read_window_start + SPAN_BASE + 16'(read_window_span);
  assign lead_difference = read_deadline - sweep_time;
  assign written_difference = sweep_time - read_window_end;
  assign clear_difference = read_window_start + CLEAR_LEAD - sweep_time;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      judge_valid <= 1'b0;
      judge_entry <= '0;
      judge_busy <= 1'b0;
      judge_eligible <= 1'b0;
      judge_expired <= 1'b0;
      judge_lead <= 15'd0;
      judge_deadline <= 16'd0;
      judge_window_start <= 16'd0;
      judge_window_end <= 16'd0;
      judge_user <= 8'd0;
      judge_slot <= 4'd0;
      judge_total <= 4'd0;
    end else begin
      judge_valid <= read_valid;
      judge_entry <= read_entry;
      judge_busy <= read_busy;
      judge_eligible <= positive(lead_difference) && positive(written_difference) && positive(clear_difference)
                        && (filled || read_window_start <= sweep_time);
      judge_expired <= !positive(lead_difference) || !positive(clear_difference);
      judge_lead <= lead_difference[14:0];
      judge_deadline <= read_deadline;
      judge_window_start <= read_window_start;
      judge_window_end <= read_window_end;
      judge_user <= read_user;
      judge_slot <= read_slot;
      judge_total <= read_total;
    end
  end

  // sweep, third stage: live state of the entry, best candidate and finished jobs; an
  // entry that was free when it was read waits for the next sweep
  assign judge_live = judge_valid && judge_busy && busy[judge_entry];
  assign judge_taken = take && pass_entry == judge_entry;
  assign judge_started = started[judge_entry] + 4'(judge_taken);
  assign judge_idle = inflight[judge_entry] == 2'd0;
  assign candidate = judge_live && judge_eligible && judge_started < judge_total;
  assign better = candidate && (!best_valid || judge_lead < best_lead);
  assign finish = judge_live && judge_idle && !judge_taken && (judge_started == judge_total || judge_expired)
                  && !(report_valid && report_entry == judge_entry);
  assign best_taken = take && best_valid && pass_entry == best_entry;
  assign sweep_end = judge_valid && judge_entry == JOB_ENTRY_BITS'(ENTRIES - 1);

  // a sweep whose best job runs its last pass meanwhile has passed over the others, so
  // its result is dropped and the next sweep decides
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      best_valid <= 1'b0;
      best_entry <= '0;
      best_lead <= 15'd0;
      best_deadline <= 16'd0;
      best_window_start <= 16'd0;
      best_window_end <= 16'd0;
      best_started <= 3'd0;
      best_total <= 4'd0;
      spoiled <= 1'b0;
    end else if (sweep_end) begin
      best_valid <= 1'b0;
      spoiled <= 1'b0;
    end else if (better) begin
      best_valid <= 1'b1;
      best_entry <= judge_entry;
      best_lead <= judge_lead;
      best_deadline <= judge_deadline;
      best_window_start <= judge_window_start;
      best_window_end <= judge_window_end;
      best_started <= judge_started[2:0];
      best_total <= judge_total;
    end else if (best_taken) begin
      best_started <= best_started + 3'd1;
      if (4'(best_started) + 4'd1 == best_total) begin
        best_valid <= 1'b0;
        spoiled <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      offer_valid <= 1'b0;
      offer_entry <= '0;
      offer_deadline <= 16'd0;
      offer_window_start <= 16'd0;
      offer_window_end <= 16'd0;
      offer_started <= 3'd0;
    end else if (sweep_end) begin
      if (better) begin
        offer_valid <= !spoiled;
        offer_entry <= judge_entry;
        offer_deadline <= judge_deadline;
        offer_window_start <= judge_window_start;
        offer_window_end <= judge_window_end;
        offer_started <= judge_started[2:0];
      end else begin
        offer_valid <= best_valid && !spoiled && !(best_taken && 4'(best_started) + 4'd1 == best_total);
        offer_entry <= best_entry;
        offer_deadline <= best_deadline;
        offer_window_start <= best_window_start;
        offer_window_end <= best_window_end;
        offer_started <= best_taken ? best_started + 3'd1 : best_started;
      end
    end else if (take && pass_entry == offer_entry) begin
      offer_valid <= 1'b0;
    end
  end

  // offered pass against the current time base
  assign offer_lead = offer_deadline - chip_count;
  assign offer_written = chip_count - offer_window_end;
  assign offer_clear = offer_window_start + CLEAR_LEAD - chip_count;
  // the first-frame rule holds from the sweep on, because the time base only grows until filled
  assign offer_eligible = offer_valid && cfg_enable && positive(offer_lead) && positive(offer_written)
                          && positive(offer_clear);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_valid <= 1'b0;
      pass_entry <= '0;
      pass_finger <= 2'd0;
      pass_antenna <= 1'b0;
    end else begin
      pass_valid <= offer_eligible && !(take && pass_entry == offer_entry);
      pass_entry <= offer_entry;
      pass_finger <= offer_started[2:1];
      pass_antenna <= offer_started[0];
    end
  end

  // status words
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      report_valid <= 1'b0;
      report_entry <= '0;
      status_word <= 16'd0;
    end else if (report_accept) begin
      report_valid <= 1'b0;
    end else if (!report_valid && finish) begin
      report_valid <= 1'b1;
      report_entry <= judge_entry;
      status_word <= {judge_started == judge_total ? RESULT_DONE : judge_started, judge_user, judge_slot};
    end
  end

  assign status_valid = report_valid;

endmodule

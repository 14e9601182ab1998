module ice_top
  import ice_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        job_valid,
  input  logic [63:0] job_data,
  output logic        job_ready,

  output logic        stat_valid,
  output logic [15:0] stat_data,
  input  logic        stat_ready,

  input  logic        ant_valid,
  input  logic        ant_frame,
  input  logic [63:0] ant_data,

  input  logic        fb_req,
  input  logic [12:0] fb_addr,
  output logic        fb_ready,
  output logic [63:0] fb_rdata,
  output logic        fb_rvalid,

  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_si,
  input  logic        ring_shift,
  input  logic        ring_update,
  output logic        ring_so,

  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [16:0] scan_in,
  output logic [16:0] scan_out
);

  // resets
  logic rst_n_sync;
  logic ring_rst_n_sync;

  // time base and front-end writes
  logic        aligned;
  logic [15:0] chip_count;
  logic [15:0] frame_start;
  logic        filled;
  logic        front_valid;
  logic [12:0] front_count;
  logic [63:0] front_data;

  // job intake
  logic        table_ready;
  logic        free_valid;
  logic        free_pair;
  logic [4:0]  free_entry;
  logic        job_add_valid;
  logic [4:0]  job_add_entry;
  logic [15:0] job_add_deadline;
  logic [15:0] job_add_window_start;
  logic [15:0] job_add_window_end;
  logic [7:0]  job_add_user;
  logic [3:0]  job_add_slot;
  logic [1:0]  job_add_fingers;
  logic        decision_write_enable;
  logic [8:0]  decision_write_address;
  logic [31:0] decision_write_data;
  logic        user_read_enable;
  logic        user_write_enable;
  logic [7:0]  user_address;
  logic [63:0] user_write_data;
  logic [63:0] user_read_data;

  // status producers
  logic        intake_status_valid;
  logic [15:0] intake_status_word;
  logic        intake_status_ready;
  logic        scheduler_status_valid;
  logic [15:0] scheduler_status_word;
  logic        scheduler_status_ready;

  // passes
  logic        pass_valid;
  logic [4:0]  pass_entry;
  logic [1:0]  pass_finger;
  logic        pass_antenna;
  logic        pass_take;
  logic        pass_done;
  logic [4:0]  pass_done_entry;
  logic        decision_read_enable;
  logic [8:0]  decision_read_address;
  logic [31:0] decision_read_data;

  // regenerated words towards the residual
  logic        hdr_valid;
  logic        hdr_antenna;
  logic [14:0] hdr_first_pair;
  logic [10:0] hdr_words;
  logic [4:0]  hdr_entry;
  logic [2:0]  hdr_pass;
  logic        fifo_valid;
  logic        fifo_pop;
  logic [14:0] fifo_first_pair;
  logic [63:0] fifo_y0;
  logic [63:0] fifo_y1;
  logic [1:0]  fifo_count;
  logic        fifo_last;

  // configuration
  logic [RING_BITS-1:0]             update_value;
  logic [1:0][PULSE_TAPS-1:0][7:0]  cfg_coeff;
  logic [1:0]                       cfg_gain;
  logic                             cfg_enable;

  ice_reset_sync u_reset_sync (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(scan_mode),
    .rst_n_sync(rst_n_sync)
  );

  ice_reset_sync u_ring_reset_sync (
    .clk(ring_clk),
    .rst_n(ring_rst_n),
    .test_mode(scan_mode),
    .rst_n_sync(ring_rst_n_sync)
  );

  ice_front_end u_front_end (
    .clk(clk),
    .rst_n(rst_n_sync),
    .ant_valid(ant_valid),
    .ant_frame(ant_frame),
    .ant_data(ant_data),
    .aligned(aligned),
    .chip_count(chip_count),
    .frame_start(frame_start),
    .filled(filled),
    .front_valid(front_valid),
    .front_count(front_count),
    .front_data(front_data)
  );

  ice_job_intake u_job_intake (
    .clk(clk),
    .rst_n(rst_n_sync),
    .job_valid(job_valid),
    .job_data(job_data),
    .job_ready(job_ready),
    .marker(ant_valid && ant_frame),
    .frame_start(frame_start),
    .free_valid(free_valid),
    .free_pair(free_pair),
    .free_entry(free_entry),
    .job_add_valid(job_add_valid),
    .job_add_entry(job_add_entry),
    .job_add_deadline(job_add_deadline),
    .job_add_window_start(job_add_window_start),
    .job_add_window_end(job_add_window_end),
    .job_add_user(job_add_user),
    .job_add_slot(job_add_slot),
    .job_add_fingers(job_add_fingers),
    .decision_write_enable(decision_write_enable),
    .decision_write_address(decision_write_address),
    .decision_write_data(decision_write_data),
    .user_read_enable(user_read_enable),
    .user_write_enable(user_write_enable),
    .user_address(user_address),
    .user_write_data(user_write_data),
    .user_read_data(user_read_data),
    .status_valid(intake_status_valid),
    .status_word(intake_status_word),
    .status_ready(intake_status_ready),
    .table_ready(table_ready)
  );

  ice_sram_user u_sram_user (
    .clk(clk),
    .read_enable(user_read_enable),
    .write_enable(user_write_enable),
    .address(user_address),
    .write_data(user_write_data),
    .read_data(user_read_data)
  );

  ice_sram_decision u_sram_decision (
    .clk(clk),
    .write_enable(decision_write_enable),
    .write_address(decision_write_address),
    .write_data(decision_write_data),
    .read_enable(decision_read_enable),
    .read_address(decision_read_address),
    .read_data(decision_read_data)
  );

  ice_scheduler u_scheduler (
    .clk(clk),
    .rst_n(rst_n_sync),
    .test_enable(scan_en),
    .job_add_valid(job_add_valid),
    .job_add_entry(job_add_entry),
    .job_add_deadline(job_add_deadline),
    .job_add_window_start(job_add_window_start),
    .job_add_window_end(job_add_window_end),
    .job_add_user(job_add_user),
    .job_add_slot(job_add_slot),
    .job_add_fingers(job_add_fingers),
    .free_valid(free_valid),
    .free_pair(free_pair),
    .free_entry(free_entry),
    .chip_count(chip_count),
    .filled(filled),
    .cfg_enable(cfg_enable),
    .pass_valid(pass_valid),
    .pass_entry(pass_entry),
    .pass_finger(pass_finger),
    .pass_antenna(pass_antenna),
    .pass_take(pass_take),
    .pass_done(pass_done),
    .pass_done_entry(pass_done_entry),
    .status_valid(scheduler_status_valid),
    .status_word(scheduler_status_word),
    .status_ready(scheduler_status_ready)
  );

  ice_status_queue u_status_queue (
    .clk(clk),
    .rst_n(rst_n_sync),
    .intake_valid(intake_status_valid),
    .intake_word(intake_status_word),
    .intake_ready(intake_status_ready),
    .scheduler_valid(scheduler_status_valid),
    .scheduler_word(scheduler_status_word),
    .scheduler_ready(scheduler_status_ready),
    .stat_valid(stat_valid),
    .stat_data(stat_data),
    .stat_ready(stat_ready)
  );

  ice_regen u_regen (
    .clk(clk),
    .rst_n(rst_n_sync),
    .scan_en(scan_en),
    .pass_valid(pass_valid),
    .pass_entry(pass_entry),
    .pass_finger(pass_finger),
    .pass_antenna(pass_antenna),
    .pass_take(pass_take),
    .decision_read(decision_read_enable),
    .decision_addr(decision_read_address),
    .decision_data(decision_read_data),
    .cfg_coeff(cfg_coeff),
    .cfg_gain(cfg_gain),
    .hdr_valid(hdr_valid),
    .hdr_antenna(hdr_antenna),
    .hdr_first_pair(hdr_first_pair),
    .hdr_words(hdr_words),
    .hdr_entry(hdr_entry),
    .hdr_pass(hdr_pass),
    .fifo_valid(fifo_valid),
    .fifo_pop(fifo_pop),
    .fifo_first_pair(fifo_first_pair),
    .fifo_y0(fifo_y0),
    .fifo_y1(fifo_y1),
    .fifo_count(fifo_count),
    .fifo_last(fifo_last)
  );

  // finger reads wait for the user table to be invalidated as well as for alignment
  ice_residual u_residual (
    .clk(clk),
    .rst_n(rst_n_sync),
    .test_enable(scan_en),
    .aligned(aligned && table_ready),
    .front_valid(front_valid),
    .front_count(front_count),
    .front_data(front_data),
    .hdr_valid(hdr_valid),
    .hdr_antenna(hdr_antenna),
    .hdr_first_pair(hdr_first_pair),
    .hdr_words(hdr_words),
    .hdr_entry(hdr_entry),
    .fifo_valid(fifo_valid),
    .fifo_pop(fifo_pop),
    .fifo_first_pair(fifo_first_pair),
    .fifo_y0(fifo_y0),
    .fifo_y1(fifo_y1),
    .fifo_count(fifo_count),
    .fifo_last(fifo_last),
    .pass_done(pass_done),
    .pass_done_entry(pass_done_entry),
    .fb_req(fb_req),
    .fb_addr(fb_addr),
    .fb_ready(fb_ready),
    .fb_rdata(fb_rdata),
    .fb_rvalid(fb_rvalid)
  );

  ice_config_ring u_config_ring (
    .ring_clk(ring_clk),
    .rst_n(ring_rst_n_sync),
    .ring_si(ring_si),
    .ring_shift(ring_shift),
    .ring_update(ring_update),
    .ring_so(ring_so),
    .update_value(update_value)
  );

  ice_config_sync u_config_sync (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n_sync),
    .update_value(update_value),
    .clk(clk),
    .rst_n(rst_n_sync),
    .cfg_coeff(cfg_coeff),
    .cfg_gain(cfg_gain),
    .cfg_enable(cfg_enable)
  );

  // scan chains are stitched after placement
  assign scan_out = '0;

endmodule

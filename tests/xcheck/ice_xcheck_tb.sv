module ice_xcheck_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real CLK_PERIOD = 10.016;
  localparam real RING_PERIOD = 40.0;
  localparam int RESET_CYCLES = 4;
  localparam int RING_BITS = 83;
  localparam logic [RING_BITS-1:0] RING_DEFAULT = {1'b1, 2'd1,
    8'd12, 8'hE8, 8'd80, 8'd80, 8'hE8,
    8'd0, 8'd0, 8'd127, 8'd0, 8'd0};

  // antenna spacing in clk cycles: the fastest legal rate while filling, one chip period once a pass may run
  localparam int FILL_SPACING = 8;
  localparam int CHIP_SPACING = 26;

  // job of the burst: user 3, slot 0 placed at chip 16, one finger, two passes
  localparam int USER = 3;
  localparam int SLOT_START = 16;
  localparam int DEADLINE = SLOT_START + 2560 + 1500;
  localparam int DELAY = 3;
  localparam int WINDOW_END = 2579;
  localparam int CYCLE_LIMIT = 60000;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n;
  logic ring_rst_n;
  logic job_valid = 1'b0;
  logic [63:0] job_data = '0;
  logic stat_ready = 1'b0;
  logic ant_valid = 1'b0;
  logic ant_frame = 1'b0;
  logic [63:0] ant_data = '0;
  logic fb_req = 1'b0;
  logic [12:0] fb_addr = '0;
  logic ring_si = 1'b0;
  logic ring_shift = 1'b0;
  logic ring_update = 1'b0;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [16:0] scan_in = '0;
  wire job_ready;
  wire stat_valid;
  wire [15:0] stat_data;
  wire fb_ready;
  wire [63:0] fb_rdata;
  wire fb_rvalid;
  wire ring_so;
  wire [16:0] scan_out;

  ice_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .job_valid(job_valid),
    .job_data(job_data),
    .job_ready(job_ready),
    .stat_valid(stat_valid),
    .stat_data(stat_data),
    .stat_ready(stat_ready),
    .ant_valid(ant_valid),
    .ant_frame(ant_frame),
    .ant_data(ant_data),
    .fb_req(fb_req),
    .fb_addr(fb_addr),
    .fb_ready(fb_ready),
    .fb_rdata(fb_rdata),
    .fb_rvalid(fb_rvalid),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_si(ring_si),
    .ring_shift(ring_shift),
    .ring_update(ring_update),
    .ring_so(ring_so),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // clocks
  always #(CLK_PERIOD / 2) clk = ~clk;
  always #(RING_PERIOD / 2) ring_clk = ~ring_clk;

  int cycle = 0;
  int ring_cycle = 0;
  always @(posedge clk) cycle++;
  always @(posedge ring_clk) ring_cycle++;

  // both resets at their minimum length, released on a falling edge of their own clock
  bit engine_released = 0;
  bit ring_released = 0;
  int release_cycle = -1;
  int ring_release_cycle = -1;

  initial begin
    rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    engine_released = 1;
  end

  initial begin
    ring_rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    ring_released = 1;
  end

  // unknown values at the ports once both resets are released
  bit armed = 0;
  int x_events = 0;
  int x_first[string];
  int x_count[string];
  int fb_rvalid_seen = 0;
  int stat_seen = 0;

  function automatic void unknown(string name, logic [63:0] value, int width, string clock, int at);
    string bits = "";
    for (int i = width - 1; i >= 0; i--) bits = {bits, $sformatf("%b", value[i])};
    x_events++;
    if (!x_first.exists(name)) begin
      x_first[name] = at;
      x_count[name] = 0;
      $error("%s is %0d'b%s at %s cycle %0d (%0d after both resets were released, %0t)",
             name, width, bits, clock, at, clock == "clk" ? cycle - release_cycle : at - ring_release_cycle, $time);
    end
    x_count[name]++;
  endfunction

  always @(negedge clk) begin
    if (engine_released && ring_released && !armed) begin
      armed = 1;
      release_cycle = cycle;
      ring_release_cycle = ring_cycle;
    end
    if (armed) begin
      if ($isunknown(job_ready)) unknown("job_ready", 64'(job_ready), 1, "clk", cycle);
      if ($isunknown(stat_valid)) unknown("stat_valid", 64'(stat_valid), 1, "clk", cycle);
      if ($isunknown(fb_ready)) unknown("fb_ready", 64'(fb_ready), 1, "clk", cycle);
      if ($isunknown(fb_rvalid)) unknown("fb_rvalid", 64'(fb_rvalid), 1, "clk", cycle);
      // scan_out is data of the last flop of its chain and is judged only while shifting,
      // where the scan shift check covers it
      if (stat_valid === 1'b1) begin
        stat_seen++;
        if ($isunknown(stat_data)) unknown("stat_data", 64'(stat_data), 16, "clk", cycle);
      end
      if (fb_rvalid === 1'b1) begin
        fb_rvalid_seen++;
        if ($isunknown(fb_rdata)) unknown("fb_rdata", fb_rdata, 64, "clk", cycle);
      end
    end
  end

  always @(negedge ring_clk) begin
    if (armed) begin
      if ($isunknown(ring_so)) unknown("ring_so", 64'(ring_so), 1, "ring_clk", ring_cycle);
    end
  end

  // antenna words: the first carries the frame marker, so it is written at count 0
  bit feeding = 0;
  int spacing = FILL_SPACING;
  int words = 0;
  int since = 0;

  always @(negedge clk) begin
    ant_valid <= 1'b0;
    ant_frame <= 1'b0;
    since++;
    if (feeding && since >= spacing) begin
      ant_valid <= 1'b1;
      ant_frame <= words == 0;
      ant_data <= {$urandom(), $urandom()};
      words++;
      since = 0;
    end
  end

  // job port: called on a falling edge, returns on the falling edge after the transfer
  task automatic send_word(logic [63:0] data);
    logic ready;
    job_valid <= 1'b1;
    job_data <= data;
    do begin
      ready = job_ready;
      @(negedge clk);
    end while (ready !== 1'b1);
    job_valid <= 1'b0;
  endtask

  task automatic send_job(int slot, int deadline, int delay);
    send_word({4'd1, 8'(USER), 4'(slot), 16'(deadline), 2'd0, 3'd2, 27'd0});
    send_word({32'd0, 24'd0, 8'(delay)});
    send_word({8'd20, -8'sd10, 8'd12, 8'd6, 8'd18, 8'd9, -8'sd14, 8'd4});
    for (int k = 0; k < 5; k++) send_word({$urandom(), $urandom()});
    send_word({54'd0, 10'($urandom())});
  endtask

  // finger reads of written words, held until accepted
  task automatic finger_read(int count);
    logic ready;
    fb_req <= 1'b1;
    fb_addr <= {1'(count), 12'(count >> 1)};
    do begin
      ready = fb_ready;
      @(negedge clk);
    end while (ready !== 1'b1);
    fb_req <= 1'b0;
  endtask

  // configuration ring: the defaults shifted in again and updated
  task automatic ring_reload();
    for (int i = 0; i < RING_BITS; i++) begin
      @(negedge ring_clk);
      ring_shift <= 1'b1;
      ring_si <= RING_DEFAULT[i];
    end
    @(negedge ring_clk);
    ring_shift <= 1'b0;
    @(negedge ring_clk);
    ring_update <= 1'b1;
    @(negedge ring_clk);
    ring_update <= 1'b0;
  endtask

  // status words of the burst
  bit done_seen = 0;
  bit expired_seen = 0;
  bit rejected_seen = 0;

  always @(posedge clk) begin
    if (stat_valid === 1'b1 && stat_ready === 1'b1 && !$isunknown(stat_data)) begin
      $display("status %h at cycle %0d, chip count %0d", stat_data, cycle, words);
      case (stat_data[15:12])
        4'd8: if (stat_data[11:0] == {8'(USER), 4'd0}) done_seen = 1;
        4'd9: rejected_seen = 1;
        default: if (stat_data[15:12] < 4'd8) expired_seen = 1;
      endcase
    end
  end

  function automatic void summary();
    foreach (x_first[name])
      $display("unknown: %s first at cycle %0d, in %0d samples", name, x_first[name], x_count[name]);
    $display("statuses %0d, finger reads returned %0d, antenna words %0d, cycles %0d", stat_seen, fb_rvalid_seen, words, cycle);
  endfunction

  task automatic wait_for(ref bit flag, input string what);
    while (!flag) begin
      if (cycle > CYCLE_LIMIT) begin
        summary();
        $error("XCHECK FAIL: %s did not happen within %0d cycles", what, CYCLE_LIMIT);
        $finish;
      end
      @(negedge clk);
    end
  endtask

  bit ready_seen = 0;
  bit window_written = 0;
  always @(negedge clk) begin
    if (job_ready === 1'b1 && fb_ready === 1'b1) ready_seen = 1;
    if (words > WINDOW_END + 4) window_written = 1;
    if (words > WINDOW_END - 12) spacing = CHIP_SPACING;
  end

  initial begin
    #(CLK_PERIOD * (CYCLE_LIMIT + 1000));
    summary();
    $error("XCHECK FAIL: the burst did not end within %0d cycles", CYCLE_LIMIT);
    $finish;
  end

  // burst of traffic
  initial begin
    wait (armed);
    repeat (4) @(negedge clk);
    stat_ready <= 1'b1;
    feeding = 1;
    fork
      ring_reload();
      wait_for(ready_seen, "job_ready and fb_ready after the marker");
    join
    $display("ports open at cycle %0d, chip count %0d", cycle, words);
    @(negedge clk);

    // user setup, a message of no known type, then the job and one whose deadline is close
    send_word({4'd2, 8'(USER), 24'h1A2B3C, 16'(SLOT_START), 12'd0});
    send_word({4'd7, 8'd55, 4'd2, 48'd0});
    send_job(0, DEADLINE, DELAY);
    send_job(1, words + 64, 0);
    for (int c = 0; c < 8; c++) finger_read(c);
    wait_for(rejected_seen, "the status of the rejected message");
    wait_for(expired_seen, "the status of the expiring job");

    // reads while the passes run
    wait_for(window_written, "the job window");
    for (int c = 0; c < 24; c++) finger_read(SLOT_START + 7 * c);
    wait_for(done_seen, "the status of the job");
    for (int c = 0; c < 8; c++) finger_read(SLOT_START + c);
    repeat (20) @(negedge clk);

    summary();
    if (x_events == 0) $display("XCHECK PASS");
    else $error("XCHECK FAIL: %0d unknown samples at the ports", x_events);
    $finish;
  end

endmodule

module ice_scan_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = 17;
  localparam int RING_CHAIN = 16;
  localparam int PATTERN = 256;
  localparam int MAX_LENGTH = 4096;
  localparam real SHIFT_PERIOD = 40.0;

  // the ring clock runs a quarter period behind clk, as the two are asynchronous
  localparam real RING_OFFSET = 10.0;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic [16:0] scan_in = '0;
  wire [16:0] scan_out;
  wire job_ready;
  wire stat_valid;
  wire [15:0] stat_data;
  wire fb_ready;
  wire [63:0] fb_rdata;
  wire fb_rvalid;
  wire ring_so;

  // shift mode: resets held off, every functional input at 0
  ice_top dut (
    .clk(clk),
    .rst_n(1'b1),
    .job_valid(1'b0),
    .job_data(64'd0),
    .job_ready(job_ready),
    .stat_valid(stat_valid),
    .stat_data(stat_data),
    .stat_ready(1'b0),
    .ant_valid(1'b0),
    .ant_frame(1'b0),
    .ant_data(64'd0),
    .fb_req(1'b0),
    .fb_addr(13'd0),
    .fb_ready(fb_ready),
    .fb_rdata(fb_rdata),
    .fb_rvalid(fb_rvalid),
    .ring_clk(ring_clk),
    .ring_rst_n(1'b1),
    .ring_si(1'b0),
    .ring_shift(1'b0),
    .ring_update(1'b0),
    .ring_so(ring_so),
    .scan_en(1'b1),
    .scan_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  int length [CHAINS];
  bit invert [CHAINS];
  int errors = 0;

  // pattern: one 32-bit Galois LFSR a chain, seeded apart
  bit [PATTERN-1:0] pattern [CHAINS];

  function automatic bit [PATTERN-1:0] sequence_of(int chain);
    bit [31:0] state = 32'hACE1_0000 ^ (32'h9E37_79B9 * (chain + 1));
    bit [PATTERN-1:0] bits;
    for (int i = 0; i < PATTERN; i++) begin
      bits[i] = state[0];
      state = state[0] ? (state >> 1) ^ 32'h8020_0003 : state >> 1;
    end
    return bits;
  endfunction

  // 25 MHz on both clocks
  initial begin
    #1;
    forever #(SHIFT_PERIOD / 2) clk = ~clk;
  end

  initial begin
    #(1 + RING_OFFSET);
    forever #(SHIFT_PERIOD / 2) ring_clk = ~ring_clk;
  end

  // bit n of a pattern is taken at rising edge n + 1, and the output is sampled after every edge
  logic seen [CHAINS][$];

  task automatic shift_chain(int k, int edges);
    for (int n = 0; n < edges; n++) begin
      scan_in[k] = n < PATTERN ? pattern[k][n] : 1'b0;
      if (k == RING_CHAIN) @(posedge ring_clk); else @(posedge clk);
      if (k == RING_CHAIN) @(negedge ring_clk); else @(negedge clk);
      seen[k].push_back(scan_out[k]);
    end
  endtask

  // first sample from which the pattern follows, for the report
  function automatic int delay_of(int k);
    for (int d = 0; d + PATTERN / 2 <= seen[k].size(); d++) begin
      bit same = 1;
      for (int i = 0; i < PATTERN / 2 && same; i++)
        if (seen[k][d + i] !== (pattern[k][i] ^ invert[k])) same = 0;
      if (same) return d + 1;
    end
    return -1;
  endfunction

  initial begin
    int chains;
    int longest;
    int wrong;
    int unknown;
    int first;
    int delay;
    logic value;

    // chain lengths from the trace of the netlist
    longest = 0;
    if (!$value$plusargs("chains=%d", chains) || chains != CHAINS) begin
      $error("SCAN FAIL: +chains=%0d expected from the chain trace", CHAINS);
      $finish;
    end
    for (int k = 0; k < CHAINS; k++) begin
      int flag;
      if (!$value$plusargs($sformatf("length%0d=%%d", k), length[k]) || length[k] < 1 || length[k] > MAX_LENGTH) begin
        $error("SCAN FAIL: no usable +length%0d", k);
        $finish;
      end
      if (!$value$plusargs($sformatf("invert%0d=%%d", k), flag)) flag = 0;
      invert[k] = flag != 0;
      if (length[k] > longest) longest = length[k];
      pattern[k] = sequence_of(k);
    end

    // all chains at once
    for (int k = 0; k < CHAINS; k++) begin
      automatic int chain = k;
      fork
        shift_chain(chain, longest + PATTERN + 8);
      join_none
    end
    wait fork;

    // the bit driven before edge n appears after edge n + length - 1
    for (int k = 0; k < CHAINS; k++) begin
      wrong = 0;
      unknown = 0;
      first = -1;
      for (int i = 0; i < PATTERN; i++) begin
        value = seen[k][length[k] - 1 + i];
        if ($isunknown(value)) unknown++;
        else if (value !== (pattern[k][i] ^ invert[k])) wrong++;
        else continue;
        if (first < 0) first = i;
      end
      if (wrong == 0 && unknown == 0) begin
        $display("chain %0d: %0d flops, pattern of %0d bits after exactly %0d edges", k, length[k], PATTERN, length[k]);
      end else begin
        errors++;
        delay = delay_of(k);
        $error("chain %0d: %0d flops, %0d wrong and %0d unknown bits of %0d, first at bit %0d; %s",
               k, length[k], wrong, unknown, PATTERN, first,
               delay < 0 ? "the pattern is seen after no number of edges" : $sformatf("the pattern is seen after %0d edges", delay));
      end
    end

    if (errors == 0) $display("SCAN PASS");
    else $error("SCAN FAIL: %0d of %0d chains", errors, CHAINS);
    $finish;
  end

endmodule

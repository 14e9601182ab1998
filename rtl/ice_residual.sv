module ice_residual #(
  parameter int WAIT_LIMIT = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        aligned,

  input  logic        front_valid,
  input  logic [12:0] front_count,
  input  logic [63:0] front_data,

  input  logic        hdr_valid,
  input  logic        hdr_antenna,
  input  logic [14:0] hdr_first_pair,
  input  logic [10:0] hdr_words,
  input  logic [4:0]  hdr_entry,

  input  logic        fifo_valid,
  output logic        fifo_pop,
  input  logic [14:0] fifo_first_pair,
  input  logic [63:0] fifo_y0,
  input  logic [63:0] fifo_y1,
  input  logic [1:0]  fifo_count,
  input  logic        fifo_last,

  output logic        pass_done,
  output logic [4:0]  pass_done_entry,

  input  logic        fb_req,
  input  logic [12:0] fb_addr,
  output logic        fb_ready,
  output logic [63:0] fb_rdata,
  output logic        fb_rvalid
);

  // next pass, waiting for the running one
  logic        next_valid;
  logic        next_antenna;
  logic [11:0] next_first_pair;
  logic [10:0] next_words;
  logic [4:0]  next_entry;

  // running pass
  logic        reading;
  logic        pass_antenna;
  logic [4:0]  pass_entry;
  logic [11:0] issue_pair;
  logic [10:0] issue_left;
  logic [7:0]  reserved;
  logic        stage_valid;
  logic        stage_last;
  logic [4:0]  stage_entry;
  logic        start;

  // read-ahead issue
  logic [4:0][11:0] ahead_pair;
  logic [4:0][10:0] ahead_left;
  logic [3:0]       ahead_ok;
  logic [11:0]      issue_pair_next;
  logic [10:0]      issue_left_next;
  logic [7:0]       issue;
  logic [7:0][9:0]  issue_row;
  logic [7:0]       free;

  // pop
  logic [11:0] head_pair;
  logic [11:0] second_pair;
  logic        two_words;
  logic [7:0]  ready;
  logic        pop;
  logic [7:0]  pop_bank;

  // lanes
  logic [11:1]       north_pair;
  logic [11:1]       south_pair;
  logic [63:0]       north_regenerated;
  logic [63:0]       south_regenerated;
  logic [1:0][3:0]   lane_write_valid;
  logic [1:0][9:0]   lane_write_row;
  logic [1:0][63:0]  lane_write_data;
  logic [1:0][3:0][63:0] lane_ahead_data;

  // banks
  logic [7:0]        ahead_full;
  logic [7:0]        write_full;
  logic [7:0]        bank_starving;
  logic [7:0][63:0]  ahead_data;
  logic [7:0][63:0]  finger_data;

  // finger port
  logic        request_valid;
  logic [2:0]  request_bank;
  logic [9:0]  request_row;
  logic [1:0]  east_slot;

  // a pass starts once every word of the previous one is in a write register
  assign start = next_valid & ~reading & ~stage_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_valid <= 1'b0;
      reading <= 1'b0;
      reserved <= '0;
      stage_valid <= 1'b0;
      stage_last <= 1'b0;
      pass_done <= 1'b0;
      pass_done_entry <= '0;
      issue_pair <= '0;
      issue_left <= '0;
    end else begin
      next_valid <= hdr_valid | (next_valid & ~start);
      reading <= start | (reading & ~(pop & fifo_last));
      reserved <= (reserved & ~pop_bank) | issue;
      stage_valid <= pop;
      stage_last <= pop & fifo_last;
      pass_done <= stage_last;
      if (stage_last) begin
        pass_done_entry <= stage_entry;
      end
      if (start) begin
        issue_pair <= next_first_pair;
        issue_left <= next_words;
      end else begin
        issue_pair <= issue_pair_next;
        issue_left <= issue_left_next;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (hdr_valid) begin
      next_antenna <= hdr_antenna;
      next_first_pair <= hdr_first_pair[11:0];
      next_words <= hdr_words;
      next_entry <= hdr_entry;
    end
    if (start) begin
      pass_antenna <= next_antenna;
      pass_entry <= next_entry;
    end
    if (pop) begin
      stage_entry <= pass_entry;
    end
  end

  // up to four words a cycle in order, one outstanding per bank, and a bank
  // popped in this cycle takes its next request at once
  assign free = ~reserved | pop_bank;

  for (genvar j = 0; j < 5; j++) begin : g_count
    assign ahead_pair[j] = issue_pair + 12'(j);
    assign ahead_left[j] = issue_left - 11'(j);
  end

  for (genvar j = 0; j < 4; j++) begin : g_ahead
    if (j == 0) begin : g_first
      assign ahead_ok[j] = reading & (issue_left != 11'd0) & free[ahead_pair[j][2:0]];
    end else begin : g_next
      assign ahead_ok[j] = ahead_ok[j - 1] & (issue_left > 11'(j)) & free[ahead_pair[j][2:0]];
    end
  end

  // the sums are formed from the registers alone, ahead of the issue decision
  always_comb begin
    if (ahead_ok[3]) begin
      issue_pair_next = ahead_pair[4];
      issue_left_next = ahead_left[4];
    end else if (ahead_ok[2]) begin
      issue_pair_next = ahead_pair[3];
      issue_left_next = ahead_left[3];
    end else if (ahead_ok[1]) begin
      issue_pair_next = ahead_pair[2];
      issue_left_next = ahead_left[2];
    end else if (ahead_ok[0]) begin
      issue_pair_next = ahead_pair[1];
      issue_left_next = ahead_left[1];
    end else begin
      issue_pair_next = ahead_pair[0];
      issue_left_next = ahead_left[0];
    end
  end

  for (genvar b = 0; b < 8; b++) begin : g_issue
    logic [3:0] here;
    logic [1:0] offset;

    for (genvar j = 0; j < 4; j++) begin : g_word
      assign here[j] = ahead_ok[j] & (ahead_pair[j][2:0] == 3'(b));
    end

    assign offset = 2'(3'(b) - issue_pair[2:0]);
    assign issue[b] = |here;
    assign issue_row[b] = {ahead_pair[offset][11:3], pass_antenna};
  end

  // pop when both words are read ahead and their write registers are empty
  assign head_pair = fifo_first_pair[11:0];
  assign second_pair = head_pair + 12'd1;
  assign two_words = fifo_count == 2'd2;
  assign ready = ahead_full & ~write_full;
  assign pop = fifo_valid & reading & ready[head_pair[2:0]] & (~two_words | ready[second_pair[2:0]]);
  assign pop_bank = pop ? ((8'd1 << head_pair[2:0]) | (two_words ? (8'd1 << second_pair[2:0]) : 8'd0)) : 8'd0;
  assign fifo_pop = pop;

  // even pairs to the north lane, odd pairs to the south lane
  assign north_pair = head_pair[0] ? second_pair[11:1] : head_pair[11:1];
  assign south_pair = head_pair[0] ? head_pair[11:1] : second_pair[11:1];
  assign north_regenerated = head_pair[0] ? fifo_y1 : fifo_y0;
  assign south_regenerated = head_pair[0] ? fifo_y0 : fifo_y1;

  for (genvar b = 0; b < 8; b++) begin : g_lane_data
    assign lane_ahead_data[b % 2][b / 2] = ahead_data[b];
  end

  ice_residual_lane u_north (
    .clk(clk),
    .rst_n(rst_n),
    .load(pop & (~head_pair[0] | two_words)),
    .bank(north_pair[2:1]),
    .row({north_pair[11:3], pass_antenna}),
    .regenerated(north_regenerated),
    .ahead_data(lane_ahead_data[0]),
    .write_valid(lane_write_valid[0]),
    .write_row(lane_write_row[0]),
    .write_data(lane_write_data[0])
  );

  ice_residual_lane u_south (
    .clk(clk),
    .rst_n(rst_n),
    .load(pop & (head_pair[0] | two_words)),
    .bank(south_pair[2:1]),
    .row({south_pair[11:3], pass_antenna}),
    .regenerated(south_regenerated),
    .ahead_data(lane_ahead_data[1]),
    .write_valid(lane_write_valid[1]),
    .write_row(lane_write_row[1]),
    .write_data(lane_write_data[1])
  );

  // bank slots
  for (genvar b = 0; b < 8; b++) begin : g_bank
    ice_residual_bank #(
      .BANK(b),
      .WAIT_LIMIT(WAIT_LIMIT)
    ) u_bank (
      .clk(clk),
      .rst_n(rst_n),
      .test_enable(test_enable),
      .finger_valid(request_valid),
      .finger_bank(request_bank),
      .finger_row(request_row),
      .ahead_issue(issue[b]),
      .ahead_row(issue_row[b]),
      .ahead_pop(pop_bank[b]),
      .ahead_full(ahead_full[b]),
      .ahead_data(ahead_data[b]),
      .write_valid(lane_write_valid[b % 2][b / 2]),
      .write_row(lane_write_row[b % 2]),
      .write_data(lane_write_data[b % 2]),
      .write_full(write_full[b]),
      .front_valid(front_valid),
      .front_bank(front_count[3:1]),
      .front_row({front_count[12:4], front_count[0]}),
      .front_data(front_data),
      .finger_data(finger_data[b]),
      .starving(bank_starving[b])
    );
  end

  // finger read path to the east edge
  ice_finger_port u_finger_port (
    .clk(clk),
    .rst_n(rst_n),
    .aligned(aligned),
    .starving(|bank_starving),
    .fb_req(fb_req),
    .fb_addr(fb_addr),
    .fb_ready(fb_ready),
    .fb_rdata(fb_rdata),
    .fb_rvalid(fb_rvalid),
    .request_valid(request_valid),
    .request_bank(request_bank),
    .request_row(request_row),
    .east_slot(east_slot),
    .north_data(finger_data[{east_slot, 1'b0}]),
    .south_data(finger_data[{east_slot, 1'b1}])
  );

  // one header waiting at most, and the FIFO ends with the read-ahead
  assert property (@(posedge clk) disable iff (!rst_n) (!hdr_valid || !next_valid || start));
  assert property (@(posedge clk) disable iff (!rst_n) (!(pop && fifo_last) || issue_left_next == 11'd0));

endmodule

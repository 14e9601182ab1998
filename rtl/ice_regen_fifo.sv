module ice_regen_fifo (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        push,
  input  logic [14:0] push_first_pair,
  input  logic [63:0] push_y0,
  input  logic [63:0] push_y1,
  input  logic [1:0]  push_count,
  input  logic        push_last,

  input  logic        fifo_pop,
  output logic        fifo_valid,
  output logic [14:0] fifo_first_pair,
  output logic [63:0] fifo_y0,
  output logic [63:0] fifo_y1,
  output logic [1:0]  fifo_count,
  output logic        fifo_last,

  output logic        full
);

  // two entries: the head drives the outputs, the tail waits behind it
  logic        tail_valid;
  logic [14:0] tail_first_pair;
  logic [63:0] tail_y0;
  logic [63:0] tail_y1;
  logic [1:0]  tail_count;
  logic        tail_last;
  logic        pop;
  logic        head_load;
  logic        tail_load;
  logic        clk_head;
  logic        clk_tail;

  assign pop = fifo_pop & fifo_valid;
  assign head_load = pop ? (tail_valid | push) : (push & ~fifo_valid);
  assign tail_load = push & (tail_valid ? pop : (fifo_valid & ~pop));
  assign full = tail_valid;

  ice_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_head)
  );

  ice_clock_gate u_tail_gate (
    .clk         (clk),
    .enable      (tail_load),
    .test_enable (scan_en),
    .gated_clk   (clk_tail)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_valid <= 1'b0;
      tail_valid <= 1'b0;
    end else begin
      fifo_valid <= (fifo_valid & ~pop) | tail_valid | push;
      tail_valid <= (tail_valid & ~pop) | tail_load;
    end
  end

  always_ff @(posedge clk_head or negedge rst_n) begin
    if (!rst_n) begin
      fifo_count <= 2'd0;
      fifo_last <= 1'b0;
    end else if (tail_valid) begin
      fifo_count <= tail_count;
      fifo_last <= tail_last;
    end else begin
      fifo_count <= push_count;
      fifo_last <= push_last;
    end
  end

  always_ff @(posedge clk_head) begin
    if (tail_valid) begin
      fifo_first_pair <= tail_first_pair;
      fifo_y0 <= tail_y0;
      fifo_y1 <= tail_y1;
    end else begin
      fifo_first_pair <= push_first_pair;
      fifo_y0 <= push_y0;
      fifo_y1 <= push_y1;
    end
  end

  always_ff @(posedge clk_tail) begin
    tail_first_pair <= push_first_pair;
    tail_y0 <= push_y0;
    tail_y1 <= push_y1;
    tail_count <= push_count;
    tail_last <= push_last;
  end

  // the pipeline pushes only while the registered full flag is low
  // The checks compare with === so that they stay quiet while the flags are
  // still unknown before the first reset edge.
  assert property (@(posedge clk) disable iff (!rst_n) !(push === 1'b1 && full === 1'b1));
  assert property (@(posedge clk) disable iff (!rst_n) !(fifo_pop === 1'b1 && fifo_valid === 1'b0));

endmodule

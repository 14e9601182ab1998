module ice_status_queue
  import ice_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        intake_valid,
  input  logic [15:0] intake_word,
  output logic        intake_ready,
  input  logic        scheduler_valid,
  input  logic [15:0] scheduler_word,
  output logic        scheduler_ready,
  output logic        stat_valid,
  output logic [15:0] stat_data,
  input  logic        stat_ready
);

  localparam int COUNT_BITS = 4;

  logic [15:0]           entry [STATUS_DEPTH];
  logic [COUNT_BITS-1:0] count;
  logic                  turn;
  logic                  pop;
  logic                  push_intake;
  logic                  push_scheduler;
  logic [COUNT_BITS-1:0] base;
  logic [COUNT_BITS-1:0] second;
  logic [COUNT_BITS-1:0] count_next;
  logic [COUNT_BITS-1:0] free_next;

  assign pop = stat_valid && stat_ready;
  assign push_intake = intake_valid && intake_ready;
  assign push_scheduler = scheduler_valid && scheduler_ready;
  assign base = count - COUNT_BITS'(pop);
  assign second = base + COUNT_BITS'(push_intake);
  assign count_next = second + COUNT_BITS'(push_scheduler);
  assign free_next = COUNT_BITS'(STATUS_DEPTH) - count_next;

  // word store, head first
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < STATUS_DEPTH; i++) begin
        entry[i] <= '0;
      end
    end else begin
      for (int i = 0; i < STATUS_DEPTH; i++) begin
        if (push_intake && base == COUNT_BITS'(i)) begin
          entry[i] <= intake_word;
        end else if (push_scheduler && second == COUNT_BITS'(i)) begin
          entry[i] <= scheduler_word;
        end else if (pop && i < STATUS_DEPTH - 1) begin
          entry[i] <= entry[(i + 1) % STATUS_DEPTH];
        end
      end
    end
  end

  // occupancy and producer flags; the last free word goes to each producer in turn
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
      turn <= 1'b0;
      stat_valid <= 1'b0;
      intake_ready <= 1'b0;
      scheduler_ready <= 1'b0;
    end else begin
      count <= count_next;
      turn <= !turn;
      stat_valid <= count_next != '0;
      intake_ready <= free_next >= COUNT_BITS'(2) || (free_next == COUNT_BITS'(1) && turn);
      scheduler_ready <= free_next >= COUNT_BITS'(2) || (free_next == COUNT_BITS'(1) && !turn);
    end
  end

  assign stat_data = entry[0];

endmodule

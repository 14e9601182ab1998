module ice_residual_bank #(
  parameter int BANK = 0,
  parameter int WAIT_LIMIT = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  input  logic        finger_valid,
  input  logic [2:0]  finger_bank,
  input  logic [9:0]  finger_row,

  input  logic        ahead_issue,
  input  logic [9:0]  ahead_row,
  input  logic        ahead_pop,
  output logic        ahead_full,
  output logic [63:0] ahead_data,

  input  logic        write_valid,
  input  logic [9:0]  write_row,
  input  logic [63:0] write_data,
  output logic        write_full,

  input  logic        front_valid,
  input  logic [2:0]  front_bank,
  input  logic [9:0]  front_row,
  input  logic [63:0] front_data,

  output logic [63:0] finger_data,
  output logic        starving
);

  localparam logic [1:0] AHEAD_IDLE = 2'd0;
  localparam logic [1:0] AHEAD_WAIT = 2'd1;
  localparam logic [1:0] AHEAD_READ = 2'd2;
  localparam logic [1:0] AHEAD_FULL = 2'd3;

  logic [1:0]  ahead_state;
  logic [9:0]  ahead_row_held;
  logic        write_held;
  logic [9:0]  write_row_held;
  logic [63:0] write_data_held;
  logic        front_held;
  logic        finger_read;
  logic [3:0]  ahead_wait;
  logic [3:0]  write_wait;
  logic [3:0]  front_wait;

  logic        finger_here;
  logic        ahead_waiting;
  logic        ahead_late;
  logic        write_late;
  logic        front_late;
  logic        write_forced;
  logic        grant_finger;
  logic        grant_ahead;
  logic        grant_write;
  logic        grant_front;
  logic        read_access;
  logic [9:0]  read_row;
  logic        read_hit;
  logic        write_leaves;
  logic        macro_write;
  logic [9:0]  macro_row;
  logic [63:0] macro_data;
  logic        front_arrives;

  // requests of this cycle
  assign finger_here = finger_valid & (finger_bank == 3'(BANK));
  assign ahead_waiting = ahead_state == AHEAD_WAIT;
  assign ahead_late = ahead_waiting & (ahead_wait == 4'(WAIT_LIMIT));
  assign write_late = write_held & (write_wait == 4'(WAIT_LIMIT));
  assign front_late = front_held & (front_wait == 4'(WAIT_LIMIT));
  assign write_forced = write_held & (ahead_state == AHEAD_FULL);
  assign front_arrives = front_valid & (front_bank == 3'(BANK));

  // bank priority
  always_comb begin
    grant_finger = 1'b0;
    grant_ahead = 1'b0;
    grant_write = 1'b0;
    grant_front = 1'b0;
    if (finger_here) begin
      grant_finger = 1'b1;
    end else if (front_late) begin
      grant_front = 1'b1;
    end else if (write_late) begin
      grant_write = 1'b1;
    end else if (ahead_late) begin
      grant_ahead = 1'b1;
    end else if (write_forced) begin
      grant_write = 1'b1;
    end else if (ahead_waiting) begin
      grant_ahead = 1'b1;
    end else if (front_held) begin
      grant_front = 1'b1;
    end else if (write_held) begin
      grant_write = 1'b1;
    end
  end

  // macro access, a read that meets the write register writes it through
  assign read_access = grant_finger | grant_ahead;
  assign read_row = grant_finger ? finger_row : ahead_row_held;
  assign read_hit = read_access & write_held & (write_row_held == read_row);
  assign write_leaves = grant_write | read_hit;
  assign macro_write = grant_front | write_leaves;
  assign macro_row = grant_front ? front_row : (grant_write ? write_row_held : read_row);
  assign macro_data = grant_front ? front_data : write_data_held;

  ice_sram_bank u_sram (
    .clk(clk),
    .test_enable(test_enable),
    .read_enable(read_access),
    .write_enable(macro_write),
    .address(macro_row),
    .write_data(macro_data),
    .ahead_capture(ahead_state == AHEAD_READ),
    .finger_capture(finger_read),
    .ahead_data(ahead_data),
    .finger_data(finger_data)
  );

  // read-ahead register state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ahead_state <= AHEAD_IDLE;
    end else begin
      case (ahead_state)
        AHEAD_IDLE: begin
          if (ahead_issue) begin
            ahead_state <= AHEAD_WAIT;
          end
        end
        AHEAD_WAIT: begin
          if (grant_ahead) begin
            ahead_state <= AHEAD_READ;
          end
        end
        AHEAD_READ: begin
          ahead_state <= AHEAD_FULL;
        end
        default: begin
          if (ahead_pop) begin
            ahead_state <= ahead_issue ? AHEAD_WAIT : AHEAD_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (ahead_issue) begin
      ahead_row_held <= ahead_row;
    end
  end

  // write register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_held <= 1'b0;
    end else begin
      write_held <= write_valid | (write_held & ~write_leaves);
    end
  end

  always_ff @(posedge clk) begin
    if (write_valid) begin
      write_row_held <= write_row;
      write_data_held <= write_data;
    end
  end

  // antenna word and finger capture
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      front_held <= 1'b0;
      finger_read <= 1'b0;
    end else begin
      front_held <= front_arrives | (front_held & ~grant_front);
      finger_read <= grant_finger;
    end
  end

  // wait counters, held at the limit until the access is served
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ahead_wait <= '0;
      write_wait <= '0;
      front_wait <= '0;
    end else begin
      if (!ahead_waiting || grant_ahead) begin
        ahead_wait <= '0;
      end else if (ahead_wait != 4'(WAIT_LIMIT)) begin
        ahead_wait <= ahead_wait + 4'd1;
      end
      if (!write_held || write_leaves) begin
        write_wait <= '0;
      end else if (write_wait != 4'(WAIT_LIMIT)) begin
        write_wait <= write_wait + 4'd1;
      end
      if (!front_held || grant_front) begin
        front_wait <= '0;
      end else if (front_wait != 4'(WAIT_LIMIT)) begin
        front_wait <= front_wait + 4'd1;
      end
    end
  end

  assign ahead_full = ahead_state == AHEAD_FULL;
  assign write_full = write_held;
  assign starving = ahead_late | write_late | front_late;

  // the lane and the front end keep these rules
  assert property (@(posedge clk) disable iff (!rst_n) (!ahead_issue || ahead_state == AHEAD_IDLE || (ahead_full && ahead_pop)));
  assert property (@(posedge clk) disable iff (!rst_n) (!ahead_pop || ahead_full));
  assert property (@(posedge clk) disable iff (!rst_n) (!write_valid || !write_held || write_leaves));
  assert property (@(posedge clk) disable iff (!rst_n) (!front_arrives || !front_held || grant_front));

endmodule

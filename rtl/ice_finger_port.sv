module ice_finger_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        aligned,
  input  logic        starving,

  input  logic        fb_req,
  input  logic [12:0] fb_addr,
  output logic        fb_ready,
  output logic [63:0] fb_rdata,
  output logic        fb_rvalid,

  output logic        request_valid,
  output logic [2:0]  request_bank,
  output logic [9:0]  request_row,
  output logic [1:0]  east_slot,
  input  logic [63:0] north_data,
  input  logic [63:0] south_data
);

  logic [12:0] request_addr;
  logic        read_valid;
  logic [2:0]  read_bank;
  logic        east_valid;
  logic [2:0]  east_bank;
  logic [63:0] north_held;
  logic [63:0] south_held;
  logic        select_valid;
  logic        select_south;

  // request at the port
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= fb_req & fb_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (fb_req && fb_ready) begin
      request_addr <= fb_addr;
    end
  end

  // bank and row of the request
  assign request_bank = request_addr[2:0];
  assign request_row = {request_addr[11:3], request_addr[12]};

  // macro read, east half registers and half select
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      east_valid <= 1'b0;
      select_valid <= 1'b0;
      fb_rvalid <= 1'b0;
    end else begin
      read_valid <= request_valid;
      east_valid <= read_valid;
      select_valid <= east_valid;
      fb_rvalid <= select_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_bank <= request_bank;
    east_bank <= read_bank;
    select_south <= east_bank[0];
  end

  assign east_slot = east_bank[2:1];

  always_ff @(posedge clk) begin
    if (east_valid) begin
      north_held <= north_data;
      south_held <= south_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fb_rdata <= '0;
    end else if (select_valid) begin
      fb_rdata <= select_south ? south_held : north_held;
    end
  end

  // low for one cycle when an access has waited its limit, never twice in a row
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fb_ready <= 1'b0;
    end else begin
      fb_ready <= aligned & ~(starving & fb_ready);
    end
  end

endmodule

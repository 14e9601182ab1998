module ice_config_ring
  import ice_pkg::*;
(
  input  logic                 ring_clk,
  input  logic                 rst_n,
  input  logic                 ring_si,
  input  logic                 ring_shift,
  input  logic                 ring_update,
  output logic                 ring_so,
  output logic [RING_BITS-1:0] update_value
);

  logic [RING_BITS-1:0] shift_value;

  // shift register
  always_ff @(posedge ring_clk or negedge rst_n) begin
    if (!rst_n) begin
      shift_value <= RING_DEFAULT;
    end else if (ring_shift) begin
      shift_value <= {ring_si, shift_value[RING_BITS-1:1]};
    end
  end

  assign ring_so = shift_value[0];

  // update register
  always_ff @(posedge ring_clk or negedge rst_n) begin
    if (!rst_n) begin
      update_value <= RING_DEFAULT;
    end else if (ring_update && !ring_shift) begin
      update_value <= shift_value;
    end
  end

endmodule

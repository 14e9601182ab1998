module ice_config_sync
  import ice_pkg::*;
(
  input  logic                                  ring_clk,
  input  logic                                  ring_rst_n,
  input  logic [RING_BITS-1:0]                  update_value,
  input  logic                                  clk,
  input  logic                                  rst_n,
  output logic [1:0][PULSE_TAPS-1:0][7:0]       cfg_coeff,
  output logic [1:0]                            cfg_gain,
  output logic                                  cfg_enable
);

  logic                 request;
  logic                 request_seen;
  logic                 acknowledge;
  logic                 acknowledge_seen;
  logic                 loaded;
  logic [RING_BITS-1:0] hold_value;
  logic [RING_BITS-1:0] copy_value;

  // ring side: snapshot of the update register for each request
  ice_sync u_request_sync (
    .clk(ring_clk),
    .rst_n(ring_rst_n),
    .d(request),
    .q(request_seen)
  );

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      acknowledge <= 1'b0;
    end else if (request_seen != acknowledge) begin
      acknowledge <= request_seen;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (request_seen && !acknowledge) begin
      hold_value <= update_value;
    end
  end

  // clk side: a new request only after the previous acknowledge is seen low, so that a
  // reset of either side alone never lets the copy sample the snapshot while it changes
  ice_sync #(
    .RESET_VALUE(1'b1)
  ) u_acknowledge_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(acknowledge),
    .q(acknowledge_seen)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request <= 1'b0;
    end else if (request == acknowledge_seen) begin
      request <= !request;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      copy_value <= RING_DEFAULT;
      loaded <= 1'b0;
    end else if (request && acknowledge_seen) begin
      copy_value <= hold_value;
      loaded <= 1'b1;
    end
  end

  assign cfg_coeff = copy_value[16*PULSE_TAPS-1:0];
  assign cfg_gain = copy_value[RING_GAIN +: 2];
  assign cfg_enable = copy_value[RING_ENABLE] && loaded;

endmodule

module ice_front_end (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        ant_valid,
  input  logic        ant_frame,
  input  logic [63:0] ant_data,

  output logic        aligned,
  output logic [15:0] chip_count,
  output logic [15:0] frame_start,
  output logic        filled,

  output logic        front_valid,
  output logic [12:0] front_count,
  output logic [63:0] front_data
);

  logic        port_valid;
  logic        port_frame;
  logic [63:0] port_data;
  logic        take;
  logic        marker;
  logic [15:0] word_count;

  // port registers at the south edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
      port_frame <= 1'b0;
    end else begin
      port_valid <= ant_valid;
      port_frame <= ant_frame;
    end
  end

  always_ff @(posedge clk) begin
    port_data <= ant_data;
  end

  // the first marker after reset is written at count 0, later ones only set F
  assign marker = port_valid & port_frame;
  assign take = port_valid & (aligned | port_frame);
  assign word_count = aligned ? chip_count : 16'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      aligned <= 1'b0;
      chip_count <= '0;
      frame_start <= '0;
      filled <= 1'b0;
      front_valid <= 1'b0;
    end else begin
      aligned <= aligned | marker;
      if (take) begin
        chip_count <= word_count + 16'd1;
      end
      if (marker) begin
        frame_start <= word_count;
      end
      filled <= filled | chip_count[13];
      front_valid <= take;
    end
  end

  // antenna word towards its bank, held until the next word
  always_ff @(posedge clk) begin
    if (take) begin
      front_count <= word_count[12:0];
      front_data <= port_data;
    end
  end

endmodule

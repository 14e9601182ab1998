module ice_sram_bank (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        read_enable,
  input  logic        write_enable,
  input  logic [9:0]  address,
  input  logic [63:0] write_data,
  input  logic        ahead_capture,
  input  logic        finger_capture,
  output logic [63:0] ahead_data,
  output logic [63:0] finger_data
);

  logic [63:0] macro_data;
  logic        ahead_clk;
  logic        finger_clk;

  // read and write together is the write-through bypass
  RM_IHPSG13_1P_1024x64_c2_bm_bist u_macro (
    .A_CLK(clk),
    .A_MEN(read_enable | write_enable),
    .A_WEN(write_enable),
    .A_REN(read_enable),
    .A_ADDR(address),
    .A_DIN(write_data),
    .A_DLY(1'b1),
    .A_DOUT(macro_data),
    .A_BM({64{1'b1}}),
    .A_BIST_CLK(1'b0),
    .A_BIST_EN(1'b0),
    .A_BIST_MEN(1'b0),
    .A_BIST_WEN(1'b0),
    .A_BIST_REN(1'b0),
    .A_BIST_ADDR(10'd0),
    .A_BIST_DIN(64'd0),
    .A_BIST_BM(64'd0)
  );

  // capture registers at the macro pins, gated so that no logic sits before them
  ice_clock_gate u_ahead_gate (
    .clk(clk),
    .enable(ahead_capture),
    .test_enable(test_enable),
    .gated_clk(ahead_clk)
  );

  ice_clock_gate u_finger_gate (
    .clk(clk),
    .enable(finger_capture),
    .test_enable(test_enable),
    .gated_clk(finger_clk)
  );

  always_ff @(posedge ahead_clk) begin
    ahead_data <= macro_data;
  end

  always_ff @(posedge finger_clk) begin
    finger_data <= macro_data;
  end

endmodule

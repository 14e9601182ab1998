module ice_residual_lane (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             load,
  input  logic [1:0]       bank,
  input  logic [9:0]       row,
  input  logic [63:0]      regenerated,
  input  logic [3:0][63:0] ahead_data,
  output logic [3:0]       write_valid,
  output logic [9:0]       write_row,
  output logic [63:0]      write_data
);

  logic        operand_valid;
  logic [1:0]  operand_bank;
  logic [9:0]  operand_row;
  logic [63:0] operand_regenerated;
  logic [63:0] operand_residual;

  // operand registers, loaded by the pop
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
    end else begin
      operand_valid <= load;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      operand_bank <= bank;
      operand_row <= row;
      operand_regenerated <= regenerated;
      operand_residual <= ahead_data[bank];
    end
  end

  // subtract into the write register of the word's bank
  ice_subtract u_subtract (
    .residual(operand_residual),
    .regenerated(operand_regenerated),
    .difference(write_data)
  );

  assign write_row = operand_row;

  for (genvar slot = 0; slot < 4; slot++) begin : g_write
    assign write_valid[slot] = operand_valid & (operand_bank == 2'(slot));
  end

endmodule

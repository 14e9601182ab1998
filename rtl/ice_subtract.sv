module ice_subtract (
  input  logic [63:0] residual,
  input  logic [63:0] regenerated,
  output logic [63:0] difference
);

  // four samples, I and Q of each, saturated to 8 bits
  for (genvar field = 0; field < 8; field++) begin : g_field
    logic [8:0] wide;

    assign wide = {residual[8 * field + 7], residual[8 * field +: 8]} - {regenerated[8 * field + 7], regenerated[8 * field +: 8]};
    assign difference[8 * field +: 8] = (wide[8] != wide[7]) ? {wide[8], {7{~wide[8]}}} : wide[7:0];
  end

endmodule

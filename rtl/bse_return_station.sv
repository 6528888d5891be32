// Register stage on one tile's return path and on its credit wire.
module bse_return_station (
  input  logic        clk,
  input  logic        rst_n,

  // tile side
  input  logic        tile_rt_valid,
  input  logic        tile_rt_last,
  input  logic [31:0] tile_rt_data,
  output logic        tile_rt_credit,

  // curve side
  output logic        curve_rt_valid,
  output logic        curve_rt_last,
  output logic [31:0] curve_rt_data,
  input  logic        curve_rt_credit
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      curve_rt_valid <= 1'b0;
      curve_rt_last <= 1'b0;
      curve_rt_data <= '0;
      tile_rt_credit <= 1'b0;
    end else begin
      curve_rt_valid <= tile_rt_valid;
      curve_rt_last <= tile_rt_last;
      curve_rt_data <= tile_rt_data;
      tile_rt_credit <= curve_rt_credit;
    end
  end

endmodule

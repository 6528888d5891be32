// Two-entry skid buffer with a registered ready.
module bse_skid #(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             clear,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             spare_valid;
  logic [WIDTH-1:0] spare_data;
  logic             out_free;

  assign in_ready = !spare_valid;
  assign out_free = out_ready || !out_valid;

  // VALID FLAGS
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      out_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else if (out_free) begin
      out_valid <= spare_valid || in_valid;
      spare_valid <= 1'b0;
    end else if (in_valid && !spare_valid) begin
      spare_valid <= 1'b1;
    end
  end

  // DATA
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_data <= '0;
      spare_data <= '0;
    end else begin
      if (out_free && spare_valid) begin
        out_data <= spare_data;
      end else if (out_free && in_valid) begin
        out_data <= in_data;
      end

      if (in_valid && !spare_valid && !out_free) begin
        spare_data <= in_data;
      end
    end
  end

endmodule

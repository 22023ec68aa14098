module gsa_tile_gather #(
  parameter int LANES = 8
) (
  input  logic                  clk,
  input  logic [127:0]          source,
  input  logic [LANES-1:0][6:0] index,
  output logic [LANES-1:0]      gathered
);

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      gathered[lane] <= source[index[lane]];
    end
  end

endmodule

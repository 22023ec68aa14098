module gsa_tile_halo #(
  parameter int LANES = 8
) (
  input  logic                  clk,
  input  logic                  pipeline_clk,
  input  logic                  reset,
  input  logic [127:0]          halo_in,
  input  logic [LANES-1:0][6:0] index,
  output logic [LANES-1:0]      gathered
);

  logic [127:0] halo;

  always_ff @(posedge clk) begin
    if (reset) begin
      halo <= '0;
    end else begin
      halo <= halo_in;
    end
  end

  gsa_tile_gather #(
    .LANES (LANES)
  ) u_gather (
    .clk      (pipeline_clk),
    .source   (halo),
    .index    (index),
    .gathered (gathered)
  );

endmodule

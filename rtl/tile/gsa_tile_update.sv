module gsa_tile_update #(
  parameter int SUM_WIDTH = 9
) (
  input  logic                 clk,
  input  logic [SUM_WIDTH-1:0] segment,
  input  logic                 segment_open,
  input  logic [11:0]          line_accumulator,
  input  logic [7:0]           bias,
  input  logic [7:0]           beta,
  input  logic [6:0]           threshold,
  output logic                 spin
);

  logic [11:0] carried;
  logic [11:0] field;
  logic [19:0] scaled;

  // bias added
  assign carried = segment_open ? line_accumulator : '0;

  always_ff @(posedge clk) begin
    field <= 12'($signed(segment)) + carried + 12'($signed(bias));
  end

  // scaled by the inverse temperature
  always_ff @(posedge clk) begin
    scaled <= 20'($signed(field)) * 20'($signed({1'b0, beta}));
  end

  // threshold compare
  assign spin = $signed(scaled) > 20'($signed(threshold));

endmodule

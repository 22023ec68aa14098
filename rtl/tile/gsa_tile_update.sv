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

  // three rows in, sum and carry out
  function automatic logic [1:0][19:0] compress(
    input logic [19:0] a,
    input logic [19:0] b,
    input logic [19:0] c
  );
    logic [1:0][19:0] result;
    result[0] = a ^ b ^ c;
    result[1] = ((a & b) | (a & c) | (b & c)) << 1;
    return result;
  endfunction

  logic [11:0]       carried;
  logic [11:0]       field;
  logic [19:0][19:0] rows;
  logic [1:0][19:0]  reduced;
  logic [19:0]       scaled_sum;
  logic [19:0]       scaled_carry;
  logic [19:0]       margin;

  // bias added
  assign carried = segment_open ? line_accumulator : '0;

  always_ff @(posedge clk) begin
    field <= 12'($signed(segment)) + carried + 12'($signed(bias));
  end

  // scaled by the inverse temperature, left in carry-save form
  always_comb begin
    rows = '0;
    reduced = '0;
    for (int row = 0; row < 8; row++) begin
      rows[row] = beta[row] ? (20'($signed(field)) << row) : '0;
    end
    for (int step = 0; step < 6; step++) begin
      reduced = compress(rows[3*step], rows[3*step+1], rows[3*step+2]);
      rows[8+2*step] = reduced[0];
      rows[9+2*step] = reduced[1];
    end
  end

  always_ff @(posedge clk) begin
    scaled_sum <= rows[18];
    scaled_carry <= rows[19];
  end

  // x > T exactly when x + ~T >= 0, and the sum cannot wrap
  assign margin = scaled_sum + scaled_carry + 20'($signed(~threshold));
  assign spin = $signed(margin) >= 0;

endmodule

module gsa_tile_bias_file #(
  parameter int LANES = 8
) (
  input  logic                  clk,
  input  logic                  pipeline_clk,
  input  logic                  test_enable,
  input  logic                  write_valid,
  input  logic [4:0]            write_word,
  input  logic [31:0]           write_data,
  input  logic [7:0]            line_pointer,
  input  logic [LANES-1:0]      line_end,
  output logic [LANES-1:0][7:0] lane_bias
);

  // rows that pointers 0 to 128 can reach, plus the row after
  localparam int ROWS        = 128 / LANES + 2;
  localparam int ROW_WIDTH   = $clog2(ROWS);
  localparam int COL_WIDTH   = $clog2(LANES);
  localparam int COUNT_WIDTH = $clog2(LANES + 1);

  function automatic logic [COUNT_WIDTH-1:0] ends_below(
    input logic [LANES-1:0] flags,
    input int               lane
  );
    logic [COUNT_WIDTH-1:0] count;
    count = '0;
    for (int below = 0; below < LANES; below++) begin
      if (below < lane) begin
        count = count + COUNT_WIDTH'(flags[below]);
      end
    end
    return count;
  endfunction

  logic [31:0]                     words [32];
  logic [7:0]                      banks [LANES][ROWS];
  logic [ROW_WIDTH-1:0]            pointer_row;
  logic [COL_WIDTH-1:0]            pointer_column;
  logic [LANES-1:0][7:0]           bank_value;
  logic [LANES-1:0][COL_WIDTH-1:0] target_column;
  logic [LANES-1:0][7:0]           lane_bias_next;

  // storage, one gate per written word
  for (genvar word = 0; word < 32; word++) begin : g_word
    logic        word_clk;
    logic [31:0] stored;

    gsa_clock_gate u_gate (
      .clk         (clk),
      .enable      (write_valid && (write_word == 5'(word))),
      .test_enable (test_enable),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
      stored <= write_data;
    end

    assign words[word] = stored;
  end

  // banked view, spin row * LANES + bank
  for (genvar bank = 0; bank < LANES; bank++) begin : g_bank
    for (genvar row = 0; row < ROWS; row++) begin : g_row
      if (row * LANES + bank < 128) begin : g_spin
        assign banks[bank][row] = words[(row * LANES + bank) / 4][8 * ((row * LANES + bank) % 4) +: 8];
      end else begin : g_none
        assign banks[bank][row] = '0;
      end
    end
  end

  // read by the running pointer
  assign pointer_row = ROW_WIDTH'(line_pointer / 8'(LANES));
  assign pointer_column = COL_WIDTH'(line_pointer % 8'(LANES));

  always_comb begin
    for (int bank = 0; bank < LANES; bank++) begin
      if (COL_WIDTH'(bank) < pointer_column) begin
        bank_value[bank] = banks[bank][pointer_row + ROW_WIDTH'(1)];
      end else begin
        bank_value[bank] = banks[bank][pointer_row];
      end
    end
  end

  // each lane picks the bank of its own target
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [COL_WIDTH:0]   column;
    logic [COL_WIDTH-1:0] wrapped;

    assign column = {1'b0, pointer_column} + (COL_WIDTH + 1)'(ends_below(line_end, lane));
    assign wrapped = COL_WIDTH'(column - (COL_WIDTH + 1)'(LANES));
    assign target_column[lane] = (column >= (COL_WIDTH + 1)'(LANES)) ? wrapped : column[COL_WIDTH-1:0];
    assign lane_bias_next[lane] = bank_value[target_column[lane]];
  end

  always_ff @(posedge pipeline_clk) begin
    lane_bias <= lane_bias_next;
  end

endmodule

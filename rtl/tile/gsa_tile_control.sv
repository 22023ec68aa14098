module gsa_tile_control #(
  parameter int LANES = 8
) (
  input  logic                  clk,
  input  logic                  reset,
  input  logic [7:0]            split,
  input  logic                  entry_valid,
  input  logic                  entry_first,
  input  logic                  entry_color,
  input  logic [LANES-1:0]      entry_end,
  input  logic [7:0]            entry_beta,
  output logic [9:5]            line_valid,
  output logic [LANES-1:0]      product_end,
  output logic                  sum_first,
  output logic [LANES-1:0]      sum_end,
  output logic [7:0]            sum_pointer,
  output logic [7:0]            scale_beta,
  output logic [LANES-1:0]      lane_write,
  output logic [LANES-1:0][6:0] lane_target,
  output logic                  complete
);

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

  logic [7:0]            pointer;
  logic [7:0]            color_start;
  logic [7:0]            entry_limit;
  logic [7:0]            line_start;
  logic [8:0]            line_advance;
  logic [7:0]            pointer_next;
  logic [7:0]            target_limit;
  logic [LANES-1:0][6:0] target_next;
  logic [LANES-1:0]      write_next;

  logic [6:5]            first;
  logic [8:5]            color;
  logic [8:5][LANES-1:0] end_flags;
  logic [8:5][7:0]       beta;
  logic [8:5][7:0]       line_pointer;
  logic [6:5]            line_complete;

  // running spin pointer
  assign color_start = entry_color ? split : 8'd0;
  assign entry_limit = entry_color ? 8'd128 : split;
  assign line_start = entry_first ? color_start : pointer;
  assign line_advance = {1'b0, line_start} + 9'(ends_below(entry_end, LANES));
  assign pointer_next = (line_advance > 9'd128) ? 8'd128 : line_advance[7:0];

  always_ff @(posedge clk) begin
    if (reset) begin
      pointer <= '0;
    end else if (entry_valid) begin
      pointer <= pointer_next;
    end
  end

  // line pipeline
  always_ff @(posedge clk) begin
    if (reset) begin
      line_valid <= '0;
    end else begin
      line_valid <= {line_valid[8:5], entry_valid};
    end
  end

  always_ff @(posedge clk) begin
    first[5] <= entry_first;
    color[5] <= entry_color;
    end_flags[5] <= entry_end;
    beta[5] <= entry_beta;
    line_pointer[5] <= line_start;
    line_complete[5] <= pointer_next >= entry_limit;
    first[6] <= first[5];
    line_complete[6] <= line_complete[5];
    for (int stage = 6; stage <= 8; stage++) begin
      color[stage] <= color[stage-1];
      end_flags[stage] <= end_flags[stage-1];
      beta[stage] <= beta[stage-1];
      line_pointer[stage] <= line_pointer[stage-1];
    end
  end

  assign product_end = end_flags[5];
  assign sum_first = first[6];
  assign sum_end = end_flags[6];
  assign sum_pointer = line_pointer[6];
  assign scale_beta = beta[8];

  // color status
  always_ff @(posedge clk) begin
    if (reset) begin
      complete <= 1'b0;
    end else if (line_valid[6]) begin
      complete <= line_complete[6];
    end
  end

  // spin targets
  assign target_limit = color[8] ? 8'd128 : split;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [7:0] target;

    assign target = line_pointer[8] + 8'(ends_below(end_flags[8], lane));
    assign target_next[lane] = target[6:0];
    assign write_next[lane] = line_valid[8] && end_flags[8][lane] && (target < target_limit);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      lane_write <= '0;
    end else begin
      lane_write <= write_next;
    end
  end

  always_ff @(posedge clk) begin
    lane_target <= target_next;
  end

endmodule

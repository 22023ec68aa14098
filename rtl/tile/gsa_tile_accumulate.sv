module gsa_tile_accumulate #(
  parameter int LANES     = 8,
  parameter int SUM_WIDTH = 9
) (
  input  logic                            clk,
  input  logic                            reset,
  input  logic [LANES-1:0][1:0]           entry_group,
  input  logic [LANES-1:0][4:0]           entry_coupling,
  input  logic [LANES-1:0]                west_spin,
  input  logic [LANES-1:0]                local_spin,
  input  logic [LANES-1:0]                east_spin,
  input  logic [LANES-1:0]                product_end,
  input  logic                            sum_valid,
  input  logic                            sum_first,
  output logic [LANES-1:0][SUM_WIDTH-1:0] segment,
  output logic [LANES-1:0]                segment_open,
  output logic [11:0]                     line_accumulator
);

  // rows of the carry-save tree over the tail products
  localparam int TAIL_ROWS = 3 * LANES - 4;

  // lanes whose products belong to the list that is open at a lane
  function automatic logic [LANES-1:0] list_lanes(
    input logic [LANES-1:0] flags,
    input int               lane
  );
    logic [LANES-1:0] lanes;
    logic             reach;
    lanes = '0;
    reach = 1'b1;
    for (int below = LANES - 1; below >= 0; below--) begin
      if (below < lane) begin
        reach = reach & !flags[below];
      end
      if (below <= lane) begin
        lanes[below] = reach;
      end
    end
    return lanes;
  endfunction

  // three rows in, sum and carry out
  function automatic logic [1:0][11:0] compress(
    input logic [11:0] a,
    input logic [11:0] b,
    input logic [11:0] c
  );
    logic [1:0][11:0] result;
    result[0] = a ^ b ^ c;
    result[1] = ((a & b) | (a & c) | (b & c)) << 1;
    return result;
  endfunction

  logic [LANES-1:0][1:0]           group;
  logic [LANES-1:0][4:0]           coupling;
  logic [LANES-1:0][5:0]           product_next;
  logic [LANES-1:0][5:0]           product;
  logic [LANES-1:0][LANES-1:0]     members_next;
  logic [LANES-1:0][LANES-1:0]     members;
  logic [LANES-1:0]                tail_lanes;
  logic [TAIL_ROWS-1:0][11:0]      tail_rows;
  logic [1:0][11:0]                reduced;
  logic [11:0]                     tail_sum;
  logic [11:0]                     tail_carry;
  logic                            line_open;
  logic [LANES-1:0][SUM_WIDTH-1:0] segment_next;
  logic [LANES-1:1]                member_open;
  logic [LANES-1:1]                open_lanes;
  logic [11:0]                     accumulator;
  logic [11:0]                     accumulator_in;
  logic [11:0]                     accumulator_next;

  always_ff @(posedge clk) begin
    group <= entry_group;
    coupling <= entry_coupling;
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic                 spin;
    logic [5:0]           coupling_wide;
    logic [SUM_WIDTH-1:0] sum;

    // source select and product
    always_comb begin
      case (group[lane])
        2'd0: spin = local_spin[lane];
        2'd1: spin = west_spin[lane];
        2'd2: spin = east_spin[lane];
        default: spin = 1'b0;
      endcase
    end

    assign coupling_wide = {coupling[lane][4], coupling[lane]};
    assign product_next[lane] = spin ? coupling_wide : -coupling_wide;

    // list mask
    assign members_next[lane] = list_lanes(product_end, lane);

    // segmented sum without the accumulator
    always_comb begin
      sum = '0;
      for (int source = 0; source < LANES; source++) begin
        sum = sum + (members[lane][source] ? SUM_WIDTH'($signed(product[source])) : '0);
      end
    end

    assign segment_next[lane] = sum;

    // lane 0 always takes the accumulator
    if (lane > 0) begin : g_open
      assign member_open[lane] = members[lane][0];
    end
  end

  assign tail_lanes = list_lanes(product_end, LANES);

  // the tail of the line is reduced to two rows here, so that only one
  // carry-propagate add stays in the accumulator loop
  always_comb begin
    tail_rows = '0;
    reduced = '0;
    for (int source = 0; source < LANES; source++) begin
      tail_rows[source] = tail_lanes[source] ? 12'($signed(product_next[source])) : '0;
    end
    for (int step = 0; step < LANES - 2; step++) begin
      reduced = compress(tail_rows[3*step], tail_rows[3*step+1], tail_rows[3*step+2]);
      tail_rows[LANES+2*step] = reduced[0];
      tail_rows[LANES+2*step+1] = reduced[1];
    end
  end

  always_ff @(posedge clk) begin
    product <= product_next;
    members <= members_next;
    tail_sum <= tail_rows[TAIL_ROWS-2];
    tail_carry <= tail_rows[TAIL_ROWS-1];
    line_open <= tail_lanes[0];
  end

  // accumulator loop
  assign accumulator_in = sum_first ? '0 : accumulator;
  assign accumulator_next = tail_sum + tail_carry + (line_open ? accumulator_in : '0);

  always_ff @(posedge clk) begin
    if (reset) begin
      accumulator <= '0;
    end else if (sum_valid) begin
      accumulator <= accumulator_next;
    end
  end

  always_ff @(posedge clk) begin
    segment <= segment_next;
    line_accumulator <= accumulator_in;
    open_lanes <= member_open;
  end

  assign segment_open = {open_lanes, 1'b1};

endmodule

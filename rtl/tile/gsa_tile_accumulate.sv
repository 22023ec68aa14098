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
  input  logic                            sum_valid,
  input  logic                            sum_first,
  input  logic [LANES-1:0]                sum_end,
  output logic [LANES-1:0][SUM_WIDTH-1:0] segment,
  output logic [LANES-1:0]                segment_open,
  output logic [11:0]                     line_accumulator
);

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

  logic [LANES-1:0][1:0]           group;
  logic [LANES-1:0][4:0]           coupling;
  logic [LANES-1:0]                spin;
  logic [LANES-1:0][5:0]           product_next;
  logic [LANES-1:0][5:0]           product;
  logic [LANES-1:0][LANES-1:0]     members;
  logic [LANES-1:0][SUM_WIDTH-1:0] segment_next;
  logic [LANES-1:1]                open_lanes;
  logic [LANES-1:0]                tail_members;
  logic [11:0]                     tail;
  logic [11:0]                     accumulator;
  logic [11:0]                     accumulator_in;
  logic [11:0]                     accumulator_next;

  always_ff @(posedge clk) begin
    group <= entry_group;
    coupling <= entry_coupling;
  end

  // source select and product
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      case (group[lane])
        2'd0: spin[lane] = local_spin[lane];
        2'd1: spin[lane] = west_spin[lane];
        2'd2: spin[lane] = east_spin[lane];
        default: spin[lane] = 1'b0;
      endcase
      if (spin[lane]) begin
        product_next[lane] = {coupling[lane][4], coupling[lane]};
      end else begin
        product_next[lane] = -{coupling[lane][4], coupling[lane]};
      end
    end
  end

  always_ff @(posedge clk) begin
    product <= product_next;
  end

  // segmented sum without the accumulator
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      members[lane] = list_lanes(sum_end, lane);
      segment_next[lane] = '0;
      for (int source = 0; source < LANES; source++) begin
        segment_next[lane] = segment_next[lane] + (members[lane][source] ? SUM_WIDTH'($signed(product[source])) : '0);
      end
    end
  end

  // tail of the line and accumulator loop
  assign tail_members = list_lanes(sum_end, LANES);

  always_comb begin
    tail = '0;
    for (int source = 0; source < LANES; source++) begin
      tail = tail + (tail_members[source] ? 12'($signed(product[source])) : '0);
    end
  end

  assign accumulator_in = sum_first ? '0 : accumulator;
  assign accumulator_next = tail + (tail_members[0] ? accumulator_in : '0);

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
    for (int lane = 1; lane < LANES; lane++) begin
      open_lanes[lane] <= members[lane][0];
    end
  end

  assign segment_open = {open_lanes, 1'b1};

endmodule

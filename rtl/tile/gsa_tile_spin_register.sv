module gsa_tile_spin_register #(
  parameter int LANES = 8
) (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  write_valid,
  input  logic [1:0]            write_quarter,
  input  logic [31:0]           write_data,
  input  logic [LANES-1:0]      lane_write,
  input  logic [LANES-1:0][6:0] lane_target,
  input  logic [LANES-1:0]      lane_spin,
  output logic [127:0]          spins
);

  logic [127:0] update_hit;
  logic [127:0] update_value;
  logic         select;

  // lane to spin decode, targets of one line differ
  always_comb begin
    update_hit = '0;
    update_value = '0;
    select = 1'b0;
    for (int spin = 0; spin < 128; spin++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        select = lane_write[lane] && (lane_target[lane] == 7'(spin));
        update_hit[spin] = update_hit[spin] | select;
        update_value[spin] = update_value[spin] | (select & lane_spin[lane]);
      end
    end
  end

  // a configuration write wins over an update
  always_ff @(posedge clk) begin
    for (int spin = 0; spin < 128; spin++) begin
      if (reset) begin
        spins[spin] <= 1'b0;
      end else if (write_valid && (write_quarter == 2'(spin / 32))) begin
        spins[spin] <= write_data[spin % 32];
      end else if (update_hit[spin]) begin
        spins[spin] <= update_value[spin];
      end
    end
  end

endmodule

module gsa_tile #(
  parameter int LANES = 8
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic [16*LANES-1:0] cpl_line,
  input  logic                cpl_valid,
  input  logic                cpl_first,
  input  logic                cpl_color,
  input  logic [7:0]          cpl_beta,
  input  logic                cfg_valid,
  input  logic [1:0]          cfg_sel,
  input  logic [6:0]          cfg_addr,
  input  logic [31:0]         cfg_data,
  output logic [127:0]        spin_out,
  output logic                stat_active,
  output logic                stat_complete,
  input  logic                scan_en,
  input  logic                test_mode,
  input  logic [7:0]          scan_in,
  output logic [7:0]          scan_out,
  input  logic [127:0]        halo_west_in,
  output logic [127:0]        halo_west_out,
  input  logic [127:0]        halo_east_in,
  output logic [127:0]        halo_east_out
);

  localparam int SUM_WIDTH = 6 + $clog2(LANES);

  logic                            reset;
  logic                            test_enable;
  logic                            cfg_accept;
  logic                            bias_write;
  logic                            spin_write;
  logic                            state_write;
  logic                            split_write;
  logic                            split_clk;
  logic [7:0]                      split;
  logic                            pipeline_enable;
  logic                            entry_clk;
  logic                            control_clk;
  logic                            sum_clk;
  logic [1:0]                      update_clk;

  logic                            entry_valid;
  logic                            entry_first;
  logic                            entry_color;
  logic [7:0]                      entry_beta;
  logic [LANES-1:0][6:0]           entry_index;
  logic [LANES-1:0][1:0]           entry_group;
  logic [LANES-1:0][4:0]           entry_coupling;
  logic [LANES-1:0]                entry_end;

  logic [LANES-1:0]                west_spin;
  logic [LANES-1:0]                local_spin;
  logic [LANES-1:0]                east_spin;
  logic [9:5]                      line_valid;
  logic [LANES-1:0]                product_end;
  logic                            sum_first;
  logic [LANES-1:0]                sum_end;
  logic [7:0]                      sum_pointer;
  logic [7:0]                      scale_beta;
  logic [LANES-1:0][SUM_WIDTH-1:0] segment;
  logic [LANES-1:0]                segment_open;
  logic [11:0]                     line_accumulator;
  logic [LANES-1:0][7:0]           lane_bias;
  logic [LANES-1:0][6:0]           threshold;
  logic [LANES-1:0]                lane_spin;
  logic [LANES-1:0]                lane_write;
  logic [LANES-1:0][6:0]           lane_target;
  logic [127:0]                    spins;

  // The reset is registered once to take its fanout off the port, so the
  // tile enters and leaves reset one cycle after rst_n.
  always_ff @(posedge clk) begin
    reset <= !rst_n;
  end

  assign test_enable = scan_en | test_mode;

  // the chains are stitched in the layout
  assign scan_out = '0;

  // configuration decode, no write is taken during the reset
  assign cfg_accept = cfg_valid && !reset;
  assign bias_write = cfg_accept && (cfg_sel == 2'd0);
  assign spin_write = cfg_accept && (cfg_sel == 2'd1);
  assign state_write = cfg_accept && (cfg_sel == 2'd2);
  assign split_write = cfg_accept && (cfg_sel == 2'd3);

  // color split
  gsa_clock_gate u_split_gate (
    .clk         (clk),
    .enable      (split_write | reset),
    .test_enable (test_enable),
    .gated_clk   (split_clk)
  );

  always_ff @(posedge split_clk) begin
    if (reset) begin
      split <= 8'd64;
    end else if (cfg_data[7:0] > 8'd128) begin
      split <= 8'd128;
    end else begin
      split <= cfg_data[7:0];
    end
  end

  // lane pipeline gates
  assign pipeline_enable = reset | cpl_valid | entry_valid | (|line_valid);

  // the pipeline is split over several gates on one enable, because a single gate for
  // its thousand registers put three buffer levels under it
  gsa_clock_gate u_entry_gate (
    .clk         (clk),
    .enable      (pipeline_enable),
    .test_enable (test_enable),
    .gated_clk   (entry_clk)
  );

  gsa_clock_gate u_control_gate (
    .clk         (clk),
    .enable      (pipeline_enable),
    .test_enable (test_enable),
    .gated_clk   (control_clk)
  );

  gsa_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (pipeline_enable),
    .test_enable (test_enable),
    .gated_clk   (sum_clk)
  );

  for (genvar half = 0; half < 2; half++) begin : g_update_gate
    gsa_clock_gate u_gate (
      .clk         (clk),
      .enable      (pipeline_enable),
      .test_enable (test_enable),
      .gated_clk   (update_clk[half])
    );
  end

  // lane entry register
  always_ff @(posedge entry_clk) begin
    if (reset) begin
      entry_valid <= 1'b0;
    end else begin
      entry_valid <= cpl_valid;
    end
  end

  always_ff @(posedge entry_clk) begin
    entry_first <= cpl_first;
    entry_color <= cpl_color;
    entry_beta <= cpl_beta;
    for (int lane = 0; lane < LANES; lane++) begin
      entry_index[lane] <= cpl_line[16*lane +: 7];
      entry_group[lane] <= cpl_line[16*lane+7 +: 2];
      entry_coupling[lane] <= cpl_line[16*lane+9 +: 5];
      entry_end[lane] <= cpl_line[16*lane+14];
    end
  end

  // gather by source group
  gsa_tile_halo #(
    .LANES (LANES)
  ) u_west (
    .clk          (clk),
    .pipeline_clk (entry_clk),
    .reset        (reset),
    .halo_in      (halo_west_in),
    .index        (entry_index),
    .gathered     (west_spin)
  );

  gsa_tile_gather #(
    .LANES (LANES)
  ) u_local (
    .clk      (entry_clk),
    .source   (spins),
    .index    (entry_index),
    .gathered (local_spin)
  );

  gsa_tile_halo #(
    .LANES (LANES)
  ) u_east (
    .clk          (clk),
    .pipeline_clk (entry_clk),
    .reset        (reset),
    .halo_in      (halo_east_in),
    .index        (entry_index),
    .gathered     (east_spin)
  );

  // pointer, targets and status
  gsa_tile_control #(
    .LANES (LANES)
  ) u_control (
    .clk         (control_clk),
    .reset       (reset),
    .split       (split),
    .entry_valid (entry_valid),
    .entry_first (entry_first),
    .entry_color (entry_color),
    .entry_end   (entry_end),
    .entry_beta  (entry_beta),
    .line_valid  (line_valid),
    .product_end (product_end),
    .sum_first   (sum_first),
    .sum_end     (sum_end),
    .sum_pointer (sum_pointer),
    .scale_beta  (scale_beta),
    .lane_write  (lane_write),
    .lane_target (lane_target),
    .complete    (stat_complete)
  );

  // product, segmented sum and accumulator
  gsa_tile_accumulate #(
    .LANES     (LANES),
    .SUM_WIDTH (SUM_WIDTH)
  ) u_accumulate (
    .clk              (sum_clk),
    .reset            (reset),
    .entry_group      (entry_group),
    .entry_coupling   (entry_coupling),
    .west_spin        (west_spin),
    .local_spin       (local_spin),
    .east_spin        (east_spin),
    .product_end      (product_end),
    .sum_valid        (line_valid[6]),
    .sum_first        (sum_first),
    .segment          (segment),
    .segment_open     (segment_open),
    .line_accumulator (line_accumulator)
  );

  gsa_tile_bias_file #(
    .LANES (LANES)
  ) u_bias_file (
    .clk          (clk),
    .pipeline_clk (control_clk),
    .test_enable  (test_enable),
    .write_valid  (bias_write),
    .write_word   (cfg_addr[6:2]),
    .write_data   (cfg_data),
    .line_pointer (sum_pointer),
    .line_end     (sum_end),
    .lane_bias    (lane_bias)
  );

  // update lanes
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    gsa_tile_update #(
      .SUM_WIDTH (SUM_WIDTH)
    ) u_update (
      .clk              (update_clk[2*lane/LANES]),
      .segment          (segment[lane]),
      .segment_open     (segment_open[lane]),
      .line_accumulator (line_accumulator),
      .bias             (lane_bias[lane]),
      .beta             (scale_beta),
      .threshold        (threshold[lane]),
      .spin             (lane_spin[lane])
    );

    gsa_tile_generator u_generator (
      .clk         (clk),
      .reset       (reset),
      .test_enable (test_enable),
      .load        (state_write && (cfg_addr[3:0] == 4'(lane))),
      .seed        (cfg_data),
      .step        (lane_write[lane]),
      .threshold   (threshold[lane])
    );
  end

  // spin register
  gsa_tile_spin_register #(
    .LANES (LANES)
  ) u_spins (
    .clk           (clk),
    .reset         (reset),
    .write_valid   (spin_write),
    .write_quarter (cfg_addr[6:5]),
    .write_data    (cfg_data),
    .lane_write    (lane_write),
    .lane_target   (lane_target),
    .lane_spin     (lane_spin),
    .spins         (spins)
  );

  assign spin_out = spins;
  assign halo_west_out = spins;
  assign halo_east_out = spins;

  assign stat_active = entry_valid | (|line_valid);

endmodule

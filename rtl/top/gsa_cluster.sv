module gsa_cluster #(
  parameter int LANES = 8
) (
  input  logic        clk,
  input  logic        host_clk,
  input  logic        rst_n,
  input  logic        host_rst_n,

  input  logic [63:0] host_in_data,
  input  logic        host_in_valid,
  output logic        host_in_ready,
  output logic [63:0] host_out_data,
  output logic        host_out_valid,
  input  logic        host_out_ready,

  output logic        stat_busy,
  output logic        stat_done,
  output logic        stat_error,

  input  logic        scan_en,
  input  logic        test_mode,
  // chain 8 is stitched in the layout through the host_clk flops
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [8:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [8:0]  scan_out
);

  localparam int TILES = 16;
  localparam int PAIRS = TILES / 2;
  localparam int STAGES = PAIRS / 2;
  localparam int FIFO_ADDRESS_WIDTH = 3;
  localparam int LINE_WIDTH = 18;

  // control band
  logic                             core_reset;
  logic                             status_reset;
  logic                             stream_reset;
  logic                             status_taken;
  logic                             in_valid;
  logic [63:0]                      in_data;
  logic                             in_pop;
  logic                             out_open;
  logic [FIFO_ADDRESS_WIDTH:0]      out_count;
  logic                             out_push;
  logic [63:0]                      out_data;

  logic                             read_start;
  logic                             read_spins;
  logic [3:0]                       read_tile;
  logic [7:0]                       read_first;
  logic [9:0]                       read_words;
  logic                             read_done;
  logic                             read_push;
  logic [63:0]                      read_data;
  logic                             read_request_valid;
  logic [1:0]                       read_request_kind;
  logic [3:0]                       read_request_tile;
  logic [1:0]                       read_request_select;
  logic [7:0]                       read_request_address;

  logic                             seed_start;
  logic [31:0]                      seed_value;
  logic                             seeding;
  logic                             seeded;
  logic                             seed_done;
  logic                             seed_write_valid;
  logic [3:0]                       seed_write_tile;
  logic [3:0]                       seed_write_lane;
  logic [31:0]                      seed_write_state;

  logic                             anneal_start;
  logic [15:0]                      anneal_per_entry;
  logic [5:0]                       anneal_last;
  logic [8:0]                       line_count_0;
  logic [8:0]                       line_count_1;
  logic                             anneal_running;
  logic                             anneal_issued;
  logic                             anneal_busy;
  logic                             anneal_done;
  logic [15:0]                      sweeps;
  logic [5:0]                       sweep_entry;
  logic                             underrun;

  logic                             schedule_write;
  logic [5:0]                       schedule_base;
  logic [63:0]                      schedule_data;
  logic [2:0]                       schedule_word;
  logic [63:0]                      schedule_read;
  logic [5:0]                       beta_index;
  logic [7:0]                       beta;

  logic                             line_valid;
  logic                             line_read;
  logic                             line_first;
  logic                             line_color;
  logic [7:0]                       line_address;
  logic [7:0]                       line_beta;

  logic [1:0]                       bus_valid;
  logic [1:0]                       bus_kind;
  logic [3:0]                       bus_tile;
  logic [1:0]                       bus_select;
  logic [7:0]                       bus_address;
  logic [63:0]                      bus_data;

  // row chains, indexed by pair from west to east
  logic [PAIRS-1:0]                 chain_reset;
  logic [PAIRS-1:0]                 pair_reset;
  logic [PAIRS-1:0][1:0]            chain_line_control;
  logic [PAIRS-1:0][LINE_WIDTH-1:0] chain_line_data;
  logic [PAIRS-1:0][1:0]            issue_control;
  logic [PAIRS-1:0][LINE_WIDTH-1:0] issue_data;
  logic [PAIRS-1:0]                 chain_bus_valid;
  logic [PAIRS-1:0][1:0]            chain_bus_kind;
  logic [PAIRS-1:0][3:0]            chain_bus_tile;
  logic [PAIRS-1:0][1:0]            chain_bus_select;
  logic [PAIRS-1:0][7:0]            chain_bus_address;
  logic [PAIRS-1:0][63:0]           chain_bus_data;
  logic [PAIRS-1:0]                 chain_complete;
  logic [PAIRS-1:0]                 chain_return_valid;
  logic [PAIRS-1:0]                 chain_return_spin;
  logic [PAIRS-1:0][3:0]            chain_return_tile;
  logic [PAIRS-1:0]                 chain_return_half;
  logic [PAIRS-1:0][63:0]           chain_return_data;

  // tile row
  logic [TILES-1:0]                 tile_rst_n;
  logic [TILES-1:0][16*LANES-1:0]   cpl_line;
  logic [TILES-1:0]                 cpl_valid;
  logic [TILES-1:0]                 cpl_first;
  logic [TILES-1:0]                 cpl_color;
  logic [TILES-1:0][7:0]            cpl_beta;
  logic [TILES-1:0]                 cfg_valid;
  logic [TILES-1:0][1:0]            cfg_sel;
  logic [TILES-1:0][6:0]            cfg_addr;
  logic [TILES-1:0][31:0]           cfg_data;
  logic [TILES-1:0][127:0]          spin_out;
  logic [TILES-1:0]                 stat_complete;
  logic [TILES:0][7:0]              scan_chain;
  logic [TILES-1:0][127:0]          halo_west_in;
  logic [TILES-1:0][127:0]          halo_east_in;
  // the outer halo outputs of the end tiles stay open
  /* verilator lint_off UNUSEDSIGNAL */
  logic [TILES-1:0][127:0]          halo_west_out;
  logic [TILES-1:0][127:0]          halo_east_out;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [TILES-1:0]                 insert_valid;
  logic [TILES-1:0][63:0]           insert_data;

  gsa_host_if #(
    .FIFO_ADDRESS_WIDTH (FIFO_ADDRESS_WIDTH)
  ) u_host_if (
    .host_clk       (host_clk),
    .host_rst_n     (host_rst_n),
    .host_in_data   (host_in_data),
    .host_in_valid  (host_in_valid),
    .host_in_ready  (host_in_ready),
    .host_out_data  (host_out_data),
    .host_out_valid (host_out_valid),
    .host_out_ready (host_out_ready),
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .core_reset     (core_reset),
    .status_reset   (status_reset),
    .stream_reset   (stream_reset),
    .in_valid       (in_valid),
    .in_data        (in_data),
    .in_pop         (in_pop),
    .out_open       (out_open),
    .out_count      (out_count),
    .out_push       (out_push),
    .out_data       (out_data),
    .status_taken   (status_taken)
  );

  gsa_packet_decoder #(
    .LANES              (LANES),
    .FIFO_ADDRESS_WIDTH (FIFO_ADDRESS_WIDTH)
  ) u_packet_decoder (
    .clk                  (clk),
    .reset                (core_reset),
    .stream_reset         (stream_reset),
    .status_reset         (status_reset),
    .test_enable          (scan_en),
    .in_valid             (in_valid),
    .in_data              (in_data),
    .in_pop               (in_pop),
    .out_open             (out_open),
    .out_count            (out_count),
    .out_push             (out_push),
    .out_data             (out_data),
    .status_taken         (status_taken),
    .read_start           (read_start),
    .read_spins           (read_spins),
    .read_tile            (read_tile),
    .read_first           (read_first),
    .read_words           (read_words),
    .read_done            (read_done),
    .read_push            (read_push),
    .read_data            (read_data),
    .read_request_valid   (read_request_valid),
    .read_request_kind    (read_request_kind),
    .read_request_tile    (read_request_tile),
    .read_request_select  (read_request_select),
    .read_request_address (read_request_address),
    .seed_start           (seed_start),
    .seed_value           (seed_value),
    .seeding              (seeding),
    .seeded               (seeded),
    .seed_done            (seed_done),
    .seed_write_valid     (seed_write_valid),
    .seed_write_tile      (seed_write_tile),
    .seed_write_lane      (seed_write_lane),
    .seed_write_state     (seed_write_state),
    .anneal_start         (anneal_start),
    .anneal_per_entry     (anneal_per_entry),
    .anneal_last          (anneal_last),
    .line_count_0         (line_count_0),
    .line_count_1         (line_count_1),
    .anneal_running       (anneal_running),
    .anneal_issued        (anneal_issued),
    .anneal_busy          (anneal_busy),
    .anneal_done          (anneal_done),
    .sweeps               (sweeps),
    .sweep_entry          (sweep_entry),
    .underrun             (underrun),
    .schedule_write       (schedule_write),
    .schedule_base        (schedule_base),
    .schedule_data        (schedule_data),
    .schedule_word        (schedule_word),
    .schedule_read        (schedule_read),
    .bus_valid            (bus_valid),
    .bus_kind             (bus_kind),
    .bus_tile             (bus_tile),
    .bus_select           (bus_select),
    .bus_address          (bus_address),
    .bus_data             (bus_data),
    .stat_error           (stat_error)
  );

  gsa_schedule u_schedule (
    .clk         (clk),
    .reset       (core_reset),
    .test_enable (scan_en),
    .write_valid (schedule_write),
    .write_base  (schedule_base),
    .write_data  (schedule_data),
    .beta_index  (beta_index),
    .beta        (beta),
    .read_word   (schedule_word),
    .read_data   (schedule_read)
  );

  gsa_seeder #(
    .LANES (LANES)
  ) u_seeder (
    .clk         (clk),
    .reset       (core_reset),
    .start       (seed_start),
    .seed        (seed_value),
    .seeding     (seeding),
    .seeded      (seeded),
    .done        (seed_done),
    .write_valid (seed_write_valid),
    .write_tile  (seed_write_tile),
    .write_lane  (seed_write_lane),
    .write_state (seed_write_state)
  );

  gsa_sequencer #(
    .ISSUE_LEAD (STAGES)
  ) u_sequencer (
    .clk          (clk),
    .reset        (core_reset),
    .status_reset (status_reset),
    .start        (anneal_start),
    .per_entry    (anneal_per_entry),
    .last_entry   (anneal_last),
    .line_count_0 (line_count_0),
    .line_count_1 (line_count_1),
    .seeding      (seeding),
    .beta_index   (beta_index),
    .beta         (beta),
    .line_valid   (line_valid),
    .line_read    (line_read),
    .line_first   (line_first),
    .line_color   (line_color),
    .line_address (line_address),
    .line_beta    (line_beta),
    .complete     ({chain_complete[STAGES], chain_complete[STAGES-1]}),
    .running      (anneal_running),
    .issued       (anneal_issued),
    .anneal_busy  (anneal_busy),
    .anneal_done  (anneal_done),
    .sweeps       (sweeps),
    .sweep_entry  (sweep_entry),
    .underrun     (underrun),
    .stat_busy    (stat_busy),
    .stat_done    (stat_done)
  );

  gsa_readout #(
    .LANES              (LANES),
    .FIFO_ADDRESS_WIDTH (FIFO_ADDRESS_WIDTH)
  ) u_readout (
    .clk             (clk),
    .reset           (stream_reset),
    .start           (read_start),
    .spins           (read_spins),
    .tile            (read_tile),
    .first_line      (read_first),
    .words           (read_words),
    .done            (read_done),
    .out_count       (out_count),
    .request_valid   (read_request_valid),
    .request_kind    (read_request_kind),
    .request_tile    (read_request_tile),
    .request_select  (read_request_select),
    .request_address (read_request_address),
    .return_valid    ({chain_return_valid[STAGES], chain_return_valid[STAGES-1]}),
    .return_data     ({chain_return_data[STAGES], chain_return_data[STAGES-1]}),
    .push            (read_push),
    .push_data       (read_data)
  );

  // column pairs, west half fed westward and east half eastward from the centre
  for (genvar pair = 0; pair < PAIRS; pair++) begin : g_pair
    localparam bit WEST = pair < STAGES;
    localparam int INNER = WEST ? pair + 1 : pair - 1;
    localparam int OUTER = WEST ? pair - 1 : pair + 1;
    localparam int DISTANCE = WEST ? STAGES - pair : pair - STAGES + 1;
    localparam bit CENTRE = DISTANCE == 1;
    localparam bit FAR = DISTANCE == STAGES;
    localparam int SIDE = WEST ? 0 : 1;

    logic                  reset_in;
    logic [1:0]            line_control_in;
    logic [LINE_WIDTH-1:0] line_data_in;
    logic                  bus_valid_in;
    logic [1:0]            bus_kind_in;
    logic [3:0]            bus_tile_in;
    logic [1:0]            bus_select_in;
    logic [7:0]            bus_address_in;
    logic [63:0]           bus_data_in;
    logic                  complete_in;
    logic                  return_valid_in;
    logic                  return_spin_in;
    logic [3:0]            return_tile_in;
    logic                  return_half_in;
    logic [63:0]           return_data_in;

    if (CENTRE) begin : g_centre
      assign reset_in = core_reset;
      assign line_control_in = {line_valid, line_read};
      assign line_data_in = {line_first, line_color, line_address, line_beta};
      assign bus_valid_in = bus_valid[SIDE];
      assign bus_kind_in = bus_kind;
      assign bus_tile_in = bus_tile;
      assign bus_select_in = bus_select;
      assign bus_address_in = bus_address;
      assign bus_data_in = bus_data;
    end else begin : g_inner
      assign reset_in = chain_reset[INNER];
      assign line_control_in = chain_line_control[INNER];
      assign line_data_in = chain_line_data[INNER];
      assign bus_valid_in = chain_bus_valid[INNER];
      assign bus_kind_in = chain_bus_kind[INNER];
      assign bus_tile_in = chain_bus_tile[INNER];
      assign bus_select_in = chain_bus_select[INNER];
      assign bus_address_in = chain_bus_address[INNER];
      assign bus_data_in = chain_bus_data[INNER];
    end

    // spin reads turn round at the row end and collect their words on the way back
    if (FAR) begin : g_far
      assign complete_in = 1'b1;
      assign return_valid_in = chain_bus_valid[pair] && (chain_bus_kind[pair] == 2'd3);
      assign return_spin_in = return_valid_in;
      assign return_tile_in = chain_bus_tile[pair];
      assign return_half_in = chain_bus_select[pair][0];
      assign return_data_in = '0;
    end else begin : g_outer
      assign complete_in = chain_complete[OUTER];
      assign return_valid_in = chain_return_valid[OUTER];
      assign return_spin_in = chain_return_spin[OUTER];
      assign return_tile_in = chain_return_tile[OUTER];
      assign return_half_in = chain_return_half[OUTER];
      assign return_data_in = chain_return_data[OUTER];
    end

    gsa_row_stage #(
      .LINE_WIDTH (LINE_WIDTH),
      .DELAY      (STAGES - DISTANCE)
    ) u_row_stage (
      .clk              (clk),
      .test_enable      (scan_en),
      .reset_in         (reset_in),
      .reset_out        (chain_reset[pair]),
      .pair_reset       (pair_reset[pair]),
      .line_control_in  (line_control_in),
      .line_data_in     (line_data_in),
      .line_control_out (chain_line_control[pair]),
      .line_data_out    (chain_line_data[pair]),
      .issue_control    (issue_control[pair]),
      .issue_data       (issue_data[pair]),
      .bus_valid_in     (bus_valid_in),
      .bus_kind_in      (bus_kind_in),
      .bus_tile_in      (bus_tile_in),
      .bus_select_in    (bus_select_in),
      .bus_address_in   (bus_address_in),
      .bus_data_in      (bus_data_in),
      .bus_valid_out    (chain_bus_valid[pair]),
      .bus_kind_out     (chain_bus_kind[pair]),
      .bus_tile_out     (chain_bus_tile[pair]),
      .bus_select_out   (chain_bus_select[pair]),
      .bus_address_out  (chain_bus_address[pair]),
      .bus_data_out     (chain_bus_data[pair]),
      .complete_in      (complete_in),
      .tile_complete    (stat_complete[2*pair +: 2]),
      .complete_out     (chain_complete[pair]),
      .return_valid_in  (return_valid_in),
      .return_spin_in   (return_spin_in),
      .return_tile_in   (return_tile_in),
      .return_half_in   (return_half_in),
      .return_data_in   (return_data_in),
      .insert_valid     ({insert_valid[2*pair+1], insert_valid[2*pair]}),
      .insert_data      ({insert_data[2*pair+1], insert_data[2*pair]}),
      .return_valid_out (chain_return_valid[pair]),
      .return_spin_out  (chain_return_spin[pair]),
      .return_tile_out  (chain_return_tile[pair]),
      .return_half_out  (chain_return_half[pair]),
      .return_data_out  (chain_return_data[pair])
    );

    for (genvar side = 0; side < 2; side++) begin : g_column
      localparam int TILE = 2 * pair + side;

      gsa_column #(
        .LANES (LANES),
        .TILE  (TILE)
      ) u_column (
        .clk           (clk),
        .reset         (pair_reset[pair]),
        .issue_control (issue_control[pair]),
        .issue_data    (issue_data[pair]),
        .bus_valid     (bus_valid_in),
        .bus_kind      (bus_kind_in),
        .bus_tile      (bus_tile_in),
        .bus_select    (bus_select_in),
        .bus_address   (bus_address_in),
        .stage_data    (chain_bus_data[pair]),
        .return_spin   (return_spin_in),
        .return_tile   (return_tile_in),
        .return_half   (return_half_in),
        .insert_valid  (insert_valid[TILE]),
        .insert_data   (insert_data[TILE]),
        .tile_rst_n    (tile_rst_n[TILE]),
        .cpl_line      (cpl_line[TILE]),
        .cpl_valid     (cpl_valid[TILE]),
        .cpl_first     (cpl_first[TILE]),
        .cpl_color     (cpl_color[TILE]),
        .cpl_beta      (cpl_beta[TILE]),
        .cfg_valid     (cfg_valid[TILE]),
        .spin_out      (spin_out[TILE])
      );

      assign cfg_sel[TILE] = chain_bus_select[pair];
      assign cfg_addr[TILE] = chain_bus_address[pair][6:0];
      assign cfg_data[TILE] = chain_bus_data[pair][31:0];
    end
  end

  // halo links between neighbours, open ends tied low
  for (genvar tile = 0; tile < TILES; tile++) begin : g_halo
    if (tile == 0) begin : g_west_end
      assign halo_west_in[tile] = '0;
    end else begin : g_west_link
      assign halo_west_in[tile] = halo_east_out[tile-1];
    end
    if (tile == TILES - 1) begin : g_east_end
      assign halo_east_in[tile] = '0;
    end else begin : g_east_link
      assign halo_east_in[tile] = halo_west_out[tile+1];
    end
  end

  // scan chain k runs through every tile from west to east
  assign scan_chain[0] = scan_in[7:0];
  assign scan_out = {1'b0, scan_chain[TILES]};

  // the sequencer counts the tile pipeline itself, so stat_active is left open
  /* verilator lint_off PINCONNECTEMPTY */
  // the tile is hardened at its own LANES, which the top's must equal
  gsa_tile u_tile [TILES-1:0] (
    .clk           (clk),
    .rst_n         (tile_rst_n),
    .cpl_line      (cpl_line),
    .cpl_valid     (cpl_valid),
    .cpl_first     (cpl_first),
    .cpl_color     (cpl_color),
    .cpl_beta      (cpl_beta),
    .cfg_valid     (cfg_valid),
    .cfg_sel       (cfg_sel),
    .cfg_addr      (cfg_addr),
    .cfg_data      (cfg_data),
    .spin_out      (spin_out),
    .stat_active   (),
    .stat_complete (stat_complete),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_chain[TILES-1:0]),
    .scan_out      (scan_chain[TILES:1]),
    .halo_west_in  (halo_west_in),
    .halo_west_out (halo_west_out),
    .halo_east_in  (halo_east_in),
    .halo_east_out (halo_east_out)
  );
  /* verilator lint_on PINCONNECTEMPTY */

endmodule

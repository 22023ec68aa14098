`timescale 1ns/1ps

module gsa_tile_tb;

  // the tile's own lane count, which the testbench must match
  localparam int LANES  = 8;
  localparam int SWEEPS = 6;

  localparam int WIDTH = 16 * LANES;
  localparam int GAP   = 7;

  localparam int NORMAL   = 0;
  localparam int UNDERRUN = 1;
  localparam int WRAP     = 2;
  localparam int COLLIDE  = 3;
  localparam int PROBE    = 4;
  localparam int FLOOD    = 5;

  // logistic threshold table, entries 0 to 63
  localparam int THRESHOLD [64] = '{
    -39, -30, -26, -23, -21, -19, -18, -17, -16, -14, -14, -13, -12, -11, -10, -10,
     -9,  -8,  -8,  -7,  -7,  -6,  -5,  -5,  -4,  -4,  -3,  -3,  -2,  -2,  -1,  -1,
      0,   0,   1,   1,   2,   2,   3,   3,   4,   4,   5,   6,   6,   7,   7,   8,
      9,   9,  10,  11,  12,  13,  13,  15,  16,  17,  18,  20,  22,  25,  29,  38
  };

  logic               clk;
  logic               rst_n;
  logic [WIDTH-1:0]   cpl_line;
  logic               cpl_valid;
  logic               cpl_first;
  logic               cpl_color;
  logic [7:0]         cpl_beta;
  logic               cfg_valid;
  logic [1:0]         cfg_sel;
  logic [6:0]         cfg_addr;
  logic [31:0]        cfg_data;
  logic [127:0]       spin_out;
  logic               stat_active;
  logic               stat_complete;
  logic [7:0]         scan_out;
  logic [127:0]       west;
  logic [127:0]       east;
  logic [127:0]       halo_west_out;
  logic [127:0]       halo_east_out;

  gsa_tile dut (
    .clk           (clk),
    .rst_n         (rst_n),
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
    .stat_active   (stat_active),
    .stat_complete (stat_complete),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (8'h00),
    .scan_out      (scan_out),
    .halo_west_in  (west),
    .halo_west_out (halo_west_out),
    .halo_east_in  (east),
    .halo_east_out (halo_east_out)
  );

  // model state
  logic [127:0] model_spins;
  logic [7:0]   model_bias [128];
  logic [31:0]  model_state [LANES];
  int           model_split;
  logic [11:0]  model_acc;
  int           model_ptr;

  // scheduled checks, keyed by the number of clock edges
  logic [127:0] expected_spins [int];
  bit           expected_complete [int];
  int           cycle;
  logic [5:0]   recent;
  bit           active_check;
  int           passed;
  int           failed;

  real period_ns = 1.0;
  int  seed = 1;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // watchdog
  initial begin
    #(200000.0 * period_ns);
    $display("BENCH FAIL: watchdog at edge %0d", cycle);
    $finish;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  function automatic logic [31:0] xorshift(input logic [31:0] state);
    logic [31:0] r;
    r = state;
    r = r ^ (r << 13);
    r = r ^ (r >> 17);
    r = r ^ (r << 5);
    return r;
  endfunction

  function automatic void check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 20) begin
        $display("FAIL at edge %0d: %s", cycle, what);
      end
    end
  endfunction

  // checks made after every clock edge
  task automatic edge_checks(input bit captured);
    recent = {recent[4:0], captured};
    if (active_check) begin
      check(stat_active == (|recent), $sformatf("stat_active %0b, expected %0b", stat_active, |recent));
    end
    check(halo_west_out == spin_out && halo_east_out == spin_out, "halo outputs differ from spin_out");
    if (expected_spins.exists(cycle)) begin
      check(spin_out == expected_spins[cycle], $sformatf("spins %h, expected %h", spin_out, expected_spins[cycle]));
      expected_spins.delete(cycle);
    end
    if (expected_complete.exists(cycle)) begin
      check(stat_complete == expected_complete[cycle], $sformatf("stat_complete %0b, expected %0b", stat_complete, expected_complete[cycle]));
      expected_complete.delete(cycle);
    end
  endtask

  // the line fields carry junk whenever cpl_valid is low
  task automatic drop_line();
    cpl_valid = 1'b0;
    cpl_first = 1'($urandom);
    cpl_color = 1'($urandom);
    cpl_beta = 8'($urandom);
    for (int lane = 0; lane < LANES; lane++) begin
      cpl_line[16*lane +: 16] = 16'($urandom);
    end
  endtask

  task automatic idle(input int cycles);
    for (int count = 0; count < cycles; count++) begin
      @(negedge clk);
      edge_checks(cpl_valid);
      drop_line();
      cfg_valid = 1'b0;
    end
  endtask

  task automatic cfg_write(input logic [1:0] sel, input logic [6:0] addr, input logic [31:0] data);
    @(negedge clk);
    edge_checks(cpl_valid);
    drop_line();
    cfg_valid = 1'b1;
    cfg_sel = sel;
    cfg_addr = addr;
    cfg_data = data;
  endtask

  // small biases keep the field near the thresholds, where an error in
  // the sum shows up in the spins
  task automatic write_biases(input bit compact);
    logic [31:0] word;
    for (int address = 0; address < 32; address++) begin
      word = $urandom;
      for (int part = 0; part < 4; part++) begin
        if (compact) begin
          word[8*part +: 8] = 8'($urandom_range(0, 12) - 6);
        end
        model_bias[4*address+part] = word[8*part +: 8];
      end
      cfg_write(2'd0, {5'(address), 2'($urandom)}, word);
    end
  endtask

  task automatic write_spins();
    logic [31:0] word;
    for (int quarter = 0; quarter < 4; quarter++) begin
      word = $urandom;
      model_spins[32*quarter +: 32] = word;
      cfg_write(2'd1, {2'(quarter), 5'($urandom)}, word);
    end
  endtask

  // seeds every lane, then writes lanes that do not exist
  task automatic write_states();
    logic [31:0] word;
    for (int lane = 0; lane < LANES; lane++) begin
      word = $urandom;
      if (word == 0) begin
        word = 32'h6D2B79F5;
      end
      model_state[lane] = word;
      cfg_write(2'd2, {3'($urandom), 4'(lane)}, word);
    end
    for (int lane = LANES; lane < 16; lane++) begin
      cfg_write(2'd2, {3'($urandom), 4'(lane)}, $urandom);
    end
  endtask

  task automatic write_split(input int value);
    model_split = (value > 128) ? 128 : value;
    cfg_write(2'd3, 7'($urandom), {24'($urandom), 8'(value)});
  endtask

  // an entry that reads a spin of the other color, or an index that reads 0
  function automatic logic [8:0] pick_index(input int color);
    int low;
    int high;
    int kind;
    int spin;
    low = (color == 0) ? model_split : 0;
    high = (color == 0) ? 128 : model_split;
    kind = $urandom_range(0, 9);
    if (high > low && kind < 9) begin
      spin = $urandom_range(low, high - 1);
      return 9'(spin + 128 * (kind % 3));
    end
    return 9'($urandom_range(384, 511));
  endfunction

  function automatic logic [15:0] make_entry(input logic [8:0] index, input logic [4:0] coupling, input bit last);
    return {1'($urandom), last, coupling, index};
  endfunction

  // lists of one color, packed into lines and padded
  task automatic build_phase(input int color, input int kind, ref logic [WIDTH-1:0] lines [$]);
    logic [15:0] entries [$];
    int first_spin;
    int end_spin;
    int listed_end;
    int length;
    int padding;
    logic [WIDTH-1:0] line;
    first_spin = (color == 0) ? 0 : model_split;
    end_spin = (color == 0) ? model_split : 128;
    listed_end = end_spin;
    if (kind == UNDERRUN && end_spin > first_spin) begin
      listed_end = end_spin - $urandom_range(1, (end_spin - first_spin < 3) ? end_spin - first_spin : 3);
    end
    for (int spin = first_spin; spin < listed_end; spin++) begin
      if (kind == PROBE) begin
        entries.push_back(make_entry(9'($urandom_range(384, 511)), 5'd0, 1'b1));
      end else if (kind == WRAP && spin == first_spin) begin
        // 140 products of +16 on spins of 0 wrap the 12-bit sum
        for (int count = 0; count < 140; count++) begin
          entries.push_back(make_entry(9'($urandom_range(384, 511)), 5'b10000, count == 139));
        end
      end else begin
        length = ($urandom_range(0, 3) == 0) ? $urandom_range(LANES, 3 * LANES) : $urandom_range(1, 6);
        for (int count = 0; count < length; count++) begin
          entries.push_back(make_entry(pick_index(color), 5'($urandom), count == length - 1));
        end
      end
    end
    padding = (LANES - entries.size() % LANES) % LANES + LANES * $urandom_range(0, 1);
    if (kind == FLOOD) begin
      padding = padding + 20 * LANES;
    end
    if (entries.size() + padding == 0) begin
      padding = LANES;
    end
    for (int count = 0; count < padding; count++) begin
      if (kind == UNDERRUN || kind == COLLIDE || kind == PROBE) begin
        entries.push_back(16'h0000);
      end else if (kind == FLOOD) begin
        entries.push_back(16'($urandom) | 16'h4000);
      end else begin
        entries.push_back(16'($urandom));
      end
    end
    lines.delete();
    for (int base = 0; base < entries.size(); base += LANES) begin
      for (int lane = 0; lane < LANES; lane++) begin
        line[16*lane +: 16] = entries[base+lane];
      end
      lines.push_back(line);
    end
  endtask

  // update arithmetic of one line on the model state
  task automatic model_line(
    input  logic [WIDTH-1:0] line,
    input  bit               first,
    input  int               color,
    input  logic [7:0]       beta,
    output int               writes,
    output int               last_target
  );
    logic [15:0] entry;
    logic [8:0]  index;
    bit          spin;
    logic [5:0]  product;
    logic [11:0] field;
    logic [11:0] local_field;
    int          color_end;
    int          ends;
    int          target;
    int          scaled;
    int          threshold;
    if (first) begin
      model_acc = '0;
      model_ptr = (color == 0) ? 0 : model_split;
    end
    color_end = (color == 0) ? model_split : 128;
    writes = 0;
    last_target = -1;
    ends = 0;
    field = model_acc;
    for (int lane = 0; lane < LANES; lane++) begin
      entry = line[16*lane +: 16];
      index = entry[8:0];
      if (index < 128) begin
        spin = model_spins[index[6:0]];
      end else if (index < 256) begin
        spin = west[7'(index - 128)];
      end else if (index < 384) begin
        spin = east[7'(index - 256)];
      end else begin
        spin = 1'b0;
      end
      product = {entry[13], entry[13:9]};
      if (!spin) begin
        product = -product;
      end
      field = field + {{6{product[5]}}, product};
      if (entry[14]) begin
        target = model_ptr + ends;
        if (target < color_end) begin
          local_field = field + {{4{model_bias[target][7]}}, model_bias[target]};
          scaled = int'($signed(local_field)) * int'(beta);
          threshold = THRESHOLD[model_state[lane][31:26]];
          model_spins[target] = scaled > threshold;
          model_state[lane] = xorshift(model_state[lane]);
          writes++;
          last_target = target;
        end
        ends++;
        field = '0;
      end
    end
    model_acc = field;
    model_ptr = (model_ptr + ends > 128) ? 128 : model_ptr + ends;
  endtask

  task automatic flip_neighbours(input int color);
    for (int spin = 0; spin < 128; spin++) begin
      if ((spin < model_split) == (color == 0) && $urandom_range(0, 7) == 0) begin
        west[spin] = !west[spin];
        east[spin] = !east[spin];
      end
    end
  endtask

  // Sweeps of two color phases, issued with the gap between colors and,
  // unless a stop is asked for, with idle cycles inside some phases. A stop
  // returns with a line of the given phase presented, at or after the given
  // index, whose reset will cancel the updates of an earlier line. It leaves
  // the model's generator states as after the last update that lands before
  // the tile's registered reset acts.
  task automatic run_sweeps(input int sweeps, input int kind, input int stop_phase, input int stop_line);
    logic [WIDTH-1:0] lines [$];
    logic [7:0]       betas [$];
    logic [127:0]     phase_spins;
    bit               phase_complete;
    int               phase;
    int               line;
    int               gap;
    int               bubbles;
    int               flip_color;
    int               flip_left;
    int               writes;
    int               last_target;
    int               collide_line;
    int               collide_edge;
    int               collide_quarter;
    int               collide_target;
    logic [31:0]      collide_data;
    bit               vary_beta;
    logic [7:0]       beta;
    int               draw;
    logic [31:0]      start_state [LANES];
    logic [31:0]      line_state [$][LANES];
    int               line_writes [$];
    phase = 0;
    line = 0;
    gap = 0;
    bubbles = 0;
    flip_color = 0;
    flip_left = 0;
    collide_line = -1;
    collide_edge = -1;
    collide_quarter = 0;
    collide_target = 0;
    collide_data = '0;
    while (phase < 2 * sweeps || gap > 0) begin
      @(negedge clk);
      edge_checks(cpl_valid);
      drop_line();
      cfg_valid = 1'b0;
      if (flip_left > 0) begin
        flip_neighbours(flip_color);
        flip_left--;
      end
      if (cycle + 1 == collide_edge) begin
        cfg_valid = 1'b1;
        cfg_sel = 2'd1;
        cfg_addr = 7'(32 * collide_quarter);
        cfg_data = collide_data;
      end
      if (gap > 0) begin
        gap--;
      end else if (phase < 2 * sweeps) begin
        if (line == 0) begin
          build_phase(phase % 2, kind, lines);
          betas.delete();
          vary_beta = $urandom_range(0, 1) == 1;
          draw = $urandom_range(0, 7);
          if (draw == 0) begin
            beta = 8'(255 * $urandom_range(0, 1));
          end else if (draw < 5) begin
            beta = 8'($urandom_range(1, 3));
          end else begin
            beta = 8'($urandom);
          end
          if (kind == PROBE) begin
            vary_beta = 1'b0;
            beta = 8'd1;
          end
          bubbles = (stop_phase < 0 && $urandom_range(0, 3) == 0) ? 1 : 0;
          start_state = model_state;
          line_state.delete();
          line_writes.delete();
          collide_line = -1;
          for (int index = 0; index < lines.size(); index++) begin
            betas.push_back(vary_beta ? 8'($urandom_range(0, 4) * beta) : beta);
            model_line(lines[index], index == 0, phase % 2, betas[index], writes, last_target);
            line_state.push_back(model_state);
            line_writes.push_back(writes);
            if (kind == COLLIDE && phase == 2 * sweeps - 1 && writes > 0) begin
              collide_line = index;
              collide_target = last_target;
            end
          end
          if (collide_line >= 0) begin
            collide_quarter = collide_target / 32;
            collide_data = $urandom;
            collide_data[collide_target%32] = !model_spins[collide_target];
            model_spins[32*collide_quarter +: 32] = collide_data;
          end
          phase_spins = model_spins;
          phase_complete = model_ptr >= ((phase % 2 == 0) ? model_split : 128);
          flip_color = phase % 2;
          flip_left = 1 << 30;
        end
        if (bubbles > 0 && line > 0 && $urandom_range(0, 5) == 0) begin
          continue;
        end
        cpl_valid = 1'b1;
        cpl_first = line == 0;
        cpl_color = 1'(phase % 2);
        cpl_beta = betas[line];
        cpl_line = lines[line];
        if (line == collide_line) begin
          collide_edge = cycle + 7;
        end
        if (phase == stop_phase && ((line >= stop_line && line_writes[line-4] > 0) || line == lines.size() - 1)) begin
          model_state = (line >= 5) ? line_state[line-5] : start_state;
          return;
        end
        line++;
        if (line == lines.size()) begin
          // checks and neighbour updates run on from the last line's edge
          expected_spins[cycle+8] = phase_spins;
          for (int edge_count = 5; edge_count <= 10; edge_count++) begin
            expected_complete[cycle+edge_count] = phase_complete;
          end
          flip_left = 7;
          line = 0;
          phase++;
          gap = GAP - 1;
        end
      end
    end
    idle(12);
  endtask

  // biases at or just above the threshold that each write will meet, so
  // that every table entry decides a spin
  task automatic probe_thresholds(input int rounds);
    logic [31:0] state [LANES];
    int          threshold;
    int          lane;
    for (int round = 0; round < rounds; round++) begin
      state = model_state;
      for (int spin = 0; spin < 128; spin++) begin
        lane = (spin < model_split) ? spin % LANES : (spin - model_split) % LANES;
        threshold = THRESHOLD[state[lane][31:26]];
        state[lane] = xorshift(state[lane]);
        model_bias[spin] = 8'(threshold + $urandom_range(0, 1));
      end
      for (int address = 0; address < 32; address++) begin
        cfg_write(2'd0, 7'(4 * address), {model_bias[4*address+3], model_bias[4*address+2], model_bias[4*address+1], model_bias[4*address]});
      end
      run_sweeps(1, PROBE, -1, 0);
    end
  endtask

  // Each pass sets every bias to one value and loads every generator with a
  // state whose threshold sits next to that bias, so that a change of any
  // bias bit flips the spin. Color 1 then starts at every pointer in turn,
  // which reads each bank both in the pointer's row and in the row after it.
  task automatic probe_bias_rows();
    logic [7:0]       values [4];
    int               entries [4];
    logic [WIDTH-1:0] line;
    logic [31:0]      word;
    int               writes;
    int               last_target;
    values = '{8'h00, 8'h00, 8'hFF, 8'hFF};
    entries = '{32, 30, 7, 8};
    for (int pass = 0; pass < 4; pass++) begin
      for (int spin = 0; spin < 128; spin++) begin
        model_bias[spin] = values[pass];
      end
      for (int address = 0; address < 32; address++) begin
        cfg_write(2'd0, 7'(4 * address), {4{values[pass]}});
      end
      for (int start = 0; start < 128; start++) begin
        write_split(start);
        for (int lane = 0; lane < LANES; lane++) begin
          word = {6'(entries[pass]), 26'($urandom)};
          model_state[lane] = word;
          cfg_write(2'd2, 7'(lane), word);
        end
        for (int lane = 0; lane < LANES; lane++) begin
          line[16*lane +: 16] = make_entry(9'($urandom_range(384, 511)), 5'd0, 1'b1);
        end

        // every spin that the line writes starts from the other value
        model_line(line, 1'b1, 1, 8'd16, writes, last_target);
        check(writes == ((start > 120) ? 128 - start : LANES), $sformatf("model wrote %0d spins from pointer %0d", writes, start));
        for (int quarter = 0; quarter < 4; quarter++) begin
          word = $urandom;
          for (int bit_index = 0; bit_index < 32; bit_index++) begin
            if (32 * quarter + bit_index >= start && 32 * quarter + bit_index < start + LANES) begin
              word[bit_index] = !model_spins[32*quarter+bit_index];
            end else begin
              word[bit_index] = model_spins[32*quarter+bit_index];
            end
          end
          cfg_write(2'd1, 7'(32 * quarter), word);
        end

        @(negedge clk);
        edge_checks(cpl_valid);
        cfg_valid = 1'b0;
        cpl_valid = 1'b1;
        cpl_first = 1'b1;
        cpl_color = 1'b1;
        cpl_beta = 8'd16;
        cpl_line = line;
        expected_spins[cycle+8] = model_spins;
        idle(10);
      end
    end
  endtask

  task automatic reset_tile(input int cycles);
    @(negedge clk);
    edge_checks(cpl_valid);
    drop_line();
    cfg_valid = 1'b0;
    rst_n = 1'b0;
    active_check = 1'b0;
    expected_spins.delete();
    expected_complete.delete();
    idle(cycles - 1);
    @(negedge clk);
    edge_checks(1'b0);
    rst_n = 1'b1;
    model_spins = '0;
    model_split = 64;
  endtask

  // The tile leaves reset one edge after rst_n rises, so a bias write in
  // the first cycle is refused and a spin write in the second is taken.
  task automatic check_reset_release();
    logic [31:0] taken;
    taken = $urandom | 32'h1;
    cfg_valid = 1'b1;
    cfg_sel = 2'd0;
    cfg_addr = 7'd0;
    cfg_data = {4{~model_bias[0][7], 7'h7F}};
    @(negedge clk);
    edge_checks(1'b0);
    cfg_sel = 2'd1;
    cfg_addr = 7'd32;
    cfg_data = taken;
    @(negedge clk);
    edge_checks(1'b0);
    cfg_valid = 1'b0;
    recent = '0;
    active_check = 1'b1;
    check(spin_out == {64'h0, taken, 32'h0}, "write in the cycle after rst_n rises");
    model_spins[32 +: 32] = taken;
  endtask

  initial begin
    int splits [7];
    rst_n = 1'b0;
    cpl_valid = 1'b0;
    cpl_first = 1'b0;
    cpl_color = 1'b0;
    cpl_beta = '0;
    cpl_line = '0;
    cfg_valid = 1'b0;
    cfg_sel = '0;
    cfg_addr = '0;
    cfg_data = '0;
    west = '0;
    east = '0;
    cycle = 0;
    recent = '0;
    active_check = 1'b0;
    passed = 0;
    failed = 0;
    splits = '{64, 0, 128, 200, 1, 127, 37};
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    // reset, then spins 0, split 64, status low
    reset_tile(4);
    check_reset_release();
    idle(2);
    check(spin_out[127:64] == '0 && spin_out[31:0] == '0, "spins after reset");
    check(stat_active == 1'b0 && stat_complete == 1'b0, "status after reset");

    // configuration and anneals over a range of splits
    write_states();
    west = {$urandom, $urandom, $urandom, $urandom};
    east = {$urandom, $urandom, $urandom, $urandom};
    for (int index = 0; index < 7; index++) begin
      if (index > 0) begin
        write_split(splits[index]);
      end
      write_biases(index % 3 != 2);
      write_spins();
      idle(1);
      run_sweeps(SWEEPS, NORMAL, -1, 0);
    end

    // every threshold entry at its boundary
    write_split($urandom_range(30, 90));
    probe_thresholds(8);
    write_biases(1'b1);

    // every bias read in its own row and across the row wrap
    probe_bias_rows();
    write_biases(1'b1);

    // lists that cover too few spins, and a sum that wraps
    write_split($urandom_range(20, 100));
    run_sweeps(2, UNDERRUN, -1, 0);
    run_sweeps(1, WRAP, -1, 0);

    // reset while idle keeps biases and generator states
    reset_tile(5);
    check_reset_release();
    idle(2);
    check(spin_out[127:64] == '0 && spin_out[31:0] == '0, "spins after an idle reset");
    run_sweeps(SWEEPS, NORMAL, -1, 0);

    // reset with lines in flight keeps biases and generator states too
    run_sweeps(2, NORMAL, 2, 12);
    reset_tile(5);
    check_reset_release();
    idle(8);
    check(spin_out[127:64] == '0 && spin_out[31:0] == '0, "spins after a reset in mid-anneal");
    check(stat_active == 1'b0, "no line in flight after the reset");

    // the cancelled updates must not have stepped their generators
    probe_thresholds(2);
    write_biases(1'b1);
    write_spins();
    run_sweeps(SWEEPS, NORMAL, -1, 0);

    // pointer held at 128 under a flood of end flags
    run_sweeps(1, FLOOD, -1, 0);

    // a spin write meets the last update of the anneal
    run_sweeps(1, COLLIDE, -1, 0);

    $display("gsa_tile_tb: seed %0d, %0d checks passed, %0d failed, %0d edges", seed, passed, failed, cycle);
    if (failed > 0) begin
      $display("BENCH FAIL: %0d checks failed", failed);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule

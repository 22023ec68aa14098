package gsa_bench_pkg;

  import gsa_model_pkg::*;

  class host_packet;
    word_t words[$];
    string name;
    int expected_result = -1;
    // the driver stalls after this many words until released
    int pause_after = -1;
    bit executes = 1;
    bit interrupted = 0;
  endclass

  class host_expect;
    word_t words[$];
    string name;
    bit droppable = 0;
    bit status_in_anneal = 0;
    bit clears_reset_flag = 0;
    int unsigned total_sweeps = 0;
    int unsigned last_entry = 0;
  endclass

  // command words
  function automatic void cmd_write_lines(ref word_t words[$], input int tile, input int first, input line_t data[$]);
    words.push_back(command_header(OP_WRITE_LINES, data.size() * LINE_WORDS, {4'd0, 4'(tile), 24'd0, 8'(first)}));
    foreach (data[a])
      for (int k = 0; k < LINE_WORDS; k++)
        words.push_back(data[a][64 * k +: 64]);
  endfunction

  function automatic word_t cmd_read_lines(int tile, int first, int count);
    return command_header(OP_READ_LINES, 0, {4'd0, 4'(tile), 15'd0, 9'(count), 8'(first)});
  endfunction

  function automatic void cmd_write_biases(ref word_t words[$], input int tile, input logic [7:0] biases [TILE_SPINS]);
    words.push_back(command_header(OP_WRITE_BIASES, 16, {4'd0, 4'(tile), 32'd0}));
    for (int w = 0; w < 16; w++) begin
      word_t packed_biases;
      for (int j = 0; j < 8; j++)
        packed_biases[8 * j +: 8] = biases[8 * w + j];
      words.push_back(packed_biases);
    end
  endfunction

  function automatic void cmd_write_spins(ref word_t words[$], input int tile, input logic [TILE_SPINS-1:0] spins);
    words.push_back(command_header(OP_WRITE_SPINS, 2, {4'd0, 4'(tile), 32'd0}));
    words.push_back(spins[63:0]);
    words.push_back(spins[127:64]);
  endfunction

  function automatic word_t cmd_write_split(int tile, int split);
    return command_header(OP_WRITE_SPLIT, 0, {4'd0, 4'(tile), 24'd0, 8'(split)});
  endfunction

  function automatic word_t cmd_write_line_counts(int n0, int n1);
    return command_header(OP_WRITE_LINE_COUNTS, 0, {8'd0, 7'd0, 9'(n1), 7'd0, 9'(n0)});
  endfunction

  function automatic void cmd_write_schedule(ref word_t words[$], input int first, input logic [7:0] entries[$]);
    words.push_back(command_header(OP_WRITE_SCHEDULE, entries.size() / 8, {34'd0, 6'(first)}));
    for (int w = 0; w < entries.size() / 8; w++) begin
      word_t packed_entries;
      for (int j = 0; j < 8; j++)
        packed_entries[8 * j +: 8] = entries[8 * w + j];
      words.push_back(packed_entries);
    end
  endfunction

  function automatic word_t cmd_seed(logic [31:0] seed);
    return command_header(OP_SEED, 0, {8'd0, seed});
  endfunction

  function automatic word_t cmd_start(int per_entry, int last);
    return command_header(OP_START, 0, {18'd0, 6'(last), 16'(per_entry)});
  endfunction

  function automatic word_t cmd_plain(logic [7:0] opcode);
    return command_header(opcode, 0, 40'd0);
  endfunction

  // a two-colored problem, packed into lines as the interface document lays them out
  class gsa_problem;

    localparam int MAX_LIST = 160;

    int unsigned splits [TILES];
    logic [7:0] biases [TILES][TILE_SPINS];
    logic [TILE_SPINS-1:0] spins [TILES];
    logic [15:0] list_entries [TILES][TILE_SPINS][MAX_LIST];
    int unsigned list_length [TILES][TILE_SPINS];
    line_t lines [TILES][TILE_LINES];
    int unsigned color_lines [TILES][2];
    int unsigned n0;
    int unsigned n1;
    int unsigned state;

    function new(int unsigned seed);
      state = seed * 32'h2545F491 + 32'h9E3779B9;
      if (state == 0)
        state = 1;
      for (int t = 0; t < TILES; t++) begin
        splits[t] = 64;
        spins[t] = '0;
        for (int s = 0; s < TILE_SPINS; s++) begin
          biases[t][s] = 8'd0;
          list_length[t][s] = 0;
        end
      end
    endfunction

    function int unsigned random(int unsigned range);
      state = state ^ (state << 13);
      state = state ^ (state >> 17);
      state = state ^ (state << 5);
      return state % range;
    endfunction

    function logic [31:0] random_word();
      void'(random(1));
      return state;
    endfunction

    function void add_entry(int t, int s, int unsigned index, int coupling);
      if (list_length[t][s] < MAX_LIST) begin
        list_entries[t][s][list_length[t][s]] = {2'b00, 5'(coupling), 9'(index)};
        list_length[t][s]++;
      end
    endfunction

    // index of spin s of tile u as seen from tile t
    function int unsigned index_from(int t, int u, int s);
      if (u == t)
        return s;
      if (u == t - 1)
        return 128 + s;
      return 256 + s;
    endfunction

    // random symmetric couplings between color 0 spins and color 1 spins of the same or a neighbour tile
    function void build_random(int degree, bit edge_splits);
      for (int t = 0; t < TILES; t++) begin
        splits[t] = 40 + random(49);
        spins[t] = {random_word(), random_word(), random_word(), random_word()};
        for (int s = 0; s < TILE_SPINS; s++)
          biases[t][s] = 8'(random(256));
      end
      if (edge_splits) begin
        splits[4] = 0;
        splits[11] = 128;
        splits[15] = 127;
      end
      for (int t = 0; t < TILES; t++)
        for (int s = 0; s < splits[t]; s++) begin
          int edges;
          edges = degree / 2 + random(degree + 1);
          for (int k = 0; k < edges; k++) begin
            int u;
            int other;
            int coupling;
            u = t + int'(random(3)) - 1;
            if (u < 0 || u >= TILES || splits[u] == TILE_SPINS)
              continue;
            other = splits[u] + random(TILE_SPINS - splits[u]);
            coupling = int'(random(32)) - 16;
            add_entry(t, s, index_from(t, u, other), coupling);
            add_entry(u, other, index_from(u, t, s), coupling);
          end
        end
      // every spin needs a list: fill with entries that read a spin of 0
      for (int t = 0; t < TILES; t++)
        for (int s = 0; s < TILE_SPINS; s++)
          if (list_length[t][s] == 0) begin
            if (t == 0 && random(2) == 1)
              add_entry(t, s, 128 + random(128), int'(random(32)) - 16);
            else if (t == TILES - 1 && random(2) == 1)
              add_entry(t, s, 256 + random(128), int'(random(32)) - 16);
            else
              add_entry(t, s, 384 + random(128), int'(random(32)) - 16);
          end
      pack();
    endfunction

    // long lists at the 12-bit bound and beyond it, in tile 6 against tile 7's color 1
    function void build_bound();
      for (int t = 0; t < TILES; t++) begin
        splits[t] = 64;
        spins[t] = '0;
        for (int s = 0; s < TILE_SPINS; s++)
          biases[t][s] = 8'(random(256));
      end
      // field 2032 plus bias 15 reaches the bound exactly
      for (int k = 0; k < 127; k++)
        add_entry(6, 0, 256 + 64 + k % 64, -16);
      biases[6][0] = 8'd15;
      // 2048 wraps in the accumulator
      for (int k = 0; k < 128; k++)
        add_entry(6, 1, 256 + 64 + k % 64, -16);
      biases[6][1] = 8'd0;
      // -1905 plus bias -128 stays in range
      for (int k = 0; k < 127; k++)
        add_entry(6, 2, 256 + 64 + k % 64, 15);
      biases[6][2] = 8'h80;
      // 2047 in the accumulator wraps in the bias add
      for (int k = 0; k < 127; k++)
        add_entry(6, 3, 256 + 64 + k % 64, -16);
      add_entry(6, 3, 256 + 127, -15);
      biases[6][3] = 8'd100;
      // color 1 lists of the same length over local color 0 spins
      for (int k = 0; k < 128; k++)
        add_entry(6, 64, k % 64, -16);
      for (int k = 0; k < 128; k++)
        add_entry(6, 65, k % 64, 15);
      for (int t = 0; t < TILES; t++)
        for (int s = 0; s < TILE_SPINS; s++)
          if (list_length[t][s] == 0)
            add_entry(t, s, 384, 0);
      pack();
    endfunction

    function void pack();
      logic [15:0] stream [TILES][2][$];
      for (int t = 0; t < TILES; t++)
        for (int s = 0; s < TILE_SPINS; s++) begin
          int color;
          color = (s < splits[t]) ? 0 : 1;
          for (int k = 0; k < list_length[t][s]; k++) begin
            logic [15:0] value;
            value = list_entries[t][s][k];
            value[14] = (k == list_length[t][s] - 1);
            stream[t][color].push_back(value);
          end
        end
      n0 = 1;
      n1 = 1;
      for (int t = 0; t < TILES; t++) begin
        color_lines[t][0] = (stream[t][0].size() + LANES - 1) / LANES;
        color_lines[t][1] = (stream[t][1].size() + LANES - 1) / LANES;
        if (color_lines[t][0] > n0)
          n0 = color_lines[t][0];
        if (color_lines[t][1] > n1)
          n1 = color_lines[t][1];
      end
      for (int t = 0; t < TILES; t++) begin
        for (int a = 0; a < TILE_LINES; a++)
          lines[t][a] = '0;
        foreach (stream[t][0][k])
          lines[t][k / LANES][16 * (k % LANES) +: 16] = stream[t][0][k];
        foreach (stream[t][1][k])
          lines[t][n0 + k / LANES][16 * (k % LANES) +: 16] = stream[t][1][k];
      end
    endfunction

    // the configuration stream, in the order that the offline tool writes it
    function void stream(ref word_t words[$]);
      for (int t = 0; t < TILES; t++) begin
        line_t data[$];
        for (int a = 0; a < n0 + n1; a++)
          data.push_back(lines[t][a]);
        cmd_write_lines(words, t, 0, data);
      end
      for (int t = 0; t < TILES; t++)
        cmd_write_biases(words, t, biases[t]);
      for (int t = 0; t < TILES; t++)
        cmd_write_spins(words, t, spins[t]);
      for (int t = 0; t < TILES; t++)
        words.push_back(cmd_write_split(t, splits[t]));
      words.push_back(cmd_write_line_counts(n0, n1));
    endfunction

  endclass

endpackage

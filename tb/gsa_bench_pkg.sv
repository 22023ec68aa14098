`timescale 1ns/1ps

package gsa_bench_pkg;

  import gsa_model_pkg::*;

  typedef word_t word_queue_t[$];

  class host_packet;
    word_t words[$];
    string name;
    int expected_result = -1;
    // the driver stalls after this many words until released
    int pause_after = -1;
    bit executes = 1;
    bit interrupted = 0;
    // a second accepted value for each response word, where the outcome is open
    word_t others[$];
  endclass

  class host_expect;
    word_t words[$];
    string name;
    bit droppable = 0;
    bit status_in_anneal = 0;
    bit clears_reset_flag = 0;
    // a status word whose causes and reset flag come back if a host reset drops it
    bit restores = 0;
    word_t others[$];
    int unsigned total_sweeps = 0;
    int unsigned last_entry = 0;
  endclass

  // command packets out, responses checked against the model in order
  class host_scoreboard;

    localparam int MAX_ERRORS = 20;

    gsa_model model;
    string test_name = "";
    int errors = 0;

    host_packet tx_queue[$];
    int tx_index = 0;
    bit tx_release = 0;
    longint words_taken = 0;

    // a header taken inside a reset window is never executed
    bit core_window = 0;
    bit core_ready_fell = 0;
    bit host_window = 0;
    bit host_ready_fell = 0;

    host_expect expect_q[$];
    word_t rx_words[$];
    word_t last_response[$];
    int rx_length = 0;
    int padded_responses = 0;
    int reset_responses = 0;
    bit must_pad = 0;
    bit underrun_possible = 0;

    function new();
      model = new();
    endfunction

    function void fail(string message);
      errors++;
      $display("%0t ERROR: %s", $time, message);
      if (errors >= MAX_ERRORS) begin
        $display("BENCH FAIL: %0d errors in %s", errors, test_name);
        $finish;
      end
    endfunction

    function void abort(string message);
      $display("%0t ERROR: %s", $time, message);
      $display("BENCH FAIL: %s", message);
      $finish;
    endfunction

    function void send(word_t words[$], string name, int expected_result = -1, int pause_after = -1);
      host_packet packet;
      packet = new();
      packet.words = words;
      packet.name = name;
      packet.expected_result = expected_result;
      packet.pause_after = pause_after;
      tx_queue.push_back(packet);
    endfunction

    function void send_word(word_t word, string name, int expected_result = -1);
      word_t words[$];
      words.push_back(word);
      send(words, name, expected_result);
    endfunction

    // a configuration stream, split into packets by their length fields
    function void send_stream(word_t words[$], string name);
      int position;
      position = 0;
      while (position < words.size()) begin
        word_t packet[$];
        int length;
        length = words[position][55:40];
        if (position + length >= words.size())
          abort($sformatf("%s: packet at word %0d runs past the end of the stream", name, position));
        for (int w = 0; w <= length; w++)
          packet.push_back(words[position + w]);
        send(packet, $sformatf("%s packet at word %0d", name, position), RESULT_OK);
        position += length + 1;
      end
    endfunction

    function bit idle();
      return tx_queue.size() == 0 && expect_q.size() == 0 && rx_words.size() == 0;
    endfunction

    function bit paused();
      return tx_queue.size() != 0 && tx_queue[0].pause_after == tx_index && !tx_release;
    endfunction

    function word_t current_word();
      return tx_queue[0].words[tx_index];
    endfunction

    // expected response of a packet that the design has taken whole
    function void apply(host_packet packet);
      word_t response[$];
      host_expect expectation;
      bit in_anneal;
      in_anneal = model.annealing;
      model.execute(packet.words, response);
      if (packet.expected_result >= 0 && response[0][39:32] != 8'(packet.expected_result))
        fail($sformatf("model gives result %0d for %s, the test expects %0d", response[0][39:32], packet.name, packet.expected_result));
      expectation = new();
      expectation.words = response;
      expectation.others = packet.others;
      expectation.name = packet.name;
      expectation.restores = response[0][63:56] == OP_READ_STATUS && response[0][39:32] == RESULT_OK;
      if (in_anneal && response[0][63:56] == OP_READ_STATUS && response[0][39:32] == RESULT_OK) begin
        expectation.status_in_anneal = 1;
        expectation.total_sweeps = model.total_sweeps();
        expectation.last_entry = model.last_entry;
      end
      expect_q.push_back(expectation);
    endfunction

    function void take_word();
      host_packet packet;
      if (tx_queue.size() == 0)
        return;
      packet = tx_queue[0];
      if (tx_index == 0)
        packet.executes = !core_window && !host_window;
      tx_index++;
      words_taken++;
      if (tx_index == packet.words.size()) begin
        void'(tx_queue.pop_front());
        tx_index = 0;
        tx_release = 0;
        if (packet.executes && !packet.interrupted)
          apply(packet);
      end
    endfunction

    function void update_windows(logic ready, logic core_reset_n, logic host_reset_n);
      if (core_window && !ready)
        core_ready_fell = 1;
      if (host_window && !ready)
        host_ready_fell = 1;
      if (core_window && core_ready_fell && core_reset_n && ready)
        core_window = 0;
      if (host_window && host_ready_fell && host_reset_n && ready)
        host_window = 0;
    endfunction

    // the first edge with host_in_ready high after a reset
    function bit first_ready_edge(logic ready, logic core_reset_n, logic host_reset_n);
      return core_reset_n && host_reset_n && ready && (!core_window || core_ready_fell) && (!host_window || host_ready_fell);
    endfunction

    function bit same_status(word_t actual, host_expect expectation, logic busy);
      word_t mask;
      if (!expectation.status_in_anneal)
        return actual == expectation.words[1];
      // sweeps and entry move while the anneal runs
      mask = ~64'h0000_003F_FFFF_0000;
      if (actual[31:16] > expectation.total_sweeps || actual[37:32] > expectation.last_entry)
        return 0;
      if (busy !== 1'b1)
        fail("a status read during an anneal was answered after the anneal ended");
      return (actual & mask) == (expectation.words[1] & mask);
    endfunction

    function void compare_exact(word_t words[$], host_expect expectation, logic busy);
      bit match;
      bit status;
      status = expectation.words[0][63:56] == OP_READ_STATUS && expectation.words[0][39:32] inside {RESULT_OK, RESULT_RESET};
      match = words.size() == expectation.words.size();
      for (int w = 0; match && w < words.size(); w++)
        if (status && w == 1)
          match = same_status(words[w], expectation, busy);
        else
          match = words[w] == expectation.words[w] || (w < expectation.others.size() && words[w] == expectation.others[w]);
      if (!match) begin
        for (int w = 0; w < words.size() || w < expectation.words.size(); w++)
          if (w < expectation.others.size() && w < words.size() && expectation.others[w] != expectation.words[w]) begin
            if (words[w] != expectation.words[w] && words[w] != expectation.others[w])
              $display("  word %0d: design %h model %h or %h", w, words[w], expectation.words[w], expectation.others[w]);
          end else if (w >= words.size() || w >= expectation.words.size() || words[w] != expectation.words[w]) begin
            $display("  word %0d: design %h model %h", w,
                     (w < words.size()) ? words[w] : 64'hx,
                     (w < expectation.words.size()) ? expectation.words[w] : 64'hx);
          end
        fail($sformatf("response to %s differs from the model", expectation.name));
      end
    endfunction

    // a response cut by a core reset carries zero words after the cut
    function void compare_padded(word_t words[$], host_expect expectation);
      bit cut;
      cut = 0;
      for (int w = 1; w < words.size(); w++) begin
        if (!cut && words[w] == expectation.words[w])
          continue;
        if (words[w] == 64'd0) begin
          cut = 1;
          continue;
        end
        fail($sformatf("interrupted response to %s: word %0d is %h, the model gives %h and padding is 0",
                       expectation.name, w, words[w], expectation.words[w]));
        return;
      end
      if (cut)
        padded_responses++;
      if (must_pad && !cut && expectation.words[words.size() - 1] != 64'd0)
        fail($sformatf("response to %s left whole although a core reset met it in mid-readout", expectation.name));
      must_pad = 0;
    endfunction

    function void check_ports_idle(logic busy, logic done, logic error, logic core_reset_n);
      if (expect_q.size() != 0 || tx_index != 0 || core_window || host_window || !core_reset_n)
        return;
      if (model.annealing && underrun_possible)
        return;
      if (error !== (|model.causes))
        fail($sformatf("stat_error is %b, the model's error causes are %b", error, model.causes));
      if (model.annealing)
        return;
      if (busy !== 1'b0)
        fail("stat_busy high while no anneal or seeding runs");
      if (done !== model.done)
        fail($sformatf("stat_done is %b, expected %b", done, model.done));
    endfunction

    function void check_response(word_t words[$], logic busy, logic done, logic error, logic core_reset_n);
      host_expect expectation;
      forever begin
        if (expect_q.size() == 0) begin
          fail($sformatf("unexpected response, header %h", words[0]));
          return;
        end
        expectation = expect_q[0];
        if (expectation.droppable && words[0] != expectation.words[0]) begin
          void'(expect_q.pop_front());
          continue;
        end
        void'(expect_q.pop_front());
        if (expectation.droppable)
          compare_padded(words, expectation);
        else
          compare_exact(words, expectation, busy);
        last_response = words;
        if (expectation.clears_reset_flag)
          model.reset_flag = 0;
        if (words[0][39:32] == RESULT_RESET)
          reset_responses++;
        break;
      end
      check_ports_idle(busy, done, error, core_reset_n);
    endfunction

    function void receive_word(word_t word, logic busy, logic done, logic error, logic core_reset_n);
      rx_words.push_back(word);
      if (rx_words.size() == 1) begin
        rx_length = word[55:40];
        if (expect_q.size() == 0)
          fail($sformatf("unexpected response header %h", word));
        else if (!expect_q[0].droppable && word != expect_q[0].words[0])
          fail($sformatf("response header %h, the model gives %h for %s", word, expect_q[0].words[0], expect_q[0].name));
      end
      if (rx_words.size() == rx_length + 1) begin
        check_response(rx_words, busy, done, error, core_reset_n);
        rx_words.delete();
      end
    endfunction

    // rst_n fell: the model resets and every outstanding response may be dropped or cut
    function void core_reset();
      word_t response[$];
      host_expect reset_status;
      core_window = 1;
      core_ready_fell = 0;
      if (tx_index > 0 && tx_queue.size() != 0)
        tx_queue[0].interrupted = 1;
      foreach (expect_q[i]) begin
        expect_q[i].droppable = 1;
        expect_q[i].restores = 0;
      end
      must_pad = rx_words.size() > 0 && rx_words.size() + 8 < rx_length + 1;
      model.core_reset();
      model.reset_response(response);
      reset_status = new();
      reset_status.words = response;
      reset_status.name = "core reset";
      reset_status.restores = 1;
      expect_q.push_back(reset_status);
    endfunction

    // host_rst_n fell: the host side starts afresh, and status words that it drops report again
    function void host_reset();
      foreach (expect_q[i])
        if (expect_q[i].restores) begin
          model.causes |= expect_q[i].words[1][13:8];
          model.reset_flag |= expect_q[i].words[1][4];
        end
      host_window = 1;
      host_ready_fell = 0;
      tx_queue.delete();
      tx_index = 0;
      tx_release = 0;
      expect_q.delete();
      rx_words.delete();
      must_pad = 0;
    endfunction

    // whether a reset status response follows the power-on reset is left open
    function void expect_power_on_status();
      host_expect reset_status;
      reset_status = new();
      reset_status.words.push_back(response_header(OP_READ_STATUS, 1, RESULT_RESET));
      reset_status.words.push_back(model.status_word());
      reset_status.name = "power-on reset status";
      reset_status.droppable = 1;
      reset_status.clears_reset_flag = 1;
      expect_q.push_back(reset_status);
    endfunction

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

  function automatic word_queue_t ramp_schedule(int start, int step);
    word_t words[$];
    logic [7:0] entries[$];
    for (int e = 0; e < SCHEDULE_ENTRIES; e++)
      entries.push_back(8'((start + step * e > 255) ? 255 : start + step * e));
    cmd_write_schedule(words, 0, entries);
    return words;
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

    function int random_coupling();
      int coupling;
      coupling = int'(random(31)) - 15;
      return (coupling == 0) ? -16 : coupling;
    endfunction

    // couplings from every color 1 spin to color 0 spins of its own tile and of both neighbours, paired
    // round robin so that every spin is gathered through every source group that can see it
    function void build_random(bit edge_splits);
      for (int t = 0; t < TILES; t++) begin
        splits[t] = 40 + random(49);
        spins[t] = {random_word(), random_word(), random_word(), random_word()};
        // small biases keep the updates random at a low inverse temperature
        for (int s = 0; s < TILE_SPINS; s++)
          biases[t][s] = 8'(int'(random(32)) - 16);
      end
      if (edge_splits) begin
        splits[4] = 0;
        splits[11] = 128;
        splits[15] = 127;
      end
      for (int t = 0; t < TILES; t++)
        for (int u = t - 1; u <= t + 1; u++) begin
          int color_1_count;
          int color_0_count;
          int offset;
          if (u < 0 || u >= TILES)
            continue;
          color_1_count = TILE_SPINS - splits[t];
          color_0_count = splits[u];
          if (color_1_count == 0 || color_0_count == 0)
            continue;
          offset = random(color_0_count);
          for (int k = 0; k < ((color_1_count > color_0_count) ? color_1_count : color_0_count); k++) begin
            int one;
            int zero;
            int coupling;
            one = splits[t] + k % color_1_count;
            zero = (k + offset) % color_0_count;
            coupling = random_coupling();
            add_entry(t, one, index_from(t, u, zero), coupling);
            add_entry(u, zero, index_from(u, t, one), coupling);
          end
        end
      // entries that read a spin of 0 from tied halo inputs and indices above 383
      for (int t = 0; t < TILES; t++)
        for (int s = 0; s < TILE_SPINS; s++)
          if (list_length[t][s] == 0 || random(16) == 0) begin
            if (t == 0 && random(2) == 1)
              add_entry(t, s, 128 + random(128), random_coupling());
            else if (t == TILES - 1 && random(2) == 1)
              add_entry(t, s, 256 + random(128), random_coupling());
            else
              add_entry(t, s, 384 + random(128), random_coupling());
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

    // Every even spin's list ends on the last lane and sets the spin for
    // certain at a high inverse temperature. Odd spins copy one neighbour
    // spin. In odd tiles the split is 1, so the last lane writes spin 0 and
    // spin 1 belongs to color 1, and the color 0 lists of the even tiles
    // read that spin 1 from line 1 to line 32 of the same phase.
    function void build_last_lane();
      for (int t = 0; t < TILES; t++) begin
        splits[t] = (t % 2 == 1) ? 1 : 64;
        spins[t] = '0;
        for (int s = 0; s < TILE_SPINS; s++) begin
          biases[t][s] = (s % 2 == 0) ? 8'd127 : 8'd0;
          list_length[t][s] = 0;
        end
      end
      for (int t = 0; t < TILES; t++)
        for (int color = 0; color < 2; color++) begin
          int position;
          int length;
          int neighbour;
          int spin;
          position = 0;
          for (int s = (color == 0) ? 0 : splits[t]; s < ((color == 0) ? splits[t] : TILE_SPINS); s++) begin
            if (s % 2 == 0) begin
              length = LANES - position;
            end else begin
              // the odd spin's first entry decides it, and the list ends one lane short
              length = (LANES - 2 - position + LANES) % LANES + 1;
              neighbour = (s % 4 == 1) ? t - 1 : t + 1;
              if (t % 2 == 0)
                spin = (color == 0) ? 1 : 0;
              else
                spin = s % 64;
              if (neighbour < 0 || neighbour >= TILES)
                add_entry(t, s, 384 + random(128), 15);
              else
                add_entry(t, s, index_from(t, neighbour, spin), 15);
            end
            while (list_length[t][s] < length)
              add_entry(t, s, 384 + random(128), 0);
            position = (position + length) % LANES;
          end
        end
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

    // spins, splits and line counts, which a core reset clears
    function void restore_stream(ref word_t words[$]);
      for (int t = 0; t < TILES; t++)
        cmd_write_spins(words, t, spins[t]);
      for (int t = 0; t < TILES; t++)
        words.push_back(cmd_write_split(t, splits[t]));
      words.push_back(cmd_write_line_counts(n0, n1));
    endfunction

  endclass

endpackage

`timescale 1ns/1ps

module gsa_tb;

  import gsa_model_pkg::*;
  import gsa_bench_pkg::*;

  localparam real HOST_PERIOD = 2.0;
  localparam int CASE_WORDS = 65536;
  localparam int STATUS_ANSWER_CYCLES = 100;

  // clocks and resets
  real core_period = 1.0;
  real host_phase = 0.37;
  real host_stretch = 0.0;
  logic clk = 1'b0;
  logic host_clk = 1'b0;
  logic rst_n = 1'b0;
  logic host_rst_n = 1'b0;

  // design ports
  logic [63:0] host_in_data = '0;
  logic host_in_valid = 1'b0;
  wire host_in_ready;
  wire [63:0] host_out_data;
  wire host_out_valid;
  logic host_out_ready = 1'b0;
  wire stat_busy;
  wire stat_done;
  wire stat_error;
  wire [8:0] scan_out;

  gsa_cluster dut (
    .clk(clk),
    .host_clk(host_clk),
    .rst_n(rst_n),
    .host_rst_n(host_rst_n),
    .host_in_data(host_in_data),
    .host_in_valid(host_in_valid),
    .host_in_ready(host_in_ready),
    .host_out_data(host_out_data),
    .host_out_valid(host_out_valid),
    .host_out_ready(host_out_ready),
    .stat_busy(stat_busy),
    .stat_done(stat_done),
    .stat_error(stat_error),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(9'd0),
    .scan_out(scan_out)
  );

  // run settings
  string test_name = "config";
  string part_name = "";
  string case_name = "";
  string case_dir = "tests/cases";
  int unsigned seed = 1;
  int unsigned random_state = 32'h1234567;
  bit started = 0;
  bit test_selected = 0;

  host_scoreboard board = new();

  function automatic void fail(string message);
    board.fail(message);
  endfunction

  function automatic void abort(string message);
    board.abort(message);
  endfunction

  function automatic int unsigned bench_random(int unsigned range);
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state % range;
  endfunction

  // stream settings
  int tx_gap_percent = 10;
  int out_ready_mode = 0;
  int out_ready_percent = 100;
  int out_ready_words = 0;
  bit first_cycle_watch = 0;
  bit first_cycle_taken = 0;
  bit manual_drive = 0;
  int manual_taken = 0;

  // port monitors
  longint cycle = 0;
  longint busy_rise_cycle = -1;
  longint busy_fall_cycle = -1;
  int done_rises = 0;
  int busy_cycles = 0;
  int busy_done_cycles = 0;
  bit busy_seen = 0;
  bit done_seen = 0;
  int core_reset_edges = 0;
  int core_reset_host_edges = 0;
  int host_reset_edges = 0;
  realtime host_reset_fall = -1.0;
  realtime early_ready_fall = -1.0;
  int early_ready_resets = 0;
  bit driver_reset_due = 0;
  bit ready_wait = 0;
  int ready_wait_edges = 0;
  bit out_pending = 0;
  word_t out_pending_data;
  int in_stall_edges = 0;
  int worst_sweep_cycles = 0;
  int overlap_before = 0;

  // host input driver
  always @(posedge host_clk) begin
    bit taken;
    taken = host_rst_n && host_in_valid && host_in_ready;
    if (first_cycle_watch && board.first_ready_edge(host_in_ready, rst_n, host_rst_n)) begin
      first_cycle_watch = 0;
      first_cycle_taken = host_in_valid && board.tx_index == 0;
    end
    board.update_windows(host_in_ready, rst_n, host_rst_n);

    // a test task may drive the port itself
    if (manual_drive) begin
      if (host_in_valid === 1'b1 && host_in_ready === 1'b1)
        manual_taken++;
    end else begin
      if (taken)
        board.take_word();
      if (!host_rst_n || driver_reset_due) begin
        host_in_valid <= 1'b0;
        driver_reset_due = 0;
      end else if (!(host_in_valid && !taken)) begin
        if (board.tx_queue.size() == 0 || board.paused() || bench_random(100) < tx_gap_percent) begin
          host_in_valid <= 1'b0;
        end else begin
          host_in_valid <= 1'b1;
          host_in_data <= board.current_word();
        end
      end
    end
  end

  // host output receiver
  always @(posedge host_clk) begin
    if (host_rst_n && host_out_valid && host_out_ready) begin
      board.receive_word(host_out_data, stat_busy, stat_done, stat_error, rst_n);
      if (out_ready_mode == 3 && out_ready_words > 0)
        out_ready_words--;
    end
    case (out_ready_mode)
      0: host_out_ready <= host_rst_n;
      1: host_out_ready <= host_rst_n && bench_random(100) < out_ready_percent;
      3: host_out_ready <= host_rst_n && out_ready_words > 0;
      default: host_out_ready <= 1'b0;
    endcase
  end

  // host stream rules
  always @(posedge host_clk) begin
    if (started) begin
      if (host_rst_n) begin
        if ($isunknown({host_in_ready, host_out_valid}))
          fail("host_in_ready or host_out_valid unknown");
        if (out_pending && !(host_out_valid === 1'b1 && host_out_data === out_pending_data))
          fail($sformatf("response word %h withdrawn or changed before it was taken", out_pending_data));
        out_pending = host_out_valid && !host_out_ready;
        out_pending_data = host_out_data;
        if (rst_n && host_in_valid && !host_in_ready)
          in_stall_edges++;
      end else begin
        out_pending = 0;
      end

      if (!rst_n) begin
        if (core_reset_host_edges >= 3 && host_in_ready !== 1'b0)
          fail("host_in_ready still high three host_clk edges after rst_n fell");
        core_reset_host_edges++;
      end else begin
        core_reset_host_edges = 0;
      end

      if (host_reset_fall >= 0.0 && $realtime > host_reset_fall) begin
        if (host_in_ready !== 1'b0)
          early_ready("at the first host_clk edge after host_rst_n fell");
        host_reset_fall = -1.0;
      end

      if (!host_rst_n) begin
        if (host_reset_edges >= 1 && (host_in_ready !== 1'b0 || host_out_valid !== 1'b0))
          fail("host_in_ready or host_out_valid high during a host reset");
        host_reset_edges++;
      end else begin
        host_reset_edges = 0;
      end

      if (ready_wait && rst_n && host_rst_n) begin
        if (host_in_ready === 1'b1) begin
          ready_wait = 0;
        end else if (ready_wait_edges >= 24) begin
          fail("host_in_ready not high within 24 host_clk cycles of the reset's end");
          ready_wait = 0;
        end
        ready_wait_edges++;
      end
    end
  end

  // status outputs
  always @(posedge clk) begin
    cycle++;
    if (!rst_n) begin
      if (started && core_reset_edges >= 1 && {stat_busy, stat_done, stat_error} !== 3'b000)
        fail("stat_busy, stat_done or stat_error high during a core reset");
      core_reset_edges++;
      busy_seen = 0;
      done_seen = 0;
    end else begin
      core_reset_edges = 0;
      if (started) begin
        if ($isunknown({stat_busy, stat_done, stat_error}))
          fail("a status output is unknown");
        if (stat_busy && stat_done)
          busy_done_cycles++;
        if (stat_busy)
          busy_cycles++;
        if (stat_busy && !busy_seen)
          busy_rise_cycle = cycle;
        if (!stat_busy && busy_seen)
          busy_fall_cycle = cycle;
        if (stat_done && !done_seen) begin
          done_rises++;
          if (!(busy_seen && !stat_busy))
            fail("stat_done rose without stat_busy falling at the same edge");
        end
        busy_seen = stat_busy;
        done_seen = stat_done;
      end
    end
  end

  // resets
  always @(negedge rst_n) begin
    if (started)
      board.core_reset();
  end

  always @(negedge host_rst_n) begin
    if (started)
      board.host_reset();
  end

  // host_in_ready falls with host_rst_n, so that no word is taken at the next edge
  always @(negedge host_rst_n) begin
    host_reset_fall = $realtime;
    driver_reset_due = 1;
    out_pending = 0;
    #(0.001);
    if (started && host_in_ready !== 1'b0)
      early_ready("1 ps after host_rst_n fell");
  end

  // reported once, and counted over the host resets
  function automatic void early_ready(string when);
    if (early_ready_resets == 0)
      fail($sformatf("host_in_ready high %s at %0t", when, host_reset_fall));
    if (early_ready_fall != host_reset_fall)
      early_ready_resets++;
    early_ready_fall = host_reset_fall;
  endfunction

  task automatic core_reset_pulse(real width_ns);
    rst_n = 1'b0;
    #(width_ns);
    rst_n = 1'b1;
    if (host_rst_n) begin
      ready_wait = 1;
      ready_wait_edges = 0;
    end
  endtask

  task automatic host_reset_pulse(real width_ns);
    host_rst_n = 1'b0;
    #(width_ns);
    host_rst_n = 1'b1;
    if (rst_n) begin
      ready_wait = 1;
      ready_wait_edges = 0;
    end
  endtask

  task automatic wait_idle(int timeout_ns = 20000);
    realtime limit;
    limit = $realtime + timeout_ns;
    while (!board.idle()) begin
      @(posedge host_clk);
      if ($realtime > limit) begin
        $display("  %0d packets to send, %0d responses expected, %0d words of a response received",
                 board.tx_queue.size(), board.expect_q.size(), board.rx_words.size());
        if (board.expect_q.size() != 0)
          $display("  next expected response: %s", board.expect_q[0].name);
        abort("timed out waiting for responses");
      end
    end
  endtask

  task automatic host_cycles(int count);
    repeat (count) @(posedge host_clk);
  endtask

  task automatic power_on();
    rst_n = 1'b0;
    host_rst_n = 1'b0;
    host_cycles(10);
    if ({stat_busy, stat_done, stat_error} !== 3'b000)
      fail("status outputs not 0 in reset");
    if (host_in_ready !== 1'b0 || host_out_valid !== 1'b0)
      fail("host_in_ready or host_out_valid not 0 in reset");

    board.expect_power_on_status();
    first_cycle_watch = 1;
    first_cycle_taken = 0;
    board.send_word(cmd_plain(OP_READ_CONFIG), "READ_CONFIG in the first ready cycle after power-on", RESULT_OK);

    #(0.29);
    rst_n = 1'b1;
    #(1.13);
    host_rst_n = 1'b1;
    started = 1;
    ready_wait = 1;
    ready_wait_edges = 0;
    wait_idle();
    if (!first_cycle_taken)
      fail("the word presented in the first ready cycle after power-on was not taken");
  endtask

  // anneals
  task automatic start_anneal(int per_entry, int last, output longint issue_cycle);
    issue_cycle = cycle;
    overlap_before = busy_done_cycles;
    board.send_word(cmd_start(per_entry, last), "START", RESULT_OK);
    wait_idle();
  endtask

  task automatic finish_anneal(int dones_before, longint issue_cycle, output int unsigned duration);
    int unsigned sweeps;
    int unsigned expected;
    longint limit;
    sweeps = board.model.total_sweeps();
    expected = (sweeps - 1) * (board.model.n0 + board.model.n1 + 12) + board.model.n0 + board.model.n1 + 16;
    limit = cycle + expected + 2000;
    while (done_rises == dones_before) begin
      @(posedge clk);
      if (cycle > limit)
        abort($sformatf("anneal of %0d sweeps not done after %0d cycles", sweeps, expected + 2000));
    end
    duration = int'(busy_fall_cycle - busy_rise_cycle);
    if (busy_rise_cycle <= issue_cycle)
      fail("stat_busy rose before START was sent");
    if (busy_done_cycles != overlap_before)
      fail("stat_done still high while the anneal ran");
    if (duration != expected)
      fail($sformatf("anneal of %0d sweeps kept stat_busy high %0d cycles, expected %0d (n0 %0d, n1 %0d)",
                     sweeps, duration, expected, board.model.n0, board.model.n1));
    board.model.complete_anneal();
    @(posedge host_clk);
  endtask

  task automatic anneal(int per_entry, int last, output int unsigned duration);
    int dones_before;
    longint issue_cycle;
    dones_before = done_rises;
    start_anneal(per_entry, last, issue_cycle);
    finish_anneal(dones_before, issue_cycle, duration);
    if (per_entry * (last + 1) == 1 && int'(duration) > worst_sweep_cycles)
      worst_sweep_cycles = duration;
  endtask

  task automatic anneal_and_compare(int per_entry, int last, string name);
    int unsigned duration;
    anneal(per_entry, last, duration);
    $display("%0t %s: %0d sweeps in %0d cycles", $time, name, per_entry * (last + 1), duration);
    board.send_word(cmd_plain(OP_READ_SPINS), {"READ_SPINS after ", name});
    wait_idle();
  endtask

  task automatic seed_generators(logic [31:0] value);
    int busy_before;
    busy_before = busy_cycles;
    board.send_word(cmd_seed(value), "SEED", RESULT_OK);
    wait_idle();
    if (busy_cycles == busy_before)
      fail("stat_busy never rose while the generators were seeded");
  endtask

  // configuration
  task automatic load_problem(gsa_problem problem, string name);
    word_t words[$];
    if (problem.n0 + problem.n1 > TILE_LINES)
      abort($sformatf("%s needs %0d lines", name, problem.n0 + problem.n1));
    problem.stream(words);
    tx_gap_percent = 0;
    board.send_stream(words, name);
    wait_idle(10000 + 4 * words.size());
    tx_gap_percent = 10;
    $display("%0t %s loaded: n0 %0d, n1 %0d", $time, name, board.model.n0, board.model.n1);
  endtask

  task automatic restore_problem(gsa_problem problem);
    word_t words[$];
    problem.restore_stream(words);
    board.send_stream(words, "spins, splits and line counts");
    wait_idle();
  endtask

  task automatic write_ramp_schedule(int start, int step);
    board.send(ramp_schedule(start, step), "WRITE_SCHEDULE", RESULT_OK);
    wait_idle();
  endtask

  // one bit in each entry, every bit at every place of a group of eight
  task automatic write_bit_schedule();
    word_t words[$];
    logic [7:0] entries[$];
    for (int e = 0; e < SCHEDULE_ENTRIES; e++)
      entries.push_back(8'(1 << ((e % 8 + e / 8) % 8)));
    cmd_write_schedule(words, 0, entries);
    board.send(words, "WRITE_SCHEDULE one bit an entry", RESULT_OK);
    wait_idle();
  endtask

  task automatic read_everything(string name);
    board.send_word(cmd_plain(OP_READ_CONFIG), {"READ_CONFIG ", name});
    board.send_word(cmd_plain(OP_READ_SCHEDULE), {"READ_SCHEDULE ", name});
    board.send_word(cmd_plain(OP_READ_SPINS), {"READ_SPINS ", name});
    board.send_word(cmd_plain(OP_READ_STATUS), {"READ_STATUS ", name});
    wait_idle();
  endtask

  // test inputs written by the offline tool
  logic [63:0] case_words [CASE_WORDS];

  task automatic load_case(string name, output logic [63:0] info [8]);
    word_t stream[$];
    string path;
    int fd;
    int unsigned largest;

    path = {case_dir, "/", name, ".cmd.hex"};
    fd = $fopen(path, "r");
    if (fd == 0)
      abort({"missing test input ", path});
    $fclose(fd);
    path = {case_dir, "/", name, ".info.hex"};
    fd = $fopen(path, "r");
    if (fd == 0)
      abort({"missing test input ", path});
    $fclose(fd);

    for (int w = 0; w < CASE_WORDS; w++)
      case_words[w] = 64'd0;
    $readmemh({case_dir, "/", name, ".cmd.hex"}, case_words);
    for (int w = 0; w < 8; w++)
      info[w] = 64'd0;
    $readmemh({case_dir, "/", name, ".info.hex"}, info);
    if (case_words[0] == 0 || case_words[0] >= CASE_WORDS)
      abort($sformatf("%s: word count %0d out of range", name, case_words[0]));
    for (int w = 1; w <= int'(case_words[0]); w++)
      stream.push_back(case_words[w]);
    tx_gap_percent = 0;
    board.send_stream(stream, name);
    wait_idle(10000 + 4 * stream.size());
    tx_gap_percent = 10;

    // the case's own description against what it configured
    if (board.model.n0 != info[0] || board.model.n1 != info[1])
      fail($sformatf("%s: info gives n0 %0d n1 %0d, the stream writes %0d and %0d", name, info[0], info[1], board.model.n0, board.model.n1));
    largest = 0;
    for (int t = 0; t < TILES; t++)
      if (board.model.own_lines(t, 0) + board.model.own_lines(t, 1) > largest)
        largest = board.model.own_lines(t, 0) + board.model.own_lines(t, 1);
    if (info[2] != largest)
      fail($sformatf("%s: info gives %0d lines for the largest tile, the lists take %0d", name, info[2], largest));
    if (info[3] >= TILES || board.model.own_lines(int'(info[3]), 0) != info[4] || board.model.own_lines(int'(info[3]), 1) != info[5]
        || info[4] + info[5] != info[2])
      fail($sformatf("%s: info's line counts for tile %0d do not match its lists", name, info[3]));
    $display("%s: n0 %0d, n1 %0d, largest tile %0d with %0d lines (%0d color 0, %0d color 1), %0d entries, %0d filler lists",
             name, info[0], info[1], info[3], info[2], info[4], info[5], info[6], info[7]);
  endtask

  // tests
  task automatic test_config();
    word_t words[$];
    logic [7:0] entries[$];
    line_t data[$];
    gsa_problem problem;

    power_on();
    read_everything("after power-on");

    // coupling lines
    problem = new(seed);
    for (int t = 0; t < TILES; t++) begin
      int first;
      int count;
      first = (t == 9) ? 0 : int'(problem.random(200));
      count = (t == 9) ? 256 : 1 + int'(problem.random(40));
      data.delete();
      for (int a = 0; a < count; a++)
        data.push_back({problem.random_word(), problem.random_word(), problem.random_word(), problem.random_word()});
      words.delete();
      cmd_write_lines(words, t, first, data);
      board.send(words, $sformatf("WRITE_LINES tile %0d", t), RESULT_OK);
      board.send_word(cmd_read_lines(t, first, count), $sformatf("READ_LINES tile %0d", t), RESULT_OK);
      board.send_word(cmd_read_lines(t, first + count / 2, count - count / 2), $sformatf("READ_LINES tile %0d, second half", t), RESULT_OK);
    end
    board.send_word(cmd_read_lines(9, 255, 1), "READ_LINES last line", RESULT_OK);
    data.delete();
    data.push_back('0);
    data.push_back({8{16'h5A5A}});
    words.delete();
    cmd_write_lines(words, 9, 254, data);
    board.send(words, "WRITE_LINES over written lines", RESULT_OK);
    board.send_word(cmd_read_lines(9, 250, 6), "READ_LINES after rewrite", RESULT_OK);
    wait_idle(30000);

    // spins, written twice on one tile
    for (int t = 0; t < TILES; t++) begin
      words.delete();
      cmd_write_spins(words, t, {problem.random_word(), problem.random_word(), problem.random_word(), problem.random_word()});
      board.send(words, "WRITE_SPINS", RESULT_OK);
    end
    words.delete();
    cmd_write_spins(words, 3, {4{32'hA5A5_0FF0}});
    board.send(words, "WRITE_SPINS again", RESULT_OK);
    board.send_word(cmd_plain(OP_READ_SPINS), "READ_SPINS", RESULT_OK);

    // schedule, whole and in parts
    for (int e = 0; e < SCHEDULE_ENTRIES; e++)
      entries.push_back(8'(problem.random(256)));
    words.delete();
    cmd_write_schedule(words, 0, entries);
    board.send(words, "WRITE_SCHEDULE whole", RESULT_OK);
    entries.delete();
    for (int e = 0; e < 24; e++)
      entries.push_back(8'(e + 1));
    words.delete();
    cmd_write_schedule(words, 5, entries);
    board.send(words, "WRITE_SCHEDULE from 5", RESULT_OK);
    entries = entries[0:7];
    words.delete();
    cmd_write_schedule(words, 56, entries);
    board.send(words, "WRITE_SCHEDULE last eight", RESULT_OK);
    board.send_word(cmd_plain(OP_READ_SCHEDULE), "READ_SCHEDULE", RESULT_OK);

    // splits and line counts
    for (int t = 0; t < TILES; t++)
      board.send_word(cmd_write_split(t, (t == 0) ? 0 : (t == 1) ? 128 : int'(problem.random(129))), "WRITE_SPLIT", RESULT_OK);
    board.send_word(cmd_write_line_counts(100, 156), "WRITE_LINE_COUNTS 256", RESULT_OK);
    board.send_word(cmd_plain(OP_READ_CONFIG), "READ_CONFIG", RESULT_OK);
    board.send_word(cmd_write_line_counts(100, 157), "WRITE_LINE_COUNTS 257", RESULT_ARGUMENT);
    board.send_word(cmd_write_line_counts(256, 1), "WRITE_LINE_COUNTS 256 + 1", RESULT_ARGUMENT);
    board.send_word(cmd_write_line_counts(0, 20), "WRITE_LINE_COUNTS n0 0", RESULT_ARGUMENT);
    board.send_word(cmd_write_line_counts(20, 0), "WRITE_LINE_COUNTS n1 0", RESULT_ARGUMENT);
    board.send_word(cmd_write_split(6, 129), "WRITE_SPLIT 129", RESULT_ARGUMENT);
    board.send_word(cmd_write_split(7, 255), "WRITE_SPLIT 255", RESULT_ARGUMENT);
    board.send_word(cmd_plain(OP_READ_CONFIG), "READ_CONFIG after refusals", RESULT_OK);
    board.send_word(cmd_plain(OP_READ_STATUS), "READ_STATUS after refusals", RESULT_OK);
    wait_idle();
    board.send_word(cmd_plain(OP_READ_STATUS), "READ_STATUS cleared", RESULT_OK);
    wait_idle();

    // unknown opcodes and bad lengths, with payloads that look like headers
    words.delete();
    words.push_back(command_header(8'h00, 3, 40'd0));
    repeat (3) words.push_back(cmd_plain(OP_READ_STATUS));
    board.send(words, "opcode 0x00", RESULT_OPCODE);
    words.delete();
    words.push_back(command_header(8'h0E, 1, 40'd0));
    words.push_back(cmd_plain(OP_READ_SPINS));
    board.send(words, "opcode 0x0E", RESULT_OPCODE);
    board.send_word(command_header(8'hFF, 0, 40'hF_FFFF_FFFF), "opcode 0xFF", RESULT_OPCODE);
    board.send_word(cmd_plain(OP_READ_CONFIG), "READ_CONFIG after unknown opcodes", RESULT_OK);
    words.delete();
    words.push_back(command_header(OP_READ_SPINS, 2, 40'd0));
    words.push_back(cmd_plain(OP_READ_CONFIG));
    words.push_back(cmd_write_line_counts(1, 1));
    board.send(words, "READ_SPINS length 2", RESULT_LENGTH);
    words.delete();
    words.push_back(command_header(OP_WRITE_BIASES, 3, 40'h0_0000_0000));
    repeat (3) words.push_back(cmd_plain(OP_READ_STATUS));
    board.send(words, "WRITE_BIASES length 3", RESULT_LENGTH);
    words.delete();
    words.push_back(command_header(OP_WRITE_SPINS, 1, 40'h1_0000_0000));
    words.push_back(64'hFFFF_FFFF_FFFF_FFFF);
    board.send(words, "WRITE_SPINS length 1", RESULT_LENGTH);
    board.send_word(command_header(OP_WRITE_LINES, 0, 40'd0), "WRITE_LINES length 0", RESULT_LENGTH);
    words.delete();
    words.push_back(command_header(OP_WRITE_LINES, 3, 40'd0));
    repeat (3) words.push_back(cmd_plain(OP_READ_CONFIG));
    board.send(words, "WRITE_LINES length 3", RESULT_LENGTH);
    words.delete();
    words.push_back(command_header(OP_WRITE_LINES, 2 * LINE_WORDS, 40'hF_0000_00FF));
    repeat (2 * LINE_WORDS) words.push_back(cmd_plain(OP_READ_CONFIG));
    board.send(words, "WRITE_LINES past line 255", RESULT_LENGTH);
    words.delete();
    words.push_back(command_header(OP_WRITE_SCHEDULE, 1, 40'd57));
    words.push_back(cmd_plain(OP_READ_CONFIG));
    board.send(words, "WRITE_SCHEDULE past entry 63", RESULT_LENGTH);
    board.send_word(command_header(OP_WRITE_SCHEDULE, 0, 40'd0), "WRITE_SCHEDULE length 0", RESULT_LENGTH);
    words.delete();
    words.push_back(command_header(OP_READ_STATUS, 1, 40'd0));
    words.push_back(cmd_plain(OP_READ_STATUS));
    board.send(words, "READ_STATUS length 1", RESULT_LENGTH);
    words.delete();
    words.push_back(command_header(OP_SEED, 1, 40'd1));
    words.push_back(cmd_plain(OP_READ_SCHEDULE));
    board.send(words, "SEED length 1", RESULT_LENGTH);
    words.delete();
    words.push_back(command_header(OP_READ_CONFIG, 2, 40'd0));
    words.push_back(cmd_plain(OP_READ_CONFIG));
    words.push_back(cmd_plain(OP_READ_CONFIG));
    board.send(words, "READ_CONFIG length 2", RESULT_LENGTH);
    board.send_word(cmd_read_lines(2, 0, 0), "READ_LINES count 0", RESULT_ARGUMENT);
    board.send_word(cmd_read_lines(2, 200, 57), "READ_LINES past line 255", RESULT_ARGUMENT);
    board.send_word(cmd_plain(OP_READ_CONFIG), "READ_CONFIG after bad lengths", RESULT_OK);
    board.send_word(cmd_plain(OP_READ_SPINS), "READ_SPINS after bad lengths", RESULT_OK);
    wait_idle();
    board.send_word(cmd_plain(OP_READ_STATUS), "READ_STATUS after bad lengths", RESULT_OK);
    wait_idle();

    // START needs a SEED
    board.send_word(cmd_start(1, 0), "START before SEED", RESULT_UNSEEDED);
    board.send_word(cmd_plain(OP_READ_STATUS), "READ_STATUS unseeded", RESULT_OK);
    wait_idle();
    seed_generators(32'h0BAD_5EED);
    board.send_word(cmd_start(0, 3), "START with no sweeps per entry", RESULT_ARGUMENT);
    board.send_word(cmd_plain(OP_READ_STATUS), "READ_STATUS seeded", RESULT_OK);
    board.send_word(cmd_plain(OP_READ_STATUS), "READ_STATUS again", RESULT_OK);
    read_everything("at the end");
  endtask

  task automatic test_sweeps();
    gsa_problem problem;
    gsa_problem bound;
    gsa_problem last_lane;

    power_on();
    problem = new(seed);
    problem.build_random(1);
    load_problem(problem, "random problem");
    write_ramp_schedule(0, 1);
    seed_generators(32'hC0FF_EE01);
    anneal_and_compare(1, 0, "first sweep after idle writes");
    board.send_word(cmd_plain(OP_READ_STATUS), "READ_STATUS after one sweep", RESULT_OK);
    wait_idle();

    // back-to-back sweeps, each anneal going on from the last
    for (int sweeps = 2; sweeps <= 4; sweeps++)
      anneal_and_compare(1, sweeps - 1, $sformatf("%0d sweeps", sweeps));
    anneal_and_compare(2, 2, "six sweeps, two for each entry");
    board.send_word(cmd_plain(OP_READ_STATUS), "READ_STATUS after six sweeps", RESULT_OK);
    wait_idle();

    write_bit_schedule();
    anneal_and_compare(1, 63, "one sweep on every entry");

    // lists at and beyond the 12-bit bound, written while idle after anneals
    bound = new(seed + 17);
    bound.build_bound();
    load_problem(bound, "bound problem");
    write_ramp_schedule(16, 16);
    seed_generators(32'h0000_0000);
    anneal_and_compare(1, 0, "first sweep at the bound");
    anneal_and_compare(1, 1, "two more sweeps at the bound");

    // a larger split leaves spins without lists
    board.underrun_possible = 1;
    board.send_word(cmd_write_split(6, 70), "WRITE_SPLIT leaving spins uncovered", RESULT_OK);
    wait_idle();
    anneal_and_compare(1, 0, "sweep with too few lists");
    if (!board.model.causes[CAUSE_UNDERRUN])
      fail("the model found no underrun");
    board.send_word(cmd_plain(OP_READ_STATUS), "READ_STATUS after underrun", RESULT_OK);
    wait_idle();
    board.underrun_possible = 0;

    // lists that end on the last lane, decided at the top of the temperature range
    last_lane = new(seed + 29);
    last_lane.build_last_lane();
    load_problem(last_lane, "last-lane problem");
    write_ramp_schedule(255, 0);
    anneal_and_compare(1, 0, "sweep with lists ending on the last lane");
    for (int t = 0; t < TILES; t++)
      for (int s = 0; s < TILE_SPINS; s += 2)
        if (board.model.spins[t][s] !== 1'b1)
          fail($sformatf("the model leaves spin %0d of tile %0d at 0 in the last-lane problem", s, t));
    for (int t = 0; t < TILES; t += 2)
      for (int s = 1; s < 64; s += 2)
        if (board.model.spins[t][s] !== 1'b0)
          fail($sformatf("the model sets spin %0d of tile %0d in the last-lane problem", s, t));
  endtask

  task automatic test_workload();
    logic [63:0] info [8];
    int unsigned duration;
    int unsigned sustained;
    int unsigned n0;
    int unsigned n1;
    realtime start_ns;

    power_on();
    load_case(case_name, info);
    n0 = board.model.n0;
    n1 = board.model.n1;
    write_ramp_schedule(1, 2);
    seed_generators(32'h2026_0001);
    anneal_and_compare(1, 0, "single sweep");
    if (worst_sweep_cycles != n0 + n1 + 16)
      fail($sformatf("sweep took %0d cycles, expected n0 + n1 + 16 = %0d", worst_sweep_cycles, n0 + n1 + 16));

    start_ns = $realtime;
    anneal(4, 7, duration);
    sustained = (duration - (n0 + n1 + 16)) / 31;
    $display("%0t sustained anneal: 32 sweeps in %0d cycles, %0d cycles between sweep starts", $time, duration, sustained);
    if (sustained != n0 + n1 + 12 || duration != 31 * (n0 + n1 + 12) + n0 + n1 + 16)
      fail($sformatf("sweeps start every %0d cycles, expected n0 + n1 + 12 = %0d", sustained, n0 + n1 + 12));
    $display("FIGURE sustained_start_ns %0d", longint'(start_ns));
    $display("FIGURE sustained_end_ns %0d", longint'($realtime));
    board.send_word(cmd_plain(OP_READ_SPINS), "READ_SPINS after the sustained anneal");
    board.send_word(cmd_plain(OP_READ_STATUS), "READ_STATUS after the sustained anneal");
    wait_idle();
    $display("largest tile %0d: %0d color 0 lines, %0d color 1 lines", info[3], info[4], info[5]);
    $display("FIGURE sweep_cycles %0d", worst_sweep_cycles);
  endtask

  task automatic test_case();
    logic [63:0] info [8];
    power_on();
    load_case(case_name, info);
    write_ramp_schedule(8, 5);
    seed_generators(32'h0000_CA5E ^ seed);
    anneal_and_compare(1, 0, $sformatf("%s, first sweep", case_name));
    anneal_and_compare(2, 1, $sformatf("%s, four more sweeps", case_name));
    write_bit_schedule();
    anneal_and_compare(1, 63, $sformatf("%s, one sweep on every entry", case_name));
    board.send_word(cmd_plain(OP_READ_STATUS), "READ_STATUS", RESULT_OK);
    wait_idle();
  endtask

  task automatic test_busy();
    gsa_problem problem;
    logic [63:0] info [8];
    word_t words[$];
    line_t data[$];
    logic [7:0] entries[$];
    logic [7:0] biases [TILE_SPINS];
    int dones_before;
    longint issue_cycle;
    int unsigned duration;

    power_on();
    if (case_name != "") begin
      load_case(case_name, info);
    end else begin
      problem = new(seed);
      problem.build_random(0);
      load_problem(problem, "random problem");
    end
    write_ramp_schedule(2, 1);
    seed_generators(32'h00B5_1234);

    dones_before = done_rises;
    start_anneal(20, 2, issue_cycle);

    // every kind of write and read that must wait
    data.push_back(~board.model.lines[3][0]);
    cmd_write_lines(words, 3, 0, data);
    board.send(words, "WRITE_LINES during an anneal", RESULT_BUSY);
    for (int s = 0; s < TILE_SPINS; s++)
      biases[s] = ~board.model.biases[5][s];
    words.delete();
    cmd_write_biases(words, 5, biases);
    board.send(words, "WRITE_BIASES during an anneal", RESULT_BUSY);
    words.delete();
    cmd_write_spins(words, 7, ~board.model.spins[7]);
    board.send(words, "WRITE_SPINS during an anneal", RESULT_BUSY);
    board.send_word(cmd_write_split(2, 10), "WRITE_SPLIT during an anneal", RESULT_BUSY);
    board.send_word(cmd_write_line_counts(5, 5), "WRITE_LINE_COUNTS during an anneal", RESULT_BUSY);
    for (int e = 0; e < 8; e++)
      entries.push_back(8'd0);
    words.delete();
    cmd_write_schedule(words, 0, entries);
    board.send(words, "WRITE_SCHEDULE during an anneal", RESULT_BUSY);
    board.send_word(cmd_plain(OP_READ_SPINS), "READ_SPINS during an anneal", RESULT_BUSY);
    board.send_word(cmd_read_lines(3, 0, 4), "READ_LINES during an anneal", RESULT_BUSY);
    board.send_word(cmd_seed(32'h1), "SEED during an anneal", RESULT_BUSY);
    board.send_word(cmd_start(1, 0), "START during an anneal", RESULT_BUSY);
    board.send_word(cmd_write_split(4, 200), "WRITE_SPLIT 200 during an anneal", RESULT_ARGUMENT);
    board.send_word(cmd_start(0, 0), "START with no sweeps during an anneal", RESULT_ARGUMENT);
    board.send_word(cmd_plain(OP_READ_STATUS), "READ_STATUS during an anneal", RESULT_OK);
    board.send_word(cmd_plain(OP_READ_SCHEDULE), "READ_SCHEDULE during an anneal", RESULT_OK);
    board.send_word(cmd_plain(OP_READ_CONFIG), "READ_CONFIG during an anneal", RESULT_OK);
    wait_idle();
    if (stat_busy !== 1'b1)
      fail("the anneal ended before the refused commands were answered");
    host_cycles(400);
    board.send_word(cmd_plain(OP_READ_STATUS), "READ_STATUS later in the anneal", RESULT_OK);
    wait_idle();
    if (stat_busy !== 1'b1)
      fail("the anneal ended before the status reads were answered");

    finish_anneal(dones_before, issue_cycle, duration);
    $display("%0t busy anneal: %0d sweeps in %0d cycles", $time, board.model.total_sweeps(), duration);
    board.send_word(cmd_plain(OP_READ_SPINS), "READ_SPINS after the busy anneal", RESULT_OK);
    board.send_word(cmd_read_lines(3, 0, 4), "READ_LINES after the busy anneal", RESULT_OK);
    read_everything("after the busy anneal");

    // biases and generators untouched by the refused writes and SEED
    anneal_and_compare(1, 1, "two sweeps after the busy anneal");
  endtask

  task automatic test_core_reset();
    gsa_problem problem;
    word_t words[$];
    int dones_before;
    int resets_before;
    longint issue_cycle;
    realtime limit;

    power_on();
    problem = new(seed);
    problem.build_random(0);
    load_problem(problem, "random problem");
    write_ramp_schedule(1, 3);
    seed_generators(32'h0000_BEEF);

    // mid-anneal, with a START waiting for the first cycle of host_in_ready
    dones_before = done_rises;
    start_anneal(10, 1, issue_cycle);
    repeat (300) @(posedge clk);
    if (stat_busy !== 1'b1)
      fail("the anneal to be reset is not running");
    #(0.23);
    resets_before = board.reset_responses;
    rst_n = 1'b0;
    host_cycles(5);
    first_cycle_watch = 1;
    first_cycle_taken = 0;
    board.send_word(cmd_start(1, 0), "START in the first ready cycle, unseeded", RESULT_UNSEEDED);
    host_cycles(3);
    core_reset_pulse(0.0);
    wait_idle();
    if (!first_cycle_taken)
      fail("the word presented in the first ready cycle after a core reset was not taken");
    if (done_rises != dones_before)
      fail("stat_done rose for an anneal stopped by a core reset");
    if (board.reset_responses != resets_before + 1)
      fail("no reset status response after the core reset in mid-anneal");
    read_everything("after a core reset in mid-anneal");

    // mid-packet: the rest of the interrupted packet is discarded when it arrives
    cmd_write_biases(words, 2, board.model.biases[2]);
    board.send(words, "WRITE_BIASES cut by a core reset", RESULT_OK, 6);
    while (!(board.tx_queue.size() != 0 && board.tx_index == 6))
      @(posedge host_clk);
    host_cycles(20);
    #(0.61);
    resets_before = board.reset_responses;
    core_reset_pulse(24.0);
    board.tx_release = 1;
    read_everything("after a core reset in mid-packet");
    if (board.reset_responses != resets_before + 1)
      fail("no reset status response after the core reset in mid-packet");

    // mid-readout, with a READ_CONFIG waiting for the first cycle of host_in_ready
    restore_problem(problem);
    out_ready_mode = 1;
    out_ready_percent = 30;
    board.send_word(cmd_read_lines(1, 0, 48), "READ_LINES cut by a core reset", RESULT_OK);
    board.send_word(cmd_plain(OP_READ_SPINS), "READ_SPINS behind the cut response", RESULT_OK);
    board.send_word(cmd_plain(OP_READ_CONFIG), "READ_CONFIG behind the cut response", RESULT_OK);
    limit = $realtime + 20000.0;
    while (board.rx_words.size() < 12) begin
      @(posedge host_clk);
      if ($realtime > limit)
        abort("READ_LINES response never started");
    end
    #(0.17);
    resets_before = board.reset_responses;
    rst_n = 1'b0;
    host_cycles(6);
    first_cycle_watch = 1;
    first_cycle_taken = 0;
    board.send_word(cmd_plain(OP_READ_CONFIG), "READ_CONFIG in the first ready cycle", RESULT_OK);
    host_cycles(4);
    core_reset_pulse(0.0);
    wait_idle();
    if (!first_cycle_taken)
      fail("the word presented in the first ready cycle after a core reset was not taken");
    if (board.padded_responses == 0)
      fail("the response cut by the core reset was not padded");
    if (board.reset_responses != resets_before + 1)
      fail("no reset status response after the core reset in mid-readout");
    out_ready_mode = 0;

    // a new anneal on the biases kept through the resets
    restore_problem(problem);
    write_ramp_schedule(1, 3);
    seed_generators(32'h0000_BEEF);
    anneal_and_compare(1, 2, "anneal after the core resets");
  endtask

  task automatic test_host_reset();
    gsa_problem problem;
    word_t words[$];
    int dones_before;
    longint issue_cycle;
    int unsigned duration;

    power_on();
    problem = new(seed);
    problem.build_random(0);
    load_problem(problem, "random problem");
    write_ramp_schedule(1, 1);
    seed_generators(32'h4057_0001);

    // host reset in mid-traffic while an anneal runs
    dones_before = done_rises;
    start_anneal(8, 1, issue_cycle);
    out_ready_mode = 1;
    out_ready_percent = 40;
    for (int k = 0; k < 6; k++) begin
      board.send_word(cmd_plain(OP_READ_CONFIG), "READ_CONFIG before a host reset");
      board.send_word(cmd_plain(OP_READ_SCHEDULE), "READ_SCHEDULE before a host reset");
    end
    host_cycles(25);
    #(0.41);
    host_rst_n = 1'b0;
    host_cycles(4);
    first_cycle_watch = 1;
    first_cycle_taken = 0;
    board.send_word(cmd_plain(OP_READ_STATUS), "READ_STATUS in the first ready cycle", RESULT_OK);
    #(3.3);
    host_reset_pulse(0.0);
    wait_idle();
    if (!first_cycle_taken)
      fail("the word presented in the first ready cycle after a host reset was not taken");
    if (stat_busy !== 1'b1)
      fail("the anneal did not go on through the host reset");
    out_ready_mode = 0;
    finish_anneal(dones_before, issue_cycle, duration);
    $display("%0t anneal through a host reset: %0d cycles", $time, duration);
    board.send_word(cmd_plain(OP_READ_SPINS), "READ_SPINS after the host reset", RESULT_OK);
    board.send_word(cmd_plain(OP_READ_STATUS), "READ_STATUS after the host reset", RESULT_OK);
    wait_idle();

    // host reset while idle in mid-packet, in a packet that rewrites the same spins
    cmd_write_spins(words, 4, board.model.spins[4]);
    board.send(words, "WRITE_SPINS cut by a host reset", RESULT_OK, 1);
    while (!(board.tx_queue.size() != 0 && board.tx_index == 1))
      @(posedge host_clk);
    host_cycles(7);
    #(1.7);
    host_rst_n = 1'b0;
    host_cycles(3);
    first_cycle_watch = 1;
    first_cycle_taken = 0;
    board.send_word(cmd_plain(OP_READ_SPINS), "READ_SPINS in the first ready cycle", RESULT_OK);
    host_reset_pulse(0.0);
    wait_idle();
    if (!first_cycle_taken)
      fail("the word presented in the first ready cycle after a host reset was not taken");
    anneal_and_compare(1, 0, "sweep after the host resets");
    read_everything("at the end");
  endtask

  task automatic test_backpressure();
    word_t words[$];
    int stalls_before;
    longint taken_before;
    gsa_problem problem;

    power_on();
    problem = new(seed);
    tx_gap_percent = 0;
    out_ready_mode = 2;
    host_cycles(2);
    stalls_before = in_stall_edges;
    for (int k = 0; k < 24; k++) begin
      words.delete();
      cmd_write_spins(words, k % TILES, {problem.random_word(), problem.random_word(), problem.random_word(), problem.random_word()});
      board.send(words, "WRITE_SPINS held back", RESULT_OK);
      board.send_word(cmd_plain(OP_READ_SPINS), "READ_SPINS held back", RESULT_OK);
      board.send_word(cmd_plain(OP_READ_CONFIG), "READ_CONFIG held back", RESULT_OK);
      board.send_word(cmd_write_split(k % TILES, k), "WRITE_SPLIT held back", RESULT_OK);
      board.send_word(cmd_plain(OP_READ_SCHEDULE), "READ_SCHEDULE held back", RESULT_OK);
    end
    host_cycles(1500);
    if (in_stall_edges == stalls_before)
      fail("host_in_ready never fell while host_out_ready was held low");
    if (board.tx_queue.size() == 0)
      fail("every command was taken while host_out_ready was held low");
    if (host_out_valid !== 1'b1)
      fail("no response word presented while host_out_ready was held low");
    taken_before = board.words_taken;
    host_cycles(200);
    if (board.words_taken != taken_before)
      fail("command words still taken with every queue full");
    out_ready_mode = 1;
    out_ready_percent = 50;
    host_cycles(300);
    out_ready_mode = 0;
    wait_idle(30000);
    read_everything("after the back-pressure");
  endtask

  task automatic test_reset_phase();
    word_t words[$];
    line_t data[$];
    real phases [8] = '{-0.25, -0.05, -0.01, 0.0, 0.01, 0.05, 0.3, 1.0};
    real widths [8] = '{5.0, 9.0, 14.0, 22.0, 6.5, 11.0, 17.5, 30.0};

    power_on();
    tx_gap_percent = 0;

    // lines that the stream rewrites with their own values
    for (int t = 0; t < TILES; t++) begin
      data.delete();
      for (int a = 0; a < 24; a++)
        data.push_back({bench_random(32'hFFFF_FFFF), bench_random(32'hFFFF_FFFF), bench_random(32'hFFFF_FFFF), bench_random(32'hFFFF_FFFF)});
      words.delete();
      cmd_write_lines(words, t, 0, data);
      board.send(words, "WRITE_LINES", RESULT_OK);
    end
    wait_idle();

    for (int r = 0; r < 8; r++) begin
      int expected_resets;
      expected_resets = board.reset_responses + 1;
      for (int k = 0; k < 6; k++) begin
        int tile;
        tile = int'(bench_random(TILES));
        words.delete();
        cmd_write_spins(words, tile, {bench_random(32'hFFFF_FFFF), bench_random(32'hFFFF_FFFF), bench_random(32'hFFFF_FFFF), bench_random(32'hFFFF_FFFF)});
        board.send(words, "WRITE_SPINS in the stream");
        board.send_word(cmd_plain(OP_READ_CONFIG), "READ_CONFIG in the stream");
        words.delete();
        cmd_write_biases(words, tile, board.model.biases[tile]);
        board.send(words, "WRITE_BIASES in the stream");
        board.send_word(cmd_write_split(tile, int'(bench_random(129))), "WRITE_SPLIT in the stream");
        board.send_word(cmd_plain(OP_READ_SPINS), "READ_SPINS in the stream");
        data.delete();
        for (int a = 0; a < 3; a++)
          data.push_back(board.model.lines[tile][a + 4 * k]);
        words.delete();
        cmd_write_lines(words, tile, 4 * k, data);
        board.send(words, "WRITE_LINES in the stream");
        board.send_word(cmd_read_lines(tile, 4 * k, 3), "READ_LINES in the stream");
        board.send_word(cmd_plain(OP_READ_STATUS), "READ_STATUS in the stream");
      end
      host_cycles(30 + int'(bench_random(60)));
      @(posedge host_clk);
      #(HOST_PERIOD + phases[r]);
      core_reset_pulse(widths[r]);
      wait_idle(30000);
      if (board.reset_responses != expected_resets)
        fail($sformatf("no reset status response after core reset %0d", r));
      $display("%0t core reset %0d at %0.2f ns from a host_clk edge: framing kept", $time, r, phases[r]);
    end
    read_everything("after the resets");
  endtask

  // Host resets at random phases. Each section ends at its first failing try, so that a failing run
  // still reaches every section before the error limit.
  function automatic real random_ns(real low, real high);
    return low + (high - low) * real'(bench_random(1001)) / 1000.0;
  endfunction

  function automatic word_t random_word();
    return {bench_random(32'hFFFF_FFFF), bench_random(32'hFFFF_FFFF)};
  endfunction

  // A reset never falls in the time step of a clk edge, where its order against the edge is the
  // simulator's choice. The ranges of the tests keep it off host_clk edges.
  task automatic clear_of_clk_edge();
    real now;
    now = $realtime;
    if (longint'(now * 1000.0) % longint'(core_period * 500.0) == 0)
      #(0.013);
  endtask

  task automatic shift_host_clock();
    host_stretch = random_ns(0.01, 0.99);
    host_cycles(2);
  endtask

  task automatic wait_host_ready();
    int edges;
    edges = 0;
    do begin
      @(posedge host_clk);
      edges++;
      if (edges > 40)
        abort("host_in_ready not back 40 host_clk cycles after a host reset");
    end while (!(rst_n && host_rst_n && host_in_ready === 1'b1));
    #(0.1);
  endtask

  task automatic wait_response_presented();
    int edges;
    edges = 0;
    do begin
      @(posedge host_clk);
      edges++;
      if (edges > 100)
        abort("no response presented on host_out");
    end while (host_out_valid !== 1'b1);
  endtask

  // splits and lines as read, once a failed comparison has been reported
  task automatic read_splits(string name);
    board.send_word(cmd_plain(OP_READ_CONFIG), {"READ_CONFIG ", name}, RESULT_OK);
    wait_idle();
    if (board.last_response.size() == 4)
      for (int t = 0; t < TILES; t++)
        board.model.splits[t] = board.last_response[2 + t / 8][8 * (t % 8) +: 8];
  endtask

  task automatic read_lines(int tile, int first, string name, word_t others[$] = {});
    board.send_word(cmd_read_lines(tile, first, 4), {"READ_LINES ", name}, RESULT_OK);
    board.tx_queue[$].others = others;
    wait_idle();
    if (board.last_response.size() == 1 + 4 * LINE_WORDS)
      for (int w = 0; w < 4 * LINE_WORDS; w++)
        board.model.lines[tile][first + w / LINE_WORDS][64 * (w % LINE_WORDS) +: 64] = board.last_response[1 + w];
  endtask

  // a status word dropped by a host reset reports its causes and reset flag again
  task automatic status_dropped_by_host_reset();
    word_t reset_status;
    reset_status = response_header(OP_READ_STATUS, 1, RESULT_RESET);

    for (int k = 0; k < 4; k++) begin
      int errors_before;

      errors_before = board.errors;
      wait_idle();
      shift_host_clock();
      out_ready_mode = 2;
      #(random_ns(0.05, 1.95));
      clear_of_clk_edge();
      core_reset_pulse(random_ns(3.0, 6.0));
      wait_response_presented();
      if (host_out_data !== reset_status)
        fail($sformatf("response %h presented after a core reset, expected the RESET status", host_out_data));

      // odd tries take the header and leave the status word
      if (k % 2 == 1) begin
        out_ready_words = 1;
        out_ready_mode = 3;
      end
      host_cycles(5);
      if (board.rx_words.size() != k % 2)
        abort($sformatf("%0d words of the RESET status taken, expected %0d", board.rx_words.size(), k % 2));
      #(random_ns(0.05, 1.95));
      clear_of_clk_edge();
      host_reset_pulse(4.0);
      out_ready_mode = 0;
      wait_host_ready();
      board.send_word(cmd_plain(OP_READ_STATUS), "READ_STATUS after a host reset dropped the RESET status", RESULT_OK);
      wait_idle();
      if (board.last_response[1][4] !== 1'b1)
        fail($sformatf("reset flag 0 after a host reset dropped the RESET status (%0d of its words taken)", k % 2));

      if (board.errors != errors_before)
        break;
    end

    // taken status words stay cleared
    wait_idle();
    #(random_ns(0.05, 1.95));
    clear_of_clk_edge();
    host_reset_pulse(random_ns(3.0, 8.0));
    wait_host_ready();
    board.send_word(cmd_plain(OP_READ_STATUS), "READ_STATUS after a host reset, reset flag taken", RESULT_OK);
    wait_idle();
    if (board.last_response[1][4] !== 1'b0)
      fail("reset flag back after a host reset, although its status word had been taken");

    for (int k = 0; k < 2; k++) begin
      int errors_before;

      errors_before = board.errors;
      board.send_word(command_header(8'h55, 0, 40'd0), "opcode 0x55", RESULT_OPCODE);
      wait_idle();
      if (stat_error !== 1'b1)
        fail("stat_error low after an unknown opcode");
      out_ready_mode = 2;
      board.send_word(cmd_plain(OP_READ_STATUS), "READ_STATUS dropped by a host reset", RESULT_OK);
      wait_response_presented();
      if (k == 1) begin
        out_ready_words = 1;
        out_ready_mode = 3;
      end
      host_cycles(3 + bench_random(4));
      if (board.rx_words.size() != k)
        abort($sformatf("%0d words of the status response taken, expected %0d", board.rx_words.size(), k));
      #(random_ns(0.05, 1.95));
      clear_of_clk_edge();
      host_reset_pulse(random_ns(3.0, 8.0));
      out_ready_mode = 0;
      wait_host_ready();
      if (stat_error !== 1'b1)
        fail("stat_error 0 after a host reset dropped the status word that reported the OPCODE cause");
      board.send_word(cmd_plain(OP_READ_STATUS), "READ_STATUS after a host reset dropped the OPCODE cause", RESULT_OK);
      wait_idle();
      if (board.last_response[1][8 + CAUSE_OPCODE] !== 1'b1)
        fail($sformatf("OPCODE cause 0 after a host reset dropped the status word that reported it (%0d of its words taken)", k));

      if (board.errors != errors_before)
        break;
    end

    board.send_word(command_header(8'h55, 0, 40'd0), "opcode 0x55", RESULT_OPCODE);
    board.send_word(cmd_plain(OP_READ_STATUS), "READ_STATUS taken before a host reset", RESULT_OK);
    wait_idle();
    #(random_ns(0.05, 1.95));
    clear_of_clk_edge();
    host_reset_pulse(random_ns(3.0, 8.0));
    wait_host_ready();
    if (stat_error !== 1'b0)
      fail("stat_error high after a host reset, although the status word that reported the cause had been taken");
    board.send_word(cmd_plain(OP_READ_STATUS), "READ_STATUS after a host reset, cause taken", RESULT_OK);
    wait_idle();
    if (board.last_response[1][13:8] !== 6'd0)
      fail("error cause back after a host reset, although its status word had been taken");
  endtask

  // header taken, status word held
  task automatic status_word_held();
    int edges;
    edges = 0;
    do begin
      @(posedge host_clk);
      #(0.1);
      edges++;
      if (edges > 100)
        abort("status word not presented on host_out after its header was taken");
    end while (!(board.rx_words.size() == 1 && host_out_valid === 1'b1));
  endtask

  task automatic answered_status_read(string name);
    int edges;
    board.send_word(cmd_plain(OP_READ_STATUS), {"READ_STATUS ", name}, RESULT_OK);
    edges = 0;
    while (!board.idle() && edges < STATUS_ANSWER_CYCLES) begin
      @(posedge host_clk);
      edges++;
    end

    // a host reset frees a decoder that still waits for an earlier status word, so that the later sections run
    if (!board.idle()) begin
      fail($sformatf("READ_STATUS %s not answered within %0d host_clk cycles, %0d of its 2 words taken",
                     name, STATUS_ANSWER_CYCLES, board.rx_words.size()));
      #(random_ns(0.05, 1.95));
      clear_of_clk_edge();
      host_reset_pulse(4.0);
      wait_host_ready();
      return;
    end
    if (board.last_response.size() == 2 && board.last_response[1][4] !== 1'b0)
      fail($sformatf("reset flag 1 in the status word of READ_STATUS %s", name));
  endtask

  // core reset while host_out holds a word, then the host takes it
  task automatic core_reset_while_held(int hold);
    #(random_ns(0.05, 1.95));
    clear_of_clk_edge();
    core_reset_pulse(random_ns(3.0, 6.0));
    host_cycles(hold);
    out_ready_mode = 0;
    wait_idle();
  endtask

  // a status word held at host_out through a core reset is taken once, then the RESET status
  task automatic status_held_through_core_reset();
    int holds [3] = '{10, 150, 2000};
    int reset_holds [2] = '{20, 600};
    word_t reset_status;
    reset_status = response_header(OP_READ_STATUS, 1, RESULT_RESET);

    for (int k = 0; k < 3; k++) begin
      int resets_before;
      int errors_before;

      errors_before = board.errors;
      wait_idle();
      shift_host_clock();
      out_ready_words = 1;
      out_ready_mode = 3;
      board.send_word(cmd_plain(OP_READ_STATUS), "READ_STATUS held through a core reset", RESULT_OK);
      status_word_held();
      resets_before = board.reset_responses;
      core_reset_while_held(holds[k]);
      if (board.reset_responses != resets_before + 1)
        fail("no RESET status after a status word held through a core reset");
      answered_status_read($sformatf("after a status word held %0d host_clk cycles through a core reset", holds[k]));

      if (board.errors != errors_before)
        break;
    end

    // the RESET status of one core reset held through the next
    for (int k = 0; k < 2; k++) begin
      int resets_before;
      int errors_before;

      errors_before = board.errors;
      wait_idle();
      shift_host_clock();
      out_ready_mode = 2;
      resets_before = board.reset_responses;
      #(random_ns(0.05, 1.95));
      clear_of_clk_edge();
      core_reset_pulse(random_ns(3.0, 6.0));
      wait_response_presented();
      if (host_out_data !== reset_status)
        fail($sformatf("response %h presented after a core reset, expected the RESET status", host_out_data));
      out_ready_words = 1;
      out_ready_mode = 3;
      status_word_held();
      core_reset_while_held(reset_holds[k]);
      if (board.reset_responses != resets_before + 2)
        fail("RESET status missing after a RESET status word held through a second core reset");
      answered_status_read($sformatf("after a RESET status word held %0d host_clk cycles through a core reset", reset_holds[k]));

      if (board.errors != errors_before)
        break;
    end
  endtask

  // a word presented while host_rst_n falls between a falling and a rising edge of host_clk
  task automatic word_through_host_reset();
    for (int k = 0; k < 8; k++) begin
      int tile;
      int unsigned split;
      int unsigned old_split;
      word_t word;
      real fall;
      int errors_before;

      errors_before = board.errors;
      wait_idle();
      shift_host_clock();
      #(0.1);
      tile = int'(bench_random(TILES));
      old_split = board.model.splits[tile];
      split = (old_split + 1 + bench_random(128)) % 129;
      word = cmd_write_split(tile, split);
      board.send_word(word, "WRITE_SPLIT presented through a host reset", RESULT_OK);
      @(posedge host_clk);
      #(0.01);
      if (!(host_in_valid === 1'b1 && host_in_data === word && host_in_ready === 1'b1))
        abort("the word to be cut by the host reset is not presented on a ready port");

      // even tries release the reset before the rising edge
      @(negedge host_clk);
      fall = random_ns(0.02, 0.9);
      #(fall);
      clear_of_clk_edge();
      if (k % 2 == 0)
        host_reset_pulse(random_ns(0.01, 0.97 - fall));
      else
        host_reset_pulse(random_ns(2.0, 8.0));
      wait_host_ready();
      read_splits("after a word presented through a host reset");
      if (board.model.splits[tile] != old_split)
        fail($sformatf("split of tile %0d is %0d after a WRITE_SPLIT to %0d presented through a host reset, expected %0d",
                       tile, board.model.splits[tile], split, old_split));

      if (board.errors != errors_before)
        break;
    end
  endtask

  // WRITE_LINES cut after its header, with a payload word that reads as WRITE_SPLIT of tile 5 to 100
  task automatic header_cut_by_host_reset();
    word_t split_word;
    split_word = cmd_write_split(5, 100);
    if (board.model.splits[5] != 64) begin
      board.send_word(cmd_write_split(5, 64), "WRITE_SPLIT tile 5 to 64", RESULT_OK);
      wait_idle();
    end

    for (int k = 0; k < 48; k++) begin
      int tile;
      int taken_before;
      real present;
      int unsigned splits [TILES];
      int errors_before;

      errors_before = board.errors;
      wait_idle();
      shift_host_clock();
      splits = board.model.splits;
      tile = int'(bench_random(TILES));
      manual_drive = 1;
      host_in_valid = 1'b0;
      @(negedge host_clk);
      #(random_ns(0.05, 0.9));
      taken_before = manual_taken;
      host_in_data = command_header(OP_WRITE_LINES, 4 * LINE_WORDS, {4'd0, 4'(tile), 24'd0, 8'd10});
      host_in_valid = 1'b1;
      @(posedge host_clk);
      #(0.1);
      if (manual_taken != taken_before + 1)
        abort("WRITE_LINES header not taken by an idle cluster");
      host_in_valid = 1'b0;

      // the host drops valid with the reset and keeps the word on the bus
      @(negedge host_clk);
      present = random_ns(0.02, 0.6);
      #(present);
      host_in_data = split_word;
      host_in_valid = 1'b1;
      #(random_ns(0.01, 0.97 - present));
      clear_of_clk_edge();
      host_in_valid = 1'b0;
      host_reset_pulse(6.0);
      manual_drive = 0;
      wait_host_ready();
      read_splits("after a WRITE_LINES header cut by a host reset");
      for (int t = 0; t < TILES; t++)
        if (board.model.splits[t] != splits[t]) begin
          fail($sformatf("split of tile %0d is %0d after a WRITE_LINES header cut by a host reset, expected %0d",
                         t, board.model.splits[t], splits[t]));
          board.send_word(cmd_write_split(t, splits[t]), "WRITE_SPLIT back", RESULT_OK);
        end
      read_lines(tile, 10, "after a WRITE_LINES header cut by a host reset");

      if (board.errors != errors_before)
        break;
    end
  endtask

  // WRITE_LINES cut while a payload word is presented, after one to five have been taken
  task automatic payload_cut_by_host_reset();
    for (int k = 0; k < 48; k++) begin
      int tile;
      int first;
      int cut;
      int taken_before;
      bit noise;
      real present;
      string name;
      word_t words[$];
      word_t others[$];
      line_t data[$];
      int errors_before;

      errors_before = board.errors;
      wait_idle();
      shift_host_clock();
      tile = int'(bench_random(TILES));
      first = 8 + int'(bench_random(13));
      cut = 2 + int'(bench_random(5));
      noise = bench_random(2);
      for (int a = 0; a < 4; a++)
        data.push_back({random_word(), random_word()});
      cmd_write_lines(words, tile, first, data);

      manual_drive = 1;
      host_in_valid = 1'b0;
      @(negedge host_clk);
      #(random_ns(0.05, 0.9));
      taken_before = manual_taken;
      host_in_data = words[0];
      host_in_valid = 1'b1;
      for (int w = 1; w <= cut; w++) begin
        int edges;
        edges = 0;
        do begin
          @(posedge host_clk);
          #(0.01);
          edges++;
          if (edges > 20)
            abort("WRITE_LINES word not taken by an idle cluster");
        end while (manual_taken != taken_before + w);
        present = random_ns(0.0, 0.5);
        #(present);
        host_in_data = words[w];
      end

      // the host drops valid with the reset, and the bus may carry noise while valid is low
      #(random_ns(0.01, 1.96 - present));
      clear_of_clk_edge();
      host_in_valid = 1'b0;
      if (noise)
        fork
          while (manual_drive) begin
            host_in_data = random_word();
            #(random_ns(0.1, 0.7));
          end
        join_none
      host_reset_pulse(random_ns(3.0, 8.0));
      wait_host_ready();
      manual_drive = 0;

      // each line word holds its old value or the payload word transferred for it
      others.push_back(response_header(OP_READ_LINES, 4 * LINE_WORDS, RESULT_OK));
      for (int w = 0; w < 4 * LINE_WORDS; w++)
        others.push_back((w < cut - 1) ? words[1 + w] : board.model.lines[tile][first + w / LINE_WORDS][64 * (w % LINE_WORDS) +: 64]);
      name = $sformatf("after a WRITE_LINES cut by a host reset at payload word %0d", cut);
      if (noise)
        name = {name, ", noise on the bus"};
      read_lines(tile, first, name, others);

      if (board.errors != errors_before)
        break;
    end
  endtask

  // WRITE_SPINS queued behind a held READ_SPINS response, cut by a host reset once the response leaves
  task automatic queued_write_cut_by_host_reset(int tries);
    for (int k = 0; k < tries; k++) begin
      int tile;
      int edges;
      real delay;
      logic [TILE_SPINS-1:0] old_spins;
      word_t words[$];
      word_t others[$];
      int errors_before;

      errors_before = board.errors;
      wait_idle();
      shift_host_clock();
      tx_gap_percent = 0;
      out_ready_mode = 2;
      tile = int'(bench_random(TILES));
      old_spins = board.model.spins[tile];
      board.send_word(cmd_plain(OP_READ_SPINS), "READ_SPINS held back", RESULT_OK);
      cmd_write_spins(words, tile, {random_word(), random_word()});
      board.send(words, "WRITE_SPINS behind a held response", RESULT_OK);
      board.send_word(cmd_plain(OP_READ_STATUS), "READ_STATUS behind a held response", RESULT_OK);
      edges = 0;
      while (!(host_out_valid === 1'b1 && board.tx_queue.size() <= 1 && board.tx_index == 0)) begin
        @(posedge host_clk);
        edges++;
        if (edges > 100)
          abort("WRITE_SPINS not taken behind the held READ_SPINS response");
      end
      host_cycles(2);

      // each try takes its own slice of the 30 to 70 host cycles after the response starts to leave
      out_ready_mode = 0;
      delay = 30.0 * HOST_PERIOD + 40.0 * HOST_PERIOD * (real'(k) + random_ns(0.005, 0.995)) / real'(tries);
      #(delay);
      clear_of_clk_edge();
      host_reset_pulse(random_ns(2.0, 8.0));
      wait_host_ready();

      // each spin word whole old or whole new
      others.push_back(response_header(OP_READ_SPINS, 2 * TILES, RESULT_OK));
      for (int w = 0; w < 2 * TILES; w++)
        others.push_back((w / 2 == tile) ? old_spins[64 * (w % 2) +: 64] : board.model.spins[w / 2][64 * (w % 2) +: 64]);
      board.send_word(cmd_plain(OP_READ_SPINS), $sformatf("READ_SPINS after a host reset %0.2f ns into the response", delay), RESULT_OK);
      board.tx_queue[$].others = others;
      wait_idle();
      if (board.last_response.size() == 1 + 2 * TILES)
        board.model.spins[tile] = {board.last_response[2 + 2 * tile], board.last_response[1 + 2 * tile]};

      if (board.errors != errors_before)
        break;
    end
  endtask

  task automatic test_host_reset_phase();
    word_t words[$];
    line_t data[$];

    power_on();
    tx_gap_percent = 0;

    // lines that the cut packets write over
    for (int t = 0; t < TILES; t++) begin
      data.delete();
      for (int a = 0; a < 16; a++)
        data.push_back({random_word(), random_word()});
      words.delete();
      cmd_write_lines(words, t, 8, data);
      board.send(words, "WRITE_LINES", RESULT_OK);
    end
    wait_idle();

    if (part_name == "" || part_name == "ready")
      word_through_host_reset();
    if (part_name == "" || part_name == "status")
      status_dropped_by_host_reset();
    if (part_name == "" || part_name == "held")
      status_held_through_core_reset();
    if (part_name == "" || part_name == "header")
      header_cut_by_host_reset();
    if (part_name == "" || part_name == "payload")
      payload_cut_by_host_reset();
    if (part_name == "" || part_name == "queued")
      queued_write_cut_by_host_reset(120);
    read_everything("after the host resets");
  endtask

  // watchdog
  initial begin
    #(100us);
    abort("watchdog");
  end

  initial begin
    $timeformat(-9, 1, " ns", 0);
    void'($value$plusargs("period_ns=%f", core_period));
    void'($value$plusargs("host_phase_ns=%f", host_phase));
    void'($value$plusargs("test=%s", test_name));
    board.test_name = test_name;
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("case_dir=%s", case_dir));
    void'($value$plusargs("part=%s", part_name));
    void'($value$plusargs("seed=%d", seed));
    random_state = random_state ^ (seed * 32'h9E3779B9);
    if (random_state == 0)
      random_state = 1;
    $display("test %s, case %s, seed %0d, core period %0.3f ns, host phase %0.3f ns",
             test_name, case_name, seed, core_period, host_phase);

    fork
      forever #(core_period / 2.0) clk = ~clk;
      begin
        #(host_phase);
        forever begin
          #(HOST_PERIOD / 2.0) host_clk = ~host_clk;
          // a longer low phase moves host_clk against clk
          if (!host_clk && host_stretch > 0.0) begin
            #(host_stretch);
            host_stretch = 0.0;
          end
        end
      end
    join_none

    if (!(test_name inside {"config", "sweeps", "workload", "case", "busy", "core_reset", "host_reset", "backpressure", "reset_phase", "host_reset_phase"}))
      abort({"unknown test ", test_name});
    test_selected = 1;
  end

  // a process for each test keeps the simulator's generated code small
  task automatic end_test();
    wait_idle();
    host_cycles(20);
    if (!board.idle())
      fail("responses left over at the end");
    if (early_ready_resets > 1)
      $display("host_in_ready was high after host_rst_n fell in %0d host resets", early_ready_resets);
    if (board.errors != 0) begin
      $display("BENCH FAIL: %0d errors in %s", board.errors, test_name);
    end else begin
      $display("%0t %s done, %0d host words taken, %0d clk cycles", $time, test_name, board.words_taken, cycle);
      $display("BENCH PASS");
    end
    $finish;
  endtask

  initial begin
    wait (test_selected);
    if (test_name == "config") begin
      test_config();
      end_test();
    end
  end

  initial begin
    wait (test_selected);
    if (test_name == "sweeps") begin
      test_sweeps();
      end_test();
    end
  end

  initial begin
    wait (test_selected);
    if (test_name == "workload") begin
      test_workload();
      end_test();
    end
  end

  initial begin
    wait (test_selected);
    if (test_name == "case") begin
      test_case();
      end_test();
    end
  end

  initial begin
    wait (test_selected);
    if (test_name == "busy") begin
      test_busy();
      end_test();
    end
  end

  initial begin
    wait (test_selected);
    if (test_name == "core_reset") begin
      test_core_reset();
      end_test();
    end
  end

  initial begin
    wait (test_selected);
    if (test_name == "host_reset") begin
      test_host_reset();
      end_test();
    end
  end

  initial begin
    wait (test_selected);
    if (test_name == "backpressure") begin
      test_backpressure();
      end_test();
    end
  end

  initial begin
    wait (test_selected);
    if (test_name == "reset_phase") begin
      test_reset_phase();
      end_test();
    end
  end

  initial begin
    wait (test_selected);
    if (test_name == "host_reset_phase") begin
      test_host_reset_phase();
      end_test();
    end
  end

endmodule

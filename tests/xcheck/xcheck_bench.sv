`timescale 1ns/1ps

module xcheck_bench;

  localparam real CORE_HALF_PERIOD = 0.5;
  localparam real HOST_HALF_PERIOD = 1.0;
  localparam real HOST_PHASE = 0.37;
  localparam real SAMPLE_LEAD = 0.05;
  localparam real TIME_LIMIT = 40000.0;
  localparam int READY_LIMIT = 24;
  localparam int PHASE_LIMIT = 4000;
  localparam int REPORT_LIMIT = 20;

  localparam logic [7:0] OP_WRITE_SPLIT = 8'h06;
  localparam logic [7:0] OP_READ_STATUS = 8'h0B;
  localparam logic [7:0] OP_READ_CONFIG = 8'h0D;
  localparam logic [7:0] CODE_OK = 8'd0;
  localparam logic [7:0] CODE_RESET = 8'd5;

  logic        clk;
  logic        host_clk;
  logic        rst_n;
  logic        host_rst_n;
  logic [63:0] host_in_data;
  logic        host_in_valid;
  wire         host_in_ready;
  wire  [63:0] host_out_data;
  wire         host_out_valid;
  logic        host_out_ready;
  wire         stat_busy;
  wire         stat_done;
  wire         stat_error;
  logic        scan_en;
  logic        test_mode;
  logic [8:0]  scan_in;
  wire  [8:0]  scan_out;

  gsa_cluster dut (.*);

  // Qualifiers of the host interface, which change only at a rising edge of their own clock. The
  // flat copy names them with escaped identifiers, and a netlist does not keep them.
`ifdef XCHECK_NETLIST
  localparam bit QUALIFIERS_SEEN = 1'b0;
  wire host_if_in_write = 1'b0;
  wire host_if_out_flush = 1'b0;
  wire host_if_out_open = 1'b0;
  wire host_if_in_fifo_pop = 1'b0;
`elsif XCHECK_FLAT
  localparam bit QUALIFIERS_SEEN = 1'b1;
  wire host_if_in_write = dut.\u_host_if.in_write ;
  wire host_if_out_flush = dut.\u_host_if.out_flush ;
  wire host_if_out_open = dut.\u_host_if.out_open ;
  wire host_if_in_fifo_pop = dut.\u_host_if.in_fifo_pop ;
`else
  localparam bit QUALIFIERS_SEEN = 1'b1;
  wire host_if_in_write = dut.u_host_if.in_write;
  wire host_if_out_flush = dut.u_host_if.out_flush;
  wire host_if_out_open = dut.u_host_if.out_open;
  wire host_if_in_fifo_pop = dut.u_host_if.in_fifo_pop;
`endif

  logic [63:0] send_queue [$];
  logic [7:0]  pending [$];
  logic [7:0]  stale [$];

  // 0: none, 1: required before any new response, 2: allowed (power-on)
  int          report_due = 2;
  int          out_remaining = 0;

  int          core_edges = 0;
  int          host_edges = 0;
  int          bridge_edges = 0;
  int          release_edges = 0;
  logic        core_armed = 1'b0;
  logic        host_armed = 1'b0;
  logic        waiting_ready = 1'b1;
  logic        ready_late = 1'b0;

  logic        ready_random = 1'b0;
  logic        ready_hold_low = 1'b0;
  logic [15:0] ready_lfsr = 16'hACE1;
  logic        host_reset_alone = 1'b0;
  logic [2:0]  status_at_host_reset;
  logic        out_held = 1'b0;
  logic [63:0] out_held_data;

  logic        trace = 1'b0;
  int          failures = 0;
  int          core_samples = 0;
  int          host_samples = 0;
  int          commands_taken = 0;
  int          responses = 0;
  int          answered = 0;
  realtime     core_edge_time = -1.0;
  realtime     host_edge_time = -1.0;
  int          qualifier_changes = 0;

  // $isunknown of a concatenation is unreliable in Icarus
  function automatic logic unknown(input logic [63:0] value);
    return (^value) === 1'bx;
  endfunction

  task automatic fail(input string reason);
    failures++;
    if (failures <= REPORT_LIMIT) begin
      $display("XCHECK FAIL at %0.3f ns: %s", $realtime, reason);
    end
  endtask

  // clocks, asynchronous phase
  initial begin
    clk = 1'b0;
    forever #(CORE_HALF_PERIOD) clk = !clk;
  end

  initial begin
    host_clk = 1'b0;
    #(HOST_PHASE);
    forever #(HOST_HALF_PERIOD) host_clk = !host_clk;
  end

  // edges since each reset fell
  always @(posedge clk) begin
    core_edge_time = $realtime;
    core_edges++;
  end

  always @(posedge host_clk) begin
    host_edge_time = $realtime;
    host_edges++;
    bridge_edges++;
    if (rst_n && host_rst_n) begin
      release_edges++;
    end
  end

  // Bounds as in Redstart-GSA cluster interface, section "Resets": stat_* from the first clk edge
  // after rst_n falls, host_in_ready and host_out_valid from the first host_clk edge after
  // host_rst_n falls, host_in_ready low within three host_clk edges of rst_n falling, and
  // high within 24 host_clk cycles of the later release.

  // A change in the time step of an edge follows the edge, since the edge times are recorded in the
  // active region and registers change in the nonblocking region.
  task automatic qualifier_change(input string name, input string clock_name, input realtime edge_time);
    if ($realtime == 0.0) begin
      return;
    end
    qualifier_changes++;
    if ($realtime != edge_time) begin
      fail($sformatf("u_host_if.%s changed between %s edges, the last at %0.3f ns", name, clock_name, edge_time));
    end
  endtask

  always @(host_if_in_write) qualifier_change("in_write", "host_clk", host_edge_time);
  always @(host_if_out_flush) qualifier_change("out_flush", "host_clk", host_edge_time);
  always @(host_if_out_open) qualifier_change("out_open", "clk", core_edge_time);
  always @(host_if_in_fifo_pop) qualifier_change("in_fifo_pop", "clk", core_edge_time);

  // core side, sampled just before each rising clk edge
  always @(negedge clk) begin
    logic [2:0] status;
    #(CORE_HALF_PERIOD - SAMPLE_LEAD);
    core_samples++;
    status = {stat_busy, stat_done, stat_error};
    if (core_edges >= 1) begin
      core_armed = 1'b1;
    end
    if (core_armed && unknown(64'(status))) begin
      fail($sformatf("stat_busy, stat_done, stat_error = %b, %0d clk edges after rst_n fell", status, core_edges));
    end else if (!rst_n && core_edges >= 1 && status != 3'b000) begin
      fail($sformatf("stat_busy, stat_done, stat_error = %b during the core reset", status));
    end
    if (host_reset_alone && status !== status_at_host_reset) begin
      fail($sformatf("stat_* changed from %b to %b during a host reset alone", status_at_host_reset, status));
    end
  end

  // host side, sampled just before each rising host_clk edge and driven at it
  always @(negedge host_clk) begin
    logic in_taken;
    logic out_taken;
    #(HOST_HALF_PERIOD - SAMPLE_LEAD);
    host_samples++;
    if (host_edges >= 1) begin
      host_armed = 1'b1;
    end

    if (host_armed && unknown({host_in_ready, host_out_valid})) begin
      fail($sformatf("host_in_ready = %b, host_out_valid = %b, %0d host_clk edges after host_rst_n fell",
                     host_in_ready, host_out_valid, host_edges));
    end
    if (!host_rst_n && host_edges >= 1 && (host_in_ready !== 1'b0 || host_out_valid !== 1'b0)) begin
      fail($sformatf("host_in_ready = %b, host_out_valid = %b during the host reset", host_in_ready,
                     host_out_valid));
    end
    if (!rst_n && bridge_edges >= 3 && host_in_ready !== 1'b0) begin
      fail($sformatf("host_in_ready = %b, %0d host_clk edges after rst_n fell", host_in_ready, bridge_edges));
    end
    if (host_out_valid === 1'b1 && unknown(host_out_data)) begin
      fail($sformatf("host_out_data = %h while host_out_valid is 1", host_out_data));
    end

    // a presented response stays until taken, except through a host reset
    if (out_held && host_rst_n && (host_out_valid !== 1'b1 || host_out_data !== out_held_data)) begin
      fail($sformatf("response word %h withdrawn or changed before it was taken", out_held_data));
    end

    // host_in_ready after the later release
    if (host_in_ready === 1'b1) begin
      waiting_ready = 1'b0;
    end else if (rst_n && host_rst_n && waiting_ready && !ready_late && release_edges >= READY_LIMIT) begin
      ready_late = 1'b1;
      fail($sformatf("host_in_ready still 0 %0d host_clk edges after both resets ended", release_edges));
    end

    in_taken = host_in_valid && host_in_ready === 1'b1;
    out_taken = host_out_valid === 1'b1 && host_out_ready;
    out_held = host_out_valid === 1'b1 && !host_out_ready;
    out_held_data = host_out_data;
    if (out_taken) begin
      take_response(host_out_data);
    end
    if (in_taken) begin
      take_command();
    end

    // The host's own registers change at the edge, so that no input moves the qualifiers between edges.
    @(posedge host_clk);
    host_in_valid <= send_queue.size() != 0;
    host_in_data <= send_queue.size() != 0 ? send_queue[0] : 64'd0;
    ready_lfsr = {ready_lfsr[14:0], ready_lfsr[15] ^ ready_lfsr[13] ^ ready_lfsr[12] ^ ready_lfsr[10]};
    host_out_ready <= !ready_hold_low && (!ready_random || ready_lfsr[1:0] != 2'b00);
  end

  // commands taken during a reset are lost with it
  task automatic take_command();
    logic [63:0] word;
    word = send_queue.pop_front();
    commands_taken++;
    if (trace) begin
      $display("%0.3f ns: command %h taken", $realtime, word);
    end
    if (!host_rst_n) begin
      return;
    end else if (!rst_n) begin
      stale.push_back(word[63:56]);
    end else begin
      pending.push_back(word[63:56]);
    end
  endtask

  function automatic int response_length(input logic [7:0] opcode);
    case (opcode)
      OP_READ_STATUS: return 1;
      OP_READ_CONFIG: return 3;
      default: return 0;
    endcase
  endfunction

  task automatic take_response(input logic [63:0] word);
    logic [7:0]  opcode;
    logic [15:0] length;
    logic [7:0]  code;
    responses++;
    if (trace) begin
      $display("%0.3f ns: response word %h", $realtime, word);
    end
    if (!host_rst_n) begin
      return;
    end
    if (out_remaining > 0) begin
      out_remaining--;
      return;
    end
    if (unknown(word)) begin
      return;
    end

    opcode = word[63:56];
    length = word[55:40];
    code = word[39:32];
    out_remaining = length;

    if (opcode == OP_READ_STATUS && code == CODE_RESET) begin
      if (report_due == 0) begin
        fail($sformatf("RESET status %h without a core reset", word));
      end
      if (length != 16'd1) begin
        fail($sformatf("RESET status %h with length %0d", word, length));
      end
      report_due = 0;
      stale.delete();
      return;
    end

    // a response that began before a core reset completes before the RESET status
    if (report_due == 1 && stale.size() != 0 && stale[0] == opcode) begin
      void'(stale.pop_front());
      return;
    end

    if (pending.size() == 0 || pending[0] != opcode) begin
      fail($sformatf("unexpected response header %h, %0d commands waiting", word, pending.size()));
      return;
    end
    if (report_due == 1) begin
      fail($sformatf("response %h to a command after the core reset came before the RESET status", word));
    end
    report_due = 0;
    answered++;
    void'(pending.pop_front());
    if (code != CODE_OK) begin
      fail($sformatf("response header %h has result code %0d", word, code));
    end
    if (length != 16'(response_length(opcode))) begin
      fail($sformatf("response header %h has length %0d", word, length));
    end
  endtask

  task automatic queue_commands();
    send_queue.push_back({OP_READ_STATUS, 16'd0, 40'd0});
    send_queue.push_back({OP_WRITE_SPLIT, 16'd0, 4'd0, 4'd3, 24'd0, 8'd60});
    send_queue.push_back({OP_READ_CONFIG, 16'd0, 40'd0});
  endtask

  task automatic wait_commands(input int count);
    int target;
    target = commands_taken + count;
    wait (commands_taken >= target);
  endtask

  task automatic wait_responses(input int count);
    int target;
    target = responses + count;
    wait (responses >= target);
  endtask

  task automatic core_reset(input real length);
    if (trace) begin
      $display("%0.3f ns: rst_n falls for %0.1f ns", $realtime, length);
    end
    rst_n = 1'b0;
    answered = 0;
    core_edges = 0;
    bridge_edges = 0;
    release_edges = 0;
    waiting_ready = 1'b1;
    ready_late = 1'b0;
    report_due = 1;
    while (pending.size() != 0) begin
      stale.push_back(pending.pop_front());
    end
    #(length);
    rst_n = 1'b1;
    release_edges = 0;
  endtask

  task automatic host_reset(input real length);
    if (trace) begin
      $display("%0.3f ns: host_rst_n falls for %0.1f ns", $realtime, length);
    end
    host_rst_n = 1'b0;
    answered = 0;
    host_edges = 0;
    release_edges = 0;
    waiting_ready = 1'b1;
    ready_late = 1'b0;
    pending.delete();
    stale.delete();
    out_remaining = 0;
    status_at_host_reset = {stat_busy, stat_done, stat_error};
    host_reset_alone = 1'b1;
    #(length);
    host_rst_n = 1'b1;
    release_edges = 0;
  endtask

  task automatic finish_phase(input string name);
    int cycles;
    cycles = 0;
    while ((send_queue.size() != 0 || pending.size() != 0 || report_due == 1) && cycles < PHASE_LIMIT) begin
      @(posedge host_clk);
      cycles++;
    end
    if (cycles >= PHASE_LIMIT) begin
      fail($sformatf("%s: %0d commands unsent, %0d unanswered, RESET status %s after %0d host_clk cycles", name,
                     send_queue.size(), pending.size(), report_due == 1 ? "missing" : "seen", cycles));
    end else if (answered == 0) begin
      fail($sformatf("%s: no command answered after the reset", name));
    end
    repeat (20) @(posedge host_clk);
    host_reset_alone = 1'b0;
    $display("%s: done at %0.1f ns, %0d commands taken, %0d response words", name, $realtime, commands_taken,
             responses);
  endtask

  initial begin
    #(TIME_LIMIT);
    fail("time limit reached");
    report();
  end

  initial begin
    trace = $test$plusargs("trace");
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    host_in_valid = 1'b0;
    host_in_data = '0;
    host_out_ready = 1'b1;

    // power-on, a command presented through both resets
    rst_n = 1'b0;
    host_rst_n = 1'b0;
    queue_commands();
    #20.3;
    rst_n = 1'b1;
    #4.6;
    host_rst_n = 1'b1;
    release_edges = 0;
    finish_phase("power-on");

    // core reset alone in mid-traffic, with a response leaving
    ready_random = 1'b1;
    repeat (4) queue_commands();
    wait_responses(6);
    #0.77;
    fork
      core_reset(10.3);
      #1.0 queue_commands();
    join
    finish_phase("core reset");

    // host reset alone in mid-traffic
    repeat (4) queue_commands();
    wait_responses(4);
    #1.13;
    fork
      host_reset(9.1);
      #1.0 queue_commands();
    join
    finish_phase("host reset");

    // core reset with a response held on host_out, and commands waiting through it
    ready_hold_low = 1'b1;
    queue_commands();
    wait (host_out_valid === 1'b1);
    #3.41;
    fork
      core_reset(12.7);
      #1.0 queue_commands();
      #40.0 ready_hold_low = 1'b0;
    join
    finish_phase("core reset, response held");

    // host reset with responses queued
    ready_hold_low = 1'b1;
    repeat (3) queue_commands();
    wait_commands(4);
    #2.29;
    host_reset(8.3);
    #15.0;
    ready_hold_low = 1'b0;
    finish_phase("host reset, responses queued");

    // each reset while the host streams commands, at several phases of both clocks
    for (int k = 0; k < 4; k++) begin
      real phase;
      phase = 0.29 + 0.54 * k;
      repeat (6) queue_commands();
      wait_commands(4);
      @(posedge host_clk);
      #(phase);
      core_reset(6.3 + 2.0 * k);
      finish_phase($sformatf("core reset %0.2f ns after a host_clk edge", phase));

      repeat (6) queue_commands();
      wait_commands(4);
      @(posedge host_clk);
      #(phase);
      host_reset(5.1 + 2.0 * k);
      finish_phase($sformatf("host reset %0.2f ns after a host_clk edge", phase));
    end

    repeat (50) @(posedge host_clk);
    report();
  end

  task automatic report();
    string qualifiers;
    if (QUALIFIERS_SEEN) begin
      qualifiers = $sformatf("%0d changes of four host interface qualifiers, each at an edge of its clock",
                             qualifier_changes);
    end else begin
      qualifiers = "host interface qualifiers not checked, since a netlist does not keep them";
    end
    if (failures == 0) begin
      $display("XCHECK PASS %0d clk and %0d host_clk samples, %0d commands, %0d response words, %s", core_samples,
               host_samples, commands_taken, responses, qualifiers);
    end else begin
      $display("XCHECK FAIL %0d failures", failures);
    end
    $finish;
  endtask

endmodule

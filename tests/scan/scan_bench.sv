`timescale 1ns/1ps

module scan_bench;

  parameter int SCAN_FLOPS = 1000;
  parameter int PATTERN_BITS = 256;

  localparam int MARKER_BITS = 32;
  localparam int TAIL_BITS = 8;
  localparam int SENT_BITS = MARKER_BITS + PATTERN_BITS;
  localparam real HALF_PERIOD = 5.0;

  `include "scan_ports.vh"

  logic [SENT_BITS-1:0] sent [CHAINS];
  logic [31:0]          marker [CHAINS];
  logic [31:0]          window [CHAINS];
  int                   length [CHAINS];
  logic                 parity [CHAINS];
  int                   checked [CHAINS];
  int                   errors [CHAINS];
  int                   first_error [CHAINS];
  logic                 done [CHAINS];
  int                   cycle;
  int                   finished;
  int                   found;
  int                   limit;

  function automatic logic stream_bit(int chain, int index);
    if (index < SENT_BITS) begin
      return sent[chain][index];
    end
    return 1'b0;
  endfunction

  // a marker and a pattern of its own for every chain
  task automatic build_patterns();
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic [31:0] state;
      marker[chain] = 32'hB38F_1C2D ^ (32'(chain) * 32'h9E37_79B9);
      state = 32'h2545_F491 ^ (32'(chain) * 32'h85EB_CA6B);
      for (int index = 0; index < SENT_BITS; index++) begin
        if (index < MARKER_BITS) begin
          sent[chain][index] = marker[chain][MARKER_BITS-1-index];
        end else begin
          state = state ^ (state << 13);
          state = state ^ (state >> 17);
          state = state ^ (state << 5);
          sent[chain][index] = state[31];
        end
      end
      window[chain] = 'x;
      length[chain] = -1;
      parity[chain] = 1'b0;
      checked[chain] = 0;
      errors[chain] = 0;
      first_error[chain] = -1;
      done[chain] = 1'b0;
    end
  endtask

  // shift: inputs change after the falling edge, outputs are sampled 1 ns before the rising edge
  initial begin
    build_patterns();
    clear_inputs();
    clk = 1'b0;
`ifdef HOST_CLOCK
    host_clk = 1'b0;
`endif
`ifdef CORE_RESET
    rst_n = 1'b1;
`endif
`ifdef HOST_RESET
    host_rst_n = 1'b1;
`endif
    scan_en = 1'b1;
    test_mode = 1'b1;
    finished = 0;
    found = 0;

    // A chain holds at most the scan flops that the found chains leave over, so its marker
    // is overdue once the cycle count passes that number.
    for (cycle = 0; finished < CHAINS; cycle++) begin
      limit = SCAN_FLOPS - found + MARKER_BITS;
      if (cycle > limit && finished + unfound() == CHAINS) begin
        break;
      end

      if (cycle % 1000 == 0) begin
        $display("cycle %0d: %0d of %0d chains found, %0d checked", cycle, CHAINS - unfound(), CHAINS, finished);
      end

      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = stream_bit(chain, cycle);
      end

      #(HALF_PERIOD - 1.0);
      for (int chain = 0; chain < CHAINS; chain++) begin
        sample(chain, scan_out[chain]);
      end

      #1.0;
      clk = 1'b1;
`ifdef HOST_CLOCK
      host_clk = 1'b1;
`endif
      #(HALF_PERIOD);
      clk = 1'b0;
`ifdef HOST_CLOCK
      host_clk = 1'b0;
`endif
    end

    report();
    $finish;
  end

  task automatic sample(input int chain, input logic value);
    int index;
    if (done[chain]) begin
      return;
    end

    // length from the marker, in either polarity
    if (length[chain] < 0) begin
      window[chain] = {window[chain][30:0], value};
      if (cycle >= MARKER_BITS - 1 && (window[chain] === marker[chain] || window[chain] === ~marker[chain])) begin
        length[chain] = cycle - (MARKER_BITS - 1);
        found += length[chain];
        parity[chain] = (window[chain] === ~marker[chain]);
        checked[chain] = MARKER_BITS;
      end
      return;
    end

    // every later bit against the input, delayed by the length
    index = cycle - length[chain];
    if (value !== (stream_bit(chain, index) ^ parity[chain])) begin
      if (errors[chain] == 0) begin
        first_error[chain] = index;
      end
      errors[chain]++;
    end
    checked[chain]++;
    if (index == SENT_BITS + TAIL_BITS - 1) begin
      done[chain] = 1'b1;
      finished++;
    end
  endtask

  function automatic int unfound();
    int count;
    count = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      count += length[chain] < 0;
    end
    return count;
  endfunction

  task automatic report();
    string polarity;
    string broken;
    int total;
    total = 0;
    broken = "";
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] < 0) begin
        $display("chain %0d: marker not seen in %0d cycles, scan_out at %b", chain, cycle, scan_out[chain]);
        broken = {broken, $sformatf(" %0d", chain)};
        continue;
      end
      if (length[chain] == 0) begin
        $display("chain %0d: no flop between scan_in and scan_out", chain);
        broken = {broken, $sformatf(" %0d", chain)};
        continue;
      end
      polarity = parity[chain] ? "inverting" : "not inverting";
      $display("chain %0d: length %0d, %s, %0d bits checked, %0d wrong", chain, length[chain], polarity,
               checked[chain], errors[chain]);
      if (errors[chain] != 0) begin
        $display("chain %0d: first wrong bit is bit %0d of the pattern", chain, first_error[chain]);
      end
      if (errors[chain] != 0 || !done[chain]) begin
        broken = {broken, $sformatf(" %0d", chain)};
      end
      total += length[chain];
    end
    if (broken != "") begin
      $display("SCAN FAIL broken chains:%s", broken);
    end else begin
      $display("SCAN PASS %0d chains, %0d flops, %0d cycles", CHAINS, total, cycle);
    end
  endtask

endmodule

module gsa_host_if #(
  parameter int FIFO_ADDRESS_WIDTH = 3
) (
  input  logic                        host_clk,
  input  logic                        host_rst_n,
  input  logic [63:0]                 host_in_data,
  input  logic                        host_in_valid,
  output logic                        host_in_ready,
  output logic [63:0]                 host_out_data,
  output logic                        host_out_valid,
  input  logic                        host_out_ready,

  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  output logic                        core_reset,
  output logic                        status_reset,
  output logic                        stream_reset,

  output logic                        in_valid,
  output logic [63:0]                 in_data,
  input  logic                        in_pop,

  output logic                        out_open,
  output logic [FIFO_ADDRESS_WIDTH:0] out_count,
  input  logic                        out_push,
  input  logic [63:0]                 out_data,

  output logic                        status_taken
);

  localparam int DEPTH = 1 << FIFO_ADDRESS_WIDTH;
  localparam int COUNT_WIDTH = FIFO_ADDRESS_WIDTH + 2;
  localparam int HOLD_CYCLES = 8;

  logic                        core_rst_sync_n;
  logic                        core_rst_aligned_n;
  logic                        core_request;
  logic                        core_acknowledge;
  logic [3:0]                  hold_count;
  logic                        host_request_core;
  logic                        host_acknowledge_core;
  logic                        core_root;
  logic                        core_both_reset;
  logic                        in_drain;
  logic                        in_fifo_valid;
  logic [63:0]                 in_fifo_data;
  logic                        in_fifo_pop;
  logic                        in_stage_clk;
  logic                        out_stage_push;
  logic [63:0]                 out_stage_data;
  logic                        out_stage_clk;
  logic [FIFO_ADDRESS_WIDTH:0] out_fifo_count;

  logic                        host_rst_sync_n;
  logic                        host_rst_aligned_n;
  logic                        core_seen_n;
  logic                        core_seen_aligned_n;
  logic                        core_request_host;
  logic                        core_acknowledge_host;
  logic                        core_acknowledge_confirmed;
  logic                        host_request;
  logic                        host_acknowledge;
  logic                        request_seen;
  logic                        core_reset_host;
  logic                        core_reset_seen;
  logic                        host_both_reset;
  logic                        link_up;

  logic                        in_ready;
  logic                        in_accept;
  logic                        in_taken;
  logic [63:0]                 in_taken_data;
  logic                        in_write;
  logic                        in_discard;
  logic [15:0]                 in_remaining;
  logic [15:0]                 in_remaining_next;
  logic [FIFO_ADDRESS_WIDTH:0] in_fifo_count;
  logic [COUNT_WIDTH-1:0]      in_fifo_level;

  logic                        out_fifo_valid;
  logic [63:0]                 out_fifo_data;
  logic                        out_fifo_pop;
  logic                        out_slot_free;
  logic                        out_flush;
  logic                        out_pad;
  logic                        out_load;
  logic                        out_padding;
  logic [15:0]                 out_remaining;
  logic [15:0]                 out_remaining_next;
  logic                        out_status_header;
  logic                        out_status;
  logic                        status_taken_host;

  // core reset and its handshake
  gsa_reset_sync u_core_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .rst_sync_n (core_rst_sync_n)
  );

  // Registers that the core reset does not clear see its assertion only through
  // these two flops, so that they step whole when rst_n falls at any phase.
  gsa_sync u_core_reset_align (
    .clk (clk),
    .d   (core_rst_sync_n),
    .q   (core_rst_aligned_n)
  );

  gsa_sync u_host_request_sync (
    .clk (clk),
    .d   (host_request),
    .q   (host_request_core)
  );

  gsa_sync u_host_acknowledge_sync (
    .clk (clk),
    .d   (host_acknowledge),
    .q   (host_acknowledge_core)
  );

  // held until the host side has seen it and the input fifo is empty
  always_ff @(posedge clk) begin
    if (!core_rst_aligned_n) begin
      core_request <= 1'b1;
      hold_count <= '0;
    end else if (core_request && host_acknowledge_core && !in_fifo_valid) begin
      if (hold_count == 4'(HOLD_CYCLES - 1)) begin
        core_request <= 1'b0;
      end
      hold_count <= hold_count + 4'd1;
    end
  end

  assign core_root = !core_rst_aligned_n || core_request;

  always_ff @(posedge clk) begin
    core_reset <= core_root;
  end

  assign status_reset = !core_rst_sync_n || core_reset;

  // host reset as seen from the core side
  always_ff @(posedge clk) begin
    if (core_root) begin
      core_acknowledge <= 1'b0;
    end else begin
      core_acknowledge <= host_request_core || (core_acknowledge && in_fifo_valid);
    end
  end

  always_ff @(posedge clk) begin
    stream_reset <= core_root || host_request_core || core_acknowledge;
  end

  assign in_drain = core_root || host_request_core || core_acknowledge;
  assign core_both_reset = !core_rst_aligned_n && host_request_core;
  assign out_open = !core_root && !host_request_core && !core_acknowledge && !host_acknowledge_core;

  // command words reach the decoder from a register
  assign in_fifo_pop = in_drain || !in_valid || in_pop;

  always_ff @(posedge clk) begin
    if (in_drain) begin
      in_valid <= 1'b0;
    end else if (!in_valid || in_pop) begin
      in_valid <= in_fifo_valid;
    end
  end

  gsa_clock_gate u_in_stage_gate (
    .clk         (clk),
    .enable      ((in_fifo_valid && (!in_valid || in_pop)) | core_reset),
    .test_enable (scan_en),
    .gated_clk   (in_stage_clk)
  );

  always_ff @(posedge in_stage_clk) begin
    in_data <= in_fifo_data;
  end

  // response words enter the fifo from a register, counted while they wait
  always_ff @(posedge clk) begin
    if (core_reset) begin
      out_stage_push <= 1'b0;
    end else begin
      out_stage_push <= out_push && out_open;
    end
  end

  gsa_clock_gate u_out_stage_gate (
    .clk         (clk),
    .enable      (out_push | core_reset),
    .test_enable (scan_en),
    .gated_clk   (out_stage_clk)
  );

  always_ff @(posedge out_stage_clk) begin
    out_stage_data <= out_data;
  end

  assign out_count = out_fifo_count + (FIFO_ADDRESS_WIDTH+1)'(out_stage_push);

  // host reset and its handshake
  gsa_reset_sync u_host_reset_sync (
    .clk        (host_clk),
    .rst_n      (host_rst_n),
    .rst_sync_n (host_rst_sync_n)
  );

  gsa_sync u_host_reset_align (
    .clk (host_clk),
    .d   (host_rst_sync_n),
    .q   (host_rst_aligned_n)
  );

  gsa_reset_sync u_core_reset_bridge (
    .clk        (host_clk),
    .rst_n      (rst_n),
    .rst_sync_n (core_seen_n)
  );

  gsa_sync u_core_reset_bridge_align (
    .clk (host_clk),
    .d   (core_seen_n),
    .q   (core_seen_aligned_n)
  );

  gsa_sync u_core_request_sync (
    .clk (host_clk),
    .d   (core_request),
    .q   (core_request_host)
  );

  gsa_sync u_core_acknowledge_sync (
    .clk (host_clk),
    .d   (core_acknowledge),
    .q   (core_acknowledge_host)
  );

  // a second look, so that the output fifo pointer has settled too
  always_ff @(posedge host_clk) begin
    core_acknowledge_confirmed <= core_acknowledge_host;
  end

  always_ff @(posedge host_clk) begin
    if (!host_rst_aligned_n) begin
      host_request <= 1'b1;
    end else if (core_acknowledge_host && core_acknowledge_confirmed && !out_fifo_valid) begin
      host_request <= 1'b0;
    end
  end

  // core reset as seen from the host side
  assign core_reset_host = !core_seen_aligned_n || core_request_host;

  always_ff @(posedge host_clk) begin
    if (core_reset_host) begin
      host_acknowledge <= 1'b1;
      request_seen <= request_seen || core_request_host;
    end else if (request_seen && !out_fifo_valid) begin
      host_acknowledge <= 1'b0;
      request_seen <= 1'b0;
    end
  end

  assign core_reset_seen = !core_seen_aligned_n || host_acknowledge;
  assign host_both_reset = !host_rst_aligned_n && !core_seen_aligned_n;
  assign link_up = host_rst_aligned_n && core_seen_aligned_n && !host_request && !host_acknowledge && !core_request_host && !core_acknowledge_host;

  // A host reset closes host_in_ready at once. Each word taken is registered,
  // so that the reset's asynchronous arrival reaches only the one flop that
  // decides whether a word was taken, and the fifo and framing step whole.
  assign host_in_ready = in_ready && host_rst_sync_n;
  assign in_accept = host_in_valid && host_in_ready;

  always_ff @(posedge host_clk) begin
    in_taken <= in_accept;
    in_taken_data <= host_in_data;
  end

  // command framing
  always_comb begin
    in_remaining_next = in_remaining;
    if (in_taken) begin
      if (in_remaining == 16'd0) begin
        in_remaining_next = in_taken_data[55:40];
      end else begin
        in_remaining_next = in_remaining - 16'd1;
      end
    end
  end

  assign in_write = in_taken && !in_discard && !core_reset_seen;

  always_ff @(posedge host_clk) begin
    if (!host_rst_sync_n) begin
      in_remaining <= '0;
      in_discard <= 1'b0;
    end else begin
      in_remaining <= in_remaining_next;
      in_discard <= (in_discard || core_reset_seen) && (in_remaining_next != 16'd0);
    end
  end

  // room for the registered word and the word taken now
  assign in_fifo_level = COUNT_WIDTH'(in_fifo_count) + COUNT_WIDTH'(in_write) + COUNT_WIDTH'(in_accept);

  always_ff @(posedge host_clk) begin
    if (!host_rst_sync_n || !core_seen_n) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= link_up && (in_fifo_level < COUNT_WIDTH'(DEPTH));
    end
  end

  gsa_async_fifo #(
    .WIDTH         (64),
    .ADDRESS_WIDTH (FIFO_ADDRESS_WIDTH)
  ) u_in_fifo (
    .test_enable (scan_en),
    .write_clk   (host_clk),
    .write_clear (host_both_reset),
    .write_push  (in_write),
    .write_data  (in_taken_data),
    .write_count (in_fifo_count),
    .read_clk    (clk),
    .read_clear  (core_both_reset),
    .read_pop    (in_fifo_pop),
    .read_valid  (in_fifo_valid),
    .read_data   (in_fifo_data)
  );

  // response framing
  gsa_async_fifo #(
    .WIDTH         (64),
    .ADDRESS_WIDTH (FIFO_ADDRESS_WIDTH)
  ) u_out_fifo (
    .test_enable (scan_en),
    .write_clk   (clk),
    .write_clear (core_both_reset),
    .write_push  (out_stage_push && out_open),
    .write_data  (out_stage_data),
    .write_count (out_fifo_count),
    .read_clk    (host_clk),
    .read_clear  (host_both_reset),
    .read_pop    (out_fifo_pop),
    .read_valid  (out_fifo_valid),
    .read_data   (out_fifo_data)
  );

  assign out_slot_free = !host_out_valid || host_out_ready;
  assign out_flush = !host_rst_aligned_n || host_request || core_reset_seen;
  assign out_pad = out_padding && (out_remaining != 16'd0);
  assign out_load = out_slot_free && !out_pad && !out_flush && out_fifo_valid;
  assign out_fifo_pop = out_load || out_flush;

  always_comb begin
    out_remaining_next = out_remaining;
    if (out_slot_free && out_pad) begin
      out_remaining_next = out_remaining - 16'd1;
    end else if (out_load) begin
      if (out_remaining == 16'd0) begin
        out_remaining_next = out_fifo_data[55:40];
      end else begin
        out_remaining_next = out_remaining - 16'd1;
      end
    end
  end

  // a response cut by a core reset is completed with zero words
  always_ff @(posedge host_clk) begin
    if (!host_rst_sync_n) begin
      host_out_valid <= 1'b0;
      out_remaining <= '0;
      out_padding <= 1'b0;
    end else begin
      out_remaining <= out_remaining_next;
      out_padding <= (out_padding || core_reset_seen) && (out_remaining_next != 16'd0);
      if (out_slot_free) begin
        host_out_valid <= out_pad || out_load;
      end
    end
  end

  always_ff @(posedge host_clk) begin
    if (out_slot_free && out_pad) begin
      host_out_data <= '0;
    end else if (out_load) begin
      host_out_data <= out_fifo_data;
    end
  end

  // status words taken at host_out, told to the core by a toggle. A core reset
  // clears the decoder's count of status words made, so a word loaded before it
  // no longer counts when it is taken.
  always_ff @(posedge host_clk) begin
    if (core_reset_seen) begin
      out_status <= 1'b0;
    end else if (out_slot_free && out_pad) begin
      out_status <= 1'b0;
    end else if (out_load) begin
      out_status <= (out_remaining != 16'd0) && out_status_header;
      if (out_remaining == 16'd0) begin
        out_status_header <= out_fifo_data[63:56] == 8'h0B;
      end
    end
  end

  always_ff @(posedge host_clk) begin
    if (core_reset_seen) begin
      status_taken_host <= 1'b0;
    end else if (host_out_valid && host_out_ready && out_status) begin
      status_taken_host <= !status_taken_host;
    end
  end

  gsa_sync u_status_taken_sync (
    .clk (clk),
    .d   (status_taken_host),
    .q   (status_taken)
  );

endmodule

module gsa_packet_decoder #(
  parameter int LANES              = 8,
  parameter int FIFO_ADDRESS_WIDTH = 3,
  parameter int DRAIN_CYCLES       = 12
) (
  input  logic                        clk,
  input  logic                        reset,
  input  logic                        stream_reset,
  input  logic                        status_reset,
  input  logic                        test_enable,

  input  logic                        in_valid,
  input  logic [63:0]                 in_data,
  output logic                        in_pop,

  input  logic                        out_open,
  input  logic [FIFO_ADDRESS_WIDTH:0] out_count,
  output logic                        out_push,
  output logic [63:0]                 out_data,
  input  logic                        status_taken,

  output logic                        read_start,
  output logic                        read_spins,
  output logic [3:0]                  read_tile,
  output logic [7:0]                  read_first,
  output logic [9:0]                  read_words,
  input  logic                        read_done,
  input  logic                        read_push,
  input  logic [63:0]                 read_data,
  input  logic                        read_request_valid,
  input  logic [1:0]                  read_request_kind,
  input  logic [3:0]                  read_request_tile,
  input  logic [1:0]                  read_request_select,
  input  logic [7:0]                  read_request_address,

  output logic                        seed_start,
  output logic [31:0]                 seed_value,
  input  logic                        seeding,
  input  logic                        seeded,
  input  logic                        seed_done,
  input  logic                        seed_write_valid,
  input  logic [3:0]                  seed_write_tile,
  input  logic [3:0]                  seed_write_lane,
  input  logic [31:0]                 seed_write_state,

  output logic                        anneal_start,
  output logic [15:0]                 anneal_per_entry,
  output logic [5:0]                  anneal_last,
  output logic [8:0]                  line_count_0,
  output logic [8:0]                  line_count_1,
  input  logic                        anneal_running,
  input  logic                        anneal_issued,
  input  logic                        anneal_busy,
  input  logic                        anneal_done,
  input  logic [15:0]                 sweeps,
  input  logic [5:0]                  sweep_entry,
  input  logic                        underrun,

  output logic                        schedule_write,
  output logic [5:0]                  schedule_base,
  output logic [63:0]                 schedule_data,
  output logic [2:0]                  schedule_word,
  input  logic [63:0]                 schedule_read,

  output logic [1:0]                  bus_valid,
  output logic [1:0]                  bus_kind,
  output logic [3:0]                  bus_tile,
  output logic [1:0]                  bus_select,
  output logic [7:0]                  bus_address,
  output logic [63:0]                 bus_data,

  output logic                        stat_error
);

  localparam int RAMS = LANES / 4;
  localparam int DEPTH = 1 << FIFO_ADDRESS_WIDTH;

  localparam logic [7:0] OP_WRITE_LINES = 8'h01;
  localparam logic [7:0] OP_READ_LINES = 8'h02;
  localparam logic [7:0] OP_WRITE_BIASES = 8'h03;
  localparam logic [7:0] OP_WRITE_SPINS = 8'h04;
  localparam logic [7:0] OP_READ_SPINS = 8'h05;
  localparam logic [7:0] OP_WRITE_SPLIT = 8'h06;
  localparam logic [7:0] OP_WRITE_LINE_COUNTS = 8'h07;
  localparam logic [7:0] OP_WRITE_SCHEDULE = 8'h08;
  localparam logic [7:0] OP_SEED = 8'h09;
  localparam logic [7:0] OP_START = 8'h0A;
  localparam logic [7:0] OP_READ_STATUS = 8'h0B;
  localparam logic [7:0] OP_READ_SCHEDULE = 8'h0C;
  localparam logic [7:0] OP_READ_CONFIG = 8'h0D;

  localparam logic [2:0] CODE_OK = 3'd0;
  localparam logic [2:0] CODE_BUSY = 3'd1;
  localparam logic [2:0] CODE_LENGTH = 3'd2;
  localparam logic [2:0] CODE_ARGUMENT = 3'd3;
  localparam logic [2:0] CODE_OPCODE = 3'd4;
  localparam logic [2:0] CODE_RESET = 3'd5;
  localparam logic [2:0] CODE_UNSEEDED = 3'd6;

  localparam logic [1:0] KIND_CONFIG = 2'd0;
  localparam logic [1:0] KIND_RAM_WRITE = 2'd1;

  localparam logic [3:0] IDLE = 4'd0;
  localparam logic [3:0] CHECK = 4'd1;
  localparam logic [3:0] SKIP = 4'd2;
  localparam logic [3:0] LINES = 4'd3;
  localparam logic [3:0] CONFIG = 4'd4;
  localparam logic [3:0] SCHEDULE = 4'd5;
  localparam logic [3:0] SEED = 4'd6;
  localparam logic [3:0] DRAIN = 4'd7;
  localparam logic [3:0] START = 4'd8;
  localparam logic [3:0] HEADER = 4'd9;
  localparam logic [3:0] WORDS = 4'd10;
  localparam logic [3:0] READ = 4'd11;
  localparam logic [3:0] EXECUTE = 4'd12;

  logic [3:0]       state;
  logic [7:0]       opcode;
  logic [15:0]      length;
  logic [3:0]       tile;
  logic [31:0]      argument;
  logic [2:0]       code;
  logic [15:0]      response_length;
  logic [15:0]      remaining;
  logic [7:0]       ram_line;
  logic [1:0]       ram_select;
  logic [4:0]       part;
  logic [5:0]       base;
  logic [3:0]       word;
  logic [3:0]       drain;
  logic             report_pending;
  logic             reset_flag;
  logic             reported_flag;
  logic             status_made;
  logic             status_pending;
  logic             status_dropped;
  logic             stream_reset_last;
  logic [5:0]       causes;
  logic [5:0]       reported_causes;
  logic [5:0]       causes_next;
  logic [5:0]       cause_set;
  logic [8:0]       count_0;
  logic [8:0]       count_1;
  logic [15:0][7:0] splits;

  logic             known;
  logic             length_ok;
  logic             argument_ok;
  logic             needs_idle;
  logic             needs_seed;
  logic [2:0]       result;
  logic [8:0]       read_count;
  logic [9:0]       read_end;
  logic [16:0]      line_room;
  logic [18:0]      schedule_end;
  logic [9:0]       line_count_sum;

  logic             out_ready;
  logic             payload;
  logic             header_push;
  logic             word_push;
  logic             status_read;
  logic [63:0]      status_word;
  logic [63:0]      word_data;
  logic [63:0]      word_hold;
  logic             word_loaded;
  logic             word_load;
  logic             split_write;
  logic             lines_write;
  logic             config_write;

  logic             bus_next;
  logic [1:0]       bus_next_kind;
  logic [3:0]       bus_next_tile;
  logic [1:0]       bus_next_select;
  logic [7:0]       bus_next_address;
  logic [63:0]      bus_next_data;
  logic             bus_clk;

  // command checks
  assign read_count = argument[16:8];
  assign read_end = 10'(argument[7:0]) + 10'(read_count);
  assign line_room = 17'(RAMS) * (17'd256 - 17'(argument[7:0]));
  assign schedule_end = {length, 3'b000} + 19'(argument[5:0]);
  assign line_count_sum = 10'(argument[8:0]) + 10'(argument[24:16]);

  always_comb begin
    known = 1'b1;
    length_ok = length == 16'd0;
    argument_ok = 1'b1;
    needs_idle = 1'b1;
    needs_seed = 1'b0;
    case (opcode)
      OP_WRITE_LINES: begin
        length_ok = (length != 16'd0) && ((length % 16'(RAMS)) == 16'd0) && (17'(length) <= line_room);
      end
      OP_READ_LINES: begin
        argument_ok = (read_count != 9'd0) && (read_count <= 9'd256) && (read_end <= 10'd256);
      end
      OP_WRITE_BIASES: begin
        length_ok = length == 16'd16;
      end
      OP_WRITE_SPINS: begin
        length_ok = length == 16'd2;
      end
      OP_READ_SPINS: begin
      end
      OP_WRITE_SPLIT: begin
        argument_ok = argument[7:0] <= 8'd128;
      end
      OP_WRITE_LINE_COUNTS: begin
        argument_ok = (argument[8:0] != 9'd0) && (argument[24:16] != 9'd0) && (line_count_sum <= 10'd256);
      end
      OP_WRITE_SCHEDULE: begin
        length_ok = (length != 16'd0) && (schedule_end <= 19'd64);
      end
      OP_SEED: begin
      end
      OP_START: begin
        argument_ok = argument[15:0] != 16'd0;
        needs_seed = 1'b1;
      end
      OP_READ_STATUS, OP_READ_SCHEDULE, OP_READ_CONFIG: begin
        needs_idle = 1'b0;
      end
      default: begin
        known = 1'b0;
      end
    endcase
  end

  always_comb begin
    if (!known) begin
      result = CODE_OPCODE;
    end else if (!length_ok) begin
      result = CODE_LENGTH;
    end else if (!argument_ok) begin
      result = CODE_ARGUMENT;
    end else if (needs_idle && (anneal_running || seeding)) begin
      result = CODE_BUSY;
    end else if (needs_seed && !seeded) begin
      result = CODE_UNSEEDED;
    end else begin
      result = CODE_OK;
    end
  end

  // command sequence
  assign out_ready = out_open && (out_count < (FIFO_ADDRESS_WIDTH+1)'(DEPTH));
  assign payload = (state == SKIP) || (state == LINES) || (state == SCHEDULE) || ((state == CONFIG) && part[0]);
  assign in_pop = in_valid && (((state == IDLE) && !report_pending) || payload);
  assign split_write = (state == EXECUTE) && (code == CODE_OK) && (opcode == OP_WRITE_SPLIT);
  assign lines_write = (state == LINES) && in_valid;
  // the second half of a word goes out also where a host reset has cleared in_valid after the first
  assign config_write = (state == CONFIG) && (in_valid || part[0]);
  assign header_push = (state == HEADER) && out_ready;
  assign word_load = (state == WORDS) && !word_loaded && !((opcode == OP_READ_STATUS) && status_pending);
  assign word_push = (state == WORDS) && word_loaded && out_ready;
  assign status_read = word_load && (opcode == OP_READ_STATUS);

  assign seed_start = (state == EXECUTE) && (code == CODE_OK) && (opcode == OP_SEED);
  assign anneal_start = (state == DRAIN) && (drain == 4'd0) && (opcode == OP_START);
  assign read_start = header_push && (response_length != 16'd0) && ((opcode == OP_READ_SPINS) || (opcode == OP_READ_LINES));
  assign schedule_write = (state == SCHEDULE) && in_valid;

  always_ff @(posedge clk) begin
    if (stream_reset) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (report_pending || in_valid) begin
            state <= report_pending ? HEADER : CHECK;
          end
        end
        CHECK: begin
          state <= EXECUTE;
        end
        EXECUTE: begin
          if (code != CODE_OK) begin
            state <= (length == 16'd0) ? HEADER : SKIP;
          end else begin
            case (opcode)
              OP_WRITE_LINES: begin
                state <= LINES;
              end
              OP_WRITE_BIASES, OP_WRITE_SPINS: begin
                state <= CONFIG;
              end
              OP_WRITE_SCHEDULE: begin
                state <= SCHEDULE;
              end
              OP_SEED: begin
                state <= SEED;
              end
              OP_READ_LINES, OP_READ_SPINS, OP_START: begin
                state <= DRAIN;
              end
              default: begin
                state <= HEADER;
              end
            endcase
          end
        end
        SKIP, LINES, SCHEDULE: begin
          if (in_valid && (remaining == 16'd1)) begin
            state <= HEADER;
          end
        end
        CONFIG: begin
          if (in_valid && part[0] && (remaining == 16'd1)) begin
            state <= HEADER;
          end
        end
        SEED: begin
          if (seed_done) begin
            state <= HEADER;
          end
        end
        DRAIN: begin
          if (drain == 4'd0) begin
            state <= (opcode == OP_START) ? START : HEADER;
          end
        end
        START: begin
          if (anneal_issued) begin
            state <= HEADER;
          end
        end
        HEADER: begin
          if (out_ready) begin
            if (response_length == 16'd0) begin
              state <= IDLE;
            end else if ((opcode == OP_READ_SPINS) || (opcode == OP_READ_LINES)) begin
              state <= READ;
            end else begin
              state <= WORDS;
            end
          end
        end
        WORDS: begin
          if (word_push && (16'(word) == response_length - 16'd1)) begin
            state <= IDLE;
          end
        end
        READ: begin
          if (read_done) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    case (state)
      IDLE: begin
        if (report_pending) begin
          opcode <= OP_READ_STATUS;
          code <= CODE_RESET;
          response_length <= 16'd1;
        end else begin
          opcode <= in_data[63:56];
          length <= in_data[55:40];
          tile <= in_data[35:32];
          argument <= in_data[31:0];
        end
      end
      CHECK: begin
        code <= result;
        remaining <= length;
        ram_line <= argument[7:0];
        ram_select <= '0;
        part <= '0;
        base <= argument[5:0];
      end
      EXECUTE: begin
        response_length <= '0;
        if (code == CODE_OK) begin
          case (opcode)
            OP_READ_LINES: begin
              response_length <= 16'(read_count) * 16'(RAMS);
            end
            OP_READ_SPINS: begin
              response_length <= 16'd32;
            end
            OP_READ_STATUS: begin
              response_length <= 16'd1;
            end
            OP_READ_SCHEDULE: begin
              response_length <= 16'd8;
            end
            OP_READ_CONFIG: begin
              response_length <= 16'd3;
            end
            default: begin
            end
          endcase
        end
      end
      SKIP: begin
        if (in_valid) begin
          remaining <= remaining - 16'd1;
        end
      end
      LINES: begin
        if (in_valid) begin
          remaining <= remaining - 16'd1;
          if (ram_select == 2'(RAMS - 1)) begin
            ram_select <= '0;
            ram_line <= ram_line + 8'd1;
          end else begin
            ram_select <= ram_select + 2'd1;
          end
        end
      end
      CONFIG: begin
        if (in_valid) begin
          part <= part + 5'd1;
          if (part[0]) begin
            remaining <= remaining - 16'd1;
          end
        end
      end
      SCHEDULE: begin
        if (in_valid) begin
          remaining <= remaining - 16'd1;
          base <= base + 6'd8;
        end
      end
      HEADER: begin
        word <= '0;
        word_loaded <= 1'b0;
      end
      WORDS: begin
        if (word_load) begin
          word_hold <= word_data;
          word_loaded <= 1'b1;
        end else if (word_push) begin
          word <= word + 4'd1;
          word_loaded <= 1'b0;
        end
      end
      default: begin
      end
    endcase
  end

  // responses, each word taken into a holding register before it is sent
  assign status_word = {26'd0, sweep_entry, sweeps, 2'd0, causes, 2'd0, seeding, reset_flag, seeded, |causes, anneal_done, anneal_busy || seeding};
  assign schedule_word = word[2:0];

  always_comb begin
    case (opcode)
      OP_READ_SCHEDULE: begin
        word_data = schedule_read;
      end
      OP_READ_CONFIG: begin
        if (word == 4'd0) begin
          word_data = {39'd0, count_1, 7'd0, count_0};
        end else if (word == 4'd1) begin
          word_data = splits[7:0];
        end else begin
          word_data = splits[15:8];
        end
      end
      default: begin
        word_data = status_word;
      end
    endcase
  end

  always_comb begin
    out_push = header_push || word_push || ((state == READ) && read_push);
    if (state == READ) begin
      out_data = read_data;
    end else if (state == HEADER) begin
      out_data = {opcode, response_length, 5'd0, code, 32'd0};
    end else begin
      out_data = word_hold;
    end
  end

  // status, kept through a host reset
  //
  // A status word waits until the one before it has been taken at host_out. Where a
  // host reset drops a status word, what it reported is set again.
  assign status_pending = status_made != status_taken;
  assign status_dropped = stream_reset_last && !stream_reset && status_pending;

  always_ff @(posedge clk) begin
    stream_reset_last <= stream_reset;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      status_made <= 1'b0;
    end else if (status_dropped) begin
      status_made <= status_taken;
    end else if (status_read) begin
      status_made <= !status_made;
    end
  end

  always_ff @(posedge clk) begin
    if (status_read) begin
      reported_causes <= causes;
      reported_flag <= reset_flag;
    end
  end

  assign cause_set = {
    (state == EXECUTE) && (code == CODE_UNSEEDED),
    underrun,
    (state == EXECUTE) && (code == CODE_OPCODE),
    (state == EXECUTE) && (code == CODE_ARGUMENT),
    (state == EXECUTE) && (code == CODE_LENGTH),
    (state == EXECUTE) && (code == CODE_BUSY)
  };
  assign causes_next = (status_read ? 6'd0 : causes) | cause_set | (status_dropped ? reported_causes : 6'd0);

  always_ff @(posedge clk) begin
    if (reset) begin
      causes <= '0;
      reset_flag <= 1'b1;
      report_pending <= 1'b1;
    end else begin
      causes <= causes_next;
      if (status_read) begin
        reset_flag <= 1'b0;
        report_pending <= 1'b0;
      end else if (status_dropped) begin
        reset_flag <= reset_flag || reported_flag;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (status_reset) begin
      stat_error <= 1'b0;
    end else begin
      stat_error <= |causes_next;
    end
  end

  // configuration held in the control band
  always_ff @(posedge clk) begin
    if (reset) begin
      count_0 <= 9'd64;
      count_1 <= 9'd64;
    end else if ((state == EXECUTE) && (code == CODE_OK) && (opcode == OP_WRITE_LINE_COUNTS)) begin
      count_0 <= argument[8:0];
      count_1 <= argument[24:16];
    end
  end

  for (genvar index = 0; index < 16; index++) begin : g_split
    logic       split_clk;
    logic [7:0] split;

    gsa_clock_gate u_gate (
      .clk         (clk),
      .enable      ((split_write && (tile == 4'(index))) | reset),
      .test_enable (test_enable),
      .gated_clk   (split_clk)
    );

    always_ff @(posedge split_clk) begin
      if (reset) begin
        split <= 8'd64;
      end else begin
        split <= argument[7:0];
      end
    end

    assign splits[index] = split;
  end

  assign line_count_0 = count_0;
  assign line_count_1 = count_1;
  assign seed_value = argument;
  assign anneal_per_entry = argument[15:0];
  assign anneal_last = argument[21:16];
  assign read_spins = opcode == OP_READ_SPINS;
  assign read_tile = tile;
  assign read_first = argument[7:0];
  assign read_words = 10'(response_length);
  assign schedule_base = base;
  assign schedule_data = in_data;

  // row bus, one word a cycle from the seeder, the readout or the decoder
  always_comb begin
    bus_next = 1'b0;
    bus_next_kind = KIND_CONFIG;
    bus_next_tile = tile;
    bus_next_select = '0;
    bus_next_address = '0;
    bus_next_data = in_data;
    if (seed_write_valid) begin
      bus_next = 1'b1;
      bus_next_tile = seed_write_tile;
      bus_next_select = 2'd2;
      bus_next_address = {4'd0, seed_write_lane};
      bus_next_data = {32'd0, seed_write_state};
    end else if (read_request_valid) begin
      bus_next = 1'b1;
      bus_next_kind = read_request_kind;
      bus_next_tile = read_request_tile;
      bus_next_select = read_request_select;
      bus_next_address = read_request_address;
    end else if (lines_write) begin
      bus_next = 1'b1;
      bus_next_kind = KIND_RAM_WRITE;
      bus_next_select = ram_select;
      bus_next_address = ram_line;
    end else if (config_write) begin
      bus_next = 1'b1;
      bus_next_select = (opcode == OP_WRITE_BIASES) ? 2'd0 : 2'd1;
      bus_next_address = (opcode == OP_WRITE_BIASES) ? {1'b0, part, 2'b00} : {1'b0, part[1:0], 5'd0};
      bus_next_data = {32'd0, part[0] ? in_data[63:32] : in_data[31:0]};
    end else if (split_write) begin
      bus_next = 1'b1;
      bus_next_select = 2'd3;
      bus_next_data = {56'd0, argument[7:0]};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      bus_valid <= '0;
    end else begin
      bus_valid <= {bus_next && bus_next_tile[3], bus_next && !bus_next_tile[3]};
    end
  end

  gsa_clock_gate u_bus_gate (
    .clk         (clk),
    .enable      (bus_next | reset),
    .test_enable (test_enable),
    .gated_clk   (bus_clk)
  );

  always_ff @(posedge bus_clk) begin
    bus_kind <= bus_next_kind;
    bus_tile <= bus_next_tile;
    bus_select <= bus_next_select;
    bus_address <= bus_next_address;
    bus_data <= bus_next_data;
  end

  // reads and anneals wait until earlier bus words have landed
  always_ff @(posedge clk) begin
    if (stream_reset || bus_next) begin
      drain <= 4'(DRAIN_CYCLES);
    end else if (drain != 4'd0) begin
      drain <= drain - 4'd1;
    end
  end

endmodule

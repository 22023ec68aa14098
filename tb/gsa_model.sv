`timescale 1ns/1ps

package gsa_model_pkg;

  localparam int LANES = 8;
  localparam int TILES = 16;
  localparam int TILE_SPINS = 128;
  localparam int TILE_LINES = 256;
  localparam int LINE_WORDS = LANES / 4;
  localparam int SCHEDULE_ENTRIES = 64;
  localparam int GENERATORS = TILES * LANES;

  typedef logic [63:0] word_t;
  typedef logic [16*LANES-1:0] line_t;

  // opcodes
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

  // result codes
  localparam logic [7:0] RESULT_OK = 8'd0;
  localparam logic [7:0] RESULT_BUSY = 8'd1;
  localparam logic [7:0] RESULT_LENGTH = 8'd2;
  localparam logic [7:0] RESULT_ARGUMENT = 8'd3;
  localparam logic [7:0] RESULT_OPCODE = 8'd4;
  localparam logic [7:0] RESULT_RESET = 8'd5;
  localparam logic [7:0] RESULT_UNSEEDED = 8'd6;

  // error causes, status word bits 8 to 13
  localparam int CAUSE_BUSY = 0;
  localparam int CAUSE_LENGTH = 1;
  localparam int CAUSE_ARGUMENT = 2;
  localparam int CAUSE_OPCODE = 3;
  localparam int CAUSE_UNDERRUN = 4;
  localparam int CAUSE_UNSEEDED = 5;

  localparam int THRESHOLD [SCHEDULE_ENTRIES] = '{
    -39, -30, -26, -23, -21, -19, -18, -17, -16, -14, -14, -13, -12, -11, -10, -10,
     -9,  -8,  -8,  -7,  -7,  -6,  -5,  -5,  -4,  -4,  -3,  -3,  -2,  -2,  -1,  -1,
      0,   0,   1,   1,   2,   2,   3,   3,   4,   4,   5,   6,   6,   7,   7,   8,
      9,   9,  10,  11,  12,  13,  13,  15,  16,  17,  18,  20,  22,  25,  29,  38
  };

  function automatic word_t command_header(logic [7:0] opcode, int unsigned length, logic [39:0] arguments);
    return {opcode, 16'(length), arguments};
  endfunction

  function automatic word_t response_header(logic [7:0] opcode, int unsigned length, logic [7:0] result);
    return {opcode, 16'(length), result, 32'd0};
  endfunction

  function automatic logic [31:0] xorshift(logic [31:0] state);
    logic [31:0] r;
    r = state;
    r = r ^ (r << 13);
    r = r ^ (r >> 17);
    r = r ^ (r << 5);
    return r;
  endfunction

  function automatic logic [31:0] seed_state(logic [31:0] seed, int unsigned lane);
    logic [31:0] x;
    x = seed ^ (32'(lane) * 32'h9E3779B9);
    x = x ^ (x >> 16);
    x = x * 32'h85EBCA6B;
    x = x ^ (x >> 13);
    x = x * 32'hC2B2AE35;
    x = x ^ (x >> 16);
    return (x == 32'd0) ? 32'h6D2B79F5 : x;
  endfunction

  // signed view of a 12-bit two's complement value
  function automatic int signed_12(int unsigned value);
    int v;
    v = int'(value & 32'hFFF);
    return (v >= 2048) ? v - 4096 : v;
  endfunction

  function automatic int table_formula(int k);
    return int'($floor(8.0 * $ln(real'(2 * k + 1) / real'(127 - 2 * k))));
  endfunction

  class gsa_model;

    line_t lines [TILES][TILE_LINES];
    logic [7:0] biases [TILES][TILE_SPINS];
    logic [TILE_SPINS-1:0] spins [TILES];
    logic [31:0] generators [GENERATORS];
    int unsigned splits [TILES];
    int unsigned n0;
    int unsigned n1;
    logic [7:0] schedule [SCHEDULE_ENTRIES];

    bit seeded;
    bit reset_flag;
    bit done;
    bit annealing;
    logic [5:0] causes;
    int unsigned sweeps_completed;
    int unsigned entry;
    int unsigned per_entry;
    int unsigned last_entry;

    function new();
      for (int k = 0; k < SCHEDULE_ENTRIES; k++)
        if (table_formula(k) != THRESHOLD[k])
          $error("threshold entry %0d is %0d, the formula gives %0d", k, THRESHOLD[k], table_formula(k));
      for (int t = 0; t < TILES; t++) begin
        for (int a = 0; a < TILE_LINES; a++)
          lines[t][a] = '0;
        for (int s = 0; s < TILE_SPINS; s++)
          biases[t][s] = 8'd0;
      end
      for (int g = 0; g < GENERATORS; g++)
        generators[g] = 32'd0;
      core_reset();
    endfunction

    // state after a core reset, which keeps coupling lines, biases and generators
    function void core_reset();
      for (int t = 0; t < TILES; t++) begin
        spins[t] = '0;
        splits[t] = 64;
      end
      n0 = 64;
      n1 = 64;
      for (int e = 0; e < SCHEDULE_ENTRIES; e++)
        schedule[e] = 8'h10;
      seeded = 0;
      reset_flag = 1;
      done = 0;
      annealing = 0;
      causes = '0;
      sweeps_completed = 0;
      entry = 0;
      per_entry = 1;
      last_entry = 0;
    endfunction

    function int unsigned total_sweeps();
      return (last_entry + 1) * per_entry;
    endfunction

    function word_t status_word();
      word_t status;
      int unsigned sweeps;
      sweeps = (sweeps_completed > 65535) ? 65535 : sweeps_completed;
      status = '0;
      status[0] = annealing;
      status[1] = done;
      status[2] = |causes;
      status[3] = seeded;
      status[4] = reset_flag;
      status[13:8] = causes;
      status[31:16] = 16'(sweeps);
      status[37:32] = 6'(entry);
      return status;
    endfunction

    // the status response that follows a core reset
    function void reset_response(output word_t response[$]);
      response.delete();
      response.push_back(response_header(OP_READ_STATUS, 1, RESULT_RESET));
      response.push_back(status_word());
      reset_flag = 0;
      causes = '0;
    endfunction

    function void refuse(logic [7:0] opcode, logic [7:0] result, output word_t response[$]);
      response.delete();
      response.push_back(response_header(opcode, 0, result));
      case (result)
        RESULT_BUSY: causes[CAUSE_BUSY] = 1;
        RESULT_LENGTH: causes[CAUSE_LENGTH] = 1;
        RESULT_ARGUMENT: causes[CAUSE_ARGUMENT] = 1;
        RESULT_OPCODE: causes[CAUSE_OPCODE] = 1;
        RESULT_UNSEEDED: causes[CAUSE_UNSEEDED] = 1;
        default: ;
      endcase
    endfunction

    // one whole command packet in, its response out
    function void execute(input word_t packet[$], output word_t response[$]);
      word_t header;
      logic [7:0] opcode;
      int unsigned length;
      int unsigned tile;
      int unsigned first;
      int unsigned count;
      bit length_ok;
      bit argument_ok;
      bit refused_when_busy;

      header = packet[0];
      opcode = header[63:56];
      length = header[55:40];
      tile = header[35:32];
      response.delete();

      // length and argument rules
      length_ok = 1;
      argument_ok = 1;
      refused_when_busy = 1;
      case (opcode)
        OP_WRITE_LINES: begin
          first = header[7:0];
          length_ok = length >= LINE_WORDS && length % LINE_WORDS == 0 && first + length / LINE_WORDS <= TILE_LINES;
        end
        OP_READ_LINES: begin
          first = header[7:0];
          count = header[16:8];
          length_ok = length == 0;
          argument_ok = count >= 1 && first + count <= TILE_LINES;
        end
        OP_WRITE_BIASES: length_ok = length == 16;
        OP_WRITE_SPINS: length_ok = length == 2;
        OP_READ_SPINS: length_ok = length == 0;
        OP_WRITE_SPLIT: begin
          length_ok = length == 0;
          argument_ok = header[7:0] <= 128;
        end
        OP_WRITE_LINE_COUNTS: begin
          length_ok = length == 0;
          argument_ok = header[8:0] >= 1 && header[24:16] >= 1 && header[8:0] + header[24:16] <= TILE_LINES;
        end
        OP_WRITE_SCHEDULE: begin
          first = header[5:0];
          length_ok = length >= 1 && first + 8 * length <= SCHEDULE_ENTRIES;
        end
        OP_SEED: length_ok = length == 0;
        OP_START: begin
          length_ok = length == 0;
          argument_ok = header[15:0] >= 1;
        end
        OP_READ_STATUS, OP_READ_SCHEDULE, OP_READ_CONFIG: begin
          length_ok = length == 0;
          refused_when_busy = 0;
        end
        default: begin
          refuse(opcode, RESULT_OPCODE, response);
          return;
        end
      endcase

      if (!length_ok) begin
        refuse(opcode, RESULT_LENGTH, response);
        return;
      end
      if (!argument_ok) begin
        refuse(opcode, RESULT_ARGUMENT, response);
        return;
      end
      if (annealing && refused_when_busy) begin
        refuse(opcode, RESULT_BUSY, response);
        return;
      end
      if (opcode == OP_START && !seeded) begin
        refuse(opcode, RESULT_UNSEEDED, response);
        return;
      end

      case (opcode)
        OP_WRITE_LINES: begin
          for (int w = 0; w < length; w++)
            lines[tile][first + w / LINE_WORDS][64 * (w % LINE_WORDS) +: 64] = packet[1 + w];
          response.push_back(response_header(opcode, 0, RESULT_OK));
        end
        OP_READ_LINES: begin
          response.push_back(response_header(opcode, count * LINE_WORDS, RESULT_OK));
          for (int w = 0; w < count * LINE_WORDS; w++)
            response.push_back(lines[tile][first + w / LINE_WORDS][64 * (w % LINE_WORDS) +: 64]);
        end
        OP_WRITE_BIASES: begin
          for (int s = 0; s < TILE_SPINS; s++)
            biases[tile][s] = packet[1 + s / 8][8 * (s % 8) +: 8];
          response.push_back(response_header(opcode, 0, RESULT_OK));
        end
        OP_WRITE_SPINS: begin
          spins[tile] = {packet[2], packet[1]};
          response.push_back(response_header(opcode, 0, RESULT_OK));
        end
        OP_READ_SPINS: begin
          response.push_back(response_header(opcode, 2 * TILES, RESULT_OK));
          for (int w = 0; w < 2 * TILES; w++)
            response.push_back(spins[w / 2][64 * (w % 2) +: 64]);
        end
        OP_WRITE_SPLIT: begin
          splits[tile] = header[7:0];
          response.push_back(response_header(opcode, 0, RESULT_OK));
        end
        OP_WRITE_LINE_COUNTS: begin
          n0 = header[8:0];
          n1 = header[24:16];
          response.push_back(response_header(opcode, 0, RESULT_OK));
        end
        OP_WRITE_SCHEDULE: begin
          for (int w = 0; w < length; w++)
            for (int j = 0; j < 8; j++)
              schedule[first + 8 * w + j] = packet[1 + w][8 * j +: 8];
          response.push_back(response_header(opcode, 0, RESULT_OK));
        end
        OP_SEED: begin
          for (int g = 0; g < GENERATORS; g++)
            generators[g] = seed_state(header[31:0], g);
          seeded = 1;
          response.push_back(response_header(opcode, 0, RESULT_OK));
        end
        OP_START: begin
          per_entry = header[15:0];
          last_entry = header[21:16];
          annealing = 1;
          done = 0;
          sweeps_completed = 0;
          entry = 0;
          response.push_back(response_header(opcode, 0, RESULT_OK));
        end
        OP_READ_STATUS: begin
          response.push_back(response_header(opcode, 1, RESULT_OK));
          response.push_back(status_word());
          causes = '0;
          reset_flag = 0;
        end
        OP_READ_SCHEDULE: begin
          response.push_back(response_header(opcode, SCHEDULE_ENTRIES / 8, RESULT_OK));
          for (int w = 0; w < SCHEDULE_ENTRIES / 8; w++) begin
            word_t packed_entries;
            for (int j = 0; j < 8; j++)
              packed_entries[8 * j +: 8] = schedule[8 * w + j];
            response.push_back(packed_entries);
          end
        end
        OP_READ_CONFIG: begin
          word_t config_word;
          response.push_back(response_header(opcode, 3, RESULT_OK));
          config_word = '0;
          config_word[8:0] = 9'(n0);
          config_word[24:16] = 9'(n1);
          response.push_back(config_word);
          for (int w = 0; w < 2; w++) begin
            config_word = '0;
            for (int j = 0; j < 8; j++)
              config_word[8 * j +: 8] = 8'(splits[8 * w + j]);
            response.push_back(config_word);
          end
        end
        default: ;
      endcase
    endfunction

    // spin seen by a lane of tile t through its 9-bit index
    function bit gather(logic [TILE_SPINS-1:0] state [TILES], int t, int unsigned index);
      if (index < 128)
        return state[t][index];
      if (index < 256)
        return (t > 0) ? state[t - 1][index - 128] : 1'b0;
      if (index < 384)
        return (t < TILES - 1) ? state[t + 1][index - 256] : 1'b0;
      return 1'b0;
    endfunction

    // one color phase of one tile, 1 when the pointer reached the color's end
    function bit color_phase(int t, int color, logic [7:0] beta, logic [TILE_SPINS-1:0] previous [TILES]);
      int unsigned acc;
      int unsigned ptr;
      int unsigned color_end;
      int unsigned first_line;
      int unsigned line_count;

      acc = 0;
      ptr = (color == 0) ? 0 : splits[t];
      color_end = (color == 0) ? splits[t] : TILE_SPINS;
      first_line = (color == 0) ? 0 : n0;
      line_count = (color == 0) ? n0 : n1;

      for (int unsigned a = first_line; a < first_line + line_count; a++) begin
        int unsigned running;
        int unsigned ends;
        bit last_end;
        running = acc;
        ends = 0;
        last_end = 0;
        for (int i = 0; i < LANES; i++) begin
          logic [15:0] lane_entry;
          int coupling;
          int product;
          lane_entry = lines[t][a][16 * i +: 16];
          coupling = int'($signed(lane_entry[13:9]));
          product = gather(previous, t, lane_entry[8:0]) ? coupling : -coupling;
          running = (running + product) & 32'hFFF;
          last_end = lane_entry[14];
          if (lane_entry[14]) begin
            int unsigned target;
            target = ptr + ends;
            if (target < color_end) begin
              int field;
              int scaled;
              int lane;
              field = signed_12(running + int'($signed(biases[t][target])));
              scaled = field * int'(beta);
              lane = t * LANES + i;
              spins[t][target] = scaled > THRESHOLD[generators[lane][31:26]];
              generators[lane] = xorshift(generators[lane]);
            end
            ends++;
            running = 0;
          end
        end
        acc = last_end ? 0 : running;
        ptr = (ptr + ends > TILE_SPINS) ? TILE_SPINS : ptr + ends;
      end
      return ptr >= color_end;
    endfunction

    function void sweep(logic [7:0] beta);
      for (int color = 0; color < 2; color++) begin
        logic [TILE_SPINS-1:0] previous [TILES];
        previous = spins;
        for (int t = 0; t < TILES; t++)
          if (!color_phase(t, color, beta, previous))
            causes[CAUSE_UNDERRUN] = 1;
      end
    endfunction

    // the whole anneal that the last accepted START began
    function void complete_anneal();
      int unsigned total;
      total = total_sweeps();
      for (int unsigned k = 0; k < total; k++) begin
        entry = k / per_entry;
        sweep(schedule[entry]);
        sweeps_completed = k + 1;
      end
      annealing = 0;
      done = 1;
    endfunction

    // lines that a tile's own lists of one color take, counted from the color's first line
    function int unsigned own_lines(int t, int color);
      int unsigned ptr;
      int unsigned color_end;
      int unsigned first_line;
      int unsigned line_count;
      ptr = (color == 0) ? 0 : splits[t];
      color_end = (color == 0) ? splits[t] : TILE_SPINS;
      first_line = (color == 0) ? 0 : n0;
      line_count = (color == 0) ? n0 : n1;
      if (ptr >= color_end)
        return 0;
      for (int unsigned a = first_line; a < first_line + line_count; a++) begin
        for (int i = 0; i < LANES; i++)
          ptr += lines[t][a][16 * i + 14];
        if (ptr >= color_end)
          return a - first_line + 1;
      end
      return line_count;
    endfunction

  endclass

endpackage

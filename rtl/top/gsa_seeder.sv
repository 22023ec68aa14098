module gsa_seeder #(
  parameter int LANES        = 8,
  parameter int FLUSH_CYCLES = 8
) (
  input  logic        clk,
  input  logic        reset,

  input  logic        start,
  input  logic [31:0] seed,
  output logic        seeding,
  output logic        seeded,
  output logic        done,

  output logic        write_valid,
  output logic [3:0]  write_tile,
  output logic [3:0]  write_lane,
  output logic [31:0] write_state
);

  localparam logic [31:0] GOLDEN = 32'h9E3779B9;
  localparam logic [31:0] MIX_FIRST = 32'h85EBCA6B;
  localparam logic [31:0] MIX_SECOND = 32'hC2B2AE35;
  localparam logic [31:0] NONZERO = 32'h6D2B79F5;

  localparam logic [2:0] IDLE = 3'd0;
  localparam logic [2:0] PREPARE = 3'd1;
  localparam logic [2:0] MULTIPLY = 3'd2;
  localparam logic [2:0] FOLD = 3'd3;
  localparam logic [2:0] EMIT = 3'd4;
  localparam logic [2:0] FLUSH = 3'd5;

  logic [2:0]  state;
  logic [31:0] seed_value;
  logic [31:0] offset;
  logic        offset_carry;
  logic [31:0] mixed;
  logic [31:0] operand;
  logic [31:0] product;
  logic [31:0] addend_low;
  logic [31:0] addend_high;
  logic [31:0] sum;
  logic [5:0]  sum_carry;
  logic [5:0]  carry;
  logic [31:0] multiplier;
  logic [31:0] folded;
  logic [4:0]  step;
  logic        second;
  logic [3:0]  tile;
  logic [3:0]  lane;
  logic        last_lane;
  logic [3:0]  flush_count;

  // two bits of the constant per cycle, in bytes joined through registered carries
  assign mixed = seed_value ^ offset;
  assign addend_low = multiplier[0] ? operand : 32'd0;
  assign addend_high = multiplier[1] ? {operand[30:0], 1'b0} : 32'd0;

  assign {sum_carry[1:0], sum[7:0]} = 10'(product[7:0]) + 10'(addend_low[7:0]) + 10'(addend_high[7:0]);
  assign {sum_carry[3:2], sum[15:8]} = 10'(product[15:8]) + 10'(addend_low[15:8]) + 10'(addend_high[15:8]) + 10'(carry[1:0]);
  assign {sum_carry[5:4], sum[23:16]} = 10'(product[23:16]) + 10'(addend_low[23:16]) + 10'(addend_high[23:16]) + 10'(carry[3:2]);
  assign sum[31:24] = product[31:24] + addend_low[31:24] + addend_high[31:24] + 8'(carry[5:4]);
  assign folded = product ^ (product >> 16);
  assign last_lane = (tile == 4'd15) && (lane == 4'(LANES - 1));

  // control
  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
      seeding <= 1'b0;
      seeded <= 1'b0;
      done <= 1'b0;
      write_valid <= 1'b0;
    end else begin
      done <= 1'b0;
      write_valid <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            seeding <= 1'b1;
            state <= PREPARE;
          end
        end
        PREPARE: begin
          state <= MULTIPLY;
        end
        MULTIPLY: begin
          if (step == 5'd18) begin
            state <= second ? EMIT : FOLD;
          end
        end
        FOLD: begin
          state <= MULTIPLY;
        end
        EMIT: begin
          write_valid <= 1'b1;
          state <= last_lane ? FLUSH : PREPARE;
        end
        FLUSH: begin
          if (flush_count == 4'(FLUSH_CYCLES - 1)) begin
            seeding <= 1'b0;
            seeded <= 1'b1;
            done <= 1'b1;
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // mix datapath
  always_ff @(posedge clk) begin
    case (state)
      IDLE: begin
        seed_value <= seed;
        offset <= '0;
        tile <= '0;
        lane <= '0;
      end
      PREPARE: begin
        operand <= mixed ^ (mixed >> 16);
        product <= '0;
        carry <= '0;
        multiplier <= MIX_FIRST;
        step <= '0;
        second <= 1'b0;
      end
      MULTIPLY: begin
        product <= sum;
        carry <= sum_carry;
        operand <= {operand[29:0], 2'b00};
        multiplier <= {2'b00, multiplier[31:2]};
        step <= step + 5'd1;
      end
      FOLD: begin
        operand <= product ^ (product >> 13);
        product <= '0;
        carry <= '0;
        multiplier <= MIX_SECOND;
        {offset_carry, offset[15:0]} <= 17'(offset[15:0]) + 17'(GOLDEN[15:0]);
        step <= '0;
        second <= 1'b1;
      end
      EMIT: begin
        write_tile <= tile;
        write_lane <= lane;
        write_state <= (folded == 32'd0) ? NONZERO : folded;
        offset[31:16] <= offset[31:16] + GOLDEN[31:16] + 16'(offset_carry);
        flush_count <= '0;
        if (lane == 4'(LANES - 1)) begin
          lane <= '0;
          tile <= tile + 4'd1;
        end else begin
          lane <= lane + 4'd1;
        end
      end
      FLUSH: begin
        flush_count <= flush_count + 4'd1;
      end
      default: begin
      end
    endcase
  end

endmodule

module gsa_tile_generator (
  input  logic        clk,
  input  logic        reset,
  input  logic        test_enable,
  input  logic        load,
  input  logic [31:0] seed,
  input  logic        step,
  output logic [6:0]  threshold
);

  logic        state_enable;
  logic        state_clk;
  logic [31:0] state;
  logic [31:0] shift_left;
  logic [31:0] shift_right;
  logic [31:0] state_next;
  logic [31:0] state_update;
  logic [6:0]  threshold_next;

  // an update cancelled by the reset does not step the generator
  assign state_enable = load | (step & !reset);

  gsa_clock_gate u_gate (
    .clk         (clk),
    .enable      (state_enable),
    .test_enable (test_enable),
    .gated_clk   (state_clk)
  );

  // xorshift step
  assign shift_left = state ^ (state << 13);
  assign shift_right = shift_left ^ (shift_left >> 17);
  assign state_next = shift_right ^ (shift_right << 5);

  assign state_update = load ? seed : state_next;

  // The threshold is registered beside the state it is read from, so the
  // compare stage does not wait for the table.
  always_ff @(posedge state_clk) begin
    state <= state_update;
    threshold <= threshold_next;
  end

  // logistic threshold table
  always_comb begin
    case (state_update[31:26])
      6'd0: threshold_next = -7'sd39;
      6'd1: threshold_next = -7'sd30;
      6'd2: threshold_next = -7'sd26;
      6'd3: threshold_next = -7'sd23;
      6'd4: threshold_next = -7'sd21;
      6'd5: threshold_next = -7'sd19;
      6'd6: threshold_next = -7'sd18;
      6'd7: threshold_next = -7'sd17;
      6'd8: threshold_next = -7'sd16;
      6'd9: threshold_next = -7'sd14;
      6'd10: threshold_next = -7'sd14;
      6'd11: threshold_next = -7'sd13;
      6'd12: threshold_next = -7'sd12;
      6'd13: threshold_next = -7'sd11;
      6'd14: threshold_next = -7'sd10;
      6'd15: threshold_next = -7'sd10;
      6'd16: threshold_next = -7'sd9;
      6'd17: threshold_next = -7'sd8;
      6'd18: threshold_next = -7'sd8;
      6'd19: threshold_next = -7'sd7;
      6'd20: threshold_next = -7'sd7;
      6'd21: threshold_next = -7'sd6;
      6'd22: threshold_next = -7'sd5;
      6'd23: threshold_next = -7'sd5;
      6'd24: threshold_next = -7'sd4;
      6'd25: threshold_next = -7'sd4;
      6'd26: threshold_next = -7'sd3;
      6'd27: threshold_next = -7'sd3;
      6'd28: threshold_next = -7'sd2;
      6'd29: threshold_next = -7'sd2;
      6'd30: threshold_next = -7'sd1;
      6'd31: threshold_next = -7'sd1;
      6'd32: threshold_next = 7'sd0;
      6'd33: threshold_next = 7'sd0;
      6'd34: threshold_next = 7'sd1;
      6'd35: threshold_next = 7'sd1;
      6'd36: threshold_next = 7'sd2;
      6'd37: threshold_next = 7'sd2;
      6'd38: threshold_next = 7'sd3;
      6'd39: threshold_next = 7'sd3;
      6'd40: threshold_next = 7'sd4;
      6'd41: threshold_next = 7'sd4;
      6'd42: threshold_next = 7'sd5;
      6'd43: threshold_next = 7'sd6;
      6'd44: threshold_next = 7'sd6;
      6'd45: threshold_next = 7'sd7;
      6'd46: threshold_next = 7'sd7;
      6'd47: threshold_next = 7'sd8;
      6'd48: threshold_next = 7'sd9;
      6'd49: threshold_next = 7'sd9;
      6'd50: threshold_next = 7'sd10;
      6'd51: threshold_next = 7'sd11;
      6'd52: threshold_next = 7'sd12;
      6'd53: threshold_next = 7'sd13;
      6'd54: threshold_next = 7'sd13;
      6'd55: threshold_next = 7'sd15;
      6'd56: threshold_next = 7'sd16;
      6'd57: threshold_next = 7'sd17;
      6'd58: threshold_next = 7'sd18;
      6'd59: threshold_next = 7'sd20;
      6'd60: threshold_next = 7'sd22;
      6'd61: threshold_next = 7'sd25;
      6'd62: threshold_next = 7'sd29;
      default: threshold_next = 7'sd38;
    endcase
  end

endmodule

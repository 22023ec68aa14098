module gsa_schedule (
  input  logic        clk,
  input  logic        reset,
  input  logic        test_enable,

  input  logic        write_valid,
  input  logic [5:0]  write_base,
  input  logic [63:0] write_data,

  input  logic [5:0]  beta_index,
  output logic [7:0]  beta,

  input  logic [2:0]  read_word,
  output logic [63:0] read_data
);

  logic [511:0]     entries;
  logic [63:0]      beta_group;
  logic [63:0]      rotated;
  logic [2:0]       offset;

  // align the eight written entries to their position within a group
  assign offset = write_base[2:0];
  assign rotated = (write_data << (8 * offset)) | (write_data >> (64 - 8 * offset));

  for (genvar entry = 0; entry < 64; entry++) begin : g_entry
    logic       hit;
    logic       entry_clk;
    logic [7:0] value;

    assign hit = write_valid && ((6'(entry) - write_base) < 6'd8);

    gsa_clock_gate u_gate (
      .clk         (clk),
      .enable      (hit | reset),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (reset) begin
        value <= 8'h10;
      end else begin
        value <= rotated[8*(entry%8) +: 8];
      end
    end

    assign entries[8*entry +: 8] = value;
  end

  // inverse temperature read in two steps, group then entry
  always_ff @(posedge clk) begin
    beta_group <= entries[64*beta_index[5:3] +: 64];
    beta <= beta_group[8*beta_index[2:0] +: 8];
  end

  assign read_data = entries[64*read_word +: 64];

endmodule

module gsa_async_fifo #(
  parameter int WIDTH         = 64,
  parameter int ADDRESS_WIDTH = 3
) (
  input  logic                   test_enable,

  input  logic                   write_clk,
  input  logic                   write_clear,
  input  logic                   write_push,
  input  logic [WIDTH-1:0]       write_data,
  output logic [ADDRESS_WIDTH:0] write_count,

  input  logic                   read_clk,
  input  logic                   read_clear,
  input  logic                   read_pop,
  output logic                   read_valid,
  output logic [WIDTH-1:0]       read_data
);

  localparam int DEPTH = 1 << ADDRESS_WIDTH;
  localparam int POINTER_WIDTH = ADDRESS_WIDTH + 1;

  function automatic logic [POINTER_WIDTH-1:0] gray_to_binary(
    input logic [POINTER_WIDTH-1:0] gray
  );
    logic [POINTER_WIDTH-1:0] binary;
    binary[POINTER_WIDTH-1] = gray[POINTER_WIDTH-1];
    for (int bit_index = POINTER_WIDTH - 2; bit_index >= 0; bit_index--) begin
      binary[bit_index] = binary[bit_index+1] ^ gray[bit_index];
    end
    return binary;
  endfunction

  logic [POINTER_WIDTH-1:0]    write_pointer;
  logic [POINTER_WIDTH-1:0]    write_pointer_next;
  logic [POINTER_WIDTH-1:0]    write_gray;
  logic [POINTER_WIDTH-1:0]    write_gray_synced;
  logic [POINTER_WIDTH-1:0]    read_pointer;
  logic [POINTER_WIDTH-1:0]    read_pointer_next;
  logic [POINTER_WIDTH-1:0]    read_gray;
  logic [POINTER_WIDTH-1:0]    read_gray_synced;
  logic [DEPTH*WIDTH-1:0]      memory;

  // write side
  assign write_pointer_next = write_pointer + POINTER_WIDTH'(1);

  always_ff @(posedge write_clk) begin
    if (write_clear) begin
      write_pointer <= '0;
      write_gray <= '0;
    end else if (write_push) begin
      write_pointer <= write_pointer_next;
      write_gray <= write_pointer_next ^ (write_pointer_next >> 1);
    end
  end

  // a word's gate opens only on a push to it, also in reset, because the
  // other side may still read that word
  for (genvar word = 0; word < DEPTH; word++) begin : g_word
    logic word_clk;
    logic [WIDTH-1:0] word_data;

    gsa_clock_gate u_gate (
      .clk         (write_clk),
      .enable      (write_push && (write_pointer[ADDRESS_WIDTH-1:0] == ADDRESS_WIDTH'(word))),
      .test_enable (test_enable),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
      word_data <= write_data;
    end

    assign memory[WIDTH*word +: WIDTH] = word_data;
  end

  gsa_sync #(
    .WIDTH (POINTER_WIDTH)
  ) u_read_pointer_sync (
    .clk (write_clk),
    .d   (read_gray),
    .q   (read_gray_synced)
  );

  assign write_count = write_pointer - gray_to_binary(read_gray_synced);

  // read side
  assign read_pointer_next = read_pointer + POINTER_WIDTH'(1);

  always_ff @(posedge read_clk) begin
    if (read_clear) begin
      read_pointer <= '0;
      read_gray <= '0;
    end else if (read_pop && read_valid) begin
      read_pointer <= read_pointer_next;
      read_gray <= read_pointer_next ^ (read_pointer_next >> 1);
    end
  end

  gsa_sync #(
    .WIDTH (POINTER_WIDTH)
  ) u_write_pointer_sync (
    .clk (read_clk),
    .d   (write_gray),
    .q   (write_gray_synced)
  );

  assign read_valid = read_gray != write_gray_synced;
  assign read_data = memory[WIDTH*read_pointer[ADDRESS_WIDTH-1:0] +: WIDTH];

endmodule

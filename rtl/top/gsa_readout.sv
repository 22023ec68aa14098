module gsa_readout #(
  parameter int LANES              = 8,
  parameter int FIFO_ADDRESS_WIDTH = 3
) (
  input  logic                        clk,
  input  logic                        reset,

  input  logic                        start,
  input  logic                        spins,
  input  logic [3:0]                  tile,
  input  logic [7:0]                  first_line,
  input  logic [9:0]                  words,
  output logic                        done,

  input  logic [FIFO_ADDRESS_WIDTH:0] out_count,
  output logic                        request_valid,
  output logic [1:0]                  request_kind,
  output logic [3:0]                  request_tile,
  output logic [1:0]                  request_select,
  output logic [7:0]                  request_address,

  input  logic [1:0]                  return_valid,
  input  logic [1:0][63:0]            return_data,
  output logic                        push,
  output logic [63:0]                 push_data
);

  localparam int RAMS = LANES / 4;
  localparam int DEPTH = 1 << FIFO_ADDRESS_WIDTH;
  localparam int CREDIT_WIDTH = FIFO_ADDRESS_WIDTH + 2;
  localparam logic [1:0] KIND_RAM_READ = 2'd2;
  localparam logic [1:0] KIND_SPIN_READ = 2'd3;

  logic                    active;
  logic                    spin_mode;
  logic [3:0]              line_tile;
  logic [7:0]              line;
  logic [1:0]              ram;
  logic [4:0]              spin_word;
  logic [9:0]              remaining;
  logic [CREDIT_WIDTH-1:0] outstanding;
  logic                    merged_valid;
  logic [63:0]             merged_data;
  logic                    credit;

  // one request per free word of the response fifo, judged a cycle early with one word of margin
  always_ff @(posedge clk) begin
    if (reset) begin
      credit <= 1'b0;
    end else begin
      credit <= (outstanding + CREDIT_WIDTH'(out_count) + CREDIT_WIDTH'(2)) <= CREDIT_WIDTH'(DEPTH);
    end
  end

  assign request_valid = active && (remaining != 10'd0) && credit;
  assign request_kind = spin_mode ? KIND_SPIN_READ : KIND_RAM_READ;
  assign request_tile = spin_mode ? spin_word[4:1] : line_tile;
  assign request_select = spin_mode ? {1'b0, spin_word[0]} : ram;
  assign request_address = line;

  always_ff @(posedge clk) begin
    if (reset) begin
      active <= 1'b0;
      remaining <= '0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      if (start) begin
        active <= 1'b1;
        remaining <= spins ? 10'd32 : words;
      end else if (request_valid) begin
        remaining <= remaining - 10'd1;
      end else if (active && (remaining == 10'd0) && (outstanding == '0) && !merged_valid) begin
        active <= 1'b0;
        done <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      spin_mode <= spins;
      line_tile <= tile;
      line <= first_line;
      ram <= '0;
      spin_word <= '0;
    end else if (request_valid) begin
      spin_word <= spin_word + 5'd1;
      if (ram == 2'(RAMS - 1)) begin
        ram <= '0;
        line <= line + 8'd1;
      end else begin
        ram <= ram + 2'd1;
      end
    end
  end

  // returned words, one side at a time
  always_ff @(posedge clk) begin
    if (reset) begin
      merged_valid <= 1'b0;
    end else begin
      merged_valid <= |return_valid;
    end
  end

  always_ff @(posedge clk) begin
    merged_data <= return_data[0] | return_data[1];
  end

  assign push = merged_valid && active;
  assign push_data = merged_data;

  always_ff @(posedge clk) begin
    if (reset) begin
      outstanding <= '0;
    end else begin
      outstanding <= outstanding + CREDIT_WIDTH'(request_valid) - CREDIT_WIDTH'(push);
    end
  end

endmodule

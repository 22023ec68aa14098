module gsa_row_stage #(
  parameter int LINE_WIDTH = 18,
  parameter int DELAY      = 0
) (
  input  logic                  clk,
  input  logic                  test_enable,

  input  logic                  reset_in,
  output logic                  reset_out,
  output logic                  pair_reset,

  input  logic [1:0]            line_control_in,
  input  logic [LINE_WIDTH-1:0] line_data_in,
  output logic [1:0]            line_control_out,
  output logic [LINE_WIDTH-1:0] line_data_out,
  output logic [1:0]            issue_control,
  output logic [LINE_WIDTH-1:0] issue_data,

  input  logic                  bus_valid_in,
  input  logic [1:0]            bus_kind_in,
  input  logic [3:0]            bus_tile_in,
  input  logic [1:0]            bus_select_in,
  input  logic [7:0]            bus_address_in,
  input  logic [63:0]           bus_data_in,
  output logic                  bus_valid_out,
  output logic [1:0]            bus_kind_out,
  output logic [3:0]            bus_tile_out,
  output logic [1:0]            bus_select_out,
  output logic [7:0]            bus_address_out,
  output logic [63:0]           bus_data_out,

  input  logic                  complete_in,
  input  logic [1:0]            tile_complete,
  output logic                  complete_out,

  input  logic                  return_valid_in,
  input  logic                  return_spin_in,
  input  logic [3:0]            return_tile_in,
  input  logic                  return_half_in,
  input  logic [63:0]           return_data_in,
  input  logic [1:0]            insert_valid,
  input  logic [1:0][63:0]      insert_data,
  output logic                  return_valid_out,
  output logic                  return_spin_out,
  output logic [3:0]            return_tile_out,
  output logic                  return_half_out,
  output logic [63:0]           return_data_out
);

  logic bus_clk;

  // reset chain
  always_ff @(posedge clk) begin
    reset_out <= reset_in;
  end

  // line chain
  always_ff @(posedge clk) begin
    if (reset_out) begin
      line_control_out <= '0;
    end else begin
      line_control_out <= line_control_in;
    end
  end

  always_ff @(posedge clk) begin
    line_data_out <= line_data_in;
  end

  // equal depth to every pair, so that all tiles read the same line in one cycle
  if (DELAY == 0) begin : g_no_delay
    assign pair_reset = reset_out;
    assign issue_control = line_control_out;
    assign issue_data = line_data_out;
  end else begin : g_delay
    logic [DELAY-1:0]                 reset_delay;
    logic [DELAY-1:0][1:0]            control_delay;
    logic [DELAY-1:0][LINE_WIDTH-1:0] data_delay;

    always_ff @(posedge clk) begin
      reset_delay[0] <= reset_out;
      data_delay[0] <= line_data_out;
      if (reset_out) begin
        control_delay[0] <= '0;
      end else begin
        control_delay[0] <= line_control_out;
      end
    end

    for (genvar stage = 1; stage < DELAY; stage++) begin : g_stage
      always_ff @(posedge clk) begin
        reset_delay[stage] <= reset_delay[stage-1];
        data_delay[stage] <= data_delay[stage-1];
        if (reset_delay[stage-1]) begin
          control_delay[stage] <= '0;
        end else begin
          control_delay[stage] <= control_delay[stage-1];
        end
      end
    end

    assign pair_reset = reset_delay[DELAY-1];
    assign issue_control = control_delay[DELAY-1];
    assign issue_data = data_delay[DELAY-1];
  end

  // configuration and ram access bus
  always_ff @(posedge clk) begin
    if (reset_out) begin
      bus_valid_out <= 1'b0;
    end else begin
      bus_valid_out <= bus_valid_in;
    end
  end

  gsa_clock_gate u_bus_gate (
    .clk         (clk),
    .enable      (bus_valid_in | reset_out),
    .test_enable (test_enable),
    .gated_clk   (bus_clk)
  );

  always_ff @(posedge bus_clk) begin
    bus_kind_out <= bus_kind_in;
    bus_tile_out <= bus_tile_in;
    bus_select_out <= bus_select_in;
    bus_address_out <= bus_address_in;
    bus_data_out <= bus_data_in;
  end

  // completion, gathered toward the centre
  always_ff @(posedge clk) begin
    complete_out <= complete_in && tile_complete[0] && tile_complete[1];
  end

  // readout, toward the centre
  always_ff @(posedge clk) begin
    if (reset_out) begin
      return_valid_out <= 1'b0;
      return_spin_out <= 1'b0;
    end else begin
      return_valid_out <= return_valid_in || (|insert_valid);
      return_spin_out <= return_spin_in;
    end
  end

  always_ff @(posedge clk) begin
    return_tile_out <= return_tile_in;
    return_half_out <= return_half_in;
    return_data_out <= return_data_in | insert_data[0] | insert_data[1];
  end

endmodule

module gsa_column #(
  parameter int LANES = 8,
  parameter int TILE  = 0
) (
  input  logic                clk,
  input  logic                reset,

  input  logic [1:0]          issue_control,
  input  logic [17:0]         issue_data,

  input  logic                bus_valid,
  input  logic [1:0]          bus_kind,
  input  logic [3:0]          bus_tile,
  input  logic [1:0]          bus_select,
  input  logic [7:0]          bus_address,
  input  logic [63:0]         stage_data,

  input  logic                return_spin,
  input  logic [3:0]          return_tile,
  input  logic                return_half,
  output logic                insert_valid,
  output logic [63:0]         insert_data,

  output logic                tile_rst_n,
  output logic [16*LANES-1:0] cpl_line,
  output logic                cpl_valid,
  output logic                cpl_first,
  output logic                cpl_color,
  output logic [7:0]          cpl_beta,
  output logic                cfg_valid,
  input  logic [127:0]        spin_out
);

  localparam int RAMS = LANES / 4;
  localparam logic [3:0] TILE_INDEX = 4'(TILE);
  localparam logic [1:0] KIND_CONFIG = 2'd0;
  localparam logic [1:0] KIND_RAM_WRITE = 2'd1;
  localparam logic [1:0] KIND_RAM_READ = 2'd2;

  logic                       line_valid;
  logic                       line_read;
  logic                       line_first;
  logic                       line_color;
  logic [7:0]                 line_address;
  logic [7:0]                 line_beta;
  logic                       lane_valid;
  logic                       lane_first;
  logic                       lane_color;
  logic [7:0]                 lane_beta;
  logic                       bus_hit;
  logic                       bus_ram;
  logic [RAMS-1:0][63:0]      ram_data;
  logic [RAMS-1:0]            ram_pending;
  logic [RAMS:0][63:0]        ram_insert;
  logic                       spin_hit;
  logic [63:0]                spin_insert;

  // line edge 1
  always_ff @(posedge clk) begin
    if (reset) begin
      line_valid <= 1'b0;
      line_read <= 1'b0;
    end else begin
      line_valid <= issue_control[1];
      line_read <= issue_control[0];
    end
  end

  always_ff @(posedge clk) begin
    line_first <= issue_data[17];
    line_color <= issue_data[16];
    line_address <= issue_data[15:8];
    line_beta <= issue_data[7:0];
  end

  // line control follows the ram read, edges 2 and 3
  always_ff @(posedge clk) begin
    if (reset) begin
      lane_valid <= 1'b0;
      cpl_valid <= 1'b0;
    end else begin
      lane_valid <= line_valid;
      cpl_valid <= lane_valid;
    end
  end

  always_ff @(posedge clk) begin
    lane_first <= line_first;
    lane_color <= line_color;
    lane_beta <= line_beta;
    cpl_first <= lane_first;
    cpl_color <= lane_color;
    cpl_beta <= lane_beta;
  end

  // bus decode, registered beside the stage that holds the payload
  assign bus_hit = bus_valid && (bus_tile == TILE_INDEX);
  assign bus_ram = bus_hit && ((bus_kind == KIND_RAM_WRITE) || (bus_kind == KIND_RAM_READ));

  always_ff @(posedge clk) begin
    if (reset) begin
      cfg_valid <= 1'b0;
    end else begin
      cfg_valid <= bus_hit && (bus_kind == KIND_CONFIG);
    end
  end

  // rams, address registers at edge 2
  for (genvar ram = 0; ram < RAMS; ram++) begin : g_ram
    logic       select;
    logic       enable;
    logic       write;
    logic       fetch;
    logic       pending;
    logic [7:0] address;

    assign select = bus_ram && (bus_select == 2'(ram));

    always_ff @(posedge clk) begin
      if (reset) begin
        enable <= 1'b0;
        write <= 1'b0;
        fetch <= 1'b0;
        pending <= 1'b0;
      end else begin
        enable <= select || line_read;
        write <= select && (bus_kind == KIND_RAM_WRITE);
        fetch <= select && (bus_kind == KIND_RAM_READ);
        pending <= fetch;
      end
    end

    always_ff @(posedge clk) begin
      address <= select ? bus_address : line_address;
    end

    gsa_sram_256x64 u_ram (
      .clk        (clk),
      .enable     (enable),
      .write      (write),
      .address    (address),
      .write_data (stage_data),
      .read_data  (ram_data[ram])
    );

    assign ram_pending[ram] = pending;
    assign cpl_line[64*ram +: 64] = ram_data[ram];
    assign ram_insert[ram+1] = ram_insert[ram] | (ram_pending[ram] ? ram_data[ram] : 64'd0);
  end

  // readout words into the passing slot
  assign spin_hit = return_spin && (return_tile == TILE_INDEX);
  assign spin_insert = spin_hit ? (return_half ? spin_out[127:64] : spin_out[63:0]) : 64'd0;

  assign ram_insert[0] = spin_insert;
  assign insert_data = ram_insert[RAMS];

  assign insert_valid = |ram_pending;

  always_ff @(posedge clk) begin
    tile_rst_n <= !reset;
  end

endmodule

module gsa_sequencer #(
  parameter int ISSUE_LEAD = 4
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        status_reset,

  input  logic        start,
  input  logic [15:0] per_entry,
  input  logic [5:0]  last_entry,
  input  logic [8:0]  line_count_0,
  input  logic [8:0]  line_count_1,
  input  logic        seeding,

  output logic [5:0]  beta_index,
  input  logic [7:0]  beta,

  output logic        line_valid,
  output logic        line_read,
  output logic        line_first,
  output logic        line_color,
  output logic [7:0]  line_address,
  output logic [7:0]  line_beta,

  input  logic [1:0]  complete,

  output logic        running,
  output logic        issued,
  output logic        anneal_busy,
  output logic        anneal_done,
  output logic [15:0] sweeps,
  output logic [5:0]  sweep_entry,
  output logic        underrun,
  output logic        stat_busy,
  output logic        stat_done
);

  // edges counted from the issue registers in the column pairs, which the state machine leads
  localparam int HALO_EDGE = 11;
  localparam int COMPLETE_EDGE = 14;
  localparam int GAP_CYCLES = 6;
  localparam int TRAIL_CYCLES = 8;

  localparam int FIRST_DELAY = ISSUE_LEAD - 1;
  localparam int LAST_DELAY = ISSUE_LEAD + HALO_EDGE - 1;
  localparam int PHASE_DELAY = ISSUE_LEAD + COMPLETE_EDGE;

  localparam logic [2:0] IDLE = 3'd0;
  localparam logic [2:0] PREPARE = 3'd1;
  localparam logic [2:0] COLOR = 3'd2;
  localparam logic [2:0] GAP = 3'd3;
  localparam logic [2:0] TRAIL = 3'd4;

  logic [2:0]             state;
  logic                   color;
  logic                   phase_start;
  logic                   anneal_start_pending;
  logic [7:0]             line;
  logic [8:0]             remaining;
  logic [2:0]             gap;
  logic [3:0]             trail;
  logic [15:0]            sub;
  logic [15:0]            sub_last;
  logic [5:0]             entry;
  logic [5:0]             entry_last;
  logic [7:0]             beta_current;
  logic                   phase_end;
  logic                   final_sweep;

  logic                   event_anneal_first;
  logic                   event_sweep_first;
  logic                   event_phase_last;
  logic                   event_sweep_last;
  logic                   event_anneal_last;
  logic [FIRST_DELAY:0]   anneal_first_history;
  logic [FIRST_DELAY:0]   sweep_first_history;
  logic [LAST_DELAY:0]    sweep_last_history;
  logic [LAST_DELAY:0]    anneal_last_history;
  logic [PHASE_DELAY:0]   phase_last_history;
  logic                   issue_first;
  logic                   issue_sweep;
  logic                   halo_sweep;
  logic                   halo_last;
  logic                   check_phase;
  logic                   complete_all;
  logic                   anneal_busy_next;
  logic                   anneal_done_next;

  assign beta_index = entry;
  assign phase_end = (state == COLOR) && (remaining == 9'd1);
  assign final_sweep = (entry == entry_last) && (sub == sub_last);

  // sweep state machine
  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= PREPARE;
          end
        end
        PREPARE: begin
          if (gap == 3'd0) begin
            state <= COLOR;
          end
        end
        COLOR: begin
          if (phase_end) begin
            state <= (color && final_sweep) ? TRAIL : GAP;
          end
        end
        GAP: begin
          if (gap == 3'd0) begin
            state <= COLOR;
          end
        end
        TRAIL: begin
          if (trail == 4'd0) begin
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
        sub_last <= per_entry - 16'd1;
        entry_last <= last_entry;
        sub <= '0;
        entry <= '0;
        anneal_start_pending <= 1'b1;
        gap <= 3'd2;
      end
      PREPARE: begin
        gap <= gap - 3'd1;
        color <= 1'b0;
        line <= '0;
        remaining <= line_count_0;
        phase_start <= 1'b1;
      end
      COLOR: begin
        line <= line + 8'd1;
        remaining <= remaining - 9'd1;
        phase_start <= 1'b0;
        anneal_start_pending <= 1'b0;
        gap <= 3'(GAP_CYCLES - 1);
        trail <= 4'(TRAIL_CYCLES - 1);
        if (phase_end) begin
          color <= !color;
          if (color && !final_sweep) begin
            if (sub == sub_last) begin
              sub <= '0;
              entry <= entry + 6'd1;
            end else begin
              sub <= sub + 16'd1;
            end
          end
        end
      end
      GAP: begin
        gap <= gap - 3'd1;
        phase_start <= 1'b1;
        remaining <= color ? line_count_1 : line_count_0;
        if (!color) begin
          line <= '0;
        end
      end
      TRAIL: begin
        trail <= trail - 4'd1;
      end
      default: begin
      end
    endcase
  end

  // the sweep's inverse temperature, read through the schedule's two registers during the gap before it
  always_ff @(posedge clk) begin
    beta_current <= beta;
  end

  // line issue, one cycle per line
  assign event_anneal_first = (state == COLOR) && phase_start && anneal_start_pending;
  assign event_sweep_first = (state == COLOR) && phase_start && !color;
  assign event_phase_last = phase_end;
  assign event_sweep_last = phase_end && color;
  assign event_anneal_last = phase_end && color && final_sweep;

  always_ff @(posedge clk) begin
    if (reset) begin
      line_valid <= 1'b0;
      line_read <= 1'b0;
    end else begin
      line_valid <= state == COLOR;
      line_read <= (state == COLOR) || (state == GAP) || (state == TRAIL);
    end
  end

  always_ff @(posedge clk) begin
    line_first <= phase_start;
    line_color <= color;
    line_address <= line;
    line_beta <= beta_current;
  end

  // events at the issue edge, the halo write and the completion window
  always_ff @(posedge clk) begin
    if (reset) begin
      anneal_first_history <= '0;
      sweep_first_history <= '0;
      sweep_last_history <= '0;
      anneal_last_history <= '0;
      phase_last_history <= '0;
    end else begin
      anneal_first_history <= {anneal_first_history[FIRST_DELAY-1:0], event_anneal_first};
      sweep_first_history <= {sweep_first_history[FIRST_DELAY-1:0], event_sweep_first};
      sweep_last_history <= {sweep_last_history[LAST_DELAY-1:0], event_sweep_last};
      anneal_last_history <= {anneal_last_history[LAST_DELAY-1:0], event_anneal_last};
      phase_last_history <= {phase_last_history[PHASE_DELAY-1:0], event_phase_last};
    end
  end

  assign issue_first = anneal_first_history[FIRST_DELAY];
  assign issue_sweep = sweep_first_history[FIRST_DELAY];
  assign halo_sweep = sweep_last_history[LAST_DELAY];
  assign halo_last = anneal_last_history[LAST_DELAY];
  assign check_phase = phase_last_history[PHASE_DELAY];

  // the collection chain adds a cycle per pair, so the tiles are seen 10 to 13 cycles after the phase's last line
  always_ff @(posedge clk) begin
    complete_all <= complete[0] && complete[1];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      underrun <= 1'b0;
      issued <= 1'b0;
    end else begin
      underrun <= check_phase && !complete_all;
      issued <= issue_first;
    end
  end

  // anneal status
  assign anneal_busy_next = (anneal_busy || issue_first) && !halo_last;
  assign anneal_done_next = (anneal_done || halo_last) && !issue_first;

  always_ff @(posedge clk) begin
    if (reset) begin
      anneal_busy <= 1'b0;
      anneal_done <= 1'b0;
      sweeps <= '0;
      sweep_entry <= '0;
    end else begin
      anneal_busy <= anneal_busy_next;
      anneal_done <= anneal_done_next;
      if (issue_first) begin
        sweeps <= '0;
      end else if (halo_sweep && (sweeps != 16'hffff)) begin
        sweeps <= sweeps + 16'd1;
      end
      if (issue_sweep) begin
        sweep_entry <= entry;
      end
    end
  end

  assign running = (state != IDLE) || anneal_busy;

  // registered status outputs
  always_ff @(posedge clk) begin
    if (status_reset) begin
      stat_busy <= 1'b0;
      stat_done <= 1'b0;
    end else begin
      stat_busy <= anneal_busy_next || seeding;
      stat_done <= anneal_done_next;
    end
  end

endmodule

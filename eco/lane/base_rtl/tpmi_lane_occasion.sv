// Occasion control. At a first row it loads the slot's state, from the state store or, for a slot that
// repeats, from the previous occasion's end registers, and predicts the starting phase. It then lets the
// tracker start the occasion's rows, and after the last row waits for the loop to drain and hands the final
// estimates and the new phase rate to the scorer. A new first row or an abort abandons the open occasion.
module tpmi_lane_occasion (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        abort,
  input  logic        tail_has_last,

  // head of the row FIFO
  input  logic        head_valid,
  input  logic        head_first,
  input  logic        head_last,
  input  logic [2:0]  head_slot,
  input  logic        head_clear,
  output logic        head_allowed,
  output logic        head_discard,

  // snapshot at the first row
  input  logic [47:0] start_cfg,
  input  logic [11:0] start_symbol,
  input  logic [5:0]  start_ue,

  // tracker
  input  logic        row_start,
  input  logic        loop_idle,
  input  logic [15:0] est_theta,
  input  logic [15:0] est_tau,
  output logic        drain,
  output logic        est_load,
  output logic [15:0] load_theta,
  output logic [15:0] load_tau,
  output logic        occasion_start,

  // occasion constants
  output logic [7:0]  phase_gain,
  output logic [7:0]  slope_gain,
  output logic [7:0]  weight,
  output logic        new_slot,
  output logic [7:0]  slot_base,

  // filter and scorer
  input  logic        blend_idle,
  input  logic        no_group_yet,
  input  logic        end_busy,

  // state store reads
  output logic        state_read,
  output logic [6:0]  state_addr,
  input  logic [63:0] state_read_data,

  // end of occasion
  output logic        end_push,
  output logic        end_empty,
  output logic [2:0]  end_slot,
  output logic [5:0]  end_ue,
  output logic        end_new,
  output logic [7:0]  end_weight,
  output logic [15:0] end_hysteresis,
  output logic [15:0] end_theta,
  output logic [15:0] end_omega,
  output logic [15:0] end_tau,
  output logic [11:0] end_stamp,

  output logic        abandon_drop,
  output logic        busy
);

  typedef enum logic [3:0] {
    IDLE,
    READ,
    CAPTURE,
    DELTA,
    DRIFT,
    LOAD,
    RUN,
    FINISH,
    END_ADVANCE,
    END_RATE,
    END_OMEGA,
    ABANDON
  } step_t;

  step_t       step;
  step_t       step_next;
  logic [7:0]  slot_valid;
  logic        end_available;
  logic        first_started;
  logic        valid_after_clear;
  logic        bypass;
  logic        abort_open;

  logic [47:0] occ_cfg;
  logic [11:0] occ_symbol;
  logic [5:0]  occ_ue;
  logic [2:0]  occ_slot;
  logic [7:0]  rate_gain;
  logic [15:0] hysteresis;

  logic [15:0] source_theta;
  logic [15:0] source_omega;
  logic [15:0] source_tau;
  logic [11:0] source_stamp;
  logic [11:0] elapsed;
  logic [15:0] drift;
  logic [15:0] theta_start;
  logic [15:0] phase_advance;
  logic signed [16:0] rate_step;
  logic signed [28:0] drift_product;
  logic signed [24:0] rate_product;
  logic signed [17:0] omega_sum;

  assign phase_gain = occ_cfg[47:40];
  assign slope_gain = occ_cfg[39:32];
  assign rate_gain = occ_cfg[31:24];
  assign weight = occ_cfg[23:16];
  assign hysteresis = occ_cfg[15:0];
  assign slot_base = {occ_slot, 5'b0} + 8'(occ_slot);

  // An abort leaves an occasion whose last row is already in the FIFO, because it has ended at the port.
  assign abort_open = abort && !tail_has_last;

  assign valid_after_clear = slot_valid[head_slot] & ~head_clear;
  assign bypass = end_available && end_slot == head_slot;

  // sequencing
  always_comb begin
    step_next = step;
    head_allowed = 1'b0;
    head_discard = 1'b0;
    state_read = 1'b0;
    drain = 1'b0;
    est_load = 1'b0;
    occasion_start = 1'b0;
    end_push = 1'b0;
    abandon_drop = 1'b0;

    case (step)
      IDLE: begin
        if (!abort_open && head_valid && !head_first)
          head_discard = 1'b1;
        else if (!abort_open && head_valid) begin
          if (!valid_after_clear || bypass)
            step_next = DELTA;
          else begin
            state_read = 1'b1;
            step_next = READ;
          end
        end
      end

      READ:
        step_next = abort_open ? ABANDON : CAPTURE;

      CAPTURE:
        step_next = abort_open ? ABANDON : DELTA;

      DELTA:
        step_next = abort_open ? ABANDON : DRIFT;

      DRIFT:
        step_next = abort_open ? ABANDON : LOAD;

      LOAD: begin
        est_load = 1'b1;
        occasion_start = 1'b1;
        step_next = abort_open ? ABANDON : RUN;
      end

      RUN: begin
        head_allowed = head_valid && !abort_open && !(head_first && first_started);
        if (abort_open)
          step_next = ABANDON;
        else if (head_valid && head_first && first_started) begin
          abandon_drop = 1'b1;
          step_next = ABANDON;
        end else if (row_start && head_last)
          step_next = FINISH;
      end

      FINISH: begin
        drain = 1'b1;
        if (loop_idle && blend_idle && !end_busy)
          step_next = END_ADVANCE;
      end

      END_ADVANCE:
        step_next = END_RATE;

      END_RATE:
        step_next = END_OMEGA;

      END_OMEGA: begin
        end_push = 1'b1;
        step_next = IDLE;
      end

      default: begin
        drain = 1'b1;
        if (loop_idle && blend_idle)
          step_next = IDLE;
      end
    endcase
  end

  assign state_addr = {head_slot, 4'b0};
  assign end_empty = no_group_yet;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      step <= IDLE;
      slot_valid <= '0;
      end_available <= 1'b0;
      first_started <= 1'b0;
      busy <= 1'b0;
    end else begin
      step <= step_next;
      busy <= step_next inside {READ, CAPTURE, DELTA, DRIFT, LOAD, RUN};
      if (step == IDLE && step_next != IDLE)
        slot_valid[head_slot] <= valid_after_clear;
      if (step == LOAD)
        first_started <= 1'b0;
      else if (step == RUN && row_start)
        first_started <= 1'b1;
      if (step == END_OMEGA) begin
        slot_valid[occ_slot] <= 1'b1;
        end_available <= 1'b1;
      end
    end
  end

  // occasion constants, taken with the first row
  always_ff @(posedge clk) begin
    if (step == IDLE) begin
      occ_cfg <= start_cfg;
      occ_symbol <= start_symbol;
      occ_ue <= start_ue;
      occ_slot <= head_slot;
      new_slot <= ~valid_after_clear;
    end
  end

  // starting state
  always_ff @(posedge clk) begin
    if (step == IDLE) begin
      if (!valid_after_clear) begin
        source_theta <= '0;
        source_omega <= '0;
        source_tau <= '0;
        source_stamp <= start_symbol;
      end else begin
        source_theta <= end_theta;
        source_omega <= end_omega;
        source_tau <= end_tau;
        source_stamp <= end_stamp;
      end
    end else if (step == CAPTURE) begin
      source_theta <= state_read_data[63:48];
      source_omega <= state_read_data[47:32];
      source_tau <= state_read_data[31:16];
      source_stamp <= state_read_data[15:4];
    end
  end

  // predicted phase: theta + (omega * elapsed) >>> 4
  assign drift_product = $signed(source_omega) * $signed({1'b0, elapsed});

  always_ff @(posedge clk) begin
    elapsed <= occ_symbol - source_stamp;
    drift <= drift_product[19:4];
  end

  assign load_theta = source_theta + drift;
  assign load_tau = source_tau;

  always_ff @(posedge clk) begin
    if (step == LOAD)
      theta_start <= load_theta;
  end

  // new phase rate: omega + (dphi * kr) >>> 8
  assign rate_product = $signed(phase_advance) * $signed({1'b0, rate_gain});
  assign omega_sum = 18'($signed(source_omega)) + 18'(rate_step);

  always_ff @(posedge clk) begin
    phase_advance <= est_theta - theta_start;
    rate_step <= rate_product[24:8];
  end

  always_ff @(posedge clk) begin
    if (step == END_ADVANCE) begin
      end_theta <= est_theta;
      end_tau <= est_tau;
    end
    if (step == END_OMEGA) begin
      end_slot <= occ_slot;
      end_ue <= occ_ue;
      end_new <= new_slot;
      end_weight <= weight;
      end_hysteresis <= hysteresis;
      end_stamp <= occ_symbol;
      if (new_slot)
        end_omega <= '0;
      else if (omega_sum > 18'sd32767)
        end_omega <= 16'h7fff;
      else if (omega_sum < -18'sd32768)
        end_omega <= 16'h8000;
      else
        end_omega <= omega_sum[15:0];
    end
  end

endmodule

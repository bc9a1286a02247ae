// Step sequencer

module pcg_sequencer (
  // clock and reset
  input  logic        clk,
  input  logic        rst_n,
  // configuration
  input  logic        enable,
  input  logic        model_valid,
  input  logic [3:0]  qshift_setting,
  input  logic [12:0] first_beat,
  input  logic [3:0]  iter_limit,
  input  logic [47:0] thresh_setting,
  // input unit
  input  logic        strobe,
  output logic        step_accept,
  output logic        input_close,
  output logic        input_deadline,
  output logic        walk_end,
  input  logic        packet_good,
  input  logic        packet_bad,
  input  logic        packet_late,
  // output unit
  output logic        output_start,
  input  logic        last_accepted,
  // datapath control
  output logic        step_start,
  output logic [3:0]  qshift,
  output logic [47:0] thresh,
  output logic        spmv_start,
  output logic        spmv_warm,
  output logic        pass_start,
  output logic [2:0]  pass_kind,
  output logic        pass_read_slot,
  output logic        pass_write_slot,
  output logic [23:0] pass_m,
  output logic [7:0]  pass_k,
  output logic        div_start,
  output logic        div_beta,
  output logic        rz_first,
  output logic        rz_next,
  // datapath results
  input  logic        converged,
  input  logic        pq_bad,
  input  logic [23:0] alpha_m,
  input  logic [7:0]  alpha_k,
  input  logic [23:0] beta_m,
  input  logic [7:0]  beta_k,
  input  logic        model_error,
  input  logic        overflow,
  // status
  output logic        step_active,
  output logic        set_late,
  output logic        set_refused,
  output logic        set_breakdown,
  output logic        set_overflow,
  output logic        set_model_error,
  output logic [31:0] step_info,
  output logic [31:0] cycles
);

  // Output prefetch ahead of the first beat
  localparam logic [12:0] PREFETCH = 13'd8;

  // Phase lengths and the offsets of the events inside them
  localparam logic [9:0] PATCH_LAST = 10'd327;
  localparam logic [9:0] WARM_PASS = 10'd223;
  localparam logic [9:0] WARM_RZ = 10'd379;
  localparam logic [9:0] WARM_TEST = 10'd383;
  localparam logic [9:0] WARM_LAST = 10'd543;
  localparam logic [9:0] ALPHA_DIVIDE = 10'd223;
  localparam logic [9:0] ALPHA_TEST = 10'd255;
  localparam logic [9:0] ITERATION_RZ = 10'd411;
  localparam logic [9:0] BETA_DIVIDE = 10'd415;
  localparam logic [9:0] ITERATION_TEST = 10'd447;
  localparam logic [9:0] ITERATION_LAST = 10'd607;
  localparam logic [9:0] FLUSH_LAST = 10'd159;

  // Room left before D, for a decision made one cycle ahead of the phase
  localparam logic [12:0] WARM_ROOM = 13'd1033;
  localparam logic [12:0] ITERATION_ROOM = 13'd770;
  localparam logic [12:0] CLOSE_AHEAD = 13'd3;

  // Pass kinds
  localparam logic [2:0] PASS_R0 = 3'd0;
  localparam logic [2:0] PASS_P0 = 3'd1;
  localparam logic [2:0] PASS_1 = 3'd2;
  localparam logic [2:0] PASS_2 = 3'd3;
  localparam logic [2:0] PASS_UPDATE = 3'd4;
  localparam logic [2:0] PASS_FLUSH = 3'd5;

  // Step lengths: the unit step 2^22 * 2^-22, and no step
  localparam logic [23:0] UNIT_M = 24'h400000;
  localparam logic [7:0]  UNIT_K = 8'hEA;

  typedef enum logic [2:0] {
    WAIT_PACKET,
    PATCH,
    WARM,
    ITERATION,
    FLUSH,
    FINISH
  } state_t;

  typedef enum logic [1:0] {
    STEP_NONE,
    STEP_UNIT,
    STEP_ALPHA,
    STEP_BETA
  } source_t;

  // Start or refuse a step at the strobe
  assign step_accept = strobe & enable & model_valid & !step_active;

  // Count the step's cycles and the room left before D
  logic [12:0] cycle;
  logic [12:0] remaining;
  logic        warm_room;
  logic        iteration_room;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle <= 13'd0;
      remaining <= 13'd0;
      warm_room <= 1'b0;
      iteration_room <= 1'b0;
      input_close <= 1'b0;
      input_deadline <= 1'b0;
    end else begin
      if (step_accept) begin
        cycle <= 13'd1;
        remaining <= first_beat - PREFETCH - 13'd1;
      end else if (step_active) begin
        if (cycle != 13'h1FFF) begin
          cycle <= cycle + 13'd1;
        end
        if (remaining != 13'd0) begin
          remaining <= remaining - 13'd1;
        end
      end
      warm_room <= remaining >= WARM_ROOM;
      iteration_room <= remaining >= ITERATION_ROOM;
      input_close <= step_active & (remaining == CLOSE_AHEAD);
      input_deadline <= input_close;
    end
  end

  assign output_start = input_deadline;

  // Step schedule
  state_t      state;
  logic [9:0]  phase_count;
  logic        solve_go;
  logic [3:0]  iterations;
  logic [3:0]  iteration_limit;
  logic        parity;
  logic        pending;
  logic        alpha_slot;
  logic        converged_seen;
  logic        step_converged;
  logic        step_skipped;
  logic [15:0] steps;
  logic        walk_pending;
  logic        output_done;
  logic [15:0] iteration_length;
  logic [15:0] flush_end;
  source_t     step_source;
  logic        step_end;

  assign step_end = step_active & (output_done | last_accepted) & (!walk_pending | walk_end);

  // Decide in the cycle before the event, so that every pulse leaves a register
  logic start_iteration;
  logic start_flush;

  always_comb begin
    start_iteration = 1'b0;
    start_flush = 1'b0;
    case (state)
      WARM: begin
        if (phase_count == WARM_TEST) begin
          start_flush = converged;
        end else if (phase_count == WARM_LAST) begin
          start_iteration = (iterations < iteration_limit) & iteration_room;
          start_flush = !start_iteration;
        end
      end
      ITERATION: begin
        if (phase_count == ALPHA_TEST) begin
          start_flush = pq_bad;
        end else if (phase_count == ITERATION_TEST) begin
          start_flush = converged;
        end else if (phase_count == ITERATION_LAST) begin
          start_iteration = (iterations < iteration_limit) & iteration_room;
          start_flush = !start_iteration;
        end
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_active <= 1'b0;
      state <= WAIT_PACKET;
      phase_count <= 10'd0;
      solve_go <= 1'b0;
      iterations <= 4'd0;
      iteration_limit <= 4'd0;
      parity <= 1'b0;
      pending <= 1'b0;
      alpha_slot <= 1'b0;
      converged_seen <= 1'b0;
      step_converged <= 1'b0;
      step_skipped <= 1'b0;
      steps <= 16'd0;
      walk_pending <= 1'b0;
      output_done <= 1'b0;
      iteration_length <= 16'd0;
      flush_end <= 16'd0;
      step_source <= STEP_NONE;
      qshift <= 4'd0;
      thresh <= 48'd0;
      step_start <= 1'b0;
      spmv_start <= 1'b0;
      spmv_warm <= 1'b0;
      pass_start <= 1'b0;
      pass_kind <= PASS_R0;
      pass_read_slot <= 1'b0;
      pass_write_slot <= 1'b0;
      div_start <= 1'b0;
      div_beta <= 1'b0;
      rz_first <= 1'b0;
      rz_next <= 1'b0;
      walk_end <= 1'b0;
      set_late <= 1'b0;
      set_refused <= 1'b0;
      set_breakdown <= 1'b0;
      set_overflow <= 1'b0;
      set_model_error <= 1'b0;
    end else begin
      // Pulses last one cycle
      step_start <= 1'b0;
      spmv_start <= 1'b0;
      pass_start <= 1'b0;
      div_start <= 1'b0;
      rz_first <= 1'b0;
      rz_next <= 1'b0;
      walk_end <= 1'b0;
      set_late <= 1'b0;
      set_breakdown <= 1'b0;
      set_overflow <= 1'b0;
      set_model_error <= 1'b0;
      set_refused <= strobe & step_active;
      phase_count <= phase_count + 10'd1;
      if (step_start) begin
        steps <= steps + 16'd1;
      end

      // Start a step: sample the settings and clear the step's results
      if (step_accept) begin
        step_active <= 1'b1;
        state <= WAIT_PACKET;
        step_start <= 1'b1;
        qshift <= qshift_setting;
        thresh <= thresh_setting;
        iteration_limit <= iter_limit;
        iterations <= 4'd0;
        pending <= 1'b0;
        converged_seen <= 1'b0;
        step_converged <= 1'b0;
        step_skipped <= 1'b0;
        walk_pending <= 1'b0;
        output_done <= 1'b0;
        flush_end <= 16'd0;
      end

      // End the step after its last beat and its patch walk
      if (step_end) begin
        step_active <= 1'b0;
      end
      if (last_accepted) begin
        output_done <= 1'b1;
      end
      if (walk_end) begin
        walk_pending <= 1'b0;
      end

      // Take the packet's outcome
      if (step_active) begin
        case (state)
          WAIT_PACKET: begin
            if (packet_good) begin
              state <= PATCH;
              phase_count <= 10'd1;
              walk_pending <= 1'b1;
              solve_go <= warm_room;
              if (!warm_room) begin
                set_late <= 1'b1;
                step_skipped <= 1'b1;
              end
            end else if (packet_bad | packet_late) begin
              state <= FINISH;
              set_late <= packet_late;
              step_skipped <= 1'b1;
            end
          end

          // Patch walk, then the warm start if it fits
          PATCH: begin
            if (phase_count == PATCH_LAST) begin
              walk_end <= 1'b1;
              phase_count <= 10'd0;
              if (solve_go) begin
                state <= WARM;
                spmv_start <= 1'b1;
                spmv_warm <= 1'b1;
              end else begin
                state <= FINISH;
              end
            end
          end

          // Warm product, pass R0 and pass P0
          WARM: begin
            if (phase_count == WARM_PASS) begin
              if (model_error) begin
                state <= FINISH;
                set_model_error <= 1'b1;
                step_skipped <= 1'b1;
              end else begin
                pass_start <= 1'b1;
                pass_kind <= PASS_R0;
                step_source <= STEP_UNIT;
              end
            end else if (phase_count == WARM_RZ) begin
              rz_first <= 1'b1;
            end else if (phase_count == WARM_TEST) begin
              if (converged) begin
                converged_seen <= 1'b1;
              end else begin
                pass_start <= 1'b1;
                pass_kind <= PASS_P0;
                pass_write_slot <= 1'b0;
                step_source <= STEP_NONE;
              end
            end
          end

          // Product with the deferred update, divide, pass 1, test, pass 2
          ITERATION: begin
            if (phase_count == ALPHA_DIVIDE) begin
              div_start <= 1'b1;
              div_beta <= 1'b0;
            end else if (phase_count == ALPHA_TEST) begin
              if (pq_bad) begin
                set_breakdown <= 1'b1;
              end else begin
                pending <= 1'b1;
                alpha_slot <= parity;
                pass_start <= 1'b1;
                pass_kind <= PASS_1;
                step_source <= STEP_ALPHA;
              end
            end else if (phase_count == ITERATION_RZ) begin
              rz_next <= 1'b1;
            end else if (phase_count == BETA_DIVIDE) begin
              div_start <= 1'b1;
              div_beta <= 1'b1;
            end else if (phase_count == ITERATION_TEST) begin
              if (converged) begin
                converged_seen <= 1'b1;
              end else begin
                pass_start <= 1'b1;
                pass_kind <= PASS_2;
                pass_read_slot <= parity;
                pass_write_slot <= !parity;
                step_source <= STEP_BETA;
              end
            end else if (phase_count == ITERATION_LAST) begin
              iteration_length <= 16'(phase_count) + 16'd1;
            end
          end

          // Flush, then report the solve
          FLUSH: begin
            if (phase_count == FLUSH_LAST) begin
              state <= FINISH;
              flush_end <= 16'(cycle) + 16'd1;
              step_converged <= converged_seen & !overflow;
              set_overflow <= overflow;
            end
          end

          default: begin
          end
        endcase

        // Iteration k starts with its product and the update of alpha(k-1)
        if (start_iteration) begin
          state <= ITERATION;
          phase_count <= 10'd0;
          iterations <= iterations + 4'd1;
          parity <= iterations[0];
          spmv_start <= 1'b1;
          spmv_warm <= 1'b0;
          pass_start <= 1'b1;
          pass_kind <= PASS_UPDATE;
          pass_read_slot <= alpha_slot;
          step_source <= pending ? STEP_ALPHA : STEP_NONE;
          pending <= 1'b0;
        end

        // The flush adds alpha p only while an alpha is pending
        if (start_flush) begin
          state <= FLUSH;
          phase_count <= 10'd0;
          pass_start <= 1'b1;
          pass_kind <= PASS_FLUSH;
          pass_read_slot <= alpha_slot;
          step_source <= pending ? STEP_ALPHA : STEP_NONE;
          pending <= 1'b0;
        end
      end
    end
  end

  // Step length of the running pass, from the unit held since its division
  always_comb begin
    case (step_source)
      STEP_UNIT: begin
        pass_m = UNIT_M;
        pass_k = UNIT_K;
      end
      STEP_ALPHA: begin
        pass_m = alpha_m;
        pass_k = alpha_k;
      end
      STEP_BETA: begin
        pass_m = beta_m;
        pass_k = beta_k;
      end
      default: begin
        pass_m = 24'd0;
        pass_k = UNIT_K;
      end
    endcase
  end

  // Report the step
  assign step_info = {steps, 6'd0, step_skipped, step_converged, 4'd0, iterations};
  assign cycles = {flush_end, iteration_length};

  // The phases that use store A end by D
  logic output_reading;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      output_reading <= 1'b0;
    end else begin
      output_reading <= output_start;
    end
  end

  store_a_free_at_d: assert property (@(posedge clk) disable iff (!rst_n)
    output_reading |-> (state != WARM) & (state != ITERATION) & (state != FLUSH));

  phase_fits: assert property (@(posedge clk) disable iff (!rst_n)
    (spmv_start | pass_start) |-> remaining >= 13'd160);

  one_decision: assert property (@(posedge clk) disable iff (!rst_n)
    !(start_iteration & start_flush));

endmodule

// Datapath unit testbench

`timescale 1ns / 1ps

module datapath_tb;

  parameter int LANES = 4;

  localparam int OP_END = 0;
  localparam int OP_HOST_WRITE = 1;
  localparam int OP_HOST_CHECK = 2;
  localparam int OP_B_WRITE = 3;
  localparam int OP_PATCH = 4;
  localparam int OP_SPMV = 5;
  localparam int OP_PASS = 6;
  localparam int OP_DIV = 7;
  localparam int OP_CHECK = 8;
  localparam int OP_STEP_START = 9;
  localparam int OP_X_READ = 10;
  localparam int OP_SET = 11;
  localparam int OP_GAP = 12;
  localparam int OP_DIRECT_DIV = 13;

  localparam int T_SPMV = 224;
  localparam int T_PASS = 160;
  localparam int T_DIV = 32;
  localparam int T_PATCH = 328;

  // Clock and reset
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_mode = 1'b0;

  always #3.65 clk = ~clk;

  // Sequencer side
  logic        step_start = 1'b0;
  logic        spmv_start = 1'b0;
  logic        spmv_warm = 1'b0;
  logic        pass_start = 1'b0;
  logic [2:0]  pass_kind = 3'd0;
  logic        pass_read_slot = 1'b0;
  logic        pass_write_slot = 1'b0;
  logic [23:0] pass_m = 24'd0;
  logic [7:0]  pass_k = 8'd0;
  logic [3:0]  qshift = 4'd0;
  logic        patch_start = 1'b0;
  logic [63:0] patch_changed = 64'd0;
  logic [63:0] patch_state = 64'd0;
  logic        div_start = 1'b0;
  logic        div_beta = 1'b0;
  logic        rz_first = 1'b0;
  logic        rz_next = 1'b0;
  logic [47:0] thresh = 48'd0;
  logic        b_we = 1'b0;
  logic [5:0]  b_index = 6'd0;
  logic [63:0] b_data = 64'd0;
  logic        x_re = 1'b0;
  logic [5:0]  x_index = 6'd0;
  logic        host_req = 1'b0;
  logic        host_write = 1'b0;
  logic [3:0]  host_select = 4'd0;
  logic [7:0]  host_address = 8'd0;
  logic [63:0] host_write_data = 64'd0;

  // Datapath signals
  logic [LANES-1:0]    lane_valid;
  logic [42*LANES-1:0] lane_product;
  logic [18*LANES-1:0] lane_coef;
  logic [24*LANES-1:0] lane_value;
  logic [7*LANES-1:0]  lane_column;
  logic [LANES-1:0]    lane_row_end;
  logic [31:0]         bank_read_data [LANES];
  logic [31:0]         gather_read_data [LANES];
  logic                gather_we;
  logic [7:0]          gather_addr;
  logic [23:0]         gather_data;
  logic                row_valid;
  logic [6:0]          row_index;
  logic [23:0]         row_q;
  logic [22:0]         row_dinv;
  logic [47:0]         pq;
  logic [47:0]         rz;
  logic                model_error;
  logic                reduce_overflow;
  logic                vector_overflow;
  logic [63:0]         x_data;
  logic [63:0]         store_a_read_data;
  logic [63:0]         store_b_read_data;
  logic                converged;
  logic                pq_bad;
  logic [23:0]         alpha_m;
  logic [7:0]          alpha_k;
  logic [23:0]         beta_m;
  logic [7:0]          beta_k;

  for (genvar lane = 0; lane < LANES; lane++) begin : lanes
    pcg_lane #(.INDEX(lane)) u_lane (
      .clk              (clk),
      .rst_n            (rst_n),
      .scan_mode        (scan_mode),
      .spmv_start       (spmv_start),
      .spmv_warm        (spmv_warm),
      .patch_start      (patch_start),
      .patch_changed    (patch_changed),
      .patch_state      (patch_state),
      .gather_we        (gather_we),
      .gather_addr      (gather_addr),
      .gather_data      (gather_data),
      .host_req         (host_req),
      .host_write       (host_write),
      .host_select      (host_select),
      .host_address     (host_address),
      .host_write_data  (host_write_data[31:0]),
      .bank_read_data   (bank_read_data[lane]),
      .gather_read_data (gather_read_data[lane]),
      .lane_valid       (lane_valid[lane]),
      .lane_product     (lane_product[42*lane +: 42]),
      .lane_coef        (lane_coef[18*lane +: 18]),
      .lane_value       (lane_value[24*lane +: 24]),
      .lane_column      (lane_column[7*lane +: 7]),
      .lane_row_end     (lane_row_end[lane])
    );
  end

  pcg_reduce #(.LANES(LANES)) u_reduce (
    .clk          (clk),
    .rst_n        (rst_n),
    .step_start   (step_start),
    .spmv_start   (spmv_start),
    .spmv_warm    (spmv_warm),
    .qshift       (qshift),
    .lane_valid   (lane_valid),
    .lane_product (lane_product),
    .lane_coef    (lane_coef),
    .lane_value   (lane_value),
    .lane_column  (lane_column),
    .lane_row_end (lane_row_end),
    .row_valid    (row_valid),
    .row_index    (row_index),
    .row_q        (row_q),
    .row_dinv     (row_dinv),
    .pq           (pq),
    .model_error  (model_error),
    .overflow     (reduce_overflow)
  );

  pcg_vector u_vector (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_mode         (scan_mode),
    .step_start        (step_start),
    .qshift            (qshift),
    .spmv_start        (spmv_start),
    .spmv_warm         (spmv_warm),
    .pass_start        (pass_start),
    .pass_kind         (pass_kind),
    .pass_read_slot    (pass_read_slot),
    .pass_write_slot   (pass_write_slot),
    .pass_m            (pass_m),
    .pass_k            (pass_k),
    .row_valid         (row_valid),
    .row_index         (row_index),
    .row_q             (row_q),
    .row_dinv          (row_dinv),
    .b_we              (b_we),
    .b_index           (b_index),
    .b_data            (b_data),
    .x_re              (x_re),
    .x_index           (x_index),
    .x_data            (x_data),
    .gather_we         (gather_we),
    .gather_addr       (gather_addr),
    .gather_data       (gather_data),
    .host_req          (host_req),
    .host_write        (host_write),
    .host_select       (host_select),
    .host_address      (host_address),
    .host_write_data   (host_write_data),
    .store_a_read_data (store_a_read_data),
    .store_b_read_data (store_b_read_data),
    .rz                (rz),
    .overflow          (vector_overflow)
  );

  pcg_scalar u_scalar (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_mode (scan_mode),
    .div_start (div_start),
    .div_beta  (div_beta),
    .rz_first  (rz_first),
    .rz_next   (rz_next),
    .thresh    (thresh),
    .rz        (rz),
    .pq        (pq),
    .converged (converged),
    .pq_bad    (pq_bad),
    .alpha_m   (alpha_m),
    .alpha_k   (alpha_k),
    .beta_m    (beta_m),
    .beta_k    (beta_k)
  );

  // Second scalar unit for divider corners
  logic        direct_rz_first = 1'b0;
  logic        direct_div_start = 1'b0;
  logic [47:0] direct_rz = 48'd0;
  logic [47:0] direct_pq = 48'd0;
  logic        direct_converged;
  logic        direct_pq_bad;
  logic [23:0] direct_alpha_m;
  logic [7:0]  direct_alpha_k;
  logic [23:0] direct_beta_m;
  logic [7:0]  direct_beta_k;

  pcg_scalar u_scalar_direct (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_mode (scan_mode),
    .div_start (direct_div_start),
    .div_beta  (1'b0),
    .rz_first  (direct_rz_first),
    .rz_next   (1'b0),
    .thresh    (48'd0),
    .rz        (direct_rz),
    .pq        (direct_pq),
    .converged (direct_converged),
    .pq_bad    (direct_pq_bad),
    .alpha_m   (direct_alpha_m),
    .alpha_k   (direct_alpha_k),
    .beta_m    (direct_beta_m),
    .beta_k    (direct_beta_k)
  );

  // Cycle count and memory activity
  int cycle = 0;
  int last_store_access = 0;
  int last_bank_access = 0;
  int last_gather_access = 0;
  int first_row_valid = -1;
  int last_row_valid = 0;
  int first_store_write = -1;
  int last_pq_change = 0;
  int last_rz_change = 0;
  int last_alpha_change = 0;
  logic [47:0] pq_seen = 48'd0;
  logic [47:0] rz_seen = 48'd0;
  logic [63:0] step_seen = 64'd0;
  logic        any_bank_enable;
  logic        any_gather_enable;
  logic [LANES-1:0] bank_enables;
  logic [LANES-1:0] gather_enables;

  always_comb begin
    any_bank_enable = 1'b0;
    any_gather_enable = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      any_bank_enable = any_bank_enable | bank_enables[lane];
      any_gather_enable = any_gather_enable | gather_enables[lane];
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : probes
    assign bank_enables[lane] = lanes[lane].u_lane.bank_enable;
    assign gather_enables[lane] = lanes[lane].u_lane.gather_enable;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (u_vector.a_enable | u_vector.b_enable) begin
      last_store_access <= cycle;
    end
    if ((u_vector.a_enable & u_vector.a_write) | (u_vector.b_enable & u_vector.b_write)) begin
      if (first_store_write < 0) begin
        first_store_write <= cycle;
      end
    end
    if (any_bank_enable) begin
      last_bank_access <= cycle;
    end
    if (any_gather_enable) begin
      last_gather_access <= cycle;
    end
    if (row_valid) begin
      last_row_valid <= cycle;
      if (first_row_valid < 0) begin
        first_row_valid <= cycle;
      end
    end
    pq_seen <= pq;
    if (pq !== pq_seen) begin
      last_pq_change <= cycle;
    end
    rz_seen <= rz;
    if (rz !== rz_seen) begin
      last_rz_change <= cycle;
    end
    step_seen <= {alpha_m, alpha_k, beta_m, beta_k};
    if ({alpha_m, alpha_k, beta_m, beta_k} !== step_seen) begin
      last_alpha_change <= cycle;
    end
  end

  // Results
  int checks = 0;
  int failures = 0;

  task automatic expect_equal(input string what, input logic [63:0] got, input logic [63:0] want);
    checks++;
    if (got !== want) begin
      failures++;
      if (failures <= 20 || $test$plusargs("verbose")) begin
        $display("MISMATCH %s: got %h, expected %h", what, got, want);
      end
    end
  endtask

  task automatic expect_at_most(input string what, input int got, input int bound);
    checks++;
    if (got > bound) begin
      failures++;
      $display("MISMATCH %s: %0d cycles, more than %0d", what, got, bound);
    end
  endtask

  // Drive one cycle at a time from the falling edge
  task automatic tick(input int count = 1);
    repeat (count) @(negedge clk);
  endtask

  task automatic host_access(input logic write, input logic [3:0] select, input logic [7:0] address,
                             input logic [63:0] data, output logic [63:0] read_word);
    host_req = 1'b1;
    host_write = write;
    host_select = select;
    host_address = address;
    host_write_data = data;
    tick();
    host_req = 1'b0;
    host_write = 1'b0;
    tick(2);
    if (select < 4) begin
      read_word = {32'd0, bank_read_data[select[1:0]]};
    end else if (select < 8) begin
      read_word = {32'd0, gather_read_data[select[1:0]]};
    end else if (select == 4'd8) begin
      read_word = store_a_read_data;
    end else begin
      read_word = store_b_read_data;
    end
  endtask

  // Track each phase against its bound
  int phase_start;
  int first_patch_latency = -1;
  int first_row_latency = -1;
  int first_write_latency = -1;
  int division_latency = -1;

  task automatic start_pulse(ref logic pulse);
    pulse = 1'b1;
    phase_start = cycle;
    tick();
    pulse = 1'b0;
  endtask

  logic [63:0] commands [0:131071];
  string       path;

  initial begin
    logic [63:0] op;
    logic [63:0] a;
    logic [63:0] b;
    logic [63:0] c;
    logic [63:0] word;
    int          index;
    int          pass_count;

    if (!$value$plusargs("commands=%s", path)) begin
      $fatal(1, "no +commands= file given");
    end
    for (int i = 0; i < 131072; i++) begin
      commands[i] = 64'hffff_ffff_ffff_ffff;
    end
    $readmemh(path, commands);
    $display("datapath_tb: LANES=%0d, commands from %s", LANES, path);

    tick(4);
    rst_n = 1'b1;
    tick(4);

    index = 0;
    pass_count = 0;
    forever begin
      op = commands[4 * index];
      a = commands[4 * index + 1];
      b = commands[4 * index + 2];
      c = commands[4 * index + 3];
      index++;
      if (op == 64'(OP_END)) begin
        break;
      end
      case (int'(op))
        OP_HOST_WRITE: begin
          host_access(1'b1, a[3:0], b[7:0], c, word);
        end
        OP_HOST_CHECK: begin
          host_access(1'b0, a[3:0], b[7:0], 64'd0, word);
          expect_equal($sformatf("memory %0d word %0d", a, b), word, c);
        end
        OP_B_WRITE: begin
          b_we = 1'b1;
          b_index = a[5:0];
          b_data = b;
          tick();
          b_we = 1'b0;
          tick(1);
        end
        OP_PATCH: begin
          patch_changed = a;
          patch_state = b;
          start_pulse(patch_start);
          tick(T_PATCH - 1);
          if (first_patch_latency < 0) begin
            first_patch_latency = last_bank_access - phase_start;
            $display("patch walk: last bank access in cycle %0d after patch_start", first_patch_latency);
          end
          expect_at_most("patch walk", last_bank_access - phase_start, 322);
        end
        OP_SPMV: begin
          first_row_valid = -1;
          spmv_warm = a[0];
          fork
            begin
              start_pulse(spmv_start);
            end
            begin
              if (b[0]) begin
                tick(int'(b[15:8]));
                pass_kind = 3'd4;
                pass_read_slot = b[1];
                pass_m = c[23:0];
                pass_k = c[31:24];
                pass_start = 1'b1;
                tick();
                pass_start = 1'b0;
              end
            end
          join
          tick(T_SPMV - 1 - (b[0] ? int'(b[15:8]) : 0));
          if (first_row_latency < 0 && a[0]) begin
            first_row_latency = first_row_valid - phase_start;
            $display("warm product: first row_valid %0d cycles after spmv_start, last %0d, last store access %0d, pq final %0d",
                     first_row_latency, last_row_valid - phase_start, last_store_access - phase_start, last_pq_change - phase_start);
          end
          expect_at_most("product store writes", last_store_access - phase_start, T_SPMV - 1);
          expect_at_most("product pq", last_pq_change - phase_start, T_SPMV - 1);
        end
        OP_PASS: begin
          pass_kind = a[2:0];
          pass_read_slot = a[4];
          pass_write_slot = a[5];
          pass_m = b[23:0];
          pass_k = c[7:0];
          first_store_write = -1;
          start_pulse(pass_start);
          tick(T_PASS - 1);
          if (pass_count < 6) begin
            $display("pass kind %0d: first store write %0d cycles after pass_start, last store access %0d, last gather access %0d, rz final %0d",
                     a[2:0], first_store_write - phase_start, last_store_access - phase_start, last_gather_access - phase_start,
                     last_rz_change - phase_start);
          end
          pass_count++;
          expect_at_most("pass store accesses", last_store_access - phase_start, T_PASS - 1);
          expect_at_most("pass rz", last_rz_change - phase_start, T_PASS - 1);
          if (a[9:8] == 2'd1) begin
            start_pulse(rz_first);
          end else if (a[9:8] == 2'd2) begin
            start_pulse(rz_next);
          end
          tick(3);
        end
        OP_DIV: begin
          div_beta = a[0];
          start_pulse(div_start);
          tick(T_DIV - 1);
          if (division_latency < 0) begin
            division_latency = last_alpha_change - phase_start;
            $display("division: result in cycle %0d after div_start", division_latency);
          end
          expect_at_most("division", last_alpha_change - phase_start, T_DIV - 1);
        end
        OP_CHECK: begin
          case (int'(a))
            0: expect_equal("rz", {16'd0, rz}, b);
            1: expect_equal("pq", {16'd0, pq}, b);
            2: expect_equal("alpha", {32'd0, alpha_m, alpha_k}, b);
            3: expect_equal("beta", {32'd0, beta_m, beta_k}, b);
            4: expect_equal("converged", {63'd0, converged}, b);
            5: expect_equal("pq_bad", {63'd0, pq_bad}, b);
            6: expect_equal("overflow", {63'd0, reduce_overflow | vector_overflow}, b);
            7: expect_equal("model_error", {63'd0, model_error}, b);
            default: $fatal(1, "unknown check %0d", a);
          endcase
        end
        OP_STEP_START: begin
          start_pulse(step_start);
        end
        OP_X_READ: begin
          x_re = 1'b1;
          x_index = a[5:0];
          tick();
          x_re = 1'b0;
          tick(2);
          expect_equal($sformatf("x_data %0d", a), x_data, b);
        end
        OP_SET: begin
          qshift = a[3:0];
          thresh = b[47:0];
          tick();
        end
        OP_GAP: begin
          tick(int'(a));
        end
        OP_DIRECT_DIV: begin
          direct_rz = a[47:0];
          direct_pq = b[47:0];
          direct_rz_first = 1'b1;
          tick();
          direct_rz_first = 1'b0;
          tick(3);
          direct_div_start = 1'b1;
          tick();
          direct_div_start = 1'b0;
          tick(T_DIV);
          expect_equal($sformatf("divide %h / %h", a[47:0], b[47:0]), {32'd0, direct_alpha_m, direct_alpha_k}, c);
        end
        default: begin
          $fatal(1, "unknown command %h at %0d", op, index - 1);
        end
      endcase
      // Vary the cycle parity between phases
      tick(index % 3);
    end

    $display("datapath_tb: %0d checks, %0d failed", checks, failures);
    if (failures != 0) begin
      $fatal(1, "datapath_tb FAILED");
    end
    $display("datapath_tb PASSED");
    $finish;
  end

endmodule

// Alabaster-PCG solver block

module alabaster_pcg #(
  parameter int LANES = 3
) (
  // west edge
  input  logic        step_strobe,
  input  logic [63:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  input  logic        s_axis_tlast,
  output logic        s_axis_tready,
  // east edge
  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  output logic        m_axis_tlast,
  input  logic        m_axis_tready,
  // AHB-Lite
  input  logic        hsel,
  input  logic [15:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic        hready,
  input  logic [31:0] hwdata,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,
  // clocks and resets
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        hclk,
  /* verilator lint_off SYNCASYNCNET */
  input  logic        hresetn,
  /* verilator lint_on SYNCASYNCNET */
  // scan
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        scan_en,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        scan_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out
);

  // The layout swaps in scan flops and stitches the chains
  assign scan_out = 8'd0;

  // Resets. The core reset is also sampled as data by the bus side, which
  // watches for the core in reset.
  /* verilator lint_off SYNCASYNCNET */
  logic core_rst_n;
  logic bus_rst_n;
  /* verilator lint_on SYNCASYNCNET */

  reset_sync u_core_reset (
    .clk       (clk_core),
    .rst_n     (rst_core_n),
    .scan_mode (scan_mode),
    .rst_out_n (core_rst_n)
  );

  reset_sync u_bus_reset (
    .clk       (hclk),
    .rst_n     (hresetn),
    .scan_mode (scan_mode),
    .rst_out_n (bus_rst_n)
  );

  // AHB slave
  logic        request;
  logic        load;
  logic [13:2] load_address;
  logic        load_write;
  logic [31:0] load_data;
  logic        acknowledge_bus;
  logic        core_ready_bus;
  logic [31:0] response_data;
  logic        response_error;

  // The slave leaves reset with hresetn itself, which AHB releases in step
  // with hclk, so that it takes an access in the first cycle after the reset.
  // The bridge's synchronizers wait for the synchronized release, and the
  // slave holds such an access until they see the handshake idle.
  pcg_ahb #(
    .LANES (LANES)
  ) u_ahb (
    .clk            (hclk),
    .rst_n          (hresetn),
    .scan_mode      (scan_mode),
    .hsel           (hsel),
    .haddr          (haddr),
    .htrans         (htrans),
    .hwrite         (hwrite),
    .hsize          (hsize),
    .hready         (hready),
    .hwdata         (hwdata),
    .hrdata         (hrdata),
    .hreadyout      (hreadyout),
    .hresp          (hresp),
    .request        (request),
    .load           (load),
    .load_address   (load_address),
    .load_write     (load_write),
    .load_data      (load_data),
    .acknowledge    (acknowledge_bus),
    .core_ready     (core_ready_bus),
    .response_data  (response_data),
    .response_error (response_error)
  );

  // Bridge into clk_core
  logic        access_valid;
  logic        access_write;
  logic [13:2] access_address;
  logic [31:0] access_write_data;
  logic        access_done;
  logic [31:0] access_read_data;
  logic        access_error;

  pcg_bridge u_bridge (
    .scan_mode         (scan_mode),
    .hclk              (hclk),
    .bus_rst_n         (bus_rst_n),
    .request           (request),
    .load              (load),
    .load_address      (load_address),
    .load_write        (load_write),
    .load_data         (load_data),
    .acknowledge_bus   (acknowledge_bus),
    .core_ready_bus    (core_ready_bus),
    .response_data     (response_data),
    .response_error    (response_error),
    .clk               (clk_core),
    .core_rst_n        (core_rst_n),
    .access_valid      (access_valid),
    .access_write      (access_write),
    .access_address    (access_address),
    .access_write_data (access_write_data),
    .access_done       (access_done),
    .access_read_data  (access_read_data),
    .access_error      (access_error)
  );

  // Registers
  logic                enable;
  logic                model_valid;
  logic [3:0]          qshift_setting;
  logic [12:0]         first_beat;
  logic [3:0]          iter_limit;
  logic [47:0]         thresh_setting;
  logic [1:0]          switch_write;
  logic [31:0]         switch_write_data;
  logic [63:0]         switch_state;
  logic                step_active;
  logic                discard_pending;
  logic                set_late;
  logic                set_refused;
  logic                packet_bad;
  logic                set_breakdown;
  logic                set_overflow;
  logic                set_model_error;
  logic [31:0]         step_info;
  logic [31:0]         cycles;
  logic                host_req;
  logic                host_write;
  logic [3:0]          host_select;
  logic [7:0]          host_address;
  logic [63:0]         host_write_data;
  logic [32*LANES-1:0] bank_read_data;
  logic [32*LANES-1:0] gather_read_data;
  logic [63:0]         store_a_read_data;
  logic [63:0]         store_b_read_data;

  pcg_regs #(
    .LANES (LANES)
  ) u_regs (
    .clk               (clk_core),
    .rst_n             (core_rst_n),
    .scan_mode         (scan_mode),
    .access_valid      (access_valid),
    .access_write      (access_write),
    .access_address    (access_address),
    .access_write_data (access_write_data),
    .access_done       (access_done),
    .access_read_data  (access_read_data),
    .access_error      (access_error),
    .enable            (enable),
    .model_valid       (model_valid),
    .qshift            (qshift_setting),
    .first_beat        (first_beat),
    .iter_limit        (iter_limit),
    .thresh            (thresh_setting),
    .switch_write      (switch_write),
    .switch_write_data (switch_write_data),
    .switch_state      (switch_state),
    .step_active       (step_active),
    .discard_pending   (discard_pending),
    .set_late          (set_late),
    .set_refused       (set_refused),
    .set_packet_error  (packet_bad),
    .set_breakdown     (set_breakdown),
    .set_overflow      (set_overflow),
    .set_model_error   (set_model_error),
    .step_info         (step_info),
    .cycles            (cycles),
    .host_req          (host_req),
    .host_write        (host_write),
    .host_select       (host_select),
    .host_address      (host_address),
    .host_write_data   (host_write_data),
    .bank_read_data    (bank_read_data),
    .gather_read_data  (gather_read_data),
    .store_a_read_data (store_a_read_data),
    .store_b_read_data (store_b_read_data)
  );

  // Input unit
  logic        strobe;
  logic        step_accept;
  logic        input_close;
  logic        input_deadline;
  logic        walk_end;
  logic        packet_good;
  logic        packet_late;
  logic        read_done;
  logic        b_we;
  logic [5:0]  b_index;
  logic [63:0] b_data;
  logic        patch_start;
  logic [63:0] patch_changed;
  logic [63:0] patch_state;

  pcg_input u_input (
    .clk               (clk_core),
    .rst_n             (core_rst_n),
    .step_strobe       (step_strobe),
    .s_axis_tdata      (s_axis_tdata),
    .s_axis_tvalid     (s_axis_tvalid),
    .s_axis_tlast      (s_axis_tlast),
    .s_axis_tready     (s_axis_tready),
    .strobe            (strobe),
    .step_accept       (step_accept),
    .input_close       (input_close),
    .input_deadline    (input_deadline),
    .walk_end          (walk_end),
    .packet_good       (packet_good),
    .packet_bad        (packet_bad),
    .packet_late       (packet_late),
    .read_done         (read_done),
    .b_we              (b_we),
    .b_index           (b_index),
    .b_data            (b_data),
    .patch_start       (patch_start),
    .patch_changed     (patch_changed),
    .patch_state       (patch_state),
    .switch_write      (switch_write),
    .switch_write_data (switch_write_data),
    .switch_state      (switch_state),
    .discard_pending   (discard_pending)
  );

  // Sequencer
  logic        output_start;
  logic        last_accepted;
  logic        step_start;
  logic [3:0]  qshift;
  logic [47:0] thresh;
  logic        spmv_start;
  logic        spmv_warm;
  logic        pass_start;
  logic [2:0]  pass_kind;
  logic        pass_read_slot;
  logic        pass_write_slot;
  logic [23:0] pass_m;
  logic [7:0]  pass_k;
  logic        div_start;
  logic        div_beta;
  logic        rz_first;
  logic        rz_next;
  logic        converged;
  logic        pq_bad;
  logic [23:0] alpha_m;
  logic [7:0]  alpha_k;
  logic [23:0] beta_m;
  logic [7:0]  beta_k;
  logic        model_error;
  logic        reduce_overflow;
  logic        vector_overflow;

  pcg_sequencer u_sequencer (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .enable          (enable),
    .model_valid     (model_valid),
    .qshift_setting  (qshift_setting),
    .first_beat      (first_beat),
    .iter_limit      (iter_limit),
    .thresh_setting  (thresh_setting),
    .strobe          (strobe),
    .step_accept     (step_accept),
    .input_close     (input_close),
    .input_deadline  (input_deadline),
    .walk_end        (walk_end),
    .packet_good     (packet_good),
    .packet_bad      (packet_bad),
    .packet_late     (packet_late),
    .output_start    (output_start),
    .last_accepted   (last_accepted),
    .step_start      (step_start),
    .qshift          (qshift),
    .thresh          (thresh),
    .spmv_start      (spmv_start),
    .spmv_warm       (spmv_warm),
    .pass_start      (pass_start),
    .pass_kind       (pass_kind),
    .pass_read_slot  (pass_read_slot),
    .pass_write_slot (pass_write_slot),
    .pass_m          (pass_m),
    .pass_k          (pass_k),
    .div_start       (div_start),
    .div_beta        (div_beta),
    .rz_first        (rz_first),
    .rz_next         (rz_next),
    .converged       (converged),
    .pq_bad          (pq_bad),
    .alpha_m         (alpha_m),
    .alpha_k         (alpha_k),
    .beta_m          (beta_m),
    .beta_k          (beta_k),
    .model_error     (model_error),
    .overflow        (reduce_overflow | vector_overflow),
    .step_active     (step_active),
    .set_late        (set_late),
    .set_refused     (set_refused),
    .set_breakdown   (set_breakdown),
    .set_overflow    (set_overflow),
    .set_model_error (set_model_error),
    .step_info       (step_info),
    .cycles          (cycles)
  );

  // Product lanes. Lanes 0 to 2 are plain instances so that their memories
  // sit at u_lane_<n>.u_bank.u_macro; lane 3 exists only at four lanes.

  logic        gather_we;
  logic [7:0]  gather_addr;
  logic [23:0] gather_data;
  logic        lane_valid [4];
  logic [41:0] lane_product [4];
  logic [17:0] lane_coef [4];
  logic [23:0] lane_value [4];
  logic [6:0]  lane_column [4];
  logic        lane_row_end [4];
  logic [31:0] lane_bank_data [4];
  logic [31:0] lane_gather_data [4];

  pcg_lane #(
    .INDEX (0)
  ) u_lane_0 (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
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
    .bank_read_data   (lane_bank_data[0]),
    .gather_read_data (lane_gather_data[0]),
    .lane_valid       (lane_valid[0]),
    .lane_product     (lane_product[0]),
    .lane_coef        (lane_coef[0]),
    .lane_value       (lane_value[0]),
    .lane_column      (lane_column[0]),
    .lane_row_end     (lane_row_end[0])
  );

  pcg_lane #(
    .INDEX (1)
  ) u_lane_1 (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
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
    .bank_read_data   (lane_bank_data[1]),
    .gather_read_data (lane_gather_data[1]),
    .lane_valid       (lane_valid[1]),
    .lane_product     (lane_product[1]),
    .lane_coef        (lane_coef[1]),
    .lane_value       (lane_value[1]),
    .lane_column      (lane_column[1]),
    .lane_row_end     (lane_row_end[1])
  );

  pcg_lane #(
    .INDEX (2)
  ) u_lane_2 (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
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
    .bank_read_data   (lane_bank_data[2]),
    .gather_read_data (lane_gather_data[2]),
    .lane_valid       (lane_valid[2]),
    .lane_product     (lane_product[2]),
    .lane_coef        (lane_coef[2]),
    .lane_value       (lane_value[2]),
    .lane_column      (lane_column[2]),
    .lane_row_end     (lane_row_end[2])
  );

  if (LANES > 3) begin : g_lane_3
    pcg_lane #(
      .INDEX (3)
    ) u_lane_3 (
      .clk              (clk_core),
      .rst_n            (core_rst_n),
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
      .bank_read_data   (lane_bank_data[3]),
      .gather_read_data (lane_gather_data[3]),
      .lane_valid       (lane_valid[3]),
      .lane_product     (lane_product[3]),
      .lane_coef        (lane_coef[3]),
      .lane_value       (lane_value[3]),
      .lane_column      (lane_column[3]),
      .lane_row_end     (lane_row_end[3])
    );
  end
  else begin : g_no_lane_3
    assign lane_bank_data[3] = '0;
    assign lane_gather_data[3] = '0;
    assign lane_valid[3] = 1'b0;
    assign lane_product[3] = '0;
    assign lane_coef[3] = '0;
    assign lane_value[3] = '0;
    assign lane_column[3] = '0;
    assign lane_row_end[3] = 1'b0;
  end

  // Pack the lanes in use for the reduction and the registers
  logic [LANES-1:0]    lane_valid_bus;
  logic [42*LANES-1:0] lane_product_bus;
  logic [18*LANES-1:0] lane_coef_bus;
  logic [24*LANES-1:0] lane_value_bus;
  logic [7*LANES-1:0]  lane_column_bus;
  logic [LANES-1:0]    lane_row_end_bus;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_pack
    assign lane_valid_bus[lane] = lane_valid[lane];
    assign lane_product_bus[42*lane +: 42] = lane_product[lane];
    assign lane_coef_bus[18*lane +: 18] = lane_coef[lane];
    assign lane_value_bus[24*lane +: 24] = lane_value[lane];
    assign lane_column_bus[7*lane +: 7] = lane_column[lane];
    assign lane_row_end_bus[lane] = lane_row_end[lane];
    assign bank_read_data[32*lane +: 32] = lane_bank_data[lane];
    assign gather_read_data[32*lane +: 32] = lane_gather_data[lane];
  end

  // Row reduction
  logic        row_valid;
  logic [6:0]  row_index;
  logic [23:0] row_q;
  logic [22:0] row_dinv;
  logic [47:0] pq;

  pcg_reduce #(
    .LANES (LANES)
  ) u_reduce (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .step_start   (step_start),
    .spmv_start   (spmv_start),
    .spmv_warm    (spmv_warm),
    .qshift       (qshift),
    .lane_valid   (lane_valid_bus),
    .lane_product (lane_product_bus),
    .lane_coef    (lane_coef_bus),
    .lane_value   (lane_value_bus),
    .lane_column  (lane_column_bus),
    .lane_row_end (lane_row_end_bus),
    .row_valid    (row_valid),
    .row_index    (row_index),
    .row_q        (row_q),
    .row_dinv     (row_dinv),
    .pq           (pq),
    .model_error  (model_error),
    .overflow     (reduce_overflow)
  );

  // Vector unit
  logic        x_re;
  logic [5:0]  x_index;
  logic [63:0] x_data;
  logic [47:0] rz;

  pcg_vector u_vector (
    .clk               (clk_core),
    .rst_n             (core_rst_n),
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

  // Scalar unit
  pcg_scalar u_scalar (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .scan_mode  (scan_mode),
    .div_start  (div_start),
    .div_beta   (div_beta),
    .rz_first   (rz_first),
    .rz_next    (rz_next),
    .thresh     (thresh),
    .rz         (rz),
    .pq         (pq),
    .converged  (converged),
    .pq_bad     (pq_bad),
    .alpha_m    (alpha_m),
    .alpha_k    (alpha_k),
    .beta_m     (beta_m),
    .beta_k     (beta_k)
  );

  // Output unit
  pcg_output u_output (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .output_start  (output_start),
    .last_accepted (last_accepted),
    .read_done     (read_done),
    .x_re          (x_re),
    .x_index       (x_index),
    .x_data        (x_data),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tready (m_axis_tready)
  );

  // Store A has one user at a time
  store_a_one_user: assert property (@(posedge clk_core) disable iff (!core_rst_n)
    !(b_we & x_re) & !(host_req & (b_we | x_re)));

endmodule

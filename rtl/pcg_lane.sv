// Product lane

module pcg_lane #(
  parameter int INDEX = 0
) (
  // clock and reset
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_mode,
  // product control
  input  logic        spmv_start,
  input  logic        spmv_warm,
  // patch walk
  input  logic        patch_start,
  input  logic [63:0] patch_changed,
  input  logic [63:0] patch_state,
  // gather broadcast
  input  logic        gather_we,
  input  logic [7:0]  gather_addr,
  input  logic [23:0] gather_data,
  // host port
  input  logic        host_req,
  input  logic        host_write,
  input  logic [3:0]  host_select,
  input  logic [7:0]  host_address,
  input  logic [31:0] host_write_data,
  output logic [31:0] bank_read_data,
  output logic [31:0] gather_read_data,
  // reduction
  output logic        lane_valid,
  output logic [41:0] lane_product,
  output logic [17:0] lane_coef,
  output logic [23:0] lane_value,
  output logic [6:0]  lane_column,
  output logic        lane_row_end
);

  localparam int LAST_SLOT = 191;
  localparam int PATCH_BASE = 192;

  // Product sequencing
  logic       issue_active;
  logic [7:0] issue_slot;
  logic       product_issue;
  logic [7:0] product_slot;
  logic       warm;
  logic [6:0] slot_valid;

  assign product_issue = spmv_start | issue_active;
  assign product_slot = spmv_start ? 8'd0 : issue_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_active <= 1'b0;
      issue_slot <= 8'd0;
      warm <= 1'b0;
      slot_valid <= 7'd0;
      lane_valid <= 1'b0;
    end else begin
      // Step the slot counter
      if (spmv_start) begin
        issue_active <= 1'b1;
        issue_slot <= 8'd1;
        warm <= spmv_warm;
      end else if (issue_active) begin
        issue_slot <= issue_slot + 8'd1;
        if (issue_slot == 8'(LAST_SLOT)) begin
          issue_active <= 1'b0;
        end
      end

      // Track slots through the bank, the gather copy and the multiplier
      slot_valid <= {slot_valid[5:0], product_issue};
      lane_valid <= slot_valid[6];
    end
  end

  // Patch sequencing
  logic       patch_active;
  logic [5:0] patch_word;
  logic [2:0] patch_phase;
  logic       patch_entry_issue;
  logic [5:0] patch_entry_word;
  logic       patch_slot_issue;
  logic       patch_write_issue;
  logic       patch_write_pending;

  assign patch_entry_issue = patch_start | (patch_active & (patch_phase == 3'd0));
  assign patch_entry_word = patch_start ? 6'd0 : patch_word;
  assign patch_slot_issue = patch_active & (patch_phase == 3'd3);
  assign patch_write_issue = patch_write_pending & (patch_phase == 3'd1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      patch_active <= 1'b0;
      patch_word <= 6'd0;
      patch_phase <= 3'd0;
      patch_write_pending <= 1'b0;
    end else begin
      // Step five cycles per patch word
      if (patch_start) begin
        patch_active <= 1'b1;
        patch_word <= 6'd0;
        patch_phase <= 3'd1;
      end else if (patch_active | patch_write_pending) begin
        if (patch_phase == 3'd4) begin
          patch_phase <= 3'd0;
          patch_word <= patch_word + 6'd1;
          if (patch_word == 6'd63) begin
            patch_active <= 1'b0;
          end
        end else begin
          patch_phase <= patch_phase + 3'd1;
        end
      end

      // Hold the slot write of each word until the next word's phase 1
      if (patch_slot_issue) begin
        patch_write_pending <= 1'b1;
      end else if (patch_write_issue) begin
        patch_write_pending <= 1'b0;
      end
    end
  end

  // Gated clock
  logic lane_clock_enable;
  logic lane_clk;

  assign lane_clock_enable = product_issue | (|slot_valid) | patch_start | patch_active | patch_write_pending;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (lane_clock_enable),
    .test_enable (scan_mode),
    .gated_clk   (lane_clk)
  );

  // Patch entry fields
  logic [17:0] patch_delta;
  logic [7:0]  patch_slot;
  logic        patch_apply;
  logic        patch_close;
  logic [5:0]  entry_switch;
  logic [7:0]  entry_slot;
  logic        entry_apply;
  logic [17:0] patched_coef;

  assign entry_switch = bank_read_data[31:26];
  assign entry_slot = bank_read_data[25:18];
  assign entry_apply = patch_changed[entry_switch] & (entry_slot != 8'hff);

  always_ff @(posedge lane_clk) begin
    if (patch_slot_issue) begin
      patch_delta <= bank_read_data[17:0];
      patch_slot <= entry_slot;
      patch_apply <= entry_apply;
      patch_close <= patch_state[entry_switch];
    end
  end

  assign patched_coef = patch_close ? (bank_read_data[17:0] + patch_delta) : (bank_read_data[17:0] - patch_delta);

  // Bank input registers
  logic        bank_select;
  logic        bank_next_enable;
  logic        bank_next_write;
  logic [7:0]  bank_next_address;
  logic [31:0] bank_next_data;
  logic        bank_enable;
  logic        bank_write;
  logic [7:0]  bank_address;
  logic [31:0] bank_write_data;

  assign bank_select = host_req & (host_select == 4'(INDEX));

  // Choose the access of the next cycle, the product first
  always_comb begin
    bank_next_enable = 1'b1;
    bank_next_write = 1'b0;
    bank_next_address = host_address;
    bank_next_data = host_write_data;
    if (product_issue) begin
      bank_next_address = product_slot;
    end else if (patch_entry_issue) begin
      bank_next_address = 8'(PATCH_BASE) + {2'b00, patch_entry_word};
    end else if (patch_slot_issue) begin
      bank_next_enable = entry_apply;
      bank_next_address = entry_slot;
    end else if (patch_write_issue) begin
      bank_next_enable = patch_apply;
      bank_next_write = 1'b1;
      bank_next_address = patch_slot;
      bank_next_data = {bank_read_data[31:18], patched_coef};
    end else begin
      bank_next_enable = bank_select;
      bank_next_write = host_write;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_enable <= 1'b0;
      bank_write <= 1'b0;
    end else begin
      bank_enable <= bank_next_enable;
      bank_write <= bank_next_write;
    end
  end

  always_ff @(posedge clk) begin
    bank_address <= bank_next_address;
    bank_write_data <= bank_next_data;
  end

  sram_256x32 u_bank (
    .clk        (clk),
    .enable     (bank_enable),
    .write      (bank_write),
    .address    (bank_address),
    .write_data (bank_write_data),
    .read_data  (bank_read_data)
  );

  // Gather input registers
  logic        gather_select;
  logic        gather_read;
  logic        gather_next_enable;
  logic        gather_next_write;
  logic [7:0]  gather_next_address;
  logic [31:0] gather_next_data;
  logic        gather_enable;
  logic        gather_write;
  logic [7:0]  gather_address;
  logic [31:0] gather_write_data;

  assign gather_select = host_req & (host_select == 4'(4 + INDEX));
  assign gather_read = slot_valid[2];

  // Choose the access of the next cycle: column reads, broadcast writes, host
  always_comb begin
    gather_next_enable = 1'b1;
    gather_next_write = 1'b0;
    gather_next_address = host_address;
    gather_next_data = host_write_data;
    if (gather_read) begin
      gather_next_address = {warm, bank_read_data[24:18]};
    end else if (gather_we) begin
      gather_next_write = 1'b1;
      gather_next_address = gather_addr;
      gather_next_data = {{8{gather_data[23]}}, gather_data};
    end else begin
      gather_next_enable = gather_select;
      gather_next_write = host_write;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gather_enable <= 1'b0;
      gather_write <= 1'b0;
    end else begin
      gather_enable <= gather_next_enable;
      gather_write <= gather_next_write;
    end
  end

  always_ff @(posedge clk) begin
    gather_address <= gather_next_address;
    gather_write_data <= gather_next_data;
  end

  sram_256x32 u_gather (
    .clk        (clk),
    .enable     (gather_enable),
    .write      (gather_write),
    .address    (gather_address),
    .write_data (gather_write_data),
    .read_data  (gather_read_data)
  );

  // Slot fields, delayed to meet the gathered value
  logic [17:0] coef_delay [3];
  logic [6:0]  column_delay [3];
  logic        row_end_delay [3];

  always_ff @(posedge lane_clk) begin
    coef_delay[0] <= bank_read_data[17:0];
    column_delay[0] <= bank_read_data[24:18];
    row_end_delay[0] <= bank_read_data[25];
    for (int stage = 1; stage < 3; stage++) begin
      coef_delay[stage] <= coef_delay[stage - 1];
      column_delay[stage] <= column_delay[stage - 1];
      row_end_delay[stage] <= row_end_delay[stage - 1];
    end
  end

  // Multiply in two halves of the gathered value
  logic [23:0]        value;
  logic signed [30:0] partial_low;
  logic signed [29:0] partial_high;
  logic [17:0]        coef_multiply;
  logic [23:0]        value_multiply;
  logic [6:0]         column_multiply;
  logic               row_end_multiply;

  assign value = gather_read_data[23:0];

  always_ff @(posedge lane_clk) begin
    partial_low <= $signed(coef_delay[2]) * $signed({1'b0, value[11:0]});
    partial_high <= $signed(coef_delay[2]) * $signed(value[23:12]);
    coef_multiply <= coef_delay[2];
    value_multiply <= value;
    column_multiply <= column_delay[2];
    row_end_multiply <= row_end_delay[2];
  end

  // Sum the halves into the lane outputs
  always_ff @(posedge lane_clk) begin
    lane_product <= 42'(partial_high <<< 12) + 42'(partial_low);
    lane_coef <= coef_multiply;
    lane_value <= value_multiply;
    lane_column <= column_multiply;
    lane_row_end <= row_end_multiply;
  end

endmodule

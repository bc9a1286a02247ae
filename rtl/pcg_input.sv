// Input unit

module pcg_input (
  // clock and reset
  input  logic        clk,
  input  logic        rst_n,
  // west ports
  input  logic        step_strobe,
  input  logic [63:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  input  logic        s_axis_tlast,
  output logic        s_axis_tready,
  // sequencer
  output logic        strobe,
  input  logic        step_accept,
  input  logic        input_close,
  input  logic        input_deadline,
  input  logic        walk_end,
  output logic        packet_good,
  output logic        packet_bad,
  output logic        packet_late,
  // output unit
  input  logic        read_done,
  // store A
  output logic        b_we,
  output logic [5:0]  b_index,
  output logic [63:0] b_data,
  // lanes
  output logic        patch_start,
  output logic [63:0] patch_changed,
  output logic [63:0] patch_state,
  // switch-state register
  input  logic [1:0]  switch_write,
  input  logic [31:0] switch_write_data,
  output logic [63:0] switch_state,
  // status
  output logic        discard_pending
);

  localparam logic [6:0] LAST_BEAT = 7'd64;
  localparam logic [7:0] COUNT_MAX = 8'd255;

  typedef enum logic [1:0] {
    NONE,
    STEP,
    DROP_COUNTED,
    DROP_FREE
  } role_t;

  // Detect the strobe
  logic strobe_sample;
  logic strobe_previous;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      strobe_sample <= 1'b0;
      strobe_previous <= 1'b0;
    end else begin
      strobe_sample <= step_strobe;
      strobe_previous <= strobe_sample;
    end
  end

  assign strobe = strobe_sample & !strobe_previous;

  // Packet state
  logic       resync;
  logic       in_packet;
  role_t      role;
  logic       detached;
  logic       tail;
  logic       tail_beat;
  logic [6:0] beat_index;
  logic       due;
  logic [7:0] ahead;
  logic [7:0] discard_count;
  logic       drop_seen;
  logic       taken_ahead;
  logic       hold;

  // The end of a dropped packet is registered first and counted a cycle
  // later, so that no arithmetic follows the port. The settled counts below
  // include it. A whole packet that a detached drop took while no discard
  // was counted belongs to the next strobe, or to the due step if its packet
  // had not begun, and is kept as taken ahead.
  logic       count_taken;
  logic       ahead_taken;
  logic       taken_settled;
  logic [7:0] count_settled;
  logic [7:0] ahead_settled;

  assign count_taken = drop_seen & (discard_count != 8'd0);
  assign ahead_taken = count_taken & due & (ahead != 8'd0);
  assign taken_settled = taken_ahead | (drop_seen & (discard_count == 8'd0));
  assign count_settled = discard_count - 8'(count_taken);
  assign ahead_settled = ahead - 8'(ahead_taken);

  // Role of the next packet to begin
  role_t next_role;

  always_comb begin
    if (due & (ahead_settled == 8'd0) & !taken_settled) begin
      next_role = STEP;
    end else if (count_settled != 8'd0) begin
      next_role = DROP_COUNTED;
    end else begin
      next_role = NONE;
    end
  end

  // A step packet that has not ended at the deadline is dropped from where it
  // stands, or counted as a discard if it has not begun.
  logic late;
  logic late_begun;
  logic refused;

  assign late = input_deadline & due;
  assign late_begun = late & in_packet & (role == STEP);
  assign refused = strobe & !step_accept;

  // A packet taken ahead stands for the next refused strobe's discard, or
  // for the due step's packet, whose deadline then counts no discard.
  logic refused_paid;
  logic late_paid;
  logic taken_next;

  logic refused_discard;
  logic late_discard;

  assign refused_paid = refused & taken_settled & !due;
  assign late_paid = late & taken_settled;
  assign taken_next = taken_settled & !refused_paid & !late_paid;
  assign refused_discard = refused & !refused_paid;
  assign late_discard = late & !late_begun & !late_paid;

  // Count the discards, saturating at 255
  logic [9:0] count_sum;
  logic [7:0] count_next;
  logic       count_next_nonzero;
  logic       count_next_several;
  logic [7:0] ahead_next;

  assign count_sum = 10'(count_settled) + 10'(refused_discard) + 10'(late_discard);
  assign count_next = (count_sum > 10'(COUNT_MAX)) ? COUNT_MAX : count_sum[7:0];
  assign count_next_nonzero = count_sum != 10'd0;
  assign count_next_several = count_sum > 10'd1;
  assign ahead_next = step_accept ? count_next : ahead_settled;

  // A strobe that wants a packet ends the drop of a tail. A tail beat taken
  // at the strobe's own edge is already the first beat of the strobe's
  // packet, which goes on from beat 1. No step beat is taken in a tail, so
  // the step events can be left out of the due term here.
  role_t strobe_role;
  logic  tail_cut;
  logic  reopen;
  logic  reopen_state;

  always_comb begin
    if ((step_accept | (due & !late)) & (ahead_next == 8'd0) & !taken_next) begin
      strobe_role = STEP;
    end else if (count_next != 8'd0) begin
      strobe_role = DROP_COUNTED;
    end else begin
      strobe_role = NONE;
    end
  end

  assign tail_cut = strobe & in_packet & tail & (strobe_role != NONE);
  assign reopen = tail_cut & tail_beat;
  assign reopen_state = reopen & (strobe_role == STEP);

  // Take the beat that crosses the port at the next edge. Any packet or drop
  // that reaches beat 64 without tlast ends there, and its further beats are
  // dropped as a tail, numbered from 0.
  logic       transfer;
  role_t      beat_role;
  logic [6:0] beat_number;
  logic       missing;
  logic       step_beat;
  logic       step_good;
  logic       step_early;
  logic       step_missing;
  logic       whole_dropped;
  logic       drop_done;

  assign transfer = s_axis_tvalid & s_axis_tready;

  always_comb begin
    if (tail_cut) begin
      beat_role = strobe_role;
      beat_number = {6'd0, reopen};
    end else if (in_packet) begin
      beat_role = role;
      beat_number = beat_index;
    end else begin
      beat_role = next_role;
      beat_number = 7'd0;
    end
  end

  assign missing = transfer & !s_axis_tlast & (beat_number == LAST_BEAT);
  assign step_beat = transfer & (beat_role == STEP);
  assign step_good = step_beat & s_axis_tlast & (beat_number == LAST_BEAT);
  assign step_early = step_beat & s_axis_tlast & (beat_number != LAST_BEAT);
  assign step_missing = missing & (beat_role == STEP);
  assign whole_dropped = (beat_role == DROP_FREE) & detached & (beat_number == LAST_BEAT);
  assign drop_done = transfer & (((beat_role == DROP_COUNTED) & (s_axis_tlast | (beat_number == LAST_BEAT)))
                                 | (s_axis_tlast & whole_dropped));

  // After a core reset, a beat presented at the first edge begins the rest
  // of a packet that the reset cut, which is dropped through its tlast. A
  // tail is dropped through its tlast, gaps included, or up to a strobe that
  // wants a packet. Both drops count their beats from 0, to see a whole
  // packet.
  logic  cut_found;
  logic  in_packet_next;
  role_t role_next;
  logic  detached_next;
  logic  tail_next;
  logic  due_next;
  logic  hold_next;

  assign cut_found = resync & s_axis_tvalid;
  assign in_packet_next = transfer ? !s_axis_tlast : tail_cut ? reopen : in_packet | cut_found;
  assign due_next = step_accept | (due & !(step_good | step_early | step_missing | late));
  assign hold_next = (hold | input_close) & !read_done;

  always_comb begin
    role_next = role;
    detached_next = detached;
    tail_next = tail;
    if (cut_found) begin
      role_next = DROP_FREE;
      detached_next = 1'b1;
      tail_next = 1'b0;
    end else if (transfer) begin
      role_next = missing ? DROP_FREE : beat_role;
      detached_next = missing | (!tail_cut & in_packet & detached);
      tail_next = missing | (!tail_cut & in_packet & tail);
    end else if (tail_cut) begin
      role_next = strobe_role;
      detached_next = 1'b0;
      tail_next = 1'b0;
    end else if (late_begun) begin
      role_next = DROP_FREE;
      detached_next = 1'b0;
      tail_next = 1'b0;
    end
  end

  // The ready decision looks at the beat crossing now, so that tready falls
  // at the very edge that takes a packet's last wanted beat. Discards ahead
  // of a due step packet are part of the count, so a due packet or a non-zero
  // count both mean that a packet is wanted. A due step whose packet was
  // taken ahead wants none, and a whole packet that ends with no discard
  // counted is taken ahead from the next edge.
  logic taken_coming;
  logic ready_next;

  assign taken_coming = drop_done & !count_next_nonzero;
  assign ready_next = !hold_next
                      & (in_packet_next | (due_next & !taken_next & !taken_coming)
                         | (drop_done ? count_next_several : count_next_nonzero));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      resync <= 1'b1;
      in_packet <= 1'b0;
      role <= NONE;
      detached <= 1'b0;
      tail <= 1'b0;
      tail_beat <= 1'b0;
      beat_index <= 7'd0;
      due <= 1'b0;
      ahead <= 8'd0;
      discard_count <= 8'd0;
      drop_seen <= 1'b0;
      taken_ahead <= 1'b0;
      hold <= 1'b0;
      s_axis_tready <= 1'b0;
    end else begin
      resync <= 1'b0;
      in_packet <= in_packet_next;
      role <= role_next;
      detached <= detached_next;
      tail <= tail_next;
      tail_beat <= transfer & !tail_cut & in_packet & tail & !s_axis_tlast;
      due <= due_next;
      ahead <= ahead_next;
      discard_count <= count_next;
      drop_seen <= drop_done;
      taken_ahead <= taken_next;
      hold <= hold_next;
      s_axis_tready <= ready_next;
      // Number a tail's beats from 0, and stop one past beat 64
      if (missing) begin
        beat_index <= 7'd0;
      end else if (transfer) begin
        beat_index <= (beat_number > LAST_BEAT) ? beat_number : beat_number + 7'd1;
      end else if (reopen) begin
        beat_index <= 7'd1;
      end
    end
  end

  assign discard_pending = (count_settled != 8'd0) | (in_packet & (role != STEP));

  // Register the beat at the boundary
  logic state_load;

  always_ff @(posedge clk) begin
    b_data <= s_axis_tdata;
    b_index <= 6'(beat_number - 7'd1);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      b_we <= 1'b0;
      state_load <= 1'b0;
      packet_good <= 1'b0;
      packet_bad <= 1'b0;
      packet_late <= 1'b0;
      patch_start <= 1'b0;
    end else begin
      b_we <= step_beat & (beat_number != 7'd0);
      state_load <= step_beat & (beat_number == 7'd0);
      packet_good <= step_good;
      packet_bad <= step_early | step_missing;
      packet_late <= late;
      patch_start <= packet_good;
    end
  end

  // Keep the packet's switch state for the walk. A first beat taken in a
  // tail is loaded at the edge after it, while it is still in b_data.
  logic [63:0] new_state;

  always_ff @(posedge clk) begin
    if (state_load | reopen_state) begin
      new_state <= b_data;
    end
  end

  assign patch_state = new_state;
  assign patch_changed = new_state ^ switch_state;

  // Switch-state register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      switch_state <= 64'd0;
    end else if (walk_end) begin
      switch_state <= new_state;
    end else begin
      if (switch_write[0]) begin
        switch_state[31:0] <= switch_write_data;
      end
      if (switch_write[1]) begin
        switch_state[63:32] <= switch_write_data;
      end
    end
  end

  // Check the port rules
  no_beat_in_hold: assert property (@(posedge clk) disable iff (!rst_n)
    hold |-> !s_axis_tready);

  b_writes_before_deadline: assert property (@(posedge clk) disable iff (!rst_n)
    b_we |-> !$past(hold));

  walk_while_stopped_writes: assert property (@(posedge clk) disable iff (!rst_n)
    !(walk_end & (switch_write != 2'd0)));

endmodule

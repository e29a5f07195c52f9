// Core end of the apply and snapshot handshakes, the configuration load decision and the status counters.
module ftnr_config_load (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hrst_n,            // fabric reset, raw port
  input  logic         scan_en,

  input  logic         slot_next,
  input  logic         next_valid,
  input  logic         next_sof,
  input  logic [7:0]   slot_pos,

  input  logic         overrun_event,
  input  logic         frame_event,
  input  logic         sat_y_event,
  input  logic         sat_tap_event,
  input  logic [119:0] tap_i,
  input  logic [119:0] tap_q,

  input  logic         apply_req,
  output logic         apply_ack,
  input  logic         snap_req,
  input  logic         snap_clear,
  output logic         snap_ack,
  output logic [258:0] snap_data,
  output logic         core_configured,

  output logic         cfg_load,
  output logic         cfg_bank
);

  // SYNCHRONIZERS

  logic apply_req_sync;
  logic snap_req_sync;
  logic fabric_running;

  ftnr_sync u_apply_req_sync (
    .clk      (clk),
    .async_in (apply_req),
    .sync_out (apply_req_sync)
  );

  ftnr_sync u_snap_req_sync (
    .clk      (clk),
    .async_in (snap_req),
    .sync_out (snap_req_sync)
  );

  ftnr_reset_sync u_fabric_reset_sync (
    .clk              (clk),
    .other_rst_n      (hrst_n),
    .other_rst_n_sync (fabric_running)
  );

  // REQUEST ARMING

  // After a core reset a request is taken only once both requests have been
  // seen low. The fabric drops them when it sees the reset, but that can reach
  // the core after a short reset has ended, and a stale request would load or
  // capture a second time.
  logic armed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b0;
    end else if (!apply_req_sync && !snap_req_sync) begin
      armed <= 1'b1;
    end
  end

  // BANK USE PER PERIOD

  // One bit per bank and period: a valid step of that bank entered in the
  // current period, or in one of the three before it.
  logic [1:0] use_current;
  logic [1:0] use_prev_1;
  logic [1:0] use_prev_2;
  logic [1:0] use_prev_3;
  logic       period_start;
  logic       period_early;
  logic [1:0] bank_busy;
  logic       old_bank_busy;

  assign period_start = slot_pos == 8'd0;
  assign period_early = slot_pos[7:4] == 4'd0;

  // At a period start the registers have not shifted yet, so use_prev_2 is
  // window q-3 there and stands for the rule of the first 16 slots.
  assign bank_busy     = use_current | use_prev_1 | use_prev_2 | ({2{period_early && !period_start}} & use_prev_3);
  assign old_bank_busy = cfg_bank ? bank_busy[0] : bank_busy[1];

  // IDLE RULE

  logic [10:0] empty_slots;               // saturates at 1024
  logic        idle;
  logic        empty_gclk;

  assign idle = empty_slots[10];

  ftnr_clock_gate u_empty_gate (
    .clk     (clk),
    .enable  ((slot_next && (next_valid || !idle)) || !rst_n),
    .scan_en (scan_en),
    .gclk    (empty_gclk)
  );

  always_ff @(posedge empty_gclk) begin
    if (!rst_n) begin
      empty_slots <= 11'd1024;
    end else if (next_valid) begin
      empty_slots <= '0;
    end else begin
      empty_slots <= empty_slots + 11'd1;
    end
  end

  // LOAD DECISION

  logic [2:0] settle;                     // cycles since the load, 0 before it
  logic       load_pending;
  logic       load;
  logic       step_bank;
  logic [1:0] step_use;

  // The fabric reset can reach this synchronizer an hclk cycle before the
  // request falls. No load starts once it is seen, as the request is dropped.
  assign load_pending = apply_req_sync && fabric_running && armed && settle == 3'd0;
  assign load         = slot_next && load_pending && ((next_valid && next_sof && !old_bank_busy) || idle);
  assign step_bank    = cfg_bank ^ load;
  assign step_use     = next_valid ? {step_bank, !step_bank} : 2'b00;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      use_current <= '0;
      use_prev_1  <= '0;
      use_prev_2  <= '0;
      use_prev_3  <= '0;
    end else if (slot_next) begin
      if (period_start) begin
        use_current <= step_use;
        use_prev_1  <= use_current;
        use_prev_2  <= use_prev_1;
        use_prev_3  <= use_prev_2;
      end else begin
        use_current <= use_current | step_use;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_load        <= 1'b0;
      cfg_bank        <= 1'b0;
      core_configured <= 1'b0;
    end else begin
      cfg_load        <= load;
      cfg_bank        <= step_bank;
      core_configured <= core_configured || load;
    end
  end

  // APPLY ACKNOWLEDGE

  // The acknowledge rises seven cycles after the load slot starts, when the
  // step of that slot has left the product stage on both rails.
  always_ff @(posedge clk) begin
    if (!rst_n || !apply_req_sync) begin
      settle <= 3'd0;
    end else if (load || (settle != 3'd0 && settle != 3'd7)) begin
      settle <= settle + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !apply_req_sync || !fabric_running) begin
      apply_ack <= 1'b0;
    end else begin
      apply_ack <= settle == 3'd7;
    end
  end

  // STATUS COUNTERS

  logic [15:0] frame_count;
  logic [15:0] frame_count_next;
  logic        frame_gclk;
  logic [2:0]  flags;                     // sat_tap, sat_y, overrun
  logic [2:0]  flags_next;
  logic [2:0]  flag_events;
  logic        snap_capture;
  logic        clear_wanted;              // CLEAR of the last capture, not yet applied
  logic        copied;                    // its request fell with the fabric running
  logic [4:0]  copy_wait;                 // cycles since the request fell
  logic [2:0]  kept_events;               // flag events since the capture
  logic        clear_now;
  logic [2:0]  flags_seen;                // flags as a capture in this cycle takes them

  assign frame_count_next = frame_count + 16'(frame_event);
  assign flag_events      = {sat_tap_event, sat_y_event, overrun_event};
  assign flags_next       = flags | flag_events;

  ftnr_clock_gate u_frame_gate (
    .clk     (clk),
    .enable  (frame_event || !rst_n),
    .scan_en (scan_en),
    .gclk    (frame_gclk)
  );

  always_ff @(posedge frame_gclk) begin
    frame_count <= rst_n ? frame_count_next : 16'd0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flags <= '0;
    end else begin
      flags <= flags_seen;
    end
  end

  // SNAPSHOT

  assign snap_capture = snap_req_sync && fabric_running && armed && !snap_ack;

  always_ff @(posedge clk) begin
    if (!rst_n || !snap_req_sync || !fabric_running) begin
      snap_ack <= 1'b0;
    end else if (snap_capture) begin
      snap_ack <= 1'b1;
    end
  end

  // CLEAR AFTER THE COPY
  // A fabric reset that comes before software can read SNAPSHOT_PENDING at 0
  // discards the copy, so CLEAR waits until the fabric can have shown it: 24
  // cycles after the request falls, or the next capture, whichever is first,
  // with the fabric seen running throughout. A reset sampled at the end of the
  // first STATUS read that can show SNAPSHOT_PENDING at 0 reaches
  // fabric_running at least four cycles before that. The cleared flags keep
  // every event after the capture edge.
  assign clear_now  = copied && fabric_running && (copy_wait == 5'd24 || snap_capture);
  assign flags_seen = clear_now ? (kept_events | flag_events) : flags_next;

  always_ff @(posedge clk) begin
    if (!rst_n || !fabric_running) begin
      clear_wanted <= 1'b0;
    end else if (snap_capture) begin
      clear_wanted <= snap_clear;
    end else if (clear_now) begin
      clear_wanted <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !fabric_running || snap_capture || clear_now) begin
      copied <= 1'b0;
    end else if (clear_wanted && snap_ack && !snap_req_sync) begin
      copied <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !copied) begin
      copy_wait <= '0;
    end else begin
      copy_wait <= copy_wait + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || snap_capture) begin
      kept_events <= '0;
    end else begin
      kept_events <= kept_events | flag_events;
    end
  end

  // The snapshot is qualified by snap_ack, so it is not reset.
  logic snapshot_gclk;

  ftnr_clock_gate u_snapshot_gate (
    .clk     (clk),
    .enable  (snap_capture),
    .scan_en (scan_en),
    .gclk    (snapshot_gclk)
  );

  always_ff @(posedge snapshot_gclk) begin
    snap_data <= {tap_q, tap_i, flags_seen, frame_count_next};
  end

  // ASSERTIONS

  // The port reset (ftnr.rst_n) gates the checks as well, because rst_n comes
  // from a register of the reset pipeline that holds its power-up value until
  // the first clk edge.
  assert property (@(posedge clk) disable iff (!ftnr.rst_n || !rst_n)
    !cfg_load || ($past(apply_req_sync) && $past(armed)));

  assert property (@(posedge clk) disable iff (!ftnr.rst_n || !rst_n)
    !(cfg_load && $past(cfg_load)));

  assert property (@(posedge clk) disable iff (!ftnr.rst_n || !rst_n)
    !(apply_ack && !$past(apply_ack)) || ($past(apply_req_sync) && $past(settle) == 3'd7));

  assert property (@(posedge clk) disable iff (!ftnr.rst_n || !rst_n)
    !(snap_ack && $past(snap_ack)) || snap_data == $past(snap_data));

  assert property (@(posedge clk) disable iff (!ftnr.rst_n || !rst_n)
    !(snap_capture && clear_wanted && !copied));

endmodule

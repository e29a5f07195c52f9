// AHB-Lite register slave on hclk with the fabric ends of the apply and snapshot handshakes.
module ftnr_ahb_regs (
  input  logic         hclk,
  input  logic         hrst_n,
  input  logic         rst_n,             // core reset, raw port
  input  logic         scan_en,

  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]   ahb_htrans,        // bit 0 only tells SEQ from NONSEQ
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,        // no register is wider than 14 bits
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic [31:0]  ahb_hrdata,

  output logic         apply_req,
  input  logic         apply_ack,
  output logic         snap_req,
  output logic         snap_clear,
  input  logic         snap_ack,
  input  logic [258:0] snap_data,
  input  logic         core_configured,

  output logic [2:0]   cfg_step,
  output logic [24:0]  cfg_target,
  output logic [119:0] cfg_init_i,
  output logic [119:0] cfg_init_q,
  output logic [447:0] cfg_sqtab
);

  localparam logic [9:0]  WORD_CTRL      = 10'h000;
  localparam logic [9:0]  WORD_STATUS    = 10'h001;
  localparam logic [9:0]  WORD_STEP      = 10'h002;
  localparam logic [9:0]  WORD_ID        = 10'h0FF;
  localparam logic [31:0] ID_VALUE       = 32'h4654_4E52;
  localparam logic [9:0]  WORD_REVISION  = 10'h0FE;
  localparam logic [31:0] REVISION_VALUE = 32'h0000_0103;  // release 1.3

  // ADDRESS DECODE

  function automatic logic is_target(input logic [9:0] word);
    return word[9:3] == 7'd1 && word[2:0] < 3'd5;
  endfunction

  function automatic logic is_init_i(input logic [9:0] word);
    return word[9:4] == 6'd1 && word[3:0] < 4'd12;
  endfunction

  function automatic logic is_init_q(input logic [9:0] word);
    return word[9:4] == 6'd2 && word[3:0] < 4'd12;
  endfunction

  function automatic logic is_sqtab(input logic [9:5] word);
    return word == 5'd2;
  endfunction

  function automatic logic is_tap_i(input logic [9:0] word);
    return word[9:4] == 6'd8 && word[3:0] < 4'd12;
  endfunction

  function automatic logic is_tap_q(input logic [9:0] word);
    return word[9:4] == 6'd9 && word[3:0] < 4'd12;
  endfunction

  function automatic logic is_config(input logic [9:0] word);
    return word == WORD_STEP || is_target(word) || is_init_i(word) || is_init_q(word) || is_sqtab(word[9:5]);
  endfunction

  // SYNCHRONIZERS

  logic core_running;
  logic apply_ack_sync;
  logic snap_ack_sync;
  logic configured_sync;

  ftnr_reset_sync u_core_reset_sync (
    .clk              (hclk),
    .other_rst_n      (rst_n),
    .other_rst_n_sync (core_running)
  );

  ftnr_sync u_apply_ack_sync (
    .clk      (hclk),
    .async_in (apply_ack),
    .sync_out (apply_ack_sync)
  );

  ftnr_sync u_snap_ack_sync (
    .clk      (hclk),
    .async_in (snap_ack),
    .sync_out (snap_ack_sync)
  );

  ftnr_sync u_configured_sync (
    .clk      (hclk),
    .async_in (core_configured),
    .sync_out (configured_sync)
  );

  // FABRIC RESET LENGTH

  // The configuration registers clear only at the third low edge of hrst_n in
  // a row. The core may have decided a load just before the request fell, and
  // it reads the registers up to four clk cycles later.
  logic hrst_low_1;                       // low at the last edge
  logic hrst_low_2;                       // low at the last two edges
  logic cfg_clear;

  always_ff @(posedge hclk) begin
    hrst_low_1 <= !hrst_n;
    hrst_low_2 <= hrst_low_1 && !hrst_n;
  end

  assign cfg_clear = !hrst_n && hrst_low_2;

  // ADDRESS PHASE

  logic [9:0] word;
  logic       transfer;
  logic       shape_ok;

  assign word     = ahb_haddr[11:2];
  assign transfer = ahb_hsel && ahb_hready && ahb_htrans[1] && hrst_n;
  assign shape_ok = ahb_hsize == 3'b010 && ahb_haddr[1:0] == 2'b00;

  // DATA PHASE

  logic       data_write;                 // accepted write in its data phase
  logic [9:0] data_word;
  logic       ctrl_write;
  logic       config_write;

  assign ctrl_write   = data_write && data_word == WORD_CTRL;
  assign config_write = data_write && is_config(data_word);

  // APPLY HANDSHAKE

  logic apply_wanted;
  logic apply_pending;                    // STATUS.APPLY_PENDING
  logic modified;                         // STATUS.MODIFIED
  logic apply_accept;
  logic auto_apply;
  logic apply_wanted_next;
  logic apply_req_next;
  logic apply_pending_next;
  logic modified_next;

  assign apply_accept = ctrl_write && ahb_hwdata[0] && !apply_pending;
  // A configuration write in the same cycle wins over the automatic reload,
  // so a half-written configuration is never loaded.
  assign auto_apply   = core_running && !configured_sync && !modified && !apply_pending && !config_write;

  assign apply_wanted_next  = apply_accept || auto_apply || (apply_wanted && !apply_ack_sync);
  assign apply_req_next     = core_running && !apply_ack_sync && (apply_req || apply_wanted);
  assign apply_pending_next = apply_wanted_next || apply_req_next || apply_ack_sync;
  assign modified_next      = config_write || (modified && !apply_accept);

  // APPLY_PENDING is kept as a register of its next value, so the refusal of a
  // configuration write is known at the end of the address phase. The
  // acknowledge term therefore lags the synchronizer by one cycle.
  always_ff @(posedge hclk) begin
    if (!hrst_n) begin
      apply_wanted  <= 1'b0;
      apply_req     <= 1'b0;
      apply_pending <= 1'b0;
      modified      <= 1'b1;
    end else begin
      apply_wanted  <= apply_wanted_next;
      apply_req     <= apply_req_next;
      apply_pending <= apply_pending_next;
      modified      <= modified_next;
    end
  end

  // SNAPSHOT HANDSHAKE

  logic snap_pending;                     // STATUS.SNAPSHOT_PENDING
  logic snap_accept;
  logic snap_copy;
  logic snap_req_next;
  logic snap_pending_next;

  assign snap_accept       = ctrl_write && ahb_hwdata[1] && !snap_pending && core_running;
  assign snap_copy         = snap_req && snap_ack_sync;
  assign snap_req_next     = core_running && !snap_copy && (snap_req || snap_accept);
  assign snap_pending_next = snap_req_next || snap_ack_sync;

  always_ff @(posedge hclk) begin
    if (!hrst_n) begin
      snap_req     <= 1'b0;
      snap_pending <= 1'b0;
    end else begin
      snap_req     <= snap_req_next;
      snap_pending <= snap_pending_next;
    end
  end

  // The clear bit crosses with the request, so it is held until the
  // configuration registers clear, after the core has seen the request fall.
  always_ff @(posedge hclk) begin
    if (cfg_clear) begin
      snap_clear <= 1'b0;
    end else if (snap_accept) begin
      snap_clear <= ahb_hwdata[2];
    end
  end

  // SNAPSHOT REGISTERS

  logic [258:0] snapshot;                 // frame count, flags, taps I, taps Q
  logic         snapshot_gclk;

  ftnr_clock_gate u_snapshot_gate (
    .clk     (hclk),
    .enable  (snap_copy || !hrst_n),
    .scan_en (scan_en),
    .gclk    (snapshot_gclk)
  );

  always_ff @(posedge snapshot_gclk) begin
    snapshot <= hrst_n ? snap_data : '0;
  end

  // CONFIGURATION REGISTERS

  logic [13:0] cfg_wdata;

  assign cfg_wdata = cfg_clear ? 14'd0 : ahb_hwdata[13:0];

  always_ff @(posedge hclk) begin
    if (cfg_clear || (config_write && data_word == WORD_STEP)) begin
      cfg_step <= cfg_wdata[2:0];
    end
  end

  for (genvar i = 0; i < 5; i++) begin : g_target
    logic [4:0] target;

    always_ff @(posedge hclk) begin
      if (cfg_clear || (config_write && data_word == 10'd8 + 10'(i))) begin
        target <= cfg_wdata[4:0];
      end
    end

    assign cfg_target[5*i +: 5] = target;
  end

  for (genvar i = 0; i < 12; i++) begin : g_init
    logic       init_i_gclk;
    logic       init_q_gclk;
    logic [9:0] init_i;
    logic [9:0] init_q;

    ftnr_clock_gate u_init_i_gate (
      .clk     (hclk),
      .enable  (cfg_clear || (config_write && data_word == 10'd16 + 10'(i))),
      .scan_en (scan_en),
      .gclk    (init_i_gclk)
    );

    ftnr_clock_gate u_init_q_gate (
      .clk     (hclk),
      .enable  (cfg_clear || (config_write && data_word == 10'd32 + 10'(i))),
      .scan_en (scan_en),
      .gclk    (init_q_gclk)
    );

    always_ff @(posedge init_i_gclk) begin
      init_i <= cfg_wdata[9:0];
    end

    always_ff @(posedge init_q_gclk) begin
      init_q <= cfg_wdata[9:0];
    end

    assign cfg_init_i[10*i +: 10] = init_i;
    assign cfg_init_q[10*i +: 10] = init_q;
  end

  for (genvar a = 0; a < 32; a++) begin : g_sqtab
    logic        sqtab_gclk;
    logic [13:0] sqtab;

    ftnr_clock_gate u_sqtab_gate (
      .clk     (hclk),
      .enable  (cfg_clear || (config_write && data_word == 10'd64 + 10'(a))),
      .scan_en (scan_en),
      .gclk    (sqtab_gclk)
    );

    always_ff @(posedge sqtab_gclk) begin
      sqtab <= cfg_wdata;
    end

    assign cfg_sqtab[14*a +: 14] = sqtab;
  end

  // REVISION
  // Every bit comes from a tie cell pair, so a metal-only release can change
  // the value without a spare cell.
  logic [31:0] revision;

  ftnr_revision #(
    .VALUE (REVISION_VALUE)
  ) u_revision (
    .value (revision)
  );

  // READ MULTIPLEXER

  // Read data is registered at the end of the address phase. A write in the
  // data phase at that edge is forwarded, and STATUS shows the next state of
  // the handshake flags, so a read right after a write sees its effect.
  logic [31:0] read_value;
  logic [31:0] status_value;

  assign status_value = {snapshot[15:0], 5'd0, snapshot[18:16], 3'd0, core_running,
                         configured_sync, modified_next, snap_pending_next, apply_pending_next};

  always_comb begin
    read_value = '0;

    if (word == WORD_STATUS) begin
      read_value = status_value;
    end
    if (word == WORD_STEP) begin
      read_value[2:0] = cfg_step;
    end
    if (word == WORD_ID) begin
      read_value = ID_VALUE;
    end
    if (word == WORD_REVISION) begin
      read_value = revision;
    end

    for (int i = 0; i < 5; i++) begin
      if (is_target(word) && word[2:0] == 3'(i)) begin
        read_value[4:0] = cfg_target[5*i +: 5];
      end
    end

    for (int i = 0; i < 12; i++) begin
      if (is_init_i(word) && word[3:0] == 4'(i)) begin
        read_value[9:0] = cfg_init_i[10*i +: 10];
      end
      if (is_init_q(word) && word[3:0] == 4'(i)) begin
        read_value[9:0] = cfg_init_q[10*i +: 10];
      end
      if (is_tap_i(word) && word[3:0] == 4'(i)) begin
        read_value[9:0] = snapshot[19 + 10*i +: 10];
      end
      if (is_tap_q(word) && word[3:0] == 4'(i)) begin
        read_value[9:0] = snapshot[139 + 10*i +: 10];
      end
    end

    for (int a = 0; a < 32; a++) begin
      if (is_sqtab(word[9:5]) && word[4:0] == 5'(a)) begin
        read_value[13:0] = cfg_sqtab[14*a +: 14];
      end
    end

    // write forwarding
    if (config_write && data_word == word) begin
      read_value = '0;
      if (word == WORD_STEP) begin
        read_value[2:0] = ahb_hwdata[2:0];
      end
      if (is_target(word)) begin
        read_value[4:0] = ahb_hwdata[4:0];
      end
      if (is_init_i(word) || is_init_q(word)) begin
        read_value[9:0] = ahb_hwdata[9:0];
      end
      if (is_sqtab(word[9:5])) begin
        read_value[13:0] = ahb_hwdata[13:0];
      end
    end
  end

  // RESPONSE

  // A bad size or alignment, or a configuration write while APPLY_PENDING will
  // be 1 in the first data cycle, gets the two-cycle ERROR response.
  logic refuse;

  assign refuse = transfer && (!shape_ok || (ahb_hwrite && is_config(word) && apply_pending_next));

  always_ff @(posedge hclk) begin
    if (!hrst_n) begin
      data_write    <= 1'b0;
      ahb_hreadyout <= 1'b1;
      ahb_hresp     <= 1'b0;
      ahb_hrdata    <= '0;
    end else begin
      data_write    <= transfer && ahb_hwrite && !refuse;
      ahb_hreadyout <= !refuse;
      ahb_hresp     <= refuse || !ahb_hreadyout;
      ahb_hrdata    <= (transfer && !ahb_hwrite && shape_ok) ? read_value : '0;
    end
  end

  always_ff @(posedge hclk) begin
    data_word <= word;
  end

  // ASSERTIONS

  // Configuration registers are stable while the core may read them.
  assert property (@(posedge hclk) disable iff (!hrst_n)
    !(config_write && (apply_req || apply_ack_sync)));

  // A request rises only for a wanted apply, with the acknowledge low.
  assert property (@(posedge hclk) disable iff (!hrst_n)
    !(apply_req && !$past(apply_req)) || ($past(apply_wanted) && !$past(apply_ack_sync)));

  assert property (@(posedge hclk) disable iff (!hrst_n)
    !(snap_req && !$past(snap_req)) || !$past(snap_ack_sync));

  // ERROR is exactly two cycles.
  assert property (@(posedge hclk) disable iff (!hrst_n)
    ahb_hreadyout || ahb_hresp);

  assert property (@(posedge hclk) disable iff (!hrst_n)
    $past(ahb_hreadyout) || (ahb_hreadyout && ahb_hresp));

endmodule

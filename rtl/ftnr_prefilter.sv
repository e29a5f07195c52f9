// Shortening prefilter with a 12-tap FIR per rail and delayed sign-error LMS.
module ftnr_prefilter (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         in_valid,
  input  logic         in_sof,
  input  logic         in_rail,
  input  logic [7:0]   in_sample,
  input  logic [5:0]   in_pilot,
  input  logic         in_bank,
  input  logic         in_load,
  input  logic [2:0]   cfg_step,
  input  logic [24:0]  cfg_target,
  input  logic [119:0] cfg_init_i,
  input  logic [119:0] cfg_init_q,
  output logic         y_valid,
  output logic         y_sof,
  output logic         y_rail,
  output logic         y_bank,
  output logic         y_load,
  output logic [7:0]   y,
  output logic         sat_y_event,
  output logic         sat_tap_event,  // combinational, from registers
  output logic [119:0] tap_i,
  output logic [119:0] tap_q
);

  localparam int TAPS = 12;
  localparam int LINE = TAPS + 1;  // one older sample for the delayed update
  localparam logic [31:0] PILOT_I = 32'h5A827999;
  localparam logic [31:0] PILOT_Q = 32'h6ED9EBA1;

  // DELAY LINES
  logic                  load_now;
  logic [LINE-1:0][7:0]  line_i;
  logic [LINE-1:0][7:0]  line_q;
  logic                  line_i_gclk;
  logic                  line_q_gclk;

  assign load_now = in_load & ~in_rail;

  ftnr_clock_gate u_line_i_gate (
    .clk     (clk),
    .enable  ((in_valid & ~in_rail) | ~rst_n),
    .scan_en (scan_en),
    .gclk    (line_i_gclk)
  );

  ftnr_clock_gate u_line_q_gate (
    .clk     (clk),
    .enable  ((in_valid & in_rail) | ~rst_n),
    .scan_en (scan_en),
    .gclk    (line_q_gclk)
  );

  always_ff @(posedge line_i_gclk) begin
    if (!rst_n)
      line_i <= '0;
    else
      line_i <= {line_i[LINE-2:0], in_sample};
  end

  always_ff @(posedge line_q_gclk) begin
    if (!rst_n)
      line_q <= '0;
    else
      line_q <= {line_q[LINE-2:0], in_sample};
  end

  // CONFIGURATION
  logic [24:0] target;
  logic [2:0]  step;
  logic        config_gclk;

  ftnr_clock_gate u_config_gate (
    .clk     (clk),
    .enable  (load_now | ~rst_n),
    .scan_en (scan_en),
    .gclk    (config_gclk)
  );

  always_ff @(posedge config_gclk) begin
    if (!rst_n) begin
      target <= '0;
      step   <= '0;
    end else begin
      target <= cfg_target;
      step   <= cfg_step;
    end
  end

  // STAGE 1 (E+1)
  logic       s1_valid;
  logic       s1_sof;
  logic       s1_rail;
  logic       s1_bank;
  logic       s1_load;
  logic       s1_adapt;
  logic [4:0] s1_pilot;  // symbols n-4 to n, looked up in E0

  // PILOT LOOKUP (E0)
  // The symbols are looked up in the cycle before the desired-output adder,
  // which holds no other logic, so the adder reads them straight from s1_pilot.
  logic [31:0] pilot_word;
  logic [4:0]  pilot_next;

  assign pilot_word = in_rail ? PILOT_Q : PILOT_I;
  assign pilot_next = 5'(pilot_word >> (in_pilot[4:0] - 5'd4));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s1_sof   <= 1'b0;
      s1_load  <= 1'b0;
      s1_adapt <= 1'b0;
    end else begin
      s1_valid <= in_valid;
      s1_sof   <= in_sof;
      s1_load  <= in_load;
      s1_adapt <= in_valid & ~in_pilot[5] & (in_pilot[4:2] != 3'd0);
    end
  end

  always_ff @(posedge clk) begin
    s1_rail  <= in_rail;
    s1_bank  <= in_bank;
    s1_pilot <= pilot_next;
  end

  // MULTIPLIER OPERANDS (E+1)
  // Both rails read their taps in the rail I cycle, so that the updates of
  // both rails can be written at the same edge. Rail Q keeps its taps for one
  // cycle. A load supplies the initial taps directly.
  logic [TAPS-1:0][17:0] coef_i;
  logic [TAPS-1:0][17:0] coef_q;
  logic [TAPS-1:0][9:0]  tap_operand;
  logic [TAPS-1:0][9:0]  tap_hold_q;
  logic [TAPS-1:0][7:0]  sample_operand;
  logic                  operand_gclk;
  logic                  hold_q_gclk;

  ftnr_clock_gate u_operand_gate (
    .clk     (clk),
    .enable  (in_valid),
    .scan_en (scan_en),
    .gclk    (operand_gclk)
  );

  always_ff @(posedge operand_gclk) begin
    for (int i = 0; i < TAPS; i++) begin
      if (in_rail)
        tap_operand[i] <= tap_hold_q[i];
      else if (load_now)
        tap_operand[i] <= cfg_init_i[10*i +: 10];
      else
        tap_operand[i] <= coef_i[i][17:8];
    end
    sample_operand <= in_rail ? {line_q[TAPS-2:0], in_sample} : {line_i[TAPS-2:0], in_sample};
  end

  ftnr_clock_gate u_hold_q_gate (
    .clk     (clk),
    .enable  (in_valid & ~in_rail),
    .scan_en (scan_en),
    .gclk    (hold_q_gclk)
  );

  always_ff @(posedge hold_q_gclk) begin
    for (int i = 0; i < TAPS; i++) begin
      if (load_now)
        tap_hold_q[i] <= cfg_init_q[10*i +: 10];
      else
        tap_hold_q[i] <= coef_q[i][17:8];
    end
  end

  // MULTIPLY
  logic [TAPS-1:0][17:0] product_next;
  logic [TAPS-1:0][17:0] product;
  logic                  product_gclk;

  always_comb begin
    for (int i = 0; i < TAPS; i++) begin
      logic signed [9:0]  tap;
      logic signed [7:0]  sample;
      logic signed [17:0] wide;
      tap             = tap_operand[i];
      sample          = sample_operand[i];
      wide            = tap * sample;
      product_next[i] = wide;
    end
  end

  ftnr_clock_gate u_product_gate (
    .clk     (clk),
    .enable  (s1_valid),
    .scan_en (scan_en),
    .gclk    (product_gclk)
  );

  always_ff @(posedge product_gclk) begin
    product <= product_next;
  end

  // DESIRED OUTPUT
  logic signed [8:0] desired_next;

  // s1_pilot[4 - i] is symbol n - i
  always_comb begin
    desired_next = '0;
    for (int i = 0; i < 5; i++) begin
      if (s1_pilot[4-i])
        desired_next = desired_next - 9'($signed(target[5*i +: 5]));
      else
        desired_next = desired_next + 9'($signed(target[5*i +: 5]));
    end
    desired_next = desired_next <<< 1;
  end

  // STAGE 2 (E+2)
  logic              s2_valid;
  logic              s2_sof;
  logic              s2_rail;
  logic              s2_bank;
  logic              s2_load;
  logic              s2_adapt;
  logic signed [8:0] s2_desired;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
      s2_sof   <= 1'b0;
      s2_load  <= 1'b0;
      s2_adapt <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
      s2_sof   <= s1_sof;
      s2_load  <= s1_load;
      s2_adapt <= s1_adapt & ~load_now;
    end
  end

  always_ff @(posedge clk) begin
    s2_rail    <= s1_rail;
    s2_bank    <= s1_bank;
    s2_desired <= desired_next;
  end

  // ACCUMULATE
  // The rounding constant of y enters the adder tree.
  logic signed [20:0] sum;

  always_comb begin
    sum = 21'sd128;
    for (int i = 0; i < TAPS; i++)
      sum = sum + 21'($signed(product[i]));
  end

  // STAGE 3 (E+3)
  logic              s3_valid;
  logic              s3_sof;
  logic              s3_rail;
  logic              s3_bank;
  logic              s3_load;
  logic              s3_adapt;
  logic signed [8:0] s3_desired;
  logic [12:0]       s3_rounded;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
      s3_sof   <= 1'b0;
      s3_load  <= 1'b0;
      s3_adapt <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
      s3_sof   <= s2_sof;
      s3_load  <= s2_load;
      s3_adapt <= s2_adapt & ~load_now;
    end
  end

  always_ff @(posedge clk) begin
    s3_rail    <= s2_rail;
    s3_bank    <= s2_bank;
    s3_desired <= s2_desired;
    s3_rounded <= sum[20:8];
  end

  // CLAMP AND ERROR SIGN
  logic signed [7:0] y_next;
  logic              y_clamped;
  logic signed [9:0] error;

  always_comb begin
    y_clamped = 1'b1;
    if ($signed(s3_rounded) > 13'sd127)
      y_next = 8'sd127;
    else if ($signed(s3_rounded) < -13'sd127)
      y_next = -8'sd127;
    else begin
      y_next    = 8'(s3_rounded);
      y_clamped = 1'b0;
    end
    error = 10'(y_next) - 10'(s3_desired);
  end

  // STAGE 4 (E+4)
  logic s4_update;
  logic s4_subtract;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      y_valid     <= 1'b0;
      y_sof       <= 1'b0;
      y_load      <= 1'b0;
      sat_y_event <= 1'b0;
      s4_update   <= 1'b0;
    end else begin
      y_valid     <= s3_valid;
      y_sof       <= s3_sof;
      y_load      <= s3_load;
      sat_y_event <= s3_valid & y_clamped;
      s4_update   <= s3_adapt & ~load_now & (error != 10'sd0);
    end
  end

  always_ff @(posedge clk) begin
    y_rail      <= s3_rail;
    y_bank      <= s3_bank;
    y           <= y_next;
    s4_subtract <= ~error[9];
  end

  // DELAY LINE OF THE UPDATED SLOT
  // The update of slot s is written at E(s)+7 for both rails, between the tap
  // reads of slots s+3 and s+4. By now the line has shifted once more if slot
  // s+1 (in stage 2) is valid. A subtraction stores the scaled sample inverted
  // and adds the carry-in later. A load discards the updates in flight.
  logic [LINE-1:0][7:0]  line_rail;
  logic [TAPS-1:0][14:0] delta_next;
  logic [TAPS-1:0][14:0] delta;
  logic                  delta_gclk;
  logic                  s5_update;
  logic                  s5_subtract;
  logic                  s5_rail;

  assign line_rail = y_rail ? line_q : line_i;

  always_comb begin
    for (int i = 0; i < TAPS; i++) begin
      logic signed [14:0] scaled;
      scaled        = 15'($signed(line_rail[i + 32'(s2_valid)])) <<< step;
      delta_next[i] = s4_subtract ? ~scaled : scaled;
    end
  end

  ftnr_clock_gate u_delta_gate (
    .clk     (clk),
    .enable  (s4_update),
    .scan_en (scan_en),
    .gclk    (delta_gclk)
  );

  always_ff @(posedge delta_gclk) begin
    delta <= delta_next;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      s5_update <= 1'b0;
    else
      s5_update <= s4_update & ~load_now;
  end

  always_ff @(posedge clk) begin
    s5_subtract <= s4_subtract;
    s5_rail     <= y_rail;
  end

  // TAP UPDATE
  // Rail I is added one cycle ahead of rail Q and waits in coef_hold_i.
  logic [TAPS-1:0][17:0] coef_rail;
  logic [TAPS-1:0][17:0] coef_updated;
  logic [TAPS-1:0]       coef_clamped;
  logic [TAPS-1:0][17:0] coef_hold_i;
  logic                  coef_hold_gclk;
  logic                  write_i_next;
  logic                  write_i;
  logic                  write_q;

  assign coef_rail = s5_rail ? coef_q : coef_i;

  always_comb begin
    for (int i = 0; i < TAPS; i++) begin
      logic signed [18:0] total;
      total           = 19'($signed(coef_rail[i])) + 19'($signed(delta[i])) + 19'(s5_subtract);
      coef_clamped[i] = total[18] != total[17];
      if (coef_clamped[i])
        coef_updated[i] = total[18] ? 18'h20000 : 18'h1ffff;
      else
        coef_updated[i] = total[17:0];
    end
  end

  assign write_i_next = s5_update & ~s5_rail & ~load_now;
  assign write_q      = s5_update & s5_rail & ~load_now;

  ftnr_clock_gate u_coef_hold_gate (
    .clk     (clk),
    .enable  (write_i_next),
    .scan_en (scan_en),
    .gclk    (coef_hold_gclk)
  );

  always_ff @(posedge coef_hold_gclk) begin
    coef_hold_i <= coef_updated;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      write_i <= 1'b0;
    else
      write_i <= write_i_next;
  end

  // SATURATION EVENT
  // The updates of slot s-4 are written at E(s)-1, before a load at slot s is
  // known. Their clamps are reported in the cycle after E(s) and dropped if
  // the load follows, because the load discards those updates.
  logic [TAPS-1:0] clamp_taps;
  logic            clamp_i;
  logic            clamp_rail_i;
  logic            clamp_rail_q;
  logic            clamp_seen;

  always_ff @(posedge clk) begin
    clamp_taps <= coef_clamped;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clamp_i      <= 1'b0;
      clamp_rail_i <= 1'b0;
      clamp_rail_q <= 1'b0;
      clamp_seen   <= 1'b0;
    end else begin
      clamp_i      <= write_i_next;
      clamp_rail_i <= clamp_i & (clamp_taps != '0) & ~load_now;
      clamp_rail_q <= write_q;
      clamp_seen   <= clamp_rail_i | (clamp_rail_q & (clamp_taps != '0));
    end
  end

  assign sat_tap_event = clamp_seen & ~load_now;

  // TAP ACCUMULATORS
  // A load writes both rails at E+1.
  logic                  coef_i_gclk;
  logic                  coef_q_gclk;

  ftnr_clock_gate u_coef_i_gate (
    .clk     (clk),
    .enable  (load_now | (write_i & ~load_now) | ~rst_n),
    .scan_en (scan_en),
    .gclk    (coef_i_gclk)
  );

  ftnr_clock_gate u_coef_q_gate (
    .clk     (clk),
    .enable  (load_now | write_q | ~rst_n),
    .scan_en (scan_en),
    .gclk    (coef_q_gclk)
  );

  always_ff @(posedge coef_i_gclk) begin
    for (int i = 0; i < TAPS; i++) begin
      if (!rst_n)
        coef_i[i] <= '0;
      else if (load_now)
        coef_i[i] <= {cfg_init_i[10*i +: 10], 8'd0};
      else
        coef_i[i] <= coef_hold_i[i];
    end
  end

  always_ff @(posedge coef_q_gclk) begin
    for (int i = 0; i < TAPS; i++) begin
      if (!rst_n)
        coef_q[i] <= '0;
      else if (load_now)
        coef_q[i] <= {cfg_init_q[10*i +: 10], 8'd0};
      else
        coef_q[i] <= coef_updated[i];
    end
  end

  // ADAPTED TAPS
  always_comb begin
    for (int i = 0; i < TAPS; i++) begin
      tap_i[10*i +: 10] = coef_i[i][17:8];
      tap_q[10*i +: 10] = coef_q[i][17:8];
    end
  end

endmodule

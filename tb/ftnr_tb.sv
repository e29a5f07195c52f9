`timescale 1ns / 1ps

module ftnr_tb;

  // LIMITS AND CONSTANTS
  localparam int MAX_CLK_EDGES = 1 << 17;
  localparam int MAX_HCLK_EDGES = 1 << 15;
  localparam int LATENCY_ODD = 1559;             // pair accepted at an odd edge
  localparam int LATENCY_EVEN = 1560;            // pair accepted at an even edge
  localparam int STEADY_MIN_PAIRS = 6 * 256;     // six periods of full-rate output
  localparam int REPORT_LIMIT = 10;
  localparam real HCLK_PERIOD_NS = 5.0;
  localparam real HCLK_FIRST_EDGE_NS = 5.5;
  localparam logic [31:0] ID_VALUE = 32'h46544E52;

  // RUN SETTINGS
  string test_name = "workload";
  real period_ns = 1.25;
  int clk_edges;
  int hclk_edges;

  // DUT PORTS
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic smp_valid = 1'b0;
  logic smp_sof = 1'b0;
  logic [7:0] smp_i = '0;
  logic [7:0] smp_q = '0;
  logic llr_valid;
  logic llr_sof;
  logic [5:0] llr_i;
  logic [5:0] llr_q;
  logic hclk = 1'b0;
  logic hrst_n = 1'b0;
  logic ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = '0;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = '0;
  logic [31:0] ahb_hwdata = '0;
  logic ahb_hready;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic [31:0] ahb_hrdata;

  assign ahb_hready = ahb_hreadyout;

  ftnr dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .smp_valid     (smp_valid),
    .smp_sof       (smp_sof),
    .smp_i         (smp_i),
    .smp_q         (smp_q),
    .llr_valid     (llr_valid),
    .llr_sof       (llr_sof),
    .llr_i         (llr_i),
    .llr_q         (llr_q),
    .hclk          (hclk),
    .hrst_n        (hrst_n),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .scan_en       (1'b0),
    .scan_in       ('0),
    .scan_out      ()
  );

  // CASE FILES
  // The top bit of every word is set before loading, so a word that the file
  // does not reach can be told from data.
  logic [32:0] length_words [0:2];
  logic [23:0] core_in_words [0:MAX_CLK_EDGES-1];
  logic [23:0] core_out_words [0:MAX_CLK_EDGES-1];
  logic [63:0] fab_in_words [0:MAX_HCLK_EDGES-1];
  logic [71:0] fab_out_words [0:MAX_HCLK_EDGES-1];

  // ERROR COUNTS
  int core_mismatches = 0;
  int fab_mismatches = 0;
  int check_errors = 0;
  int setup_errors = 0;
  int core_compared = 0;
  int fab_compared = 0;
  int core_skipped = 0;
  int fab_skipped = 0;

  function automatic void setup_error(string message);
    setup_errors++;
    if (setup_errors <= REPORT_LIMIT)
      $display("SETUP ERROR: %s", message);
  endfunction

  function automatic void check_error(string message);
    check_errors++;
    if (check_errors <= REPORT_LIMIT)
      $display("CHECK %s", message);
  endfunction

  // LLR MONITOR STATE
  int pending_accepted[$];         // absolute edge of each pair waiting for its LLR
  int pending_latency[$];          // its required latency
  bit pending_sof[$];
  bit core_reset_seen = 1'b0;
  bit core_reset_previous = 1'b0;
  bit pair_previous = 1'b0;
  int release_edge = 0;
  int llr_count = 0;
  int latency_max = 0;
  int latency_odd_count = 0;
  int latency_even_count = 0;
  int last_llr_edge = -10;
  int run_pairs = 0;
  real run_start_ns = 0.0;
  int steady_pairs = 0;
  real steady_span_ns = 0.0;

  // AHB MONITOR STATE
  bit fab_reset_seen = 1'b0;
  bit fab_reset_previous = 1'b0;
  bit data_phase = 1'b0;           // a transfer was accepted at the previous edge
  bit data_read = 1'b0;
  bit data_write = 1'b0;
  bit data_error_expected = 1'b0;
  bit data_okay_expected = 1'b0;
  bit [11:0] data_address = '0;
  bit error_first_previous = 1'b0;
  bit error_read_previous = 1'b0;
  int fab_reset_length = 0;
  int transfers_accepted = 0;
  int errors_seen = 0;
  int readbacks_checked = 0;
  logic [31:0] register_shadow [0:1023];      // configuration registers as written
  bit register_known [0:1023];

  // PLUSARGS AND LOADING
  // Loads one case folder from clk edge clk_base and hclk edge hclk_base on.
  function automatic bit load_case(string name, int clk_base, int hclk_base, output int clk_count, output int hclk_count);
    string folder = {"tests/cases/", name};
    int clk_end;
    int hclk_end;
    bit ok = 1'b1;

    for (int index = 0; index < 3; index++)
      length_words[index] = {1'b1, 32'h0};
    $readmemh({folder, "/length.hex"}, length_words);
    if (length_words[0][32] || length_words[1][32] || !length_words[2][32]) begin
      setup_error({folder, "/length.hex must hold exactly two words"});
      return 1'b0;
    end
    clk_count = int'(length_words[0][31:0]);
    hclk_count = int'(length_words[1][31:0]);
    clk_end = clk_base + clk_count;
    hclk_end = hclk_base + hclk_count;
    if (clk_count < 1 || clk_end > MAX_CLK_EDGES) begin
      setup_error($sformatf("%s: clk edges %0d to %0d are outside 0..%0d", name, clk_base, clk_end - 1, MAX_CLK_EDGES - 1));
      ok = 1'b0;
    end
    if (hclk_count < 1 || hclk_end > MAX_HCLK_EDGES) begin
      setup_error($sformatf("%s: hclk edges %0d to %0d are outside 0..%0d", name, hclk_base, hclk_end - 1, MAX_HCLK_EDGES - 1));
      ok = 1'b0;
    end
    if (!ok)
      return 1'b0;

    $readmemh({folder, "/core_in.hex"}, core_in_words, clk_base);
    $readmemh({folder, "/core_out.hex"}, core_out_words, clk_base);
    $readmemh({folder, "/fab_in.hex"}, fab_in_words, hclk_base);
    $readmemh({folder, "/fab_out.hex"}, fab_out_words, hclk_base);

    // Each file must hold exactly the number of lines in length.hex.
    if (core_in_words[clk_end-1][23] || (clk_end < MAX_CLK_EDGES && !core_in_words[clk_end][23]))
      ok = 1'b0;
    if (core_out_words[clk_end-1][23] || (clk_end < MAX_CLK_EDGES && !core_out_words[clk_end][23]))
      ok = 1'b0;
    if (fab_in_words[hclk_end-1][63] || (hclk_end < MAX_HCLK_EDGES && !fab_in_words[hclk_end][63]))
      ok = 1'b0;
    if (fab_out_words[hclk_end-1][71] || (hclk_end < MAX_HCLK_EDGES && !fab_out_words[hclk_end][71]))
      ok = 1'b0;
    if (!ok)
      setup_error($sformatf("a file in %s does not hold %0d clk or %0d hclk lines", folder, clk_count, hclk_count));
    return ok;
  endfunction

  // +test may name several cases, separated by commas, which are played back
  // to back. Each case starts in both resets, so it sees the one before only
  // as its start state. A case has one hclk edge fewer than a quarter of its
  // clk edges, so one hclk edge in fabric reset joins two cases and keeps the
  // clock phases of the next case as its model has them.
  function automatic bit load_words();
    string names[$];
    int first = 0;
    int clk_count;
    int hclk_count;
    bit ok = 1'b0;

    for (int index = 0; index < MAX_CLK_EDGES; index++) begin
      core_in_words[index] = 24'h800000;
      core_out_words[index] = 24'h800000;
    end
    for (int index = 0; index < MAX_HCLK_EDGES; index++) begin
      fab_in_words[index] = 64'h8000_0000_0000_0000;
      fab_out_words[index] = 72'h80_0000_0000_0000_0000;
    end

    for (int index = 0; index <= test_name.len(); index++)
      if (index == test_name.len() || test_name.getc(index) == ",") begin
        names.push_back(test_name.substr(first, index - 1));
        first = index + 1;
      end

    clk_edges = 0;
    hclk_edges = 0;
    foreach (names[position]) begin
      if (position > 0) begin
        if (clk_edges % 4 != 0 || hclk_edges != clk_edges / 4 - 1) begin
          setup_error($sformatf("%s: %0d clk and %0d hclk edges cannot be followed by another case",
                                names[position - 1], clk_edges, hclk_edges));
          return 1'b0;
        end
        fab_in_words[hclk_edges] = '0;
        fab_out_words[hclk_edges] = '0;
        hclk_edges++;
      end
      if (!load_case(names[position], clk_edges, hclk_edges, clk_count, hclk_count))
        return 1'b0;
      clk_edges += clk_count;
      hclk_edges += hclk_count;
    end

    // Core reset must be asserted at some edge, and the fabric reset too.
    for (int index = 0; index < clk_edges; index++)
      if (!core_in_words[index][18])
        ok = 1'b1;
    if (!ok)
      setup_error("the case never asserts rst_n");
    for (int index = 0; index < hclk_edges; index++)
      if (!fab_in_words[index][52])
        return ok;
    setup_error("the case never asserts hrst_n");
    return 1'b0;
  endfunction

  // CLOCKS
  task automatic run_clk();
    real half = period_ns / 2.0;
    #(period_ns);
    forever begin
      clk = 1'b1;
      #(half);
      clk = 1'b0;
      #(half);
    end
  endtask

  task automatic run_hclk();
    #(HCLK_FIRST_EDGE_NS);
    forever begin
      hclk = 1'b1;
      #(HCLK_PERIOD_NS / 2.0);
      hclk = 1'b0;
      #(HCLK_PERIOD_NS / 2.0);
    end
  endtask

  // WATCHDOG
  task automatic run_watchdog();
    real limit_ns = (clk_edges + 8) * period_ns;
    if (HCLK_FIRST_EDGE_NS + (hclk_edges + 2) * HCLK_PERIOD_NS > limit_ns)
      limit_ns = HCLK_FIRST_EDGE_NS + (hclk_edges + 2) * HCLK_PERIOD_NS;
    #(limit_ns + 100.0);
    $display("WATCHDOG: the run did not finish by %0.1f ns", $realtime);
    $display("BENCH FAIL: watchdog");
    $finish;
  endtask

  // CORE DOMAIN
  function automatic void drive_core(int edge_index);
    logic [23:0] word = core_in_words[edge_index];
    rst_n = word[18];
    smp_valid = word[17];
    smp_sof = word[16];
    smp_i = word[15:8];
    smp_q = word[7:0];
  endfunction

  // Nothing is judged before the first reset of a domain has acted, since
  // gate-level runs start from random register contents.
  function automatic void compare_core(int edge_index);
    logic [23:0] word = core_out_words[edge_index];
    logic [13:0] got = {llr_valid, llr_sof, llr_i, llr_q};

    if (!word[15])
      return;
    if (!core_reset_seen) begin
      core_skipped++;
      return;
    end
    core_compared++;
    if (got !== word[13:0]) begin
      core_mismatches++;
      if (core_mismatches <= REPORT_LIMIT)
        $display("MISMATCH clk edge %0d (%0.3f ns): expected valid %b sof %b i %0d q %0d, got valid %b sof %b i %0d q %0d",
                 edge_index, $realtime, word[13], word[12], $signed(word[11:6]), $signed(word[5:0]),
                 llr_valid, llr_sof, $signed(llr_i), $signed(llr_q));
    end
  endfunction

  // Outputs sampled at edge_index come from edge_index-1, inputs are those
  // sampled at edge_index.
  function automatic void monitor_core(int edge_index);
    logic [23:0] word = core_in_words[edge_index];
    bit reset_now = !word[18];
    bit pair_now = word[17] && word[18];
    int accepted;
    int latency;
    bit sof;

    if (core_reset_seen) begin
      // Reduction XOR in place of $isunknown, which Icarus gets wrong on a concatenation
      if ((^{llr_valid, llr_sof, llr_i, llr_q}) === 1'bx)
        check_error($sformatf("clk edge %0d: LLR output is unknown (%b %b %b %b)", edge_index, llr_valid, llr_sof, llr_i, llr_q));
      if (!llr_valid && {llr_sof, llr_i, llr_q} != '0)
        check_error($sformatf("clk edge %0d: llr_valid is 0 but sof %b i %b q %b", edge_index, llr_sof, llr_i, llr_q));
      if (llr_i == 6'b100000 || llr_q == 6'b100000)
        check_error($sformatf("clk edge %0d: LLR outside [-31, 31] (i %0d q %0d)", edge_index, $signed(llr_i), $signed(llr_q)));
      if (core_reset_previous && {llr_valid, llr_sof, llr_i, llr_q} != '0)
        check_error($sformatf("clk edge %0d: outputs not 0 after a reset edge", edge_index));

      // Latency of every LLR, pairs in arrival order
      if (pending_accepted.size() > 0 && !llr_valid) begin
        if (pending_accepted[0] + pending_latency[0] < edge_index) begin
          check_error($sformatf("clk edge %0d: no LLR for the pair accepted at edge %0d (due at edge %0d)",
                                edge_index, pending_accepted[0], pending_accepted[0] + pending_latency[0]));
          void'(pending_accepted.pop_front());
          void'(pending_latency.pop_front());
          void'(pending_sof.pop_front());
        end
      end
      if (llr_valid) begin
        if (pending_accepted.size() == 0) begin
          check_error($sformatf("clk edge %0d: LLR with no accepted pair waiting", edge_index));
        end else begin
          accepted = pending_accepted.pop_front();
          latency = pending_latency.pop_front();
          sof = pending_sof.pop_front();
          llr_count++;
          if (edge_index - accepted > latency_max)
            latency_max = edge_index - accepted;
          if (edge_index - accepted != latency)
            check_error($sformatf("clk edge %0d: latency %0d for the pair accepted at edge %0d, expected %0d",
                                  edge_index, edge_index - accepted, accepted, latency));
          else if (latency == LATENCY_ODD)
            latency_odd_count++;
          else
            latency_even_count++;
          if (llr_sof !== sof)
            check_error($sformatf("clk edge %0d: llr_sof %b, the pair accepted at edge %0d had sof %b",
                                  edge_index, llr_sof, accepted, sof));
        end

        // Full-rate stretch
        if (last_llr_edge == edge_index - 2) begin
          run_pairs++;
        end else begin
          run_pairs = 1;
          run_start_ns = $realtime;
        end
        last_llr_edge = edge_index;
        if (run_pairs > steady_pairs) begin
          steady_pairs = run_pairs;
          steady_span_ns = $realtime - run_start_ns;
        end
      end
    end

    // Inputs at this edge
    if (reset_now) begin
      core_reset_seen = 1'b1;
      pending_accepted.delete();
      pending_latency.delete();
      pending_sof.delete();
      pair_previous = 1'b0;
      last_llr_edge = -10;
    end else begin
      if (core_reset_previous)
        release_edge = edge_index;
      if (core_reset_seen && pair_now && !pair_previous) begin
        pending_accepted.push_back(edge_index);
        pending_latency.push_back(((edge_index - release_edge) % 2 == 1) ? LATENCY_ODD : LATENCY_EVEN);
        pending_sof.push_back(word[16]);
      end
      pair_previous = pair_now;
    end
    core_reset_previous = reset_now;
  endfunction

  task automatic run_core();
    real drive_delay = period_ns / 4.0;
    real sample_lead = period_ns / 8.0;

    drive_core(0);
    #(period_ns - sample_lead);
    for (int edge_index = 0; edge_index < clk_edges; edge_index++) begin
      compare_core(edge_index);
      monitor_core(edge_index);
      @(posedge clk);
      if (edge_index + 1 < clk_edges) begin
        #(drive_delay);
        drive_core(edge_index + 1);
        #(period_ns - drive_delay - sample_lead);
      end
    end
  endtask

  // FABRIC DOMAIN
  // Bits of each address that may read 1, 0 for unmapped addresses.
  function automatic logic [31:0] readable_bits(logic [11:0] address);
    if (address == 12'h000)
      return 32'h0;
    if (address == 12'h004)
      return 32'hFFFF_071F;
    if (address == 12'h008)
      return 32'h7;
    if (address >= 12'h020 && address <= 12'h030)
      return 32'h1F;
    if (address >= 12'h040 && address <= 12'h06C)
      return 32'h3FF;
    if (address >= 12'h080 && address <= 12'h0AC)
      return 32'h3FF;
    if (address >= 12'h100 && address <= 12'h17C)
      return 32'h3FFF;
    if (address >= 12'h200 && address <= 12'h22C)
      return 32'h3FF;
    if (address >= 12'h240 && address <= 12'h26C)
      return 32'h3FF;
    if (address == 12'h3FC)
      return 32'hFFFF_FFFF;
    if (address == 12'h3F8)
      return 32'h0000_FFFF;
    return 32'h0;
  endfunction

  function automatic bit configuration_address(logic [11:0] address);
    return address == 12'h008
        || (address >= 12'h020 && address <= 12'h030)
        || (address >= 12'h040 && address <= 12'h06C)
        || (address >= 12'h080 && address <= 12'h0AC)
        || (address >= 12'h100 && address <= 12'h17C);
  endfunction

  function automatic void drive_fabric(int edge_index);
    logic [63:0] word = fab_in_words[edge_index];
    hrst_n = word[52];
    ahb_hsel = word[51];
    ahb_htrans = word[51] ? 2'b10 : 2'b00;
    ahb_hwrite = word[50];
    ahb_hsize = word[49:47];
    ahb_haddr = word[43:32];
  endfunction

  function automatic void compare_fabric(int edge_index);
    logic [71:0] word = fab_out_words[edge_index];
    logic [31:0] mask = word[31:0];
    bit bad = 1'b0;

    if (!word[67] && mask == '0)
      return;
    if (!fab_reset_seen) begin
      fab_skipped++;
      return;
    end
    fab_compared++;
    if (word[67] && {ahb_hreadyout, ahb_hresp} !== word[66:65])
      bad = 1'b1;
    if (((ahb_hrdata ^ word[63:32]) & mask) !== '0)
      bad = 1'b1;
    if (bad) begin
      fab_mismatches++;
      if (fab_mismatches <= REPORT_LIMIT)
        $display("MISMATCH hclk edge %0d (%0.3f ns): expected hreadyout %b hresp %b (checked %b) hrdata %08h mask %08h, got hreadyout %b hresp %b hrdata %08h",
                 edge_index, $realtime, word[66], word[65], word[67], word[63:32], mask,
                 ahb_hreadyout, ahb_hresp, ahb_hrdata);
    end
  endfunction

  // Returns 1 when the address phase of this edge is accepted.
  function automatic bit monitor_fabric(int edge_index);
    logic [63:0] word = fab_in_words[edge_index];
    bit reset_now = !word[52];
    bit transfer = word[51];
    bit write = word[50];
    logic [2:0] size = word[49:47];
    logic [11:0] address = word[43:32];
    bit error_first = ahb_hreadyout === 1'b0 && ahb_hresp === 1'b1;
    bit accepted;

    if (fab_reset_seen) begin
      if ((^{ahb_hreadyout, ahb_hresp, ahb_hrdata}) === 1'bx)
        check_error($sformatf("hclk edge %0d: AHB output is unknown (%b %b %h)", edge_index, ahb_hreadyout, ahb_hresp, ahb_hrdata));

      if (fab_reset_previous) begin
        if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0 || ahb_hrdata !== '0)
          check_error($sformatf("hclk edge %0d: in fabric reset, hreadyout %b hresp %b hrdata %08h", edge_index, ahb_hreadyout, ahb_hresp, ahb_hrdata));
      end else begin
        // Two-cycle ERROR and no wait states
        if (error_first_previous && !(ahb_hreadyout === 1'b1 && ahb_hresp === 1'b1))
          check_error($sformatf("hclk edge %0d: second ERROR cycle has hreadyout %b hresp %b", edge_index, ahb_hreadyout, ahb_hresp));
        if (ahb_hreadyout === 1'b0 && !error_first)
          check_error($sformatf("hclk edge %0d: wait state with hresp 0", edge_index));
        if (error_first && !data_phase)
          check_error($sformatf("hclk edge %0d: ERROR outside a data phase", edge_index));
        if (ahb_hreadyout === 1'b1 && ahb_hresp === 1'b1 && !error_first_previous)
          check_error($sformatf("hclk edge %0d: hresp 1 with hreadyout 1 not after an ERROR first cycle", edge_index));

        // Response required by the transfer kind
        if (data_phase && data_error_expected && !error_first)
          check_error($sformatf("hclk edge %0d: transfer at %03h (non-word or unaligned) did not get ERROR", edge_index, data_address));
        if (data_phase && data_okay_expected && ahb_hresp !== 1'b0)
          check_error($sformatf("hclk edge %0d: transfer at %03h got ERROR", edge_index, data_address));

        // Read data only in read data phases, and only listed bits
        if (ahb_hrdata != '0 && !(data_phase && data_read) && !error_read_previous)
          check_error($sformatf("hclk edge %0d: hrdata %08h outside a read data phase", edge_index, ahb_hrdata));
        if (data_phase && data_read && data_okay_expected) begin
          if ((ahb_hrdata & ~readable_bits(data_address)) != '0)
            check_error($sformatf("hclk edge %0d: read of %03h returned %08h, unlisted bits set", edge_index, data_address, ahb_hrdata));
          if (data_address == 12'h3FC && ahb_hrdata !== ID_VALUE)
            check_error($sformatf("hclk edge %0d: ID read %08h", edge_index, ahb_hrdata));
          if (configuration_address(data_address) && register_known[data_address[11:2]])
            readbacks_checked++;
          if (configuration_address(data_address) && register_known[data_address[11:2]]
              && ahb_hrdata !== register_shadow[data_address[11:2]])
            check_error($sformatf("hclk edge %0d: read of %03h returned %08h, written %08h", edge_index, data_address,
                                  ahb_hrdata, register_shadow[data_address[11:2]]));
        end
      end
    end

    // A configuration write with OKAY takes effect at the end of its data phase
    if (!reset_now && data_phase && data_write && !data_error_expected && configuration_address(data_address)
        && ahb_hreadyout === 1'b1 && ahb_hresp === 1'b0) begin
      register_shadow[data_address[11:2]] = ahb_hwdata & readable_bits(data_address);
      register_known[data_address[11:2]] = 1'b1;
    end

    // Registers are known to be 0 after a fabric reset of at least three edges
    if (reset_now) begin
      fab_reset_length++;
      for (int index = 0; index < 1024; index++)
        register_known[index] = 1'b0;
    end else if (fab_reset_previous) begin
      for (int index = 0; index < 1024; index++) begin
        register_shadow[index] = '0;
        register_known[index] = fab_reset_length >= 3;
      end
      fab_reset_length = 0;
    end

    // Address phase at this edge
    if (fab_reset_seen && transfer && !reset_now && ahb_hreadyout !== 1'b1)
      setup_error($sformatf("hclk edge %0d: the case puts an address phase where hreadyout is 0", edge_index));
    accepted = transfer && !reset_now && ahb_hreadyout === 1'b1;
    transfers_accepted += int'(accepted && fab_reset_seen);
    errors_seen += int'(error_first && fab_reset_seen);
    error_read_previous = error_first && data_read;
    error_first_previous = error_first && !reset_now;
    if (!error_first) begin
      data_phase = accepted;
      data_read = accepted && !write;
      data_write = accepted && write;
      data_address = address;
      data_error_expected = accepted && (size != 3'b010 || address[1:0] != 2'b00);
      data_okay_expected = accepted && !data_error_expected && !(write && configuration_address(address));
    end else begin
      data_phase = 1'b0;
    end
    if (reset_now) begin
      fab_reset_seen = 1'b1;
      data_phase = 1'b0;
      data_read = 1'b0;
      data_write = 1'b0;
    end
    fab_reset_previous = reset_now;
    return accepted;
  endfunction

  task automatic run_fabric();
    real drive_delay = 1.0;
    real sample_lead = 1.0;

    drive_fabric(0);
    #(HCLK_FIRST_EDGE_NS - sample_lead);
    for (int edge_index = 0; edge_index < hclk_edges; edge_index++) begin
      bit accepted;
      compare_fabric(edge_index);
      accepted = monitor_fabric(edge_index);
      @(posedge hclk);
      if (edge_index + 1 < hclk_edges) begin
        #(drive_delay);
        if (accepted)
          ahb_hwdata = fab_in_words[edge_index][31:0];
        drive_fabric(edge_index + 1);
        #(HCLK_PERIOD_NS - drive_delay - sample_lead);
      end
    end
  endtask

  // REPORT
  task automatic report();
    int total;
    real throughput;

    $display("summary: test %s, period %0.4f ns, %0d clk edges (%0d compared), %0d hclk edges (%0d compared)",
             test_name, period_ns, clk_edges, core_compared, hclk_edges, fab_compared);
    $display("summary: %0d LLR pairs seen, latency checked %0d odd and %0d even, %0d pairs still in flight at the end",
             llr_count, latency_odd_count, latency_even_count, pending_accepted.size());
    $display("summary: %0d AHB transfers, %0d ERROR responses, %0d reads checked against the written value",
             transfers_accepted, errors_seen, readbacks_checked);
    $display("summary: mismatches %0d clk, %0d hclk, %0d check errors, %0d setup errors",
             core_mismatches, fab_mismatches, check_errors, setup_errors);
    if (core_skipped + fab_skipped > 0)
      $display("note: %0d clk and %0d hclk edges marked for checking come before the first reset of their domain and were not compared",
               core_skipped, fab_skipped);

    if (core_compared == 0)
      setup_error("no clk edge is compared");
    if (fab_compared == 0)
      setup_error("no hclk edge is compared");
    if (test_name == "workload" && steady_pairs < STEADY_MIN_PAIRS)
      setup_error($sformatf("the workload has %0d full-rate pairs in a row, fewer than %0d", steady_pairs, STEADY_MIN_PAIRS));

    // Span rounded to whole picoseconds, so full rate gives an exact quotient.
    if (steady_pairs >= 256) begin
      throughput = (steady_pairs - 1) * 1.0e6 / $rtoi(steady_span_ns * 1000.0 + 0.5);
      $display("steady stretch: %0d LLR pairs over %0.3f ns", steady_pairs, steady_span_ns);
      $display("FIGURE throughput_msps %0.3f", throughput);
    end
    if (llr_count > 0)
      $display("FIGURE latency_cycles %0d", latency_max);

    total = core_mismatches + fab_mismatches + check_errors + setup_errors;
    if (total == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d mismatches", total);
  endtask

  // MAIN
  // Each domain runs in its own initial block and no fork is used, because
  // a fork inside a long process does not survive function splitting in the
  // generated C++.
  bit loaded = 1'b0;
  bit core_done = 1'b0;
  bit fabric_done = 1'b0;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("period_ns=%f", period_ns));
    $display("run: test %s, clk period %0.4f ns, cases from tests/cases", test_name, period_ns);

    if (period_ns <= 0.0) begin
      $display("BENCH FAIL: clk period %0.4f ns", period_ns);
      $finish;
    end else if (!load_words()) begin
      $display("BENCH FAIL: the case could not be loaded");
      $finish;
    end else begin
      loaded = 1'b1;
    end
  end

  initial begin
    wait (loaded);
    run_clk();
  end

  initial begin
    wait (loaded);
    run_hclk();
  end

  initial begin
    wait (loaded);
    run_watchdog();
  end

  initial begin
    wait (loaded);
    run_core();
    core_done = 1'b1;
  end

  initial begin
    wait (loaded);
    run_fabric();
    fabric_done = 1'b1;
  end

  initial begin
    wait (core_done && fabric_done);
    report();
    $finish;
  end

endmodule

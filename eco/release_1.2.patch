--- a/rtl/ftnr_ahb_regs.sv
+++ b/rtl/ftnr_ahb_regs.sv
@@ -38,6 +38,8 @@
   localparam logic [9:0]  WORD_STEP   = 10'h002;
   localparam logic [9:0]  WORD_ID     = 10'h0FF;
   localparam logic [31:0] ID_VALUE    = 32'h4654_4E52;
+  localparam logic [9:0]  WORD_REVISION  = 10'h0FE;
+  localparam logic [31:0] REVISION_VALUE = 32'h0000_0102;  // release 1.2
 
   // ADDRESS DECODE
 
@@ -321,6 +323,9 @@
     if (word == WORD_ID) begin
       read_value = ID_VALUE;
     end
+    if (word == WORD_REVISION) begin
+      read_value = REVISION_VALUE;
+    end
 
     for (int i = 0; i < 5; i++) begin
       if (is_target(word) && word[2:0] == 3'(i)) begin
--- a/rtl/ftnr_prefilter.sv
+++ b/rtl/ftnr_prefilter.sv
@@ -28,8 +28,8 @@
 
   localparam int TAPS = 12;
   localparam int LINE = TAPS + 1;  // one older sample for the delayed update
-  localparam logic [31:0] PILOT_I = 32'h9E3779B9;
-  localparam logic [31:0] PILOT_Q = 32'h7F4A7C15;
+  localparam logic [31:0] PILOT_I = 32'h5A827999;
+  localparam logic [31:0] PILOT_Q = 32'h6ED9EBA1;
 
   // DELAY LINES
   logic                  load_now;
@@ -97,7 +97,16 @@
   logic       s1_bank;
   logic       s1_load;
   logic       s1_adapt;
-  logic [4:0] s1_pilot;
+  logic [4:0] s1_pilot;  // symbols n-4 to n, looked up in E0
+
+  // PILOT LOOKUP (E0)
+  // The symbols are looked up a cycle ahead of the adder, which then reads
+  // them straight from s1_pilot. Stage E+1 has no slack for the lookup.
+  logic [31:0] pilot_word;
+  logic [4:0]  pilot_next;
+
+  assign pilot_word = in_rail ? PILOT_Q : PILOT_I;
+  assign pilot_next = 5'(pilot_word >> (in_pilot[4:0] - 5'd4));
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -116,7 +125,7 @@
   always_ff @(posedge clk) begin
     s1_rail  <= in_rail;
     s1_bank  <= in_bank;
-    s1_pilot <= in_pilot[4:0];
+    s1_pilot <= pilot_next;
   end
 
   // MULTIPLIER OPERANDS (E+1)
@@ -195,18 +204,13 @@
   end
 
   // DESIRED OUTPUT
-  logic [31:0]       pilot_word;
-  logic [4:0]        pilot_bits;
   logic signed [8:0] desired_next;
 
-  assign pilot_word = s1_rail ? PILOT_Q : PILOT_I;
-
-  // pilot_bits[4 - i] is symbol n - i
+  // s1_pilot[4 - i] is symbol n - i
   always_comb begin
-    pilot_bits   = 5'(pilot_word >> (s1_pilot - 5'd4));
     desired_next = '0;
     for (int i = 0; i < 5; i++) begin
-      if (pilot_bits[4-i])
+      if (s1_pilot[4-i])
         desired_next = desired_next - 9'($signed(target[5*i +: 5]));
       else
         desired_next = desired_next + 9'($signed(target[5*i +: 5]));
--- a/tb/ftnr_tb.sv
+++ b/tb/ftnr_tb.sv
@@ -143,7 +143,7 @@
   // PLUSARGS AND LOADING
   // Loads one case folder from clk edge clk_base and hclk edge hclk_base on.
   function automatic bit load_case(string name, int clk_base, int hclk_base, output int clk_count, output int hclk_count);
-    string folder = {"tests/cases/", name};
+    string folder = {"tests/cases/release_1.2/", name};
     int clk_end;
     int hclk_end;
     bit ok = 1'b1;
@@ -443,6 +443,8 @@
       return 32'h3FF;
     if (address == 12'h3FC)
       return 32'hFFFF_FFFF;
+    if (address == 12'h3F8)
+      return 32'h0000_FFFF;
     return 32'h0;
   endfunction
 
@@ -662,7 +664,7 @@
   initial begin
     void'($value$plusargs("test=%s", test_name));
     void'($value$plusargs("period_ns=%f", period_ns));
-    $display("run: test %s, clk period %0.4f ns, cases from tests/cases", test_name, period_ns);
+    $display("run: test %s, clk period %0.4f ns, cases from tests/cases/release_1.2", test_name, period_ns);
 
     if (period_ns <= 0.0) begin
       $display("BENCH FAIL: clk period %0.4f ns", period_ns);

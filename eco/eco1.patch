diff --git a/model/jerez_model.py b/model/jerez_model.py
index 9c3c172..d11cdb0 100644
--- a/model/jerez_model.py
+++ b/model/jerez_model.py
@@ -43,7 +43,8 @@ def bitrev7(i):
 
 
 def saturate16(value):
-    return max(-32768, min(32767, value))
+    """Symmetric output range, so that every output word can be negated in 16 bits."""
+    return max(-32767, min(32767, value))
 
 
 # Twiddles
diff --git a/rtl/jerez_lane_sum.v b/rtl/jerez_lane_sum.v
index 29c6a38..a7bceeb 100644
--- a/rtl/jerez_lane_sum.v
+++ b/rtl/jerez_lane_sum.v
@@ -99,12 +99,16 @@ module jerez_lane_sum (
     end
 
     // Saturation and range
+    // The range is symmetric, so -32768 leaves as -32767 and every output has a 16-bit negation.
+    // A sum of -32768 already carries the limit's upper 15 bits and only needs bit 0 set.
     wire overflow_re = (sum_re[19:15] != {5{sum_re[19]}});
     wire overflow_im = (sum_im[19:15] != {5{sum_im[19]}});
-    wire [15:0] limit_re = {sum_re[19], {15{~sum_re[19]}}};
-    wire [15:0] limit_im = {sum_im[19], {15{~sum_im[19]}}};
-    wire [15:0] bin_re = overflow_re ? limit_re : sum_re[15:0];
-    wire [15:0] bin_im = overflow_im ? limit_im : sum_im[15:0];
+    wire negative_edge_re = ~overflow_re & sum_re[15] & ~(|sum_re[14:0]);
+    wire negative_edge_im = ~overflow_im & sum_im[15] & ~(|sum_im[14:0]);
+    wire [15:0] limit_re = {sum_re[19], {14{~sum_re[19]}}, 1'b1};
+    wire [15:0] limit_im = {sum_im[19], {14{~sum_im[19]}}, 1'b1};
+    wire [15:0] bin_re = overflow_re ? limit_re : {sum_re[15:1], sum_re[0] | negative_edge_re};
+    wire [15:0] bin_im = overflow_im ? limit_im : {sum_im[15:1], sum_im[0] | negative_edge_im};
 
     assign result_valid = valid_pipe[4];
     assign result_subband = subband_pipe[4];
diff --git a/tb/jerez_ref.sv b/tb/jerez_ref.sv
index 9bf60b4..af3a68e 100644
--- a/tb/jerez_ref.sv
+++ b/tb/jerez_ref.sv
@@ -53,9 +53,10 @@ package jerez_ref;
     return value >= -32768 && value <= 32767;
   endfunction
 
+  // Symmetric output range, -32768 leaves as -32767
   function automatic int saturate16(longint value);
     if (value > 32767) return 32767;
-    if (value < -32768) return -32768;
+    if (value < -32767) return -32767;
     return int'(value);
   endfunction
 
@@ -159,9 +160,10 @@ package jerez_ref;
     end
   endfunction
 
-  // One output bin (s, v) from the spectrum, descriptor and coefficient word
-  function automatic bit [31:0] output_bin(ref block_t spec_re, ref block_t spec_im, input bit [39:0] desc,
-                                           input int s, input int v, input bit [191:0] word, input bit image_half);
+  // Rounded sums of output bin (s, v) before saturation
+  function automatic void rounded_sums(ref block_t spec_re, ref block_t spec_im, input bit [39:0] desc, input int s,
+                                       input int v, input bit [191:0] word, input bit image_half, output longint out_re,
+                                       output longint out_im);
     /*verilator no_inline_task*/
     int other;
     int image;
@@ -169,10 +171,7 @@ package jerez_ref;
     int tap_conj[4];
     longint sum_re;
     longint sum_im;
-    int out_re;
-    int out_im;
     other = 1 - s;
-    if (v < desc_first(desc, s) || v > desc_last(desc, s)) return 32'h0;
     image = (64 - v) % 64;
     tap_bin[0] = (v + desc_offset(desc, s)) % 128;
     tap_bin[1] = (image + desc_offset(desc, s)) % 128;
@@ -198,8 +197,22 @@ package jerez_ref;
         sum_im += a * d + b * c;
       end
     end
-    out_re = saturate16((sum_re + 1024) >>> 11);
-    out_im = saturate16((sum_im + 1024) >>> 11);
+    out_re = (sum_re + 1024) >>> 11;
+    out_im = (sum_im + 1024) >>> 11;
+  endfunction
+
+  // One output bin (s, v) from the spectrum, descriptor and coefficient word
+  function automatic bit [31:0] output_bin(ref block_t spec_re, ref block_t spec_im, input bit [39:0] desc,
+                                           input int s, input int v, input bit [191:0] word, input bit image_half);
+    /*verilator no_inline_task*/
+    longint sum_re;
+    longint sum_im;
+    int out_re;
+    int out_im;
+    if (v < desc_first(desc, s) || v > desc_last(desc, s)) return 32'h0;
+    rounded_sums(spec_re, spec_im, desc, s, v, word, image_half, sum_re, sum_im);
+    out_re = saturate16(sum_re);
+    out_im = saturate16(sum_im);
     return {out_im[15:0], out_re[15:0]};
   endfunction
 
diff --git a/tb/jerez_tb.sv b/tb/jerez_tb.sv
index 033bf82..ea92350 100644
--- a/tb/jerez_tb.sv
+++ b/tb/jerez_tb.sv
@@ -1,5 +1,11 @@
 `timescale 1ns / 1ps
 
+// Case folder
+// The ECO build keeps its patched cases beside its copy of the sources and names that folder here.
+`ifndef JEREZ_CASES
+`define JEREZ_CASES "tests/cases/"
+`endif
+
 // Self-checking top-level testbench of jerez_bis
 module jerez_tb;
   import jerez_ref::*;
@@ -559,6 +565,9 @@ module jerez_tb;
   endtask
 
   // Stimulus blocks
+  int level_i;
+  int level_q;
+
   function automatic void new_block(int kind);
     bit [23:0] samples[128];
     block_t re;
@@ -592,6 +601,10 @@ module jerez_tb;
           i_value = random_range(-40, 40);
           q_value = random_range(-40, 40);
         end
+        4: begin
+          i_value = level_i;
+          q_value = level_q;
+        end
         default: begin
           i_value = random_range(-2048, 2047);
           q_value = random_range(-2048, 2047);
@@ -1053,11 +1066,11 @@ module jerez_tb;
     case_out0 = '{default: 33'h1_0000_0000};
     case_out1 = '{default: 33'h1_0000_0000};
     case_coef = '{default: 192'h0};
-    $readmemh({"tests/cases/", name, ".cfg.hex"}, case_desc);
-    $readmemh({"tests/cases/", name, ".coef.hex"}, case_coef);
-    $readmemh({"tests/cases/", name, ".in.hex"}, case_samples);
-    $readmemh({"tests/cases/", name, ".out0.hex"}, case_out0);
-    $readmemh({"tests/cases/", name, ".out1.hex"}, case_out1);
+    $readmemh({`JEREZ_CASES, name, ".cfg.hex"}, case_desc);
+    $readmemh({`JEREZ_CASES, name, ".coef.hex"}, case_coef);
+    $readmemh({`JEREZ_CASES, name, ".in.hex"}, case_samples);
+    $readmemh({`JEREZ_CASES, name, ".out0.hex"}, case_out0);
+    $readmemh({`JEREZ_CASES, name, ".out1.hex"}, case_out1);
     case_blocks = 0;
     while (case_blocks < 64 && !case_desc[case_blocks][40]) case_blocks++;
     case_words[0] = 0;
@@ -1499,6 +1512,68 @@ module jerez_tb;
     end_phase(1'b0);
   endtask
 
+  // Rounded sums on the edges of the symmetric output range
+  // A constant block puts its whole spectrum in bin 0, so with both offsets 0 every tap of output bin 0 reads
+  // (8 I, 8 Q). The taps of words 0 and 32 and the levels below were searched with the Python model so that each of
+  // the four components meets -32768 exactly, a sum below it, +32767 exactly and a sum above it. Three levels land
+  // on a rounding half, at -32768.5 and -32767.5.
+  localparam bit [191:0] EDGE_WORD0 = 192'h000000000000000000000000b713ebd9b90ac7e878e9895a;
+  localparam bit [191:0] EDGE_WORD32 = 192'h0000000000000000000000009948f423d5e22e285d619bfc;
+
+  task automatic test_saturation();
+    int levels[13][2];
+    int hits[4][4];
+    string names[4];
+    bit [39:0] desc;
+    bit error;
+    levels = '{'{1774, -1172}, '{-1939, 976}, '{1513, -1573}, '{2024, 490}, '{-1483, 1694}, '{-1283, 1608},
+               '{-372, 1872}, '{810, -1745}, '{1304, -1352}, '{1696, -929}, '{-1265, 1394}, '{2047, -2048},
+               '{-2048, 2047}};
+    names = '{"out0 I", "out0 Q", "out1 I", "out1 Q"};
+    for (int c = 0; c < 4; c++) hits[c] = '{0, 0, 0, 0};
+    desc = make_desc(1, 1, 0, 0, 0, 63, 0, 63);
+    load_random_words(0, 63, 1);
+    commit_word(0, EDGE_WORD0, EXPECT_OK, error);
+    commit_word(32, EDGE_WORD32, EXPECT_OK, error);
+    configure(desc, 1'b1);
+    wait_swap_settled();
+    phase_min_version = version_count - 1;
+    ready_percent = '{55, 70};
+    stall_percent = 4;
+    for (int b = 0; b < 13; b++) begin
+      block_t re;
+      block_t im;
+      level_i = levels[b][0];
+      level_q = levels[b][1];
+      new_block(4);
+      for (int n = 0; n < 128; n++) begin
+        re[n] = block_spec_re[block_count - 1][n];
+        im[n] = block_spec_im[block_count - 1][n];
+      end
+      for (int s = 0; s < 2; s++) begin
+        longint sums[2];
+        rounded_sums(re, im, desc, s, 0, s == 0 ? EDGE_WORD0 : EDGE_WORD32, 1'b0, sums[0], sums[1]);
+        for (int c = 0; c < 2; c++) begin
+          if (sums[c] == -32768) hits[2 * s + c][0]++;
+          if (sums[c] < -32768) hits[2 * s + c][1]++;
+          if (sums[c] == 32767) hits[2 * s + c][2]++;
+          if (sums[c] > 32767) hits[2 * s + c][3]++;
+        end
+      end
+    end
+    for (int c = 0; c < 4; c++) begin
+      $display("%s: %0d at -32768, %0d below, %0d at +32767, %0d above", names[c], hits[c][0], hits[c][1], hits[c][2],
+               hits[c][3]);
+      if (hits[c][0] == 0 || hits[c][1] == 0 || hits[c][2] == 0 || hits[c][3] == 0)
+        fail($sformatf("%s misses an edge of the output range", names[c]));
+    end
+    // Outputs held back for a while before the drain relaxes the stalls
+    wait_inputs_sent();
+    repeat (1500) @(posedge clk);
+    drain();
+    end_phase(1'b0);
+  endtask
+
   // Python vectors straight through the design, one descriptor per block
   task automatic test_fullscale();
     string names[3];
@@ -1702,10 +1777,15 @@ module jerez_tb;
       "core_reset": test_core_reset();
       "apb_reset": test_apb_reset();
       "retune": test_retune();
-      "extremes": test_extremes();
+      // The saturation edges run inside the extremes run, since sign-off allows twelve runs.
+      "extremes": begin
+        test_extremes();
+        test_saturation();
+      end
       "fullscale": test_fullscale();
       "random": test_random();
       "flow": test_flow();
+      "saturation": test_saturation();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     finish_run();
diff --git a/tests/cases/fullscale.out1.hex b/tests/cases/fullscale.out1.hex
index 8c8f4d3..e6c1dd2 100644
--- a/tests/cases/fullscale.out1.hex
+++ b/tests/cases/fullscale.out1.hex
@@ -703,7 +703,7 @@ fc03fc03
 00000000
 00000000
 00000000
-80008000
+80018001
 00000000
 00000000
 00000000

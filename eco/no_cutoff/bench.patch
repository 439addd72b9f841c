diff --git a/design.json b/design.json
index c3fb23e..008e1fa 100644
--- a/design.json
+++ b/design.json
@@ -72,7 +72,8 @@
       "+test=order +case=tests/cases/workload.txt",
       "+test=config +case=tests/cases/small.txt",
       "+test=reset_clk +case=tests/cases/small.txt",
-      "+test=reset_cfg +case=tests/cases/small.txt"
+      "+test=reset_cfg +case=tests/cases/small.txt",
+      "+test=no_cutoff +case=tests/cases/small.txt"
     ]
   },
   "spec": "doc/specification.rst",
diff --git a/tb/bench.mk b/tb/bench.mk
index e1bff05..22a937e 100644
--- a/tb/bench.mk
+++ b/tb/bench.mk
@@ -11,7 +11,7 @@ BENCH_TB      := tb/plaice_ie_tb.sv
 BENCH_BINARY  := $(BENCH_DIR)/obj/Vplaice_ie_tb
 
 # Runs, in the order of the plusargs in design.json
-BENCH_RUNS := workload stalls edges sparse cutoff order config reset_clk reset_cfg
+BENCH_RUNS := workload stalls edges sparse cutoff order config reset_clk reset_cfg no_cutoff
 BENCH_ARGS_workload  := +test=workload +case=tests/cases/workload.txt
 BENCH_ARGS_stalls    := +test=stalls +case=tests/cases/clustered.txt
 BENCH_ARGS_edges     := +test=edges +case=tests/cases/edges.txt
@@ -21,6 +21,7 @@ BENCH_ARGS_order     := +test=order +case=tests/cases/workload.txt
 BENCH_ARGS_config    := +test=config +case=tests/cases/small.txt
 BENCH_ARGS_reset_clk := +test=reset_clk +case=tests/cases/small.txt
 BENCH_ARGS_reset_cfg := +test=reset_cfg +case=tests/cases/small.txt
+BENCH_ARGS_no_cutoff := +test=no_cutoff +case=tests/cases/small.txt
 
 .PHONY: bench bench-build
 
diff --git a/tb/plaice_ie_tb.sv b/tb/plaice_ie_tb.sv
index d7796d4..16987c1 100644
--- a/tb/plaice_ie_tb.sv
+++ b/tb/plaice_ie_tb.sv
@@ -20,7 +20,8 @@ module plaice_ie_tb;
   localparam logic [31:0] REFUSED_WRITE = 32'h01;
   localparam logic [31:0] CUTOFF_RANGE  = 32'h02;
   localparam logic [31:0] BAD_ADDRESS   = 32'h10;
-  localparam logic [31:0] ALL_ERRORS    = 32'h1F;
+  localparam logic [31:0] NO_CUTOFF     = 32'h20;
+  localparam logic [31:0] ALL_ERRORS    = 32'h3F;
   localparam logic [31:0] CUTOFF_MAX    = 32'h0010_0000;
 
   // Run limits in clk cycles
@@ -33,6 +34,9 @@ module plaice_ie_tb;
   localparam longint FILL_DELAY  = 5;
   localparam longint DRAIN_SLACK = 50;
 
+  // Cycles after a refused start's acknowledge in which the ports must stay quiet
+  localparam int QUIET_CYCLES = 64;
+
   // Earliest rising edge after rst_n rises at which each output may rise
   localparam int READY_RELEASE   = 3;
   localparam int ABORTED_RELEASE = 3;
@@ -181,6 +185,8 @@ module plaice_ie_tb;
   bit      home_last_seen[8];
   longint  last_accept[72];
   longint  start_ack;
+  bit      quiet;
+  string   quiet_reason;
 
   // Force monitor
   int          force_ready_mode;
@@ -590,6 +596,11 @@ module plaice_ie_tb;
       if (word_held && rst_n && !rst_fell && {force_valid, force_index, force_x, force_y, force_z} != {1'b1, held_word})
         fail($sformatf("force word not held while force_ready was low: expected %h, seen valid %b word %h",
                        held_word, force_valid, {force_index, force_x, force_y, force_z}));
+      if (quiet && (halo_ready || home_ready || force_valid)) begin
+        fail($sformatf("%s: expected halo_ready home_ready force_valid 0 0 0, seen %b %b %b",
+                       quiet_reason, halo_ready, home_ready, force_valid));
+        quiet = 0;
+      end
       if (cycle - progress_cycle > IDLE_LIMIT)
         fatal($sformatf("watchdog: no transfer, force word or configuration acknowledge for %0d cycles, waiting for %s",
                         IDLE_LIMIT, activity));
@@ -810,7 +821,7 @@ module plaice_ie_tb;
   endtask
 
   // Steps
-  task automatic apply_settings(int step);
+  task automatic apply_settings(int step, bit kernel_only = 0);
     setting_t setting;
     for (int i = setting_begin[step]; i < setting_end[step]; i++) begin
       setting = setting_list[i];
@@ -819,12 +830,21 @@ module plaice_ie_tb;
         write_kernel(setting.entry, 1, setting.c1);
         write_kernel(setting.entry, 2, setting.c2);
       end
-      else begin
+      else if (!kernel_only) begin
         write_cutoff(setting.cutoff);
       end
     end
   endtask
 
+  // Cutoff that the case sets for a step, the last one written before it
+  function automatic logic [31:0] step_cutoff(int step);
+    logic [31:0] value = 0;
+    for (int i = 0; i < setting_end[step]; i++)
+      if (!setting_list[i].is_kernel)
+        value = setting_list[i].cutoff;
+    return value;
+  endfunction
+
   function automatic void expect_words(int step);
     word_t word;
     for (int index = 0; index < 256; index++) begin
@@ -963,6 +983,10 @@ module plaice_ie_tb;
   task automatic test_cutoff();
     for (int step = 0; step < step_count; step++) begin
       apply_settings(step);
+      if (cutoff_value == 0) begin
+        skip_step(step);
+        continue;
+      end
       start_step(step);
       halo_limit = halo_end[step];
       home_limit = home_end[step] - 1;
@@ -979,6 +1003,22 @@ module plaice_ie_tb;
     end
   endtask
 
+  // A step with CUTOFF 0 cannot start, so check the refusal and pass over any transfers it lists without offering them
+  task automatic skip_step(int step);
+    logic [31:0] status = step == 0 ? 32'h0 : 32'h0000_FF02;
+    note($sformatf("step %0d of %0d: CUTOFF is 0, start refused", step + 1, step_count));
+    read_expect(STATUS, status);
+    write_expect(CONTROL, 32'h1, REFUSED);
+    read_expect(ERRORS, NO_CUTOFF);
+    read_expect(STATUS, status);
+    write_expect(ERRORS, NO_CUTOFF, 0);
+    read_expect(ERRORS, 0);
+    halo_next = halo_end[step];
+    halo_limit = halo_end[step];
+    home_next = home_end[step];
+    home_limit = home_end[step];
+  endtask
+
   // Send halo cell 0, which borders home cell 0 alone, only once another cell drains
   task automatic test_order();
     int deferred[$];
@@ -1133,11 +1173,11 @@ module plaice_ie_tb;
     read_expect(KERNEL, REFUSED);
     read_expect(KERNEL_LANE1 + 12'h41, REFUSED);
     read_register(ERRORS, lane0);
-    if ((lane0 & (REFUSED_WRITE | BAD_ADDRESS | CUTOFF_RANGE)) != REFUSED_WRITE)
+    if ((lane0 & (REFUSED_WRITE | BAD_ADDRESS | CUTOFF_RANGE | NO_CUTOFF)) != REFUSED_WRITE)
       fail($sformatf("ERRORS after refused writes during a step: expected refused_write alone, seen %h", lane0));
     read_expect(12'h0FF, REFUSED);
     read_register(ERRORS, lane0);
-    if ((lane0 & (REFUSED_WRITE | BAD_ADDRESS | CUTOFF_RANGE)) != (REFUSED_WRITE | BAD_ADDRESS))
+    if ((lane0 & (REFUSED_WRITE | BAD_ADDRESS | CUTOFF_RANGE | NO_CUTOFF)) != (REFUSED_WRITE | BAD_ADDRESS))
       fail($sformatf("ERRORS after a bad address during a step: expected refused_write and bad_address, seen %h",
                      lane0));
 
@@ -1265,6 +1305,7 @@ module plaice_ie_tb;
     read_expect(STATUS, 0);
     wait_cycles(40);
     read_expect(STATUS, 0);
+    read_expect(ERRORS, 0);
 
     // Start write cut off after the step has begun
     note("reset_clk: rst_n after a start takes effect");
@@ -1295,6 +1336,7 @@ module plaice_ie_tb;
     read_expect(STATUS, 0);
     wait_cycles(40);
     read_expect(STATUS, 0);
+    read_expect(ERRORS, 0);
 
     // A 1 ns pulse during a cutoff write
     note("reset_clk: 1 ns rst_n pulse during a write");
@@ -1479,6 +1521,166 @@ module plaice_ie_tb;
     finish_step(0);
   endtask
 
+  // Registers that a start clears or sets
+  task automatic check_step_state(logic [31:0] status, logic [63:0] halo, logic [7:0] home);
+    read_expect(STATUS, status);
+    check_fills(halo, home);
+  endtask
+
+  // Offer a step's transfers while no step can take them, so that two per port wait and ready falls
+  task automatic hold_transfers(int step);
+    withdraw_transfers(step);
+    release_transfers(step);
+    wait_cycles(12);
+    if (halo_next - halo_begin[step] != 2 || home_next - home_begin[step] != 2)
+      fail($sformatf("step %0d: expected two transfers per port waiting, seen halo %0d home %0d", step + 1,
+                     halo_next - halo_begin[step], home_next - home_begin[step]));
+    if (halo_ready || home_ready)
+      fail($sformatf("expected halo_ready home_ready 0 0 with both input buffers full, seen %b %b",
+                     halo_ready, home_ready));
+  endtask
+
+  // A CONTROL write with CUTOFF at 0 and no step active, watching the ports from the request on
+  task automatic quiet_control(logic [31:0] data, logic [31:0] response, string when);
+    int halo_count = halo_next;
+    int home_count = home_next;
+    quiet_reason = $sformatf("CONTROL = %h %s", data, when);
+    quiet = 1;
+    write_expect(CONTROL, data, response);
+    wait_cycles(QUIET_CYCLES);
+    if (quiet)
+      note($sformatf("%s: ports quiet for %0d cycles after the acknowledge", quiet_reason, QUIET_CYCLES));
+    quiet = 0;
+    if (halo_next != halo_count || home_next != home_count)
+      fail($sformatf("%s: transfers taken, halo %0d home %0d", quiet_reason, halo_next - halo_count,
+                     home_next - home_count));
+  endtask
+
+  // Refused start: response, ERRORS, and the step state read the same before and after
+  task automatic refuse_start(logic [31:0] data, logic [31:0] errors, logic [31:0] status, logic [63:0] halo,
+                              logic [7:0] home, string when);
+    check_step_state(status, halo, home);
+    read_expect(ERRORS, errors);
+    quiet_control(data, REFUSED, when);
+    read_expect(ERRORS, errors | NO_CUTOFF);
+    check_step_state(status, halo, home);
+    read_expect(CUTOFF, 0);
+  endtask
+
+  task automatic test_no_cutoff();
+    logic [31:0] cutoff = step_cutoff(0);
+    logic [31:0] status;
+    logic [63:0] halo_full = legal_halo_mask();
+
+    // Start before CUTOFF is written, with transfers waiting in both input buffers
+    note("no_cutoff: start straight after reset");
+    read_expect(CUTOFF, 0);
+    hold_transfers(0);
+    quiet_control(32'hFFFF_FFFE, 0, "straight after reset");
+    read_expect(ERRORS, 0);
+    check_step_state(0, 0, 0);
+    refuse_start(32'h1, 0, 0, 0, 0, "straight after reset");
+
+    // Sticky, and cleared only by a write of 1 to bit 5
+    note("no_cutoff: write 1 to clear");
+    write_expect(ERRORS, 0, 0);
+    read_expect(ERRORS, NO_CUTOFF);
+    write_expect(ERRORS, ~NO_CUTOFF, 0);
+    read_expect(ERRORS, NO_CUTOFF);
+    read_expect(12'h0FF, REFUSED);
+    write_expect(CUTOFF, CUTOFF_MAX + 1, REFUSED);
+    read_expect(ERRORS, NO_CUTOFF | BAD_ADDRESS | CUTOFF_RANGE);
+    write_expect(ERRORS, ~NO_CUTOFF, 0);
+    read_expect(ERRORS, NO_CUTOFF);
+    write_expect(ERRORS, NO_CUTOFF, 0);
+    read_expect(ERRORS, 0);
+    write_expect(ERRORS, NO_CUTOFF, 0);
+    read_expect(ERRORS, 0);
+
+    // Set again beside other bits, after a refused CUTOFF write whose low bits are not 0
+    read_expect(12'h0FF, REFUSED);
+    write_expect(CUTOFF, CUTOFF_MAX + 1, REFUSED);
+    refuse_start(32'hFFFF_FFFF, BAD_ADDRESS | CUTOFF_RANGE, 0, 0, 0, "with other error bits set");
+    refuse_start(32'h1, BAD_ADDRESS | CUTOFF_RANGE | NO_CUTOFF, 0, 0, 0, "with no_cutoff already set");
+    write_expect(ERRORS, NO_CUTOFF, 0);
+    read_expect(ERRORS, BAD_ADDRESS | CUTOFF_RANGE);
+    write_expect(ERRORS, ALL_ERRORS, 0);
+    read_expect(ERRORS, 0);
+
+    // A cfg_rst_n pulse keeps the clk domain's ERRORS
+    note("no_cutoff: resets");
+    refuse_start(32'h1, 0, 0, 0, 0, "before cfg_rst_n");
+    cfg_rst_n = 0;
+    #9.0;
+    cfg_rst_n = 1;
+    read_expect(ERRORS, NO_CUTOFF);
+
+    // An rst_n pulse clears it
+    pulse_rst_n(2.0);
+    expecting = 0;
+    withdraw_transfers(0);
+    wait_cycles(4);
+    read_expect(ERRORS, 0);
+    read_expect(CUTOFF, 0);
+    check_step_state(0, 0, 0);
+
+    // So does a reset of both domains
+    hold_transfers(0);
+    refuse_start(32'h1, 0, 0, 0, 0, "after rst_n");
+    rst_n = 0;
+    cfg_rst_n = 0;
+    #9.0;
+    rst_n = 1;
+    cfg_rst_n = 1;
+    withdraw_transfers(0);
+    wait_cycles(8);
+    read_expect(ERRORS, 0);
+    read_expect(CUTOFF, 0);
+    check_step_state(0, 0, 0);
+
+    // Late CUTOFF write, then a start that the transfers already waiting join
+    note("no_cutoff: start after a late CUTOFF write");
+    hold_transfers(0);
+    refuse_start(32'h1, 0, 0, 0, 0, "after both resets");
+    apply_settings(0, 1);
+    refuse_start(32'h1, NO_CUTOFF, 0, 0, 0, "with the kernel table written");
+    write_cutoff(cutoff);
+    read_expect(CUTOFF, cutoff);
+    halo_limit = halo_end[0] - 1;
+    start_step(0);
+    read_expect(ERRORS, NO_CUTOFF);
+    read_register(STATUS, status);
+    if (status[1:0] != 2'b01)
+      fail($sformatf("STATUS after a start with CUTOFF set: expected active, seen %h", status));
+
+    // A start during the step is refused_write alone
+    note("no_cutoff: start while a step is active");
+    write_expect(ERRORS, NO_CUTOFF, 0);
+    read_expect(ERRORS, 0);
+    write_expect(CONTROL, 32'h1, REFUSED);
+    read_expect(ERRORS, REFUSED_WRITE);
+    write_expect(CONTROL, 32'hFFFF_FFFF, REFUSED);
+    read_expect(ERRORS, REFUSED_WRITE);
+    write_expect(ERRORS, REFUSED_WRITE, 0);
+    halo_limit = halo_end[0];
+    finish_step(0);
+
+    // Refused after a completed step, with done, swept cells and the fill state set
+    note("no_cutoff: start after a completed step with CUTOFF written back to 0");
+    write_cutoff(0);
+    read_expect(CUTOFF, 0);
+    hold_transfers(0);
+    quiet_control(32'h0, 0, "after a completed step");
+    read_expect(ERRORS, 0);
+    refuse_start(32'h1, 0, 32'h0000_FF02, halo_full, 8'hFF, "after a completed step");
+    write_expect(ERRORS, NO_CUTOFF, 0);
+
+    // The waiting transfers join the next step once CUTOFF is set
+    write_cutoff(cutoff);
+    start_step(0);
+    finish_step(0);
+  endtask
+
   initial begin
     $timeformat(-9, 3, " ns", 0);
 
@@ -1535,6 +1737,8 @@ module plaice_ie_tb;
     order_check = 1;
     drain_order = "";
     start_ack = NEVER;
+    quiet = 0;
+    quiet_reason = "";
     for (int slot = 0; slot < 72; slot++)
       last_accept[slot] = NEVER;
     for (int number = 0; number < 8; number++) begin
@@ -1565,7 +1769,7 @@ module plaice_ie_tb;
     if (!$value$plusargs("test=%s", test_name))
       test_name = "";
     case (test_name)
-      "workload", "stalls", "edges", "cutoff", "config", "order", "reset_clk", "reset_cfg": ;
+      "workload", "stalls", "edges", "cutoff", "config", "order", "reset_clk", "reset_cfg", "no_cutoff": ;
       default: fatal($sformatf("unknown or missing +test= '%s'", test_name));
     endcase
     if (!$value$plusargs("case=%s", case_path))
@@ -1595,6 +1799,7 @@ module plaice_ie_tb;
       "order":     test_order();
       "reset_clk": test_reset_clk();
       "reset_cfg": test_reset_cfg();
+      "no_cutoff": test_no_cutoff();
       default:     fatal($sformatf("unknown test '%s'", test_name));
     endcase
     wait_cycles(20);
diff --git a/tests/cases/cutoff_edge.txt b/tests/cases/cutoff_edge.txt
index 789f3e4..b228fd6 100644
--- a/tests/cases/cutoff_edge.txt
+++ b/tests/cases/cutoff_edge.txt
@@ -1,6 +1,6 @@
 # Generated by model/make_cases.py. Do not edit by hand.
-# Pairs at the cutoff and the segment boundaries, 5 cutoffs
-# Pass rates over 435 pairs: exact 0.0460, coarse 0.0598
+# Pairs at the cutoff and the segment boundaries, 4 cutoffs and a start refused at cutoff 0
+# Pass rates over 348 pairs: exact 0.0575, coarse 0.0747
 # Step 1: 8 home atoms, 87 pairs, exact 0.1034, coarse 0.1149
 cutoff 100000
 kernel 0 1ffff 8000 7ff
@@ -267,83 +267,11 @@ force 192 00000000 00000000 00000000
 force 224 00000000 00000000 00000000
 errors 0
 end
-# Step 4: 8 home atoms, 87 pairs, exact 0.0000, coarse 0.0000
+# Step 4: 0 home atoms, 0 pairs, exact 0.0000, coarse 0.0000
+# The start is refused because CUTOFF reads 0, and sets no_cutoff. No transfer is sent.
 cutoff 000000
 step
-home 0 1 0 753000c800c800c8
-home 1 1 0 b1e000c800c8ff38
-home 2 0 0 7fff00c8ff3800c8
-home 2 1 0 800000c8ff3800c8
-home 3 1 0 7fff00c8ff38ff38
-home 4 1 1 0000000000000000
-home 5 1 0 8000ff3700c80000
-home 6 1 0 7fffff37ff37ffff
-home 7 1 0 8000000000000000
-halo 0 1 1 0000000000000000
-halo 1 1 0 7fff00c9ff6300c8
-halo 2 1 1 0000000000000000
-halo 3 1 1 0000000000000000
-halo 4 1 1 0000000000000000
-halo 5 1 1 0000000000000000
-halo 6 1 0 8000d38700c8ff83
-halo 7 1 1 0000000000000000
-halo 8 1 1 0000000000000000
-halo 9 1 1 0000000000000000
-halo 10 1 1 0000000000000000
-halo 11 1 1 0000000000000000
-halo 12 1 1 0000000000000000
-halo 13 1 0 8000ff78fb2f00c8
-halo 14 1 1 0000000000000000
-halo 15 1 0 7fff2fc2d03ed03e
-halo 16 1 1 0000000000000000
-halo 17 1 1 0000000000000000
-halo 18 1 1 0000000000000000
-halo 19 1 1 0000000000000000
-halo 20 1 0 800000c800c800c8
-halo 23 1 0 61a800c800a22c79
-halo 24 1 1 0000000000000000
-halo 27 1 1 0000000000000000
-halo 28 1 0 7fff00c8008204d1
-halo 29 1 1 0000000000000000
-halo 30 1 1 0000000000000000
-halo 31 1 1 0000000000000000
-halo 32 1 1 0000000000000000
-halo 33 1 1 0000000000000000
-halo 34 1 1 0000000000000000
-halo 35 1 1 0000000000000000
-halo 36 1 1 0000000000000000
-halo 39 1 0 8000ff3700c8ffff
-halo 40 1 0 7fffff37ff370000
-halo 43 1 1 0000000000000000
-halo 44 1 1 0000000000000000
-halo 45 1 1 0000000000000000
-halo 46 1 1 0000000000000000
-halo 47 1 1 0000000000000000
-halo 48 1 1 0000000000000000
-halo 49 1 1 0000000000000000
-halo 50 1 1 0000000000000000
-halo 51 1 1 0000000000000000
-halo 52 1 1 0000000000000000
-halo 53 1 1 0000000000000000
-halo 54 1 1 0000000000000000
-halo 55 1 1 0000000000000000
-halo 56 1 1 0000000000000000
-halo 57 1 1 0000000000000000
-halo 58 1 1 0000000000000000
-halo 59 1 1 0000000000000000
-halo 60 1 1 0000000000000000
-halo 61 1 1 0000000000000000
-halo 62 1 1 0000000000000000
-halo 63 1 0 8000ffffffffffff
-force 0 00000000 00000000 00000000
-force 32 00000000 00000000 00000000
-force 64 00000000 00000000 00000000
-force 65 00000000 00000000 00000000
-force 96 00000000 00000000 00000000
-force 160 00000000 00000000 00000000
-force 192 00000000 00000000 00000000
-force 224 00000000 00000000 00000000
-errors 0
+errors 20
 end
 # Step 5: 8 home atoms, 87 pairs, exact 0.0230, coarse 0.0230
 cutoff 000001

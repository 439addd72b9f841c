diff --git a/model/make_cases.py b/model/make_cases.py
index a2a5728..8dd0fc3 100644
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -367,8 +367,14 @@ def cutoff_edge_plan(seed=4):
     halo = []
     for cell in model.HALO_CELLS:
         halo += cell_transfers(cell, halo_atoms[cell])
-    cutoffs = [CUTOFF_CELL, 32768, 31 * 32768, 0, 1]
-    return [StepPlan(cutoff, kernel, home, halo) for cutoff in cutoffs]
+    plans = [StepPlan(cutoff, kernel, home, halo) for cutoff in (CUTOFF_CELL, 32768, 31 * 32768)]
+
+    # Start with CUTOFF at 0, then at 1
+    plans.append(StepPlan(0, kernel, [], [],
+                          "The start is refused because CUTOFF reads 0, and sets no_cutoff. "
+                          "No transfer is sent."))
+    plans.append(StepPlan(1, kernel, home, halo))
+    return plans
 
 
 CUTOFF_EDGE_R2 = [CUTOFF_CELL - 1, CUTOFF_CELL, 32767, 32768, 31 * 32768 - 1,
@@ -715,7 +721,8 @@ def main():
                       clustered_plan),
         "edges": ("Import edge cases over 5 steps; ERRORS expected per step",
                   edges_plan),
-        "cutoff_edge": ("Pairs at the cutoff and the segment boundaries, 5 cutoffs",
+        "cutoff_edge": ("Pairs at the cutoff and the segment boundaries, 4 cutoffs "
+                        "and a start refused at cutoff 0",
                         cutoff_edge_plan),
         "small": ("Short step for reset and configuration runs", small_plan),
         "sparse": ("Empty neighbor cells before and between the non-empty ones",
diff --git a/model/plaice_model.py b/model/plaice_model.py
index 674e3ea..442c74b 100644
--- a/model/plaice_model.py
+++ b/model/plaice_model.py
@@ -13,6 +13,7 @@ SEGMENT_SHIFT = 15
 
 ERROR_CELL_OVERFLOW = 1 << 2
 ERROR_ILLEGAL_CELL = 1 << 3
+ERROR_NO_CUTOFF = 1 << 5
 
 KERNEL_FIELDS = ((0, 18), (18, 16), (34, 12))
 
@@ -326,7 +327,7 @@ def parse_case(path):
                 words.append(parse_number(text_word, 16, 0, 0xFFFFFFFF, "force", number))
             current.forces[index] = tuple(words)
         elif keyword == "errors":
-            current.errors = parse_number(arguments[0], 16, 0, 0x1F, "errors", number)
+            current.errors = parse_number(arguments[0], 16, 0, 0x3F, "errors", number)
         elif keyword == "end":
             steps.append(current)
             current = None
@@ -342,6 +343,13 @@ def run_steps(steps):
     results = []
     held_home, held_halo = [], []
     for step in steps:
+        # Refuse a start while CUTOFF reads 0, so that its transfers wait for the next start
+        if step.cutoff == 0:
+            held_home = held_home + step.home
+            held_halo = held_halo + step.halo
+            results.append(({}, ERROR_NO_CUTOFF, PairStats()))
+            continue
+
         home_atoms, halo_atoms, errors, held_home, held_halo = import_step(
             held_home + step.home, held_halo + step.halo)
         stats = PairStats()
diff --git a/rtl/config_registers.sv b/rtl/config_registers.sv
index b9e5e55..0a96114 100644
--- a/rtl/config_registers.sv
+++ b/rtl/config_registers.sv
@@ -51,6 +51,7 @@ module config_registers
   localparam int ERROR_CELL_OVERFLOW = 2;
   localparam int ERROR_ILLEGAL_CELL  = 3;
   localparam int ERROR_BAD_ADDRESS   = 4;
+  localparam int ERROR_NO_CUTOFF     = 5;
 
   function automatic logic [63:0] legal_halo_cells();
     for (int number = 0; number < 64; number++)
@@ -92,6 +93,8 @@ module config_registers
   logic        bad_address;
   logic        active_refusal;
   logic        range_refusal;
+  logic        cutoff_zero;
+  logic        cutoff_refusal;
   logic        refused;
   logic        cutoff_too_large;
   logic        kernel_access;
@@ -105,9 +108,9 @@ module config_registers
   logic [45:0] kernel_merged;
 
   logic        done;
-  logic [4:0]  errors;
-  logic [4:0]  error_set;
-  logic [4:0]  error_clear;
+  logic [5:0]  errors;
+  logic [5:0]  error_set;
+  logic [5:0]  error_clear;
 
   logic        response_load;
   logic        response_refused;
@@ -205,7 +208,10 @@ module config_registers
                           || (command_write && is_cutoff)
                           || is_kernel || is_kernel_lane1);
   assign range_refusal    = !bad_address && !step_active && command_write && is_cutoff && cutoff_too_large;
-  assign refused          = bad_address || active_refusal || range_refusal;
+  assign cutoff_zero      = cutoff == '0;
+  assign cutoff_refusal   = !bad_address && !step_active && command_write && is_control && command_data[0]
+                         && cutoff_zero;
+  assign refused          = bad_address || active_refusal || range_refusal || cutoff_refusal;
 
   assign kernel_access = decoding && !refused && (is_kernel || is_kernel_lane1);
   assign start         = decoding && !refused && command_write && is_control && command_data[0];
@@ -219,7 +225,7 @@ module config_registers
     if (is_status)
       read_data = {8'b0, swept, 6'b0, done, step_active};
     else if (is_errors)
-      read_data = {19'b0, errors};
+      read_data = {18'b0, errors};
     else if (is_cutoff)
       read_data = {3'b0, cutoff};
     else if (is_halo_0)
@@ -287,8 +293,9 @@ module config_registers
   assign error_set[ERROR_CELL_OVERFLOW] = error_cell_overflow;
   assign error_set[ERROR_ILLEGAL_CELL]  = error_illegal_cell;
   assign error_set[ERROR_BAD_ADDRESS]   = decoding && bad_address;
+  assign error_set[ERROR_NO_CUTOFF]     = decoding && cutoff_refusal;
 
-  assign error_clear = (decoding && command_write && is_errors) ? command_data[4:0] : '0;
+  assign error_clear = (decoding && command_write && is_errors) ? command_data[5:0] : '0;
 
   always_ff @(posedge clk) begin
     if (!reset_n)

--- a/tb/bfd_cluster_tb.sv
+++ b/tb/bfd_cluster_tb.sv
@@ -10,7 +10,10 @@
   localparam int CONFIG_MAX = 256;
   localparam int STATUS_DEPTH = 4;
   localparam int CODEWORD_BYTES = 2560;
-  localparam int ITERATION_CYCLES = 320;
+  localparam int COLUMNS = 320;
+  localparam int PASS_ONLY = 'hFFF;
+  localparam int READY_AFTER_PASS = 335;
+  localparam int READY_AFTER_COLUMN = 337;
   localparam int OTHER_PIN_EDGES = 2;
   localparam int RELEASE_EDGES = 4;
   localparam int STALL_LIMIT = 40000;
@@ -203,6 +206,7 @@
   logic [279:0] in_mem     [0:IN_MAX-1];
   logic [271:0] out_mem    [0:IN_MAX-1];
   logic [31:0]  status_mem [0:STATUS_MAX-1];
+  logic [11:0]  stop_mem   [0:STATUS_MAX-1];
 
   logic [255:0] beat_data [$];
   logic [16:0]  beat_user [$];
@@ -215,6 +219,7 @@
   int           cw_packet [$];
   int           cw_out [$];
   logic [31:0]  cw_status [$];
+  int           cw_stop [$];
   int           cw_config [$];
   logic [15:0]  cw_tag [$];
 
@@ -286,8 +291,33 @@
     finish_run();
   endtask
 
+  // Bit 27 and the stop column must follow the interface's rules for the codeword's configuration.
+  function automatic bit revision_b_consistent(input string name, input int k, input int codeword,
+                                               input logic [31:0] status, input logic [11:0] stop);
+    logic [255:0] registers;
+    int           limit;
+    bit           refresh;
+    registers = config_beat[CONFIG_BEATS * cw_config[codeword]];
+    limit = int'(registers[4:0]);
+    refresh = status[24] && !status[26] && int'(status[20:16]) == limit && limit != 0;
+    if (status[27] !== refresh) begin
+      $display("ERROR vector set %s: status.hex word %0d has bit 27 %b, the rule gives %b", name, k, status[27],
+               refresh);
+      errors++;
+      return 0;
+    end
+    if ((status[20:16] == 5'd0) != (stop == 12'(PASS_ONLY)) || (stop != 12'(PASS_ONLY) && stop >= 12'(COLUMNS))
+        || ((registers[8] || status[25]) && status[20:16] != 5'd0 && stop != 12'(COLUMNS - 1))) begin
+      $display("ERROR vector set %s: stop.hex word %0d (%h) disagrees with status %h", name, k, stop, status);
+      errors++;
+      return 0;
+    end
+    return 1;
+  endfunction
+
   task automatic load_set(input string name, output int set);
     string  dir;
+    string  revb_dir;
     int     n_beats;
     int     n_codewords;
     int     n_config;
@@ -299,12 +329,14 @@
     int     first_codeword;
     logic [15:0] tag;
 
-    dir = {"tests/cases/", name, "/"};
+    // A revision B set without its own input takes it from the revision A set of the same name.
+    revb_dir = {"tests/cases/revb/", name, "/"};
+    dir = readable({revb_dir, "in.hex"}) ? revb_dir : {"tests/cases/", name, "/"};
     foreach (meta_mem[i])
       meta_mem[i] = '1;
     if (!readable({dir, "meta.hex"}) || !readable({dir, "config.hex"}) || !readable({dir, "in.hex"})
-        || !readable({dir, "out.hex"}) || !readable({dir, "status.hex"})) begin
-      vector_error(name, "missing file (meta, config, in, out or status)");
+        || !readable({dir, "out.hex"}) || !readable({revb_dir, "status.hex"}) || !readable({revb_dir, "stop.hex"})) begin
+      vector_error(name, "missing file (meta, config, in, out, or revision B status or stop)");
       return;
     end
     $readmemh({dir, "meta.hex"}, meta_mem);
@@ -326,12 +358,16 @@
     end
     out_mem[n_codewords * BEATS] = '1;
     status_mem[n_codewords] = '1;
+    if (n_codewords > 0)
+      stop_mem[n_codewords - 1] = '1;
+    stop_mem[n_codewords] = '1;
     config_mem[n_config - 1] = '1;
     config_mem[n_config] = '1;
     $readmemh({dir, "config.hex"}, config_mem);
     $readmemh({dir, "in.hex"}, in_mem);
     $readmemh({dir, "out.hex"}, out_mem);
-    $readmemh({dir, "status.hex"}, status_mem);
+    $readmemh({revb_dir, "status.hex"}, status_mem);
+    $readmemh({revb_dir, "stop.hex"}, stop_mem);
     if (in_mem[n_beats - 1] === '1 || in_mem[n_beats] !== '1) begin
       vector_error(name, "in.hex length differs from meta.hex");
       return;
@@ -344,6 +380,10 @@
       vector_error(name, "out.hex or status.hex longer than meta.hex");
       return;
     end
+    if ((n_codewords > 0 && stop_mem[n_codewords - 1] === '1) || stop_mem[n_codewords] !== '1) begin
+      vector_error(name, "stop.hex length differs from meta.hex");
+      return;
+    end
     if (config_mem[n_config - 1] === '1 || config_mem[n_config] !== '1) begin
       vector_error(name, "config.hex length differs from meta.hex");
       return;
@@ -415,7 +455,12 @@
         vector_error(name, $sformatf("status.hex word %0d: malformed bit disagrees with the packet length", k));
         return;
       end
+      if (!revision_b_consistent(name, k, codeword, status_mem[k], stop_mem[k])) begin
+        finish_run();
+        return;
+      end
       cw_status.push_back(status_mem[k]);
+      cw_stop.push_back(int'(stop_mem[k]));
     end
     set = set_packet0.size();
     set_packet0.push_back(first_packet);
@@ -431,6 +476,13 @@
   endfunction
 
   // received word of a codeword, padded with zeros
+  // cycles from the last load word at an idle engine's pins to its rs_ready
+  function automatic int ready_delay(input int codeword);
+    if (iterations_of(codeword) == 0)
+      return READY_AFTER_PASS;
+    return READY_AFTER_COLUMN + COLUMNS * (iterations_of(codeword) - 1) + cw_stop[codeword];
+  endfunction
+
   function automatic logic [127:0] load_word(input int codeword, input int word);
     int packet;
     int beat;
@@ -464,6 +516,7 @@
     cw_config.push_back(cw_config[codeword]);
     cw_tag.push_back(cw_tag[codeword]);
     cw_status.push_back({7'b0, 1'b1, 8'b0, cw_tag[codeword]});
+    cw_stop.push_back(PASS_ONLY);
     return copy;
   endfunction
 
@@ -1141,6 +1194,8 @@
     int east;
     int west_iterations;
     int east_iterations;
+    int west_ready;
+    int east_ready;
     int base;
     int west_tag;
     int east_tag;
@@ -1167,8 +1222,10 @@
     end
     west_iterations = iterations_of(west);
     east_iterations = iterations_of(east);
-    $display("[%0.1f ns] engine 0 decodes %0d iterations, engine 7 %0d, engines 1 to 6 none", $realtime,
-             west_iterations, east_iterations);
+    west_ready = ready_delay(west);
+    east_ready = ready_delay(east);
+    $display("[%0.1f ns] engine 0 decodes %0d iterations (ready after %0d cycles), engine 7 %0d (%0d), engines 1 to 6 none",
+             $realtime, west_iterations, west_ready, east_iterations, east_ready);
     targets = '{-120, -2, -1, 0, 1, 2, 120};
     push_item(3, config_id);
     wait_idle();
@@ -1183,13 +1240,12 @@
       west_end = history_last_time[west_tag];
 
       // The load bus adds one stage per engine, so engine 7 sees its last word 7 cycles after engine 0 would.
-      start = west_end + period_ns * real'(ITERATION_CYCLES * (west_iterations - east_iterations) + targets[t] - 7 - 159);
+      start = west_end + period_ns * real'(west_ready - east_ready + targets[t] - 7 - 159);
       push_item(5, int'(start * 1000.0));
       push_item(0, east);
       wait_idle();
       east_tag = sent_tags[base + 7];
-      finish_gap = int'((history_last_time[east_tag] - west_end) / period_ns) + 7
-                   + ITERATION_CYCLES * (east_iterations - west_iterations);
+      finish_gap = int'((history_last_time[east_tag] - west_end) / period_ns) + 7 + east_ready - west_ready;
       west_first = history_order[west_tag] < history_order[east_tag];
       $display("[%0.1f ns] engine 7 finishes %0d cycles after engine 0 (aimed at %0d): %s first, %s", $realtime,
                finish_gap, targets[t], west_first ? "engine 0" : "engine 7",
@@ -1792,7 +1848,7 @@
         in_gap_pct = 30;
         noisy_tuser = 1;
         ready_mode = 1;
-        test_replay('{"edge", "smoke", "dr1"});
+        test_replay('{"edge", "smoke", "dr1", "early", "refresh"});
       end
       "reconfig": begin
         test_replay('{"reconfig"});

diff --git a/design.json b/design.json
index ee22695..1ab960f 100644
--- a/design.json
+++ b/design.json
@@ -56,12 +56,12 @@
     "plusargs": [
       "+test=workload",
       "+test=ghost",
-      "+test=saturation",
-      "+test=empty",
-      "+test=delay",
-      "+test=commit",
+      "+test=saturation+link_saturation",
+      "+test=empty+link_plane",
+      "+test=delay+link_each",
+      "+test=commit+link_commit",
       "+test=sync",
-      "+test=core_reset",
+      "+test=core_reset+link_reset",
       "+test=axi_reset",
       "+test=axi_protocol",
       "+test=mixed",
diff --git a/tb/pzr_tb.sv b/tb/pzr_tb.sv
index b8caa1c..12e3ef0 100644
--- a/tb/pzr_tb.sv
+++ b/tb/pzr_tb.sv
@@ -84,6 +84,8 @@ module pzr_tb;
     reg [31:0] meta [0:3];
 
     string test;
+    string cases;
+    string names [$];
     string folder;
     real period_ns;
     real half;
@@ -93,6 +95,7 @@ module pzr_tb;
     int word_count;
     int errors;
     int report_limit;
+    int total_cycles;
 
     // master state
     int aw_index;
@@ -109,6 +112,7 @@ module pzr_tb;
     int interval_max;
     int previous_edge;
     int previous_origin;
+    bit interval_seen;
 
     task automatic mismatch(input string what);
         errors++;
@@ -205,8 +209,8 @@ module pzr_tb;
         e = trig_expected[n];
         if (e[49]) begin
             if (trig_valid !== e[48] || trig_word !== e[47:0])
-                mismatch($sformatf("core edge %0d: trig_valid %b trig_word %012h, expected %b %012h",
-                                   n, trig_valid, trig_word, e[48], e[47:0]));
+                mismatch($sformatf("%s core edge %0d: trig_valid %b trig_word %012h, expected %b %012h",
+                                   folder, n, trig_valid, trig_word, e[48], e[47:0]));
         end
         if (trig_valid === 1'b1 && e[49]) begin
             if (words_seen < word_count) begin
@@ -218,6 +222,7 @@ module pzr_tb;
                 if (latency > latency_max)
                     latency_max = latency;
                 if (words_seen > 0 && int'(origin[31:8]) == previous_origin + 3) begin
+                    interval_seen = 1;
                     if (n - previous_edge < interval_min)
                         interval_min = n - previous_edge;
                     if (n - previous_edge > interval_max)
@@ -237,53 +242,47 @@ module pzr_tb;
             return;
         if (s_axi_awready !== e[46] || s_axi_wready !== e[45] || s_axi_bvalid !== e[44]
             || s_axi_arready !== e[43] || s_axi_rvalid !== e[42])
-            mismatch($sformatf("axi edge %0d: awready %b wready %b bvalid %b arready %b rvalid %b, expected %b %b %b %b %b",
-                               j, s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid,
+            mismatch($sformatf("%s axi edge %0d: awready %b wready %b bvalid %b arready %b rvalid %b, expected %b %b %b %b %b",
+                               folder, j, s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid,
                                e[46], e[45], e[44], e[43], e[42]));
         if (e[44] && s_axi_bresp !== e[37:36])
-            mismatch($sformatf("axi edge %0d: bresp %b, expected %b", j, s_axi_bresp, e[37:36]));
+            mismatch($sformatf("%s axi edge %0d: bresp %b, expected %b", folder, j, s_axi_bresp, e[37:36]));
         if (e[42] && (s_axi_rresp !== e[33:32] || s_axi_rdata !== e[31:0]))
-            mismatch($sformatf("axi edge %0d: rresp %b rdata %08h, expected %b %08h",
-                               j, s_axi_rresp, s_axi_rdata, e[33:32], e[31:0]));
+            mismatch($sformatf("%s axi edge %0d: rresp %b rdata %08h, expected %b %08h",
+                               folder, j, s_axi_rresp, s_axi_rdata, e[33:32], e[31:0]));
     endtask
 
-    initial begin
-        for (int l = 0; l < 8; l++)
-            link_data[l] = 32'd0;
-        errors = 0;
-        if (!$value$plusargs("report_limit=%d", report_limit))
-            report_limit = 40;
-        aw_index = 0;
-        w_index = 0;
-        b_index = 0;
-        ar_index = 0;
-        r_index = 0;
-        words_seen = 0;
-        latency_min = 1 << 30;
-        latency_max = -1;
-        interval_min = 1 << 30;
-        interval_max = -1;
-        previous_edge = 0;
-        previous_origin = -10;
-
-        if (!$value$plusargs("test=%s", test)) begin
-            $display("BENCH FAIL");
-            $fatal(1, "no +test=NAME given");
+    // the case folders of one run, separated by '+'
+    task automatic split_names(input string list);
+        int first;
+        first = 0;
+        for (int k = 0; k <= list.len(); k++) begin
+            if (k == list.len() || list[k] == "+") begin
+                if (k > first)
+                    names.push_back(list.substr(first, k - 1));
+                first = k + 1;
+            end
         end
-        if (!$value$plusargs("period_ns=%f", period_ns))
-            period_ns = 8.3167;
-        half = period_ns / 2.0;
-        folder = {"tests/cases/", test, "/"};
-        meta[0] = 0;
+    endtask
+
+    task automatic read_meta(input string name);
+        folder = {cases, name, "/"};
+        for (int k = 0; k < 4; k++)
+            meta[k] = 0;
         $readmemh({folder, "meta.hex"}, meta);
         cycles = int'(meta[0]);
         write_count = int'(meta[1]);
         read_count = int'(meta[2]);
         word_count = int'(meta[3]);
-        if (cycles < 16 || cycles > MAX_CYCLES) begin
+        if (cycles < 16 || cycles > MAX_CYCLES || cycles % 2 != 0) begin
             $display("BENCH FAIL");
-            $fatal(1, "case %s missing or too long", test);
+            $fatal(1, "case %s missing, too long or of odd length", folder);
         end
+    endtask
+
+    // one case folder from its own resets; it starts on an axi edge, as every case has an even length
+    task automatic run_case(input string name);
+        read_meta(name);
         $readmemh({folder, "stim.hex"}, stim);
         $readmemh({folder, "trig.hex"}, trig_expected);
         $readmemh({folder, "axi.hex"}, axi_expected);
@@ -294,27 +293,17 @@ module pzr_tb;
         if (read_count > 0)
             $readmemh({folder, "reads.hex"}, read_ops);
         $display("run %s: %0d core cycles, %0d writes, %0d reads, %0d trigger words, period %f ns",
-                 test, cycles, write_count, read_count, word_count, period_ns);
+                 folder, cycles, write_count, read_count, word_count, period_ns);
 
-        // both clocks from time, axi_clk rising with every second core_clk rising edge
-        fork
-            forever begin
-                #(half) core_clk = ~core_clk;
-            end
-            begin
-                #(half) axi_clk = 1'b1;
-                forever begin
-                    #(half);
-                    #(half) axi_clk = ~axi_clk;
-                end
-            end
-            begin
-                #(half * 2.0 * (cycles + 400));
-                mismatch("watchdog: the run did not end in time");
-                $display("BENCH FAIL");
-                $finish;
-            end
-        join_none
+        aw_index = 0;
+        w_index = 0;
+        b_index = 0;
+        ar_index = 0;
+        r_index = 0;
+        words_seen = 0;
+        previous_edge = 0;
+        previous_origin = -10;
+        interval_seen = 0;
 
         // inputs for edge 0
         apply_stimulus(0);
@@ -339,12 +328,69 @@ module pzr_tb;
 
         if (aw_index != write_count || w_index != write_count || b_index != write_count
             || ar_index != read_count || r_index != read_count)
-            mismatch($sformatf("master left operations open: aw %0d w %0d b %0d of %0d, ar %0d r %0d of %0d",
-                               aw_index, w_index, b_index, write_count, ar_index, r_index, read_count));
+            mismatch($sformatf("%s: master left operations open: aw %0d w %0d b %0d of %0d, ar %0d r %0d of %0d",
+                               folder, aw_index, w_index, b_index, write_count, ar_index, r_index, read_count));
         if (words_seen != word_count)
-            mismatch($sformatf("%0d trigger words seen, expected %0d", words_seen, word_count));
-        if (latency_max < 0 || interval_max < 0)
-            mismatch("no pair of consecutive valid trigger words to measure");
+            mismatch($sformatf("%s: %0d trigger words seen, expected %0d", folder, words_seen, word_count));
+        if (!interval_seen)
+            mismatch($sformatf("%s: no pair of consecutive valid trigger words to measure", folder));
+    endtask
+
+    initial begin
+        for (int l = 0; l < 8; l++)
+            link_data[l] = 32'd0;
+        errors = 0;
+        if (!$value$plusargs("report_limit=%d", report_limit))
+            report_limit = 40;
+        latency_min = 1 << 30;
+        latency_max = -1;
+        interval_min = 1 << 30;
+        interval_max = -1;
+
+        if (!$value$plusargs("test=%s", test)) begin
+            $display("BENCH FAIL");
+            $fatal(1, "no +test=NAME given");
+        end
+        if (!$value$plusargs("cases=%s", cases))
+            cases = "tests/cases/";
+        if (cases.len() > 0 && cases[cases.len() - 1] != "/")
+            cases = {cases, "/"};
+        if (!$value$plusargs("period_ns=%f", period_ns))
+            period_ns = 8.3167;
+        half = period_ns / 2.0;
+        split_names(test);
+        if (names.size() == 0) begin
+            $display("BENCH FAIL");
+            $fatal(1, "no case named in +test=%s", test);
+        end
+        total_cycles = 0;
+        foreach (names[k]) begin
+            read_meta(names[k]);
+            total_cycles += cycles + 400;
+        end
+
+        // both clocks from time, axi_clk rising with every second core_clk rising edge
+        fork
+            forever begin
+                #(half) core_clk = ~core_clk;
+            end
+            begin
+                #(half) axi_clk = 1'b1;
+                forever begin
+                    #(half);
+                    #(half) axi_clk = ~axi_clk;
+                end
+            end
+            begin
+                #(half * 2.0 * total_cycles);
+                mismatch("watchdog: the run did not end in time");
+                $display("BENCH FAIL");
+                $finish;
+            end
+        join_none
+
+        foreach (names[k])
+            run_case(names[k]);
 
         $display("FIGURE interval_cycles_min %0d", interval_min);
         $display("FIGURE interval_cycles_max %0d", interval_max);
diff --git a/tb/run.sh b/tb/run.sh
index 5e1f7c3..7b46972 100755
--- a/tb/run.sh
+++ b/tb/run.sh
@@ -1,5 +1,5 @@
 #!/usr/bin/env bash
-# builds the testbench in Verilator and runs every case under tests/cases
+# builds the testbench in Verilator and runs the cases under tests/cases, as design.json groups them
 set -u
 
 root=$(cd "$(dirname "$0")/.." && pwd)
@@ -9,13 +9,24 @@ jobs=${JOBS:-3}
 pdk=${PDK_ROOT:-/opt/pdk}
 sram=$pdk/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
 
+cases=${CASES:-tests/cases/}
+
+# the runs of design.json unless runs are named, each a list of case folders joined by +
 cd "$root"
 if [ $# -gt 0 ]; then
     runs=("$@")
 else
-    runs=()
-    for dir in tests/cases/*/; do
-        runs+=("$(basename "$dir")")
+    mapfile -t runs < <(python3 -c '
+import json
+for entry in json.load(open("design.json"))["bench"]["plusargs"]:
+    print(" ".join(arg[len("+test="):] for arg in entry.split() if arg.startswith("+test=")))
+')
+    for dir in "$cases"/*/; do
+        name=$(basename "$dir")
+        if ! printf '%s\n' "${runs[@]}" | tr '+' '\n' | grep -qxF "$name"; then
+            echo "case folder $name is in no run of design.json"
+            exit 1
+        fi
     done
 fi
 
@@ -35,7 +46,7 @@ passed=0
 failed=0
 for run in "${runs[@]}"; do
     start=$(date +%s.%N)
-    "$build/obj/pzr_tb" +test="$run" +verilator+error+limit+1000 +period_ns="$period" > "$build/$run.log" 2>&1
+    "$build/obj/pzr_tb" +test="$run" +cases="$cases" +verilator+error+limit+1000 +period_ns="$period" > "$build/$run.log" 2>&1
     seconds=$(echo "$(date +%s.%N) - $start" | bc)
     # the simulator's own closing statistics start with a dash
     last=$(grep -v '^- ' "$build/$run.log" | tail -n 1)
@@ -47,7 +58,7 @@ for run in "${runs[@]}"; do
         verdict=FAIL
     fi
     latency=$(grep -h "FIGURE latency_cycles_max" "$build/$run.log" | awk '{print $3}')
-    printf "%-14s %s  %6.2f s  latency %s  log %s\n" "$run" "$verdict" "$seconds" "${latency:--}" "$build/$run.log"
+    printf "%-24s %s  %6.2f s  latency %s  log %s\n" "$run" "$verdict" "$seconds" "${latency:--}" "$build/$run.log"
 done
 echo "$passed passed, $failed failed"
 [ "$failed" -eq 0 ]
diff --git a/tests/cases/README.rst b/tests/cases/README.rst
index 572586d..2c699fd 100644
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -1,15 +1,25 @@
 Testbench cases
 ===============
 
-Every folder here is one run of the top-level testbench, and every file in it is generated by
+Every folder here is one case of the top-level testbench, and every file in it is generated by
 model/gen_cases.py from the reference model (model/pzr_model.py). Do not edit them: change the
 generator and run ``python3 model/gen_cases.py`` from the project root, which rewrites all of them
 from fixed seeds. Each file starts with a comment line that says so, which ``$readmemh`` skips.
 
-Core edge n is the n-th rising edge of core_clk from the start of the run, and axi edge j is the
+Core edge n is the n-th rising edge of core_clk from the start of the case, and axi edge j is the
 rising edge of axi_clk that coincides with core edge 2j. All values are hexadecimal, one record per
 line.
 
+Runs
+----
+
+A run of the testbench takes one or more case folders in sequence, named in ``+test=`` and joined
+by ``+`` (``+test=commit+link_commit``), from the folder given by ``+cases=DIR/`` (tests/cases/ by
+default). Each case starts with its own resets, and its core and axi edges count from its own first
+record, so it passes from whatever state the case before it left. Every case has an even number of
+core cycles, so the next one starts on an axi edge. The runs are the plusargs entries of design.json.
+tb/run.sh runs them and stops when a folder here belongs to none of them.
+
 Files
 -----
 
diff --git a/tests/reset/reset_tb.sv b/tests/reset/reset_tb.sv
index 90a1dfa..dbbd4c9 100644
--- a/tests/reset/reset_tb.sv
+++ b/tests/reset/reset_tb.sv
@@ -45,18 +45,29 @@ module reset_tb;
     end
 
     // register map and reset values
-    localparam int REGISTERS = 9;
-    localparam logic [7:0] ADDRESS [REGISTERS] = '{8'h00, 8'h04, 8'h08, 8'h0c, 8'h10, 8'h14, 8'h18, 8'h1c, 8'h20};
-    localparam logic [31:0] RESET_VALUE [REGISTERS] = '{0, 32'h0404, 12, 32, 16, 40, 0, 0, 0};
-    localparam logic [31:0] TEST_VALUE [REGISTERS] = '{0, 32'h3a5c, 32'h1a5, 32'h0c3, 32'h5a5, 32'h2c7, 32'h55, 0, 0};
+    localparam int REGISTERS = 10;
+    localparam logic [7:0] ADDRESS [REGISTERS] = '{8'h00, 8'h04, 8'h08, 8'h0c, 8'h10, 8'h14, 8'h18, 8'h1c, 8'h20,
+                                                   8'h24};
+    localparam logic [31:0] RESET_VALUE [REGISTERS] = '{0, 32'h0404, 12, 32, 16, 40, 0, 0, 0, 0};
+    localparam logic [31:0] TEST_VALUE [REGISTERS] = '{0, 32'h3a5c, 32'h1a5, 32'h0c3, 32'h5a5, 32'h2c7, 32'h55, 0, 0,
+                                                       32'ha5};
     localparam string NAME [REGISTERS] = '{"CONTROL", "THRESHOLD", "PEAK_CUT", "TOLERANCE", "MARGIN", "CORE_CUT",
-                                           "DELAY", "STATUS", "TRIG_COUNT"};
+                                           "DELAY", "STATUS", "TRIG_COUNT", "LINK_MASK"};
+
+    function automatic bit staging(input int index);
+        return index != 0 && index != 7 && index != 8;
+    endfunction
+
+    function automatic bit core_register(input int index);
+        return index == 7 || index == 8;
+    endfunction
 
     int errors = 0;
     bit core_known = 0;
     bit axi_known = 0;
     bit core_reset_done = 0;
     int trig_seen = 0;
+    int trig_nonzero = 0;
 
     task automatic error(input string message);
         errors++;
@@ -69,6 +80,7 @@ module reset_tb;
         else if ($isunknown(trig_word)) error($sformatf("trig_word is unknown (%h)", trig_word));
         else if (!trig_valid && trig_word != 0) error($sformatf("trig_word %h while trig_valid is low", trig_word));
         if (trig_valid === 1) trig_seen++;
+        if (trig_valid === 1 && trig_word != 0) trig_nonzero++;
     end
 
     always @(posedge axi_clk) if (axi_known) begin
@@ -142,7 +154,7 @@ module reset_tb;
         logic [31:0] data;
         int wrong = 0;
         for (int index = 0; index < REGISTERS; index++) begin
-            if (index >= 7 && !core_reset_done) continue;
+            if (core_register(index) && !core_reset_done) continue;
             axi_read(ADDRESS[index], data);
             if (data !== RESET_VALUE[index]) begin
                 error($sformatf("%s reads %h after %s, reset value %h", NAME[index], data, when, RESET_VALUE[index]));
@@ -154,8 +166,10 @@ module reset_tb;
 
     task automatic write_test_values();
         logic [31:0] data;
-        for (int index = 1; index <= 6; index++) axi_write(ADDRESS[index], TEST_VALUE[index], 4'b0011);
-        for (int index = 1; index <= 6; index++) begin
+        for (int index = 1; index < REGISTERS; index++)
+            if (staging(index)) axi_write(ADDRESS[index], TEST_VALUE[index], 4'b0011);
+        for (int index = 1; index < REGISTERS; index++) begin
+            if (!staging(index)) continue;
             axi_read(ADDRESS[index], data);
             if (data !== TEST_VALUE[index]) error($sformatf("%s reads %h after a write of %h", NAME[index], data,
                                                            TEST_VALUE[index]));
@@ -197,6 +211,7 @@ module reset_tb;
     initial begin
         logic [31:0] data;
         int earlier;
+        int nonzero;
 
         for (int link = 0; link < 8; link++) link_data[link] = 0;
 
@@ -223,6 +238,18 @@ module reset_tb;
         end
         read_back("the first two resets");
 
+        // traffic before any commit runs on the core copies that the resets and the implied commit left
+        earlier = trig_seen;
+        nonzero = trig_nonzero;
+        traffic = 1;
+        repeat (90) @(posedge core_clk);
+        traffic = 0;
+        if (trig_seen == earlier) error("no trigger word before the first commit");
+        if (trig_nonzero == nonzero) error("no trigger word other than 0 before the first commit");
+        $display("%t traffic before any commit: %0d trigger words", $time, trig_seen - earlier);
+        core_reset();
+        repeat (10) @(posedge core_clk);
+
         // staging registers written, then an AXI reset alone
         write_test_values();
         axi_write(8'h00, 32'd1, 4'b0001);
@@ -240,9 +267,12 @@ module reset_tb;
         axi_write(8'h18, 32'd2, 4'b0001);
         axi_write(8'h04, 32'h0808, 4'b0011);
         axi_write(8'h00, 32'd1, 4'b0001);
+        earlier = trig_seen;
+        nonzero = trig_nonzero;
         traffic = 1;
         repeat (120) @(posedge core_clk);
-        if (trig_seen == 0) error("no trigger word before the core reset");
+        if (trig_seen == earlier) error("no trigger word before the core reset");
+        if (trig_nonzero == nonzero) error("no trigger word other than 0 before the core reset");
         earlier = trig_seen;
         core_reset();
         repeat (120) @(posedge core_clk);
@@ -257,6 +287,19 @@ module reset_tb;
         if (data !== 32'h0808) error($sformatf("THRESHOLD reads %h after the core reset, 0808 written", data));
         $display("%t core reset in traffic: %0d trigger words before, %0d after", $time, earlier, trig_seen - earlier);
 
+        // a core reset with every link masked in the staging register: the implied commit applies it
+        axi_write(8'h24, 32'hff, 4'b0001);
+        core_reset();
+        earlier = trig_seen;
+        nonzero = trig_nonzero;
+        repeat (120) @(posedge core_clk);
+        if (trig_seen == earlier) error("no trigger word after the core reset with every link masked");
+        if (trig_nonzero != nonzero)
+            error($sformatf("%0d trigger words other than 0 with every link masked", trig_nonzero - nonzero));
+        axi_read(8'h24, data);
+        if (data !== 32'hff) error($sformatf("LINK_MASK reads %h after the core reset, ff written", data));
+        $display("%t core reset with every link masked: %0d trigger words, all 0", $time, trig_seen - earlier);
+
         if (errors) $fatal(1, "reset-sim FAIL: %0d errors", errors);
         $display("reset-sim PASS: no unknown control output after any reset, registers read back at reset values");
         $finish;

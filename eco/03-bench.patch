--- a/design.json
+++ b/design.json
@@ -55,15 +55,15 @@
     "timescale": "1ns/1ps",
     "plusargs": [
       "+test=workload",
-      "+test=ghost",
+      "+test=ghost+needs_core",
       "+test=saturation+link_saturation",
       "+test=empty+link_plane",
       "+test=delay+link_each",
-      "+test=commit+link_commit",
+      "+test=commit+link_commit+needs_core_commit",
       "+test=sync",
-      "+test=core_reset+link_reset",
-      "+test=axi_reset",
-      "+test=axi_protocol",
+      "+test=core_reset+link_reset+needs_core_core_reset",
+      "+test=axi_reset+needs_core_axi_reset",
+      "+test=axi_protocol+needs_core_strobe+axi_staging",
       "+test=mixed",
       "+test=mixed_long"
     ]
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -20,6 +20,45 @@
 core cycles, so the next one starts on an axi edge. The runs are the plusargs entries of design.json.
 tb/run.sh runs them and stops when a folder here belongs to none of them.
 
+Cases
+-----
+
+====================== =========================================================================================
+Case                   Subject
+====================== =========================================================================================
+workload               sustained traffic of over 2,000 crossings with two commits, for throughput and activity
+ghost                  the ghost flag at margins around the difference of the two best sums, the second best in
+                       every reachable place, ties of the identity, and the strips of both leading cores
+saturation             peak tests at the threshold and the energy cut, 3-strip sums of 511 and 512, ties, more
+                       peaks than slots and a saturated core count
+empty                  empty planes and peak counts from 0 to 4 in either plane
+delay                  delay codes 0, 1, 126 and 127 and the fill after each change
+commit                 back-to-back commits, writes behind a waiting commit, COMMIT without strobe 0
+sync                   early, late, misplaced, dropped and doubled ``link_start``, and a realignment that cuts
+                       the read of a marked crossing
+core_reset             core resets in traffic, with a marker in flight and with the links silent
+axi_reset              AXI resets in traffic, with transfers and commits cut and issued again
+axi_protocol           channel order, byte strobes, error responses, a read and write at one edge, and walking
+                       ones and zeros through every RW register
+mixed, mixed_long      random traffic, link faults, commits, accesses and one reset of each domain
+link_each              each link masked alone, with peaks in each of its words and at its edges
+link_plane             whole planes masked
+link_commit            mask commits around the marked crossing, back to back and with a delay change
+link_saturation        saturating strips on masked links
+link_reset             the mask through core resets and an AXI reset
+needs_core             the tie of the specification's pairing example and flagged crossings with and without
+                       cores, with MARGIN bit 11 (``needs_core``) set and clear
+needs_core_commit      commits that set and clear the bit in a stream of ties, with the crossing before each
+                       marked one
+needs_core_strobe      writes of MARGIN with byte strobe 0 or 1 alone, read back and committed
+needs_core_axi_reset   AXI resets in traffic that clear the staged bit while the core keeps it, with accesses in
+                       the first cycle after each
+needs_core_core_reset  core resets in traffic after which the implied commit applies the staged bit, with
+                       accesses and ``link_start`` in the first cycle after each
+axi_staging            every RW register read at the edge that takes its write, and write data that arrives
+                       ahead of its address while the held address names the register written before
+====================== =========================================================================================
+
 Files
 -----
 
--- a/tests/reset/reset_tb.sv
+++ b/tests/reset/reset_tb.sv
@@ -49,7 +49,7 @@
     localparam logic [7:0] ADDRESS [REGISTERS] = '{8'h00, 8'h04, 8'h08, 8'h0c, 8'h10, 8'h14, 8'h18, 8'h1c, 8'h20,
                                                    8'h24};
     localparam logic [31:0] RESET_VALUE [REGISTERS] = '{0, 32'h0404, 12, 32, 16, 40, 0, 0, 0, 0};
-    localparam logic [31:0] TEST_VALUE [REGISTERS] = '{0, 32'h3a5c, 32'h1a5, 32'h0c3, 32'h5a5, 32'h2c7, 32'h55, 0, 0,
+    localparam logic [31:0] TEST_VALUE [REGISTERS] = '{0, 32'h3a5c, 32'h1a5, 32'h0c3, 32'hda5, 32'h2c7, 32'h55, 0, 0,
                                                        32'ha5};
     localparam string NAME [REGISTERS] = '{"CONTROL", "THRESHOLD", "PEAK_CUT", "TOLERANCE", "MARGIN", "CORE_CUT",
                                            "DELAY", "STATUS", "TRIG_COUNT", "LINK_MASK"};

--- a/tb/aspp_tb.sv
+++ b/tb/aspp_tb.sv
@@ -506,7 +506,7 @@
     forever begin
       wait (load_pending);
       name = load_name;
-      folder = {"tests/cases/", name, "/"};
+      folder = {"build/eco/src/tests/cases/", name, "/"};
       job = job_count;
       for (int i = 0; i < 16; i++)
         job_file[i] = 32'hdeadbeef;
@@ -747,9 +747,45 @@
     return mask;
   endfunction
 
+  // bytes of a beat that carry results or means
+  function automatic logic [127:0] value_mask(input int index, input logic user);
+    logic [127:0] mask;
+    int job;
+    int per_image;
+    int results_per_image;
+    int means_beat;
+    if (!user)
+      return column_mask();
+    if (index >= sink_total)
+      return '1;
+    job = 0;
+    while (job + 1 < job_count && index >= job_expected_base[job + 1])
+      job++;
+    results_per_image = job_tiles[job] * job_passes[job] * 128;
+    per_image = results_per_image + (4 * job_groups[job] + 15) / 16;
+    means_beat = (index - job_expected_base[job]) % per_image - results_per_image;
+    mask = '0;
+    for (int i = 0; i < 16; i++)
+      if (16 * means_beat + i < 4 * job_groups[job])
+        mask[8 * i +: 8] = 8'hff;
+    return mask;
+  endfunction
+
+  // symmetric INT8, so -128 never leaves on res_
+  longint values_judged = 0;
+
+  function automatic int lowest_byte(input logic [127:0] data, input logic [127:0] mask);
+    for (int i = 0; i < 16; i++)
+      if (mask[8 * i] && data[8 * i +: 8] === 8'h80)
+        return i;
+    return -1;
+  endfunction
+
   always @(posedge bench_clk) begin
     logic [131:0] expected;
     logic [127:0] expected_data;
+    logic [127:0] mask;
+    int lowest;
     if (!sink_seeded) begin
       void'($urandom(seed + 37));
       sink_seeded = 1;
@@ -773,6 +809,12 @@
     else
       res_tready = ($urandom_range(99) < ready_percent);
     if (reset_seen && res_tvalid && res_tready) begin
+      mask = value_mask(sink_index, res_tuser);
+      lowest = lowest_byte(res_tdata, mask);
+      for (int i = 0; i < 16; i++)
+        values_judged += mask[8 * i];
+      if (lowest >= 0)
+        fail($sformatf("-128 in byte %0d of %s: data %h", lowest, beat_place(sink_index), res_tdata));
       if (sink_index >= sink_total)
         fail($sformatf("unexpected results beat %0d: data %h last %b user %b", sink_index, res_tdata, res_tlast,
                        res_tuser));
@@ -1667,6 +1709,11 @@
     print_performance(0, 1, 1);
   endtask
 
+  // results and means on and around the bounds of symmetric INT8
+  task automatic test_bound();
+    run_case("bound");
+  endtask
+
   task automatic test_modes();
     check_reset_values("after power-on");
     check_registers();
@@ -1690,6 +1737,7 @@
     queue_add("passes");
     queue_add("small");
     run_queue("33 passes then a job from a pending START");
+    test_bound();
   endtask
 
   task automatic test_channels();
@@ -2278,9 +2326,14 @@
       "flush": test_flush();
       "resets": test_resets(1);
       "resets_done": test_resets(2);
+      "bound": test_bound();
       default: fail({"unknown test ", test_name});
     endcase
     core_cycles(50);
+    if (values_judged == 0)
+      fail("no result or mean was judged against -128");
+    else
+      note($sformatf("%0d result and mean bytes judged against -128", values_judged));
     if (errors == 0)
       $display("BENCH PASS");
     else

--- a/tb/tb_biwa_ncm.sv
+++ b/tb/tb_biwa_ncm.sv
@@ -158,6 +158,10 @@
   int beams_new_word;
   int beams_either_word;
 
+  // Hold rule: the update that a held beam skipped, checked through the next run that lists it
+  context_t skipped_update [BEAMS];
+  bit skipped_pending [BEAMS];
+
   // Stimulus
   byte stimulus_i [SAMPLES];
   byte stimulus_q [SAMPLES];
@@ -758,6 +762,11 @@
     ring_write(REG_SSS_HIGH, {6'(next_junk()), sss_offset[9:8]});
   endtask
 
+  task automatic write_detect(bit [15:0] value);
+    ring_write(REG_DETECT_LOW, value[7:0]);
+    ring_write(REG_DETECT_HIGH, value[15:8]);
+  endtask
+
   task automatic write_coef(int index, bit [15:0] value);
     ring_write(7'(REG_COEF + 2 * index), value[7:0]);
     ring_write(7'(REG_COEF + 2 * index + 1), value[15:8]);
@@ -777,6 +786,14 @@
     write_replica_half(slot, 1, generation);
   endtask
 
+  // Every sign bit set, so each replica sample is -1 - j
+  task automatic load_replica_ones(int slot);
+    for (int sss = 0; sss < 2; sss++) begin
+      ring_write(REG_RSEL, {1'(sss), 1'(next_junk()), 6'(2 * slot)});
+      repeat (64) ring_write(REG_RDATA, 8'hFF);
+    end
+  endtask
+
   // Resets
 
   task automatic core_reset_pulse(int cycles);
@@ -883,25 +900,36 @@
       fail($sformatf("%s: aborted reports in a run that was not aborted", where));
   endtask
 
-  // A check that a register took effect is void if the last run gives the same reports without it
-  function automatic bit differs_with(config_t alternative);
-    beam_result_t results [$];
+  // The last run again from its start contexts, with another configuration and, for a beam of 0 or more, that
+  // beam's context replaced
+  function automatic void rerun(config_t alternative, int beam, context_t replacement, ref beam_result_t results [$]);
     context_t saved [BEAMS];
     config_t used = run_config;
-    bit differs = 0;
     for (int b = 0; b < BEAMS; b++) begin
       saved[b] = contexts[b];
       contexts[b] = run_start_contexts[b];
     end
+    if (beam >= 0)
+      contexts[beam] = replacement;
     run_config = alternative;
     run_results(LANES, results);
     run_config = used;
     for (int b = 0; b < BEAMS; b++)
       contexts[b] = saved[b];
+  endfunction
+
+  function automatic bit differs_from_reports(beam_result_t results [$]);
     foreach (results[i])
       if (i < run_reports.size() && results[i].report !== run_reports[i])
-        differs = 1;
-    return differs;
+        return 1;
+    return 0;
+  endfunction
+
+  // A check that a register took effect is void if the last run gives the same reports without it
+  function automatic bit differs_with(config_t alternative);
+    beam_result_t results [$];
+    rerun(alternative, -1, '0, results);
+    return differs_from_reports(results);
   endfunction
 
   task automatic expect_sensitive(config_t alternative, string what);
@@ -909,6 +937,81 @@
       fail($sformatf("%s: the last run gives the same reports either way", what));
   endtask
 
+  // Hold rule, report by report: bit i of held marks report i of the last run as one that keeps its beam's timing
+  // and frequency, the others update them. The reports are rebuilt from the model's update with DETECT at zero, so
+  // the check stands apart from the model's own compare. A beam whose two reports are equal fails, since it would
+  // check nothing. A held beam's skipped update is kept for expect_held_context.
+  task automatic expect_holds(bit [15:0] held, string where);
+    beam_result_t updated [$];
+    config_t alternative = run_config;
+
+    alternative.detect = '0;
+    rerun(alternative, -1, '0, updated);
+    if (run_reports.size() == 0)
+      fail($sformatf("%s: no report to judge the hold rule on", where));
+    foreach (run_reports[i]) begin
+      int beam = int'(updated[i].beam);
+      context_t kept = updated[i].updated;
+      bit [63:0] kept_report;
+      bit [63:0] wanted;
+      string outcome;
+
+      kept.timing = run_start_contexts[beam].timing;
+      kept.frequency = run_start_contexts[beam].frequency;
+      kept_report = report_word(updated[i].beam, kept);
+      wanted = held[i] ? kept_report : updated[i].report;
+      outcome = "update";
+      if (held[i])
+        outcome = "hold";
+      $display("tb_biwa_ncm: %s, beam %0d: M = %0d x 2^19 + %0d against DETECT %0d, must %s", where, beam,
+               updated[i].peak.peak_energy >> 19, updated[i].peak.peak_energy % (1 << 19), run_config.detect, outcome);
+      if (kept_report === updated[i].report)
+        fail($sformatf("%s, beam %0d: holding and updating give the same report", where, beam));
+      else if (run_reports[i] !== wanted)
+        fail($sformatf("%s, beam %0d must %s: expected %s, seen %s", where, beam, outcome, describe_report(wanted),
+                       describe_report(run_reports[i])));
+      if (held[i]) begin
+        skipped_update[beam] = updated[i].updated;
+        skipped_pending[beam] = 1;
+      end
+    end
+  endtask
+
+  // Every held beam of the last run that this run lists again must give other reports from its skipped update,
+  // so the model's compare of this run checks the context that the hold left
+  task automatic expect_held_context(string where);
+    beam_result_t kept [$];
+    int checked = 0;
+    rerun(run_config, -1, '0, kept);
+    foreach (kept[i]) begin
+      int beam = int'(kept[i].beam);
+      beam_result_t results [$];
+      bit differs = 0;
+      if (!skipped_pending[beam])
+        continue;
+      rerun(run_config, beam, skipped_update[beam], results);
+      foreach (results[j])
+        if (results[j].report !== kept[j].report)
+          differs = 1;
+      if (!differs)
+        fail($sformatf("%s, beam %0d: its held and updated contexts give the same reports", where, beam));
+      skipped_pending[beam] = 0;
+      checked++;
+    end
+    if (checked == 0)
+      fail($sformatf("%s: no held beam of an earlier run is listed", where));
+  endtask
+
+  // Peak energy that the model gives a beam of the last run
+  function automatic longint last_peak_energy(int beam);
+    beam_result_t results [$];
+    rerun(run_config, -1, '0, results);
+    foreach (results[i])
+      if (int'(results[i].beam) == beam)
+        return results[i].peak.peak_energy;
+    return -1;
+  endfunction
+
   // Seeds a beam near a planted replica and returns its seed words
   task automatic place_beam(ref bit [31:0] words [$], input int beam, int generation, int position, int timing_error,
                             bit [23:0] frequency, int frequency_error, int amplitude, int sss_offset);
@@ -1114,6 +1217,30 @@
     cells.push_back(cell_word(3, 4'b0011, 0, 16, 2, 3));
     run_cells(cells, 60000);
     expect_reports(6, "alternate, second run");
+
+    // DETECT between the energies of the track beams, and beam 4, below it, acquired beside them. Beams 0, 4, 12
+    // and 13 are seeded afresh, so held beam 12 restarts its filter and held beam 1 filters.
+    write_detect(16'd900);
+    cells.delete();
+    seed_words(cells, 0, 18'(16 * (1000 - 6) + 3), 24'h001000);
+    seed_words(cells, 4, 18'(16 * (4000 + 7) + 5), 24'h7FF000);
+    seed_words(cells, 12, 18'(16 * (8600 - 5) + 1), 24'h000000);
+    seed_words(cells, 13, 18'(16 * (11200 + 6) + 2), 24'hF00000);
+    cells.push_back(cell_word(0, 4'b0011, 0, 16, 2, 1));
+    cells.push_back(cell_word(1, 4'b0001, 1, 16, 4, 0));
+    cells.push_back(cell_word(3, 4'b0011, 0, 16, 2, 3));
+    run_cells(cells, 60000);
+    expect_reports(5, "alternate, run with DETECT");
+    expect_holds(16'b01010, "alternate, run with DETECT");
+
+    // The held beams start the next run from the timing and frequency they kept
+    cells.delete();
+    cells.push_back(cell_word(0, 4'b0011, 0, 16, 2, 1));
+    cells.push_back(cell_word(3, 4'b0011, 0, 16, 2, 3));
+    run_cells(cells, 60000);
+    expect_reports(4, "alternate, run after the holds");
+    expect_holds(16'b1111, "alternate, run after the holds");
+    expect_held_context("alternate, run after the holds");
   endtask
 
   // Reports held back, then taken at random
@@ -1151,32 +1278,64 @@
   task automatic test_core_reset();
     bit [31:0] seeds [$];
     bit [31:0] words [$];
-    int slots [$] = '{0};
+    bit [31:0] first_words [$];
+    int slots [$] = '{0, 1};
     bit ring_done;
     longint frame_before;
     int reports_before;
+    config_t alternative;
 
     make_noise(12, 7);
     for (int b = 0; b < 4; b++)
       place_beam(seeds, b, 0, 1500 + 2500 * b, 6 * b - 9, 24'(b * 300000), 3000 * b - 4000, 34, 548);
+    for (int b = 4; b < 8; b++)
+      place_beam(seeds, b, 0, 2700 + 2500 * (b - 4), (b % 2) ? -5 : 6, 24'(b * 200000), 2500 * (b - 4) - 3500,
+                 34, 548);
     bring_up(slots, seeds, 16'd9000, 4'd2, 4'd2);
 
-    // Reset during a run, a replica byte in flight on the ring
+    // A DETECT that holds every track beam, which the reset below must clear. The acquire run ignores it.
+    write_detect(16'hFFFF);
+    ring_settle();
+
+    // Reset during a run, a replica byte in flight on the ring. A track run of cell 1 is offered from the reset's
+    // entry on, so its CELL word is taken at e_r + 4 and its RUN word at e_r + 5. It uses every lane and frequency,
+    // so every segment of every group must start the run from its reset state, although the acquire run's passes
+    // were reloading the segment counters when the reset came.
     words.push_back(cell_word(0, 4'b1111, 1, 2 * LANES, 4, 0));
     words.push_back(run_word());
     send_words(words);
     while (reports_taken < 1)
       @(negedge clk);
+    expect_holds(16'b0, "core_reset, acquire run with DETECT set");
     frame_before = last_frame_edge;
+    first_words.push_back(cell_word(1, 4'b1111, 0, LANES, 4, 1));
+    first_words.push_back(run_word());
     fork
       ring_frame(8'h00, {1'b0, REG_RDATA}, 8'h5A, 0, ring_frame_cycles - 4);
       begin
         wait (last_frame_edge != frame_before);
-        core_reset_pulse(2);
+        fork
+          core_reset_pulse(2);
+          begin
+            repeat (4) @(negedge clk);
+            if (run_active)
+              fail("run survived a core reset");
+            send_words_now(first_words);
+          end
+        join
       end
     join
-    if (run_active)
-      fail("run survived a core reset");
+    if (run_take_edge != core_exit_edge + 5)
+      fail($sformatf("RUN after the reset taken at edge %0d, reset input rose before edge %0d", run_take_edge,
+                     core_exit_edge));
+
+    // DETECT written again once the run has taken its copy, then the snapshot that the run waits for
+    write_detect(16'hFFFF);
+    capture_snapshot();
+    wait_run_end(20000);
+    wait_cycles(12);
+    expect_reports(4, "core_reset, run right after the reset");
+    expect_holds(16'b0, "core_reset, run right after the reset");
     reports_before = reports_taken;
 
     // Staging starts at PSS word 0 after the reset, so the slot 0 bytes need no RSEL
@@ -1242,6 +1401,9 @@
     wait_run_end(40000);
     wait_cycles(12);
     expect_reports(4, "core_reset, run after the resets");
+    alternative = run_config;
+    alternative.detect = 16'hFFFF;
+    expect_sensitive(alternative, "DETECT cleared by the reset in mid-capture");
     expect_status(8'h02, 8'hFF, "after the resets");
   endtask
 
@@ -1315,6 +1477,25 @@
     alternative.timing_shift = 4'd2;
     alternative.frequency_shift = 4'd1;
     expect_sensitive(alternative, "GAINS written right after the ring reset");
+
+    // DETECT above 0x4000 holds every track beam, since M[34:19] is at most 0x4000. A ring reset alone, between
+    // runs, keeps it, and the run after the reset must hold all four beams.
+    write_detect(16'h4001);
+    ring_settle();
+    ring_reset_begin();
+    repeat (7) @(negedge ring_clk);
+    ring_reset_end();
+    ring_settle();
+    words.delete();
+    words.push_back(cell_word(6, 4'b1111, 0, 2 * LANES, 4, 1));
+    run_cells(words, 40000);
+    expect_reports(4, "ring_reset, run after a ring reset alone with DETECT at 0x4001");
+    expect_holds(16'b1111, "ring_reset, run after a ring reset alone with DETECT at 0x4001");
+    alternative = run_config;
+    alternative.detect = '0;
+    expect_sensitive(alternative, "DETECT kept through a ring reset alone");
+    write_detect(16'h0000);
+    ring_settle();
   endtask
 
   // Power-up with the core first, then a short workload on slots 0 and 1 and every ring_reset case on slot 6.
@@ -1469,7 +1650,7 @@
     alternative.coef[2][7:0] = 8'h40;
     expect_sensitive(alternative, "COEF 2 low byte before the overrun");
 
-    // Order free: replica words of a cell in use, then GAINS against RUN
+    // Order free: replica words of a cell in use, then GAINS and DETECT against RUN
     race_replica_word(0, 1, 2, "ring_config, PSS word written under the passes");
     race_replica_word(1, 0, 2, "ring_config, SSS word written under the passes");
     cells.delete();
@@ -1478,7 +1659,53 @@
     cells.push_back(cell_word(1, 4'b1111, 0, LANES, 4, 15));
     run_cells(cells, 20000);
     expect_reports(4, "ring_config, run after the replica words");
-    race_config_write();
+    race_config_write(REG_GAINS, 8'h13, 8'h31, "GAINS");
+    // DETECT's high byte at 0x40 holds the track beam of the sweep and at 0x00 lets it update
+    race_config_write(REG_DETECT_HIGH, 8'h40, 8'h00, "DETECT high byte");
+    detect_bytes();
+  endtask
+
+  // DETECT's low byte reaches the core before a RUN and its high byte during the run, so that run takes the new
+  // low byte with the old high byte and the next run takes both. Beam 0 sees only its PSS at the SSS offset of
+  // 552, so its energy lies well below beam 20's. Both cells use coefficients that this test writes, because the
+  // configuration registers have no reset.
+  task automatic detect_bytes();
+    bit [31:0] cells [$];
+    config_t alternative;
+
+    write_detect(16'h0200);
+    ring_read(REG_DETECT_LOW);
+    ring_read(REG_DETECT_HIGH);
+    ring_write(REG_DETECT_LOW, 8'hFF);
+    ring_settle();
+    seed_words(cells, 0, 18'(16 * (1000 + 7) + 3), 24'h000100);
+    seed_words(cells, 20, 18'(16 * (11000 - 6) + 9), 24'h0A0000);
+    cells.push_back(cell_word(0, 4'b0001, 0, 16, 2, 2));
+    cells.push_back(cell_word(5, 4'b0001, 0, 16, 2, 15));
+    cells.push_back(run_word());
+    send_words(cells);
+    ring_write(REG_DETECT_HIGH, 8'h05);
+    if (!run_active)
+      fail("run ended before the DETECT high byte");
+    wait_run_end(20000);
+    wait_cycles(12);
+    expect_reports(2, "ring_config, run between the DETECT bytes");
+    expect_holds(16'b01, "ring_config, run between the DETECT bytes");
+    alternative = run_config;
+    alternative.detect = 16'h0200;
+    expect_sensitive(alternative, "DETECT low byte written before the run");
+    expect_sensitive(staged, "DETECT high byte written during the run");
+
+    cells.delete();
+    cells.push_back(cell_word(0, 4'b0001, 0, 16, 2, 2));
+    cells.push_back(cell_word(5, 4'b0001, 0, 16, 2, 15));
+    run_cells(cells, 20000);
+    expect_reports(2, "ring_config, run after the DETECT bytes");
+    expect_holds(16'b11, "ring_config, run after the DETECT bytes");
+    expect_held_context("ring_config, run after the DETECT bytes");
+    alternative = run_config;
+    alternative.detect = 16'h02FF;
+    expect_sensitive(alternative, "DETECT high byte at the next run");
   endtask
 
   // Order-free cases
@@ -1536,7 +1763,8 @@
   // GAINS against a RUN taken from 8 ns before the frame's last byte to 5 ns past the 40 ns in which the write
   // reaches the core, most of the steps in the first 9 ns. A single beam with W = 1 and a timing error of
   // -13/16 sample shows which Kt the run used.
-  task automatic race_config_write();
+  // The RUN sweep against a write of one configuration byte, whose value alternates between two settings
+  task automatic race_config_write(bit [6:0] address, bit [7:0] even_value, bit [7:0] odd_value, string name);
     int early = 0;
     int late = 0;
     int took = 0;
@@ -1554,7 +1782,7 @@
       words.push_back(cell_word(0, 4'b0001, 0, 1, 1, 2));
       send_words(words);
       fork
-        ring_write(REG_GAINS, (step % 2 == 0) ? 8'h13 : 8'h31);
+        ring_write(address, (step % 2 == 0) ? even_value : odd_value);
         begin
           bit [31:0] run_words [$];
           run_words.push_back(run_word());
@@ -1566,13 +1794,13 @@
       join
       wait_run_end(5000);
       wait_cycles(12);
-      expect_reports(1, $sformatf("ring_config, RUN %0.1f ns from a GAINS write", offset));
+      expect_reports(1, $sformatf("ring_config, RUN %0.1f ns from a %s write", offset, name));
 
       distance = run_take_time - config_write_time;
       with_write = !differs_with(staged);
       without_write = !differs_with(config_before_write);
       if (with_write == without_write)
-        fail($sformatf("RUN %0.3f ns after a GAINS write: the report fits %s", distance,
+        fail($sformatf("RUN %0.3f ns after a %s write: the report fits %s", distance, name,
                        with_write ? "both settings" : "neither setting"));
       if (distance < 0.0)
         early++;
@@ -1583,10 +1811,10 @@
       else
         missed++;
     end
-    $display("tb_biwa_ncm: ring_config, RUN against a GAINS write: %0d before the last byte, %0d past 40 ns, %s",
-             early, late, $sformatf("%0d in between with the write, %0d without", took, missed));
+    $display("tb_biwa_ncm: ring_config, RUN against a %s write: %0d before the last byte, %0d past 40 ns, %s",
+             name, early, late, $sformatf("%0d in between with the write, %0d without", took, missed));
     if (early == 0 || late == 0)
-      fail("the RUN sweep did not reach both sides of the 40 ns window");
+      fail($sformatf("the RUN sweep against a %s write did not reach both sides of the 40 ns window", name));
   endtask
 
   // Windows past either end of the snapshot
@@ -1617,6 +1845,14 @@
     seed_words(seeds, 8, 18'(16 * 16383), 24'h000000);
     seed_words(seeds, 9, 18'(16 * 8000), 24'h000000);
 
+    // Constant blocks for the hold rule's boundary, read by cell 4 at the end
+    for (int j = 0; j < 1600; j++) begin
+      stimulus_i[3000 + j] = 8'sd33;
+      stimulus_q[3000 + j] = 8'sd33;
+      stimulus_i[5000 + j] = 8'sd24;
+      stimulus_q[5000 + j] = 8'sd40;
+    end
+
     // Capture with gaps, a dfe_first without dfe_valid in them and samples past the end
     power_up();
     fork
@@ -1658,6 +1894,45 @@
     cells.push_back(cell_word(2, 4'b0011, 1, 200, 2, 2));
     run_cells(cells, 60000);
     expect_reports(6, "edges, second run");
+    detect_boundary();
+  endtask
+
+  // Cell 4's replicas have every bit set and its beams sit on constant blocks at frequency zero, so every
+  // hypothesis of beam 16 has M = 2^18 (33^2 + 33^2) = 1089 x 2^19 and every one of beam 17 has
+  // M = 2^18 (24^2 + 40^2) = 1088 x 2^19. With DETECT at 1089 beam 16 updates at the threshold, and beam 17, just
+  // seeded, keeps its seed and restarts its filter at M. DETECT at 1088 then updates both.
+  task automatic detect_boundary();
+    bit [31:0] cells [$];
+    context_t restarted;
+    bit [63:0] restarted_report;
+
+    load_replica_ones(4);
+    write_detect(16'd1089);
+    ring_settle();
+    seed_words(cells, 16, 18'(16 * 3200 + 5), 24'h000000);
+    seed_words(cells, 17, 18'(16 * 5200 + 9), 24'h000000);
+    cells.push_back(cell_word(4, 4'b0011, 0, 16, 1, 1));
+    run_cells(cells, 20000);
+    expect_reports(2, "edges, DETECT at beam 16's energy");
+    if (last_peak_energy(16) != 64'd1089 << 19 || last_peak_energy(17) != 64'd1088 << 19)
+      fail($sformatf("constant blocks: the model gives M = %0d and %0d, expected 1089 and 1088 x 2^19",
+                     last_peak_energy(16), last_peak_energy(17)));
+    expect_holds(16'b10, "edges, DETECT at beam 16's energy");
+    restarted = '0;
+    restarted.rsrp = 35'(64'd1088 << 19);
+    restarted_report = report_word(7'd17, restarted);
+    if (run_reports.size() == 2 && run_reports[1][23:0] !== restarted_report[23:0])
+      fail($sformatf("held beam 17 after its seed: %s, expected RSRP exponent %0d mantissa %h",
+                     describe_report(run_reports[1]), restarted_report[23:20], restarted_report[19:0]));
+
+    ring_write(REG_DETECT_LOW, 8'h40);
+    ring_settle();
+    cells.delete();
+    cells.push_back(cell_word(4, 4'b0011, 0, 16, 1, 1));
+    run_cells(cells, 20000);
+    expect_reports(2, "edges, DETECT at beam 17's energy");
+    expect_holds(16'b00, "edges, DETECT at beam 17's energy");
+    expect_held_context("edges, DETECT at beam 17's energy");
   endtask
 
   // dfe_first in mid-run, then a RUN during a capture
@@ -1671,6 +1946,10 @@
       place_beam(seeds, b, 0, 800 + 2400 * b, 11 - 5 * b, 24'(b * 200000), 5000 - 2000 * b, 34, 548);
     bring_up(slots, seeds, 16'd9000, 4'd2, 4'd2);
 
+    // The abort comes with DETECT set, above every beam's energy: the aborted run's reports are as before,
+    // and the run after it holds its four track beams and updates its two acquire beams.
+    write_detect(16'hFFFF);
+    ring_settle();
     words.push_back(cell_word(0, 4'b1111, 1, 2 * LANES, 4, 0));
     words.push_back(cell_word(1, 4'b0011, 0, 2 * LANES, 2, 1));
     words.push_back(run_word());
@@ -1715,6 +1994,7 @@
     expect_reports(6, "abort, run after the capture");
     if (run_aborted_reports != 0)
       fail("aborted reports in a run without dfe_first");
+    expect_holds(16'b001111, "abort, run after the capture with DETECT set");
   endtask
 
   // Command decoding
@@ -1986,6 +2266,10 @@
     beams_old_word = 0;
     beams_new_word = 0;
     beams_either_word = 0;
+    for (int b = 0; b < BEAMS; b++) begin
+      skipped_update[b] = '0;
+      skipped_pending[b] = 0;
+    end
     init();
     for (int c = 0; c < BEAMS; c++)
       contexts[c] = '0;

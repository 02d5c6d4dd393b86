--- a/tb/tb_biwa_ncm.sv
+++ b/tb/tb_biwa_ncm.sv
@@ -82,8 +82,11 @@
 
   // Core-side monitor state
   longint core_edge;
+  real core_edge_time;
   longint core_entry_edge;
   longint core_exit_edge;
+  real core_release_time;
+  real core_reset_fall_time;
   bit core_armed;
   int commands_taken;
   longint last_command_edge;
@@ -126,7 +129,8 @@
   int forward_position;
   longint last_write_edge;
   longint last_frame_edge;
-  bit overrun_expected;
+  longint last_frame_core_edge;
+  real status_write_time;
   bit [7:0] status_reply;
   int status_replies;
   int writes_applied;
@@ -136,6 +140,7 @@
   localparam int ORDER_FIXED = 0;
   localparam int ORDER_RUN = 1;
   localparam int ORDER_BEAM = 2;
+  localparam int ORDER_CONTEXT = 3;
   localparam int CHOICE_OPEN = 0;
   localparam int CHOICE_FIRST = 1;
   localparam int CHOICE_OTHER = 2;
@@ -158,6 +163,36 @@
   int beams_new_word;
   int beams_either_word;
 
+  // A beam of a run lost to a core reset whose report was not taken keeps its old context or has the whole update
+  bit context_open [BEAMS];
+  context_t context_update [BEAMS];
+  int beams_old_context;
+  int beams_new_context;
+  int beams_either_context;
+
+  // Overrun as the ring must show it: clear, set, or open where the bench cannot tell. The lost flag's rises that
+  // may still set it are kept until they are surely over.
+  localparam int OVERRUN_CLEAR = 0;
+  localparam int OVERRUN_SET = 1;
+  localparam int OVERRUN_OPEN = 2;
+  localparam real NEVER_NS = 1.0e15;
+  localparam real MARGIN_NS = 0.01;
+  typedef struct {
+    real rise_min;
+    real rise_max;
+    real core_hold;
+    real guard_min;
+    real guard_max;
+    real seen_after;
+    bit starts;
+    bit rearmed;
+    bit taken;
+  } lost_rise_t;
+  lost_rise_t lost_rises [$];
+  int overrun_state;
+  int status_overrun;
+  real ring_reset_fall_time;
+
   // Hold rule: the update that a held beam skipped, checked through the next run that lists it
   context_t skipped_update [BEAMS];
   bit skipped_pending [BEAMS];
@@ -305,6 +340,26 @@
         end
       word_race_armed = 0;
     end
+
+    // A beam whose context a core reset left open may report from its old context or from the whole update
+    foreach (expected[i]) begin
+      int beam = int'(expected[i].beam);
+      beam_result_t updated [$];
+      context_t kept;
+      if (!context_open[beam])
+        continue;
+      if (expected_order[i] != ORDER_FIXED) begin
+        fail($sformatf("beam %0d's context is open and the run is order free, which the bench cannot judge", beam));
+        continue;
+      end
+      kept = contexts[beam];
+      contexts[beam] = context_update[beam];
+      run_results(LANES, updated);
+      contexts[beam] = kept;
+      expected_other[i] = updated[i];
+      expected_order[i] = ORDER_CONTEXT;
+    end
+
     if (expected.size() == 0) begin
       run_active = 0;
       run_end_edge = core_edge;
@@ -335,6 +390,13 @@
   endtask
 
   task automatic core_reset_effect();
+    foreach (expected[i]) begin
+      int beam = int'(expected[i].beam);
+      if (expected_order[i] != ORDER_FIXED && expected_other[i].updated != expected[i].updated)
+        fail($sformatf("a core reset leaves beam %0d of an order-free run open, which the bench cannot judge", beam));
+      context_open[beam] = 1;
+      context_update[beam] = expected[i].updated;
+    end
     core_reset();
     run_active = 0;
     run_waiting = 0;
@@ -385,6 +447,12 @@
     if (cmd_valid === 1'b1 && cmd_ready === 1'b1) begin
       commands_taken++;
       last_command_edge = core_edge;
+
+      // The port takes a command at e_a + 1, and the reset that the registers see from e_a + 2 loses it
+      if (core_edge == core_entry_edge + 1)
+        return;
+      if (seed_pending)
+        context_open[seed_beam] = 0;
       if (take_command(cmd_data))
         start_run();
     end
@@ -421,6 +489,18 @@
         else
           beams_new_word++;
       end
+
+      // A report that fits both contexts leaves the beam's context open, with the update that the other one took
+      if (order == ORDER_CONTEXT) begin
+        context_open[result.beam] = first_fits && other_fits;
+        context_update[result.beam] = other.updated;
+        if (first_fits && other_fits)
+          beams_either_context++;
+        else if (first_fits)
+          beams_old_context++;
+        else
+          beams_new_context++;
+      end
       run_normal_reports++;
       if (index >= 2 && front_valid_edge < run_take_edges[index - 2] + MIN_PASS)
         fail($sformatf("report %0d ready %0d cycles after slot release, passes cannot have run", index,
@@ -428,6 +508,12 @@
     end else if (run_abortable && rpt_data === aborted) begin
       run_aborted_seen = 1;
       run_aborted_reports++;
+    end else if (order == ORDER_CONTEXT) begin
+      fail($sformatf("report %0d of run %0d fits neither the old context (%s) nor the whole update (%s), seen %s",
+                     index, run_count, describe_report(result.report), describe_report(other.report),
+                     describe_report(rpt_data)));
+      commit(result);
+      context_open[result.beam] = 0;
     end else begin
       fail($sformatf("report %0d of run %0d: expected %s, seen %s (model peak at %0d group %0d energy %0d)", index,
                      run_count, describe_report(result.report), describe_report(rpt_data), result.peak.peak_offset,
@@ -481,13 +567,20 @@
   // Called at each rising edge of clk, before the edge
   task automatic core_monitor();
     core_edge++;
+    core_edge_time = $realtime;
+    if (core_exit_edge != NEVER && core_edge == core_exit_edge + 3)
+      core_release_time = $realtime;
+    if (core_exit_edge != NEVER && core_edge == core_exit_edge + 6)
+      lost_core_released();
     if (core_in_reset(core_edge)) begin
       if (cmd_ready !== 1'b0)
         fail("cmd_ready not low while the core is in reset");
       if (rpt_valid !== 1'b0)
         fail("rpt_valid not low while the core is in reset");
-      if (core_edge == core_entry_edge + 2)
+      if (core_edge == core_entry_edge + 2) begin
         core_reset_effect();
+        lost_rise_add($realtime, $realtime, NEVER_NS);
+      end
     end else if (core_armed) begin
       watch_samples();
       watch_commands();
@@ -525,6 +618,145 @@
     return rst_n !== 1'b1 || (core_edge + 1 >= core_entry_edge && core_edge <= core_exit_edge + 3);
   endfunction
 
+  // Lost flag and overrun
+  // The bounds are kept in time, so that they hold at either ring clock. The core raises the flag at a clk edge:
+  // e_a + 2 of a core reset, or about four clk edges after the ring edge that takes an RDATA write with no word
+  // selected. A ring edge sees the flag as it was two ring edges before and sets overrun, and the core lowers the
+  // flag once the ring's copy is back, the core is out of reset and the guard is open. A rise that finds the flag
+  // down and both copies gone is held until the ring has seen it.
+
+  function automatic real later(real first, real second);
+    return (first > second) ? first : second;
+  endfunction
+
+  // Earliest and latest fall of the flag
+  function automatic real lost_fall_min(lost_rise_t rise);
+    real unseen = rise.starts ? rise.rise_min + ring_period + 2.0 * clock_period : rise.rise_min + clock_period;
+    return later(later(unseen, rise.core_hold), rise.guard_min);
+  endfunction
+
+  function automatic real lost_fall_max(lost_rise_t rise);
+    return later(later(rise.rise_max + 2.0 * ring_period + 3.0 * clock_period, rise.core_hold), rise.guard_max);
+  endfunction
+
+  // Both copies down from here
+  function automatic real lost_gone(lost_rise_t rise);
+    return lost_fall_max(rise) + 2.0 * ring_period + 3.0 * clock_period;
+  endfunction
+
+  // The ring's copy before a ring edge, surely high or possibly high
+  function automatic bit lost_surely_up(lost_rise_t rise, real edge_time);
+    real sampled = edge_time - 2.0 * ring_period;
+    return sampled > rise.rise_max + MARGIN_NS && sampled < lost_fall_min(rise) - MARGIN_NS;
+  endfunction
+
+  function automatic bit lost_maybe_up(lost_rise_t rise, real edge_time);
+    real sampled = edge_time - 2.0 * ring_period;
+    return sampled > rise.rise_min - MARGIN_NS && sampled < lost_fall_max(rise) + MARGIN_NS;
+  endfunction
+
+  function automatic void lost_rise_add(real rise_min, real rise_max, real core_hold);
+    lost_rise_t rise;
+    rise.rise_min = rise_min;
+    rise.rise_max = rise_max;
+    rise.core_hold = core_hold;
+    rise.guard_min = 0.0;
+    rise.guard_max = 0.0;
+    rise.seen_after = rise_max + 3.0 * ring_period;
+    rise.starts = 1;
+    rise.rearmed = 0;
+    rise.taken = 0;
+    foreach (lost_rises[i])
+      if (lost_gone(lost_rises[i]) > rise_min - MARGIN_NS)
+        rise.starts = 0;
+    lost_rises.push_back(rise);
+  endfunction
+
+  // The flag of a core reset may fall from edge e_r + 6, once the guard that the reset closed is open again
+  function automatic void lost_core_released();
+    foreach (lost_rises[i])
+      if (lost_rises[i].core_hold == NEVER_NS)
+        lost_rises[i].core_hold = $realtime;
+  endfunction
+
+  // Rises that have surely set overrun by this ring edge. A rise that did not start its own handshake may come and
+  // go unseen, so it leaves overrun open unless it is already set.
+  task automatic lost_advance(real edge_time);
+    foreach (lost_rises[i]) begin
+      bit held_long = !lost_rises[i].rearmed
+                      && lost_fall_min(lost_rises[i]) - lost_rises[i].rise_max > ring_period + MARGIN_NS;
+      if (lost_rises[i].taken || edge_time <= lost_rises[i].seen_after + MARGIN_NS)
+        continue;
+      lost_rises[i].taken = 1;
+      if (lost_rises[i].starts || held_long)
+        overrun_state = OVERRUN_SET;
+      else if (overrun_state != OVERRUN_SET)
+        overrun_state = OVERRUN_OPEN;
+    end
+    for (int i = lost_rises.size() - 1; i >= 0; i--)
+      if (lost_rises[i].taken && edge_time > lost_gone(lost_rises[i]) + MARGIN_NS)
+        lost_rises.delete(i);
+  endtask
+
+  // What a STATUS read whose reply is made at this ring edge must show
+  task automatic lost_status_read();
+    lost_advance($realtime);
+    status_overrun = overrun_state;
+    if (overrun_state == OVERRUN_CLEAR)
+      foreach (lost_rises[i])
+        if (!lost_rises[i].taken && $realtime > lost_rises[i].rise_min + 2.0 * ring_period - MARGIN_NS)
+          status_overrun = OVERRUN_OPEN;
+    if (status_overrun == OVERRUN_OPEN)
+      fail("STATUS read while overrun may or may not be set, which the bench cannot judge");
+  endtask
+
+  // A STATUS write taken at this ring edge leaves overrun set while the ring's copy of the flag is surely up, and
+  // clears it once every rise is surely over or still ahead
+  task automatic lost_status_write();
+    bit up = 0;
+    bit maybe = 0;
+    lost_advance($realtime);
+    foreach (lost_rises[i])
+      if (lost_surely_up(lost_rises[i], $realtime))
+        up = 1;
+      else if (lost_maybe_up(lost_rises[i], $realtime))
+        maybe = 1;
+    status_write_time = $realtime;
+    if (up) begin
+      overrun_state = OVERRUN_SET;
+    end else if (maybe) begin
+      fail("STATUS write while the lost flag may or may not be up, which the bench cannot judge");
+      overrun_state = OVERRUN_OPEN;
+    end else begin
+      overrun_state = OVERRUN_CLEAR;
+    end
+  endtask
+
+  // At ring edge e_r + 4 of a ring reset. The reset held overrun clear. A flag that was up when the reset began,
+  // or rose in it with its handshake idle, is held until the guard opens again, so overrun is set after the reset.
+  // A flag that was surely down is forgotten, and the bench cannot judge the others until a STATUS write.
+  task automatic lost_ring_released();
+    for (int i = lost_rises.size() - 1; i >= 0; i--) begin
+      lost_rise_t rise = lost_rises[i];
+      bit held = (rise.rise_max < ring_reset_fall_time - MARGIN_NS
+                  && lost_fall_min(rise) > ring_reset_fall_time + 3.0 * clock_period + MARGIN_NS)
+                 || (rise.rise_min > ring_reset_fall_time + MARGIN_NS && rise.starts);
+      if (lost_fall_max(rise) < ring_reset_fall_time - MARGIN_NS) begin
+        lost_rises.delete(i);
+        continue;
+      end
+      if (held)
+        rise.guard_min = later(rise.guard_min, $realtime + 2.0 * clock_period);
+      rise.guard_max = later(rise.guard_max, $realtime + 3.0 * clock_period);
+      rise.seen_after = later($realtime, rise.rise_max + 3.0 * ring_period);
+      rise.starts = held;
+      rise.rearmed = 1;
+      rise.taken = 0;
+      lost_rises[i] = rise;
+    end
+    overrun_state = OVERRUN_CLEAR;
+  endtask
+
   // At the ring's own 10 ns the crossing is busy for five ring_clk cycles after the edge that takes a write frame's
   // last byte, so a write six or more cycles after the previous one is taken and one at five or fewer is dropped
   // (interface, Ring frames). At 2.3 ns the acknowledge rises up to three clk edges after the request and each
@@ -532,17 +764,18 @@
   // and busy to the fifth; at six and seven the outcome follows the phase, and the bench sends no write there.
   task automatic ring_write_done(bit [6:0] address, bit [7:0] data);
     longint spacing = ring_edge - last_write_edge;
+    int dropped_before;
     if (ring_period != 10.0 && spacing > 5 && spacing < 8)
       fail($sformatf("write frame %0d ring_clk cycles after the last at %0.1f ns, which the bench cannot judge",
                      spacing, ring_period));
     if (spacing < (ring_period == 10.0 ? 6 : 8)) begin
-      overrun_expected = 1;
+      overrun_state = OVERRUN_SET;
       writes_dropped++;
       return;
     end
     last_write_edge = ring_edge;
     if (address == REG_STATUS) begin
-      overrun_expected = 0;
+      lost_status_write();
       return;
     end
     if (core_held_in_reset()) begin
@@ -554,8 +787,13 @@
       config_earlier_time = config_write_time;
       config_write_time = $realtime;
     end
+    dropped_before = replica_dropped;
     register_write(address, data);
     writes_applied++;
+
+    // An RDATA write with no word selected reaches the core and is dropped there
+    if (replica_dropped != dropped_before)
+      lost_rise_add($realtime + 3.0 * clock_period, $realtime + 4.0 * clock_period, 0.0);
   endtask
 
   task automatic check_forwarded();
@@ -595,10 +833,13 @@
         if (frame_control[7]) begin
           forward_reply = 1;
           forward_address = frame_control[6:0];
+          if (forward_address == REG_STATUS)
+            lost_status_read();
         end else begin
           ring_write_done(frame_control[6:0], value);
         end
         last_frame_edge = ring_edge;
+        last_frame_core_edge = core_edge;
       end
       default: ;
     endcase
@@ -619,9 +860,11 @@
     end
 
     forward_pending = 0;
+    if (ring_exit_edge != NEVER && ring_edge == ring_exit_edge + 4)
+      lost_ring_released();
     if (ring_in_reset_input(ring_edge)) begin
       ring_position = 0;
-      overrun_expected = 0;
+      overrun_state = OVERRUN_CLEAR;
       last_write_edge = -1000;
     end else if (ring_in_valid === 1'b1 && ring_entry_edge != NEVER) begin
       take_ring_byte(ring_in);
@@ -737,8 +980,8 @@
     if (status_replies == replies_before)
       fail("no STATUS reply");
     value = status_reply;
-    if (value[3] !== overrun_expected)
-      fail($sformatf("STATUS overrun bit %b, expected %b", value[3], overrun_expected));
+    if (status_overrun != OVERRUN_OPEN && value[3] !== status_overrun[0])
+      fail($sformatf("STATUS overrun bit %b, expected %b", value[3], status_overrun[0]));
   endtask
 
   task automatic expect_status(bit [7:0] expected_value, bit [7:0] mask, string where);
@@ -753,6 +996,18 @@
     #100;
   endtask
 
+  // A STATUS write whose last byte comes once the lost flag is surely down, so that it clears overrun
+  task automatic clear_overrun();
+    real latest;
+    do begin
+      @(negedge ring_clk);
+      latest = 0.0;
+      foreach (lost_rises[i])
+        latest = later(latest, lost_fall_max(lost_rises[i]));
+    end while (latest + MARGIN_NS >= $realtime + ring_period);
+    ring_write(REG_STATUS, 8'(next_junk()));
+  endtask
+
   task automatic write_config(bit [3:0] timing_shift, bit [3:0] frequency_shift, bit [15:0] fstep,
                               bit [9:0] sss_offset);
     ring_write(REG_GAINS, {frequency_shift, timing_shift});
@@ -796,19 +1051,37 @@
 
   // Resets
 
-  task automatic core_reset_pulse(int cycles);
-    @(negedge clk);
+  // Reset input edges, which the caller keeps off the rising edges of clk
+  task automatic core_reset_fall();
     rst_n = 1'b0;
+    core_reset_fall_time = $realtime;
     core_entry_edge = core_edge + 1;
     core_exit_edge = NEVER;
-    repeat (cycles) @(negedge clk);
+  endtask
+
+  task automatic core_reset_rise();
     rst_n = 1'b1;
     core_exit_edge = core_edge + 1;
   endtask
 
+  task automatic core_reset_pulse(int cycles);
+    @(negedge clk);
+    core_reset_fall();
+    repeat (cycles) @(negedge clk);
+    core_reset_rise();
+  endtask
+
+  // A pulse of the given width in ns from now, whatever the phase of clk
+  task automatic core_reset_ns(real width);
+    core_reset_fall();
+    #(width);
+    core_reset_rise();
+  endtask
+
   task automatic ring_reset_begin();
     @(negedge ring_clk);
     ring_rst_n = 1'b0;
+    ring_reset_fall_time = $realtime;
     ring_entry_edge = ring_edge + 1;
     ring_exit_edge = NEVER;
   endtask
@@ -932,6 +1205,22 @@
     return differs_from_reports(results);
   endfunction
 
+  // The same with one replica word replaced
+  function automatic bit differs_with_word(bit sss, bit [5:0] address, bit [255:0] word);
+    beam_result_t results [$];
+    bit [255:0] kept = sss ? sss_memory[address] : pss_memory[address];
+    if (sss)
+      sss_memory[address] = word;
+    else
+      pss_memory[address] = word;
+    rerun(run_config, -1, '0, results);
+    if (sss)
+      sss_memory[address] = kept;
+    else
+      pss_memory[address] = kept;
+    return differs_from_reports(results);
+  endfunction
+
   task automatic expect_sensitive(config_t alternative, string what);
     if (!differs_with(alternative))
       fail($sformatf("%s: the last run gives the same reports either way", what));
@@ -1040,6 +1329,8 @@
     power_up();
     fork
       begin
+        // Power-up sets overrun like every core reset, so the controller clears it first
+        clear_overrun();
         write_config(timing_shift, frequency_shift, fstep, 10'd548);
         for (int k = 0; k < 16; k++)
           write_coef(k, 16'(int'(32768.0 * 2.0 ** (-real'(k) / 4.0))));
@@ -1283,6 +1574,7 @@
     bit ring_done;
     longint frame_before;
     int reports_before;
+    int dropped_before;
     config_t alternative;
 
     make_noise(12, 7);
@@ -1338,18 +1630,25 @@
     expect_holds(16'b0, "core_reset, run right after the reset");
     reports_before = reports_taken;
 
-    // Staging starts at PSS word 0 after the reset, so the slot 0 bytes need no RSEL
+    // The reset leaves the replica staging with no word selected, so slot 0's PSS bytes sent without RSEL are
+    // dropped and set overrun. The slot is then loaded with RSEL.
     make_noise(12, 8);
     for (int b = 0; b < 4; b++)
       plant(0, 1, 1700 + 2500 * b, b * 300000 + 1000, 34, 548);
     ring_done = 0;
     fork
       begin
+        clear_overrun();
+        dropped_before = replica_dropped;
         for (int half = 0; half < 2; half++) begin
           bit [255:0] word = replica_word(0, 0, half, 1);
           for (int b = 0; b < 32; b++)
             ring_write(REG_RDATA, word[8 * b +: 8]);
         end
+        if (replica_dropped - dropped_before != 64)
+          fail($sformatf("%0d of 64 RDATA writes with no word selected dropped", replica_dropped - dropped_before));
+        expect_status(8'h08, 8'h08, "after RDATA writes with no word selected");
+        write_replica_half(0, 0, 1);
         write_replica_half(0, 1, 1);
         ring_settle();
         ring_done = 1;
@@ -1383,9 +1682,10 @@
                          core_exit_edge));
       end
       send_samples(9100, 120, 0, 0, 0);
+      // Overrun is set from the reset's start, like bit 4
       begin
         repeat (40) @(negedge clk);
-        expect_status(8'h10, 8'hFF, "during a core reset");
+        expect_status(8'h18, 8'hFF, "during a core reset");
       end
     join
     if (last_command_edge != core_exit_edge + 4)
@@ -1396,7 +1696,8 @@
     send_samples(9300, 3000, 0, 0, 0);
     if (reports_taken != reports_before || !run_active || !run_waiting)
       fail("run did not wait for a new snapshot after a reset in mid-capture");
-    expect_status(8'h00, 8'h1E, "waiting for a snapshot");
+    // Overrun stays set after the reset until a STATUS write clears it
+    expect_status(8'h08, 8'h1E, "waiting for a snapshot");
     capture_snapshot();
     wait_run_end(40000);
     wait_cycles(12);
@@ -1404,7 +1705,320 @@
     alternative = run_config;
     alternative.detect = 16'hFFFF;
     expect_sensitive(alternative, "DETECT cleared by the reset in mid-capture");
-    expect_status(8'h02, 8'hFF, "after the resets");
+    expect_status(8'h0A, 8'hFF, "after the resets");
+
+    // Cases of the lost flag and of the context writes against a core reset
+    reset_case_setup();
+    context_cases();
+    lost_flag_cases();
+  endtask
+
+  // Slots 2 and 3 for the cases below, beside the slot 0 beams planted above: beam 9 on slot 2 and beam 12 on
+  // slot 3
+  localparam int BEAM9_POSITION = 10600;
+  localparam bit [23:0] BEAM9_FREQUENCY = 24'h000500;
+
+  task automatic reset_case_setup();
+    bit [31:0] words [$];
+
+    plant(2, 0, BEAM9_POSITION, int'(BEAM9_FREQUENCY) + 1500, 34, 548);
+    plant(3, 1, 12600, 24'h030000 - 2000, 34, 548);
+    fork
+      begin
+        clear_overrun();
+        load_replica(2, 0);
+        load_replica(3, 0);
+      end
+      begin
+        seed_words(words, 12, 18'(16 * (12600 - 3) + 6), 24'h030000);
+        send_words(words);
+        capture_snapshot();
+      end
+    join
+    ring_settle();
+  endtask
+
+  // Overrun after a core reset and after RDATA writes with no word selected
+  task automatic lost_flag_cases();
+    bit [31:0] words [$];
+    config_t alternative;
+
+    gains_write_in_reset();
+    short_reset_status();
+    cut_replica_stream();
+
+    // One snapshot serves all three: cell 0 must show no byte of the cut stream, cell 3 the word completed before
+    // the reset, and both the GAINS that the reset dropped
+    capture_snapshot();
+    words.delete();
+    words.push_back(cell_word(0, 4'b1111, 0, 16, 2, 1));
+    words.push_back(cell_word(3, 4'b0001, 0, 16, 2, 1));
+    run_cells(words, 20000);
+    expect_reports(5, "core_reset, run after the lost flag cases");
+    alternative = run_config;
+    alternative.timing_shift = 4'd1;
+    alternative.frequency_shift = 4'd2;
+    expect_sensitive(alternative, "GAINS write dropped at e_a + 1");
+    if (!differs_with_word(0, 6'd0, replica_word(3, 0, 1, 1)))
+      fail("cut replica stream: slot 0 with the stream's second PSS word gives the same reports, so the case is void");
+    if (!differs_with_word(0, 6'd6, replica_word(3, 0, 0, 0)))
+      fail("cut replica stream: slot 3 without the word completed before the reset gives the same reports");
+    $display("tb_biwa_ncm: core_reset, run after the lost flag cases: old GAINS, no cut byte in slot 0, %s",
+             "slot 3's first PSS word from before the reset");
+  endtask
+
+  // A GAINS write whose first clk edge after its last byte's ring edge, c, is e_a + 1. rst_n falls half a clk cycle
+  // before e_a, the last clk edge before that ring edge, and rises 1.9 ns later. The write is dropped, and the reset
+  // must show as overrun.
+  task automatic gains_write_in_reset();
+    real last_byte_time;
+    real edge_before;
+
+    clear_overrun();
+    expect_status(8'h02, 8'hFF, "core_reset, before a GAINS write at e_a + 1");
+
+    // A ring cycle whose last-byte edge lies clear of the clk edges on both sides
+    do begin
+      @(negedge ring_clk);
+      last_byte_time = $realtime + 4.0 * ring_period + ring_high;
+      edge_before = core_edge_time + clock_period * $floor((last_byte_time - core_edge_time) / clock_period);
+    end while (last_byte_time - edge_before < 0.1 || edge_before + clock_period - last_byte_time < 0.1);
+    fork
+      ring_write(REG_GAINS, 8'h21);
+      begin
+        #(edge_before - 0.5 * clock_period - $realtime);
+        core_reset_ns(1.9);
+      end
+    join
+    if (last_frame_core_edge != core_entry_edge)
+      fail($sformatf("GAINS write: c is edge %0d, e_a + 1 is edge %0d", last_frame_core_edge + 1,
+                     core_entry_edge + 1));
+
+    repeat (4) @(negedge ring_clk);
+    expect_status(8'h08, 8'hFF, "core_reset, after a GAINS write at e_a + 1");
+    $display("tb_biwa_ncm: core_reset, GAINS write with c = e_a + 1: dropped, and overrun set after the reset");
+  endtask
+
+  // A 0.5 ns reset between two clk edges (e_a = e_r) with the ring idle sets overrun. A STATUS write taken during a
+  // long reset keeps it set, and one taken eight ring cycles after its edge e_r + 3 clears it.
+  task automatic short_reset_status();
+    real into_reset;
+    real after_reset;
+
+    clear_overrun();
+    expect_status(8'h00, 8'hFF, "core_reset, before a 0.5 ns core reset");
+    @(posedge clk);
+    #0.2;
+    core_reset_ns(0.5);
+    if (core_exit_edge != core_entry_edge)
+      fail("the 0.5 ns core reset spans a clk edge");
+    expect_status(8'h08, 8'hFF, "core_reset, after a 0.5 ns core reset");
+
+    fork
+      core_reset_pulse(250);
+      begin
+        repeat (2) @(negedge ring_clk);
+        ring_write(REG_STATUS, 8'(next_junk()));
+        into_reset = (status_write_time - core_reset_fall_time) / ring_period;
+        expect_status(8'h18, 8'hFF, "core_reset, during a long core reset after a STATUS write");
+      end
+    join
+    if (into_reset < 4.0)
+      fail($sformatf("STATUS write only %0.1f ring cycles into the reset", into_reset));
+
+    repeat (5) @(negedge ring_clk);
+    ring_write(REG_STATUS, 8'(next_junk()));
+    after_reset = (status_write_time - core_release_time) / ring_period;
+    if (after_reset < 8.0)
+      fail($sformatf("STATUS write only %0.1f ring cycles after the reset", after_reset));
+    expect_status(8'h00, 8'hFF, "core_reset, after a STATUS write eight ring cycles after a core reset");
+    $display("tb_biwa_ncm: core_reset, 0.5 ns reset sets overrun, a STATUS write %0.1f ring cycles into a %s %0.1f %s",
+             into_reset, "long reset keeps it, one", after_reset, "ring cycles after e_r + 3 clears it");
+  endtask
+
+  // Slot 3's PSS half with a short reset between bytes 32 and 33, once the first word is in the SRAM, then its SSS
+  // half. The 32 bytes after the reset find no word selected, so they are dropped and set overrun, and none of them
+  // completes a word anywhere. The first word stays.
+  task automatic cut_replica_stream();
+    bit [255:0] first = replica_word(3, 0, 0, 1);
+    bit [255:0] second = replica_word(3, 0, 1, 1);
+    int dropped_before;
+
+    clear_overrun();
+    ring_write(REG_RSEL, {1'b0, 1'(next_junk()), 6'd6});
+    for (int b = 0; b < 32; b++)
+      ring_write(REG_RDATA, first[8 * b +: 8]);
+    @(posedge clk);
+    #0.2;
+    core_reset_ns(1.5);
+    dropped_before = replica_dropped;
+    for (int b = 0; b < 32; b++)
+      ring_write(REG_RDATA, second[8 * b +: 8]);
+    write_replica_half(3, 1, 1);
+    if (replica_dropped - dropped_before != 32)
+      fail($sformatf("%0d of the 32 RDATA writes after the reset dropped", replica_dropped - dropped_before));
+    expect_status(8'h08, 8'hFF, "core_reset, after a replica stream cut by a core reset");
+    $display("tb_biwa_ncm: core_reset, replica stream cut after byte 32: %0d bytes dropped, overrun set",
+             replica_dropped - dropped_before);
+  endtask
+
+  // Beam 9 seeded and tracked once, so that it holds rsrp_valid = 1 and a measured RSRP
+  task automatic track_beam9();
+    bit [31:0] words [$];
+    seed_words(words, 9, 18'(16 * (BEAM9_POSITION + 4) + 9), BEAM9_FREQUENCY);
+    words.push_back(cell_word(2, 4'b0010, 0, 64, 2, 2));
+    run_cells(words, 20000);
+    expect_reports(1, "core_reset, beam 9 seeded and tracked");
+  endtask
+
+  // A SEED for beam 9 whose second word is taken at e_a - 1, e_a and e_a + 1 of a core reset, then a one-beam track
+  // run of beam 9 cut by a core reset at a sweep of edges. Each round starts from track_beam9, so that a failed
+  // round leaves no wrong context to the next one.
+  task automatic context_cases();
+    seed_against_reset(-1, 18'(16 * (BEAM9_POSITION - 3) + 2), BEAM9_FREQUENCY + 24'h000A00);
+    seed_against_reset(0, 18'(16 * (BEAM9_POSITION + 6) + 11), BEAM9_FREQUENCY - 24'h000800);
+    seed_against_reset(1, 18'(16 * (BEAM9_POSITION - 5) + 7), BEAM9_FREQUENCY + 24'h000E00);
+    update_against_reset();
+  endtask
+
+  // The SEED's first word is taken one edge before its second. A second word taken up to e_a writes the whole
+  // context, one taken at e_a + 1 writes nothing. The run after it must also tell the SEED's context from the old
+  // one and from the half-written one (new t and f with the old RSRP).
+  task automatic seed_against_reset(int offset, bit [17:0] timing, bit [23:0] frequency);
+    bit [31:0] words [$];
+    context_t old_context;
+    context_t seeded = '0;
+    context_t half;
+    context_t wanted;
+    context_t others [2];
+    string names [2];
+    beam_result_t results [$];
+    bit [63:0] wanted_report;
+    int taken_before;
+    string where = "core_reset, SEED of beam 9 with its second word at e_a";
+
+    if (offset < 0)
+      where = {where, " - 1"};
+    else if (offset > 0)
+      where = {where, " + 1"};
+    track_beam9();
+    old_context = contexts[9];
+    seed_words(words, 9, timing, frequency);
+    seeded.timing = timing;
+    seeded.frequency = frequency;
+    half = old_context;
+    half.timing = timing;
+    half.frequency = frequency;
+
+    @(negedge clk);
+    taken_before = commands_taken;
+    cmd_valid = 1'b1;
+    cmd_data = words[0];
+    if (offset == 1)
+      core_reset_fall();
+    @(negedge clk);
+    cmd_data = words[1];
+    if (offset == 0)
+      core_reset_fall();
+    @(negedge clk);
+    cmd_valid = 1'b0;
+    cmd_data = next_junk();
+    if (offset == -1)
+      core_reset_fall();
+    repeat (3) @(negedge clk);
+    core_reset_rise();
+    wait_cycles(8);
+    if (commands_taken != taken_before + 2 || last_command_edge != core_entry_edge + offset)
+      fail($sformatf("%s: second word taken at edge %0d, e_a is edge %0d", where, last_command_edge,
+                     core_entry_edge));
+
+    capture_snapshot();
+    words.delete();
+    words.push_back(cell_word(2, 4'b0010, 0, 64, 2, 2));
+    run_cells(words, 20000);
+    expect_reports(1, where);
+
+    // The report that the model checked must differ from those of the other two contexts
+    wanted = seeded;
+    others[1] = old_context;
+    names[1] = "old";
+    if (offset > 0) begin
+      wanted = old_context;
+      others[1] = seeded;
+      names[1] = "seeded";
+    end
+    others[0] = half;
+    names[0] = "half-written";
+    rerun(run_config, 9, wanted, results);
+    wanted_report = results[0].report;
+    foreach (others[i]) begin
+      rerun(run_config, 9, others[i], results);
+      if (results[0].report === wanted_report)
+        fail($sformatf("%s: the %s context gives the same report, so the case is void", where, names[i]));
+    end
+    if (offset > 0)
+      $display("tb_biwa_ncm: %s: old context kept", where);
+    else
+      $display("tb_biwa_ncm: %s: whole SEED written", where);
+  endtask
+
+  // A one-beam track run of beam 9 with a core reset whose first reset edge, e_a + 2, comes k edges before the
+  // report would first be offered. The latency from the RUN edge to the report is measured on the identical run
+  // before it. The engine writes the timing word three edges before the report and the RSRP word two before, so
+  // the sweep must see the whole update at small k and the old context at larger k, never the timing word alone.
+  task automatic update_against_reset();
+    bit [31:0] words [$];
+    string outcomes = "";
+    longint latency;
+
+    for (int k = 1; k <= 5; k++) begin
+      longint entry;
+      int old_before = beams_old_context;
+      int new_before = beams_new_context;
+      string where = $sformatf("core_reset, track update of beam 9 cut %0d edges before its report", k);
+
+      track_beam9();
+      words.delete();
+      words.push_back(cell_word(2, 4'b0010, 0, 64, 2, 2));
+      run_cells(words, 20000);
+      expect_reports(1, "core_reset, beam 9 tracked again");
+      latency = front_valid_edge - run_take_edge;
+
+      words.delete();
+      words.push_back(cell_word(2, 4'b0010, 0, 64, 2, 2));
+      words.push_back(run_word());
+      send_words(words);
+      entry = run_take_edge + latency - k - 2;
+      while (core_edge < entry - 1)
+        @(negedge clk);
+      core_reset_fall();
+      repeat (3) @(negedge clk);
+      core_reset_rise();
+      wait_cycles(8);
+      if (run_active || run_reports.size() != 0)
+        fail($sformatf("%s: the run was not lost", where));
+
+      capture_snapshot();
+      words.delete();
+      words.push_back(cell_word(2, 4'b0010, 0, 64, 2, 2));
+      run_cells(words, 20000);
+      expect_reports(1, where);
+      if (front_valid_edge - run_take_edge != latency)
+        fail($sformatf("%s: report offered %0d edges after RUN, the identical run before took %0d", where,
+                       front_valid_edge - run_take_edge, latency));
+      if (beams_new_context > new_before)
+        outcomes = {outcomes, $sformatf(", %0d whole update", k)};
+      else if (beams_old_context > old_before)
+        outcomes = {outcomes, $sformatf(", %0d old context", k)};
+      else
+        outcomes = {outcomes, $sformatf(", %0d neither", k)};
+    end
+    $display("tb_biwa_ncm: core_reset, track update against a core reset k edges before the report, offered %0d %s%s",
+             latency, "edges after RUN", outcomes);
+    if (beams_either_context != 0)
+      fail("track update against a core reset: the old context and the whole update gave the same report");
+    if (beams_old_context == 0 || beams_new_context == 0)
+      fail("track update against a core reset: the sweep did not see both the old context and the whole update");
   endtask
 
   // Ring reset alone, in mid-frame and during a run
@@ -1499,10 +2113,12 @@
   endtask
 
   // Power-up with the core first, then a short workload on slots 0 and 1 and every ring_reset case on slot 6.
-  // Slot 0's PSS half is loaded without RSEL, so a stray RDATA or RSEL write from the unreset ring shows.
+  // Slot 0's PSS half is first sent without RSEL. The staging has no word selected after the reset, so every byte
+  // is dropped and sets overrun, and a stray RSEL write from the unreset ring shows as overrun left clear.
   task automatic test_power_up();
     bit [31:0] seeds [$];
     bit [31:0] cells [$];
+    int dropped_before;
 
     make_noise(12, 9);
     for (int b = 24; b < 28; b++)
@@ -1513,14 +2129,21 @@
     power_up_core_first();
     fork
       begin
+        clear_overrun();
         write_config(4'd2, 4'd1, 16'd9000, 10'd548);
         for (int k = 0; k < 2; k++)
           write_coef(k, 16'(int'(32768.0 * 2.0 ** (-real'(k) / 4.0))));
+        dropped_before = replica_dropped;
         for (int half = 0; half < 2; half++) begin
           bit [255:0] word = replica_word(0, 0, half, 0);
           for (int b = 0; b < 32; b++)
             ring_write(REG_RDATA, word[8 * b +: 8]);
         end
+        if (replica_dropped - dropped_before != 64)
+          fail($sformatf("%0d of 64 RDATA writes with no word selected dropped", replica_dropped - dropped_before));
+        expect_status(8'h08, 8'h08, "power_up, after slot 0's PSS bytes with no word selected");
+        ring_write(REG_STATUS, 8'(next_junk()));
+        write_replica_half(0, 0, 0);
         write_replica_half(0, 1, 0);
         load_replica(1, 0);
         load_replica(6, 0);
@@ -1554,7 +2177,9 @@
     place_beam(seeds, 5, 0, 8000, -90, 24'hFE0000, -9000, 34, 548);
     place_beam(seeds, 20, 0, 11000, 4, 24'h0A0000, 1000, 34, 552);
     power_up();
-    expect_status(8'h00, 8'hFF, "after power-up");
+    // The power-up reset sets overrun, like every core reset, and a STATUS write clears it
+    expect_status(8'h08, 8'hFF, "after power-up");
+    clear_overrun();
 
     // Frames for other nodes pass through untouched
     ring_frame(8'h01, {1'b0, REG_GAINS}, 8'hFF, 0, ring_frame_cycles - 4);
@@ -1857,6 +2482,7 @@
     power_up();
     fork
       begin
+        clear_overrun();
         write_config(4'd2, 4'd2, 16'd9000, 10'd548);
         write_coef(1, 16'd16384);
         write_coef(2, 16'd65535);
@@ -2203,8 +2829,11 @@
     junk_state = 32'h1234ABCD;
     stimulus_seed = 32'h5EED0001;
     core_edge = 0;
+    core_edge_time = 0.0;
     core_entry_edge = 1;
     core_exit_edge = NEVER;
+    core_release_time = -1000.0;
+    core_reset_fall_time = 0.2;
     core_armed = 0;
     commands_taken = 0;
     last_command_edge = 0;
@@ -2244,7 +2873,12 @@
     forward_position = 0;
     last_write_edge = -1000;
     last_frame_edge = 0;
-    overrun_expected = 0;
+    last_frame_core_edge = 0;
+    status_write_time = -1000.0;
+    overrun_state = OVERRUN_CLEAR;
+    status_overrun = OVERRUN_CLEAR;
+    lost_rises.delete();
+    ring_reset_fall_time = 0.2;
     status_reply = '0;
     status_replies = 0;
     writes_applied = 0;
@@ -2269,7 +2903,12 @@
     for (int b = 0; b < BEAMS; b++) begin
       skipped_update[b] = '0;
       skipped_pending[b] = 0;
+      context_open[b] = 0;
+      context_update[b] = '0;
     end
+    beams_old_context = 0;
+    beams_new_context = 0;
+    beams_either_context = 0;
     init();
     for (int c = 0; c < BEAMS; c++)
       contexts[c] = '0;

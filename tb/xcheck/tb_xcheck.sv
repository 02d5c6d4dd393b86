`timescale 1ns/1ps

// Four-state reset check of Biwa-NCM: control outputs, data and the ring crossing, from any start state

module tb_xcheck;

  localparam longint NEVER = 64'sh3FFF_FFFF_FFFF_FFFF;
  localparam int OUTPUTS = 3;
  localparam int CORE = 0;
  localparam int RING = 1;

  logic clk;
  logic rst_n;
  logic dfe_valid;
  logic dfe_first;
  logic [7:0] dfe_i;
  logic [7:0] dfe_q;
  logic cmd_valid;
  logic cmd_ready;
  logic [31:0] cmd_data;
  logic rpt_valid;
  logic rpt_ready;
  logic [63:0] rpt_data;
  logic ring_clk;
  logic ring_rst_n;
  logic ring_in_valid;
  logic [7:0] ring_in;
  logic ring_out_valid;
  logic [7:0] ring_out;
  logic scan_en;
  logic scan_mode;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  biwa_ncm dut (
    .clk(clk),
    .rst_n(rst_n),
    .dfe_valid(dfe_valid),
    .dfe_first(dfe_first),
    .dfe_i(dfe_i),
    .dfe_q(dfe_q),
    .cmd_valid(cmd_valid),
    .cmd_ready(cmd_ready),
    .cmd_data(cmd_data),
    .rpt_valid(rpt_valid),
    .rpt_ready(rpt_ready),
    .rpt_data(rpt_data),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_valid(ring_in_valid),
    .ring_in(ring_in),
    .ring_out_valid(ring_out_valid),
    .ring_out(ring_out),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Settings
  real clock_period;
  real ring_period;
  real clock_low;
  real clock_high;
  real ring_low;
  real ring_high;
  int reset_ring_cycles;
  int check_cycles;
  string release_order;
  int send_run;
  real watchdog_ns;

  // Edges of each domain, counted at the samples 5 ps before each rising edge
  longint core_edge;
  longint ring_edge;
  longint entry_edge [2];
  longint exit_edge [2];

  // Results by output
  string output_name [OUTPUTS] = '{"cmd_ready", "rpt_valid", "ring_out_valid"};
  int output_domain [OUTPUTS] = '{CORE, CORE, RING};
  int samples [OUTPUTS];
  int unknown [OUTPUTS];
  int reset_samples [OUTPUTS];
  int high_in_reset [OUTPUTS];
  int early_samples [OUTPUTS];
  int early_unknown [OUTPUTS];

  // Data outputs while their valid is high, once the domain is out of reset
  int report_samples;
  int report_unknown;
  int reports_taken;
  int ring_byte_samples;
  int ring_byte_unknown;

  // Ring writes taken by the core before the traffic, which must be none
  logic write_taken;
  bit traffic_started;
  int crossing_samples;
  int crossing_high;
  int crossing_unknown;

  xcheck_probe u_probe (
    .write_taken(write_taken)
  );

  // Traffic
  int commands_taken;
  bit command_taken_now;
  int ring_writes_sent;
  int writes_taken;
  bit ring_done;
  bit traffic_stopped;
  int failures;
  string failure_notes [$];

  function automatic string domain_name(int domain);
    return domain == CORE ? "clk" : "ring_clk";
  endfunction

  function automatic string edge_text(int domain, longint edge_number);
    longint offset;
    string name;
    if (exit_edge[domain] != NEVER && edge_number >= exit_edge[domain]) begin
      name = "e_r";
      offset = edge_number - exit_edge[domain];
    end else begin
      name = "e_a";
      offset = edge_number - entry_edge[domain];
    end
    return offset < 0 ? $sformatf("%s-%0d", name, -offset) : $sformatf("%s+%0d", name, offset);
  endfunction

  task automatic note_failure(string text);
    failures++;
    if (failure_notes.size() < 20)
      failure_notes.push_back(text);
    $display("XCHECK: %s (%0.3f ns)", text, $realtime);
  endtask

  // One sample of a control output, just before an edge of its domain
  task automatic check_control(int index, logic value, longint edge_number);
    int domain = output_domain[index];
    bit in_reset;
    bit known;

    if (entry_edge[domain] == NEVER || edge_number < entry_edge[domain] + 2) begin
      early_samples[index]++;
      if (value !== 1'b0 && value !== 1'b1)
        early_unknown[index]++;
      return;
    end

    in_reset = exit_edge[domain] == NEVER || edge_number <= exit_edge[domain] + 3;
    known = value === 1'b0 || value === 1'b1;
    samples[index]++;
    if (in_reset)
      reset_samples[index]++;
    if (!known) begin
      unknown[index]++;
      if (unknown[index] == 1)
        note_failure($sformatf("%s is %b at %s edge %s%s", output_name[index], value, domain_name(domain),
                               edge_text(domain, edge_number), in_reset ? ", in reset" : ""));
    end else if (in_reset && value === 1'b1) begin
      high_in_reset[index]++;
      if (high_in_reset[index] == 1)
        note_failure($sformatf("%s is high at %s edge %s, while the domain is in reset", output_name[index],
                               domain_name(domain), edge_text(domain, edge_number)));
    end
  endtask

  // The core's write register must stay low from the edge after it takes its reset until the traffic
  // starts, whatever state the ring is in.
  task automatic check_crossing(longint edge_number);
    if (entry_edge[CORE] == NEVER || edge_number < entry_edge[CORE] + 3)
      return;
    if (traffic_started) begin
      if (write_taken === 1'b1)
        writes_taken++;
      return;
    end
    crossing_samples++;
    if (write_taken === 1'b1) begin
      crossing_high++;
      if (crossing_high == 1)
        note_failure($sformatf("a ring write crossed into the core at clk edge %s", edge_text(CORE, edge_number)));
    end else if (write_taken !== 1'b0) begin
      crossing_unknown++;
      if (crossing_unknown == 1)
        note_failure($sformatf("the core's ring write is %b at clk edge %s", write_taken,
                               edge_text(CORE, edge_number)));
    end
  endtask

  task automatic core_sample();
    core_edge++;
    check_control(0, cmd_ready, core_edge);
    check_control(1, rpt_valid, core_edge);
    check_crossing(core_edge);
    if (exit_edge[CORE] != NEVER && core_edge > exit_edge[CORE] + 3 && rpt_valid === 1'b1) begin
      report_samples++;
      if ($isunknown(rpt_data)) begin
        report_unknown++;
        if (report_unknown == 1)
          note_failure($sformatf("rpt_data is %h with rpt_valid high at clk edge %s", rpt_data,
                                 edge_text(CORE, core_edge)));
      end
      if (rpt_ready === 1'b1)
        reports_taken++;
    end
    command_taken_now = cmd_valid === 1'b1 && cmd_ready === 1'b1;
    if (command_taken_now)
      commands_taken++;
  endtask

  task automatic ring_sample();
    ring_edge++;
    check_control(2, ring_out_valid, ring_edge);
    if (exit_edge[RING] != NEVER && ring_edge > exit_edge[RING] + 3 && ring_out_valid === 1'b1) begin
      ring_byte_samples++;
      if ($isunknown(ring_out)) begin
        ring_byte_unknown++;
        if (ring_byte_unknown == 1)
          note_failure($sformatf("ring_out is %h with ring_out_valid high at ring_clk edge %s", ring_out,
                                 edge_text(RING, ring_edge)));
      end
    end
  endtask

  // Resets

  task automatic assert_core_reset();
    @(negedge clk);
    rst_n = 1'b0;
    entry_edge[CORE] = core_edge + 1;
  endtask

  task automatic release_core_reset();
    @(negedge clk);
    rst_n = 1'b1;
    exit_edge[CORE] = core_edge + 1;
  endtask

  task automatic assert_ring_reset();
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    entry_edge[RING] = ring_edge + 1;
  endtask

  task automatic release_ring_reset();
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    exit_edge[RING] = ring_edge + 1;
  endtask

  // Traffic after the idle window

  task automatic send_command(bit [31:0] word);
    int waited = 0;
    @(negedge clk);
    cmd_valid = 1'b1;
    cmd_data = word;
    do begin
      @(posedge clk);
      waited++;
    end while (!command_taken_now && waited < 100);
    @(negedge clk);
    cmd_valid = 1'b0;
    cmd_data = '0;
    // Once the core stops taking commands the check has failed, and the rest of the traffic would only
    // slow the run down, so both ports stop.
    if (waited >= 100) begin
      note_failure($sformatf("command %h was not taken within 100 cycles", word));
      traffic_stopped = 1;
    end
  endtask

  // Frames start eight ring_clk cycles apart, the closest the interface allows.
  task automatic send_frame(bit [7:0] hop, bit [7:0] control, bit [7:0] reserved, bit [7:0] data);
    bit [7:0] bytes [4] = '{hop, control, reserved, data};
    if (traffic_stopped)
      return;
    foreach (bytes[b]) begin
      @(negedge ring_clk);
      ring_in_valid = 1'b1;
      ring_in = bytes[b];
    end
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in = '0;
    repeat (3) @(negedge ring_clk);
    if (hop == 8'h00 && !control[7] && control[6:0] != 7'h7F)
      ring_writes_sent++;
  endtask

  task automatic ring_write(bit [6:0] address, bit [7:0] data);
    send_frame(8'h00, {1'b0, address}, 8'h00, data);
  endtask

  // Configuration and the replicas of cell slot 0, PSS at word 0 and SSS at word 0 of the SSS memory
  task automatic configure_ring();
    bit [31:0] pattern = 32'h1D87_2B5F;
    send_frame(8'h03, 8'h05, 8'hA5, 8'h3C);

    // GAINS, FSTEP 9000, SSS_OFFSET 548
    ring_write(7'h00, 8'h21);
    ring_write(7'h01, 8'h28);
    ring_write(7'h02, 8'h23);
    ring_write(7'h03, 8'h24);
    ring_write(7'h04, 8'h02);

    // every coefficient at one half
    for (int i = 0; i < 32; i++)
      ring_write(7'(8'h10 + i), i[0] ? 8'h40 : 8'h00);

    // RSEL, then two words of RDATA bytes, for PSS and for SSS
    for (int memory = 0; memory < 2; memory++) begin
      ring_write(7'h40, {memory[0], 7'h00});
      for (int b = 0; b < 64; b++) begin
        pattern = {pattern[30:0], pattern[31] ^ pattern[21] ^ pattern[1] ^ pattern[0]};
        ring_write(7'h41, pattern[7:0]);
      end
    end

    // STATUS read
    send_frame(8'h00, 8'hFF, 8'h00, 8'h00);
    repeat (4) @(negedge ring_clk);
  endtask

  // A whole snapshot of pseudo-random samples
  task automatic capture_snapshot();
    bit [31:0] pattern = 32'hACE1_2468;
    for (int sample = 0; sample < 16384; sample++) begin
      @(negedge clk);
      pattern = {pattern[30:0], pattern[31] ^ pattern[21] ^ pattern[1] ^ pattern[0]};
      dfe_valid = 1'b1;
      dfe_first = sample == 0;
      dfe_i = pattern[7:0];
      dfe_q = pattern[15:8];
    end
    @(negedge clk);
    dfe_valid = 1'b0;
    dfe_first = 1'b0;
    dfe_i = '0;
    dfe_q = '0;
  endtask

  // Beam 0 of cell 0 seeded and listed, a snapshot, then one acquisition pass of 16 offsets by one frequency
  task automatic run_traffic();
    traffic_started = 1;
    ring_done = 0;
    fork
      begin
        configure_ring();
        ring_done = 1;
      end
      begin
        // NOP, CLEAR, SEED of beam 0 (two words), CELL 0 with beam 0 in acquire mode
        bit [31:0] words [$] = '{32'h0000_0000, 32'h4000_0000, {4'h1, 1'b0, 7'd0, 2'b00, 18'd20000}, 32'h0000_1000,
                                 {4'h2, 5'd0, 4'b0001, 1'b1, 8'd15, 2'd0, 4'd0, 4'd0}};
        foreach (words[i])
          if (!traffic_stopped)
            send_command(words[i]);
        if (!traffic_stopped)
          capture_snapshot();
        wait (ring_done);
        if (send_run != 0 && !traffic_stopped) begin
          send_command(32'h3000_0000);
          while (reports_taken == 0 && core_edge < exit_edge[CORE] + check_cycles + 60000)
            @(negedge clk);
        end
        if (!traffic_stopped)
          send_command(32'h0000_0000);
      end
    join
    repeat (20) @(negedge clk);
  endtask

  // Report

  task automatic report();
    int total_unknown = 0;
    int total_samples = 0;
    int total_high = 0;

    $display("XCHECK: %-15s %-9s %9s %8s %9s %8s %14s", "output", "clock", "samples", "unknown", "in reset",
             "high", "unknown before");
    for (int i = 0; i < OUTPUTS; i++) begin
      $display("XCHECK: %-15s %-9s %9d %8d %9d %8d %9d of %0d", output_name[i], domain_name(output_domain[i]),
               samples[i], unknown[i], reset_samples[i], high_in_reset[i], early_unknown[i], early_samples[i]);
      total_unknown += unknown[i];
      total_samples += samples[i];
      total_high += high_in_reset[i];
      if (samples[i] == 0)
        note_failure($sformatf("%s was never sampled", output_name[i]));
      else if (reset_samples[i] < 2)
        note_failure($sformatf("%s was sampled at %0d edges in reset, expected at least two", output_name[i],
                               reset_samples[i]));
    end
    $display("XCHECK: rpt_data sampled with rpt_valid high %0d times, %0d unknown, %0d reports taken",
             report_samples, report_unknown, reports_taken);
    $display("XCHECK: ring_out sampled with ring_out_valid high %0d times, %0d unknown", ring_byte_samples,
             ring_byte_unknown);
    $display("XCHECK: ring write before the traffic sampled %0d times, %0d high, %0d unknown", crossing_samples,
             crossing_high, crossing_unknown);
    $display("XCHECK: commands taken %0d, ring writes sent %0d and taken %0d, release order %s, scan_out %b (not checked)",
             commands_taken, ring_writes_sent, writes_taken, release_order, scan_out);

    // A data check with no sample has checked nothing, so it fails.
    if (report_samples == 0)
      note_failure("rpt_data was never sampled with rpt_valid high");
    if (ring_byte_samples == 0)
      note_failure("ring_out was never sampled with ring_out_valid high");
    if (crossing_samples == 0)
      note_failure("the core's ring write was never sampled before the traffic");
    if (commands_taken != (send_run != 0 ? 7 : 6))
      note_failure($sformatf("%0d commands taken, expected %0d", commands_taken, send_run != 0 ? 7 : 6));
    if (ring_byte_samples != 4 * (ring_writes_sent + 2))
      note_failure($sformatf("%0d ring bytes forwarded, expected %0d", ring_byte_samples, 4 * (ring_writes_sent + 2)));
    if (writes_taken != ring_writes_sent)
      note_failure($sformatf("the core took %0d ring writes, %0d were sent", writes_taken, ring_writes_sent));
    if (send_run != 0 && reports_taken != 1)
      note_failure($sformatf("%0d reports taken, expected 1", reports_taken));

    if (failures == 0)
      $display("XCHECK PASS: %0d samples of %0d control outputs, 0 unknown, 0 high in reset; %0d report and %0d ring bytes known; no write crossed in %0d samples",
               total_samples, OUTPUTS, report_samples, ring_byte_samples, crossing_samples);
    else begin
      $display("XCHECK FAIL: %0d failures, %0d unknown and %0d high-in-reset samples of %0d; first: %s", failures,
               total_unknown, total_high, total_samples, failure_notes[0]);
      $error("four-state check failed");
    end
  endtask

  // Clocks

  task automatic start_clocks();
    // Half periods in whole picoseconds. The samples come 5 ps before each rising edge, clear of the
    // zero-delay flops of a gate-level run.
    clock_low = real'(int'(clock_period * 1000.0) / 2) / 1000.0;
    clock_high = real'(int'(clock_period * 1000.0) - int'(clock_period * 1000.0) / 2) / 1000.0;
    ring_low = real'(int'(ring_period * 1000.0) / 2) / 1000.0;
    ring_high = real'(int'(ring_period * 1000.0) - int'(ring_period * 1000.0) / 2) / 1000.0;

    fork
      forever begin
        #(clock_low - 0.005);
        core_sample();
        #0.005;
        clk = 1'b1;
        #(clock_high);
        clk = 1'b0;
      end
      begin
        #1.3;
        forever begin
          #(ring_low - 0.005);
          ring_sample();
          #0.005;
          ring_clk = 1'b1;
          #(ring_high);
          ring_clk = 1'b0;
        end
      end
    join_none
  endtask

  // Sequence

  initial begin
    clk = 1'b0;
    ring_clk = 1'b0;
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    dfe_valid = 1'b0;
    dfe_first = 1'b0;
    dfe_i = '0;
    dfe_q = '0;
    cmd_valid = 1'b0;
    cmd_data = '0;
    rpt_ready = 1'b1;
    ring_in_valid = 1'b0;
    ring_in = '0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;

    core_edge = 0;
    ring_edge = 0;
    entry_edge = '{NEVER, NEVER};
    exit_edge = '{NEVER, NEVER};
    foreach (samples[i]) begin
      samples[i] = 0;
      unknown[i] = 0;
      reset_samples[i] = 0;
      high_in_reset[i] = 0;
      early_samples[i] = 0;
      early_unknown[i] = 0;
    end
    report_samples = 0;
    report_unknown = 0;
    reports_taken = 0;
    ring_byte_samples = 0;
    ring_byte_unknown = 0;
    traffic_started = 0;
    crossing_samples = 0;
    crossing_high = 0;
    crossing_unknown = 0;
    commands_taken = 0;
    command_taken_now = 0;
    ring_writes_sent = 0;
    writes_taken = 0;
    traffic_stopped = 0;
    failures = 0;

    if (!$value$plusargs("period_ns=%f", clock_period))
      clock_period = 0.941;
    if (!$value$plusargs("ring_period_ns=%f", ring_period))
      ring_period = 10.0;
    if (!$value$plusargs("reset_ring_cycles=%d", reset_ring_cycles))
      reset_ring_cycles = 4;
    if (!$value$plusargs("check_cycles=%d", check_cycles))
      check_cycles = 300;
    if (!$value$plusargs("release=%s", release_order))
      release_order = "core_first";
    if (!$value$plusargs("run=%d", send_run))
      send_run = 1;
    if (release_order != "core_first" && release_order != "ring_first" && release_order != "core_early"
        && release_order != "ring_late") begin
      $display("XCHECK FAIL: unknown release order %s", release_order);
      $error("bad plusarg");
      $finish;
    end
    // The resets and the idle window take some 400 ring_clk cycles, and the traffic some 17,000 clk and
    // 1,400 ring_clk cycles, so the watchdog allows about twice that.
    watchdog_ns = 2 * ((check_cycles + 1500) * ring_period + 18000 * clock_period);
    fork
      begin
        #(watchdog_ns);
        note_failure("watchdog: the sequence did not end");
        report();
        $finish;
      end
    join_none
    $display("XCHECK: clk %0.3f ns, ring_clk %0.3f ns, resets held %0d ring_clk cycles, %s, %0d cycles checked after release",
             clock_period, ring_period, reset_ring_cycles, release_order, check_cycles);
    start_clocks();

    // Inputs idle with both resets high for a few cycles
    repeat (3) @(negedge ring_clk);

    // Release: the specification puts no order on the two domains, so each order is run. In
    // core_early the core leaves reset before the ring domain has taken its reset values, so the
    // ring's request to the core is still unknown then. In ring_late the core goes through its reset
    // and runs for 20 ring_clk cycles beside a ring whose reset input has not yet been asserted.
    if (release_order == "ring_late") begin
      assert_core_reset();
      repeat (8) @(negedge clk);
      release_core_reset();
      repeat (20) @(negedge ring_clk);
      assert_ring_reset();
      repeat (reset_ring_cycles) @(negedge ring_clk);
      release_ring_reset();
    end else begin
      fork
        assert_core_reset();
        assert_ring_reset();
      join
      if (release_order == "core_early") begin
        repeat (4) @(negedge clk);
        release_core_reset();
        repeat (reset_ring_cycles) @(negedge ring_clk);
        release_ring_reset();
      end else if (release_order == "core_first") begin
        repeat (reset_ring_cycles) @(negedge ring_clk);
        release_core_reset();
        repeat (2) @(negedge ring_clk);
        release_ring_reset();
      end else begin
        repeat (reset_ring_cycles) @(negedge ring_clk);
        release_ring_reset();
        repeat (2) @(negedge ring_clk);
        release_core_reset();
      end
    end

    // Idle window, then traffic through both ports up to a report
    wait (core_edge >= exit_edge[CORE] + check_cycles && ring_edge >= exit_edge[RING] + check_cycles);
    run_traffic();
    report();
    $finish;
  end

endmodule

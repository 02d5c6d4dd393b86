`timescale 1ns/1ps

// Self-checking top-level testbench of Biwa-NCM

module tb_biwa_ncm;
  import ncm_model_pkg::*;

  localparam int LANES = ncm_pkg::LANES_DEFAULT;
  localparam longint NEVER = 64'sh3FFF_FFFF_FFFF_FFFF;
  localparam int MIN_PASS = 512;
  localparam int READY_HIGH = 0;
  localparam int READY_LOW = 1;
  localparam int READY_RANDOM = 2;

  // Ports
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

  // Run control
  string test_name;
  real clock_period;
  real clock_low;
  real clock_high;
  real ring_period;
  real ring_low;
  real ring_high;
  real ring_phase;
  int ring_frame_cycles;
  int seed;
  bit core_first;
  bit ring_junk;
  int errors;
  int ready_mode;
  bit [31:0] ready_state;
  bit [31:0] junk_state;
  bit [31:0] stimulus_seed;

  // Core-side monitor state
  longint core_edge;
  longint core_entry_edge;
  longint core_exit_edge;
  bit core_armed;
  int commands_taken;
  longint last_command_edge;
  bit capture_active;
  bit snapshot_ready;
  int capture_index;
  int captures_done;
  bit run_active;
  bit run_waiting;
  bit run_abortable;
  bit run_aborted_seen;
  int run_count;
  longint run_take_edge;
  longint run_end_edge;
  int run_normal_reports;
  int run_aborted_reports;
  beam_result_t expected [$];
  context_t run_start_contexts [BEAMS];
  bit [63:0] run_reports [$];
  longint run_take_edges [$];
  bit report_held;
  bit [63:0] held_data;
  bit front_seen;
  longint front_valid_edge;
  int reports_taken;
  int unexpected_reports;

  // Ring monitor state
  longint ring_edge;
  longint ring_entry_edge;
  longint ring_exit_edge;
  bit ring_armed;
  int ring_position;
  bit [7:0] frame_hop;
  bit [7:0] frame_control;
  bit forward_pending;
  bit forward_reply;
  bit [6:0] forward_address;
  bit [7:0] forward_byte;
  int forward_position;
  longint last_write_edge;
  longint last_frame_edge;
  bit overrun_expected;
  bit [7:0] status_reply;
  int status_replies;
  int writes_applied;
  int writes_dropped;

  // Order-free outcomes: a configuration write racing a RUN, a replica word rewritten under a run's passes
  localparam int ORDER_FIXED = 0;
  localparam int ORDER_RUN = 1;
  localparam int ORDER_BEAM = 2;
  localparam int CHOICE_OPEN = 0;
  localparam int CHOICE_FIRST = 1;
  localparam int CHOICE_OTHER = 2;
  localparam real WRITE_LATENCY_NS = 40.0;
  real config_write_time;
  real config_earlier_time;
  config_t config_before_write;
  real run_take_time;
  bit run_order_free;
  config_t run_other_config;
  int run_choice;
  beam_result_t expected_other [$];
  int expected_order [$];
  bit word_race_armed;
  bit word_race_sss;
  bit [5:0] word_race_address;
  bit [255:0] word_race_word;
  int word_race_differing;
  int beams_old_word;
  int beams_new_word;
  int beams_either_word;

  // Stimulus
  byte stimulus_i [SAMPLES];
  byte stimulus_q [SAMPLES];

  // Failure reporting

  task automatic fail(string message);
    errors++;
    $display("BENCH FAIL: %s (at %0.3f ns, core edge %0d)", message, $realtime, core_edge);
    if (errors >= 20) begin
      $display("BENCH FAIL: too many errors, stopping");
      $finish;
    end
  endtask

  function automatic string describe_report(logic [63:0] word);
    return $sformatf("beam %0d aborted %0d timing %h frequency %h exponent %0d mantissa %h", word[63:57], word[56],
                     word[55:40], word[39:24], word[23:20], word[19:0]);
  endfunction

  // Pseudo-random numbers

  function automatic bit [31:0] mix(bit [31:0] x);
    x ^= x >> 16;
    x *= 32'h7FEB352D;
    x ^= x >> 15;
    x *= 32'h846CA68B;
    x ^= x >> 16;
    return x;
  endfunction

  function automatic bit [31:0] next_junk();
    junk_state = mix(junk_state + 32'h9E3779B9);
    return junk_state;
  endfunction

  // Replica contents of a cell slot
  function automatic bit [255:0] replica_word(int slot, bit sss, int half, int generation);
    bit [255:0] word;
    for (int chunk = 0; chunk < 8; chunk++)
      word[32 * chunk +: 32] = mix(stimulus_seed ^ mix(32'(slot * 4096 + int'(sss) * 2048 + half * 1024 + generation * 16 + chunk)));
    return word;
  endfunction

  function automatic bit [1:0] replica_bits(int slot, bit sss, int n, int generation);
    bit [255:0] word = replica_word(slot, sss, n / 128, generation);
    return word[2 * (n % 128) +: 2];
  endfunction

  // Snapshot stimulus: noise plus planted replicas

  function automatic void make_noise(int amplitude, int salt);
    for (int j = 0; j < SAMPLES; j++) begin
      bit [31:0] value = mix(stimulus_seed ^ mix(32'(j + salt * 65536)));
      stimulus_i[j] = byte'(int'(value[15:0] % (2 * amplitude + 1)) - amplitude);
      stimulus_q[j] = byte'(int'(value[31:16] % (2 * amplitude + 1)) - amplitude);
    end
  endfunction

  function automatic void add_sample(int index, int value_i, int value_q);
    int sum_i;
    int sum_q;
    if (index < 0 || index >= SAMPLES)
      return;
    sum_i = int'(stimulus_i[index]) + value_i;
    sum_q = int'(stimulus_q[index]) + value_q;
    stimulus_i[index] = byte'((sum_i > 127) ? 127 : (sum_i < -128) ? -128 : sum_i);
    stimulus_q[index] = byte'((sum_q > 127) ? 127 : (sum_q < -128) ? -128 : sum_q);
  endfunction

  // The replica of a slot at sample position, turning at frequency (NCO units)
  function automatic void plant(int slot, int generation, int position, int frequency, int amplitude, int sss_offset);
    for (int n = 0; n < REPLICA_LENGTH; n++) begin
      real angle = 2.0 * 3.14159265358979323846 * real'(frequency) * real'(n) / 16777216.0;
      for (int part = 0; part < 2; part++) begin
        bit [1:0] signs = replica_bits(slot, part == 1, n, generation);
        real sign_i = signs[0] ? -1.0 : 1.0;
        real sign_q = signs[1] ? -1.0 : 1.0;
        int value_i = int'(real'(amplitude) * (sign_i * $cos(angle) - sign_q * $sin(angle)));
        int value_q = int'(real'(amplitude) * (sign_i * $sin(angle) + sign_q * $cos(angle)));
        add_sample(position + n + part * sss_offset, value_i, value_q);
      end
    end
  endfunction

  // Command words

  function automatic bit [31:0] cell_word(int cell_number, bit [3:0] mask, bit acquire, int width, int frequencies,
                                          int filter);
    return {OP_CELL, 5'(cell_number), mask, acquire, 8'(width - 1), 2'(frequencies - 1), 4'(filter), 4'(next_junk())};
  endfunction

  function automatic void seed_words(ref bit [31:0] words [$], input int beam, bit [17:0] timing, bit [23:0] frequency);
    bit [31:0] junk = next_junk();
    words.push_back({OP_SEED, junk[0], 7'(beam), junk[2:1], timing});
    words.push_back({junk[31:24], frequency});
  endfunction

  function automatic bit [31:0] run_word();
    return {OP_RUN, 28'(next_junk())};
  endfunction

  // Core-side monitor: commands, captures and reports, sampled just before each rising edge

  function automatic bit core_in_reset(longint edge_number);
    return edge_number >= core_entry_edge + 2 && edge_number <= core_exit_edge + 3;
  endfunction

  task automatic compute_run();
    beam_result_t others [$];
    for (int b = 0; b < BEAMS; b++)
      run_start_contexts[b] = contexts[b];
    run_results(LANES, expected);
    run_waiting = 0;

    // Other outcome the interface allows
    expected_other = expected;
    expected_order.delete();
    foreach (expected[i])
      expected_order.push_back(ORDER_FIXED);
    if (run_order_free && word_race_armed)
      fail("a configuration write and a replica word both race this run, which the bench cannot judge");
    if (run_order_free) begin
      config_t used = run_config;
      run_config = run_other_config;
      run_results(LANES, others);
      run_config = used;
      foreach (others[i]) begin
        expected_other[i] = others[i];
        expected_order[i] = ORDER_RUN;
      end
    end else if (word_race_armed) begin
      run_results_with_word(LANES, word_race_sss, word_race_address, word_race_word, others);
      word_race_differing = 0;
      foreach (others[i])
        if (int'(others[i].beam) / 4 == int'(word_race_address) / 2) begin
          expected_other[i] = others[i];
          expected_order[i] = ORDER_BEAM;
          if (others[i].report !== expected[i].report)
            word_race_differing++;
        end
      word_race_armed = 0;
    end
    if (expected.size() == 0) begin
      run_active = 0;
      run_end_edge = core_edge;
    end
  endtask

  task automatic start_run();
    run_begin();
    run_active = 1;
    run_count++;
    run_take_edge = core_edge;
    run_take_time = $realtime;
    run_order_free = $realtime - config_write_time <= WRITE_LATENCY_NS && config_before_write != run_config;
    if ($realtime - config_earlier_time <= WRITE_LATENCY_NS)
      fail("RUN within 40 ns of two configuration writes, the bench models one open write");
    run_other_config = config_before_write;
    run_choice = CHOICE_OPEN;
    run_abortable = 0;
    run_aborted_seen = 0;
    run_normal_reports = 0;
    run_aborted_reports = 0;
    run_reports.delete();
    run_take_edges.delete();
    if (snapshot_ready && !capture_active)
      compute_run();
    else
      run_waiting = 1;
  endtask

  task automatic core_reset_effect();
    core_reset();
    run_active = 0;
    run_waiting = 0;
    expected.delete();
    expected_other.delete();
    expected_order.delete();
    report_held = 0;
    front_seen = 0;
    run_end_edge = -1000;
    capture_active = 0;
    snapshot_ready = 0;
  endtask

  task automatic watch_samples();
    if (dfe_valid !== 1'b1)
      return;
    if (dfe_first === 1'b1) begin
      if (run_active && !run_waiting)
        run_abortable = 1;
      capture_active = 1;
      snapshot_ready = 0;
      capture_index = 0;
    end else if (capture_active) begin
      capture_index++;
    end else begin
      return;
    end

    snapshot_i[capture_index] = byte'(dfe_i);
    snapshot_q[capture_index] = byte'(dfe_q);
    if (capture_index == SAMPLES - 1) begin
      capture_active = 0;
      snapshot_ready = 1;
      captures_done++;
      if (run_waiting)
        compute_run();
    end
  endtask

  task automatic watch_commands();
    if (cmd_ready !== 1'b0 && cmd_ready !== 1'b1)
      fail("cmd_ready unknown");
    if (run_active && core_edge > run_take_edge && cmd_ready === 1'b1)
      fail("cmd_ready high during a run");
    if (!run_active && core_edge > run_end_edge + 9 && cmd_ready !== 1'b1)
      fail("cmd_ready low with no run in progress");

    if (cmd_valid === 1'b1 && cmd_ready === 1'b1) begin
      commands_taken++;
      last_command_edge = core_edge;
      if (take_command(cmd_data))
        start_run();
    end
  endtask

  task automatic take_report();
    beam_result_t result = expected.pop_front();
    beam_result_t other = expected_other.pop_front();
    int order = expected_order.pop_front();
    bit [63:0] aborted = aborted_report(result.beam);
    int index = run_take_edges.size();
    bit first_fits = rpt_data === result.report && !(order == ORDER_RUN && run_choice == CHOICE_OTHER);
    bit other_fits = order != ORDER_FIXED && rpt_data === other.report
                     && !(order == ORDER_RUN && run_choice == CHOICE_FIRST);

    if (run_aborted_seen) begin
      if (rpt_data !== aborted)
        fail($sformatf("report %0d after an aborted one: expected %s, seen %s", index, describe_report(aborted),
                       describe_report(rpt_data)));
      run_aborted_reports++;
    end else if (first_fits || other_fits) begin
      // A report that fits both outcomes commits the first; the tests seed such beams again before reuse.
      if (first_fits)
        commit(result);
      else
        commit(other);
      if (order == ORDER_RUN && first_fits != other_fits)
        run_choice = first_fits ? CHOICE_FIRST : CHOICE_OTHER;
      if (order == ORDER_BEAM) begin
        if (first_fits && other_fits)
          beams_either_word++;
        else if (first_fits)
          beams_old_word++;
        else
          beams_new_word++;
      end
      run_normal_reports++;
      if (index >= 2 && front_valid_edge < run_take_edges[index - 2] + MIN_PASS)
        fail($sformatf("report %0d ready %0d cycles after slot release, passes cannot have run", index,
                       front_valid_edge - run_take_edges[index - 2]));
    end else if (run_abortable && rpt_data === aborted) begin
      run_aborted_seen = 1;
      run_aborted_reports++;
    end else begin
      fail($sformatf("report %0d of run %0d: expected %s, seen %s (model peak at %0d group %0d energy %0d)", index,
                     run_count, describe_report(result.report), describe_report(rpt_data), result.peak.peak_offset,
                     result.peak.peak_group, result.peak.peak_energy));
      commit(result);
    end

    run_reports.push_back(rpt_data);
    run_take_edges.push_back(core_edge);
    reports_taken++;
    front_seen = 0;
    if (expected.size() == 0 && !run_waiting) begin
      run_active = 0;
      run_end_edge = core_edge;
    end
  endtask

  task automatic watch_reports();
    if (rpt_valid !== 1'b0 && rpt_valid !== 1'b1) begin
      fail("rpt_valid unknown");
      return;
    end
    if (report_held) begin
      if (rpt_valid !== 1'b1)
        fail("rpt_valid fell before the report was taken");
      else if (rpt_data !== held_data)
        fail($sformatf("rpt_data changed while waiting: %h then %h", held_data, rpt_data));
    end
    report_held = 0;
    if (rpt_valid !== 1'b1)
      return;

    if (expected.size() == 0) begin
      unexpected_reports++;
      if (unexpected_reports <= 3)
        fail($sformatf("unexpected report %s", describe_report(rpt_data)));
      return;
    end
    if (!front_seen) begin
      front_seen = 1;
      front_valid_edge = core_edge;
    end
    if (rpt_ready === 1'b1)
      take_report();
    else begin
      report_held = 1;
      held_data = rpt_data;
    end
  endtask

  // Called at each rising edge of clk, before the edge
  task automatic core_monitor();
    core_edge++;
    if (core_in_reset(core_edge)) begin
      if (cmd_ready !== 1'b0)
        fail("cmd_ready not low while the core is in reset");
      if (rpt_valid !== 1'b0)
        fail("rpt_valid not low while the core is in reset");
      if (core_edge == core_entry_edge + 2)
        core_reset_effect();
    end else if (core_armed) begin
      watch_samples();
      watch_commands();
      watch_reports();
    end else if (core_exit_edge != NEVER && core_edge > core_exit_edge + 3) begin
      core_armed = 1;
      watch_commands();
      watch_reports();
    end
  endtask

  // Report port back-pressure
  always @(negedge clk) begin
    case (ready_mode)
      READY_LOW: rpt_ready = 1'b0;
      READY_RANDOM: begin
        ready_state = mix(ready_state + 32'h6A09E667);
        rpt_ready = ready_state[7];
      end
      default: rpt_ready = 1'b1;
    endcase
  end

  // Ring monitor: forwarding, read replies and the writes that reach the core

  function automatic bit ring_in_reset_input(longint edge_number);
    return edge_number >= ring_entry_edge + 1 && edge_number <= ring_exit_edge + 3;
  endfunction

  function automatic bit ring_in_reset_output(longint edge_number);
    return edge_number >= ring_entry_edge + 2 && edge_number <= ring_exit_edge + 4;
  endfunction

  function automatic bit core_held_in_reset();
    return rst_n !== 1'b1 || (core_edge + 1 >= core_entry_edge && core_edge <= core_exit_edge + 3);
  endfunction

  // At the ring's own 10 ns the crossing is busy for five ring_clk cycles after the edge that takes a write frame's
  // last byte, so a write six or more cycles after the previous one is taken and one at five or fewer is dropped
  // (interface, Ring frames). At 2.3 ns the acknowledge rises up to three clk edges after the request and each
  // side synchronizes the other in two of its own edges, so the crossing is free from the eighth ring_clk cycle on
  // and busy to the fifth; at six and seven the outcome follows the phase, and the bench sends no write there.
  task automatic ring_write_done(bit [6:0] address, bit [7:0] data);
    longint spacing = ring_edge - last_write_edge;
    if (ring_period != 10.0 && spacing > 5 && spacing < 8)
      fail($sformatf("write frame %0d ring_clk cycles after the last at %0.1f ns, which the bench cannot judge",
                     spacing, ring_period));
    if (spacing < (ring_period == 10.0 ? 6 : 8)) begin
      overrun_expected = 1;
      writes_dropped++;
      return;
    end
    last_write_edge = ring_edge;
    if (address == REG_STATUS) begin
      overrun_expected = 0;
      return;
    end
    if (core_held_in_reset()) begin
      writes_dropped++;
      return;
    end
    if (address < REG_RSEL) begin
      config_before_write = staged;
      config_earlier_time = config_write_time;
      config_write_time = $realtime;
    end
    register_write(address, data);
    writes_applied++;
  endtask

  task automatic check_forwarded();
    if (!forward_pending) begin
      if (ring_out_valid !== 1'b0)
        fail("ring_out_valid high with no byte to forward");
      return;
    end
    if (ring_out_valid !== 1'b1) begin
      fail("ring byte not forwarded");
      return;
    end
    if (forward_reply) begin
      if (forward_address == REG_STATUS) begin
        status_reply = ring_out;
        status_replies++;
      end else if (ring_out !== 8'h00) begin
        fail($sformatf("read of register %h returned %h", forward_address, ring_out));
      end
    end else if (ring_out !== forward_byte) begin
      fail($sformatf("ring byte %0d forwarded as %h, expected %h", forward_position, ring_out, forward_byte));
    end
  endtask

  task automatic take_ring_byte(bit [7:0] value);
    forward_pending = 1;
    forward_reply = 0;
    forward_byte = value;
    forward_position = ring_position;
    case (ring_position)
      0: begin
        frame_hop = value;
        forward_byte = value - 8'd1;
      end
      1: frame_control = value;
      3: if (frame_hop == 8'h00) begin
        if (frame_control[7]) begin
          forward_reply = 1;
          forward_address = frame_control[6:0];
        end else begin
          ring_write_done(frame_control[6:0], value);
        end
        last_frame_edge = ring_edge;
      end
      default: ;
    endcase
    ring_position = (ring_position + 1) % 4;
  endtask

  // Called at each rising edge of ring_clk, before the edge
  task automatic ring_monitor();
    ring_edge++;
    if (ring_in_reset_output(ring_edge)) begin
      if (ring_out_valid !== 1'b0)
        fail("ring_out_valid not low while the ring is in reset");
    end else if (ring_armed) begin
      check_forwarded();
    end else if (ring_exit_edge != NEVER && ring_edge > ring_exit_edge + 4) begin
      ring_armed = 1;
      check_forwarded();
    end

    forward_pending = 0;
    if (ring_in_reset_input(ring_edge)) begin
      ring_position = 0;
      overrun_expected = 0;
      last_write_edge = -1000;
    end else if (ring_in_valid === 1'b1 && ring_entry_edge != NEVER) begin
      take_ring_byte(ring_in);
    end
  endtask

  // Drivers

  task automatic wait_cycles(int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  // Words back to back from the current falling edge
  task automatic send_words_now(bit [31:0] words [$]);
    foreach (words[i]) begin
      int taken_before = commands_taken;
      int waited = 0;
      cmd_valid = 1'b1;
      cmd_data = words[i];
      do begin
        @(negedge clk);
        waited++;
        if (waited > 400000) begin
          fail($sformatf("command %h never taken", words[i]));
          $finish;
        end
      end while (commands_taken == taken_before);
    end
    cmd_valid = 1'b0;
    cmd_data = next_junk();
  endtask

  task automatic send_words(bit [31:0] words [$]);
    @(negedge clk);
    send_words_now(words);
  endtask

  task automatic send_word(bit [31:0] word);
    bit [31:0] words [$];
    words.push_back(word);
    send_words(words);
  endtask

  // Samples from the stimulus, or junk that the capture must ignore
  task automatic send_samples(int first_index, int count, bit start, int gap_every, bit junk);
    for (int j = 0; j < count; j++) begin
      @(negedge clk);
      if (gap_every > 0 && next_junk() % gap_every == 0) begin
        bit [31:0] value = next_junk();
        dfe_valid = 1'b0;
        dfe_first = value[0];
        dfe_i = value[15:8];
        dfe_q = value[23:16];
        @(negedge clk);
      end
      dfe_valid = 1'b1;
      dfe_first = start && j == 0;
      if (junk) begin
        bit [31:0] value = next_junk();
        dfe_i = value[7:0];
        dfe_q = value[15:8];
      end else begin
        dfe_i = stimulus_i[first_index + j];
        dfe_q = stimulus_q[first_index + j];
      end
    end
    @(negedge clk);
    dfe_valid = 1'b0;
    dfe_first = 1'b0;
  endtask

  task automatic capture_snapshot();
    send_samples(0, SAMPLES, 1, 0, 0);
    wait_cycles(2);
  endtask

  // One ring frame, with idle cycles after each byte and after the frame
  task automatic ring_frame(bit [7:0] hop, bit [7:0] control, bit [7:0] data, int gap, int idle);
    bit [7:0] bytes [4];
    bytes[0] = hop;
    bytes[1] = control;
    bytes[2] = 8'(next_junk());
    bytes[3] = data;
    for (int i = 0; i < 4; i++) begin
      @(negedge ring_clk);
      ring_in_valid = 1'b1;
      ring_in = bytes[i];
      if (i < 3)
        repeat (gap) begin
          @(negedge ring_clk);
          ring_in_valid = 1'b0;
          ring_in = 8'(next_junk());
        end
    end
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in = 8'(next_junk());
    repeat (idle - 1) @(negedge ring_clk);
  endtask

  task automatic ring_write(bit [6:0] address, bit [7:0] data);
    ring_frame(8'h00, {1'b0, address}, data, 0, ring_frame_cycles - 4);
  endtask

  task automatic ring_read(bit [6:0] address);
    ring_frame(8'h00, {1'b1, address}, 8'(next_junk()), 0, ring_frame_cycles - 4);
  endtask

  task automatic read_status(output bit [7:0] value);
    int replies_before = status_replies;
    repeat (6) @(negedge ring_clk);
    ring_read(REG_STATUS);
    if (status_replies == replies_before)
      fail("no STATUS reply");
    value = status_reply;
    if (value[3] !== overrun_expected)
      fail($sformatf("STATUS overrun bit %b, expected %b", value[3], overrun_expected));
  endtask

  task automatic expect_status(bit [7:0] expected_value, bit [7:0] mask, string where);
    bit [7:0] value;
    read_status(value);
    if ((value & mask) !== (expected_value & mask))
      fail($sformatf("STATUS %s: %h, expected %h (mask %h)", where, value, expected_value, mask));
  endtask

  task automatic ring_settle();
    repeat (12) @(negedge ring_clk);
    #100;
  endtask

  task automatic write_config(bit [3:0] timing_shift, bit [3:0] frequency_shift, bit [15:0] fstep,
                              bit [9:0] sss_offset);
    ring_write(REG_GAINS, {frequency_shift, timing_shift});
    ring_write(REG_FSTEP_LOW, fstep[7:0]);
    ring_write(REG_FSTEP_HIGH, fstep[15:8]);
    ring_write(REG_SSS_LOW, sss_offset[7:0]);
    ring_write(REG_SSS_HIGH, {6'(next_junk()), sss_offset[9:8]});
  endtask

  task automatic write_coef(int index, bit [15:0] value);
    ring_write(7'(REG_COEF + 2 * index), value[7:0]);
    ring_write(7'(REG_COEF + 2 * index + 1), value[15:8]);
  endtask

  task automatic write_replica_half(int slot, bit sss, int generation);
    ring_write(REG_RSEL, {sss, 1'(next_junk()), 6'(2 * slot)});
    for (int half = 0; half < 2; half++) begin
      bit [255:0] word = replica_word(slot, sss, half, generation);
      for (int b = 0; b < 32; b++)
        ring_write(REG_RDATA, word[8 * b +: 8]);
    end
  endtask

  task automatic load_replica(int slot, int generation);
    write_replica_half(slot, 0, generation);
    write_replica_half(slot, 1, generation);
  endtask

  // Resets

  task automatic core_reset_pulse(int cycles);
    @(negedge clk);
    rst_n = 1'b0;
    core_entry_edge = core_edge + 1;
    core_exit_edge = NEVER;
    repeat (cycles) @(negedge clk);
    rst_n = 1'b1;
    core_exit_edge = core_edge + 1;
  endtask

  task automatic ring_reset_begin();
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    ring_entry_edge = ring_edge + 1;
    ring_exit_edge = NEVER;
  endtask

  task automatic ring_reset_end();
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    ring_exit_edge = ring_edge + 1;
  endtask

  // Both resets fall at power-up, and the core leaves reset first while the ring holds its reset, so the ring
  // registers keep their start state until their first edges in reset. With +ring_junk, which the interface
  // does not allow, the ring reset is asserted only later, and bytes shaped as RDATA and RSEL writes to this node
  // reach the unreset ring meanwhile, so a core that takes a write from it fails the run. A fifth byte after
  // each frame moves the node's byte count by one, so two of the eight frames line up with it from any start
  // state. The monitor ignores these bytes.
  task automatic power_up_core_first();
    repeat (8) @(negedge clk);
    rst_n = 1'b1;
    core_exit_edge = core_edge + 1;
    while (!core_armed)
      @(negedge clk);
    for (int k = 0; k < (ring_junk ? 8 : 0); k++) begin
      ring_frame(8'h00, {1'b0, k[0] ? REG_RSEL : REG_RDATA}, k[0] ? 8'h05 : 8'(next_junk()), 0, 1);
      @(negedge ring_clk);
      ring_in_valid = 1'b1;
      ring_in = 8'hFF;
      @(negedge ring_clk);
      ring_in_valid = 1'b0;
      repeat (3) @(negedge ring_clk);
    end
    repeat (20) @(negedge ring_clk);
    if (ring_junk) begin
      ring_reset_begin();
      repeat (4) @(negedge ring_clk);
    end
    ring_reset_end();
    while (!ring_armed)
      @(negedge clk);
    wait_cycles(2);
  endtask

  // Both resets together, the core released one clk cycle after the ring's edge e_a + 2
  task automatic power_up();
    fork
      begin
        repeat (6) @(negedge clk);
        while (ring_edge < ring_entry_edge + 2)
          @(negedge clk);
        @(negedge clk);
        rst_n = 1'b1;
        core_exit_edge = core_edge + 1;
      end
      ring_reset_end();
    join
    while (!core_armed || !ring_armed)
      @(negedge clk);
    wait_cycles(2);
  endtask

  // Runs

  task automatic wait_run_end(int timeout);
    int waited = 0;
    while (run_active) begin
      @(negedge clk);
      waited++;
      if (waited > timeout) begin
        fail($sformatf("run %0d not finished after %0d cycles (%0d reports pending)", run_count, timeout,
                       expected.size()));
        finish_test();
      end
    end
  endtask

  task automatic run_cells(bit [31:0] words [$], int timeout);
    words.push_back(run_word());
    send_words(words);
    wait_run_end(timeout);
    wait_cycles(12);
  endtask

  task automatic expect_reports(int count, string where);
    $display("tb_biwa_ncm: %s, run %0d: %0d reports (%0d aborted) in %0d cycles", where, run_count, run_reports.size(),
             run_aborted_reports, run_end_edge - run_take_edge);
    if (run_reports.size() != count)
      fail($sformatf("%s: %0d reports, expected %0d", where, run_reports.size(), count));
    if (run_aborted_reports != 0 && !run_abortable)
      fail($sformatf("%s: aborted reports in a run that was not aborted", where));
  endtask

  // A check that a register took effect is void if the last run gives the same reports without it
  function automatic bit differs_with(config_t alternative);
    beam_result_t results [$];
    context_t saved [BEAMS];
    config_t used = run_config;
    bit differs = 0;
    for (int b = 0; b < BEAMS; b++) begin
      saved[b] = contexts[b];
      contexts[b] = run_start_contexts[b];
    end
    run_config = alternative;
    run_results(LANES, results);
    run_config = used;
    for (int b = 0; b < BEAMS; b++)
      contexts[b] = saved[b];
    foreach (results[i])
      if (i < run_reports.size() && results[i].report !== run_reports[i])
        differs = 1;
    return differs;
  endfunction

  task automatic expect_sensitive(config_t alternative, string what);
    if (!differs_with(alternative))
      fail($sformatf("%s: the last run gives the same reports either way", what));
  endtask

  // Seeds a beam near a planted replica and returns its seed words
  task automatic place_beam(ref bit [31:0] words [$], input int beam, int generation, int position, int timing_error,
                            bit [23:0] frequency, int frequency_error, int amplitude, int sss_offset);
    bit [17:0] timing = 18'(16 * (position + timing_error) + (beam * 7) % 16);
    seed_words(words, beam, timing, frequency);
    plant(beam / 4, generation, position, int'(frequency) + frequency_error, amplitude, sss_offset);
  endtask

  task automatic finish_test();
    if (run_active)
      fail($sformatf("run %0d still in progress at the end", run_count));
    if (expected.size() != 0)
      fail($sformatf("%0d reports never arrived", expected.size()));
    $display("tb_biwa_ncm: %s, N = %0d, %0d captures, %0d runs, %0d reports, %0d ring writes applied, %0d dropped",
             test_name, LANES, captures_done, run_count, reports_taken, writes_applied, writes_dropped);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  endtask

  // Common bring-up: configuration and replicas over the ring, seeds and a snapshot on the core side
  task automatic bring_up(int slots [$], bit [31:0] seeds [$], bit [15:0] fstep, bit [3:0] timing_shift,
                          bit [3:0] frequency_shift);
    power_up();
    fork
      begin
        write_config(timing_shift, frequency_shift, fstep, 10'd548);
        for (int k = 0; k < 16; k++)
          write_coef(k, 16'(int'(32768.0 * 2.0 ** (-real'(k) / 4.0))));
        foreach (slots[i])
          load_replica(slots[i], 0);
      end
      begin
        send_words(seeds);
        capture_snapshot();
      end
    join
    ring_settle();
    expect_status(8'h02, 8'hFF, "after bring-up");
  endtask

  // Tests

  // Reacquisition with every lane busy, then one-pass beams back to back
  task automatic test_workload();
    bit [31:0] seeds [$];
    bit [31:0] cells [$];
    int slots [$] = '{0, 1, 2};
    int stretch_first;
    longint largest;

    make_noise(12, 1);
    for (int b = 0; b < 3; b++)
      place_beam(seeds, b, 0, 1200 + 1500 * b, 40 - 37 * b, 24'(20000 * b), -9000 + 6000 * b, 34, 548);
    for (int b = 4; b < 12; b++)
      place_beam(seeds, b, 0, 5600 + 1300 * (b - 4), (b % 5) - 2, 24'(-3000 * b), 4000 - 1000 * (b % 4), 34, 548);
    bring_up(slots, seeds, 16'd9000, 4'd2, 4'd3);

    cells.push_back(cell_word(0, 4'b0111, 1, 256, 4, 1));
    cells.push_back(cell_word(1, 4'b1111, 0, LANES, 4, 2));
    cells.push_back(cell_word(2, 4'b1111, 0, LANES, 4, 3));
    cells.push_back(run_word());
    send_words(cells);
    $display("FIGURE full_from_ns %0d", longint'($realtime));
    wait_run_end(200000);
    $display("FIGURE full_to_ns %0d", longint'($realtime));
    expect_reports(11, "workload");

    stretch_first = 3;
    largest = 0;
    for (int i = stretch_first + 1; i < run_take_edges.size(); i++)
      if (run_take_edges[i] - run_take_edges[i - 1] > largest)
        largest = run_take_edges[i] - run_take_edges[i - 1];
    $display("FIGURE pass_cycles %0d", largest);
    if (largest > 600 || run_take_edges.size() < 11)
      fail($sformatf("reports of one-pass beams %0d cycles apart, limit 600", largest));
  endtask

  // Clocks running, everything configured, no pass in flight
  task automatic test_idle();
    bit [31:0] seeds [$];
    bit [31:0] cells [$];
    int slots [$] = '{5};

    make_noise(12, 2);
    place_beam(seeds, 20, 0, 3000, 3, 24'h000800, 2500, 34, 548);
    place_beam(seeds, 21, 0, 9000, -2, 24'hFFF000, -2500, 34, 548);
    bring_up(slots, seeds, 16'd9000, 4'd1, 4'd2);

    wait_cycles(50);
    $display("FIGURE idle_from_ns %0d", longint'($realtime));
    wait_cycles(5000);
    $display("FIGURE idle_to_ns %0d", longint'($realtime));
    if (reports_taken != 0 || run_active)
      fail("activity while idle");
    expect_status(8'h02, 8'hFF, "after idle");

    cells.push_back(cell_word(5, 4'b0011, 0, 16, 2, 1));
    run_cells(cells, 20000);
    expect_reports(2, "idle");
  endtask

  // 32 beams tracked with 16-by-2 windows
  task automatic test_partial();
    bit [31:0] seeds [$];
    bit [31:0] cells [$];
    int slots [$] = '{0, 1, 2, 3, 4, 5, 6, 7};

    make_noise(10, 3);
    for (int b = 0; b < 32; b++)
      place_beam(seeds, b, 0, 200 + 480 * b, (b % 7) - 3, 24'(b * 40000), (b % 5) * 3000 - 6000, 30, 548);
    bring_up(slots, seeds, 16'd9000, 4'd2, 4'd2);

    for (int c = 0; c < 8; c++)
      cells.push_back(cell_word(c, 4'b1111, 0, 16, 2, c % 4));
    cells.push_back(run_word());
    send_words(cells);
    $display("FIGURE partial_from_ns %0d", longint'($realtime));
    wait_run_end(100000);
    $display("FIGURE partial_to_ns %0d", longint'($realtime));
    expect_reports(32, "partial, first run");

    // Filtered RSRP from the second update on
    cells.delete();
    for (int c = 0; c < 8; c++)
      cells.push_back(cell_word(c, 4'(1 << (c % 4)), 0, 16, 2, 7 + c));
    run_cells(cells, 40000);
    expect_reports(8, "partial, second run");
  endtask

  // A single peak at every lane offset of one pass, in every group: beam b of cell 3 finds the peak planted at
  // the trial frequency of group b
  task automatic test_peak_offsets();
    bit [31:0] seeds [$];
    int slots [$] = '{3};
    bit [23:0] frequency = 24'h000400;
    bit [23:0] planted [4];
    int position [4];
    int half_width = LANES / 2;

    make_noise(8, 4);
    for (int g = 0; g < 4; g++) begin
      position[g] = 2500 + 3500 * g;
      planted[g] = frequency + 24'(trial_offset(g, 4, 16'd20000));
      plant(3, 0, position[g], int'(planted[g]), 36, 548);
    end
    bring_up(slots, seeds, 16'd20000, 4'd2, 4'd2);

    for (int lane = 0; lane < LANES; lane++) begin
      bit [31:0] words [$];
      for (int b = 0; b < 4; b++) begin
        bit [17:0] timing = 18'(16 * (position[b] - lane + half_width) + (lane + b) % 16);
        seed_words(words, 12 + b, timing, frequency);
      end
      words.push_back(cell_word(3, 4'b1111, 1, LANES, 4, 0));
      run_cells(words, 20000);
      foreach (run_reports[i]) begin
        bit [63:0] report = run_reports[i];
        int b = int'(report[58:57]);
        if (report[55:40] !== 16'(4 * position[b]) || report[39:24] !== planted[b][23:8])
          fail($sformatf("peak at lane %0d, group %0d: timing %h frequency %h, planted %h %h", lane, b, report[55:40],
                         report[39:24], 16'(4 * position[b]), planted[b][23:8]));
      end
      if (run_reports.size() != 4)
        fail($sformatf("peak_offsets, lane %0d: %0d reports", lane, run_reports.size()));
    end
  endtask

  // Tracking and reacquisition passes back to back
  task automatic test_alternate();
    bit [31:0] seeds [$];
    bit [31:0] cells [$];
    int slots [$] = '{0, 1, 2, 3};
    int half_width = LANES / 2;

    make_noise(12, 5);
    place_beam(seeds, 0, 0, 1000, 2, 24'h001000, -30000, 34, 548);
    place_beam(seeds, 1, 0, 2400, -4, 24'h002000, 25000, 34, 548);
    place_beam(seeds, 4, 0, 4000, 70, 24'h7FF000, 8000, 34, 548);
    place_beam(seeds, 8, 0, 6200, 5, 24'h800000, -30000, 34, 548);
    place_beam(seeds, 12, 0, 8600, 3 - half_width, 24'h000000, -30000, 34, 548);
    place_beam(seeds, 13, 0, 11200, 9, 24'hF00000, 15000, 34, 548);

    // Stronger decoys that only a masked lane or group can see
    plant(0, 0, 1000 + 2 - 8 + 16 + 4, 24'h001000 - 30000, 60, 548);
    plant(2, 0, 6200, 24'h800000 + 90000, 60, 548);
    plant(3, 0, 8600 + 3 - half_width - (LANES + 16) / 2 + LANES + 16 + 5, -30000, 60, 548);
    bring_up(slots, seeds, 16'd30000, 4'd1, 4'd1);

    cells.push_back(cell_word(0, 4'b0011, 0, 16, 2, 1));
    cells.push_back(cell_word(1, 4'b0001, 1, 256, 4, 0));
    cells.push_back(cell_word(2, 4'b0001, 0, 16, 2, 2));
    cells.push_back(cell_word(3, 4'b0011, 1, LANES + 16, 4, 3));
    run_cells(cells, 60000);
    expect_reports(6, "alternate, first run");

    cells.delete();
    cells.push_back(cell_word(0, 4'b0011, 1, LANES + 16, 3, 1));
    cells.push_back(cell_word(1, 4'b0001, 0, 16, 2, 0));
    cells.push_back(cell_word(2, 4'b0001, 1, LANES, 4, 2));
    cells.push_back(cell_word(3, 4'b0011, 0, 16, 2, 3));
    run_cells(cells, 60000);
    expect_reports(6, "alternate, second run");
  endtask

  // Reports held back, then taken at random
  task automatic test_backpressure();
    bit [31:0] seeds [$];
    bit [31:0] cells [$];
    int slots [$] = '{0, 1, 2};

    make_noise(10, 6);
    for (int b = 0; b < 12; b++)
      place_beam(seeds, b, 0, 300 + 1300 * b, (b % 5) - 2, 24'(b * 90000), 4000 - (b % 3) * 4000, 32, 548);
    bring_up(slots, seeds, 16'd9000, 4'd3, 4'd2);

    for (int c = 0; c < 3; c++)
      cells.push_back(cell_word(c, 4'b1111, 0, 16, 2, c));
    cells.push_back(run_word());
    ready_mode = READY_LOW;
    send_words(cells);
    wait_cycles(2000);
    if (reports_taken != 0)
      fail("report taken while rpt_ready was low");
    ready_mode = READY_RANDOM;
    wait_run_end(100000);
    expect_reports(12, "backpressure, first run");

    cells.delete();
    for (int c = 0; c < 3; c++)
      cells.push_back(cell_word(c, 4'b1111, 0, 16, 2, 4 + c));
    run_cells(cells, 100000);
    expect_reports(12, "backpressure, second run");
    ready_mode = READY_HIGH;
  endtask

  // Core reset alone: during a run with a ring write in flight, and during a capture
  task automatic test_core_reset();
    bit [31:0] seeds [$];
    bit [31:0] words [$];
    int slots [$] = '{0};
    bit ring_done;
    longint frame_before;
    int reports_before;

    make_noise(12, 7);
    for (int b = 0; b < 4; b++)
      place_beam(seeds, b, 0, 1500 + 2500 * b, 6 * b - 9, 24'(b * 300000), 3000 * b - 4000, 34, 548);
    bring_up(slots, seeds, 16'd9000, 4'd2, 4'd2);

    // Reset during a run, a replica byte in flight on the ring
    words.push_back(cell_word(0, 4'b1111, 1, 2 * LANES, 4, 0));
    words.push_back(run_word());
    send_words(words);
    while (reports_taken < 1)
      @(negedge clk);
    frame_before = last_frame_edge;
    fork
      ring_frame(8'h00, {1'b0, REG_RDATA}, 8'h5A, 0, ring_frame_cycles - 4);
      begin
        wait (last_frame_edge != frame_before);
        core_reset_pulse(2);
      end
    join
    if (run_active)
      fail("run survived a core reset");
    reports_before = reports_taken;

    // Staging starts at PSS word 0 after the reset, so the slot 0 bytes need no RSEL
    make_noise(12, 8);
    for (int b = 0; b < 4; b++)
      plant(0, 1, 1700 + 2500 * b, b * 300000 + 1000, 34, 548);
    ring_done = 0;
    fork
      begin
        for (int half = 0; half < 2; half++) begin
          bit [255:0] word = replica_word(0, 0, half, 1);
          for (int b = 0; b < 32; b++)
            ring_write(REG_RDATA, word[8 * b +: 8]);
        end
        write_replica_half(0, 1, 1);
        ring_settle();
        ring_done = 1;
      end
      begin
        words.delete();
        for (int b = 0; b < 4; b++)
          seed_words(words, b, 18'(16 * (1700 + 2500 * b + 2 - b) + b), 24'(b * 300000));
        send_words(words);
        send_samples(0, 9000, 1, 0, 0);
        while (!ring_done)
          send_samples(9000, 64, 0, 0, 1);
      end
    join

    // Long reset in mid-capture, a half-received SEED pending and a CELL offered at the entry edge
    words.delete();
    words.push_back({OP_SEED, 1'b0, 7'd1, 2'b00, 18'h3FFFF});
    send_words(words);
    fork
      core_reset_pulse(160);
      begin
        @(negedge clk);
        @(negedge clk);
        @(negedge clk);
        words.delete();
        words.push_back(cell_word(0, 4'b1111, 0, LANES + 5, 3, 1));
        send_words_now(words);
        if (last_command_edge != core_exit_edge + 4)
          fail($sformatf("command taken at edge %0d, reset input rose before edge %0d", last_command_edge,
                         core_exit_edge));
      end
      send_samples(9100, 120, 0, 0, 0);
      begin
        repeat (40) @(negedge clk);
        expect_status(8'h10, 8'hFF, "during a core reset");
      end
    join
    if (last_command_edge != core_exit_edge + 4)
      fail("command after the reset not taken at the fourth edge");

    // The run must wait for a whole new snapshot
    send_word(run_word());
    send_samples(9300, 3000, 0, 0, 0);
    if (reports_taken != reports_before || !run_active || !run_waiting)
      fail("run did not wait for a new snapshot after a reset in mid-capture");
    expect_status(8'h00, 8'h1E, "waiting for a snapshot");
    capture_snapshot();
    wait_run_end(40000);
    wait_cycles(12);
    expect_reports(4, "core_reset, run after the resets");
    expect_status(8'h02, 8'hFF, "after the resets");
  endtask

  // Ring reset alone, in mid-frame and during a run
  task automatic test_ring_reset();
    bit [31:0] seeds [$];
    int slots [$] = '{6};

    make_noise(12, 9);
    for (int b = 24; b < 28; b++)
      place_beam(seeds, b, 0, 2000 + 3000 * (b - 24), 3 - 2 * (b - 24), 24'(b * 500000), 2000 * (b - 24) - 3000, 34,
                 548);
    bring_up(slots, seeds, 16'd9000, 4'd2, 4'd1);
    ring_reset_cases();
  endtask

  // Cell 6 with beams 24 to 27 planted and GAINS at Kt 2, Kf 1
  task automatic ring_reset_cases();
    bit [31:0] words [$];
    config_t alternative;

    // Overrun, cleared later by the ring reset
    ring_frame(8'h00, {1'b0, REG_GAINS}, 8'h12, 0, 1);
    ring_frame(8'h00, {1'b0, REG_GAINS}, 8'h12, 0, ring_frame_cycles);
    expect_status(8'h0A, 8'hFF, "after an overrun");

    words.push_back(cell_word(6, 4'b1111, 0, 2 * LANES, 4, 0));
    words.push_back(run_word());
    send_words(words);
    wait_cycles(400);

    // A write in flight, then half a frame, then the reset with bytes offered from its entry edge on
    ring_frame(8'h00, {1'b0, REG_GAINS}, 8'h12, 0, 1);
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in = 8'h00;
    @(negedge ring_clk);
    ring_in = {1'b0, REG_GAINS};
    fork
      begin
        ring_reset_begin();
        repeat (7) @(negedge ring_clk);
        ring_reset_end();
      end
      begin
        @(negedge ring_clk);
        ring_in_valid = 1'b0;
        @(negedge ring_clk);
        do begin
          @(negedge ring_clk);
          ring_in_valid = 1'b1;
          ring_in = 8'h00;
        end while (ring_exit_edge == NEVER || ring_edge + 1 < ring_exit_edge + 3);
      end
    join
    ring_frame(8'h00, {1'b0, REG_GAINS}, 8'h23, 0, ring_frame_cycles - 4);
    if (last_frame_edge != ring_exit_edge + 7)
      fail($sformatf("first frame after the ring reset ended at edge %0d, expected %0d", last_frame_edge,
                     ring_exit_edge + 7));
    expect_status(8'h03, 8'hFF, "after a ring reset during a run");
    wait_run_end(40000);
    wait_cycles(12);
    expect_reports(4, "ring_reset, run across the reset");

    // The write taken right after the reset sets the gains of the next run
    words.delete();
    words.push_back(cell_word(6, 4'b1111, 0, 16, 2, 1));
    run_cells(words, 20000);
    expect_reports(4, "ring_reset, run after the reset");
    alternative = run_config;
    alternative.timing_shift = 4'd2;
    alternative.frequency_shift = 4'd1;
    expect_sensitive(alternative, "GAINS written right after the ring reset");
  endtask

  // Power-up with the core first, then a short workload on slots 0 and 1 and every ring_reset case on slot 6.
  // Slot 0's PSS half is loaded without RSEL, so a stray RDATA or RSEL write from the unreset ring shows.
  task automatic test_power_up();
    bit [31:0] seeds [$];
    bit [31:0] cells [$];

    make_noise(12, 9);
    for (int b = 24; b < 28; b++)
      place_beam(seeds, b, 0, 2000 + 3000 * (b - 24), 3 - 2 * (b - 24), 24'(b * 500000), 2000 * (b - 24) - 3000, 34,
                 548);
    for (int b = 0; b < 6; b++)
      place_beam(seeds, b, 0, 3500 + 2100 * b, 5 - 2 * b, 24'(b * 700000), 2500 - 1000 * b, 34, 548);
    power_up_core_first();
    fork
      begin
        write_config(4'd2, 4'd1, 16'd9000, 10'd548);
        for (int k = 0; k < 2; k++)
          write_coef(k, 16'(int'(32768.0 * 2.0 ** (-real'(k) / 4.0))));
        for (int half = 0; half < 2; half++) begin
          bit [255:0] word = replica_word(0, 0, half, 0);
          for (int b = 0; b < 32; b++)
            ring_write(REG_RDATA, word[8 * b +: 8]);
        end
        write_replica_half(0, 1, 0);
        load_replica(1, 0);
        load_replica(6, 0);
      end
      begin
        send_words(seeds);
        capture_snapshot();
      end
    join
    ring_settle();
    expect_status(8'h02, 8'hFF, "after power-up with the core first");

    cells.push_back(cell_word(0, 4'b1111, 0, 16, 2, 0));
    cells.push_back(cell_word(1, 4'b0011, 0, LANES, 4, 1));
    run_cells(cells, 20000);
    expect_reports(6, "power_up, first run");
    ring_reset_cases();
  endtask

  // Configuration over the ring, during runs too
  task automatic test_ring_config();
    bit [31:0] seeds [$];
    bit [31:0] cells [$];
    config_t original;
    config_t alternative;

    make_noise(12, 10);
    place_beam(seeds, 0, 0, 1000, 3, 24'h000100, 4000, 34, 548);
    place_beam(seeds, 1, 0, 3500, -2, 24'h100000, -4000, 34, 548);
    place_beam(seeds, 4, 0, 6000, 60, 24'h020000, 9000, 34, 548);
    place_beam(seeds, 5, 0, 8000, -90, 24'hFE0000, -9000, 34, 548);
    place_beam(seeds, 20, 0, 11000, 4, 24'h0A0000, 1000, 34, 552);
    power_up();
    expect_status(8'h00, 8'hFF, "after power-up");

    // Frames for other nodes pass through untouched
    ring_frame(8'h01, {1'b0, REG_GAINS}, 8'hFF, 0, ring_frame_cycles - 4);
    ring_frame(8'h03, {1'b1, REG_STATUS}, 8'h77, 1, ring_frame_cycles);
    ring_frame(8'hFF, {1'b0, REG_RDATA}, 8'h11, 0, ring_frame_cycles - 4);

    fork
      begin
        write_config(4'd2, 4'd2, 16'd9000, 10'd548);
        expect_status(8'h04, 8'hFF, "during a capture");
        ring_frame(8'h00, {1'b0, 7'(REG_COEF + 4)}, 8'h82, 2, ring_frame_cycles);
        ring_frame(8'h00, {1'b0, 7'(REG_COEF + 5)}, 8'h5A, 1, ring_frame_cycles);
        write_coef(15, 16'd2435);
        load_replica(0, 0);
        load_replica(1, 0);
      end
      begin
        send_words(seeds);
        capture_snapshot();
      end
    join
    ring_settle();
    expect_status(8'h02, 8'hFF, "after the capture");
    ring_read(REG_GAINS);
    ring_read(7'(REG_COEF + 3));
    ring_read(REG_RSEL);

    cells.push_back(cell_word(0, 4'b0011, 0, 16, 2, 2));
    cells.push_back(cell_word(1, 4'b0001, 0, 16, 2, 15));
    run_cells(cells, 20000);
    expect_reports(3, "ring_config, first run");
    original = staged;

    // Changes during a run take effect at the next one
    cells.delete();
    cells.push_back(cell_word(0, 4'b0011, 0, 16, 2, 2));
    cells.push_back(cell_word(1, 4'b0011, 1, 256, 4, 15));
    cells.push_back(run_word());
    send_words(cells);
    expect_status(8'h03, 8'hFF, "during a run");
    write_config(4'd0, 4'd4, 16'd14000, 10'd552);
    write_coef(2, 16'd40000);
    write_coef(15, 16'd3000);
    write_replica_half(5, 0, 0);
    if (!run_active)
      fail("run ended before the ring writes");
    wait_run_end(40000);
    wait_cycles(12);
    expect_reports(4, "ring_config, run with writes");
    expect_sensitive(staged, "configuration written during the run");
    write_replica_half(5, 1, 0);
    ring_settle();

    cells.delete();
    cells.push_back(cell_word(0, 4'b0011, 0, 16, 2, 2));
    cells.push_back(cell_word(1, 4'b0001, 0, 16, 2, 15));
    cells.push_back(cell_word(5, 4'b0001, 0, LANES, 4, 0));
    run_cells(cells, 20000);
    expect_reports(4, "ring_config, run after the writes");
    alternative = run_config;
    alternative.timing_shift = original.timing_shift;
    alternative.frequency_shift = original.frequency_shift;
    expect_sensitive(alternative, "GAINS");
    alternative = run_config;
    alternative.fstep = original.fstep;
    expect_sensitive(alternative, "FSTEP");
    alternative = run_config;
    alternative.sss_offset = original.sss_offset;
    expect_sensitive(alternative, "SSS_OFFSET");
    alternative = run_config;
    alternative.coef[2] = original.coef[2];
    expect_sensitive(alternative, "COEF 2");
    alternative = run_config;
    alternative.coef[15] = original.coef[15];
    expect_sensitive(alternative, "COEF 15");

    // Too close a write is lost and sets overrun, a STATUS write clears it
    ring_frame(8'h00, {1'b0, 7'(REG_COEF + 4)}, 8'h01, 0, 1);
    ring_frame(8'h00, {1'b0, REG_GAINS}, 8'h77, 0, ring_frame_cycles);
    expect_status(8'h0A, 8'hFF, "after an overrun");
    ring_write(REG_STATUS, 8'hFF);
    ring_settle();
    expect_status(8'h02, 8'hFF, "after clearing overrun");
    cells.delete();
    cells.push_back(cell_word(0, 4'b0011, 0, 16, 2, 2));
    run_cells(cells, 20000);
    expect_reports(2, "ring_config, run after the overrun");
    alternative = run_config;
    alternative.timing_shift = 4'h7;
    alternative.frequency_shift = 4'h7;
    expect_sensitive(alternative, "GAINS write lost to the overrun");
    alternative = run_config;
    alternative.coef[2][7:0] = 8'h40;
    expect_sensitive(alternative, "COEF 2 low byte before the overrun");

    // Order free: replica words of a cell in use, then GAINS against RUN
    race_replica_word(0, 1, 2, "ring_config, PSS word written under the passes");
    race_replica_word(1, 0, 2, "ring_config, SSS word written under the passes");
    cells.delete();
    for (int b = 4; b < 8; b++)
      seed_words(cells, b, 18'(16 * (5000 + 1000 * b) + b), 24'(b * 150000));
    cells.push_back(cell_word(1, 4'b1111, 0, LANES, 4, 15));
    run_cells(cells, 20000);
    expect_reports(4, "ring_config, run after the replica words");
    race_config_write();
  endtask

  // Order-free cases

  // A replica word of a slot written through the ring up to its last byte
  task automatic replica_word_but_last(int slot, bit sss, int half, int generation);
    bit [255:0] word = replica_word(slot, sss, half, generation);
    ring_write(REG_RSEL, {sss, 1'(next_junk()), 6'(2 * slot + half)});
    for (int b = 0; b < 31; b++)
      ring_write(REG_RDATA, word[8 * b +: 8]);
  endtask

  // A word of slot 1 completes while the run streams cell 1's four one-pass beams, between cells 0 and 5. Each
  // beam of cell 1 may report with the old or the new word, every other beam must match the model exactly.
  task automatic race_replica_word(bit sss, int half, int generation, string where);
    bit [31:0] words [$];
    bit [255:0] word = replica_word(1, sss, half, generation);
    int old_before = beams_old_word;
    int new_before = beams_new_word;
    int either_before = beams_either_word;
    int delay;

    seed_words(words, 4, 18'(16 * 6003 + 4), 24'h020000);
    seed_words(words, 5, 18'(16 * 7998 + 5), 24'hFE0000);
    seed_words(words, 6, 18'(16 * 9500 + 6), 24'h040000);
    seed_words(words, 7, 18'(16 * 12500 + 7), 24'hFC0000);
    words.push_back(cell_word(0, 4'b0011, 0, 16, 2, 2));
    words.push_back(cell_word(1, 4'b1111, 0, LANES, 4, 15));
    words.push_back(cell_word(5, 4'b0001, 0, LANES, 4, 15));
    send_words(words);
    replica_word_but_last(1, sss, half, generation);

    word_race_sss = sss;
    word_race_address = 6'(2 + half);
    word_race_word = word;
    word_race_armed = 1;
    send_word(run_word());

    // Cell 0's two beams take 2 x 542 cycles, cell 1's four take 4 x 590
    delay = 2 * 542 + 40 + int'(mix(32'(seed * 16 + 2 * int'(sss) + half)) % (4 * 590 - 80));
    wait_cycles(delay);
    ring_write(REG_RDATA, word[248 +: 8]);
    if (!run_active)
      fail($sformatf("%s: the run ended before the word was written", where));
    wait_run_end(20000);
    wait_cycles(12);
    expect_reports(7, where);
    $display("tb_biwa_ncm: %s, word completed %0d cycles after RUN: %s %0d, new %0d, either %0d", where, delay,
             "cell 1 beams with the old word", beams_old_word - old_before, beams_new_word - new_before,
             beams_either_word - either_before);
    if (word_race_differing == 0)
      fail($sformatf("%s: old and new word give the same reports, so the case is not checked", where));
  endtask

  // GAINS against a RUN taken from 8 ns before the frame's last byte to 5 ns past the 40 ns in which the write
  // reaches the core, most of the steps in the first 9 ns. A single beam with W = 1 and a timing error of
  // -13/16 sample shows which Kt the run used.
  task automatic race_config_write();
    int early = 0;
    int late = 0;
    int took = 0;
    int missed = 0;

    for (int step = 0; step < 16; step++) begin
      bit [31:0] words [$];
      real offset = ((step < 2) ? -8.0 + 4.0 * step : (step < 13) ? 0.8 * (step - 2) : 20.0 + 12.0 * (step - 13))
                    + real'(mix(32'(seed * 64 + step)) % 800) / 1000.0;
      real distance;
      bit with_write;
      bit without_write;

      seed_words(words, 0, 18'(16 * 1003 + 13), 24'h000100);
      words.push_back(cell_word(0, 4'b0001, 0, 1, 1, 2));
      send_words(words);
      fork
        ring_write(REG_GAINS, (step % 2 == 0) ? 8'h13 : 8'h31);
        begin
          bit [31:0] run_words [$];
          run_words.push_back(run_word());
          @(negedge ring_clk);
          #(3.0 * ring_period + ring_low + offset - clock_period);
          @(negedge clk);
          send_words_now(run_words);
        end
      join
      wait_run_end(5000);
      wait_cycles(12);
      expect_reports(1, $sformatf("ring_config, RUN %0.1f ns from a GAINS write", offset));

      distance = run_take_time - config_write_time;
      with_write = !differs_with(staged);
      without_write = !differs_with(config_before_write);
      if (with_write == without_write)
        fail($sformatf("RUN %0.3f ns after a GAINS write: the report fits %s", distance,
                       with_write ? "both settings" : "neither setting"));
      if (distance < 0.0)
        early++;
      else if (distance > WRITE_LATENCY_NS)
        late++;
      else if (with_write)
        took++;
      else
        missed++;
    end
    $display("tb_biwa_ncm: ring_config, RUN against a GAINS write: %0d before the last byte, %0d past 40 ns, %s",
             early, late, $sformatf("%0d in between with the write, %0d without", took, missed));
    if (early == 0 || late == 0)
      fail("the RUN sweep did not reach both sides of the 40 ns window");
  endtask

  // Windows past either end of the snapshot
  task automatic test_edges();
    bit [31:0] seeds [$];
    bit [31:0] cells [$];
    int slots [$] = '{0, 1, 2, 3};
    bit [23:0] lowest;

    make_noise(12, 11);
    plant(0, 0, -20, 5000, 34, 548);
    plant(0, 0, 16300, -7000, 34, 548);
    plant(1, 0, -5, 0, 34, 548);
    plant(1, 0, 16378, 3000, 34, 548);
    plant(2, 0, 8000, 0, 34, 548);
    plant(2, 0, 16383, 0, 34, 548);

    // Every hypothesis of beam 12 sees zeros, so the lowest offset and group must win the tie
    for (int j = 12400; j < 13400; j++) begin
      stimulus_i[j] = 0;
      stimulus_q[j] = 0;
    end
    seed_words(seeds, 12, 18'(16 * 12500 + 5), 24'h123456);
    seed_words(seeds, 0, 18'd48, 24'h000000);
    seed_words(seeds, 1, 18'h3FFFF, 24'h000000);
    seed_words(seeds, 4, 18'd0, 24'h000000);
    seed_words(seeds, 5, 18'(16 * 16383 + 15), 24'h000BB8);
    seed_words(seeds, 8, 18'(16 * 16383), 24'h000000);
    seed_words(seeds, 9, 18'(16 * 8000), 24'h000000);

    // Capture with gaps, a dfe_first without dfe_valid in them and samples past the end
    power_up();
    fork
      begin
        write_config(4'd2, 4'd2, 16'd9000, 10'd548);
        write_coef(1, 16'd16384);
        write_coef(2, 16'd65535);
        foreach (slots[i])
          load_replica(slots[i], 0);
      end
      begin
        send_words(seeds);
        send_samples(0, SAMPLES, 1, 9, 0);
        send_samples(0, 300, 0, 0, 1);
      end
    join
    ring_settle();
    expect_status(8'h02, 8'hFF, "after a capture with gaps");

    cells.push_back(cell_word(0, 4'b0011, 1, 256, 4, 1));
    cells.push_back(cell_word(1, 4'b0011, 0, 16, 1, 2));
    cells.push_back(cell_word(2, 4'b0011, 0, 1, 3, 1));
    cells.push_back(cell_word(3, 4'b0001, 1, 40, 4, 1));
    run_cells(cells, 60000);
    expect_reports(7, "edges, first run");
    lowest = 24'h123456 + 24'(trial_offset(0, 4, 16'd9000));
    if (run_reports.size() == 7 && (run_reports[6][55:40] !== 16'(4 * (12500 - 20)) ||
                                    run_reports[6][39:24] !== lowest[23:8] || run_reports[6][19:0] !== 20'd0))
      fail($sformatf("zero window: %s, expected timing %h, frequency %h and zero RSRP", describe_report(run_reports[6]),
                     16'(4 * (12500 - 20)), lowest[23:8]));

    // Largest SSS offset, tracking from the clamped estimates
    ring_write(REG_SSS_LOW, 8'hFF);
    ring_write(REG_SSS_HIGH, 8'h03);
    ring_settle();
    cells.delete();
    cells.push_back(cell_word(0, 4'b0011, 0, 40, 2, 2));
    cells.push_back(cell_word(1, 4'b0011, 0, 16, 4, 1));
    cells.push_back(cell_word(2, 4'b0011, 1, 200, 2, 2));
    run_cells(cells, 60000);
    expect_reports(6, "edges, second run");
  endtask

  // dfe_first in mid-run, then a RUN during a capture
  task automatic test_abort();
    bit [31:0] seeds [$];
    bit [31:0] words [$];
    int slots [$] = '{0, 1};

    make_noise(12, 12);
    for (int b = 0; b < 6; b++)
      place_beam(seeds, b, 0, 800 + 2400 * b, 11 - 5 * b, 24'(b * 200000), 5000 - 2000 * b, 34, 548);
    bring_up(slots, seeds, 16'd9000, 4'd2, 4'd2);

    words.push_back(cell_word(0, 4'b1111, 1, 2 * LANES, 4, 0));
    words.push_back(cell_word(1, 4'b0011, 0, 2 * LANES, 2, 1));
    words.push_back(run_word());
    send_words(words);
    while (reports_taken < 2)
      @(negedge clk);
    wait_cycles(300);

    // The new capture starts at once and the run ends with aborted reports. Its 4,000 samples outlast the
    // aborted run and the next RUN, and the capture then stalls until it is restarted below.
    make_noise(12, 13);
    fork
      send_samples(0, 4000, 1, 0, 0);
      begin
        wait_run_end(20000);
        expect_reports(6, "abort, aborted run");
        if (run_aborted_reports == 0 || run_reports[5][56] !== 1'b1)
          fail("dfe_first in mid-run did not abort the run");
        if (run_normal_reports < 2)
          fail("reports taken before the abort are missing");

        // A RUN during the capture waits for it
        words.delete();
        words.push_back(cell_word(0, 4'b1111, 0, 16, 2, 2));
        words.push_back(cell_word(1, 4'b0011, 1, LANES, 4, 0));
        words.push_back(run_word());
        send_words(words);
        if (capture_index >= 4000 - 1)
          fail("RUN taken after the new capture's samples had ended");
      end
    join
    if (!run_active || !run_waiting)
      fail("RUN during a capture did not wait");

    // A restarted capture keeps the run waiting
    make_noise(12, 14);
    for (int b = 0; b < 6; b++)
      plant(b / 4, 0, 800 + 2400 * b + 2, b * 200000 + 3000, 34, 548);
    capture_snapshot();
    wait_run_end(40000);
    wait_cycles(12);
    expect_reports(6, "abort, run after the capture");
    if (run_aborted_reports != 0)
      fail("aborted reports in a run without dfe_first");
  endtask

  // Command decoding
  task automatic test_commands();
    bit [31:0] seeds [$];
    bit [31:0] words [$];
    int slots [$] = '{0, 1, 2, 7, 9, 22};
    longint end_edge;

    make_noise(12, 15);
    place_beam(seeds, 0, 0, 1000, 2, 24'h000000, 2000, 34, 548);
    place_beam(seeds, 2, 0, 4000, -3, 24'h300000, -3000, 34, 548);
    place_beam(seeds, 4, 0, 7000, 1, 24'h010000, 0, 34, 548);
    place_beam(seeds, 9, 0, 10000, -1, 24'hABCDEF, 5000, 34, 548);
    for (int j = 13900; j < 15300; j++) begin
      stimulus_i[j] = 0;
      stimulus_q[j] = 0;
    end
    bring_up(slots, seeds, 16'd9000, 4'd2, 4'd2);

    // NOP and unknown opcodes are taken and ignored
    words.push_back({OP_NOP, 28'hFFFFFFF});
    for (int op = 5; op < 16; op++)
      words.push_back({4'(op), 28'(next_junk())});
    send_words(words);
    wait_cycles(100);
    if (reports_taken != 0 || run_count != 0)
      fail("ignored opcodes had an effect");

    // SEED with stray bits and a second word that looks like RUN
    words.delete();
    words.push_back({OP_SEED, 1'b1, 7'd0, 2'b11, 18'(16 * 1002 + 3)});
    words.push_back({OP_RUN, 4'hF, 24'h000000});
    words.push_back(cell_word(1, 4'b0011, 1, 100, 4, 0));
    words.push_back({OP_CLEAR, 28'(next_junk())});
    words.push_back(cell_word(0, 4'b1111, 1, 200, 4, 0));
    words.push_back(cell_word(2, 4'b0010, 0, 16, 2, 1));
    words.push_back(cell_word(0, 4'b0101, 0, 16, 2, 2));
    send_words(words);
    wait_cycles(50);
    if (run_count != 0)
      fail("SEED data word taken as RUN");

    // A command offered during the run waits for its end
    send_word(run_word());
    fork
      send_word({OP_NOP, 28'h0});
    join_none
    wait_run_end(20000);
    end_edge = core_edge;
    wait_cycles(12);
    if (commands_taken == 0 || last_command_edge <= end_edge || last_command_edge > end_edge + 10)
      fail($sformatf("command offered during the run taken at edge %0d, run ended at %0d", last_command_edge,
                     end_edge));
    expect_reports(3, "commands, run after CLEAR and replacement");

    // The list is cleared at the end of a run, and an empty run ends at once
    send_word(run_word());
    wait_cycles(20);
    if (run_active)
      fail("empty run still in progress");
    words.delete();
    words.push_back({OP_CLEAR, 28'h0});
    words.push_back(run_word());
    send_words(words);
    wait_cycles(20);
    if (run_active || reports_taken != 3)
      fail("empty run gave a report or did not end");

    words.delete();
    seed_words(words, 4, 18'(16 * 7000 + 9), 24'h010000);
    words.push_back(cell_word(1, 4'b0001, 1, 5, 3, 0));
    run_cells(words, 20000);
    expect_reports(1, "commands, run with a reseeded beam");

    // Each loaded cell alone in a list, its window in zeros
    foreach (slots[i]) begin
      int c = slots[i];
      int beam = 4 * c + (c * 3) % 4;
      words.delete();
      seed_words(words, beam, 18'(16 * (14000 + 7 * c) + c % 16), 24'(c * 70000));
      words.push_back(cell_word(c, 4'(1 << ((c * 3) % 4)), c % 2, 1, 1, c % 16));
      run_cells(words, 5000);
      if (run_reports.size() != 1 || run_reports[0][23:0] !== 24'd0)
        fail($sformatf("cell %0d alone in the list: %0d reports", c, run_reports.size()));
    end
  endtask

  // Segments that stop and reopen between passes of different widths, after idle and back to back
  task automatic test_review_segments();
    bit [31:0] seeds [$];
    bit [31:0] cells [$];
    int slots [$] = '{0, 1, 2, 3, 4, 5};

    make_noise(12, 11);
    place_beam(seeds, 0, 0, 1300, 4, 24'h000800, 3000, 34, 548);
    place_beam(seeds, 4, 0, 3100, -3, 24'h003000, -4000, 34, 548);
    place_beam(seeds, 8, 0, 4900, 6, 24'hFFE000, 2000, 34, 548);
    place_beam(seeds, 12, 0, 6700, 2, 24'h001800, 1000, 34, 548);
    place_beam(seeds, 16, 0, 8500, 60, 24'h000000, -5000, 34, 548);
    place_beam(seeds, 17, 0, 11300, -50, 24'h002000, 5000, 34, 548);
    place_beam(seeds, 20, 0, 14100, -5, 24'hFF0000, -3000, 34, 548);
    bring_up(slots, seeds, 16'd9000, 4'd2, 4'd2);

    cells.push_back(cell_word(0, 4'b0001, 0, LANES, 4, 1));
    run_cells(cells, 20000);
    expect_reports(1, "review_segments, full pass alone");

    cells.delete();
    cells.push_back(cell_word(1, 4'b0001, 0, 16, 4, 1));
    cells.push_back(cell_word(2, 4'b0001, 0, LANES, 4, 1));
    run_cells(cells, 20000);
    expect_reports(2, "review_segments, 16 then full after idle");

    cells.delete();
    cells.push_back(cell_word(0, 4'b0001, 0, LANES, 4, 2));
    cells.push_back(cell_word(3, 4'b0001, 0, 12, 2, 2));
    cells.push_back(cell_word(5, 4'b0001, 0, 36, 4, 2));
    run_cells(cells, 20000);
    expect_reports(3, "review_segments, full, 12 and 36 back to back");

    cells.delete();
    cells.push_back(cell_word(4, 4'b0011, 1, 256, 4, 0));
    cells.push_back(cell_word(5, 4'b0001, 0, 12, 3, 0));
    run_cells(cells, 40000);
    expect_reports(3, "review_segments, reacquisition beams back to back");
  endtask

  // Core reset at three points of a full pass, then a 16-lane pass and a full pass
  localparam int PASS_AFTER_RUN = 25;

  task automatic test_review_core_reset();
    bit [31:0] seeds [$];
    bit [31:0] words [$];
    int slots [$] = '{0, 1, 2};
    int points [$] = '{5, 300, 560};
    int cycle;

    make_noise(12, 12);
    place_beam(seeds, 0, 0, 1500, 3, 24'h000400, 2000, 34, 548);
    place_beam(seeds, 4, 0, 5200, -2, 24'h002400, -3000, 34, 548);
    place_beam(seeds, 8, 0, 9800, 5, 24'hFFD000, 4000, 34, 548);
    bring_up(slots, seeds, 16'd9000, 4'd2, 4'd2);

    foreach (points[i]) begin
      words.delete();
      words.push_back(cell_word(0, 4'b0001, 0, LANES, 4, 1));
      words.push_back(run_word());
      send_words(words);

      // The pass's cycle 0 comes a fixed number of cycles after the RUN word is taken. The segment checks
      // of the review cases report the cycle in which the reset reached the groups.
      while (!run_active)
        @(negedge clk);
      cycle = int'(core_edge - run_take_edge);
      while (cycle < points[i] + PASS_AFTER_RUN) begin
        @(negedge clk);
        cycle++;
      end
      core_reset_pulse(3);
      wait_cycles(8);
      if (run_active)
        fail("run survived a core reset");

      words.delete();
      seed_words(words, 0, 18'(16 * (1500 + 3) + 5), 24'h000400);
      seed_words(words, 4, 18'(16 * (5200 - 2) + 3), 24'h002400);
      seed_words(words, 8, 18'(16 * (9800 + 5) + 9), 24'hFFD000);
      send_words(words);
      capture_snapshot();
      words.delete();
      words.push_back(cell_word(1, 4'b0001, 0, 16, 4, 1));
      words.push_back(cell_word(2, 4'b0001, 0, LANES, 4, 1));
      run_cells(words, 20000);
      expect_reports(2, $sformatf("review_core_reset, after a reset in cycle %0d", points[i]));
    end
  endtask

  // Start

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    core_first = test_name == "power_up";
    ring_junk = $test$plusargs("ring_junk");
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

    errors = 0;
    ready_mode = READY_HIGH;
    ready_state = 32'h2545F491;
    junk_state = 32'h1234ABCD;
    stimulus_seed = 32'h5EED0001;
    core_edge = 0;
    core_entry_edge = 1;
    core_exit_edge = NEVER;
    core_armed = 0;
    commands_taken = 0;
    last_command_edge = 0;
    capture_active = 0;
    snapshot_ready = 0;
    capture_index = 0;
    captures_done = 0;
    run_active = 0;
    run_waiting = 0;
    run_abortable = 0;
    run_aborted_seen = 0;
    run_count = 0;
    run_take_edge = 0;
    run_end_edge = -1000;
    run_normal_reports = 0;
    run_aborted_reports = 0;
    expected.delete();
    run_reports.delete();
    run_take_edges.delete();
    report_held = 0;
    held_data = '0;
    front_seen = 0;
    front_valid_edge = 0;
    reports_taken = 0;
    unexpected_reports = 0;
    ring_edge = 0;
    ring_entry_edge = core_first && ring_junk ? NEVER : 1;
    ring_exit_edge = NEVER;
    ring_armed = 0;
    ring_position = 0;
    frame_hop = '0;
    frame_control = '0;
    forward_pending = 0;
    forward_reply = 0;
    forward_address = '0;
    forward_byte = '0;
    forward_position = 0;
    last_write_edge = -1000;
    last_frame_edge = 0;
    overrun_expected = 0;
    status_reply = '0;
    status_replies = 0;
    writes_applied = 0;
    writes_dropped = 0;
    config_write_time = -1000.0;
    config_earlier_time = -1000.0;
    config_before_write = '0;
    run_take_time = 0.0;
    run_order_free = 0;
    run_other_config = '0;
    run_choice = CHOICE_OPEN;
    expected_other.delete();
    expected_order.delete();
    word_race_armed = 0;
    word_race_sss = 0;
    word_race_address = '0;
    word_race_word = '0;
    word_race_differing = 0;
    beams_old_word = 0;
    beams_new_word = 0;
    beams_either_word = 0;
    init();
    for (int c = 0; c < BEAMS; c++)
      contexts[c] = '0;

    if (!$value$plusargs("period_ns=%f", clock_period))
      clock_period = 0.941;
    if (!$value$plusargs("seed=%d", seed))
      seed = 0;

    // Ring at its own 10 ns where crossings, resets and writes during runs are checked, and in the idle power
    // window and the long peak_offsets run, whose few writes finish within the capture. The other runs load
    // more over the ring, which they clock at 2.3 ns, never a multiple of clk. The seed sets the ring's phase
    // against clk.
    // Write frames follow each other six cycles apart at 10 ns, the closest spacing that is always taken (four
    // bytes and two idle cycles), and ten apart at 2.3 ns, two more than the eight that the crossing needs there
    // (see ring_write_done).
    case (test_name)
      "workload", "ring_config", "ring_reset", "core_reset", "power_up", "idle", "peak_offsets": begin
        ring_period = 10.0;
        ring_frame_cycles = 6;
      end
      default: begin
        ring_period = 2.3;
        ring_frame_cycles = 10;
      end
    endcase
    if (seed == 0)
      ring_phase = 1.3;
    else
      ring_phase = 0.05 + real'(mix(32'(seed) ^ 32'hA5A5_0F0F) % 9900) / 1000.0;

    // Half periods in whole picoseconds, so 0.941 ns stays 0.941 ns. Each monitor samples in the time step of
    // its clock's rising edge, ahead of the edge in the same process, so zero-delay flops in gate-level runs
    // have not yet switched; a separate step 5 ps earlier cost a scheduler pass per edge.
    clock_low = real'(int'(clock_period * 1000.0) / 2) / 1000.0;
    clock_high = real'(int'(clock_period * 1000.0) - int'(clock_period * 1000.0) / 2) / 1000.0;
    ring_low = real'(int'(ring_period * 1000.0) / 2) / 1000.0;
    ring_high = real'(int'(ring_period * 1000.0) - int'(ring_period * 1000.0) / 2) / 1000.0;

    // The resets fall before the first edge of either clock, so that e_a is edge 1 from any start state
    fork
      begin
        #0.2;
        rst_n = 1'b0;
        ring_rst_n = core_first && ring_junk;
      end
      forever begin
        #(clock_low);
        core_monitor();
        clk = 1'b1;
        #(clock_high);
        clk = 1'b0;
      end
      begin
        #(ring_phase);
        forever begin
          #(ring_low);
          ring_monitor();
          ring_clk = 1'b1;
          #(ring_high);
          ring_clk = 1'b0;
        end
      end
      begin
        #3000000;
        fail("watchdog: the run took more than 3 ms of simulated time");
        $display("BENCH FAIL: watchdog");
        $finish;
      end
    join_none

    $display("tb_biwa_ncm: test %s, N = %0d, clk %0.3f ns, ring_clk %0.1f ns, seed %0d, ring phase %0.3f ns",
             test_name, LANES, clock_period, ring_period, seed, ring_phase);
    case (test_name)
      "workload": test_workload();
      "idle": test_idle();
      "partial": test_partial();
      "peak_offsets": test_peak_offsets();
      "alternate": test_alternate();
      "backpressure": test_backpressure();
      "core_reset": test_core_reset();
      "ring_reset": test_ring_reset();
      "power_up": test_power_up();
      "ring_config": test_ring_config();
      "edges": test_edges();
      "abort": test_abort();
      "commands": test_commands();
      "review_segments": test_review_segments();
      "review_core_reset": test_review_core_reset();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_test();
  end

endmodule

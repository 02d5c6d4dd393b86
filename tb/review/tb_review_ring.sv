`timescale 1ns/1ps

// Directed cases of the ring crossing and its guard: ring reset pulses, writes against core reset exit and
// entry, writes against a ring reset, frame spacing, and the power-up orders (+case=NAME).

module tb_review_ring;

  localparam real CLK_LOW = 0.470;
  localparam real CLK_HIGH = 0.471;
  localparam real CLK_PERIOD = 0.941;
  localparam real RING_PERIOD = 10.0;
  localparam real RING_PHASE = 0.37;
  localparam bit [6:0] GAINS = 7'h00;
  localparam bit [6:0] STATUS = 7'h7F;

  logic clk = 1'b0;
  logic rst_n;
  logic ring_clk = 1'b0;
  logic ring_rst_n;
  logic ring_in_valid = 1'b0;
  logic [7:0] ring_in = '0;
  logic ring_out_valid;
  logic [7:0] ring_out;
  logic cmd_ready;
  logic rpt_valid;
  logic [63:0] rpt_data;
  logic [7:0] scan_out;

  biwa_ncm dut (
    .clk(clk), .rst_n(rst_n),
    .dfe_valid(1'b0), .dfe_first(1'b0), .dfe_i(8'd0), .dfe_q(8'd0),
    .cmd_valid(1'b0), .cmd_ready(cmd_ready), .cmd_data(32'd0),
    .rpt_valid(rpt_valid), .rpt_ready(1'b1), .rpt_data(rpt_data),
    .ring_clk(ring_clk), .ring_rst_n(ring_rst_n), .ring_in_valid(ring_in_valid), .ring_in(ring_in),
    .ring_out_valid(ring_out_valid), .ring_out(ring_out),
    .scan_en(1'b0), .scan_mode(1'b0), .scan_in(8'd0), .scan_out(scan_out)
  );

  string case_name;
  int errors = 0;
  int checks = 0;

  // clocks: clk rises at 0.470 + 0.941 n, ring_clk at RING_PHASE + 5 + 10 n
  longint core_edge = 0;
  longint ring_edge = 0;

  always begin
    #(CLK_LOW) clk = 1'b1;
    core_edge++;
    #(CLK_HIGH) clk = 1'b0;
  end

  initial begin
    #(RING_PHASE);
    forever begin
      #(RING_PERIOD / 2) ring_clk = 1'b1;
      ring_edge++;
      #(RING_PERIOD / 2) ring_clk = 1'b0;
    end
  end

  function automatic real core_edge_time(longint n);
    return CLK_LOW + CLK_PERIOD * real'(n - 1);
  endfunction

  function automatic real ring_edge_time(longint n);
    return RING_PHASE + RING_PERIOD / 2 + RING_PERIOD * real'(n - 1);
  endfunction

  task automatic check(bit condition, string message);
    checks++;
    if (!condition) begin
      errors++;
      $display("REVIEW FAIL: %s: %s (at %0.3f ns)", case_name, message, $realtime);
    end
  endtask

  // Writes that reach the core, and the core edge at which its synchronizer first saw each request
  int writes;
  bit [7:0] last_write_data;
  longint request_seen_edge = -1;
  longint flag_low_edge = -1;
  bit request_before = 0;
  bit flag_before = 1;

  always @(posedge clk) begin
    #0.01;
    if (dut.u_config.write_valid === 1'b1 && dut.u_config.write_address == GAINS) begin
      writes++;
      last_write_data = dut.u_config.write_data;
    end
    if (dut.u_config.u_request_sync.meta === 1'b1 && !request_before)
      request_seen_edge = core_edge;
    request_before = dut.u_config.u_request_sync.meta === 1'b1;
    if (dut.u_config.u_released_sync.meta === 1'b0 && flag_before)
      flag_low_edge = core_edge;
    flag_before = dut.u_config.u_released_sync.meta !== 1'b0;
  end

  // Ring stimulus: byte i of a frame is taken at ring edge first_edge + i
  task automatic frame_at(longint last_edge, bit [7:0] control, bit [7:0] data);
    bit [7:0] bytes [4] = '{8'h00, control, 8'h5C, data};
    wait (ring_edge == last_edge - 4);
    for (int i = 0; i < 4; i++) begin
      @(negedge ring_clk);
      ring_in_valid = 1'b1;
      ring_in = bytes[i];
    end
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in = 8'hA7;
  endtask

  task automatic settle();
    repeat (12) @(negedge ring_clk);
  endtask

  task automatic clear_overrun();
    frame_at(ring_edge + 5, {1'b0, STATUS}, 8'h00);
    settle();
  endtask

  task automatic both_out_of_reset();
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (3) @(negedge ring_clk);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (8) @(negedge ring_clk);
  endtask

  // Ring reset pulses of 2, 15 and 30 ns, falling 4 ns before ring edge n0. The release flag must stay low
  // to edge e_r + 4 and rise there, and frames ending at e_a and e_a + 1 must be dropped.
  task automatic case_flag();
    real widths [3] = '{2.0, 15.0, 30.0};
    both_out_of_reset();
    foreach (widths[w]) begin
      for (int position = 0; position < 2; position++) begin
        longint n0 = ring_edge + 6;
        longint e_r;
        longint rose = -1;
        real guard_open = -1.0;
        int writes_before;
        e_r = n0 + longint'($floor((widths[w] - 4.0) / RING_PERIOD)) + 1;
        if (widths[w] < 4.0)
          e_r = n0;
        writes_before = writes;
        fork
          frame_at(n0 + position, {1'b0, GAINS}, 8'(16 * w + position + 1));
          begin
            #(ring_edge_time(n0) - 4.0 - $realtime);
            ring_rst_n = 1'b0;
            #(widths[w]);
            ring_rst_n = 1'b1;
          end
          begin
            wait (ring_rst_n === 1'b0);
            while (ring_edge < e_r + 8) begin
              @(posedge ring_clk);
              #0.01;
              if (dut.u_ring.released !== 1'b0 && rose < 0)
                rose = ring_edge;
            end
          end
          begin
            wait (ring_rst_n === 1'b0);
            wait (dut.u_config.ring_ready === 1'b0);
            wait (dut.u_config.ring_ready === 1'b1);
            guard_open = $realtime;
          end
        join
        settle();
        $display("REVIEW FLAG: pulse %0.0f ns, frame ending at e_a + %0d: flag up at e_r + %0d, guard open %0.3f ns after e_r + 4, %0d writes", widths[w], position, rose - e_r, guard_open - ring_edge_time(e_r + 4),
                 writes - writes_before);
        check(rose == e_r + 4, $sformatf("%0.0f ns pulse: release flag up at e_r + %0d", widths[w], rose - e_r));
        check(guard_open > ring_edge_time(e_r + 4), $sformatf("%0.0f ns pulse: guard open before e_r + 4",
                                                              widths[w]));
        check(writes == writes_before, $sformatf("%0.0f ns pulse: a frame ending at e_a + %0d reached the core",
                                                 widths[w], position));
      end
    end

    // Frames starting at e_r + 3 (lost) and e_r + 4 (taken) after a ring reset
    for (int start = 3; start <= 4; start++) begin
      longint e_r;
      int writes_before = writes;
      @(negedge ring_clk);
      ring_rst_n = 1'b0;
      repeat (3) @(negedge ring_clk);
      ring_rst_n = 1'b1;
      e_r = ring_edge + 1;
      frame_at(e_r + start + 3, {1'b0, GAINS}, 8'h70 + 8'(start));
      if (start == 3) begin
        @(negedge ring_clk);
        ring_in_valid = 1'b1;
        @(negedge ring_clk);
        ring_in_valid = 1'b0;
      end
      settle();
      $display("REVIEW FLAG: frame starting at e_r + %0d: %0d writes", start, writes - writes_before);
      check(writes - writes_before == (start == 4), $sformatf("frame starting at e_r + %0d: %0d writes", start,
                                                               writes - writes_before));
    end
  endtask

  // A write whose request the core first samples at each edge from e_r + 2 to e_r + 6 of a core reset, and from
  // e_a - 3 to e_a + 1. Taken from e_r + 4 on, and up to e_a - 1.
  task automatic case_core();
    int covered_exit [int];
    int covered_entry [int];
    both_out_of_reset();
    for (int trial = 0; trial < 40; trial++) begin
      bit exit_side = trial % 2;
      int offset = exit_side ? 2 + (trial / 2) % 5 : -3 + (trial / 2) % 5;
      longint last = ring_edge + 6;
      longint first_core;
      longint reset_edge;
      longint e_a;
      longint e_r;
      int writes_before = writes;
      real move;
      first_core = longint'($ceil((ring_edge_time(last) - CLK_LOW) / CLK_PERIOD)) + 1;
      reset_edge = first_core - offset;
      // the core edge that the reset input change must precede, moved by a fraction of a cycle per trial
      move = 0.2 + 0.05 * real'(trial % 7);
      fork
        frame_at(last, {1'b0, GAINS}, 8'(trial + 1));
        begin
          if (exit_side) begin
            #(core_edge_time(reset_edge - 12) - move - $realtime);
            rst_n = 1'b0;
            #(core_edge_time(reset_edge) - move - $realtime);
            rst_n = 1'b1;
          end else begin
            #(core_edge_time(reset_edge) - move - $realtime);
            rst_n = 1'b0;
            #(8 * CLK_PERIOD);
            rst_n = 1'b1;
          end
        end
      join
      settle();
      if (exit_side) begin
        e_r = reset_edge;
        offset = int'(request_seen_edge - e_r);
        covered_exit[offset] = 1;
        check((writes - writes_before) == (offset >= 4),
              $sformatf("request first sampled at e_r + %0d: %0d writes", offset, writes - writes_before));
      end else begin
        e_a = reset_edge;
        offset = int'(request_seen_edge - e_a);
        covered_entry[offset] = 1;
        check((writes - writes_before) == (offset <= -1),
              $sformatf("request first sampled at e_a + %0d: %0d writes", offset, writes - writes_before));
      end
      $display("REVIEW CORE: request first sampled at %s %0d: %0d writes", exit_side ? "e_r +" : "e_a +", offset,
               writes - writes_before);
    end
    for (int k = 2; k <= 6; k++)
      check(covered_exit.exists(k), $sformatf("no request first sampled at e_r + %0d", k));
    for (int k = -3; k <= 1; k++)
      check(covered_entry.exists(k), $sformatf("no request first sampled at e_a + %0d", k));
  endtask

  // ring_rst_n falls from 3 ns before to 4.5 ns after the edge that takes a frame's last byte
  task automatic case_ring_fall();
    real offsets [10] = '{-3.0, -0.5, 0.1, 0.3, 0.6, 0.9, 1.3, 1.9, 2.8, 4.5};
    both_out_of_reset();
    foreach (offsets[i]) begin
      longint last = ring_edge + 6;
      int writes_before = writes;
      bit taken;
      fork
        frame_at(last, {1'b0, GAINS}, 8'(i + 1));
        begin
          #(ring_edge_time(last) + offsets[i] - $realtime);
          ring_rst_n = 1'b0;
          #30.0;
          ring_rst_n = 1'b1;
        end
      join
      settle();
      taken = writes != writes_before;
      $display("REVIEW RING: ring_rst_n falls %0.1f ns after the last byte's edge: request sampled at %0d, flag low at %0d, %0d writes", offsets[i], request_seen_edge, flag_low_edge, writes - writes_before);
      if (offsets[i] < 0.0)
        check(!taken, $sformatf("frame ending at e_a reached the core (ring reset %0.1f ns)", offsets[i]));
      else
        check(taken == (request_seen_edge < flag_low_edge),
              $sformatf("ring reset %0.1f ns after the last byte: taken %0d, request sampled at %0d, flag at %0d",
                        offsets[i], taken, request_seen_edge, flag_low_edge));
      if (offsets[i] > CLK_PERIOD + 0.05)
        check(taken, $sformatf("write dropped with ring_rst_n falling %0.1f ns after its last byte", offsets[i]));
    end
  endtask

  // Two write frames whose last bytes are 4 to 8 ring cycles apart. From six cycles both are taken, at five
  // or fewer the second is dropped and sets overrun.
  task automatic case_spacing();
    both_out_of_reset();
    for (int trial = 0; trial < 25; trial++) begin
      int spacing = 4 + trial % 5;
      longint last = ring_edge + 6;
      int writes_before = writes;
      fork
        frame_at(last, {1'b0, GAINS}, 8'h21);
        frame_at(last + spacing, {1'b0, GAINS}, 8'h42);
      join
      settle();
      $display("REVIEW SPACING: %0d cycles: %0d writes, overrun %b", spacing, writes - writes_before,
               dut.u_ring.overrun);
      check((writes - writes_before) == (spacing >= 6 ? 2 : 1), $sformatf("%0d cycles apart: %0d writes", spacing,
                                                                       writes - writes_before));
      check(dut.u_ring.overrun === (spacing < 6), $sformatf("%0d cycles apart: overrun %b", spacing,
                                                            dut.u_ring.overrun));
      if (spacing < 6)
        clear_overrun();
    end
  endtask

  // Power-up with both resets low from time 0, released in either order, or with the ring reset asserted late.
  // Every write strobe must be known once the core is out of reset, no write may cross before the first frame,
  // and the power-up rule must hold: ring_rst_n low before rst_n is released.
  task automatic case_power_up(string order);
    longint core_out;
    int unknown = 0;
    int strays = 0;
    bit rule_broken = 0;
    int writes_before;
    rst_n = 1'b0;
    ring_rst_n = order == "ring_late" ? 1'b1 : 1'b0;
    fork
      begin
        if (order == "ring_first") begin
          repeat (4) @(negedge ring_clk);
          ring_rst_n = 1'b1;
          repeat (3) @(negedge clk);
          rst_n = 1'b1;
        end else begin
          repeat (8) @(negedge clk);
          rst_n = 1'b1;
          if (order == "core_first") begin
            repeat (2) @(negedge ring_clk);
            ring_rst_n = 1'b1;
          end else begin
            repeat (20) @(negedge ring_clk);
            ring_rst_n = 1'b0;
            repeat (4) @(negedge ring_clk);
            ring_rst_n = 1'b1;
          end
        end
      end
      begin
        bit ring_reset_seen = ring_rst_n === 1'b0;
        fork
          wait (ring_rst_n === 1'b0) ring_reset_seen = 1;
        join_none
        @(posedge rst_n);
        rule_broken = !ring_reset_seen;
      end
      begin
        @(posedge rst_n);
        core_out = core_edge + 1;
        repeat (300) begin
          @(posedge clk);
          #0.01;
          if (core_edge >= core_out + 4) begin
            if ($isunknown(dut.u_config.write_strobe))
              unknown++;
            else if (dut.u_config.write_strobe === 1'b1)
              strays++;
          end
        end
      end
    join
    check(!rule_broken, "ring_rst_n was not asserted before rst_n was released");
    check(unknown == 0, $sformatf("the core's write strobe was unknown at %0d edges", unknown));
    check(strays == 0, $sformatf("%0d writes crossed before any frame", strays));
    writes_before = writes;
    frame_at(ring_edge + 6, {1'b0, GAINS}, 8'h5A);
    settle();
    check(writes - writes_before == 1 && last_write_data == 8'h5A, "the first frame after power-up was not taken");
    $display("REVIEW POWER: %s: %0d unknown write strobes, %0d stray writes, rule %s", order, unknown, strays,
             rule_broken ? "broken" : "kept");
  endtask

  initial begin
    if (!$value$plusargs("case=%s", case_name))
      case_name = "flag";
    $display("tb_review_ring: case %s", case_name);
    case (case_name)
      "flag": case_flag();
      "core": case_core();
      "ring_fall": case_ring_fall();
      "spacing": case_spacing();
      "power_core_first": case_power_up("core_first");
      "power_ring_first": case_power_up("ring_first");
      "power_ring_late": case_power_up("ring_late");
      default: check(0, "unknown case");
    endcase
    if (errors == 0 && checks > 0)
      $display("REVIEW PASS: %s, %0d checks", case_name, checks);
    else
      $display("REVIEW FAIL: %s, %0d of %0d checks failed", case_name, errors, checks);
    $finish;
  end

  initial begin
    #200000;
    $display("REVIEW FAIL: %s, watchdog", case_name);
    $finish;
  end

endmodule

// Segment loads and segment clocks of a group. A head register copy must load for each cycle in which a
// lane of its segment accumulates and hold its value in all other cycles. A segment whose clock stops must
// hold no window marker, lane enable or done, because those would wake up in a later pass. The band clock
// must stop once the group has had no pass in flight for longer than its drain. We bind this into every
// ncm_group and read the derotator's copies and the lanes' registers by name.
module ncm_loads_check #(
  parameter int LANES = 40,
  parameter int SEGMENT = 8,
  parameter int COPIES = (LANES + SEGMENT - 1) / SEGMENT,
  parameter int DRAIN = LANES + 4
) (
  input logic              clk,
  input logic              reset,
  input logic signed [7:0] head_i [COPIES],
  input logic signed [7:0] head_q [COPIES],
  input logic signed [7:0] rotated_i,
  input logic signed [7:0] rotated_q,
  input logic              band_open,
  input logic [COPIES-1:0] segment_open,
  input logic              live
);

  logic [LANES-1:0]  lane_enable;
  logic [LANES-1:0]  lane_state;
  logic [COPIES-1:0] segment_active;
  logic [COPIES-1:0] segment_held;
  logic [COPIES-1:0] segment_clocked;
  logic              reset_1;
  logic              reset_2;
  logic              checking;

  // lane enables, read upward from the group
  for (genvar k = 0; k < LANES; k++) begin : g_enable
    assign lane_enable[k] = g_lane[k].u_lane.enable;
    assign lane_state[k] = g_lane[k].u_lane.enable || g_lane[k].u_lane.first || g_lane[k].u_lane.last
                           || g_lane[k].u_lane.done;
  end

  always_comb begin
    segment_active = '0;
    segment_held = '0;
    for (int k = 0; k < LANES; k++) begin
      segment_active[k / SEGMENT] |= lane_enable[k];
      segment_held[k / SEGMENT] |= lane_state[k];
    end
  end

  // A segment's lanes take the next edge only where both its own gate and the band gate pass it.
  assign segment_clocked = segment_open & {COPIES{band_open}};

  // The lanes' enables are unknown until the reset has reached them, and the copies have no reset, so
  // checking waits until the reset has been low for three cycles.
  always_ff @(posedge clk) begin
    reset_1 <= reset;
    reset_2 <= reset_1;
  end

  assign checking = reset === 1'b0 && reset_1 === 1'b0 && reset_2 === 1'b0;

  // band clock in idle
  // The band enable falls N + 6 cycles after the last live_3, so eight cycles past the drain leave margin.
  localparam int QUIET_LIMIT = DRAIN + 8;

  int     quiet_cycles;
  longint band_checked = 0;
  longint band_failures = 0;

  always_ff @(posedge clk) begin
    if (reset !== 1'b0 || live !== 1'b0) begin
      quiet_cycles <= 0;
    end else if (quiet_cycles < QUIET_LIMIT) begin
      quiet_cycles <= quiet_cycles + 1;
    end
  end

  band_stops : assert property (@(posedge clk) checking && quiet_cycles >= QUIET_LIMIT |-> band_open === 1'b0)
    else begin
      band_failures++;
      if (band_failures <= 3) begin
        $error("LOADS BAND: the band clock still runs %0d or more cycles after the group's last pass (%m)", quiet_cycles);
      end
    end

  always @(posedge clk) begin
    if ($sampled(checking) && $sampled(quiet_cycles) >= QUIET_LIMIT) begin
      band_checked++;
    end
  end

  final begin
    $display("LOADS: %m band: %0d idle cycles checked, %0d band failures", band_checked, band_failures);
  end

  // checks and counts per segment
  for (genvar copy = 0; copy < COPIES; copy++) begin : g_copy
    longint idle_cycles = 0;
    longint exposed_cycles = 0;
    longint busy_cycles = 0;
    longint hold_failures = 0;
    longint load_failures = 0;
    longint unknown_enables = 0;
    longint stopped_cycles = 0;
    longint stops = 0;
    longint marker_failures = 0;

    // Only the first failures of each kind are printed, the rest are counted at the end.
    known_enable : assert property (@(posedge clk) checking |-> !$isunknown(segment_active[copy]))
      else begin
        unknown_enables++;
        if (unknown_enables <= 3) begin
          $error("LOADS ENABLE: segment %0d has an unknown lane enable (%m)", copy);
        end
      end

    holds : assert property (@(posedge clk) checking && segment_active[copy] === 1'b0
                             |-> head_i[copy] === $past(head_i[copy]) && head_q[copy] === $past(head_q[copy]))
      else begin
        hold_failures++;
        if (hold_failures <= 3) begin
          $error("LOADS HOLD: segment %0d has no lane enabled but its head copy loaded %0d %0d after %0d %0d (%m)",
                 copy, head_i[copy], head_q[copy], $past(head_i[copy]), $past(head_q[copy]));
        end
      end

    loads : assert property (@(posedge clk) checking && segment_active[copy] === 1'b1
                             |-> head_i[copy] === $past(rotated_i) && head_q[copy] === $past(rotated_q))
      else begin
        load_failures++;
        if (load_failures <= 3) begin
          $error("LOADS LOAD: segment %0d has a lane enabled but its head copy holds %0d %0d, not %0d %0d (%m)",
                 copy, head_i[copy], head_q[copy], $past(rotated_i), $past(rotated_q));
        end
      end

    stopped_empty : assert property (@(posedge clk) checking && segment_clocked[copy] === 1'b0
                                     |-> segment_held[copy] === 1'b0)
      else begin
        marker_failures++;
        if (marker_failures <= 3) begin
          $error("LOADS MARKER: segment %0d is stopped with a marker, lane enable or done inside (%m)", copy);
        end
      end

    always @(posedge clk) begin
      if ($sampled(checking) && $sampled(segment_clocked[copy]) === 1'b0) begin
        stopped_cycles++;
        if ($past(segment_clocked[copy]) === 1'b1) begin
          stops++;
        end
      end
    end

    // An idle cycle is exposed when the derotator offered a sample other than the one held, so that a
    // wrong load would have changed the copy.
    always @(posedge clk) begin
      if ($sampled(checking)) begin
        if ($sampled(segment_active[copy]) === 1'b1) begin
          busy_cycles++;
        end else if ($sampled(segment_active[copy]) === 1'b0) begin
          idle_cycles++;
          if ($past(rotated_i) !== $past(head_i[copy]) || $past(rotated_q) !== $past(head_q[copy])) begin
            exposed_cycles++;
          end
        end
      end
    end

    final begin
      $write("LOADS: %m segment %0d: %0d checked, %0d idle, %0d exposed, %0d busy, ",
             copy, idle_cycles + busy_cycles, idle_cycles, exposed_cycles, busy_cycles);
      $display("%0d hold failures, %0d load failures, %0d unknown, %0d stopped, %0d stops, %0d marker failures",
               hold_failures, load_failures, unknown_enables, stopped_cycles, stops, marker_failures);
    end
  end

endmodule

bind ncm_group ncm_loads_check #(
  .LANES   (LANES),
  .SEGMENT (SEGMENT),
  .DRAIN   (DRAIN)
) u_loads_check (
  .clk          (clk),
  .reset        (reset),
  .head_i       (u_derotator.out_i),
  .head_q       (u_derotator.out_q),
  .rotated_i    (u_derotator.saturated_i),
  .rotated_q    (u_derotator.saturated_q),
  .band_open    (band_enable || reset),
  .segment_open (segment_enable | {COPIES{reset}}),
  .live         (live_1 || live_2 || live_3 || live_4)
);

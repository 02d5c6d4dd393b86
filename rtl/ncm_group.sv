// One correlator group: a derotator at the head and LANES timing hypotheses
// in a band. The derotated sample is registered at the head, in one copy per
// segment of SEGMENT lanes, and reaches every lane in the same cycle, while
// the replica bits and window markers move east one lane per cycle, so lane k
// correlates sample c + k with replica bit c. Finished sums leave in lane
// order through an AND-OR bus registered at the east end. The band clock opens
// two cycles before a pass with lanes in use reaches the band and closes once
// the band has drained. Below it, each segment of SEGMENT lanes has a clock
// gate of its own, which runs only for passes that use a lane at or beyond
// the segment and for the markers that entered the band while it ran.
module ncm_group #(
  parameter int LANES = 32
) (
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    scan_en,
  input  logic                    in_valid,
  input  logic                    in_pass_start,
  input  logic                    in_part_start,
  input  logic                    in_window,
  input  logic signed [7:0]       in_i,
  input  logic signed [7:0]       in_q,
  input  logic                    in_replica_i,
  input  logic                    in_replica_q,
  input  logic [23:0]             in_frequency,
  input  logic [LANES-1:0]        in_mask,
  output logic                    out_valid,
  output logic signed [17:0]      out_i,
  output logic signed [17:0]      out_q
);

  // The band must run until the last window marker has left lane LANES-1 and
  // out_valid has fallen, else stale markers would wake up with the next pass.
  localparam int DRAIN = LANES + 4;
  localparam int DRAIN_BITS = $clog2(DRAIN + 1);

  // Every copy of the head register sits at the same stage, so no lane
  // changes its offset.
  localparam int SEGMENT = 8;
  localparam int COPIES = (LANES + SEGMENT - 1) / SEGMENT;

  logic                     mask_any;
  logic                     pass_live;
  logic                     take;
  logic                     taken;
  logic                     next_in_window;
  logic [LANES-1:0]         mask;

  logic                     live_1;
  logic                     live_2;
  logic                     live_3;
  logic                     live_4;
  logic                     window_1;
  logic                     first_1;
  logic                     first_2;
  logic                     first_3;
  logic                     first_4;
  logic                     last_2;
  logic                     last_3;
  logic                     last_4;
  logic                     replica_i_1;
  logic                     replica_q_1;
  logic                     replica_i_2;
  logic                     replica_q_2;
  logic                     replica_i_3;
  logic                     replica_q_3;
  logic                     replica_i_4;
  logic                     replica_q_4;

  logic [DRAIN_BITS-1:0]    drain;
  logic                     band_enable;
  logic                     band_clk;

  logic                     marker_entering;
  logic [COPIES-1:0]        segment_reach;
  logic [COPIES-1:0]        segment_reload;
  logic [DRAIN_BITS-1:0]    segment_drain [COPIES];
  logic [DRAIN_BITS-1:0]    segment_drain_next [COPIES];
  logic [COPIES-1:0]        segment_enable;
  logic [COPIES-1:0]        segment_clk;

  logic [LANES-1:0]         enable_next;
  logic [COPIES-1:0]        segment_busy;
  logic signed [7:0]        sample_i [COPIES];
  logic signed [7:0]        sample_q [COPIES];

  logic                     chain_replica_i [LANES+1];
  logic                     chain_replica_q [LANES+1];
  logic                     chain_first [LANES+1];
  logic                     chain_last [LANES+1];
  logic [LANES-1:0]         done;
  logic signed [17:0]       sum_i [LANES];
  logic signed [17:0]       sum_q [LANES];

  logic                     result_valid;
  logic signed [17:0]       result_i;
  logic signed [17:0]       result_q;

  // pass state and mask at the head
  // The OR of in_mask feeds only two flops, because in_mask comes from afar.
  // Stage 1 therefore takes the first sample of every pass, and unused
  // groups are isolated from stage 2 on.
  assign mask_any = |in_mask;
  assign take = in_valid && (in_pass_start || pass_live);

  always_ff @(posedge clk) begin
    if (reset) begin
      pass_live <= 1'b0;
      live_1 <= 1'b0;
    end else begin
      if (in_valid && in_pass_start) begin
        pass_live <= mask_any;
      end
      live_1 <= in_valid && (in_pass_start ? mask_any : pass_live);
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid && in_pass_start) begin
      mask <= in_mask;
    end
  end

  // derotator, five stages to the broadcast registers
  ncm_derotator #(
    .COPIES (COPIES)
  ) u_derotator (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .take           (take),
    .live           (live_1),
    .part_start     (in_part_start),
    .load_frequency (in_valid && in_pass_start),
    .copy_load      (segment_busy),
    .frequency      (in_frequency),
    .in_i           (in_i),
    .in_q           (in_q),
    .out_i          (sample_i),
    .out_q          (sample_q)
  );

  // markers and replica bits, matched to the derotator stages
  assign next_in_window = in_valid && in_window && !in_part_start;

  always_ff @(posedge clk) begin
    if (reset) begin
      taken <= 1'b0;
      live_2 <= 1'b0;
      live_3 <= 1'b0;
      live_4 <= 1'b0;
      window_1 <= 1'b0;
      first_1 <= 1'b0;
      first_2 <= 1'b0;
      first_3 <= 1'b0;
      first_4 <= 1'b0;
      last_2 <= 1'b0;
      last_3 <= 1'b0;
      last_4 <= 1'b0;
    end else begin
      taken <= take;
      live_2 <= live_1;
      live_3 <= live_2;
      live_4 <= live_3;
      window_1 <= take && in_window;
      first_1 <= take && in_window && in_part_start;
      first_2 <= live_1 && first_1;
      first_3 <= first_2;
      first_4 <= first_3;
      last_2 <= live_1 && window_1 && !next_in_window;
      last_3 <= last_2;
      last_4 <= last_3;
    end
  end

  always_ff @(posedge clk) begin
    if (take || taken) begin
      replica_i_1 <= take && in_replica_i;
      replica_q_1 <= take && in_replica_q;
    end
  end

  always_ff @(posedge clk) begin
    if (live_1 || live_2) begin
      replica_i_2 <= live_1 && replica_i_1;
      replica_q_2 <= live_1 && replica_q_1;
    end
  end

  always_ff @(posedge clk) begin
    if (live_2 || live_3) begin
      replica_i_3 <= replica_i_2;
      replica_q_3 <= replica_q_2;
    end
  end

  always_ff @(posedge clk) begin
    if (live_3 || live_4) begin
      replica_i_4 <= replica_i_3;
      replica_q_4 <= replica_q_3;
    end
  end

  // band clock gate
  // The band opens a cycle before its first lane needs the clock, so that the
  // segment gates' counters, which run on the band clock, can open segment 0
  // in time.
  always_ff @(posedge clk) begin
    if (reset) begin
      drain <= '0;
      band_enable <= 1'b0;
    end else begin
      if (live_3) begin
        drain <= DRAIN_BITS'(DRAIN);
      end else if (drain != '0) begin
        drain <= drain - 1'b1;
      end
      band_enable <= live_2 || live_3 || drain != '0;
    end
  end

  ncm_clock_gate u_band_gate (
    .clk         (clk),
    .enable      (band_enable || reset),
    .test_enable (scan_en),
    .gated_clk   (band_clk)
  );

  // segment clock gates
  // A marker that enters lane 0 in cycle t sits in the last lane of segment s
  // in cycle t + SEGMENT (s + 1), and a last marker raises that lane's done in
  // the cycle after. Each marker that enters while the segment runs keeps it
  // running that long, so a segment always stops empty: no marker, enable or
  // done stays behind to wake up in a later pass. Markers that reach a
  // stopped segment are dropped at its first lane. The gate opens for a pass
  // that uses the segment or one beyond it, in time for the pass's first
  // marker to reach lane 0. The counters run on the band clock and load only
  // while they count, so they cost no clock power in an idle group or
  // segment. The band drain outlasts every counter.
  assign marker_entering = first_4 || last_4;

  for (genvar s = 0; s < COPIES; s++) begin : g_segment
    localparam int REACH = s * SEGMENT;
    localparam int SPAN = (REACH + SEGMENT < LANES ? REACH + SEGMENT : LANES) + 1;

    assign segment_reach[s] = |mask[LANES-1:REACH];
    assign segment_reload[s] = (live_3 && segment_reach[s]) || (marker_entering && segment_enable[s]);
    assign segment_drain_next[s] = segment_reload[s] ? DRAIN_BITS'(SPAN)
                                 : segment_drain[s] - DRAIN_BITS'(segment_drain[s] != '0);

    always_ff @(posedge band_clk) begin
      if (reset) begin
        segment_drain[s] <= '0;
        segment_enable[s] <= 1'b0;
      end else if (segment_reload[s] || segment_drain[s] != '0) begin
        segment_drain[s] <= segment_drain_next[s];
        segment_enable[s] <= segment_drain_next[s] != '0;
      end
    end

    ncm_clock_gate u_segment_gate (
      .clk         (band_clk),
      .enable      (segment_enable[s] || reset),
      .test_enable (scan_en),
      .gated_clk   (segment_clk[s])
    );
  end

  // lanes
  assign chain_replica_i[0] = replica_i_4;
  assign chain_replica_q[0] = replica_q_4;
  assign chain_first[0] = first_4;
  assign chain_last[0] = last_4;

  for (genvar k = 0; k < LANES; k++) begin : g_lane
    ncm_lane u_lane (
      .clk          (segment_clk[k / SEGMENT]),
      .reset        (reset),
      .scan_en      (scan_en),
      .mask         (mask[k]),
      .sample_i     (sample_i[k / SEGMENT]),
      .sample_q     (sample_q[k / SEGMENT]),
      .replica_i_in (chain_replica_i[k]),
      .replica_q_in (chain_replica_q[k]),
      .first_in     (chain_first[k]),
      .last_in      (chain_last[k]),
      .replica_i    (chain_replica_i[k+1]),
      .replica_q    (chain_replica_q[k+1]),
      .first        (chain_first[k+1]),
      .last         (chain_last[k+1]),
      .done         (done[k]),
      .enable_next  (enable_next[k]),
      .sum_i        (sum_i[k]),
      .sum_q        (sum_q[k])
    );
  end

  // segment loads
  // A head copy loads only for a cycle in which a lane of its segment
  // accumulates, so idle segments see no toggles on their broadcast wires.
  always_comb begin
    segment_busy = '0;
    for (int k = 0; k < LANES; k++) begin
      segment_busy[k / SEGMENT] = segment_busy[k / SEGMENT] || enable_next[k];
    end
  end

  // result bus
  always_comb begin
    result_i = '0;
    result_q = '0;
    for (int k = 0; k < LANES; k++) begin
      result_i = result_i | (done[k] ? sum_i[k] : 18'sd0);
      result_q = result_q | (done[k] ? sum_q[k] : 18'sd0);
    end
  end

  assign result_valid = |done;

  always_ff @(posedge band_clk) begin
    if (reset) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= result_valid;
    end
  end

  always_ff @(posedge band_clk) begin
    out_i <= result_i;
    out_q <= result_q;
  end

endmodule

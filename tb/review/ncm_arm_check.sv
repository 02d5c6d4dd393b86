// Lane arming in a group. A lane may accumulate or raise done only inside a window whose first marker it
// took with its mask bit set, and a pass's first marker must never reach a stopped segment that the pass
// uses. We bind this into every ncm_group and read the lanes' registers by name.
module ncm_arm_check #(
  parameter int LANES = 40,
  parameter int SEGMENT = 8,
  parameter int COPIES = (LANES + SEGMENT - 1) / SEGMENT
) (
  input logic              clk,
  input logic              reset,
  input logic              band_open,
  input logic [COPIES-1:0] segment_open,
  input logic [LANES-1:0]  mask,
  input logic              head_live,
  input logic              band_enable
);

  logic [COPIES-1:0] segment_clocked;
  logic [LANES-1:0]  armed;
  logic [LANES-1:0]  first_in;
  logic [LANES-1:0]  last_in;
  logic [LANES-1:0]  last_held;
  logic [LANES-1:0]  lane_enable;
  logic              checking;
  logic              reset_1;

  longint arm_failures = 0;
  longint drop_failures = 0;
  longint first_markers = 0;
  longint lone_tails = 0;
  longint pass_cycle = 0;
  int     pass_width = 0;
  bit     live_before = 0;
  bit     pass_open = 0;
  longint band_close_cycle = -1;

  for (genvar k = 0; k < LANES; k++) begin : g_tap
    assign first_in[k] = g_lane[k].u_lane.first_in;
    assign last_in[k] = g_lane[k].u_lane.last_in;
    assign last_held[k] = g_lane[k].u_lane.last;
    assign lane_enable[k] = g_lane[k].u_lane.enable;
  end

  assign segment_clocked = segment_open & {COPIES{band_open}};

  always_ff @(posedge clk) begin
    reset_1 <= reset;
  end

  assign checking = reset === 1'b0 && reset_1 === 1'b0;

  // A window opens at the edge that takes its first marker, with the lane's mask bit, and closes one edge
  // after the edge that takes its last marker, when done rises.
  always @(posedge clk) begin
    for (int k = 0; k < LANES; k++) begin
      if (!checking) begin
        armed[k] = 1'b0;
      end else if (segment_clocked[k / SEGMENT] === 1'b1) begin
        if (lane_enable[k] === 1'b1 && !armed[k]) begin
          arm_failures++;
          if (arm_failures <= 3) begin
            $error("REVIEW ARM: lane %0d accumulates%s without a first marker in this window (%m)", k,
                   last_in[k] ? " and raises done" : "");
          end
        end
        if (last_in[k] === 1'b1 && first_in[k] !== 1'b1 && !armed[k] && k > 0) begin
          lone_tails++;
        end
        if (first_in[k] === 1'b1) begin
          armed[k] = mask[k];
          if (k == 0 && mask[k]) begin
            first_markers++;
          end
        end else if (last_held[k] === 1'b1) begin
          armed[k] = 1'b0;
        end
      end else if (k % SEGMENT == 0 && first_in[k] === 1'b1 && mask[k] === 1'b1) begin
        drop_failures++;
        if (drop_failures <= 3) begin
          $error("REVIEW DROP: a first marker reached stopped segment %0d, which the pass uses (%m)", k / SEGMENT);
        end
      end
    end
  end

  // Cycle 0 is the cycle in which lane 0 holds a pass's first marker, one after live_4 rises. Note the
  // first cycle in which the band enable is low after a pass, and the cycle in which a reset arrives.
  always @(posedge clk) begin
    if (checking && head_live === 1'b1 && !live_before) begin
      pass_cycle = -1;
      pass_width = $countones(mask);
      pass_open = 1;
    end else begin
      pass_cycle++;
    end
    live_before = head_live === 1'b1;
    if (reset === 1'b1 && reset_1 === 1'b0 && pass_open) begin
      $display("REVIEW RESET: %m reset reaches the group in cycle %0d of a pass of %0d lanes", pass_cycle,
               pass_width);
    end
    if (reset === 1'b1) begin
      pass_open = 0;
    end
    if (checking && pass_open && band_enable === 1'b0 && pass_cycle > 0) begin
      pass_open = 0;
      if (band_close_cycle < 0) begin
        $display("REVIEW BAND: %m band enable low from cycle %0d after a pass of %0d lanes, m' = %0d",
                 pass_cycle, pass_width, 510 + 2 * pass_width);
        band_close_cycle = pass_cycle;
      end
    end
  end

  final begin
    $display("REVIEW ARM: %m %0d first markers, %0d last markers without a window, %0d arm failures, %0d drop failures",
             first_markers, lone_tails, arm_failures, drop_failures);
  end

endmodule

bind ncm_group ncm_arm_check #(
  .LANES   (LANES),
  .SEGMENT (SEGMENT)
) u_arm_check (
  .clk          (clk),
  .reset        (reset),
  .band_open    (band_enable || reset),
  .segment_open (segment_enable | {COPIES{reset}}),
  .mask         (mask),
  .head_live    (live_4),
  .band_enable  (band_enable)
);

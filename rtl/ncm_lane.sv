// One timing hypothesis of a group: the PSS or SSS correlation of the
// broadcast sample against the replica bits that reach this lane position.
// The lane owns its slice of the replica and marker chains, takes its mask bit
// when a window's first marker arrives, and clocks its accumulators only
// inside a window it is enabled for. A finished sum stays in the accumulators
// and is offered to the result bus in the cycle after the window's last cycle.
module ncm_lane (
  input  logic               clk,
  input  logic               reset,
  input  logic               scan_en,
  input  logic               mask,
  input  logic signed [7:0]  sample_i,
  input  logic signed [7:0]  sample_q,
  input  logic               replica_i_in,
  input  logic               replica_q_in,
  input  logic               first_in,
  input  logic               last_in,
  output logic               replica_i,
  output logic               replica_q,
  output logic               first,
  output logic               last,
  output logic               done,
  output logic               enable_next,
  output logic signed [17:0] sum_i,
  output logic signed [17:0] sum_q
);

  logic               enable;
  logic               sum_clk;

  logic signed [7:0]  isolated_i;
  logic signed [7:0]  isolated_q;
  logic               sign_i;
  logic               sign_q;
  logic signed [7:0]  term_ii;
  logic signed [7:0]  term_qq;
  logic signed [7:0]  term_qi;
  logic signed [7:0]  term_iq;
  logic signed [17:0] base_i;
  logic signed [17:0] base_q;

  // chain slice
  always_ff @(posedge clk) begin
    replica_i <= replica_i_in;
    replica_q <= replica_q_in;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      first <= 1'b0;
      last <= 1'b0;
    end else begin
      first <= first_in;
      last <= last_in;
    end
  end

  // lane enable
  // The mask bit is taken with the window's first marker and kept to its last
  // cycle. A window left over from a shorter pass therefore never picks up
  // the mask of the next, wider pass.
  assign enable_next = first_in ? mask : enable && !last;

  always_ff @(posedge clk) begin
    if (reset) begin
      enable <= 1'b0;
      done <= 1'b0;
    end else begin
      enable <= enable_next;
      done <= enable && last;
    end
  end

  ncm_clock_gate u_gate (
    .clk         (clk),
    .enable      (enable || reset),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  // operand isolation
  assign isolated_i = enable ? sample_i : 8'sd0;
  assign isolated_q = enable ? sample_q : 8'sd0;
  assign sign_i = enable && replica_i;
  assign sign_q = enable && replica_q;

  // sign flips as inversion plus carry in
  assign term_ii = isolated_i ^ {8{sign_i}};
  assign term_qq = isolated_q ^ {8{sign_q}};
  assign term_qi = isolated_q ^ {8{sign_i}};
  assign term_iq = isolated_i ^ {8{!sign_q}};

  // accumulate, loading on the first window cycle
  assign base_i = first ? 18'sd0 : sum_i;
  assign base_q = first ? 18'sd0 : sum_q;

  always_ff @(posedge sum_clk) begin
    sum_i <= base_i + 18'(term_ii) + 18'(term_qq) + 18'({17'd0, sign_i}) + 18'({17'd0, sign_q});
    sum_q <= base_q + 18'(term_qi) + 18'(term_iq) + 18'({17'd0, sign_i}) + 18'({17'd0, !sign_q});
  end

endmodule

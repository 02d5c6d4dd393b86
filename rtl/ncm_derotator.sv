// Derotator of one group: a 24-bit NCO, the cosine and sine table, and the
// complex multiply by exp(-j theta), rounded half up and saturated to 8 bits.
// Five register stages lead from the input sample to the output register,
// which is the group head register that drives the lane band in COPIES
// copies. Each inner stage loads only while it or its input holds a live
// sample, so an idle derotator flushes to zero and then stops. Each output
// copy loads only when its segment of lanes will accumulate in the next cycle.
// A clock gate of its own stops the whole derotator, and the gates that
// synthesis infers inside it, in every cycle in which no register loads.
module ncm_derotator #(
  parameter int COPIES = 1
) (
  input  logic               clk,
  input  logic               reset,
  input  logic               scan_en,
  input  logic               take,            // capture in_i and in_q and advance the NCO
  input  logic               live,            // the sample taken one cycle ago belongs to lanes in use
  input  logic               part_start,      // stream cycle 0 of a part
  input  logic               load_frequency,  // pass start
  input  logic [COPIES-1:0]  copy_load,       // a lane of the copy's segment accumulates next cycle
  input  logic        [23:0] frequency,
  input  logic signed [7:0]  in_i,
  input  logic signed [7:0]  in_q,
  output logic signed [7:0]  out_i [COPIES],
  output logic signed [7:0]  out_q [COPIES]
);

  logic               active;
  logic               derotator_clk;

  logic               taken;
  logic               live_table;
  logic               live_partial;
  logic               live_sum;

  logic        [23:0] frequency_held;
  logic        [23:0] phase;
  logic signed [7:0]  sample_i;
  logic signed [7:0]  sample_q;

  logic signed [9:0]  cosine;
  logic signed [9:0]  sine;
  logic signed [9:0]  table_cosine;
  logic signed [9:0]  table_sine;
  logic signed [7:0]  table_i;
  logic signed [7:0]  table_q;

  logic signed [4:0]  cosine_high;
  logic signed [4:0]  sine_high;
  logic signed [5:0]  cosine_low;
  logic signed [5:0]  sine_low;

  logic signed [12:0] partial_ic_high;
  logic signed [12:0] partial_qs_high;
  logic signed [12:0] partial_qc_high;
  logic signed [12:0] partial_is_high;
  logic signed [12:0] partial_ic_low;
  logic signed [12:0] partial_qs_low;
  logic signed [12:0] partial_qc_low;
  logic signed [12:0] partial_is_low;

  logic signed [13:0] sum_i_high;
  logic signed [13:0] sum_q_high;
  logic signed [13:0] sum_i_low;
  logic signed [13:0] sum_q_low;

  logic signed [17:0] rotated_i;
  logic signed [17:0] rotated_q;
  logic signed [7:0]  saturated_i;
  logic signed [7:0]  saturated_q;

  // derotator clock gate
  // The enable is the union of every register's load condition, so the gate
  // changes no register's value.
  assign active = take || taken || live || live_table || live_partial || live_sum || load_frequency
                  || |copy_load;

  ncm_clock_gate u_gate (
    .clk         (clk),
    .enable      (active || reset),
    .test_enable (scan_en),
    .gated_clk   (derotator_clk)
  );

  // stage valid bits
  always_ff @(posedge derotator_clk) begin
    if (reset) begin
      taken <= 1'b0;
      live_table <= 1'b0;
      live_partial <= 1'b0;
      live_sum <= 1'b0;
    end else begin
      taken <= take;
      live_table <= live;
      live_partial <= live_table;
      live_sum <= live_partial;
    end
  end

  // stage 1: NCO and input sample
  always_ff @(posedge derotator_clk) begin
    if (load_frequency) begin
      frequency_held <= frequency;
    end
  end

  always_ff @(posedge derotator_clk) begin
    if (take) begin
      phase <= part_start ? 24'd0 : phase + frequency_held;
    end
  end

  always_ff @(posedge derotator_clk) begin
    if (take || taken) begin
      sample_i <= take ? in_i : 8'sd0;
      sample_q <= take ? in_q : 8'sd0;
    end
  end

  // stage 2: cosine and sine of phase[23:14], isolation of unused groups
  ncm_sincos_table u_table (
    .index  (phase[23:14]),
    .cosine (cosine),
    .sine   (sine)
  );

  always_ff @(posedge derotator_clk) begin
    if (live || live_table) begin
      table_cosine <= cosine;
      table_sine <= sine;
      table_i <= live ? sample_i : 8'sd0;
      table_q <= live ? sample_q : 8'sd0;
    end
  end

  // stage 3: partial products of the upper and lower table bits
  // The 8 x 10 multiply with its sums does not fit one cycle, so each table
  // value is split as 32 * high + low, with the low five bits unsigned.
  assign cosine_high = table_cosine[9:5];
  assign sine_high = table_sine[9:5];
  assign cosine_low = {1'b0, table_cosine[4:0]};
  assign sine_low = {1'b0, table_sine[4:0]};

  always_ff @(posedge derotator_clk) begin
    if (live_table || live_partial) begin
      partial_ic_high <= 13'(table_i * cosine_high);
      partial_qs_high <= 13'(table_q * sine_high);
      partial_qc_high <= 13'(table_q * cosine_high);
      partial_is_high <= 13'(table_i * sine_high);
      partial_ic_low <= 13'(table_i * cosine_low);
      partial_qs_low <= 13'(table_q * sine_low);
      partial_qc_low <= 13'(table_q * cosine_low);
      partial_is_low <= 13'(table_i * sine_low);
    end
  end

  // stage 4: complex sums of each half, rounding constant in the low half
  always_ff @(posedge derotator_clk) begin
    if (live_partial || live_sum) begin
      sum_i_high <= 14'(partial_ic_high) + 14'(partial_qs_high);
      sum_q_high <= 14'(partial_qc_high) - 14'(partial_is_high);
      sum_i_low <= 14'(partial_ic_low) + 14'(partial_qs_low) + 14'sd256;
      sum_q_low <= 14'(partial_qc_low) - 14'(partial_is_low) + 14'sd256;
    end
  end

  // stage 5: halves joined, saturation
  assign rotated_i = (18'(sum_i_high) <<< 5) + 18'(sum_i_low);
  assign rotated_q = (18'(sum_q_high) <<< 5) + 18'(sum_q_low);
  assign saturated_i = saturate(rotated_i[17:9]);
  assign saturated_q = saturate(rotated_q[17:9]);

  // head register copies
  // Each copy drives its own segment of the band, so synthesis must keep them
  // apart (they are kept by name). A copy whose lanes are all idle holds its
  // last sample rather than zero, which the lanes' operand isolation hides.
  for (genvar copy = 0; copy < COPIES; copy++) begin : g_copy
    always_ff @(posedge derotator_clk) begin
      if (copy_load[copy]) begin
        out_i[copy] <= saturated_i;
        out_q[copy] <= saturated_q;
      end
    end
  end

  function automatic logic signed [7:0] saturate(input logic signed [8:0] value);
    if (value > 9'sd127) begin
      return 8'sd127;
    end
    if (value < -9'sd128) begin
      return -8'sd128;
    end
    return value[7:0];
  endfunction

endmodule

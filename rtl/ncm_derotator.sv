// Derotator of one group: a 24-bit NCO, the cosine and sine table, and the
// complex multiply by exp(-j theta), rounded half up and saturated to 8 bits.
// Four register stages lead from the input sample to the output register,
// which is the group head register that drives the lane band. Each stage
// loads only while it or its input holds a live sample, so an idle derotator
// flushes to zero and then stops.
module ncm_derotator (
  input  logic               clk,
  input  logic               reset,
  input  logic               take,            // capture in_i and in_q and advance the NCO
  input  logic               live,            // the sample taken one cycle ago belongs to lanes in use
  input  logic               part_start,      // stream cycle 0 of a part
  input  logic               load_frequency,  // pass start
  input  logic        [23:0] frequency,
  input  logic signed [7:0]  in_i,
  input  logic signed [7:0]  in_q,
  output logic signed [7:0]  out_i,
  output logic signed [7:0]  out_q
);

  logic               taken;
  logic               live_table;
  logic               live_product;
  logic               live_out;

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

  logic signed [16:0] product_ic;
  logic signed [16:0] product_qs;
  logic signed [16:0] product_qc;
  logic signed [16:0] product_is;

  logic signed [17:0] rotated_i;
  logic signed [17:0] rotated_q;

  // stage valid bits
  always_ff @(posedge clk) begin
    if (reset) begin
      taken <= 1'b0;
      live_table <= 1'b0;
      live_product <= 1'b0;
      live_out <= 1'b0;
    end else begin
      taken <= take;
      live_table <= live;
      live_product <= live_table;
      live_out <= live_product;
    end
  end

  // stage 1: NCO and input sample
  always_ff @(posedge clk) begin
    if (load_frequency) begin
      frequency_held <= frequency;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      phase <= part_start ? 24'd0 : phase + frequency_held;
    end
  end

  always_ff @(posedge clk) begin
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

  always_ff @(posedge clk) begin
    if (live || live_table) begin
      table_cosine <= cosine;
      table_sine <= sine;
      table_i <= live ? sample_i : 8'sd0;
      table_q <= live ? sample_q : 8'sd0;
    end
  end

  // stage 3: the four products
  always_ff @(posedge clk) begin
    if (live_table || live_product) begin
      product_ic <= 17'(table_i * table_cosine);
      product_qs <= 17'(table_q * table_sine);
      product_qc <= 17'(table_q * table_cosine);
      product_is <= 17'(table_i * table_sine);
    end
  end

  // stage 4: sums, rounding and saturation
  assign rotated_i = 18'(product_ic) + 18'(product_qs) + 18'sd256;
  assign rotated_q = 18'(product_qc) - 18'(product_is) + 18'sd256;

  always_ff @(posedge clk) begin
    if (live_product || live_out) begin
      out_i <= saturate(rotated_i[17:9]);
      out_q <= saturate(rotated_q[17:9]);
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

// Energy and peak search for the four groups. Each lane sum is squared over
// two stages, and the PSS energy of every lane and group waits in a store
// until the lane's SSS energy arrives. The sum of the two competes for the
// beam's running peak. Pass descriptors queue in pass order and tell which
// lane, part and beam each result belongs to, and results that arrive with no
// descriptor queued are dropped.
module ncm_energy #(
  parameter int LANES = 32
) (
  input  logic               clk,
  input  logic               reset,
  input  logic               scan_en,
  input  logic               abort,
  input  logic               pass_valid,
  input  logic [5:0]         pass_width,
  input  logic [2:0]         pass_frequencies,
  input  logic signed [15:0] pass_base,
  input  logic               pass_first,
  input  logic               pass_last,
  input  logic [3:0]         result_valid,
  input  logic signed [17:0] result_i [4],
  input  logic signed [17:0] result_q [4],
  output logic               peak_valid,
  output logic [34:0]        peak_energy,
  output logic signed [15:0] peak_position,
  output logic [1:0]         peak_group
);

  localparam int GROUPS = 4;
  localparam int QUEUE_DEPTH = 2;
  localparam int COUNT_BITS = $clog2(QUEUE_DEPTH + 1);
  localparam int LANE_BITS = $clog2(LANES);

  typedef struct packed {
    logic [5:0]         width;
    logic [2:0]         frequencies;
    logic signed [15:0] base;
    logic               first;
    logic               last;
  } descriptor_t;

  descriptor_t              queue [QUEUE_DEPTH];
  logic [COUNT_BITS-1:0]    queue_count;
  descriptor_t              current;
  descriptor_t              incoming;
  logic                     push;
  logic                     pop;

  logic                     take;
  logic                     lane_last;
  logic [LANE_BITS-1:0]     lane;
  logic                     sss;
  logic [GROUPS-1:0]        group_used;

  logic                     valid_1;
  logic                     sss_1;
  logic                     start_1;
  logic                     end_1;
  logic [LANE_BITS-1:0]     lane_1;
  logic [GROUPS-1:0]        used_1;
  logic signed [15:0]       position_1;
  logic [16:0]              high_square_i_1 [GROUPS];
  logic [16:0]              high_square_q_1 [GROUPS];
  logic signed [17:0]       cross_i_1 [GROUPS];
  logic signed [17:0]       cross_q_1 [GROUPS];
  logic [17:0]              low_square_i_1 [GROUPS];
  logic [17:0]              low_square_q_1 [GROUPS];

  logic                     valid_2;
  logic                     sss_2;
  logic                     start_2;
  logic                     end_2;
  logic [GROUPS-1:0]        used_2;
  logic signed [15:0]       position_2;
  logic [33:0]              energy_2 [GROUPS];
  logic [33:0]              stored_2 [GROUPS];

  logic [LANES-1:0]         write_select_2;
  logic [33:0]              store [LANES][GROUPS];

  logic                     valid_3;
  logic                     start_3;
  logic                     end_3;
  logic signed [15:0]       position_3;
  logic [34:0]              total_3 [GROUPS];

  logic                     valid_4;
  logic                     start_4;
  logic                     end_4;
  logic signed [15:0]       position_4;
  logic [34:0]              low_energy_4;
  logic                     low_group_4;
  logic [34:0]              high_energy_4;
  logic                     high_group_4;

  logic                     valid_5;
  logic                     start_5;
  logic                     end_5;
  logic signed [15:0]       position_5;
  logic [34:0]              best_energy_5;
  logic [1:0]               best_group_5;

  logic                     pipe_clk;

  // descriptor queue
  assign incoming = '{
    width: pass_width,
    frequencies: pass_frequencies,
    base: pass_base,
    first: pass_first,
    last: pass_last
  };
  assign current = queue[0];
  assign push = pass_valid && (queue_count < COUNT_BITS'(QUEUE_DEPTH) || pop);
  assign take = |result_valid && queue_count != '0;
  assign lane_last = 6'(lane) == current.width - 6'd1;
  assign pop = take && sss && lane_last;

  always_ff @(posedge clk) begin
    if (reset || abort) begin
      queue_count <= '0;
    end else begin
      queue_count <= queue_count + COUNT_BITS'(push) - COUNT_BITS'(pop);
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < QUEUE_DEPTH; e++) begin
      if (push && COUNT_BITS'(e) == queue_count - COUNT_BITS'(pop)) begin
        queue[e] <= incoming;
      end else if (pop && e + 1 < QUEUE_DEPTH) begin
        queue[e] <= queue[e + 1];
      end
    end
  end

  // lane and part of each result
  always_ff @(posedge clk) begin
    if (reset || abort) begin
      lane <= '0;
      sss <= 1'b0;
    end else if (take) begin
      lane <= lane_last ? '0 : lane + 1'b1;
      sss <= sss ^ lane_last;
    end
  end

  for (genvar g = 0; g < GROUPS; g++) begin : g_used
    assign group_used[g] = result_valid[g] && current.frequencies > 3'(g);
  end

  // stage 1: squares
  always_ff @(posedge clk) begin
    if (reset || abort) begin
      valid_1 <= 1'b0;
      sss_1 <= 1'b0;
      start_1 <= 1'b0;
      end_1 <= 1'b0;
      used_1 <= '0;
    end else if (take || valid_1) begin
      valid_1 <= take;
      sss_1 <= take && sss;
      start_1 <= take && sss && lane == '0 && current.first;
      end_1 <= pop && current.last;
      used_1 <= take ? group_used : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      lane_1 <= lane;
      position_1 <= current.base + 16'(lane);
    end
  end

  // Each sum is split as A = 512 H + L with L unsigned, so the squarer is
  // three 9-bit products here and a six-term sum in stage 2.
  for (genvar g = 0; g < GROUPS; g++) begin : g_square
    logic signed [8:0] high_i;
    logic signed [8:0] high_q;
    logic signed [9:0] low_i;
    logic signed [9:0] low_q;

    assign high_i = result_i[g][17:9];
    assign high_q = result_q[g][17:9];
    assign low_i = {1'b0, result_i[g][8:0]};
    assign low_q = {1'b0, result_q[g][8:0]};

    always_ff @(posedge clk) begin
      if (take) begin
        high_square_i_1[g] <= 17'(high_i * high_i);
        high_square_q_1[g] <= 17'(high_q * high_q);
        cross_i_1[g] <= 18'(high_i * low_i);
        cross_q_1[g] <= 18'(high_q * low_q);
        low_square_i_1[g] <= 18'(low_i * low_i);
        low_square_q_1[g] <= 18'(low_q * low_q);
      end
    end
  end

  // Pipeline clock: the data registers of stages 2 to 5, the running peak and the PSS store's gates
  // load only in a cycle in which one of valid_1 to valid_5 is high. Each load condition behind this
  // gate implies one of them: sss_2 implies valid_2, write_select_2 is set only beside valid_2, and
  // start_5 implies valid_5. The valid flags are registers, so the enable settles one cycle ahead of
  // every load behind it, and the gate is open in reset like every hand-placed gate. Stage 1 loads on
  // take, which the groups' results decide in the same cycle, so it stays on the core clock.
  ncm_clock_gate u_pipe_gate (
    .clk         (clk),
    .enable      (valid_1 || valid_2 || valid_3 || valid_4 || valid_5 || reset),
    .test_enable (scan_en),
    .gated_clk   (pipe_clk)
  );

  // stage 2: energy of one part
  always_ff @(posedge clk) begin
    if (reset || abort) begin
      valid_2 <= 1'b0;
      sss_2 <= 1'b0;
      start_2 <= 1'b0;
      end_2 <= 1'b0;
      used_2 <= '0;
    end else if (valid_1 || valid_2) begin
      valid_2 <= valid_1;
      sss_2 <= sss_1;
      start_2 <= start_1;
      end_2 <= end_1;
      used_2 <= used_1;
    end
  end

  always_ff @(posedge pipe_clk) begin
    if (valid_1) begin
      position_2 <= position_1;
    end
  end

  for (genvar g = 0; g < GROUPS; g++) begin : g_energy
    logic signed [35:0] energy;

    assign energy = (36'(high_square_i_1[g]) << 18) + (36'(cross_i_1[g]) <<< 10) + 36'(low_square_i_1[g]) +
                    (36'(high_square_q_1[g]) << 18) + (36'(cross_q_1[g]) <<< 10) + 36'(low_square_q_1[g]);

    always_ff @(posedge pipe_clk) begin
      if (valid_1) begin
        energy_2[g] <= energy[33:0];
      end
    end
  end

  // PSS energy read a stage ahead of its sum
  // Lane numbers stop at LANES - 1, but the index is wider when LANES is no power of two. The guard
  // keeps every read inside the store, so no unknown value can reach stored_2.
  always_ff @(posedge pipe_clk) begin
    if (valid_1 && sss_1) begin
      stored_2 <= store[lane_1 < LANE_BITS'(LANES) ? lane_1 : '0];
    end
  end

  // PSS energy store, one clock gate per lane word, below the pipeline gate
  // A select bit is set only in the cycle after valid_1, so the enable covers every change.
  always_ff @(posedge clk) begin
    if (reset || abort) begin
      write_select_2 <= '0;
    end else if (valid_1 || valid_2) begin
      for (int k = 0; k < LANES; k++) begin
        write_select_2[k] <= valid_1 && !sss_1 && lane_1 == LANE_BITS'(k);
      end
    end
  end

  for (genvar k = 0; k < LANES; k++) begin : g_store
    logic        store_clk;
    logic [33:0] word [GROUPS];

    ncm_clock_gate u_gate (
      .clk         (pipe_clk),
      .enable      (write_select_2[k] || reset),
      .test_enable (scan_en),
      .gated_clk   (store_clk)
    );

    always_ff @(posedge store_clk) begin
      word <= energy_2;
    end

    assign store[k] = word;
  end

  // stage 3: PSS plus SSS
  always_ff @(posedge clk) begin
    if (reset || abort) begin
      valid_3 <= 1'b0;
      start_3 <= 1'b0;
      end_3 <= 1'b0;
    end else if (valid_2 || valid_3) begin
      valid_3 <= sss_2;
      start_3 <= start_2;
      end_3 <= end_2;
    end
  end

  always_ff @(posedge pipe_clk) begin
    if (sss_2) begin
      position_3 <= position_2;
    end
  end

  for (genvar g = 0; g < GROUPS; g++) begin : g_total
    always_ff @(posedge pipe_clk) begin
      if (sss_2) begin
        total_3[g] <= used_2[g] ? 35'(energy_2[g]) + 35'(stored_2[g]) : 35'd0;
      end
    end
  end

  // stage 4: pairs, lower group wins a tie
  always_ff @(posedge clk) begin
    if (reset || abort) begin
      valid_4 <= 1'b0;
      start_4 <= 1'b0;
      end_4 <= 1'b0;
    end else if (valid_3 || valid_4) begin
      valid_4 <= valid_3;
      start_4 <= start_3;
      end_4 <= end_3;
    end
  end

  always_ff @(posedge pipe_clk) begin
    if (valid_3) begin
      position_4 <= position_3;
      low_group_4 <= total_3[1] > total_3[0];
      low_energy_4 <= total_3[1] > total_3[0] ? total_3[1] : total_3[0];
      high_group_4 <= total_3[3] > total_3[2];
      high_energy_4 <= total_3[3] > total_3[2] ? total_3[3] : total_3[2];
    end
  end

  // stage 5: best of the lane
  always_ff @(posedge clk) begin
    if (reset || abort) begin
      valid_5 <= 1'b0;
      start_5 <= 1'b0;
      end_5 <= 1'b0;
    end else if (valid_4 || valid_5) begin
      valid_5 <= valid_4;
      start_5 <= start_4;
      end_5 <= end_4;
    end
  end

  always_ff @(posedge pipe_clk) begin
    if (valid_4) begin
      position_5 <= position_4;
      if (high_energy_4 > low_energy_4) begin
        best_energy_5 <= high_energy_4;
        best_group_5 <= {1'b1, high_group_4};
      end else begin
        best_energy_5 <= low_energy_4;
        best_group_5 <= {1'b0, low_group_4};
      end
    end
  end

  // running peak of the beam, earlier offsets win a tie
  always_ff @(posedge pipe_clk) begin
    if (start_5 || valid_5 && best_energy_5 > peak_energy) begin
      peak_energy <= best_energy_5;
      peak_position <= position_5;
      peak_group <= best_group_5;
    end
  end

  always_ff @(posedge clk) begin
    if (reset || abort) begin
      peak_valid <= 1'b0;
    end else if (end_5 || peak_valid) begin
      peak_valid <= end_5;
    end
  end

endmodule

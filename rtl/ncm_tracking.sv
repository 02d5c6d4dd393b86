// Tracking holds two report slots, which the scheduler reserves in run order, and matches the energy
// unit's peaks with the waiting slots in the same order. A small sequential engine updates timing,
// frequency and the filtered RSRP, writes both context words and completes the slot's report. The
// context memory port is shared by SEED writes, the scheduler's reads and the engine's writes.
module ncm_tracking (
  input  logic               clk,
  input  logic               reset,
  input  logic               scan_en,

  // beams from the scheduler
  input  logic               beam_push,
  input  logic [6:0]         beam_number,
  input  logic               beam_aborted,
  input  logic [17:0]        beam_timing,
  input  logic [23:0]        beam_frequency,
  input  logic [34:0]        beam_rsrp,
  input  logic               beam_rsrp_valid,
  input  logic               beam_acquire,
  input  logic [1:0]         beam_groups,
  input  logic [3:0]         beam_filter,
  output logic               report_taken,
  input  logic               run_start,
  input  logic               abort,

  // peaks from the energy unit
  input  logic               peak_valid,
  input  logic [34:0]        peak_energy,
  input  logic signed [15:0] peak_position,
  input  logic [1:0]         peak_group,

  // active configuration
  input  logic [3:0]         timing_gain,
  input  logic [3:0]         frequency_gain,
  input  logic [15:0]        frequency_step,
  input  logic [255:0]       coefficients,

  // context memory users
  input  logic               seed_write,
  input  logic [7:0]         seed_address,
  input  logic [63:0]        seed_data,
  input  logic               context_read,
  input  logic [7:0]         context_read_address,
  output logic               context_read_grant,
  output logic [63:0]        context_read_data,

  // report port
  output logic               rpt_valid,
  input  logic               rpt_ready,
  output logic [63:0]        rpt_data
);

  typedef enum logic [3:0] {
    ENGINE_IDLE,
    ENGINE_PREPARE,
    ENGINE_SHIFT,
    ENGINE_MULTIPLY,
    ENGINE_ROUND,
    ENGINE_FILTER,
    ENGINE_CLAMP,
    ENGINE_EXPONENT,
    ENGINE_MANTISSA,
    ENGINE_WRITE_TIMING,
    ENGINE_WRITE_RSRP
  } engine_state_t;

  // report slots
  logic        slot_busy [2];
  logic        slot_claimed [2];
  logic        slot_done [2];
  logic        slot_aborted [2];
  logic [6:0]  slot_beam [2];
  logic [17:0] slot_timing [2];
  logic [23:0] slot_frequency [2];
  logic [34:0] slot_rsrp [2];
  logic        slot_rsrp_valid [2];
  logic        slot_acquire [2];
  logic [1:0]  slot_groups [2];
  logic [3:0]  slot_filter [2];
  logic [55:0] slot_result [2];
  logic        allocate_pointer;
  logic        peak_pointer;
  logic        head_pointer;
  logic        discard;
  logic        peak_accept;
  logic        slot_complete;

  // update engine
  engine_state_t engine_state;
  logic        engine_slot;
  logic [3:0]  multiply_step;
  logic [34:0] measurement;
  logic signed [15:0] position;
  logic [17:0] timing;
  logic [23:0] frequency;
  logic [34:0] rsrp;
  logic        restart;
  logic        acquire;
  logic [6:0]  beam;
  logic signed [19:0] position_timing;
  logic signed [3:0]  half_steps;
  logic signed [20:0] timing_error;
  logic signed [20:0] timing_step;
  logic signed [21:0] timing_sum;
  logic [17:0] frequency_magnitude;
  logic        frequency_negative;
  logic signed [18:0] frequency_error;
  logic signed [18:0] frequency_shift;
  logic signed [35:0] rsrp_difference;
  logic [15:0] coefficient;
  logic signed [36:0] product_high;
  logic [15:0] product_low;
  logic signed [36:0] product_sum;
  logic signed [37:0] rounded;
  logic signed [38:0] filter_sum;
  logic [17:0] timing_new;
  logic [23:0] frequency_new;
  logic [34:0] rsrp_new;
  logic [3:0]  exponent;
  logic [3:0]  exponent_next;
  logic [19:0] mantissa;
  logic        engine_write;
  logic [7:0]  engine_address;
  logic [63:0] engine_data;
  logic        engine_grant;
  logic        engine_clk;

  // report port
  logic        rpt_valid_register;
  logic        rpt_taken;

  // slot allocation and peak matching
  assign peak_accept = peak_valid & ~discard & (engine_state == ENGINE_IDLE)
                       & slot_busy[peak_pointer] & ~slot_claimed[peak_pointer]
                       & ~slot_done[peak_pointer];
  assign slot_complete = (engine_state == ENGINE_WRITE_RSRP) & engine_grant;

  always_ff @(posedge clk) begin
    if (reset || run_start) begin
      allocate_pointer <= 1'b0;
      peak_pointer <= 1'b0;
      head_pointer <= 1'b0;
    end else begin
      if (beam_push) begin
        allocate_pointer <= ~allocate_pointer;
      end
      if (peak_accept) begin
        peak_pointer <= ~peak_pointer;
      end
      if (rpt_taken) begin
        head_pointer <= ~head_pointer;
      end
    end
  end

  // Engine clock: the engine's working registers load only in its states from PREPARE to MANTISSA,
  // and the result words of the report slots in WRITE_RSRP, so their clock passes only while the
  // engine is out of IDLE. engine_state is a register, so the gate's enable settles one cycle ahead
  // of every load behind it, and the gate is open in reset like every hand-placed gate. The operands
  // that peak_accept loads stay on the core clock.
  ncm_clock_gate u_engine_gate (
    .clk         (clk),
    .enable      (engine_state != ENGINE_IDLE || reset),
    .test_enable (scan_en),
    .gated_clk   (engine_clk)
  );

  // After an abort every beam still waiting for its peak is reported as aborted, and later peaks of
  // the run are dropped.
  always_ff @(posedge clk) begin
    if (reset || run_start) begin
      discard <= 1'b0;
    end else if (abort) begin
      discard <= 1'b1;
    end
  end

  for (genvar s = 0; s < 2; s++) begin : g_slot
    always_ff @(posedge clk) begin
      if (reset) begin
        slot_busy[s] <= 1'b0;
        slot_claimed[s] <= 1'b0;
        slot_done[s] <= 1'b0;
        slot_aborted[s] <= 1'b0;
      end else if (beam_push && allocate_pointer == s) begin
        slot_busy[s] <= 1'b1;
        slot_claimed[s] <= 1'b0;
        slot_done[s] <= beam_aborted | abort;
        slot_aborted[s] <= beam_aborted | abort;
      end else if (rpt_taken && head_pointer == s) begin
        slot_busy[s] <= 1'b0;
        slot_claimed[s] <= 1'b0;
        slot_done[s] <= 1'b0;
        slot_aborted[s] <= 1'b0;
      end else if (peak_accept && peak_pointer == s) begin
        slot_claimed[s] <= 1'b1;
      end else if (slot_complete && engine_slot == s) begin
        slot_done[s] <= 1'b1;
      end else if (abort && slot_busy[s] && !slot_claimed[s] && !slot_done[s]) begin
        slot_done[s] <= 1'b1;
        slot_aborted[s] <= 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (beam_push && allocate_pointer == s) begin
        slot_beam[s] <= beam_number;
        slot_timing[s] <= beam_timing;
        slot_frequency[s] <= beam_frequency;
        slot_rsrp[s] <= beam_rsrp;
        slot_rsrp_valid[s] <= beam_rsrp_valid;
        slot_acquire[s] <= beam_acquire;
        slot_groups[s] <= beam_groups;
        slot_filter[s] <= beam_filter;
      end
    end

    always_ff @(posedge engine_clk) begin
      if (slot_complete && engine_slot == s) begin
        slot_result[s] <= {timing_new[17:2], frequency_new[23:8], exponent, mantissa};
      end
    end
  end

  // engine sequence
  always_ff @(posedge clk) begin
    if (reset) begin
      engine_state <= ENGINE_IDLE;
      multiply_step <= '0;
    end else begin
      case (engine_state)
        ENGINE_IDLE: begin
          if (peak_accept) begin
            engine_state <= ENGINE_PREPARE;
          end
        end
        ENGINE_PREPARE: begin
          engine_state <= ENGINE_SHIFT;
        end
        ENGINE_SHIFT: begin
          engine_state <= ENGINE_MULTIPLY;
          multiply_step <= '0;
        end
        ENGINE_MULTIPLY: begin
          multiply_step <= multiply_step + 4'd1;
          if (multiply_step == 4'd15) begin
            engine_state <= ENGINE_ROUND;
          end
        end
        ENGINE_ROUND: begin
          engine_state <= ENGINE_FILTER;
        end
        ENGINE_FILTER: begin
          engine_state <= ENGINE_CLAMP;
        end
        ENGINE_CLAMP: begin
          engine_state <= ENGINE_EXPONENT;
        end
        ENGINE_EXPONENT: begin
          engine_state <= ENGINE_MANTISSA;
        end
        ENGINE_MANTISSA: begin
          engine_state <= ENGINE_WRITE_TIMING;
        end
        ENGINE_WRITE_TIMING: begin
          if (engine_grant) begin
            engine_state <= ENGINE_WRITE_RSRP;
          end
        end
        ENGINE_WRITE_RSRP: begin
          if (engine_grant) begin
            engine_state <= ENGINE_IDLE;
          end
        end
        default: begin
          engine_state <= ENGINE_IDLE;
        end
      endcase
    end
  end

  // peak and beam operands
  always_ff @(posedge clk) begin
    if (peak_accept) begin
      engine_slot <= peak_pointer;
      measurement <= peak_energy;
      position <= peak_position;
      beam <= slot_beam[peak_pointer];
      timing <= slot_timing[peak_pointer];
      frequency <= slot_frequency[peak_pointer];
      rsrp <= slot_rsrp[peak_pointer];
      restart <= slot_acquire[peak_pointer] | ~slot_rsrp_valid[peak_pointer];
      acquire <= slot_acquire[peak_pointer];
      half_steps <= $signed({1'b0, peak_group, 1'b0}) - $signed({2'b00, slot_groups[peak_pointer]});
      coefficient <= coefficients[16*slot_filter[peak_pointer] +: 16];
    end
  end

  // errors and filter difference
  assign position_timing = {position, 4'd0};

  always_ff @(posedge engine_clk) begin
    if (engine_state == ENGINE_PREPARE) begin
      timing_error <= 21'(position_timing) - $signed({3'b000, timing});
      rsrp_difference <= $signed({1'b0, measurement}) - $signed({1'b0, rsrp});
      frequency_negative <= half_steps[3];
      case (half_steps[3] ? -half_steps : half_steps)
        4'sd1: frequency_magnitude <= {2'b00, frequency_step};
        4'sd2: frequency_magnitude <= {1'b0, frequency_step, 1'b0};
        4'sd3: frequency_magnitude <= {1'b0, frequency_step, 1'b0} + {2'b00, frequency_step};
        default: frequency_magnitude <= '0;
      endcase
    end
  end

  // loop gains
  always_ff @(posedge engine_clk) begin
    if (engine_state == ENGINE_SHIFT) begin
      timing_step <= timing_error >>> timing_gain;
      frequency_error <= frequency_negative ? -$signed({1'b0, frequency_magnitude})
                                            : $signed({1'b0, frequency_magnitude});
    end
  end

  always_ff @(posedge engine_clk) begin
    if (engine_state == ENGINE_MULTIPLY && multiply_step == 4'd0) begin
      timing_sum <= $signed({4'b0000, timing}) + 22'(timing_step);
      frequency_shift <= frequency_error >>> frequency_gain;
    end
  end

  // timing and frequency updates
  always_ff @(posedge engine_clk) begin
    if (engine_state == ENGINE_MULTIPLY && multiply_step == 4'd1) begin
      if (acquire) begin
        if (position_timing < 0) begin
          timing_new <= '0;
        end else if (position_timing > 20'sd262143) begin
          timing_new <= '1;
        end else begin
          timing_new <= position_timing[17:0];
        end
        frequency_new <= frequency + 24'(frequency_error);
      end else begin
        if (timing_sum < 0) begin
          timing_new <= '0;
        end else if (timing_sum > 22'sd262143) begin
          timing_new <= '1;
        end else begin
          timing_new <= timing_sum[17:0];
        end
        frequency_new <= frequency + 24'(frequency_shift);
      end
    end
  end

  // COEF times (M - F), one coefficient bit per cycle from the low end
  assign product_sum = product_high + (product_low[0] ? 37'(rsrp_difference) : 37'sd0);

  always_ff @(posedge engine_clk) begin
    if (engine_state == ENGINE_SHIFT) begin
      product_high <= '0;
      product_low <= coefficient;
    end else if (engine_state == ENGINE_MULTIPLY) begin
      product_high <= product_sum >>> 1;
      product_low <= {product_sum[0], product_low[15:1]};
    end
  end

  // (product + 2^14) >>> 15 from the high part and the two bits below it
  always_ff @(posedge engine_clk) begin
    if (engine_state == ENGINE_ROUND) begin
      rounded <= $signed({product_high, product_low[15]}) + $signed({37'd0, product_low[14]});
    end
  end

  always_ff @(posedge engine_clk) begin
    if (engine_state == ENGINE_FILTER) begin
      filter_sum <= $signed({4'd0, rsrp}) + 39'(rounded);
    end
  end

  always_ff @(posedge engine_clk) begin
    if (engine_state == ENGINE_CLAMP) begin
      if (restart) begin
        rsrp_new <= measurement;
      end else if (filter_sum < 0) begin
        rsrp_new <= '0;
      end else if (filter_sum > 39'sh7_FFFF_FFFF) begin
        rsrp_new <= '1;
      end else begin
        rsrp_new <= filter_sum[34:0];
      end
    end
  end

  // RSRP exponent and mantissa
  always_comb begin
    exponent_next = '0;
    for (int b = 20; b < 35; b++) begin
      if (rsrp_new[b]) begin
        exponent_next = 4'(b - 19);
      end
    end
  end

  always_ff @(posedge engine_clk) begin
    if (engine_state == ENGINE_EXPONENT) begin
      exponent <= exponent_next;
    end
  end

  always_ff @(posedge engine_clk) begin
    if (engine_state == ENGINE_MANTISSA) begin
      mantissa <= 20'(rsrp_new >> exponent);
    end
  end

  // word 2b holds frequency and timing, word 2b + 1 rsrp_valid and the filtered RSRP
  assign engine_write = (engine_state == ENGINE_WRITE_TIMING) | (engine_state == ENGINE_WRITE_RSRP);
  assign engine_address = {beam, engine_state == ENGINE_WRITE_RSRP};
  assign engine_data = (engine_state == ENGINE_WRITE_RSRP) ? {28'd0, 1'b1, rsrp_new}
                                                           : {22'd0, frequency_new, timing_new};

  // SEED writes go first because the command port never waits for them.
  assign engine_grant = engine_write & ~seed_write;
  assign context_read_grant = context_read & ~seed_write & ~engine_write;

  ncm_sram_context u_context_sram (
    .clk        (clk),
    .enable     (seed_write | engine_write | context_read),
    .write      (seed_write | engine_write),
    .address    (seed_write ? seed_address : engine_write ? engine_address : context_read_address),
    .write_data (seed_write ? seed_data : engine_data),
    .read_data  (context_read_data)
  );

  // report port
  assign rpt_valid = rpt_valid_register & ~reset;

  always_ff @(posedge clk) begin
    if (reset) begin
      rpt_taken <= 1'b0;
    end else begin
      rpt_taken <= rpt_valid & rpt_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      rpt_valid_register <= 1'b0;
    end else if (rpt_valid_register && rpt_ready) begin
      rpt_valid_register <= 1'b0;
    end else if (!rpt_valid_register && !rpt_taken && slot_done[head_pointer]) begin
      rpt_valid_register <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rpt_valid_register && !rpt_taken && slot_done[head_pointer]) begin
      rpt_data <= slot_aborted[head_pointer] ? {slot_beam[head_pointer], 1'b1, 56'd0}
                                             : {slot_beam[head_pointer], 1'b0, slot_result[head_pointer]};
    end
  end

  assign report_taken = rpt_taken;

endmodule

// Unit clock gates: every load condition of a register behind a unit gate must come with the gate's
// enable in the same cycle, or the register would miss the edge that it needs, and every gate must be
// open while the reset is asserted, so that the synchronous resets behind it take effect. Each bind
// below lists the load conditions of the registers behind one gate, as the RTL writes them, and reads
// the enable at the gate's own pin.
module ncm_gate_check #(
  parameter string UNIT = "unit",
  parameter int    LOADS = 1
) (
  input logic             clk,
  input logic             reset,
  input logic             enable,
  input logic [LOADS-1:0] loads
);

  logic   reset_1;
  logic   checking;
  longint reset_cycles = 0;
  longint load_cycles = 0;
  longint closed_cycles = 0;
  longint failures = 0;

  always_ff @(posedge clk) begin
    reset_1 <= reset;
  end

  assign checking = reset === 1'b0 && reset_1 === 1'b0;

  covered : assert property (@(posedge clk) checking && |loads |-> enable === 1'b1)
    else begin
      failures++;
      if (failures <= 3) begin
        $error("GATES LOAD: %s has a load condition %b while its gate's enable is %b (%m)", UNIT, loads, enable);
      end
    end

  // From the second cycle of a reset on, whatever the unit held before it.
  open_in_reset : assert property (@(posedge clk) reset === 1'b1 && reset_1 === 1'b1 |-> enable === 1'b1)
    else begin
      failures++;
      if (failures <= 3) begin
        $error("GATES RESET: %s's gate is closed in reset (%m)", UNIT);
      end
    end

  known : assert property (@(posedge clk) checking |-> !$isunknown(enable) && !$isunknown(loads))
    else begin
      failures++;
      if (failures <= 3) begin
        $error("GATES UNKNOWN: %s has an unknown enable or load condition (%m)", UNIT);
      end
    end

  always @(posedge clk) begin
    if ($sampled(reset) === 1'b1 && $sampled(reset_1) === 1'b1) begin
      reset_cycles++;
    end
    if ($sampled(checking)) begin
      if ($sampled(|loads) === 1'b1) begin
        load_cycles++;
      end
      if ($sampled(enable) === 1'b0) begin
        closed_cycles++;
      end
    end
  end

  final begin
    $display("GATES: %s: %0d load cycles, %0d closed cycles, %0d reset cycles, %0d failures", UNIT, load_cycles,
             closed_cycles, reset_cycles, failures);
  end

endmodule

bind ncm_config ncm_gate_check #(
  .UNIT  ("config"),
  .LOADS (5)
) u_gate_check (
  .clk    (clk),
  .reset  (reset),
  .enable (u_write_gate.enable),
  .loads  ({write_valid && write_address == REGISTER_GAINS,
            write_valid && (write_address == REGISTER_FSTEP_LOW || write_address == REGISTER_FSTEP_HIGH),
            write_valid && (write_address == REGISTER_SSS_LOW || write_address == REGISTER_SSS_HIGH),
            coefficient_write,
            write_valid && write_address == REGISTER_RDATA})
);

bind ncm_capture ncm_gate_check #(
  .UNIT  ("capture"),
  .LOADS (2)
) u_gate_check (
  .clk    (clk),
  .reset  (reset),
  .enable (u_sample_gate.enable),
  .loads  ({sample_taken, word_full})
);

bind ncm_energy ncm_gate_check #(
  .UNIT  ("energy"),
  .LOADS (6)
) u_gate_check (
  .clk    (clk),
  .reset  (reset),
  .enable (u_pipe_gate.enable),
  .loads  ({valid_1, sss_2, valid_3, valid_4, start_5 || valid_5 && best_energy_5 > peak_energy,
            |write_select_2})
);

bind ncm_tracking ncm_gate_check #(
  .UNIT  ("tracking"),
  .LOADS (9)
) u_gate_check (
  .clk    (clk),
  .reset  (reset),
  .enable (u_engine_gate.enable),
  .loads  ({engine_state == ENGINE_PREPARE, engine_state == ENGINE_SHIFT, engine_state == ENGINE_MULTIPLY,
            engine_state == ENGINE_ROUND, engine_state == ENGINE_FILTER, engine_state == ENGINE_CLAMP,
            engine_state == ENGINE_EXPONENT, engine_state == ENGINE_MANTISSA, slot_complete})
);

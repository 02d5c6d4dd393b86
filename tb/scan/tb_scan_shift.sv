`timescale 1ns/1ps

// Scan shift through every chain of the gate-level netlist

module tb;
  // Pattern, chain lengths and clocks, and the probes on the chain flops, are written for each
  // netlist by scripts/scan/scan_shift.py, which also judges the lines printed here.
  import scan_shift_pkg::*;

  // Shift at 100 MHz on either clock
  localparam realtime PERIOD = 10.0;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;
  logic [CHAINS-1:0][MAX_LENGTH-1:0] chain_qn;
  logic [MAX_CYCLES-1:0] seen [CHAINS];

  biwa_ncm dut (
    .clk(clk),
    .rst_n(1'b1),
    .dfe_valid(1'b0),
    .dfe_first(1'b0),
    .dfe_i(8'd0),
    .dfe_q(8'd0),
    .cmd_valid(1'b0),
    .cmd_ready(),
    .cmd_data(32'd0),
    .rpt_valid(),
    .rpt_ready(1'b0),
    .rpt_data(),
    .ring_clk(ring_clk),
    .ring_rst_n(1'b1),
    .ring_in_valid(1'b0),
    .ring_in(8'd0),
    .ring_out_valid(),
    .ring_out(),
    .scan_en(1'b1),
    .scan_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  scan_probe probe (.qn(chain_qn));

  // One clock at a time
  // The other clock is held low, so a flop that shifts on the wrong clock drops out of its chain's
  // load. scan_in changes half a period away from the rising edge, and scan_out is sampled just
  // before it, as a tester strobes it.
  task automatic shift(input int clock);
    for (int cycle = 0; cycle < CYCLES[clock]; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (CLOCK[chain] == clock) begin
          scan_in[chain] = PATTERN[chain][cycle];
        end
      end
      #(PERIOD / 2);

      for (int chain = 0; chain < CHAINS; chain++) begin
        if (CLOCK[chain] == clock) begin
          seen[chain][cycle] = scan_out[chain];
        end
      end
      if (clock == 0) clk = 1'b1;
      else ring_clk = 1'b1;
      #(PERIOD / 2);

      if (clock == 0) clk = 1'b0;
      else ring_clk = 1'b0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (CLOCK[chain] == clock && cycle + 1 == LENGTH[chain]) begin
          $display("LOAD %0d %0d %b", chain, cycle + 1, chain_qn[chain]);
        end
      end
    end
  endtask

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      seen[chain] = 'x;
    end
    #(PERIOD);

    for (int clock = 0; clock < CLOCKS; clock++) begin
      shift(clock);
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("OUT %0d %0d %b", chain, CYCLES[CLOCK[chain]], seen[chain]);
    end
    $display("SCAN SHIFT DONE");
    $finish;
  end

endmodule

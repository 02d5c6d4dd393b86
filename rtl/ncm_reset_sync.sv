// Reset synchronizer with two retiming flops, active-high synchronous output
module ncm_reset_sync (
  input  logic clk,
  input  logic reset_n,
  input  logic scan_mode,
  output logic reset
);

  logic       clear_n;
  logic [1:0] release_chain;
  logic [1:0] hold;

  // These two flops are the only ones with an asynchronous clear. Shift mode holds the clear off.
  assign clear_n = reset_n | scan_mode;

  always_ff @(posedge clk or negedge clear_n) begin
    if (!clear_n) begin
      release_chain <= 2'b00;
    end else begin
      release_chain <= {release_chain[0], 1'b1};
    end
  end

  // retiming flops
  always_ff @(posedge clk) begin
    hold <= {hold[0], ~release_chain[1]};
  end

  assign reset = hold[1] & ~scan_mode;

endmodule

// Reset synchronizer with two retiming flops, active-high synchronous output, optional release flag
module ncm_reset_sync #(
  parameter bit RELEASE_FLAG = 1'b0
) (
  input  logic clk,
  input  logic reset_n,
  input  logic scan_mode,
  output logic reset,
  output logic released
);

  logic       clear_n;
  logic [1:0] release_chain;
  logic [1:0] hold;

  // These flops are the only ones with an asynchronous clear. Shift mode holds the clear off.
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

  // The flag is cleared with the chain, so another domain can read it as soon as the reset input falls.
  // It rises one edge after the synchronous reset falls, when every register of the domain has taken it.
  if (RELEASE_FLAG) begin : g_release_flag
    always_ff @(posedge clk or negedge clear_n) begin
      if (!clear_n) begin
        released <= 1'b0;
      end else begin
        released <= release_chain[1] & ~hold[1];
      end
    end
  end else begin : g_no_release_flag
    assign released = 1'b0;
  end

endmodule

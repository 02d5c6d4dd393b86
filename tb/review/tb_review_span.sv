`timescale 1ns/1ps

// Every segment counter's load against the band drain, for every N from 24 to 40

module tb_review_span;

  int errors = 0;
  int checks = 0;

  for (genvar lanes = 24; lanes <= 40; lanes++) begin : g_lanes
    ncm_group #(
      .LANES (lanes)
    ) u_group (
      .clk           (1'b0),
      .reset         (1'b1),
      .scan_en       (1'b0),
      .in_valid      (1'b0),
      .in_pass_start (1'b0),
      .in_part_start (1'b0),
      .in_window     (1'b0),
      .in_i          (8'sd0),
      .in_q          (8'sd0),
      .in_replica_i  (1'b0),
      .in_replica_q  (1'b0),
      .in_frequency  (24'd0),
      .in_mask       ('0),
      .out_valid     (),
      .out_i         (),
      .out_q         ()
    );

    for (genvar s = 0; s < (lanes + 7) / 8; s++) begin : g_segment
      initial begin
        checks++;
        if (u_group.g_segment[s].SPAN > u_group.DRAIN) begin
          errors++;
          $display("REVIEW SPAN: N = %0d, segment %0d loads %0d, beyond the band drain of %0d", lanes, s,
                   u_group.g_segment[s].SPAN, u_group.DRAIN);
        end
      end
    end
  end

  initial begin
    #1;
    if (errors == 0 && checks > 0)
      $display("REVIEW PASS: span, %0d checks", checks);
    else
      $display("REVIEW FAIL: span, %0d of %0d checks failed", errors, checks);
    $finish;
  end

endmodule

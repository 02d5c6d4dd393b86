// The capture packs DFE samples sixteen to a word behind the port registers and writes each full word
// to its bank in the following cycle. A sample with dfe_first restarts the capture at sample 0, and
// the snapshot-complete flag is set once word 1023 has been written.
module ncm_capture (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  input  logic         dfe_valid,
  input  logic         dfe_first,
  input  logic [7:0]   dfe_i,
  input  logic [7:0]   dfe_q,

  output logic         write_valid,
  output logic [9:0]   write_word,
  output logic [255:0] write_data,

  output logic         capture_start,
  output logic         capturing,
  output logic         complete
);

  logic        sample_valid;
  logic        sample_first;
  logic [15:0] sample;
  logic [13:0] sample_count;
  logic        sample_taken;
  logic [13:0] sample_index;
  logic        word_full;
  logic        sample_clk;

  // port registers
  always_ff @(posedge clk) begin
    if (reset) begin
      sample_valid <= 1'b0;
      sample_first <= 1'b0;
    end else begin
      sample_valid <= dfe_valid;
      sample_first <= dfe_first;
    end
  end

  always_ff @(posedge clk) begin
    if (dfe_valid) begin
      sample <= {dfe_q, dfe_i};
    end
  end

  // Sample clock: the position, the word assembly and the word number load only in a cycle in which
  // sample_valid is high, since a sample is taken only then. sample_valid is the port register of
  // dfe_valid, so the gate's enable settles one cycle ahead of every load behind it, and the gate
  // is open in reset like every hand-placed gate.
  ncm_clock_gate u_sample_gate (
    .clk         (clk),
    .enable      (sample_valid || reset),
    .test_enable (scan_en),
    .gated_clk   (sample_clk)
  );

  // sample position
  assign capture_start = sample_valid & sample_first;
  assign sample_taken = capture_start | (sample_valid & capturing);
  assign sample_index = capture_start ? 14'd0 : sample_count;
  assign word_full = sample_taken & (sample_index[3:0] == 4'd15);

  always_ff @(posedge sample_clk) begin
    if (reset) begin
      capturing <= 1'b0;
      sample_count <= '0;
    end else if (sample_taken) begin
      capturing <= (sample_index != 14'd16383);
      sample_count <= sample_index + 14'd1;
    end
  end

  // word assembly
  for (genvar m = 0; m < 16; m++) begin : g_position
    always_ff @(posedge sample_clk) begin
      if (sample_taken && sample_index[3:0] == m) begin
        write_data[16*m +: 16] <= sample;
      end
    end
  end

  // bank write in the next cycle
  always_ff @(posedge clk) begin
    if (reset) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= word_full;
    end
  end

  always_ff @(posedge sample_clk) begin
    if (word_full) begin
      write_word <= sample_index[13:4];
    end
  end

  // snapshot complete
  always_ff @(posedge clk) begin
    if (reset || capture_start) begin
      complete <= 1'b0;
    end else if (write_valid && write_word == 10'd1023) begin
      complete <= 1'b1;
    end
  end

endmodule

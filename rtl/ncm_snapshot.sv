// Four banks hold one quarter of the snapshot each. The scheduler's stream gives one sample index per
// cycle, the bank holding it is read and the 16-bit sample is picked beside the macro, while the
// stream markers are delayed to stay aligned with it. Indices outside the snapshot read as zero.
module ncm_snapshot (
  input  logic               clk,
  input  logic               reset,

  // capture write port
  input  logic               write_valid,
  input  logic [9:0]         write_word,
  input  logic [255:0]       write_data,
  input  logic               capturing,

  // stream from the scheduler
  input  logic               stream_valid,
  input  logic               stream_pass_start,
  input  logic               stream_part_start,
  input  logic               stream_window,
  input  logic signed [15:0] stream_index,

  // stream at the group heads
  output logic               out_valid,
  output logic               out_pass_start,
  output logic               out_part_start,
  output logic               out_window,
  output logic signed [7:0]  out_i,
  output logic signed [7:0]  out_q
);

  logic       read_valid;
  logic       read;
  logic [1:0] read_bank;
  logic [7:0] read_address;
  logic [3:0] read_lane;

  logic       select_valid;
  logic       select_read;
  logic [1:0] select_bank;
  logic [3:0] select_lane;

  logic [15:0] bank_sample [4];
  logic [15:0] sample;
  logic [15:0] sample_register;

  logic [2:0] marker_read;
  logic [2:0] marker_select;
  logic [2:0] marker_out;

  // read address stage
  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid <= 1'b0;
      read <= 1'b0;
    end else if (stream_valid || read_valid) begin
      read_valid <= stream_valid;
      read <= stream_valid & (stream_index[15:14] == 2'b00) & ~capturing;
    end
  end

  always_ff @(posedge clk) begin
    if (stream_valid) begin
      read_bank <= stream_index[13:12];
      read_address <= stream_index[11:4];
      read_lane <= stream_index[3:0];
    end
  end

  // banks with the sample picked beside each macro
  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic         bank_write;
    logic         bank_read;
    logic [255:0] read_data;

    assign bank_write = write_valid & (write_word[9:8] == b);
    assign bank_read = read & (read_bank == b);

    ncm_sram_snapshot u_sram (
      .clk        (clk),
      .enable     (bank_write | bank_read),
      .write      (bank_write),
      .address    (bank_write ? write_word[7:0] : read_address),
      .write_data (write_data),
      .read_data  (read_data)
    );

    assign bank_sample[b] = read_data[16*select_lane +: 16];
  end

  // select stage
  always_ff @(posedge clk) begin
    if (reset) begin
      select_valid <= 1'b0;
      select_read <= 1'b0;
    end else if (read_valid || select_valid) begin
      select_valid <= read_valid;
      select_read <= read;
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      select_bank <= read_bank;
      select_lane <= read_lane;
    end
  end

  assign sample = select_read ? bank_sample[select_bank] : 16'd0;

  always_ff @(posedge clk) begin
    if (select_valid) begin
      sample_register <= sample;
    end
  end

  // stream markers
  // The markers are high only with stream_valid, so each stage loads only while its input or its
  // own valid bit is set.
  always_ff @(posedge clk) begin
    if (reset) begin
      marker_read <= '0;
    end else if (stream_valid || read_valid) begin
      marker_read <= {stream_pass_start, stream_part_start, stream_window};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      marker_select <= '0;
    end else if (read_valid || select_valid) begin
      marker_select <= marker_read;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      marker_out <= '0;
      out_valid <= 1'b0;
    end else if (select_valid || out_valid) begin
      marker_out <= marker_select;
      out_valid <= select_valid;
    end
  end

  assign out_pass_start = marker_out[2];
  assign out_part_start = marker_out[1];
  assign out_window = marker_out[0];

  // The sample register carries no reset, so its output is held at zero between passes.
  assign out_i = out_valid ? sample_register[7:0] : 8'sd0;
  assign out_q = out_valid ? sample_register[15:8] : 8'sd0;

endmodule

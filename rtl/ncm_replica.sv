// The PSS and SSS replicas of cell slot c sit at words 2c and 2c + 1 of their memories. At stream
// cycles 0 and 128 of each part the feed reads the next word into a held register, and a 7-bit index
// selects one sign pair per cycle, aligned with the sample at the group heads. Completed staging
// words are written in a cycle in which the feed does not read the same memory.
module ncm_replica (
  input  logic         clk,
  input  logic         reset,

  // stream from the scheduler
  input  logic         stream_valid,
  input  logic         stream_part,
  input  logic [8:0]   stream_count,
  input  logic [4:0]   stream_slot,

  // staging word from the configuration
  input  logic         write_request,
  input  logic         write_memory,
  input  logic [5:0]   write_address,
  input  logic [255:0] write_data,
  output logic         write_done,

  // replica bits at the group heads
  output logic         replica_i,
  output logic         replica_q
);

  logic         fetch_valid;
  logic         fetch;
  logic         fetch_part;
  logic         fetch_window;
  logic [5:0]   fetch_address;

  logic         load_valid;
  logic         load;
  logic         load_part;
  logic         load_window;

  logic         pss_read;
  logic         sss_read;
  logic         pss_write;
  logic         sss_write;
  logic [255:0] pss_data;
  logic [255:0] sss_data;

  logic [255:0] word;
  logic [6:0]   index;
  logic [1:0]   pair;
  logic         out_window;

  // word fetch stage
  always_ff @(posedge clk) begin
    if (reset) begin
      fetch_valid <= 1'b0;
      fetch <= 1'b0;
      fetch_window <= 1'b0;
    end else begin
      fetch_valid <= stream_valid;
      fetch <= stream_valid & ~stream_count[8] & (stream_count[6:0] == 7'd0);
      fetch_window <= stream_valid & ~stream_count[8];
    end
  end

  always_ff @(posedge clk) begin
    if (stream_valid) begin
      fetch_part <= stream_part;
      fetch_address <= {stream_slot, stream_count[7]};
    end
  end

  // memory ports
  assign pss_read = fetch & ~fetch_part;
  assign sss_read = fetch & fetch_part;
  assign pss_write = write_request & ~write_memory & ~pss_read;
  assign sss_write = write_request & write_memory & ~sss_read;
  assign write_done = pss_write | sss_write;

  ncm_sram_replica u_pss_sram (
    .clk        (clk),
    .enable     (pss_read | pss_write),
    .write      (pss_write),
    .address    (pss_write ? write_address : fetch_address),
    .write_data (write_data),
    .read_data  (pss_data)
  );

  ncm_sram_replica u_sss_sram (
    .clk        (clk),
    .enable     (sss_read | sss_write),
    .write      (sss_write),
    .address    (sss_write ? write_address : fetch_address),
    .write_data (write_data),
    .read_data  (sss_data)
  );

  // load stage
  always_ff @(posedge clk) begin
    if (reset) begin
      load_valid <= 1'b0;
      load <= 1'b0;
      load_window <= 1'b0;
      out_window <= 1'b0;
    end else begin
      load_valid <= fetch_valid;
      load <= fetch;
      load_window <= fetch_window;
      out_window <= load_window;
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_valid) begin
      load_part <= fetch_part;
    end
  end

  // held word and pair index
  // The first pair is taken straight from the memory output in the load cycle, so the pair register
  // runs one index ahead of the word.
  always_ff @(posedge clk) begin
    if (load) begin
      word <= load_part ? sss_data : pss_data;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      index <= 7'd0;
    end else if (load) begin
      index <= 7'd1;
    end else if (load_valid) begin
      index <= index + 7'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      pair <= load_part ? sss_data[1:0] : pss_data[1:0];
    end else if (load_valid) begin
      pair <= word[{index, 1'b0} +: 2];
    end
  end

  // The word and pair have no reset, so the window masks them outside the replica.
  assign replica_i = pair[0] & out_window;
  assign replica_q = pair[1] & out_window;

endmodule

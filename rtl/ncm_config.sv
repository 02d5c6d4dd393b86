// A ring write reaches the core as a four-phase request whose address and data the ring node holds
// stable. The request is synchronized, the acknowledge follows it without reset, and a write is taken
// on the rising edge of the synchronized request outside reset and while the ring is out of its reset.
// Writes land in the staged registers, which are copied to the active set when a RUN is taken, or in
// the replica staging word.
module ncm_config
  import ncm_pkg::*;
(
  input  logic          clk,
  input  logic          reset,
  input  logic          scan_en,

  // ring crossing
  input  logic          ring_request,
  input  logic [6:0]    ring_address,
  input  logic [7:0]    ring_data,
  output logic          ring_acknowledge,
  input  logic          ring_released,

  // active configuration of the run
  input  logic          load_active,
  output logic [3:0]    timing_gain,
  output logic [3:0]    frequency_gain,
  output logic [15:0]   frequency_step,
  output logic [9:0]    sss_offset,
  output logic [255:0]  coefficients,

  // replica staging
  output logic          replica_request,
  output logic          replica_memory,
  output logic [5:0]    replica_address,
  output logic [255:0]  replica_data,
  input  logic          replica_done
);

  logic         request_sync;
  logic         ring_ready;
  logic         write_strobe;
  logic         write_valid;
  logic [6:0]   write_address;
  logic [7:0]   write_data;

  logic [7:0]   staged_gains;
  logic [15:0]  staged_frequency_step;
  logic [9:0]   staged_sss_offset;
  logic [255:0] staged_coefficients;

  logic         write_clk;

  logic         coefficient_write;
  logic [3:0]   coefficient_index;
  logic [4:0]   byte_position;

  // request synchronizer and acknowledge
  ncm_sync u_request_sync (
    .clk      (clk),
    .reset    (1'b0),
    .async_in (ring_request),
    .sync_out (request_sync)
  );

  // The ring's request is undefined until the ring registers take their reset, so no write is taken
  // until the ring says it has left its reset. Core reset returns this to the ring-in-reset state.
  ncm_sync u_released_sync (
    .clk      (clk),
    .reset    (reset),
    .async_in (ring_released),
    .sync_out (ring_ready)
  );

  // The acknowledge has no reset so that a ring transfer completes during a core reset.
  always_ff @(posedge clk) begin
    ring_acknowledge <= request_sync;
  end

  assign write_strobe = request_sync & ~ring_acknowledge & ring_ready & ~reset;

  // write capture
  always_ff @(posedge clk) begin
    if (reset) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= write_strobe;
    end
  end

  always_ff @(posedge clk) begin
    if (write_strobe) begin
      write_address <= ring_address;
      write_data <= ring_data;
    end
  end

  // Write clock: the staged registers and the replica staging word load only in a cycle in which
  // write_valid is high. write_valid is a register, set in the cycle before, so the gate's enable
  // settles one cycle ahead of every load behind it, and the gate is open in reset like every
  // hand-placed gate. Synthesis infers the byte gates below it.
  ncm_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_valid || reset),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  // staged registers
  always_ff @(posedge write_clk) begin
    if (write_valid && write_address == REGISTER_GAINS) begin
      staged_gains <= write_data;
    end
  end

  always_ff @(posedge write_clk) begin
    if (write_valid && write_address == REGISTER_FSTEP_LOW) begin
      staged_frequency_step[7:0] <= write_data;
    end
  end

  always_ff @(posedge write_clk) begin
    if (write_valid && write_address == REGISTER_FSTEP_HIGH) begin
      staged_frequency_step[15:8] <= write_data;
    end
  end

  always_ff @(posedge write_clk) begin
    if (write_valid && write_address == REGISTER_SSS_LOW) begin
      staged_sss_offset[7:0] <= write_data;
    end
  end

  always_ff @(posedge write_clk) begin
    if (write_valid && write_address == REGISTER_SSS_HIGH) begin
      staged_sss_offset[9:8] <= write_data[1:0];
    end
  end

  // coefficient i low byte at 0x10 + 2i, high byte at 0x11 + 2i
  assign coefficient_write = write_valid && write_address >= REGISTER_COEF_FIRST
                             && write_address <= REGISTER_COEF_LAST;
  assign coefficient_index = {write_address[5], write_address[3:1]};

  for (genvar i = 0; i < 32; i++) begin : g_coefficient_byte
    always_ff @(posedge write_clk) begin
      if (coefficient_write && {coefficient_index, write_address[0]} == i) begin
        staged_coefficients[8*i +: 8] <= write_data;
      end
    end
  end

  // active copies
  always_ff @(posedge clk) begin
    if (load_active) begin
      timing_gain <= staged_gains[3:0];
      frequency_gain <= staged_gains[7:4];
      frequency_step <= staged_frequency_step;
      sss_offset <= staged_sss_offset;
      coefficients <= staged_coefficients;
    end
  end

  // replica staging position
  always_ff @(posedge clk) begin
    if (reset) begin
      replica_memory <= 1'b0;
      replica_address <= '0;
      byte_position <= '0;
      replica_request <= 1'b0;
    end else begin
      if (replica_done) begin
        replica_address <= replica_address + 6'd1;
        replica_request <= 1'b0;
      end

      if (write_valid && write_address == REGISTER_RDATA) begin
        byte_position <= byte_position + 5'd1;
        if (byte_position == 5'd31) begin
          replica_request <= 1'b1;
        end
      end

      if (write_valid && write_address == REGISTER_RSEL) begin
        replica_memory <= write_data[7];
        replica_address <= write_data[5:0];
        byte_position <= '0;
      end
    end
  end

  // replica staging word
  for (genvar k = 0; k < 32; k++) begin : g_replica_byte
    always_ff @(posedge write_clk) begin
      if (write_valid && write_address == REGISTER_RDATA && byte_position == k) begin
        replica_data[8*k +: 8] <= write_data;
      end
    end
  end

endmodule

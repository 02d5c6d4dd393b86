// The ring node forwards every byte one cycle later, with the hop count of byte 0 decremented. A frame
// whose hop count arrives as zero is taken. A read puts the register value into byte 3, and a write
// goes to the core through a four-phase request and acknowledge, or sets the overrun bit if the
// crossing is still busy.
module ncm_ring
  import ncm_pkg::*;
(
  input  logic       ring_clk,
  input  logic       ring_rst_n,
  input  logic       scan_mode,

  // ring ports
  input  logic       ring_in_valid,
  input  logic [7:0] ring_in,
  output logic       ring_out_valid,
  output logic [7:0] ring_out,

  // crossing to the core
  output logic       request,
  output logic [6:0] request_address,
  output logic [7:0] request_data,
  input  logic       acknowledge,
  output logic       released,

  // status from the core
  input  logic       run_active,
  input  logic       snapshot_complete,
  input  logic       capturing,
  input  logic       core_reset
);

  logic       ring_reset;
  logic       acknowledge_sync;
  logic       run_active_sync;
  logic       snapshot_complete_sync;
  logic       capturing_sync;
  logic       core_reset_sync;

  logic [1:0] byte_count;
  logic       frame_taken;
  logic       frame_read;
  logic [6:0] frame_address;
  logic       frame_write;
  logic       busy;
  logic       overrun;
  logic [7:0] status;
  logic [7:0] read_value;
  logic [7:0] out_byte;
  logic       out_valid_register;

  // ring reset
  ncm_reset_sync #(
    .RELEASE_FLAG (1'b1)
  ) u_reset (
    .clk       (ring_clk),
    .reset_n   (ring_rst_n),
    .scan_mode (scan_mode),
    .reset     (ring_reset),
    .released  (released)
  );

  // synchronizers from the core
  ncm_sync u_acknowledge_sync (
    .clk      (ring_clk),
    .reset    (1'b0),
    .async_in (acknowledge),
    .sync_out (acknowledge_sync)
  );

  ncm_sync u_run_sync (
    .clk      (ring_clk),
    .reset    (1'b0),
    .async_in (run_active),
    .sync_out (run_active_sync)
  );

  ncm_sync u_complete_sync (
    .clk      (ring_clk),
    .reset    (1'b0),
    .async_in (snapshot_complete),
    .sync_out (snapshot_complete_sync)
  );

  ncm_sync u_capture_sync (
    .clk      (ring_clk),
    .reset    (1'b0),
    .async_in (capturing),
    .sync_out (capturing_sync)
  );

  ncm_sync u_core_reset_sync (
    .clk      (ring_clk),
    .reset    (1'b0),
    .async_in (core_reset),
    .sync_out (core_reset_sync)
  );

  assign status = {3'b000, core_reset_sync, overrun, capturing_sync, snapshot_complete_sync,
                   run_active_sync};

  // frame decoder
  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      byte_count <= '0;
    end else if (ring_in_valid) begin
      byte_count <= byte_count + 2'd1;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      frame_taken <= 1'b0;
    end else if (ring_in_valid && byte_count == 2'd0) begin
      frame_taken <= (ring_in == 8'd0);
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_in_valid && byte_count == 2'd1) begin
      frame_read <= ring_in[7];
      frame_address <= ring_in[6:0];
    end
  end

  // forwarded byte
  assign read_value = (frame_address == REGISTER_STATUS) ? status : 8'd0;

  always_comb begin
    if (byte_count == 2'd0) begin
      out_byte = ring_in - 8'd1;
    end else if (byte_count == 2'd3 && frame_taken && frame_read) begin
      out_byte = read_value;
    end else begin
      out_byte = ring_in;
    end
  end

  // port registers
  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      out_valid_register <= 1'b0;
    end else begin
      out_valid_register <= ring_in_valid;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      ring_out <= '0;
    end else if (ring_in_valid) begin
      ring_out <= out_byte;
    end
  end

  assign ring_out_valid = out_valid_register & ~ring_reset;

  // write request to the core
  assign frame_write = ring_in_valid & (byte_count == 2'd3) & frame_taken & ~frame_read;
  assign busy = request | acknowledge_sync;

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      request <= 1'b0;
      overrun <= 1'b0;
    end else begin
      if (acknowledge_sync) begin
        request <= 1'b0;
      end

      if (frame_write && frame_address == REGISTER_STATUS) begin
        overrun <= 1'b0;
      end else if (frame_write && busy) begin
        overrun <= 1'b1;
      end else if (frame_write) begin
        request <= 1'b1;
      end
    end
  end

  // Address and data stay unchanged while the request is up, so the core samples them safely.
  always_ff @(posedge ring_clk) begin
    if (frame_write && !busy && frame_address != REGISTER_STATUS) begin
      request_address <= frame_address;
      request_data <= ring_in;
    end
  end

endmodule

// Biwa-NCM neighbor-cell SSB timing and RSRP tracker
module biwa_ncm #(
  parameter int LANES = ncm_pkg::LANES_DEFAULT
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        dfe_valid,
  input  logic        dfe_first,
  input  logic [7:0]  dfe_i,
  input  logic [7:0]  dfe_q,

  input  logic        cmd_valid,
  output logic        cmd_ready,
  input  logic [31:0] cmd_data,

  output logic        rpt_valid,
  input  logic        rpt_ready,
  output logic [63:0] rpt_data,

  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out,

  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  logic reset;

  // capture
  logic         write_valid;
  logic [9:0]   write_word;
  logic [255:0] write_data;
  logic         capture_start;
  logic         capturing;
  logic         snapshot_complete;

  // stream from the scheduler
  logic               stream_valid;
  logic               stream_pass_start;
  logic               stream_part_start;
  logic               stream_window;
  logic               stream_part;
  logic [8:0]         stream_count;
  logic signed [15:0] stream_index;
  logic [4:0]         stream_slot;

  // stream at the group heads
  logic               head_valid;
  logic               head_pass_start;
  logic               head_part_start;
  logic               head_window;
  logic signed [7:0]  head_i;
  logic signed [7:0]  head_q;
  logic               head_replica_i;
  logic               head_replica_q;

  // pass descriptor
  logic [23:0]        group_frequency [4];
  logic [LANES-1:0]   group_mask [4];
  logic               pass_valid;
  logic [5:0]         pass_width;
  logic [2:0]         pass_frequencies;
  logic signed [15:0] pass_base;
  logic               pass_first;
  logic               pass_last;
  logic               abort;

  // results and peaks
  logic [3:0]         result_valid;
  logic signed [17:0] result_i [4];
  logic signed [17:0] result_q [4];
  logic               peak_valid;
  logic [34:0]        peak_energy;
  logic signed [15:0] peak_position;
  logic [1:0]         peak_group;

  // beams and context memory
  logic               beam_push;
  logic [6:0]         beam_number;
  logic               beam_aborted;
  logic [17:0]        beam_timing;
  logic [23:0]        beam_frequency;
  logic [34:0]        beam_rsrp;
  logic               beam_rsrp_valid;
  logic               beam_acquire;
  logic [1:0]         beam_groups;
  logic [3:0]         beam_filter;
  logic               report_taken;
  logic               run_active;
  logic               seed_write;
  logic [7:0]         seed_address;
  logic [63:0]        seed_data;
  logic               context_read;
  logic [7:0]         context_read_address;
  logic               context_read_grant;
  logic [63:0]        context_read_data;

  // configuration
  logic               load_active;
  logic [3:0]         timing_gain;
  logic [3:0]         frequency_gain;
  logic [15:0]        frequency_step;
  logic [9:0]         sss_offset;
  logic [255:0]       coefficients;
  logic               replica_request;
  logic               replica_memory;
  logic [5:0]         replica_address;
  logic [255:0]       replica_data;
  logic               replica_done;
  logic               ring_request;
  logic [6:0]         ring_address;
  logic [7:0]         ring_data;
  logic               ring_acknowledge;
  logic               ring_released;

  // core reset
  ncm_reset_sync u_core_reset (
    .clk       (clk),
    .reset_n   (rst_n),
    .scan_mode (scan_mode),
    .reset     (reset),
    .released  ()
  );

  // snapshot
  ncm_capture u_capture (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .dfe_valid     (dfe_valid),
    .dfe_first     (dfe_first),
    .dfe_i         (dfe_i),
    .dfe_q         (dfe_q),
    .write_valid   (write_valid),
    .write_word    (write_word),
    .write_data    (write_data),
    .capture_start (capture_start),
    .capturing     (capturing),
    .complete      (snapshot_complete)
  );

  ncm_snapshot u_snapshot (
    .clk               (clk),
    .reset             (reset),
    .write_valid       (write_valid),
    .write_word        (write_word),
    .write_data        (write_data),
    .capturing         (capturing),
    .stream_valid      (stream_valid),
    .stream_pass_start (stream_pass_start),
    .stream_part_start (stream_part_start),
    .stream_window     (stream_window),
    .stream_index      (stream_index),
    .out_valid         (head_valid),
    .out_pass_start    (head_pass_start),
    .out_part_start    (head_part_start),
    .out_window        (head_window),
    .out_i             (head_i),
    .out_q             (head_q)
  );

  // scheduler
  ncm_scheduler #(
    .LANES (LANES)
  ) u_scheduler (
    .clk                  (clk),
    .reset                (reset),
    .cmd_valid            (cmd_valid),
    .cmd_ready            (cmd_ready),
    .cmd_data             (cmd_data),
    .capture_start        (capture_start),
    .capturing            (capturing),
    .snapshot_complete    (snapshot_complete),
    .load_active          (load_active),
    .frequency_step       (frequency_step),
    .sss_offset           (sss_offset),
    .seed_write           (seed_write),
    .seed_address         (seed_address),
    .seed_data            (seed_data),
    .context_read         (context_read),
    .context_read_address (context_read_address),
    .context_read_grant   (context_read_grant),
    .context_read_data    (context_read_data),
    .beam_push            (beam_push),
    .beam_number          (beam_number),
    .beam_aborted         (beam_aborted),
    .beam_timing          (beam_timing),
    .beam_frequency       (beam_frequency),
    .beam_rsrp            (beam_rsrp),
    .beam_rsrp_valid      (beam_rsrp_valid),
    .beam_acquire         (beam_acquire),
    .beam_groups          (beam_groups),
    .beam_filter          (beam_filter),
    .report_taken         (report_taken),
    .abort                (abort),
    .run_active           (run_active),
    .stream_valid         (stream_valid),
    .stream_pass_start    (stream_pass_start),
    .stream_part_start    (stream_part_start),
    .stream_window        (stream_window),
    .stream_part          (stream_part),
    .stream_count         (stream_count),
    .stream_index         (stream_index),
    .stream_slot          (stream_slot),
    .group_frequency      (group_frequency),
    .group_mask           (group_mask),
    .pass_valid           (pass_valid),
    .pass_width           (pass_width),
    .pass_frequencies     (pass_frequencies),
    .pass_base            (pass_base),
    .pass_first           (pass_first),
    .pass_last            (pass_last)
  );

  // replica feed
  ncm_replica u_replica (
    .clk           (clk),
    .reset         (reset),
    .stream_valid  (stream_valid),
    .stream_part   (stream_part),
    .stream_count  (stream_count),
    .stream_slot   (stream_slot),
    .write_request (replica_request),
    .write_memory  (replica_memory),
    .write_address (replica_address),
    .write_data    (replica_data),
    .write_done    (replica_done),
    .replica_i     (head_replica_i),
    .replica_q     (head_replica_q)
  );

  // correlator groups
  for (genvar g = 0; g < 4; g++) begin : g_group
    ncm_group #(
      .LANES (LANES)
    ) u_group (
      .clk           (clk),
      .reset         (reset),
      .scan_en       (scan_en),
      .in_valid      (head_valid),
      .in_pass_start (head_pass_start),
      .in_part_start (head_part_start),
      .in_window     (head_window),
      .in_i          (head_i),
      .in_q          (head_q),
      .in_replica_i  (head_replica_i),
      .in_replica_q  (head_replica_q),
      .in_frequency  (group_frequency[g]),
      .in_mask       (group_mask[g]),
      .out_valid     (result_valid[g]),
      .out_i         (result_i[g]),
      .out_q         (result_q[g])
    );
  end

  // energy and peak
  ncm_energy #(
    .LANES (LANES)
  ) u_energy (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .abort            (abort),
    .pass_valid       (pass_valid),
    .pass_width       (pass_width),
    .pass_frequencies (pass_frequencies),
    .pass_base        (pass_base),
    .pass_first       (pass_first),
    .pass_last        (pass_last),
    .result_valid     (result_valid),
    .result_i         (result_i),
    .result_q         (result_q),
    .peak_valid       (peak_valid),
    .peak_energy      (peak_energy),
    .peak_position    (peak_position),
    .peak_group       (peak_group)
  );

  // tracking and reports
  ncm_tracking u_tracking (
    .clk                  (clk),
    .reset                (reset),
    .scan_en              (scan_en),
    .beam_push            (beam_push),
    .beam_number          (beam_number),
    .beam_aborted         (beam_aborted),
    .beam_timing          (beam_timing),
    .beam_frequency       (beam_frequency),
    .beam_rsrp            (beam_rsrp),
    .beam_rsrp_valid      (beam_rsrp_valid),
    .beam_acquire         (beam_acquire),
    .beam_groups          (beam_groups),
    .beam_filter          (beam_filter),
    .report_taken         (report_taken),
    .run_start            (load_active),
    .abort                (abort),
    .peak_valid           (peak_valid),
    .peak_energy          (peak_energy),
    .peak_position        (peak_position),
    .peak_group           (peak_group),
    .timing_gain          (timing_gain),
    .frequency_gain       (frequency_gain),
    .frequency_step       (frequency_step),
    .coefficients         (coefficients),
    .seed_write           (seed_write),
    .seed_address         (seed_address),
    .seed_data            (seed_data),
    .context_read         (context_read),
    .context_read_address (context_read_address),
    .context_read_grant   (context_read_grant),
    .context_read_data    (context_read_data),
    .rpt_valid            (rpt_valid),
    .rpt_ready            (rpt_ready),
    .rpt_data             (rpt_data)
  );

  // configuration
  ncm_config u_config (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .ring_request     (ring_request),
    .ring_address     (ring_address),
    .ring_data        (ring_data),
    .ring_acknowledge (ring_acknowledge),
    .ring_released    (ring_released),
    .load_active      (load_active),
    .timing_gain      (timing_gain),
    .frequency_gain   (frequency_gain),
    .frequency_step   (frequency_step),
    .sss_offset       (sss_offset),
    .coefficients     (coefficients),
    .replica_request  (replica_request),
    .replica_memory   (replica_memory),
    .replica_address  (replica_address),
    .replica_data     (replica_data),
    .replica_done     (replica_done)
  );

  ncm_ring u_ring (
    .ring_clk          (ring_clk),
    .ring_rst_n        (ring_rst_n),
    .scan_mode         (scan_mode),
    .ring_in_valid     (ring_in_valid),
    .ring_in           (ring_in),
    .ring_out_valid    (ring_out_valid),
    .ring_out          (ring_out),
    .request           (ring_request),
    .request_address   (ring_address),
    .request_data      (ring_data),
    .acknowledge       (ring_acknowledge),
    .released          (ring_released),
    .run_active        (run_active),
    .snapshot_complete (snapshot_complete),
    .capturing         (capturing),
    .core_reset        (reset)
  );

  // The flow stitches the scan chains, so the RTL leaves the chain ends open.
  assign scan_out = '0;

endmodule

// The scheduler decodes commands, keeps the cell list and runs the beam walk of a RUN. Each listed
// beam is loaded into a bank with its two context words, its window start and its trial frequencies,
// and takes a report slot before its first pass. Its passes then go through a one-deep queue to the
// sequencer, which streams them back to back to the snapshot and the replica feed.
module ncm_scheduler
  import ncm_pkg::*;
#(
  parameter int LANES = 32
) (
  input  logic                     clk,
  input  logic                     reset,

  // command port
  input  logic                     cmd_valid,
  output logic                     cmd_ready,
  input  logic [31:0]              cmd_data,

  // capture state
  input  logic                     capture_start,
  input  logic                     capturing,
  input  logic                     snapshot_complete,

  // active configuration
  output logic                     load_active,
  input  logic [15:0]              frequency_step,
  input  logic [9:0]               sss_offset,

  // context memory
  output logic                     seed_write,
  output logic [7:0]               seed_address,
  output logic [63:0]              seed_data,
  output logic                     context_read,
  output logic [7:0]               context_read_address,
  input  logic                     context_read_grant,
  input  logic [63:0]              context_read_data,

  // beams to tracking
  output logic                     beam_push,
  output logic [6:0]               beam_number,
  output logic                     beam_aborted,
  output logic [17:0]              beam_timing,
  output logic [23:0]              beam_frequency,
  output logic [34:0]              beam_rsrp,
  output logic                     beam_rsrp_valid,
  output logic                     beam_acquire,
  output logic [1:0]               beam_groups,
  output logic [3:0]               beam_filter,
  input  logic                     report_taken,
  output logic                     abort,
  output logic                     run_active,

  // stream to the snapshot and the replica feed
  output logic                     stream_valid,
  output logic                     stream_pass_start,
  output logic                     stream_part_start,
  output logic                     stream_window,
  output logic                     stream_part,
  output logic [8:0]               stream_count,
  output logic signed [15:0]       stream_index,
  output logic [4:0]               stream_slot,

  // pass descriptor, valid with pass_valid
  output logic [23:0]              group_frequency [4],
  output logic [LANES-1:0]         group_mask [4],
  output logic                     pass_valid,
  output logic [5:0]               pass_width,
  output logic [2:0]               pass_frequencies,
  output logic signed [15:0]       pass_base,
  output logic                     pass_first,
  output logic                     pass_last
);

  typedef enum logic [3:0] {
    BANK_IDLE,
    BANK_FIND,
    BANK_SELECT,
    BANK_READ_TIMING,
    BANK_READ_RSRP,
    BANK_WAIT_RSRP,
    BANK_CALCULATE,
    BANK_RESERVE,
    BANK_PASSES,
    BANK_DRAIN
  } bank_state_t;

  typedef enum logic [1:0] {
    QUEUE_EMPTY,
    QUEUE_FULL,
    QUEUE_MOVING
  } queue_state_t;

  // command port
  logic        cmd_ready_register;
  logic        command_taken;
  logic        run_taken;
  logic        seed_expected;
  logic        command_valid;
  logic        command_second;
  logic [31:0] command;
  logic [3:0]  opcode;

  // decoded commands
  logic        seed_first_word;
  logic        seed_second_word;
  logic        cell_command;
  logic        run_command;
  logic        clear_command;
  logic [6:0]  seed_beam;
  logic [17:0] seed_timing;
  logic        seed_half;
  logic [6:0]  seed_write_beam;
  logic [41:0] seed_write_word;

  // cell list with acquire, W - 1, F - 1 and the filter index
  logic [3:0]  cell_mask [CELLS];
  logic [14:0] cell_setting [CELLS];
  logic        beam_taken;
  logic        list_empty;

  // run control
  logic        run_waiting;
  logic        run_aborted;
  logic        run_end;
  logic        walk_done;
  logic        passes_pending;
  logic        abort_event;
  logic        aborting;
  logic [3:0]  abort_delay;
  logic [1:0]  slots_used;

  // beam walk
  logic [4:0]  next_cell;
  logic [4:0]  found_cell;
  logic        found_any;
  logic [1:0]  found_beam;
  logic [14:0] found_setting;

  // beam bank
  bank_state_t bank_state;
  logic [4:0]  bank_cell;
  logic [1:0]  bank_beam;
  logic        bank_acquire;
  logic [8:0]  bank_window;
  logic [1:0]  bank_groups;
  logic [3:0]  bank_filter;
  logic        bank_aborted;
  logic [17:0] bank_timing;
  logic [23:0] bank_frequency;
  logic [34:0] bank_rsrp;
  logic        bank_rsrp_valid;
  logic        read_timing_valid;
  logic signed [15:0] bank_base;
  logic [8:0]  bank_remaining;
  logic        bank_first;
  logic [23:0] bank_trial [4];
  logic [23:0] trial_sum;
  logic [1:0]  trial_down;
  logic [1:0]  trial_group;
  logic        pass_fill;
  logic        pass_last_fill;
  logic [5:0]  pass_fill_width;

  // pass queue
  queue_state_t queue_state;
  logic signed [15:0] queue_base;
  logic signed [15:0] queue_base_sss;
  logic [5:0]  queue_width;
  logic [8:0]  queue_end;
  logic        queue_first;
  logic        queue_last;

  // sequencer
  logic        sequence_start;
  logic        sequence_last;
  logic [8:0]  sequence_end;
  logic signed [15:0] sequence_base_sss;
  logic [2:0]  pass_delay;
  logic [3:0]  group_used;

  // command port registers
  assign cmd_ready = cmd_ready_register & ~reset;
  assign command_taken = cmd_valid & cmd_ready;
  assign run_taken = command_taken & ~seed_expected & (cmd_data[31:28] == OPCODE_RUN);

  always_ff @(posedge clk) begin
    if (reset) begin
      command_valid <= 1'b0;
      seed_expected <= 1'b0;
    end else begin
      command_valid <= command_taken;
      if (command_taken) begin
        seed_expected <= ~seed_expected & (cmd_data[31:28] == OPCODE_SEED);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (command_taken) begin
      command <= cmd_data;
      command_second <= seed_expected;
    end
  end

  // cmd_ready drops in the cycle after a RUN is taken
  always_ff @(posedge clk) begin
    if (reset) begin
      cmd_ready_register <= 1'b1;
    end else if (run_taken) begin
      cmd_ready_register <= 1'b0;
    end else if (run_end) begin
      cmd_ready_register <= 1'b1;
    end
  end

  // command decode
  assign opcode = command[31:28];
  assign seed_first_word = command_valid & ~command_second & (opcode == OPCODE_SEED);
  assign seed_second_word = command_valid & command_second;
  assign cell_command = command_valid & ~command_second & (opcode == OPCODE_CELL);
  assign run_command = command_valid & ~command_second & (opcode == OPCODE_RUN);
  assign clear_command = command_valid & ~command_second & (opcode == OPCODE_CLEAR);
  assign load_active = run_command;

  // seed
  always_ff @(posedge clk) begin
    if (seed_first_word) begin
      seed_beam <= command[26:20];
      seed_timing <= command[17:0];
    end
  end

  always_ff @(posedge clk) begin
    if (seed_second_word) begin
      seed_write_beam <= seed_beam;
      seed_write_word <= {command[23:0], seed_timing};
    end
  end

  // Each SEED writes both context words in the two cycles after its second word, so back-to-back
  // SEEDs never overlap.
  always_ff @(posedge clk) begin
    if (reset) begin
      seed_write <= 1'b0;
      seed_half <= 1'b0;
    end else if (seed_second_word) begin
      seed_write <= 1'b1;
      seed_half <= 1'b0;
    end else if (seed_write && !seed_half) begin
      seed_half <= 1'b1;
    end else begin
      seed_write <= 1'b0;
      seed_half <= 1'b0;
    end
  end

  assign seed_address = {seed_write_beam, seed_half};
  assign seed_data = seed_half ? 64'd0 : {22'd0, seed_write_word};

  // cell list
  // A taken beam clears its bit by a write of the whole mask, so that the four bits share one enable
  // and synthesis can gate their clock.
  assign beam_taken = bank_state == BANK_SELECT && found_any;

  for (genvar c = 0; c < CELLS; c++) begin : g_cell
    always_ff @(posedge clk) begin
      if (reset || clear_command || run_end) begin
        cell_mask[c] <= '0;
      end else if (cell_command && command[27:23] == c) begin
        cell_mask[c] <= command[22:19];
      end else if (beam_taken && found_cell == c) begin
        cell_mask[c] <= cell_mask[c] & ~(4'd1 << found_beam);
      end
    end

    always_ff @(posedge clk) begin
      if (cell_command && command[27:23] == c) begin
        cell_setting[c] <= command[18:4];
      end
    end
  end

  always_comb begin
    list_empty = 1'b1;
    next_cell = '0;
    for (int c = CELLS - 1; c >= 0; c--) begin
      if (cell_mask[c] != 4'd0) begin
        list_empty = 1'b0;
        next_cell = c[4:0];
      end
    end
  end

  // run control
  assign passes_pending = ~walk_done | (bank_state != BANK_IDLE) | (queue_state != QUEUE_EMPTY)
                          | stream_valid;
  assign abort_event = capture_start & run_active & ~run_waiting & ~run_aborted & passes_pending;
  assign aborting = abort_event | run_aborted;
  assign run_end = (run_command & list_empty)
                   | (run_active & ~run_waiting & walk_done & (bank_state == BANK_IDLE)
                      & (queue_state == QUEUE_EMPTY) & (slots_used == 2'd0)
                      & (abort_delay == 4'd0));

  always_ff @(posedge clk) begin
    if (reset) begin
      run_active <= 1'b0;
      run_waiting <= 1'b0;
      run_aborted <= 1'b0;
    end else if (run_command && !list_empty) begin
      run_active <= 1'b1;
      run_waiting <= 1'b1;
      run_aborted <= 1'b0;
    end else if (run_end) begin
      run_active <= 1'b0;
    end else begin
      if (run_waiting && snapshot_complete && !capturing && !capture_start) begin
        run_waiting <= 1'b0;
      end
      if (abort_event) begin
        run_aborted <= 1'b1;
      end
    end
  end

  // The abort reaches energy and tracking after every descriptor issued before it.
  always_ff @(posedge clk) begin
    if (reset) begin
      abort_delay <= '0;
    end else if (abort_event || abort_delay != '0) begin
      abort_delay <= {abort_delay[2:0], abort_event};
    end
  end

  assign abort = abort_delay[3];

  // report slots
  always_ff @(posedge clk) begin
    if (reset) begin
      slots_used <= '0;
    end else if (beam_push && !report_taken) begin
      slots_used <= slots_used + 2'd1;
    end else if (report_taken && !beam_push) begin
      slots_used <= slots_used - 2'd1;
    end
  end

  // beam walk
  always_ff @(posedge clk) begin
    if (bank_state == BANK_FIND) begin
      found_cell <= next_cell;
      found_any <= ~list_empty;
    end
  end

  always_comb begin
    found_beam = 2'd3;
    for (int b = 3; b >= 0; b--) begin
      if (cell_mask[found_cell][b]) begin
        found_beam = b[1:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset || run_command) begin
      walk_done <= 1'b0;
    end else if (bank_state == BANK_SELECT && !found_any) begin
      walk_done <= 1'b1;
    end
  end

  // bank state
  always_ff @(posedge clk) begin
    if (reset) begin
      bank_state <= BANK_IDLE;
      bank_aborted <= 1'b0;
    end else begin
      case (bank_state)
        BANK_IDLE: begin
          if (run_active && !run_waiting && !walk_done) begin
            bank_state <= BANK_FIND;
          end
        end
        BANK_FIND: begin
          bank_state <= BANK_SELECT;
        end
        BANK_SELECT: begin
          bank_aborted <= aborting;
          if (!found_any) begin
            bank_state <= BANK_IDLE;
          end else if (aborting) begin
            bank_state <= BANK_RESERVE;
          end else begin
            bank_state <= BANK_READ_TIMING;
          end
        end
        BANK_READ_TIMING, BANK_READ_RSRP, BANK_WAIT_RSRP, BANK_CALCULATE: begin
          if (aborting) begin
            bank_aborted <= 1'b1;
            bank_state <= BANK_RESERVE;
          end else if (bank_state == BANK_READ_TIMING && context_read_grant) begin
            bank_state <= BANK_READ_RSRP;
          end else if (bank_state == BANK_READ_RSRP && context_read_grant) begin
            bank_state <= BANK_WAIT_RSRP;
          end else if (bank_state == BANK_WAIT_RSRP) begin
            bank_state <= BANK_CALCULATE;
          end else if (bank_state == BANK_CALCULATE && trial_down == 2'd0
                       && trial_group == bank_groups) begin
            bank_state <= BANK_RESERVE;
          end
        end
        BANK_RESERVE: begin
          if (slots_used != 2'd2) begin
            bank_state <= (bank_aborted || aborting) ? BANK_IDLE : BANK_PASSES;
          end
        end
        BANK_PASSES: begin
          if (aborting) begin
            bank_state <= BANK_DRAIN;
          end else if (pass_last_fill) begin
            bank_state <= BANK_DRAIN;
          end
        end
        BANK_DRAIN: begin
          if (queue_state == QUEUE_EMPTY) begin
            bank_state <= BANK_IDLE;
          end
        end
        default: begin
          bank_state <= BANK_IDLE;
        end
      endcase
    end
  end

  // beam selection
  assign found_setting = cell_setting[found_cell];

  always_ff @(posedge clk) begin
    if (bank_state == BANK_SELECT && found_any) begin
      bank_cell <= found_cell;
      bank_beam <= found_beam;
      bank_acquire <= found_setting[14];
      bank_window <= {1'b0, found_setting[13:6]} + 9'd1;
      bank_groups <= found_setting[5:4];
      bank_filter <= found_setting[3:0];
    end
  end

  // context words
  assign context_read = (bank_state == BANK_READ_TIMING || bank_state == BANK_READ_RSRP)
                        && !aborting;
  assign context_read_address = {bank_cell, bank_beam, bank_state == BANK_READ_RSRP};

  always_ff @(posedge clk) begin
    if (reset) begin
      read_timing_valid <= 1'b0;
    end else begin
      read_timing_valid <= (bank_state == BANK_READ_TIMING) & context_read_grant;
    end
  end

  always_ff @(posedge clk) begin
    if (read_timing_valid) begin
      bank_timing <= context_read_data[17:0];
      bank_frequency <= context_read_data[41:18];
    end
  end

  always_ff @(posedge clk) begin
    if (bank_state == BANK_WAIT_RSRP) begin
      bank_rsrp <= context_read_data[34:0];
      bank_rsrp_valid <= context_read_data[35];
    end
  end

  // window start and trial frequencies
  always_ff @(posedge clk) begin
    if (bank_state == BANK_WAIT_RSRP) begin
      bank_base <= $signed({2'b00, bank_timing[17:4]}) - $signed({8'd0, bank_window[8:1]});
      bank_remaining <= bank_window;
      bank_first <= 1'b1;
    end else if (pass_fill) begin
      bank_base <= bank_base + $signed(16'(LANES));
      bank_remaining <= bank_remaining - 9'(LANES);
      bank_first <= 1'b0;
    end
  end

  // trial frequencies from f_0 = f - (F - 1) FSTEP in steps of 2 FSTEP
  always_ff @(posedge clk) begin
    if (bank_state == BANK_WAIT_RSRP) begin
      trial_sum <= bank_frequency;
      trial_down <= bank_groups;
      trial_group <= '0;
    end else if (bank_state == BANK_CALCULATE && trial_down != 2'd0) begin
      trial_sum <= trial_sum - {8'd0, frequency_step};
      trial_down <= trial_down - 2'd1;
    end else if (bank_state == BANK_CALCULATE) begin
      trial_sum <= trial_sum + {7'd0, frequency_step, 1'b0};
      trial_group <= trial_group + 2'd1;
    end
  end

  for (genvar g = 0; g < 4; g++) begin : g_trial
    always_ff @(posedge clk) begin
      if (bank_state == BANK_CALCULATE && trial_down == 2'd0 && trial_group == g) begin
        bank_trial[g] <= trial_sum;
      end
    end
  end

  // slot reservation
  assign beam_push = (bank_state == BANK_RESERVE) & (slots_used != 2'd2);
  assign beam_number = {bank_cell, bank_beam};
  assign beam_aborted = bank_aborted | aborting;
  assign beam_timing = bank_timing;
  assign beam_frequency = bank_frequency;
  assign beam_rsrp = bank_rsrp;
  assign beam_rsrp_valid = bank_rsrp_valid;
  assign beam_acquire = bank_acquire;
  assign beam_groups = bank_groups;
  assign beam_filter = bank_filter;

  // pass issue
  assign pass_fill = (bank_state == BANK_PASSES) & (queue_state == QUEUE_EMPTY) & ~aborting;
  assign pass_last_fill = pass_fill & (bank_remaining <= 9'(LANES));
  assign pass_fill_width = (bank_remaining <= 9'(LANES)) ? bank_remaining[5:0] : 6'(LANES);

  always_ff @(posedge clk) begin
    if (pass_fill) begin
      queue_base <= bank_base;
      queue_base_sss <= bank_base + $signed({6'd0, sss_offset});
      queue_width <= pass_fill_width;
      queue_end <= 9'd254 + {3'd0, pass_fill_width};
      queue_first <= bank_first;
      queue_last <= pass_last_fill;
    end
  end

  // The queue holds its pass until the descriptor has reached the groups and energy.
  always_ff @(posedge clk) begin
    if (reset) begin
      queue_state <= QUEUE_EMPTY;
    end else begin
      case (queue_state)
        QUEUE_EMPTY: begin
          if (pass_fill) begin
            queue_state <= QUEUE_FULL;
          end
        end
        QUEUE_FULL: begin
          if (sequence_start) begin
            queue_state <= QUEUE_MOVING;
          end else if (aborting) begin
            queue_state <= QUEUE_EMPTY;
          end
        end
        QUEUE_MOVING: begin
          if (pass_valid) begin
            queue_state <= QUEUE_EMPTY;
          end
        end
        default: begin
          queue_state <= QUEUE_EMPTY;
        end
      endcase
    end
  end

  // sequencer
  assign sequence_last = stream_valid & (stream_count == sequence_end);
  assign sequence_start = (queue_state == QUEUE_FULL) & ~aborting
                          & (~stream_valid | (sequence_last & stream_part));

  always_ff @(posedge clk) begin
    if (reset) begin
      stream_valid <= 1'b0;
      stream_part <= 1'b0;
      stream_count <= '0;
      stream_pass_start <= 1'b0;
      stream_part_start <= 1'b0;
    end else if (sequence_start) begin
      stream_valid <= 1'b1;
      stream_part <= 1'b0;
      stream_count <= '0;
      stream_pass_start <= 1'b1;
      stream_part_start <= 1'b1;
    end else if (sequence_last && !stream_part) begin
      stream_part <= 1'b1;
      stream_count <= '0;
      stream_pass_start <= 1'b0;
      stream_part_start <= 1'b1;
    end else if (sequence_last) begin
      stream_valid <= 1'b0;
      stream_part <= 1'b0;
      stream_count <= '0;
      stream_pass_start <= 1'b0;
      stream_part_start <= 1'b0;
    end else if (stream_valid) begin
      stream_count <= stream_count + 9'd1;
      stream_pass_start <= 1'b0;
      stream_part_start <= 1'b0;
    end
  end

  assign stream_window = stream_valid & ~stream_count[8];

  always_ff @(posedge clk) begin
    if (sequence_start) begin
      stream_index <= queue_base;
      stream_slot <= bank_cell;
      sequence_end <= queue_end;
      sequence_base_sss <= queue_base_sss;
    end else if (sequence_last && !stream_part) begin
      stream_index <= sequence_base_sss;
    end else if (stream_valid) begin
      stream_index <= stream_index + 16'sd1;
    end
  end

  // descriptor timing, three cycles behind the sequencer like the snapshot stream
  always_ff @(posedge clk) begin
    if (reset) begin
      pass_delay <= '0;
    end else if (stream_pass_start || pass_delay != '0) begin
      pass_delay <= {pass_delay[1:0], stream_pass_start};
    end
  end

  assign pass_valid = pass_delay[2];
  assign pass_width = queue_width;
  assign pass_frequencies = {1'b0, bank_groups} + 3'd1;
  assign pass_base = queue_base;
  assign pass_first = queue_first;
  assign pass_last = queue_last;

  assign group_used = {bank_groups == 2'd3, bank_groups[1], bank_groups != 2'd0, 1'b1};

  for (genvar g = 0; g < 4; g++) begin : g_descriptor
    assign group_frequency[g] = bank_trial[g];
    for (genvar k = 0; k < LANES; k++) begin : g_lane
      assign group_mask[g][k] = group_used[g] && (k < queue_width);
    end
  end

endmodule

// Bit-exact reference model of Biwa-NCM

package ncm_model_pkg;

  localparam int SAMPLES = 16384;
  localparam int BEAMS = 128;
  localparam int CELLS = 32;
  localparam int REPLICA_WORDS = 64;
  localparam int REPLICA_LENGTH = 256;
  localparam int MAX_WIDTH = 256;
  localparam int MAX_STREAM = 255 + 40;

  localparam bit [3:0] OP_NOP = 4'h0;
  localparam bit [3:0] OP_SEED = 4'h1;
  localparam bit [3:0] OP_CELL = 4'h2;
  localparam bit [3:0] OP_RUN = 4'h3;
  localparam bit [3:0] OP_CLEAR = 4'h4;

  localparam bit [6:0] REG_GAINS = 7'h00;
  localparam bit [6:0] REG_FSTEP_LOW = 7'h01;
  localparam bit [6:0] REG_FSTEP_HIGH = 7'h02;
  localparam bit [6:0] REG_SSS_LOW = 7'h03;
  localparam bit [6:0] REG_SSS_HIGH = 7'h04;
  localparam bit [6:0] REG_COEF = 7'h10;
  localparam bit [6:0] REG_RSEL = 7'h40;
  localparam bit [6:0] REG_RDATA = 7'h41;
  localparam bit [6:0] REG_STATUS = 7'h7F;

  typedef struct packed {
    bit [3:0] timing_shift;
    bit [3:0] frequency_shift;
    bit [15:0] fstep;
    bit [9:0] sss_offset;
    bit [15:0][15:0] coef;
  } config_t;

  typedef struct packed {
    bit [17:0] timing;
    bit [23:0] frequency;
    bit [34:0] rsrp;
    bit rsrp_valid;
  } context_t;

  typedef struct packed {
    bit listed;
    bit [3:0] beam_mask;
    bit acquire;
    bit [8:0] width;
    bit [2:0] frequencies;
    bit [3:0] filter;
  } cell_t;

  typedef struct packed {
    int peak_offset;
    int peak_group;
    longint peak_energy;
  } peak_t;

  typedef struct packed {
    bit [6:0] beam;
    peak_t peak;
    context_t updated;
    bit [63:0] report;
  } beam_result_t;

  // Memories and registers
  byte snapshot_i [SAMPLES];
  byte snapshot_q [SAMPLES];
  bit [255:0] pss_memory [REPLICA_WORDS];
  bit [255:0] sss_memory [REPLICA_WORDS];
  context_t contexts [BEAMS];
  cell_t cell_list [CELLS];
  config_t staged;

  // Replica staging
  bit staging_sss;
  bit [5:0] staging_address;
  int staging_position;
  bit [255:0] staging_word;

  // Half-received SEED
  bit seed_pending;
  bit [6:0] seed_beam;
  bit [17:0] seed_timing;

  // Copies taken by RUN
  config_t run_config;
  cell_t run_cells [CELLS];

  int cos_table [1024];
  int sin_table [1024];

  // Tables and start-up state

  function automatic void build_tables();
    real angle;
    for (int i = 0; i < 1024; i++) begin
      angle = 2.0 * 3.14159265358979323846 * real'(i) / 1024.0;
      cos_table[i] = int'(511.0 * $cos(angle));
      sin_table[i] = int'(511.0 * $sin(angle));
    end
  endfunction

  function automatic void clear_cell_list();
    for (int c = 0; c < CELLS; c++)
      cell_list[c] = '0;
  endfunction

  function automatic void core_reset();
    clear_cell_list();
    seed_pending = 0;
    staging_sss = 0;
    staging_address = '0;
    staging_position = 0;
  endfunction

  function automatic void init();
    build_tables();
    core_reset();
    staging_word = '0;
    staged = '0;
    run_config = '0;
    for (int c = 0; c < CELLS; c++)
      run_cells[c] = '0;
  endfunction

  // Configuration registers

  function automatic void register_write(bit [6:0] address, bit [7:0] data);
    if (address >= REG_COEF && address < REG_COEF + 32) begin
      int index = (address - REG_COEF) / 2;
      if (address[0])
        staged.coef[index][15:8] = data;
      else
        staged.coef[index][7:0] = data;
      return;
    end

    case (address)
      REG_GAINS: begin
        staged.timing_shift = data[3:0];
        staged.frequency_shift = data[7:4];
      end
      REG_FSTEP_LOW: staged.fstep[7:0] = data;
      REG_FSTEP_HIGH: staged.fstep[15:8] = data;
      REG_SSS_LOW: staged.sss_offset[7:0] = data;
      REG_SSS_HIGH: staged.sss_offset[9:8] = data[1:0];
      REG_RSEL: begin
        staging_sss = data[7];
        staging_address = data[5:0];
        staging_position = 0;
      end
      REG_RDATA: replica_byte(data);
      default: ;
    endcase
  endfunction

  function automatic void replica_byte(bit [7:0] data);
    staging_word[8 * staging_position +: 8] = data;
    staging_position++;
    if (staging_position == 32) begin
      if (staging_sss)
        sss_memory[staging_address] = staging_word;
      else
        pss_memory[staging_address] = staging_word;
      staging_address++;
      staging_position = 0;
    end
  endfunction

  // Commands

  function automatic void seed_beam_context(bit [6:0] beam, bit [17:0] timing, bit [23:0] frequency);
    contexts[beam].timing = timing;
    contexts[beam].frequency = frequency;
    contexts[beam].rsrp = '0;
    contexts[beam].rsrp_valid = 0;
  endfunction

  function automatic cell_t decode_cell(bit [31:0] word);
    cell_t entry;
    entry.listed = 1;
    entry.beam_mask = word[22:19];
    entry.acquire = word[18];
    entry.width = 9'(word[17:10]) + 9'd1;
    entry.frequencies = 3'(word[9:8]) + 3'd1;
    entry.filter = word[7:4];
    return entry;
  endfunction

  // Returns 1 when the word starts a run
  function automatic bit take_command(bit [31:0] word);
    if (seed_pending) begin
      seed_pending = 0;
      seed_beam_context(seed_beam, seed_timing, word[23:0]);
      return 0;
    end

    case (word[31:28])
      OP_SEED: begin
        seed_pending = 1;
        seed_beam = word[26:20];
        seed_timing = word[17:0];
      end
      OP_CELL: cell_list[word[27:23]] = decode_cell(word);
      OP_RUN: return 1;
      OP_CLEAR: clear_cell_list();
      default: ;
    endcase
    return 0;
  endfunction

  function automatic void run_begin();
    run_config = staged;
    for (int c = 0; c < CELLS; c++)
      run_cells[c] = cell_list[c];
    clear_cell_list();
  endfunction

  // Window and trial frequencies

  function automatic int window_start(bit [17:0] timing, int width);
    return int'(timing >> 4) - width / 2;
  endfunction

  function automatic int pass_count(int width, int lanes);
    return (width + lanes - 1) / lanes;
  endfunction

  function automatic int pass_width(int width, int lanes, int pass);
    int rest = width - pass * lanes;
    return (rest < lanes) ? rest : lanes;
  endfunction

  function automatic int trial_offset(int group, int frequencies, bit [15:0] fstep);
    return (2 * group - frequencies + 1) * int'(fstep);
  endfunction

  // Snapshot and replica reads

  function automatic void read_sample(int index, output int sample_i, output int sample_q);
    if (index < 0 || index >= SAMPLES) begin
      sample_i = 0;
      sample_q = 0;
    end else begin
      sample_i = int'(snapshot_i[index]);
      sample_q = int'(snapshot_q[index]);
    end
  endfunction

  function automatic void replica_signs(bit sss, int slot, output int sign_i [REPLICA_LENGTH],
                                        output int sign_q [REPLICA_LENGTH]);
    bit [255:0] word;
    for (int n = 0; n < REPLICA_LENGTH; n++) begin
      word = sss ? sss_memory[2 * slot + n / 128] : pss_memory[2 * slot + n / 128];
      sign_i[n] = word[2 * (n % 128)] ? -1 : 1;
      sign_q[n] = word[2 * (n % 128) + 1] ? -1 : 1;
    end
  endfunction

  // Derotator

  function automatic int saturate8(int value);
    if (value > 127)
      return 127;
    if (value < -128)
      return -128;
    return value;
  endfunction

  function automatic bit [23:0] nco_phase(int cycle, bit [23:0] frequency);
    return 24'(longint'(cycle) * longint'(frequency));
  endfunction

  function automatic void derotate(int x_i, int x_q, bit [23:0] phase, output int y_i, output int y_q);
    int index = int'(phase[23:14]);
    int c = cos_table[index];
    int s = sin_table[index];
    int v_i = x_i * c + x_q * s;
    int v_q = x_q * c - x_i * s;
    y_i = saturate8((v_i + 256) >>> 9);
    y_q = saturate8((v_q + 256) >>> 9);
  endfunction

  // One part of a pass: samples first .. first + length - 1, phase from zero
  function automatic void stream_part(int first, int length, bit [23:0] frequency,
                                      output int y_i [MAX_STREAM], output int y_q [MAX_STREAM]);
    int x_i;
    int x_q;
    for (int c = 0; c < MAX_STREAM; c++) begin
      y_i[c] = 0;
      y_q[c] = 0;
    end
    for (int c = 0; c < length; c++) begin
      read_sample(first + c, x_i, x_q);
      derotate(x_i, x_q, nco_phase(c, frequency), y_i[c], y_q[c]);
    end
  endfunction

  // Lane accumulator

  function automatic void lane_sum(int lane, const ref int y_i [MAX_STREAM], const ref int y_q [MAX_STREAM],
                                   const ref int sign_i [REPLICA_LENGTH], const ref int sign_q [REPLICA_LENGTH],
                                   output int sum_i, output int sum_q);
    sum_i = 0;
    sum_q = 0;
    for (int n = 0; n < REPLICA_LENGTH; n++) begin
      sum_i += y_i[lane + n] * sign_i[n] + y_q[lane + n] * sign_q[n];
      sum_q += y_q[lane + n] * sign_i[n] - y_i[lane + n] * sign_q[n];
    end
  endfunction

  function automatic longint part_energy(int sum_i, int sum_q);
    return longint'(sum_i) * longint'(sum_i) + longint'(sum_q) * longint'(sum_q);
  endfunction

  // Peak search over every pass, lane and group of a beam
  function automatic peak_t search_beam(int lanes, config_t cfg, cell_t entry, int slot, context_t state);
    int width = int'(entry.width);
    int frequencies = int'(entry.frequencies);
    int start = window_start(state.timing, width);
    longint energy [MAX_WIDTH][4];
    int pss_i [REPLICA_LENGTH];
    int pss_q [REPLICA_LENGTH];
    int sss_i [REPLICA_LENGTH];
    int sss_q [REPLICA_LENGTH];
    int stream_pss_i [MAX_STREAM];
    int stream_pss_q [MAX_STREAM];
    int stream_sss_i [MAX_STREAM];
    int stream_sss_q [MAX_STREAM];
    peak_t peak;

    replica_signs(0, slot, pss_i, pss_q);
    replica_signs(1, slot, sss_i, sss_q);

    for (int p = 0; p < pass_count(width, lanes); p++) begin
      int base = start + p * lanes;
      int wide = pass_width(width, lanes, p);
      for (int g = 0; g < frequencies; g++) begin
        bit [23:0] trial = state.frequency + 24'(trial_offset(g, frequencies, cfg.fstep));
        stream_part(base, 255 + wide, trial, stream_pss_i, stream_pss_q);
        stream_part(base + int'(cfg.sss_offset), 255 + wide, trial, stream_sss_i, stream_sss_q);
        for (int k = 0; k < wide; k++) begin
          int a_i;
          int a_q;
          int b_i;
          int b_q;
          lane_sum(k, stream_pss_i, stream_pss_q, pss_i, pss_q, a_i, a_q);
          lane_sum(k, stream_sss_i, stream_sss_q, sss_i, sss_q, b_i, b_q);
          energy[p * lanes + k][g] = part_energy(a_i, a_q) + part_energy(b_i, b_q);
        end
      end
    end

    // Lowest offset, then lowest group, wins a tie
    peak.peak_energy = -1;
    peak.peak_offset = start;
    peak.peak_group = 0;
    for (int j = 0; j < width; j++)
      for (int g = 0; g < frequencies; g++)
        if (energy[j][g] > peak.peak_energy) begin
          peak.peak_energy = energy[j][g];
          peak.peak_offset = start + j;
          peak.peak_group = g;
        end
    return peak;
  endfunction

  // Tracking loops

  function automatic bit [17:0] clamp_timing(longint value);
    if (value < 0)
      return '0;
    if (value > 262143)
      return 18'h3FFFF;
    return 18'(value);
  endfunction

  function automatic bit [17:0] track_timing(bit [17:0] timing, int peak_offset, bit [3:0] shift);
    longint error = 16 * longint'(peak_offset) - longint'(timing);
    return clamp_timing(longint'(timing) + (error >>> shift));
  endfunction

  function automatic bit [17:0] acquire_timing(int peak_offset);
    return clamp_timing(16 * longint'(peak_offset));
  endfunction

  function automatic bit [23:0] track_frequency(bit [23:0] frequency, int offset, bit [3:0] shift);
    return frequency + 24'(offset >>> shift);
  endfunction

  function automatic bit [23:0] acquire_frequency(bit [23:0] frequency, int offset);
    return frequency + 24'(offset);
  endfunction

  // Layer-3 RSRP filter

  function automatic bit [34:0] rsrp_filter(bit [34:0] filtered, longint measured, bit [15:0] coef);
    longint difference = measured - longint'(filtered);
    longint step = (longint'(coef) * difference + 64'sd16384) >>> 15;
    longint value = longint'(filtered) + step;
    if (value < 0)
      return '0;
    if (value > 64'h7_FFFF_FFFF)
      return 35'h7_FFFF_FFFF;
    return 35'(value);
  endfunction

  // Report format

  function automatic int bit_length(bit [34:0] value);
    for (int i = 34; i >= 0; i--)
      if (value[i])
        return i + 1;
    return 0;
  endfunction

  function automatic bit [3:0] rsrp_exponent(bit [34:0] value);
    int length = bit_length(value);
    return (length > 20) ? 4'(length - 20) : 4'd0;
  endfunction

  function automatic bit [63:0] report_word(bit [6:0] beam, context_t updated);
    bit [3:0] exponent = rsrp_exponent(updated.rsrp);
    bit [34:0] mantissa = updated.rsrp >> exponent;
    return {beam, 1'b0, updated.timing[17:2], updated.frequency[23:8], exponent, mantissa[19:0]};
  endfunction

  function automatic bit [63:0] aborted_report(bit [6:0] beam);
    return {beam, 1'b1, 56'd0};
  endfunction

  // One beam of a run
  function automatic beam_result_t measure(int lanes, config_t cfg, int cell_number, cell_t entry, int beam_in_cell,
                                           context_t state);
    beam_result_t result;
    int offset;

    result.beam = 7'(4 * cell_number + beam_in_cell);
    result.peak = search_beam(lanes, cfg, entry, cell_number, state);
    offset = trial_offset(result.peak.peak_group, int'(entry.frequencies), cfg.fstep);

    if (entry.acquire) begin
      result.updated.timing = acquire_timing(result.peak.peak_offset);
      result.updated.frequency = acquire_frequency(state.frequency, offset);
    end else begin
      result.updated.timing = track_timing(state.timing, result.peak.peak_offset, cfg.timing_shift);
      result.updated.frequency = track_frequency(state.frequency, offset, cfg.frequency_shift);
    end

    if (entry.acquire || !state.rsrp_valid)
      result.updated.rsrp = 35'(result.peak.peak_energy);
    else
      result.updated.rsrp = rsrp_filter(state.rsrp, result.peak.peak_energy, cfg.coef[entry.filter]);
    result.updated.rsrp_valid = 1;

    result.report = report_word(result.beam, result.updated);
    return result;
  endfunction

  // Every beam of the run copied by run_begin, in run order
  function automatic void run_results(int lanes, ref beam_result_t results [$]);
    results.delete();
    for (int c = 0; c < CELLS; c++) begin
      if (!run_cells[c].listed)
        continue;
      for (int b = 0; b < 4; b++)
        if (run_cells[c].beam_mask[b])
          results.push_back(measure(lanes, run_config, c, run_cells[c], b, contexts[4 * c + b]));
    end
  endfunction

  // Results of the run as if one replica word already held its new value, for a write that races the passes
  function automatic void run_results_with_word(int lanes, bit sss, bit [5:0] address, bit [255:0] word,
                                                ref beam_result_t results [$]);
    bit [255:0] kept = sss ? sss_memory[address] : pss_memory[address];
    if (sss)
      sss_memory[address] = word;
    else
      pss_memory[address] = word;
    run_results(lanes, results);
    if (sss)
      sss_memory[address] = kept;
    else
      pss_memory[address] = kept;
  endfunction

  function automatic void commit(beam_result_t result);
    contexts[result.beam] = result.updated;
  endfunction

endpackage

// Self-checking top-level testbench of fre_top
module fre_tb;
  import fre_tb_pkg::*;

  // run options
  string test_name = "workload";
  int    seed = 1;
  real   core_period = 0.8889;
  logic  stepping_a1 = 1'b0;
  int    watchdog_us = 150;

  // ports
  logic         core_clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic         desc_valid = 1'b0;
  logic [103:0] desc_key = '0;
  logic [13:0]  desc_len = '0;
  logic [3:0]   desc_flags = '0;
  logic         rec_valid;
  logic [191:0] rec_data;
  logic         rec_ready = 1'b0;
  logic         epoch_pulse = 1'b0;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;
  logic [32:0]  ring_in = '0;
  logic [32:0]  ring_out;

  fre_top dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .ring_clk    (ring_clk),
    .ring_rst_n  (ring_rst_n),
    .desc_valid  (desc_valid),
    .desc_key    (desc_key),
    .desc_len    (desc_len),
    .desc_flags  (desc_flags),
    .rec_valid   (rec_valid),
    .rec_data    (rec_data),
    .rec_ready   (rec_ready),
    .epoch_pulse (epoch_pulse),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .ring_in     (ring_in),
    .ring_out    (ring_out)
  );

  // ---------------------------------------------------------------------------------------------
  // Errors and verdict

  int errors = 0;
  int bench_errors = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 25) begin
      $display("MISMATCH at %0.3f ns: %s", $realtime, message);
    end
    if (errors == 25) begin
      $display("MISMATCH further mismatches are not printed");
    end
  endfunction

  // A check of the bench's own construction, such as a directed case that missed its plan
  function automatic void bench_error(string message);
    bench_errors++;
    fail({"bench: ", message});
  endfunction

  longint core_cycle = 0;

  function automatic void finish_run();
    $display("FIGURE cycles %0d", core_cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d mismatches in test %s", errors, test_name);
    end
    $finish;
  endfunction

  // ---------------------------------------------------------------------------------------------
  // Core side state

  typedef struct packed {
    logic         valid;
    logic [103:0] key;
    logic [13:0]  len;
    logic [3:0]   flags;
    logic         pulse;
    logic         mark;
  } stimulus_t;

  typedef struct packed {
    logic        set;
    logic [1:0]  table_number;
    logic [1:0]  word;
    logic [6:0]  index;
    logic [63:0] bits;
  } injection_t;

  typedef enum int {READY_HIGH, READY_LOW, READY_RANDOM, READY_HOLD_END} ready_mode_t;
  typedef enum int {PULSE_NONE, PULSE_ON_END_TAKE, PULSE_AFTER_END_TAKE} pulse_mode_t;
  typedef enum int {INIT_NOT_DONE, INIT_UNSURE, INIT_DONE} init_t;

  // Cycles after core_rst_n rises in which STATUS.init_done may be set
  localparam int INIT_EARLIEST = 128;
  localparam int INIT_LATEST = 160;

  stimulus_t   stimulus_queue [$];
  int          stimulus_waiting = 0;
  injection_t  injection_queue [$];
  int          injection_waiting = 0;
  logic        idle_noise = 1'b1;
  ready_mode_t ready_mode = READY_HIGH;
  int          ready_percent = 50;
  int          end_hold_cycles = 0;
  int          end_hold_left = 0;
  logic        end_hold_armed = 1'b0;
  pulse_mode_t pulse_mode = PULSE_NONE;
  logic        pulse_next = 1'b0;
  longint      end_take_pulse_cycle = -1;

  stimulus_t   applied = '0;
  logic        applied_ready = 1'b0;
  logic        applied_rst_n = 1'b0;
  logic        presented_valid = 1'b0;
  record_t     presented_data = '0;
  record_t     last_presented = '0;
  logic        flip_pending = 1'b0;
  injection_t  flip_request = '0;

  logic        core_reset_request = 1'b1;
  int          core_low_edges = 0;
  int          core_high_edges = 0;
  logic        core_judging = 1'b0;
  int          core_resets = 0;
  init_t       init_state = INIT_NOT_DONE;
  int          ring_core_low_edges = 0;

  // start of the oldest unanswered read of each address, since a held value may come from its fetch
  longint      read_waiting_since [logic [15:0]];

  // mark bookkeeping for the measured window
  longint      mark_first_cycle = -1;
  longint      mark_last_cycle = -1;
  realtime     mark_first_ns = 0;
  realtime     mark_last_ns = 0;
  realtime     last_core_edge_ns = 0;

  // ---------------------------------------------------------------------------------------------
  // Model state that the ports can see

  fre_model    model;
  logic [7:0]  epoch_number = '0;
  logic        control_enable = 1'b0;
  logic        enable_effective = 1'b0;
  logic        enable_unsure = 1'b0;
  logic [8:0]  pass_limit = 9'd384;
  logic        limit_unsure = 1'b0;
  logic [8:0]  limit_alternative = '0;
  logic        control_unsure = 1'b0;
  logic        salt_error = 1'b0;
  logic        leftover_flag = 1'b0;
  logic [8:0]  leftovers = '0;
  logic        busy = 1'b0;
  logic        counted_since_pulse = 1'b0;
  logic [31:0] count_desc = '0;
  logic [31:0] count_new = '0;
  logic [31:0] count_record = '0;
  logic [31:0] count_overrun = '0;
  logic [31:0] corrected_low = '0;
  logic [31:0] corrected_high = '0;
  logic [31:0] uncorrectable_low = '0;
  logic [31:0] uncorrectable_high = '0;
  int          pending_corrected = 0;
  int          pending_uncorrectable = 0;
  int          pending_leftovers = 0;
  int          last_passes = 0;
  longint      peel_start_cycle = 0;
  longint      peel_first_record = -1;
  longint      longest_peel = 0;
  int          peels_done = 0;
  int          salt_drops = 0;
  record_t     expected_records [$];

  // Edges after an accepted pulse by which a pure record of cell 0 of sub-table 0 is presented
  localparam int PEEL_FIRST_LATEST = 13;
  localparam int PEEL_FIRST_EMPTY = 8;

  // Per-cycle history of the model, for reads whose value was fetched at some unknown cycle
  localparam int HISTORY = 16384;
  logic [31:0] history_desc [HISTORY];
  logic [31:0] history_new [HISTORY];
  logic [31:0] history_record [HISTORY];
  logic [31:0] history_overrun [HISTORY];
  logic [31:0] history_corrected_low [HISTORY];
  logic [31:0] history_corrected_high [HISTORY];
  logic [31:0] history_uncorrectable_low [HISTORY];
  logic [31:0] history_uncorrectable_high [HISTORY];
  logic [1:0]  history_init [HISTORY];
  logic        history_busy [HISTORY];
  logic [7:0]  history_epoch [HISTORY];
  logic [8:0]  history_leftovers_now [HISTORY];
  logic [8:0]  history_leftovers_next [HISTORY];
  logic        history_flag_now [HISTORY];
  logic        history_flag_next [HISTORY];

  function automatic void history_store();
    int slot;
    slot = int'(core_cycle % HISTORY);
    history_desc[slot] = count_desc;
    history_new[slot] = count_new;
    history_record[slot] = count_record;
    history_overrun[slot] = count_overrun;
    history_corrected_low[slot] = corrected_low;
    history_corrected_high[slot] = corrected_high + (busy ? 32'(pending_corrected) : 32'd0);
    history_uncorrectable_low[slot] = uncorrectable_low;
    history_uncorrectable_high[slot] = uncorrectable_high + (busy ? 32'(pending_uncorrectable) : 32'd0);
    history_init[slot] = 2'(init_state);
    history_busy[slot] = busy;
    history_epoch[slot] = epoch_number;
    history_leftovers_now[slot] = leftovers;
    history_leftovers_next[slot] = busy ? 9'(pending_leftovers) : leftovers;
    history_flag_now[slot] = leftover_flag;
    history_flag_next[slot] = leftover_flag | (stepping_a1 && busy && pending_leftovers != 0);
  endfunction

  // SRAM access rules: counted descriptors of the last three edges ({counted, set}, newest first),
  // and the last edge with a descriptor in the pipeline, a peel, a record or a reset
  localparam int IDLE_EDGES = 16;
  logic [1:0]  counted_history [3] = '{default: 2'b00};
  logic        counted_now = 1'b0;
  logic        counted_set_now = 1'b0;
  longint      last_activity_cycle = 0;
  int unsigned complaints_seen = 0;

  // ---------------------------------------------------------------------------------------------
  // Core model events

  function automatic void model_core_reset();
    model.clear_tables();
    model.clear_filter();
    epoch_number = '0;
    control_enable = 1'b0;
    enable_effective = 1'b0;
    pass_limit = 9'(PASS_LIMIT_RESET);
    limit_unsure = 1'b0;
    control_unsure = 1'b0;
    salt_error = 1'b0;
    leftover_flag = 1'b0;
    leftovers = '0;
    busy = 1'b0;
    counted_since_pulse = 1'b0;
    count_desc = '0;
    count_new = '0;
    count_record = '0;
    count_overrun = '0;
    corrected_low = '0;
    corrected_high = '0;
    uncorrectable_low = '0;
    uncorrectable_high = '0;
    pending_corrected = 0;
    pending_uncorrectable = 0;
    pending_leftovers = 0;
    expected_records.delete();
    last_presented = '0;
    read_waiting_since.delete();
    core_resets++;
  endfunction

  function automatic void model_descriptor();
    logic is_new;
    int corrected_sure;
    int uncorrectable_sure;
    int corrected_maybe;
    int uncorrectable_maybe;
    if (init_state == INIT_NOT_DONE) begin
      return;
    end
    if (init_state == INIT_UNSURE || enable_unsure) begin
      bench_error("descriptor driven while init_done or enable is settling");
      return;
    end
    if (!enable_effective || (stepping_a1 && applied.flags[0])) begin
      return;
    end
    is_new = model.descriptor(applied.key, applied.len, int'(epoch_number[0]), core_cycle, corrected_sure,
                              uncorrectable_sure, corrected_maybe, uncorrectable_maybe);
    count_desc++;
    counted_now = 1'b1;
    counted_set_now = epoch_number[0];
    if (is_new) begin
      count_new++;
    end
    corrected_low += 32'(corrected_sure);
    corrected_high += 32'(corrected_sure + corrected_maybe);
    uncorrectable_low += 32'(uncorrectable_sure);
    uncorrectable_high += 32'(uncorrectable_sure + uncorrectable_maybe);
    counted_since_pulse = 1'b1;
  endfunction

  function automatic void model_pulse();
    if (init_state == INIT_NOT_DONE) begin
      return;
    end
    if (init_state == INIT_UNSURE) begin
      bench_error("epoch pulse driven while init_done is settling");
      return;
    end
    if (busy) begin
      count_overrun++;
      return;
    end
    model.records.delete();
    model.peel(int'(epoch_number[0]), epoch_number, int'(pass_limit));
    if (limit_unsure && (model.peel_passes >= int'(pass_limit) || model.peel_passes >= int'(limit_alternative))) begin
      bench_error("peel that depends on a PEEL_PASS_LIMIT value the bench does not know");
    end
    foreach (model.records[i]) begin
      expected_records.push_back(model.records[i]);
    end
    epoch_number++;
    model.clear_filter();
    counted_since_pulse = 1'b0;
    pending_corrected = model.peel_corrected;
    pending_uncorrectable = model.peel_uncorrectable;
    pending_leftovers = model.peel_leftovers;
    last_passes = model.peel_passes;
    busy = 1'b1;
    peel_start_cycle = core_cycle;
    peel_first_record = -1;
  endfunction

  int records_by_type [4];
  int records_corrected = 0;
  int records_uncorrectable = 0;

  function automatic void take_record(record_t seen);
    record_t expected;
    count_record++;
    records_by_type[seen[172:171]]++;
    records_corrected += int'(seen[190]);
    records_uncorrectable += int'(seen[191]);
    if (expected_records.size() == 0) begin
      fail({"record taken with none expected: ", describe_record(seen)});
      return;
    end
    expected = expected_records.pop_front();
    if (seen !== expected) begin
      fail($sformatf("record %0d of the peel\n    expected %s\n    seen     %s", count_record,
                     describe_record(expected), describe_record(seen)));
    end
    if (expected[172:171] == RECORD_END) begin
      busy = 1'b0;
      corrected_low += 32'(pending_corrected);
      corrected_high += 32'(pending_corrected);
      uncorrectable_low += 32'(pending_uncorrectable);
      uncorrectable_high += 32'(pending_uncorrectable);
      leftovers = 9'(pending_leftovers);
      if (stepping_a1 && pending_leftovers != 0) begin
        leftover_flag = 1'b1;
      end
      pending_corrected = 0;
      pending_uncorrectable = 0;
      peels_done++;
      if (core_cycle - peel_start_cycle > longest_peel) begin
        longest_peel = core_cycle - peel_start_cycle;
      end
    end
  endfunction

  // ---------------------------------------------------------------------------------------------
  // Core edge: outcome, outputs, next inputs

  function automatic void core_edge();
    core_cycle++;
    counted_now = 1'b0;
    if (flip_pending) begin
      model.flip(int'(flip_request.set), int'(flip_request.table_number), int'(flip_request.index),
                 int'(flip_request.word), flip_request.bits);
      flip_pending = 1'b0;
    end

    // reset at this edge
    if (!applied_rst_n) begin
      core_low_edges++;
      core_high_edges = 0;
    end else begin
      core_low_edges = 0;
      if (core_high_edges < 1000000) begin
        core_high_edges++;
      end
    end

    if (core_low_edges >= 3) begin
      if (core_low_edges == 3) begin
        if (core_judging && presented_valid && applied_ready) begin
          take_record(presented_data);
        end
        model_core_reset();
        core_judging = 1'b1;
      end
      init_state = INIT_NOT_DONE;
    end else begin
      if (applied.mark) begin
        if (mark_first_cycle < 0) begin
          mark_first_cycle = core_cycle;
          mark_first_ns = last_core_edge_ns;
        end
        mark_last_cycle = core_cycle;
        mark_last_ns = last_core_edge_ns;
      end
      if (applied.valid) begin
        model_descriptor();
      end
      if (applied.pulse) begin
        model_pulse();
      end
      if (core_judging && presented_valid && applied_ready) begin
        take_record(presented_data);
      end
      if (core_low_edges == 0 && core_judging) begin
        if (core_high_edges >= INIT_LATEST) begin
          init_state = INIT_DONE;
        end else if (core_high_edges >= INIT_EARLIEST) begin
          init_state = INIT_UNSURE;
        end else begin
          init_state = INIT_NOT_DONE;
        end
      end
    end
    history_store();
  endfunction

  function automatic void core_observe();
    logic    now_valid;
    record_t now_data;
    now_valid = rec_valid;
    now_data = rec_data;
    if (core_judging) begin
      if (core_low_edges >= 3) begin
        if (now_valid !== 1'b0) begin
          fail("rec_valid is high in core reset");
        end
        if (now_data !== '0) begin
          fail("rec_data is not zero in core reset");
        end
      end else begin
        if (presented_valid && !applied_ready) begin
          if (now_valid !== 1'b1) begin
            fail("rec_valid fell while rec_ready was low");
          end else if (now_data !== presented_data) begin
            fail($sformatf("rec_data changed while rec_ready was low\n    before %s\n    after  %s",
                           describe_record(presented_data), describe_record(now_data)));
          end
        end
        if (now_valid === 1'b1) begin
          if (expected_records.size() == 0) begin
            fail({"record presented with none expected: ", describe_record(now_data)});
          end
          last_presented = now_data;
          if (busy && peel_first_record < 0) begin
            peel_first_record = core_cycle;
          end
        end else if (now_valid !== 1'b0) begin
          fail("rec_valid is unknown");
        end else if (now_data !== last_presented) begin
          fail($sformatf("rec_data changed while rec_valid was low\n    held %s\n    seen %s",
                         describe_record(last_presented), describe_record(now_data)));
        end
      end
    end
    presented_valid = (now_valid === 1'b1);
    presented_data = now_data;
  endfunction

  function automatic void core_drive();
    stimulus_t  next;
    logic       ready;
    logic       pulse_extra;
    injection_t injection;
    string      instance_key;

    if (stimulus_queue.size() > 0) begin
      next = stimulus_queue.pop_front();
      stimulus_waiting--;
    end else begin
      next = '0;
    end
    if (!next.valid && idle_noise) begin
      next.key = {$urandom, $urandom, $urandom, $urandom};
      next.len = 14'($urandom);
      next.flags = 4'($urandom);
    end

    // east port
    case (ready_mode)
      READY_HIGH: ready = 1'b1;
      READY_LOW: ready = 1'b0;
      READY_RANDOM: ready = ($urandom_range(99) < ready_percent);
      default: begin
        if (end_hold_left > 0) begin
          end_hold_left--;
          ready = 1'b0;
        end else if (end_hold_armed && presented_valid && presented_data[172:171] == RECORD_END) begin
          end_hold_armed = 1'b0;
          end_hold_left = end_hold_cycles - 1;
          ready = 1'b0;
        end else begin
          ready = 1'b1;
        end
      end
    endcase

    // pulses tied to the end-of-epoch take
    pulse_extra = pulse_next;
    pulse_next = 1'b0;
    if (pulse_mode != PULSE_NONE && presented_valid && presented_data[172:171] == RECORD_END && ready) begin
      if (pulse_mode == PULSE_ON_END_TAKE) begin
        pulse_extra = 1'b1;
        end_take_pulse_cycle = core_cycle + 1;
      end else begin
        pulse_next = 1'b1;
        end_take_pulse_cycle = core_cycle + 2;
      end
      pulse_mode = PULSE_NONE;
    end

    // error injection, flipped on the next edge
    if (injection_queue.size() > 0) begin
      injection = injection_queue.pop_front();
      injection_waiting--;
      instance_key = $sformatf("u_merge%0d.u_ram_%s%0d", injection.table_number, injection.set ? "b" : "a",
                               injection.word);
      fre_sram_pkg::inject(instance_key, 32'(injection.index), injection.bits);
      flip_request = injection;
      flip_pending = 1'b1;
    end

    desc_valid = next.valid;
    desc_key = next.key;
    desc_len = next.len;
    desc_flags = next.flags;
    epoch_pulse = next.pulse | pulse_extra;
    rec_ready = ready;
    core_rst_n = !core_reset_request;
    applied = next;
    applied.pulse = next.pulse | pulse_extra;
    applied_ready = ready;
    applied_rst_n = !core_reset_request;
  endfunction

  // Rules for the SRAM models at the next edge. The R stage of a descriptor sampled on edge n reads
  // on edge n + 3, so the oldest history entry decides the reads of the next edge.
  function automatic void sram_rules();
    logic [1:0] reader;
    logic       judged;
    counted_history[2] = counted_history[1];
    counted_history[1] = counted_history[0];
    counted_history[0] = {counted_now, counted_set_now};
    reader = counted_history[2];
    if (counted_now || busy || presented_valid || expected_records.size() != 0 || core_low_edges != 0) begin
      last_activity_cycle = core_cycle;
    end
    judged = core_judging && core_low_edges == 0 && init_state == INIT_DONE;
    fre_sram_pkg::rules_on = judged;
    fre_sram_pkg::filter_read_allowed = reader[1];
    fre_sram_pkg::table_read_allowed_a = (reader == 2'b10) || (busy && epoch_number[0]);
    fre_sram_pkg::table_read_allowed_b = (reader == 2'b11) || (busy && !epoch_number[0]);
    fre_sram_pkg::pins_still = judged && core_cycle - last_activity_cycle >= IDLE_EDGES;
    if (fre_sram_pkg::complaint_count != complaints_seen) begin
      fail($sformatf("SRAM access: %s (%0d so far)", fre_sram_pkg::complaint_text,
                     fre_sram_pkg::complaint_count));
      complaints_seen = fre_sram_pkg::complaint_count;
    end
  endfunction

  always @(posedge core_clk) begin
    last_core_edge_ns = $realtime;
  end

  always @(negedge core_clk) begin
    core_edge();
    core_observe();
    core_drive();
    sram_rules();
  end

  // Ring edges at which core_rst_n was low, as the ring node sees them
  always @(posedge ring_clk) begin
    ring_core_low_edges = core_rst_n ? 0 : ring_core_low_edges + 1;
  end

  // ---------------------------------------------------------------------------------------------
  // Register reads checked against the model

  localparam int HISTORY_DESC = 0;
  localparam int HISTORY_NEW = 1;
  localparam int HISTORY_RECORD = 2;
  localparam int HISTORY_OVERRUN = 3;
  localparam int HISTORY_CORRECTED = 4;
  localparam int HISTORY_UNCORRECTABLE = 5;

  function automatic logic window_has(int which, longint low, longint high, logic [31:0] value);
    for (longint c = low; c <= high; c++) begin
      int slot;
      logic [31:0] lower;
      logic [31:0] upper;
      slot = int'(c % HISTORY);
      case (which)
        HISTORY_DESC: begin
          lower = history_desc[slot];
          upper = lower;
        end
        HISTORY_NEW: begin
          lower = history_new[slot];
          upper = lower;
        end
        HISTORY_RECORD: begin
          lower = history_record[slot];
          upper = lower;
        end
        HISTORY_OVERRUN: begin
          lower = history_overrun[slot];
          upper = lower;
        end
        HISTORY_CORRECTED: begin
          lower = history_corrected_low[slot];
          upper = history_corrected_high[slot];
        end
        default: begin
          lower = history_uncorrectable_low[slot];
          upper = history_uncorrectable_high[slot];
        end
      endcase
      if (lower <= value && value <= upper) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic void check_status(logic [31:0] value, longint low, longint high);
    logic init_seen;
    logic busy_seen;
    logic epoch_seen;
    logic leftovers_seen;
    logic flag_seen;
    init_seen = 1'b0;
    busy_seen = 1'b0;
    epoch_seen = 1'b0;
    leftovers_seen = 1'b0;
    flag_seen = 1'b0;
    for (longint c = low; c <= high; c++) begin
      int slot;
      slot = int'(c % HISTORY);
      if (history_init[slot] == 2'(INIT_UNSURE) || history_init[slot] == (value[0] ? 2'(INIT_DONE) : 2'(INIT_NOT_DONE))) begin
        init_seen = 1'b1;
      end
      if (history_busy[slot] == value[1]) begin
        busy_seen = 1'b1;
      end
      if (history_epoch[slot] == value[15:8]) begin
        epoch_seen = 1'b1;
      end
      if (history_leftovers_now[slot] == value[24:16] || history_leftovers_next[slot] == value[24:16]) begin
        leftovers_seen = 1'b1;
      end
      if (history_flag_now[slot] == value[4] || history_flag_next[slot] == value[4]) begin
        flag_seen = 1'b1;
      end
    end
    if (value[31:25] != 0 || value[7:5] != 0 || (!stepping_a1 && value[4])) begin
      fail($sformatf("STATUS %h has reserved bits set", value));
    end
    if (!init_seen) begin
      fail($sformatf("STATUS.init_done %0d does not match the model", value[0]));
    end
    if (!busy_seen) begin
      fail($sformatf("STATUS.peel_busy %0d does not match the model", value[1]));
    end
    if (!epoch_seen) begin
      fail($sformatf("STATUS.epoch %0d does not match the model (now %0d)", value[15:8], epoch_number));
    end
    if (value[2] != value[8]) begin
      fail($sformatf("STATUS.active_set %0d is not the low bit of epoch %0d", value[2], value[15:8]));
    end
    if (value[3] != salt_error) begin
      fail($sformatf("STATUS.salt_error %0d, expected %0d", value[3], salt_error));
    end
    if (!leftovers_seen) begin
      fail($sformatf("STATUS.leftovers %0d does not match the model (now %0d)", value[24:16], leftovers));
    end
    if (stepping_a1 && !flag_seen) begin
      fail($sformatf("STATUS bit 4 %0d does not match the model", value[4]));
    end
  endfunction

  // A read answered at cycle high with a fetch started after cycle start
  function automatic void check_read(logic [15:0] addr, logic [31:0] value, longint start, longint high);
    longint low;
    low = start - 24;
    if (low < high - HISTORY + 2) begin
      low = high - HISTORY + 2;
    end
    if (low < 1) begin
      low = 1;
    end
    case (addr)
      ADDR_CONTROL: begin
        if (value != {31'd0, control_enable} && !(control_unsure && value[31:1] == 0)) begin
          fail($sformatf("CONTROL read %h, expected %h", value, {31'd0, control_enable}));
        end
      end
      ADDR_PASS_LIMIT: begin
        if (value != {23'd0, pass_limit} && !(limit_unsure && value == {23'd0, limit_alternative})) begin
          fail($sformatf("PEEL_PASS_LIMIT read %0d, expected %0d", value, pass_limit));
        end
      end
      ADDR_STATUS: check_status(value, low, high);
      ADDR_DESC_COUNT: begin
        if (!window_has(HISTORY_DESC, low, high, value)) begin
          fail($sformatf("DESC_COUNT read %0d, model %0d", value, count_desc));
        end
      end
      ADDR_NEW_FLOW_COUNT: begin
        if (!window_has(HISTORY_NEW, low, high, value)) begin
          fail($sformatf("NEW_FLOW_COUNT read %0d, model %0d", value, count_new));
        end
      end
      ADDR_RECORD_COUNT: begin
        if (!window_has(HISTORY_RECORD, low, high, value)) begin
          fail($sformatf("RECORD_COUNT read %0d, model %0d", value, count_record));
        end
      end
      ADDR_OVERRUN_COUNT: begin
        if (!window_has(HISTORY_OVERRUN, low, high, value)) begin
          fail($sformatf("OVERRUN_COUNT read %0d, model %0d", value, count_overrun));
        end
      end
      ADDR_CORRECTED_COUNT: begin
        if (!window_has(HISTORY_CORRECTED, low, high, value)) begin
          fail($sformatf("CORRECTED_COUNT read %0d, model %0d to %0d", value, corrected_low, corrected_high));
        end
      end
      ADDR_UNCORRECTABLE_COUNT: begin
        if (!window_has(HISTORY_UNCORRECTABLE, low, high, value)) begin
          fail($sformatf("UNCORRECTABLE_COUNT read %0d, model %0d to %0d", value, uncorrectable_low,
                         uncorrectable_high));
        end
      end
      default: begin
        if (value != 0) begin
          fail($sformatf("address %h read %h, expected zero", addr, value));
        end
      end
    endcase
  endfunction

  // Register write as the core domain applies it
  function automatic void model_register_write(logic [15:0] addr, logic [31:0] data);
    if (!core_rst_n || core_low_edges > 0) begin
      return;
    end
    if (addr == ADDR_CONTROL) begin
      control_enable = data[0];
      control_unsure = 1'b0;
    end else if (addr == ADDR_PASS_LIMIT) begin
      pass_limit = data[8:0];
      limit_unsure = 1'b0;
    end else if (addr == ADDR_STATUS) begin
      if (data[3]) begin
        salt_error = 1'b0;
      end
      if (stepping_a1 && data[4]) begin
        leftover_flag = 1'b0;
      end
    end else if (addr >= ADDR_SALT && addr < ADDR_SALT + SALT_WORDS) begin
      if (control_enable || enable_effective || counted_since_pulse || busy) begin
        salt_error = 1'b1;
        salt_drops++;
      end else begin
        model.write_salt(int'(addr - ADDR_SALT), data);
      end
    end
  endfunction

  // ---------------------------------------------------------------------------------------------
  // Ring master, node checker and next node

  typedef struct packed {
    logic [32:0] word;
    int          id;
    logic [1:0]  kind;
  } ring_slot_t;

  localparam logic [1:0] SLOT_IDLE = 2'd0;
  localparam logic [1:0] SLOT_HEADER = 2'd1;
  localparam logic [1:0] SLOT_DATA = 2'd2;
  localparam logic [1:0] SLOT_LOOSE = 2'd3;

  // message outcomes
  localparam logic [2:0] RESULT_PASSED = 3'd0;
  localparam logic [2:0] RESULT_ACK = 3'd1;
  localparam logic [2:0] RESULT_NACK = 3'd2;
  localparam logic [2:0] RESULT_OTHER = 3'd3;
  localparam logic [2:0] RESULT_LOST = 3'd4;

  localparam int MESSAGES = 4096;

  logic [32:0] ring_words [$];
  int          ring_ids [$];
  logic [1:0]  ring_kinds [$];
  ring_slot_t  ring_applied = '0;
  logic        ring_applied_rst_n = 1'b0;
  logic        ring_reset_request = 1'b1;
  int          ring_low_edges = 0;
  int          ring_high_edges = 0;
  logic        ring_judging = 1'b0;
  logic        ring_owner = 1'b0;
  int          next_message = 1;
  int          ring_resets = 0;

  logic [1:0]  message_op [MESSAGES];
  logic [15:0] message_addr [MESSAGES];
  logic [31:0] message_data [MESSAGES];
  longint      message_start [MESSAGES];
  logic        message_done [MESSAGES];
  logic [2:0]  message_result [MESSAGES];
  logic [31:0] message_reply [MESSAGES];

  // header sent at the edge before
  logic        header_before = 1'b0;
  int          header_before_id = 0;
  logic        header_before_node = 1'b0;
  logic        header_before_ack = 1'b0;
  logic        header_before_bench = 1'b0;

  // next node writes, NACKs in core reset
  int          bench_node_writes = 0;
  int          nacks_in_reset = 0;

  function automatic void complete_message(int id, logic [2:0] result, logic [31:0] reply);
    if (id <= 0) begin
      return;
    end
    message_result[id] = result;
    message_reply[id] = reply;
    message_done[id] = 1'b1;
  endfunction

  function automatic void ring_edge();
    logic [32:0] seen;
    logic [32:0] sent;
    logic        handled;
    seen = ring_out;
    sent = ring_applied.word;

    // ring reset at this edge
    if (!ring_applied_rst_n) begin
      ring_low_edges++;
      ring_high_edges = 0;
      if (ring_low_edges == 3) begin
        ring_judging = 1'b1;
        ring_resets++;
        read_waiting_since.delete();
      end
    end else begin
      ring_low_edges = 0;
      if (ring_high_edges < 1000000) begin
        ring_high_edges++;
      end
    end
    handled = ring_applied_rst_n ? (ring_high_edges >= 3) : (ring_low_edges <= 2);

    if (!ring_judging) begin
      if (ring_applied.kind == SLOT_HEADER) begin
        complete_message(ring_applied.id, RESULT_LOST, '0);
      end
      header_before = 1'b0;
      return;
    end

    if (header_before) begin
      // data word of that header
      if (header_before_node && header_before_ack && message_op[header_before_id] == OP_READ) begin
        if (seen[32] !== 1'b0) begin
          fail($sformatf("ring data word of an answered read is %h", seen));
        end
        begin
          logic [15:0] addr;
          longint      start;
          addr = message_addr[header_before_id];
          start = message_start[header_before_id];
          if (read_waiting_since.exists(addr) && read_waiting_since[addr] < start) begin
            start = read_waiting_since[addr];
          end
          read_waiting_since.delete(addr);
          check_read(addr, seen[31:0], start, core_cycle);
        end
        complete_message(header_before_id, RESULT_ACK, seen[31:0]);
      end else begin
        if (seen !== sent) begin
          fail($sformatf("ring data word after a header: sent %h, node sent %h", sent, seen));
        end
        if (header_before_node) begin
          if (header_before_ack && message_op[header_before_id] == OP_WRITE) begin
            model_register_write(message_addr[header_before_id], message_data[header_before_id]);
          end
          if (!header_before_ack && message_op[header_before_id] == OP_READ &&
              !read_waiting_since.exists(message_addr[header_before_id])) begin
            read_waiting_since[message_addr[header_before_id]] = message_start[header_before_id];
          end
          complete_message(header_before_id, header_before_ack ? RESULT_ACK : RESULT_NACK, seen[31:0]);
        end else if (header_before_bench) begin
          if (message_op[header_before_id] == OP_WRITE) begin
            bench_node_writes++;
            if (seen[31:0] !== message_data[header_before_id] || seen[32]) begin
              fail($sformatf("the next node accepted a write of %h, sent %h", seen, message_data[header_before_id]));
            end
            complete_message(header_before_id, RESULT_ACK, seen[31:0]);
          end else begin
            complete_message(header_before_id, RESULT_ACK, 32'hB0B0_0000 | 32'(message_addr[header_before_id]));
          end
        end else begin
          complete_message(header_before_id, message_result[header_before_id], seen[31:0]);
        end
      end
      if (ring_applied.kind == SLOT_HEADER) begin
        // a header right after a data word is never sent by this master
        bench_error("ring header sent in the data cycle of another message");
      end
      header_before = 1'b0;
    end else if (!handled) begin
      if (seen !== '0) begin
        fail($sformatf("ring_out is %h while the node is in ring reset", seen));
      end
      if (ring_applied.kind == SLOT_HEADER) begin
        complete_message(ring_applied.id, RESULT_LOST, '0);
      end
      header_before = 1'b0;
    end else if (sent[32]) begin
      logic [1:0]  op;
      logic [1:0]  status;
      logic [7:0]  hop;
      logic [32:0] expected;
      int          id;
      op = sent[31:30];
      status = sent[29:28];
      hop = sent[23:16];
      id = ring_applied.id;
      header_before = 1'b1;
      header_before_id = id;
      header_before_node = 1'b0;
      header_before_ack = 1'b0;
      header_before_bench = 1'b0;
      if (status != STATUS_REQUEST) begin
        if (seen !== sent) begin
          fail($sformatf("answered ring header changed: sent %h, node sent %h", sent, seen));
        end
        if (id > 0) begin
          message_result[id] = RESULT_OTHER;
        end
      end else if (hop != 0) begin
        expected = sent;
        expected[23:16] = hop - 8'd1;
        if (seen !== expected) begin
          fail($sformatf("passing ring request: expected %h, node sent %h", expected, seen));
        end
        if (hop == 8'd1) begin
          header_before_bench = 1'b1;
        end else if (id > 0) begin
          message_result[id] = RESULT_PASSED;
        end
      end else begin
        header_before_node = 1'b1;
        if (seen[32] !== 1'b1 || seen[31:30] !== op || seen[27:0] !== sent[27:0] ||
            (seen[29:28] !== STATUS_ACK && seen[29:28] !== STATUS_NACK)) begin
          fail($sformatf("answer to a request for this node: sent %h, node sent %h", sent, seen));
          header_before = seen[32];
        end
        header_before_ack = (seen[29:28] == STATUS_ACK);
        if (op[1] && header_before_ack) begin
          fail($sformatf("request with reserved opcode %0d was ACKed", op));
        end
        if (ring_core_low_edges >= 4) begin
          if (header_before_ack) begin
            fail($sformatf("request to %h ACKed while the core is in reset", sent[15:0]));
          end else begin
            nacks_in_reset++;
          end
        end
      end
    end else begin
      if (seen !== sent) begin
        fail($sformatf("ring word changed: sent %h, node sent %h", sent, seen));
      end
      header_before = 1'b0;
    end
  endfunction

  function automatic void ring_drive();
    ring_slot_t next;
    next = '0;
    if (ring_words.size() > 0) begin
      next.word = ring_words.pop_front();
      next.id = ring_ids.pop_front();
      next.kind = ring_kinds.pop_front();
    end
    ring_in = next.word;
    ring_rst_n = !ring_reset_request;
    ring_applied = next;
    ring_applied_rst_n = !ring_reset_request;
  endfunction

  always @(negedge ring_clk) begin
    ring_edge();
    ring_drive();
  end

  // ---------------------------------------------------------------------------------------------
  // Ring master

  function automatic int ring_message(logic [1:0] op, logic [1:0] status, logic [7:0] hop, logic [15:0] addr,
                                      logic [31:0] data, longint start);
    int         id;
    ring_slot_t header;
    ring_slot_t payload;
    id = next_message;
    next_message = (next_message % (MESSAGES - 1)) + 1;
    message_op[id] = op;
    message_addr[id] = addr;
    message_data[id] = data;
    message_start[id] = start;
    message_done[id] = 1'b0;
    message_result[id] = RESULT_PASSED;
    message_reply[id] = '0;
    header.word = {1'b1, op, status, 4'd0, hop, addr};
    header.id = id;
    header.kind = SLOT_HEADER;
    payload.word = {1'b0, data};
    payload.id = id;
    payload.kind = SLOT_DATA;
    ring_push(header, 1'b0);
    ring_push(payload, 1'b0);
    return id;
  endfunction

  function automatic void ring_push(ring_slot_t slot, logic front);
    if (front) begin
      ring_words.push_front(slot.word);
      ring_ids.push_front(slot.id);
      ring_kinds.push_front(slot.kind);
    end else begin
      ring_words.push_back(slot.word);
      ring_ids.push_back(slot.id);
      ring_kinds.push_back(slot.kind);
    end
  endfunction

  // A message that goes out ahead of any words already queued
  function automatic int ring_message_front(logic [1:0] op, logic [7:0] hop, logic [15:0] addr, logic [31:0] data);
    int         id;
    ring_slot_t header;
    ring_slot_t payload;
    id = ring_message(op, STATUS_REQUEST, hop, addr, data, core_cycle);
    payload.word = ring_words.pop_back();
    payload.id = ring_ids.pop_back();
    payload.kind = ring_kinds.pop_back();
    header.word = ring_words.pop_back();
    header.id = ring_ids.pop_back();
    header.kind = ring_kinds.pop_back();
    ring_push(payload, 1'b1);
    ring_push(header, 1'b1);
    return id;
  endfunction

  function automatic void ring_loose(logic [32:0] word);
    ring_slot_t slot;
    slot.word = word;
    slot.id = 0;
    slot.kind = SLOT_LOOSE;
    ring_push(slot, 1'b0);
  endfunction

  // Bench variables used by the steps below
  localparam int SALTS_RANDOM = 0;
  localparam int SALTS_FIELDS = 1;
  localparam int SALTS_ZERO_TABLE0 = 2;
  logic [31:0] salt_plan [SALT_WORDS];
  key_t        flow_pool [$];
  logic [13:0] flow_size [$];
  logic traffic_on = 1'b0;
  int   unused_cells0 [$];
  int   unused_cells1 [$];
  int   unused_cells2 [$];
  logic traffic_running = 1'b0;

  // Steps and tests. They are class methods so that the simulator builds each once instead of
  // copying it into every caller.
  class bench_steps;

    static task automatic ring_acquire();
      while (ring_owner) begin
        @(negedge ring_clk);
      end
      ring_owner = 1'b1;
    endtask

    static task automatic ring_release();
      ring_owner = 1'b0;
    endtask

    static task automatic ring_wait(int id);
      int guard;
      guard = 0;
      while (!message_done[id]) begin
        @(negedge ring_clk);
        guard++;
        if (guard > 5000) begin
          fail($sformatf("ring message %0d to %h never came back", id, message_addr[id]));
          message_done[id] = 1'b1;
          message_result[id] = RESULT_LOST;
        end
      end
    endtask

    static task automatic ring_gap(int cycles);
      repeat (cycles) @(negedge ring_clk);
    endtask

    static task automatic reg_write(logic [15:0] addr, logic [31:0] data);
      int id;
      int tries;
      ring_acquire();
      tries = 0;
      forever begin
        id = ring_message(OP_WRITE, STATUS_REQUEST, 8'd0, addr, data, core_cycle);
        ring_wait(id);
        if (message_result[id] == RESULT_ACK) begin
          break;
        end
        tries++;
        if (tries > 3000) begin
          fail($sformatf("write to %h never ACKed", addr));
          break;
        end
      end
      ring_release();
    endtask

    // A read retried on later laps until answered. The first try must start a fetch unless a value may be held.
    static task automatic reg_read(logic [15:0] addr, output logic [31:0] value, input logic expect_fetch = 1'b1);
      int     id;
      int     tries;
      longint start;
      ring_acquire();
      tries = 0;
      start = core_cycle;
      value = '0;
      forever begin
        id = ring_message(OP_READ, STATUS_REQUEST, 8'd0, addr, 32'hDEAD_0000 | 32'(tries), start);
        ring_wait(id);
        if (message_result[id] == RESULT_ACK) begin
          if (tries == 0 && expect_fetch) begin
            fail($sformatf("read of %h answered without a fetch", addr));
          end
          value = message_reply[id];
          break;
        end
        tries++;
        if (tries > 3000) begin
          fail($sformatf("read of %h never answered", addr));
          break;
        end
      end
      ring_release();
    endtask

    static task automatic reg_check(logic [15:0] addr);
      logic [31:0] value;
      reg_read(addr, value);
    endtask

    static task automatic check_registers();
      reg_check(ADDR_CONTROL);
      reg_check(ADDR_PASS_LIMIT);
      reg_check(ADDR_STATUS);
      reg_check(ADDR_DESC_COUNT);
      reg_check(ADDR_NEW_FLOW_COUNT);
      reg_check(ADDR_RECORD_COUNT);
      reg_check(ADDR_OVERRUN_COUNT);
      reg_check(ADDR_CORRECTED_COUNT);
      reg_check(ADDR_UNCORRECTABLE_COUNT);
    endtask

    // ---------------------------------------------------------------------------------------------
    // Core stimulus

    static task automatic push(stimulus_t item);
      stimulus_queue.push_back(item);
      stimulus_waiting++;
    endtask

    static task automatic push_descriptor(key_t key, logic [13:0] len, logic [3:0] flags = 4'd0,
                                          logic pulse = 1'b0, logic mark = 1'b0);
      stimulus_t item;
      item.valid = 1'b1;
      item.key = key;
      item.len = len;
      item.flags = flags;
      item.pulse = pulse;
      item.mark = mark;
      push(item);
    endtask

    static task automatic push_idle(int cycles);
      stimulus_t item;
      item = '0;
      repeat (cycles) push(item);
    endtask

    static task automatic push_pulse();
      stimulus_t item;
      item = '0;
      item.pulse = 1'b1;
      push(item);
    endtask

    static task automatic wait_cycles(int cycles);
      repeat (cycles) @(negedge core_clk);
    endtask

    static task automatic drain();
      while (stimulus_waiting > 0 || injection_waiting > 0) begin
        @(negedge core_clk);
      end
      @(negedge core_clk);
      @(negedge core_clk);
    endtask

    static task automatic wait_peel(int limit = 60000);
      int guard;
      guard = 0;
      while (busy) begin
        @(negedge core_clk);
        guard++;
        if (guard > limit) begin
          fail($sformatf("peel of epoch %0d did not end (%0d records left)", epoch_number - 8'd1,
                         expected_records.size()));
          break;
        end
      end
    endtask

    static task automatic close_epoch();
      push_pulse();
      drain();
      wait_peel();
    endtask

    static task automatic inject(int set, int table_number, int word, int index, logic [63:0] bits);
      injection_t item;
      item.set = set[0];
      item.table_number = table_number[1:0];
      item.word = word[1:0];
      item.index = index[6:0];
      item.bits = bits;
      injection_queue.push_back(item);
      injection_waiting++;
      drain();
    endtask

    // ---------------------------------------------------------------------------------------------
    // Salts and keys

    // Under SALTS_FIELDS each hash reads its own field of the key (bits 12:0, 25:13, 32:26, 39:33 and 46:40),
    // plus random rows for key bits 47 and up, so a key can be built from the cells it must reach.
    static function automatic int field_offset(int h);
      case (h)
        0: return 0;
        1: return 13;
        2: return 26;
        3: return 33;
        default: return 40;
      endcase
    endfunction

    static function automatic void plan_salts(int kind);
      logic [SALT_WORDS*32-1:0] flat;
      flat = '0;
      for (int w = 0; w < SALT_WORDS; w++) begin
        flat[32 * w +: 32] = $urandom;
      end
      if (kind != SALTS_RANDOM) begin
        for (int h = 0; h < 5; h++) begin
          for (int i = 0; i < 104; i++) begin
            for (int j = 0; j < hash_width(h); j++) begin
              logic value;
              if (kind == SALTS_ZERO_TABLE0) begin
                value = (h == 2) ? 1'b0 : flat[hash_base(h) + hash_width(h) * i + j];
              end else if (i >= field_offset(h) && i < field_offset(h) + hash_width(h)) begin
                value = (i - field_offset(h) == j);
              end else if (i >= 47) begin
                value = flat[hash_base(h) + hash_width(h) * i + j];
              end else begin
                value = 1'b0;
              end
              flat[hash_base(h) + hash_width(h) * i + j] = value;
            end
          end
        end
      end
      for (int w = 0; w < SALT_WORDS; w++) begin
        salt_plan[w] = flat[32 * w +: 32];
      end
    endfunction

    static task automatic write_salts();
      for (int w = 0; w < SALT_WORDS; w++) begin
        reg_write(ADDR_SALT + 16'(w), salt_plan[w]);
      end
    endtask

    static function automatic key_t random_key();
      key_t key;
      key[103:72] = {8'($urandom_range(1, 223)), 24'($urandom)};
      key[71:40] = $urandom;
      key[39:24] = 16'($urandom_range(1024, 65535));
      key[23:8] = ($urandom_range(3) == 0) ? 16'd53 : ($urandom_range(1) ? 16'd443 : 16'($urandom));
      case ($urandom_range(9))
        0: key[7:0] = 8'd1;
        1, 2: key[7:0] = 8'd17;
        3: key[7:0] = 8'($urandom);
        default: key[7:0] = 8'd6;
      endcase
      return key;
    endfunction

    // A key that reaches the given filter bits and cells under SALTS_FIELDS
    static function automatic key_t field_key(int f0, int f1, int i0, int i1, int i2);
      key_t key;
      key = {$urandom, $urandom, $urandom, $urandom};
      key[46:0] = '0;
      key[12:0] = 13'(f0) ^ model.hash(0, key);
      key[25:13] = 13'(f1) ^ model.hash(1, key);
      key[32:26] = 7'(i0) ^ 7'(model.hash(2, key));
      key[39:33] = 7'(i1) ^ 7'(model.hash(3, key));
      key[46:40] = 7'(i2) ^ 7'(model.hash(4, key));
      return key;
    endfunction

    static function automatic logic [13:0] packet_length();
      int pick;
      pick = $urandom_range(99);
      if (pick < 40) begin
        return 14'($urandom_range(64, 128));
      end else if (pick < 90) begin
        return 14'($urandom_range(129, 1518));
      end else begin
        return 14'($urandom_range(1519, 16383));
      end
    endfunction

    // ---------------------------------------------------------------------------------------------
    // Bring-up

    static task automatic power_up();
      core_reset_request = 1'b1;
      ring_reset_request = 1'b1;
      while (core_low_edges < 40 || ring_low_edges < 8) begin
        @(posedge core_clk);
      end
      @(posedge ring_clk);
      ring_reset_request = 1'b0;
      repeat ($urandom_range(0, 3)) @(posedge ring_clk);
      @(posedge core_clk);
      core_reset_request = 1'b0;
    endtask

    static task automatic poll_init();
      logic [31:0] value;
      int          polls;
      polls = 0;
      do begin
        reg_read(ADDR_STATUS, value);
        polls++;
        if (polls > 200) begin
          fail("STATUS.init_done never set");
          break;
        end
      end while (!value[0]);
      while (init_state != INIT_DONE) begin
        @(negedge core_clk);
      end
    endtask

    static task automatic set_enable(logic value);
      logic [31:0] read_back;
      drain();
      enable_unsure = 1'b1;
      reg_write(ADDR_CONTROL, {31'd0, value});
      reg_read(ADDR_CONTROL, read_back);
      while (init_state != INIT_DONE) begin
        @(negedge core_clk);
      end
      wait_cycles(32);
      enable_effective = value;
      enable_unsure = 1'b0;
    endtask

    static task automatic bring_up(int salt_kind);
      power_up();
      poll_init();
      plan_salts(salt_kind);
      write_salts();
      set_enable(1'b1);
    endtask

    // ---------------------------------------------------------------------------------------------
    // Traffic

    static task automatic make_pool(int flows);
      flow_pool.delete();
      flow_size.delete();
      for (int f = 0; f < flows; f++) begin
        flow_pool.push_back(random_key());
        flow_size.push_back(packet_length());
      end
    endtask

    // One epoch from pool flows first to first+active-1, skewed towards the first
    static task automatic push_epoch(int first, int active, int cycles, logic pulse_at_end,
                                     logic mark = 1'b0, int gap_percent = 0);
      for (int c = 0; c < cycles; c++) begin
        int          pick;
        real         u;
        logic [13:0] len;
        logic [3:0]  flags;
        if (gap_percent > 0 && $urandom_range(99) < gap_percent && !(pulse_at_end && c == cycles - 1)) begin
          push_idle(1);
          continue;
        end
        u = real'($urandom_range(0, 99999)) / 100000.0;
        pick = (first + int'(u * u * real'(active))) % flow_pool.size();
        len = ($urandom_range(3) == 0) ? packet_length() : flow_size[pick];
        flags = ($urandom_range(31) == 0) ? 4'd1 : 4'($urandom_range(0, 15)) & 4'he;
        push_descriptor(flow_pool[pick], len, flags, pulse_at_end && c == cycles - 1, mark);
      end
    endtask

    // Background traffic for the reset runs: epochs of descriptors with a pulse whenever the peel is idle
    static task automatic background_traffic();
      traffic_running = 1'b1;
      while (traffic_on) begin
        if (stimulus_waiting < 64) begin
          push_epoch(($urandom_range(0, 7)) * 20, 60, 200, 1'b0, 1'b0, 20);
          if (!busy && enable_effective && !enable_unsure) begin
            push_pulse();
          end
        end
        @(negedge core_clk);
      end
      traffic_running = 1'b0;
    endtask

    // ---------------------------------------------------------------------------------------------
    // Run 1: sustained full-rate workload and the idle window for power

    static task automatic test_workload();
      logic [31:0] desc_before;
      logic [31:0] desc_after;
      int          epochs;
      int          epoch_cycles;
      real         rate;
      realtime     idle_start;

      bring_up(SALTS_RANDOM);
      make_pool(600);
      check_registers();
      reg_read(ADDR_DESC_COUNT, desc_before);

      // full-rate epochs
      epochs = 4;
      epoch_cycles = 3000;
      for (int e = 0; e < epochs; e++) begin
        push_epoch(e * 90, 160, epoch_cycles, 1'b1, 1'b1);
      end
      fork
        begin
          while (stimulus_waiting > 0) begin
            logic [31:0] value;
            reg_read(ADDR_STATUS, value);
            reg_read(ADDR_DESC_COUNT, value);
            reg_read(ADDR_RECORD_COUNT, value);
            ring_gap(40);
          end
        end
      join
      drain();
      wait_peel();
      reg_read(ADDR_DESC_COUNT, desc_after);
      rate = real'(desc_after - desc_before) / real'(mark_last_cycle - mark_first_cycle + 1);
      if (!stepping_a1 && desc_after - desc_before != 32'(mark_last_cycle - mark_first_cycle + 1)) begin
        fail($sformatf("%0d descriptors counted in a window of %0d cycles", desc_after - desc_before,
                       mark_last_cycle - mark_first_cycle + 1));
      end
      if (count_overrun != 0) begin
        $display("NOTE %0d pulses of the workload were overruns", count_overrun);
      end
      check_registers();
      $display("FIGURE descriptors_per_cycle %0.6f", rate);
      $display("FIGURE load_start_ns %0.3f", mark_first_ns);
      $display("FIGURE load_end_ns %0.3f", mark_last_ns);
      $display("FIGURE workload_epochs %0d", peels_done);

      // idle window
      idle_noise = 1'b0;
      wait_cycles(64);
      idle_start = $realtime;
      wait_cycles(2000);
      $display("FIGURE idle_start_ns %0.3f", idle_start);
      $display("FIGURE idle_end_ns %0.3f", $realtime);
      idle_noise = 1'b1;
    endtask

    // ---------------------------------------------------------------------------------------------
    // Run 2: filter rows, epoch swaps and pulses on an idle link (R1, R5, R7)

    static task automatic test_filter();
      key_t        row_flow [12];
      key_t        swap_flow [6];
      key_t        repeat_flow [8];
      logic [31:0] new_before;
      int          bits [$];

      bring_up(SALTS_FIELDS);
      make_pool(200);
      for (int b = 0; b < 64; b++) begin
        bits.push_back(b);
      end
      bits.shuffle();

      // flows sharing filter rows
      for (int k = 0; k < 12; k++) begin
        row_flow[k] = field_key({7'd5, 6'(bits[k])}, {7'd9, 6'(bits[63 - k])}, $urandom_range(127),
                                $urandom_range(127), $urandom_range(127));
      end

      // mid-epoch, back-to-back and spaced
      push_epoch(0, 40, 100, 1'b0);
      push_descriptor(row_flow[0], 100);
      push_idle(8);
      push_descriptor(row_flow[1], 101);
      push_descriptor(row_flow[0], 102);
      push_descriptor(row_flow[1], 103);
      push_descriptor(row_flow[0], 104);
      push_descriptor(row_flow[2], 105);
      push_descriptor(row_flow[0], 106);
      push_descriptor(row_flow[2], 107);
      push_descriptor(row_flow[1], 108);
      for (int gap = 1; gap <= 6; gap++) begin
        push_descriptor(row_flow[3 + gap % 3], 200 + gap);
        push_idle(gap - 1);
        push_descriptor(row_flow[0], 300 + gap);
        push_idle(gap - 1);
        push_descriptor(row_flow[3 + (gap + 1) % 3], 400 + gap);
      end
      for (int k = 4; k < 12; k++) begin
        push_descriptor(row_flow[k], 14'(500 + k));
      end
      for (int k = 4; k < 12; k++) begin
        push_descriptor(row_flow[k], 14'(600 + k));
      end
      push_epoch(0, 40, 100, 1'b0);

      // descriptors in and after the pulse cycle
      for (int k = 0; k < 6; k++) begin
        swap_flow[k] = field_key({7'd5, 6'(bits[20 + k])}, {7'd9, 6'(bits[40 + k])}, $urandom_range(127),
                                 $urandom_range(127), $urandom_range(127));
      end
      push_descriptor(swap_flow[0], 700, 4'd0, 1'b1);
      push_descriptor(swap_flow[0], 701);
      push_descriptor(row_flow[0], 702);
      push_descriptor(swap_flow[1], 703);
      push_descriptor(row_flow[0], 704);
      push_descriptor(swap_flow[1], 705);
      push_descriptor(swap_flow[2], 706);
      push_idle(1);
      push_descriptor(swap_flow[3], 707);
      push_idle(2);
      push_descriptor(swap_flow[2], 708);
      push_descriptor(swap_flow[3], 709);
      push_epoch(0, 40, 60, 1'b0);
      drain();
      if (count_new == count_desc) begin
        bench_error("filter case saw no repeated flow");
      end
      wait_peel();
      check_registers();

      // shared filter bits
      begin
        key_t first;
        key_t second;
        key_t both;
        first = field_key({7'd40, 6'd1}, {7'd41, 6'd2}, 20, 21, 22);
        second = field_key({7'd42, 6'd3}, {7'd43, 6'd4}, 23, 24, 25);
        both = field_key({7'd40, 6'd1}, {7'd43, 6'd4}, 26, 27, 28);
        push_descriptor(first, 1100);
        push_descriptor(field_key({7'd40, 6'd1}, {7'd44, 6'd5}, 29, 30, 31), 1101);
        push_descriptor(second, 1102);
        push_descriptor(both, 1103);
        push_descriptor(first, 1104);
        push_descriptor(both, 1105);
        push_idle(20);
        close_epoch();
        check_registers();
      end

      // both bits set by other flows
      for (int n = 0; n < 32; n++) begin
        int   bit0;
        int   bit1;
        key_t third;
        bit0 = $urandom_range(8191);
        bit1 = $urandom_range(8191);
        push_descriptor(field_key(bit0, $urandom_range(8191), $urandom_range(127), $urandom_range(127),
                                  $urandom_range(127)), packet_length());
        push_idle($urandom_range(0, 3));
        push_descriptor(field_key($urandom_range(8191), bit1, $urandom_range(127), $urandom_range(127),
                                  $urandom_range(127)), packet_length());
        push_idle($urandom_range(0, 3));
        third = field_key(bit0, bit1, $urandom_range(127), $urandom_range(127), $urandom_range(127));
        push_descriptor(third, packet_length());
        push_idle($urandom_range(0, 3));
      end
      push_idle(20);
      close_epoch();
      check_registers();

      // every bit of one row in each array, with the flow's other bit already set, a few cycles behind
      // an update of the same row, so that whether it is new rests on the row passed on in flight
      for (int array = 0; array < 2; array++) begin
        int row;
        row = $urandom_range(127);
        for (int b = 0; b < 64; b++) begin
          int   other;
          int   here;
          key_t setter;
          key_t neighbour;
          key_t flow;
          other = $urandom_range(8191);
          here = row * 64 + b;
          setter = (array == 0) ? field_key($urandom_range(8191), other, $urandom_range(127), $urandom_range(127),
                                            $urandom_range(127))
                                : field_key(other, $urandom_range(8191), $urandom_range(127), $urandom_range(127),
                                            $urandom_range(127));
          neighbour = (array == 0) ? field_key(row * 64 + (b + 1 + $urandom_range(62)) % 64, $urandom_range(8191),
                                               $urandom_range(127), $urandom_range(127), $urandom_range(127))
                                   : field_key($urandom_range(8191), row * 64 + (b + 1 + $urandom_range(62)) % 64,
                                               $urandom_range(127), $urandom_range(127), $urandom_range(127));
          flow = (array == 0) ? field_key(here, other, $urandom_range(127), $urandom_range(127), $urandom_range(127))
                              : field_key(other, here, $urandom_range(127), $urandom_range(127), $urandom_range(127));
          push_descriptor(setter, packet_length());
          push_idle(6);
          push_descriptor(neighbour, packet_length());
          push_idle(b % 4);
          push_descriptor(flow, packet_length());
          push_descriptor(flow, packet_length());
        end
      end
      push_idle(20);
      close_epoch();
      check_registers();

      // back-to-back right after a swap
      push_descriptor(row_flow[6], 800, 4'd0, 1'b1);
      push_descriptor(row_flow[7], 801);
      push_descriptor(row_flow[8], 802);
      push_descriptor(row_flow[6], 803);
      push_descriptor(row_flow[7], 804);
      push_descriptor(row_flow[8], 805);
      push_idle(30);
      close_epoch();
      check_registers();

      // same flows in epochs N and N+2 (R7)
      for (int k = 0; k < 8; k++) begin
        repeat_flow[k] = field_key({7'd12, 6'(bits[k])}, {7'd30, 6'(bits[8 + k])}, $urandom_range(127),
                                   $urandom_range(127), $urandom_range(127));
        push_descriptor(repeat_flow[k], 14'(900 + k));
      end
      close_epoch();
      close_epoch();
      new_before = count_new;
      for (int k = 0; k < 8; k++) begin
        push_descriptor(repeat_flow[k], 14'(950 + k));
      end
      drain();
      if (count_new - new_before != 8) begin
        bench_error("flows of epoch N+2 are not all new in the model");
      end
      check_registers();
      close_epoch();

      // pulses on an idle link, encoder disabled (R5)
      set_enable(1'b0);
      push_descriptor(row_flow[0], 1000);
      close_epoch();
      push_pulse();
      push_pulse();
      drain();
      wait_peel();
      pulse_mode = PULSE_AFTER_END_TAKE;
      push_pulse();
      drain();
      wait_peel();
      drain();
      wait_peel();
      if (end_take_pulse_cycle < 0) begin
        bench_error("no pulse in the cycle after an end-of-epoch take");
      end
      check_registers();

      // silent link after a pulse, in each set
      set_enable(1'b1);
      push_epoch(40, 30, 80, 1'b1);
      drain();
      wait_peel();
      push_epoch(20, 30, 80, 1'b1);
      drain();
      wait_peel();
      pulse_mode = PULSE_AFTER_END_TAKE;
      push_epoch(60, 30, 80, 1'b1);
      drain();
      wait_peel();
      drain();
      push_epoch(80, 30, 80, 1'b1);
      drain();
      wait_peel();
      check_registers();
    endtask

    // ---------------------------------------------------------------------------------------------
    // Run 3: peel order at sub-table switches and pass wraps (R4), long chains and the pass limit

    static task automatic push_planned(key_t keys [$]);
      key_t order [$];
      foreach (keys[k]) begin
        repeat ($urandom_range(1, 3)) order.push_back(keys[k]);
      end
      order.shuffle();
      foreach (order[k]) begin
        push_descriptor(order[k], packet_length());
        if ($urandom_range(3) == 0) begin
          push_idle($urandom_range(1, 4));
        end
      end
    endtask

    static function automatic key_t planned_key(int i0, int i1, int i2);
      return field_key($urandom_range(8191), $urandom_range(8191), i0, i1, i2);
    endfunction

    static task automatic test_peel_order();
      key_t        plan [$];
      int          cells [6][3];
      int          order [6][2];
      int          pure_seen;
      logic [31:0] value;

      bring_up(SALTS_FIELDS);
      make_pool(400);

      // sub-table switches and pass wrap (R4)
      cells = '{'{127, 3, 20}, '{40, 50, 30}, '{40, 127, 1}, '{2, 60, 70}, '{2, 100, 90}, '{2, 100, 127}};
      order = '{'{0, 0}, '{1, 1}, '{3, 1}, '{2, 1}, '{4, 2}, '{5, 2}};
      for (int set = 0; set < 2; set++) begin
        plan.delete();
        for (int f = 0; f < 6; f++) begin
          plan.push_back(planned_key(cells[f][0], cells[f][1], cells[f][2]));
        end
        push_planned(plan);
        push_pulse();
        drain();
        pure_seen = 0;
        foreach (model.records[r]) begin
          if (model.records[r][172:171] == RECORD_PURE) begin
            if (pure_seen < 6 && (model.records[r][103:0] != plan[order[pure_seen][0]] ||
                                  int'(model.records[r][182:181]) != order[pure_seen][1])) begin
              bench_error($sformatf("peel order case is off plan at pure record %0d", pure_seen));
            end
            pure_seen++;
          end
        end
        if (pure_seen != 6 || pending_leftovers != 0) begin
          bench_error("peel order case does not peel exactly its six flows");
        end
        wait_peel();
      end
      check_registers();

      // peel start under full-rate traffic of the new epoch, in each set
      for (int set = 0; set < 2; set++) begin
        key_t lone;
        if (int'(epoch_number[0]) != set) begin
          close_epoch();
        end
        lone = planned_key(0, $urandom_range(127), $urandom_range(127));
        push_idle(8);
        push_descriptor(lone, packet_length(), 4'd0, 1'b1);
        push_epoch(0, 200, 300, 1'b0);
        drain();
        if (model.records.size() == 0 || model.records[0][103:0] != lone || model.records[0][172:171] != RECORD_PURE ||
            model.records[0][189:181] != 9'd0) begin
          bench_error("peel start case does not begin with its flow pure in cell 0 of sub-table 0");
        end
        if (peel_first_record < 0 || peel_first_record - peel_start_cycle > PEEL_FIRST_LATEST) begin
          fail($sformatf("peel of set %0d under full-rate traffic presented its first record %0d edges after the pulse",
                         set, (peel_first_record < 0) ? core_cycle - peel_start_cycle : peel_first_record - peel_start_cycle));
        end
        wait_peel();
        close_epoch();
      end
      check_registers();

      // chain of more than eight passes (S4)
      for (int run = 0; run < 7; run++) begin
        int link [25];
        int crowded [3];
        int limit;
        int limits [7];
        limits = '{PASS_LIMIT_RESET, 8, 0, 1, 5, 12, 3};
        limit = limits[run];
        if (run > 0) begin
          reg_write(ADDR_PASS_LIMIT, 32'(limit));
          reg_check(ADDR_PASS_LIMIT);
        end
        begin
          int used [3][128];
          for (int t = 0; t < 3; t++) begin
            for (int i = 0; i < 128; i++) begin
              used[t][i] = 0;
            end
          end
          for (int k = 0; k <= 24; k++) begin
            int t;
            t = (2 - k % 3 + 3) % 3;
            do begin
              link[k] = $urandom_range(127);
            end while (used[t][link[k]] != 0);
            used[t][link[k]] = 1;
          end
          for (int t = 0; t < 3; t++) begin
            do begin
              crowded[t] = $urandom_range(127);
            end while (used[t][crowded[t]] != 0);
            used[t][crowded[t]] = 1;
          end
        end
        plan.delete();
        for (int k = 0; k < 24; k++) begin
          int c [3];
          int here;
          int next;
          int third;
          here = (2 - k % 3 + 3) % 3;
          next = (2 - (k + 1) % 3 + 3) % 3;
          third = (2 - (k + 2) % 3 + 3) % 3;
          c[here] = link[k];
          c[next] = (k + 1 < 24) ? link[k + 1] : crowded[next];
          c[third] = crowded[third];
          plan.push_back(planned_key(c[0], c[1], c[2]));
        end
        push_planned(plan);
        push_pulse();
        drain();
        if (run == 0 && (last_passes <= 8 || pending_leftovers != 0)) begin
          bench_error($sformatf("chain case peels in %0d passes with %0d leftovers", last_passes, pending_leftovers));
        end
        if (run > 0 && last_passes != ((limit == 0) ? 1 : limit)) begin
          bench_error($sformatf("chain case with limit %0d ran %0d passes", limit, last_passes));
        end
        wait_peel();
        reg_check(ADDR_STATUS);
      end

      // nine-bit limit field
      reg_write(ADDR_PASS_LIMIT, 32'hFFFF_FE05);
      reg_read(ADDR_PASS_LIMIT, value);
      if (value != 32'h5) begin
        fail($sformatf("PEEL_PASS_LIMIT written FFFFFE05 reads %h", value));
      end
      reg_write(ADDR_PASS_LIMIT, 32'(PASS_LIMIT_RESET));

      // overfull epoch
      for (int f = 0; f < 370; f++) begin
        push_descriptor(flow_pool[f], packet_length());
      end
      push_epoch(0, 370, 400, 1'b1);
      drain();
      if (pending_leftovers == 0 && busy) begin
        bench_error("overfull epoch peels completely");
      end
      wait_peel();
      reg_check(ADDR_STATUS);
      push_epoch(100, 60, 300, 1'b1);
      drain();
      wait_peel();
      check_registers();

      // peel start with the encoder pipeline empty
      begin
        key_t lone;
        lone = planned_key(0, $urandom_range(127), $urandom_range(127));
        push_descriptor(lone, packet_length());
        push_idle(16);
        push_pulse();
        drain();
        wait_peel();
        if (model.records.size() == 0 || model.records[0][103:0] != lone || model.records[0][172:171] != RECORD_PURE ||
            model.records[0][189:181] != 9'd0) begin
          bench_error("empty pipeline peel case does not begin with its flow pure in cell 0 of sub-table 0");
        end
        if (peel_first_record - peel_start_cycle != PEEL_FIRST_EMPTY) begin
          fail($sformatf("peel with the encoder pipeline empty presented its first record %0d edges after the pulse, not %0d",
                         peel_first_record - peel_start_cycle, PEEL_FIRST_EMPTY));
        end
      end
      check_registers();
    endtask

    // ---------------------------------------------------------------------------------------------
    // Run 4: ring protocol, holding register and salt writes in each encoder state (R2, R6)

    static task automatic read_lap(logic [15:0] addrs [$]);
      int     ids [$];
      logic   answered [$];
      int     left;
      longint start;
      int     laps;
      ring_acquire();
      start = core_cycle;
      foreach (addrs[a]) begin
        answered.push_back(1'b0);
        ids.push_back(0);
      end
      left = addrs.size();
      laps = 0;
      while (left > 0 && laps < 500) begin
        foreach (addrs[a]) begin
          if (!answered[a]) begin
            ids[a] = ring_message(OP_READ, STATUS_REQUEST, 8'd0, addrs[a], 32'hFACE_0000, start);
          end
        end
        foreach (addrs[a]) begin
          if (!answered[a]) begin
            ring_wait(ids[a]);
            if (message_result[ids[a]] == RESULT_ACK) begin
              if (laps == 0) begin
                fail($sformatf("read of %h answered in the first lap", addrs[a]));
              end
              answered[a] = 1'b1;
              left--;
            end
          end
        end
        laps++;
      end
      if (left > 0) begin
        fail("reads in one lap were never all answered");
      end
      ring_release();
    endtask

    static task automatic test_ring();
      logic [31:0] value;
      logic [15:0] addrs [$];
      logic [8:0]  limits [3] = '{9'h1FF, 9'h155, 9'h0AA};
      int          id;
      int          id2;
      longint      start;
      logic        busy_seen;
      int          polls;

      bring_up(SALTS_RANDOM);
      make_pool(300);

      // all registers and unlisted addresses
      check_registers();
      addrs = '{16'h0003, 16'h0004, 16'h000F, 16'h0016, 16'h00FF, 16'h0100, 16'h0150, 16'h0198, 16'h0199,
                16'h1002, 16'h8000, 16'hFFFF};
      foreach (addrs[a]) begin
        reg_check(addrs[a]);
      end

      // writes without effect
      push_epoch(0, 40, 200, 1'b1);
      drain();
      wait_peel();
      reg_write(ADDR_DESC_COUNT, 32'h1234_5678);
      reg_write(ADDR_RECORD_COUNT, 32'h0);
      reg_write(ADDR_OVERRUN_COUNT, 32'hFFFF_FFFF);
      reg_write(ADDR_CORRECTED_COUNT, 32'h5);
      reg_write(16'h0003, 32'hFFFF_FFFF);
      reg_write(16'h7777, 32'hFFFF_FFFF);
      reg_write(ADDR_STATUS, 32'hFFFF_FFF7);
      check_registers();

      // unused words of the salt page, with the encoder enabled
      addrs = '{ADDR_SALT + 16'(SALT_WORDS), 16'h01C0, 16'h01FF};
      foreach (addrs[a]) begin
        reg_write(addrs[a], 32'hFFFF_FFFF);
        reg_check(ADDR_STATUS);
      end

      // each write leaves the other registers as they are
      foreach (limits[n]) begin
        reg_write(ADDR_PASS_LIMIT, {23'h7F_FFFF, limits[n]});
        reg_write(ADDR_CONTROL, 32'd1);
        reg_check(ADDR_PASS_LIMIT);
        reg_write(ADDR_STATUS, 32'h8);
        reg_write(16'h0199, 32'd0);
        reg_check(ADDR_PASS_LIMIT);
        reg_check(ADDR_CONTROL);
      end
      reg_write(ADDR_PASS_LIMIT, 32'(PASS_LIMIT_RESET));

      // reads in one lap
      addrs = '{ADDR_DESC_COUNT, ADDR_NEW_FLOW_COUNT, ADDR_STATUS, ADDR_PASS_LIMIT, ADDR_RECORD_COUNT, ADDR_CONTROL};
      read_lap(addrs);
      push_epoch(20, 40, 400, 1'b0);
      read_lap(addrs);
      drain();

      // write and read in one lap, two writes
      for (int n = 0; n < 4; n++) begin
        logic [8:0] limit;
        limit = 9'($urandom_range(100, 511));
        ring_acquire();
        start = core_cycle;
        id = ring_message(OP_WRITE, STATUS_REQUEST, 8'd0, ADDR_PASS_LIMIT, {$urandom_range(0, 127), limit}, start);
        id2 = ring_message(OP_READ, STATUS_REQUEST, 8'd0, ADDR_PASS_LIMIT, 32'h0, start);
        ring_wait(id);
        ring_wait(id2);
        if (message_result[id] != RESULT_ACK) begin
          fail("write of an idle node was NACKed");
        end
        if (message_result[id2] == RESULT_ACK) begin
          fail("read right after a write answered without a fetch");
        end
        ring_release();
        reg_read(ADDR_PASS_LIMIT, value, 1'b0);
        if (value != {23'd0, limit}) begin
          fail($sformatf("PEEL_PASS_LIMIT read %0d after writing %0d in the same lap", value, limit));
        end
      end
      ring_acquire();
      id = ring_message(OP_WRITE, STATUS_REQUEST, 8'd0, ADDR_PASS_LIMIT, 32'd200, core_cycle);
      id2 = ring_message(OP_WRITE, STATUS_REQUEST, 8'd0, ADDR_PASS_LIMIT, 32'd300, core_cycle);
      ring_wait(id);
      ring_wait(id2);
      if (message_result[id] != RESULT_ACK || message_result[id2] != RESULT_NACK) begin
        fail("of two writes in one lap the first must be ACKed and the second NACKed");
      end
      ring_release();
      reg_check(ADDR_PASS_LIMIT);
      reg_write(ADDR_PASS_LIMIT, 32'd300);
      reg_check(ADDR_PASS_LIMIT);

      // words not for this node
      ring_acquire();
      id = ring_message(2'd2, STATUS_REQUEST, 8'd0, ADDR_STATUS, 32'h1111_2222, core_cycle);
      id2 = ring_message(2'd3, STATUS_REQUEST, 8'd0, ADDR_CONTROL, 32'h3333_4444, core_cycle);
      ring_wait(id);
      ring_wait(id2);
      if (message_result[id] != RESULT_NACK || message_result[id2] != RESULT_NACK) begin
        fail("reserved opcodes were not NACKed");
      end
      id = ring_message(OP_WRITE, STATUS_REQUEST, 8'd1, 16'h0020, 32'hCAFE_0001, core_cycle);
      id2 = ring_message(OP_READ, STATUS_REQUEST, 8'd1, 16'h0021, 32'h0, core_cycle);
      ring_wait(id);
      ring_wait(id2);
      if (message_result[id] != RESULT_ACK || message_result[id2] != RESULT_ACK) begin
        fail("requests for the next node did not reach it");
      end
      id = ring_message(OP_WRITE, STATUS_REQUEST, 8'd7, ADDR_CONTROL, 32'h0, core_cycle);
      ring_wait(id);
      id = ring_message(OP_READ, STATUS_ACK, 8'd0, ADDR_STATUS, 32'h5555_AAAA, core_cycle);
      ring_wait(id);
      id = ring_message(OP_WRITE, STATUS_NACK, 8'd0, ADDR_CONTROL, 32'h1, core_cycle);
      ring_wait(id);
      id = ring_message(OP_WRITE, 2'd3, 8'd0, ADDR_PASS_LIMIT, 32'h7, core_cycle);
      ring_wait(id);
      ring_loose({1'b0, 32'h0BAD_F00D});
      ring_loose({1'b0, 32'hFFFF_FFFF});
      ring_loose('0);
      ring_loose({1'b0, 32'h1});
      ring_gap(8);
      ring_release();
      check_registers();

      // held value within the timeout
      ring_acquire();
      start = core_cycle;
      id = ring_message(OP_READ, STATUS_REQUEST, 8'd0, ADDR_DESC_COUNT, 32'h0, start);
      ring_wait(id);
      if (message_result[id] != RESULT_NACK) begin
        fail("first read of DESC_COUNT was not NACKed");
      end
      ring_gap(60);
      id2 = ring_message(OP_READ, STATUS_REQUEST, 8'd0, ADDR_RECORD_COUNT, 32'h0, core_cycle);
      ring_wait(id2);
      if (message_result[id2] != RESULT_NACK) begin
        fail("read of another address was answered while a value was held");
      end
      ring_release();
      push_epoch(0, 40, 300, 1'b0);
      ring_acquire();
      ring_gap(840);
      id = ring_message(OP_READ, STATUS_REQUEST, 8'd0, ADDR_DESC_COUNT, 32'h0, start);
      ring_wait(id);
      if (message_result[id] != RESULT_ACK) begin
        fail("held value was not answered 900 ring cycles after its fetch started");
      end
      ring_release();
      reg_check(ADDR_RECORD_COUNT);

      // held value dropped after the timeout
      ring_acquire();
      id = ring_message(OP_READ, STATUS_REQUEST, 8'd0, ADDR_DESC_COUNT, 32'h0, core_cycle);
      ring_wait(id);
      ring_release();
      push_epoch(0, 40, 300, 1'b0);
      drain();
      ring_acquire();
      ring_gap(1024 + 150);
      id = ring_message(OP_READ, STATUS_REQUEST, 8'd0, ADDR_DESC_COUNT, 32'h0, core_cycle);
      ring_wait(id);
      if (message_result[id] == RESULT_ACK) begin
        fail("value held past the timeout was answered");
      end
      ring_release();
      reg_read(ADDR_DESC_COUNT, value, 1'b0);

      // write empties the holding register
      ring_acquire();
      id = ring_message(OP_READ, STATUS_REQUEST, 8'd0, ADDR_NEW_FLOW_COUNT, 32'h0, core_cycle);
      ring_wait(id);
      ring_gap(60);
      ring_release();
      reg_write(ADDR_PASS_LIMIT, 32'd384);
      reg_check(ADDR_NEW_FLOW_COUNT);

      // polling peel_busy (R2)
      push_epoch(0, 120, 600, 1'b1);
      while (!busy) begin
        @(negedge core_clk);
      end
      busy_seen = 1'b0;
      polls = 0;
      do begin
        reg_read(ADDR_STATUS, value);
        busy_seen |= value[1];
        polls++;
      end while ((value[1] || !busy_seen) && polls < 2000);
      if (!busy_seen || value[1]) begin
        fail("polling STATUS did not see peel_busy rise and fall");
      end
      drain();
      wait_peel();

      // salt writes (R6)
      test_salt_states();

      // polling init_done after a core reset
      drain();
      core_reset_minimum(1'b1, 1'b0);
      poll_init();
      check_registers();
      set_enable(1'b1);
      push_epoch(0, 80, 400, 1'b1);
      drain();
      wait_peel();
      check_registers();
    endtask

    static task automatic test_salt_states();
      logic [31:0] value;
      int          word;
      logic [31:0] original;
      int          drops;

      word = 90;
      original = salt_plan[word];
      drops = salt_drops;

      // enabled
      drain();
      reg_write(ADDR_SALT + 16'(word), ~original);
      reg_check(ADDR_STATUS);
      reg_write(ADDR_STATUS, 32'h8);
      reg_check(ADDR_STATUS);

      // disabled, set not clean
      push_epoch(0, 50, 200, 1'b0);
      set_enable(1'b0);
      reg_write(ADDR_SALT + 16'(word), ~original);
      reg_check(ADDR_STATUS);

      // disabled, clean, peel busy
      ready_mode = READY_LOW;
      push_pulse();
      drain();
      wait_cycles(200);
      reg_write(ADDR_SALT + 16'(word + 1), 32'h0);
      reg_check(ADDR_STATUS);
      ready_mode = READY_HIGH;
      wait_peel();
      reg_write(ADDR_STATUS, 32'h8);
      if (salt_drops - drops != 3) begin
        bench_error($sformatf("salt writes dropped %0d times, planned 3", salt_drops - drops));
      end

      // disabled, clean, idle
      reg_write(ADDR_SALT + 16'(word), ~original);
      salt_plan[word] = ~original;
      reg_check(ADDR_STATUS);
      if (salt_drops - drops != 3) begin
        bench_error("salt write in the idle state was dropped by the model");
      end
      set_enable(1'b1);
      push_epoch(100, 50, 300, 1'b1);
      drain();
      wait_peel();
      check_registers();
    endtask

    // ---------------------------------------------------------------------------------------------
    // Run 5: export backpressure (R3)

    static task automatic test_backpressure();
      bring_up(SALTS_RANDOM);
      make_pool(400);

      // end-of-epoch record held (R3)
      ready_mode = READY_HOLD_END;
      end_hold_cycles = 600;
      end_hold_armed = 1'b1;
      push_epoch(0, 100, 600, 1'b1);
      drain();
      wait_cycles(400);
      reg_check(ADDR_STATUS);
      wait_peel();
      if (end_hold_armed) begin
        bench_error("end-of-epoch record was not held");
      end
      wait_cycles(50);
      check_registers();

      // buffer full, peel stalled
      ready_mode = READY_LOW;
      push_epoch(100, 150, 600, 1'b1);
      drain();
      wait_cycles(3000);
      reg_check(ADDR_STATUS);
      reg_check(ADDR_RECORD_COUNT);
      ready_mode = READY_HIGH;
      wait_peel();

      // random ready
      for (int n = 0; n < 3; n++) begin
        ready_mode = READY_RANDOM;
        ready_percent = (n == 0) ? 30 : (n == 1) ? 70 : 5;
        push_epoch(200 + 40 * n, 120, 800, 1'b1);
        push_epoch(0, 100, 400, 1'b0);
        drain();
        wait_peel();
      end

      // toggling ready, held across the end
      ready_mode = READY_RANDOM;
      ready_percent = 50;
      push_epoch(50, 60, 300, 1'b1);
      drain();
      ready_mode = READY_HOLD_END;
      end_hold_cycles = 37;
      end_hold_armed = 1'b1;
      wait_peel();
      ready_mode = READY_HIGH;
      wait_cycles(40);
      check_registers();
    endtask

    // ---------------------------------------------------------------------------------------------
    // Run 6: epoch overruns

    static task automatic test_overrun();
      logic [31:0] overruns;
      bring_up(SALTS_RANDOM);
      make_pool(300);

      // pulses while busy
      push_epoch(0, 100, 500, 1'b1);
      push_idle(3);
      push_pulse();
      push_epoch(50, 80, 100, 1'b0);
      push_pulse();
      push_epoch(60, 80, 100, 1'b0);
      push_pulse();
      push_pulse();
      drain();
      if (count_overrun < 1) begin
        bench_error("no overrun in the busy peel");
      end
      wait_peel();
      reg_check(ADDR_OVERRUN_COUNT);
      reg_check(ADDR_STATUS);

      // pulse at and after the end-of-epoch take
      overruns = count_overrun;
      pulse_mode = PULSE_ON_END_TAKE;
      push_epoch(100, 80, 300, 1'b1);
      drain();
      wait_peel();
      if (count_overrun != overruns + 1) begin
        bench_error("pulse in the cycle of the end-of-epoch take was not an overrun");
      end
      pulse_mode = PULSE_AFTER_END_TAKE;
      push_epoch(130, 80, 300, 1'b1);
      drain();
      wait_peel();
      push_epoch(10, 80, 300, 1'b0);
      drain();
      wait_peel();
      if (count_overrun != overruns + 1) begin
        bench_error("pulse in the cycle after the end-of-epoch take was an overrun");
      end

      // pulses while the end record waits
      ready_mode = READY_HOLD_END;
      end_hold_cycles = 300;
      end_hold_armed = 1'b1;
      push_pulse();
      drain();
      while (end_hold_left == 0 && busy) begin
        @(negedge core_clk);
      end
      push_pulse();
      push_idle(50);
      push_pulse();
      drain();
      wait_peel();
      ready_mode = READY_HIGH;
      push_epoch(40, 80, 300, 1'b1);
      push_pulse();
      drain();
      wait_peel();
      check_registers();

      // a pulse every cycle of a long peel
      ready_mode = READY_LOW;
      push_epoch(60, 80, 200, 1'b1);
      repeat (4200) push_pulse();
      drain();
      reg_check(ADDR_OVERRUN_COUNT);
      ready_mode = READY_HIGH;
      wait_peel();
      check_registers();
    endtask

    // ---------------------------------------------------------------------------------------------
    // Run 7: single and double errors through the SRAM model (R8)

    static function automatic logic [63:0] data_bits(int first, int second = -1);
      logic [63:0] bits;
      bits = '0;
      bits[data_position(first)] = 1'b1;
      if (second >= 0) begin
        bits[data_position(second)] = 1'b1;
      end
      return bits;
    endfunction

    // Sparse descriptors, so that each merge read of a dirty cell is used and counted
    static task automatic push_sparse(key_t keys [$], int repeats, int gap);
      for (int r = 0; r < repeats; r++) begin
        foreach (keys[k]) begin
          push_descriptor(keys[k], packet_length());
          push_idle(gap);
        end
      end
    endtask

    // Cells of each sub-table not used before in this epoch
    static function automatic void refill_cells(int first = 0);
      unused_cells0.delete();
      unused_cells1.delete();
      unused_cells2.delete();
      for (int i = first; i < 128; i++) begin
        unused_cells0.push_back(i);
        unused_cells1.push_back(i);
        unused_cells2.push_back(i);
      end
      unused_cells0.shuffle();
      unused_cells1.shuffle();
      unused_cells2.shuffle();
    endfunction

    static function automatic int unused_cell(int t);
      if (t == 0) begin
        return unused_cells0.pop_front();
      end else if (t == 1) begin
        return unused_cells1.pop_front();
      end
      return unused_cells2.pop_front();
    endfunction

    static function automatic key_t fresh_key();
      int cells [3];
      for (int t = 0; t < 3; t++) begin
        cells[t] = unused_cell(t);
      end
      return planned_key(cells[0], cells[1], cells[2]);
    endfunction

    // A key that shares the cells of base in the sub-tables of mask, and has unused cells elsewhere
    static function automatic key_t sharing_key(key_t base, logic [2:0] mask);
      int cells [3];
      for (int t = 0; t < 3; t++) begin
        cells[t] = mask[t] ? int'(model.hash(2 + t, base)) : unused_cell(t);
      end
      return planned_key(cells[0], cells[1], cells[2]);
    endfunction

    // Two data bits of one word, one of them in the upper fields of the cell
    static function automatic logic [63:0] double_bits(int word);
      case (word)
        0: return data_bits(56, 0);
        1: return data_bits(54, 46);
        default: return data_bits(56, 21);
      endcase
    endfunction

    // Every other data bit of a word (even or odd ones), made even in number, with a non-zero syndrome
    static function automatic logic [63:0] wide_bits(int odd);
      logic [63:0] bits;
      logic [5:0]  syndrome;
      bits = '0;
      for (int b = odd; b < 57; b += 2) begin
        bits[data_position(b)] = 1'b1;
      end
      if (^bits) begin
        bits[data_position(56)] = 1'b0;
      end
      for (int m = 0; m < 6; m++) begin
        syndrome[m] = ^(bits & syndrome_mask(m));
      end
      if (syndrome == 0) begin
        bits[data_position(odd)] = 1'b0;
        bits[data_position(odd + 2)] = 1'b0;
      end
      return bits;
    endfunction

    // A single error at position p of every word of cell p, for p from 0 to 63, in each sub-table
    static task automatic inject_every_position(int set);
      for (int p = 0; p < 64; p++) begin
        for (int t = 0; t < 3; t++) begin
          for (int w = 0; w < 3; w++) begin
            injection_t item;
            item.set = set[0];
            item.table_number = t[1:0];
            item.word = w[1:0];
            item.index = p[6:0];
            item.bits = 64'd1 << p;
            injection_queue.push_back(item);
            injection_waiting++;
          end
        end
      end
      drain();
    endtask

    static task automatic test_errors();
      key_t keys [$];
      key_t merge_key [3][3];
      key_t k_three [3];
      int   set;

      bring_up(SALTS_FIELDS);
      make_pool(200);

      for (int round = 0; round < 2; round++) begin
        key_t position_flow [64];
        set = int'(epoch_number[0]);
        refill_cells(64);

        // every position, merge path
        inject_every_position(set);
        for (int p = 0; p < 64; p++) begin
          position_flow[p] = planned_key(p, p, p);
          push_descriptor(position_flow[p], packet_length());
        end
        push_idle(20);
        for (int p = 0; p < 64; p++) begin
          push_descriptor(position_flow[p], packet_length());
        end
        push_idle(20);
        drain();

        // merge path, single errors
        for (int t = 0; t < 3; t++) begin
          for (int w = 0; w < 3; w++) begin
            merge_key[t][w] = fresh_key();
            keys = '{merge_key[t][w]};
            push_sparse(keys, 1, 20);
          end
        end
        drain();
        for (int t = 0; t < 3; t++) begin
          for (int w = 0; w < 3; w++) begin
            inject(set, t, w, int'(model.hash(2 + t, merge_key[t][w])),
                   (round == 0 && w == 0) ? 64'd1 << (1 << t) : data_bits($urandom_range(56)));
          end
        end
        for (int t = 0; t < 3; t++) begin
          for (int w = 0; w < 3; w++) begin
            push_descriptor(merge_key[t][w], packet_length());
            push_descriptor(merge_key[t][w], packet_length());
            push_idle(20);
          end
        end
        drain();

        // merge path, double errors
        for (int t = 0; t < 3; t++) begin
          for (int w = 0; w < 3; w++) begin
            merge_key[t][w] = fresh_key();
            keys = '{merge_key[t][w]};
            push_sparse(keys, 1, 20);
          end
        end
        drain();
        for (int t = 0; t < 3; t++) begin
          for (int w = 0; w < 3; w++) begin
            inject(set, t, w, int'(model.hash(2 + t, merge_key[t][w])), double_bits(w));
          end
        end
        for (int t = 0; t < 3; t++) begin
          for (int w = 0; w < 3; w++) begin
            push_descriptor(merge_key[t][w], packet_length());
            push_descriptor(merge_key[t][w], packet_length());
            push_descriptor(merge_key[t][w], packet_length());
            push_idle(24);
          end
        end
        keys.delete();
        for (int t = 0; t < 3; t++) begin
          keys.push_back(merge_key[t][round + 1]);
        end
        push_sparse(keys, 2, 24);
        drain();

        // merge path, wide patterns
        for (int t = 0; t < 3; t++) begin
          for (int w = 0; w < 3; w++) begin
            merge_key[t][w] = fresh_key();
            keys = '{merge_key[t][w]};
            push_sparse(keys, 1, 20);
          end
        end
        drain();
        for (int t = 0; t < 3; t++) begin
          for (int w = 0; w < 3; w++) begin
            inject(set, t, w, int'(model.hash(2 + t, merge_key[t][w])), wide_bits(round));
          end
        end
        keys.delete();
        for (int t = 0; t < 3; t++) begin
          for (int w = 0; w < 3; w++) begin
            keys.push_back(merge_key[t][w]);
          end
        end
        push_sparse(keys, 2, 20);
        drain();

        // poison pattern
        begin
          key_t poisoned;
          poisoned = fresh_key();
          inject(set, 2 - round, 1, int'(model.hash(4 - round, poisoned)), 64'h6);
          keys = '{poisoned};
          push_sparse(keys, 2, 24);
        end

        // peel path, pure cells and removal targets
        for (int t = 0; t < 3; t++) begin
          key_t blocker;
          key_t pure_single;
          key_t pure_double;
          key_t target_single [2];
          key_t target_double [2];
          logic [2:0] lower;
          lower = 3'((1 << t) - 1);
          blocker = fresh_key();
          pure_single = sharing_key(blocker, lower);
          pure_double = fresh_key();
          target_single[0] = fresh_key();
          target_single[1] = sharing_key(target_single[0], 3'(1 << t));
          target_double[0] = fresh_key();
          target_double[1] = sharing_key(target_double[0], 3'(1 << t));
          keys = '{blocker, pure_single, pure_double, target_single[0], target_single[1], target_double[0],
                   target_double[1]};
          push_sparse(keys, 1, 20);
          drain();
          inject(set, t, (t + round) % 3, int'(model.hash(2 + t, pure_single)), data_bits($urandom_range(56)));
          inject(set, t, (t + round + 1) % 3, int'(model.hash(2 + t, pure_double)), double_bits((t + round + 1) % 3));
          inject(set, t, (t + round + 2) % 3, int'(model.hash(2 + t, target_single[0])), data_bits($urandom_range(56)));
          inject(set, t, (t + round) % 3, int'(model.hash(2 + t, target_double[0])), data_bits(10, 11));
        end

        // count of three read as one
        begin
          int home;
          home = unused_cell(0);
          for (int k = 0; k < 3; k++) begin
            k_three[k] = planned_key(home, unused_cell(1), unused_cell(2));
          end
          keys = '{k_three[0], k_three[1], k_three[2]};
          push_sparse(keys, 1, 20);
          drain();
          inject(set, 0, 1, home, data_bits(105 - 57, 112 - 57));
        end

        // background flows
        keys.delete();
        for (int f = 0; f < 6; f++) begin
          keys.push_back(fresh_key());
        end
        for (int c = 0; c < 60; c++) begin
          push_descriptor(keys[$urandom_range(5)], packet_length());
        end
        drain();

        // every position, peel path
        wait_cycles(30);
        inject_every_position(set);
        check_registers();
        push_pulse();
        drain();
        begin
          int flagged [2];
          flagged = '{0, 0};
          foreach (model.records[r]) begin
            flagged[0] += int'(model.records[r][190] && model.records[r][172:171] == RECORD_PURE);
            flagged[1] += int'(model.records[r][191]);
          end
          if (flagged[0] < 3 || flagged[1] < 26) begin
            bench_error($sformatf("error case peels with %0d corrected pure and %0d uncorrectable records, planned 3 and 26",
                                  flagged[0], flagged[1]));
          end
        end
        wait_peel();
        check_registers();
      end

      // errors in idle sets
      inject(0, 0, 0, 5, data_bits(7));
      inject(1, 2, 2, 6, data_bits(8, 9));
      close_epoch();
      close_epoch();
      check_registers();
    endtask

    // ---------------------------------------------------------------------------------------------
    // Run 8: flow count wrap, with every flow in cell 0 of sub-table 0

    static task automatic test_wrap();
      key_t keys [$];
      int   counts [4];
      bring_up(SALTS_ZERO_TABLE0);
      make_pool(700);
      counts = '{300, 100, 257, 256};

      // crowded sub-table 0, then 1 and 2
      for (int crowded = 0; crowded < 3; crowded++) begin
        if (crowded > 0) begin
          set_enable(1'b0);
          for (int w = 84; w < SALT_WORDS; w++) begin
            logic [31:0] value;
            value = $urandom;
            for (int k = 0; k < 32; k++) begin
              int flat;
              flat = 32 * w + k;
              if (flat >= hash_base(2 + crowded) && flat < hash_base(2 + crowded) + 728) begin
                value[k] = 1'b0;
              end
            end
            salt_plan[w] = value;
            reg_write(ADDR_SALT + 16'(w), value);
          end
          reg_check(ADDR_STATUS);
          set_enable(1'b1);
        end
        for (int n = 0; n < 4; n++) begin
          if (crowded > 0 && n == 3) begin
            break;
          end
          keys.delete();
          for (int f = 0; f < counts[n]; f++) begin
            keys.push_back(flow_pool[(f + 100 * n + 50 * crowded) % flow_pool.size()]);
          end
          foreach (keys[k]) begin
            push_descriptor(keys[k], packet_length());
          end
          foreach (keys[k]) begin
            if (k % 3 == 0) begin
              push_descriptor(keys[k], packet_length());
            end
          end

          // spaced, so that the merge reads the crowded cell from its SRAM rather than from forwarding
          for (int k = 0; k < 6; k++) begin
            push_descriptor(keys[$urandom_range(keys.size() - 1)], packet_length());
            push_idle(20);
          end
          push_pulse();
          drain();
          wait_peel();
          check_registers();
        end
      end

      // epoch numbers through 255 and back to 0, with empty epochs
      begin
        int empty;
        empty = 260 - int'(epoch_number);
        for (int e = 0; e < empty; e++) begin
          push_pulse();
          drain();
          wait_peel();
          if (epoch_number == 8'd200) begin
            reg_check(ADDR_STATUS);
          end
        end
        push_epoch(0, 60, 200, 1'b1);
        drain();
        wait_peel();
        check_registers();
      end
    endtask

    // ---------------------------------------------------------------------------------------------
    // Runs 9 to 11: resets

    // Holds core_rst_n low for 32 core and 6 ring edges. With align it rises in the high phase of ring_clk,
    // so that a ring word queued on return is sampled on the first ring edge after the rise. With access,
    // descriptors and pulses go in from the first core edge after it.
    static task automatic core_reset_minimum(logic align, logic with_access);
      stimulus_t item;
      @(posedge core_clk);
      core_reset_request = 1'b1;
      @(posedge core_clk);
      while (core_low_edges < 31 || ring_core_low_edges < 6) begin
        @(posedge core_clk);
      end
      if (align) begin
        @(posedge ring_clk);
        @(posedge core_clk);
      end
      if (with_access) begin
        item = '0;
        item.pulse = 1'b1;
        stimulus_queue.push_front(item);
        item.valid = 1'b1;
        item.key = random_key();
        item.len = 14'd64;
        item.pulse = 1'b0;
        stimulus_queue.push_front(item);
        item.pulse = 1'b1;
        stimulus_queue.push_front(item);
        stimulus_waiting += 3;
      end
      core_reset_request = 1'b0;
    endtask

    // Holds ring_rst_n low for five ring edges. A word queued on return is sampled on the first edge after it.
    static task automatic ring_reset_minimum();
      @(posedge ring_clk);
      ring_reset_request = 1'b1;
      @(posedge ring_clk);
      while (ring_low_edges < 4) begin
        @(posedge ring_clk);
      end
      ring_reset_request = 1'b0;
    endtask

    static task automatic start_traffic();
      traffic_on = 1'b1;
      fork
        background_traffic();
      join_none
      @(negedge core_clk);
    endtask

    static task automatic stop_traffic();
      traffic_on = 1'b0;
      while (traffic_running) begin
        @(negedge core_clk);
      end
      drain();
    endtask

    static task automatic forget_stimulus();
      wait_cycles(4);
      stimulus_queue.delete();
      stimulus_waiting = 0;
    endtask

    // after a core reset, salts kept (S1)
    static task automatic after_core_reset();
      poll_init();
      check_registers();
      set_enable(1'b1);
      push_epoch(0, 80, 300, 1'b1);
      drain();
      wait_peel();
      check_registers();
    endtask

    static task automatic test_reset_core();
      logic [31:0] value;
      int          id;
      bring_up(SALTS_RANDOM);
      make_pool(300);

      // mid-traffic, first-cycle access
      for (int n = 0; n < 3; n++) begin
        ready_mode = (n == 1) ? READY_LOW : READY_RANDOM;
        ready_percent = 60;
        push_epoch(0, 100, 400, 1'b1);
        push_epoch(50, 100, 200 + 150 * n, 1'b0, 1'b0, 10);
        while (stimulus_waiting > 100) begin
          @(negedge core_clk);
        end
        nacks_in_reset = 0;
        fork
          core_reset_minimum(n != 2, 1'b1);
          begin
            int ids [$];
            ring_acquire();
            while (ring_core_low_edges < 2) begin
              @(posedge ring_clk);
            end
            ids.push_back(ring_message(OP_READ, STATUS_REQUEST, 8'd0, ADDR_STATUS, 32'h0, core_cycle));
            ids.push_back(ring_message(OP_WRITE, STATUS_REQUEST, 8'd0, ADDR_PASS_LIMIT, 32'(PASS_LIMIT_RESET), core_cycle));
            ids.push_back(ring_message(OP_READ, STATUS_REQUEST, 8'd0, ADDR_DESC_COUNT, 32'h0, core_cycle));
            foreach (ids[m]) begin
              ring_wait(ids[m]);
            end
            ring_release();
          end
        join_any
        fork
          reg_check(ADDR_PASS_LIMIT);
        join_none
        forget_stimulus();
        ready_mode = READY_HIGH;
        after_core_reset();
        if (nacks_in_reset == 0) begin
          bench_error("no request reached the node while the core was in reset");
        end
      end

      // core reset in a read transfer (R10)
      for (int k = 0; k < 14; k++) begin
        reg_write(ADDR_PASS_LIMIT, 32'(64 + k));
        ring_acquire();
        id = ring_message(OP_READ, STATUS_REQUEST, 8'd0, ADDR_PASS_LIMIT, 32'h0, core_cycle);
        ring_wait(id);
        ring_release();
        ring_gap(k);
        wait_cycles($urandom_range(0, 5));
        core_reset_minimum(k % 2 == 0, 1'b0);
        reg_read(ADDR_PASS_LIMIT, value, 1'b0);
        if (value != 32'(PASS_LIMIT_RESET)) begin
          fail($sformatf("PEEL_PASS_LIMIT read %0d after a core reset at ring cycle %0d of a read", value, k));
        end
      end

      // core reset after a write's ACK (S3). The holding register stays empty after the reset until
      // a read fetches, so even the address of that write is NACKed on its first read.
      for (int k = 0; k < 14; k++) begin
        reg_write(k % 2 ? ADDR_PASS_LIMIT : ADDR_CONTROL, k % 2 ? 32'(256 + k) : 32'd1);
        ring_gap(k);
        wait_cycles($urandom_range(0, 5));
        core_reset_minimum(k % 4 < 2, 1'b0);
        ring_gap(40);
        reg_read(ADDR_PASS_LIMIT, value);
        reg_check(ADDR_CONTROL);
        ring_gap(100);
        reg_check(ADDR_PASS_LIMIT);
        reg_check(ADDR_CONTROL);
      end
      while (init_state != INIT_DONE) begin
        @(negedge core_clk);
      end
      push_epoch(0, 50, 100, 1'b0);
      drain();
      reg_check(ADDR_DESC_COUNT);

      // enable written before init_done
      core_reset_minimum(1'b1, 1'b1);
      enable_unsure = 1'b1;
      reg_write(ADDR_CONTROL, 32'd1);
      if (init_state == INIT_DONE) begin
        bench_error("enable write was ACKed only after init_done");
      end
      while (init_state != INIT_DONE) begin
        @(negedge core_clk);
      end
      wait_cycles(32);
      enable_effective = 1'b1;
      enable_unsure = 1'b0;
      push_epoch(0, 80, 300, 1'b1);
      drain();
      wait_peel();
      check_registers();
    endtask

    static task automatic test_reset_ring();
      logic [31:0] value;
      int          ids [$];
      int          id;
      logic [8:0]  old_limit;
      bring_up(SALTS_RANDOM);
      make_pool(300);
      start_traffic();

      // ring reset in a message stream (S2)
      for (int k = 0; k < 10; k++) begin
        ring_acquire();
        ids.delete();
        for (int m = 0; m < 8; m++) begin
          if (m % 3 == 2) begin
            ids.push_back(ring_message(OP_READ, STATUS_REQUEST, 8'd0, ADDR_STATUS, 32'h0, core_cycle));
          end else begin
            ids.push_back(ring_message(OP_WRITE, STATUS_REQUEST, 8'd1, 16'(m), 32'hA000_0000 | 32'(k * 16 + m + 1),
                                       core_cycle));
          end
        end
        ring_gap(k);
        ring_reset_minimum();
        ids.push_back(ring_message_front(OP_WRITE, 8'd1, 16'h0040, 32'h5EED_0000 | 32'(k)));
        foreach (ids[m]) begin
          ring_wait(ids[m]);
        end
        ring_release();
        reg_read(ADDR_STATUS, value, 1'b0);
      end

      // ring reset after a write's ACK
      for (int k = 0; k < 12; k++) begin
        old_limit = pass_limit;
        reg_write(ADDR_PASS_LIMIT, 32'(100 + 20 * k));
        ring_gap(k);
        ring_reset_minimum();
        limit_unsure = 1'b1;
        limit_alternative = old_limit;
        ring_gap(40);
        reg_read(ADDR_PASS_LIMIT, value);
        reg_write(ADDR_PASS_LIMIT, 32'(300 + k));
        reg_check(ADDR_PASS_LIMIT);
        ring_gap(150);
        reg_check(ADDR_PASS_LIMIT);
      end

      // ring reset in a read transfer
      for (int k = 0; k < 12; k++) begin
        ring_acquire();
        id = ring_message(OP_READ, STATUS_REQUEST, 8'd0, ADDR_DESC_COUNT, 32'h0, core_cycle);
        ring_wait(id);
        ring_gap(k);
        ring_reset_minimum();
        id = ring_message_front(OP_READ, 8'd0, ADDR_DESC_COUNT, 32'h0);
        ring_wait(id);
        ring_release();
        reg_read(ADDR_DESC_COUNT, value, 1'b0);
        reg_check(ADDR_RECORD_COUNT);
      end

      stop_traffic();
      wait_peel();
      push_pulse();
      drain();
      wait_peel();
      check_registers();
    endtask

    static task automatic test_reset_both();
      int id;
      bring_up(SALTS_RANDOM);
      make_pool(300);
      for (int n = 0; n < 4; n++) begin
        ready_mode = (n % 2) ? READY_LOW : READY_RANDOM;
        ready_percent = 50;
        push_epoch(0, 100, 400, 1'b1);
        push_epoch(50, 100, 300, 1'b0);
        while (stimulus_waiting > 150) begin
          @(negedge core_clk);
        end
        ring_acquire();
        for (int m = 0; m < 6; m++) begin
          void'(ring_message(OP_WRITE, STATUS_REQUEST, 8'd1, 16'(m), 32'hB000_0000 | 32'(n * 8 + m + 1), core_cycle));
        end
        ring_gap(n);
        fork
          ring_reset_minimum();
          begin
            ring_gap(n / 2);
            core_reset_minimum(n != 3, 1'b1);
          end
        join
        id = ring_message_front(OP_READ, 8'd0, ADDR_STATUS, 32'h0);
        ring_wait(id);
        ring_release();
        forget_stimulus();
        ready_mode = READY_HIGH;
        after_core_reset();
      end
    endtask

    // ---------------------------------------------------------------------------------------------
    // Run 12: random mix of traffic, pulses, backpressure, ring reads and register changes

    static task automatic test_mixed();
      logic reader_on;
      bring_up(SALTS_RANDOM);
      make_pool(500);
      reader_on = 1'b1;
      fork
        begin
          logic [15:0] addrs [9];
          addrs = '{ADDR_CONTROL, ADDR_PASS_LIMIT, ADDR_STATUS, ADDR_DESC_COUNT, ADDR_NEW_FLOW_COUNT,
                    ADDR_RECORD_COUNT, ADDR_OVERRUN_COUNT, ADDR_CORRECTED_COUNT, ADDR_UNCORRECTABLE_COUNT};
          while (reader_on) begin
            logic [31:0] value;
            reg_read(addrs[$urandom_range(8)], value);
            ring_gap($urandom_range(0, 30));
          end
        end
      join_none
      for (int phase = 0; phase < 14; phase++) begin
        int choice;
        case ($urandom_range(3))
          0: ready_mode = READY_HIGH;
          1: begin
            ready_mode = READY_RANDOM;
            ready_percent = $urandom_range(10, 90);
          end
          2: begin
            ready_mode = READY_HOLD_END;
            end_hold_cycles = $urandom_range(1, 200);
            end_hold_armed = 1'b1;
          end
          default: begin
            ready_mode = READY_RANDOM;
            ready_percent = 100;
          end
        endcase
        if ($urandom_range(3) == 0) begin
          pulse_mode = $urandom_range(1) ? PULSE_ON_END_TAKE : PULSE_AFTER_END_TAKE;
        end

        // traffic and pulses
        for (int burst = 0; burst < 4; burst++) begin
          push_epoch($urandom_range(0, 400), $urandom_range(5, 200), $urandom_range(50, 500), 1'b0, 1'b0,
                     $urandom_range(0, 60));
          choice = $urandom_range(3);
          if (choice == 0) begin
            push_pulse();
          end else if (choice == 1) begin
            push_descriptor(flow_pool[$urandom_range(0, 499)], packet_length(), 4'd0, 1'b1);
            push_pulse();
          end
        end
        push_pulse();
        drain();

        // changes at quiet points
        pulse_mode = PULSE_NONE;
        drain();
        wait_peel();
        choice = $urandom_range(5);
        if (choice == 0) begin
          wait_peel();
          reg_write(ADDR_PASS_LIMIT, $urandom_range(1, 511));
        end else if (choice == 1) begin
          set_enable(1'b0);
          push_epoch(0, 50, 100, 1'b0);
          push_pulse();
          drain();
          set_enable(1'b1);
        end else if (choice == 2) begin
          wait_cycles(30);
          if (busy || stimulus_waiting != 0) begin
            bench_error("injection planned at a point that is not quiet");
          end
          inject($urandom_range(1), $urandom_range(2), $urandom_range(2), $urandom_range(127),
                 64'd1 << $urandom_range(63));
        end
      end
      reader_on = 1'b0;
      ready_mode = READY_HIGH;
      pulse_mode = PULSE_NONE;
      drain();
      wait_peel();
      push_pulse();
      drain();
      wait_peel();
      wait_cycles(100);
      check_registers();
    endtask

  endclass

  // ---------------------------------------------------------------------------------------------
  // Start, clocks and the watchdog

  initial begin
    string stepping;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_period));
    if (test_name == "wrap") begin
      watchdog_us = 400;
    end
    void'($value$plusargs("watchdog_us=%d", watchdog_us));
    if ($value$plusargs("stepping=%s", stepping)) begin
      stepping_a1 = (stepping == "a1" || stepping == "A1");
    end
    void'($urandom(seed));
    model = new();
    for (int i = 0; i < 4; i++) begin
      records_by_type[i] = 0;
    end
    for (int i = 0; i < HISTORY; i++) begin
      history_init[i] = 2'(INIT_NOT_DONE);
    end
    for (int i = 0; i < MESSAGES; i++) begin
      message_done[i] = 1'b0;
    end
    fork
      begin
        realtime high;
        realtime low;
        high = real'(int'(core_period * 500.0)) / 1000.0;
        low = core_period - high;
        forever begin
          #(low) core_clk = 1'b1;
          #(high) core_clk = 1'b0;
        end
      end
      begin
        #1.3;
        forever begin
          ring_clk = 1'b1;
          #2.5 ring_clk = 1'b0;
          #2.5;
        end
      end
      begin
        #(real'(watchdog_us) * 1000.0);
        fail($sformatf("watchdog: test %s still running after %0d us", test_name, watchdog_us));
        finish_run();
      end
    join_none

    $display("test %s, seed %0d, core period %0.4f ns%s", test_name, seed, core_period, stepping_a1 ? ", A1" : "");
    case (test_name)
      "workload": bench_steps::test_workload();
      "filter": bench_steps::test_filter();
      "peel_order": bench_steps::test_peel_order();
      "ring": bench_steps::test_ring();
      "backpressure": bench_steps::test_backpressure();
      "overrun": bench_steps::test_overrun();
      "errors": bench_steps::test_errors();
      "wrap": bench_steps::test_wrap();
      "reset_core": bench_steps::test_reset_core();
      "reset_ring": bench_steps::test_reset_ring();
      "reset_both": bench_steps::test_reset_both();
      "mixed": bench_steps::test_mixed();
      default: fail({"unknown test ", test_name});
    endcase

    // all records taken
    bench_steps::drain();
    bench_steps::wait_peel();
    bench_steps::wait_cycles(20);
    if (expected_records.size() != 0) begin
      fail($sformatf("%0d expected records were never taken", expected_records.size()));
    end
    $display("summary: %0d descriptors, %0d new, %0d records, %0d peels, %0d overruns, %0d core resets, %0d ring resets",
             count_desc, count_new, count_record, peels_done, count_overrun, core_resets, ring_resets);
    $display("records over the run: %0d pure, %0d leftover, %0d end of epoch, %0d corrected, %0d uncorrectable",
             records_by_type[0], records_by_type[1], records_by_type[2], records_corrected, records_uncorrectable);
    $display("salt writes dropped %0d, writes taken by the next node %0d, longest peel %0d cycles", salt_drops,
             bench_node_writes, longest_peel);
    finish_run();
  end

endmodule

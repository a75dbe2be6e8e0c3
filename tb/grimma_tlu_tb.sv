// Grimma-TLU top-level testbench with its own model of the table
`timescale 1ns / 1ps

module grimma_tlu_tb;

  localparam int LANES = 32;
  localparam int BANKS = 16;
  localparam int ROWS = 256;
  localparam int PIPE_LATENCY = 8;
  localparam int LATENCY_LIMIT = 10;
  localparam int QUEUE_DEPTH = 4;
  localparam int FILL_WAIT_LIMIT = 64;
  localparam real PCLK_PERIOD = 10.0;
  localparam int MAX_ERRORS = 5;
  localparam int STALL_LIMIT = 4000;

  localparam logic [11:0] ADDR_MODE = 12'h000;
  localparam logic [11:0] ADDR_FILL_BASE = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_GATHER_COUNT = 12'h00C;
  localparam logic [11:0] ADDR_REPLAY_COUNT = 12'h010;
  localparam logic [11:0] ADDR_FILL_COUNT = 12'h014;

  // Clocks and resets
  real  clk_period = 1.25;
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

  // Design ports
  logic         req_valid = 1'b0;
  wire          req_ready;
  logic [415:0] req_index = '0;
  logic [31:0]  req_mask = '0;
  logic [7:0]   req_tag = '0;
  wire          rsp_valid;
  wire  [7:0]   rsp_tag;
  wire  [511:0] rsp_data;
  logic         fill_tvalid = 1'b0;
  wire          fill_tready;
  logic [127:0] fill_tdata = '0;
  logic         fill_tlast = 1'b0;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  wire  [31:0]  apb_prdata;
  wire          apb_pready;
  wire          apb_pslverr;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = '0;
  wire  [7:0]   scan_out;

  // Design side of the ports that the bench's own failure cases can disturb
  wire          design_req_ready;
  wire          design_rsp_valid;
  wire  [7:0]   design_rsp_tag;
  wire  [511:0] design_rsp_data;
  wire          design_fill_tready;
  wire  [127:0] design_fill_tdata;
  wire  [31:0]  design_apb_prdata;

  grimma_tlu dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .req_valid   (req_valid),
    .req_ready   (design_req_ready),
    .req_index   (req_index),
    .req_mask    (req_mask),
    .req_tag     (req_tag),
    .rsp_valid   (design_rsp_valid),
    .rsp_tag     (design_rsp_tag),
    .rsp_data    (design_rsp_data),
    .fill_tvalid (fill_tvalid),
    .fill_tready (design_fill_tready),
    .fill_tdata  (design_fill_tdata),
    .fill_tlast  (fill_tlast),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (design_apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

`ifdef BENCH_FAULT
  // Failure cases of the bench itself (tests/cases/tlu_port_fault.sv, +fault=N)
  tlu_port_fault port_fault (
    .clk                (clk),
    .rst_n              (rst_n),
    .pclk               (pclk),
    .presetn            (presetn),
    .apb_psel           (apb_psel),
    .apb_penable        (apb_penable),
    .apb_pwrite         (apb_pwrite),
    .apb_pready         (apb_pready),
    .apb_pslverr        (apb_pslverr),
    .apb_paddr          (apb_paddr),
    .design_req_ready   (design_req_ready),
    .design_rsp_valid   (design_rsp_valid),
    .design_rsp_tag     (design_rsp_tag),
    .design_rsp_data    (design_rsp_data),
    .design_fill_tready (design_fill_tready),
    .design_apb_prdata  (design_apb_prdata),
    .fill_tvalid        (fill_tvalid),
    .fill_tlast         (fill_tlast),
    .fill_tdata         (fill_tdata),
    .req_ready          (req_ready),
    .rsp_valid          (rsp_valid),
    .rsp_tag            (rsp_tag),
    .rsp_data           (rsp_data),
    .fill_tready        (fill_tready),
    .apb_prdata         (apb_prdata),
    .design_fill_tdata  (design_fill_tdata)
  );
`else
  assign req_ready = design_req_ready;
  assign rsp_valid = design_rsp_valid;
  assign rsp_tag = design_rsp_tag;
  assign rsp_data = design_rsp_data;
  assign fill_tready = design_fill_tready;
  assign apb_prdata = design_apb_prdata;
  assign design_fill_tdata = fill_tdata;
`endif

  // Clock generators, pclk offset so that its edges fall between clk edges
  // A run may slow clk with +clk_ns, down to the pclk rate, to stretch the handshakes
  initial begin
    if (!$value$plusargs("clk_ns=%f", clk_period)) begin
      if (!$value$plusargs("period_ns=%f", clk_period)) clk_period = 1.25;
    end
    forever #(clk_period / 2.0) clk = ~clk;
  end

  initial begin
    #3.3;
    forever #(PCLK_PERIOD / 2.0) pclk = ~pclk;
  end

  // Loop bounds held in variables keep Verilator from unrolling the lane loops at every call
  int lane_total = LANES;
  int bank_total = BANKS;
  int beat_entries = 8;

  // Error reporting
  int errors = 0;
  string test_name = "workload";

  function automatic void fail(input string message);
    $display("ERROR %0t ns cycle %0d [%s] %s", $realtime, cycle, test_name, message);
    errors = errors + 1;
    if (errors >= MAX_ERRORS) begin
      $display("BENCH FAIL: %0d errors in %s", errors, test_name);
      $finish;
    end
  endfunction

  // Random numbers from a local xorshift generator
  logic [31:0] random_state = 32'h2545_F491;

  function automatic logic [31:0] random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_below(input int limit);
    return int'(random32() % limit);
  endfunction

  function automatic bit chance(input int percent);
    return random_below(100) < percent;
  endfunction

  function automatic logic [127:0] random128();
    return {random32(), random32(), random32(), random32()};
  endfunction

  // Address mapping
  function automatic int table_size(input int mode);
    return 8192 >> (2 * mode);
  endfunction

  function automatic int copy_count(input int mode);
    return 1 << (2 * mode);
  endfunction

  // First lane served by a copy, and the lane of the copy that owns a bank
  function automatic int copy_lane(input int mode, input int copy);
    return copy * (LANES / copy_count(mode));
  endfunction

  function automatic int bank_lane(input int mode, input int bank);
    return (bank / (BANKS / copy_count(mode))) * (LANES / copy_count(mode));
  endfunction

  function automatic void locate(input int mode, input int lane, input int entry,
                                 output int bank, output int row, output int half);
    int word;
    word = entry >> 1;
    half = entry & 1;
    case (mode)
      0: begin
        row = (word >> 4) & 255;
        bank = ((word & 15) + ((word >> 4) & 15)) & 15;
      end
      1: begin
        row = (word >> 2) & 255;
        bank = 4 * (lane / 8) + (((word & 3) + ((word >> 2) & 3)) & 3);
      end
      default: begin
        row = word & 255;
        bank = lane / 2;
      end
    endcase
  endfunction

  function automatic int lane_entry(input logic [415:0] index, input int lane, input int mode);
    return int'(index[13*lane +: 13]) & (table_size(mode) - 1);
  endfunction

  function automatic int count_passes(input int mode, input logic [415:0] index, input logic [31:0] mask);
    int rows [BANKS][LANES];
    int used [BANKS];
    int passes;
    int bank;
    int row;
    int half;
    bit seen;
    passes = 1;
    for (int b = 0; b < bank_total; b++) used[b] = 0;
    for (int lane = 0; lane < lane_total; lane++) begin
      if (mask[lane]) begin
        locate(mode, lane, lane_entry(index, lane, mode), bank, row, half);
        seen = 0;
        for (int i = 0; i < used[bank]; i++) begin
          if (rows[bank][i] == row) seen = 1;
        end
        if (!seen) begin
          rows[bank][used[bank]] = row;
          used[bank] = used[bank] + 1;
          if (used[bank] > passes) passes = used[bank];
        end
      end
    end
    return passes;
  endfunction

  // Table model: the sixteen banks as physical words, with a known bit per half-word
  logic [31:0] sram_model [BANKS][ROWS];
  logic [1:0]  sram_known [BANKS][ROWS];

  initial begin
    for (int b = 0; b < bank_total; b++) begin
      for (int r = 0; r < ROWS; r++) begin
        sram_model[b][r] = '0;
        sram_known[b][r] = '0;
      end
    end
  end

  function automatic void write_entry(input int mode, input int entry, input logic [15:0] value);
    int bank;
    int row;
    int half;
    for (int copy = 0; copy < copy_count(mode); copy++) begin
      locate(mode, copy_lane(mode, copy), entry, bank, row, half);
      sram_model[bank][row][16*half +: 16] = value;
      sram_known[bank][row][half] = 1'b1;
    end
  endfunction

  function automatic void forget_entry(input int mode, input int entry);
    int bank;
    int row;
    int half;
    for (int copy = 0; copy < copy_count(mode); copy++) begin
      locate(mode, copy_lane(mode, copy), entry, bank, row, half);
      sram_known[bank][row][half] = 1'b0;
    end
  endfunction

  // Fill beats accepted and not yet known to be written, oldest first
  typedef struct packed {
    logic [31:0]  accept_cycle;
    logic [1:0]   mode;
    logic [103:0] entries;
    logic [127:0] data;
    logic         last;
  } beat_t;

  typedef struct packed {
    logic [31:0] at_cycle;
    logic [31:0] count;
  } floor_t;

  typedef struct packed {
    logic [127:0] data;
    logic         last;
  } stream_beat_t;

  beat_t        pending_beats [$];
  floor_t       floor_queue [$];
  stream_beat_t beat_queue [$];
  int unsigned  beats_accepted = 0;
  int unsigned  beats_committed = 0;
  int unsigned  fill_floor = 0;

  // Fill position as the core keeps it
  int fill_mode = 0;
  int fill_base = 0;
  int fill_position = 0;
  bit fill_next_valid = 1'b0;
  int fill_next_mode = 0;
  int fill_next_base = 0;

  function automatic void commit_beats(input int count);
    beat_t beat;
    for (int j = 0; j < count; j++) begin
      beat = pending_beats.pop_front();
      for (int i = 0; i < beat_entries; i++) begin
        write_entry(int'(beat.mode), int'(beat.entries[13*i +: 13]), beat.data[16*i +: 16]);
      end
      beats_committed = beats_committed + 1;
    end
    if (beats_committed > fill_floor) fill_floor = beats_committed;
  endfunction

  function automatic bit beat_hit(input beat_t beat, input int bank, input int row, input int half,
                                  output int word, output logic [15:0] value);
    int lane;
    int hit_bank;
    int hit_row;
    int hit_half;
    lane = bank_lane(int'(beat.mode), bank);
    for (int i = 0; i < beat_entries; i++) begin
      locate(int'(beat.mode), lane, int'(beat.entries[13*i +: 13]), hit_bank, hit_row, hit_half);
      if (hit_bank == bank && hit_row == row && hit_half == half) begin
        word = i / 2;
        value = beat.data[16*i +: 16];
        return 1'b1;
      end
    end
    word = 0;
    value = '0;
    return 1'b0;
  endfunction

  function automatic void set_fill_config(input int mode, input int base);
    fill_mode = mode;
    fill_base = base;
    fill_position = base % table_size(mode);
    fill_next_valid = 1'b0;
  endfunction

  // Gathers
  typedef struct packed {
    logic [415:0] index;
    logic [31:0]  mask;
    logic [7:0]   tag;
    logic [31:0]  accept_cycle;
    logic [7:0]   phase;
    logic         same_mode;
  } gather_t;

  gather_t request_queue [$];
  gather_t flight [$];
  logic [7:0] next_tag = 8'h00;
  int current_phase = 0;

  // Modes the core may apply, in request order, each with the cycle its request was made
  int          mode_history [$];
  int unsigned mode_history_cycle [$];
  int          mode_floor = 0;

  initial begin
    mode_history.push_back(0);
    mode_history_cycle.push_back(0);
  end

  // The applied mode changes only with req_ready low and nothing inside, so two gathers accepted with
  // no such cycle between them use one mode
  bit          mode_window = 1'b1;
  bit          last_match_ambiguous = 1'b1;

  // APB register contents as written
  int apb_mode = 0;
  int apb_fill_base = 0;

  // Results of the checks
  int unsigned cycle = 0;
  int unsigned last_response_cycle = 0;
  int unsigned gathers_completed = 0;
  int unsigned replay_total = 0;
  int unsigned responses_total = 0;
  int unsigned lanes_compared = 0;
  int unsigned fill_holds = 0;
  int max_latency = 0;
  int unsigned last_replay_response = 0;
  int unsigned last_old_mode_response = 0;
  int unsigned phase_first [16];
  int unsigned phase_last [16];
  int unsigned phase_count [16];

  initial begin
    for (int p = 0; p < 16; p++) begin
      phase_first[p] = 0;
      phase_last[p] = 0;
      phase_count[p] = 0;
    end
  end

  // Order of a gather against a fill beat on the same entry is free until the beat is written, but
  // every lane of one gather sees one table state. The check accepts any state with the k oldest
  // pending beats written (beats are written in order), in 16-copy mode plus any set of the words
  // of beat k, which takes four write cycles there. k is at least what FILL_COUNT, STATUS.IDLE or
  // an earlier gather has shown, covers every packet whose last beat was accepted at an earlier
  // edge than the gather, and counts only beats accepted before the response.
  function automatic bit table_matches(input int mode, input gather_t gather, input logic [511:0] data,
                                       input int lower, input int upper, output int state,
                                       output string detail);
    int          bank [LANES];
    int          row [LANES];
    int          half [LANES];
    logic [15:0] value [LANES];
    bit          known [LANES];
    int          choice [4];
    int          word;
    logic [15:0] new_value;
    logic [15:0] got;
    bit          ok;
    bit          partial;
    bit          is_old;
    bit          is_new;
    detail = "";
    state = -1;
    for (int lane = 0; lane < lane_total; lane++) begin
      got = data[16*lane +: 16];
      bank[lane] = 0;
      row[lane] = 0;
      half[lane] = 0;
      value[lane] = '0;
      known[lane] = 1'b0;
      if (!gather.mask[lane]) begin
        if (got != 16'h0000) begin
          detail = $sformatf("masked lane %0d returned %04h", lane, got);
          return 1'b0;
        end
      end else begin
        locate(mode, lane, lane_entry(gather.index, lane, mode), bank[lane], row[lane], half[lane]);
        value[lane] = sram_model[bank[lane]][row[lane]][16*half[lane] +: 16];
        known[lane] = sram_known[bank[lane]][row[lane]][half[lane]];
      end
    end

    for (int k = 0; k <= upper; k++) begin
      if (k > 0) begin
        for (int lane = 0; lane < lane_total; lane++) begin
          if (gather.mask[lane] && beat_hit(pending_beats[k-1], bank[lane], row[lane], half[lane], word, new_value)) begin
            value[lane] = new_value;
            known[lane] = 1'b1;
          end
        end
      end
      if (k >= lower) begin
        partial = (k < upper) && (pending_beats[k].mode == 2'd2);
        for (int w = 0; w < 4; w++) choice[w] = 0;
        ok = 1'b1;
        for (int lane = 0; lane < lane_total && ok; lane++) begin
          if (gather.mask[lane]) begin
            got = data[16*lane +: 16];
            if (partial && beat_hit(pending_beats[k], bank[lane], row[lane], half[lane], word, new_value)) begin
              is_old = !known[lane] || got == value[lane];
              is_new = got == new_value;
              if (!is_old && !is_new) begin
                ok = 1'b0;
              end else if (is_old && !is_new) begin
                if (choice[word] == 2) ok = 1'b0;
                choice[word] = 1;
              end else if (!is_old && is_new) begin
                if (choice[word] == 1) ok = 1'b0;
                choice[word] = 2;
              end
            end else if (known[lane] && got != value[lane]) begin
              ok = 1'b0;
            end
            if (!ok && k == lower) begin
              detail = $sformatf("lane %0d index %0d (bank %0d row %0d half %0d) returned %04h, model %04h",
                                 lane, gather.index[13*lane +: 13], bank[lane], row[lane], half[lane],
                                 got, value[lane]);
            end
          end
        end
        if (ok) begin
          state = k;
          for (int lane = 0; lane < lane_total; lane++) begin
            if (gather.mask[lane] && known[lane]) lanes_compared = lanes_compared + 1;
          end
          return 1'b1;
        end
      end
    end
    return 1'b0;
  endfunction

  // Response check: tag and order, timing from the pipeline rule, data against one table state.
  // A response leaves at max(accept + 7 + passes, previous response + passes): a fill write never
  // holds an accepted vector, and the next vector issues right after the last pass of the one before.
  function automatic void check_response(input gather_t gather, input int unsigned at_cycle,
                                         input logic [7:0] tag, input logic [511:0] data);
    int          candidate;
    int          mode;
    int          passes;
    int unsigned expected_cycle;
    int          lower;
    int          upper;
    int          state;
    bit          matched;
    string       detail;
    string       report;
    int          latency;
    bit          ambiguous;
    int          other_passes;
    int unsigned other_cycle;
    int          other_state;
    int unsigned compared_before;

    if (tag !== gather.tag) begin
      fail($sformatf("response tag %02h, expected %02h (order)", tag, gather.tag));
    end

    // FILL_COUNT or IDLE reads that finished before this gather was accepted
    while (floor_queue.size() > 0 && floor_queue[0].at_cycle < gather.accept_cycle) begin
      if (floor_queue[0].count > fill_floor) fill_floor = floor_queue[0].count;
      void'(floor_queue.pop_front());
    end
    upper = pending_beats.size();
    lower = (fill_floor > beats_committed) ? int'(fill_floor - beats_committed) : 0;

    // A gather accepted after the edge that took a packet's last beat sees the whole packet
    for (int j = 0; j < upper; j++) begin
      if (pending_beats[j].last && pending_beats[j].accept_cycle < gather.accept_cycle && lower < j + 1) lower = j + 1;
    end
    if (lower > upper) lower = upper;

    matched = 1'b0;
    report = "";
    state = 0;
    passes = 1;
    for (candidate = mode_floor; candidate < mode_history.size(); candidate++) begin
      if (candidate > mode_floor && mode_history_cycle[candidate] >= gather.accept_cycle) break;
      if (candidate > mode_floor && gather.same_mode && !last_match_ambiguous) break;
      mode = mode_history[candidate];
      passes = count_passes(mode, gather.index, gather.mask);
      expected_cycle = gather.accept_cycle + PIPE_LATENCY - 1 + passes;
      if (last_response_cycle + passes > expected_cycle) expected_cycle = last_response_cycle + passes;
      if (at_cycle != expected_cycle) begin
        if (report == "") begin
          report = $sformatf("mode %0d: response at cycle %0d, expected %0d (accepted %0d, %0d passes)",
                             mode, at_cycle, expected_cycle, gather.accept_cycle, passes);
        end
        continue;
      end
      if (table_matches(mode, gather, data, lower, upper, state, detail)) begin
        matched = 1'b1;
        break;
      end
      if (report == "" || candidate == mode_floor) begin
        report = $sformatf("mode %0d, beats written %0d..%0d: %s", mode, beats_committed + lower,
                           beats_committed + upper, detail);
      end
    end

    // Whether a later mode would also explain this response
    ambiguous = 1'b0;
    if (matched) begin
      for (int other = candidate + 1; other < mode_history.size() && !ambiguous; other++) begin
        if (mode_history_cycle[other] >= gather.accept_cycle) break;
        if (mode_history[other] != mode_history[candidate]) begin
          other_passes = count_passes(mode_history[other], gather.index, gather.mask);
          other_cycle = gather.accept_cycle + PIPE_LATENCY - 1 + other_passes;
          if (last_response_cycle + other_passes > other_cycle) other_cycle = last_response_cycle + other_passes;
          compared_before = lanes_compared;
          if (at_cycle == other_cycle && table_matches(mode_history[other], gather, data, lower, upper, other_state, detail)) begin
            ambiguous = 1'b1;
          end
          lanes_compared = compared_before;
        end
      end
    end

    if (!matched) begin
      fail($sformatf("gather tag %02h accepted at %0d: %s", gather.tag, gather.accept_cycle, report));
    end else begin
      // A new mode applies only after every gather that could only use the old one has left
      if (mode_history[candidate] != mode_history[mode_floor] && gather.accept_cycle <= last_old_mode_response) begin
        fail($sformatf("gather tag %02h in mode %0d accepted at %0d before the drain ended at %0d",
                       gather.tag, mode_history[candidate], gather.accept_cycle, last_old_mode_response));
      end
      if (!ambiguous) last_old_mode_response = at_cycle;
      last_match_ambiguous = ambiguous;
      mode_floor = candidate;
      commit_beats(state);
      // Latency figure: conflict-free gathers with no replaying vector ahead of them
      latency = int'(at_cycle - gather.accept_cycle);
      if (passes == 1 && last_replay_response < gather.accept_cycle && latency > max_latency) max_latency = latency;
      if (passes > 1) last_replay_response = at_cycle;
      replay_total = replay_total + passes - 1;
    end
    gathers_completed = gathers_completed + 1;
    responses_total = responses_total + 1;
    if (phase_count[gather.phase] == 0) phase_first[gather.phase] = at_cycle;
    phase_last[gather.phase] = at_cycle;
    phase_count[gather.phase] = phase_count[gather.phase] + 1;
    last_response_cycle = at_cycle;
  endfunction

  // Knobs for the stream drivers
  int request_valid_percent = 100;
  bit request_pause = 1'b0;
  int fill_valid_percent = 100;
  bit fill_pause = 1'b0;

  // Reset tracking in the core domain
  int unsigned core_low_edges = 0;
  int unsigned core_high_edges = 0;
  bit          core_reset_seen = 1'b0;
  bit          core_in_reset = 1'b0;
  bit          ready_seen = 1'b0;
  bit          config_change_open = 1'b0;
  bit          hold_check_armed = 1'b0;
  int unsigned hold_check_cycle = 0;
  bit          req_ready_previous = 1'b0;
  int unsigned last_progress_cycle = 0;
  bit          saturated_check = 1'b0;
  bit          transfer_hold_pending = 1'b0;
  bit          transfer_hold_seen = 1'b0;
  bit          run_active = 1'b0;
  int unsigned run_start = 0;
  int unsigned lost_gathers = 0;

  // A packet's last beat may close the request port until its writes have issued. At most two
  // buffered beats of four write cycles wait for the drained pipeline, so the port must be open
  // again once no gather has been in flight for PACKET_HOLD_IDLE cycles.
  localparam int PACKET_HOLD_IDLE = 12;
  bit          packet_hold_open = 1'b0;
  int unsigned packet_idle_cycles = 0;

  // Gather stream switched to other requests at the edge that takes a packet's last beat
  gather_t     switch_queue [$];
  bit          switch_armed = 1'b0;
  bit          switch_done = 1'b0;
  bit          request_replace = 1'b0;
  int unsigned switch_cycle = 0;
  int unsigned switch_stream_run = 0;
  int unsigned request_run = 0;

  // Fill driver stops offering once beats_accepted reaches this count (0 for never)
  int unsigned fill_stop_at = 0;

  // Core reset takes effect: in-flight gathers and buffered beats are gone, counters restart,
  // and the core fetches MODE and FILL_BASE again
  function automatic void core_reset_effect();
    beat_t beat;
    lost_gathers = lost_gathers + flight.size();
    flight.delete();

    // Beats that a finished FILL_COUNT read has shown written stay in the banks
    for (int i = 0; i < floor_queue.size(); i++) begin
      if (floor_queue[i].count > fill_floor) fill_floor = floor_queue[i].count;
    end
    if (fill_floor > beats_committed) begin
      commit_beats(int'(fill_floor - beats_committed) < pending_beats.size() ? int'(fill_floor - beats_committed) : pending_beats.size());
    end
    while (pending_beats.size() > 0) begin
      beat = pending_beats.pop_front();
      for (int i = 0; i < beat_entries; i++) forget_entry(int'(beat.mode), int'(beat.entries[13*i +: 13]));
    end
    floor_queue.delete();
    mode_window = 1'b1;
    beats_accepted = 0;
    beats_committed = 0;
    fill_floor = 0;
    gathers_completed = 0;
    replay_total = 0;
    last_response_cycle = 0;
    last_old_mode_response = 0;
    mode_floor = mode_history.size() - 1;
    set_fill_config(mode_history[mode_history.size() - 1], apb_fill_base);
    hold_check_armed = 1'b0;
    packet_hold_open = 1'b0;
    core_reset_seen = 1'b1;
    ready_seen = 1'b0;
    run_active = 1'b0;
  endfunction

  function automatic bit old_beat_waiting();
    for (int j = 0; j < pending_beats.size(); j++) begin
      if (pending_beats[j].accept_cycle + FILL_WAIT_LIMIT - 4 <= cycle) return 1'b1;
    end
    return 1'b0;
  endfunction

  // Last MODE or FILL_BASE write to end, and the cycle rst_n last fell
  int unsigned config_write_cycle = 0;
  int unsigned core_fall_cycle = 0;

  function automatic bit config_write_near_reset();
    return config_write_cycle > 0 && config_write_cycle + 16 >= core_fall_cycle;
  endfunction

  function automatic void check_ready_rules();
    bit exempt;
    // No transfer while the core is in reset, nor before the mode is fetched again. A MODE or
    // FILL_BASE transfer that launched close to the reset can be taken as the fetch, so the
    // ports may open a few edges after the reset ends.
    if (core_in_reset || (rst_n && core_high_edges <= (config_write_near_reset() ? 3 : 8))) begin
      if (req_ready) fail("req_ready high during core reset or the mode fetch after it");
      if (fill_tready) fail("fill_tready high during core reset or the mode fetch after it");
    end

    // req_ready low needs a full queue, a mode change, a beat that waited 64 cycles, a packet's last
    // beat not yet written, or a reset
    exempt = !rst_n || core_in_reset || !ready_seen || config_change_open || hold_check_armed || old_beat_waiting() ||
             packet_hold_open;
    if (!req_ready && !exempt && flight.size() < QUEUE_DEPTH) begin
      fail($sformatf("req_ready low with %0d gathers in flight and no fill beat waiting", flight.size()));
    end
    if (saturated_check && req_ready_previous && !req_ready && rst_n && !config_change_open && old_beat_waiting()) begin
      fill_holds = fill_holds + 1;
    end

    // A pending MODE/FILL_BASE change holds both streams until the drain is over
    if (hold_check_armed && cycle > hold_check_cycle) begin
      if (flight.size() > 0 && flight[0].accept_cycle <= hold_check_cycle) begin
        if (req_ready) fail("req_ready high while a mode change waits for the drain");
        if (fill_tready) fail("fill_tready high while a mode change waits for the drain");
      end else begin
        hold_check_armed = 1'b0;
      end
    end
  endfunction

  function automatic void accept_beat(input stream_beat_t stream_beat);
    beat_t beat;
    int size;
    if (fill_next_valid) set_fill_config(fill_next_mode, fill_next_base);
    size = table_size(fill_mode);
    beat.accept_cycle = cycle;
    beat.mode = fill_mode[1:0];
    beat.data = stream_beat.data;
    beat.last = stream_beat.last;
    for (int i = 0; i < beat_entries; i++) beat.entries[13*i +: 13] = 13'((fill_position + i) % size);
    pending_beats.push_back(beat);
    beats_accepted = beats_accepted + 1;
    fill_position = (fill_position + 8) % size;
    if (stream_beat.last) fill_position = fill_base % size;
  endfunction

  // Cycle trace for debugging (+trace_first=N +trace_last=M)
  int unsigned trace_first = 0;
  int unsigned trace_last = 0;

  initial begin
    if (!$value$plusargs("trace_first=%d", trace_first)) trace_first = 0;
    if (!$value$plusargs("trace_last=%d", trace_last)) trace_last = 0;
  end

  // Monitors and stream drivers, all in one process so that their order is fixed
  always @(posedge clk) begin : core_side
    bit request_accepted;
    bit beat_accepted;
    gather_t gather;
    stream_beat_t stream_beat;
    beat_t beat;

    cycle = cycle + 1;
    if (cycle >= trace_first && cycle <= trace_last) begin
      $display("cycle %0d rst_n %0d presetn %0d req %0d/%0d tag %02h rsp %0d tag %02h fill %0d/%0d last %0d apb %0d%0d%0d %03h ready %0d err %0d in flight %0d beats %0d",
               cycle, rst_n, presetn, req_valid, req_ready, req_tag, rsp_valid, rsp_tag, fill_tvalid, fill_tready, fill_tlast,
               apb_psel, apb_penable, apb_pwrite, apb_paddr, apb_pready, apb_pslverr, flight.size(), pending_beats.size());
    end
    if (!rst_n) begin
      if (core_low_edges == 0) core_fall_cycle = cycle;
      core_low_edges = core_low_edges + 1;
      core_high_edges = 0;
      if (core_low_edges == 4) core_reset_effect();
    end else begin
      // A pulse of two or three edges still passes the core's reset synchroniser whole
      if (core_low_edges >= 2 && core_low_edges < 4) core_reset_effect();
      core_low_edges = 0;
      if (core_high_edges < 32'h7FFF_FFFF) core_high_edges = core_high_edges + 1;
    end
    core_in_reset = !rst_n && core_low_edges >= 4;
    request_accepted = req_valid && req_ready;
    beat_accepted = fill_tvalid && fill_tready;

    if (core_reset_seen) begin
      if (req_ready) ready_seen = 1'b1;
      if (transfer_hold_pending && rst_n && !req_ready && !fill_tready) transfer_hold_seen = 1'b1;
      check_ready_rules();

      // Responses
      if (rsp_valid) begin
        last_progress_cycle = cycle;
        if (core_in_reset) begin
          fail("rsp_valid during core reset");
        end else if (flight.size() == 0) begin
          fail($sformatf("response tag %02h with no gather in flight", rsp_tag));
        end else begin
          gather = flight.pop_front();
          check_response(gather, cycle, rsp_tag, rsp_data);
        end
      end

      if (!req_ready && flight.size() == 0) mode_window = 1'b1;

      // Request handshake
      if (request_accepted) begin
        last_progress_cycle = cycle;
        if (request_queue.size() == 0) begin
          fail("request accepted with none presented");
        end else begin
          gather = request_queue.pop_front();
          gather.accept_cycle = cycle;
          gather.same_mode = !mode_window;
          mode_window = 1'b0;
          flight.push_back(gather);
        end
        if (hold_check_armed && cycle > hold_check_cycle && flight[0].accept_cycle <= hold_check_cycle) begin
          fail("gather accepted before a pending mode change drained");
        end
      end
      request_run = request_accepted ? request_run + 1 : 0;

      // Fill handshake
      if (beat_accepted) begin
        last_progress_cycle = cycle;
        if (beat_queue.size() == 0) begin
          fail("fill beat accepted with none presented");
        end else begin
          stream_beat = beat_queue.pop_front();
          accept_beat(stream_beat);
          if (stream_beat.last) begin
            packet_hold_open = 1'b1;
            packet_idle_cycles = 0;

            // Requests not yet accepted may be replaced, since req_ready is low for any that is offered
            if (switch_armed) begin
              request_queue = switch_queue;
              switch_queue.delete();
              switch_armed = 1'b0;
              switch_done = 1'b1;
              request_replace = 1'b1;
              switch_cycle = cycle;
              switch_stream_run = request_run;
            end
          end
        end
      end

      if (packet_hold_open) begin
        packet_idle_cycles = (flight.size() == 0) ? packet_idle_cycles + 1 : 0;
        if (packet_idle_cycles > PACKET_HOLD_IDLE) packet_hold_open = 1'b0;
      end

      // 64-cycle rule: a beat that found every issue cycle taken must drop req_ready in time
      if (saturated_check && request_accepted) begin
        if (!run_active) begin
          run_active = 1'b1;
          run_start = cycle;
        end
        for (int j = 0; j < pending_beats.size(); j++) begin
          beat = pending_beats[j];
          if (beat.accept_cycle >= run_start + 3 && cycle >= beat.accept_cycle + FILL_WAIT_LIMIT + 8) begin
            fail($sformatf("fill beat accepted at %0d still waits at %0d with req_ready high", beat.accept_cycle, cycle));
            run_active = 1'b0;
            break;
          end
        end
      end else begin
        run_active = 1'b0;
      end

      // Progress watchdog
      if (rst_n && (flight.size() > 0 || request_queue.size() > 0 || beat_queue.size() > 0)) begin
        if (cycle > last_progress_cycle + STALL_LIMIT) begin
          fail($sformatf("no handshake or response for %0d cycles (%0d in flight, %0d queued, %0d beats queued)",
                         STALL_LIMIT, flight.size(), request_queue.size(), beat_queue.size()));
          last_progress_cycle = cycle;
        end
      end else begin
        last_progress_cycle = cycle;
      end
    end
    req_ready_previous = req_ready;

    // Request driver: valid stays up until the handshake
    if (request_pause) begin
      req_valid <= 1'b0;
    end else if (!req_valid || request_accepted || request_replace) begin
      request_replace = 1'b0;
      if (request_queue.size() > 0 && chance(request_valid_percent)) begin
        req_valid <= 1'b1;
        req_index <= request_queue[0].index;
        req_mask <= request_queue[0].mask;
        req_tag <= request_queue[0].tag;
      end else begin
        req_valid <= 1'b0;
      end
    end

    // Fill driver
    if (fill_pause || (fill_stop_at > 0 && beats_accepted >= fill_stop_at)) begin
      fill_tvalid <= 1'b0;
    end else if (!fill_tvalid || beat_accepted) begin
      if (beat_queue.size() > 0 && chance(fill_valid_percent)) begin
        fill_tvalid <= 1'b1;
        fill_tdata <= beat_queue[0].data;
        fill_tlast <= beat_queue[0].last;
      end else begin
        fill_tvalid <= 1'b0;
      end
    end
  end

  // APB reset tracking: MODE and FILL_BASE return to 0 and go to the core as a normal change
  int unsigned apb_low_edges = 0;
  int unsigned apb_high_edges = 0;
  bit          apb_reset_seen = 1'b0;

  always @(posedge pclk) begin : apb_side
    if (apb_psel && apb_penable && apb_pready && apb_pwrite && !apb_pslverr &&
        (apb_paddr == ADDR_MODE || apb_paddr == ADDR_FILL_BASE)) begin
      config_write_cycle = cycle;
    end
    if (!presetn) begin
      apb_low_edges = apb_low_edges + 1;
      apb_high_edges = 0;
      if (apb_low_edges == 3) begin
        if (apb_reset_seen) begin
          mode_history.push_back(0);
          mode_history_cycle.push_back(cycle);
          config_change_open = 1'b1;
          fill_next_valid = 1'b1;
          fill_next_mode = 0;
          fill_next_base = 0;
        end
        apb_mode = 0;
        apb_fill_base = 0;
        apb_reset_seen = 1'b1;
      end
    end else begin
      apb_low_edges = 0;
      if (apb_high_edges < 32'h7FFF_FFFF) apb_high_edges = apb_high_edges + 1;
    end
    if (apb_reset_seen) begin
      // In reset from the second or third edge after the fall, as for the core reset
      if (!presetn && apb_low_edges >= 4 && apb_pready) fail("apb_pready high during APB reset");
      if (presetn && apb_high_edges <= 2 && apb_pready) fail("apb_pready high before the APB reset synchroniser released");
    end
  end

  // Global watchdog
  initial begin
    #400us;
    fail("watchdog: the run did not finish in 400 us");
    $display("BENCH FAIL: watchdog");
    $finish;
  end

  // APB master: one process runs every access, in the order they were posted

  typedef struct packed {
    logic [31:0] id;
    logic        access;
    logic        write;
    logic [11:0] address;
    logic [31:0] data;
    logic [7:0]  reset_cycles;
    logic        release_reset;
  } apb_command_t;

  apb_command_t apb_commands [$];
  int unsigned  apb_posted = 0;
  int unsigned  apb_finished = 0;
  logic [31:0]  apb_result_data [64];
  bit           apb_result_error [64];
  int           apb_result_waits [64];
  bit           apb_result_aborted [64];
  int unsigned  apb_result_start [64];

  // An access starts at the pclk falling edge that picks it up, right after any presetn pulse
  initial begin : apb_master
    apb_command_t command;
    int slot;
    int waits;
    forever begin
      @(negedge pclk);
      if (apb_commands.size() > 0) begin
        command = apb_commands.pop_front();
        slot = int'(command.id % 64);
        apb_result_data[slot] = '0;
        apb_result_error[slot] = 1'b0;
        apb_result_aborted[slot] = 1'b0;
        apb_result_waits[slot] = 0;
        if (command.reset_cycles > 0) begin
          presetn = 1'b0;
          repeat (int'(command.reset_cycles)) @(negedge pclk);
        end
        if (command.release_reset) begin
          if (!presetn && core_reset_seen) begin
            transfer_hold_pending = 1'b1;
            transfer_hold_seen = 1'b0;
          end
          presetn = 1'b1;
        end
        apb_result_start[slot] = cycle;
        if (command.access) begin
          apb_psel = 1'b1;
          apb_penable = 1'b0;
          apb_pwrite = command.write;
          apb_paddr = command.address;
          apb_pwdata = command.data;
          @(negedge pclk);
          apb_penable = 1'b1;
          waits = 0;
          forever begin
            @(posedge pclk);
            if (apb_pready) begin
              apb_result_data[slot] = apb_prdata;
              apb_result_error[slot] = apb_pslverr;
              if (apb_pslverr && apb_prdata !== 32'h0) fail($sformatf("apb_prdata %08h with apb_pslverr", apb_prdata));
              break;
            end
            if (!presetn) begin
              apb_result_aborted[slot] = 1'b1;
              break;
            end
            waits = waits + 1;
            if (waits > 400) begin
              fail($sformatf("APB access to %03h never ended", command.address));
              apb_result_aborted[slot] = 1'b1;
              break;
            end
          end
          apb_result_waits[slot] = waits;
          @(negedge pclk);
          apb_psel = 1'b0;
          apb_penable = 1'b0;
          apb_pwrite = 1'b0;
        end
        apb_finished = command.id;
      end
    end
  end

  function automatic int unsigned apb_post(input bit access, input bit write, input logic [11:0] address,
                                           input logic [31:0] data, input int reset_cycles, input bit release_reset);
    apb_command_t command;
    apb_posted = apb_posted + 1;
    command.id = apb_posted;
    command.access = access;
    command.write = write;
    command.address = address;
    command.data = data;
    command.reset_cycles = 8'(reset_cycles);
    command.release_reset = release_reset;
    apb_commands.push_back(command);
    return apb_posted;
  endfunction

  task automatic apb_wait(input int unsigned id);
    while (apb_finished < id) @(negedge pclk);
  endtask

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit slverr, output int waits, output bit aborted);
    int unsigned id;
    id = apb_post(1'b1, write, address, wdata, 0, 1'b0);
    apb_wait(id);
    rdata = apb_result_data[id % 64];
    slverr = apb_result_error[id % 64];
    waits = apb_result_waits[id % 64];
    aborted = apb_result_aborted[id % 64];
  endtask

  // A write to MODE or FILL_BASE sends both registers to the core as one change
  // The request may reach the core before pready, so the change counts from the start of the access
  function automatic void note_config_write(input logic [11:0] address, input logic [31:0] data,
                                            input int unsigned start_cycle);
    if (address == ADDR_MODE) apb_mode = int'(data[1:0]);
    else apb_fill_base = int'(data & 32'h0000_1FF8);
    mode_history.push_back(apb_mode);
    mode_history_cycle.push_back(start_cycle);
    config_change_open = 1'b1;
    fill_next_valid = 1'b1;
    fill_next_mode = apb_mode;
    fill_next_base = apb_fill_base;
  endfunction

  function automatic void check_write_result(input int unsigned id, input logic [11:0] address,
                                             input logic [31:0] data, input bit expect_error,
                                             input bit change_was_open);
    if (!change_was_open) config_change_open = 1'b0;
    if (apb_result_aborted[id % 64]) begin
      fail($sformatf("APB write to %03h aborted", address));
    end else begin
      if (apb_result_error[id % 64] != expect_error) begin
        fail($sformatf("APB write %08h to %03h: pslverr %0d, expected %0d", data, address,
                       apb_result_error[id % 64], expect_error));
      end
      if (!apb_result_error[id % 64] && (address == ADDR_MODE || address == ADDR_FILL_BASE)) begin
        note_config_write(address, data, apb_result_start[id % 64]);
      end
    end
  endfunction

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data, input bit expect_error);
    int unsigned id;
    bit change_was_open;
    change_was_open = config_change_open;
    if (address == ADDR_MODE || address == ADDR_FILL_BASE) config_change_open = 1'b1;
    id = apb_post(1'b1, 1'b1, address, data, 0, 1'b0);
    apb_wait(id);
    check_write_result(id, address, data, expect_error, change_was_open);
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data, input bit expect_error);
    int unsigned id;
    id = apb_post(1'b1, 1'b0, address, 32'h0, 0, 1'b0);
    apb_wait(id);
    data = apb_result_data[id % 64];
    if (apb_result_aborted[id % 64]) begin
      fail($sformatf("APB read of %03h aborted", address));
    end else if (apb_result_error[id % 64] != expect_error) begin
      fail($sformatf("APB read of %03h: pslverr %0d, expected %0d", address, apb_result_error[id % 64], expect_error));
    end
  endtask

  task automatic apb_expect(input logic [11:0] address, input logic [31:0] expected);
    logic [31:0] data;
    apb_read(address, data, 1'b0);
    if (data !== expected) fail($sformatf("APB read of %03h gave %08h, expected %08h", address, data, expected));
  endtask

  // Gather generators, run from one process so that each is built once

  localparam int GATHER_RANDOM = 0;
  localparam int GATHER_CONFLICT_FREE = 1;
  localparam int GATHER_SINGLE_BANK = 2;
  localparam int GATHER_BROADCAST = 3;
  localparam int GATHER_WORD_BROADCAST = 4;
  localparam int GATHER_TONE = 5;
  localparam int GATHER_MIXED = 6;
  localparam int GATHER_MASKED_FOLLOWER = 7;
  localparam int GATHER_FEW_WORDS = 8;

  localparam int MASK_FULL = 0;
  localparam int MASK_RANDOM = 1;
  localparam int MASK_FIXED = 2;
  localparam int MASK_SINGLE = 3;
  localparam int MASK_SPARSE = 4;
  localparam int MASK_MOSTLY_FULL = 5;

  typedef struct packed {
    logic [3:0]  kind;
    logic [1:0]  mode;
    logic [12:0] start;
    logic [13:0] span;
    logic        high_bits;
    logic [3:0]  mask_kind;
    logic [31:0] mask;
    logic [15:0] count;
    logic [7:0]  phase;
  } gather_command_t;

  gather_command_t gather_commands [$];

  function automatic void queue_gathers(input int count, input int kind, input int mode, input int mask_kind,
                                        input logic [31:0] mask = 32'hFFFF_FFFF, input int start = 0,
                                        input int span = 8192, input bit high_bits = 1'b0);
    gather_command_t command;
    command.kind = 4'(kind);
    command.mode = 2'(mode);
    command.start = 13'(start);
    command.span = 14'(span);
    command.high_bits = high_bits;
    command.mask_kind = 4'(mask_kind);
    command.mask = mask;
    command.count = 16'(count);
    command.phase = 8'(current_phase);
    gather_commands.push_back(command);
  endfunction

  function automatic gather_t make_gather(input logic [415:0] index, input logic [31:0] mask, input int phase);
    gather_t gather;
    gather.index = index;
    gather.mask = mask;
    gather.tag = next_tag;
    gather.accept_cycle = 0;
    gather.phase = 8'(phase);
    gather.same_mode = 1'b0;
    next_tag = next_tag + 8'd1;
    return gather;
  endfunction

  function automatic void push_gather(input logic [415:0] index, input logic [31:0] mask, input int phase);
    request_queue.push_back(make_gather(index, mask, phase));
  endfunction

  function automatic logic [12:0] with_high_bits(input int mode, input int entry, input bit high_bits);
    if (high_bits) return 13'(entry + table_size(mode) * random_below(8192 / table_size(mode)));
    return 13'(entry);
  endfunction

  function automatic logic [31:0] make_mask(input int kind, input logic [31:0] fixed);
    case (kind)
      MASK_FULL: return 32'hFFFF_FFFF;
      MASK_FIXED: return fixed;
      MASK_SINGLE: return 32'h1 << random_below(32);
      MASK_SPARSE: return random32() & random32() & random32();
      MASK_MOSTLY_FULL: return chance(90) ? 32'hFFFF_FFFF : random32();
      default: begin
        case (random_below(8))
          0: return random32();
          1: return 32'h1 << random_below(32);
          2: return random32() & random32();
          3: return 32'h0;
          default: return 32'hFFFF_FFFF;
        endcase
      end
    endcase
  endfunction

  function automatic logic [415:0] random_index();
    logic [415:0] index;
    for (int lane = 0; lane < lane_total; lane++) index[13*lane +: 13] = 13'(random32());
    return index;
  endfunction

  // Conflict-free: a lane whose bank already reads another word takes that word instead
  function automatic logic [415:0] conflict_free_index(input int mode, input int start, input int span,
                                                        input bit high_bits);
    logic [415:0] index;
    bit chosen [BANKS];
    int chosen_row [BANKS];
    int chosen_entry [BANKS];
    int entry;
    int bank;
    int row;
    int half;
    for (int b = 0; b < bank_total; b++) begin
      chosen[b] = 1'b0;
      chosen_row[b] = 0;
      chosen_entry[b] = 0;
    end
    for (int lane = 0; lane < lane_total; lane++) begin
      entry = (start + random_below(span)) % table_size(mode);
      locate(mode, lane, entry, bank, row, half);
      if (!chosen[bank]) begin
        chosen[bank] = 1'b1;
        chosen_row[bank] = row;
        chosen_entry[bank] = entry;
      end else if (chosen_row[bank] != row) begin
        entry = (chosen_entry[bank] & ~1) | random_below(2);
      end
      index[13*lane +: 13] = with_high_bits(mode, entry, high_bits);
    end
    return index;
  endfunction

  // Every lane on one bank of its copy, each on a different word
  function automatic logic [415:0] single_bank_index(input int mode, input int bank_in_copy);
    logic [415:0] index;
    int used_rows [BANKS][LANES];
    int used [BANKS];
    int per_copy;
    int target;
    int entry;
    int bank;
    int row;
    int half;
    bit fresh;
    per_copy = BANKS / copy_count(mode);
    for (int b = 0; b < bank_total; b++) used[b] = 0;
    for (int lane = 0; lane < lane_total; lane++) begin
      target = (lane / (LANES / copy_count(mode))) * per_copy + bank_in_copy % per_copy;
      fresh = 1'b0;
      entry = 0;
      for (int attempt = 0; attempt < 4000 && !fresh; attempt++) begin
        entry = random_below(table_size(mode));
        locate(mode, lane, entry, bank, row, half);
        if (bank == target) begin
          fresh = 1'b1;
          for (int i = 0; i < used[bank]; i++) begin
            if (used_rows[bank][i] == row) fresh = 1'b0;
          end
        end
      end
      if (fresh) begin
        used_rows[bank][used[bank]] = row;
        used[bank] = used[bank] + 1;
      end
      index[13*lane +: 13] = 13'(entry);
    end
    return index;
  endfunction

  function automatic logic [415:0] broadcast_index(input int mode, input bit both_halves);
    logic [415:0] index;
    int entry;
    entry = random_below(table_size(mode));
    for (int lane = 0; lane < lane_total; lane++) begin
      index[13*lane +: 13] = both_halves ? 13'((entry & ~1) | random_below(2)) : 13'(entry);
    end
    return index;
  endfunction

  // Tone mapping: neighbouring pixels have nearby values, so lanes often share or split a bank
  function automatic logic [415:0] tone_index(input int mode);
    logic [415:0] index;
    int base;
    int step;
    base = random_below(table_size(mode));
    step = random_below(5);
    for (int lane = 0; lane < lane_total; lane++) begin
      index[13*lane +: 13] = 13'((base + lane * step + random_below(3)) % table_size(mode));
    end
    return index;
  endfunction

  // Entry that lands on a bank and row, the inverse of locate (the bank must belong to the lane's copy)
  function automatic int entry_at(input int mode, input int bank, input int row, input int half);
    int word;
    case (mode)
      0: word = (row << 4) | ((bank - (row & 15)) & 15);
      1: word = (row << 2) | (((bank & 3) - (row & 3)) & 3);
      default: word = row;
    endcase
    return 2 * word + half;
  endfunction

  function automatic int banks_per_copy(input int mode);
    return BANKS / copy_count(mode);
  endfunction

  function automatic int lanes_per_copy(input int mode);
    return LANES / copy_count(mode);
  endfunction

  function automatic int other_row(input int row);
    return (row + 1 + random_below(ROWS - 1)) % ROWS;
  endfunction

  // Masked follower: two unmasked lanes on different words of one bank, and a masked lane whose index
  // is on the second word, so the pass led by the second lane reads the masked lane's word. With exact
  // set these are lanes 0, 1 and 2 on bank 0, rows 1 and 0. Otherwise the lanes are drawn in a copy, with
  // lane 23 in one of the roles most times that its copy is drawn. In 16-copy mode a bank has only two
  // lanes, so each pair has one lane masked on its partner's word or another, or both unmasked.
  function automatic logic [415:0] masked_follower_index(input int mode, input bit exact, output logic [31:0] mask);
    logic [415:0] index;
    int copy;
    int first;
    int span;
    int bank;
    int row_first;
    int row_second;
    int lanes [3];
    index = random_index();
    mask = random32();
    span = lanes_per_copy(mode);
    if (span >= 3) begin
      copy = exact ? 0 : (chance(25) ? 23 / span : random_below(copy_count(mode)));
      first = copy * span;
      bank = exact ? 0 : copy * banks_per_copy(mode) + random_below(banks_per_copy(mode));
      for (int r = 0; r < 3; r++) lanes[r] = exact ? r : -1;
      if (!exact && copy == 23 / span && chance(75)) lanes[random_below(3)] = 23;
      for (int r = 0; r < 3; r++) begin
        if (lanes[r] < 0) begin
          lanes[r] = first + random_below(span);
          while (lanes[r] == lanes[(r + 1) % 3] || lanes[r] == lanes[(r + 2) % 3]) lanes[r] = first + random_below(span);
        end
      end
      if (exact || chance(50)) begin
        for (int lane = first; lane < first + span; lane++) mask[lane] = 1'b0;
      end
      row_first = exact ? 1 : random_below(ROWS);
      row_second = exact ? 0 : other_row(row_first);
      index[13*lanes[0] +: 13] = 13'(entry_at(mode, bank, row_first, random_below(2)));
      index[13*lanes[1] +: 13] = 13'(entry_at(mode, bank, row_second, random_below(2)));
      index[13*lanes[2] +: 13] = 13'(entry_at(mode, bank, row_second, random_below(2)));
      mask[lanes[0]] = 1'b1;
      mask[lanes[1]] = 1'b1;
      mask[lanes[2]] = 1'b0;
    end else begin
      for (int pair = 0; pair < LANES / 2; pair++) begin
        row_first = random_below(ROWS);
        row_second = chance(50) ? row_first : other_row(row_first);
        index[13*(2*pair) +: 13] = 13'(entry_at(mode, pair, row_first, random_below(2)));
        index[13*(2*pair+1) +: 13] = 13'(entry_at(mode, pair, row_second, random_below(2)));
        case (random_below(3))
          0: mask[2*pair +: 2] = 2'b01;
          1: mask[2*pair +: 2] = 2'b10;
          default: mask[2*pair +: 2] = 2'b11;
        endcase
      end
    end
    return index;
  endfunction

  // Few words on few banks: each bank of a copy holds zero to three words, so later passes read
  // some banks and leave others idle, in every pattern the draw gives
  function automatic logic [415:0] few_words_index(input int mode);
    logic [415:0] index;
    int words [BANKS][3];
    int count [BANKS];
    int lane_bank;
    int first_bank;
    int total;
    for (int b = 0; b < bank_total; b++) begin
      count[b] = random_below(4);
      for (int w = 0; w < 3; w++) words[b][w] = random_below(ROWS);
    end
    for (int copy = 0; copy < copy_count(mode); copy++) begin
      first_bank = copy * banks_per_copy(mode);
      total = 0;
      for (int b = first_bank; b < first_bank + banks_per_copy(mode); b++) total = total + count[b];
      if (total == 0) count[first_bank + random_below(banks_per_copy(mode))] = 1;
    end
    for (int lane = 0; lane < lane_total; lane++) begin
      first_bank = (lane / lanes_per_copy(mode)) * banks_per_copy(mode);
      lane_bank = first_bank + random_below(banks_per_copy(mode));
      while (count[lane_bank] == 0) lane_bank = first_bank + random_below(banks_per_copy(mode));
      index[13*lane +: 13] = 13'(entry_at(mode, lane_bank, words[lane_bank][random_below(count[lane_bank])], random_below(2)));
    end
    return index;
  endfunction

  always @(negedge clk) begin : gather_expander
    gather_command_t command;
    logic [415:0] index;
    logic [31:0] mask;
    int kind;
    int mode;
    while (gather_commands.size() > 0) begin
      command = gather_commands.pop_front();
      mode = int'(command.mode);
      for (int i = 0; i < int'(command.count); i++) begin
        kind = int'(command.kind);
        if (kind == GATHER_MIXED) begin
          kind = random_below(8);
          if (kind >= GATHER_MIXED) kind = kind + 1;
        end
        mask = make_mask(int'(command.mask_kind), command.mask);
        case (kind)
          GATHER_CONFLICT_FREE: index = conflict_free_index(mode, int'(command.start), int'(command.span), command.high_bits);
          GATHER_SINGLE_BANK: index = single_bank_index(mode, random_below(16));
          GATHER_BROADCAST: index = broadcast_index(mode, 1'b0);
          GATHER_WORD_BROADCAST: index = broadcast_index(mode, 1'b1);
          GATHER_TONE: index = tone_index(mode);
          GATHER_MASKED_FOLLOWER: index = masked_follower_index(mode, command.start == 13'd1 && i == 0, mask);
          GATHER_FEW_WORDS: index = few_words_index(mode);
          default: index = random_index();
        endcase
        push_gather(index, mask, int'(command.phase));
      end
    end
  end

  function automatic void push_packet(input int beats);
    stream_beat_t beat;
    for (int i = 0; i < beats; i++) begin
      beat.data = random128();
      beat.last = (i == beats - 1);
      beat_queue.push_back(beat);
    end
  endfunction

  // Test steps

  task automatic wait_clk(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_core_ready();
    int waited;
    waited = 0;
    while (!req_ready && waited <= 4000) begin
      @(negedge clk);
      waited = waited + 1;
    end
    if (!req_ready) fail("req_ready never rose");
  endtask

  task automatic wait_gathers_done();
    while (gather_commands.size() > 0 || request_queue.size() > 0 || flight.size() > 0) @(negedge clk);
  endtask

  task automatic wait_beats_sent();
    while (beat_queue.size() > 0) @(negedge clk);
  endtask

  task automatic wait_queue_below(input int count);
    while (gather_commands.size() > 0 || request_queue.size() > count) @(negedge clk);
  endtask

  // Poll STATUS until the core shows the last requested mode applied. After an APB reset the
  // transfer may leave some pclk cycles after presetn rises, and STATUS cannot tell a mode 0
  // that is applied again from one not yet requested, so the core's hold must be seen first.
  task automatic wait_applied();
    logic [31:0] status;
    int polls;
    int waited;
    waited = 0;
    while (transfer_hold_pending && !transfer_hold_seen && waited < 3000) begin
      @(negedge clk);
      waited = waited + 1;
    end
    if (transfer_hold_pending && !transfer_hold_seen) fail("the core never held its streams for the transfer after an APB reset");
    transfer_hold_pending = 1'b0;
    polls = 0;
    status = '0;
    while (polls <= 300 && !(!status[4] && status[0] && int'(status[3:2]) == apb_mode)) begin
      apb_read(ADDR_STATUS, status, 1'b0);
      polls = polls + 1;
    end
    if (polls > 300) fail($sformatf("mode %0d never applied (STATUS %08h)", apb_mode, status));
    mode_floor = mode_history.size() - 1;
    config_change_open = 1'b0;
    if (fill_next_valid) set_fill_config(fill_next_mode, fill_next_base);
  endtask

  // Wait until the traffic is gone and STATUS shows IDLE, then every accepted beat is written
  task automatic wait_idle();
    logic [31:0] status;
    int unsigned accepted_before;
    int polls;
    wait_beats_sent();
    wait_gathers_done();
    polls = 0;
    status = '0;
    accepted_before = 0;
    while (polls <= 300 && !status[1]) begin
      accepted_before = beats_accepted;
      apb_read(ADDR_STATUS, status, 1'b0);
      polls = polls + 1;
    end
    if (!status[1]) fail($sformatf("STATUS never showed IDLE (%08h)", status));
    else if (beats_accepted == accepted_before) commit_beats(pending_beats.size());
  endtask

  task automatic check_status_idle();
    apb_expect(ADDR_STATUS, 32'(mode_history[mode_floor] << 2) | 32'h3);
  endtask

  task automatic check_counters_exact();
    apb_expect(ADDR_GATHER_COUNT, gathers_completed);
    apb_expect(ADDR_REPLAY_COUNT, replay_total);
    apb_expect(ADDR_FILL_COUNT, beats_accepted);
  endtask

  // Most replay passes still to come for the gathers in flight, over the modes they may use
  function automatic int unsigned replay_in_flight();
    int unsigned total;
    int passes;
    int most;
    total = 0;
    for (int i = 0; i < flight.size(); i++) begin
      most = 1;
      for (int c = mode_floor; c < mode_history.size(); c++) begin
        passes = count_passes(mode_history[c], flight[i].index, flight[i].mask);
        if (passes > most) most = passes;
      end
      total = total + most - 1;
    end
    return total;
  endfunction

  function automatic void add_fill_floor(input int unsigned count);
    floor_t floor;
    floor.at_cycle = cycle;
    floor.count = count;
    floor_queue.push_back(floor);
  endfunction

  // Counter reads during traffic: each value lies between the model's counts at the start and end
  task automatic check_counters_bounded();
    logic [31:0] value;
    int unsigned low;
    int unsigned high;
    low = gathers_completed;
    apb_read(ADDR_GATHER_COUNT, value, 1'b0);
    high = gathers_completed;
    if (value < low || value > high) fail($sformatf("GATHER_COUNT %0d outside %0d..%0d", value, low, high));

    low = replay_total;
    apb_read(ADDR_REPLAY_COUNT, value, 1'b0);
    high = replay_total + replay_in_flight();
    if (value < low || value > high) fail($sformatf("REPLAY_COUNT %0d outside %0d..%0d", value, low, high));

    low = fill_floor > beats_committed ? fill_floor : beats_committed;
    apb_read(ADDR_FILL_COUNT, value, 1'b0);
    high = beats_accepted;
    if (value < low || value > high) fail($sformatf("FILL_COUNT %0d outside %0d..%0d", value, low, high));
    else add_fill_floor(value);
  endtask

  task automatic set_mode(input int mode);
    apb_write(ADDR_MODE, 32'(mode), 1'b0);
    wait_applied();
  endtask

  task automatic set_fill_base(input int base);
    apb_write(ADDR_FILL_BASE, 32'(base), 1'b0);
    wait_applied();
  endtask

  // One packet from FILL_BASE over the whole table of the applied mode
  task automatic fill_table();
    push_packet(table_size(fill_mode) / 8);
    wait_idle();
  endtask

  task automatic pulse_core_reset(input int low_cycles);
    @(negedge clk);
    rst_n = 1'b0;
    wait_clk(low_cycles);
    rst_n = 1'b1;
  endtask

  // presetn low for some pclk cycles; an access can start in the first cycle after it
  task automatic pulse_apb_reset(input int low_cycles);
    apb_wait(apb_post(1'b0, 1'b0, 12'h0, 32'h0, low_cycles, 1'b1));
  endtask

  task automatic initialize();
    rst_n = 1'b0;
    pulse_apb_reset(6);
    @(negedge clk);
    rst_n = 1'b1;
    wait_core_ready();
    set_fill_config(0, 0);
  endtask

  // Mode the core has applied
  function automatic int applied_mode();
    return mode_history[mode_floor];
  endfunction

  // Model value of an entry as a lane reads it, and whether the model knows it
  function automatic bit model_entry(input int mode, input int lane, input int entry, output logic [15:0] value);
    int bank;
    int row;
    int half;
    locate(mode, lane, entry & (table_size(mode) - 1), bank, row, half);
    value = sram_model[bank][row][16*half +: 16];
    return sram_known[bank][row][half];
  endfunction

  // Masked lanes on the words of later passes. In each copy a block of lanes from a random offset is
  // active on distinct rows of one bank, one copy with at least two. Every other lane is masked and
  // holds a word that a later pass of its own copy reads, or of the main copy where its own has none.
  function automatic logic [415:0] later_pass_index(input int mode, input int most_active, output logic [31:0] mask);
    logic [415:0] index;
    int span;
    int limit;
    int main_copy;
    int active;
    int offset;
    int bank;
    int row;
    int rows [LANES];
    int later_bank [BANKS];
    int later_row [BANKS][LANES];
    int later_count [BANKS];
    int source;
    int pick;
    bit fresh;
    index = '0;
    mask = '0;
    span = lanes_per_copy(mode);
    limit = most_active < span ? most_active : span;
    main_copy = random_below(copy_count(mode));
    for (int copy = 0; copy < copy_count(mode); copy++) begin
      active = (copy == main_copy) ? 2 + random_below(limit - 1) : random_below(limit + 1);
      offset = random_below(span - active + 1);
      bank = copy * banks_per_copy(mode) + random_below(banks_per_copy(mode));
      later_bank[copy] = bank;
      later_count[copy] = 0;
      for (int a = 0; a < active; a++) begin
        fresh = 1'b0;
        row = 0;
        while (!fresh) begin
          row = random_below(ROWS);
          fresh = 1'b1;
          for (int b = 0; b < a; b++) begin
            if (rows[b] == row) fresh = 1'b0;
          end
        end
        rows[a] = row;
        index[13*(copy*span + offset + a) +: 13] = 13'(entry_at(mode, bank, row, random_below(2)));
        mask[copy*span + offset + a] = 1'b1;
        if (a > 0) begin
          later_row[copy][later_count[copy]] = row;
          later_count[copy] = later_count[copy] + 1;
        end
      end
    end

    for (int lane = 0; lane < lane_total; lane++) begin
      if (!mask[lane]) begin
        source = (later_count[lane / span] > 0) ? lane / span : main_copy;
        pick = random_below(later_count[source]);
        index[13*lane +: 13] = 13'(entry_at(mode, later_bank[source], later_row[source][pick], random_below(2)));
      end
    end
    return index;
  endfunction

  // Queue one masked-lane gather behind a full-mask one, after checking that it replays and that a
  // masked lane served by mistake would show a nonzero entry
  task automatic push_masked_replay(input int mode, input logic [415:0] index, input logic [31:0] mask,
                                    input int least_passes);
    logic [15:0] value;
    int exposed;
    exposed = 0;
    for (int lane = 0; lane < lane_total; lane++) begin
      if (!mask[lane] && model_entry(mode, lane, int'(index[13*lane +: 13]), value) && value != 16'h0000) begin
        exposed = exposed + 1;
      end
    end
    if (count_passes(mode, index, mask) < least_passes) begin
      fail($sformatf("bench: masked-lane case in mode %0d takes %0d passes, fewer than %0d", mode,
                     count_passes(mode, index, mask), least_passes));
    end
    if (exposed == 0) fail($sformatf("bench: masked-lane case in mode %0d has no masked lane on a nonzero entry", mode));
    push_gather(random_index(), 32'hFFFF_FFFF, current_phase);
    push_gather(index, mask, current_phase);
  endtask

  task automatic masked_replay_cases(input int mode);
    logic [415:0] index;
    logic [31:0] mask;
    int second;
    wait_gathers_done();
    request_valid_percent = 100;

    // Lanes 0 and 1 on rows 0 and 16 of bank 0 (rows 0 and 64 with 4 copies), lane 2 masked on lane 1's
    // word. With 16 copies entry 512 is entry 0, so lane 1 takes entry 2 on row 1 instead.
    second = (mode == 2) ? 2 : 512;
    index = '0;
    index[13*1 +: 13] = 13'(second);
    index[13*2 +: 13] = 13'(second);
    push_masked_replay(mode, index, 32'h0000_0003, 2);

    // The same with every masked lane on one of the two words, either half
    for (int lane = 3; lane < lane_total; lane++) index[13*lane +: 13] = 13'(lane % 3 == 0 ? 1 : second + lane % 2);
    push_masked_replay(mode, index, 32'h0000_0003, 2);

    // Several active lanes per bank, masked lanes on the words of the later passes
    for (int i = 0; i < 30; i++) begin
      index = later_pass_index(mode, 6, mask);
      push_masked_replay(mode, index, mask, 2);
    end
    wait_idle();
    check_counters_exact();
  endtask

  // MODE then FILL_BASE written back to back while the core is held in reset, with traffic cut by
  // the reset. With early set the writes start as rst_n falls, before the APB side sees the reset,
  // so a transfer that the reset cuts may hold them for the first 10 pclk cycles of the reset.
  // Otherwise they start 12 pclk cycles in and take no wait state. Neither write waits for the core,
  // and after its reset the core applies the last values written.
  task automatic case_config_writes_in_core_reset(input bit early);
    int unsigned mode_id;
    int unsigned base_id;
    int new_mode;
    int new_base;
    int limit;
    new_mode = (applied_mode() + 1 + random_below(2)) % 3;
    new_base = 8 * random_below(table_size(new_mode) / 8);
    if (new_base == apb_fill_base) new_base = (new_base + 136) % table_size(new_mode);

    request_valid_percent = 80;
    fill_valid_percent = 100;
    queue_gathers(40, GATHER_RANDOM, applied_mode(), MASK_RANDOM);
    push_packet(6);
    wait_clk(30);
    @(negedge clk);
    rst_n = 1'b0;
    if (!early) repeat (12) @(negedge pclk);

    config_change_open = 1'b1;
    mode_id = apb_post(1'b1, 1'b1, ADDR_MODE, 32'(new_mode), 0, 1'b0);
    base_id = apb_post(1'b1, 1'b1, ADDR_FILL_BASE, 32'(new_base), 0, 1'b0);
    apb_wait(base_id);
    limit = early ? 10 : 0;
    if (apb_result_waits[mode_id % 64] > limit || apb_result_waits[base_id % 64] > limit) begin
      fail($sformatf("MODE and FILL_BASE writes in core reset took %0d and %0d wait states, limit %0d",
                     apb_result_waits[mode_id % 64], apb_result_waits[base_id % 64], limit));
    end
    $display("MODE %0d and FILL_BASE %0d written in core reset with %0d and %0d wait states", new_mode, new_base,
             apb_result_waits[mode_id % 64], apb_result_waits[base_id % 64]);
    check_write_result(mode_id, ADDR_MODE, 32'(new_mode), 1'b0, 1'b1);
    check_write_result(base_id, ADDR_FILL_BASE, 32'(new_base), 1'b0, 1'b1);
    if (rst_n) fail("bench: the core reset ended before the writes");

    wait_clk(20);
    @(negedge clk);
    rst_n = 1'b1;
    wait_core_ready();
    wait_applied();
    wait_idle();
    check_status_idle();
    apb_expect(ADDR_MODE, 32'(new_mode));
    apb_expect(ADDR_FILL_BASE, 32'(new_base));

    // A packet lands from the new FILL_BASE in the new mode
    push_packet(4);
    wait_idle();
    queue_gathers(20, GATHER_CONFLICT_FREE, new_mode, MASK_FULL, 32'hFFFF_FFFF, new_base, 32, 1'b1);
    wait_idle();
    check_counters_exact();
  endtask

  // Gathers stream back to back from the lower half of the table while a packet of beats fills the
  // upper half from FILL_BASE. At the edge that takes the last beat the stream switches to the
  // packet's entries, so every gather from the next edge on must see the whole packet. With in_stream
  // set the last beat must have been taken with gathers accepted at the four edges up to it, so that
  // no issue cycle is free and it waits in the buffer. The packet's writes then issue at the edges
  // after E+3, where E took the last beat, and req_ready is sampled 0 from E+1 to the last write P.
  task automatic case_fill_completion(input int beats, input bit in_stream);
    int mode;
    int half;
    int waited;
    int unsigned last_write;
    mode = applied_mode();
    half = table_size(mode) / 2;
    request_valid_percent = 100;
    fill_valid_percent = 100;
    wait_idle();

    switch_queue.delete();
    for (int i = 0; i < 40; i++) begin
      switch_queue.push_back(make_gather(conflict_free_index(mode, half, 8 * beats, 1'b1), 32'hFFFF_FFFF, current_phase));
    end
    switch_done = 1'b0;
    switch_armed = 1'b1;
    waited = 0;
    while (!switch_done && waited < 60000) begin
      while (request_queue.size() < 8) push_gather(conflict_free_index(mode, 0, half, 1'b1), 32'hFFFF_FFFF, current_phase);
      if (waited == 24) push_packet(beats);
      @(negedge clk);
      waited = waited + 1;
    end
    if (!switch_done) begin
      switch_armed = 1'b0;
      fail($sformatf("last beat of a %0d-beat packet never accepted", beats));
    end else if (in_stream && switch_stream_run < 4) begin
      fail($sformatf("bench: last beat accepted after a run of %0d gathers, not inside the stream", switch_stream_run));
    end

    // Port closed exactly until the last write, checked between edges
    if (in_stream && switch_done) begin
      last_write = switch_cycle + 3 + beats * (mode == 2 ? 4 : 1);
      while (cycle < last_write && !req_ready) @(negedge clk);
      if (cycle != last_write || !req_ready) begin
        fail($sformatf("req_ready after a %0d-beat packet ending at %0d: first seen high after edge %0d, expected %0d",
                       beats, switch_cycle, cycle, last_write));
      end
    end

    // req_ready comes back once the packet's writes have issued
    while (!req_ready && cycle < switch_cycle + 48) @(negedge clk);
    if (!req_ready) fail($sformatf("req_ready still low 48 cycles after the last beat of a packet at cycle %0d", switch_cycle));
    $display("packet of %0d beats in mode %0d: last beat at cycle %0d after a run of %0d gathers, req_ready high at %0d",
             beats, mode, switch_cycle, switch_stream_run, cycle);
    wait_idle();
    check_counters_exact();
  endtask

  // Core reset after beat 499 of a 1,024-beat packet from FILL_BASE 0 in 1-copy mode. With hold_off
  // set the driver offers beat 500 only once the reset has closed the port and holds it there.
  // Otherwise beat 500 is on the port as rst_n falls, and beats taken up to the third edge are lost.
  // Entries that FILL_COUNT showed written before the reset must stay, and the first beat taken after
  // it starts again at FILL_BASE, with FILL_COUNT counting from 0.
  task automatic case_reset_mid_packet(input bit hold_off);
    int unsigned first;
    int unsigned known;
    logic [127:0] held_data;
    logic [15:0] value;
    set_mode(0);
    set_fill_base(0);
    fill_table();
    request_valid_percent = 100;
    fill_valid_percent = 100;

    first = beats_accepted;
    if (hold_off) fill_stop_at = first + 500;
    push_packet(1024);
    while (beats_accepted < first + 60) @(negedge clk);
    check_counters_bounded();
    known = 0;
    if (floor_queue.size() > 0) known = floor_queue[floor_queue.size() - 1].count - first;
    if (beats_accepted >= first + 500 || known < 40 || known > 500) begin
      fail($sformatf("bench: FILL_COUNT showed %0d beats written with %0d accepted", known, beats_accepted - first));
    end
    while (beats_accepted < first + 500) @(negedge clk);
    rst_n = 1'b0;

    // One beat offered through the reset, and gathers over the written part offered as it ends
    while (core_low_edges < 4) @(negedge clk);
    fill_stop_at = 0;
    wait_clk(2);
    held_data = beat_queue[0].data;
    if (!fill_tvalid || fill_tdata !== held_data) fail("bench: no fill beat offered through the core reset");
    if (known >= 40) queue_gathers(150, GATHER_CONFLICT_FREE, 0, MASK_FULL, 32'hFFFF_FFFF, 128, 8 * int'(known) - 128, 1'b1);
    wait_clk(30);
    @(negedge clk);
    rst_n = 1'b1;
    wait_core_ready();
    check_counters_bounded();
    wait_idle();

    $display("core reset after beat 499: %0d beats shown written before it, %0d taken after it", known, beats_accepted);

    // The held beat is the first after the reset, at FILL_BASE
    for (int i = 0; i < beat_entries; i++) begin
      if (!model_entry(0, 0, i, value) || value !== held_data[16*i +: 16]) begin
        fail($sformatf("bench: entry %0d is not the held beat's in the model", i));
      end
    end
    queue_gathers(40, GATHER_CONFLICT_FREE, 0, MASK_FULL, 32'hFFFF_FFFF, 0, 64, 1'b1);
    queue_gathers(40, GATHER_RANDOM, 0, MASK_RANDOM);
    wait_idle();
    check_counters_exact();

    // The driver sends the whole packet again
    push_packet(1024);
    wait_idle();
    queue_gathers(60, GATHER_RANDOM, 0, MASK_RANDOM);
    wait_idle();
    check_counters_exact();
    check_status_idle();
  endtask

  // Runs

  task automatic run_workload();
    real rate;
    current_phase = 0;
    fill_table();

    // Peak: conflict-free gathers back to back, no fill
    current_phase = 1;
    request_valid_percent = 100;
    queue_gathers(300, GATHER_CONFLICT_FREE, 0, MASK_FULL);
    wait_gathers_done();
    rate = 32.0 * phase_count[1] / (real'(phase_last[1] - phase_first[1] + 1) * clk_period);
    $display("FIGURE peak_glookups_per_s %0.3f", rate);

    // Conflict-free gathers over the region being refilled, fill beats streaming
    current_phase = 2;
    saturated_check = 1'b1;
    queue_gathers(300, GATHER_CONFLICT_FREE, 0, MASK_FULL, 32'hFFFF_FFFF, 0, 512);
    wait_clk(10);
    for (int i = 0; i < 4; i++) push_packet(64);
    wait_gathers_done();
    wait_beats_sent();
    saturated_check = 1'b0;

    // Tone mapping with occasional table updates
    current_phase = 3;
    request_valid_percent = 85;
    fill_valid_percent = 50;
    for (int block = 0; block < 8; block++) begin
      queue_gathers(50, GATHER_TONE, 0, MASK_MOSTLY_FULL);
      push_packet(4);
      wait_queue_below(20);
    end
    wait_idle();
    check_counters_exact();
    check_status_idle();
    $display("FIGURE max_latency_cycles %0d", max_latency);
    if (max_latency > LATENCY_LIMIT) fail($sformatf("conflict-free latency %0d above %0d", max_latency, LATENCY_LIMIT));
  endtask

  task automatic run_modes();
    int size;
    fill_table();
    for (int mode = 0; mode < 3; mode++) begin
      size = table_size(mode);
      if (mode != 0) set_mode(mode);
      check_status_idle();

      // Random gathers, index bits above the table size included
      request_valid_percent = 70;
      queue_gathers(100, GATHER_RANDOM, mode, MASK_RANDOM);
      wait_gathers_done();

      // Partial refill, then a packet from near the table end that wraps to entry 0
      push_packet(8);
      wait_idle();
      set_fill_base(size - 16);
      apb_expect(ADDR_FILL_BASE, 32'(size - 16));
      push_packet(4);
      wait_idle();
      queue_gathers(20, GATHER_CONFLICT_FREE, mode, MASK_RANDOM, 32'hFFFF_FFFF, size - 16, 32, 1'b1);
      wait_gathers_done();

      // The next packet starts again at FILL_BASE
      push_packet(2);
      push_packet(1);
      wait_idle();
      queue_gathers(10, GATHER_CONFLICT_FREE, mode, MASK_FULL, 32'hFFFF_FFFF, size - 16, 16);
      queue_gathers(30, GATHER_RANDOM, mode, MASK_FULL);
      wait_gathers_done();
      set_fill_base(0);
      check_counters_exact();
    end
    apb_expect(ADDR_MODE, 32'd2);
  endtask

  task automatic run_replay();
    fill_table();
    request_valid_percent = 100;

    // 1 copy: 32 passes, broadcast, single lanes
    queue_gathers(6, GATHER_SINGLE_BANK, 0, MASK_FULL);
    queue_gathers(4, GATHER_BROADCAST, 0, MASK_FULL);
    queue_gathers(4, GATHER_WORD_BROADCAST, 0, MASK_FULL);
    queue_gathers(1, GATHER_RANDOM, 0, MASK_FIXED, 32'h0000_0001);
    queue_gathers(1, GATHER_RANDOM, 0, MASK_FIXED, 32'h8000_0000);
    queue_gathers(6, GATHER_RANDOM, 0, MASK_SINGLE);
    queue_gathers(20, GATHER_TONE, 0, MASK_FULL);
    queue_gathers(1, GATHER_SINGLE_BANK, 0, MASK_FIXED, 32'h0000_0001);
    queue_gathers(20, GATHER_RANDOM, 0, MASK_RANDOM);
    queue_gathers(30, GATHER_FEW_WORDS, 0, MASK_MOSTLY_FULL);
    wait_idle();
    check_counters_exact();

    // 4 copies: 8 lanes of a copy on one bank
    set_mode(1);
    queue_gathers(6, GATHER_SINGLE_BANK, 1, MASK_FULL);
    queue_gathers(4, GATHER_WORD_BROADCAST, 1, MASK_FULL);
    queue_gathers(20, GATHER_RANDOM, 1, MASK_RANDOM);
    queue_gathers(30, GATHER_FEW_WORDS, 1, MASK_MOSTLY_FULL);
    wait_idle();
    check_counters_exact();

    // 16 copies: never more than two passes
    set_mode(2);
    queue_gathers(10, GATHER_SINGLE_BANK, 2, MASK_FULL);
    queue_gathers(4, GATHER_BROADCAST, 2, MASK_FULL);
    queue_gathers(60, GATHER_RANDOM, 2, MASK_RANDOM);
    queue_gathers(6, GATHER_RANDOM, 2, MASK_SINGLE);
    queue_gathers(30, GATHER_FEW_WORDS, 2, MASK_MOSTLY_FULL);
    wait_idle();
    check_counters_exact();
    check_status_idle();
  endtask

  task automatic run_fill_gather();
    fill_table();
    for (int mode = 0; mode < 3; mode++) begin
      if (mode != 0) set_mode(mode);
      request_valid_percent = 100;
      fill_valid_percent = 100;
      saturated_check = 1'b1;
      queue_gathers(260, GATHER_CONFLICT_FREE, mode, MASK_FULL, 32'hFFFF_FFFF, 0, 256);
      wait_clk(20);
      for (int i = 0; i < 3; i++) push_packet(16);
      wait_gathers_done();
      wait_beats_sent();

      // Passes that read some banks and not others, with fill writes in the gaps between vectors
      saturated_check = 1'b0;
      request_valid_percent = 60;
      queue_gathers(80, GATHER_FEW_WORDS, mode, MASK_MOSTLY_FULL);
      push_packet(24);
      wait_gathers_done();
      wait_beats_sent();
      request_valid_percent = 100;
      saturated_check = 1'b1;

      // Mixed passes in 16-copy mode with fill
      if (mode == 2) begin
        queue_gathers(120, GATHER_RANDOM, mode, MASK_RANDOM);
        push_packet(16);
        wait_gathers_done();
      end
      saturated_check = 1'b0;
      wait_idle();
      check_counters_exact();
    end

    // Packets into one half of the table against gathers on the other, switched at the last beat
    for (int mode = 0; mode < 3; mode++) begin
      set_mode(mode);
      set_fill_base(table_size(mode) / 2);
      saturated_check = 1'b1;
      case_fill_completion(1, 1'b1);
      case_fill_completion(2, 1'b1);
      case_fill_completion(table_size(mode) / 16, 1'b0);
      case_fill_completion(3, 1'b0);
      saturated_check = 1'b0;
    end
    check_status_idle();
  endtask

  task automatic run_masks();
    logic [31:0] masks [8];
    fill_table();
    masks[0] = 32'h0000_0001;
    masks[1] = 32'h0000_0000;
    masks[2] = 32'h8000_0000;
    masks[3] = 32'h5555_5555;
    masks[4] = 32'hFFFF_0000;
    masks[5] = 32'h0000_FFFE;
    masks[6] = 32'h0001_0000;
    masks[7] = 32'h0000_0000;
    for (int mode = 0; mode < 3; mode++) begin
      if (mode != 0) set_mode(mode);
      request_valid_percent = 100;
      for (int i = 0; i < 8; i++) begin
        queue_gathers(1, GATHER_RANDOM, mode, MASK_FULL);
        queue_gathers(1, GATHER_RANDOM, mode, MASK_FIXED, masks[i]);
      end
      for (int i = 0; i < 20; i++) begin
        queue_gathers(1, GATHER_CONFLICT_FREE, mode, MASK_FULL, 32'hFFFF_FFFF, 0, 8192, 1'b1);
        queue_gathers(1, GATHER_RANDOM, mode, MASK_SPARSE);
      end
      queue_gathers(2, GATHER_RANDOM, mode, MASK_FIXED, 32'h0);

      // Masked lanes on a word that a later pass reads, the first in the model's own lanes
      queue_gathers(1, GATHER_MASKED_FOLLOWER, mode, MASK_RANDOM, 32'hFFFF_FFFF, 1);
      queue_gathers(40, GATHER_MASKED_FOLLOWER, mode, MASK_RANDOM);
      wait_idle();
      check_counters_exact();

      // Masked lanes on the words of later passes, several to a bank
      masked_replay_cases(mode);
    end
  endtask

  task automatic run_core_reset();
    logic [31:0] data;
    bit slverr;
    int waits;
    bit aborted;
    int unsigned read_id;
    fill_table();
    set_mode(2);

    // Reset in mid-traffic, with fill beats and an APB counter read in flight
    request_valid_percent = 90;
    queue_gathers(200, GATHER_RANDOM, 2, MASK_RANDOM);
    push_packet(16);
    wait_clk(60);
    read_id = apb_post(1'b1, 1'b0, ADDR_GATHER_COUNT, 32'h0, 0, 1'b0);
    wait_clk(3);
    @(negedge clk);
    rst_n = 1'b0;
    apb_wait(read_id);
    if (apb_result_aborted[read_id % 64]) fail("GATHER_COUNT read across a core reset never ended");
    wait_clk(60);

    // Core registers end at once with an error while the core is in reset, APB registers answer
    apb_access(1'b0, ADDR_FILL_COUNT, 32'h0, data, slverr, waits, aborted);
    if (!slverr || data !== 32'h0 || waits > 0) begin
      fail($sformatf("FILL_COUNT read in core reset: pslverr %0d data %08h after %0d wait states", slverr, data, waits));
    end
    apb_expect(ADDR_MODE, 32'd2);

    // Release with the request stream paused, then a gather in the first cycle after it
    request_pause = 1'b1;
    fill_pause = 1'b1;
    wait_clk(4);
    request_queue.delete();
    beat_queue.delete();
    queue_gathers(1, GATHER_RANDOM, 2, MASK_FULL);
    wait_clk(2);
    @(negedge clk);
    rst_n = 1'b1;
    request_pause = 1'b0;
    fill_pause = 1'b0;
    request_valid_percent = 100;
    queue_gathers(40, GATHER_RANDOM, 2, MASK_RANDOM);
    wait_idle();
    check_counters_exact();
    check_status_idle();

    // Same again with the stream held high through the reset
    queue_gathers(120, GATHER_CONFLICT_FREE, 2, MASK_FULL, 32'hFFFF_FFFF, 0, 8192, 1'b1);
    wait_clk(50);
    pulse_core_reset(12);
    wait_core_ready();
    push_packet(8);
    wait_idle();
    check_counters_exact();

    // Reset during a long drain with a mode change pending: the core fetches the new mode
    set_mode(0);
    queue_gathers(8, GATHER_SINGLE_BANK, 0, MASK_FULL);
    while (flight.size() < 6) @(negedge clk);
    apb_write(ADDR_MODE, 32'd1, 1'b0);
    hold_check_cycle = cycle + 16;
    hold_check_armed = 1'b1;
    wait_clk(40);
    pulse_core_reset(10);
    wait_core_ready();
    queue_gathers(40, GATHER_RANDOM, 1, MASK_RANDOM);
    wait_applied();
    wait_idle();
    check_counters_exact();
    check_status_idle();

    // MODE and FILL_BASE written back to back in a long core reset
    case_config_writes_in_core_reset(1'b0);
    case_config_writes_in_core_reset(1'b1);
    case_config_writes_in_core_reset(1'b1);

    // Reset in the middle of a long packet
    case_reset_mid_packet(1'b1);
    case_reset_mid_packet(1'b0);
  endtask

  task automatic run_apb_reset();
    logic [31:0] data;
    int unsigned read_id;
    int unsigned id;
    fill_table();
    set_mode(1);
    set_fill_base(64);

    // APB reset in mid-traffic, with a read in flight and a read in the first cycle after it
    request_valid_percent = 80;
    queue_gathers(150, GATHER_RANDOM, 1, MASK_RANDOM);
    wait_clk(40);
    read_id = apb_post(1'b1, 1'b0, ADDR_REPLAY_COUNT, 32'h0, 0, 1'b0);
    @(negedge pclk);
    @(negedge pclk);
    presetn = 1'b0;
    apb_wait(read_id);
    repeat (4) @(negedge pclk);
    id = apb_post(1'b1, 1'b0, ADDR_MODE, 32'h0, 0, 1'b1);
    apb_wait(id);
    if (apb_result_aborted[id % 64] || apb_result_error[id % 64] || apb_result_data[id % 64] !== 32'h0) begin
      fail($sformatf("MODE read right after APB reset: pslverr %0d data %08h", apb_result_error[id % 64], apb_result_data[id % 64]));
    end
    apb_expect(ADDR_FILL_BASE, 32'h0);
    wait_applied();
    wait_idle();
    check_status_idle();
    check_counters_exact();

    // APB reset during a long drain with a MODE write pending
    queue_gathers(10, GATHER_SINGLE_BANK, 0, MASK_FULL);
    while (flight.size() < 6) @(negedge clk);
    apb_write(ADDR_MODE, 32'd2, 1'b0);
    hold_check_cycle = cycle + 16;
    hold_check_armed = 1'b1;
    wait_clk(30);
    pulse_apb_reset(4);
    apb_read(ADDR_STATUS, data, 1'b0);
    if (data[0] || !data[4]) fail($sformatf("STATUS %08h after APB reset in a drain: expected a change pending", data));
    wait_applied();
    queue_gathers(30, GATHER_RANDOM, 0, MASK_RANDOM);
    wait_idle();
    check_status_idle();
    check_counters_exact();

    // APB reset with no traffic, then a MODE write in the first cycle after it
    id = apb_post(1'b1, 1'b1, ADDR_MODE, 32'd2, 3, 1'b1);
    apb_wait(id);
    check_write_result(id, ADDR_MODE, 32'd2, 1'b0, 1'b1);
    wait_applied();
    check_status_idle();
    push_packet(8);
    queue_gathers(40, GATHER_RANDOM, 2, MASK_RANDOM);
    wait_idle();
    check_counters_exact();

    // Handshake cases of the transfer model
    run_handshake_cases();
  endtask

  // Handshake cases from the model of the APB to core transfers. They bite hardest with clk slow
  // against pclk, where a request or acknowledge sits longer in its synchroniser.

  task automatic release_apb_reset();
    if (core_reset_seen) begin
      transfer_hold_pending = 1'b1;
      transfer_hold_seen = 1'b0;
    end
    presetn = 1'b1;
  endtask

  // Once the handshakes are quiet the core must run MODE and keep it
  task automatic check_settled_mode();
    wait_applied();
    repeat (30) @(negedge pclk);
    check_status_idle();
    apb_expect(ADDR_MODE, 32'(apb_mode));
    queue_gathers(4, GATHER_RANDOM, apb_mode, MASK_FULL);
    queue_gathers(2, GATHER_MASKED_FOLLOWER, apb_mode, MASK_RANDOM);
    wait_idle();
    check_status_idle();
  endtask

  // Stale acknowledge: presetn falls delay pclk cycles after the access phase of a MODE write whose
  // transfer launches. The acknowledge of the cut transfer must not answer the one after the reset,
  // so the core ends in 1-copy mode.
  task automatic case_reset_after_mode_write(input int delay);
    int unsigned id;
    set_mode(2);
    repeat (12) @(negedge pclk);
    config_change_open = 1'b1;
    id = apb_post(1'b1, 1'b1, ADDR_MODE, 32'd1, 0, 1'b0);
    @(posedge apb_penable);
    repeat (delay) @(negedge pclk);
    presetn = 1'b0;
    apb_wait(id);
    check_write_result(id, ADDR_MODE, 32'd1, 1'b0, 1'b1);
    while (apb_low_edges < 3) @(negedge pclk);
    release_apb_reset();
    check_settled_mode();
  endtask

  // Torn copy: MODE written write_delay pclk cycles after rst_n falls, presetn at the launch edge, and
  // rst_n released release_delay clk cycles after that. The applied mode must end as MODE (0).
  task automatic case_mode_write_in_core_reset(input int write_delay, input int release_delay);
    int unsigned id;
    set_mode(2);
    repeat (12) @(negedge pclk);
    rst_n = 1'b0;
    repeat (write_delay) @(negedge pclk);
    config_change_open = 1'b1;
    id = apb_post(1'b1, 1'b1, ADDR_MODE, 32'd1, 0, 1'b0);
    @(posedge apb_penable);
    presetn = 1'b0;
    fork
      begin
        apb_wait(id);
        check_write_result(id, ADDR_MODE, 32'd1, 1'b0, 1'b1);
        while (apb_low_edges < 3) @(negedge pclk);
        release_apb_reset();
      end
      begin
        repeat (release_delay) @(negedge clk);
        while (core_low_edges < 4) @(negedge clk);
        rst_n = 1'b1;
      end
    join
    wait_core_ready();
    check_settled_mode();
  endtask

  // A core register read against a core reset that falls offset ns after the read's setup phase
  // begins (before it when negative) and lasts low_cycles of clk. The read ends with apb_pslverr, or
  // normally with a value the register held; one that the core cannot have seen before its reset
  // must end with apb_pslverr. The next access reads another register and must get its own value.
  task automatic case_read_against_core_reset(input real offset, input int low_cycles, input bit status_first);
    int unsigned first_id;
    int unsigned second_id;
    int unsigned count_before;
    logic [31:0] first_data;
    logic [31:0] second_data;
    real start;
    logic [11:0] first_address;
    logic [11:0] second_address;
    first_address = status_first ? ADDR_STATUS : ADDR_GATHER_COUNT;
    second_address = status_first ? ADDR_GATHER_COUNT : ADDR_STATUS;
    queue_gathers(40, GATHER_CONFLICT_FREE, applied_mode(), MASK_FULL);
    wait_idle();
    count_before = gathers_completed;

    // The read's setup phase starts 35 ns after this edge
    @(posedge pclk);
    start = $realtime + 3.5 * PCLK_PERIOD + offset;
    fork
      begin
        #(start - $realtime);
        rst_n = 1'b0;
        #(real'(low_cycles) * clk_period);
        rst_n = 1'b1;
      end
    join_none
    repeat (3) @(posedge pclk);
    first_id = apb_post(1'b1, 1'b0, first_address, 32'h0, 0, 1'b0);
    second_id = apb_post(1'b1, 1'b0, second_address, 32'h0, 0, 1'b0);
    apb_wait(second_id);
    first_data = apb_result_data[first_id % 64];
    second_data = apb_result_data[second_id % 64];

    if (apb_result_aborted[first_id % 64] || apb_result_waits[first_id % 64] > 24) begin
      fail($sformatf("read of %03h against a core reset at %0.2f ns: %0d wait states", first_address, offset,
                     apb_result_waits[first_id % 64]));
    end else if (!apb_result_error[first_id % 64]) begin
      if (low_cycles > 8 && offset <= -2.0 * clk_period) begin
        fail($sformatf("read of %03h with the core in reset from %0.2f ns before it ended without apb_pslverr (%08h)",
                       first_address, -offset, first_data));
      end
      if (status_first ? (first_data[31:5] != 0 || !first_data[1]) : (first_data != count_before && first_data != 0)) begin
        fail($sformatf("read of %03h against a core reset at %0.2f ns gave %08h", first_address, offset, first_data));
      end
    end
    if (apb_result_aborted[second_id % 64]) begin
      fail($sformatf("read of %03h after a read cut by a core reset never ended", second_address));
    end else if (!apb_result_error[second_id % 64]) begin
      if (status_first ? (second_data != count_before && second_data != 0) : (second_data[31:5] != 0 || !second_data[1])) begin
        fail($sformatf("read of %03h after a read of %03h cut by a core reset at %0.2f ns gave %08h", second_address,
                       first_address, offset, second_data));
      end
    end
    while (!rst_n || core_high_edges < 4) @(negedge clk);
    wait_core_ready();
    wait_applied();
  endtask

  // A core register read cut by presetn delay pclk cycles after its setup phase, and a read of another
  // register in the first cycle after the reset, which must return that register's own value
  task automatic case_read_against_apb_reset(input int delay);
    int unsigned id;
    int unsigned count_before;
    queue_gathers(3, GATHER_SINGLE_BANK, applied_mode(), MASK_FULL);
    queue_gathers(3, GATHER_CONFLICT_FREE, applied_mode(), MASK_FULL);
    push_packet(2);
    wait_idle();
    count_before = gathers_completed;

    id = apb_post(1'b1, 1'b0, ADDR_GATHER_COUNT, 32'h0, 0, 1'b0);
    @(posedge apb_psel);
    repeat (delay) @(negedge pclk);
    presetn = 1'b0;
    apb_wait(id);
    if (!apb_result_aborted[id % 64] && !apb_result_error[id % 64] && apb_result_data[id % 64] != count_before) begin
      fail($sformatf("GATHER_COUNT read cut by presetn gave %08h, expected %08h", apb_result_data[id % 64], count_before));
    end
    while (apb_low_edges < 3) @(negedge pclk);

    id = apb_post(1'b1, 1'b0, ADDR_REPLAY_COUNT, 32'h0, 0, 1'b1);
    apb_wait(id);
    if (apb_result_aborted[id % 64] || apb_result_error[id % 64] || apb_result_data[id % 64] != replay_total) begin
      fail($sformatf("REPLAY_COUNT read after a read cut by presetn at %0d: pslverr %0d data %08h, expected %08h", delay,
                     apb_result_error[id % 64], apb_result_data[id % 64], replay_total));
    end
    check_counters_exact();
    wait_applied();
  endtask

  // A MODE write held in wait states behind the transfer of the write before it, with a long core
  // reset falling offset ns after the first write ends. Both end without apb_pslverr, and the core
  // fetches the second value after its reset.
  task automatic case_write_against_core_reset(input real offset);
    int unsigned first_id;
    int unsigned second_id;
    int first_mode;
    int second_mode;
    first_mode = (applied_mode() + 1) % 3;
    second_mode = (applied_mode() + 2) % 3;
    repeat (12) @(negedge pclk);
    config_change_open = 1'b1;
    first_id = apb_post(1'b1, 1'b1, ADDR_MODE, 32'(first_mode), 0, 1'b0);
    second_id = apb_post(1'b1, 1'b1, ADDR_MODE, 32'(second_mode), 0, 1'b0);
    @(posedge pclk iff (apb_psel && apb_penable && apb_pready));
    #(offset);
    rst_n = 1'b0;
    apb_wait(first_id);
    check_write_result(first_id, ADDR_MODE, 32'(first_mode), 1'b0, 1'b1);
    apb_wait(second_id);
    check_write_result(second_id, ADDR_MODE, 32'(second_mode), 1'b0, 1'b1);
    while (core_low_edges < 80) @(negedge clk);
    rst_n = 1'b1;
    wait_core_ready();
    check_settled_mode();
  endtask

  task automatic run_handshake_cases();
    for (int delay = 0; delay < 4; delay++) case_reset_after_mode_write(delay);
    for (int write_delay = 0; write_delay < 4; write_delay++) begin
      case_mode_write_in_core_reset(write_delay, 0);
      case_mode_write_in_core_reset(write_delay, 6);
      case_mode_write_in_core_reset(write_delay, 24);
    end
    for (int delay = 0; delay < 5; delay++) case_read_against_apb_reset(delay);
    for (int step = 0; step < 12; step++) case_write_against_core_reset(1.0 + 7.5 * step);
    // Core reset falls from 30 ns before the read's setup phase to 40 ns after it
    for (int step = 0; step <= 28; step++) begin
      case_read_against_core_reset(-30.0 + 2.5 * step, 3, step % 2 == 1);
      case_read_against_core_reset(-30.0 + 2.5 * step, 80, step % 2 == 0);
    end
  endtask

  task automatic run_mode_change();
    logic [31:0] data;
    fill_table();

    // Back-to-back MODE writes and a FILL_BASE write during a long drain
    request_valid_percent = 100;
    queue_gathers(10, GATHER_SINGLE_BANK, 0, MASK_FULL);
    while (flight.size() < 6) @(negedge clk);
    apb_write(ADDR_MODE, 32'd1, 1'b0);
    hold_check_cycle = cycle + 16;
    hold_check_armed = 1'b1;
    apb_write(ADDR_MODE, 32'd2, 1'b0);
    apb_write(ADDR_FILL_BASE, 32'h100, 1'b0);
    apb_read(ADDR_STATUS, data, 1'b0);
    if (data !== 32'h10) fail($sformatf("STATUS %08h during the drain, expected 00000010", data));

    // Beats and gathers offered during the drain wait for the new mode
    wait_clk(20);
    push_packet(4);
    queue_gathers(20, GATHER_CONFLICT_FREE, 2, MASK_FULL, 32'hFFFF_FFFF, 256, 32, 1'b1);
    wait_applied();
    wait_idle();
    queue_gathers(20, GATHER_CONFLICT_FREE, 2, MASK_FULL, 32'hFFFF_FFFF, 256, 32, 1'b1);
    wait_idle();
    check_status_idle();
    apb_expect(ADDR_FILL_BASE, 32'h100);
    set_fill_base(0);

    // Mode changes against random traffic
    request_valid_percent = 70;
    for (int step = 0; step < 4; step++) begin
      queue_gathers(60, GATHER_RANDOM, 0, MASK_RANDOM);
      wait_clk(30 + random_below(40));
      apb_write(ADDR_MODE, 32'((step + 1) % 3), 1'b0);
      wait_applied();
    end

    // Sparse gathers against mode changes, so that now and then a gather is accepted at the edge the
    // core copies the transfer, with the pipeline otherwise empty. It must leave in the old mode
    // before the new one is applied.
    request_valid_percent = 15;
    queue_gathers(400, GATHER_FEW_WORDS, 0, MASK_FULL);
    for (int step = 0; step < 24; step++) begin
      wait_clk(random_below(30));
      apb_write(ADDR_MODE, 32'((step + 1) % 3), 1'b0);
      wait_applied();
    end
    wait_gathers_done();
    request_valid_percent = 70;

    // A write of the same mode is still a change and drains
    queue_gathers(60, GATHER_RANDOM, 0, MASK_RANDOM);
    wait_clk(30);
    apb_write(ADDR_MODE, 32'(apb_mode), 1'b0);
    wait_applied();
    wait_idle();
    check_status_idle();
    check_counters_exact();
  endtask

  bit background_stop = 1'b0;
  bit background_done = 1'b0;

  task automatic run_backpressure();
    fill_table();
    background_stop = 1'b0;
    background_done = 1'b0;
    fork
      begin
        logic [31:0] status;
        while (!background_stop) begin
          check_counters_bounded();
          apb_read(ADDR_STATUS, status, 1'b0);
          if (status[4] || status[3:2] != 2'd0) fail($sformatf("STATUS %08h during traffic", status));
          apb_expect(ADDR_MODE, 32'h0);
        end
        background_done = 1'b1;
      end
    join_none
    for (int segment = 0; segment < 10; segment++) begin
      request_valid_percent = 20 + random_below(81);
      fill_valid_percent = 10 + random_below(91);
      queue_gathers(10, GATHER_SINGLE_BANK, 0, MASK_FULL);
      queue_gathers(15, GATHER_RANDOM, 0, MASK_RANDOM);
      queue_gathers(25, GATHER_CONFLICT_FREE, 0, MASK_FULL, 32'hFFFF_FFFF, 0, 1024, 1'b1);
      push_packet(1 + random_below(16));
      wait_queue_below(10);
    end
    wait_gathers_done();
    background_stop = 1'b1;
    while (!background_done) @(negedge clk);
    wait_idle();
    check_counters_exact();
    check_status_idle();
  endtask

  task automatic run_apb();
    logic [31:0] data;
    bit slverr;
    int waits;
    bit aborted;
    int unsigned id;
    logic [11:0] unmapped [6];
    unmapped[0] = 12'h018;
    unmapped[1] = 12'h01C;
    unmapped[2] = 12'h020;
    unmapped[3] = 12'h100;
    unmapped[4] = 12'h800;
    unmapped[5] = 12'hFFC;

    // Reset values
    apb_expect(ADDR_MODE, 32'h0);
    apb_expect(ADDR_FILL_BASE, 32'h0);
    check_status_idle();
    check_counters_exact();

    // Unmapped addresses and writes to read-only registers
    for (int i = 0; i < 6; i++) begin
      apb_read(unmapped[i], data, 1'b1);
      apb_write(unmapped[i], random32(), 1'b1);
    end
    push_packet(4);
    queue_gathers(20, GATHER_RANDOM, 0, MASK_RANDOM);
    wait_idle();
    apb_write(ADDR_STATUS, 32'hFFFF_FFFF, 1'b1);
    apb_write(ADDR_GATHER_COUNT, 32'h1234_5678, 1'b1);
    apb_write(ADDR_REPLAY_COUNT, 32'h0000_0000, 1'b1);
    apb_write(ADDR_FILL_COUNT, 32'hFFFF_FFFF, 1'b1);
    check_counters_exact();
    check_status_idle();

    // FILL_BASE keeps bits 12:3
    apb_write(ADDR_FILL_BASE, 32'hFFFF_FFFF, 1'b0);
    wait_applied();
    apb_expect(ADDR_FILL_BASE, 32'h0000_1FF8);
    apb_write(ADDR_FILL_BASE, 32'h0000_0107, 1'b0);
    wait_applied();
    apb_expect(ADDR_FILL_BASE, 32'h0000_0100);

    // MODE = 3 is refused and changes nothing, even with traffic running
    set_mode(1);
    fill_table();
    request_valid_percent = 60;
    queue_gathers(100, GATHER_CONFLICT_FREE, 1, MASK_FULL, 32'hFFFF_FFFF, 0, 2048, 1'b1);
    wait_clk(20);
    apb_write(ADDR_MODE, 32'd3, 1'b1);
    apb_expect(ADDR_MODE, 32'd1);
    apb_write(ADDR_MODE, 32'hFFFF_FFF3, 1'b1);
    apb_expect(ADDR_MODE, 32'd1);
    wait_idle();
    check_status_idle();
    for (int mode = 0; mode < 3; mode++) begin
      set_mode(mode);
      apb_expect(ADDR_MODE, 32'(mode));
      check_status_idle();
    end

    // MODE bits above COPIES are ignored
    set_mode(32'hFFFF_FFF1);
    apb_expect(ADDR_MODE, 32'd1);
    check_status_idle();
    set_mode(2);
    check_counters_exact();

    // Core registers while the core is in reset: an error at once, read data 0
    @(negedge clk);
    rst_n = 1'b0;
    wait_clk(40);
    for (int address = 8; address <= 20; address += 4) begin
      apb_access(1'b0, 12'(address), 32'h0, data, slverr, waits, aborted);
      if (aborted || !slverr || data !== 32'h0 || waits > 0) begin
        fail($sformatf("read of %03h in core reset: pslverr %0d data %08h after %0d wait states", address, slverr, data, waits));
      end
      apb_access(1'b1, 12'(address), 32'h0, data, slverr, waits, aborted);
      if (aborted || !slverr || waits > 0) fail($sformatf("write of %03h in core reset: pslverr %0d after %0d wait states", address, slverr, waits));
    end
    apb_expect(ADDR_MODE, 32'd2);
    apb_expect(ADDR_FILL_BASE, 32'h100);

    // MODE and FILL_BASE writes in core reset end without waiting, and the core fetches them after it
    id = apb_post(1'b1, 1'b1, ADDR_FILL_BASE, 32'h80, 0, 1'b0);
    apb_wait(id);
    if (apb_result_waits[id % 64] != 0) fail($sformatf("FILL_BASE write in core reset took %0d wait states", apb_result_waits[id % 64]));
    check_write_result(id, ADDR_FILL_BASE, 32'h80, 1'b0, 1'b1);
    id = apb_post(1'b1, 1'b1, ADDR_MODE, 32'd1, 0, 1'b0);
    apb_wait(id);
    if (apb_result_waits[id % 64] != 0) fail($sformatf("MODE write in core reset took %0d wait states", apb_result_waits[id % 64]));
    check_write_result(id, ADDR_MODE, 32'd1, 1'b0, 1'b1);
    @(negedge clk);
    rst_n = 1'b1;
    wait_core_ready();
    wait_applied();
    apb_expect(ADDR_FILL_BASE, 32'h80);
    check_counters_exact();
    check_status_idle();
    push_packet(3);
    queue_gathers(20, GATHER_CONFLICT_FREE, 1, MASK_FULL, 32'hFFFF_FFFF, 128, 24, 1'b1);
    wait_idle();

    // Counters during traffic
    request_valid_percent = 80;
    queue_gathers(100, GATHER_RANDOM, 2, MASK_RANDOM);
    push_packet(6);
    wait_clk(30);
    check_counters_bounded();
    check_counters_bounded();
    wait_idle();
    check_counters_exact();

    // Handshake cases of the transfer model at the full clk rate
    run_handshake_cases();
  endtask

  // Random mix of every kind of traffic, configuration change and reset
  task automatic run_random();
    int action;
    int mode;
    int base;
    int size;
    fill_table();
    for (int step = 0; step < 40; step++) begin
      mode = applied_mode();
      size = table_size(mode);
      action = random_below(100);
      request_valid_percent = 30 + random_below(71);
      fill_valid_percent = 30 + random_below(71);
      if (action < 45) begin
        queue_gathers(10 + random_below(30), GATHER_MIXED, mode, MASK_RANDOM, 32'hFFFF_FFFF, 0, 8192, 1'b1);
        if (chance(50)) push_packet(1 + random_below(8));
      end else if (action < 60) begin
        push_packet(1 + random_below(12));
        queue_gathers(10, GATHER_CONFLICT_FREE, mode, MASK_FULL, 32'hFFFF_FFFF, fill_base, 64);
      end else if (action < 72) begin
        // New mode and fill base with the fill stream quiet
        wait_beats_sent();
        mode = random_below(3);
        base = 8 * random_below(table_size(mode) / 8);
        if (base >= size) base = 0;
        set_fill_base(base);
        set_mode(mode);
      end else if (action < 82) begin
        check_counters_bounded();
      end else if (action < 88) begin
        wait_idle();
        check_counters_exact();
        check_status_idle();
      end else if (action < 94) begin
        wait_clk(random_below(40));
        pulse_core_reset(4 + random_below(20));
        wait_core_ready();
      end else begin
        // Stream quiet and fill_tready up, so that the core's hold for the transfer shows
        wait_beats_sent();
        while (!fill_tready) @(negedge clk);
        wait_clk(random_below(40));
        pulse_apb_reset(3 + random_below(5));
        wait_applied();
      end
      wait_queue_below(30);
    end
    wait_idle();
    check_counters_exact();
    check_status_idle();
  endtask


  initial begin : main
    int seed;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    random_state = 32'h2545_F491 ^ (32'(seed) * 32'h9E37_79B9);
    if (random_state == 0) random_state = 32'h1;
    $display("test %s seed %0d clk %0.3f ns", test_name, seed, clk_period);

    initialize();
    case (test_name)
      "workload": run_workload();
      "modes": run_modes();
      "replay": run_replay();
      "fill_gather": run_fill_gather();
      "masks": run_masks();
      "core_reset": run_core_reset();
      "apb_reset": run_apb_reset();
      "mode_change": run_mode_change();
      "backpressure": run_backpressure();
      "apb": run_apb();
      "random": run_random();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    wait_clk(20);
    $display("%0d gathers answered, %0d lanes compared with the model, %0d gathers lost to core resets, %0d cycles",
             responses_total, lanes_compared, lost_gathers, cycle);
    $display("%0d fill beats accepted since the last core reset, req_ready held %0d times for a waiting beat in a saturated stream",
             beats_accepted, fill_holds);
    if (lanes_compared < 16 * responses_total) fail("too few lanes compared with known table data");
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule

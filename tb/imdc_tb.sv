// ============================================================================
// imdc_tb.sv
// Self-checking top-level testbench of the calibration engine
// ============================================================================

module imdc_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int BLOCK_BEATS   = 256;
  localparam int MAX_BLOCKS    = 64;
  localparam int MAX_SETS      = 4;
  localparam int MAX_ENTRIES   = 512;
  localparam int MAX_UPDATES   = 64;
  localparam int RESET_LATENCY = 5;

  // Settle waits: stale markers stop this far ahead of the end of the wait,
  // and the next block starts this far after it.
  localparam longint STALE_SPACING = 32;
  localparam longint SETTLE_MARGIN = 64;

  localparam int KIND_END    = 0;
  localparam int KIND_BLOCK  = 1;
  localparam int KIND_CLOSED = 2;
  localparam int KIND_SYNC   = 3;
  localparam int KIND_FLOW   = 4;

  localparam logic [31:0] ID_VALUE = 32'h494D_4443;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  real     period_ns;
  logic    clk;
  logic    axil_clk;
  longint  cycle;

  // axil_clk toggles on every rising edge of clk
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.0;
    end
    clk      = 1'b0;
    axil_clk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      clk      = 1'b1;
      axil_clk = ~axil_clk;
      #(period_ns / 2.0);
      clk      = 1'b0;
    end
  end

  initial cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic         rst_n;
  logic         axil_rst_n;

  logic [63:0]  source_data  [2];
  logic         source_valid [2];
  logic         source_user  [2];
  logic         ref_tready;
  logic         obs_tready;

  logic [35:0]  coef_data;
  logic [2:0]   coef_index;
  logic         coef_last;
  logic         coef_valid;
  logic         coef_ready;

  logic [11:0]  awaddr;
  logic         awvalid;
  logic         awready;
  logic [31:0]  wdata;
  logic [3:0]   wstrb;
  logic         wvalid;
  logic         wready;
  logic [1:0]   bresp;
  logic         bvalid;
  logic         bready;
  logic [11:0]  araddr;
  logic         arvalid;
  logic         arready;
  logic [31:0]  rdata;
  logic [1:0]   rresp;
  logic         rvalid;
  logic         rready;

  /* verilator lint_off UNUSEDSIGNAL */
  logic [7:0]   scan_out;
  /* verilator lint_on UNUSEDSIGNAL */

  imdc dut (
    .clk             (clk),
    .axil_clk        (axil_clk),
    .rst_n           (rst_n),
    .axil_rst_n      (axil_rst_n),
    .ref_tdata       (source_data[0]),
    .ref_tvalid      (source_valid[0]),
    .ref_tuser       (source_user[0]),
    .ref_tready      (ref_tready),
    .obs_tdata       (source_data[1]),
    .obs_tvalid      (source_valid[1]),
    .obs_tuser       (source_user[1]),
    .obs_tready      (obs_tready),
    .coef_data       (coef_data),
    .coef_index      (coef_index),
    .coef_last       (coef_last),
    .coef_valid      (coef_valid),
    .coef_ready      (coef_ready),
    .s_axil_awaddr   (awaddr),
    .s_axil_awvalid  (awvalid),
    .s_axil_awready  (awready),
    .s_axil_wdata    (wdata),
    .s_axil_wstrb    (wstrb),
    .s_axil_wvalid   (wvalid),
    .s_axil_wready   (wready),
    .s_axil_bresp    (bresp),
    .s_axil_bvalid   (bvalid),
    .s_axil_bready   (bready),
    .s_axil_araddr   (araddr),
    .s_axil_arvalid  (arvalid),
    .s_axil_arready  (arready),
    .s_axil_rdata    (rdata),
    .s_axil_rresp    (rresp),
    .s_axil_rvalid   (rvalid),
    .s_axil_rready   (rready),
    .scan_en         (1'b0),
    .scan_in         (8'h00),
    .scan_out        (scan_out)
  );

  // ==========================================================================
  // Errors and end of run
  // ==========================================================================

  int       errors;
  int       error_limit;
  int       script_line;
  string    script_command;
  bit       finished;
  bit [2:0] reported;

  initial begin
    errors         = 0;
    script_line    = 0;
    script_command = "start";
    finished       = 1'b0;
    reported       = '0;
    if (!$value$plusargs("errors=%d", error_limit)) begin
      error_limit = 10;
    end
  end

  function automatic void finish_run();
    if (finished) return;
    finished = 1'b1;
    $display("%0d error(s), %0d cycles", errors, cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

  function automatic void fail(input string message);
    errors++;
    $display("ERROR cycle %0d, script line %0d (%s): %s", cycle, script_line, script_command, message);
    if (errors >= error_limit) begin
      finish_run();
    end
  endfunction

  // Level checks report once per reset
  function automatic void fail_once(input int check, input string message);
    if (reported[check]) return;
    reported[check] = 1'b1;
    fail(message);
  endfunction

  // ==========================================================================
  // Run files
  // ==========================================================================

  string        test_name;
  string        case_folder;
  string        case_path;

  logic [63:0]  block_memory [MAX_BLOCKS * BLOCK_BEATS];
  logic [63:0]  basis_memory [MAX_SETS * 9 * BLOCK_BEATS];

  int           entry_kind   [MAX_ENTRIES + 1];
  longint       entry_first  [MAX_ENTRIES + 1];
  longint       entry_second [MAX_ENTRIES + 1];
  longint       entry_third  [MAX_ENTRIES + 1];
  longint       marker_cycle [MAX_ENTRIES + 1];
  longint       entry_end    [2][MAX_ENTRIES + 1];
  longint       sync_release [MAX_ENTRIES + 1];
  int           entry_total;

  task automatic load_stream_program();
    int     file;
    string  line;
    string  word;
    longint first;
    longint second;
    longint third;

    file = $fopen({case_path, ".stream"}, "r");
    if (file == 0) begin
      fail({"cannot open ", case_path, ".stream"});
      finish_run();
    end
    entry_total = 0;
    while (!$feof(file) && entry_total < MAX_ENTRIES) begin
      line = "";
      if ($fgets(line, file) == 0) break;
      word   = "";
      first  = 0;
      second = 0;
      third  = 0;
      void'($sscanf(line, "%s %h %h %h", word, first, second, third));
      if (word.len() == 0 || word.substr(0, 0) == "#") continue;
      case (word)
        "block":  entry_kind[entry_total] = KIND_BLOCK;
        "closed": entry_kind[entry_total] = KIND_CLOSED;
        "sync":   entry_kind[entry_total] = KIND_SYNC;
        "flow":   entry_kind[entry_total] = KIND_FLOW;
        default:  entry_kind[entry_total] = KIND_END;
      endcase
      entry_first[entry_total]  = first;
      entry_second[entry_total] = second;
      entry_third[entry_total]  = third;
      marker_cycle[entry_total] = -1;
      entry_end[0][entry_total] = -1;
      entry_end[1][entry_total] = -1;
      sync_release[entry_total] = -1;
      entry_total++;
    end
    $fclose(file);
    entry_kind[entry_total] = KIND_END;
  endtask

  // ==========================================================================
  // Random numbers
  // ==========================================================================

  // Own generator, so that a run repeats whatever the simulator seeds
  longint unsigned random_state;

  function automatic int unsigned random_below(input int unsigned limit);
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return int'((random_state >> 11) % 64'(limit));
  endfunction

  function automatic bit random_percent(input int percent);
    if (percent <= 0) return 1'b0;
    return random_below(100) < percent;
  endfunction

  // ==========================================================================
  // Closed-loop arithmetic
  // ==========================================================================

  function automatic longint round_half_even(input longint value, input int shift);
    longint floor_part;
    longint remainder;
    longint half;
    floor_part = value >>> shift;
    remainder  = value - (floor_part <<< shift);
    half       = longint'(1) <<< (shift - 1);
    if (remainder > half || (remainder == half && floor_part[0])) begin
      return floor_part + 1;
    end
    return floor_part;
  endfunction

  function automatic logic [15:0] saturate16(input longint value);
    if (value > 32767) return 16'h7FFF;
    if (value < -32768) return 16'h8000;
    return value[15:0];
  endfunction

  function automatic longint sample_part(input logic [63:0] beat, input int position, input int quadrature);
    logic [15:0] part;
    part = beat[32 * position + 16 * quadrature +: 16];
    return longint'($signed(part));
  endfunction

  // ==========================================================================
  // Coefficient port
  // ==========================================================================

  int           coef_backpressure;
  int           updates_done;
  int           update_base;
  longint       update_cycle;
  int           coef_beat;
  logic [35:0]  coef_words   [MAX_UPDATES][8];
  logic [35:0]  coef_latest  [8];
  logic [35:0]  coef_pending [8];
  bit           coef_fire;
  bit           coef_was_valid;
  logic [39:0]  coef_held;

  function automatic void coef_defaults();
    coef_backpressure = 0;
    updates_done      = 0;
    update_base       = 0;
    update_cycle      = 0;
    coef_beat         = 0;
    coef_fire         = 1'b0;
    coef_was_valid    = 1'b0;
    coef_held         = '0;
    coef_ready        = 1'b1;
    for (int index = 0; index < 8; index++) begin
      coef_latest[index]  = '0;
      coef_pending[index] = '0;
    end
  endfunction

  initial coef_defaults();

  // Script update numbers lag the port's count by update_base once a run has
  // accepted an outcome with one update fewer.
  function automatic int updates_seen();
    return updates_done - update_base;
  endfunction

  function automatic void coef_tick();
    logic [39:0] observed;
    observed = {coef_last, coef_index, coef_data};

    // beat taken at the last edge, as seen before it
    if (coef_fire) begin
      if (coef_held[38:36] != 3'(coef_beat)) begin
        fail($sformatf("coefficient beat %0d arrived with index %0d", coef_beat, coef_held[38:36]));
      end
      if (coef_held[39] != (coef_beat == 7)) begin
        fail($sformatf("coef_last is %0d on beat %0d", coef_held[39], coef_beat));
      end
      coef_pending[coef_beat] = coef_held[35:0];
      coef_beat++;
      if (coef_beat == 8) begin
        coef_beat = 0;
        for (int index = 0; index < 8; index++) begin
          if (updates_done < MAX_UPDATES) coef_words[updates_done][index] = coef_pending[index];
          coef_latest[index] = coef_pending[index];
        end
        updates_done++;
        update_cycle = cycle;
      end
    end else if (coef_was_valid && rst_n && core_low_cycles == 0) begin
      if (!coef_valid || observed != coef_held) begin
        fail("coefficient beat changed or dropped before it was taken");
      end
    end

    if (!rst_n && coef_beat != 0) begin
      fail("core reset cut an update short");
      coef_beat = 0;
    end

    // ready for the next edge
    coef_ready     = !random_percent(coef_backpressure);
    coef_fire      = coef_valid && coef_ready && rst_n;
    coef_was_valid = coef_valid && !coef_fire;
    coef_held      = observed;
  endfunction

  // ==========================================================================
  // Stream sources
  // ==========================================================================

  int           gap_percent  [2];
  bit           source_fire  [2];
  int           source_entry [2];
  int           source_count [2];
  int           guard_update;
  int           releases;
  logic [63:0]  closed_beats [BLOCK_BEATS];
  int           closed_entry;

  // flow anchor and planned stalls
  longint       flow_anchor;
  int           anchor_update;
  longint       stall_beat   [2];
  int           stall_left   [2];

  function automatic void source_defaults();
    guard_update  = 0;
    releases      = 0;
    closed_entry  = -1;
    flow_anchor   = 0;
    anchor_update = 0;
    for (int stream = 0; stream < 2; stream++) begin
      stall_beat[stream]   = -1;
      stall_left[stream]   = 0;
      gap_percent[stream]  = 0;
      source_fire[stream]  = 1'b0;
      source_entry[stream] = 0;
      source_count[stream] = 0;
      source_valid[stream] = 1'b0;
      source_user[stream]  = 1'b0;
      source_data[stream]  = '0;
    end
  endfunction

  initial source_defaults();

  // Observation of a closed-loop pair: the error block plus each basis block
  // times the coefficient last received, as the predistorter forms it
  function automatic void compute_closed(input int set);
    longint      sum   [2];
    longint      basis [2];
    longint      coef  [2];
    logic [15:0] sample [2];
    int          base;
    int          word;

    base = set * 9 * BLOCK_BEATS;
    for (int position = 0; position < 512; position++) begin
      word   = position / 2;
      sum[0] = sample_part(basis_memory[base + 8 * BLOCK_BEATS + word], position % 2, 0);
      sum[1] = sample_part(basis_memory[base + 8 * BLOCK_BEATS + word], position % 2, 1);
      for (int term = 0; term < 8; term++) begin
        basis[0] = sample_part(basis_memory[base + term * BLOCK_BEATS + word], position % 2, 0);
        basis[1] = sample_part(basis_memory[base + term * BLOCK_BEATS + word], position % 2, 1);
        coef[0]  = longint'($signed(coef_latest[term][17:0]));
        coef[1]  = longint'($signed(coef_latest[term][35:18]));
        sum[0]  += round_half_even(coef[0] * basis[0] - coef[1] * basis[1], 16);
        sum[1]  += round_half_even(coef[0] * basis[1] + coef[1] * basis[0], 16);
      end
      sample[0] = saturate16(sum[0]);
      sample[1] = saturate16(sum[1]);
      closed_beats[word][32 * (position % 2) +: 32] = {sample[1], sample[0]};
    end
  endfunction

  // A flow entry repeats its blocks on both streams without end, so beat g
  // of either stream belongs to the same instant.
  function automatic logic [63:0] block_beat(input int stream, input int entry, input int beat);
    if (entry_kind[entry] == KIND_FLOW) begin
      return block_memory[int'(((stream == 0) ? entry_first[entry] : entry_second[entry])
                               + (beat / BLOCK_BEATS) % entry_third[entry]) * BLOCK_BEATS + beat % BLOCK_BEATS];
    end
    if (entry_kind[entry] == KIND_CLOSED && stream == 1) begin
      return closed_beats[beat];
    end
    if (stream == 0) begin
      return block_memory[int'(entry_first[entry]) * BLOCK_BEATS + beat];
    end
    return block_memory[int'(entry_second[entry]) * BLOCK_BEATS + beat];
  endfunction

  // Filler between averages. Markers go out only while the engine must still
  // discard them: before the awaited update, or early in its settle wait.
  // Update number 0 marks a hold, which ends when the script releases it.
  function automatic bit stale_marker(input int entry, input int count);
    if (longint'(count) % STALE_SPACING != 0 || entry_first[entry] == 0) return 1'b0;
    if (entry_second[entry] < 2 * STALE_SPACING) return 1'b0;
    if (updates_seen() < int'(entry_first[entry])) return 1'b1;
    return cycle - update_cycle + STALE_SPACING < entry_second[entry];
  endfunction

  function automatic bit sync_done(input int entry);
    int phase;
    if (entry_first[entry] == 0) return releases >= int'(entry_second[entry]);
    if (updates_seen() < int'(entry_first[entry])) return 1'b0;
    if (cycle - update_cycle < entry_second[entry] + SETTLE_MARGIN) return 1'b0;
    phase = release_phase(entry_third[entry]);
    return phase == 2 || phase == int'(cycle % 2);
  endfunction

  function automatic void source_tick(input int stream);
    int  entry;
    int  kind;
    bit  ready;

    ready = (stream == 0) ? ref_tready : obs_tready;
    if (stream == 0 && anchor_update != updates_done) begin
      anchor_update = updates_done;
      flow_anchor   = longint'(source_count[0]);
    end

    // beat taken at the last edge
    if (source_fire[stream]) begin
      entry = source_entry[stream];
      if (guard_update != 0) begin
        fail($sformatf("stream %0d beat taken before update %0d was sent", stream, guard_update));
      end
      if (entry_kind[entry] != KIND_SYNC && stream == 0 && source_count[stream] == 0) begin
        marker_cycle[entry] = cycle;
      end
      source_count[stream]++;
      if ((entry_kind[entry] == KIND_BLOCK || entry_kind[entry] == KIND_CLOSED) && source_count[stream] == BLOCK_BEATS) begin
        entry_end[stream][entry] = cycle;
        source_entry[stream]++;
        source_count[stream] = 0;
      end
      source_valid[stream] = 1'b0;
    end

    // next beat
    if (!source_valid[stream]) begin
      while (entry_kind[source_entry[stream]] == KIND_SYNC && sync_done(source_entry[stream])) begin
        if (stream == 0) sync_release[source_entry[stream]] = cycle;
        source_entry[stream]++;
        source_count[stream] = 0;
      end
      entry = source_entry[stream];
      kind  = entry_kind[entry];
      if (kind == KIND_FLOW && stall_left[stream] > 0 && longint'(source_count[stream]) == stall_beat[stream]) begin
        stall_left[stream]--;
      end else if (kind != KIND_END && !random_percent(gap_percent[stream])) begin
        if (kind == KIND_SYNC) begin
          source_data[stream] = {random_below(32'hFFFF_FFFF), random_below(32'hFFFF_FFFF)};
          source_user[stream] = stale_marker(entry, source_count[stream]);
        end else begin
          if (kind == KIND_CLOSED && stream == 1 && closed_entry != entry) begin
            compute_closed(int'(entry_second[entry]));
            closed_entry = entry;
          end
          source_data[stream] = block_beat(stream, entry, source_count[stream]);
          source_user[stream] = (source_count[stream] % BLOCK_BEATS == 0);
        end
        source_valid[stream] = 1'b1;
      end
    end

    source_fire[stream] = source_valid[stream] && ready;
  endfunction

  // The front end brings its streams together while the engine is idle.
  // The beat already presented stays valid, so the lagging stream skips to
  // one beat behind the other and its presented beat fills that slot.
  function automatic void rejoin_streams();
    int lagging;
    if (ref_tready || obs_tready) begin
      fail("streams rejoined while a stream is accepted");
      return;
    end
    lagging = (source_count[0] < source_count[1]) ? 0 : 1;
    if (source_count[lagging] + 1 < source_count[1 - lagging]) begin
      source_count[lagging] = source_count[1 - lagging] - 1;
    end
  endfunction

  // ==========================================================================
  // AXI4-Lite master
  // ==========================================================================

  int           bready_backpressure;
  int           rready_backpressure;
  int           write_order;

  // write requests, {order, strobe, data, address}
  logic [49:0]  write_queue [$];
  int           writes_issued;
  int           writes_finished;
  bit           write_active;
  bit           aw_done;
  bit           w_done;
  int           aw_wait;
  int           w_wait;
  int           active_order;
  bit           aw_fire;
  bit           w_fire;
  bit           b_fire;
  bit           b_was_valid;
  logic [1:0]   b_held;

  // one read at a time
  bit           read_lock;
  bit           read_request;
  logic [11:0]  read_address;
  bit           read_done;
  bit           read_aborted;
  logic [31:0]  read_result;
  bit           read_active;
  bit           ar_done;
  bit           ar_fire;
  bit           r_fire;
  bit           r_was_valid;
  logic [33:0]  r_held;

  // AXI4-Lite reset, with the write and read presented as it ends
  int           axil_reset_ticks;
  bit           first_access_armed;
  logic [49:0]  first_write;
  int           axil_low_ticks;
  int           core_low_cycles;

  function automatic void master_defaults();
    bready_backpressure = 0;
    rready_backpressure = 0;
    write_order         = 0;
    writes_issued       = 0;
    writes_finished     = 0;
    write_active        = 1'b0;
    aw_done             = 1'b0;
    w_done              = 1'b0;
    aw_wait             = 0;
    w_wait              = 0;
    active_order        = 0;
    aw_fire             = 1'b0;
    w_fire              = 1'b0;
    b_fire              = 1'b0;
    b_was_valid         = 1'b0;
    b_held              = '0;
    read_lock           = 1'b0;
    read_request        = 1'b0;
    read_address        = '0;
    read_done           = 1'b0;
    read_aborted        = 1'b0;
    read_result         = '0;
    read_active         = 1'b0;
    ar_done             = 1'b0;
    ar_fire             = 1'b0;
    r_fire              = 1'b0;
    r_was_valid         = 1'b0;
    r_held              = '0;
    axil_reset_ticks    = 8;
    first_access_armed  = 1'b0;
    first_write         = '0;
    axil_low_ticks      = 0;
    core_low_cycles     = 0;
    awaddr              = '0;
    awvalid             = 1'b0;
    wdata               = '0;
    wstrb               = '0;
    wvalid              = 1'b0;
    bready              = 1'b0;
    araddr              = '0;
    arvalid             = 1'b0;
    rready              = 1'b0;
    axil_rst_n          = 1'b0;
  endfunction

  initial master_defaults();

  function automatic void abort_axil();
    if (write_active) writes_finished++;
    writes_finished += write_queue.size();
    write_queue.delete();
    write_active = 1'b0;
    if (read_active || read_request) begin
      read_aborted = 1'b1;
      read_done    = 1'b1;
    end
    read_active  = 1'b0;
    read_request = 1'b0;
    awvalid      = 1'b0;
    wvalid       = 1'b0;
    bready       = 1'b0;
    arvalid      = 1'b0;
    rready       = 1'b0;
    aw_fire      = 1'b0;
    w_fire       = 1'b0;
    b_fire       = 1'b0;
    ar_fire      = 1'b0;
    r_fire       = 1'b0;
    b_was_valid  = 1'b0;
    r_was_valid  = 1'b0;
  endfunction

  // Order 0 presents AW and W together, 1 holds W until AW is taken, 2 holds
  // AW until W is taken, and 3 picks one of these at random.
  function automatic void start_write(input logic [49:0] request);
    int order;
    awaddr       = request[11:0];
    wdata        = request[43:12];
    wstrb        = request[47:44];
    order        = int'(request[49:48]);
    if (order == 3) order = int'(random_below(3));
    active_order = order;
    aw_done      = 1'b0;
    w_done       = 1'b0;
    aw_wait      = (order == 2) ? int'(random_below(3)) : 0;
    w_wait       = (order == 1) ? int'(random_below(3)) : 0;
    write_active = 1'b1;
  endfunction

  function automatic void start_read(input logic [11:0] address);
    read_active = 1'b1;
    ar_done     = 1'b0;
    araddr      = address;
    arvalid     = 1'b1;
  endfunction

  function automatic void axil_tick();
    logic [33:0] r_observed;

    // reset of the domain
    if (axil_reset_ticks > 0) begin
      axil_rst_n = 1'b0;
      abort_axil();
      axil_reset_ticks--;
      if (axil_reset_ticks > 0) return;
      axil_rst_n = 1'b1;
      if (first_access_armed) begin
        first_access_armed = 1'b0;
        writes_issued++;
        start_write(first_write);
        awvalid      = 1'b1;
        wvalid       = 1'b1;
        aw_fire      = awvalid && awready;
        w_fire       = wvalid && wready;
        read_lock    = 1'b1;
        read_done    = 1'b0;
        read_aborted = 1'b0;
        start_read(12'h0FC);
        ar_fire      = arvalid && arready;
      end
      return;
    end
    if (axil_low_ticks >= RESET_LATENCY && (awready || wready || arready || bvalid || rvalid)) begin
      fail_once(1, "AXI4-Lite ready or valid high in AXI4-Lite reset");
    end
    if (core_low_cycles >= 2 * RESET_LATENCY && (awready || wready)) begin
      fail_once(2, "write accepted while the core is in reset");
    end
    if (timed_busy && cycle >= timed_start) begin
      timed_tick();
      return;
    end

    // write transfers at the last edge
    if (aw_fire) begin
      aw_done = 1'b1;
      awvalid = 1'b0;
    end
    if (w_fire) begin
      w_done = 1'b1;
      wvalid = 1'b0;
    end
    if (b_fire) begin
      if (b_held != 2'b00) fail($sformatf("bresp %0d on write to %03x", b_held, awaddr));
      write_active = 1'b0;
      writes_finished++;
    end else if (b_was_valid && (!bvalid || bresp != b_held)) begin
      fail("write response changed or dropped before it was taken");
    end
    if (bvalid && !b_fire && !(write_active && aw_done && w_done)) begin
      fail($sformatf("write response without a complete write (AW %0d, W %0d)", aw_done, w_done));
    end

    // next write
    if (!write_active && write_queue.size() > 0) begin
      start_write(write_queue.pop_front());
    end
    if (write_active && !aw_done && !awvalid && !(active_order == 2 && !w_done)) begin
      if (aw_wait > 0) aw_wait--;
      else awvalid = 1'b1;
    end
    if (write_active && !w_done && !wvalid && !(active_order == 1 && !aw_done)) begin
      if (w_wait > 0) w_wait--;
      else wvalid = 1'b1;
    end
    bready      = !random_percent(bready_backpressure);
    aw_fire     = awvalid && awready;
    w_fire      = wvalid && wready;
    b_fire      = bvalid && bready && write_active && aw_done && w_done;
    b_was_valid = bvalid && !b_fire;
    b_held      = bresp;

    // read transfers at the last edge
    r_observed = {rresp, rdata};
    if (ar_fire) begin
      ar_done = 1'b1;
      arvalid = 1'b0;
    end
    if (r_fire) begin
      if (r_held[33:32] != 2'b00) fail($sformatf("rresp %0d on read of %03x", r_held[33:32], araddr));
      read_result = r_held[31:0];
      read_active = 1'b0;
      read_done   = 1'b1;
    end else if (r_was_valid && (!rvalid || r_observed != r_held)) begin
      fail("read data changed or dropped before it was taken");
    end
    if (rvalid && !(read_active && ar_done)) begin
      fail("read data without a read");
    end

    // next read
    if (!read_active && read_request) begin
      read_request = 1'b0;
      start_read(read_address);
    end
    rready      = !random_percent(rready_backpressure);
    ar_fire     = arvalid && arready;
    r_fire      = rvalid && rready && read_active && ar_done;
    r_was_valid = rvalid && !r_fire;
    r_held      = r_observed;
  endfunction

  // ==========================================================================
  // Timed accesses
  // ==========================================================================

  // A timed run replaces the master for a planned number of axil_clk ticks.
  // Tick n is the falling clk edge at cycle timed_start + 2n, and what it
  // drives is sampled at core edge timed_start + 2n + 1. Edges are recorded
  // as core edge numbers, so one axil_clk cycle is two.
  localparam int     FOLLOW   = 'hFFFF;
  localparam int     NONE     = -1;
  localparam longint ANY_EDGE = 'h7FFF;

  bit           timed_busy;
  longint       timed_start;
  int           timed_length;
  bit           timed_strict;

  int           plan_aw      [2];
  int           plan_w       [2];
  logic [11:0]  plan_waddr   [2];
  logic [31:0]  plan_wdata   [2];
  logic [3:0]   plan_wstrb   [2];
  int           plan_ar;
  logic [11:0]  plan_raddr;
  int           plan_bready;
  int           plan_core_fall;
  int           plan_core_rise;
  int           plan_axil_fall;
  int           plan_axil_rise;
  int           plan_axil_pin;
  int           plan_master_lag;
  int           plan_writes;

  longint       edge_aw      [2];
  longint       edge_w       [2];
  longint       edge_bvalid  [2];
  longint       edge_b       [2];
  logic [1:0]   timed_bresp  [2];
  longint       edge_ar;
  longint       edge_rvalid;
  longint       edge_r;
  logic [31:0]  timed_rdata;
  logic [1:0]   timed_rresp;

  int           timed_write;
  bit           aw_given     [2];
  bit           w_given      [2];
  bit           write_dropped;
  bit           ar_given;
  bit           timed_aw_fire;
  bit           timed_w_fire;
  bit           timed_ar_fire;
  bit           timed_b_fire;
  bit           timed_r_fire;

  // probe reads of FLAGS, one every PROBE_TICKS ticks
  localparam int PROBE_TICKS = 4;
  bit           probe_on;
  int           probe_update;
  logic [31:0]  probe_mask;
  longint       probe_anchor;
  int           probe_phase;

  function automatic void timed_plan_clear();
    for (int n = 0; n < 2; n++) begin
      plan_aw[n]    = NONE;
      plan_w[n]     = NONE;
      plan_waddr[n] = '0;
      plan_wdata[n] = '0;
      plan_wstrb[n] = '0;
    end
    plan_ar         = NONE;
    plan_raddr      = '0;
    plan_bready     = 0;
    plan_core_fall  = NONE;
    plan_core_rise  = NONE;
    plan_axil_fall  = NONE;
    plan_axil_rise  = NONE;
    plan_axil_pin   = NONE;
    plan_master_lag = 2;
    plan_writes     = 0;
    probe_on        = 1'b0;
  endfunction

  function automatic void timed_defaults();
    timed_busy   = 1'b0;
    timed_start  = 0;
    timed_length = 0;
    timed_strict = 1'b0;
    timed_plan_clear();
  endfunction

  initial timed_defaults();

  function automatic longint later_edge(input longint first, input longint second);
    return (first > second) ? first : second;
  endfunction

  // edge A of a write: the later of its AW and W transfers
  function automatic longint write_edge(input int index);
    if (edge_aw[index] < 0 || edge_w[index] < 0) return -1;
    return later_edge(edge_aw[index], edge_w[index]);
  endfunction

  function automatic void timed_core();
    longint offset;
    offset = cycle - timed_start;
    if (offset == longint'(plan_core_fall)) rst_n = 1'b0;
    if (offset == longint'(plan_core_rise)) rst_n = 1'b1;
    if (offset == longint'(plan_axil_pin)) axil_rst_n = 1'b0;
  endfunction

  function automatic void present_write(input int index, input int tick);
    if (write_dropped) return;
    if (!aw_given[index] && plan_aw[index] != NONE && (plan_aw[index] == FOLLOW || tick >= plan_aw[index])) begin
      awaddr          = plan_waddr[index];
      awvalid         = 1'b1;
      aw_given[index] = 1'b1;
      if (timed_strict && plan_aw[index] != FOLLOW && !awready) begin
        fail($sformatf("timed write %0d: awready low at its planned edge %0d", index, cycle + 1));
      end
    end
    if (!w_given[index] && plan_w[index] != NONE && (plan_w[index] == FOLLOW || tick >= plan_w[index])) begin
      wdata          = plan_wdata[index];
      wstrb          = plan_wstrb[index];
      wvalid         = 1'b1;
      w_given[index] = 1'b1;
      if (timed_strict && plan_w[index] != FOLLOW && !wready) begin
        fail($sformatf("timed write %0d: wready low at its planned edge %0d", index, cycle + 1));
      end
    end
  endfunction

  function automatic void timed_tick();
    int tick;
    bit master_reset;
    tick = int'((cycle - timed_start) / 2);

    // transfers at the last edge, the response first
    if (timed_b_fire) begin
      edge_b[timed_write] = cycle - 1;
      timed_write++;
    end
    if (timed_aw_fire) begin
      edge_aw[timed_write] = cycle - 1;
      awvalid = 1'b0;
    end
    if (timed_w_fire) begin
      edge_w[timed_write] = cycle - 1;
      wvalid = 1'b0;
    end
    if (timed_ar_fire) begin
      edge_ar = cycle - 1;
      arvalid = 1'b0;
    end
    if (timed_r_fire) edge_r = cycle - 1;
    if (bvalid && timed_write < plan_writes && edge_bvalid[timed_write] < 0) begin
      edge_bvalid[timed_write] = cycle - 1;
      timed_bresp[timed_write] = bresp;
    end
    if (rvalid && edge_rvalid < 0) begin
      edge_rvalid = cycle - 1;
      timed_rdata = rdata;
      timed_rresp = rresp;
    end

    // a probe read completes, and the next one starts on its own tick
    if (probe_on && timed_r_fire) probe_record();
    if (probe_on && tick % PROBE_TICKS == 0) begin
      if (updates_seen() >= probe_update) begin
        timed_length = tick;
      end else begin
        edge_ar     = -1;
        edge_rvalid = -1;
        edge_r      = -1;
        ar_given    = 1'b0;
        plan_ar     = tick;
      end
    end

    // AXI4-Lite reset pin, and the master's own reset after its lag
    if (tick == plan_axil_fall && plan_axil_pin == NONE) axil_rst_n = 1'b0;
    if (tick == plan_axil_rise) axil_rst_n = 1'b1;
    master_reset = plan_axil_fall != NONE && tick >= plan_axil_fall + plan_master_lag
                   && (plan_axil_rise == NONE || tick < plan_axil_rise);

    // A write presented before the master's reset is abandoned by it
    if (master_reset) begin
      awvalid = 1'b0;
      wvalid  = 1'b0;
      arvalid = 1'b0;
      bready  = 1'b0;
      rready  = 1'b0;
      if (timed_write < plan_writes && (aw_given[timed_write] || w_given[timed_write])) write_dropped = 1'b1;
    end else begin
      if (timed_write < plan_writes) present_write(timed_write, tick);
      if (!ar_given && plan_ar != NONE && tick >= plan_ar) begin
        araddr   = plan_raddr;
        arvalid  = 1'b1;
        ar_given = 1'b1;
        if (timed_strict && !arready) begin
          fail($sformatf("timed read: arready low at its planned edge %0d", cycle + 1));
        end
      end
      bready = plan_bready != NONE && tick >= plan_bready;
      rready = 1'b1;
    end

    // end of the run
    if (tick >= timed_length) begin
      if (awvalid || wvalid || arvalid) begin
        fail($sformatf("timed run ended with AW %0d, W %0d, AR %0d still waiting", awvalid, wvalid, arvalid));
      end
      if (bvalid && bready) fail("timed run ended with a response being taken");
      awvalid       = 1'b0;
      wvalid        = 1'b0;
      arvalid       = 1'b0;
      bready        = 1'b0;
      rready        = 1'b0;
      timed_aw_fire = 1'b0;
      timed_w_fire  = 1'b0;
      timed_ar_fire = 1'b0;
      timed_b_fire  = 1'b0;
      timed_r_fire  = 1'b0;
      probe_on      = 1'b0;
      timed_busy    = 1'b0;
      return;
    end

    // the next write may be presented while the response is taken
    timed_b_fire = bvalid && bready && timed_write < plan_writes;
    if (timed_b_fire && timed_write + 1 < plan_writes && plan_aw[timed_write + 1] == FOLLOW) begin
      present_write(timed_write + 1, tick);
    end
    timed_aw_fire = awvalid && awready;
    timed_w_fire  = wvalid && wready;
    timed_ar_fire = arvalid && arready;
    timed_r_fire  = rvalid && rready;
  endfunction

  task automatic timed_run(input longint start, input int length, input bit strict);
    if (start % 2 != 0 || start < cycle + 2) begin
      fail($sformatf("timed run cannot start at cycle %0d", start));
      return;
    end
    for (int n = 0; n < 2; n++) begin
      edge_aw[n]     = -1;
      edge_w[n]      = -1;
      edge_bvalid[n] = -1;
      edge_b[n]      = -1;
      timed_bresp[n] = '0;
    end
    edge_ar       = -1;
    edge_rvalid   = -1;
    edge_r        = -1;
    timed_rdata   = '0;
    timed_rresp   = '0;
    timed_write   = 0;
    aw_given      = '{1'b0, 1'b0};
    w_given       = '{1'b0, 1'b0};
    write_dropped = 1'b0;
    ar_given      = 1'b0;
    timed_aw_fire = 1'b0;
    timed_w_fire  = 1'b0;
    timed_ar_fire = 1'b0;
    timed_b_fire  = 1'b0;
    timed_r_fire  = 1'b0;
    timed_start   = start;
    timed_length  = length;
    timed_strict  = strict;
    timed_busy    = 1'b1;
    while (timed_busy) @(negedge clk);
  endtask

  function automatic longint next_tick_cycle();
    return (cycle % 2 == 0) ? cycle + 2 : cycle + 3;
  endfunction

  // ---- Checks of a timed run -----------------------------------------------

  function automatic void check_timed_read(input int index, input longint relative, input logic [31:0] expected,
                                           input logic [31:0] mask);
    longint edge_a;
    edge_a = write_edge(index);
    if (edge_ar < 0 || edge_rvalid < 0) begin
      fail("timed read not completed");
      return;
    end
    if (relative != ANY_EDGE && edge_ar != edge_a + 2 * relative) begin
      fail($sformatf("timed read at edge %0d, planned %0d axil_clk edges from A = %0d", edge_ar, relative, edge_a));
      return;
    end
    if (edge_rvalid != edge_ar + 4) begin
      fail($sformatf("rvalid rose at edge %0d for a read at edge %0d", edge_rvalid, edge_ar));
    end
    if (timed_rresp != 2'b00) fail($sformatf("rresp %0d on a timed read", timed_rresp));
    if (((timed_rdata ^ expected) & mask) != 0) begin
      fail($sformatf("timed read of %03x %0d axil_clk edges from A gave %08x, expected %08x under mask %08x",
                     plan_raddr, (edge_ar - edge_a) / 2, timed_rdata, expected, mask));
    end
  endfunction

  // Kind 1: performed at A+1 and taken. 2: performed at A+1, response left
  // to the reset. 0: dropped, bvalid never rose. 3: held over the planned
  // core reset, performed at the first axil_clk edge after it and taken.
  function automatic void check_timed_response(input int index, input int kind);
    longint edge_a;
    longint edge_after;
    edge_a = write_edge(index);
    if (kind == 0) begin
      if (edge_bvalid[index] >= 0) begin
        fail($sformatf("timed write %0d: bvalid rose at edge %0d, the write should be dropped", index, edge_bvalid[index]));
      end
      return;
    end
    if (edge_a < 0) begin
      fail($sformatf("timed write %0d: AW at %0d, W at %0d, not both transferred", index, edge_aw[index], edge_w[index]));
      return;
    end
    if (kind == 3) begin
      edge_after = timed_start + plan_core_rise + 3;
      if ((edge_after - timed_start) % 2 == 0) edge_after++;
      if (edge_bvalid[index] != edge_after || edge_b[index] < 0) begin
        fail($sformatf("timed write %0d at edge %0d: bvalid rose at edge %0d, expected %0d after the reset, B taken at %0d",
                       index, edge_a, edge_bvalid[index], edge_after, edge_b[index]));
      end
      if (timed_bresp[index] != 2'b00) fail($sformatf("timed write %0d: bresp %0d", index, timed_bresp[index]));
      return;
    end
    if (edge_bvalid[index] != edge_a + 2) begin
      fail($sformatf("timed write %0d: bvalid rose at edge %0d, expected A+1 = %0d", index, edge_bvalid[index], edge_a + 2));
    end
    if (timed_bresp[index] != 2'b00) fail($sformatf("timed write %0d: bresp %0d", index, timed_bresp[index]));
    if (kind == 1 && edge_b[index] < 0) fail($sformatf("timed write %0d: response not taken", index));
  endfunction

  // no AW or W transfer at an edge at which the core is in reset
  function automatic void check_timed_hold(input int index);
    longint first;
    longint last;
    first = timed_start + plan_core_fall + 3;
    last  = timed_start + plan_core_rise + 2;
    if ((edge_aw[index] >= first && edge_aw[index] <= last) || (edge_w[index] >= first && edge_w[index] <= last)) begin
      fail($sformatf("timed write %0d: AW at %0d or W at %0d while the core is in reset (edges %0d to %0d)",
                     index, edge_aw[index], edge_w[index], first, last));
    end
  endfunction

  function automatic void check_timed_gap();
    if (write_edge(1) < write_edge(0) + 6) begin
      fail($sformatf("second write at edge %0d, less than three axil_clk cycles after the first at %0d",
                     write_edge(1), write_edge(0)));
    end
  endfunction

  // ==========================================================================
  // Flag events
  // ==========================================================================

  // Reads show a flag raised at core edge E from the read at edge E-1 on,
  // which fixes E to one of two edges. Averages whose last beat falls on
  // either clock phase resolve it, because the engine's latency from that
  // beat is the same in both.
  localparam int FLAG_BITS = 17;

  longint       first_set    [2][FLAG_BITS];
  longint       last_clear   [2][FLAG_BITS];
  longint       flag_offset  [FLAG_BITS];
  logic [31:0]  located_mask;
  int           release_shift;

  function automatic void flag_defaults();
    located_mask  = '0;
    release_shift = -1;
    for (int phase = 0; phase < 2; phase++) begin
      for (int index = 0; index < FLAG_BITS; index++) begin
        first_set[phase][index]  = 64'h7FFF_FFFF;
        last_clear[phase][index] = -64'h7FFF_FFFF;
      end
    end
  endfunction

  initial flag_defaults();

  // Phase of the cycle at which a sync entry releases its block: 2 for any,
  // 0x10 + p for phase p, and 0x1000 + 16 * flag + gap for the phase that
  // puts a write at E - gap on an axil_clk edge, E being the flag's event.
  function automatic int release_phase(input longint code);
    int flag;
    int gap;
    int anchor_phase;
    if (code == 0) return 2;
    if (code < 'h1000) return int'(code % 2);
    flag = int'((code >> 4) % 32);
    gap  = int'(code % 16);
    if (!located_mask[flag] || release_shift < 0) begin
      fail($sformatf("phase for flag %0d requested before it was located", flag));
      return 2;
    end
    anchor_phase = int'((1 + gap + flag_offset[flag]) % 2);
    return (anchor_phase + release_shift) % 2;
  endfunction

  // last beat of a pair entry, taken on both streams
  task automatic wait_pair_end(input int entry, output longint anchor);
    while (entry_end[0][entry] < 0 || entry_end[1][entry] < 0) @(negedge clk);
    anchor = later_edge(entry_end[0][entry], entry_end[1][entry]);
  endtask

  function automatic void learn_shift(input int entry, input longint anchor);
    int sync;
    int shift;
    sync = entry;
    while (sync > 0 && entry_kind[sync] != KIND_SYNC) sync--;
    if (sync_release[sync] < 0) begin
      fail($sformatf("no release recorded before entry %0d", entry));
      return;
    end
    shift = int'((anchor - sync_release[sync]) % 2);
    if (release_shift >= 0 && shift != release_shift) begin
      fail("engine latency from the block release changed its clock phase");
    end
    release_shift = shift;
  endfunction

  function automatic void probe_record();
    longint relative;
    relative = edge_ar - probe_anchor;
    if (timed_rresp != 2'b00) fail("rresp not OKAY on a probe read");
    if ((timed_rdata & ~probe_mask) != 0) begin
      fail($sformatf("probe read at edge %0d gave FLAGS %08x, outside %08x", edge_ar, timed_rdata, probe_mask));
    end
    for (int index = 0; index < FLAG_BITS; index++) begin
      if (probe_mask[index]) begin
        if (timed_rdata[index] && relative < first_set[probe_phase][index]) begin
          first_set[probe_phase][index] = relative;
        end
        if (!timed_rdata[index] && relative > last_clear[probe_phase][index]) begin
          last_clear[probe_phase][index] = relative;
        end
      end
    end
  endfunction

  // Reads of FLAGS every PROBE_TICKS ticks from the end of a pair until an
  // update has been received, the first one offset by a number of ticks
  task automatic locate_flags(input int entry, input int offset, input int update, input logic [31:0] mask);
    longint anchor;
    wait_pair_end(entry, anchor);
    learn_shift(entry, anchor);
    timed_plan_clear();
    probe_on     = 1'b1;
    probe_update = update;
    probe_mask   = mask;
    probe_anchor = anchor;
    probe_phase  = int'(anchor % 2);
    plan_raddr   = 12'h00C;
    timed_run(anchor + 6 - anchor % 2 + 2 * offset, 32'h7FFF_FFFF, 1'b1);
  endtask

  // Each flag of the mask must sit between two neighbouring reads on both
  // phases, and the two phases must agree on one edge.
  function automatic void locate_check(input logic [31:0] mask);
    longint offset [2];
    for (int index = 0; index < FLAG_BITS; index++) begin
      if (!mask[index]) continue;
      for (int phase = 0; phase < 2; phase++) begin
        if (first_set[phase][index] - last_clear[phase][index] != 2) begin
          fail($sformatf("flag %0d on phase %0d not located: clear at %0d, set at %0d after the last beat",
                         index, phase, last_clear[phase][index], first_set[phase][index]));
          return;
        end
        offset[phase] = first_set[phase][index];
      end
      if (offset[0] - offset[1] != 1 && offset[1] - offset[0] != 1) begin
        fail($sformatf("flag %0d: phases disagree (%0d and %0d)", index, offset[0], offset[1]));
        return;
      end
      flag_offset[index] = later_edge(offset[0], offset[1]);
      $display("flag %0d raised %0d core cycles after the last beat", index, flag_offset[index]);
    end
    located_mask = mask;
  endfunction

  // Value of the located flags after core edge moment, with a write of all
  // ones at edge A that clears at core edge A+1.5 what was raised before it
  function automatic logic [31:0] flags_after(input longint anchor, input longint edge_a, input longint moment);
    logic [31:0] value;
    longint      event_edge;
    value = '0;
    for (int index = 0; index < FLAG_BITS; index++) begin
      if (!located_mask[index]) continue;
      event_edge = anchor + flag_offset[index];
      if (event_edge <= moment && !(event_edge <= edge_a + 2 && moment >= edge_a + 3)) value[index] = 1'b1;
    end
    return value;
  endfunction

  // FLAGS write of all ones at A = E - gap, E being the event of the given
  // flag, with a read of FLAGS at A + relative
  task automatic collide(input int entry, input int flag, input int gap, input int relative, input int update);
    longint      anchor;
    longint      edge_a;
    int          write_tick;
    logic [31:0] expected;
    logic [31:0] data;
    bit          aborted;

    wait_pair_end(entry, anchor);
    learn_shift(entry, anchor);
    if (!located_mask[flag]) begin
      fail($sformatf("flag %0d not located", flag));
      return;
    end
    edge_a = anchor + flag_offset[flag] - gap;
    if (edge_a % 2 == 0) begin
      fail($sformatf("flag %0d: write edge %0d is not an axil_clk edge", flag, edge_a));
      return;
    end

    timed_plan_clear();
    write_tick    = (relative < 0) ? -relative : 0;
    plan_writes   = 1;
    plan_aw[0]    = write_tick;
    plan_w[0]     = write_tick;
    plan_waddr[0] = 12'h00C;
    plan_wdata[0] = 32'hFFFF_FFFF;
    plan_wstrb[0] = 4'hF;
    plan_ar       = write_tick + relative;
    plan_raddr    = 12'h00C;
    timed_run(edge_a - 1 - 2 * write_tick, write_tick + ((relative > 0) ? relative : 0) + 6, 1'b1);

    expected = flags_after(anchor, edge_a, edge_a + 2 * relative + 1);
    $display("flag %0d: write at E-%0d, read %0d axil_clk edges from it, expected %05x", flag, gap, relative, expected);
    check_timed_read(0, relative, expected, 32'hFFFF_FFFF);
    check_timed_response(0, 1);

    while (updates_seen() < update) @(negedge clk);
    axil_read(12'h00C, data, aborted);
    expected = flags_after(anchor, edge_a, 64'h7FFF_FFFF_FFFF);
    if (data != expected) begin
      fail($sformatf("flag %0d: write at E-%0d left FLAGS %05x, expected %05x", flag, gap, data, expected));
    end
  endtask

  // ---- Script lines of a timed run -----------------------------------------

  task automatic timed_command(input string line);
    string  word;
    string  part;
    longint first;
    longint second;
    longint third;
    longint fourth;
    longint fifth;
    longint sixth;
    longint edge_a;
    int     index;

    first  = 0;
    second = 0;
    third  = 0;
    fourth = 0;
    fifth  = 0;
    sixth  = 0;
    void'($sscanf(line, "%s %s %h %h %h %h %h %h", word, part, first, second, third, fourth, fifth, sixth));
    index = int'(first) % 2;
    case (part)
      "plan": timed_plan_clear();
      "write": begin
        plan_aw[index]    = int'(second);
        plan_w[index]     = int'(third);
        plan_waddr[index] = fourth[11:0];
        plan_wdata[index] = fifth[31:0];
        plan_wstrb[index] = sixth[3:0];
        if (plan_writes <= index) plan_writes = index + 1;
      end
      "read": begin
        plan_ar    = int'(first);
        plan_raddr = second[11:0];
      end
      "bready": plan_bready = int'(first);
      "core": begin
        plan_core_fall = int'(first);
        plan_core_rise = int'(second);
      end
      "axil": begin
        plan_axil_fall  = int'(first);
        plan_axil_rise  = int'(second);
        plan_master_lag = int'(third);
      end
      // pin on a chosen clk cycle, the master reset from the next tick
      "axil_pin": begin
        plan_axil_pin   = int'(first);
        plan_axil_fall  = int'((first + 1) / 2);
        plan_axil_rise  = int'(second);
        plan_master_lag = int'(third);
      end
      "run": timed_run(next_tick_cycle(), int'(first), second[0]);
      "check_read": check_timed_read(index, second, third[31:0], fourth[31:0]);
      "check_either": begin
        edge_a = write_edge(index);
        if (edge_a < 0) fail($sformatf("timed write %0d not transferred", index));
        else check_timed_read(index, ANY_EDGE, (edge_ar <= edge_a) ? second[31:0] : third[31:0], fourth[31:0]);
      end
      "check_response": check_timed_response(index, int'(second));
      "check_hold": check_timed_hold(index);
      "check_gap": check_timed_gap();
      default: fail({"unknown timed line ", part});
    endcase
  endtask

  // ==========================================================================
  // Edge activity
  // ==========================================================================

  // Everything is driven on the falling edge of clk, half a cycle away from
  // the edges that sample it. A transfer counts at the next rising edge when
  // valid and ready are both high here, because every output is registered.
  bit      started;
  longint  watchdog_limit;

  function automatic void edge_defaults();
    started        = 1'b0;
    watchdog_limit = 64'd2_000_000;
  endfunction

  initial edge_defaults();

  always @(negedge clk) begin
    if (!finished) begin
      if (timed_busy && cycle >= timed_start) timed_core();
      core_low_cycles = rst_n ? 0 : core_low_cycles + 1;
      if (core_low_cycles == 1) begin
        reported[0] = 1'b0;
        reported[2] = 1'b0;
      end
      if (core_low_cycles >= RESET_LATENCY && (ref_tready || obs_tready || coef_valid)) begin
        fail_once(0, "stream ready or coefficient valid high in core reset");
      end
      if (guard_update != 0 && updates_seen() >= guard_update) begin
        guard_update = 0;
      end

      if (started) begin
        coef_tick();
        source_tick(0);
        source_tick(1);
      end

      if (!axil_clk) begin
        axil_low_ticks = axil_rst_n ? 0 : axil_low_ticks + 1;
        if (axil_low_ticks == 1) reported[1] = 1'b0;
        axil_tick();
      end

      if (cycle > watchdog_limit) begin
        fail($sformatf("watchdog after %0d cycles", cycle));
        finish_run();
      end
    end
  end

  // ==========================================================================
  // Script tasks
  // ==========================================================================

  function automatic logic [49:0] write_request(input longint address, input longint data,
                                                input longint strobe, input longint order);
    return {order[1:0], strobe[3:0], data[31:0], address[11:0]};
  endfunction

  task automatic axil_write(input logic [49:0] request, input bit wait_done);
    int ticket;
    write_queue.push_back(request);
    writes_issued++;
    ticket = writes_issued;
    if (wait_done) begin
      while (writes_finished < ticket) @(negedge clk);
    end
  endtask

  task automatic axil_read(input logic [11:0] address, output logic [31:0] data, output bit aborted);
    while (read_lock) @(negedge clk);
    read_lock    = 1'b1;
    read_address = address;
    read_done    = 1'b0;
    read_aborted = 1'b0;
    read_request = 1'b1;
    while (!read_done) @(negedge clk);
    data      = read_result;
    aborted   = read_aborted;
    read_lock = 1'b0;
  endtask

  task automatic wait_cycles(input longint count);
    for (longint index = 0; index < count; index++) @(negedge clk);
  endtask

  // Background reads of ID keep a read in flight beside the script's writes
  bit background_on;

  initial begin
    logic [31:0] data;
    bit          aborted;
    background_on = 1'b0;
    forever begin
      @(negedge clk);
      if (background_on && axil_rst_n) begin
        axil_read(12'h0FC, data, aborted);
        if (!aborted && data != ID_VALUE) begin
          fail($sformatf("background read of ID gave %08x", data));
        end
        wait_cycles(longint'(random_below(6)) + 2);
      end
    end
  end

  // ==========================================================================
  // Script
  // ==========================================================================

  // Checks that accept either of two outcomes keep only the outcomes that
  // every check so far agrees with.
  bit [1:0] alternatives;

  function automatic void compare_read(input logic [11:0] address, input logic [31:0] data,
                                       input logic [31:0] expected, input logic [31:0] mask);
    if (((data ^ expected) & mask) != 0) begin
      fail($sformatf("read %03x gave %08x, expected %08x under mask %08x", address, data, expected, mask));
    end
  endfunction

  function automatic void choose(input bit first_matches, input bit second_matches, input string what);
    alternatives = alternatives & {second_matches, first_matches};
    if (alternatives == 2'b00) begin
      fail({what, " matches neither of the two outcomes throughout"});
    end
  endfunction

  function automatic void report_figure(input longint limit);
    longint total;
    longint count;
    longint mean;
    total = 0;
    count = 0;
    for (int entry = 1; entry < entry_total; entry++) begin
      if (entry_kind[entry] != KIND_SYNC && entry_kind[entry - 1] != KIND_SYNC
          && entry_third[entry] == entry_third[entry - 1] + 1
          && entry_third[entry][7:0] != 0
          && marker_cycle[entry] >= 0 && marker_cycle[entry - 1] >= 0) begin
        total += marker_cycle[entry] - marker_cycle[entry - 1];
        count++;
      end
    end
    if (count == 0) begin
      fail("no block pair measured");
      return;
    end
    mean = (total + count / 2) / count;
    $display("FIGURE pair_cycles %0d", mean);
    if (mean > limit) begin
      fail($sformatf("block pair takes %0d cycles, limit %0d", mean, limit));
    end
  endfunction

  // Later tests of one run start from the defaults of every agent, with
  // both resets applied again on the same axil_clk phase as at time zero.
  task automatic restart_bench();
    background_on = 1'b0;
    while (read_lock || timed_busy) @(negedge clk);
    @(negedge clk);
    while (axil_clk) @(negedge clk);
    coef_defaults();
    source_defaults();
    master_defaults();
    timed_defaults();
    flag_defaults();
    edge_defaults();
    reported       = '0;
    script_line    = 0;
    script_command = "start";
    cycle          = 0;
  endtask

  task automatic run_test(input longint seed, input bit trace);
    int           file;
    string        line;
    logic [31:0]  build_word;
    bit           build_aborted;
    string        word;
    longint       first;
    longint       second;
    longint       third;
    longint       fourth;
    longint       fifth;
    longint       deadline;
    logic [31:0]  data;
    logic [35:0]  word_seen;
    bit           aborted;
    bit           matched;

    rst_n        = 1'b0;
    alternatives = 2'b11;
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (seed * 64'h0000_0100_0000_01B3);
    case_path    = {case_folder, "/", test_name};
    $display("run %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns);

    $readmemh({case_path, ".blocks"}, block_memory);
    $readmemh({case_path, ".basis"}, basis_memory);
    load_stream_program();

    // both domains start in reset, the AXI4-Lite one for eight of its cycles
    wait_cycles(16);
    rst_n = 1'b1;
    wait_cycles(8);
    started = 1'b1;

    file = $fopen({case_path, ".script"}, "r");
    if (file == 0) begin
      fail({"cannot open ", case_path, ".script"});
      finish_run();
    end

    while (!$feof(file)) begin
      line = "";
      if ($fgets(line, file) == 0) break;
      word   = "";
      first  = 0;
      second = 0;
      third  = 0;
      fourth = 0;
      fifth  = 0;
      void'($sscanf(line, "%s %h %h %h %h %h", word, first, second, third, fourth, fifth));
      script_line++;
      if (word.len() == 0 || word.substr(0, 0) == "#") continue;
      script_command = word;
      if (trace) $write("%0d: %s", cycle, line);

      // register access
      if (word == "write" || word == "post") begin
        axil_write(write_request(first, second, third, fourth == 0 ? longint'(write_order) : fourth), word == "write");
      end else if (word == "drain") begin
        deadline = cycle + first;
        while (writes_finished < writes_issued && cycle < deadline) @(negedge clk);
        if (writes_finished < writes_issued) fail("posted write not completed in time");
      end else if (word == "posted") begin
        if (writes_issued - writes_finished != int'(first)) begin
          fail($sformatf("%0d posted write(s) outstanding, expected %0d", writes_issued - writes_finished, first));
        end
      end else if (word == "read") begin
        axil_read(first[11:0], data, aborted);
        compare_read(first[11:0], data, second[31:0], third[31:0]);
      end else if (word == "readalt") begin
        axil_read(first[11:0], data, aborted);
        choose(((data ^ second[31:0]) & fourth[31:0]) == 0, ((data ^ third[31:0]) & fourth[31:0]) == 0,
               $sformatf("read %03x (%08x)", first, data));
      end else if (word == "poll") begin
        deadline = cycle + fourth;
        matched  = 1'b0;
        data     = '0;
        while (!matched && cycle < deadline) begin
          axil_read(first[11:0], data, aborted);
          matched = ((data ^ second[31:0]) & third[31:0]) == 0;
        end
        if (!matched) begin
          fail($sformatf("poll of %03x for %08x under %08x timed out, last %08x", first, second, third, data));
        end
      end else if (word == "poll_time") begin
        matched = 1'b0;
        while (!matched && cycle < update_cycle + fifth + 1000) begin
          axil_read(first[11:0], data, aborted);
          matched = ((data ^ second[31:0]) & third[31:0]) == 0;
        end
        if (!matched || cycle - update_cycle < fourth || cycle - update_cycle > fifth) begin
          fail($sformatf("read %03x matched %0d cycles after the update, expected %0d to %0d",
                         first, cycle - update_cycle, fourth, fifth));
        end

      // events
      end else if (word == "wait_update") begin
        while (updates_seen() < int'(first)) @(negedge clk);
      end else if (word == "wait_cycles") begin
        wait_cycles(first);
      end else if (word == "wait_beats") begin
        if (trace) begin
          $display("  reference at %0d/%0d, observation at %0d/%0d",
                   source_entry[0], source_count[0], source_entry[1], source_count[1]);
        end
        while (!(source_entry[0] == int'(first) && source_count[0] >= int'(second)
                 && source_entry[1] == int'(first) && source_count[1] >= int'(third))) begin
          if (source_entry[0] > int'(first) || source_entry[1] > int'(first)) begin
            fail($sformatf("block %0d passed before beats %0d and %0d", first, second, third));
            break;
          end
          @(negedge clk);
        end
      end else if (word == "release") begin
        releases++;
      end else if (word == "stall") begin
        stall_beat[first[0]] = flow_anchor + BLOCK_BEATS * second + third;
        stall_left[first[0]] = int'(fourth);
      end else if (word == "flow_wait") begin
        while (longint'(source_count[first[0]]) < flow_anchor + BLOCK_BEATS * second + third) @(negedge clk);
      end else if (word == "guard") begin
        guard_update = int'(first);
      end else if (word == "rejoin") begin
        rejoin_streams();

      // resets
      end else if (word == "core_reset") begin
        @(negedge clk);
        rst_n = 1'b0;
        wait_cycles(first);
        rst_n = 1'b1;
      end else if (word == "core_hold") begin
        @(negedge clk);
        rst_n = !first[0];
      end else if (word == "axil_reset") begin
        first_write        = write_request(second, third, 64'hF, 0);
        first_access_armed = 1'b1;
        axil_reset_ticks   = int'(first);
        while (axil_reset_ticks > 0 || first_access_armed) @(negedge clk);
        while (write_active || !read_done) @(negedge clk);
        compare_read(12'h0FC, read_result, ID_VALUE, 32'hFFFF_FFFF);
        read_lock = 1'b0;

      // coefficient port
      end else if (word == "coef" || word == "coefalt") begin
        if (updates_seen() < int'(first)) begin
          fail($sformatf("update %0d not received", first));
        end else begin
          word_seen = coef_words[int'(first) - 1 + update_base][second[2:0]];
          if (word == "coef" && word_seen != third[35:0]) begin
            fail($sformatf("update %0d coefficient %0d is %09x, expected %09x", first, second, word_seen, third[35:0]));
          end
          if (word == "coefalt") begin
            choose(word_seen == third[35:0], word_seen == fourth[35:0],
                   $sformatf("update %0d coefficient %0d (%09x)", first, second, word_seen));
          end
        end
      end else if (word == "updates") begin
        if (updates_seen() != int'(first)) begin
          fail($sformatf("%0d updates sent, expected %0d", updates_seen(), first));
        end
      end else if (word == "updatesalt") begin
        choose(updates_seen() == int'(first), updates_seen() == int'(second),
               $sformatf("%0d updates sent", updates_seen()));
        update_base = updates_done - int'(first);
      end else if (word == "coefheld") begin
        choose(coef_latest[first[2:0]] == second[35:0], coef_latest[first[2:0]] == third[35:0],
               $sformatf("coefficient %0d last sent (%09x)", first, coef_latest[first[2:0]]));

      // traffic shape
      end else if (word == "backpressure") begin
        coef_backpressure   = int'(first);
        bready_backpressure = int'(second);
        rready_backpressure = int'(third);
      end else if (word == "gaps") begin
        gap_percent[0] = int'(first);
        gap_percent[1] = int'(second);
      end else if (word == "order") begin
        write_order = int'(first);
      end else if (word == "background") begin
        background_on = first[0];
      end else if (word == "alt") begin
        alternatives = 2'b11;
      end else if (word == "limit") begin
        watchdog_limit = first;
      end else if (word == "figure") begin
        // The limit follows the butterfly count that BUILD reports.
        axil_read(12'h0F8, build_word, build_aborted);
        report_figure((build_word == 32'd2) ? first : second);

      // timed accesses and flag events
      end else if (word == "timed") begin
        timed_command(line);
      end else if (word == "locate") begin
        locate_flags(int'(first), int'(second), int'(third), fourth[31:0]);
      end else if (word == "located") begin
        locate_check(first[31:0]);
      end else if (word == "collide") begin
        collide(int'(first), int'(second), int'(third), int'(fourth), int'(fifth));
      end else if (word == "end") begin
        break;
      end else begin
        fail({"unknown script command ", word});
      end
    end
    $fclose(file);

    script_command = "end";
    wait_cycles(4);
  endtask

  // +test= takes one test or several separated by commas
  initial begin
    string   tests;
    longint  seed;
    bit      trace;
    int      first_error;
    int      start;

    trace = $test$plusargs("trace");
    if (!$value$plusargs("test=%s", tests)) begin
      tests = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("cases=%s", case_folder)) begin
      case_folder = "tests/cases";
    end

    start = 0;
    for (int index = 0; index <= tests.len(); index++) begin
      if (index < tests.len() && tests[index] != ",") continue;
      test_name = tests.substr(start, index - 1);
      if (start > 0) restart_bench();
      first_error = errors;
      run_test(seed, trace);
      $display("test %s: %0d error(s)", test_name, errors - first_error);
      start = index + 1;
    end
    finish_run();
  end

endmodule

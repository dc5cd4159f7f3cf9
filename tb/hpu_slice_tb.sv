`timescale 1ns/1ps

module hpu_slice_tb;

  localparam int TAPS = hpu_pkg::TAPS;

  // CASE SIZES
  localparam int STREAM_WORDS = 1 << 20;
  localparam int MAX_PASSES = 4096;
  localparam int MAX_RECORDS = 4 * MAX_PASSES;

  // SPECIFICATION FIGURES
  localparam int CLEAR_CYCLES = 256;
  localparam int READY_LATEST = CLEAR_CYCLES + 14;  // clear, synchroniser and output registers
  localparam int SCAN_BOUND = 1100;
  localparam int RECORD_WAIT_MAX = 24;              // below the 32-cycle hand-over rule
  localparam real EVENT_DELAY = 1.6;                // inside the 0.8 to 3.6 ns window
  localparam int QUIET = 10;                        // tdc_clk cycles around each pass start in the cases
  localparam int QUIET_CORE = 12;                   // core_clk cycles after a pass start before events
  localparam int STOP_TO_GATE = 8;                  // stop_req to the closed gate, as the top does it
  localparam int READY_TO_EVENTS = 4;               // tdc_clk edges from stat_ready to the event port

  // RECORD READY PATTERNS
  localparam int READY_HIGH = 0;
  localparam int READY_SHORT = 1;
  localparam int READY_LONG = 2;
  localparam int READY_LOW = 3;

  // CLOCKS AND RESET
  // core_clk is gated like the top's stop gate, which changes its enable only while the clock is low.
  logic core_raw = 1'b0;
  logic core_gate = 1'b1;
  wire  core_clk = core_raw & core_gate;
  logic tdc_raw = 1'b0;
  logic tdc_gate = 1'b1;
  logic rst_n = 1'b1;
  wire  tdc_clk = tdc_raw & tdc_gate;

  real core_period = 7.30;
  real tdc_period = 8.00;
  real tdc_phase = 2.71;
  bit  clocks_set = 1'b0;

  // DUT PORTS
  logic [1:0]        ev_valid = '0;
  logic [1:0]        ev_zone = '0;
  logic [15:0]       ev_bin = '0;
  logic              ev_pass_end = 1'b0;
  logic              pass_start = 1'b0;
  logic [7:0]        pass_index = '0;
  logic [6*TAPS-1:0] cfg_taps = '0;
  logic [7:0]        cfg_amb_start = '0;
  logic [2:0]        cfg_amb_log2 = '0;
  logic [15:0]       cfg_threshold = '0;
  logic [3:0]        cfg_conf_shift = '0;
  logic              stop_req = 1'b0;
  logic [127:0]      rec_data;
  logic              rec_valid;
  logic              rec_ready = 1'b0;
  logic              stat_ready;
  logic              stat_idle;
  logic              stat_taken;
  logic [15:0]       stat_lost;
  logic [15:0]       stat_discarded;
  logic [3:0]        scan_out;
  logic              test_mode = 1'b0;

  hpu_slice dut (
    .core_clk       (core_clk),
    .tdc_clk        (tdc_clk),
    .rst_n          (rst_n),
    .ev_valid       (ev_valid),
    .ev_zone        (ev_zone),
    .ev_bin         (ev_bin),
    .ev_pass_end    (ev_pass_end),
    .pass_start     (pass_start),
    .pass_index     (pass_index),
    .cfg_taps       (cfg_taps),
    .cfg_amb_start  (cfg_amb_start),
    .cfg_amb_log2   (cfg_amb_log2),
    .cfg_threshold  (cfg_threshold),
    .cfg_conf_shift (cfg_conf_shift),
    .stop_req       (stop_req),
    .rec_data       (rec_data),
    .rec_valid      (rec_valid),
    .rec_ready      (rec_ready),
    .stat_ready     (stat_ready),
    .stat_idle      (stat_idle),
    .stat_taken     (stat_taken),
    .stat_lost      (stat_lost),
    .stat_discarded (stat_discarded),
    .test_mode      (test_mode),
    .scan_en        (1'b0),
    .scan_in        (4'b0000),
    .scan_out       (scan_out)
  );

  // CASE DATA
  logic [31:0]  stream [STREAM_WORDS];
  logic [127:0] passes [MAX_PASSES];
  logic [127:0] records [MAX_RECORDS];
  logic [31:0]  expect_words [4];
  int           stream_length;
  int           pass_count;
  int           record_count;
  string        case_name;

  // RESULTS
  string test;
  int    errors = 0;
  int    scan_cycles_max = 0;
  int    scans_measured = 0;

  function automatic void fail(input string message);
    errors++;
    $display("ERROR %0.1f ns [%s] %s", $realtime, test, message);
    if (errors >= 20) begin
      $display("BENCH FAIL (%0d errors)", errors);
      $finish;
    end
  endfunction

  // WATCHDOG
  real watchdog_ns = 4.0e6;

  initial begin
    wait (clocks_set);
    #(watchdog_ns);
    $display("ERROR %0.1f ns [%s] watchdog expired", $realtime, test);
    $display("BENCH FAIL");
    $finish;
  end

  // CLOCK GENERATION
  initial begin
    wait (clocks_set);
    forever begin
      #(core_period / 2.0);
      core_raw = ~core_raw;
    end
  end

  initial begin
    wait (clocks_set);
    #(tdc_phase);
    forever begin
      #(tdc_period / 2.0);
      tdc_raw = ~tdc_raw;
    end
  end

  // The gate only changes while the raw clock is low, so the slice never sees a short pulse.
  task automatic stop_tdc();
    @(negedge tdc_raw);
    tdc_gate = 1'b0;
  endtask

  task automatic start_tdc();
    @(negedge tdc_raw);
    tdc_gate = 1'b1;
  endtask

  // CORE SIDE STATE
  int unsigned cycle = 0;
  int unsigned since_release = 0;
  real         reset_fall_time = 0.0;
  bit          ready_checked = 1'b1;       // no stat_ready window open
  int          stop_cmd = 0;
  int          stop_at_line = -1;
  int          ready_mode = READY_HIGH;
  int          low_left = 0;
  int          high_left = 0;

  // pass starts
  int          ps_pending [$];
  int          ps_issued = 0;              // stream pass lines issued, in order
  int          ps_gap = 0;
  int          passes_accepted = 0;
  int          ignored_lines [$];
  int unsigned last_accept_cycle = 0;
  bit          bogus_request = 1'b0;
  int          bogus_sent = 0;

  // passes taken
  bit          start_offered [3] = '{default: 1'b0};  // pass_start with stop_req low, 1 to 3 edges ago
  logic [15:0] discarded_seen = '0;
  int          taken_pulses = 0;
  int          refused_seen = 0;

  // records
  bit          check_records = 1'b1;
  int          rec_taken = 0;
  real         rec_taken_time = 0.0;       // the core_clk edge that ended the last record's cycle
  int          rec_expected = 0;           // records the case predicts for this stretch
  bit          check_idle_owed = 1'b0;     // four records for each accepted pass
  bit          measure_scan = 1'b0;
  bit          prev_valid = 1'b0;

  // TDC SIDE STATE
  bit          stream_run = 1'b0;
  bit          junk_run = 1'b0;
  int          stream_pos = 0;
  int          idle_left = 0;
  bit          barrier_wait = 1'b0;
  int          barrier_line = 0;
  bit          stream_done = 1'b0;
  int          markers_sent = 0;
  int unsigned marker_cycle [MAX_PASSES];
  bit          pause_after_marker = 1'b0;
  int          pause_target = 0;
  int          event_words = 0;            // event words since the last marker
  bit          direct_events = 1'b0;       // a test drives the event pins itself

  // FREEZE STATE
  bit          freeze_active = 1'b0;       // no pass start goes out
  bit          stream_hold = 1'b0;         // the TDC group sends nothing
  bit          ready_force_low = 1'b0;
  bit          hold_at_marker = 1'b0;      // stop before the next marker without events
  bit          at_marker = 1'b0;
  bit          marker_release = 1'b0;      // send that marker even while the stream is held

  // CASE LOADING
  function automatic void require_file(input string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      $display("ERROR case file %s is missing", path);
      $display("BENCH FAIL");
      $finish;
    end
    $fclose(fd);
  endfunction

  task automatic load_case(input string name);
    string dir;
    case_name = name;
    dir = {"tests/cases/slice/", name};
    require_file({dir, "/stream.hex"});
    require_file({dir, "/passes.hex"});
    require_file({dir, "/records.hex"});
    require_file({dir, "/expect.hex"});
    foreach (stream[i]) stream[i] = 32'hFFFF_FFFF;
    foreach (expect_words[i]) expect_words[i] = 32'hDEAD_0000;
    $readmemh({dir, "/stream.hex"}, stream);
    $readmemh({dir, "/passes.hex"}, passes);
    $readmemh({dir, "/records.hex"}, records);
    $readmemh({dir, "/expect.hex"}, expect_words);

    stream_length = -1;
    pass_count = 0;
    for (int i = 0; i < STREAM_WORDS; i++) begin
      if (stream[i][31:30] == 2'b01)
        pass_count++;
      if (stream[i][31:30] == 2'b11) begin
        stream_length = i;
        break;
      end
    end
    record_count = int'(expect_words[0]);
    if (stream_length < 0 || expect_words[2] == 32'hDEAD_0000 || record_count > MAX_RECORDS
        || pass_count > MAX_PASSES) begin
      $display("ERROR case %s cannot be read", name);
      $display("BENCH FAIL");
      $finish;
    end
    $display("case %s: %0d stream words, %0d passes, %0d records", name, stream_length,
             pass_count, record_count);
  endtask

  // Cases that stand for ordinary traffic must give four records for each pass, in pass order.
  function automatic void require_plain_case();
    if (record_count != 4 * pass_count
        || expect_words[1] != 32'd0 || expect_words[2] != 32'd0) begin
      $display("ERROR case %s is not plain traffic (%0d passes, %0d records)", case_name,
               pass_count, record_count);
      $display("BENCH FAIL");
      $finish;
    end
    for (int r = 0; r < record_count; r++) begin
      logic [7:0] index;
      index = {records[r][125:121], records[r][117:115]};
      if (index != passes[r / 4][7:0]) begin
        $display("ERROR case %s: record %0d is not of pass line %0d", case_name, r, r / 4);
        $display("BENCH FAIL");
        $finish;
      end
    end
  endfunction

  function automatic string record_text(input logic [127:0] value);
    return $sformatf("nodata %0d sat %0d row %0d col %0d p0 %h p1 %h p2 %h", value[127],
                     value[126], value[125:120], value[119:114], value[113:76], value[75:38],
                     value[37:0]);
  endfunction

  // CORE CLOCK PROCESS
  always @(posedge core_clk) begin
    logic [127:0] pass_line;
    bit           ready_next;
    bit           accepted;
    bit           start_next;
    bit           taken_due;
    int           line;

    cycle = cycle + 1;

    // RESET STATE
    if (!rst_n && $realtime > reset_fall_time) begin
      since_release = 0;
      ready_checked = 1'b0;
      if (rec_valid || stat_ready || stat_idle || stat_taken)
        fail($sformatf("in reset: rec_valid %0b stat_ready %0b stat_idle %0b stat_taken %0b",
                       rec_valid, stat_ready, stat_idle, stat_taken));
      if (stat_lost != 16'd0 || stat_discarded != 16'd0)
        fail($sformatf("in reset: stat_lost %0d stat_discarded %0d", stat_lost, stat_discarded));
    end else if (rst_n) begin
      since_release = since_release + 1;
    end

    // READY AFTER THE BANK CLEAR
    if (rst_n && !ready_checked) begin
      if (stat_ready && since_release <= CLEAR_CYCLES)
        fail($sformatf("stat_ready %0d cycles after release, before the bank clear",
                       since_release));
      if (stat_ready)
        ready_checked = 1'b1;
      else if (since_release > READY_LATEST) begin
        fail($sformatf("stat_ready still low %0d cycles after release", since_release));
        ready_checked = 1'b1;
      end
    end

    // RECORDS
    if (rst_n && rec_valid && stat_idle)
      fail("stat_idle high while a record is offered");
    if (rst_n && stat_idle && !stat_ready)
      fail("stat_idle high before stat_ready");
    if (rst_n && rec_valid && prev_valid)
      fail("rec_valid high in two cycles in a row");
    if (rst_n && rec_valid && rec_ready) begin
      if (!check_records || rec_taken >= rec_expected)
        fail($sformatf("unexpected record %s", record_text(rec_data)));
      else if (rec_data !== records[rec_taken])
        fail($sformatf("record %0d of case %s:\n  got      %s\n  expected %s", rec_taken,
                       case_name, record_text(rec_data), record_text(records[rec_taken])));
      rec_taken++;
      rec_taken_time = $realtime;
      if (measure_scan && rec_taken % 4 == 0) begin
        int pass_number;
        int scan_length;
        pass_number = rec_taken / 4 - 1;
        if (pass_number < markers_sent) begin
          scan_length = int'(cycle) - int'(marker_cycle[pass_number]) - 1;
          scans_measured++;
          if (scan_length > scan_cycles_max)
            scan_cycles_max = scan_length;
          if (scan_length > SCAN_BOUND)
            fail($sformatf("pass %0d took %0d cycles from its marker to its last record",
                           pass_number, scan_length));
        end else begin
          fail($sformatf("records of pass %0d before its marker", pass_number));
        end
      end
    end
    if (rst_n && check_idle_owed && stat_idle && rec_taken < 4 * passes_accepted
        && cycle > last_accept_cycle + 5)
      fail($sformatf("stat_idle high with %0d records owed", 4 * passes_accepted - rec_taken));
    prev_valid = rst_n && rec_valid;

    // PASSES TAKEN
    // The bench sees stat_taken three edges after it drives pass_start. The slice was ready for the
    // pass_start if stat_ready is high now, since it follows the internal ready by one cycle. A
    // pass_start that finds the queue full is counted in stat_discarded in that same cycle.
    taken_due = start_offered[2] && stat_ready;
    if (rst_n) begin
      if (stat_taken && !taken_due)
        fail("stat_taken high with no pass_start that the slice could queue two cycles before");
      else if (taken_due && !stat_taken && stat_discarded == discarded_seen)
        fail("pass_start neither taken nor counted in stat_discarded");
      else if (taken_due && stat_taken && stat_discarded != discarded_seen)
        fail("stat_taken for a pass_start counted in stat_discarded");
      if (stat_taken)
        taken_pulses++;
      else if (taken_due && stat_discarded != discarded_seen)
        refused_seen++;
    end
    discarded_seen = stat_discarded;

    // PASS START
    pass_start <= 1'b0;
    start_next = 1'b0;
    if (ps_gap > 0) begin
      ps_gap--;
    end else if (bogus_request) begin
      // a pass that the slice must ignore
      bogus_request = 1'b0;
      bogus_sent++;
      pass_start <= 1'b1;
      pass_index <= 8'($urandom);
      cfg_taps <= {(6 * TAPS) {1'b1}} ^ (6 * TAPS)'($urandom);
      cfg_amb_start <= 8'($urandom);
      cfg_amb_log2 <= 3'($urandom);
      cfg_threshold <= 16'd0;
      cfg_conf_shift <= 4'($urandom);
      start_next = 1'b1;
      ps_gap = 1;
    end else if (ps_pending.size() > 0 && rst_n && stat_ready && !freeze_active) begin
      line = ps_pending.pop_front();
      pass_line = passes[line];
      if (line == stop_at_line) begin
        stop_cmd = 1;
        stop_at_line = -1;
      end
      accepted = stop_cmd == 0;
      pass_start <= 1'b1;
      pass_index <= pass_line[7:0];
      cfg_amb_start <= pass_line[15:8];
      cfg_amb_log2 <= pass_line[18:16];
      cfg_threshold <= pass_line[35:20];
      cfg_conf_shift <= pass_line[39:36];
      cfg_taps <= pass_line[40 +: 6 * TAPS];
      start_next = 1'b1;
      if (line >= ps_issued)
        ps_issued = line + 1;
      if (accepted) begin
        passes_accepted++;
        last_accept_cycle = cycle;
      end else begin
        ignored_lines.push_back(line);
      end
      ps_gap = 1;
    end
    stop_req <= (stop_cmd != 0);
    start_offered[2] = start_offered[1];
    start_offered[1] = start_offered[0];
    start_offered[0] = start_next && stop_cmd == 0;

    // RECORD READY
    case (ready_mode)
      READY_HIGH: ready_next = 1'b1;
      READY_LOW: ready_next = 1'b0;
      READY_SHORT: begin
        if (low_left > 0) begin
          low_left--;
          ready_next = 1'b0;
        end else if ($urandom_range(3) == 0) begin
          low_left = $urandom_range(RECORD_WAIT_MAX - 1);
          ready_next = 1'b0;
        end else begin
          ready_next = 1'b1;
        end
      end
      default: begin
        if (low_left > 0) begin
          low_left--;
          ready_next = 1'b0;
        end else if (high_left > 0) begin
          high_left--;
          ready_next = 1'b1;
        end else begin
          case ($urandom_range(3))
            0: low_left = $urandom_range(3000, 100);
            1: low_left = $urandom_range(4);
            2: high_left = $urandom_range(6);
            default: high_left = $urandom_range(400, 50);
          endcase
          ready_next = low_left == 0;
        end
      end
    endcase
    rec_ready <= ready_next && !ready_force_low;
  end

  // TDC CLOCK PROCESS
  task automatic drive_events(input logic [31:0] word);
    ev_valid = word[19:18];
    ev_zone = word[17:16];
    ev_bin = word[15:0];
    ev_pass_end = word[20];
  endtask

  function automatic bit stream_held();
    if (stream_hold)
      return 1'b1;
    if (stop_cmd != 0 && markers_sent >= passes_accepted)
      return 1'b1;
    if (pause_after_marker && rec_taken < pause_target)
      return 1'b1;
    return 1'b0;
  endfunction

  task automatic stream_step();
    logic [31:0] word;
    bit          lone_marker;
    if (direct_events)
      return;
    drive_events(32'd0);
    if (junk_run) begin
      word = $urandom;
      word[31:21] = '0;
      word[20] = $urandom_range(40) == 0;
      if ($urandom_range(2) == 0)
        word[19:18] = 2'b00;
      drive_events(word);
      return;
    end
    if (!stream_run || stream_done)
      return;
    forever begin
      if (idle_left > 0) begin
        idle_left--;
        return;
      end
      word = stream[stream_pos];
      lone_marker = word[31:30] == 2'b00 && word[20] && word[19:18] == 2'b00;
      if (marker_release && lone_marker) begin
        marker_release = 1'b0;
        hold_at_marker = 1'b0;
        at_marker = 1'b0;
      end else begin
        if (stream_held())
          return;
        if (hold_at_marker && lone_marker) begin
          at_marker = 1'b1;
          return;
        end
      end
      case (word[31:30])
        2'b00: begin
          drive_events(word);
          stream_pos++;
          event_words++;
          if (word[20]) begin
            marker_cycle[markers_sent] = cycle;
            markers_sent++;
            event_words = 0;
            if (pause_after_marker)
              pause_target = 4 * (markers_sent - 1);
          end
          return;
        end
        2'b10: begin
          idle_left = int'(word[15:0]);
          stream_pos++;
        end
        2'b01: begin
          if (!barrier_wait) begin
            if (ps_issued <= barrier_line)
              ps_pending.push_back(barrier_line);
            barrier_wait = 1'b1;
          end
          if (ps_issued > barrier_line) begin
            barrier_wait = 1'b0;
            barrier_line++;
            stream_pos++;
          end else begin
            return;
          end
        end
        default: begin
          stream_done = 1'b1;
          return;
        end
      endcase
    end
  endtask

  initial begin
    wait (clocks_set);
    forever begin
      @(posedge tdc_clk);
      #(EVENT_DELAY);
      stream_step();
    end
  end

  // SEQUENCES
  task automatic core_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic wait_ready(input int limit);
    int waited;
    waited = 0;
    while (!(rst_n && stat_ready)) begin
      @(posedge core_clk);
      waited++;
      if (waited > limit) begin
        fail("stat_ready never rose");
        return;
      end
    end
  endtask

  task automatic reset_slice(input int length);
    reset_fall_time = $realtime;
    rst_n = 1'b0;
    since_release = 0;
    ready_checked = 1'b0;
    #(length * core_period);
    rst_n = 1'b1;
  endtask

  task automatic clear_stream_state();
    stream_run = 1'b0;
    junk_run = 1'b0;
    stream_pos = 0;
    idle_left = 0;
    barrier_wait = 1'b0;
    barrier_line = 0;
    stream_done = 1'b0;
    markers_sent = 0;
    event_words = 0;
    pause_target = 0;
    ps_pending.delete();
    ignored_lines.delete();
    ps_issued = 0;
    passes_accepted = 0;
    rec_taken = 0;
    stream_hold = 1'b0;
    hold_at_marker = 1'b0;
    at_marker = 1'b0;
    marker_release = 1'b0;
  endtask

  task automatic wait_records(input int count, input int limit);
    int waited;
    waited = 0;
    while (rec_taken < count) begin
      @(posedge core_clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("case %s: %0d of %0d records after %0d cycles", case_name, rec_taken,
                       count, limit));
        return;
      end
    end
  endtask

  // Longest time a case may take: its tdc cycles, generous slack, and the final scan.
  function automatic int case_cycles();
    longint total;
    total = 0;
    for (int i = 0; i < stream_length; i++) begin
      if (stream[i][31:30] == 2'b00)
        total++;
      else if (stream[i][31:30] == 2'b10)
        total += stream[i][15:0];
    end
    return int'((total * 12) / 10 + 200 * pass_count + 5000);
  endfunction

  task automatic check_counters(input int lost_min, input int lost_bound, input int discarded_bound);
    if (expect_words[1] != 32'hFFFF_FFFF) begin
      if (stat_lost != expect_words[1][15:0])
        fail($sformatf("case %s: stat_lost %0d, expected %0d", case_name, stat_lost,
                       expect_words[1]));
    end else if (lost_bound < 0) begin
      fail($sformatf("case %s: no bound for stat_lost", case_name));
    end else if (stat_lost > lost_bound || stat_lost < lost_min) begin
      fail($sformatf("case %s: stat_lost %0d outside %0d to %0d", case_name, stat_lost,
                     lost_min, lost_bound));
    end
    if (expect_words[2] != 32'hFFFF_FFFF) begin
      if (stat_discarded != expect_words[2][15:0])
        fail($sformatf("case %s: stat_discarded %0d, expected %0d", case_name, stat_discarded,
                       expect_words[2]));
    end else if (discarded_bound < 0) begin
      fail($sformatf("case %s: no bound for stat_discarded", case_name));
    end else if (stat_discarded > discarded_bound) begin
      fail($sformatf("case %s: stat_discarded %0d above the bound %0d", case_name,
                     stat_discarded, discarded_bound));
    end
    $display("case %s: stat_lost %0d stat_discarded %0d", case_name, stat_lost, stat_discarded);
  endtask

  // Runs one case from reset to its last record, then looks for stray records.
  task automatic run_case(input string name, input int lost_min, input int lost_bound,
                          input int discarded_bound);
    load_case(name);
    run_loaded(lost_min, lost_bound, discarded_bound, 0);
  endtask

  task automatic run_loaded(input int lost_min, input int lost_bound, input int discarded_bound,
                            input int settle_cycles);
    clear_stream_state();
    rec_expected = record_count;
    reset_slice(10);
    wait_ready(READY_LATEST + 10);
    repeat (READY_TO_EVENTS) @(posedge tdc_clk);
    stream_run = 1'b1;
    wait_records(record_count, case_cycles());
    wait (stream_done);
    core_cycles(2 * SCAN_BOUND + settle_cycles);
    check_counters(lost_min, lost_bound, discarded_bound);
    if (passes_accepted == markers_sent && ignored_lines.size() == 0 && !stat_idle)
      fail($sformatf("case %s: stat_idle low after the last pass", case_name));
  endtask

  // BUILT CASES
  // A few passes are written by the bench itself, with records from the zone model below.
  int build_length = 0;
  int lane_bins [2][$];
  int lane_zones [2][$];

  function automatic void begin_build(input string name);
    case_name = name;
    foreach (stream[i]) stream[i] = 32'hFFFF_FFFF;
    build_length = 0;
    pass_count = 0;
    record_count = 0;
    expect_words[0] = 32'd0;
    expect_words[1] = 32'd0;
    expect_words[2] = 32'd0;
  endfunction

  function automatic void put_word(input logic [31:0] word);
    stream[build_length] = word;
    build_length++;
  endfunction

  function automatic void put_idle(input int cycles);
    put_word(32'h8000_0000 | 32'(cycles));
  endfunction

  function automatic void put_entry(input logic [1:0] valid, input logic marker);
    logic [31:0] word;
    word = '0;
    word[20] = marker;
    word[19:18] = valid;
    word[15:0] = {8'(pass_count * 37 + build_length), 8'(build_length)};
    put_word(word);
  endfunction

  function automatic void end_build();
    put_word(32'hC000_0000);
    stream_length = build_length - 1;
    expect_words[0] = 32'(record_count);
    $display("case %s: %0d stream words, %0d passes, %0d records (built)", case_name,
             stream_length, pass_count, record_count);
  endfunction

  // ZONE MODEL
  int zone_counts [4][256];

  function automatic void add_return(input int slot, input int bin, input int count);
    zone_counts[slot][bin] += count;
    for (int i = 0; i < count; i++) begin
      lane_bins[slot / 2].push_back(bin);
      lane_zones[slot / 2].push_back(slot % 2);
    end
  endfunction

  function automatic logic [114:0] zone_result(input int slot, input logic [127:0] line);
    longint      c [256];
    longint      tap [12];
    longint      ambient;
    longint      total;
    int          last;
    int          amb_start;
    int          amb_log2;
    longint      threshold;
    int          conf_shift;
    int          kept [3];
    int          kept_count;
    logic [114:0] result;

    amb_start = int'(line[15:8]);
    amb_log2 = int'(line[18:16]);
    threshold = longint'(line[35:20]);
    conf_shift = int'(line[39:36]);
    for (int k = 0; k < TAPS; k++)
      tap[k] = longint'(line[40 + 6 * k +: 6]);

    // ambient over the window, cut at bin 255
    total = 0;
    last = amb_start + (1 << amb_log2) - 1;
    if (last > 255)
      last = 255;
    for (int m = amb_start; m <= last; m++)
      total += zone_counts[slot][m];
    ambient = total >> amb_log2;

    // filter with taps masked at the zone edges
    for (int n = 0; n < 256; n++) begin
      longint y;
      longint tap_sum;
      y = 0;
      tap_sum = 0;
      for (int k = 0; k < TAPS; k++) begin
        int sample;
        sample = n + k - TAPS / 2;
        if (sample >= 0 && sample <= 255) begin
          y += tap[k] * zone_counts[slot][sample];
          tap_sum += tap[k];
        end
      end
      c[n] = y - ambient * tap_sum;
    end

    // three strongest candidates, lower bin first on a tie
    kept_count = 0;
    for (int n = 0; n < 256; n++) begin
      int position;
      if (!((n == 0 || c[n] > c[n - 1]) && (n == 255 || c[n] >= c[n + 1]) && c[n] > 0
            && (c[n] >> 6) >= threshold))
        continue;
      position = kept_count;
      while (position > 0 && c[n] > c[kept[position - 1]])
        position--;
      if (position < 3) begin
        for (int i = 2; i > position; i--)
          kept[i] = kept[i - 1];
        kept[position] = n;
        if (kept_count < 3)
          kept_count++;
      end
    end

    result = '0;
    for (int m = 0; m < 256; m++)
      if (zone_counts[slot][m] >= 65535)
        result[114] = 1'b1;
    for (int i = 0; i < kept_count; i++) begin
      int     n;
      longint delta;
      longint level;
      longint intensity;
      longint confidence;
      logic [13:0] distance;
      n = kept[i];
      delta = 0;
      if (n > 0 && n < 255) begin
        longint numerator;
        longint denominator;
        longint quotient;
        numerator = 64 * (c[n + 1] - c[n - 1]);
        denominator = 2 * (2 * c[n] - c[n - 1] - c[n + 1]);
        quotient = (numerator < 0 ? -numerator : numerator) / denominator;
        delta = numerator < 0 ? -quotient : quotient;
      end
      level = c[n] >> 6;
      intensity = level > 65535 ? 65535 : level;
      confidence = (level >> conf_shift) > 255 ? 255 : (level >> conf_shift);
      distance = 14'(64 * n + delta);
      result[113 - 38 * i -: 38] = {distance, 16'(intensity), 8'(confidence)};
    end
    return result;
  endfunction

  // Adds one pass of the returns given to the zone model, with its pass start and marker.
  function automatic void put_model_pass(input logic [127:0] line);
    int length;
    passes[pass_count] = line;
    put_word(32'h4000_0000);
    put_idle(20);
    length = lane_bins[0].size() > lane_bins[1].size() ? lane_bins[0].size()
                                                       : lane_bins[1].size();
    for (int i = 0; i < length; i++) begin
      logic [31:0] word;
      word = '0;
      for (int lane = 0; lane < 2; lane++) begin
        if (i < lane_bins[lane].size()) begin
          word[18 + lane] = 1'b1;
          word[16 + lane] = 1'(lane_zones[lane][i]);
          word[8 * lane +: 8] = 8'(lane_bins[lane][i]);
        end
      end
      put_word(word);
    end
    put_idle(10);
    put_entry(2'b00, 1'b1);
    put_idle(QUIET + 2);
    for (int slot = 0; slot < 4; slot++) begin
      logic [114:0] result;
      result = zone_result(slot, line);
      records[record_count] = {1'b0, result[114], line[7:3], 1'(slot / 2), 2'b00, line[2:0],
                               1'(slot % 2), result[113:0]};
      record_count++;
    end
    pass_count++;
    lane_bins[0].delete();
    lane_bins[1].delete();
    lane_zones[0].delete();
    lane_zones[1].delete();
    foreach (zone_counts[slot, bin]) zone_counts[slot][bin] = 0;
  endfunction

  // Strong, sharp returns with uneven neighbours make large curvatures and slopes in the
  // interpolation. In slot 1 a flat ambient leaves local maxima with c exactly 0, which are
  // not candidates.
  task automatic test_built_peaks();
    logic [127:0] line;
    begin_build("built_peaks");
    foreach (zone_counts[slot, bin]) zone_counts[slot][bin] = 0;
    add_return(0, 40, 1700);
    add_return(0, 41, 500);
    add_return(0, 100, 1400);
    add_return(0, 99, 300);
    add_return(0, 170, 1150);
    add_return(0, 171, 200);
    for (int bin = 200; bin < 204; bin++)
      add_return(1, bin, 4);
    add_return(1, 50, 4);
    add_return(1, 120, 30);
    add_return(2, 60, 900);
    add_return(2, 59, 200);
    add_return(2, 61, 500);
    add_return(2, 140, 700);
    add_return(2, 141, 650);
    add_return(2, 230, 400);
    add_return(3, 30, 1600);
    add_return(3, 29, 600);
    add_return(3, 31, 100);
    add_return(3, 90, 1500);
    add_return(3, 91, 700);
    add_return(3, 250, 1300);
    add_return(3, 249, 250);
    add_return(3, 251, 50);
    line = '0;
    line[7:0] = 8'h5B;
    line[15:8] = 8'd200;
    line[18:16] = 3'd2;
    line[39:36] = 4'd2;
    line[40 + 6 * (TAPS / 2) +: 6] = 6'd63;
    put_model_pass(line);

    // the same returns through a wider, uneven filter
    add_return(0, 40, 1700);
    add_return(0, 41, 500);
    add_return(1, 50, 4);
    add_return(2, 60, 900);
    add_return(2, 61, 500);
    add_return(3, 90, 1500);
    add_return(3, 91, 700);
    add_return(3, 250, 1300);
    line = '0;
    line[7:0] = 8'h2C;
    line[15:8] = 8'd0;
    line[18:16] = 3'd3;
    line[39:36] = 4'd1;
    for (int k = 0; k < TAPS; k++)
      line[40 + 6 * k +: 6] = 6'(k == TAPS / 2 ? 63 : 3 * k + 1);
    put_model_pass(line);
    put_idle(40);
    end_build();
    rec_expected = record_count;
    run_loaded(0, -1, -1, 0);
  endtask

  // Exact FIFO fill. The marker of pass 1 comes about 70 cycles after that of pass 0, so it waits
  // at the head for the whole scan (about 1,060 cycles) and no entry is read while the burst
  // below arrives. No pass is open behind it, so every burst event is lost, either to the full
  // FIFO or after the swap. The markers tell which: the write side's copy of the read pointer
  // has settled, 15 entries are free behind the waiting marker, and an entry without a marker
  // needs two, so 14 event entries are written. The next marker finds exactly one free entry
  // and is written alone, to be discarded later, and the one after it finds none and is lost.
  localparam int FILL_EVENT_ENTRIES = 20;
  localparam int FILL_TAIL_ENTRIES = 2;
  localparam int FILL_LOST = 2 * FILL_EVENT_ENTRIES + 2 + 2 + 1 + 2 * FILL_TAIL_ENTRIES;
  localparam int FILL_DISCARDED = 1;

  task automatic test_fifo_fill();
    logic [127:0] line;
    begin_build("fifo_fill");
    foreach (zone_counts[slot, bin]) zone_counts[slot][bin] = 0;
    line = '0;
    line[7:0] = 8'd88;
    put_model_pass(line);
    add_return(1, 30, 2);
    line[7:0] = 8'd89;
    put_model_pass(line);
    put_idle(10);
    for (int i = 0; i < FILL_EVENT_ENTRIES; i++)
      put_entry(2'b11, 1'b0);
    put_entry(2'b11, 1'b1);
    put_entry(2'b11, 1'b1);
    for (int i = 0; i < FILL_TAIL_ENTRIES; i++)
      put_entry(2'b11, 1'b0);
    put_idle(20);
    end_build();
    expect_words[1] = 32'(FILL_LOST);
    expect_words[2] = 32'(FILL_DISCARDED);
    rec_expected = record_count;
    run_loaded(0, -1, -1, 2 * SCAN_BOUND);
  endtask

  // FIFO AT A CLOCK STOP AND IN OVERFLOW
  // The passes below are driven at the pins directly. Every pass has the centre tap 63, the others 0,
  // an ambient window of bin 255 alone and threshold 0, so a bin holding n events gives a peak of
  // intensity 63 n / 64 in its zone's record.
  localparam int LOST_LATENCY = 4;  // core_clk edges from a drop to stat_lost

  int unsigned pass_cycle [MAX_PASSES];
  int          next_line = 0;

  function automatic logic [127:0] fifo_pass_line(input int index);
    logic [127:0] line;
    line = '0;
    line[7:0] = 8'(index);
    line[15:8] = 8'd255;
    line[40 + 6 * (TAPS / 2) +: 6] = 6'd63;
    return line;
  endfunction

  // Starts a pass on the next core_clk edge that the bench can give it.
  task automatic start_fifo_pass(output int line);
    line = next_line;
    next_line++;
    passes[line] = fifo_pass_line(16 + line);
    ps_pending.push_back(line);
    wait (ps_issued > line);
    pass_cycle[line] = cycle;
  endtask

  // Appends the four records that the zone counts give, and clears the counts.
  function automatic void expect_fifo_pass(input int line);
    for (int slot = 0; slot < 4; slot++) begin
      logic [114:0] result;
      result = zone_result(slot, passes[line]);
      records[record_count] = {1'b0, result[114], passes[line][7:3], 1'(slot / 2), 2'b00,
                               passes[line][2:0], 1'(slot % 2), result[113:0]};
      record_count++;
    end
    foreach (zone_counts[slot, bin]) zone_counts[slot][bin] = 0;
    rec_expected = record_count;
  endfunction

  function automatic int saturated(input int count);
    return count > 65535 ? 65535 : count;
  endfunction

  task automatic wait_cycle(input int unsigned target);
    while (cycle < target)
      @(posedge core_clk);
  endtask

  // Puts one entry on the pins after a tdc_clk edge, for the next edge to sample.
  task automatic tdc_drive(input logic [1:0] valid, input logic [15:0] bin, input logic marker);
    @(posedge tdc_clk);
    #(EVENT_DELAY);
    ev_valid = valid;
    ev_zone = 2'b00;
    ev_bin = bin;
    ev_pass_end = marker;
  endtask

  task automatic tdc_idle(input int edges);
    repeat (edges) tdc_drive(2'b00, 16'd0, 1'b0);
  endtask

  // Waits for the edge that samples the entry on the pins and clears the pins behind it.
  task automatic tdc_sample();
    @(posedge tdc_clk);
    fork
      begin
        #(EVENT_DELAY);
        drive_events(32'd0);
      end
    join_none
  endtask

  task automatic begin_fifo_run(input string name);
    case_name = name;
    clear_stream_state();
    direct_events = 1'b1;
    drive_events(32'd0);
    next_line = 0;
    record_count = 0;
    rec_expected = 0;
    ready_mode = READY_HIGH;
    foreach (zone_counts[slot, bin]) zone_counts[slot][bin] = 0;
    reset_slice(10);
    wait_ready(READY_LATEST + 10);
  endtask

  task automatic end_fifo_run(input int lost, input int discarded, input int limit);
    ready_mode = READY_HIGH;
    wait_records(record_count, limit);
    core_cycles(20);
    if (stat_lost != 16'(saturated(lost)))
      fail($sformatf("case %s: stat_lost %0d, expected %0d", case_name, stat_lost, saturated(lost)));
    if (stat_discarded != 16'(discarded))
      fail($sformatf("case %s: stat_discarded %0d, expected %0d", case_name, stat_discarded,
                     discarded));
    $display("case %s: %0d records, stat_lost %0d stat_discarded %0d", case_name, rec_taken,
             stat_lost, stat_discarded);
    direct_events = 1'b0;
  endtask

  // An entry sampled on the last tdc_clk edge before the clock stops must be in the FIFO without a
  // later edge. P's events (with or without its marker on the last sampled cycle) come late in P,
  // tdc_clk stops from the falling edge after that sample, Q starts 200 to 800 cycles later, and
  // tdc_clk runs again 100 cycles after Q's start with Q's events. R closes Q.
  task automatic fifo_clock_stop(input bit with_marker, input int entries);
    int          line_p;
    int          line_q;
    int          line_r;
    int unsigned stop_cycle;
    begin_fifo_run($sformatf("clock_stop_%0d_%0d", with_marker, entries));

    start_fifo_pass(line_p);
    wait_cycle(pass_cycle[line_p] + 600);
    for (int i = 0; i < entries; i++) begin
      if (with_marker && i == entries - 1) begin
        tdc_drive(2'b00, 16'd0, 1'b1);
      end else begin
        tdc_drive(2'b01, 16'd50, 1'b0);
        zone_counts[0][50]++;
      end
    end
    tdc_sample();
    stop_tdc();
    stop_cycle = cycle;
    expect_fifo_pass(line_p);

    wait_cycle(pass_cycle[line_p] + 1150 + $urandom_range(150));
    if (cycle < stop_cycle + 200 || cycle > stop_cycle + 800)
      fail($sformatf("Q starts %0d cycles after the stop", cycle - stop_cycle));
    start_fifo_pass(line_q);
    wait_cycle(pass_cycle[line_q] + 100);
    start_tdc();
    tdc_idle(4);
    for (int i = 0; i < 20; i++) begin
      tdc_drive(2'b01, 16'd60, 1'b0);
      zone_counts[0][60]++;
    end
    tdc_idle(1);
    expect_fifo_pass(line_q);
    wait_cycle(pass_cycle[line_q] + 700);
    tdc_drive(2'b00, 16'd0, 1'b1);
    tdc_idle(1);

    wait_cycle(pass_cycle[line_q] + 1150);
    start_fifo_pass(line_r);
    expect_fifo_pass(line_r);
    wait_cycle(pass_cycle[line_r] + 750);
    tdc_drive(2'b00, 16'd0, 1'b1);
    tdc_idle(1);
    end_fifo_run(0, 0, 3 * SCAN_BOUND);
  endtask

  // Sends entries of both lanes to one bin, every spacing tdc_clk edges, and checks that stat_lost
  // counts the drop of the last one on exactly the LOST_LATENCY-th core_clk edge after its sample.
  // The read side waits at a marker all the while, so the first fifteen entries are written.
  task automatic send_overflow(input int entries, input int spacing, input logic [7:0] bin,
                               input int lost_before);
    int lost_after;
    for (int i = 0; i < entries; i++) begin
      tdc_idle(spacing - 1);
      tdc_drive(2'b11, {bin, bin}, 1'b0);
      if (i < 15) begin
        zone_counts[0][bin]++;
        zone_counts[2][bin]++;
      end
    end
    lost_after = lost_before + 2 * (entries - 15);
    tdc_sample();
    for (int edge_number = 1; edge_number <= LOST_LATENCY; edge_number++) begin
      @(posedge core_clk);
      #0.5;
      if (edge_number == LOST_LATENCY - 1 && stat_lost != 16'(saturated(lost_after - 2)))
        fail($sformatf("stat_lost %0d on core_clk edge %0d after the last drop, expected %0d",
                       stat_lost, edge_number, saturated(lost_after - 2)));
      if (edge_number == LOST_LATENCY && stat_lost != 16'(saturated(lost_after)))
        fail($sformatf("stat_lost %0d on core_clk edge %0d after the last drop, expected %0d",
                       stat_lost, edge_number, saturated(lost_after)));
    end
  endtask

  // Stops the slice as the top does, with the FIFO full, and sends markers 8.48 us apart while the
  // gate is closed. The first takes the last free entry and the others are dropped. stat_lost
  // counts them on the LOST_LATENCY-th core_clk edge after the gate opens.
  task automatic stop_with_markers(input int markers, input int lost_before);
    @(negedge core_raw);
    stop_cmd = 1;
    ready_force_low = 1'b1;
    core_cycles(STOP_TO_GATE);
    @(negedge core_raw);
    core_gate = 1'b0;
    for (int i = 0; i < markers; i++) begin
      tdc_idle(1060);
      tdc_drive(2'b00, 16'd0, 1'b1);
    end
    tdc_idle(20);
    @(negedge core_raw);
    core_gate = 1'b1;
    for (int edge_number = 1; edge_number <= LOST_LATENCY; edge_number++) begin
      @(posedge core_clk);
      #0.5;
      if (edge_number == 2) begin
        stop_cmd = 0;
        ready_force_low = 1'b0;
      end
      if (edge_number == LOST_LATENCY - 1 && stat_lost != 16'(lost_before))
        fail($sformatf("stat_lost %0d on core_clk edge %0d after the restart, expected %0d",
                       stat_lost, edge_number, lost_before));
      if (edge_number == LOST_LATENCY && stat_lost != 16'(lost_before + markers - 1))
        fail($sformatf("stat_lost %0d on core_clk edge %0d after the restart, expected %0d",
                       stat_lost, edge_number, lost_before + markers - 1));
    end
  endtask

  // Drop counts take no FIFO entry and reach stat_lost at once. P0's records are held, so P1's
  // marker waits and P2 loses all but fifteen of its entries. The read side then takes P2's entries
  // and waits at P2's marker, which leaves all sixteen entries free for P3: fifteen are written.
  // With stopped_markers, P2's marker and the markers after it come while the slice is stopped.
  // With 32,767 dropped entries, P3's drops take stat_lost to its saturation at 65535. With refuse,
  // a pass start comes while P1 and P2 fill the queue, and the slice must refuse it.
  task automatic fifo_overflow(input int dropped, input int stopped_markers, input bit refuse);
    int          line [4];
    int          refused_line;
    int unsigned marker_2;
    int          lost_2;
    int          refused_before;
    begin_fifo_run($sformatf("overflow_%0d_%0d_%0d", dropped, stopped_markers, refuse));

    start_fifo_pass(line[0]);
    expect_fifo_pass(line[0]);
    wait_cycle(pass_cycle[line[0]] + 300);
    tdc_drive(2'b00, 16'd0, 1'b1);
    ready_mode = READY_LOW;
    tdc_idle(1);

    wait_cycle(pass_cycle[line[0]] + 1150);
    start_fifo_pass(line[1]);
    expect_fifo_pass(line[1]);
    wait_cycle(pass_cycle[line[1]] + 300);
    tdc_drive(2'b00, 16'd0, 1'b1);
    tdc_idle(1);

    wait_cycle(pass_cycle[line[1]] + 1150);
    start_fifo_pass(line[2]);
    wait_cycle(pass_cycle[line[2]] + 20);
    send_overflow(15 + dropped, 2, 8'd50, 0);
    expect_fifo_pass(line[2]);
    lost_2 = 2 * dropped;
    if (stopped_markers == 0) begin
      wait_cycle(pass_cycle[line[2]] + 300);
      tdc_drive(2'b00, 16'd0, 1'b1);
      tdc_idle(1);
    end else begin
      stop_with_markers(stopped_markers, lost_2);
      lost_2 += stopped_markers - 1;
    end
    marker_2 = cycle;
    if (refuse) begin
      refused_before = refused_seen;
      wait_cycle(pass_cycle[line[2]] + 1150);
      start_fifo_pass(refused_line);
      core_cycles(4);
      if (refused_seen != refused_before + 1)
        fail("the pass start with the queue full was not refused");
      wait_cycle(pass_cycle[refused_line] + 20);
    end

    // P0's records and P1's first go, then P2's marker waits with the FIFO drained
    ready_mode = READY_HIGH;
    wait_records(5, 2 * SCAN_BOUND);
    ready_mode = READY_LOW;
    core_cycles(100);
    if (stat_lost != 16'(lost_2))
      fail($sformatf("stat_lost %0d while P2's marker waits, expected %0d", stat_lost, lost_2));

    wait_cycle(pass_cycle[line[2]] + 1150);
    wait_cycle(marker_2 + 20);
    if (refuse)
      wait_cycle(pass_cycle[refused_line] + 1150);
    start_fifo_pass(line[3]);
    wait_cycle(pass_cycle[line[3]] + 20);
    send_overflow(25, 5, 8'd100, lost_2);
    expect_fifo_pass(line[3]);
    wait_cycle(marker_2 + 1150);
    tdc_drive(2'b00, 16'd0, 1'b1);
    tdc_idle(1);
    end_fifo_run(lost_2 + 20, int'(refuse), 4 * SCAN_BOUND);
  endtask

  task automatic test_fifo_stop();
    fifo_clock_stop(1'b0, 5);
    fifo_clock_stop(1'b1, 14);
    fifo_clock_stop(1'b0, 14);
    fifo_clock_stop(1'b1, 5);
    fifo_overflow(20, 0, 1'b1);
    fifo_overflow(60, 0, 1'b0);
    fifo_overflow(200, 0, 1'b0);
    fifo_overflow(600, 0, 1'b0);
    fifo_overflow(20, 20, 1'b0);
    fifo_overflow(32767, 0, 1'b0);
    test_fifo_release();
  endtask

  // FIFO AT A STALL RELEASE
  // The write side's free count is pessimistic by at most three entries (specification, Event FIFO),
  // so an entry is dropped only while at most four entries are free as of the last core_clk edge
  // before the tdc_clk edge that samples it. P0's records are held, so P1's marker waits in the head
  // register and P2's burst, both lanes on every tdc_clk edge, fills the FIFO behind it. The records
  // are then released: the sets swap on the second core_clk edge after the edge that ends the cycle
  // of P0's last record (specification, Pass control), and from that edge the read side takes one
  // entry a cycle while the burst goes on. The bench keeps the times of the edges, finds each
  // sampled entry's fate from stat_lost on the LOST_LATENCY-th core_clk edge after it (one drop
  // raises it by 2, and no two sampled edges share that core_clk edge), and replays the free count.
  // The release comes one core_clk cycle later in each round, which sweeps the phase of the clocks.
  localparam int RELEASE_ROUNDS = 11;
  localparam int RELEASE_AFTER = 60;   // tdc_clk edges of the burst after the swap
  localparam int RELEASE_BIN = 70;

  task automatic fifo_release(input int round);
    int          line [3];
    real         sample_time [$];
    real         core_time [$];
    logic [15:0] core_lost [$];
    bit          watching;
    bit          burst_on;
    int          swap_index;
    real         swap_time;
    int          written;
    int          dropped;
    int          dropped_free [17];   // drops by free count
    int          reads;
    int          edge_index;
    begin_fifo_run($sformatf("release_%0d", round));

    start_fifo_pass(line[0]);
    expect_fifo_pass(line[0]);
    wait_cycle(pass_cycle[line[0]] + 300);
    tdc_drive(2'b00, 16'd0, 1'b1);
    tdc_idle(1);
    wait_cycle(pass_cycle[line[0]] + 1140);
    ready_mode = READY_LOW;

    wait_cycle(pass_cycle[line[0]] + 1150);
    start_fifo_pass(line[1]);
    wait_cycle(pass_cycle[line[1]] + 20);
    for (int i = 0; i < 10; i++) begin
      tdc_drive(2'b11, 16'h1e1e, 1'b0);
      zone_counts[0][30]++;
      zone_counts[2][30]++;
    end
    tdc_sample();
    expect_fifo_pass(line[1]);
    wait_cycle(pass_cycle[line[1]] + 300);
    tdc_drive(2'b00, 16'd0, 1'b1);
    tdc_idle(1);

    wait_cycle(pass_cycle[line[1]] + 1150);
    start_fifo_pass(line[2]);
    wait_cycle(pass_cycle[line[2]] + 20);
    watching = 1'b1;
    burst_on = 1'b1;
    swap_time = -1.0;
    fork
      begin
        // the burst, until RELEASE_AFTER edges after the swap
        while (burst_on) begin
          tdc_drive(2'b11, 16'(RELEASE_BIN * 257), 1'b0);
          if (swap_time > 0.0 && $realtime > swap_time + RELEASE_AFTER * tdc_period)
            burst_on = 1'b0;
        end
        tdc_sample();
        repeat (LOST_LATENCY + 4) @(posedge core_clk);
        #1.0;
        watching = 1'b0;
      end
      begin
        while (watching) begin
          @(posedge tdc_clk);
          if (ev_valid == 2'b11)
            sample_time.push_back($realtime);
        end
      end
      begin
        while (watching) begin
          @(posedge core_clk);
          core_time.push_back($realtime);
          #0.5;
          core_lost.push_back(stat_lost);
        end
      end
      begin
        wait_cycle(pass_cycle[line[2]] + 100 + round);
        ready_mode = READY_HIGH;
        wait (rec_taken >= 4);
        @(posedge core_clk);
        @(posedge core_clk);
        swap_time = $realtime;
        if (rec_taken_time <= 0.0 || $realtime - rec_taken_time > 2.5 * core_period)
          fail("P0's last record not seen two core_clk edges before the swap");
      end
    join

    // Replays the burst. Memory is empty when it starts (P1's marker is in the head register).
    written = 0;
    dropped = 0;
    reads = 0;
    edge_index = 0;
    swap_index = -1;
    foreach (core_time[i])
      if (swap_index < 0 && core_time[i] > swap_time - 0.1 && core_time[i] < swap_time + 0.1)
        swap_index = i;
    if (swap_index < 0)
      fail("the swap edge is not among the core_clk edges seen");
    foreach (dropped_free[i]) dropped_free[i] = 0;
    foreach (sample_time[n]) begin
      int latency_index;
      int free;
      int step;
      // core_clk edges before this sample
      while (edge_index < core_time.size() && core_time[edge_index] < sample_time[n])
        edge_index++;
      reads = (swap_index >= 0 && edge_index > swap_index) ? edge_index - swap_index : 0;
      free = 16 - (written - reads);
      latency_index = edge_index + LOST_LATENCY - 1;
      if (latency_index < 1 || latency_index >= core_time.size()) begin
        fail($sformatf("sample at %0.3f ns: its drop edge is outside the record", sample_time[n]));
        break;
      end
      step = int'(core_lost[latency_index]) - int'(core_lost[latency_index - 1]);
      if (reads > 0 && written - reads < 3) begin
        fail($sformatf("sample at %0.3f ns: the replay's FIFO holds %0d entries, too few for a read each cycle",
                       sample_time[n], written - reads));
        break;
      end
      if (step == 0) begin
        if (free < 2)
          fail($sformatf("entry sampled at %0.3f ns written with %0d entries free", sample_time[n], free));
        written++;
        zone_counts[0][RELEASE_BIN]++;
        zone_counts[2][RELEASE_BIN]++;
      end else if (step == 2) begin
        dropped++;
        dropped_free[free]++;
        if (free >= 5)
          fail($sformatf("entry sampled at %0.3f ns dropped with %0d entries free (%0d read since the swap at %0.3f ns)",
                         sample_time[n], free, reads, swap_time));
      end else begin
        fail($sformatf("stat_lost stepped by %0d on the edge at %0.3f ns", step,
                       core_time[latency_index]));
      end
    end
    $display("case %s: %0d entries sampled, %0d written, %0d dropped (%0d, %0d, %0d with 2, 3, 4 free); swap at %0.3f ns",
             case_name, sample_time.size(), written, dropped, dropped_free[2], dropped_free[3],
             dropped_free[4], swap_time);
    expect_fifo_pass(line[2]);

    wait_cycle(pass_cycle[line[2]] + 310);
    tdc_drive(2'b00, 16'd0, 1'b1);
    tdc_idle(1);
    end_fifo_run(2 * dropped, 0, 3 * SCAN_BOUND);
  endtask

  task automatic test_fifo_release();
    for (int round = 0; round < RELEASE_ROUNDS; round++)
      fifo_release(round);
  endtask

  // WORKLOAD
  task automatic test_workload();
    load_case("workload");
    require_plain_case();
    measure_scan = 1'b1;
    check_idle_owed = 1'b1;
    run_case("workload", 0, -1, -1);
    if (scans_measured != pass_count)
      fail($sformatf("measured %0d of %0d scans", scans_measured, pass_count));
    $display("FIGURE scan_cycles %0d", scan_cycles_max);
  endtask

  // CLOSE MARKERS AND OVERFLOW
  task automatic test_close_markers();
    run_case("close_markers", 0, -1, -1);
    run_case("overflow", 0, -1, -1);
    test_fifo_fill();
  endtask

  // STOP
  // Waits for the records of every accepted pass, then for stat_idle, then holds the stop.
  task automatic finish_stop(input bit stop_clock);
    int waited;
    wait_records(4 * passes_accepted, 4 * SCAN_BOUND + 2000);
    waited = 0;
    while (!stat_idle) begin
      @(posedge core_clk);
      waited++;
      if (waited > 16) begin
        fail("stat_idle did not rise after the last owed record");
        break;
      end
    end
    if (stop_clock)
      stop_tdc();
    for (int i = 0; i < 400; i++) begin
      @(posedge core_clk);
      if (i % 97 == 13)
        bogus_request = 1'b1;
      if (!stat_idle) begin
        fail("stat_idle fell while the slice was stopped");
        break;
      end
    end
    if (stop_clock)
      start_tdc();
    core_cycles(8);

    // resume, then repeat the pass starts that the stop refused before any event follows them
    stream_hold = 1'b1;
    stop_cmd = 0;
    core_cycles(2);
    while (ignored_lines.size() > 0)
      ps_pending.push_front(ignored_lines.pop_back());
    while (ps_pending.size() > 0)
      @(posedge core_clk);
    core_cycles(QUIET_CORE);
    stream_hold = 1'b0;
  endtask

  task automatic test_stop();
    int point;
    load_case("workload");
    require_plain_case();
    if (pass_count < 10)
      fail("workload too short for the stop run");
    clear_stream_state();
    rec_expected = record_count;
    check_idle_owed = 1'b1;
    reset_slice(10);
    wait_ready(READY_LATEST + 10);
    stream_run = 1'b1;

    // stop with the pass start of line 2
    stop_at_line = 2;
    wait (stop_cmd != 0);
    finish_stop(1'b0);

    // stop as the marker of pass 3 reaches the pins, then stop tdc_clk
    wait (markers_sent == 4);
    @(posedge core_clk);
    stop_cmd = 1;
    finish_stop(1'b1);

    // stop in the middle of the scan of pass 5
    wait (markers_sent == 6);
    point = $urandom_range(700, 400);
    core_cycles(point);
    stop_cmd = 1;
    finish_stop(1'b0);

    // stop while a record of pass 7 waits for rec_ready
    wait (rec_taken >= 4 * 7);
    ready_mode = READY_LOW;
    while (!rec_valid)
      @(posedge core_clk);
    core_cycles(2);
    stop_cmd = 1;
    core_cycles(5);
    ready_mode = READY_HIGH;
    finish_stop(1'b0);

    wait_records(record_count, case_cycles());
    wait (stream_done);
    core_cycles(2 * SCAN_BOUND);
    check_counters(0, -1, -1);
    if (!stat_idle)
      fail("stat_idle low after the last pass");
    if (bogus_sent == 0)
      fail("no pass start was refused during the stops");
  endtask

  // BACKPRESSURE
  task automatic test_backpressure();
    load_case("workload");
    require_plain_case();
    clear_stream_state();
    rec_expected = record_count;
    check_idle_owed = 1'b1;
    ready_mode = READY_SHORT;
    reset_slice(10);
    wait_ready(READY_LATEST + 10);
    stream_run = 1'b1;

    // first half keeps the hand-over rule, so the FIFO never stalls and nothing is lost
    wait (markers_sent >= pass_count / 2);
    if (stat_lost != 16'd0)
      fail($sformatf("stat_lost %0d with records taken inside the rule", stat_lost));

    // long stretches with the stream held after each marker until the previous pass is out
    pause_after_marker = 1'b1;
    ready_mode = READY_LONG;
    wait_records(record_count, 2 * case_cycles() + 3000 * pass_count);
    wait (stream_done);
    ready_mode = READY_HIGH;
    core_cycles(2 * SCAN_BOUND);
    check_counters(0, -1, -1);
  endtask

  // RESETS
  task automatic restart_after_reset(input bit clock_stopped);
    real release_time;
    clear_stream_state();
    rec_expected = 4;
    release_time = $realtime;

    // early pass starts must be ignored while the banks clear
    fork
      begin
        for (int edge_number = 1; edge_number <= 5; edge_number++) begin
          @(posedge core_clk);
          if (edge_number % 2 == 1)
            bogus_request = 1'b1;
        end
        core_cycles($urandom_range(200, 20));
        bogus_request = 1'b1;
      end
    join_none

    // events from the first tdc_clk edge after release until shortly before ready
    junk_run = 1'b1;
    if (clock_stopped) begin
      #(40.0 + $urandom_range(100));
      start_tdc();
    end
    ps_pending.push_back(0);
    while ($realtime < release_time + (CLEAR_CYCLES - 12) * core_period)
      @(posedge core_clk);
    junk_run = 1'b0;
    wait_ready(READY_LATEST);

    // the pass start of line 0 goes out on the first ready edge, and events follow the ready synchroniser
    repeat (READY_TO_EVENTS) @(posedge tdc_clk);
    stream_run = 1'b1;
    wait_records(4, 3 * SCAN_BOUND + 2000);
    if (stat_lost != 16'd0)
      fail($sformatf("stat_lost %0d after events sent before ready", stat_lost));
    rec_expected = record_count;
  endtask

  task automatic test_resets();
    int kind;
    int word_target;
    real offset;
    load_case("workload");
    require_plain_case();
    check_idle_owed = 1'b1;
    reset_slice(10);
    restart_after_reset(1'b0);

    for (int iteration = 0; iteration < 26; iteration++) begin
      bit clock_stopped;
      clock_stopped = 1'b0;
      if (iteration < 16) begin
        // sweep across the crossing of one event word
        word_target = 4 + $urandom_range(30);
        wait (markers_sent >= 1 && event_words >= word_target);
        offset = (tdc_period - EVENT_DELAY) - 4.0 + 2.6 * iteration;
        #(offset);
      end else begin
        kind = iteration % 5;
        case (kind)
          0: begin
            // during the scan of pass 0
            core_cycles($urandom_range(1000, 20));
          end
          1: begin
            // while a record waits for rec_ready
            ready_mode = READY_LOW;
            while (!rec_valid)
              @(posedge core_clk);
            core_cycles($urandom_range(6));
            #(core_period * ($urandom_range(90) + 5) / 100.0);
          end
          2: begin
            // during the bank clear after a reset
            reset_slice(3);
            core_cycles($urandom_range(240, 5));
          end
          3: begin
            // with tdc_clk stopped through the release
            wait (markers_sent >= 1 && event_words >= 3);
            stop_tdc();
            clock_stopped = 1'b1;
          end
          default: begin
            // in the middle of accumulation of pass 1
            wait (markers_sent >= 1);
            core_cycles($urandom_range(900, 300));
            #(core_period * $urandom_range(99) / 100.0);
          end
        endcase
      end
      $display("%0.1f ns: reset %0d", $realtime, iteration);

      // a pass start while rst_n is low
      fork
        begin
          core_cycles(1);
          bogus_request = 1'b1;
        end
      join_none
      reset_slice(3);
      ready_mode = READY_HIGH;
      restart_after_reset(clock_stopped);
    end

    // early in the scan of pass 1, behind a closed gate, and released before the gate opens
    for (int iteration = 0; iteration < 3; iteration++) begin
      wait (markers_sent >= 2);
      core_cycles($urandom_range(180, 40));
      $display("%0.1f ns: reset behind the closed gate %0d", $realtime, iteration);
      frozen_reset();
      restart_after_reset(1'b0);
    end
    core_cycles(2 * SCAN_BOUND);
  endtask

  // Stops the slice as the top does, resets it while its gate is closed and opens the gate once
  // the reset has ended, as a SLICE_RESET written over a stop leaves it.
  task automatic frozen_reset();
    freeze_active = 1'b1;
    stream_hold = 1'b1;
    @(negedge core_raw);
    stop_cmd = 1;
    ready_force_low = 1'b1;
    core_cycles(STOP_TO_GATE);
    @(negedge core_raw);
    core_gate = 1'b0;
    #(50.0);
    reset_slice(4);
    #(50.0);
    @(negedge core_raw);
    core_gate = 1'b1;
    core_cycles(2);
    stop_cmd = 0;
    ready_force_low = 1'b0;
    freeze_active = 1'b0;
    ready_mode = READY_HIGH;
  endtask

  // REJOIN, MISSING MARKER AND NEAR RETURN
  // The reset before the case lands while a pass is open, so the stale entries ahead of the
  // first pass start must find no pass left over from before it.
  task automatic test_rejoin();
    clear_stream_state();
    rec_expected = 0;
    reset_slice(10);
    wait_ready(READY_LATEST + 10);
    bogus_request = 1'b1;
    core_cycles(40);
    run_case("rejoin", 0, -1, -1);
  endtask

  // The TDC group of pass 1 goes off after its events, and its clock stops for 3 us.
  task automatic test_missing_marker();
    load_case("missing_marker");
    fork
      begin
        wait (barrier_line >= 2 && idle_left > 500);
        stop_tdc();
        #(3000.0);
        start_tdc();
      end
    join_none
    run_loaded(0, -1, -1, 0);
  endtask

  task automatic test_near_return();
    run_case("near_return", 0, -1, -1);
  endtask

  // FREEZE
  // Stops the slice as the top does: stop_req rises and rec_ready falls in one cycle, the gate
  // closes 8 cycles later, and on restart the gate opens 2 cycles before stop_req falls. The
  // TDC group sends no events while the slice is stopped, but a marker may come.
  localparam int TDC_RUNNING = 0;
  localparam int TDC_MARKER = 1;
  localparam int TDC_STOPPED = 2;

  int freezes = 0;

  task automatic freeze_slice(input int tdc_mode, input real length);
    freeze_active = 1'b1;
    stream_hold = 1'b1;
    @(negedge core_raw);
    stop_cmd = 1;
    ready_force_low = 1'b1;
    core_cycles(STOP_TO_GATE);
    @(negedge core_raw);
    core_gate = 1'b0;
    $display("%0.1f ns: freeze %0d, tdc mode %0d, %0.0f ns", $realtime, freezes, tdc_mode, length);
    if (tdc_mode == TDC_MARKER)
      marker_release = 1'b1;
    if (tdc_mode == TDC_STOPPED)
      stop_tdc();
    #(length);
    if (marker_release)
      fail("the marker was not sent during the freeze");
    if (tdc_mode == TDC_STOPPED)
      start_tdc();
    @(negedge core_raw);
    core_gate = 1'b1;
    core_cycles(2);
    stop_cmd = 0;
    ready_force_low = 1'b0;
    freeze_active = 1'b0;

    // a pass start held back by the stop goes out before any event follows it
    while (ps_pending.size() > 0)
      @(posedge core_clk);
    core_cycles(QUIET_CORE);
    stream_hold = 1'b0;
    freezes++;
  endtask

  function automatic real freeze_length();
    return 200.0 + 10.0 * $urandom_range(600);
  endfunction

  task automatic test_freeze();
    load_case("workload");
    require_plain_case();
    clear_stream_state();
    rec_expected = record_count;
    check_idle_owed = 1'b1;
    reset_slice(10);

    // in the bank clear after reset, with tdc_clk running and then stopped
    core_cycles($urandom_range(120, 5));
    freeze_slice(TDC_RUNNING, freeze_length());
    core_cycles($urandom_range(60, 5));
    freeze_slice(TDC_STOPPED, freeze_length());
    wait_ready(READY_LATEST + 10);
    stream_run = 1'b1;

    // in the accumulation of pass 1
    wait (markers_sent >= 1);
    core_cycles($urandom_range(800, 300));
    freeze_slice(TDC_RUNNING, freeze_length());

    // in the scan of pass 2, with tdc_clk stopped
    wait (markers_sent >= 3);
    core_cycles($urandom_range(900, 100));
    freeze_slice(TDC_STOPPED, freeze_length());

    // the marker of pass 5 arrives while the slice is stopped
    wait (markers_sent >= 5);
    hold_at_marker = 1'b1;
    wait (at_marker);
    freeze_slice(TDC_MARKER, freeze_length());

    // a record of pass 5 is offered as the gate closes
    wait (rec_taken >= 4 * 5 + 1);
    ready_mode = READY_LOW;
    core_cycles(2);
    while (!rec_valid)
      @(posedge core_clk);
    freeze_slice(TDC_RUNNING, freeze_length());
    if (rec_taken != 4 * 5 + 1)
      fail($sformatf("%0d records taken across the freeze with rec_ready low", rec_taken));
    ready_mode = READY_HIGH;

    // random points to the end
    while (markers_sent < pass_count - 1) begin
      core_cycles($urandom_range(1500, 50));
      freeze_slice($urandom_range(1) == 0 ? TDC_RUNNING : TDC_STOPPED, freeze_length());
    end

    wait_records(record_count, case_cycles() + 2000 * freezes);
    wait (stream_done);
    core_cycles(2 * SCAN_BOUND);
    check_counters(0, -1, -1);
    if (!stat_idle)
      fail("stat_idle low after the last pass");
    $display("%0d freezes", freezes);
  endtask

  // TDC RESET RELEASE
  // The tdc_clk flops are released by rst_n itself while their gate is closed, and the gate
  // passes no edge before the third ungated edge after the release. The monitors below run in
  // every test. They reach inside the slice, which the sign-off builds of the bench do not allow,
  // so they are built only with HPU_SLICE_PROBES. A missing name then stops the build, and the
  // run without them fails.
`ifdef HPU_SLICE_PROBES
  int unsigned tdc_ungated_edges = 0;
  int          first_gated_edge = -1;
  int          gated_edges = 0;

  always @(posedge tdc_clk)
    if (rst_n)
      tdc_ungated_edges = tdc_ungated_edges + 1;

  always @(posedge rst_n) begin
    tdc_ungated_edges = 0;
    first_gated_edge = -1;
    #0.001;
    if (dut.u_event_fifo.tdc_rst_n !== 1'b1 || dut.u_tdc_enable_sync.rst_n !== 1'b1)
      fail("a tdc_clk flop is not released with rst_n");
  end

  always @(posedge dut.u_event_fifo.tdc_clk) begin
    #0.001;
    gated_edges++;
    if (!test_mode) begin
      if (!rst_n)
        fail("gated tdc_clk edge while rst_n is low");
      else if (tdc_ungated_edges < 3)
        fail($sformatf("gated tdc_clk edge on ungated edge %0d after the release",
                       tdc_ungated_edges));
      if (first_gated_edge < 0)
        first_gated_edge = int'(tdc_ungated_edges);
    end
  end

  task automatic test_tdc_reset();
    int edges_before;
    for (int iteration = 0; iteration < 24; iteration++) begin
      bit stopped;
      stopped = iteration % 3 == 2;
      #($urandom_range(8000) / 1000.0);
      reset_fall_time = $realtime;
      rst_n = 1'b0;
      if (stopped)
        stop_tdc();
      #(22.0 + $urandom_range(80000) / 1000.0);
      rst_n = 1'b1;
      #0.01;
      if (dut.u_event_fifo.tdc_rst_n !== 1'b1)
        fail("the FIFO's write side is still in reset after the release");
      if (stopped) begin
        #(20.0 + $urandom_range(200));
        if (first_gated_edge >= 0)
          fail("gated tdc_clk edge while tdc_clk is stopped");
        start_tdc();
      end
      repeat (5) @(posedge tdc_clk);
      #0.01;
      if (first_gated_edge < 3 || first_gated_edge > 4)
        fail($sformatf("the tdc_clk gate opened on ungated edge %0d, expected the third or fourth",
                       first_gated_edge));
      $display("%0.1f ns: release %0d (tdc_clk %s), first gated edge %0d", $realtime, iteration,
               stopped ? "stopped" : "running", first_gated_edge);
    end

    // test_mode holds the gate open, also in reset
    rst_n = 1'b0;
    test_mode = 1'b1;
    edges_before = gated_edges;
    repeat (4) @(posedge tdc_clk);
    #0.01;
    if (gated_edges - edges_before < 3)
      fail($sformatf("test_mode passed %0d of 4 tdc_clk edges in reset", gated_edges - edges_before));
    test_mode = 1'b0;
    #20.0;

    // and the slice works after all that
    run_case("rejoin", 0, -1, -1);
  endtask
`else
  task automatic test_tdc_reset();
    fail("tdc_reset needs the bench built with HPU_SLICE_PROBES");
  endtask
`endif

  // TEST SELECTION
  initial begin
    string name;
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 7.30;

    // the tdc clock drifts against core_clk in some runs, always slower so that marker spacing holds
    case (test)
      "stop": tdc_period = 8.05;
      "backpressure": tdc_period = 8.03;
      "resets": tdc_period = 8.07;
      "freeze": tdc_period = 8.04;
      "tdc_reset": tdc_period = 8.01;
      "edges": tdc_period = 8.02;
      default: tdc_period = 8.00;
    endcase
    clocks_set = 1'b1;
    $display("test %s: core_clk %0.3f ns, tdc_clk %0.3f ns", test, core_period, tdc_period);

    // POWER-UP RESET
    // A simulation that starts from random flop states applies an asynchronous reset only on its
    // falling edge or on a clock edge, and the gated tdc_clk flops see no clock in reset. A first
    // pulse from a high rst_n gives every reset net its falling edge before the test's own reset.
    // The outputs are judged only in the test's own reset.
    reset_fall_time = 1.0e9;
    rst_n = 1'b0;
    #(3 * core_period);
    rst_n = 1'b1;
    #(core_period);

    case (test)
      "workload": test_workload();
      "swap_hazard": run_case("swap_hazard", 0, -1, -1);
      "close_markers": test_close_markers();
      "edges": begin
        run_case("edges", 0, -1, -1);
        test_built_peaks();
      end
      "stop": test_stop();
      "backpressure": test_backpressure();
      "resets": test_resets();
      "rejoin": test_rejoin();
      "missing_marker": test_missing_marker();
      "near_return": test_near_return();
      "freeze": test_freeze();
      "tdc_reset": test_tdc_reset();
      "fifo_stop": test_fifo_stop();
      "fifo_release": test_fifo_release();  // also the last part of fifo_stop
      default: fail({"unknown test ", test});
    endcase

    $display("%0d passes taken, %0d refused with the queue full", taken_pulses, refused_seen);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

endmodule

`timescale 1ns/1ps

module hpu_top_tb;

  localparam int TAPS = hpu_pkg::TAPS;
  localparam int SLICES = 4;

  // CASE SIZES
  localparam int STREAM_WORDS = 1 << 18;
  localparam int MAX_PASSES = 1024;
  localparam int MAX_WORDS = 8192;
  localparam int EXPECT_LINES = 11;
  localparam int MAX_RING = 1024;

  // SPECIFICATION FIGURES
  localparam int PASS_SPACING = 1150;
  localparam int BAND_WORDS = 256;
  localparam int SOFT_RESET_CYCLES = 16;
  localparam int CLEAR_CYCLES = 256;
  localparam int ID_VALUE = 16'h4850;
  localparam real EVENT_DELAY = 1.6;    // inside the 0.8 to 3.6 ns window
  localparam real RING_DELAY = 10.0;    // inside the 20 ns input budget
  localparam real RING_PERIOD = 50.0;
  localparam real RING_QUIET = 250.0;   // no frame this soon after rst_n rises

  // A slice released from its soft reset is ready within this many cycles: synchronisers, bank
  // clear and margin.
  localparam int READY_CYCLES = CLEAR_CYCLES + 44;

  // REGISTERS
  localparam logic [5:0] REG_ID = 6'h00;
  localparam logic [5:0] REG_SLICE_RUN = 6'h01;
  localparam logic [5:0] REG_COMMIT = 6'h02;
  localparam logic [5:0] REG_SLICE_RESET = 6'h03;
  localparam logic [5:0] REG_TAP0 = 6'h04;
  localparam logic [5:0] REG_AMB_WINDOW = 6'h10;
  localparam logic [5:0] REG_THRESHOLD = 6'h11;
  localparam logic [5:0] REG_CONF_SHIFT = 6'h12;
  localparam logic [5:0] REG_STATUS = 6'h13;
  localparam logic [5:0] REG_LOST0 = 6'h14;
  localparam logic [5:0] REG_DISCARDED0 = 6'h18;
  localparam logic [5:0] REG_DROPPED = 6'h1C;
  localparam logic [5:0] REG_NODATA = 6'h1E;
  localparam logic [3:0] NODE = 4'd1;

  // STREAM COMMANDS
  localparam logic [5:0] CMD_RING = 6'd1;
  localparam logic [5:0] CMD_TDC_STOP = 6'd2;
  localparam logic [5:0] CMD_TDC_START = 6'd3;

  // OUTPUT READY PATTERNS
  localparam int READY_HIGH = 0;
  localparam int READY_MOSTLY = 1;
  localparam int READY_RANDOM = 2;
  localparam int READY_LOW = 3;

  // CLOCKS AND RESET
  logic       core_clk = 1'b0;
  logic       ring_clk = 1'b0;
  logic [3:0] tdc_raw = '0;
  logic [3:0] tdc_gate = '1;
  logic       rst_n = 1'b1;
  wire  [3:0] tdc_clk = tdc_raw & tdc_gate;

  real core_period = 7.30;
  real tdc_period [SLICES];
  real tdc_phase [SLICES];
  bit  clocks_set = 1'b0;

  // DUT PORTS
  logic [31:0] ev_word [SLICES];
  logic        pass_start = 1'b0;
  logic        pass_frame = 1'b0;
  logic [63:0] out_data;
  logic        out_valid;
  logic        out_frame_start;
  logic        out_line_end;
  logic        out_ready = 1'b0;
  logic        ring_in = 1'b0;
  logic        ring_out;
  logic [19:0] scan_out;

  hpu_top dut (
    .core_clk        (core_clk),
    .rst_n           (rst_n),
    .ring_clk        (ring_clk),
    .tdc_clk0        (tdc_clk[0]),
    .tdc_clk1        (tdc_clk[1]),
    .tdc_clk2        (tdc_clk[2]),
    .tdc_clk3        (tdc_clk[3]),
    .ev0_valid       (ev_word[0][19:18]),
    .ev0_zone        (ev_word[0][17:16]),
    .ev0_bin         (ev_word[0][15:0]),
    .ev0_pass_end    (ev_word[0][20]),
    .ev1_valid       (ev_word[1][19:18]),
    .ev1_zone        (ev_word[1][17:16]),
    .ev1_bin         (ev_word[1][15:0]),
    .ev1_pass_end    (ev_word[1][20]),
    .ev2_valid       (ev_word[2][19:18]),
    .ev2_zone        (ev_word[2][17:16]),
    .ev2_bin         (ev_word[2][15:0]),
    .ev2_pass_end    (ev_word[2][20]),
    .ev3_valid       (ev_word[3][19:18]),
    .ev3_zone        (ev_word[3][17:16]),
    .ev3_bin         (ev_word[3][15:0]),
    .ev3_pass_end    (ev_word[3][20]),
    .pass_start      (pass_start),
    .pass_frame      (pass_frame),
    .out_data        (out_data),
    .out_valid       (out_valid),
    .out_frame_start (out_frame_start),
    .out_line_end    (out_line_end),
    .out_ready       (out_ready),
    .ring_in         (ring_in),
    .ring_out        (ring_out),
    .test_mode       (1'b0),
    .scan_en         (1'b0),
    .scan_in         (20'd0),
    .scan_out        (scan_out)
  );

  // CASE DATA
  logic [31:0] stream0 [STREAM_WORDS];
  logic [31:0] stream1 [STREAM_WORDS];
  logic [31:0] stream2 [STREAM_WORDS];
  logic [31:0] stream3 [STREAM_WORDS];
  logic [7:0]  passes [MAX_PASSES];
  logic [47:0] ring_writes [MAX_RING];
  logic [67:0] expected_out [MAX_WORDS];
  logic [67:0] alternate_out [MAX_WORDS];    // also accepted where alternate_set
  bit          alternate_set [MAX_WORDS];
  bit          alternate_seen [MAX_WORDS];
  logic [31:0] expect_words [EXPECT_LINES];
  int          tagged_total [MAX_PASSES + 1];
  int          tagged_done [MAX_PASSES + 1];
  int          pass_count;
  int          ring_count;
  int          word_count;
  string       case_name;

  // RESULTS
  string test;
  int    errors = 0;

  function automatic void fail(input string message);
    errors++;
    $display("ERROR %0.1f ns [%s] %s", $realtime, test, message);
    if (errors >= 20) begin
      $display("BENCH FAIL (%0d errors)", errors);
      $finish;
    end
  endfunction

  // WATCHDOG
  real watchdog_ns = 3.0e6;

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
      core_clk = ~core_clk;
    end
  end

  initial begin
    wait (clocks_set);
    #(13.0);
    forever begin
      #(RING_PERIOD / 2.0);
      ring_clk = ~ring_clk;
    end
  end

  for (genvar k = 0; k < SLICES; k++) begin : g_tdc
    initial begin
      wait (clocks_set);
      #(tdc_phase[k]);
      forever begin
        #(tdc_period[k] / 2.0);
        tdc_raw[k] = ~tdc_raw[k];
      end
    end
  end

  // The gate only changes while the raw clock is low, so the slice never sees a short pulse.
  task automatic stop_tdc(input int k);
    @(negedge tdc_raw[k]);
    tdc_gate[k] = 1'b0;
    if (!run_landed[k])
      tdc_stopped_in_stop[k] = 1'b1;
  endtask

  task automatic start_tdc(input int k);
    @(negedge tdc_raw[k]);
    tdc_gate[k] = 1'b1;
  endtask

  // CORE SIDE STATE
  int unsigned cycle = 0;
  real         core_edge_time = 0.0;
  int unsigned since_release = 0;
  real         reset_fall_time = 0.0;
  int          ready_mode = READY_HIGH;
  int          low_left = 0;
  bit          frame_noise = 1'b0;         // pass_frame toggles without pass_start
  int          early_start_edge = 0;       // pass_start sampled on this edge after the release

  // pass sequencing
  bit          ps_request = 1'b0;
  bit          ps_early = 1'b0;            // a pass start that no slice can take
  int          ps_line = 0;
  int          sequence_epoch = 0;
  int          ps_hold = 0;
  int unsigned last_pass_cycle = 0;
  bit          spacing_from_reset = 1'b1;
  int          barrier_count = 0;          // pass starts given since the streams began
  int          passes_since_reset = 0;

  // slice control as the ring has set it
  logic [3:0]  run_landed = 4'hF;
  logic [3:0]  reset_landed = 4'h0;
  logic [3:0]  sending_blocked = 4'h0;     // the TDC group must send no events
  int          junk_steps [SLICES] = '{default: 0};  // random events while a reset ends
  real         release_time [SLICES];
  bit          relaxed = 1'b0;             // stop and membership checks off
  int          stop_count = 0;
  int          restart_count = 0;
  // Each stop ends as one of two kinds: the slice's tdc_clk kept running, with no events (a stream that
  // sends one while its slice is stopped fails the bench), or its tdc_clk was stopped during the stop.
  logic [3:0]  tdc_stopped_in_stop = 4'h0;
  int          stops_tdc_running = 0;
  int          stops_tdc_stopped = 0;

  // output
  bit          check_out = 1'b1;
  bit          check_full_band = 1'b0;
  int          out_taken = 0;
  int          out_limit = 0;
  bit          prev_valid = 1'b0;
  bit          prev_ready = 1'b0;
  logic [65:0] prev_word = '0;
  int unsigned last_word_cycle = 0;

  // TDC SIDE STATE
  bit          stream_run = 1'b0;
  int          stream_pos [SLICES];
  int          idle_left [SLICES];
  bit          stream_done [SLICES];
  int          barriers_seen [SLICES];
  bit          at_barrier [SLICES];
  int          markers_seen [SLICES];
  int          event_words [SLICES];
  int          late_marker_cycles [SLICES];  // idle cycles before each marker of column pair 7
  int          late_marker_done [SLICES];

  // RING STATE
  bit          ring_busy = 1'b0;
  bit          ring_cut_ok = 1'b0;
  int unsigned ring_epoch = 0;
  int unsigned posedge_epoch = 0;
  int          ring_since_release = 0;
  bit          ring_expect = 1'b0;
  int          ring_kind = 0;              // 0 compare, 1 read data, 2 free at the gate opening
  int          ring_drive_kind = 0;
  logic [15:0] ring_capture = '0;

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

  function automatic logic [31:0] stream_word(input int k, input int position);
    case (k)
      0: return stream0[position];
      1: return stream1[position];
      2: return stream2[position];
      default: return stream3[position];
    endcase
  endfunction

  task automatic stream_word_set(input int k, input int position, input logic [31:0] word);
    case (k)
      0: stream0[position] = word;
      1: stream1[position] = word;
      2: stream2[position] = word;
      default: stream3[position] = word;
    endcase
  endtask

  task automatic load_case(input string name);
    string dir;
    int    index;
    int    p;
    case_name = name;
    dir = {"tests/cases/top/", name};
    require_file({dir, "/stream0.hex"});
    require_file({dir, "/stream1.hex"});
    require_file({dir, "/stream2.hex"});
    require_file({dir, "/stream3.hex"});
    require_file({dir, "/passes.hex"});
    require_file({dir, "/ring.hex"});
    require_file({dir, "/out.hex"});
    require_file({dir, "/expect.hex"});
    foreach (stream0[i]) begin
      stream0[i] = 32'hFFFF_FFFF;
      stream1[i] = 32'hFFFF_FFFF;
      stream2[i] = 32'hFFFF_FFFF;
      stream3[i] = 32'hFFFF_FFFF;
    end
    foreach (ring_writes[i]) ring_writes[i] = 48'hFFFF_FFFF_FFFF;
    foreach (expect_words[i]) expect_words[i] = 32'hDEAD_0000;
    foreach (passes[i]) passes[i] = 8'hFF;
    $readmemh({dir, "/stream0.hex"}, stream0);
    $readmemh({dir, "/stream1.hex"}, stream1);
    $readmemh({dir, "/stream2.hex"}, stream2);
    $readmemh({dir, "/stream3.hex"}, stream3);
    $readmemh({dir, "/passes.hex"}, passes);
    $readmemh({dir, "/ring.hex"}, ring_writes);
    $readmemh({dir, "/out.hex"}, expected_out);
    $readmemh({dir, "/expect.hex"}, expect_words);

    pass_count = 0;
    while (pass_count < MAX_PASSES && passes[pass_count] != 8'hFF)
      pass_count++;
    ring_count = 0;
    while (ring_count < MAX_RING && ring_writes[ring_count] != 48'hFFFF_FFFF_FFFF)
      ring_count++;
    word_count = int'(expect_words[0]);
    if (expect_words[EXPECT_LINES - 1] == 32'hDEAD_0000 || word_count > MAX_WORDS || pass_count == 0) begin
      $display("ERROR case %s cannot be read", name);
      $display("BENCH FAIL");
      $finish;
    end

    // tagged writes land before the pass start that their line names
    foreach (tagged_total[i]) begin
      tagged_total[i] = 0;
      tagged_done[i] = 0;
    end
    for (int i = 0; i < ring_count; i++) begin
      p = int'(ring_writes[i][47:32]);
      if (p > pass_count) begin
        $display("ERROR case %s: ring write %0d for pass %0d", name, i, p);
        $display("BENCH FAIL");
        $finish;
      end
      if (ring_writes[i][23:16] != 8'd0)
        tagged_total[p]++;
    end

    // every case starts a frame and covers whole bands in order
    index = 191;
    for (p = 0; p < pass_count; p++) begin
      index = (passes[p][0] || index == 191) ? 0 : index + 1;
      if (index != p % 192) begin
        $display("ERROR case %s: pass %0d has index %0d", name, p, index);
        $display("BENCH FAIL");
        $finish;
      end
    end
    if (pass_count % 8 != 0 || word_count > BAND_WORDS * pass_count / 8 || word_count % BAND_WORDS != 0) begin
      $display("ERROR case %s: %0d passes and %0d words are not whole bands", name, pass_count,
               word_count);
      $display("BENCH FAIL");
      $finish;
    end
    $display("case %s: %0d passes, %0d ring writes, %0d output words", name, pass_count,
             ring_count, word_count);
  endtask

  function automatic string word_text(input logic [67:0] word);
    return $sformatf("frame %0d line %0d data %h", word[65], word[64], word[63:0]);
  endfunction

  // Slices that a pass start reaches, as the ring writes have landed.
  function automatic logic [3:0] slices_taking_pass();
    logic [3:0] ready;
    for (int k = 0; k < SLICES; k++)
      ready[k] = $realtime >= release_time[k] + READY_CYCLES * core_period;
    return run_landed & ~reset_landed & ready;
  endfunction

  // CORE CLOCK PROCESS
  always @(posedge core_clk) begin
    logic [67:0] word;
    bit          ready_next;

    cycle = cycle + 1;
    core_edge_time = $realtime;
    word = {2'b00, out_frame_start, out_line_end, out_data};

    // RESET STATE
    if (!rst_n) begin
      since_release = 0;
      if (out_valid && $realtime > reset_fall_time)
        fail("out_valid high in reset");
    end else begin
      since_release = since_release + 1;
    end

    // OUTPUT STREAM
    if (rst_n && prev_valid && !prev_ready) begin
      if (!out_valid)
        fail("out_valid withdrawn before the word was taken");
      else if (word[65:0] != prev_word)
        fail("output word or marks changed while the word waited");
    end
    if (rst_n && out_valid && check_full_band && passes_since_reset < 8)
      fail($sformatf("output word after only %0d passes since reset", passes_since_reset));
    if (rst_n && out_valid && out_ready) begin
      if (check_out) begin
        if (out_taken >= out_limit)
          fail($sformatf("unexpected output word %s", word_text(word)));
        else if (word !== expected_out[out_taken] && alternate_set[out_taken] && word === alternate_out[out_taken])
          alternate_seen[out_taken] = 1'b1;
        else if (word !== expected_out[out_taken])
          fail($sformatf("word %0d (band %0d, row %0d, column %0d, half %0d) of case %s:\n  got      %s\n  expected %s",
                         out_taken, out_taken / BAND_WORDS, 2 * (out_taken / BAND_WORDS) + (out_taken % BAND_WORDS) / 128,
                         (out_taken % 128) / 2, out_taken % 2, case_name, word_text(word),
                         word_text(expected_out[out_taken])));
      end
      out_taken++;
      last_word_cycle = since_release;
    end
    prev_valid = rst_n && out_valid;
    prev_ready = out_ready;
    prev_word = word[65:0];

    // PASS START
    pass_start <= 1'b0;
    pass_frame <= frame_noise ? 1'($urandom) : 1'b0;
    if (early_start_edge > 0 && rst_n && since_release == early_start_edge - 1) begin
      pass_start <= 1'b1;
      pass_frame <= 1'b0;
    end
    if (ps_request && ps_hold == 0 && rst_n
        && (spacing_from_reset || cycle >= last_pass_cycle + PASS_SPACING)) begin
      ps_request = 1'b0;
      spacing_from_reset = 1'b0;
      pass_start <= 1'b1;
      pass_frame <= passes[ps_line][0];
      last_pass_cycle = cycle;
      if (ps_early) begin
        ps_early = 1'b0;
      end else begin
        passes_since_reset++;
        if (!relaxed && slices_taking_pass() != passes[ps_line][7:4])
          fail($sformatf("bench: pass %0d reaches slices %h, the case sends it to %h", ps_line,
                         slices_taking_pass(), passes[ps_line][7:4]));
        barrier_count++;
      end
    end

    // OUTPUT READY
    case (ready_mode)
      READY_HIGH: ready_next = 1'b1;
      READY_LOW: ready_next = 1'b0;
      READY_MOSTLY: ready_next = $urandom_range(15) != 0;
      default: begin
        if (low_left > 0) begin
          low_left--;
          ready_next = 1'b0;
        end else if ($urandom_range(3) == 0) begin
          low_left = $urandom_range(40);
          ready_next = 1'b0;
        end else begin
          ready_next = 1'($urandom);
        end
      end
    endcase
    out_ready <= ready_next;
  end

  // TDC CLOCK PROCESSES
  task automatic stream_command(input int k, input logic [31:0] word);
    if (word[29:24] == CMD_RING)
      fork
        ring_trigger(word[7:0]);
      join_none
    else if (word[29:24] == CMD_TDC_STOP) begin
      // +keep_tdc_running ignores the stops, a bad input for the soak's count of stop kinds.
      if (!$test$plusargs("keep_tdc_running"))
        fork
          stop_tdc(k);
        join_none
    end
    else if (word[29:24] == CMD_TDC_START)
      fork
        start_tdc(k);
      join_none
    else
      fail($sformatf("stream %0d: unknown command word %h", k, word));
  endtask

  task automatic stream_step(input int k);
    logic [31:0] word;
    ev_word[k] = 32'd0;
    if (junk_steps[k] > 0) begin
      if (rst_n)
        junk_steps[k]--;
      ev_word[k] = {11'd0, 1'b0, 2'b11, 2'($urandom), 16'($urandom)};
      return;
    end
    if (!stream_run || stream_done[k])
      return;
    forever begin
      if (idle_left[k] > 0) begin
        idle_left[k]--;
        return;
      end

      word = stream_word(k, stream_pos[k]);
      if (word[31:30] == 2'b00 && word[20] && late_marker_cycles[k] > 0
          && markers_seen[k] % 8 == 7 && late_marker_done[k] != markers_seen[k]) begin
        late_marker_done[k] = markers_seen[k];
        idle_left[k] = late_marker_cycles[k];
        return;
      end
      case (word[31:30])
        2'b00: begin
          if (word[19:18] != 2'b00 && sending_blocked[k] && !relaxed)
            fail($sformatf("bench: stream %0d sends events while slice %0d is stopped", k, k));
          ev_word[k] = word;
          event_words[k]++;
          if (word[20]) begin
            markers_seen[k]++;
            event_words[k] = 0;
          end
          stream_pos[k]++;
          return;
        end
        2'b10: begin
          idle_left[k] = int'(word[15:0]);
          stream_pos[k]++;
        end
        2'b01: begin
          if (word[29:0] != 30'd0) begin
            stream_command(k, word);
            stream_pos[k]++;
          end else if (barrier_count > barriers_seen[k]) begin
            at_barrier[k] = 1'b0;
            barriers_seen[k]++;
            stream_pos[k]++;
          end else begin
            at_barrier[k] = 1'b1;
            return;
          end
        end
        default: begin
          stream_done[k] = 1'b1;
          return;
        end
      endcase
    end
  endtask

  for (genvar k = 0; k < SLICES; k++) begin : g_stream
    initial begin
      ev_word[k] = 32'd0;
      wait (clocks_set);
      forever begin
        @(posedge tdc_raw[k]);
        #(EVENT_DELAY);
        stream_step(k);
      end
    end
  end

  // RING
  // ring_out must repeat ring_in one ring_clk cycle later, apart from the data of a read of this
  // node. After rst_n rises the node's clock gate opens on the third ring_clk edge at the earliest,
  // so ring_out stays low over the first two edges and follows ring_in from the fourth.
  always @(negedge rst_n) begin
    ring_epoch++;
    ring_since_release = 0;
  end

  always @(posedge ring_clk) begin
    posedge_epoch = ring_epoch;
    if (!rst_n)
      ring_since_release = 0;
    else
      ring_since_release++;
    if (!rst_n || ring_since_release <= 2) begin
      ring_expect = 1'b0;
      ring_kind = 0;
    end else if (ring_since_release == 3) begin
      ring_expect = ring_in;
      ring_kind = 2;
    end else begin
      ring_expect = ring_in;
      ring_kind = ring_drive_kind;
    end
  end

  always @(negedge ring_clk) begin
    if (!rst_n || ring_epoch != posedge_epoch) begin
      if (ring_out !== 1'b0)
        fail("ring_out high while the ring node is in reset");
    end else if (ring_kind == 1) begin
      ring_capture = {ring_capture[14:0], ring_out};
    end else if (ring_kind == 2) begin
      if (ring_out !== 1'b0 && ring_out !== ring_expect)
        fail($sformatf("ring_out %b on the third edge after the release", ring_out));
    end else if (ring_out !== ring_expect) begin
      fail($sformatf("ring_out %0b, expected %0b (ring_clk edge %0d after the release)", ring_out,
                     ring_expect, ring_since_release));
    end
  end

  task automatic ring_lock();
    while (ring_busy)
      @(posedge ring_clk);
    ring_busy = 1'b1;
  endtask

  // A SLICE_RUN or SLICE_RESET write takes effect once its last data bit is in. A stop holds the
  // TDC group from then, a restart lets it go once the gate has opened again.
  task automatic note_landing(input logic [5:0] address, input logic [15:0] data);
    if (address == REG_SLICE_RUN) begin
      for (int k = 0; k < SLICES; k++) begin
        if (run_landed[k] && !data[k]) begin
          stop_count++;
          sending_blocked[k] = 1'b1;
        end
        if (!run_landed[k] && data[k]) begin
          restart_count++;
          if (tdc_stopped_in_stop[k])
            stops_tdc_stopped++;
          else
            stops_tdc_running++;
          tdc_stopped_in_stop[k] = 1'b0;
        end
      end
      run_landed = data[3:0];
      fork
        begin
          core_cycles(10);
          sending_blocked = sending_blocked & ~run_landed;
        end
      join_none
    end else if (address == REG_SLICE_RESET) begin
      for (int k = 0; k < SLICES; k++)
        if (reset_landed[k] && !data[k])
          release_time[k] = $realtime;
      reset_landed = data[3:0];
    end
  endtask

  // Sends one frame and returns the data seen on ring_out. A reset during the frame abandons it.
  task automatic ring_frame(input bit write, input logic [3:0] node, input logic [5:0] address,
                            input logic [15:0] data, output logic [15:0] read_data,
                            output bit done);
    logic [35:0] frame;
    int unsigned epoch;
    bit          read_here;
    frame = {1'b1, write, node, address, 8'd0, data};
    read_here = !write && node == NODE;
    epoch = ring_epoch;
    done = 1'b1;
    read_data = 16'd0;
    for (int i = 35; i >= -3; i--) begin
      @(posedge ring_clk);
      if (ring_epoch != epoch) begin
        done = 1'b0;
        return;
      end
      if (i == -1 && write && node == NODE)
        note_landing(address, data);
      #(RING_DELAY);
      if (ring_epoch != epoch) begin
        done = 1'b0;
        return;
      end
      ring_in = i >= 0 ? frame[i] : 1'b0;
      ring_drive_kind = (read_here && i >= 0 && i < 16) ? 1 : 0;
    end
    read_data = ring_capture;
  endtask

  // A frame cut by reset leaves the lock to the reset, which clears it.
  task automatic ring_unlock(input bit done);
    if (done)
      ring_busy = 1'b0;
  endtask

  task automatic reg_write(input logic [5:0] address, input logic [15:0] data);
    logic [15:0] unused;
    bit          done;
    ring_lock();
    ring_frame(1'b1, NODE, address, data, unused, done);
    ring_unlock(done);
    if (!done && !ring_cut_ok)
      fail($sformatf("ring write to 0x%02h cut by reset", address));
  endtask

  task automatic reg_read(input logic [5:0] address, output logic [15:0] data);
    bit done;
    ring_lock();
    ring_frame(1'b0, NODE, address, 16'd0, data, done);
    ring_unlock(done);
    if (!done && !ring_cut_ok)
      fail($sformatf("ring read of 0x%02h cut by reset", address));
  endtask

  task automatic reg_expect(input logic [5:0] address, input logic [15:0] value,
                            input logic [15:0] mask);
    logic [15:0] data;
    reg_read(address, data);
    if ((data & mask) != (value & mask))
      fail($sformatf("register 0x%02h reads 0x%04h, expected 0x%04h (mask 0x%04h)", address,
                     data, value, mask));
  endtask

  // Ring writes of a case that go before pass p. Tagged writes start from the streams instead.
  int ring_next = 0;

  task automatic case_writes(input int p, input bit read_back);
    while (ring_next < ring_count && int'(ring_writes[ring_next][47:32]) <= p) begin
      logic [5:0]  address;
      logic [15:0] data;
      address = ring_writes[ring_next][29:24];
      data = ring_writes[ring_next][15:0];
      if (ring_writes[ring_next][23:16] == 8'd0) begin
        reg_write(address, data);
        if (read_back && address >= REG_TAP0 && address <= REG_CONF_SHIFT)
          reg_expect(address, shadow_value(address, data), 16'hFFFF);
      end
      ring_next++;
    end
  endtask

  task automatic ring_trigger(input logic [7:0] tag);
    int epoch;
    int found;
    epoch = sequence_epoch;
    found = 0;
    for (int i = 0; i < ring_count; i++) begin
      if (ring_writes[i][23:16] == tag) begin
        reg_write(ring_writes[i][29:24], ring_writes[i][15:0]);
        if (epoch != sequence_epoch)
          return;
        tagged_done[int'(ring_writes[i][47:32])]++;
        found++;
      end
    end
    if (found == 0)
      fail($sformatf("case %s has no ring write of tag %0d", case_name, tag));
  endtask

  // What a shadow register reads after a write of data.
  function automatic logic [15:0] shadow_value(input logic [5:0] address, input logic [15:0] data);
    if (address >= REG_TAP0 && address < REG_TAP0 + 12)
      return (int'(address - REG_TAP0) < TAPS) ? {10'd0, data[5:0]} : 16'd0;
    if (address == REG_AMB_WINDOW)
      return {5'd0, data[10:0]};
    if (address == REG_CONF_SHIFT)
      return {12'd0, data[3:0]};
    return data;
  endfunction

  // SEQUENCING
  task automatic core_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic clear_streams();
    stream_run = 1'b0;
    for (int k = 0; k < SLICES; k++) begin
      stream_pos[k] = 0;
      idle_left[k] = 0;
      stream_done[k] = 1'b0;
      barriers_seen[k] = 0;
      at_barrier[k] = 1'b0;
      markers_seen[k] = 0;
      event_words[k] = 0;
      late_marker_cycles[k] = 0;
      late_marker_done[k] = -1;
      release_time[k] = -1.0e9;
    end
    tdc_gate = 4'hF;
    barrier_count = 0;
    ring_next = 0;
    out_taken = 0;
    run_landed = 4'hF;
    reset_landed = 4'h0;
    sending_blocked = 4'h0;
    relaxed = 1'b0;
    check_out = 1'b1;
    stop_count = 0;
    restart_count = 0;
    tdc_stopped_in_stop = 4'h0;
    stops_tdc_running = 0;
    stops_tdc_stopped = 0;
    foreach (tagged_done[i]) tagged_done[i] = 0;
    foreach (alternate_set[i]) begin
      alternate_set[i] = 1'b0;
      alternate_seen[i] = 1'b0;
    end
  endtask

  function automatic bit streams_at(input int p);
    for (int k = 0; k < SLICES; k++)
      if (!(stream_done[k] || (at_barrier[k] && barriers_seen[k] == p)))
        return 1'b0;
    return 1'b1;
  endfunction

  // Waits until the tagged writes for pass p have landed.
  task automatic wait_tagged(input int p, input int epoch);
    int waited;
    waited = 0;
    while (tagged_done[p] < tagged_total[p]) begin
      @(posedge core_clk);
      if (epoch != sequence_epoch)
        return;
      waited++;
      if (waited > 4 * PASS_SPACING) begin
        fail($sformatf("%0d of %0d stream-triggered ring writes for pass %0d done", tagged_done[p],
                       tagged_total[p], p));
        return;
      end
    end
  endtask

  // Gives pass p its ring writes and its pass start once every stream waits at its barrier.
  // A chip reset ends the sequence that was running.
  task automatic start_pass(input int p, input bit read_back, input int epoch);
    int waited;
    waited = 0;
    while (!streams_at(p)) begin
      @(posedge core_clk);
      if (epoch != sequence_epoch)
        return;
      waited++;
      if (waited > 20 * PASS_SPACING) begin
        fail($sformatf("streams never reached the start of pass %0d", p));
        return;
      end
    end
    wait_tagged(p, epoch);
    case_writes(p, read_back);

    // let the last write cross into core_clk
    core_cycles(30);
    if (epoch != sequence_epoch)
      return;
    ps_line = p;
    ps_request = 1'b1;
    while (ps_request)
      @(posedge core_clk);
  endtask

  task automatic run_passes(input int first, input int last, input bit read_back);
    int epoch;
    epoch = sequence_epoch;
    for (int p = first; p <= last; p++) begin
      if (epoch != sequence_epoch)
        return;
      start_pass(p, read_back, epoch);
    end
  endtask

  task automatic wait_output(input int count, input int limit);
    int waited;
    waited = 0;
    while (out_taken < count) begin
      @(posedge core_clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("case %s: %0d of %0d output words after %0d cycles", case_name,
                       out_taken, count, limit));
        return;
      end
    end
  endtask

  task automatic chip_reset(input int length);
    sequence_epoch++;
    reset_fall_time = $realtime;
    rst_n = 1'b0;
    ring_in = 1'b0;
    ring_drive_kind = 0;
    ring_busy = 1'b0;
    ps_request = 1'b0;
    ps_early = 1'b0;
    run_landed = 4'hF;
    reset_landed = 4'h0;
    sending_blocked = 4'h0;
    #(length * core_period);
    rst_n = 1'b1;
  endtask

  // Starts a case from reset: streams at their first barrier, output checked from its first word.
  task automatic begin_case(input string name);
    load_case(name);
    clear_streams();
    out_limit = word_count;
    chip_reset(10);
    spacing_from_reset = 1'b1;
    passes_since_reset = 0;
    #(RING_QUIET);
    stream_run = 1'b1;
  endtask

  // Output words, DROPPED, NODATA and the slice counters against the case.
  task automatic finish_case();
    wait_tagged(pass_count, sequence_epoch);
    wait_output(word_count, 6 * PASS_SPACING + 4 * BAND_WORDS * 50);
    for (int k = 0; k < SLICES; k++)
      if (!stream_done[k])
        fail($sformatf("stream %0d did not reach its end", k));
    core_cycles(2 * PASS_SPACING);
    if (out_taken != word_count)
      fail($sformatf("case %s: %0d output words, expected %0d", case_name, out_taken, word_count));
    reg_expect(REG_DROPPED, 16'(expect_words[1]), 16'hFFFF);
    reg_expect(REG_NODATA, 16'(expect_words[2]), 16'hFFFF);
    for (int k = 0; k < SLICES; k++) begin
      reg_expect(6'(REG_LOST0 + k), 16'(expect_words[3 + k]), 16'hFFFF);
      reg_expect(6'(REG_DISCARDED0 + k), 16'(expect_words[7 + k]), 16'hFFFF);
    end
    $display("case %s: %0d words checked, DROPPED %0d, NODATA %0d", case_name, out_taken,
             expect_words[1], expect_words[2]);
  endtask

  task automatic check_slice_counters_zero();
    for (int k = 0; k < SLICES; k++) begin
      reg_expect(6'(REG_LOST0 + k), 16'd0, 16'hFFFF);
      reg_expect(6'(REG_DISCARDED0 + k), 16'd0, 16'hFFFF);
    end
  endtask

  // WORKLOAD
  task automatic test_workload();
    begin_case("workload");
    ready_mode = READY_MOSTLY;
    run_passes(0, pass_count - 1, 1'b0);
    finish_case();
  endtask

  // RASTER
  task automatic test_raster();
    // The top's core_clk flops are released on the third edge after rst_n rises, so a pass start
    // sampled on that edge is not taken. Taken, it would move every record of the case by a pass.
    early_start_edge = 3;
    begin_case("raster");
    early_start_edge = 0;
    frame_noise = 1'b1;

    // Slice 0 closes the last pass of every band well after the others, so its receiver sees
    // the end of the band last, and the record of zone slot 2 must not end the band early.
    late_marker_cycles[0] = 400;

    // Band 0 stays undrained until the records of pass 16 have waited in the receivers and in
    // the slices for most of a scan. The start of pass 18 is held, so marker 17 comes after
    // that wait and the FIFOs never stall.
    ready_mode = READY_LOW;
    fork
      begin
        wait (barrier_count >= 18);
        ps_hold++;
        wait (markers_seen[2] >= 17);
        core_cycles(1000);
        if (out_taken != 0)
          fail("output words taken while out_ready was low");
        ready_mode = READY_RANDOM;
        wait (out_taken >= BAND_WORDS);
        core_cycles(300);
        ps_hold--;
      end
    join_none

    run_passes(0, pass_count - 1, 1'b0);
    finish_case();
  endtask

  // STALLED OUTPUT
  // out_ready stays low from the reset until band 4 has started. Bands 0 and 1 hold both line
  // buffers, bands 2 and 3 wait for one, and the first pass of band 4 abandons band 2. Every
  // slice is held in soft reset from pass 8 on, so bands 1, 3 and 4 are sent as no-data records.
  task automatic test_stall();
    begin_case("stall");
    ready_mode = READY_LOW;
    fork
      begin
        wait (barrier_count >= 33);
        core_cycles(100);
        if (out_taken != 0)
          fail("output words taken while out_ready was low");
        ready_mode = READY_MOSTLY;
      end
    join_none
    run_passes(0, pass_count - 1, 1'b0);

    // band 4 closes at the start of pass 39, before the streams have sent its marker
    while (!(stream_done[0] && stream_done[1] && stream_done[2] && stream_done[3]))
      @(posedge core_clk);
    finish_case();
    reg_expect(REG_SLICE_RESET, 16'h000F, 16'hFFFF);
    reg_expect(REG_STATUS, 16'h00F0, 16'hFFFF);
  endtask

  // COMMIT AND REGISTER READS
  task automatic test_commit();
    logic [15:0] data;
    begin_case("commit");
    ready_mode = READY_MOSTLY;

    // reset values and the register map
    reg_expect(REG_ID, ID_VALUE, 16'hFFFF);
    reg_expect(REG_SLICE_RUN, 16'h000F, 16'hFFFF);
    reg_expect(REG_SLICE_RESET, 16'h0000, 16'hFFFF);
    for (int t = 0; t < 12; t++)
      reg_expect(6'(REG_TAP0 + t), 16'd0, 16'hFFFF);
    reg_expect(REG_AMB_WINDOW, 16'd0, 16'hFFFF);
    reg_expect(REG_THRESHOLD, 16'd0, 16'hFFFF);
    reg_expect(REG_CONF_SHIFT, 16'd0, 16'hFFFF);
    reg_expect(REG_STATUS, 16'h0FFF, 16'hFFFF);
    reg_expect(REG_DROPPED, 16'd0, 16'hFFFF);
    reg_expect(REG_NODATA, 16'd0, 16'hFFFF);
    check_slice_counters_zero();
    reg_expect(6'h1D, 16'd0, 16'hFFFF);
    reg_expect(6'h1F, 16'd0, 16'hFFFF);
    reg_expect(6'h3F, 16'd0, 16'hFFFF);
    reg_expect(REG_COMMIT, 16'd0, 16'hFFFF);

    // shadow registers keep only their bits, read-only and unused addresses ignore writes
    for (int t = 0; t < 12; t++) begin
      reg_write(6'(REG_TAP0 + t), 16'hFFC0 | 16'(t + 17));
      reg_expect(6'(REG_TAP0 + t), shadow_value(6'(REG_TAP0 + t), 16'hFFC0 | 16'(t + 17)),
                 16'hFFFF);
    end
    reg_write(REG_AMB_WINDOW, 16'hFDA5);
    reg_expect(REG_AMB_WINDOW, 16'h05A5, 16'hFFFF);
    reg_write(REG_THRESHOLD, 16'hBEEF);
    reg_expect(REG_THRESHOLD, 16'hBEEF, 16'hFFFF);
    reg_write(REG_CONF_SHIFT, 16'hFFF9);
    reg_expect(REG_CONF_SHIFT, 16'h0009, 16'hFFFF);
    reg_write(REG_ID, 16'h1234);
    reg_expect(REG_ID, ID_VALUE, 16'hFFFF);
    reg_write(REG_STATUS, 16'h0000);
    reg_write(REG_NODATA, 16'h0055);
    reg_expect(REG_NODATA, 16'd0, 16'hFFFF);
    reg_write(6'h1D, 16'hFFFF);
    reg_expect(6'h1D, 16'd0, 16'hFFFF);
    reg_write(6'h1F, 16'hFFFF);
    reg_expect(6'h1F, 16'd0, 16'hFFFF);

    // SLICE_RESET keeps bits 3:0. Slices 0 and 2 held in soft reset are not ready and not idle,
    // their gates stay open and their counters read 0. They are ready again within the clear.
    reg_write(REG_SLICE_RESET, 16'hFFF5);
    reg_expect(REG_SLICE_RESET, 16'h0005, 16'hFFFF);
    reg_expect(REG_STATUS, 16'h0AFA, 16'hFFFF);
    reg_expect(REG_LOST0, 16'd0, 16'hFFFF);
    reg_write(REG_SLICE_RESET, 16'h0000);
    reg_expect(REG_SLICE_RESET, 16'h0000, 16'hFFFF);
    core_cycles(READY_CYCLES);
    reg_expect(REG_STATUS, 16'h0FFF, 16'hFFFF);

    // frames for other nodes pass unchanged and change nothing here
    begin
      bit done;
      ring_lock();
      ring_frame(1'b1, 4'd2, REG_SLICE_RUN, 16'h0000, data, done);
      ring_frame(1'b0, 4'd0, REG_ID, 16'hA5C3, data, done);
      ring_frame(1'b1, 4'd15, REG_THRESHOLD, 16'h0001, data, done);
      ring_frame(1'b1, 4'd3, REG_SLICE_RESET, 16'h000F, data, done);
      ring_unlock(done);
    end
    reg_expect(REG_SLICE_RUN, 16'h000F, 16'hFFFF);
    reg_expect(REG_SLICE_RESET, 16'h0000, 16'hFFFF);
    reg_expect(REG_THRESHOLD, 16'hBEEF, 16'hFFFF);

    // the case overwrites every shadow register before its first commit
    run_passes(0, pass_count - 1, 1'b1);
    reg_expect(REG_ID, ID_VALUE, 16'hFFFF);
    reg_expect(REG_COMMIT, 16'd0, 16'hFFFF);
    finish_case();
    reg_expect(REG_STATUS, 16'h0FFF, 16'hFFFF);
  endtask

  // CASES WITH STOPS AND SOFT RESETS
  // The streams trigger the SLICE_RUN and SLICE_RESET writes and the tdc_clk stops, and the
  // case holds the records, no-data records and counters that follow.
  task automatic test_stop_case(input string name);
    begin_case(name);
    ready_mode = READY_MOSTLY;
    run_passes(0, pass_count - 1, 1'b0);
    finish_case();
    reg_expect(REG_SLICE_RUN, 16'h000F, 16'hFFFF);
    reg_expect(REG_SLICE_RESET, 16'h0000, 16'hFFFF);
    reg_expect(REG_STATUS, 16'h0FFF, 16'hFFFF);
    $display("case %s: %0d stops, %0d restarts", name, stop_count, restart_count);
`ifdef HPU_TB_INTERNAL
    $display("case %s: %0d stops met a record on offer", name, handshake_stops);
`endif
  endtask

  // RESTART AGAINST A PASS START
  // One SLICE_RUN write stops slice 1 and restarts slices 2 and 3, and a single pass start is swept
  // across it in steps of one core_clk cycle, from a chip reset each time. The stop acts from the
  // cycle in which the write lands, and the restart lowers stop_req 2 cycles after it opens the gate,
  // so exactly two steps reach none of the three, and the two restarted slices take the same passes.
  // A slice that took the pass holds it open, since no marker follows, and reads as not idle.
  localparam int RESTART_FIRST = 5;
  localparam int RESTART_LAST = 12;

  // Waits for a ring_clk edge at one fixed phase against core_clk, so that every step sees the same
  // crossing of the write into core_clk. The two periods repeat their phases every 3.65 us.
  task automatic align_ring();
    real phase;
    for (int edges = 0; edges < 200; edges++) begin
      @(posedge ring_clk);
      phase = $realtime - core_edge_time;
      if (phase >= 3.0 && phase < 3.1)
        return;
    end
    fail("ring_clk never met its phase against core_clk");
  endtask

  task automatic test_restart();
    logic [15:0] status;
    logic [3:0]  took;
    bit          stop_seen = 1'b0;
    bit          restart_seen = 1'b0;
    int          last_stopped = -1;
    int          first_restarted = -1;

    case_name = "restart";
    passes[0] = 8'h01;
    ready_mode = READY_HIGH;
    for (int step = RESTART_FIRST; step <= RESTART_LAST; step++) begin
      clear_streams();
      out_limit = 0;
      chip_reset(3);
      spacing_from_reset = 1'b1;
      #(RING_QUIET);
      core_cycles(READY_CYCLES);
      reg_write(REG_SLICE_RUN, 16'h0003);
      align_ring();
      fork
        reg_write(REG_SLICE_RUN, 16'h000D);
        begin
          // the write's last data bit is sampled on the 37th ring_clk edge from here
          repeat (36) @(posedge ring_clk);
          repeat (step) @(posedge core_clk);
          #(1.0);
          ps_line = 0;
          ps_early = 1'b1;
          ps_request = 1'b1;
        end
      join

      // with every slice running again, STATUS shows which slices hold the pass
      reg_write(REG_SLICE_RUN, 16'h000F);
      reg_read(REG_STATUS, status);
      took = ~status[11:8];
      $display("restart step %0d: STATUS 0x%04h", step, status);
      if (status[7:0] != 8'hFF || !took[0])
        fail($sformatf("restart step %0d: STATUS 0x%04h, expected every slice ready and open and slice 0 busy",
                       step, status));
      if (took[2] != took[3])
        fail($sformatf("restart step %0d: slices 2 and 3 were restarted together, and only slice %0d took the pass",
                       step, took[2] ? 2 : 3));

      // slice 1 takes the early steps and slice 3 the late ones, never both
      if ((took[1] && (stop_seen || took[3])) || (!took[3] && restart_seen))
        fail($sformatf("restart step %0d: slices %b took the pass, out of order", step, took));
      stop_seen = stop_seen || !took[1];
      restart_seen = restart_seen || took[3];
      if (took[1])
        last_stopped = step;
      if (took[3] && first_restarted < 0)
        first_restarted = step;
    end

    if (last_stopped < 0 || first_restarted < 0 || !stop_seen)
      fail($sformatf("restart: the sweep missed the write (last step to slice 1 %0d, first to slice 3 %0d)",
                     last_stopped, first_restarted));
    else if (first_restarted - last_stopped != 3)
      fail($sformatf("restart: %0d steps reached no slice between the stop and the restart, expected 2",
                     first_restarted - last_stopped - 1));
  endtask

  // TWO SLICES IN STEP
  // Slices 2 and 3 get one marker each on the same tdc_clk, and one SLICE_RUN write stops both in the
  // middle of the scan and the next restarts both. Each gate closes 8 cycles after its stop_req, so the
  // two slices stay in step and end the pass in the same cycle. A STATUS read is swept across that
  // cycle, one core_clk cycle a step, and must never find one of them idle and the other busy.
  localparam int STEP_PASSES = 8;
  localparam int STEP_READ_EDGE = 196;   // ring_clk edges from the aligned edge to the STATUS read

  task automatic test_lockstep();
    logic [15:0] status;
    bit          idle_seen = 1'b0;
    bit          busy_seen = 1'b0;

    case_name = "lockstep";
    passes[0] = 8'hF1;
    ready_mode = READY_HIGH;
    for (int step = 0; step < STEP_PASSES; step++) begin
      clear_streams();
      out_limit = 0;

      // groups 2 and 3 send a marker 100 tdc_clk cycles after the pass start, groups 0 and 1 nothing
      stream_word_set(0, 0, 32'hC000_0000);
      stream_word_set(1, 0, 32'hC000_0000);
      for (int k = 2; k < SLICES; k++) begin
        stream_word_set(k, 0, 32'h4000_0000);
        stream_word_set(k, 1, 32'h8000_0064);
        stream_word_set(k, 2, 32'h0010_0000);
        stream_word_set(k, 3, 32'hC000_0000);
      end
      chip_reset(3);
      spacing_from_reset = 1'b1;
      #(RING_QUIET);
      core_cycles(READY_CYCLES);
      stream_run = 1'b1;
      align_ring();
      fork
        begin
          repeat (step) @(posedge core_clk);
          #(1.0);
          ps_line = 0;
          ps_early = 1'b0;
          ps_request = 1'b1;
        end
        begin
          repeat (40) @(posedge ring_clk);
          reg_write(REG_SLICE_RUN, 16'h0003);
          reg_write(REG_SLICE_RUN, 16'h000F);
        end
        begin
          repeat (STEP_READ_EDGE) @(posedge ring_clk);
          reg_read(REG_STATUS, status);
        end
      join
      $display("lockstep step %0d: STATUS 0x%04h", step, status);
      if (status[7:0] != 8'hFF)
        fail($sformatf("lockstep step %0d: STATUS 0x%04h with every slice running", step, status));
      if (status[10] != status[11])
        fail($sformatf("lockstep step %0d: slice %0d is idle and the other, stopped and restarted with it, is not",
                       step, status[10] ? 2 : 3));
      idle_seen = idle_seen || status[10];
      busy_seen = busy_seen || !status[10];
    end
    if (!idle_seen || !busy_seen)
      fail("lockstep: the STATUS reads missed the end of the pass");
  endtask

  // BENCH-BUILT PASSES
  // The two tests below build their streams and output words here, without a case. With tap H at 63,
  // every other tap 0 and bin 0 empty (the ambient window), a zone whose events all fall on one bin
  // has exactly one peak, at distance 64 * bin with intensity (63 * count) >> 6, and a zone without
  // events has none.
  localparam int MARKER_CYCLES = 400;   // tdc_clk cycles from a pass start to its marker
  int stream_fill [SLICES];

  function automatic int zone_bin(input int p, input int k, input int slot);
    return 20 + (p * 37 + k * 11 + slot * 53) % 200;
  endfunction

  function automatic int zone_count(input int p, input int k, input int slot);
    return 2 + (p + k + slot) % 4;
  endfunction

  function automatic logic [127:0] zone_record(input int row, input int column, input bit nodata,
                                               input int bin, input int count);
    logic [127:0] record;
    logic [15:0]  intensity;
    record = '0;
    record[127] = nodata;
    record[125:120] = 6'(row);
    record[119:114] = 6'(column);
    if (!nodata && count > 0) begin
      intensity = 16'((63 * count) >> 6);
      record[113:100] = 14'(64 * bin);
      record[99:84] = intensity;
      record[83:76] = intensity > 255 ? 8'd255 : intensity[7:0];
    end
    return record;
  endfunction

  function automatic logic [67:0] band_word(input int band, input int address, input logic [127:0] record);
    logic [63:0] data;
    data = address % 2 == 1 ? record[127:64] : record[63:0];
    return {2'b00, band == 0 && address == 0, address % 128 == 127, data};
  endfunction

  task automatic stream_put(input int k, input logic [31:0] word);
    stream_word_set(k, stream_fill[k], word);
    stream_fill[k]++;
  endtask

  // One pass of stream k: the pass-start barrier, 12 quiet cycles, the events of the four zone slots
  // when asked for, and the marker at MARKER_CYCLES.
  task automatic stream_pass(input int k, input int p, input bit events);
    int used;
    int longest;
    logic [31:0] word;
    stream_put(k, 32'h4000_0000);
    stream_put(k, 32'h8000_000C);
    used = 12;
    if (events) begin
      for (int zone = 0; zone < 2; zone++) begin
        longest = zone_count(p, k, zone) > zone_count(p, k, 2 + zone) ? zone_count(p, k, zone)
                                                                         : zone_count(p, k, 2 + zone);
        for (int i = 0; i < longest; i++) begin
          word = '0;
          word[18] = i < zone_count(p, k, zone);
          word[19] = i < zone_count(p, k, 2 + zone);
          word[16] = 1'(zone);
          word[17] = 1'(zone);
          word[7:0] = 8'(zone_bin(p, k, zone));
          word[15:8] = 8'(zone_bin(p, k, 2 + zone));
          stream_put(k, word);
          used++;
        end
      end
    end
    stream_put(k, 32'h8000_0000 | 32'(MARKER_CYCLES - used));
    stream_put(k, 32'h0010_0000);
  endtask

  // Reset, the filter set-up over the ring, and the streams let go at their first pass start.
  task automatic begin_built(input string name, input int passes_in_case, input int words);
    case_name = name;
    pass_count = passes_in_case;
    word_count = words;
    out_limit = words;
    ring_count = 0;
    foreach (tagged_total[i]) tagged_total[i] = 0;
    chip_reset(10);
    spacing_from_reset = 1'b1;
    passes_since_reset = 0;
    #(RING_QUIET);
    reg_write(6'(REG_TAP0 + TAPS / 2), 16'd63);
    reg_write(REG_COMMIT, 16'd1);
    core_cycles(READY_CYCLES);
    stream_run = 1'b1;
  endtask

  // STALE RECORDS OF A SLICE STOPPED OVER A FRAME
  // Band 4 with events in every group. Slice 0 is stopped by SLICE_RUN about 40 cycles after the start
  // of pass (4, 1), while it scans pass (4, 0), and stays stopped, with its markers still coming,
  // until pass (4, 2) of the next frame. It takes passes (4, 3) to (4, 7) of that frame. Band 4 of
  // the first frame closes when band 6 starts, so the records of (4, 0) that the slice had not handed
  // over and the four of (4, 1) come after it and are dropped: DROPPED is 8 less the records of
  // (4, 0) that came out. In band 4 of the second frame slice 0's zones of pairs 0 to 2 are no-data,
  // those of pairs 3 to 7 hold its own records, and no old record appears.
  localparam int STALE_BAND = 4;
  localparam int STALE_FIRST = 8 * STALE_BAND;            // pass (4, 0) of the first frame
  localparam int STALE_RESTART = 192 + 8 * STALE_BAND + 2; // pass (4, 2) of the second frame
  localparam int STALE_PASSES = 192 + 8 * STALE_BAND + 8;

  function automatic bit stale_has_events(input int k, input int p);
    return k != 0 || p <= STALE_FIRST || p > STALE_RESTART;
  endfunction

  task automatic test_stale_band();
    int          n_present;
    int          word_index;
    int          band;
    int          p;
    int          k;
    int          slot;
    int          frame_pass;
    logic [127:0] record;
    bit          nodata;
    bit          gap;
    logic [15:0] data;

    clear_streams();
    for (k = 0; k < SLICES; k++) begin
      stream_fill[k] = 0;
      for (p = 0; p < STALE_PASSES; p++)
        stream_pass(k, p, stale_has_events(k, p));
      stream_put(k, 32'hC000_0000);
    end
    for (p = 0; p < STALE_PASSES; p++) begin
      passes[p] = {p > STALE_FIRST + 1 && p <= STALE_RESTART ? 4'hE : 4'hF, 3'd0, p % 192 == 0};
    end

    // words of 24 + 5 bands, each zone from the pass that covered it
    word_index = 0;
    for (int frame_band = 0; frame_band < 24 + STALE_BAND + 1; frame_band++) begin
      band = frame_band % 24;
      for (int address = 0; address < BAND_WORDS; address++) begin
        int row_bit;
        int column;
        row_bit = address / 128;
        column = (address % 128) / 2;
        k = column / 16;
        slot = 2 * row_bit + column % 2;
        p = (frame_band / 24) * 192 + 8 * band + (column % 16) / 2;
        nodata = !stale_has_events(k, p);
        record = zone_record(2 * band + row_bit, column, nodata, zone_bin(p, k, slot), zone_count(p, k, slot));
        expected_out[word_index] = band_word(band, address, record);
        // the records of (4, 0) that slice 0 handed over before its stop, in zone slot order
        if (k == 0 && p == STALE_FIRST) begin
          alternate_out[word_index] = band_word(band, address, zone_record(2 * band + row_bit, column, 1'b1, 0, 0));
          alternate_set[word_index] = 1'b1;
        end
        word_index++;
      end
    end

    begin_built("stale_band", STALE_PASSES, word_index);
    ready_mode = READY_MOSTLY;
    fork
      begin
        wait (barrier_count >= STALE_FIRST + 1);
        // the write lands about 250 cycles after it starts, 40 after the start of pass (4, 1)
        wait (cycle >= last_pass_cycle + PASS_SPACING - 210);
        reg_write(REG_SLICE_RUN, 16'h000E);
        wait (barrier_count >= STALE_RESTART + 1);
        core_cycles(100);
        reg_write(REG_SLICE_RUN, 16'h000F);
      end
    join_none
    run_passes(0, pass_count - 1, 1'b0);
    wait_output(word_count, 4 * PASS_SPACING);
    core_cycles(2 * PASS_SPACING);
    if (out_taken != word_count)
      fail($sformatf("stale_band: %0d output words, expected %0d", out_taken, word_count));

    // slice 0's records of (4, 0) in band 4 of the first frame: a prefix in zone slot order
    n_present = 0;
    gap = 1'b0;
    for (slot = 0; slot < 4; slot++) begin
      word_index = BAND_WORDS * STALE_BAND + 128 * (slot / 2) + 2 * (slot % 2) + 1;
      if (alternate_seen[word_index]) begin
        gap = 1'b1;
      end else begin
        n_present++;
        if (gap)
          fail($sformatf("stale_band: zone slot %0d of pass (4, 0) came out after a no-data slot", slot));
      end
    end
    $display("stale_band: %0d records of pass (4, 0) left slice 0 before its stop", n_present);
    reg_expect(REG_DROPPED, 16'(8 - n_present), 16'hFFFF);
    reg_expect(REG_NODATA, 16'(780 - n_present), 16'hFFFF);
    for (k = 1; k < SLICES; k++) begin
      reg_expect(6'(REG_LOST0 + k), 16'd0, 16'hFFFF);
      reg_expect(6'(REG_DISCARDED0 + k), 16'd0, 16'hFFFF);
    end
    reg_expect(REG_STATUS, 16'h0FFF, 16'hFFFF);
  endtask

  // PASSES REFUSED BY FULL QUEUES
  // 24 passes, with markers only apart from pass 18 of slices 2 and 3, and out_ready low from the first
  // word of band 0 until 1,500 to 4,500 cycles after the start of pass 23, the last. Band 0 holds one
  // line buffer and band 1 the other, so the records of pass 16 wait in the receivers and every slice
  // holds passes 17 and 18 in its queue and refuses passes 19 to 23. Band 2 then holds the records of
  // passes 16 to 18, and its other zones are no-data. Once out_ready is high, band 0 drains in 256
  // cycles and band 2 takes its buffer. Each slice hands over the rest of pass 16 and scans passes 17
  // and 18, at most 1,100 cycles each, and band 2 closes and follows band 1, 256 cycles: 2,712 cycles,
  // 3,000 with margin.
  // Pass 18 of slices 2 and 3 carries a burst that overflows the event FIFO. The burst comes while the
  // marker of pass 17 waits in the head register for the records of pass 16, so the read side stands and
  // all 16 entries are free. The bench counts them down by the drop rules: an entry without a marker is
  // written with two free, the marker of pass 18 with one and without its events, and the markers of
  // passes 19 to 23, which all come before out_ready rises, find none. The records of pass 18 hold the
  // events written, LOST counts every dropped event and marker, and DISCARDED the markers that got in.
  localparam int REFUSED_PASSES = 24;
  localparam int REFUSED_FIRST = 19;
  localparam int REFUSED_BOUND = 3000;
  localparam int OVERFLOW_PASS = 18;
  localparam int FIFO_ENTRIES = 16;

  int overflow_count [SLICES][4];   // events written, by zone slot
  int overflow_lost [SLICES];
  int overflow_discarded [SLICES];

  // The burst alternates the zone bit. Slice 3's lane 1 drops 12 events, past the top bit of its
  // four-bit Gray count, and slice 2's lane 1 starts late.
  function automatic int overflow_entries(input int k);
    return k == 3 ? 27 : k == 2 ? 21 : 0;
  endfunction

  function automatic bit overflow_valid(input int k, input int lane, input int entry);
    if (k == 3)
      return lane == 1 || entry < 22;
    return lane == 0 || entry >= 4;
  endfunction

  // Stream k's pass 18 and the drop rules applied to it and to the markers after it.
  task automatic overflow_pass(input int k, input int p);
    int          free;
    int          slot;
    logic [31:0] word;
    stream_put(k, 32'h4000_0000);
    stream_put(k, 32'h8000_000C);
    for (slot = 0; slot < 4; slot++)
      overflow_count[k][slot] = 0;
    overflow_lost[k] = 0;
    overflow_discarded[k] = 0;
    free = FIFO_ENTRIES;

    // burst
    for (int entry = 0; entry < overflow_entries(k); entry++) begin
      word = '0;
      for (int lane = 0; lane < 2; lane++) begin
        slot = 2 * lane + entry % 2;
        word[18 + lane] = overflow_valid(k, lane, entry);
        word[16 + lane] = 1'(entry % 2);
        word[8 * lane +: 8] = 8'(zone_bin(p, k, slot));
        if (overflow_valid(k, lane, entry) && free >= 2)
          overflow_count[k][slot]++;
        else if (overflow_valid(k, lane, entry))
          overflow_lost[k]++;
      end
      stream_put(k, word);
      if (free >= 2)
        free--;
    end
    stream_put(k, 32'h8000_0000 | 32'(MARKER_CYCLES - 12 - overflow_entries(k)));

    // marker with an event in each lane
    word = 32'h001C_0000;
    word[7:0] = 8'(zone_bin(p, k, 0));
    word[15:8] = 8'(zone_bin(p, k, 2));
    stream_put(k, word);
    if (free >= 2) begin
      overflow_count[k][0]++;
      overflow_count[k][2]++;
    end else begin
      overflow_lost[k] += 2;
    end
    if (free >= 1)
      free--;
    else
      overflow_lost[k]++;

    // markers of the refused passes
    for (int refused = p + 1; refused < REFUSED_PASSES; refused++) begin
      if (free >= 1) begin
        free--;
        overflow_discarded[k]++;
      end else begin
        overflow_lost[k]++;
      end
    end
  endtask

  task automatic test_refused_pass();
    int          word_index;
    int          band;
    int          pair;
    int          column;
    int          k;
    int          slot;
    bit          nodata;
    int unsigned released;
    logic [127:0] record;

    clear_streams();
    for (k = 0; k < SLICES; k++) begin
      stream_fill[k] = 0;
      for (int p = 0; p < REFUSED_PASSES; p++) begin
        if (p == OVERFLOW_PASS && overflow_entries(k) > 0)
          overflow_pass(k, p);
        else
          stream_pass(k, p, 1'b0);
      end
      stream_put(k, 32'hC000_0000);
      if (overflow_entries(k) == 0) begin
        overflow_lost[k] = 0;
        overflow_discarded[k] = REFUSED_PASSES - REFUSED_FIRST;
      end
    end
    for (int p = 0; p < REFUSED_PASSES; p++)
      passes[p] = p == 0 ? 8'hF1 : 8'hF0;
    word_index = 0;
    for (band = 0; band < REFUSED_PASSES / 8; band++) begin
      for (int address = 0; address < BAND_WORDS; address++) begin
        column = (address % 128) / 2;
        pair = (column % 16) / 2;
        k = column / 16;
        slot = 2 * (address / 128) + column % 2;
        nodata = 8 * band + pair >= REFUSED_FIRST;
        if (8 * band + pair == OVERFLOW_PASS && overflow_entries(k) > 0)
          record = zone_record(2 * band + address / 128, column, 1'b0, zone_bin(OVERFLOW_PASS, k, slot),
                               overflow_count[k][slot]);
        else
          record = zone_record(2 * band + address / 128, column, nodata, 0, 0);
        expected_out[word_index] = band_word(band, address, record);
        word_index++;
      end
    end
    for (k = 2; k < SLICES; k++)
      $display("refused_pass: slice %0d writes %0d, %0d, %0d and %0d events of pass %0d and loses %0d", k,
               overflow_count[k][0], overflow_count[k][1], overflow_count[k][2], overflow_count[k][3],
               OVERFLOW_PASS, overflow_lost[k]);

    begin_built("refused_pass", REFUSED_PASSES, word_index);
    ready_mode = READY_LOW;
    run_passes(0, pass_count - 1, 1'b0);
    core_cycles($urandom_range(4500, 1500));
    if (out_taken != 0 || !out_valid)
      fail($sformatf("refused_pass: %0d words taken and out_valid %0b while out_ready was low", out_taken, out_valid));
    ready_mode = READY_HIGH;
    released = cycle;
    wait_output(word_count, REFUSED_BOUND);
    $display("refused_pass: band 2 out %0d cycles after out_ready rose", cycle - released);
    core_cycles(2 * PASS_SPACING);
    if (out_taken != word_count)
      fail($sformatf("refused_pass: %0d output words, expected %0d", out_taken, word_count));
    reg_expect(REG_DROPPED, 16'd0, 16'hFFFF);
    reg_expect(REG_NODATA, 16'(4 * 4 * (REFUSED_PASSES - REFUSED_FIRST)), 16'hFFFF);
    for (k = 0; k < SLICES; k++) begin
      reg_expect(6'(REG_LOST0 + k), 16'(overflow_lost[k]), 16'hFFFF);
      // each refused pass, and each of its markers that got into the FIFO and later found no pass open
      reg_expect(6'(REG_DISCARDED0 + k), 16'(REFUSED_PASSES - REFUSED_FIRST + overflow_discarded[k]), 16'hFFFF);
    end
    reg_expect(REG_STATUS, 16'h0FFF, 16'hFFFF);
  endtask

  // SOAK
  // Run outside CI for its length. It prints the cycles from the reset release to the last
  // output word.
  task automatic test_soak();
    test_stop_case("soak");
    if (stop_count != 200 || restart_count != 200)
      fail($sformatf("soak made %0d stops and %0d restarts", stop_count, restart_count));
    $display("soak: %0d core_clk cycles from the reset release to the last word, %0d stops, %0d restarts",
             last_word_cycle, stop_count, restart_count);
    $display("soak: %0d stops with tdc_clk running and no events, %0d with tdc_clk stopped",
             stops_tdc_running, stops_tdc_stopped);
    if (stops_tdc_running == 0 || stops_tdc_stopped == 0)
      fail("soak made no stop of one kind");
    if (stops_tdc_running + stops_tdc_stopped != restart_count)
      fail($sformatf("soak counted %0d stops by kind against %0d restarts", stops_tdc_running + stops_tdc_stopped,
                     restart_count));
    if (last_word_cycle >= 40000)
      fail($sformatf("soak took %0d cycles, over 40,000", last_word_cycle));
  endtask

  // RESETS
  // After each reset: the ring answers from the node's first cycle, registers read their reset
  // values, a pass start goes out on the first core_clk cycle after the reset ends, and no word
  // leaves before a full band.
  task automatic after_reset_checks(input bit probe);
    logic [15:0] data;
    bit          done;

    fork
      begin
        core_cycles(3);
        ps_line = 0;
        ps_early = 1'b1;
        ps_request = 1'b1;
      end
    join_none

    // The probe holds ring_in high over the release, which the node reads as a frame for node
    // 12 that passes. The monitor shows the edge on which the gate opened.
    ring_lock();
    if (probe) begin
      repeat (6) @(posedge ring_clk);
      #(RING_DELAY);
      ring_in = 1'b0;
      repeat (40) @(posedge ring_clk);
    end else begin
      #(RING_QUIET);
    end

    // the first frame starts on the first ring_clk edge that the master is allowed to use
    ring_frame(1'b0, NODE, REG_ID, 16'd0, data, done);
    ring_unlock(done);
    if (!done || data != ID_VALUE)
      fail($sformatf("first ring read after reset gave 0x%04h", data));
    reg_expect(REG_SLICE_RUN, 16'h000F, 16'hFFFF);
    reg_expect(REG_SLICE_RESET, 16'h0000, 16'hFFFF);
    reg_expect(REG_THRESHOLD, 16'd0, 16'hFFFF);
    reg_expect(REG_STATUS, 16'h00FF, 16'h00FF);
    reg_expect(REG_NODATA, 16'd0, 16'hFFFF);
    for (int k = 0; k < SLICES; k++)
      reg_expect(6'(REG_LOST0 + k), 16'd0, 16'hFFFF);
  endtask

  task automatic reset_iteration(input bit full, input bit probe = 1'b0);
    if (probe) begin
      // ring_in rises inside the reset, after the node has cleared
      fork
        begin
          core_cycles(1);
          ring_in = 1'b1;
        end
      join_none
    end

    // Events on both lanes run into the reset and over its release, past the first gated tdc_clk
    // edge. The slices are clearing their banks, so they ignore them and count none.
    for (int k = 0; k < SLICES; k++)
      if (!sending_blocked[k])
        junk_steps[k] = 5;
    chip_reset(3);
    clear_streams();
    check_full_band = 1'b1;
    passes_since_reset = 0;
    spacing_from_reset = 1'b1;
    out_limit = word_count;
    after_reset_checks(probe);
    if (full) begin
      // the early pass start went to no slice, so band 0 fills from the case's own passes
      // band 0 closes on the records of pass 7, which follow the start of pass 8
      stream_run = 1'b1;
      passes_since_reset = 0;
      run_passes(0, 8, 1'b0);
      wait_output(BAND_WORDS, 4 * PASS_SPACING);
    end
  endtask

  logic [15:0] fork_data;
  bit          fork_done;

  task automatic fork_frame(input bit write, input logic [5:0] address, input logic [15:0] data);
    fork
      begin
        ring_lock();
        ring_frame(write, NODE, address, data, fork_data, fork_done);
        ring_unlock(fork_done);
      end
    join_none
  endtask

  task automatic test_resets();
    int word_target;
    ring_cut_ok = 1'b1;
    begin_case("workload");
    ready_mode = READY_MOSTLY;
    check_full_band = 1'b1;
    run_passes(0, 8, 1'b0);
    wait_output(BAND_WORDS, 4 * PASS_SPACING);

    // traffic of band 1 runs on while the resets below land
    fork
      run_passes(9, 17, 1'b0);
    join_none

    // reset during the bits of a ring write, with ring_in high across the release
    core_cycles($urandom_range(2000, 200));
    fork_frame(1'b1, REG_THRESHOLD, 16'h5A5A);
    #(RING_PERIOD * $urandom_range(30, 5));
    reset_iteration(1'b1, 1'b1);

    // reset at points around the crossing of one event word into slice 1
    for (int point = 0; point < 3; point++) begin
      real offset;
      fork
        run_passes(9, 17, 1'b0);
      join_none
      wait (barrier_count >= 10 + point);
      word_target = 5 + $urandom_range(20);
      wait (event_words[1] >= word_target);
      offset = (tdc_period[1] - EVENT_DELAY) - 3.0 + 13.0 * point;
      #(offset);
      reset_iteration(1'b1);
    end

    // Reset together with slice control: slice 2 stopped behind its gate, slice 3 held in soft
    // reset with tdc_clk3 stopped, which is still stopped when the chip reset ends. The output
    // is not checked until the reset.
    fork
      run_passes(9, 17, 1'b0);
    join_none
    wait (barrier_count >= 11);
    relaxed = 1'b1;
    check_out = 1'b0;
    reg_write(REG_SLICE_RUN, 16'h000B);
    wait (markers_seen[3] >= 11);
    core_cycles(200);
    stop_tdc(3);
    reg_write(REG_SLICE_RESET, 16'h0008);
    reg_expect(REG_STATUS, 16'h00B0, 16'h00F8);
    wait (barrier_count >= 13);
    core_cycles($urandom_range(400, 50));
    fork
      begin
        #(150.0 + $urandom_range(200));
        start_tdc(3);
      end
    join_none
    reset_iteration(1'b1);

    // reset with output words waiting on out_ready
    fork
      run_passes(9, 17, 1'b0);
    join_none
    wait (barrier_count >= 17);
    ready_mode = READY_LOW;
    while (!out_valid)
      @(posedge core_clk);
    core_cycles($urandom_range(30));
    ready_mode = READY_MOSTLY;
    reset_iteration(1'b0);

    // resets swept across the end of a ring write and its crossing into core_clk
    for (int point = 0; point < 8; point++) begin
      real last_bit;
      fork_frame(1'b1, REG_SLICE_RUN, 16'h0005);
      // the last data bit is sampled at the 37th ring edge after the frame starts
      @(posedge ring_clk);
      last_bit = $realtime + 36 * RING_PERIOD;
      #(last_bit - $realtime - 60.0 + 23.0 * point);
      reset_iteration(1'b0);
      core_cycles(100);
    end
    core_cycles(2 * PASS_SPACING);
  endtask

`ifdef HPU_TB_INTERNAL
  // CLOCK GATES AT THE RESET RELEASE
  // Built only for RTL runs, since it names nets inside the design. The ring node's flops and
  // each slice's tdc_clk flops take their reset directly, and no gated edge may reach them
  // before the third ungated edge after the release.
  int ring_edges = 0;

  always @(posedge ring_clk or negedge rst_n)
    if (!rst_n)
      ring_edges = 0;
    else
      ring_edges++;

  always @(posedge dut.u_ring_node.ring_clk)
    if (rst_n && ring_edges < 3)
      fail($sformatf("gated ring_clk edge at ungated edge %0d after the release", ring_edges));

  always @(rst_n or dut.u_ring_node.rst_n)
    #0.01 if (dut.u_ring_node.rst_n !== rst_n)
      fail("the ring node's reset does not follow rst_n");

  // STOPS AGAINST RECORD HANDSHAKES
  // Counts the stops whose stop_req rose within 2 cycles after a record was on offer at the
  // slice's port, or while one was offered before the gate closed.
  int          handshake_stops = 0;
  int unsigned offer_cycle [SLICES];
  int unsigned rise_cycle [SLICES];
  bit          counted [SLICES];
  logic [3:0]  stop_before = '0;

  always @(posedge core_clk) begin
    for (int k = 0; k < SLICES; k++) begin
      if (dut.slice_stop_req[k] && !stop_before[k]) begin
        rise_cycle[k] = cycle;
        counted[k] = 1'b0;
      end
      if (dut.slice_rec_valid[k])
        offer_cycle[k] = cycle;
      if (dut.slice_stop_req[k] && !counted[k] && offer_cycle[k] + 2 >= rise_cycle[k]
          && offer_cycle[k] <= rise_cycle[k] + 8) begin
        handshake_stops++;
        counted[k] = 1'b1;
      end
    end
    stop_before = dut.slice_stop_req;
  end

  `define HPU_TB_TDC_GATE_CHECK(K) \
    int tdc_edges``K = 0; \
    always @(posedge tdc_clk[K] or negedge dut.u_slice``K.rst_n) \
      if (!dut.u_slice``K.rst_n) \
        tdc_edges``K = 0; \
      else \
        tdc_edges``K++; \
    always @(posedge dut.u_slice``K.tdc_gated_clk) \
      if (dut.u_slice``K.rst_n && tdc_edges``K < 3) \
        fail($sformatf("gated tdc_clk%0d edge at ungated edge %0d after the release", K, tdc_edges``K));

  `HPU_TB_TDC_GATE_CHECK(0)
  `HPU_TB_TDC_GATE_CHECK(1)
  `HPU_TB_TDC_GATE_CHECK(2)
  `HPU_TB_TDC_GATE_CHECK(3)
`endif

  // TEST SELECTION
  initial begin
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 7.30;

    // the tdc clocks start at different phases, and drift slowly in some runs
    for (int k = 0; k < SLICES; k++) begin
      tdc_phase[k] = 1.3 + 1.7 * k;
      tdc_period[k] = 8.00;
      release_time[k] = -1.0e9;
    end
    if (test == "raster" || test == "stop_restart" || test == "resets" || test == "soak") begin
      tdc_period[0] = 8.04;
      tdc_period[1] = 8.03;
      tdc_period[2] = 8.06;
      tdc_period[3] = 8.01;
    end
    if (test == "lockstep")
      tdc_phase[3] = tdc_phase[2];

    clocks_set = 1'b1;
    $display("test %s: core_clk %0.3f ns", test, core_period);

    // POWER-UP RESET
    // A simulation that starts from random flop states applies an asynchronous reset only on its
    // falling edge or on a clock edge, and the gated ring_clk and tdc_clk flops see no clock in reset.
    // A soft reset that starts asserted also hides the chip reset's edge from a slice. Two pulses from
    // a high rst_n clear the soft resets and then give every reset net its falling edge, before the
    // test's own reset.
    repeat (2) begin
      rst_n = 1'b0;
      #(3 * core_period);
      rst_n = 1'b1;
      #(core_period);
    end

    if (test == "workload")
      test_workload();
    else if (test == "raster")
      test_raster();
    else if (test == "commit")
      test_commit();
    else if (test == "late_slice" || test == "stop_restart" || test == "soft_reset")
      test_stop_case(test);
    else if (test == "soak")
      test_soak();
    else if (test == "resets")
      test_resets();
    else if (test == "stall")
      test_stall();
    else if (test == "restart")
      test_restart();
    else if (test == "lockstep")
      test_lockstep();
    else if (test == "stale_band")
      test_stale_band();
    else if (test == "refused_pass")
      test_refused_pass();
    else
      fail({"unknown test ", test});

    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

endmodule

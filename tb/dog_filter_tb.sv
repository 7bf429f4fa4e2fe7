// Filter top-level testbench

module dog_filter_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int N_TILES = 6;
  localparam int BEATS = N_TILES * 512;
  localparam int SCAN_CHAINS = 4 * N_TILES + 2;
  localparam int CASE_BEATS = 32768;
  localparam int META_WORDS = 32;
  localparam int FRAME_LIMIT = 8000;

  // Reset timing. A reset is held low for exactly MIN_RESET_CYCLES edges, the
  // specification's minimum. in_ready is cleared by the first reset register,
  // so it is low from the second edge after rst_n is first sampled low, and the
  // output register from the third. The clearing sweep keeps in_ready low for
  // at least CLEAR_CYCLES edges after the release.
  localparam int MIN_RESET_CYCLES = 6;
  localparam int CLEAR_CYCLES = 256;

  localparam int WATCHDOG_CYCLES = 20000;
  localparam int READY_RETURN_CYCLES = 32;
  localparam int QUIET_TAIL_CYCLES = 40;

  // Stall odds of the stalls run. A hold on either stream starts on one
  // cycle in GAP_ODDS or HOLD_ODDS, and one hold in LONG_ODDS is long enough
  // for the credits to stop the tiles.
  localparam int GAP_ODDS = 16;
  localparam int HOLD_ODDS = 32;
  localparam int LONG_ODDS = 32;
  localparam int LAST_HOLD_CYCLES = 40;
  localparam logic [11:0] HEADER_MARKER = 12'h800;

  logic clk;
  logic rst_n;
  logic in_valid;
  logic [127:0] in_data;
  logic in_ready;
  logic out_valid;
  logic [127:0] out_data;
  logic out_ready;
  logic scan_en;
  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;

  dog_filter dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (in_valid),
    .in_data   (in_data),
    .in_ready  (in_ready),
    .out_valid (out_valid),
    .out_data  (out_data),
    .out_ready (out_ready),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // Case data
  logic [127:0] stim [CASE_BEATS];
  logic [127:0] expected [CASE_BEATS];
  logic [31:0] meta [META_WORDS];
  int stim_count;
  int expect_count;
  int frame_count;
  int final_stim_count;
  int final_expect_count;

  // Run selection
  string test_name;
  string case_name;
  int seed;
  int frame_limit;
  bit random_stalls;
  bit timed_frames;
  real period_ns;
  real high_ns;

  // Reset schedule and state
  int reset_at_beat [$];
  int reset_delay [$];
  bit reset_in_stream [$];
  bit next_in_stream;
  bit stream_reset;
  bit stream_taken;
  int reset_wait;
  int reset_edges_left;
  int resets_done;
  logic [CLEAR_CYCLES:0] reset_seen;
  bit reset_acted;
  bit outputs_quiet;

  // Ingress state
  int stim_next;
  int accepted_count;
  int ingress_gap;

  // Output state
  int out_index;
  int out_position;
  int output_hold;
  bit output_stalled;
  logic [127:0] stalled_data;
  int frames_seen;
  int last_held;

  // Update pace
  typedef enum int {PACE_IDLE, PACE_ARMED, PACE_UPDATE} pace_phase_t;
  bit pace_check;
  pace_phase_t pace_phase;
  int pace_frame;
  int pace_beats;
  int pace_early_beats;
  longint pace_update_cycle;
  longint pace_ready_since;
  longint pace_header_cycle;
  int pace_beats_at_rise;
  bit pace_ready_last;

  // Frame timing
  longint frame_start_cycle [$];
  longint last_frame_end;
  int longest_frame;

  // Progress
  longint cycle;
  longint last_progress;
  int tail_cycles;
  bit ready_returned;
  bit finished;
  bit failed;
  logic [31:0] random_state;
  bit preloading = 1'b0;
  int capture_cycles;

  // Report the first failure only, so that a run stops on its cause
  task automatic fail(input string reason);
    if (!failed)
      $display("BENCH FAIL: %s (cycle %0d, %s)", reason, cycle, test_name);
    failed = 1;
    $finish;
  endtask

  function automatic logic [31:0] next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  // Check the invariants of one posterior cell word
  function automatic string cell_fault(input logic [63:0] word);
    int o;
    int f;
    int vx;
    int vy;
    int pxx;
    int pyy;
    int pxy;
    int bound;
    o = int'(word[7:0]);
    f = int'(word[15:8]);
    vx = int'(signed'(word[27:16]));
    vy = int'(signed'(word[39:28]));
    pxx = int'(word[47:40]);
    pyy = int'(word[55:48]);
    pxy = int'(signed'(word[63:56]));
    bound = (pxx < pyy) ? pxx : pyy;
    if (o + f > 255)
      return $sformatf("o + f = %0d above 255", o + f);
    if (vx < -512 || vx > 512 || vy < -512 || vy > 512)
      return $sformatf("velocity (%0d, %0d) beyond the clamp", vx, vy);
    if (pxx < 2 || pyy < 2)
      return $sformatf("variance (%0d, %0d) below the floor", pxx, pyy);
    if (pxy > bound || pxy < -bound)
      return $sformatf("covariance %0d beyond the bound %0d", pxy, bound);
    return "";
  endfunction

  // Load one case folder
  task automatic load_case();
    string folder;
    folder = {"tests/cases/", case_name, "/"};
    foreach (meta[i])
      meta[i] = '1;
    $readmemh({folder, "meta.hex"}, meta);
    if (meta[3] === '1) begin
      fail({folder, "meta.hex is missing or short"});
      return;
    end
    stim_count = int'(meta[0]);
    expect_count = int'(meta[1]);
    frame_count = int'(meta[2]);
    if (meta[3] != N_TILES)
      fail($sformatf("case %s is for N_TILES %0d, the design has %0d", case_name, meta[3], N_TILES));
    if (stim_count < 1 || stim_count >= CASE_BEATS || expect_count >= CASE_BEATS)
      fail($sformatf("case %s has %0d stimulus and %0d expected beats, the bench holds %0d", case_name,
                     stim_count, expect_count, CASE_BEATS - 1));
    if (expect_count != frame_count * (BEATS + 1))
      fail($sformatf("case %s expects %0d beats for %0d frames", case_name, expect_count, frame_count));
    if (failed)
      return;

    // Fill with a sentinel to find out whether each file has exactly the stated length
    foreach (stim[i])
      stim[i] = '1;
    foreach (expected[i])
      expected[i] = '1;
    $readmemh({folder, "stim.hex"}, stim);
    $readmemh({folder, "expect.hex"}, expected);
    if (stim[stim_count - 1] === '1 || stim[stim_count] !== '1)
      fail({folder, "stim.hex does not hold the number of beats in meta.hex"});
    if (expected[expect_count - 1] === '1 || expected[expect_count] !== '1)
      fail({folder, "expect.hex does not hold the number of beats in meta.hex"});
    if (failed)
      return;
    $display("case %s: %0d stimulus beats, %0d expected beats, %0d frames", case_name, stim_count,
             expect_count, frame_count);

    // Stop the last pass of the case after frame_limit frames
    final_stim_count = stim_count;
    final_expect_count = expect_count;
    if (frame_limit > 0 && frame_limit < frame_count) begin
      final_stim_count = frame_end_beat(frame_limit);
      final_expect_count = frame_limit * (BEATS + 1);
      $display("last pass stops after %0d frames, %0d stimulus beats", frame_limit, final_stim_count);
    end
  endtask

  // Find the stimulus beat that starts frame number frames + 1
  function automatic int frame_end_beat(input int frames);
    int starts;
    starts = 0;
    for (int beat = 0; beat < stim_count; beat++) begin
      if (stim[beat][127:126] == 2'b01) begin
        if (starts == frames)
          return beat;
        starts = starts + 1;
      end
    end
    return stim_count;
  endfunction

`ifdef SCAN_PRELOAD
  // Preload the scan chains
  // A gate-level run shifts random bits into every flop, the clock gates'
  // enable registers and the valids behind the gates included, and leaves
  // shift with rst_n low. Inputs change on the falling edge, away from the
  // edge that samples them. Each line gives the bits going in and scan_out
  // after the previous edge, so that the script can check the chains.
  // A run with +preload=FILE shifts the file's bits instead, one line of
  // SCAN_CHAINS bits a shift cycle with chain 0 on the right.
  localparam int PRELOAD_ROWS = 8192;
  logic [SCAN_CHAINS-1:0] preload_rows [PRELOAD_ROWS];

  task automatic scan_preload();
    int shift_cycles;
    string preload_file;
    bit from_file;
    if (!$value$plusargs("shift_cycles=%d", shift_cycles) || shift_cycles < 1 || shift_cycles > PRELOAD_ROWS) begin
      fail($sformatf("the scan preload needs +shift_cycles=N, N from 1 to %0d", PRELOAD_ROWS));
      return;
    end
    from_file = $value$plusargs("preload=%s", preload_file);
    if (from_file) begin
      $readmemb(preload_file, preload_rows, 0, shift_cycles - 1);
      $display("scan preload from %s", preload_file);
    end
    preloading = 1;
    rst_n = 1'b1;
    scan_en = 1'b1;
    $display("scan preload: %0d shift cycles on %0d chains", shift_cycles, SCAN_CHAINS);
    for (int shift = 1; shift <= shift_cycles; shift++) begin
      @(negedge clk);
      scan_in = from_file ? preload_rows[shift - 1] : SCAN_CHAINS'(next_random());
      $display("SHIFT %0d %b %b", shift, scan_in, scan_out);
    end
    @(negedge clk);
    scan_en = 1'b0;
    scan_in = '0;
    rst_n = 1'b0;
    preloading = 0;
  endtask

  // Shift the state that a reset leaves back out
  // The reset lasts +reset_cycles edges. The first CAPTURE line shows
  // scan_out after its last edge, and each later line one shift further.
  task automatic scan_capture(input int capture_cycles);
    int reset_cycles;
    if (!$value$plusargs("reset_cycles=%d", reset_cycles) || reset_cycles < 1) begin
      fail("a scan capture needs +reset_cycles=N");
      return;
    end
    reset_edges_left = reset_cycles;
    wait (rst_n);
    @(negedge clk);
    preloading = 1;
    scan_en = 1'b1;
    $display("scan capture: %0d shift cycles after a reset of %0d cycles", capture_cycles, reset_cycles);
    for (int shift = 1; shift <= capture_cycles; shift++) begin
      $display("CAPTURE %0d %b", shift, scan_out);
      @(negedge clk);
    end
    $display("scan capture done");
    $finish;
  endtask

  // Report progress between the edges
  always @(negedge clk)
    if (!preloading && !failed && cycle > 0 && cycle % 1000 == 0)
      $display("progress: cycle %0d, %0d beats in, %0d beats out", cycle, accepted_count, out_index);

`endif
  // Select the run
  task automatic configure_test();
    if (!$value$plusargs("test=%s", test_name))
      test_name = "smoke";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("frames=%d", frame_limit))
      frame_limit = 0;
    random_state = 32'h9e3779b9 ^ seed;
    if (random_state == 0)
      random_state = 32'h1;
    random_stalls = 0;
    timed_frames = 1;
    pace_check = 0;
    case (test_name)
      "smoke", "diagonal", "short_malformed", "converging", "saturation", "workload": begin
        case_name = test_name;
      end
      "stalls": begin
        case_name = "smoke";
        random_stalls = 1;
        timed_frames = 0;
      end
      "reset": begin
        case_name = "reset";
        timed_frames = 0;
      end
      "pace": begin
        case_name = "workload";
        pace_check = 1;
      end
      default: begin
        case_name = test_name;
        fail($sformatf("unknown test %s", test_name));
      end
    endcase
    void'($value$plusargs("case=%s", case_name));
  endtask

  // Queue one planned reset
  task automatic plan_reset(input int after_beats, input int delay, input bit in_stream);
    reset_at_beat.push_back(after_beats);
    reset_delay.push_back(delay);
    reset_in_stream.push_back(in_stream);
  endtask

  // Plan the mid-traffic resets of the reset run
  // In an unstalled update the ingress takes a beat every cycle (the pace run
  // checks it), so the resets after 120 to 120 + N_TILES - 1 update beats
  // find each tile's beat in flight in turn. A reset planned in a stream must
  // see the ingress take a beat on its first or second edge, or it has missed
  // its offset.
  task automatic schedule_resets();
    int first_start;
    first_start = frame_end_beat(0);
    if (first_start < 5 || frame_count < 2) begin
      fail($sformatf("case %s needs five beats before its first frame start and two frames", case_name));
      return;
    end

    // during the clearing sweep
    plan_reset(0, 100, 0);

    // Edges 1 to 3 of this reset fall on idle beats 2 to 4, so the beat that
    // in_ready must refuse is a configuration or stray beat.
    plan_reset(1, 0, 1);

    // as the frame start is taken
    plan_reset(first_start + 1, 0, 0);

    // at the update beat of every tile
    for (int tile = 0; tile < N_TILES; tile++)
      plan_reset(first_start + 121 + tile, 0, 1);

    // Reset the tiles in the second prediction while the case's burst of
    // cross fragments is on the link, with the new configuration active.
    plan_reset(frame_end_beat(1) + 1, 1025, 0);
  endtask

  // Clock
  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.909;
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    forever begin
      #(period_ns - high_ns) clk = 1'b1;
      #(high_ns) clk = 1'b0;
    end
  end

  // Main sequence
  initial begin
    rst_n = 1'b0;
    in_valid = 1'b0;
    in_data = '0;
    out_ready = 1'b1;
    scan_en = 1'b0;
    scan_in = '0;
    cycle = 0;
    last_progress = 0;
    reset_wait = -1;
    next_in_stream = 0;
    stream_reset = 0;
    stream_taken = 0;
    reset_edges_left = MIN_RESET_CYCLES;
    resets_done = 0;
    reset_seen = '0;
    reset_acted = 0;
    outputs_quiet = 1;
    stim_next = 0;
    accepted_count = 0;
    ingress_gap = 0;
    out_index = 0;
    out_position = 0;
    output_hold = 0;
    last_held = -1;
    output_stalled = 0;
    stalled_data = '0;
    frames_seen = 0;
    pace_phase = PACE_IDLE;
    pace_frame = 0;
    pace_beats = 0;
    pace_early_beats = 0;
    pace_update_cycle = 0;
    pace_ready_since = 0;
    pace_header_cycle = 0;
    pace_beats_at_rise = 0;
    pace_ready_last = 0;
    last_frame_end = 0;
    longest_frame = 0;
    tail_cycles = 0;
    ready_returned = 0;
    finished = 0;
    failed = 0;
    random_state = 32'h1;
    test_name = "";
    case_name = "";

    configure_test();
    if (!failed)
      load_case();
    if (!failed && test_name == "reset")
      schedule_resets();
    wait (!failed);
    $display("test %s: clock period %0.3f ns, reset %0d cycles, %0d planned mid-traffic resets, stalls %0s",
             test_name, period_ns, MIN_RESET_CYCLES, reset_at_beat.size(), random_stalls ? "on" : "off");
    if (pace_check)
      $display("update pace checked: no idle ingress cycle from the start of each update to its last measurement beat");

`ifdef SCAN_PRELOAD
    scan_preload();
    if ($value$plusargs("capture=%d", capture_cycles))
      scan_capture(capture_cycles);
`endif

    // Offer the first beat during the power-on reset
    in_valid = 1'b1;
    in_data = stim[0];
    stim_next = 1;

    wait (finished && !failed);
    if (timed_frames) begin
      $display("largest frame time %0d cycles, limit %0d", longest_frame, FRAME_LIMIT);
      $display("FIGURE frame_cycles %0d", longest_frame);
    end
    $display("%0d output beats matched, %0d frames, %0d resets, %0d cycles", out_index, frames_seen,
             resets_done, cycle);
    $display("BENCH PASS");
    $finish;
  end

  // Monitor the ports, compare the output and drive the next cycle
  task automatic step_cycle();
    logic in_taken;
    logic out_taken;
    logic in_reset;
    logic releasing;
    logic last_pass;
    string fault;
    longint start;
    int frame_time;

    cycle = cycle + 1;
    if (reset_seen[2])
      reset_acted = 1;

    // Ignore the output port from a random start state until the first reset has reached it
    in_taken = in_valid && in_ready;
    out_taken = out_valid && out_ready && reset_acted;

    // Check for unknown outputs once the reset has reached them
    if (reset_acted) begin
      if ($isunknown(in_ready))
        fail("in_ready is unknown");
      if ($isunknown(out_valid))
        fail("out_valid is unknown");
      if (out_valid && $isunknown(out_data))
        fail($sformatf("out_data is unknown while out_valid: %032h", out_data));
    end

    // Check that a reset planned in a stream met a handshake on edge 1 or 2
    if (!rst_n && !reset_seen[1] && in_taken)
      stream_taken = 1;
    if (!rst_n && reset_seen[1] && !reset_seen[2] && stream_reset && !stream_taken)
      fail($sformatf("reset %0d was planned in a stream, but no beat was taken on its first two edges", resets_done));

    // Check that the ingress takes nothing in reset or before the sweep ends
    in_reset = |reset_seen[CLEAR_CYCLES:1];
    if (in_reset && in_taken)
      fail("ingress handshake while the logic behind the port is in reset or clearing");
    if (in_reset && in_ready)
      fail("in_ready high while the logic behind the port is in reset or clearing");
    if (reset_acted && outputs_quiet && out_valid)
      fail("out_valid high during reset or before a frame has started");

    // Check that a stalled output beat stays offered and unchanged
    if (output_stalled && (!out_valid || out_data !== stalled_data))
      fail($sformatf("output beat %0d changed or was withdrawn while out_ready was low", out_index));
    output_stalled = reset_acted && out_valid && !out_ready && !reset_seen[1];
    stalled_data = out_data;

    // Take an ingress beat
    if (in_taken) begin
      last_progress = cycle;
      if (in_data[127:126] == 2'b01) begin
        frame_start_cycle.push_back(cycle);
        outputs_quiet = 0;
      end
      accepted_count = accepted_count + 1;
    end

    // Check the update pace
    // The sequencer forms the header as it enters UPDATE, so the update has
    // begun once the frame's header appears. It is taken to start at the last
    // rise of in_ready before the header, or at the header if in_ready is
    // still low then, which gives in_ready one cycle to follow the state
    // through its register. A rise of in_ready alone marks nothing, because
    // in_ready also rises for a cycle in IDLE when a held frame-start beat is
    // handled. Until the frame's last measurement beat is taken, every
    // offered beat must be taken in its cycle.
    if (pace_check && reset_acted && !in_reset) begin
      if (in_ready && !pace_ready_last) begin
        pace_ready_since = cycle;
        pace_beats_at_rise = pace_beats;
      end
      pace_ready_last = in_ready;
      if (pace_phase == PACE_ARMED && out_valid && out_position == 0) begin
        pace_phase = PACE_UPDATE;
        pace_header_cycle = cycle;
        pace_update_cycle = in_ready ? pace_ready_since : cycle;
        pace_early_beats = in_ready ? pace_beats_at_rise : pace_beats;
      end
      if (pace_phase == PACE_UPDATE && !in_valid)
        fail($sformatf("the pace run offered no beat in the update of frame %0d, after %0d of %0d measurement beats",
                       pace_frame, pace_beats, BEATS));
      if (pace_phase == PACE_UPDATE && in_valid && !in_ready && cycle != pace_header_cycle)
        fail($sformatf("idle ingress cycle in the update of frame %0d: in_valid high and in_ready low %0d cycles after the update began, after %0d of %0d measurement beats",
                       pace_frame, cycle - pace_update_cycle, pace_beats, BEATS));
      if (in_taken && in_data[127:126] == 2'b01) begin
        if (pace_phase != PACE_IDLE)
          fail($sformatf("frame %0d closed short in the pace run, after %0d of %0d measurement beats", pace_frame,
                         pace_beats, BEATS));
        pace_phase = PACE_ARMED;
        pace_frame = pace_frame + 1;
        pace_beats = 0;
      end else if (in_taken && in_data[127:126] == 2'b00 && pace_phase != PACE_IDLE) begin
        pace_beats = pace_beats + 1;
        if (pace_beats == BEATS) begin
          if (pace_phase != PACE_UPDATE)
            fail($sformatf("frame %0d took all %0d measurement beats before its header appeared", pace_frame, BEATS));
          else
            $display("frame %0d update from cycle %0d (header at %0d): %0d measurement beats in %0d cycles, no idle ingress cycle; %0d taken before the prediction",
                     pace_frame, pace_update_cycle, pace_header_cycle, BEATS - pace_early_beats,
                     cycle - pace_update_cycle + 1, pace_early_beats);
          pace_phase = PACE_IDLE;
        end
      end
    end

    // Compare an output beat
    if (out_taken) begin
      last_progress = cycle;
      if (out_index >= expect_count)
        fail($sformatf("output beat %0d beyond the expected %0d: %032h", out_index, expect_count, out_data));
      if (!failed && out_data !== expected[out_index]) begin
        $display("mismatch at output beat %0d (frame %0d, position %0d)", out_index, out_index / (BEATS + 1),
                 out_position);
        $display("  got      %032h", out_data);
        $display("  expected %032h", expected[out_index]);
        fail($sformatf("output beat %0d differs from the model", out_index));
      end
      if (out_position == 0) begin
        if (out_data[27:16] != HEADER_MARKER || out_data[51:48] != 4'(N_TILES) || out_data[28] != 1'b0
            || out_data[127:52] != '0)
          fail($sformatf("output beat %0d is no valid frame header: %032h", out_index, out_data));
      end else begin
        if (out_data[27:16] == HEADER_MARKER || out_data[91:80] == HEADER_MARKER)
          fail($sformatf("posterior beat %0d carries the header marker", out_index));
        fault = cell_fault(out_data[63:0]);
        if (fault == "")
          fault = cell_fault(out_data[127:64]);
        if (fault != "")
          fail($sformatf("posterior beat %0d: %s", out_index, fault));
      end
      out_index = out_index + 1;
      out_position = out_position + 1;

      // Time the frame once its last beat is out
      if (out_position == BEATS + 1) begin
        out_position = 0;
        frames_seen = frames_seen + 1;
        if (frame_start_cycle.size() == 0)
          fail($sformatf("output frame %0d ends without an accepted frame start", frames_seen));
        start = frame_start_cycle.pop_front();
        if (start < last_frame_end)
          start = last_frame_end;
        frame_time = int'(cycle - start);
        last_frame_end = cycle;
        if (frame_time > longest_frame)
          longest_frame = frame_time;
        $display("frame %0d out: %0d cycles, %0d beats so far", frames_seen, frame_time, out_index);
        if (timed_frames && frame_time > FRAME_LIMIT)
          fail($sformatf("frame %0d took %0d cycles, limit %0d", frames_seen, frame_time, FRAME_LIMIT));
      end
    end

    // Restart the expected stream once the reset has taken the top
    if (reset_seen[1]) begin
      pace_phase = PACE_IDLE;
      pace_frame = 0;
      out_index = 0;
      out_position = 0;
      frame_start_cycle.delete();
      last_frame_end = cycle;
      outputs_quiet = 1;
    end

    // Release or assert the reset
    releasing = 0;
    if (!rst_n) begin
      reset_edges_left = reset_edges_left - 1;
      if (reset_edges_left == 0) begin
        rst_n <= 1'b1;
        releasing = 1;
      end
    end else if (reset_wait == 0) begin
      reset_wait = -1;
      resets_done = resets_done + 1;
      $display("reset %0d asserted after %0d accepted beats, %0d output beats", resets_done, accepted_count,
               out_index);
      rst_n <= 1'b0;
      reset_edges_left = MIN_RESET_CYCLES;
      stream_reset = next_in_stream;
      stream_taken = 0;
    end else if (reset_wait > 0) begin
      reset_wait = reset_wait - 1;
    end else if (reset_at_beat.size() > 0 && accepted_count >= reset_at_beat[0]) begin
      reset_wait = reset_delay.pop_front();
      next_in_stream = reset_in_stream.pop_front();
      void'(reset_at_beat.pop_front());
    end
    reset_seen = {reset_seen[CLEAR_CYCLES-1:0], !rst_n};

    // Drive the ingress, restarting the case in the first cycle after a reset
    last_pass = reset_at_beat.size() == 0 && reset_wait < 0;
    if (releasing) begin
      accepted_count = 0;
      in_valid <= 1'b1;
      in_data <= stim[0];
      stim_next = 1;
    end else if (in_valid && !in_taken) begin
      in_valid <= 1'b1;
    end else if (random_stalls && ingress_gap > 0) begin
      ingress_gap = ingress_gap - 1;
      in_valid <= 1'b0;
    end else if (random_stalls && next_random() % GAP_ODDS == 0) begin
      ingress_gap = (next_random() % LONG_ODDS == 0) ? int'(next_random() % 300) : int'(next_random() % 8);
      in_valid <= 1'b0;
    end else if (stim_next < (last_pass ? final_stim_count : stim_count)) begin
      in_valid <= 1'b1;
      in_data <= stim[stim_next];
      stim_next = stim_next + 1;
    end else begin
      in_valid <= 1'b0;
      in_data <= '0;
    end

    // Drive the output ready with random hold periods
    if (random_stalls) begin
      if (output_hold > 0) begin
        output_hold = output_hold - 1;
        out_ready <= 1'b0;
      end else if (out_position == BEATS && last_held != out_index) begin
        // Hold the last beat of each frame, which must keep its end mark in the output register
        last_held = out_index;
        output_hold = LAST_HOLD_CYCLES;
        out_ready <= 1'b0;
      end else if (next_random() % HOLD_ODDS == 0) begin
        output_hold = (next_random() % LONG_ODDS == 0) ? int'(next_random() % 200) : int'(next_random() % 20);
        out_ready <= 1'b0;
      end else begin
        out_ready <= 1'b1;
      end
    end

    // Finish once every beat is out and the filter is idle again
    if (rst_n && last_pass && out_index == final_expect_count && accepted_count == final_stim_count) begin
      tail_cycles = tail_cycles + 1;
      if (in_ready)
        ready_returned = 1;
      if (tail_cycles == READY_RETURN_CYCLES && !ready_returned)
        fail($sformatf("in_ready still low %0d cycles after the last output beat", READY_RETURN_CYCLES));
      if (tail_cycles == QUIET_TAIL_CYCLES)
        finished = 1;
    end else begin
      tail_cycles = 0;
      ready_returned = 0;
    end

    // Stop a run that makes no progress
    if (cycle - last_progress > WATCHDOG_CYCLES)
      fail($sformatf("watchdog: no handshake for %0d cycles, %0d of %0d beats accepted, %0d of %0d out",
                     WATCHDOG_CYCLES, accepted_count, stim_count, out_index, expect_count));
  endtask

  always @(posedge clk)
    if (!failed && !preloading)
      step_cycle();

endmodule

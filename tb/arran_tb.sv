// Self-checking top-level testbench of Arran-BPU
`timescale 1ns / 1ps

module arran_tb;
  import arran_model_pkg::*;
  import arran_tb_pkg::*;

  localparam real NPU_PERIOD = 1.25;
  localparam real TCK_PERIOD = 20.0;
  localparam real RESET_NS = 20.0;
  localparam real TAP_RESET_NS = 40.0;
  localparam int CLEAR_LIMIT = 310;
  localparam int STALL_LIMIT = 40000;
  localparam int BIST_LIMIT = 20000;
  localparam int SEG_RESET_WINDOW = 3;

  // Design ports
  logic         clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         npu_clk = 1'b0;
  logic         npu_rst_n = 1'b1;
  logic [63:0]  pt_tdata = '0;
  logic         pt_tvalid = 1'b0;
  logic         pt_tready;
  logic [63:0]  hist_tdata;
  logic         hist_tvalid;
  logic         hist_tlast;
  logic         hist_tready = 1'b0;
  logic [127:0] seg_tdata = '0;
  logic         seg_tvalid = 1'b0;
  logic         seg_tlast = 1'b0;
  logic [1:0]   seg_tdest = '0;
  logic         seg_tready;
  logic         tap_tck = 1'b0;
  logic         tap_tms = 1'b1;
  logic         tap_tdi = 1'b0;
  logic         tap_trst_n = 1'b1;
  logic         tap_tdo;
  logic         scan_en = 1'b0;
  logic [31:0]  scan_in = '0;
  logic [31:0]  scan_out;

  arran_bpu dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .npu_clk    (npu_clk),
    .npu_rst_n  (npu_rst_n),
    .pt_tdata   (pt_tdata),
    .pt_tvalid  (pt_tvalid),
    .pt_tready  (pt_tready),
    .hist_tdata (hist_tdata),
    .hist_tvalid(hist_tvalid),
    .hist_tlast (hist_tlast),
    .hist_tready(hist_tready),
    .seg_tdata  (seg_tdata),
    .seg_tvalid (seg_tvalid),
    .seg_tlast  (seg_tlast),
    .seg_tdest  (seg_tdest),
    .seg_tready (seg_tready),
    .tap_tck    (tap_tck),
    .tap_tms    (tap_tms),
    .tap_tdi    (tap_tdi),
    .tap_trst_n (tap_trst_n),
    .tap_tdo    (tap_tdo),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // TAP states and instructions
  typedef enum int {
    TAP_RESET, TAP_IDLE, TAP_SELECT_DR, TAP_CAPTURE_DR, TAP_SHIFT_DR, TAP_EXIT1_DR,
    TAP_PAUSE_DR, TAP_EXIT2_DR, TAP_UPDATE_DR, TAP_SELECT_IR, TAP_CAPTURE_IR, TAP_SHIFT_IR,
    TAP_EXIT1_IR, TAP_PAUSE_IR, TAP_EXIT2_IR, TAP_UPDATE_IR
  } tap_state_t;

  localparam bit [3:0] IR_IDCODE = 4'b0001;
  localparam bit [3:0] IR_SCAN_MODE = 4'b0010;
  localparam bit [3:0] IR_BIST_RUN = 4'b0011;
  localparam bit [3:0] IR_BIST_STATUS = 4'b0100;
  localparam bit [3:0] IR_BIST_SIGNATURE = 4'b0101;
  localparam bit [3:0] IR_BYPASS = 4'b1111;

  // Run state
  tap_state_t tap_state = TAP_RESET;
  bit         tap_known = 1'b0;
  bit         tap_step_tms[$];
  bit         tap_step_tdi[$];
  bit         tap_results[$];
  int         tap_steps_queued = 0;
  int         tap_steps_done = 0;
  string        test_name = "workload";
  int unsigned  seed = 1;
  int           error_limit = 1;
  int           errors = 0;
  bit           checking = 1'b0;
  bit           bist_active = 1'b0;
  bit           test_mode_possible = 1'b0;
  bit           npu_state_known = 1'b0;
  real          clk_period = 0.943;
  real          clk_phase = 0.31;
  real          npu_phase = 0.83;
  real          tck_phase = 3.37;
  bit           tck_running = 1'b1;
  longint       clk_cycles = 0;
  realtime      reset_fall = 0.0;
  arran_model   model;
  random_stream stream_random;
  random_stream npu_random;
  random_stream ready_random;
  random_stream map_random;
  scene_builder scene;
  map_maker     maps;
  bit [31:0]    expected_partition;
  bit [31:0]    expected_histogram;

  // Verdict
  function automatic void finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d mismatches in test %s", errors, test_name);
    end
    $finish;
  endfunction

  function automatic void fail(string message);
    errors++;
    $display("ERROR at %0.3f ns (clk cycle %0d): %s", $realtime, clk_cycles, message);
    $display("  %0d packets taken, %0d readouts done, %0d map packets ended, %0d counted, beat %0d of the current map",
             packets_accepted, readouts_finished, maps_ended, maps_counted, seg_beat);
    if (errors >= error_limit) begin
      finish_run();
    end
  endfunction

  // Clocks
  always @(posedge clk) begin
    clk_cycles <= clk_cycles + 1;
  end

  task automatic start_clocks();
    real clk_high;
    real clk_low;
    clk_high = $floor(clk_period * 500.0) / 1000.0;
    clk_low = clk_period - clk_high;
    fork
      begin
        #(clk_phase);
        forever begin
          clk = 1'b1;
          #(clk_high);
          clk = 1'b0;
          #(clk_low);
        end
      end
      begin
        #(npu_phase);
        forever begin
          npu_clk = 1'b1;
          #(NPU_PERIOD / 2.0);
          npu_clk = 1'b0;
          #(NPU_PERIOD / 2.0);
        end
      end
      begin
        #(tck_phase);
        forever begin
          if (tck_running) begin
            tap_tck = 1'b1;
          end
          #(TCK_PERIOD / 2.0);
          tap_tck = 1'b0;
          #(TCK_PERIOD / 2.0);
        end
      end
    join_none
  endtask

  // Tests and drivers act on falling edges, monitors sample on rising edges
  task automatic cycles(int count);
    repeat (count) begin
      @(negedge clk);
    end
  endtask

  // Resets are applied 40 ps or more away from every rising edge of clk and npu_clk
  function automatic bit near_edge(realtime moment);
    real position;
    position = (moment - clk_phase) / clk_period;
    position = (position - $floor(position)) * clk_period;
    if (position < 0.04 || position > clk_period - 0.04) begin
      return 1'b1;
    end
    position = (moment - npu_phase) / NPU_PERIOD;
    position = (position - $floor(position)) * NPU_PERIOD;
    return position < 0.04 || position > NPU_PERIOD - 0.04;
  endfunction

  task automatic settle_off_edges();
    while (near_edge($realtime)) begin
      #0.05;
    end
  endtask

  // Point stream: tests queue packets, one driver sends them in order
  bit [63:0] outgoing[$];
  int        outgoing_gap[$];
  int        stream_pending = 0;
  longint    stream_cycles = 0;
  bit        point_taken = 1'b0;

  function automatic void push(bit [63:0] data, int gap = 0);
    outgoing.push_back(data);
    outgoing_gap.push_back(gap);
    stream_pending++;
  endfunction

  function automatic void push_all(bit [63:0] packets[$]);
    foreach (packets[index]) begin
      push(packets[index]);
    end
  endfunction

  initial begin : point_driver
    int waited;
    waited = 0;
    forever begin
      @(negedge clk);
      if (pt_tvalid) begin
        waited++;
        if (point_taken) begin
          pt_tvalid = 1'b0;
          stream_cycles += waited;
          stream_pending--;
        end else if (waited == STALL_LIMIT) begin
          fail($sformatf("pt_tready held 0 for %0d cycles with packet %h", STALL_LIMIT,
                         pt_tdata));
        end
      end
      if (!pt_tvalid && outgoing.size() > 0) begin
        if (outgoing_gap[0] > 0) begin
          outgoing_gap[0]--;
        end else begin
          pt_tdata = outgoing.pop_front();
          void'(outgoing_gap.pop_front());
          pt_tvalid = 1'b1;
          waited = 0;
        end
      end
    end
  end

  task automatic flush();
    while (stream_pending > 0) begin
      @(negedge clk);
    end
  endtask

  // Sends packets back to back and returns them over the cycles they took
  task automatic timed_stream(bit [63:0] packets[$], output real rate);
    flush();
    stream_cycles = 0;
    push_all(packets);
    flush();
    rate = real'(packets.size()) / real'(stream_cycles);
  endtask

  // Pass-two window for power
  // Power and drop are judged over the pass-two point stream, from its first accepted beat
  // to its last.
  bit      pass2_streaming = 1'b0;
  realtime pass2_start_ns = -1.0;
  realtime pass2_end_ns = -1.0;

  always @(posedge clk) begin
    if (pass2_streaming && pt_tvalid && pt_tready === 1'b1 && rst_n) begin
      if (pass2_start_ns < 0.0) begin
        pass2_start_ns = $realtime;
      end
      pass2_end_ns = $realtime;
    end
  end

  // Accepted packets, for the model in stream order
  bit [63:0] accepted[$];
  longint    packets_accepted = 0;
  int        readouts_requested = 0;

  // Frames and whole sets since rst_n. Every pass two uses one map of each camera, so the
  // frame whose pass two started last takes set number pass_twos_begun.
  bit        stream_pass_two = 1'b0;
  int        pass_twos_begun = 0;
  int        sets_whole = 0;

  always @(posedge clk) begin
    point_taken = pt_tvalid && pt_tready === 1'b1 && rst_n;
    if (checking && !bist_active) begin
      if (!rst_n && pt_tready !== 1'b0) begin
        fail("pt_tready is not 0 while rst_n is asserted");
      end
      if (rst_n && $isunknown(pt_tready)) begin
        fail("pt_tready is unknown");
      end
    end
    if (checking && !bist_active && pt_tvalid && pt_tready === 1'b1 && rst_n) begin
      accepted.push_back(pt_tdata);
      packets_accepted++;
      if (pt_tdata[63:60] == TYPE_READOUT) begin
        readouts_requested++;
      end
      if (pt_tdata[63:60] == TYPE_PASS) begin
        if (pt_tdata[0] && !stream_pass_two) begin
          pass_twos_begun++;
        end
        stream_pass_two = pt_tdata[0];
      end
    end
  end

  // pt_tready must return within the hardware clear after every rst_n
  int clear_wait = 0;
  bit clear_pending = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      clear_pending <= 1'b1;
      clear_wait <= 0;
    end else if (clear_pending && checking && !bist_active) begin
      clear_wait <= clear_wait + 1;
      if (pt_tready === 1'b1) begin
        clear_pending <= 1'b0;
      end else if (clear_wait == CLEAR_LIMIT) begin
        fail($sformatf("pt_tready still 0 %0d cycles after rst_n rose", CLEAR_LIMIT));
      end
    end
  end

  // Readout checks
  int     readout_beat = 0;
  bit     readout_active = 1'b0;
  int     readouts_finished = 0;
  int     readouts_truncated = 0;
  int     ready_percent = 100;

  always @(negedge clk) begin
    hist_tready = ready_random.chance(ready_percent);
  end

  // Runs the model up to the next readout packet, whose histogram the readout then shows
  function automatic bit catch_up_to_readout();
    while (!model.readout_ready && accepted.size() > 0) begin
      model.packet(accepted.pop_front());
      if (model.errors != 0) begin
        fail($sformatf("model: %s", model.last_error));
        model.errors = 0;
      end
    end
    if (!model.readout_ready) begin
      return 1'b0;
    end
    model.readout_ready = 1'b0;
    return 1'b1;
  endfunction

  always @(posedge clk) begin
    if (checking && !bist_active) begin
      if (!rst_n && hist_tvalid !== 1'b0) begin
        fail("hist_tvalid is not 0 while rst_n is asserted");
      end
      if (rst_n && $isunknown(hist_tvalid)) begin
        fail("hist_tvalid is unknown");
      end
      if (rst_n && hist_tvalid === 1'b1 && $isunknown({hist_tdata, hist_tlast})) begin
        fail("hist_tdata or hist_tlast is unknown during a beat");
      end
      if (!test_mode_possible && scan_out !== '0) begin
        fail($sformatf("scan_out is %h while test_mode is 0", scan_out));
      end
    end
    if (checking && !bist_active && rst_n && hist_tvalid === 1'b1 && hist_tready) begin
      check_beat();
    end
  end

  function automatic void check_beat();
    bit [63:0] expected;
    if (!readout_active) begin
      if (!catch_up_to_readout()) begin
        fail("readout beat without a readout packet ahead of it");
      end
      readout_active = 1'b1;
      readout_beat = 0;
    end
    expected = model.readout_beat(readout_beat);
    if (hist_tdata !== expected) begin
      fail($sformatf("readout %0d beat %0d (row %0d column %0d): got %h expected %h",
                     readouts_finished, readout_beat, readout_beat / 64, readout_beat % 64,
                     hist_tdata, expected));
    end
    if (hist_tlast !== (readout_beat == GRID_CELLS - 1)) begin
      fail($sformatf("hist_tlast is %b on beat %0d", hist_tlast, readout_beat));
    end
    readout_beat++;
    if (readout_beat == GRID_CELLS) begin
      readout_active = 1'b0;
      readouts_finished++;
    end
  endfunction

  // A master holds its beat while valid is 1 and ready is 0
  property held(logic valid, logic ready, logic [127:0] payload);
    @(posedge clk) disable iff (!rst_n || !checking || bist_active)
      valid && !ready |=> valid && $stable(payload);
  endproperty

  hist_beat_held: assert property (held(hist_tvalid, hist_tready, {63'h0, hist_tlast, hist_tdata}))
    else fail("hist_tvalid fell, or hist_tdata or hist_tlast changed, before hist_tready");
  point_held: assert property (held(pt_tvalid, pt_tready, {64'h0, pt_tdata}))
    else fail("the bench changed pt_tdata before pt_tready");

  property map_held;
    @(posedge npu_clk) disable iff (!npu_rst_n || !checking)
      seg_tvalid && !seg_tready |=> seg_tvalid && $stable({seg_tdata, seg_tlast, seg_tdest});
  endproperty

  map_beat_held: assert property (map_held)
    else fail("the bench changed its map beat before seg_tready");

  task automatic wait_readouts(int timeout_cycles = 200000);
    int waited;
    flush();
    waited = 0;
    while (readouts_finished < readouts_requested) begin
      @(negedge clk);
      waited++;
      if (waited == timeout_cycles) begin
        fail($sformatf("readout %0d not finished after %0d cycles (%0d beats seen)",
                       readouts_finished, timeout_cycles, readout_beat));
        return;
      end
    end
  endtask

  task automatic readout();
    push(readout_packet());
    wait_readouts();
  endtask

  // Segmentation-map stream: jobs are sent in order by one driver
  map_job   npu_jobs[$];
  map_job   npu_current;
  bit       npu_busy = 1'b0;
  bit       npu_abort = 1'b0;
  int       npu_gap_percent = 0;
  int       map_label = 0;
  bit       seg_taken = 1'b0;

  task automatic drive_map(map_job job);
    int beat;
    bit wait_edge;
    beat = 0;
    wait_edge = !job.back_to_back;
    while (beat < job.length) begin
      if (wait_edge) begin
        @(negedge npu_clk);
      end
      wait_edge = 1'b1;
      if (npu_abort) begin
        seg_tvalid = 1'b0;
        return;
      end
      if (seg_tvalid && seg_taken) begin
        seg_tvalid = 1'b0;
        beat++;
      end
      if (!seg_tvalid && beat < job.length && !npu_random.chance(npu_gap_percent)) begin
        seg_tvalid = 1'b1;
        seg_tdata = job.image.beat(beat % MAP_BEATS);
        seg_tdest = (beat == 0) ? 2'(job.camera) : 2'(npu_random.next());
        seg_tlast = (beat == job.length - 1) && job.last;
      end
    end
    seg_tlast = 1'b0;
  endtask

  initial begin : npu_driver
    map_job job;
    bit next_now;
    forever begin
      @(negedge npu_clk);
      npu_abort = 1'b0;
      next_now = npu_jobs.size() > 0;
      while (next_now) begin
        job = npu_jobs.pop_front();
        npu_current = job;
        npu_busy = 1'b1;
        drive_map(job);
        npu_busy = 1'b0;
        next_now = 1'b0;
        if (!npu_abort && npu_jobs.size() > 0) begin
          next_now = npu_jobs[0].back_to_back;
        end
      end
    end
  end

  function automatic map_job queue_map(int camera, int style, int length = MAP_BEATS,
                                       bit last = 1'b1);
    map_job job;
    job = new();
    job.camera = camera;
    job.image = maps.make(style, map_label);
    job.length = length;
    job.last = last;
    map_label++;
    npu_jobs.push_back(job);
    return job;
  endfunction

  // The same image again, for a map that did not count
  function automatic void queue_again(map_job previous, int length = MAP_BEATS, bit last = 1'b1);
    map_job job;
    job = new();
    job.camera = previous.camera;
    job.image = previous.image;
    job.length = length;
    job.last = last;
    npu_jobs.push_back(job);
  endfunction

  function automatic void queue_set(int order[4]);
    for (int index = 0; index < 4; index++) begin
      void'(queue_map(order[index], map_label % 4));
    end
  endfunction

  task automatic wait_maps_sent(int timeout_cycles = 60000);
    int waited;
    waited = 0;
    while (npu_busy || npu_jobs.size() > 0) begin
      @(negedge npu_clk);
      waited++;
      if (waited == timeout_cycles) begin
        fail($sformatf("map stream stalled, %0d jobs left", npu_jobs.size()));
        return;
      end
    end
  endtask

  // NPU-side bookkeeping of which maps count
  int     seg_beat = 0;
  int     set_maps = 0;
  bit     set_started = 1'b0;
  bit     set_discard = 1'b0;
  bit     packet_spoiled = 1'b0;
  int     set_index = 0;
  int     packet_camera = 0;
  map_job packet_job;
  int     rst_low_edges = 0;
  int     npu_low_edges = 0;
  int     maps_counted = 0;
  int     maps_ended = 0;

  always @(posedge npu_clk) begin
    seg_taken = seg_tvalid && seg_tready === 1'b1;
    rst_low_edges = rst_n ? 0 : rst_low_edges + 1;
    npu_low_edges = npu_rst_n ? 0 : npu_low_edges + 1;
    if (checking) begin
      if (!npu_rst_n && npu_low_edges > SEG_RESET_WINDOW && seg_tready !== 1'b0) begin
        fail($sformatf("seg_tready is 1 %0d npu_clk cycles into npu_rst_n", npu_low_edges));
      end
      if (!rst_n && rst_low_edges > SEG_RESET_WINDOW && seg_tready !== 1'b0) begin
        fail($sformatf("seg_tready is 1 %0d npu_clk cycles into rst_n", rst_low_edges));
      end
      if (npu_state_known && rst_n && npu_rst_n && $isunknown(seg_tready)) begin
        fail("seg_tready is unknown");
      end
    end
    if (checking && seg_tvalid && seg_tready === 1'b1 && npu_rst_n) begin
      take_beat();
    end
  end

  function automatic void take_beat();
    if (seg_beat == 0) begin
      packet_camera = int'(seg_tdest);
      packet_job = npu_current;
      packet_spoiled = set_discard;
    end
    if (!rst_n) begin
      packet_spoiled = 1'b1;
    end
    set_started = 1'b1;
    seg_beat++;
    if (!seg_tlast) begin
      return;
    end

    maps_ended++;
    if (seg_beat != MAP_BEATS) begin
      seg_beat = 0;
      return;
    end

    // Only whole maps count towards a set, discarded ones included
    if (!packet_spoiled) begin
      packet_job.image.set_index = set_index;
      model.map_arrived(packet_camera, packet_job.image);
      maps_counted++;
    end
    seg_beat = 0;
    set_maps++;
    if (set_maps == 4) begin
      if (!set_discard) begin
        sets_whole++;
      end
      set_maps = 0;
      set_started = 1'b0;
      set_discard = 1'b0;
      set_index++;
    end
  endfunction

  // Resets and what they do to the expected results
  function automatic void core_reset_taken();
    if (readout_active || readouts_finished < readouts_requested) begin
      readouts_truncated++;
    end
    readout_active = 1'b0;
    readouts_finished = readouts_requested;
    accepted.delete();
    model.reset();
    stream_pass_two = 1'b0;
    pass_twos_begun = 0;
    sets_whole = 0;
    if (set_started) begin
      set_discard = 1'b1;
      packet_spoiled = 1'b1;
    end
    bist_active = 1'b0;
    test_mode_possible = 1'b0;
  endfunction

  function automatic void npu_reset_taken();
    if (set_started) begin
      for (int camera = 0; camera < CAMERAS; camera++) begin
        map_image kept[$];
        foreach (model.pending[camera][position]) begin
          if (model.pending[camera][position].set_index != set_index) begin
            kept.push_back(model.pending[camera][position]);
          end
        end
        model.pending[camera] = kept;
      end
    end
    seg_beat = 0;
    set_maps = 0;
    set_started = 1'b0;
    set_discard = 1'b0;
    packet_spoiled = 1'b0;
    set_index++;
    npu_jobs.delete();
    if (npu_busy) begin
      npu_abort = 1'b1;
    end
    npu_state_known = 1'b1;
  endfunction

  task automatic core_reset_begin();
    settle_off_edges();
    if (!set_started && npu_busy) begin
      fail("bench sequencing: rst_n alone while a first map beat may be in the window");
    end
    core_reset_taken();
    rst_n = 1'b0;
  endtask

  task automatic core_reset();
    core_reset_begin();
    #(RESET_NS);
    rst_n = 1'b1;
  endtask

  // npu_rst_n alone is not allowed from the start of a frame's pass two until the last beat
  // of that frame's set. A partition that has ended pass two on a map of that set would load
  // the resent map as well, and rst_n must come with it.
  task automatic npu_reset_begin();
    settle_off_edges();
    if (pass_twos_begun > sets_whole) begin
      fail($sformatf("bench sequencing: npu_rst_n alone after pass two of frame %0d began, %s",
                     pass_twos_begun, "before its set was whole"));
    end
    npu_reset_taken();
    npu_rst_n = 1'b0;
    reset_fall = $realtime;
  endtask

  // The NPU offers its first beat after a reset once seg_tready can no longer take it
  task automatic npu_window();
    repeat (SEG_RESET_WINDOW + 2) begin
      @(negedge npu_clk);
    end
  endtask

  task automatic both_resets_begin();
    settle_off_edges();
    npu_reset_taken();
    core_reset_taken();
    rst_n = 1'b0;
    npu_rst_n = 1'b0;
    reset_fall = $realtime;
  endtask

  // Holds a reset for exactly its minimum length from its fall
  task automatic hold_reset();
    #(reset_fall + RESET_NS - $realtime);
  endtask

  // Power-up: every reset together
  task automatic power_up();
    rst_n = 1'b0;
    npu_rst_n = 1'b0;
    tap_trst_n = 1'b0;
    model.reset();
    npu_state_known = 1'b1;
    #(RESET_NS);
    rst_n = 1'b1;
    npu_rst_n = 1'b1;
    checking = 1'b1;
    #(TAP_RESET_NS - RESET_NS);
    tap_trst_n = 1'b1;
    tap_known = 1'b1;
    tap_state = TAP_RESET;
    @(negedge clk);
  endtask

  // Waits until a given beat of a camera's map is on the port, then a fraction of a cycle
  task automatic wait_map_beat(int camera, int beat, real phase);
    int waited;
    waited = 0;
    while (!(npu_busy && npu_current.camera == camera && packet_job == npu_current &&
             seg_beat == beat)) begin
      @(negedge npu_clk);
      waited++;
      if (waited == 60000) begin
        fail($sformatf("beat %0d of camera %0d never came", beat, camera));
        return;
      end
    end
    #(phase);
  endtask

  // Test access port: tests queue TCK cycles, one driver runs them
  function automatic tap_state_t tap_next(tap_state_t state, bit tms);
    case (state)
      TAP_RESET: return tms ? TAP_RESET : TAP_IDLE;
      TAP_IDLE: return tms ? TAP_SELECT_DR : TAP_IDLE;
      TAP_SELECT_DR: return tms ? TAP_SELECT_IR : TAP_CAPTURE_DR;
      TAP_CAPTURE_DR: return tms ? TAP_EXIT1_DR : TAP_SHIFT_DR;
      TAP_SHIFT_DR: return tms ? TAP_EXIT1_DR : TAP_SHIFT_DR;
      TAP_EXIT1_DR: return tms ? TAP_UPDATE_DR : TAP_PAUSE_DR;
      TAP_PAUSE_DR: return tms ? TAP_EXIT2_DR : TAP_PAUSE_DR;
      TAP_EXIT2_DR: return tms ? TAP_UPDATE_DR : TAP_SHIFT_DR;
      TAP_UPDATE_DR: return tms ? TAP_SELECT_DR : TAP_IDLE;
      TAP_SELECT_IR: return tms ? TAP_RESET : TAP_CAPTURE_IR;
      TAP_CAPTURE_IR: return tms ? TAP_EXIT1_IR : TAP_SHIFT_IR;
      TAP_SHIFT_IR: return tms ? TAP_EXIT1_IR : TAP_SHIFT_IR;
      TAP_EXIT1_IR: return tms ? TAP_UPDATE_IR : TAP_PAUSE_IR;
      TAP_PAUSE_IR: return tms ? TAP_EXIT2_IR : TAP_PAUSE_IR;
      TAP_EXIT2_IR: return tms ? TAP_UPDATE_IR : TAP_SHIFT_IR;
      default: return tms ? TAP_SELECT_DR : TAP_IDLE;
    endcase
  endfunction

  // TMS and TDI change on the falling edge of TCK, TDO is taken on the rising edge
  initial begin : tap_driver
    forever begin
      @(negedge tap_tck);
      if (tap_step_tms.size() > 0) begin
        tap_tms = tap_step_tms.pop_front();
        tap_tdi = tap_step_tdi.pop_front();
        @(posedge tap_tck);
        if (tap_known && $isunknown(tap_tdo)) begin
          fail($sformatf("tap_tdo is unknown in state %s", tap_state.name()));
        end
        if (tap_known && tap_state != TAP_SHIFT_DR && tap_state != TAP_SHIFT_IR &&
            tap_tdo !== 1'b0) begin
          fail($sformatf("tap_tdo is %b in state %s", tap_tdo, tap_state.name()));
        end
        tap_results.push_back(tap_tdo === 1'b1);
        tap_state = tap_next(tap_state, tap_tms);
        tap_steps_done++;
      end
    end
  end

  function automatic void tap_step(bit tms, bit tdi = 1'b0);
    tap_step_tms.push_back(tms);
    tap_step_tdi.push_back(tdi);
    tap_steps_queued++;
  endfunction

  task automatic tap_run();
    wait (tap_steps_done == tap_steps_queued);
  endtask

  task automatic tap_logic_reset();
    tap_run();
    repeat (5) begin
      tap_step(1'b1);
    end
    tap_step(1'b0);
    tap_run();
  endtask

  // tap_trst_n for its minimum length, released 6 ns before a falling edge of TCK
  task automatic tap_pulse_reset();
    @(posedge tap_tck);
    #(TCK_PERIOD * 0.3);
    tap_trst_n = 1'b0;
    tap_state = TAP_RESET;
    #(TAP_RESET_NS);
    tap_trst_n = 1'b1;
  endtask

  // From Run-Test/Idle back to Run-Test/Idle, returning the bits Capture-IR loaded
  task automatic tap_instruction(bit [3:0] code, output bit [3:0] captured);
    tap_run();
    tap_results.delete();
    tap_step(1'b1);
    tap_step(1'b1);
    tap_step(1'b0);
    tap_step(1'b0);
    for (int index = 0; index < 4; index++) begin
      tap_step(index == 3, code[index]);
    end
    tap_step(1'b1);
    tap_step(1'b0);
    tap_run();
    for (int index = 0; index < 4; index++) begin
      captured[index] = tap_results[4+index];
    end
  endtask

  task automatic tap_data(int length, bit [191:0] data_in, output bit [191:0] data_out);
    tap_run();
    tap_results.delete();
    tap_step(1'b1);
    tap_step(1'b0);
    tap_step(1'b0);
    for (int index = 0; index < length; index++) begin
      tap_step(index == length - 1, data_in[index]);
    end
    tap_step(1'b1);
    tap_step(1'b0);
    tap_run();
    data_out = '0;
    for (int index = 0; index < length; index++) begin
      data_out[index] = tap_results[3+index];
    end
  endtask

  task automatic tap_load(bit [3:0] code);
    bit [3:0] captured;
    tap_instruction(code, captured);
    if (captured !== 4'b0001) begin
      fail($sformatf("Capture-IR gave %b, expected 0001", captured));
    end
  endtask

  // IDCODE shifted in two halves with a pass through Pause-DR
  task automatic check_idcode_paused();
    bit [31:0] value;
    tap_run();
    tap_results.delete();
    tap_step(1'b1);
    tap_step(1'b0);
    tap_step(1'b0);
    for (int index = 0; index < 16; index++) begin
      tap_step(index == 15);
    end
    tap_step(1'b0);
    tap_step(1'b0);
    tap_step(1'b1);
    tap_step(1'b0);
    for (int index = 0; index < 16; index++) begin
      tap_step(index == 15);
    end
    tap_step(1'b1);
    tap_step(1'b0);
    tap_run();
    for (int index = 0; index < 16; index++) begin
      value[index] = tap_results[3+index];
      value[16+index] = tap_results[23+index];
    end
    if (value !== IDCODE) begin
      fail($sformatf("IDCODE through Pause-DR reads %h", value));
    end
  endtask

  task automatic check_idcode(string when);
    bit [191:0] data_out;
    tap_data(32, '0, data_out);
    if (data_out[31:0] !== IDCODE) begin
      fail($sformatf("IDCODE %s reads %h", when, data_out[31:0]));
    end
  endtask

  // Scene set-up
  function automatic void configure_ring(int spread);
    push_all(scene.ring(spread));
  endfunction

  function automatic void configure_grid(int origin_x, int origin_y, int scale);
    push(origin_packet(origin_x, origin_y));
    push(scale_packet(scale));
  endfunction

  function automatic void ring_scene();
    configure_ring(6);
    configure_grid(-16 * 256, -16 * 256, 2 * 4096);
  endfunction

  function automatic void random_order(output int order[4]);
    order = '{0, 1, 2, 3};
    for (int index = 3; index > 0; index--) begin
      int other;
      int swap;
      other = stream_random.range(0, index);
      swap = order[index];
      order[index] = order[other];
      order[other] = swap;
    end
  endfunction

  function automatic void step(string text);
    $display("%0.3f ns, clk cycle %0d: %s", $realtime, clk_cycles, text);
  endfunction

  // Pass one, pass two and a readout over the same points
  task automatic frame(int count);
    bit [63:0] points[$];
    points = scene.points(count, 18 * 256);
    push(pass_packet(1'b0));
    push_all(points);
    push(pass_packet(1'b1));
    push_all(points);
    push(pass_packet(1'b0));
    readout();
  endtask

  task automatic end_test();
    wait_readouts();
    cycles(20);
    if (readout_active) begin
      fail("a readout is still in progress at the end");
    end
    if (scene.misses != 0) begin
      fail($sformatf("bench: %0d directed points miss their pixel", scene.misses));
    end
    $display("%s: %0d packets, %0d points, %0d results, %0d occluded, %0d saturated, %0d maps counted, %0d readouts",
             test_name, packets_accepted, model.points, model.results, model.occluded,
             model.saturated, maps_counted, readouts_finished);
    finish_run();
  endtask

  // Workload
  task automatic run_workload();
    bit [63:0] points[$];
    real rate_one;
    real rate_two;
    power_up();

    // Maps go first so that the map stream is idle while the points are timed
    void'(queue_map(0, MAP_RANDOM));
    void'(queue_map(1, MAP_EXTREMES));
    void'(queue_map(2, MAP_REGIONS));
    void'(queue_map(3, MAP_RANDOM));
    configure_ring(8);
    configure_grid(-16 * 256, -16 * 256, 2 * 4096);
    push(pass_packet(1'b0));
    wait_maps_sent();
    flush();
    cycles(64);

    // Scattered points, some outside the grid
    repeat (1000) begin
      points.push_back(scene.point(18 * 256));
    end

    // Runs of cells along x, then one point over and over, then runs along y
    for (int run = 0; run < 4; run++) begin
      for (int column = 0; column < 64; column++) begin
        points.push_back(point_packet(-4096 + 128 * column + 32, (-14 + 8 * run) * 256 + 32,
                                      stream_random.range(-128, 128)));
      end
    end
    repeat (300) begin
      points.push_back(point_packet(5 * 256 + 64, 3 * 256 + 64, 26));
    end
    for (int run = 0; run < 4; run++) begin
      for (int row = 0; row < 64; row++) begin
        points.push_back(point_packet((-13 + 8 * run) * 256 + 32, -4096 + 128 * row + 32,
                                      stream_random.range(-128, 128)));
      end
    end
    repeat (1188) begin
      points.push_back(scene.point(18 * 256));
    end

    timed_stream(points, rate_one);
    push(pass_packet(1'b1));
    flush();
    pass2_streaming = 1'b1;
    timed_stream(points, rate_two);
    pass2_streaming = 1'b0;
    push(pass_packet(1'b0));
    readout();
    $display("FIGURE pass1_points_per_cycle %0.4f", rate_one);
    $display("FIGURE pass2_points_per_cycle %0.4f", rate_two);
    if (pass2_start_ns < 0.0 || pass2_end_ns <= pass2_start_ns) begin
      fail("workload: no pass-two point stream was seen");
    end
    $display("FIGURE pass2_start_ns %0.3f", pass2_start_ns);
    $display("FIGURE pass2_end_ns %0.3f", pass2_end_ns);
    if (model.saturated == 0 || model.occluded == 0) begin
      fail("workload: the scene gave no saturated count or no occluded point");
    end
  endtask

  // BIST through the TAP
  task automatic check_status_zero(string when);
    bit [191:0] status;
    tap_load(IR_BIST_STATUS);
    tap_data(57, '0, status);
    if (status[56:0] !== '0) begin
      fail($sformatf("BIST_STATUS %s reads %h, expected all zeros", when, status[56:0]));
    end
  endtask

  // Runs BIST from BIST_RUN and compares done, the fail flags and the signatures
  task automatic bist_to_result(string label, bit [56:0] expected_status,
                                bit [159:0] expected_signature);
    bit [191:0] status;
    bit [191:0] signature;
    longint started;
    longint captured;

    // Update-IR comes one TCK cycle before the instruction task returns
    tap_load(IR_BIST_RUN);
    started = clk_cycles - longint'(TCK_PERIOD / clk_period) - 1;
    bist_active = 1'b1;

    tap_load(IR_BIST_SIGNATURE);
    tap_data(160, '0, signature);
    if (signature[159:0] !== '0) begin
      fail($sformatf("%s: BIST_SIGNATURE before done reads %h", label, signature[159:0]));
    end

    do begin
      tap_load(IR_BIST_STATUS);
      captured = clk_cycles + 4 * longint'(TCK_PERIOD / clk_period) + 4;
      tap_data(57, '0, status);
    end while (status[0] !== 1'b1 && captured - started < BIST_LIMIT);
    $display("%s: BIST_STATUS %h captured within %0d clk cycles of BIST_RUN", label,
             status[56:0], captured - started);
    if (status[0] !== 1'b1) begin
      fail($sformatf("%s: BIST not done %0d clk cycles after BIST_RUN", label, BIST_LIMIT));
    end
    if (status[56:1] !== expected_status[56:1]) begin
      fail($sformatf("%s: BIST fail flags %h, expected %h", label, status[56:1],
                     expected_status[56:1]));
    end

    tap_load(IR_BIST_SIGNATURE);
    tap_data(160, '0, signature);
    for (int partition = 0; partition < 4; partition++) begin
      if (signature[32*partition+:32] !== expected_signature[32*partition+:32]) begin
        fail($sformatf("%s: partition %0d signature %h, expected %h", label, partition,
                       signature[32*partition+:32], expected_signature[32*partition+:32]));
      end
    end
    if (signature[159:128] !== expected_signature[159:128]) begin
      fail($sformatf("%s: histogram signature %h, expected %h", label, signature[159:128],
                     expected_signature[159:128]));
    end
  endtask

  task automatic bist_to_pass(string label);
    bist_to_result(label, 57'h1, {expected_histogram, {4{expected_partition}}});
  endtask

  task automatic check_bypass(bit [3:0] code);
    bit [191:0] data_out;
    bit [8:0] pattern;
    pattern = 9'b1_0110_1001;
    tap_load(code);
    tap_data(9, 192'(pattern), data_out);
    if (data_out[8:0] !== {pattern[7:0], 1'b0}) begin
      fail($sformatf("bypass under %b shifts out %b for %b", code, data_out[8:0], pattern));
    end
  endtask

  // rst_n with TCK running
  // The pulse falls 6 ns after the rising edge of the given TAP step and rises 25 ns later, so
  // that the two rising edges after its release, over which the mode register and tap_tdo stay
  // clear, are the next two steps.
  task automatic core_reset_on_step(int steps);
    wait (tap_steps_done == steps);
    #(TCK_PERIOD * 0.3);
    core_reset_begin();
    #(RESET_NS + 5.0);
    rst_n = 1'b1;
  endtask

  task automatic check_tap_across_reset();
    bit [11:0] expected;
    bit [11:0] shifted;
    int first;

    step("rst_n in Shift-DR under BYPASS, tap_tdo 0 to the second TCK edge after release");
    tap_load(IR_BYPASS);
    tap_run();
    tap_results.delete();
    first = tap_steps_done;
    tap_step(1'b1);
    tap_step(1'b0);
    tap_step(1'b0);
    for (int index = 0; index < 12; index++) begin
      tap_step(index == 11, 1'b1);
    end
    tap_step(1'b1);
    tap_step(1'b0);
    core_reset_on_step(first + 6);
    tap_run();
    expected = 12'b1111_1100_0110;
    for (int index = 0; index < 12; index++) begin
      shifted[index] = tap_results[3+index];
    end
    if (shifted !== expected) begin
      fail($sformatf("tap_tdo across rst_n in Shift-DR reads %b, expected %b", shifted,
                     expected));
    end

    step("rst_n released one TCK edge before Update-IR of BIST_RUN, which sets no mode");
    tap_run();
    first = tap_steps_done;
    fork
      tap_load(IR_BIST_RUN);
      core_reset_on_step(first + 7);
    join
    cycles(3000);
    check_status_zero("after BIST_RUN left Update-IR on the second TCK edge after rst_n");
  endtask

  task automatic run_bist();
    power_up();
    tap_step(1'b0);
    check_idcode("after tap_trst_n");
    tap_load(IR_IDCODE);
    check_idcode("under IDCODE");
    check_idcode_paused();
    check_bypass(IR_BYPASS);
    check_bypass(4'b1010);

    bist_to_pass("first run");

    step("tap_trst_n part-way through a run clears every controller");
    tap_load(IR_BIST_RUN);
    cycles(1000);
    tap_pulse_reset();
    tap_step(1'b0);
    check_idcode("after tap_trst_n during BIST");
    check_status_zero("after tap_trst_n during BIST");
    bist_to_pass("run after tap_trst_n");

    step("Test-Logic-Reset also ends BIST");
    tap_logic_reset();
    check_idcode("after Test-Logic-Reset");
    check_status_zero("after Test-Logic-Reset");

    check_tap_across_reset();

    step("rst_n alone with TCK stopped clears test_mode and bist_mode");
    tap_load(IR_SCAN_MODE);
    test_mode_possible = 1'b1;
    tap_load(IR_BIST_RUN);
    tck_running = 1'b0;
    cycles(100);
    core_reset();
    ring_scene();
    queue_set('{2, 0, 3, 1});
    frame(400);
  endtask

  // BIST with faulty macros
  // The stuck bits are set by plusargs of the macro models, which this run checks. Every SRAM
  // reads bits 127:96 as 1, so its fold is all ones on r0, and every register file reads bits
  // 31:0 as 0, so its fold is all ones on r1. With every fold alike, each second partial XOR of
  // a chain would be 0, so map macro 1, histogram macro 1 and z-buffer macro 1 also read their
  // next slice stuck at the other value. Every fold bit and every partial XOR of each MISR input
  // is then 1 on r0 or r1 reads, in all four partitions and in the histogram.
  localparam string SRAM_STUCK = {"127:96,1,u_sram.u_macro,95:64,0,g_macro[1].u_sram.u_macro,",
                                  "95:64,0,g_macro_sram[1].u_sram.u_macro"};
  localparam string REGFILE_STUCK = "31:0,0,u_rf.u_macro,63:32,1,g_macro[1].u_rf.u_macro";

  function automatic void stick_bits(ref stuck_list_t stuck, input int macro, int high, int low,
                                     bit value);
    for (int position = low; position <= high; position++) begin
      stuck.push_back('{macro: macro, position: position, value: value});
    end
  endfunction

  task automatic run_bist_fault();
    stuck_list_t stuck;
    string setting;
    bit [15:0] partition_failing;
    bit [15:0] histogram_failing;
    bit [31:0] faulty_partition;
    bit [31:0] faulty_histogram;
    bit [56:0] expected_status;
    int mismatches;
    power_up();
    tap_step(1'b0);

    setting = "";
    void'($value$plusargs("fakeram_stuck_bit=%s", setting));
    if (setting != SRAM_STUCK) begin
      fail($sformatf("bench: bist_fault needs +fakeram_stuck_bit=%s", SRAM_STUCK));
    end
    setting = "";
    void'($value$plusargs("fakeregfile_stuck_bit=%s", setting));
    if (setting != REGFILE_STUCK) begin
      fail($sformatf("bench: bist_fault needs +fakeregfile_stuck_bit=%s", REGFILE_STUCK));
    end

    // Macros 0 to 7 are SRAMs and 8 to 11 register files, as in the fail flags
    for (int macro = 0; macro < 8; macro++) begin
      stick_bits(stuck, macro, 127, 96, 1'b1);
    end
    stick_bits(stuck, 1, 95, 64, 1'b0);
    for (int macro = 8; macro < 12; macro++) begin
      stick_bits(stuck, macro, 31, 0, 1'b0);
    end
    stick_bits(stuck, 9, 63, 32, 1'b1);
    faulty_partition = march_with_faults(8, 4, stuck, mismatches, partition_failing);
    faulty_histogram = march_with_faults(8, 0, stuck, mismatches, histogram_failing);
    if (partition_failing != 16'h0FFF || histogram_failing != 16'h00FF) begin
      fail($sformatf("model: stuck bits fail macros %h and %h, expected 0fff and 00ff",
                     partition_failing, histogram_failing));
    end
    expected_status = {histogram_failing[7:0], {4{partition_failing[11:0]}}, 1'b1};
    bist_to_result("stuck bits in every macro", expected_status,
                   {faulty_histogram, {4{faulty_partition}}});
  endtask

  // Resets
  task automatic run_resets();
    bit [63:0] points[$];
    real phase;
    int parity;
    parity = seed % 2;
    phase = 0.15 + 0.35 * real'(seed % 3);

    // Power-up needs both functional resets, so the TAP is the part left in its start state
    step("rst_n and npu_rst_n from the start state, TCK stopped and tap_trst_n never asserted");
    tck_running = 1'b0;
    tap_trst_n = 1'b1;
    rst_n = 1'b0;
    npu_rst_n = 1'b0;
    model.reset();
    npu_state_known = 1'b1;
    #(RESET_NS);
    rst_n = 1'b1;
    npu_rst_n = 1'b1;
    checking = 1'b1;
    ring_scene();
    push(pass_packet(1'b0));
    points = scene.points(200, 18 * 256);
    push_all(points);
    readout();

    step("npu_rst_n alone in mid-traffic, with the first beat of a new set waiting on the port");
    points = scene.points(600, 18 * 256);
    push_all(points);
    cycles(150);
    #(phase);
    npu_reset_begin();
    npu_window();
    queue_set('{1, 3, 0, 2});
    hold_reset();
    npu_rst_n = 1'b1;

    // TCK starts inside tap_trst_n, because a TAP left in its start state could pass through
    // Update-IR on its way to Test-Logic-Reset
    step("tap_trst_n alone in mid-traffic, then a TAP access in the first TCK cycle");
    push_all(points);
    cycles(200);
    tap_trst_n = 1'b0;
    tap_state = TAP_RESET;
    tck_running = 1'b1;
    #(TAP_RESET_NS);
    tap_trst_n = 1'b1;
    tap_known = 1'b1;
    tap_step(1'b0);
    check_idcode("after tap_trst_n in mid-traffic");
    push(pass_packet(1'b1));
    push_all(points);
    push(pass_packet(1'b0));
    readout();

    step("rst_n alone on a beat of the last map of a set, which drops the rest of the set");
    queue_set('{0, 1, 2, 3});
    push_all(points);
    wait_map_beat(3, 300 + parity, phase);
    core_reset();
    queue_set('{3, 2, 1, 0});
    ring_scene();
    frame(500);

    step("npu_rst_n alone on a beat of the first map of a set, of the other parity");
    queue_set('{0, 2, 1, 3});
    push(pass_packet(1'b0));
    points = scene.points(500, 18 * 256);
    push_all(points);
    wait_map_beat(0, 601 - parity, phase);
    npu_reset_begin();
    npu_window();
    queue_set('{0, 2, 1, 3});
    hold_reset();
    npu_rst_n = 1'b1;
    push(pass_packet(1'b1));
    push_all(points);
    push(pass_packet(1'b0));

    step("rst_n alone during a readout, then a whole readout of the cleared histogram");
    push(readout_packet());
    flush();
    wait (readout_active && readout_beat >= 1500 + parity);
    #(phase);
    core_reset();
    if (readouts_truncated == 0) begin
      fail("the readout was not cut by rst_n");
    end
    readout();

    step("both resets together, in mid-traffic and on a beat of a map");
    ring_scene();
    queue_set('{2, 3, 0, 1});
    push(pass_packet(1'b0));
    points = scene.points(500, 18 * 256);
    push_all(points);
    wait_map_beat(2, 40 + parity, phase);
    both_resets_begin();
    npu_window();
    queue_set('{2, 3, 0, 1});
    hold_reset();
    rst_n = 1'b1;
    npu_rst_n = 1'b1;
    ring_scene();
    frame(500);
    resets_in_flight(phase);
  endtask

  // Every point is aimed into all four images at one depth, so that each partition returns a
  // result for nearly every pass-two point and results are on their way to the top when rst_n
  // falls. The clear then restarts the z-buffer clear part-way through.
  task automatic resets_in_flight(real phase);
    bit [63:0] points[$];
    step("rst_n alone while every partition returns pass-two results");
    push_all(scene.aim());
    configure_grid(-32768, -32768, 1024);
    queue_set('{1, 2, 3, 0});
    for (int index = 0; index < 300; index++) begin
      points.push_back(scene.aim_point(1000, 16 * (index % 126) + 8, 16 * (index % 62) + 8));
    end
    push(pass_packet(1'b0));
    push_all(points);
    wait_maps_sent();
    flush();
    push(pass_packet(1'b1));
    push_all(points);
    cycles(150);
    #(phase);
    core_reset();

    step("rst_n alone part-way through a z-buffer clear");
    push(clear_packet(1'b1, 1'b0));
    flush();
    cycles(80);
    #(phase);
    core_reset();
    ring_scene();
    queue_set('{3, 1, 2, 0});
    frame(300);
  endtask

  // Map sets across resets
  task automatic run_mapsets();
    bit [63:0] points[$];
    map_job jobs[4];
    power_up();
    ring_scene();

    step("the first set after power-up is used whole");
    queue_set('{2, 0, 3, 1});
    frame(400);

    step("npu_rst_n with cameras 0 and 1 loaded and camera 2 half sent, then the set again");
    queue_set('{0, 1, 2, 3});
    push(pass_packet(1'b0));
    points = scene.points(400, 18 * 256);
    push_all(points);
    wait_map_beat(2, 1024, 0.3);
    npu_reset_begin();
    npu_window();
    queue_set('{0, 1, 2, 3});
    hold_reset();
    npu_rst_n = 1'b1;
    push(pass_packet(1'b1));
    push_all(points);
    push(pass_packet(1'b0));
    readout();

    step("rst_n alone at the same place, the rest of the set dropped, then a whole set");
    queue_set('{0, 1, 2, 3});
    push_all(points);
    wait_map_beat(2, 1024, 0.7);
    core_reset();
    queue_set('{1, 0, 3, 2});
    ring_scene();
    frame(400);

    // Partitions 0 to 2 have used and released their maps of the unfinished set, so a resent
    // set after npu_rst_n alone would load them a second time. Both resets are the recovery.
    // +npu_reset_alone asserts npu_rst_n alone here, which the bench must refuse.
    step("both resets after partitions 0 to 2 end a short pass two, camera 3 half sent");
    for (int camera = 0; camera < 3; camera++) begin
      jobs[camera] = queue_map(camera, camera);
    end
    push(pass_packet(1'b0));
    points = scene.points(400, 18 * 256);
    push_all(points);
    wait_maps_sent();
    flush();
    cycles(100);
    push(pass_packet(1'b1));
    for (int index = 0; index < 3; index++) begin
      push(points[index]);
    end
    push(pass_packet(1'b0));
    flush();
    cycles(200);
    jobs[3] = queue_map(3, 3);
    wait_map_beat(3, 1024, 0.3);
    if ($test$plusargs("npu_reset_alone")) begin
      npu_reset_begin();
    end else begin
      both_resets_begin();
    end
    npu_window();
    foreach (jobs[camera]) begin
      queue_again(jobs[camera]);
    end
    hold_reset();
    rst_n = 1'b1;
    npu_rst_n = 1'b1;
    ring_scene();
    frame(400);
    reset_after_origin();
  endtask

  // The partitions' input registers still hold the last packet after rst_n, so the origin
  // packet sent last must not come back into the reset grid.
  task automatic reset_after_origin();
    step("rst_n alone right after a grid origin packet, then a frame on the reset grid");
    push(origin_packet(-3 * 256, -5 * 256));
    flush();
    cycles(40);
    core_reset();
    queue_set('{3, 1, 2, 0});
    configure_ring(6);
    frame(400);
  endtask

  // Review cases on points
  function automatic void check_straddle(bit [63:0] dropped, bit [63:0] kept, int origin_x,
                                         int origin_y);
    bev_t dropped_cell;
    bev_t kept_cell;
    dropped_cell = bev_cell(dropped[15:0], dropped[31:16], 16'(origin_x), 16'(origin_y),
                            16'd16384);
    kept_cell = bev_cell(kept[15:0], kept[31:16], 16'(origin_x), 16'(origin_y), 16'd16384);
    if (dropped_cell.in_grid || !kept_cell.in_grid) begin
      fail("bench: a grid probe and its follower do not straddle the grid edge");
    end
  endfunction

  task automatic run_review_points();
    bit [63:0] first[$];
    bit [63:0] second[$];
    bit [63:0] bank_points[8];
    bit [63:0] column_probe;
    bit [63:0] column_follower;
    bit [63:0] row_probe;
    bit [63:0] row_follower;
    int row_origin;
    int lane_order[4];
    int depth[4];
    int targets[4];
    int zx;
    int zy;
    int permutation;
    int occluded_expected;
    bev_t bev;
    power_up();
    ready_percent = 75;
    queue_set('{0, 1, 2, 3});
    push_all(scene.aim());
    configure_grid(-32768, -32768, 1024);

    step("four lanes of one z-buffer word back to back in every order, a word for each");
    permutation = 0;
    occluded_expected = 0;
    for (int a = 0; a < 4; a++) begin
      for (int b = 0; b < 4; b++) begin
        for (int c = 0; c < 4; c++) begin
          if (a == b || a == c || b == c) begin
            continue;
          end
          lane_order = '{a, b, c, 6 - a - b - c};
          zy = 1 + permutation;
          for (int lane = 0; lane < 4; lane++) begin
            depth[lane] = 900 + 97 * lane + 13 * permutation;
          end
          for (int slot = 0; slot < 4; slot++) begin
            zx = 4 * (permutation % 16) + lane_order[slot];
            first.push_back(scene.aim_point(depth[lane_order[slot]], 32 * zx + 8, 32 * zy + 8));
          end
          for (int lane = 0; lane < 4; lane++) begin
            zx = 4 * (permutation % 16) + lane;
            second.push_back(scene.aim_point(depth[lane] + 64, 32 * zx + 4, 32 * zy + 8));
            second.push_back(scene.aim_point(depth[lane] + 65, 32 * zx + 12, 32 * zy + 24));
            occluded_expected++;
          end
          permutation++;
        end
      end
    end

    step("one lane again and again (nearest 1278), with its neighbours right behind");
    zy = 28;
    for (int slot = 0; slot < 7; slot++) begin
      first.push_back(scene.aim_point(1500 - 37 * ((slot * 3) % 7), 32 * 22 + 8, 32 * zy + 8));
    end
    first.push_back(scene.aim_point(1700, 32 * 21 + 8, 32 * zy + 8));
    first.push_back(scene.aim_point(1800, 32 * 23 + 8, 32 * zy + 8));
    second.push_back(scene.aim_point(1278 + 64, 32 * 22 + 8, 32 * zy + 8));
    second.push_back(scene.aim_point(1278 + 65, 32 * 22 + 8, 32 * zy + 8));
    second.push_back(scene.aim_point(1764, 32 * 21 + 8, 32 * zy + 8));
    second.push_back(scene.aim_point(1865, 32 * 23 + 8, 32 * zy + 8));
    occluded_expected += 2;

    step("image borders: u0 at 0, 126 and just past, v0 at 0, 62 and just past");
    for (int index = 0; index < 4; index++) begin
      targets = '{0, -1, 2031, 2032};
      first.push_back(scene.aim_point(700, targets[index], 32 * 30 + 8));
      second.push_back(scene.aim_point(700, targets[index], 32 * 30 + 8));
      targets = '{0, -1, 1007, 1008};
      first.push_back(scene.aim_point(700, 1032 + 32 * index, targets[index]));
      second.push_back(scene.aim_point(700, 1032 + 32 * index, targets[index]));
    end
    push(pass_packet(1'b0));
    push_all(first);

    // A point one LSB outside the grid writes no depth, so a farther point in the same
    // z-buffer cell stays visible. One probe lies past the column edge, one past the row edge.
    step("points just outside the grid in pass one");
    column_probe = scene.aim_point(511, 1032, 32 * 29 + 8);
    column_follower = scene.aim_point(600, 1032, 32 * 29 + 8);
    row_probe = scene.aim_point(1024, 1032, 32 * 27 + 8);
    row_follower = scene.aim_point(1100, 1032, 32 * 27 + 8);
    row_origin = int'($signed(row_probe[31:16])) + 1;
    check_straddle(column_probe, column_follower, 512, -2048);
    check_straddle(row_probe, row_follower, 0, row_origin);
    configure_grid(512, -2048, 16384);
    push(column_probe);
    configure_grid(0, row_origin, 16384);
    push(row_probe);

    push(pass_packet(1'b1));
    configure_grid(-32768, -32768, 1024);
    push_all(second);
    configure_grid(512, -2048, 16384);
    push(column_follower);
    configure_grid(0, row_origin, 16384);
    push(row_follower);

    // Grid of 4 cells a metre from (2 m, -8 m), so columns -1, 0, 63, 64 and rows -1, 0, 63,
    // 64 lie one LSB apart
    step("points on every BEV grid edge");
    push(clear_packet(1'b1, 1'b0));
    configure_grid(512, -2048, 16384);
    targets = '{511, 512, 4607, 4608};
    for (int index = 0; index < 4; index++) begin
      push(point_packet(targets[index], 0, 0));
    end
    targets = '{-2049, -2048, 2047, 2048};
    for (int index = 0; index < 4; index++) begin
      push(point_packet(1024 + 256 * index, targets[index], 0));
    end
    readout();
    if (model.occluded != CAMERAS * occluded_expected) begin
      fail($sformatf("bench: %0d occluded results, the lane cases plan %0d", model.occluded,
                     CAMERAS * occluded_expected));
    end

    step("a point in every bank, then a readout, a clear or a pass change in the next cycle");
    configure_grid(-32768, -32768, 1024);
    push(clear_packet(1'b1, 1'b0));
    for (int bank = 0; bank < 8; bank++) begin
      bank_points[bank] = point_packet(1024, (24 + bank) * 1024 - 32768 + 512, 0);
      bev = bev_cell(bank_points[bank][15:0], bank_points[bank][31:16], 16'h8000, 16'h8000,
                     16'd1024);
      if (histogram_bank(bev.index, 8) != bank) begin
        fail($sformatf("bench: the point for bank %0d falls into another bank", bank));
      end
    end
    for (int bank = 0; bank < 8; bank++) begin
      push(bank_points[bank]);
    end
    push(readout_packet());
    readout();
    for (int bank = 7; bank >= 0; bank--) begin
      push(bank_points[bank]);
    end
    readout();
    for (int bank = 0; bank < 8; bank++) begin
      push(bank_points[bank]);
    end
    push(clear_packet(1'b0, 1'b1));
    push(bank_points[3]);
    readout();
    for (int bank = 7; bank >= 0; bank--) begin
      push(bank_points[bank]);
    end
    push(pass_packet(1'b0));

    step("pass one around a z-buffer clear and a pass change, each in the next cycle");
    push(scene.aim_point(500, 32 * 40 + 8, 32 * 3 + 8));
    push(clear_packet(1'b1, 1'b0));
    push(scene.aim_point(900, 32 * 40 + 8, 32 * 3 + 8));
    push(scene.aim_point(1000, 32 * 41 + 8, 32 * 3 + 8));

    // Camera 0 gets depth 2x + P[2][3] / 4, so that x = 32767 reaches 65535 and 65536
    step("depths at both ends of the depth test");
    targets = '{64, 32, 2, 0};
    for (int row = 0; row < 3; row++) begin
      for (int column = 0; column < 4; column++) begin
        push(matrix_packet(0, row, column, column == 0 ? targets[row] * ONE : 0));
      end
    end
    push(matrix_packet(0, 2, 3, 4));
    push(point_packet(32767, 0, 0));
    push(matrix_packet(0, 2, 3, 8));
    push(point_packet(32767, 0, 0));
    push(pass_packet(1'b1));
    push(matrix_packet(0, 2, 3, 4));
    push(point_packet(32767, 0, 0));
    push(point_packet(63, 0, 0));
    push(matrix_packet(0, 2, 3, 0));
    push(point_packet(64, 0, 0));
    push(scene.aim_point(1064, 32 * 41 + 8, 32 * 3 + 8));
    push(scene.aim_point(1065, 32 * 41 + 8, 32 * 3 + 8));
    push(scene.aim_point(964, 32 * 40 + 8, 32 * 3 + 8));
    push(scene.aim_point(965, 32 * 40 + 8, 32 * 3 + 8));
    queue_set('{3, 2, 1, 0});
    push(pass_packet(1'b0));
    readout();
    tie_frame();
    far_depth_lanes();
  endtask

  // Ties and bursts
  // Classes 0 and 7 tie at 14 in every pixel, so class 0 wins and a single score bit set in
  // class 7 changes the result. A patch around pixel (64, 32) holds class 7 alone.
  function automatic map_image tie_map();
    map_image image;
    image = new();
    for (int row = 0; row < IMAGE_ROWS; row++) begin
      for (int column = 0; column < IMAGE_COLUMNS; column++) begin
        if (row >= 30 && row <= 34 && column >= 56 && column <= 76) begin
          image.pixel[row][column] = 32'hF000_0000;
        end else begin
          image.pixel[row][column] = 32'hE000_000E;
        end
      end
    end
    return image;
  endfunction

  function automatic void queue_image(int camera, map_image image);
    map_job job;
    job = new();
    job.camera = camera;
    job.image = image;
    job.length = MAP_BEATS;
    job.last = 1'b1;
    npu_jobs.push_back(job);
  endfunction

  // A point at depth x and lateral offset y with z = 0 lands in the class-7 patch under the aim
  // matrices, and with the grid at (0, 0) and 64 LSBs a cell in cell (x / 64, y / 64)
  function automatic bit [63:0] burst_point(int column, int row, int bank);
    bit [63:0] data;
    bev_t bev;
    data = point_packet(64 * column + 20, 64 * row + 10, 0);
    bev = bev_cell(data[15:0], data[31:16], 16'h0, 16'h0, 16'd16384);
    if (!bev.in_grid || histogram_bank(bev.index, 4) != bank) begin
      fail($sformatf("bench: burst point for cell %0d, %0d misses bank %0d", column, row, bank));
    end
    return data;
  endfunction

  task automatic tie_frame();
    int columns[6];
    step("tie maps, one point on pixel 4k + 3 of every beat of a map row");
    for (int camera = 0; camera < CAMERAS; camera++) begin
      queue_image(camera, tie_map());
    end
    push_all(scene.aim());
    push(clear_packet(1'b1, 1'b1));
    configure_grid(-32768, -32768, 1024);
    push(pass_packet(1'b1));
    for (int beat = 0; beat < 32; beat++) begin
      push(scene.aim_point(1000, 16 * (4 * beat + 3), 16 * 10));
    end

    // Four results of one point form one update of four in a lane, and the copies behind it
    // merge into it while its word is read. Then different words of one bank in turn fill
    // that bank's queue, so that its last updates are still queued when the readout arrives.
    step("a burst on one cell of bank 1, a burst over words of bank 3, a readout right behind");
    configure_grid(0, 0, 16384);
    repeat (12) begin
      push(burst_point(3, 0, 1));
    end
    columns = '{15, 23, 7, 31, 14, 6};
    for (int index = 0; index < 24; index++) begin
      push(burst_point(columns[index % 6], 0, 3));
    end
    push(burst_point(7, 0, 3));
    push(burst_point(6, 0, 3));
    push(readout_packet());
    push(pass_packet(1'b0));
    wait_readouts();
  endtask

  // Depths from 32 m up set bit 13 of a stored depth, which the near scenes leave clear. Each
  // lane of each z-buffer macro gets its own depth, the lane in bits 11:10 and the macro in 9:8.
  task automatic far_depth_lanes();
    bit [63:0] first[$];
    bit [63:0] second[$];
    int occluded_before;
    int depth;
    int zx;
    int zy;
    step("far depths in every lane of every z-buffer macro, then pass two at + 64 and + 65");
    push_all(scene.aim());
    configure_grid(-32768, -32768, 1024);
    queue_set('{0, 1, 2, 3});
    push(clear_packet(1'b1, 1'b0));
    for (int macro = 0; macro < 4; macro++) begin
      for (int lane = 0; lane < 4; lane++) begin
        depth = 8192 + 1024 * lane + 256 * macro + 85;
        zx = 4 * (6 + macro) + lane;
        zy = 7 + 6 * macro;
        first.push_back(scene.aim_point(depth, 32 * zx + 8, 32 * zy + 8));
        second.push_back(scene.aim_point(depth + 64, 32 * zx + 4, 32 * zy + 8));
        second.push_back(scene.aim_point(depth + 65, 32 * zx + 12, 32 * zy + 24));
      end
    end
    occluded_before = model.occluded;
    push(pass_packet(1'b0));
    push_all(first);
    push(pass_packet(1'b1));
    push_all(second);
    push(pass_packet(1'b0));
    readout();
    if (model.occluded - occluded_before != CAMERAS * 16) begin
      fail($sformatf("bench: %0d occluded results, the far depths plan %0d",
                     model.occluded - occluded_before, CAMERAS * 16));
    end
  endtask

  // Review cases on maps
  task automatic run_review_maps();
    bit [63:0] points[$];
    int ended;
    map_job job;
    power_up();
    ring_scene();
    queue_set('{0, 1, 2, 3});
    wait_maps_sent();

    step("next frame's maps during pass one, with gaps, waiting behind the loaded maps");
    npu_gap_percent = 30;
    queue_set('{3, 1, 0, 2});
    ended = maps_ended + 4;
    frame(400);

    step("pass two right after the last beat of the set is taken");
    push(pass_packet(1'b0));
    points = scene.points(400, 18 * 256);
    push_all(points);
    flush();
    while (maps_ended < ended) begin
      @(negedge npu_clk);
    end
    @(negedge clk);
    push(pass_packet(1'b1));
    push_all(points);
    push(pass_packet(1'b0));
    readout();

    step("a map that ends early, one that runs into the next packet and one that ends late");
    npu_gap_percent = 10;
    job = queue_map(0, MAP_RANDOM, 1001);
    queue_again(job);
    job = queue_map(1, MAP_EXTREMES, MAP_BEATS, 1'b0);
    queue_again(job);
    queue_again(job);
    job = queue_map(2, MAP_REGIONS, MAP_BEATS + 3);
    queue_again(job);
    void'(queue_map(3, MAP_RANDOM));
    frame(400);
    if (maps_counted != 12) begin
      fail($sformatf("bench: %0d maps counted, the cases plan 12", maps_counted));
    end

    // The end of pass two waits in partition 3 for camera 3's late map and releases it, so
    // the next set, whose first map is camera 3's, is not blocked behind it.
    step("pass two without points before camera 3's map, then a set in order 3, 0, 1, 2");
    npu_gap_percent = 0;
    for (int camera = 0; camera < 3; camera++) begin
      void'(queue_map(camera, MAP_RANDOM));
    end
    push(pass_packet(1'b0));
    points = scene.points(400, 18 * 256);
    push_all(points);
    wait_maps_sent();
    flush();
    cycles(100);
    push(pass_packet(1'b1));
    push(pass_packet(1'b0));
    flush();
    cycles(200);
    void'(queue_map(3, MAP_RANDOM));
    queue_set('{3, 0, 1, 2});
    frame(400);

    // Camera 0's next map follows its first back to back, so the beats already on their way
    // when the first map loads wait in partition 0's beat queue until that frame's pass two
    // ends. After rst_n the queue fills entry 0 first. The two-beat packet and the first map
    // take 2,050 entries, a whole number of turns of the ten-entry queue, which puts the first
    // waiting beat in entry 0 and the others after it. Points on every pixel of row 0 read the
    // map in the second frame.
    step("camera 0's next map right behind its loaded one, then a frame on its first row");
    core_reset();
    points.delete();
    for (int column = 0; column < IMAGE_COLUMNS - 1; column++) begin
      points.push_back(scene.aim_point(1000, 16 * column, 0));
    end
    push_all(scene.aim());
    configure_grid(-32768, -32768, 1024);
    void'(queue_map(0, MAP_RANDOM, 2));
    for (int camera = 1; camera < 4; camera++) begin
      void'(queue_map(camera, MAP_RANDOM));
    end
    void'(queue_map(0, MAP_RANDOM));
    job = queue_map(0, MAP_RANDOM);
    job.back_to_back = 1'b1;
    for (int camera = 1; camera < 4; camera++) begin
      void'(queue_map(camera, MAP_RANDOM));
    end
    repeat (2) begin
      push(pass_packet(1'b0));
      push_all(points);
      push(pass_packet(1'b1));
      push_all(points);
      push(pass_packet(1'b0));
      readout();
    end
  endtask

  // Constrained-random streams. Arguments are drawn one statement at a time, because the order
  // in which a simulator evaluates the arguments of one call is not defined.
  function automatic bit [63:0] random_extra();
    int pick;
    int first;
    int second;
    bit [63:0] noise;
    pick = stream_random.range(0, 99);
    first = stream_random.range(-18, 15);
    second = stream_random.range(-18, 3);
    noise = stream_random.wide();
    if (pick < 30) begin
      return matrix_packet(first & 3, 3, second & 3, int'(noise[17:0]));
    end
    if (pick < 60) begin
      return {4'(7 + (first & 7) + (second & 1)), noise[59:0]};
    end
    if (pick < 75) begin
      return clear_packet(1'b1, noise[62]);
    end
    if (pick < 85) begin
      return origin_packet(-18 * 256 + (first & 3) * 256, -18 * 256 + (second & 3) * 256);
    end
    if (pick < 95) begin
      return clear_packet(1'b0, noise[63]);
    end
    return readout_packet();
  endfunction

  function automatic bit [63:0] random_point(bit [63:0] earlier[$]);
    if (earlier.size() > 0 && stream_random.chance(40)) begin
      return earlier[stream_random.range(0, earlier.size() - 1)];
    end
    if (stream_random.chance(2)) begin
      return {TYPE_POINT, 12'h0, 48'(stream_random.wide())};
    end
    return scene.point(20 * 256);
  endfunction

  function automatic void random_push(bit [63:0] data);
    if (stream_random.chance(30)) begin
      data = with_noise(data, stream_random.wide());
    end
    push(data, stream_random.chance(10) ? stream_random.range(1, 6) : 0);
  endfunction

  task automatic run_random();
    bit [63:0] earlier[$];
    int origin_x;
    int origin_y;
    int order[4];
    int scales[4];
    scales = '{0, 8192, 10240, 65535};
    power_up();
    ready_percent = stream_random.range(50, 95);
    npu_gap_percent = stream_random.range(0, 40);
    $display("random: hist_tready %0d%%, seg_tvalid gaps %0d%%", ready_percent,
             npu_gap_percent);
    for (int frame_index = 0; frame_index < 3; frame_index++) begin
      random_order(order);
      for (int index = 0; index < 4; index++) begin
        void'(queue_map(order[index], stream_random.range(0, 3)));
      end

      // Configuration, with arbitrary coefficients for one camera in the last frame
      configure_ring(stream_random.range(0, 40));
      if (frame_index == 2) begin
        for (int row = 0; row < 3; row++) begin
          for (int column = 0; column < 4; column++) begin
            random_push(matrix_packet(3, row, column, int'(stream_random.next())));
          end
        end
      end
      origin_x = stream_random.range(-18, -14) * 256;
      origin_y = stream_random.range(-18, -14) * 256;
      random_push(origin_packet(origin_x, origin_y));
      random_push(scale_packet(scales[stream_random.range(0, 3)]));

      // Pass one
      earlier.delete();
      random_push(pass_packet(1'b0));
      repeat (stream_random.range(300, 600)) begin
        bit [63:0] data;
        data = random_point(earlier);
        earlier.push_back(data);
        random_push(data);
        if (stream_random.chance(3)) begin
          random_push(random_extra());
        end
      end

      // Pass two, opened by a point so that the map release at its end is certain
      random_push(pass_packet(1'b1));
      if (stream_random.chance(30)) begin
        random_push(pass_packet(1'b1));
      end
      random_push(random_point(earlier));
      repeat (stream_random.range(300, 600)) begin
        random_push(random_point(earlier));
        if (stream_random.chance(3)) begin
          random_push(random_extra());
        end
      end
      random_push(pass_packet(1'b0));
      random_push(readout_packet());
      if (stream_random.chance(50)) begin
        random_push(readout_packet());
      end
      flush();
    end
    sweep_front_end();
    wait_readouts(400000);
  endtask

  // Front-end sweep
  // Scores of each class on the two colours of a checkerboard, close to a quarter circle, so
  // that the winning class changes every few sixteenths of fu and fv and a pixel coordinate
  // one LSB off shows as another class.
  function automatic map_image fan_map(int rotation);
    map_image image;
    int near_score[CLASSES];
    int far_score[CLASSES];
    int class_index;
    near_score = '{15, 14, 13, 12, 10, 7, 4, 0};
    far_score = '{0, 4, 7, 9, 11, 13, 14, 15};
    image = new();
    image.label = rotation;
    for (int row = 0; row < IMAGE_ROWS; row++) begin
      for (int column = 0; column < IMAGE_COLUMNS; column++) begin
        for (int slot = 0; slot < CLASSES; slot++) begin
          class_index = (slot + rotation) % CLASSES;
          image.pixel[row][column][4*class_index+:4] =
            4'((row + column) % 2 == 0 ? near_score[slot] : far_score[slot]);
        end
      end
    end
    return image;
  endfunction

  // Depth is about 2x for every camera, u = 63 + f y / 2048 x and v = 32 + f z / 4096 x. The
  // focal coefficient f grows with the depth range, so that y and z reach the image borders
  // at every depth.
  function automatic void sweep_matrix(int lead, output int coefficient[3][4]);
    int focal;
    focal = lead < 15 ? 1 << (lead + 2) : 131071;
    coefficient = '{'{126 * ONE, focal, 0, 0}, '{64 * ONE, 0, focal / 2, 0},
                    '{2 * ONE + 1, 0, 0, 0}};
  endfunction

  function automatic int clamp_coordinate(longint value);
    if (value < -32768) begin
      return -32768;
    end
    if (value > 32767) begin
      return 32767;
    end
    return int'(value);
  endfunction

  // A point at the given u4 (or v4) whose product q * r lies as close as the window allows to
  // the top (or the bottom) of its rounding step, so that r or the product one LSB off moves it
  // to the next pixel sixteenth
  function automatic bit [63:0] rounding_edge_point(int coefficient[3][4], int x, int target,
                                                    int across, bit vertical, bit top);
    longint estimate;
    longint remainder;
    longint best_remainder;
    int y;
    int z;
    int best_y;
    int best_z;
    bit found;
    projection_t projection;
    found = 1'b0;
    best_remainder = 0;
    best_y = 0;
    best_z = 0;
    for (int step = -96; step <= 96; step++) begin
      if (vertical) begin
        estimate = longint'(target - 512) * 128 * x / coefficient[1][2];
        z = clamp_coordinate(estimate + step);
        y = clamp_coordinate(longint'(across - 1008) * 128 * x / coefficient[0][1]);
      end else begin
        estimate = longint'(target - 1008) * 128 * x / coefficient[0][1];
        y = clamp_coordinate(estimate + step);
        z = clamp_coordinate(longint'(across - 512) * 128 * x / coefficient[1][2]);
      end
      projection = project(coefficient, 16'(x), 16'(y), 16'(z));
      if (!projection.in_front || (vertical ? projection.v4 : projection.u4) != target) begin
        continue;
      end
      remainder = ((vertical ? projection.q1 : projection.q0) * longint'(projection.reciprocal))
                  & ((64'd1 << (12 + projection.lead)) - 1);
      if (!found || (top ? remainder > best_remainder : remainder < best_remainder)) begin
        found = 1'b1;
        best_remainder = remainder;
        best_y = y;
        best_z = z;
      end
    end
    if (!found) begin
      scene.misses++;
    end
    return point_packet(x, best_y, best_z);
  endfunction

  // Camera matrices, depths from 128 to 65535 (every leading-one position), pixel positions
  // over the whole image and on both edges of each axis, then grid origins and scales over
  // their whole range with points on the edges of cells. Every point is in pass two after a
  // z-buffer clear, so each one shows in the histogram.
  task automatic sweep_front_end();
    int coefficient[3][4];
    int order[4];
    int u_edges[4];
    int v_edges[4];
    bit edge_tops[4];
    int x;
    int y;
    int z;
    int u4;
    int v4;
    int across;
    int scale;
    int last_cell;
    int grid_cell;
    longint offset[2][12];
    longint low;
    longint high;
    longint widest[2];
    int origin[2];
    map_job job;
    step("front-end sweep: depths, pixel edges, grid origins and scales over their range");
    random_order(order);
    foreach (order[index]) begin
      job = new();
      job.camera = order[index];
      job.image = fan_map(order[index]);
      job.length = MAP_BEATS;
      job.last = 1'b1;
      npu_jobs.push_back(job);
    end
    random_push(clear_packet(1'b1, 1'b1));
    random_push(origin_packet(-32768, -32768));
    random_push(scale_packet(1024));
    random_push(pass_packet(1'b1));

    // Depths of each leading-one position, more of them at 7, 8, 14 and 15
    u_edges = '{2031, 2032, 0, -1};
    v_edges = '{1007, 1008, 0, -1};
    edge_tops = '{1'b1, 1'b0, 1'b0, 1'b1};
    for (int lead = 7; lead < 16; lead++) begin
      sweep_matrix(lead, coefficient);
      for (int camera = 0; camera < CAMERAS; camera++) begin
        for (int row = 0; row < 3; row++) begin
          for (int column = 0; column < 4; column++) begin
            random_push(matrix_packet(camera, row, column, coefficient[row][column]));
          end
        end
      end
      repeat ((lead < 9 || lead > 13) ? 60 : 24) begin
        x = stream_random.range(1 << (lead - 1), (1 << lead) - 1);
        u4 = stream_random.range(-8, 2040);
        v4 = stream_random.range(-8, 1016);
        y = clamp_coordinate(longint'(u4 - 1008) * 128 * x / coefficient[0][1]);
        z = clamp_coordinate(longint'(v4 - 512) * 128 * x / coefficient[1][2]);
        random_push(point_packet(x, y, z));
      end
      for (int index = 0; index < 4; index++) begin
        x = stream_random.range(1 << (lead - 1), (1 << lead) - 1);
        across = stream_random.range(16, 2000);
        random_push(rounding_edge_point(coefficient, x, u_edges[index], across, 1'b0,
                                        edge_tops[index]));
        x = stream_random.range(1 << (lead - 1), (1 << lead) - 1);
        across = stream_random.range(16, 990);
        random_push(rounding_edge_point(coefficient, x, v_edges[index], across, 1'b1,
                                        edge_tops[index]));
      end
    end

    // Every camera at one pixel (depth 256, u4 1031, v4 515), so that the cell alone places
    // each count
    for (int camera = 0; camera < CAMERAS; camera++) begin
      for (int row = 0; row < 3; row++) begin
        for (int column = 0; column < 4; column++) begin
          random_push(matrix_packet(camera, row, column,
                                    column < 3 ? 0 : (row == 0 ? 66048 : row == 1 ? 33024 : 1024)));
        end
      end
    end

    // Scales of every magnitude. Each point lies on the first or last offset of its column
    // and row, or inside them, and the origin is drawn so that every point of the group fits
    // in 16 bits.
    repeat (32) begin
      scale = int'(stream_random.next() & 32'hFFFF);
      scale = scale >> stream_random.range(0, 11);
      last_cell = scale == 0 ? 0 : int'((longint'(65535) * scale) >> 20);
      if (last_cell > 63) begin
        last_cell = 63;
      end
      widest = '{0, 0};
      for (int index = 0; index < 12; index++) begin
        for (int axis = 0; axis < 2; axis++) begin
          grid_cell = stream_random.range(0, last_cell);
          if (scale == 0) begin
            low = 0;
            high = 65535;
          end else begin
            low = ((longint'(grid_cell) << 20) + scale - 1) / scale;
            high = ((longint'(grid_cell + 1) << 20) + scale - 1) / scale - 1;
            if (high > 65535) begin
              high = 65535;
            end
          end
          case (stream_random.range(0, 2))
            0: offset[axis][index] = low;
            1: offset[axis][index] = high;
            default: offset[axis][index] = low + longint'(stream_random.next()) % (high - low + 1);
          endcase
          if (offset[axis][index] > widest[axis]) begin
            widest[axis] = offset[axis][index];
          end
        end
      end
      origin[0] = stream_random.range(-32768, 32767 - int'(widest[0]));
      origin[1] = stream_random.range(-32768, 32767 - int'(widest[1]));
      random_push(origin_packet(origin[0], origin[1]));
      random_push(scale_packet(scale));
      for (int index = 0; index < 12; index++) begin
        z = stream_random.range(-32768, 32767);
        random_push(point_packet(origin[0] + int'(offset[0][index]),
                                 origin[1] + int'(offset[1][index]), z));
      end
    end
    random_push(pass_packet(1'b0));
    random_push(readout_packet());
    flush();
  endtask

  // Start-up
  initial begin
    int unsigned run_seed;
    int mismatches;
    int lead;
    bit [16:0] reciprocal_value;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("error_limit=%d", error_limit));
    void'($value$plusargs("period_ns=%f", clk_period));
    model = new();
    run_seed = seed * 32'd2654435761 ^ 32'(test_name.len());
    stream_random = new({run_seed, 32'h5354_5245});
    npu_random = new({run_seed, 32'h4E50_5531});
    ready_random = new({run_seed, 32'h5245_4144});
    map_random = new({run_seed, 32'h4D41_5053});
    scene = new(stream_random);
    maps = new(map_random);
    npu_phase = 0.53 + 0.07 * (seed % 10);
    $display("test %s, seed %0d, clk period %0.3f ns", test_name, seed, clk_period);
    start_clocks();

    // Model against the worked example and fault-free March C-
    reciprocal_value = reciprocal(16'd256, lead);
    if (reciprocal_seed(0) != 16'd65027 || lead != 8 || reciprocal_value != 17'd65532) begin
      fail($sformatf("model: d = 256 gives T = %0d, p = %0d, r = %0d", reciprocal_seed(0), lead,
                     reciprocal_value));
    end
    expected_partition = partition_signature(mismatches);
    if (mismatches != 0) begin
      fail("model: March C- on fault-free macros reads a wrong word");
    end
    expected_histogram = histogram_signature(mismatches);

    fork
      begin
        #400us;
        fail($sformatf("watchdog: test %s still running after 400 us", test_name));
        finish_run();
      end
    join_none

    // Every reset falls after time zero, so that an asynchronous reset sees its edge from
    // any start state, as the level does in silicon.
    #0.5;

    case (test_name)
      "workload": run_workload();
      "bist": run_bist();
      "bist_fault": run_bist_fault();
      "resets": run_resets();
      "mapsets": run_mapsets();
      "review_points": run_review_points();
      "review_maps": run_review_maps();
      "random": run_random();
      default: begin
        fail($sformatf("unknown test %s", test_name));
      end
    endcase
    end_test();
  end

endmodule

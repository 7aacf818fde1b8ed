module rccb_xfer_tb;

  timeunit 1ps;
  timeprecision 1ps;

  typedef logic [125:0] settings_t;

  localparam settings_t DEFAULTS = {9'd480, 12'd1024, 12'd0, 12'hf00, 12'hf00, 12'd0, 12'd1024, 15'd64, 16'd256, 14'd12288};
  localparam int WINDOW_END = 26;

  logic pix_clk = 1'b0;
  logic hclk = 1'b0;
  logic hclk_run = 1'b1;
  logic pix_rst_n;
  logic hresetn;
  logic p_rst_n;
  logic h_rst_n;
  logic test_mode = 1'b0;

  logic [10:0] reg_line_width;
  logic [11:0] reg_m_r0;
  logic [11:0] reg_m_r1;
  logic [11:0] reg_m_g0;
  logic [11:0] reg_m_g1;
  logic [11:0] reg_m_b0;
  logic [11:0] reg_m_b1;
  logic [14:0] reg_ni;
  logic [15:0] reg_ns;
  logic [13:0] reg_knee;
  logic        reg_commit;
  logic        commit_clear;
  logic        st_update;
  logic        st_marker_error;
  logic        st_sof_in_flush;
  logic [15:0] st_frame_count;
  logic        sof_accept;
  logic        ev_marker_error;
  logic        ev_sof_in_flush;
  logic        ev_frame_done;
  logic [10:0] cfg_line_width;
  logic [11:0] cfg_m_r0;
  logic [11:0] cfg_m_r1;
  logic [11:0] cfg_m_g0;
  logic [11:0] cfg_m_g1;
  logic [11:0] cfg_m_b0;
  logic [11:0] cfg_m_b1;
  logic [14:0] cfg_ni;
  logic [15:0] cfg_ns;
  logic [13:0] cfg_knee;
  logic        cfg_load;

  rccb_reset_sync u_pix_reset_sync (
    .clk       (pix_clk),
    .rst_in_n  (pix_rst_n),
    .test_mode (test_mode),
    .rst_out_n (p_rst_n)
  );

  rccb_reset_sync u_fabric_reset_sync (
    .clk       (hclk),
    .rst_in_n  (hresetn),
    .test_mode (test_mode),
    .rst_out_n (h_rst_n)
  );

  rccb_settings_xfer dut (.*);

  // clocks: 8.695 ns and 20 ns with a random phase between them
  int hclk_phase;

  initial begin
    forever begin
      #4347 pix_clk = 1'b1;
      #4348 pix_clk = 1'b0;
    end
  end

  initial begin
    #(hclk_phase);
    forever begin
      #10000;
      hclk = hclk_run ? ~hclk : 1'b0;
    end
  end

  // register file model on the fabric side
  settings_t regs;
  logic      commit_flag;
  logic      sw_write;
  settings_t sw_value;
  logic      sw_commit;

  assign {reg_line_width[10:2], reg_m_r0, reg_m_r1, reg_m_g0, reg_m_g1, reg_m_b0, reg_m_b1, reg_ni, reg_ns, reg_knee} = regs;
  assign reg_line_width[1:0] = 2'b00;
  assign reg_commit = commit_flag;

  // copies made by the fabric side, in order
  settings_t snapshots [$];
  int copies = 0;

  always @(posedge hclk or negedge h_rst_n) begin
    if (!h_rst_n) begin
      regs <= DEFAULTS;
      commit_flag <= 1'b1;
    end else begin
      if (commit_clear) begin
        snapshots.push_back(regs);
        copies++;
      end
      if (sw_write) begin
        regs <= sw_value;
      end
      commit_flag <= (commit_flag & ~commit_clear) | sw_commit;
    end
  end

  // fabric software: random register writes and commits
  initial begin
    sw_write = 1'b0;
    sw_commit = 1'b0;
    sw_value = DEFAULTS;
    forever begin
      @(negedge hclk);
      sw_write = ($urandom_range(0, 15) == 0);
      sw_value = {$urandom(), $urandom(), $urandom(), $urandom()};
      sw_commit = ($urandom_range(0, 40) == 0);
    end
  end

  // pixel side scoreboard
  settings_t shadow;
  int pix_cycle = 0;
  int last_sof = -1000;
  int loads = 0;
  int checked = 0;
  int failed = 0;
  int must_load = 0;
  int loaded_for_sof = 0;
  int required_loads = 0;
  int missed_loads = 0;
  int forbidden_loads = 0;
  int no_load_frames = 0;
  int latest_load = 0;
  bit sof_requires_load;
  bit sof_forbids_load;
  bit commit_at_sof;
  int copies_at_sof;

  assign shadow = {cfg_line_width[10:2], cfg_m_r0, cfg_m_r1, cfg_m_g0, cfg_m_g1, cfg_m_b0, cfg_m_b1, cfg_ni, cfg_ns, cfg_knee};

  task automatic fail(string what);
    failed++;
    if (failed <= 20) begin
      $display("FAIL at %0t (pixel cycle %0d): %s", $time, pix_cycle, what);
    end
  endtask

  settings_t previous_shadow;

  // cycles are counted on the rising edge and every check and stimulus
  // runs on the falling edge, so the count seen there is the cycle number
  always @(posedge pix_clk) begin
    pix_cycle++;
  end

  always @(negedge pix_clk) begin
    if (p_rst_n) begin
      // the shadow changes only as a loaded set
      if (shadow != previous_shadow && !cfg_load) begin
        fail("shadow changed without a load");
      end
      if (cfg_line_width[1:0] != 2'b00) begin
        fail("line width not a multiple of 4");
      end
      if (cfg_load) begin
        loads++;
        loaded_for_sof++;
        if (pix_cycle - last_sof > latest_load) begin
          latest_load = pix_cycle - last_sof;
        end
        if (pix_cycle - last_sof > WINDOW_END) begin
          fail($sformatf("load %0d cycles after the start of frame", pix_cycle - last_sof));
        end
        if (snapshots.size() == 0) begin
          fail("load before any copy");
        end else if (shadow != snapshots[$]) begin
          fail("loaded set is not the last copy");
        end else begin
          checked++;
        end
        if (commit_at_sof && copies == copies_at_sof) begin
          fail("COMMIT was set at the start of frame but no copy was made");
        end
      end
    end else begin
      if (shadow != DEFAULTS) begin
        fail("shadow not at its defaults in reset");
      end else begin
        checked++;
      end
    end
    previous_shadow = shadow;
  end

  // status scoreboard: a flag is never reported more often than its event
  // happened, and every event is reported
  int frames_done = 0;
  int marker_events = 0;
  int flush_events = 0;
  int marker_reports = 0;
  int flush_reports = 0;
  time last_marker_event = 0;
  time last_flush_event = 0;
  time last_marker_report = 0;
  time last_flush_report = 0;
  int updates = 0;
  int last_count = 0;

  always @(posedge hclk) begin
    if (h_rst_n && st_update) begin
      updates++;
      if (st_marker_error) begin
        marker_reports++;
        last_marker_report = $time;
      end
      if (st_sof_in_flush) begin
        flush_reports++;
        last_flush_report = $time;
      end
      if (marker_reports > marker_events) begin
        fail("marker error reported without an event");
      end
      if (flush_reports > flush_events) begin
        fail("start of frame in flush reported without an event");
      end
      if (((frames_done - int'(st_frame_count)) & 65535) > 64) begin
        fail($sformatf("frame count %0d, %0d frames done", st_frame_count, frames_done));
      end else begin
        checked++;
      end
      last_count = int'(st_frame_count);
    end
  end

  // after a quiet time every event has been reported; from here on a
  // report must come from a new event
  task automatic status_settled();
    if (last_marker_event > last_marker_report || last_flush_event > last_flush_report) begin
      fail("events left unreported");
    end
    if (last_count != (frames_done & 65535)) begin
      fail($sformatf("frame count %0d after a quiet time, %0d frames done", last_count, frames_done));
    end
    marker_events = marker_reports;
    flush_events = flush_reports;
  endtask

  // pixel-side drivers
  task automatic pix_cycles(int n);
    repeat (n) @(posedge pix_clk);
  endtask

  task automatic start_frame(bit require_load, bit forbid_load);
    @(negedge pix_clk);
    if (sof_requires_load) begin
      required_loads++;
      if (loaded_for_sof != 1) begin
        missed_loads++;
        fail($sformatf("start of frame at cycle %0d gave %0d loads, expected one", last_sof, loaded_for_sof));
      end
    end
    if (sof_forbids_load) begin
      no_load_frames++;
      if (loaded_for_sof != 0) begin
        forbidden_loads++;
        fail($sformatf("start of frame at cycle %0d loaded although the acknowledge was late", last_sof));
      end
    end
    sof_requires_load = require_load;
    sof_forbids_load = forbid_load;
    loaded_for_sof = 0;
    commit_at_sof = commit_flag & h_rst_n & require_load;
    copies_at_sof = copies;
    last_sof = pix_cycle;
    sof_accept = 1'b1;
    @(negedge pix_clk);
    sof_accept = 1'b0;
  endtask

  task automatic frame_events(int length);
    for (int i = 0; i < length; i++) begin
      @(negedge pix_clk);
      ev_marker_error = events_on && ($urandom_range(0, 200) == 0);
      ev_sof_in_flush = events_on && ($urandom_range(0, 300) == 0);
      ev_frame_done = (i == length / 2);
      if (p_rst_n) begin
        marker_events += int'(ev_marker_error);
        flush_events += int'(ev_sof_in_flush);
        frames_done += int'(ev_frame_done);
        if (ev_marker_error) begin
          last_marker_event = $time;
        end
        if (ev_sof_in_flush) begin
          last_flush_event = $time;
        end
      end
    end
    @(negedge pix_clk);
    ev_marker_error = 1'b0;
    ev_sof_in_flush = 1'b0;
    ev_frame_done = 1'b0;
  endtask

  bit events_on = 1'b1;

  task automatic normal_frame();
    start_frame(1'b1, 1'b0);
    frame_events($urandom_range(150, 500));
  endtask

  task automatic pixel_reset(int length);
    @(negedge pix_clk);
    #($urandom_range(0, 8000));
    pix_rst_n = 1'b0;
    frames_done = 0;
    last_marker_event = 0;
    last_flush_event = 0;
    #(length);
    pix_rst_n = 1'b1;
  endtask

  always @(negedge pix_clk) begin
    if ($test$plusargs("trace") && pix_cycle - last_sof < 80) begin
      $display("%0d m=%0d sof=%b fup=%b req=%b ackp=%b win=%0d load=%b | hrst=%b pup=%b reqh=%b copy=%b ack=%b commit=%b hclk_run=%b",
               pix_cycle, pix_cycle - last_sof, sof_accept, dut.fabric_up_p, dut.set_req_q, dut.set_ack_p, dut.window_q, dut.load_q,
               h_rst_n, dut.pix_up_h, dut.set_req_h, dut.copy_q, dut.set_ack_q, reg_commit, hclk_run);
    end
  end

  // watchdog
  initial begin
    #2000000000;
    $display("watchdog: simulation did not finish");
    $fatal(1, "0 passed, 1 failed");
  end

  int seed;
  int copies_before;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    hclk_phase = $urandom_range(1, 19999);
    $display("hclk phase %0d ps", hclk_phase);

    pix_rst_n = 1'b0;
    hresetn = 1'b0;
    sof_accept = 1'b0;
    ev_marker_error = 1'b0;
    ev_sof_in_flush = 1'b0;
    ev_frame_done = 1'b0;
    sof_requires_load = 1'b0;
    sof_forbids_load = 1'b0;
    commit_at_sof = 1'b0;
    #100000;
    pix_rst_n = 1'b1;
    #($urandom_range(0, 30000));
    hresetn = 1'b1;
    pix_cycles(20);

    // normal operation
    for (int f = 0; f < 40; f++) begin
      normal_frame();
    end

    // the handshakes below run without error events, so a flag reported
    // there would be a false transfer
    events_on = 1'b0;
    pix_cycles(400);
    status_settled();

    // fabric reset spanning a start of frame: the request is held and
    // answered after the reset, too late for a load
    for (int f = 0; f < 6; f++) begin
      pix_cycles($urandom_range(0, 10));
      #($urandom_range(0, 9000));
      hresetn = 1'b0;
      pix_cycles($urandom_range(5, 15));
      start_frame(1'b0, 1'b1);
      copies_before = copies;
      pix_cycles($urandom_range(24, 60));
      #($urandom_range(0, 9000));
      hresetn = 1'b1;
      frame_events($urandom_range(150, 300));
      if (copies == copies_before) begin
        fail("no copy answered the held request");
      end
      normal_frame();
      normal_frame();
    end

    // the same with a release early in the window: a load may follow, and
    // it must be a whole copy
    for (int f = 0; f < 6; f++) begin
      hresetn = 1'b0;
      pix_cycles($urandom_range(5, 15));
      start_frame(1'b0, 1'b0);
      pix_cycles($urandom_range(0, 12));
      #($urandom_range(0, 9000));
      hresetn = 1'b1;
      frame_events($urandom_range(150, 300));
      normal_frame();
    end

    // fabric reset after the request, released after the window: the late
    // acknowledge completes the handshake without a load
    for (int f = 0; f < 6; f++) begin
      start_frame(1'b0, 1'b1);
      pix_cycles($urandom_range(1, 3));
      #($urandom_range(0, 9000));
      hresetn = 1'b0;
      pix_cycles($urandom_range(26, 60));
      hresetn = 1'b1;
      frame_events($urandom_range(150, 300));
      normal_frame();
    end

    // fabric clock stopped across the window
    for (int f = 0; f < 4; f++) begin
      start_frame(1'b0, 1'b1);
      hclk_run = 1'b0;
      pix_cycles($urandom_range(30, 60));
      hclk_run = 1'b1;
      frame_events($urandom_range(150, 300));
      normal_frame();
    end

    pix_cycles(400);
    status_settled();

    // fabric reset swept across the load: the shadow keeps a whole set
    for (int offset = 0; offset < 40; offset++) begin
      start_frame(1'b0, 1'b0);
      pix_cycles(offset / 2);
      #((offset % 2) * 4000 + $urandom_range(0, 4000));
      hresetn = 1'b0;
      pix_cycles($urandom_range(1, 20));
      hresetn = 1'b1;
      frame_events($urandom_range(150, 300));
      normal_frame();
    end

    pix_cycles(400);
    status_settled();

    // pixel reset alone, in mid-frame and just before a start of frame
    for (int f = 0; f < 10; f++) begin
      start_frame(1'b0, 1'b0);
      pix_cycles($urandom_range(0, 40));
      pixel_reset($urandom_range(50000, 200000));
      pix_cycles($urandom_range(3, 40));
      normal_frame();
      normal_frame();
    end

    // a short pixel reset may find the handshake still returning, so only
    // the shadow's consistency and the following frames are checked
    for (int f = 0; f < 10; f++) begin
      start_frame(1'b0, 1'b0);
      pix_cycles($urandom_range(0, 40));
      pixel_reset($urandom_range(1000, 50000));
      pix_cycles($urandom_range(3, 40));
      start_frame(1'b0, 1'b0);
      frame_events($urandom_range(150, 300));
      normal_frame();
    end

    pix_cycles(400);
    status_settled();

    // both resets
    for (int f = 0; f < 4; f++) begin
      pix_cycles($urandom_range(0, 100));
      hresetn = 1'b0;
      pixel_reset($urandom_range(1000, 60000));
      #($urandom_range(0, 40000));
      hresetn = 1'b1;
      pix_cycles(20);
      if (shadow != DEFAULTS) begin
        fail("shadow not at its defaults after both resets");
      end
      normal_frame();
    end

    // the frame count wraps at 65,536
    start_frame(1'b1, 1'b0);
    for (int i = 0; i < 65540; i++) begin
      @(negedge pix_clk);
      ev_frame_done = 1'b1;
      frames_done++;
    end
    @(negedge pix_clk);
    ev_frame_done = 1'b0;
    normal_frame();

    pix_cycles(400);
    status_settled();

    // random mix
    events_on = 1'b1;
    for (int f = 0; f < 60; f++) begin
      case ($urandom_range(0, 5))
        0: begin
          start_frame(1'b0, 1'b0);
          pix_cycles($urandom_range(0, 40));
          #($urandom_range(0, 9000));
          hresetn = 1'b0;
          pix_cycles($urandom_range(1, 50));
          hresetn = 1'b1;
          frame_events($urandom_range(50, 300));
        end
        1: begin
          start_frame(1'b0, 1'b0);
          pix_cycles($urandom_range(0, 40));
          pixel_reset($urandom_range(100, 30000));
          frame_events($urandom_range(50, 300));
        end
        default: normal_frame();
      endcase
    end
    normal_frame();

    // quiet: every event has been reported
    @(negedge pix_clk);
    sof_accept = 1'b0;
    pix_cycles(400);
    start_frame(1'b0, 1'b0);
    pix_cycles(100);
    status_settled();

    $display("loads %0d (latest at cycle %0d of its frame), copies %0d, required loads %0d, frames without load %0d, status updates %0d",
             loads, latest_load, copies, required_loads, no_load_frames, updates);
    if (failed == 0 && required_loads > 40 && no_load_frames >= 16 && updates > 0) begin
      $display("%0d passed, 0 failed", checked + required_loads + no_load_frames);
      $finish;
    end else begin
      $fatal(1, "%0d passed, %0d failed", checked, failed);
    end
  end

endmodule

`timescale 1ns / 1ps

// Probes of the UHD derivative's clock gates, run as the second extra bench
// of signoff/rccb_uhd.toml (the design's bench with this file added).
//
// An enable stuck open changes no output, so the design's bench cannot see
// it. The probes are bound by module type to the gate cell (sg13g2_slgcp_1)
// and to the SRAM macro, which the RTL and the flat netlist both keep, and
// tell the gates apart by instance path. None reads a gate's own enable.
// Each gate's clock is held against one of these references:
//
//   u_sram_*.u_write_gate      a pulse at edge E exactly when the macro writes at E+1
//   u_sram_*.u_capture_gate    a pulse at edge E exactly when the macro read at E-1
//   u_recombine.u_output_gate  a pulse at E exactly when out_valid is high just before or after E
//   u_regs.u_settings_gate     a pulse exactly at the end of the data phase of an AHB write
//                              to LINE_WIDTH, CMATRIX0..2, NOISE or KNEE
//   u_xfer.u_count_gate        a pulse exactly one edge after the last flush line of each
//                              expected frame, sof + (H+5) periods
//   u_window.u_window_gate     pulses only in the column run (edges 5 to 5+W/2) of a line the
//                              input ports started, or of the five flush lines after it, and
//                              exactly W/2+1 of them in each line of an expected frame
//   u_xfer.u_shadow_gate       pulses only 6 to 28 edges after an in_sof, one for each
//                              expected frame
//   u_xfer.u_transfer_gate     pulses only within 130 ns of an in_sof, and in the copy of
//                              each expected frame once if COMMIT was set, never if clear
//   u_xfer.u_status_gate       pulses only within 200 ns (300 ns for u_regs.u_count_gate) of
//   u_regs.u_count_gate        a frame end, marker fault, in_sof or fabric reset release,
//                              and at least once after each expected frame ends
//
// Pulses are allowed while the matching reset is asserted and for four edges
// (200 ns across the clocks) after it, because the gates of registers with a
// reset are open in reset. Nothing is checked while test_mode or scan_en is
// high. Edges are numbered by rccb_tb.pix_cycle and rccb_tb.hclk_cycle, and
// each edge is judged at the falling edge after it, once the gated clocks and
// the macro pins of that edge have been seen.

package rccb_gate_probe_pkg;

  localparam int SRAMS = 10;
  localparam int SLOT_WRITE = 0;
  localparam int SLOT_CAPTURE = 10;
  localparam int SLOT_TRANSFER = 20;
  localparam int SLOT_SHADOW = 21;
  localparam int SLOT_PIX_COUNT = 22;
  localparam int SLOT_STATUS = 23;
  localparam int SLOT_SETTINGS = 24;
  localparam int SLOT_FABRIC_COUNT = 25;
  localparam int SLOT_WINDOW = 26;
  localparam int SLOT_OUTPUT = 27;
  localparam int SLOTS = 28;
  localparam int SLOT_SMOOTHER = -1;
  localparam int SLOT_UNKNOWN = -2;
  localparam int KINDS = 10;

  function automatic bit path_has(string path, string part);
    for (int i = 0; i + part.len() <= path.len(); i++)
      if (path.substr(i, i + part.len() - 1) == part) return 1;
    return 0;
  endfunction

  function automatic string sram_name(int index);
    string names[SRAMS];
    names = '{"u_sram_lb0", "u_sram_lb1", "u_sram_lb2", "u_sram_lb3", "u_sram_cd0", "u_sram_cd1",
              "u_sram_cd2", "u_sram_cr0", "u_sram_cr1", "u_sram_cr2"};
    return names[index];
  endfunction

  function automatic int sram_of(string path);
    for (int i = 0; i < SRAMS; i++)
      if (path_has(path, sram_name(i))) return i;
    return -1;
  endfunction

  function automatic int gate_slot(string path);
    int sram;
    if (path_has(path, "u_smoother")) return SLOT_SMOOTHER;
    sram = sram_of(path);
    if (sram >= 0) begin
      if (path_has(path, "u_write_gate")) return SLOT_WRITE + sram;
      if (path_has(path, "u_capture_gate")) return SLOT_CAPTURE + sram;
      return SLOT_UNKNOWN;
    end
    if (path_has(path, "u_xfer")) begin
      if (path_has(path, "u_transfer_gate")) return SLOT_TRANSFER;
      if (path_has(path, "u_shadow_gate")) return SLOT_SHADOW;
      if (path_has(path, "u_count_gate")) return SLOT_PIX_COUNT;
      if (path_has(path, "u_status_gate")) return SLOT_STATUS;
      return SLOT_UNKNOWN;
    end
    if (path_has(path, "u_regs")) begin
      if (path_has(path, "u_settings_gate")) return SLOT_SETTINGS;
      if (path_has(path, "u_count_gate")) return SLOT_FABRIC_COUNT;
      return SLOT_UNKNOWN;
    end
    if (path_has(path, "u_window") && path_has(path, "u_window_gate")) return SLOT_WINDOW;
    if (path_has(path, "u_recombine") && path_has(path, "u_output_gate")) return SLOT_OUTPUT;
    return SLOT_UNKNOWN;
  endfunction

  function automatic string slot_name(int slot);
    if (slot < SLOT_CAPTURE) return {sram_name(slot - SLOT_WRITE), ".u_write_gate"};
    if (slot < SLOT_TRANSFER) return {sram_name(slot - SLOT_CAPTURE), ".u_capture_gate"};
    case (slot)
      SLOT_TRANSFER: return "u_xfer.u_transfer_gate";
      SLOT_SHADOW: return "u_xfer.u_shadow_gate";
      SLOT_PIX_COUNT: return "u_xfer.u_count_gate";
      SLOT_STATUS: return "u_xfer.u_status_gate";
      SLOT_SETTINGS: return "u_regs.u_settings_gate";
      SLOT_FABRIC_COUNT: return "u_regs.u_count_gate";
      SLOT_WINDOW: return "u_window.u_window_gate";
      default: return "u_recombine.u_output_gate";
    endcase
  endfunction

  function automatic int kind_of(int slot);
    if (slot < SLOT_CAPTURE) return 0;
    if (slot < SLOT_TRANSFER) return 1;
    return slot - SLOT_TRANSFER + 2;
  endfunction

  function automatic string kind_name(int kind);
    case (kind)
      0: return "SRAM write (10 gates)";
      1: return "SRAM capture (10 gates)";
      2: return "settings transfer";
      3: return "pixel shadow";
      4: return "frame count, pixel side";
      5: return "status transfer";
      6: return "settings registers";
      7: return "frame count, fabric side";
      8: return "window";
      default: return "output";
    endcase
  endfunction

  function automatic bit fabric_slot(int slot);
    return slot == SLOT_TRANSFER || slot == SLOT_SETTINGS || slot == SLOT_FABRIC_COUNT;
  endfunction

endpackage

module rccb_gate_probes;

  import rccb_model_pkg::*;
  import rccb_expected_frame_pkg::*;
  import rccb_gate_probe_pkg::*;

  // Reference timing, in pixel edges unless named _NS. The spans in ns
  // cover the two-stage synchronizers between the clocks, the bench's
  // stretched hclk phase (up to 20 ns) and, for the status path, one
  // handshake still busy with an earlier event.
  localparam int RESET_CYCLES = 4;
  localparam real RESET_NS = 200.0;
  localparam real TEST_NS = 50.0;
  localparam int WINDOW_FIRST = 5;
  localparam int DONE_EDGE = 1;
  localparam int SHADOW_FIRST = 6;
  localparam int SHADOW_LAST = 28;
  localparam real TRANSFER_NS = 130.0;
  localparam real STATUS_NS = 200.0;
  localparam real FABRIC_COUNT_NS = 300.0;
  localparam real STATUS_DUE_NS = 100.0;
  localparam real FABRIC_COUNT_DUE_NS = 200.0;

  // what the probes bound to the cells found
  int gates_found[SLOTS];
  int srams_found[SRAMS];
  int unknown_gates;
  bit registration_checked;

  // last few edges of each gate pulse and SRAM access, by edge number modulo 4
  longint pulse_edge[SLOTS][4];
  real pulse_ns[SLOTS];
  longint write_edge[SRAMS][4];
  longint read_edge[SRAMS][4];

  // figures for the closing lines
  longint pulses[KINDS];
  longint checked[KINDS];
  longint violations[KINDS];
  longint due_met[KINDS];
  longint due_waived[KINDS];
  real lag_min[KINDS];
  real lag_max[KINDS];

  // resets and test mode, last seen asserted
  longint pix_reset_edge;
  real pix_reset_ns;
  longint fabric_reset_edge;
  real fabric_reset_ns;
  real test_ns;

  // events from the ports and the bench, in ns
  real sof_ns[$];
  longint sof_edges[$];
  real status_events_ns[$];
  real fabric_release_ns[$];

  // out_valid in the cycle before, and the AHB data phase as the port shows it
  bit output_before;
  bit data_phase;
  bit bus_ready;
  bit bus_settings_write;
  bit commit_phase;
  bit bus_commit_write;

  // COMMIT as the bus and the resets leave it, and the copy of each expected frame
  bit commit_known;
  bit commit_set;
  real commit_write_ns;
  bit copy_pending;
  bit copy_checked;
  bit copy_want;
  real copy_from_ns;
  real copy_to_ns;
  int copy_seen;
  string copy_frame;

  // pulses that must come, each in a span of time
  class due_pulse;
    int slot;
    real from_ns;
    real to_ns;
    int seen;
    int want;
    string what;
  endclass

  due_pulse dues[$];

  initial begin
    foreach (pulse_edge[i, j]) pulse_edge[i][j] = -100;
    foreach (pulse_ns[i]) pulse_ns[i] = -1.0e9;
    foreach (write_edge[i, j]) write_edge[i][j] = -100;
    foreach (read_edge[i, j]) read_edge[i][j] = -100;
    foreach (gates_found[i]) gates_found[i] = 0;
    foreach (srams_found[i]) srams_found[i] = 0;
    foreach (pulses[i]) begin
      pulses[i] = 0;
      checked[i] = 0;
      violations[i] = 0;
      due_met[i] = 0;
      due_waived[i] = 0;
      lag_min[i] = 1.0e9;
      lag_max[i] = -1.0e9;
    end
    unknown_gates = 0;
    registration_checked = 0;
    pix_reset_edge = 0;
    pix_reset_ns = 0.0;
    fabric_reset_edge = 0;
    fabric_reset_ns = 0.0;
    test_ns = -1.0e9;
    output_before = 0;
    data_phase = 0;
    bus_ready = 0;
    bus_settings_write = 0;
    commit_phase = 0;
    bus_commit_write = 0;
    commit_known = 0;
    commit_set = 0;
    commit_write_ns = -1.0e9;
    copy_pending = 0;
  end

  // registration, from the cell probes' own initial blocks
  function automatic void found_gate(int slot, string path);
    if (slot >= 0) gates_found[slot]++;
    else if (slot == SLOT_UNKNOWN) begin
      unknown_gates++;
      $display("gate probes: clock gate %s is not one of the known gates", path);
    end
  endfunction

  function automatic void found_sram(int sram);
    if (sram >= 0) srams_found[sram]++;
  endfunction

  function automatic void check_registration();
    for (int slot = 0; slot < SLOTS; slot++)
      if (gates_found[slot] != 1)
        rccb_tb.report_error($sformatf("gate probes: %0d cells found for clock gate %s, expected one",
                                       gates_found[slot], slot_name(slot)));
    for (int sram = 0; sram < SRAMS; sram++)
      if (srams_found[sram] != 1)
        rccb_tb.report_error($sformatf("gate probes: %0d macros found for %s, expected one",
                                       srams_found[sram], sram_name(sram)));
    if (unknown_gates != 0)
      rccb_tb.report_error($sformatf("gate probes: %0d clock gates that no probe checks", unknown_gates));
  endfunction

  function automatic bit running();
    return !rccb_tb.finished;
  endfunction

  function automatic void violation(int slot, string text);
    violations[kind_of(slot)]++;
    rccb_tb.report_error($sformatf("gate probes: %s %s", slot_name(slot), text));
  endfunction

  function automatic bit has_pulse(int slot, longint edge_number);
    return pulse_edge[slot][edge_number & 3] == edge_number;
  endfunction

  function automatic real pix_ns(longint edge_number);
    return real'(rccb_tb.pix_edge_ps(edge_number)) / 1000.0;
  endfunction

  // exemptions
  function automatic bit pix_reset_near(longint edge_number);
    return rccb_tb.pix_rst_n !== 1'b1 || pix_reset_edge >= edge_number - RESET_CYCLES;
  endfunction

  function automatic bit fabric_reset_near(longint edge_number);
    return rccb_tb.hresetn !== 1'b1 || fabric_reset_edge >= edge_number - RESET_CYCLES;
  endfunction

  function automatic bit test_near();
    return rccb_tb.test_mode !== 1'b0 || rccb_tb.scan_en !== 1'b0 || $realtime - test_ns < TEST_NS;
  endfunction

  // time from the latest event at or before a pulse
  function automatic real since(ref real events[$], input real at);
    real least;
    least = 1.0e9;
    foreach (events[i]) if (at - events[i] >= 0.0 && at - events[i] < least) least = at - events[i];
    return least;
  endfunction

  function automatic void lag(int slot, real value);
    if (value < lag_min[kind_of(slot)]) lag_min[kind_of(slot)] = value;
    if (value > lag_max[kind_of(slot)]) lag_max[kind_of(slot)] = value;
  endfunction

  function automatic void prune(ref real events[$], input real span);
    while (events.size() > 0 && $realtime - events[0] > span) void'(events.pop_front());
  endfunction

  always @(negedge rccb_tb.pix_rst_n) begin
    pix_reset_edge = rccb_tb.pix_cycle;
    pix_reset_ns = $realtime;
  end

  always @(posedge rccb_tb.pix_rst_n) begin
    pix_reset_edge = rccb_tb.pix_cycle;
    pix_reset_ns = $realtime;
  end

  always @(negedge rccb_tb.hresetn) begin
    fabric_reset_edge = rccb_tb.hclk_cycle;
    fabric_reset_ns = $realtime;
    commit_set = 1;
    commit_known = since(sof_ns, $realtime) > RESET_NS + TRANSFER_NS;
  end

  always @(posedge rccb_tb.hresetn) begin
    fabric_reset_edge = rccb_tb.hclk_cycle;
    fabric_reset_ns = $realtime;
    fabric_release_ns.push_back($realtime);
    status_events_ns.push_back($realtime);
  end

  always @(rccb_tb.test_mode or rccb_tb.scan_en) test_ns = $realtime;

  // pulses and accesses
  function automatic void gate_pulse(int slot);
    longint edge_number;
    if (slot < 0) return;
    edge_number = fabric_slot(slot) ? rccb_tb.hclk_cycle : rccb_tb.pix_cycle;
    pulse_edge[slot][edge_number & 3] = edge_number;
    pulse_ns[slot] = $realtime;
    pulses[kind_of(slot)]++;
    if (slot == SLOT_TRANSFER && copy_pending && $realtime >= copy_from_ns && $realtime <= copy_to_ns) copy_seen++;
    foreach (dues[i])
      if (dues[i].slot == slot && $realtime >= dues[i].from_ns && $realtime <= dues[i].to_ns) dues[i].seen++;
  endfunction

  function automatic void sram_access(int sram, bit write, bit read);
    longint edge_number;
    if (sram < 0) return;
    edge_number = rccb_tb.pix_cycle;
    if (write) write_edge[sram][edge_number & 3] = edge_number;
    if (read) read_edge[sram][edge_number & 3] = edge_number;
  endfunction

  function automatic void expect_pulses(int slot, real from_ns, real to_ns, int want, string what);
    due_pulse d;
    d = new();
    d.slot = slot;
    d.from_ns = from_ns;
    d.to_ns = to_ns;
    d.seen = 0;
    d.want = want;
    d.what = what;
    dues.push_back(d);
  endfunction

  // A reset or test mode anywhere from shortly before the span to its end
  // waives the pulse: the handshakes are then held or restarted.
  function automatic void close_dues();
    for (int i = dues.size() - 1; i >= 0; i--) begin
      due_pulse d;
      d = dues[i];
      if ($realtime <= d.to_ns) continue;
      dues.delete(i);
      if (pix_reset_ns >= d.from_ns - RESET_NS || fabric_reset_ns >= d.from_ns - RESET_NS ||
          test_ns >= d.from_ns - TEST_NS || rccb_tb.pix_rst_n !== 1'b1 || rccb_tb.hresetn !== 1'b1) begin
        due_waived[kind_of(d.slot)]++;
        continue;
      end
      if ((d.want > 0 && d.seen != d.want) || (d.want == 0 && d.seen == 0))
        violation(d.slot, $sformatf("pulsed %0d times from %0.3f to %0.3f ns, expected %s (%s)", d.seen,
                                    d.from_ns, d.to_ns, d.want > 0 ? $sformatf("%0d", d.want) : "some",
                                    d.what));
      else due_met[kind_of(d.slot)]++;
    end
  endfunction

  // expected frames, followed from their start of frame
  class followed_frame;
    expected_frame f;
    longint done_edge;
    bit done_seen;
    bit fault_seen;
    int line_pulses[];
    int next_line;
  endclass

  followed_frame followed[$];

  function automatic bit is_followed(expected_frame f);
    foreach (followed[i]) if (followed[i].f == f) return 1;
    return 0;
  endfunction

  function automatic longint frame_end_edge(expected_frame f);
    return f.sof_cycle + longint'(f.height + FLUSH_LINES) * f.period;
  endfunction

  function automatic void follow_frames();
    foreach (rccb_tb.frames[i]) begin
      expected_frame f;
      followed_frame p;
      f = rccb_tb.frames[i];
      if (f.sof_cycle < 0 || f.period <= 0 || is_followed(f)) continue;
      p = new();
      p.f = f;
      p.done_edge = frame_end_edge(f) + DONE_EDGE;
      p.done_seen = 0;
      p.fault_seen = 0;
      p.line_pulses = new[f.height + FLUSH_LINES];
      foreach (p.line_pulses[n]) p.line_pulses[n] = 0;
      p.next_line = 0;
      followed.push_back(p);
      expect_pulses(SLOT_SHADOW, pix_ns(f.sof_cycle + SHADOW_FIRST), pix_ns(f.sof_cycle + SHADOW_LAST), 1,
                    $sformatf("settings load for frame %s", f.label));
    end
  endfunction

  function automatic bit frame_cut(expected_frame f);
    return f.cut_cycle != 64'h7FFF_FFFF_FFFF_FFFF;
  endfunction

  // frame ends and marker faults of the followed frames, as status events
  function automatic void frame_events(longint now);
    for (int i = followed.size() - 1; i >= 0; i--) begin
      followed_frame p;
      expected_frame f;
      p = followed[i];
      f = p.f;
      if (!p.fault_seen && frame_cut(f) && now >= f.cut_cycle - LATENCY_C) begin
        p.fault_seen = 1;
        status_events_ns.push_back(pix_ns(f.cut_cycle - LATENCY_C));
      end
      if (!p.done_seen && now >= p.done_edge) begin
        p.done_seen = 1;
        if (!frame_cut(f)) begin
          status_events_ns.push_back(pix_ns(p.done_edge));
          expect_pulses(SLOT_STATUS, pix_ns(p.done_edge), pix_ns(p.done_edge) + STATUS_DUE_NS, 0,
                        $sformatf("status after frame %s", f.label));
          expect_pulses(SLOT_FABRIC_COUNT, pix_ns(p.done_edge), pix_ns(p.done_edge) + FABRIC_COUNT_DUE_NS, 0,
                        $sformatf("frame count after frame %s", f.label));
        end
      end
      count_window_lines(p, now);
      if (p.done_seen && p.next_line >= f.height + FLUSH_LINES && now > p.done_edge + 8) followed.delete(i);
    end
  endfunction

  // every line of an expected frame has its column run, up to a fault or reset
  function automatic void count_window_lines(followed_frame p, longint now);
    expected_frame f;
    f = p.f;
    while (p.next_line < f.height + FLUSH_LINES) begin
      longint first;
      longint last;
      int line;
      line = p.next_line;
      first = f.sof_cycle + longint'(line) * f.period + WINDOW_FIRST;
      last = first + f.width / 2;
      if (now <= last) break;
      p.next_line++;
      if (last >= f.cut_cycle - LATENCY_C) continue;
      if (pix_reset_edge >= first - RESET_CYCLES || rccb_tb.pix_rst_n !== 1'b1 || test_ns >= pix_ns(first) - TEST_NS) begin
        due_waived[kind_of(SLOT_WINDOW)]++;
        continue;
      end
      if (p.line_pulses[line] != f.width / 2 + 1)
        violation(SLOT_WINDOW, $sformatf("pulsed %0d times in line %0d of frame %s, expected %0d", p.line_pulses[line],
                                         line, f.label, f.width / 2 + 1));
      else due_met[kind_of(SLOT_WINDOW)]++;
    end
  endfunction

  // lines as the input ports start them
  class port_frame;
    longint sof_edge;
    longint starts[$];
    longint period;
    int pairs;
    bit counting;
  endclass

  port_frame port_frames[$];

  function automatic void port_sample(longint at);
    port_frame p;
    if (rccb_tb.in_valid !== 1'b1) return;
    if (rccb_tb.in_sof === 1'b1) begin
      sof_ns.push_back(pix_ns(at));
      sof_edges.push_back(at);
      status_events_ns.push_back(pix_ns(at));
      settings_copy(at);
    end
    if (rccb_tb.in_sol === 1'b1 && rccb_tb.in_sof === 1'b1) begin
      p = new();
      p.sof_edge = at;
      p.period = 0;
      p.pairs = 0;
      p.counting = 1;
      foreach (followed[i])
        if (followed[i].f.sof_cycle == at) begin
          p.period = followed[i].f.period;
          p.pairs = followed[i].f.width / 2;
        end
      port_frames.push_back(p);
      if (port_frames.size() > 3) void'(port_frames.pop_front());
    end else if (rccb_tb.in_sol === 1'b1 && port_frames.size() > 0) begin
      p = port_frames[port_frames.size() - 1];
      if (p.period == 0) p.period = at - p.starts[p.starts.size() - 1];
      p.counting = 0;
    end
    if (port_frames.size() == 0) return;
    p = port_frames[port_frames.size() - 1];
    if (rccb_tb.in_sol === 1'b1) begin
      p.starts.push_back(at);
      if (p.starts.size() > 4) void'(p.starts.pop_front());
    end
    if (p.counting) begin
      if (p.starts.size() == 1 && p.pairs < int'(at - p.starts[0]) + 1) p.pairs = int'(at - p.starts[0]) + 1;
      if (rccb_tb.in_eol === 1'b1) p.counting = 0;
    end
  endfunction

  // a column run may follow any line start the ports gave, or a flush line
  // one to five periods after the last of them
  function automatic bit window_allowed(longint at);
    foreach (port_frames[i]) begin
      port_frame p;
      p = port_frames[i];
      foreach (p.starts[j])
        if (at - p.starts[j] >= WINDOW_FIRST && at - p.starts[j] <= WINDOW_FIRST + p.pairs) return 1;
      if (p.period > 0 && p.starts.size() > 0)
        for (int k = 1; k <= FLUSH_LINES; k++) begin
          longint start;
          start = p.starts[p.starts.size() - 1] + k * p.period;
          if (at - start >= WINDOW_FIRST && at - start <= WINDOW_FIRST + p.pairs) return 1;
        end
    end
    return 0;
  endfunction

  function automatic void count_window_pulse(longint at);
    foreach (followed[i]) begin
      expected_frame f;
      longint offset;
      longint line;
      f = followed[i].f;
      offset = at - f.sof_cycle - WINDOW_FIRST;
      if (offset < 0) continue;
      line = offset / f.period;
      if (line < f.height + FLUSH_LINES && offset % f.period <= f.width / 2)
        followed[i].line_pulses[line]++;
    end
  endfunction

  function automatic bit sof_shortly_before(longint at);
    foreach (sof_edges[i])
      if (at - sof_edges[i] >= SHADOW_FIRST && at - sof_edges[i] <= SHADOW_LAST) begin
        lag(SLOT_SHADOW, real'(at - sof_edges[i]));
        return 1;
      end
    return 0;
  endfunction

  function automatic bit frame_end_at(longint at);
    foreach (followed[i]) if (followed[i].done_edge == at && !frame_cut(followed[i].f)) return 1;
    return 0;
  endfunction

  // checks of the pixel-side gates at the edge just past
  function automatic void pixel_checks(longint at);
    bit output_now;
    bit quiet;
    output_now = rccb_tb.out_valid === 1'b1;
    quiet = !pix_reset_near(at - 1) && !test_near();

    if (quiet) begin
      for (int sram = 0; sram < SRAMS; sram++) begin
        bit pulse;
        bit access;
        pulse = has_pulse(SLOT_WRITE + sram, at - 1);
        access = write_edge[sram][at & 3] == at;
        checked[0]++;
        if (pulse && !access)
          violation(SLOT_WRITE + sram, $sformatf("pulsed at edge %0d with no macro write at the next edge", at - 1));
        if (access && !pulse)
          violation(SLOT_WRITE + sram, $sformatf("did not pulse at edge %0d before the macro wrote at edge %0d", at - 1, at));
        if (access && pulse) due_met[0]++;
        pulse = has_pulse(SLOT_CAPTURE + sram, at);
        access = read_edge[sram][(at - 1) & 3] == at - 1;
        checked[1]++;
        if (pulse && !access)
          violation(SLOT_CAPTURE + sram, $sformatf("pulsed at edge %0d with no macro read at the edge before", at));
        if (access && !pulse)
          violation(SLOT_CAPTURE + sram, $sformatf("did not pulse at edge %0d after the macro read at edge %0d", at, at - 1));
        if (access && pulse) due_met[1]++;
      end

      checked[kind_of(SLOT_OUTPUT)]++;
      if (has_pulse(SLOT_OUTPUT, at) != (output_before || output_now))
        violation(SLOT_OUTPUT, $sformatf("%s at edge %0d, where out_valid is %b before and %b after it",
                                         has_pulse(SLOT_OUTPUT, at) ? "pulsed" : "did not pulse", at,
                                         output_before, output_now));
      else if (output_before || output_now) due_met[kind_of(SLOT_OUTPUT)]++;

      checked[kind_of(SLOT_WINDOW)]++;
      if (has_pulse(SLOT_WINDOW, at) && !window_allowed(at))
        violation(SLOT_WINDOW, $sformatf("pulsed at edge %0d, outside every line's column run", at));

      checked[kind_of(SLOT_SHADOW)]++;
      if (has_pulse(SLOT_SHADOW, at) && !sof_shortly_before(at))
        violation(SLOT_SHADOW, $sformatf("pulsed at edge %0d, not %0d to %0d edges after an in_sof", at,
                                         SHADOW_FIRST, SHADOW_LAST));

      checked[kind_of(SLOT_PIX_COUNT)]++;
      if (has_pulse(SLOT_PIX_COUNT, at) != frame_end_at(at))
        violation(SLOT_PIX_COUNT, $sformatf("%s at edge %0d, %s", has_pulse(SLOT_PIX_COUNT, at) ? "pulsed" : "did not pulse",
                                            at, frame_end_at(at) ? "one edge after a frame's last flush line" :
                                            "which ends no frame"));
      else if (frame_end_at(at)) due_met[kind_of(SLOT_PIX_COUNT)]++;

      checked[kind_of(SLOT_STATUS)]++;
      if (has_pulse(SLOT_STATUS, at)) begin
        real after;
        after = since(status_events_ns, pix_ns(at));
        lag(SLOT_STATUS, after);
        if (after > STATUS_NS)
          violation(SLOT_STATUS, $sformatf("pulsed at edge %0d, more than %0.0f ns after any frame end, marker fault, in_sof or fabric reset",
                                           at, STATUS_NS));
      end
    end
    if (has_pulse(SLOT_WINDOW, at)) count_window_pulse(at);
    output_before = output_now;
  endfunction

  // data phases of AHB writes to the settings registers, from the port
  function automatic bit settings_offset(logic [7:0] address);
    case (address[7:2])
      6'd0, 6'd2, 6'd3, 6'd4, 6'd5, 6'd6: return 1;
      default: return 0;
    endcase
  endfunction

  // Each expected frame's start makes one copy, which clocks the transfer
  // register only if COMMIT is set. A COMMIT write or a reset during the
  // copy, or a start of frame the bench does not expect, leaves COMMIT
  // unknown until the next COMMIT write.
  function automatic void settings_copy(longint at);
    bit expected;
    expected = 0;
    foreach (followed[i]) if (followed[i].f.sof_cycle == at) begin
      expected = 1;
      copy_frame = followed[i].f.label;
    end
    if (copy_pending) close_copy(1);
    copy_pending = 1;
    copy_checked = expected && commit_known && rccb_tb.hresetn === 1'b1 && $realtime - fabric_reset_ns >= RESET_NS;
    copy_want = commit_set;
    copy_from_ns = pix_ns(at);
    copy_to_ns = pix_ns(at) + TRANSFER_NS;
    copy_seen = 0;
    if (!copy_checked) commit_known = 0;
  endfunction

  function automatic void close_copy(bit early);
    bit certain;
    copy_pending = 0;
    certain = copy_checked && !early && commit_write_ns < copy_from_ns && fabric_reset_ns < copy_from_ns - RESET_NS &&
              pix_reset_ns < copy_from_ns - RESET_NS && test_ns < copy_from_ns - TEST_NS &&
              rccb_tb.hresetn === 1'b1 && rccb_tb.pix_rst_n === 1'b1;
    if (!certain) begin
      commit_known = 0;
      if (copy_checked) due_waived[kind_of(SLOT_TRANSFER)]++;
      return;
    end
    if (copy_seen != (copy_want ? 1 : 0))
      violation(SLOT_TRANSFER, $sformatf("pulsed %0d times in the settings copy for frame %s, with COMMIT %0s", copy_seen,
                                         copy_frame, copy_want ? "set" : "clear"));
    else due_met[kind_of(SLOT_TRANSFER)]++;
    commit_set = 0;
  endfunction

  function automatic void fabric_checks(longint at);
    bit data_phase_before;
    bit quiet;
    data_phase_before = data_phase;
    if (rccb_tb.hresetn !== 1'b1 || fabric_reset_edge >= at) begin
      data_phase = 0;
      commit_phase = 0;
    end else if (bus_ready) begin
      data_phase = bus_settings_write;
      commit_phase = bus_commit_write;
    end
    if (commit_phase && rccb_tb.ahb_hwdata[0] === 1'b1) begin
      commit_set = 1;
      commit_known = 1;
      commit_write_ns = $realtime;
      if (copy_pending && $realtime < copy_from_ns) copy_want = 1;
    end
    if (copy_pending && $realtime > copy_to_ns) close_copy(0);
    quiet = !fabric_reset_near(at) && !test_near();

    if (quiet) begin
      checked[kind_of(SLOT_SETTINGS)]++;
      if (has_pulse(SLOT_SETTINGS, at) != data_phase_before)
        violation(SLOT_SETTINGS, $sformatf("%s at hclk edge %0d, %s", has_pulse(SLOT_SETTINGS, at) ? "pulsed" : "did not pulse",
                                           at, data_phase_before ? "which ends the data phase of a settings write" :
                                           "where no settings write ends"));
      else if (data_phase_before) due_met[kind_of(SLOT_SETTINGS)]++;

      checked[kind_of(SLOT_TRANSFER)]++;
      if (has_pulse(SLOT_TRANSFER, at)) begin
        real after;
        after = since(sof_ns, pulse_ns[SLOT_TRANSFER]);
        if (after <= TRANSFER_NS) lag(SLOT_TRANSFER, after);
        else if (since(fabric_release_ns, pulse_ns[SLOT_TRANSFER]) > RESET_NS)
          violation(SLOT_TRANSFER, $sformatf("pulsed at hclk edge %0d, more than %0.0f ns after any in_sof", at, TRANSFER_NS));
      end

      checked[kind_of(SLOT_FABRIC_COUNT)]++;
      if (has_pulse(SLOT_FABRIC_COUNT, at)) begin
        real after;
        after = since(status_events_ns, pulse_ns[SLOT_FABRIC_COUNT]);
        lag(SLOT_FABRIC_COUNT, after);
        if (after > FABRIC_COUNT_NS)
          violation(SLOT_FABRIC_COUNT, $sformatf("pulsed at hclk edge %0d, more than %0.0f ns after any frame end, marker fault, in_sof or fabric reset",
                                                 at, FABRIC_COUNT_NS));
      end
    end

    bus_ready = rccb_tb.ahb_hready === 1'b1;
    bus_settings_write = rccb_tb.ahb_hsel === 1'b1 && rccb_tb.ahb_htrans[1] === 1'b1 && rccb_tb.ahb_hwrite === 1'b1 &&
                         settings_offset(rccb_tb.ahb_haddr);
    bus_commit_write = rccb_tb.ahb_hsel === 1'b1 && rccb_tb.ahb_htrans[1] === 1'b1 && rccb_tb.ahb_hwrite === 1'b1 &&
                       rccb_tb.ahb_haddr[7:2] == 6'd8;
  endfunction

  always @(negedge rccb_tb.pix_clk) begin
    longint now;
    now = rccb_tb.pix_cycle;
    if (rccb_tb.pix_rst_n !== 1'b1) pix_reset_edge = now;
    if (rccb_tb.test_mode !== 1'b0 || rccb_tb.scan_en !== 1'b0) test_ns = $realtime;
    if (running()) begin
      if (!registration_checked && rccb_tb.checking) begin
        registration_checked = 1;
        check_registration();
      end
      follow_frames();
      port_sample(now + 1);
      frame_events(now);
      pixel_checks(now);
      close_dues();
      prune(sof_ns, 2000.0);
      while (sof_edges.size() > 4) void'(sof_edges.pop_front());
      prune(status_events_ns, 2000.0);
      prune(fabric_release_ns, 2000.0);
    end
  end

  always @(negedge rccb_tb.hclk) begin
    if (rccb_tb.hresetn !== 1'b1) fabric_reset_edge = rccb_tb.hclk_cycle;
    if (running()) fabric_checks(rccb_tb.hclk_cycle);
  end

  final begin
    for (int kind = 0; kind < KINDS; kind++)
      $display("gate probes: %s: %0d pulses, %0d cycles checked, %0d reference events met, %0d waived by reset, %0d violations%s",
               kind_name(kind), pulses[kind], checked[kind], due_met[kind], due_waived[kind], violations[kind],
               lag_max[kind] >= 0.0 ? $sformatf(", %0.1f to %0.1f %s after the reference", lag_min[kind], lag_max[kind],
                                                kind == 3 ? "edges" : "ns") : "");
    for (int slot = 0; slot < SLOTS; slot++)
      if (gates_found[slot] != 1) $error("gate probes: clock gate %s was found %0d times", slot_name(slot), gates_found[slot]);
    for (int sram = 0; sram < SRAMS; sram++)
      if (srams_found[sram] != 1) $error("gate probes: macro of %s was found %0d times", sram_name(sram), srams_found[sram]);
  end

endmodule

// in every clock gate cell; the smoother's gate is left to tb/rccb_probes.sv
module rccb_gate_probe_cell (
  input logic GCLK
);
  int slot;

  initial begin
    slot = rccb_gate_probe_pkg::SLOT_SMOOTHER;
    #0.5;
    slot = rccb_gate_probe_pkg::gate_slot($sformatf("%m"));
    rccb_tb.u_rccb_gate_probes.found_gate(slot, $sformatf("%m"));
  end

  always @(posedge GCLK) rccb_tb.u_rccb_gate_probes.gate_pulse(slot);
endmodule

// in every SRAM macro
module rccb_gate_probe_sram (
  input logic A_CLK,
  input logic A_MEN,
  input logic A_WEN,
  input logic A_REN
);
  int sram;

  initial begin
    sram = -1;
    #0.5;
    sram = rccb_gate_probe_pkg::sram_of($sformatf("%m"));
    rccb_tb.u_rccb_gate_probes.found_sram(sram);
  end

  always @(posedge A_CLK)
    rccb_tb.u_rccb_gate_probes.sram_access(sram, A_MEN === 1'b1 && A_WEN === 1'b1,
                                           A_MEN === 1'b1 && A_REN === 1'b1 && A_WEN !== 1'b1);
endmodule

bind rccb_tb rccb_gate_probes u_rccb_gate_probes ();
bind sg13g2_slgcp_1 rccb_gate_probe_cell u_rccb_gate_probe (.GCLK(GCLK));
bind RM_IHPSG13_1P_1024x64_c2_bm_bist rccb_gate_probe_sram u_rccb_gate_probe (.A_CLK(A_CLK), .A_MEN(A_MEN), .A_WEN(A_WEN), .A_REN(A_REN));

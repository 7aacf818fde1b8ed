package rccb_gate_duty_pkg;

  localparam int PHASES = 8192;
  localparam int OUTSIDE = PHASES - 1;

  class gate_count;
    string path;
    longint cycles;
    realtime period;
    longint seen[PHASES];
    longint enabled[PHASES];
  endclass

  gate_count gates[$];
  int phase = OUTSIDE;
  realtime pix_period = 0;

  function automatic string parent(string path);
    for (int i = path.len() - 1; i > 0; i--)
      if (path[i] == ".") return path.substr(0, i - 1);
    return path;
  endfunction

endpackage

module rccb_gate_duty (
  input logic clk,
  input logic enable
);

  import rccb_gate_duty_pkg::*;

  gate_count count;
  realtime last_edge = -1.0;

  // A block with declarations would add an unnamed scope to %m.
  initial begin
    count = new();
    count.path = parent($sformatf("%m"));
    count.cycles = 0;
    count.period = 0;
    gates.push_back(count);
  end

  always @(posedge clk) begin
    count.cycles++;
    count.seen[phase]++;
    if (enable === 1'b1) count.enabled[phase]++;
    if (last_edge >= 0) count.period = $realtime - last_edge;
    last_edge = $realtime;
  end

endmodule

module rccb_gate_duty_lines (
  input logic pix_clk,
  input logic in_valid,
  input logic in_sol,
  input logic out_valid,
  input logic out_sol
);

  import rccb_gate_duty_pkg::*;

  string file_name;
  string prefix;
  realtime last_edge = -1.0;
  longint input_pairs = 0;
  longint input_lines = 0;
  longint flush_lines = 0;
  int line_period = OUTSIDE;
  int output_phase = -1;

  initial begin
    prefix = {parent($sformatf("%m")), "."};
    if (!$value$plusargs("gate_duty=%s", file_name)) file_name = "gate_duty.txt";
  end

  always @(posedge pix_clk) begin
    if (last_edge >= 0) pix_period = $realtime - last_edge;
    last_edge = $realtime;
  end

  // Line phase of each pix_clk cycle, from the cycle in which the input pair
  // 0 of a line is presented. Flush lines have no input, so their phase is
  // taken from out_sol, which rises at a fixed phase of every line. Cycles
  // far from any line start stay at OUTSIDE.
  //
  // The phase moves at the falling edge, where the bench's inputs (driven
  // 1 ns after the rising edge) and the registered outputs are stable, so
  // the counters that read it at the rising edge never race it. An hclk
  // gate takes the phase of the pix_clk cycle in progress.
  always @(negedge pix_clk) begin
    if (in_valid === 1'b1) input_pairs++;
    if (in_valid === 1'b1 && in_sol === 1'b1) begin
      if (phase + 1 < line_period) line_period = phase + 1;
      phase = 0;
      input_lines++;
    end else if (out_valid === 1'b1 && out_sol === 1'b1) begin
      if (phase + 1 < line_period) begin
        output_phase = phase + 1;
        phase++;
      end else if (output_phase >= 0) begin
        phase = output_phase;
        flush_lines++;
      end
    end else if (phase < OUTSIDE) begin
      phase++;
    end
  end

  function automatic string clock_name(realtime period);
    if (pix_period > 0 && period > 0.99 * pix_period && period < 1.01 * pix_period) return "pix_clk";
    return "hclk";
  endfunction

  final begin
    int file;
    int width;
    int last_start;
    gate_count by_path[string];

    file = $fopen(file_name, "w");
    if (file == 0) $fatal(1, "gate duty: cannot write %s", file_name);

    width = input_lines > 0 ? int'((input_pairs + input_lines / 2) / input_lines) : 0;
    last_start = line_period - width;
    if (last_start < 0) last_start = 0;
    $fdisplay(file, "# line period %0d cycles, %0d active, %0d input lines, %0d flush lines, out_sol at phase %0d",
              line_period, width, input_lines, flush_lines, output_phase);
    $fdisplay(file, "# gate clock cycles enable_active enable_blanking active_cycles blanking_cycles window_start");

    foreach (gates[i]) by_path[gates[i].path] = gates[i];

    foreach (by_path[key]) begin
      gate_count g;
      string name;
      longint best;
      int start;
      longint active_cycles;
      longint enable_active;
      longint enable_total;
      g = by_path[key];

      // The active cycles of a gate are the line phases of the window, as
      // long as the input pairs of a line, in which it is most often
      // enabled. The split then follows the gate's own pipeline stage,
      // which lags the input by up to 24 cycles.
      best = -1;
      start = 0;
      for (int d = 0; d <= last_start; d++) begin
        longint sum;
        sum = 0;
        for (int p = d; p < d + width; p++) sum += g.enabled[p];
        if (sum > best) begin
          best = sum;
          start = d;
        end
      end

      active_cycles = 0;
      enable_active = 0;
      for (int p = start; p < start + width; p++) begin
        active_cycles += g.seen[p];
        enable_active += g.enabled[p];
      end
      enable_total = 0;
      foreach (g.enabled[p]) enable_total += g.enabled[p];

      name = g.path;
      if (name.len() > prefix.len() && name.substr(0, prefix.len() - 1) == prefix)
        name = name.substr(prefix.len(), name.len() - 1);
      $fdisplay(file, "%s %s %0d %0d %0d %0d %0d %0d", name, clock_name(g.period), g.cycles, enable_active,
                enable_total - enable_active, active_cycles, g.cycles - active_cycles, start);
    end
    $fclose(file);
  end

endmodule

bind rccb_clock_gate rccb_gate_duty u_gate_duty (.clk(clk), .enable(enable));
bind rccb rccb_gate_duty_lines u_gate_duty_lines (
  .pix_clk   (pix_clk),
  .in_valid  (in_valid),
  .in_sol    (in_sol),
  .out_valid (out_valid),
  .out_sol   (out_sol)
);

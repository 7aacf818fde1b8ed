module rccb_regs_tb;

  localparam int TRANSFERS = 40000;

  logic hclk = 1'b0;
  logic hresetn;
  logic h_rst_n;
  logic test_mode = 1'b0;

  logic        ahb_hsel;
  logic [7:0]  ahb_haddr;
  logic [1:0]  ahb_htrans;
  logic        ahb_hwrite;
  logic [2:0]  ahb_hsize;
  logic        ahb_hready;
  logic [31:0] ahb_hwdata;
  logic [31:0] ahb_hrdata;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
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

  rccb_reset_sync u_reset_sync (
    .clk       (hclk),
    .rst_in_n  (hresetn),
    .test_mode (test_mode),
    .rst_out_n (h_rst_n)
  );

  rccb_regs dut (.*);

  always #10 hclk = ~hclk;

  // register model: each word as it reads back
  logic [31:0] model [9];

  function automatic logic [31:0] read_value(logic [7:0] addr);
    int offset = int'(addr[7:2]);
    return (offset < 9) ? model[offset] : 32'd0;
  endfunction

  task automatic model_reset();
    model[0] = 32'd1920;
    model[1] = 32'd0;
    model[2] = {4'd0, 12'd0, 4'd0, 12'd1024};
    model[3] = {4'd0, 12'hf00, 4'd0, 12'hf00};
    model[4] = {4'd0, 12'd1024, 4'd0, 12'd0};
    model[5] = {16'd256, 1'b0, 15'd64};
    model[6] = 32'd12288;
    model[7] = 32'd0;
    model[8] = 32'd1;
  endtask

  function automatic logic [31:0] written_value(int offset, logic [31:0] data, logic [31:0] old);
    int width;
    case (offset)
      0: begin
        width = int'(data[10:0]) & ~3;
        if (width < 64) begin
          width = 64;
        end
        if (width > 1920) begin
          width = 1920;
        end
        return 32'(width);
      end
      1: return {old[31:16], 14'd0, old[1] & ~data[1], old[0] & ~data[0]};
      2, 3, 4: return data & 32'h0fff0fff;
      5: return data & 32'hffff7fff;
      6: return (data[13:0] > 14'd16382) ? 32'd16382 : {18'd0, data[13:0]};
      8: return old | {31'd0, data[0]};
      default: return old;
    endcase
  endfunction

  // master state: the transfer in its address phase and the one in its data phase
  logic       a_sel;
  logic [1:0] a_trans;
  logic       a_write;
  logic [7:0] a_addr;
  logic [31:0] a_data;
  logic [2:0] a_size;
  logic       d_active;
  logic       d_ours;
  logic       d_write;
  logic [7:0] d_addr;
  logic [31:0] d_data;
  logic       other_ready;
  logic       ready_now;

  assign ahb_hsel = a_sel;
  assign ahb_htrans = a_trans;
  assign ahb_hwrite = a_write;
  assign ahb_haddr = a_addr;
  assign ahb_hsize = a_size;
  assign ahb_hwdata = d_data;
  assign ahb_hready = (d_active && d_ours) ? ahb_hreadyout : other_ready;

  int checked = 0;
  int failed = 0;
  int reads = 0;
  int writes = 0;
  int waits = 0;
  int status_races = 0;
  int commit_races = 0;
  int first_cycle_transfers = 0;
  int unmapped_reads = 0;
  int clamps = 0;

  task automatic fail(string what, logic [31:0] got, logic [31:0] want);
    failed++;
    if (failed <= 20) begin
      $display("MISMATCH at %0t %s: got %h, expected %h", $time, what, got, want);
    end
  endtask

  task automatic check(string what, logic [31:0] got, logic [31:0] want);
    if (got !== want) begin
      fail(what, got, want);
    end else begin
      checked++;
    end
  endtask

  function automatic logic [31:0] random_data(int offset);
    case ($urandom_range(0, 7))
      0: return 32'($urandom_range(0, 80));
      1: return 32'($urandom_range(1900, 2047)) | ($urandom() & 32'hfffff800);
      2: return 32'($urandom_range(16370, 16383)) | ($urandom() & 32'hffffc000);
      3: return 32'hffffffff;
      4: return 32'd0;
      default: return $urandom();
    endcase
  endfunction

  task automatic new_address_phase(bit allow_idle);
    int pick = $urandom_range(0, 15);
    a_size = 3'($urandom_range(0, 2));
    a_write = 1'($urandom);
    a_data = '0;
    if (pick < 10) begin
      a_addr = {6'($urandom_range(0, 8)), 2'($urandom)};
    end else begin
      a_addr = 8'($urandom);
    end
    a_sel = (pick != 15);
    if (allow_idle && $urandom_range(0, 5) == 0) begin
      a_trans = 2'($urandom_range(0, 1));
    end else begin
      a_trans = 2'($urandom_range(2, 3));
    end
  endtask

  // model and scoreboard, evaluated on the same edge the design uses
  always @(posedge hclk or negedge h_rst_n) begin
    if (!h_rst_n) begin
      model_reset();
    end else begin
      logic [31:0] next [9];
      for (int i = 0; i < 9; i++) begin
        next[i] = model[i];
      end
      if (d_active && d_ours && ahb_hready && d_write && int'(d_addr[7:2]) < 9) begin
        next[d_addr[7:2]] = written_value(int'(d_addr[7:2]), d_data, model[d_addr[7:2]]);
        if (d_addr[7:2] == 6'd1 && st_update && (d_data[0] && st_marker_error || d_data[1] && st_sof_in_flush)) begin
          status_races++;
        end
        if (d_addr[7:2] == 6'd8 && commit_clear && d_data[0]) begin
          commit_races++;
        end
      end
      if (commit_clear && !(d_active && d_ours && ahb_hready && d_write && d_addr[7:2] == 6'd8 && d_data[0])) begin
        next[8] = 32'd0;
      end
      if (st_update) begin
        next[1][0] = next[1][0] | st_marker_error;
        next[1][1] = next[1][1] | st_sof_in_flush;
        next[1][31:16] = st_frame_count;
      end
      for (int i = 0; i < 9; i++) begin
        model[i] <= next[i];
      end
    end
  end

  // outputs compared in the middle of every cycle
  task automatic check_outputs();
    check("reg_line_width", 32'(reg_line_width), model[0]);
    check("reg_m_r0", 32'(reg_m_r0), 32'(model[2][11:0]));
    check("reg_m_r1", 32'(reg_m_r1), 32'(model[2][27:16]));
    check("reg_m_g0", 32'(reg_m_g0), 32'(model[3][11:0]));
    check("reg_m_g1", 32'(reg_m_g1), 32'(model[3][27:16]));
    check("reg_m_b0", 32'(reg_m_b0), 32'(model[4][11:0]));
    check("reg_m_b1", 32'(reg_m_b1), 32'(model[4][27:16]));
    check("reg_ni", 32'(reg_ni), 32'(model[5][14:0]));
    check("reg_ns", 32'(reg_ns), 32'(model[5][31:16]));
    check("reg_knee", 32'(reg_knee), 32'(model[6][13:0]));
    check("reg_commit", 32'(reg_commit), 32'(model[8][0]));
    check("ahb_hresp", 32'(ahb_hresp), 32'd0);
    check("ahb_hreadyout", 32'(ahb_hreadyout), 32'(!(d_active && d_ours && !h_rst_n)));
  endtask

  // watchdog
  initial begin
    #(20 * 40 * TRANSFERS);
    $display("watchdog: simulation did not finish");
    $fatal(1, "0 passed, 1 failed");
  end

  int seed;
  int reset_at;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));

    hresetn = 1'b0;
    a_sel = 1'b0;
    a_trans = 2'b00;
    a_write = 1'b0;
    a_addr = '0;
    a_size = '0;
    a_data = '0;
    d_active = 1'b0;
    d_ours = 1'b0;
    d_write = 1'b0;
    d_addr = '0;
    d_data = '0;
    other_ready = 1'b1;
    commit_clear = 1'b0;
    st_update = 1'b0;
    st_marker_error = 1'b0;
    st_sof_in_flush = 1'b0;
    st_frame_count = '0;
    model_reset();

    repeat (3) @(posedge hclk);
    #1;
    check("ahb_hreadyout in reset", 32'(ahb_hreadyout), 32'd1);
    reset_at = $urandom_range(200, 2000);

    for (int n = 0; n < TRANSFERS; n++) begin
      // first cycle after the port reset: a transfer is presented at once
      if (n == 0 || n == reset_at) begin
        if (n != 0) begin
          @(negedge hclk);
          #($urandom_range(1, 8));
          hresetn = 1'b0;
          a_sel = 1'b0;
          a_trans = 2'b00;
          d_active = 1'b0;
          other_ready = 1'b1;
          #1;
          check("ahb_hreadyout in reset", 32'(ahb_hreadyout), 32'd1);
          repeat ($urandom_range(1, 4)) @(posedge hclk);
          #1;
          check("ahb_hreadyout in reset", 32'(ahb_hreadyout), 32'd1);
          reset_at = n + $urandom_range(50, 3000);
        end
        @(posedge hclk);
        #1;
        hresetn = 1'b1;
        new_address_phase(1'b0);
        a_sel = 1'b1;
        a_addr[7:2] = 6'($urandom_range(0, 8));
        first_cycle_transfers++;
      end else begin
        new_address_phase(1'b1);
      end

      // address phase held until the bus is ready
      forever begin
        @(negedge hclk);
        commit_clear = ($urandom_range(0, 9) == 0);
        st_update = ($urandom_range(0, 7) == 0);
        st_marker_error = 1'($urandom);
        st_sof_in_flush = 1'($urandom);
        st_frame_count = 16'($urandom);
        if (d_active && !d_ours && $urandom_range(0, 2) == 0) begin
          other_ready = 1'b0;
        end else begin
          other_ready = 1'b1;
        end
        #1;
        check_outputs();
        ready_now = ahb_hready;
        if (d_active && d_ours && !d_write && ready_now) begin
          check("ahb_hrdata", ahb_hrdata, read_value(d_addr));
          reads++;
          if (int'(d_addr[7:2]) >= 9) begin
            unmapped_reads++;
          end
        end
        if (d_active && d_ours && !ready_now) begin
          waits++;
        end
        @(posedge hclk);
        #1;
        if (ready_now) begin
          break;
        end
      end

      // hand the transfer to its data phase
      d_active = a_trans[1];
      d_ours = a_sel;
      d_write = a_write;
      d_addr = a_addr;
      if (a_write && a_sel && a_trans[1]) begin
        writes++;
        d_data = random_data(int'(a_addr[7:2]));
        if (a_addr[7:2] == 6'd0 && (d_data[10:0] < 11'd64 || d_data[10:0] > 11'd1923)) begin
          clamps++;
        end
      end else begin
        d_data = $urandom();
      end
    end

    $display("transfers %0d: reads %0d, writes %0d, wait cycles %0d, transfers just after reset %0d", TRANSFERS, reads, writes, waits, first_cycle_transfers);
    $display("status races %0d, commit races %0d, unmapped reads %0d, width clamps %0d", status_races, commit_races, unmapped_reads, clamps);
    if (failed == 0 && status_races > 0 && commit_races > 0 && waits > 0 && unmapped_reads > 0) begin
      $display("%0d passed, 0 failed", checked);
      $finish;
    end else begin
      $fatal(1, "%0d passed, %0d failed", checked, failed);
    end
  end

endmodule

`timescale 1ns/1ps
// Self-checking top-level testbench of the switch matrix
module swm_tb;

  import swm_tb_pkg::*;

  localparam int SLOTS = swm_pkg::SLOTS;
  localparam int CHAINS = swm_pkg::TOP_CHAINS;
  localparam int RING = 1024;
  localparam int FEED_LATENCY = 3;
  localparam int SWITCH_LATENCY = 17;

  // Bus inputs change this long after the fclk edge. Verilator runs a task's
  // non-blocking assignments as blocking ones, so a change right at the edge
  // would race the registers and clock gates that sample it.
  localparam real DRIVE_SKEW_NS = 0.1;
  localparam int MARGIN = 10;
  localparam real FCLK_PERIOD = 13.333;
  localparam real RESET_MIN_NS = 60.0;
  localparam longint NEVER = 64'sh3fff_ffff_ffff_ffff;
  localparam longint LONG_AGO = -64'sh3fff_ffff_ffff_ffff;
  localparam logic [31:0] ID_VALUE = 32'h5357_0100 + SLOTS;

  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_CONTROL = 16'h0004;
  localparam logic [15:0] ADDR_STATUS = 16'h0008;
  localparam logic [15:0] ADDR_SWAP = 16'h000C;
  localparam logic [15:0] ADDR_DELAY = 16'h0010;

  localparam int RESP_NONE = 0;
  localparam int RESP_OKAY = 1;
  localparam int RESP_ERROR = 2;
  localparam int RESP_CUT = 3;

  // Clocks, resets and ports
  logic clk = 1'b0;
  logic fclk = 1'b0;
  logic rst_n = 1'b0;
  logic frst_n = 1'b0;

  logic [127:0] ig_data [4];
  logic ig_valid [4];
  logic ig_fstart [4];
  logic [127:0] eg_data [4];
  logic [7:0] eg_valid [4];
  logic eg_fstart [4];
  logic [127:0] byp_in_data;
  logic [3:0] byp_in_valid;
  logic [127:0] byp_out_data;
  logic [3:0] byp_out_valid;

  logic hsel;
  logic [15:0] haddr;
  logic [1:0] htrans;
  logic hwrite;
  logic [2:0] hsize;
  logic [2:0] hburst;
  logic [3:0] hprot;
  logic [31:0] hwdata;
  logic hready;
  logic hreadyout;
  logic [31:0] hrdata;
  logic hresp;
  logic hready_hold;

  logic test_mode;
  logic scan_en;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  // Single-slave bus: the slave's ready returns as the bus ready
  assign hready = hreadyout & ~hready_hold;

  swm_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .fclk          (fclk),
    .frst_n        (frst_n),
    .ig0_data      (ig_data[0]),
    .ig0_valid     (ig_valid[0]),
    .ig0_fstart    (ig_fstart[0]),
    .ig1_data      (ig_data[1]),
    .ig1_valid     (ig_valid[1]),
    .ig1_fstart    (ig_fstart[1]),
    .ig2_data      (ig_data[2]),
    .ig2_valid     (ig_valid[2]),
    .ig2_fstart    (ig_fstart[2]),
    .ig3_data      (ig_data[3]),
    .ig3_valid     (ig_valid[3]),
    .ig3_fstart    (ig_fstart[3]),
    .eg0_data      (eg_data[0]),
    .eg0_valid     (eg_valid[0]),
    .eg0_fstart    (eg_fstart[0]),
    .eg1_data      (eg_data[1]),
    .eg1_valid     (eg_valid[1]),
    .eg1_fstart    (eg_fstart[1]),
    .eg2_data      (eg_data[2]),
    .eg2_valid     (eg_valid[2]),
    .eg2_fstart    (eg_fstart[2]),
    .eg3_data      (eg_data[3]),
    .eg3_valid     (eg_valid[3]),
    .eg3_fstart    (eg_fstart[3]),
    .byp_in_data   (byp_in_data),
    .byp_in_valid  (byp_in_valid),
    .byp_out_data  (byp_out_data),
    .byp_out_valid (byp_out_valid),
    .hsel          (hsel),
    .haddr         (haddr),
    .htrans        (htrans),
    .hwrite        (hwrite),
    .hsize         (hsize),
    .hburst        (hburst),
    .hprot         (hprot),
    .hwdata        (hwdata),
    .hready        (hready),
    .hreadyout     (hreadyout),
    .hrdata        (hrdata),
    .hresp         (hresp),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Run settings
  string test_name;
  int seed;
  real clk_period;
  real fclk_offset;
  int errors;
  int max_errors;
  bit check_on;
  bit clk_run;
  bit fclk_run;

  // Time keeping
  longint cyc;
  longint fcyc;
  int epoch;
  bit rst_hit;
  longint taken_from;
  longint rst_rise_cyc;
  longint reset_start_cyc;
  longint reset_end_cyc;
  int rst_fedges;
  int frst_fedges;
  real release_at;
  bit release_known;
  longint byp_restart [2];

  // Traffic settings
  bit tr_on [4];
  int tr_offset [4];
  longint tr_start [4];
  int tr_valid_pct [4];
  longint tr_force_cycle [4];
  bit tr_extreme;

  // Ingress history by cycle
  logic [127:0] hist_data [4][RING];
  bit hist_valid [4][RING];
  bit hist_fstart [4][RING];
  bit hist_taken [RING];
  int hist_epoch [RING];
  int hist_theta [RING];
  logic [127:0] hist_byp_data [RING];
  logic [3:0] hist_byp_valid [RING];

  // What the tiles' in_data carries in each cycle
  int rec_slot [RING];
  bit rec_skip [RING];
  bit rec_dead [RING];
  int rec_epoch [RING];
  int rec_delay_a [4][RING];
  int rec_delay_b [4][RING];
  int rec_vlo [RING];
  int rec_vhi [RING];
  bit rec_fstart [RING];
  logic [3:0] rec_fstart_all [RING];
  bit rec_lanes_used [RING];

  // Register model: pending stores, with a second value where a cut write may or may not have landed
  logic [31:0] sh_tile [4][SLOTS][5];
  logic [31:0] sh_tile_alt [4][SLOTS][5];
  bit sh_tile_amb [4][SLOTS][5];
  logic [31:0] sh_middle [8][SLOTS];
  logic [31:0] sh_middle_alt [8][SLOTS];
  bit sh_middle_amb [8][SLOTS];
  int m_ref;
  int m_delay [4];

  // Changes in flight
  bit delay_window [4];
  int delay_old [4];
  longint delay_end [4];
  bit ref_window;
  int ref_old;
  int ref_new;
  longint ref_end;
  longint skip_until;
  longint align_maybe_until;

  // Register writes cut by a fabric reset, in doubt until read back
  bit delay_cut [4];
  bit ref_cut;

  // Frame phase at the reference input
  bit theta_known;
  int theta_prev;
  bit learn_phase;

  // Map versions: version v sits in slot v % 8, slot 8 is scratch
  int ver_count;
  longint ver_w0 [9];
  longint ver_w1 [9];
  bit ver_swap [9];
  bit ver_seen [9];
  logic [5:0] ver_src [9][SLOTS][32];
  logic [7:0] ver_gain [9][SLOTS][32];
  int ver_floor;
  int ver_reset;
  int cur_vlo;
  int cur_vhi;

  // Alignment error model
  longint al_clear_start [4];
  longint al_clear_end [4];
  longint al_last_any [4];
  longint al_sure_first [4];
  longint al_clear_before [4];

  // Frame being checked at the egress
  bit fr_open;
  bit fr_failed;
  int fr_base;
  logic [7:0] fr_cand;
  longint fr_prev_c;
  int fr_prev_slot;

  // Loop bounds are variables: Verilator unrolls loops with constant bounds, and unrolled loops around
  // transfers and lane checks multiply the generated code many times over
  int port_count = 4;
  int slot_count = SLOTS;
  int field_count = 5;
  int middle_count = 8;
  int lane_count = 32;
  int port_lane_count = 8;
  int code_count = 8;
  int candidate_count = 8;
  int register_count = 8;

  // Statistics and measurements
  longint lane_checks;
  longint frames_decided;
  longint count_from;
  longint count_to;
  longint count_valid;
  longint first_in_cycle;
  longint first_out_cycle;

  // AHB master transfer list
  localparam int XMAX = 8;
  int xn;
  bit x_sel [XMAX];
  logic [1:0] x_trans [XMAX];
  bit x_write [XMAX];
  logic [15:0] x_addr [XMAX];
  logic [2:0] x_size [XMAX];
  logic [31:0] x_wdata [XMAX];
  logic [31:0] x_rdata [XMAX];
  logic [31:0] x_pre [XMAX];
  int x_resp [XMAX];
  longint x_t0 [XMAX];
  longint x_t1 [XMAX];
  int x_epoch_begin [XMAX];
  int x_epoch0 [XMAX];
  int x_epoch1 [XMAX];
  int x_rst_edge [XMAX];
  int x_frst_edge [XMAX];
  int x_fcycles [XMAX];
  bit x_test [XMAX];
  bit data_phase;
  bit read_phase;

  // Case files
  logic [47:0] cfg_mem [1024];
  logic [23:0] map_mem [SLOTS*32];

  // Sampled cases: ingress samples by slot, port and lane, and the model's egress samples
  logic [23:0] data_mem [SLOTS*32];
  logic [23:0] out_mem [SLOTS*32];
  string out_file;
  bit tr_pattern;
  bit out_check;
  bit out_slot_known;
  int out_slot;
  longint out_checks;
  longint out_low;
  bit out_seen [SLOTS*32];

  // ---------------------------------------------------------------------------
  // Small helpers

  function automatic int ring(longint x);
    return int'(((x % RING) + RING) % RING);
  endfunction

  function automatic int slot_mod(int x);
    return ((x % SLOTS) + SLOTS) % SLOTS;
  endfunction

  function automatic void fail(string message);
    errors++;
    $display("ERROR [%s] cycle %0d: %s", test_name, cyc, message);
    if (errors >= max_errors) begin
      $display("too many errors, stopping");
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  function automatic int rand_range(int low, int high);
    return low + int'($urandom_range(high - low));
  endfunction

  // ---------------------------------------------------------------------------
  // Clock-domain counters and reset events

  // scan_en holds every internal reset inactive, so a pulse on the port then changes nothing
  always @(negedge rst_n) begin
    if (!scan_en) begin
      epoch++;
      rst_hit = 1'b1;
      taken_from = NEVER;
      byp_restart[0] = NEVER;
      byp_restart[1] = NEVER;
      model_reset();
    end
  end

  // In test mode the reset port reaches the registers directly, so the sample on the
  // port when rst_n rises is registered at the next edge
  always @(posedge rst_n) begin
    if (!scan_en) begin
      taken_from = test_mode ? cyc : cyc + 2;

      // Unless the model has sampled this cycle's ports already
      if (test_mode && !clk) begin
        hist_taken[ring(cyc)] = 1'b1;
      end
      rst_rise_cyc = cyc;
      rst_fedges = 0;
    end
  end

  always @(posedge fclk) begin
    fcyc++;
    if (rst_n) begin
      rst_fedges++;
    end
    if (frst_n) begin
      frst_fedges++;
    end else begin
      frst_fedges = 0;
    end
  end

  // ---------------------------------------------------------------------------
  // Ingress and bypass stimulus

  function automatic logic [7:0] draw_value();
    logic [7:0] corners [5];
    corners[0] = 8'h80;
    corners[1] = 8'hFF;
    corners[2] = 8'h00;
    corners[3] = 8'h01;
    corners[4] = 8'h7F;
    if (tr_extreme && $urandom_range(9) < 7) begin
      return corners[$urandom_range(4)];
    end
    return 8'($urandom());
  endfunction

  always @(posedge clk) begin
    cyc = cyc + 1;
    rst_hit = !rst_n;
    for (int p = 0; p < port_count; p++) begin
      bit active;
      bit valid;
      logic [127:0] data;
      active = tr_on[p] && cyc >= tr_start[p];
      valid = active && ($urandom_range(99) < tr_valid_pct[p] || cyc == tr_force_cycle[p]);
      for (int l = 0; l < 2 * port_lane_count; l++) begin
        data[8*l +: 8] = valid ? draw_value() : 8'($urandom());
      end
      if (valid && tr_pattern) begin
        for (int a = 0; a < port_lane_count; a++) begin
          data[16*a +: 16] = data_mem[32 * slot_mod(int'(cyc - tr_offset[p])) + 8 * p + a][15:0];
        end
      end
      ig_valid[p] <= valid;
      ig_fstart[p] <= valid ? (((cyc - tr_offset[p]) % SLOTS + SLOTS) % SLOTS == 0) : 1'($urandom());
      ig_data[p] <= data;
    end
    byp_in_data <= {$urandom(), $urandom(), $urandom(), $urandom()};
    byp_in_valid <= 4'($urandom());
  end

  // ---------------------------------------------------------------------------
  // Map versions

  function automatic int new_version(longint w0, longint w1, bit is_swap);
    int v;
    int vi;
    v = ver_count;
    ver_count++;
    vi = v % 8;
    ver_w0[vi] = w0;
    ver_w1[vi] = w1;
    ver_swap[vi] = is_swap;
    ver_seen[vi] = 1'b0;
    return v;
  endfunction

  function automatic void clear_version(int vi);
    for (int s = 0; s < slot_count; s++) begin
      for (int l = 0; l < lane_count; l++) begin
        ver_src[vi][s][l] = IDLE_SOURCE;
        ver_gain[vi][s][l] = 8'h00;
      end
    end
  endfunction

  // Lane sources and gains that the pending settings give, per the specification's network
  function automatic void decode_pending(int vi);
    logic [3:0][7:0][5:0] up;
    logic [7:0][3:0][5:0] down;
    logic [3:0][5:0] middle_in;
    logic [7:0][5:0] egress_in;
    logic [7:0][5:0] egress_out;
    for (int s = 0; s < slot_count; s++) begin
      for (int t = 0; t < port_count; t++) begin
        up[t] = benes8(copy_stage(t, sh_tile[t][s][0]), sh_tile[t][s][1][19:0]);
      end
      for (int j = 0; j < middle_count; j++) begin
        for (int t = 0; t < port_count; t++) begin
          middle_in[t] = up[t][j];
        end
        down[j] = benes4(middle_in, sh_middle[j][s][5:0]);
      end
      for (int t = 0; t < port_count; t++) begin
        for (int j = 0; j < middle_count; j++) begin
          egress_in[j] = down[j][t];
        end
        egress_out = benes8(egress_in, sh_tile[t][s][2][19:0]);
        for (int l = 0; l < port_lane_count; l++) begin
          ver_src[vi][s][8*t+l] = egress_out[l];
          ver_gain[vi][s][8*t+l] = (l < 4) ? sh_tile[t][s][3][8*l +: 8] : sh_tile[t][s][4][8*(l-4) +: 8];
        end
      end
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Model state after a compute reset

  function automatic void model_reset();
    int v;
    for (int t = 0; t < port_count; t++) begin
      for (int s = 0; s < slot_count; s++) begin
        for (int f = 0; f < field_count; f++) begin
          sh_tile[t][s][f] = 32'h0;
          sh_tile_amb[t][s][f] = 1'b0;
        end
      end
    end
    for (int j = 0; j < middle_count; j++) begin
      for (int s = 0; s < slot_count; s++) begin
        sh_middle[j][s] = 32'h0;
        sh_middle_amb[j][s] = 1'b0;
      end
    end
    m_ref = 0;
    ref_window = 1'b0;
    ref_cut = 1'b0;
    for (int p = 0; p < port_count; p++) begin
      m_delay[p] = 0;
      delay_window[p] = 1'b0;
      delay_cut[p] = 1'b0;
      al_clear_start[p] = cyc;
      al_clear_end[p] = cyc;
      al_last_any[p] = LONG_AGO;
      al_sure_first[p] = NEVER;
    end
    theta_known = 1'b0;
    skip_until = LONG_AGO;
    align_maybe_until = LONG_AGO;
    v = new_version(cyc - 4, cyc - 4, 1'b0);
    clear_version(v % 8);
    ver_floor = v;
    ver_reset = v;
    fr_open = 1'b0;
  endfunction

  // ---------------------------------------------------------------------------
  // Frame phase and records

  function automatic void phase_corrected(longint k);
    longint settled;

    // The switch takes the corrected phase at its first slot 0 there, no later than the frame that
    // carried the frame start; samples in the switch at that moment are not judged
    settled = k + FEED_LATENCY + slot_mod(m_delay[m_ref]);
    for (longint c = k - 16; c <= k; c++) begin
      rec_skip[ring(c)] = 1'b1;
    end
    if (skip_until < settled) begin
      skip_until = settled;
    end
    if (align_maybe_until < settled) begin
      align_maybe_until = settled;
    end
  endfunction

  function automatic void track_phase(longint n);
    int r;
    int th;
    r = ring(n);
    th = theta_known ? (theta_prev + 1) % SLOTS : -1;
    if (hist_taken[r]) begin
      if (ref_window) begin
        if ((hist_valid[ref_old][r] && hist_fstart[ref_old][r]) || (hist_valid[ref_new][r] && hist_fstart[ref_new][r])) begin
          if (th != 0) begin
            th = -1;
          end
        end
      end else if (hist_valid[m_ref][r] && hist_fstart[m_ref][r]) begin
        if (th != 0) begin
          phase_corrected(n);
          th = 0;
        end
      end
    end
    theta_known = (th >= 0);
    theta_prev = th;
    hist_theta[r] = th;
  endfunction

  function automatic void align_event(int p, longint c, bit sure);
    al_last_any[p] = c;
    if (sure && c > al_clear_end[p] + MARGIN && al_sure_first[p] == NEVER) begin
      al_sure_first[p] = c;
    end
  endfunction

  function automatic bit source_valid(int p, longint k, int rec_ep);
    int kr;
    kr = ring(k);
    return hist_valid[p][kr] && hist_taken[kr] && hist_epoch[kr] == rec_ep;
  endfunction

  function automatic void make_record(longint n);
    int r;
    int r2;
    int th;
    int slot;
    int checked;
    int prev;
    r = ring(n);
    r2 = ring(n - 2);
    rec_epoch[r] = epoch;
    rec_dead[r] = !rst_n || rst_hit;
    rec_skip[r] = (n < skip_until);
    th = hist_theta[r2];
    if (th >= 0 && hist_epoch[r2] == epoch && !ref_window && !delay_window[m_ref]) begin
      slot = slot_mod(th - m_delay[m_ref] - 1);
    end else begin
      slot = -1;
    end
    rec_slot[r] = slot;

    // The feeder judges a sample by the phase of the reference sample a cycle older than the one
    // the slot comes from, so the sample just ahead of a correction, or of the reference port's
    // first frame start after a reset, meets the old or the free-running phase
    checked = slot;
    if (slot >= 0) begin
      if (hist_theta[ring(n - 3)] >= 0 && hist_epoch[ring(n - 3)] == epoch) begin
        checked = slot_mod(hist_theta[ring(n - 3)] - m_delay[m_ref]);
      end else begin
        checked = -1;
      end
    end

    for (int p = 0; p < port_count; p++) begin
      rec_delay_a[p][r] = delay_window[p] ? delay_old[p] : m_delay[p];
      rec_delay_b[p][r] = m_delay[p];
    end

    // Map versions that a frame starting here may use
    prev = rec_slot[ring(n - 1)];
    if (slot <= 0 || prev != slot_mod(slot - 1)) begin
      cur_vhi = ver_count - 1;
      while (cur_vhi > ver_count - 8 && ver_w0[cur_vhi % 8] > n + 2) begin
        cur_vhi--;
      end
      cur_vlo = cur_vhi;
      while (cur_vlo > ver_count - 8 && cur_vlo > 0 && !(ver_w1[cur_vlo % 8] + 2 <= n)) begin
        cur_vlo--;
      end
    end
    rec_vlo[r] = cur_vlo;
    rec_vhi[r] = cur_vhi;

    // Alignment check at the delay line exit
    if (!rec_dead[r]) begin
      for (int p = 0; p < port_count; p++) begin
        bit any_valid;
        bit any_mismatch;
        bit all_mismatch;
        int options;
        int delay;
        longint k;
        any_valid = 1'b0;
        any_mismatch = 1'b0;
        all_mismatch = 1'b1;
        options = (rec_delay_a[p][r] == rec_delay_b[p][r]) ? 1 : 2;
        for (int o = 0; o < options; o++) begin
          delay = (o == 0) ? rec_delay_a[p][r] : rec_delay_b[p][r];
          k = n - FEED_LATENCY - delay;
          if (source_valid(p, k, epoch)) begin
            bit mismatch;
            any_valid = 1'b1;
            mismatch = (slot < 0) || (hist_fstart[p][ring(k)] != (slot == 0));
            any_mismatch |= mismatch || (checked < 0) || (hist_fstart[p][ring(k)] != (checked == 0));
            all_mismatch &= mismatch;
          end else begin
            all_mismatch = 1'b0;
          end
        end
        if (any_valid && any_mismatch) begin
          align_event(p, n, slot >= 0 && !rec_skip[r] && n >= align_maybe_until && all_mismatch);
        end
      end
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Egress checks

  function automatic bit sample_matches(int p, int a, longint c, int delay, logic [7:0] gain, bit got_valid, logic [15:0] got);
    longint k;
    k = c - FEED_LATENCY - delay;
    if (source_valid(p, k, rec_epoch[ring(c)])) begin
      return got_valid && got == scale_sample(hist_data[p][ring(k)][16*a +: 16], gain);
    end
    return !got_valid && got == 16'h0;
  endfunction

  function automatic bit lane_matches(longint c, int v, int s, int lane);
    logic [5:0] source;
    logic [7:0] gain;
    bit got_valid;
    logic [15:0] got;
    int p;
    int a;
    int cr;
    source = ver_src[v % 8][s][lane];
    gain = ver_gain[v % 8][s][lane];
    got_valid = eg_valid[lane / 8][lane % 8];
    got = eg_data[lane / 8][16*(lane % 8) +: 16];
    if (source == IDLE_SOURCE) begin
      return !got_valid && got == 16'h0;
    end
    p = int'(source) / 8;
    a = int'(source) % 8;
    cr = ring(c);
    if (sample_matches(p, a, c, rec_delay_a[p][cr], gain, got_valid, got)) begin
      return 1'b1;
    end
    if (rec_delay_a[p][cr] != rec_delay_b[p][cr]) begin
      if (sample_matches(p, a, c, rec_delay_b[p][cr], gain, got_valid, got)) begin
        return 1'b1;
      end
      return !got_valid && got == 16'h0;
    end
    return 1'b0;
  endfunction

  function automatic bit cycle_matches(longint c, int v, int s);
    for (int lane = 0; lane < lane_count; lane++) begin
      if (!lane_matches(c, v, s, lane)) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic void report_lanes(longint c, int v, int s);
    int shown;
    shown = 0;
    for (int lane = 0; lane < lane_count && shown < 4; lane++) begin
      if (!lane_matches(c, v, s, lane)) begin
        logic [5:0] source;
        int p;
        int a;
        longint k;
        bit want_valid;
        logic [15:0] want;
        source = ver_src[v % 8][s][lane];
        want_valid = 1'b0;
        want = 16'h0;
        p = -1;
        a = -1;
        k = -1;
        if (source != IDLE_SOURCE) begin
          p = int'(source) / 8;
          a = int'(source) % 8;
          k = c - FEED_LATENCY - rec_delay_b[p][ring(c)];
          if (source_valid(p, k, rec_epoch[ring(c)])) begin
            want_valid = 1'b1;
            want = scale_sample(hist_data[p][ring(k)][16*a +: 16], ver_gain[v % 8][s][lane]);
          end
        end
        fail($sformatf("egress port %0d lane %0d, slot %0d, map version %0d: expected valid %0d I %0d Q %0d (ingress port %0d lane %0d cycle %0d, gain %0d), got valid %0d I %0d Q %0d",
                       lane / 8, lane % 8, s, v, want_valid, $signed(want[15:8]), $signed(want[7:0]), p, a, k,
                       ver_gain[v % 8][s][lane], eg_valid[lane / 8][lane % 8],
                       $signed(eg_data[lane / 8][16*(lane % 8) + 8 +: 8]), $signed(eg_data[lane / 8][16*(lane % 8) +: 8])));
        shown++;
      end
    end
  endfunction

  function automatic void close_frame();
    if (fr_open && !fr_failed && $onehot(fr_cand)) begin
      for (int i = 0; i < candidate_count; i++) begin
        if (fr_cand[i]) begin
          if (fr_base + i > ver_floor) begin
            ver_floor = fr_base + i;
          end
          ver_seen[(fr_base + i) % 8] = 1'b1;
          frames_decided++;
        end
      end
    end
    fr_open = 1'b0;
  endfunction

  function automatic void learn(longint n);
    int r;
    r = ring(n);
    theta_prev = (20 + m_delay[m_ref]) % SLOTS;
    theta_known = 1'b1;
    hist_theta[r] = theta_prev;
  endfunction

  function automatic void check_egress(longint n);
    longint c;
    int cr;
    int slot;
    logic [7:0] earlier;
    c = n - SWITCH_LATENCY;
    cr = ring(c);

    // Idle lanes carry zero data and the ports share the frame phase
    for (int q = 0; q < port_count; q++) begin
      for (int b = 0; b < port_lane_count; b++) begin
        if (!eg_valid[q][b] && eg_data[q][16*b +: 16] != 16'h0) begin
          fail($sformatf("egress port %0d lane %0d carries data 0x%04h while not valid", q, b, eg_data[q][16*b +: 16]));
        end
      end
      if (eg_fstart[q] != eg_fstart[0]) begin
        fail($sformatf("egress frame starts differ: port 0 %0d, port %0d %0d", eg_fstart[0], q, eg_fstart[q]));
      end
    end

    if (!rst_n || rst_hit) begin
      for (int q = 0; q < port_count; q++) begin
        if (eg_valid[q] != 8'h0 || eg_fstart[q]) begin
          fail($sformatf("egress port %0d not cleared during compute reset: valid %02h fstart %0d", q, eg_valid[q], eg_fstart[q]));
        end
      end
      fr_open = 1'b0;
      return;
    end

    if (rec_dead[cr] || rec_epoch[cr] != epoch) begin
      for (int q = 0; q < port_count; q++) begin
        if (eg_valid[q] != 8'h0) begin
          fail($sformatf("egress port %0d valid %02h for a sample that a compute reset cleared", q, eg_valid[q]));
        end
      end
      fr_open = 1'b0;
      return;
    end

    if (learn_phase && !theta_known && eg_fstart[0]) begin
      learn(n);
    end

    if (rec_skip[cr]) begin
      fr_open = 1'b0;
      return;
    end

    slot = rec_slot[cr];
    if (slot >= 0 && eg_fstart[0] != (slot == 0)) begin
      fail($sformatf("egress fstart %0d, expected %0d (slot %0d)", eg_fstart[0], slot == 0, slot));
    end

    // Phase unknown: every lane must fit some slot of some allowed map
    if (slot < 0) begin
      for (int lane = 0; lane < lane_count; lane++) begin
        bit ok;
        ok = 1'b0;
        for (int v = (rec_vlo[cr] > ver_floor ? rec_vlo[cr] : ver_floor); v <= rec_vhi[cr] && !ok; v++) begin
          for (int s = 0; s < slot_count && !ok; s++) begin
            ok = lane_matches(c, v, s, lane);
          end
        end
        if (!ok) begin
          fail($sformatf("egress port %0d lane %0d: valid %0d data %04h fits no slot of the active maps",
                         lane / 8, lane % 8, eg_valid[lane / 8][lane % 8], eg_data[lane / 8][16*(lane % 8) +: 16]));
        end
      end
      fr_open = 1'b0;
      return;
    end

    // Every frame uses one map version, and versions never go back
    if (!fr_open || slot == 0 || c != fr_prev_c + 1 || slot != (fr_prev_slot + 1) % SLOTS) begin
      close_frame();
      fr_base = rec_vlo[cr] > ver_floor ? rec_vlo[cr] : ver_floor;
      fr_cand = 8'h0;
      for (int v = fr_base; v <= rec_vhi[cr] && v < fr_base + 8; v++) begin
        fr_cand[v - fr_base] = 1'b1;
      end
      fr_open = 1'b1;
      fr_failed = 1'b0;
    end
    fr_prev_c = c;
    fr_prev_slot = slot;
    if (fr_failed) begin
      return;
    end
    earlier = fr_cand;
    for (int i = 0; i < candidate_count; i++) begin
      if (fr_cand[i] && !cycle_matches(c, fr_base + i, slot)) begin
        fr_cand[i] = 1'b0;
      end
    end
    lane_checks += 32;
    if (fr_cand == 8'h0) begin
      for (int i = 7; i >= 0; i--) begin
        if (earlier[i]) begin
          report_lanes(c, fr_base + i, slot);
          break;
        end
      end
      fr_failed = 1'b1;
    end
  endfunction

  // Every valid egress lane against the model's sample for its slot, which the egress frame start gives
  function automatic void check_model_output();
    if (eg_fstart[0]) begin
      out_slot = 0;
      out_slot_known = 1'b1;
    end else begin
      out_slot = (out_slot + 1) % SLOTS;
    end
    if (!out_check || !out_slot_known) begin
      return;
    end
    for (int lane = 0; lane < lane_count; lane++) begin
      logic [23:0] want;
      logic [15:0] got;
      if (!eg_valid[lane / 8][lane % 8]) begin
        continue;
      end
      want = out_mem[32 * out_slot + lane];
      got = eg_data[lane / 8][16*(lane % 8) +: 16];
      out_checks++;
      out_seen[32 * out_slot + lane] = 1'b1;
      if (got[15:8] == 8'h81) begin
        out_low++;
      end
      if (got[7:0] == 8'h81) begin
        out_low++;
      end
      if (!want[16] || want[15:0] != got) begin
        fail($sformatf("%s: egress port %0d lane %0d, slot %0d: the model gives valid %0d I %0d Q %0d, got I %0d Q %0d",
                       out_file, lane / 8, lane % 8, out_slot, want[16], $signed(want[15:8]), $signed(want[7:0]),
                       $signed(got[15:8]), $signed(got[7:0])));
      end
    end
  endfunction

  // A compute reset clears every output register as it is asserted, with or without a clock edge
  function automatic void check_cleared(string when);
    for (int q = 0; q < port_count; q++) begin
      if (eg_valid[q] != 8'h0 || eg_fstart[q] || eg_data[q] != 128'h0) begin
        fail($sformatf("egress port %0d not cleared %s: valid %02h fstart %0d data %032h", q, when, eg_valid[q], eg_fstart[q], eg_data[q]));
      end
    end
    if (byp_out_valid != 4'h0 || byp_out_data != 128'h0) begin
      fail($sformatf("bypass bus not cleared %s", when));
    end
  endfunction

  function automatic void check_bypass(longint n);
    logic [131:0] got;
    logic [131:0] want_a;
    logic [131:0] want_b;
    int r;
    got = {byp_out_valid, byp_out_data};
    if (!rst_n || rst_hit) begin
      if (got != 132'h0) begin
        fail("bypass bus not cleared during compute reset");
      end
      return;
    end
    // The interface does not say on which edge after a compute reset the bypass registers start, so the
    // first few cycles may still be zero. Once a half carries its input, it does so in every cycle.
    r = ring(n - 2);
    want_a = {hist_byp_valid[r], hist_byp_data[r]};
    want_b = (n - 1 >= rst_rise_cyc + 6) ? want_a : 132'h0;
    if (got != want_a && got != want_b) begin
      fail($sformatf("bypass bus: expected %033h, got %033h", want_a, got));
    end
    for (int h = 0; h < 2; h++) begin
      logic [65:0] got_half;
      logic [65:0] want_half;
      got_half = {got[128 + 2*h +: 2], got[64*h +: 64]};
      want_half = {want_a[128 + 2*h +: 2], want_a[64*h +: 64]};
      if (byp_restart[h] != NEVER && got_half != want_half) begin
        fail($sformatf("bypass half %0d stopped again after it restarted %0d cycles after rst_n rose", h, byp_restart[h] - rst_rise_cyc));
      end
      if (byp_restart[h] == NEVER && got_half == want_half && want_half != 66'h0) begin
        byp_restart[h] = n;
        if (byp_restart[1 - h] != NEVER) begin
          $display("[%s] bypass halves carry their input from %0d and %0d cycles after rst_n rises", test_name,
                   byp_restart[0] - rst_rise_cyc, byp_restart[1] - rst_rise_cyc);
        end
      end
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Model step in the middle of every clk cycle

  always @(negedge clk) begin
    longint n;
    int r;
    n = cyc;
    r = ring(n);
    for (int p = 0; p < port_count; p++) begin
      hist_valid[p][r] = ig_valid[p];
      hist_fstart[p][r] = ig_fstart[p];
      hist_data[p][r] = ig_data[p];
      if (ig_valid[p] && first_in_cycle == NEVER) begin
        first_in_cycle = n;
      end
    end
    // In test mode the sample of the cycle in which rst_n rises is taken at the next edge
    hist_taken[r] = rst_n && n >= taken_from && (!rst_hit || test_mode);
    hist_epoch[r] = epoch;
    hist_byp_data[r] = byp_in_data;
    hist_byp_valid[r] = byp_in_valid;

    for (int p = 0; p < port_count; p++) begin
      if (delay_window[p] && n > delay_end[p] + 3) begin
        delay_window[p] = 1'b0;
      end
    end
    if (ref_window && n > ref_end + 1) begin
      ref_window = 1'b0;
    end

    rec_fstart[r] = eg_fstart[0];
    rec_lanes_used[r] = 1'b0;
    for (int q = 0; q < port_count; q++) begin
      rec_fstart_all[r][q] = eg_fstart[q];
      rec_lanes_used[r] |= eg_valid[q] != 8'h0 || eg_data[q] != 128'h0;
    end
    track_phase(n);
    make_record(n);
    if (check_on) begin
      check_egress(n);
      check_bypass(n);
      check_model_output();
    end

    if (n >= count_from && n < count_to) begin
      for (int q = 0; q < port_count; q++) begin
        count_valid += $countones(eg_valid[q]);
      end
    end
    if (first_out_cycle == NEVER && first_in_cycle != NEVER) begin
      for (int q = 0; q < port_count; q++) begin
        if (eg_valid[q] != 8'h0) begin
          first_out_cycle = n;
        end
      end
    end
  end

  // Configuration port rules that hold in every cycle
  always @(negedge fclk) begin
    if (check_on) begin
      if (!(read_phase && hreadyout) && hrdata != 32'h0) begin
        fail($sformatf("hrdata 0x%08h outside a read's last cycle", hrdata));
      end
      if (!data_phase && frst_n && frst_fedges >= 2 && (!hreadyout || hresp)) begin
        fail($sformatf("idle bus: hreadyout %0d hresp %0d", hreadyout, hresp));
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Register model

  function automatic bit address_mapped(logic [15:0] addr);
    if (addr[1:0] != 2'b00) begin
      return 1'b0;
    end
    if (addr < 16'h0020) begin
      return 1'b1;
    end
    if (addr >= 16'h1000 && addr < 16'h1400) begin
      return int'(addr[7:5]) < SLOTS && int'(addr[4:2]) < 5;
    end
    if (addr >= 16'h2000 && addr < 16'h2100) begin
      return int'(addr[4:2]) < SLOTS;
    end
    return 1'b0;
  endfunction

  function automatic bit is_store(logic [15:0] addr);
    return addr >= 16'h1000;
  endfunction

  function automatic logic [31:0] store_mask(logic [15:0] addr);
    if (addr >= 16'h2000) begin
      return 32'h0000_003F;
    end
    if (addr[4:2] == 3'd1 || addr[4:2] == 3'd2) begin
      return 32'h000F_FFFF;
    end
    return 32'hFFFF_FFFF;
  endfunction

  function automatic logic [15:0] tile_addr(int t, int s, int f);
    return 16'(16'h1000 + 16'h100 * t + 16'h20 * s + 4 * f);
  endfunction

  function automatic logic [15:0] middle_addr(int j, int s);
    return 16'(16'h2000 + 16'h20 * j + 4 * s);
  endfunction

  function automatic logic [15:0] random_store_addr();
    if ($urandom_range(3) == 0) begin
      return middle_addr(rand_range(0, 7), rand_range(0, SLOTS - 1));
    end
    return tile_addr(rand_range(0, 3), rand_range(0, SLOTS - 1), rand_range(0, 4));
  endfunction

  // Pending store word: value, second possible value and whether it is in doubt
  function automatic void store_get(logic [15:0] addr, output logic [31:0] value, output logic [31:0] alt, output bit amb);
    if (addr >= 16'h2000) begin
      value = sh_middle[addr[7:5]][addr[4:2]];
      alt = sh_middle_alt[addr[7:5]][addr[4:2]];
      amb = sh_middle_amb[addr[7:5]][addr[4:2]];
    end else begin
      value = sh_tile[addr[9:8]][addr[7:5]][addr[4:2]];
      alt = sh_tile_alt[addr[9:8]][addr[7:5]][addr[4:2]];
      amb = sh_tile_amb[addr[9:8]][addr[7:5]][addr[4:2]];
    end
  endfunction

  function automatic void store_set(logic [15:0] addr, logic [31:0] value, logic [31:0] alt, bit amb);
    if (addr >= 16'h2000) begin
      sh_middle[addr[7:5]][addr[4:2]] = value & store_mask(addr);
      sh_middle_alt[addr[7:5]][addr[4:2]] = alt & store_mask(addr);
      sh_middle_amb[addr[7:5]][addr[4:2]] = amb;
    end else begin
      sh_tile[addr[9:8]][addr[7:5]][addr[4:2]] = value & store_mask(addr);
      sh_tile_alt[addr[9:8]][addr[7:5]][addr[4:2]] = alt & store_mask(addr);
      sh_tile_amb[addr[9:8]][addr[7:5]][addr[4:2]] = amb;
    end
  endfunction

  function automatic bit shadow_in_doubt();
    for (int t = 0; t < port_count; t++) begin
      for (int s = 0; s < slot_count; s++) begin
        for (int f = 0; f < field_count; f++) begin
          if (sh_tile_amb[t][s][f]) begin
            return 1'b1;
          end
        end
      end
    end
    for (int j = 0; j < middle_count; j++) begin
      for (int s = 0; s < slot_count; s++) begin
        if (sh_middle_amb[j][s]) begin
          return 1'b1;
        end
      end
    end
    return 1'b0;
  endfunction

  // Value a read returns now, for every address but STATUS
  function automatic logic [31:0] model_read(logic [15:0] addr);
    logic [31:0] value;
    logic [31:0] alt;
    bit amb;
    if (is_store(addr)) begin
      store_get(addr, value, alt, amb);
      return value;
    end
    if (addr >= ADDR_DELAY && addr < 16'h0020) begin
      return 32'(m_delay[(addr - ADDR_DELAY) / 4]);
    end
    case (addr)
      ADDR_ID: return ID_VALUE;
      ADDR_CONTROL: return 32'(m_ref);
      default: return 32'h0;
    endcase
  endfunction

  function automatic void check_status(logic [31:0] value, longint r0, longint r1);
    bit can_busy;
    if (value[31:8] != 24'h0 || value[3:1] != 3'h0) begin
      fail($sformatf("STATUS reserved bits set: 0x%08h", value));
    end
    for (int p = 0; p < port_count; p++) begin
      bit must;
      bit can;
      must = al_sure_first[p] < r0 - MARGIN;
      can = al_last_any[p] > al_clear_start[p] - MARGIN;
      if (must && !value[4+p]) begin
        fail($sformatf("STATUS.ALIGN_ERR[%0d] clear, but port %0d was misaligned in cycle %0d", p, p, al_sure_first[p]));
      end
      if (!can && value[4+p]) begin
        fail($sformatf("STATUS.ALIGN_ERR[%0d] set, but port %0d left no misaligned sample", p, p));
      end
    end
    can_busy = 1'b0;
    for (int v = ver_count - 1; v > ver_reset && v >= ver_count - 8; v--) begin
      if (ver_swap[v % 8] && ver_w0[v % 8] <= r1 && r0 <= ver_w1[v % 8] + SLOTS + 40) begin
        can_busy = 1'b1;
      end
    end
    if (!can_busy && value[0]) begin
      fail("STATUS.SWAP_BUSY set with no swap in progress");
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Effects of a write on the model, opened before the transfer and closed after it

  function automatic void open_skip(longint now);
    for (longint c = now - SWITCH_LATENCY - 1; c <= now; c++) begin
      rec_skip[ring(c)] = 1'b1;
    end
    skip_until = NEVER;
    align_maybe_until = NEVER;
  endfunction

  function automatic void close_skip(longint t1);
    skip_until = t1 + SLOTS + 8;
    align_maybe_until = t1 + SLOTS + 8;
  endfunction

  function automatic void cfg_begin(int i);
    logic [15:0] addr;
    logic [31:0] data;
    addr = x_addr[i];
    data = x_wdata[i];
    x_epoch_begin[i] = epoch;
    x_pre[i] = model_read(addr);
    if (!x_write[i] || x_size[i] != 3'd2 || !address_mapped(addr) || !x_sel[i] || !x_trans[i][1]) begin
      return;
    end
    if (addr == ADDR_CONTROL && int'(data[1:0]) != m_ref) begin
      ref_window = 1'b1;
      ref_old = m_ref;
      ref_new = int'(data[1:0]);
      ref_end = NEVER;
      m_ref = ref_new;
      open_skip(cyc);
    end
    if (addr >= ADDR_DELAY && addr < 16'h0020) begin
      int p;
      p = (addr - ADDR_DELAY) / 4;
      if (int'(data[7:0]) != m_delay[p]) begin
        delay_window[p] = 1'b1;
        delay_old[p] = m_delay[p];
        m_delay[p] = int'(data[7:0]);
        delay_end[p] = NEVER;
        if (p == m_ref || ref_window) begin
          open_skip(cyc);
        end
      end
    end
    if (addr == ADDR_STATUS) begin
      for (int p = 0; p < port_count; p++) begin
        if (data[4+p]) begin
          al_clear_before[p] = al_clear_start[p];
          al_clear_start[p] = cyc;
          al_clear_end[p] = NEVER;
          al_sure_first[p] = NEVER;
        end
      end
    end
    if (addr == ADDR_SWAP && data[0]) begin
      int v;
      if (shadow_in_doubt()) begin
        fail("testbench: swap while a pending word is in doubt");
      end
      v = new_version(cyc, NEVER, 1'b1);
      decode_pending(v % 8);
    end
  endfunction

  function automatic void cfg_end(int i);
    logic [15:0] addr;
    logic [31:0] data;
    bit okay;
    addr = x_addr[i];
    data = x_wdata[i];
    if (!x_write[i] || x_size[i] != 3'd2 || !address_mapped(addr) || !x_sel[i] || !x_trans[i][1]) begin
      return;
    end
    if (x_epoch_begin[i] != epoch) begin
      return;
    end
    okay = (x_resp[i] == RESP_OKAY) && x_frst_edge[i] > 2;
    // A write cut by a fabric reset is made completely or not at all. Stores, DELAY and CONTROL
    // stay in doubt until read back; a cut SWAP leaves the old and the new map allowed until a
    // frame shows which one is active.
    if (x_resp[i] == RESP_CUT) begin
      if (is_store(addr)) begin
        logic [31:0] value;
        logic [31:0] alt;
        bit amb;
        store_get(addr, value, alt, amb);
        store_set(addr, value, data, 1'b1);
      end
      if (addr == ADDR_CONTROL && ref_window && ref_end == NEVER) begin
        ref_cut = 1'b1;
      end
      if (addr >= ADDR_DELAY && addr < 16'h0020) begin
        int p;
        p = (addr - ADDR_DELAY) / 4;
        if (delay_window[p] && delay_end[p] == NEVER) begin
          delay_cut[p] = 1'b1;
        end
      end
      if (addr == ADDR_STATUS) begin
        for (int p = 0; p < port_count; p++) begin
          if (data[4+p] && al_clear_end[p] == NEVER) begin
            al_clear_start[p] = al_clear_before[p];
            al_clear_end[p] = cyc;
          end
        end
      end
      return;
    end
    if (x_resp[i] == RESP_NONE) begin
      okay = 1'b0;
    end
    if (is_store(addr) && okay) begin
      store_set(addr, data, data, 1'b0);
    end
    if (addr == ADDR_CONTROL && ref_window && ref_end == NEVER) begin
      ref_end = x_t1[i];
      if (!okay) begin
        m_ref = ref_old;
      end
      close_skip(x_t1[i]);
    end
    if (addr >= ADDR_DELAY && addr < 16'h0020) begin
      int p;
      p = (addr - ADDR_DELAY) / 4;
      if (delay_window[p] && delay_end[p] == NEVER) begin
        delay_end[p] = x_t1[i];
        if (!okay) begin
          m_delay[p] = delay_old[p];
        end
        if (skip_until == NEVER) begin
          close_skip(x_t1[i]);
        end
      end
    end
    if (addr == ADDR_STATUS) begin
      for (int p = 0; p < port_count; p++) begin
        if (data[4+p] && al_clear_end[p] == NEVER) begin
          al_clear_end[p] = x_t1[i];
        end
      end
    end
    if (addr == ADDR_SWAP && data[0]) begin
      int vi;
      vi = (ver_count - 1) % 8;
      if (ver_swap[vi] && ver_w1[vi] == NEVER) begin
        if (okay) begin
          ver_w1[vi] = x_t1[i];
        end else begin
          ver_w0[vi] = NEVER;
        end
      end
    end
  endfunction

  // Read-back of a DELAY or CONTROL write that a fabric reset cut: either value is right, and the
  // one read settles the model
  function automatic bit resolve_cut(logic [15:0] addr, logic [31:0] value, longint t1);
    if (addr == ADDR_CONTROL && ref_cut) begin
      if (value != 32'(ref_old) && value != 32'(ref_new)) begin
        fail($sformatf("read CONTROL after a cut write: got 0x%08h, expected %0d or %0d", value, ref_old, ref_new));
      end
      m_ref = int'(value[1:0]);
      ref_cut = 1'b0;
      ref_end = t1;
      close_skip(t1);
      return 1'b1;
    end
    if (addr >= ADDR_DELAY && addr < 16'h0020 && delay_cut[(addr - ADDR_DELAY) / 4]) begin
      int p;
      p = (addr - ADDR_DELAY) / 4;
      if (value != 32'(delay_old[p]) && value != 32'(m_delay[p])) begin
        fail($sformatf("read DELAY%0d after a cut write: got 0x%08h, expected %0d or %0d", p, value, delay_old[p], m_delay[p]));
      end
      m_delay[p] = int'(value[7:0]);
      delay_cut[p] = 1'b0;
      delay_end[p] = t1;
      if (skip_until == NEVER) begin
        close_skip(t1);
      end
      return 1'b1;
    end
    return 1'b0;
  endfunction

  // Response and read data against the rules of the configuration port
  function automatic void xfer_finish(int i);
    bit static_okay;
    bit cut;
    bit must_error;
    bit either;
    logic [15:0] addr;
    logic [31:0] want;
    logic [31:0] value;
    logic [31:0] alt;
    bit amb;
    addr = x_addr[i];
    if (!x_sel[i] || !x_trans[i][1]) begin
      return;
    end
    if (x_resp[i] == RESP_CUT || x_resp[i] == RESP_NONE) begin
      return;
    end
    if (x_frst_edge[i] <= 2) begin
      return;
    end
    static_okay = x_size[i] == 3'd2 && address_mapped(addr);
    cut = x_epoch1[i] != x_epoch0[i];
    must_error = !static_okay || (!cut && x_rst_edge[i] <= 2);
    either = cut || x_rst_edge[i] == 3;

    // In test mode the slave sees the compute reset port itself
    if (x_test[i]) begin
      must_error = !static_okay || (!cut && x_rst_edge[i] == 0);
      either = cut;
    end
    if (must_error && x_resp[i] != RESP_ERROR) begin
      fail($sformatf("%s 0x%04h size %0d: OKAY, expected ERROR (compute reset edge %0d)",
                     x_write[i] ? "write" : "read", addr, x_size[i], x_rst_edge[i]));
      return;
    end
    if (!must_error && !either && x_resp[i] != RESP_OKAY) begin
      fail($sformatf("%s 0x%04h: ERROR, expected OKAY", x_write[i] ? "write" : "read", addr));
      return;
    end
    if (x_write[i] || x_resp[i] != RESP_OKAY) begin
      return;
    end
    // A compute reset after the response but before this check has already cleared the model
    if (addr == ADDR_STATUS) begin
      if (!cut && x_epoch1[i] == epoch) begin
        check_status(x_rdata[i], x_t0[i], x_t1[i]);
      end
      return;
    end
    if (!cut && x_epoch1[i] == epoch && resolve_cut(addr, x_rdata[i], x_t1[i])) begin
      return;
    end
    want = (cut || x_epoch1[i] != epoch) ? x_pre[i] : model_read(addr);
    if (is_store(addr) && !cut) begin
      store_get(addr, value, alt, amb);
      if (amb && x_rdata[i] == alt) begin
        store_set(addr, alt, alt, 1'b0);
        return;
      end
      if (amb && x_rdata[i] == value) begin
        store_set(addr, value, value, 1'b0);
        return;
      end
    end
    if (x_rdata[i] != want) begin
      fail($sformatf("read 0x%04h: got 0x%08h, expected 0x%08h%s", addr, x_rdata[i], want,
                     cut ? " (value before the compute reset)" : ""));
    end
  endfunction

  // ---------------------------------------------------------------------------
  // AHB-Lite master

  task automatic drive_address(int i);
    hsel <= x_sel[i];
    htrans <= x_trans[i];
    haddr <= x_addr[i];
    hwrite <= x_write[i];
    hsize <= x_size[i];
    hburst <= 3'($urandom());
    hprot <= 4'($urandom());
  endtask

  task automatic drive_idle();
    hsel <= 1'($urandom());
    htrans <= 2'b00;
    haddr <= 16'($urandom());
    hwrite <= 1'($urandom());
    hsize <= 3'($urandom());
    hburst <= 3'($urandom());
    hprot <= 4'($urandom());
  endtask

  task automatic ahb_abort(int di);
    hsel <= 1'b0;
    htrans <= 2'b00;
    data_phase = 1'b0;
    read_phase = 1'b0;
    if (di >= 0) begin
      x_resp[di] = RESP_CUT;
    end
  endtask

  task automatic ahb_run();
    int ai;
    int di;
    bit ready;
    bit bus_ready;
    bit resp;
    bit error_first;
    logic [31:0] data;
    int edge_rst;
    int edge_frst;
    int epoch_now;
    longint f_start;
    ai = 0;
    di = -1;
    error_first = 1'b0;
    for (int i = 0; i < xn; i++) begin
      x_resp[i] = RESP_NONE;
    end
    @(posedge fclk);
    #(DRIVE_SKEW_NS);
    if (!frst_n) begin
      ahb_abort(di);
      return;
    end
    drive_address(ai);
    forever begin
      @(negedge fclk);
      ready = hreadyout;
      bus_ready = hready;
      resp = hresp;
      data = hrdata;
      edge_rst = rst_n ? rst_fedges + 1 : 0;
      edge_frst = frst_n ? frst_fedges + 1 : 0;
      epoch_now = epoch;
      if (!frst_n) begin
        ahb_abort(di);
        return;
      end
      if (di >= 0) begin
        if (!ready) begin
          if (error_first) begin
            fail(resp ? "ERROR response: first cycle repeated" : "ERROR response: second cycle missing");
          end
          error_first = resp;
        end else begin
          if (resp != error_first) begin
            fail(resp ? "one-cycle ERROR response" : "ERROR response: second cycle without hresp");
          end
          x_resp[di] = resp ? RESP_ERROR : RESP_OKAY;
          x_rdata[di] = data;
          x_t1[di] = cyc;
          x_epoch1[di] = epoch_now;
          x_fcycles[di] = int'(fcyc - f_start);
          error_first = 1'b0;
        end
        if (fcyc - f_start > 200) begin
          fail($sformatf("transfer to 0x%04h not answered in 200 fclk cycles", x_addr[di]));
          $display("BENCH FAIL");
          $finish;
        end
      end
      @(posedge fclk);
      #(DRIVE_SKEW_NS);
      if (!frst_n) begin
        ahb_abort(di);
        return;
      end
      if (bus_ready) begin
        di = -1;
        if (ai < xn) begin
          if (x_sel[ai] && x_trans[ai][1]) begin
            di = ai;
            x_t0[ai] = cyc;
            x_epoch0[ai] = epoch_now;
            x_rst_edge[ai] = edge_rst;
            x_test[ai] = test_mode;
            x_frst_edge[ai] = edge_frst;
            f_start = fcyc;
          end else begin
            x_resp[ai] = RESP_OKAY;
          end
          ai++;
        end
        hwdata <= (di >= 0 && x_write[di]) ? x_wdata[di] : $urandom();
        if (ai < xn) begin
          drive_address(ai);
        end else begin
          drive_idle();
        end
        data_phase = (di >= 0);
        read_phase = (di >= 0) && !x_write[di];
        if (di < 0 && ai >= xn) begin
          break;
        end
      end
    end
  endtask

  task automatic xfer_set(int i, bit write, logic [15:0] addr, logic [31:0] data, logic [2:0] size);
    x_sel[i] = 1'b1;
    x_trans[i] = 2'b10;
    x_write[i] = write;
    x_addr[i] = addr;
    x_wdata[i] = data;
    x_size[i] = size;
  endtask

  task automatic xfer_list_run();
    for (int i = 0; i < xn; i++) begin
      cfg_begin(i);
    end
    ahb_run();
    for (int i = 0; i < xn; i++) begin
      xfer_finish(i);
      cfg_end(i);
    end
  endtask

  // Every transfer and case check runs in the configuration process below, so that each call stays small
  int request_count = 0;
  int done_count = 0;
  int request_kind;
  string request_file;

  task automatic serve(int kind);
    request_kind = kind;
    request_count++;
    wait (done_count == request_count);
  endtask

  initial begin
    forever begin
      wait (request_count != done_count);
      if (request_kind == 0) begin
        xfer_list_run();
      end else begin
        check_case(request_file);
      end
      done_count = request_count;
    end
  end

  task automatic access(bit write, logic [15:0] addr, logic [31:0] data, logic [2:0] size, output logic [31:0] rdata, output int resp);
    xn = 1;
    xfer_set(0, write, addr, data, size);
    serve(0);
    rdata = x_rdata[0];
    resp = x_resp[0];
  endtask

  task automatic reg_write(logic [15:0] addr, logic [31:0] data);
    logic [31:0] rdata;
    int resp;
    access(1'b1, addr, data, 3'd2, rdata, resp);
  endtask

  task automatic reg_read(logic [15:0] addr, output logic [31:0] data);
    int resp;
    access(1'b0, addr, 32'h0, 3'd2, data, resp);
  endtask

  task automatic reg_check(logic [15:0] addr);
    logic [31:0] data;
    reg_read(addr, data);
  endtask

  // ---------------------------------------------------------------------------
  // Case files and maps

  task automatic load_case(string name, int k, bit only_changes);
    string cfg_file;
    string map_file;
    int count;
    int lines;
    logic [31:0] value;
    logic [31:0] alt;
    bit amb;
    cfg_file = $sformatf("tests/cases/%s_m%0d.cfg.hex", name, k);
    map_file = $sformatf("tests/cases/%s_m%0d.map.hex", name, k);
    for (int i = 0; i < 1024; i++) begin
      cfg_mem[i] = 48'h0;
    end
    $readmemh(cfg_file, cfg_mem);
    lines = -1;
    for (int i = 0; i < 1024; i++) begin
      if (cfg_mem[i] == 48'hFFFF_0000_0000) begin
        lines = i;
        break;
      end
    end
    if (lines < 0) begin
      fail($sformatf("%s: no end marker", cfg_file));
      return;
    end
    count = 0;
    for (int i = 0; i < lines; i++) begin
      store_get(cfg_mem[i][47:32], value, alt, amb);
      if (!only_changes || amb || value != (cfg_mem[i][31:0] & store_mask(cfg_mem[i][47:32]))) begin
        reg_write(cfg_mem[i][47:32], cfg_mem[i][31:0]);
        count++;
      end
    end
    $display("[%s] cycle %0d: %s_m%0d loaded, %0d of %0d store writes", test_name, cyc, name, k, count, lines);
    request_file = map_file;
    serve(1);
  endtask

  // The pending settings must give the map that the reference model wrote
  task automatic check_case(string map_file);
    int wrong;
    for (int i = 0; i < SLOTS * 32; i++) begin
      map_mem[i] = 24'hFFFFFF;
    end
    $readmemh(map_file, map_mem);
    decode_pending(8);
    wrong = 0;
    for (int s = 0; s < slot_count; s++) begin
      for (int lane = 0; lane < lane_count; lane++) begin
        logic [23:0] entry;
        bit connected;
        entry = map_mem[32*s + lane];
        if (entry[23:17] != 7'h0) begin
          fail($sformatf("%s: line %0d missing or malformed", map_file, 32*s + lane));
          return;
        end
        connected = ver_src[8][s][lane] != IDLE_SOURCE;
        if (connected != entry[16] || (connected && (ver_src[8][s][lane] != {1'b0, entry[12:8]} || ver_gain[8][s][lane] != entry[7:0]))) begin
          if (wrong < 4) begin
            fail($sformatf("%s: slot %0d egress port %0d lane %0d: map gives %06h, the loaded settings give source %0d gain %0d",
                           map_file, s, lane / 8, lane % 8, entry, ver_src[8][s][lane], ver_gain[8][s][lane]));
          end
          wrong++;
        end
      end
    end
  endtask

  // Ingress samples and the model's egress samples of a sampled case
  task automatic load_samples(string name, int k);
    string data_file;
    data_file = $sformatf("tests/cases/%s_m%0d.data.hex", name, k);
    out_file = $sformatf("tests/cases/%s_m%0d.out.hex", name, k);
    for (int i = 0; i < SLOTS * 32; i++) begin
      data_mem[i] = 24'hFFFFFF;
      out_mem[i] = 24'hFFFFFF;
      out_seen[i] = 1'b0;
    end
    $readmemh(data_file, data_mem);
    $readmemh(out_file, out_mem);
    for (int i = 0; i < SLOTS * 32; i++) begin
      if (data_mem[i][23:16] != 8'h0) begin
        fail($sformatf("%s: line %0d missing or malformed", data_file, i));
        return;
      end
      if (out_mem[i][23:17] != 7'h0) begin
        fail($sformatf("%s: line %0d missing or malformed", out_file, i));
        return;
      end
    end
  endtask

  function automatic int case_connections(string name, int k);
    int total;
    for (int i = 0; i < SLOTS * 32; i++) begin
      map_mem[i] = 24'h0;
    end
    $readmemh($sformatf("tests/cases/%s_m%0d.map.hex", name, k), map_mem);
    total = 0;
    for (int i = 0; i < SLOTS * 32; i++) begin
      total += int'(map_mem[i][16]);
    end
    return total;
  endfunction

  task automatic swap_maps();
    reg_write(ADDR_SWAP, 32'h1);
  endtask

  // ---------------------------------------------------------------------------
  // Waiting and timing

  task automatic wait_clk(int n);
    repeat (n) @(posedge clk);
  endtask

  // Moves an instant away from every clock edge, rising or falling, so that the model and the design
  // agree on its cycle
  function automatic real clear_of_edges(real t);
    real half;
    real fhalf;
    real x;
    half = clk_period / 2.0;
    fhalf = FCLK_PERIOD / 2.0;
    for (int tries = 0; tries < 20; tries++) begin
      bit close;
      close = 1'b0;
      x = t - half * $floor(t / half);
      if (x < 0.3 || x > half - 0.3) begin
        close = 1'b1;
      end
      x = t - fclk_offset;
      x = x - fhalf * $floor(x / fhalf);
      if (x < 0.3 || x > fhalf - 0.3) begin
        close = 1'b1;
      end
      if (!close) begin
        return t;
      end
      t = t + 0.37;
    end
    return t;
  endfunction

  task automatic wait_until(real t);
    real now;
    now = $realtime;
    if (t > now) begin
      #(t - now);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Traffic set-up

  // Delays drawn at random, frame offsets chosen so that all ports meet at the switch
  task automatic set_delays(int low, int high);
    for (int p = 0; p < port_count; p++) begin
      reg_write(16'(ADDR_DELAY + 4 * p), 32'(rand_range(low, high)));
    end
  endtask

  // Starts every port so that no port's first sample reaches the switch before the reference port's first frame
  task automatic start_traffic(int valid_pct);
    longint first;
    int base;
    base = rand_range(0, SLOTS - 1);
    first = cyc + 4;
    while (slot_mod(int'(first % SLOTS) - base) != 0) begin
      first++;
    end
    for (int p = 0; p < port_count; p++) begin
      longint start;
      tr_offset[p] = slot_mod(base + m_delay[m_ref] - m_delay[p]);
      start = first;
      while (slot_mod(int'(start % SLOTS) - tr_offset[p]) != 0 || start + m_delay[p] < first + m_delay[m_ref]) begin
        start++;
      end
      tr_start[p] = start;
      tr_valid_pct[p] = valid_pct;
      tr_on[p] = 1'b1;
    end
  endtask

  task automatic stop_traffic();
    for (int p = 0; p < port_count; p++) begin
      tr_on[p] = 1'b0;
    end
  endtask

  // ---------------------------------------------------------------------------
  // Reset sequence at the start of every run

  task automatic power_on();
    rst_n = 1'b0;
    frst_n = 1'b0;
    wait_clk(12);
    wait_until(clear_of_edges($realtime + 1.1));
    frst_n = 1'b1;
    wait_until(clear_of_edges($realtime + 3.3));
    rst_n = 1'b1;
    repeat (5) @(posedge fclk);
    wait_clk(2);
  endtask

  // ---------------------------------------------------------------------------
  // Runs

  task automatic run_maps(string name, int first, int last, int wait_low, int wait_high);
    for (int k = first; k <= last; k++) begin
      load_case(name, k, 1'b1);
      swap_maps();
      wait_clk(rand_range(wait_low, wait_high));
    end
  endtask

  task automatic test_permute();
    set_delays(0, 40);
    start_traffic(90);
    run_maps("permute", 0, 3, 60, 160);
    load_case("identity", 0, 1'b1);
    swap_maps();
    wait_clk(100);
    reg_check(ADDR_STATUS);
  endtask

  task automatic test_multicast();
    set_delays(0, 40);
    start_traffic(90);
    run_maps("multicast", 0, 3, 60, 160);
    run_maps("sparse", 0, 1, 60, 160);
    reg_check(ADDR_STATUS);
  endtask

  task automatic test_gain();
    tr_extreme = 1'b1;
    set_delays(0, 12);
    start_traffic(95);
    run_maps("gain", 0, 1, 300, 400);
    tr_extreme = 1'b0;

    // Samples around the saturation limits, checked against the model's own output once the swap has passed
    for (int k = 0; k < 2; k++) begin
      load_samples("saturate", k);
      tr_pattern = 1'b1;
      load_case("saturate", k, 1'b1);
      swap_maps();
      wait_clk(80);
      out_checks = 0;
      out_low = 0;
      out_check = 1'b1;
      wait_clk(120);
      out_check = 1'b0;
      for (int i = 0; i < SLOTS * 32; i++) begin
        if (!out_seen[i]) begin
          fail($sformatf("%s: egress port %0d lane %0d, slot %0d never checked", out_file, (i % 32) / 8, i % 8, i / 32));
        end
      end
      $display("[%s] cycle %0d: saturate_m%0d, %0d egress samples checked against the model, %0d of their parts at -127",
               test_name, cyc, k, out_checks, out_low);
    end
    tr_pattern = 1'b0;
    wait_clk(60);
  endtask

  // Swaps at random points of the frame, and requests that meet a swap in progress
  task automatic test_swap();
    logic [31:0] status;
    logic [31:0] data;
    int resp;
    int base_cycles;
    int held_cycles;
    int swap_cycles;
    int v_second;
    logic [15:0] gain_addr;
    logic [31:0] gain_word;
    bit busy_seen;

    set_delays(0, 30);
    start_traffic(92);
    load_case("swap", 0, 1'b0);
    swap_maps();
    wait_clk(80);
    load_case("swap", 1, 1'b1);

    // SWAP_BUSY is set by the swap and cleared once the last stage has the new map
    swap_maps();
    reg_read(ADDR_STATUS, status);
    if (!status[0]) begin
      fail("STATUS.SWAP_BUSY clear right after a swap");
    end
    busy_seen = 1'b0;
    for (int i = 0; i < 10; i++) begin
      reg_read(ADDR_STATUS, status);
      if (!status[0]) begin
        busy_seen = 1'b1;
        break;
      end
    end
    if (!busy_seen) begin
      fail("STATUS.SWAP_BUSY still set after ten reads");
    end
    wait_clk(40);

    // A store read during a swap is served at once from the pending bank
    access(1'b0, tile_addr(2, 0, 0), 32'h0, 3'd2, data, resp);
    base_cycles = x_fcycles[0];
    swap_maps();
    access(1'b0, tile_addr(2, 0, 0), 32'h0, 3'd2, data, resp);
    if (x_fcycles[0] > base_cycles + 1) begin
      fail($sformatf("store read during a swap took %0d fclk cycles, a plain read %0d", x_fcycles[0], base_cycles));
    end
    wait_clk(40);

    // Swaps at every point of the frame with a few pending words changed each time
    for (int i = 0; i < 3 * slot_count; i++) begin
      for (int w = 0; w < 3; w++) begin
        int t;
        t = rand_range(0, 3);
        reg_write(tile_addr(t, w == 0 ? 0 : rand_range(0, SLOTS - 1), w == 0 ? 0 : rand_range(0, 4)), $urandom());
      end
      wait_clk(rand_range(0, 2 * SLOTS));
      wait_until(clear_of_edges($realtime + $urandom_range(1000) * FCLK_PERIOD / 1000.0));
      swap_maps();
      wait_clk(rand_range(30, 60));
    end

    // A SWAP write with bit 0 clear does nothing
    reg_write(tile_addr(0, 0, 3), $urandom());
    reg_write(ADDR_SWAP, 32'hFFFF_FFFE);
    wait_clk(60);

    // A SWAP write and then a store write while a swap is in progress
    load_case("swap", 0, 1'b1);
    access(1'b1, tile_addr(1, 1, 4), $urandom(), 3'd2, data, resp);
    base_cycles = x_fcycles[0];
    access(1'b1, tile_addr(1, 1, 4), $urandom(), 3'd2, data, resp);
    if (x_fcycles[0] < base_cycles) begin
      base_cycles = x_fcycles[0];
    end
    swap_maps();
    swap_maps();
    swap_cycles = x_fcycles[0];
    gain_addr = tile_addr(rand_range(0, 3), rand_range(0, SLOTS - 1), 3);
    gain_word = model_read(gain_addr) ^ 32'h5A5A_5A5A;
    access(1'b1, gain_addr, gain_word, 3'd2, data, resp);
    held_cycles = x_fcycles[0];
    $display("[%s] write cycles (fclk): plain %0d, SWAP during a swap %0d, store write during a swap %0d",
             test_name, base_cycles, swap_cycles, held_cycles);
    if (swap_cycles <= base_cycles) begin
      fail($sformatf("SWAP write during a swap took %0d fclk cycles, no more than a plain write (%0d)", swap_cycles, base_cycles));
    end
    if (held_cycles <= base_cycles) begin
      fail($sformatf("store write during a swap took %0d fclk cycles, no more than a plain write (%0d)", held_cycles, base_cycles));
    end
    reg_check(gain_addr);
    wait_clk(100);

    // The held store write reaches the traffic with the next swap only
    swap_maps();
    v_second = ver_count - 1;
    wait_clk(100);
    if (!ver_seen[v_second % 8]) begin
      fail("no egress frame used the map with the store write that waited for a swap");
    end
    reg_check(ADDR_STATUS);
  endtask

  // Delay corners and delay changes in traffic
  task automatic test_delay();
    int corner [4];
    int order [4];
    int ref_port;
    int port_zero;
    int port_254;
    corner[0] = 0;
    corner[1] = 1;
    corner[2] = 254;
    corner[3] = 255;
    for (int p = 0; p < port_count; p++) begin
      order[p] = p;
    end
    order.shuffle();
    load_case("permute", rand_range(0, 3), 1'b0);
    swap_maps();
    for (int p = 0; p < port_count; p++) begin
      reg_write(16'(ADDR_DELAY + 4 * p), 32'(corner[order[p]]));
      if (order[p] == 0) begin
        port_zero = p;
      end
      if (order[p] == 1) begin
        ref_port = p;
      end
      if (order[p] == 2) begin
        port_254 = p;
      end
    end
    reg_write(ADDR_CONTROL, 32'(ref_port));
    wait_clk(30);
    start_traffic(95);
    wait_clk(700);
    reg_write(ADDR_STATUS, 32'hF0);
    reg_check(ADDR_STATUS);

    reg_write(16'(ADDR_DELAY + 4 * port_zero), 32'd5);
    wait_clk(300);
    reg_check(ADDR_STATUS);
    reg_write(16'(ADDR_DELAY + 4 * port_zero), 32'd0);
    wait_clk(300);
    reg_write(16'(ADDR_DELAY + 4 * port_254), 32'd255);
    wait_clk(400);

    // Port 3 between 0, 1 and 255, each change at another write address of its delay line, so
    // that every tag is read one cycle and 255 cycles after it is written
    for (int i = 0; i < 12; i++) begin
      reg_write(16'(ADDR_DELAY + 12), 32'(i % 2 == 1 ? 0 : (i % 4 == 0 ? 1 : 255)));
      wait_clk(rand_range(40, 120));
    end
    wait_clk(260);
    reg_write(ADDR_STATUS, 32'hF0);
    reg_check(ADDR_STATUS);
    for (int p = 0; p < port_count; p++) begin
      reg_check(16'(ADDR_DELAY + 4 * p));
    end
  endtask

  // Error responses, idle transfers, read-only and W1C bits, and every register and store word
  task automatic test_ahb();
    logic [31:0] data;
    int resp;
    logic [15:0] bad [$];

    // Registers after reset
    for (int a = 0; a < register_count; a++) begin
      reg_check(16'(4 * a));
    end

    // Every store word written and read back
    for (int t = 0; t < port_count; t++) begin
      for (int s = 0; s < slot_count; s++) begin
        for (int f = 0; f < field_count; f++) begin
          reg_write(tile_addr(t, s, f), $urandom());
        end
      end
    end
    for (int j = 0; j < middle_count; j++) begin
      for (int s = 0; s < slot_count; s++) begin
        reg_write(middle_addr(j, s), $urandom());
      end
    end
    for (int t = 0; t < port_count; t++) begin
      for (int s = 0; s < slot_count; s++) begin
        for (int f = 0; f < field_count; f++) begin
          reg_check(tile_addr(t, s, f));
        end
      end
    end
    for (int j = 0; j < middle_count; j++) begin
      for (int s = 0; s < slot_count; s++) begin
        reg_check(middle_addr(j, s));
      end
    end

    // Registers
    reg_write(ADDR_ID, $urandom());
    reg_check(ADDR_ID);
    reg_write(ADDR_CONTROL, 32'hFFFF_FFFE);
    reg_check(ADDR_CONTROL);
    reg_write(ADDR_CONTROL, 32'h0);
    for (int p = 0; p < port_count; p++) begin
      reg_write(16'(ADDR_DELAY + 4 * p), $urandom() | 32'hFFFF_FF00);
      reg_check(16'(ADDR_DELAY + 4 * p));
    end
    reg_write(ADDR_SWAP, 32'h0);
    reg_check(ADDR_SWAP);

    // Unsupported sizes, unaligned and unmapped addresses
    for (int size = 0; size < code_count; size++) begin
      if (size != 2) begin
        access(1'b1, ADDR_DELAY, $urandom(), 3'(size), data, resp);
        access(1'b0, ADDR_DELAY, 32'h0, 3'(size), data, resp);
        access(1'b1, tile_addr(2, 1, 3), $urandom(), 3'(size), data, resp);
      end
    end
    for (int b = 1; b < port_count; b++) begin
      access(1'b1, 16'(ADDR_DELAY + b), $urandom(), 3'd2, data, resp);
      access(1'b0, 16'(ADDR_ID + b), 32'h0, 3'd2, data, resp);
      access(1'b1, 16'(tile_addr(3, 0, 0) + b), $urandom(), 3'd2, data, resp);
    end
    bad.push_back(16'h0020);
    bad.push_back(16'h0FFC);
    bad.push_back(16'h0800);
    for (int t = 0; t < port_count; t++) begin
      for (int f = 5; f < code_count; f++) begin
        bad.push_back(tile_addr(t, rand_range(0, SLOTS - 1), f));
      end
      for (int s = SLOTS; s < code_count; s++) begin
        bad.push_back(tile_addr(t, s, rand_range(0, 4)));
      end
    end
    bad.push_back(16'h1400);
    bad.push_back(16'h1F00);
    for (int j = 0; j < middle_count; j++) begin
      for (int s = SLOTS; s < code_count; s++) begin
        bad.push_back(middle_addr(j, s));
      end
    end
    bad.push_back(16'h2100);
    bad.push_back(16'h21E0);
    bad.push_back(16'h2FFC);
    bad.push_back(16'h3000);
    bad.push_back(16'h8000);
    bad.push_back(16'hFFFC);
    foreach (bad[i]) begin
      access(1'b1, bad[i], $urandom(), 3'd2, data, resp);
      access(1'b0, bad[i], 32'h0, 3'd2, data, resp);
    end

    // IDLE and BUSY with the slave selected, NONSEQ without it, and a transfer while the bus waits
    xn = 4;
    xfer_set(0, 1'b1, ADDR_DELAY, 32'h77, 3'd2);
    x_trans[0] = 2'b00;
    xfer_set(1, 1'b1, 16'(ADDR_DELAY + 4), 32'h66, 3'd2);
    x_trans[1] = 2'b01;
    xfer_set(2, 1'b1, 16'(ADDR_DELAY + 8), 32'h55, 3'd2);
    x_sel[2] = 1'b0;
    xfer_set(3, 1'b0, ADDR_ID, 32'h0, 3'd2);
    x_trans[3] = 2'b01;
    serve(0);
    xn = 1;
    xfer_set(0, 1'b1, 16'(ADDR_DELAY + 12), 32'h44, 3'd2);
    fork
      serve(0);
      begin
        @(posedge fclk);
        #(DRIVE_SKEW_NS);
        hready_hold = 1'b1;
        hwdata <= 32'h99;
        repeat (2) @(posedge fclk);
        #(DRIVE_SKEW_NS);
        hready_hold = 1'b0;
      end
    join
    for (int p = 0; p < port_count; p++) begin
      reg_check(16'(ADDR_DELAY + 4 * p));
    end

    // Back-to-back transfers
    for (int i = 0; i < port_count; i++) begin
      logic [15:0] addr;
      addr = random_store_addr();
      xn = 4;
      xfer_set(0, 1'b1, addr, $urandom(), 3'd2);
      xfer_set(1, 1'b0, addr, 32'h0, 3'd2);
      xfer_set(2, 1'b1, 16'h1010 + 16'h20 * SLOTS, $urandom(), 3'd2);
      xfer_set(3, 1'b0, addr, 32'h0, 3'd2);
      serve(0);
    end

    // Alignment errors: port 2 runs one cycle off, the others meet
    set_delays(0, 20);
    start_traffic(90);
    tr_offset[2] = slot_mod(tr_offset[2] + 1);
    wait_clk(300);
    reg_check(ADDR_STATUS);
    reg_write(ADDR_STATUS, 32'h0000_0001);
    reg_check(ADDR_STATUS);
    reg_write(ADDR_STATUS, 32'h0000_0030);
    reg_check(ADDR_STATUS);
    tr_offset[2] = slot_mod(tr_offset[2] - 1);
    wait_clk(300);
    reg_write(ADDR_STATUS, 32'h0000_00C0);
    reg_check(ADDR_STATUS);
    wait_clk(50);
    reg_write(ADDR_STATUS, 32'h0000_0000);
    reg_check(ADDR_STATUS);
    reg_write(ADDR_STATUS, 32'h0000_00F0);
    reg_check(ADDR_STATUS);
    for (int a = 0; a < register_count; a++) begin
      reg_check(16'(4 * a));
    end
  endtask

  // The phase starts wrong, then the reference port moves
  task automatic first_frame_wrong(int ref_delay);
    longint first;
    int want;
    logic [31:0] status;
    int misaligned;
    stop_traffic();
    wait_clk(300);
    for (int p = 0; p < port_count; p++) begin
      reg_write(16'(ADDR_DELAY + 4 * p), 32'(p == m_ref ? ref_delay : rand_range(0, 20)));
    end
    wait_clk(40);
    reg_write(ADDR_STATUS, 32'hF0);
    if (!theta_known) begin
      fail("frame phase not known before the first frame");
      return;
    end

    // First frame start at a slot that the running phase does not expect
    @(negedge clk);
    #0.5;
    first = cyc + 8;
    want = rand_range(1, SLOTS - 1);
    while ((theta_prev + int'(first - cyc)) % SLOTS != want) begin
      first++;
    end
    misaligned = rand_range(0, 3);
    if (misaligned == m_ref) begin
      misaligned = (m_ref + 1) % 4;
    end
    for (int p = 0; p < port_count; p++) begin
      longint start;
      tr_offset[p] = slot_mod(int'(first % SLOTS) + m_delay[m_ref] - m_delay[p] + (p == misaligned ? 1 : 0));
      start = first;
      while (slot_mod(int'(start % SLOTS) - tr_offset[p]) != 0 || start + m_delay[p] < first + m_delay[m_ref]) begin
        start++;
      end
      tr_start[p] = start;
      tr_valid_pct[p] = (p == m_ref) ? 100 : 90;
      tr_force_cycle[p] = NEVER;
      tr_on[p] = 1'b1;
    end
    wait_clk(int'(first - cyc) + m_delay[m_ref] + 60);
    for (longint c = first + FEED_LATENCY + m_delay[m_ref]; c < first + FEED_LATENCY + m_delay[m_ref] + SLOTS; c++) begin
      if (rec_skip[ring(c)] || rec_slot[ring(c)] < 0) begin
        fail($sformatf("first frame at the switch in cycle %0d was not checked", c));
      end
    end
    if (rec_slot[ring(first + FEED_LATENCY + m_delay[m_ref])] != 0) begin
      fail("testbench: the first frame does not start at slot 0 in the model");
    end
    wait_clk(100);
    reg_read(ADDR_STATUS, status);
    for (int p = 0; p < port_count; p++) begin
      if (status[4+p] != (p == misaligned)) begin
        fail($sformatf("ALIGN_ERR[%0d] is %0d, port %0d is %s", p, status[4+p], p, p == misaligned ? "misaligned" : "aligned"));
      end
    end
  endtask

  task automatic test_align();
    logic [31:0] status;
    int new_ref;
    load_case("multicast", rand_range(0, 3), 1'b0);
    swap_maps();
    learn_phase = 1'b1;
    wait_clk(60);
    learn_phase = 1'b0;
    first_frame_wrong(0);
    first_frame_wrong(rand_range(1, 3) + SLOTS * rand_range(0, 10));

    // REF_PORT moves to a port that runs one slot off
    for (int p = 0; p < port_count; p++) begin
      tr_offset[p] = slot_mod(tr_offset[m_ref] + m_delay[m_ref] - m_delay[p]);
    end
    new_ref = (m_ref + rand_range(1, 3)) % 4;
    tr_offset[new_ref] = slot_mod(tr_offset[new_ref] + 1);
    wait_clk(200);
    reg_write(ADDR_CONTROL, 32'(new_ref));
    wait_clk(200);
    reg_write(ADDR_STATUS, 32'hF0);
    wait_clk(60);
    reg_read(ADDR_STATUS, status);
    for (int p = 0; p < port_count; p++) begin
      if (status[4+p] != (p != new_ref)) begin
        fail($sformatf("after the reference moved to port %0d: ALIGN_ERR[%0d] is %0d", new_ref, p, status[4+p]));
      end
    end
    reg_check(ADDR_CONTROL);
  endtask

  // Maps with another route and gain in every slot, so that each egress sample shows the slot it
  // was switched by
  task automatic load_slot_maps();
    for (int t = 0; t < port_count; t++) begin
      int rotation;
      rotation = rand_range(0, 7);
      for (int s = 0; s < slot_count; s++) begin
        logic [31:0] copy;
        logic [63:0] gains;
        for (int l = 0; l < port_lane_count; l++) begin
          copy[4*l +: 4] = {1'b1, 3'(l + s + rotation)};
          gains[8*l +: 8] = 8'(36 + 27 * s + rand_range(0, 15));
        end
        reg_write(tile_addr(t, s, 0), copy);
        reg_write(tile_addr(t, s, 1), $urandom() & 32'h000F_FFFF);
        reg_write(tile_addr(t, s, 2), $urandom() & 32'h000F_FFFF);
        reg_write(tile_addr(t, s, 3), gains[31:0]);
        reg_write(tile_addr(t, s, 4), gains[63:32]);
      end
    end
    for (int j = 0; j < middle_count; j++) begin
      for (int s = 0; s < slot_count; s++) begin
        reg_write(middle_addr(j, s), $urandom() & 32'h3F);
      end
    end
    swap_maps();
    wait_clk(SLOTS + 40);
  endtask

  function automatic bit phase_cycle_fits(longint c, int v, int s);
    for (int q = 0; q < port_count; q++) begin
      if (eg_fstart[q] != (s == 0)) begin
        return 1'b0;
      end
    end
    return cycle_matches(c, v, s);
  endfunction

  function automatic string relative(longint c, longint k);
    if (c < k) begin
      return $sformatf("k-%0d", k - c);
    end
    return $sformatf("k+%0d", c - k);
  endfunction

  // Lanes of the egress cycle that carries tiles cycle c, against slot s of map version v
  function automatic void report_phase_cycle(longint c, longint k, int v, int s);
    string fits;
    string starts;
    int shown;
    fits = "";
    for (int other = 0; other < slot_count; other++) begin
      if (cycle_matches(c, v, other)) begin
        fits = $sformatf("%s %0d", fits, other);
      end
    end
    starts = "";
    for (int q = 0; q < port_count; q++) begin
      starts = $sformatf("%s %0d", starts, eg_fstart[q]);
    end
    fail($sformatf("egress cycle %s (tiles %s) must carry slot %0d: its lanes fit slot(s)%s; eg0..3_fstart%s, expected %0d",
                   relative(c + SWITCH_LATENCY, k), relative(c, k), s, fits == "" ? " none" : fits, starts, s == 0));
    shown = 0;
    for (int lane = 0; lane < lane_count && shown < 3; lane++) begin
      if (!lane_matches(c, v, s, lane)) begin
        logic [5:0] source;
        int p;
        longint from;
        bit want_valid;
        logic [15:0] want;
        source = ver_src[v % 8][s][lane];
        p = (source == IDLE_SOURCE) ? 0 : int'(source) / 8;
        from = c - FEED_LATENCY - rec_delay_b[p][ring(c)];
        want_valid = 1'b0;
        want = 16'h0;
        if (source != IDLE_SOURCE && source_valid(p, from, rec_epoch[ring(c)])) begin
          want_valid = 1'b1;
          want = scale_sample(hist_data[p][ring(from)][16*(source % 8) +: 16], ver_gain[v % 8][s][lane]);
        end
        $display("    egress port %0d lane %0d: expected valid %0d I %0d Q %0d (ingress port %0d lane %0d, cycle %s, gain %0d), got valid %0d I %0d Q %0d",
                 lane / 8, lane % 8, want_valid, $signed(want[15:8]), $signed(want[7:0]), p, source % 8,
                 relative(from, k), ver_gain[v % 8][s][lane], eg_valid[lane / 8][lane % 8],
                 $signed(eg_data[lane / 8][16*(lane % 8) + 8 +: 8]), $signed(eg_data[lane / 8][16*(lane % 8) +: 8]));
        shown++;
      end
    end
  endfunction

  // The reference port starts in cycle k with a frame start where the running phase is at slot
  // shift, and frame control corrects the phase in k + 1. Samples that reach the tiles from k + 3
  // on take the corrected slots, so its slot 0 reaches them in k + 3 + DELAY[ref], and samples
  // that reached them up to k + 1 keep the old ones. The sample of k + 2 may take either. The
  // other ports carry frames of the new phase. With rephase set they carry frames of the old
  // phase up to the tiles' cycle k + 2, as when the demultiplexer moves every port at once.
  task automatic phase_correction(int delays [4], int shift, bit rephase);
    int ref_port;
    int ref_delay;
    int longest;
    int v;
    longint k;
    longint start;
    longint c_from;
    longint c_to;
    int checked;
    string between;
    logic [31:0] status;
    ref_port = m_ref;
    ref_delay = delays[ref_port];
    longest = 0;
    for (int p = 0; p < port_count; p++) begin
      longest = (delays[p] > longest) ? delays[p] : longest;
      longest = (m_delay[p] > longest) ? m_delay[p] : longest;
    end

    // Delay lines empty, delays in place, the phase known and no alignment error
    stop_traffic();
    wait_clk(longest + FEED_LATENCY + SWITCH_LATENCY + 4);
    for (int p = 0; p < port_count; p++) begin
      if (m_delay[p] != delays[p]) begin
        reg_write(16'(ADDR_DELAY + 4 * p), 32'(delays[p]));
      end
    end
    wait_clk(8);

    // A lone reference frame start sets the phase where it is not known
    if (!theta_known) begin
      @(negedge clk);
      #0.5;
      tr_offset[ref_port] = int'((cyc + 3) % SLOTS);
      tr_force_cycle[ref_port] = cyc + 3;
      tr_start[ref_port] = cyc + 3;
      tr_valid_pct[ref_port] = 0;
      tr_on[ref_port] = 1'b1;
      wait_clk(8);
      tr_on[ref_port] = 1'b0;
      tr_force_cycle[ref_port] = NEVER;
      wait_clk(ref_delay + FEED_LATENCY + SWITCH_LATENCY + 4);
    end
    if (!theta_known) begin
      fail("testbench: frame phase not known before the correction");
      return;
    end
    reg_write(ADDR_STATUS, 32'hF0);

    // Reference frame start in cycle k, where the running phase is at slot shift
    @(negedge clk);
    #0.5;
    k = cyc + longest + SWITCH_LATENCY + 8;
    while (slot_mod(theta_prev + int'(k - cyc)) != shift) begin
      k++;
    end

    // Traffic of every port. Without rephase the other ports begin where neither phase has a slot 0
    // before k + 3, so that their first samples agree with both phases.
    start = k + 3;
    if (rephase) begin
      start = k - SWITCH_LATENCY + 2;
    end else begin
      while (start - 1 > k + 3 - SLOTS && slot_mod(int'(start - 1 - k - 3 - ref_delay)) != 0
             && slot_mod(int'(start - 1 - k - 3 - ref_delay) + shift) != 0) begin
        start--;
      end
    end
    for (int p = 0; p < port_count; p++) begin
      tr_offset[p] = slot_mod(int'(k % SLOTS) + ref_delay - delays[p] - (rephase && p != ref_port ? shift : 0));
      tr_start[p] = (p == ref_port) ? k : start - FEED_LATENCY - delays[p];
      tr_valid_pct[p] = 100;
      tr_force_cycle[p] = NEVER;
      tr_on[p] = 1'b1;
    end

    // With rephase, each other port moves to the new phase with its sample that reaches the tiles in k + 3
    while (cyc < k) begin
      @(negedge clk);
      #0.5;
      for (int p = 0; p < port_count; p++) begin
        if (rephase && p != ref_port && cyc + 1 == k - delays[p]) begin
          tr_offset[p] = slot_mod(int'(k % SLOTS) + ref_delay - delays[p]);
        end
      end
    end

    // Every egress cycle from the one that carries the oldest sample in the tiles at the
    // correction to a frame past the corrected slot 0
    v = ver_count - 1;
    c_from = k + 2 - SWITCH_LATENCY;
    c_to = k + 3 + ref_delay + SLOTS;
    checked = 0;
    between = "";
    for (longint c = c_from; c <= c_to; c++) begin
      int new_slot;
      int old_slot;
      bit fits;
      while (cyc < c + SWITCH_LATENCY) begin
        @(negedge clk);
        #0.2;
      end
      new_slot = slot_mod(int'(c - k - 3 - ref_delay));
      old_slot = slot_mod(new_slot + shift);
      if (rec_slot[ring(c)] >= 0 && rec_slot[ring(c)] != (c <= k + 1 ? old_slot : new_slot)) begin
        fail($sformatf("testbench: tiles cycle %s has slot %0d in the phase model, %0d here", relative(c, k),
                       rec_slot[ring(c)], c <= k + 1 ? old_slot : new_slot));
      end
      if (c == k + 2) begin
        fits = phase_cycle_fits(c, v, old_slot) || phase_cycle_fits(c, v, new_slot);
        if (phase_cycle_fits(c, v, old_slot) != phase_cycle_fits(c, v, new_slot)) begin
          between = phase_cycle_fits(c, v, old_slot) ? ", tiles k+2 by the old phase" : ", tiles k+2 by the new phase";
        end
      end else begin
        fits = phase_cycle_fits(c, v, c <= k + 1 ? old_slot : new_slot);
      end
      if (!fits) begin
        report_phase_cycle(c, k, v, c <= k + 2 ? old_slot : new_slot);
      end
      checked++;
    end
    lane_checks += 32 * checked;

    wait_clk(SLOTS + 8);
    reg_read(ADDR_STATUS, status);
    if (status[7:4] != 4'h0) begin
      fail($sformatf("STATUS.ALIGN_ERR is %b after a phase correction in which every port was aligned", status[7:4]));
    end
    $display("[%s] REF_PORT %0d, DELAY %0d %0d %0d %0d, reference frame start in cycle k = %0d with the phase at slot %0d, other ports from tiles cycle %s%s: egress cycles %s to %s checked%s",
             test_name, ref_port, delays[0], delays[1], delays[2], delays[3], k, shift, relative(start, k),
             rephase ? string'(", old phase up to k+2") : string'(""), relative(c_from + SWITCH_LATENCY, k), relative(c_to + SWITCH_LATENCY, k), between);
  endtask

  // First DELAY 1, 5, 9 and 5 from the reference port on, then DELAY[ref] at SLOTS - 1 and at
  // random modulo SLOTS with the other ports moving phase in traffic
  task automatic test_phase_correct();
    int example [4];
    int delays [4];
    load_slot_maps();
    example = '{1, 5, 9, 5};
    for (int i = 0; i < port_count; i++) begin
      delays[(m_ref + i) % 4] = example[i];
    end
    phase_correction(delays, 1, 1'b0);
    for (int i = 0; i < 2; i++) begin
      for (int p = 0; p < port_count; p++) begin
        delays[p] = rand_range(0, 24);
      end
      delays[m_ref] = (i == 0 ? SLOTS - 1 : rand_range(1, SLOTS - 1)) + SLOTS * rand_range(0, 3);
      phase_correction(delays, i == 0 ? SLOTS - 1 : rand_range(1, SLOTS - 1), 1'b1);
    end
  endtask

  // Sustained traffic on every lane for the throughput and power figures
  task automatic test_workload();
    int best;
    int best_count;
    int delay;
    longint start;
    int window;
    best = 0;
    best_count = -1;
    for (int k = 0; k < port_count; k++) begin
      int count;
      count = case_connections("permute", k);
      if (count > best_count) begin
        best = k;
        best_count = count;
      end
    end
    load_case("permute", best, 1'b0);
    swap_maps();
    delay = rand_range(0, 20);
    for (int p = 0; p < port_count; p++) begin
      reg_write(16'(ADDR_DELAY + 4 * p), 32'(delay));
    end
    wait_clk(40);
    first_in_cycle = NEVER;
    first_out_cycle = NEVER;
    start = cyc + 4;
    for (int p = 0; p < port_count; p++) begin
      tr_offset[p] = int'(start % SLOTS);
      tr_start[p] = start;
      tr_valid_pct[p] = 100;
      tr_on[p] = 1'b1;
    end
    window = 4000;
    count_from = start + 300;
    count_to = count_from + window;
    count_valid = 0;
    wait_clk(int'(count_to - cyc) + 2);
    $display("FIGURE workload_start_ns %0.1f", count_from * clk_period);
    $display("FIGURE workload_end_ns %0.1f", count_to * clk_period);
    $display("FIGURE samples_per_cycle %0.2f", real'(count_valid) / real'(window));
    $display("FIGURE latency_cycles %0d", first_out_cycle - first_in_cycle - delay);
    if (first_out_cycle - first_in_cycle - delay != 20) begin
      fail($sformatf("port-to-port latency %0d cycles beyond the delay, the specification gives 20", first_out_cycle - first_in_cycle - delay));
    end
    if (count_valid != 32 * window) begin
      fail($sformatf("%0d valid egress samples in %0d cycles, expected %0d", count_valid, window, 32 * window));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Resets cut into transfers

  // A start state drawn at random: a delay, the reference port, a pending word, and often a swap
  // still in progress, so that a store or SWAP write meets wait states when the reset comes
  task automatic random_state();
    if ($urandom_range(1)) begin
      reg_write(16'(ADDR_DELAY + 4 * rand_range(0, 3)), 32'(rand_range(1, 60)));
    end
    if ($urandom_range(3) == 0) begin
      reg_write(ADDR_CONTROL, 32'(rand_range(0, 3)));
    end
    reg_write(random_store_addr(), $urandom());
    if ($urandom_range(1)) begin
      swap_maps();
    end
  endtask

  // A register or store word that reads back non-zero, or a new value for it
  task automatic pick_target(bit write, output logic [15:0] addr, output logic [31:0] data);
    int choice;
    choice = rand_range(0, 5);
    if (choice <= 1) begin
      addr = 16'(ADDR_DELAY + 4 * rand_range(0, 3));
      data = 32'(rand_range(1, 255));
    end else if (choice == 2) begin
      addr = ADDR_CONTROL;
      data = 32'(rand_range(1, 3));
    end else if (choice <= 4 || !write) begin
      addr = random_store_addr();
      data = $urandom() | 32'h1;
    end else if ($urandom_range(1)) begin
      addr = ADDR_SWAP;
      data = 32'h1;
    end else begin
      addr = ADDR_STATUS;
      data = 32'hF0;
    end
    if (!write) begin
      if (model_read(addr) == 32'h0) begin
        reg_write(addr, data);
      end
    end
  endtask

  // One reset port low from time t for the minimum length plus extra_ns
  task automatic pulse_one(bit compute, real t, real extra_ns);
    wait_until(clear_of_edges(t));
    if (compute) begin
      rst_n = 1'b0;
      #0.05;
      check_cleared("as rst_n falls");
    end else begin
      frst_n = 1'b0;
    end
    release_at = clear_of_edges($realtime + RESET_MIN_NS + extra_ns);
    release_known = 1'b1;
    wait_until(release_at);
    if (compute) begin
      rst_n = 1'b1;
    end else begin
      frst_n = 1'b1;
    end
  endtask

  // Resets of the given kind from time t. Both resets either fall and rise together, or
  // overlap: the second falls up to 50 ns after the first, and either may rise first.
  task automatic pulse_resets(int kind, real t, bit frame_start, bit overlap);
    real delay_ns [2];
    real extra_ns [2];
    bit compute_first;
    compute_first = $urandom_range(1);
    for (int i = 0; i < 2; i++) begin
      delay_ns[i] = 0.0;
      extra_ns[i] = 0.0;
    end
    if (kind == 2 && overlap) begin
      delay_ns[compute_first ? 1 : 0] = 5.0 + real'($urandom_range(45));
      extra_ns[0] = real'($urandom_range(40));
      extra_ns[1] = real'($urandom_range(40));
    end
    wait_until(clear_of_edges(t));
    reset_start_cyc = cyc;
    fork
      if (kind != 1) begin
        pulse_one(1'b1, $realtime + delay_ns[0], extra_ns[0]);
      end
      if (kind != 0) begin
        pulse_one(1'b0, $realtime + delay_ns[1], extra_ns[1]);
      end
    join
    reset_end_cyc = cyc;
    #0.05;

    // Reference port frame start in the last cycle that the ingress ports do not take
    if (kind != 1 && frame_start) begin
      tr_offset[0] = int'((rst_rise_cyc + 1) % SLOTS);
      tr_force_cycle[0] = rst_rise_cyc + 1;
      tr_start[0] = 0;
      tr_on[0] = 1'b1;
    end
  endtask

  // First access after the reset, with its address phase on the given fclk edge after the release
  // of the reset that the slave sees. It returns the edge that it reached.
  task automatic access_after_reset(int kind, int edge_no, output int edge_hit);
    logic [15:0] addr;
    logic [31:0] data;
    logic [31:0] rdata;
    int resp;
    bit write;
    write = $urandom_range(1);
    addr = (kind == 1) ? random_store_addr() : (write ? 16'(ADDR_DELAY + 4 * rand_range(0, 3)) : ADDR_ID);
    data = $urandom() & (is_store(addr) ? 32'hFFFF_FFFF : 32'hFF);

    // The master is reset with the slave, so after both resets it also waits for the slave's edges.
    // Each wait steps past the edge so that the edge counters have counted it.
    while ((kind == 1 ? frst_fedges : rst_fedges) < edge_no - 2 || (kind == 2 && frst_fedges < 1)) begin
      @(posedge fclk);
      #0.01;
    end
    access(write, addr, data, 3'd2, rdata, resp);
    edge_hit = (kind == 1) ? x_frst_edge[0] : x_rst_edge[0];
    $display("[%s] access after the reset: %s 0x%04h on fclk edge %0d after the release, %s", test_name,
             write ? "write" : "read", addr, edge_hit, resp == RESP_OKAY ? "OKAY" : "ERROR");
    if (write) begin
      reg_check(addr);
    end
  endtask

  // Access with its address phase on the first fclk edge after rst_n rises, started half a cycle
  // before the last fclk edge of the reset
  task automatic access_at_release(output int edge_hit);
    real first_edge;
    real last_edge;
    logic [31:0] rdata;
    int resp;
    wait (release_known);
    first_edge = fclk_offset + FCLK_PERIOD / 2.0;
    last_edge = first_edge + FCLK_PERIOD * $floor((release_at - first_edge) / FCLK_PERIOD);
    wait_until(last_edge - FCLK_PERIOD / 2.0 + 0.5);
    access(1'b0, ADDR_CONTROL, 32'h0, 3'd2, rdata, resp);
    edge_hit = x_rst_edge[0];
    $display("[%s] access at the release: read 0x0004 on fclk edge %0d after the release, %s", test_name,
             edge_hit, resp == RESP_OKAY ? "OKAY" : "ERROR");
  endtask

  // Full maps on every lane, so that every data register of the path carries samples
  task automatic fill_lanes();
    set_delays(0, 12);
    load_case("permute", rand_range(0, 3), 1'b0);
    swap_maps();
    tr_extreme = 1'b1;
    start_traffic(100);
    wait_clk(2 * SWITCH_LATENCY + 12 + 2 * SLOTS);
  endtask

  // Compute resets while every lane carries samples, at a random point of the clock cycle
  task automatic reset_in_traffic();
    for (int i = 0; i < 2; i++) begin
      fill_lanes();
      pulse_resets(0, $realtime + clk_period * real'($urandom_range(1000)) / 1000.0, 1'b0, 1'b0);
      wait_clk(SWITCH_LATENCY + 8);
    end
    tr_extreme = 1'b0;
  endtask

  // Resets in test mode, where each reset port reaches its registers directly: once with
  // the clock held low, once with it running, each followed by an access
  task automatic test_mode_resets();
    logic [31:0] rdata;
    int resp;
    fill_lanes();

    // Traffic and transfers go on in test mode
    @(negedge clk);
    #1;
    test_mode = 1'b1;
    wait_clk(SWITCH_LATENCY);
    reg_check(random_store_addr());
    reg_check(ADDR_CONTROL);

    // Reset without a clock edge: the lanes are still full when the clock stops
    stop_traffic();
    wait_clk(3);
    @(negedge clk);
    #1;
    clk_run = 1'b0;
    #(clk_period);
    rst_n = 1'b0;
    #0.05;
    check_cleared("as rst_n falls with the clock stopped");
    #(RESET_MIN_NS);
    check_cleared("during a reset with the clock stopped");
    rst_n = 1'b1;
    #(clk_period);
    check_cleared("after a reset with the clock stopped");
    wait_until(clear_of_edges($realtime));
    clk_run = 1'b1;
    access(1'b1, 16'(ADDR_DELAY + 4 * rand_range(0, 3)), 32'(rand_range(1, 255)), 3'd2, rdata, resp);
    if (resp != RESP_OKAY) begin
      fail("test mode: first access after a reset with the clock stopped did not end with OKAY");
    end
    reg_check(x_addr[0]);
    wait_clk(SWITCH_LATENCY + 8);

    // Reset with the clock running and a read at once after it, which functional mode
    // would still answer with ERROR
    fill_lanes();
    wait_until(clear_of_edges($realtime + clk_period * real'($urandom_range(1000)) / 1000.0));
    rst_n = 1'b0;
    #0.05;
    check_cleared("as rst_n falls in test mode");
    wait_until(clear_of_edges($realtime + RESET_MIN_NS));
    rst_n = 1'b1;
    access(1'b0, ADDR_ID, 32'h0, 3'd2, rdata, resp);
    if (resp != RESP_OKAY) begin
      fail("test mode: read on the first fclk edge after a reset did not end with OKAY");
    end
    wait_clk(SWITCH_LATENCY + 8);
    tr_extreme = 1'b0;

    // Back to functional mode
    @(negedge clk);
    #1;
    test_mode = 1'b0;
    wait_clk(4);
    reg_check(ADDR_CONTROL);
    reg_check(ADDR_STATUS);
  endtask

  // The phase runs one slot a cycle from the end of a reset, so without frame starts the
  // egress frame starts of the first samples taken after it are exactly SLOTS cycles apart
  task automatic phase_after_reset(int kind);
    longint first_out;
    int first;
    bit regular;
    string seen;
    stop_traffic();
    wait_clk(rand_range(0, 2 * SLOTS));
    pulse_resets(kind, $realtime + clk_period * real'($urandom_range(1000)) / 1000.0, 1'b0, 1'b0);
    first_out = taken_from + FEED_LATENCY + SWITCH_LATENCY;
    wait_clk(int'(first_out - cyc) + 3 * SLOTS + 2);
    first = -1;
    regular = 1'b1;
    seen = "";
    for (int k = 0; k < 3 * slot_count; k++) begin
      bit got;
      got = rec_fstart[ring(first_out + k)];
      if (got) begin
        seen = $sformatf("%s %0d", seen, first_out + k - rst_rise_cyc);
        if (first < 0) begin
          first = k;
        end
      end
      if (got != (first >= 0 && first < slot_count && (k - first) % SLOTS == 0)) begin
        regular = 1'b0;
      end
    end
    if (first < 0) begin
      fail($sformatf("no egress frame start in the %0d cycles after the first sample taken after a reset leaves", 3 * SLOTS));
    end else if (!regular) begin
      fail($sformatf("egress frame starts in cycles%s after rst_n rises, where the first sample taken leaves in cycle %0d: without frame starts they must be %0d cycles apart",
                     seen, first_out - rst_rise_cyc, SLOTS));
    end
  endtask

  // Frame phase after resets, from a state with maps, delays and traffic
  task automatic test_reset_phase();
    for (int i = 0; i < 3; i++) begin
      set_delays(0, 30);
      load_case("permute", rand_range(0, 3), 1'b0);
      swap_maps();
      start_traffic(90);
      wait_clk(rand_range(100, 200));
      phase_after_reset(i == 1 ? 2 : 0);
    end
  endtask

  // Egress frame starts around a compute reset, cycle by cycle. No frame-start output may
  // rise before the first sample taken after the reset leaves, in cycle r + 22 at DELAY = 0
  // for rst_n rising in cycle r, and from then on one comes every SLOTS cycles. The maps
  // are cleared, so no lane may be valid or carry data in the whole window.
  task automatic frame_starts_after_reset(int kind, bit traffic);
    longint rise;
    longint first_out;
    longint last;
    string seen;
    string what;
    bit wrong;
    what = (kind == 2) ? "compute and fabric reset" : "compute reset";
    what = {what, traffic ? ", ingress in traffic" : ", ingress idle"};
    if (traffic) begin
      start_traffic(100);
    end else begin
      stop_traffic();
    end
    wait_clk(rand_range(2 * SWITCH_LATENCY, 3 * SWITCH_LATENCY));
    pulse_resets(kind, $realtime + clk_period * real'($urandom_range(1000)) / 1000.0, 1'b0, 1'b0);
    rise = rst_rise_cyc;
    first_out = taken_from + FEED_LATENCY + SWITCH_LATENCY;
    if (first_out != rise + 22) begin
      fail($sformatf("testbench: first sample taken leaves in cycle r+%0d, not r+22", first_out - rise));
    end

    // Reference port: a frame start in the last cycle not taken, then frames from the first sample taken
    if (traffic) begin
      tr_offset[0] = int'((rise + 1) % SLOTS);
      tr_force_cycle[0] = rise + 1;
      while (cyc < rise + 1) begin
        @(negedge clk);
      end
      tr_offset[0] = int'((rise + 2) % SLOTS);
      tr_force_cycle[0] = NEVER;
    end

    last = first_out + 3 * SLOTS;
    while (cyc <= last) begin
      @(negedge clk);
    end
    #0.2;
    wrong = 1'b0;
    seen = "";
    for (longint n = reset_start_cyc + 1; n <= last; n++) begin
      logic [3:0] want;
      logic [3:0] got;
      want = (n >= first_out && (n - first_out) % SLOTS == 0) ? 4'hF : 4'h0;
      got = rec_fstart_all[ring(n)];
      if (got != 4'h0) begin
        seen = {seen, " r", n < rise ? $sformatf("-%0d", rise - n) : $sformatf("+%0d", n - rise)};
        if (got != 4'hF) begin
          seen = $sformatf("%s(ports %b)", seen, got);
        end
      end
      if (got != want) begin
        wrong = 1'b1;
      end
      if (rec_lanes_used[ring(n)]) begin
        fail($sformatf("%s: an egress lane is valid or carries data in cycle r%0d (r is the cycle in which rst_n rises), with the maps cleared",
                       what, n - rise));
      end
    end
    lane_checks += 32 * (last - reset_start_cyc);
    if (wrong) begin
      fail($sformatf("%s, rst_n rising in cycle r: eg_fstart high in%s, expected low up to r+21, high in r+22 and every %0d cycles after",
                     what, seen, SLOTS));
    end else begin
      $display("[%s] %s, rst_n rising in cycle r: eg_fstart high in%s", test_name, what, seen);
    end
  endtask

  task automatic test_phase_start();
    frame_starts_after_reset(0, 1'b0);
    frame_starts_after_reset(0, 1'b1);
    frame_starts_after_reset(2, 1'b0);
    frame_starts_after_reset(2, 1'b1);
  endtask

  // Both reset ports pulsed while scan_en is high and the clocks are stopped. The internal resets
  // stay inactive, so maps, registers and traffic carry on. The clocks then run in test mode until
  // the synchronizers, which the pulse cleared, have refilled, because functional mode would
  // otherwise see them asserted.
  task automatic shift_resets();
    fill_lanes();
    reg_write(ADDR_CONTROL, 32'(rand_range(0, 3)));
    wait_clk(2 * SWITCH_LATENCY);
    @(negedge clk);
    #1;
    clk_run = 1'b0;
    @(negedge fclk);
    #1;
    fclk_run = 1'b0;
    #(clk_period);
    test_mode = 1'b1;
    #1;
    scan_en = 1'b1;
    #1;
    rst_n = 1'b0;
    frst_n = 1'b0;
    #(RESET_MIN_NS);
    rst_n = 1'b1;
    frst_n = 1'b1;
    #1;
    scan_en = 1'b0;
    #1;
    wait_until(clear_of_edges($realtime));
    clk_run = 1'b1;
    fclk_run = 1'b1;
    repeat (4) @(posedge fclk);
    @(negedge clk);
    #1;
    test_mode = 1'b0;
    wait_clk(SWITCH_LATENCY + 8);
    reg_check(ADDR_CONTROL);
    reg_check(ADDR_STATUS);
    reg_check(16'(ADDR_DELAY + 4 * rand_range(0, 3)));
    reg_check(random_store_addr());
    tr_extreme = 1'b0;
  endtask

  // A store or SWAP write held by a swap in progress and cut by a fabric reset, then a read on
  // the first fclk edge that the slave takes after the release. The held write may still be made
  // when the swap ends, and the read must then already see it.
  task automatic held_write_cut();
    for (int i = 0; i < 6; i++) begin
      logic [15:0] addr;
      logic [31:0] data;
      longint swap_end;
      bit is_swap;
      is_swap = (i % 3) == 2;
      addr = is_swap ? ADDR_SWAP : random_store_addr();
      data = is_swap ? 32'h1 : ($urandom() | 32'h1);
      swap_maps();
      swap_end = x_t1[0];
      xn = 1;
      xfer_set(0, 1'b1, addr, data, 3'd2);
      fork
        serve(0);
        begin
          @(posedge fclk);
          pulse_resets(1, $realtime + (real'(4 + i % 3) + real'($urandom_range(1000)) / 1000.0) * FCLK_PERIOD, 1'b0, 1'b0);
        end
      join
      // First edge that the slave takes
      while (frst_fedges < 1) begin
        @(posedge fclk);
        #0.01;
      end
      reg_check(is_swap ? ADDR_STATUS : addr);
      $display("[%s] held %s write cut by a fabric reset in cycles %0d to %0d: SWAP answered in cycle %0d, read on fclk edge %0d from cycle %0d, %s, %s",
               test_name, is_swap ? "SWAP" : "store", reset_start_cyc, reset_end_cyc, swap_end, x_frst_edge[0], x_t0[0],
               x_resp[0] == RESP_OKAY ? "OKAY" : "ERROR",
               is_swap ? "no read-back" : (x_rdata[0] == (data & store_mask(addr)) ? "write made" : "write dropped"));
      wait_clk(SLOTS + 30);
      reg_check(is_swap ? ADDR_STATUS : addr);
    end
  endtask

  // Resets at their minimum length from every clk cycle of a transfer, for reads and writes, each
  // followed by an access on an fclk edge chosen in turn from the first after the release
  task automatic test_reset(int kind);
    int length;
    int steps;
    int hits [5];
    int edges [$];
    int turn;
    logic [31:0] rdata;
    int resp;

    if (kind == 0) begin
      reset_in_traffic();
    end

    // Traffic and, for the fabric reset, a map that stays in place
    if (kind == 1) begin
      load_case("permute", rand_range(0, 3), 1'b0);
      swap_maps();
      set_delays(0, 30);
    end
    start_traffic(90);
    access(1'b0, ADDR_ID, 32'h0, 3'd2, rdata, resp);
    length = x_fcycles[0];
    steps = int'($ceil(real'(length + 3) * FCLK_PERIOD / clk_period));
    $display("[%s] a read takes %0d fclk cycles, so resets start in %0d clk cycles around it", test_name, length, steps);
    if (kind == 0) begin
      edges = '{1, 2, 3, 4};
    end else if (kind == 1) begin
      edges = '{2, 3, 4};
    end else begin
      edges = '{3, 4};
    end
    for (int e = 0; e < 5; e++) begin
      hits[e] = 0;
    end

    turn = 0;
    for (int pass = 0; pass < 2; pass++) begin
      for (int step = 0; step < steps; step++) begin
        logic [15:0] addr;
        logic [31:0] data;
        real start_ns;
        bit write;
        int edge_no;
        int edge_hit;
        int cut_resp;
        longint cut_t0;
        longint cut_t1;
        write = (step + pass) % 2;
        edge_no = edges[turn % edges.size()];
        turn++;
        random_state();
        pick_target(write, addr, data);
        wait_clk(rand_range(0, 8));
        start_ns = (real'(step) + 0.05 + 0.9 * real'($urandom_range(1000)) / 1000.0) * clk_period;
        xn = 1;
        xfer_set(0, write, addr, data, 3'd2);
        release_known = 1'b0;
        edge_hit = -1;
        fork
          begin
            serve(0);
            cut_resp = x_resp[0];
            cut_t0 = x_t0[0];
            cut_t1 = x_t1[0];
            if (edge_no == 1) begin
              access_at_release(edge_hit);
            end
          end
          begin
            @(posedge fclk);
            pulse_resets(kind, $realtime + start_ns, 1'($urandom_range(1)), 1'($urandom_range(1)));
          end
        join

        if (cut_resp == RESP_OKAY || cut_resp == RESP_ERROR) begin
          $display("[%s] step %0d: %s 0x%04h from cycle %0d, %s in cycle %0d, reset in cycles %0d to %0d",
                   test_name, step, write ? "write" : "read", addr, cut_t0, cut_resp == RESP_OKAY ? "OKAY" : "ERROR",
                   cut_t1, reset_start_cyc, reset_end_cyc);
        end else begin
          $display("[%s] step %0d: %s 0x%04h cut by the reset in cycles %0d to %0d",
                   test_name, step, write ? "write" : "read", addr, reset_start_cyc, reset_end_cyc);
        end
        if (edge_no != 1) begin
          access_after_reset(kind, edge_no, edge_hit);
        end
        if (edge_hit >= 1 && edge_hit <= 4) begin
          hits[edge_hit]++;
        end

        // Read back the target, and compute state that a fabric reset must leave alone
        reg_check(addr);
        if ($urandom_range(1)) begin
          reg_check(ADDR_CONTROL);
          reg_check(16'(ADDR_DELAY + 4 * rand_range(0, 3)));
        end else begin
          reg_check(ADDR_STATUS);
          reg_check(random_store_addr());
        end
      end
    end
    foreach (edges[e]) begin
      $display("[%s] first accesses on fclk edge %0d after the release: %0d", test_name, edges[e], hits[edges[e]]);
      if (hits[edges[e]] == 0) begin
        fail($sformatf("no first access reached fclk edge %0d after a reset", edges[e]));
      end
    end

    if (kind == 0) begin
      test_mode_resets();
    end
    if (kind == 1) begin
      held_write_cut();
    end
    if (kind == 2) begin
      shift_resets();
    end
  endtask

  // ---------------------------------------------------------------------------
  // Main sequence

  initial begin
    longint start_cycle;
    test_name = "permute";
    seed = 1;
    clk_period = 7.272;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", clk_period));
    max_errors = 20;
    void'($value$plusargs("max_errors=%d", max_errors));
    void'($urandom(seed));
    fclk_offset = 0.5 + real'($urandom_range(12000)) / 1000.0;

    errors = 0;
    check_on = 1'b0;
    clk_run = 1'b1;
    fclk_run = 1'b1;
    cyc = 0;
    fcyc = 0;
    epoch = 0;
    rst_hit = 1'b1;
    taken_from = NEVER;
    rst_rise_cyc = 0;
    byp_restart[0] = NEVER;
    byp_restart[1] = NEVER;
    rst_fedges = 0;
    frst_fedges = 0;
    ver_count = 0;
    lane_checks = 0;
    frames_decided = 0;
    count_from = NEVER;
    count_to = NEVER;
    count_valid = 0;
    first_in_cycle = NEVER;
    first_out_cycle = NEVER;
    learn_phase = 1'b0;
    tr_extreme = 1'b0;
    tr_pattern = 1'b0;
    out_check = 1'b0;
    out_slot_known = 1'b0;
    out_slot = 0;
    out_checks = 0;
    out_low = 0;
    data_phase = 1'b0;
    read_phase = 1'b0;
    cur_vlo = 0;
    cur_vhi = 0;
    fr_prev_c = 0;
    fr_prev_slot = 0;
    for (int p = 0; p < port_count; p++) begin
      tr_on[p] = 1'b0;
      tr_offset[p] = 0;
      tr_start[p] = 0;
      tr_valid_pct[p] = 90;
      tr_force_cycle[p] = NEVER;
    end
    for (int i = 0; i < RING; i++) begin
      for (int p = 0; p < port_count; p++) begin
        hist_valid[p][i] = 1'b0;
        hist_fstart[p][i] = 1'b0;
        hist_data[p][i] = 128'h0;
        rec_delay_a[p][i] = 0;
        rec_delay_b[p][i] = 0;
      end
      hist_taken[i] = 1'b0;
      hist_epoch[i] = -1;
      hist_theta[i] = -1;
      hist_byp_data[i] = 128'h0;
      hist_byp_valid[i] = 4'h0;
      rec_slot[i] = -1;
      rec_skip[i] = 1'b1;
      rec_fstart_all[i] = 4'h0;
      rec_lanes_used[i] = 1'b0;
      rec_dead[i] = 1'b1;
      rec_epoch[i] = -1;
      rec_vlo[i] = 0;
      rec_vhi[i] = 0;
    end
    for (int v = 0; v < 9; v++) begin
      clear_version(v);
      ver_w0[v] = LONG_AGO;
      ver_w1[v] = LONG_AGO;
      ver_swap[v] = 1'b0;
      ver_seen[v] = 1'b0;
    end
    model_reset();
    hsel <= 1'b0;
    haddr <= 16'h0;
    htrans <= 2'b00;
    hwrite <= 1'b0;
    hsize <= 3'd2;
    hburst <= 3'd0;
    hprot <= 4'd0;
    hwdata <= 32'h0;
    hready_hold = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;

    fork
      forever begin
        #(clk_period / 2.0);
        if (clk_run || clk) begin
          clk = ~clk;
        end
      end
      begin
        #(fclk_offset);
        forever begin
          #(FCLK_PERIOD / 2.0);
          if (fclk_run || fclk) begin
            fclk = ~fclk;
          end
        end
      end
      begin
        #(3.0e6);
        $display("ERROR [%s] watchdog: the run did not finish in 3 ms", test_name);
        $display("BENCH FAIL");
        $finish;
      end
    join_none

    $display("[%s] seed %0d, clk %0.3f ns, fclk %0.3f ns from %0.3f ns", test_name, seed, clk_period, FCLK_PERIOD, fclk_offset);
    wait_clk(3);
    check_on = 1'b1;
    power_on();
    start_cycle = cyc;

    case (test_name)
      "permute": test_permute();
      "multicast": test_multicast();
      "swap": test_swap();
      "reset_compute": test_reset(0);
      "reset_fabric": test_reset(1);
      "reset_both": test_reset(2);
      "reset_phase": begin
        test_reset_phase();
        test_phase_start();
      end
      "phase_start": test_phase_start();
      "phase_correct": test_phase_correct();
      "delay": test_delay();
      "ahb": test_ahb();
      "align": begin
        test_align();
        test_phase_correct();
      end
      "gain": test_gain();
      "workload": test_workload();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    wait_clk(SWITCH_LATENCY + 260);
    $display("[%s] %0d cycles, %0d lane checks, %0d frames matched to one map, %0d map versions",
             test_name, cyc - start_cycle, lane_checks, frames_decided, ver_count);
    $display("FIGURE cycles %0d", cyc);
    if (lane_checks == 0) begin
      fail("no egress lane was checked");
    end
    if (errors != 0) begin
      $display("BENCH FAIL");
      $error("%0d errors", errors);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule

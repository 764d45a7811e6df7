`timescale 1ns/1ps
// Scan shift through every chain of one level's final netlist
module scan_shift_tb #(
  parameter int CHAINS = 10,
  parameter int MARGIN = 64,
  parameter int MAX_STEPS = 2048
);

  localparam real HALF_PERIOD = 20.0;
  localparam int REPORT_LIMIT = 10;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic frst_n = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  // Design in shift mode, every other input held low
`ifdef SCAN_LEVEL_TOP
  swm_top u_dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .fclk          (clk),
    .frst_n        (frst_n),
    .ig0_data      ('0),
    .ig0_valid     (1'b0),
    .ig0_fstart    (1'b0),
    .ig1_data      ('0),
    .ig1_valid     (1'b0),
    .ig1_fstart    (1'b0),
    .ig2_data      ('0),
    .ig2_valid     (1'b0),
    .ig2_fstart    (1'b0),
    .ig3_data      ('0),
    .ig3_valid     (1'b0),
    .ig3_fstart    (1'b0),
    .eg0_data      (),
    .eg0_valid     (),
    .eg0_fstart    (),
    .eg1_data      (),
    .eg1_valid     (),
    .eg1_fstart    (),
    .eg2_data      (),
    .eg2_valid     (),
    .eg2_fstart    (),
    .eg3_data      (),
    .eg3_valid     (),
    .eg3_fstart    (),
    .byp_in_data   ('0),
    .byp_in_valid  ('0),
    .byp_out_data  (),
    .byp_out_valid (),
    .hsel          (1'b0),
    .haddr         ('0),
    .htrans        ('0),
    .hwrite        (1'b0),
    .hsize         ('0),
    .hburst        ('0),
    .hprot         ('0),
    .hwdata        ('0),
    .hready        (1'b1),
    .hreadyout     (),
    .hrdata        (),
    .hresp         (),
    .test_mode     (1'b1),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );
`else
  swm_tile u_dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .in_data       ('0),
    .in_valid      (1'b0),
    .out_data      (),
    .out_valid     (),
    .out_fstart    (),
    .byp_in_data   ('0),
    .byp_in_valid  ('0),
    .byp_out_data  (),
    .byp_out_valid (),
    .up_lane       (),
    .down_lane     ('0),
    .frame_slot    ('0),
    .frame_sync    (1'b0),
    .frame_swap    (1'b0),
    .cfg_valid     (1'b0),
    .cfg_write     (1'b0),
    .cfg_addr      ('0),
    .cfg_wdata     ('0),
    .cfg_rdata     (),
    .test_mode     (1'b1),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );
`endif

  // Chain lengths and inversions from the trace, as "length inverted" per chain
  logic [31:0] chain_info [2*CHAINS];
  int length [CHAINS];
  logic inverted [CHAINS];
  int steps;

  // Bits sent into each chain, one pseudo-random sequence per chain and pass
  logic sent [CHAINS][MAX_STEPS];
  logic [31:0] lfsr [CHAINS];
  int misses;
  int chain_misses [CHAINS];

  function automatic logic [31:0] next_state(input logic [31:0] state);
    logic [31:0] value = state;
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    return value;
  endfunction

  // High phase of one shift clock, entered at the end of the low phase. Both
  // clock ports rise together, since the top's fclk pin is on the same wire.
  task automatic pulse_clock();
    clk = 1'b1;
    #(HALF_PERIOD) clk = 1'b0;
  endtask

  // Shift steps: sample scan_out, which shows the state after the last edge,
  // then present the next bit and clock. A bit sent at step s leaves at step
  // s + length.
  task automatic shift_pass(input string name, input int seed, input int reset_from, input int reset_to,
                            input int fabric_from, input int fabric_to);
    for (int c = 0; c < CHAINS; c++) begin
      lfsr[c] = 32'h9e37_79b9 ^ (32'(seed) << 8) ^ 32'(c + 1);
      chain_misses[c] = 0;
    end
    for (int step = 0; step < steps; step++) begin
      #(HALF_PERIOD / 2);
      for (int c = 0; c < CHAINS; c++) begin
        if (step >= length[c] && scan_out[c] !== (sent[c][step - length[c]] ^ inverted[c])) begin
          chain_misses[c]++;
          misses++;
          if (misses <= REPORT_LIMIT) begin
            $display("MISS %s: chain %0d step %0d gave %b, expected bit %0d = %b", name, c, step,
                     scan_out[c], step - length[c], sent[c][step - length[c]] ^ inverted[c]);
          end
        end
        lfsr[c] = next_state(lfsr[c]);
        sent[c][step] = lfsr[c][0];
        scan_in[c] = lfsr[c][0];
      end
      rst_n = !(step >= reset_from && step < reset_to);
      frst_n = !(step >= fabric_from && step < fabric_to);
      #(HALF_PERIOD / 2);
      pulse_clock();
    end
    for (int c = 0; c < CHAINS; c++) begin
      if (chain_misses[c] > 0) begin
        $display("MISS %s: chain %0d, %0d of %0d bits wrong", name, c, chain_misses[c], steps - length[c]);
      end
    end
  endtask

  // Load a constant, pulse one reset port with the clocks stopped, and unload.
  // A flop whose reset pin follows that port comes out at its position in the
  // chain with the wrong value.
  task automatic reset_probe(input string port, input logic value);
    for (int step = 0; step < steps; step++) begin
      scan_in = {CHAINS{value}};
      #(HALF_PERIOD);
      pulse_clock();
    end
    #(HALF_PERIOD);
    if (port == "rst_n") rst_n = 1'b0;
    else frst_n = 1'b0;
    #(3 * HALF_PERIOD);
    rst_n = 1'b1;
    frst_n = 1'b1;
    for (int step = 0; step < steps; step++) begin
      #(HALF_PERIOD / 2);
      for (int c = 0; c < CHAINS; c++) begin
        if (step < length[c] && scan_out[c] !== (value ^ inverted[c])) begin
          $display("CLEARED %s: chain %0d position %0d", port, c, length[c] - step);
        end
      end
      scan_in = {CHAINS{value}};
      #(HALF_PERIOD / 2);
      pulse_clock();
    end
  endtask

  initial begin
    string path;
    int longest = 0;
    int shift_misses;
    int total;

    if (!$value$plusargs("chains=%s", path)) begin
      $display("FAIL scan_shift: no +chains= file given");
      $finish;
    end
    $readmemh(path, chain_info);
    for (int c = 0; c < CHAINS; c++) begin
      length[c] = int'(chain_info[2 * c]);
      inverted[c] = chain_info[2 * c + 1][0];
      if (length[c] < 1) begin
        $display("FAIL scan_shift: chain %0d has no length in %s", c, path);
        $finish;
      end
      if (length[c] > longest) longest = length[c];
    end
    // Every flop carries checked bits from step longest on, and every bit sent
    // before step longest + MARGIN is seen at the output.
    steps = 2 * longest + MARGIN;
    if (steps > MAX_STEPS) begin
      $display("FAIL scan_shift: %0d steps exceed MAX_STEPS", steps);
      $finish;
    end

    // Plain shift. The reset ports are held high during shift, so a reset
    // pulse is only probed below, where it may clear the synchronizers' own
    // flops and nothing else.
    misses = 0;
    shift_pass("shift", 1, -1, -1, -1, -1);
    shift_misses = misses;

    // Which flops each reset port reaches, for both polarities of the load
    reset_probe("rst_n", 1'b1);
    reset_probe("rst_n", 1'b0);
    reset_probe("frst_n", 1'b1);
    reset_probe("frst_n", 1'b0);

    total = 0;
    for (int c = 0; c < CHAINS; c++) begin
      total += steps - length[c];
    end
    if (shift_misses == 0) begin
      $display("PASS shift: %0d chains, %0d steps, all %0d bits out after exactly their chain's length",
               CHAINS, steps, total);
    end else begin
      $display("FAIL shift: %0d bits wrong", shift_misses);
    end
    $finish;
  end

endmodule

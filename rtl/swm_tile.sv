// Switch tile: the ingress and egress halves of one port's path through the
// Clos network. Ingress lanes are registered, copied and switched by the ingress
// Benes network onto up_lane. Lanes from the middle stage on down_lane are
// switched by the egress Benes network, scaled by their gains and registered
// onto out_data. The tile also carries one register of the bypass bus.
module swm_tile (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic [swm_pkg::PORT_W-1:0]          in_data,
  input  logic                                in_valid,
  output logic [swm_pkg::PORT_W-1:0]          out_data,
  output logic [swm_pkg::LANES-1:0]           out_valid,
  output logic                                out_fstart,
  input  logic [swm_pkg::BYP_DATA_W-1:0]      byp_in_data,
  input  logic [swm_pkg::BYP_VALID_W-1:0]     byp_in_valid,
  output logic [swm_pkg::BYP_DATA_W-1:0]      byp_out_data,
  output logic [swm_pkg::BYP_VALID_W-1:0]     byp_out_valid,
  output logic [swm_pkg::LINK_W-1:0]          up_lane,
  input  logic [swm_pkg::LINK_W-1:0]          down_lane,
  input  logic [swm_pkg::SLOT_W-1:0]          frame_slot,
  input  logic                                frame_sync,
  input  logic                                frame_swap,
  input  logic                                cfg_valid,
  input  logic                                cfg_write,
  input  logic [swm_pkg::CFG_TILE_ADDR_W-1:0] cfg_addr,
  input  logic [swm_pkg::CFG_DATA_W-1:0]      cfg_wdata,
  output logic [swm_pkg::CFG_DATA_W-1:0]      cfg_rdata,
  input  logic                                test_mode,
  input  logic                                scan_en,
  input  logic [swm_pkg::TILE_CHAINS-1:0]     scan_in,
  output logic [swm_pkg::TILE_CHAINS-1:0]     scan_out
);

  logic                             tile_rst_n;
  logic [swm_pkg::PORT_W-1:0]       input_data;
  logic                             input_valid;
  logic [swm_pkg::LINK_W-1:0]       copy_lane;
  logic [swm_pkg::LINK_W-1:0]       egress_lane;

  logic [swm_pkg::SLOT_W-1:0]       copy_slot;
  logic                             copy_swap;
  logic [5*swm_pkg::SLOT_W-1:0]     ingress_slot;
  logic [4:0]                       ingress_swap;
  logic [5*swm_pkg::SLOT_W-1:0]     egress_slot;
  logic [4:0]                       egress_swap;
  logic [swm_pkg::SLOT_W-1:0]       gain_slot;
  logic                             gain_sync;
  logic                             gain_swap;

  logic [swm_pkg::SLOT_W-1:0]       cfg_slot;
  logic [swm_pkg::CFG_DATA_W-1:0]   cfg_data;
  logic                             write_copy;
  logic                             write_ingress;
  logic                             write_egress;
  logic                             write_gain_low;
  logic                             write_gain_high;
  logic [swm_pkg::COPY_W-1:0]       read_copy;
  logic [swm_pkg::BENES8_BITS-1:0]  read_ingress;
  logic [swm_pkg::BENES8_BITS-1:0]  read_egress;
  logic [swm_pkg::CFG_DATA_W-1:0]   read_gain_low;
  logic [swm_pkg::CFG_DATA_W-1:0]   read_gain_high;

  // Scan chains are stitched after synthesis
  assign scan_out = '0;

  swm_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .rst_out_n (tile_rst_n)
  );

  // Bypass half
  always_ff @(posedge clk or negedge tile_rst_n) begin
    if (!tile_rst_n) begin
      byp_out_data <= '0;
      byp_out_valid <= '0;
    end else begin
      byp_out_data <= byp_in_data;
      byp_out_valid <= byp_in_valid;
    end
  end

  // Input register
  always_ff @(posedge clk or negedge tile_rst_n) begin
    if (!tile_rst_n) begin
      input_data <= '0;
      input_valid <= 1'b0;
    end else begin
      input_data <= in_data;
      input_valid <= in_valid;
    end
  end

  swm_tile_frame u_frame (
    .clk          (clk),
    .rst_n        (tile_rst_n),
    .frame_slot   (frame_slot),
    .frame_sync   (frame_sync),
    .frame_swap   (frame_swap),
    .copy_slot    (copy_slot),
    .copy_swap    (copy_swap),
    .ingress_slot (ingress_slot),
    .ingress_swap (ingress_swap),
    .egress_slot  (egress_slot),
    .egress_swap  (egress_swap),
    .gain_slot    (gain_slot),
    .gain_sync    (gain_sync),
    .gain_swap    (gain_swap)
  );

  swm_tile_config u_config (
    .clk             (clk),
    .rst_n           (tile_rst_n),
    .cfg_valid       (cfg_valid),
    .cfg_write       (cfg_write),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_rdata       (cfg_rdata),
    .slot            (cfg_slot),
    .write_data      (cfg_data),
    .write_copy      (write_copy),
    .write_ingress   (write_ingress),
    .write_egress    (write_egress),
    .write_gain_low  (write_gain_low),
    .write_gain_high (write_gain_high),
    .read_copy       (read_copy),
    .read_ingress    (read_ingress),
    .read_egress     (read_egress),
    .read_gain_low   (read_gain_low),
    .read_gain_high  (read_gain_high)
  );

  // Ingress path
  swm_copy_stage u_copy (
    .clk          (clk),
    .rst_n        (tile_rst_n),
    .scan_en      (scan_en),
    .in_data      (input_data),
    .in_valid     (input_valid),
    .out_lane     (copy_lane),
    .slot         (copy_slot),
    .swap         (copy_swap),
    .write_enable (write_copy),
    .write_slot   (cfg_slot),
    .write_data   (cfg_data),
    .read_slot    (cfg_slot),
    .read_data    (read_copy)
  );

  swm_benes8 u_ingress (
    .clk          (clk),
    .rst_n        (tile_rst_n),
    .scan_en      (scan_en),
    .in_lane      (copy_lane),
    .out_lane     (up_lane),
    .slot         (ingress_slot),
    .swap         (ingress_swap),
    .write_enable (write_ingress),
    .write_slot   (cfg_slot),
    .write_data   (cfg_data[swm_pkg::BENES8_BITS-1:0]),
    .read_slot    (cfg_slot),
    .read_data    (read_ingress)
  );

  // Egress path
  swm_benes8 u_egress (
    .clk          (clk),
    .rst_n        (tile_rst_n),
    .scan_en      (scan_en),
    .in_lane      (down_lane),
    .out_lane     (egress_lane),
    .slot         (egress_slot),
    .swap         (egress_swap),
    .write_enable (write_egress),
    .write_slot   (cfg_slot),
    .write_data   (cfg_data[swm_pkg::BENES8_BITS-1:0]),
    .read_slot    (cfg_slot),
    .read_data    (read_egress)
  );

  swm_gain_stage u_gain (
    .clk        (clk),
    .rst_n      (tile_rst_n),
    .scan_en    (scan_en),
    .in_lane    (egress_lane),
    .out_data   (out_data),
    .out_valid  (out_valid),
    .out_fstart (out_fstart),
    .slot       (gain_slot),
    .sync       (gain_sync),
    .swap       (gain_swap),
    .write_low  (write_gain_low),
    .write_high (write_gain_high),
    .write_slot (cfg_slot),
    .write_data (cfg_data),
    .read_slot  (cfg_slot),
    .read_low   (read_gain_low),
    .read_high  (read_gain_high)
  );

endmodule

// Switch matrix top level: four ingress feeders, frame control, configuration unit,
// the store bus pipeline, the middle stage and four switch tiles. Port p enters
// tile p through its feeder and leaves on tile p, and the tiles reach each other
// only through the middle stage.
module swm_top (
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 fclk,
  input  logic                                 frst_n,

  // Ingress ports
  input  logic [swm_pkg::PORT_W-1:0]           ig0_data,
  input  logic                                 ig0_valid,
  input  logic                                 ig0_fstart,
  input  logic [swm_pkg::PORT_W-1:0]           ig1_data,
  input  logic                                 ig1_valid,
  input  logic                                 ig1_fstart,
  input  logic [swm_pkg::PORT_W-1:0]           ig2_data,
  input  logic                                 ig2_valid,
  input  logic                                 ig2_fstart,
  input  logic [swm_pkg::PORT_W-1:0]           ig3_data,
  input  logic                                 ig3_valid,
  input  logic                                 ig3_fstart,

  // Egress ports
  output logic [swm_pkg::PORT_W-1:0]           eg0_data,
  output logic [swm_pkg::LANES-1:0]            eg0_valid,
  output logic                                 eg0_fstart,
  output logic [swm_pkg::PORT_W-1:0]           eg1_data,
  output logic [swm_pkg::LANES-1:0]            eg1_valid,
  output logic                                 eg1_fstart,
  output logic [swm_pkg::PORT_W-1:0]           eg2_data,
  output logic [swm_pkg::LANES-1:0]            eg2_valid,
  output logic                                 eg2_fstart,
  output logic [swm_pkg::PORT_W-1:0]           eg3_data,
  output logic [swm_pkg::LANES-1:0]            eg3_valid,
  output logic                                 eg3_fstart,

  // Bypass bus
  input  logic [2*swm_pkg::BYP_DATA_W-1:0]     byp_in_data,
  input  logic [2*swm_pkg::BYP_VALID_W-1:0]    byp_in_valid,
  output logic [2*swm_pkg::BYP_DATA_W-1:0]     byp_out_data,
  output logic [2*swm_pkg::BYP_VALID_W-1:0]    byp_out_valid,

  // Configuration port
  input  logic                                 hsel,
  input  logic [15:0]                          haddr,
  input  logic [1:0]                           htrans,
  input  logic                                 hwrite,
  input  logic [2:0]                           hsize,
  input  logic [2:0]                           hburst,
  input  logic [3:0]                           hprot,
  input  logic [31:0]                          hwdata,
  input  logic                                 hready,
  output logic                                 hreadyout,
  output logic [31:0]                          hrdata,
  output logic                                 hresp,

  // Test
  input  logic                                 test_mode,
  input  logic                                 scan_en,
  input  logic [swm_pkg::TOP_CHAINS-1:0]       scan_in,
  output logic [swm_pkg::TOP_CHAINS-1:0]       scan_out
);

  localparam int TILES = swm_pkg::TILES;
  localparam int PORT_W = swm_pkg::PORT_W;
  localparam int LINK_W = swm_pkg::LINK_W;
  localparam int DELAY_W = swm_pkg::DELAY_W;
  localparam int CFG_DATA_W = swm_pkg::CFG_DATA_W;
  localparam int ADDR_W = swm_pkg::CFG_TILE_ADDR_W;
  localparam int BITS = swm_pkg::BENES4_BITS;
  localparam int TILE_CHAINS = swm_pkg::TILE_CHAINS;
  localparam int TOP_CHAINS = swm_pkg::TOP_CHAINS;

  logic                           compute_rst_n;

  logic [PORT_W-1:0]              port_data [TILES];
  logic [TILES-1:0]               port_valid;
  logic [TILES-1:0]               port_fstart;
  logic [PORT_W-1:0]              lane_data [TILES];
  logic [TILES-1:0]               lane_valid;
  logic [TILES-1:0]               frame_start;
  logic [TILES-1:0]               align_error;

  logic [1:0]                     ref_port;
  logic [TILES*DELAY_W-1:0]       delay;
  logic                           swap_request;
  logic                           swap_busy;
  logic [swm_pkg::SLOT_W-1:0]     frame_slot;
  logic                           frame_sync;
  logic                           frame_swap;

  logic [TILES-1:0]               cfg_tile_valid;
  logic                           cfg_middle_valid;
  logic                           cfg_write;
  logic [ADDR_W-1:0]              cfg_addr;
  logic [CFG_DATA_W-1:0]          cfg_wdata;
  logic [TILES*CFG_DATA_W-1:0]    cfg_tile_rdata;
  logic [BITS-1:0]                cfg_middle_rdata;

  logic [TILES-1:0]               tile_valid;
  logic                           middle_valid;
  logic                           store_write;
  logic [ADDR_W-1:0]              store_addr;
  logic [CFG_DATA_W-1:0]          store_wdata;
  logic [TILES*CFG_DATA_W-1:0]    tile_rdata;
  logic [BITS-1:0]                middle_rdata;

  logic [TILES*LINK_W-1:0]        up_lane;
  logic [TILES*LINK_W-1:0]        down_lane;

  logic [swm_pkg::BYP_DATA_W-1:0]  south_byp_data;
  logic [swm_pkg::BYP_VALID_W-1:0] south_byp_valid;
  logic [swm_pkg::BYP_DATA_W-1:0]  north_byp_data;
  logic [swm_pkg::BYP_VALID_W-1:0] north_byp_valid;

  // Compute reset
  swm_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .rst_out_n (compute_rst_n)
  );

  // Ingress feeders
  assign port_data[0] = ig0_data;
  assign port_data[1] = ig1_data;
  assign port_data[2] = ig2_data;
  assign port_data[3] = ig3_data;
  assign port_valid = {ig3_valid, ig2_valid, ig1_valid, ig0_valid};
  assign port_fstart = {ig3_fstart, ig2_fstart, ig1_fstart, ig0_fstart};

  for (genvar p = 0; p < TILES; p++) begin : g_feeder
    swm_feeder u_feeder (
      .clk         (clk),
      .rst_n       (compute_rst_n),
      .scan_en     (scan_en),
      .port_data   (port_data[p]),
      .port_valid  (port_valid[p]),
      .port_fstart (port_fstart[p]),
      .delay       (delay[p*DELAY_W +: DELAY_W]),
      .frame_sync  (frame_sync),
      .frame_start (frame_start[p]),
      .lane_data   (lane_data[p]),
      .lane_valid  (lane_valid[p]),
      .align_error (align_error[p])
    );
  end

  // Frame phase and swap
  swm_frame_ctrl u_frame_ctrl (
    .clk          (clk),
    .rst_n        (compute_rst_n),
    .frame_start  (frame_start),
    .ref_port     (ref_port),
    .delay        (delay),
    .swap_request (swap_request),
    .frame_slot   (frame_slot),
    .frame_sync   (frame_sync),
    .frame_swap   (frame_swap),
    .swap_busy    (swap_busy)
  );

  // Configuration
  swm_config u_config (
    .fclk             (fclk),
    .frst_n           (frst_n),
    .clk              (clk),
    .rst_n            (rst_n),
    .crst_n           (compute_rst_n),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .hsel             (hsel),
    .haddr            (haddr),
    .htrans           (htrans),
    .hwrite           (hwrite),
    .hsize            (hsize),
    .hburst           (hburst),
    .hprot            (hprot),
    .hwdata           (hwdata),
    .hready           (hready),
    .hreadyout        (hreadyout),
    .hrdata           (hrdata),
    .hresp            (hresp),
    .ref_port         (ref_port),
    .delay            (delay),
    .swap_request     (swap_request),
    .swap_busy        (swap_busy),
    .align_error      (align_error),
    .tile_cfg_valid   (cfg_tile_valid),
    .middle_cfg_valid (cfg_middle_valid),
    .cfg_write        (cfg_write),
    .cfg_addr         (cfg_addr),
    .cfg_wdata        (cfg_wdata),
    .tile_cfg_rdata   (cfg_tile_rdata),
    .middle_cfg_rdata ({{(CFG_DATA_W - BITS){1'b0}}, cfg_middle_rdata})
  );

  swm_cfg_pipeline u_cfg_pipeline (
    .clk              (clk),
    .rst_n            (compute_rst_n),
    .cfg_tile_valid   (cfg_tile_valid),
    .cfg_middle_valid (cfg_middle_valid),
    .cfg_write        (cfg_write),
    .cfg_addr         (cfg_addr),
    .cfg_wdata        (cfg_wdata),
    .cfg_tile_rdata   (cfg_tile_rdata),
    .cfg_middle_rdata (cfg_middle_rdata),
    .tile_valid       (tile_valid),
    .middle_valid     (middle_valid),
    .store_write      (store_write),
    .store_addr       (store_addr),
    .store_wdata      (store_wdata),
    .tile_rdata       (tile_rdata),
    .middle_rdata     (middle_rdata)
  );

  // Middle stage
  swm_middle u_middle (
    .clk        (clk),
    .rst_n      (compute_rst_n),
    .scan_en    (scan_en),
    .up_lane    (up_lane),
    .down_lane  (down_lane),
    .frame_slot (frame_slot),
    .frame_swap (frame_swap),
    .cfg_valid  (middle_valid),
    .cfg_write  (store_write),
    .cfg_addr   (store_addr),
    .cfg_wdata  (store_wdata[BITS-1:0]),
    .cfg_rdata  (middle_rdata)
  );

  // Tiles: bypass bits 63:0 through the south row, 127:64 through the north row
  swm_tile u_tile0 (
    .clk           (clk),
    .rst_n         (compute_rst_n),
    .in_data       (lane_data[0]),
    .in_valid      (lane_valid[0]),
    .out_data      (eg0_data),
    .out_valid     (eg0_valid),
    .out_fstart    (eg0_fstart),
    .byp_in_data   (byp_in_data[63:0]),
    .byp_in_valid  (byp_in_valid[1:0]),
    .byp_out_data  (south_byp_data),
    .byp_out_valid (south_byp_valid),
    .up_lane       (up_lane[0 +: LINK_W]),
    .down_lane     (down_lane[0 +: LINK_W]),
    .frame_slot    (frame_slot),
    .frame_sync    (frame_sync),
    .frame_swap    (frame_swap),
    .cfg_valid     (tile_valid[0]),
    .cfg_write     (store_write),
    .cfg_addr      (store_addr),
    .cfg_wdata     (store_wdata),
    .cfg_rdata     (tile_rdata[0 +: CFG_DATA_W]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[0 +: TILE_CHAINS]),
    .scan_out      (scan_out[0 +: TILE_CHAINS])
  );

  swm_tile u_tile1 (
    .clk           (clk),
    .rst_n         (compute_rst_n),
    .in_data       (lane_data[1]),
    .in_valid      (lane_valid[1]),
    .out_data      (eg1_data),
    .out_valid     (eg1_valid),
    .out_fstart    (eg1_fstart),
    .byp_in_data   (south_byp_data),
    .byp_in_valid  (south_byp_valid),
    .byp_out_data  (byp_out_data[63:0]),
    .byp_out_valid (byp_out_valid[1:0]),
    .up_lane       (up_lane[LINK_W +: LINK_W]),
    .down_lane     (down_lane[LINK_W +: LINK_W]),
    .frame_slot    (frame_slot),
    .frame_sync    (frame_sync),
    .frame_swap    (frame_swap),
    .cfg_valid     (tile_valid[1]),
    .cfg_write     (store_write),
    .cfg_addr      (store_addr),
    .cfg_wdata     (store_wdata),
    .cfg_rdata     (tile_rdata[CFG_DATA_W +: CFG_DATA_W]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[TILE_CHAINS +: TILE_CHAINS]),
    .scan_out      (scan_out[TILE_CHAINS +: TILE_CHAINS])
  );

  swm_tile u_tile2 (
    .clk           (clk),
    .rst_n         (compute_rst_n),
    .in_data       (lane_data[2]),
    .in_valid      (lane_valid[2]),
    .out_data      (eg2_data),
    .out_valid     (eg2_valid),
    .out_fstart    (eg2_fstart),
    .byp_in_data   (byp_in_data[127:64]),
    .byp_in_valid  (byp_in_valid[3:2]),
    .byp_out_data  (north_byp_data),
    .byp_out_valid (north_byp_valid),
    .up_lane       (up_lane[2 * LINK_W +: LINK_W]),
    .down_lane     (down_lane[2 * LINK_W +: LINK_W]),
    .frame_slot    (frame_slot),
    .frame_sync    (frame_sync),
    .frame_swap    (frame_swap),
    .cfg_valid     (tile_valid[2]),
    .cfg_write     (store_write),
    .cfg_addr      (store_addr),
    .cfg_wdata     (store_wdata),
    .cfg_rdata     (tile_rdata[2 * CFG_DATA_W +: CFG_DATA_W]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[2 * TILE_CHAINS +: TILE_CHAINS]),
    .scan_out      (scan_out[2 * TILE_CHAINS +: TILE_CHAINS])
  );

  swm_tile u_tile3 (
    .clk           (clk),
    .rst_n         (compute_rst_n),
    .in_data       (lane_data[3]),
    .in_valid      (lane_valid[3]),
    .out_data      (eg3_data),
    .out_valid     (eg3_valid),
    .out_fstart    (eg3_fstart),
    .byp_in_data   (north_byp_data),
    .byp_in_valid  (north_byp_valid),
    .byp_out_data  (byp_out_data[127:64]),
    .byp_out_valid (byp_out_valid[3:2]),
    .up_lane       (up_lane[3 * LINK_W +: LINK_W]),
    .down_lane     (down_lane[3 * LINK_W +: LINK_W]),
    .frame_slot    (frame_slot),
    .frame_sync    (frame_sync),
    .frame_swap    (frame_swap),
    .cfg_valid     (tile_valid[3]),
    .cfg_write     (store_write),
    .cfg_addr      (store_addr),
    .cfg_wdata     (store_wdata),
    .cfg_rdata     (tile_rdata[3 * CFG_DATA_W +: CFG_DATA_W]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[3 * TILE_CHAINS +: TILE_CHAINS]),
    .scan_out      (scan_out[3 * TILE_CHAINS +: TILE_CHAINS])
  );

  // The top's own chains are stitched by scan insertion
  assign scan_out[TOP_CHAINS-1:TILES*TILE_CHAINS] = '0;

endmodule

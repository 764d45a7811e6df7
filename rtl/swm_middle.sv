// Middle stage of the Clos network: eight 4x4 Benes switches in the spine
module swm_middle (
  input  logic                                          clk,
  input  logic                                          rst_n,
  input  logic                                          scan_en,
  input  logic [swm_pkg::TILES*swm_pkg::LINK_W-1:0]     up_lane,
  output logic [swm_pkg::TILES*swm_pkg::LINK_W-1:0]     down_lane,
  input  logic [swm_pkg::SLOT_W-1:0]                    frame_slot,
  input  logic                                          frame_swap,
  input  logic                                          cfg_valid,
  input  logic                                          cfg_write,
  input  logic [swm_pkg::CFG_TILE_ADDR_W-1:0]           cfg_addr,
  input  logic [swm_pkg::BENES4_BITS-1:0]               cfg_wdata,
  output logic [swm_pkg::BENES4_BITS-1:0]               cfg_rdata
);

  localparam int W = swm_pkg::WORD_W;
  localparam int TILES = swm_pkg::TILES;
  localparam int LINK_W = swm_pkg::LINK_W;
  localparam int MIDDLES = swm_pkg::MIDDLES;
  localparam int BITS = swm_pkg::BENES4_BITS;

  logic [BITS-1:0] switch_rdata [MIDDLES];

  // Switch j takes lane j of every tile's up link and returns lane j of every down link
  for (genvar j = 0; j < MIDDLES; j++) begin : g_switch
    logic [TILES*W-1:0] up_link;
    logic [TILES*W-1:0] down_link;

    for (genvar t = 0; t < TILES; t++) begin : g_tile
      assign up_link[t*W +: W] = up_lane[t*LINK_W + j*W +: W];
      assign down_lane[t*LINK_W + j*W +: W] = down_link[t*W +: W];
    end

    swm_middle_switch #(
      .INDEX (j)
    ) u_switch (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .up_link    (up_link),
      .down_link  (down_link),
      .frame_slot (frame_slot),
      .frame_swap (frame_swap),
      .cfg_valid  (cfg_valid),
      .cfg_write  (cfg_write),
      .cfg_addr   (cfg_addr),
      .cfg_wdata  (cfg_wdata),
      .cfg_rdata  (switch_rdata[j])
    );
  end

  // Read return, zero from every switch that was not read
  always_comb begin
    cfg_rdata = '0;
    for (int j = 0; j < MIDDLES; j++) begin
      cfg_rdata = cfg_rdata | switch_rdata[j];
    end
  end

endmodule

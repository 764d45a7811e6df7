// Slot, frame sync and swap of the tile, one tap per stage.
// frame_slot, frame_sync and frame_swap walk down one shift register with the
// samples, so every stage sees, in the cycle before it switches a sample, the slot
// that frame control gave that sample as it left its delay line. The gap between
// the ingress and egress networks covers the middle stage's three registers.
module swm_tile_frame (
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic [swm_pkg::SLOT_W-1:0]           frame_slot,
  input  logic                                 frame_sync,
  input  logic                                 frame_swap,
  output logic [swm_pkg::SLOT_W-1:0]           copy_slot,
  output logic                                 copy_swap,
  output logic [5*swm_pkg::SLOT_W-1:0]         ingress_slot,
  output logic [4:0]                           ingress_swap,
  output logic [5*swm_pkg::SLOT_W-1:0]         egress_slot,
  output logic [4:0]                           egress_swap,
  output logic [swm_pkg::SLOT_W-1:0]           gain_slot,
  output logic                                 gain_sync,
  output logic                                 gain_swap
);

  localparam int SLOT_W = swm_pkg::SLOT_W;

  // Tap n holds what frame control sent n + 1 cycles earlier
  localparam int COPY_TAP = 0;
  localparam int INGRESS_TAP = 1;
  localparam int EGRESS_TAP = 9;
  localparam int GAIN_TAP = 14;
  localparam int LENGTH = GAIN_TAP + 1;

  logic [SLOT_W-1:0] slot_delay [LENGTH];
  logic [LENGTH-1:0] sync_delay;
  logic [LENGTH-1:0] swap_delay;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int n = 0; n < LENGTH; n++) begin
        slot_delay[n] <= '0;
      end
      sync_delay <= '0;
      swap_delay <= '0;
    end else begin
      slot_delay[0] <= frame_slot;
      for (int n = 1; n < LENGTH; n++) begin
        slot_delay[n] <= slot_delay[n-1];
      end
      sync_delay <= {sync_delay[LENGTH-2:0], frame_sync};
      swap_delay <= {swap_delay[LENGTH-2:0], frame_sync && frame_swap};
    end
  end

  assign copy_slot = slot_delay[COPY_TAP];
  assign copy_swap = swap_delay[COPY_TAP];
  assign gain_slot = slot_delay[GAIN_TAP];
  assign gain_sync = sync_delay[GAIN_TAP];
  assign gain_swap = swap_delay[GAIN_TAP];

  for (genvar k = 0; k < 5; k++) begin : g_network_tap
    assign ingress_slot[k*SLOT_W +: SLOT_W] = slot_delay[INGRESS_TAP + k];
    assign egress_slot[k*SLOT_W +: SLOT_W] = slot_delay[EGRESS_TAP + k];
  end

  assign ingress_swap = swap_delay[INGRESS_TAP +: 5];
  assign egress_swap = swap_delay[EGRESS_TAP +: 5];

endmodule

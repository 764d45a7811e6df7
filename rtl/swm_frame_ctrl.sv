// Frame phase and swap sequencing. The slot counter follows the reference port's
// samples in their input register and is re-phased by each valid frame start there.
// frame_slot gives, one cycle ahead, the slot of the sample that reaches the tiles,
// which is the counted slot minus the reference delay modulo SLOTS, and frame_sync
// marks slot 0. A swap request waits for the next frame_sync and leaves with it as
// frame_swap.
module swm_frame_ctrl (
  input  logic                                        clk,
  input  logic                                        rst_n,
  input  logic [swm_pkg::TILES-1:0]                   frame_start,
  input  logic [1:0]                                  ref_port,
  input  logic [swm_pkg::TILES*swm_pkg::DELAY_W-1:0]  delay,
  input  logic                                        swap_request,
  output logic [swm_pkg::SLOT_W-1:0]                  frame_slot,
  output logic                                        frame_sync,
  output logic                                        frame_swap,
  output logic                                        swap_busy
);

  localparam int PORTS = swm_pkg::TILES;
  localparam int SLOTS = swm_pkg::SLOTS;
  localparam int SLOT_W = swm_pkg::SLOT_W;
  localparam int DELAY_W = swm_pkg::DELAY_W;

  // The tiles' gain selects are the last to swap, at the 16th edge after frame_swap
  // rises. Busy is held to the 20th, so that no store write let through by its fall
  // reaches a pending bank before every stage has swapped.
  localparam int SWAP_CYCLES = 20;
  localparam int SWAP_COUNT_W = 5;

  logic [SLOT_W-1:0]       delay_slot [PORTS];
  logic [1:0]              reference;
  logic [SLOT_W-1:0]       count;
  logic [SLOT_W-1:0]       input_slot;
  logic [SLOT_W-1:0]       next_count;
  logic [SLOT_W-1:0]       slot_next;
  logic                    sync_next;
  logic                    swap_next;
  logic                    swap_waiting;
  logic                    pending_next;
  logic [SWAP_COUNT_W-1:0] swap_count;
  logic [SWAP_COUNT_W-1:0] swap_count_next;

  function automatic logic [SLOT_W-1:0] slot_add(input logic [SLOT_W-1:0] a,
                                                 input logic [SLOT_W-1:0] b);
    logic [SLOT_W:0] sum;
    sum = {1'b0, a} + {1'b0, b};
    if (sum >= (SLOT_W + 1)'(SLOTS)) begin
      sum = sum - (SLOT_W + 1)'(SLOTS);
    end
    return SLOT_W'(sum);
  endfunction

  function automatic logic [SLOT_W-1:0] slot_sub(input logic [SLOT_W-1:0] a,
                                                 input logic [SLOT_W-1:0] b);
    logic [SLOT_W:0] difference;
    difference = {1'b0, a} - {1'b0, b};
    if (a < b) begin
      difference = difference + (SLOT_W + 1)'(SLOTS);
    end
    return SLOT_W'(difference);
  endfunction

  // Delays modulo SLOTS and the reference port
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int p = 0; p < PORTS; p++) begin
        delay_slot[p] <= '0;
      end
      reference <= '0;
    end else begin
      for (int p = 0; p < PORTS; p++) begin
        delay_slot[p] <= SLOT_W'(delay[DELAY_W*p +: DELAY_W] % DELAY_W'(SLOTS));
      end
      reference <= ref_port;
    end
  end

  // Slot of the reference sample in its input register
  assign input_slot = frame_start[reference] ? '0 : count;
  assign slot_next = slot_sub(input_slot, delay_slot[reference]);
  assign sync_next = slot_next == '0;

  // A change of reference port moves the count by the difference of the two
  // delays, so the phase runs on unchanged until the new port's next frame start.
  always_comb begin
    next_count = slot_add(input_slot, SLOT_W'(1));
    if (ref_port != reference) begin
      next_count = slot_add(next_count, slot_sub(delay_slot[ref_port], delay_slot[reference]));
    end
  end

  // The count leaves reset at the last slot, so the first sample taken is
  // slot 0 and the first frame_sync comes a cycle later, once the tiles'
  // own reset synchronizers have released them.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= SLOT_W'(SLOTS - 1);
      frame_slot <= '0;
      frame_sync <= 1'b0;
    end else begin
      count <= next_count;
      frame_slot <= slot_next;
      frame_sync <= sync_next;
    end
  end

  // Swap sequencing
  assign swap_next = (swap_waiting || swap_request) && sync_next;
  assign pending_next = (swap_waiting || swap_request) && !sync_next;

  always_comb begin
    swap_count_next = swap_count;
    if (swap_next) begin
      swap_count_next = SWAP_COUNT_W'(SWAP_CYCLES);
    end else if (swap_count != '0) begin
      swap_count_next = swap_count - 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      swap_waiting <= 1'b0;
      swap_count <= '0;
      frame_swap <= 1'b0;
      swap_busy <= 1'b0;
    end else begin
      swap_waiting <= pending_next;
      swap_count <= swap_count_next;
      frame_swap <= swap_next;
      swap_busy <= pending_next || (swap_count_next != '0);
    end
  end

endmodule

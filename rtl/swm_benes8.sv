// 8x8 Benes network of five registered switch stages, each with its own store.
// Stage k takes bits [4k+3:4k] of the per-slot network word. Its slot input gives
// the slot of the lanes that reach the stage in the next cycle, so its select
// register always holds the setting for the slot of the lanes at its inputs.
module swm_benes8 (
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,
  input  logic [swm_pkg::LINK_W-1:0]      in_lane,
  output logic [swm_pkg::LINK_W-1:0]      out_lane,
  input  logic [5*swm_pkg::SLOT_W-1:0]    slot,
  input  logic [4:0]                      swap,
  input  logic                            write_enable,
  input  logic [swm_pkg::SLOT_W-1:0]      write_slot,
  input  logic [swm_pkg::BENES8_BITS-1:0] write_data,
  input  logic [swm_pkg::SLOT_W-1:0]      read_slot,
  output logic [swm_pkg::BENES8_BITS-1:0] read_data
);

  localparam int W = swm_pkg::WORD_W;
  localparam int STAGES = 5;

  logic [swm_pkg::LINK_W-1:0] stage_in [STAGES];
  logic [swm_pkg::LINK_W-1:0] stage_out [STAGES];

  // Switch stages and their stores
  for (genvar k = 0; k < STAGES; k++) begin : g_stage
    logic [3:0] select;

    swm_slot_store #(
      .WIDTH (4)
    ) u_store (
      .clk          (clk),
      .rst_n        (rst_n),
      .scan_en      (scan_en),
      .write_enable (write_enable),
      .write_slot   (write_slot),
      .write_data   (write_data[4*k +: 4]),
      .read_slot    (read_slot),
      .read_data    (read_data[4*k +: 4]),
      .next_slot    (slot[k*swm_pkg::SLOT_W +: swm_pkg::SLOT_W]),
      .swap         (swap[k]),
      .select       (select)
    );

    swm_switch_stage #(
      .PAIRS (4)
    ) u_switch (
      .clk      (clk),
      .rst_n    (rst_n),
      .in_lane  (stage_in[k]),
      .select   (select),
      .out_lane (stage_out[k])
    );
  end

  assign stage_in[0] = in_lane;
  assign out_lane = stage_out[4];

  // Stage 0 to 1: upper switch outputs to the upper half, lower to the lower half
  for (genvar j = 0; j < 4; j++) begin : g_wire0
    assign stage_in[1][j*W +: W] = stage_out[0][2*j*W +: W];
    assign stage_in[1][(4+j)*W +: W] = stage_out[0][(2*j+1)*W +: W];
  end

  // Stage 1 to 2 and stage 2 to 3: the 4x4 halves
  for (genvar h = 0; h < 2; h++) begin : g_wire12_half
    for (genvar m = 0; m < 2; m++) begin : g_wire12
      assign stage_in[2][(4*h+m)*W +: W] = stage_out[1][(4*h+2*m)*W +: W];
      assign stage_in[2][(4*h+2+m)*W +: W] = stage_out[1][(4*h+2*m+1)*W +: W];
      assign stage_in[3][(4*h+2*m)*W +: W] = stage_out[2][(4*h+m)*W +: W];
      assign stage_in[3][(4*h+2*m+1)*W +: W] = stage_out[2][(4*h+2+m)*W +: W];
    end
  end

  // Stage 3 to 4: output j of each half meets at switch j
  for (genvar j = 0; j < 4; j++) begin : g_wire3
    assign stage_in[4][2*j*W +: W] = stage_out[3][j*W +: W];
    assign stage_in[4][(2*j+1)*W +: W] = stage_out[3][(4+j)*W +: W];
  end

endmodule

// One 4x4 Benes switch of the middle stage: three registered columns of two 2x2
// switches, each column with its own slot store. The switch delays frame_slot on
// its own, so that the select of column k holds, in cycle 8 + k after frame
// control sent a slot, the setting of that slot, when its sample is at that
// column's inputs. Store accesses are registered at the boundary and answered one
// cycle later, as in the tile.
module swm_middle_switch #(
  parameter int INDEX = 0
) (
  input  logic                                    clk,
  input  logic                                    rst_n,
  input  logic                                    scan_en,
  input  logic [4*swm_pkg::WORD_W-1:0]            up_link,
  output logic [4*swm_pkg::WORD_W-1:0]            down_link,
  input  logic [swm_pkg::SLOT_W-1:0]              frame_slot,
  input  logic                                    frame_swap,
  input  logic                                    cfg_valid,
  input  logic                                    cfg_write,
  input  logic [swm_pkg::CFG_TILE_ADDR_W-1:0]     cfg_addr,
  input  logic [swm_pkg::BENES4_BITS-1:0]         cfg_wdata,
  output logic [swm_pkg::BENES4_BITS-1:0]         cfg_rdata
);

  localparam int W = swm_pkg::WORD_W;
  localparam int SLOTS = swm_pkg::SLOTS;
  localparam int SLOT_W = swm_pkg::SLOT_W;
  localparam int ADDR_W = swm_pkg::CFG_TILE_ADDR_W;
  localparam int BITS = swm_pkg::BENES4_BITS;
  localparam int STAGES = 3;

  // A sample reaches the up links 8 cycles after frame control sent its slot, and
  // column k loads its select for it at the edge 8 + k cycles after.
  localparam int SLOT_TAP = 5;
  localparam int SWAP_TAP = 6;
  localparam int LINE_LENGTH = SWAP_TAP + STAGES;

  logic [SLOT_W-1:0]         slot_line [SLOT_TAP+1];
  logic [LINE_LENGTH-1:0]    swap_line;
  logic [SLOT_W-1:0]         stage_slot [STAGES];

  logic                      access_valid;
  logic                      access_write;
  logic [ADDR_W-1:0]         access_addr;
  logic [BITS-1:0]           access_data;
  logic                      access_hit;
  logic [SLOT_W-1:0]         access_slot;
  logic [BITS-1:0]           read_word;

  logic [4*W-1:0]            stage_in [STAGES];
  logic [4*W-1:0]            stage_out [STAGES];
  logic [1:0]                stage_select [STAGES];

  // Slot and swap delay lines, and the next slot of each column
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int n = 0; n <= SLOT_TAP; n++) begin
        slot_line[n] <= '0;
      end
      for (int k = 0; k < STAGES; k++) begin
        stage_slot[k] <= '0;
      end
      swap_line <= '0;
    end else begin
      slot_line[0] <= frame_slot;
      for (int n = 1; n <= SLOT_TAP; n++) begin
        slot_line[n] <= slot_line[n-1];
      end
      stage_slot[0] <= slot_line[SLOT_TAP];
      for (int k = 1; k < STAGES; k++) begin
        stage_slot[k] <= stage_slot[k-1];
      end
      swap_line <= {swap_line[LINE_LENGTH-2:0], frame_swap};
    end
  end

  // Store access, address {switch, slot}
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_valid <= 1'b0;
      access_write <= 1'b0;
      access_addr <= '0;
      access_data <= '0;
    end else begin
      access_valid <= cfg_valid;
      access_write <= cfg_write;
      access_addr <= cfg_addr;
      access_data <= cfg_wdata;
    end
  end

  assign access_hit = access_valid
                      && access_addr[ADDR_W-1:3] == (ADDR_W - 3)'(INDEX)
                      && 32'(access_addr[2:0]) < SLOTS;
  assign access_slot = access_addr[SLOT_W-1:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_rdata <= '0;
    end else if (access_hit && !access_write) begin
      cfg_rdata <= read_word;
    end else begin
      cfg_rdata <= '0;
    end
  end

  // Columns
  for (genvar k = 0; k < STAGES; k++) begin : g_stage
    swm_slot_store #(
      .WIDTH (2)
    ) u_store (
      .clk          (clk),
      .rst_n        (rst_n),
      .scan_en      (scan_en),
      .write_enable (access_hit && access_write),
      .write_slot   (access_slot),
      .write_data   (access_data[2*k +: 2]),
      .read_slot    (access_slot),
      .read_data    (read_word[2*k +: 2]),
      .next_slot    (stage_slot[k]),
      .swap         (swap_line[SWAP_TAP + k]),
      .select       (stage_select[k])
    );

    swm_switch_stage #(
      .PAIRS (2)
    ) u_switch (
      .clk      (clk),
      .rst_n    (rst_n),
      .in_lane  (stage_in[k]),
      .select   (stage_select[k]),
      .out_lane (stage_out[k])
    );
  end

  // Wiring between columns
  assign stage_in[0] = up_link;

  for (genvar j = 0; j < 2; j++) begin : g_wiring
    assign stage_in[1][j*W +: W] = stage_out[0][(2*j)*W +: W];
    assign stage_in[1][(2+j)*W +: W] = stage_out[0][(2*j+1)*W +: W];
    assign stage_in[2][(2*j)*W +: W] = stage_out[1][j*W +: W];
    assign stage_in[2][(2*j+1)*W +: W] = stage_out[1][(2+j)*W +: W];
  end

  assign down_link = stage_out[STAGES-1];

endmodule

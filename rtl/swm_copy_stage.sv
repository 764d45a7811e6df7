// Copy stage: each output lane takes any input lane of its slot, or idles.
// The per-lane setting is bit 3 enable and bits 2:0 source lane. An idle lane,
// or any lane while the port is not valid, carries a zero word.
module swm_copy_stage (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic [swm_pkg::PORT_W-1:0] in_data,
  input  logic                       in_valid,
  output logic [swm_pkg::LINK_W-1:0] out_lane,
  input  logic [swm_pkg::SLOT_W-1:0] slot,
  input  logic                       swap,
  input  logic                       write_enable,
  input  logic [swm_pkg::SLOT_W-1:0] write_slot,
  input  logic [swm_pkg::COPY_W-1:0] write_data,
  input  logic [swm_pkg::SLOT_W-1:0] read_slot,
  output logic [swm_pkg::COPY_W-1:0] read_data
);

  localparam int LANES = swm_pkg::LANES;
  localparam int SAMPLE_W = swm_pkg::SAMPLE_W;
  localparam int W = swm_pkg::WORD_W;

  logic [swm_pkg::COPY_W-1:0] select;

  swm_slot_store #(
    .WIDTH (swm_pkg::COPY_W)
  ) u_store (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .write_enable (write_enable),
    .write_slot   (write_slot),
    .write_data   (write_data),
    .read_slot    (read_slot),
    .read_data    (read_data),
    .next_slot    (slot),
    .swap         (swap),
    .select       (select)
  );

  // Lane selects and copy register
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic          enable;
    logic [2:0]    source;
    logic [W-1:0]  word;

    assign enable = select[4*l+3] && in_valid;
    assign source = select[4*l +: 3];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        word <= '0;
      end else if (enable) begin
        word <= {1'b1, in_data[SAMPLE_W*source +: SAMPLE_W]};
      end else begin
        word <= '0;
      end
    end

    assign out_lane[l*W +: W] = word;
  end

endmodule

// Egress gain: each lane's I and Q are multiplied by the lane's unsigned Q1.7
// gain for the slot, then rounded half up and saturated to -127..+127. The full
// product is registered and the rounding sits in front of the output register,
// so the multiplier and the saturation get a cycle each.
module swm_gain_stage (
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,
  input  logic [swm_pkg::LINK_W-1:0]     in_lane,
  output logic [swm_pkg::PORT_W-1:0]     out_data,
  output logic [swm_pkg::LANES-1:0]      out_valid,
  output logic                           out_fstart,
  input  logic [swm_pkg::SLOT_W-1:0]     slot,
  input  logic                           sync,
  input  logic                           swap,
  input  logic                           write_low,
  input  logic                           write_high,
  input  logic [swm_pkg::SLOT_W-1:0]     write_slot,
  input  logic [swm_pkg::CFG_DATA_W-1:0] write_data,
  input  logic [swm_pkg::SLOT_W-1:0]     read_slot,
  output logic [swm_pkg::CFG_DATA_W-1:0] read_low,
  output logic [swm_pkg::CFG_DATA_W-1:0] read_high
);

  localparam int LANES = swm_pkg::LANES;
  localparam int SAMPLE_W = swm_pkg::SAMPLE_W;
  localparam int GAIN_W = swm_pkg::GAIN_W;
  localparam int W = swm_pkg::WORD_W;

  logic [LANES*GAIN_W-1:0]       gain;
  logic                          select_fstart;
  logic                          product_fstart;

  // Round half up and saturate a Q1.7-scaled product
  // The range is symmetric, so that a later negation cannot overflow.
  function automatic logic [7:0] round_saturate(input logic signed [15:0] product);
    logic signed [15:0] rounded;
    rounded = (product + 16'sd64) >>> 7;
    if (rounded > 16'sd127) begin
      return 8'h7f;
    end else if (rounded < -16'sd127) begin
      return 8'h81;
    end else begin
      return rounded[7:0];
    end
  endfunction

  // Gain stores, lanes 0 to 3 and lanes 4 to 7
  swm_slot_store #(
    .WIDTH (swm_pkg::CFG_DATA_W)
  ) u_store_low (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .write_enable (write_low),
    .write_slot   (write_slot),
    .write_data   (write_data),
    .read_slot    (read_slot),
    .read_data    (read_low),
    .next_slot    (slot),
    .swap         (swap),
    .select       (gain[0 +: 4*GAIN_W])
  );

  swm_slot_store #(
    .WIDTH (swm_pkg::CFG_DATA_W)
  ) u_store_high (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .write_enable (write_high),
    .write_slot   (write_slot),
    .write_data   (write_data),
    .read_slot    (read_slot),
    .read_data    (read_high),
    .next_slot    (slot),
    .swap         (swap),
    .select       (gain[4*GAIN_W +: 4*GAIN_W])
  );

  // Frame start, alongside the gain, product and output registers. It follows
  // frame_sync, so it marks only a slot 0 that the frame phase gave.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_fstart <= 1'b0;
      product_fstart <= 1'b0;
      out_fstart <= 1'b0;
    end else begin
      select_fstart <= sync;
      product_fstart <= select_fstart;
      out_fstart <= product_fstart;
    end
  end

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic signed [7:0]  sample_i;
    logic signed [7:0]  sample_q;
    logic signed [8:0]  lane_gain;
    logic signed [15:0] full_i;
    logic signed [15:0] full_q;
    logic               product_valid;
    logic signed [15:0] product_i;
    logic signed [15:0] product_q;
    logic               result_valid;
    logic [7:0]         result_i;
    logic [7:0]         result_q;

    assign sample_i = in_lane[l*W+8 +: 8];
    assign sample_q = in_lane[l*W +: 8];
    assign lane_gain = {1'b0, gain[l*GAIN_W +: GAIN_W]};

    // Products fit in 16 bits, from -128 * 255 to 127 * 255
    assign full_i = sample_i * lane_gain;
    assign full_q = sample_q * lane_gain;

    // Product register
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        product_valid <= 1'b0;
        product_i <= '0;
        product_q <= '0;
      end else begin
        product_valid <= in_lane[l*W+SAMPLE_W];
        product_i <= full_i;
        product_q <= full_q;
      end
    end

    // Output register
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        result_valid <= 1'b0;
        result_i <= '0;
        result_q <= '0;
      end else begin
        result_valid <= product_valid;
        result_i <= round_saturate(product_i);
        result_q <= round_saturate(product_q);
      end
    end

    assign out_data[l*SAMPLE_W +: SAMPLE_W] = {result_i, result_q};
    assign out_valid[l] = result_valid;
  end

endmodule

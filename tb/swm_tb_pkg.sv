// Switching network and gain arithmetic as the specification gives them, for the testbench
package swm_tb_pkg;

  // Lane source: ingress port * 8 + lane, or idle
  localparam logic [5:0] IDLE_SOURCE = 6'd63;

  // Gain on one signed 8-bit value, rounded half up and saturated to -127..+127
  function automatic logic [7:0] scale(logic [7:0] x, logic [7:0] gain);
    int product;
    product = (int'($signed(x)) * int'(gain) + 64) >>> 7;
    if (product > 127) begin
      product = 127;
    end
    if (product < -127) begin
      product = -127;
    end
    return product[7:0];
  endfunction

  function automatic logic [15:0] scale_sample(logic [15:0] sample, logic [7:0] gain);
    return {scale(sample[15:8], gain), scale(sample[7:0], gain)};
  endfunction

  // One registered 2x2 stage: switch i takes lanes 2i and 2i+1
  function automatic logic [7:0][5:0] switch_stage8(logic [7:0][5:0] lanes, logic [3:0] select);
    logic [7:0][5:0] out;
    for (int i = 0; i < 4; i++) begin
      out[2*i] = select[i] ? lanes[2*i+1] : lanes[2*i];
      out[2*i+1] = select[i] ? lanes[2*i] : lanes[2*i+1];
    end
    return out;
  endfunction

  // 8 x 8 Benes network, bit 4k+i for switch i of stage k
  function automatic logic [7:0][5:0] benes8(logic [7:0][5:0] lanes, logic [19:0] settings);
    logic [7:0][5:0] out;
    logic [7:0][5:0] next;
    out = switch_stage8(lanes, settings[3:0]);
    for (int j = 0; j < 4; j++) begin
      next[j] = out[2*j];
      next[4+j] = out[2*j+1];
    end
    out = switch_stage8(next, settings[7:4]);
    for (int h = 0; h < 2; h++) begin
      for (int m = 0; m < 2; m++) begin
        next[4*h+m] = out[4*h+2*m];
        next[4*h+2+m] = out[4*h+2*m+1];
      end
    end
    out = switch_stage8(next, settings[11:8]);
    for (int h = 0; h < 2; h++) begin
      for (int m = 0; m < 2; m++) begin
        next[4*h+2*m] = out[4*h+m];
        next[4*h+2*m+1] = out[4*h+2+m];
      end
    end
    out = switch_stage8(next, settings[15:12]);
    for (int j = 0; j < 4; j++) begin
      next[2*j] = out[j];
      next[2*j+1] = out[4+j];
    end
    return switch_stage8(next, settings[19:16]);
  endfunction

  // 4 x 4 Benes network, bit 2k+i for switch i of stage k
  function automatic logic [3:0][5:0] switch_stage4(logic [3:0][5:0] lanes, logic [1:0] select);
    logic [3:0][5:0] out;
    for (int i = 0; i < 2; i++) begin
      out[2*i] = select[i] ? lanes[2*i+1] : lanes[2*i];
      out[2*i+1] = select[i] ? lanes[2*i] : lanes[2*i+1];
    end
    return out;
  endfunction

  function automatic logic [3:0][5:0] benes4(logic [3:0][5:0] lanes, logic [5:0] settings);
    logic [3:0][5:0] out;
    logic [3:0][5:0] next;
    out = switch_stage4(lanes, settings[1:0]);
    for (int j = 0; j < 2; j++) begin
      next[j] = out[2*j];
      next[2+j] = out[2*j+1];
    end
    out = switch_stage4(next, settings[3:2]);
    for (int j = 0; j < 2; j++) begin
      next[2*j] = out[j];
      next[2*j+1] = out[2+j];
    end
    return switch_stage4(next, settings[5:4]);
  endfunction

  // Copy stage of tile t: output l takes input lane copy[4l+2:4l] when copy[4l+3] is set
  function automatic logic [7:0][5:0] copy_stage(int tile, logic [31:0] copy);
    logic [7:0][5:0] out;
    for (int l = 0; l < 8; l++) begin
      out[l] = copy[4*l+3] ? 6'(8 * tile + int'(copy[4*l +: 3])) : IDLE_SOURCE;
    end
    return out;
  endfunction

endpackage

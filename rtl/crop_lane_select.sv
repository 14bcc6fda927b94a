// Lane operand select

module crop_lane_select
  import crop_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic scan_en,

  // quad context, loaded at the end of cycle 1
  input  logic load,
  input  logic [511:0] read_colors,
  input  logic [127:0] colors,
  input  logic [51:0] state,
  input  logic [7:0] address,
  input  logic heavy,
  input  logic [LANES-1:0] blend_valid,
  input  logic [4*LANES-1:0] blend_position,
  input  logic [2*LANES-1:0] blend_slot,
  output logic selecting,

  // assembly bank initialization, in the first select cycle
  output logic first,
  output logic [511:0] stored_colors,
  output logic [7:0] stored_address,

  // lane operands
  output logic [LANES-1:0] operand_valid,
  output logic [LANES*32-1:0] operand_source,
  output logic [LANES*32-1:0] operand_destination,
  output logic [LANES*32-1:0] operand_source_factor,
  output logic [LANES*32-1:0] operand_destination_factor,
  output logic [LANES*2-1:0] operand_pixel,
  output logic [LANES*2-1:0] operand_slot,
  output logic [1:0] operand_color_operation,
  output logic [1:0] operand_alpha_operation,
  output logic operand_done
);

  // Factor value for one channel
  function automatic logic [7:0] factor_value(
    input logic [3:0] code,
    input logic alpha,
    input logic [7:0] source,
    input logic [7:0] source_alpha,
    input logic [7:0] destination,
    input logic [7:0] destination_alpha,
    input logic [7:0] constant,
    input logic [7:0] constant_alpha,
    input logic [7:0] saturate
  );
    logic [7:0] value;
    case (code)
      FACTOR_ONE: value = 8'hff;
      FACTOR_SRC_COLOR: value = source;
      FACTOR_INV_SRC_COLOR: value = ~source;
      FACTOR_SRC_ALPHA: value = source_alpha;
      FACTOR_INV_SRC_ALPHA: value = ~source_alpha;
      FACTOR_DST_COLOR: value = destination;
      FACTOR_INV_DST_COLOR: value = ~destination;
      FACTOR_DST_ALPHA: value = destination_alpha;
      FACTOR_INV_DST_ALPHA: value = ~destination_alpha;
      FACTOR_CONST_COLOR: value = constant;
      FACTOR_INV_CONST_COLOR: value = ~constant;
      FACTOR_CONST_ALPHA: value = constant_alpha;
      FACTOR_INV_CONST_ALPHA: value = ~constant_alpha;
      FACTOR_SRC_ALPHA_SATURATE: value = alpha ? 8'hff : saturate;
      default: value = 8'h00;
    endcase
    return value;
  endfunction

  // hold the quad until its last pass is selected
  logic context_clock;
  logic [127:0] source_colors;
  logic [51:0] quad_state;

  crop_clock_gate u_context_gate (
    .clk(clk),
    .enable(load),
    .test_enable(scan_en),
    .gated_clock(context_clock)
  );

  always_ff @(posedge context_clock) begin
    stored_colors <= read_colors;
    source_colors <= colors;
    quad_state <= state;
    stored_address <= address;
  end

  // form source alpha saturate for every stored fragment
  logic [7:0] saturate_value [16];

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      logic [7:0] source_alpha;
      logic [7:0] inverse_alpha;
      source_alpha = source_colors[32*(i/4)+24 +: 8];
      inverse_alpha = ~stored_colors[32*i+24 +: 8];
      saturate_value[i] = source_alpha < inverse_alpha ? source_alpha : inverse_alpha;
    end
  end

  // step through the passes
  logic select_valid;
  logic [1:0] pass;
  logic last;

  assign last = heavy ? pass == 2'd3 : pass == 2'd1;
  assign first = select_valid & (pass == 2'd0);
  assign selecting = select_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      select_valid <= 1'b0;
      pass <= '0;
    end else begin
      if (load) begin
        select_valid <= 1'b1;
        pass <= '0;
      end else if (select_valid) begin
        select_valid <= ~last;
        pass <= pass + 2'd1;
      end
    end
  end

  // pass the operations and the merge trigger along
  always_ff @(posedge clk) begin
    operand_color_operation <= quad_state[17:16];
    operand_alpha_operation <= quad_state[19:18];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      operand_done <= 1'b0;
    end else begin
      operand_done <= select_valid & last;
    end
  end

  // select each lane's blend
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic entry_valid;
    logic [3:0] position;
    logic [1:0] slot;
    logic [31:0] source;
    logic [31:0] destination;
    logic [31:0] source_factor;
    logic [31:0] destination_factor;
    logic [7:0] saturate;
    logic load_lane;
    logic lane_clock;
    logic lane_valid;
    logic [31:0] lane_source;
    logic [31:0] lane_destination;
    logic [31:0] lane_source_factor;
    logic [31:0] lane_destination_factor;
    logic [1:0] lane_pixel;
    logic [1:0] lane_slot;

    always_comb begin
      entry_valid = blend_valid[l];
      position = blend_position[4*l +: 4];
      slot = blend_slot[2*l +: 2];

      // select the source and the stored fragment
      source = '0;
      for (int p = 0; p < 4; p++) begin
        if (position[3:2] == 2'(p)) begin
          source = source | source_colors[32*p +: 32];
        end
      end
      destination = '0;
      saturate = '0;
      for (int i = 0; i < 16; i++) begin
        if (position == 4'(i)) begin
          destination = destination | stored_colors[32*i +: 32];
          saturate = saturate | saturate_value[i];
        end
      end

      // form the factors
      for (int c = 0; c < 4; c++) begin
        source_factor[8*c +: 8] = factor_value(
          c == 3 ? quad_state[11:8] : quad_state[3:0], c == 3,
          source[8*c +: 8], source[31:24], destination[8*c +: 8], destination[31:24],
          quad_state[20+8*c +: 8], quad_state[44 +: 8], saturate);
        destination_factor[8*c +: 8] = factor_value(
          c == 3 ? quad_state[15:12] : quad_state[7:4], c == 3,
          source[8*c +: 8], source[31:24], destination[8*c +: 8], destination[31:24],
          quad_state[20+8*c +: 8], quad_state[44 +: 8], saturate);
      end
    end

    // register the operands at the lane
    assign load_lane = select_valid & entry_valid;

    crop_clock_gate u_operand_gate (
      .clk(clk),
      .enable(load_lane),
      .test_enable(scan_en),
      .gated_clock(lane_clock)
    );

    always_ff @(posedge lane_clock) begin
      lane_source <= source;
      lane_destination <= destination;
      lane_source_factor <= source_factor;
      lane_destination_factor <= destination_factor;
      lane_pixel <= position[3:2];
      lane_slot <= slot;
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        lane_valid <= 1'b0;
      end else begin
        lane_valid <= load_lane;
      end
    end

    assign operand_valid[l] = lane_valid;
    assign operand_source[32*l +: 32] = lane_source;
    assign operand_destination[32*l +: 32] = lane_destination;
    assign operand_source_factor[32*l +: 32] = lane_source_factor;
    assign operand_destination_factor[32*l +: 32] = lane_destination_factor;
    assign operand_pixel[2*l +: 2] = lane_pixel;
    assign operand_slot[2*l +: 2] = lane_slot;
  end

endmodule

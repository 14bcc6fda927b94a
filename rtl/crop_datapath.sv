// Blend datapath

module crop_datapath
  import crop_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic scan_en,
  input  logic issue_valid,
  input  logic [7:0] issue_address,
  input  logic [127:0] issue_colors,
  input  logic [15:0] issue_coverage,
  input  logic [51:0] issue_state,
  input  logic [575:0] read_data,
  output logic heavy_hold,
  output logic write_valid,
  output logic write_heavy,
  output logic [7:0] write_address,
  output logic [575:0] write_data
);

  // capture the quad at issue
  logic quad_valid;
  logic quad_clock;
  logic [7:0] quad_address;
  logic [127:0] quad_colors;
  logic [15:0] quad_coverage;
  logic [51:0] quad_state;

  crop_clock_gate u_quad_gate (
    .clk(clk),
    .enable(issue_valid),
    .test_enable(scan_en),
    .gated_clock(quad_clock)
  );

  always_ff @(posedge quad_clock) begin
    quad_address <= issue_address;
    quad_colors <= issue_colors;
    quad_coverage <= issue_coverage;
    quad_state <= issue_state;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      quad_valid <= 1'b0;
    end else begin
      quad_valid <= issue_valid;
    end
  end

  // split beside the pointer map read
  logic heavy;
  logic selecting;
  logic [LANES-1:0] blend_valid;
  logic [4*LANES-1:0] blend_position;
  logic [2*LANES-1:0] blend_slot;
  logic [43:0] split_pointer;

  crop_split u_split (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .load(quad_valid),
    .advance(selecting),
    .pointer_word(read_data[575:512]),
    .coverage(quad_coverage),
    .heavy_hold(heavy_hold),
    .heavy(heavy),
    .lane_valid(blend_valid),
    .lane_position(blend_position),
    .lane_slot(blend_slot),
    .split_pointer(split_pointer)
  );

  // select lane operands pass by pass
  logic init;
  logic [511:0] stored_colors;
  logic [7:0] stored_address;
  logic [LANES-1:0] operand_valid;
  logic [LANES*32-1:0] operand_source;
  logic [LANES*32-1:0] operand_destination;
  logic [LANES*32-1:0] operand_source_factor;
  logic [LANES*32-1:0] operand_destination_factor;
  logic [LANES*2-1:0] operand_pixel;
  logic [LANES*2-1:0] operand_slot;
  logic [1:0] operand_color_operation;
  logic [1:0] operand_alpha_operation;
  logic operand_done;

  crop_lane_select u_lane_select (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .load(quad_valid),
    .read_colors(read_data[511:0]),
    .colors(quad_colors),
    .state(quad_state),
    .address(quad_address),
    .heavy(heavy),
    .blend_valid(blend_valid),
    .blend_position(blend_position),
    .blend_slot(blend_slot),
    .selecting(selecting),
    .first(init),
    .stored_colors(stored_colors),
    .stored_address(stored_address),
    .operand_valid(operand_valid),
    .operand_source(operand_source),
    .operand_destination(operand_destination),
    .operand_source_factor(operand_source_factor),
    .operand_destination_factor(operand_destination_factor),
    .operand_pixel(operand_pixel),
    .operand_slot(operand_slot),
    .operand_color_operation(operand_color_operation),
    .operand_alpha_operation(operand_alpha_operation),
    .operand_done(operand_done)
  );

  // follow each pass into stage 1
  logic [1:0] stage_color_operation;
  logic [1:0] stage_alpha_operation;
  logic stage_done;

  always_ff @(posedge clk) begin
    stage_color_operation <= operand_color_operation;
    stage_alpha_operation <= operand_alpha_operation;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_done <= 1'b0;
    end else begin
      stage_done <= operand_done;
    end
  end

  // blend in the lanes
  logic [LANES-1:0] result_valid;
  logic [LANES*32-1:0] result_color;
  logic [LANES*2-1:0] result_pixel;
  logic [LANES*2-1:0] result_slot;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    crop_blend_lane u_lane (
      .clk(clk),
      .reset(reset),
      .scan_en(scan_en),
      .operand_valid(operand_valid[l]),
      .source(operand_source[32*l +: 32]),
      .destination(operand_destination[32*l +: 32]),
      .source_factor(operand_source_factor[32*l +: 32]),
      .destination_factor(operand_destination_factor[32*l +: 32]),
      .pixel(operand_pixel[2*l +: 2]),
      .slot(operand_slot[2*l +: 2]),
      .color_operation(stage_color_operation),
      .alpha_operation(stage_alpha_operation),
      .result_valid(result_valid[l]),
      .result(result_color[32*l +: 32]),
      .result_pixel(result_pixel[2*l +: 2]),
      .result_slot(result_slot[2*l +: 2])
    );
  end

  // assemble, merge and write back
  crop_merge u_merge (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .init(init),
    .init_colors(stored_colors),
    .init_pointer(split_pointer),
    .init_address(stored_address),
    .init_heavy(heavy),
    .result_done(stage_done),
    .result_valid(result_valid),
    .result_color(result_color),
    .result_pixel(result_pixel),
    .result_slot(result_slot),
    .write_valid(write_valid),
    .write_heavy(write_heavy),
    .write_address(write_address),
    .write_data(write_data)
  );

endmodule

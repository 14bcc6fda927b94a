// Blend lane

module crop_blend_lane
  import crop_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic scan_en,

  // operands, registered in the select cycle
  input  logic operand_valid,
  input  logic [31:0] source,
  input  logic [31:0] destination,
  input  logic [31:0] source_factor,
  input  logic [31:0] destination_factor,
  input  logic [1:0] pixel,
  input  logic [1:0] slot,

  // operations of the pass in stage 2
  input  logic [1:0] color_operation,
  input  logic [1:0] alpha_operation,

  output logic result_valid,
  output logic [31:0] result,
  output logic [1:0] result_pixel,
  output logic [1:0] result_slot
);

  // Rounded x*f/255 equals the product's high byte plus this correction of
  // 0 to 2, so the high bytes of both products can be added while the
  // corrections resolve.
  function automatic logic [1:0] rounding(input logic [15:0] product);
    logic low_carry;
    low_carry = 9'({1'b0, ~product[7], product[6:0]} + {1'b0, product[15:8]} + {8'h00, product[7]}) > 9'd255;
    return {1'b0, product[7]} + {1'b0, low_carry};
  endfunction

  // multiply in stage 1
  logic stage_clock;
  logic [63:0] source_product;
  logic [63:0] destination_product;
  logic [31:0] stage_source;
  logic [31:0] stage_destination;

  crop_clock_gate u_stage_gate (
    .clk(clk),
    .enable(operand_valid),
    .test_enable(scan_en),
    .gated_clock(stage_clock)
  );

  always_ff @(posedge stage_clock) begin
    for (int c = 0; c < 4; c++) begin
      source_product[16*c +: 16] <= source[8*c +: 8] * source_factor[8*c +: 8];
      destination_product[16*c +: 16] <= destination[8*c +: 8] * destination_factor[8*c +: 8];
    end
    stage_source <= source;
    stage_destination <= destination;
    result_pixel <= pixel;
    result_slot <= slot;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= operand_valid;
    end
  end

  // normalize, operate and clamp in stage 2
  always_comb begin
    for (int c = 0; c < 4; c++) begin
      logic [1:0] operation;
      logic [7:0] s;
      logic [7:0] d;
      logic [7:0] source_high;
      logic [7:0] destination_high;
      logic [1:0] source_rounding;
      logic [1:0] destination_rounding;
      logic [9:0] sum;
      logic [8:0] difference;

      operation = c == 3 ? alpha_operation : color_operation;
      s = stage_source[8*c +: 8];
      d = stage_destination[8*c +: 8];
      source_high = source_product[16*c+8 +: 8];
      destination_high = destination_product[16*c+8 +: 8];
      source_rounding = rounding(source_product[16*c +: 16]);
      destination_rounding = rounding(destination_product[16*c +: 16]);
      sum = ({2'b00, source_high} + {2'b00, destination_high})
          + ({8'h00, source_rounding} + {8'h00, destination_rounding});
      difference = ({1'b0, source_high} - {1'b0, destination_high})
                 + ({7'h00, source_rounding} - {7'h00, destination_rounding});

      case (operation)
        OP_ADD: result[8*c +: 8] = sum[9:8] != 2'b00 ? 8'hff : sum[7:0];
        OP_SUBTRACT: result[8*c +: 8] = difference[8] ? 8'h00 : difference[7:0];
        OP_MIN: result[8*c +: 8] = s < d ? s : d;
        default: result[8*c +: 8] = s < d ? d : s;
      endcase
    end
  end

endmodule

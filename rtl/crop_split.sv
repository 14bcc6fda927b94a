// Quad split and lane-slot table

module crop_split
  import crop_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic scan_en,
  input  logic load,
  input  logic advance,
  input  logic [63:0] pointer_word,
  input  logic [15:0] coverage,
  output logic heavy_hold,
  output logic heavy,
  output logic [LANES-1:0] lane_valid,
  output logic [4*LANES-1:0] lane_position,
  output logic [2*LANES-1:0] lane_slot,
  output logic [43:0] split_pointer
);

  // Number of set bits in a short mask
  function automatic logic [1:0] ones(input logic [2:0] mask);
    return {1'b0, mask[0]} + {1'b0, mask[1]} + {1'b0, mask[2]};
  endfunction

  logic [15:0] touched;
  logic [31:0] slot;
  logic [11:0] blends;
  logic [43:0] split_pointer_next;

  logic [3:0] base [4];
  logic [3:0] rank [16];
  logic [4:0] total;
  logic heavy_next;
  logic [15:0] valid_next;
  logic [63:0] position_next;
  logic [31:0] slot_next;

  // split each pixel
  for (genvar p = 0; p < 4; p++) begin : g_pixel
    crop_split_pixel u_pixel (
      .field(pointer_word[16*p +: 16]),
      .coverage(coverage[4*p +: 4]),
      .touched(touched[4*p +: 4]),
      .slot(slot[8*p +: 8]),
      .blends(blends[3*p +: 3]),
      .split_field(split_pointer_next[11*p +: 11])
    );
  end

  always_comb begin
    // number blends pixel-major, fragment ascending
    base[0] = '0;
    base[1] = {1'b0, blends[2:0]};
    base[2] = {1'b0, blends[2:0]} + {1'b0, blends[5:3]};
    base[3] = base[2] + {1'b0, blends[8:6]};
    total = {1'b0, base[2]} + ({2'b00, blends[8:6]} + {2'b00, blends[11:9]});
    heavy_next = total > 5'(LIGHT_BLENDS);

    for (int p = 0; p < 4; p++) begin
      rank[4*p] = base[p];
      rank[4*p+1] = base[p] + {3'b000, touched[4*p]};
      rank[4*p+2] = base[p] + {2'b00, ones({1'b0, touched[4*p +: 2]})};
      rank[4*p+3] = base[p] + {2'b00, ones(touched[4*p +: 3])};
    end

    // fill the lane-slot table
    valid_next = '0;
    position_next = '0;
    slot_next = '0;
    for (int g = 0; g < 16; g++) begin
      for (int i = 0; i < 16; i++) begin
        if (touched[i] && rank[i] == 4'(g)) begin
          valid_next[g] = 1'b1;
          position_next[4*g +: 4] = position_next[4*g +: 4] | 4'(i);
          slot_next[2*g +: 2] = slot_next[2*g +: 2] | slot[2*i +: 2];
        end
      end
    end
  end

  // hold the next issue behind a heavy quad
  always_ff @(posedge clk) begin
    if (reset) begin
      heavy_hold <= 1'b0;
    end else begin
      heavy_hold <= load & heavy_next;
    end
  end

  // register the split
  logic split_clock;

  crop_clock_gate u_split_gate (
    .clk(clk),
    .enable(load),
    .test_enable(scan_en),
    .gated_clock(split_clock)
  );

  always_ff @(posedge split_clock) begin
    heavy <= heavy_next;
    split_pointer <= split_pointer_next;
  end

  // Shift the table by one pass after every select cycle, so that lane l
  // always finds its blend in entry l and the select needs no pass mux.
  logic table_clock;
  logic table_enable;
  logic [15:0] table_valid;
  logic [63:0] table_position;
  logic [31:0] table_slot;

  assign table_enable = load | advance;

  crop_clock_gate u_table_gate (
    .clk(clk),
    .enable(table_enable),
    .test_enable(scan_en),
    .gated_clock(table_clock)
  );

  always_ff @(posedge table_clock) begin
    if (load) begin
      table_valid <= valid_next;
      table_position <= position_next;
      table_slot <= slot_next;
    end else begin
      table_valid <= table_valid >> LANES;
      table_position <= table_position >> (4 * LANES);
      table_slot <= table_slot >> (2 * LANES);
    end
  end

  assign lane_valid = table_valid[LANES-1:0];
  assign lane_position = table_position[4*LANES-1:0];
  assign lane_slot = table_slot[2*LANES-1:0];

endmodule

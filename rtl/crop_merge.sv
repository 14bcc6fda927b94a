// Assembly banks, merge and write register

module crop_merge
  import crop_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic scan_en,

  // bank initialization
  input  logic init,
  input  logic [511:0] init_colors,
  input  logic [43:0] init_pointer,
  input  logic [7:0] init_address,
  input  logic init_heavy,

  // lane results
  input  logic result_done,
  input  logic [LANES-1:0] result_valid,
  input  logic [LANES*32-1:0] result_color,
  input  logic [LANES*2-1:0] result_pixel,
  input  logic [LANES*2-1:0] result_slot,

  output logic write_valid,
  output logic write_heavy,
  output logic [7:0] write_address,
  output logic [575:0] write_data
);

  // stage each quad's colors and split pointer word
  logic staged_clock;
  logic [511:0] staged_colors;
  logic [43:0] staged_pointer;
  logic [7:0] staged_address;
  logic staged_heavy;

  crop_clock_gate u_staged_gate (
    .clk(clk),
    .enable(init),
    .test_enable(scan_en),
    .gated_clock(staged_clock)
  );

  always_ff @(posedge staged_clock) begin
    staged_colors <= init_colors;
    staged_pointer <= init_pointer;
    staged_address <= init_address;
    staged_heavy <= init_heavy;
  end

  // Move the staged quad into the merge bank in the merge cycle of the quad
  // ahead of it, or at once if that bank is free. Issue spacing puts that
  // move no later than the quad's first lane result, so lane results always
  // go to the merge bank and the merge reads it without a bank select.
  logic staged_valid;
  logic merge_busy;
  logic merge_valid;
  logic move;

  assign move = staged_valid & (~merge_busy | merge_valid);

  always_ff @(posedge clk) begin
    if (reset) begin
      staged_valid <= 1'b0;
      merge_busy <= 1'b0;
      merge_valid <= 1'b0;
    end else begin
      staged_valid <= init | (staged_valid & ~move);
      merge_busy <= move | (merge_busy & ~merge_valid);
      merge_valid <= result_done;
    end
  end

  // fill the merge bank
  logic header_clock;
  logic [511:0] merge_colors;
  logic [43:0] merge_pointer;
  logic [7:0] merge_address;
  logic merge_heavy;

  crop_clock_gate u_header_gate (
    .clk(clk),
    .enable(move),
    .test_enable(scan_en),
    .gated_clock(header_clock)
  );

  always_ff @(posedge header_clock) begin
    merge_pointer <= staged_pointer;
    merge_address <= staged_address;
    merge_heavy <= staged_heavy;
  end

  for (genvar i = 0; i < 16; i++) begin : g_slot
    logic [LANES-1:0] hit;
    logic slot_enable;
    logic slot_clock;
    logic [31:0] slot_next;
    logic [31:0] color;

    // take the lane that targets this slot, else the staged color
    always_comb begin
      for (int l = 0; l < LANES; l++) begin
        hit[l] = result_valid[l] & ({result_pixel[2*l +: 2], result_slot[2*l +: 2]} == 4'(i));
      end
      slot_enable = move | (|hit);
      slot_next = '0;
      if (|hit) begin
        for (int l = 0; l < LANES; l++) begin
          if (hit[l]) begin
            slot_next = slot_next | result_color[32*l +: 32];
          end
        end
      end else begin
        slot_next = staged_colors[32*i +: 32];
      end
    end

    crop_clock_gate u_slot_gate (
      .clk(clk),
      .enable(slot_enable),
      .test_enable(scan_en),
      .gated_clock(slot_clock)
    );

    always_ff @(posedge slot_clock) begin
      color <= slot_next;
    end

    assign merge_colors[32*i +: 32] = color;
  end

  // merge each pixel
  logic [511:0] merged_colors;
  logic [43:0] merged_pointer;

  for (genvar p = 0; p < 4; p++) begin : g_pixel
    crop_merge_pixel u_pixel (
      .colors(merge_colors[128*p +: 128]),
      .field(merge_pointer[11*p +: 11]),
      .merged_colors(merged_colors[128*p +: 128]),
      .merged_field(merged_pointer[11*p +: 11])
    );
  end

  // register the write
  logic write_clock;
  logic [511:0] write_colors;
  logic [43:0] write_pointer;

  crop_clock_gate u_write_gate (
    .clk(clk),
    .enable(merge_valid),
    .test_enable(scan_en),
    .gated_clock(write_clock)
  );

  always_ff @(posedge write_clock) begin
    write_colors <= merged_colors;
    write_pointer <= merged_pointer;
    write_address <= merge_address;
    write_heavy <= merge_heavy;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= merge_valid;
    end
  end

  // lay out the store word with zero reserved bits
  always_comb begin
    write_data = '0;
    write_data[511:0] = write_colors;
    for (int p = 0; p < 4; p++) begin
      write_data[512 + 16*p +: 11] = write_pointer[11*p +: 11];
    end
  end

endmodule

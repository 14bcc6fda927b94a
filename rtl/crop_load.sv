// Tile load

module crop_load
  import crop_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic rst_n,
  input  logic scan_en,
  input  logic active,
  input  logic load_valid,
  output logic load_ready,
  input  logic [BEAT_BITS-1:0] load_data,
  output logic write_select,
  output logic [MACROS-1:0] write_enable,
  output logic [ADDRESS_BITS-1:0] color_address,
  output logic [ADDRESS_BITS-1:0] pointer_address,
  output logic [WORD_BITS-1:0] write_low,
  output logic [WORD_BITS-1:0] write_high,
  output logic [WORD_BITS-1:0] write_pointer,
  output logic done,
  output logic pointer_error
);

  // Check one pixel field of a pointer word
  function automatic logic field_legal(input logic [15:0] field);
    logic [2:0] count;
    logic [3:0] used;
    logic legal;
    count = field[10:8];
    legal = (count != 3'd0) && (count <= 3'd4);
    used = '0;
    for (int s = 0; s < 4; s++) begin
      if ({1'b0, field[2*s +: 2]} >= count) begin
        legal = 1'b0;
      end
      used[field[2*s +: 2]] = 1'b1;
    end
    for (int i = 0; i < 4; i++) begin
      if (3'(i) < count && !used[i]) begin
        legal = 1'b0;
      end
    end
    return legal;
  endfunction

  // Replace illegal fields and clear reserved bits
  function automatic logic [WORD_BITS-1:0] repair(input logic [WORD_BITS-1:0] word);
    logic [WORD_BITS-1:0] result;
    for (int p = 0; p < 4; p++) begin
      if (field_legal(word[16*p +: 16])) begin
        result[16*p +: 16] = {5'd0, word[16*p +: 11]};
      end else begin
        result[16*p +: 16] = 16'h0100;
      end
    end
    return result;
  endfunction

  // Zero the slots at or above the count
  function automatic logic [BEAT_BITS-1:0] clear_unused(input logic [BEAT_BITS-1:0] colors, input logic [2:0] count);
    logic [BEAT_BITS-1:0] result;
    for (int f = 0; f < 4; f++) begin
      result[32*f +: 32] = (3'(f) < count) ? colors[32*f +: 32] : 32'd0;
    end
    return result;
  endfunction

  logic accept;
  logic last_beat;
  logic all_taken;
  logic [3:0] number;
  logic [6:0] group;

  logic beat_valid;
  logic beat_last;
  logic [3:0] beat_number;
  logic [6:0] beat_group;
  logic [BEAT_BITS-1:0] beat_data;
  logic beat_clock;

  logic [WORD_BITS-1:0] pointer_first;
  logic [WORD_BITS-1:0] pointer_second;
  logic [7:0] field_ok;
  logic [WORD_BITS-1:0] kept_pointer;
  logic [11:0] first_counts;
  logic kept_clock;
  logic [1:0] pixel;
  logic [2:0] pixel_count;
  logic [BEAT_BITS-1:0] colors;
  logic write_clock;
  logic write_last;

  // Count beats of the tile
  assign accept = load_valid & load_ready;
  assign last_beat = (number == 4'd8) && (group == 7'd127);

  always_ff @(posedge clk) begin
    if (reset || !active) begin
      number <= '0;
      group <= '0;
      all_taken <= 1'b0;
    end else if (accept) begin
      if (number == 4'd8) begin
        number <= '0;
        group <= group + 7'd1;
      end else begin
        number <= number + 4'd1;
      end
      all_taken <= all_taken | last_beat;
    end
  end

  // Stop taking beats after the last one
  always_ff @(posedge clk) begin
    load_ready <= rst_n & ~reset & active & ~all_taken & ~(accept & last_beat);
  end

  // Register the beat
  crop_clock_gate u_beat_gate (
    .clk(clk),
    .enable(accept),
    .test_enable(scan_en),
    .gated_clock(beat_clock)
  );

  always_ff @(posedge beat_clock) begin
    beat_data <= load_data;
    beat_number <= number;
    beat_group <= group;
    beat_last <= last_beat;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= accept;
    end
  end

  // Check and repair both pointer words of beat 0
  assign pointer_first = repair(beat_data[63:0]);
  assign pointer_second = repair(beat_data[127:64]);

  for (genvar p = 0; p < 4; p++) begin : g_check
    assign field_ok[p] = field_legal(beat_data[16*p +: 16]);
    assign field_ok[4+p] = field_legal(beat_data[64+16*p +: 16]);
  end

  // Keep the second pointer word and the first word's counts for the color beats
  crop_clock_gate u_kept_gate (
    .clk(clk),
    .enable(beat_valid & (beat_number == 4'd0)),
    .test_enable(scan_en),
    .gated_clock(kept_clock)
  );

  always_ff @(posedge kept_clock) begin
    kept_pointer <= pointer_second;
    for (int p = 0; p < 4; p++) begin
      first_counts[3*p +: 3] <= pointer_first[16*p+8 +: 3];
    end
  end

  // Clear the unused slots of a color beat
  assign pixel = (beat_number <= 4'd4) ? 2'(beat_number - 4'd1) : 2'(beat_number - 4'd5);
  assign pixel_count = (beat_number <= 4'd4) ? first_counts[3*pixel +: 3] : kept_pointer[16*pixel+8 +: 3];
  assign colors = clear_unused(beat_data, pixel_count);

  // Register the macro writes
  crop_clock_gate u_write_gate (
    .clk(clk),
    .enable(beat_valid),
    .test_enable(scan_en),
    .gated_clock(write_clock)
  );

  always_ff @(posedge write_clock) begin
    write_low <= colors[63:0];
    write_high <= colors[127:64];
    write_pointer <= (beat_number == 4'd0) ? pointer_first : kept_pointer;
    color_address <= {beat_group, beat_number >= 4'd5};
    pointer_address <= {beat_group, beat_number == 4'd1};
  end

  // Steer the macro write data for the whole phase
  // The store's data select then comes from a quiet flop, not from the pipeline's write_valid.
  always_ff @(posedge clk) begin
    if (reset) begin
      write_select <= 1'b0;
    end else begin
      write_select <= active;
    end
  end

  always_ff @(posedge clk) begin
    if (reset || !beat_valid) begin
      write_enable <= '0;
      write_last <= 1'b0;
    end else begin
      write_last <= beat_last;
      case (beat_number)
        4'd0: write_enable <= 9'h100;
        4'd1: write_enable <= 9'h103;
        default: write_enable <= 9'(3) << {pixel, 1'b0};
      endcase
    end
  end

  // Report the end of the tile and any repaired field
  always_ff @(posedge clk) begin
    if (reset) begin
      done <= 1'b0;
      pointer_error <= 1'b0;
    end else begin
      done <= (write_enable != '0) & write_last;
      pointer_error <= beat_valid & (beat_number == 4'd0) & ~(&field_ok);
    end
  end

endmodule

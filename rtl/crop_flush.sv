// Tile flush

module crop_flush
  import crop_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic rst_n,
  input  logic scan_en,
  input  logic active,
  input  logic drained,
  input  logic [STORE_BITS-1:0] read_data,
  output logic [MACROS-1:0] read_enable,
  output logic [ADDRESS_BITS-1:0] color_address,
  output logic [ADDRESS_BITS-1:0] pointer_address,
  output logic flush_valid,
  input  logic flush_ready,
  output logic [BEAT_BITS-1:0] flush_data,
  output logic done
);

  localparam int DEPTH = 4;

  // Find the pixel that a color step reads
  function automatic logic [1:0] step_pixel(input logic [3:0] number);
    logic [3:0] offset;
    offset = number - 4'd2;
    return offset[1:0];
  endfunction

  logic reads_done;
  logic [3:0] step;
  logic [6:0] group;
  logic credit;
  logic read_go;
  logic beat_read;

  logic fetch_valid;
  logic [3:0] fetch_step;
  logic [4:0] fetch_select;
  logic held_clock;
  logic [WORD_BITS-1:0] held_pointer;
  logic [BEAT_BITS-1:0] beat;
  logic push;

  logic [BEAT_BITS-1:0] entries [DEPTH];
  logic [1:0] write_index;
  logic [1:0] read_index;
  logic [2:0] count;
  logic [2:0] pending;
  logic out_load;
  logic pop;
  logic out_clock;
  logic transfer;
  logic [10:0] sent;

  // Issue one read a cycle while the output side has room
  // Step 0 reads the first pointer word and makes no beat, so it needs no credit.
  assign credit = (pending != 3'(DEPTH));
  assign read_go = active & drained & ~reads_done & ((step == 4'd0) | credit);
  assign beat_read = read_go & (step != 4'd0);

  always_ff @(posedge clk) begin
    if (reset || !active) begin
      step <= '0;
      group <= '0;
      reads_done <= 1'b0;
    end else if (read_go) begin
      if (step == 4'd9) begin
        step <= '0;
        group <= group + 7'd1;
        reads_done <= (group == 7'd127);
      end else begin
        step <= step + 4'd1;
      end
    end
  end

  // Address the macros of the current step
  always_comb begin
    read_enable = '0;
    if (read_go) begin
      if (step <= 4'd1) begin
        read_enable[MACROS-1] = 1'b1;
      end else begin
        read_enable = 9'(3) << {step_pixel(step), 1'b0};
      end
    end
  end

  assign pointer_address = {group, step == 4'd1};
  assign color_address = {group, step >= 4'd6};

  // Track the read in flight
  always_ff @(posedge clk) begin
    if (reset || !active) begin
      fetch_valid <= 1'b0;
    end else begin
      fetch_valid <= read_go;
    end
    fetch_step <= step;
    fetch_select[0] <= (step == 4'd1);
    for (int p = 0; p < 4; p++) begin
      fetch_select[p+1] <= (step >= 4'd2) && (step_pixel(step) == 2'(p));
    end
  end

  // Hold the first pointer word until the second arrives
  crop_clock_gate u_held_gate (
    .clk(clk),
    .enable(fetch_valid & (fetch_step == 4'd0)),
    .test_enable(scan_en),
    .gated_clock(held_clock)
  );

  always_ff @(posedge held_clock) begin
    held_pointer <= read_data[STORE_BITS-1 -: WORD_BITS];
  end

  // Form the beat from the read data
  always_comb begin
    beat = {BEAT_BITS{fetch_select[0]}} & {read_data[STORE_BITS-1 -: WORD_BITS], held_pointer};
    for (int p = 0; p < 4; p++) begin
      beat = beat | ({BEAT_BITS{fetch_select[p+1]}} & read_data[BEAT_BITS*p +: BEAT_BITS]);
    end
  end
  assign push = fetch_valid & (fetch_step != 4'd0);

  // Queue beats ahead of the port
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic entry_clock;
    logic [BEAT_BITS-1:0] entry;

    crop_clock_gate u_gate (
      .clk(clk),
      .enable(push & (write_index == 2'(i))),
      .test_enable(scan_en),
      .gated_clock(entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry <= beat;
    end

    assign entries[i] = entry;
  end

  assign out_load = ~flush_valid | flush_ready;
  assign pop = out_load & (count != 3'd0);

  always_ff @(posedge clk) begin
    if (reset) begin
      write_index <= '0;
      read_index <= '0;
      count <= '0;
      pending <= '0;
    end else begin
      if (push) begin
        write_index <= write_index + 2'd1;
      end
      if (pop) begin
        read_index <= read_index + 2'd1;
      end
      count <= count + 3'(push) - 3'(pop);
      pending <= pending + 3'(beat_read) - 3'(pop);
    end
  end

  // Drive the port from flops
  crop_clock_gate u_out_gate (
    .clk(clk),
    .enable(pop),
    .test_enable(scan_en),
    .gated_clock(out_clock)
  );

  always_ff @(posedge out_clock) begin
    flush_data <= entries[read_index];
  end

  // The raw pin clears flush_valid on the reset edge itself.
  always_ff @(posedge clk) begin
    flush_valid <= rst_n & ~reset & (out_load ? (count != 3'd0) : flush_valid);
  end

  // Count beats sent
  // The handshake is registered first, because flush_ready arrives late in the cycle
  // and the count needs an increment and a compare behind it.
  always_ff @(posedge clk) begin
    if (reset || !active) begin
      transfer <= 1'b0;
    end else begin
      transfer <= flush_valid & flush_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (reset || !active) begin
      sent <= '0;
      done <= 1'b0;
    end else begin
      if (transfer) begin
        sent <= sent + 11'd1;
      end
      done <= transfer & (sent == 11'(BEATS_PER_TILE - 1));
    end
  end

endmodule

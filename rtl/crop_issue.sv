// Quad issue and scoreboard

module crop_issue
  import crop_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic scan_en,
  input  logic head_valid,
  input  logic [QUAD_BITS-1:0] head_quad,
  input  logic [STATE_BITS-1:0] head_state,
  output logic pop,
  input  logic issue_enable,
  input  logic heavy_hold,
  input  logic write_valid,
  output logic issue_valid,
  output logic [ADDRESS_BITS-1:0] issue_address,
  output logic [4*COLOR_BITS-1:0] issue_colors,
  output logic [15:0] issue_coverage,
  output logic [STATE_BITS-1:0] issue_state,
  output logic read_enable,
  output logic [ADDRESS_BITS-1:0] read_address,
  output logic busy
);

  localparam int ENTRIES = 4;

  logic even;
  logic in_valid;
  logic [QUAD_BITS-1:0] in_quad;
  logic [STATE_BITS-1:0] in_state;
  logic in_clock;
  logic load_input;
  logic [ADDRESS_BITS-1:0] in_address;
  logic [ENTRIES-1:0] entry_valid;
  logic [ENTRIES-1:0][ADDRESS_BITS-1:0] entry_address;
  logic [1:0] tail;
  logic [1:0] head;
  logic [ENTRIES-1:0] entry_match;
  logic hazard;

  // Toggle the slot phase
  always_ff @(posedge clk) begin
    if (reset) begin
      even <= 1'b0;
    end else begin
      even <= ~even;
    end
  end

  // Fill the input register on the edge that starts a read slot
  assign load_input = ~even & ~in_valid & head_valid;
  assign pop = load_input;

  crop_clock_gate u_input_gate (
    .clk(clk),
    .enable(load_input),
    .test_enable(scan_en),
    .gated_clock(in_clock)
  );

  always_ff @(posedge in_clock) begin
    in_quad <= head_quad;
    in_state <= head_state;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      in_valid <= 1'b0;
    end else if (load_input) begin
      in_valid <= 1'b1;
    end else if (issue_valid) begin
      in_valid <= 1'b0;
    end
  end

  assign in_address = in_quad[151:144];

  // Compare against quads in flight
  for (genvar i = 0; i < ENTRIES; i++) begin : g_match
    assign entry_match[i] = entry_valid[i] & (entry_address[i] == in_address);
  end

  assign hazard = |entry_match;

  // Decide issue
  assign issue_valid = in_valid & even & issue_enable & ~hazard & ~heavy_hold;

  // Allocate at issue, free at write-back in issue order
  always_ff @(posedge clk) begin
    if (reset) begin
      entry_valid <= '0;
      tail <= '0;
      head <= '0;
    end else begin
      if (issue_valid) begin
        tail <= tail + 2'd1;
      end
      if (write_valid) begin
        head <= head + 2'd1;
      end
      for (int i = 0; i < ENTRIES; i++) begin
        if (issue_valid && tail == 2'(i)) begin
          entry_valid[i] <= 1'b1;
        end else if (write_valid && head == 2'(i)) begin
          entry_valid[i] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (issue_valid && tail == 2'(i)) begin
        entry_address[i] <= in_address;
      end
    end
  end

  // Hand the quad and its state to the datapath
  assign issue_address = in_address;
  assign issue_colors = in_quad[127:0];
  assign issue_coverage = in_quad[143:128];
  assign issue_state = in_state;

  // Read every macro in a read slot without waiting for the hazard check
  assign read_enable = in_valid & even;
  assign read_address = in_address;

  assign busy = in_valid | (|entry_valid);

endmodule

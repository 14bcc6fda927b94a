// Shaded quad input queue

module crop_input_queue
  import crop_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic rst_n,
  input  logic scan_en,
  input  logic open,
  input  logic quad_valid,
  output logic quad_ready,
  input  logic [QUAD_BITS-1:0] quad_data,
  input  logic [STATES*STATE_BITS-1:0] states,
  output logic head_valid,
  output logic [QUAD_BITS-1:0] head_quad,
  output logic [STATE_BITS-1:0] head_state,
  input  logic pop,
  output logic empty
);

  localparam int DEPTH = 4;

  logic push;
  logic [1:0] write_pointer;
  logic [1:0] read_pointer;
  logic [2:0] count;
  logic [2:0] count_next;
  logic [QUAD_BITS-1:0] entries [DEPTH];
  logic [STATE_BITS-1:0] entry_states [DEPTH];
  logic [STATE_BITS-1:0] accepted_state;

  assign push = quad_valid & quad_ready;
  assign count_next = count + 3'(push) - 3'(pop);

  // Copy the selected blend state when the quad is accepted, so that a later state write
  // or an aresetn does not change how an accepted quad blends.
  assign accepted_state = states[STATE_BITS*quad_data[155:152] +: STATE_BITS];

  // Store pushed quads with their states
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic entry_clock;
    logic [QUAD_BITS-1:0] entry;
    logic [STATE_BITS-1:0] entry_state;

    crop_clock_gate u_gate (
      .clk(clk),
      .enable(push & (write_pointer == 2'(i))),
      .test_enable(scan_en),
      .gated_clock(entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry <= quad_data;
      entry_state <= accepted_state;
    end

    assign entries[i] = entry;
    assign entry_states[i] = entry_state;
  end

  // Advance pointers and occupancy
  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
      count <= count_next;
    end
  end

  // Offer room for the next edge
  // The raw pin clears quad_ready on the reset edge itself, one cycle before the registered reset arrives.
  always_ff @(posedge clk) begin
    quad_ready <= rst_n & ~reset & open & (count_next != 3'd4);
  end

  assign head_valid = (count != 3'd0);
  assign head_quad = entries[read_pointer];
  assign head_state = entry_states[read_pointer];
  assign empty = (count == 3'd0);

endmodule

// Tile phase control

module crop_control
  import crop_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic areset,
  input  logic load_toggle,
  input  logic flush_toggle,
  input  logic load_done,
  input  logic flush_done,
  input  logic load_pointer_error,
  input  logic write_valid,
  input  logic write_heavy,
  input  logic queue_empty,
  input  logic issue_busy,
  output phase_t phase,
  output logic open,
  output logic issue_enable,
  output logic busy,
  output logic [31:0] quad_count,
  output logic [31:0] heavy_count,
  output logic pointer_error,
  output logic command_error
);

  logic areset_delayed;
  logic follow;
  logic load_seen;
  logic flush_seen;
  logic load_command;
  logic flush_command;
  logic load_start;
  logic command_fault;
  phase_t phase_next;
  logic pointer_first;
  logic command_first;

  // Detect command toggles
  // The AXI side clears its toggles one aclk edge into its reset, so the detector keeps
  // following for one more clk cycle after areset falls to avoid a false command.
  always_ff @(posedge clk) begin
    areset_delayed <= areset;
    load_seen <= load_toggle;
    flush_seen <= flush_toggle;
  end

  assign follow = reset | areset | areset_delayed;
  assign load_command = ~follow & (load_toggle ^ load_seen);
  assign flush_command = ~follow & (flush_toggle ^ flush_seen);

  // Step the phase
  assign load_start = load_command & ~flush_command & (phase == PHASE_IDLE);
  assign command_fault = (load_command & (flush_command | (phase != PHASE_IDLE)))
                       | (flush_command & (load_command | (phase != PHASE_BLEND)));

  always_comb begin
    phase_next = phase;
    case (phase)
      PHASE_IDLE: begin
        if (load_start) begin
          phase_next = PHASE_LOAD;
        end
      end
      PHASE_LOAD: begin
        if (load_done) begin
          phase_next = PHASE_BLEND;
        end
      end
      PHASE_BLEND: begin
        if (flush_command && !load_command) begin
          phase_next = PHASE_FLUSH;
        end
      end
      default: begin
        if (flush_done) begin
          phase_next = PHASE_IDLE;
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      phase <= PHASE_IDLE;
    end else begin
      phase <= phase_next;
    end
  end

  // Open the quad port and the issue stage
  // The port follows the next phase, so that quad_ready is already low in the first
  // cycle of FLUSH and no quad slips in behind a flush that has started reading.
  assign open = (phase_next == PHASE_BLEND) & ~reset & ~areset;

  always_ff @(posedge clk) begin
    if (reset) begin
      issue_enable <= 1'b0;
      busy <= 1'b0;
    end else begin
      issue_enable <= ~areset & ((phase == PHASE_BLEND) | (phase == PHASE_FLUSH));
      busy <= ~queue_empty | issue_busy;
    end
  end

  // Count written quads since the last load
  always_ff @(posedge clk) begin
    if (reset || load_start) begin
      quad_count <= '0;
      heavy_count <= '0;
    end else if (write_valid) begin
      quad_count <= quad_count + 32'd1;
      if (write_heavy) begin
        heavy_count <= heavy_count + 32'd1;
      end
    end
  end

  // Hold error events for two cycles so that exactly one aclk edge samples each
  always_ff @(posedge clk) begin
    if (reset) begin
      pointer_first <= 1'b0;
      command_first <= 1'b0;
      pointer_error <= 1'b0;
      command_error <= 1'b0;
    end else begin
      pointer_first <= load_pointer_error;
      command_first <= command_fault;
      pointer_error <= load_pointer_error | pointer_first;
      command_error <= command_fault | command_first;
    end
  end

endmodule

// AXI4-Lite register file

module crop_axi_regs
  import crop_pkg::*;
(
  input  logic aclk,
  input  logic aresetn,
  input  logic scan_en,
  input  logic s_axi_awvalid,
  output logic s_axi_awready,
  input  logic [11:0] s_axi_awaddr,
  input  logic s_axi_wvalid,
  output logic s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0] s_axi_wstrb,
  output logic s_axi_bvalid,
  input  logic s_axi_bready,
  output logic [1:0] s_axi_bresp,
  input  logic s_axi_arvalid,
  output logic s_axi_arready,
  input  logic [11:0] s_axi_araddr,
  output logic s_axi_rvalid,
  input  logic s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0] s_axi_rresp,
  input  phase_t phase,
  input  logic busy,
  input  logic core_reset,
  input  logic [31:0] quad_count,
  input  logic [31:0] heavy_count,
  input  logic pointer_error,
  input  logic command_error,
  output logic [STATES*STATE_BITS-1:0] states,
  output logic load_toggle,
  output logic flush_toggle,
  output logic areset
);

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;
  localparam logic [9:0] WORD_ID = 10'h000;
  localparam logic [9:0] WORD_CMD = 10'h001;
  localparam logic [9:0] WORD_STATUS = 10'h002;
  localparam logic [9:0] WORD_ERROR = 10'h003;
  localparam logic [9:0] WORD_QUAD_COUNT = 10'h004;
  localparam logic [9:0] WORD_HEAVY_COUNT = 10'h005;

  logic write_ready;
  logic write_fire;
  logic [9:0] write_word;
  logic write_blend;
  logic [3:0] write_state;
  logic write_mapped;
  logic command_write;
  logic command_dropped;
  logic command_both;
  logic read_fire;
  logic [9:0] read_word;
  logic read_blend;
  logic [3:0] read_state;
  logic [STATE_BITS-1:0] read_state_word;
  logic [31:0] read_value;
  logic read_mapped;
  logic [STATE_CONTROL_BITS-1:0] staging;
  logic [1:0] error;
  logic [1:0] error_set;
  logic [STATES-1:0] commit;

  // Register the reset once
  always_ff @(posedge aclk) begin
    areset <= ~aresetn;
  end

  // Take address and data together
  // The raw pin clears every ready and valid flop, so the reset edge itself ends any transfer.
  always_ff @(posedge aclk) begin
    write_ready <= aresetn & s_axi_awvalid & s_axi_wvalid & ~write_ready & ~s_axi_bvalid;
    s_axi_bvalid <= aresetn & (write_fire | (s_axi_bvalid & ~s_axi_bready));
  end

  assign s_axi_awready = write_ready;
  assign s_axi_wready = write_ready;
  assign write_fire = write_ready & s_axi_awvalid & s_axi_wvalid;

  // Decode the write
  assign write_word = s_axi_awaddr[11:2];
  assign write_blend = (write_word[9:5] == 5'b00010);
  assign write_state = write_word[4:1];
  assign write_mapped = write_blend | (write_word <= WORD_HEAVY_COUNT);
  assign command_write = write_fire & (write_word == WORD_CMD);
  assign command_dropped = core_reset;
  assign command_both = s_axi_wstrb[0] & (s_axi_wdata[1:0] == 2'b11);

  always_ff @(posedge aclk) begin
    if (areset) begin
      s_axi_bresp <= RESP_OKAY;
    end else if (write_fire) begin
      if (!write_mapped || (write_word == WORD_CMD && command_dropped)) begin
        s_axi_bresp <= RESP_SLVERR;
      end else begin
        s_axi_bresp <= RESP_OKAY;
      end
    end
  end

  // Flip a command toggle for the core
  always_ff @(posedge aclk) begin
    if (areset) begin
      load_toggle <= 1'b0;
      flush_toggle <= 1'b0;
    end else if (command_write && !command_dropped && s_axi_wstrb[0]) begin
      if (s_axi_wdata[1:0] == 2'b01) begin
        load_toggle <= ~load_toggle;
      end
      if (s_axi_wdata[1:0] == 2'b10) begin
        flush_toggle <= ~flush_toggle;
      end
    end
  end

  // Collect error events, a new event winning over a clear
  assign error_set[0] = pointer_error;
  assign error_set[1] = command_error | (command_write & ~command_dropped & command_both);

  always_ff @(posedge aclk) begin
    if (areset) begin
      error <= '0;
    end else if (write_fire && write_word == WORD_ERROR && s_axi_wstrb[0]) begin
      error <= (error & ~s_axi_wdata[1:0]) | error_set;
    end else begin
      error <= error | error_set;
    end
  end

  // Stage the control word
  always_ff @(posedge aclk) begin
    if (areset) begin
      staging <= STATE_CONTROL_RESET[STATE_CONTROL_BITS-1:0];
    end else if (write_fire && write_blend && !write_word[0]) begin
      if (s_axi_wstrb[0]) begin
        staging[7:0] <= s_axi_wdata[7:0];
      end
      if (s_axi_wstrb[1]) begin
        staging[15:8] <= s_axi_wdata[15:8];
      end
      if (s_axi_wstrb[2]) begin
        staging[19:16] <= s_axi_wdata[19:16];
      end
    end
  end

  // Commit the staging word and the constant into one state
  for (genvar n = 0; n < STATES; n++) begin : g_state
    logic state_clock;
    logic [STATE_CONTROL_BITS-1:0] control;
    logic [COLOR_BITS-1:0] constant;

    assign commit[n] = write_fire & write_blend & write_word[0] & (write_state == 4'(n));

    crop_clock_gate u_gate (
      .clk(aclk),
      .enable(areset | commit[n]),
      .test_enable(scan_en),
      .gated_clock(state_clock)
    );

    always_ff @(posedge state_clock) begin
      if (areset) begin
        control <= STATE_CONTROL_RESET[STATE_CONTROL_BITS-1:0];
        constant <= '0;
      end else begin
        control <= staging;
        for (int b = 0; b < 4; b++) begin
          if (s_axi_wstrb[b]) begin
            constant[8*b +: 8] <= s_axi_wdata[8*b +: 8];
          end
        end
      end
    end

    assign states[STATE_BITS*n +: STATE_BITS] = {constant, control};
  end

  // Answer one read at a time
  always_ff @(posedge aclk) begin
    s_axi_arready <= aresetn & s_axi_arvalid & ~s_axi_arready & ~s_axi_rvalid;
    s_axi_rvalid <= aresetn & (read_fire | (s_axi_rvalid & ~s_axi_rready));
  end

  assign read_fire = s_axi_arready & s_axi_arvalid;

  // Select the read value
  assign read_word = s_axi_araddr[11:2];
  assign read_blend = (read_word[9:5] == 5'b00010);
  assign read_state = read_word[4:1];
  assign read_state_word = states[STATE_BITS*read_state +: STATE_BITS];

  always_comb begin
    read_value = '0;
    read_mapped = 1'b1;
    if (read_blend) begin
      if (read_word[0]) begin
        read_value = read_state_word[STATE_BITS-1 -: COLOR_BITS];
      end else begin
        read_value = 32'(read_state_word[STATE_CONTROL_BITS-1:0]);
      end
    end else begin
      case (read_word)
        WORD_ID: read_value = 32'h4352_0000 + 32'(LANES);
        WORD_CMD: read_value = '0;
        WORD_STATUS: read_value = {28'd0, core_reset, busy & ~core_reset, core_reset ? PHASE_IDLE : phase};
        WORD_ERROR: read_value = {30'd0, error};
        WORD_QUAD_COUNT: read_value = quad_count;
        WORD_HEAVY_COUNT: read_value = heavy_count;
        default: read_mapped = 1'b0;
      endcase
    end
  end

  always_ff @(posedge aclk) begin
    if (areset) begin
      s_axi_rdata <= '0;
      s_axi_rresp <= RESP_OKAY;
    end else if (read_fire) begin
      s_axi_rdata <= read_value;
      s_axi_rresp <= read_mapped ? RESP_OKAY : RESP_SLVERR;
    end
  end

endmodule

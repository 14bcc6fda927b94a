// Angelfish-CROP top level

module crop
  import crop_pkg::*;
(
  input  logic clk,
  input  logic aclk,
  input  logic rst_n,
  input  logic aresetn,

  input  logic quad_valid,
  output logic quad_ready,
  input  logic [QUAD_BITS-1:0] quad_data,

  input  logic load_valid,
  output logic load_ready,
  input  logic [BEAT_BITS-1:0] load_data,

  output logic flush_valid,
  input  logic flush_ready,
  output logic [BEAT_BITS-1:0] flush_data,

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

  input  logic scan_en,
  input  logic [7:0] scan_in,
  output logic [7:0] scan_out
);

  logic rst_q;
  logic reset;
  logic areset;

  phase_t phase;
  logic open;
  logic issue_enable;
  logic status_busy;
  logic [31:0] quad_count;
  logic [31:0] heavy_count;
  logic pointer_error;
  logic command_error;
  logic load_toggle;
  logic flush_toggle;
  logic [STATES*STATE_BITS-1:0] states;

  logic head_valid;
  logic [QUAD_BITS-1:0] head_quad;
  logic [STATE_BITS-1:0] head_state;
  logic pop;
  logic queue_empty;

  logic issue_valid;
  logic [ADDRESS_BITS-1:0] issue_address;
  logic [4*COLOR_BITS-1:0] issue_colors;
  logic [15:0] issue_coverage;
  logic [STATE_BITS-1:0] issue_state;
  logic read_enable;
  logic [ADDRESS_BITS-1:0] read_address;
  logic issue_busy;

  logic heavy_hold;
  logic write_valid;
  logic write_heavy;
  logic [ADDRESS_BITS-1:0] write_address;
  logic [STORE_BITS-1:0] write_data;

  logic load_select;
  logic [MACROS-1:0] load_enable;
  logic [ADDRESS_BITS-1:0] load_color_address;
  logic [ADDRESS_BITS-1:0] load_pointer_address;
  logic [WORD_BITS-1:0] load_low;
  logic [WORD_BITS-1:0] load_high;
  logic [WORD_BITS-1:0] load_pointer;
  logic load_done;
  logic load_pointer_error;

  logic drained;
  logic load_active;
  logic flush_active;
  logic [MACROS-1:0] flush_enable;
  logic [ADDRESS_BITS-1:0] flush_color_address;
  logic [ADDRESS_BITS-1:0] flush_pointer_address;
  logic flush_done;

  logic [MACROS-1:0] macro_enable;
  logic [MACROS-1:0] macro_write_enable;
  logic [MACROS*ADDRESS_BITS-1:0] macro_address;
  logic [STORE_BITS-1:0] macro_write_data;
  logic [STORE_BITS-1:0] macro_read_data;

  // Register the core reset once
  always_ff @(posedge clk) begin
    rst_q <= rst_n;
  end

  assign reset = ~rst_q;

  // Scan chains are stitched after synthesis
  assign scan_out = '0;

  // Registers and commands
  crop_axi_regs u_axi_regs (
    .aclk(aclk),
    .aresetn(aresetn),
    .scan_en(scan_en),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .phase(phase),
    .busy(status_busy),
    .core_reset(reset),
    .quad_count(quad_count),
    .heavy_count(heavy_count),
    .pointer_error(pointer_error),
    .command_error(command_error),
    .states(states),
    .load_toggle(load_toggle),
    .flush_toggle(flush_toggle),
    .areset(areset)
  );

  // Phase control
  crop_control u_control (
    .clk(clk),
    .reset(reset),
    .areset(areset),
    .load_toggle(load_toggle),
    .flush_toggle(flush_toggle),
    .load_done(load_done),
    .flush_done(flush_done),
    .load_pointer_error(load_pointer_error),
    .write_valid(write_valid),
    .write_heavy(write_heavy),
    .queue_empty(queue_empty),
    .issue_busy(issue_busy),
    .phase(phase),
    .open(open),
    .issue_enable(issue_enable),
    .busy(status_busy),
    .quad_count(quad_count),
    .heavy_count(heavy_count),
    .pointer_error(pointer_error),
    .command_error(command_error)
  );

  // Quad input
  crop_input_queue u_input_queue (
    .clk(clk),
    .reset(reset),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .open(open),
    .quad_valid(quad_valid),
    .quad_ready(quad_ready),
    .quad_data(quad_data),
    .states(states),
    .head_valid(head_valid),
    .head_quad(head_quad),
    .head_state(head_state),
    .pop(pop),
    .empty(queue_empty)
  );

  crop_issue u_issue (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .head_valid(head_valid),
    .head_quad(head_quad),
    .head_state(head_state),
    .pop(pop),
    .issue_enable(issue_enable),
    .heavy_hold(heavy_hold),
    .write_valid(write_valid),
    .issue_valid(issue_valid),
    .issue_address(issue_address),
    .issue_colors(issue_colors),
    .issue_coverage(issue_coverage),
    .issue_state(issue_state),
    .read_enable(read_enable),
    .read_address(read_address),
    .busy(issue_busy)
  );

  // Blend and merge pipeline
  crop_datapath u_datapath (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .issue_valid(issue_valid),
    .issue_address(issue_address),
    .issue_colors(issue_colors),
    .issue_coverage(issue_coverage),
    .issue_state(issue_state),
    .read_data(macro_read_data),
    .heavy_hold(heavy_hold),
    .write_valid(write_valid),
    .write_heavy(write_heavy),
    .write_address(write_address),
    .write_data(write_data)
  );

  // Tile load and flush
  assign load_active = phase == PHASE_LOAD;
  assign flush_active = phase == PHASE_FLUSH;

  crop_load u_load (
    .clk(clk),
    .reset(reset),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .active(load_active),
    .load_valid(load_valid),
    .load_ready(load_ready),
    .load_data(load_data),
    .write_select(load_select),
    .write_enable(load_enable),
    .color_address(load_color_address),
    .pointer_address(load_pointer_address),
    .write_low(load_low),
    .write_high(load_high),
    .write_pointer(load_pointer),
    .done(load_done),
    .pointer_error(load_pointer_error)
  );

  // Start the flush only once no quad can still arrive or is in flight
  assign drained = queue_empty & ~issue_busy & ~quad_ready;

  crop_flush u_flush (
    .clk(clk),
    .reset(reset),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .active(flush_active),
    .drained(drained),
    .read_data(macro_read_data),
    .read_enable(flush_enable),
    .color_address(flush_color_address),
    .pointer_address(flush_pointer_address),
    .flush_valid(flush_valid),
    .flush_ready(flush_ready),
    .flush_data(flush_data),
    .done(flush_done)
  );

  // Fragment store
  crop_store_access u_store_access (
    .write_valid(write_valid),
    .write_address(write_address),
    .write_data(write_data),
    .read_enable(read_enable),
    .read_address(read_address),
    .load_select(load_select),
    .load_enable(load_enable),
    .load_color_address(load_color_address),
    .load_pointer_address(load_pointer_address),
    .load_low(load_low),
    .load_high(load_high),
    .load_pointer(load_pointer),
    .flush_enable(flush_enable),
    .flush_color_address(flush_color_address),
    .flush_pointer_address(flush_pointer_address),
    .macro_enable(macro_enable),
    .macro_write_enable(macro_write_enable),
    .macro_address(macro_address),
    .macro_write_data(macro_write_data)
  );

  crop_sram_256x64 u_color_p0_lo (
    .clk(clk),
    .enable(macro_enable[0]),
    .write_enable(macro_write_enable[0]),
    .address(macro_address[7:0]),
    .write_data(macro_write_data[63:0]),
    .read_data(macro_read_data[63:0])
  );

  crop_sram_256x64 u_color_p0_hi (
    .clk(clk),
    .enable(macro_enable[1]),
    .write_enable(macro_write_enable[1]),
    .address(macro_address[15:8]),
    .write_data(macro_write_data[127:64]),
    .read_data(macro_read_data[127:64])
  );

  crop_sram_256x64 u_color_p1_lo (
    .clk(clk),
    .enable(macro_enable[2]),
    .write_enable(macro_write_enable[2]),
    .address(macro_address[23:16]),
    .write_data(macro_write_data[191:128]),
    .read_data(macro_read_data[191:128])
  );

  crop_sram_256x64 u_color_p1_hi (
    .clk(clk),
    .enable(macro_enable[3]),
    .write_enable(macro_write_enable[3]),
    .address(macro_address[31:24]),
    .write_data(macro_write_data[255:192]),
    .read_data(macro_read_data[255:192])
  );

  crop_sram_256x64 u_color_p2_lo (
    .clk(clk),
    .enable(macro_enable[4]),
    .write_enable(macro_write_enable[4]),
    .address(macro_address[39:32]),
    .write_data(macro_write_data[319:256]),
    .read_data(macro_read_data[319:256])
  );

  crop_sram_256x64 u_color_p2_hi (
    .clk(clk),
    .enable(macro_enable[5]),
    .write_enable(macro_write_enable[5]),
    .address(macro_address[47:40]),
    .write_data(macro_write_data[383:320]),
    .read_data(macro_read_data[383:320])
  );

  crop_sram_256x64 u_color_p3_lo (
    .clk(clk),
    .enable(macro_enable[6]),
    .write_enable(macro_write_enable[6]),
    .address(macro_address[55:48]),
    .write_data(macro_write_data[447:384]),
    .read_data(macro_read_data[447:384])
  );

  crop_sram_256x64 u_color_p3_hi (
    .clk(clk),
    .enable(macro_enable[7]),
    .write_enable(macro_write_enable[7]),
    .address(macro_address[63:56]),
    .write_data(macro_write_data[511:448]),
    .read_data(macro_read_data[511:448])
  );

  crop_sram_256x64 u_pointer_map (
    .clk(clk),
    .enable(macro_enable[8]),
    .write_enable(macro_write_enable[8]),
    .address(macro_address[71:64]),
    .write_data(macro_write_data[575:512]),
    .read_data(macro_read_data[575:512])
  );

endmodule

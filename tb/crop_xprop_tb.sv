// Angelfish-CROP four-state reset check

`timescale 1ns/1ps

module crop_xprop_tb;

  // Clocks and resets
  logic clk;
  logic aclk;
  logic rst_n;
  logic aresetn;
  integer cycle;
  integer unknowns;

  // Design ports
  logic quad_valid;
  wire quad_ready;
  logic [155:0] quad_data;
  logic load_valid;
  wire load_ready;
  logic [127:0] load_data;
  wire flush_valid;
  logic flush_ready;
  wire [127:0] flush_data;
  logic s_axi_awvalid;
  wire s_axi_awready;
  logic [11:0] s_axi_awaddr;
  logic s_axi_wvalid;
  wire s_axi_wready;
  logic [31:0] s_axi_wdata;
  logic [3:0] s_axi_wstrb;
  wire s_axi_bvalid;
  logic s_axi_bready;
  wire [1:0] s_axi_bresp;
  logic s_axi_arvalid;
  wire s_axi_arready;
  logic [11:0] s_axi_araddr;
  wire s_axi_rvalid;
  logic s_axi_rready;
  wire [31:0] s_axi_rdata;
  wire [1:0] s_axi_rresp;
  logic scan_en;
  logic [7:0] scan_in;
  wire [7:0] scan_out;

  crop dut (
    .clk(clk),
    .aclk(aclk),
    .rst_n(rst_n),
    .aresetn(aresetn),
    .quad_valid(quad_valid),
    .quad_ready(quad_ready),
    .quad_data(quad_data),
    .load_valid(load_valid),
    .load_ready(load_ready),
    .load_data(load_data),
    .flush_valid(flush_valid),
    .flush_ready(flush_ready),
    .flush_data(flush_data),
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
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Clocks: aclk rises on every other clk rising edge
  initial begin
    clk = 1'b0;
    aclk = 1'b0;
    cycle = 0;
    forever begin
      #0.555;
      clk = 1'b1;
      aclk = !aclk;
      cycle = cycle + 1;
      #0.556;
      clk = 1'b0;
    end
  end

  // Check the control outputs once each domain has seen its reset edge
  bit core_checked;
  bit axi_checked;

  always @(negedge clk) begin
    if (core_checked && (^{quad_ready, load_ready, flush_valid} === 1'bx)) begin
      $display("UNKNOWN cycle %0d: quad_ready %b load_ready %b flush_valid %b", cycle, quad_ready, load_ready,
               flush_valid);
      unknowns = unknowns + 1;
    end
    if (axi_checked && (^{s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid} === 1'bx)) begin
      $display("UNKNOWN cycle %0d: awready %b wready %b bvalid %b arready %b rvalid %b", cycle, s_axi_awready,
               s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid);
      unknowns = unknowns + 1;
    end
    if (core_checked && axi_checked && (^scan_out === 1'bx)) begin
      $display("UNKNOWN cycle %0d: scan_out %b", cycle, scan_out);
      unknowns = unknowns + 1;
    end
  end

  // Drive on the falling edge, so the next rising edge samples it
  task automatic axi_write(input logic [11:0] address, input logic [31:0] data);
    integer waited;
    @(negedge clk);
    while (aclk) @(negedge clk);
    s_axi_awaddr = address;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hF;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    waited = 0;
    do begin
      @(negedge clk);
      @(negedge clk);
      waited = waited + 1;
    end while (!(s_axi_awready === 1'b1 && s_axi_wready === 1'b1) && waited < 50);
    @(negedge clk);
    @(negedge clk);
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    repeat (8) @(negedge clk);
  endtask

  task automatic axi_read(input logic [11:0] address);
    @(negedge clk);
    while (aclk) @(negedge clk);
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    repeat (4) @(negedge clk);
    s_axi_arvalid = 1'b0;
    repeat (8) @(negedge clk);
  endtask

  initial begin
    unknowns = 0;
    core_checked = 0;
    axi_checked = 0;
    rst_n = 1'b0;
    aresetn = 1'b0;
    quad_valid = 1'b0;
    quad_data = '0;
    load_valid = 1'b0;
    load_data = '0;
    flush_ready = 1'b0;
    s_axi_awvalid = 1'b0;
    s_axi_awaddr = '0;
    s_axi_wvalid = 1'b0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_bready = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_araddr = '0;
    s_axi_rready = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;

    // Both resets from the unknown start, with every ready input low
    $display("both resets from the unknown start");
    @(posedge clk);
    core_checked = 1;
    axi_checked = 1;
    repeat (8) @(negedge clk);
    while (aclk) @(negedge clk);
    rst_n = 1'b1;
    aresetn = 1'b1;
    repeat (16) @(negedge clk);
    flush_ready = 1'b1;
    s_axi_bready = 1'b1;
    s_axi_rready = 1'b1;

    // Some traffic: registers, a LOAD and a few beats
    $display("load traffic");
    axi_read(12'h000);
    axi_write(12'h100, 32'h0000_1111);
    axi_write(12'h104, 32'h0102_0304);
    axi_write(12'h004, 32'h1);
    load_data = {4{32'h0000_0100}};
    load_valid = 1'b1;
    repeat (20) @(negedge clk);

    // Core reset alone, in the middle of the load
    $display("rst_n alone");
    rst_n = 1'b0;
    repeat (6) @(negedge clk);
    load_valid = 1'b0;
    rst_n = 1'b1;
    repeat (16) @(negedge clk);
    axi_read(12'h008);

    // AXI4-Lite reset alone, with a write held
    $display("aresetn alone");
    axi_write(12'h004, 32'h1);
    while (aclk) @(negedge clk);
    s_axi_arvalid = 1'b1;
    s_axi_araddr = 12'h008;
    aresetn = 1'b0;
    repeat (4) @(negedge clk);
    s_axi_arvalid = 1'b0;
    repeat (8) @(negedge clk);
    while (aclk) @(negedge clk);
    aresetn = 1'b1;
    repeat (16) @(negedge clk);
    axi_read(12'h00C);
    repeat (16) @(negedge clk);

    if (unknowns == 0) begin
      $display("XPROP PASS: no unknown control output after reset");
    end else begin
      $display("XPROP FAIL: %0d cycles with an unknown control output", unknowns);
    end
    $finish;
  end

endmodule

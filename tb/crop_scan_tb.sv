// Scan shift testbench

`timescale 1ns / 1ps

module crop_scan_tb;

  localparam int CHAINS = 8;
  localparam int ACLK_CHAIN = 7;
  localparam realtime HALF_PERIOD = 5.0;

  logic clk = 1'b0;
  logic aclk = 1'b0;
  logic clk_on = 1'b0;
  logic aclk_on = 1'b0;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  wire flush_valid, load_ready, quad_ready;
  wire s_axi_arready, s_axi_awready, s_axi_bvalid, s_axi_rvalid, s_axi_wready;
  wire [127:0] flush_data;
  wire [1:0] s_axi_bresp, s_axi_rresp;
  wire [31:0] s_axi_rdata;

  crop dut (
    .clk(clk),
    .aclk(aclk),
    .rst_n(1'b1),
    .aresetn(1'b1),
    .quad_valid(1'b0),
    .quad_ready(quad_ready),
    .quad_data(156'd0),
    .load_valid(1'b0),
    .load_ready(load_ready),
    .load_data(128'd0),
    .flush_valid(flush_valid),
    .flush_ready(1'b0),
    .flush_data(flush_data),
    .s_axi_awvalid(1'b0),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr(12'd0),
    .s_axi_wvalid(1'b0),
    .s_axi_wready(s_axi_wready),
    .s_axi_wdata(32'd0),
    .s_axi_wstrb(4'd0),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(1'b0),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_arvalid(1'b0),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr(12'd0),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(1'b0),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Both clocks run from one shift clock, each behind its own enable.
  always #HALF_PERIOD begin
    clk <= clk_on ? ~clk : 1'b0;
    aclk <= aclk_on ? ~aclk : 1'b0;
  end

  int length [CHAINS];
  bit invert [CHAINS];
  int longest;
  int misses;
  int checked;
  bit history [CHAINS][$];
  int shifts [CHAINS];
  int errors [CHAINS];
  logic [31:0] state [CHAINS];

  // Return the next pattern bit of a chain: a 0011 flush, then a xorshift sequence.
  function automatic bit next_bit(int chain);
    int position = history[chain].size();
    if (position < 16) begin
      return position[1];
    end
    state[chain] ^= state[chain] << 13;
    state[chain] ^= state[chain] >> 17;
    state[chain] ^= state[chain] << 5;
    return state[chain][0];
  endfunction

  // Shift one cycle on the chains whose clock runs, and compare scan_out in the low phase.
  task automatic shift(input bit [CHAINS-1:0] moving, input string phase);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (moving[chain]) begin
        scan_in[chain] = next_bit(chain);
        history[chain].push_back(scan_in[chain]);
      end
    end
    @(posedge clk or posedge aclk);
    @(negedge clk or negedge aclk);
    #(HALF_PERIOD / 2);
    for (int chain = 0; chain < CHAINS; chain++) begin
      int position;
      logic expected;
      if (moving[chain]) begin
        shifts[chain]++;
      end
      position = history[chain].size() - length[chain];
      if (position < 0) begin
        continue;
      end
      expected = history[chain][position] ^ invert[chain];
      checked++;
      if (scan_out[chain] !== expected) begin
        misses++;
        errors[chain]++;
        if (errors[chain] <= 5) begin
          $display("MISS %s chain %0d shift %0d: scan_out %b, expected %b", phase, chain,
                   shifts[chain], scan_out[chain], expected);
        end
      end
    end
  endtask

  // Run a number of shifts in one clock phase, reporting as it goes.
  task automatic run_phase(input string phase, input bit [CHAINS-1:0] moving, input int cycles);
    int earlier = misses;
    clk_on = |moving[CHAINS-2:0];
    aclk_on = moving[ACLK_CHAIN];
    $display("scan_tb: %s, %0d shifts", phase, cycles);
    for (int cycle = 1; cycle <= cycles; cycle++) begin
      shift(moving, phase);
      if (cycle % 500 == 0 || cycle == cycles) begin
        $display("scan_tb: %s shift %0d of %0d, %0d bits checked, %0d misses", phase, cycle,
                 cycles, checked, misses);
      end
    end
    if (misses != earlier) begin
      $display("scan_tb: %s, %0d misses", phase, misses - earlier);
    end
  endtask

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      string name;
      int inversions;
      name = $sformatf("length%0d=%%d", chain);
      if (!$value$plusargs(name, length[chain]) || length[chain] < 1) begin
        $display("scan_tb: FAIL, no +length%0d", chain);
        $fatal(1);
      end
      name = $sformatf("inversions%0d=%%d", chain);
      if (!$value$plusargs(name, inversions)) begin
        $display("scan_tb: FAIL, no +inversions%0d", chain);
        $fatal(1);
      end
      invert[chain] = inversions[0];
      state[chain] = 32'h9e3779b9 + 32'(chain) * 32'h7f4a7c15;
      shifts[chain] = 0;
      errors[chain] = 0;
      if (length[chain] > longest) begin
        longest = length[chain];
      end
      if (invert[chain]) begin
        $display("scan_tb: chain %0d, %0d flops, scan_out inverted", chain, length[chain]);
      end else begin
        $display("scan_tb: chain %0d, %0d flops, scan_out true", chain, length[chain]);
      end
    end
    misses = 0;
    checked = 0;

    // Fill every chain and flush each flop with both values, both clocks running.
    run_phase("both clocks", '1, 2 * longest + 64);

    // Shift each domain alone: the other chains must hold, so no chain crosses clocks.
    run_phase("clk alone", {1'b0, {CHAINS - 1{1'b1}}}, longest + 64);
    run_phase("aclk alone", {1'b1, {CHAINS - 1{1'b0}}}, longest + 64);

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan_tb: chain %0d, %0d shifts, %0d misses", chain, shifts[chain], errors[chain]);
    end
    if (misses || checked == 0) begin
      $display("SCAN FAIL: %0d misses in %0d bits", misses, checked);
      $fatal(1);
    end
    $display("SCAN PASS: %0d bits checked on %0d chains", checked, CHAINS);
    $finish;
  end

endmodule

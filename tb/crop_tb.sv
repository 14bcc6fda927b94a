// Angelfish-CROP testbench

`timescale 1ns/1ps

module crop_tb;

  import crop_pkg::*;

  // Sizes
  localparam int BEATS = 1152;
  localparam int BLEND_OPEN_EDGES = 3;
  localparam int TILE_SLOTS = 13;
  localparam int QUAD_SLOTS = 4096;
  localparam int ALT_SLOTS = 2048;
  localparam int WORD_SLOTS = 8192;
  localparam int AXI_SLOTS = 64;
  localparam int COMMIT_SLOTS = 32;
  localparam int MAX_ERRORS = 10;
  localparam longint NEVER = 64'sh3fff_ffff_ffff_ffff;

  // Register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CMD = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_ERROR = 12'h00C;
  localparam logic [11:0] REG_QUAD_COUNT = 12'h010;
  localparam logic [11:0] REG_HEAVY_COUNT = 12'h014;
  localparam logic [11:0] REG_BLEND_CTRL = 12'h100;
  localparam logic [11:0] REG_BLEND_CONST = 12'h104;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam logic [31:0] CMD_LOAD = 32'h1;
  localparam logic [31:0] CMD_FLUSH = 32'h2;
  localparam logic [31:0] POINTER_ERROR = 32'h1;
  localparam logic [31:0] COMMAND_ERROR = 32'h2;

  // Directed tile and blend states
  // The cases fill at most 12 tile slots, so the directed tile takes the last one.
  localparam int DIRECTED_TILE = TILE_SLOTS - 1;
  localparam int DIRECTED_FIRST = QUAD_SLOTS - 256;
  localparam logic [63:0] SINGLE_POINTERS = 64'h0100_0100_0100_0100;
  localparam logic [31:0] RESET_CONTROL = 32'h0000_0101;
  localparam logic [31:0] OLD_CONTROL = 32'h0000_1C1A;
  localparam logic [31:0] OLD_CONSTANT = 32'h6080_A0C0;
  localparam logic [31:0] NEW_CONTROL = 32'h0000_1D1B;
  localparam logic [31:0] NEW_CONSTANT = 32'h3050_7090;

  // Run options
  string test_name;
  string case_name;
  int seed;
  real period_ns;
  longint cycle_limit;
  int error_count;

  // Clocks and resets
  logic clk;
  logic aclk;
  logic rst_n;
  logic aresetn;
  longint cycle;
  int low_ps;
  int high_ps;

  // Design ports
  logic quad_valid;
  logic quad_ready;
  logic [155:0] quad_data;
  logic load_valid;
  logic load_ready;
  logic [127:0] load_data;
  logic flush_valid;
  logic flush_ready;
  logic [127:0] flush_data;
  logic s_axi_awvalid;
  logic s_axi_awready;
  logic [11:0] s_axi_awaddr;
  logic s_axi_wvalid;
  logic s_axi_wready;
  logic [31:0] s_axi_wdata;
  logic [3:0] s_axi_wstrb;
  logic s_axi_bvalid;
  logic s_axi_bready;
  logic [1:0] s_axi_bresp;
  logic s_axi_arvalid;
  logic s_axi_arready;
  logic [11:0] s_axi_araddr;
  logic s_axi_rvalid;
  logic s_axi_rready;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic scan_en;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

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

  // Case files
  logic [127:0] tiles [TILE_SLOTS * BEATS];
  logic [163:0] quads [QUAD_SLOTS];
  logic [575:0] alts [ALT_SLOTS];
  logic [31:0] words [WORD_SLOTS];

  // Failure reporting
  function automatic void fail(string message);
    $display("ERROR cycle %0d: %s", cycle, message);
    error_count++;
    if (error_count >= MAX_ERRORS) begin
      $display("BENCH FAIL (%0d errors, stopped)", error_count);
      $finish;
    end
  endfunction

  // Bench random numbers
  logic [63:0] random_state;

  function automatic int unsigned random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[31:0];
  endfunction

  function automatic bit chance(int percent);
    return (random32() % 100) < percent;
  endfunction

  // Clock generation: aclk rises on every other clk rising edge
  initial begin
    clk = 1'b0;
    aclk = 1'b0;
    cycle = 0;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.111;
    end
    high_ps = $rtoi(period_ns * 500.0 + 0.5);
    low_ps = $rtoi(period_ns * 1000.0 + 0.5) - high_ps;
    forever begin
      #(low_ps / 1000.0);
      clk = 1'b1;
      aclk = !aclk;
      cycle = cycle + 1;
      #(high_ps / 1000.0);
      clk = 1'b0;
    end
  end

  // Watchdog
  always @(posedge clk) begin
    if (cycle > cycle_limit) begin
      $display("ERROR cycle %0d: watchdog, the run did not finish", cycle);
      $display("BENCH FAIL (watchdog)");
      $finish;
    end
  end

  // ---------------------------------------------------------------------
  // Engine state. Every port is sampled and driven on the falling edge of
  // clk, so a transfer on the next rising edge is known when it is driven.

  bit engine_on;

  logic sample_quad_ready;
  logic sample_load_ready;
  logic sample_flush_valid;
  logic [127:0] sample_flush_data;
  logic sample_awready;
  logic sample_wready;
  logic sample_bvalid;
  logic [1:0] sample_bresp;
  logic sample_arready;
  logic sample_rvalid;
  logic [31:0] sample_rdata;
  logic [1:0] sample_rresp;

  // Quad driver
  int quad_next;
  int quad_end;
  int quad_gap;
  bit quad_holding;
  bit quad_stop_request;
  longint accept_edge [QUAD_SLOTS];
  longint last_offer;
  int blend_accepted;

  // Load driver
  bit load_active;
  int load_tile;
  int load_beat;
  int load_gap;
  bit load_holding;
  bit load_stop_request;
  longint load_last_edge;

  // Flush monitor
  bit flush_active;
  int flush_beat;
  int flush_ready_percent;
  bit flush_stalled;
  logic [127:0] flush_held_data;
  logic [127:0] flush_capture [BEATS];
  longint flush_first_edge;
  longint flush_last_edge;

  // Port windows: an output may be high only while its port is open
  bit load_allow;
  longint load_allow_until;
  longint load_must_from;
  longint load_must_until;
  bit load_seen_high;
  longint load_effect_deadline;
  bit quad_allow;
  longint quad_allow_until;
  longint quad_must_at;
  longint quad_allow_from;
  longint quad_late_from;
  bit quad_idle_check;
  bit flush_allow;
  longint flush_allow_until;

  // Resets
  bit core_reset_request;
  bit core_release_request;
  bit core_reset_on_response;
  int core_reset_delay;
  longint core_reset_edge;
  longint core_release_edge;
  bit axi_reset_request;
  bit axi_release_request;
  longint axi_reset_edge;
  longint axi_release_edge;
  int axi_reset_hold;

  // AXI4-Lite write requests
  logic [11:0] wr_address [AXI_SLOTS];
  logic [31:0] wr_data [AXI_SLOTS];
  logic [3:0] wr_strobe [AXI_SLOTS];
  int wr_skew [AXI_SLOTS];
  logic [1:0] wr_resp [AXI_SLOTS];
  bit wr_done [AXI_SLOTS];
  bit wr_lost [AXI_SLOTS];
  longint wr_take_edge [AXI_SLOTS];
  longint wr_response_edge [AXI_SLOTS];
  int wr_queued;
  int wr_next;
  int wr_pending;
  bit wr_presenting;
  int wr_aw_wait;
  int wr_w_wait;
  bit wr_response_seen;
  bit b_stalled;
  logic [1:0] b_held_resp;
  int bready_percent;
  longint wr_hold_until;

  // AXI4-Lite read requests
  logic [11:0] rd_address [AXI_SLOTS];
  logic [31:0] rd_data [AXI_SLOTS];
  logic [1:0] rd_resp [AXI_SLOTS];
  bit rd_done [AXI_SLOTS];
  bit rd_lost [AXI_SLOTS];
  longint rd_take_edge [AXI_SLOTS];
  longint rd_response_edge [AXI_SLOTS];
  int rd_queued;
  int rd_next;
  int rd_pending;
  bit rd_presenting;
  bit rd_response_seen;
  bit r_stalled;
  logic [33:0] r_held;
  int rready_percent;
  longint rd_hold_until;

  // Single quad offered a set delay after a FLUSH response
  bit probe_armed;
  int probe_write;
  int probe_delay;
  int probe_quad;
  longint probe_response_edge;
  bit flush_started;

  // Handshake edges of the state commits that window quads are judged against
  longint commit_take_edge [COMMIT_SLOTS];

  // LOAD and FLUSH writes answered OKAY since the last aresetn, whose low bits are the toggles
  int load_commands;
  int flush_commands;

  // Outputs counted while a directed test watches for a false command
  bit watch_on;
  int watch_flush_valid;
  int watch_load_ready;

  // Quads offered for one cycle, to be taken on a planned edge
  int timed_quad [4];
  longint timed_edge [4];

  // ---------------------------------------------------------------------
  // Engine steps

  function automatic void sample_outputs();
    sample_quad_ready = quad_ready;
    sample_load_ready = load_ready;
    sample_flush_valid = flush_valid;
    sample_flush_data = flush_data;
    sample_awready = s_axi_awready;
    sample_wready = s_axi_wready;
    sample_bvalid = s_axi_bvalid;
    sample_bresp = s_axi_bresp;
    sample_arready = s_axi_arready;
    sample_rvalid = s_axi_rvalid;
    sample_rdata = s_axi_rdata;
    sample_rresp = s_axi_rresp;
  endfunction

  function automatic void core_reset_edge_effects(longint reset_edge);
    core_reset_edge = reset_edge;
    core_release_edge = NEVER;
    if (load_allow_until > reset_edge) load_allow_until = reset_edge;
    if (load_must_until > reset_edge) load_must_until = reset_edge;
    if (quad_allow_until > reset_edge) quad_allow_until = reset_edge;
    if (flush_allow_until > reset_edge) flush_allow_until = reset_edge;
    quad_must_at = NEVER;
    quad_late_from = NEVER;
    quad_idle_check = 0;
    load_effect_deadline = NEVER;
    flush_stalled = 0;
  endfunction

  function automatic void core_reset_step();
    if (core_reset_request) begin
      core_reset_request = 0;
      rst_n = 1'b0;
      core_reset_edge_effects(cycle + 1);
      $display("[%0d] rst_n asserted, reset edge %0d", cycle, cycle + 1);
    end else if (core_reset_on_response && sample_bvalid && core_reset_delay > 0) begin
      core_reset_delay--;
    end else if (core_reset_on_response && sample_bvalid) begin
      core_reset_on_response = 0;
      rst_n = 1'b0;
      core_reset_edge_effects(cycle + 1);
      $display("[%0d] rst_n asserted on a command response, reset edge %0d", cycle, cycle + 1);
    end else if (core_release_request) begin
      core_release_request = 0;
      rst_n = 1'b1;
      core_release_edge = cycle + 1;
      $display("[%0d] rst_n released, release edge %0d", cycle, cycle + 1);
    end
  endfunction

  function automatic void port_checks();
    bit in_axi_reset;

    // Outputs that a false command would raise
    if (watch_on && sample_flush_valid) begin
      if (watch_flush_valid == 0) fail("flush_valid rose with no FLUSH command since the reset");
      watch_flush_valid++;
    end
    if (watch_on && sample_load_ready) begin
      if (watch_load_ready == 0) fail("load_ready rose with no LOAD command since the reset");
      watch_load_ready++;
    end

    // load_ready
    if (sample_load_ready && !(load_allow && cycle < load_allow_until)) begin
      fail("load_ready is high outside the LOAD phase");
    end
    if (sample_load_ready && !load_seen_high && load_allow && cycle < load_allow_until) begin
      load_seen_high = 1;
      load_must_from = cycle;
      load_effect_deadline = NEVER;
    end
    if (!sample_load_ready && cycle >= load_must_from && cycle < load_must_until) begin
      fail("load_ready dropped before the last beat of the load");
    end
    if (!load_seen_high && cycle >= load_effect_deadline) begin
      fail("LOAD did not open the load port within 8 clk cycles of its response");
      load_effect_deadline = NEVER;
    end

    // quad_ready
    if (sample_quad_ready && !(quad_allow && cycle >= quad_allow_from && cycle < quad_allow_until)) begin
      fail("quad_ready is high outside the BLEND phase");
    end
    in_axi_reset = axi_reset_edge != NEVER && cycle > axi_reset_edge && cycle <= axi_release_edge;
    if (sample_quad_ready && in_axi_reset) begin
      fail("quad_ready is high while aresetn is asserted");
    end
    if (quad_allow && cycle == quad_must_at && !sample_quad_ready) begin
      fail($sformatf("quad_ready is low in the first cycle of the BLEND phase (last load beat at edge %0d)",
                     load_last_edge));
      quad_late_from = cycle;
    end
    if (quad_late_from != NEVER && sample_quad_ready) begin
      $display("  quad_ready rose %0d cycles after the first cycle of the BLEND phase", cycle - quad_late_from);
      quad_late_from = NEVER;
    end
    if (quad_idle_check && quad_late_from == NEVER && quad_allow && cycle >= quad_must_at && cycle < quad_allow_until
        && !sample_quad_ready && !(axi_reset_edge != NEVER && cycle >= axi_reset_edge
                                   && cycle < axi_release_edge + 96)) begin
      if (blend_accepted < 4) begin
        fail($sformatf("quad_ready is low with %0d quads taken in this BLEND phase", blend_accepted));
      end else if (cycle - last_offer > 96) begin
        fail("quad_ready is low although no quad was offered for 96 cycles");
      end
    end

    // flush_valid
    if (sample_flush_valid && !(flush_allow && cycle < flush_allow_until)) begin
      fail("flush_valid is high outside the FLUSH phase");
    end

    // quad_ready stays low from the first flush beat to the next BLEND phase
    if (sample_flush_valid) flush_started = 1;
    if (sample_quad_ready && flush_started) begin
      fail("quad_ready is high after the first beat of the flush");
    end
  endfunction

  function automatic void quad_step();
    if (quad_stop_request) begin
      quad_stop_request = 0;
      quad_holding = 0;
      quad_end = quad_next;
    end
    if (!quad_holding) begin
      if (quad_next < quad_end && !chance(quad_gap)) begin
        quad_holding = 1;
        quad_data = quads[quad_next][155:0];
      end
    end
    quad_valid = quad_holding;
    if (quad_holding) begin
      last_offer = cycle;
    end
    if (quad_holding && sample_quad_ready) begin
      accept_edge[quad_next] = cycle + 1;
      quad_next++;
      blend_accepted++;
      quad_holding = 0;
    end
  endfunction

  // Offer the probe quad for exactly one cycle, counted from the cycle in
  // which bvalid of the FLUSH write is first high
  function automatic void probe_step();
    if (!probe_armed) return;
    if (probe_response_edge == NEVER && sample_bvalid && wr_pending == probe_write) begin
      probe_response_edge = cycle;
    end
    if (probe_response_edge != NEVER && cycle == probe_response_edge + probe_delay) begin
      probe_armed = 0;
      quad_valid = 1'b1;
      quad_data = quads[probe_quad][155:0];
      last_offer = cycle;
      if (sample_quad_ready) begin
        accept_edge[probe_quad] = cycle + 1;
      end
    end
  endfunction

  function automatic void timed_step();
    for (int i = 0; i < 4; i++) begin
      if (timed_edge[i] == cycle + 1) begin
        timed_edge[i] = NEVER;
        quad_valid = 1'b1;
        quad_data = quads[timed_quad[i]][155:0];
        last_offer = cycle;
        if (sample_quad_ready) begin
          accept_edge[timed_quad[i]] = cycle + 1;
        end
      end
    end
  endfunction

  function automatic void load_step();
    if (load_stop_request) begin
      load_stop_request = 0;
      load_holding = 0;
      load_active = 0;
    end
    if (!load_holding) begin
      if (load_active && load_beat < BEATS && !chance(load_gap)) begin
        load_holding = 1;
        load_data = tiles[load_tile * BEATS + load_beat];
      end
    end
    load_valid = load_holding;
    if (load_holding && sample_load_ready) begin
      load_holding = 0;
      load_beat++;
      if (load_beat == BEATS) begin
        load_active = 0;
        load_last_edge = cycle + 1;
        load_allow_until = cycle + 1;
        load_must_until = cycle + 1;
        // The phase becomes BLEND on the third edge after the last beat's edge.
        quad_allow = 1;
        quad_allow_until = NEVER;
        quad_allow_from = cycle + 1 + BLEND_OPEN_EDGES;
        quad_must_at = cycle + 1 + BLEND_OPEN_EDGES;
        quad_idle_check = 1;
        blend_accepted = 0;
        flush_started = 0;
      end
    end
  endfunction

  function automatic void flush_step();
    if (flush_stalled) begin
      if (!sample_flush_valid) begin
        fail("flush_valid dropped while flush_ready was low");
      end else if (sample_flush_data !== flush_held_data) begin
        fail("flush_data changed while flush_ready was low");
      end
    end
    flush_ready = flush_active ? chance(flush_ready_percent) : 1'b1;
    if (sample_flush_valid && flush_ready && flush_allow && cycle < flush_allow_until) begin
      if (!flush_active) begin
        fail("flush beat after the last beat of the tile");
      end else begin
        if (flush_beat == 0) begin
          flush_first_edge = cycle + 1;
        end
        flush_capture[flush_beat] = sample_flush_data;
        flush_beat++;
        if (flush_beat == BEATS) begin
          flush_active = 0;
          flush_last_edge = cycle + 1;
          flush_allow_until = cycle + 1;
        end
      end
    end
    flush_stalled = sample_flush_valid && !flush_ready;
    flush_held_data = sample_flush_data;
  endfunction

  function automatic void axi_step();
    longint next_edge;
    bit b_take;
    bit aw_take;
    bit w_take;
    bit r_take;
    bit ar_take;
    bit had_write;
    bit had_read;
    int slot;

    next_edge = cycle + 1;

    // Reset assertion and release happen on aclk edges
    if (axi_reset_request) begin
      axi_reset_request = 0;
      aresetn = 1'b0;
      axi_reset_edge = next_edge;
      axi_release_edge = NEVER;
      axi_reset_hold = 2;
      load_commands = 0;
      flush_commands = 0;
      $display("[%0d] aresetn asserted, reset edge %0d", cycle, next_edge);
    end else if (axi_release_request) begin
      axi_release_request = 0;
      aresetn = 1'b1;
      axi_release_edge = next_edge;
      $display("[%0d] aresetn released, release edge %0d", cycle, next_edge);
    end

    // Outputs stay low from the cycle after the reset next_edge to the release next_edge
    if (axi_reset_edge != NEVER && cycle > axi_reset_edge && cycle < axi_release_edge) begin
      if (sample_awready || sample_wready || sample_bvalid || sample_arready || sample_rvalid) begin
        fail($sformatf("AXI4-Lite handshake output high during aresetn (aw %0d w %0d b %0d ar %0d r %0d)",
                       sample_awready, sample_wready, sample_bvalid, sample_arready, sample_rvalid));
      end
    end

    // Write response
    if (b_stalled) begin
      if (!sample_bvalid) fail("s_axi_bvalid dropped before s_axi_bready");
      else if (sample_bresp !== b_held_resp) fail("s_axi_bresp changed while stalled");
    end
    if (sample_bvalid && wr_pending < 0 && !b_stalled) begin
      fail("s_axi_bvalid with no write outstanding");
    end
    if (sample_bvalid && wr_pending >= 0 && !wr_response_seen) begin
      wr_response_seen = 1;
      wr_response_edge[wr_pending % AXI_SLOTS] = cycle - 1;
    end
    s_axi_bready = chance(bready_percent);
    b_take = sample_bvalid && s_axi_bready;
    b_stalled = sample_bvalid && !s_axi_bready;
    b_held_resp = sample_bresp;

    // Read response
    if (r_stalled) begin
      if (!sample_rvalid) fail("s_axi_rvalid dropped before s_axi_rready");
      else if ({sample_rresp, sample_rdata} !== r_held) fail("s_axi_rdata or s_axi_rresp changed while stalled");
    end
    if (sample_rvalid && rd_pending < 0 && !r_stalled) begin
      fail("s_axi_rvalid with no read outstanding");
    end
    if (sample_rvalid && rd_pending >= 0 && !rd_response_seen) begin
      rd_response_seen = 1;
      rd_response_edge[rd_pending % AXI_SLOTS] = cycle - 1;
    end
    s_axi_rready = chance(rready_percent);
    r_take = sample_rvalid && s_axi_rready;
    r_stalled = sample_rvalid && !s_axi_rready;
    r_held = {sample_rresp, sample_rdata};

    // Master drops its valids once it has seen the reset for a while
    if (!aresetn && axi_reset_hold > 0) begin
      axi_reset_hold--;
    end else if (!aresetn) begin
      if (wr_presenting) begin
        wr_lost[wr_next % AXI_SLOTS] = 1;
        wr_next++;
        wr_presenting = 0;
      end
      if (rd_presenting) begin
        rd_lost[rd_next % AXI_SLOTS] = 1;
        rd_next++;
        rd_presenting = 0;
      end
    end

    // Write address and data
    if (!wr_presenting && aresetn && wr_next < wr_queued && next_edge > wr_hold_until) begin
      slot = wr_next % AXI_SLOTS;
      wr_presenting = 1;
      wr_aw_wait = wr_skew[slot] < 0 ? -wr_skew[slot] : 0;
      wr_w_wait = wr_skew[slot] > 0 ? wr_skew[slot] : 0;
      s_axi_awaddr = wr_address[slot];
      s_axi_wdata = wr_data[slot];
      s_axi_wstrb = wr_strobe[slot];
    end
    if (wr_presenting) begin
      s_axi_awvalid = wr_aw_wait == 0;
      s_axi_wvalid = wr_w_wait == 0;
      if (wr_aw_wait > 0) wr_aw_wait--;
      if (wr_w_wait > 0) wr_w_wait--;
    end else begin
      s_axi_awvalid = 1'b0;
      s_axi_wvalid = 1'b0;
    end
    aw_take = s_axi_awvalid && sample_awready;
    w_take = s_axi_wvalid && sample_wready;
    if (aw_take != w_take) begin
      fail($sformatf("write address and data taken on different edges (aw %0d w %0d)", aw_take, w_take));
    end

    // Read address
    if (!rd_presenting && aresetn && rd_next < rd_queued && next_edge > rd_hold_until) begin
      rd_presenting = 1;
      s_axi_araddr = rd_address[rd_next % AXI_SLOTS];
    end
    s_axi_arvalid = rd_presenting;
    ar_take = s_axi_arvalid && sample_arready;

    // Retire responses, then take new requests
    had_write = wr_pending >= 0;
    had_read = rd_pending >= 0;
    if (b_take && wr_pending >= 0) begin
      slot = wr_pending % AXI_SLOTS;
      wr_resp[slot] = sample_bresp;
      wr_done[slot] = 1;
      wr_pending = -1;
      if (wr_address[slot][11:2] == REG_CMD[11:2] && wr_strobe[slot][0] && sample_bresp == OKAY) begin
        if (wr_data[slot][1:0] == 2'b01) load_commands++;
        if (wr_data[slot][1:0] == 2'b10) flush_commands++;
      end
    end
    if (r_take && rd_pending >= 0) begin
      slot = rd_pending % AXI_SLOTS;
      rd_data[slot] = sample_rdata;
      rd_resp[slot] = sample_rresp;
      rd_done[slot] = 1;
      rd_pending = -1;
    end
    if (aw_take || w_take) begin
      if (had_write && !b_take) fail("write taken while a write response is pending");
      slot = wr_next % AXI_SLOTS;
      wr_take_edge[slot] = next_edge;
      wr_pending = wr_next;
      wr_response_seen = 0;
      wr_next++;
      wr_presenting = 0;
    end
    if (ar_take) begin
      if (had_read && !r_take) fail("read taken while a read response is pending");
      slot = rd_next % AXI_SLOTS;
      rd_take_edge[slot] = next_edge;
      rd_pending = rd_next;
      rd_response_seen = 0;
      rd_next++;
      rd_presenting = 0;
    end

    // A reset next_edge abandons every transaction in progress
    if (next_edge == axi_reset_edge) begin
      if (wr_pending >= 0) begin
        wr_lost[wr_pending % AXI_SLOTS] = 1;
        wr_pending = -1;
      end
      if (rd_pending >= 0) begin
        rd_lost[rd_pending % AXI_SLOTS] = 1;
        rd_pending = -1;
      end
      b_stalled = 0;
      r_stalled = 0;
    end
  endfunction

  always @(negedge clk) begin
    if (engine_on) begin
      sample_outputs();
      core_reset_step();
      port_checks();
      quad_step();
      probe_step();
      timed_step();
      load_step();
      flush_step();
      if (!aclk) begin
        axi_step();
      end
    end
  end

  // ---------------------------------------------------------------------
  // Waiting

  task automatic tick(int count = 1);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_until_cycle(longint target);
    while (cycle < target) @(posedge clk);
  endtask

  // ---------------------------------------------------------------------
  // AXI4-Lite requests

  task automatic write_post(input logic [11:0] address, input logic [31:0] data,
                            input logic [3:0] strobe, input int skew, output int id);
    int slot;
    @(posedge clk);
    id = wr_queued;
    slot = id % AXI_SLOTS;
    wr_address[slot] = address;
    wr_data[slot] = data;
    wr_strobe[slot] = strobe;
    wr_skew[slot] = skew;
    wr_done[slot] = 0;
    wr_lost[slot] = 0;
    wr_resp[slot] = 2'b11;
    wr_take_edge[slot] = NEVER;
    wr_response_edge[slot] = NEVER;
    wr_queued++;
  endtask

  task automatic write_wait(input int id, output logic [1:0] resp);
    int slot;
    int waited;
    slot = id % AXI_SLOTS;
    waited = 0;
    while (!wr_done[slot] && !wr_lost[slot]) begin
      @(posedge clk);
      waited++;
      if (waited > 4000) begin
        fail($sformatf("write to 0x%03h got no response", wr_address[slot]));
        resp = 2'b11;
        return;
      end
    end
    resp = wr_lost[slot] ? 2'b11 : wr_resp[slot];
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data,
                                input logic [3:0] strobe = 4'hF, input logic [1:0] expect_resp = OKAY);
    int id;
    logic [1:0] resp;
    write_post(address, data, strobe, 0, id);
    write_wait(id, resp);
    if (resp !== expect_resp) begin
      fail($sformatf("write 0x%08h to 0x%03h (strobe %b) answered %b, expected %b",
                     data, address, strobe, resp, expect_resp));
    end
  endtask

  task automatic read_post(input logic [11:0] address, output int id);
    int slot;
    @(posedge clk);
    id = rd_queued;
    slot = id % AXI_SLOTS;
    rd_address[slot] = address;
    rd_done[slot] = 0;
    rd_lost[slot] = 0;
    rd_resp[slot] = 2'b11;
    rd_take_edge[slot] = NEVER;
    rd_response_edge[slot] = NEVER;
    rd_queued++;
  endtask

  task automatic read_wait(input int id, output logic [31:0] data, output logic [1:0] resp);
    int slot;
    int waited;
    slot = id % AXI_SLOTS;
    waited = 0;
    while (!rd_done[slot] && !rd_lost[slot]) begin
      @(posedge clk);
      waited++;
      if (waited > 4000) begin
        fail($sformatf("read of 0x%03h got no response", rd_address[slot]));
        data = 0;
        resp = 2'b11;
        return;
      end
    end
    data = rd_data[slot];
    resp = rd_lost[slot] ? 2'b11 : rd_resp[slot];
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    int id;
    logic [1:0] resp;
    read_post(address, id);
    read_wait(id, data, resp);
    if (resp !== OKAY) begin
      fail($sformatf("read of 0x%03h answered %b", address, resp));
    end
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected,
                                 input logic [31:0] mask = 32'hFFFF_FFFF, input logic [1:0] expect_resp = OKAY);
    int id;
    logic [31:0] data;
    logic [1:0] resp;
    read_post(address, id);
    read_wait(id, data, resp);
    if (resp !== expect_resp) begin
      fail($sformatf("read of 0x%03h answered %b, expected %b", address, resp, expect_resp));
    end else if ((data & mask) !== (expected & mask)) begin
      fail($sformatf("read of 0x%03h gave 0x%08h, expected 0x%08h (mask 0x%08h)", address, data, expected, mask));
    end
  endtask

  task automatic expect_status(input int phase, input int busy = -1);
    logic [31:0] mask;
    logic [31:0] expected;
    mask = 32'hFFFF_FFFB;
    expected = phase;
    if (busy >= 0) begin
      mask = 32'hFFFF_FFFF;
      expected = expected | (busy << 2);
    end
    expect_register(REG_STATUS, expected, mask);
  endtask

  task automatic expect_error(input logic [31:0] expected);
    expect_register(REG_ERROR, expected);
  endtask

  task automatic clear_errors();
    write_register(REG_ERROR, 32'h3);
    expect_register(REG_ERROR, 32'h0);
  endtask

  // Wait until STATUS shows no quad queued or in flight
  task automatic wait_not_busy(input int limit = 2000);
    logic [31:0] data;
    longint start;
    start = cycle;
    do begin
      read_register(REG_STATUS, data);
      if (cycle - start > limit) begin
        fail("STATUS busy did not clear");
        return;
      end
    end while (data[2]);
  endtask

  // Program one blend state: control to the staging word, then commit with the constant
  task automatic program_state(input int n, input logic [31:0] control, input logic [31:0] constant);
    write_register(REG_BLEND_CTRL + 12'(8 * n), control);
    write_register(REG_BLEND_CONST + 12'(8 * n), constant);
  endtask

  task automatic check_state(input int n, input logic [31:0] control, input logic [31:0] constant);
    expect_register(REG_BLEND_CTRL + 12'(8 * n), control & 32'h000F_FFFF);
    expect_register(REG_BLEND_CONST + 12'(8 * n), constant);
  endtask

  // ---------------------------------------------------------------------
  // Commands, load, quads and flush

  function automatic void expect_load_open();
    load_allow = 1;
    load_allow_until = NEVER;
    load_must_from = NEVER;
    load_must_until = NEVER;
    load_seen_high = 0;
    load_effect_deadline = NEVER;
  endfunction

  task automatic command_load();
    int id;
    logic [1:0] resp;
    expect_load_open();
    write_post(REG_CMD, CMD_LOAD, 4'hF, 0, id);
    write_wait(id, resp);
    if (resp !== OKAY) fail($sformatf("LOAD command answered %b", resp));
    load_effect_deadline = wr_response_edge[id % AXI_SLOTS] + 8;
  endtask

  task automatic start_load(input int tile, input int gap);
    @(posedge clk);
    load_tile = tile;
    load_beat = 0;
    load_gap = gap;
    load_active = 1;
  endtask

  task automatic run_load(input int tile, input int gap);
    longint start;
    start_load(tile, gap);
    start = cycle;
    while (load_active) begin
      @(posedge clk);
      if (cycle - start > 20 * BEATS) begin
        fail($sformatf("load stalled at beat %0d", load_beat));
        load_stop_request = 1;
        tick(2);
        return;
      end
    end
    $display("[%0d] tile %0d loaded", cycle, tile);
  endtask

  task automatic command_flush(input int ready_percent);
    int id;
    logic [1:0] resp;
    flush_beat = 0;
    flush_first_edge = NEVER;
    flush_last_edge = NEVER;
    flush_ready_percent = ready_percent;
    flush_allow = 1;
    flush_allow_until = NEVER;
    quad_idle_check = 0;
    flush_active = 1;
    write_post(REG_CMD, CMD_FLUSH, 4'hF, 0, id);
    write_wait(id, resp);
    if (resp !== OKAY) fail($sformatf("FLUSH command answered %b", resp));
    if (quad_allow_until > wr_response_edge[id % AXI_SLOTS] + 8) begin
      quad_allow_until = wr_response_edge[id % AXI_SLOTS] + 8;
    end
  endtask

  task automatic wait_flush();
    longint start;
    start = cycle;
    while (flush_active) begin
      @(posedge clk);
      if (cycle - start > 40 * BEATS) begin
        fail($sformatf("flush stalled at beat %0d", flush_beat));
        flush_active = 0;
        return;
      end
    end
    $display("[%0d] tile flushed", cycle);
  endtask

  task automatic send_quads(input int first, input int count, input int gap);
    longint start;
    longint limit;
    @(posedge clk);
    quad_gap = gap;
    quad_next = first;
    quad_end = first + count;
    start = cycle;
    limit = 64 + count * (12 + gap);
    while (quad_next < quad_end) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("quad %0d was not taken", quad_next));
        quad_stop_request = 1;
        tick(2);
        return;
      end
    end
  endtask

  task automatic start_quads(input int first, input int count, input int gap);
    @(posedge clk);
    quad_gap = gap;
    quad_next = first;
    quad_end = first + count;
  endtask

  task automatic stop_quads();
    @(posedge clk);
    quad_stop_request = 1;
    tick(2);
  endtask

  // ---------------------------------------------------------------------
  // Tile comparison, one quad address at a time

  function automatic logic [575:0] record_of(input int address, input bit from_flush, input int tile);
    logic [575:0] record;
    logic [127:0] beat;
    int group;
    int half;
    group = address / 2;
    half = address % 2;
    beat = from_flush ? flush_capture[9 * group] : tiles[tile * BEATS + 9 * group];
    record[575:512] = beat[64 * half +: 64];
    for (int pixel = 0; pixel < 4; pixel++) begin
      beat = from_flush ? flush_capture[9 * group + 1 + 4 * half + pixel] : tiles[tile * BEATS + 9 * group + 1 + 4 * half + pixel];
      record[128 * pixel +: 128] = beat;
    end
    return record;
  endfunction

  function automatic string show_record(input logic [575:0] record);
    return $sformatf("pointer %016h colors %032h %032h %032h %032h", record[575:512],
                     record[127:0], record[255:128], record[383:256], record[511:384]);
  endfunction

  // Window quads: several outcomes are recorded, and the edge that took the quad picks one
  int window_count;
  int window_base;
  bit window_address [256];

  function automatic int window_word(int window, int field);
    return words[window_base + 6 * window + field];
  endfunction

  function automatic void compare_tile(input int expect_tile, input int first_quad, input int last_quad);
    int mismatches;
    logic [575:0] seen;
    logic [575:0] expected;
    for (int address = 0; address < 256; address++) begin
      window_address[address] = 0;
    end
    for (int window = 0; window < window_count; window++) begin
      if (window_word(window, 1) >= first_quad && window_word(window, 1) < last_quad) begin
        window_address[window_word(window, 0)] = 1;
      end
    end
    mismatches = 0;
    for (int address = 0; address < 256; address++) begin
      if (!window_address[address]) begin
        seen = record_of(address, 1, 0);
        expected = record_of(address, 0, expect_tile);
        if (seen !== expected) begin
          mismatches++;
          if (mismatches <= 3) begin
            $display("  quad address %0d seen     %s", address, show_record(seen));
            $display("  quad address %0d expected %s", address, show_record(expected));
          end
        end
      end
    end
    if (mismatches > 0) begin
      fail($sformatf("flushed tile differs from the model at %0d quad addresses", mismatches));
    end
    check_windows(first_quad, last_quad);
  endfunction

  // A kind 0 window quad uses the last state version whose commit handshake
  // came before the edge that took it. A kind 1 quad is applied exactly when taken.
  function automatic void check_windows(input int first_quad, input int last_quad);
    int chosen;
    int expected;
    int group;
    int kind;
    int quad;
    int versions;
    int counts [8];
    logic [575:0] seen;
    string summary;
    for (int v = 0; v < 8; v++) begin
      counts[v] = 0;
    end
    for (int window = 0; window < window_count; window++) begin
      quad = window_word(window, 1);
      if (quad < first_quad || quad >= last_quad) continue;
      versions = window_word(window, 3);
      kind = window_word(window, 4);
      group = window_word(window, 5);
      seen = record_of(window_word(window, 0), 1, 0);
      expected = 0;
      if (kind == 1) begin
        expected = accept_edge[quad] != NEVER ? 1 : 0;
      end else if (accept_edge[quad] == NEVER) begin
        fail($sformatf("window quad %0d was never taken", quad));
      end else begin
        for (int v = 1; v < versions; v++) begin
          if (commit_take_edge[8 * group + v] < accept_edge[quad]) expected = v;
        end
      end
      chosen = -1;
      for (int v = 0; v < versions; v++) begin
        if (chosen < 0 && seen === alts[window_word(window, 2) + v]) chosen = v;
      end
      if (chosen != expected) begin
        fail($sformatf("window quad %0d at address %0d, taken on edge %0d, matches version %0d, expected %0d",
                       quad, window_word(window, 0), accept_edge[quad], chosen, expected));
        $display("  seen %s", show_record(seen));
        for (int v = 0; v < versions; v++) begin
          $display("  v%0d   %s", v, show_record(alts[window_word(window, 2) + v]));
        end
      end else begin
        counts[chosen]++;
      end
    end
    summary = "";
    for (int v = 0; v < 8; v++) begin
      if (counts[v] > 0) summary = {summary, $sformatf(" v%0d:%0d", v, counts[v])};
    end
    if (summary != "") $display("[%0d] window quads by version:%s", cycle, summary);
  endfunction

  // ---------------------------------------------------------------------
  // Sessions: load, batches of quads under their blend states, flush

  int session_count;
  int session_table;
  int param_base;

  function automatic int session_word(int session, int index);
    return words[words[session_table + session] + index];
  endfunction

  function automatic int batch_offset(int session, int batch);
    return 4 + batch * 33;
  endfunction

  function automatic int session_quads(int session);
    int total;
    total = 0;
    for (int batch = 0; batch < session_word(session, 3); batch++) begin
      total += session_word(session, batch_offset(session, batch));
    end
    return total;
  endfunction

  function automatic int session_heavy(int session);
    int total;
    int first;
    first = session_word(session, 2);
    total = 0;
    for (int quad = first; quad < first + session_quads(session); quad++) begin
      total += quads[quad][156];
    end
    return total;
  endfunction

  task automatic program_batch(input int session, input int batch);
    int offset;
    offset = batch_offset(session, batch) + 1;
    for (int n = 0; n < 16; n++) begin
      program_state(n, session_word(session, offset + 2 * n), session_word(session, offset + 2 * n + 1));
    end
  endtask

  task automatic session_load(input int session, input int gap);
    $display("[%0d] session %0d: load tile %0d", cycle, session, session_word(session, 0));
    program_batch(session, 0);
    command_load();
    expect_register(REG_QUAD_COUNT, 0);
    expect_register(REG_HEAVY_COUNT, 0);
    run_load(session_word(session, 0), gap);
  endtask

  task automatic session_blend(input int session, input int gap);
    int quad;
    int count;
    quad = session_word(session, 2);
    for (int batch = 0; batch < session_word(session, 3); batch++) begin
      count = session_word(session, batch_offset(session, batch));
      if (batch > 0) begin
        wait_not_busy();
        program_batch(session, batch);
      end
      send_quads(quad, count, gap);
      quad += count;
    end
  endtask

  task automatic session_flush(input int session, input int ready_percent);
    int first;
    first = session_word(session, 2);
    wait_not_busy();
    expect_status(2, 0);
    expect_register(REG_QUAD_COUNT, session_quads(session));
    expect_register(REG_HEAVY_COUNT, session_heavy(session));
    command_flush(ready_percent);
    wait_flush();
    compare_tile(session_word(session, 1), first, first + session_quads(session));
    expect_status(0, 0);
  endtask

  task automatic run_session(input int session, input int quad_gap_percent, input int load_gap_percent,
                             input int flush_percent);
    session_load(session, load_gap_percent);
    session_blend(session, quad_gap_percent);
    session_flush(session, flush_percent);
  endtask

  // ---------------------------------------------------------------------
  // Rates: acceptance intervals with the queue full follow the issue
  // intervals of the quads a fixed number of places ahead

  function automatic int match_intervals(input int first, input int count, input int skip, input string label);
    int best_shift;
    int best_errors;
    int errors;
    longint interval;
    best_shift = -1;
    best_errors = count;
    for (int shift = 2; shift <= 8; shift++) begin
      errors = 0;
      for (int i = skip; i < count - 1; i++) begin
        interval = accept_edge[first + i + 1] - accept_edge[first + i];
        if (interval != longint'(quads[first + i - shift][163:160])) errors++;
      end
      if (errors < best_errors) begin
        best_errors = errors;
        best_shift = shift;
      end
    end
    if (best_errors != 0) begin
      fail($sformatf("%s: acceptance intervals differ from the issue rates at %0d places", label, best_errors));
      for (int i = skip; i < count - 1 && i < skip + 400; i++) begin
        interval = accept_edge[first + i + 1] - accept_edge[first + i];
        if (interval != longint'(quads[first + i - best_shift][163:160])) begin
          $display("  quad %0d taken %0d cycles after quad %0d, expected %0d (quad %0d %s, %0d places ahead)",
                   first + i + 1, interval, first + i, quads[first + i - best_shift][163:160],
                   first + i - best_shift, quads[first + i - best_shift][156] ? "heavy" : "light", best_shift);
          break;
        end
      end
      return -1;
    end
    $display("[%0d] %s: %0d intervals match the issue rates, %0d quads between port and issue",
             cycle, label, count - 1 - skip, best_shift);
    return best_shift;
  endfunction

  // ---------------------------------------------------------------------
  // Directed tile: one fragment in every pixel. A quad that covers whole
  // pixels blends those fragments in place, so the pointer words never change
  // and the expected colors follow from the blend arithmetic alone.

  int directed_next;
  logic [31:0] directed_colors [256][4];

  function automatic int unsigned mul255(input int unsigned x, input int unsigned f);
    int unsigned t;
    t = x * f + 128;
    return (t + (t >> 8)) >> 8;
  endfunction

  function automatic int unsigned blend_factor(input logic [3:0] code, input int channel, input logic [31:0] source,
                                               input logic [31:0] target, input logic [31:0] constant);
    int unsigned s;
    int unsigned d;
    int unsigned k;
    int unsigned sa;
    int unsigned da;
    int unsigned ka;
    s = source[8 * channel +: 8];
    d = target[8 * channel +: 8];
    k = constant[8 * channel +: 8];
    sa = source[31:24];
    da = target[31:24];
    ka = constant[31:24];
    case (code)
      4'd0: return 0;
      4'd1: return 255;
      4'd2: return s;
      4'd3: return 255 - s;
      4'd4: return sa;
      4'd5: return 255 - sa;
      4'd6: return d;
      4'd7: return 255 - d;
      4'd8: return da;
      4'd9: return 255 - da;
      4'd10: return k;
      4'd11: return 255 - k;
      4'd12: return ka;
      4'd13: return 255 - ka;
      4'd14: return channel == 3 ? 255 : (sa < 255 - da ? sa : 255 - da);
      default: return 0;
    endcase
  endfunction

  function automatic logic [31:0] blend_color(input logic [31:0] source, input logic [31:0] target,
                                              input logic [31:0] control, input logic [31:0] constant);
    logic [31:0] result;
    int unsigned s;
    int unsigned d;
    int unsigned source_term;
    int unsigned target_term;
    int unsigned value;
    logic [1:0] operation;
    for (int channel = 0; channel < 4; channel++) begin
      s = source[8 * channel +: 8];
      d = target[8 * channel +: 8];
      source_term = mul255(s, blend_factor(channel == 3 ? control[11:8] : control[3:0], channel, source, target,
                                           constant));
      target_term = mul255(d, blend_factor(channel == 3 ? control[15:12] : control[7:4], channel, source, target,
                                           constant));
      operation = channel == 3 ? control[19:18] : control[17:16];
      case (operation)
        2'd0: value = source_term + target_term > 255 ? 255 : source_term + target_term;
        2'd1: value = source_term > target_term ? source_term - target_term : 0;
        2'd2: value = s < d ? s : d;
        default: value = s > d ? s : d;
      endcase
      result[8 * channel +: 8] = value[7:0];
    end
    return result;
  endfunction

  function automatic logic [31:0] directed_base(input int address, input int pixel);
    return (32'h0B16_2C37 * (address + 1) + 32'h1D0E_0F07 * pixel) & 32'h3F3F_3F3F;
  endfunction

  // Write the directed tile into its slot and reset the expected colors
  function automatic void directed_reset();
    int address;
    for (int group = 0; group < 128; group++) begin
      tiles[DIRECTED_TILE * BEATS + 9 * group] = {SINGLE_POINTERS, SINGLE_POINTERS};
      for (int half = 0; half < 2; half++) begin
        address = 2 * group + half;
        for (int pixel = 0; pixel < 4; pixel++) begin
          directed_colors[address][pixel] = directed_base(address, pixel);
          tiles[DIRECTED_TILE * BEATS + 9 * group + 1 + 4 * half + pixel] = {96'd0, directed_base(address, pixel)};
        end
      end
    end
  endfunction

  // Make a light quad that covers all 16 samples of one address
  function automatic int directed_quad(input int address, input int state);
    int index;
    logic [155:0] quad;
    index = directed_next;
    directed_next++;
    if (directed_next > QUAD_SLOTS) begin
      $display("ERROR: directed quads overrun the quad slots");
      $display("BENCH FAIL (bench)");
      $finish;
    end
    quad = '0;
    for (int pixel = 0; pixel < 4; pixel++) begin
      quad[32 * pixel +: 32] = (32'h0305_0709 * (index + 1) + 32'h0B0D_1113 * pixel) & 32'h1F1F_1F1F;
    end
    quad[143:128] = 16'hFFFF;
    quad[151:144] = 8'(address);
    quad[155:152] = 4'(state);
    quads[index] = {8'd0, quad};
    accept_edge[index] = NEVER;
    return index;
  endfunction

  function automatic void directed_apply(input int index, input logic [31:0] control, input logic [31:0] constant);
    int address;
    address = quads[index][151:144];
    for (int pixel = 0; pixel < 4; pixel++) begin
      directed_colors[address][pixel] = blend_color(quads[index][32 * pixel +: 32], directed_colors[address][pixel],
                                                    control, constant);
    end
  endfunction

  function automatic void directed_compare(input string label);
    int mismatches;
    logic [575:0] seen;
    logic [575:0] expected;
    mismatches = 0;
    for (int address = 0; address < 256; address++) begin
      seen = record_of(address, 1, 0);
      expected[575:512] = SINGLE_POINTERS;
      for (int pixel = 0; pixel < 4; pixel++) begin
        expected[128 * pixel +: 128] = {96'd0, directed_colors[address][pixel]};
      end
      if (seen !== expected) begin
        mismatches++;
        if (mismatches <= 3) begin
          $display("  quad address 0x%02h seen     %s", address, show_record(seen));
          $display("  quad address 0x%02h expected %s", address, show_record(expected));
        end
      end
    end
    if (mismatches > 0) begin
      fail($sformatf("%s: flushed tile differs from the expected colors at %0d quad addresses", label, mismatches));
    end else begin
      $display("[%0d] %s: flushed tile matches", cycle, label);
    end
  endfunction

  task automatic directed_load();
    directed_reset();
    command_load();
    run_load(DIRECTED_TILE, 0);
  endtask

  task automatic directed_flush(input string label);
    wait_not_busy();
    expect_status(2, 0);
    command_flush(100);
    wait_flush();
    directed_compare(label);
    expect_status(0, 0);
  endtask

  task automatic wait_quads(input int limit);
    longint start;
    start = cycle;
    while (quad_next < quad_end) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("quad %0d was not taken", quad_next));
        quad_stop_request = 1;
        tick(2);
        return;
      end
    end
  endtask

  // Assert aresetn on the next aclk edge and hold it for a number of aclk cycles
  task automatic axi_reset_pulse(input int hold);
    @(posedge clk);
    axi_reset_request = 1;
    while (axi_reset_request) tick();
    tick(2 * hold);
    axi_release_request = 1;
    while (axi_release_request) tick();
  endtask

  // ---------------------------------------------------------------------
  // Tests

  task automatic test_workload();
    int first;
    int light_count;
    int stream_first;
    int stream_count;
    int shift;
    int window_first;
    int window_last;
    longint longest;
    longint interval;
    real quad_cycles;

    first = session_word(0, 2);
    light_count = words[param_base + 0];
    stream_first = words[param_base + 1];
    stream_count = words[param_base + 2];

    session_load(0, 0);
    send_quads(first, session_quads(0), 0);
    shift = match_intervals(first, session_quads(0), 10, "workload");

    // Cycles per quad in the steady window of the light stream
    window_first = first + 16;
    window_last = first + light_count - 16;
    quad_cycles = real'(accept_edge[window_last] - accept_edge[window_first]) / real'(window_last - window_first);
    $display("FIGURE quad_cycles %0.2f", quad_cycles);
    if (quad_cycles != 2.0) begin
      fail($sformatf("light quads are taken every %0.2f cycles, expected 2", quad_cycles));
    end

    // Read-modify-write intervals of the same-address stream, queue full
    longest = 0;
    if (shift > 0) begin
      for (int i = stream_first + shift + 1; i < stream_first + stream_count - 1; i++) begin
        interval = accept_edge[i + 1] - accept_edge[i];
        if (interval > longest) longest = interval;
        if (quads[i - shift][156] && interval != 10) begin
          fail($sformatf("quad %0d taken %0d cycles after the heavy quad ahead, expected 10", i + 1, interval));
        end
        if (!quads[i - shift][156] && interval != 8) begin
          fail($sformatf("quad %0d taken %0d cycles after the light quad ahead, expected 8", i + 1, interval));
        end
      end
    end
    $display("FIGURE rmw_cycles %0d", longest);
    if (longest != 10) begin
      fail($sformatf("longest read-modify-write interval is %0d cycles, expected 10", longest));
    end

    session_flush(0, 100);
  endtask

  task automatic test_rates();
    int first;
    int segments;
    int segment_first;
    int segment_count;
    real average;
    first = session_word(0, 2);
    session_load(0, 0);
    send_quads(first, session_quads(0), 0);
    void'(match_intervals(first, session_quads(0), 10, "rates"));
    segments = words[param_base];
    for (int segment = 0; segment < segments; segment++) begin
      segment_first = words[param_base + 1 + 2 * segment];
      segment_count = words[param_base + 2 + 2 * segment];
      average = real'(accept_edge[segment_first + segment_count - 1] - accept_edge[segment_first + 8])
                / real'(segment_count - 9);
      $display("[%0d] segment %0d: quads %0d to %0d, %0.2f cycles per quad", cycle, segment, segment_first,
               segment_first + segment_count - 1, average);
    end
    session_flush(0, 100);
    for (int session = 1; session < session_count; session++) begin
      run_session(session, 10 * session, 5, 70);
    end
  endtask

  task automatic test_pointer();
    for (int session = 0; session < session_count; session++) begin
      session_load(session, session == 0 ? 30 : 0);
      tick(16);
      expect_error(words[param_base + session] ? POINTER_ERROR : 32'h0);
      if (session == 0) begin
        // Clear by writing one only
        write_register(REG_ERROR, 32'h0);
        expect_error(POINTER_ERROR);
        write_register(REG_ERROR, 32'hFFFF_FFFE);
        expect_error(POINTER_ERROR);
        write_register(REG_ERROR, 32'h1, 4'b1110);
        expect_error(POINTER_ERROR);
        write_register(REG_ERROR, 32'h1, 4'b0001);
        expect_error(32'h0);
      end else begin
        clear_errors();
      end
      session_blend(session, 0);
      session_flush(session, session == 0 ? 40 : 100);
      expect_error(32'h0);
    end
  endtask

  task automatic test_fold();
    run_session(0, 0, 0, 100);
  endtask

  task automatic test_random();
    int gap;
    for (int session = 0; session < session_count; session++) begin
      bready_percent = 40 + random32() % 61;
      rready_percent = 40 + random32() % 61;
      gap = session == 0 ? 0 : random32() % 60;
      run_session(session, gap, random32() % 40, 20 + random32() % 81);
    end
  endtask

  // FLUSH into an empty pipeline, one quad to address 0 offered 0 to 10 cycles
  // after the FLUSH response, one short session for each delay
  task automatic flush_sweep(input int session);
    int first;
    int quad;
    int id;
    longint response_edge;
    string taken;

    first = session_word(session, 2);
    taken = "";
    $display("[%0d] FLUSH sweep: %0d delays, tile %0d", cycle, session_quads(session), session_word(session, 0));
    program_batch(session, 0);
    for (int delay = 0; delay < session_quads(session); delay++) begin
      quad = first + delay;
      command_load();
      run_load(session_word(session, 0), 0);
      wait_until_cycle(quad_must_at + 1);
      expect_status(2, 0);

      // Arm the probe for the next write, then FLUSH
      probe_write = wr_queued;
      probe_delay = delay;
      probe_quad = quad;
      probe_response_edge = NEVER;
      probe_armed = 1;
      command_flush(100);
      id = probe_write;
      response_edge = wr_response_edge[id % AXI_SLOTS];
      if (probe_response_edge != response_edge) begin
        fail($sformatf("FLUSH response seen at edge %0d by the probe and %0d by the master",
                       probe_response_edge, response_edge));
      end
      wait_flush();
      if (probe_armed) fail($sformatf("probe quad for delay %0d was never offered", delay));

      if (accept_edge[quad] != NEVER) begin
        $display("[%0d] delay %0d: quad %0d taken on edge %0d, %0d after the FLUSH response, first flush beat on edge %0d",
                 cycle, delay, quad, accept_edge[quad], accept_edge[quad] - response_edge,
                 flush_first_edge);
        taken = {taken, $sformatf(" %0d", delay)};
      end else begin
        $display("[%0d] delay %0d: quad %0d refused, first flush beat on edge %0d", cycle, delay, quad,
                 flush_first_edge);
      end
      compare_tile(session_word(session, 1), quad, quad + 1);
      expect_register(REG_QUAD_COUNT, accept_edge[quad] != NEVER ? 1 : 0);
      expect_status(0, 0);
    end
    $display("[%0d] FLUSH sweep done, quad taken at delays:%s", cycle, taken == "" ? " none" : taken);
  endtask

  // Commands in every phase, back to back
  task automatic bad_command(input logic [31:0] data, input logic [3:0] strobe = 4'hF);
    write_register(REG_CMD, data, strobe);
    tick(16);
    expect_error(COMMAND_ERROR);
    clear_errors();
  endtask

  task automatic test_commands();
    int first;
    int id_first;
    int id_second;
    logic [1:0] resp;
    int count;
    int heavy;
    logic [31:0] data;

    // IDLE: only LOAD is legal
    expect_status(0, 0);
    expect_error(0);
    bad_command(CMD_FLUSH);
    bad_command(32'h3);
    bad_command(32'hFFFF_FFFE);
    write_register(REG_CMD, CMD_LOAD, 4'b1110);
    write_register(REG_CMD, 32'h0);
    write_register(REG_CMD, 32'h0000_0100);
    tick(16);
    expect_status(0, 0);
    expect_error(0);
    expect_register(REG_CMD, 0);

    // LOAD twice back to back: the second meets the LOAD phase
    program_batch(0, 0);
    expect_load_open();
    write_post(REG_CMD, CMD_LOAD, 4'hF, 2, id_first);
    write_post(REG_CMD, CMD_LOAD, 4'hF, -1, id_second);
    write_wait(id_first, resp);
    if (resp !== OKAY) fail("first LOAD answered an error");
    load_effect_deadline = wr_response_edge[id_first % AXI_SLOTS] + 8;
    write_wait(id_second, resp);
    if (resp !== OKAY) fail("second LOAD answered an error");
    tick(16);
    expect_status(1, 0);
    expect_error(COMMAND_ERROR);
    clear_errors();

    // LOAD: FLUSH and LOAD are errors, before and during the load
    bad_command(CMD_FLUSH);
    fork
      run_load(session_word(0, 0), 50);
      begin
        tick(300);
        bad_command(CMD_LOAD);
        bad_command(CMD_FLUSH);
        expect_status(1, 0);
      end
    join
    tick(4);
    expect_status(2, 0);

    // BLEND: LOAD is an error; each quad counts once
    bad_command(CMD_LOAD);
    first = session_word(0, 2);
    count = 0;
    heavy = 0;
    for (int i = 0; i < 6; i++) begin
      tick(i % 3);
      send_quads(first + i, 1, 0);
      count++;
      heavy += quads[first + i][156];
      wait_not_busy();
      expect_register(REG_QUAD_COUNT, count);
      expect_register(REG_HEAVY_COUNT, heavy);
    end

    // Busy while a same-address stream is queued
    start_quads(first + 6, 8, 0);
    tick(8);
    expect_status(2, 1);
    while (quad_next < quad_end) tick();
    wait_not_busy();
    count += 8;
    for (int i = 6; i < 14; i++) heavy += quads[first + i][156];
    expect_register(REG_QUAD_COUNT, count);
    expect_register(REG_HEAVY_COUNT, heavy);

    // FLUSH with quads still arriving, then FLUSH again back to back
    start_quads(first + 14, session_quads(0) - 14, 0);
    tick(20);
    flush_beat = 0;
    flush_first_edge = NEVER;
    flush_ready_percent = 0;
    flush_allow = 1;
    flush_allow_until = NEVER;
    quad_idle_check = 0;
    flush_active = 1;
    write_post(REG_CMD, CMD_FLUSH, 4'hF, 0, id_first);
    write_post(REG_CMD, CMD_FLUSH, 4'hF, 0, id_second);
    write_wait(id_first, resp);
    if (resp !== OKAY) fail("FLUSH answered an error");
    if (quad_allow_until > wr_response_edge[id_first % AXI_SLOTS] + 8) begin
      quad_allow_until = wr_response_edge[id_first % AXI_SLOTS] + 8;
    end
    write_wait(id_second, resp);
    wait_until_cycle(wr_response_edge[id_first % AXI_SLOTS] + 10);
    stop_quads();
    $display("[%0d] %0d quads taken around the FLUSH command", cycle, quad_next - (first + 14));
    tick(16);
    expect_error(COMMAND_ERROR);
    clear_errors();

    // FLUSH: LOAD and FLUSH are errors while beats are held back
    expect_status(3);
    bad_command(CMD_LOAD);
    bad_command(CMD_FLUSH);
    expect_status(3);
    flush_ready_percent = 60;
    wait_flush();
    compare_tile(session_word(0, 1), first, first + session_quads(0));
    expect_status(0, 0);

    // IDLE again: LOAD and FLUSH back to back
    program_batch(1, 0);
    expect_load_open();
    write_post(REG_CMD, CMD_LOAD, 4'hF, 0, id_first);
    write_post(REG_CMD, CMD_FLUSH, 4'hF, 0, id_second);
    write_wait(id_first, resp);
    load_effect_deadline = wr_response_edge[id_first % AXI_SLOTS] + 8;
    write_wait(id_second, resp);
    tick(16);
    expect_error(COMMAND_ERROR);
    clear_errors();
    expect_register(REG_QUAD_COUNT, 0);
    expect_register(REG_HEAVY_COUNT, 0);
    run_load(session_word(1, 0), 0);
    session_blend(1, 20);
    session_flush(1, 100);

    flush_sweep(words[param_base]);
    read_register(REG_ERROR, data);
    if (data !== 0) fail($sformatf("ERROR reads 0x%08h at the end", data));
  endtask

  // Blend-state registers and rewrites with quads in flight
  task automatic commit_writer(input int first_commit, input int commits);
    int id_control;
    int id_constant;
    logic [1:0] resp;
    int offset;
    int group;
    int version;
    for (int commit = first_commit; commit < first_commit + commits; commit++) begin
      offset = param_base + 8 + 6 * commit;
      while (quad_next < words[offset]) tick();
      group = words[offset + 4];
      version = words[offset + 5];
      write_post(REG_BLEND_CTRL + 12'(8 * words[offset + 1]), words[offset + 2], 4'hF, 0, id_control);
      write_post(REG_BLEND_CONST + 12'(8 * words[offset + 1]), words[offset + 3], 4'hF, 0, id_constant);
      write_wait(id_control, resp);
      write_wait(id_constant, resp);
      commit_take_edge[8 * group + version] = wr_take_edge[id_constant % AXI_SLOTS];
      $display("[%0d] state %0d version %0d committed on edge %0d, response edge %0d", cycle, words[offset + 1],
               version, commit_take_edge[8 * group + version], wr_response_edge[id_constant % AXI_SLOTS]);
    end
  endtask

  task automatic test_states();
    logic [31:0] staging;
    logic [31:0] value;
    int first;
    int count;
    int commits;
    int id_write;
    int id_read;
    logic [1:0] resp;
    logic [31:0] data;

    // Reset values
    for (int n = 0; n < 16; n++) begin
      check_state(n, 32'h101, 32'h0);
    end

    // The staging word is shared and only a constant write commits it
    write_register(REG_BLEND_CTRL + 12'h010, 32'h000A_5C3E);
    expect_register(REG_BLEND_CTRL + 12'h010, 32'h101);
    write_register(REG_BLEND_CONST + 12'h028, 32'hC0FF_EE11);
    check_state(5, 32'h000A_5C3E, 32'hC0FF_EE11);
    check_state(2, 32'h101, 32'h0);
    write_register(REG_BLEND_CONST + 12'h030, 32'h1234_5678);
    check_state(6, 32'h000A_5C3E, 32'h1234_5678);

    // Unused control bits read zero
    program_state(7, 32'hFFFF_FFFF, 32'hFFFF_FFFF);
    check_state(7, 32'h000F_FFFF, 32'hFFFF_FFFF);

    // Byte strobes on the staging word and on the constant
    staging = 32'h000F_FFFF;
    for (int strobe = 0; strobe < 16; strobe++) begin
      value = 32'h0003_0000 | (strobe * 32'h0000_0111);
      write_register(REG_BLEND_CTRL + 12'h040, value, 4'(strobe));
      for (int b = 0; b < 4; b++) begin
        if (strobe[b]) staging[8 * b +: 8] = value[8 * b +: 8];
      end
      write_register(REG_BLEND_CONST + 12'h040, 32'hA5A5_0000 | strobe, 4'hF);
      check_state(8, staging, 32'hA5A5_0000 | strobe);
    end
    data = 32'h0;
    for (int strobe = 1; strobe < 16; strobe++) begin
      value = 32'h1122_3344 * strobe;
      write_register(REG_BLEND_CONST + 12'h048, value, 4'(strobe));
      for (int b = 0; b < 4; b++) begin
        if (strobe[b]) data[8 * b +: 8] = value[8 * b +: 8];
      end
      expect_register(REG_BLEND_CONST + 12'h048, data);
      expect_register(REG_BLEND_CTRL + 12'h048, staging & 32'h000F_FFFF);
    end

    // A read and a write that meet may be ordered either way
    write_register(REG_BLEND_CONST + 12'h018, 32'h0BAD_F00D);
    write_post(REG_BLEND_CONST + 12'h018, 32'h600D_CAFE, 4'hF, 0, id_write);
    read_post(REG_BLEND_CONST + 12'h018, id_read);
    write_wait(id_write, resp);
    read_wait(id_read, data, resp);
    if (data !== 32'h0BAD_F00D && data !== 32'h600D_CAFE) begin
      fail($sformatf("read meeting a write gave 0x%08h", data));
    end
    expect_register(REG_BLEND_CONST + 12'h018, 32'h600D_CAFE);

    state_rewrite_copy();

    // Rewrites with quads queued and in flight
    first = session_word(0, 2);
    count = session_quads(0);
    commits = words[param_base];
    session_load(0, 0);
    fork
      send_quads(first, count, words[param_base + 1]);
      commit_writer(0, commits);
    join
    session_flush(0, 100);
  endtask

  // Registers, decode and responses
  task automatic test_axi();
    logic [11:0] unmapped [16];
    int id_write;
    int id_read;
    logic [1:0] resp;
    logic [31:0] data;

    expect_register(REG_ID, 32'h4352_0000 + LANES);
    expect_register(REG_ID | 12'h3, 32'h4352_0000 + LANES);
    expect_register(REG_CMD, 32'h0);
    expect_status(0, 0);
    expect_error(32'h0);
    expect_register(REG_QUAD_COUNT, 32'h0);
    expect_register(REG_HEAVY_COUNT, 32'h0);

    // Read-only registers ignore writes
    write_register(REG_ID, 32'hFFFF_FFFF);
    write_register(REG_STATUS, 32'hFFFF_FFFF);
    write_register(REG_QUAD_COUNT, 32'hFFFF_FFFF);
    write_register(REG_HEAVY_COUNT, 32'hFFFF_FFFF);
    expect_register(REG_ID, 32'h4352_0000 + LANES);
    expect_status(0, 0);
    expect_register(REG_QUAD_COUNT, 32'h0);
    expect_register(REG_HEAVY_COUNT, 32'h0);

    // Every state and its decode, through aliases of bits 1:0
    for (int n = 0; n < 16; n++) begin
      program_state(n, 32'h0005_0000 ^ (n * 32'h0000_1357), 32'h1000_0001 * (n + 1));
    end
    for (int n = 0; n < 16; n++) begin
      expect_register(REG_BLEND_CTRL + 12'(8 * n) + 12'(n % 4), (32'h0005_0000 ^ (n * 32'h0000_1357)) & 32'h000F_FFFF);
      expect_register(REG_BLEND_CONST + 12'(8 * n) + 12'(3 - n % 4), 32'h1000_0001 * (n + 1));
    end
    write_register(REG_BLEND_CTRL + 12'h002, 32'h0000_0202);
    write_register(REG_BLEND_CONST + 12'h003, 32'h0000_0042);
    check_state(0, 32'h0000_0202, 32'h0000_0042);

    // Unmapped addresses read zero, ignore writes and answer SLVERR
    unmapped[0] = 12'h018;
    unmapped[1] = 12'h01C;
    unmapped[2] = 12'h020;
    unmapped[3] = 12'h040;
    unmapped[4] = 12'h080;
    unmapped[5] = 12'h0FC;
    unmapped[6] = 12'h180;
    unmapped[7] = 12'h184;
    unmapped[8] = 12'h1F8;
    unmapped[9] = 12'h200;
    unmapped[10] = 12'h300;
    unmapped[11] = 12'h400;
    unmapped[12] = 12'h800;
    unmapped[13] = 12'h900;
    unmapped[14] = 12'h904;
    unmapped[15] = 12'hFFC;
    for (int i = 0; i < 16; i++) begin
      write_register(unmapped[i], 32'hDEAD_0000 + i, 4'hF, SLVERR);
      expect_register(unmapped[i], 32'h0, 32'hFFFF_FFFF, SLVERR);
      expect_register(unmapped[i] | 12'h2, 32'h0, 32'hFFFF_FFFF, SLVERR);
    end
    write_register(12'h804, CMD_LOAD, 4'hF, SLVERR);
    write_register(12'h80C, 32'h3, 4'hF, SLVERR);
    tick(16);
    expect_status(0, 0);
    expect_error(32'h0);
    for (int n = 0; n < 16; n++) begin
      if (n == 0) check_state(0, 32'h0000_0202, 32'h0000_0042);
      else check_state(n, 32'h0005_0000 ^ (n * 32'h0000_1357), 32'h1000_0001 * (n + 1));
    end

    // W1C on ERROR, bit by bit
    write_register(REG_CMD, CMD_FLUSH);
    tick(16);
    expect_error(COMMAND_ERROR);
    write_register(REG_ERROR, 32'h1);
    expect_error(COMMAND_ERROR);
    write_register(REG_ERROR, 32'h2, 4'b1110);
    expect_error(COMMAND_ERROR);
    write_register(REG_ERROR, 32'hFFFF_FFFD);
    expect_error(COMMAND_ERROR);
    write_register(REG_ERROR, 32'h2, 4'b0001);
    expect_error(32'h0);

    // Write address before data, data before address, and back-pressure
    bready_percent = 30;
    rready_percent = 30;
    for (int skew = -3; skew <= 3; skew++) begin
      write_post(REG_BLEND_CTRL + 12'h078, 32'h0000_1000 + skew + 3, 4'hF, skew, id_write);
      write_wait(id_write, resp);
      if (resp !== OKAY) fail($sformatf("write with skew %0d answered %b", skew, resp));
      write_post(REG_BLEND_CONST + 12'h078, 32'h7700_0000 + skew + 3, 4'hF, -skew, id_write);
      write_wait(id_write, resp);
      if (resp !== OKAY) fail($sformatf("write with skew %0d answered %b", -skew, resp));
      check_state(15, 32'h0000_1000 + skew + 3, 32'h7700_0000 + skew + 3);
    end

    // Requests queued back to back, reads and writes together
    for (int i = 0; i < 8; i++) begin
      write_post(REG_BLEND_CONST + 12'(8 * i), 32'h0F0F_0000 + i, 4'hF, 0, id_write);
      read_post(REG_ID, id_read);
    end
    write_wait(id_write, resp);
    read_wait(id_read, data, resp);
    for (int i = 0; i < 8; i++) begin
      if (wr_resp[(id_write - 7 + i) % AXI_SLOTS] !== OKAY) fail("queued write answered an error");
      if (rd_data[(id_read - 7 + i) % AXI_SLOTS] !== 32'h4352_0000 + LANES) fail("queued read of ID gave a wrong value");
      expect_register(REG_BLEND_CONST + 12'(8 * i), 32'h0F0F_0000 + i);
    end
    for (int i = 0; i < 4; i++) begin
      write_post(12'h3F0, 32'h1, 4'hF, 0, id_write);
      read_post(12'h3F0, id_read);
      write_post(REG_ERROR, 32'h3, 4'hF, 0, id_write);
      read_post(REG_CMD, id_read);
    end
    write_wait(id_write, resp);
    read_wait(id_read, data, resp);
    for (int i = 0; i < 4; i++) begin
      if (wr_resp[(id_write - 7 + 2 * i) % AXI_SLOTS] !== SLVERR) fail("queued unmapped write answered OKAY");
      if (rd_resp[(id_read - 7 + 2 * i) % AXI_SLOTS] !== SLVERR) fail("queued unmapped read answered OKAY");
      if (wr_resp[(id_write - 6 + 2 * i) % AXI_SLOTS] !== OKAY) fail("queued ERROR write answered an error");
      if (rd_resp[(id_read - 6 + 2 * i) % AXI_SLOTS] !== OKAY) fail("queued CMD read answered an error");
      if (rd_data[(id_read - 6 + 2 * i) % AXI_SLOTS] !== 0) fail("CMD read nonzero");
    end
    bready_percent = 100;
    rready_percent = 100;

    // One short session to show the states in use
    run_session(0, 0, 0, 100);
  endtask

  // STATUS reads during and after a core reset
  bit status_poll_on;
  int status_polls;

  task automatic status_poller();
    int id;
    logic [31:0] data;
    logic [1:0] resp;
    longint early;
    longint late;
    status_polls = 0;
    while (status_poll_on) begin
      read_post(REG_STATUS, id);
      read_wait(id, data, resp);
      status_polls++;
      early = rd_take_edge[id % AXI_SLOTS];
      late = rd_response_edge[id % AXI_SLOTS];
      if (resp !== OKAY) fail("STATUS read answered an error during core reset");
      if (early >= core_reset_edge + 4 && late <= core_release_edge) begin
        if (data[3] !== 1'b1 || data[1:0] !== 2'd0) begin
          fail($sformatf("STATUS reads 0x%08h inside the core reset, expected phase 0 and bit 3", data));
        end
      end
      if (early > core_release_edge + 4 && data[3] !== 1'b0) begin
        fail($sformatf("STATUS reads 0x%08h more than two aclk cycles after the release next_edge", data));
      end
      if (late < core_reset_edge && data[3] !== 1'b0) begin
        fail($sformatf("STATUS reads 0x%08h before the core reset next_edge", data));
      end
      if (data[3] && data[1:0] !== 2'd0) begin
        fail($sformatf("STATUS reads 0x%08h: core in reset with a phase other than IDLE", data));
      end
    end
  endtask

  task automatic core_reset(input int hold);
    int id_load;
    int id_count;
    logic [1:0] resp;
    logic [31:0] data;
    longint release_edge;
    status_poll_on = 1;
    fork
      status_poller();
    join_none
    @(posedge clk);
    core_reset_request = 1;
    while (core_reset_request) tick();

    // Hold the valids through the reset next_edge, then drop every stream
    tick(3);
    quad_stop_request = 1;
    load_stop_request = 1;
    flush_active = 0;
    tick(hold);
    core_release_request = 1;
    while (core_release_request) tick();
    release_edge = core_release_edge;

    // Access in the first aclk cycle after the release
    expect_load_open();
    wr_hold_until = release_edge;
    rd_hold_until = release_edge;
    status_poll_on = 0;
    $display("[%0d] STATUS read %0d times around the core reset", cycle, status_polls);
    write_post(REG_CMD, CMD_LOAD, 4'hF, 0, id_load);
    read_post(REG_QUAD_COUNT, id_count);
    write_wait(id_load, resp);
    if (resp === SLVERR) begin
      if (wr_take_edge[id_load % AXI_SLOTS] > release_edge + 4) begin
        fail("LOAD answered SLVERR more than two aclk cycles after the release next_edge");
      end
      $display("[%0d] LOAD in the first cycle after release answered SLVERR, core still in reset", cycle);
      tick(24);
      if (load_seen_high) fail("a LOAD answered SLVERR opened the load port");
      expect_status(0);
      command_load();
    end else if (resp === OKAY) begin
      $display("[%0d] LOAD in the first cycle after release answered OKAY", cycle);
      load_effect_deadline = wr_response_edge[id_load % AXI_SLOTS] + 8;
    end else begin
      fail("LOAD after the core reset got no response");
    end
    read_wait(id_count, data, resp);
    if (resp !== OKAY || data !== 0) fail($sformatf("QUAD_COUNT reads 0x%08h after the core reset", data));
    wr_hold_until = 0;
    rd_hold_until = 0;
    tick(12);
    if (!load_seen_high) fail("load port did not open after the LOAD following the core reset");
  endtask

  task automatic test_core_reset();
    int id;
    logic [1:0] resp;
    int first;

    core_reset_commands();

    // States and ERROR survive the core reset
    program_batch(0, 0);
    write_register(REG_CMD, CMD_FLUSH);
    tick(16);
    expect_error(COMMAND_ERROR);

    // Reset in the middle of a load, load_valid held high
    command_load();
    start_load(session_word(0, 0), 0);
    while (load_beat < 500) tick();
    core_reset(10);
    expect_error(COMMAND_ERROR);
    check_state(3, session_word(0, 4 + 1 + 6), session_word(0, 4 + 1 + 7));
    expect_status(1, 0);
    run_load(session_word(0, 0), 0);

    // Reset in the middle of a quad stream, quad_valid held high
    first = session_word(0, 2);
    start_quads(first, session_quads(0), 0);
    while (quad_next < first + 40) tick();
    core_reset(6);
    expect_error(COMMAND_ERROR);
    clear_errors();
    expect_register(REG_HEAVY_COUNT, 0);
    program_batch(1, 0);
    run_load(session_word(1, 0), 0);
    session_blend(1, 0);
    session_flush(1, 100);

    // Reset in the middle of a flush, flush_ready held high
    session_load(2, 0);
    session_blend(2, 0);
    wait_not_busy();
    command_flush(100);
    while (flush_beat < 300) tick();
    core_reset(8);
    expect_status(1, 0);
    run_load(session_word(2, 0), 0);
    session_blend(2, 0);
    session_flush(2, 100);

    // Reset right after a LOAD is answered: the phase is IDLE either way
    for (int delay = 0; delay < 3; delay++) begin
      expect_load_open();
      @(posedge clk);
      core_reset_delay = delay % 2;
      core_reset_on_response = 1;
      write_post(REG_CMD, CMD_LOAD, 4'hF, delay, id);
      write_wait(id, resp);
      while (core_reset_on_response) tick();
      tick(4 + delay);
      core_release_request = 1;
      while (core_release_request) tick();
      tick(40);
      expect_status(0, 0);
      expect_error(0);
    end

    // A full session after the last reset
    run_session(3, 0, 0, 100);
  endtask

  // aresetn alone during the blend, load and flush phases
  task automatic axi_reset(input int hold);
    int ids [4];
    logic [1:0] resp;
    logic [31:0] data;

    // Traffic in progress when the reset next_edge comes
    bready_percent = 0;
    rready_percent = 0;
    write_post(REG_BLEND_CONST + 12'h070, 32'h1111_1111, 4'hF, 0, ids[0]);
    read_post(REG_ID, ids[1]);
    write_post(REG_BLEND_CONST + 12'h068, 32'h2222_2222, 4'hF, 1, ids[2]);
    read_post(REG_STATUS, ids[3]);
    tick(10);
    @(posedge clk);
    axi_reset_request = 1;
    while (axi_reset_request) tick();
    bready_percent = 100;
    rready_percent = 100;
    tick(2 * hold);
    axi_release_request = 1;
    while (axi_release_request) tick();
    if (!wr_lost[ids[0] % AXI_SLOTS] || !rd_lost[ids[1] % AXI_SLOTS]) begin
      fail("a transaction in progress at the reset next_edge was answered");
    end
  endtask

  task automatic test_axi_reset();
    int first;
    int count;
    int trigger;
    logic [31:0] data;
    int id_read;
    int id_write;
    logic [1:0] resp;

    axi_reset_in_blend(1);
    axi_reset_in_blend(2);
    axi_reset_state_copy();

    // Non-reset states, a staging word and an error bit to be cleared
    session_load(0, 0);
    first = session_word(0, 2);
    count = session_quads(0);
    trigger = words[param_base];
    bad_command(CMD_LOAD);
    write_register(REG_CMD, CMD_LOAD);
    write_register(REG_BLEND_CTRL + 12'h010, 32'h0000_5555);

    // Reset in the middle of a quad stream that uses the states
    start_quads(first, count, 0);
    while (quad_next < first + trigger) tick();
    axi_reset(6);

    // The states return to reset on the first aclk edge after the reset edge, so a quad
    // taken on the clk edge before that one still copies the programmed state.
    commit_take_edge[1] = axi_reset_edge + 1;

    // Access in the first aclk cycle after the release
    read_post(REG_BLEND_CTRL + 12'h018, id_read);
    write_post(REG_BLEND_CONST + 12'h058, 32'h0000_00AB, 4'hF, 0, id_write);
    read_wait(id_read, data, resp);
    if (resp !== OKAY || data !== 32'h101) fail($sformatf("first read after aresetn gave 0x%08h, %b", data, resp));
    if (rd_take_edge[id_read % AXI_SLOTS] > axi_release_edge + 2) begin
      $display("[%0d] note: first read after aresetn taken %0d cycles after the release next_edge", cycle,
               rd_take_edge[id_read % AXI_SLOTS] - axi_release_edge);
    end
    write_wait(id_write, resp);
    if (resp !== OKAY) fail("first write after aresetn answered an error");
    check_state(11, 32'h101, 32'h0000_00AB);
    expect_error(0);
    expect_status(2);
    while (quad_next < quad_end) tick();
    session_flush(0, 100);

    // Reset in the middle of a load: the load goes on
    program_batch(1, 0);
    command_load();
    fork
      run_load(session_word(1, 0), 10);
      begin
        while (load_beat < 400) tick();
        axi_reset(5);
      end
    join
    for (int n = 0; n < 16; n++) begin
      check_state(n, 32'h101, 32'h0);
    end
    program_batch(1, 0);
    session_blend(1, 0);
    wait_not_busy();
    expect_register(REG_QUAD_COUNT, session_quads(1));

    // Reset in the middle of a flush: the flush goes on
    command_flush(50);
    while (flush_beat < 200) tick();
    axi_reset(7);
    wait_flush();
    compare_tile(session_word(1, 1), session_word(1, 2), session_word(1, 2) + session_quads(1));
    expect_status(0, 0);
    expect_register(REG_QUAD_COUNT, session_quads(1));
  endtask

  // ---------------------------------------------------------------------
  // Directed tests: command toggles across resets, and the blend state
  // copied when a quad is taken

  // aresetn in BLEND clears the command toggles of the AXI side. With an odd
  // FLUSH count since the last aresetn the FLUSH toggle falls, and the core must
  // not take that as a FLUSH. The FLUSH that ends each call counts towards the next.
  task automatic axi_reset_in_blend(input int flushes);
    int first;
    int count;
    int reopened;
    longint release_edge;

    $display("[%0d] aresetn in BLEND after %0d FLUSH commands", cycle, flushes);
    if (flush_commands >= flushes) fail($sformatf("%0d FLUSH commands were already written", flush_commands));
    while (flush_commands < flushes) begin
      directed_load();
      directed_flush($sformatf("tile before aresetn, FLUSH %0d", flush_commands));
    end
    directed_load();
    $display("[%0d] %0d LOAD and %0d FLUSH commands since aresetn, FLUSH toggle %0d", cycle, load_commands,
             flush_commands, flush_commands % 2);

    // Reset state quads to distinct addresses, so the outcome does not depend on the copy rule
    program_state(0, RESET_CONTROL, 32'h0);
    first = directed_next;
    count = 40;
    for (int i = 0; i < count; i++) begin
      void'(directed_quad((7 * i + 3) % 256, 0));
    end
    start_quads(first, count, 0);
    while (quad_next < first + 8) tick();
    watch_flush_valid = 0;
    watch_on = 1;
    axi_reset_pulse(3);
    release_edge = axi_release_edge;
    expect_status(2);
    wait_quads(8 * count);

    // Port reopened after the release
    reopened = -1;
    for (int i = first; i < first + count; i++) begin
      if (reopened < 0 && accept_edge[i] > release_edge) reopened = i;
    end
    if (reopened < 0) begin
      fail("no quad was taken after the aresetn release");
    end else if (accept_edge[reopened] > release_edge + 16) begin
      fail($sformatf("quad port reopened %0d cycles after the aresetn release", accept_edge[reopened] - release_edge));
    end else begin
      $display("[%0d] quad %0d taken %0d cycles after the aresetn release edge, %0d quads before the reset",
               cycle, reopened, accept_edge[reopened] - release_edge, reopened - first);
    end

    // No FLUSH taken from the cleared toggle
    wait_not_busy();
    tick(32);
    watch_on = 0;
    if (watch_flush_valid == 0) $display("[%0d] flush_valid stayed low with no FLUSH command", cycle);
    expect_status(2, 0);

    for (int i = first; i < first + count; i++) begin
      directed_apply(i, RESET_CONTROL, 32'h0);
    end
    directed_flush($sformatf("aresetn in BLEND after %0d FLUSH commands", flushes));
  endtask

  // Five quads to one address under state 3: one issues, four wait on the
  // address, and aresetn comes about two cycles after the first issues. Every
  // quad keeps the state it copied when it was taken.
  task automatic axi_reset_state_copy();
    int address;
    int first;
    int after;
    longint reset_edge;
    longint planned;

    $display("[%0d] aresetn with five quads to one address under state 3", cycle);
    address = 8'h5A;
    program_state(3, OLD_CONTROL, OLD_CONSTANT);
    directed_load();
    first = directed_next;
    for (int i = 0; i < 5; i++) begin
      void'(directed_quad(address, 3));
    end
    start_quads(first, 5, 0);
    while (quad_next < first + 3) tick();
    axi_reset_pulse(3);
    wait_quads(64);
    reset_edge = axi_reset_edge;
    $display("[%0d] quads taken on edges %0d %0d %0d %0d %0d, aresetn reset edge %0d, release edge %0d", cycle,
             accept_edge[first], accept_edge[first + 1], accept_edge[first + 2], accept_edge[first + 3],
             accept_edge[first + 4], reset_edge, axi_release_edge);
    if (accept_edge[first + 4] > reset_edge + 1) fail("the fifth quad was taken after the port closed for aresetn");
    for (int i = first; i < first + 5; i++) begin
      directed_apply(i, OLD_CONTROL, OLD_CONSTANT);
    end
    check_state(3, RESET_CONTROL, 32'h0);

    // Quads taken after the release copy the reset state. They go to other addresses
    // because the reset state replaces the color and would hide the five.
    after = directed_next;
    void'(directed_quad(address + 1, 3));
    void'(directed_quad(address + 5, 3));
    send_quads(after, 2, 0);
    directed_apply(after, RESET_CONTROL, 32'h0);
    directed_apply(after + 1, RESET_CONTROL, 32'h0);
    wait_not_busy();

    // Quads taken on the reset edge and on the clk edge after it still copy the old state
    program_state(3, OLD_CONTROL, OLD_CONSTANT);
    first = directed_next;
    void'(directed_quad(address + 2, 3));
    void'(directed_quad(address + 3, 3));
    tick();
    if (cycle % 2 != 0) tick();
    planned = cycle + 1;
    timed_quad[0] = first;
    timed_edge[0] = planned;
    timed_quad[1] = first + 1;
    timed_edge[1] = planned + 1;
    axi_reset_request = 1;
    while (axi_reset_request) tick();
    tick(6);
    axi_release_request = 1;
    while (axi_release_request) tick();
    if (axi_reset_edge != planned) fail($sformatf("aresetn reset edge %0d, planned %0d", axi_reset_edge, planned));
    for (int i = 0; i < 2; i++) begin
      if (accept_edge[first + i] != planned + i) begin
        fail($sformatf("quad offered for edge %0d was taken on edge %0d", planned + i, accept_edge[first + i]));
      end
      directed_apply(first + i, OLD_CONTROL, OLD_CONSTANT);
    end
    $display("[%0d] quads taken on the aresetn reset edge %0d and on edge %0d", cycle, accept_edge[first],
             accept_edge[first + 1]);
    after = directed_next;
    void'(directed_quad(address + 4, 3));
    send_quads(after, 1, 0);
    directed_apply(after, RESET_CONTROL, 32'h0);

    directed_flush("aresetn with quads waiting under state 3");
  endtask

  // Commit state 3 with its BLEND_CONST write at a planned aclk edge, and offer
  // one quad for the edge offset cycles from the handshake
  task automatic commit_at_offset(input int offset, input logic [31:0] control, input logic [31:0] constant,
                                  input int quad, output longint take_edge);
    int id;
    logic [1:0] resp;
    longint present;
    write_register(REG_BLEND_CTRL + 12'h018, control);
    tick(2);
    if (cycle % 2 != 0) tick();

    // Valids go up for aclk edge present, which raises the readies, so the
    // handshake falls on present + 2.
    present = cycle + 5;
    wr_hold_until = present - 1;
    write_post(REG_BLEND_CONST + 12'h018, constant, 4'hF, 0, id);
    timed_quad[0] = quad;
    timed_edge[0] = present + 2 + offset;
    write_wait(id, resp);
    wr_hold_until = 0;
    if (resp !== OKAY) fail($sformatf("BLEND_CONST[3] write answered %b", resp));
    tick(4);
    take_edge = wr_take_edge[id % AXI_SLOTS];
    if (take_edge != present + 2) fail($sformatf("commit handshake on edge %0d, planned %0d", take_edge, present + 2));
    if (accept_edge[quad] != take_edge + offset) begin
      fail($sformatf("quad offered for edge %0d was taken on edge %0d", take_edge + offset, accept_edge[quad]));
    end
  endtask

  // State 3 rewritten while four quads to one address wait for it, then the
  // acceptance edge swept across the commit
  task automatic state_rewrite_copy();
    int address;
    int first;
    int after;
    int id_constant;
    int quad;
    int current;
    logic [1:0] resp;
    longint take_edge;
    logic [31:0] controls [2];
    logic [31:0] constants [2];
    bit uses_new;

    $display("[%0d] state 3 rewritten with five quads to one address waiting", cycle);
    address = 8'hA5;
    program_state(3, OLD_CONTROL, OLD_CONSTANT);
    directed_load();
    first = directed_next;
    for (int i = 0; i < 5; i++) begin
      void'(directed_quad(address, 3));
    end

    // Stage the new control word first, so that the commit falls before the second quad issues
    write_register(REG_BLEND_CTRL + 12'h018, NEW_CONTROL);
    start_quads(first, 5, 0);
    wait_quads(64);
    write_post(REG_BLEND_CONST + 12'h018, NEW_CONSTANT, 4'hF, 0, id_constant);
    write_wait(id_constant, resp);
    if (resp !== OKAY) fail($sformatf("BLEND_CONST[3] write answered %b", resp));
    take_edge = wr_take_edge[id_constant % AXI_SLOTS];
    $display("[%0d] quads taken on edges %0d %0d %0d %0d %0d, state 3 committed on edge %0d, response edge %0d",
             cycle, accept_edge[first], accept_edge[first + 1], accept_edge[first + 2], accept_edge[first + 3],
             accept_edge[first + 4], take_edge, wr_response_edge[id_constant % AXI_SLOTS]);
    if (accept_edge[first + 4] > take_edge) fail("the fifth quad was taken after the commit");
    for (int i = first; i < first + 5; i++) begin
      directed_apply(i, OLD_CONTROL, OLD_CONSTANT);
    end

    // Quads taken after the response use the new state
    after = directed_next;
    void'(directed_quad(address, 3));
    void'(directed_quad(address + 1, 3));
    send_quads(after, 2, 0);
    directed_apply(after, NEW_CONTROL, NEW_CONSTANT);
    directed_apply(after + 1, NEW_CONTROL, NEW_CONSTANT);
    check_state(3, NEW_CONTROL, NEW_CONSTANT);
    wait_not_busy();

    // Sweep one quad across the commit edge, switching between the two states
    controls[0] = OLD_CONTROL;
    constants[0] = OLD_CONSTANT;
    controls[1] = NEW_CONTROL;
    constants[1] = NEW_CONSTANT;
    current = 1;
    for (int offset = -3; offset <= 3; offset++) begin
      quad = directed_quad(8'hB3 + offset, 3);
      commit_at_offset(offset, controls[1 - current], constants[1 - current], quad, take_edge);
      uses_new = accept_edge[quad] > take_edge;
      directed_apply(quad, controls[uses_new ? 1 - current : current], constants[uses_new ? 1 - current : current]);
      $display("[%0d] quad taken on edge %0d, commit handshake on edge %0d: expects the %s state", cycle,
               accept_edge[quad], take_edge, uses_new ? "new" : "old");
      current = 1 - current;
    end

    directed_flush("state 3 rewritten with quads waiting");
  endtask

  // rst_n after a LOAD command, with the load finished or in progress. With an
  // odd LOAD count the core must not take the standing toggle as a new LOAD.
  task automatic core_reset_after_load(input int loads, input bit finish);
    if (finish) $display("[%0d] rst_n after %0d LOAD commands, load finished", cycle, loads);
    else $display("[%0d] rst_n after %0d LOAD commands, load in progress", cycle, loads);
    directed_reset();
    command_load();
    if (finish) begin
      run_load(DIRECTED_TILE, 0);
    end else begin
      start_load(DIRECTED_TILE, 0);
      while (load_beat < 300) tick();
    end
    if (load_commands != loads) begin
      fail($sformatf("%0d LOAD commands since aresetn, expected %0d", load_commands, loads));
    end
    @(posedge clk);
    core_reset_request = 1;
    while (core_reset_request) tick();
    tick(3);
    load_stop_request = 1;
    tick(6);
    core_release_request = 1;
    while (core_release_request) tick();

    // No LOAD taken from the standing toggle
    watch_load_ready = 0;
    watch_on = 1;
    tick(50);
    watch_on = 0;
    if (watch_load_ready == 0) $display("[%0d] load_ready stayed low for 50 cycles after the rst_n release", cycle);
    expect_status(0, 0);
  endtask

  task automatic core_reset_commands();
    int first;
    core_reset_after_load(1, 1);
    core_reset_after_load(2, 0);
    core_reset_after_load(3, 0);
    core_reset_after_load(4, 1);

    // A real LOAD still works
    directed_load();
    program_state(0, RESET_CONTROL, 32'h0);
    first = directed_next;
    for (int i = 0; i < 16; i++) begin
      void'(directed_quad(16 * i + 5, 0));
    end
    send_quads(first, 16, 0);
    for (int i = first; i < first + 16; i++) begin
      directed_apply(i, RESET_CONTROL, 32'h0);
    end
    directed_flush("LOAD after the rst_n cases");
  endtask

  // ---------------------------------------------------------------------
  // Start

  task automatic read_cases();
    string prefix;
    prefix = {"tests/cases/", case_name};
    $readmemh({prefix, ".words.hex"}, words);
    $readmemh({prefix, ".tiles.hex"}, tiles);
    $readmemh({prefix, ".quads.hex"}, quads);
    $readmemh({prefix, ".alts.hex"}, alts);
    if (words[0] !== LANES) begin
      $display("ERROR: %s was generated for LANES %0d, crop_pkg has %0d", prefix, words[0], LANES);
      $display("BENCH FAIL (stale cases)");
      $finish;
    end
    window_count = words[1];
    window_base = words[2];
    session_count = words[3];
    session_table = words[4];
    param_base = words[5];
    for (int session = 0; session < session_count; session++) begin
      if (session_word(session, 0) >= DIRECTED_TILE || session_word(session, 1) >= DIRECTED_TILE
          || session_word(session, 2) + session_quads(session) > DIRECTED_FIRST) begin
        $display("ERROR: %s session %0d reaches the slots of the directed tile or quads", prefix, session);
        $display("BENCH FAIL (cases too large)");
        $finish;
      end
    end
    $display("cases %s: %0d sessions, %0d windows, LANES %0d", prefix, session_count, window_count, LANES);
  endtask

  task automatic initialize();
    error_count = 0;
    engine_on = 0;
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
    quad_next = 0;
    quad_end = 0;
    quad_gap = 0;
    quad_holding = 0;
    quad_stop_request = 0;
    last_offer = 0;
    blend_accepted = 0;
    for (int i = 0; i < QUAD_SLOTS; i++) accept_edge[i] = NEVER;
    load_active = 0;
    load_tile = 0;
    load_beat = 0;
    load_gap = 0;
    load_holding = 0;
    load_stop_request = 0;
    load_last_edge = NEVER;
    flush_active = 0;
    flush_beat = 0;
    flush_ready_percent = 100;
    flush_stalled = 0;
    flush_held_data = '0;
    flush_first_edge = NEVER;
    flush_last_edge = NEVER;
    load_allow = 0;
    load_allow_until = NEVER;
    load_must_from = NEVER;
    load_must_until = NEVER;
    load_seen_high = 0;
    load_effect_deadline = NEVER;
    quad_allow = 0;
    quad_allow_until = NEVER;
    quad_must_at = NEVER;
    quad_late_from = NEVER;
    quad_idle_check = 0;
    flush_allow = 0;
    flush_allow_until = NEVER;
    core_reset_request = 0;
    core_release_request = 0;
    core_reset_on_response = 0;
    core_reset_delay = 0;
    core_reset_edge = NEVER;
    core_release_edge = NEVER;
    axi_reset_request = 0;
    axi_release_request = 0;
    axi_reset_edge = NEVER;
    axi_release_edge = NEVER;
    axi_reset_hold = 0;
    wr_queued = 0;
    wr_next = 0;
    wr_pending = -1;
    wr_presenting = 0;
    wr_aw_wait = 0;
    wr_w_wait = 0;
    wr_response_seen = 0;
    b_stalled = 0;
    b_held_resp = '0;
    bready_percent = 100;
    wr_hold_until = 0;
    rd_queued = 0;
    rd_next = 0;
    rd_pending = -1;
    rd_presenting = 0;
    rd_response_seen = 0;
    r_stalled = 0;
    r_held = '0;
    rready_percent = 100;
    rd_hold_until = 0;
    for (int i = 0; i < COMMIT_SLOTS; i++) begin
      commit_take_edge[i] = NEVER;
    end
    load_commands = 0;
    flush_commands = 0;
    watch_on = 0;
    watch_flush_valid = 0;
    watch_load_ready = 0;
    for (int i = 0; i < 4; i++) begin
      timed_quad[i] = 0;
      timed_edge[i] = NEVER;
    end
    directed_next = DIRECTED_FIRST;
    status_poll_on = 0;
    status_polls = 0;
    probe_armed = 0;
    probe_write = -1;
    probe_delay = 0;
    probe_quad = 0;
    probe_response_edge = NEVER;
    flush_started = 0;
  endtask

  initial begin
    rst_n = 1'b0;
    aresetn = 1'b0;
    cycle_limit = 400000;
    initialize();
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) << 17) ^ 64'(seed);
    case_name = test_name == "random" ? $sformatf("random_%0d", seed) : test_name;
    $display("crop_tb: test %s, seed %0d, clk period %0.3f ns, LANES %0d", test_name, seed, period_ns, LANES);
    read_cases();

    // Hold both resets for several cycles, release on an aclk next_edge
    repeat (8) @(negedge clk);
    while (aclk) @(negedge clk);
    rst_n = 1'b1;
    aresetn = 1'b1;
    engine_on = 1;
    tick(2);

    case (test_name)
      "workload": test_workload();
      "rates": test_rates();
      "pointer": test_pointer();
      "fold": test_fold();
      "random": test_random();
      "commands": test_commands();
      "states": test_states();
      "axi": test_axi();
      "core_reset": test_core_reset();
      "axi_reset": test_axi_reset();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    tick(20);
    $display("[%0d] test %s finished with %0d errors", cycle, test_name, error_count);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", error_count);
    end
    $finish;
  end

endmodule

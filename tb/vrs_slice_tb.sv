`timescale 1ns/1ps

module vrs_slice_tb;

  localparam int RETURN_CREDITS = 8;
  localparam int BEATS_PER_BIN = 512;
  localparam int ORDER_OLDEST = 0;
  localparam int ORDER_RANDOM = 1;
  localparam int ORDER_NEWEST = 2;

  // ports
  logic         core_clk = 1'b0;
  logic         axi_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         axi_rst_n = 1'b0;
  logic         scan_clk = 1'b0;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_out;

  logic         cmd_valid = 1'b0;
  logic         cmd_ready;
  logic [63:0]  cmd_data = '0;
  logic         stamp_valid = 1'b0;
  logic         stamp_ready;
  logic [47:0]  stamp_data = '0;
  logic         quad_valid;
  logic [63:0]  quad_data;
  logic         quad_credit = 1'b0;
  logic         ret_valid = 1'b0;
  logic [5:0]   ret_tag = '0;
  logic [255:0] ret_data = '0;
  logic         ret_credit;
  logic         store_valid;
  logic         store_ready = 1'b0;
  logic [255:0] store_data;
  logic         store_last;

  logic         axi_arvalid;
  logic         axi_arready = 1'b0;
  logic [31:0]  axi_araddr;
  logic [7:0]   axi_arlen;
  logic [2:0]   axi_arsize;
  logic [1:0]   axi_arburst;
  logic         axi_rvalid = 1'b0;
  logic         axi_rready;
  logic [127:0] axi_rdata = '0;
  logic [1:0]   axi_rresp = '0;
  logic         axi_rlast = 1'b0;

  vrs_slice dut (
    .core_clk     (core_clk),
    .axi_clk      (axi_clk),
    .core_rst_n   (core_rst_n),
    .axi_rst_n    (axi_rst_n),
    .scan_clk_g0  (scan_clk),
    .scan_clk_g1  (scan_clk),
    .scan_clk_g2  (scan_clk),
    .scan_clk_g3  (scan_clk),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (16'h0000),
    .scan_out     (scan_out),
    .cmd_valid    (cmd_valid),
    .cmd_ready    (cmd_ready),
    .cmd_data     (cmd_data),
    .stamp_valid  (stamp_valid),
    .stamp_ready  (stamp_ready),
    .stamp_data   (stamp_data),
    .quad_valid   (quad_valid),
    .quad_data    (quad_data),
    .quad_credit  (quad_credit),
    .ret_valid    (ret_valid),
    .ret_tag      (ret_tag),
    .ret_data     (ret_data),
    .ret_credit   (ret_credit),
    .store_valid  (store_valid),
    .store_ready  (store_ready),
    .store_data   (store_data),
    .store_last   (store_last),
    .axi_arvalid  (axi_arvalid),
    .axi_arready  (axi_arready),
    .axi_araddr   (axi_araddr),
    .axi_arlen    (axi_arlen),
    .axi_arsize   (axi_arsize),
    .axi_arburst  (axi_arburst),
    .axi_rvalid   (axi_rvalid),
    .axi_rready   (axi_rready),
    .axi_rdata    (axi_rdata),
    .axi_rresp    (axi_rresp),
    .axi_rlast    (axi_rlast)
  );

  // run settings
  string       test_name = "workload";
  int unsigned seed = 1;
  int unsigned random_state = 1;
  real         core_period = 0.909;
  real         core_high = 0.455;
  real         core_low = 0.454;

  int latency_min = 2;
  int latency_max = 2;
  int return_order = ORDER_OLDEST;
  int return_percent = 100;
  int batch_size = 3;
  bit hold_for_previous_bin = 1'b0;
  int hold_bin = -1;
  int hold_even_bin = -1;
  int stray_period = 0;
  int quad_credit_cap = 16;
  int credit_percent = 100;
  int cmd_gap_percent = 0;
  int stamp_gap_percent = 0;
  int stamp_spacing = 0;
  bit stamps_after_store = 1'b0;
  int store_stall_percent = 0;
  int arready_stall_percent = 0;
  int rvalid_gap_percent = 0;
  int skew = 0;
  bit withhold_credits = 1'b0;

  int errors = 0;
  int max_errors = 8;
  int cycle = 0;
  int axi_cycle = 0;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic bit chance(int percent);
    return (next_random() % 100) < percent;
  endfunction

  function automatic int pick_range(int low, int high);
    return low + int'(next_random() % unsigned'(high - low + 1));
  endfunction

  task automatic fail(string message);
    $display("BENCH FAIL at %0.3f ns, core cycle %0d: %s", $realtime, cycle, message);
    errors++;
    if (errors >= max_errors) begin
      $display("BENCH FAIL: stopping after %0d errors", errors);
      $finish;
    end
  endtask

  // clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 0.909;
    core_high = real'(int'(core_period * 500.0)) / 1000.0;
    core_low = core_period - core_high;
    forever begin
      #(core_low) core_clk = 1'b1;
      #(core_high) core_clk = 1'b0;
    end
  end

  // axi fabric at 800 MHz, started off any multiple of the core period
  initial begin
    #0.311;
    forever begin
      axi_clk = 1'b1;
      #0.625 axi_clk = 1'b0;
      #0.625;
    end
  end

  // the four group clocks run together, so that every path between groups
  // keeps the one-cycle timing of the functional clock
  real scan_period = 5.0;
  bit  scan_running = 1'b0;

  initial begin
    wait (scan_running);
    forever begin
      #(scan_period / 2.0) scan_clk = 1'b1;
      #(scan_period / 2.0) scan_clk = 1'b0;
    end
  end

  // the agents follow the clock that runs each domain
  wire core_step_clk = test_mode ? scan_clk : core_clk;
  wire axi_step_clk = test_mode ? scan_clk : axi_clk;

  always @(posedge core_step_clk) cycle <= cycle + 1;
  always @(posedge axi_step_clk) axi_cycle <= axi_cycle + 1;

  `include "vrs_tb_vectors.svh"

  // segment bookkeeping
  int seg = 0;
  int cmd_next = 0;
  int stamp_next = 0;
  int stamp_wait = 0;
  int stamp_bin = 0;
  int quad_next = 0;
  int store_bin = 0;
  int store_beat = 0;
  int bins_stored = 0;
  int last_progress = 0;

  function automatic int local_bin(int global_bin);
    return global_bin - seg_bin_first[seg];
  endfunction

  // per bin events, as core cycles of the transfer edge
  int  first_quad_cycle[int];
  int  last_quad_cycle[int];
  int  first_return_cycle[int];
  int  last_return_cycle[int];
  int  first_beat_cycle[int];
  int  last_beat_cycle[int];
  real first_return_ns[int];
  real first_beat_ns[int];

  // core reset and the shader cluster's own reset
  bit shader_in_reset = 1'b1;
  int core_assert_cycle = 0;
  int core_edges_in_reset = 0;
  int core_release_at = 20;
  int shader_release_at = 20;
  int shader_release_cycle = 0;
  int release_cycle = -1;
  int ready_deadline = -1;
  bit cmd_ready_seen = 1'b0;
  bit stamp_ready_seen = 1'b0;
  int first_cmd_after_reset = -1;
  int first_stamp_after_reset = -1;
  bit monitoring = 1'b0;

  `include "vrs_tb_shader.svh"
  `include "vrs_tb_ports.svh"
  `include "vrs_tb_axi.svh"

  function automatic bit segment_done();
    return quad_next == seg_quad_first[seg + 1] && store_bin == seg_bin_first[seg + 1]
           && pool.size() == 0;
  endfunction

  task automatic assert_core_reset(int length, int cluster_skew);
    @(negedge core_step_clk);
    #0.1;
    begin_core_reset(length, cluster_skew);
  endtask

  task automatic begin_core_reset(int length, int cluster_skew);
    core_rst_n = 1'b0;
    shader_in_reset = 1'b1;
    core_edges_in_reset = 0;
    core_assert_cycle = cycle;
    monitoring = 1'b0;
    core_release_at = cycle + length;
    shader_release_at = cycle + length + cluster_skew;
    skew = cluster_skew;
    start_segment(seg + 1);
  endtask

  task automatic start_segment(int index);
    seg = index;
    cmd_next = seg_cmd_first[seg];
    stamp_next = seg_stamp_first[seg];
    stamp_wait = 0;
    stamp_bin = 0;
    quad_next = seg_quad_first[seg];
    store_bin = seg_bin_first[seg];
    store_beat = 0;
    bins_stored = 0;
    shader_reset_state();
    axi_stall_address = 0;
    fetch_bin = seg_bin_first[seg];
    stall_count = 0;
    stall_cycle.delete();
  endtask

  // reset checks and release
  // Count the rising edges since the reset fell, not the samples. At power-up
  // the first falling-edge sample can come before the first rising edge.
  task automatic check_core_reset();
    if (!core_rst_n) core_edges_in_reset = cycle - core_assert_cycle;
    if (!core_rst_n && core_edges_in_reset >= 3) begin
      if (cmd_ready || stamp_ready || quad_valid || ret_credit || store_valid) begin
        fail($sformatf("port active %0d cycles into core reset: cmd_ready %b stamp_ready %b quad_valid %b ret_credit %b store_valid %b",
                       core_edges_in_reset, cmd_ready, stamp_ready, quad_valid, ret_credit, store_valid));
      end
    end
    if (shader_in_reset && cycle >= shader_release_at && core_edges_in_reset >= 3) begin
      shader_in_reset = 1'b0;
      shader_release_cycle = cycle;
    end
    if (!core_rst_n && cycle >= core_release_at && core_edges_in_reset >= 3) begin
      core_rst_n = 1'b1;
      release_cycle = cycle;
      ready_deadline = cycle + 7;
      cmd_ready_seen = 1'b0;
      stamp_ready_seen = 1'b0;
      first_cmd_after_reset = -1;
      first_stamp_after_reset = -1;
      monitoring = 1'b1;
      last_progress = cycle;
    end
    if (monitoring) begin
      cmd_ready_seen |= cmd_ready;
      stamp_ready_seen |= stamp_ready;
      if (cycle == ready_deadline && !(cmd_ready_seen && stamp_ready_seen)) begin
        fail($sformatf("cmd_ready %b stamp_ready %b not yet high %0d cycles after core reset release",
                       cmd_ready_seen, stamp_ready_seen, cycle - release_cycle));
      end
    end
  endtask

  `include "vrs_tb_runs.svh"

endmodule

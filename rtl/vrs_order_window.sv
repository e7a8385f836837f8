module vrs_order_window #(
  parameter int WINDOW_DEPTH = 64
) (
  input  logic [3:0]              clk_g,
  input  logic                    rst_n,
  input  logic                    scan_en,

  input  logic                    aq_valid,
  output logic                    aq_ready,
  input  logic                    aq_bin_end,
  input  logic                    aq_parity,
  input  logic [5:1]              aq_x,
  input  logic [4:1]              aq_y,
  input  logic [1:0]              aq_log2w,
  input  logic [1:0]              aq_log2h,
  input  logic [63:0]             aq_fine_cov,

  input  logic                    credit_available,
  output logic                    quad_send,
  output logic [5:0]              quad_tag,

  input  logic                    ret_arrived,
  input  logic [5:0]              ret_arrived_tag,
  output logic                    store_write,
  output logic [5:0]              store_write_tag,
  output logic                    store_write_macro,
  output logic                    store_read,
  output logic [5:0]              store_read_tag,
  output logic                    store_read_macro,

  input  logic                    wb_parity,
  input  logic                    pick_enable,
  input  logic                    bin_release,
  input  logic                    bin_release_parity,
  output logic                    wb_drained,

  output logic                    payload_valid,
  output logic [5:1]              payload_x,
  output logic [4:1]              payload_y,
  output logic [1:0]              payload_log2w,
  output logic [1:0]              payload_log2h,
  output logic [63:0]             payload_cov,

  output logic [WINDOW_DEPTH-1:0] eligible,
  output logic                    pick_go
);

  localparam int DEPTH = WINDOW_DEPTH;

  function automatic logic [DEPTH-1:0] lowest_one(input logic [DEPTH-1:0] bits);
    logic [DEPTH-1:0] below;
    below = bits << 1;
    for (int shift = 1; shift < DEPTH; shift = shift * 2) begin
      below = below | (below << shift);
    end
    return bits & ~below;
  endfunction

  function automatic logic [5:0] encode(input logic [DEPTH-1:0] onehot);
    logic [5:0] index;
    index = '0;
    for (int i = 0; i < DEPTH; i++) begin
      index = index | ({6{onehot[i]}} & 6'(i));
    end
    return index;
  endfunction

  // entry state, kept in window control
  logic [DEPTH-1:0] busy;
  logic [DEPTH-1:0] returned;

  // entry payload, one element per entry
  logic             entry_parity [DEPTH];
  logic [5:1]       entry_x      [DEPTH];
  logic [4:1]       entry_y      [DEPTH];
  logic [1:0]       entry_log2w  [DEPTH];
  logic [1:0]       entry_log2h  [DEPTH];
  logic [63:0]      entry_cov    [DEPTH];
  logic             entry_macro  [DEPTH];
  logic [DEPTH-1:0] dep_row      [DEPTH];

  logic [DEPTH-1:0] alloc_onehot;
  logic [DEPTH-1:0] grant;
  logic [DEPTH-1:0] hits;
  logic [DEPTH-1:0] write_onehot;

  // allocation
  logic [DEPTH-1:0] free_lowest;
  logic             free_any;
  logic             marker_accept;

  assign free_lowest = lowest_one(~busy);
  assign free_any = |(~busy);
  assign aq_ready = aq_bin_end | (free_any & credit_available);
  assign quad_send = aq_valid & ~aq_bin_end & free_any & credit_available;
  assign marker_accept = aq_valid & aq_bin_end;
  assign alloc_onehot = free_lowest & {DEPTH{quad_send}};
  assign quad_tag = encode(free_lowest);

  // footprint compare against every entry of the same bin
  logic new_wide2;
  logic new_wide4;
  logic new_tall2;
  logic new_tall4;

  assign new_wide2 = |aq_log2w;
  assign new_wide4 = aq_log2w[1];
  assign new_tall2 = |aq_log2h;
  assign new_tall4 = aq_log2h[1];

  for (genvar j = 0; j < DEPTH; j++) begin : g_compare
    logic [5:1] x_diff;
    logic [4:1] y_diff;
    logic       wide2;
    logic       wide4;
    logic       tall2;
    logic       tall4;
    logic       x_overlap;
    logic       y_overlap;

    assign x_diff = aq_x ^ entry_x[j];
    assign y_diff = aq_y ^ entry_y[j];
    assign wide2 = new_wide2 | (|entry_log2w[j]);
    assign wide4 = new_wide4 | entry_log2w[j][1];
    assign tall2 = new_tall2 | (|entry_log2h[j]);
    assign tall4 = new_tall4 | entry_log2h[j][1];
    assign x_overlap = ~|x_diff[5:3] & (~x_diff[2] | wide4) & (~x_diff[1] | wide2);
    assign y_overlap = ~|y_diff[4:3] & (~y_diff[2] | tall4) & (~y_diff[1] | tall2);
    assign hits[j] = busy[j] & (entry_parity[j] == aq_parity) & x_overlap & y_overlap;
  end

  // returns
  // A return counts only for a quad that was allocated before the edge at
  // which the return was captured. The allocation of that same edge has
  // already set busy, so its tag is held for one cycle and masked here: a
  // return on it is on a tag that is not waiting, and is dropped.
  logic [63:0] issued_wide;
  logic        ret_hit;
  logic        alloc_q;
  logic [5:0]  alloc_tag_q;
  logic        alloc_same_edge;

  assign issued_wide = 64'(busy & ~returned);
  assign alloc_same_edge = alloc_q & (alloc_tag_q == ret_arrived_tag);
  assign ret_hit = ret_arrived & issued_wide[ret_arrived_tag] & ~alloc_same_edge;

  for (genvar i = 0; i < DEPTH; i++) begin : g_write_decode
    assign write_onehot[i] = ret_hit & (ret_arrived_tag == 6'(i));
  end

  // a write takes the macro that the read leaves free
  logic             pick_valid_q;
  logic [5:0]       pick_tag_q;
  logic [DEPTH-1:0] pick_onehot_q;
  logic [DEPTH-1:0] macro_bits;

  for (genvar i = 0; i < DEPTH; i++) begin : g_macro_bits
    assign macro_bits[i] = entry_macro[i];
  end

  assign store_read = pick_valid_q;
  assign store_read_tag = pick_tag_q;
  assign store_read_macro = |(pick_onehot_q & macro_bits);
  assign store_write = ret_hit;
  assign store_write_tag = ret_arrived_tag;
  assign store_write_macro = pick_valid_q & ~store_read_macro;

  // pick throttle, from the write cycles of the quad picked last
  logic [1:0]       size_class [DEPTH];
  logic [1:0]       picked_class;
  logic [1:0]       picked_class_q;
  logic [2:0]       hold_cycles_q;
  logic [2:0]       picked_hold;

  for (genvar i = 0; i < DEPTH; i++) begin : g_size_class
    logic [2:0] size;

    assign size = 3'(entry_log2w[i]) + 3'(entry_log2h[i]);
    assign size_class[i] = (size >= 3'd2) ? 2'(size - 3'd1) : 2'd0;
  end

  always_comb begin
    picked_class = '0;
    for (int i = 0; i < DEPTH; i++) begin
      picked_class = picked_class | ({2{grant[i]}} & size_class[i]);
    end
  end

  always_comb begin
    case (picked_class_q)
      2'd2:    picked_hold = 3'd2;
      2'd3:    picked_hold = 3'd6;
      default: picked_hold = 3'd0;
    endcase
  end

  assign pick_go = pick_enable & (picked_class_q == 2'd0) & (hold_cycles_q == 3'd0);

  // An entry is ready one cycle after its last dependency leaves, because the
  // ready register reads the row before this cycle's pick clears it. That keeps
  // the OR of the row off the path through the pick, which missed setup after
  // the clock tree (run 12).
  logic [DEPTH-1:0] row_empty;
  logic [DEPTH-1:0] ready_next;
  logic [DEPTH-1:0] ready_q;

  for (genvar i = 0; i < DEPTH; i++) begin : g_row_empty
    assign row_empty[i] = ~|dep_row[i];
  end

  assign ready_next = ((returned & ~grant) | write_onehot) & row_empty;

  // round-robin pick from the entry after the last one picked
  logic [DEPTH-1:0] after_last;
  logic [DEPTH-1:0] eligible_after;
  logic [DEPTH-1:0] grant_after;
  logic [DEPTH-1:0] grant_first;

  for (genvar i = 0; i < DEPTH; i++) begin : g_eligible
    assign eligible[i] = ready_q[i] & (entry_parity[i] == wb_parity);
    assign after_last[i] = 6'(i) > pick_tag_q;
  end

  assign eligible_after = eligible & after_last;
  assign grant_after = lowest_one(eligible_after);
  assign grant_first = lowest_one(eligible);
  assign grant = pick_go ? (|eligible_after ? grant_after : grant_first) : '0;

  // window control registers
  logic [1:0] end_seen;

  always_ff @(posedge clk_g[1]) begin
    if (!rst_n) begin
      busy <= '0;
      returned <= '0;
      alloc_q <= 1'b0;
      ready_q <= '0;
      pick_valid_q <= 1'b0;
      picked_class_q <= '0;
      hold_cycles_q <= '0;
      end_seen <= '0;
    end else begin
      busy <= (busy & ~grant) | alloc_onehot;
      alloc_q <= quad_send;
      returned <= (returned & ~grant) | write_onehot;
      ready_q <= ready_next;
      pick_valid_q <= |grant;
      picked_class_q <= picked_class;
      if (picked_class_q != 2'd0) begin
        hold_cycles_q <= picked_hold;
      end else if (hold_cycles_q != 3'd0) begin
        hold_cycles_q <= hold_cycles_q - 3'd1;
      end
      if (bin_release) begin
        end_seen[bin_release_parity] <= 1'b0;
      end
      if (marker_accept) begin
        end_seen[aq_parity] <= 1'b1;
      end
    end
  end

  // the tag allocated at the last edge, read only while alloc_q is set
  always_ff @(posedge clk_g[1]) begin
    alloc_tag_q <= quad_tag;
  end

  // pick register holds the tag, the payload is muxed in the next stage
  logic pick_load;

  // A grant exists exactly when a pick may go and some entry is eligible. The
  // register loads by an enable, not a clock gate: the gate's clock arrives
  // ahead of the registers' clocks, and its enable missed setup by 62 ps after
  // the clock tree (run 19).
  assign pick_load = pick_go & (|eligible);

  // the round-robin pointer needs a known start
  always_ff @(posedge clk_g[1]) begin
    if (!rst_n) begin
      pick_tag_q <= 6'(DEPTH - 1);
      pick_onehot_q <= '0;
    end else if (pick_load) begin
      pick_tag_q <= encode(grant);
      pick_onehot_q <= grant;
    end
  end

  logic payload_clk;

  vrs_clock_gate u_payload_gate (
    .clk        (clk_g[1]),
    .enable     (pick_valid_q),
    .test_enable(scan_en),
    .gated_clk  (payload_clk)
  );

  always_ff @(posedge clk_g[1]) begin
    if (!rst_n) begin
      payload_valid <= 1'b0;
    end else begin
      payload_valid <= pick_valid_q;
    end
  end

  // payload mux on the one-hot copy of the pick, which keeps the fanout of the binary tag low
  logic [5:1]  picked_x;
  logic [4:1]  picked_y;
  logic [1:0]  picked_log2w;
  logic [1:0]  picked_log2h;
  logic [63:0] picked_cov;

  always_comb begin
    picked_x = '0;
    picked_y = '0;
    picked_log2w = '0;
    picked_log2h = '0;
    picked_cov = '0;
    for (int i = 0; i < DEPTH; i++) begin
      picked_x = picked_x | ({5{pick_onehot_q[i]}} & entry_x[i]);
      picked_y = picked_y | ({4{pick_onehot_q[i]}} & entry_y[i]);
      picked_log2w = picked_log2w | ({2{pick_onehot_q[i]}} & entry_log2w[i]);
      picked_log2h = picked_log2h | ({2{pick_onehot_q[i]}} & entry_log2h[i]);
      picked_cov = picked_cov | ({64{pick_onehot_q[i]}} & entry_cov[i]);
    end
  end

  always_ff @(posedge payload_clk) begin
    payload_x <= picked_x;
    payload_y <= picked_y;
    payload_log2w <= picked_log2w;
    payload_log2h <= picked_log2h;
    payload_cov <= picked_cov;
  end

  // writeback of the writeback bin has ended
  logic [DEPTH-1:0] wb_busy;

  for (genvar i = 0; i < DEPTH; i++) begin : g_wb_busy
    assign wb_busy[i] = busy[i] & (entry_parity[i] == wb_parity);
  end

  assign wb_drained = end_seen[wb_parity] & ~|wb_busy & ~pick_valid_q & ~payload_valid;

  // the latency check in vrs_back starts from the cycle after the write, so a
  // return with an empty row must be ready by then
  // (the sample of the cycle before must come from outside a reset)
  return_ready : assert property (
    @(posedge clk_g[1]) disable iff (!rst_n)
    !$past(rst_n) || ($past(write_onehot & row_empty) & ~ready_q) == '0
  );

  // Entries are split over the scan groups in ranges, more of them to the
  // groups whose other units hold few flops, so that the four groups hold
  // about the same number of flops.
  localparam int GROUP1_FIRST = DEPTH * 8 / 56;
  localparam int GROUP2_FIRST = DEPTH * 25 / 56;
  localparam int GROUP3_FIRST = DEPTH * 43 / 56;

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    localparam int GROUP = (i < GROUP1_FIRST) ? 0 : (i < GROUP2_FIRST) ? 1 : (i < GROUP3_FIRST) ? 2 : 3;

    logic             entry_clk;
    logic             parity_q;
    logic [5:1]       x_q;
    logic [4:1]       y_q;
    logic [1:0]       log2w_q;
    logic [1:0]       log2h_q;
    logic [63:0]      cov_q;
    logic             macro_q;
    logic [DEPTH-1:0] row_q;

    // The lowest free entry loads its payload in every cycle, sent or not,
    // so that the gate's enable comes from the busy flags alone. A clock
    // gate's clock arrives ahead of its registers' clocks, and the quad
    // handshake left too little of the cycle for it.
    vrs_clock_gate u_entry_gate (
      .clk        (clk_g[GROUP]),
      .enable     (free_lowest[i]),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      parity_q <= aq_parity;
      x_q <= aq_x;
      y_q <= aq_y;
      log2w_q <= aq_log2w;
      log2h_q <= aq_log2h;
      cov_q <= aq_fine_cov;
    end

    // one bit, so an enable instead of a gate of its own
    always_ff @(posedge clk_g[GROUP]) begin
      if (write_onehot[i]) begin
        macro_q <= store_write_macro;
      end
    end

    // an entry picked in this cycle is cleared from every row, the new one included
    always_ff @(posedge clk_g[GROUP]) begin
      if (alloc_onehot[i]) begin
        row_q <= hits & ~grant;
      end else begin
        row_q <= row_q & ~grant;
      end
    end

    assign entry_parity[i] = parity_q;
    assign entry_x[i] = x_q;
    assign entry_y[i] = y_q;
    assign entry_log2w[i] = log2w_q;
    assign entry_log2h[i] = log2h_q;
    assign entry_cov[i] = cov_q;
    assign entry_macro[i] = macro_q;
    assign dep_row[i] = row_q;
  end

endmodule

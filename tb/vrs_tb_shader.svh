  // shader cluster: quads in, shaded returns out, credits both ways
  bit          held [64];
  int          held_quad [64];
  int          held_ready [64];
  logic [57:0] held_key [64];
  int          pool[$];

  int ret_credits = 0;
  int ret_credit_pulses = 0;
  int ret_credit_last = 0;
  int initial_credit_offset = -1;
  int return_edges[$];
  int credit_cycles_worst = 0;

  int credit_balance = 0;
  int quads_received = 0;
  int initial_quad_credits = 0;
  int initial_credit_delay = 0;
  int owed_quad_credits = 0;

  // window occupancy as seen from the ports, for the allocation checks
  localparam int TAG_FREE = 0;
  localparam int TAG_HELD = 1;
  localparam int TAG_RETURNED = 2;
  int tag_state [64];
  int tag_bin [64];
  int tag_return_cycle [64];
  int tag_free_from [64];
  int chain_pick = 0;
  int chain_bin = -1;
  int exact_tags = 0;
  int allocations_at_pick = 0;
  int allocations_after_pick = 0;

  // scripted returns
  int script_next = 0;
  int script_last_cycle = 0;
  int quad_sent_cycle[int];

  // window stalls: the window is taken as full once the slice has sent no
  // quad for 32 cycles while it holds a quad credit and the cluster holds
  // quads that wait for a stall
  int stall_count = 0;
  int stall_cycle[int];
  int window_depth = 0;
  int last_send_cycle = 0;

  int stray_phase = 0;
  int stray_quiet = 0;
  int strays = 0;
  int last_returned_tag = 0;

  // single quad credits and placed strays
  bit credits_by_hand = 1'b0;
  bit hand_credit = 1'b0;
  int hand_credit_cycle = -1;
  int placed_stray_cycle = -1;
  int placed_stray_tag = 0;

  function automatic logic [63:0] mix64(logic [63:0] value);
    logic [63:0] z;
    z = value + 64'h9E3779B97F4A7C15;
    z = (z ^ (z >> 30)) * 64'hBF58476D1CE4E5B9;
    z = (z ^ (z >> 27)) * 64'h94D049BB133111EB;
    return z ^ (z >> 31);
  endfunction

  // the reference model gives every quad the same data, so it predicts the
  // store-out without seeing tags
  function automatic logic [255:0] return_data(logic [57:0] key);
    logic [255:0] data;
    for (int f = 0; f < 4; f++) data[64 * f +: 64] = mix64({4'b0000, key, 2'(f)});
    return data;
  endfunction

  task automatic shader_reset_state();
    for (int t = 0; t < 64; t++) begin
      held[t] = 1'b0;
      tag_state[t] = TAG_FREE;
    end
    chain_pick = -100;
    while (script_next < script_quad.size() && script_quad[script_next] < seg_quad_first[seg]) script_next++;
    pool.delete();
    return_edges.delete();
    ret_credits = 0;
    ret_credit_pulses = 0;
    initial_credit_offset = -1;
    credit_balance = 0;
    quads_received = 0;
    initial_quad_credits = quad_credit_cap;
    initial_credit_delay = int'(next_random() % 4);
    owed_quad_credits = 0;
    stray_phase = 0;
  endtask

  function automatic string quad_text(logic [57:0] key);
    return $sformatf("origin (%0d, %0d) size %0dx%0d coarse %b parity %0d primitive %0d draw %0d",
                     key[5:0], key[10:6], 1 << key[12:11], 1 << key[14:13], key[18:15], key[19],
                     key[41:20], key[57:42]);
  endfunction

  // per-bin shader behaviour of each run
  function automatic int bin_order(int bin);
    if (test_name == "ordering") begin
      case (local_bin(bin))
        0: return ORDER_NEWEST;
        2: return ORDER_RANDOM;
        default: return ORDER_OLDEST;
      endcase
    end
    return return_order;
  endfunction

  function automatic int quad_latency(int bin);
    if (test_name == "ordering") return local_bin(bin) == 2 ? pick_range(2, 3) : 2;
    return pick_range(latency_min, latency_max);
  endfunction

  function automatic bit may_return(int quad);
    int bin = local_bin(quad_bin[quad]);
    if (scripted.exists(quad)) return 1'b0;
    if (return_hold.exists(quad) && !hold_open(return_hold[quad])) return 1'b0;
    if (hold_for_previous_bin && bin > 0 && bins_stored < bin) return 1'b0;
    if (bin == hold_bin) return 1'b0;
    if (bin == hold_even_bin && (quad - seg_quad_first[seg]) % 2 == 0) return 1'b0;
    return 1'b1;
  endfunction

  task automatic watch_quads();
    logic [5:0]  tag;
    logic [57:0] key;
    int          bin;
    if (!monitoring || !quad_valid) return;
    tag = quad_data[5:0];
    key = quad_data[63:6];
    last_progress = cycle;
    if (credit_balance <= 0) fail($sformatf("quad sent without a quad credit: %s", quad_text(key)));
    credit_balance--;
    quads_received++;
    owed_quad_credits++;
    if (held[tag]) fail($sformatf("tag %0d sent again while the cluster still holds it", tag));
    if (quad_next >= seg_quad_first[seg + 1]) begin
      fail($sformatf("quad beyond the expected %0d of this segment: %s",
                     seg_quad_first[seg + 1] - seg_quad_first[seg], quad_text(key)));
      return;
    end
    if (key != quad_key[quad_next]) begin
      fail($sformatf("quad %0d of segment %0d: expected %s, seen %s", quad_next - seg_quad_first[seg],
                     seg, quad_text(quad_key[quad_next]), quad_text(key)));
    end
    bin = quad_bin[quad_next];
    check_allocation(tag, bin);
    if (local_bin(bin) >= 2 && !last_beat_cycle.exists(bin - 2)) begin
      fail($sformatf("quad %0d of bin %0d sent before bin %0d, which holds its parity, has streamed out",
                     quad_next - seg_quad_first[seg], local_bin(bin), local_bin(bin) - 2));
    end
    quad_sent_cycle[quad_next] = cycle;
    last_send_cycle = cycle;
    if (!first_quad_cycle.exists(bin)) first_quad_cycle[bin] = cycle;
    last_quad_cycle[bin] = cycle;
    held[tag] = 1'b1;
    held_quad[tag] = quad_next;
    held_key[tag] = key;
    held_ready[tag] = cycle + quad_latency(bin) - 1;
    pool.push_back(int'(tag));
    quad_next++;
  endtask

  // Allocation takes the lowest free entry. A tag that has never been used
  // since reset, or whose bin has begun to stream out, is free. A returned
  // entry is picked two cycles after its return at the earliest and is free
  // from the cycle after its pick.
  task automatic check_allocation(int tag, int bin);
    int expected;
    if (tag_state[tag] == TAG_RETURNED && cycle < tag_return_cycle[tag] + 4) begin
      fail($sformatf("tag %0d allocated again %0d cycles after its return, before its entry can be free",
                     tag, cycle - tag_return_cycle[tag]));
    end
    for (int t = 0; t < tag; t++) begin
      if (tag_state[t] == TAG_FREE) begin
        fail($sformatf("tag %0d allocated while the lower tag %0d is free", tag, t));
        break;
      end
    end
    if (tag_check_bin.exists(bin)) begin
      exact_tags++;
      if (chain_bin == bin && cycle - 1 == chain_pick) allocations_at_pick++;
      if (chain_bin == bin && cycle - 1 == chain_pick + 1) allocations_after_pick++;
      expected = 0;
      while (expected < 64 && !(tag_state[expected] == TAG_FREE
                                || (tag_state[expected] == TAG_RETURNED && tag_bin[expected] == bin
                                    && cycle - 1 >= tag_free_from[expected]))) begin
        expected++;
      end
      if (tag != expected) begin
        fail($sformatf("quad %0d of bin %0d took tag %0d where lowest-free allocation gives tag %0d",
                       quad_next - seg_quad_first[seg], local_bin(bin), tag, expected));
      end
    end
    tag_state[tag] = TAG_HELD;
    tag_bin[tag] = bin;
  endtask

  function automatic bit stall_awaited();
    int quad;
    foreach (pool[i]) begin
      quad = held_quad[pool[i]];
      if (return_hold.exists(quad)) begin
        if (return_hold[quad].after_stall >= stall_count) return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // The first stall of a segment, with every quad in the window held, gives
  // the depth. Every later stall must find as many quads held, or some
  // returned quad has been kept in the window.
  task automatic watch_window_stall();
    if (!monitoring || cycle - last_send_cycle < 32 || credit_balance <= 0 || !stall_awaited()) return;
    $display("window stall %0d of segment %0d at cycle %0d: %0d quads held by the cluster",
             stall_count, seg, cycle, pool.size());
    if (stall_count == 0) begin
      window_depth = pool.size();
      if (window_depth % 8 != 0 || window_depth < 32 || window_depth > 64) begin
        fail($sformatf("window filled with %0d held quads, not a depth from 32 to 64 in steps of 8", window_depth));
      end
    end else if (pool.size() != window_depth) begin
      fail($sformatf("window stall %0d with %0d quads held by the cluster, where its depth is %0d",
                     stall_count, pool.size(), window_depth));
    end
    stall_cycle[stall_count] = cycle;
    stall_count++;
    last_send_cycle = cycle;
  endtask

  task automatic release_bin_tags(int bin);
    for (int t = 0; t < 64; t++) if (tag_state[t] == TAG_RETURNED && tag_bin[t] == bin) tag_state[t] = TAG_FREE;
  endtask

  task automatic watch_ret_credit();
    if (!monitoring || !ret_credit) return;
    if (shader_in_reset) begin
      fail("ret_credit pulsed before the cluster left reset, so the credit is lost");
      return;
    end
    ret_credits++;
    ret_credit_pulses++;
    if (ret_credit_pulses == 1) begin
      initial_credit_offset = cycle - release_cycle;
      if (initial_credit_offset < 16 || initial_credit_offset > 24) begin
        fail($sformatf("first return credit %0d cycles after core reset release", initial_credit_offset));
      end
    end else if (ret_credit_pulses <= RETURN_CREDITS && ret_credit_last != cycle - 1) begin
      fail($sformatf("initial return credit %0d is not in the cycle after the one before", ret_credit_pulses));
    end
    if (ret_credit_pulses > RETURN_CREDITS && return_edges.size() > 0) begin
      if (cycle - return_edges[0] > credit_cycles_worst) credit_cycles_worst = cycle - return_edges[0];
      void'(return_edges.pop_front());
    end
    if (ret_credits > RETURN_CREDITS) fail($sformatf("cluster holds %0d return credits", ret_credits));
    ret_credit_last = cycle;
  endtask

  // next step of the return script
  function automatic int script_return();
    int quad;
    int index;
    int start;
    if (script_next >= script_quad.size()) return -1;
    quad = script_quad[script_next];
    if (quad >= quad_next || quad >= seg_quad_first[seg + 1]) return -1;
    index = -1;
    foreach (pool[i]) if (held_quad[pool[i]] == quad) index = i;
    if (index < 0 || held_ready[pool[index]] > cycle) return -1;
    if (return_hold.exists(quad) && !hold_open(return_hold[quad])) return -1;
    case (script_anchor[script_next])
      0: start = script_next > 0 ? script_last_cycle : quad_sent_cycle[quad];
      1: start = quad_sent_cycle[quad];
      default: begin
        if (quad_next <= bin_last_quad[quad_bin[quad]]) return -1;
        start = last_quad_cycle[quad_bin[quad]];
      end
    endcase
    if (cycle < start + script_delay[script_next]) return -1;
    return index;
  endfunction

  function automatic int choose_return();
    int candidates[$];
    int order;
    int tag;
    foreach (pool[i]) begin
      tag = pool[i];
      if (held_ready[tag] <= cycle && may_return(held_quad[tag])) candidates.push_back(i);
    end
    if (candidates.size() == 0 || !chance(return_percent)) return -1;
    order = bin_order(quad_bin[held_quad[pool[candidates[0]]]]);
    if (order == ORDER_OLDEST) return candidates[0];
    if (order == ORDER_RANDOM) return candidates[next_random() % candidates.size()];
    // newest first, once a batch has gathered
    if (candidates.size() < batch_size && cycle - held_ready[pool[candidates[0]]] < 16) return -1;
    return candidates[candidates.size() - 1];
  endfunction

  task automatic send_return(int index);
    int tag = pool[index];
    int bin = quad_bin[held_quad[tag]];
    pool.delete(index);
    held[tag] = 1'b0;
    return_cycle_of[held_quad[tag]] = cycle;
    tag_state[tag] = TAG_RETURNED;
    tag_return_cycle[tag] = cycle;
    if (tag_check_bin.exists(bin)) begin
      // two cycles after its return and after the pick of the quad before
      chain_pick = chain_pick + 2 > cycle + 2 ? chain_pick + 2 : cycle + 2;
      chain_bin = bin;
      tag_free_from[tag] = chain_pick + 1;
    end
    if (script_next < script_quad.size() && script_quad[script_next] == held_quad[tag]) begin
      if (script_anchor[script_next] == 0 && script_next > 0 && cycle != script_last_cycle + script_delay[script_next]) begin
        fail($sformatf("scripted return of quad %0d came %0d cycles after the one before, not %0d",
                       held_quad[tag] - seg_quad_first[seg], cycle - script_last_cycle, script_delay[script_next]));
      end
      script_next++;
      script_last_cycle = cycle;
    end
    ret_valid = 1'b1;
    ret_tag = 6'(tag);
    ret_data = return_data(held_key[tag]);
    ret_credits--;
    last_returned_tag = tag;
    if (!first_return_cycle.exists(bin)) begin
      first_return_cycle[bin] = cycle + 1;
      first_return_ns[bin] = $realtime + core_low;
    end
    last_return_cycle[bin] = cycle + 1;
    return_edges.push_back(cycle + 1);
    last_progress = cycle;
  endtask

  // A stray return is only safe on a tag that the slice cannot have issued,
  // so quad credits are held back until every credited quad has arrived.
  task automatic send_stray();
    int tag = last_returned_tag;
    while (held[tag]) tag = int'(next_random() % 64);
    send_stray_on(tag);
  endtask

  task automatic send_stray_on(int tag);
    ret_valid = 1'b1;
    ret_tag = 6'(tag);
    ret_data = {4{64'hBAD0_0BAD_BAD0_0BAD}} ^ {192'b0, 32'(cycle), 32'(tag)};
    ret_credits--;
    strays++;
    return_edges.push_back(cycle + 1);
  endtask

  task automatic drive_returns();
    int index;
    ret_valid = 1'b0;
    if (!monitoring || shader_in_reset) return;
    if (cycle == placed_stray_cycle) begin
      if (ret_credits == 0) fail($sformatf("no return credit for the stray return placed on tag %0d", placed_stray_tag));
      else send_stray_on(placed_stray_tag);
      return;
    end
    if (stray_period > 0) begin
      if (stray_phase == 0 && next_random() % stray_period == 0) begin
        stray_phase = 1;
        stray_quiet = 0;
      end else if (stray_phase == 1) begin
        stray_quiet = credit_balance == 0 ? stray_quiet + 1 : 0;
        if (stray_quiet >= 4 && ret_credits > 0) begin
          send_stray();
          stray_phase = 0;
          return;
        end
      end
    end
    if (ret_credits == 0) return;
    index = script_return();
    if (index < 0) index = choose_return();
    if (index >= 0) send_return(index);
  endtask

  task automatic drive_quad_credit();
    quad_credit = 1'b0;
    if (shader_in_reset) return;
    if (credits_by_hand) begin
      if (hand_credit && initial_quad_credits > 0 && cycle >= shader_release_cycle + 16) begin
        quad_credit = 1'b1;
        hand_credit = 1'b0;
        hand_credit_cycle = cycle;
        initial_quad_credits--;
      end
    end else if (initial_quad_credits > 0) begin
      if (cycle >= shader_release_cycle + 16 + initial_credit_delay) begin
        quad_credit = 1'b1;
        initial_quad_credits--;
      end
    end else if (owed_quad_credits > 0 && !withhold_credits && stray_phase == 0 && chance(credit_percent)) begin
      quad_credit = 1'b1;
      owed_quad_credits--;
    end
    if (quad_credit) credit_balance++;
  endtask

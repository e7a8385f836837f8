  // run settings and scenarios
  int credit_release_cycle = 0;
  int max_cycles = 120000;
  int seg_skews[3] = '{-8, 5, -3};
  int short_reset_delays[9] = '{0, 1, 2, 0, 1, 2, 0, 1, 2};
  int return_reset_offsets[5] = '{0, 1, 2, 3, 4};
  int stray_leads[3] = '{3, 2, 1};

  task automatic configure();
    case (test_name)
      "workload": begin
        hold_for_previous_bin = 1'b1;
      end
      "quad_cycles": begin
        latency_max = 3;
      end
      "latency": begin
        stamp_spacing = 40;
        stamps_after_store = 1'b1;
      end
      "random": begin
        latency_max = 40;
        return_order = ORDER_RANDOM;
        return_percent = 70;
        stray_period = 300;
        credit_percent = 60;
        cmd_gap_percent = 30;
        stamp_gap_percent = 30;
        store_stall_percent = 30;
        arready_stall_percent = 40;
        rvalid_gap_percent = 40;
      end
      "core_reset": begin
        latency_max = 10;
        return_order = ORDER_RANDOM;
      end
      "axi_reset": begin
        latency_max = 8;
        return_order = ORDER_RANDOM;
        // beats taken before the reset and axi cycles after the last of them
        reset_plan_after = '{2, 4, 4, 4, 4, 3, 4};
        reset_plan_delay = '{0, 0, 1, 2, 3, 0, 5};
      end
      "bins": begin
        latency_max = 4;
        return_order = ORDER_RANDOM;
      end
      "credit_skew": begin
        skew = 8;
        shader_release_at = core_release_at + skew;
      end
      "ordering": begin
      end
      "reset_corners": begin
        latency_max = 6;
        return_order = ORDER_RANDOM;
      end
      "test_mode": begin
        latency_max = 6;
        return_order = ORDER_RANDOM;
        traffic_held = 1'b1;
      end
      default: begin
        $display("BENCH FAIL: unknown test %s", test_name);
        $finish;
      end
    endcase
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(negedge core_step_clk);
    #0.2;
  endtask

  task automatic wait_segment_done();
    while (!(monitoring && segment_done())) wait_cycles(1);
  endtask

  // quad credits are held back until the slice has spent the initial ones,
  // which shows that it counted every one of them and no more
  task automatic check_credit_counts();
    int start;
    withhold_credits = 1'b1;
    while (shader_in_reset || !monitoring || initial_quad_credits > 0) wait_cycles(1);
    start = cycle;
    while (quads_received < quad_credit_cap && cycle - start < 64) wait_cycles(1);
    wait_cycles(24);
    if (quads_received != quad_credit_cap) begin
      fail($sformatf("slice sent %0d quads on %0d initial quad credits (cluster released %0d cycles from the slice)",
                     quads_received, quad_credit_cap, skew));
    end
    while (pool.size() > 0) wait_cycles(1);
    wait_cycles(16);
    if (ret_credits != RETURN_CREDITS) begin
      fail($sformatf("cluster holds %0d return credits with nothing in flight (released %0d cycles from the slice)",
                     ret_credits, skew));
    end
    withhold_credits = 1'b0;
    credit_release_cycle = cycle;
  endtask

  task automatic check_credit_throughput();
    int bin = seg_bin_first[seg];
    int quads = bin_quads[bin] - quad_credit_cap;
    int spent = last_quad_cycle[bin] - credit_release_cycle;
    $display("segment %0d, cluster released %0d cycles from the slice: %0d quads in %0d cycles after the credits were let go",
             seg, skew, quads, spent);
    if (spent > quads + 24) fail($sformatf("quad rate reduced: %0d quads took %0d cycles", quads, spent));
  endtask

  // The mode changes while the core, axi and scan clocks are all low, so no
  // clock of the slice sees an extra edge.
  task automatic enter_test_mode();
    do begin
      @(negedge core_clk);
      #0.05;
    end while (axi_clk);
    test_mode = 1'b1;
    scan_running = 1'b1;
    $display("test mode from %0.3f ns, core cycle %0d: group clocks at %0.3f ns", $realtime, cycle, scan_period);
  endtask

  // The return is driven at a falling edge and captured at the next rising
  // edge, so a reset driven low offset falling edges later is first sampled
  // low offset cycles after the return's arrival edge.
  task automatic reset_after_return(int offset);
    int probe = seg_bin_first[seg] + 1;
    int first = bin_last_quad[probe] - bin_quads[probe] + 1;
    int sent;
    hold_bin = 1;
    while (!return_cycle_of.exists(first)) wait_cycles(1);
    sent = return_cycle_of[first];
    if (offset > 0) wait_cycles(offset);
    report_reset();
    $display("short core reset %0d cycles after the arrival edge of the return of tag %0d, %0d quads held",
             cycle - sent, last_returned_tag, pool.size());
    if (cycle != sent + offset || pool.size() != bin_quads[probe] - 1) begin
      fail($sformatf("core reset planned %0d cycles after a return with %0d quads held, placed %0d cycles after it with %0d",
                     offset, bin_quads[probe] - 1, cycle - sent, pool.size()));
    end
    hold_bin = -1;
    begin_core_reset(3, 0);
  endtask

  // The bin's only quad waits at allocation for a single credit and takes tag
  // 0 of the empty window. A stray on tag 0 goes lead cycles before the quad
  // leaves, by the credit to quad cycles that the first bin measured.
  task automatic single_credit(int index, int lead, inout int latency);
    int bin = seg_bin_first[seg] + index;
    int stamp = seg_stamp_first[seg] + index;
    int quad = seg_quad_first[seg] + index;
    int credit;
    int sent;
    int tag;
    int strays_before = strays;

    while (!(stamp_taken_cycle.exists(stamp) && ret_credits == RETURN_CREDITS
             && (fetch_bin > bin + 1 || (fetch_bin == bin + 1 && !burst_active)))) begin
      wait_cycles(1);
    end
    wait_cycles(64);
    credit = cycle + 1;
    hand_credit = 1'b1;
    if (lead > 0) begin
      if (lead > latency) fail($sformatf("a stray %0d cycles before the quad would come before its credit", lead));
      placed_stray_cycle = credit + latency - lead;
      placed_stray_tag = 0;
    end

    while (!quad_sent_cycle.exists(quad)) wait_cycles(1);
    sent = quad_sent_cycle[quad];
    tag = -1;
    for (int t = 0; t < 64; t++) if (held[t] && held_quad[t] == quad) tag = t;
    if (lead == 0) latency = sent - hand_credit_cycle;
    if (lead > 0) begin
      $display("bin %0d: quad sent %0d cycles after its credit with tag %0d, a stray return on tag 0 %0d cycles before it",
               local_bin(bin), sent - hand_credit_cycle, tag, sent - placed_stray_cycle);
    end else begin
      $display("bin %0d: quad sent %0d cycles after its credit with tag %0d", local_bin(bin), sent - hand_credit_cycle, tag);
    end
    if (hand_credit_cycle != credit || sent - credit != latency || tag != 0 || strays != strays_before + (lead > 0)) begin
      fail($sformatf("bin %0d: quad with tag %0d sent %0d cycles after a credit in cycle %0d and %0d strays, where tag 0 %0d cycles after cycle %0d and %0d were planned",
                     local_bin(bin), tag, sent - hand_credit_cycle, hand_credit_cycle, strays - strays_before,
                     latency, credit, lead > 0));
    end

    // the stray's credit is back before the quad's own return
    while (cycle < sent + 39) wait_cycles(1);
    if (lead > 0 && ret_credits != RETURN_CREDITS) begin
      fail($sformatf("bin %0d: cluster holds %0d return credits %0d cycles after a stray return",
                     local_bin(bin), ret_credits, cycle - placed_stray_cycle));
    end
    while (!last_beat_cycle.exists(bin)) wait_cycles(1);
  endtask

  task automatic report_reset();
    $display("core reset released at cycle %0d: first command taken %0d cycles and first stamp %0d cycles after release",
             release_cycle, first_cmd_after_reset, first_stamp_after_reset);
  endtask

  task automatic print_figures();
    int worst;
    int bin;
    int last;
    case (test_name)
      "workload": begin
        worst = 0;
        for (int b = 1; b < bin_clear.size(); b++) begin
          int start = first_return_cycle[b] > last_beat_cycle[b - 1] ? first_return_cycle[b] : last_beat_cycle[b - 1];
          $display("bin %0d drains in %0d cycles", b, first_beat_cycle[b] - start);
          if (first_beat_cycle[b] - start > worst) worst = first_beat_cycle[b] - start;
        end
        $display("FIGURE drain_cycles %0d", worst);
        if (worst > 272) fail($sformatf("drain_cycles %0d over the bound of 272", worst));
        bin = bin_clear.size() - 2;
        $display("FIGURE peak_start_ns %0.3f", first_return_ns[bin] + 8.0 * core_period);
        $display("FIGURE peak_end_ns %0.3f", first_beat_ns[bin] - 8.0 * core_period);
      end
      "quad_cycles": begin
        worst = last_quad_cycle[0] - first_quad_cycle[0] + 1;
        $display("FIGURE quad_cycles %0d", worst);
        if (worst > 528) fail($sformatf("quad_cycles %0d over the bound of 528", worst));
      end
      "latency": begin
        worst = 0;
        for (int b = 0; b < bin_clear.size(); b++) begin
          if (first_beat_cycle[b] - last_return_cycle[b] > worst) worst = first_beat_cycle[b] - last_return_cycle[b];
        end
        $display("FIGURE latency_cycles %0d", worst);
        $display("FIGURE credit_cycles %0d", credit_cycles_worst);
      end
      "axi_reset": begin
        $display("%0d axi resets; worst %0d axi cycles from a release to the next accepted read address",
                 axi_resets, refetch_worst);
        if (axi_resets != reset_plan_after.size()) fail($sformatf("only %0d of the planned axi resets took place", axi_resets));
      end
      "reset_corners": begin
        $display("%0d axi resets; worst %0d axi cycles from a release to the next accepted read address",
                 axi_resets, refetch_worst);
        if (axi_resets != 2 + $size(short_reset_delays)) begin
          fail($sformatf("%0d of the %0d planned axi resets took place", axi_resets, 2 + $size(short_reset_delays)));
        end
      end
      "random": begin
        $display("%0d stray returns", strays);
        if (strays == 0) fail("no stray return was sent");
      end
      "ordering": report_overlap_chain();
      default: ;
    endcase
  endtask

  // Picks are not visible at the ports. A bin's store-out starts a fixed
  // number of cycles after its last pick, and its first pick follows its
  // first return by a fixed number, so a bin's span from first return to
  // first beat, less that of a one-quad bin, counts its picks.
  task automatic report_overlap_chain();
    int single = bin_clear.size() - 3;
    int apart = single + 1;
    int chain = single + 2;
    int base;
    int apart_cycles;
    int chain_cycles;
    logic [14:0] footprint[$];
    logic [14:0] unique_footprints[$];

    for (int b = single; b <= chain; b++) begin
      if (!first_return_cycle.exists(b) || !first_beat_cycle.exists(b)) begin
        fail($sformatf("bin %0d of the overlap chain has no return or no store-out", local_bin(b)));
        return;
      end
    end

    // bin shapes
    foreach (quad_key[q]) if (quad_bin[q] == chain) footprint.push_back(quad_key[q][14:0]);
    unique_footprints = footprint.unique();
    if (bin_quads[single] != 1 || footprint.size() < 16 || unique_footprints.size() != 1
        || footprint[0][14:11] != 4'd0) begin
      fail($sformatf("the overlap chain is not one 1x1 quad and at least 16 on one 1x1 footprint: %0d, %0d on %0d",
                     bin_quads[single], footprint.size(), unique_footprints.size()));
      return;
    end
    footprint.delete();
    foreach (quad_key[q]) if (quad_bin[q] == apart) footprint.push_back(quad_key[q][14:0]);
    unique_footprints = footprint.unique();
    if (footprint.size() != bin_quads[chain] || unique_footprints.size() != footprint.size()) begin
      fail($sformatf("the bin of quads apart has %0d quads on %0d footprints", footprint.size(), unique_footprints.size()));
      return;
    end

    base = first_beat_cycle[single] - first_return_cycle[single];
    apart_cycles = first_beat_cycle[apart] - first_return_cycle[apart] - base + 1;
    chain_cycles = first_beat_cycle[chain] - first_return_cycle[chain] - base + 1;
    $display("one quad from its return to the first store-out beat in %0d cycles", base);
    $display("%0d quads apart picked in %0d cycles, %0d quads on one footprint in %0d cycles",
             bin_quads[apart], apart_cycles, bin_quads[chain], chain_cycles);
    $display("FIGURE overlap_chain_cycles %0d", chain_cycles);
    $display("FIGURE overlap_chain_quads %0d", bin_quads[chain]);
  endtask

  // directed situations that the run must have reached
  task automatic check_directed();
    int quads = 0;
    if (script_next != script_quad.size()) begin
      fail($sformatf("%0d of %0d scripted returns took place", script_next, script_quad.size()));
    end
    foreach (tag_check_bin[b]) quads += bin_quads[b];
    if (exact_tags != quads) fail($sformatf("%0d of %0d quads had their tags checked", exact_tags, quads));
    if (quads > 0) begin
      $display("%0d quads on one footprint: %0d allocated in the pick cycle of the quad before, %0d in the cycle after",
               quads, allocations_at_pick, allocations_after_pick);
      if (allocations_at_pick == 0 || allocations_after_pick == 0) fail("no allocation met the pick cycle of the quad before");
    end
    foreach (cmd_hold[c]) begin
      if (cmd_hold[c].after_stamp >= 0 && cmd_hold[c].after_store >= 0) begin
        $display("stamp %0d taken %0d cycles before bin %0d, which holds its parity, ended its store-out",
                 cmd_hold[c].after_stamp, last_beat_cycle[cmd_hold[c].after_store] - stamp_taken_cycle[cmd_hold[c].after_stamp],
                 cmd_hold[c].after_store);
        if (stamp_taken_cycle[cmd_hold[c].after_stamp] >= last_beat_cycle[cmd_hold[c].after_store]) begin
          fail("a bin's first stamp was not taken while the older bin of its parity was still held");
        end
      end
    end
  endtask

  task automatic finish_run();
    wait_cycles(64);
    if (ret_credits != RETURN_CREDITS) fail($sformatf("cluster holds %0d return credits at the end", ret_credits));
    check_directed();
    print_figures();
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  endtask

  initial begin : scenario
    string path;
    logic [31:0] address;
    int latency;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("max_errors=%d", max_errors)) max_errors = 8;
    if ($value$plusargs("seed=%d", seed)) path = $sformatf("tb/vectors/%s_%0d.txt", test_name, seed);
    else path = $sformatf("tb/vectors/%s.txt", test_name);
    random_state = 32'h9E3779B9 ^ (seed * 32'h85EBCA6B);
    for (int i = 0; i < test_name.len(); i++) random_state = (random_state ^ 32'(test_name[i])) * 32'h01000193;
    if (random_state == 0) random_state = 1;
    load_vectors(path);
    configure();
    start_segment(0);

    case (test_name)
      "core_reset": begin
        // bin 0 in flight with half its quads held, bin 1's map two beats in
        hold_even_bin = 0;
        axi_stall_address = bin_address[seg_bin_first[0] + 1];
        while (!(monitoring && axi_stalled && pool.size() > 0 && quad_next - seg_quad_first[0] >= 32)) wait_cycles(1);
        $display("core reset with %0d quads held and a map burst two beats in", pool.size());
        hold_even_bin = -1;
        assert_core_reset(16, 0);

        // bin 0 half streamed out, bin 1 in flight
        hold_bin = 1;
        store_stall_percent = 20;
        while (!(monitoring && store_bin == seg_bin_first[1] && store_beat >= 256 && pool.size() > 0)) wait_cycles(1);
        report_reset();
        $display("core reset with store-out at beat %0d and %0d quads held", store_beat, pool.size());
        hold_bin = -1;
        store_stall_percent = 0;
        assert_core_reset(16, -4);
        wait_segment_done();
        report_reset();

        // resets of three edges just after the first return of a bin whose
        // other quads are held, each followed by a checked bin
        wait_cycles(64);
        assert_core_reset(16, 0);
        foreach (return_reset_offsets[i]) reset_after_return(return_reset_offsets[i]);
        wait_segment_done();
        report_reset();
      end
      "reset_corners": begin
        // core reset with the second map's burst one beat in, held until the
        // next fetch is waiting behind it
        axi_stall_after = 1;
        axi_stall_address = bin_address[seg_bin_first[0] + 1];
        while (!(monitoring && axi_stalled)) wait_cycles(1);
        $display("core reset with the read of %h stalled after beat %0d", axi_stall_address, axi_stall_after - 1);
        address = axi_stall_address;
        assert_core_reset(16, 0);
        axi_stall_address = address;
        while (!monitoring || cycle < release_cycle + 40) wait_cycles(1);
        axi_stall_address = '0;

        // axi reset when bin 2's begin packet is taken, then once bin 3's
        // read address has been taken, then resets of three axi edges 0 to 2
        // cycles after the begin packets of bins 4 to 12
        pending_address = bin_address[seg_bin_first[1] + 2];
        axi_reset_cmd = bin_cmd_first[seg_bin_first[1] + 2] + 1;
        reset_at_address = bin_address[seg_bin_first[1] + 3];
        foreach (short_reset_delays[i]) short_reset_wait[bin_cmd_first[seg_bin_first[1] + 4 + i] + 1] = short_reset_delays[i];
        wait_segment_done();
        report_reset();

        // core reset with nothing in flight
        wait_cycles(64);
        assert_core_reset(16, 0);
        check_credit_counts();
        wait_segment_done();
        report_reset();
      end
      "test_mode": begin
        // reset and initial credits in functional mode, since test mode
        // blocks the reset ports
        while (!(monitoring && !shader_in_reset && initial_quad_credits == 0 && ret_credits == RETURN_CREDITS)) begin
          wait_cycles(1);
        end
        wait_cycles(8);
        enter_test_mode();
        traffic_held = 1'b0;
        wait_segment_done();
      end
      "credit_skew": begin
        check_credit_counts();
        wait_segment_done();
        check_credit_throughput();
        foreach (seg_skews[i]) begin
          assert_core_reset(16, seg_skews[i]);
          check_credit_counts();
          wait_segment_done();
          check_credit_throughput();
        end

        // quad credits one at a time, strays on the tag of the waiting quad
        assert_core_reset(16, 0);
        credits_by_hand = 1'b1;
        single_credit(0, 0, latency);
        foreach (stray_leads[i]) single_credit(i + 1, stray_leads[i], latency);
        credits_by_hand = 1'b0;
        wait_segment_done();
      end
      default: wait_segment_done();
    endcase
    finish_run();
  end

  // one step of every core-side agent, in a fixed order
  always @(negedge core_step_clk) begin
    check_core_reset();
    watch_quads();
    watch_ret_credit();
    watch_store();
    drive_commands();
    drive_stamps();
    drive_quad_credit();
    watch_window_stall();
    drive_returns();
    if (monitoring && cycle - last_progress > 4000) begin
      fail($sformatf("no transfer for 4000 cycles: segment %0d, quad %0d of %0d, bin %0d beat %0d, %0d quads held, %0d return credits, quad credit balance %0d",
                     seg, quad_next - seg_quad_first[seg], seg_quad_first[seg + 1] - seg_quad_first[seg],
                     local_bin(store_bin), store_beat, pool.size(), ret_credits, credit_balance));
      $finish;
    end
    if (cycle > max_cycles) begin
      fail("run exceeds its cycle limit");
      $finish;
    end
  end

  always @(negedge axi_step_clk) axi_step();

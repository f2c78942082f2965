// =============================================================================
// rmap_top_tests.svh
// Test sequences of the rmap_top testbench
// =============================================================================

  // ===========================================================================
  // Common steps of the tests
  // ===========================================================================

  int          scenario;

  // A page of the given slice, with its PASID, away from the traffic pool.
  function automatic bit [35:0] page_in_slice(int slice, bit [19:0] pasid);
    bit [35:0] page;
    do page = 36'h7_0000_0000 | (rand36() & 36'h0_0FFF_FFFF);
    while (slice_of(page, pasid) != slice);
    return page;
  endfunction

  task automatic wait_fences(input int owner, input int count, input int limit = 20000);
    int waited;
    waited = 0;
    while (fences_taken[owner] < count) begin
      @(posedge clk_core);
      if (++waited > limit) begin
        fail($sformatf("owner %0d never took FENCE number %0d", owner, count));
        return;
      end
    end
  endtask

  task automatic wait_flushes(input int owner, input int count, input int limit = 20000);
    int waited;
    waited = 0;
    while (flushes_taken[owner] < count) begin
      @(posedge clk_core);
      if (++waited > limit) begin
        fail($sformatf("owner %0d never took FLUSH number %0d", owner, count));
        return;
      end
    end
  endtask

  task automatic fill_owner(input int owner, input int count, input int first_place = 0);
    bit [35:0] page;
    int        place;
    for (int i = 0; i < count; i++) begin
      page  = pool_page();
      place = (first_place + i) % PLACES;
      while (place_busy[owner][place]) wait_cycles(1);
      void'(translate(owner, place, page, pasid_of(page), pick(1, 8)));
      if (i % 8 == 7) wait_cycles(4);
    end
  endtask

  task automatic mix_on(input int xlat, input int req);
    for (int k = 0; k < OWNERS; k++) xlat_per_mille[k] = xlat;
    req_per_mille = req;
  endtask

  // ===========================================================================
  // workload: invalidation throughput, then a sustained mix
  // ===========================================================================

  task automatic test_workload();
    int     base_completions;
    longint span;
    int     figure;
    int waited;

    link_policy      = 0;
    base_completions = completions_seen;
    first_beat_cycle = -1;
    for (int i = 0; i < 16; i++)
      submit(make_range(36'h0_0400_0000 + 36'(i * 1024), 10, 20'd0, 1'b0), 1'b1, 5'(i));
    begin
      waited = 0;
      while (completions_seen - base_completions < 16) begin
        @(posedge clk_core);
        if (++waited > 30000) begin
          fail("the 16 throughput requests did not complete");
          break;
        end
      end
    end
    span   = last_completion_cycle - first_beat_cycle + 1;
    figure = int'((span + 15) / 16);
    if (completions_seen - base_completions >= 16)
      $display("FIGURE invalidate_cycles %0d", figure);
    if (figure > 272) fail($sformatf("invalidate_cycles is %0d, above the bound of 272", figure));
    $display("throughput: %0d cycles from first beat to last completion", span);
    wait_quiet();

    // sustained mix
    link_policy        = 1;
    places_used        = 128;
    cpl_ready_per_mille = 900;
    for (int k = 0; k < OWNERS; k++) ready_per_mille[k] = 950;
    ack_delay_max[0]   = 6;
    ack_delay_max[1]   = 12;
    ack_delay_max[2]   = 3;
    mix_on(40, 25);
    for (int i = 0; i < 6; i++) begin
      wait_cycles(2000);
      reg_check(ADDR_STATUS, 1'b0);
      reg_check(ADDR_COMPLETIONS, 1'b0);
      reg_check(ADDR_REJECTS, 1'b0);
    end
    drain_and_check();
  endtask

  // ===========================================================================
  // race: inserts around activation and around the round-one ACKs
  // ===========================================================================

  // The owner's lookup is sent before the request, and its answer is timed by
  // the sweep, so the translation is always one that the request must remove.
  task automatic race_case(input int owner, input int offset, input bit from_fence,
                           input int fence_owner);
    bit [35:0] page;
    bit [19:0] pasid;
    int        id;
    int        place;
    int        index;
    longint    base;
    bit [3:0]  slot;

    scenario++;
    pasid = pasids[scenario % 3];
    page  = 36'h0_5000_0000 + 36'(scenario * 8);
    place = scenario % PLACES;
    while (place_busy[owner][place]) wait_cycles(1);

    // a neighbour already held by the other owners, found by the request
    void'(translate((owner + 1) % OWNERS, place, page + 1, pasid, 1));
    wait_cycles(8);

    void'(translate(owner, place, page, pasid, 100000));
    index = lookups.size() - 1;
    id    = model.requests.size();
    if (!from_fence && offset < 0) begin
      lookups[index].ready = cycle;
      wait_cycles(-offset);
    end
    submit(make_range(page, 1, pasid, 1'b0), scenario % 2 == 0, 5'(scenario));
    wait_accepted(id);
    base = model.requests[id].accepted;
    if (from_fence) begin
      wait_fences(fence_owner, fences_taken[fence_owner] + 1);
      base = cycle;
    end
    foreach (lookups[i])
      if (lookups[i].owner == owner && lookups[i].place == place && lookups[i].ready > cycle)
        lookups[i].ready = (base + offset > cycle) ? base + offset : cycle;
    wait_request_done(id);

    // a late second-round ACK for the freed slot must be dropped
    if (scenario % 4 == 0 && id < model.requests.size()) begin
      slot = 4'(model.requests[id].slot) | 4'b1000;
      push_command(2, short_command(CMD_ACK, 2, slot), 0);
    end
    wait_quiet();
  endtask

  task automatic race_burst(input int offset);
    bit [35:0] page;
    int        id;
    longint    base;
    scenario++;
    page = 36'h0_5200_0000 + 36'(scenario * 16);
    for (int n = 0; n < 4; n++) void'(translate(n % OWNERS, 100 + n, page + 36'(n), pasids[0], 100000));
    id = model.requests.size();
    submit(make_range(page, 2, pasids[0], 1'b0), 1'b1, 5'(scenario));
    wait_accepted(id);
    base = model.requests[id].accepted;
    foreach (lookups[i])
      if (lookups[i].place >= 100 && lookups[i].place < 104 && lookups[i].ready > cycle)
        lookups[i].ready = base + offset + (lookups[i].place - 100) > cycle ?
                           base + offset + (lookups[i].place - 100) : cycle;
    wait_request_done(id);
    wait_quiet();
  endtask

  task automatic test_race();
    scenario = 0;

    // around activation
    for (int offset = -6; offset <= 30; offset++) race_case(offset % 3 < 0 ? 0 : offset % 3, offset, 1'b0, 0);

    // INSERTs of one range in four consecutive cycles around activation
    for (int offset = -2; offset <= 14; offset += 2) race_burst(offset);

    // around the round-one ACKs, owner 0 first, owner 2 last
    owner_order_delay[0] = 0;
    owner_order_delay[1] = 24;
    owner_order_delay[2] = 48;
    for (int offset = -6; offset <= 72; offset += 3) race_case(1, offset, 1'b1, 0);
    for (int offset = 40; offset <= 60; offset++) race_case(0, offset, 1'b1, 0);
    owner_order_delay[1] = 0;
    owner_order_delay[2] = 0;

    // back-to-back requests that reuse slots while inserts race them
    xlat_latency_max = 12;
    places_used      = 32;
    pool_base        = 36'h0_5100_0000;
    pool_log2        = 6;
    req_max_open     = 3;
    mix_on(120, 200);
    wait_cycles(6000);

    reg_check(ADDR_DROPPED, 1'b0);
    drain_and_check();
    if (discarded == 0) fail("race: no translation came back after a FENCE that covered it");
    if (model.count_lo[ADDR_REJECTS] == 0) fail("race: no INSERT was rejected");
  endtask

  // ===========================================================================
  // overlap: two active requests on one range, both completion orders
  // ===========================================================================

  task automatic overlap_pair(input range_t first, input range_t second, input bit hold_first);
    int id;
    int first_done;
    id = model.requests.size();
    hold_request = hold_first ? id : id + 1;
    hold_cycles  = 300;
    submit(first, 1'b1, 5'(id));
    submit(second, 1'b1, 5'(id + 1));
    wait_request_done(id);
    wait_request_done(id + 1);
    first_done = (model.requests[id].done_cycle < model.requests[id + 1].done_cycle) ? 0 : 1;
    if (first_done != (hold_first ? 1 : 0))
      fail($sformatf("overlap: completion order %0d then %0d not reached", id + first_done,
                     id + 1 - first_done));
    hold_request = -1;
  endtask

  task automatic test_overlap();
    bit [35:0] page;
    int        id;
    hold_request     = -1;
    places_used      = 200;
    pool_log2        = 11;
    for (int round = 0; round < 6; round++) begin
      fill_owner(0, 60, round * 40);
      fill_owner(1, 60, round * 40);
      fill_owner(2, 60, round * 40);
      wait_quiet();
      page = pool_page();
      case (round)
        0: overlap_pair(make_range(page, 10, pasid_of(page), 0), make_range(page, 0, pasid_of(page), 0), 1);
        1: overlap_pair(make_range(page, 0, pasid_of(page), 0), make_range(page, 10, pasid_of(page), 0), 1);
        2: overlap_pair(make_range(page, 11, pasid_of(page), 0), make_range(page, 10, pasid_of(page), 0), 0);
        3: overlap_pair(make_range(page, 12, pasid_of(page), 1), make_range(page, 8, pasid_of(page), 0), 1);
        4: overlap_pair(make_range(page, 9, pasid_of(page), 1), make_range(page, 9, pasid_of(page), 0), 0);
        5: overlap_pair(make_range(page, 3, pasid_of(page), 0), make_range(page, 2, pasid_of(page), 1), 1);
      endcase
    end

    // request buffer and slots full while no completion is taken
    id = model.requests.size();
    cpl_ready_per_mille = 0;
    for (int n = 0; n < 80; n++) submit(make_range(36'h0_0600_0000 + 36'(n * 64), 0, pasids[0], 1'b0), 1'b1, 5'(n));
    wait_cycles(2000);
    if (model.requests.size() - id != 72 || pcie_req_ready)
      fail($sformatf("overlap: %0d requests accepted with no completion taken, pcie_req_ready %0b, expected 72 and 0",
                     model.requests.size() - id, pcie_req_ready));
    cpl_ready_per_mille = 1000;
    wait_request_done(id + 79);
    wait_quiet();

    // two one-page invalidates of one indexed page, back to back
    for (int n = 0; n < 4; n++) begin
      page = pool_page();
      void'(translate(n % OWNERS, 250 + n, page, pasid_of(page), 1));
      wait_quiet();
      id = model.requests.size();
      submit(make_range(page, 0, pasid_of(page), 1'b0), 1'b1, 5'd10);
      submit(make_range(page, 0, pasid_of(page), 1'b0), 1'b1, 5'd11);
      wait_request_done(id + 1);
      wait_quiet();
      if (cache_valid[n % OWNERS][250 + n]) fail("overlap: back-to-back invalidates left the page in place");
    end

    // both orders again with inserts racing the pair
    mix_on(60, 0);
    page = pool_page();
    overlap_pair(make_range(page, 10, pasid_of(page), 0), make_range(page, 4, pasid_of(page), 0), 1);
    page = pool_page();
    overlap_pair(make_range(page, 11, pasid_of(page), 1), make_range(page, 0, pasid_of(page), 0), 0);
    mix_on(60, 30);
    wait_cycles(4000);
    drain_and_check();
  endtask

  // ===========================================================================
  // owners: a slow owner, patch queues backed up into the SRAM
  // ===========================================================================

  task automatic test_owners();
    int     id;
    int     taken;
    bit     backlog;
    int     window;
    int     gap;

    places_used = PLACES;
    pool_log2   = 11;

    // 440 dependents of owner 1, some of them duplicates
    fill_owner(1, 256, 0);
    wait_quiet();
    fill_owner(1, 184, 0);
    fill_owner(0, 80, 0);
    fill_owner(2, 80, 0);
    wait_quiet();

    // owner 1 takes few records, so its patch queue backs up into the SRAM
    ready_per_mille[1] = 30;
    xlat_latency_max   = 10;
    id = model.requests.size();
    submit(make_range(pool_base, pool_log2, pasids[0], 1'b1), 1'b1, 5'd1);
    submit(make_range(pool_base, 10, pasids[1], 1'b0), 1'b1, 5'd2);
    submit(make_range(pool_base + 1024, 10, pasids[2], 1'b0), 1'b1, 5'd3);
    wait_cycles(1200);

    // the backlog must drain at half a record a cycle or better
    backlog = 1;
    ready_per_mille[1] = 1000;
    wait_cycles(2);
    taken  = records_taken[1];
    window = 0;
    gap    = 0;
    repeat (256) begin
      @(posedge clk_core);
      window++;
      gap = own1_rec_valid ? 0 : gap + 1;
      if (gap > 3) backlog = 0;
    end
    taken = records_taken[1] - taken;
    if (backlog) begin
      $display("owner 1 backlog drain: %0d records in %0d cycles", taken, window);
      if (taken * 2 < window - 4)
        fail($sformatf("patch queue with a backlog delivered %0d records in %0d cycles", taken, window));
    end else begin
      fail("owners: the patch queue of owner 1 emptied before the drain rate was measured");
    end
    ready_per_mille[1] = 125;
    xlat_per_mille[1]  = 400;
    wait_request_done(id, 20000);
    wait_request_done(id + 2, 20000);
    xlat_per_mille[1]  = 0;
    ready_per_mille[1] = 1000;

    // owner 2 takes nothing until its patch queue and SRAM are full
    fill_owner(2, 256, 0);
    wait_quiet();
    fill_owner(2, 64, 0);
    wait_quiet();
    ready_per_mille[2] = 0;
    taken = records_taken[2];
    id = model.requests.size();
    submit(make_range(pool_base, pool_log2, pasids[0], 1'b1), 1'b1, 5'd5);
    wait_cycles(1500);
    if (records_taken[2] != taken) fail("owners: owner 2 took a record while its ready was low");
    ready_per_mille[2] = 1000;
    wait_request_done(id, 20000);
    wait_quiet();

    // owner 1 stops sending on own_ins while it keeps taking records
    fill_owner(1, 120, 0);
    wait_quiet();
    id = model.requests.size();
    send_pause[1] = cycle + 1500;
    ready_per_mille[1] = 300;
    submit(make_range(pool_base, pool_log2, pasids[0], 1'b1), 1'b1, 5'd4);
    wait_cycles(400);
    void'(translate(1, 7, pool_page(), pasids[1], 1));
    wait_request_done(id, 20000);
    ready_per_mille[1] = 125;

    // owner 1 slow on records while own_ins is full of its INSERTs
    mix_on(60, 20);
    xlat_per_mille[1]  = 250;
    ready_per_mille[1] = 60;
    ack_delay_max[0]   = 20;
    wait_cycles(2500);
    ready_per_mille[1] = 1000;
    drain_and_check();
  endtask

  // ===========================================================================
  // walk: large ranges, global requests and PASID selection
  // ===========================================================================

  task automatic test_walk();
    bit [35:0] page;
    int        id;

    places_used = 200;
    pool_log2   = 13;

    // one page under two PASIDs, in two places of owner 2
    page = pool_page();
    void'(translate(2, 254, page, pasids[1], 2));
    void'(translate(2, 255, page, pasids[2], 2));
    fill_owner(0, 120, 0);
    fill_owner(1, 120, 0);
    fill_owner(2, 120, 0);
    wait_quiet();

    // PASID-selective walk leaves the other PASID in place
    id = model.requests.size();
    submit(make_range(page, 12, pasids[1], 1'b0), 1'b1, 5'd1);
    wait_request_done(id);
    if (!cache_valid[2][255]) fail("walk: a walk of one PASID removed the same page of another");
    if (cache_valid[2][254])  fail("walk: a walk left its own PASID's page in place");

    // walks of every size, some global, some without a PASID prefix
    for (int log2 = 11; log2 <= 16; log2++) begin
      page = pool_page();
      submit(make_range(page, log2, pasid_of(page), log2 % 2), log2 != 12, 5'(log2));
    end
    page = pool_page();
    submit(make_range(page, 0, 20'd0, 1'b1), 1'b0, 5'd20);
    page = pool_page();
    submit(make_range(page, 5, pasids[2], 1'b1), 1'b1, 5'd21);
    submit(make_range(36'd0, 36, pasids[1], 1'b0), 1'b1, 5'd22, 1'b1);
    wait_quiet(60000);

    fill_owner(0, 100, 0);
    fill_owner(1, 100, 0);
    wait_quiet();
    submit(make_range(pool_base, 35, pasids[0], 1'b0), 1'b0, 5'd23);
    submit(make_range(pool_base, 20, pasids[2], 1'b1), 1'b1, 5'd24);
    mix_on(60, 0);
    wait_cycles(1500);
    submit(make_range(pool_base + 36'h1000, 12, pasids[1], 1'b0), 1'b1, 5'd25);
    traffic_off();
    wait_quiet(60000);
    drain_and_check();

    walk_set_order();
  endtask

  // A WALK sends its chains in set order. Each slice gets an entry in set 4
  // and then one in set 0, and owner 0 must see set 0's record first.
  task automatic walk_set_order();
    bit [35:0] pages [SLICES][2];
    int        arrival [SLICES][2];
    int        id;

    core_reset_pulse(30.0);
    wait_core_ready();
    wait_quiet();
    for (int s = 0; s < SLICES; s++)
      for (int n = 1; n >= 0; n--) begin
        pages[s][n] = page_at(s, 4 * n, pasids[0], 26'(rand32()));
        keep_translation(0, 2 * s + n, pages[s][n], pasids[0], cycle, 1'b0);
      end
    wait_quiet();

    watched_pages.delete();
    watching = 1;
    id = model.requests.size();
    submit(make_range(36'd0, 36, pasids[0], 1'b0), 1'b1, 5'd26);
    wait_request_done(id);
    wait_quiet();
    watching = 0;

    foreach (arrival[s, n]) arrival[s][n] = -1;
    foreach (watched_pages[i])
      for (int s = 0; s < SLICES; s++)
        for (int n = 0; n < 2; n++)
          if (watched_pages[i] == pages[s][n]) arrival[s][n] = i;
    for (int s = 0; s < SLICES; s++)
      if (arrival[s][0] < 0 || arrival[s][1] < 0)
        fail($sformatf("walk: a record of slice %0d did not arrive", s));
      else if (arrival[s][1] < arrival[s][0])
        fail($sformatf("walk: slice %0d sent the record of set 4 before that of set 0", s));
    drain_and_check();
  endtask

  // ===========================================================================
  // flush: core resets in traffic, uncorrectable errors, then two_flushes
  // ===========================================================================

  // For an index entry, the request looks up a clean neighbour in the same
  // set, so that its LOOKUP is the command that meets the error.
  task automatic error_case(input int slice, input bit target_record);
    bit [35:0] page;
    bit [35:0] neighbour;
    bit [19:0] pasid;
    int        id;
    int        flushes_before;

    traffic_off();
    wait_quiet();
    pasid = pasids[1];
    page  = page_in_slice(slice, pasid);
    neighbour = page;
    if (!target_record) begin
      while (neighbour == page || set_of(neighbour, pasid) != set_of(page, pasid))
        neighbour = page_in_slice(slice, pasid);
      void'(translate(1, 4, neighbour, pasid, 1));
      wait_quiet();
    end
    reg_write(ADDR_ERR_INJECT, {24'd0, 4'(1 << slice), 1'b0, target_record, 2'd2});
    void'(translate(0, 3, page, pasid, 1));
    wait_quiet();
    reg_write(ADDR_ERR_INJECT, 32'd0);
    model.arm_uncorrectable(slice);
    if (!target_record) model.forbid_found(neighbour, pasid);
    flushes_before = flushes_taken[1];

    mix_on(30, 0);
    id = model.requests.size();
    submit(make_range(neighbour, 0, pasid, 1'b0), 1'b1, 5'd7);
    wait_request_done(id);
    wait_flushes(1, flushes_before + 1);
    traffic_off();
    wait_quiet();
    reg_check(ADDR_UNCORRECTABLE);
    reg_check(ADDR_ERR_LOG);
    reg_check(ADDR_IRQ_STATUS);
    model.error_recovered();
    reg_write(ADDR_ERR_LOG, 32'd0);
    reg_check(ADDR_ERR_LOG);
  endtask

  task automatic test_flush();
    bit [31:0] value;
    int        flushes_before;
    int        id;

    places_used = 128;
    mix_on(60, 25);
    wait_cycles(2500);

    // core reset in traffic: owner 1 answers late and sends INSERTs first
    flush_ack_delay[1]  = 300;
    junk_after_flush[1] = 3;
    junk_after_flush[2] = 2;
    flushes_before      = flushes_taken[1];
    #(0.37);
    core_reset_pulse(30.0);
    wait_flushes(1, flushes_before + 1);
    wait_cycles(40);
    reg_read(ADDR_STATUS, value, 1'b0);
    if (!value[17] || !value[1])
      fail($sformatf("flush: STATUS %08h does not show owner 1's unanswered FLUSH", value));
    wait_core_ready();
    flush_ack_delay[1]  = 0;
    junk_after_flush[1] = 0;
    junk_after_flush[2] = 0;
    wait_cycles(3000);

    // a second core reset, longer, with all owners prompt
    core_reset_pulse(75.0);
    wait_core_ready();
    wait_cycles(1500);

    // core reset while owner 0 holds an ACK of an active request
    hold_request = model.requests.size();
    hold_cycles  = 400;
    submit(make_range(pool_page(), 4, pasids[0], 1'b0), 1'b1, 5'd12);
    wait_fences(0, fences_taken[0] + 1);
    wait_cycles(20);
    #(0.21);
    core_reset_pulse(30.0);
    hold_request = -1;
    wait_core_ready();
    id = model.requests.size();
    submit(make_range(pool_page(), 0, pasids[1], 1'b0), 1'b1, 5'd13);
    wait_request_done(id);

    // two core resets while owner 1 still holds its answer to the first FLUSH
    flush_ack_delay[1] = 400;
    flushes_before     = flushes_taken[1];
    core_reset_pulse(30.0);
    wait_flushes(1, flushes_before + 1);
    wait_cycles(60);
    #(0.43);
    core_reset_pulse(30.0);
    flush_ack_delay[1] = 0;
    wait_flushes(1, flushes_before + 2);
    wait_core_ready();
    traffic_off();
    wait_quiet();
    reg_check(ADDR_DROPPED);
    reg_check(ADDR_REJECTS);
    reg_check(ADDR_IRQ_STATUS);

    // uncorrectable index entry, then uncorrectable record
    error_case(2, 1'b0);
    error_case(1, 1'b1);
    error_case(0, 1'b1);
    mix_on(40, 20);
    wait_cycles(1500);
    drain_and_check();

    // two slices flush while owner commands wait for own_ins
    test_two_flushes();
  endtask

  // ===========================================================================
  // two_flushes: FLUSHes of two slices while owner commands wait for own_ins
  // ===========================================================================

  localparam int STALL_CYCLES   = 2000;
  localparam int FLUSH_ATTEMPTS = 4;

  int          damaged_set  [SLICES];
  int          stream_place [OWNERS];

  // Besides the tag, the set hash reads page bits 9:2 and the slice hash
  // bits 1:0 alone, so each can be set on its own.
  function automatic bit [35:0] page_at(int slice, int set, bit [19:0] pasid, bit [25:0] tag);
    bit [35:0] page;
    page      = {tag, 10'd0};
    page[9:2] = 8'(set) ^ 8'(set_of(page, pasid));
    page[1:0] = 2'(slice) ^ 2'(slice_of(page, pasid));
    return page;
  endfunction

  // Tops up the owner's queue to four INSERTs of new translations in two
  // slices. They keep clear of the damaged sets, so that the WALK is the
  // command that meets each damaged entry.
  function automatic void stream_inserts(int owner, int first, int second, bit [19:0] pasid);
    int        queued;
    int        slice;
    int        set;
    bit [35:0] page;
    queued = 0;
    foreach (commands[i])
      if (commands[i].owner == owner && commands[i].data[1:0] == 2'(CMD_INSERT)) queued++;
    while (queued < 4) begin
      slice = chance(500) ? first : second;
      do set = pick(0, 255);
      while (set == damaged_set[slice]);
      page = page_at(slice, set, pasid, 26'(rand32()));
      keep_translation(owner, stream_place[owner], page, pasid, cycle,
                       insert_kind(owner, stream_place[owner], page));
      stream_place[owner] = (stream_place[owner] + 1) % PLACES;
      queued++;
    end
  endfunction

  task automatic stall_check(input int attempt, input string step);
    if (cycle - last_transfer <= STALL_CYCLES) return;
    fail($sformatf("watchdog: two_flushes attempt %0d hangs %s, no transfer at any port for %0d cycles: own_ins valid %0b ready %0b (owner %0d command %0d), records offered %03b of kinds %0d %0d %0d, FLUSH_ACKs unsent %0d %0d %0d, FLUSHes taken %0d %0d %0d",
                   attempt, step, cycle - last_transfer, own_ins_valid, own_ins_ready, link_owner,
                   own_ins_data[1:0], rec_valid, rec_data[0][1:0], rec_data[1][1:0], rec_data[2][1:0],
                   flush_acks_unsent[0], flush_acks_unsent[1], flush_acks_unsent[2],
                   flushes_taken[0], flushes_taken[1], flushes_taken[2]));
    finish_run();
  endtask

  task automatic two_flush_attempt(input int attempt);
    int        order [SLICES];
    int        swap;
    int        a;
    int        b;
    int        c;
    int        d;
    int        id;
    int        offset;
    int        returned;
    int        flushes_before [OWNERS];
    int        places [2];
    bit [35:0] page;
    bit [35:0] fresh [2];

    traffic_off();
    core_reset_pulse(30.0);
    wait_core_ready();
    wait_quiet();

    // slices a and b get the damaged entries, c and d owner 0's chains
    for (int s = 0; s < SLICES; s++) order[s] = s;
    for (int s = SLICES - 1; s > 0; s--) begin
      swap = pick(0, s);
      {order[s], order[swap]} = {order[swap], order[s]};
    end
    a = order[0];
    b = order[1];
    c = order[2];
    d = order[3];
    for (int s = 0; s < SLICES; s++) damaged_set[s] = -1;

    // 900 PATCH translations of owner 0, two to a set, 450 in each slice
    offset   = pick(0, 255);
    returned = model.poison_records;
    for (int n = 0; n < 900; n++) begin
      page = page_at(n % 2 ? d : c, (n / 2 % 225 + offset) % 256, pasids[0],
                     {2'b11, 8'(attempt), 16'(n / 2)});
      keep_translation(0, n % PLACES, page, pasids[0], cycle, 1'b0);
    end
    wait_quiet();
    if (model.poison_records != returned)
      fail($sformatf("two_flushes: %0d of owner 0's 900 INSERTs came back", model.poison_records - returned));

    // a double-bit error in one new entry each of slices a and b
    reg_write(ADDR_ERR_INJECT, {24'd0, 4'((1 << a) | (1 << b)), 1'b0, 1'b0, 2'd2});
    damaged_set[a] = pick(0, 255);
    damaged_set[b] = pick(0, 255);
    keep_translation(1, 0, page_at(a, damaged_set[a], pasids[1], 26'(rand32())), pasids[1], cycle, 1'b0);
    keep_translation(1, 1, page_at(b, damaged_set[b], pasids[1], 26'(rand32())), pasids[1], cycle, 1'b0);
    wait_quiet();
    reg_write(ADDR_ERR_INJECT, 32'd0);
    model.arm_uncorrectable(a);
    model.arm_uncorrectable(b);

    // global request of every page, so that every slice walks
    for (int k = 0; k < OWNERS; k++) flushes_before[k] = flushes_taken[k];
    link_policy         = 1;
    ready_per_mille[0]  = 300;
    ready_after_wait[0] = 12;
    stream_place[1]     = 2;
    stream_place[2]     = 0;
    id = model.requests.size();
    submit(make_range(36'd0, 36, 20'd0, 1'b1), 1'b1, 5'(attempt), 1'b1);

    // owners 1 and 2 keep own_ins busy while owner 0 is slow on records
    last_transfer = cycle;
    repeat (3000) begin
      stream_inserts(1, a, b, pasids[1]);
      stream_inserts(2, c, d, pasids[2]);
      @(posedge clk_core);
      stall_check(attempt, "with INSERTs queued");
    end
    ready_per_mille[0]  = 1000;
    ready_after_wait[0] = 0;
    while (id >= model.requests.size() || !model.requests[id].done || beats.size() > 0 ||
           owners_busy() > 0 || rec_valid != 0) begin
      @(posedge clk_core);
      stall_check(attempt, "before the completion");
    end
    wait_quiet();

    // each owner took and answered both slices' FLUSHes
    for (int k = 0; k < OWNERS; k++) begin
      if (flushes_taken[k] - flushes_before[k] != 2)
        fail($sformatf("two_flushes: owner %0d took %0d FLUSHes, expected 2", k,
                       flushes_taken[k] - flushes_before[k]));
      if (model.flush_taken[k] != 0 || model.flush_expected[k] != 0 || flush_acks_unsent[k] != 0)
        fail($sformatf("two_flushes: owner %0d has a FLUSH unanswered", k));
    end
    model.error_recovered();
    $display("two_flushes attempt %0d: slices a %0d b %0d c %0d d %0d, completion at cycle %0d",
             attempt, a, b, c, d, model.requests[id].done_cycle);
    drain_and_check();

    // both recovered slices store a page and find it again
    places[0] = stream_place[1];
    places[1] = (stream_place[1] + 1) % PLACES;
    fresh[0]  = page_at(a, pick(0, 255), pasids[1], 26'(rand32()));
    fresh[1]  = page_at(b, pick(0, 255), pasids[1], 26'(rand32()));
    for (int n = 0; n < 2; n++) keep_translation(1, places[n], fresh[n], pasids[1], cycle, 1'b0);
    wait_quiet();
    id = model.requests.size();
    for (int n = 0; n < 2; n++) begin
      if (!cache_valid[1][places[n]])
        fail($sformatf("two_flushes: slice %0d returned an INSERT after its recovery", n == 0 ? a : b));
      submit(make_range(fresh[n], 0, pasids[1], 1'b0), 1'b1, 5'(n));
    end
    wait_request_done(id + 1);
    wait_quiet();
    for (int n = 0; n < 2; n++)
      if (cache_valid[1][places[n]])
        fail($sformatf("two_flushes: slice %0d did not find a page stored after its recovery", n == 0 ? a : b));
  endtask

  task automatic test_two_flushes();
    for (int attempt = 0; attempt < FLUSH_ATTEMPTS; attempt++) two_flush_attempt(attempt);
  endtask

  // ===========================================================================
  // registers: every register, W1C, counters, interrupt, malformed beats
  // ===========================================================================

  task automatic correctable_case(input int slice, input bit target_record);
    bit [35:0] page;
    int        id;
    page = page_in_slice(slice, pasids[2]);
    reg_write(ADDR_ERR_INJECT, {24'd0, 4'(1 << slice), 1'b0, target_record, 2'd1});
    void'(translate(1, 9, page, pasids[2], 1));
    wait_quiet();
    reg_write(ADDR_ERR_INJECT, 32'd0);
    model.arm_correctable();
    id = model.requests.size();
    submit(make_range(page, 0, pasids[2], 1'b0), 1'b1, 5'd9);
    wait_request_done(id);
    wait_quiet();
    model.confirm_correctable();
    reg_check(ADDR_CORRECTED);
    reg_check(ADDR_IRQ_STATUS);
  endtask

  // Three pages of one set and slice: the third finds the set full.
  task automatic set_full_case();
    bit [35:0] pages [3];
    bit [19:0] pasid;
    int        slice;
    int        set;
    pasid    = pasids[1];
    pages[0] = page_in_slice(3, pasid);
    slice    = 3;
    set      = set_of(pages[0], pasid);
    pages[1] = pages[0];
    while (pages[1] == pages[0] || set_of(pages[1], pasid) != set) pages[1] = page_in_slice(slice, pasid);
    pages[2] = pages[0];
    while (pages[2] == pages[0] || pages[2] == pages[1] || set_of(pages[2], pasid) != set)
      pages[2] = page_in_slice(slice, pasid);
    for (int n = 0; n < 3; n++) begin
      void'(translate(2, 40 + n, pages[n], pasid, 1));
      wait_quiet();
    end
    if (cache_valid[2][42]) fail("registers: the INSERT into a full set was not returned as a POISON");
    reg_check(ADDR_REJECTS);
  endtask

  // More dependents than records in one slice: the rest return as POISON.
  task automatic no_record_case();
    bit [35:0] pages [64];
    bit [19:0] pasid;
    bit        used [256];
    int        set;
    int        id;
    int        kept;
    pasid = pasids[1];
    foreach (used[i]) used[i] = 0;
    foreach (pages[n]) begin
      do begin
        pages[n] = page_in_slice(1, pasid);
        set      = set_of(pages[n], pasid);
      end while (used[set]);
      used[set] = 1;
    end
    for (int i = 0; i < 528; i++) begin
      while (place_busy[i % OWNERS][i / OWNERS]) wait_cycles(1);
      void'(translate(i % OWNERS, i / OWNERS, pages[i % 64], pasid, pick(1, 4)));
      if (i % 8 == 7) wait_cycles(6);
    end
    wait_quiet();
    kept = 0;
    for (int i = 0; i < 528; i++) if (cache_valid[i % OWNERS][i / OWNERS]) kept++;
    $display("registers: %0d of 528 dependents kept in slice 1", kept);
    if (kept > 512) fail($sformatf("registers: %0d dependents kept in one slice of 512 records", kept));
    id = model.requests.size();
    submit(make_range(36'd0, 36, pasid, 1'b0), 1'b1, 5'd6);
    wait_request_done(id);
    wait_quiet();
  endtask

  task automatic test_registers();
    bit [31:0] value;
    bit [35:0] page;
    int        id;
    int addr;

    // reset values and unlisted addresses
    reg_check_all();
    for (int i = 0; i < 7; i++) begin
      addr = (i == 0) ? 'h0B : (i == 1) ? 'h0F : (i == 2) ? 'h10 : (i == 3) ? 'h40 :
             (i == 4) ? 'h7F : (i == 5) ? 'h80 : 'hFF;
      reg_write(addr, 32'hA5A5_5A5A ^ 32'(i));
      reg_check(addr);
    end

    // read-write and read-only registers
    reg_write(ADDR_IRQ_MASK, 32'hFFFF_FFFF);
    reg_check(ADDR_IRQ_MASK);
    reg_write(ADDR_IRQ_MASK, 32'h0000_0005);
    reg_check(ADDR_IRQ_MASK);
    reg_write(ADDR_ERR_INJECT, 32'hFFFF_FFFB);
    reg_check(ADDR_ERR_INJECT);
    reg_write(ADDR_ERR_INJECT, 32'h0000_0053);
    reg_check(ADDR_ERR_INJECT);
    reg_write(ADDR_ERR_INJECT, 32'd0);
    reg_check(ADDR_ERR_INJECT);
    reg_write(ADDR_ID, 32'h0);
    reg_check(ADDR_ID);
    reg_write(ADDR_STATUS, 32'hFFFF_FFFF);
    reg_check(ADDR_STATUS);

    // malformed beats: a lone payload, then a header followed by a header
    submit_beat({4{32'h1357_9BDF}}, 1'b1);
    wait_quiet();
    reg_check(ADDR_IRQ_STATUS);
    reg_write(ADDR_IRQ_MASK, 32'h0000_0004);
    wait_cycles(100);
    reg_write(ADDR_IRQ_STATUS, 32'h0000_0000);
    reg_check(ADDR_IRQ_STATUS);
    reg_write(ADDR_IRQ_STATUS, 32'h0000_0004);
    reg_check(ADDR_IRQ_STATUS);
    wait_cycles(100);
    id = model.requests.size();
    submit_beat({4{32'h2468_ACE0}}, 1'b0);
    submit(make_range(36'h0_0300_0000, 0, pasids[1], 1'b0), 1'b1, 5'd3);
    wait_quiet();
    if (model.requests.size() != id) fail("registers: a header after a header did not discard both");
    reg_check(ADDR_IRQ_STATUS);
    reg_write(ADDR_IRQ_STATUS, 32'h0000_000F);
    submit(make_range(36'h0_0300_0010, 2, pasids[1], 1'b0), 1'b1, 5'd4);
    wait_quiet();
    reg_check(ADDR_COMPLETIONS);

    // unexpected and invalid owner commands
    reg_write(ADDR_IRQ_MASK, 32'h0000_0008);
    push_command(0, short_command(CMD_ACK, 0, 4'h5), 0);
    wait_quiet();
    reg_check(ADDR_IRQ_STATUS);
    reg_check(ADDR_DROPPED);
    reg_write(ADDR_IRQ_STATUS, 32'h0000_0008);
    push_command(2, short_command(CMD_FLUSH_ACK, 2, 4'h0), 0);
    push_command(1, short_command(3, 1, 4'h0), 0);
    push_command(1, short_command(CMD_INSERT, 3, 4'h0), 0);
    push_command(0, short_command(CMD_ACK, 3, 4'h2), 0);
    push_command(2, short_command(CMD_ACK, 2, 4'hD), 0);
    wait_quiet();
    reg_check(ADDR_IRQ_STATUS);
    reg_check(ADDR_DROPPED);
    reg_write(ADDR_IRQ_STATUS, 32'h0000_0008);
    reg_check(ADDR_IRQ_STATUS);

    // a rejected INSERT: the translation is obtained after the FENCE
    for (int k = 0; k < OWNERS; k++) owner_order_delay[k] = 150;
    page = 36'h0_0310_0000;
    id = model.requests.size();
    submit(make_range(page, 4, pasids[0], 1'b0), 1'b1, 5'd5);
    wait_fences(0, fences_taken[0] + 1);
    void'(translate(0, 12, page + 3, pasids[0], 2));
    void'(translate(1, 12, page + 9, pasids[0], 2));
    wait_request_done(id);
    for (int k = 0; k < OWNERS; k++) owner_order_delay[k] = 0;
    wait_quiet();
    reg_check(ADDR_REJECTS);
    if (model.count_lo[ADDR_REJECTS] != 2) fail("registers: the two INSERTs in an active range were not both rejected");
    if (cache_valid[0][12] || cache_valid[1][12])
      fail("registers: a rejected INSERT did not come back as a POISON");
    set_full_case();
    no_record_case();

    // correctable errors, index entry and record
    reg_write(ADDR_IRQ_MASK, 32'h0000_0001);
    correctable_case(0, 1'b0);
    correctable_case(3, 1'b1);
    correctable_case(0, 1'b1);

    // addresses one bit away from a register read zero while the registers are not
    reg_write(ADDR_ERR_INJECT, 32'h0000_00F4);
    for (int listed = ADDR_ID; listed <= ADDR_ERR_INJECT; listed++)
      for (int b = 0; b < 8; b++) begin
        addr = listed ^ (1 << b);
        if (addr > ADDR_ERR_INJECT) reg_check(addr);
      end
    reg_write(ADDR_ERR_INJECT, 32'd0);

    // counters clear on any write
    reg_check_all();
    for (int addr = ADDR_CORRECTED; addr <= ADDR_DROPPED; addr++) begin
      reg_write(addr, 32'h1234_5678);
      reg_check(addr);
    end
    reg_write(ADDR_IRQ_STATUS, 32'hFFFF_FFFF);
    reg_write(ADDR_IRQ_MASK, 32'h0000_000F);
    reg_check_all();

    // counters while traffic runs
    places_used = 64;
    mix_on(50, 30);
    for (int i = 0; i < 20; i++) reg_check(ADDR_COMPLETIONS + (i % 3), 1'b0);
    drain_and_check();
  endtask

  // ===========================================================================
  // resets: each reset alone and both, in traffic and in every register cycle
  // ===========================================================================

  bit          reset_access_done;
  bit [31:0]   reset_access_data;
  int          reset_access_status;

  task automatic reset_access(input bit write, input int addr, input bit [31:0] data);
    reset_access_done = 0;
    reg_access(write, addr, data, reset_access_data, reset_access_status);
    reset_access_done = 1;
  endtask

  // Reads IRQ_MASK back and checks it against the allowed outcomes.
  task automatic mask_outcome(input bit [3:0] first, input bit [3:0] second, input string what);
    bit [31:0] value;
    int        status;
    reg_access(1'b0, ADDR_IRQ_MASK, 32'd0, value, status);
    if (status != 0) begin
      fail($sformatf("%s: the read of IRQ_MASK was not acknowledged", what));
      return;
    end
    if (value[3:0] != first && value[3:0] != second || value[31:4] != 0)
      fail($sformatf("%s: IRQ_MASK reads %08h, expected %01h or %01h", what, value, first, second));
    model.irq_mask = value[3:0];
    model.irq_changed = cycle;
  endtask

  // A read whose request rises at the first clk_reg edge after the reset pin.
  task automatic first_access(input int addr);
    bit [31:0] value;
    int        status;
    reg_access(1'b0, addr, 32'd0, value, status, 1'b1);
    if (status == 0) model.reg_read(addr, value, 1'b0);
    else fail($sformatf("register %02h read right after a reset was not acknowledged", addr));
  endtask

  task automatic test_resets();
    bit [31:0] value;
    bit [3:0]  prior;
    bit [3:0]  written;
    int        status;
    real       offset_ns;
    bit write;

    // random start state
    places_used = 64;
    mix_on(40, 15);
    reg_write(ADDR_IRQ_MASK, {28'd0, 4'(rand32())});
    wait_cycles(pick(1500, 2500));

    // core reset alone in traffic, shortest and longer
    #(0.001 * real'(pick(1, 1100)));
    reg_we   = 1'b0;
    reg_addr = 8'(ADDR_ID);
    core_reset_pulse(30.0);
    first_access(ADDR_ID);
    wait_core_ready();
    wait_cycles(600);
    reg_check(ADDR_IRQ_MASK);
    reg_check(ADDR_ERR_INJECT);
    wait_cycles(pick(500, 900));
    #(0.001 * real'(pick(1, 1100)));
    core_reset_pulse(47.5);
    wait_core_ready();

    // register reset alone in traffic: the core side keeps going
    $display("resets: rst_reg_n alone at cycle %0d", cycle);
    wait_cycles(pick(300, 700));
    reg_write(ADDR_IRQ_MASK, 32'h0000_000A);
    #(0.001 * real'(pick(1, 9000)));
    reg_we   = 1'b0;
    reg_addr = 8'(ADDR_IRQ_MASK);
    reg_reset_pulse(30.0);
    first_access(ADDR_IRQ_MASK);
    reg_check(ADDR_ID);
    wait_cycles(800);
    #(0.001 * real'(pick(1, 9000)));
    reg_reset_pulse(64.0);

    // both resets, then an access in the first cycle after release
    $display("resets: both resets at cycle %0d", cycle);
    wait_cycles(800);
    #(0.001 * real'(pick(1, 9000)));
    reg_we   = 1'b0;
    reg_addr = 8'(ADDR_ID);
    both_reset_pulse(30.0, 0.0);
    first_access(ADDR_ID);
    wait_core_ready();
    wait_cycles(800);
    reg_we   = 1'b0;
    reg_addr = 8'(ADDR_IRQ_MASK);
    both_reset_pulse(55.0, 3.3);
    first_access(ADDR_IRQ_MASK);
    wait_core_ready();
    traffic_off();
    wait_quiet();

    // rst_reg_n in each clk_reg cycle of a write
    $display("resets: rst_reg_n sweep at cycle %0d", cycle);
    for (int step = 0; step < 14; step++) begin
      prior  = 4'(step + 1);
      written = ~prior;
      reg_write(ADDR_IRQ_MASK, {28'd0, prior});
      model.irq_unsure = 1;
      fork
        reset_access(1'b1, ADDR_IRQ_MASK, {28'd0, written});
      join_none
      @(posedge reg_req);
      #(real'(step) * reg_period_ns + 0.001 * real'(pick(100, 9900)));
      reg_reset_pulse(30.0);
      wait (reset_access_done);
      wait (rst_reg_n && !ack_ignore);

      // an acknowledge in the reset window means that the write was performed
      if (reset_access_status == 0 || ack_window_rises > 0)
        mask_outcome(written, written, $sformatf("rst_reg_n in cycle %0d of an acknowledged write", step));
      else
        mask_outcome(prior, written, $sformatf("rst_reg_n in cycle %0d of a write", step));
      model.irq_unsure = 0;
      wait_cycles(50);
    end

    // rst_core_n in each clk_core cycle of a write and of a read
    $display("resets: rst_core_n sweep at cycle %0d", cycle);
    for (int step = 0; step < 96; step++) begin
      write   = step % 2 == 0;
      prior  = 4'(step % 15 + 1);
      written = ~prior;
      reg_write(ADDR_IRQ_MASK, {28'd0, prior});
      model.irq_unsure = 1;
      fork
        reset_access(write, ADDR_IRQ_MASK, {28'd0, written});
      join_none
      @(posedge reg_req);
      #(real'(step) * period_ns + 0.001 * real'(pick(10, 1100)));
      core_reset_pulse(30.0);
      wait (reset_access_done);
      if (reset_access_status != 0)
        fail($sformatf("rst_core_n in cycle %0d: the register access was not acknowledged", step));
      else if (!write && reset_access_data != {28'd0, prior} && reset_access_data != 32'd0)
        fail($sformatf("rst_core_n in cycle %0d of a read: IRQ_MASK read %08h, expected %08h or 0",
                       step, reset_access_data, prior));
      wait_core_ready();
      mask_outcome(4'd0, write ? written : 4'd0,
                   $sformatf("rst_core_n in cycle %0d of a %s", step, write ? "write" : "read"));
      model.irq_unsure = 0;
    end

    // both resets in each clk_reg cycle of a write: nothing is performed
    $display("resets: both-reset sweep at cycle %0d", cycle);
    for (int step = 0; step < 14; step++) begin
      prior  = 4'(step + 2);
      written = ~prior;
      reg_write(ADDR_IRQ_MASK, {28'd0, prior});
      model.irq_unsure = 1;
      fork
        reset_access(1'b1, ADDR_IRQ_MASK, {28'd0, written});
      join_none
      @(posedge reg_req);
      #(real'(step) * reg_period_ns + 0.001 * real'(pick(100, 9900)));
      both_reset_pulse(30.0, 0.0);
      wait (reset_access_done);
      wait_core_ready();
      mask_outcome(4'd0, written, $sformatf("both resets in cycle %0d of a write", step));
      model.irq_unsure = 0;
    end

    mix_on(40, 20);
    wait_cycles(1000);
    drain_and_check();
  endtask

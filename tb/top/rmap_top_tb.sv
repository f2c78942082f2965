// =============================================================================
// rmap_top_tb.sv
// Self-checking testbench of rmap_top
// =============================================================================

`timescale 1ns / 1ps

module rmap_top_tb;

  import rmap_top_ref_pkg::*;

  // ===========================================================================
  // Ports
  // ===========================================================================

  logic         clk_core;
  logic         clk_reg;
  logic         rst_core_n;
  logic         rst_reg_n;

  logic         pcie_req_valid;
  wire          pcie_req_ready;
  logic [127:0] pcie_req_data;
  logic         pcie_req_last;
  wire          pcie_cpl_valid;
  logic         pcie_cpl_ready;
  wire  [127:0] pcie_cpl_data;

  wire          own0_rec_valid;
  wire          own1_rec_valid;
  wire          own2_rec_valid;
  wire  [79:0]  own0_rec_data;
  wire  [79:0]  own1_rec_data;
  wire  [79:0]  own2_rec_data;
  logic [2:0]   rec_ready;

  logic         own_ins_valid;
  wire          own_ins_ready;
  logic [95:0]  own_ins_data;

  logic         reg_req;
  logic         reg_we;
  logic [7:0]   reg_addr;
  logic [31:0]  reg_wdata;
  wire          reg_ack;
  wire  [31:0]  reg_rdata;
  wire          reg_irq;

  logic         scan_en;
  logic         test_mode;
  logic [8:0]   scan_in;
  wire  [8:0]   scan_out;

  rmap_top dut (
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .clk_reg        (clk_reg),
    .rst_reg_n      (rst_reg_n),
    .pcie_req_valid (pcie_req_valid),
    .pcie_req_ready (pcie_req_ready),
    .pcie_req_data  (pcie_req_data),
    .pcie_req_last  (pcie_req_last),
    .pcie_cpl_valid (pcie_cpl_valid),
    .pcie_cpl_ready (pcie_cpl_ready),
    .pcie_cpl_data  (pcie_cpl_data),
    .own0_rec_valid (own0_rec_valid),
    .own0_rec_ready (rec_ready[0]),
    .own0_rec_data  (own0_rec_data),
    .own1_rec_valid (own1_rec_valid),
    .own1_rec_ready (rec_ready[1]),
    .own1_rec_data  (own1_rec_data),
    .own2_rec_valid (own2_rec_valid),
    .own2_rec_ready (rec_ready[2]),
    .own2_rec_data  (own2_rec_data),
    .own_ins_valid  (own_ins_valid),
    .own_ins_ready  (own_ins_ready),
    .own_ins_data   (own_ins_data),
    .reg_req        (reg_req),
    .reg_we         (reg_we),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .reg_irq        (reg_irq),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  wire [2:0]  rec_valid = {own2_rec_valid, own1_rec_valid, own0_rec_valid};
  wire [79:0] rec_data [OWNERS];
  assign rec_data[0] = own0_rec_data;
  assign rec_data[1] = own1_rec_data;
  assign rec_data[2] = own2_rec_data;

  // ===========================================================================
  // Run settings and random numbers
  // ===========================================================================

  string       test;
  int unsigned seed;
  real         period_ns;
  real         reg_period_ns;
  bit   [31:0] rng_state;

  function automatic int unsigned rand32();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 17;
    rng_state ^= rng_state << 5;
    return rng_state;
  endfunction

  function automatic int pick(int low, int high);
    if (high <= low) return low;
    return low + int'(rand32() % (high - low + 1));
  endfunction

  function automatic bit chance(int per_mille);
    return int'(rand32() % 1000) < per_mille;
  endfunction

  function automatic bit [35:0] rand36();
    return {rand32(), rand32()} & 64'h0000_000F_FFFF_FFFF;
  endfunction

  // ===========================================================================
  // Clocks
  // ===========================================================================

  longint core_high_ps;
  longint core_low_ps;
  longint reg_high_ps;
  longint reg_low_ps;
  longint reg_phase_ps;

  // Ports are sampled SAMPLE_PS before each rising edge and driven DRIVE_PS
  // after it, so that no input changes in the time step of an edge. This
  // gives the same verdict on the RTL and on a netlist whose clocks pass
  // through cells.
  localparam longint SAMPLE_PS = 100;
  localparam longint DRIVE_PS  = 100;

  event core_sample;
  event core_drive_slot;
  event reg_sample;
  event reg_drive_slot;

  initial begin
    clk_core = 1'b0;
    clk_reg  = 1'b0;
  end

  task automatic run_clocks();
    fork
      forever begin
        #(real'(core_low_ps - SAMPLE_PS) / 1000.0) ->core_sample;
        #(real'(SAMPLE_PS) / 1000.0) clk_core = 1'b1;
        #(real'(DRIVE_PS) / 1000.0) ->core_drive_slot;
        #(real'(core_high_ps - DRIVE_PS) / 1000.0) clk_core = 1'b0;
      end
      begin
        #(real'(reg_phase_ps) / 1000.0);
        forever begin
          #(real'(reg_low_ps - SAMPLE_PS) / 1000.0) ->reg_sample;
          #(real'(SAMPLE_PS) / 1000.0) clk_reg = 1'b1;
          #(real'(DRIVE_PS) / 1000.0) ->reg_drive_slot;
          #(real'(reg_high_ps - DRIVE_PS) / 1000.0) clk_reg = 1'b0;
        end
      end
    join_none
  endtask

  // A reset pin that moved between the sampling point and the edge would be
  // seen differently by the bench and the block, so resets keep clear of it.
  function automatic bit near_edge(realtime at_ns);
    longint at_ps;
    longint offset;
    at_ps  = longint'(at_ns * 1000.0);
    offset = (at_ps - core_low_ps) % (core_low_ps + core_high_ps);
    if (offset < 0) offset += core_low_ps + core_high_ps;
    if (offset < 20 || offset > core_low_ps + core_high_ps - SAMPLE_PS - 20) return 1;
    offset = (at_ps - reg_phase_ps - reg_low_ps) % (reg_low_ps + reg_high_ps);
    if (offset < 0) offset += reg_low_ps + reg_high_ps;
    if (offset < 20 || offset > reg_low_ps + reg_high_ps - SAMPLE_PS - 20) return 1;
    return 0;
  endfunction

  task automatic clear_of_edges(input real length_ns, input real skew_ns = 0.0);
    while (near_edge($realtime) || near_edge($realtime + skew_ns) ||
           near_edge($realtime + skew_ns + length_ns) ||
           near_edge($realtime + 2.0 * skew_ns + length_ns))
      #(0.013);
  endtask

  // ===========================================================================
  // Model and run state
  // ===========================================================================

  rmap_ref     model;
  longint      cycle;
  longint      reg_cycle;
  bit          started;
  bit          core_in_reset;
  bit   [1:0]  core_reset_history;
  bit          reg_in_reset;
  bit   [1:0]  reg_reset_history;
  longint      core_reset_cycle;
  longint      reg_release_cycle;
  int          bench_errors;
  bit          finishing;

  function automatic void fail(string text);
    model.fail(text);
  endfunction

  // ===========================================================================
  // PCIe request driver
  // ===========================================================================

  typedef struct packed {
    bit [127:0] data;
    bit         last;
    bit         request_start;
  } beat_t;

  beat_t       beats[$];
  bit          beat_out;
  bit          header_taken;
  int          request_serial;
  int          cpl_ready_per_mille;
  int          req_gap;
  int          req_gap_left;
  longint      first_beat_cycle;
  longint      last_completion_cycle;
  int          completions_seen;
  int          cpl_id;
  bit          cpl_active;
  bit [127:0]  cpl_data_hold;
  int          cpl_order[$];

  function automatic range_t make_range(bit [35:0] page, int log2, bit [19:0] pasid, bit global);
    range_t range;
    range.log2   = log2;
    range.base   = (log2 >= 36) ? 36'd0 : ((page >> log2) << log2);
    range.pasid  = pasid;
    range.global = global;
    return range;
  endfunction

  // Builds both beats, with junk in every bit that the block ignores.
  function automatic void submit(range_t range, bit pasid_present = 1, bit [4:0] itag = 5'd0,
                                 bit all_ones = 0);
    bit [127:0] header;
    bit [127:0] payload;
    bit [35:0]  page;
    header         = {rand32(), rand32(), rand32(), rand32()};
    header[15:0]   = 16'(request_serial);
    header[31:16]  = 16'(rand32());
    header[36:32]  = itag;
    header[84]     = pasid_present;
    header[83:64]  = pasid_present ? range.pasid : 20'(rand32());
    payload        = {rand32(), rand32(), rand32(), rand32()};
    payload[0]     = range.global;
    if (range.log2 == 0) begin
      payload[11] = 1'b0;
      page        = range.base;
    end else begin
      payload[11] = 1'b1;
      page        = range.base | ((36'd1 << (range.log2 - 1)) - 36'd1);
      if (range.log2 >= 36) page = all_ones ? {36{1'b1}} : {1'b0, {35{1'b1}}};
    end
    payload[47:12] = page;
    request_serial++;
    beats.push_back('{data: header, last: 1'b0, request_start: 1'b1});
    beats.push_back('{data: payload, last: 1'b1, request_start: 1'b0});
  endfunction

  function automatic void submit_beat(bit [127:0] data, bit last);
    beats.push_back('{data: data, last: last, request_start: !last});
  endfunction

  // ===========================================================================
  // Owner models
  // ===========================================================================

  localparam int PLACES = 256;

  typedef struct packed {
    int        owner;
    bit [95:0] data;
    longint    due;
  } command_t;

  typedef struct packed {
    int        owner;
    int        place;
    bit [35:0] page;
    bit [19:0] pasid;
    longint    issue;
    longint    ready;
    bit        poison;
  } lookup_t;

  bit          cache_valid [OWNERS][PLACES];
  bit [35:0]   cache_page  [OWNERS][PLACES];
  bit [19:0]   cache_pasid [OWNERS][PLACES];
  longint      cache_issue [OWNERS][PLACES];
  bit          place_busy  [OWNERS][PLACES];
  lookup_t     lookups[$];
  int          discarded;
  command_t    commands[$];
  command_t    held[$];
  int          flush_acks_unsent [OWNERS];

  int          link_owner;
  int          link_last;
  int          link_policy;
  int          ready_per_mille [OWNERS];
  int          ready_after_wait[OWNERS];
  int          send_waited     [OWNERS];
  longint      send_pause      [OWNERS];
  int          xlat_per_mille  [OWNERS];
  int          xlat_latency_max;
  int          ack_delay_max   [OWNERS];
  int          flush_ack_delay [OWNERS];
  int          junk_after_flush[OWNERS];
  int          places_used;

  bit [35:0]   pool_base;
  int          pool_log2;
  bit [19:0]   pasids [3];

  int          records_taken [OWNERS];
  int          fences_taken  [OWNERS];
  int          flushes_taken [OWNERS];
  int          inserts_sent;
  int          applied;

  function automatic bit [15:0] place_structure(int owner, int place);
    return 16'h1000 * 16'(owner + 1) + 16'(place >> 2);
  endfunction

  function automatic bit [11:0] place_field(int place);
    return 12'h010 * 12'(place & 3) + 12'h004;
  endfunction

  function automatic int place_of(int owner, bit [15:0] structure, bit [11:0] field);
    int high;
    int low;
    high = int'(structure) - int'(16'h1000 * 16'(owner + 1));
    if (field[3:0] != 4'h4 || field[11:6] != 0) return -1;
    low = int'(field[5:4]);
    if (high < 0 || high >= PLACES / 4) return -1;
    return high * 4 + low;
  endfunction

  // One kind for each place and page, so that equal records are equal dependents.
  function automatic bit insert_kind(int owner, int place, bit [35:0] page);
    return ^{8'(owner), 8'(place), page};
  endfunction

  function automatic bit [19:0] pasid_of(bit [35:0] page);
    return pasids[(int'(page[3:2]) + int'(page[9:8])) % 3];
  endfunction

  function automatic bit [95:0] insert_command(int owner, bit kind, int place, bit [35:0] page,
                                               bit [19:0] pasid);
    bit [95:0] data;
    data         = {rand32(), rand32(), rand32()};
    data[1:0]    = 2'(CMD_INSERT);
    data[3:2]    = 2'(owner);
    data[4]      = kind;
    data[20:5]   = place_structure(owner, place);
    data[32:21]  = place_field(place);
    data[52:33]  = pasid;
    data[88:53]  = page;
    return data;
  endfunction

  function automatic bit [95:0] short_command(int command, int owner, bit [3:0] tag);
    bit [95:0] data;
    data       = {rand32(), rand32(), rand32()};
    data[1:0]  = 2'(command);
    data[3:2]  = 2'(owner);
    data[7:4]  = tag;
    return data;
  endfunction

  function automatic void push_command(int owner, bit [95:0] data, int delay);
    if (delay <= 0) commands.push_back('{owner: owner, data: data, due: 0});
    else            held.push_back('{owner: owner, data: data, due: cycle + delay});
  endfunction

  // A translation request, answered after latency cycles.
  function automatic bit translate(int owner, int place, bit [35:0] page, bit [19:0] pasid,
                                   int latency);
    if (place_busy[owner][place]) return 0;
    place_busy[owner][place] = 1;
    lookups.push_back('{owner: owner, place: place, page: page, pasid: pasid, issue: cycle,
                        ready: cycle + latency, poison: 1'b0});
    return 1;
  endfunction

  function automatic bit [35:0] pool_page();
    return pool_base | (rand36() & ((36'd1 << pool_log2) - 36'd1));
  endfunction

  function automatic void owner_random_translation(int owner);
    int        place;
    bit [35:0] page;
    if (owner_queued(owner) >= 24) return;
    place = pick(0, places_used - 1);
    page  = pool_page();
    void'(translate(owner, place, page, pasid_of(page), pick(1, xlat_latency_max)));
  endfunction

  function automatic void translation_returns();
    lookup_t entry;
    for (int i = lookups.size() - 1; i >= 0; i--) begin
      entry = lookups[i];
      if (entry.ready > cycle) continue;
      lookups.delete(i);
      place_busy[entry.owner][entry.place] = 0;
      if (entry.poison || flush_acks_unsent[entry.owner] > 0) begin
        discarded++;
        continue;
      end
      keep_translation(entry.owner, entry.place, entry.page, entry.pasid, entry.issue,
                       insert_kind(entry.owner, entry.place, entry.page));
    end
  endfunction

  // The owner holds the translation in the place and queues its INSERT.
  function automatic void keep_translation(int owner, int place, bit [35:0] page, bit [19:0] pasid,
                                           longint issue, bit kind);
    cache_valid[owner][place] = 1;
    cache_page [owner][place] = page;
    cache_pasid[owner][place] = pasid;
    cache_issue[owner][place] = issue;
    push_command(owner, insert_command(owner, kind, place, page, pasid), 0);
  endfunction

  // Rules of the owners: take every record, apply in order, poison covered
  // Pages of owner 0's records, in order of arrival, while watching
  bit          watching;
  bit [35:0]   watched_pages[$];

  // lookups on a FENCE, ACK behind every INSERT already queued, drop
  // everything on a FLUSH and answer each FLUSH with its own FLUSH_ACK.
  function automatic void owner_apply(int owner, bit [79:0] data);
    int        place;
    range_t    range;
    bit [35:0] page;
    records_taken[owner]++;
    case (int'(data[1:0]))
      REC_PATCH, REC_POISON: begin
        if (watching && owner == 0) watched_pages.push_back(data[69:34]);
        place = place_of(owner, data[21:6], data[33:22]);
        if (place >= 0 && cache_valid[owner][place] && cache_page[owner][place] == data[69:34]) begin
          cache_valid[owner][place] = 0;
          applied++;
        end
      end
      REC_FENCE: begin
        fences_taken[owner]++;
        range.base   = data[41:6];
        range.pasid  = data[61:42];
        range.global = data[62];
        range.log2   = int'(data[68:63]);
        foreach (lookups[i])
          if (lookups[i].owner == owner && covers(range, lookups[i].page, lookups[i].pasid))
            lookups[i].poison = 1;
        push_command(owner, short_command(CMD_ACK, owner, data[5:2]), ack_delay(owner, data[5:2]));
      end
      REC_FLUSH: begin
        flushes_taken[owner]++;
        for (int i = 0; i < PLACES; i++) cache_valid[owner][i] = 0;
        for (int i = commands.size() - 1; i >= 0; i--)
          if (commands[i].owner == owner && commands[i].data[1:0] == 2'(CMD_INSERT)) commands.delete(i);
        for (int i = 0; i < held.size(); i++)
          if (held[i].owner == owner) begin
            commands.push_back(held[i]);
            held.delete(i);
            i--;
          end
        for (int i = 0; i < junk_after_flush[owner]; i++) begin
          page = pool_page();
          push_command(owner, insert_command(owner, 1'b0, pick(0, PLACES - 1), page, pasid_of(page)), 0);
        end
        flush_acks_unsent[owner]++;
        push_command(owner, short_command(CMD_FLUSH_ACK, owner, 4'd0), flush_ack_delay[owner]);
      end
    endcase
  endfunction

  // Per-test ACK timing; hold_request delays every ACK of one request.
  int          hold_request;
  int          hold_cycles;
  int          owner_order_delay [OWNERS];

  function automatic int ack_delay(int owner, bit [3:0] tag);
    int delay;
    delay = owner_order_delay[owner];
    if (ack_delay_max[owner] > 0) delay += pick(0, ack_delay_max[owner]);
    if (hold_request >= 0 && model.slot_req[tag[2:0]] == hold_request) delay += hold_cycles;
    return delay;
  endfunction

  // No owner may use a translation of the range obtained before the request.
  function automatic void check_owners(int id);
    range_t range;
    longint accepted;
    range    = model.requests[id].range;
    accepted = model.requests[id].accepted;
    for (int k = 0; k < OWNERS; k++)
      for (int i = 0; i < PLACES; i++)
        if (cache_valid[k][i] && cache_issue[k][i] < accepted &&
            covers(range, cache_page[k][i], cache_pasid[k][i]))
          fail($sformatf("completion of request %0d (%s) while owner %0d still holds page %09h pasid %05h in place %0d (translated at cycle %0d)",
                         id, range_text(range), k, cache_page[k][i], cache_pasid[k][i], i,
                         cache_issue[k][i]));
    foreach (lookups[i])
      if (!lookups[i].poison && lookups[i].issue < accepted &&
          covers(range, lookups[i].page, lookups[i].pasid))
        fail($sformatf("completion of request %0d (%s) while owner %0d may still use the translation of page %09h requested at cycle %0d",
                       id, range_text(range), lookups[i].owner, lookups[i].page, lookups[i].issue));
  endfunction

  function automatic int owner_queued(int owner);
    int total;
    total = 0;
    foreach (commands[i]) if (commands[i].owner == owner) total++;
    return total;
  endfunction

  function automatic int owners_busy();
    int total;
    total = lookups.size() + commands.size() + held.size() + (own_ins_valid ? 1 : 0);
    return total;
  endfunction

  // ===========================================================================
  // Request traffic
  // ===========================================================================

  int          req_per_mille;
  int          req_max_open;
  int          req_walk_per_mille;
  int          req_global_per_mille;
  int          itag_next;

  function automatic void random_request();
    bit [35:0] page;
    int        log2;
    int        draw;
    bit        global;
    page   = pool_page();
    draw   = pick(0, 999);
    global = chance(req_global_per_mille);
    if (draw < req_walk_per_mille)  log2 = pick(11, pool_log2 + 2);
    else if (draw < 450)            log2 = 0;
    else                            log2 = pick(1, 10);
    if (chance(10)) log2 = 36;
    submit(make_range(page, log2, chance(900) ? pasid_of(page) : pasids[pick(0, 2)], global),
           1'b1, 5'(itag_next++));
  endfunction

  // ===========================================================================
  // Core clock domain: checks, model and drivers
  // ===========================================================================

  bit [2:0]    rec_hold;
  bit [79:0]   rec_hold_data [OWNERS];
  bit          cpl_hold;
  bit [127:0]  cpl_hold_data;
  bit          pcie_ready_seen;
  longint      last_transfer;

  always @(core_sample) begin
    cycle++;
    model.cycle = cycle;

    // reset seen two edges back
    core_in_reset          = started && !core_reset_history[1];
    core_reset_history[1]  = core_reset_history[0];
    core_reset_history[0]  = rst_core_n;

    if (core_in_reset) begin
      if (pcie_req_ready || pcie_cpl_valid || own_ins_ready || rec_valid != 0)
        fail($sformatf("core outputs not low in reset: req_ready %0b cpl_valid %0b ins_ready %0b rec_valid %03b",
                       pcie_req_ready, pcie_cpl_valid, own_ins_ready, rec_valid));
      model.core_reset();
      core_reset_cycle = cycle;
      rec_hold         = '0;
      cpl_hold         = 0;
      cpl_active       = 0;
      if (header_taken) begin
        void'(beats.pop_front());
        header_taken = 0;
      end
      beat_out = 0;
    end else if (started) begin
      core_monitor();
    end
    if (started && !rst_core_n) owners_drop_flush_acks();
    if (model.errors > 50) finish_run();
  end

  // Owners drop their unsent FLUSH_ACKs while the core reset is asserted
  function automatic void owners_drop_flush_acks();
    for (int i = commands.size() - 1; i >= 0; i--)
      if (commands[i].data[1:0] == 2'(CMD_FLUSH_ACK)) commands.delete(i);
    for (int i = held.size() - 1; i >= 0; i--)
      if (held[i].data[1:0] == 2'(CMD_FLUSH_ACK)) held.delete(i);
    if (link_owner >= 0 && own_ins_data[1:0] == 2'(CMD_FLUSH_ACK)) begin
      link_owner    = -1;
      own_ins_valid = 1'b0;
    end
    for (int k = 0; k < OWNERS; k++) flush_acks_unsent[k] = 0;
  endfunction

  always @(core_drive_slot) if (started) core_drive();

  function automatic void core_monitor();
    if ((rec_valid & rec_ready) != 0 || own_ins_valid && own_ins_ready ||
        pcie_req_valid && pcie_req_ready || pcie_cpl_valid && pcie_cpl_ready)
      last_transfer = cycle;

    if (pcie_req_ready && model.flush_pending())
      fail("pcie_req_ready high before every owner answered the FLUSH after reset");

    // held outputs
    for (int k = 0; k < OWNERS; k++) begin
      if (rec_hold[k] && (!rec_valid[k] || rec_data[k] != rec_hold_data[k]))
        fail($sformatf("lane %0d record changed before it was accepted", k));
      rec_hold[k]      = rec_valid[k] && !rec_ready[k];
      rec_hold_data[k] = rec_data[k];
    end
    if (cpl_hold && (!pcie_cpl_valid || pcie_cpl_data != cpl_hold_data))
      fail("completion changed before it was accepted");
    cpl_hold      = pcie_cpl_valid && !pcie_cpl_ready;
    cpl_hold_data = pcie_cpl_data;

    // records
    for (int k = 0; k < OWNERS; k++)
      if (rec_valid[k] && rec_ready[k]) begin
        model.on_record(k, rec_data[k]);
        owner_apply(k, rec_data[k]);
      end

    // completions
    if (pcie_cpl_valid && !cpl_active) begin
      cpl_id     = model.on_completion(pcie_cpl_data);
      cpl_active = 1;
      if (cpl_id >= 0) check_owners(cpl_id);
    end
    if (pcie_cpl_valid && pcie_cpl_ready) begin
      model.on_completion_accepted(cpl_id);
      if (cpl_id >= 0) cpl_order.push_back(cpl_id);
      cpl_active = 0;
      completions_seen++;
      last_completion_cycle = cycle;
    end

    // owner commands
    if (own_ins_valid && own_ins_ready) begin
      model.on_command(own_ins_data);
      if (own_ins_data[1:0] == 2'(CMD_INSERT)) inserts_sent++;
      if (own_ins_data[1:0] == 2'(CMD_FLUSH_ACK) && link_owner >= 0 && flush_acks_unsent[link_owner] > 0)
        flush_acks_unsent[link_owner]--;
      if (link_owner >= 0) send_waited[link_owner] = 0;
      link_owner = -1;
    end

    // requests
    if (pcie_req_valid && pcie_req_ready) begin
      model.on_beat(pcie_req_data, pcie_req_last);
      if (first_beat_cycle < 0) first_beat_cycle = cycle;
      header_taken = !pcie_req_last && beats[0].request_start;
      if (pcie_req_last) header_taken = 0;
      void'(beats.pop_front());
      beat_out = 0;
      if (pcie_req_last) req_gap_left = req_gap;
    end
  endfunction

  function automatic void core_drive();
    int start;
    int k;

    // owners
    translation_returns();
    for (int i = 0; i < held.size(); i++)
      if (held[i].due <= cycle) begin
        commands.push_back(held[i]);
        held.delete(i);
        i--;
      end
    for (int k = 0; k < OWNERS; k++)
      if (!finishing && xlat_per_mille[k] > 0 && chance(xlat_per_mille[k]))
        owner_random_translation(k);

    // own_ins arbiter
    if (link_owner < 0) begin
      start = (link_policy == 0) ? 0 : (link_last + 1) % OWNERS;
      for (int n = 0; n < OWNERS && link_owner < 0; n++) begin
        k = (start + n) % OWNERS;
        if (cycle < send_pause[k]) continue;
        foreach (commands[i])
          if (commands[i].owner == k) begin
            own_ins_data = commands[i].data;
            commands.delete(i);
            link_owner = k;
            link_last  = k;
            break;
          end
      end
    end
    own_ins_valid = (link_owner >= 0);

    // A slow owner still takes a record once a command has waited long
    for (int k = 0; k < OWNERS; k++) begin
      if (link_owner == k || owner_queued(k) > 0) send_waited[k]++;
      else                                       send_waited[k] = 0;
      rec_ready[k] = chance(ready_per_mille[k]);
      if (ready_after_wait[k] > 0 && send_waited[k] >= ready_after_wait[k]) rec_ready[k] = 1'b1;
    end
    pcie_cpl_ready = chance(cpl_ready_per_mille);

    // request beats
    if (!finishing && req_per_mille > 0 && beats.size() == 0 && model.open_requests() < req_max_open &&
        chance(req_per_mille))
      random_request();
    if (!beat_out && beats.size() > 0 && (req_gap_left <= 0 || !beats[0].request_start)) begin
      pcie_req_data = beats[0].data;
      pcie_req_last = beats[0].last;
      beat_out       = 1;
    end else if (req_gap_left > 0 && !beat_out) begin
      req_gap_left--;
    end
    pcie_req_valid = beat_out;
  endfunction

  // ===========================================================================
  // Register port
  // ===========================================================================

  bit          reg_ack_last;
  bit          reg_req_last;
  bit [31:0]   reg_rdata_last;
  int          irq_history [4];
  int          irq_checks;

  // The requester ignores reg_ack from the assertion of rst_reg_n until
  // reg_ack is low at an edge after the release. In that window reg_ack may
  // rise once, and only before the clk_reg side is in reset, for an access
  // that was waiting for its acknowledge.
  bit          ack_ignore;
  bit          ack_window_seen_reset;
  bit          ack_window_req;
  int          ack_window_rises;
  int          ack_window_acks;

  always @(negedge rst_reg_n) begin
    if (started) begin
      ack_ignore            = 1;
      ack_window_seen_reset = 0;
      ack_window_req        = reg_req_last && !reg_ack_last;
      ack_window_rises      = 0;
    end
  end

  always @(reg_sample) begin
    reg_cycle++;
    reg_in_reset          = started && !reg_reset_history[1];
    reg_reset_history[1]  = reg_reset_history[0];
    reg_reset_history[0]  = rst_reg_n;

    if (reg_in_reset) begin
      reg_release_cycle = reg_cycle;
      ack_window_seen_reset = 1;
      if (reg_ack || reg_irq)
        fail($sformatf("register port outputs not low in reset: reg_ack %0b reg_irq %0b", reg_ack, reg_irq));
    end else if (started && ack_ignore) begin
      if (reg_ack && !reg_ack_last) begin
        ack_window_rises++;
        if (ack_window_rises == 1) ack_window_acks++;
        if (ack_window_seen_reset)
          fail("reg_ack rose after the clk_reg side had been in reset, for an access from before the reset");
        else if (!ack_window_req)
          fail("reg_ack rose in a clk_reg reset with no access waiting for its acknowledge");
        else if (ack_window_rises > 1)
          fail("reg_ack rose more than once in a clk_reg reset");
      end
      if (rst_reg_n && !reg_ack) ack_ignore = 0;
    end else if (started) begin
      if (reg_ack && !reg_ack_last && !reg_req_last)
        fail("reg_ack rose while reg_req was low");
      if (!reg_ack && reg_ack_last && reg_req_last)
        fail("reg_ack fell while reg_req was high");
      if (reg_ack && reg_ack_last && reg_rdata != reg_rdata_last && !reg_we)
        fail("reg_rdata changed while reg_ack was high");
    end

    // interrupt, once the expectation has held for four edges
    if (started && !reg_in_reset) begin
      for (int i = 3; i > 0; i--) irq_history[i] = irq_history[i - 1];
      irq_history[0] = model.irq_expect();
      if (reg_cycle - reg_release_cycle > 4 && cycle - core_reset_cycle > 40 &&
          irq_history[0] != 2 && irq_history[0] == irq_history[1] &&
          irq_history[1] == irq_history[2] && irq_history[2] == irq_history[3]) begin
        irq_checks++;
        if (reg_irq != irq_history[0][0])
          fail($sformatf("reg_irq is %0b, IRQ_STATUS %04b and IRQ_MASK %04b give %0d",
                         reg_irq, model.irq_def, model.irq_mask, irq_history[0]));
      end
    end
    reg_ack_last   = reg_ack;
    reg_req_last   = reg_req;
    reg_rdata_last = reg_rdata;
  end

  // status: 0 acknowledged, 1 cut short by rst_reg_n, 2 time-out
  // With prepared set, reg_we, reg_addr and reg_wdata are already driven and
  // reg_req rises in the next drive slot.
  task automatic reg_access(input bit write, input int addr, input bit [31:0] wdata,
                            output bit [31:0] rdata, output int status, input bit prepared = 0);
    int waited;
    rdata  = '0;
    status = 0;
    if (!prepared) begin
      while (!rst_reg_n || ack_ignore) @(reg_drive_slot);
      @(reg_drive_slot);
      reg_we    = write;
      reg_addr  = 8'(addr);
      reg_wdata = wdata;
    end
    do @(reg_drive_slot);
    while (!rst_reg_n || ack_ignore);
    reg_req = 1'b1;

    // acknowledge
    waited = 0;
    forever begin
      @(reg_sample);
      if (!rst_reg_n || ack_ignore) begin
        @(reg_drive_slot);
        reg_req = 1'b0;
        status  = 1;
        return;
      end
      if (reg_ack) break;
      if (++waited > 400) begin
        fail($sformatf("register %02h access never acknowledged", addr));
        @(reg_drive_slot);
        reg_req = 1'b0;
        status  = 2;
        return;
      end
    end
    rdata = reg_rdata;
    @(reg_drive_slot);
    reg_req = 1'b0;

    // acknowledge withdrawn
    waited = 0;
    forever begin
      @(reg_sample);
      if (!rst_reg_n || ack_ignore) return;
      if (!reg_ack) break;
      if (++waited > 400) begin
        fail($sformatf("register %02h reg_ack never fell", addr));
        status = 2;
        return;
      end
    end
  endtask

  // The block performs a write before the handshake ends, so the interrupt
  // level is unknown to the model until then.
  task automatic reg_write(input int addr, input bit [31:0] data);
    bit [31:0] unused;
    int        status;
    bit        unsure;
    unsure = model.irq_unsure;
    model.irq_unsure = 1;
    reg_access(1'b1, addr, data, unused, status);
    if (status == 0) model.reg_write(addr, data);
    model.irq_unsure = unsure;
  endtask

  task automatic reg_read(input int addr, output bit [31:0] value, input bit quiet = 1);
    int status;
    reg_access(1'b0, addr, 32'd0, value, status);
    if (status == 0) model.reg_read(addr, value, quiet);
  endtask

  task automatic reg_check(input int addr, input bit quiet = 1);
    bit [31:0] value;
    reg_read(addr, value, quiet);
  endtask

  task automatic reg_check_all(input bit quiet = 1);
    for (int addr = ADDR_ID; addr <= ADDR_ERR_INJECT; addr++) reg_check(addr, quiet);
  endtask

  // ===========================================================================
  // Resets
  // ===========================================================================

  task automatic core_reset_pulse(input real length_ns);
    clear_of_edges(length_ns);
    rst_core_n = 1'b0;
    #(length_ns);
    rst_core_n = 1'b1;
  endtask

  task automatic reg_reset_pulse(input real length_ns);
    clear_of_edges(length_ns);
    rst_reg_n = 1'b0;
    #(length_ns);
    rst_reg_n = 1'b1;
  endtask

  task automatic both_reset_pulse(input real length_ns, input real skew_ns);
    clear_of_edges(length_ns, skew_ns);
    rst_core_n = 1'b0;
    #(skew_ns);
    rst_reg_n = 1'b0;
    #(length_ns);
    rst_core_n = 1'b1;
    #(skew_ns);
    rst_reg_n = 1'b1;
  endtask

  // Waits for the FLUSH handshake after a core reset and the end of initialisation.
  task automatic wait_core_ready();
    int waited;
    waited = 0;
    wait_cycles(4);
    while (model.flush_pending()) begin
      @(posedge clk_core);
      if (++waited > 5000) begin
        fail("block never became ready after reset");
        return;
      end
    end
  endtask

  // ===========================================================================
  // Common steps
  // ===========================================================================

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic traffic_off();
    req_per_mille = 0;
    for (int k = 0; k < OWNERS; k++) xlat_per_mille[k] = 0;
  endtask

  // Waits until no request, command or translation is outstanding.
  task automatic wait_quiet(input int limit = 40000);
    int waited;
    int calm;
    waited = 0;
    calm   = 0;
    while (calm < 32) begin
      @(posedge clk_core);
      if (beats.size() == 0 && model.open_requests() == 0 && owners_busy() == 0 && rec_valid == 0)
        calm++;
      else
        calm = 0;
      if (++waited > limit) begin
        fail({$sformatf("block did not go quiet: %0d beats, %0d open requests, %0d lookups, %0d+%0d owner commands, records %03b (%020h %020h %020h), own_ins %0b/%0b %024h",
                       beats.size(), model.open_requests(), lookups.size(), commands.size(), held.size(),
                       rec_valid, rec_data[0], rec_data[1], rec_data[2], own_ins_valid, own_ins_ready,
                       own_ins_data), lookups.size() > 0 ? $sformatf(", first lookup owner %0d place %0d ready at %0d",
                       lookups[0].owner, lookups[0].place, lookups[0].ready) : ""});
        return;
      end
    end
  endtask

  task automatic wait_request_done(input int id, input int limit = 20000);
    int waited;
    waited = 0;
    while (id >= model.requests.size() || !model.requests[id].done) begin
      @(posedge clk_core);
      if (++waited > limit) begin
        fail($sformatf("request %0d never completed", id));
        return;
      end
    end
  endtask

  task automatic wait_accepted(input int id, input int limit = 20000);
    int waited;
    waited = 0;
    while (id >= model.requests.size()) begin
      @(posedge clk_core);
      if (++waited > limit) begin
        fail($sformatf("request %0d never accepted", id));
        return;
      end
    end
  endtask

  // Global invalidation of every page, then every dependent must be gone.
  task automatic drain_and_check();
    int id;
    finishing = 1;
    traffic_off();
    wait_quiet();
    id = model.requests.size();
    submit(make_range(36'd0, 36, 20'd0, 1'b1), 1'b0, 5'd31);
    wait_request_done(id);
    wait_quiet();
    model.check_drained();
    for (int k = 0; k < OWNERS; k++)
      for (int i = 0; i < PLACES; i++)
        if (cache_valid[k][i])
          fail($sformatf("owner %0d still holds page %09h in place %0d after a global invalidation",
                         k, cache_page[k][i], i));
    reg_check_all(1'b1);
  endtask

  task automatic finish_run();
    $display("run %s: %0d requests completed, %0d records found, %0d returned inserts, %0d fences, %0d flushes, %0d inserts sent, %0d interrupt checks, %0d acknowledges in a clk_reg reset",
             test, model.completions_total, model.found_records, model.poison_records,
             model.fences, model.flushes, inserts_sent, irq_checks, ack_window_acks);
    if (model.errors == 0) $display("BENCH PASS");
    else                   $display("BENCH FAIL: %0d errors", model.errors);
    $finish;
  endtask

  `include "rmap_top_tests.svh"

  // ===========================================================================
  // Start
  // ===========================================================================

  initial begin
    real    limit_ns;
    model = new();

    if (!$value$plusargs("test=%s", test)) test = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.111;
    model.period_ns = period_ns;
    if ($value$plusargs("trace=%h", model.trace_page)) model.trace_on = 1;
    rng_state = 32'h9E37_79B9 ^ (seed * 32'h85EB_CA6B);
    foreach (test[i]) rng_state = (rng_state ^ 32'(test[i])) * 32'h0100_0193;
    if (rng_state == 0) rng_state = 1;
    void'(rand32());

    // clk_reg runs a hair off 10 ns, so the clocks slide past each other
    core_low_ps   = longint'(period_ns * 500.0);
    core_high_ps  = longint'(period_ns * 1000.0) - core_low_ps;
    reg_period_ns = 10.0 * (1.0 + 0.0013 * (real'(rand32() % 1000) / 1000.0) * 1.41421356);
    reg_low_ps    = longint'(reg_period_ns * 500.0);
    reg_high_ps   = longint'(reg_period_ns * 1000.0) - reg_low_ps;
    reg_phase_ps  = longint'(pick(37, 9931));

    // quiet inputs
    rst_core_n     = 1'b0;
    rst_reg_n      = 1'b0;
    pcie_req_valid = 1'b0;
    pcie_req_data  = '0;
    pcie_req_last  = 1'b0;
    pcie_cpl_ready = 1'b0;
    rec_ready      = '0;
    own_ins_valid  = 1'b0;
    own_ins_data   = '0;
    reg_req        = 1'b0;
    reg_we         = 1'b0;
    reg_addr       = '0;
    reg_wdata      = '0;
    scan_en        = 1'b0;
    test_mode      = 1'b0;
    scan_in        = '0;

    cycle                 = 0;
    reg_cycle             = 0;
    started               = 0;
    core_reset_history    = 2'b00;
    reg_reset_history     = 2'b00;
    core_reset_cycle      = 0;
    reg_release_cycle     = 0;
    finishing             = 0;
    last_transfer         = 0;
    beat_out              = 0;
    header_taken          = 0;
    request_serial        = 0;
    first_beat_cycle      = -1;
    last_completion_cycle = -1;
    completions_seen      = 0;
    cpl_active            = 0;
    cpl_id                = -1;
    cpl_hold              = 0;
    rec_hold              = '0;
    req_gap               = 0;
    req_gap_left          = 0;
    link_owner            = -1;
    watching              = 0;
    link_last             = OWNERS - 1;
    link_policy           = 1;
    hold_request          = -1;
    hold_cycles           = 0;
    discarded             = 0;
    scenario              = 0;
    req_per_mille         = 0;
    req_max_open          = 12;
    req_walk_per_mille    = 40;
    req_global_per_mille  = 30;
    itag_next             = 0;
    cpl_ready_per_mille   = 1000;
    xlat_latency_max      = 40;
    places_used           = 64;
    pool_base             = 36'h0_1234_5800;
    pool_log2             = 11;
    pasids[0]             = 20'h00000;
    pasids[1]             = 20'h0002A;
    pasids[2]             = 20'hC0FFE;
    inserts_sent          = 0;
    applied               = 0;
    irq_checks            = 0;
    for (int i = 0; i < 4; i++) irq_history[i] = 2;
    for (int k = 0; k < OWNERS; k++) begin
      ready_per_mille[k]   = 1000;
      xlat_per_mille[k]    = 0;
      ack_delay_max[k]     = 0;
      flush_ack_delay[k]   = 0;
      junk_after_flush[k]  = 0;
      owner_order_delay[k] = 0;
      send_pause[k]        = 0;
      flush_acks_unsent[k] = 0;
      ready_after_wait[k]  = 0;
      send_waited[k]       = 0;
      records_taken[k]     = 0;
      fences_taken[k]      = 0;
      flushes_taken[k]     = 0;
      for (int i = 0; i < PLACES; i++) begin
        cache_valid[k][i] = 0;
        cache_page[k][i]  = '0;
        cache_pasid[k][i] = '0;
        cache_issue[k][i] = 0;
        place_busy[k][i]  = 0;
      end
    end

    limit_ns = 400000.0;
    fork
      begin
        #(limit_ns);
        fail($sformatf("watchdog: run %s still going after %0.0f ns", test, limit_ns));
        finish_run();
      end
    join_none

    $display("run %s: clk_core %0.3f ns, clk_reg %0.4f ns, clk_reg phase %0.3f ns", test, period_ns,
             reg_period_ns, real'(reg_phase_ps) / 1000.0);
    run_clocks();

    // first reset, both domains
    #(41.3);
    started = 1;
    #(3.7);
    clear_of_edges(0.0);
    rst_reg_n = 1'b1;
    #(7.9);
    clear_of_edges(0.0);
    rst_core_n = 1'b1;
    wait_core_ready();

    case (test)
      "workload":    test_workload();
      "race":        test_race();
      "overlap":     test_overlap();
      "owners":      test_owners();
      "walk":        test_walk();
      "flush":       test_flush();
      "two_flushes": test_two_flushes();
      "registers":   test_registers();
      "resets":      test_resets();
      default:       fail($sformatf("unknown test %s", test));
    endcase
    finish_run();
  end

endmodule

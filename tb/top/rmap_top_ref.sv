// =============================================================================
// rmap_top_ref.sv
// Reference model of rmap_top at its ports
// =============================================================================

`timescale 1ns / 1ps

package rmap_top_ref_pkg;

  // ===========================================================================
  // Codes and sizes
  // ===========================================================================

  localparam int REC_PATCH  = 0;
  localparam int REC_POISON = 1;
  localparam int REC_FENCE  = 2;
  localparam int REC_FLUSH  = 3;

  localparam int CMD_INSERT    = 0;
  localparam int CMD_ACK       = 1;
  localparam int CMD_FLUSH_ACK = 2;

  localparam int ADDR_ID            = 'h00;
  localparam int ADDR_STATUS        = 'h01;
  localparam int ADDR_IRQ_STATUS    = 'h02;
  localparam int ADDR_IRQ_MASK      = 'h03;
  localparam int ADDR_CORRECTED     = 'h04;
  localparam int ADDR_UNCORRECTABLE = 'h05;
  localparam int ADDR_ERR_LOG       = 'h06;
  localparam int ADDR_COMPLETIONS   = 'h07;
  localparam int ADDR_REJECTS       = 'h08;
  localparam int ADDR_DROPPED       = 'h09;
  localparam int ADDR_ERR_INJECT    = 'h0A;

  localparam bit [31:0] ID_VALUE = 32'h524D_0100;

  localparam int IRQ_CORRECTED     = 0;
  localparam int IRQ_UNCORRECTABLE = 1;
  localparam int IRQ_MALFORMED     = 2;
  localparam int IRQ_UNEXPECTED    = 3;

  localparam int SLOTS   = 8;
  localparam int OWNERS  = 3;
  localparam int SLICES  = 4;
  localparam int RECORDS = 512;
  localparam int WAYS    = 2;

  // ===========================================================================
  // Types
  // ===========================================================================

  typedef struct packed {
    bit [35:0] base;
    int        log2;
    bit [19:0] pasid;
    bit        global;
  } range_t;

  typedef struct packed {
    int        id;
    bit [15:0] requester;
    bit [15:0] device;
    bit [4:0]  itag;
    range_t    range;
    longint    accepted;
    int        slot;
    bit [2:0]  fence0;
    bit [2:0]  fence1;
    bit [2:0]  ack0;
    bit [2:0]  ack1;
    longint    last_ack0;
    bit        cpl_seen;
    bit        done;
    longint    done_cycle;
  } request_t;

  typedef struct packed {
    int        seq;
    int        owner;
    bit        kind;
    bit [15:0] structure;
    bit [11:0] field;
    bit [35:0] page;
    bit [19:0] pasid;
    int        slice;
    int        set;
    longint    accepted;
    bit        must_reject;
    bit        maybe_reject;
    bit        must_full;
    bit        maybe_full;
    bit        maybe_lost;
    bit        stays_unsent;
  } dependent_t;

  typedef struct packed {
    int         slot;
    int         lane;
    dependent_t dep;
  } found_t;

  typedef struct packed {
    int         lane;
    bit         as_found;
    bit         counted;
    dependent_t dep;
  } taken_t;

  // ===========================================================================
  // Address and hash rules
  // ===========================================================================

  function automatic int slice_of(bit [35:0] page, bit [19:0] pasid);
    bit [25:0] tag;
    bit [1:0]  slice;
    tag   = page[35:10];
    slice = page[1:0];
    for (int i = 0; i < 13; i++) slice ^= tag[2*i +: 2];
    for (int i = 0; i < 10; i++) slice ^= pasid[2*i +: 2];
    return int'(slice);
  endfunction

  function automatic int set_of(bit [35:0] page, bit [19:0] pasid);
    bit [25:0] tag;
    bit [7:0]  set;
    tag = page[35:10];
    set = page[9:2] ^ tag[7:0] ^ tag[15:8] ^ tag[23:16] ^ {6'b0, tag[25:24]}
        ^ pasid[7:0] ^ pasid[15:8] ^ {4'b0, pasid[19:16]};
    return int'(set);
  endfunction

  function automatic bit covers(range_t range, bit [35:0] page, bit [19:0] pasid);
    bit [35:0] diff;
    if (!range.global && pasid != range.pasid) return 0;
    if (range.log2 >= 36) return 1;
    diff = page ^ range.base;
    return (diff >> range.log2) == 36'd0;
  endfunction

  function automatic range_t request_range(bit [127:0] header, bit [127:0] payload);
    range_t    range;
    bit [35:0] page;
    int        ones;
    page = payload[47:12];
    ones = 0;
    if (payload[11]) begin
      while (ones < 36 && payload[12 + ones]) ones++;
      range.log2 = (ones + 1 > 36) ? 36 : ones + 1;
    end else begin
      range.log2 = 0;
    end
    range.base   = (range.log2 >= 36) ? 36'd0 : ((page >> range.log2) << range.log2);
    range.pasid  = header[84] ? header[83:64] : 20'd0;
    range.global = payload[0];
    return range;
  endfunction

  function automatic string range_text(range_t range);
    return $sformatf("base %09h log2 %0d pasid %05h global %0d",
                     range.base, range.log2, range.pasid, range.global);
  endfunction

  function automatic bit [79:0] fence_fields(range_t range);
    bit [79:0] data;
    data        = '0;
    data[41:6]  = range.base;
    data[61:42] = range.pasid;
    data[62]    = range.global;
    data[68:63] = 6'(range.log2);
    return data;
  endfunction

  // ===========================================================================
  // Block model
  // ===========================================================================

  class rmap_ref;

    // -------------------------------------------------------------------------
    // State
    // -------------------------------------------------------------------------

    longint     cycle;
    int         errors;
    int         error_limit;
    real        period_ns;

    request_t   requests[$];
    int         open_ids[$];
    int         pending[$];
    int         slot_req[SLOTS];
    bit [2:0]   lane_fence0[SLOTS];
    bit [2:0]   lane_fence1[SLOTS];
    found_t     deferred[$];
    taken_t     swappable[$];

    dependent_t deps[$];
    int         next_seq;
    int         last_done;
    longint     last_done_cycle;

    // chain order, per lane and slice
    bit         chain_valid[OWNERS][SLICES];
    int         chain_tag[OWNERS][SLICES];
    bit [35:0]  chain_page[OWNERS][SLICES];
    bit [19:0]  chain_pasid[OWNERS][SLICES];
    int         chain_seq[OWNERS][SLICES];
    bit         chain_skip[OWNERS][SLICES];

    // flush state, per owner
    int         flush_expected[OWNERS];
    int         flush_taken[OWNERS];
    bit         reset_flush[OWNERS];
    bit [3:0]   error_slices;
    int         errors_armed;
    int         errors_seen;
    int         error_flushes[OWNERS];

    // request intake
    bit         have_header;
    bit [127:0] header;

    // registers
    bit [3:0]   irq_def;
    bit [3:0]   irq_maybe;
    bit [3:0]   irq_mask;
    bit [7:0]   err_inject;
    longint     count_lo[16];
    longint     count_hi[16];
    bit [31:0]  err_log;
    bit [31:0]  err_log_events[$];
    bit [31:0]  err_log_others[$];
    longint     irq_changed;
    bit         irq_unsure;
    bit         trace_on;
    bit [35:0]  trace_page;

    // statistics
    int         found_records;
    int         poison_records;
    int         fences;
    int         flushes;
    int         completions_total;

    function new();
      error_limit = 20;
      period_ns   = 1.111;
      errors      = 0;
      cycle       = 0;
      core_reset();
    endfunction

    function void fail(string text);
      errors++;
      if (errors <= error_limit)
        $display("BENCH FAIL at %0.1f ns (cycle %0d): %s", real'(cycle) * period_ns, cycle, text);
    endfunction

    // -------------------------------------------------------------------------
    // Core reset
    // -------------------------------------------------------------------------

    function void core_reset();
      requests.delete();
      open_ids.delete();
      pending.delete();
      deferred.delete();
      swappable.delete();
      deps.delete();
      for (int s = 0; s < SLOTS; s++) begin
        slot_req[s]    = -1;
        lane_fence0[s] = '0;
        lane_fence1[s] = '0;
      end
      for (int k = 0; k < OWNERS; k++) begin
        flush_expected[k] = 1;
        flush_taken[k]    = 0;
        reset_flush[k]    = 1;
        for (int j = 0; j < SLICES; j++) chain_valid[k][j] = 0;
      end
      error_slices  = '0;
      errors_armed  = 0;
      errors_seen   = 0;
      last_done       = -1;
      last_done_cycle = -1;
      have_header   = 0;
      irq_def       = '0;
      irq_maybe     = '0;
      irq_mask      = '0;
      err_inject    = '0;
      err_log       = '0;
      err_log_events.delete();
      err_log_others.delete();
      irq_changed   = cycle;
      for (int a = 0; a < 16; a++) begin
        count_lo[a] = 0;
        count_hi[a] = 0;
      end
    endfunction

    function bit flush_pending();
      for (int k = 0; k < OWNERS; k++) if (reset_flush[k]) return 1;
      return 0;
    endfunction

    // -------------------------------------------------------------------------
    // Counters and interrupt bits
    // -------------------------------------------------------------------------

    function void count(int addr, int lo, int hi);
      count_lo[addr] += lo;
      count_hi[addr] += hi;
    endfunction

    function void set_irq(int bit_number, bit certain);
      bit [3:0] previous;
      previous = irq_def;
      if (certain) irq_def[bit_number] = 1;
      else         irq_maybe[bit_number] = 1;
      if (irq_def != previous || !certain) irq_changed = cycle;
    endfunction

    // 0 low, 1 high, 2 either
    function int irq_expect();
      if (irq_unsure) return 2;
      if ((irq_def & irq_mask) != 0) return 1;
      if (((irq_def | irq_maybe) & irq_mask) == 0) return 0;
      return 2;
    endfunction

    // -------------------------------------------------------------------------
    // Requests
    // -------------------------------------------------------------------------

    function void on_beat(bit [127:0] data, bit last);
      request_t request;
      if (!last) begin
        if (have_header) begin
          have_header = 0;
          set_irq(IRQ_MALFORMED, 1);
          return;
        end
        have_header = 1;
        header      = data;
        return;
      end
      if (!have_header) begin
        set_irq(IRQ_MALFORMED, 1);
        return;
      end
      have_header        = 0;
      request            = '{default: 0};
      request.id         = requests.size();
      request.requester  = header[15:0];
      request.device     = header[31:16];
      request.itag       = header[36:32];
      request.range      = request_range(header, data);
      request.accepted   = cycle;
      request.slot       = -1;
      request.last_ack0  = -1;
      request.done_cycle = -1;
      requests.push_back(request);
      open_ids.push_back(request.id);
      pending.push_back(request.id);
      if (trace_on && covers(request.range, trace_page, 20'd0) || trace_on && request.range.log2 > 20)
        $display("trace cycle %0d: request %0d accepted, %s", cycle, request.id, range_text(request.range));
    endfunction

    function int open_requests();
      return open_ids.size();
    endfunction

    // -------------------------------------------------------------------------
    // Dependents
    // -------------------------------------------------------------------------

    function bit open_cover(dependent_t dep);
      foreach (open_ids[i])
        if (covers(requests[open_ids[i]].range, dep.page, dep.pasid)) return 1;
      return 0;
    endfunction

    function bit possibly_stored(dependent_t dep);
      return !dep.must_reject && !dep.must_full;
    endfunction

    function bit surely_stored(dependent_t dep);
      return !dep.must_reject && !dep.maybe_reject && !dep.must_full && !dep.maybe_full
          && !dep.maybe_lost;
    endfunction

    function void on_insert(bit [95:0] data);
      dependent_t dep;
      int         owner;
      bit         own_possible;
      bit         own_certain;
      bit         possible_entries[bit [55:0]];
      bit         certain_entries[bit [55:0]];
      bit [55:0]  key;
      int         possible_records;
      int         certain_records;
      int         index;
    bit        certain;
    bit [55:0] other;

      owner = int'(data[3:2]);

      dep            = '{default: 0};
      dep.seq        = next_seq++;
      dep.owner      = owner;
      dep.kind       = data[4];
      dep.structure  = data[20:5];
      dep.field      = data[32:21];
      dep.pasid      = data[52:33];
      dep.page       = data[88:53];
      dep.slice      = slice_of(dep.page, dep.pasid);
      dep.set        = set_of(dep.page, dep.pasid);
      dep.accepted   = cycle;

      if (errors_seen < errors_armed && error_slices[dep.slice]) dep.maybe_lost = 1;

      // an owner with an unanswered FLUSH has its INSERTs returned
      if (reset_flush[owner] || flush_taken[owner] > 0) dep.must_reject = 1;
      else if (flush_expected[owner] > 0)              dep.maybe_reject = 1;

      // active request check, including one whose completion leaves this cycle
      foreach (open_ids[n]) begin
        index = open_ids[n];
        if (requests[index].accepted >= cycle) continue;
        if (!covers(requests[index].range, dep.page, dep.pasid)) continue;
        if (requests[index].slot >= 0) dep.must_reject = 1;
        else                           dep.maybe_reject = 1;
      end
      if (last_done_cycle == cycle && covers(requests[last_done].range, dep.page, dep.pasid))
        dep.maybe_reject = 1;
      if (dep.must_reject) dep.maybe_reject = 0;

      // room in the set and the record pool
      if (!dep.must_reject) begin
        key              = {dep.page, dep.pasid};
        own_possible     = 0;
        own_certain      = 0;
        possible_records = 0;
        certain_records  = 0;
        foreach (deps[i]) begin
          if (deps[i].slice != dep.slice) continue;
          if (!possibly_stored(deps[i])) continue;
          certain = surely_stored(deps[i]) && !open_cover(deps[i]);
          possible_records++;
          if (certain) certain_records++;
          if (deps[i].set != dep.set) continue;
          other = {deps[i].page, deps[i].pasid};
          if (other == key) begin
            own_possible = 1;
            if (certain) own_certain = 1;
            continue;
          end
          possible_entries[other] = 1;
          if (certain) certain_entries[other] = 1;
        end
        if (!own_certain) begin
          if (certain_entries.num() >= WAYS && !own_possible) dep.must_full = 1;
          else if (possible_entries.num() >= WAYS)           dep.maybe_full = 1;
        end
        if (certain_records >= RECORDS)       dep.must_full = 1;
        else if (possible_records >= RECORDS) dep.maybe_full = 1;
        if (dep.must_full) dep.maybe_full = 0;
      end

      if (trace_on && dep.page == trace_page)
        $display("trace cycle %0d: INSERT %s reject %0d/%0d full %0d/%0d lost %0d", cycle, dep_text(dep),
                 dep.must_reject, dep.maybe_reject, dep.must_full, dep.maybe_full, dep.maybe_lost);
      if (dep.must_reject)       count(ADDR_REJECTS, 1, 1);
      else if (dep.maybe_reject) count(ADDR_REJECTS, 0, 1);
      deps.push_back(dep);
    endfunction

    function string dep_text(dependent_t dep);
      return $sformatf("owner %0d kind %0d structure %04h field %03h page %09h pasid %05h (slice %0d set %0d, accepted cycle %0d)",
                       dep.owner, dep.kind, dep.structure, dep.field, dep.page, dep.pasid,
                       dep.slice, dep.set, dep.accepted);
    endfunction

    // -------------------------------------------------------------------------
    // Records on the owner links
    // -------------------------------------------------------------------------

    function void on_record(int lane, bit [79:0] data);
      case (int'(data[1:0]))
        REC_PATCH, REC_POISON: on_dependent_record(lane, data);
        REC_FENCE:             on_fence(lane, data);
        REC_FLUSH:             on_flush(lane, data);
      endcase
    endfunction

    function bit same_port_record(int lane, dependent_t dep, bit [15:0] structure, bit [11:0] field,
                                  bit [35:0] page);
      return dep.owner == lane && dep.structure == structure && dep.field == field && dep.page == page;
    endfunction

    function bit may_return(dependent_t dep);
      return dep.must_reject || dep.maybe_reject || dep.must_full || dep.maybe_full;
    endfunction

    // A found record must lie in the range of the request in its slot and
    // arrive ahead of that slot's round-0 FENCE. A slot that no FENCE has
    // bound yet holds one of the oldest waiting requests, one for each such slot.
    function bit slot_may_find(int lane, bit [3:0] tag, dependent_t dep);
      int slot;
      int unbound;
      slot = int'(tag[2:0]);
      if (tag[3]) return 0;
      if (slot_req[slot] >= 0)
        return covers(requests[slot_req[slot]].range, dep.page, dep.pasid) && !lane_fence0[slot][lane];
      unbound = 0;
      for (int n = 0; n < SLOTS; n++) if (slot_req[n] < 0) unbound++;
      foreach (pending[i])
        if (i < unbound && covers(requests[pending[i]].range, dep.page, dep.pasid)) return 1;
      return 0;
    endfunction

    // A POISON with tag 0 is either a returned insert or a record found by
    // slot 0, and equal records can stand for any of several dependents. A
    // record is taken as found while that is still possible, newest first as
    // a chain is sent. When a later equal record then fits no dependent, the
    // two readings are exchanged, since the owner cannot tell them apart.
    function void on_dependent_record(int lane, bit [79:0] data);
      bit         poison;
      bit [3:0]   tag;
      bit [15:0]  structure;
      bit [11:0]  field;
      bit [35:0]  page;
      bit         returnable;
      int         found;
      int         found_loose;
      int         returned;
      int         entries;
      bit [19:0]  entry_pasid;
      bit         continues;
      bit         best_continues;
      int         slice;
      dependent_t dep;

      poison    = data[0];
      if (trace_on && data[69:34] == trace_page)
        $display("trace cycle %0d: lane %0d record %020h", cycle, lane, data);
      tag       = data[5:2];
      structure = data[21:6];
      field     = data[33:22];
      page      = data[69:34];
      if (data[79:70] != 0)
        fail($sformatf("lane %0d %s record has nonzero bits 79:70 (%020h)", lane,
                       poison ? "POISON" : "PATCH", data));
      returnable = poison && tag == 0;

      // candidates
      found          = -1;
      found_loose    = -1;
      returned       = -1;
      entries        = 0;
      best_continues = 0;
      foreach (deps[i]) begin
        if (!same_port_record(lane, deps[i], structure, field, page)) continue;
        if (returnable && may_return(deps[i])) begin
          if (returned < 0 ||
              (deps[i].must_reject || deps[i].must_full) && !(deps[returned].must_reject || deps[returned].must_full))
            returned = i;
        end
        if (deps[i].kind != poison || !possibly_stored(deps[i])) continue;
        if (found_loose < 0 || deps[i].seq > deps[found_loose].seq) found_loose = i;
        if (!slot_may_find(lane, tag, deps[i])) continue;
        if (entries == 0 || deps[i].pasid != entry_pasid) entries++;
        entry_pasid = deps[i].pasid;
        slice     = deps[i].slice;
        continues = chain_valid[lane][slice] && chain_tag[lane][slice] == int'(tag) &&
                    chain_page[lane][slice] == deps[i].page && chain_pasid[lane][slice] == deps[i].pasid &&
                    chain_seq[lane][slice] > deps[i].seq;
        if (found < 0 || continues && !best_continues ||
            continues == best_continues && deps[i].seq > deps[found].seq) begin
          found          = i;
          best_continues = continues;
        end
      end

      // returned insert, also while slot 0 is unbound, since its range is unknown
      if (returned >= 0 && (found < 0 || slot_req[0] < 0)) begin
        if (found >= 0 || found_loose >= 0) remember(lane, 1'b0, 1'b0, deps[returned]);
        take_returned(returned);
        return;
      end

      // exchange with an earlier equal record of the other reading, when
      // this one fits no dependent or would put its chain out of order
      if (returnable && found < 0 && exchange(lane, structure, field, page, found_loose)) return;
      if (returnable && found >= 0 && chain_out_of_order(lane, int'(tag), deps[found]) &&
          exchange(lane, structure, field, page, found)) return;

      if (found < 0) found = found_loose;
      if (found < 0) begin
        fail($sformatf("lane %0d %s tag %0h structure %04h field %03h page %09h matches no live dependent",
                       lane, poison ? "POISON" : "PATCH", tag, structure, field, page));
        return;
      end

      // found by the request in the tag's slot
      dep = deps[found];
      deps.delete(found);
      found_records++;
      if (dep.maybe_reject && returned < 0) count(ADDR_REJECTS, 0, -1);
      if (dep.maybe_reject || dep.maybe_full) remember(lane, 1'b1, dep.maybe_reject && returned < 0, dep);
      if (tag[3])
        fail($sformatf("lane %0d record of %s carries round 1 in tag %0h", lane, dep_text(dep), tag));
      if (dep.stays_unsent)
        fail($sformatf("lane %0d record of %s was sent by a command that met an uncorrectable word in its set",
                       lane, dep_text(dep)));
      if (returned < 0) check_chain(lane, int'(tag), dep, entries > 1);
      if (slot_req[tag[2:0]] < 0) begin
        deferred.push_back('{slot: int'(tag[2:0]), lane: lane, dep: dep});
        return;
      end
      check_found(int'(tag[2:0]), lane, dep);
    endfunction

    function bit chain_out_of_order(int lane, int tag, dependent_t dep);
      int slice;
      slice = dep.slice;
      return chain_valid[lane][slice] && chain_tag[lane][slice] == tag && !chain_skip[lane][slice] &&
             chain_page[lane][slice] == dep.page && chain_pasid[lane][slice] == dep.pasid &&
             chain_seq[lane][slice] <= dep.seq;
    endfunction

    function void remember(int lane, bit as_found, bit counted, dependent_t dep);
      swappable.push_back('{lane: lane, as_found: as_found, counted: counted, dep: dep});
      if (swappable.size() > 64) void'(swappable.pop_front());
    endfunction

    // The live dependent (the one given, when given) takes the earlier
    // record's place as found, and this record is the returned insert.
    function bit exchange(int lane, bit [15:0] structure, bit [11:0] field, bit [35:0] page, int only);
      for (int n = swappable.size() - 1; n >= 0; n--) begin
        if (swappable[n].lane != lane ||
            !same_port_record(lane, swappable[n].dep, structure, field, page)) continue;
        if (swappable[n].as_found && !may_return(swappable[n].dep)) continue;
        foreach (deps[i]) begin
          if (only >= 0 && i != only) continue;
          if (!same_port_record(lane, deps[i], structure, field, page)) continue;
          if (!possibly_stored(deps[i])) continue;
          if (deps[i].kind != (swappable[n].as_found ? swappable[n].dep.kind : 1'b1)) continue;
          if (swappable[n].as_found) begin
            if (swappable[n].counted) count(ADDR_REJECTS, 0, 1);
            deps[i] = swappable[n].dep;
            take_returned(i);
          end else begin
            deps.delete(i);
            found_records++;
          end
          swappable.delete(n);
          return 1;
        end
      end
      return 0;
    endfunction

    function void take_returned(int index);
      dependent_t dep;
      dep = deps[index];
      deps.delete(index);
      poison_records++;
      if (dep.maybe_reject && !dep.maybe_full && !dep.must_full && dep.kind == REC_PATCH)
        count(ADDR_REJECTS, 1, 0);
    endfunction

    // Equal records make the match ambiguous, so the rest of that chain is not ordered.
    function void check_chain(int lane, int tag, dependent_t dep, bit ambiguous);
      int slice;
      bit same;
      slice = dep.slice;
      same  = chain_valid[lane][slice] && chain_tag[lane][slice] == tag &&
              chain_page[lane][slice] == dep.page && chain_pasid[lane][slice] == dep.pasid;
      if (!same) chain_skip[lane][slice] = 0;
      if (ambiguous) chain_skip[lane][slice] = 1;
      if (same && !chain_skip[lane][slice] && chain_seq[lane][slice] <= dep.seq)
        fail($sformatf("lane %0d chain of page %09h sent an older record before a newer one (%s)",
                       lane, dep.page, dep_text(dep)));
      chain_valid[lane][slice] = 1;
      chain_tag[lane][slice]   = tag;
      chain_page[lane][slice]  = dep.page;
      chain_pasid[lane][slice] = dep.pasid;
      chain_seq[lane][slice]   = dep.seq;
    endfunction

    function void check_found(int slot, int lane, dependent_t dep);
      request_t request;
      request = requests[slot_req[slot]];
      if (!covers(request.range, dep.page, dep.pasid))
        fail($sformatf("lane %0d record with tag of slot %0d (%s) is outside that request's range %s",
                       lane, slot, dep_text(dep), range_text(request.range)));
      if (lane_fence0[slot][lane])
        fail($sformatf("lane %0d record of slot %0d arrived after FENCE round 0 (%s)",
                       lane, slot, dep_text(dep)));
    endfunction

    // Written through a copy, since Verilator cannot assign a bit of a queued struct.
    function void set_lane_bit(int id, int which, int lane);
      request_t request;
      request = requests[id];
      case (which)
        0: request.fence0[lane] = 1;
        1: request.fence1[lane] = 1;
        2: request.ack0[lane]   = 1;
        3: request.ack1[lane]   = 1;
      endcase
      requests[id] = request;
    endfunction

    function void on_fence(int lane, bit [79:0] data);
      bit        round;
      int        slot;
      int        id;
      bit [79:0] expected;

      round = data[5];
      slot  = int'(data[4:2]);
      fences++;

      if (round == 0 && slot_req[slot] < 0) begin
        if (pending.size() == 0) begin
          fail($sformatf("lane %0d FENCE round 0 slot %0d with no request waiting", lane, slot));
          return;
        end
        id = pending.pop_front();
        slot_req[slot]        = id;
        if (trace_on) $display("trace cycle %0d: slot %0d bound to request %0d", cycle, slot, id);
        requests[id].slot     = slot;
        lane_fence0[slot]     = '0;
        lane_fence1[slot]     = '0;
        for (int i = deferred.size() - 1; i >= 0; i--) begin
          if (deferred[i].slot != slot) continue;
          check_found(slot, deferred[i].lane, deferred[i].dep);
          deferred.delete(i);
        end
      end
      if (slot_req[slot] < 0) begin
        fail($sformatf("lane %0d FENCE round 1 slot %0d for an idle slot", lane, slot));
        return;
      end
      id = slot_req[slot];

      expected       = fence_fields(requests[id].range);
      expected[1:0]  = 2'd2;
      expected[5:2]  = data[5:2];
      if (data != expected)
        fail($sformatf("lane %0d FENCE slot %0d round %0d is %020h, expected %020h (%s)",
                       lane, slot, round, data, expected, range_text(requests[id].range)));

      if (round == 0) begin
        if (lane_fence0[slot][lane])
          fail($sformatf("lane %0d second FENCE round 0 for slot %0d", lane, slot));
        lane_fence0[slot][lane] = 1;
        set_lane_bit(id, 0, lane);
        for (int j = 0; j < SLICES; j++)
          if (chain_tag[lane][j] == slot) chain_valid[lane][j] = 0;
      end else begin
        if (!lane_fence0[slot][lane])
          fail($sformatf("lane %0d FENCE round 1 slot %0d before its round 0", lane, slot));
        if (requests[id].ack0 != 3'b111)
          fail($sformatf("lane %0d FENCE round 1 slot %0d before all round-0 ACKs (have %03b)",
                         lane, slot, requests[id].ack0));
        if (lane_fence1[slot][lane])
          fail($sformatf("lane %0d second FENCE round 1 for slot %0d", lane, slot));
        lane_fence1[slot][lane] = 1;
        set_lane_bit(id, 1, lane);
      end
    endfunction

    function void on_flush(int lane, bit [79:0] data);
      flushes++;
      if (data[79:2] != 0)
        fail($sformatf("lane %0d FLUSH with nonzero fields %020h", lane, data));
      if (flush_expected[lane] <= 0) begin
        fail($sformatf("lane %0d unexpected FLUSH", lane));
        return;
      end
      flush_expected[lane]--;
      flush_taken[lane]++;
      if (errors_seen < errors_armed) begin
        error_flushes[lane]++;
        if (error_flushes[lane] > errors_seen) confirm_uncorrectable();
      end
    endfunction

    // -------------------------------------------------------------------------
    // Owner commands
    // -------------------------------------------------------------------------

    function void on_command(bit [95:0] data);
      int command;
      int owner;
      command = int'(data[1:0]);
      owner   = int'(data[3:2]);
      if (command == 3 || owner == 3) begin
        count(ADDR_DROPPED, 1, 1);
        return;
      end
      case (command)
        CMD_INSERT:    on_insert(data);
        CMD_ACK:       on_ack(owner, data[7:4]);
        CMD_FLUSH_ACK: on_flush_ack(owner);
      endcase
    endfunction

    function bit ack_awaited(int owner, bit [3:0] tag);
      int slot;
      int id;
      slot = int'(tag[2:0]);
      id   = slot_req[slot];
      if (id < 0) return 0;
      if (tag[3] == 0) return lane_fence0[slot][owner] && !requests[id].ack0[owner];
      return lane_fence1[slot][owner] && !requests[id].ack1[owner];
    endfunction

    function void on_ack(int owner, bit [3:0] tag);
      int slot;
      int id;
      // from a core reset to the owner's FLUSH_ACK an ACK is counted, not flagged
      if (reset_flush[owner]) begin
        count(ADDR_DROPPED, 1, 1);
        return;
      end
      if (!ack_awaited(owner, tag)) begin
        count(ADDR_DROPPED, 1, 1);
        set_irq(IRQ_UNEXPECTED, 1);
        return;
      end
      slot = int'(tag[2:0]);
      id   = slot_req[slot];
      if (tag[3] == 0) begin
        set_lane_bit(id, 2, owner);
        if (requests[id].ack0 == 3'b111) requests[id].last_ack0 = cycle;
      end else begin
        set_lane_bit(id, 3, owner);
      end
    endfunction

    function void on_flush_ack(int owner);
      if (flush_taken[owner] == 0) begin
        count(ADDR_DROPPED, 1, 1);
        set_irq(IRQ_UNEXPECTED, 1);
        return;
      end
      flush_taken[owner]--;
      reset_flush[owner] = 0;
    endfunction

    // -------------------------------------------------------------------------
    // Completions
    // -------------------------------------------------------------------------

    // Returns the id of the request that the completion answers, or -1.
    function int on_completion(bit [127:0] data);
      bit [127:0] expected;
      int         id;
      int         index;
      id = -1;
      foreach (open_ids[n]) begin
        index = open_ids[n];
        if (requests[index].cpl_seen || requests[index].slot < 0) continue;
        expected = completion_data(requests[index]);
        if (expected != data) continue;
        if (requests[index].ack1 != 3'b111) continue;
        id = index;
        break;
      end
      if (id < 0) begin
        fail($sformatf("completion %032h answers no request whose round-1 FENCEs are all acknowledged", data));
        return -1;
      end
      requests[id].cpl_seen = 1;

      // every record of the range from before the last round-0 ACK is delivered
      foreach (deps[i]) begin
        if (deps[i].maybe_lost) continue;
        if (deps[i].accepted >= requests[id].last_ack0) continue;
        if (!covers(requests[id].range, deps[i].page, deps[i].pasid)) continue;
        fail($sformatf("completion of request %0d (%s) left before the record of %s",
                       id, range_text(requests[id].range), dep_text(deps[i])));
      end
      return id;
    endfunction

    function bit [127:0] completion_data(request_t request);
      bit [127:0] data;
      data                      = '0;
      data[15:0]                = request.requester;
      data[31:16]               = request.device;
      data[34:32]               = 3'd1;
      data[64 + request.itag]   = 1'b1;
      return data;
    endfunction

    function void on_completion_accepted(int id);
      int slot;
      if (id < 0) return;
      slot                     = requests[id].slot;
      requests[id].done        = 1;
      requests[id].done_cycle  = cycle;
      slot_req[slot]           = -1;
      lane_fence0[slot]        = '0;
      lane_fence1[slot]        = '0;
      completions_total++;
      count(ADDR_COMPLETIONS, 1, 1);
      last_done       = id;
      last_done_cycle = cycle;
      foreach (open_ids[n])
        if (open_ids[n] == id) begin
          open_ids.delete(n);
          break;
        end
    endfunction

    // -------------------------------------------------------------------------
    // Error injection
    // -------------------------------------------------------------------------

    function void arm_correctable();
      count(ADDR_CORRECTED, 0, 1);
      set_irq(IRQ_CORRECTED, 0);
    endfunction

    function void confirm_correctable();
      count(ADDR_CORRECTED, 1, 0);
      set_irq(IRQ_CORRECTED, 1);
    endfunction

    // Each armed event sends one FLUSH into every lane, so the lane that has
    // taken the most FLUSHes since arming tells how many events have occurred.
    function void arm_uncorrectable(int slice);
      if (errors_seen == errors_armed) begin
        errors_armed = 0;
        errors_seen  = 0;
        for (int k = 0; k < OWNERS; k++) error_flushes[k] = 0;
        err_log_events.delete();
      end
      errors_armed++;
      error_slices[slice] = 1;
      foreach (deps[i]) if (deps[i].slice == slice) deps[i].maybe_lost = 1;
      for (int k = 0; k < OWNERS; k++) flush_expected[k]++;
      count(ADDR_UNCORRECTABLE, 0, 1);
      set_irq(IRQ_UNCORRECTABLE, 0);
      err_log_events.push_back({1'b1, 29'd0, 2'(slice)});
    endfunction

    // Events of one episode may be logged in either order.
    function void confirm_uncorrectable();
      errors_seen++;
      count(ADDR_UNCORRECTABLE, 1, 0);
      set_irq(IRQ_UNCORRECTABLE, 1);
      if (errors_seen < errors_armed) return;
      err_log = err_log_events[0];
      err_log_others.delete();
      if (err_log_events.size() > 1) err_log_others = err_log_events;
      err_log_events.delete();
    endfunction

    function bit err_log_allowed(bit [31:0] value);
      if (value == err_log) return 1;
      foreach (err_log_others[i]) if (value == err_log_others[i]) return 1;
      foreach (err_log_events[i]) if (value == err_log_events[i]) return 1;
      return 0;
    endfunction

    // The command that meets the error finishes as a miss, and recovery then
    // clears the index, so the chain of an entry in that set never leaves.
    function void forbid_found(bit [35:0] page, bit [19:0] pasid);
      foreach (deps[i])
        if (deps[i].page == page && deps[i].pasid == pasid) deps[i].stays_unsent = 1;
    endfunction

    // Inserts into the failed slice keep the maybe-lost mark until recovery.
    function void error_recovered();
      error_slices = '0;
    endfunction

    // -------------------------------------------------------------------------
    // Registers
    // -------------------------------------------------------------------------

    function void reg_write(int addr, bit [31:0] data);
      case (addr)
        ADDR_IRQ_STATUS: begin
          irq_def   &= ~data[3:0];
          irq_maybe &= ~data[3:0];
          irq_changed = cycle;
        end
        ADDR_IRQ_MASK: begin
          irq_mask    = data[3:0];
          irq_changed = cycle;
        end
        ADDR_CORRECTED, ADDR_UNCORRECTABLE, ADDR_COMPLETIONS, ADDR_REJECTS, ADDR_DROPPED: begin
          count_lo[addr] = 0;
          count_hi[addr] = 0;
        end
        ADDR_ERR_LOG: begin
          err_log = '0;
          err_log_others.delete();
        end
        ADDR_ERR_INJECT: err_inject = {data[7:4], 1'b0, data[2:0]};
        default: ;
      endcase
    endfunction

    // Checks a read. With quiet set, counters and sticky bits must be exact.
    function void reg_read(int addr, bit [31:0] value, bit quiet);
      string name;
      name = $sformatf("register %02h", addr);
      case (addr)
        ADDR_ID:
          if (value != ID_VALUE) fail($sformatf("ID reads %08h", value));
        ADDR_STATUS: begin
          if (value[1] != |value[18:16])
            fail($sformatf("STATUS %08h: bit 1 disagrees with bits 18:16", value));
          if ((value & 32'hFFF8_00F8) != 0)
            fail($sformatf("STATUS %08h has unlisted bits set", value));
          if (quiet) check_status_quiet(value);
        end
        ADDR_IRQ_STATUS: begin
          if (value[31:4] != 0) fail($sformatf("IRQ_STATUS %08h has unlisted bits set", value));
          if ((value[3:0] & ~(irq_def | irq_maybe)) != 0)
            fail($sformatf("IRQ_STATUS %08h, only %04b may be set", value, irq_def | irq_maybe));
          if (quiet && (value[3:0] & irq_def) != irq_def)
            fail($sformatf("IRQ_STATUS %08h, bits %04b must be set", value, irq_def));
          if (quiet) begin
            irq_def   = value[3:0];
            irq_maybe = '0;
          end
        end
        ADDR_IRQ_MASK:
          if (value != {28'd0, irq_mask})
            fail($sformatf("IRQ_MASK reads %08h, expected %08h", value, {28'd0, irq_mask}));
        ADDR_CORRECTED, ADDR_UNCORRECTABLE, ADDR_COMPLETIONS, ADDR_REJECTS, ADDR_DROPPED: begin
          if (longint'(value) > count_hi[addr] || (quiet && longint'(value) < count_lo[addr]))
            fail($sformatf("%s reads %0d, expected %0d to %0d", counter_name(addr), value,
                           quiet ? count_lo[addr] : 0, count_hi[addr]));
          if (quiet) begin
            count_lo[addr] = value;
            count_hi[addr] = value;
          end
        end
        ADDR_ERR_LOG:
          if (!err_log_allowed(value))
            fail($sformatf("ERR_LOG reads %08h, expected %08h or a slice of an uncorrectable event",
                           value, err_log));
        ADDR_ERR_INJECT:
          if (value != {24'd0, err_inject})
            fail($sformatf("ERR_INJECT reads %08h, expected %08h", value, {24'd0, err_inject}));
        default:
          if (value != 0) fail($sformatf("unlisted %s reads %08h", name, value));
      endcase
    endfunction

    function void check_status_quiet(bit [31:0] value);
      bit [2:0] waiting;
      bit [2:0] maybe;
      for (int k = 0; k < OWNERS; k++) begin
        waiting[k] = flush_taken[k] > 0;
        maybe[k]   = flush_expected[k] > 0;
      end
      if (value[0]) fail($sformatf("STATUS %08h: initialisation still shown", value));
      if (!value[2] && open_requests() == 0)
        fail($sformatf("STATUS %08h: request buffer not shown empty with no request open", value));
      if (value[15:8] != 0 && open_requests() == 0)
        fail($sformatf("STATUS %08h: slots in use with no request open", value));
      if ((value[18:16] & ~(waiting | maybe)) != 0 || (value[18:16] & waiting) != waiting)
        fail($sformatf("STATUS %08h: owners with an unanswered FLUSH should be %03b", value, waiting));
    endfunction

    function string counter_name(int addr);
      case (addr)
        ADDR_CORRECTED:     return "CORRECTED";
        ADDR_UNCORRECTABLE: return "UNCORRECTABLE";
        ADDR_COMPLETIONS:   return "COMPLETIONS";
        ADDR_REJECTS:       return "REJECTS";
        ADDR_DROPPED:       return "DROPPED";
        default:            return "counter";
      endcase
    endfunction

    // -------------------------------------------------------------------------
    // End of run
    // -------------------------------------------------------------------------

    // Every dependent still live after a global invalidation is a miss.
    function void check_drained();
      foreach (deps[i])
        if (!deps[i].maybe_lost)
          fail($sformatf("dependent never invalidated: %s", dep_text(deps[i])));
      if (deferred.size() != 0)
        fail($sformatf("%0d records carry the tag of a slot that no FENCE bound", deferred.size()));
      if (pending.size() != 0)
        fail($sformatf("%0d accepted requests never reached a FENCE", pending.size()));
    endfunction

  endclass

endpackage

// =============================================================================
// rmap_slice_ref.sv
// Reference model of one index slice
// =============================================================================

package rmap_slice_ref_pkg;

  // ---------------------------------------------------------------------------
  // Codes
  // ---------------------------------------------------------------------------

  localparam int WAYS    = 2;
  localparam int SETS    = 256;
  localparam int RECORDS = 512;

  localparam bit [2:0] OP_LOOKUP = 3'd0;
  localparam bit [2:0] OP_INSERT = 3'd1;
  localparam bit [2:0] OP_REJECT = 3'd2;
  localparam bit [2:0] OP_WALK   = 3'd3;
  localparam bit [2:0] OP_MARK   = 3'd4;

  localparam bit [1:0] ST_OK        = 2'd0;
  localparam bit [1:0] ST_SET_FULL  = 2'd1;
  localparam bit [1:0] ST_NO_RECORD = 2'd2;
  localparam bit [1:0] ST_ERROR     = 2'd3;

  localparam bit [1:0] DEP_PATCH  = 2'd0;
  localparam bit [1:0] DEP_POISON = 2'd1;
  localparam bit [1:0] DEP_MARK   = 2'd2;
  localparam bit [1:0] DEP_FLUSH  = 2'd3;

  // Kinds of item on dep_
  localparam int ITEM_CHAIN         = 0;
  localparam int ITEM_INSERT_POISON = 1;
  localparam int ITEM_REJECT_POISON = 2;
  localparam int ITEM_MARK          = 3;
  localparam int ITEM_FLUSH         = 4;
  localparam int ITEM_OPTIONAL      = 5;

  // A younger command sees an index write through forwarding, and the macro
  // word itself only when accepted this many cycles after the writer
  localparam int FORWARD_CYCLES = 4;
  localparam int HISTORY        = 4;

  // Model modes around an uncorrectable event
  localparam int MODE_NORMAL   = 0;
  localparam int MODE_PENDING  = 1;
  localparam int MODE_ERRORING = 2;
  localparam int MODE_HOLD     = 3;

  // ---------------------------------------------------------------------------
  // Types
  // ---------------------------------------------------------------------------

  typedef struct packed {
    bit [2:0]  op;
    bit [3:0]  tag;
    bit [35:0] page;
    bit [19:0] pasid;
    bit [35:0] mask;
    bit        global_match;
    bit [1:0]  owner;
    bit        kind;
    bit [15:0] structure;
    bit [11:0] field;
  } command_t;

  typedef struct packed {
    bit [2:0] op;
    bit [3:0] tag;
    bit       hit;
    bit [1:0] status;
  } result_t;

  // One expected result, or a place held for a command not yet resolved
  typedef struct {
    bit      resolved;
    result_t result;
    int      order;
  } expected_result_t;

  typedef struct {
    bit [71:0] data;
    int        item;
    int        item_kind;
    bit        last;
    int        order;
  } expected_record_t;

  typedef struct {
    command_t command;
    int       order;
    bit [2:0] inject;
    longint   when;
  } held_command_t;

  // ---------------------------------------------------------------------------
  // Hash
  // ---------------------------------------------------------------------------

  function automatic bit [7:0] fold_set(bit [25:0] tag, bit [19:0] pasid);
    return tag[7:0] ^ tag[15:8] ^ tag[23:16] ^ {6'b0, tag[25:24]} ^
           pasid[7:0] ^ pasid[15:8] ^ {4'b0, pasid[19:16]};
  endfunction

  function automatic bit [1:0] fold_slice(bit [25:0] tag, bit [19:0] pasid);
    bit [1:0] value = 2'b0;
    for (int i = 0; i < 13; i++) value ^= tag[2*i +: 2];
    for (int i = 0; i < 10; i++) value ^= pasid[2*i +: 2];
    return value;
  endfunction

  function automatic bit [7:0] set_of(bit [35:0] page, bit [19:0] pasid);
    return page[9:2] ^ fold_set(page[35:10], pasid);
  endfunction

  function automatic bit [1:0] slice_of(bit [35:0] page, bit [19:0] pasid);
    return page[1:0] ^ fold_slice(page[35:10], pasid);
  endfunction

  // Page of a given slice, set, tag and PASID
  function automatic bit [35:0] page_of(bit [1:0] slice, bit [7:0] set, bit [25:0] tag,
                                        bit [19:0] pasid);
    bit [35:0] page;
    page[35:10] = tag;
    page[9:2]   = set ^ fold_set(tag, pasid);
    page[1:0]   = slice ^ fold_slice(tag, pasid);
    return page;
  endfunction

  // ---------------------------------------------------------------------------
  // Record formats
  // ---------------------------------------------------------------------------

  function automatic bit [71:0] dep_record(bit [1:0] kind, bit [1:0] owner, bit [3:0] tag,
                                           bit [15:0] structure, bit [11:0] field,
                                           bit [35:0] page);
    return {page, field, structure, tag, owner, kind};
  endfunction

  function automatic bit [71:0] dep_mark(bit [3:0] tag);
    return {64'b0, tag, 2'b0, DEP_MARK};
  endfunction

  function automatic bit [71:0] dep_flush();
    return {70'b0, DEP_FLUSH};
  endfunction

  function automatic string dep_text(bit [71:0] data);
    case (data[1:0])
      DEP_MARK:  return $sformatf("MARK tag %0d", data[7:4]);
      DEP_FLUSH: return "FLUSH";
      default:   return $sformatf("%s owner %0d tag %0d struct %04h field %03h page %09h",
                                  data[1:0] == DEP_PATCH ? "PATCH" : "POISON", data[3:2],
                                  data[7:4], data[23:8], data[35:24], data[71:36]);
    endcase
  endfunction

  function automatic string op_text(bit [2:0] op);
    case (op)
      OP_LOOKUP: return "LOOKUP";
      OP_INSERT: return "INSERT";
      OP_REJECT: return "INSERT_REJECT";
      OP_WALK:   return "WALK";
      OP_MARK:   return "MARK";
      default:   return $sformatf("op%0d", op);
    endcase
  endfunction

  function automatic bit has_result(bit [2:0] op);
    return op == OP_LOOKUP || op == OP_INSERT || op == OP_WALK;
  endfunction

  // ===========================================================================
  // Slice model
  // ===========================================================================

  class rmap_slice_ref;

    // Index
    bit        entry_valid [WAYS][SETS];
    bit [35:0] entry_page  [WAYS][SETS];
    bit [19:0] entry_pasid [WAYS][SETS];
    int        entry_head  [WAYS][SETS];

    // Error state of each index word as the macro holds it: the latest
    // writes with the acceptance cycles of their writers, newest first, and
    // the state before them
    int        macro_base     [WAYS][SETS];
    int        macro_count    [WAYS][SETS];
    int        macro_error    [WAYS][SETS][HISTORY];
    longint    macro_time     [WAYS][SETS][HISTORY];

    // Dependent records
    bit        record_kind      [RECORDS];
    bit [1:0]  record_owner     [RECORDS];
    bit [15:0] record_structure [RECORDS];
    bit [11:0] record_field     [RECORDS];
    int        record_next      [RECORDS];
    int        record_error     [RECORDS];
    int        free_list[$];

    bit [1:0]  slice_id;

    // Expectations
    expected_result_t results[$];
    expected_record_t records[$];
    held_command_t    held[$];
    int               mode;
    bit               flush_floating;
    int               item_count;
    longint           corrected;
    longint           corrected_slack;
    longint           uncorrectable;
    bit               undecided_error;
    longint           now;

    // Set by the last execute for the latency rule
    bit last_hit;
    bit last_met_error;
    bit last_walk_record_error;

    function new();
      corrected       = 0;
      corrected_slack = 0;
      uncorrectable   = 0;
      undecided_error = 1'b0;
      item_count      = 0;
      clear_all();
    endfunction

    // -------------------------------------------------------------------------
    // State
    // -------------------------------------------------------------------------

    function void clear_index();
      for (int way = 0; way < WAYS; way++) begin
        for (int set = 0; set < SETS; set++) begin
          entry_valid[way][set] = 1'b0;
          entry_head[way][set]     = -1;
          macro_base[way][set]     = 0;
          macro_count[way][set]    = 0;
        end
      end
      free_list.delete();
      for (int index = 0; index < RECORDS; index++) free_list.push_back(index);
    endfunction

    // A reset of the slice also loses every expectation in flight
    function void clear_all();
      clear_index();
      results.delete();
      records.delete();
      held.delete();
      mode           = MODE_NORMAL;
      flush_floating = 1'b0;
    endfunction

    function int live_entries();
      int count = 0;
      for (int way = 0; way < WAYS; way++)
        for (int set = 0; set < SETS; set++)
          if (entry_valid[way][set]) count++;
      return count;
    endfunction

    function int free_records();
      return free_list.size();
    endfunction

    function bit present(bit [35:0] page, bit [19:0] pasid);
      bit [7:0] set = set_of(page, pasid);
      for (int way = 0; way < WAYS; way++)
        if (entry_valid[way][set] && entry_page[way][set] == page &&
            entry_pasid[way][set] == pasid) return 1'b1;
      return 1'b0;
    endfunction

    function bit idle();
      return results.size() == 0 && records.size() == 0 && held.size() == 0;
    endfunction

    // Items still waiting to leave on dep_
    function int waiting_items();
      int count = 0;
      foreach (records[i]) if (records[i].last) count++;
      return count;
    endfunction

    // -------------------------------------------------------------------------
    // Expectation builders
    // -------------------------------------------------------------------------

    function void push_result(bit [2:0] op, bit [3:0] tag, bit hit, bit [1:0] status,
                              int order);
      expected_result_t expected;
      expected.resolved = 1'b1;
      expected.result   = '{op: op, tag: tag, hit: hit, status: status};
      expected.order = order;
      results.push_back(expected);
    endfunction

    function void push_item(bit [71:0] data[$], int kind, int order);
      expected_record_t expected;
      item_count++;
      foreach (data[i]) begin
        expected.data      = data[i];
        expected.item      = item_count;
        expected.item_kind = kind;
        expected.last      = (i == data.size() - 1);
        expected.order  = order;
        records.push_back(expected);
      end
    endfunction

    function void push_single(bit [71:0] data, int kind, int order);
      bit [71:0] list[$];
      list.push_back(data);
      push_item(list, kind, order);
    endfunction

    // -------------------------------------------------------------------------
    // Index read of one set, SEC-DED outcome of both ways
    // -------------------------------------------------------------------------

    // A second write by the same command (a write-back, then its own entry)
    // replaces its first
    function void write_word(int way, bit [7:0] set, int error, longint when);
      if (macro_count[way][set] > 0 && macro_time[way][set][0] == when) begin
        macro_error[way][set][0] = error;
        return;
      end
      if (macro_count[way][set] == HISTORY) macro_base[way][set] = macro_error[way][set][HISTORY-1];
      else macro_count[way][set]++;
      for (int i = macro_count[way][set] - 1; i > 0; i--) begin
        macro_error[way][set][i] = macro_error[way][set][i-1];
        macro_time[way][set][i]  = macro_time[way][set][i-1];
      end
      macro_error[way][set][0] = error;
      macro_time[way][set][0]  = when;
    endfunction

    // Returns 1 when either way is uncorrectable. With no write of the way
    // in the forwarding window, the read decodes the word as written: a
    // corrected word is counted and written back clean, an uncorrectable one
    // starts the recovery. Inside the window the macro may hold any of the
    // recent words and forwarding replaces it, so there is no write-back or
    // recovery, and a single-bit error is counted only where every word
    // that can be read has one.
    function bit read_set(bit [7:0] set, longint when);
      bit bad = 1'b0;
      for (int way = 0; way < WAYS; way++) begin
        int settled  = macro_base[way][set];
        int in_window = 0;
        int with_error = 0;
        for (int i = macro_count[way][set] - 1; i >= 0; i--) begin
          if (when - macro_time[way][set][i] >= FORWARD_CYCLES) begin
            settled = macro_error[way][set][i];
          end else begin
            in_window++;
            if (macro_error[way][set][i] == 1) with_error++;
          end
        end
        if (in_window == 0) begin
          if (settled == 1) begin
            corrected++;
            last_met_error = 1'b1;
            write_word(way, set, 0, when);
          end else if (settled == 2) begin
            bad = 1'b1;
            last_met_error = 1'b1;
          end
        end else begin
          if (settled == 1) with_error++;
          if (with_error == in_window + 1) corrected++;
          else if (with_error > 0) corrected_slack++;
          if (with_error > 0) last_met_error = 1'b1;
        end
      end
      if (bad) uncorrectable++;
      return bad;
    endfunction

    // Sends the chain of one entry and frees it. Returns 1 when a record is
    // uncorrectable, and the chain is not followed past that record.
    function bit send_chain(int way, bit [7:0] set, bit [3:0] tag, int order, longint when);
      bit [71:0] list[$];
      int        pointer = entry_head[way][set];
      bit        bad = 1'b0;
      while (pointer >= 0) begin
        int next = record_next[pointer];
        if (record_error[pointer] == 2) begin
          uncorrectable++;
          bad = 1'b1;
          break;
        end
        if (record_error[pointer] == 1) corrected++;
        list.push_back(dep_record({1'b0, record_kind[pointer]}, record_owner[pointer], tag,
                                  record_structure[pointer], record_field[pointer],
                                  entry_page[way][set]));
        free_list.push_back(pointer);
        pointer = next;
      end
      entry_valid[way][set] = 1'b0;
      entry_head[way][set]  = -1;
      write_word(way, set, 0, when);
      if (list.size() > 0) push_item(list, ITEM_CHAIN, order);
      return bad;
    endfunction

    // -------------------------------------------------------------------------
    // Uncorrectable event
    // -------------------------------------------------------------------------

    // An index error is met by the command that read it, so FLUSH takes that
    // command's place on dep_.
    function void index_error(command_t command, int order);
      if (has_result(command.op)) push_result(command.op, command.tag, 1'b0, ST_ERROR, order);
      push_single(dep_flush(), ITEM_FLUSH, order);
      clear_index();
      mode = MODE_ERRORING;
    endfunction

    // A record error is met by the walker, whose distance behind the pipeline
    // is not visible at the ports. The commands after it are held until their
    // results tell which of them were finished as misses.
    function void record_error_met();
      mode           = MODE_PENDING;
      flush_floating = 1'b1;
    endfunction

    // Command finished by error recovery
    function void finish_as_error(command_t command, int order);
      case (command.op)
        OP_LOOKUP, OP_INSERT, OP_WALK:
          push_result(command.op, command.tag, 1'b0, ST_ERROR, order);
        OP_MARK:
          push_single(dep_mark(command.tag), ITEM_MARK, order);
        default: ;
      endcase
    endfunction

    // INSERT_REJECT that may have entered the hit buffer before a record
    // error was found, or may have been finished by the recovery. Its POISON
    // is optional, and must precede the FLUSH if it leaves.
    function void finish_undecided(command_t command, int order);
      if (command.op == OP_REJECT)
        push_single(dep_record(DEP_POISON, command.owner, 4'd0, command.structure,
                               command.field, command.page), ITEM_OPTIONAL, order);
      else
        finish_as_error(command, order);
    endfunction

    // -------------------------------------------------------------------------
    // Acceptance
    // -------------------------------------------------------------------------

    // Called for every accepted command, in order, with its acceptance
    // cycle. recovered is set by the bench when the slice has finished a
    // recovery before this command.
    function void accept(command_t command, int order, bit [2:0] inject, bit recovered,
                         longint when);
      held_command_t entry;
      last_hit       = 1'b0;
      last_met_error = 1'b0;
      if (recovered && mode != MODE_NORMAL) begin
        drop_places();
        finish_held();
        clear_index();
        mode           = MODE_NORMAL;
        flush_floating = 1'b0;
      end
      entry.command = command;
      entry.order   = order;
      entry.inject  = inject;
      entry.when    = when;
      case (mode)
        MODE_NORMAL: begin
          if (execute(command, order, inject, -1, when)) begin
            held.push_back(entry);
            push_place(command, order);
            mode = MODE_HOLD;
          end
        end
        MODE_ERRORING: finish_as_error(command, order);
        default: begin
          held.push_back(entry);
          if (has_result(command.op)) push_place(command, order);
          last_met_error = 1'b1;
        end
      endcase
    endfunction

    function void push_place(command_t command, int order);
      expected_result_t place;
      place.resolved = 1'b0;
      place.result   = '{op: command.op, tag: command.tag, hit: 1'b0, status: ST_OK};
      place.order    = order;
      results.push_back(place);
    endfunction

    function void drop_places();
      for (int i = results.size() - 1; i >= 0; i--)
        if (!results[i].resolved) results.delete(i);
    endfunction

    function void place_held();
      foreach (held[i])
        if (has_result(held[i].command.op)) push_place(held[i].command, held[i].order);
    endfunction

    function void finish_held();
      while (held.size() > 0) begin
        finish_as_error(held[0].command, held[0].order);
        void'(held.pop_front());
      end
    endfunction

    function bit execute_held();
      return execute(held[0].command, held[0].order, held[0].inject, -1, held[0].when);
    endfunction

    // Held commands ahead of the first held result-bearing command, which
    // leave only on dep_ (MARK, INSERT_REJECT)
    function void release_plain();
      while (held.size() > 0 && !has_result(held[0].command.op)) begin
        void'(execute_held());
        void'(held.pop_front());
      end
    endfunction

    // Executes held commands in order until one is undecided again
    function void replay();
      drop_places();
      while (held.size() > 0 && mode == MODE_NORMAL) begin
        if (execute_held()) begin
          mode = MODE_HOLD;
          break;
        end
        void'(held.pop_front());
      end
      if (mode == MODE_ERRORING) finish_held();
      else place_held();
    endfunction

    // The result of the oldest held command arrived and decides it. After a
    // record error, a command finished with ERROR means that every later one
    // was finished the same way, and the MARKs and INSERT_REJECTs just ahead
    // of it may have gone either way.
    function void resolve(bit [1:0] observed_status);
      held_command_t entry;
      if (mode == MODE_PENDING && observed_status == ST_ERROR) begin
        while (held.size() > 0 && !has_result(held[0].command.op)) begin
          finish_undecided(held[0].command, held[0].order);
          void'(held.pop_front());
        end
        drop_places();
        finish_held();
        mode = MODE_ERRORING;
        return;
      end
      release_plain();
      if (held.size() == 0) return;
      drop_places();
      entry = held.pop_front();
      if (mode == MODE_HOLD) mode = MODE_NORMAL;
      void'(execute(entry.command, entry.order, entry.inject,
                    observed_status == ST_NO_RECORD ? int'(ST_NO_RECORD) : int'(ST_OK),
                    entry.when));
      case (mode)
        MODE_NORMAL:   replay();
        MODE_ERRORING: finish_held();
        default:       place_held();
      endcase
    endfunction

    // FLUSH of a record error seen on dep_. Every command not resolved yet
    // was finished by the recovery, and its MARK follows the FLUSH.
    function void flush_seen();
      for (int i = records.size() - 1; i >= 0; i--)
        if (records[i].item_kind == ITEM_OPTIONAL) records.delete(i);
      drop_places();
      finish_held();
      clear_index();
      mode           = MODE_ERRORING;
      flush_floating = 1'b0;
    endfunction

    // -------------------------------------------------------------------------
    // Command execution, one at a when
    // -------------------------------------------------------------------------

    // Returns 1, and changes nothing, for an INSERT whose NO_RECORD outcome
    // depends on how far the walker has got. Records of hit chains are freed
    // as the walker reads them, which the ports do not show exactly. forced
    // gives the observed outcome of such an INSERT.
    function bit execute(command_t command, int order, bit [2:0] inject, int forced,
                         longint when);
      bit [7:0] set = set_of(command.page, command.pasid);
      last_walk_record_error = 1'b0;

      case (command.op)

        OP_LOOKUP: begin
          int hit_way = -1;
          if (read_set(set, when)) begin
            index_error(command, order);
            return 1'b0;
          end
          for (int way = 0; way < WAYS; way++)
            if (entry_valid[way][set] && entry_page[way][set] == command.page &&
                entry_pasid[way][set] == command.pasid) hit_way = way;
          push_result(OP_LOOKUP, command.tag, hit_way >= 0, ST_OK, order);
          if (hit_way >= 0) begin
            last_hit = 1'b1;
            if (send_chain(hit_way, set, command.tag, order, when)) record_error_met();
          end
        end

        OP_INSERT: begin
          int hit_way  = -1;
          int free_way = -1;
          bit [1:0] status = ST_OK;
          for (int way = WAYS - 1; way >= 0; way--) begin
            if (entry_valid[way][set] && entry_page[way][set] == command.page &&
                entry_pasid[way][set] == command.pasid) hit_way = way;
            if (!entry_valid[way][set]) free_way = way;
          end
          if (!set_has_error(set) && (hit_way >= 0 || free_way >= 0) && free_list.size() > 0 &&
              records_in_walk() >= free_list.size()) begin
            if (forced < 0) return 1'b1;
            if (forced == ST_NO_RECORD) status = ST_NO_RECORD;
          end
          if (read_set(set, when)) begin
            index_error(command, order);
            return 1'b0;
          end
          if (hit_way < 0 && free_way < 0) status = ST_SET_FULL;
          else if (free_list.size() == 0)  status = ST_NO_RECORD;
          if (status != ST_OK) begin
            push_result(OP_INSERT, command.tag, 1'b0, status, order);
            push_single(dep_record(DEP_POISON, command.owner, 4'd0, command.structure,
                                   command.field, command.page), ITEM_INSERT_POISON, order);
          end else begin
            int way     = hit_way >= 0 ? hit_way : free_way;
            int pointer = free_list.pop_front();
            record_kind[pointer]      = command.kind;
            record_owner[pointer]     = command.owner;
            record_structure[pointer] = command.structure;
            record_field[pointer]     = command.field;
            record_error[pointer]     = inject[2] ? corruption(inject[1:0]) : 0;
            record_next[pointer]      = hit_way >= 0 ? entry_head[way][set] : -1;
            entry_valid[way][set] = 1'b1;
            entry_page[way][set]  = command.page;
            entry_pasid[way][set] = command.pasid;
            entry_head[way][set]  = pointer;
            write_word(way, set, inject[2] ? 0 : corruption(inject[1:0]), when);
            push_result(OP_INSERT, command.tag, hit_way >= 0, ST_OK, order);
          end
        end

        OP_REJECT: begin
          push_single(dep_record(DEP_POISON, command.owner, 4'd0, command.structure,
                                 command.field, command.page), ITEM_REJECT_POISON, order);
        end

        OP_WALK: begin
          bit any = 1'b0;
          for (int walk_set = 0; walk_set < SETS; walk_set++) begin
            if (read_set(walk_set[7:0], when + walk_set)) begin
              index_error(command, order);
              return 1'b0;
            end
            for (int way = 0; way < WAYS; way++) begin
              if (entry_valid[way][walk_set] &&
                  ((entry_page[way][walk_set] ^ command.page) & command.mask) == 36'b0 &&
                  (command.global_match || entry_pasid[way][walk_set] == command.pasid)) begin
                any      = 1'b1;
                last_hit = 1'b1;
                if (send_chain(way, walk_set[7:0], command.tag, order, when + walk_set)) begin
                  last_walk_record_error = 1'b1;
                  record_error_met();
                end
              end
            end
          end
          push_result(OP_WALK, command.tag, any, ST_OK, order);
        end

        OP_MARK: begin
          push_single(dep_mark(command.tag), ITEM_MARK, order);
        end

        default: ;
      endcase
      return 1'b0;
    endfunction

    function bit set_has_error(bit [7:0] set);
      for (int way = 0; way < WAYS; way++) begin
        if (macro_base[way][set] != 0) return 1'b1;
        for (int i = 0; i < macro_count[way][set]; i++)
          if (macro_error[way][set][i] != 0) return 1'b1;
      end
      return 1'b0;
    endfunction

    // Records of hit chains that have not yet left on dep_
    function int records_in_walk();
      int count = 0;
      foreach (records[i]) if (records[i].item_kind == ITEM_CHAIN) count++;
      return count;
    endfunction

    function int corruption(bit [1:0] mode_bits);
      return mode_bits == 2'd1 ? 1 : mode_bits == 2'd2 ? 2 : 0;
    endfunction

  endclass

endpackage

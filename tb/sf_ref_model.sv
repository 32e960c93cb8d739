`timescale 1ns / 1ps

package sf_ref_pkg;

  // request opcodes
  localparam bit [7:0] OP_READ_SHARED = 8'h01;
  localparam bit [7:0] OP_READ_UNIQUE = 8'h02;
  localparam bit [7:0] OP_CLEAN_UNIQUE = 8'h03;
  localparam bit [7:0] OP_EVICT = 8'h04;
  localparam bit [7:0] OP_WRITE_BACK = 8'h05;

  // grant codes
  localparam bit [3:0] GNT_SHARED = 4'h1;
  localparam bit [3:0] GNT_EXCLUSIVE = 4'h2;
  localparam bit [3:0] GNT_MIGRATORY = 4'h3;
  localparam bit [3:0] GNT_ACK = 4'h4;
  localparam bit [3:0] GNT_RETRY = 4'h5;
  localparam bit [3:0] GNT_ERROR = 4'hf;

  // snoop opcodes and responses
  localparam bit [1:0] SNP_SHARED = 2'd0;
  localparam bit [1:0] SNP_INVALID = 2'd1;
  localparam bit [1:0] SNP_BACK_INV = 2'd2;
  localparam bit [3:0] RSP_NO_COPY = 4'h0;
  localparam bit [3:0] RSP_CLEAN = 4'h1;
  localparam bit [3:0] RSP_DIRTY = 4'h2;
  localparam bit [3:0] RSP_DIRTY_SHARED = 4'h3;

  // ID register
  localparam bit [3:0] ID_REVISION = 4'h2;

  // directory states
  localparam bit [2:0] ST_INVALID = 3'd0;
  localparam bit [2:0] ST_SHARED = 3'd1;
  localparam bit [2:0] ST_SHARED_AFTER_WRITE = 3'd2;
  localparam bit [2:0] ST_EXCLUSIVE = 3'd3;
  localparam bit [2:0] ST_MODIFIED = 3'd4;
  localparam bit [2:0] ST_MIGRATORY = 3'd5;

  // counter indices, in register order from 0x010
  localparam int CNT_REQUEST = 0;
  localparam int CNT_ERROR = 1;
  localparam int CNT_RETRY = 2;
  localparam int CNT_MIGRATORY = 3;
  localparam int CNT_DEMOTE = 4;
  localparam int CNT_PROMOTE = 5;
  localparam int CNT_SNOOP = 6;
  localparam int CNT_DROPPED = 7;
  localparam int CNT_PATTERN_PARITY = 8;
  localparam int NUM_COUNTERS = 9;

  // An entry is taken as possibly still live for this many cycles after its last
  // response, which covers the response register, routing and the pattern op.
  localparam int FREE_LATENCY = 16;

  localparam longint NEVER = 64'h3fff_ffff_ffff_ffff;

  // what caused a bank to be advanced
  localparam int TRIGGER_GRANT = 0;
  localparam int TRIGGER_SNOOP = 1;

  function automatic void bench_fail(string text);
    $display("BENCH FAIL %s", text);
    $finish;
  endfunction

  function automatic int bank_of(bit [39:0] addr, int num_banks);
    bit [3:0] fold4;
    bit [2:0] fold3;
    fold3 = '0;
    for (int i = 0; i < 12; i++) fold3 ^= addr[4 + 3 * i +: 3];
    if (num_banks == 8) return int'(fold3);
    fold4 = '0;
    for (int i = 0; i < 9; i++) fold4 ^= addr[4 + 4 * i +: 4];
    if (num_banks == 4) return int'(fold4[1:0]);
    return int'(fold4) % num_banks;
  endfunction

  // DirtyShared counts as Dirty, and every other code as Clean
  function automatic bit response_dirty(bit [3:0] response);
    return response == RSP_DIRTY || response == RSP_DIRTY_SHARED;
  endfunction

  function automatic bit [31:0] id_value(int num_banks);
    return {16'h0, ID_REVISION, 4'(num_banks), 8'h5f};
  endfunction

  function automatic string code_name(bit [3:0] code);
    case (code)
      GNT_SHARED: return "Shared";
      GNT_EXCLUSIVE: return "Exclusive";
      GNT_MIGRATORY: return "ExclusiveMigratory";
      GNT_ACK: return "Ack";
      GNT_RETRY: return "Retry";
      GNT_ERROR: return "Error";
      default: return $sformatf("code%0h", code);
    endcase
  endfunction

  // tree pseudo-LRU over 8 ways: node 0 is the root, nodes 1 and 2 cover
  // ways 0-3 and 4-7, nodes 3 to 6 cover way pairs; a node bit of 1 points
  // the victim at its upper half
  function automatic int plru_victim(bit [6:0] plru);
    int node;
    int way;
    node = 0;
    way = 0;
    for (int level = 0; level < 3; level++) begin
      way = way * 2 + int'(plru[node]);
      node = node * 2 + 1 + int'(plru[node]);
    end
    return way;
  endfunction

  function automatic bit [6:0] plru_touch(bit [6:0] plru, int way);
    int node;
    bit upper;
    node = 0;
    for (int level = 0; level < 3; level++) begin
      upper = way[2 - level];
      plru[node] = !upper;
      node = node * 2 + 1 + int'(upper);
    end
    return plru;
  endfunction

  class sf_request;
    bit [39:0] addr;
    bit [7:0] opcode;
    bit [3:0] core;
    bit [11:0] txn;
    int bank;
    longint accepted;
    bit [3:0] expected_code;

    function string describe();
      return $sformatf("txn %03h core %0d op %0h addr %010h bank %0d accepted %0d",
                       txn, core, opcode, addr, bank, accepted);
    endfunction
  endclass

  class sf_entry;
    int bank;
    bit [39:0] addr;
    bit [15:0] targets;
    int due;
    bit held;
    bit [11:0] held_txn;
    bit [3:0] held_code;
    bit released;
    longint release_time;
    bit tracked;
    int set;
    int way;
    bit [27:0] tag;
    bit [3:0] last_code;
    bit sent;
    int id;
    longint created;
    longint last_response;

    function bit complete();
      return due == 0;
    endfunction

    // earliest and latest cycle at which the slice can free the entry
    function longint free_earliest();
      if (due != 0) return NEVER;
      return last_response + 1;
    endfunction

    function longint free_latest();
      longint latest;
      if (due != 0) return NEVER;
      if (held && !released) return NEVER;
      latest = last_response + FREE_LATENCY;
      if (held && release_time > latest) latest = release_time;
      return latest;
    endfunction

    function bit live_through(longint cycle);
      return free_earliest() > cycle;
    endfunction

    function bit maybe_live_at(longint cycle);
      return free_latest() >= cycle;
    endfunction
  endclass

  class sf_snoop;
    bit [39:0] addr;
    bit [1:0] opcode;
    bit [15:0] target;
    sf_entry entry;
    sf_request cause;
  endclass

  // a snoop or response held back until an earlier grant settles the bank's order
  class sf_event;
    bit snoop;
    bit [39:0] addr;
    bit [1:0] opcode;
    bit [15:0] target;
    bit [11:0] id;
    bit [3:0] response;
    longint cycle;
  endclass

  // The core takes a configuration bundle in some cycle from earliest to latest, and each
  // request uses the bundle that is current in its UPD cycle.
  class sf_bundle;
    bit mig_en;
    bit [15:0] mig_mask;
    longint earliest;
    longint latest;
    longint number;
  endclass

  // a grant that waits until the bank's head request is settled
  class sf_parked;
    bit [11:0] txn;
    bit [3:0] code;
    longint cycle;
  endclass

  typedef struct {
    bit [3:0] code;
    bit held;
    bit parity_error;
    bit opcode_error;
    bit snoop;
    bit [1:0] snp_opcode;
    bit [15:0] snp_target;
    bit [39:0] snp_addr;
    bit tracked;
    bit migratory_grant;
    bit predicted_line;
    bit lookup;
    int way;
    bit write_way;
    bit tag_changed;
    bit [27:0] tag;
    bit [2:0] state;
    bit [15:0] sharers;
    bit [3:0] last;
    bit [1:0] confidence;
    bit migratory;
    bit [6:0] plru;
  } sf_outcome;

  class sf_ref_model;
    int num_banks;
    bit verbose;

    // configuration as the core domain holds it
    bit cfg_par_inject;
    bit cfg_pat_inject;
    bit [1:0] cfg_threshold;

    // MIG_EN and MIG_MASK as the APB side holds them, and the bundles that carry them
    bit apb_mig_en;
    bit [15:0] apb_mig_mask;
    sf_bundle bundles[$];
    longint bundle_count;

    // the oldest bundle that each bank can still be using, as its ops so far show
    longint bundle_floor[8];

    // directory
    bit [27:0] dir_tag[8][256][8];
    bit [2:0] dir_state[8][256][8];
    bit [15:0] dir_sharers[8][256][8];
    bit [3:0] dir_last[8][256][8];
    bit [1:0] dir_confidence[8][256][8];
    bit dir_migratory[8][256][8];
    bit dir_bad_parity[8][256][8];
    bit [6:0] dir_plru[8][256];
    bit dir_pattern_bad[8][256];

    // Pattern macro writes since time 0, counted as the macro model counts them for its
    // error injection, which stores the chosen write to the chosen set with bit 0 inverted.
    int pattern_writes[8][256];
    int upset_set;
    int upset_write;

    // requests and expected outputs
    sf_request waiting[8][$];
    sf_request grant_stream[8][$];
    sf_snoop snoop_stream[8][$];
    sf_entry entries[8][$];
    sf_request outstanding[int];
    sf_entry held_grants[int];
    sf_entry by_id[int];
    sf_event deferred[$];
    sf_parked parked[$];
    bit releasing;

    // predicted lines read with the prediction refused, those read while either bundle could
    // be current, and grants that waited for them
    longint refused_predictions;
    longint open_predictions;
    longint parked_grants;

    longint counters[NUM_COUNTERS];
    bit status_tag_parity;

    // pattern ops of each bank since time 0, kept over core resets
    longint pattern_ops[8];
    longint latency_max;

    function new(int banks);
      num_banks = banks;
      verbose = 0;
      cfg_par_inject = 0;
      cfg_pat_inject = 0;
      cfg_threshold = 2;
      foreach (pattern_ops[b]) pattern_ops[b] = 0;
      foreach (pattern_writes[b, s]) pattern_writes[b][s] = 0;
      upset_set = -1;
      upset_write = 0;
      apb_mig_en = 1;
      apb_mig_mask = 16'hffff;
      bundle_count = 0;
      releasing = 0;
      refused_predictions = 0;
      open_predictions = 0;
      parked_grants = 0;
      reset();
    endfunction

    // core reset discards the directory, the victim buffers and the counters
    function void reset();
      for (int b = 0; b < 8; b++) begin
        for (int s = 0; s < 256; s++) begin
          dir_plru[b][s] = '0;
          dir_pattern_bad[b][s] = 1'b0;
          for (int w = 0; w < 8; w++) begin
            dir_tag[b][s][w] = '0;
            dir_state[b][s][w] = ST_INVALID;
            dir_sharers[b][s][w] = '0;
            dir_last[b][s][w] = '0;
            dir_confidence[b][s][w] = '0;
            dir_migratory[b][s][w] = 1'b0;
            dir_bad_parity[b][s][w] = 1'b0;
          end
        end
        waiting[b].delete();
        grant_stream[b].delete();
        snoop_stream[b].delete();
        entries[b].delete();
      end
      outstanding.delete();
      held_grants.delete();
      by_id.delete();
      deferred.delete();
      parked.delete();
      for (int i = 0; i < NUM_COUNTERS; i++) counters[i] = 0;
      status_tag_parity = 1'b0;

      // the core takes the whole configuration again before it accepts a request
      bundles.delete();
      bundle_sent(apb_mig_en, apb_mig_mask, 0);
      bundles[0].latest = 0;
      foreach (bundle_floor[b]) bundle_floor[b] = bundles[0].number;
    endfunction

    function void set_config(bit par_inject, bit pat_inject, bit [1:0] threshold);
      cfg_par_inject = par_inject;
      cfg_pat_inject = pat_inject;
      cfg_threshold = threshold;
    endfunction

    // the APB side sends a bundle, which the core can take from this cycle on
    function void bundle_sent(bit mig_en, bit [15:0] mig_mask, longint cycle);
      sf_bundle bundle;
      apb_mig_en = mig_en;
      apb_mig_mask = mig_mask;
      bundle = new();
      bundle.mig_en = mig_en;
      bundle.mig_mask = mig_mask;
      bundle.earliest = cycle;
      bundle.latest = NEVER;
      bundle.number = bundle_count++;
      bundles.push_back(bundle);
    endfunction

    // a write that completes shows that the core has taken its bundle and every one before it
    function void bundle_taken(longint cycle);
      foreach (bundles[k]) if (bundles[k].latest > cycle) bundles[k].latest = cycle;
    endfunction

    // Bundle k can be current in the request's UPD cycle, which lies from three cycles after the
    // acceptance to the cycle before the grant or snoop that settles the request, and the bank
    // has not yet used a newer one.
    function bit bundle_possible(int k, sf_request request, longint cycle);
      longint first;
      longint last;
      longint next_latest;
      first = request.accepted + 3;
      last = cycle - 1;
      if (last < first) last = first;
      next_latest = (k + 1 < bundles.size()) ? bundles[k + 1].latest : NEVER;
      if (bundles[k].number < bundle_floor[request.bank]) return 0;
      return bundles[k].earliest <= last && first < next_latest && bundles[k].earliest < next_latest;
    endfunction

    function bit bundle_predicts(int k, sf_request request);
      return bundles[k].mig_en && bundles[k].mig_mask[request.core];
    endfunction

    // bit 1 is set when a possible bundle grants the prediction to the request's core, bit 0 when
    // one refuses it
    function bit [1:0] prediction_options(sf_request request, longint cycle);
      bit [1:0] options;
      options = '0;
      foreach (bundles[k]) begin
        if (bundle_possible(k, request, cycle)) begin
          if (bundle_predicts(k, request)) options[1] = 1'b1;
          else options[0] = 1'b1;
        end
      end
      return options;
    endfunction

    // A bank changes over to each bundle once, in the order of its ops, so a decision moves the
    // floor up to the oldest possible bundle that gives it.
    function void bundle_used(sf_request request, bit predicted, longint cycle);
      foreach (bundles[k]) begin
        if (bundle_possible(k, request, cycle) && bundle_predicts(k, request) == predicted) begin
          bundle_floor[request.bank] = bundles[k].number;
          return;
        end
      end
      bench_fail($sformatf("bank %0d %s the prediction with no bundle that it can still use: %s", request.bank,
                           predicted ? "granted" : "refused", request.describe()));
    endfunction

    // Where either bundle may have been used, the snoop or the request's own grant tells which.
    // A grant of a later request shows that the head was not retried, so a snoop for its line
    // that waits for a grant is the head's own.
    function bit settled_prediction(sf_request request, longint cycle, int trigger, sf_request trigger_request,
                                    bit [3:0] trigger_code, bit [1:0] snoop_opcode);
      bit [1:0] options;
      sf_event item;
      options = prediction_options(request, cycle);
      if (options != 2'b11) return options[1];
      if (trigger == TRIGGER_SNOOP) return snoop_opcode == SNP_INVALID;
      if (trigger_request == request) return trigger_code == GNT_MIGRATORY;
      if (waiting_snoop(request.bank, item) && same_line(item.addr, request.addr)) return item.opcode == SNP_INVALID;
      return 1'b1;
    endfunction

    // A grant of a later request cannot tell which row the bank's head took when it may have
    // used either bundle, because both rows hold the head's grant for a snoop. Such a grant
    // waits for the head's snoop or grant.
    function bit prediction_blocked(sf_request request, longint cycle);
      sf_request head;
      sf_outcome result;
      sf_event item;
      bit required;
      bit allowed;
      if (waiting[request.bank].size() == 0) return 0;
      head = waiting[request.bank][0];
      if (head == request || prediction_options(head, cycle) != 2'b11) return 0;
      if (waiting_snoop(request.bank, item) && same_line(item.addr, head.addr)) return 0;
      result = evaluate(head, 1'b1);
      retry_window(head, result, cycle, required, allowed);
      return result.predicted_line && !required;
    endfunction

    function bit quiet();
      if (deferred.size() != 0 || parked.size() != 0) return 0;
      foreach (outstanding[txn]) return 0;
      foreach (held_grants[txn]) return 0;
      for (int b = 0; b < num_banks; b++) begin
        if (waiting[b].size() != 0) return 0;
        if (grant_stream[b].size() != 0) return 0;
        if (snoop_stream[b].size() != 0) return 0;
        for (int i = 0; i < entries[b].size(); i++) if (!entries[b][i].complete()) return 0;
      end
      return 1;
    endfunction

    function string open_items();
      string text;
      text = "";
      foreach (outstanding[txn]) text = {text, " [", outstanding[txn].describe(), "]"};
      foreach (held_grants[txn]) text = {text, $sformatf(" [held txn %03h]", txn)};
      foreach (deferred[i]) text = {text, $sformatf(" [deferred %s id %03h]", deferred[i].snoop ? "snoop" : "response", deferred[i].id)};
      foreach (parked[i]) text = {text, $sformatf(" [parked grant txn %03h]", parked[i].txn)};
      for (int b = 0; b < num_banks; b++) begin
        for (int i = 0; i < entries[b].size(); i++) begin
          if (!entries[b][i].complete())
            text = {text, $sformatf(" [bank %0d entry %010h due %0d]", b, entries[b][i].addr, entries[b][i].due)};
        end
      end
      return text;
    endfunction

    function void on_accept(bit [63:0] data, longint cycle);
      sf_request request;
      request = new();
      request.addr = data[39:0];
      request.opcode = data[47:40];
      request.core = data[51:48];
      request.txn = data[63:52];
      request.bank = bank_of(request.addr, num_banks);
      request.accepted = cycle;
      if (outstanding.exists(int'(request.txn)))
        bench_fail($sformatf("bench reused a txn id in flight: %s", request.describe()));
      outstanding[int'(request.txn)] = request;
      waiting[request.bank].push_back(request);
      counters[CNT_REQUEST]++;
      if (verbose) $display("%0d model accept %s", cycle, request.describe());
    endfunction

    function sf_outcome evaluate(sf_request request, bit predict);
      sf_outcome result;
      int b;
      int s;
      int hit;
      int way;
      bit [27:0] tag;
      bit [15:0] others;
      bit [15:0] me;
      bit [7:0] opcode;
      bit [2:0] old_state;
      bit [3:0] last[8];
      bit [1:0] confidence[8];
      bit migratory[8];
      bit [6:0] plru;

      result = '{default: 0};
      result.way = -1;
      b = request.bank;
      s = int'(request.addr[11:4]);
      tag = request.addr[39:12];
      me = 16'(1) << request.core;

      if (request.opcode < OP_READ_SHARED || request.opcode > OP_WRITE_BACK) begin
        result.code = GNT_ERROR;
        result.opcode_error = 1;
        return result;
      end

      for (int w = 0; w < 8; w++) begin
        if (dir_state[b][s][w] != ST_INVALID && dir_bad_parity[b][s][w]) begin
          result.code = GNT_ERROR;
          result.parity_error = 1;
          return result;
        end
      end

      hit = -1;
      for (int w = 0; w < 8; w++) begin
        if (dir_state[b][s][w] != ST_INVALID && dir_tag[b][s][w] == tag) hit = w;
      end

      // a pattern word with bad parity reads as zero fields and a zero pseudo-LRU
      for (int w = 0; w < 8; w++) begin
        last[w] = dir_pattern_bad[b][s] ? 4'd0 : dir_last[b][s][w];
        confidence[w] = dir_pattern_bad[b][s] ? 2'd0 : dir_confidence[b][s][w];
        migratory[w] = dir_pattern_bad[b][s] ? 1'b0 : dir_migratory[b][s][w];
      end
      plru = dir_pattern_bad[b][s] ? 7'd0 : dir_plru[b][s];
      result.plru = plru;

      // evict and write-back
      if (request.opcode == OP_EVICT || request.opcode == OP_WRITE_BACK) begin
        result.code = GNT_ACK;
        if (hit >= 0 && (dir_sharers[b][s][hit] & me) != 0) begin
          result.way = hit;
          result.write_way = 1;
          result.tag = tag;
          result.sharers = dir_sharers[b][s][hit] & ~me;
          result.state = (result.sharers == 0) ? ST_INVALID : dir_state[b][s][hit];
          result.tag_changed = result.state != dir_state[b][s][hit];
          result.last = last[hit];
          result.confidence = confidence[hit];
          result.migratory = migratory[hit];
        end
        return result;
      end

      result.lookup = 1;
      opcode = request.opcode;
      if (opcode == OP_CLEAN_UNIQUE && (hit < 0 || (dir_sharers[b][s][hit] & me) == 0)) opcode = OP_READ_UNIQUE;

      // miss: allocate and back-invalidate a valid victim
      if (hit < 0) begin
        way = -1;
        for (int w = 7; w >= 0; w--) if (dir_state[b][s][w] == ST_INVALID) way = w;
        if (way < 0) way = plru_victim(plru);
        if (dir_state[b][s][way] != ST_INVALID) begin
          result.snoop = 1;
          result.snp_opcode = SNP_BACK_INV;
          result.snp_target = dir_sharers[b][s][way];
          result.snp_addr = {dir_tag[b][s][way], 8'(s), request.addr[3:0]};
        end
        result.way = way;
        result.write_way = 1;
        result.tag_changed = 1;
        result.tag = tag;
        result.state = (opcode == OP_READ_SHARED) ? ST_EXCLUSIVE : ST_MODIFIED;
        result.sharers = me;
        result.last = request.core;
        result.code = GNT_EXCLUSIVE;
        result.plru = plru_touch(plru, way);
        return result;
      end

      // hit
      old_state = dir_state[b][s][hit];
      others = dir_sharers[b][s][hit] & ~me;
      result.way = hit;
      result.write_way = 1;
      result.tag = tag;
      result.state = old_state;
      result.sharers = dir_sharers[b][s][hit];
      result.confidence = confidence[hit];
      result.migratory = migratory[hit];
      result.last = request.core;

      if (opcode == OP_READ_SHARED) begin
        if (others == 0) begin
          result.state = ST_EXCLUSIVE;
          result.sharers = me;
          result.code = GNT_EXCLUSIVE;
        end else if (old_state == ST_SHARED || old_state == ST_SHARED_AFTER_WRITE) begin
          result.sharers = others | me;
          result.code = GNT_SHARED;
        end else if (old_state == ST_EXCLUSIVE) begin
          result.snoop = 1;
          result.snp_opcode = SNP_SHARED;
          result.snp_target = others;
          result.state = ST_SHARED;
          result.sharers = others | me;
          result.code = GNT_SHARED;
          result.held = 1;
        end else if (migratory[hit] && predict) begin
          result.snoop = 1;
          result.snp_opcode = SNP_INVALID;
          result.snp_target = others;
          result.state = ST_MIGRATORY;
          result.sharers = me;
          result.code = GNT_MIGRATORY;
          result.held = 1;
          result.migratory_grant = 1;
        end else begin
          result.snoop = 1;
          result.snp_opcode = SNP_SHARED;
          result.snp_target = others;
          result.state = ST_SHARED_AFTER_WRITE;
          result.sharers = others | me;
          result.code = GNT_SHARED;
          result.held = 1;
        end
      end else begin
        if (opcode == OP_CLEAN_UNIQUE && old_state == ST_SHARED_AFTER_WRITE && last[hit] == request.core) begin
          if (result.confidence != 2'd3) result.confidence = result.confidence + 2'd1;
          if (result.confidence >= cfg_threshold && cfg_threshold != 0) result.migratory = 1;
        end
        result.state = ST_MODIFIED;
        result.sharers = me;
        result.code = GNT_EXCLUSIVE;
        if (others != 0) begin
          result.snoop = 1;
          result.snp_opcode = SNP_INVALID;
          result.snp_target = others;
          result.held = 1;
        end
      end

      if (result.snoop) result.snp_addr = request.addr;
      result.predicted_line = opcode == OP_READ_SHARED && others != 0 && migratory[hit] &&
                              (old_state == ST_MODIFIED || old_state == ST_MIGRATORY);
      result.tracked = result.snoop && old_state == ST_MIGRATORY;
      result.tag_changed = result.state != old_state;
      result.plru = plru_touch(plru, hit);
      return result;
    endfunction

    function void apply(sf_request request, sf_outcome result);
      int b;
      int s;
      int w;
      b = request.bank;
      s = int'(request.addr[11:4]);
      w = result.way;
      if (result.lookup) begin
        dir_plru[b][s] = result.plru;
        pattern_written(b, s);
      end
      if (w < 0 || !result.write_way) return;
      dir_tag[b][s][w] = result.tag;
      dir_state[b][s][w] = result.state;
      dir_sharers[b][s][w] = result.sharers;
      dir_last[b][s][w] = result.last;
      dir_confidence[b][s][w] = result.confidence;
      dir_migratory[b][s][w] = result.migratory;
      if (result.tag_changed) dir_bad_parity[b][s][w] = cfg_par_inject;
    endfunction

    // The stored fields are cleared when a bad word is read. This matches the slice while the
    // word stays bad, because it reads as zeros until an op writes it back from those zeros.
    // Pairs are not modelled: the second op of a same-set pair takes the first op's word with
    // its true parity, so a bad word that the first op left in place (an Evict, a Retry, or
    // PAT_INJECT) would be counted here once too often. Directed cases keep such pairs apart.
    function void pattern_read(int b, int s);
      if (!dir_pattern_bad[b][s]) return;
      counters[CNT_PATTERN_PARITY]++;
      dir_plru[b][s] = '0;
      for (int w = 0; w < 8; w++) begin
        dir_last[b][s][w] = '0;
        dir_confidence[b][s][w] = '0;
        dir_migratory[b][s][w] = 1'b0;
      end
    endfunction

    function void pattern_written(int b, int s);
      pattern_writes[b][s]++;
      dir_pattern_bad[b][s] = cfg_pat_inject || (s == upset_set && pattern_writes[b][s] == upset_write);
    endfunction

    function bit same_line(bit [39:0] a, bit [39:0] b);
      return a[39:4] == b[39:4];
    endfunction

    // Retry is required when the line is pending for the whole window in which
    // the request can have been decided, and allowed when it may be pending
    // somewhere in that window or the victim buffer may be short of entries.
    function void retry_window(sf_request request, sf_outcome result, longint cycle,
                               output bit required, output bit allowed);
      int live_surely;
      int live_maybe;
      longint earliest;
      longint latest;
      required = 0;
      allowed = 0;
      if (result.code == GNT_ERROR) return;
      earliest = request.accepted + 3;
      latest = cycle - 1;
      live_surely = 0;
      live_maybe = 0;
      for (int i = 0; i < entries[request.bank].size(); i++) begin
        sf_entry entry;
        entry = entries[request.bank][i];
        if (entry.live_through(latest)) live_surely++;
        if (entry.maybe_live_at(earliest)) live_maybe++;
        if (same_line(entry.addr, request.addr)) begin
          if (entry.live_through(latest)) required = 1;
          else if (entry.maybe_live_at(earliest)) allowed = 1;
        end
      end
      if (result.snoop) begin
        if (live_surely >= 8) required = 1;
        else if (live_maybe + 1 >= 8) allowed = 1;
      end
      if (required) allowed = 1;
    endfunction

    function void advance(int b, int trigger, sf_request trigger_request, bit [3:0] trigger_code,
                          bit [39:0] snoop_addr, bit [1:0] snoop_opcode, bit [15:0] snoop_target,
                          longint cycle);
      sf_request request;
      sf_outcome result;
      bit required;
      bit allowed;
      bit retry;

      request = waiting[b].pop_front();
      result = evaluate(request, settled_prediction(request, cycle, trigger, trigger_request, trigger_code,
                                                    snoop_opcode));
      if (result.predicted_line && prediction_options(request, cycle) == 2'b11) open_predictions++;
      retry_window(request, result, cycle, required, allowed);
      if (!result.opcode_error) pattern_read(b, int'(request.addr[11:4]));

      retry = required;
      if (allowed && !required) begin
        if (trigger == TRIGGER_GRANT && trigger_request == request)
          retry = trigger_code == GNT_RETRY;
        else if (trigger == TRIGGER_SNOOP)
          retry = !(result.snoop && same_line(result.snp_addr, snoop_addr) &&
                    result.snp_opcode == snoop_opcode && result.snp_target == snoop_target);
      end

      if (verbose)
        $display("%0d model decide %s -> %s%s snoop %0d held %0d (retry required %0d allowed %0d)",
                 cycle, request.describe(), retry ? "Retry instead of " : "", code_name(result.code),
                 result.snoop, result.held, required, allowed);

      if (retry) begin
        counters[CNT_RETRY]++;
        request.expected_code = GNT_RETRY;
        grant_stream[b].push_back(request);
        return;
      end

      apply(request, result);
      if (result.predicted_line) bundle_used(request, result.migratory_grant, cycle);
      if (result.predicted_line && !result.migratory_grant) refused_predictions++;
      if (result.code == GNT_ERROR) counters[CNT_ERROR]++;
      if (result.parity_error) status_tag_parity = 1;
      if (result.migratory_grant) counters[CNT_MIGRATORY]++;

      if (result.snoop) begin
        sf_entry entry;
        sf_snoop snoop;
        entry = new();
        entry.bank = b;
        entry.addr = result.snp_addr;
        entry.targets = result.snp_target;
        entry.due = $countones(result.snp_target);
        entry.held = result.held;
        entry.held_txn = request.txn;
        entry.held_code = result.code;
        entry.tracked = result.tracked;
        entry.set = int'(request.addr[11:4]);
        entry.way = result.way;
        entry.tag = request.addr[39:12];
        entry.created = cycle;
        entry.id = -1;
        entries[b].push_back(entry);
        snoop = new();
        snoop.addr = result.snp_addr;
        snoop.opcode = result.snp_opcode;
        snoop.target = result.snp_target;
        snoop.entry = entry;
        snoop.cause = request;
        snoop_stream[b].push_back(snoop);
        if (entry.due == 0) bench_fail($sformatf("model: snoop with no target for %s", request.describe()));
      end

      if (result.held) held_grants[int'(request.txn)] = snoop_stream[b][$].entry;
      else begin
        request.expected_code = result.code;
        grant_stream[b].push_back(request);
      end
    endfunction

    function void on_grant(bit [11:0] txn, bit [3:0] code, longint cycle);
      sf_parked item;
      item = new();
      item.txn = txn;
      item.code = code;
      item.cycle = cycle;
      parked.push_back(item);
      release_parked();
    endfunction

    // grants are taken in the order seen, except that one which waits lets the others pass
    function void release_parked();
      bit progress;
      if (releasing) return;
      releasing = 1;
      do begin
        progress = 0;
        for (int i = 0; i < parked.size() && !progress; i++) begin
          if (take_grant(parked[i].txn, parked[i].code, parked[i].cycle)) begin
            parked.delete(i);
            progress = 1;
          end
        end
      end while (progress);
      releasing = 0;
    endfunction

    function bit take_grant(bit [11:0] txn, bit [3:0] code, longint cycle);
      sf_request request;
      sf_request expected;
      int b;

      if (deferred.size() != 0 && outstanding.exists(int'(txn)) && !held_grants.exists(int'(txn))) begin
        request = outstanding[int'(txn)];
        while (waits(request)) begin
          if (prediction_blocked(request, cycle)) begin
            parked_grants++;
            return 0;
          end
          advance(request.bank, TRIGGER_GRANT, request, code, '0, '0, '0, cycle);
        end
        replay_deferred();
      end

      if (held_grants.exists(int'(txn))) begin
        sf_entry entry;
        entry = held_grants[int'(txn)];
        if (!entry.sent || entry.due != 0 || entry.last_response >= cycle)
          bench_fail($sformatf("held grant txn %03h released before every snoop response arrived (%0d due)",
                               txn, entry.due));
        if (code != entry.held_code)
          bench_fail($sformatf("held grant txn %03h: got %s, model %s", txn, code_name(code),
                               code_name(entry.held_code)));
        entry.released = 1;
        entry.release_time = cycle;
        held_grants.delete(int'(txn));
        request = outstanding[int'(txn)];
        if (request != null) begin
          if (cycle - request.accepted > latency_max) latency_max = cycle - request.accepted;
          outstanding.delete(int'(txn));
        end
        replay_deferred();
        return 1;
      end

      if (!outstanding.exists(int'(txn)))
        bench_fail($sformatf("grant %s for txn %03h with no request outstanding", code_name(code), txn));
      request = outstanding[int'(txn)];
      b = request.bank;

      forever begin
        if (held_grants.exists(int'(txn)))
          bench_fail($sformatf("grant %s for txn %03h before its snoop was answered (model holds it): %s",
                               code_name(code), txn, request.describe()));
        if (grant_stream[b].size() != 0) break;
        if (waiting[b].size() == 0)
          bench_fail($sformatf("grant %s for txn %03h not expected", code_name(code), txn));
        if (prediction_blocked(request, cycle)) begin
          parked_grants++;
          return 0;
        end
        advance(b, TRIGGER_GRANT, request, code, '0, '0, '0, cycle);
      end

      expected = grant_stream[b].pop_front();
      if (expected != request)
        bench_fail($sformatf("bank %0d grant order: got txn %03h %s, expected txn %03h %s first",
                             b, txn, code_name(code), expected.txn, code_name(expected.expected_code)));
      if (expected.expected_code != code)
        bench_fail($sformatf("grant for %s: got %s, model %s", request.describe(), code_name(code),
                             code_name(expected.expected_code)));
      if (cycle - request.accepted > latency_max) latency_max = cycle - request.accepted;
      outstanding.delete(int'(txn));
      replay_deferred();
      return 1;
    endfunction

    function bit snoop_matches(sf_outcome result, bit [39:0] addr, bit [1:0] opcode, bit [15:0] target);
      return result.snoop && same_line(result.snp_addr, addr) && result.snp_opcode == opcode &&
             result.snp_target == target;
    endfunction

    // A snoop cannot settle whether the bank's head request was retried when
    // the head sends no snoop of its own, or when the request behind it would
    // send the same snoop after a Retry. The snoop then waits for a grant.
    function bit head_open(int b, bit [39:0] addr, bit [1:0] opcode, bit [15:0] target, longint cycle);
      sf_outcome result;
      sf_outcome next;
      bit required;
      bit allowed;
      if (waiting[b].size() == 0) return 0;
      result = evaluate(waiting[b][0], settled_prediction(waiting[b][0], cycle, TRIGGER_SNOOP, null, '0, opcode));
      retry_window(waiting[b][0], result, cycle, required, allowed);
      if (!allowed || required) return 0;
      if (!result.snoop) return 1;
      if (!snoop_matches(result, addr, opcode, target) || waiting[b].size() < 2) return 0;
      next = evaluate(waiting[b][1], settled_prediction(waiting[b][1], cycle, TRIGGER_SNOOP, null, '0, opcode));
      retry_window(waiting[b][1], next, cycle, required, allowed);
      return !required && snoop_matches(next, addr, opcode, target);
    endfunction

    function bit waits(sf_request request);
      foreach (waiting[request.bank][i]) if (waiting[request.bank][i] == request) return 1;
      return 0;
    endfunction

    function void on_snoop(bit [39:0] addr, bit [1:0] opcode, bit [15:0] target, bit [11:0] id,
                           longint cycle);
      sf_event item;
      item = new();
      item.snoop = 1;
      item.addr = addr;
      item.opcode = opcode;
      item.target = target;
      item.id = id;
      item.cycle = cycle;
      deferred.push_back(item);
      replay_deferred();
      release_parked();
    endfunction

    function bit deferred_id(bit [11:0] id);
      foreach (deferred[i]) if (deferred[i].id == id) return 1;
      return 0;
    endfunction

    // a snoop that must wait holds back the later events of its own bank only
    function void replay_deferred();
      sf_event keep[$];
      bit blocked[8];
      foreach (blocked[b]) blocked[b] = 1'b0;
      while (deferred.size() != 0) begin
        sf_event item;
        int b;
        item = deferred.pop_front();
        b = item.snoop ? bank_of(item.addr, num_banks) : int'(item.id[5:3]);
        if (blocked[b]) keep.push_back(item);
        else if (!item.snoop) take_response(item.id, item.response, item.cycle);
        else if (!take_snoop(item.addr, item.opcode, item.target, item.id, item.cycle)) begin
          blocked[b] = 1'b1;
          keep.push_back(item);
        end
      end
      deferred = keep;
    endfunction

    // the first snoop seen for the bank and not yet matched, when the bank expects none
    function bit waiting_snoop(int b, output sf_event item);
      if (snoop_stream[b].size() != 0) return 0;
      foreach (deferred[i]) begin
        if (deferred[i].snoop && bank_of(deferred[i].addr, num_banks) == b) begin
          item = deferred[i];
          return 1;
        end
      end
      return 0;
    endfunction

    function bit take_snoop(bit [39:0] addr, bit [1:0] opcode, bit [15:0] target, bit [11:0] id,
                            longint cycle);
      int b;
      sf_snoop expected;
      b = bank_of(addr, num_banks);
      while (snoop_stream[b].size() == 0) begin
        if (waiting[b].size() == 0)
          bench_fail($sformatf("snoop op %0d addr %010h target %04h id %03h not expected", opcode, addr,
                               target, id));
        if (head_open(b, addr, opcode, target, cycle)) return 0;
        advance(b, TRIGGER_SNOOP, null, '0, addr, opcode, target, cycle);
      end
      expected = snoop_stream[b].pop_front();
      if (!same_line(expected.addr, addr) || expected.addr[3:0] != addr[3:0] || expected.opcode != opcode ||
          expected.target != target)
        bench_fail($sformatf("snoop got op %0d addr %010h target %04h, model op %0d addr %010h target %04h (from %s)",
                             opcode, addr, target, expected.opcode, expected.addr, expected.target,
                             expected.cause.describe()));
      if (id[11:6] != 0 || int'(id[5:3]) != b)
        bench_fail($sformatf("snoop id %03h does not name bank %0d", id, b));
      if (by_id.exists(int'(id))) begin
        sf_entry previous;
        previous = by_id[int'(id)];
        if (!previous.complete())
          bench_fail($sformatf("snoop id %03h reused while its entry for %010h is still live", id, previous.addr));
      end
      by_id[int'(id)] = expected.entry;
      expected.entry.sent = 1;
      expected.entry.id = int'(id);
      counters[CNT_SNOOP]++;
      if (verbose) $display("%0d model snoop op %0d addr %010h target %04h id %03h", cycle, opcode, addr, target, id);
      return 1;
    endfunction

    function void on_response(bit [11:0] id, bit [3:0] response, longint cycle);
      sf_event item;
      if (deferred_id(id)) begin
        item = new();
        item.snoop = 0;
        item.id = id;
        item.response = response;
        item.cycle = cycle;
        deferred.push_back(item);
        return;
      end
      take_response(id, response, cycle);
    endfunction

    function void take_response(bit [11:0] id, bit [3:0] response, longint cycle);
      sf_entry entry;
      if (id[11:6] != 0 || int'(id[5:3]) >= num_banks || !by_id.exists(int'(id)) || by_id[int'(id)].due == 0) begin
        counters[CNT_DROPPED]++;
        if (verbose) $display("%0d model response id %03h dropped", cycle, id);
        return;
      end
      entry = by_id[int'(id)];
      entry.due--;
      if (verbose) $display("%0d model response id %03h code %0d for %010h, %0d due", cycle, id, response, entry.addr, entry.due);
      entry.last_code = response;
      if (entry.due == 0) begin
        entry.last_response = cycle;
        if (entry.tracked) pattern_op(entry);
      end
    endfunction

    function void pattern_op(sf_entry entry);
      int b;
      int s;
      int w;
      bit dirty;
      b = entry.bank;
      s = entry.set;
      w = entry.way;
      dirty = response_dirty(entry.last_code);
      pattern_ops[b]++;
      if (dirty) counters[CNT_PROMOTE]++;
      else counters[CNT_DEMOTE]++;
      pattern_read(b, s);
      if (dir_state[b][s][w] == ST_INVALID || dir_tag[b][s][w] != entry.tag) return;
      pattern_written(b, s);
      if (dirty) begin
        if (dir_confidence[b][s][w] != 2'd3) dir_confidence[b][s][w]++;
        if (dir_confidence[b][s][w] >= cfg_threshold && cfg_threshold != 0) dir_migratory[b][s][w] = 1;
      end else begin
        if (dir_confidence[b][s][w] != 2'd0) dir_confidence[b][s][w]--;
        if (dir_confidence[b][s][w] < cfg_threshold) dir_migratory[b][s][w] = 0;
      end
      if (verbose)
        $display("model pattern op %s bank %0d set %0d way %0d confidence %0d migratory %0d",
                 dirty ? "promote" : "demote", b, s, w, dir_confidence[b][s][w], dir_migratory[b][s][w]);
    endfunction

    // drop entries that the slice has surely freed
    function void prune(longint cycle);
      longint oldest;
      for (int b = 0; b < num_banks; b++) begin
        for (int i = entries[b].size() - 1; i >= 0; i--) begin
          if (entries[b][i].free_latest() + 64 < cycle) entries[b].delete(i);
        end
      end

      // a bundle is no longer needed once its successor was surely taken before every open request
      oldest = cycle;
      foreach (outstanding[txn]) if (outstanding[txn].accepted < oldest) oldest = outstanding[txn].accepted;
      while (bundles.size() > 1 && bundles[1].latest < oldest) void'(bundles.pop_front());
    endfunction

    function bit line_migratory(bit [39:0] addr);
      int b;
      int s;
      b = bank_of(addr, num_banks);
      s = int'(addr[11:4]);
      for (int w = 0; w < 8; w++) begin
        if (dir_state[b][s][w] != ST_INVALID && dir_tag[b][s][w] == addr[39:12]) return dir_migratory[b][s][w];
      end
      return 0;
    endfunction
  endclass

endpackage

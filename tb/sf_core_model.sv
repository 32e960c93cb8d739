`timescale 1ns / 1ps

package sf_core_pkg;

  import sf_ref_pkg::*;

  // cache line states
  localparam bit [1:0] LINE_I = 2'd0;
  localparam bit [1:0] LINE_S = 2'd1;
  localparam bit [1:0] LINE_E = 2'd2;
  localparam bit [1:0] LINE_M = 2'd3;

  // what a core wants to do with a line
  localparam int WANT_READ = 1;
  localparam int WANT_WRITE = 2;
  localparam int WANT_EVICT = 3;
  localparam int WANT_RAW = 4;
  localparam int WANT_EXACT = 5;

  localparam int NUM_CORES = 16;

  class sf_intent;
    int kind;
    bit [39:0] addr;
    bit [7:0] opcode;
    int forced_txn;
  endclass

  class sf_message;
    longint due;
    bit grant;
    int core;
    bit [11:0] txn;
    bit [3:0] code;
    bit [39:0] addr;
    bit [1:0] opcode;
    bit [11:0] id;
  endclass

  class sf_sent;
    bit [39:0] addr;
    bit [7:0] opcode;
    int kind;
  endclass

  class sf_core_model;
    bit [31:0] rng;
    int grant_delay_min;
    int grant_delay_max;
    int snoop_delay_min;
    int snoop_delay_max;
    bit verbose;

    bit [1:0] cache[NUM_CORES][longint];
    int version[NUM_CORES][longint];
    int latest[longint];
    int memory[longint];

    sf_intent intents[NUM_CORES][$];
    sf_sent sent[NUM_CORES][int];
    int busy[NUM_CORES][longint];
    bit leaving[NUM_CORES][longint];
    sf_message held[NUM_CORES][$];
    sf_message deliveries[$];
    bit [7:0] sequence_number[NUM_CORES];
    bit muted[NUM_CORES];
    bit scripted[NUM_CORES];
    int txn_core[int];
    bit [15:0] muted_responses[NUM_CORES][$];
    bit [3:0] last_code[NUM_CORES];
    int grants_seen[NUM_CORES];

    bit [63:0] requests[$];
    bit [15:0] responses[$];

    function new(int seed);
      rng = 32'h9e37_79b9 ^ seed;
      if (rng == 0) rng = 1;
      grant_delay_min = 1;
      grant_delay_max = 6;
      snoop_delay_min = 1;
      snoop_delay_max = 6;
      verbose = 0;
      reset();
    endfunction

    function int random(int limit);
      rng ^= rng << 13;
      rng ^= rng >> 17;
      rng ^= rng << 5;
      if (limit <= 1) return 0;
      return int'(rng % limit);
    endfunction

    function int between(int low, int high);
      return low + random(high - low + 1);
    endfunction

    // caches are flushed around a core reset
    function void reset();
      for (int c = 0; c < NUM_CORES; c++) begin
        cache[c].delete();
        version[c].delete();
        intents[c].delete();
        sent[c].delete();
        busy[c].delete();
        leaving[c].delete();
        held[c].delete();
        muted[c] = 0;
        scripted[c] = 0;
        muted_responses[c].delete();
        last_code[c] = '0;
        sequence_number[c] = '0;
        grants_seen[c] = 0;
      end
      latest.delete();
      memory.delete();
      txn_core.delete();
      deliveries.delete();
      requests.delete();
      responses.delete();
    endfunction

    function longint line_key(bit [39:0] addr);
      return longint'(addr[39:4]);
    endfunction

    function bit [1:0] state_of(int core, bit [39:0] addr);
      longint key;
      key = line_key(addr);
      if (!cache[core].exists(key)) return LINE_I;
      return cache[core][key];
    endfunction

    function bit line_busy(int core, bit [39:0] addr);
      longint key;
      key = line_key(addr);
      return busy[core].exists(key) && busy[core][key] != 0;
    endfunction

    function int outstanding(int core);
      return sent[core].num();
    endfunction

    function bit idle();
      if (requests.size() != 0 || responses.size() != 0 || deliveries.size() != 0) return 0;
      for (int c = 0; c < NUM_CORES; c++) begin
        if (intents[c].size() != 0 || sent[c].num() != 0 || held[c].size() != 0) return 0;
        if (muted_responses[c].size() != 0) return 0;
      end
      return 1;
    endfunction

    function void add_intent(int core, int kind, bit [39:0] addr, bit [7:0] opcode = 8'h00, int forced_txn = -1);
      sf_intent intent;
      intent = new();
      intent.kind = kind;
      intent.addr = addr;
      intent.opcode = opcode;
      intent.forced_txn = forced_txn;
      intents[core].push_back(intent);
    endfunction

    function void write_line(int core, longint key);
      int value;
      value = latest.exists(key) ? latest[key] + 1 : 1;
      latest[key] = value;
      version[core][key] = value;
    endfunction

    // single writer, and no reader beside a writer; a copy whose Evict or
    // WriteBack is in flight is no longer used, so it is not counted
    function void check_line(longint key, string where);
      int writers;
      int readers;
      writers = 0;
      readers = 0;
      for (int c = 0; c < NUM_CORES; c++) begin
        if (cache[c].exists(key) && !leaving[c].exists(key)) begin
          if (cache[c][key] == LINE_E || cache[c][key] == LINE_M) writers++;
          if (cache[c][key] == LINE_S) readers++;
        end
      end
      if (writers > 1 || (writers == 1 && readers != 0))
        bench_fail($sformatf("coherence: line %010h has %0d writers and %0d readers after %s", key << 4,
                             writers, readers, where));
    endfunction

    function void take_copy(int core, longint key, bit [1:0] state, string where);
      int current;
      int stored;
      current = latest.exists(key) ? latest[key] : 0;
      stored = memory.exists(key) ? memory[key] : 0;
      if (stored != current)
        bench_fail($sformatf("coherence: core %0d took a stale copy of %010h (version %0d, written %0d) on %s",
                             core, key << 4, stored, current, where));
      cache[core][key] = state;
      version[core][key] = current;
    endfunction

    function bit send(int core, sf_intent intent);
      bit [1:0] state;
      bit [7:0] opcode;
      longint key;
      sf_sent record;
      bit [11:0] txn;
      key = line_key(intent.addr);
      state = state_of(core, intent.addr);
      opcode = '0;
      case (intent.kind)
        WANT_READ: if (state == LINE_I) opcode = OP_READ_SHARED;
        WANT_WRITE: begin
          if (state == LINE_I) opcode = OP_READ_UNIQUE;
          else if (state == LINE_S) opcode = OP_CLEAN_UNIQUE;
          else begin
            cache[core][key] = LINE_M;
            write_line(core, key);
          end
        end
        WANT_EVICT: begin
          if (state == LINE_S || state == LINE_E) opcode = OP_EVICT;
          else if (state == LINE_M) begin
            opcode = OP_WRITE_BACK;
            memory[key] = version[core][key];
          end
        end
        default: opcode = intent.opcode;
      endcase
      if (opcode == 0 && intent.kind != WANT_RAW) return 0;
      if (intent.kind == WANT_EVICT) leaving[core][key] = 1'b1;

      if (intent.forced_txn >= 0) txn = 12'(intent.forced_txn);
      else begin
        do begin
          sequence_number[core]++;
          txn = {4'(core), sequence_number[core]};
        end while (sent[core].exists(int'(txn)));
      end
      if (sent[core].exists(int'(txn))) bench_fail($sformatf("core %0d txn %03h already in flight", core, txn));
      record = new();
      record.addr = intent.addr;
      record.opcode = opcode;
      record.kind = intent.kind;
      sent[core][int'(txn)] = record;
      txn_core[int'(txn)] = core;
      if (!busy[core].exists(key)) busy[core][key] = 0;
      busy[core][key]++;
      requests.push_back({txn, 4'(core), opcode, intent.addr});
      return 1;
    endfunction

    function void answer(int core, sf_message snoop);
      longint key;
      bit [1:0] state;
      bit [3:0] response;
      key = line_key(snoop.addr);
      state = state_of(core, snoop.addr);
      case (state)
        LINE_M: response = snoop.opcode == SNP_SHARED ? RSP_DIRTY_SHARED : RSP_DIRTY;
        LINE_S, LINE_E: response = RSP_CLEAN;
        default: response = RSP_NO_COPY;
      endcase
      if (state == LINE_M) memory[key] = version[core][key];
      if (state != LINE_I) begin
        if (snoop.opcode == SNP_SHARED) cache[core][key] = LINE_S;
        else cache[core].delete(key);
      end
      if (verbose) $display("core %0d answers snoop %03h line %010h with %0d", core, snoop.id, snoop.addr, response);
      if (muted[core]) muted_responses[core].push_back({snoop.id, response});
      else if (!scripted[core]) responses.push_back({snoop.id, response});
      check_line(key, $sformatf("core %0d answered a snoop", core));
    endfunction

    function void release_held(int core, bit [39:0] addr);
      sf_message keep[$];
      sf_message pending[$];
      pending = held[core];
      held[core].delete();
      foreach (pending[i]) begin
        if (line_key(pending[i].addr) == line_key(addr)) answer(core, pending[i]);
        else keep.push_back(pending[i]);
      end
      held[core] = keep;
    endfunction

    function void deliver_grant(sf_message grant);
      int core;
      sf_sent record;
      longint key;
      sf_intent again;
      core = grant.core;
      if (!sent[core].exists(int'(grant.txn)))
        bench_fail($sformatf("core %0d got a grant for txn %03h that it did not send", core, grant.txn));
      record = sent[core][int'(grant.txn)];
      sent[core].delete(int'(grant.txn));
      key = line_key(record.addr);
      busy[core][key]--;
      leaving[core].delete(key);
      grants_seen[core]++;
      if (verbose) $display("core %0d grant %s txn %03h line %010h", core, code_name(grant.code), grant.txn, record.addr);

      if (grant.code == GNT_RETRY && record.kind == WANT_EXACT) begin
        release_held(core, record.addr);
        return;
      end

      if (grant.code == GNT_RETRY) begin
        release_held(core, record.addr);
        again = new();
        again.kind = record.kind;
        again.addr = record.addr;
        again.opcode = record.opcode;
        again.forced_txn = -1;
        intents[core].push_front(again);
        return;
      end

      last_code[core] = grant.code;
      if (record.kind != WANT_RAW && grant.code != GNT_ERROR) begin
        case (record.opcode)
          OP_READ_SHARED: begin
            if (grant.code == GNT_SHARED) take_copy(core, key, LINE_S, "a Shared grant");
            else if (grant.code == GNT_EXCLUSIVE || grant.code == GNT_MIGRATORY)
              take_copy(core, key, LINE_E, "an exclusive grant");
            else bench_fail($sformatf("core %0d: ReadShared granted %s", core, code_name(grant.code)));
          end
          OP_READ_UNIQUE, OP_CLEAN_UNIQUE: begin
            if (grant.code != GNT_EXCLUSIVE)
              bench_fail($sformatf("core %0d: op %0h granted %s", core, record.opcode, code_name(grant.code)));
            if (record.opcode == OP_CLEAN_UNIQUE && state_of(core, record.addr) == LINE_S) begin
              if (version[core][key] != (latest.exists(key) ? latest[key] : 0))
                bench_fail($sformatf("coherence: core %0d upgraded a stale copy of %010h", core, record.addr));
              cache[core][key] = LINE_M;
            end else take_copy(core, key, LINE_M, "a unique grant");
            write_line(core, key);
          end
          default: begin
            if (grant.code != GNT_ACK)
              bench_fail($sformatf("core %0d: op %0h granted %s", core, record.opcode, code_name(grant.code)));
            cache[core].delete(key);
          end
        endcase
        check_line(key, $sformatf("core %0d took a grant", core));
      end
      release_held(core, record.addr);
    endfunction

    function void deliver_snoop(sf_message snoop);
      if (line_busy(snoop.core, snoop.addr)) held[snoop.core].push_back(snoop);
      else answer(snoop.core, snoop);
    endfunction

    function void observe_grant(bit [11:0] txn, bit [3:0] code, longint cycle);
      sf_message message;
      message = new();
      message.grant = 1;
      message.core = txn_core.exists(int'(txn)) ? txn_core[int'(txn)] : int'(txn[11:8]);
      message.txn = txn;
      message.code = code;
      message.due = cycle + between(grant_delay_min, grant_delay_max);
      deliveries.push_back(message);
    endfunction

    function void observe_snoop(bit [39:0] addr, bit [1:0] opcode, bit [15:0] target, bit [11:0] id,
                                longint cycle);
      for (int c = 0; c < NUM_CORES; c++) begin
        if (target[c]) begin
          sf_message message;
          message = new();
          message.grant = 0;
          message.core = c;
          message.addr = addr;
          message.opcode = opcode;
          message.id = id;
          message.due = cycle + between(snoop_delay_min, snoop_delay_max);
          deliveries.push_back(message);
        end
      end
    endfunction

    function void set_muted(int core, bit value);
      muted[core] = value;
      if (!value) begin
        for (int i = 0; i < muted_responses[core].size(); i++) responses.push_back(muted_responses[core][i]);
        muted_responses[core].delete();
      end
    endfunction

    function void deliver(longint cycle);
      sf_message keep[$];
      sf_message due[$];
      foreach (deliveries[i]) begin
        if (deliveries[i].due <= cycle) due.push_back(deliveries[i]);
        else keep.push_back(deliveries[i]);
      end
      deliveries = keep;
      foreach (due[i]) begin
        if (due[i].grant) deliver_grant(due[i]);
        else deliver_snoop(due[i]);
      end
    endfunction

    function void send_intents();
      for (int c = 0; c < NUM_CORES; c++) begin
        while (intents[c].size() != 0 && (!line_busy(c, intents[c][0].addr) || intents[c][0].kind == WANT_EXACT)) begin
          sf_intent intent;
          intent = intents[c].pop_front();
          void'(send(c, intent));
        end
      end
    endfunction
  endclass

endpackage

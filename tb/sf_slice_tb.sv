`timescale 1ns / 1ps

module sf_slice_tb;

  import sf_ref_pkg::*;
  import sf_core_pkg::*;

  // register map
  localparam bit [11:0] REG_ID = 12'h000;
  localparam bit [11:0] REG_CTRL = 12'h004;
  localparam bit [11:0] REG_THRESHOLD = 12'h008;
  localparam bit [11:0] REG_STATUS = 12'h00c;
  localparam bit [11:0] REG_COUNTERS = 12'h010;
  localparam bit [11:0] REG_CNT_MIGRATORY = 12'h01c;
  localparam bit [11:0] REG_MIG_MASK = 12'h034;

  logic clk;
  logic rst_n;
  logic pclk;
  logic presetn;
  logic req_valid;
  logic [63:0] req_data;
  logic req_ready;
  logic gnt_valid;
  logic [15:0] gnt_data;
  logic snp_valid;
  logic [39:0] snp_addr;
  logic [1:0] snp_opcode;
  logic [15:0] snp_target;
  logic [11:0] snp_txn_id;
  logic snp_ready;
  logic srsp_valid;
  logic [15:0] srsp_data;
  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  sf_slice dut (
    .clk(clk),
    .rst_n(rst_n),
    .req_valid(req_valid),
    .req_data(req_data),
    .req_ready(req_ready),
    .gnt_valid(gnt_valid),
    .gnt_data(gnt_data),
    .snp_valid(snp_valid),
    .snp_addr(snp_addr),
    .snp_opcode(snp_opcode),
    .snp_target(snp_target),
    .snp_txn_id(snp_txn_id),
    .snp_ready(snp_ready),
    .srsp_valid(srsp_valid),
    .srsp_data(srsp_data),
    .pclk(pclk),
    .presetn(presetn),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  sf_ref_model model;
  sf_core_model cores;
  string test;
  int seed;
  real period_ns;
  longint cycle;
  int num_banks;
  bit clk_held;

  // clocks, with clk stopped low while clk_held is set
  initial begin
    period_ns = 0.8333;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      if (clk || !clk_held) clk = ~clk;
    end
  end

  initial begin
    pclk = 1'b0;
    forever #5.0 pclk = ~pclk;
  end

  // watchdog
  initial begin
    #600us;
    bench_fail($sformatf("watchdog in test %s at cycle %0d", test, cycle));
  end

  // traffic settings
  int traffic_mode;
  int traffic_sets;
  int traffic_set_base;
  int traffic_tags;
  int traffic_depth;
  int traffic_per_core;
  bit traffic_scramble;
  int traffic_read_percent;
  int request_spacing;
  int request_gap;
  int snoop_mode;
  int snoop_ready_percent;
  bit snoop_forced;
  int response_gap_percent;
  bit x_check;
  bit port_quiet;

  // measurements
  longint accepted_count;
  longint stalled_count;
  longint grant_count;
  longint snoop_count;
  longint retry_count;

  // outputs as the receiver sees them at each clk edge
  bit seen_reset_n;
  bit seen_accept;
  bit [63:0] seen_request;
  bit seen_stall;
  bit seen_grant;
  bit [15:0] seen_grant_data;
  bit seen_snoop;
  bit [39:0] seen_snoop_addr;
  bit [1:0] seen_snoop_opcode;
  bit [15:0] seen_snoop_target;
  bit [11:0] seen_snoop_id;
  bit seen_response;
  bit [15:0] seen_response_data;
  bit [11:0] last_snoop_id[16];

  longint edge_accepts;

  always @(posedge clk) begin
    seen_reset_n = rst_n;
    seen_accept = req_valid && req_ready === 1'b1;
    if (seen_accept) edge_accepts++;
    seen_request = req_data;
    seen_stall = req_valid && req_ready !== 1'b1;
    seen_grant = gnt_valid === 1'b1;
    seen_grant_data = gnt_data;
    seen_snoop = snp_valid === 1'b1 && snp_ready;
    seen_snoop_addr = snp_addr;
    seen_snoop_opcode = snp_opcode;
    seen_snoop_target = snp_target;
    seen_snoop_id = snp_txn_id;
    seen_response = srsp_valid;
    seen_response_data = srsp_data;
    if (x_check && rst_n) begin
      if ($isunknown({req_ready, gnt_valid, snp_valid}))
        bench_fail($sformatf("unknown control output at cycle %0d: req_ready %b gnt_valid %b snp_valid %b",
                             cycle, req_ready, gnt_valid, snp_valid));
      if (gnt_valid && $isunknown(gnt_data)) bench_fail($sformatf("unknown gnt_data at cycle %0d", cycle));
      if (snp_valid && $isunknown({snp_addr, snp_opcode, snp_target, snp_txn_id}))
        bench_fail($sformatf("unknown snoop fields at cycle %0d", cycle));
    end
    if (port_quiet && (gnt_valid !== 1'b0 || snp_valid !== 1'b0 || req_ready !== 1'b1))
      bench_fail($sformatf("output moved while idle at cycle %0d", cycle));
  end

  always @(posedge pclk) begin
    if (x_check && presetn && apb_psel && apb_penable && $isunknown({apb_pready, apb_pslverr}))
      bench_fail("unknown APB control output");
  end

  function automatic bit [39:0] pool_address(int core);
    bit [27:0] tag;
    bit [7:0] set;
    tag = 28'(cores.random(traffic_tags));
    if (traffic_mode == 2) tag = tag + 28'(core) * 28'h1000;

    // an odd multiplier keeps tags distinct and sets their high bits
    if (traffic_scramble) tag = tag * 28'h9e3779b;
    set = 8'(traffic_set_base + cores.random(traffic_sets));
    return {tag, set, 4'h3};
  endfunction

  function automatic void generate_traffic();
    int tries;
    tries = 0;
    while (traffic_mode != 0 && cores.requests.size() < traffic_depth && tries < 64) begin
      int core;
      int kind;
      int dice;
      bit [39:0] addr;
      bit [1:0] state;
      tries++;
      core = cores.random(NUM_CORES);
      if (cores.outstanding(core) >= traffic_per_core || cores.intents[core].size() != 0) continue;
      addr = pool_address(core);
      if (cores.line_busy(core, addr)) continue;
      state = cores.state_of(core, addr);
      dice = cores.random(100);
      case (state)
        LINE_I: kind = dice < traffic_read_percent ? WANT_READ : WANT_WRITE;
        LINE_S: kind = dice < 50 ? WANT_WRITE : WANT_EVICT;
        LINE_E: kind = dice < 40 ? WANT_WRITE : WANT_EVICT;
        default: kind = WANT_EVICT;
      endcase
      cores.add_intent(core, kind, addr);
      cores.send_intents();
    end
  endfunction

  function automatic void drive_ports();
    bit ready;

    if (request_gap > 0) request_gap--;
    if (cores.requests.size() != 0 && request_gap == 0) begin
      req_valid = 1'b1;
      req_data = cores.requests[0];
    end else begin
      req_valid = 1'b0;
    end

    case (snoop_mode)
      0: ready = 1'b1;
      1: ready = cores.random(100) < snoop_ready_percent;
      default: ready = snoop_forced;
    endcase
    snp_ready = ready;

    if (cores.responses.size() != 0 && cores.random(100) >= response_gap_percent) begin
      srsp_valid = 1'b1;
      srsp_data = cores.responses.pop_front();
    end else begin
      srsp_valid = 1'b0;
    end
  endfunction

  // one step per cycle, between edges
  always @(negedge clk) begin
    cycle++;
    if (model != null) begin
      if (seen_accept && !seen_reset_n) bench_fail($sformatf("request accepted while rst_n was low at cycle %0d", cycle));
      if (seen_reset_n) begin
        if (seen_response) model.on_response(seen_response_data[15:4], seen_response_data[3:0], cycle);
        if (seen_grant) begin
          grant_count++;
          if (seen_grant_data[3:0] == GNT_RETRY) retry_count++;
          model.on_grant(seen_grant_data[15:4], seen_grant_data[3:0], cycle);
          if (case_active) case_grant(seen_grant_data[15:4], seen_grant_data[3:0]);
          cores.observe_grant(seen_grant_data[15:4], seen_grant_data[3:0], cycle);
        end
        if (seen_snoop) begin
          snoop_count++;
          for (int c = 0; c < 16; c++) if (seen_snoop_target[c]) last_snoop_id[c] = seen_snoop_id;
          model.on_snoop(seen_snoop_addr, seen_snoop_opcode, seen_snoop_target, seen_snoop_id, cycle);
          if (case_active) case_snoop(seen_snoop_addr, seen_snoop_opcode, seen_snoop_target, seen_snoop_id);
          cores.observe_snoop(seen_snoop_addr, seen_snoop_opcode, seen_snoop_target, seen_snoop_id, cycle);
        end
        if (seen_accept) begin
          if (cores.requests.size() == 0 || cores.requests[0] != seen_request)
            bench_fail("accepted request does not match the request driven");
          void'(cores.requests.pop_front());
          model.on_accept(seen_request, cycle);
          accepted_count++;
          request_gap = request_spacing;
        end
        if (seen_stall) stalled_count++;
      end
      if (cycle % 256 == 0) model.prune(cycle);
      cores.deliver(cycle);
      cores.send_intents();
      generate_traffic();
      drive_ports();
    end
  end

  // sequencing helpers; the sequence acts a quarter cycle after each clk edge
  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
    #(period_ns / 4.0);
  endtask

  task automatic drain(string where);
    int waited;
    waited = 0;
    wait_cycles(1);
    while (!(model.quiet() && cores.idle())) begin
      wait_cycles(1);
      waited++;
      if (waited > 20000) bench_fail($sformatf("%s: no progress, open:%s", where, model.open_items()));
    end
    wait_cycles(4);
  endtask

  // wait states of the last transfer
  int apb_waits;

  task automatic apb_transfer(input bit write, input bit [11:0] addr, input bit [31:0] data,
                              output bit [31:0] read_data, output bit error, output int waits);
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = addr;
    apb_pwdata = data;
    @(negedge pclk);
    apb_penable = 1'b1;
    waits = 0;
    forever begin
      @(posedge pclk);
      if (apb_pready === 1'b1) break;
      waits++;
      if (waits > 400) bench_fail($sformatf("APB access to %03h never completed", addr));
    end
    read_data = apb_prdata;
    error = apb_pslverr;
    apb_waits = waits;
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
  endtask

  // shadow of what the APB side holds
  bit shadow_mig_en;
  bit shadow_par_inject;
  bit shadow_pat_inject;
  bit [1:0] shadow_threshold;
  bit [15:0] shadow_mig_mask;

  // A failed CTRL, THRESHOLD or MIG_MASK write still reaches the core with the next bundle.
  // The window of a bundle is widened by two cycles each way, so that the edges at which
  // the bench counts cycles never decide it.
  task automatic apb_write_either(bit [11:0] addr, bit [31:0] data, output bit error);
    bit [31:0] read_data;
    int waits;
    bit bundle;
    bundle = addr == REG_CTRL || addr == REG_THRESHOLD || addr == REG_MIG_MASK;
    if (addr == REG_CTRL) begin
      shadow_mig_en = data[0];
      shadow_par_inject = data[1];
      shadow_pat_inject = data[2];
    end
    if (addr == REG_THRESHOLD) shadow_threshold = data[1:0];
    if (addr == REG_MIG_MASK) shadow_mig_mask = data[15:0];
    if (bundle) model.bundle_sent(shadow_mig_en, shadow_mig_mask, cycle - 2);
    apb_transfer(1'b1, addr, data, read_data, error, waits);
    if (bundle && !error) model.bundle_taken(cycle + 2);
    if (!error && addr == REG_STATUS && data[0]) model.status_tag_parity = 1'b0;
    model.set_config(shadow_par_inject, shadow_pat_inject, shadow_threshold);
  endtask

  task automatic apb_write(bit [11:0] addr, bit [31:0] data, bit expect_error = 1'b0);
    bit error;
    apb_write_either(addr, data, error);
    if (error != expect_error)
      bench_fail($sformatf("APB write %03h = %08h: pslverr %0d, expected %0d", addr, data, error, expect_error));
  endtask

  // up to two wait states are allowed while the APB reset synchronizer releases
  realtime apb_release_time;

  task automatic apb_read(bit [11:0] addr, output bit [31:0] data, output bit error);
    int waits;
    int allowed;
    allowed = ($realtime - apb_release_time < 25.0) ? 2 : 0;
    apb_transfer(1'b0, addr, 32'h0, data, error, waits);
    if ((addr <= REG_THRESHOLD || addr == REG_MIG_MASK) && waits > allowed)
      bench_fail($sformatf("APB read %03h took %0d wait states", addr, waits));
  endtask

  task automatic apb_expect(bit [11:0] addr, bit [31:0] expected, bit expect_error = 1'b0);
    bit [31:0] data;
    bit error;
    apb_read(addr, data, error);
    if (error != expect_error || data !== expected)
      bench_fail($sformatf("APB read %03h: %08h pslverr %0d, expected %08h pslverr %0d", addr, data, error,
                           expected, expect_error));
  endtask

  function automatic bit [31:0] model_register(bit [11:0] addr);
    if (addr == REG_ID) return id_value(num_banks);
    if (addr == REG_CTRL) return {29'h0, shadow_pat_inject, shadow_par_inject, shadow_mig_en};
    if (addr == REG_THRESHOLD) return {30'h0, shadow_threshold};
    if (addr == REG_MIG_MASK) return {16'h0, shadow_mig_mask};
    if (addr == REG_STATUS) return {31'h0, model.status_tag_parity};
    if (addr >= REG_COUNTERS && addr < REG_COUNTERS + 4 * NUM_COUNTERS)
      return 32'(model.counters[(addr - REG_COUNTERS) / 4]);
    return 32'h0;
  endfunction

  task automatic check_registers(string where, bit with_mask = 1'b0);
    bit [31:0] data;
    bit error;
    for (bit [11:0] addr = REG_ID; addr < REG_COUNTERS + 4 * NUM_COUNTERS || (with_mask && addr == REG_MIG_MASK);
         addr += 4) begin
      apb_read(addr, data, error);
      if (error || data !== model_register(addr))
        bench_fail($sformatf("%s: register %03h reads %08h (pslverr %0d), model %08h", where, addr, data, error,
                             model_register(addr)));
    end
  endtask

  // the bundle is resent through a synchronizer each way after a core reset,
  // which allows req_ready a few pclk cycles to return
  localparam real READY_BOUND_NS = 80.0;
  real ready_recovery_max_ns;

  task automatic ready_bound();
    realtime released;
    released = $realtime;
    while (req_ready !== 1'b1) begin
      @(posedge clk);
      if (rst_n !== 1'b1) return;
      if ($realtime - released > READY_BOUND_NS)
        bench_fail($sformatf("req_ready still low %0.1f ns after rst_n rose", $realtime - released));
    end
    if ($realtime - released > ready_recovery_max_ns) ready_recovery_max_ns = $realtime - released;
  endtask

  task automatic core_reset(int length);
    rst_n = 1'b0;
    model.reset();
    cores.reset();

    // the last edge's samples belong to the traffic that the reset discards, which the models
    // have dropped with it
    seen_accept = 1'b0;
    seen_grant = 1'b0;
    seen_snoop = 1'b0;
    seen_response = 1'b0;

    #(period_ns / 8.0);
    if (req_ready !== 1'b0) bench_fail("req_ready did not fall with rst_n");
    wait_cycles(length);
    rst_n = 1'b1;
    fork
      ready_bound();
    join_none
  endtask

  // the master is reset with the slave, so a transfer in progress is dropped
  task automatic apb_reset(int length);
    @(negedge pclk);
    #2.5;
    presetn = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    shadow_mig_en = 1'b1;
    shadow_par_inject = 1'b0;
    shadow_pat_inject = 1'b0;
    shadow_threshold = 2'd2;
    shadow_mig_mask = 16'hffff;
    model.bundle_sent(shadow_mig_en, shadow_mig_mask, cycle - 2);
    repeat (length) @(posedge pclk);
    #2.5;
    presetn = 1'b1;
    apb_release_time = $realtime;
    model.set_config(shadow_par_inject, shadow_pat_inject, shadow_threshold);
  endtask

  task automatic start_up();
    rst_n = 1'b0;
    presetn = 1'b0;
    req_valid = 1'b0;
    req_data = '0;
    snp_ready = 1'b1;
    srsp_valid = 1'b0;
    srsp_data = '0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    scan_en = 1'b0;
    scan_in = '0;
    shadow_mig_en = 1'b1;
    shadow_par_inject = 1'b0;
    shadow_pat_inject = 1'b0;
    shadow_threshold = 2'd2;
    shadow_mig_mask = 16'hffff;
    repeat (6) @(posedge pclk);
    #2.5;
    presetn = 1'b1;
    wait_cycles(2);
    rst_n = 1'b1;
    ready_bound();
    wait_cycles(8);
    x_check = 1'b1;
  endtask

  // REVISION is left to the register checks, so that a case replayed on another release still shows
  // where that release differs
  task automatic read_identity();
    bit [31:0] data;
    bit error;
    apb_read(REG_ID, data, error);
    if (error || data[7:0] != 8'h5f || data[11:8] < 4 || data[11:8] > 8 || data[31:16] != 0)
      bench_fail($sformatf("ID reads %08h", data));
    num_banks = int'(data[11:8]);
    model.num_banks = num_banks;
  endtask

  task automatic traffic(int mode, int sets, int tags, int read_percent, int depth, int per_core);
    traffic_mode = mode;
    traffic_sets = sets;
    traffic_tags = tags;
    traffic_read_percent = read_percent;
    traffic_depth = depth;
    traffic_per_core = per_core;
  endtask

  task automatic stop_traffic(string where);
    traffic_mode = 0;
    drain(where);
  endtask

  // Case files are read from the sources that the bench was compiled from, so that a patched
  // copy of the sources replays its own cases.
  function automatic string source_path(string file);
    string bench;
    int length;
    bench = `__FILE__;
    length = bench.len() - 17;
    if (file.len() != 0 && file[0] == "/") return file;
    if (length < 0 || bench.substr(length, bench.len() - 1) != "tb/sf_slice_tb.sv")
      bench_fail($sformatf("the bench was compiled from %s, not from tb/sf_slice_tb.sv", bench));
    return {bench.substr(0, length - 1), file};
  endfunction

  // directed sequences
  logic [63:0] sequence_words[0:1023];
  string sequence_name;
  int sweep;

  // XOR into the top tag bits moves every line of a sequence to another bank
  // together, keeping its sets and which lines share a bank
  function automatic bit [39:0] bank_offset(int shift);
    if (num_banks == 8) return 40'(shift) << 37;
    return 40'(shift) << 36;
  endfunction

  task automatic run_sequence(string file, int rounds, bit each_bank = 1'b0);
    bit [39:0] mask;
    for (int i = 0; i < 1024; i++) sequence_words[i] = '0;
    $readmemh(source_path(file), sequence_words);
    if (sequence_words[0] == 0) bench_fail($sformatf("sequence %s is empty or missing", file));
    sequence_name = file;
    if (each_bank) rounds = (num_banks == 8 || num_banks == 4) ? num_banks : 1;
    for (sweep = 0; sweep < rounds; sweep++) begin
      mask = each_bank ? bank_offset(sweep) : 40'(sweep) << 4;
      for (int line = 0; line < 1024 && sequence_words[line] != 0; line++)
        run_step(sequence_words[line], line, mask);
      drain($sformatf("%s round %0d", file, sweep));
    end
  endtask

  task automatic run_each_bank(string file);
    run_sequence(file, 1, 1'b1);
  endtask

  task automatic run_step(bit [63:0] word, int line, bit [39:0] mask);
    int pause;
    int action;
    int core;
    bit [7:0] argument;
    bit [39:0] addr;
    bit [11:0] reg_addr;
    string where;
    pause = int'(word[63:56]);
    action = int'(word[55:52]);
    core = int'(word[51:48]);
    argument = word[47:40];
    addr = word[39:0];
    reg_addr = {argument[5:0], 2'b00};
    where = $sformatf("%s step %0d round %0d", sequence_name, line, sweep);
    if (model.verbose) $display("%0d %s: %016h", cycle, where, word);
    case (action)
      1, 2, 3: cores.add_intent(core, action, addr ^ mask, 8'h00, argument == 0 ? -1 : int'({4'(core), argument}));
      4: cores.add_intent(core, WANT_RAW, addr ^ mask, argument);
      5: drain(where);
      6: if (cores.last_code[core] != argument[3:0])
        bench_fail($sformatf("%s: core %0d was granted %s, expected %s", where, core,
                             code_name(cores.last_code[core]), code_name(argument[3:0])));
      7: begin
        snoop_mode = 2;
        snoop_forced = argument[0];
      end
      8: begin
        if (argument[1]) cores.muted_responses[core].delete();
        cores.set_muted(core, argument[0]);
      end
      9: begin
        if (addr[17]) cores.responses.push_back({last_snoop_id[core], addr[3:0]});
        else if (addr[16]) cores.responses.push_back(addr[15:0]);
        else wait_cycles(int'(addr[15:0]));
      end
      10: apb_write(reg_addr, addr[31:0], addr[32]);
      11: apb_expect(reg_addr, addr[33] ? model_register(reg_addr) : addr[31:0], addr[32]);
      12: check_registers(where);
      13: begin
        fork
          core_reset(int'(addr[15:0]));
          if (addr[16]) begin
            bit [31:0] data;
            bit error;
            @(posedge pclk);
            if (addr[19]) repeat (4) @(posedge pclk);
            apb_read(addr[18] ? REG_STATUS : REG_COUNTERS, data, error);
            if (!error) bench_fail($sformatf("%s: read during core reset completed without pslverr", where));
            if (addr[18] && data !== 32'h2) bench_fail($sformatf("%s: failed STATUS read returned %08h", where, data));
          end
          if (addr[17]) begin
            wait_cycles(2);
            cores.responses.push_back({last_snoop_id[core], RSP_CLEAN});
          end

          // queued once the reset has emptied the cores' queues, so that srsp_valid is high in the
          // cycle in which rst_n falls
          if (addr[20]) begin
            #(period_ns / 16.0);
            cores.responses.push_back({last_snoop_id[core], argument[3:0]});
          end
        join
      end
      14: begin
        longint stalls;
        stalls = stalled_count;
        apb_reset(int'(addr[15:0]));
        if (stalled_count != stalls) bench_fail($sformatf("%s: requests stalled during APB reset", where));
      end
      15: wait_cycles(sweep);
      default: bench_fail($sformatf("%s: unknown action %0d", where, action));
    endcase
    if (pause > 0) wait_cycles(pause);
  endtask

  initial begin
    x_check = 1'b0;
    port_quiet = 1'b0;
    clk_held = 1'b0;
    cycle = 0;
    seen_reset_n = 1'b0;
    seen_accept = 1'b0;
    seen_stall = 1'b0;
    seen_grant = 1'b0;
    seen_snoop = 1'b0;
    seen_response = 1'b0;
    accepted_count = 0;
    edge_accepts = 0;
    case_active = 1'b0;
    stalled_count = 0;
    grant_count = 0;
    snoop_count = 0;
    retry_count = 0;
    num_banks = 8;
    ready_recovery_max_ns = 0.0;
    foreach (last_snoop_id[c]) last_snoop_id[c] = '0;
    seed = 1;
    test = "workload";
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    model = new(8);
    cores = new(seed);
    if ($value$plusargs("pattern_upset_set=%h", model.upset_set) &&
        !$value$plusargs("pattern_upset_write=%d", model.upset_write))
      model.upset_write = 1;
    if ($test$plusargs("verbose")) begin
      model.verbose = 1;
      cores.verbose = 1;
    end
    traffic_mode = 0;
    traffic_scramble = 1'b0;
    traffic_set_base = 0;
    request_spacing = 0;
    request_gap = 0;
    snoop_mode = 0;
    snoop_ready_percent = 100;
    snoop_forced = 1'b1;
    response_gap_percent = 0;
    start_up();
    read_identity();

    case (test)
      "workload": run_workload();
      "latency": run_latency();
      "quarter": run_quarter();
      "bank_rate": run_bank_rate();
      "idle": run_idle();
      "migratory": run_migratory();
      "mig_mask": run_mig_mask();
      "decode": decode();
      "held_grant_across_mask_write": held_grant_across_mask_write();
      "apb_reset_in_mask_write": apb_reset_in_mask_write();
      "same_set": run_same_set();
      "core_reset": run_core_reset();
      "apb_reset": run_apb_reset();
      "apb": run_apb();
      "backpressure": run_backpressure();
      "random": run_random();
      "replay": run_replay();
      default: bench_fail($sformatf("unknown test %s", test));
    endcase

    stop_traffic($sformatf("end of %s", test));
    check_registers($sformatf("end of %s", test));
    $display("counters: request %0d error %0d retry %0d migratory %0d demote %0d promote %0d snoop %0d dropped %0d pattern parity %0d",
             model.counters[CNT_REQUEST], model.counters[CNT_ERROR], model.counters[CNT_RETRY],
             model.counters[CNT_MIGRATORY], model.counters[CNT_DEMOTE], model.counters[CNT_PROMOTE],
             model.counters[CNT_SNOOP], model.counters[CNT_DROPPED], model.counters[CNT_PATTERN_PARITY]);
    $display("FIGURE ready_recovery_ns %0.1f", ready_recovery_max_ns);
    $display("FIGURE cycles %0d", cycle);

    // MIG_MASK is read after the figures, which then stay those of release 1.1's runs
    apb_expect(REG_MIG_MASK, model_register(REG_MIG_MASK));
    $display("predictions: %0d refused, %0d while either bundle could be current, %0d grants waited for them",
             model.refused_predictions, model.open_predictions, model.parked_grants);
    $display("BENCH PASS");
    $finish;
  end

  real window_rate;

  task automatic measure_window(int length, string figure);
    longint start_accepted;
    longint start_cycle;
    real start_ns;
    real rate;
    wait_cycles(600);
    start_accepted = accepted_count;
    start_cycle = cycle;
    start_ns = $realtime;
    wait_cycles(length);
    rate = real'(accepted_count - start_accepted) / real'(cycle - start_cycle);
    window_rate = rate;
    $display("FIGURE window_start_ns %0.1f", start_ns);
    $display("FIGURE window_end_ns %0.1f", $realtime);
    if (figure != "") $display("FIGURE %s %0.4f", figure, rate);
    $display("window: %0d cycles, %0d accepted, %0d grants (%0d Retry), %0d snoops, %0d stalled", cycle - start_cycle,
             accepted_count - start_accepted, grant_count, retry_count, snoop_count, stalled_count);
  endtask

  task automatic run_workload();
    int sets;
    int tags;
    int reads;
    sets = 64;
    tags = 256;
    reads = 70;
    void'($value$plusargs("sets=%d", sets));
    void'($value$plusargs("tags=%d", tags));
    void'($value$plusargs("reads=%d", reads));
    traffic_set_base = 16;
    traffic(1, sets, tags, reads, 6, 6);
    measure_window(3000, "throughput_per_cycle");
  endtask

  // A spacing of N offers the next request N cycles after the last one was accepted. The run
  // takes a quarter of the workload's sets, so that each set is visited as often as at full load
  // and snoops and back-invalidations keep their full-load share of the requests.
  task automatic run_quarter();
    int spacing;
    spacing = 4;
    void'($value$plusargs("quarter_spacing=%d", spacing));
    traffic_set_base = 16;
    request_spacing = spacing;
    traffic(1, 16, 256, 70, 6, 6);
    measure_window(3000, "quarter_accept_per_cycle");
    if (window_rate < 0.24 || window_rate > 0.26)
      bench_fail($sformatf("quarter load accepts %0.4f requests a cycle, outside 0.24 to 0.26", window_rate));
  endtask

  // the bank of a line as the interface gives it, kept apart from the reference model's
  function automatic int rate_bank_of(bit [39:0] addr);
    bit [3:0] fold;
    fold = '0;
    if (num_banks == 8) begin
      for (int i = 0; i < 12; i++) fold[2:0] ^= addr[4 + 3 * i +: 3];
      return int'(fold[2:0]);
    end
    if (num_banks == 4) begin
      for (int i = 0; i < 18; i++) fold[1:0] ^= addr[4 + 2 * i +: 2];
      return int'(fold[1:0]);
    end
    for (int i = 0; i < 9; i++) fold ^= addr[4 + 4 * i +: 4];
    return int'(fold) % num_banks;
  endfunction

  // One bank alone gets a ReadShared for a new line in every cycle, from any core, at a random
  // set and tag. The bank must complete one op every two cycles whatever the op, so it must take
  // at least 0.49 requests a cycle. The second window keeps to four sets, where nearly every miss
  // evicts and snoops. Snoops are answered within four cycles.
  int rate_sets;

  task automatic run_bank_rate();
    int bank;
    bit used[bit [39:0]];
    bank = 3;
    rate_sets = 256;
    void'($value$plusargs("rate_bank=%d", bank));
    cores.snoop_delay_max = 4;
    fork
      forever begin
        while (cores.requests.size() < 4) begin
          bit [39:0] addr;
          do begin
            addr = {28'(cores.random(1 << 28)), 8'(cores.random(rate_sets)), 4'h3};
          end while (rate_bank_of(addr) != bank || used.exists(addr));
          used[addr] = 1'b1;
          cores.add_intent(cores.random(NUM_CORES), WANT_READ, addr);
          cores.send_intents();
        end
        wait_cycles(1);
      end
    join_none
    measure_window(3000, "bank_accept_per_cycle");
    if (window_rate < 0.49)
      bench_fail($sformatf("bank %0d alone accepts %0.4f requests a cycle, below 0.49", bank, window_rate));
    rate_sets = 4;
    measure_window(3000, "bank_four_sets_accept_per_cycle");
    if (window_rate < 0.49)
      bench_fail($sformatf("bank %0d alone accepts %0.4f requests a cycle in four sets, below 0.49", bank,
                           window_rate));
    disable fork;
  endtask

  task automatic run_idle();
    wait_cycles(20);
    port_quiet = 1'b1;
    $display("FIGURE window_start_ns %0.1f", $realtime);
    wait_cycles(3000);
    $display("FIGURE window_end_ns %0.1f", $realtime);
    port_quiet = 1'b0;
    $display("FIGURE idle_output_toggles 0");
  endtask

  task automatic run_latency();
    model.latency_max = 0;
    traffic_set_base = 0;
    for (int i = 0; i < 96; i++) begin
      int core;
      bit [39:0] addr;
      core = i % NUM_CORES;
      addr = {28'(core * 16 + i / 32), 8'(i % 64), 4'h3};
      cores.add_intent(core, (i % 3 == 0) ? WANT_WRITE : WANT_READ, addr);
      drain("latency");
      if (i % 4 == 3) begin
        cores.add_intent(core, WANT_EVICT, addr);
        drain("latency");
      end
    end
    $display("FIGURE grant_latency_cycles %0d", model.latency_max);
    if (model.latency_max > 8) bench_fail($sformatf("grant latency %0d cycles", model.latency_max));
    touch_every_set();
  endtask

  function automatic bit [39:0] line_in_bank(int bank, int set, int first_tag);
    bit [39:0] addr;
    for (int tag = first_tag; tag < first_tag + 64; tag++) begin
      addr = {28'(tag), 8'(set), 4'h3};
      if (bank_of(addr, num_banks) == bank) return addr;
    end
    bench_fail($sformatf("no tag from %0h puts set %0d in bank %0d", first_tag, set, bank));
    return '0;
  endfunction

  // a second reader of each line must find the first, in every set of every bank
  task automatic touch_every_set();
    for (int set = 0; set < 256; set++) begin
      for (int bank = 0; bank < num_banks; bank++) begin
        bit [39:0] addr;
        addr = line_in_bank(bank, set, (set * 'h0c3a5f0) & 'hffffff8);
        cores.add_intent(set % NUM_CORES, WANT_READ, addr);
        cores.add_intent((set + 5) % NUM_CORES, WANT_READ, addr);
      end
      if (set % 8 == 7) drain($sformatf("set sweep at set %0d", set));
    end
  endtask

  task automatic run_migratory();
    run_each_bank("tests/cases/migratory_threshold1.hex");
    run_each_bank("tests/cases/migratory_threshold3.hex");
    run_each_bank("tests/cases/migratory_dirty_answers.hex");
    run_each_bank("tests/cases/tracked_entries.hex");
    run_each_bank("tests/cases/migratory_detection.hex");
    run_each_bank("tests/cases/dirty_shared_snoops.hex");
    run_each_bank("tests/cases/response_codes_clean.hex");
    run_mig_mask();
    run_each_bank("tests/cases/dirty_shared_surplus.hex");
  endtask

  // per-core prediction mask
  task automatic run_mig_mask();
    decode();
    run_each_bank("tests/cases/migratory_mask.hex");
    run_each_bank("tests/cases/migratory_mask_detection.hex");
    run_case("tests/cases/migratory_mask.txt");
    mask_counter();
    mask_in_traffic();
    held_grant_across_mask_write();
    mask_change_within_pair();
    apb_reset_in_mask_write();
    core_reset_in_mask_write();
    mask_random_traffic();
  endtask

  // a request of the core for the line is still to be sent or answered
  function automatic bit line_open(int core, bit [39:0] addr);
    if (cores.line_busy(core, addr)) return 1;
    foreach (cores.intents[core][i]) if (cores.line_key(cores.intents[core][i].addr) == cores.line_key(addr)) return 1;
    return 0;
  endfunction

  task automatic wait_line(int core, bit [39:0] addr, string where);
    int waited;
    waited = 0;
    wait_cycles(1);
    while (line_open(core, addr)) begin
      wait_cycles(1);
      waited++;
      if (waited > 20000) bench_fail($sformatf("%s: no grant for core %0d, open:%s", where, core, model.open_items()));
    end
  endtask

  // One core writes the line, and then the other and the first by turns read and write it,
  // once for each step of THRESHOLD. The line is then Modified with its migratory bit set.
  task automatic predicted_line(bit [39:0] addr, int first, int second);
    cores.add_intent(first, WANT_WRITE, addr);
    wait_line(first, addr, "first writer");
    for (int round = 0; round < int'(shadow_threshold); round++) begin
      int core;
      core = (round % 2 == 0) ? second : first;
      cores.add_intent(core, WANT_READ, addr);
      wait_line(core, addr, "reader");
      cores.add_intent(core, WANT_WRITE, addr);
      wait_line(core, addr, "writer");
    end
    if (!model.line_migratory(addr)) bench_fail($sformatf("line %010h is not predicted", addr));
  endtask

  // ExclusiveMigratory leaves the reader exclusive, the other row leaves it shared
  task automatic expect_read(int core, bit [39:0] addr, bit predicted, string where);
    bit [1:0] state;
    cores.add_intent(core, WANT_READ, addr);
    wait_line(core, addr, where);
    state = cores.state_of(core, addr);
    if (state != (predicted ? LINE_E : LINE_S))
      bench_fail($sformatf("%s: core %0d read predicted line %010h and holds it in state %0d, expected %s", where,
                           core, addr, state, predicted ? "exclusive" : "shared"));
  endtask

  // reset value, ID, the end of the map and the ignored upper write bits
  task automatic decode();
    bit [31:0] values[4];
    values = '{32'hffff0000, 32'ha5a53c3c, 32'h0001ffff, 32'h80007ffe};
    apb_expect(REG_MIG_MASK, 32'h0000ffff);
    if (num_banks == 8) apb_expect(REG_ID, 32'h0000285f);
    apb_expect(REG_MIG_MASK + 12'h4, 32'h0, 1'b1);
    apb_write(REG_MIG_MASK + 12'h4, 32'h0000ffff, 1'b1);
    check_registers("write beyond MIG_MASK", 1'b1);
    foreach (values[i]) begin
      apb_write(REG_MIG_MASK, values[i]);
      if (apb_waits == 0) bench_fail($sformatf("MIG_MASK write of %08h completed with no wait state", values[i]));
      apb_expect(REG_MIG_MASK, {16'h0, values[i][15:0]});
    end
    check_registers("MIG_MASK writes", 1'b1);
    apb_write(REG_MIG_MASK, 32'h0000ffff);
  endtask

  // only grants that were made are counted
  task automatic mask_counter();
    bit [31:0] count;
    bit error;
    bit [39:0] line;
    apb_write(REG_THRESHOLD, 32'd1);
    apb_read(REG_CNT_MIGRATORY, count, error);
    if (error) bench_fail("CNT_MIGRATORY read failed");
    line = {28'h0051, 8'h50, 4'h3};
    predicted_line(line, 1, 2);
    apb_write(REG_MIG_MASK, 32'h0000fff7);
    expect_read(3, line, 1'b0, "masked reader");
    apb_expect(REG_CNT_MIGRATORY, count);

    // the masked reader's own write still raises confidence
    cores.add_intent(3, WANT_WRITE, line);
    wait_line(3, line, "masked writer");
    expect_read(4, line, 1'b1, "unmasked reader");
    apb_expect(REG_CNT_MIGRATORY, count + 1);

    // MIG_EN off with every core unmasked
    line = {28'h0052, 8'h50, 4'h3};
    apb_write(REG_MIG_MASK, 32'h0000ffff);
    apb_write(REG_CTRL, 32'h0);
    predicted_line(line, 5, 6);
    expect_read(7, line, 1'b0, "prediction off");
    apb_expect(REG_CNT_MIGRATORY, count + 1);
    apb_write(REG_CTRL, 32'h1);
    drain("mask counter");
    apb_write(REG_THRESHOLD, 32'd2);
  endtask

  // one predicted line a bank, at threshold 1 line b is held by core 2b + 2 modulo 16
  bit [39:0] mask_lines[8];

  task automatic predicted_lines(int set, int first_tag);
    for (int bank = 0; bank < num_banks; bank++) begin
      mask_lines[bank] = line_in_bank(bank, set, first_tag);
      predicted_line(mask_lines[bank], (2 * bank + 1) % NUM_CORES, (2 * bank + 2) % NUM_CORES);
    end
  endtask

  task automatic mask_in_traffic();
    apb_write(REG_THRESHOLD, 32'd1);
    predicted_lines('h60, 'h600);
    traffic_set_base = 176;
    traffic_scramble = 1'b1;
    traffic(1, 8, 48, 60, 4, 2);
    wait_cycles(300);

    // a request settled before the write uses the old bundle
    expect_read(9, mask_lines[0], 1'b1, "before the mask write");

    // The write completes only after the core has taken its bundle, so it must wait while clk
    // is stopped, and every request accepted after it uses the new mask.
    fork
      apb_write(REG_MIG_MASK, 32'h0000fbff);
      begin
        wait (apb_psel === 1'b1);
        clk_held = 1'b1;
        repeat (30) begin
          @(posedge pclk);
          if (apb_pready === 1'b1) bench_fail("a MIG_MASK write completed while clk was stopped");
        end
        clk_held = 1'b0;
      end
    join
    expect_read(10, mask_lines[1], 1'b0, "masked after the write");
    expect_read(11, mask_lines[2], 1'b1, "unmasked after the write");

    // a request that meets the write may use either bundle
    fork
      apb_write(REG_MIG_MASK, 32'h0000ffff);
      begin
        wait (apb_psel === 1'b1);
        cores.add_intent(10, WANT_READ, mask_lines[3]);
      end
    join
    wait_line(10, mask_lines[3], "read during the write");
    expect_read(10, mask_lines[5], 1'b1, "unmasked again");
    stop_traffic("mask in traffic");
    apb_write(REG_THRESHOLD, 32'd2);
  endtask

  // the request of the core for the line whose grant the model has not seen yet
  function automatic int open_txn(int core, bit [39:0] addr);
    foreach (model.outstanding[txn])
      if (model.outstanding[txn].core == 4'(core) && model.outstanding[txn].addr[39:4] == addr[39:4]) return txn;
    return -1;
  endfunction

  // A held grant keeps the code of its UPD cycle, where it was counted, whatever mask reaches the
  // core before the holder answers, while a read that meets the pending line is retried and
  // decided again with the new mask. Banks take turns to set and to clear the readers' bits.
  task automatic held_grant_across_mask_write();
    bit [31:0] count;
    bit error;
    apb_write(REG_THRESHOLD, 32'd1);
    predicted_lines('h64, 'h640);
    for (int bank = 0; bank < num_banks; bank++) begin
      int holder;
      int reader;
      int second_reader;
      int txn;
      int waited;
      longint retries;
      bit predicted;
      bit [31:0] masked;
      string where;
      holder = (2 * bank + 2) % NUM_CORES;
      reader = (2 * bank + 5) % NUM_CORES;
      second_reader = (2 * bank + 7) % NUM_CORES;
      predicted = bank % 2 == 0;
      masked = 32'hffff & ~((32'h1 << reader) | (32'h1 << second_reader));
      where = $sformatf("held grant across a mask write, bank %0d", bank);
      apb_write(REG_MIG_MASK, predicted ? 32'hffff : masked);
      apb_read(REG_CNT_MIGRATORY, count, error);
      if (error) bench_fail($sformatf("%s: CNT_MIGRATORY read failed", where));

      // the holder keeps its answer back, so the grant stays held
      cores.set_muted(holder, 1'b1);
      cores.add_intent(reader, WANT_READ, mask_lines[bank]);
      waited = 0;
      do begin
        wait_cycles(1);
        txn = open_txn(reader, mask_lines[bank]);
        waited++;
        if (waited > 400) bench_fail($sformatf("%s: the grant was not held", where));
      end while (txn < 0 || !model.held_grants.exists(txn));
      apb_expect(REG_CNT_MIGRATORY, count + predicted);
      retries = retry_count;
      cores.add_intent(second_reader, WANT_READ, mask_lines[bank]);
      waited = 0;
      while (retry_count == retries) begin
        wait_cycles(1);
        waited++;
        if (waited > 400) bench_fail($sformatf("%s: a read of the pending line was not retried", where));
      end

      apb_write(REG_MIG_MASK, predicted ? masked : 32'hffff);
      if (open_txn(reader, mask_lines[bank]) != txn)
        bench_fail($sformatf("%s: the grant left before the holder answered", where));
      apb_expect(REG_CNT_MIGRATORY, count + predicted);
      cores.set_muted(holder, 1'b0);
      wait_line(reader, mask_lines[bank], where);
      wait_line(second_reader, mask_lines[bank], where);
      if (cores.last_code[reader] != (predicted ? GNT_MIGRATORY : GNT_SHARED))
        bench_fail($sformatf("%s: the held grant left as %s", where, code_name(cores.last_code[reader])));
      if (cores.last_code[second_reader] != GNT_SHARED)
        bench_fail($sformatf("%s: the retried read was granted %s", where, code_name(cores.last_code[second_reader])));
      apb_expect(REG_CNT_MIGRATORY, count + predicted);
    end
    apb_write(REG_MIG_MASK, 32'h0000ffff);
    apb_write(REG_THRESHOLD, 32'd2);
  endtask

  // The two ops of a same-set pair may take different bundles, but a bank changes over once, in
  // the order of its ops. Each try offers the pair one cycle later after the write's setup phase,
  // so that some try meets the change-over between the two UPD cycles.
  task automatic mask_change_within_pair();
    bit [31:0] masked;
    int splits;
    masked = 32'hffff & ~((32'h1 << 3) | (32'h1 << 6));
    splits = 0;
    apb_write(REG_THRESHOLD, 32'd1);
    apb_write(REG_MIG_MASK, masked);
    for (int offset = 0; offset < 40; offset++) begin
      for (int clearing = 0; clearing < 2; clearing++) begin
        int bank;
        bit [39:0] first_line;
        bit [39:0] second_line;
        bit [1:0] new_state;
        bit first_new;
        bit second_new;
        string where;
        bank = (2 * offset + clearing) % num_banks;
        first_line = line_in_bank(bank, 'h80 + offset, 'h800);
        second_line = line_in_bank(bank, 'h80 + offset, 'h840);
        where = $sformatf("mask change within a pair, offset %0d, bank %0d", offset, bank);
        predicted_line(first_line, 1, 2);
        predicted_line(second_line, 4, 5);
        fork
          apb_write(REG_MIG_MASK, clearing ? masked : 32'hffff);
          begin
            wait (apb_psel === 1'b1);
            wait_cycles(offset);
            cores.add_intent(3, WANT_READ, first_line);
            cores.add_intent(6, WANT_READ, second_line);
          end
        join
        wait_line(3, first_line, where);
        wait_line(6, second_line, where);
        new_state = clearing ? LINE_S : LINE_E;
        first_new = cores.state_of(3, first_line) == new_state;
        second_new = cores.state_of(6, second_line) == new_state;
        if (first_new && !second_new)
          bench_fail($sformatf("%s: the second op of the pair used the mask from before the first op's", where));
        if (first_new != second_new) splits++;
      end
    end
    $display("mask change within a pair: %0d of 80 pairs split", splits);
    if (splits == 0) bench_fail("no same-set pair met the mask change between its two ops");
    apb_write(REG_MIG_MASK, 32'h0000ffff);
    apb_write(REG_THRESHOLD, 32'd2);
  endtask

  // The APB reset falls after the slave has taken a MIG_MASK write and before the core can
  // answer it. An APB read and a core request follow in the first cycle after the release.
  // THRESHOLD is kept at its reset value, because the bench cannot tell in which cycle the
  // reset's bundle brings a change of it.
  task automatic apb_reset_in_mask_write();
    predicted_lines('h61, 'h610);
    apb_write(REG_MIG_MASK, 32'h0000feff);
    traffic_set_base = 176;
    traffic_scramble = 1'b1;
    traffic(1, 8, 48, 60, 4, 2);
    wait_cycles(200);

    @(negedge pclk);
    shadow_mig_mask = 16'h0000;
    model.bundle_sent(shadow_mig_en, shadow_mig_mask, cycle - 2);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = 1'b1;
    apb_paddr = REG_MIG_MASK;
    apb_pwdata = 32'h0;
    @(negedge pclk);
    apb_penable = 1'b1;
    @(posedge pclk);
    if (apb_pready === 1'b1) bench_fail("a MIG_MASK write completed in its first access cycle");
    apb_reset(4);
    fork
      apb_expect(REG_MIG_MASK, 32'h0000ffff);
      begin
        wait_cycles(1);
        cores.add_intent(8, WANT_READ, mask_lines[0]);
      end
    join
    wait_line(8, mask_lines[0], "first request after the APB reset");

    // the next write completes only after the reset's bundle has arrived
    apb_write(REG_THRESHOLD, 32'd2);
    expect_read(8, mask_lines[1], 1'b1, "default mask after the APB reset");
    expect_read(7, mask_lines[2], 1'b1, "default mask after the APB reset");
    stop_traffic("mask write cut by the APB reset");
    check_registers("after the APB reset", 1'b1);
  endtask

  // The core reset falls while a MIG_MASK write waits for the core. The register keeps the
  // value, and the whole configuration sent after the reset carries it.
  task automatic core_reset_in_mask_write();
    bit error;
    realtime released;
    bit [39:0] line;
    apb_write(REG_THRESHOLD, 32'd1);
    fork
      apb_write_either(REG_MIG_MASK, 32'h0000fbff, error);
      begin
        wait (apb_psel === 1'b1 && apb_penable === 1'b1);
        @(posedge pclk);
        wait_cycles(2);
        core_reset(96);
        released = $realtime;
      end
    join
    $display("MIG_MASK write cut by a core reset: pslverr %0d", error);

    // first cycle after the reset, on both ports
    line = {28'h0071, 8'h70, 4'h3};
    fork
      begin
        if ($realtime - released > 10.0) bench_fail("the MIG_MASK write was still waiting when rst_n rose");
        apb_expect(REG_MIG_MASK, 32'h0000fbff);
      end
      begin
        cores.add_intent(12, WANT_READ, line);
        while (req_ready !== 1'b1) @(posedge clk);
        if (req_valid !== 1'b1) bench_fail("no request waiting when req_ready rose after the core reset");
      end
    join
    wait_configured("mask write cut by a core reset");
    wait_line(12, line, "first request after the core reset");

    predicted_lines('h62, 'h620);
    expect_read(10, mask_lines[0], 1'b0, "mask after the core reset");
    expect_read(9, mask_lines[1], 1'b1, "mask after the core reset");

    // a write in the first cycle after a core reset may fail, and reaches the core with the next bundle
    core_reset(8);
    apb_write_either(REG_MIG_MASK, 32'h0000f7ff, error);
    $display("MIG_MASK write after a core reset: pslverr %0d", error);
    wait_configured("mask write after a core reset");
    apb_expect(REG_MIG_MASK, 32'h0000f7ff);
    apb_write(REG_THRESHOLD, 32'd1);
    predicted_lines('h63, 'h630);
    expect_read(11, mask_lines[0], 1'b0, "mask written after the core reset");
    expect_read(10, mask_lines[1], 1'b1, "mask written after the core reset");
    drain("mask write cut by a core reset");
    apb_write(REG_MIG_MASK, 32'h0000ffff);
    apb_write(REG_THRESHOLD, 32'd2);
  endtask

  // few lines at threshold 1, so that predictions are common, with MIG_MASK rewritten under
  // random delays and snoop backpressure
  task automatic mask_random_traffic();
    cores.grant_delay_max = 30;
    cores.snoop_delay_max = 30;
    snoop_mode = 1;
    snoop_ready_percent = 60;
    response_gap_percent = 30;
    request_spacing = 1;
    apb_write(REG_THRESHOLD, 32'd1);
    traffic_set_base = 192;
    traffic_scramble = 1'b1;
    traffic(1, 4, 6, 55, 3, 3);
    for (int i = 0; i < 12; i++) begin
      bit [31:0] value;
      wait_cycles(40 + cores.random(400));
      value = {16'(cores.random(65536)), 16'(cores.random(65536))};
      if (i % 4 == 1) value[15:0] = 16'hffff;
      apb_write(REG_MIG_MASK, value);
    end
    wait_cycles(200);
    stop_traffic("MIG_MASK under random traffic");
    snoop_mode = 0;
    snoop_ready_percent = 100;
    response_gap_percent = 0;
    request_spacing = 0;
    cores.grant_delay_max = 6;
    cores.snoop_delay_max = 6;
    apb_write(REG_MIG_MASK, 32'h0000ffff);
    apb_write(REG_THRESHOLD, 32'd2);
  endtask

  task automatic run_same_set();
    run_sequence("tests/cases/same_set_demotion.hex", 12);
    run_sequence("tests/cases/same_set_stale_demotion.hex", 12);
    run_each_bank("tests/cases/same_set_evict_pairs.hex");
    run_each_bank("tests/cases/same_set_line_pairs.hex");
    run_each_bank("tests/cases/same_set_migratory_leaves.hex");

    // back-to-back requests to one set in each bank, more lines than ways
    traffic_set_base = 200;
    traffic_scramble = 1'b1;
    apb_write(REG_THRESHOLD, 32'd1);
    traffic(1, 1, 96, 50, 8, 2);
    wait_cycles(3000);
    stop_traffic("same-set traffic at threshold 1");
    apb_write(REG_THRESHOLD, 32'd2);
    traffic(1, 1, 80, 40, 8, 2);
    wait_cycles(2000);
    stop_traffic("same-set traffic at threshold 2");
  endtask

  task automatic run_core_reset();
    run_sequence("tests/cases/core_reset.hex", 1);
    run_each_bank("tests/cases/core_reset_late_response.hex");
    run_each_bank("tests/cases/dirty_shared_core_reset.hex");

    // reset while snoop backpressure has every bank queue full
    traffic_set_base = 96;
    traffic_scramble = 1'b1;
    traffic(1, 4, 64, 60, 12, 4);
    for (int i = 0; i < 4; i++) begin
      snoop_mode = 2;
      snoop_forced = 1'b0;
      wait_cycles(120 + 20 * i);
      core_reset(4 + 3 * i);
      snoop_forced = 1'b1;
      wait_cycles(200);
    end
    snoop_mode = 0;
  endtask

  task automatic run_apb_reset();
    run_sequence("tests/cases/apb_reset.hex", 1);
  endtask

  task automatic run_apb();
    run_sequence("tests/cases/apb_access.hex", 1);
    run_sequence("tests/cases/id_revision.hex", 1);
    run_each_bank("tests/cases/parity_and_opcodes.hex");
    run_each_bank("tests/cases/pattern_parity_inject.hex");
    if (model.upset_set < 0) bench_fail("the apb run needs +pattern_upset_set and +pattern_upset_write");
    run_each_bank("tests/cases/pattern_parity_upset.hex");
  endtask

  task automatic run_backpressure();
    run_each_bank("tests/cases/snoop_backpressure.hex");
    traffic_set_base = 64;
    traffic(1, 4, 40, 60, 6, 4);
    for (int i = 0; i < 4; i++) begin
      snoop_mode = 2;
      snoop_forced = 1'b0;
      wait_cycles(300);
      snoop_forced = 1'b1;
      wait_cycles(150);
    end
    snoop_mode = 0;
  endtask

  task automatic run_random();
    cores.grant_delay_max = 30;
    cores.snoop_delay_max = 30;
    snoop_mode = 1;
    snoop_ready_percent = 60;
    response_gap_percent = 30;
    request_spacing = 1;
    traffic_set_base = 128;
    traffic_scramble = 1'b1;
    traffic(1, 2, 120, 55, 3, 3);
    wait_cycles(4000);
    snoop_mode = 0;
  endtask


  // model cases: timed lines of requests, responses and expected grants and snoops
  typedef struct {
    int cycle;
    bit shifted;
    string kind;
    int core;
    bit [7:0] opcode;
    bit [39:0] addr;
    bit [11:0] txn;
    bit [3:0] code;
    bit [1:0] snoop_opcode;
    string name;
    bit [31:0] value;
    int request;
  } case_line_t;

  case_line_t case_lines[$];
  bit case_active;
  bit [11:0] case_txn[$];
  bit case_granted[$];
  bit [3:0] case_code[$];
  bit [39:0] case_snoop_line[$];
  bit [1:0] case_snoop_opcode[$];
  bit [15:0] case_snoop_target[$];
  bit [11:0] case_fresh_id[string];

  function automatic string case_key(int core, bit [39:0] addr);
    return $sformatf("%0d/%09h", core, addr[39:4]);
  endfunction

  function automatic void case_grant(bit [11:0] txn, bit [3:0] code);
    foreach (case_txn[i]) begin
      if (case_txn[i] == txn && !case_granted[i]) begin
        case_granted[i] = 1'b1;
        case_code[i] = code;
        return;
      end
    end
  endfunction

  function automatic void case_snoop(bit [39:0] addr, bit [1:0] opcode, bit [15:0] target, bit [11:0] id);
    case_snoop_line.push_back(addr);
    case_snoop_opcode.push_back(opcode);
    case_snoop_target.push_back(target);
    for (int c = 0; c < NUM_CORES; c++) if (target[c]) case_fresh_id[case_key(c, addr)] = id;
  endfunction

  function automatic bit [7:0] opcode_value(string name, string where);
    case (name)
      "ReadShared": return OP_READ_SHARED;
      "ReadUnique": return OP_READ_UNIQUE;
      "CleanUnique": return OP_CLEAN_UNIQUE;
      "Evict": return OP_EVICT;
      "WriteBack": return OP_WRITE_BACK;
      default: bench_fail($sformatf("%s: unknown opcode %s", where, name));
    endcase
    return '0;
  endfunction

  function automatic bit [3:0] code_value(string name, string where);
    for (int code = 0; code < 16; code++) if (code_name(4'(code)) == name) return 4'(code);
    bench_fail($sformatf("%s: unknown grant code %s", where, name));
    return '0;
  endfunction

  function automatic bit [3:0] response_value(string name, string where);
    case (name)
      "NoCopy": return RSP_NO_COPY;
      "Clean": return RSP_CLEAN;
      "Dirty": return RSP_DIRTY;
      "DirtyShared": return RSP_DIRTY_SHARED;
      default: bench_fail($sformatf("%s: unknown response %s", where, name));
    endcase
    return '0;
  endfunction

  function automatic bit [1:0] snoop_value(string name, string where);
    case (name)
      "SnpShared": return SNP_SHARED;
      "SnpInvalid": return SNP_INVALID;
      "SnpBackInv": return SNP_BACK_INV;
      default: bench_fail($sformatf("%s: unknown snoop opcode %s", where, name));
    endcase
    return '0;
  endfunction

  // core IDs are read as decimal, every other number but the cycle as hexadecimal
  task automatic read_case(string file);
    int handle;
    string text;
    string cycle_text;
    string kind;
    string word;
    int number;
    int requests;
    case_lines.delete();
    handle = $fopen(source_path(file), "r");
    if (handle == 0) bench_fail($sformatf("case %s missing", file));
    number = 0;
    requests = 0;
    while ($fgets(text, handle)) begin
      case_line_t line;
      string where;
      number++;
      where = $sformatf("%s line %0d", file, number);
      if ($sscanf(text, "%s %s", cycle_text, kind) != 2 || cycle_text[0] == "#") continue;
      line = '{default: 0};
      line.kind = kind;
      line.request = -1;
      line.shifted = cycle_text[cycle_text.len() - 1] == "~";
      if (line.shifted) cycle_text = cycle_text.substr(0, cycle_text.len() - 2);
      line.cycle = cycle_text.atoi();
      case (kind)
        "req": begin
          if ($sscanf(text, "%s %s %d %s %h %h", cycle_text, kind, line.core, word, line.addr, line.txn) != 6)
            bench_fail($sformatf("%s: bad request line", where));
          line.opcode = opcode_value(word, where);
          line.request = requests++;
        end
        "rsp": begin
          if ($sscanf(text, "%s %s %d %h %s", cycle_text, kind, line.core, line.addr, word) != 5)
            bench_fail($sformatf("%s: bad response line", where));
          line.code = response_value(word, where);
        end
        "gnt", "held": begin
          if (kind == "held" && $sscanf(text, "%s %s %d %h", cycle_text, kind, line.core, line.txn) != 4)
            bench_fail($sformatf("%s: bad held line", where));
          if (kind == "gnt") begin
            if ($sscanf(text, "%s %s %d %h %s", cycle_text, kind, line.core, line.txn, word) != 5)
              bench_fail($sformatf("%s: bad grant line", where));
            line.code = code_value(word, where);
          end
          for (int i = case_lines.size() - 1; i >= 0 && line.request < 0; i--)
            if (case_lines[i].kind == "req" && case_lines[i].core == line.core && case_lines[i].txn == line.txn)
              line.request = case_lines[i].request;
          if (line.request < 0) bench_fail($sformatf("%s: no request for txn %03h", where, line.txn));
        end
        "snp": begin
          if ($sscanf(text, "%s %s %d %h %s", cycle_text, kind, line.core, line.addr, word) != 5)
            bench_fail($sformatf("%s: bad snoop line", where));
          line.snoop_opcode = snoop_value(word, where);
        end
        "cfg": begin
          if ($sscanf(text, "%s %s %s %h", cycle_text, kind, line.name, line.value) != 4)
            bench_fail($sformatf("%s: bad configuration line", where));
        end
        default: bench_fail($sformatf("%s: unknown line %s", where, kind));
      endcase
      if (line.core < 0 || line.core >= NUM_CORES) bench_fail($sformatf("%s: core %0d", where, line.core));
      case_lines.push_back(line);
    end
    $fclose(handle);
    if (case_lines.size() == 0) bench_fail($sformatf("case %s is empty", file));
  endtask

  task automatic run_case(string file);
    int first_shifted;
    read_case(file);
    first_shifted = -1;
    foreach (case_lines[i]) if (case_lines[i].shifted && first_shifted < 0) first_shifted = i;
    for (int round = 0; round < num_banks; round++) begin
      if (first_shifted < 0) play_case(file, bank_offset(round), -1, 0);
      else for (int shift = -2; shift <= 2; shift++) play_case(file, bank_offset(round), first_shifted, shift);
    end
  endtask

  // core-domain accesses fail until the APB side has seen the configuration arrive
  task automatic wait_configured(string where);
    bit [31:0] data;
    bit error;
    int tries;
    tries = 0;
    do begin
      apb_read(REG_STATUS, data, error);
      if (error && data !== 32'h2) bench_fail($sformatf("%s: failed STATUS read returned %08h", where, data));
      tries++;
      if (tries > 20) bench_fail($sformatf("%s: STATUS reads fail after a core reset", where));
    end while (error);
    while (req_ready !== 1'b1) wait_cycles(1);
  endtask

  task automatic play_case(string file, bit [39:0] mask, int first_shifted, int shift);
    int offset;
    longint base;
    longint edge_base;
    int issued;
    int snoops_used[$];
    bit restore;
    string where;

    // empty directory and defaults
    core_reset(8);
    wait_configured(file);
    restore = 1'b0;
    foreach (case_lines[i]) begin
      if (case_lines[i].kind != "cfg") continue;
      case (case_lines[i].name)
        "CTRL": apb_write(REG_CTRL, case_lines[i].value);
        "THRESHOLD": apb_write(REG_THRESHOLD, case_lines[i].value);
        "MIG_MASK": apb_write(REG_MIG_MASK, case_lines[i].value);
        default: bench_fail($sformatf("%s: register %s", file, case_lines[i].name));
      endcase
      restore = 1'b1;
    end
    while (req_ready !== 1'b1) wait_cycles(1);

    case_txn.delete();
    case_granted.delete();
    case_code.delete();
    case_snoop_line.delete();
    case_snoop_opcode.delete();
    case_snoop_target.delete();
    case_fresh_id.delete();
    for (int c = 0; c < NUM_CORES; c++) cores.scripted[c] = 1'b0;
    foreach (case_lines[i]) if (case_lines[i].kind == "rsp") cores.scripted[case_lines[i].core] = 1'b1;
    case_active = 1'b1;
    base = cycle;
    edge_base = edge_accepts;
    issued = 0;
    offset = 0;

    foreach (case_lines[i]) begin
      case_line_t line;
      longint target;
      line = case_lines[i];
      where = $sformatf("%s line %0d (%s) round %0d shift %0d", file, i, line.kind, mask[39:36], shift);
      if (line.kind == "cfg" || line.kind == "gnt" || line.kind == "snp") continue;
      target = base + line.cycle + offset + ((first_shifted >= 0 && i >= first_shifted) ? shift : 0);
      while (cycle < target) wait_cycles(1);

      // a late acceptance moves every later line
      while (edge_accepts - edge_base < issued) begin
        wait_cycles(1);
        offset++;
      end

      case (line.kind)
        "req": begin
          cores.add_intent(line.core, WANT_EXACT, line.addr ^ mask, line.opcode, int'(line.txn));
          case_txn.push_back(line.txn);
          case_granted.push_back(1'b0);
          case_code.push_back('0);
          issued++;
        end
        "rsp": begin
          string key;
          key = case_key(line.core, line.addr ^ mask);
          while (!case_fresh_id.exists(key)) begin
            wait_cycles(1);
            offset++;
            if (offset > 2000) bench_fail($sformatf("%s: no snoop to answer", where));
          end
          cores.responses.push_back({case_fresh_id[key], line.code});
          case_fresh_id.delete(key);
        end
        "held": if (case_granted[line.request]) bench_fail($sformatf("%s: grant already left", where));
      endcase
    end
    wait_cycles(200);

    // expectations
    foreach (case_lines[i]) begin
      case_line_t line;
      bit found;
      line = case_lines[i];
      where = $sformatf("%s line %0d (%s) round %0d shift %0d", file, i, line.kind, mask[39:36], shift);
      if (line.kind == "gnt") begin
        if (!case_granted[line.request]) bench_fail($sformatf("%s: no grant", where));
        if (case_code[line.request] != line.code)
          bench_fail($sformatf("%s: granted %s, expected %s", where, code_name(case_code[line.request]),
                               code_name(line.code)));
      end
      if (line.kind == "snp") begin
        found = 1'b0;
        foreach (case_snoop_line[k]) begin
          if (found || k inside {snoops_used}) continue;
          if (case_snoop_line[k][39:4] == (line.addr[39:4] ^ mask[39:4]) && case_snoop_target[k][line.core] &&
              case_snoop_opcode[k] == line.snoop_opcode) begin
            found = 1'b1;
            snoops_used.push_back(k);
          end
        end
        if (!found) bench_fail($sformatf("%s: snoop not sent", where));
      end
    end
    case_active = 1'b0;
    for (int c = 0; c < NUM_CORES; c++) cores.scripted[c] = 1'b0;

    // answers still due are discarded with the directory
    core_reset(8);
    wait_configured(file);
    if (restore) begin
      apb_write(REG_CTRL, 32'h1);
      apb_write(REG_THRESHOLD, 32'h2);
      apb_write(REG_MIG_MASK, 32'hffff);
    end
  endtask

  task automatic run_replay();
    string name;
    int file;
    int count;
    if ($value$plusargs("case=%s", name)) begin
      if (name.substr(name.len() - 4, name.len() - 1) == ".txt") run_case(name);
      else run_sequence(name, 1);
      return;
    end
    file = $fopen(source_path("tests/cases/replay.lst"), "r");
    if (file == 0) bench_fail("tests/cases/replay.lst missing");
    count = 0;
    while ($fscanf(file, "%s", name) == 1) begin
      if (name.substr(name.len() - 4, name.len() - 1) == ".txt") run_case({"tests/cases/", name});
      else run_sequence({"tests/cases/", name}, 1);
      count++;
    end
    $fclose(file);
    if (count == 0) bench_fail("replay list is empty");
  endtask

endmodule

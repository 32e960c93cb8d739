module sf_bank #(
  parameter int BANK = 0,
  parameter int NUM_BANKS = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        cfg_mig_en,
  input  logic        cfg_par_inject,
  input  logic        cfg_pat_inject,
  input  logic [1:0]  cfg_threshold,
  input  logic [15:0] cfg_mig_mask,

  input  logic        push_valid,
  input  logic [63:0] push_data,
  output logic        queue_credit,

  output logic        gnt_valid,
  output logic [15:0] gnt_data,
  input  logic        gnt_credit,

  output logic        snp_valid,
  output logic [39:0] snp_addr,
  output logic [1:0]  snp_opcode,
  output logic [15:0] snp_target,
  output logic [11:0] snp_id,
  input  logic        snp_credit,

  input  logic        rsp_valid,
  input  logic [2:0]  rsp_entry,
  input  logic [3:0]  rsp_code,
  output logic [7:0]  entry_live,
  output logic [7:0]  entry_last,

  output logic        ev_error,
  output logic        ev_retry,
  output logic        ev_migratory,
  output logic        ev_demote,
  output logic        ev_promote,
  output logic        ev_tag_parity,
  output logic        ev_pattern_parity
);

  localparam logic [2:0] BANK_ID = 3'(BANK);

  logic         bank_clk;
  logic         bank_enable;
  logic         result_clk;
  logic         result_enable;
  logic         result_pending;

  logic         head_valid;
  logic [63:0]  head_data;
  logic [7:0]   stored_opcode;
  logic [7:0]   stored_set;
  logic         queue_empty;
  logic         occupied;
  logic [7:0]   head_opcode;
  logic         head_lookup;
  logic         head_snoops;

  logic [1:0]   grant_credits;
  logic [1:0]   snoop_credits;
  logic         credits_out;
  logic [1:0]   grant_kept;
  logic [1:0]   snoop_kept;
  logic         grant_ok;
  logic         release_fire;
  logic         issue_pattern;
  logic         issue_request;
  logic         issue;
  logic         reserve;
  logic [7:0]   read_set;

  logic         free_valid;
  logic [2:0]   free_entry;
  logic         check_hit;
  logic         release_valid;
  logic [15:0]  release_grant;
  logic         op_valid;
  logic [35:0]  op_line;
  logic [2:0]   op_way;
  logic         op_promote;
  logic         work_due;

  logic         cmp_valid;
  logic         cmp_access;
  logic         cmp_pattern;
  logic         cmp_promote;
  logic [2:0]   cmp_way;
  logic [7:0]   cmp_opcode;
  logic         cmp_pair;
  logic [7:0]   cmp_forward_tag;
  logic [7:0]   cmp_forward_sharer;
  logic         next_pair;
  logic [3:0]   cmp_core;
  logic [11:0]  cmp_txn;
  logic [39:0]  cmp_line;
  logic         cmp_reserved;
  logic [2:0]   cmp_entry;
  logic         cmp_set_valid;

  logic [255:0] tag_rdata;
  logic [127:0] sharer_rdata;
  logic [63:0]  pattern_rdata;
  logic         mark_clk;
  logic [255:0] set_valid;
  logic [15:0]  read_group;
  logic [15:0]  cmp_group;
  logic         mark;
  logic [7:0]   mark_set;
  logic         pattern_bad;
  logic [255:0] read_tag_word;
  logic [127:0] read_sharer_word;
  logic [63:0]  read_pattern_word;
  logic [7:0]   read_hit;
  logic [7:0]   raw_hit;
  logic [7:0]   raw_parity_error;
  logic         same_tag;
  logic [7:0]   read_parity_error;

  logic         upd_valid;
  logic         upd_pattern;
  logic         upd_promote;
  logic [2:0]   upd_way;
  logic         upd_read_shared;
  logic         upd_read_unique;
  logic         upd_clean_unique;
  logic         upd_evict;
  logic [3:0]   upd_core;
  logic [15:0]  upd_core_bit;
  logic         upd_mig_allowed;
  logic [1:0]   upd_threshold;
  logic         upd_par_inject;
  logic         upd_pat_inject;
  logic [11:0]  upd_txn;
  logic [39:0]  upd_line;
  logic         upd_reserved;
  logic [2:0]   upd_entry;
  logic         upd_pending;
  logic         upd_set_valid;
  logic         upd_pattern_bad;
  logic         upd_tag_parity;

  logic [255:0] tag_word;
  logic [127:0] sharer_word;
  logic [63:0]  pattern_word;
  logic         pattern_forwarded;
  logic [7:0]   hit;
  logic         parity_error;
  logic         pair_pending;
  logic         pair_wrote;
  logic [7:0]   victim;
  logic [7:0]   victim_select;
  logic [7:0]   sharer_any;

  logic [7:0]   way_select;
  logic [2:0]   way;
  logic         touch;
  logic         allocate;
  logic         raise;
  logic         lower;
  logic         way_migratory;
  logic [3:0]   way_last_accessor;
  logic [255:0] new_tag_word;
  logic [127:0] new_sharer_word;
  logic [63:0]  new_pattern_word;
  logic         sharer_update;
  logic         new_sharers_any;
  logic         tag_write;
  logic         sharer_write;
  logic         pattern_write;
  logic         grant_valid;
  logic [3:0]   grant_code;
  logic         refund_grant;
  logic         refund_snoop;
  logic         snoop_valid;
  logic [1:0]   snoop_opcode;
  logic [15:0]  snoop_target;
  logic [39:0]  snoop_line;
  logic         fill;
  logic [35:0]  fill_line;
  logic [4:0]   snoop_count;
  logic         fill_held;
  logic         fill_tracked;
  logic         event_error;
  logic         event_retry;
  logic         event_migratory;
  logic         event_tag_parity;
  logic         event_demote;
  logic         event_promote;
  logic         changed;
  logic         holds;
  logic         made_pending;
  logic         evicted;
  logic         tag_bad;

  logic         tag_we;
  logic         sharer_we;
  logic         pattern_we;
  logic         tag_ce;
  logic         sharer_ce;
  logic         pattern_ce;
  logic         wrote;
  logic [7:0]   address;
  logic [63:0]  pattern_wdata;

  // bank clock
  // The snoop register counts into the victim buffer in the cycle after UPD, so it keeps the gate
  // open. Results and credits need no other flop of the bank, and have a gate of their own.
  assign bank_enable = push_valid || occupied || cmp_valid || upd_valid || snp_valid || work_due
                     || rsp_valid || !rst_n;

  sf_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (bank_enable),
    .test_enable (scan_en),
    .gated_clk   (bank_clk)
  );

  // result clock, open from issue to the last credit
  // The outputs return credits in the cycle of their arbitration, too late for the gate's enable,
  // so the gate stays open while either count is short.
  assign credits_out = grant_credits != 2'd2 || snoop_credits != 2'd2;
  assign result_enable = issue || cmp_valid || upd_valid || queue_credit || result_pending || release_fire
                       || credits_out || mark || !rst_n;

  sf_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (result_enable),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  // queue
  sf_bank_queue u_queue (
    .clk           (bank_clk),
    .rst_n         (rst_n),
    .push_valid    (push_valid),
    .push_data     (push_data),
    .pop           (issue_request),
    .head_valid    (head_valid),
    .head_data     (head_data),
    .stored_opcode (stored_opcode),
    .stored_set    (stored_set),
    .empty         (queue_empty),
    .occupied      (occupied)
  );

  // the arriving and the stored head are decoded side by side, so that the empty flag selects late
  function automatic logic is_lookup(input logic [7:0] opcode);
    return opcode >= 8'h01 && opcode <= 8'h05;
  endfunction

  function automatic logic may_snoop(input logic [7:0] opcode);
    return opcode >= 8'h01 && opcode <= 8'h03;
  endfunction

  assign head_opcode = head_data[47:40];
  assign head_lookup = queue_empty ? is_lookup(push_data[47:40]) : is_lookup(stored_opcode);
  assign head_snoops = queue_empty ? may_snoop(push_data[47:40]) : may_snoop(stored_opcode);

  // issue, slot rule and credits
  // reset stays out of issue, because its net is late. every source of work is cleared at the
  // first edge of reset, and a read at that edge is harmless.
  assign release_fire = !upd_valid && release_valid && grant_credits != 2'd0;
  assign grant_ok = grant_credits == 2'd2 || (grant_credits == 2'd1 && !release_fire);
  assign issue_pattern = !upd_valid && op_valid;
  assign issue_request = !upd_valid && !op_valid && head_valid && grant_ok
                       && (!head_snoops || snoop_credits != 2'd0);
  assign issue = issue_pattern || issue_request;
  assign reserve = issue_request && head_snoops && free_valid;
  assign read_set = op_valid ? op_line[7:0] : head_data[11:4];

  // A returning credit arrives late from the output units, so it only selects between two counts.
  assign grant_kept = grant_credits + 2'(upd_valid && refund_grant) - 2'(issue_request) - 2'(release_fire);
  assign snoop_kept = snoop_credits + 2'(upd_valid && refund_snoop) - 2'(issue_request && head_snoops);

  always_ff @(posedge result_clk) begin
    if (!rst_n) begin
      grant_credits <= 2'd2;
      snoop_credits <= 2'd2;
    end else begin
      grant_credits <= gnt_credit ? grant_kept + 2'd1 : grant_kept;
      snoop_credits <= snp_credit ? snoop_kept + 2'd1 : snoop_kept;
    end
  end

  // victim buffer
  sf_victim_buffer u_victim_buffer (
    .clk           (bank_clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .reserve       (reserve),
    .free_valid    (free_valid),
    .free_entry    (free_entry),
    .check_line    (cmp_line[39:4]),
    .check_hit     (check_hit),
    .settle        (upd_valid && upd_reserved),
    .fill          (upd_valid && fill),
    .fill_entry    (upd_entry),
    .fill_line     (fill_line),
    .fill_held     (fill_held),
    .fill_grant    ({upd_txn, grant_code}),
    .fill_tracked  (fill_tracked),
    .fill_way      (way),
    .count_valid   (snp_valid),
    .count_entry   (snp_id[2:0]),
    .count_due     (snoop_count),
    .rsp_valid     (rsp_valid),
    .rsp_entry     (rsp_entry),
    .rsp_code      (rsp_code),
    .release_valid (release_valid),
    .release_grant (release_grant),
    .release_take  (release_fire),
    .op_valid      (op_valid),
    .op_line       (op_line),
    .op_way        (op_way),
    .op_promote    (op_promote),
    .op_take       (issue_pattern),
    .entry_live    (entry_live),
    .entry_last    (entry_last),
    .work_due      (work_due)
  );

  // rd to cmp
  always_ff @(posedge result_clk) begin
    if (!rst_n) begin
      cmp_valid <= 1'b0;
    end else begin
      cmp_valid <= issue;
    end
  end

  always_ff @(posedge bank_clk) begin
    if (issue) begin
      cmp_access <= issue_pattern || head_lookup;
      cmp_pattern <= issue_pattern;
      cmp_promote <= op_promote;
      cmp_way <= op_way;
      cmp_opcode <= issue_pattern ? 8'h00 : head_opcode;
      cmp_core <= head_data[51:48];
      cmp_txn <= head_data[63:52];
      cmp_line <= issue_pattern ? {op_line, 4'h0} : head_data[39:0];
      cmp_reserved <= reserve;
      cmp_entry <= free_entry;
      cmp_group <= read_group;
      cmp_pair <= next_pair;
      cmp_forward_tag <= {8{next_pair && cmp_access}};
      cmp_forward_sharer <= {8{next_pair && cmp_access && !cmp_pattern}};
    end
  end

  // the op now in cmp will be the first of a pair with the op issued now. a word is forwarded
  // only if that op read it. the flags are copied per way to split the load of the word selects.
  always_comb begin
    if (op_valid) begin
      next_pair = op_line[7:0] == cmp_line[11:4];
    end else if (queue_empty) begin
      next_pair = push_data[11:4] == cmp_line[11:4];
    end else begin
      next_pair = stored_set == cmp_line[11:4];
    end
    next_pair = next_pair && cmp_valid;
  end

  // memories
  assign tag_we = upd_valid && tag_write;
  assign sharer_we = upd_valid && sharer_write;
  assign pattern_we = upd_valid && pattern_write;
  assign wrote = tag_we || sharer_we || pattern_we;
  assign address = upd_valid ? upd_line[11:4] : read_set;

  // The valid flops power up at any value and reset clears them only at its first edge, so the
  // enables are held low in reset, to keep that edge from reading or writing a macro.
  assign tag_ce = rst_n && (issue_pattern || (issue_request && head_lookup) || tag_we);
  assign sharer_ce = rst_n && ((issue_request && head_lookup) || sharer_we);
  assign pattern_ce = rst_n && (issue_pattern || (issue_request && head_lookup) || pattern_we);

  sf_sram_tag u_sram_tag (
    .clk   (bank_clk),
    .ce    (tag_ce),
    .we    (tag_we),
    .addr  (address),
    .wdata (new_tag_word),
    .rdata (tag_rdata)
  );

  sf_sram_sharer u_sram_sharer (
    .clk   (bank_clk),
    .ce    (sharer_ce),
    .we    (sharer_we),
    .addr  (address),
    .wdata (new_sharer_word),
    .rdata (sharer_rdata)
  );

  // Injected pattern parity is flipped at the macro only. The forwarded word keeps its true
  // parity, because the next op's incremental parity would otherwise cancel the flip.
  assign pattern_wdata = {new_pattern_word[63] ^ upd_pat_inject, new_pattern_word[62:0]};

  sf_sram_pattern u_sram_pattern (
    .clk   (bank_clk),
    .ce    (pattern_ce),
    .we    (pattern_we),
    .addr  (address),
    .wdata (pattern_wdata),
    .rdata (pattern_rdata)
  );

  // set-valid vector, marked one cycle after the write-back to keep it off the upd path
  always_ff @(posedge result_clk) begin
    if (!rst_n) begin
      mark <= 1'b0;
    end else begin
      mark <= wrote;
    end
  end

  always_ff @(posedge bank_clk) begin
    if (wrote) begin
      mark_set <= upd_line[11:4];
    end
  end

  // The vector has its own gate, open on a mark and in reset, so an edge outside reset always
  // marks a set.
  sf_clock_gate u_mark_gate (
    .clk         (result_clk),
    .enable      (mark || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (mark_clk)
  );

  always_ff @(posedge mark_clk) begin
    if (!rst_n) begin
      set_valid <= '0;
    end else begin
      set_valid <= set_valid | (256'b1 << mark_set);
    end
  end

  // Looked up in two steps, a group of 16 sets in rd and the set in cmp. The rd step needs a
  // bypass for the late mark only, because no write-back falls in the rd cycle.
  // a pattern op comes from a hit, and its set is always valid.
  function automatic logic [15:0] set_group(input logic [3:0] group);
    logic [15:0] result;
    result = set_valid[16*group +: 16];
    if (mark && mark_set[7:4] == group) begin
      result[mark_set[3:0]] = 1'b1;
    end
    return result;
  endfunction

  always_comb begin
    if (op_valid) begin
      read_group = set_group(op_line[7:4]);
    end else if (queue_empty) begin
      read_group = set_group(push_data[11:8]);
    end else begin
      read_group = set_group(stored_set[7:4]);
    end
  end

  assign cmp_set_valid = cmp_pattern || cmp_group[cmp_line[7:4]];

  // a set never written reads as zeros, and a bad pattern word as zero fields
  assign pattern_bad = cmp_access && cmp_set_valid && ^pattern_rdata;
  assign read_tag_word = tag_rdata & {256{cmp_set_valid}};
  assign read_sharer_word = sharer_rdata & {128{cmp_set_valid}};
  assign read_pattern_word = pattern_rdata & {64{cmp_set_valid && !pattern_bad}};

  // the compare takes the raw word, since a cleared set only has to clear its results
  sf_tag_match u_tag_match (
    .tag_word     (tag_rdata),
    .tag          (cmp_line[39:12]),
    .hit          (raw_hit),
    .parity_error (raw_parity_error)
  );

  assign read_hit = raw_hit & {8{cmp_set_valid}};
  assign read_parity_error = raw_parity_error & {8{cmp_set_valid}};

  assign same_tag = upd_line[39:12] == cmp_line[39:12];

  // cmp to upd
  always_ff @(posedge result_clk) begin
    if (!rst_n) begin
      upd_valid <= 1'b0;
    end else begin
      upd_valid <= cmp_valid;
    end
  end

  always_ff @(posedge bank_clk) begin
    if (cmp_valid) begin
      upd_pattern <= cmp_pattern;
      upd_promote <= cmp_promote;
      upd_way <= cmp_way;
      upd_read_shared <= cmp_opcode == 8'h01;
      upd_read_unique <= cmp_opcode == 8'h02;
      upd_clean_unique <= cmp_opcode == 8'h03;
      upd_evict <= cmp_opcode == 8'h04 || cmp_opcode == 8'h05;
      upd_core <= cmp_core;
      upd_core_bit <= 16'b1 << cmp_core;
      upd_mig_allowed <= cfg_mig_en & cfg_mig_mask[cmp_core];
      upd_threshold <= cfg_threshold;
      upd_par_inject <= cfg_par_inject;
      upd_pat_inject <= cfg_pat_inject;
      upd_txn <= cmp_txn;
      upd_line <= cmp_line;
      upd_reserved <= cmp_reserved;
      upd_entry <= cmp_entry;
      upd_pending <= check_hit;
      upd_set_valid <= cmp_set_valid;
      upd_pattern_bad <= pattern_bad;
      upd_tag_parity <= ^cmp_line[39:12];
    end
  end

  // upd
  sf_hazard u_hazard (
    .clk               (bank_clk),
    .scan_en           (scan_en),
    .capture           (cmp_valid),
    .new_tag_word      (new_tag_word),
    .new_sharer_word   (new_sharer_word),
    .new_pattern_word  (new_pattern_word),
    .new_way_select    (way_select),
    .new_way           (way),
    .new_changed       (changed),
    .new_holds         (holds),
    .new_pending       (made_pending),
    .new_evicted       (evicted),
    .new_wrote         (wrote),
    .new_tag_written   (tag_write),
    .new_tag_bad       (tag_bad),
    .new_sharer_update (sharer_update),
    .new_sharers_any   (new_sharers_any),
    .new_touch         (touch),
    .pair              (cmp_pair),
    .forward_tag       (cmp_forward_tag),
    .forward_sharer    (cmp_forward_sharer),
    .same_tag          (same_tag),
    .read_tag_word     (read_tag_word),
    .read_sharer_word  (read_sharer_word),
    .read_pattern_word (read_pattern_word),
    .read_hit          (read_hit),
    .read_parity_error (read_parity_error),
    .tag_word          (tag_word),
    .sharer_word       (sharer_word),
    .pattern_word      (pattern_word),
    .pattern_forwarded (pattern_forwarded),
    .hit               (hit),
    .parity_error      (parity_error),
    .pending           (pair_pending),
    .wrote             (pair_wrote),
    .victim            (victim),
    .victim_select     (victim_select),
    .sharer_any        (sharer_any)
  );

  sf_bank_update u_update (
    .is_pattern        (upd_pattern),
    .promote           (upd_promote),
    .pattern_way       (upd_way),
    .read_shared       (upd_read_shared),
    .read_unique       (upd_read_unique),
    .clean_unique      (upd_clean_unique),
    .evict             (upd_evict),
    .core              (upd_core),
    .core_bit          (upd_core_bit),
    .line              (upd_line),
    .tag_parity        (upd_tag_parity),
    .reserved          (upd_reserved),
    .set_valid         (upd_set_valid || pair_wrote),
    .cfg_mig_en        (upd_mig_allowed),
    .cfg_par_inject    (upd_par_inject),
    .tag_word          (tag_word),
    .sharer_word       (sharer_word),
    .victim            (victim),
    .victim_select     (victim_select),
    .sharer_any        (sharer_any),
    .hit               (hit),
    .parity_error      (parity_error),
    .pending           (upd_pending || pair_pending),
    .way_migratory     (way_migratory),
    .way_last_accessor (way_last_accessor),
    .way_select        (way_select),
    .way               (way),
    .touch             (touch),
    .allocate          (allocate),
    .raise             (raise),
    .lower             (lower),
    .new_tag_word      (new_tag_word),
    .new_sharer_word   (new_sharer_word),
    .sharer_update     (sharer_update),
    .new_sharers_any   (new_sharers_any),
    .tag_write         (tag_write),
    .sharer_write      (sharer_write),
    .pattern_write     (pattern_write),
    .grant_valid       (grant_valid),
    .grant_code        (grant_code),
    .refund_grant      (refund_grant),
    .refund_snoop      (refund_snoop),
    .snoop_valid       (snoop_valid),
    .snoop_opcode      (snoop_opcode),
    .snoop_target      (snoop_target),
    .snoop_line        (snoop_line),
    .fill              (fill),
    .fill_line         (fill_line),
    .fill_held         (fill_held),
    .fill_tracked      (fill_tracked),
    .event_error       (event_error),
    .event_retry       (event_retry),
    .event_migratory   (event_migratory),
    .event_tag_parity  (event_tag_parity),
    .event_demote      (event_demote),
    .event_promote     (event_promote),
    .changed           (changed),
    .holds             (holds),
    .made_pending      (made_pending),
    .evicted           (evicted),
    .tag_bad           (tag_bad)
  );

  sf_migratory u_migratory (
    .pattern_word      (pattern_word),
    .hit               (hit),
    .way_select        (way_select),
    .way               (way),
    .core              (upd_core),
    .threshold         (upd_threshold),
    .touch             (touch),
    .allocate          (allocate),
    .raise             (raise),
    .lower             (lower),
    .way_migratory     (way_migratory),
    .way_last_accessor (way_last_accessor),
    .new_pattern_word  (new_pattern_word)
  );

  // bank results
  always_ff @(posedge result_clk) begin
    if (!rst_n) begin
      result_pending <= 1'b0;
      queue_credit <= 1'b0;
      gnt_valid <= 1'b0;
      snp_valid <= 1'b0;
      ev_error <= 1'b0;
      ev_retry <= 1'b0;
      ev_migratory <= 1'b0;
      ev_demote <= 1'b0;
      ev_promote <= 1'b0;
      ev_tag_parity <= 1'b0;
      ev_pattern_parity <= 1'b0;
    end else begin
      result_pending <= upd_valid || release_fire;
      queue_credit <= issue_request;
      gnt_valid <= (upd_valid && grant_valid) || release_fire;
      snp_valid <= upd_valid && snoop_valid;
      ev_error <= upd_valid && event_error;
      ev_retry <= upd_valid && event_retry;
      ev_migratory <= upd_valid && event_migratory;
      ev_demote <= upd_valid && event_demote;
      ev_promote <= upd_valid && event_promote;
      ev_tag_parity <= upd_valid && event_tag_parity;
      ev_pattern_parity <= upd_valid && upd_pattern_bad && !pattern_forwarded;
    end
  end

  always_ff @(posedge bank_clk) begin
    if (upd_valid && grant_valid) begin
      gnt_data <= {upd_txn, grant_code};
    end else if (release_fire) begin
      gnt_data <= release_grant;
    end
  end

  always_ff @(posedge bank_clk) begin
    if (upd_valid && snoop_valid) begin
      snp_addr <= snoop_line;
      snp_opcode <= snoop_opcode;
      snp_target <= snoop_target;
      snp_id <= {6'b0, BANK_ID, upd_entry};
    end
  end

  // responses due, one for each target
  always_comb begin
    snoop_count = 5'd0;
    for (int index = 0; index < 16; index++) begin
      snoop_count = snoop_count + 5'(snp_target[index]);
    end
  end

endmodule

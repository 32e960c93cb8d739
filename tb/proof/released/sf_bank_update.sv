module sf_bank_update_released (
  input  logic         is_pattern,
  input  logic         promote,
  input  logic [2:0]   pattern_way,
  input  logic         read_shared,
  input  logic         read_unique,
  input  logic         clean_unique,
  input  logic         evict,
  input  logic [3:0]   core,
  input  logic [15:0]  core_bit,
  input  logic [39:0]  line,
  input  logic         tag_parity,
  input  logic         reserved,
  input  logic         set_valid,
  input  logic         cfg_mig_en,
  input  logic         cfg_par_inject,

  input  logic [255:0] tag_word,
  input  logic [127:0] sharer_word,
  input  logic [7:0]   victim,
  input  logic [7:0]   victim_select,
  input  logic [7:0]   sharer_any,
  input  logic [7:0]   hit,
  input  logic         parity_error,
  input  logic         pending,
  input  logic         way_migratory,
  input  logic [3:0]   way_last_accessor,

  output logic [7:0]   way_select,
  output logic [2:0]   way,
  output logic         touch,
  output logic         allocate,
  output logic         raise,
  output logic         lower,

  output logic [255:0] new_tag_word,
  output logic [127:0] new_sharer_word,
  output logic         sharer_update,
  output logic         new_sharers_any,
  output logic         tag_write,
  output logic         sharer_write,
  output logic         pattern_write,

  output logic         grant_valid,
  output logic [3:0]   grant_code,
  output logic         refund_grant,
  output logic         refund_snoop,

  output logic         snoop_valid,
  output logic [1:0]   snoop_opcode,
  output logic [15:0]  snoop_target,
  output logic [39:0]  snoop_line,

  output logic         fill,
  output logic [35:0]  fill_line,
  output logic         fill_held,
  output logic         fill_tracked,

  output logic         event_error,
  output logic         event_retry,
  output logic         event_migratory,
  output logic         event_tag_parity,
  output logic         event_demote,
  output logic         event_promote,

  output logic         changed,
  output logic         holds,
  output logic         made_pending,
  output logic         evicted,
  output logic         tag_bad
);

  localparam logic [2:0] INVALID = 3'd0;
  localparam logic [2:0] SHARED = 3'd1;
  localparam logic [2:0] SHARED_AFTER_WRITE = 3'd2;
  localparam logic [2:0] EXCLUSIVE = 3'd3;
  localparam logic [2:0] MODIFIED = 3'd4;
  localparam logic [2:0] MIGRATORY_EXCLUSIVE = 3'd5;

  localparam logic [3:0] GRANT_SHARED = 4'h1;
  localparam logic [3:0] GRANT_EXCLUSIVE = 4'h2;
  localparam logic [3:0] GRANT_MIGRATORY = 4'h3;
  localparam logic [3:0] GRANT_ACK = 4'h4;
  localparam logic [3:0] GRANT_RETRY = 4'h5;
  localparam logic [3:0] GRANT_ERROR = 4'hF;

  localparam logic [1:0] SNP_SHARED = 2'd0;
  localparam logic [1:0] SNP_INVALID = 2'd1;
  localparam logic [1:0] SNP_BACK_INV = 2'd2;

  logic        reads;
  logic        request;
  logic        bad_opcode;

  logic [7:0]  invalid;
  logic [7:0]  first_invalid;
  logic        any_invalid;
  logic        hit_any;

  logic [2:0]  hit_state;
  logic [15:0] hit_sharers;
  logic [27:0] victim_tag;
  logic [15:0] victim_sharers;
  logic [15:0] others;
  logic        others_any;
  logic        holder;

  logic        miss;
  logic        back_invalidate;
  logic        shared_hit;
  logic        exclusive_hit;
  logic        modified_hit;
  logic        predicted;
  logic        unique_hit;
  logic        snoop_hit;
  logic        evict_hit;
  logic        detect;
  logic        needs_entry;
  logic        error;
  logic        retry;
  logic        normal;
  logic        match;

  logic        state_change;
  logic [2:0]  new_state;
  logic [15:0] new_sharers;
  logic [31:0] new_entry;
  logic        tag_change;
  logic        sharer_change;
  logic        force_write;

  // request decode
  assign reads = read_shared || read_unique || clean_unique;
  assign request = !is_pattern;
  assign bad_opcode = request && !reads && !evict;

  // way choice
  always_comb begin
    for (int index = 0; index < 8; index++) begin
      invalid[index] = tag_word[32*index+28 +: 3] == INVALID;
    end
  end

  always_comb begin
    first_invalid = 8'd0;
    for (int index = 7; index >= 0; index--) begin
      if (invalid[index]) begin
        first_invalid = 8'b1 << index;
      end
    end
  end

  assign hit_any = |hit;
  assign any_invalid = |invalid;

  always_comb begin
    if (is_pattern) begin
      way_select = 8'b1 << pattern_way;
    end else if (hit_any) begin
      way_select = hit;
    end else if (any_invalid) begin
      way_select = first_invalid;
    end else begin
      way_select = victim_select;
    end
  end

  always_comb begin
    way = 3'd0;
    for (int index = 0; index < 8; index++) begin
      way = way | (3'(index) & {3{way_select[index]}});
    end
  end

  // hit way and plru victim, selected apart to keep the way choice off the decision path
  always_comb begin
    hit_state = 3'd0;
    hit_sharers = 16'd0;
    victim_tag = 28'd0;
    victim_sharers = 16'd0;
    for (int index = 0; index < 8; index++) begin
      hit_state = hit_state | (tag_word[32*index+28 +: 3] & {3{hit[index]}});
      hit_sharers = hit_sharers | (sharer_word[16*index +: 16] & {16{hit[index]}});
      victim_tag = victim_tag | (tag_word[32*index +: 28] & {28{victim[index]}});
      victim_sharers = victim_sharers | (sharer_word[16*index +: 16] & {16{victim[index]}});
    end
  end

  assign others = hit_sharers & ~core_bit;
  assign others_any = |others;
  assign holder = |(hit_sharers & core_bit);

  // directory rules
  assign miss = reads && !hit_any;
  assign back_invalidate = miss && !any_invalid && |(victim_select & sharer_any);
  assign shared_hit = read_shared && hit_any && others_any && (hit_state == SHARED || hit_state == SHARED_AFTER_WRITE);
  assign exclusive_hit = read_shared && hit_any && others_any && hit_state == EXCLUSIVE;
  assign modified_hit = read_shared && hit_any && others_any && !shared_hit && !exclusive_hit;
  assign predicted = modified_hit && way_migratory && cfg_mig_en;
  assign unique_hit = (read_unique || clean_unique) && hit_any;
  assign snoop_hit = exclusive_hit || modified_hit || (unique_hit && others_any);
  assign evict_hit = evict && hit_any && holder;
  assign detect = clean_unique && hit_any && holder && hit_state == SHARED_AFTER_WRITE && way_last_accessor == core;
  assign needs_entry = snoop_hit || back_invalidate;

  assign error = bad_opcode || (request && parity_error);
  assign retry = request && !error && (pending || (needs_entry && !reserved));
  assign normal = request && !error && !retry;
  assign match = is_pattern && hit[pattern_way] && !parity_error;

  always_comb begin
    new_state = hit_state;
    new_sharers = hit_sharers;
    if (miss) begin
      new_state = read_shared ? EXCLUSIVE : MODIFIED;
      new_sharers = core_bit;
    end else if (read_shared && hit_any && !others_any) begin
      new_state = EXCLUSIVE;
      new_sharers = core_bit;
    end else if (shared_hit) begin
      new_sharers = hit_sharers | core_bit;
    end else if (exclusive_hit) begin
      new_state = SHARED;
      new_sharers = hit_sharers | core_bit;
    end else if (predicted) begin
      new_state = MIGRATORY_EXCLUSIVE;
      new_sharers = core_bit;
    end else if (modified_hit) begin
      new_state = SHARED_AFTER_WRITE;
      new_sharers = hit_sharers | core_bit;
    end else if (unique_hit) begin
      new_state = MODIFIED;
      new_sharers = core_bit;
    end else if (evict_hit) begin
      new_state = others_any ? hit_state : INVALID;
      new_sharers = others;
    end
  end

  always_comb begin
    if (error) begin
      grant_code = GRANT_ERROR;
    end else if (retry) begin
      grant_code = GRANT_RETRY;
    end else if (evict) begin
      grant_code = GRANT_ACK;
    end else if (predicted) begin
      grant_code = GRANT_MIGRATORY;
    end else if (shared_hit || exclusive_hit || modified_hit) begin
      grant_code = GRANT_SHARED;
    end else begin
      grant_code = GRANT_EXCLUSIVE;
    end
  end

  // word updates
  // changes spelt out per rule rather than compared, for the enable timing
  assign state_change = miss
                      || (read_shared && hit_any && !others_any && hit_state != EXCLUSIVE)
                      || exclusive_hit
                      || (predicted && hit_state != MIGRATORY_EXCLUSIVE)
                      || (modified_hit && !predicted)
                      || (unique_hit && hit_state != MODIFIED)
                      || (evict_hit && !others_any);
  assign tag_change = normal && state_change;
  assign sharer_change = normal && ((miss && (any_invalid || victim_sharers != core_bit))
                                    || evict_hit
                                    || (reads && hit_any && (!holder || predicted || (unique_hit && others_any))));
  assign force_write = !set_valid && (tag_change || sharer_change || normal && reads || match);

  assign new_entry[27:0] = line[39:12];
  assign new_entry[30:28] = new_state;
  assign new_entry[31] = tag_parity ^ (^new_state) ^ cfg_par_inject;

  always_comb begin
    for (int index = 0; index < 8; index++) begin
      new_tag_word[32*index +: 32] = way_select[index] && tag_change ? new_entry : tag_word[32*index +: 32];
      new_sharer_word[16*index +: 16] = way_select[index] && sharer_update ? new_sharers : sharer_word[16*index +: 16];
    end
  end

  // an Evict that misses selects a way it must leave alone, also in the forwarded word
  assign sharer_update = normal && (reads || evict_hit);
  assign new_sharers_any = !evict_hit || others_any;

  assign tag_write = tag_change || force_write;
  assign sharer_write = sharer_change || force_write;
  assign pattern_write = (normal && reads) || match || force_write;

  assign touch = normal && reads;
  assign allocate = normal && miss;
  assign raise = (normal && detect) || (match && promote);
  assign lower = match && !promote;

  // grant, snoop and victim buffer entry
  assign grant_valid = request && !(normal && snoop_hit);
  assign refund_grant = normal && snoop_hit;
  assign refund_snoop = reads && !(normal && needs_entry);

  assign snoop_valid = normal && needs_entry;
  assign snoop_target = back_invalidate ? victim_sharers : others;
  assign snoop_line = back_invalidate ? {victim_tag, line[11:0]} : line;

  always_comb begin
    if (back_invalidate) begin
      snoop_opcode = SNP_BACK_INV;
    end else if (exclusive_hit || (modified_hit && !predicted)) begin
      snoop_opcode = SNP_SHARED;
    end else begin
      snoop_opcode = SNP_INVALID;
    end
  end

  assign fill = normal && needs_entry;
  assign fill_line = snoop_line[39:4];
  assign fill_held = snoop_hit;
  assign fill_tracked = snoop_hit && hit_state == MIGRATORY_EXCLUSIVE;

  // counter events
  assign event_error = error;
  assign event_retry = retry;
  assign event_migratory = normal && predicted;
  assign event_tag_parity = request && !bad_opcode && parity_error;
  assign event_demote = is_pattern && !promote;
  assign event_promote = is_pattern && promote;

  // what the next same-set op must know
  assign changed = normal && (miss || (evict_hit && !others_any));
  assign holds = is_pattern ? match : !bad_opcode && ((normal && miss) || (hit_any && !changed));
  assign made_pending = normal && snoop_hit;
  assign evicted = normal && back_invalidate;
  assign tag_bad = tag_change && cfg_par_inject && new_state != INVALID;

endmodule

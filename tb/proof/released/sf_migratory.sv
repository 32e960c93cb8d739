module sf_migratory_released (
  input  logic [63:0] pattern_word,
  input  logic [7:0]  hit,
  input  logic [7:0]  way_select,
  input  logic [2:0]  way,
  input  logic [3:0]  core,
  input  logic [1:0]  threshold,
  input  logic        touch,
  input  logic        allocate,
  input  logic        raise,
  input  logic        lower,
  output logic        way_migratory,
  output logic [3:0]  way_last_accessor,
  output logic [63:0] new_pattern_word
);

  logic [6:0] hit_fields;
  logic [6:0] new_fields [8];
  logic [7:0] flipped;
  logic [6:0] old_plru;
  logic [6:0] new_plru;
  logic       new_parity;

  // fields of the hit way, which a request reads only on a hit
  always_comb begin
    hit_fields = 7'd0;
    for (int index = 0; index < 8; index++) begin
      hit_fields = hit_fields | (pattern_word[7*index +: 7] & {7{hit[index]}});
    end
  end

  assign way_migratory = hit_fields[6];
  assign way_last_accessor = hit_fields[3:0];

  function automatic logic [6:0] touched_plru(input logic [6:0] plru, input logic [2:0] touched);
    logic [6:0] result;
    result = plru;
    result[0] = !touched[2];
    if (touched[2]) begin
      result[2] = !touched[1];
      if (touched[1]) begin
        result[6] = !touched[0];
      end else begin
        result[5] = !touched[0];
      end
    end else begin
      result[1] = !touched[1];
      if (touched[1]) begin
        result[4] = !touched[0];
      end else begin
        result[3] = !touched[0];
      end
    end
    return result;
  endfunction

  // Every way computes its own update, and the way select only picks one at the end. The
  // select is one-hot, so the parity of the changed bits is an OR of the per-way flips, each
  // chosen from flips that are known before the decision.
  for (genvar index = 0; index < 8; index++) begin : g_way
    logic [6:0] fields;
    logic [1:0] confidence;
    logic [1:0] confidence_up;
    logic [1:0] confidence_down;
    logic [1:0] new_confidence;
    logic       new_migratory;
    logic       migratory_up;
    logic       migratory_down;
    logic       flip_allocate;
    logic       flip_raise;
    logic       flip_lower;
    logic       flip_touch;
    logic       flip_plru;
    logic       flip_fields;

    assign fields = pattern_word[7*index +: 7];
    assign confidence = fields[5:4];
    assign confidence_up = confidence == 2'd3 ? 2'd3 : confidence + 2'd1;
    assign confidence_down = confidence == 2'd0 ? 2'd0 : confidence - 2'd1;
    assign migratory_up = fields[6] || (threshold != 2'd0 && confidence_up >= threshold);
    assign migratory_down = fields[6] && confidence_down >= threshold;

    always_comb begin
      new_confidence = confidence;
      new_migratory = fields[6];
      if (allocate) begin
        new_confidence = 2'd0;
        new_migratory = 1'b0;
      end else if (raise) begin
        new_confidence = confidence_up;
        new_migratory = migratory_up;
      end else if (lower) begin
        new_confidence = confidence_down;
        new_migratory = migratory_down;
      end
    end

    assign new_fields[index][6] = new_migratory;
    assign new_fields[index][5:4] = new_confidence;
    assign new_fields[index][3:0] = touch || allocate ? core : fields[3:0];

    // parity flips
    assign flip_allocate = ^fields ^ ^core;
    assign flip_raise = ^fields[6:4] ^ migratory_up ^ ^confidence_up;
    assign flip_lower = ^fields[6:4] ^ migratory_down ^ ^confidence_down;
    assign flip_touch = ^fields[3:0] ^ ^core;
    assign flip_plru = ^(pattern_word[62:56] ^ touched_plru(pattern_word[62:56], 3'(index)));

    always_comb begin
      if (allocate) begin
        flip_fields = flip_allocate;
      end else begin
        flip_fields = (raise && flip_raise) ^ (lower && !raise && flip_lower) ^ (touch && flip_touch);
      end
    end

    assign flipped[index] = way_select[index] && (flip_fields ^ (touch && flip_plru));
  end

  // tree pseudo-LRU, each node points away from the way last touched
  assign old_plru = pattern_word[62:56];

  always_comb begin
    new_plru = old_plru;
    if (touch) begin
      new_plru[0] = !way[2];
      if (way[2]) begin
        new_plru[2] = !way[1];
        if (way[1]) begin
          new_plru[6] = !way[0];
        end else begin
          new_plru[5] = !way[0];
        end
      end else begin
        new_plru[1] = !way[1];
        if (way[1]) begin
          new_plru[4] = !way[0];
        end else begin
          new_plru[3] = !way[0];
        end
      end
    end
  end

  // parity follows the changed bits only
  assign new_parity = pattern_word[63] ^ (|flipped);

  always_comb begin
    for (int index = 0; index < 8; index++) begin
      new_pattern_word[7*index +: 7] = way_select[index] ? new_fields[index] : pattern_word[7*index +: 7];
    end
    new_pattern_word[62:56] = new_plru;
    new_pattern_word[63] = new_parity;
  end

endmodule

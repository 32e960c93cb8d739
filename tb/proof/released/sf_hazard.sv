module sf_hazard_released (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         capture,

  input  logic [255:0] new_tag_word,
  input  logic [127:0] new_sharer_word,
  input  logic [63:0]  new_pattern_word,
  input  logic [7:0]   new_way_select,
  input  logic [2:0]   new_way,
  input  logic         new_changed,
  input  logic         new_holds,
  input  logic         new_pending,
  input  logic         new_evicted,
  input  logic         new_wrote,
  input  logic         new_tag_written,
  input  logic         new_tag_bad,
  input  logic         new_sharer_update,
  input  logic         new_sharers_any,
  input  logic         new_touch,

  input  logic         pair,
  input  logic [7:0]   forward_tag,
  input  logic [7:0]   forward_sharer,
  input  logic         same_tag,
  input  logic [255:0] read_tag_word,
  input  logic [127:0] read_sharer_word,
  input  logic [63:0]  read_pattern_word,
  input  logic [7:0]   read_hit,
  input  logic [7:0]   read_parity_error,

  output logic [255:0] tag_word,
  output logic [127:0] sharer_word,
  output logic [63:0]  pattern_word,
  output logic         pattern_forwarded,
  output logic [7:0]   hit,
  output logic         parity_error,
  output logic         pending,
  output logic         wrote,
  output logic [7:0]   victim,
  output logic [7:0]   victim_select,
  output logic [7:0]   sharer_any
);

  logic       capture_clk;
  logic [7:0] way_onehot;
  logic [7:0] read_sharer_any;
  logic [7:0] new_sharer_any;
  logic [7:0] new_victim;

  function automatic logic [7:0] plru_victim(input logic [6:0] plru);
    logic [2:0] victim_way;
    victim_way[2] = plru[0];
    victim_way[1] = plru[0] ? plru[2] : plru[1];
    victim_way[0] = plru[0] ? (plru[2] ? plru[6] : plru[5]) : (plru[1] ? plru[4] : plru[3]);
    return 8'b1 << victim_way;
  endfunction

  // victim within one half of the tree, for a touch in the other half
  function automatic logic [7:0] half_victim(input logic [6:1] plru, input logic upper);
    logic [1:0] victim_way;
    victim_way[1] = upper ? plru[2] : plru[1];
    victim_way[0] = upper ? (plru[2] ? plru[6] : plru[5]) : (plru[1] ? plru[4] : plru[3]);
    return upper ? 8'b1 << {1'b1, victim_way} : 8'b1 << {1'b0, victim_way};
  endfunction

  assign way_onehot = 8'b1 << new_way;

  // a touch turns the root away from the touched way and leaves the other half as it was
  always_comb begin
    if (!new_touch) begin
      new_victim = plru_victim(pattern_word[62:56]);
    end else if (|new_way_select[7:4]) begin
      new_victim = half_victim(pattern_word[62:57], 1'b0);
    end else begin
      new_victim = half_victim(pattern_word[62:57], 1'b1);
    end
  end

  // sharer summary per way
  always_comb begin
    for (int index = 0; index < 8; index++) begin
      read_sharer_any[index] = |read_sharer_word[16*index +: 16];
      new_sharer_any[index] = new_way_select[index] && new_sharer_update ? new_sharers_any : sharer_any[index];
    end
  end

  // The registers load only when an op leaves CMP, because the words are read in UPD alone.
  // They share one gate, and synthesis adds none below it, so the loop from here back to here
  // stays on one branch of the bank's tree.
  sf_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  // The forward select sits ahead of this register, so the op in upd starts from flops and
  // the pattern loop runs from here through the write data back to here in one cycle.
  always_ff @(posedge capture_clk) begin
    for (int index = 0; index < 8; index++) begin
      tag_word[32*index +: 32] <= forward_tag[index] ? new_tag_word[32*index +: 32] : read_tag_word[32*index +: 32];
      sharer_word[16*index +: 16] <= forward_sharer[index] ? new_sharer_word[16*index +: 16] : read_sharer_word[16*index +: 16];
      pattern_word[7*index +: 7] <= forward_tag[index] ? new_pattern_word[7*index +: 7] : read_pattern_word[7*index +: 7];
      sharer_any[index] <= forward_sharer[index] ? new_sharer_any[index] : read_sharer_any[index];
    end
    pattern_word[63:56] <= forward_tag[0] ? new_pattern_word[63:56] : read_pattern_word[63:56];
    pattern_forwarded <= forward_tag[0];
  end

  // two copies of the victim, so that the data selects do not load the way choice
  always_ff @(posedge capture_clk) begin
    victim <= forward_tag[7] ? new_victim : plru_victim(read_pattern_word[62:56]);
    victim_select <= forward_tag[7] ? new_victim : plru_victim(read_pattern_word[62:56]);
  end

  // hit and parity merge with the first op of a pair
  always_ff @(posedge capture_clk) begin
    hit <= (read_hit & ~(way_onehot & {8{pair && new_changed}})) | (way_onehot & {8{pair && same_tag && new_holds}});
    parity_error <= |(read_parity_error & ~(way_onehot & {8{pair && new_tag_written}})) || (pair && new_tag_bad);
    pending <= pair && ((same_tag && new_pending) || (|(read_hit & way_onehot) && new_evicted));
    wrote <= pair && new_wrote;
  end

endmodule

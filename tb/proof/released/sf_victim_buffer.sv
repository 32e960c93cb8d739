module sf_victim_buffer_released (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        reserve,
  output logic        free_valid,
  output logic [2:0]  free_entry,

  input  logic [35:0] check_line,
  output logic        check_hit,

  input  logic        settle,
  input  logic        fill,
  input  logic [2:0]  fill_entry,
  input  logic [35:0] fill_line,
  input  logic        fill_held,
  input  logic [15:0] fill_grant,
  input  logic        fill_tracked,
  input  logic [2:0]  fill_way,

  input  logic        count_valid,
  input  logic [2:0]  count_entry,
  input  logic [4:0]  count_due,

  input  logic        rsp_valid,
  input  logic [2:0]  rsp_entry,
  input  logic [3:0]  rsp_code,

  output logic        release_valid,
  output logic [15:0] release_grant,
  input  logic        release_take,

  output logic        op_valid,
  output logic [35:0] op_line,
  output logic [2:0]  op_way,
  output logic        op_promote,
  input  logic        op_take,

  output logic [7:0]  entry_live,
  output logic        work_due
);

  localparam logic [3:0] RSP_DIRTY = 4'h2;
  localparam logic [3:0] RSP_DIRTY_SHARED = 4'h3;

  logic        state_clk;
  logic        state_enable;
  logic [7:0]  valid;
  logic [7:0]  reserved;
  logic [7:0]  held;
  logic [7:0]  tracked;
  logic [7:0]  dirty;
  logic [7:0]  done;
  logic [4:0]  due [8];
  logic [35:0] line [8];
  logic [15:0] grant [8];
  logic [2:0]  way [8];

  logic [7:0]  answered;
  logic [7:0]  free;
  logic [7:0]  release_ready;
  logic [7:0]  op_ready;
  logic [7:0]  line_match;
  logic [2:0]  release_entry;
  logic [2:0]  op_entry;
  logic        rsp_dirty;

  // the core had modified the line, so a DirtyShared answer marks the entry dirty as Dirty does
  assign rsp_dirty = rsp_code == RSP_DIRTY || rsp_code == RSP_DIRTY_SHARED;

  // entry state clock
  // An entry changes only on one of these events, a freed entry in the same cycle as the event
  // that answered, released or issued it. A fill always settles a reservation, so the gate opens
  // on the reservation alone and not on the late fill decision.
  assign state_enable = settle || count_valid || reserve || rsp_valid || release_take || op_take
                      || !rst_n;

  sf_clock_gate u_state_gate (
    .clk         (clk),
    .enable      (state_enable),
    .test_enable (scan_en),
    .gated_clk   (state_clk)
  );

  // entry state
  for (genvar entry = 0; entry < 8; entry++) begin : g_entry
    logic filled;
    logic counted;
    logic claimed;
    logic answer;
    logic last_answer;
    logic released;
    logic issued;
    logic held_next;
    logic tracked_next;
    logic settled;
    logic freed;

    assign filled = fill && fill_entry == 3'(entry);
    assign settled = settle && fill_entry == 3'(entry);

    // the responses due are counted from the bank's snoop register one cycle after the fill.
    // no response can come back that soon, so the entry goes live only once its count is loaded.
    assign counted = count_valid && count_entry == 3'(entry);
    assign claimed = reserve && free_entry == 3'(entry);

    // the tracker checks liveness a cycle earlier, so a surplus response right behind the
    // last one due still arrives here. it is ignored.
    assign answer = rsp_valid && rsp_entry == 3'(entry) && entry_live[entry];
    assign last_answer = answer && due[entry] == 5'd1;
    assign released = release_take && release_entry == 3'(entry);
    assign issued = op_take && op_entry == 3'(entry);
    assign held_next = held[entry] && !released;
    assign tracked_next = tracked[entry] && !issued;
    assign freed = (answered[entry] || last_answer) && !held_next && !tracked_next;

    assign answered[entry] = valid[entry] && done[entry];
    assign free[entry] = !valid[entry] && !reserved[entry];
    assign release_ready[entry] = answered[entry] && held[entry];
    assign op_ready[entry] = answered[entry] && tracked[entry];
    assign entry_live[entry] = valid[entry] && !done[entry] && !counted;
    assign line_match[entry] = valid[entry] && line[entry] == check_line;

    // A fill takes a reserved entry, which is neither valid nor counted, so no other event of
    // the entry can meet it. Only valid, held and tracked wait for the fill decision. done and
    // dirty are cleared when the entry is freed instead, so a free entry holds them at 0.
    always_ff @(posedge state_clk) begin
      if (!rst_n) begin
        reserved[entry] <= 1'b0;
      end else if (settled) begin
        reserved[entry] <= 1'b0;
      end else if (claimed) begin
        reserved[entry] <= 1'b1;
      end
    end

    always_ff @(posedge state_clk) begin
      if (!rst_n) begin
        valid[entry] <= 1'b0;
        held[entry] <= 1'b0;
        tracked[entry] <= 1'b0;
      end else if (filled) begin
        valid[entry] <= 1'b1;
        held[entry] <= fill_held;
        tracked[entry] <= fill_tracked;
      end else begin
        if (released) begin
          held[entry] <= 1'b0;
        end
        if (issued) begin
          tracked[entry] <= 1'b0;
        end
        if (freed) begin
          valid[entry] <= 1'b0;
        end
      end
    end

    always_ff @(posedge state_clk) begin
      if (!rst_n) begin
        done[entry] <= 1'b0;
        dirty[entry] <= 1'b0;
      end else if (freed) begin
        done[entry] <= 1'b0;
        dirty[entry] <= 1'b0;
      end else begin
        if (last_answer) begin
          done[entry] <= 1'b1;
        end
        if (answer && rsp_dirty) begin
          dirty[entry] <= 1'b1;
        end
      end
    end

    always_ff @(posedge state_clk) begin
      if (!rst_n) begin
        due[entry] <= 5'd0;
      end else if (counted) begin
        due[entry] <= count_due;
      end else if (answer) begin
        due[entry] <= due[entry] - 5'd1;
      end
    end

    always_ff @(posedge clk) begin
      if (filled) begin
        line[entry] <= fill_line;
        grant[entry] <= fill_grant;
        way[entry] <= fill_way;
      end
    end
  end

  // lowest free, releasable and pattern-op entries
  always_comb begin
    free_entry = 3'd0;
    release_entry = 3'd0;
    op_entry = 3'd0;
    for (int entry = 7; entry >= 0; entry--) begin
      if (free[entry]) begin
        free_entry = 3'(entry);
      end
      if (release_ready[entry]) begin
        release_entry = 3'(entry);
      end
      if (op_ready[entry]) begin
        op_entry = 3'(entry);
      end
    end
  end

  assign free_valid = |free;
  assign check_hit = |line_match;

  assign release_valid = |release_ready;
  assign release_grant = grant[release_entry];

  assign op_valid = |op_ready;
  assign op_line = line[op_entry];
  assign op_way = way[op_entry];
  assign op_promote = dirty[op_entry];

  assign work_due = release_valid || op_valid;

endmodule

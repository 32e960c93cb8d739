module sf_snoop_out #(
  parameter int NUM_BANKS = 8
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  input  logic [NUM_BANKS-1:0]       bank_snp_valid,
  input  logic [NUM_BANKS-1:0][39:0] bank_snp_addr,
  input  logic [NUM_BANKS-1:0][1:0]  bank_snp_opcode,
  input  logic [NUM_BANKS-1:0][15:0] bank_snp_target,
  input  logic [NUM_BANKS-1:0][11:0] bank_snp_id,
  output logic [NUM_BANKS-1:0]       bank_snp_credit,

  output logic                       snp_valid,
  output logic [39:0]                snp_addr,
  output logic [1:0]                 snp_opcode,
  output logic [15:0]                snp_target,
  output logic [11:0]                snp_txn_id,
  input  logic                       snp_ready,

  output logic                       ev_snoop
);

  localparam int WIDTH = 70;

  logic                                gated_clk;
  logic                                wake;

  logic [NUM_BANKS-1:0][WIDTH-1:0]     incoming;
  logic [NUM_BANKS-1:0][1:0][WIDTH-1:0] entry_data;
  logic [NUM_BANKS-1:0][1:0]           entry_count;
  logic [NUM_BANKS-1:0]                entry_read;
  logic [NUM_BANKS-1:0]                entry_write;
  logic [NUM_BANKS-1:0]                stored;
  logic [NUM_BANKS-1:0]                candidate;
  logic [NUM_BANKS-1:0][WIDTH-1:0]     candidate_data;

  logic [NUM_BANKS-1:0]                winner;
  logic [NUM_BANKS-1:0]                above;
  logic [NUM_BANKS-1:0]                above_next;
  logic [WIDTH-1:0]                    winner_data;
  logic                                output_free;
  logic                                take;
  logic [NUM_BANKS-1:0]                moves;
  logic [NUM_BANKS-1:0]                push;
  logic [NUM_BANKS-1:0]                pop;
  logic [NUM_BANKS-1:0][1:0]           held_count;
  logic [NUM_BANKS-1:0][1:0]           moved_count;

  // gate
  assign wake = !rst_n
              | (|bank_snp_valid)
              | (|stored)
              | snp_valid
              | ev_snoop;

  sf_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (wake),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // candidates
  // a bank with nothing stored offers its new snoop directly, as the grant output does
  always_comb begin
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      incoming[bank] = {bank_snp_addr[bank], bank_snp_opcode[bank], bank_snp_target[bank], bank_snp_id[bank]};
      stored[bank] = entry_count[bank] != 2'd0;
      candidate[bank] = stored[bank] | bank_snp_valid[bank];
      candidate_data[bank] = stored[bank] ? entry_data[bank][entry_read[bank]] : incoming[bank];
    end
  end

  // round-robin arbiter
  // priority starts above the last winner
  always_comb begin
    logic [NUM_BANKS-1:0] upper;
    logic [NUM_BANKS-1:0] first_upper;
    logic [NUM_BANKS-1:0] first_any;
    logic [NUM_BANKS-1:0] below;

    upper = candidate & above;
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      below = (NUM_BANKS'(1) << bank) - NUM_BANKS'(1);
      first_upper[bank] = upper[bank] & ((upper & below) == '0);
      first_any[bank] = candidate[bank] & ((candidate & below) == '0);
    end
    winner = (upper != '0) ? first_upper : first_any;

    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      below = (NUM_BANKS'(1) << bank) - NUM_BANKS'(1);
      above_next[bank] = (winner & below) != '0;
    end
  end

  always_comb begin
    winner_data = '0;
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      winner_data = winner_data | (candidate_data[bank] & {WIDTH{winner[bank]}});
    end
  end

  assign output_free = !snp_valid | snp_ready;
  assign take = output_free & (|candidate);

  // per-bank entries
  // Each count is worked out for a held and for a free output register, and the late snp_ready
  // only selects. A new snoop's word is written on every arrival, because the slot under the write
  // pointer is free, and the pointer moves only when the snoop is stored.
  always_comb begin
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      held_count[bank] = entry_count[bank] + 2'(bank_snp_valid[bank]);
      moved_count[bank] = stored[bank] ? held_count[bank] - 2'd1 : entry_count[bank];
      moves[bank] = output_free & winner[bank];
      pop[bank] = moves[bank] & stored[bank];
      push[bank] = bank_snp_valid[bank] & !(moves[bank] & !stored[bank]);
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      if (!rst_n) begin
        entry_count[bank] <= 2'd0;
        entry_read[bank] <= 1'b0;
        entry_write[bank] <= 1'b0;
      end else begin
        entry_count[bank] <= moves[bank] ? moved_count[bank] : held_count[bank];
        entry_read[bank] <= entry_read[bank] ^ pop[bank];
        entry_write[bank] <= entry_write[bank] ^ push[bank];
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      for (int slot = 0; slot < 2; slot++) begin
        if (bank_snp_valid[bank] && entry_write[bank] == 1'(slot)) begin
          entry_data[bank][slot] <= incoming[bank];
        end
      end
    end
  end

  // output register
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      snp_valid <= 1'b0;
      above <= '0;
    end else begin
      if (output_free) begin
        snp_valid <= |candidate;
      end
      if (take) begin
        above <= above_next;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (take) begin
      {snp_addr, snp_opcode, snp_target, snp_txn_id} <= winner_data;
    end
  end

  // credits
  // a credit goes back in the cycle in which its snoop enters the output register, as at the
  // grant output
  assign bank_snp_credit = output_free ? winner : '0;

  // count
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      ev_snoop <= 1'b0;
    end else begin
      if ((snp_valid && snp_ready) || ev_snoop) begin
        ev_snoop <= snp_valid & snp_ready;
      end
    end
  end

endmodule

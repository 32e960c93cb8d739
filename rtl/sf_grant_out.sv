module sf_grant_out #(
  parameter int NUM_BANKS = 8
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  input  logic [NUM_BANKS-1:0]       bank_gnt_valid,
  input  logic [NUM_BANKS-1:0][15:0] bank_gnt_data,
  output logic [NUM_BANKS-1:0]       bank_gnt_credit,

  output logic                       gnt_valid,
  output logic [15:0]                gnt_data
);

  logic                             gated_clk;
  logic                             pulse_clk;
  logic                             wake;
  logic                             pulse_wake;

  logic [NUM_BANKS-1:0][1:0][15:0]  entry_data;
  logic [NUM_BANKS-1:0][1:0]        entry_count;
  logic [NUM_BANKS-1:0]             entry_read;
  logic [NUM_BANKS-1:0]             entry_write;
  logic [NUM_BANKS-1:0]             stored;

  logic [NUM_BANKS-1:0]             candidate;
  logic [NUM_BANKS-1:0][15:0]       candidate_data;
  logic [NUM_BANKS-1:0]             winner;
  logic [NUM_BANKS-1:0]             above;
  logic [NUM_BANKS-1:0]             above_next;
  logic [15:0]                      winner_data;
  logic [NUM_BANKS-1:0]             push;
  logic [NUM_BANKS-1:0]             pop;

  // gates
  // The grant valid clears in the cycle after a grant. It has a small gate of its own, so that the
  // unit gate opens only in cycles with a candidate.
  assign wake = !rst_n
              | (|bank_gnt_valid)
              | (|stored);

  sf_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (wake),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  assign pulse_wake = wake
                    | gnt_valid;

  sf_clock_gate u_pulse_gate (
    .clk         (clk),
    .enable      (pulse_wake),
    .test_enable (scan_en),
    .gated_clk   (pulse_clk)
  );

  // candidates
  // a bank with nothing stored offers its new grant directly, which keeps the uncontended path at one cycle
  always_comb begin
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      stored[bank] = entry_count[bank] != 2'd0;
      candidate[bank] = stored[bank] | bank_gnt_valid[bank];
      candidate_data[bank] = stored[bank] ? entry_data[bank][entry_read[bank]] : bank_gnt_data[bank];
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
      winner_data = winner_data | (candidate_data[bank] & {16{winner[bank]}});
    end
  end

  // per-bank entries
  always_comb begin
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      pop[bank] = winner[bank] & stored[bank];
      push[bank] = bank_gnt_valid[bank] & !(winner[bank] & !stored[bank]);
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      if (!rst_n) begin
        entry_count[bank] <= 2'd0;
        entry_read[bank] <= 1'b0;
        entry_write[bank] <= 1'b0;
      end else begin
        if (push[bank] != pop[bank]) begin
          entry_count[bank] <= push[bank] ? entry_count[bank] + 2'd1 : entry_count[bank] - 2'd1;
        end
        if (pop[bank]) begin
          entry_read[bank] <= !entry_read[bank];
        end
        if (push[bank]) begin
          entry_write[bank] <= !entry_write[bank];
        end
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      for (int slot = 0; slot < 2; slot++) begin
        if (push[bank] && entry_write[bank] == 1'(slot)) begin
          entry_data[bank][slot] <= bank_gnt_data[bank];
        end
      end
    end
  end

  // grant register
  always_ff @(posedge pulse_clk) begin
    if (!rst_n) begin
      gnt_valid <= 1'b0;
    end else if ((|candidate) || gnt_valid) begin
      gnt_valid <= |candidate;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      above <= '0;
    end else if (|candidate) begin
      above <= above_next;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (|candidate) begin
      gnt_data <= winner_data;
    end
  end

  // credits
  // A credit goes back in the cycle in which its grant wins, and the bank counts it at that edge.
  // The loop from issue to the next use of the credit then closes in four cycles, which a bank
  // issuing a pair every four cycles needs with two entries.
  assign bank_gnt_credit = winner;

endmodule

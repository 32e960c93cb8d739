module sf_snoop_out_released #(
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

  logic [NUM_BANKS-1:0]                winner;
  logic [NUM_BANKS-1:0]                above;
  logic [NUM_BANKS-1:0]                above_next;
  logic [WIDTH-1:0]                    winner_data;
  logic                                output_free;
  logic                                take;

  // gate
  assign wake = !rst_n
              | (|bank_snp_valid)
              | (|stored)
              | snp_valid
              | (|bank_snp_credit)
              | ev_snoop;

  sf_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (wake),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // per-bank entries
  // new snoops are always stored first, so snp_ready reaches only the pop side and the output register
  always_comb begin
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      incoming[bank] = {bank_snp_addr[bank], bank_snp_opcode[bank], bank_snp_target[bank], bank_snp_id[bank]};
      stored[bank] = entry_count[bank] != 2'd0;
    end
  end

  // round-robin arbiter
  // priority starts above the last winner
  always_comb begin
    logic [NUM_BANKS-1:0] upper;
    logic [NUM_BANKS-1:0] first_upper;
    logic [NUM_BANKS-1:0] first_any;
    logic [NUM_BANKS-1:0] below;

    upper = stored & above;
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      below = (NUM_BANKS'(1) << bank) - NUM_BANKS'(1);
      first_upper[bank] = upper[bank] & ((upper & below) == '0);
      first_any[bank] = stored[bank] & ((stored & below) == '0);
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
      winner_data = winner_data | (entry_data[bank][entry_read[bank]] & {WIDTH{winner[bank]}});
    end
  end

  assign output_free = !snp_valid | snp_ready;
  assign take = output_free & (|stored);

  always_ff @(posedge gated_clk) begin
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      if (!rst_n) begin
        entry_count[bank] <= 2'd0;
        entry_read[bank] <= 1'b0;
        entry_write[bank] <= 1'b0;
      end else begin
        if (bank_snp_valid[bank] != (take && winner[bank])) begin
          entry_count[bank] <= bank_snp_valid[bank] ? entry_count[bank] + 2'd1 : entry_count[bank] - 2'd1;
        end
        if (take && winner[bank]) begin
          entry_read[bank] <= !entry_read[bank];
        end
        if (bank_snp_valid[bank]) begin
          entry_write[bank] <= !entry_write[bank];
        end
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
        snp_valid <= |stored;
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

  // credits and count
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      bank_snp_credit <= '0;
      ev_snoop <= 1'b0;
    end else begin
      if (take || (|bank_snp_credit)) begin
        bank_snp_credit <= take ? winner : '0;
      end
      if ((snp_valid && snp_ready) || ev_snoop) begin
        ev_snoop <= snp_valid & snp_ready;
      end
    end
  end

endmodule

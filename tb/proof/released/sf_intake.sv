module sf_intake_released #(
  parameter int NUM_BANKS = 8,
  localparam int BANK_BITS = $clog2(NUM_BANKS)
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 ready_rst_n,
  input  logic                 scan_en,
  input  logic                 config_needed,

  input  logic                 req_valid,
  input  logic [63:0]          req_data,
  output logic                 req_ready,

  output logic [NUM_BANKS-1:0] push_valid,
  output logic [63:0]          push_data,
  input  logic [NUM_BANKS-1:0] queue_credit,

  output logic                 ev_request
);

  localparam int FOLD_BITS = ((NUM_BANKS & (NUM_BANKS - 1)) == 0) ? BANK_BITS : 4;
  localparam int FOLD_GROUPS = (36 + FOLD_BITS - 1) / FOLD_BITS;

  logic                        gated_clk;
  logic                        data_clk;
  logic                        word_clk;
  logic                        wake;

  logic                        ready;
  logic                        ready_next;
  logic                        accept;

  logic                        in_valid;
  logic [63:0]                 in_data;
  logic [BANK_BITS-1:0]        in_bank;

  logic [1:0][63:0]            skid_data;
  logic [1:0][BANK_BITS-1:0]   skid_bank;
  logic [1:0]                  skid_count;
  logic [1:0]                  skid_count_next;
  logic                        skid_read;
  logic                        skid_write;

  logic                        head_valid;
  logic                        head_from_skid;
  logic [63:0]                 head_data;
  logic [BANK_BITS-1:0]        head_bank;
  logic                        move;
  logic                        push;
  logic                        pop;

  logic [NUM_BANKS-1:0][2:0]   credit;
  logic [NUM_BANKS-1:0]        has_credit;
  logic [NUM_BANKS-1:0]        dist_valid;
  logic [63:0]                 dist_data;

  // gate
  // ready must follow config_needed even when no request is inside
  assign wake = !rst_n
              | req_valid
              | in_valid
              | (skid_count != 2'd0)
              | (|dist_valid)
              | (|queue_credit)
              | (ready == config_needed);

  sf_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (wake),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // bank hash
  always_comb begin
    logic [FOLD_GROUPS*FOLD_BITS-1:0] folded_address;
    logic [FOLD_BITS-1:0]             fold;

    folded_address = '0;
    folded_address[35:0] = in_data[39:4];
    fold = '0;
    for (int group = 0; group < FOLD_GROUPS; group++) begin
      fold = fold ^ folded_address[group*FOLD_BITS +: FOLD_BITS];
    end
    in_bank = BANK_BITS'(32'(fold) % NUM_BANKS);
  end

  // input register
  assign req_ready = ready & ready_rst_n;
  assign accept = req_valid & req_ready;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else if (accept || in_valid) begin
      in_valid <= accept;
    end
  end

  // The wide registers hang on a gate of their own, because the intake gate stays open for the
  // credit and distribution cycles of every request.
  sf_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (accept | push | move),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  // The input word loads only on an accepted transfer. Its enable comes late from the port, so
  // synthesis would keep it as a multiplexer.
  sf_clock_gate u_data_gate (
    .clk         (word_clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    in_data <= req_data;
  end

  assign ev_request = in_valid;

  // head of the line
  assign head_from_skid = skid_count != 2'd0;
  assign head_valid = head_from_skid | in_valid;
  assign head_data = head_from_skid ? skid_data[skid_read] : in_data;
  assign head_bank = head_from_skid ? skid_bank[skid_read] : in_bank;

  always_comb begin
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      has_credit[bank] = credit[bank] != 3'd0;
    end
  end

  assign move = head_valid & has_credit[head_bank];
  assign pop = move & head_from_skid;
  assign push = in_valid & !(move & !head_from_skid);

  // skid buffer
  assign skid_count_next = skid_count + 2'(push) - 2'(pop);

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      skid_count <= 2'd0;
      skid_read <= 1'b0;
      skid_write <= 1'b0;
    end else begin
      if (push || pop) begin
        skid_count <= skid_count_next;
      end
      if (pop) begin
        skid_read <= !skid_read;
      end
      if (push) begin
        skid_write <= !skid_write;
      end
    end
  end

  always_ff @(posedge word_clk) begin
    for (int entry = 0; entry < 2; entry++) begin
      if (push && skid_write == 1'(entry)) begin
        skid_data[entry] <= in_data;
        skid_bank[entry] <= in_bank;
      end
    end
  end

  // ready register
  // two requests can still arrive after ready falls, and the skid buffer holds both
  assign ready_next = !config_needed & ((3'(skid_count_next) + 3'(accept)) <= 3'd1);

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      ready <= 1'b0;
    end else begin
      ready <= ready_next;
    end
  end

  // queue credits
  always_ff @(posedge gated_clk) begin
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      if (!rst_n) begin
        credit[bank] <= 3'd4;
      end else begin
        if ((move && head_bank == BANK_BITS'(bank)) != queue_credit[bank]) begin
          credit[bank] <= queue_credit[bank] ? credit[bank] + 3'd1 : credit[bank] - 3'd1;
        end
      end
    end
  end

  // distribution register
  always_ff @(posedge gated_clk) begin
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      if (!rst_n) begin
        dist_valid[bank] <= 1'b0;
      end else if (move || dist_valid[bank]) begin
        dist_valid[bank] <= move && head_bank == BANK_BITS'(bank);
      end
    end
  end

  always_ff @(posedge word_clk) begin
    if (move) begin
      dist_data <= head_data;
    end
  end

  assign push_valid = dist_valid;
  assign push_data = dist_data;

endmodule

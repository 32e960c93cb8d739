module sf_snoop_track #(
  parameter int NUM_BANKS = 8
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  input  logic                      srsp_valid,
  input  logic [15:0]               srsp_data,

  input  logic [NUM_BANKS-1:0][7:0] entry_live,
  input  logic [NUM_BANKS-1:0][7:0] entry_last,
  output logic [NUM_BANKS-1:0]      rsp_valid,
  output logic [2:0]                rsp_entry,
  output logic [3:0]                rsp_code,

  output logic                      ev_dropped
);

  logic        track_clk;
  logic        track_enable;
  logic        response_valid;
  logic [15:0] response_data;
  logic [11:0] snoop_id;
  logic [2:0]  bank;
  logic [2:0]  entry;
  logic        live;
  logic        last;
  logic        closing;

  // clock, open while a response or its results are in flight
  assign track_enable = srsp_valid || response_valid || (|rsp_valid) || ev_dropped || !rst_n;

  sf_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (track_enable),
    .test_enable (scan_en),
    .gated_clk   (track_clk)
  );

  // response register
  // a synchronous reset drops every response that arrives while the core is in reset
  always_ff @(posedge track_clk) begin
    if (!rst_n) begin
      response_valid <= 1'b0;
    end else if (srsp_valid || response_valid) begin
      response_valid <= srsp_valid;
    end
  end

  always_ff @(posedge track_clk) begin
    if (srsp_valid) begin
      response_data <= srsp_data;
    end
  end

  // snoop id decode
  assign snoop_id = response_data[15:4];
  assign bank = snoop_id[5:3];
  assign entry = snoop_id[2:0];

  // The entry takes the last answer that it is due at the end of the cycle in which it is delivered,
  // so a response to that entry right behind it is judged not live here, dropped and counted.
  always_comb begin
    live = 1'b0;
    last = 1'b0;
    for (int index = 0; index < NUM_BANKS; index++) begin
      if (bank == 3'(index)) begin
        live = entry_live[index][entry];
        last = entry_last[index][entry] & rsp_valid[index];
      end
    end
    closing = last & (rsp_entry == entry);
    live = live & (snoop_id[11:6] == 6'd0) & !closing;
  end

  // delivery to the bank
  always_ff @(posedge track_clk) begin
    for (int index = 0; index < NUM_BANKS; index++) begin
      if (!rst_n) begin
        rsp_valid[index] <= 1'b0;
      end else if (response_valid || rsp_valid[index]) begin
        rsp_valid[index] <= response_valid && live && bank == 3'(index);
      end
    end
  end

  always_ff @(posedge track_clk) begin
    if (response_valid && live) begin
      rsp_entry <= entry;
      rsp_code <= response_data[3:0];
    end
  end

  always_ff @(posedge track_clk) begin
    if (!rst_n) begin
      ev_dropped <= 1'b0;
    end else if (response_valid || ev_dropped) begin
      ev_dropped <= response_valid & !live;
    end
  end

endmodule

module sram_model #(
  parameter BITS = 64
) (
  input  wire            clk,
  input  wire            ce_in,
  input  wire            we_in,
  input  wire [7:0]      addr_in,
  input  wire [BITS-1:0] wd_in,
  output reg  [BITS-1:0] rd_out
);

  reg [BITS-1:0] mem [0:255];

  // error injection for pattern macros: +pattern_upset_set=S +pattern_upset_write=N stores the
  // Nth write to address S with bit 0 inverted, which leaves that word with bad parity
  reg [7:0] upset_set;
  integer upset_write;
  integer writes_to_set;
  wire upset;

  initial begin
    upset_set = 8'd0;
    upset_write = 0;
    writes_to_set = 0;
    if (BITS == 64 && $value$plusargs("pattern_upset_set=%h", upset_set)) begin
      if (!$value$plusargs("pattern_upset_write=%d", upset_write)) upset_write = 1;
    end
  end

  assign upset = upset_write != 0 && addr_in == upset_set && writes_to_set + 1 == upset_write;

  // read data holds until the next access, so idle read ports spread no unknowns into the
  // activity of power runs; the design uses read data only in the cycle after a read
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in ^ {{(BITS - 1){1'b0}}, upset};
        if (addr_in == upset_set) writes_to_set = writes_to_set + 1;
      end
      rd_out <= mem[addr_in];
    end
  end

endmodule

module sf_victim_buffer_rules (
  input logic       clk,
  input logic       rst_n,
  input logic       settle,
  input logic       fill,
  input logic [2:0] fill_entry,
  input logic       count_valid,
  input logic [2:0] count_entry,
  input logic [7:0] reserved,
  input logic [7:0] valid
);

  // Sampled on the bank clock and not on the entry state clock, because a fill that came without
  // its settle would find that clock closed.
  default clocking @(posedge clk); endclocking
  default disable iff (!rst_n);

  // fill takes a reserved entry
  fill_reserved: assert property (fill |-> reserved[fill_entry] && !valid[fill_entry])
    else $error("victim buffer fill of entry %0d, reserved %b valid %b", $sampled(fill_entry),
                $sampled(reserved), $sampled(valid));

  fill_uncounted: assert property (fill |-> !(count_valid && count_entry == fill_entry))
    else $error("victim buffer fill of entry %0d meets its count", $sampled(fill_entry));

  fill_settles: assert property (fill |-> settle)
    else $error("victim buffer fill of entry %0d without settle", $sampled(fill_entry));

  // settle ends a reservation
  settle_reserved: assert property (settle |-> reserved[fill_entry])
    else $error("victim buffer settle of entry %0d, reserved %b", $sampled(fill_entry), $sampled(reserved));

  // fills checked
  int fills;

  always @(posedge clk)
    if (rst_n && fill)
      fills <= fills + 1;

  final
    $display("victim buffer rules %m: %0d fills", fills);

endmodule

bind sf_victim_buffer sf_victim_buffer_rules rules (.*);

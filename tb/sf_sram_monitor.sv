`timescale 1ns / 1ps

// Kept out of the sign-off bench, because it reaches into the design and writes a file. The
// simulator binds it into the bench for the SRAM enable check.
module sf_sram_monitor;

  import sf_ref_pkg::*;

  localparam int BANKS = 8;

  int file;
  string path;
  longint cycle;
  longint pattern_seen[BANKS];
  longint demote_seen;
  longint promote_seen;
  longint demote_before;
  longint promote_before;

  logic [BANKS-1:0] tag_ce;
  logic [BANKS-1:0] tag_we;
  logic [7:0] tag_addr[BANKS];
  logic [BANKS-1:0] sharer_ce;
  logic [BANKS-1:0] sharer_we;
  logic [7:0] sharer_addr[BANKS];
  logic [BANKS-1:0] pattern_ce;
  logic [BANKS-1:0] pattern_we;
  logic [7:0] pattern_addr[BANKS];

  // macro pins
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_pins
    assign tag_ce[bank] = sf_slice_tb.dut.g_bank[bank].u_bank.u_sram_tag.u_macro.ce_in;
    assign tag_we[bank] = sf_slice_tb.dut.g_bank[bank].u_bank.u_sram_tag.u_macro.we_in;
    assign tag_addr[bank] = sf_slice_tb.dut.g_bank[bank].u_bank.u_sram_tag.u_macro.addr_in;
    assign sharer_ce[bank] = sf_slice_tb.dut.g_bank[bank].u_bank.u_sram_sharer.u_macro.ce_in;
    assign sharer_we[bank] = sf_slice_tb.dut.g_bank[bank].u_bank.u_sram_sharer.u_macro.we_in;
    assign sharer_addr[bank] = sf_slice_tb.dut.g_bank[bank].u_bank.u_sram_sharer.u_macro.addr_in;
    assign pattern_ce[bank] = sf_slice_tb.dut.g_bank[bank].u_bank.u_sram_pattern.u_macro.ce_in;
    assign pattern_we[bank] = sf_slice_tb.dut.g_bank[bank].u_bank.u_sram_pattern.u_macro.we_in;
    assign pattern_addr[bank] = sf_slice_tb.dut.g_bank[bank].u_bank.u_sram_pattern.u_macro.addr_in;
  end

  initial begin
    cycle = 0;
    demote_seen = 0;
    promote_seen = 0;
    demote_before = 0;
    promote_before = 0;
    foreach (pattern_seen[bank]) pattern_seen[bank] = 0;
    if (!$value$plusargs("sram_trace=%s", path)) path = "sram_trace.txt";
    file = $fopen(path, "w");
    if (file == 0) begin
      $display("BENCH FAIL cannot write %s", path);
      $finish;
    end
    $fdisplay(file, "# cycle event bank [address]");
  end

  function automatic void pin(string name, int bank, logic ce, logic we, logic [7:0] addr);
    if ($isunknown(ce) || (ce && $isunknown({we, addr}))) $fdisplay(file, "%0d %s %0d X", cycle, name, bank);
    else if (ce) $fdisplay(file, "%0d %s %0d %s %02h", cycle, name, bank, we ? "W" : "R", addr);
  endfunction

  // Sampled between edges, so each line holds what the macro takes at the next clock edge.
  always @(negedge sf_slice_tb.clk) begin
    cycle++;
    if (sf_slice_tb.rst_n !== 1'b1) $fdisplay(file, "%0d reset", cycle);
    for (int bank = 0; bank < BANKS; bank++) begin
      pin("tag", bank, tag_ce[bank], tag_we[bank], tag_addr[bank]);
      pin("sharer", bank, sharer_ce[bank], sharer_we[bank], sharer_addr[bank]);
      pin("pattern", bank, pattern_ce[bank], pattern_we[bank], pattern_addr[bank]);
    end

    // port side: requests accepted at the next edge, and pattern ops as the model issues them
    if (sf_slice_tb.rst_n === 1'b1 && sf_slice_tb.req_valid && sf_slice_tb.req_ready === 1'b1) begin
      if (sf_slice_tb.req_data[47:40] >= OP_READ_SHARED && sf_slice_tb.req_data[47:40] <= OP_WRITE_BACK)
        $fdisplay(file, "%0d lookup %0d", cycle, bank_of(sf_slice_tb.req_data[39:0], sf_slice_tb.num_banks));
      else
        $fdisplay(file, "%0d refused %0d", cycle, bank_of(sf_slice_tb.req_data[39:0], sf_slice_tb.num_banks));
    end
    if (sf_slice_tb.model != null) begin
      // A core reset clears the model's counters but not its pattern op count, so the counts
      // before each clear are kept.
      if (sf_slice_tb.model.counters[CNT_DEMOTE] < demote_seen || sf_slice_tb.model.counters[CNT_PROMOTE] < promote_seen) begin
        demote_before += demote_seen;
        promote_before += promote_seen;
      end
      demote_seen = sf_slice_tb.model.counters[CNT_DEMOTE];
      promote_seen = sf_slice_tb.model.counters[CNT_PROMOTE];
      for (int bank = 0; bank < BANKS; bank++) begin
        while (pattern_seen[bank] < sf_slice_tb.model.pattern_ops[bank]) begin
          $fdisplay(file, "%0d pattern %0d", cycle, bank);
          pattern_seen[bank]++;
        end
      end
    end
  end

  final begin
    if (sf_slice_tb.model != null)
      $fdisplay(file, "end %0d demote %0d promote %0d", cycle, demote_before + sf_slice_tb.model.counters[CNT_DEMOTE],
                promote_before + sf_slice_tb.model.counters[CNT_PROMOTE]);
    $fclose(file);
  end

endmodule

bind sf_slice_tb sf_sram_monitor sram_monitor();

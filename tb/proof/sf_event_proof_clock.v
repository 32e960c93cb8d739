// The core clock toggles on every step of the sampling clock, so that every step is a clock
// phase. The APB clock, the resets and all other inputs stay free.
module sf_event_proof_clock (
  input  wire         rst_n,
  input  wire         pclk,
  input  wire         presetn,
  input  wire         scan_en,
  input  wire         push_valid,
  input  wire [63:0]  push_data,
  input  wire         gnt_credit,
  input  wire         snp_credit,
  input  wire         rsp_valid,
  input  wire [2:0]   rsp_entry,
  input  wire [3:0]   rsp_code,
  input  wire         apb_psel,
  input  wire         apb_penable,
  input  wire         apb_pwrite,
  input  wire [11:0]  apb_paddr,
  input  wire [31:0]  apb_pwdata,
  input  wire         ev_request,
  input  wire         ev_snoop,
  input  wire         ev_dropped,
  input  wire [7:0]   other_error,
  input  wire [7:0]   other_retry,
  input  wire [7:0]   other_migratory,
  input  wire [7:0]   other_demote,
  input  wire [7:0]   other_promote,
  input  wire [7:0]   other_tag_parity,
  input  wire [7:0]   other_pattern_parity,
  input  wire [255:0] tag_rdata,
  input  wire [127:0] sharer_rdata,
  input  wire [63:0]  pattern_rdata,
  output wire         trigger
);

  reg clk = 1'b0;

  always @($global_clock) clk <= !clk;

  miter u_miter (
    .in_clk                                  (clk),
    .in_rst_n                                (rst_n),
    .in_pclk                                 (pclk),
    .in_presetn                              (presetn),
    .in_scan_en                              (scan_en),
    .in_push_valid                           (push_valid),
    .in_push_data                            (push_data),
    .in_gnt_credit                           (gnt_credit),
    .in_snp_credit                           (snp_credit),
    .in_rsp_valid                            (rsp_valid),
    .in_rsp_entry                            (rsp_entry),
    .in_rsp_code                             (rsp_code),
    .in_apb_psel                             (apb_psel),
    .in_apb_penable                          (apb_penable),
    .in_apb_pwrite                           (apb_pwrite),
    .in_apb_paddr                            (apb_paddr),
    .in_apb_pwdata                           (apb_pwdata),
    .in_ev_request                           (ev_request),
    .in_ev_snoop                             (ev_snoop),
    .in_ev_dropped                           (ev_dropped),
    .in_other_error                          (other_error),
    .in_other_retry                          (other_retry),
    .in_other_migratory                      (other_migratory),
    .in_other_demote                         (other_demote),
    .in_other_promote                        (other_promote),
    .in_other_tag_parity                     (other_tag_parity),
    .in_other_pattern_parity                 (other_pattern_parity),
    .\in_u_bank.u_sram_tag.u_macro.rd_out    (tag_rdata),
    .\in_u_bank.u_sram_sharer.u_macro.rd_out (sharer_rdata),
    .\in_u_bank.u_sram_pattern.u_macro.rd_out (pattern_rdata),
    .trigger                                 (trigger)
  );

endmodule

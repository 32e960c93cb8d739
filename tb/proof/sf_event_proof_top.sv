// One bank with the registers and the core reset synchronizer, every other input free but the
// credits. A change inside a bank can reach an output only through this logic.
module sf_event_proof_top #(
  parameter int BANK = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pclk,
  input  logic        presetn,
  input  logic        scan_en,

  input  logic        push_valid,
  input  logic [63:0] push_data,
  output logic        queue_credit,
  output logic        gnt_valid,
  output logic [15:0] gnt_data,
  input  logic        gnt_credit,
  output logic        snp_valid,
  output logic [39:0] snp_addr,
  output logic [1:0]  snp_opcode,
  output logic [15:0] snp_target,
  output logic [11:0] snp_id,
  input  logic        snp_credit,
  input  logic        rsp_valid,
  input  logic [2:0]  rsp_entry,
  input  logic [3:0]  rsp_code,
  output logic [7:0]  entry_live,
  output logic [7:0]  entry_last,

  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        config_needed,
  output logic        core_rst_n,

  input  logic        ev_request,
  input  logic        ev_snoop,
  input  logic        ev_dropped,
  input  logic [7:0]  other_error,
  input  logic [7:0]  other_retry,
  input  logic [7:0]  other_migratory,
  input  logic [7:0]  other_demote,
  input  logic [7:0]  other_promote,
  input  logic [7:0]  other_tag_parity,
  input  logic [7:0]  other_pattern_parity
);

  logic        apb_rst_n;
  logic        cfg_mig_en;
  logic        cfg_par_inject;
  logic        cfg_pat_inject;
  logic [1:0]  cfg_threshold;
  logic [15:0] cfg_mig_mask;
  logic        ev_error;
  logic        ev_retry;
  logic        ev_migratory;
  logic        ev_demote;
  logic        ev_promote;
  logic        ev_tag_parity;
  logic        ev_pattern_parity;
  logic [7:0]  bank_bit;

  assign bank_bit = 8'b1 << BANK;

  // credits
  // The output units return a credit only for a grant or snoop that the bank has sent and that
  // has not been credited yet, at the earliest in the cycle in which it is sent. Any such timing is
  // left free.
  logic [1:0]  grants_out;
  logic [1:0]  snoops_out;
  logic        bank_gnt_credit;
  logic        bank_snp_credit;

  assign bank_gnt_credit = gnt_credit & (gnt_valid | (grants_out != 2'd0));
  assign bank_snp_credit = snp_credit & (snp_valid | (snoops_out != 2'd0));

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      grants_out <= 2'd0;
      snoops_out <= 2'd0;
    end else begin
      grants_out <= grants_out + 2'(gnt_valid) - 2'(bank_gnt_credit);
      snoops_out <= snoops_out + 2'(snp_valid) - 2'(bank_snp_credit);
    end
  end

  sf_reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .rst_n_out (core_rst_n)
  );

  sf_reset_sync u_apb_reset (
    .clk       (pclk),
    .rst_n_in  (presetn),
    .rst_n_out (apb_rst_n)
  );

  sf_bank #(
    .BANK      (BANK),
    .NUM_BANKS (8)
  ) u_bank (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .cfg_mig_en        (cfg_mig_en),
    .cfg_par_inject    (cfg_par_inject),
    .cfg_pat_inject    (cfg_pat_inject),
    .cfg_threshold     (cfg_threshold),
    .cfg_mig_mask      (cfg_mig_mask),
    .push_valid        (push_valid),
    .push_data         (push_data),
    .queue_credit      (queue_credit),
    .gnt_valid         (gnt_valid),
    .gnt_data          (gnt_data),
    .gnt_credit        (bank_gnt_credit),
    .snp_valid         (snp_valid),
    .snp_addr          (snp_addr),
    .snp_opcode        (snp_opcode),
    .snp_target        (snp_target),
    .snp_id            (snp_id),
    .snp_credit        (bank_snp_credit),
    .rsp_valid         (rsp_valid),
    .rsp_entry         (rsp_entry),
    .rsp_code          (rsp_code),
    .entry_live        (entry_live),
    .entry_last        (entry_last),
    .ev_error          (ev_error),
    .ev_retry          (ev_retry),
    .ev_migratory      (ev_migratory),
    .ev_demote         (ev_demote),
    .ev_promote        (ev_promote),
    .ev_tag_parity     (ev_tag_parity),
    .ev_pattern_parity (ev_pattern_parity)
  );

  sf_csr #(.NUM_BANKS(8)) u_csr (
    .clk               (clk),
    .core_rst_n        (core_rst_n),
    .scan_en           (scan_en),
    .pclk              (pclk),
    .apb_rst_n         (apb_rst_n),
    .apb_psel          (apb_psel),
    .apb_penable       (apb_penable),
    .apb_pwrite        (apb_pwrite),
    .apb_paddr         (apb_paddr),
    .apb_pwdata        (apb_pwdata),
    .apb_prdata        (apb_prdata),
    .apb_pready        (apb_pready),
    .apb_pslverr       (apb_pslverr),
    .cfg_mig_en        (cfg_mig_en),
    .cfg_par_inject    (cfg_par_inject),
    .cfg_pat_inject    (cfg_pat_inject),
    .cfg_threshold     (cfg_threshold),
    .cfg_mig_mask      (cfg_mig_mask),
    .config_needed     (config_needed),
    .ev_request        (ev_request),
    .ev_snoop          (ev_snoop),
    .ev_dropped        (ev_dropped),
    .ev_error          ((other_error & ~bank_bit) | (bank_bit & {8{ev_error}})),
    .ev_retry          ((other_retry & ~bank_bit) | (bank_bit & {8{ev_retry}})),
    .ev_migratory      ((other_migratory & ~bank_bit) | (bank_bit & {8{ev_migratory}})),
    .ev_demote         ((other_demote & ~bank_bit) | (bank_bit & {8{ev_demote}})),
    .ev_promote        ((other_promote & ~bank_bit) | (bank_bit & {8{ev_promote}})),
    .ev_tag_parity     ((other_tag_parity & ~bank_bit) | (bank_bit & {8{ev_tag_parity}})),
    .ev_pattern_parity ((other_pattern_parity & ~bank_bit) | (bank_bit & {8{ev_pattern_parity}}))
  );

endmodule

module sf_slice #(
  parameter int NUM_BANKS = 8
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        req_valid,
  input  logic [63:0] req_data,
  output logic        req_ready,

  output logic        gnt_valid,
  output logic [15:0] gnt_data,

  output logic        snp_valid,
  output logic [39:0] snp_addr,
  output logic [1:0]  snp_opcode,
  output logic [15:0] snp_target,
  output logic [11:0] snp_txn_id,
  input  logic        snp_ready,

  input  logic        srsp_valid,
  input  logic [15:0] srsp_data,

  input  logic        pclk,
  input  logic        presetn,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  logic                       core_rst_n;
  logic                       ready_rst_n;
  logic                       apb_rst_n;

  logic                       cfg_mig_en;
  logic                       cfg_par_inject;
  logic                       cfg_pat_inject;
  logic [1:0]                 cfg_threshold;
  logic [15:0]                cfg_mig_mask;
  logic                       config_needed;

  logic [NUM_BANKS-1:0]       push_valid;
  logic [63:0]                push_data;
  logic [NUM_BANKS-1:0]       queue_credit;

  logic [NUM_BANKS-1:0]       bank_gnt_valid;
  logic [NUM_BANKS-1:0][15:0] bank_gnt_data;
  logic [NUM_BANKS-1:0]       bank_gnt_credit;

  logic [NUM_BANKS-1:0]       bank_snp_valid;
  logic [NUM_BANKS-1:0][39:0] bank_snp_addr;
  logic [NUM_BANKS-1:0][1:0]  bank_snp_opcode;
  logic [NUM_BANKS-1:0][15:0] bank_snp_target;
  logic [NUM_BANKS-1:0][11:0] bank_snp_id;
  logic [NUM_BANKS-1:0]       bank_snp_credit;

  logic [NUM_BANKS-1:0]       rsp_valid;
  logic [2:0]                 rsp_entry;
  logic [3:0]                 rsp_code;
  logic [NUM_BANKS-1:0][7:0]  entry_live;
  logic [NUM_BANKS-1:0][7:0]  entry_last;

  logic                       ev_request;
  logic                       ev_snoop;
  logic                       ev_dropped;
  logic [NUM_BANKS-1:0]       ev_error;
  logic [NUM_BANKS-1:0]       ev_retry;
  logic [NUM_BANKS-1:0]       ev_migratory;
  logic [NUM_BANKS-1:0]       ev_demote;
  logic [NUM_BANKS-1:0]       ev_promote;
  logic [NUM_BANKS-1:0]       ev_tag_parity;
  logic [NUM_BANKS-1:0]       ev_pattern_parity;

  // resets
  sf_reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .rst_n_out (core_rst_n)
  );

  // a separate copy keeps the large reset tree out of the req_ready output path
  sf_reset_sync u_ready_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .rst_n_out (ready_rst_n)
  );

  sf_reset_sync u_apb_reset (
    .clk       (pclk),
    .rst_n_in  (presetn),
    .rst_n_out (apb_rst_n)
  );

  // scan chains are stitched after placement
  assign scan_out = '0;

  // intake
  sf_intake #(.NUM_BANKS(NUM_BANKS)) u_intake (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .ready_rst_n   (ready_rst_n),
    .scan_en       (scan_en),
    .config_needed (config_needed),
    .req_valid     (req_valid),
    .req_data      (req_data),
    .req_ready     (req_ready),
    .push_valid    (push_valid),
    .push_data     (push_data),
    .queue_credit  (queue_credit),
    .ev_request    (ev_request)
  );

  // banks
  for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : g_bank
    sf_bank #(
      .BANK      (bank),
      .NUM_BANKS (NUM_BANKS)
    ) u_bank (
      .clk               (clk),
      .rst_n             (core_rst_n),
      .scan_en           (scan_en),
      .cfg_mig_en        (cfg_mig_en),
      .cfg_par_inject    (cfg_par_inject),
      .cfg_pat_inject    (cfg_pat_inject),
      .cfg_threshold     (cfg_threshold),
      .cfg_mig_mask      (cfg_mig_mask),
      .push_valid        (push_valid[bank]),
      .push_data         (push_data),
      .queue_credit      (queue_credit[bank]),
      .gnt_valid         (bank_gnt_valid[bank]),
      .gnt_data          (bank_gnt_data[bank]),
      .gnt_credit        (bank_gnt_credit[bank]),
      .snp_valid         (bank_snp_valid[bank]),
      .snp_addr          (bank_snp_addr[bank]),
      .snp_opcode        (bank_snp_opcode[bank]),
      .snp_target        (bank_snp_target[bank]),
      .snp_id            (bank_snp_id[bank]),
      .snp_credit        (bank_snp_credit[bank]),
      .rsp_valid         (rsp_valid[bank]),
      .rsp_entry         (rsp_entry),
      .rsp_code          (rsp_code),
      .entry_live        (entry_live[bank]),
      .entry_last        (entry_last[bank]),
      .ev_error          (ev_error[bank]),
      .ev_retry          (ev_retry[bank]),
      .ev_migratory      (ev_migratory[bank]),
      .ev_demote         (ev_demote[bank]),
      .ev_promote        (ev_promote[bank]),
      .ev_tag_parity     (ev_tag_parity[bank]),
      .ev_pattern_parity (ev_pattern_parity[bank])
    );
  end

  // grant output
  sf_grant_out #(.NUM_BANKS(NUM_BANKS)) u_grant_out (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .bank_gnt_valid  (bank_gnt_valid),
    .bank_gnt_data   (bank_gnt_data),
    .bank_gnt_credit (bank_gnt_credit),
    .gnt_valid       (gnt_valid),
    .gnt_data        (gnt_data)
  );

  // snoop output
  sf_snoop_out #(.NUM_BANKS(NUM_BANKS)) u_snoop_out (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .bank_snp_valid  (bank_snp_valid),
    .bank_snp_addr   (bank_snp_addr),
    .bank_snp_opcode (bank_snp_opcode),
    .bank_snp_target (bank_snp_target),
    .bank_snp_id     (bank_snp_id),
    .bank_snp_credit (bank_snp_credit),
    .snp_valid       (snp_valid),
    .snp_addr        (snp_addr),
    .snp_opcode      (snp_opcode),
    .snp_target      (snp_target),
    .snp_txn_id      (snp_txn_id),
    .snp_ready       (snp_ready),
    .ev_snoop        (ev_snoop)
  );

  // snoop responses
  sf_snoop_track #(.NUM_BANKS(NUM_BANKS)) u_snoop_track (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .srsp_valid (srsp_valid),
    .srsp_data  (srsp_data),
    .entry_live (entry_live),
    .entry_last (entry_last),
    .rsp_valid  (rsp_valid),
    .rsp_entry  (rsp_entry),
    .rsp_code   (rsp_code),
    .ev_dropped (ev_dropped)
  );

  // registers
  sf_csr #(.NUM_BANKS(NUM_BANKS)) u_csr (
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
    .ev_error          (ev_error),
    .ev_retry          (ev_retry),
    .ev_migratory      (ev_migratory),
    .ev_demote         (ev_demote),
    .ev_promote        (ev_promote),
    .ev_tag_parity     (ev_tag_parity),
    .ev_pattern_parity (ev_pattern_parity)
  );

endmodule

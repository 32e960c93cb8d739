module sf_csr_released #(
  parameter int NUM_BANKS = 8
) (
  input  logic                 clk,
  input  logic                 core_rst_n,
  input  logic                 scan_en,
  input  logic                 pclk,
  input  logic                 apb_rst_n,

  input  logic                 apb_psel,
  input  logic                 apb_penable,
  input  logic                 apb_pwrite,
  input  logic [11:0]          apb_paddr,
  input  logic [31:0]          apb_pwdata,
  output logic [31:0]          apb_prdata,
  output logic                 apb_pready,
  output logic                 apb_pslverr,

  output logic                 cfg_mig_en,
  output logic                 cfg_par_inject,
  output logic                 cfg_pat_inject,
  output logic [1:0]           cfg_threshold,
  output logic [15:0]          cfg_mig_mask,
  output logic                 config_needed,

  input  logic                 ev_request,
  input  logic                 ev_snoop,
  input  logic                 ev_dropped,
  input  logic [NUM_BANKS-1:0] ev_error,
  input  logic [NUM_BANKS-1:0] ev_retry,
  input  logic [NUM_BANKS-1:0] ev_migratory,
  input  logic [NUM_BANKS-1:0] ev_demote,
  input  logic [NUM_BANKS-1:0] ev_promote,
  input  logic [NUM_BANKS-1:0] ev_tag_parity,
  input  logic [NUM_BANKS-1:0] ev_pattern_parity
);

  localparam int COUNTERS = 9;
  localparam int COUNT_BITS = $clog2(NUM_BANKS + 1);

  localparam logic [3:0] INDEX_ID = 4'd0;
  localparam logic [3:0] INDEX_CTRL = 4'd1;
  localparam logic [3:0] INDEX_THRESHOLD = 4'd2;
  localparam logic [3:0] INDEX_STATUS = 4'd3;
  localparam logic [3:0] INDEX_COUNTER_LAST = 4'd12;
  localparam logic [3:0] INDEX_MIG_MASK = 4'd13;
  localparam logic [3:0] INDEX_LAST = 4'd13;

  // handshake levels
  logic                        config_request;
  logic [20:0]                 config_hold;
  logic                        read_request;
  logic [3:0]                  read_index;
  logic                        read_clear;

  logic                        config_ack;
  logic                        read_ack;
  logic                        armed;
  logic [31:0]                 snapshot;

  logic                        config_request_seen;
  logic                        read_request_seen;
  logic                        config_ack_seen;
  logic                        read_ack_seen;
  logic                        armed_seen;
  logic                        config_needed_seen;

  sf_sync #(.WIDTH(2)) u_core_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     ({config_request, read_request}),
    .q     ({config_request_seen, read_request_seen})
  );

  sf_sync #(.WIDTH(4)) u_apb_sync (
    .clk   (pclk),
    .rst_n (1'b1),
    .d     ({config_ack, read_ack, armed, config_needed}),
    .q     ({config_ack_seen, read_ack_seen, armed_seen, config_needed_seen})
  );

  // core domain

  logic                                  core_gated_clk;
  logic                                  core_wake;
  logic                                  event_clk;
  logic                                  event_wake;
  logic                                  bank_events_raw;
  logic                                  events_held;

  logic [NUM_BANKS-1:0]                  error_events;
  logic [NUM_BANKS-1:0]                  retry_events;
  logic [NUM_BANKS-1:0]                  migratory_events;
  logic [NUM_BANKS-1:0]                  demote_events;
  logic [NUM_BANKS-1:0]                  promote_events;
  logic [NUM_BANKS-1:0]                  tag_parity_events;
  logic [NUM_BANKS-1:0]                  pattern_parity_events;

  logic [COUNTERS-1:0][COUNT_BITS-1:0]   increment;
  logic [COUNTERS-1:0][15:0]             counter_low;
  logic [COUNTERS-1:0][15:0]             counter_high;
  logic [COUNTERS-1:0]                   carry;
  logic                                  tag_parity;

  logic                                  config_take;
  logic                                  read_take;
  logic                                  read_capture;
  logic                                  read_settle;
  logic [3:0]                            capture_index;
  logic                                  capture_clear;
  logic [31:0]                           selected;
  logic                                  selected_carry;
  logic                                  snapshot_carry;

  function automatic logic [COUNT_BITS-1:0] population(input logic [NUM_BANKS-1:0] bits);
    population = '0;
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      population = population + COUNT_BITS'(bits[bank]);
    end
  endfunction

  assign bank_events_raw = (|ev_error)
                         | (|ev_retry)
                         | (|ev_migratory)
                         | (|ev_demote)
                         | (|ev_promote)
                         | (|ev_tag_parity)
                         | (|ev_pattern_parity);

  assign events_held = (|error_events)
                     | (|retry_events)
                     | (|migratory_events)
                     | (|demote_events)
                     | (|promote_events)
                     | (|tag_parity_events)
                     | (|pattern_parity_events);

  assign core_wake = !core_rst_n
                   | ev_request
                   | ev_snoop
                   | ev_dropped
                   | bank_events_raw
                   | events_held
                   | (config_request_seen != config_ack)
                   | (read_request_seen != read_ack)
                   | read_capture
                   | read_settle
                   | (|carry)
                   | (!armed && !config_request_seen && !read_request_seen);

  sf_clock_gate u_core_clock_gate (
    .clk         (clk),
    .enable      (core_wake),
    .test_enable (scan_en),
    .gated_clk   (core_gated_clk)
  );

  // bank events
  // the banks are far from here, so their pulses are registered before they are counted
  assign event_wake = !core_rst_n | bank_events_raw | events_held;

  sf_clock_gate u_event_clock_gate (
    .clk         (core_gated_clk),
    .enable      (event_wake),
    .test_enable (scan_en),
    .gated_clk   (event_clk)
  );

  always_ff @(posedge event_clk) begin
    if (!core_rst_n) begin
      error_events <= '0;
      retry_events <= '0;
      migratory_events <= '0;
      demote_events <= '0;
      promote_events <= '0;
      tag_parity_events <= '0;
      pattern_parity_events <= '0;
    end else begin
      error_events <= ev_error;
      retry_events <= ev_retry;
      migratory_events <= ev_migratory;
      demote_events <= ev_demote;
      promote_events <= ev_promote;
      tag_parity_events <= ev_tag_parity;
      pattern_parity_events <= ev_pattern_parity;
    end
  end

  // counters
  assign increment[0] = COUNT_BITS'(ev_request);
  assign increment[1] = population(error_events);
  assign increment[2] = population(retry_events);
  assign increment[3] = population(migratory_events);
  assign increment[4] = population(demote_events);
  assign increment[5] = population(promote_events);
  assign increment[6] = COUNT_BITS'(ev_snoop);
  assign increment[7] = COUNT_BITS'(ev_dropped);
  assign increment[8] = population(pattern_parity_events);

  // Each half of a counter has a gate of its own, written out because synthesis infers none for
  // a register whose enable holds the core reset.
  for (genvar index = 0; index < COUNTERS; index++) begin : g_counter
    logic        low_wake;
    logic        high_wake;
    logic        low_clk;
    logic        high_clk;
    logic [15:0] low;
    logic [15:0] high;
    logic        low_carry;

    assign low_wake = !core_rst_n | (increment[index] != '0) | low_carry;
    assign high_wake = !core_rst_n | low_carry;

    sf_clock_gate u_low_clock_gate (
      .clk         (core_gated_clk),
      .enable      (low_wake),
      .test_enable (scan_en),
      .gated_clk   (low_clk)
    );

    sf_clock_gate u_high_clock_gate (
      .clk         (core_gated_clk),
      .enable      (high_wake),
      .test_enable (scan_en),
      .gated_clk   (high_clk)
    );

    // the upper half takes the carry a cycle later to keep the adder short
    always_ff @(posedge low_clk) begin
      if (!core_rst_n) begin
        {low_carry, low} <= '0;
      end else begin
        {low_carry, low} <= {1'b0, low} + 17'(increment[index]);
      end
    end

    always_ff @(posedge high_clk) begin
      if (!core_rst_n) begin
        high <= '0;
      end else begin
        high <= high + 16'd1;
      end
    end

    assign counter_low[index] = low;
    assign counter_high[index] = high;
    assign carry[index] = low_carry;
  end

  // sticky tag parity
  always_ff @(posedge core_gated_clk) begin
    if (!core_rst_n) begin
      tag_parity <= 1'b0;
    end else if ((|tag_parity_events) || (read_capture && capture_clear)) begin
      tag_parity <= |tag_parity_events;
    end
  end

  // arming
  // after a core reset no request is taken until both requests have been seen low, so a request
  // raised before the reset is never served from the cleared state
  always_ff @(posedge core_gated_clk) begin
    if (!core_rst_n) begin
      armed <= 1'b0;
    end else if (!armed && !config_request_seen && !read_request_seen) begin
      armed <= 1'b1;
    end
  end

  // configuration bundle
  assign config_take = config_request_seen & !config_ack & armed;

  always_ff @(posedge core_gated_clk) begin
    if (!core_rst_n) begin
      config_ack <= 1'b0;
      config_needed <= 1'b1;
      cfg_mig_en <= 1'b1;
      cfg_par_inject <= 1'b0;
      cfg_pat_inject <= 1'b0;
      cfg_threshold <= 2'd2;
      cfg_mig_mask <= 16'hFFFF;
    end else begin
      if (config_take) begin
        config_ack <= 1'b1;
        config_needed <= 1'b0;
        {cfg_mig_mask, cfg_mig_en, cfg_par_inject, cfg_pat_inject, cfg_threshold} <= config_hold;
      end else if (!config_request_seen && config_ack) begin
        config_ack <= 1'b0;
      end
    end
  end

  // counter snapshot
  // the snapshot is read, then a pending carry is added, and only then is the acknowledge raised
  assign read_take = read_request_seen & !read_ack & armed & !read_capture & !read_settle;

  always_ff @(posedge core_gated_clk) begin
    if (!core_rst_n) begin
      read_ack <= 1'b0;
      read_capture <= 1'b0;
      read_settle <= 1'b0;
    end else begin
      if (read_settle) begin
        read_ack <= 1'b1;
      end else if (!read_request_seen && read_ack) begin
        read_ack <= 1'b0;
      end
      if (read_take || read_capture) begin
        read_capture <= read_take;
      end
      if (read_capture || read_settle) begin
        read_settle <= read_capture;
      end
    end
  end

  always_ff @(posedge core_gated_clk) begin
    if (read_take) begin
      capture_index <= read_index;
      capture_clear <= read_clear;
    end
  end

  always_comb begin
    selected = '0;
    selected_carry = 1'b0;
    if (capture_index == INDEX_STATUS) begin
      selected = {30'd0, config_needed, tag_parity};
    end
    for (int index = 0; index < COUNTERS; index++) begin
      if (capture_index == 4'(index + 4)) begin
        selected = {counter_high[index], counter_low[index]};
        selected_carry = carry[index];
      end
    end
  end

  // the snapshot is not reset, so a core reset never changes it under an APB read
  always_ff @(posedge core_gated_clk) begin
    if (read_capture) begin
      snapshot <= selected;
      snapshot_carry <= selected_carry;
    end else if (read_settle && snapshot_carry) begin
      snapshot[31:16] <= snapshot[31:16] + 16'd1;
    end
  end

  // APB domain

  logic        apb_gated_clk;
  logic        apb_wake;
  logic        setup;
  logic [3:0]  index;
  logic        mapped;
  logic        core_down;
  logic        config_write;
  logic        status_clear;
  logic        core_access;

  logic        mig_en;
  logic        par_inject;
  logic        pat_inject;
  logic [1:0]  threshold;
  logic [15:0] mig_mask;
  logic        config_dirty;
  logic        config_start;
  logic        read_start;

  logic        busy;
  logic        busy_config;
  logic        write_loaded;
  logic        read_raised;
  logic        read_done;
  logic [31:0] read_value;

  logic        respond;
  logic        respond_error;
  logic [31:0] respond_data;
  logic        ready_reg;
  logic        error_reg;
  logic [31:0] data_reg;

  // decode
  // an access starts on psel alone, so one whose setup phase fell in the reset synchronizer's
  // release cycles is still answered once the port leaves reset
  assign setup = apb_psel & !busy & !ready_reg;
  assign index = apb_paddr[5:2];
  assign mapped = (apb_paddr[11:6] == 6'd0) & (apb_paddr[1:0] == 2'd0) & (index <= INDEX_LAST);
  assign core_down = config_needed_seen | !armed_seen;

  assign config_write = setup & mapped & apb_pwrite
                      & ((index == INDEX_CTRL) | (index == INDEX_THRESHOLD) | (index == INDEX_MIG_MASK));
  assign status_clear = apb_pwrite & (index == INDEX_STATUS) & apb_pwdata[0];
  assign core_access = mapped & (apb_pwrite ? ((index == INDEX_CTRL) | (index == INDEX_THRESHOLD)
                                               | (index == INDEX_MIG_MASK) | status_clear)
                                            : ((index >= INDEX_STATUS) & (index <= INDEX_COUNTER_LAST)));

  // APB clock
  // Every register here changes only on an access, a configuration transfer or a counter read
  // in flight, or a core that waits for its configuration, so the gate is closed otherwise.
  assign apb_wake = !apb_rst_n | apb_psel | busy | ready_reg | config_request | config_dirty
                  | config_needed_seen | read_request;

  sf_clock_gate u_apb_clock_gate (
    .clk         (pclk),
    .enable      (apb_wake),
    .test_enable (scan_en),
    .gated_clk   (apb_gated_clk)
  );

  // registers
  always_ff @(posedge apb_gated_clk) begin
    if (!apb_rst_n) begin
      mig_en <= 1'b1;
      par_inject <= 1'b0;
      pat_inject <= 1'b0;
      threshold <= 2'd2;
      mig_mask <= 16'hFFFF;
    end else if (config_write) begin
      if (index == INDEX_CTRL) begin
        mig_en <= apb_pwdata[0];
        par_inject <= apb_pwdata[1];
        pat_inject <= apb_pwdata[2];
      end else if (index == INDEX_THRESHOLD) begin
        threshold <= apb_pwdata[1:0];
      end else begin
        mig_mask <= apb_pwdata[15:0];
      end
    end
  end

  // configuration sender
  // every write marks the bundle dirty and the whole bundle is sent again, so a write that meets a
  // transfer in flight or a core reset still reaches the core
  assign config_start = !config_request & !config_ack_seen & armed_seen & (config_dirty | config_needed_seen) & !config_write;

  always_ff @(posedge apb_gated_clk) begin
    if (!apb_rst_n) begin
      config_dirty <= 1'b1;
      config_request <= 1'b0;
    end else begin
      if (config_write || config_start) begin
        config_dirty <= config_write;
      end
      if (config_start) begin
        config_request <= 1'b1;
      end else if (config_request && (config_ack_seen || !armed_seen)) begin
        config_request <= 1'b0;
      end
    end
  end

  always_ff @(posedge apb_gated_clk) begin
    if (config_start) begin
      config_hold <= {mig_mask, mig_en, par_inject, pat_inject, threshold};
    end
  end

  // snapshot requester
  assign read_start = busy & !busy_config & !read_raised & !read_request & !read_ack_seen & armed_seen;

  always_ff @(posedge apb_gated_clk) begin
    if (!apb_rst_n) begin
      read_request <= 1'b0;
    end else if (read_start) begin
      read_request <= 1'b1;
    end else if (read_request && (read_ack_seen || !armed_seen)) begin
      read_request <= 1'b0;
    end
  end

  always_ff @(posedge apb_gated_clk) begin
    if (read_start) begin
      read_index <= index;
      read_clear <= apb_pwrite;
    end
  end

  always_ff @(posedge apb_gated_clk) begin
    if (read_request && read_ack_seen) begin
      read_value <= snapshot;
    end
  end

  // access tracking
  always_comb begin
    respond = 1'b0;
    respond_error = 1'b0;
    respond_data = '0;
    if (setup) begin
      if (!mapped) begin
        respond = 1'b1;
        respond_error = 1'b1;
      end else if (core_access && core_down) begin
        respond = 1'b1;
        respond_error = 1'b1;
        respond_data = (index == INDEX_STATUS && !apb_pwrite) ? 32'h2 : 32'h0;
      end else if (!core_access) begin
        respond = 1'b1;
        case (index)
          INDEX_ID: respond_data = {16'd0, 4'd2, 4'(NUM_BANKS), 8'h5F};
          INDEX_CTRL: respond_data = {29'd0, pat_inject, par_inject, mig_en};
          INDEX_THRESHOLD: respond_data = {30'd0, threshold};
          INDEX_MIG_MASK: respond_data = {16'd0, mig_mask};
          default: respond_data = '0;
        endcase
        if (apb_pwrite) begin
          respond_data = '0;
        end
      end
    end else if (busy) begin
      if (core_down) begin
        respond = 1'b1;
        respond_error = 1'b1;
        respond_data = (index == INDEX_STATUS && !apb_pwrite) ? 32'h2 : 32'h0;
      end else if (busy_config) begin
        respond = write_loaded & config_request & config_ack_seen;
      end else if (read_done) begin
        respond = 1'b1;
        respond_data = apb_pwrite ? 32'h0 : read_value;
      end
    end
  end

  always_ff @(posedge apb_gated_clk) begin
    if (!apb_rst_n) begin
      busy <= 1'b0;
      busy_config <= 1'b0;
      write_loaded <= 1'b0;
      read_raised <= 1'b0;
      read_done <= 1'b0;
    end else begin
      if ((setup && core_access && !core_down) || (busy && respond)) begin
        busy <= setup;
        busy_config <= setup & apb_pwrite & !status_clear;
      end
      if (respond || (busy_config && config_start)) begin
        write_loaded <= !respond;
      end
      if (respond || read_start) begin
        read_raised <= !respond;
      end
      if (respond || (read_raised && read_request && read_ack_seen)) begin
        read_done <= !respond;
      end
    end
  end

  // response registers
  always_ff @(posedge apb_gated_clk) begin
    if (!apb_rst_n) begin
      ready_reg <= 1'b0;
      error_reg <= 1'b0;
      data_reg <= '0;
    end else begin
      if (respond || ready_reg) begin
        ready_reg <= respond;
        error_reg <= respond & respond_error;
        data_reg <= respond ? respond_data : 32'h0;
      end
    end
  end

  // the port is quiet from the moment presetn falls
  assign apb_pready = ready_reg & apb_rst_n;
  assign apb_pslverr = error_reg & apb_rst_n;
  assign apb_prdata = data_reg & {32{apb_rst_n}};

endmodule

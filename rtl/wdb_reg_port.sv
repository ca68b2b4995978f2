// Register port and register file

module wdb_reg_port #(
  parameter int WAYS = 8
) (
  input  logic        clk_cfg,
  input  logic        cfg_rst_n,
  input  logic        clk_ck,
  input  logic        rst_ck_n,
  input  logic        cfg_req,
  input  logic        cfg_we,
  input  logic [5:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,
  output logic        ctrl_enable,
  output logic        link_ecc_en,
  output logic        odecc_en,
  output logic [5:0]  twtr,
  output logic [5:0]  wrlat,
  output logic [15:0] merge_timeout,
  input  logic        status_empty,
  input  logic        merge_sync,
  input  logic        grant_dropped,
  input  logic [1:0]  ecc_corrected,
  input  logic        ecc_uncorrected,
  input  logic        uncorr_err_set,
  input  logic        merge_timeout_set
);

  localparam logic [5:0] ADDRESS_CTRL = 6'h00;
  localparam logic [5:0] ADDRESS_STATUS = 6'h01;
  localparam logic [5:0] ADDRESS_TWTR = 6'h02;
  localparam logic [5:0] ADDRESS_WRLAT = 6'h03;
  localparam logic [5:0] ADDRESS_MERGE_TIMEOUT = 6'h04;
  localparam logic [5:0] ADDRESS_GRANT_DROPS = 6'h05;
  localparam logic [5:0] ADDRESS_ECC_CORRECTED = 6'h06;
  localparam logic [5:0] ADDRESS_ECC_UNCORRECTED = 6'h07;
  localparam logic [5:0] ADDRESS_ID = 6'h0F;
  localparam logic [31:0] ID_VALUE = 32'h5744_0000 | 32'(WAYS);
  localparam logic [5:0] WRLAT_MINIMUM = 6'd8;

  logic        cfg_reset_n;
  logic        core_ready;
  logic        core_ready_sampled;
  logic        request;
  logic        acknowledge;
  logic        ack_seen;
  logic        start;
  logic        finish;
  logic        request_we;
  logic [5:0]  request_address;
  logic [15:0] request_wdata;

  logic        request_seen;
  logic        ack_ck;
  logic        core_on;
  logic        access;
  logic        write;
  logic [31:0] read_value;
  logic [31:0] read_data_ck;

  logic        locked;
  logic        ctrl_write;
  logic        status_write;
  logic        twtr_write;
  logic        wrlat_write;
  logic        timeout_write;
  logic        mode_change;
  logic        refused;
  logic        status_uncorrected;
  logic        status_timeout;
  logic        status_refused;
  logic [15:0] grant_drops;
  logic [15:0] corrected_count;
  logic [15:0] uncorrected_count;

  // Synchronize cfg_rst_n into clk_cfg
  wdb_sync #(
    .WIDTH(1),
    .CLEAR(1'b1)
  ) cfg_reset_sync (
    .clk(clk_cfg),
    .clear_n(cfg_rst_n),
    .d(1'b1),
    .q(cfg_reset_n)
  );

  // Hold off completion while the register file is in reset, so that an
  // acknowledge cut short by rst_n is never taken as a finished access.
  wdb_sync #(
    .WIDTH(1),
    .CLEAR(1'b1)
  ) core_reset_sync (
    .clk(clk_cfg),
    .clear_n(rst_ck_n),
    .d(1'b1),
    .q(core_ready)
  );

  // Sample the reset state once more, so that completion changes only at clk_cfg edges.
  // The synchronizer is cleared at any time, and the request, acknowledge and read data
  // flops each decode completion, so a fall that reached them on both sides of one edge
  // would split the handshake.
  always_ff @(posedge clk_cfg) begin
    core_ready_sampled <= core_ready;
  end

  // Synchronize the acknowledge into clk_cfg
  wdb_sync #(
    .WIDTH(1)
  ) ack_sync (
    .clk(clk_cfg),
    .clear_n(1'b1),
    .d(ack_ck),
    .q(ack_seen)
  );

  assign start = cfg_req & ~request & ~acknowledge;
  assign finish = request & ack_seen & core_ready_sampled;

  // Run the four-phase handshake on clk_cfg.
  // cfg_ack falls only after the clk_ck acknowledge has, so a new request never meets a stale one.
  // A cfg_rst_n pulse holds the handshake for two clk_cfg edges after its release, which outlasts
  // the acknowledge of a request that it dropped.
  always_ff @(posedge clk_cfg) begin
    if (!cfg_reset_n) begin
      request <= 1'b0;
      acknowledge <= 1'b0;
    end else if (start) begin
      request <= 1'b1;
    end else if (finish) begin
      request <= 1'b0;
      acknowledge <= 1'b1;
    end else if (acknowledge && !cfg_req && !ack_seen) begin
      acknowledge <= 1'b0;
    end
  end

  // Hold the request fields while the request is up
  always_ff @(posedge clk_cfg) begin
    if (start) begin
      request_we <= cfg_we;
      request_address <= cfg_addr;
      request_wdata <= cfg_wdata[15:0];
    end
  end

  // Capture the read data when the acknowledge arrives
  always_ff @(posedge clk_cfg) begin
    if (!cfg_reset_n) begin
      cfg_rdata <= '0;
    end else if (finish) begin
      cfg_rdata <= read_data_ck;
    end
  end

  assign cfg_ack = acknowledge & cfg_reset_n;

  // Synchronize the request into clk_ck
  wdb_sync #(
    .WIDTH(1)
  ) request_sync (
    .clk(clk_ck),
    .clear_n(1'b1),
    .d(request),
    .q(request_seen)
  );

  // Sample the core reset in clk_ck. From its fall on no access starts and the read data holds,
  // because an access performed before the fall can still be acknowledged after it.
  always_ff @(posedge clk_ck) begin
    core_on <= rst_ck_n;
  end

  assign access = request_seen & ~ack_ck & core_on;
  assign write = access & request_we;

  // Acknowledge each access once, until the request drops
  always_ff @(posedge clk_ck) begin
    if (!rst_ck_n) begin
      ack_ck <= 1'b0;
    end else if (access) begin
      ack_ck <= 1'b1;
    end else if (!request_seen) begin
      ack_ck <= 1'b0;
    end
  end

  // Decode the write
  assign ctrl_write = write & (request_address == ADDRESS_CTRL);
  assign status_write = write & (request_address == ADDRESS_STATUS);
  assign twtr_write = write & (request_address == ADDRESS_TWTR);
  assign wrlat_write = write & (request_address == ADDRESS_WRLAT);
  assign timeout_write = write & (request_address == ADDRESS_MERGE_TIMEOUT);

  // Refuse a change of mode or timing while enabled or not empty.
  // Writing a field's present value is no change, so a read-modify-write
  // of CTRL that only clears ENABLE is never refused.
  assign locked = ctrl_enable | ~status_empty;
  assign mode_change = (ctrl_write & (request_wdata[2:1] != {odecc_en, link_ecc_en}))
                     | (twtr_write & (request_wdata[5:0] != twtr))
                     | (wrlat_write & (request_wdata[5:0] != wrlat))
                     | (timeout_write & (request_wdata[15:0] != merge_timeout));
  assign refused = (mode_change & locked) | (wrlat_write & (request_wdata[5:0] < WRLAT_MINIMUM));

  // Update the control fields
  always_ff @(posedge clk_ck) begin
    if (!rst_ck_n) begin
      ctrl_enable <= 1'b0;
      link_ecc_en <= 1'b0;
      odecc_en <= 1'b0;
      twtr <= 6'd16;
      wrlat <= 6'd12;
      merge_timeout <= 16'd1024;
    end else begin
      if (ctrl_write) begin
        ctrl_enable <= request_wdata[0];
      end
      if (ctrl_write && !refused) begin
        link_ecc_en <= request_wdata[1];
        odecc_en <= request_wdata[2];
      end
      if (twtr_write && !refused) begin
        twtr <= request_wdata[5:0];
      end
      if (wrlat_write && !refused) begin
        wrlat <= request_wdata[5:0];
      end
      if (timeout_write && !refused) begin
        merge_timeout <= request_wdata[15:0];
      end
    end
  end

  // Keep the sticky flags, letting a new event win over its clearing write
  always_ff @(posedge clk_ck) begin
    if (!rst_ck_n) begin
      status_uncorrected <= 1'b0;
      status_timeout <= 1'b0;
      status_refused <= 1'b0;
    end else begin
      status_uncorrected <= (status_uncorrected & ~(status_write & request_wdata[1])) | uncorr_err_set;
      status_timeout <= (status_timeout & ~(status_write & request_wdata[2])) | merge_timeout_set;
      status_refused <= (status_refused & ~(status_write & request_wdata[3])) | refused;
    end
  end

  // Count events, saturating. A clearing write keeps the events of its own cycle.
  function automatic logic [15:0] counted(input logic [15:0] count, input logic clear, input logic [1:0] increment);
    logic [16:0] sum;
    sum = (clear ? 17'd0 : {1'b0, count}) + {15'd0, increment};
    counted = sum[16] ? 16'hFFFF : sum[15:0];
  endfunction

  always_ff @(posedge clk_ck) begin
    if (!rst_ck_n) begin
      grant_drops <= '0;
      corrected_count <= '0;
      uncorrected_count <= '0;
    end else begin
      grant_drops <= counted(grant_drops, write & (request_address == ADDRESS_GRANT_DROPS), {1'b0, grant_dropped});
      corrected_count <= counted(corrected_count, write & (request_address == ADDRESS_ECC_CORRECTED), ecc_corrected);
      uncorrected_count <= counted(uncorrected_count, write & (request_address == ADDRESS_ECC_UNCORRECTED), {1'b0, ecc_uncorrected});
    end
  end

  // Select the read data, as it was before the access
  always_comb begin
    read_value = '0;
    case (request_address)
      ADDRESS_CTRL: read_value[2:0] = {odecc_en, link_ecc_en, ctrl_enable};
      ADDRESS_STATUS: read_value[4:0] = {merge_sync, status_refused, status_timeout, status_uncorrected, status_empty};
      ADDRESS_TWTR: read_value[5:0] = twtr;
      ADDRESS_WRLAT: read_value[5:0] = wrlat;
      ADDRESS_MERGE_TIMEOUT: read_value[15:0] = merge_timeout;
      ADDRESS_GRANT_DROPS: read_value[15:0] = grant_drops;
      ADDRESS_ECC_CORRECTED: read_value[15:0] = corrected_count;
      ADDRESS_ECC_UNCORRECTED: read_value[15:0] = uncorrected_count;
      ADDRESS_ID: read_value = ID_VALUE;
      default: read_value = '0;
    endcase
  end

  // Hold the read data for clk_cfg until the next access
  always_ff @(posedge clk_ck) begin
    if (access) begin
      read_data_ck <= read_value;
    end
  end

endmodule

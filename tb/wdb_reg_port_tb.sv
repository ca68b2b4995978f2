// Register port reset testbench
`timescale 1ns/1fs

module wdb_reg_port_tb;

  // Clocks and sweep
  localparam realtime CK_PERIOD = 0.9375;
  localparam realtime CFG_PERIOD = 10.0;
  localparam realtime CFG_PHASE = 0.015;
  localparam int PHASES = 8;
  localparam realtime PHASE_STEP = CK_PERIOD / PHASES;
  localparam int EDGE_POSITIONS = 7;
  localparam int GRID_POSITIONS = 75;
  localparam int POSITIONS = EDGE_POSITIONS + GRID_POSITIONS;

  // A fall closer than SPLIT_WINDOW to a clk_cfg edge can reach the flops that decode
  // it on both sides of that edge. Deposits are made just after the edge.
  localparam realtime FALL_LEAD = 0.030;
  localparam realtime SPLIT_WINDOW = 0.100;
  localparam realtime PROBE_DELAY = 0.001;
  localparam realtime DEPOSIT_DELAY = 0.001;
  localparam realtime PHASE_TOLERANCE = 0.001;

  localparam int RESET_CYCLES = 16;
  localparam int ACK_TIMEOUT = 30;
  localparam int IDLE_EDGES = 8;
  localparam int PRINTED_ERRORS = 40;
  localparam realtime WATCHDOG = 5.0e6;

  // Registers
  localparam logic [5:0] ADDRESS_CTRL = 6'h00;
  localparam logic [5:0] ADDRESS_TWTR = 6'h02;
  localparam logic [5:0] ADDRESS_ID = 6'h0F;
  localparam logic [31:0] ID_VALUE = 32'h5744_0008;
  localparam logic [31:0] TWTR_BEFORE = 32'd42;
  localparam logic [31:0] TWTR_RESET = 32'd16;
  localparam logic [31:0] TWTR_AFTER = 32'd21;
  localparam logic [31:0] LOADED_BITS = 32'h0000_FFFF;

  // State deposited at the edge after the fall
  localparam int SPLIT_HANDSHAKE = 0;
  localparam int SPLIT_READ_DATA = 1;
  localparam int LATE_SAMPLE = 2;

  // Outcome of the access under test
  localparam int NO_ACK = 0;
  localparam int BEFORE_FALL = 1;
  localparam int FIRST_EDGE = 2;
  localparam int SECOND_EDGE = 3;
  localparam int AFTER_RELEASE = 4;

  logic clk_ck = 1'b0;
  logic clk_cfg = 1'b0;
  logic rst_n = 1'b1;
  logic cfg_rst_n = 1'b1;
  logic rst_ck_n;
  logic cfg_req = 1'b0;
  logic cfg_we = 1'b0;
  logic [5:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic cfg_ack;
  logic [31:0] cfg_rdata;
  logic ctrl_enable;
  logic link_ecc_en;
  logic odecc_en;
  logic [5:0] twtr;
  logic [5:0] wrlat;
  logic [15:0] merge_timeout;

  // Release rst_ck_n as the block's reset synchronizer does
  wdb_sync #(
    .WIDTH(1),
    .CLEAR(1'b1)
  ) reset_ck_sync (
    .clk(clk_ck),
    .clear_n(rst_n),
    .d(1'b1),
    .q(rst_ck_n)
  );

  wdb_reg_port #(
    .WAYS(8)
  ) dut (
    .clk_cfg(clk_cfg),
    .cfg_rst_n(cfg_rst_n),
    .clk_ck(clk_ck),
    .rst_ck_n(rst_ck_n),
    .cfg_req(cfg_req),
    .cfg_we(cfg_we),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata),
    .ctrl_enable(ctrl_enable),
    .link_ecc_en(link_ecc_en),
    .odecc_en(odecc_en),
    .twtr(twtr),
    .wrlat(wrlat),
    .merge_timeout(merge_timeout),
    .status_empty(1'b1),
    .merge_sync(1'b0),
    .grant_dropped(1'b0),
    .ecc_corrected(2'b00),
    .ecc_uncorrected(1'b0),
    .uncorr_err_set(1'b0),
    .merge_timeout_set(1'b0)
  );

  // Run clk_ck, and clk_cfg with a phase that can be moved between groups
  always #(CK_PERIOD / 2) clk_ck = ~clk_ck;

  realtime cfg_shift = 0.0;

  initial begin
    #3.1;
    forever begin
      clk_cfg = 1'b1;
      #(CFG_PERIOD / 2);
      clk_cfg = 1'b0;
      #(CFG_PERIOD / 2 + cfg_shift);
      cfg_shift = 0.0;
    end
  end

  function automatic realtime ck_phase(input realtime moment);
    realtime offset;
    offset = moment - CK_PERIOD / 2;
    return offset - $floor(offset / CK_PERIOD) * CK_PERIOD;
  endfunction

  // Errors
  int errors = 0;
  string trial_name = "reset";

  task automatic report_error(input string message);
    errors++;
    if (errors <= PRINTED_ERRORS)
      $display("reg_port_reset: ERROR in %s: %s", trial_name, message);
  endtask

  // Judge every rise of cfg_ack a quarter period after its edge, once any deposit is made
  int cfg_edges = 0;
  realtime edge_time = 0.0;
  logic ack_before = 1'b0;
  bit access_open = 1'b0;
  int access_rises = 0;
  int rise_edge = 0;
  realtime rise_time = 0.0;
  logic enable_at_rise = 1'b0;

  always @(posedge clk_cfg) begin
    cfg_edges++;
    edge_time = $realtime;
    #(CFG_PERIOD / 4);
    if (cfg_ack === 1'b1 && ack_before !== 1'b1) begin
      if (cfg_req !== 1'b1 || !access_open) begin
        report_error($sformatf("cfg_ack rose at clk_cfg edge %0d while cfg_req was low", cfg_edges));
      end else begin
        access_rises++;
        if (access_rises > 1)
          report_error($sformatf("cfg_ack rose a second time for one request, at clk_cfg edge %0d", cfg_edges));
        rise_edge = cfg_edges;
        rise_time = edge_time;
        enable_at_rise = ctrl_enable;
      end
    end
    ack_before = cfg_ack;
  end

  // Watch CTRL.ENABLE from the release of rst_ck_n
  bit watch_enable = 1'b0;
  bit enable_seen = 1'b0;

  always @(posedge clk_ck) begin
    if (watch_enable && ctrl_enable === 1'b1)
      enable_seen = 1'b1;
  end

  // Host side of the four-phase handshake, on the falling edge of clk_cfg
  task automatic host_access(input logic write, input logic [5:0] address, input logic [31:0] data,
                             input int latest, output logic [31:0] value, output bit acknowledged);
    int waited;
    int sampled_edge;
    int latency;

    // Wait for cfg_ack low
    @(negedge clk_cfg);
    waited = 0;
    while (cfg_ack !== 1'b0 && waited < ACK_TIMEOUT) begin
      @(negedge clk_cfg);
      waited++;
    end
    if (cfg_ack !== 1'b0)
      report_error($sformatf("cfg_ack still high %0d clk_cfg edges after cfg_req fell", ACK_TIMEOUT));

    // Raise the request
    cfg_we = write;
    cfg_addr = address;
    cfg_wdata = data;
    cfg_req = 1'b1;
    access_open = 1'b1;
    access_rises = 0;
    sampled_edge = cfg_edges + 1;

    // Hold it until cfg_ack
    waited = 0;
    do begin
      @(negedge clk_cfg);
      waited++;
    end while (cfg_ack !== 1'b1 && waited < ACK_TIMEOUT);
    acknowledged = cfg_ack === 1'b1 && access_rises > 0;
    value = cfg_rdata;
    cfg_req = 1'b0;
    access_open = 1'b0;

    // Check the latency from the first edge that sampled the request
    latency = rise_edge - sampled_edge;
    if (!acknowledged)
      report_error($sformatf("no cfg_ack for the access to address 0x%02h (cfg_we %b) within %0d clk_cfg edges",
                             address, write, ACK_TIMEOUT));
    else if (latency < 3)
      report_error($sformatf("cfg_ack rose at edge %0d after the request was sampled, before the access could be performed",
                             latency));
    else if (latest > 0 && latency > latest)
      report_error($sformatf("cfg_ack rose at edge %0d after the request was sampled, later than edge %0d",
                             latency, latest));
  endtask

  // Counters, indexed by write (0) and read (1)
  int trials = 0;
  int failed_trials = 0;
  int splits = 0;
  int late_samples = 0;
  int finishing_falls [2] = '{0, 0};
  int outcomes [2][5] = '{'{0, 0, 0, 0, 0}, '{0, 0, 0, 0, 0}};
  int reset_value_reads = 0;

  // Fall and release of rst_n
  int fall_edge = 0;
  realtime fall_time = 0.0;
  bit performed_before_fall = 1'b0;
  realtime release_time = 0.0;

  task automatic apply_fall(input realtime moment, input int variant, input int hold, input int kind,
                            output bit split, output bit near);
    logic finish_before;
    logic finish_after;
    logic [31:0] loaded_data;
    logic [31:0] mixed_data;
    logic ready_before;
    realtime gap;

    split = 1'b0;
    near = 1'b0;
    ready_before = 1'b0;
    #(moment - $realtime);

    // Sample the completion decision on both sides of the fall
    finish_before = dut.finish;
    performed_before_fall = dut.ack_ck === 1'b1;
    loaded_data = dut.read_data_ck;
`ifdef READY_SAMPLED
    ready_before = dut.core_ready_sampled;
`endif
    rst_n = 1'b0;
    fall_time = $realtime;
    fall_edge = cfg_edges;
    gap = edge_time + CFG_PERIOD - fall_time;
    near = gap <= SPLIT_WINDOW;
    #(PROBE_DELAY);
    finish_after = dut.finish;
    if (near && finish_before === 1'b1)
      finishing_falls[kind]++;

    if (variant == LATE_SAMPLE) begin
      // Let the completion sample keep its old value, as a flop whose setup the fall violated can
      if (near) begin
        @(posedge clk_cfg);
        #(DEPOSIT_DELAY);
`ifdef READY_SAMPLED
        if (ready_before === 1'b1 && dut.core_ready_sampled === 1'b0) begin
          dut.core_ready_sampled = 1'b1;
          late_samples++;
        end
`endif
      end
    end else if (near && finish_before !== finish_after) begin
      // Split the flops that decode finish, as the fall reaching them on both sides of the edge can
      split = 1'b1;
      splits++;
      @(posedge clk_cfg);
      #(DEPOSIT_DELAY);
      if (variant == SPLIT_READ_DATA) begin
        mixed_data = (loaded_data & LOADED_BITS) | (dut.cfg_rdata & ~LOADED_BITS);
        dut.request = 1'b0;
        dut.acknowledge = 1'b1;
        dut.cfg_rdata = mixed_data;
      end else begin
        dut.request = 1'b1;
        dut.acknowledge = 1'b1;
      end
    end

    // Hold rst_n for its length and let the synchronizer release rst_ck_n
    #(fall_time + hold * CK_PERIOD - $realtime);
    rst_n = 1'b1;
    @(posedge rst_ck_n);
    release_time = $realtime;
    watch_enable = kind == 0;
  endtask

  // Reset both halves after a failed trial, so that the next one starts clean
  task automatic recover();
    cfg_req = 1'b0;
    access_open = 1'b0;
    watch_enable = 1'b0;
    cfg_rst_n = 1'b0;
    rst_n = 1'b0;
    #(4 * CFG_PERIOD);
    cfg_rst_n = 1'b1;
    rst_n = 1'b1;
    repeat (8) @(posedge clk_cfg);
  endtask

  function automatic string operation(input int kind);
    if (kind == 0)
      return "CTRL write";
    return "TWTR read";
  endfunction

  function automatic string describe(input int kind, input int group, input int position, input int variant);
    string where;
    string how;
    if (position < EDGE_POSITIONS)
      where = $sformatf("rst_n falling %0.0f ps before clk_cfg edge %0d of the access", FALL_LEAD * 1000, position + 1);
    else
      where = $sformatf("rst_n falling in clk_ck cycle %0d of the access", position - EDGE_POSITIONS);
    case (variant)
      SPLIT_READ_DATA: how = ", read data split";
      LATE_SAMPLE: how = ", late completion sample";
      default: how = "";
    endcase
    return $sformatf("%s, phase %0d, %s%s", operation(kind), group + 1, where, how);
  endfunction

  realtime group_phase = 0.0;

  task automatic run_trial(input int kind, input int group, input int position, input int variant,
                           output bit split, output bit near);
    logic [31:0] value;
    logic [31:0] tested_value;
    logic [31:0] expected;
    bit acknowledged;
    bit tested_acknowledged;
    int tested_rise_edge;
    realtime tested_rise_time;
    logic tested_enable;
    realtime moment;
    int outcome;
    int errors_before;
    bit value_right;

    errors_before = errors;
    trials++;
    trial_name = describe(kind, group, position, variant);

    // Set TWTR and leave the ID in cfg_rdata
    host_access(1'b1, ADDRESS_TWTR, TWTR_BEFORE, 4, value, acknowledged);
    host_access(1'b0, ADDRESS_ID, 32'd0, 4, value, acknowledged);
    if (acknowledged && value !== ID_VALUE)
      report_error($sformatf("read of ID returned 0x%08h", value));

    // Start on an edge of the group's clock phase, once the last acknowledge has fallen
    while (cfg_ack !== 1'b0)
      @(negedge clk_cfg);
    @(posedge clk_cfg);
    while (ck_phase($realtime) - group_phase > PHASE_TOLERANCE || group_phase - ck_phase($realtime) > PHASE_TOLERANCE)
      @(posedge clk_cfg);
    if (position < EDGE_POSITIONS)
      moment = $realtime + (position + 1) * CFG_PERIOD - FALL_LEAD;
    else
      moment = $realtime + (position - EDGE_POSITIONS) * CK_PERIOD + CK_PERIOD / 2;

    // Run the access with rst_n falling at the chosen moment
    enable_seen = 1'b0;
    tested_rise_edge = 0;
    tested_rise_time = 0.0;
    tested_enable = 1'b0;
    fork
      begin
        if (kind == 0)
          host_access(1'b1, ADDRESS_CTRL, 32'h1, 0, tested_value, tested_acknowledged);
        else
          host_access(1'b0, ADDRESS_TWTR, 32'd0, 0, tested_value, tested_acknowledged);
        tested_rise_edge = rise_edge;
        tested_rise_time = rise_time;
        tested_enable = enable_at_rise;
      end
      apply_fall(moment, variant, RESET_CYCLES + position % 3, kind, split, near);
    join

    // Classify the acknowledge against the fall and the release
    if (!tested_acknowledged)
      outcome = NO_ACK;
    else if (tested_rise_edge <= fall_edge)
      outcome = BEFORE_FALL;
    else if (tested_rise_edge == fall_edge + 1)
      outcome = FIRST_EDGE;
    else if (tested_rise_edge == fall_edge + 2)
      outcome = SECOND_EDGE;
    else
      outcome = AFTER_RELEASE;
    outcomes[kind][outcome]++;

    if ((outcome == FIRST_EDGE || outcome == SECOND_EDGE) && !performed_before_fall)
      report_error($sformatf("cfg_ack rose at clk_cfg edge %0d after the fall for an access not performed before it",
                             tested_rise_edge - fall_edge));
    if (outcome == AFTER_RELEASE && tested_rise_time <= release_time)
      report_error($sformatf("cfg_ack rose at clk_cfg edge %0d after the fall, while rst_ck_n was low",
                             tested_rise_edge - fall_edge));
    if (kind == 0 && outcome == AFTER_RELEASE && tested_enable !== 1'b1)
      report_error("CTRL write acknowledged after the release left CTRL.ENABLE at 0");

    // Check the value read. A read acknowledged after the fall was performed before it.
    if (kind == 1 && outcome != NO_ACK) begin
      case (outcome)
        AFTER_RELEASE: value_right = tested_value === TWTR_RESET;
        default: value_right = tested_value === TWTR_BEFORE;
      endcase
      if ((outcome == FIRST_EDGE || outcome == SECOND_EDGE) && tested_value === TWTR_RESET)
        reset_value_reads++;
      if (!value_right)
        report_error($sformatf("read of TWTR acknowledged at clk_cfg edge %0d after the fall returned 0x%08h",
                               tested_rise_edge - fall_edge, tested_value));
    end

    // Make the next accesses from the first clk_cfg cycle after the release, or after an idle
    // gap in odd phases, so that a stray acknowledge can meet cfg_req low
    if (group % 2 == 1)
      repeat (IDLE_EDGES) @(posedge clk_cfg);
    expected = kind == 0 && outcome == AFTER_RELEASE ? 32'h1 : 32'h0;
    host_access(1'b0, ADDRESS_CTRL, 32'd0, 0, value, acknowledged);
    if (acknowledged && value !== expected)
      report_error($sformatf("read of CTRL after the release returned 0x%08h, expected 0x%08h", value, expected));
    host_access(1'b1, ADDRESS_CTRL, 32'h0, 4, value, acknowledged);
    host_access(1'b1, ADDRESS_TWTR, TWTR_AFTER, 4, value, acknowledged);
    host_access(1'b0, ADDRESS_TWTR, 32'd0, 4, value, acknowledged);
    if (acknowledged && value !== TWTR_AFTER)
      report_error($sformatf("read of TWTR after the release returned 0x%08h, expected 0x%08h", value, TWTR_AFTER));

    // Check that an acknowledged write was not performed again
    watch_enable = 1'b0;
    if (kind == 0 && outcome != AFTER_RELEASE && outcome != NO_ACK && enable_seen)
      report_error($sformatf("CTRL.ENABLE set again after the release, though the CTRL write was acknowledged at clk_cfg edge %0d after the fall",
                             tested_rise_edge - fall_edge));

    if (errors > errors_before) begin
      failed_trials++;
      recover();
    end
  endtask

  // Sweep the fall over the access, for each clock phase
  initial begin
    realtime target;
    realtime shift;
    bit split;
    bit near;
    int trials_before;
    int splits_before;
    int late_before;
    int counts_before [5];

`ifdef READY_SAMPLED
    $display("reg_port_reset: completion sample found, late-sample trials included");
`else
    $display("reg_port_reset: no completion sample in the RTL, late-sample trials left out");
`endif

    // Reset both halves
    #1;
    cfg_rst_n = 1'b0;
    rst_n = 1'b0;
    #(4 * CFG_PERIOD);
    cfg_rst_n = 1'b1;
    rst_n = 1'b1;
    repeat (8) @(posedge clk_cfg);

    for (int group = 0; group < PHASES; group++) begin
      // Move the next clk_cfg edge to the group's phase
      target = CFG_PHASE + group * PHASE_STEP;
      @(posedge clk_cfg);
      shift = target - ck_phase($realtime + CFG_PERIOD);
      if (shift < 0.0)
        shift = shift + CK_PERIOD;
      cfg_shift = shift;
      @(posedge clk_cfg);
      group_phase = ck_phase($realtime);
      $display("reg_port_reset: phase %0d of %0d, clk_cfg edges at %0.1f, %0.1f and %0.1f ps after a clk_ck edge",
               group + 1, PHASES, ck_phase($realtime) * 1000, ck_phase($realtime + CFG_PERIOD) * 1000,
               ck_phase($realtime + 2 * CFG_PERIOD) * 1000);

      for (int kind = 0; kind < 2; kind++) begin
        trials_before = trials;
        splits_before = splits;
        late_before = late_samples;
        for (int outcome = 0; outcome < 5; outcome++)
          counts_before[outcome] = outcomes[kind][outcome];

        for (int position = 0; position < POSITIONS; position++) begin
          run_trial(kind, group, position, SPLIT_HANDSHAKE, split, near);
          if (split)
            run_trial(kind, group, position, SPLIT_READ_DATA, split, near);
`ifdef READY_SAMPLED
          if (near)
            run_trial(kind, group, position, LATE_SAMPLE, split, near);
`endif
        end

        $display("reg_port_reset: phase %0d %ss, %0d trials, acknowledged %0d before the fall, %0d at the first and %0d at the second edge after it, %0d after the release, %0d never; %0d splits and %0d late samples deposited, %0d errors so far",
                 group + 1, operation(kind), trials - trials_before,
                 outcomes[kind][BEFORE_FALL] - counts_before[BEFORE_FALL],
                 outcomes[kind][FIRST_EDGE] - counts_before[FIRST_EDGE],
                 outcomes[kind][SECOND_EDGE] - counts_before[SECOND_EDGE],
                 outcomes[kind][AFTER_RELEASE] - counts_before[AFTER_RELEASE],
                 outcomes[kind][NO_ACK] - counts_before[NO_ACK],
                 splits - splits_before, late_samples - late_before, errors);
      end
    end

    // Fail a sweep that never put the fall just before a finishing edge
    trial_name = "the sweep";
    $display("reg_port_reset: falls just before an edge with finish 1: %0d writes, %0d reads; reads acknowledged after the fall with the reset value: %0d",
             finishing_falls[0], finishing_falls[1], reset_value_reads);
    if (finishing_falls[0] == 0 || finishing_falls[1] == 0)
      report_error("the sweep never put the fall just before an edge with finish 1");
    if (errors == 0) begin
      $display("reg_port_reset: RESULT PASS, %0d trials at %0d clock phases, no errors", trials, PHASES);
      $finish;
    end else begin
      $display("reg_port_reset: RESULT FAIL, %0d of %0d trials failed, %0d errors", failed_trials, trials, errors);
      $fatal(1);
    end
  end

  initial begin
    #(WATCHDOG);
    $display("reg_port_reset: RESULT FAIL, watchdog expired after %0d trials", trials);
    $fatal(1);
  end

endmodule

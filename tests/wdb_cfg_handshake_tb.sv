// Register port handshake testbench
//
// Drives the register port of wdb, with its default of eight ways, as a
// clk_cfg requester that holds cfg_req for 0 to 6 edges after it has seen
// cfg_ack and raises the next request 0 to 4 edges after it has seen cfg_ack
// low, and judges the handshake of the interface's Register port section at
// every clk_cfg edge:
//   - cfg_ack rises at the third or fourth edge after the edge at which
//     cfg_req is first sampled high, and once for each request;
//   - cfg_ack falls only at an edge at which cfg_req is sampled low, and no
//     later than the third edge after the edge at which cfg_req is first
//     sampled low;
//   - while cfg_ack is high after a read, cfg_rdata holds the register as it
//     was just before the access.
// The expected register values come from the interface's Registers section.
// No traffic is offered, so STATUS.EMPTY stays 1 and the counters stay 0.
// An edge here is a rising edge of clk_cfg; the bench samples the ports
// STROBE_NS before each edge, as the block's flops see them at that edge.
`timescale 1ns/1ps

module wdb_cfg_handshake_tb;

  // Ports
  logic clk_ck = 0;
  logic clk_cfg = 0;
  logic clk_sync = 0;
  logic rst_n = 1;
  logic cfg_rst_n = 1;
  logic fe_valid = 0;
  logic fe_ready;
  logic [27:0] fe_addr = '0;
  logic fe_half = 0;
  logic [255:0] fe_data = '0;
  logic [31:0] fe_strb = '0;
  logic fwd_valid;
  logic [3:0] fwd_tag;
  logic fwd_half;
  logic [255:0] fwd_data;
  logic [31:0] fwd_strb;
  logic sch_req_valid = 0;
  logic sch_req_ready;
  logic [27:0] sch_req_addr = '0;
  logic [3:0] sch_req_tag = '0;
  logic sch_rsp_valid;
  logic sch_rsp_hit;
  logic sch_rsp_retry;
  logic [3:0] sch_rsp_tag;
  logic sch_grant_valid = 0;
  logic [4:0] sch_grant_set = '0;
  logic sch_grant_ready;
  logic sch_wr_valid;
  logic [27:0] sch_wr_addr;
  logic sch_wr_ready = 0;
  logic sch_rd_valid;
  logic [27:0] sch_rd_addr;
  logic sch_rd_ready = 0;
  logic [31:0] sch_pend;
  logic sch_stall_valid;
  logic [4:0] sch_stall_set;
  logic sch_merge_pend = 0;
  logic dfi_wrdata_en;
  logic [127:0] dfi_wrdata;
  logic [15:0] dfi_wrdata_dmi;
  logic dfi_rddata_valid = 0;
  logic dfi_rddata_merge = 0;
  logic [127:0] dfi_rddata = '0;
  logic [15:0] dfi_rddata_dmi = '0;
  logic cfg_req = 0;
  logic cfg_we = 0;
  logic [5:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic cfg_ack;
  logic [31:0] cfg_rdata;
  logic test_mode = 0;
  logic scan_en = 0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  wdb dut (.*);

  // Run settings
  localparam real STROBE_NS = 0.02;
  localparam real CFG_PERIOD_NS = 10.0;
  localparam real TIME_LIMIT_NS = 40000.0;
  localparam int ACCESSES = 160;
  localparam int HOLD_MAX = 6;
  localparam int GAP_MAX = 4;
  localparam logic [31:0] ID_VALUE = 32'h5744_0008;

  localparam logic [5:0] REG_CTRL = 6'h00;
  localparam logic [5:0] REG_STATUS = 6'h01;
  localparam logic [5:0] REG_TWTR = 6'h02;
  localparam logic [5:0] REG_WRLAT = 6'h03;
  localparam logic [5:0] REG_MERGE_TIMEOUT = 6'h04;
  localparam logic [5:0] REG_GRANT_DROPS = 6'h05;
  localparam logic [5:0] REG_ECC_CORRECTED = 6'h06;
  localparam logic [5:0] REG_ECC_UNCORRECTED = 6'h07;
  localparam logic [5:0] REG_ID = 6'h0F;

  real period_ns = 0.9375;
  int seed = 1;
  int failures = 0;

  function automatic void fail(string text);
    failures++;
    if (failures <= 40)
      $display("BENCH FAIL handshake: %s (%0.3f ns)", text, $realtime);
  endfunction

  // Random numbers of the bench's own, so that a run repeats from its seed
  int unsigned random_state = 1;

  function automatic int unsigned random_next();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(random_next() % limit);
  endfunction

  // Generate clk_ck from absolute edge times
  initial begin : ck_generator
    real start;
    longint k;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.9375;
    start = 1.0;
    k = 0;
    forever begin
      #(start + k * period_ns - $realtime);
      clk_ck = 1;
      #(start + (k + 0.5) * period_ns - $realtime);
      clk_ck = 0;
      k++;
    end
  end

  // Generate clk_cfg at a phase that depends on the seed, with a strobe
  // just before each rising edge
  event cfg_strobe;

  initial begin : cfg_generator
    real start;
    longint k;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    start = 1.3 + ((seed * 7919) % 997) / 100.0;
    k = 0;
    forever begin
      #(start + k * CFG_PERIOD_NS - STROBE_NS - $realtime);
      -> cfg_strobe;
      #(start + k * CFG_PERIOD_NS - $realtime);
      clk_cfg = 1;
      #(start + (k + 0.5) * CFG_PERIOD_NS - $realtime);
      clk_cfg = 0;
      k++;
    end
  end

  // Register model, from the interface's Registers section
  logic [2:0] model_ctrl = 3'b000;
  logic model_refused = 0;
  logic [5:0] model_twtr = 6'd16;
  logic [5:0] model_wrlat = 6'd12;
  logic [15:0] model_timeout = 16'd1024;

  function automatic logic [31:0] model_read(logic [5:0] addr);
    case (addr)
      REG_CTRL: return {29'd0, model_ctrl};
      REG_STATUS: return {27'd0, 1'b0, model_refused, 2'b00, 1'b1};
      REG_TWTR: return {26'd0, model_twtr};
      REG_WRLAT: return {26'd0, model_wrlat};
      REG_MERGE_TIMEOUT: return {16'd0, model_timeout};
      REG_ID: return ID_VALUE;
      default: return 32'd0;
    endcase
  endfunction

  // A write that would change a protected field while ENABLE is 1 is
  // refused, as is a WRLAT below 8; EMPTY is 1 throughout
  function automatic void model_write(logic [5:0] addr, logic [31:0] data);
    bit locked = model_ctrl[0];
    case (addr)
      REG_CTRL: begin
        if (locked && data[2:1] != model_ctrl[2:1]) begin
          model_refused = 1;
          model_ctrl[0] = data[0];
        end else begin
          model_ctrl = data[2:0];
        end
      end
      REG_STATUS:
        if (data[3])
          model_refused = 0;
      REG_TWTR:
        if (locked && data[5:0] != model_twtr)
          model_refused = 1;
        else
          model_twtr = data[5:0];
      REG_WRLAT:
        if ((locked && data[5:0] != model_wrlat) || data[5:0] < 6'd8)
          model_refused = 1;
        else
          model_wrlat = data[5:0];
      REG_MERGE_TIMEOUT:
        if (locked && data[15:0] != model_timeout)
          model_refused = 1;
        else
          model_timeout = data[15:0];
      default: ;
    endcase
  endfunction

  // The request in flight, as the requester raised it
  bit request_read = 0;
  logic [31:0] request_expected = '0;
  string request_name = "";

  // Handshake monitor: judges the ports sampled at each edge
  longint edge_count = 0;
  bit checks_on = 0;
  bit req_was = 0;
  bit ack_was = 0;
  longint req_high_edge = -1;
  longint req_low_edge = -1;
  int acks_of_request = 0;
  logic [31:0] rdata_at_ack = '0;
  longint rises = 0;
  longint falls = 0;
  longint held_edges = 0;

  always @(cfg_strobe) begin
    edge_count++;
    if (checks_on) begin
      // Edges of the request
      if (cfg_req && !req_was) begin
        req_high_edge = edge_count;
        acks_of_request = 0;
      end
      if (!cfg_req && req_was)
        req_low_edge = edge_count;

      // The acknowledge rose at the previous edge
      if (cfg_ack && !ack_was) begin
        rises++;
        if (!req_was)
          fail($sformatf("cfg_ack rose with cfg_req low, %s", request_name));
        else if (edge_count - 1 - req_high_edge < 3 || edge_count - 1 - req_high_edge > 4)
          fail($sformatf("cfg_ack rose at edge %0d after cfg_req was first sampled high, not the third or fourth, %s",
                         edge_count - 1 - req_high_edge, request_name));
        if (acks_of_request > 0)
          fail($sformatf("cfg_ack rose again for one request, %s", request_name));
        acks_of_request++;
        rdata_at_ack = cfg_rdata;
        if (request_read && cfg_rdata !== request_expected)
          fail($sformatf("cfg_rdata %08h, expected %08h, %s", cfg_rdata, request_expected, request_name));
      end

      // While the acknowledge stays high
      if (cfg_ack && ack_was) begin
        if (request_read && cfg_rdata !== rdata_at_ack)
          fail($sformatf("cfg_rdata changed from %08h to %08h while cfg_ack is high, %s", rdata_at_ack, cfg_rdata,
                         request_name));
        if (req_was)
          held_edges++;
      end

      // The acknowledge fell at the previous edge, where cfg_req was sampled as req_was
      if (!cfg_ack && ack_was) begin
        falls++;
        if (req_was)
          fail($sformatf("cfg_ack fell at an edge at which cfg_req is sampled high, %s", request_name));
        else if (edge_count - 1 - req_low_edge > 3)
          fail($sformatf("cfg_ack fell at edge %0d after cfg_req was first sampled low, %s",
                         edge_count - 1 - req_low_edge, request_name));
      end

      // An acknowledge that is late to rise or to fall
      if (cfg_req && !cfg_ack && acks_of_request == 0 && edge_count - req_high_edge >= 5)
        fail($sformatf("no cfg_ack by the fourth edge after cfg_req was first sampled high, %s", request_name));
      if (!cfg_req && cfg_ack && ack_was && !req_was && edge_count - req_low_edge >= 4)
        fail($sformatf("cfg_ack high past the third edge after cfg_req was first sampled low, %s", request_name));
    end
    req_was = cfg_req;
    ack_was = cfg_ack;
  end

  // Requester: fields change only while cfg_req is low, at the falling edge
  task automatic access(bit write, logic [5:0] addr, logic [31:0] data, int hold, int gap);
    int waited;
    request_read = !write;
    request_expected = model_read(addr);
    if (write)
      request_name = $sformatf("write of %02h, held %0d edges", addr, hold);
    else
      request_name = $sformatf("read of %02h, held %0d edges", addr, hold);
    cfg_we = write;
    cfg_addr = addr;
    cfg_wdata = data;
    cfg_req = 1;
    if (write)
      model_write(addr, data);

    // Wait for the acknowledge, then hold the request for hold edges more
    waited = 0;
    do begin
      @(cfg_strobe);
      waited++;
    end while (!cfg_ack && waited < 20);
    @(negedge clk_cfg);
    repeat (hold)
      @(negedge clk_cfg);
    cfg_req = 0;

    // Fields change while the acknowledge is still high
    cfg_we = random_next() % 2;
    cfg_addr = random_next() % 64;
    cfg_wdata = random_next();

    // The next request may be raised at the first edge at which cfg_ack is low
    waited = 0;
    do begin
      @(negedge clk_cfg);
      waited++;
    end while (cfg_ack && waited < 20);
    repeat (gap)
      @(negedge clk_cfg);
  endtask

  // Pick an access: reads of every register and of unmapped addresses,
  // writes that the block takes and writes that it refuses
  task automatic random_access();
    int pick = random_below(100);
    int hold = random_below(4) == 0 ? 0 : random_below(HOLD_MAX + 1);
    int gap = random_below(3) == 0 ? 0 : random_below(GAP_MAX + 1);
    logic [5:0] addr;
    logic [31:0] data = random_next();
    if (pick < 40) begin
      case (random_below(11))
        0: addr = REG_CTRL;
        1: addr = REG_STATUS;
        2: addr = REG_TWTR;
        3: addr = REG_WRLAT;
        4: addr = REG_MERGE_TIMEOUT;
        5: addr = REG_GRANT_DROPS;
        6: addr = REG_ECC_CORRECTED;
        7: addr = REG_ECC_UNCORRECTED;
        8, 9: addr = REG_ID;
        default: addr = 6'h08 + 6'(random_below(56));
      endcase
      access(0, addr, data, hold, gap);
    end else begin
      case (random_below(10))
        0, 1: begin
          addr = REG_CTRL;
          data[0] = random_below(3) == 0;
        end
        2: addr = REG_STATUS;
        3: addr = REG_TWTR;
        4, 5: addr = REG_WRLAT;
        6: addr = REG_MERGE_TIMEOUT;
        7: addr = REG_GRANT_DROPS;
        8: addr = REG_ID;
        default: addr = 6'h08 + 6'(random_below(56));
      endcase
      access(1, addr, data, hold, gap);
      if (random_below(2) == 0)
        access(0, addr, random_next(), random_below(HOLD_MAX + 1), random_below(GAP_MAX + 1));
    end
  endtask

  // Watchdog
  initial begin : watchdog
    #(TIME_LIMIT_NS);
    $display("BENCH FAIL handshake: watchdog at %0.1f ns", $realtime);
    $finish;
  end

  initial begin : main
    int count;
    #0.3;
    rst_n = 0;
    cfg_rst_n = 0;
    random_state = 32'h9E37_79B9 ^ (seed * 32'h0001_0DCD);
    if (random_state == 0)
      random_state = 1;
    repeat (24) @(posedge clk_ck);
    #(period_ns * 0.3);
    rst_n = 1;
    repeat (5) @(posedge clk_cfg);
    #(CFG_PERIOD_NS * 0.3);
    cfg_rst_n = 1;
    repeat (10) @(negedge clk_cfg);
    checks_on = 1;
    $display("[%9.1f ns] handshake: seed %0d, clk_cfg from %0.2f ns", $realtime, seed,
             1.3 + ((seed * 7919) % 997) / 100.0);

    // Each hold and each gap at least once, then random accesses
    access(0, REG_ID, 0, 0, 0);
    for (int hold = 0; hold <= HOLD_MAX; hold++)
      access(0, REG_TWTR, 0, hold, hold % (GAP_MAX + 1));
    count = 1 + HOLD_MAX + 1;
    while (count < ACCESSES) begin
      random_access();
      count = count + 1;
    end
    access(0, REG_ID, 0, HOLD_MAX, 0);
    repeat (4) @(negedge clk_cfg);

    $display("[%9.1f ns] handshake: %0d acknowledges rose and %0d fell, held %0d edges under cfg_req",
             $realtime, rises, falls, held_edges);
    if (rises != falls || rises < ACCESSES)
      fail($sformatf("%0d acknowledges rose and %0d fell for at least %0d requests", rises, falls, ACCESSES));
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL handshake: %0d failures", failures);
    $finish;
  end

endmodule

// Scheduler link

module wdb_sched_link (
  input  logic        clk_q,
  input  logic        clk_ck,
  input  logic        rst_q_n,
  input  logic        rst_h_n,
  input  logic        rst_ck_n,
  input  logic [1:0]  phase,

  input  logic        sch_req_valid,
  output logic        sch_req_ready,
  input  logic [27:0] sch_req_addr,
  input  logic [3:0]  sch_req_tag,
  output logic        lookup_valid,
  output logic [27:0] lookup_addr,
  output logic [3:0]  lookup_tag,

  input  logic        answer_valid,
  input  logic        answer_hit,
  input  logic        answer_retry,
  input  logic [3:0]  answer_tag,
  output logic        sch_rsp_valid,
  output logic        sch_rsp_hit,
  output logic        sch_rsp_retry,
  output logic [3:0]  sch_rsp_tag,

  input  logic        sch_grant_valid,
  input  logic [4:0]  sch_grant_set,
  output logic        sch_grant_ready,
  input  logic        grant_room,
  output logic        grant_valid_q,
  output logic [4:0]  grant_set_q,

  input  logic        write_notice_valid,
  input  logic [27:0] write_notice_addr,
  input  logic [7:0]  write_notice_entry,
  output logic        sch_wr_valid,
  output logic [27:0] sch_wr_addr,
  input  logic        sch_wr_ready,
  output logic        write_took_q,
  output logic        write_accept_q,
  output logic [7:0]  write_accept_entry_q,

  input  logic        read_notice_valid,
  input  logic [27:0] read_notice_addr,
  output logic        sch_rd_valid,
  output logic [27:0] sch_rd_addr,
  input  logic        sch_rd_ready,
  output logic        read_took_q,
  output logic        read_accept_q,

  input  logic [31:0] pend,
  input  logic        stall_valid,
  input  logic [4:0]  stall_set,
  output logic [31:0] sch_pend,
  output logic        sch_stall_valid,
  output logic [4:0]  sch_stall_set,

  input  logic        sch_merge_pend,
  output logic        merge_pend_q
);

  logic        lookup_ready;
  logic        grant_ready;
  logic        write_valid;
  logic [7:0]  write_entry;
  logic        read_valid;
  logic        answer;
  logic        stall;

  logic        copy_room;
  logic        copy_write_valid;
  logic [27:0] copy_write_addr;
  logic [7:0]  copy_write_entry;
  logic        copy_read_valid;
  logic [27:0] copy_read_addr;
  logic [31:0] copy_pend;
  logic        copy_stall_valid;
  logic [4:0]  copy_stall_set;

  // Copy clk_ck state at slot 2, so clk_q samples it two cycles later
  always_ff @(posedge clk_ck) begin
    if (!rst_ck_n) begin
      copy_room <= 1'b0;
      copy_write_valid <= 1'b0;
      copy_read_valid <= 1'b0;
      copy_stall_valid <= 1'b0;
    end else if (phase == 2'd1) begin
      copy_room <= grant_room;
      copy_write_valid <= write_notice_valid;
      copy_read_valid <= read_notice_valid;
      copy_stall_valid <= stall_valid;
    end
  end

  always_ff @(posedge clk_ck) begin
    if (phase == 2'd1) begin
      copy_write_addr <= write_notice_addr;
      copy_write_entry <= write_notice_entry;
      copy_read_addr <= read_notice_addr;
      copy_pend <= pend;
      copy_stall_set <= stall_set;
    end
  end

  // Accept lookups once clk_h, the last domain, is out of reset
  always_ff @(posedge clk_q) begin
    if (!rst_q_n) begin
      lookup_ready <= 1'b0;
      lookup_valid <= 1'b0;
    end else begin
      lookup_ready <= rst_h_n;
      lookup_valid <= sch_req_valid && lookup_ready;
    end
  end

  always_ff @(posedge clk_q) begin
    lookup_addr <= sch_req_addr;
    lookup_tag <= sch_req_tag;
  end

  assign sch_req_ready = lookup_ready && rst_q_n;

  // Answer two clk_q edges after the lookup
  always_ff @(posedge clk_q) begin
    if (!rst_q_n) begin
      answer <= 1'b0;
    end else begin
      answer <= answer_valid;
    end
  end

  always_ff @(posedge clk_q) begin
    sch_rsp_hit <= answer_valid && answer_hit;
    sch_rsp_retry <= answer_valid && answer_retry;
    sch_rsp_tag <= answer_tag;
  end

  assign sch_rsp_valid = answer && rst_q_n;

  // Capture grants
  always_ff @(posedge clk_q) begin
    if (!rst_q_n) begin
      grant_ready <= 1'b0;
      grant_valid_q <= 1'b0;
    end else begin
      grant_ready <= copy_room;
      grant_valid_q <= sch_grant_valid && grant_ready;
    end
  end

  always_ff @(posedge clk_q) begin
    grant_set_q <= sch_grant_set;
  end

  assign sch_grant_ready = grant_ready && rst_q_n;

  // Hold each notice until the scheduler takes it, then load the next one
  always_ff @(posedge clk_q) begin
    if (!rst_q_n) begin
      write_valid <= 1'b0;
      write_took_q <= 1'b0;
      write_accept_q <= 1'b0;
    end else begin
      write_accept_q <= write_valid && sch_wr_ready;
      if (!write_valid || sch_wr_ready) begin
        write_valid <= copy_write_valid;
        write_took_q <= copy_write_valid;
      end else begin
        write_took_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_q) begin
    write_accept_entry_q <= write_entry;
    if (!write_valid || sch_wr_ready) begin
      sch_wr_addr <= copy_write_addr;
      write_entry <= copy_write_entry;
    end
  end

  assign sch_wr_valid = write_valid && rst_q_n;

  always_ff @(posedge clk_q) begin
    if (!rst_q_n) begin
      read_valid <= 1'b0;
      read_took_q <= 1'b0;
      read_accept_q <= 1'b0;
    end else begin
      read_accept_q <= read_valid && sch_rd_ready;
      if (!read_valid || sch_rd_ready) begin
        read_valid <= copy_read_valid;
        read_took_q <= copy_read_valid;
      end else begin
        read_took_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_q) begin
    if (!read_valid || sch_rd_ready) begin
      sch_rd_addr <= copy_read_addr;
    end
  end

  assign sch_rd_valid = read_valid && rst_q_n;

  // Report open sets and the waiting beat's set
  always_ff @(posedge clk_q) begin
    if (!rst_q_n) begin
      sch_pend <= 32'd0;
      stall <= 1'b0;
    end else begin
      sch_pend <= copy_pend;
      stall <= copy_stall_valid;
    end
  end

  always_ff @(posedge clk_q) begin
    sch_stall_set <= copy_stall_set;
  end

  assign sch_stall_valid = stall && rst_q_n;

  // Treat the merge-pending input as high until it is sampled out of reset
  always_ff @(posedge clk_q) begin
    if (!rst_q_n) begin
      merge_pend_q <= 1'b1;
    end else begin
      merge_pend_q <= sch_merge_pend;
    end
  end

endmodule

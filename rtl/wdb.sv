// Write data buffer

module wdb #(
  parameter int WAYS = 8
) (
  input  logic         clk_ck,
  input  logic         clk_sync,
  input  logic         rst_n,
  input  logic         clk_cfg,
  input  logic         cfg_rst_n,

  input  logic         fe_valid,
  output logic         fe_ready,
  input  logic [27:0]  fe_addr,
  input  logic         fe_half,
  input  logic [255:0] fe_data,
  input  logic [31:0]  fe_strb,

  output logic         fwd_valid,
  output logic [3:0]   fwd_tag,
  output logic         fwd_half,
  output logic [255:0] fwd_data,
  output logic [31:0]  fwd_strb,

  input  logic         sch_req_valid,
  output logic         sch_req_ready,
  input  logic [27:0]  sch_req_addr,
  input  logic [3:0]   sch_req_tag,
  output logic         sch_rsp_valid,
  output logic         sch_rsp_hit,
  output logic         sch_rsp_retry,
  output logic [3:0]   sch_rsp_tag,
  input  logic         sch_grant_valid,
  input  logic [4:0]   sch_grant_set,
  output logic         sch_grant_ready,
  output logic         sch_wr_valid,
  output logic [27:0]  sch_wr_addr,
  input  logic         sch_wr_ready,
  output logic         sch_rd_valid,
  output logic [27:0]  sch_rd_addr,
  input  logic         sch_rd_ready,
  output logic [31:0]  sch_pend,
  output logic         sch_stall_valid,
  output logic [4:0]   sch_stall_set,
  input  logic         sch_merge_pend,

  output logic         dfi_wrdata_en,
  output logic [127:0] dfi_wrdata,
  output logic [15:0]  dfi_wrdata_dmi,
  input  logic         dfi_rddata_valid,
  input  logic         dfi_rddata_merge,
  input  logic [127:0] dfi_rddata,
  input  logic [15:0]  dfi_rddata_dmi,

  input  logic         cfg_req,
  input  logic         cfg_we,
  input  logic [5:0]   cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_ack,
  output logic [31:0]  cfg_rdata,

  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // Clocks and resets
  logic clk_h;
  logic clk_q;
  logic rst_ck_n;
  logic rst_h_n;
  logic rst_q_n;
  logic slot_sync;
  logic [1:0] phase;

  // Registers
  logic        ctrl_enable;
  logic        link_ecc_en;
  logic        odecc_en;
  logic [5:0]  twtr;
  logic [5:0]  wrlat;
  logic [15:0] merge_timeout;
  logic        status_empty;
  logic        merge_sync;
  logic        grant_dropped;
  logic [1:0]  ecc_corrected;
  logic        ecc_uncorrected;
  logic        uncorr_err_set;
  logic        merge_timeout_set;

  // Ingress to tag match
  logic         next_valid;
  logic [4:0]   next_set;
  logic [27:0]  next_addr;
  logic [27:0]  hand_addr;
  logic         hand_half;
  logic         hand_full;
  logic [31:0]  hand_strb;
  logic [255:0] hand_data;
  logic         in_valid;
  logic [27:0]  in_addr;
  logic         skid_valid;
  logic [27:0]  skid_addr;
  logic         beat_pending;

  // Tag match results
  logic        beat_valid;
  logic        beat_wait;
  logic        beat_alloc;
  logic [4:0]  beat_set;
  logic [2:0]  beat_way;
  logic        beat_half;
  logic        beat_full;
  logic [31:0] write_sets;
  logic [7:0]  write_ways;
  logic [7:0]  alloc_ways;
  logic [31:0] view_sets;
  logic [7:0]  view_busy;
  logic [7:0]  view_open;
  logic        lookup_hold;
  logic [31:0] hold_sets;
  logic [7:0]  hold_ways;
  logic        lookup_fwd;
  logic [7:0]  lookup_entry;
  logic        answer_valid;
  logic        answer_hit;
  logic        answer_retry;
  logic [3:0]  answer_tag;
  logic        forward_start;
  logic [22:0] drain_tag;

  // Scheduler link
  logic        lookup_valid;
  logic [27:0] lookup_addr;
  logic [3:0]  lookup_tag;
  logic        grant_valid_q;
  logic [4:0]  grant_set_q;
  logic        grant_room;
  logic        write_notice_valid;
  logic [27:0] write_notice_addr;
  logic [7:0]  write_notice_entry;
  logic        write_took_q;
  logic        write_accept_q;
  logic [7:0]  write_accept_entry_q;
  logic        read_notice_valid;
  logic [27:0] read_notice_addr;
  logic        read_took_q;
  logic        read_accept_q;
  logic [31:0] pend;
  logic        merge_pend_q;

  // Drain sequencing
  logic        slice_load;
  logic        choose;
  logic [31:0] select_sets;
  logic        chosen_found;
  logic [2:0]  chosen_way;
  logic [31:0] pick_sets;
  logic [7:0]  pick_ways;
  logic        pick_valid;
  logic [7:0]  pick_entry;
  logic        decide_merge;
  logic [31:0] decide_sets;
  logic [7:0]  decide_ways;
  logic        drain_due;
  logic [7:0]  drain_entry;
  logic [1:0]  drain_delay;
  logic        retire_take;
  logic [7:0]  retire_entry;
  logic [31:0] retire_sets;
  logic [7:0]  retire_ways;
  logic        release_ready;
  logic [7:0]  release_entry;
  logic [31:0] release_sets;
  logic [7:0]  release_ways;
  logic        merge_head_valid;
  logic [7:0]  merge_head_entry;
  logic [63:0] merge_head_mask;
  logic        merge_done;
  logic        merge_bad;
  logic        fill_take;
  logic [7:0]  fill_entry;
  logic [31:0] fill_sets;
  logic [7:0]  fill_ways;

  // Line store
  logic [511:0] read_data;
  logic [63:0]  read_mask;
  logic         read_drain;
  logic [7:0]   read_entry;
  logic [63:0]  sample_mask;
  logic         sample_full;
  logic [1:0]   fill_valid;
  logic [1:0]   fill_beat [2];
  logic [7:0]   fill_slot_entry [2];
  logic [127:0] fill_data [2];
  logic [15:0]  fill_keep [2];
  logic         mask_ones;
  logic [7:0]   mask_ones_entry;

  // Chains are stitched after synthesis
  assign scan_out = 8'd0;

  wdb_clocks clocks (
    .clk_ck(clk_ck),
    .clk_sync(clk_sync),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .clk_h(clk_h),
    .clk_q(clk_q),
    .rst_ck_n(rst_ck_n),
    .rst_h_n(rst_h_n),
    .rst_q_n(rst_q_n),
    .slot_sync(slot_sync)
  );

  wdb_reg_port #(
    .WAYS(WAYS)
  ) reg_port (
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
    .status_empty(status_empty),
    .merge_sync(merge_sync),
    .grant_dropped(grant_dropped),
    .ecc_corrected(ecc_corrected),
    .ecc_uncorrected(ecc_uncorrected),
    .uncorr_err_set(uncorr_err_set),
    .merge_timeout_set(merge_timeout_set)
  );

  wdb_ingress ingress (
    .clk_h(clk_h),
    .clk_ck(clk_ck),
    .rst_h_n(rst_h_n),
    .rst_ck_n(rst_ck_n),
    .scan_en(scan_en),
    .phase(phase),
    .enable(ctrl_enable && !merge_sync),
    .fe_valid(fe_valid),
    .fe_ready(fe_ready),
    .fe_addr(fe_addr),
    .fe_half(fe_half),
    .fe_data(fe_data),
    .fe_strb(fe_strb),
    .hold(beat_valid && beat_wait),
    .next_valid(next_valid),
    .next_set(next_set),
    .next_addr(next_addr),
    .hand_addr(hand_addr),
    .hand_half(hand_half),
    .hand_full(hand_full),
    .hand_strb(hand_strb),
    .hand_data(hand_data),
    .in_valid(in_valid),
    .in_addr(in_addr),
    .skid_valid(skid_valid),
    .skid_addr(skid_addr),
    .beat_pending(beat_pending)
  );

  wdb_tag_match #(
    .WAYS(WAYS)
  ) tag_match (
    .clk_ck(clk_ck),
    .rst_ck_n(rst_ck_n),
    .scan_en(scan_en),
    .slot_sync(slot_sync),
    .phase(phase),
    .next_valid(next_valid),
    .next_set(next_set),
    .next_addr(next_addr),
    .hand_addr(hand_addr),
    .hand_half(hand_half),
    .hand_full(hand_full),
    .in_valid(in_valid),
    .in_addr(in_addr),
    .skid_valid(skid_valid),
    .skid_addr(skid_addr),
    .lookup_valid(lookup_valid),
    .lookup_addr(lookup_addr),
    .lookup_tag(lookup_tag),
    .view_sets(view_sets),
    .view_busy(view_busy),
    .view_open(view_open),
    .release_ready(release_ready),
    .release_entry(release_entry),
    .pick_valid(pick_valid),
    .pick_entry(pick_entry),
    .drain_tag(drain_tag),
    .beat_valid(beat_valid),
    .beat_wait(beat_wait),
    .beat_alloc(beat_alloc),
    .beat_set(beat_set),
    .beat_way(beat_way),
    .beat_half(beat_half),
    .beat_full(beat_full),
    .write_sets(write_sets),
    .write_ways(write_ways),
    .alloc_ways(alloc_ways),
    .lookup_hold(lookup_hold),
    .hold_sets(hold_sets),
    .hold_ways(hold_ways),
    .lookup_fwd(lookup_fwd),
    .lookup_entry(lookup_entry),
    .answer_valid(answer_valid),
    .answer_hit(answer_hit),
    .answer_retry(answer_retry),
    .answer_tag(answer_tag),
    .forward_start(forward_start)
  );

  wdb_entries #(
    .WAYS(WAYS)
  ) entries (
    .clk_ck(clk_ck),
    .rst_ck_n(rst_ck_n),
    .write_sets(write_sets),
    .write_ways(write_ways),
    .alloc_ways(alloc_ways),
    .beat_half(beat_half),
    .beat_full(beat_full),
    .slice_load(slice_load),
    .choose(choose),
    .select_sets(select_sets),
    .chosen_found(chosen_found),
    .chosen_way(chosen_way),
    .pick_sets(pick_sets),
    .pick_ways(pick_ways),
    .decide_sets(decide_sets),
    .decide_ways(decide_ways),
    .decide_merge(decide_merge),
    .fill_sets(fill_sets),
    .fill_ways(fill_ways),
    .retire_sets(retire_sets),
    .retire_ways(retire_ways),
    .release_ready(release_ready),
    .release_sets(release_sets),
    .release_ways(release_ways),
    .hold_sets(hold_sets),
    .hold_ways(hold_ways),
    .view_sets(view_sets),
    .view_busy(view_busy),
    .view_open(view_open),
    .pend(pend),
    .beat_pending(beat_pending),
    .status_empty(status_empty)
  );

  wdb_line_store line_store (
    .clk_ck(clk_ck),
    .rst_ck_n(rst_ck_n),
    .scan_en(scan_en),
    .slot_sync(slot_sync),
    .phase(phase),
    .beat_valid(beat_valid),
    .beat_wait(beat_wait),
    .beat_alloc(beat_alloc),
    .beat_set(beat_set),
    .beat_way(beat_way),
    .beat_half(beat_half),
    .hand_data(hand_data),
    .hand_strb(hand_strb),
    .fill_valid(fill_valid),
    .fill_beat(fill_beat),
    .fill_entry(fill_slot_entry),
    .fill_data(fill_data),
    .fill_keep(fill_keep),
    .mask_ones(mask_ones),
    .mask_ones_entry(mask_ones_entry),
    .drain_due(drain_due),
    .drain_entry(drain_entry),
    .lookup_fwd(lookup_fwd),
    .lookup_entry(lookup_entry),
    .pick_valid(pick_valid),
    .pick_entry(pick_entry),
    .read_data(read_data),
    .read_mask(read_mask),
    .read_drain(read_drain),
    .read_entry(read_entry),
    .sample_mask(sample_mask),
    .sample_full(sample_full)
  );

  wdb_drain drain (
    .clk_ck(clk_ck),
    .rst_ck_n(rst_ck_n),
    .phase(phase),
    .link_ecc_en(link_ecc_en),
    .odecc_en(odecc_en),
    .twtr(twtr),
    .wrlat(wrlat),
    .merge_timeout(merge_timeout),
    .grant_valid_q(grant_valid_q),
    .grant_set_q(grant_set_q),
    .grant_room(grant_room),
    .slice_load(slice_load),
    .choose(choose),
    .select_sets(select_sets),
    .chosen_found(chosen_found),
    .chosen_way(chosen_way),
    .grant_dropped(grant_dropped),
    .pick_sets(pick_sets),
    .pick_ways(pick_ways),
    .pick_valid(pick_valid),
    .pick_entry(pick_entry),
    .drain_tag(drain_tag),
    .sample_mask(sample_mask),
    .sample_full(sample_full),
    .decide_merge(decide_merge),
    .decide_sets(decide_sets),
    .decide_ways(decide_ways),
    .write_notice_valid(write_notice_valid),
    .write_notice_addr(write_notice_addr),
    .write_notice_entry(write_notice_entry),
    .write_took_q(write_took_q),
    .write_accept_q(write_accept_q),
    .write_accept_entry_q(write_accept_entry_q),
    .read_notice_valid(read_notice_valid),
    .read_notice_addr(read_notice_addr),
    .read_took_q(read_took_q),
    .read_accept_q(read_accept_q),
    .drain_due(drain_due),
    .drain_entry(drain_entry),
    .drain_delay(drain_delay),
    .retire_take(retire_take),
    .retire_entry(retire_entry),
    .lookup_hold(lookup_hold),
    .lookup_entry(lookup_entry),
    .release_ready(release_ready),
    .release_entry(release_entry),
    .release_sets(release_sets),
    .release_ways(release_ways),
    .merge_head_valid(merge_head_valid),
    .merge_head_entry(merge_head_entry),
    .merge_head_mask(merge_head_mask),
    .merge_done(merge_done),
    .merge_bad(merge_bad),
    .fill_take(fill_take),
    .fill_entry(fill_entry),
    .fill_sets(fill_sets),
    .fill_ways(fill_ways),
    .ecc_uncorrected(ecc_uncorrected),
    .uncorr_err_set(uncorr_err_set),
    .merge_timeout_set(merge_timeout_set)
  );

  wdb_dfi_tx dfi_tx (
    .clk_ck(clk_ck),
    .rst_ck_n(rst_ck_n),
    .scan_en(scan_en),
    .link_ecc_en(link_ecc_en),
    .delay(drain_delay),
    .read_data(read_data),
    .read_mask(read_mask),
    .read_drain(read_drain),
    .read_entry(read_entry),
    .retire_take(retire_take),
    .retire_entry(retire_entry),
    .retire_sets(retire_sets),
    .retire_ways(retire_ways),
    .dfi_wrdata_en(dfi_wrdata_en),
    .dfi_wrdata(dfi_wrdata),
    .dfi_wrdata_dmi(dfi_wrdata_dmi)
  );

  wdb_dfi_rx dfi_rx (
    .clk_ck(clk_ck),
    .rst_ck_n(rst_ck_n),
    .scan_en(scan_en),
    .link_ecc_en(link_ecc_en),
    .merge_pend_q(merge_pend_q),
    .merge_sync(merge_sync),
    .dfi_rddata_valid(dfi_rddata_valid),
    .dfi_rddata_merge(dfi_rddata_merge),
    .dfi_rddata(dfi_rddata),
    .dfi_rddata_dmi(dfi_rddata_dmi),
    .head_valid(merge_head_valid),
    .head_entry(merge_head_entry),
    .head_mask(merge_head_mask),
    .merge_done(merge_done),
    .merge_bad(merge_bad),
    .fill_take(fill_take),
    .fill_done_entry(fill_entry),
    .fill_valid(fill_valid),
    .fill_beat(fill_beat),
    .fill_entry(fill_slot_entry),
    .fill_data(fill_data),
    .fill_keep(fill_keep),
    .phase(phase),
    .mask_ones(mask_ones),
    .mask_ones_entry(mask_ones_entry),
    .ecc_corrected(ecc_corrected)
  );

  wdb_forward forward (
    .clk_h(clk_h),
    .rst_h_n(rst_h_n),
    .scan_en(scan_en),
    .forward_start(forward_start),
    .answer_tag(answer_tag),
    .read_data(read_data),
    .read_mask(read_mask),
    .fwd_valid(fwd_valid),
    .fwd_tag(fwd_tag),
    .fwd_half(fwd_half),
    .fwd_data(fwd_data),
    .fwd_strb(fwd_strb)
  );

  wdb_sched_link sched_link (
    .clk_q(clk_q),
    .clk_ck(clk_ck),
    .rst_q_n(rst_q_n),
    .rst_h_n(rst_h_n),
    .rst_ck_n(rst_ck_n),
    .phase(phase),
    .sch_req_valid(sch_req_valid),
    .sch_req_ready(sch_req_ready),
    .sch_req_addr(sch_req_addr),
    .sch_req_tag(sch_req_tag),
    .lookup_valid(lookup_valid),
    .lookup_addr(lookup_addr),
    .lookup_tag(lookup_tag),
    .answer_valid(answer_valid),
    .answer_hit(answer_hit),
    .answer_retry(answer_retry),
    .answer_tag(answer_tag),
    .sch_rsp_valid(sch_rsp_valid),
    .sch_rsp_hit(sch_rsp_hit),
    .sch_rsp_retry(sch_rsp_retry),
    .sch_rsp_tag(sch_rsp_tag),
    .sch_grant_valid(sch_grant_valid),
    .sch_grant_set(sch_grant_set),
    .sch_grant_ready(sch_grant_ready),
    .grant_room(grant_room),
    .grant_valid_q(grant_valid_q),
    .grant_set_q(grant_set_q),
    .write_notice_valid(write_notice_valid),
    .write_notice_addr(write_notice_addr),
    .write_notice_entry(write_notice_entry),
    .sch_wr_valid(sch_wr_valid),
    .sch_wr_addr(sch_wr_addr),
    .sch_wr_ready(sch_wr_ready),
    .write_took_q(write_took_q),
    .write_accept_q(write_accept_q),
    .write_accept_entry_q(write_accept_entry_q),
    .read_notice_valid(read_notice_valid),
    .read_notice_addr(read_notice_addr),
    .sch_rd_valid(sch_rd_valid),
    .sch_rd_addr(sch_rd_addr),
    .sch_rd_ready(sch_rd_ready),
    .read_took_q(read_took_q),
    .read_accept_q(read_accept_q),
    .pend(pend),
    .stall_valid(beat_valid && beat_wait),
    .stall_set(beat_set),
    .sch_pend(sch_pend),
    .sch_stall_valid(sch_stall_valid),
    .sch_stall_set(sch_stall_set),
    .sch_merge_pend(sch_merge_pend),
    .merge_pend_q(merge_pend_q)
  );

endmodule

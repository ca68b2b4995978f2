// Judged-return proof on the entries and the drain

module done_top (
  input  logic        clk_ck,
  input  logic        rst_ck_n,
  input  logic        link_ecc_en,
  input  logic        odecc_en,
  input  logic [5:0]  twtr,
  input  logic [5:0]  wrlat,
  input  logic [15:0] merge_timeout,
  input  logic        grant_valid_q,
  input  logic [4:0]  grant_set_q,
  input  logic [22:0] drain_tag,
  input  logic [63:0] sample_mask,
  input  logic        sample_full,
  input  logic        write_took_q,
  input  logic        write_accept_q,
  input  logic [7:0]  write_accept_entry_q,
  input  logic        read_took_q,
  input  logic        read_accept_q,
  input  logic        retire_take,
  input  logic [7:0]  retire_entry,
  input  logic        lookup_hold,
  input  logic [7:0]  lookup_entry,
  input  logic        merge_done,
  input  logic        merge_bad,
  input  logic [31:0] write_sets,
  input  logic [7:0]  write_ways,
  input  logic [7:0]  alloc_ways,
  input  logic        beat_half,
  input  logic        beat_full,
  input  logic [31:0] view_sets,
  input  logic        beat_pending,
  input  logic        hypothesis,
  input  logic [3:0]  goal
);

  // With SPLIT check only the invariants of group goal, and take every
  // invariant as given wherever hypothesis is set
`ifdef SPLIT
`define HOLD(group, condition) \
  if (goal == group) begin \
    assert (condition); \
  end \
  if (hypothesis) begin \
    assume (condition); \
  end
`else
`define HOLD(group, condition) \
  assert (condition);
`endif

  localparam logic [2:0] FREE = 3'd0;
  localparam logic [2:0] OPEN = 3'd1;
  localparam logic [2:0] QUEUED = 3'd2;
  localparam logic [2:0] ISSUE = 3'd3;
  localparam logic [2:0] MERGE_WAIT = 3'd4;
  localparam logic [2:0] DRAIN = 3'd5;
  localparam logic [2:0] RETIRE = 3'd6;

  // Count slots as the tag match does between phase pulses
  logic [1:0] phase;

  always_ff @(posedge clk_ck) begin
    phase <= phase + 2'd1;
  end

  // Give the entries the hold and the retirement as the tag match and the
  // DFI serializer register them
  logic [31:0] hold_sets;
  logic [7:0]  hold_ways;
  logic [31:0] retire_sets;
  logic [7:0]  retire_ways;

  assign hold_sets = (lookup_hold && phase != 2'd2) ? 32'd1 << lookup_entry[7:3] : 32'd0;
  assign hold_ways = 8'd1 << lookup_entry[2:0];
  assign retire_sets = retire_take ? 32'd1 << retire_entry[7:3] : 32'd0;
  assign retire_ways = 8'd1 << retire_entry[2:0];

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
  logic        release_ready;
  logic [7:0]  release_entry;
  logic [31:0] release_sets;
  logic [7:0]  release_ways;
  logic        merge_head_valid;
  logic [7:0]  merge_head_entry;
  logic        fill_take;
  logic [7:0]  fill_entry;
  logic [31:0] fill_sets;
  logic [7:0]  fill_ways;

  wdb_entries entries (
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
    .view_busy(),
    .view_open(),
    .pend(),
    .beat_pending(beat_pending),
    .status_empty()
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
    .grant_room(),
    .slice_load(slice_load),
    .choose(choose),
    .select_sets(select_sets),
    .chosen_found(chosen_found),
    .chosen_way(chosen_way),
    .grant_dropped(),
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
    .write_notice_valid(),
    .write_notice_addr(),
    .write_notice_entry(),
    .write_took_q(write_took_q),
    .write_accept_q(write_accept_q),
    .write_accept_entry_q(write_accept_entry_q),
    .read_notice_valid(),
    .read_notice_addr(),
    .read_took_q(read_took_q),
    .read_accept_q(read_accept_q),
    .drain_due(),
    .drain_entry(),
    .drain_delay(),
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
    .merge_head_mask(),
    .merge_done(merge_done),
    .merge_bad(merge_bad),
    .fill_take(fill_take),
    .fill_entry(fill_entry),
    .fill_sets(fill_sets),
    .fill_ways(fill_ways),
    .ecc_uncorrected(),
    .uncorr_err_set(),
    .merge_timeout_set()
  );

  // Collect every entry's state and its events other than the fill
  logic [2:0]   state [256];
  logic [255:0] other_event;

  for (genvar s = 0; s < 32; s++) begin : sets
    for (genvar w = 0; w < 8; w++) begin : ways
      assign state[8 * s + w] = entries.state[s][w];
      assign other_event[8 * s + w] = entries.sets[s].ways[w].present.alloc_here
          || entries.sets[s].ways[w].present.grant_here
          || entries.sets[s].ways[w].present.pick_here
          || entries.sets[s].ways[w].present.decide_here
          || entries.sets[s].ways[w].present.retire_here
          || entries.sets[s].ways[w].present.release_here;
    end
  end

  // Start in reset
  logic checking = 1'b0;

  always_ff @(posedge clk_ck) begin
    checking <= 1'b1;
  end

  always_comb begin
    if (!checking) begin
      assume (!rst_ck_n);
    end
  end

  // Allocate only a FREE entry. The tag match takes a way that is neither
  // busy in the entries' view nor its own allocation in flight, and only an
  // allocation moves an entry out of FREE.
  for (genvar s = 0; s < 32; s++) begin : allocation
    for (genvar w = 0; w < 8; w++) begin : ways
      always_comb begin
        if (rst_ck_n && write_sets[s] && alloc_ways[w]) begin
          assume (state[8 * s + w] == FREE);
        end
      end
    end
  end

  // Retire only a line in DRAIN, with room in the retire queue. The write
  // path carries each taken write notice once, and a notice is offered only
  // while fewer than 16 lines are between their notice and their release.
  always_comb begin
    if (rst_ck_n && retire_take) begin
      assume (state[retire_entry] == DRAIN);
      assume (5'(drain.retire_tail - drain.retire_head) < 5'd16);
    end
  end

  // Complete a return only while a merge read is outstanding, as the DFI
  // receiver counts beats only then
`ifndef FAULT
  always_comb begin
    if (merge_done) begin
      assume (merge_head_valid);
    end
  end
`endif

  // Take a notice only while one is offered and accept only a taken one,
  // as the scheduler port holds one notice of each kind
  always_comb begin
    if (rst_ck_n && phase == 2'd0) begin
      if (read_took_q) begin
        assume (drain.merge_noticed != drain.merge_tail);
      end
      if (read_accept_q) begin
        assume (drain.merge_accepted != drain.merge_noticed);
      end
      if (write_took_q) begin
        assume (drain.notice_head != drain.notice_tail);
      end
    end
  end

  // Register each judged return, good or bad, as the fill register does
  logic       done_seen;
  logic [7:0] done_entry;

  always_ff @(posedge clk_ck) begin
    if (!rst_ck_n) begin
      done_seen <= 1'b0;
    end else begin
      done_seen <= merge_done;
    end
    if (merge_done) begin
      done_entry <= merge_head_entry;
    end
  end

  // Require that a judged return names an entry in MERGE_WAIT that no other
  // event names, and that the fill goes to that entry or nowhere
  always_comb begin
    if (checking && rst_ck_n) begin
      if (done_seen) begin
        `HOLD(0, state[done_entry] == MERGE_WAIT)
        `HOLD(0, !other_event[done_entry])
        `HOLD(0, fill_ways == 8'd1 << done_entry[2:0])
        `HOLD(0, fill_sets == 32'd0 || fill_sets == 32'd1 << done_entry[7:3])
      end else begin
        `HOLD(0, fill_sets == 32'd0)
      end
    end
  end

`ifdef STRENGTHEN
  `include "done_invariants.svh"
`endif

endmodule

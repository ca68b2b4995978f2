// Drain sequencer

module wdb_drain (
  input  logic        clk_ck,
  input  logic        rst_ck_n,
  input  logic [1:0]  phase,
  input  logic        link_ecc_en,
  input  logic        odecc_en,
  input  logic [5:0]  twtr,
  input  logic [5:0]  wrlat,
  input  logic [15:0] merge_timeout,

  input  logic        grant_valid_q,
  input  logic [4:0]  grant_set_q,
  output logic        grant_room,
  output logic [4:0]  select_set,
  input  logic        select_found,
  input  logic [2:0]  select_way,
  output logic        grant_take,
  output logic [7:0]  grant_entry,
  output logic        grant_dropped,

  output logic        pick_take,
  output logic [7:0]  pick_next,
  output logic        pick_valid,
  output logic [7:0]  pick_entry,
  input  logic [22:0] drain_tag,
  input  logic [63:0] sample_mask,
  input  logic        sample_full,
  output logic        decide_take,
  output logic [7:0]  decide_entry,
  output logic        decide_merge,

  output logic        write_notice_valid,
  output logic [27:0] write_notice_addr,
  output logic [7:0]  write_notice_entry,
  input  logic        write_took_q,
  input  logic        write_accept_q,
  input  logic [7:0]  write_accept_entry_q,
  output logic        read_notice_valid,
  output logic [27:0] read_notice_addr,
  input  logic        read_took_q,
  input  logic        read_accept_q,

  output logic        drain_read,
  output logic [7:0]  drain_entry,
  output logic [1:0]  drain_delay,

  input  logic        retire_take,
  input  logic [7:0]  retire_entry,
  input  logic        lookup_hold,
  input  logic [7:0]  lookup_entry,
  output logic        release_take,
  output logic [7:0]  release_entry,

  output logic        merge_head_valid,
  output logic [7:0]  merge_head_entry,
  output logic [63:0] merge_head_mask,
  input  logic        merge_done,
  input  logic        merge_bad,
  output logic        fill_take,
  output logic [7:0]  fill_entry,

  output logic        ecc_uncorrected,
  output logic        uncorr_err_set,
  output logic        merge_timeout_set
);

  localparam int ISSUE_DEPTH = 8;
  localparam int RETIRE_DEPTH = 16;

  logic [15:0] now;
  logic        closing;

  // Mark the cycle that ends at slot 3, when grants, closes and decisions apply
  always_ff @(posedge clk_ck) begin
    closing <= phase == 2'd1;
  end

  // Run the time base for retirement and merge timeouts
  always_ff @(posedge clk_ck) begin
    if (!rst_ck_n) begin
      now <= 16'd0;
    end else begin
      now <= now + 16'd1;
    end
  end

  logic       granted;
  logic [4:0] granted_set;
  logic       selected;
  logic       selected_found;
  logic [7:0] selected_entry;

  // Take the clk_q grant at slot 1 and the set's choice at slot 2
  always_ff @(posedge clk_ck) begin
    if (!rst_ck_n) begin
      granted <= 1'b0;
      selected <= 1'b0;
    end else begin
      if (phase == 2'd0) begin
        granted <= grant_valid_q;
      end
      if (phase == 2'd1) begin
        selected <= granted;
      end
    end
  end

  always_ff @(posedge clk_ck) begin
    if (phase == 2'd0) begin
      granted_set <= grant_set_q;
    end
    if (phase == 2'd1) begin
      selected_found <= select_found;
      selected_entry <= {granted_set, select_way};
    end
  end

  assign select_set = granted_set;
  assign grant_take = closing && selected && selected_found;
  assign grant_entry = selected_entry;
  assign grant_dropped = closing && selected && !selected_found;

  logic [ISSUE_DEPTH-1:0] queue_valid;
  logic [7:0]             queue_entry [ISSUE_DEPTH];
  logic [1:0]             queue_passes [ISSUE_DEPTH];
  logic [1:0]             last_group;
  logic                   last_known;
  logic                   other_found;
  logic [2:0]             other_index;
  logic [2:0]             choice_index;
  logic                   choice_valid;
  logic [ISSUE_DEPTH-1:0] pick_at_or_above;
  logic [7:0]             pick_choice;
  logic                   room;
  logic [2:0]             write_count;
  logic [2:0]             merge_count;
  logic                   finish_valid;
  logic                   finish_bad;
  logic [7:0]             finish_entry;
  logic [22:0]            finish_tag;
  logic [63:0]            finish_mask;
  logic [1:0]             finish_tries;

  // Take grants while at most five lines are queued, the valid bits filling up from slot 0
  assign grant_room = !queue_valid[ISSUE_DEPTH - 3];

  // Prefer the oldest line of another bank group, unless the head was passed three times
  always_comb begin
    other_found = 1'b0;
    other_index = 3'd0;
    for (int k = ISSUE_DEPTH - 1; k >= 0; k--) begin
      if (queue_valid[k] && (!last_known || queue_entry[k][4:3] != last_group)) begin
        other_found = 1'b1;
        other_index = 3'(k);
      end
    end
  end

  assign choice_index = (queue_passes[0] == 2'd3 || !other_found) ? 3'd0 : other_index;

  // Register the choice at slot 2. The queue and the last bank group change only at
  // slot 3, so the choice still holds there, and the event reaches the 256 entries
  // straight from a register.
  always_ff @(posedge clk_ck) begin
    if (!rst_ck_n) begin
      choice_valid <= 1'b0;
    end else if (phase == 2'd1) begin
      choice_valid <= queue_valid[0];
    end
  end

  always_ff @(posedge clk_ck) begin
    if (phase == 2'd1) begin
      pick_choice <= queue_entry[choice_index];
      for (int k = 0; k < ISSUE_DEPTH; k++) begin
        pick_at_or_above[k] <= 3'(k) >= choice_index;
      end
    end
  end

  // Register the room at slot 2. Up to slot 3 lines only move between the merge queue,
  // the finish register and the write-notice queue, so the total it counts holds.
  always_ff @(posedge clk_ck) begin
    if (!rst_ck_n) begin
      room <= 1'b0;
    end else if (phase == 2'd1) begin
      room <= 4'(write_count) + 4'(merge_count) + 4'(pick_valid) + 4'(finish_valid) <= 4'd3;
    end
  end
  assign pick_take = closing && choice_valid && room;
  assign pick_next = pick_choice;

  // Remove the picked line, count passes, append the granted one
  logic [ISSUE_DEPTH-1:0] shift_valid;
  logic [7:0]             shift_entry [ISSUE_DEPTH];
  logic [1:0]             shift_passes [ISSUE_DEPTH];
  logic [ISSUE_DEPTH-1:0] append_here;

  always_comb begin
    for (int k = 0; k < ISSUE_DEPTH; k++) begin
      if (pick_take && pick_at_or_above[k]) begin
        if (k + 1 < ISSUE_DEPTH) begin
          shift_valid[k] = queue_valid[k + 1];
          shift_entry[k] = queue_entry[k + 1];
          shift_passes[k] = queue_passes[k + 1];
        end else begin
          shift_valid[k] = 1'b0;
          shift_entry[k] = queue_entry[k];
          shift_passes[k] = queue_passes[k];
        end
      end else begin
        shift_valid[k] = queue_valid[k];
        shift_entry[k] = queue_entry[k];
        shift_passes[k] = queue_passes[k] + 2'(pick_take);
      end
    end
    for (int k = 0; k < ISSUE_DEPTH; k++) begin
      append_here[k] = grant_take && !shift_valid[k] && (k == 0 || shift_valid[k == 0 ? 0 : k - 1]);
    end
  end

  always_ff @(posedge clk_ck) begin
    if (!rst_ck_n) begin
      queue_valid <= '0;
      last_known <= 1'b0;
    end else if (closing) begin
      for (int k = 0; k < ISSUE_DEPTH; k++) begin
        queue_valid[k] <= shift_valid[k] || append_here[k];
      end
      if (pick_take) begin
        last_known <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk_ck) begin
    if (closing) begin
      for (int k = 0; k < ISSUE_DEPTH; k++) begin
        if (append_here[k]) begin
          queue_entry[k] <= grant_entry;
          queue_passes[k] <= 2'd0;
        end else begin
          queue_entry[k] <= shift_entry[k];
          queue_passes[k] <= shift_passes[k];
        end
      end
      if (pick_take) begin
        last_group <= pick_next[4:3];
      end
    end
  end

  // The picked line is closed at slot 3, its tag is read at slot 0 and its mask
  // sampled at slot 1, so every beat matched before the close has been written.
  always_ff @(posedge clk_ck) begin
    if (!rst_ck_n) begin
      pick_valid <= 1'b0;
    end else if (closing) begin
      pick_valid <= pick_take;
    end
  end

  always_ff @(posedge clk_ck) begin
    if (pick_take) begin
      pick_entry <= pick_next;
    end
  end

  assign decide_take = closing && pick_valid;
  assign decide_entry = pick_entry;
  assign decide_merge = !sample_full && (link_ecc_en || odecc_en);

  // Slots from head to accepted are outstanding merge reads, from accepted to
  // noticed sit in the clk_q port, and from noticed to tail wait for a notice.
  logic [7:0]  merge_entry [4];
  logic [22:0] merge_tag [4];
  logic [63:0] merge_mask [4];
  logic [1:0]  merge_tries [4];
  logic [15:0] merge_time [4];
  logic [2:0]  merge_head;
  logic [2:0]  merge_accepted;
  logic [2:0]  merge_noticed;
  logic [2:0]  merge_tail;
  logic        merge_push;
  logic        merge_again;
  logic [1:0]  again_at;
  logic        merge_late;
  logic        timeout_seen;

  // A return leaves the queue with its fourth beat and is judged one edge later
  always_ff @(posedge clk_ck) begin
    if (!rst_ck_n) begin
      finish_valid <= 1'b0;
    end else begin
      finish_valid <= merge_done;
    end
  end

  always_ff @(posedge clk_ck) begin
    if (merge_done) begin
      finish_bad <= merge_bad;
      finish_entry <= merge_entry[merge_head[1:0]];
      finish_tag <= merge_tag[merge_head[1:0]];
      finish_mask <= merge_mask[merge_head[1:0]];
      finish_tries <= merge_tries[merge_head[1:0]];
    end
  end

  assign merge_push = decide_take && decide_merge;
  assign merge_again = finish_valid && finish_bad && finish_tries != 2'd2;
  assign again_at = merge_tail[1:0] + 2'(merge_push);
  assign merge_count = merge_tail - merge_head;

  always_ff @(posedge clk_ck) begin
    if (!rst_ck_n) begin
      merge_head <= 3'd0;
      merge_accepted <= 3'd0;
      merge_noticed <= 3'd0;
      merge_tail <= 3'd0;
    end else begin
      merge_tail <= merge_tail + 3'(merge_push) + 3'(merge_again);
      if (merge_done) begin
        merge_head <= merge_head + 3'd1;
      end
      if (phase == 2'd0 && read_took_q) begin
        merge_noticed <= merge_noticed + 3'd1;
      end
      if (phase == 2'd0 && read_accept_q) begin
        merge_accepted <= merge_accepted + 3'd1;
      end
    end
  end

  always_ff @(posedge clk_ck) begin
    if (merge_push) begin
      merge_entry[merge_tail[1:0]] <= pick_entry;
      merge_tag[merge_tail[1:0]] <= drain_tag;
      merge_mask[merge_tail[1:0]] <= sample_mask;
      merge_tries[merge_tail[1:0]] <= 2'd0;
    end
    if (merge_again) begin
      merge_entry[again_at] <= finish_entry;
      merge_tag[again_at] <= finish_tag;
      merge_mask[again_at] <= finish_mask;
      merge_tries[again_at] <= finish_tries + 2'd1;
    end
    if (phase == 2'd0 && read_accept_q) begin
      merge_time[merge_accepted[1:0]] <= now;
    end
  end

  assign read_notice_valid = merge_noticed != merge_tail;
  assign read_notice_addr = {merge_tag[merge_noticed[1:0]], merge_entry[merge_noticed[1:0]][7:3]};

  assign merge_head_valid = merge_head != merge_accepted;
  assign merge_head_entry = merge_entry[merge_head[1:0]];
  assign merge_head_mask = merge_mask[merge_head[1:0]];

  assign fill_take = finish_valid && !merge_again;
  assign fill_entry = finish_entry;
  assign ecc_uncorrected = finish_valid && finish_bad;
  assign uncorr_err_set = finish_valid && finish_bad && !merge_again;

  // Flag a merge read that is late, once, and keep waiting for it
  assign merge_late = merge_head_valid && !timeout_seen
      && 17'(now - merge_time[merge_head[1:0]]) > 17'(merge_timeout) + 17'd1;

  always_ff @(posedge clk_ck) begin
    if (!rst_ck_n) begin
      timeout_seen <= 1'b0;
      merge_timeout_set <= 1'b0;
    end else begin
      merge_timeout_set <= merge_late;
      if (merge_done) begin
        timeout_seen <= 1'b0;
      end else if (merge_late) begin
        timeout_seen <= 1'b1;
      end
    end
  end

  logic [7:0]  notice_entry [4];
  logic [22:0] notice_tag [4];
  logic [2:0]  notice_head;
  logic [2:0]  notice_tail;
  logic        notice_plain;
  logic [1:0]  filled_at;
  logic [4:0]  reserved;

  assign notice_plain = decide_take && !decide_merge;
  assign filled_at = notice_tail[1:0] + 2'(notice_plain);
  assign write_count = notice_tail - notice_head;

  always_ff @(posedge clk_ck) begin
    if (!rst_ck_n) begin
      notice_head <= 3'd0;
      notice_tail <= 3'd0;
    end else begin
      notice_tail <= notice_tail + 3'(notice_plain) + 3'(fill_take);
      if (phase == 2'd0 && write_took_q) begin
        notice_head <= notice_head + 3'd1;
      end
    end
  end

  always_ff @(posedge clk_ck) begin
    if (notice_plain) begin
      notice_entry[notice_tail[1:0]] <= pick_entry;
      notice_tag[notice_tail[1:0]] <= drain_tag;
    end
    if (fill_take) begin
      notice_entry[filled_at] <= finish_entry;
      notice_tag[filled_at] <= finish_tag;
    end
  end

  // Offer a write notice only while the retire queue has room for it
  assign write_notice_valid = notice_head != notice_tail && reserved < 5'(RETIRE_DEPTH);
  assign write_notice_addr = {notice_tag[notice_head[1:0]], notice_entry[notice_head[1:0]][7:3]};
  assign write_notice_entry = notice_entry[notice_head[1:0]];

  always_ff @(posedge clk_ck) begin
    if (!rst_ck_n) begin
      reserved <= 5'd0;
    end else begin
      reserved <= reserved + 5'(phase == 2'd0 && write_took_q) - 5'(release_take);
    end
  end

  // An accepted notice moves one stage per clk_q. Its line is read at the slot 0
  // that lets the serializer, the beat register and the remaining delay land beat 0 on WRLAT.
  logic       stage_valid [15];
  logic [7:0] stage_entry [15];
  logic [5:0] latency;
  logic [3:0] tap;

  assign latency = wrlat < 6'd8 ? 6'd8 : wrlat;

  // Register the tap and the delay, since WRLAT changes only while the block is empty
  always_ff @(posedge clk_ck) begin
    tap <= 4'((latency - 6'd8) >> 2);
    drain_delay <= latency[1:0];
  end

  always_ff @(posedge clk_ck) begin
    if (!rst_ck_n) begin
      for (int k = 0; k < 15; k++) begin
        stage_valid[k] <= 1'b0;
      end
    end else if (phase == 2'd0) begin
      stage_valid[0] <= write_accept_q;
      for (int k = 1; k < 15; k++) begin
        stage_valid[k] <= stage_valid[k - 1];
      end
    end
  end

  always_ff @(posedge clk_ck) begin
    if (phase == 2'd0) begin
      stage_entry[0] <= write_accept_entry_q;
      for (int k = 1; k < 15; k++) begin
        stage_entry[k] <= stage_entry[k - 1];
      end
    end
  end

  assign drain_read = phase == 2'd3 && stage_valid[tap];
  assign drain_entry = stage_entry[tap];

  logic [7:0]  retire_index [RETIRE_DEPTH];
  logic [6:0]  retire_due [RETIRE_DEPTH];
  logic [4:0]  retire_head;
  logic [4:0]  retire_tail;
  logic [4:0]  head_next;
  logic [4:0]  tail_next;
  logic [6:0]  due_new;
  logic        head_valid;
  logic [7:0]  head_entry;
  logic [6:0]  due_next;
  logic        head_expired;
  logic [6:0]  head_wait;
  logic        head_due;
  logic        expired;
  logic        blocked;

  assign head_next = retire_head + 5'(release_take);
  assign tail_next = retire_tail + 5'(retire_take);
  assign due_new = now[6:0] + 7'(twtr);

  // Keep the head of the queue and whether it is due in the next cycle in registers,
  // so that the release waits for no array read and no subtraction
  assign due_next = (retire_take && head_next == retire_tail) ? due_new : retire_due[head_next[3:0]];
  assign head_wait = now[6:0] + 7'd1 - due_next;

  always_ff @(posedge clk_ck) begin
    if (!rst_ck_n) begin
      head_valid <= 1'b0;
    end else begin
      head_valid <= head_next != tail_next;
    end
  end

  always_ff @(posedge clk_ck) begin
    if (retire_take && head_next == retire_tail) begin
      head_entry <= retire_entry;
    end else begin
      head_entry <= retire_index[head_next[3:0]];
    end
    head_due <= head_wait < 7'd64;
  end

  assign expired = head_valid && (head_due || head_expired);

  // Keep the entry while a forward of it has not read the line, which is done by slot 2
  assign blocked = lookup_hold && lookup_entry == head_entry && phase != 2'd2;
  assign release_take = expired && !blocked;
  assign release_entry = head_entry;

  always_ff @(posedge clk_ck) begin
    if (!rst_ck_n) begin
      retire_head <= 5'd0;
      retire_tail <= 5'd0;
      head_expired <= 1'b0;
    end else begin
      retire_tail <= tail_next;
      retire_head <= head_next;
      head_expired <= expired && !release_take;
    end
  end

  always_ff @(posedge clk_ck) begin
    if (retire_take) begin
      retire_index[retire_tail[3:0]] <= retire_entry;
      retire_due[retire_tail[3:0]] <= due_new;
    end
  end

endmodule

// Invariants for the induction of done_top

  // Bit of the entries' age order for ways i < j, set when way i is the older
  function automatic int pair(input int i, input int j);
    return i * 7 - (i * (i - 1)) / 2 + (j - i - 1);
  endfunction

  // Keep the issue queue filled from slot 0, each line QUEUED and none twice
  for (genvar k = 0; k < 8; k++) begin : queued
    always_comb begin
      if (checking && drain.queue_valid[k]) begin
        `HOLD(1, state[drain.queue_entry[k]] == QUEUED)
        for (int j = 0; j < k; j++) begin
          `HOLD(1, drain.queue_valid[j])
          `HOLD(1, drain.queue_entry[j] != drain.queue_entry[k])
        end
      end
    end
  end

  // Keep the closed line in ISSUE until its decision
  always_comb begin
    if (checking && drain.pick_valid) begin
      `HOLD(2, state[drain.pick_entry] == ISSUE)
    end
  end

  // Order the merge pointers as head, accepted, noticed, tail, with at most
  // four lines between their close and their write notice
  logic [2:0] merge_count;
  logic [2:0] accepted_count;
  logic [2:0] noticed_count;
  logic [2:0] write_count;
  logic [3:0] line_count;

  assign merge_count = drain.merge_tail - drain.merge_head;
  assign accepted_count = drain.merge_accepted - drain.merge_head;
  assign noticed_count = drain.merge_noticed - drain.merge_head;
  assign write_count = drain.notice_tail - drain.notice_head;
  assign line_count = 4'(write_count) + 4'(merge_count) + 4'(drain.pick_valid) + 4'(drain.finish_valid);

  always_comb begin
    if (checking) begin
      `HOLD(3, line_count <= 4'd4)
      `HOLD(3, write_count <= 3'd4)
      `HOLD(3, merge_count <= 3'd4)
      `HOLD(3, accepted_count <= noticed_count)
      `HOLD(3, noticed_count <= merge_count)
      `HOLD(3, drain.merge_head_valid == (drain.merge_head != drain.merge_accepted))
      `HOLD(3, done_seen == drain.finish_valid)
      if (done_seen) begin
        `HOLD(3, done_entry == drain.finish_entry)
      end
    end
  end

  // Keep every queued merge line and the judged one in MERGE_WAIT, each once
  logic [3:0] merge_live;
  logic [1:0] merge_offset [4];

  for (genvar i = 0; i < 4; i++) begin : merging
    assign merge_offset[i] = 2'(i) - drain.merge_head[1:0];
    assign merge_live[i] = 3'(merge_offset[i]) < merge_count;

    always_comb begin
      if (checking && merge_live[i]) begin
        `HOLD(4, state[drain.merge_entry[i]] == MERGE_WAIT)
        `HOLD(4, drain.merge_tries[i] != 2'd3)
        if (drain.finish_valid) begin
          `HOLD(4, drain.finish_entry != drain.merge_entry[i])
        end
        for (int j = 0; j < i; j++) begin
          if (merge_live[j]) begin
            `HOLD(4, drain.merge_entry[j] != drain.merge_entry[i])
          end
        end
      end
    end
  end

  always_comb begin
    if (checking && drain.finish_valid) begin
      `HOLD(4, state[drain.finish_entry] == MERGE_WAIT)
      `HOLD(4, drain.finish_tries != 2'd3)
      `HOLD(4, drain.fill_sets == ((drain.finish_bad && drain.finish_tries != 2'd2) ? 32'd0
          : 32'd1 << drain.finish_entry[7:3]))
    end
  end

  // Keep every retired line in RETIRE until its release, each once, with the
  // head and its one-hot copy taken from the queue
  logic [4:0]  retire_count;
  logic [15:0] retire_live;
  logic [3:0]  retire_offset [16];

  assign retire_count = drain.retire_tail - drain.retire_head;

  always_comb begin
    if (checking) begin
      `HOLD(5, retire_count <= 5'd16)
      `HOLD(5, drain.head_valid == (drain.retire_head != drain.retire_tail))
      `HOLD(5, drain.release_sets == 32'd1 << drain.head_entry[7:3])
      `HOLD(5, drain.release_ways == 8'd1 << drain.head_entry[2:0])
      if (drain.head_valid) begin
        `HOLD(5, drain.head_entry == drain.retire_index[drain.retire_head[3:0]])
      end
    end
  end

  for (genvar i = 0; i < 16; i++) begin : retiring
    assign retire_offset[i] = 4'(i) - drain.retire_head[3:0];
    assign retire_live[i] = 5'(retire_offset[i]) < retire_count;

    always_comb begin
      if (checking && retire_live[i]) begin
        `HOLD(5, state[drain.retire_index[i]] == RETIRE)
        for (int j = 0; j < i; j++) begin
          if (retire_live[j]) begin
            `HOLD(5, drain.retire_index[j] != drain.retire_index[i])
          end
        end
      end
    end
  end

  // Keep the age order of every set free of cycles among its held ways, so
  // that a grant finds exactly one oldest OPEN way
  for (genvar s = 0; s < 32; s++) begin : ages
    for (genvar i = 0; i < 8; i++) begin : first
      for (genvar j = i + 1; j < 8; j++) begin : second
        for (genvar k = j + 1; k < 8; k++) begin : third
          always_comb begin
            if (checking && state[8 * s + i] != FREE && state[8 * s + j] != FREE
                && state[8 * s + k] != FREE) begin
              `HOLD(6, !(entries.age[s][pair(i, j)] && entries.age[s][pair(j, k)]
                  && !entries.age[s][pair(i, k)]))
              `HOLD(6, !(!entries.age[s][pair(i, j)] && !entries.age[s][pair(j, k)]
                  && entries.age[s][pair(i, k)]))
            end
          end
        end
      end
    end
  end

  // Keep the grant pipeline on one set. The slice holds OPEN ways of the
  // granted set with their age order, and the grant names the way that the
  // drain queues, still OPEN.
  logic [7:0] granted_open;

  assign granted_open = entries.opened[drain.granted_set];

  always_comb begin
    if (checking) begin
      `HOLD(7, drain.closing == (phase == 2'd2))
      if (drain.granted || drain.sliced || drain.chosen) begin
        `HOLD(7, drain.granted_sets == 32'd1 << drain.granted_set)
      end
      if (drain.sliced) begin
        `HOLD(7, phase == 2'd2)
        `HOLD(7, (entries.slice_open & ~granted_open) == 8'd0)
        `HOLD(7, (entries.slice_full & ~entries.slice_open) == 8'd0)
      end
      if (drain.chosen) begin
        `HOLD(7, phase == 2'd3)
      end
      if (drain.chosen && drain.chosen_found) begin
        `HOLD(7, entries.grant_sets == 32'd1 << drain.granted_set)
        `HOLD(7, entries.grant_ways == 8'd1 << drain.chosen_way)
        `HOLD(7, state[{drain.granted_set, drain.chosen_way}] == OPEN)
      end else begin
        `HOLD(7, entries.grant_sets == 32'd0)
      end
    end
  end

  for (genvar i = 0; i < 8; i++) begin : slice_first
    for (genvar j = i + 1; j < 8; j++) begin : slice_second
      always_comb begin
        if (checking && drain.sliced && entries.slice_open[i] && entries.slice_open[j]) begin
          `HOLD(7, entries.slice_age[pair(i, j)] == entries.age[drain.granted_set][pair(i, j)])
        end
      end
    end
  end

  // Keep the registered choice on a queued line from slot 0 to its close,
  // and the close and the decision one-hot on their lines
  logic [7:0] choice_here;

  for (genvar k = 0; k < 8; k++) begin : choice
    assign choice_here[k] = drain.queue_valid[k] && drain.queue_entry[k] == drain.pick_choice
        && drain.pick_at_or_above == 8'hff << k;
  end

  always_comb begin
    if (checking) begin
      if ((phase == 2'd1 || phase == 2'd2) && drain.choice_valid) begin
        `HOLD(8, choice_here != 8'd0)
      end
      if (phase == 2'd2) begin
        `HOLD(8, drain.pick_sets == ((drain.choice_valid && drain.room) ? 32'd1 << drain.pick_choice[7:3] : 32'd0))
        `HOLD(8, drain.decide_sets == (drain.pick_valid ? 32'd1 << drain.pick_entry[7:3] : 32'd0))
        if (drain.choice_valid && drain.room) begin
          `HOLD(8, drain.pick_ways == 8'd1 << drain.pick_choice[2:0])
        end
        if (drain.pick_valid) begin
          `HOLD(8, drain.decide_ways == 8'd1 << drain.pick_entry[2:0])
        end
        if (drain.room) begin
          `HOLD(8, line_count <= 4'd3)
        end
      end else begin
        `HOLD(8, drain.pick_sets == 32'd0)
        `HOLD(8, drain.decide_sets == 32'd0)
      end
    end
  end

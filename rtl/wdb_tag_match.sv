// Tag match

module wdb_tag_match #(
  parameter int WAYS = 8
) (
  input  logic        clk_ck,
  input  logic        rst_ck_n,
  input  logic        scan_en,
  input  logic        slot_sync,
  output logic [1:0]  phase,

  input  logic        next_valid,
  input  logic [4:0]  next_set,
  input  logic [27:0] next_addr,
  input  logic [27:0] hand_addr,
  input  logic        hand_half,
  input  logic        hand_full,
  input  logic        in_valid,
  input  logic [27:0] in_addr,
  input  logic        skid_valid,
  input  logic [27:0] skid_addr,

  input  logic        lookup_valid,
  input  logic [27:0] lookup_addr,
  input  logic [3:0]  lookup_tag,

  output logic [31:0] view_sets,
  input  logic [7:0]  view_busy,
  input  logic [7:0]  view_open,

  input  logic        release_ready,
  input  logic [7:0]  release_entry,

  input  logic        pick_valid,
  input  logic [7:0]  pick_entry,
  output logic [22:0] drain_tag,

  output logic        beat_valid,
  output logic        beat_wait,
  output logic        beat_alloc,
  output logic [4:0]  beat_set,
  output logic [2:0]  beat_way,
  output logic        beat_half,
  output logic        beat_full,
  output logic [31:0] write_sets,
  output logic [7:0]  write_ways,
  output logic [7:0]  alloc_ways,

  output logic        lookup_hold,
  output logic [31:0] hold_sets,
  output logic [7:0]  hold_ways,
  output logic        lookup_fwd,
  output logic [7:0]  lookup_entry,

  output logic        answer_valid,
  output logic        answer_hit,
  output logic        answer_retry,
  output logic [3:0]  answer_tag,
  output logic        forward_start
);

  localparam logic [7:0] WAY_PRESENT = 8'((16'd1 << WAYS) - 16'd1);

  logic        beat_write;
  logic        lookup_slot;
  logic        pick_slot;
  logic        read_enable;
  logic [4:0]  read_set;
  logic        read_done;
  logic [45:0] tag_row [4];
  logic [22:0] stored_tag [8];
  logic [22:0] beat_tag;

  logic        lookup_live;
  logic [27:0] lookup_line;
  logic        late_in_valid;
  logic [27:0] late_in_addr;
  logic        late_skid_valid;
  logic [27:0] late_skid_addr;
  logic        compare_lookup;
  logic [27:0] compare_key;
  logic [4:0]  key_set;
  logic [4:0]  compare_set;
  logic [22:0] compare_tag;
  logic [7:0]  bypass;
  logic        bypass_set;
  logic        bypass_same;
  logic [7:0]  same;
  logic [7:0]  busy;
  logic [7:0]  open;
  logic [7:0]  released;
  logic [7:0]  match;
  logic [7:0]  free;
  logic [2:0]  match_way;
  logic [2:0]  free_way;
  logic [7:0]  match_first;
  logic [7:0]  free_first;
  logic        hit;
  logic        hit_open;
  logic        any_free;
  logic        retry;

  logic        lookup_done;
  logic        lookup_hit;
  logic        lookup_retry;
  logic [4:0]  lookup_set;
  logic [2:0]  lookup_way;
  logic [3:0]  lookup_rtag;

  // Count clk_ck slots from the clk_q phase pulse
  always_ff @(posedge clk_ck) begin
    if (slot_sync) begin
      phase <= 2'd0;
    end else begin
      phase <= phase + 2'd1;
    end
  end

  // Copy the lookup into clk_ck at slot 1, ahead of its tag read
  always_ff @(posedge clk_ck) begin
    if (!rst_ck_n) begin
      lookup_live <= 1'b0;
    end else if (phase == 2'd0) begin
      lookup_live <= lookup_valid;
    end
  end

  always_ff @(posedge clk_ck) begin
    if (phase == 2'd0) begin
      lookup_line <= lookup_addr;
    end
  end

  // Decode the next slot a cycle early. The read enable also opens the tag
  // clocks' gates, which see the clock ahead of the macros.
  always_ff @(posedge clk_ck) begin
    lookup_slot <= !slot_sync && phase == 2'd0;
    pick_slot <= !slot_sync && phase == 2'd2;
  end

  // Choose the slot owner: ingress reads at slots 1 and 3, the lookup at 2, the drain at 0
  always_comb begin
    if (lookup_slot) begin
      read_enable = lookup_live;
      read_set = lookup_line[4:0];
    end else if (pick_slot) begin
      read_enable = pick_valid;
      read_set = pick_entry[7:3];
    end else begin
      read_enable = next_valid;
      read_set = next_set;
    end
  end

  always_ff @(posedge clk_ck) begin
    if (!rst_ck_n) begin
      read_done <= 1'b0;
    end else begin
      read_done <= read_enable;
    end
  end

  // Tag memories, two ways per row
  for (genvar m = 0; m < 4; m++) begin : tags
    wdb_sram_32x46 memory (
      .clk(clk_ck),
      .test_enable(scan_en),
      .read_enable(read_enable),
      .read_address(read_set),
      .read_data(tag_row[m]),
      .write_enable(beat_write && beat_alloc && beat_way[2:1] == 2'(m)),
      .write_address(beat_set),
      .write_data({beat_tag, beat_tag}),
      .write_mask(beat_way[0] ? {{23{1'b1}}, 23'd0} : {23'd0, {23{1'b1}}})
    );
    assign stored_tag[2 * m] = tag_row[m][22:0];
    assign stored_tag[2 * m + 1] = tag_row[m][45:23];
  end


  // Load the line to compare at each read, the lookup's at slot 2 and the beat's
  // at slots 1 and 3, so that no select waits on the slot count in the compare cycle.
  // The set also selects the entries' view, one-hot.
  assign key_set = phase == 2'd1 ? lookup_line[4:0] : next_addr[4:0];

  always_ff @(posedge clk_ck) begin
    compare_lookup <= phase == 2'd1;
    compare_key <= phase == 2'd1 ? lookup_line : next_addr;
    for (int s = 0; s < 32; s++) begin
      view_sets[s] <= key_set == 5'(s);
    end
  end

  assign compare_set = compare_key[4:0];
  assign compare_tag = compare_key[27:5];

  // Compare the sets of the next beat decision and the next compare ahead of time
  always_ff @(posedge clk_ck) begin
    bypass_set <= (phase[0] ? hand_addr[4:0] : beat_set) == key_set;
  end

  // Bypass the allocation that is written at this edge or the next one.
  // Its tag is compared on its own, so the select waits for no macro output.
  assign bypass_same = beat_tag == compare_tag;

  for (genvar w = 0; w < 8; w++) begin : ways
    assign bypass[w] = bypass_set && alloc_ways[w];
    assign same[w] = WAY_PRESENT[w] && (bypass[w] ? bypass_same : stored_tag[w] == compare_tag);

    // A lookup compares in the cycle before slot 3, in which no forward holds the
    // retire head, so a due head is released there and must not hit
    assign released[w] = compare_lookup && release_ready && release_entry == {compare_set, 3'(w)};
  end

  assign busy = view_busy | bypass;
  assign open = view_open | bypass;
  assign match = same & busy & ~released;
  assign free = ~busy & WAY_PRESENT;
  assign hit = |match;
  assign hit_open = |(match & open);
  assign any_free = |free;

  always_comb begin
    match_way = 3'd0;
    for (int w = 7; w >= 0; w--) begin
      if (match[w]) begin
        match_way = 3'(w);
      end
    end
  end

  always_comb begin
    free_way = 3'd0;
    for (int w = 7; w >= 0; w--) begin
      if (free[w]) begin
        free_way = 3'(w);
      end
    end
  end

  // Keep the same lowest ways one-hot for the entries
  always_comb begin
    for (int w = 0; w < 8; w++) begin
      match_first[w] = match[w] && !(|(match & ((8'd1 << w) - 8'd1)));
      free_first[w] = free[w] && !(|(free & ((8'd1 << w) - 8'd1)));
    end
  end

  // Copy the front and skid registers at slot 3, where they still hold the beats
  // of the lookup's compare, so that the retry compare stays inside clk_ck
  always_ff @(posedge clk_ck) begin
    if (!rst_ck_n) begin
      late_in_valid <= 1'b0;
      late_skid_valid <= 1'b0;
    end else if (phase == 2'd2) begin
      late_in_valid <= in_valid;
      late_skid_valid <= skid_valid;
    end
  end

  always_ff @(posedge clk_ck) begin
    if (phase == 2'd2) begin
      late_in_addr <= in_addr;
      late_skid_addr <= skid_addr;
    end
  end

  // Find the lookup's line among accepted beats not yet in an entry.
  // A waiting beat stays in hand and in the compare register until slot 0.
  assign retry = (late_in_valid && late_in_addr == lookup_line)
      || (late_skid_valid && late_skid_addr == lookup_line)
      || (beat_valid && beat_wait && hand_addr == lookup_line);

  // Register the beat decision after slots 1 and 3
  always_ff @(posedge clk_ck) begin
    if (!rst_ck_n) begin
      beat_valid <= 1'b0;
    end else if (phase[0]) begin
      beat_valid <= read_done;
    end
  end

  always_ff @(posedge clk_ck) begin
    if (phase[0]) begin
      beat_wait <= hit ? !hit_open : !any_free;
      beat_alloc <= !hit && any_free;
      beat_way <= hit ? match_way : free_way;
      beat_set <= hand_addr[4:0];
      beat_tag <= hand_addr[27:5];
      beat_half <= hand_half;
      beat_full <= hand_full;
    end
  end

  assign beat_write = beat_valid && !beat_wait && !phase[0];

  // Give the entries the written set for one cycle and the way, one-hot.
  // The allocated way also serves the bypass of the next two compares.
  always_ff @(posedge clk_ck) begin
    if (!rst_ck_n) begin
      write_sets <= '0;
      alloc_ways <= '0;
    end else begin
      for (int s = 0; s < 32; s++) begin
        write_sets[s] <= phase[0] && read_done && hand_addr[4:0] == 5'(s);
      end
      if (phase[0]) begin
        alloc_ways <= (read_done && !hit) ? free_first : 8'd0;
      end
    end
  end

  always_ff @(posedge clk_ck) begin
    if (phase[0]) begin
      write_ways <= hit ? (hit_open ? match_first : 8'd0) : free_first;
    end
  end

  // Register the lookup result after slot 2
  always_ff @(posedge clk_ck) begin
    if (!rst_ck_n) begin
      lookup_done <= 1'b0;
    end else if (phase == 2'd2) begin
      lookup_done <= read_done;
    end
  end

  always_ff @(posedge clk_ck) begin
    if (phase == 2'd2) begin
      lookup_hit <= hit;
      lookup_set <= compare_set;
      lookup_way <= match_way;
      lookup_rtag <= lookup_tag;
    end
    if (phase == 2'd3) begin
      lookup_retry <= retry;
    end
  end

  // Hold the entry against release from the compare on, before the retry is known
  assign lookup_hold = lookup_done && lookup_hit;
  assign lookup_fwd = lookup_done && lookup_hit && !lookup_retry;
  assign lookup_entry = {lookup_set, lookup_way};

  // Give the entries the held line one-hot, from the compare until slot 2,
  // by which the forward has read the line. A miss leaves the ways empty.
  always_ff @(posedge clk_ck) begin
    if (!rst_ck_n) begin
      hold_sets <= '0;
    end else if (phase == 2'd2) begin
      for (int s = 0; s < 32; s++) begin
        hold_sets[s] <= read_done && compare_set == 5'(s);
      end
    end else if (phase == 2'd1) begin
      hold_sets <= '0;
    end
  end

  always_ff @(posedge clk_ck) begin
    if (phase == 2'd2) begin
      hold_ways <= match_first;
    end
  end

  // Stage the answer at slot 1 so that clk_q and clk_h sample it steady
  always_ff @(posedge clk_ck) begin
    if (!rst_ck_n) begin
      answer_valid <= 1'b0;
    end else if (phase == 2'd0) begin
      answer_valid <= lookup_done;
    end
  end

  always_ff @(posedge clk_ck) begin
    if (phase == 2'd0) begin
      answer_hit <= lookup_hit && !lookup_retry;
      answer_retry <= lookup_retry;
      answer_tag <= lookup_rtag;
    end
  end

  // Mark the clk_h edge that carries the first forward beat
  always_ff @(posedge clk_ck) begin
    if (!rst_ck_n) begin
      forward_start <= 1'b0;
    end else if (phase == 2'd2) begin
      forward_start <= answer_valid && answer_hit;
    end else if (phase == 2'd0) begin
      forward_start <= 1'b0;
    end
  end

  // Capture the drained line's tag after slot 0
  always_ff @(posedge clk_ck) begin
    if (phase == 2'd0 && read_done) begin
      drain_tag <= stored_tag[pick_entry[2:0]];
    end
  end

endmodule

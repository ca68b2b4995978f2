// Entry state

module wdb_entries #(
  parameter int WAYS = 8
) (
  input  logic        clk_ck,
  input  logic        rst_ck_n,

  input  logic        beat_write,
  input  logic        beat_alloc,
  input  logic [4:0]  beat_set,
  input  logic [2:0]  beat_way,
  input  logic        beat_half,
  input  logic        beat_full,

  input  logic        grant_take,
  input  logic [7:0]  grant_entry,
  input  logic        pick_take,
  input  logic [7:0]  pick_next,
  input  logic        decide_take,
  input  logic [7:0]  decide_entry,
  input  logic        decide_merge,
  input  logic        fill_take,
  input  logic [7:0]  fill_entry,
  input  logic        retire_take,
  input  logic [7:0]  retire_entry,
  input  logic        release_take,
  input  logic [7:0]  release_entry,

  input  logic [4:0]  view_set,
  output logic [7:0]  view_busy,
  output logic [7:0]  view_open,

  input  logic [4:0]  select_set,
  output logic        select_found,
  output logic [2:0]  select_way,

  output logic [31:0] pend,
  input  logic        beat_pending,
  output logic        status_empty
);

  localparam logic [2:0] FREE = 3'd0;
  localparam logic [2:0] OPEN = 3'd1;
  localparam logic [2:0] QUEUED = 3'd2;
  localparam logic [2:0] ISSUE = 3'd3;
  localparam logic [2:0] MERGE_WAIT = 3'd4;
  localparam logic [2:0] DRAIN = 3'd5;
  localparam logic [2:0] RETIRE = 3'd6;

  logic [2:0]  state [32][8];
  logic [1:0]  full [32][8];
  logic [27:0] age [32];
  logic [7:0]  busy [32];
  logic [7:0]  opened [32];
  logic [7:0]  accepting [32];
  logic [7:0]  complete [32];

  // Bit of the age order for ways i < j, set when way i is the older
  function automatic int pair(input int i, input int j);
    return i * 7 - (i * (i - 1)) / 2 + (j - i - 1);
  endfunction

  function automatic logic older(input logic [27:0] order, input int i, input int j);
    if (i < j) begin
      return order[pair(i, j)];
    end
    return !order[pair(j, i)];
  endfunction

  for (genvar s = 0; s < 32; s++) begin : sets
    for (genvar w = 0; w < 8; w++) begin : ways
      localparam logic [7:0] INDEX = {5'(s), 3'(w)};

      if (w < WAYS) begin : present
        logic       write_here;
        logic       alloc_here;
        logic       grant_here;
        logic       pick_here;
        logic       decide_here;
        logic       fill_here;
        logic       retire_here;
        logic       release_here;
        logic [2:0] next_state;

        assign write_here = beat_write && beat_set == 5'(s) && beat_way == 3'(w);
        assign alloc_here = write_here && beat_alloc;
        assign grant_here = grant_take && grant_entry == INDEX;
        assign pick_here = pick_take && pick_next == INDEX;
        assign decide_here = decide_take && decide_entry == INDEX;
        assign fill_here = fill_take && fill_entry == INDEX;
        assign retire_here = retire_take && retire_entry == INDEX;
        assign release_here = release_take && release_entry == INDEX;

        // Step the entry through its states. Each event names an entry in its own
        // state, so at most one applies and they are merged without priority.
        assign next_state = ({3{alloc_here}} & OPEN)
            | ({3{grant_here}} & QUEUED)
            | ({3{pick_here}} & ISSUE)
            | ({3{decide_here}} & (decide_merge ? MERGE_WAIT : DRAIN))
            | ({3{fill_here}} & DRAIN)
            | ({3{retire_here}} & RETIRE);

        always_ff @(posedge clk_ck) begin
          if (!rst_ck_n) begin
            state[s][w] <= FREE;
          end else if (alloc_here || grant_here || pick_here || decide_here || fill_here || retire_here
              || release_here) begin
            state[s][w] <= next_state;
          end
        end

        // Track halves written with every strobe set
        always_ff @(posedge clk_ck) begin
          if (write_here) begin
            if (beat_alloc) begin
              full[s][w] <= beat_half ? {beat_full, 1'b0} : {1'b0, beat_full};
            end else if (beat_half) begin
              full[s][w][1] <= full[s][w][1] || beat_full;
            end else begin
              full[s][w][0] <= full[s][w][0] || beat_full;
            end
          end
        end
      end else begin : absent
        assign state[s][w] = FREE;
        assign full[s][w] = 2'b00;
      end

      assign busy[s][w] = state[s][w] != FREE;
      assign opened[s][w] = state[s][w] == OPEN;
      assign accepting[s][w] = state[s][w] == OPEN || state[s][w] == QUEUED;
      assign complete[s][w] = full[s][w] == 2'b11;
    end

    // Make a new allocation the youngest of its set
    always_ff @(posedge clk_ck) begin
      if (beat_write && beat_alloc && beat_set == 5'(s)) begin
        for (int i = 0; i < 8; i++) begin
          for (int j = 0; j < 8; j++) begin
            if (i < j && beat_way == 3'(j)) begin
              age[s][pair(i, j)] <= 1'b1;
            end else if (i < j && beat_way == 3'(i)) begin
              age[s][pair(i, j)] <= 1'b0;
            end
          end
        end
      end
    end

    assign pend[s] = |opened[s];
  end

  // Show one set to the compare stage
  assign view_busy = busy[view_set];
  assign view_open = accepting[view_set];

  // Pick the oldest full OPEN entry of a granted set, else the oldest OPEN one
  logic [7:0]  select_open;
  logic [7:0]  select_full;
  logic [7:0]  candidate;
  logic [7:0]  oldest;
  logic [27:0] select_age;

  assign select_open = opened[select_set];
  assign select_full = select_open & complete[select_set];
  assign select_age = age[select_set];
  assign candidate = |select_full ? select_full : select_open;
  assign select_found = |candidate;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      oldest[i] = candidate[i];
      for (int j = 0; j < 8; j++) begin
        if (j != i && candidate[j] && !older(select_age, i, j)) begin
          oldest[i] = 1'b0;
        end
      end
    end
  end

  always_comb begin
    select_way = 3'd0;
    for (int w = 7; w >= 0; w--) begin
      if (oldest[w]) begin
        select_way = 3'(w);
      end
    end
  end

  // Report EMPTY when no entry is held and no beat is in flight
  logic any_busy;

  always_comb begin
    any_busy = 1'b0;
    for (int s = 0; s < 32; s++) begin
      any_busy = any_busy || |busy[s];
    end
  end

  always_ff @(posedge clk_ck) begin
    if (!rst_ck_n) begin
      status_empty <= 1'b1;
    end else begin
      status_empty <= !any_busy && !beat_pending;
    end
  end

endmodule

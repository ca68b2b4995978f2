// Line data and byte masks

module wdb_line_store (
  input  logic         clk_ck,
  input  logic         rst_ck_n,
  input  logic         scan_en,
  input  logic         slot_sync,
  input  logic [1:0]   phase,

  input  logic         beat_valid,
  input  logic         beat_wait,
  input  logic         beat_alloc,
  input  logic [4:0]   beat_set,
  input  logic [2:0]   beat_way,
  input  logic         beat_half,
  input  logic [255:0] hand_data,
  input  logic [31:0]  hand_strb,

  input  logic [1:0]   fill_valid,
  input  logic [1:0]   fill_beat [2],
  input  logic [7:0]   fill_entry [2],
  input  logic [127:0] fill_data [2],
  input  logic [15:0]  fill_keep [2],
  input  logic         mask_ones,
  input  logic [7:0]   mask_ones_entry,

  input  logic         drain_due,
  input  logic [7:0]   drain_entry,
  input  logic         lookup_fwd,
  input  logic [7:0]   lookup_entry,
  input  logic         pick_valid,
  input  logic [7:0]   pick_entry,

  output logic [511:0] read_data,
  output logic [63:0]  read_mask,
  output logic         read_drain,
  output logic [7:0]   read_entry,
  output logic [63:0]  sample_mask,
  output logic         sample_full
);

  function automatic logic [63:0] expand(input logic [7:0] bytes);
    for (int i = 0; i < 8; i++) begin
      expand[8 * i +: 8] = {8{bytes[i]}};
    end
  endfunction

  logic [7:0]  access_entry;
  logic [1:0]  data_read;
  logic [1:0]  mask_read;
  logic        drain_access;
  logic        sample_access;
  logic        forward_access;
  logic        group_read;
  logic        drain_done;
  logic        forward_done;
  logic        sample_done;
  logic [7:0]  entry_done;
  logic [63:0] data_out [2][8];
  logic [63:0] mask_out [2];
  logic        load_read;
  logic        read_clock;
  logic [63:0] mask_placed;

  // Register each read one cycle ahead of its slot: the drain at slot 0, the mask
  // sample at slot 1, the forward at slot 2. Every request is steady a cycle early.
  always_ff @(posedge clk_ck) begin
    if (!rst_ck_n) begin
      drain_access <= 1'b0;
      sample_access <= 1'b0;
      forward_access <= 1'b0;
      data_read <= 2'b00;
      mask_read <= 2'b00;
    end else begin
      drain_access <= phase == 2'd2 && drain_due;
      sample_access <= phase == 2'd3 && pick_valid;
      forward_access <= phase == 2'd0 && lookup_fwd;
      for (int g = 0; g < 2; g++) begin
        data_read[g] <= (phase == 2'd2 && drain_due && drain_entry[2] == 1'(g))
            || (phase == 2'd0 && lookup_fwd && lookup_entry[2] == 1'(g));
        mask_read[g] <= (phase == 2'd2 && drain_due && drain_entry[2] == 1'(g))
            || (phase == 2'd3 && pick_valid && pick_entry[2] == 1'(g))
            || (phase == 2'd0 && lookup_fwd && lookup_entry[2] == 1'(g));
      end
    end
  end

  always_ff @(posedge clk_ck) begin
    case (phase)
      2'd2: access_entry <= drain_entry;
      2'd3: access_entry <= pick_entry;
      default: access_entry <= lookup_entry;
    endcase
  end

  assign mask_placed = beat_half ? {hand_strb, 32'd0} : {32'd0, hand_strb};

  for (genvar g = 0; g < 2; g++) begin : groups
    for (genvar k = 0; k < 8; k++) begin : slices
      localparam int S = (k >> 1) & 1;

      logic        fill_cycle;
      logic        write_beat;
      logic        write_fill;
      logic [6:0]  write_address;
      logic [63:0] write_data;
      logic [63:0] write_mask;

      // Keep a copy of the slot parity at each macro, since one flop cannot reach
      // the write-port selects of 18 macros in a cycle. Each copy toggles on its
      // own, so synthesis keeps them apart. Fills write at slots 0 and 2, beats at 1 and 3.
      always_ff @(posedge clk_ck) begin
        fill_cycle <= slot_sync ? 1'b0 : !fill_cycle;
      end

      assign write_beat = !fill_cycle && beat_valid && !beat_wait && beat_way[2] == 1'(g)
          && beat_half == 1'(k >> 2);
      assign write_fill = fill_cycle && fill_valid[S] && fill_beat[S] == 2'(k >> 1)
          && fill_entry[S][2] == 1'(g);

      // Merge beats under their strobes and fills under the inverted mask
      always_comb begin
        if (fill_cycle) begin
          write_address = {fill_entry[S][7:3], fill_entry[S][1:0]};
          write_data = fill_data[S][64 * (k & 1) +: 64];
          write_mask = expand(~fill_keep[S][8 * (k & 1) +: 8]);
        end else begin
          write_address = {beat_set, beat_way[1:0]};
          write_data = hand_data[64 * (k & 3) +: 64];
          write_mask = expand(hand_strb[8 * (k & 3) +: 8]);
        end
      end

      wdb_sram_128x64 data (
        .clk(clk_ck),
        .test_enable(scan_en),
        .read_enable(data_read[g]),
        .read_address({access_entry[7:3], access_entry[1:0]}),
        .read_data(data_out[g][k]),
        .write_enable(write_beat || write_fill),
        .write_address(write_address),
        .write_data(write_data),
        .write_mask(write_mask)
      );
    end

    logic        mask_cycle;
    logic        mask_write_beat;
    logic        mask_write_ones;
    logic [6:0]  mask_address;
    logic [63:0] mask_data;
    logic [63:0] mask_bits;

    // Copy the slot parity for this macro too
    always_ff @(posedge clk_ck) begin
      mask_cycle <= slot_sync ? 1'b0 : !mask_cycle;
    end

    // Write the whole mask on allocation, set strobes on a merge, set all after a fill
    assign mask_write_beat = !mask_cycle && beat_valid && !beat_wait && beat_way[2] == 1'(g);
    assign mask_write_ones = mask_cycle && mask_ones && mask_ones_entry[2] == 1'(g);

    always_comb begin
      if (mask_cycle) begin
        mask_address = {mask_ones_entry[7:3], mask_ones_entry[1:0]};
        mask_data = '1;
        mask_bits = '1;
      end else begin
        mask_address = {beat_set, beat_way[1:0]};
        mask_data = beat_alloc ? mask_placed : '1;
        mask_bits = beat_alloc ? '1 : mask_placed;
      end
    end

    wdb_sram_128x64 mask (
      .clk(clk_ck),
      .test_enable(scan_en),
      .read_enable(mask_read[g]),
      .read_address({access_entry[7:3], access_entry[1:0]}),
      .read_data(mask_out[g]),
      .write_enable(mask_write_beat || mask_write_ones),
      .write_address(mask_address),
      .write_data(mask_data),
      .write_mask(mask_bits)
    );
  end

  // Remember what each read was for
  always_ff @(posedge clk_ck) begin
    if (|mask_read) begin
      group_read <= access_entry[2];
      entry_done <= access_entry;
    end
  end

  always_ff @(posedge clk_ck) begin
    if (!rst_ck_n) begin
      drain_done <= 1'b0;
      forward_done <= 1'b0;
      sample_done <= 1'b0;
    end else begin
      drain_done <= drain_access;
      forward_done <= forward_access;
      sample_done <= sample_access;
    end
  end

  // Register the line beside the macros one edge after a drain or forward read
  assign load_read = drain_done || forward_done;

  wdb_clock_gate read_gate (
    .clk(clk_ck),
    .enable(load_read),
    .test_enable(scan_en),
    .gated_clk(read_clock)
  );

  always_ff @(posedge read_clock) begin
    for (int k = 0; k < 8; k++) begin
      read_data[64 * k +: 64] <= group_read ? data_out[1][k] : data_out[0][k];
    end
    read_mask <= group_read ? mask_out[1] : mask_out[0];
    read_entry <= entry_done;
  end

  // Mark the one cycle in which the serializer takes a drained line, at slot 2
  always_ff @(posedge clk_ck) begin
    if (!rst_ck_n) begin
      read_drain <= 1'b0;
    end else begin
      read_drain <= phase == 2'd0 && drain_done;
    end
  end

  // Keep the sampled mask for the drain decision
  always_ff @(posedge clk_ck) begin
    if (sample_done) begin
      sample_mask <= group_read ? mask_out[1] : mask_out[0];
      sample_full <= group_read ? &mask_out[1] : &mask_out[0];
    end
  end

endmodule

// DFI merge returns

module wdb_dfi_rx (
  input  logic         clk_ck,
  input  logic         rst_ck_n,
  input  logic         scan_en,
  input  logic         link_ecc_en,
  input  logic         merge_pend_q,
  output logic         merge_sync,

  input  logic         dfi_rddata_valid,
  input  logic         dfi_rddata_merge,
  input  logic [127:0] dfi_rddata,
  input  logic [15:0]  dfi_rddata_dmi,

  input  logic         head_valid,
  input  logic [7:0]   head_entry,
  input  logic [63:0]  head_mask,
  output logic         merge_done,
  output logic         merge_bad,
  input  logic         fill_take,
  input  logic [7:0]   fill_done_entry,

  output logic [1:0]   fill_valid,
  output logic [1:0]   fill_beat [2],
  output logic [7:0]   fill_entry [2],
  output logic [127:0] fill_data [2],
  output logic [15:0]  fill_keep [2],
  input  logic [1:0]   phase,
  output logic         mask_ones,
  output logic [7:0]   mask_ones_entry,

  output logic [1:0]   ecc_corrected
);

  logic         arrived;
  logic         arrive_clock;
  logic [127:0] arrived_data;
  logic [15:0]  arrived_dmi;
  logic         use_beat;
  logic         decoded;
  logic         decode_clock;
  logic [127:0] decoded_data;
  logic         decoded_bad;
  logic [1:0]   decoded_single;
  logic         take_beat;
  logic [1:0]   beat_count;
  logic         bad_so_far;
  logic [63:0]  corrected [2];
  logic [1:0]   single;
  logic [1:0]   double;
  logic         fill_cycle;
  logic [1:0]   store;
  logic         slot_clock;
  logic         ones_pending;

  // Wait for the scheduler's merge reads of before the reset to drain
  always_ff @(posedge clk_ck) begin
    if (!rst_ck_n) begin
      merge_sync <= 1'b1;
    end else if (!merge_pend_q) begin
      merge_sync <= 1'b0;
    end
  end

  // Register the marked beats at the pins
  always_ff @(posedge clk_ck) begin
    if (!rst_ck_n) begin
      arrived <= 1'b0;
    end else begin
      arrived <= dfi_rddata_valid && dfi_rddata_merge;
    end
  end

  wdb_clock_gate arrive_gate (
    .clk(clk_ck),
    .enable(dfi_rddata_valid && dfi_rddata_merge),
    .test_enable(scan_en),
    .gated_clk(arrive_clock)
  );

  always_ff @(posedge arrive_clock) begin
    arrived_data <= dfi_rddata;
    arrived_dmi <= dfi_rddata_dmi;
  end

  // Discard returns while the scheduler's merge reads of before a reset drain
  assign use_beat = arrived && !merge_sync;

  for (genvar w = 0; w < 2; w++) begin : words
    wdb_ecc_decode decode (
      .data(arrived_data[64 * w +: 64]),
      .check(arrived_dmi[8 * w +: 8]),
      .corrected(corrected[w]),
      .single_error(single[w]),
      .double_error(double[w])
    );
  end

  // Register the decoded beat, so that no decision waits for the decoder
  always_ff @(posedge clk_ck) begin
    if (!rst_ck_n) begin
      decoded <= 1'b0;
    end else begin
      decoded <= use_beat;
    end
  end

  wdb_clock_gate decode_gate (
    .clk(clk_ck),
    .enable(use_beat),
    .test_enable(scan_en),
    .gated_clk(decode_clock)
  );

  always_ff @(posedge decode_clock) begin
    decoded_data <= link_ecc_en ? {corrected[1], corrected[0]} : arrived_data;
    decoded_bad <= link_ecc_en && |double;
    decoded_single <= link_ecc_en ? single : 2'b00;
  end

  // Count the beats of the oldest outstanding merge read, dropping beats that no read waits for
  assign take_beat = decoded && head_valid;
  assign merge_done = take_beat && beat_count == 2'd3;
  assign merge_bad = bad_so_far || decoded_bad;

  // Count corrected words only of beats that a merge read takes
  always_ff @(posedge clk_ck) begin
    if (!rst_ck_n) begin
      ecc_corrected <= 2'd0;
    end else begin
      ecc_corrected <= take_beat ? 2'(decoded_single[0]) + 2'(decoded_single[1]) : 2'd0;
    end
  end

  always_ff @(posedge clk_ck) begin
    if (!rst_ck_n) begin
      beat_count <= 2'd0;
      bad_so_far <= 1'b0;
    end else if (take_beat) begin
      beat_count <= beat_count + 2'd1;
      bad_so_far <= !merge_done && merge_bad;
    end
  end

  // Keep even and odd beats in two slots, each written at the next slot 0 or 2
  assign fill_cycle = phase == 2'd1 || phase == 2'd3;

  for (genvar s = 0; s < 2; s++) begin : slots
    assign store[s] = take_beat && beat_count[0] == 1'(s);

    always_ff @(posedge clk_ck) begin
      if (!rst_ck_n) begin
        fill_valid[s] <= 1'b0;
      end else if (store[s]) begin
        fill_valid[s] <= 1'b1;
      end else if (fill_cycle) begin
        fill_valid[s] <= 1'b0;
      end
    end
  end

  wdb_clock_gate slot_gate (
    .clk(clk_ck),
    .enable(take_beat),
    .test_enable(scan_en),
    .gated_clk(slot_clock)
  );

  always_ff @(posedge slot_clock) begin
    for (int s = 0; s < 2; s++) begin
      if (store[s]) begin
        fill_beat[s] <= beat_count;
        fill_entry[s] <= head_entry;
        fill_data[s] <= decoded_data;
        fill_keep[s] <= head_mask[16 * beat_count +: 16];
      end
    end
  end

  // Set the whole mask once the last fill is written
  always_ff @(posedge clk_ck) begin
    if (!rst_ck_n) begin
      ones_pending <= 1'b0;
    end else if (fill_take) begin
      ones_pending <= 1'b1;
    end else if (fill_cycle) begin
      ones_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk_ck) begin
    if (fill_take) begin
      mask_ones_entry <= fill_done_entry;
    end
  end

  assign mask_ones = ones_pending;

endmodule

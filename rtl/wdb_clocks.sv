// Clock dividers and reset release

module wdb_clocks (
  input  logic clk_ck,
  input  logic clk_sync,
  input  logic rst_n,
  input  logic test_mode,
  input  logic scan_en,
  output logic clk_h,
  output logic clk_q,
  output logic rst_ck_n,
  output logic rst_h_n,
  output logic rst_q_n,
  output logic slot_sync
);

  logic sync_load;
  logic half_phase;
  logic quarter_phase;
  logic half_next;
  logic quarter_next;
  logic half_divider;
  logic quarter_divider;
  logic half_clock;
  logic quarter_clock;

  // Register the phase pulse beside the divider
  always_ff @(posedge clk_ck) begin
    sync_load <= clk_sync;
  end

  // Count by two and by four, loading both high after a phase pulse
  assign half_next = sync_load | ~half_phase;
  assign quarter_next = sync_load | (quarter_phase ^ ~half_phase);

  always_ff @(posedge clk_ck) begin
    half_phase <= half_next;
    quarter_phase <= quarter_next;
  end

  // Make each divided clock in a register of its own that holds the complement of its phase.
  // The kit's flop has only QN, which then carries the clock to its mux with no inverter between,
  // and the generated clocks are created on those QN pins.
  // The assignments are blocking so that in simulation clk_h and clk_q rise before any clk_ck
  // register updates, as they do in the balanced trees. With nonblocking ones every clk_ck to clk_h
  // or clk_q transfer would simulate as a zero-cycle path.
  always_ff @(posedge clk_ck) begin
    half_divider = ~half_next;
    quarter_divider = ~quarter_next;
  end

  assign half_clock = ~half_divider;
  assign quarter_clock = ~quarter_divider;

  // Bypass the dividers in test mode
  wdb_clock_mux half_mux (
    .clk_function(half_clock),
    .clk_test(clk_ck),
    .select(test_mode),
    .clk_out(clk_h)
  );

  wdb_clock_mux quarter_mux (
    .clk_function(quarter_clock),
    .clk_test(clk_ck),
    .select(test_mode),
    .clk_out(clk_q)
  );

  // Give the slot counter its own copy of the phase pulse
  always_ff @(posedge clk_ck) begin
    slot_sync <= clk_sync;
  end

  // Release clk_ck on its second edge after rst_n rises
  wdb_sync #(
    .WIDTH(1),
    .CLEAR(1'b1)
  ) reset_ck_sync (
    .clk(clk_ck),
    .clear_n(rst_n),
    .d(1'b1),
    .q(rst_ck_n)
  );

  // Release clk_q on its first edge after clk_ck.
  // The input is synchronous to clk_q and still low when rst_n rises, so one stage is enough.
  always_ff @(posedge clk_q or negedge rst_n) begin
    if (!rst_n) begin
      rst_q_n <= 1'b0;
    end else begin
      rst_q_n <= rst_ck_n;
    end
  end

  // Release clk_h on its first edge after clk_q
  always_ff @(posedge clk_h or negedge rst_n) begin
    if (!rst_n) begin
      rst_h_n <= 1'b0;
    end else begin
      rst_h_n <= rst_q_n;
    end
  end

endmodule

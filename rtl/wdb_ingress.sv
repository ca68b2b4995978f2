// Ingress port and hand-off

module wdb_ingress (
  input  logic         clk_h,
  input  logic         clk_ck,
  input  logic         rst_h_n,
  input  logic         rst_ck_n,
  input  logic         scan_en,
  input  logic [1:0]   phase,
  input  logic         enable,

  input  logic         fe_valid,
  output logic         fe_ready,
  input  logic [27:0]  fe_addr,
  input  logic         fe_half,
  input  logic [255:0] fe_data,
  input  logic [31:0]  fe_strb,

  input  logic         hold,
  output logic         next_valid,
  output logic [4:0]   next_set,
  output logic [27:0]  next_addr,
  output logic [27:0]  hand_addr,
  output logic         hand_half,
  output logic         hand_full,
  output logic [31:0]  hand_strb,
  output logic [255:0] hand_data,

  output logic         in_valid,
  output logic [27:0]  in_addr,
  output logic         skid_valid,
  output logic [27:0]  skid_addr,
  output logic         beat_pending
);

  logic         ready;
  logic         accept;
  logic         in_left;
  logic         skid_left;
  logic         skid_next;
  logic         in_half;
  logic [255:0] in_data;
  logic [31:0]  in_strb;
  logic         skid_half;
  logic [255:0] skid_data;
  logic [31:0]  skid_strb;
  logic         in_clock;
  logic         skid_clock;

  logic         slot;
  logic         take;
  logic         took_in;
  logic         took_skid;
  logic         hand_valid;
  logic         hand_clock;
  logic         enable_copy;

  // Consume at most one beat per clk_h cycle, in order
  assign slot = phase == 2'd0 || phase == 2'd2;
  assign take = slot && !hold && (skid_valid || in_valid);

  assign next_valid = hold || skid_valid || in_valid;
  assign next_addr = hold ? hand_addr : (skid_valid ? skid_addr : in_addr);
  assign next_set = next_addr[4:0];

  // Hold the skid and front registers until the clk_ck side takes them
  assign accept = fe_valid && ready;
  assign in_left = in_valid && !took_in;
  assign skid_left = skid_valid && !took_skid;
  assign skid_next = skid_left || (accept && in_left);

  always_ff @(posedge clk_h) begin
    if (!rst_h_n) begin
      in_valid <= 1'b0;
      skid_valid <= 1'b0;
      ready <= 1'b0;
    end else begin
      in_valid <= accept || in_left;
      skid_valid <= skid_next;
      ready <= enable_copy && !skid_next;
    end
  end

  assign fe_ready = ready && rst_h_n;

  wdb_clock_gate in_gate (
    .clk(clk_h),
    .enable(accept),
    .test_enable(scan_en),
    .gated_clk(in_clock)
  );

  always_ff @(posedge in_clock) begin
    in_addr <= fe_addr;
    in_half <= fe_half;
    in_data <= fe_data;
    in_strb <= fe_strb;
  end

  wdb_clock_gate skid_gate (
    .clk(clk_h),
    .enable(accept && in_left),
    .test_enable(scan_en),
    .gated_clk(skid_clock)
  );

  always_ff @(posedge skid_clock) begin
    skid_addr <= in_addr;
    skid_half <= in_half;
    skid_data <= in_data;
    skid_strb <= in_strb;
  end

  // Hand the oldest waiting beat to clk_ck at slots 1 and 3
  always_ff @(posedge clk_ck) begin
    if (!rst_ck_n) begin
      took_in <= 1'b0;
      took_skid <= 1'b0;
      hand_valid <= 1'b0;
      enable_copy <= 1'b0;
    end else if (slot) begin
      took_in <= take && !skid_valid;
      took_skid <= take && skid_valid;
      hand_valid <= hold || take;
      enable_copy <= enable;
    end
  end

  wdb_clock_gate hand_gate (
    .clk(clk_ck),
    .enable(take),
    .test_enable(scan_en),
    .gated_clk(hand_clock)
  );

  always_ff @(posedge hand_clock) begin
    hand_addr <= skid_valid ? skid_addr : in_addr;
    hand_half <= skid_valid ? skid_half : in_half;
    hand_data <= skid_valid ? skid_data : in_data;
    hand_strb <= skid_valid ? skid_strb : in_strb;
  end

  assign hand_full = &hand_strb;
  assign beat_pending = in_valid || skid_valid || hand_valid;

endmodule

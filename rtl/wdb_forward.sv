// Forward port

module wdb_forward (
  input  logic         clk_h,
  input  logic         rst_h_n,
  input  logic         scan_en,

  input  logic         forward_start,
  input  logic [3:0]   answer_tag,
  input  logic [511:0] read_data,
  input  logic [63:0]  read_mask,

  output logic         fwd_valid,
  output logic [3:0]   fwd_tag,
  output logic         fwd_half,
  output logic [255:0] fwd_data,
  output logic [31:0]  fwd_strb
);

  logic         valid;
  logic         second;
  logic [255:0] second_data;
  logic [31:0]  second_strb;
  logic         second_clock;
  logic         out_clock;

  // Send half 0 from the read register, then half 1 from the capture
  always_ff @(posedge clk_h) begin
    if (!rst_h_n) begin
      valid <= 1'b0;
      second <= 1'b0;
    end else begin
      valid <= forward_start || second;
      second <= forward_start;
    end
  end

  assign fwd_valid = valid && rst_h_n;

  wdb_clock_gate second_gate (
    .clk(clk_h),
    .enable(forward_start),
    .test_enable(scan_en),
    .gated_clk(second_clock)
  );

  always_ff @(posedge second_clock) begin
    second_data <= read_data[511:256];
    second_strb <= read_mask[63:32];
  end

  wdb_clock_gate out_gate (
    .clk(clk_h),
    .enable(forward_start || second),
    .test_enable(scan_en),
    .gated_clk(out_clock)
  );

  always_ff @(posedge out_clock) begin
    fwd_half <= second;
    if (second) begin
      fwd_data <= second_data;
      fwd_strb <= second_strb;
    end else begin
      fwd_tag <= answer_tag;
      fwd_data <= read_data[255:0];
      fwd_strb <= read_mask[31:0];
    end
  end

endmodule

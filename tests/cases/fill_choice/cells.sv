// Kit cell and macro models for formal

module INVx1_ASAP7_75t_SL (
  input  logic A,
  output logic Y
);
  assign Y = ~A;
endmodule

module AO22x2_ASAP7_75t_SL (
  input  logic A1,
  input  logic A2,
  input  logic B1,
  input  logic B2,
  output logic Y
);
  assign Y = (A1 & A2) | (B1 & B2);
endmodule

module ICGx2_ASAP7_75t_SL (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);
  logic open_latch;

  always_latch begin
    if (!CLK)
      open_latch = ENA | SE;
  end

  assign GCLK = CLK & open_latch;
endmodule

// Read data is left free, which covers every content the macros can hold
module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);
  (* anyseq *) logic [63:0] free_data;
  assign rdata_out = free_data;
endmodule

module fakeregfile_32x46 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [4:0]  raddr_in,
  output logic [45:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [4:0]  waddr_in,
  input  logic [45:0] wdata_in,
  input  logic [45:0] wmask_in
);
  (* anyseq *) logic [45:0] free_data;
  assign rdata_out = free_data;
endmodule

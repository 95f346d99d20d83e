// =============================================================================
// opd_regfile_64x64.sv    Two-port 64x64 register file wrapper
// =============================================================================

module opd_regfile_64x64 (
  input  logic        clk,
  input  logic        we,
  input  logic [5:0]  waddr,
  input  logic [63:0] wdata,
  input  logic        re,
  input  logic [5:0]  raddr,
  output logic [63:0] rdata
);

  // Both ports run on the main clock, and every write is a full word
  fakeregfile_64x64 u_ram (
    .wclk      (clk),
    .wen_in    (we),
    .waddr_in  (waddr),
    .wdata_in  (wdata),
    .wmask_in  ({64{1'b1}}),
    .rclk      (clk),
    .ren_in    (re),
    .raddr_in  (raddr),
    .rdata_out (rdata)
  );

endmodule

// =============================================================================
// opd_sample_port.sv    Sample buffer and its access arbiter
// =============================================================================

module opd_sample_port (
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 wr_en,
  input  logic [7:0]           wr_addr,
  input  logic [127:0]         wr_data,

  input  logic                 det_req,
  input  logic [7:0]           det_addr,
  output logic                 det_gnt,

  input  logic                 fft_req,
  input  logic [7:0]           fft_addr,
  output logic                 fft_gnt,

  output logic [127:0]         rd_data,
  output logic                 det_rvalid,
  output logic                 fft_rvalid
);

  // ---------------------------------------------------------------------------
  // Arbiter
  // ---------------------------------------------------------------------------

  logic                 access;
  logic [7:0]           address;

  assign det_gnt = det_req & ~wr_en;
  assign fft_gnt = fft_req & ~wr_en & ~det_req;
  assign access  = wr_en | det_req | fft_req;

  always_comb begin
    if (wr_en) begin
      address = wr_addr;
    end else if (det_req) begin
      address = det_addr;
    end else begin
      address = fft_addr;
    end
  end

  // ---------------------------------------------------------------------------
  // Read valid, one cycle after the grant
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      det_rvalid <= 1'b0;
      fft_rvalid <= 1'b0;
    end else begin
      det_rvalid <= det_gnt;
      fft_rvalid <= fft_gnt;
    end
  end

  // ---------------------------------------------------------------------------
  // Buffer
  // ---------------------------------------------------------------------------

  opd_sram_256x128 u_sample_buf (
    .clk   (clk),
    .ce    (access),
    .we    (wr_en),
    .addr  (address),
    .wdata (wr_data),
    .rdata (rd_data)
  );

endmodule

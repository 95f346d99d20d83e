// =============================================================================
// opd_ingest.sv    Sample stream slave and buffer write sequencing
// =============================================================================

module opd_ingest (
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic [127:0]         s_axis_tdata,
  input  logic [1:0]           s_axis_tuser,
  input  logic                 s_axis_tvalid,
  input  logic                 s_axis_tready,

  output logic [3:0]           buf_we,
  output logic [3:0][7:0]      buf_waddr,
  output logic [127:0]         buf_wdata,

  output logic [3:0]           sample_valid,
  output logic [63:0]          sample_data,
  output logic [15:0]          sample_index
);

  // ---------------------------------------------------------------------------
  // Beat register
  // ---------------------------------------------------------------------------

  logic                 accept;
  logic                 beat_valid;
  logic [1:0]           beat_subchannel;
  logic [127:0]         beat_data;

  assign accept = s_axis_tvalid & s_axis_tready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      beat_subchannel <= s_axis_tuser;
      beat_data       <= s_axis_tdata;
    end
  end

  // ---------------------------------------------------------------------------
  // Sample index per subchannel
  // ---------------------------------------------------------------------------

  // The low byte of the index is the write address, since sample n lives at
  // address n mod 256.
  logic [3:0][15:0]     index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      index <= '0;
    end else begin
      for (int s = 0; s < 4; s++) begin
        if (buf_we[s]) begin
          index[s] <= index[s] + 16'd1;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Buffer write and detector pulse
  // ---------------------------------------------------------------------------

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      buf_we[s]    = beat_valid & (beat_subchannel == 2'(s));
      buf_waddr[s] = 8'(index[s]);
    end
  end

  assign buf_wdata    = beat_data;
  assign sample_valid = buf_we;
  assign sample_index = index[beat_subchannel];

  // Top byte of each 16-bit field
  always_comb begin
    for (int a = 0; a < 4; a++) begin
      sample_data[16*a +: 8]     = beat_data[32*a + 8  +: 8];
      sample_data[16*a + 8 +: 8] = beat_data[32*a + 24 +: 8];
    end
  end

endmodule

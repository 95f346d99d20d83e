// =============================================================================
// opd_viterbi.sv    Signal-field Viterbi decoder
// =============================================================================

module opd_viterbi (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        cw_valid,
  input  logic [1:0]  cw_sub,
  input  logic [1:0]  cw_kind,
  input  logic [5:0]  cw_steps,
  output logic        cw_accept,

  output logic        rd_en,
  output logic [5:0]  rd_step,
  input  logic [4:0]  soft_a,
  input  logic [4:0]  soft_b,
  output logic        cw_done,

  output logic        dec_valid,
  output logic [1:0]  dec_sub,
  output logic [1:0]  dec_kind,
  output logic [51:0] dec_bits
);

  // ===========================================================================
  // Soft-bit costs
  // ===========================================================================

  // Bit 1 against soft bit x costs soft_cost(15 - x), bit 0 soft_cost(15 + x)
  function automatic logic [2:0] soft_cost(input logic signed [6:0] distance);
    logic signed [11:0] scaled;
    scaled = 12'(distance) * 12'sd13 + 12'sd32;
    return scaled[8:6];
  endfunction

  // ===========================================================================
  // Control
  // ===========================================================================

  logic       busy;
  logic [5:0] last_step;
  logic       metric_load;

  logic       soft_valid;
  logic       soft_last;
  logic       branch_valid;
  logic       branch_last;

  logic       write_valid;
  logic       write_last;
  logic [5:0] write_address;

  logic       trace_read;
  logic [5:0] trace_address;
  logic       trace_valid;
  logic       trace_last;

  assign cw_accept = cw_valid & ~busy;

  always_ff @(posedge clk) begin
    if (cw_accept) begin
      last_step <= cw_steps - 6'd1;
      dec_sub   <= cw_sub;
      dec_kind  <= cw_kind;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy        <= 1'b0;
      metric_load <= 1'b0;
      rd_en       <= 1'b0;
      rd_step     <= 6'd0;
    end else begin
      metric_load <= cw_accept;

      if (cw_accept) begin
        busy <= 1'b1;
      end else if (trace_last) begin
        busy <= 1'b0;
      end

      if (cw_accept) begin
        rd_en   <= 1'b1;
        rd_step <= 6'd0;
      end else if (rd_en) begin
        rd_en   <= (rd_step != last_step);
        rd_step <= rd_step + 6'd1;
      end
    end
  end

  // Read pipeline
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      soft_valid   <= 1'b0;
      soft_last    <= 1'b0;
      branch_valid <= 1'b0;
      branch_last  <= 1'b0;
      cw_done      <= 1'b0;
    end else begin
      soft_valid   <= rd_en;
      soft_last    <= rd_en & (rd_step == last_step);
      branch_valid <= soft_valid;
      branch_last  <= soft_last;
      cw_done      <= soft_last;
    end
  end

  // ===========================================================================
  // Branch metrics
  // ===========================================================================

  // Indexed by the coded bits {A, B}
  logic [3:0][3:0] branch_metric;
  logic [2:0]      cost_a_one;
  logic [2:0]      cost_a_zero;
  logic [2:0]      cost_b_one;
  logic [2:0]      cost_b_zero;

  assign cost_a_one  = soft_cost(7'sd15 - 7'(signed'(soft_a)));
  assign cost_a_zero = soft_cost(7'sd15 + 7'(signed'(soft_a)));
  assign cost_b_one  = soft_cost(7'sd15 - 7'(signed'(soft_b)));
  assign cost_b_zero = soft_cost(7'sd15 + 7'(signed'(soft_b)));

  always_ff @(posedge clk) begin
    branch_metric[0] <= {1'b0, cost_a_zero} + {1'b0, cost_b_zero};
    branch_metric[1] <= {1'b0, cost_a_zero} + {1'b0, cost_b_one};
    branch_metric[2] <= {1'b0, cost_a_one} + {1'b0, cost_b_zero};
    branch_metric[3] <= {1'b0, cost_a_one} + {1'b0, cost_b_one};
  end

  // ===========================================================================
  // Add-compare-select
  // ===========================================================================

  logic             metric_clk;
  logic [63:0][6:0] path_metric;
  logic [63:0][6:0] survivor_metric;
  logic [63:0]      decision;
  logic [63:0]      decision_word;
  logic [63:0][3:0] metric_for_zero;
  logic [63:0][3:0] metric_for_one;

  opd_clock_gate u_cg (
    .clk         (clk),
    .enable      (metric_load | branch_valid),
    .test_enable (scan_en),
    .gated_clk   (metric_clk)
  );

  for (genvar s = 0; s < 64; s++) begin : gen_acs
    localparam logic [5:0] STATE       = 6'(s);
    localparam logic [5:0] PRED_ZERO   = {STATE[4:0], 1'b0};
    localparam logic [5:0] PRED_ONE    = {STATE[4:0], 1'b1};
    localparam logic       BIT_IN      = STATE[5];
    localparam logic [1:0] CODED_ZERO  = {BIT_IN ^ PRED_ZERO[4] ^ PRED_ZERO[3] ^ PRED_ZERO[1] ^ PRED_ZERO[0],
                                          BIT_IN ^ PRED_ZERO[5] ^ PRED_ZERO[4] ^ PRED_ZERO[3] ^ PRED_ZERO[0]};
    localparam logic [1:0] CODED_ONE   = {BIT_IN ^ PRED_ONE[4] ^ PRED_ONE[3] ^ PRED_ONE[1] ^ PRED_ONE[0],
                                          BIT_IN ^ PRED_ONE[5] ^ PRED_ONE[4] ^ PRED_ONE[3] ^ PRED_ONE[0]};

    logic [6:0] candidate_zero;
    logic [6:0] candidate_one;
    logic [6:0] difference;

    assign metric_for_zero[s] = branch_metric[CODED_ZERO];
    assign metric_for_one[s]  = branch_metric[CODED_ONE];

    assign candidate_zero = path_metric[PRED_ZERO] + {3'b000, metric_for_zero[s]};
    assign candidate_one  = path_metric[PRED_ONE] + {3'b000, metric_for_one[s]};

    // The sign of c1 - c0 gives d = (c0 - c1 > 0), ties to c0, for every
    // difference that the range check admits, with no zero detect in the loop.
    assign difference         = candidate_one - candidate_zero;
    assign decision[s]        = difference[6];
    assign survivor_metric[s] = decision[s] ? candidate_one : candidate_zero;
  end

  always_ff @(posedge metric_clk) begin
    for (int s = 0; s < 64; s++) begin
      if (metric_load) begin
        path_metric[s] <= (s == 0) ? 7'd0 : 7'd16;
      end else begin
        path_metric[s] <= survivor_metric[s];
      end
    end
    decision_word <= decision;
  end

  // ===========================================================================
  // Survivor writes and traceback
  // ===========================================================================

  logic [63:0] survivor_word;
  logic [5:0]  trace_state;

  opd_regfile_64x64 u_survivors (
    .clk   (clk),
    .we    (write_valid),
    .waddr (write_address),
    .wdata (decision_word),
    .re    (trace_read),
    .raddr (trace_address),
    .rdata (survivor_word)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid   <= 1'b0;
      write_last    <= 1'b0;
      write_address <= 6'd0;
      trace_read    <= 1'b0;
      trace_address <= 6'd0;
      trace_valid   <= 1'b0;
      trace_last    <= 1'b0;
      dec_valid     <= 1'b0;
    end else begin
      write_valid <= branch_valid;
      write_last  <= branch_last;

      if (cw_accept) begin
        write_address <= 6'd0;
      end else if (write_valid) begin
        write_address <= write_address + 6'd1;
      end

      // The first read follows the last write by one cycle, because a read
      // of the address being written returns the old word.
      if (write_last) begin
        trace_read    <= 1'b1;
        trace_address <= last_step;
      end else if (trace_read) begin
        trace_read    <= (trace_address != 6'd0);
        trace_address <= trace_address - 6'd1;
      end

      trace_valid <= trace_read;
      trace_last  <= trace_read & (trace_address == 6'd0);
      dec_valid   <= trace_last;
    end
  end

  // Bits arrive from the last step down, so shifting up leaves bit t at index t
  always_ff @(posedge clk) begin
    if (cw_accept) begin
      trace_state <= 6'd0;
      dec_bits    <= 52'd0;
    end else if (trace_valid) begin
      trace_state <= {trace_state[4:0], survivor_word[trace_state]};
      dec_bits    <= {dec_bits[50:0], trace_state[5]};
    end
  end

  // ===========================================================================
  // Candidate range check
  // ===========================================================================

  // Shadow metrics for the assertion only: unwrapped, renormalised to a zero
  // minimum after every step, and steered by the decisions of the loop above.
  logic [63:0][9:0] shadow_metric;

  always_ff @(posedge clk) begin
    logic [63:0][9:0]   shadow_next;
    logic [9:0]         shadow_minimum;
    logic signed [11:0] shadow_zero;
    logic signed [11:0] shadow_one;
    logic signed [11:0] shadow_difference;

    if (metric_load) begin
      for (int s = 0; s < 64; s++) begin
        shadow_metric[s] <= (s == 0) ? 10'd0 : 10'd16;
      end
    end else if (branch_valid) begin
      shadow_minimum = 10'h3FF;
      for (int s = 0; s < 64; s++) begin
        shadow_zero       = 12'(shadow_metric[{s[4:0], 1'b0}]) + 12'(metric_for_zero[s]);
        shadow_one        = 12'(shadow_metric[{s[4:0], 1'b1}]) + 12'(metric_for_one[s]);
        shadow_difference = shadow_zero - shadow_one;
        assert (shadow_difference >= -12'sd63 && shadow_difference <= 12'sd63);
        shadow_next[s] = decision[s] ? shadow_one[9:0] : shadow_zero[9:0];
        if (shadow_next[s] < shadow_minimum) begin
          shadow_minimum = shadow_next[s];
        end
      end
      for (int s = 0; s < 64; s++) begin
        shadow_metric[s] <= shadow_next[s] - shadow_minimum;
      end
    end
  end

endmodule

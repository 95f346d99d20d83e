// =============================================================================
// opd_deinterleaver.sv    Soft-bit store and deinterleaved read
// =============================================================================

module opd_deinterleaver (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        soft_valid,
  input  logic [1:0]  soft_sub,
  input  logic [2:0]  soft_kind,
  input  logic [5:0]  soft_carrier,
  input  logic [4:0]  soft_value,
  input  logic        symbol_done,
  input  logic [1:0]  symbol_sub,
  input  logic [2:0]  symbol_kind,
  output logic        cw_valid,
  output logic [1:0]  cw_sub,
  output logic [1:0]  cw_kind,
  output logic [5:0]  cw_steps,
  input  logic        cw_accept,
  input  logic        rd_en,
  input  logic [5:0]  rd_step,
  output logic [4:0]  soft_a,
  output logic [4:0]  soft_b,
  input  logic        cw_done
);

  // ===========================================================================
  // Constants
  // ===========================================================================

  localparam logic [2:0]  KIND_LSIG   = 3'd1;
  localparam logic [2:0]  KIND_RLSIG  = 3'd2;
  localparam logic [2:0]  KIND_SIGA1  = 3'd3;
  localparam logic [2:0]  KIND_SIGA2  = 3'd4;

  localparam logic [1:0]  CW_LSIG     = 2'd0;
  localparam logic [1:0]  CW_RLSIG    = 2'd1;
  localparam logic [1:0]  CW_SIGA     = 2'd2;

  localparam int          QUEUE_DEPTH = 4;
  localparam int          PAIRS       = 26;

  // Coded bit of data subcarrier d, 48 coded bits
  function automatic logic [5:0] coded48(input logic [5:0] d);
    logic [5:0] column;
    column = d % 6'd3;
    return 6'(16 * column) + (d / 6'd3);
  endfunction

  // Coded bit of data subcarrier d, 52 coded bits
  function automatic logic [5:0] coded52(input logic [5:0] d);
    return 6'(13 * d[1:0]) + 6'(d[5:2]);
  endfunction

  // ===========================================================================
  // Soft-bit store
  // ===========================================================================

  // Soft bits are kept in coded order, as pairs of coded bits 2t and 2t+1, so
  // that a read step selects one pair without deinterleaving.
  logic [4:0]   store_even [4][2][PAIRS];
  logic [4:0]   store_odd  [4][2][PAIRS];
  logic [3:0]   region0_busy;
  logic [3:0]   region1_busy;
  logic [3:0]   dropped;
  logic         write_region;
  logic         write_blocked;
  logic [5:0]   write_coded;
  logic [4:0]   write_pair;

  assign write_region  = (soft_kind == KIND_SIGA2);
  assign write_blocked = write_region ? region1_busy[soft_sub] : region0_busy[soft_sub];
  assign write_coded   = (soft_kind == KIND_SIGA1 || soft_kind == KIND_SIGA2) ? coded52(soft_carrier) : coded48(soft_carrier);
  assign write_pair    = write_coded[5:1];

  always_ff @(posedge clk) begin
    if (soft_valid && !write_blocked) begin
      if (write_coded[0]) begin
        store_odd[soft_sub][write_region][write_pair] <= soft_value;
      end else begin
        store_even[soft_sub][write_region][write_pair] <= soft_value;
      end
    end
  end

  // ===========================================================================
  // Ready queue
  // ===========================================================================

  logic [3:0]                   queue_entry [QUEUE_DEPTH];
  logic [3:0]                   queue_head;
  logic [1:0]                   queue_write;
  logic [1:0]                   queue_read;
  logic [2:0]                   queue_count;
  logic                         complete;
  logic                         complete_siga;
  logic                         complete_free;
  logic                         queue_push;
  logic                         queue_pop;
  logic [1:0]                   done_kind;
  logic [1:0]                   current_sub;
  logic [1:0]                   current_kind;

  assign complete      = symbol_done && (symbol_kind == KIND_LSIG || symbol_kind == KIND_RLSIG || symbol_kind == KIND_SIGA2);
  assign complete_siga = (symbol_kind == KIND_SIGA2);
  assign complete_free = !dropped[symbol_sub] && !region0_busy[symbol_sub] && !(complete_siga && region1_busy[symbol_sub]);
  assign queue_push    = complete && complete_free;
  assign queue_pop     = cw_accept && cw_valid;

  assign done_kind = (symbol_kind == KIND_LSIG)  ? CW_LSIG
                   : (symbol_kind == KIND_RLSIG) ? CW_RLSIG
                   :                               CW_SIGA;

  always_ff @(posedge clk) begin
    if (queue_push) begin
      queue_entry[queue_write] <= {symbol_sub, done_kind};
    end
  end

  assign queue_head = queue_entry[queue_read];
  assign cw_valid   = (queue_count != 3'd0);
  assign cw_sub     = queue_head[3:2];
  assign cw_kind    = queue_head[1:0];
  assign cw_steps   = (cw_kind == CW_SIGA) ? 6'd52 : 6'd24;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_write  <= 2'd0;
      queue_read   <= 2'd0;
      queue_count  <= 3'd0;
      current_sub  <= 2'd0;
      current_kind <= 2'd0;
    end else begin
      if (queue_push) begin
        queue_write <= queue_write + 2'd1;
      end
      if (queue_pop) begin
        queue_read   <= queue_read + 2'd1;
        current_sub  <= cw_sub;
        current_kind <= cw_kind;
      end
      queue_count <= queue_count + 3'(queue_push) - 3'(queue_pop);
    end
  end

  // ===========================================================================
  // Region ownership
  // ===========================================================================

  // A region is busy from its codeword's completion to cw_done. Soft bits aimed at a busy
  // region are dropped, and a symbol that lost any is not queued. The schedule leaves a
  // symbol period between uses, so this only guards a codeword that is still waiting.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      region0_busy <= 4'd0;
      region1_busy <= 4'd0;
      dropped      <= 4'd0;
    end else begin
      if (cw_done) begin
        region0_busy[current_sub] <= 1'b0;
        if (current_kind == CW_SIGA) begin
          region1_busy[current_sub] <= 1'b0;
        end
      end
      if (queue_push) begin
        region0_busy[symbol_sub] <= 1'b1;
        if (complete_siga) begin
          region1_busy[symbol_sub] <= 1'b1;
        end
      end
      if (symbol_done && symbol_kind != KIND_SIGA1) begin
        dropped[symbol_sub] <= 1'b0;
      end
      if (soft_valid && write_blocked) begin
        dropped[soft_sub] <= 1'b1;
      end
    end
  end

  // ===========================================================================
  // Coded-order read
  // ===========================================================================

  logic         read_region;
  logic [4:0]   read_pair;

  // Coded bits 52 to 103 of a signal field start at step 26 in region 1.
  assign read_region = (current_kind == CW_SIGA) && (rd_step >= 6'd26);
  assign read_pair   = read_region ? 5'(rd_step - 6'd26) : rd_step[4:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      soft_a <= 5'd0;
      soft_b <= 5'd0;
    end else if (rd_en) begin
      soft_a <= store_even[current_sub][read_region][read_pair];
      soft_b <= store_odd[current_sub][read_region][read_pair];
    end
  end

  // ===========================================================================
  // Checks
  // ===========================================================================

  always_ff @(posedge clk) begin
    if (rst_n && soft_valid) begin
      assert (!write_blocked);
    end
    if (rst_n && queue_push) begin
      assert (queue_count != 3'(QUEUE_DEPTH) || queue_pop);
    end
  end

endmodule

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

  // Data subcarrier of coded bit j, 48 coded bits
  function automatic logic [5:0] carrier48(input logic [5:0] j);
    return 6'(3 * j[3:0]) + 6'(j[5:4]);
  endfunction

  // Data subcarrier of coded bit j, 52 coded bits
  function automatic logic [5:0] carrier52(input logic [5:0] j);
    logic [1:0] row;
    logic [5:0] column;
    row    = 2'(j >= 6'd13) + 2'(j >= 6'd26) + 2'(j >= 6'd39);
    column = j - 6'(13 * row);
    return 6'(4 * column) + 6'(row);
  endfunction

  // ===========================================================================
  // Soft-bit store
  // ===========================================================================

  // Subchannel, region, data subcarrier
  logic [3:0][1:0][51:0][4:0]  store;
  logic [3:0][1:0]             busy;
  logic [3:0]                  dropped;
  logic                        write_region;
  logic                        write_blocked;

  assign write_region  = (soft_kind == KIND_SIGA2);
  assign write_blocked = busy[soft_sub][write_region];

  always_ff @(posedge clk) begin
    if (soft_valid && !write_blocked) begin
      store[soft_sub][write_region][soft_carrier] <= soft_value;
    end
  end

  // ===========================================================================
  // Ready queue
  // ===========================================================================

  logic [QUEUE_DEPTH-1:0][3:0]  queue_entry;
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
  assign complete_free = !dropped[symbol_sub] && !busy[symbol_sub][0] && !(complete_siga && busy[symbol_sub][1]);
  assign queue_push    = complete && complete_free;
  assign queue_pop     = cw_accept && cw_valid;

  always_comb begin
    case (symbol_kind)
      KIND_LSIG:  done_kind = CW_LSIG;
      KIND_RLSIG: done_kind = CW_RLSIG;
      default:    done_kind = CW_SIGA;
    endcase
  end

  always_ff @(posedge clk) begin
    if (queue_push) begin
      queue_entry[queue_write] <= {symbol_sub, done_kind};
    end
  end

  assign cw_valid = (queue_count != 3'd0);
  assign cw_sub   = queue_entry[queue_read][3:2];
  assign cw_kind  = queue_entry[queue_read][1:0];
  assign cw_steps = (cw_kind == CW_SIGA) ? 6'd52 : 6'd24;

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
      busy <= '0;
      dropped <= '0;
    end else begin
      if (cw_done) begin
        busy[current_sub][0] <= 1'b0;
        if (current_kind == CW_SIGA) begin
          busy[current_sub][1] <= 1'b0;
        end
      end
      if (queue_push) begin
        busy[symbol_sub][0] <= 1'b1;
        if (complete_siga) begin
          busy[symbol_sub][1] <= 1'b1;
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
  // Deinterleaved read
  // ===========================================================================

  logic               read_region;
  logic [5:0]         read_step;
  logic [5:0]         carrier_a;
  logic [5:0]         carrier_b;
  logic [51:0][4:0]   read_words;

  // Coded bits 52 to 103 of a signal field start at step 26 in region 1.
  assign read_region = (current_kind == CW_SIGA) && (rd_step >= 6'd26);
  assign read_step   = read_region ? rd_step - 6'd26 : rd_step;

  always_comb begin
    if (current_kind == CW_SIGA) begin
      carrier_a = carrier52({read_step[4:0], 1'b0});
      carrier_b = carrier52({read_step[4:0], 1'b1});
    end else begin
      carrier_a = carrier48({read_step[4:0], 1'b0});
      carrier_b = carrier48({read_step[4:0], 1'b1});
    end
  end

  assign read_words = store[current_sub][read_region];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      soft_a <= 5'd0;
      soft_b <= 5'd0;
    end else if (rd_en) begin
      soft_a <= read_words[carrier_a];
      soft_b <= read_words[carrier_b];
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

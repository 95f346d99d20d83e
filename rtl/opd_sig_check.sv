// =============================================================================
// opd_sig_check.sv    Signal-field checks and packet fields
// =============================================================================

module opd_sig_check (
  input  logic            clk,
  input  logic            rst_n,

  input  logic            dec_valid,
  input  logic [1:0]      dec_sub,
  input  logic [1:0]      dec_kind,
  input  logic [51:0]     dec_bits,

  input  logic [3:0][7:0] rssi,
  output logic [3:0]      abort,

  output logic            pkt_valid,
  output logic [1:0]      pkt_sub,
  output logic [2:0]      pkt_class,
  output logic [1:0]      pkt_format,
  output logic [5:0]      pkt_color,
  output logic            pkt_ul,
  output logic [7:0]      pkt_rssi
);

  // ===========================================================================
  // Codes
  // ===========================================================================

  localparam logic [1:0] KIND_LSIG       = 2'd0;
  localparam logic [1:0] KIND_RLSIG      = 2'd1;
  localparam logic [1:0] KIND_SIGA       = 2'd2;

  localparam logic [2:0] CLASS_LOOKUP    = 3'd0;
  localparam logic [2:0] CLASS_LEGACY    = 3'd1;
  localparam logic [2:0] CLASS_SIG_ERROR = 3'd6;

  localparam logic [1:0] FORMAT_LEGACY   = 2'd0;
  localparam logic [1:0] FORMAT_HE_SU    = 2'd1;
  localparam logic [1:0] FORMAT_HE_MU    = 2'd2;
  localparam logic [1:0] FORMAT_EHT      = 2'd3;

  localparam logic [1:0] PHASE_IDLE      = 2'd0;
  localparam logic [1:0] PHASE_RLSIG     = 2'd1;
  localparam logic [1:0] PHASE_SIGA      = 2'd2;

  // ===========================================================================
  // Functions
  // ===========================================================================

  // CRC-8 (x^8 + x^2 + x + 1) over b[0..41], preset to ones, top nibble inverted
  function automatic logic [3:0] signal_crc(input logic [41:0] bits);
    logic [7:0] register;
    logic       feedback;
    register = 8'hFF;
    for (int i = 0; i < 42; i++) begin
      feedback = register[7] ^ bits[i];
      register = {register[6:0], 1'b0} ^ (feedback ? 8'h07 : 8'h00);
    end
    return ~register[7:4];
  endfunction

  // Base-4 digits keep the residue mod 3, because 4 = 1 mod 3
  function automatic logic [1:0] length_residue(input logic [11:0] length);
    logic [4:0] digit_sum;
    logic [2:0] folded;
    digit_sum = 5'd0;
    for (int i = 0; i < 6; i++) begin
      digit_sum = digit_sum + {3'b000, length[2 * i +: 2]};
    end
    folded = {1'b0, digit_sum[1:0]} + {1'b0, digit_sum[3:2]} + {2'b00, digit_sum[4]};
    if (folded >= 3'd6) begin
      return 2'(folded - 3'd6);
    end else if (folded >= 3'd3) begin
      return 2'(folded - 3'd3);
    end
    return folded[1:0];
  endfunction

  // ===========================================================================
  // Stage 1: checks
  // ===========================================================================

  logic [3:0][23:0] lsig_bits;
  logic [3:0][1:0]  packet_format;
  logic [3:0][1:0]  phase;

  logic             check_valid;
  logic [1:0]       check_sub;
  logic [1:0]       check_kind;
  logic             lsig_pass;
  logic             repeat_match;
  logic [1:0]       repeat_format;
  logic             field_pass;
  logic [5:0]       field_color;
  logic             field_ul;

  logic [3:0]       crc;
  logic [1:0]       residue;
  logic [1:0]       stored_format;

  assign crc           = signal_crc(dec_bits[41:0]);
  assign residue       = length_residue(dec_bits[16:5]);
  assign stored_format = packet_format[dec_sub];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_valid <= 1'b0;
    end else begin
      check_valid <= dec_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (dec_valid) begin
      check_sub     <= dec_sub;
      check_kind    <= dec_kind;
      lsig_pass     <= ~^dec_bits[17:0] & dec_bits[3] & ~|dec_bits[23:18];
      repeat_match  <= (dec_bits[23:0] == lsig_bits[dec_sub]);
      field_pass    <= ({dec_bits[42], dec_bits[43], dec_bits[44], dec_bits[45]} == crc) & ~|dec_bits[51:46];

      case (residue)
        2'd1:    repeat_format <= FORMAT_HE_SU;
        2'd2:    repeat_format <= FORMAT_HE_MU;
        default: repeat_format <= FORMAT_EHT;
      endcase

      case (stored_format)
        FORMAT_HE_SU: begin
          field_color <= dec_bits[13:8];
          field_ul    <= dec_bits[2];
        end
        FORMAT_HE_MU: begin
          field_color <= dec_bits[10:5];
          field_ul    <= dec_bits[0];
        end
        default: begin
          // EHT
          field_color <= dec_bits[12:7];
          field_ul    <= dec_bits[6];
        end
      endcase

      if (dec_kind == KIND_LSIG) begin
        lsig_bits[dec_sub] <= dec_bits[23:0];
      end
    end
  end

  // ===========================================================================
  // Stage 2: packet outcome
  // ===========================================================================

  logic [1:0] current_phase;
  logic       lsig_fail;
  logic       repeat_pass;
  logic       legacy;
  logic       field_done;
  logic       emit;

  // RL-SIG and signal-field codewords that arrive without a passing L-SIG
  // ahead of them on their subchannel are dropped without a verdict.
  assign current_phase = phase[check_sub];
  assign lsig_fail     = check_valid & (check_kind == KIND_LSIG) & ~lsig_pass;
  assign repeat_pass   = check_valid & (check_kind == KIND_RLSIG) & (current_phase == PHASE_RLSIG) & repeat_match;
  assign legacy        = check_valid & (check_kind == KIND_RLSIG) & (current_phase == PHASE_RLSIG) & ~repeat_match;
  assign field_done    = check_valid & (check_kind == KIND_SIGA) & (current_phase == PHASE_SIGA);
  assign emit          = lsig_fail | legacy | field_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase     <= {4{PHASE_IDLE}};
      pkt_valid <= 1'b0;
      abort     <= 4'd0;
    end else begin
      pkt_valid <= emit;

      for (int i = 0; i < 4; i++) begin
        abort[i] <= (lsig_fail | legacy) & (check_sub == 2'(i));
      end

      if (check_valid & (check_kind == KIND_LSIG)) begin
        phase[check_sub] <= lsig_pass ? PHASE_RLSIG : PHASE_IDLE;
      end else if (repeat_pass) begin
        phase[check_sub] <= PHASE_SIGA;
      end else if (legacy | field_done) begin
        phase[check_sub] <= PHASE_IDLE;
      end
    end
  end

  // Packet fields
  always_ff @(posedge clk) begin
    if (repeat_pass) begin
      packet_format[check_sub] <= repeat_format;
    end

    if (emit) begin
      pkt_sub  <= check_sub;
      pkt_rssi <= rssi[check_sub];

      if (field_done & field_pass) begin
        pkt_class  <= CLASS_LOOKUP;
        pkt_format <= packet_format[check_sub];
        pkt_color  <= field_color;
        pkt_ul     <= field_ul;
      end else if (field_done) begin
        pkt_class  <= CLASS_SIG_ERROR;
        pkt_format <= packet_format[check_sub];
        pkt_color  <= 6'd0;
        pkt_ul     <= 1'b0;
      end else if (legacy) begin
        pkt_class  <= CLASS_LEGACY;
        pkt_format <= FORMAT_LEGACY;
        pkt_color  <= 6'd0;
        pkt_ul     <= 1'b0;
      end else begin
        pkt_class  <= CLASS_SIG_ERROR;
        pkt_format <= FORMAT_LEGACY;
        pkt_color  <= 6'd0;
        pkt_ul     <= 1'b0;
      end
    end
  end

endmodule

// =============================================================================
// opd_combiner.sv    Channel estimates and antenna combining
// =============================================================================

module opd_combiner #(
  parameter int FFT_LANES = 2
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic                        lane_valid,
  input  logic [5:0]                  lane_bin,
  input  logic [6:0]                  lane_tag,
  input  logic [FFT_LANES-1:0][11:0]  lane_i,
  input  logic [FFT_LANES-1:0][11:0]  lane_q,
  output logic                        comb_ready,
  output logic                        soft_valid,
  output logic [1:0]                  soft_sub,
  output logic [2:0]                  soft_kind,
  output logic [5:0]                  soft_carrier,
  output logic [4:0]                  soft_value,
  output logic                        symbol_done,
  output logic [1:0]                  symbol_sub,
  output logic [2:0]                  symbol_kind,
  output logic [3:0][19:0]            extra_soft1,
  output logic [3:0][19:0]            extra_soft2
);

  // ===========================================================================
  // Constants
  // ===========================================================================

  localparam bit          TWO_PASS    = (FFT_LANES == 2);
  localparam int          QUEUE_DEPTH = 8;
  localparam int          TERM_BITS   = 25;
  localparam int          SUM_BITS    = 27;
  localparam int          POWER_BITS  = 31;

  localparam logic [2:0]  KIND_LTF    = 3'd0;
  localparam logic [2:0]  KIND_LSIG   = 3'd1;
  localparam logic [2:0]  KIND_RLSIG  = 3'd2;
  localparam logic [2:0]  KIND_SIGA1  = 3'd3;
  localparam logic [2:0]  KIND_SIGA2  = 3'd4;

  // Bit t + 26 is set where the long training symbol is -1 on tone t.
  localparam logic [52:0] LTF_NEGATIVE = 53'h159f53029814c;

  typedef struct packed {
    logic [1:0]                  sub;
    logic [2:0]                  kind;
    logic                        pass;
    logic [5:0]                  bin;
  } slot_t;

  typedef struct packed {
    slot_t                       slot;
    logic [FFT_LANES-1:0][11:0]  y_i;
    logic [FFT_LANES-1:0][11:0]  y_q;
  } entry_t;

  typedef struct packed {
    slot_t                       slot;
    logic                        first;
    logic                        final_pass;
    logic                        combine;
  } stage_t;

  // ===========================================================================
  // Tone tables
  // ===========================================================================

  // Bin k read as a signed 6-bit number is its tone.
  function automatic logic signed [6:0] tone_of(input logic [5:0] bin);
    return signed'({bin[5], bin});
  endfunction

  function automatic logic is_ltf_tone(input logic [5:0] bin);
    logic signed [6:0] tone;
    tone = tone_of(bin);
    return (tone != 0) && (tone >= -26) && (tone <= 26);
  endfunction

  function automatic logic is_pilot(input logic [5:0] bin);
    logic signed [6:0] tone;
    tone = tone_of(bin);
    return (tone == -21) || (tone == -7) || (tone == 7) || (tone == 21);
  endfunction

  function automatic logic is_extra(input logic [5:0] bin);
    logic signed [6:0] tone;
    tone = tone_of(bin);
    return (tone == -28) || (tone == -27) || (tone == 27) || (tone == 28);
  endfunction

  function automatic logic is_data48(input logic [5:0] bin);
    return is_ltf_tone(bin) && !is_pilot(bin);
  endfunction

  function automatic logic is_data52(input logic [5:0] bin);
    return is_data48(bin) || is_extra(bin);
  endfunction

  // EXTRA tones -28, -27, 27, 28 in that order
  function automatic logic [1:0] extra_index(input logic [5:0] bin);
    logic signed [6:0] tone;
    tone = tone_of(bin);
    return {tone > 0, (tone == -27) || (tone == 28)};
  endfunction

  // Data subcarrier in DATA52, two above the same tone's index in DATA48
  function automatic logic [5:0] carrier52(input logic [5:0] bin);
    logic signed [6:0] tone;
    logic signed [6:0] index;
    tone  = tone_of(bin);
    index = tone + 7'sd28;
    if (tone > 0) begin
      index = index - 7'sd3;
    end else begin
      index = index - 7'(tone > -21) - 7'(tone > -7);
    end
    index = index - 7'(tone > 7) - 7'(tone > 21);
    return index[5:0];
  endfunction

  function automatic logic ltf_negative(input logic [5:0] bin);
    logic signed [6:0] position;
    position = tone_of(bin) + 7'sd26;
    return LTF_NEGATIVE[position[5:0]];
  endfunction

  function automatic int antenna(input logic pass, input int lane);
    return TWO_PASS ? 2 * int'(pass) + lane : lane;
  endfunction

  function automatic logic wanted(input logic [2:0] kind, input logic [5:0] bin);
    return ((kind == KIND_LTF) && is_ltf_tone(bin))
        || ((kind == KIND_LSIG || kind == KIND_RLSIG) && (is_data48(bin) || is_extra(bin)))
        || ((kind == KIND_SIGA1 || kind == KIND_SIGA2) && is_data52(bin));
  endfunction

  // Estimates only reach +2048 through a negation, so the bottom needs no clamp.
  function automatic logic [11:0] clamp_estimate(input logic signed [12:0] value);
    return (value > 13'sd2047) ? 12'd2047 : value[11:0];
  endfunction

  // L-LTF: L[k] * Y. LSIG EXTRA tones: Y_L as it is.
  function automatic logic [11:0] direct_estimate(input logic [11:0] y,
                                                  input logic        negative);
    logic signed [12:0] value;
    value = 13'(signed'(y));
    return clamp_estimate(negative ? -value : value);
  endfunction

  // RLSIG EXTRA tones: H(v * (Y_L + Y_R)) in one adder. For v = -1 the
  // estimate is (~Y_L + ~Y_R + 3) >>> 1, which needs 14 bits.
  function automatic logic [11:0] repeated_estimate(input logic [11:0] left,
                                                    input logic [11:0] right,
                                                    input logic        negative);
    logic signed [13:0] a;
    logic signed [13:0] b;
    logic signed [13:0] sum;
    a   = 14'(signed'(left));
    b   = 14'(signed'(right));
    sum = negative ? (~a) + (~b) + 14'sd3 : a + b + 14'sd1;
    return clamp_estimate(13'(sum >>> 1));
  endfunction

  function automatic logic [4:0] soft_shift_of(input logic [POWER_BITS-1:0] power);
    logic [4:0] top;
    top = 5'd0;
    for (int b = 0; b < POWER_BITS; b++) begin
      if (power[b]) begin
        top = 5'(b);
      end
    end
    return (top > 5'd8) ? top - 5'd8 : 5'd0;
  endfunction

  // ===========================================================================
  // Clock gate
  // ===========================================================================

  logic  gated_clk;
  logic  has_work;

  opd_clock_gate u_cg (
    .clk         (clk),
    .enable      (has_work),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // ===========================================================================
  // Input queue
  // ===========================================================================

  entry_t                    queue_entry [QUEUE_DEPTH];
  entry_t                    queue_head;
  entry_t                    lane_entry;
  logic   [2:0]              queue_write;
  logic   [2:0]              queue_read;
  logic   [3:0]              queue_count;
  logic                      queue_push;
  logic                      queue_pop;

  assign lane_entry.slot.sub  = lane_tag[5:4];
  assign lane_entry.slot.kind = lane_tag[3:1];
  assign lane_entry.slot.pass = lane_tag[0];
  assign lane_entry.slot.bin  = lane_bin;
  assign lane_entry.y_i       = lane_i;
  assign lane_entry.y_q       = lane_q;

  assign queue_push = lane_valid && lane_tag[6] && wanted(lane_tag[3:1], lane_bin);
  assign queue_head = queue_entry[queue_read];
  assign comb_ready = (queue_count <= 4'(QUEUE_DEPTH - 4));

  always_ff @(posedge gated_clk) begin
    if (queue_push) begin
      queue_entry[queue_write] <= lane_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_write <= 3'd0;
      queue_read  <= 3'd0;
      queue_count <= 4'd0;
    end else begin
      if (queue_push) begin
        queue_write <= queue_write + 3'd1;
      end
      if (queue_pop) begin
        queue_read <= queue_read + 3'd1;
      end
      queue_count <= queue_count + 4'(queue_push) - 4'(queue_pop);
    end
  end

  // ===========================================================================
  // Stage 0: estimate read
  // ===========================================================================

  logic                               s0_valid;
  entry_t                             s0_entry;
  logic                               s0_first;
  stage_t                             s0_stage;
  logic                               s0_extra;
  logic                               s0_update;
  logic                               s0_read;
  logic                               s0_write;
  logic                               s0_late_write;
  logic                               s0_advance;
  logic [5:0]                         last_tag;
  logic                               last_was_end;
  logic                               s1_valid;
  stage_t                             s1_stage;
  logic                               s1_write;
  logic                               s1_late_write;
  logic                               s1_same_word;
  logic                               s2_late_write;

  assign s0_stage.slot       = s0_entry.slot;
  assign s0_stage.first      = s0_first;
  assign s0_stage.final_pass = !TWO_PASS || s0_entry.slot.pass;
  assign s0_stage.combine    = ((s0_entry.slot.kind == KIND_LSIG || s0_entry.slot.kind == KIND_RLSIG) && is_data48(s0_entry.slot.bin))
                            || ((s0_entry.slot.kind == KIND_SIGA1 || s0_entry.slot.kind == KIND_SIGA2) && is_data52(s0_entry.slot.bin));

  // Estimate word updates: L-LTF tones, and the EXTRA tones of LSIG and RLSIG
  assign s0_extra  = (s0_entry.slot.kind == KIND_LSIG || s0_entry.slot.kind == KIND_RLSIG) && is_extra(s0_entry.slot.bin);
  assign s0_update = (s0_entry.slot.kind == KIND_LTF) || s0_extra;
  assign s0_read   = s0_stage.combine
                  || (TWO_PASS && s0_update && s0_entry.slot.pass)
                  || (s0_extra && s0_entry.slot.kind == KIND_RLSIG);
  assign s0_late_write = s0_extra && (s0_entry.slot.kind == KIND_RLSIG);
  assign s0_write      = s0_update && !s0_late_write;

  // RLSIG EXTRA tones write from stage 2, a cycle after the other updates, so
  // the word read for them is registered before the sum. A read waits while a
  // write owns the port or stage 1 holds a late write to the same word, and an
  // update waits while a late write would take the port in its write cycle.
  // Reads and writes thus reach the port in queue order.
  assign s1_same_word = ({s1_stage.slot.sub, s1_stage.slot.bin} == {s0_entry.slot.sub, s0_entry.slot.bin});
  assign s0_advance   = s0_valid
                     && !(s0_read && (s1_write || s2_late_write || (s1_late_write && s1_same_word)))
                     && !(s0_write && s1_late_write);
  assign queue_pop  = (queue_count != 4'd0) && (!s0_valid || s0_advance);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s0_valid     <= 1'b0;
      last_tag     <= 6'd0;
      last_was_end <= 1'b1;
    end else begin
      if (queue_pop) begin
        s0_valid     <= 1'b1;
        last_tag     <= {queue_head.slot.sub, queue_head.slot.kind, queue_head.slot.pass};
        last_was_end <= (queue_head.slot.bin == 6'd63);
      end else if (s0_advance) begin
        s0_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (queue_pop) begin
      s0_entry <= queue_head;
      s0_first <= last_was_end || (last_tag != {queue_head.slot.sub, queue_head.slot.kind, queue_head.slot.pass});
    end
  end

  // ===========================================================================
  // Stage 1: estimate write
  // ===========================================================================

  logic [FFT_LANES-1:0][11:0]         s1_y_i;
  logic [FFT_LANES-1:0][11:0]         s1_y_q;
  logic                               s1_negative;
  logic [FFT_LANES-1:0][11:0]         s1_kept_i;
  logic [FFT_LANES-1:0][11:0]         s1_kept_q;
  logic [FFT_LANES-1:0][11:0]         s1_ltf_i;
  logic [FFT_LANES-1:0][11:0]         s1_ltf_q;
  logic [FFT_LANES-1:0][23:0]         s1_estimate;
  logic [127:0]                       s1_word;
  logic [127:0]                       ram_rdata;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid      <= 1'b0;
      s1_write      <= 1'b0;
      s1_late_write <= 1'b0;
      s2_late_write <= 1'b0;
    end else begin
      s1_valid      <= s0_advance;
      s1_write      <= s0_advance && s0_write;
      s1_late_write <= s0_advance && s0_late_write;
      s2_late_write <= s1_late_write;
    end
  end

  always_ff @(posedge gated_clk) begin
    s1_stage <= s0_stage;
    s1_y_i   <= s0_entry.y_i;
    s1_y_q   <= s0_entry.y_q;
  end

  assign s1_negative = (s1_stage.slot.kind == KIND_LTF) && ltf_negative(s1_stage.slot.bin);

  for (genvar lane = 0; lane < FFT_LANES; lane++) begin : gen_estimate
    assign s1_kept_i[lane]   = ram_rdata[24 * antenna(s1_stage.slot.pass, lane) +: 12];
    assign s1_kept_q[lane]   = ram_rdata[24 * antenna(s1_stage.slot.pass, lane) + 12 +: 12];
    assign s1_ltf_i[lane]    = direct_estimate(s1_y_i[lane], s1_negative);
    assign s1_ltf_q[lane]    = direct_estimate(s1_y_q[lane], s1_negative);
    assign s1_estimate[lane] = {s1_ltf_q[lane], s1_ltf_i[lane]};
  end

  // Estimate word, keeping the antennas of the other pass
  if (TWO_PASS) begin : gen_two_pass_word
    assign s1_word[127:96] = 32'd0;
    assign s1_word[95:48]  = s1_stage.slot.pass ? s1_estimate : 48'd0;
    assign s1_word[47:0]   = s1_stage.slot.pass ? ram_rdata[47:0] : s1_estimate;
  end else begin : gen_one_pass_word
    assign s1_word = {32'd0, s1_estimate};
  end

  // ===========================================================================
  // Stage 2: products
  // ===========================================================================

  logic                               s2_valid;
  stage_t                             s2_stage;
  logic [FFT_LANES-1:0][11:0]         s2_h_i;
  logic [FFT_LANES-1:0][11:0]         s2_h_q;
  logic [FFT_LANES-1:0][11:0]         s2_y_i;
  logic [FFT_LANES-1:0][11:0]         s2_y_q;
  logic                               s2_negative;
  logic [FFT_LANES-1:0][11:0]         s2_repeated_i;
  logic [FFT_LANES-1:0][11:0]         s2_repeated_q;
  logic [FFT_LANES-1:0][23:0]         s2_estimate;
  logic [127:0]                       s2_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  // The estimate power squares the new estimates through the same multipliers.
  always_ff @(posedge gated_clk) begin
    s2_stage <= s1_stage;
    if (s1_stage.slot.kind == KIND_LTF) begin
      s2_h_i <= s1_ltf_i;
      s2_h_q <= s1_ltf_q;
      s2_y_i <= s1_ltf_i;
      s2_y_q <= s1_ltf_q;
    end else begin
      s2_h_i <= s1_kept_i;
      s2_h_q <= s1_kept_q;
      s2_y_i <= s1_y_i;
      s2_y_q <= s1_y_q;
    end
  end

  // ===========================================================================
  // Stage 2: RLSIG estimate write
  // ===========================================================================

  // An RLSIG EXTRA tone holds Y_L in s2_h and Y_R in s2_y. v is -1 on tones
  // -28, -27 and 27.
  assign s2_negative = (extra_index(s2_stage.slot.bin) != 2'd3);

  for (genvar lane = 0; lane < FFT_LANES; lane++) begin : gen_repeated
    assign s2_repeated_i[lane] = repeated_estimate(s2_h_i[lane], s2_y_i[lane], s2_negative);
    assign s2_repeated_q[lane] = repeated_estimate(s2_h_q[lane], s2_y_q[lane], s2_negative);
    assign s2_estimate[lane]   = {s2_repeated_q[lane], s2_repeated_i[lane]};
  end

  // Estimate word, keeping the antennas of the other pass
  if (TWO_PASS) begin : gen_two_pass_late_word
    logic [47:0]  other;

    always_ff @(posedge gated_clk) begin
      other <= s1_stage.slot.pass ? ram_rdata[47:0] : ram_rdata[95:48];
    end

    assign s2_word = s2_stage.slot.pass ? {32'd0, s2_estimate, other} : {32'd0, other, s2_estimate};
  end else begin : gen_one_pass_late_word
    assign s2_word = {32'd0, s2_estimate};
  end

  // ===========================================================================
  // Estimate SRAM port
  // ===========================================================================

  logic                               ram_ce;
  logic                               ram_we;
  logic [7:0]                         ram_addr;
  logic [127:0]                       ram_wdata;

  assign ram_we    = s1_write || s2_late_write;
  assign ram_ce    = ram_we || (s0_advance && s0_read);
  assign ram_wdata = s2_late_write ? s2_word : s1_word;
  assign ram_addr  = s2_late_write ? {s2_stage.slot.sub, s2_stage.slot.bin}
                   : s1_write      ? {s1_stage.slot.sub, s1_stage.slot.bin}
                   :                 {s0_entry.slot.sub, s0_entry.slot.bin};

  opd_sram_256x128 u_chan_est (
    .clk   (clk),
    .ce    (ram_ce),
    .we    (ram_we),
    .addr  (ram_addr),
    .wdata (ram_wdata),
    .rdata (ram_rdata)
  );

  // ===========================================================================
  // Stage 3: product sums
  // ===========================================================================

  logic                               s3_valid;
  stage_t                             s3_stage;
  logic [FFT_LANES-1:0][18:0]         s3_low_i;
  logic [FFT_LANES-1:0][18:0]         s3_low_q;
  logic [FFT_LANES-1:0][17:0]         s3_high_i;
  logic [FFT_LANES-1:0][17:0]         s3_high_q;
  logic [FFT_LANES-1:0][TERM_BITS-1:0] s3_term;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    s3_stage <= s2_stage;
  end

  // Each 12x12 product is taken as two 12x6 halves to keep the stage short.
  for (genvar lane = 0; lane < FFT_LANES; lane++) begin : gen_product
    always_ff @(posedge gated_clk) begin
      s3_low_i[lane]  <= signed'(s2_h_i[lane]) * signed'({1'b0, s2_y_i[lane][5:0]});
      s3_low_q[lane]  <= signed'(s2_h_q[lane]) * signed'({1'b0, s2_y_q[lane][5:0]});
      s3_high_i[lane] <= signed'(s2_h_i[lane]) * signed'(s2_y_i[lane][11:6]);
      s3_high_q[lane] <= signed'(s2_h_q[lane]) * signed'(s2_y_q[lane][11:6]);
    end

    assign s3_term[lane] = (TERM_BITS'(signed'(s3_high_i[lane])) <<< 6) + TERM_BITS'(signed'(s3_low_i[lane]))
                         + (TERM_BITS'(signed'(s3_high_q[lane])) <<< 6) + TERM_BITS'(signed'(s3_low_q[lane]));
  end

  // ===========================================================================
  // Stage 4: antenna sum
  // ===========================================================================

  logic                               s4_valid;
  stage_t                             s4_stage;
  logic [FFT_LANES-1:0][TERM_BITS-1:0] s4_term;
  logic [SUM_BITS-2:0]                s4_partial;
  logic signed [SUM_BITS-1:0]         s4_chain [FFT_LANES+1];
  logic signed [SUM_BITS-1:0]         s4_sum;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s4_valid <= 1'b0;
    end else begin
      s4_valid <= s3_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    s4_stage   <= s3_stage;
    s4_term    <= s3_term;
  end

  assign s4_chain[0] = (TWO_PASS && s4_stage.combine && s4_stage.slot.pass) ? SUM_BITS'(signed'(s4_partial)) : SUM_BITS'(0);

  for (genvar lane = 0; lane < FFT_LANES; lane++) begin : gen_antenna_sum
    assign s4_chain[lane + 1] = s4_chain[lane] + SUM_BITS'(signed'(s4_term[lane]));
  end

  assign s4_sum = s4_chain[FFT_LANES];

  // ===========================================================================
  // Stage 5: scaling and estimate power
  // ===========================================================================

  logic                               s5_valid;
  stage_t                             s5_stage;
  logic signed [SUM_BITS-1:0]         s5_sum;
  logic [POWER_BITS-1:0]              pass_power;
  logic [POWER_BITS-1:0]              first_power [4];
  logic [POWER_BITS-1:0]              total_power;
  logic [4:0]                         soft_shift [4];
  logic                               pass_end;
  logic [1:0]                         pass_end_sub;
  logic                               pass_end_final;
  logic                               total_ready;
  logic [1:0]                         total_sub;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s5_valid <= 1'b0;
    end else begin
      s5_valid <= s4_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    s5_stage <= s4_stage;
    s5_sum   <= s4_sum;
  end

  // The power of a pass is summed on its own and joined to the other pass at its end.
  always_ff @(posedge gated_clk) begin
    if (s5_valid && s5_stage.slot.kind == KIND_LTF) begin
      pass_power <= (s5_stage.first ? POWER_BITS'(0) : pass_power) + POWER_BITS'(s5_sum);
    end
    if (pass_end && !pass_end_final) begin
      first_power[pass_end_sub] <= pass_power;
    end
    if (pass_end && pass_end_final) begin
      total_power <= pass_power + (TWO_PASS ? first_power[pass_end_sub] : POWER_BITS'(0));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_end       <= 1'b0;
      pass_end_sub   <= 2'd0;
      pass_end_final <= 1'b0;
      total_ready    <= 1'b0;
      total_sub      <= 2'd0;
      for (int sub = 0; sub < 4; sub++) begin
        soft_shift[sub] <= 5'd0;
      end
    end else begin
      pass_end       <= s5_valid && s5_stage.slot.kind == KIND_LTF && s5_stage.slot.bin == 6'd63;
      pass_end_sub   <= s5_stage.slot.sub;
      pass_end_final <= s5_stage.final_pass;
      total_ready    <= pass_end && pass_end_final;
      total_sub      <= pass_end_sub;
      if (total_ready) begin
        soft_shift[total_sub] <= soft_shift_of(total_power);
      end
    end
  end

  // ===========================================================================
  // Partial sums
  // ===========================================================================

  // Every combined tone of either pass advances the line by one as it leaves
  // stage 3. Both passes of a signal job carry the same tones in the same order,
  // so a first-pass sum sits 48 or 52 tones back when its tone returns in the
  // second pass. A sum is ready two stages after its tone advanced the line, so it
  // goes into the head slot that the tone has moved to since.
  if (TWO_PASS) begin : gen_partial
    localparam int  HEAD = 3;

    logic                       shift;
    logic                       write;
    logic [1:0]                 write_slot;
    logic                       line_clk;
    logic [SUM_BITS-2:0]        head [HEAD];
    logic [SUM_BITS-2:0]        line [HEAD:51];

    assign shift      = s3_valid && s3_stage.combine;
    assign write      = s5_valid && s5_stage.combine && !s5_stage.final_pass;
    assign write_slot = 2'(s4_valid && s4_stage.combine) + 2'(shift);

    opd_clock_gate u_line_cg (
      .clk         (clk),
      .enable      (shift),
      .test_enable (scan_en),
      .gated_clk   (line_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (shift || (write && write_slot == 2'd0)) begin
        head[0] <= s5_sum[SUM_BITS-2:0];
      end
      for (int slot = 1; slot < HEAD; slot++) begin
        if (write && write_slot == 2'(slot)) begin
          head[slot] <= s5_sum[SUM_BITS-2:0];
        end else if (shift) begin
          head[slot] <= head[slot - 1];
        end
      end
    end

    always_ff @(posedge line_clk) begin
      line[HEAD] <= head[HEAD - 1];
      for (int slot = HEAD + 1; slot <= 51; slot++) begin
        line[slot] <= line[slot - 1];
      end
    end

    // Tap at 52 or 48 tones back
    always_ff @(posedge gated_clk) begin
      s4_partial <= (s3_stage.slot.kind == KIND_SIGA1 || s3_stage.slot.kind == KIND_SIGA2) ? line[51] : line[47];
    end
  end else begin : gen_no_partial
    assign s4_partial = '0;
  end

  // ===========================================================================
  // Stage 6: soft bits
  // ===========================================================================

  logic                               s6_valid;
  stage_t                             s6_stage;
  logic signed [SUM_BITS-1:0]         s6_scaled;
  logic [4:0]                         s6_soft;
  logic                               s6_out;
  logic                               s6_last;
  logic                               s6_extra;
  logic [1:0]                         s6_extra_index;
  logic                               done_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s6_valid <= 1'b0;
    end else begin
      s6_valid <= s5_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    s6_stage  <= s5_stage;
    s6_scaled <= s5_sum >>> soft_shift[s5_stage.slot.sub];
  end

  assign s6_soft        = (s6_scaled > 27'sd15)  ? 5'd15
                        : (s6_scaled < -27'sd15) ? -5'sd15
                        : s6_scaled[4:0];
  assign s6_out         = s6_valid && s6_stage.combine && s6_stage.final_pass;
  assign s6_last        = (s6_stage.slot.bin == 6'd63);
  assign s6_extra       = s6_out && is_extra(s6_stage.slot.bin);
  assign s6_extra_index = extra_index(s6_stage.slot.bin);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      soft_valid   <= 1'b0;
      soft_sub     <= 2'd0;
      soft_kind    <= 3'd0;
      soft_carrier <= 6'd0;
      soft_value   <= 5'd0;
      done_pending <= 1'b0;
      symbol_done  <= 1'b0;
      symbol_sub   <= 2'd0;
      symbol_kind  <= 3'd0;
    end else begin
      soft_valid   <= s6_out;
      done_pending <= s6_out && s6_last;
      symbol_done  <= done_pending;
      if (s6_out) begin
        soft_sub     <= s6_stage.slot.sub;
        soft_kind    <= s6_stage.slot.kind;
        soft_carrier <= carrier52(s6_stage.slot.bin) - ((s6_stage.slot.kind == KIND_SIGA1 || s6_stage.slot.kind == KIND_SIGA2) ? 6'd0 : 6'd2);
        soft_value   <= s6_soft;
      end
      if (done_pending) begin
        symbol_sub  <= soft_sub;
        symbol_kind <= soft_kind;
      end
    end
  end

  // EXTRA soft bits of SIGA1 and SIGA2
  // The four tones leave tens of cycles apart, so they are collected here and
  // the register loads once at the job's last output. A read then never mixes
  // two jobs.
  logic [19:0]                        extra_hold;

  for (genvar tone = 0; tone < 4; tone++) begin : gen_extra_hold
    always_ff @(posedge clk) begin
      if (s6_extra && s6_extra_index == 2'(tone)) begin
        extra_hold[5 * tone +: 5] <= s6_soft;
      end
    end
  end

  for (genvar sub = 0; sub < 4; sub++) begin : gen_extra_sub
    logic  job_end;

    assign job_end = s6_out && s6_last && (s6_stage.slot.sub == 2'(sub));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        extra_soft1[sub] <= 20'd0;
        extra_soft2[sub] <= 20'd0;
      end else if (job_end) begin
        if (s6_stage.slot.kind == KIND_SIGA1) begin
          extra_soft1[sub] <= extra_hold;
        end
        if (s6_stage.slot.kind == KIND_SIGA2) begin
          extra_soft2[sub] <= extra_hold;
        end
      end
    end
  end

  // ===========================================================================
  // Work and checks
  // ===========================================================================

  assign has_work = lane_valid || (queue_count != 4'd0) || s0_valid || s1_valid || s2_valid
                 || s3_valid || s4_valid || s5_valid || s6_valid || pass_end;

  // One partial-sum store serves the two passes of a signal job, so they must not be split.
  logic [4:0]  partial_owner;

  always_ff @(posedge clk) begin
    if (s5_valid && s5_stage.combine) begin
      partial_owner <= {s5_stage.slot.sub, s5_stage.slot.kind};
    end
    if (rst_n && queue_push) begin
      assert (queue_count != 4'(QUEUE_DEPTH));
    end
    if (rst_n && TWO_PASS && s5_valid && s5_stage.combine && s5_stage.slot.pass) begin
      assert (partial_owner == {s5_stage.slot.sub, s5_stage.slot.kind});
    end
  end

endmodule

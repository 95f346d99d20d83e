// =============================================================================
// opd_detector.sv    Packet detector, timing and carrier offset
// =============================================================================

module opd_detector (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic                 sample_valid,
  input  logic [63:0]          sample_data,
  input  logic [15:0]          sample_index,

  output logic                 rd_req,
  output logic [7:0]           rd_addr,
  input  logic                 rd_gnt,
  input  logic                 rd_valid,
  input  logic [127:0]         rd_data,

  input  logic [15:0]          min_power,
  input  logic [11:0]          hold_off,
  input  logic [7:0]           rssi_offset,

  input  logic                 abort,

  output logic                 job_valid,
  output logic [2:0]           job_kind,
  output logic [7:0]           job_addr,
  output logic [19:0]          job_phase0,
  output logic [19:0]          job_omega,
  input  logic                 job_accept,

  output logic                 detection,
  output logic [7:0]           rssi,
  output logic [15:0]          n_ref,
  output logic [19:0]          omega,
  output logic                 timing_valid,
  output logic                 overrun
);

  // ---------------------------------------------------------------------------
  // Constants
  // ---------------------------------------------------------------------------

  localparam logic [2:0]  IDLE          = 3'd0;
  localparam logic [2:0]  STF           = 3'd1;
  localparam logic [2:0]  WAIT          = 3'd2;
  localparam logic [2:0]  LTF           = 3'd3;
  localparam logic [2:0]  JOBS          = 3'd4;

  localparam logic [2:0]  GROUP_C16_ADD = 3'd0;
  localparam logic [2:0]  GROUP_P16     = 3'd1;
  localparam logic [2:0]  GROUP_C16_SUB = 3'd2;
  localparam logic [2:0]  GROUP_C64_ADD = 3'd3;
  localparam logic [2:0]  GROUP_C64_SUB = 3'd4;

  localparam logic [4:0]  OP_COUNT      = 5'd20;
  localparam logic [7:0]  DETECT_RUN    = 8'd32;
  localparam logic [7:0]  MAX_RUN       = 8'd200;
  localparam logic [4:0]  FLAT_RUN      = 5'd16;
  localparam logic [15:0] WAIT_SAMPLES  = 16'd96;
  localparam logic [15:0] JOBS_SAMPLES  = 16'd320;
  localparam logic [7:0]  LTF_START     = 8'd68;
  localparam logic [7:0]  JOB_SPACING   = 8'd80;
  localparam logic [25:0] PEDESTAL      = 26'd128;
  localparam logic [15:0] STF_TO_LSIG   = 16'd151;
  localparam logic [15:0] DIP_TO_LSIG   = 16'd97;
  localparam logic [15:0] FALL_TO_LSIG  = 16'd129;
  localparam logic [5:0]  STF_LEAD      = 6'(STF_TO_LSIG - WAIT_SAMPLES);
  localparam logic [5:0]  DIP_LEAD      = 6'(DIP_TO_LSIG - WAIT_SAMPLES);
  localparam logic [5:0]  FALL_LEAD     = 6'(FALL_TO_LSIG - WAIT_SAMPLES);
  localparam logic [15:0] EDGE_GATE     = 16'd4;

  // ---------------------------------------------------------------------------
  // Pending sample queue
  // ---------------------------------------------------------------------------

  // Two entries used in turn, so a sample never moves once written. Each
  // register group that loads on its own event has its own clock gate,
  // because a load enable costs a multiplexer on every bit in this library.
  logic [1:0]           queue_count;
  logic                 write_entry;
  logic                 read_entry;
  logic [63:0]          entry_0_data;
  logic [63:0]          entry_1_data;
  logic [15:0]          entry_0_index;
  logic [15:0]          entry_1_index;
  logic [63:0]          head_data;
  logic [15:0]          head_index;
  logic                 working;
  logic                 sample_done;
  logic                 push;
  logic                 entry_0_clk;
  logic                 entry_1_clk;

  assign working    = queue_count != 2'd0;
  assign push       = sample_valid & ((queue_count != 2'd2) | sample_done);
  assign head_data  = read_entry ? entry_1_data  : entry_0_data;
  assign head_index = read_entry ? entry_1_index : entry_0_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_count <= 2'd0;
      write_entry <= 1'b0;
      read_entry  <= 1'b0;
      overrun     <= 1'b0;
    end else begin
      queue_count <= queue_count + 2'(push) - 2'(sample_done);
      write_entry <= write_entry ^ push;
      read_entry  <= read_entry ^ sample_done;
      overrun     <= sample_valid & ~push;
    end
  end

  opd_clock_gate u_cg_entry_0 (
    .clk         (clk),
    .enable      (push & ~write_entry),
    .test_enable (scan_en),
    .gated_clk   (entry_0_clk)
  );

  opd_clock_gate u_cg_entry_1 (
    .clk         (clk),
    .enable      (push & write_entry),
    .test_enable (scan_en),
    .gated_clk   (entry_1_clk)
  );

  always_ff @(posedge entry_0_clk) begin
    entry_0_data  <= sample_data;
    entry_0_index <= sample_index;
  end

  always_ff @(posedge entry_1_clk) begin
    entry_1_data  <= sample_data;
    entry_1_index <= sample_index;
  end

  // ---------------------------------------------------------------------------
  // Sample clock
  // ---------------------------------------------------------------------------

  // The gate also opens in reset, because the gated registers reset
  // synchronously.
  logic                 sample_clk;

  opd_clock_gate u_cg (
    .clk         (clk),
    .enable      (working | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (sample_clk)
  );

  // ---------------------------------------------------------------------------
  // Buffer reads
  // ---------------------------------------------------------------------------

  // Reads n-16, n-32, n-64 and n-128 land alternately in word_a and word_b.
  // The third read may only be granted once operation 10 has run, so that
  // n-64 replaces n-16 in word_a after its last use by operation 11. A sample
  // from before the first one after reset reads as zero, which is applied
  // to the selected antenna rather than to the whole word.
  logic [2:0]           read_count;
  logic [2:0]           capture_count;
  logic [4:0]           op_index;
  logic                 history_full;
  logic [3:0]           history_exists;
  logic [63:0]          read_bytes;
  logic [63:0]          word_a;
  logic [63:0]          word_b;
  logic                 word_a_exists;
  logic                 word_b_exists;
  logic                 word_a_clk;
  logic                 word_b_clk;

  assign rd_req  = working & ~read_count[2] & (~read_count[1] | (op_index >= 5'd10));
  assign rd_addr = head_index[7:0] - (8'd16 << read_count[1:0]);

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      history_exists[k] = history_full | ((head_index >> (4 + k)) != 16'd0);
    end
    for (int a = 0; a < 4; a++) begin
      read_bytes[16*a +: 8]     = rd_data[32*a + 8  +: 8];
      read_bytes[16*a + 8 +: 8] = rd_data[32*a + 24 +: 8];
    end
  end

  always_ff @(posedge sample_clk) begin
    if (!rst_n || sample_done) begin
      read_count    <= 3'd0;
      capture_count <= 3'd0;
    end else begin
      if (rd_req && rd_gnt) begin
        read_count <= read_count + 3'd1;
      end
      if (rd_valid) begin
        capture_count <= capture_count + 3'd1;
      end
    end
  end

  opd_clock_gate u_cg_word_a (
    .clk         (clk),
    .enable      (rd_valid & ~capture_count[0]),
    .test_enable (scan_en),
    .gated_clk   (word_a_clk)
  );

  opd_clock_gate u_cg_word_b (
    .clk         (clk),
    .enable      (rd_valid & capture_count[0]),
    .test_enable (scan_en),
    .gated_clk   (word_b_clk)
  );

  always_ff @(posedge word_a_clk) begin
    word_a        <= read_bytes;
    word_a_exists <= history_exists[capture_count[1:0]];
  end

  always_ff @(posedge word_b_clk) begin
    word_b        <= read_bytes;
    word_b_exists <= history_exists[capture_count[1:0]];
  end

  // ---------------------------------------------------------------------------
  // Operation sequence
  // ---------------------------------------------------------------------------

  // Twenty operations per sample, four antennas each of
  //   0  r[n]    * conj(r[n-16])   into c16
  //   1  |r[n]|^2 - |r[n-16]|^2    into p16
  //   2  r[n-16] * conj(r[n-32])   out of c16
  //   3  r[n]    * conj(r[n-64])   into c64
  //   4  r[n-64] * conj(r[n-128]) out of c64
  logic [2:0]           op_group;
  logic [1:0]           op_antenna;
  logic [2:0]           op_needs;
  logic                 op_fire;
  logic                 op_cross;
  logic [15:0]          antenna_now;
  logic [15:0]          antenna_a;
  logic [15:0]          antenna_b;
  logic signed [7:0]    left_i;
  logic signed [7:0]    left_q;
  logic signed [7:0]    right_i;
  logic signed [7:0]    right_q;

  assign op_group    = op_index[4:2];
  assign op_antenna  = op_index[1:0];
  assign op_needs    = (op_group < 3'd2) ? 3'd1 : op_group;
  assign op_fire     = working & (op_index != OP_COUNT) & (capture_count >= op_needs);
  assign op_cross    = (op_group == GROUP_C16_SUB) | (op_group == GROUP_C64_SUB);

  assign antenna_now = head_data[16*op_antenna +: 16];
  assign antenna_a   = word_a[16*op_antenna +: 16] & {16{word_a_exists}};
  assign antenna_b   = word_b[16*op_antenna +: 16] & {16{word_b_exists}};

  // A leaving term takes both operands with I and Q swapped, which negates
  // its imaginary part and keeps its real part
  assign left_i      = op_cross ? antenna_a[15:8] : antenna_now[7:0];
  assign left_q      = op_cross ? antenna_a[7:0]  : antenna_now[15:8];
  assign right_i     = op_cross ? antenna_b[15:8] : antenna_a[7:0];
  assign right_q     = op_cross ? antenna_b[7:0]  : antenna_a[15:8];

  always_ff @(posedge sample_clk) begin
    if (!rst_n || sample_done) begin
      op_index <= 5'd0;
    end else if (op_fire) begin
      op_index <= op_index + 5'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Operand stage
  // ---------------------------------------------------------------------------

  logic                 operand_valid;
  logic [2:0]           operand_group;
  logic signed [7:0]    operand_left_i;
  logic signed [7:0]    operand_left_q;
  logic signed [7:0]    operand_right_i;
  logic signed [7:0]    operand_right_q;

  always_ff @(posedge sample_clk) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
    end else begin
      operand_valid <= op_fire;
    end
  end

  always_ff @(posedge sample_clk) begin
    operand_group   <= op_group;
    operand_left_i  <= left_i;
    operand_left_q  <= left_q;
    operand_right_i <= right_i;
    operand_right_q <= right_q;
  end

  // ---------------------------------------------------------------------------
  // Multiply stage
  // ---------------------------------------------------------------------------

  // A power operation squares both operands instead of crossing them.
  logic                 operand_power;
  logic signed [7:0]    factor_0;
  logic signed [7:0]    factor_1;
  logic signed [7:0]    factor_2;
  logic signed [7:0]    factor_3;
  logic signed [15:0]   product_0;
  logic signed [15:0]   product_1;
  logic signed [15:0]   product_2;
  logic signed [15:0]   product_3;
  logic                 product_valid;
  logic [2:0]           product_group;

  assign operand_power = operand_group == GROUP_P16;
  assign factor_0      = operand_power ? operand_left_i  : operand_right_i;
  assign factor_1      = operand_power ? operand_left_q  : operand_right_q;
  assign factor_2      = operand_power ? operand_right_i : operand_left_q;
  assign factor_3      = operand_power ? operand_right_q : operand_left_i;

  always_ff @(posedge sample_clk) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= operand_valid;
    end
  end

  always_ff @(posedge sample_clk) begin
    product_group <= operand_group;
    product_0     <= operand_left_i * factor_0;
    product_1     <= operand_left_q * factor_1;
    product_2     <= factor_2 * operand_right_i;
    product_3     <= factor_3 * operand_right_q;
  end

  // ---------------------------------------------------------------------------
  // Term stage
  // ---------------------------------------------------------------------------

  // Terms leaving a window are negated here, so the running sums only add.
  // Each term is one sum of inverted or plain products plus a constant,
  // which maps onto a single carry-save tree.
  logic                 product_subtract;
  logic                 product_power;
  logic [16:0]          flip_pair;
  logic [16:0]          keep_power;
  logic [16:0]          addend_0;
  logic [16:0]          addend_1;
  logic [16:0]          addend_2;
  logic [16:0]          addend_3;
  logic [16:0]          carry_in;
  logic signed [16:0]   term_i;
  logic signed [16:0]   term_q;
  logic                 term_valid;
  logic [2:0]           term_group;

  assign product_subtract = (product_group == GROUP_C16_SUB) | (product_group == GROUP_C64_SUB);
  assign product_power    = product_group == GROUP_P16;
  assign flip_pair        = {17{product_subtract}};
  assign keep_power       = {17{product_power}};
  assign addend_0         = 17'(product_0) ^ flip_pair;
  assign addend_1         = 17'(product_1) ^ flip_pair;
  assign addend_2         = ~17'(product_2) & keep_power;
  assign addend_3         = ~17'(product_3) & keep_power;
  assign carry_in         = {15'd0, product_subtract | product_power, 1'b0};

  always_ff @(posedge sample_clk) begin
    if (!rst_n) begin
      term_valid <= 1'b0;
    end else begin
      term_valid <= product_valid;
    end
  end

  always_ff @(posedge sample_clk) begin
    term_group <= product_group;
    term_i     <= signed'(addend_0 + addend_1 + addend_2 + addend_3 + carry_in);
    term_q     <= 17'(product_2) - 17'(product_3);
  end

  // ---------------------------------------------------------------------------
  // Running sums
  // ---------------------------------------------------------------------------

  // Modulo arithmetic keeps the sums exact, since every final value fits
  // even where an intermediate one would not. A term goes into one sum per
  // cycle, so one 26-bit adder per component serves all of them and each
  // sum loads on its own gate. The low bits of the wide sum are the sum of
  // the narrower register.
  logic signed [23:0]   c16_i;
  logic signed [23:0]   c16_q;
  logic signed [22:0]   p16;
  logic signed [25:0]   c64_i;
  logic signed [25:0]   c64_q;
  logic                 into_c16;
  logic                 into_p16;
  logic                 into_c64;
  logic [25:0]          base_i;
  logic [25:0]          base_q;
  logic [25:0]          sum_i;
  logic [25:0]          sum_q;
  logic                 c16_clk;
  logic                 p16_clk;
  logic                 c64_clk;

  assign into_c16 = term_valid & ((term_group == GROUP_C16_ADD) | (term_group == GROUP_C16_SUB));
  assign into_p16 = term_valid & (term_group == GROUP_P16);
  assign into_c64 = term_valid & ((term_group == GROUP_C64_ADD) | (term_group == GROUP_C64_SUB));

  assign base_i = into_c16 ? 26'(c16_i) : (into_p16 ? 26'(p16) : 26'(c64_i));
  assign base_q = into_c16 ? 26'(c16_q) : 26'(c64_q);
  assign sum_i  = base_i + 26'(term_i);
  assign sum_q  = base_q + 26'(term_q);

  // The gates also open in reset, because the sums reset synchronously
  opd_clock_gate u_cg_c16 (
    .clk         (clk),
    .enable      (into_c16 | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (c16_clk)
  );

  opd_clock_gate u_cg_p16 (
    .clk         (clk),
    .enable      (into_p16 | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (p16_clk)
  );

  opd_clock_gate u_cg_c64 (
    .clk         (clk),
    .enable      (into_c64 | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (c64_clk)
  );

  always_ff @(posedge c16_clk) begin
    if (!rst_n) begin
      c16_i <= '0;
      c16_q <= '0;
    end else begin
      c16_i <= sum_i[23:0];
      c16_q <= sum_q[23:0];
    end
  end

  always_ff @(posedge p16_clk) begin
    if (!rst_n) begin
      p16 <= '0;
    end else begin
      p16 <= sum_i[22:0];
    end
  end

  // c64.I starts at -128, which cancels the +128 that truncating the
  // samples to their top byte adds over 64 samples of four antennas
  always_ff @(posedge c64_clk) begin
    if (!rst_n) begin
      c64_i <= -PEDESTAL;
      c64_q <= '0;
    end else begin
      c64_i <= sum_i;
      c64_q <= sum_q;
    end
  end

  // ---------------------------------------------------------------------------
  // Evaluation
  // ---------------------------------------------------------------------------

  // The norms and comparisons below load on every sample clock. They settle
  // in the two cycles after the last term, and the state update reads them
  // from registers, so every enable in the update comes from a flop.
  logic [1:0]           eval_step;
  logic                 ops_drained;
  logic                 eval_last;
  logic [2:0]           state;
  logic [15:0]          stf_end;
  logic [26:0]          peak;
  logic [26:0]          stf_peak;
  logic [24:0]          a16;
  logic [26:0]          a64;
  logic [19:0]          step_i;
  logic [19:0]          step_q;
  logic [20:0]          change;
  logic [20:0]          change_prev;
  logic [19:0]          c64_prev_i;
  logic [19:0]          c64_prev_q;
  logic                 prev_clk;
  logic [15:0]          relative;
  logic [4:0]           power_exponent;
  logic [4:0]           power_exponent_q;
  logic [3:0]           power_fraction;
  logic [3:0]           power_fraction_q;
  logic                 correlated;
  logic                 powered;
  logic                 peak_rise;
  logic                 peak_fall;
  logic                 stf_rise;
  logic                 stf_fall;
  logic                 edge_seen;
  logic                 edge_open;
  logic                 flat_seen;
  logic                 wait_done;
  logic                 fallback_before;
  logic                 jobs_done;
  logic [2:0]           due_level;

  assign ops_drained = working & (op_index == OP_COUNT) & ~operand_valid & ~product_valid & ~term_valid;
  assign eval_last   = eval_step == 2'd2;
  assign sample_done = eval_last;

  always_ff @(posedge sample_clk) begin
    if (!rst_n || eval_last) begin
      eval_step <= 2'd0;
    end else if (ops_drained) begin
      eval_step <= eval_step + 2'd1;
    end
  end

  // RSSI exponent and fraction
  always_comb begin
    power_exponent = 5'd0;
    for (int b = 1; b < 23; b++) begin
      if (p16[b]) begin
        power_exponent = 5'(b);
      end
    end
  end

  assign power_fraction = 4'({p16, 4'd0} >> power_exponent);

  // Change of c64 over one sample, which fits 20 bits per component
  assign step_i = c64_i[19:0] - c64_prev_i;
  assign step_q = c64_q[19:0] - c64_prev_q;

  // L1 norms, with |x| taken as (x ^ sign) + sign
  always_ff @(posedge sample_clk) begin
    a16              <= 25'(c16_i ^ {24{c16_i[23]}}) + 25'(c16_q ^ {24{c16_q[23]}})
                        + 25'(c16_i[23]) + 25'(c16_q[23]);
    a64              <= 27'(c64_i ^ {26{c64_i[25]}}) + 27'(c64_q ^ {26{c64_q[25]}})
                        + 27'(c64_i[25]) + 27'(c64_q[25]);
    change           <= 21'(step_i ^ {20{step_i[19]}}) + 21'(step_q ^ {20{step_q[19]}})
                        + 21'(step_i[19]) + 21'(step_q[19]);
    relative         <= head_index - ((state == WAIT) ? stf_end : n_ref);
    power_exponent_q <= power_exponent;
    power_fraction_q <= power_fraction;
  end

  always_ff @(posedge sample_clk) begin
    correlated    <= {a16, 1'b0} > {3'd0, p16};
    powered       <= p16 >= {7'd0, min_power};
    peak_rise     <= a64 > peak;
    peak_fall     <= {a64, 1'b0} < {1'b0, peak};
    stf_rise      <= a64 > stf_peak;
    stf_fall      <= {a64, 1'b0} < {1'b0, stf_peak};
    edge_seen     <= 22'(change) + 22'(change_prev) > 22'(peak[26:6]);
    edge_open     <= $signed(relative) > -$signed(EDGE_GATE);
    flat_seen     <= change <= 21'(peak[26:7]);
    wait_done     <= relative >= WAIT_SAMPLES;
    fallback_before <= $signed(relative) > 16'sd0;
    jobs_done     <= relative >= JOBS_SAMPLES + 16'(hold_off);
    if (relative >= 16'd315) begin
      due_level <= 3'd5;
    end else if (relative >= 16'd235) begin
      due_level <= 3'd4;
    end else if (relative >= 16'd155) begin
      due_level <= 3'd3;
    end else if (relative >= 16'd75) begin
      due_level <= 3'd2;
    end else begin
      due_level <= 3'd1;
    end
  end

  // The gate also opens in reset, because c64 resets synchronously
  opd_clock_gate u_cg_prev (
    .clk         (clk),
    .enable      (eval_last | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (prev_clk)
  );

  always_ff @(posedge prev_clk) begin
    if (!rst_n) begin
      c64_prev_i  <= '0;
      c64_prev_q  <= '0;
      change_prev <= '0;
    end else begin
      c64_prev_i  <= c64_i[19:0];
      c64_prev_q  <= c64_q[19:0];
      change_prev <= change;
    end
  end

  // ---------------------------------------------------------------------------
  // Packet state
  // ---------------------------------------------------------------------------

  logic [7:0]           run;
  logic [7:0]           run_next;
  logic [4:0]           flat;
  logic                 armed;
  logic                 edge_start;
  logic [2:0]           due_count;
  logic                 coarse_start;
  logic                 stf_exit;
  logic                 wait_end;
  logic                 fine_start;
  logic                 peak_load;
  logic                 dip_load;
  logic                 n_ref_load;
  logic [5:0]           dip_lead;
  logic [5:0]           fall_lead;
  logic [5:0]           fallback_lead;
  logic                 stf_peak_load;
  logic                 fall_load;
  logic                 stf_peak_clk;
  logic                 fall_clk;
  logic [15:0]          n_ref_step;
  logic                 peak_clk;
  logic                 stf_end_clk;
  logic                 n_ref_clk;

  assign run_next     = run + 8'd1;
  assign coarse_start = eval_last & (state == IDLE) & correlated & powered & (run_next == DETECT_RUN);
  assign stf_exit     = eval_last & (state == STF) & ~correlated;
  assign wait_end     = eval_last & (state == WAIT) & wait_done;
  assign armed        = flat == FLAT_RUN;
  assign edge_start   = eval_last & (state == LTF) & armed & edge_seen & edge_open;
  assign fine_start   = edge_start | (eval_last & (state == LTF) & ~peak_rise & peak_fall);
  assign peak_load    = wait_end | (eval_last & (state == LTF) & peak_rise & ~edge_start);
  assign dip_load     = stf_exit | (eval_last & (state == WAIT) & ~wait_done & ~peak_rise);
  assign n_ref_load   = wait_end | edge_start | (fine_start & ~fallback_before);
  assign stf_peak_load = coarse_start | (eval_last & (state == STF) & stf_rise);
  assign fall_load    = stf_exit | (eval_last & (state == WAIT) & ~wait_done & stf_fall
                                    & (fall_lead == STF_LEAD)
                                    & (relative[6:0] < 7'(STF_LEAD - FALL_LEAD)));
  assign detection    = coarse_start;

  always_ff @(posedge sample_clk) begin
    if (!rst_n) begin
      state        <= IDLE;
      run          <= 8'd0;
      history_full <= 1'b0;
      flat         <= 5'd0;
    end else if (eval_last) begin
      if (head_index[15:7] != '0) begin
        history_full <= 1'b1;
      end
      case (state)
        IDLE: begin
          if (coarse_start) begin
            state <= STF;
            run   <= 8'd0;
          end else if (correlated && powered) begin
            run <= run_next;
          end else begin
            run <= 8'd0;
          end
        end
        STF: begin
          if (!correlated) begin
            state <= WAIT;
            run   <= 8'd0;
          end else if (run_next == MAX_RUN) begin
            state <= IDLE;
            run   <= 8'd0;
          end else begin
            run <= run_next;
          end
        end
        WAIT: begin
          if (wait_done) begin
            state <= LTF;
            flat  <= 5'd0;
          end
        end
        LTF: begin
          if (flat_seen && !armed) begin
            flat <= flat + 5'd1;
          end else if (!flat_seen && !armed) begin
            flat <= 5'd0;
          end
          if (fine_start) begin
            state <= JOBS;
            run   <= 8'd0;
          end else if (run_next == MAX_RUN) begin
            state <= IDLE;
            run   <= 8'd0;
          end else begin
            run <= run_next;
          end
        end
        default: begin
          if (jobs_done) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  opd_clock_gate u_cg_stf_end (
    .clk         (clk),
    .enable      (stf_exit),
    .test_enable (scan_en),
    .gated_clk   (stf_end_clk)
  );

  opd_clock_gate u_cg_n_ref (
    .clk         (clk),
    .enable      (n_ref_load),
    .test_enable (scan_en),
    .gated_clk   (n_ref_clk)
  );

  always_ff @(posedge stf_end_clk) begin
    stf_end <= head_index;
  end

  // n_ref takes the fallback at the end of WAIT and holds it through LTF,
  // so relative there counts from the fallback, and a half-maximum exit
  // after it leaves n_ref alone. An edge found at the first sample of L-SIG
  // puts n_ref one sample early.
  assign fallback_lead = (fall_lead < dip_lead) ? fall_lead : dip_lead;
  assign n_ref_step    = (state == WAIT) ? 16'(fallback_lead) : (edge_start ? -16'd1 : -16'd32);

  always_ff @(posedge n_ref_clk) begin
    n_ref <= head_index + n_ref_step;
  end

  always_ff @(posedge sample_clk) begin
    if (fine_start) begin
      due_count <= 3'd1;
    end else if (eval_last && state == JOBS) begin
      due_count <= due_level;
    end
  end

  // During WAIT, peak holds the least a64 since the L-STF exit, and
  // dip_lead the fallback min(stf_end + 151, dip + 97) less the last WAIT
  // sample, stf_end + 96. dip_lead shares the peak's clock, and its loads
  // after WAIT go unread.
  opd_clock_gate u_cg_peak (
    .clk         (clk),
    .enable      (peak_load | dip_load),
    .test_enable (scan_en),
    .gated_clk   (peak_clk)
  );

  always_ff @(posedge peak_clk) begin
    peak <= a64;
    if (state != WAIT) begin
      dip_lead <= DIP_LEAD;
    end else if (relative[6:0] < 7'(STF_LEAD - DIP_LEAD)) begin
      dip_lead <= relative[5:0] + DIP_LEAD;
    end else begin
      dip_lead <= STF_LEAD;
    end
  end

  // stf_peak holds the greatest a64 of the STF state. fall_lead is the
  // mark fall + 129 less stf_end + 96, where fall is the first WAIT sample
  // with 2*a64 < stf_peak. It starts at STF_LEAD and loads only where it
  // comes out lower, so it loads at most once, at the first crossing.
  opd_clock_gate u_cg_stf_peak (
    .clk         (clk),
    .enable      (stf_peak_load),
    .test_enable (scan_en),
    .gated_clk   (stf_peak_clk)
  );

  always_ff @(posedge stf_peak_clk) begin
    stf_peak <= coarse_start ? 27'd0 : a64;
  end

  opd_clock_gate u_cg_fall (
    .clk         (clk),
    .enable      (fall_load),
    .test_enable (scan_en),
    .gated_clk   (fall_clk)
  );

  always_ff @(posedge fall_clk) begin
    fall_lead <= (state == WAIT) ? relative[5:0] + FALL_LEAD : STF_LEAD;
  end

  // ---------------------------------------------------------------------------
  // RSSI
  // ---------------------------------------------------------------------------

  logic [1:0]           level_step;
  logic signed [8:0]    level;
  logic                 rssi_clk;

  always_comb begin
    case (power_fraction_q)
      4'd0, 4'd1:                       level_step = 2'd0;
      4'd2, 4'd3, 4'd4, 4'd5, 4'd6:     level_step = 2'd1;
      4'd7, 4'd8, 4'd9, 4'd10, 4'd11,
      4'd12:                            level_step = 2'd2;
      default:                          level_step = 2'd3;
    endcase
  end

  assign level = signed'({2'b00, 7'(3 * power_exponent_q) + 7'(level_step)}) + signed'({rssi_offset[7], rssi_offset});

  opd_clock_gate u_cg_rssi (
    .clk         (clk),
    .enable      (coarse_start),
    .test_enable (scan_en),
    .gated_clk   (rssi_clk)
  );

  always_ff @(posedge rssi_clk) begin
    rssi <= (level > 9'sd127) ? 8'sd127 : level[7:0];
  end

  // ---------------------------------------------------------------------------
  // CORDIC angle
  // ---------------------------------------------------------------------------

  // The angle is taken in the cycles after the state update, while the next
  // sample may already run, so c16 is read in the first cycle only. Each
  // iteration takes two cycles, shift then add, to keep the 28-bit adders
  // off the shifter's path.
  //
  // c64_lat is held in the CORDIC vector itself, already turned into the
  // right half plane. Every peak load falls in WAIT or LTF, after the coarse
  // angle is done and before the fine one starts, so a fine start only
  // clears the step. The dip loads of peak leave the vector alone.
  logic                 cordic_load;
  logic                 cordic_add;
  logic                 cordic_last;
  logic                 cordic_fine;
  logic                 cordic_busy;
  logic                 carrier_pending;
  logic                 step_pending;
  logic                 cordic_clk;
  logic                 vector_load;
  logic                 vector_clk;
  logic                 coarse_clk;
  logic [3:0]           cordic_step;
  logic signed [27:0]   cordic_x;
  logic signed [27:0]   cordic_y;
  logic [15:0]          cordic_angle;
  logic [15:0]          coarse_angle;
  logic signed [27:0]   source_x;
  logic signed [27:0]   source_y;
  logic signed [27:0]   shifted_x;
  logic signed [27:0]   shifted_y;
  logic                 rotate_down;
  logic [15:0]          table_angle;
  logic [15:0]          angle_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cordic_load <= 1'b0;
    end else begin
      cordic_load <= coarse_start | fine_start;
    end
  end

  always_ff @(posedge sample_clk) begin
    if (coarse_start || fine_start) begin
      cordic_fine <= fine_start;
    end
  end

  opd_clock_gate u_cg_cordic (
    .clk         (clk),
    .enable      (cordic_load | cordic_busy | carrier_pending | step_pending | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (cordic_clk)
  );

  assign vector_load = peak_load | (cordic_load & ~cordic_fine);
  assign source_x    = peak_load ? 28'(c64_i) : 28'(c16_i);
  assign source_y    = peak_load ? 28'(c64_q) : 28'(c16_q);
  assign cordic_last = cordic_busy & cordic_add & (cordic_step == 4'd15);
  assign angle_next  = rotate_down ? cordic_angle + table_angle : cordic_angle - table_angle;

  always_comb begin
    case (cordic_step)
      4'd0:    table_angle = 16'd8192;
      4'd1:    table_angle = 16'd4836;
      4'd2:    table_angle = 16'd2555;
      4'd3:    table_angle = 16'd1297;
      4'd4:    table_angle = 16'd651;
      4'd5:    table_angle = 16'd326;
      4'd6:    table_angle = 16'd163;
      4'd7:    table_angle = 16'd81;
      4'd8:    table_angle = 16'd41;
      4'd9:    table_angle = 16'd20;
      4'd10:   table_angle = 16'd10;
      4'd11:   table_angle = 16'd5;
      4'd12:   table_angle = 16'd3;
      4'd13:   table_angle = 16'd1;
      4'd14:   table_angle = 16'd1;
      default: table_angle = 16'd0;
    endcase
  end

  always_ff @(posedge cordic_clk) begin
    if (!rst_n) begin
      cordic_busy     <= 1'b0;
      carrier_pending <= 1'b0;
      step_pending    <= 1'b0;
    end else begin
      cordic_busy     <= cordic_load | (cordic_busy & ~cordic_last);
      carrier_pending <= cordic_last & cordic_fine;
      step_pending    <= carrier_pending;
    end
  end

  always_ff @(posedge cordic_clk) begin
    cordic_add  <= ~cordic_load & ~cordic_add;
    shifted_x   <= cordic_x >>> cordic_step;
    shifted_y   <= cordic_y >>> cordic_step;
    rotate_down <= ~cordic_y[27] & (cordic_y != '0);
    if (cordic_load) begin
      cordic_step <= 4'd0;
    end else if (cordic_add) begin
      cordic_step <= cordic_step + 4'd1;
    end
  end

  // The vector loads only on a load or an add, so it needs no hold
  // multiplexer
  opd_clock_gate u_cg_vector (
    .clk         (clk),
    .enable      (vector_load | (cordic_busy & cordic_add)),
    .test_enable (scan_en),
    .gated_clk   (vector_clk)
  );

  // Start with the vector turned into the right half plane, negating as
  // (v ^ sign) + sign
  always_ff @(posedge vector_clk) begin
    if (vector_load) begin
      cordic_x     <= (source_x ^ {28{source_x[27]}}) + 28'(source_x[27]);
      cordic_y     <= (source_y ^ {28{source_x[27]}}) + 28'(source_x[27]);
      cordic_angle <= {source_x[27], 15'd0};
    end else begin
      cordic_x     <= rotate_down ? cordic_x + shifted_y : cordic_x - shifted_y;
      cordic_y     <= rotate_down ? cordic_y - shifted_x : cordic_y + shifted_x;
      cordic_angle <= angle_next;
    end
  end

  opd_clock_gate u_cg_coarse (
    .clk         (clk),
    .enable      (cordic_last & ~cordic_fine),
    .test_enable (scan_en),
    .gated_clk   (coarse_clk)
  );

  always_ff @(posedge coarse_clk) begin
    coarse_angle <= angle_next;
  end

  // ---------------------------------------------------------------------------
  // Carrier step
  // ---------------------------------------------------------------------------

  // The fine correction is bits 19:6 of 16*t64 - 64*wc, which reduce to a
  // 14-bit difference, so no 20-bit intermediate is kept.
  logic [13:0]          fine_correction;
  logic [19:0]          phase_step;
  logic                 carrier_ready;
  logic                 carrier_clk;

  assign fine_correction = cordic_angle[15:2] - coarse_angle[13:0];

  // Both registers load in both cycles. Both angles hold after the last
  // iteration, so omega loads the same value twice, and phase_step is read
  // only once carrier_ready is set after the second load.
  opd_clock_gate u_cg_carrier (
    .clk         (clk),
    .enable      (carrier_pending | step_pending),
    .test_enable (scan_en),
    .gated_clk   (carrier_clk)
  );

  // Phase advance between job windows, 80*w
  always_ff @(posedge carrier_clk) begin
    omega      <= {{4{coarse_angle[15]}}, coarse_angle} + {{6{fine_correction[13]}}, fine_correction};
    phase_step <= {omega[13:0], 6'd0} + {omega[15:0], 4'd0};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      carrier_ready <= 1'b0;
      timing_valid  <= 1'b0;
    end else begin
      if (fine_start) begin
        carrier_ready <= 1'b0;
      end else if (step_pending) begin
        carrier_ready <= 1'b1;
      end
      timing_valid <= step_pending;
    end
  end

  // ---------------------------------------------------------------------------
  // Job posting
  // ---------------------------------------------------------------------------

  // Window starts are 80 samples apart, so address and start phase step by
  // 80 and 80*w from the L-LTF job at n_ref - 68. The first phase, -68*w, is
  // taken as ~(64*w) + ~(4*w) + 2 through the adder of the later steps.
  logic                 in_jobs;
  logic                 aborted;
  logic [2:0]           jobs_posted;
  logic                 post;
  logic                 first_job;
  logic [19:0]          phase_base;
  logic [19:0]          phase_increment;
  logic                 post_clk;

  assign in_jobs         = state == JOBS;
  assign post            = in_jobs & ~aborted & carrier_ready & (jobs_posted < due_count) & (~job_valid | job_accept);
  assign first_job       = jobs_posted == 3'd0;
  assign phase_base      = first_job ? ~{omega[13:0], 6'd0} : job_phase0;
  assign phase_increment = first_job ? ~{omega[17:0], 2'd0} : phase_step;
  assign job_omega       = omega;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_valid   <= 1'b0;
      jobs_posted <= 3'd0;
      aborted     <= 1'b0;
    end else begin
      if (post) begin
        job_valid <= 1'b1;
      end else if (job_accept) begin
        job_valid <= 1'b0;
      end
      if (!in_jobs) begin
        jobs_posted <= 3'd0;
        aborted     <= 1'b0;
      end else begin
        if (post) begin
          jobs_posted <= jobs_posted + 3'd1;
        end
        if (abort) begin
          aborted <= 1'b1;
        end
      end
    end
  end

  opd_clock_gate u_cg_post (
    .clk         (clk),
    .enable      (post),
    .test_enable (scan_en),
    .gated_clk   (post_clk)
  );

  always_ff @(posedge post_clk) begin
    job_kind   <= jobs_posted;
    job_addr   <= first_job ? n_ref[7:0] - LTF_START : job_addr + JOB_SPACING;
    job_phase0 <= phase_base + phase_increment + {18'd0, first_job, 1'b0};
  end

endmodule

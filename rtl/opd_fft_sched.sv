// =============================================================================
// opd_fft_sched.sv    FFT job queue and buffer read sequencing
// =============================================================================

module opd_fft_sched #(
  parameter int FFT_LANES = 2
) (
  input  logic                         clk,
  input  logic                         rst_n,

  input  logic [3:0]                   job_valid,
  input  logic [3:0][2:0]              job_kind,
  input  logic [3:0][7:0]              job_addr,
  input  logic [3:0][19:0]             job_phase0,
  input  logic [3:0][19:0]             job_omega,
  output logic [3:0]                   job_accept,

  output logic [3:0]                   fft_req,
  output logic [7:0]                   fft_addr,
  input  logic [3:0]                   fft_gnt,
  input  logic [3:0]                   fft_rvalid,
  input  logic [3:0][127:0]            rd_data,

  input  logic                         comb_ready,
  input  logic                         lane_busy,

  output logic                         lane_step,
  output logic                         lane_first,
  output logic [6:0]                   lane_tag,
  output logic [19:0]                  lane_phase0,
  output logic [19:0]                  lane_omega,
  output logic [FFT_LANES-1:0][31:0]   lane_sample
);

  // With two lanes a job takes two passes, antennas 0 and 1 then 2 and 3
  localparam bit SPLIT = FFT_LANES == 2;

  // ---------------------------------------------------------------------------
  // Pending jobs
  // ---------------------------------------------------------------------------

  // A job stays with its detector until its last word has been read, so the
  // detector's job registers are the pending entry of the subchannel.
  logic [3:0]           second_pass;
  logic [3:0]           last_pass_taken;
  logic [3:0]           selectable;
  logic [3:0]           signal_job;
  logic [3:0]           signal_second;
  logic [3:0]           signal_first;
  logic [3:0]           training_second;
  logic [3:0]           training_first;
  logic [3:0]           winners;
  logic [1:0]           chosen;
  logic                 any_selectable;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      selectable[s] = job_valid[s] & ~last_pass_taken[s] & ~job_accept[s];
      signal_job[s] = job_kind[s] != 3'd0;
    end
  end

  assign signal_second   = selectable & signal_job & second_pass;
  assign signal_first    = selectable & signal_job & ~second_pass;
  assign training_second = selectable & ~signal_job & second_pass;
  assign training_first  = selectable & ~signal_job & ~second_pass;
  assign any_selectable  = selectable != 4'd0;

  // Signal jobs first, a started job ahead of a new one, lowest subchannel
  // first among equals
  always_comb begin
    if (signal_second != 4'd0) begin
      winners = signal_second;
    end else if (signal_first != 4'd0) begin
      winners = signal_first;
    end else if (training_second != 4'd0) begin
      winners = training_second;
    end else begin
      winners = training_first;
    end
    chosen = 2'd0;
    for (int s = 3; s >= 0; s--) begin
      if (winners[s]) begin
        chosen = 2'(s);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Read sequencing
  // ---------------------------------------------------------------------------

  logic                 pass_active;
  logic [1:0]           pass_subchannel;
  logic                 pass_number;
  logic                 pass_last;
  logic [7:0]           pass_addr;
  logic [5:0]           read_count;
  logic                 granted;
  logic                 last_read;
  logic                 word_valid;
  logic [5:0]           frame_position;
  logic                 at_boundary;
  logic                 start_pass;
  logic                 drain;
  logic                 chosen_last;

  // The request drops while the combiner cannot take more words, but the
  // address holds, so the port sees the same read again afterwards.
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      fft_req[s] = pass_active & (pass_subchannel == 2'(s)) & comb_ready;
    end
  end

  assign fft_addr    = pass_addr;
  assign granted     = (fft_req & fft_gnt) != 4'd0;
  assign last_read   = granted & (read_count == 6'd63);
  assign word_valid  = fft_rvalid != 4'd0;
  assign chosen_last = ~SPLIT | second_pass[chosen];

  // A pass follows the previous one's last read directly. From idle it starts
  // on a frame boundary, or at once when the lanes are empty.
  assign at_boundary = ~pass_active & ~word_valid & ((frame_position == 6'd0) | ~lane_busy);
  assign start_pass  = any_selectable & (last_read | at_boundary);
  assign drain       = ~pass_active & ~word_valid & ~start_pass & lane_busy & comb_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_active     <= 1'b0;
      second_pass     <= 4'd0;
      last_pass_taken <= 4'd0;
    end else begin
      if (start_pass) begin
        pass_active <= 1'b1;
      end else if (last_read) begin
        pass_active <= 1'b0;
      end
      for (int s = 0; s < 4; s++) begin
        if (job_accept[s]) begin
          second_pass[s]     <= 1'b0;
          last_pass_taken[s] <= 1'b0;
        end else if (start_pass && chosen == 2'(s)) begin
          if (chosen_last) begin
            last_pass_taken[s] <= 1'b1;
          end else begin
            second_pass[s] <= 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start_pass) begin
      pass_subchannel <= chosen;
      pass_number     <= SPLIT & second_pass[chosen];
      pass_last       <= chosen_last;
      pass_addr       <= job_addr[chosen];
      read_count      <= 6'd0;
    end else if (granted) begin
      pass_addr       <= pass_addr + 8'd1;
      read_count      <= read_count + 6'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Words in flight
  // ---------------------------------------------------------------------------

  logic [1:0]           word_subchannel;
  logic                 word_first;
  logic                 word_last;
  logic                 word_pass;

  always_ff @(posedge clk) begin
    if (granted) begin
      word_subchannel <= pass_subchannel;
      word_first      <= read_count == 6'd0;
      word_last       <= pass_last & (read_count == 6'd63);
      word_pass       <= pass_number;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_accept <= 4'd0;
    end else begin
      for (int s = 0; s < 4; s++) begin
        job_accept[s] <= word_valid & word_last & (word_subchannel == 2'(s));
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Lane steps
  // ---------------------------------------------------------------------------

  logic                 step_next;
  logic                 first_next;
  logic [127:0]         word_data;
  logic [1:0]           antenna [FFT_LANES];

  assign word_data  = rd_data[word_subchannel];
  assign step_next  = word_valid | drain;
  assign first_next = word_valid ? word_first : (frame_position == 6'd0);

  always_comb begin
    for (int l = 0; l < FFT_LANES; l++) begin
      antenna[l] = SPLIT ? 2'(2 * word_pass + l) : 2'(l);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_step      <= 1'b0;
      lane_first     <= 1'b0;
      lane_tag       <= 7'd0;
      frame_position <= 6'd0;
    end else begin
      lane_step <= step_next;
      if (step_next) begin
        lane_first     <= first_next;
        lane_tag       <= word_valid ? {1'b1, word_subchannel, job_kind[word_subchannel], word_pass} : 7'd0;
        frame_position <= first_next ? 6'd1 : frame_position + 6'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (step_next) begin
      lane_phase0 <= word_valid ? job_phase0[word_subchannel] : 20'd0;
      lane_omega  <= word_valid ? job_omega[word_subchannel]  : 20'd0;
      for (int l = 0; l < FFT_LANES; l++) begin
        lane_sample[l] <= word_valid ? word_data[32*antenna[l] +: 32] : 32'd0;
      end
    end
  end

endmodule

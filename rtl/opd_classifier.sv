// =============================================================================
// opd_classifier.sv    Color table, OBSS-PD decision and hit counts
// =============================================================================

module opd_classifier (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             pkt_valid,
  input  logic [1:0]       pkt_sub,
  input  logic [2:0]       pkt_class,
  input  logic [1:0]       pkt_format,
  input  logic [5:0]       pkt_color,
  input  logic             pkt_ul,
  input  logic [7:0]       pkt_rssi,

  input  logic [5:0]       own_color,
  input  logic [7:0]       non_srg_level,

  input  logic             tbl_req,
  input  logic             tbl_write,
  input  logic [5:0]       tbl_color,
  input  logic [27:0]      tbl_wdata,
  output logic             tbl_grant,
  output logic             tbl_ack,
  output logic [27:0]      tbl_rdata,

  output logic             verdict_valid,
  output logic [1:0]       verdict_sub,
  output logic [6:0]       verdict_byte,
  output logic [3:0][20:0] last_info,
  output logic [63:0]      color_valid
);

  // ===========================================================================
  // Verdict classes and update states
  // ===========================================================================

  localparam logic [2:0] CLASS_LOOKUP        = 3'd0;
  localparam logic [2:0] CLASS_INTRA_BSS     = 3'd2;
  localparam logic [2:0] CLASS_SR_ALLOWED    = 3'd3;
  localparam logic [2:0] CLASS_SR_BLOCKED    = 3'd4;
  localparam logic [2:0] CLASS_UNKNOWN_COLOR = 3'd5;

  localparam logic [18:0] HIT_COUNT_MAX = 19'h7FFFF;

  typedef enum logic [2:0] {
    UPDATE_IDLE,
    UPDATE_CHECK,
    UPDATE_READ,
    UPDATE_DATA,
    UPDATE_WRITE
  } update_state_t;

  update_state_t state;

  // ===========================================================================
  // Packet register
  // ===========================================================================

  logic [1:0] packet_sub;
  logic [2:0] packet_class;
  logic [1:0] packet_format;
  logic [5:0] packet_color;
  logic       packet_ul;
  logic [7:0] packet_rssi;

  // The decoder delivers one packet per codeword, at least 24 cycles apart,
  // and an update takes at most six cycles, so a packet always finds the
  // sequence idle.
  logic packet_take;

  assign packet_take = pkt_valid && (state == UPDATE_IDLE);

  always_ff @(posedge clk) begin
    if (packet_take) begin
      packet_sub    <= pkt_sub;
      packet_class  <= pkt_class;
      packet_format <= pkt_format;
      packet_color  <= pkt_color;
      packet_ul     <= pkt_ul;
      packet_rssi   <= pkt_rssi;
    end
  end

  // ===========================================================================
  // Table port arbitration
  // ===========================================================================

  // Priority: update write-back, then a ring access, then the update read.
  // A ring access to the color of an update between its read and its
  // write-back waits, so the write-back never restores an older word.
  logic        ring_busy;
  logic        ring_collision;
  logic        ring_grant;
  logic        update_read;
  logic        update_write;
  logic [27:0] update_word;
  logic [27:0] update_wdata;

  logic        table_ce;
  logic        table_we;
  logic [5:0]  table_addr;
  logic [27:0] table_wdata;
  logic [27:0] table_rdata;

  assign ring_collision = (state == UPDATE_DATA) && (tbl_color == packet_color);
  assign update_write   = (state == UPDATE_WRITE);
  assign ring_grant     = tbl_req && !ring_busy && !update_write && !ring_collision;
  assign update_read    = (state == UPDATE_READ) && !ring_grant;

  assign table_ce    = ring_grant || update_read || update_write;
  assign table_we    = update_write || (ring_grant && tbl_write);
  assign table_addr  = ring_grant ? tbl_color : packet_color;
  assign table_wdata = ring_grant ? tbl_wdata : update_wdata;

  opd_sram_64x28 u_color_table (
    .clk   (clk),
    .ce    (table_ce),
    .we    (table_we),
    .addr  (table_addr),
    .wdata (table_wdata),
    .rdata (table_rdata)
  );

  // ===========================================================================
  // Ring access
  // ===========================================================================

  // The request stays high until the acknowledge, so no new grant is given
  // in the two cycles from the grant to the acknowledge.
  logic ring_data;

  assign ring_busy = ring_data || tbl_ack;
  assign tbl_grant = ring_grant;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_data <= 1'b0;
      tbl_ack   <= 1'b0;
    end else begin
      ring_data <= ring_grant;
      tbl_ack   <= ring_data;
    end
  end

  always_ff @(posedge clk) begin
    if (ring_data) begin
      tbl_rdata <= table_rdata;
    end
  end

  // ===========================================================================
  // Valid vector
  // ===========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      color_valid <= 64'd0;
    end else if (ring_grant && tbl_write) begin
      color_valid[tbl_color] <= 1'b1;
    end
  end

  // ===========================================================================
  // Update sequence
  // ===========================================================================

  logic intra_bss;
  logic needs_table;
  logic decide_now;

  assign intra_bss   = (packet_color == own_color);
  assign needs_table = (packet_class == CLASS_LOOKUP) && !intra_bss && color_valid[packet_color];
  assign decide_now  = (state == UPDATE_CHECK) && !needs_table;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= UPDATE_IDLE;
    end else begin
      case (state)
        UPDATE_IDLE: begin
          if (packet_take) begin
            state <= UPDATE_CHECK;
          end
        end
        UPDATE_CHECK: begin
          if (needs_table) begin
            state <= UPDATE_READ;
          end else begin
            state <= UPDATE_IDLE;
          end
        end
        UPDATE_READ: begin
          if (update_read) begin
            state <= UPDATE_DATA;
          end
        end
        UPDATE_DATA: begin
          state <= UPDATE_WRITE;
        end
        default: begin
          state <= UPDATE_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == UPDATE_DATA) begin
      update_word <= table_rdata;
    end
  end

  // ===========================================================================
  // Decision and hit count
  // ===========================================================================

  logic              word_srg;
  logic signed [7:0] level;
  logic signed [7:0] rssi;
  logic              below_level;
  logic [18:0]       hit_count;
  logic [18:0]       hit_count_next;

  assign word_srg       = update_word[8];
  assign level          = word_srg ? update_word[7:0] : non_srg_level;
  assign rssi           = packet_rssi;
  assign below_level    = rssi < level;
  assign hit_count      = update_word[27:9];
  assign hit_count_next = (hit_count == HIT_COUNT_MAX) ? hit_count : hit_count + 19'd1;
  assign update_wdata   = {hit_count_next, update_word[8:0]};

  logic [2:0] decided_class;
  logic       decided_srg;
  logic       decided_ul;
  logic [5:0] decided_color;

  always_comb begin
    decided_class = packet_class;
    decided_srg   = 1'b0;
    decided_ul    = 1'b0;
    decided_color = 6'd0;
    if (update_write) begin
      decided_class = below_level ? CLASS_SR_ALLOWED : CLASS_SR_BLOCKED;
      decided_srg   = word_srg;
      decided_ul    = packet_ul;
      decided_color = packet_color;
    end else if (packet_class == CLASS_LOOKUP) begin
      decided_class = intra_bss ? CLASS_INTRA_BSS : CLASS_UNKNOWN_COLOR;
      decided_ul    = packet_ul;
      decided_color = packet_color;
    end
  end

  // ===========================================================================
  // Verdict and LAST_INFO
  // ===========================================================================

  logic verdict_now;

  assign verdict_now = decide_now || update_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      verdict_valid <= 1'b0;
    end else begin
      verdict_valid <= verdict_now;
    end
  end

  always_ff @(posedge clk) begin
    if (verdict_now) begin
      verdict_sub  <= packet_sub;
      verdict_byte <= {decided_class, packet_format, decided_srg, decided_ul};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_info <= '0;
    end else if (verdict_now) begin
      last_info[packet_sub] <= {decided_srg, decided_ul, decided_class, packet_format, decided_color, packet_rssi};
    end
  end

endmodule

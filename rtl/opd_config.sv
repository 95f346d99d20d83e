// =============================================================================
// opd_config.sv    Registers, table requests and ring handshake
// =============================================================================

module opd_config (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             ring_req_toggle,
  input  logic             ring_reset_active_n,
  input  logic [1:0]       ring_cmd,
  input  logic [7:0]       ring_addr,
  input  logic [31:0]      ring_wdata,
  output logic             main_ack_toggle,
  output logic             main_ack_ok,
  output logic [31:0]      main_rdata,

  output logic [5:0]       own_color,
  output logic [1:0]       segment,
  output logic             ownership,
  output logic [7:0]       non_srg_level,
  output logic [7:0]       rssi_offset,
  output logic [15:0]      min_power,
  output logic [11:0]      hold_off,

  input  logic [3:0]       overrun,
  input  logic [3:0][20:0] last_info,
  input  logic [3:0][15:0] n_ref,
  input  logic [3:0][19:0] omega,
  input  logic [3:0]       timing_valid,
  input  logic [3:0][19:0] extra_soft1,
  input  logic [3:0][19:0] extra_soft2,
  input  logic [63:0]      color_valid,

  output logic             tbl_req,
  output logic             tbl_write,
  output logic [5:0]       tbl_color,
  output logic [27:0]      tbl_wdata,
  input  logic             tbl_grant,
  input  logic             tbl_ack,
  input  logic [27:0]      tbl_rdata
);

  // ===========================================================================
  // Addresses and reset values
  // ===========================================================================

  localparam logic [7:0]  ADDR_ID           = 8'h00;
  localparam logic [7:0]  ADDR_OWN          = 8'h01;
  localparam logic [7:0]  ADDR_LEVELS       = 8'h02;
  localparam logic [7:0]  ADDR_DETECT       = 8'h03;
  localparam logic [7:0]  ADDR_STATUS       = 8'h04;
  localparam logic [7:0]  ADDR_VALID_LO     = 8'h05;
  localparam logic [7:0]  ADDR_VALID_HI     = 8'h06;

  // Per-subchannel registers, by address bits 7:2
  localparam logic [5:0]  PAGE_LAST_INFO    = 6'h04;
  localparam logic [5:0]  PAGE_TIMING       = 6'h05;
  localparam logic [5:0]  PAGE_CFO          = 6'h06;
  localparam logic [5:0]  PAGE_EXTRA_SOFT1  = 6'h07;
  localparam logic [5:0]  PAGE_EXTRA_SOFT2  = 6'h08;

  localparam logic [31:0] ID_VALUE          = 32'h4F50_4401;
  localparam logic [7:0]  NON_SRG_RESET     = 8'hAE;
  localparam logic [7:0]  RSSI_OFFSET_RESET = 8'h9C;
  localparam logic [15:0] MIN_POWER_RESET   = 16'h0040;
  localparam logic [11:0] HOLD_OFF_RESET    = 12'h140;

  localparam logic [1:0]  CMD_READ          = 2'd0;
  localparam logic [1:0]  CMD_WRITE         = 2'd1;

  // ===========================================================================
  // Ring handshake
  // ===========================================================================

  logic request_sync;
  logic ring_alive;
  logic ring_alive_late;
  logic ring_quiet;
  logic request_seen;
  logic table_busy;
  logic request_new;
  logic register_read;
  logic register_write;
  logic table_start;
  logic table_done;

  opd_sync u_sync_request (
    .clk (clk),
    .d   (ring_req_toggle),
    .q   (request_sync)
  );

  opd_sync u_sync_ring_reset (
    .clk (clk),
    .d   (ring_reset_active_n),
    .q   (ring_alive)
  );

  // The ring node makes its last copy of ack into req on the same ring edge
  // that releases its reset, and that req change may resolve here one cycle
  // after the release. Copying one cycle longer keeps it from looking like a
  // request.
  always_ff @(posedge clk) begin
    ring_alive_late <= ring_alive;
  end

  assign ring_quiet     = !ring_alive || !ring_alive_late;
  assign request_new    = !table_busy && !ring_quiet && (request_sync != request_seen);
  assign register_read  = request_new && (ring_cmd == CMD_READ);
  assign register_write = request_new && (ring_cmd == CMD_WRITE);
  assign table_start    = request_new && ring_cmd[1];
  assign table_done     = table_busy && tbl_ack;

  // A table write counts as executed from the cycle the classifier grants
  // it, because the SRAM takes the word at the end of that cycle even when
  // the reset arrives on the same edge.
  logic table_granted;

  always_ff @(posedge clk) begin
    if (!rst_n || !table_busy) begin
      table_granted <= 1'b0;
    end else if (tbl_grant) begin
      table_granted <= 1'b1;
    end
  end

  // In reset, and while the ring is in reset, the edge detector and ack
  // follow req, so no edge is left over when either reset ends. A request
  // acknowledged here is reported as executed only if it was, and one
  // already acknowledged keeps its status while its ack crosses.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_seen    <= request_sync;
      main_ack_toggle <= request_sync;
      if (table_busy) begin
        main_ack_ok <= tbl_write && (table_granted || tbl_grant);
      end else if (request_sync != main_ack_toggle) begin
        main_ack_ok <= 1'b0;
      end
      table_busy      <= 1'b0;
      tbl_req         <= 1'b0;
    end else if (table_busy) begin
      if (tbl_ack) begin
        table_busy      <= 1'b0;
        tbl_req         <= 1'b0;
        main_ack_toggle <= request_seen;
        main_ack_ok     <= 1'b1;
      end
    end else if (ring_quiet) begin
      request_seen    <= request_sync;
      main_ack_toggle <= request_sync;
    end else if (request_new) begin
      request_seen <= request_sync;
      if (table_start) begin
        table_busy <= 1'b1;
        tbl_req    <= 1'b1;
      end else begin
        main_ack_toggle <= request_sync;
        main_ack_ok     <= 1'b1;
      end
    end
  end

  // Table command fields are copied, because the ring node may clear its
  // command registers in a ring reset while the table access still waits.
  always_ff @(posedge clk) begin
    if (table_start) begin
      tbl_write <= ring_cmd[0];
      tbl_color <= ring_addr[5:0];
      tbl_wdata <= ring_wdata[27:0];
    end
  end

  // ===========================================================================
  // Read-write registers
  // ===========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      own_color     <= 6'd0;
      segment       <= 2'd0;
      ownership     <= 1'b0;
      non_srg_level <= NON_SRG_RESET;
      rssi_offset   <= RSSI_OFFSET_RESET;
      min_power     <= MIN_POWER_RESET;
      hold_off      <= HOLD_OFF_RESET;
    end else if (register_write) begin
      case (ring_addr)
        ADDR_OWN: begin
          own_color <= ring_wdata[5:0];
          segment   <= ring_wdata[9:8];
          ownership <= ring_wdata[16];
        end
        ADDR_LEVELS: begin
          non_srg_level <= ring_wdata[7:0];
          rssi_offset   <= ring_wdata[15:8];
        end
        ADDR_DETECT: begin
          min_power <= ring_wdata[15:0];
          hold_off  <= ring_wdata[27:16];
        end
        default: begin
        end
      endcase
    end
  end

  // ===========================================================================
  // Status, timing and carrier offset
  // ===========================================================================

  // An overrun in the cycle of a write of 1 keeps its bit set
  logic [3:0] status;
  logic [3:0] status_clear;

  assign status_clear = (register_write && (ring_addr == ADDR_STATUS)) ? ring_wdata[3:0] : 4'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status <= 4'd0;
    end else begin
      status <= overrun | (status & ~status_clear);
    end
  end

  logic [3:0][15:0] timing;
  logic [3:0][19:0] cfo;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      timing <= '0;
      cfo    <= '0;
    end else begin
      for (int sub = 0; sub < 4; sub++) begin
        if (timing_valid[sub]) begin
          timing[sub] <= n_ref[sub];
          cfo[sub]    <= omega[sub];
        end
      end
    end
  end

  // ===========================================================================
  // Read-back
  // ===========================================================================

  logic [31:0] read_value;
  logic [5:0]  read_page;
  logic [1:0]  read_sub;

  assign read_page = ring_addr[7:2];
  assign read_sub  = ring_addr[1:0];

  always_comb begin
    read_value = 32'd0;
    case (ring_addr)
      ADDR_ID:       read_value = ID_VALUE;
      ADDR_OWN:      read_value = {15'd0, ownership, 6'd0, segment, 2'd0, own_color};
      ADDR_LEVELS:   read_value = {16'd0, rssi_offset, non_srg_level};
      ADDR_DETECT:   read_value = {4'd0, hold_off, min_power};
      ADDR_STATUS:   read_value = {28'd0, status};
      ADDR_VALID_LO: read_value = color_valid[31:0];
      ADDR_VALID_HI: read_value = color_valid[63:32];
      default: begin
        case (read_page)
          PAGE_LAST_INFO:   read_value = {11'd0, last_info[read_sub]};
          PAGE_TIMING:      read_value = {16'd0, timing[read_sub]};
          PAGE_CFO:         read_value = {12'd0, cfo[read_sub]};
          PAGE_EXTRA_SOFT1: read_value = {12'd0, extra_soft1[read_sub]};
          PAGE_EXTRA_SOFT2: read_value = {12'd0, extra_soft2[read_sub]};
          default:          read_value = 32'd0;
        endcase
      end
    endcase
  end

  // Held until the next request, while the ring node waits for ack
  always_ff @(posedge clk) begin
    if (register_read) begin
      main_rdata <= read_value;
    end else if (table_done && !tbl_write) begin
      main_rdata <= {4'd0, tbl_rdata};
    end
  end

endmodule

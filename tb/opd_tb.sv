// =============================================================================
// opd_tb.sv    Self-checking top-level testbench
// =============================================================================

module opd_tb;

  // ===========================================================================
  // Limits and register map
  // ===========================================================================

  localparam int MAX_BEATS   = 1 << 18;
  localparam int MAX_RING    = 4096;
  localparam int MAX_GROUPS  = 64;
  localparam int MAX_EVENTS  = 256;
  localparam int MAX_RECORDS = 2048;
  localparam int MAX_FRAMES  = 1 << 14;
  localparam int MAX_DETECTS = 4096;

  localparam int VERDICT_LIMIT = 800;
  localparam int CLEAR_LIMIT   = 48;
  localparam int RING_LATENCY  = 15;
  localparam int RING_GAP      = 16;

  localparam logic [7:0] REG_ID        = 8'h00;
  localparam logic [7:0] REG_OWN       = 8'h01;
  localparam logic [7:0] REG_LEVELS    = 8'h02;
  localparam logic [7:0] REG_DETECT    = 8'h03;
  localparam logic [7:0] REG_STATUS    = 8'h04;
  localparam logic [7:0] REG_VALID_LO  = 8'h05;
  localparam logic [7:0] REG_VALID_HI  = 8'h06;
  localparam logic [7:0] REG_LAST_INFO = 8'h10;
  localparam logic [7:0] REG_TIMING    = 8'h14;
  localparam logic [7:0] REG_CFO       = 8'h18;
  localparam logic [7:0] REG_EXTRA1    = 8'h1C;
  localparam logic [7:0] REG_EXTRA2    = 8'h20;

  localparam logic [31:0] ID_VALUE     = 32'h4F50_4401;
  localparam logic [31:0] LEVELS_RESET = 32'h0000_9CAE;
  localparam logic [31:0] DETECT_RESET = 32'h0140_0040;

  localparam logic [1:0] CMD_REG_READ    = 2'd0;
  localparam logic [1:0] CMD_REG_WRITE   = 2'd1;
  localparam logic [1:0] CMD_TABLE_READ  = 2'd2;
  localparam logic [1:0] CMD_TABLE_WRITE = 2'd3;

  localparam logic [2:0] CLASS_INTRA      = 3'd2;
  localparam logic [2:0] CLASS_SR_ALLOWED = 3'd3;
  localparam logic [2:0] CLASS_SR_BLOCKED = 3'd4;
  localparam logic [2:0] CLASS_UNKNOWN    = 3'd5;

  localparam logic [47:0] GROUP_SEPARATOR = 48'hFEFE_FEFE_FEFE;

  // Purpose of a ring frame, which decides how its reply is checked
  localparam logic [1:0] USE_PLAIN   = 2'd0;
  localparam logic [1:0] USE_VERDICT = 2'd1;
  localparam logic [1:0] USE_CAPTURE = 2'd2;

  localparam logic [2:0] FRAME_PENDING = 3'd0;
  localparam logic [2:0] FRAME_DONE    = 3'd1;
  localparam logic [2:0] FRAME_NACK    = 3'd2;
  localparam logic [2:0] FRAME_PASSED  = 3'd3;
  localparam logic [2:0] FRAME_LOST    = 3'd4;

  typedef struct packed {
    logic [7:0]  hop;
    logic [7:0]  control;
    logic [7:0]  address;
    logic [31:0] data;
    logic [1:0]  purpose;
    logic [31:0] expect_data;
    logic [31:0] expect_mask;
    logic [1:0]  subchannel;
    logic [31:0] serial;
    logic [31:0] id;
    logic [31:0] in_ring;
    logic [31:0] in_clk;
  } frame_t;

  // Merge state of one cycle, with the other outcome (b) while an OWN write is open
  typedef struct packed {
    logic       open;
    logic       on_a;
    logic [1:0] segment_a;
    logic       on_b;
    logic [1:0] segment_b;
  } merge_t;

  // ===========================================================================
  // Ports and design
  // ===========================================================================

  logic         clk           = 1'b0;
  logic         ring_clk      = 1'b0;
  logic         rst_n         = 1'b0;
  logic         ring_rst_n    = 1'b0;
  logic [127:0] s_axis_tdata  = '0;
  logic [1:0]   s_axis_tuser  = '0;
  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tready;
  logic [127:0] casc_in       = '0;
  logic [127:0] casc_out;
  logic [7:0]   ring_in_data  = '0;
  logic         ring_in_valid = 1'b0;
  logic [7:0]   ring_out_data;
  logic         ring_out_valid;
  logic         scan_en       = 1'b0;
  logic [7:0]   scan_in       = '0;
  logic [7:0]   scan_out;

  skagway_opd dut (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (rst_n),
    .ring_rst_n     (ring_rst_n),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tuser   (s_axis_tuser),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (s_axis_tready),
    .casc_in        (casc_in),
    .casc_out       (casc_out),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ===========================================================================
  // Clocks
  // ===========================================================================

  localparam real RING_PHASE_NS = 3.217;

  real period_ns     = 0.941;
  real clk_period_ps = 941.0;
  real clk_low_ps    = 471.0;

  // Rises of clk left out while the clock is held low
  int  clk_skip      = 0;
  bit  clock_held    = 1'b0;

  initial begin : clock_main
    int  period_ps;
    real high_ns;
    real low_ns;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps     = int'(period_ns * 1000.0);
    clk_period_ps = real'(period_ps);
    clk_low_ps    = real'(period_ps - period_ps / 2);
    high_ns       = (period_ps / 2) / 1000.0;
    low_ns        = clk_low_ps / 1000.0;
    forever begin
      #(low_ns);
      if (clk_skip > 0) begin
        clk_skip--;
        #(high_ns);
      end else begin
        clk = 1'b1;
        #(high_ns);
        clk = 1'b0;
      end
    end
  end

  // An odd start phase walks the ring edges through every phase of clk
  initial begin : clock_ring
    #(RING_PHASE_NS);
    forever begin
      ring_clk = 1'b1;
      #5.0;
      ring_clk = 1'b0;
      #5.0;
    end
  end

  int clk_count  = 0;
  int ring_count = 0;

  always @(posedge clk)      clk_count  <= clk_count + 1;
  always @(posedge ring_clk) ring_count <= ring_count + 1;

  // ===========================================================================
  // Pass, failure and watchdog
  // ===========================================================================

  bit    failed    = 1'b0;
  string test_name = "workload";

  function automatic void fail(string reason);
    if (!failed)
      $display("BENCH FAIL %s: %s", test_name, reason);
    failed = 1'b1;
    $finish;
  endfunction

  real watchdog_ns = 2.0e5;

  initial begin : watchdog
    forever begin
      #1000.0;
      if ($realtime > watchdog_ns)
        fail($sformatf("watchdog at %0.0f ns", $realtime));
    end
  end

  // ===========================================================================
  // Case files
  // ===========================================================================

  logic [163:0] beat_mem   [MAX_BEATS];
  logic [47:0]  ring_mem   [MAX_RING];
  logic [63:0]  event_mem  [MAX_EVENTS];
  logic [31:0]  expect_mem [MAX_RECORDS * 6 + 1];
  logic [31:0]  table_mem  [65];
  logic [39:0]  detect_mem [MAX_DETECTS];
  logic [39:0]  sent_mem   [MAX_RECORDS + 1];

  // Kept beats whose sample completes a detection
  bit           detect_beat [MAX_BEATS];
  int           detect_total = 0;

  int beat_total   = 0;
  int event_total  = 0;
  int record_total = 0;
  int group_total  = 0;
  int group_first [MAX_GROUPS];
  int group_size  [MAX_GROUPS];
  bit table_given  = 1'b0;

  // Records of each subchannel in verdict order
  int record_of    [4][MAX_RECORDS];
  int record_count [4];
  int record_next  [4];

  // Packets as sent, in order on each subchannel, when the case lists them
  bit sent_given = 1'b0;
  int sent_of    [4][MAX_RECORDS];
  int sent_count [4];
  int sent_next  [4];

  function automatic bit file_exists(string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  function automatic string case_path(string name, string kind);
    return {"tests/cases/", name, ".", kind, ".hex"};
  endfunction

  function automatic int beat_cycle(int index);
    return int'(beat_mem[index][163:132]);
  endfunction

  function automatic int event_cycle(int index);
    return int'(event_mem[index][63:32]);
  endfunction

  function automatic logic [31:0] record_word(int record, int word);
    return expect_mem[record * 6 + word];
  endfunction

  function automatic int sent_cycle(int line);
    return int'(sent_mem[line][39:8]);
  endfunction

  // Keeps the beats and records of the subchannels in keep_mask
  task automatic load_case(string name, logic [3:0] keep_mask);
    int kept;
    int first;
    foreach (record_count[j]) begin
      record_count[j] = 0;
      record_next[j]  = 0;
    end
    foreach (group_size[g]) begin
      group_first[g] = 0;
      group_size[g]  = 0;
    end

    foreach (expect_mem[i])
      expect_mem[i] = '1;
    foreach (table_mem[i])
      table_mem[i] = '1;

    if (!file_exists(case_path(name, "beats")) || !file_exists(case_path(name, "ring")) ||
        !file_exists(case_path(name, "events")) || !file_exists(case_path(name, "expect")) ||
        !file_exists(case_path(name, "detect")))
      fail($sformatf("case %s is missing from tests/cases", name));

    // Beats
    $readmemh(case_path(name, "beats"), beat_mem);
    beat_total = -1;
    kept       = 0;
    for (int i = 0; i < MAX_BEATS; i++) begin
      if (&beat_mem[i]) begin
        beat_total = kept;
        break;
      end
      if (keep_mask[beat_mem[i][129:128]]) begin
        if (kept > 0 && beat_cycle(kept - 1) >= beat_cycle(i))
          fail($sformatf("%s beats not in ascending cycle order at line %0d", name, i + 1));
        beat_mem[kept] = beat_mem[i];
        kept++;
      end
    end
    if (beat_total < 0)
      fail($sformatf("%s beats: no sentinel within %0d lines", name, MAX_BEATS));

    // Ring groups
    $readmemh(case_path(name, "ring"), ring_mem);
    group_total = 1;
    first       = 0;
    for (int i = 0; i < MAX_RING; i++) begin
      if (&ring_mem[i]) begin
        group_size[group_total - 1] = i - first;
        break;
      end
      if (i == MAX_RING - 1)
        fail($sformatf("%s ring: no sentinel", name));
      if (ring_mem[i] == GROUP_SEPARATOR) begin
        group_size[group_total - 1] = i - first;
        first = i + 1;
        group_first[group_total] = first;
        group_total++;
        if (group_total > MAX_GROUPS)
          fail($sformatf("%s ring: more than %0d groups", name, MAX_GROUPS));
      end
    end

    // Events
    $readmemh(case_path(name, "events"), event_mem);
    event_total = -1;
    for (int i = 0; i < MAX_EVENTS; i++)
      if (&event_mem[i]) begin
        event_total = i;
        break;
      end
    if (event_total < 0)
      fail($sformatf("%s events: no sentinel", name));
    for (int i = 1; i < event_total; i++)
      if (event_cycle(i) < event_cycle(i - 1))
        fail($sformatf("%s events not in cycle order", name));

    // Expected verdicts
    $readmemh(case_path(name, "expect"), expect_mem);
    record_total = -1;
    for (int r = 0; r < MAX_RECORDS; r++) begin
      if (record_word(r, 0) == 32'hFFFF_FFFF) begin
        record_total = r;
        break;
      end
      if (record_word(r, 0)[31:26] != 0 || record_word(r, 0)[23])
        fail($sformatf("%s expect: malformed record %0d", name, r));
      if (keep_mask[record_word(r, 0)[25:24]]) begin
        int j;
        j = int'(record_word(r, 0)[25:24]);
        record_of[j][record_count[j]] = r;
        record_count[j]++;
      end
    end
    if (record_total < 0)
      fail($sformatf("%s expect: no sentinel", name));

    // Detections, each tied to the kept beat that completes it
    foreach (detect_mem[i])
      detect_mem[i] = '1;
    foreach (detect_beat[i])
      detect_beat[i] = 1'b0;
    $readmemh(case_path(name, "detect"), detect_mem);
    detect_total = -1;
    first        = 0;
    for (int d = 0; d < MAX_DETECTS; d++) begin
      int cycle;
      int j;
      if (&detect_mem[d]) begin
        detect_total = d;
        break;
      end
      cycle = int'(detect_mem[d][39:8]);
      j     = int'(detect_mem[d][1:0]);
      if (detect_mem[d][7:2] != 0)
        fail($sformatf("%s detect: malformed line %0d", name, d + 1));
      if (d > 0 && int'(detect_mem[d - 1][39:8]) > cycle)
        fail($sformatf("%s detect: line %0d out of time order", name, d + 1));
      if (keep_mask[j]) begin
        while (first < beat_total && beat_cycle(first) < cycle)
          first++;
        if (first >= beat_total || beat_cycle(first) != cycle || beat_mem[first][129:128] != 2'(j))
          fail($sformatf("%s detect: line %0d names no beat of subchannel %0d at cycle %0d",
                         name, d + 1, j, cycle));
        detect_beat[first] = 1'b1;
      end
    end
    if (detect_total < 0)
      fail($sformatf("%s detect: no sentinel", name));

    // Packets as sent, when the case gives them
    foreach (sent_count[j]) begin
      sent_count[j] = 0;
      sent_next[j]  = 0;
    end
    sent_given = file_exists(case_path(name, "sent"));
    if (sent_given) begin
      int total;
      foreach (sent_mem[i])
        sent_mem[i] = '1;
      $readmemh(case_path(name, "sent"), sent_mem);
      total = -1;
      for (int i = 0; i <= MAX_RECORDS; i++) begin
        int j;
        if (&sent_mem[i]) begin
          total = i;
          break;
        end
        j = int'(sent_mem[i][1:0]);
        if (sent_mem[i][7] || sent_mem[i][6:4] == 0)
          fail($sformatf("%s sent: malformed line %0d", name, i + 1));
        if (keep_mask[j]) begin
          sent_of[j][sent_count[j]] = i;
          sent_count[j]++;
        end
      end
      if (total < 0)
        fail($sformatf("%s sent: no sentinel", name));
    end

    // Final color table, when the case gives one
    table_given = file_exists(case_path(name, "table"));
    if (table_given) begin
      $readmemh(case_path(name, "table"), table_mem);
      if (table_mem[64] != 32'hFFFF_FFFF)
        fail($sformatf("%s table: no sentinel after 64 lines", name));
    end
  endtask

  // ===========================================================================
  // Expected state of the design
  // ===========================================================================

  // Configuration registers 1 to 4 (OWN, LEVELS, DETECT, STATUS), with a
  // second allowed value while a write's fate is unknown (lost to a reset)
  logic [31:0] config_value  [1:4];
  logic [31:0] config_alt    [1:4];
  bit          config_alt_on [1:4];
  logic [31:0] config_mask   [1:4] = '{32'h0001_033F, 32'h0000_FFFF, 32'h0FFF_FFFF, 32'h0000_000F};

  // An OWN write between its first byte and its reply
  bit          own_open    = 1'b0;
  logic [31:0] own_pending = '0;

  logic [27:0] table_word    [64];
  bit          table_known   [64];
  logic [27:0] table_alt     [64];
  bit          table_alt_on  [64];
  bit          table_open    [64];
  logic [27:0] table_pending [64];
  logic [63:0] valid_bits    = '0;
  logic [63:0] valid_unsure  = '0;

  // LAST_INFO, then TIMING, CFO, EXTRA_SOFT1 and EXTRA_SOFT2, which hold until
  // the next packet's timing is found
  logic [31:0] last_info         [4];
  logic [31:0] info_value        [4][4];
  bit          info_known        [4][4];
  int          samples_in_window [4];

  logic [7:0]  verdict_byte   [4];
  logic [6:0]  verdict_last   [4];
  int          verdict_serial [4];
  int          verdict_cycle  [4];
  int          merge_since    [4];

  // A detection whose clear is still due on casc_out, -1 when none
  int          clear_due      [4];
  int          clear_from     [4];
  int          clears_seen      = 0;
  int          clear_delay_max  = -1;
  int          quiet_detections = 0;
  int          repeats_seen     = 0;

  // Figures
  int  latency_max         = -1;
  int  deadline_misses     = 0;
  int  deadline_shown [4]  = '{default: -1};
  int  latency_count       = 0;
  int  case_latency_max    = -1;
  int  cascade_latency_max = -1;
  int  beats_accepted [4];
  real beats_first_ns [4];
  real beats_last_ns  [4];
  real traffic_first_ns = -1.0;
  real traffic_last_ns  = -1.0;

  // Expected classes come from the bench's own table, not the case file
  bit derive_classes = 1'b0;
  int unknown_seen   = 0;

  function automatic void clear_main_state();
    config_value[1]  = '0;
    config_value[2]  = LEVELS_RESET;
    config_value[3]  = DETECT_RESET;
    config_value[4]  = '0;
    config_alt_on    = '{default: 1'b0};
    valid_bits       = '0;
    valid_unsure     = '0;
    foreach (table_alt_on[c])
      table_alt_on[c] = 1'b0;
    foreach (last_info[j]) begin
      last_info[j]         = '0;
      info_value[j]        = '{default: '0};
      info_known[j]        = '{default: 1'b1};
      samples_in_window[j] = 0;
    end
  endfunction

  initial begin
    clear_main_state();
    foreach (table_word[c]) begin
      table_word[c]    = '0;
      table_known[c]   = 1'b0;
      table_alt[c]     = '0;
      table_open[c]    = 1'b0;
      table_pending[c] = '0;
    end
    foreach (verdict_serial[j]) begin
      verdict_byte[j]   = '0;
      verdict_last[j]   = '0;
      clear_due[j]      = -1;
      clear_from[j]     = -1;
      merge_since[j]    = -1;
      verdict_serial[j] = 0;
      verdict_cycle[j]  = 0;
      beats_accepted[j] = 0;
      beats_first_ns[j] = 0.0;
      beats_last_ns[j]  = 0.0;
    end
  end

  function automatic logic [31:0] info_word(logic [6:0] verdict, logic [7:0] rssi, logic [7:0] color);
    return {11'd0, verdict[1], verdict[0], verdict[6:4], verdict[3:2], color[5:0], rssi};
  endfunction

  // Class of a packet with a passing signal field, Table 3 of the interface
  function automatic logic [6:0] classify(int record, logic [31:0] own, logic [31:0] levels,
                                          logic [27:0] word, bit valid);
    logic [5:0] color;
    logic [7:0] rssi;
    logic [7:0] level;
    logic [1:0] format;
    logic       ul;
    color  = record_word(record, 0)[5:0];
    rssi   = record_word(record, 0)[15:8];
    format = record_word(record, 0)[19:18];
    ul     = record_word(record, 0)[16];
    if (color == own[5:0])
      return {CLASS_INTRA, format, 1'b0, ul};
    if (!valid)
      return {CLASS_UNKNOWN, format, 1'b0, ul};
    level = word[8] ? word[7:0] : levels[7:0];
    if ($signed(rssi) < $signed(level))
      return {CLASS_SR_ALLOWED, format, word[8], ul};
    return {CLASS_SR_BLOCKED, format, word[8], ul};
  endfunction

  // Whether a verdict byte is one the design may give for this record
  function automatic bit verdict_allowed(int record, logic [6:0] verdict);
    logic [6:0]  given;
    logic [5:0]  color;
    logic [31:0] owns [2];
    int          own_choices;
    given = record_word(record, 0)[22:16];
    if (!derive_classes || given[6:4] < CLASS_INTRA || given[6:4] > CLASS_UNKNOWN)
      return verdict == given;
    color       = record_word(record, 0)[5:0];
    owns[0]     = config_value[1];
    owns[1]     = own_open ? own_pending : config_alt[1];
    own_choices = (own_open || config_alt_on[1]) ? 2 : 1;
    for (int o = 0; o < own_choices; o++) begin
      bit valid;
      valid = valid_bits[color];
      if (verdict == classify(record, owns[o], config_value[2], table_word[color], valid))
        return 1'b1;
      if (valid_unsure[color] &&
          verdict == classify(record, owns[o], config_value[2], table_word[color], !valid))
        return 1'b1;
      if (table_open[color] &&
          verdict == classify(record, owns[o], config_value[2], table_pending[color], 1'b1))
        return 1'b1;
      if (table_alt_on[color] &&
          verdict == classify(record, owns[o], config_value[2], table_alt[color], 1'b1))
        return 1'b1;
    end
    return 1'b0;
  endfunction

  // ===========================================================================
  // Reset, stream and cascade drivers
  // ===========================================================================

  int main_reset_request = 0;
  int main_reset_cycle   = -1;
  int main_reset_length  = 0;
  int refused_beats      = 0;
  int moved_beats        = 0;
  int first_commands     = 0;
  int taken_in_reset     = 0;
  int first_beats        = 0;
  bit main_low           = 1'b1;
  int main_rise_at       = 1 << 30;
  int main_last_change   = 0;
  bit main_active        = 1'b0;
  bit main_first_pending = 1'b0;
  bit first_command_on   = 1'b0;
  bit readback_on        = 1'b0;

  int ring_reset_request = 0;

  // Case playback
  bit play_on     = 1'b0;
  int case_base   = 0;
  int beat_next   = 0;
  int event_next  = 0;
  bit beat_moved  = 1'b0;
  int lo_guard    = 320;
  bit lo_blocked  = 1'b1;

  // Directed beats {valid, subchannel, data}, one entry a cycle, when no case plays
  logic [130:0] directed_beats [$];

  // Background beats of low level (the detector's top bits stay 0), each
  // subchannel every 52 cycles, and one in the first cycle after each reset
  bit noise_on        = 1'b0;
  int noise_next  [4] = '{0, 13, 26, 39};

  // Cascade input pattern: 0 random every cycle, 1 held, 2 walking one, 3 walking zero
  int           casc_mode = 0;
  logic [127:0] casc_held = '0;

  logic [127:0] casc_history    [64];
  merge_t       merge_history   [64];
  bit           real_history    [64];
  int           index_history   [64];

  function automatic merge_t merge_now();
    merge_t merge;
    merge.open      = own_open || config_alt_on[1];
    merge.on_a      = config_value[1][16];
    merge.segment_a = config_value[1][9:8];
    merge.on_b      = own_open ? own_pending[16]  : config_alt[1][16];
    merge.segment_b = own_open ? own_pending[9:8] : config_alt[1][9:8];
    return merge;
  endfunction

  function automatic logic [127:0] random_record();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  function automatic void play_events(int now);
    while (event_next < event_total && event_cycle(event_next) <= now) begin
      logic [7:0]  kind;
      logic [23:0] argument;
      if (event_cycle(event_next) < now)
        fail($sformatf("event %0d at cycle %0d was missed", event_next, event_cycle(event_next)));
      kind     = event_mem[event_next][31:24];
      argument = event_mem[event_next][23:0];
      case (kind)
        8'd1: main_reset_request = int'(argument);
        8'd2: ring_reset_request = int'(argument);
        8'd3: begin
          if (int'(argument) >= group_total)
            fail($sformatf("event names ring group %0d of %0d", argument, group_total));
          queue_group(int'(argument));
        end
        default: fail($sformatf("unknown event type %0d", kind));
      endcase
      event_next++;
    end
  endfunction

  // ===========================================================================
  // Reset edges
  // ===========================================================================

  // Each reset input is followed by its rising clock edges, counted as
  // clk_count (ring_count) reads between edges: the first edge after a change
  // is the one at which the monitor sees that count. The rise is -1 while the
  // input is low.
  int main_fall_edge  = 0;
  int main_rise_edge  = -1;
  int main_prior_rise = -1;
  int ring_fall_edge  = 0;
  int ring_rise_edge  = -1;
  int ring_prior_rise = -1;

  // OWN keeps its value until the domain is in reset
  merge_t merge_held = '0;

  always @(negedge rst_n) begin
    merge_held       = merge_now();
    main_prior_rise  = main_rise_edge;
    main_fall_edge   = clk_count;
    main_rise_edge   = -1;
    main_last_change = clk_count + 2;
    clear_main_state();
    foreach (clear_due[j])
      clear_due[j] = -1;
  end

  always @(posedge rst_n) begin
    main_rise_edge   = clk_count;
    main_last_change = clk_count + 4;
  end

  // Value of a register output that the domain's reset clears, as the monitor
  // samples it at edge k: 0, 1, or 2 where either is allowed. It falls at the
  // 2nd or 3rd edge after the input falls and rises at the 4th or 5th after it
  // rises. Before the first reset has acted the value is not judged.
  function automatic int reset_output(int k, int fall, int rise, int prior);
    int earlier;
    if (prior < 0)
      earlier = 2;
    else if (k < prior + 4)
      earlier = 0;
    else if (k == prior + 4)
      earlier = 2;
    else
      earlier = 1;
    if (k <= fall + 1)
      return earlier;
    if (rise >= 0 && k >= rise + 5)
      return 1;
    if (rise >= 0 && k == rise + 4)
      return 2;
    if (k == fall + 2)
      return earlier == 0 ? 0 : 2;
    return 0;
  endfunction

  function automatic int tready_expected(int k);
    return reset_output(k, main_fall_edge, main_rise_edge, main_prior_rise);
  endfunction

  // The main domain runs in the coming cycle. At the edge where tready may
  // rise or not, the register itself tells.
  function automatic bit main_running(int c);
    int expected;
    if (rst_n !== 1'b1)
      return 1'b0;
    expected = tready_expected(c);
    if (expected == 1)
      return 1'b1;
    return expected == 2 && main_rise_edge >= 0 && c == main_rise_edge + 4 && s_axis_tready === 1'b1;
  endfunction

  // Timed reset pulses keep 60 ps away from both edges of the clock, so the
  // order of a reset edge and a clock edge is never the simulator's choice
  function automatic real away_from_edges(real t_ns, real first_rise_ns, real period_ns);
    real half;
    real phase;
    half  = period_ns / 2.0;
    phase = t_ns - first_rise_ns - $floor((t_ns - first_rise_ns) / half) * half;
    if (phase < 0.06)
      return t_ns + 0.06 - phase;
    if (phase > half - 0.06)
      return t_ns + half - phase + 0.06;
    return t_ns;
  endfunction

  function automatic real clk_clear(real t_ns);
    return away_from_edges(t_ns, clk_low_ps / 1000.0, clk_period_ps / 1000.0);
  endfunction

  function automatic real ring_clear(real t_ns);
    return away_from_edges(t_ns, RING_PHASE_NS, 10.0);
  endfunction

  task automatic pulse_main(real at_ns, real width_ns);
    real fall_ns;
    real rise_ns;
    fall_ns = clk_clear(at_ns);
    rise_ns = clk_clear(fall_ns + width_ns);
    fork
      begin
        #(fall_ns - $realtime);
        rst_n = 1'b0;
        #(rise_ns - fall_ns);
        rst_n = 1'b1;
      end
    join_none
  endtask

  task automatic pulse_ring(real at_ns, real width_ns);
    real fall_ns;
    real rise_ns;
    fall_ns = ring_clear(at_ns);
    rise_ns = ring_clear(fall_ns + width_ns);
    fork
      begin
        #(fall_ns - $realtime);
        ring_rst_n = 1'b0;
        #(rise_ns - fall_ns);
        ring_rst_n = 1'b1;
      end
    join_none
  endtask

  // Outputs change on their own clock's rising edge and at no other instant
  real clk_rise_ns  = -1.0;
  real ring_rise_ns = -1.0;
  bit  edge_check_on = 1'b0;

  always @(posedge clk)      clk_rise_ns  = $realtime;
  always @(posedge ring_clk) ring_rise_ns = $realtime;

  always @(s_axis_tready or casc_out)
    if (edge_check_on && $realtime != clk_rise_ns)
      fail($sformatf("s_axis_tready or casc_out changed at %0.3f ns, between clk edges (last rise %0.3f ns)",
                     $realtime, clk_rise_ns));

  always @(ring_out_valid or ring_out_data)
    if (edge_check_on && $realtime != ring_rise_ns)
      fail($sformatf("ring_out_valid or ring_out_data changed at %0.3f ns, between ring_clk edges (last rise %0.3f ns)",
                     $realtime, ring_rise_ns));

  // ===========================================================================
  // Main drivers
  // ===========================================================================

  always @(negedge clk) begin : drive_main
    int c;
    int now;
    bit was_active;
    c   = clk_count;
    now = c - case_base;

    if (play_on)
      play_events(now);

    // Main reset pin
    if (c == main_reset_cycle) begin
      main_reset_request = main_reset_length;
      main_reset_cycle   = -1;
    end
    if (main_reset_request > 0) begin
      rst_n              = 1'b0;
      main_low           = 1'b1;
      main_rise_at       = c + main_reset_request;
      main_reset_request = 0;
    end else if (main_low && c >= main_rise_at) begin
      rst_n    = 1'b1;
      main_low = 1'b0;
    end
    was_active  = main_active;
    main_active = main_running(c);
    if (main_active && !was_active) begin
      if (first_command_on)
        main_first_pending = 1'b1;
      if (readback_on)
        queue_readback();
      if (noise_on)
        noise_next[first_beats % 4] = c;
    end

    // Sample stream. While the domain is or may be going into reset, random
    // beats are offered: the logic may take them before tready falls, and the
    // reset discards them. File beats due then are dropped, and the next one
    // moves up to the first cycle with tready high.
    s_axis_tvalid         = 1'b0;
    real_history[c & 63]  = 1'b0;
    index_history[c & 63] = -1;
    if (!main_active) begin
      s_axis_tvalid = 1'b1;
      s_axis_tdata  = random_record();
      s_axis_tuser  = 2'($urandom);
      refused_beats += int'(play_on);
      if (play_on) begin
        while (beat_next < beat_total && beat_cycle(beat_next) <= now)
          beat_next++;
        beat_moved = 1'b1;
      end
    end else if (play_on && beat_next < beat_total) begin
      if (beat_moved || beat_cycle(beat_next) == now) begin
        s_axis_tvalid = 1'b1;
        s_axis_tdata  = beat_mem[beat_next][127:0];
        s_axis_tuser  = beat_mem[beat_next][129:128];
        real_history[c & 63]  = 1'b1;
        index_history[c & 63] = beat_next;
        moved_beats += int'(beat_moved);
        beat_next++;
        beat_moved = 1'b0;
      end else if (beat_cycle(beat_next) < now) begin
        fail($sformatf("beat %0d at cycle %0d was missed", beat_next, beat_cycle(beat_next)));
      end
    end else if (!play_on && directed_beats.size() > 0) begin
      logic [130:0] beat;
      beat          = directed_beats.pop_front();
      s_axis_tvalid = beat[130];
      s_axis_tdata  = beat[127:0];
      s_axis_tuser  = beat[129:128];
      real_history[c & 63] = beat[130];
    end else if (!play_on && noise_on) begin
      for (int j = 0; j < 4; j++)
        if (noise_next[j] <= c) begin
          s_axis_tvalid = 1'b1;
          s_axis_tuser  = 2'(j);
          for (int f = 0; f < 8; f++)
            s_axis_tdata[16 * f +: 16] = {8'h00, 8'($urandom)};
          real_history[c & 63] = 1'b1;
          noise_next[j] = c + 52;
          break;
        end
    end
    if (play_on && beat_next >= beat_total)
      beat_moved = 1'b0;

    // Cascade input
    case (casc_mode)
      0:       casc_in = random_record();
      2:       casc_in = 128'd1 << (c & 127);
      3:       casc_in = ~(128'd1 << (c & 127));
      default: casc_in = casc_held;
    endcase
    casc_history[c & 63]  = casc_in;
    merge_history[c & 63] = c <= main_fall_edge + 2 ? merge_held : merge_now();

    // Low-priority ring reads keep out of the way of reset and file groups
    lo_blocked = !main_active || main_first_pending || ring_reset_request > 0 ||
                 (play_on && event_next < event_total && event_cycle(event_next) - now < lo_guard);
  end

  // ===========================================================================
  // Stream and cascade monitors
  // ===========================================================================

  bit cascade_on = 1'b0;

  // Marker timing for the cascade latency figure
  bit           marker_armed = 1'b0;
  int           marker_cycle = 0;
  logic [127:0] marker_value = '0;
  logic [127:0] marker_mask  = '0;

  function automatic void take_beat(int k);
    int  j;
    int  index;
    real now_ns;
    j      = int'(s_axis_tuser);
    now_ns = $realtime;
    if (!real_history[k & 63]) begin
      taken_in_reset++;
      return;
    end
    index = index_history[k & 63];
    if (index >= 0 && detect_beat[index])
      detected(j, k);
    if (predict_on)
      predict_sample(j, k, s_axis_tdata);
    if (beats_accepted[j] == 0)
      beats_first_ns[j] = now_ns;
    beats_last_ns[j] = now_ns;
    beats_accepted[j]++;
    if (traffic_first_ns < 0.0)
      traffic_first_ns = now_ns;
    traffic_last_ns = now_ns;
    samples_in_window[j]++;
  endfunction

  function automatic bit info_stable(int j);
    if (record_next[j] >= record_count[j])
      return 1'b1;
    return samples_in_window[j] < int'(record_word(record_of[j][record_next[j]], 1)[15:0]);
  endfunction

  // Edges after a reset input changed at which tready was seen to fall and rise
  int  tready_fall_at [2:3];
  int  tready_rise_at [4:5];
  bit  tready_last = 1'b0;

  // tready as seen one edge earlier, which gates the own bytes seen now
  bit  merge_running = 1'b0;

  always @(posedge clk) begin : watch_main
    int k;
    int expected;
    k = clk_count;
    if (k >= 4) begin
      expected = tready_expected(k);
      if ((s_axis_tready !== 1'b0 && s_axis_tready !== 1'b1) ||
          (expected != 2 && s_axis_tready !== expected[0]))
        fail($sformatf("s_axis_tready is %b at edge %0d, expected %s (rst_n fell before edge %0d%s)",
                       s_axis_tready, k - case_base, expected == 2 ? "either" : $sformatf("%0d", expected),
                       main_fall_edge - case_base,
                       main_rise_edge < 0 ? "" : $sformatf(", rose before edge %0d", main_rise_edge - case_base)));
      if (real_history[k & 63] && !s_axis_tready)
        fail($sformatf("beat refused in cycle %0d with the main domain out of reset", k - case_base));
      if (tready_last && !s_axis_tready && k - main_fall_edge >= 2 && k - main_fall_edge <= 3)
        tready_fall_at[k - main_fall_edge]++;
      if (!tready_last && s_axis_tready && main_rise_edge >= 0 && k - main_rise_edge >= 4 &&
          k - main_rise_edge <= 5)
        tready_rise_at[k - main_rise_edge]++;
      if (s_axis_tvalid && s_axis_tready) begin
        if (!tready_last && real_history[k & 63])
          first_beats++;
        take_beat(k);
      end
      tready_last = s_axis_tready;
    end
    if (cascade_on && k >= 8)
      check_cascade(k, merge_running);
    merge_running = s_axis_tready === 1'b1;
  end

  // A detection clears the own byte of its subchannel, unless no verdict stands
  function automatic void detected(int j, int k);
    if (verdict_byte[j][6:0] == 0) begin
      quiet_detections++;
      return;
    end
    if (clear_due[j] < 0) begin
      clear_due[j]  = k + CLEAR_LIMIT;
      clear_from[j] = k;
    end
  endfunction

  // An own byte goes verdict, clear, verdict, and changes in no other way. A
  // verdict toggles bit 7 and a clear keeps it.
  function automatic void check_own_byte(int j, int k, logic [7:0] seen, logic [7:0] passed, bit certain);
    int record;
    if (seen == verdict_byte[j]) begin
      if (certain && clear_due[j] >= 0 && k >= clear_due[j])
        fail($sformatf("subchannel %0d verdict byte still %02h %0d cycles after the beat that completed a detection (cycle %0d)",
                       j, seen, k - clear_from[j], clear_from[j] - case_base));
      return;
    end
    if (!certain && seen == passed)
      return;

    // Clear
    if (seen == {verdict_byte[j][7], 7'd0}) begin
      if (clear_due[j] < 0)
        fail($sformatf("subchannel %0d verdict byte cleared from %02h in cycle %0d with no detection",
                       j, verdict_byte[j], k - case_base));
      clears_seen++;
      if (k - clear_from[j] > clear_delay_max)
        clear_delay_max = k - clear_from[j];
      verdict_byte[j] = seen;
      clear_due[j]    = -1;
      return;
    end

    // New verdict
    if (seen[7] == verdict_byte[j][7])
      fail($sformatf("subchannel %0d verdict byte changed from %02h to %02h without its toggle in cycle %0d",
                     j, verdict_byte[j], seen, k - case_base));
    if (clear_due[j] >= 0)
      fail($sformatf("subchannel %0d verdict %02h in cycle %0d follows the detection at cycle %0d before its clear",
                     j, seen, k - case_base, clear_from[j] - case_base));
    if (seen[6:0] == 0)
      fail($sformatf("subchannel %0d verdict byte toggled to %02h with class NONE in cycle %0d",
                     j, seen, k - case_base));
    if (verdict_byte[j][6:0] != 0)
      fail($sformatf("subchannel %0d verdict %02h replaced by %02h in cycle %0d with no clear between",
                     j, verdict_byte[j], seen, k - case_base));
    if (record_next[j] >= record_count[j])
      fail($sformatf("subchannel %0d unexpected verdict %02h in cycle %0d", j, seen, k - case_base));
    record = record_of[j][record_next[j]];
    if (!verdict_allowed(record, seen[6:0]))
      fail($sformatf("subchannel %0d verdict %0d (n_ref %0d) is %02h in cycle %0d, expected %02h",
                     j, record_next[j], record_word(record, 1)[15:0], seen[6:0], k - case_base,
                     record_word(record, 0)[22:16]));
    if (verdict_last[j] != 0 && verdict_last[j] == seen[6:0])
      repeats_seen++;
    verdict_last[j] = seen[6:0];
    take_verdict(j, k, seen, record);
  endfunction

  function automatic void take_verdict(int j, int k, logic [7:0] seen, int record);
    logic [31:0] w5;
    logic [5:0]  color;
    verdict_byte[j]  = seen;
    verdict_cycle[j] = k;
    verdict_serial[j]++;
    record_next[j]++;
    if (seen[6:4] == CLASS_UNKNOWN)
      unknown_seen++;
    last_info[j] = info_word(seen[6:0], record_word(record, 0)[15:8], record_word(record, 0)[7:0]);
    info_value[j][0] = {16'd0, record_word(record, 1)[15:0]};
    info_value[j][1] = {12'd0, record_word(record, 2)[19:0]};
    info_value[j][2] = {12'd0, record_word(record, 3)[19:0]};
    info_value[j][3] = {12'd0, record_word(record, 4)[19:0]};
    info_known[j][0] = 1'b1;
    info_known[j][1] = 1'b1;
    info_known[j][2] = record_word(record, 3) != 32'hFFFF_FFFF;
    info_known[j][3] = record_word(record, 4) != 32'hFFFF_FFFF;

    w5 = record_word(record, 5);
    if (w5 != 32'hFFFF_FFFF && merge_since[j] >= 0 && merge_since[j] <= int'(w5) + case_base) begin
      latency_count++;
      if (k - case_base - int'(w5) > latency_max)
        latency_max = k - case_base - int'(w5);
      if (k - case_base - int'(w5) > VERDICT_LIMIT)
        $display("BENCH MISS %s: subchannel %0d verdict %0d came %0d cycles after its symbol end",
                 test_name, j, record_next[j] - 1, k - case_base - int'(w5));
    end
    if (sent_given)
      take_sent(j, k, seen);

    // Hit counts follow the OBSS decisions
    color = record_word(record, 0)[5:0];
    if (seen[6:4] == CLASS_SR_ALLOWED || seen[6:4] == CLASS_SR_BLOCKED) begin
      if (table_open[color] || table_alt_on[color])
        table_known[color] = 1'b0;
      else if (table_word[color][27:9] != '1)
        table_word[color][27:9] = table_word[color][27:9] + 1'b1;
    end

    queue_verdict_reads(j, record);
  endfunction

  // The verdict must give the class and format of the packet as sent, and is
  // timed from the deciding symbol as sent, whatever timing the design found
  function automatic void take_sent(int j, int k, logic [7:0] seen);
    int line;
    int end_cycle;
    if (sent_next[j] >= sent_count[j])
      fail($sformatf("subchannel %0d verdict %02h in cycle %0d has no packet as sent behind it",
                     j, seen, k - case_base));
    line      = sent_of[j][sent_next[j]];
    end_cycle = sent_cycle(line);
    if (seen[6:2] != sent_mem[line][6:2])
      fail($sformatf("subchannel %0d packet %0d as sent (symbol end cycle %0d) is class %0d format %0d, the verdict in cycle %0d gives class %0d format %0d",
                     j, sent_next[j], end_cycle, sent_mem[line][6:4], sent_mem[line][3:2],
                     k - case_base, seen[6:4], seen[3:2]));
    if (merge_since[j] >= 0 && merge_since[j] <= end_cycle + case_base) begin
      latency_count++;
      if (k - case_base - end_cycle > latency_max)
        latency_max = k - case_base - end_cycle;
      if (k - case_base - end_cycle > case_latency_max)
        case_latency_max = k - case_base - end_cycle;
    end
    sent_next[j]++;
  endfunction

  // The merge feeds the east register, so the own bytes leave casc_out one
  // edge after tready falls and return one edge after it rises
  function automatic void check_cascade(int k, bit running);
    logic [127:0] seen;
    logic [127:0] passed;
    merge_t       merge;
    int           own_a [4];
    int           own_b [4];
    bit           shown [4];
    seen   = casc_out;
    passed = casc_history[(k - 2) & 63];
    merge  = merge_history[(k - 1) & 63];

    // The own bytes clear while the domain is in reset
    foreach (own_a[j]) begin
      if (!running) begin
        verdict_byte[j] = '0;
        verdict_last[j] = '0;
        clear_due[j]    = -1;
      end
      own_a[j] = (running && merge.on_a) ? 4 * merge.segment_a + j : -1;
      own_b[j] = (running && merge.open && merge.on_b) ? 4 * merge.segment_b + j : -2;
      if (!merge.open)
        own_b[j] = own_a[j];
      shown[j] = 1'b0;
    end

    for (int b = 0; b < 16; b++) begin
      int owner;
      bit certain;
      owner   = -1;
      certain = 1'b0;
      foreach (own_a[j])
        if (own_a[j] == b || own_b[j] == b) begin
          owner   = j;
          certain = own_a[j] == b && own_b[j] == b;
        end
      if (owner < 0) begin
        if (seen[8*b +: 8] !== passed[8*b +: 8])
          fail($sformatf("casc_out byte %0d is %02h in cycle %0d, casc_in two cycles earlier was %02h (tready %b one edge before)",
                         b, seen[8*b +: 8], k - case_base, passed[8*b +: 8], running));
      end else begin
        check_own_byte(owner, k, seen[8*b +: 8], passed[8*b +: 8], certain);
        shown[owner] = certain;
      end
    end

    // A clear that fell due while its byte was not on casc_out has happened
    foreach (shown[j])
      if (!shown[j] && clear_due[j] >= 0 && k >= clear_due[j]) begin
        verdict_byte[j][6:0] = '0;
        clear_due[j]         = -1;
      end

    // Continuous ownership since a cycle, for the latency figure and deadline
    foreach (own_a[j]) begin
      bit held;
      held = own_a[j] >= 0 && own_a[j] == own_b[j];
      if (!held)
        merge_since[j] = -1;
      else if (merge_since[j] < 0)
        merge_since[j] = k;
      if (held && record_next[j] < record_count[j]) begin
        logic [31:0] w5;
        w5 = record_word(record_of[j][record_next[j]], 5);
        if (w5 != 32'hFFFF_FFFF && merge_since[j] <= int'(w5) + case_base &&
            k - case_base > int'(w5) + VERDICT_LIMIT && deadline_shown[j] != record_next[j]) begin
          $display("BENCH MISS %s: subchannel %0d verdict %0d not on casc_out %0d cycles after its symbol end (cycle %0d)",
                   test_name, j, record_next[j], VERDICT_LIMIT, w5);
          deadline_shown[j] = record_next[j];
          deadline_misses++;
        end
      end
      if (held && sent_given && sent_next[j] < sent_count[j]) begin
        int end_cycle;
        end_cycle = sent_cycle(sent_of[j][sent_next[j]]);
        if (merge_since[j] <= end_cycle + case_base && k - case_base > end_cycle + VERDICT_LIMIT)
          fail($sformatf("subchannel %0d packet %0d as sent has no verdict on casc_out %0d cycles after its symbol end (cycle %0d)",
                         j, sent_next[j], VERDICT_LIMIT, end_cycle));
      end
    end

    if (marker_armed && (seen & marker_mask) == (marker_value & marker_mask)) begin
      marker_armed = 1'b0;
      if (k - marker_cycle > cascade_latency_max)
        cascade_latency_max = k - marker_cycle;
    end
  endfunction

  // ===========================================================================
  // Ring driver
  // ===========================================================================

  // File groups and directed commands go first, reads after verdicts last
  frame_t ring_hi     [$];
  frame_t ring_lo     [$];
  frame_t ring_flight [$];
  frame_t tx_frame;

  int     tx_index          = 0;
  int     tx_idle           = RING_GAP;
  int     frame_serial      = 0;
  int     ring_rise_at      = 1 << 30;
  int     ring_first_at     = -1;
  int     ring_reset_cycle  = -1;
  int     ring_reset_length = 0;
  bit     ring_low          = 1'b1;
  bit     ring_check_on     = 1'b0;

  // Raw ring bytes {valid, data}, one a cycle from cycle raw_start, sent
  // whatever the state of the ring reset
  logic [8:0] raw_ring [$];
  int         raw_start = 0;

  // A chosen frame in a chosen ring cycle, for the race sweeps
  bit     timed_armed = 1'b0;
  int     timed_cycle = 0;
  int     timed_clk   = 0;
  frame_t timed_frame;

  logic [2:0]  frame_status [MAX_FRAMES];
  logic [31:0] frame_reply  [MAX_FRAMES];
  int          frame_start  [MAX_FRAMES];

  function automatic frame_t new_frame(logic [7:0] hop, logic [3:0] control, logic [7:0] address,
                                       logic [31:0] data, logic [1:0] purpose);
    frame_t f;
    f             = '0;
    f.hop         = hop;
    f.control     = {4'(frame_serial), control};
    f.address     = address;
    f.data        = data;
    f.purpose     = purpose;
    f.expect_mask = '0;
    f.id          = 32'(frame_serial);
    if (frame_serial >= MAX_FRAMES)
      fail("more ring frames than the bench can track");
    frame_status[frame_serial] = FRAME_PENDING;
    frame_reply[frame_serial]  = '0;
    frame_start[frame_serial]  = -1;
    frame_serial++;
    return f;
  endfunction

  function automatic bit frame_executes(frame_t f);
    return f.hop == 0 && f.control[3:2] == 2'b00;
  endfunction

  function automatic frame_t first_command_frame(logic [7:0] fallback);
    for (int a = 1; a <= 4; a++)
      if (config_alt_on[a])
        return new_frame(0, {2'b00, CMD_REG_READ}, 8'(a), '0, USE_PLAIN);
    return new_frame(0, {2'b00, CMD_REG_READ}, fallback, '0, USE_PLAIN);
  endfunction

  function automatic void start_frame(frame_t f, int r);
    f.in_ring = 32'(r);
    f.in_clk  = 32'(clk_count);
    frame_start[f.id] = r;
    ring_flight.push_back(f);
    tx_frame      = f;
    tx_index      = 1;
    tx_idle       = 0;
    ring_in_valid = 1'b1;
    ring_in_data  = f.hop;
    if (frame_executes(f) && f.control[1:0] == CMD_REG_WRITE && f.address == REG_OWN) begin
      own_open    = 1'b1;
      own_pending = f.data & config_mask[1];
    end
    if (frame_executes(f) && f.control[1:0] == CMD_TABLE_WRITE) begin
      table_open[f.address[5:0]]    = 1'b1;
      table_pending[f.address[5:0]] = f.data[27:0];
    end
  endfunction

  function automatic logic [7:0] frame_byte(frame_t f, int index);
    case (index)
      0:       return f.hop;
      1:       return f.control;
      2:       return f.address;
      default: return f.data[8 * (index - 3) +: 8];
    endcase
  endfunction

  // A ring reset loses the frames in flight. The node samples ring_in_valid
  // in reset too and runs from the 4th or 5th edge after the input rises, so
  // a frame whose first byte is taken at the 5th edge, after a low byte at
  // the 4th, must be executed.
  localparam int RING_FIRST_EDGE = 4;

  always @(negedge ring_rst_n) begin
    ring_prior_rise = ring_rise_edge;
    ring_fall_edge  = ring_count;
    ring_rise_edge  = -1;
    ring_first_at   = -1;
    lose_ring_frames();
  end

  always @(posedge ring_rst_n) begin
    ring_rise_edge = ring_count;
    ring_first_at  = first_command_on ? ring_count + RING_FIRST_EDGE : -1;
    tx_idle        = first_command_on ? RING_GAP : 0;
  end

  function automatic bit ring_open(int r);
    return ring_rst_n === 1'b1 && ring_rise_edge >= 0 && r >= ring_rise_edge + RING_FIRST_EDGE;
  endfunction

  always @(negedge ring_clk) begin : drive_ring
    int r;
    r = ring_count;

    // Ring reset pin
    if (r == ring_reset_cycle) begin
      ring_reset_request = ring_reset_length;
      ring_reset_cycle   = -1;
    end
    if (ring_reset_request > 0 && !ring_low) begin
      ring_rst_n         = 1'b0;
      ring_low           = 1'b1;
      ring_rise_at       = r + ring_reset_request;
      ring_reset_request = 0;
    end else if (ring_low && r >= ring_rise_at) begin
      ring_rst_n = 1'b1;
      ring_low   = 1'b0;
    end

    ring_in_valid = 1'b0;
    ring_in_data  = 8'($urandom);
    if (raw_ring.size() > 0 && tx_index == 0 && r >= raw_start) begin
      {ring_in_valid, ring_in_data} = raw_ring.pop_front();
      tx_idle = ring_in_valid ? 0 : tx_idle + 1;
    end else if (!ring_open(r)) begin
      // held until the node can take a frame
    end else if (tx_index > 0) begin
      ring_in_valid = 1'b1;
      ring_in_data  = frame_byte(tx_frame, tx_index);
      tx_index      = tx_index == 6 ? 0 : tx_index + 1;
    end else if (ring_first_at > r) begin
      tx_idle++;
    end else if (r == ring_first_at || main_first_pending) begin
      // The first cycle after either reset carries a command
      if (tx_idle < RING_GAP)
        fail($sformatf("ring busy in the first cycle after a reset (%0d idle cycles)", tx_idle));
      if (ring_hi.size() > 0)
        start_frame(ring_hi.pop_front(), r);
      else
        start_frame(first_command_frame(main_first_pending ? REG_OWN : REG_ID), r);
      main_first_pending = 1'b0;
      ring_first_at      = -1;
      first_commands++;
    end else if (timed_armed && r == timed_cycle) begin
      if (tx_idle < RING_GAP)
        fail("ring busy at a timed frame");
      start_frame(timed_frame, r);
      timed_clk   = clk_count;
      timed_armed = 1'b0;
    end else if (tx_idle >= RING_GAP && !(timed_armed && timed_cycle - r < 7 + RING_GAP + 1) &&
                 ring_hi.size() > 0) begin
      start_frame(ring_hi.pop_front(), r);
    end else if (tx_idle >= RING_GAP && !(timed_armed && timed_cycle - r < 7 + RING_GAP + 1) &&
                 !lo_blocked && ring_lo.size() > 0) begin
      start_frame(ring_lo.pop_front(), r);
    end else begin
      tx_idle++;
    end
  end

  // ===========================================================================
  // Ring monitor
  // ===========================================================================

  // The next node on the ring. A frame is a run of exactly seven valid bytes
  // after a cycle with valid low. A shorter run is accepted only from a frame
  // that a ring reset cut.
  logic [7:0] rx_bytes [7];
  int         rx_index = 0;
  bit         rx_lost  = 1'b0;
  int         runs_cut = 0;

  always @(posedge ring_clk) begin : watch_ring
    int r;
    int allowed;
    r       = ring_count;
    allowed = reset_output(r, ring_fall_edge, ring_rise_edge, ring_prior_rise);
    if (!ring_check_on) begin
      rx_index = 0;
      rx_lost  = 1'b0;
    end else if (ring_out_valid !== 1'b0 && ring_out_valid !== 1'b1) begin
      fail($sformatf("ring_out_valid unknown in ring cycle %0d", r));
    end else if (ring_out_valid && allowed == 0) begin
      fail($sformatf("ring_out_valid high at ring edge %0d, %0d edges after ring_rst_n fell", r,
                     r - ring_fall_edge + 1));
    end else if (ring_out_valid) begin
      if (rx_index == 0) begin
        rx_lost = r >= ring_fall_edge && r <= ring_fall_edge + 2;
        if (!rx_lost && ring_flight.size() == 0)
          fail($sformatf("frame on ring_out in ring cycle %0d that was never sent", r));
        if (!rx_lost && r != int'(ring_flight[0].in_ring) + RING_LATENCY)
          fail($sformatf("frame %0d left %0d ring cycles after it arrived, expected %0d",
                         ring_flight[0].id, r - int'(ring_flight[0].in_ring), RING_LATENCY));
      end
      if (rx_index >= 7 && !rx_lost)
        fail($sformatf("run of more than 7 valid bytes on ring_out in ring cycle %0d", r));
      if (rx_index < 7)
        rx_bytes[rx_index] = ring_out_data;
      rx_index++;
    end else begin
      if (rx_index > 0 && rx_lost)
        runs_cut++;
      else if (rx_index > 0 && rx_index != 7)
        fail($sformatf("frame on ring_out cut short after %0d bytes in ring cycle %0d", rx_index, r));
      else if (rx_index == 7)
        finish_frame(ring_flight.pop_front());
      rx_index = 0;
      rx_lost  = 1'b0;
      if (ring_flight.size() > 0 && r > int'(ring_flight[0].in_ring) + RING_LATENCY)
        fail($sformatf("frame %0d never left on ring_out", ring_flight[0].id));
    end
  end

  // A ring reset loses every frame between its first byte and its reply. One
  // cut while it arrives is discarded by the node, and never executed.
  int frames_cut_in = 0;

  function automatic void lose_ring_frames();
    while (ring_flight.size() > 0) begin
      frame_t f;
      f = ring_flight.pop_front();
      frame_status[f.id] = FRAME_LOST;
      if (tx_index > 0 && ring_flight.size() == 0) begin
        frame_closed(f);
        frames_cut_in++;
      end else begin
        if (frame_executes(f) && f.control[1:0] == CMD_REG_WRITE)
          write_unsure(f);
        if (frame_executes(f) && f.control[1:0] == CMD_TABLE_WRITE)
          table_unsure(f);
      end
    end
    tx_index = 0;
    if (rx_index > 0)
      rx_lost = 1'b1;
  endfunction

  // A write that may or may not have taken effect
  function automatic void write_unsure(frame_t f);
    int a;
    a = int'(f.address);
    if (f.address == REG_OWN)
      own_open = 1'b0;
    if (a >= 1 && a <= 3) begin
      config_alt[a]    = f.data & config_mask[a];
      config_alt_on[a] = config_alt[a] != config_value[a];
    end
    if (a == 4) begin
      config_alt[4]    = config_value[4] & ~f.data;
      config_alt_on[4] = config_alt[4] != config_value[4];
    end
  endfunction

  function automatic void table_unsure(frame_t f);
    int c;
    c = int'(f.address[5:0]);
    table_open[c] = 1'b0;
    if (table_known[c]) begin
      table_alt[c]    = f.data[27:0];
      table_alt_on[c] = table_alt[c] != table_word[c];
    end
    if (!valid_bits[c])
      valid_unsure[c] = 1'b1;
  endfunction

  function automatic void write_applied(frame_t f);
    int a;
    a = int'(f.address);
    if (f.address == REG_OWN)
      own_open = 1'b0;
    if (a >= 1 && a <= 3) begin
      config_value[a]  = f.data & config_mask[a];
      config_alt_on[a] = 1'b0;
    end
    if (a == 4) begin
      config_value[4]  = config_value[4] & ~f.data;
      config_alt_on[4] = 1'b0;
    end
  endfunction

  function automatic void table_applied(frame_t f);
    int c;
    c = int'(f.address[5:0]);
    table_open[c]   = 1'b0;
    table_word[c]   = f.data[27:0];
    table_known[c]  = 1'b1;
    table_alt_on[c] = 1'b0;
    valid_bits[c]   = 1'b1;
    valid_unsure[c] = 1'b0;
  endfunction

  function automatic void frame_closed(frame_t f);
    if (frame_executes(f) && f.control[1:0] == CMD_REG_WRITE && f.address == REG_OWN)
      own_open = 1'b0;
    if (frame_executes(f) && f.control[1:0] == CMD_TABLE_WRITE)
      table_open[f.address[5:0]] = 1'b0;
  endfunction

  // A read settles a write whose fate was open on whichever value it shows
  int cut_kept = 0;
  int cut_lost = 0;

  function automatic bit settle_config(int a, logic [31:0] seen);
    if (seen == config_value[a]) begin
      cut_lost += int'(config_alt_on[a]);
      config_alt_on[a] = 1'b0;
      return 1'b1;
    end
    if (config_alt_on[a] && seen == config_alt[a]) begin
      cut_kept++;
      config_value[a]  = config_alt[a];
      config_alt_on[a] = 1'b0;
      return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic bit settle_table(int c, logic [27:0] seen);
    if (seen == table_word[c]) begin
      cut_lost += int'(table_alt_on[c]);
      table_alt_on[c] = 1'b0;
      return 1'b1;
    end
    if (table_alt_on[c] && seen == table_alt[c]) begin
      cut_kept++;
      table_word[c]   = table_alt[c];
      table_alt_on[c] = 1'b0;
      valid_bits[c]   = 1'b1;
      valid_unsure[c] = 1'b0;
      return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic void check_register(frame_t f, logic [31:0] seen);
    int         a;
    int         j;
    logic [31:0] expected;
    logic [31:0] mask;
    a        = int'(f.address);
    j        = a & 3;
    expected = '0;
    mask     = '1;
    if (a == 0) begin
      expected = ID_VALUE;
    end else if (a >= 1 && a <= 4) begin
      if (!settle_config(a, seen))
        fail($sformatf("register %02h reads %08h, expected %08h%s", a, seen, config_value[a],
                       config_alt_on[a] ? $sformatf(" or %08h", config_alt[a]) : ""));
      return;
    end else if (a == 5 || a == 6) begin
      expected = a == 5 ? valid_bits[31:0] : valid_bits[63:32];
      mask     = ~(a == 5 ? valid_unsure[31:0] : valid_unsure[63:32]);
      if (a == 5) begin
        valid_bits[31:0]   = seen;
        valid_unsure[31:0] = '0;
      end else begin
        valid_bits[63:32]   = seen;
        valid_unsure[63:32] = '0;
      end
    end else if (a >= 8'h10 && a <= 8'h13) begin
      expected = last_info[j];
    end else if (a >= 8'h14 && a <= 8'h23) begin
      if (!info_known[j][(a - 'h14) >> 2] || !info_stable(j))
        return;
      expected = info_value[j][(a - 'h14) >> 2];
    end
    if ((seen & mask) != (expected & mask))
      fail($sformatf("register %02h reads %08h, expected %08h", a, seen, expected));
  endfunction

  function automatic void check_table(frame_t f, logic [31:0] seen);
    int c;
    c = int'(f.address[5:0]);
    if (table_known[c] && !settle_table(c, seen[27:0]))
      fail($sformatf("color %0d table word is %07h, expected %07h%s", c, seen[27:0], table_word[c],
                     table_alt_on[c] ? $sformatf(" or %07h", table_alt[c]) : ""));
  endfunction

  function automatic void finish_frame(frame_t f);
    logic [7:0]  hop;
    logic [7:0]  control;
    logic [7:0]  address;
    logic [31:0] data;
    bit          mixed;
    logic [2:0]  status;
    hop     = rx_bytes[0];
    control = rx_bytes[1];
    address = rx_bytes[2];
    data    = {rx_bytes[6], rx_bytes[5], rx_bytes[4], rx_bytes[3]};

    if (hop != f.hop - 8'd1)
      fail($sformatf("frame %0d left with HOP %02h, expected %02h", f.id, hop, f.hop - 8'd1));
    if (address != f.address || control[7:4] != f.control[7:4] || control[1:0] != f.control[1:0])
      fail($sformatf("frame %0d left as %02h %02h, sent %02h %02h", f.id, control, address,
                     f.control, f.address));

    if (!frame_executes(f)) begin
      if (control != f.control || data != f.data)
        fail($sformatf("frame %0d for another instance left changed: %02h %08h, sent %02h %08h",
                       f.id, control, data, f.control, f.data));
      status = FRAME_PASSED;
    end else begin
      mixed = main_last_change >= int'(f.in_clk);
      if (control[2] == control[3])
        fail($sformatf("frame %0d left with DONE %b and NACK %b", f.id, control[2], control[3]));
      if (!mixed && control[3] && main_active && !clock_held)
        fail($sformatf("frame %0d refused with NACK while the main domain ran", f.id));
      if (!mixed && control[2] && !main_active)
        fail($sformatf("frame %0d executed while the main domain was in reset", f.id));
      if (control[3]) begin
        if (data != f.data)
          fail($sformatf("frame %0d refused but its data changed to %08h", f.id, data));
        frame_closed(f);
        status = FRAME_NACK;
      end else begin
        status = FRAME_DONE;
        case (f.control[1:0])
          CMD_REG_WRITE, CMD_TABLE_WRITE: begin
            if (data != f.data)
              fail($sformatf("write frame %0d left with data %08h, sent %08h", f.id, data, f.data));
            // Done with the reset still held means done before it, so only
            // the table word, which no reset clears, is left of the write
            if (mixed && !main_active) begin
              frame_closed(f);
              if (f.control[1:0] == CMD_TABLE_WRITE) begin
                table_word[f.address[5:0]]   = f.data[27:0];
                table_known[f.address[5:0]]  = 1'b1;
                table_alt_on[f.address[5:0]] = 1'b0;
              end
            end else if (f.control[1:0] == CMD_TABLE_WRITE) begin
              table_applied(f);
              if (mixed)
                valid_unsure[f.address[5:0]] = 1'b1;
            end else if (mixed) begin
              write_unsure(f);
            end else begin
              write_applied(f);
            end
          end
          default: begin
            if (f.purpose == USE_VERDICT && !mixed) begin
              if (verdict_serial[f.subchannel] != int'(f.serial))
                fail($sformatf("register %02h read too late, a newer verdict had come", f.address));
              if ((data & f.expect_mask) != (f.expect_data & f.expect_mask))
                fail($sformatf("register %02h after verdict %0d of subchannel %0d reads %08h, expected %08h",
                               f.address, f.serial - 1, f.subchannel, data, f.expect_data));
            end else if (f.purpose == USE_PLAIN && !mixed) begin
              if (f.control[1:0] == CMD_REG_READ)
                check_register(f, data);
              else
                check_table(f, data);
            end
          end
        endcase
      end
    end
    frame_reply[f.id]  = data;
    frame_status[f.id] = status;
  endfunction

  // ===========================================================================
  // Ring commands
  // ===========================================================================

  function automatic void queue_group(int group);
    for (int i = 0; i < group_size[group]; i++) begin
      logic [47:0] word;
      word = ring_mem[group_first[group] + i];
      if (word[47:42] != 0)
        fail($sformatf("ring group %0d line %0d has command %02h", group, i, word[47:40]));
      ring_hi.push_back(new_frame(0, {2'b00, word[41:40]}, word[39:32], word[31:0], USE_PLAIN));
    end
  endfunction

  function automatic void queue_verdict_reads(int j, int record);
    logic [7:0]  base  [5];
    logic [31:0] value [5];
    base  = '{REG_LAST_INFO, REG_TIMING, REG_CFO, REG_EXTRA1, REG_EXTRA2};
    value[0] = last_info[j];
    value[1] = {16'd0, record_word(record, 1)[15:0]};
    value[2] = {12'd0, record_word(record, 2)[19:0]};
    value[3] = {12'd0, record_word(record, 3)[19:0]};
    value[4] = {12'd0, record_word(record, 4)[19:0]};
    for (int i = 0; i < 5; i++) begin
      frame_t f;
      if (i >= 3 && record_word(record, i) == 32'hFFFF_FFFF)
        continue;
      f             = new_frame(0, {2'b00, CMD_REG_READ}, base[i] + 8'(j), '0, USE_VERDICT);
      f.expect_data = value[i];
      f.expect_mask = '1;
      f.subchannel  = 2'(j);
      f.serial      = 32'(verdict_serial[j]);
      ring_lo.push_back(f);
    end
  endfunction

  // Every register after a main reset, the ones written soonest by a case last
  function automatic void queue_readback();
    for (int a = 'h14; a <= 'h23; a++)
      ring_lo.push_back(new_frame(0, {2'b00, CMD_REG_READ}, 8'(a), '0, USE_PLAIN));
    for (int a = 'h10; a <= 'h13; a++)
      ring_lo.push_back(new_frame(0, {2'b00, CMD_REG_READ}, 8'(a), '0, USE_PLAIN));
    for (int a = 0; a <= 6; a++)
      ring_lo.push_back(new_frame(0, {2'b00, CMD_REG_READ}, 8'(a), '0, USE_PLAIN));
  endfunction

  task automatic wait_frame(int id);
    while (frame_status[id] == FRAME_PENDING)
      @(posedge ring_clk);
  endtask

  task automatic ring_idle();
    while (ring_hi.size() > 0 || ring_lo.size() > 0 || ring_flight.size() > 0 || timed_armed ||
           main_first_pending || ring_first_at >= 0)
      @(posedge ring_clk);
  endtask

  task automatic send(frame_t f, output logic [2:0] status, output logic [31:0] reply);
    ring_hi.push_back(f);
    wait_frame(int'(f.id));
    status = frame_status[f.id];
    reply  = frame_reply[f.id];
  endtask

  task automatic command(logic [1:0] kind, logic [7:0] address, logic [31:0] data,
                         logic [2:0] expected, output logic [31:0] reply);
    logic [2:0] status;
    send(new_frame(0, {2'b00, kind}, address, data, USE_PLAIN), status, reply);
    if (status != expected)
      fail($sformatf("command %0d to %02h ended with status %0d, expected %0d", kind, address,
                     status, expected));
  endtask

  task automatic write_register(logic [7:0] address, logic [31:0] data);
    logic [31:0] reply;
    command(CMD_REG_WRITE, address, data, FRAME_DONE, reply);
  endtask

  task automatic read_register(logic [7:0] address, output logic [31:0] reply);
    command(CMD_REG_READ, address, '0, FRAME_DONE, reply);
  endtask

  task automatic check_register_read(logic [7:0] address);
    logic [31:0] reply;
    command(CMD_REG_READ, address, '0, FRAME_DONE, reply);
  endtask

  task automatic write_table(logic [5:0] color, logic [27:0] word);
    logic [31:0] reply;
    command(CMD_TABLE_WRITE, {2'b00, color}, {4'd0, word}, FRAME_DONE, reply);
  endtask

  task automatic read_table(logic [5:0] color, output logic [31:0] reply);
    logic [2:0] status;
    send(new_frame(0, {2'b00, CMD_TABLE_READ}, {2'b00, color}, '0, USE_CAPTURE), status, reply);
    if (status != FRAME_DONE)
      fail($sformatf("table read of color %0d ended with status %0d", color, status));
  endtask

  // ===========================================================================
  // Bring-up and case playback
  // ===========================================================================

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_ring_cycles(int count);
    repeat (count) @(posedge ring_clk);
  endtask

  task automatic main_reset(int cycles);
    @(posedge clk);
    main_reset_request = cycles;
    while (main_reset_request > 0 || !main_active)
      @(posedge clk);
  endtask

  task automatic ring_reset(int cycles);
    @(posedge ring_clk);
    ring_reset_request = cycles;
    while (ring_reset_request > 0 || ring_low)
      @(posedge ring_clk);
  endtask

  // Both resets from time zero, the ring first, then a command in the first
  // cycle after each
  bit brought_up = 1'b0;

  task automatic bring_up();
    if (brought_up)
      return;
    brought_up = 1'b1;
    wait_cycles(8);
    ring_check_on      = 1'b1;
    cascade_on         = 1'b1;
    edge_check_on      = 1'b1;
    first_command_on   = 1'b1;
    @(negedge ring_clk);
    ring_rise_at       = ring_count + 1;
    wait_ring_cycles(4);
    ring_idle();
    main_rise_at       = clk_count + 4;
    wait_cycles(8);
    while (!main_active)
      @(negedge clk);
    wait_cycles(2);
    ring_idle();
  endtask

  task automatic start_case(string name);
    lo_guard = int'(23.0 * 10.0 / period_ns) + 48;
    for (int i = 0; i < group_size[0]; i++) begin
      logic [47:0] word;
      logic [2:0]  status;
      logic [31:0] reply;
      word = ring_mem[group_first[0] + i];
      if (word[47:42] != 0)
        fail($sformatf("ring group 0 line %0d has command %02h", i, word[47:40]));
      send(new_frame(0, {2'b00, word[41:40]}, word[39:32], word[31:0], USE_PLAIN), status, reply);
      if (status != FRAME_DONE)
        fail($sformatf("ring group 0 command %0d ended with status %0d", i, status));
    end
    // Cycle 0 of the case begins at this edge
    @(posedge clk);
    #0.05;
    case_base  = clk_count;
    beat_next  = 0;
    event_next = 0;
    beat_moved = 1'b0;
    play_on    = 1'b1;
    if (beat_total > 0)
      watchdog_ns = $realtime + (beat_cycle(beat_total - 1) + 60000) * period_ns + 4.0e5;
    else
      watchdog_ns = $realtime + 4.0e5;
  endtask

  function automatic bit case_finished();
    if (beat_next < beat_total || event_next < event_total)
      return 1'b0;
    for (int j = 0; j < 4; j++)
      if (record_next[j] < record_count[j])
        return 1'b0;
    return ring_hi.size() == 0 && ring_lo.size() == 0 && ring_flight.size() == 0;
  endfunction

  task automatic finish_case(string name);
    int last_cycle;
    last_cycle = beat_total > 0 ? beat_cycle(beat_total - 1) : 0;
    while (!case_finished()) begin
      @(posedge clk);
      if (clk_count - case_base > last_cycle + 4 * VERDICT_LIMIT && beat_next >= beat_total &&
          event_next >= event_total)
        for (int j = 0; j < 4; j++)
          if (record_next[j] < record_count[j])
            fail($sformatf("subchannel %0d verdict %0d (n_ref %0d) never came", j, record_next[j],
                           record_word(record_of[j][record_next[j]], 1)[15:0]));
    end
    play_on = 1'b0;
    if (sent_given)
      for (int j = 0; j < 4; j++)
        if (sent_next[j] < sent_count[j])
          fail($sformatf("subchannel %0d: %0d of %0d packets as sent got a verdict", j, sent_next[j],
                         sent_count[j]));
    check_register_read(REG_STATUS);
    check_register_read(REG_VALID_LO);
    check_register_read(REG_VALID_HI);
    if (table_given)
      check_final_table(name);

    // A late verdict is listed and enters the latency figure, which the
    // sign-off goal on the largest figure of all runs judges. Failing the
    // run here would stop the mutant and coverage draws on a known miss.
    if (deadline_misses > 0)
      $display("BENCH MISS %s: %0d verdicts not on casc_out %0d cycles after their symbol end",
               name, deadline_misses, VERDICT_LIMIT);
    deadline_misses = 0;
    deadline_shown  = '{default: -1};
    if (latency_count > 0)
      $display("FIGURE verdict_latency_cycles %0d", latency_max);
  endtask

  task automatic check_final_table(string name);
    logic [31:0] valid_lo;
    logic [31:0] valid_hi;
    logic [63:0] valid;
    read_register(REG_VALID_LO, valid_lo);
    read_register(REG_VALID_HI, valid_hi);
    valid = {valid_hi, valid_lo};
    for (int c = 0; c < 64; c++) begin
      logic [31:0] reply;
      if (table_mem[c] == 32'hFFFF_FFFF)
        continue;
      if (valid[c] != table_mem[c][28])
        fail($sformatf("%s: color %0d valid bit is %b, the case expects %b", name, c, valid[c],
                       table_mem[c][28]));
      read_table(6'(c), reply);
      if (reply[27:0] != table_mem[c][27:0])
        fail($sformatf("%s: color %0d table word is %07h, the case expects %07h", name, c,
                       reply[27:0], table_mem[c][27:0]));
    end
  endtask

  // Hold casc_in, change it, and time the change through to casc_out
  task automatic measure_cascade();
    for (int trial = 0; trial < 8; trial++) begin
      logic [127:0] mask;
      mask = '1;
      for (int j = 0; j < 4; j++)
        if (config_value[1][16])
          mask[32 * config_value[1][9:8] + 8 * j +: 8] = 8'h00;
      @(posedge clk);
      casc_held = random_record();
      casc_mode = 1;
      wait_cycles(6);
      @(posedge clk);
      #0.1;
      marker_value = casc_held ^ (random_record() | {16{8'h01}});
      marker_mask  = mask;
      casc_held    = marker_value;
      marker_cycle = clk_count;
      marker_armed = 1'b1;
      wait_cycles(8);
      if (marker_armed)
        fail("a change of casc_in never reached casc_out");
    end
    casc_mode = 0;
  endtask

  // Each subchannel's rate over its own span, so the phase between them
  // does not enter the figure
  task automatic print_figures();
    real rate;
    rate = 0.0;
    for (int j = 0; j < 4; j++)
      if (beats_accepted[j] > 1)
        rate += (beats_accepted[j] - 1) * 1000.0 / (beats_last_ns[j] - beats_first_ns[j]);
    $display("FIGURE verdict_latency_cycles %0d", latency_max);
    $display("FIGURE cascade_latency_cycles %0d", cascade_latency_max);
    $display("FIGURE sample_rate_msps %0.2f", rate);
    $display("FIGURE traffic_start_ns %0.0f", traffic_first_ns);
    $display("FIGURE traffic_end_ns %0.0f", traffic_last_ns);
  endtask

  task automatic run_case(string name, bit figures);
    load_case(name, 4'hF);
    bring_up();
    start_case(name);
    finish_case(name);
    if (figures) begin
      measure_cascade();
      print_figures();
    end
    $display("%s: %0d verdicts, %0d beats, %0d ring frames", name,
             record_count[0] + record_count[1] + record_count[2] + record_count[3],
             beat_total, frame_serial);
  endtask

  // ===========================================================================
  // Reset runs
  // ===========================================================================

  function automatic int count_events(logic [7:0] kind);
    int total;
    total = 0;
    for (int i = 0; i < event_total; i++)
      if (event_mem[i][31:24] == kind)
        total++;
    return total;
  endfunction

  task automatic run_reset_main();
    load_case("reset_main", 4'hF);
    if (count_events(8'd1) == 0)
      fail("case reset_main has no main reset");
    bring_up();
    readback_on = 1'b1;
    start_case("reset_main");
    finish_case("reset_main");
    readback_on = 1'b0;
    $display("reset_main: %0d main resets, %0d verdicts, %0d beats refused in reset, %0d beats and %0d commands in the first cycle after it",
             count_events(8'd1), record_count[0] + record_count[1] + record_count[2] + record_count[3],
             refused_beats, moved_beats, first_commands);
    sweep_main_reset();
  endtask

  // rst_n falls at every point of a table write's handshake. Done must mean
  // that the word was written, refused that it was not, and the write must
  // not come back once the reset ends (its valid bit stays clear).
  task automatic sweep_main_reset();
    int done;
    int refused;
    done    = 0;
    refused = 0;
    watchdog_ns = $realtime + 3.0e5;
    write_table(6'd20, 28'h00A_1234);
    for (int offset = 50; offset <= 110; offset += 2) begin
      int          start;
      logic [27:0] old_word;
      logic [31:0] reply;
      logic [2:0]  status;
      old_word = table_word[20];
      ring_idle();
      wait_ring_cycles(2);
      start             = ring_count + 6;
      timed_frame       = new_frame(0, {2'b00, CMD_TABLE_WRITE}, 8'd20, 32'h00B0_0000 + 32'(offset), USE_PLAIN);
      timed_cycle       = start;
      timed_armed       = 1'b1;
      main_reset_length = 260;
      main_reset_cycle  = clk_cycle_at_ring(start) + offset;
      while (main_reset_cycle >= 0 || main_reset_request > 0 || !main_active)
        @(posedge clk);
      ring_idle();
      status   = frame_status[timed_frame.id];
      done    += int'(status == FRAME_DONE);
      refused += int'(status == FRAME_NACK);
      read_register(REG_VALID_LO, reply);
      if (reply[20])
        fail($sformatf("table write cut by rst_n %0d cycles after its first byte came back after the reset",
                       offset));
      read_table(6'd20, reply);
      if (status == FRAME_DONE && reply[27:0] != timed_frame.data[27:0])
        fail($sformatf("table write done as rst_n fell %0d cycles after its first byte, but the table holds %07h, not %07h",
                       offset, reply[27:0], timed_frame.data[27:0]));
      if (status == FRAME_NACK && reply[27:0] != old_word)
        fail($sformatf("table write refused as rst_n fell %0d cycles after its first byte, but the table holds it (%07h, was %07h)",
                       offset, reply[27:0], old_word));
    end
    $display("reset_main: table writes cut by rst_n: %0d done, %0d refused", done, refused);
    if (done == 0 || refused == 0)
      fail("the rst_n sweep did not cross a table write's handshake");
  endtask

  task automatic run_reset_ring();
    load_case("reset_ring", 4'hF);
    if (count_events(8'd2) == 0)
      fail("case reset_ring has no ring reset");
    bring_up();
    start_case("reset_ring");
    finish_case("reset_ring");
    sweep_ring_reset();
    $display("reset_ring: %0d ring resets in traffic, %0d verdicts; writes cut by a ring reset: %0d kept, %0d dropped, %0d cut before their last byte",
             count_events(8'd2), record_count[0] + record_count[1] + record_count[2] + record_count[3],
             cut_kept, cut_lost, frames_cut_in);
  endtask

  // Start a frame a few ring cycles ahead and cut it with a ring reset
  // offset cycles after its first byte
  task automatic cut_frame(frame_t f, int offset);
    int start;
    ring_idle();
    wait_ring_cycles(2);
    start             = ring_count + 6;
    timed_frame       = f;
    timed_cycle       = start;
    timed_armed       = 1'b1;
    ring_reset_cycle  = start + offset;
    ring_reset_length = 3;
    while (ring_reset_cycle >= 0 || ring_low || ring_count < start + offset + 6)
      @(posedge ring_clk);
    ring_idle();
  endtask

  // A ring reset at every point of a register write and of a table write
  // leaves the old or the new value, never a mixture or a repeat
  task automatic sweep_ring_reset();
    frame_t f;
    watchdog_ns = $realtime + 2.0e5;
    write_table(6'd62, 28'h000_01A5);
    for (int offset = 1; offset <= 22; offset++) begin
      f = new_frame(0, {2'b00, CMD_REG_WRITE}, REG_LEVELS,
                    {16'h5A00 + 16'(offset), 8'(offset * 9), 8'(8'hC0 + offset)}, USE_PLAIN);
      cut_frame(f, offset);
      check_register_read(REG_LEVELS);
    end
    for (int offset = 1; offset <= 22; offset++) begin
      f = new_frame(0, {2'b00, CMD_TABLE_WRITE}, 8'd62,
                    {4'd0, 19'(offset * 4099), 1'b1, 8'(offset * 5)}, USE_PLAIN);
      cut_frame(f, offset);
      ring_hi.push_back(new_frame(0, {2'b00, CMD_TABLE_READ}, 8'd62, '0, USE_PLAIN));
      check_register_read(REG_VALID_HI);
    end

    // The last write before a main reset must not come back with a ring reset
    write_register(REG_LEVELS, 32'h0000_7F11);
    write_table(6'd61, 28'h000_02C3);
    main_reset(24);
    ring_idle();
    ring_reset(3);
    ring_idle();
    check_register_read(REG_LEVELS);
    check_register_read(REG_VALID_HI);
  endtask

  // ===========================================================================
  // Timing run
  // ===========================================================================

  // A frame's command is passed to the main domain on the ring_clk rise that
  // ends cycle 7 of the frame, and the main domain reads the register a fixed
  // number of clk cycles after the next clk rise. A ring_clk rise this close
  // to a clk rise is not used, because the order of the two is then the
  // simulator's choice.
  localparam int  REQUEST_RING_CYCLE = 7;
  localparam real RISE_MARGIN_PS     = 60.0;
  localparam int  PROBE_LEAD         = 900;
  localparam int  PROBE_FIRST_OFFSET = 128;

  // clk cycle in progress when ring_clk rises at the end of ring cycle r
  function automatic int clk_cycle_at_ring_rise(int r);
    real when_ps;
    when_ps = (RING_PHASE_NS + 10.0 * r) * 1000.0;
    return int'($floor((when_ps - clk_low_ps) / clk_period_ps)) + 1;
  endfunction

  function automatic bit ring_rise_clear(int r);
    real since_ps;
    real phase_ps;
    since_ps = (RING_PHASE_NS + 10.0 * r) * 1000.0 - clk_low_ps;
    phase_ps = since_ps - $floor(since_ps / clk_period_ps) * clk_period_ps;
    return phase_ps > RISE_MARGIN_PS && phase_ps < clk_period_ps - RISE_MARGIN_PS;
  endfunction

  // TIMING takes n_ref after the sample that ends the LTF state, n_ref + 1
  // or n_ref + 32 as the expected record gives (design specification,
  // sections 5.2 and 5.3). The four
  // detectors are copies that see their samples alike, so the update follows
  // the beat of that sample by the same number of cycles on every
  // subchannel. One TIMING read is placed at a chosen offset from that beat
  // for each packet, by holding the remaining beats back by less than a
  // ring_clk period. The reads first bisect the delay, then read every
  // subchannel one cycle before it and at it.
  task automatic run_timing(string name);
    int order [$];
    int old_last;
    int new_first;
    int old_subchannel;
    int new_subchannel;
    bit below_done [4];
    bit at_done    [4];
    int probes;

    load_case(name, 4'hF);
    bring_up();
    for (int r = 0; r < record_total; r++)
      order.push_back(r);
    order.sort() with (sample_cycle(int'(record_word(item, 0)[25:24]),
                                    int'(record_word(item, 1)[15:0]) + int'(record_word(item, 1)[31:16])));
    start_case(name);

    old_last       = 0;
    new_first      = -1;
    old_subchannel = -1;
    new_subchannel = -1;
    below_done     = '{default: 1'b0};
    at_done        = '{default: 1'b0};
    probes         = 0;
    foreach (order[n]) begin
      int          record;
      int          j;
      int          index;
      int          anchor;
      int          offset;
      int          target;
      int          start;
      logic [15:0] new_ref;
      logic [15:0] old_ref;
      logic [15:0] seen;
      logic [2:0]  status;
      logic [31:0] reply;
      record  = order[n];
      j       = int'(record_word(record, 0)[25:24]);
      new_ref = record_word(record, 1)[15:0];
      anchor  = sample_cycle(j, int'(new_ref) + int'(record_word(record, 1)[31:16]));
      index   = 0;
      while (record_of[j][index] != record)
        index++;
      old_ref = index > 0 ? record_word(record_of[j][index - 1], 1)[15:0] : 16'd0;
      if (anchor < 0 || clk_count - case_base > anchor - PROBE_LEAD)
        continue;

      // Offset
      if (new_first < 0)
        offset = old_last == 0 ? PROBE_FIRST_OFFSET : 2 * old_last;
      else if (new_first - old_last > 1)
        offset = (old_last + new_first) / 2;
      else if (!below_done[j])
        offset = old_last;
      else if (!at_done[j])
        offset = new_first;
      else
        offset = (index % 2 == 0) ? old_last : new_first;

      // Frame placement
      while (clk_count - case_base < anchor - PROBE_LEAD)
        @(posedge clk);
      @(negedge clk);
      target = case_base + anchor + offset;
      start  = ring_count + 7 + RING_GAP + 8;
      while (clk_cycle_at_ring_rise(start + REQUEST_RING_CYCLE) < target ||
             !ring_rise_clear(start + REQUEST_RING_CYCLE))
        start++;
      case_base   = case_base + clk_cycle_at_ring_rise(start + REQUEST_RING_CYCLE) - target;
      timed_frame = new_frame(0, {2'b00, CMD_REG_READ}, REG_TIMING + 8'(j), '0, USE_CAPTURE);
      timed_cycle = start;
      timed_armed = 1'b1;
      wait_frame(int'(timed_frame.id));
      status = frame_status[timed_frame.id];
      reply  = frame_reply[timed_frame.id];
      if (status != FRAME_DONE)
        fail($sformatf("TIMING read of subchannel %0d ended with status %0d", j, status));
      if (timed_clk != clk_cycle_at_ring(start))
        fail($sformatf("bench ring phase model gives cycle %0d, the frame started in %0d",
                       clk_cycle_at_ring(start), timed_clk));
      seen = reply[15:0];
      probes++;

      // Bracket
      if (seen == new_ref) begin
        if (offset <= old_last && old_subchannel >= 0)
          fail($sformatf("subchannel %0d TIMING took n_ref %0d cycles after the beat of the sample that ends the LTF state, where subchannel %0d still held the old value",
                         j, offset, old_subchannel));
        if (new_first < 0 || offset < new_first) begin
          new_first      = offset;
          new_subchannel = j;
        end
        if (new_first - old_last == 1 && offset == new_first)
          at_done[j] = 1'b1;
      end else if (seen == old_ref) begin
        if (new_first >= 0 && offset >= new_first)
          fail($sformatf("subchannel %0d TIMING still held %0d, not n_ref %0d, %0d cycles after the beat of the sample that ends the LTF state, where subchannel %0d had taken it",
                         j, old_ref, new_ref, offset, new_subchannel));
        if (offset > old_last) begin
          old_last       = offset;
          old_subchannel = j;
        end
        if (new_first - old_last == 1 && offset == old_last)
          below_done[j] = 1'b1;
      end else begin
        fail($sformatf("subchannel %0d TIMING reads %0d, neither n_ref %0d nor the previous %0d",
                       j, seen, new_ref, old_ref));
      end
    end
    finish_case(name);

    $display("%s: %0d TIMING reads, n_ref taken %0d cycles after the beat of the sample that ends the LTF state",
             name, probes, new_first);
    for (int j = 0; j < 4; j++)
      if (!below_done[j] || !at_done[j])
        fail($sformatf("subchannel %0d TIMING was not read on both sides of its update", j));
  endtask

  // ===========================================================================
  // Ring run
  // ===========================================================================

  task automatic run_ring();
    bring_up();
    watchdog_ns = $realtime + 4.0e5;
    check_register_map();
    check_table_access();
    check_forwarding();
    check_refused_in_reset();
    check_overrun_flags();
    check_table_races("workload");
  endtask

  task automatic check_register_map();
    logic [31:0] patterns [4];
    logic [7:0]  read_only [11];
    patterns  = '{32'hFFFF_FFFF, 32'h0000_0000, 32'hA5A5_A5A5, 32'h5A5A_5A5A};
    read_only = '{REG_ID, REG_VALID_LO, REG_VALID_HI, 8'h10, 8'h15, 8'h1A, 8'h1F, 8'h20, 8'h07, 8'h24, 8'hFF};

    // Reset values, then unused addresses
    for (int a = 0; a <= 8'h27; a++)
      check_register_read(8'(a));
    check_register_read(8'h3F);
    check_register_read(8'h80);
    check_register_read(8'hFF);

    // Writable fields
    for (int a = 1; a <= 3; a++)
      foreach (patterns[i]) begin
        write_register(8'(a), patterns[i]);
        check_register_read(8'(a));
      end

    // Read-only and unused addresses take a write and keep their value
    foreach (read_only[i]) begin
      write_register(read_only[i], 32'hFFFF_FFFF);
      check_register_read(read_only[i]);
    end
    write_register(REG_STATUS, 32'hFFFF_FFFF);
    check_register_read(REG_STATUS);
  endtask

  task automatic check_table_access();
    for (int c = 0; c < 64; c++) begin
      write_table(6'(c), {19'(c * 977 + 5), c[0], 8'(c * 37)});
      if (c == 0 || c == 31 || c == 32 || c == 63) begin
        check_register_read(REG_VALID_LO);
        check_register_read(REG_VALID_HI);
      end
    end
    for (int c = 63; c >= 0; c--)
      ring_hi.push_back(new_frame(0, {2'b00, CMD_TABLE_READ}, 8'(c), '0, USE_PLAIN));
    ring_idle();
  endtask

  // Frames for other instances, and frames already answered, pass untouched
  task automatic check_forwarding();
    logic [7:0] hops [6];
    logic [2:0] status;
    logic [31:0] reply;
    hops = '{8'h01, 8'h02, 8'h7F, 8'h80, 8'hFE, 8'hFF};
    foreach (hops[i])
      for (int kind = 0; kind < 4; kind++) begin
        send(new_frame(hops[i], {2'(i), 2'(kind)}, kind >= 2 ? 8'd7 : REG_LEVELS, $urandom, USE_PLAIN),
             status, reply);
        if (status != FRAME_PASSED)
          fail($sformatf("frame with HOP %02h was not passed on", hops[i]));
      end
    for (int marks = 1; marks < 4; marks++)
      for (int kind = 0; kind < 4; kind++) begin
        send(new_frame(0, {2'(marks), 2'(kind)}, kind >= 2 ? 8'd7 : REG_LEVELS, $urandom, USE_PLAIN),
             status, reply);
        if (status != FRAME_PASSED)
          fail($sformatf("frame with DONE and NACK %b was executed again", 2'(marks)));
      end
    check_register_read(REG_LEVELS);
    ring_hi.push_back(new_frame(0, {2'b00, CMD_TABLE_READ}, 8'd7, '0, USE_PLAIN));
    ring_idle();
  endtask

  // Commands while rst_n is low are refused, and none is repeated after it
  task automatic check_refused_in_reset();
    logic [2:0]  status;
    logic [31:0] reply;
    frame_t      refused [4];
    write_register(REG_LEVELS, 32'h0000_6B21);
    write_table(6'd9, 28'h00A_B3C4);
    @(posedge clk);
    main_reset_request = 4000;
    while (main_reset_request > 0)
      @(posedge clk);
    wait_cycles(64);
    refused[0] = new_frame(0, {2'b00, CMD_REG_WRITE}, REG_DETECT, 32'h0123_4567, USE_PLAIN);
    refused[1] = new_frame(0, {2'b00, CMD_TABLE_WRITE}, 8'd10, 32'h0FED_CBA9, USE_PLAIN);
    refused[2] = new_frame(0, {2'b00, CMD_REG_READ}, REG_ID, '0, USE_PLAIN);
    refused[3] = new_frame(0, {2'b00, CMD_TABLE_READ}, 8'd9, '0, USE_PLAIN);
    foreach (refused[i]) begin
      send(refused[i], status, reply);
      if (status != FRAME_NACK)
        fail($sformatf("command %0d sent in reset ended with status %0d, expected NACK", i, status));
    end
    while (!main_active)
      @(negedge clk);
    ring_idle();
    for (int a = 1; a <= 6; a++)
      check_register_read(8'(a));
    ring_hi.push_back(new_frame(0, {2'b00, CMD_TABLE_READ}, 8'd9, '0, USE_PLAIN));
    ring_hi.push_back(new_frame(0, {2'b00, CMD_TABLE_READ}, 8'd10, '0, USE_PLAIN));
    ring_idle();
  endtask

  // Beats of one subchannel closer than 40 cycles set its overrun flag, which
  // only a write of 1 clears
  task automatic check_overrun_flags();
    for (int i = 0; i < 6; i++) begin
      directed_beats.push_back({1'b1, 2'd0, random_record()});
      repeat (39)
        directed_beats.push_back('0);
    end
    for (int i = 0; i < 24; i++)
      directed_beats.push_back({1'b1, 2'd1, random_record()});
    for (int i = 0; i < 24; i++)
      directed_beats.push_back({1'b1, 2'd3, random_record()});
    while (directed_beats.size() > 0)
      @(posedge clk);
    wait_cycles(400);
    config_value[4] = 32'h0000_000A;
    check_register_read(REG_STATUS);
    write_register(REG_STATUS, 32'h0000_0000);
    check_register_read(REG_STATUS);
    write_register(REG_STATUS, 32'h0000_0002);
    check_register_read(REG_STATUS);
    write_register(REG_STATUS, 32'hFFFF_FFF8);
    check_register_read(REG_STATUS);
  endtask

  // ---------------------------------------------------------------------------
  // Table write against a hit-count update of the same color
  // ---------------------------------------------------------------------------

  // clk cycle in progress when ring_clk falls in ring cycle r
  function automatic int clk_cycle_at_ring(int r);
    real when_ps;
    when_ps = (RING_PHASE_NS + 5.0 + 10.0 * (r - 1)) * 1000.0;
    return int'($floor((when_ps - clk_low_ps) / clk_period_ps)) + 1;
  endfunction

  function automatic bit race_candidate(int record);
    logic [2:0] given;
    given = record_word(record, 0)[22:20];
    return given >= CLASS_SR_ALLOWED && given <= CLASS_UNKNOWN &&
           record_word(record, 5) != 32'hFFFF_FFFF && $signed(record_word(record, 0)[15:8]) < 127;
  endfunction

  // Case cycle of the beat that carries sample n of subchannel j
  function automatic int sample_cycle(int j, int n);
    int seen;
    seen = 0;
    for (int i = 0; i < beat_total; i++)
      if (int'(beat_mem[i][129:128]) == j) begin
        if (seen == n)
          return beat_cycle(i);
        seen++;
      end
    return -1;
  endfunction

  // Cycles from the last sample of a packet's SIGA2 window, as the design
  // places it (n_ref + 315), to its verdict on casc_out
  function automatic int decision_delay(int j, int record);
    return verdict_cycle[j] - case_base - sample_cycle(j, int'(record_word(record, 1)[15:0]) + 315);
  endfunction

  // Another packet of the color decided near this one would blur its count
  function automatic bit race_isolated(int record);
    for (int r = 0; r < record_total; r++)
      if (r != record && record_word(r, 0)[5:0] == record_word(record, 0)[5:0] &&
          record_word(r, 5) != 32'hFFFF_FFFF &&
          int'(record_word(r, 5)) > int'(record_word(record, 5)) - 3000 &&
          int'(record_word(r, 5)) < int'(record_word(record, 5)) + 3000)
        return 1'b0;
    return 1'b1;
  endfunction

  // The case plays with the table left empty, so the first packets of each
  // color come out as UNKNOWN_COLOR. Then each packet's color gets a word that
  // blocks reuse, and a timed write brings one that allows it, so the verdict
  // shows whether the write reached the table before the decision. The
  // verdict time is predicted from the packet's own n_ref, because n_ref moves
  // against the symbol end by up to a few samples. The write's offset from the
  // verdict is bisected to the decision and then swept past the hit-count
  // update.
  task automatic check_table_races(string name);
    int          order [$];
    int          new_before;
    int          old_after;
    int          sweep;
    int          points;
    int          saw_new;
    int          last_used;
    int          delay;
    logic [31:0] reply;

    main_reset(24);
    ring_idle();
    load_case(name, 4'hF);
    for (int r = 0; r < record_total; r++)
      if (race_candidate(r) && race_isolated(r))
        order.push_back(r);
    order.sort() with (record_word(item, 5));
    derive_classes = 1'b1;
    start_case_without_table(name);

    new_before = -1 << 20;
    old_after  = 1 << 20;
    sweep      = 0;
    points     = 0;
    saw_new    = 0;
    last_used  = -1 << 20;
    delay      = -1;
    foreach (order[n]) begin
      int          record;
      int          j;
      int          index;
      int          symbol_end;
      int          offset;
      int          predicted;
      int          start;
      int          shift;
      int          actual;
      bit          used_new;
      logic [5:0]  color;
      logic [18:0] count;
      record     = order[n];
      j          = int'(record_word(record, 0)[25:24]);
      color      = record_word(record, 0)[5:0];
      symbol_end = int'(record_word(record, 5));
      count      = 19'(16'h0100 * (n + 1) + 16'h0011);
      index      = 0;
      while (record_of[j][index] != record)
        index++;

      while (clk_count - case_base < symbol_end - 3000)
        @(posedge clk);
      if (delay < 0 || color == config_value[1][5:0] || symbol_end < last_used + 2000 ||
          clk_count - case_base > symbol_end - 1200) begin
        if (delay < 0) begin
          while (record_next[j] <= index)
            @(posedge clk);
          delay = decision_delay(j, record);
        end
        continue;
      end
      last_used = symbol_end;

      write_table(color, {19'h00055, 1'b1, 8'h80});
      ring_idle();
      wait_ring_cycles(2);
      if (new_before < -(1 << 19) && old_after > (1 << 19))
        offset = -90;
      else if (old_after > (1 << 19))
        offset = new_before + 12;
      else if (new_before < -(1 << 19))
        offset = old_after - 12;
      else if (old_after - new_before > 1)
        offset = (new_before + old_after) / 2;
      else begin
        offset = new_before - 1 + sweep % 12;
        sweep++;
      end
      predicted = sample_cycle(j, int'(record_word(record, 1)[15:0]) + 315) + case_base + delay;
      start     = ring_count + 40;
      while (clk_cycle_at_ring(start) < predicted + offset)
        start++;
      shift = clk_cycle_at_ring(start) - (predicted + offset);
      @(negedge clk);
      case_base   = case_base + shift;
      timed_frame = new_frame(0, {2'b00, CMD_TABLE_WRITE}, {2'b00, color}, {4'd0, count, 1'b1, 8'h7F},
                              USE_PLAIN);
      timed_cycle = start;
      timed_armed = 1'b1;

      while (record_next[j] <= index)
        @(posedge clk);
      ring_idle();
      if (timed_clk != clk_cycle_at_ring(start))
        fail($sformatf("bench ring phase model gives cycle %0d, the frame started in %0d",
                       clk_cycle_at_ring(start), timed_clk));
      actual   = timed_clk - verdict_cycle[j];
      delay    = decision_delay(j, record);
      used_new = verdict_byte[j][6:4] == CLASS_SR_ALLOWED;
      read_table(color, reply);
      if (reply[8:0] != 9'h17F)
        fail($sformatf("color %0d lost a table write %0d cycles before its verdict: word %07h",
                       color, -actual, reply[27:0]));
      if (used_new && reply[27:9] != count + 1'b1)
        fail($sformatf("color %0d: the verdict used a table write %0d cycles before it, but the count is %05h, expected %05h",
                       color, -actual, reply[27:9], count + 1'b1));
      if (!used_new && reply[27:9] != count && reply[27:9] != count + 1'b1)
        fail($sformatf("color %0d: table write %0d cycles before the verdict left count %05h, expected %05h or %05h",
                       color, -actual, reply[27:9], count, count + 1'b1));
      table_word[color]   = reply[27:0];
      table_known[color]  = 1'b1;
      table_alt_on[color] = 1'b0;
      if (used_new && actual > new_before)
        new_before = actual;
      if (!used_new && actual < old_after)
        old_after = actual;
      points++;
      saw_new += int'(used_new);
    end
    table_given = 1'b0;
    finish_case(name);
    derive_classes = 1'b0;
    $display("ring: table race over %0d packets, writes from %0d cycles before the verdict were used, from %0d not",
             points, -new_before, -old_after);
    if (unknown_seen == 0)
      fail("no packet of a color never written came out as UNKNOWN_COLOR");
    if (points < 4 || saw_new == 0 || saw_new == points)
      fail($sformatf("table race sweep reached %0d offsets, %0d before the decision", points, saw_new));
  endtask

  task automatic start_case_without_table(string name);
    int kept;
    kept = 0;
    for (int i = 0; i < group_size[0]; i++)
      if (ring_mem[group_first[0] + i][41:40] != CMD_TABLE_WRITE) begin
        ring_mem[group_first[0] + kept] = ring_mem[group_first[0] + i];
        kept++;
      end
    group_size[0] = kept;
    start_case(name);
  endtask

  // ===========================================================================
  // Cascade run
  // ===========================================================================

  task automatic run_cascade();
    bring_up();
    watchdog_ns = $realtime + 1.0e5;

    // Not owned: every byte passes
    write_register(REG_OWN, 32'h0000_0215);
    wait_cycles(64);

    // Owned, in each segment in turn
    for (int s = 0; s < 4; s++) begin
      write_register(REG_OWN, {15'd0, 1'b1, 6'd0, 2'(s), 2'b00, 6'(5 * s + 3)});
      wait_cycles(64);
      casc_mode = 2;
      wait_cycles(128);
      casc_mode = 3;
      wait_cycles(128);
      casc_mode = 0;
      wait_cycles(32);
    end

    // A main reset drops the own bytes and keeps the others flowing
    main_reset(40);
    wait_cycles(64);
    check_register_read(REG_OWN);
    write_register(REG_OWN, 32'h0001_0100);
    wait_cycles(64);
    measure_cascade();
    write_register(REG_OWN, 32'h0000_0000);
    wait_cycles(64);
    $display("FIGURE cascade_latency_cycles %0d", cascade_latency_max);
  endtask

  // ===========================================================================
  // Verdict clearing run
  // ===========================================================================

  // The detector's IDLE and STF states on its running sums, for synthetic
  // beats that follow a flush of zeros. The sums then cover the last 32
  // samples alone.
  localparam int PREDICT_ZEROS  = 480;
  localparam int PREDICT_SIGNAL = 320;

  bit                predict_on = 1'b0;
  int                predict_n        [4];
  bit                predict_stf      [4];
  int                predict_run      [4];
  int                predict_detects  [4];
  logic signed [7:0] predict_i        [4][32][4];
  logic signed [7:0] predict_q        [4][32][4];

  function automatic void predict_sample(int j, int k, logic [127:0] data);
    longint c_i;
    longint c_q;
    longint power;
    longint a16;
    int     slot;
    slot = predict_n[j] % 32;
    for (int a = 0; a < 4; a++) begin
      predict_i[j][slot][a] = data[32 * a + 8 +: 8];
      predict_q[j][slot][a] = data[32 * a + 24 +: 8];
    end
    c_i   = 0;
    c_q   = 0;
    power = 0;
    for (int d = 0; d < 16; d++) begin
      int now_slot;
      int old_slot;
      now_slot = (predict_n[j] - d + 64) % 32;
      old_slot = (predict_n[j] - d - 16 + 64) % 32;
      for (int a = 0; a < 4; a++) begin
        longint x_i;
        longint x_q;
        longint y_i;
        longint y_q;
        x_i = predict_i[j][now_slot][a];
        x_q = predict_q[j][now_slot][a];
        y_i = predict_i[j][old_slot][a];
        y_q = predict_q[j][old_slot][a];
        c_i   += x_i * y_i + x_q * y_q;
        c_q   += x_q * y_i - x_i * y_q;
        power += x_i * x_i + x_q * x_q;
      end
    end
    a16 = (c_i < 0 ? -c_i : c_i) + (c_q < 0 ? -c_q : c_q);
    predict_n[j]++;

    if (!predict_stf[j]) begin
      if (2 * a16 > power && power >= longint'(config_value[3][15:0]))
        predict_run[j]++;
      else
        predict_run[j] = 0;
      if (predict_run[j] == 32) begin
        predict_stf[j] = 1'b1;
        predict_run[j] = 0;
        predict_detects[j]++;
        detected(j, k);
      end
    end else begin
      predict_run[j]++;
      if (2 * a16 <= power)
        fail($sformatf("subchannel %0d: the synthetic signal would leave STF for WAIT", j));
      if (predict_run[j] == 200) begin
        predict_stf[j] = 1'b0;
        predict_run[j] = 0;
      end
    end
  endfunction

  // The acs case, whose subchannel 0 sends one packet twice so that its
  // verdict repeats the one before it, then on every subchannel a constant
  // signal, which is periodic in 16 samples. It is detected, clearing the
  // verdict byte left by the case, holds STF until its run of 200 ends and is
  // detected again at once, with no verdict standing.
  task automatic run_verdict_clear();
    int clears_before;
    int quiet_before;
    run_case("acs", 1'b0);
    $display("verdict_clear: acs gave %0d clears, %0d repeated verdicts, clear at most %0d cycles after its beat",
             clears_seen, repeats_seen, clear_delay_max);
    if (repeats_seen == 0)
      fail("no verdict repeated the one before it on its subchannel");
    if (clears_seen == 0)
      fail("no detection cleared a verdict byte");

    watchdog_ns   = $realtime + 1.0e5;
    clears_before = clears_seen;
    quiet_before  = quiet_detections;
    foreach (predict_n[j]) begin
      predict_n[j]       = 0;
      predict_stf[j]     = 1'b0;
      predict_run[j]     = 0;
      predict_detects[j] = 0;
      for (int m = 0; m < 32; m++)
        for (int a = 0; a < 4; a++) begin
          predict_i[j][m][a] = '0;
          predict_q[j][m][a] = '0;
        end
    end
    predict_on = 1'b1;
    for (int n = 0; n < PREDICT_ZEROS + PREDICT_SIGNAL; n++)
      for (int j = 0; j < 4; j++) begin
        directed_beats.push_back({1'b1, 2'(j), n < PREDICT_ZEROS ? 128'd0 : {8{16'h0800}}});
        repeat (9)
          directed_beats.push_back('0);
      end
    while (directed_beats.size() > 0)
      @(posedge clk);
    wait_cycles(2 * CLEAR_LIMIT);
    predict_on = 1'b0;
    $display("verdict_clear: constant signal gave %0d %0d %0d %0d detections, %0d clears, %0d with no verdict standing",
             predict_detects[0], predict_detects[1], predict_detects[2], predict_detects[3],
             clears_seen - clears_before, quiet_detections - quiet_before);
    foreach (predict_detects[j])
      if (predict_detects[j] != 2)
        fail($sformatf("subchannel %0d: %0d detections of the constant signal, expected 2", j, predict_detects[j]));
    if (clears_seen - clears_before != 4 || quiet_detections - quiet_before != 4)
      fail("the constant signal did not clear each verdict byte once and leave it at NONE once");
    $display("verdict_clear: clear at most %0d cycles after the beat that completed detection (limit %0d)",
             clear_delay_max, CLEAR_LIMIT);
  endtask

  // ===========================================================================
  // Short reset run
  // ===========================================================================

  // rst_n pulses low for 2 ns, or for 0.6 ns (less than a clk period), at
  // offsets that walk from before the request of a register write crosses to
  // the main domain until after the acknowledge is back. The command is
  // executed at the 3rd or 4th clk rise after its request, which is issued at
  // the 7th ring_clk rise after the one that takes the first byte. The
  // registers take their reset values at the 3rd or 4th clk rise after rst_n
  // falls and keep them until tready rises. Each pulse is classed from these
  // windows, and the reported status and LEVELS are checked against the class.
  localparam int  SHORT_STEPS    = 120;
  localparam real SHORT_FIRST_NS = -15.0;
  localparam real SHORT_STEP_NS  = 0.683;

  // The refused window of a 2 ns pulse is about 1 ns of offset wide, so the
  // last pulses are aimed at it from the clk phase of their request
  localparam int  SHORT_AIMED    = 8;

  localparam int PULSE_DONE   = 0;
  localparam int PULSE_NACK   = 1;
  localparam int PULSE_EITHER = 2;

  real main_fall_ns = 0.0;
  real main_rise_ns = 0.0;

  always @(negedge rst_n) main_fall_ns = $realtime;
  always @(posedge rst_n) main_rise_ns = $realtime;

  // Index of the first clk rise after t_ns, rise n coming at clk_low + n * period
  function automatic int clk_edge_after(real t_ns);
    real first_ns;
    real step_ns;
    first_ns = clk_low_ps / 1000.0;
    step_ns  = clk_period_ps / 1000.0;
    return int'($floor((t_ns - first_ns) / step_ns)) + 1;
  endfunction

  // Execution and reset windows of one pulse, as clk rise indices
  typedef struct {
    int exec_first;
    int exec_last;
    int reset_first;
    int reset_last;
    int ready_first;
    int ready_last;
  } windows_t;

  // A ring_clk rise that lands exactly on a clk rise leaves the order of the
  // two to the simulator, so the window then takes in both counts
  function automatic windows_t short_windows(real request_ns);
    windows_t w;
    w.exec_first  = clk_edge_after(request_ns - 0.001) + 2;
    w.exec_last   = clk_edge_after(request_ns + 0.001) + 3;
    w.reset_first = clk_edge_after(main_fall_ns) + 2;
    w.reset_last  = w.reset_first + 1;
    w.ready_first = clk_edge_after(main_rise_ns) + 3;
    w.ready_last  = w.ready_first + 1;
    return w;
  endfunction

  // DONE when every execution edge comes before the first possible reset
  // edge, NACK when every one falls between the last possible reset edge and
  // the first edge at which tready can rise
  function automatic int pulse_class(windows_t w);
    if (w.exec_last < w.reset_first)
      return PULSE_DONE;
    if (w.exec_first >= w.reset_last && w.exec_last < w.ready_first)
      return PULSE_NACK;
    return PULSE_EITHER;
  endfunction

  task automatic run_reset_short();
    int    classes     [3];
    int    outcomes    [3][2];
    string class_names [3];
    int    rises_before;
    int    falls_before;
    bring_up();
    rises_before     = tready_rise_at[4] + tready_rise_at[5];
    falls_before     = tready_fall_at[2] + tready_fall_at[3];
    first_command_on = 1'b0;
    readback_on      = 1'b0;
    classes          = '{default: 0};
    outcomes         = '{default: '{default: 0}};
    class_names      = '{"DONE", "NACK", "either"};
    watchdog_ns      = $realtime + 2.0e5;

    for (int step = 0; step < SHORT_STEPS + SHORT_AIMED; step++) begin
      real         offset_ns;
      real         width_ns;
      real         request_ns;
      int          start;
      int          kind;
      int          class_of;
      int          request_edge;
      bit          before_possible;
      bit          after_possible;
      windows_t    w;
      string       where;
      logic [31:0] value;
      logic [31:0] reply;
      logic [2:0]  status;
      logic [2:0]  read_status;

      // A register that the reset must restore
      kind = step % 3;
      case (kind)
        0: write_register(REG_OWN, {15'd0, 1'b1, 6'd0, 2'(step / 3), 2'b00, 6'(step)});
        1: write_register(REG_DETECT, {4'd0, 12'(step + 17), 16'(step * 311 + 5)});
        default: write_table(6'(40 + step % 16), {19'(step), 1'b1, 8'(step)});
      endcase

      // The write and the pulse
      ring_idle();
      wait_ring_cycles(2);
      start       = ring_count + 6;
      value       = {16'd0, 8'(8'h10 + step), 8'(8'hE0 - step)};
      timed_frame = new_frame(0, {2'b00, CMD_REG_WRITE}, REG_LEVELS, value, USE_CAPTURE);
      timed_cycle = start;
      timed_armed = 1'b1;
      offset_ns   = SHORT_FIRST_NS + SHORT_STEP_NS * step;
      width_ns    = step % 4 == 3 ? 0.6 : 2.0;
      request_ns  = RING_PHASE_NS + 10.0 * (start + REQUEST_RING_CYCLE);

      // Aimed pulses fall 0.25 to 0.95 ns before the last clk rise ahead of the request
      if (step >= SHORT_STEPS) begin
        offset_ns = clk_low_ps / 1000.0 + (clk_edge_after(request_ns) - 1) * clk_period_ps / 1000.0 -
                    0.25 - 0.1 * (step - SHORT_STEPS) - request_ns;
        width_ns  = 2.0;
      end
      pulse_main(request_ns + offset_ns, width_ns);
      wait_frame(int'(timed_frame.id));
      status = frame_status[timed_frame.id];
      if (status != FRAME_DONE && status != FRAME_NACK)
        fail($sformatf("write cut by a %0.1f ns rst_n pulse %0.2f ns from its request ended with status %0d",
                       width_ns, offset_ns, status));
      while (!main_active)
        @(negedge clk);
      ring_idle();

      // Class of the pulse
      w               = short_windows(request_ns);
      class_of        = pulse_class(w);
      before_possible = w.exec_first < w.reset_last;
      after_possible  = w.exec_last >= w.ready_first;
      request_edge    = clk_edge_after(request_ns);
      where = $sformatf("%0.1f ns rst_n pulse %0.2f ns from the request (step %0d, clk rises after the request: execution %0d-%0d, reset %0d-%0d, tready %0d-%0d)",
                        width_ns, offset_ns, step,
                        w.exec_first - request_edge + 1, w.exec_last - request_edge + 1,
                        w.reset_first - request_edge + 1, w.reset_last - request_edge + 1,
                        w.ready_first - request_edge + 1, w.ready_last - request_edge + 1);
      classes[class_of]++;
      outcomes[class_of][status == FRAME_NACK]++;
      if (class_of == PULSE_DONE && status != FRAME_DONE)
        fail($sformatf("write refused with NACK, but it is executed before the reset edge: %s", where));
      if (class_of == PULSE_NACK && status != FRAME_NACK)
        fail($sformatf("write reported DONE, but the main domain is in reset at every edge that could execute it: %s",
                       where));

      // LEVELS against the outcome
      send(new_frame(0, {2'b00, CMD_REG_READ}, REG_LEVELS, '0, USE_CAPTURE), read_status, reply);
      if (read_status != FRAME_DONE)
        fail($sformatf("read of LEVELS after a %s ended with status %0d", where, read_status));
      if (status == FRAME_NACK && reply != LEVELS_RESET)
        fail($sformatf("write refused with NACK, but LEVELS reads %08h, not the reset value, after a %s",
                       reply, where));
      if (status == FRAME_DONE && reply == LEVELS_RESET && !before_possible)
        fail($sformatf("write done after the reset, but LEVELS reads the reset value after a %s", where));
      if (status == FRAME_DONE && reply == value && !after_possible)
        fail($sformatf("write done before the reset edge, but LEVELS still holds it after a %s", where));
      if (status == FRAME_DONE && reply != value && reply != LEVELS_RESET)
        fail($sformatf("LEVELS reads %08h after a %s, neither %08h nor the reset value", reply, where, value));
      config_value[2]  = reply;
      config_alt_on[2] = 1'b0;

      // The whole domain was reset
      case (kind)
        0: check_register_read(REG_OWN);
        1: check_register_read(REG_DETECT);
        default: check_register_read(REG_VALID_HI);
      endcase
      if (tready_fall_at[2] + tready_fall_at[3] - falls_before != step + 1)
        fail($sformatf("tready did not fall for the %s", where));
    end

    foreach (classes[c])
      $display("reset_short: %0d pulses of class %s: %0d DONE, %0d NACK",
               classes[c], class_names[c], outcomes[c][0], outcomes[c][1]);
    $display("reset_short: tready fell at edge 2 %0d times, 3 %0d times; rose at edge 4 %0d times, 5 %0d times",
             tready_fall_at[2], tready_fall_at[3], tready_rise_at[4], tready_rise_at[5]);
    if (classes[PULSE_DONE] == 0 || classes[PULSE_NACK] == 0)
      fail("the pulses did not reach both a write that must be done and one that must be refused");
    if (tready_rise_at[4] + tready_rise_at[5] - rises_before != SHORT_STEPS + SHORT_AIMED)
      fail("tready did not rise once after each pulse");
  endtask

  // ===========================================================================
  // Reset edge run
  // ===========================================================================

  // With beats and ring frames running, each reset input falls and rises at
  // points inside its clock period. The monitors check the outputs against
  // the edges, the merge against tready, and the first beat and the first
  // frame after each reset.
  localparam int EDGE_TRIALS = 6;

  task automatic run_reset_edges();
    real fractions [EDGE_TRIALS];
    int  beats_before;
    int  commands_before;
    int  rises_before;
    bring_up();
    first_command_on = 1'b1;
    readback_on      = 1'b0;
    watchdog_ns      = $realtime + 2.0e5;
    fractions        = '{0.13, 0.31, 0.48, 0.62, 0.79, 0.94};
    write_register(REG_OWN, 32'h0001_000C);
    noise_on         = 1'b1;
    beats_before     = first_beats;
    commands_before  = first_commands;
    rises_before     = tready_rise_at[4] + tready_rise_at[5];

    for (int trial = 0; trial < EDGE_TRIALS; trial++) begin
      real period;
      real fall_ns;
      real width_ns;
      int  start;
      int  edges_before;

      // Main reset with a ring read in flight
      period           = clk_period_ps / 1000.0;
      first_command_on = 1'b0;
      ring_hi.push_back(new_frame(0, {2'b00, CMD_REG_READ}, REG_ID, '0, USE_PLAIN));
      wait_ring_cycles(12);
      @(posedge clk);
      edges_before = tready_fall_at[2] + tready_fall_at[3];
      fall_ns  = $realtime + 3.0 * period + fractions[trial] * period;
      width_ns = (9.0 + fractions[(trial + 2) % EDGE_TRIALS] - fractions[trial]) * period;
      pulse_main(fall_ns, width_ns);
      #(width_ns + 4.0);
      while (!main_active)
        @(negedge clk);
      if (tready_fall_at[2] + tready_fall_at[3] != edges_before + 1)
        fail($sformatf("tready did not fall for the rst_n edge at fraction %0.2f", fractions[trial]));
      ring_idle();
      write_register(REG_OWN, 32'h0001_000C);

      // Ring reset while a frame leaves on ring_out
      first_command_on = 1'b1;
      ring_idle();
      wait_ring_cycles(2);
      start       = ring_count + 6;
      timed_frame = new_frame(8'(1 + trial), {2'b00, CMD_REG_READ}, REG_ID, '0, USE_PLAIN);
      timed_cycle = start;
      timed_armed = 1'b1;
      fall_ns  = RING_PHASE_NS + 10.0 * (start + RING_LATENCY + 1 + trial % 5 + fractions[trial]);
      width_ns = 10.0 * (3.0 + fractions[(trial + 3) % EDGE_TRIALS]);
      pulse_ring(fall_ns, width_ns);
      #(fall_ns + width_ns + 1.0 - $realtime);
      ring_idle();
    end
    noise_on = 1'b0;
    wait_cycles(64);
    check_register_read(REG_ID);
    $display("reset_edges: %0d main and %0d ring resets between edges; %0d first beats and %0d first frames after them; %0d frames cut on ring_out",
             EDGE_TRIALS, EDGE_TRIALS, first_beats - beats_before, first_commands - commands_before, runs_cut);
    $display("reset_edges: tready fell at edge 2 %0d times, 3 %0d times; rose at edge 4 %0d times, 5 %0d times; %0d beats taken before it fell",
             tready_fall_at[2], tready_fall_at[3], tready_rise_at[4], tready_rise_at[5], taken_in_reset);
    if (tready_rise_at[4] + tready_rise_at[5] - rises_before != EDGE_TRIALS)
      fail("tready did not rise once after each main reset");
    if (first_beats - beats_before != EDGE_TRIALS)
      fail("a beat was not taken in the first cycle after each main reset");
    if (first_commands - commands_before != EDGE_TRIALS)
      fail("a frame did not start in the first ring cycle after each reset");
    if (runs_cut == 0)
      fail("no ring reset cut a frame on ring_out");
  endtask

  // ===========================================================================
  // Ring frame run
  // ===========================================================================

  // Raw bytes from a frame: its first count bytes, then valid low
  task automatic send_raw(frame_t f, int count, int at);
    for (int i = 0; i < count; i++)
      raw_ring.push_back({1'b1, i < 7 ? frame_byte(f, i) : 8'($urandom)});
    raw_ring.push_back({1'b0, 8'h00});
    raw_start = at;
    while (raw_ring.size() > 0)
      @(posedge ring_clk);
  endtask

  // A write that must never be executed, then a good read 16 idle cycles later
  int runs_discarded = 0;

  task automatic discarded_write(int count, logic [7:0] hop, int at);
    frame_t bad;
    bad = new_frame(hop, {2'b00, CMD_REG_WRITE}, REG_LEVELS, 32'h0000_1357 + 32'(count), USE_PLAIN);
    frame_status[bad.id] = FRAME_LOST;
    send_raw(bad, count, at);
    runs_discarded++;
    check_register_read(REG_LEVELS);
  endtask

  task automatic run_ring_frames();
    logic [2:0]  status;
    logic [31:0] reply;
    int          rise;
    int          commands_before;
    int          long_runs [4];
    long_runs = '{8, 9, 13, 14};
    bring_up();
    first_command_on = 1'b0;
    readback_on      = 1'b0;
    watchdog_ns      = $realtime + 2.0e5;
    write_register(REG_LEVELS, 32'h0000_A1B2);

    // Runs of 1 to 6 bytes, then runs longer than a frame
    for (int count = 1; count <= 6; count++) begin
      discarded_write(count, 8'h00, 0);
      discarded_write(count, 8'h03, 0);
    end
    foreach (long_runs[i]) begin
      discarded_write(long_runs[i], 8'h00, 0);
      discarded_write(long_runs[i], 8'h02, 0);
    end

    // A ring reset that ends while a frame arrives. A run whose first byte
    // is taken by the 3rd edge after the rise began in reset, so its rest is
    // dropped. A first byte at the 4th edge is not sent, because the node may
    // leave reset at that edge or at the next.
    for (int first = -2; first <= 2; first++) begin
      ring_idle();
      wait_ring_cycles(2);
      ring_reset_cycle  = ring_count + 4;
      ring_reset_length = 6;
      rise              = ring_reset_cycle + ring_reset_length;
      discarded_write(7, 8'h00, rise + first);
      if (ring_rise_edge != rise)
        fail($sformatf("ring_rst_n rose before edge %0d, the bench placed it before %0d", ring_rise_edge, rise));
    end

    // A write whose first byte comes in the first cycle after the ring reset
    first_command_on = 1'b1;
    commands_before  = first_commands;
    for (int trial = 0; trial < 4; trial++) begin
      frame_t      first_write;
      logic [31:0] value;
      ring_idle();
      wait_ring_cycles(2);
      ring_reset_cycle  = ring_count + 4;
      ring_reset_length = 3 + trial;
      rise              = ring_reset_cycle + ring_reset_length;
      value             = {16'd0, 8'(8'h31 + 16 * trial), 8'(8'hC4 - trial)};
      while (ring_rst_n !== 1'b0)
        @(posedge ring_clk);
      first_write = new_frame(0, {2'b00, CMD_REG_WRITE}, REG_LEVELS, value, USE_PLAIN);
      ring_hi.push_back(first_write);
      wait_frame(int'(first_write.id));
      if (frame_start[first_write.id] != rise + RING_FIRST_EDGE)
        fail($sformatf("first write after a ring reset started in ring cycle %0d, %0d after ring_rst_n rose, expected %0d",
                       frame_start[first_write.id], frame_start[first_write.id] - rise, RING_FIRST_EDGE));
      if (frame_status[first_write.id] != FRAME_DONE)
        fail($sformatf("write in the first ring cycle after a ring reset ended with status %0d, expected DONE",
                       frame_status[first_write.id]));
      check_register_read(REG_LEVELS);
    end
    first_command_on = 1'b0;

    // A ring reset while the node sends a frame cuts it after 1 to 7 bytes
    for (int cut = 0; cut < 8; cut++) begin
      int start;
      ring_idle();
      wait_ring_cycles(2);
      start             = ring_count + 6;
      timed_frame       = new_frame(8'h05, {2'b00, CMD_REG_WRITE}, REG_DETECT, $urandom, USE_PLAIN);
      timed_cycle       = start;
      timed_armed       = 1'b1;
      ring_reset_cycle  = start + RING_LATENCY - 1 + cut;
      ring_reset_length = 4;
      while (ring_reset_cycle >= 0 || ring_low)
        @(posedge ring_clk);
      ring_idle();
      send(new_frame(8'h05, {2'b00, CMD_REG_READ}, REG_ID, $urandom, USE_PLAIN), status, reply);
      if (status != FRAME_PASSED)
        fail($sformatf("frame after a ring reset that cut one on ring_out ended with status %0d", status));
    end

    // Writes land on their registers
    write_register(REG_OWN, 32'h0001_0227);
    write_register(REG_LEVELS, 32'h0000_8DC3);
    write_register(REG_DETECT, 32'h0123_0456);
    write_table(6'd33, 28'h0ABC_D5E);
    for (int a = 0; a <= 6; a++)
      check_register_read(8'(a));
    read_table(6'd33, reply);
    if (reply[27:0] != 28'h0ABC_D5E)
      fail($sformatf("color 33 table word is %07h, expected 0ABCD5E", reply[27:0]));
    $display("ring_frames: %0d runs discarded on ring_in, %0d frames cut on ring_out, %0d writes in the first cycle after a ring reset, %0d frames in all",
             runs_discarded, runs_cut, first_commands - commands_before, frame_serial);
    if (runs_cut < 6)
      fail($sformatf("only %0d ring resets cut a frame on ring_out", runs_cut));
  endtask

  // ===========================================================================
  // Stopped clock run
  // ===========================================================================

  // clk stops after the third rise that follows the request of a table read,
  // before the read can return, and stays low until the frame has left. The
  // frame then leaves with NACK, or with DONE and the word read, and the read
  // is executed once clk runs again (design specification, section 10). Each
  // trial adds one command ahead of the next, so the acknowledge toggle stands
  // at either level when the read arrives. The stopped rises are skipped,
  // which keeps the phase of clk but not clk_count, so this run comes last in
  // its simulation.
  localparam int STOP_TRIALS = 4;

  task automatic run_clock_stop();
    int outcomes [2];
    bring_up();
    first_command_on = 1'b0;
    readback_on      = 1'b0;
    watchdog_ns      = $realtime + 1.0e5;
    outcomes         = '{default: 0};
    write_table(6'd17, 28'h0D1_7A11);
    write_table(6'd18, 28'h02E_8B22);

    for (int trial = 0; trial < STOP_TRIALS; trial++) begin
      frame_t      f;
      int          start;
      real         request_ns;
      logic [31:0] reply;
      for (int extra = 0; extra <= trial; extra++)
        read_table(6'd18, reply);
      ring_idle();
      wait_ring_cycles(2);
      start = ring_count + 6 + trial;
      while (!ring_rise_clear(start + REQUEST_RING_CYCLE))
        start++;
      request_ns  = RING_PHASE_NS + 10.0 * (start + REQUEST_RING_CYCLE);
      f           = new_frame(0, {2'b00, CMD_TABLE_READ}, 8'd17, '0, USE_PLAIN);
      timed_frame = f;
      timed_cycle = start;
      timed_armed = 1'b1;
      #(request_ns - $realtime + 0.001);
      repeat (3) @(posedge clk);
      clock_held = 1'b1;
      clk_skip   = 1 << 20;
      wait_frame(int'(f.id));
      clk_skip   = 0;
      @(posedge clk);
      clock_held = 1'b0;
      outcomes[frame_status[f.id] == FRAME_NACK]++;
      if (frame_status[f.id] != FRAME_DONE && frame_status[f.id] != FRAME_NACK)
        fail($sformatf("table read with clk stopped ended with status %0d", frame_status[f.id]));
      wait_cycles(64);
      ring_idle();
      check_register_read(REG_VALID_LO);
    end
    $display("clock_stop: %0d table reads with clk stopped after the request: %0d DONE, %0d NACK",
             STOP_TRIALS, outcomes[0], outcomes[1]);
  endtask

  // ===========================================================================
  // Runs after a main reset
  // ===========================================================================

  // The limits, edge_exit and acs_tie cases count their sample indices from a
  // main reset, so a run that follows another in the same simulation starts
  // with one. It also clears the ownership of casc_out that the run before
  // left, which the deadline check would otherwise take for this case's.
  task automatic run_after_reset(string name);
    if (brought_up) begin
      main_reset(24);
      ring_idle();
    end
    run_case(name, 1'b0);
  endtask

  // ===========================================================================
  // Runs judged as sent
  // ===========================================================================

  // Like the limits case, these count their sample indices from a main reset
  task automatic run_sent(string name);
    if (brought_up) begin
      main_reset(24);
      ring_idle();
    end
    case_latency_max = -1;
    run_case(name, 1'b0);
    $display("%s: largest verdict latency %0d cycles from the deciding symbol as sent", name,
             case_latency_max);
  endtask

  // ===========================================================================
  // EXTRA_SOFT run
  // ===========================================================================

  // Each SIGA1 and SIGA2 job writes its four EXTRA soft bits, so a read of
  // EXTRA_SOFT1 or EXTRA_SOFT2 must return the value of the job before or of
  // the new one, never a mixture. One read of each register is placed for
  // every packet, at an offset from the beat with the last sample of its
  // window (n_ref + 235 and n_ref + 315). The offsets first bisect the update
  // within EXTRA_WINDOW cycles, then walk across it in EXTRA_STEP steps. A
  // mixed read is listed and the run goes on, so that both registers are
  // judged before it fails.
  localparam int EXTRA_WINDOW = 400;
  localparam int EXTRA_STEP   = 4;
  localparam int EXTRA_BEFORE = 48;
  localparam int EXTRA_SHOWN  = 4;

  task automatic run_extra_soft();
    int probe_record [$];
    int probe_kind   [$];
    int probe_anchor [$];
    int order        [$];
    int old_last     [2];
    int new_first    [2];
    int walk         [2];
    int reads        [2];
    int mixed_free   [2];
    int mixed        [2];

    if (brought_up) begin
      main_reset(24);
      ring_idle();
    end
    load_case("extra_soft", 4'hF);
    bring_up();
    for (int r = 0; r < record_total; r++)
      for (int g = 0; g < 2; g++) begin
        int j;
        j = int'(record_word(r, 0)[25:24]);
        probe_record.push_back(r);
        probe_kind.push_back(g);
        probe_anchor.push_back(sample_cycle(j, int'(record_word(r, 1)[15:0]) + 235 + 80 * g));
      end
    foreach (probe_record[p])
      order.push_back(p);
    order.sort() with (probe_anchor[item]);
    start_case("extra_soft");

    old_last   = '{0, 0};
    new_first  = '{EXTRA_WINDOW, EXTRA_WINDOW};
    walk       = '{-1, -1};
    reads      = '{0, 0};
    mixed_free = '{0, 0};
    mixed      = '{0, 0};
    foreach (order[n]) begin
      int          p;
      int          record;
      int          g;
      int          j;
      int          index;
      int          anchor;
      int          offset;
      int          target;
      int          start;
      logic [7:0]  address;
      logic [19:0] old_value;
      logic [19:0] new_value;
      logic [19:0] seen;
      logic [2:0]  status;
      p       = order[n];
      record  = probe_record[p];
      g       = probe_kind[p];
      anchor  = probe_anchor[p];
      j       = int'(record_word(record, 0)[25:24]);
      address = (g == 0 ? REG_EXTRA1 : REG_EXTRA2) + 8'(j);
      index   = 0;
      while (record_of[j][index] != record)
        index++;
      new_value = record_word(record, 3 + g)[19:0];
      old_value = index > 0 ? record_word(record_of[j][index - 1], 3 + g)[19:0] : 20'd0;
      if (anchor < 0 || clk_count - case_base > anchor - PROBE_LEAD)
        continue;

      // Offset
      if (new_first[g] - old_last[g] > 1) begin
        offset = (old_last[g] + new_first[g]) / 2;
      end else begin
        if (walk[g] < 0)
          walk[g] = 0;
        offset  = old_last[g] - EXTRA_BEFORE + EXTRA_STEP * walk[g];
        walk[g] = offset + EXTRA_STEP > new_first[g] + EXTRA_BEFORE ? 0 : walk[g] + 1;
      end

      // Frame placement
      while (clk_count - case_base < anchor - PROBE_LEAD)
        @(posedge clk);
      @(negedge clk);
      target = case_base + anchor + offset;
      start  = ring_count + 7 + RING_GAP + 8;
      while (clk_cycle_at_ring_rise(start + REQUEST_RING_CYCLE) < target ||
             !ring_rise_clear(start + REQUEST_RING_CYCLE))
        start++;
      case_base   = case_base + clk_cycle_at_ring_rise(start + REQUEST_RING_CYCLE) - target;
      timed_frame = new_frame(0, {2'b00, CMD_REG_READ}, address, '0, USE_CAPTURE);
      timed_cycle = start;
      timed_armed = 1'b1;
      wait_frame(int'(timed_frame.id));
      status = frame_status[timed_frame.id];
      seen   = frame_reply[timed_frame.id][19:0];
      if (status != FRAME_DONE)
        fail($sformatf("EXTRA_SOFT%0d read of subchannel %0d ended with status %0d", g + 1, j, status));
      reads[g]++;

      // Old or new, never a mixture
      if (seen != old_value && seen != new_value) begin
        if (mixed[g] < EXTRA_SHOWN)
          $display("extra_soft: EXTRA_SOFT%0d of subchannel %0d reads %05h %0d cycles after the beat with the last sample of the SIGA%0d window, neither the previous job's %05h nor the new job's %05h",
                   g + 1, j, seen, offset, g + 1, old_value, new_value);
        mixed[g]++;
        continue;
      end
      if (old_value == new_value)
        continue;
      mixed_free[g]++;
      if (seen == old_value && offset > old_last[g] && offset < new_first[g])
        old_last[g] = offset;
      if (seen == new_value && offset < new_first[g] && offset > old_last[g])
        new_first[g] = offset;
    end
    finish_case("extra_soft");

    for (int g = 0; g < 2; g++)
      $display("extra_soft: %0d EXTRA_SOFT%0d reads, %0d mixed, %0d between different values, old value until %0d cycles after the window, new from %0d",
               reads[g], g + 1, mixed[g], mixed_free[g], old_last[g], new_first[g]);
    for (int g = 0; g < 2; g++) begin
      if (mixed[g] > 0)
        fail($sformatf("%0d EXTRA_SOFT%0d reads held soft bits of two jobs", mixed[g], g + 1));
      if (new_first[g] - old_last[g] > 1 || walk[g] < 0)
        fail($sformatf("the EXTRA_SOFT%0d reads did not close in on the update and walk across it", g + 1));
    end
  endtask

  // ===========================================================================
  // Runs
  // ===========================================================================

  // Several runs may share one simulation, named in turn: +test=a,b
  initial begin : main_sequence
    string names [$];
    string list;
    int    from;
    void'($value$plusargs("test=%s", test_name));
    list = test_name;
    from = 0;
    for (int i = 0; i <= list.len(); i++)
      if (i == list.len() || list[i] == ",") begin
        names.push_back(list.substr(from, i - 1));
        from = i + 1;
      end
    $display("opd_tb: test %s, clk %0.3f ns", test_name, period_ns);
    foreach (names[n]) begin
      test_name = names[n];
      if (n > 0 && names[n - 1] == "clock_stop")
        fail("clock_stop leaves clk_count behind the clock, so it must be the last run");
      case (test_name)
        "workload":      run_case("workload", 1'b1);
        "formats":       run_case("formats", 1'b0);
        "cfo_noise":     run_case("cfo_noise", 1'b0);
        "latency":       run_case("latency", 1'b0);
        "tones":         run_case("tones", 1'b0);
        "acs":           run_case("acs", 1'b0);
        "reset_main":    run_reset_main();
        "reset_ring":    run_reset_ring();
        "ring":          run_ring();
        "cascade":       run_cascade();
        "levels":        run_timing("levels");
        "verdict_clear": run_verdict_clear();
        "reset_short":   run_reset_short();
        "reset_edges":   run_reset_edges();
        "ring_frames":   run_ring_frames();
        "limits":        run_after_reset("limits");
        "clock_stop":    run_clock_stop();
        "line_rate":     run_sent("line_rate");
        "min_spacing":   run_sent("min_spacing");
        "late_alone":    run_sent("late_alone");
        "late_four":     run_sent("late_four");
        "lost_lsig":     run_sent("lost_lsig");
        "weak_four":     run_sent("weak_four");
        "weak_late_four": run_sent("weak_late_four");
        "weak_late_alone": run_sent("weak_late_alone");
        "extra_soft":    run_extra_soft();
        "edge_exit":     run_after_reset("edge_exit");
        "acs_tie":       run_after_reset("acs_tie");
        default:         fail($sformatf("no test named %s", test_name));
      endcase
      ring_idle();
      if (!failed)
        $display("opd_tb: %s done at %0.0f ns", test_name, $realtime);
    end
    ring_idle();
    wait_cycles(16);
    if (!failed) begin
      $display("BENCH PASS");
      $finish;
    end
  end

endmodule

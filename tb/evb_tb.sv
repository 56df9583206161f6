// Top-level self-checking testbench of the event builder
`timescale 1ns/1ps

module evb_tb;

  // Record opcodes of tests/cases/NAME.expected
  localparam logic [7:0] OP_RUN = 8'h01;
  localparam logic [7:0] OP_FRAG = 8'h02;
  localparam logic [7:0] OP_EVENT = 8'h03;
  localparam logic [7:0] OP_END = 8'h0F;
  localparam logic [7:0] OP_SEND = 8'h10;
  localparam logic [7:0] OP_WAIT_SENT = 8'h11;
  localparam logic [7:0] OP_WAIT = 8'h12;
  localparam logic [7:0] OP_QUIET = 8'h13;
  localparam logic [7:0] OP_WRITE = 8'h14;
  localparam logic [7:0] OP_READ = 8'h15;
  localparam logic [7:0] OP_EVT_READY = 8'h16;
  localparam logic [7:0] OP_STRAG_READY = 8'h17;
  localparam logic [7:0] OP_ABORT = 8'h18;
  localparam logic [7:0] OP_WAIT_EVT_HEADER = 8'h19;
  localparam logic [7:0] OP_WAIT_FRAG = 8'h1A;
  localparam logic [7:0] OP_WAIT_EVENT = 8'h1B;
  localparam logic [7:0] OP_RESET = 8'h1C;
  localparam logic [7:0] OP_RESET_AT = 8'h1D;
  localparam logic [7:0] OP_RESUME = 8'h1E;
  localparam logic [7:0] OP_CHECK_IDLE = 8'h1F;
  localparam logic [7:0] OP_CHECK_COUNTERS = 8'h20;
  localparam logic [7:0] OP_MEASURE_START = 8'h21;
  localparam logic [7:0] OP_MEASURE_STOP = 8'h22;
  localparam logic [7:0] OP_CHECK_LATENCY = 8'h23;
  localparam logic [7:0] OP_FIGURES = 8'h24;
  localparam logic [7:0] OP_ABORT_BLOCKED = 8'h25;
  localparam logic [7:0] OP_NOTE = 8'h26;
  localparam logic [7:0] OP_ABORT_AT = 8'h27;
  localparam logic [7:0] OP_INPUTS_HELD = 8'h28;
  localparam logic [7:0] OP_MARK = 8'h29;

  // Fragment outcomes and flags, as the model writes them
  localparam int OUT_EVENT = 1;
  localparam int OUT_STRAG = 2;
  localparam int OUT_NONE = 4;
  localparam int FLAG_MALFORMED = 1;
  localparam int FLAG_OVERSIZE = 2;
  localparam int FLAG_CUT = 4;
  localparam int FLAG_CORE_RESET = 8;
  localparam int FLAG_STEADY = 16;
  localparam int FLAG_AT = 32;
  localparam int FATE_MUST = 0;
  localparam int FATE_MAYBE = 1;
  localparam int FATE_NEVER = 2;

  // Source-side fragment states
  localparam int ST_IDLE = 0;
  localparam int ST_QUEUED = 1;
  localparam int ST_SENDING = 2;
  localparam int ST_SENT = 3;
  localparam int ST_FLUSHED = 4;
  localparam int ST_CUT = 5;

  localparam int MAX_FRAGS = 16384;
  localparam int MAX_EVENTS = 8192;
  localparam int MAX_RECORDS = 1 << 19;
  localparam int MAX_WORDS = 256;
  localparam int MAX_BEATS = 960;

  localparam logic [11:0] A_SOURCE_ENABLE = 12'h004;
  localparam logic [11:0] A_TIMEOUT = 12'h008;
  localparam logic [11:0] A_STATUS = 12'h00C;
  localparam logic [11:0] A_DECISION_MAX = 12'h038;
  localparam logic [11:0] A_READ_LATENCY_MAX = 12'h03C;

  // Clocks and resets
  real core_period = 8.5;
  real link_period = 24.95;
  logic core_clk = 1'b0;
  logic link_clk = 1'b0;
  logic clocks_on = 1'b0;
  logic core_rst_n = 1'b1;
  logic link_rst_n = 1'b1;
  logic axil_rst_n = 1'b1;
  logic scan_mode = 1'b0;

  // DUT ports
  logic [127:0] src_tdata = '0;
  logic [7:0] src_tvalid = '0;
  logic [7:0] src_tlast = '0;
  wire [7:0] src_tready;
  wire [63:0] evt_tdata;
  wire [7:0] evt_tkeep;
  wire evt_tuser;
  wire evt_tlast;
  wire evt_tvalid;
  logic evt_tready = 1'b1;
  wire [63:0] strag_tdata;
  wire [7:0] strag_tkeep;
  wire strag_tuser;
  wire strag_tlast;
  wire strag_tvalid;
  logic strag_tready = 1'b1;
  logic [23:0] abort_evn = '0;
  logic abort_valid = 1'b0;
  wire abort_ready;
  logic [263:0] trk_in = '0;
  wire [263:0] trk_out;
  wire [7:0] scan_out;
  wire axil_clk;
  logic [11:0] axil_awaddr = '0;
  logic axil_awvalid = 1'b0;
  wire axil_awready;
  logic [31:0] axil_wdata = '0;
  logic [3:0] axil_wstrb = '0;
  logic axil_wvalid = 1'b0;
  wire axil_wready;
  wire [1:0] axil_bresp;
  wire axil_bvalid;
  logic axil_bready = 1'b0;
  logic [11:0] axil_araddr = '0;
  logic axil_arvalid = 1'b0;
  wire axil_arready;
  wire [31:0] axil_rdata;
  wire [1:0] axil_rresp;
  wire axil_rvalid;
  logic axil_rready = 1'b0;

  evb_top dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .link_clk(link_clk),
    .link_rst_n(link_rst_n),
    .src_tdata(src_tdata),
    .src_tvalid(src_tvalid),
    .src_tready(src_tready),
    .src_tlast(src_tlast),
    .evt_tdata(evt_tdata),
    .evt_tkeep(evt_tkeep),
    .evt_tuser(evt_tuser),
    .evt_tlast(evt_tlast),
    .evt_tvalid(evt_tvalid),
    .evt_tready(evt_tready),
    .strag_tdata(strag_tdata),
    .strag_tkeep(strag_tkeep),
    .strag_tuser(strag_tuser),
    .strag_tlast(strag_tlast),
    .strag_tvalid(strag_tvalid),
    .strag_tready(strag_tready),
    .abort_evn(abort_evn),
    .abort_valid(abort_valid),
    .abort_ready(abort_ready),
    .scan_en(1'b0),
    .scan_mode(scan_mode),
    .scan_in(8'h00),
    .scan_out(scan_out),
    .trk_in(trk_in),
    .trk_out(trk_out),
    .axil_clk(axil_clk),
    .axil_rst_n(axil_rst_n),
    .axil_awaddr(axil_awaddr),
    .axil_awvalid(axil_awvalid),
    .axil_awready(axil_awready),
    .axil_wdata(axil_wdata),
    .axil_wstrb(axil_wstrb),
    .axil_wvalid(axil_wvalid),
    .axil_wready(axil_wready),
    .axil_bresp(axil_bresp),
    .axil_bvalid(axil_bvalid),
    .axil_bready(axil_bready),
    .axil_araddr(axil_araddr),
    .axil_arvalid(axil_arvalid),
    .axil_arready(axil_arready),
    .axil_rdata(axil_rdata),
    .axil_rresp(axil_rresp),
    .axil_rvalid(axil_rvalid),
    .axil_rready(axil_rready)
  );

  // Expected file and its tables
  logic [63:0] records [0:MAX_RECORDS-1];
  int record_count;
  int step_start;
  string test_name;
  int watchdog_us;
  int frag_count;

  logic [2:0] f_port [MAX_FRAGS];
  logic [23:0] f_evn [MAX_FRAGS];
  int f_len [MAX_FRAGS];
  logic [31:0] f_seed [MAX_FRAGS];
  int f_gap [MAX_FRAGS];
  int f_idle [MAX_FRAGS];
  int f_hold [MAX_FRAGS];
  int f_flags [MAX_FRAGS];
  int f_nwords [MAX_FRAGS];
  logic [7:0] f_lastkeep [MAX_FRAGS];
  int f_out [MAX_FRAGS];
  logic [31:0] f_ekey [MAX_FRAGS];
  int f_next_same [MAX_FRAGS];
  int f_state [MAX_FRAGS];
  int f_seen [MAX_FRAGS];
  realtime f_done_time [MAX_FRAGS];
  int frag_head [logic [31:0]];

  int event_count;
  int event_index [logic [31:0]];
  logic [31:0] e_key [MAX_EVENTS];
  int e_fate [MAX_EVENTS];
  logic [7:0] e_mask [MAX_EVENTS];
  logic [7:0] e_mask_dc [MAX_EVENTS];
  logic [7:0] e_enable [MAX_EVENTS];
  logic [7:0] e_enable_dc [MAX_EVENTS];
  int e_timeout [MAX_EVENTS];
  int e_seen [MAX_EVENTS];
  int e_whole [MAX_EVENTS];
  longint e_first_beat [MAX_EVENTS];
  longint e_header_cycle [MAX_EVENTS];

  // Run state
  bit verbose = 0;
  bit trace_sources = 0;
  int current_step = 0;
  int errors = 0;
  int epoch = 0;
  longint core_cycles = 0;
  longint quiet_cycles = 0;
  int relax_timeout_epoch = -1;
  int extra_fragments_in = 0;

  // Observed since the last core reset
  int obs_events = 0;
  int obs_events_timeout = 0;
  int obs_stragglers = 0;
  longint obs_event_words = 0;
  longint obs_strag_words = 0;
  int obs_aborts = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 40) begin
      $display("ERROR at %0.1f ns: %s", $realtime, message);
    end
    if (errors == 40) begin
      $display("too many errors, stopping");
      finish_run();
    end
  endtask

  // Beats and stored words of a fragment

  function automatic logic [15:0] payload_beat(input logic [31:0] seed, input int k);
    logic [31:0] x;
    x = seed * 32'h9E3779B1 + 32'(k) * 32'h85EBCA77;
    x = x ^ (x >> 15);
    x = x * 32'h2C1B3C6D;
    x = x ^ (x >> 12);
    return x[15:0];
  endfunction

  function automatic logic [15:0] source_beat(input int id, input int k);
    if (k == 0) begin
      return f_evn[id][15:0];
    end
    if (k == 1) begin
      return {8'h00, f_evn[id][23:16]};
    end
    return payload_beat(f_seed[id], k);
  endfunction

  function automatic logic [63:0] stored_word(input int id, input int w);
    logic [63:0] word;
    logic [15:0] beat;
    int stored;
    int k;
    stored = (f_len[id] > MAX_BEATS) ? MAX_BEATS : f_len[id];
    word = '0;
    for (int j = 0; j < 4; j++) begin
      k = 4 * w + j;
      if (k < stored) begin
        beat = source_beat(id, k);
        if (k == 1) begin
          beat[10:8] = f_port[id];
        end
        word[16*j +: 16] = beat;
      end
    end
    return word;
  endfunction

  function automatic logic [63:0] word_checksum(input int id);
    logic [63:0] h;
    h = 64'h6A09E667F3BCC908;
    for (int w = 0; w < f_nwords[id]; w++) begin
      h = h ^ stored_word(id, w);
      h = {h[50:0], h[63:51]};
      h = h * 64'h9E3779B97F4A7C15;
    end
    return h;
  endfunction

  function automatic logic [63:0] keep_mask(input logic [7:0] keep);
    logic [63:0] m;
    for (int b = 0; b < 8; b++) begin
      m[8*b +: 8] = {8{keep[b]}};
    end
    return m;
  endfunction

  function automatic bit serial_after(input logic [23:0] a, input logic [23:0] b);
    logic [23:0] d;
    d = a - b;
    return (d != 0) && (d[23] == 1'b0);
  endfunction

  // Loading

  task automatic load_expected();
    string path;
    int r;
    int op;
    int id;
    int ev;
    logic [31:0] key;
    if (!$value$plusargs("case=%s", path)) begin
      path = {"tests/cases/", test_name, ".expected"};
    end
    for (int i = 0; i < MAX_RECORDS; i++) begin
      records[i] = 64'hFFFF_FFFF_FFFF_FFFF;
    end
    $readmemh(path, records);
    if (records[0][7:0] != OP_RUN) begin
      $display("ERROR: cannot read %s", path);
      $display("BENCH FAIL");
      $finish;
    end
    link_period = real'(records[1]) / 1000.0;
    watchdog_us = int'(records[2]);
    frag_count = int'(records[3]);
    event_count = 0;
    r = 5;
    for (int i = 0; i < MAX_FRAGS; i++) begin
      f_next_same[i] = -1;
      f_state[i] = ST_IDLE;
      f_seen[i] = 0;
    end
    while (records[r][7:0] == OP_FRAG || records[r][7:0] == OP_EVENT) begin
      op = int'(records[r][7:0]);
      if (op == OP_FRAG) begin
        id = int'(records[r+1]);
        f_port[id] = records[r+2][2:0];
        f_evn[id] = records[r+3][23:0];
        f_len[id] = int'(records[r+4]);
        f_seed[id] = records[r+5][31:0];
        f_gap[id] = int'(records[r+6]);
        f_idle[id] = int'(records[r+7]);
        f_hold[id] = int'(records[r+8]);
        f_flags[id] = int'(records[r+9]);
        f_nwords[id] = int'(records[r+10]);
        f_lastkeep[id] = records[r+11][7:0];
        f_out[id] = int'(records[r+13]);
        f_ekey[id] = records[r+14][31:0];
        if (word_checksum(id) != records[r+12]) begin
          fail($sformatf("fragment %0d: the model's words differ from the bench's", id));
        end
        key = {5'd0, f_port[id], f_evn[id]};
        if (frag_head.exists(key)) begin
          f_next_same[id] = frag_head[key];
        end
        frag_head[key] = id;
        r += 15;
      end else begin
        ev = event_count;
        event_count++;
        e_key[ev] = records[r+1][31:0];
        e_fate[ev] = int'(records[r+2]);
        e_mask[ev] = records[r+3][7:0];
        e_mask_dc[ev] = records[r+4][7:0];
        e_enable[ev] = records[r+5][7:0];
        e_enable_dc[ev] = records[r+6][7:0];
        e_timeout[ev] = int'(records[r+7]);
        e_whole[ev] = int'(records[r+8]);
        e_seen[ev] = 0;
        e_first_beat[ev] = -1;
        e_header_cycle[ev] = -1;
        event_index[e_key[ev]] = ev;
        r += 9;
      end
    end
    step_start = r;
  endtask

  // Clocks

  initial begin
    wait (clocks_on);
    forever begin
      #(core_period / 2.0);
      core_clk = ~core_clk;
    end
  end

  initial begin
    wait (clocks_on);
    #(link_period * 0.37);
    forever begin
      #(link_period / 2.0);
      link_clk = ~link_clk;
    end
  end

  always @(posedge core_clk) begin
    core_cycles <= core_cycles + 1;
  end

  // Track bus and scan outputs

  logic [263:0] trk_history [0:2];
  int trk_valid = 0;

  always @(negedge core_clk) begin
    for (int i = 0; i < 9; i++) begin
      trk_in[32*i +: 32] = $urandom;
    end
  end

  always @(posedge core_clk) begin
    if (trk_valid >= 2 && trk_out !== trk_history[1]) begin
      fail("trk_out is not trk_in two cycles earlier");
    end
    trk_history[1] <= trk_history[0];
    trk_history[0] <= trk_in;
    if (trk_valid < 2) begin
      trk_valid <= trk_valid + 1;
    end
    if (scan_out !== 8'h00 && core_rst_n) begin
      fail("scan_out is not low in functional mode");
    end
  end

  // axil_clk is core_clk divided by two while the core is out of reset
  logic axil_clk_last = 1'b0;
  int core_up_cycles = 0;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_up_cycles <= 0;
    end else begin
      core_up_cycles <= core_up_cycles + 1;
      if (core_up_cycles > 8 && axil_clk === axil_clk_last) begin
        fail("axil_clk is not core_clk divided by two");
      end
    end
    axil_clk_last <= axil_clk;
  end

  // No axil_clk phase is shorter than a core_clk period, through core resets too. A phase that began
  // before the last change of scan_mode is not judged, since axil_clk is core_clk itself in test mode.
  realtime axil_edge_time = -1.0;
  realtime scan_change_time = 0.0;

  always @(scan_mode) begin
    scan_change_time = $realtime;
  end

  always @(axil_clk) begin
    if (axil_clk !== 1'b0 && axil_clk !== 1'b1) begin
      axil_edge_time = -1.0;
    end else begin
      if (axil_edge_time >= 0.0 && !scan_mode && axil_edge_time > scan_change_time
          && $realtime - axil_edge_time < core_period - 0.001) begin
        fail($sformatf("axil_clk %s phase of %0.3f ns, shorter than the %0.3f ns of core_clk (core_rst_n %0d)",
                       axil_clk ? "low" : "high", $realtime - axil_edge_time, core_period, core_rst_n));
      end
      axil_edge_time = $realtime;
    end
  end

  // Timeout settings and the earliest release they allow

  longint timeout_change_cycle [$];
  int timeout_change_ticks [$];
  logic [9:0] timeout_reg = 10'h040;

  function automatic int timeout_ticks(input logic [9:0] value);
    if (value == 0) begin
      return 1;
    end
    return (value > 10'd1020) ? 1020 : int'(value);
  endfunction

  function automatic void note_timeout(input logic [9:0] value);
    timeout_reg = value;
    timeout_change_cycle.push_back(core_cycles);
    timeout_change_ticks.push_back(timeout_ticks(value));
  endfunction

  function automatic void note_first_beat(input int id);
    logic [31:0] key;
    key = {8'(epoch), f_evn[id]};
    if (event_index.exists(key) && e_first_beat[event_index[key]] < 0) begin
      e_first_beat[event_index[key]] = core_cycles;
    end
  endfunction

  // The scanner compares every descriptor with the timeout that the head of the order took when it
  // became the head, so any setting in force since the oldest event still open at this event's first
  // beat may apply. The first beat is taken at the source, ahead of the insert, so the bound is safe.
  task automatic check_timeout_release(input int ev);
    longint first;
    longint window;
    longint shown;
    int ticks;
    first = e_first_beat[ev];
    shown = e_header_cycle[ev];
    if (first < 0 || shown < 0) begin
      return;
    end
    window = first;
    for (int x = 0; x < event_count; x++) begin
      if (e_key[x][31:24] == e_key[ev][31:24] && e_fate[x] != FATE_NEVER && e_first_beat[x] >= 0
          && e_first_beat[x] < window && (e_header_cycle[x] < 0 || e_header_cycle[x] >= first)) begin
        window = e_first_beat[x];
      end
    end
    // A write is noted when its transfer starts, so the old value can still act a little later
    window -= 300;
    ticks = 1020;
    for (int i = 0; i < timeout_change_cycle.size(); i++) begin
      if (timeout_change_cycle[i] > shown) begin
        break;
      end
      if (i + 1 == timeout_change_cycle.size() || timeout_change_cycle[i + 1] > window) begin
        if (timeout_change_ticks[i] < ticks) begin
          ticks = timeout_change_ticks[i];
        end
      end
    end
    if (shown - first < longint'(16 * (ticks - 1))) begin
      fail($sformatf("event %06x released on its timeout %0d cycles after its first beat, below the %0d ticks set",
                     e_key[ev][23:0], shown - first, ticks));
    end
  endtask

  // Sources

  int src_queue [8][$];
  int s_cur [8];
  int s_beat [8];
  int s_gap [8];
  int s_accepted [8];
  bit s_resumed [8];
  logic [31:0] s_lfsr [8];
  bit s_core_reset_seen = 0;
  bit s_link_reset_seen = 0;
  int s_core_reset_edges = 0;
  int s_core_inprogress [8];
  logic [7:0] s_steady_failed = '0;
  longint link_cycles = 0;
  longint mark_link = 0;
  logic [7:0] drv_valid = '0;
  logic [7:0] drv_last = '0;
  logic [127:0] drv_data = '0;

  // abort trigger
  bit abort_trigger_armed = 0;
  bit abort_trigger_hit = 0;
  int abort_trigger_frag = 0;
  int abort_trigger_beat = 0;
  int abort_trigger_delay = 0;
  logic [23:0] abort_trigger_evn;

  // reset trigger
  bit trigger_armed = 0;
  bit trigger_hit = 0;
  int trigger_frag = 0;
  int trigger_beat = 0;

  // acceptance after a reset ends
  bit accept_watch = 0;
  int accept_link_edges = 0;
  int accept_core_edges = 0;
  logic [7:0] accept_done = '0;
  string accept_what = "";

  // saturation window
  bit measuring = 0;
  real measure_words_in = 0.0;

  // The sustained rates are the slopes of the word counts over the window, fitted by least squares, so
  // the words that happen to wait in the source FIFOs at either end of the window do not count.
  real fit_n;
  real fit_x;
  real fit_xx;
  real fit_in;
  real fit_x_in;
  real fit_out;
  real fit_x_out;

  always @(posedge core_clk) begin
    if (measuring) begin
      fit_x_in = fit_x_in + fit_n * measure_words_in;
      fit_in = fit_in + measure_words_in;
      fit_x_out = fit_x_out + fit_n * real'(measure_words_out);
      fit_out = fit_out + real'(measure_words_out);
      fit_x = fit_x + fit_n;
      fit_xx = fit_xx + fit_n * fit_n;
      fit_n = fit_n + 1.0;
    end
  end
  longint measure_beats_in = 0;
  longint measure_words_out = 0;
  bit measure_ready_dropped = 0;

  initial begin
    for (int p = 0; p < 8; p++) begin
      s_cur[p] = -1;
      s_beat[p] = 0;
      s_gap[p] = 0;
      s_accepted[p] = 0;
      s_resumed[p] = 0;
      s_lfsr[p] = 32'h1234_5678 + 32'(p) * 32'h0101_0101;
      s_core_inprogress[p] = -1;
    end
  end

  function automatic bit idle_draw(input int p, input int percent);
    logic [31:0] x;
    x = s_lfsr[p];
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    s_lfsr[p] = x;
    return (x % 100) < 32'(percent);
  endfunction

  task automatic source_link_reset();
    int id;
    for (int p = 0; p < 8; p++) begin
      id = s_cur[p];
      if (id >= 0) begin
        if (s_accepted[p] > 0) begin
          f_state[id] = ST_CUT;
          if ((f_flags[id] & FLAG_CUT) == 0) begin
            fail($sformatf("fragment %0d (port %0d event %06x) was cut by the link reset but the stimulus does not expect it",
                           id, p, f_evn[id]));
          end
          s_cur[p] = -1;
        end else begin
          s_beat[p] = 0;
          s_gap[p] = 0;
        end
      end
    end
    for (int i = 0; i < frag_count; i++) begin
      if (f_state[i] == ST_SENT && f_seen[i] == 0 && ($realtime - f_done_time[i]) < 32.0 * link_period
          && f_out[i] != OUT_NONE) begin
        fail($sformatf("fragment %0d ended %0.1f ns before the link reset: its outcome is not fixed",
                       i, $realtime - f_done_time[i]));
      end
    end
  endtask

  task automatic source_core_reset();
    int id;
    for (int p = 0; p < 8; p++) begin
      while (src_queue[p].size() > 0) begin
        id = src_queue[p].pop_front();
        f_state[id] = ST_FLUSHED;
        f_out[id] = OUT_NONE;
      end
      id = s_cur[p];
      s_core_inprogress[p] = -1;
      if (id >= 0) begin
        if (s_accepted[p] == 0 && !src_tvalid[p]) begin
          f_state[id] = ST_FLUSHED;
          f_out[id] = OUT_NONE;
          s_cur[p] = -1;
        end else begin
          s_core_inprogress[p] = id;
        end
      end
    end
  endtask

  // What a source sent when the core reset came decides what must come out of it afterwards.
  task automatic source_core_reset_end();
    int id;
    logic [31:0] key;
    for (int p = 0; p < 8; p++) begin
      id = s_core_inprogress[p];
      if (id >= 0) begin
        if (s_accepted[p] == 0 && f_state[id] != ST_SENT) begin
          f_out[id] = OUT_EVENT | OUT_STRAG;
          key = {8'(epoch), f_evn[id]};
          f_ekey[id] = key;
          extra_fragments_in++;
          relax_timeout_epoch = epoch;
          if (!event_index.exists(key)) begin
            void'(add_event(key, FATE_MAYBE, 8'hFF, 2, 0));
          end
        end else begin
          f_out[id] = OUT_NONE;
        end
      end
      s_core_inprogress[p] = -1;
    end
  endtask

  always @(posedge link_clk) begin
    bit handshake;
    int id;
    int b;
    if (!core_rst_n && !s_core_reset_seen) begin
      s_core_reset_seen = 1;
      s_core_reset_edges = 0;
      source_core_reset();
    end
    if (s_core_reset_seen) begin
      s_core_reset_edges++;
    end
    link_cycles++;
    if (accept_watch) begin
      accept_link_edges++;
    end
    for (int p = 0; p < 8; p++) begin
      handshake = src_tvalid[p] && src_tready[p];
      if (src_tvalid[p] && !src_tready[p] && s_cur[p] >= 0 && (f_flags[s_cur[p]] & FLAG_STEADY) != 0
          && link_rst_n && core_rst_n && !s_steady_failed[p]) begin
        s_steady_failed[p] = 1'b1;
        fail($sformatf("port %0d held src_tready low on beat %0d of fragment %0d (event %06x)", p, s_beat[p],
                       s_cur[p], f_evn[s_cur[p]]));
      end
      if (!link_rst_n && src_tready[p]) begin
        fail($sformatf("src_tready[%0d] high during the link reset", p));
      end
      if (handshake) begin
        id = s_cur[p];
        b = s_beat[p];
        if (s_core_reset_seen && !core_rst_n && s_core_reset_edges > 4) begin
          fail($sformatf("port %0d took a beat %0d link edges into the core reset", p, s_core_reset_edges));
        end
        if (accept_watch && !accept_done[p]) begin
          accept_done[p] = 1'b1;
        end
        if (measuring) begin
          measure_beats_in++;
          measure_words_in += real'(f_nwords[id]) / real'(f_len[id]);
        end
        s_accepted[p]++;
        if (b == 0) begin
          f_state[id] = ST_SENDING;
          note_first_beat(id);
        end
        if (trigger_armed && trigger_frag == id && trigger_beat == b) begin
          trigger_hit = 1;
        end
        if (abort_trigger_armed && abort_trigger_frag == id && abort_trigger_beat == b) begin
          abort_trigger_armed = 0;
          abort_trigger_hit = 1;
        end
        if (src_tlast[p]) begin
          if (trace_sources) begin
            $display("%0.1f ns: port %0d sent fragment %0d (event %06x, %0d beats)", $realtime, p, id, f_evn[id],
                     f_len[id]);
          end
          f_state[id] = ST_SENT;
          f_done_time[id] = $realtime;
          s_cur[p] = -1;
          if (f_hold[id] != 0) begin
            s_resumed[p] = 0;
          end
        end else begin
          s_beat[p]++;
        end
      end else if (accept_watch && !accept_done[p] && src_tvalid[p] && link_rst_n && core_rst_n
                   && accept_link_edges > 20 && accept_core_edges > 20) begin
        accept_done[p] = 1'b1;
        fail($sformatf("port %0d did not accept a beat within 20 link and 20 core cycles after the %s reset",
                       p, accept_what));
      end
    end
    if (!link_rst_n && !s_link_reset_seen) begin
      s_link_reset_seen = 1;
      source_link_reset();
    end
    if (link_rst_n) begin
      s_link_reset_seen = 0;
    end
    if (core_rst_n && s_core_reset_seen) begin
      s_core_reset_seen = 0;
      source_core_reset_end();
    end
    if (accept_watch && accept_link_edges > 25 && accept_core_edges > 25) begin
      accept_watch = 0;
    end

    // next beat
    for (int p = 0; p < 8; p++) begin
      handshake = src_tvalid[p] && src_tready[p];
      if (src_tvalid[p] && !handshake && link_rst_n) begin
        continue;
      end
      drv_valid[p] = 1'b0;
      drv_last[p] = 1'b0;
      if (!link_rst_n) begin
        continue;
      end
      if (s_cur[p] < 0 && src_queue[p].size() > 0) begin
        s_cur[p] = src_queue[p].pop_front();
        s_beat[p] = 0;
        s_accepted[p] = 0;
        s_steady_failed[p] = 1'b0;
        s_gap[p] = f_gap[s_cur[p]];
        // a triggered fragment starts no earlier than its time after the mark
        if ((f_flags[s_cur[p]] & FLAG_AT) != 0) begin
          s_gap[p] = (mark_link + f_gap[s_cur[p]] > link_cycles) ? int'(mark_link + f_gap[s_cur[p]] - link_cycles) : 0;
        end
      end
      id = s_cur[p];
      if (id < 0) begin
        continue;
      end
      if (s_gap[p] > 0) begin
        s_gap[p]--;
      end else if (f_hold[id] != 0 && s_beat[p] == f_hold[id] && !s_resumed[p]) begin
        drv_valid[p] = 1'b0;
      end else if (s_beat[p] > 0 && f_idle[id] != 0 && idle_draw(p, f_idle[id])) begin
        drv_valid[p] = 1'b0;
      end else begin
        drv_valid[p] = 1'b1;
        drv_data[16*p +: 16] = source_beat(id, s_beat[p]);
        drv_last[p] = (s_beat[p] == f_len[id] - 1);
      end
    end
  end

  always @(negedge link_clk) begin
    src_tvalid = link_rst_n ? drv_valid : 8'h00;
    src_tlast = drv_last;
    src_tdata = drv_data;
  end

  always @(posedge core_clk) begin
    if (accept_watch) begin
      accept_core_edges++;
    end
  end

  // Output stream monitors

  logic [63:0] evt_words [MAX_WORDS];
  int evt_nwords = 0;
  bit evt_in_packet = 0;
  logic [23:0] evt_hdr_evn;
  logic [7:0] evt_hdr_mask;
  logic [7:0] evt_hdr_enable;
  bit evt_hdr_timeout;
  logic [7:0] evt_seen_mask;
  int evt_packet_frags [$];
  logic [23:0] last_event_evn;
  bit last_event_valid = 0;
  int last_event_epoch = -1;
  bit evt_prev_stall = 0;
  logic [73:0] evt_prev_beat;

  logic [63:0] strag_words [MAX_WORDS];
  int strag_nwords = 0;
  bit strag_prev_stall = 0;
  logic [73:0] strag_prev_beat;

  logic [23:0] header_presented_evn;
  bit header_presented = 0;

  // Finds the fragment that the received words are, or -1.
  function automatic int match_fragment(input bit on_strag, input int nwords, input logic [7:0] lastkeep,
                                        input bit prefix_only);
    logic [63:0] first;
    logic [31:0] key;
    int id;
    bit ok;
    logic [63:0] m;
    first = on_strag ? strag_words[0] : evt_words[0];
    key = {5'd0, first[26:24], first[23:16], first[15:0]};
    if (!frag_head.exists(key)) begin
      return -1;
    end
    id = frag_head[key];
    while (id >= 0) begin
      ok = (f_seen[id] == 0);
      if (ok && !prefix_only) begin
        ok = (f_nwords[id] == nwords) && (f_lastkeep[id] == lastkeep);
      end
      if (ok && prefix_only) begin
        ok = (nwords <= f_nwords[id]);
      end
      for (int w = 0; ok && w < nwords; w++) begin
        m = (!prefix_only && w == nwords - 1) ? keep_mask(lastkeep) : 64'hFFFF_FFFF_FFFF_FFFF;
        if (((on_strag ? strag_words[w] : evt_words[w]) & m) != (stored_word(id, w) & m)) begin
          ok = 0;
        end
      end
      if (ok) begin
        return id;
      end
      id = f_next_same[id];
    end
    return -1;
  endfunction

  function automatic string describe_words(input bit on_strag, input int nwords);
    logic [63:0] first;
    first = on_strag ? strag_words[0] : evt_words[0];
    return $sformatf("port %0d event %06x, %0d words, word 0 %016x", first[26:24], {first[23:16], first[15:0]},
                     nwords, first);
  endfunction

  function automatic bit legal_last_keep(input logic [7:0] keep);
    return keep == 8'h03 || keep == 8'h0F || keep == 8'h3F || keep == 8'hFF;
  endfunction

  task automatic event_fragment_done(input logic [7:0] lastkeep);
    int id;
    logic [31:0] key;
    key = {8'(epoch), evt_hdr_evn};
    if (evt_words[0][31:27] != 5'd0) begin
      fail($sformatf("event %06x: fragment word 0 bits 31..27 are not zero (%016x)", evt_hdr_evn, evt_words[0]));
    end
    if ({evt_words[0][23:16], evt_words[0][15:0]} != evt_hdr_evn) begin
      fail($sformatf("event %06x carries a fragment of event %06x", evt_hdr_evn,
                     {evt_words[0][23:16], evt_words[0][15:0]}));
    end
    id = match_fragment(0, evt_nwords, lastkeep, 0);
    if (id < 0) begin
      fail($sformatf("event %06x: unknown or repeated fragment (%s, last keep %02x)", evt_hdr_evn,
                     describe_words(0, evt_nwords), lastkeep));
    end else begin
      if ((f_out[id] & OUT_EVENT) == 0) begin
        fail($sformatf("fragment %0d (port %0d event %06x) came in an event packet, expected outcome %0d",
                       id, f_port[id], f_evn[id], f_out[id]));
      end else if (f_ekey[id] != key) begin
        fail($sformatf("fragment %0d came in event %06x epoch %0d, expected in %06x epoch %0d", id, evt_hdr_evn,
                       epoch, f_ekey[id][23:0], f_ekey[id][31:24]));
      end
      f_seen[id] = 1;
      evt_packet_frags.push_back(id);
      evt_seen_mask[f_port[id]] = 1'b1;
    end
    obs_event_words += evt_nwords;
    evt_nwords = 0;
  endtask

  task automatic event_packet_done();
    logic [31:0] key;
    int ev;
    int exp_timeout;
    key = {8'(epoch), evt_hdr_evn};
    if (verbose) begin
      $display("%0.1f ns: event %06x mask %02x enable %02x timeout %0d", $realtime, evt_hdr_evn, evt_hdr_mask,
               evt_hdr_enable, evt_hdr_timeout);
    end
    obs_events++;
    if (evt_hdr_timeout) begin
      obs_events_timeout++;
    end
    if (evt_hdr_mask != evt_seen_mask) begin
      fail($sformatf("event %06x: header mask %02x, fragments from %02x", evt_hdr_evn, evt_hdr_mask, evt_seen_mask));
    end
    if ((evt_hdr_mask & evt_hdr_enable) != evt_hdr_enable && !evt_hdr_timeout) begin
      fail($sformatf("event %06x released without its enabled sources (mask %02x enable %02x) and without timeout",
                     evt_hdr_evn, evt_hdr_mask, evt_hdr_enable));
    end
    if (last_event_valid && last_event_epoch == epoch && !serial_after(evt_hdr_evn, last_event_evn)) begin
      fail($sformatf("event %06x came after event %06x", evt_hdr_evn, last_event_evn));
    end
    last_event_evn = evt_hdr_evn;
    last_event_valid = 1;
    last_event_epoch = epoch;
    if (!event_index.exists(key)) begin
      fail($sformatf("unexpected event %06x (epoch %0d, mask %02x)", evt_hdr_evn, epoch, evt_hdr_mask));
    end else begin
      ev = event_index[key];
      if (e_fate[ev] == FATE_NEVER) begin
        fail($sformatf("event %06x must not be sent", evt_hdr_evn));
      end
      if (e_seen[ev] != 0) begin
        fail($sformatf("event %06x sent twice", evt_hdr_evn));
      end
      e_seen[ev] = 1;
      if (((evt_hdr_mask ^ e_mask[ev]) & ~e_mask_dc[ev]) != 0) begin
        fail($sformatf("event %06x: mask %02x, expected %02x", evt_hdr_evn, evt_hdr_mask, e_mask[ev]));
      end
      if (((evt_hdr_enable ^ e_enable[ev]) & ~e_enable_dc[ev]) != 0) begin
        fail($sformatf("event %06x: enable %02x, expected %02x", evt_hdr_evn, evt_hdr_enable, e_enable[ev]));
      end
      if (e_whole[ev] != 0) begin
        // Sent at all, then sent whole: every fragment that may be in it must be in it.
        for (int i = 0; i < frag_count; i++) begin
          if (f_ekey[i] == key && (f_out[i] & OUT_EVENT) != 0 && f_seen[i] != 1) begin
            fail($sformatf("event %06x sent without fragment %0d (port %0d)", evt_hdr_evn, i, f_port[i]));
          end
        end
      end
      exp_timeout = e_timeout[ev];
      if (relax_timeout_epoch == epoch && exp_timeout == 0) begin
        exp_timeout = 2;
      end
      if (exp_timeout != 2 && int'(evt_hdr_timeout) != exp_timeout) begin
        fail($sformatf("event %06x: timeout bit %0d, expected %0d", evt_hdr_evn, evt_hdr_timeout, exp_timeout));
      end
      if (evt_hdr_timeout) begin
        check_timeout_release(ev);
      end
    end
    evt_packet_frags.delete();
    evt_in_packet = 0;
  endtask

  always @(posedge core_clk) begin
    logic [73:0] beat;
    logic [31:0] key;
    beat = {evt_tdata, evt_tkeep, evt_tuser, evt_tlast};
    if (!core_rst_n) begin
      if (evt_tvalid) begin
        fail("evt_tvalid high during the core reset");
      end
      if (strag_tvalid) begin
        fail("strag_tvalid high during the core reset");
      end
      if (abort_valid && abort_ready) begin
        fail("abort taken during the core reset");
      end
      if (evt_in_packet) begin
        foreach (evt_packet_frags[i]) begin
          f_seen[evt_packet_frags[i]] = 0;
        end
        evt_packet_frags.delete();
      end
      evt_in_packet = 0;
      evt_nwords = 0;
      strag_nwords = 0;
      evt_prev_stall = 0;
      strag_prev_stall = 0;
      header_presented = 0;
    end else begin
      if (!evt_tvalid && evt_tlast) begin
        fail("evt_tlast high while evt_tvalid is low");
      end
      if (!strag_tvalid && strag_tlast) begin
        fail("strag_tlast high while strag_tvalid is low");
      end

      // event stream
      if (evt_prev_stall && (!evt_tvalid || beat != evt_prev_beat)) begin
        fail("event stream changed a word that was not taken");
      end
      evt_prev_stall = evt_tvalid && !evt_tready;
      evt_prev_beat = beat;
      if (evt_tvalid && !evt_in_packet) begin
        header_presented = 1;
        header_presented_evn = evt_tdata[23:0];
        key = {8'(epoch), evt_tdata[23:0]};
        if (event_index.exists(key) && e_header_cycle[event_index[key]] < 0) begin
          e_header_cycle[event_index[key]] = core_cycles;
        end
      end
      if (evt_tvalid && evt_tready) begin
        quiet_cycles = 0;
        if (measuring) begin
          measure_words_out++;
        end
        if (!evt_in_packet) begin
          if (!evt_tuser || evt_tkeep != 8'hFF || evt_tdata[63:41] != 0) begin
            fail($sformatf("bad event header word %016x keep %02x user %0d", evt_tdata, evt_tkeep, evt_tuser));
          end
          if (trace_sources) begin
            $display("%0.1f ns: header of event %06x taken", $realtime, evt_tdata[23:0]);
          end
          evt_in_packet = 1;
          evt_hdr_evn = evt_tdata[23:0];
          evt_hdr_mask = evt_tdata[31:24];
          evt_hdr_enable = evt_tdata[39:32];
          evt_hdr_timeout = evt_tdata[40];
          evt_seen_mask = '0;
          evt_nwords = 0;
          if (evt_tlast) begin
            event_packet_done();
          end
        end else begin
          if (evt_nwords < MAX_WORDS) begin
            evt_words[evt_nwords] = evt_tdata;
          end
          evt_nwords++;
          if (evt_nwords > MAX_BEATS / 4) begin
            fail($sformatf("event %06x: fragment longer than 240 words", evt_hdr_evn));
            evt_nwords = 0;
          end
          if (evt_tuser) begin
            if (!legal_last_keep(evt_tkeep)) begin
              fail($sformatf("event %06x: last word keep %02x", evt_hdr_evn, evt_tkeep));
            end
            event_fragment_done(evt_tkeep);
            if (evt_tlast) begin
              event_packet_done();
            end
          end else begin
            if (evt_tkeep != 8'hFF) begin
              fail($sformatf("event %06x: keep %02x inside a fragment", evt_hdr_evn, evt_tkeep));
            end
            if (evt_tlast) begin
              fail($sformatf("event %06x: tlast on a word that does not end a fragment", evt_hdr_evn));
              evt_in_packet = 0;
              evt_nwords = 0;
            end
          end
        end
      end

      // straggler stream
      beat = {strag_tdata, strag_tkeep, strag_tuser, strag_tlast};
      if (strag_prev_stall && (!strag_tvalid || beat != strag_prev_beat)) begin
        fail("straggler stream changed a word that was not taken");
      end
      strag_prev_stall = strag_tvalid && !strag_tready;
      strag_prev_beat = beat;
      if (strag_tvalid && strag_tready) begin
        quiet_cycles = 0;
        if (measuring) begin
          measure_words_out++;
        end
        if (strag_tuser) begin
          fail($sformatf("strag_tuser high on a straggler word (%016x keep %02x last %0d)", strag_tdata, strag_tkeep,
                         strag_tlast));
        end
        if (strag_nwords < MAX_WORDS) begin
          strag_words[strag_nwords] = strag_tdata;
        end
        strag_nwords++;
        if (strag_tlast) begin
          straggler_done(strag_tkeep);
        end else if (strag_tkeep != 8'hFF) begin
          fail($sformatf("straggler: keep %02x inside a fragment", strag_tkeep));
        end
        if (strag_nwords > MAX_BEATS / 4) begin
          fail("straggler longer than 240 words");
          strag_nwords = 0;
        end
      end
      if (!evt_tvalid || !evt_tready) begin
        if (!strag_tvalid || !strag_tready) begin
          quiet_cycles = quiet_cycles + 1;
        end
      end
      if (measuring && (!evt_tready || !strag_tready)) begin
        measure_ready_dropped = 1;
      end
    end
  end

  task automatic straggler_done(input logic [7:0] lastkeep);
    int id;
    if (verbose) begin
      $display("%0.1f ns: straggler %s", $realtime, describe_words(1, strag_nwords));
    end
    obs_stragglers++;
    obs_strag_words += strag_nwords;
    if (!legal_last_keep(lastkeep)) begin
      fail($sformatf("straggler: last word keep %02x", lastkeep));
    end
    if (strag_words[0][31:27] != 5'd0) begin
      fail($sformatf("straggler word 0 bits 31..27 are not zero (%016x)", strag_words[0]));
    end
    id = match_fragment(1, strag_nwords, lastkeep, 0);
    if (id < 0) begin
      fail($sformatf("unknown or repeated straggler (%s, last keep %02x)", describe_words(1, strag_nwords),
                     lastkeep));
    end else begin
      if ((f_out[id] & OUT_STRAG) == 0) begin
        fail($sformatf("fragment %0d (port %0d event %06x) came as a straggler, expected outcome %0d",
                       id, f_port[id], f_evn[id], f_out[id]));
      end
      f_seen[id] = 2;
    end
    strag_nwords = 0;
  endtask

  // Register clock domain checks

  always @(posedge axil_clk) begin
    if (!axil_rst_n) begin
      if ((axil_arvalid && axil_arready) || (axil_awvalid && axil_awready) || (axil_wvalid && axil_wready)) begin
        fail("AXI4-Lite transfer taken during the register reset");
      end
    end
  end

  // AXI4-Lite master, clocked by axil_clk

  task automatic axil_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb,
                            input int order, output logic [1:0] resp, input int gap = 0);
    bit aw_done;
    bit w_done;
    bit aw_now;
    bit w_now;
    int cycles;
    int apart;
    @(negedge axil_clk);
    axil_awaddr = addr;
    axil_wdata = data;
    axil_wstrb = strb;
    axil_awvalid = (order != 2);
    axil_wvalid = (order != 1);
    axil_bready = 1'b1;
    aw_done = 0;
    w_done = 0;
    cycles = 0;
    apart = 0;
    while (!(aw_done && w_done)) begin
      @(posedge axil_clk);
      aw_now = axil_awvalid && axil_awready;
      w_now = axil_wvalid && axil_wready;
      if (axil_bvalid) begin
        fail("write response before the write was complete");
      end
      @(negedge axil_clk);
      if (aw_now) begin
        aw_done = 1;
        axil_awvalid = 1'b0;
      end
      if (w_now) begin
        w_done = 1;
        axil_wvalid = 1'b0;
      end
      if (aw_done && !w_done && !w_now && order == 1) begin
        axil_wvalid = (apart >= gap);
        apart++;
      end
      if (w_done && !aw_done && !aw_now && order == 2) begin
        axil_awvalid = (apart >= gap);
        apart++;
      end
      cycles++;
      if (cycles > 200) begin
        fail($sformatf("AXI4-Lite write to %03x not taken", addr));
        return;
      end
    end
    cycles = 0;
    do begin
      @(posedge axil_clk);
      cycles++;
      if (cycles > 200) begin
        fail($sformatf("AXI4-Lite write to %03x got no response", addr));
        return;
      end
    end while (!axil_bvalid);
    resp = axil_bresp;
    @(negedge axil_clk);
    axil_bready = 1'b0;
  endtask

  task automatic axil_read(input logic [11:0] addr, output logic [31:0] data, output logic [1:0] resp);
    int cycles;
    @(negedge axil_clk);
    axil_araddr = addr;
    axil_arvalid = 1'b1;
    axil_rready = 1'b1;
    cycles = 0;
    do begin
      @(posedge axil_clk);
      cycles++;
      if (cycles > 200) begin
        fail($sformatf("AXI4-Lite read of %03x not taken", addr));
        return;
      end
    end while (!axil_arready);
    @(negedge axil_clk);
    axil_arvalid = 1'b0;
    cycles = 0;
    while (!axil_rvalid) begin
      @(posedge axil_clk);
      cycles++;
      if (cycles > 200) begin
        fail($sformatf("AXI4-Lite read of %03x got no data", addr));
        return;
      end
      if (axil_rvalid) begin
        break;
      end
    end
    data = axil_rdata;
    resp = axil_rresp;
    @(negedge axil_clk);
    axil_rready = 1'b0;
  endtask

  task automatic check_read(input logic [11:0] addr, input logic [31:0] expect_value, input logic [31:0] mask,
                            input logic [1:0] expect_resp);
    logic [31:0] data;
    logic [1:0] resp;
    axil_read(addr, data, resp);
    if (verbose) begin
      $display("%0.1f ns: read %03x = %08x response %0d", $realtime, addr, data, resp);
    end
    if (resp != expect_resp) begin
      fail($sformatf("read of %03x: response %0d, expected %0d", addr, resp, expect_resp));
    end
    if (((data ^ expect_value) & mask) != 0) begin
      fail($sformatf("read of %03x: %08x, expected %08x under mask %08x", addr, data, expect_value, mask));
    end
  endtask

  // Abort port, driven on the falling edge of core_clk

  bit abort_busy = 0;

  always @(posedge core_clk) begin
    if (core_rst_n && abort_valid && abort_ready) begin
      obs_aborts++;
    end
  end

  task automatic abort_transfer(input logic [23:0] evn);
    @(negedge core_clk);
    abort_evn = evn;
    abort_valid = 1'b1;
    do begin
      @(posedge core_clk);
    end while (!(abort_ready && core_rst_n));
    @(negedge core_clk);
    abort_valid = 1'b0;
    abort_busy = 0;
  endtask

  // Ready patterns

  int evt_ready_mode = 1;
  int evt_ready_param = 0;
  int strag_ready_mode = 1;
  int strag_ready_param = 0;
  logic [31:0] ready_lfsr = 32'h2545_F491;
  int pattern_count = 0;

  function automatic logic ready_value(input int mode, input int param, input int count);
    logic [31:0] x;
    case (mode)
      0: return 1'b0;
      1: return 1'b1;
      2: begin
        x = ready_lfsr;
        x = x ^ (x << 13);
        x = x ^ (x >> 17);
        x = x ^ (x << 5);
        ready_lfsr = x;
        return (x % 100) < 32'(param);
      end
      default: begin
        return (count % ((param >> 16) + (param & 16'hFFFF))) < (param >> 16);
      end
    endcase
  endfunction

  always @(negedge core_clk) begin
    pattern_count++;
    evt_tready = ready_value(evt_ready_mode, evt_ready_param, pattern_count);
    strag_tready = ready_value(strag_ready_mode, strag_ready_param, pattern_count);
  end

  // Checks at the end of the run

  task automatic final_checks();
    for (int i = 0; i < frag_count; i++) begin
      if (f_state[i] == ST_IDLE) begin
        continue;
      end
      if ((f_flags[i] & FLAG_CUT) != 0 && f_state[i] != ST_CUT) begin
        fail($sformatf("fragment %0d was to be cut by the link reset but was not", i));
      end
      if (f_state[i] == ST_QUEUED || f_state[i] == ST_SENDING) begin
        fail($sformatf("fragment %0d (port %0d) was never sent completely", i, f_port[i]));
      end
      if ((f_out[i] & OUT_NONE) == 0 && f_seen[i] == 0) begin
        fail($sformatf("fragment %0d (port %0d event %06x, %0d beats) never came out (expected %s)", i, f_port[i],
                       f_evn[i], f_len[i], (f_out[i] == OUT_EVENT) ? "in its event" :
                       (f_out[i] == OUT_STRAG) ? "as a straggler" : "in its event or as a straggler"));
      end
    end
    for (int ev = 0; ev < event_count; ev++) begin
      if (e_fate[ev] == FATE_MUST && e_seen[ev] == 0) begin
        fail($sformatf("event %06x (epoch %0d) never came out", e_key[ev][23:0], e_key[ev][31:24]));
      end
    end
    if (evt_in_packet) begin
      fail($sformatf("event %06x not finished at the end", evt_hdr_evn));
    end
    if (strag_nwords != 0) begin
      fail("straggler packet not finished at the end");
    end
  endtask

  task automatic finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // Counters

  task automatic check_counters(input int r);
    logic [31:0] value;
    logic [1:0] resp;
    longint lo;
    longint hi;
    longint aborts;
    string names [10];
    names = '{"EVENTS_SENT", "EVENTS_TIMEOUT", "FRAGMENTS_IN", "STRAGGLERS_SENT", "FRAGMENTS_DROPPED",
              "ABORTS", "ABORTS_LATE", "ERRORS", "WORDS_WRITTEN", "WORDS_READ"};
    for (int c = 0; c < 10; c++) begin
      axil_read(12'h010 + 12'(4 * c), value, resp);
      if (resp != 2'b00) begin
        fail($sformatf("read of %s: response %0d", names[c], resp));
      end
      lo = longint'(records[r + 1 + 2 * c]);
      hi = longint'(records[r + 2 + 2 * c]);
      if (c == 2) begin
        lo += extra_fragments_in;
        hi += extra_fragments_in;
      end
      if (relax_timeout_epoch == epoch) begin
        if (c == 0 || c == 1 || c == 3 || c == 8 || c == 9) begin
          lo = 0;
          hi = 64'h7FFF_FFFF;
        end
      end
      if (longint'(value) < lo || longint'(value) > hi) begin
        fail($sformatf("%s is %0d, expected %0d..%0d", names[c], value, lo, hi));
      end
      case (c)
        0: if (value != 32'(obs_events)) fail($sformatf("EVENTS_SENT is %0d, the bench saw %0d", value, obs_events));
        1: if (value != 32'(obs_events_timeout)) fail($sformatf("EVENTS_TIMEOUT is %0d, the bench saw %0d", value,
                                                                obs_events_timeout));
        3: if (value != 32'(obs_stragglers)) fail($sformatf("STRAGGLERS_SENT is %0d, the bench saw %0d", value,
                                                            obs_stragglers));
        5: aborts = longint'(value);
        6: if (aborts + longint'(value) != longint'(obs_aborts)) fail($sformatf("ABORTS + ABORTS_LATE is %0d, the bench made %0d",
                                                              aborts + longint'(value), obs_aborts));
        8: if (longint'(value) < obs_event_words) fail($sformatf("WORDS_WRITTEN is %0d, below the %0d words sent in events",
                                                                 value, obs_event_words));
        9: if (longint'(value) < obs_event_words || longint'(value) > obs_event_words + obs_strag_words)
             fail($sformatf("WORDS_READ is %0d, the bench saw %0d in events and %0d stragglers", value,
                            obs_event_words, obs_strag_words));
        default: ;
      endcase
    end
  endtask

  // Saturation figures

  int phase_writes [16];
  int phase_reads [16];
  int phases_measured = 0;

  // Resets driven by the bench

  task automatic assert_reset(input int kind);
    case (kind)
      0: begin
        epoch++;
        obs_events = 0;
        obs_events_timeout = 0;
        obs_stragglers = 0;
        obs_event_words = 0;
        obs_strag_words = 0;
        obs_aborts = 0;
        extra_fragments_in = 0;
        core_rst_n = 1'b0;
      end
      1: link_rst_n = 1'b0;
      default: begin
        axil_rst_n = 1'b0;
        note_timeout(10'h040);
      end
    endcase
  endtask

  bit reset_read_busy = 0;

  task automatic run_reset(input int kind, input int cycles, input logic [11:0] read_addr,
                           input logic [31:0] read_value);
    logic [31:0] data;
    logic [1:0] resp;
    int n;
    assert_reset(kind);
    if (kind == 2 && read_addr != 12'hFFF) begin
      // A read waits at the port during the reset and is taken once it ends.
      reset_read_busy = 1;
      fork
        begin
          axil_read(read_addr, data, resp);
          if (resp != 2'b00 || data != read_value) begin
            fail($sformatf("read of %03x right after the register reset: %08x response %0d, expected %08x",
                           read_addr, data, resp, read_value));
          end
          reset_read_busy = 0;
        end
      join_none
    end
    n = 0;
    while (n < cycles) begin
      if (kind == 1) begin
        @(posedge link_clk);
      end else begin
        @(posedge core_clk);
      end
      n++;
    end
    #(core_period * 0.3);
    accept_link_edges = 0;
    accept_core_edges = 0;
    accept_done = '0;
    case (kind)
      0: begin
        core_rst_n = 1'b1;
        accept_what = "core";
        accept_watch = 1;
      end
      1: begin
        link_rst_n = 1'b1;
        accept_what = "link";
        accept_watch = 1;
      end
      default: begin
        axil_rst_n = 1'b1;
        wait (!reset_read_busy);
      end
    endcase
  endtask

  // The sequencer

  task automatic wait_core_cycles(input int n);
    repeat (n) @(posedge core_clk);
  endtask

  function automatic bit sources_done();
    for (int p = 0; p < 8; p++) begin
      if (src_queue[p].size() > 0 && !(s_cur[p] >= 0 && f_hold[s_cur[p]] != 0 && !s_resumed[p])) begin
        return 0;
      end
      if (s_cur[p] >= 0 && !(f_hold[s_cur[p]] != 0 && s_beat[p] == f_hold[s_cur[p]] && !s_resumed[p])) begin
        return 0;
      end
    end
    return 1;
  endfunction

  logic [23:0] blocked_evn;

  task automatic run_steps();
    real window_cycles;
    real slope_in;
    real slope_out;
    int r;
    int op;
    int id;
    int n;
    int limit;
    logic [1:0] resp;
    logic [31:0] value;
    logic [31:0] key;
    longint cycles;
    r = step_start;
    forever begin
      current_step = r;
      op = int'(records[r][7:0]);
      if (verbose && op != OP_SEND) begin
        $display("%0.1f ns: step %0d opcode %02x", $realtime, r, op);
      end
      case (op)
        OP_SEND: begin
          id = int'(records[r+1]);
          f_state[id] = ST_QUEUED;
          src_queue[f_port[id]].push_back(id);
          r += 2;
        end
        OP_WAIT_SENT: begin
          while (!sources_done()) begin
            @(posedge link_clk);
          end
          r += 1;
        end
        OP_WAIT: begin
          wait_core_cycles(int'(records[r+1]));
          r += 2;
        end
        OP_QUIET: begin
          n = int'(records[r+1]);
          @(posedge core_clk);
          quiet_cycles = 0;
          while (quiet_cycles < n) begin
            @(posedge core_clk);
          end
          r += 2;
        end
        OP_WRITE: begin
          if (records[r+1][11:0] == A_TIMEOUT && records[r+4][1:0] == 2'b00) begin
            // The new value may act from the start of the transfer
            value = {22'd0, timeout_reg};
            if (records[r+3][0]) value[7:0] = records[r+2][7:0];
            if (records[r+3][1]) value[9:8] = records[r+2][9:8];
            note_timeout(value[9:0]);
          end
          axil_write(records[r+1][11:0], records[r+2][31:0], records[r+3][3:0], int'(records[r+5]), resp);
          if (resp != records[r+4][1:0]) begin
            fail($sformatf("write of %08x to %03x: response %0d, expected %0d", records[r+2][31:0],
                           records[r+1][11:0], resp, records[r+4][1:0]));
          end
          r += 6;
        end
        OP_READ: begin
          check_read(records[r+1][11:0], records[r+2][31:0], records[r+3][31:0], records[r+4][1:0]);
          r += 5;
        end
        OP_EVT_READY: begin
          evt_ready_mode = int'(records[r+1]);
          evt_ready_param = int'(records[r+2]);
          r += 3;
        end
        OP_STRAG_READY: begin
          strag_ready_mode = int'(records[r+1]);
          strag_ready_param = int'(records[r+2]);
          r += 3;
        end
        OP_ABORT: begin
          while (abort_busy) begin
            @(posedge core_clk);
          end
          abort_busy = 1;
          if (records[r+2] != 0) begin
            abort_transfer(records[r+1][23:0]);
          end else begin
            fork
              abort_transfer(records[r+1][23:0]);
            join_none
            #0;
          end
          r += 3;
        end
        OP_ABORT_AT: begin
          // The abort goes out a set number of core cycles after a beat of a fragment was taken
          while (abort_busy) begin
            @(posedge core_clk);
          end
          abort_busy = 1;
          abort_trigger_evn = records[r+1][23:0];
          abort_trigger_frag = int'(records[r+2]);
          abort_trigger_beat = int'(records[r+3]);
          abort_trigger_delay = int'(records[r+4]);
          abort_trigger_hit = 0;
          abort_trigger_armed = 1;
          fork
            begin
              wait (abort_trigger_hit);
              repeat (abort_trigger_delay) @(posedge core_clk);
              abort_transfer(abort_trigger_evn);
            end
          join_none
          r += 5;
        end
        OP_ABORT_BLOCKED: begin
          // The earlier abort goes into the abort register even without a free descriptor; this one
          // must then wait at the port.
          n = int'(records[r+2]);
          limit = 0;
          while (abort_busy && limit < n) begin
            @(posedge core_clk);
            limit++;
          end
          if (abort_busy) begin
            fail($sformatf("abort not taken within %0d cycles although no earlier abort was waiting", n));
            blocked_evn = records[r+1][23:0];
            fork
              begin
                wait (!abort_busy);
                abort_busy = 1;
                abort_transfer(blocked_evn);
              end
            join_none
          end else begin
            abort_busy = 1;
            fork
              abort_transfer(records[r+1][23:0]);
            join_none
            @(negedge core_clk);
            repeat (n) begin
              @(posedge core_clk);
              if (abort_ready) begin
                fail("abort_ready high while an earlier abort waits for a descriptor");
                break;
              end
            end
          end
          r += 3;
        end
        OP_WAIT_EVT_HEADER: begin
          limit = int'(records[r+2]);
          cycles = 0;
          while (!(header_presented && header_presented_evn == records[r+1][23:0])) begin
            @(posedge core_clk);
            cycles++;
            if (cycles > limit) begin
              fail($sformatf("header of event %06x not presented within %0d cycles", records[r+1][23:0], limit));
              break;
            end
          end
          r += 3;
        end
        OP_WAIT_FRAG: begin
          id = int'(records[r+1]);
          limit = int'(records[r+2]);
          cycles = 0;
          while (f_seen[id] == 0) begin
            @(posedge core_clk);
            cycles++;
            if (cycles > limit) begin
              fail($sformatf("fragment %0d (port %0d event %06x) not out within %0d cycles", id, f_port[id],
                             f_evn[id], limit));
              break;
            end
          end
          r += 3;
        end
        OP_WAIT_EVENT: begin
          key = {8'(epoch), records[r+1][23:0]};
          limit = int'(records[r+2]);
          cycles = 0;
          while (!(event_index.exists(key) && e_seen[event_index[key]] != 0)) begin
            @(posedge core_clk);
            cycles++;
            if (cycles > limit) begin
              fail($sformatf("event %06x not out within %0d cycles", records[r+1][23:0], limit));
              break;
            end
          end
          r += 3;
        end
        OP_RESET: begin
          if (records[r+5][31:0] != 32'hFFFF_FFFF) begin
            @(posedge axil_clk);
            #(real'(records[r+5][31:0]) / 1000.0);
          end
          run_reset(int'(records[r+1]), int'(records[r+2]), records[r+3][11:0], records[r+4][31:0]);
          r += 6;
        end
        OP_RESET_AT: begin
          trigger_frag = int'(records[r+2]);
          trigger_beat = int'(records[r+3]);
          trigger_hit = 0;
          trigger_armed = 1;
          wait (trigger_hit);
          trigger_armed = 0;
          #(1.0);
          run_reset(int'(records[r+1]), int'(records[r+4]), records[r+5][11:0], records[r+6][31:0]);
          r += 7;
        end
        OP_RESUME: begin
          s_resumed[int'(records[r+1])] = 1;
          r += 2;
        end
        OP_CHECK_IDLE: begin
          axil_read(A_STATUS, value, resp);
          if (value[9:0] != 10'd512 || value[22:16] != 7'd64 || !value[31] || resp != 2'b00) begin
            fail($sformatf("STATUS %08x at the end: %0d free pages, %0d free descriptors", value, value[9:0],
                           value[22:16]));
          end
          r += 1;
        end
        OP_CHECK_COUNTERS: begin
          check_counters(r);
          r += 21;
        end
        OP_MEASURE_START: begin
          @(posedge core_clk);
          measure_words_in = 0.0;
          measure_beats_in = 0;
          measure_words_out = 0;
          measure_ready_dropped = 0;
          fit_n = 0.0;
          fit_x = 0.0;
          fit_xx = 0.0;
          fit_in = 0.0;
          fit_x_in = 0.0;
          fit_out = 0.0;
          fit_x_out = 0.0;
          measuring = 1;
          r += 2;
        end
        OP_MEASURE_STOP: begin
          @(posedge core_clk);
          measuring = 0;
          n = int'(records[r+1]);
          window_cycles = fit_n;
          slope_in = (fit_n * fit_x_in - fit_x * fit_in) / (fit_n * fit_xx - fit_x * fit_x);
          slope_out = (fit_n * fit_x_out - fit_x * fit_out) / (fit_n * fit_xx - fit_x * fit_x);
          phase_writes[n] = int'(slope_in * 1000.0);
          phase_reads[n] = int'(slope_out * 1000.0);
          $display("phase %0d: %0.0f core cycles, %0.1f words (%0d beats) from the sources, %0d words out; fitted rates %0.2f writes and %0.2f reads per 1000 cycles",
                   n, window_cycles, measure_words_in, measure_beats_in, measure_words_out, slope_in * 1000.0,
                   slope_out * 1000.0);
          if (measure_ready_dropped) begin
            fail("a consumer was not ready during the measuring window");
          end
          if (n + 1 > phases_measured) begin
            phases_measured = n + 1;
          end
          r += 2;
        end
        OP_FIGURES: begin
          n = 1 << 30;
          limit = 1 << 30;
          for (int i = 0; i < phases_measured; i++) begin
            if (phase_writes[i] < n) n = phase_writes[i];
            if (phase_reads[i] < limit) limit = phase_reads[i];
          end
          $display("FIGURE sustained_writes_per_kcycle %0d", n);
          $display("FIGURE sustained_reads_per_kcycle %0d", limit);
          r += 1;
        end
        OP_CHECK_LATENCY: begin
          axil_read(A_DECISION_MAX, value, resp);
          if (records[r+1] != 0) begin
            $display("FIGURE bucket_decision_cycles %0d", value);
          end
          if (value < records[r+2][31:0] || value > records[r+3][31:0] || resp != 2'b00) begin
            fail($sformatf("DECISION_MAX is %0d (response %0d), expected %0d..%0d", value, resp, records[r+2][31:0],
                           records[r+3][31:0]));
          end
          axil_read(A_READ_LATENCY_MAX, value, resp);
          if (records[r+1] != 0) begin
            $display("FIGURE release_read_cycles %0d", value);
          end
          if (value > 4 || value == 0 || resp != 2'b00) begin
            fail($sformatf("READ_LATENCY_MAX is %0d (response %0d), the limit is 4", value, resp));
          end
          r += 4;
        end
        OP_MARK: begin
          mark_link = link_cycles;
          r += 1;
        end
        OP_NOTE: begin
          $display("at %0.1f ns: step %0d", $realtime, records[r+1]);
          r += 2;
        end
        OP_INPUTS_HELD: begin
          // Every link cycle of the window some source offers a beat and none is taken
          int offered;
          int taken;
          n = int'(records[r+1]);
          offered = 0;
          taken = 0;
          repeat (n) begin
            @(posedge link_clk);
            if (src_tvalid != 8'h00) begin
              offered++;
            end
            if ((src_tvalid & src_tready) != 8'h00) begin
              taken++;
            end
          end
          if (offered != n || taken != 0) begin
            fail($sformatf("inputs not held: beats offered in %0d and taken in %0d of %0d link cycles", offered,
                           taken, n));
          end
          r += 2;
        end
        OP_END: begin
          return;
        end
        default: begin
          fail($sformatf("bad record %0d: %016x", r, records[r]));
          return;
        end
      endcase
    end
  endtask

  // axil_clk sampled a quarter period after each core_clk edge: high after the rising edge as given
  task automatic expect_register_clock(input logic high, input string what);
    repeat (4) begin
      @(posedge core_clk);
      #(core_period / 4.0);
      if (axil_clk !== high) begin
        fail(what);
      end
      @(negedge core_clk);
      #(core_period / 4.0);
      if (axil_clk !== 1'b0) begin
        fail(what);
      end
    end
  endtask

  // In test mode the divider is bypassed, so axil_clk follows core_clk in phase. Out of test mode the
  // core reset holds the divider, so axil_clk stays low.
  task automatic check_register_clock();
    scan_mode = 1'b1;
    expect_register_clock(1'b1, "axil_clk is not core_clk while scan_mode is high");
    scan_mode = 1'b0;
    expect_register_clock(1'b0, "axil_clk runs while the core is in reset");
  endtask

  // Directed phases after the stimulus file

  // an expected event, appended to the event records
  function automatic int add_event(input logic [31:0] key, input int fate, input logic [7:0] dont_care,
                                   input int timeout, input int whole);
    int ev;
    ev = event_count;
    event_count++;
    event_index[key] = ev;
    e_key[ev] = key;
    e_fate[ev] = fate;
    e_mask_dc[ev] = dont_care;
    e_enable_dc[ev] = dont_care;
    e_timeout[ev] = timeout;
    e_whole[ev] = whole;
    e_seen[ev] = 0;
    e_first_beat[ev] = -1;
    e_header_cycle[ev] = -1;
    return ev;
  endfunction

  function automatic int new_fragment(input int port, input logic [23:0] evn, input int len, input int out);
    int id;
    int last_beats;
    logic [31:0] key;
    id = frag_count;
    frag_count++;
    f_port[id] = 3'(port);
    f_evn[id] = evn;
    f_len[id] = len;
    f_seed[id] = 32'(id) * 32'h0019_660D + 32'h3C6E_F35F;
    f_gap[id] = 0;
    f_idle[id] = 0;
    f_hold[id] = 0;
    f_flags[id] = 0;
    f_nwords[id] = (len + 3) / 4;
    last_beats = len - 4 * (f_nwords[id] - 1);
    f_lastkeep[id] = 8'((1 << (2 * last_beats)) - 1);
    f_out[id] = out;
    f_ekey[id] = {8'(epoch), evn};
    f_state[id] = ST_IDLE;
    f_seen[id] = 0;
    key = {5'd0, f_port[id], evn};
    f_next_same[id] = frag_head.exists(key) ? frag_head[key] : -1;
    frag_head[key] = id;
    return id;
  endfunction

  // an event that every source completes
  function automatic void new_event(input logic [23:0] evn);
    int ev;
    ev = add_event({8'(epoch), evn}, FATE_MUST, 8'h00, 0, 1);
    e_mask[ev] = 8'hFF;
    e_enable[ev] = 8'hFF;
  endfunction

  function automatic void send_fragment(input int id);
    f_state[id] = ST_QUEUED;
    src_queue[f_port[id]].push_back(id);
  endfunction

  task automatic write_register(input logic [11:0] addr, input logic [31:0] data, input int order = 0,
                                input int gap = 0);
    logic [1:0] resp;
    if (addr == A_TIMEOUT) begin
      note_timeout(data[9:0]);
    end
    axil_write(addr, data, 4'hF, order, resp, gap);
    if (resp != 2'b00) begin
      fail($sformatf("write of %08x to %03x: response %0d", data, addr, resp));
    end
  endtask

  task automatic wait_fragments(input int first, input int count, input int limit, input string what);
    int cycles;
    int missing;
    cycles = 0;
    forever begin
      missing = -1;
      for (int id = first; id < first + count; id++) begin
        if (f_seen[id] == 0) begin
          missing = id;
          break;
        end
      end
      if (missing < 0) begin
        return;
      end
      if (cycles > limit) begin
        fail($sformatf("%s: fragment %0d (port %0d event %06x) not out within %0d cycles", what, missing,
                       f_port[missing], f_evn[missing], limit));
        return;
      end
      @(posedge core_clk);
      cycles++;
    end
  endtask

  // Polls STATUS until it shows the given free descriptors, and with 64 also all 512 pages free
  task automatic wait_status(input int descriptors, input int limit, input string what);
    logic [31:0] value;
    logic [1:0] resp;
    longint start;
    start = core_cycles;
    forever begin
      axil_read(A_STATUS, value, resp);
      if (resp == 2'b00 && value[22:16] == 7'(descriptors) && (descriptors != 64 || value[9:0] == 10'd512)) begin
        return;
      end
      if (core_cycles - start > longint'(limit)) begin
        fail($sformatf("%s: STATUS %08x (%0d free pages, %0d free descriptors) after %0d cycles", what, value,
                       value[9:0], value[22:16], limit));
        return;
      end
    end
  endtask

  // Writes whose address and data arrive several cycles apart, each way round. Each must wait for its
  // other half and take neither half of the write before it.
  task automatic split_write_phase();
    $display("at %0.1f ns: writes with address and data apart", $realtime);
    write_register(A_TIMEOUT, 32'h0000_0123);
    write_register(A_SOURCE_ENABLE, 32'h0000_005A, 2, 6);
    check_read(A_TIMEOUT, 32'h0000_0123, 32'hFFFF_FFFF, 2'b00);
    check_read(A_SOURCE_ENABLE, 32'h0000_005A, 32'hFFFF_FFFF, 2'b00);
    write_register(A_TIMEOUT, 32'h0000_00C8, 1, 6);
    write_register(A_SOURCE_ENABLE, 32'h0000_00A5, 2, 3);
    check_read(A_TIMEOUT, 32'h0000_00C8, 32'hFFFF_FFFF, 2'b00);
    check_read(A_SOURCE_ENABLE, 32'h0000_00A5, 32'hFFFF_FFFF, 2'b00);
    write_register(A_SOURCE_ENABLE, 32'h0000_00FF, 1, 3);
    write_register(A_TIMEOUT, 32'h0000_0040, 2, 1);
    check_read(A_SOURCE_ENABLE, 32'h0000_00FF, 32'hFFFF_FFFF, 2'b00);
    check_read(A_TIMEOUT, 32'h0000_0040, 32'hFFFF_FFFF, 2'b00);
  endtask

  task automatic wait_event_out(input logic [23:0] evn, input int limit);
    int ev;
    ev = event_index[{8'(epoch), evn}];
    for (int cycles = 0; e_seen[ev] == 0; cycles++) begin
      if (cycles > limit) begin
        fail($sformatf("event %06x not out within %0d cycles", evn, limit));
        break;
      end
      @(posedge core_clk);
    end
  endtask

  function automatic void complete_event(input logic [23:0] evn, input int first_port);
    for (int p = first_port; p < 8; p++) begin
      send_fragment(new_fragment(p, evn, 6, OUT_EVENT));
    end
  endfunction

  // Each aborted event shares its bucket with the open event just before it and is inserted after it.
  // Only port 0 sends, so every open event leaves on its timeout, and its aborted neighbour retires on
  // its own timeout a few cycles later. The pairs are spaced by about a hundred cycles, so each open
  // event is freed, which relinks the retired neighbour, before the next release must free that one.
  // 32 pairs fill the descriptors, and the lead event of the second pass moves every pair along by one.
  task automatic neighbour_pass(input logic [7:0] block, input bit lead);
    logic [23:0] opened [$];
    logic [23:0] aborted [$];
    logic [23:0] last;
    int pairs;
    int shift;
    int first;
    int id;
    int ev;
    pairs = lead ? 31 : 32;
    shift = lead ? 1 : 0;
    if (lead) begin
      opened.push_back({block, 8'h00, 8'h00});
    end
    for (int i = 0; i < pairs; i++) begin
      opened.push_back({block, 8'(2 * i + 2), 8'h00});
      aborted.push_back({block, 8'(2 * i + 3), 8'h01});
    end
    last = {block, 8'h80, 8'h00};

    // all headers on one port, so the events are inserted in this order
    foreach (opened[i]) begin
      ev = add_event({8'(epoch), opened[i]}, FATE_MUST, 8'h00, 1, 1);
      e_mask[ev] = 8'h01;
      e_enable[ev] = 8'hFF;
      id = new_fragment(0, opened[i], 6, OUT_EVENT);
      f_gap[id] = 24;
      send_fragment(id);
      if (i >= shift) begin
        send_fragment(new_fragment(0, aborted[i - shift], 6, OUT_NONE));
      end
    end
    wait_status(64 - 2 * pairs - shift, 5000, "events of the neighbour pairs");
    foreach (aborted[i]) begin
      abort_busy = 1;
      abort_transfer(aborted[i]);
    end
    foreach (opened[i]) begin
      wait_event_out(opened[i], 8000);
    end
    new_event(last);
    complete_event(last, 0);
    wait_event_out(last, 1000);

    repeat (100) @(posedge core_clk);
    first = frag_count;
    foreach (aborted[i]) begin
      send_fragment(new_fragment(i % 8, aborted[i], 6, OUT_STRAG));
    end
    wait_fragments(first, aborted.size(), 1500, "late fragments of aborted events");
    wait_status(64, 500, "after the neighbour pairs");
  endtask

  task automatic retired_neighbour_phase();
    $display("at %0.1f ns: aborted events whose bucket neighbour is freed after they retire", $realtime);
    evt_ready_mode = 1;
    strag_ready_mode = 1;
    while (!sources_done()) begin
      @(posedge link_clk);
    end
    @(posedge core_clk);
    quiet_cycles = 0;
    while (quiet_cycles < 200) begin
      @(posedge core_clk);
    end

    // start from an empty block
    run_reset(0, 10, 12'hFFF, 32'd0);
    repeat (30) @(posedge core_clk);
    write_register(A_SOURCE_ENABLE, 32'h0000_00FF);
    write_register(A_TIMEOUT, 32'd300);
    neighbour_pass(8'h70, 0);
    neighbour_pass(8'h71, 1);
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("period_ns=%f", core_period)) begin
      core_period = 8.5;
    end
    verbose = $test$plusargs("verbose");
    trace_sources = $test$plusargs("trace_sources");
    load_expected();
    note_timeout(10'h040);
    $display("test %s: core %0.3f ns, link %0.3f ns, %0d fragments, %0d events", test_name, core_period,
             link_period, frag_count, event_count);
    // Every reset gets a falling edge, so asynchronous resets act before any output is judged.
    #1;
    core_rst_n = 1'b0;
    link_rst_n = 1'b0;
    axil_rst_n = 1'b0;
    #1;
    clocks_on = 1'b1;
    fork
      begin
        #(real'(watchdog_us) * 1000.0);
        $display("ERROR: watchdog after %0d us, in step record %0d (opcode %02x)", watchdog_us, current_step,
                 records[current_step][7:0]);
        for (int p = 0; p < 8; p++) begin
          if (s_cur[p] >= 0 || src_queue[p].size() > 0) begin
            $display("  port %0d: fragment %0d at beat %0d, %0d queued, src_tready %0d", p, s_cur[p], s_beat[p],
                     src_queue[p].size(), src_tready[p]);
          end
        end
        errors++;
        final_checks();
        finish_run();
      end
    join_none
    fork
      check_register_clock();
    join_none
    repeat (12) @(posedge core_clk);
    #(core_period * 0.3);
    link_rst_n = 1'b1;
    axil_rst_n = 1'b1;
    core_rst_n = 1'b1;
    repeat (30) @(posedge core_clk);
    run_steps();
    if (test_name == "aborts") begin
      retired_neighbour_phase();
    end else if (test_name == "registers") begin
      split_write_phase();
    end
    final_checks();
    $display("FIGURE cycles %0d", core_cycles);
    finish_run();
  end

endmodule

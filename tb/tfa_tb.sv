`timescale 1ns/1ps

module tfa_tb;

  import tfa_tb_pkg::*;
  import tfa_cases_pkg::*;

  // RESET LENGTHS AND BOUNDS, IN CORE CYCLES
  localparam int CORE_RESET_MIN = 8;
  localparam int CFG_RESET_MIN = 16;     // 4 clk_cfg cycles
  localparam int MAC_RESET_MIN = 8;      // 4 clk_mac cycles
  localparam int FLUSH_BOUND = 16;
  // The deadline count of a frame runs from its first DW in the port's tail. The bench takes the
  // compare to be true INGRESS_DELAY + DEADLINE edges after the fabric edge that accepts that DW:
  // the beat is in the partition's pin flops in cycle 6 of the top pipeline, the lanes merge it
  // into the tail in the partition's cycles 1 and 2, and the age register adds one.
  localparam int INGRESS_DELAY = 9;
  // Counted from the core edge that samples sync_pulse high, clk_mac rises on edges 4, 6, 8 and
  // clk_cfg on edges 8, 12, 16. Up to edge 2 (clk_mac) or 3 (clk_cfg) a divided clock may still
  // rise in its old phase.
  localparam int MAC_SYNC_SETTLE = 2;
  localparam int CFG_SYNC_SETTLE = 3;
  localparam int POWER_UP_SYNC = 2;      // core edge of the power-up sync pulse
  localparam int CFG_TIMEOUT = 400;
  localparam int DIVIDED_CLOCKS = PORTS + 1;

  // CLOCKS
  real period_ns;
  bit clk_core;
  bit scan_clk;

  initial begin
    period_ns = 0.677966;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk_core = 0;
    forever begin
      #(period_ns / 2.0);
      clk_core = ~clk_core;
    end
  end

  initial begin
    scan_clk = 0;
    forever begin
      #2.5;
      scan_clk = ~scan_clk;
    end
  end

  int scan_edges;

  initial
    scan_edges = 0;

  always @(posedge scan_clk)
    scan_edges++;

  // DUT PINS
  logic sync_pulse;
  logic rst_core_n;
  logic rst_cfg_n;
  logic [PORTS-1:0] rst_mac_n;
  logic fab_valid;
  logic [1023:0] fab_data;
  logic [31:0] fab_sop;
  logic [31:0] fab_eop;
  wire fab_ready;
  wire [PORTS-1:0] mac_valid;
  wire [PORTS-1:0] mac_sof;
  wire [PORTS-1:0] mac_eof;
  wire [PORTS-1:0] mac_err;
  wire [PORTS-1:0] mac_phase;
  wire [1023:0] mac_data [PORTS];
  wire [6:0] mac_empty [PORTS];
  logic [PORTS-1:0] mac_ready;
  logic [PORTS-1:0] mac_ready_before;  // ready of the previous clk_mac cycle
  logic cfg_req;
  logic cfg_write;
  logic [15:0] cfg_addr;
  logic [31:0] cfg_wdata;
  wire cfg_ack;
  wire [31:0] cfg_rdata;
  wire cfg_phase;
  logic scan_mode;
  logic scan_en;
  logic [71:0] scan_in;
  wire [71:0] scan_out;

  tfa_top dut (
    .clk_core(clk_core),
    .scan_clk(scan_clk),
    .sync_pulse(sync_pulse),
    .rst_core_n(rst_core_n),
    .rst_cfg_n(rst_cfg_n),
    .rst_mac0_n(rst_mac_n[0]),
    .rst_mac1_n(rst_mac_n[1]),
    .rst_mac2_n(rst_mac_n[2]),
    .rst_mac3_n(rst_mac_n[3]),
    .fab_valid(fab_valid),
    .fab_data(fab_data),
    .fab_sop(fab_sop),
    .fab_eop(fab_eop),
    .fab_ready(fab_ready),
    .mac0_valid(mac_valid[0]),
    .mac0_data(mac_data[0]),
    .mac0_sof(mac_sof[0]),
    .mac0_eof(mac_eof[0]),
    .mac0_empty(mac_empty[0]),
    .mac0_err(mac_err[0]),
    .mac0_phase(mac_phase[0]),
    .mac0_ready(mac_ready[0]),
    .mac1_valid(mac_valid[1]),
    .mac1_data(mac_data[1]),
    .mac1_sof(mac_sof[1]),
    .mac1_eof(mac_eof[1]),
    .mac1_empty(mac_empty[1]),
    .mac1_err(mac_err[1]),
    .mac1_phase(mac_phase[1]),
    .mac1_ready(mac_ready[1]),
    .mac2_valid(mac_valid[2]),
    .mac2_data(mac_data[2]),
    .mac2_sof(mac_sof[2]),
    .mac2_eof(mac_eof[2]),
    .mac2_empty(mac_empty[2]),
    .mac2_err(mac_err[2]),
    .mac2_phase(mac_phase[2]),
    .mac2_ready(mac_ready[2]),
    .mac3_valid(mac_valid[3]),
    .mac3_data(mac_data[3]),
    .mac3_sof(mac_sof[3]),
    .mac3_eof(mac_eof[3]),
    .mac3_empty(mac_empty[3]),
    .mac3_err(mac_err[3]),
    .mac3_phase(mac_phase[3]),
    .mac3_ready(mac_ready[3]),
    .cfg_req(cfg_req),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata),
    .cfg_phase(cfg_phase),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // BENCH STATE
  tfa_tb_scoreboard sb ();
  tfa_tb_stimulus stim ();
  string test_name;
  bit [31:0] seed;
  bit verbose;
  bit trace;
  int cycle;
  int watchdog;
  bit judging;

  // samples at the falling edge, and the ones before
  logic s_fab_ready;
  logic [PORTS-1:0] s_mac_valid;
  logic [PORTS-1:0] s_mac_sof;
  logic [PORTS-1:0] s_mac_eof;
  logic [PORTS-1:0] s_mac_err;
  logic [PORTS-1:0] s_mac_phase;
  logic [1023:0] s_mac_data [PORTS];
  logic [6:0] s_mac_empty [PORTS];
  logic s_cfg_ack;
  logic [31:0] s_cfg_rdata;
  logic s_cfg_phase;
  logic [PORTS-1:0] p_mac_valid;
  logic [PORTS-1:0] p_mac_sof;
  logic [PORTS-1:0] p_mac_eof;
  logic [PORTS-1:0] p_mac_err;
  logic [PORTS-1:0] p_mac_phase;
  logic [1023:0] p_mac_data [PORTS];
  logic [6:0] p_mac_empty [PORTS];
  logic p_cfg_ack;
  logic [31:0] p_cfg_rdata;
  logic p_cfg_phase;

  // divided clocks: 0 to 3 are each port's clk_mac, 4 is clk_cfg
  bit [PORTS-1:0] mac_edge;
  bit cfg_edge;
  int edge_last[DIVIDED_CLOCKS];
  int edge_ref[DIVIDED_CLOCKS];
  bit ref_valid[DIVIDED_CLOCKS];
  int settle_until[DIVIDED_CLOCKS];
  int toggles[DIVIDED_CLOCKS];
  int first_after_sync[DIVIDED_CLOCKS];
  int residue[DIVIDED_CLOCKS];
  bit sync_request;
  int sync_cycle;

  // MAC side
  logic [PORTS-1:0] ready_before;     // macN_ready in the clk_mac cycle before the current one
  int sof_launch[PORTS];
  int valid_rise[PORTS];

  // register host
  bit host_busy;
  bit host_write;
  bit [15:0] host_addr;
  bit [31:0] host_wdata;
  bit [31:0] host_rdata;
  bit host_waiting;
  bit host_at_release;
  bit host_aborted;
  int host_start;
  int host_latency;
  int host_abort_cycle;

  // resets
  bit want_core_n;
  bit want_cfg_n;
  bit [PORTS-1:0] want_mac_n;
  int core_pulse;          // requested low time, taken at the next falling edge
  int cfg_pulse;
  int mac_pulse[PORTS];
  int core_left;           // edges still to hold low
  int cfg_left;
  int mac_left[PORTS];
  int core_assert;
  int core_release;
  int cfg_assert;
  int cfg_release;
  int mac_assert[PORTS];
  int mac_release[PORTS];

  // fabric
  int beats_accepted;
  int last_accept;
  int first_take;          // first beat taken after a core reset
  int stall_cycles;
  int stall_run;
  int stall_run_max;
  bit measuring;
  int meas_cycles;
  int meas_beats;

  // ===========================================================================
  // SETUP
  // ===========================================================================

  initial begin
    sync_pulse = 0;
    rst_core_n = 0;
    rst_cfg_n = 0;
    rst_mac_n = '0;
    fab_valid = 0;
    fab_data = '0;
    fab_sop = '0;
    fab_eop = '0;
    mac_ready = '0;
    mac_ready_before = '0;
    cfg_req = 0;
    cfg_write = 0;
    cfg_addr = '0;
    cfg_wdata = '0;
    scan_mode = 0;
    scan_en = 0;
    scan_in = '0;

    cycle = 0;
    judging = 0;
    verbose = $test$plusargs("verbose");
    trace = $test$plusargs("trace");
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    watchdog = 100000;
    void'($value$plusargs("watchdog=%d", watchdog));

    sb.start(seed);
    sb.verbose = verbose;
    stim.start(seed);

    for (int k = 0; k < DIVIDED_CLOCKS; k++) begin
      edge_last[k] = -1;
      edge_ref[k] = 0;
      ref_valid[k] = 0;
      settle_until[k] = 0;
      toggles[k] = 0;
      first_after_sync[k] = -1;
      residue[k] = -1;
    end
    sync_request = 0;
    sync_cycle = -1000;
    mac_edge = '0;
    cfg_edge = 0;
    ready_before = '0;
    for (int n = 0; n < PORTS; n++) begin
      sof_launch[n] = -1;
      valid_rise[n] = -1;
      mac_pulse[n] = 0;
      mac_left[n] = 0;
      mac_assert[n] = 1;
      mac_release[n] = -1;
    end

    host_busy = 0;
    host_write = 0;
    host_addr = '0;
    host_wdata = '0;
    host_rdata = '0;
    host_waiting = 0;
    host_at_release = 0;
    host_aborted = 0;
    host_start = 0;
    host_latency = 0;
    host_abort_cycle = -1000;

    // Every domain starts in reset, first sampled low on core edge 1. The pulse counts release
    // each at the run's length.
    want_core_n = 0;
    want_cfg_n = 0;
    want_mac_n = '0;
    core_pulse = 0;
    cfg_pulse = 0;
    core_left = 0;
    cfg_left = 0;
    core_assert = 1;
    core_release = -1;
    cfg_assert = 1;
    cfg_release = -1;

    beats_accepted = 0;
    last_accept = -1;
    first_take = -1;
    stall_cycles = 0;
    stall_run = 0;
    stall_run_max = 0;
    measuring = 0;
    meas_cycles = 0;
    meas_beats = 0;

    p_mac_valid = '0;
    p_mac_sof = '0;
    p_mac_eof = '0;
    p_mac_err = '0;
    p_mac_phase = '0;
    p_cfg_ack = 0;
    p_cfg_rdata = '0;
    p_cfg_phase = 0;
    for (int n = 0; n < PORTS; n++) begin
      p_mac_data[n] = '0;
      p_mac_empty[n] = '0;
    end

    run_test();
  end

  // ===========================================================================
  // CYCLE LOOP
  // ===========================================================================

  // Everything that touches the pins happens at the falling core edge: outputs are stable
  // there, and inputs driven there are settled for the next rising edge.
  always @(negedge clk_core)
    step();

  task automatic step();
    cycle++;
    sample();
    if (judging)
      check_unknown();
    track_phases();
    mac_side();
    cfg_side();
    reset_side();
    fabric_side();
    reset_checks();
    keep_samples();
    if (sb.failed)
      fail(sb.first_error);
    if (cycle > watchdog)
      fail($sformatf("watchdog: run still going after %0d core cycles", watchdog));
  endtask

  task automatic sample();
    s_fab_ready = fab_ready;
    s_mac_valid = mac_valid;
    s_mac_sof = mac_sof;
    s_mac_eof = mac_eof;
    s_mac_err = mac_err;
    s_mac_phase = mac_phase;
    for (int n = 0; n < PORTS; n++) begin
      s_mac_data[n] = mac_data[n];
      s_mac_empty[n] = mac_empty[n];
    end
    s_cfg_ack = cfg_ack;
    s_cfg_rdata = cfg_rdata;
    s_cfg_phase = cfg_phase;
  endtask

  task automatic keep_samples();
    p_mac_valid = s_mac_valid;
    p_mac_sof = s_mac_sof;
    p_mac_eof = s_mac_eof;
    p_mac_err = s_mac_err;
    p_mac_phase = s_mac_phase;
    for (int n = 0; n < PORTS; n++) begin
      p_mac_data[n] = s_mac_data[n];
      p_mac_empty[n] = s_mac_empty[n];
    end
    p_cfg_ack = s_cfg_ack;
    p_cfg_rdata = s_cfg_rdata;
    p_cfg_phase = s_cfg_phase;
  endtask

  function automatic void check_unknown();
    if ($isunknown(s_fab_ready))
      sb.fail("fab_ready unknown");
    if ($isunknown(s_cfg_ack) || $isunknown(s_cfg_phase))
      sb.fail("cfg_ack or cfg_phase unknown");
    if (s_cfg_ack === 1'b1 && $isunknown(s_cfg_rdata))
      sb.fail("cfg_rdata unknown with cfg_ack");
    for (int n = 0; n < PORTS; n++) begin
      if ($isunknown(s_mac_valid[n]) || $isunknown(s_mac_phase[n]))
        sb.fail($sformatf("mac%0d_valid or mac%0d_phase unknown", n, n));
      if (s_mac_valid[n] === 1'b1) begin
        if ($isunknown({s_mac_sof[n], s_mac_eof[n], s_mac_err[n], s_mac_empty[n]}))
          sb.fail($sformatf("mac%0d beat with unknown control bits", n));
        else if (s_mac_eof[n] !== 1'b1 && $isunknown(s_mac_data[n]))
          sb.fail($sformatf("mac%0d beat with unknown data", n));
        else
          for (int b = 0; b < 128 - int'(s_mac_empty[n]); b++)
            if ($isunknown(s_mac_data[n][8*b +: 8]))
              sb.fail($sformatf("mac%0d last beat with unknown byte %0d", n, b));
      end
    end
  endfunction

  // ---------------------------------------------------------------------------
  // DIVIDED CLOCKS
  // ---------------------------------------------------------------------------

  // A toggle of macN_phase or cfg_phase seen now means the rising core edge just passed
  // was an edge of that divided clock.
  function automatic string clock_name(int k);
    return k < PORTS ? $sformatf("clk_mac%0d", k) : "clk_cfg";
  endfunction

  function automatic void divided_edge(int k, int divisor);
    toggles[k]++;
    // Until the release of rst_cfg_n has passed the synchronizer and the matched stage
    // (three clk_cfg edges after the edge that samples it), the reset can still force
    // cfg_phase low: from a random start the synchronizer's first contents let cfg_phase
    // toggle early, and the reset then pulls it down after rst_cfg_n has risen. Such a
    // change is no clock edge to judge.
    if (k == PORTS && cfg_release >= 0 && ref_valid[k] && cycle <= divided_edge_from(k, divisor, cfg_release) + 11) begin
      edge_last[k] = -1;
      return;
    end
    if (judging && edge_last[k] >= 0 && cycle - edge_last[k] < divisor)
      sb.fail($sformatf("%s edges at %0d and %0d make a short cycle", clock_name(k), edge_last[k], cycle));
    if (cycle > sync_cycle && first_after_sync[k] < 0)
      first_after_sync[k] = cycle - sync_cycle;
    if (cycle > sync_cycle + 12 && cycle <= sync_cycle + 40)
      residue[k] = (cycle - sync_cycle) % divisor;
    if (judging && cycle > settle_until[k]) begin
      if (!ref_valid[k]) begin
        edge_ref[k] = cycle;
        ref_valid[k] = 1;
      end else if ((cycle - edge_ref[k]) % divisor != 0) begin
        sb.fail($sformatf("%s edge at core edge %0d is %0d edges from its reference %0d", clock_name(k), cycle,
                          cycle - edge_ref[k], edge_ref[k]));
      end
      if (edge_last[k] > settle_until[k] && cycle - edge_last[k] != divisor)
        sb.fail($sformatf("%s edges at %0d and %0d", clock_name(k), edge_last[k], cycle));
      // the clk_mac clocks of all ports share one phase
      if (k < PORTS)
        for (int n = 0; n < PORTS; n++)
          if (n != k && ref_valid[n] && cycle > settle_until[n] && (cycle - edge_ref[n]) % 2 != 0)
            sb.fail($sformatf("clk_mac%0d edge at core edge %0d falls between clk_mac%0d edges", k, cycle, n));
    end
    edge_last[k] = cycle;
  endfunction

  // An edge of divided clock k: from its reference once that is settled, since the phase
  // outputs stand still in their resets while the clocks run on, else from the phase toggle.
  function automatic bit predicted_edge(int k, int divisor, bit toggle);
    if (ref_valid[k] && cycle > settle_until[k])
      return (cycle - edge_ref[k]) % divisor == 0;
    return toggle;
  endfunction

  function automatic void track_phases();
    bit toggle;
    for (int n = 0; n < PORTS; n++) begin
      toggle = (s_mac_phase[n] ^ p_mac_phase[n]) === 1'b1;
      if (toggle)
        divided_edge(n, 2);
      mac_edge[n] = predicted_edge(n, 2, toggle);
    end
    toggle = (s_cfg_phase ^ p_cfg_phase) === 1'b1;
    if (toggle)
      divided_edge(PORTS, 4);
    cfg_edge = predicted_edge(PORTS, 4, toggle);
    if (trace && cycle < sync_cycle + 16 && (mac_edge[0] || cfg_edge))
      $display("TRACE %0d %s edge, %0d after sync", cycle, mac_edge[0] ? "clk_mac" : "clk_cfg", cycle - sync_cycle);
  endfunction

  // ---------------------------------------------------------------------------
  // MAC PORTS
  // ---------------------------------------------------------------------------

  function automatic bit mac_exempt(int n);
    return rst_core_n !== 1'b1 || cycle <= core_release + 24 ||
           rst_mac_n[n] !== 1'b1 || cycle <= mac_release[n] + 12 || cycle <= sync_cycle + 10;
  endfunction

  // The MAC port has a ready latency of one clk_mac cycle: every beat driven is a transfer, and a
  // beat may be driven in a cycle only after one with macN_ready high.
  function automatic void mac_side();
    bit taken;
    for (int n = 0; n < PORTS; n++) begin
      taken = 0;
      if (mac_edge[n]) begin
        if (judging && p_mac_valid[n] === 1'b1) begin
          taken = 1;
          if (ready_before[n] !== 1'b1)
            sb.fail($sformatf("mac%0d_valid high at core edge %0d after a cycle with mac%0d_ready low", n, cycle, n));
          if (trace)
            $display("TRACE %0d mac%0d beat sof %0d eof %0d err %0d empty %0d dw0 %h", cycle, n, p_mac_sof[n],
                     p_mac_eof[n], p_mac_err[n], p_mac_empty[n], p_mac_data[n][31:0]);
          sb.mac_accept(n, p_mac_data[n], p_mac_sof[n], p_mac_eof[n], p_mac_err[n], p_mac_empty[n], cycle);
        end
        ready_before[n] = mac_ready[n];
        mac_ready[n] = sb.mac_next_ready(n);
      end else if (judging && !mac_exempt(n)) begin
        if (s_mac_valid[n] !== p_mac_valid[n] ||
            (s_mac_valid[n] === 1'b1 && (s_mac_sof[n] !== p_mac_sof[n] || s_mac_eof[n] !== p_mac_eof[n] ||
                                         s_mac_err[n] !== p_mac_err[n] || s_mac_empty[n] !== p_mac_empty[n] ||
                                         s_mac_data[n] !== p_mac_data[n])))
          sb.fail($sformatf("mac%0d outputs changed at core edge %0d, which is not a clk_mac edge", n, cycle));
      end
      if (s_mac_valid[n] === 1'b1 && s_mac_sof[n] === 1'b1 &&
          (p_mac_valid[n] !== 1'b1 || p_mac_sof[n] !== 1'b1 || taken))
        sof_launch[n] = cycle;
      if (s_mac_valid[n] === 1'b1 && (p_mac_valid[n] !== 1'b1 || taken))
        valid_rise[n] = cycle;
    end
  endfunction

  // ---------------------------------------------------------------------------
  // REGISTER HOST
  // ---------------------------------------------------------------------------

  // The host registers its pins on clk_cfg: it sees cfg_ack at the clk_cfg edge after the
  // one that launched it, and drops cfg_req from there.
  task automatic cfg_side();
    if (!cfg_edge)
      return;
    if (host_waiting) begin
      if (p_cfg_ack === 1'b1) begin
        host_rdata = p_cfg_rdata;
        host_latency = cycle - host_start;
        cfg_req = 0;
        host_waiting = 0;
        host_busy = 0;
      end else if (cycle - host_start > CFG_TIMEOUT) begin
        fail($sformatf("no cfg_ack %0d cycles after a %s of %h", cycle - host_start,
                       host_write ? "write" : "read", host_addr));
      end
    end else begin
      if (judging && p_cfg_ack === 1'b1 && cycle > host_abort_cycle + 16)
        sb.fail($sformatf("cfg_ack at core edge %0d without a request", cycle));
      if (host_busy && !host_at_release && rst_cfg_n === 1'b1)
        host_raise();
    end
  endtask

  function automatic void host_raise();
    cfg_req = 1;
    cfg_write = host_write;
    cfg_addr = host_addr;
    cfg_wdata = host_wdata;
    host_waiting = 1;
    host_start = cycle;
  endfunction

  // ---------------------------------------------------------------------------
  // RESETS AND SYNC
  // ---------------------------------------------------------------------------

  function automatic void trace_reset(string name, bit level);
    if (trace)
      $display("TRACE %0d %s %0d seen at the next edge", cycle, name, level);
  endfunction

  function automatic void reset_side();
    // pulses: asserted at this edge, released after exactly that many rising edges low
    if (core_left > 0) begin
      core_left--;
      want_core_n = core_left == 0;
    end
    if (core_pulse > 0) begin
      core_left = core_pulse;
      core_pulse = 0;
      want_core_n = 0;
    end
    if (cfg_left > 0) begin
      cfg_left--;
      want_cfg_n = cfg_left == 0;
    end
    if (cfg_pulse > 0) begin
      cfg_left = cfg_pulse;
      cfg_pulse = 0;
      want_cfg_n = 0;
    end
    for (int n = 0; n < PORTS; n++) begin
      if (mac_left[n] > 0) begin
        mac_left[n]--;
        want_mac_n[n] = mac_left[n] == 0;
      end
      if (mac_pulse[n] > 0) begin
        mac_left[n] = mac_pulse[n];
        mac_pulse[n] = 0;
        want_mac_n[n] = 0;
      end
    end

    // MAC resets go first, so that a core reset released with them also clears the closing beat.
    for (int n = 0; n < PORTS; n++) begin
      if (rst_mac_n[n] !== want_mac_n[n]) begin
        rst_mac_n[n] = want_mac_n[n];
        trace_reset($sformatf("rst_mac%0d_n", n), want_mac_n[n]);
        if (!want_mac_n[n]) begin
          mac_assert[n] = cycle + 1;
          edge_last[n] = -1;
          sb.drop_credit[n]++;
        end else begin
          mac_release[n] = cycle + 1;
          if (sb.mac_open[n])
            sb.mac_expect_close[n] = 1;
          edge_last[n] = -1;
        end
      end
    end

    if (rst_core_n !== want_core_n) begin
      rst_core_n = want_core_n;
      trace_reset("rst_core_n", want_core_n);
      if (!want_core_n) begin
        core_assert = cycle + 1;
        stim.mode = GEN_OFF;
        stim.reset();
        fab_valid = 0;
      end else begin
        core_release = cycle + 1;
        first_take = -1;
        sb.core_reset();
        for (int n = 0; n < PORTS; n++)
          sb.mac_clear(n);
      end
    end

    if (rst_cfg_n !== want_cfg_n) begin
      rst_cfg_n = want_cfg_n;
      trace_reset("rst_cfg_n", want_cfg_n);
      if (!want_cfg_n) begin
        cfg_assert = cycle + 1;
        edge_last[PORTS] = -1;
        sb.cfg_reset(cycle);
        if (host_waiting) begin
          cfg_req = 0;
          host_waiting = 0;
          host_busy = 0;
          host_aborted = 1;
          host_abort_cycle = cycle;
        end
      end else begin
        cfg_release = cycle + 1;
        edge_last[PORTS] = -1;
        if (host_at_release && host_busy) begin
          host_at_release = 0;
          host_raise();
        end
      end
    end

    sync_pulse = sync_request;
    if (sync_request) begin
      sync_request = 0;
      sync_cycle = cycle + 1;
      for (int k = 0; k < DIVIDED_CLOCKS; k++) begin
        edge_ref[k] = sync_cycle;
        ref_valid[k] = 1;
        settle_until[k] = sync_cycle + (k < PORTS ? MAC_SYNC_SETTLE : CFG_SYNC_SETTLE);
        first_after_sync[k] = -1;
        residue[k] = -1;
      end
    end
  endfunction

  // First edge of divided clock k at or after the given core edge, from its reference.
  function automatic int divided_edge_from(int k, int divisor, int from);
    int c;
    c = from;
    while ((c - edge_ref[k]) % divisor != 0)
      c++;
    return c;
  endfunction

  // No port may take a transfer while the logic behind it is in reset. The windows are the
  // interface's: fab_ready falls on the third core edge after rst_core_n is sampled low and rises
  // on edge 3 after release; the partitions' MAC logic follows on the next clk_mac edge and leaves
  // reset on the first clk_mac edge after core edge 4; macN_valid falls after the second clk_mac
  // edge of rst_macN_n and may rise after edge 2 of its release; the register slave is idle from
  // the third clk_cfg edge and answers on edge 3 after release.
  function automatic void reset_checks();
    int edge0;
    if (cycle >= core_assert + 3 && (rst_core_n !== 1'b1 || cycle <= core_release + 2) && s_fab_ready !== 1'b0)
      sb.fail($sformatf("fab_ready high at core edge %0d while core logic is in reset", cycle));
    // the divided clocks are defined only once the power-up sync pulse has acted
    if (cycle <= POWER_UP_SYNC + 8)
      return;
    if (cycle >= core_assert + 5 && (rst_core_n !== 1'b1 || cycle <= core_release + 4) && s_mac_valid !== '0)
      sb.fail($sformatf("macN_valid %b at core edge %0d while core logic is in reset", s_mac_valid, cycle));
    for (int n = 0; n < PORTS; n++) begin
      if (ref_valid[n] && mac_assert[n] > 0) begin
        edge0 = divided_edge_from(n, 2, mac_assert[n]);
        if (cycle >= edge0 + 2 && (rst_mac_n[n] !== 1'b1 || cycle <= divided_edge_from(n, 2, mac_release[n]) + 3) &&
            s_mac_valid[n] !== 1'b0)
          sb.fail($sformatf("mac%0d_valid high at core edge %0d while its MAC logic is in reset", n, cycle));
      end
    end
    if (ref_valid[PORTS] && cfg_assert > 0) begin
      edge0 = divided_edge_from(PORTS, 4, cfg_assert);
      if (cycle >= edge0 + 12 && (rst_cfg_n !== 1'b1 || cycle <= divided_edge_from(PORTS, 4, cfg_release) + 11) &&
          s_cfg_ack !== 1'b0)
        sb.fail($sformatf("cfg_ack at core edge %0d while cfg logic is in reset", cycle));
    end
  endfunction

  // ---------------------------------------------------------------------------
  // FABRIC
  // ---------------------------------------------------------------------------

  // A beat put on the bus here is taken at the next rising edge if fab_ready, which the
  // DUT launched at the last rising edge, is high now.
  function automatic void fabric_side();
    if (rst_core_n !== 1'b1) begin
      fab_valid = 0;
    end else begin
      while (stim.mode != GEN_OFF && stim.done.size() < 4)
        stim.produce();
      if (stim.done.size() > 0 && stim.done[0].idle) begin
        void'(stim.done.pop_front());
        fab_valid = 0;
      end else if (stim.done.size() > 0) begin
        beat_t beat;
        beat = stim.done[0];
        fab_valid = 1;
        fab_data = beat.data;
        fab_sop = beat.sop;
        fab_eop = beat.eop;
        if (s_fab_ready === 1'b1) begin
          sb.parse_beat(beat.data, beat.sop, beat.eop, cycle + 1);
          void'(stim.done.pop_front());
          beats_accepted++;
          last_accept = cycle + 1;
          if (first_take < 0)
            first_take = cycle + 1;
          if (measuring)
            meas_beats++;
          stall_run = 0;
        end else begin
          stall_cycles++;
          stall_run++;
          if (stall_run > stall_run_max)
            stall_run_max = stall_run;
        end
      end else begin
        fab_valid = 0;
      end
    end
    if (measuring)
      meas_cycles++;
  endfunction

  // ===========================================================================
  // SCENARIO SUPPORT
  // ===========================================================================

  task automatic fail(string message);
    $display("BENCH FAIL %s (test %s, core cycle %0d)", message, test_name, cycle);
    $fatal(1, "%s", message);
  endtask

  task automatic tick(int count = 1);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic note(string message);
    $display("NOTE %s", message);
  endtask

  task automatic reg_access(bit write, bit [15:0] address, bit [31:0] wdata, output bit [31:0] rdata);
    host_write = write;
    host_addr = address;
    host_wdata = wdata;
    host_aborted = 0;
    host_busy = 1;
    while (host_busy)
      tick();
    rdata = host_rdata;
    if (write && !host_aborted)
      sb.note_write(address, wdata, cycle);
  endtask

  task automatic reg_write(bit [15:0] address, bit [31:0] value);
    bit [31:0] unused;
    reg_access(1, address, value, unused);
  endtask

  task automatic reg_read(bit [15:0] address, output bit [31:0] value);
    reg_access(0, address, 32'h0, value);
  endtask

  task automatic reg_expect(bit [15:0] address, bit [31:0] value, string what);
    bit [31:0] data;
    reg_read(address, data);
    if (data !== value)
      fail($sformatf("%s: register %h reads %h, expected %h", what, address, data, value));
  endtask

  task automatic wait_resets();
    while (core_pulse > 0 || cfg_pulse > 0 || core_left > 0 || cfg_left > 0 ||
           mac_pulse[0] > 0 || mac_pulse[1] > 0 || mac_pulse[2] > 0 || mac_pulse[3] > 0 ||
           mac_left[0] > 0 || mac_left[1] > 0 || mac_left[2] > 0 || mac_left[3] > 0)
      tick();
  endtask

  // Every domain is in reset from time 0 and a sync pulse starts the dividers. Each reset is
  // released after its own length; the configuration and MAC resets count theirs from the first
  // divided edges after the pulse (core edges 6 for clk_mac and 6 for clk_cfg).
  task automatic start_up(bit minimum);
    int start;
    sync_request = 1;
    core_left = minimum ? CORE_RESET_MIN : 24;
    cfg_left = minimum ? POWER_UP_SYNC + 4 + CFG_RESET_MIN - 4 : 48;
    for (int n = 0; n < PORTS; n++)
      mac_left[n] = minimum ? POWER_UP_SYNC + 4 + MAC_RESET_MIN - 2 : 24;
    wait_resets();
    start = cycle;
    while (toggles[PORTS] < 3 || toggles[0] < 3 || toggles[1] < 3 || toggles[2] < 3 || toggles[3] < 3) begin
      if (cycle - start > 200)
        fail($sformatf("divided clocks do not run after reset (toggles %0d %0d %0d %0d cfg %0d)",
                       toggles[0], toggles[1], toggles[2], toggles[3], toggles[PORTS]));
      tick();
    end
    tick(8);
    judging = 1;
  endtask

  function automatic bit [31:0] da_lo(int port);
    return 32'h1122_3340 + 32'(port);
  endfunction

  function automatic bit [31:0] da_hi(int port);
    return 32'h0000_0200 + 32'(port);
  endfunction

  function automatic bit [31:0] sa_lo(int port);
    return 32'h5566_7780 + 32'(port) * 32'h0101;
  endfunction

  function automatic bit [31:0] sa_hi(int port);
    return 32'h0000_0a00 + 32'(port);
  endfunction

  function automatic bit [31:0] ethertype(int port);
    return port == 0 ? ETHERTYPE_RESET : 32'h0000_88b5 + 32'(port * 16);
  endfunction

  // Entry e routes to global queue e. A run that uses few queues programs only theirs,
  // because register writes take much of a short run.
  task automatic program_routes(bit [31:0] used = '1);
    for (int e = 0; e < 32; e++) begin
      if (used[e]) begin
        reg_write(REG_ROUTE_KEY + 16'(e), route_key_reg(e));
        reg_write(REG_ROUTE_DEST + 16'(e), route_dest_reg(e));
      end
    end
  endtask

  // Runs that leave the addresses at reset send frames with zero MAC addresses, which the
  // scoreboard checks all the same.
  task automatic program_ports(int deadline, int limit, bit addresses = 1);
    for (int p = 0; p < PORTS; p++) begin
      if (deadline != DEADLINE_RESET)
        reg_write(port_reg(p, P_DEADLINE), 32'(deadline));
      if (addresses) begin
        reg_write(port_reg(p, P_MAC_DA_LO), da_lo(p));
        reg_write(port_reg(p, P_MAC_DA_HI), da_hi(p));
        reg_write(port_reg(p, P_MAC_SA_LO), sa_lo(p));
        reg_write(port_reg(p, P_MAC_SA_HI), sa_hi(p));
        reg_write(port_reg(p, P_ETHERTYPE), ethertype(p));
      end
      if (limit != LIMIT_RESET)
        reg_write(REG_FRAME_LIMIT + 16'(p), 32'(limit));
    end
  endtask

  task automatic set_deadline(int port, int value);
    reg_write(port_reg(port, P_DEADLINE), 32'(value));
  endtask

  task automatic set_deadlines(int value);
    for (int p = 0; p < PORTS; p++)
      set_deadline(p, value);
  endtask

  task automatic set_macs(int mode, int value = 50);
    for (int n = 0; n < PORTS; n++)
      sb.mac_set_mode(n, mode, value);
  endtask

  task automatic configure(int deadline, int limit, bit addresses = 1, bit [31:0] used = '1);
    program_routes(used);
    program_ports(deadline, limit, addresses);
  endtask

  function automatic bit macs_idle();
    for (int n = 0; n < PORTS; n++)
      if (sb.mac_open[n] || s_mac_valid[n] === 1'b1)
        return 0;
    return 1;
  endfunction

  task automatic wait_fabric(int timeout, string what);
    int start;
    start = cycle;
    stim.flush();
    while (stim.done.size() > 0 || fab_valid === 1'b1) begin
      if (cycle - start > timeout)
        fail($sformatf("%s: fabric held for %0d cycles with %0d beats left", what, timeout, stim.done.size()));
      tick();
    end
  endtask

  task automatic report_outstanding();
    for (int g = 0; g < GLOBAL_QUEUES; g++)
      if (sb.expected[g].size() > 0)
        $display("NOTE port %0d queue %0d: %0d TLPs still expected, first %s", g / QUEUES, g % QUEUES,
                 sb.expected[g].size(), sb.describe(sb.expected[g][0]));
  endtask

  // Stop traffic and wait until every admitted TLP has left in a checked frame.
  task automatic drain(int timeout = 12000);
    int start;
    stim.mode = GEN_OFF;
    stim.flush();
    start = cycle;
    while (stim.done.size() > 0 || fab_valid === 1'b1 || sb.outstanding(0) > 0 || !macs_idle()) begin
      if (cycle - start > timeout) begin
        report_outstanding();
        fail($sformatf("drain: %0d TLPs not sent %0d cycles after the traffic stopped", sb.outstanding(0), timeout));
      end
      tick();
    end
    start = cycle;
    while (sb.outstanding(1) > 0 && cycle - start < 2400)
      tick();
    sb.resolve_optional();
    tick(24);
  endtask

  task automatic check_counters(string when);
    reg_expect(REG_DROP_UNROUTED, sb.c_unrouted, {when, " DROP_UNROUTED"});
    reg_expect(REG_DROP_MALFORMED, sb.c_malformed, {when, " DROP_MALFORMED"});
    reg_expect(REG_TRUNCATED, sb.c_truncated, {when, " TRUNCATED"});
    reg_expect(REG_LONG, sb.c_long, {when, " LONG"});
    reg_expect(REG_TLPS_IN, sb.c_tlps_in, {when, " TLPS_IN"});
    for (int p = 0; p < PORTS; p++) begin
      string name;
      name = $sformatf("%s port %0d", when, p);
      reg_expect(port_reg(p, P_FRAMES_SENT), sb.c_frames[p], {name, " FRAMES_SENT"});
      reg_expect(port_reg(p, P_TLPS_SENT), sb.c_tlps_sent[p], {name, " TLPS_SENT"});
      reg_expect(port_reg(p, P_ECC_CORRECTED), sb.c_ecc_corrected[p], {name, " ECC_CORRECTED"});
      reg_expect(port_reg(p, P_ECC_UNCORRECTABLE), sb.c_ecc_uncorrectable[p], {name, " ECC_UNCORRECTABLE"});
      reg_expect(port_reg(p, P_ERR_FRAMES), sb.c_err_frames[p], {name, " ERR_FRAMES"});
      reg_expect(port_reg(p, P_TRUNC_FRAMES), sb.c_trunc_frames[p], {name, " TRUNC_FRAMES"});
      reg_expect(port_reg(p, P_MAC_RESET_DROPS), sb.c_drops[p], {name, " MAC_RESET_DROPS"});
    end
  endtask

  task automatic measure(int warmup, int window, string figure);
    int stalls;
    tick(warmup);
    meas_cycles = 0;
    meas_beats = 0;
    measuring = 1;
    for (int t = 0; t < window; t += 250) begin
      stalls = stall_cycles;
      tick(250);
      if (verbose)
        $display("NOTE %s: %0d stall cycles in 250, backlog %0d %0d %0d %0d DW", figure, stall_cycles - stalls,
                 sb.backlog(0), sb.backlog(1), sb.backlog(2), sb.backlog(3));
    end
    measuring = 0;
    $display("FIGURE %s %0.4f", figure, real'(meas_beats) / real'(meas_cycles));
  endtask

  task automatic finish_run();
    drain();
    check_counters("end of run");
    if (sb.frames_checked == 0)
      fail("no frame was checked");
    if (sb.outstanding(1) != 0)
      fail("TLPs left over at the end");
    note($sformatf("%0d beats taken, %0d frames and %0d TLPs checked, %0d TLPs lost to MAC resets, %0d fabric stall cycles",
                   beats_accepted, sb.frames_checked, sb.tlps_checked, sb.tlps_lost, stall_cycles));
    $display("FIGURE cycles %0d", cycle);
    $display("BENCH PASS");
    $finish;
  endtask

  // Register reset values, and the access rules of the register port.
  task automatic check_register_reset(string when);
    reg_expect(REG_ID, ID_VALUE, {when, " ID"});
    reg_expect(REG_STATUS, 32'h0, {when, " STATUS"});
    for (int p = 0; p < PORTS; p++) begin
      reg_expect(REG_FRAME_LIMIT + 16'(p), LIMIT_RESET, {when, " FRAME_LIMIT"});
      reg_expect(port_reg(p, P_DEADLINE), DEADLINE_RESET, {when, " DEADLINE"});
      reg_expect(port_reg(p, P_MAC_DA_LO), 32'h0, {when, " MAC_DA_LO"});
      reg_expect(port_reg(p, P_MAC_DA_HI), 32'h0, {when, " MAC_DA_HI"});
      reg_expect(port_reg(p, P_MAC_SA_LO), 32'h0, {when, " MAC_SA_LO"});
      reg_expect(port_reg(p, P_MAC_SA_HI), 32'h0, {when, " MAC_SA_HI"});
      reg_expect(port_reg(p, P_ETHERTYPE), ETHERTYPE_RESET, {when, " ETHERTYPE"});
      reg_expect(port_reg(p, P_ECC_INJECT), 32'h0, {when, " ECC_INJECT"});
    end
    for (int e = 0; e < 32; e += 7) begin
      reg_expect(REG_ROUTE_KEY + 16'(e), 32'h0, {when, " ROUTE_KEY"});
      reg_expect(REG_ROUTE_DEST + 16'(e), 32'h0, {when, " ROUTE_DEST"});
    end
  endtask

  task automatic check_register_access();
    // unmapped words read 0 and ignore writes
    reg_write(16'h0006, 32'hffff_ffff);
    reg_expect(16'h0006, 32'h0, "unmapped global word");
    reg_write(16'h00ff, 32'h1234_5678);
    reg_expect(16'h00ff, 32'h0, "unmapped global word");
    reg_expect(16'h1020, 32'h0, "unmapped port word");
    reg_write(16'h13ff, 32'h1);
    reg_expect(16'h13ff, 32'h0, "unmapped port word");
    reg_expect(16'h5000, 32'h0, "unmapped window");
    reg_expect(16'hffff, 32'h0, "unmapped window");
    // read-only words keep their value
    reg_write(REG_ID, 32'h0);
    reg_expect(REG_ID, ID_VALUE, "ID after a write");
    reg_write(REG_TLPS_IN, 32'h55);
    reg_expect(REG_TLPS_IN, sb.c_tlps_in, "TLPS_IN after a write");
    reg_write(port_reg(1, P_FRAMES_SENT), 32'h55);
    reg_expect(port_reg(1, P_FRAMES_SENT), sb.c_frames[1], "FRAMES_SENT after a write");
    // clamps
    reg_write(REG_FRAME_LIMIT + 16'd1, 32'd8);
    reg_expect(REG_FRAME_LIMIT + 16'd1, 32'd16, "FRAME_LIMIT clamp low");
    reg_write(REG_FRAME_LIMIT + 16'd1, 32'd1000);
    reg_expect(REG_FRAME_LIMIT + 16'd1, 32'd512, "FRAME_LIMIT clamp high");
    reg_write(REG_FRAME_LIMIT + 16'd1, 32'd100);
    reg_expect(REG_FRAME_LIMIT + 16'd1, 32'd100, "FRAME_LIMIT");
    reg_write(port_reg(2, P_DEADLINE), 32'd10);
    reg_expect(port_reg(2, P_DEADLINE), 32'd64, "DEADLINE clamp");
    reg_write(port_reg(2, P_DEADLINE), 32'd65535);
    reg_expect(port_reg(2, P_DEADLINE), 32'd65535, "DEADLINE");
    // read back every setting
    reg_write(port_reg(3, P_MAC_DA_LO), 32'hdead_beef);
    reg_expect(port_reg(3, P_MAC_DA_LO), 32'hdead_beef, "MAC_DA_LO");
    reg_write(port_reg(3, P_MAC_SA_HI), 32'h0000_abcd);
    reg_expect(port_reg(3, P_MAC_SA_HI), 32'h0000_abcd, "MAC_SA_HI");
    reg_write(REG_ROUTE_KEY + 16'd31, 32'hf0f0_1234);
    reg_expect(REG_ROUTE_KEY + 16'd31, 32'hf0f0_1234, "ROUTE_KEY");
    reg_write(REG_ROUTE_DEST + 16'd31, 32'h0000_011f);
    reg_expect(REG_ROUTE_DEST + 16'd31, 32'h0000_011f, "ROUTE_DEST");
  endtask

  // Bring a queue's fill offset to a row boundary, so that the next row written holds
  // only what follows.
  task automatic align_queue(int queue, int offset);
    int fill;
    int need;
    Tlp t;
    fill = sb.fill_dw[queue] % 32;
    need = (offset - fill + 64) % 32;
    if (need == 0)
      return;
    if (need < 3)
      need += 32;
    if (need == 3)
      t = stim.make(16'h0e00, queue, K_MRD, 8);
    else
      t = stim.write(16'h0e00, queue, need - 3);
    stim.send(t);
    stim.flush();
  endtask

  // ===========================================================================
  // RUNS
  // ===========================================================================

  task automatic run_test();
    case (test_name)
      "workload": run_workload();
      "deadline": run_deadline();
      "length_end_start": run_length_end_start();
      "length_end_continuation": run_length_end_continuation();
      "ordering": run_ordering();
      "errors": run_errors();
      "ecc": run_ecc();
      "phase": run_phase();
      "resets": run_resets();
      "reset_min": run_reset_min();
      "reset_sweep": run_reset_sweep();
      "review_a": run_review_a();
      "review_b": run_review_b();
      "corners": run_corners();
      "lanes_deadline": run_lanes_deadline();
      "lanes_rate": run_lanes_rate();
      "lanes_closes": run_lanes_closes();
      "lanes_queue_pairs": run_lanes_queue_pairs();
      "lanes_unrouted": run_lanes_unrouted();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  endtask

  // ---------------------------------------------------------------------------
  // SUSTAINED WORKLOAD
  // ---------------------------------------------------------------------------

  task automatic run_workload();
    int warmup;
    int window;
    warmup = 1500;
    window = 4000;
    void'($value$plusargs("warmup=%d", warmup));
    void'($value$plusargs("window=%d", window));
    start_up(0);
    configure(DEADLINE_RESET, 512);
    set_macs(MAC_LINE);
    stim.max_port_starts = tfa_pkg::LANES;
    stim.mode = GEN_WORKLOAD;
    measure(warmup, window, "ingress_beats_per_cycle");
    stim.mode = GEN_OFF;
    stim.flush();
    set_deadlines(64);
  endtask

  // ---------------------------------------------------------------------------
  // DEADLINES
  // ---------------------------------------------------------------------------

  // The deadline expires DEADLINE cycles after the TLP reaches its port's age counter,
  // which is INGRESS_DELAY edges after the edge that accepts its first beat on the fabric.
  // The first MAC beat is counted at the edge that launches macN_valid with macN_sof.
  task automatic run_deadline();
    int deadlines[8];
    int worst;
    bit [31:0] used;
    deadlines = '{64, 64, 100, 333, 1024, 64, 200, 70};
    used = 0;
    for (int probe = 0; probe < 8; probe++)
      used[probe % PORTS * QUEUES + (probe * 3) % QUEUES] = 1;
    start_up(0);
    configure(64, 512, 0, used);
    set_macs(MAC_READY);

    reg_write(port_reg(0, P_DEADLINE), 32'd10);
    reg_expect(port_reg(0, P_DEADLINE), 32'd64, "DEADLINE below 64");

    worst = -1000;
    for (int probe = 0; probe < 8; probe++) begin
      int port;
      int queue;
      int accept;
      int expiry;
      int flush;
      int frames;
      int start;
      Tlp t;
      port = probe % PORTS;
      queue = port * QUEUES + (probe * 3) % QUEUES;
      set_deadline(port, deadlines[probe]);
      drain();
      tick(8);
      frames = sb.mac_frames[port];
      t = stim.write(16'h0e0e + 16'(probe), queue, 1 + probe);
      stim.send(t);
      wait_fabric(100, "deadline probe");
      accept = last_accept;
      start = cycle;
      while (sb.mac_frames[port] == frames) begin
        if (cycle - start > deadlines[probe] + 400)
          fail($sformatf("deadline probe %0d: no frame on port %0d", probe, port));
        tick();
      end
      expiry = accept + INGRESS_DELAY + deadlines[probe];
      flush = sof_launch[port] - expiry;
      note($sformatf("deadline %0d on port %0d queue %0d: accepted at %0d, expiry at %0d, first MAC beat at %0d (%0d after expiry)",
                     deadlines[probe], port, queue % QUEUES, accept, expiry, sof_launch[port], flush));
      if (sof_launch[port] < accept + deadlines[probe])
        fail($sformatf("frame left %0d cycles after its TLP, before the deadline of %0d", sof_launch[port] - accept,
                       deadlines[probe]));
      if (flush > FLUSH_BOUND)
        fail($sformatf("first MAC beat %0d core cycles after the deadline expired, bound %0d", flush, FLUSH_BOUND));
      if (flush > worst)
        worst = flush;
    end
    $display("FIGURE deadline_flush_cycles %0d", worst);

    // Sign-off takes at most twelve bench runs, so the cases of TLPs ending by length run here too.
    drain();
    case_length_end_start();
    drain();
    case_length_end_continuation();
  endtask

  // ---------------------------------------------------------------------------
  // TLPS ENDING BY LENGTH WITH NO LATER BEAT
  // ---------------------------------------------------------------------------

  // Entry e takes key 0x1000 + e alone to global queue e. Only the entries that a case uses are
  // written, because register writes take most of its run.
  task automatic program_exact_routes(bit [31:0] used);
    for (int e = 0; e < 32; e++) begin
      if (used[e]) begin
        reg_write(REG_ROUTE_KEY + 16'(e), {16'hffff, 16'h1000 + 16'(e)});
        reg_write(REG_ROUTE_DEST + 16'(e), 32'h100 | 32'(e));
      end
    end
  endtask

  function automatic void put_tlp(Tlp t);
    for (int i = 0; i < t.dw.size(); i++)
      stim.put(t.dw[i], i == 0, i == t.eop_at);
  endfunction

  // zero DWs without flags up to the end of the beat
  function automatic void zero_fill();
    while (stim.position != 0)
      stim.put(32'h0, 1'b0, 1'b0);
  endfunction

  // Each queue holds one TLP, and their frames must leave on the port in the given order. A
  // frame's first MAC beat comes no earlier than its deadline and at most FLUSH_BOUND core cycles
  // after its expiry, plus two for each MAC beat of the frames ahead of it.
  task automatic expect_deadline_frames(int port, int queues[$], int deadline, string what);
    int accept[$];
    int beats[$];
    int sofs[$];
    int order[$];
    int frames[GLOBAL_QUEUES];
    int seen_sof;
    int start;
    int ahead;
    int expiry;
    int flush;
    foreach (queues[k]) begin
      if (sb.expected[queues[k]].size() != 1)
        fail($sformatf("%s: queue %0d holds %0d TLPs", what, queues[k], sb.expected[queues[k]].size()));
      accept.push_back(sb.expected[queues[k]][0].accept_cycle);
      beats.push_back((24 + 4 * sb.expected[queues[k]][0].dw.size() + 127) / 128);
    end
    for (int g = 0; g < GLOBAL_QUEUES; g++)
      frames[g] = sb.queue_frames[g];
    seen_sof = sof_launch[port];
    start = cycle;
    while (order.size() < queues.size()) begin
      if (cycle - start > deadline + 400)
        fail($sformatf("%s: %0d of %0d frames on port %0d after %0d cycles", what, order.size(), queues.size(),
                       port, cycle - start));
      tick();
      if (sof_launch[port] != seen_sof) begin
        seen_sof = sof_launch[port];
        sofs.push_back(seen_sof);
      end
      for (int g = 0; g < GLOBAL_QUEUES; g++)
        if (sb.queue_frames[g] != frames[g]) begin
          frames[g] = sb.queue_frames[g];
          order.push_back(g);
        end
    end

    ahead = 0;
    foreach (queues[k]) begin
      if (order[k] != queues[k] || k >= sofs.size())
        fail($sformatf("%s: frame %0d of port %0d is from queue %0d, expected %0d", what, k, port, order[k],
                       queues[k]));
      expiry = accept[k] + INGRESS_DELAY + deadline;
      flush = sofs[k] - expiry;
      note($sformatf("%s: queue %0d accepted at %0d, expiry at %0d, first MAC beat at %0d (%0d after expiry)",
                     what, queues[k], accept[k], expiry, sofs[k], flush));
      if (sofs[k] < accept[k] + deadline)
        fail($sformatf("%s: frame of queue %0d left %0d cycles after its TLP, before the deadline of %0d", what,
                       queues[k], sofs[k] - accept[k], deadline));
      if (flush > FLUSH_BOUND + 2 * ahead)
        fail($sformatf("%s: first MAC beat of queue %0d %0d core cycles after the deadline expired, bound %0d",
                       what, queues[k], flush, FLUSH_BOUND + 2 * ahead));
      ahead += beats[k];
    end
  endtask

  // One beat: an 8-DW completion with data ending at fab_eop, then a read whose 3-DW header
  // ends it at DW 10 without fab_eop. No beat follows.
  task automatic case_length_end_start();
    Tlp t;
    int queues[$];
    program_exact_routes(32'h0000_0006);
    set_deadlines(100);
    set_macs(MAC_READY);
    tick(40);

    t = build_tlp(32'h0e01_0001, 16'h0e01, 16'h1001, K_CPLD, 5, 0, 0, 0);
    put_tlp(t);
    t = build_tlp(32'h0e01_0002, 16'h0e01, 16'h1002, K_MRD, 1, 0, 0, 0);
    t.eop_at = -1;
    put_tlp(t);
    zero_fill();
    wait_fabric(100, "last start ending by its length");
    queues.push_back(1);
    queues.push_back(2);
    expect_deadline_frames(0, queues, 100, "last start ending by its length");
  endtask

  // A 43-DW write from DW 0 that ends by its length at DW 10 of the second beat, which has no
  // start and no fab_eop. No beat follows.
  task automatic case_length_end_continuation();
    Tlp t;
    int queues[$];
    program_exact_routes(32'h0000_0008);
    set_deadlines(100);
    set_macs(MAC_READY);
    tick(40);

    t = build_tlp(32'h0e02_0001, 16'h0e02, 16'h1003, K_MWR, 40, 0, 0, 0);
    t.eop_at = -1;
    put_tlp(t);
    zero_fill();
    wait_fabric(100, "continuation ending by its length");
    queues.push_back(3);
    expect_deadline_frames(0, queues, 100, "continuation ending by its length");
  endtask

  task automatic run_length_end_start();
    start_up(0);
    case_length_end_start();
  endtask

  task automatic run_length_end_continuation();
    start_up(0);
    case_length_end_continuation();
  endtask

  // ---------------------------------------------------------------------------
  // ORDERING
  // ---------------------------------------------------------------------------

  task automatic run_case(int index);
    string name;
    step_t steps[$];
    ordering_case(index, name, steps);
    note($sformatf("ordering case %s", name));
    foreach (steps[i]) begin
      case (steps[i].op)
        OP_WRITE: stim.send(stim.write(16'(steps[i].a), steps[i].b, steps[i].c));
        OP_READ: stim.send(stim.make(16'(steps[i].a), steps[i].b, K_MRD, 16));
        OP_BEAT: stim.flush();
        OP_IDLE: stim.idle(steps[i].a);
        OP_STALL: sb.mac_set_mode(steps[i].a, MAC_STALL);
        OP_RESUME: sb.mac_set_mode(steps[i].a, MAC_READY);
        OP_WAIT: begin
          stim.flush();
          tick(steps[i].a);
        end
        OP_DEADLINE: set_deadline(steps[i].a, steps[i].b);
        default: fail($sformatf("case %s: step code %0d", name, steps[i].op));
      endcase
    end
    set_macs(MAC_READY);
    drain();
  endtask

  task automatic run_ordering();
    start_up(0);
    configure(64, 512, 0);
    set_macs(MAC_LINE);

    // one requester writing 1 KB round robin to the four ports
    stim.mode = GEN_ROUNDROBIN;
    measure(300, 1250, "roundrobin_beats_per_cycle");
    drain();

    // one requester alternating small writes between two queues
    stim.max_port_starts = tfa_pkg::LANES;
    stim.mode = GEN_ALTERNATE;
    measure(200, 1000, "alternate_beats_per_cycle");
    drain();
    stim.max_port_starts = 4;

    // six fenced requesters behind one open frame, with a deadline that never expires
    set_macs(MAC_READY);
    set_deadline(0, 65535);
    for (int r = 0; r < 6; r++)
      stim.send(stim.write(16'h5001 + 16'(r), 3, 2));
    for (int r = 0; r < 6; r++)
      stim.send(stim.write(16'h5001 + 16'(r), 0, 2));
    for (int r = 0; r < 6; r++)
      stim.send(stim.write(16'h5001 + 16'(r), 3, 3));
    wait_fabric(3000, "six fenced requesters");
    tick(1000);
    set_deadline(0, 64);
    drain();

    // directed cases
    for (int i = 0; i < CASE_COUNT; i++)
      run_case(i);
    set_deadlines(64);

    // counterexamples of the ordering models
    note("ordering_close_after_deadline");
    case_close_after_deadline();
    note("ordering_deadline_report_race");
    case_deadline_report_race();
    note("ordering_head_lag");
    case_head_lag();
    note("ordering_retire_extend");
    case_retire_extend();
    note("ordering_tag_alias");
    case_tag_alias();
  endtask

  // ---------------------------------------------------------------------------
  // MALFORMED, UNROUTED, TRUNCATED AND LONG TLPS
  // ---------------------------------------------------------------------------

  task automatic run_errors();
    Tlp t;
    start_up(0);
    configure(64, 512, 1, 32'h0000_fffe);
    set_macs(MAC_READY);
    check_register_access();
    reg_write(REG_FRAME_LIMIT + 16'd1, 32'd512);
    program_ports(64, 512);
    reg_write(REG_ROUTE_KEY + 16'd31, 32'h0);
    reg_write(REG_ROUTE_DEST + 16'd31, 32'h0);

    // malformed: payload over 256 DW, length 0, end inside the header
    t = stim.write(16'h6001, 1, 300);
    cut_tlp(t, 40);
    stim.send(t, 0, 1);
    t = stim.write(16'h6002, 1, 0);
    cut_tlp(t, 20);
    stim.send(t);
    stim.send(stim.write(16'h6003, 1, 4));
    t = stim.make(16'h6004, 2, K_MWR, 8, 0, 1);
    cut_tlp(t, 2);
    stim.send(t);
    t = stim.write(16'h6005, 2, 8);
    cut_tlp(t, 2);
    t.eop_at = -1;
    stim.send(t);
    stim.send(stim.write(16'h6005, 2, 3));
    // malformed: early end in the beat that started the TLP
    t = stim.write(16'h6006, 3, 20);
    cut_tlp(t, 10);
    stim.send(t, 0, 1);
    stim.send(stim.write(16'h6006, 3, 2));
    // malformed: header straddles two beats and ends inside it
    t = stim.make(16'h6007, 4, K_MWR, 8, 0, 1);
    cut_tlp(t, 3);
    stim.send(t, 30, 1);
    stim.send(stim.write(16'h6007, 4, 2));
    wait_fabric(200, "malformed");

    // unrouted
    for (int k = 0; k < 6; k++) begin
      t = stim.write(16'h6010, -1, 4 + k);
      stim.send(t, k);
    end
    stim.send(stim.write(16'h6010, 9, 4));
    wait_fabric(200, "unrouted");

    // truncated by fab_eop in a later beat
    stim.send(stim.write(16'h6020, 10, 5));
    t = stim.write(16'h6020, 10, 100);
    cut_tlp(t, 60);
    stim.send(t);
    stim.send(stim.write(16'h6020, 10, 6));
    // truncated by the next fab_sop in the middle of a later beat
    t = stim.make(16'h6021, 11, K_MWR, 90, 1, 1);
    cut_tlp(t, 50);
    t.eop_at = -1;
    stim.send(t, 7, 1);
    stim.send(stim.write(16'h6021, 11, 7));
    wait_fabric(200, "truncated");

    // long: fab_eop after the header length, in the same beat and in the next one
    t = stim.write(16'h6030, 12, 10);
    stim.stretch(t, 5);
    stim.send(t, 0, 1);
    stim.send(stim.write(16'h6030, 12, 3));
    t = stim.write(16'h6031, 13, 20);
    stim.stretch(t, 40);
    stim.send(t);
    stim.send(stim.write(16'h6031, 13, 3));
    // no fab_eop at all, then a stray fab_eop outside any TLP
    t = stim.write(16'h6032, 14, 10);
    t.eop_at = -1;
    stim.send(t);
    stim.send(stim.write(16'h6032, 14, 10), 3);
    stim.put(32'h0bad_0bad, 1'b0, 1'b1);
    stim.send(stim.write(16'h6032, 14, 2), 2);
    wait_fabric(200, "long");
    drain();

    // a truncated TLP closing a frame of nine valid writes
    for (int k = 0; k < 9; k++)
      stim.send(stim.write(16'h6040, 15, 2 + k));
    t = stim.write(16'h6040, 15, 120);
    cut_tlp(t, 70);
    stim.send(t);
    stim.send(stim.write(16'h6040, 15, 4));
    drain();
    if (sb.trunc_frame_tlps[15] != 10)
      fail($sformatf("nine writes and a truncated TLP left in a TRUNC frame of %0d TLPs", sb.trunc_frame_tlps[15]));

    // queue space returned in full: fill queue 10 with its MAC stopped
    sb.mac_set_mode(1, MAC_STALL);
    for (int k = 0; k < 4; k++)
      stim.send(stim.make(16'h6050, 10, K_MWR, 252, 0, 1));
    wait_fabric(3000, "queue 10 after truncation");
    tick(200);
    sb.mac_set_mode(1, MAC_READY);
    drain();
  endtask

  // ---------------------------------------------------------------------------
  // ECC
  // ---------------------------------------------------------------------------

  // Each injection hits a row that holds exactly one 32-DW TLP, written once and read once.
  task automatic run_ecc();
    start_up(0);
    configure(64, 512, 0, 32'h2010_0804);
    set_macs(MAC_READY);
    for (int p = 0; p < PORTS; p++) begin
      int queue;
      queue = p * QUEUES + 2 + p;
      for (int kind = 1; kind <= 2; kind++) begin
        align_queue(queue, 0);
        drain();
        reg_write(port_reg(p, P_ECC_INJECT), 32'(kind));
        reg_expect(port_reg(p, P_ECC_INJECT), 32'(kind), "ECC_INJECT before the row");
        if (kind == 1) begin
          sb.c_ecc_corrected[p]++;
        end else begin
          sb.c_ecc_uncorrectable[p]++;
          sb.ecc_double_allowed[p]++;
        end
        stim.send(stim.write(16'h7000 + 16'(p), queue, 29), 0, 1);
        drain();
        reg_expect(port_reg(p, P_ECC_INJECT), 32'h0, "ECC_INJECT after the row");
        if (sb.ecc_double_allowed[p] != 0)
          fail($sformatf("port %0d: no frame with macN_err after a double ECC error", p));
        stim.send(stim.write(16'h7000 + 16'(p), queue, 40));
        drain();
      end
    end
    for (int w = 0; w < 40; w++)
      stim.send(stim.write(16'h7100, w % PORTS * QUEUES + 2 + w % PORTS, 1 + w));
  endtask

  // ---------------------------------------------------------------------------
  // DIVIDER PHASE
  // ---------------------------------------------------------------------------

  task automatic run_phase();
    int offsets[10];
    offsets = '{0, 1, 2, 3, 5, 6, 7, 9, 10, 13};
    start_up(0);
    configure(64, 512, 0);
    set_macs(MAC_RANDOM, 60);
    sb.mac_set_mode(2, MAC_BURST, 6);
    sb.mac_set_mode(3, MAC_BURST, 3);
    for (int k = 0; k < 10; k++) begin
      tick(offsets[k] + 20);
      sync_request = 1;
      tick(40);
      note($sformatf("sync pulse sampled at core edge %0d: first edges after it at +%0d +%0d +%0d +%0d (clk_mac) +%0d (clk_cfg), later edges at +%0d mod 2 and +%0d mod 4",
                     sync_cycle, first_after_sync[0], first_after_sync[1], first_after_sync[2], first_after_sync[3],
                     first_after_sync[PORTS], residue[0], residue[PORTS]));
      for (int c = 0; c < DIVIDED_CLOCKS; c++)
        if (residue[c] != residue[c < PORTS ? 0 : PORTS])
          fail($sformatf("divided clock %0d settles on another phase than its neighbours", c));
      if (k == 3 || k == 7) begin
        stim.mode = GEN_WORKLOAD;
        tick(300);
        drain();
      end
    end
    stim.mode = GEN_WORKLOAD;
    tick(400);
  endtask

  // ---------------------------------------------------------------------------
  // RESETS, EACH ALONE IN TRAFFIC
  // ---------------------------------------------------------------------------

  task automatic marker_frames(int port);
    for (int q = 0; q < QUEUES; q++)
      stim.send(stim.write(16'h0f00 + 16'(port), port * QUEUES + q, 1));
  endtask

  task automatic core_reset_in_traffic(int length, bit first_cycle_access);
    int start;
    stim.mode = GEN_WORKLOAD;
    tick(300);
    core_pulse = length;
    tick(2);
    stim.reset();
    if (first_cycle_access)
      stim.send(stim.write(16'h0d00, 5, 6), 0, 1);
    stim.flush();
    wait_resets();
    wait_fabric(200, "first beat after core reset");
    if (first_cycle_access && first_take != core_release + 4)
      fail($sformatf("first beat after rst_core_n taken on core edge %0d of the release, expected 4",
                     first_take - core_release));
    start = cycle;
    while (valid_rise[0] < core_release) begin
      if (cycle - start > 600)
        fail("no MAC beat after a core reset");
      tick();
    end
    note($sformatf("first MAC beat after rst_core_n offered %0d clk_core cycles after cycle 0 (first frame ready then)",
                   valid_rise[0] - core_release));
  endtask

  task automatic cfg_reset_in_traffic(int length, string when);
    int zero;
    stim.mode = GEN_WORKLOAD;
    tick(250);
    cfg_pulse = length;
    tick(2);
    // a read of ID raised in the first cycle after the reset ends
    host_write = 0;
    host_addr = REG_ID;
    host_aborted = 0;
    host_at_release = 1;
    host_busy = 1;
    while (host_busy)
      tick();
    if (host_rdata !== ID_VALUE)
      fail($sformatf("first access after cfg reset read %h", host_rdata));
    // the host sees cfg_ack one clk_cfg edge after the DUT raised it
    zero = divided_edge_from(PORTS, 4, cfg_release);
    if (host_start + host_latency - 4 != zero + 16)
      fail($sformatf("first access after rst_cfg_n acknowledged on clk_cfg edge %0d of the release, expected 4",
                     (host_start + host_latency - 4 - zero) / 4));
    check_register_reset(when);
    stim.mode = GEN_OFF;
    stim.flush();
    set_deadlines(64);
    drain();
  endtask

  task automatic mac_reset_in_frame(int port, int length, int delay);
    int start;
    int zero;
    bit closing;
    start = cycle;
    while (!sb.mac_open[port]) begin
      if (cycle - start > 4000)
        fail($sformatf("port %0d never opened a frame", port));
      tick();
    end
    tick(delay);
    mac_pulse[port] = length;
    wait_resets();
    closing = sb.mac_expect_close[port];
    start = cycle;
    while (valid_rise[port] < mac_release[port]) begin
      if (cycle - start > 400)
        fail($sformatf("port %0d sends nothing after its MAC reset", port));
      tick();
    end
    zero = divided_edge_from(port, 2, mac_release[port]);
    if (closing && valid_rise[port] != zero + 4)
      fail($sformatf("closing beat after rst_mac%0d_n driven after clk_mac edge %0d of the release, expected 2", port,
                     (valid_rise[port] - zero) / 2));
  endtask

  task automatic run_resets();
    start_up(0);
    check_register_reset("after power-up reset");
    configure(200, 256);
    set_macs(MAC_RANDOM, 70);

    // core reset: queues, counters and sequence numbers clear, registers stay
    core_reset_in_traffic(20, 1);
    reg_expect(REG_FRAME_LIMIT + 16'd2, 32'd256, "FRAME_LIMIT after core reset");
    reg_expect(port_reg(3, P_DEADLINE), 32'd200, "DEADLINE after core reset");
    reg_expect(REG_ROUTE_DEST + 16'd7, route_dest_reg(7), "ROUTE_DEST after core reset");
    drain();
    check_counters("after core reset");

    // cfg reset: every setting back to its reset value, traffic counters kept. The request pins
    // still carry a route write while the reset is in force.
    reg_write(REG_ROUTE_DEST + 16'd9, 32'h0000_0115);
    cfg_pulse = CFG_RESET_MIN;
    wait_resets();
    tick(8);
    for (int e = 0; e < 32; e++) begin
      reg_expect(REG_ROUTE_KEY + 16'(e), 32'h0, "ROUTE_KEY after cfg reset");
      reg_expect(REG_ROUTE_DEST + 16'(e), 32'h0, "ROUTE_DEST after cfg reset");
    end
    check_counters("across an idle cfg reset");
    configure(200, 256, 0);
    cfg_reset_in_traffic(24, "after cfg reset");
    configure(200, 256, 0);
    stim.mode = GEN_WORKLOAD;
    tick(300);
    drain();
    check_counters("after cfg reset");

    // each MAC reset alone, in the middle of a frame, ready from its first cycle
    set_macs(MAC_LINE);
    for (int n = 0; n < PORTS; n++) begin
      stim.mode = GEN_WORKLOAD;
      sb.mac_set_mode(n, MAC_READY);
      mac_reset_in_frame(n, 12 + 2 * n, 3 + n);
      tick(100);
      stim.mode = GEN_OFF;
      marker_frames(n);
      drain();
      sb.mac_set_mode(n, MAC_LINE);
    end
    sb.clear_drop_credit();
    check_counters("after MAC resets");
    set_deadlines(64);
  endtask

  // ---------------------------------------------------------------------------
  // MINIMUM RESETS FROM A RANDOM START
  // ---------------------------------------------------------------------------

  task automatic run_reset_min();
    start_up(1);
    check_register_reset("after minimum resets together");
    configure(64, 512);
    set_macs(MAC_RANDOM, 80);
    stim.mode = GEN_WORKLOAD;
    tick(300);
    drain();
    check_counters("after start");

    // each alone at its minimum in traffic
    core_reset_in_traffic(CORE_RESET_MIN, 1);
    drain();
    check_counters("after minimum core reset");
    cfg_reset_in_traffic(CFG_RESET_MIN, "after minimum cfg reset");
    configure(64, 512, 0);
    for (int n = 0; n < PORTS; n++) begin
      stim.mode = GEN_WORKLOAD;
      mac_reset_in_frame(n, MAC_RESET_MIN, 1 + n);
      tick(100);
      stim.mode = GEN_OFF;
      marker_frames(n);
      drain();
    end
    sb.clear_drop_credit();
    check_counters("after minimum MAC resets");

    // all together at their minimum in traffic
    stim.mode = GEN_WORKLOAD;
    tick(500);
    core_pulse = CORE_RESET_MIN;
    cfg_pulse = CFG_RESET_MIN;
    for (int n = 0; n < PORTS; n++)
      mac_pulse[n] = MAC_RESET_MIN;
    tick(2);
    wait_resets();
    tick(4);
    check_register_reset("after minimum resets together");
    configure(64, 512, 0);
    stim.mode = GEN_WORKLOAD;
    tick(300);
  endtask

  // ---------------------------------------------------------------------------
  // RESETS IN EACH CYCLE OF A TRANSFER BETWEEN CLOCKS
  // ---------------------------------------------------------------------------

  task automatic run_reset_sweep();
    int span;
    bit [31:0] data;
    start_up(0);
    configure(64, 512, 0, 32'h0002_ff00);
    set_macs(MAC_READY);

    // length of one port-register access
    reg_read(port_reg(1, P_ETHERTYPE), data);
    span = host_latency + 8;
    note($sformatf("a port register read takes %0d core cycles from cfg_req to cfg_ack", host_latency));

    // cfg reset at its minimum in each core cycle of a port-register write
    for (int k = 0; k < span; k++) begin
      host_write = 1;
      host_addr = port_reg(1, P_DEADLINE);
      host_wdata = 32'd300;
      host_aborted = 0;
      host_busy = 1;
      while (!host_waiting && host_busy)
        tick();
      tick(k);
      cfg_pulse = CFG_RESET_MIN;
      host_at_release = 0;
      wait_resets();
      while (host_busy)
        tick();
      reg_expect(port_reg(1, P_DEADLINE), 32'd1024, $sformatf("DEADLINE after cfg reset %0d cycles into a write", k));
      reg_expect(REG_ID, ID_VALUE, "ID after cfg reset in a write");
    end
    configure(64, 512, 0, 32'h0002_ff00);

    // core reset at its minimum in each core cycle of a register read: the read completes
    reg_write(port_reg(2, P_MAC_DA_LO), da_lo(2));
    for (int k = 0; k < span; k++) begin
      host_write = 0;
      host_addr = port_reg(2, P_MAC_DA_LO);
      host_aborted = 0;
      host_busy = 1;
      while (!host_waiting && host_busy)
        tick();
      tick(k);
      core_pulse = CORE_RESET_MIN;
      while (host_busy)
        tick();
      if (host_rdata !== da_lo(2))
        fail($sformatf("register read across a core reset %0d cycles in returned %h", k, host_rdata));
      wait_resets();
      tick(20);
    end

    // MAC reset at its minimum in each core cycle around a clk_core to clk_mac beat
    for (int k = 0; k < 10; k++) begin
      int start;
      stim.send(stim.make(16'h0d10, 9, K_MWR, 200, 0, 1), 0, 1);
      wait_fabric(200, "frame for MAC reset");
      start = cycle;
      while (valid_rise[1] < start) begin
        if (cycle - start > 400)
          fail("no frame for the MAC reset sweep");
        tick();
      end
      tick(k);
      mac_pulse[1] = MAC_RESET_MIN;
      wait_resets();
      tick(40);
      marker_frames(1);
      drain();
    end
    sb.clear_drop_credit();
    check_counters("after MAC reset sweep");

    // core reset at its minimum in each core cycle around a clk_core to clk_mac beat
    for (int k = 0; k < 10; k++) begin
      int start;
      stim.send(stim.make(16'h0d20, 17, K_MWR, 200, 0, 1), 0, 1);
      wait_fabric(200, "frame for core reset");
      start = cycle;
      while (valid_rise[2] < start) begin
        if (cycle - start > 400)
          fail("no frame for the core reset sweep");
        tick();
      end
      tick(k);
      core_pulse = CORE_RESET_MIN;
      wait_resets();
      tick(20);
      stim.send(stim.write(16'h0d21, 17, 3), 0, 1);
      drain();
    end
    check_counters("after core reset sweep");
  endtask

  // ---------------------------------------------------------------------------
  // DESIGN REVIEW CASES
  // ---------------------------------------------------------------------------

  task automatic run_review_a();
    start_up(0);
    configure(64, 512);

    // one queue kept full under MAC back-pressure, frames checked word by word
    set_macs(MAC_READY);
    sb.mac_set_mode(0, MAC_RANDOM, 25);
    stim.mode = GEN_FULLQUEUE;
    tick(1500);
    note($sformatf("queue 0 kept full: %0d fabric stall cycles so far", stall_cycles));
    stim.mode = GEN_OFF;
    set_macs(MAC_READY);
    drain();

    // each port's traffic on one queue, MACs at line rate
    set_macs(MAC_LINE);
    stim.max_port_starts = tfa_pkg::LANES;
    stim.mode = GEN_ONEQUEUE;
    measure(800, 2000, "onequeue_beats_per_cycle");
    drain();
    stim.max_port_starts = 4;

    // eight tail rows at 31 DW, completed in two beats
    set_macs(MAC_READY);
    set_deadline(0, 8000);
    for (int q = 0; q < QUEUES; q++)
      align_queue(q, 31);
    wait_fabric(400, "tail rows");
    tick(40);
    for (int q = 0; q < QUEUES; q++)
      stim.send(stim.write(16'h0e10 + 16'(q), q, 5), 0, q == 0);
    wait_fabric(400, "eight rows completing");
    tick(100);
    set_deadline(0, 64);
    drain();

    // held beat holding the tail of the TLP it waits for
    set_deadlines(64);
    stim.send(stim.make(16'h0d0d, 0, K_MWR, 256, 0, 1), 0, 1);
    stim.send(stim.write(16'h0d0d, 1, 1));
    stim.send(stim.write(16'h0d0d, 8, 1));
    stim.send(stim.write(16'h0d0d, 16, 1));
    stim.send(stim.write(16'h0d0d, 24, 1));
    wait_fabric(2000, "held beat with the tail of its blocker");
    drain();
  endtask

  task automatic run_review_b();
    start_up(0);
    configure(64, 512, 0);
    set_macs(MAC_READY);

    // fifteen fenced requesters closing partial rows at one port
    set_deadline(0, 8000);
    for (int round = 0; round < 4; round++)
      for (int r = 0; r < 15; r++)
        stim.send(stim.write(16'h3001 + 16'(r), 1 + round % 2, 1 + (r + round) % 6));
    wait_fabric(4000, "fifteen fenced requesters");
    tick(200);
    set_deadline(0, 64);
    drain();

    // tracker closes while MAC 0 is stalled
    sb.mac_set_mode(0, MAC_STALL);
    for (int round = 0; round < 3; round++)
      for (int r = 0; r < 6; r++) begin
        stim.send(stim.write(16'h3101 + 16'(r), 3, 4 + r));
        stim.send(stim.write(16'h3101 + 16'(r), 11, 2));
      end
    stim.flush();
    tick(1500);
    note($sformatf("MAC 0 stalled: %0d beats still waiting at the fabric", stim.done.size()));
    sb.mac_set_mode(0, MAC_READY);
    drain();

    // 256 requesters, one destination each, four 8-DW posted writes a beat
    set_macs(MAC_LINE);
    stim.mode = GEN_MANYREQ;
    measure(400, 1500, "manyreq_beats_per_cycle");
    drain();
  endtask

  // ---------------------------------------------------------------------------
  // CORNER CASES
  // ---------------------------------------------------------------------------

  task automatic run_corners();
    start_up(0);
    configure(64, 512, 0);
    set_macs(MAC_READY);

    header_cuts();
    long_tails();
    paced_truncations();
    queue_capacity();
    stop_and_go();
    full_runs();
    fenced_traffic();
    scan_clocks();
  endtask

  // A header cut at the start of the next beat, behind zero to three other starts. The last
  // three forms end just after the header, so their TLPs are truncated, not malformed.
  task automatic header_cuts();
    int forms[8][5];
    Tlp t;
    // four-DW header, first DW, DWs kept, fab_eop on the last, DWs before the next start
    forms = '{'{0, 31, 2, 1, 2}, '{1, 30, 3, 0, 0}, '{1, 31, 3, 1, 2}, '{1, 31, 3, 0, 0},
              '{1, 31, 2, 1, 2}, '{0, 30, 3, 1, 2}, '{0, 31, 3, 1, 1}, '{1, 31, 4, 1, 1}};
    for (int leading = 0; leading < 4; leading++) begin
      for (int f = 0; f < 8; f++) begin
        stim.flush();
        for (int k = 0; k < leading; k++)
          stim.send(stim.make(16'h6100, 5, K_MRD, 1));
        t = stim.make(16'h6101, 6, K_MWR, 20, 0, forms[f][0] == 1);
        cut_tlp(t, forms[f][2]);
        if (forms[f][3] == 0)
          t.eop_at = -1;
        stim.send(t, forms[f][1] - stim.position);
        stim.gap(forms[f][4]);
        stim.send(stim.write(16'h6102, 6, 4));
      end
      wait_fabric(400, "header cuts");
    end
    drain();
  endtask

  // Long TLPs whose fab_eop comes in the beat after their last DW: after the last start, and
  // after a continuation but before the next start.
  task automatic long_tails();
    Tlp t;
    t = stim.write(16'h6110, 7, 10);
    stim.stretch(t, 30);
    stim.send(t, 0, 1);
    stim.flush();
    stim.send(stim.write(16'h6111, 7, 3));
    t = stim.write(16'h6112, 7, 20);
    stim.stretch(t, 5);
    stim.send(t, 20, 1);
    stim.gap(2);
    stim.send(stim.write(16'h6113, 7, 3));
    wait_fabric(400, "long tails");
    drain();
  endtask

  // One truncated TLP on each queue, its beats far enough apart that the frame passes its
  // deadline while the TLP is still arriving. The truncation closes the frame. A beat is parsed
  // only once the next one has come, so the frame's age runs from the second beat.
  task automatic paced_truncations();
    Tlp t;
    for (int g = 0; g < GLOBAL_QUEUES; g++) begin
      t = stim.write(16'h6120, g, 80);
      cut_tlp(t, 70);
      stim.send_paced(t, 70);
    end
    wait_fabric(6000, "paced truncations");
    drain();
  endtask

  // Every queue filled to exactly 1,024 DW while the MACs take nothing. A queue's partial row
  // stays in use until its next frame has read it, so the queues start at a row boundary.
  task automatic queue_capacity();
    for (int g = 0; g < GLOBAL_QUEUES; g++)
      align_queue(g, 0);
    drain();
    set_deadlines(8000);
    set_macs(MAC_STALL);
    stim.turn = 0;
    for (int b = 0; b < QUEUES * 128; b++)
      stim.produce_capacity();
    wait_fabric(QUEUES * 128 + 400, "every queue filled to 1024 DW");
    tick(100);
    set_macs(MAC_READY);
    set_deadlines(64);
    drain();
  endtask

  // Mixed traffic while every MAC stops for long stretches, so frames of many sizes wait
  // for the builder on several queues at once.
  task automatic stop_and_go();
    for (int n = 0; n < PORTS; n++) begin
      reg_write(REG_FRAME_LIMIT + 16'(n), 32'd96);
      sb.mac_set_mode(n, MAC_BURST, 30 + 10 * n);
    end
    stim.max_port_starts = tfa_pkg::LANES;
    stim.mode = GEN_WORKLOAD;
    tick(800);
    stim.mode = GEN_OFF;
    stim.max_port_starts = 4;
    set_macs(MAC_READY);
    drain();
    for (int n = 0; n < PORTS; n++)
      reg_write(REG_FRAME_LIMIT + 16'(n), 32'd512);
  endtask

  // Eight requesters take slots 0 to 7 with a write behind the stalled MAC 0, then open three
  // fenced runs each on the other ports. A fifth run of the requester in slot 4 has no run
  // entry and must wait until MAC 0 sends, with close-all shown in STATUS while it waits. It
  // comes some cycles after the fourth, so that its run count is read from the table and not
  // taken from the part before it.
  task automatic full_runs();
    bit [31:0] status;
    sb.mac_set_mode(0, MAC_STALL);
    for (int r = 0; r < 8; r++)
      stim.send(stim.write(16'h6300 + 16'(r), 0, 2));
    for (int port = 1; port < PORTS; port++)
      for (int r = 0; r < 8; r++)
        stim.send(stim.write(16'h6300 + 16'(r), port * QUEUES + r, 2));
    stim.flush();
    tick(100);
    stim.send(stim.write(16'h6304, 15, 2));
    stim.flush();
    tick(300);
    reg_read(REG_STATUS, status);
    if (!status[1])
      fail($sformatf("full run table: STATUS %h while a fifth run waits for a run entry", status));
    tick(300);
    sb.mac_set_mode(0, MAC_READY);
    drain();
  endtask

  // Posted writes of 40 requesters to any queue, with each port's MAC at its own pace.
  task automatic fenced_traffic();
    reg_write(REG_FRAME_LIMIT + 16'd2, 32'd64);
    sb.mac_set_mode(0, MAC_RANDOM, 30);
    sb.mac_set_mode(1, MAC_RANDOM, 70);
    sb.mac_set_mode(2, MAC_BURST, 8);
    sb.mac_set_mode(3, MAC_READY);
    stim.mode = GEN_FENCED;
    tick(1500);
    stim.mode = GEN_OFF;
    set_macs(MAC_READY);
    drain();
    reg_write(REG_FRAME_LIMIT + 16'd2, 32'd512);
  endtask

  // In scan mode the core network runs on scan_clk and every clock gate is open, so each
  // divided clock rises with every scan_clk edge. Every domain is then reset again.
  task automatic scan_clocks();
    int edges;
    int seen[DIVIDED_CLOCKS];
    judging = 0;
    scan_mode = 1;
    tick(20);
    edges = scan_edges;
    for (int k = 0; k < DIVIDED_CLOCKS; k++)
      seen[k] = toggles[k];
    tick(150);
    edges = scan_edges - edges;
    for (int k = 0; k < DIVIDED_CLOCKS; k++) begin
      seen[k] = toggles[k] - seen[k];
      if (seen[k] < edges - 1 || seen[k] > edges + 1)
        fail($sformatf("scan mode: %s toggled %0d times in %0d scan_clk cycles", clock_name(k), seen[k], edges));
    end
    note($sformatf("scan mode: %0d scan_clk cycles, %0d clk_cfg edges", edges, seen[PORTS]));
    scan_mode = 0;
    sync_request = 1;
    core_pulse = 24;
    cfg_pulse = 48;
    for (int n = 0; n < PORTS; n++)
      mac_pulse[n] = 24;
    tick(2);
    wait_resets();
    tick(40);
    judging = 1;
    configure(64, 512, 0);
    stim.mode = GEN_WORKLOAD;
    tick(200);
  endtask

  // ---------------------------------------------------------------------------
  // START LANES
  // ---------------------------------------------------------------------------

  // One 8-DW completion for port 1 queue 0 (route key 0x1008) alone in a beat, then no beat.
  // Its frame must leave on mac1 at its deadline.
  task automatic run_lanes_deadline();
    int deadline;
    int frames;
    int accept;
    int expiry;
    int flush;
    int start;
    Tlp t;
    deadline = 100;
    start_up(0);
    configure(deadline, 512, 0, 32'h0000_0100);
    set_macs(MAC_READY);
    frames = sb.mac_frames[1];
    t = build_tlp(stim.next_id, 16'h0e30, 16'h1008, K_CPLD, 5, 0, 0, 0);
    stim.next_id++;
    t.port = 1;
    stim.send(t, 0, 1);
    wait_fabric(100, "completion for port 1");
    accept = last_accept;
    start = cycle;
    while (sb.mac_frames[1] == frames) begin
      if (cycle - start > deadline + 400)
        fail($sformatf("no frame on port 1 %0d cycles after its TLP was taken", cycle - accept));
      tick();
    end
    expiry = accept + INGRESS_DELAY + deadline;
    flush = sof_launch[1] - expiry;
    note($sformatf("completion for port 1 taken at %0d, deadline %0d, first mac1 beat at %0d (%0d after expiry)",
                   accept, deadline, sof_launch[1], flush));
    if (sof_launch[1] < accept + deadline)
      fail($sformatf("frame left %0d cycles after its TLP, before the deadline of %0d", sof_launch[1] - accept,
                     deadline));
    if (flush > FLUSH_BOUND)
      fail($sformatf("first mac1 beat %0d core cycles after the deadline expired, bound %0d", flush, FLUSH_BOUND));
  endtask

  // Beats of four 8-DW completions at DW 0, 8, 16 and 24, for queues 0 to 3 of port 0, with
  // fab_valid held high and every MAC ready. The queues start 8 DW apart in their rows, so one
  // row of the port fills in each beat. The port takes the four starts in ceil(4 / LANES) parts,
  // and a part that leaves starts behind costs a second cycle. The rate is taken over the second
  // half of a burst of 12 beats: by then the ingress ring is full, so each beat waits for its
  // parts, and the eight staging places of port 0 with their first returns still cover it.
  task automatic run_lanes_rate();
    localparam int BEATS = 12;
    int accept[$];
    int taken;
    int start;
    int parts;
    real expected;
    real rate;
    start_up(0);
    configure(64, 512, 0, 32'h0000_000f);
    set_macs(MAC_READY);
    for (int q = 0; q < 4; q++)
      align_queue(q, 8 * q);
    drain();
    for (int q = 0; q < 4; q++)
      if (sb.fill_dw[q] % 32 != 8 * q)
        fail($sformatf("queue %0d starts at DW %0d of its row, expected %0d", q, sb.fill_dw[q] % 32, 8 * q));

    for (int b = 0; b < BEATS; b++)
      for (int q = 0; q < 4; q++)
        stim.send(stim.make(16'h0e40, q, K_CPLD, 5));
    taken = beats_accepted;
    start = cycle;
    while (accept.size() < BEATS) begin
      if (cycle - start > 40 * BEATS)
        fail($sformatf("four starts a beat for port 0: %0d of %0d beats taken in %0d cycles", accept.size(), BEATS,
                       cycle - start));
      tick();
      if (beats_accepted != taken) begin
        taken = beats_accepted;
        accept.push_back(last_accept);
      end
    end

    parts = (4 + tfa_pkg::LANES - 1) / tfa_pkg::LANES;
    expected = 1.0 / real'(2 * parts - 1);
    rate = real'(BEATS / 2 - 1) / real'(accept[BEATS - 1] - accept[BEATS / 2]);
    $display("FIGURE lanes_beats_per_cycle %0.4f", rate);
    note($sformatf("four starts a beat for port 0 with %0d lanes: beats taken at %0d to %0d, %0.4f beats a cycle over the last %0d, %0.4f expected",
                   tfa_pkg::LANES, accept[0], accept[BEATS - 1], rate, BEATS / 2, expected));
    if (rate < 0.95 * expected || rate > 1.05 * expected)
      fail($sformatf("four starts a beat for port 0 at %0.4f beats a cycle, %0d lanes give %0.4f", rate,
                     tfa_pkg::LANES, expected));
  endtask

  // Beats of four 7-DW posted writes for queues 0 to 3 of port 0 at FRAME_LIMIT 16, so that in
  // every third beat each of the four starts closes its queue's open frame. The port's scheduler
  // takes three close points a beat, so even with four lanes such a beat leaves in two parts.
  task automatic run_lanes_closes();
    start_up(0);
    configure(64, 512, 0, 32'h0000_000f);
    set_macs(MAC_READY);
    reg_write(REG_FRAME_LIMIT, 32'd16);
    for (int b = 0; b < 24; b++)
      for (int q = 0; q < 4; q++)
        stim.send(stim.write(16'h0e50 + 16'(q), q, 4), 0, q == 0);
    wait_fabric(2000, "four closes a beat for port 0");
    drain();
    reg_write(REG_FRAME_LIMIT, 32'd512);
  endtask

  // An unrouted TLP between two starts of one queue in a part. Route entry e takes key
  // 0x1000 + e exactly to global queue e, so key 0x0000 matches nothing.
  // Input A: beats of a 9-DW completion for queue 0 of port 0 at DW 0, a 10-DW unrouted
  // completion at DW 9 and another 9-DW completion for the same queue at DW 19, with
  // FRAME_LIMIT 16 at port 0 and a deadline of 1500. Any two of the completions pass the limit,
  // so each frame must hold one, and DROP_UNROUTED counts every unrouted one.
  // Input B: a posted write of requester 0x0F00 to queue 0 of port 1 waits there with mac1
  // stalled. A beat later opens a 9-DW completion frame on queue 0 of port 0, and the next beat
  // holds a second 9-DW completion for it, an unrouted 10-DW completion and the requester's next
  // write, to queue 0 of port 0. The write moves to another queue, so it must start a frame of
  // its own, and that frame must leave only after the write at port 1 was sent.
  task automatic run_lanes_unrouted();
    localparam int BEATS = 16;
    localparam int LIMIT = 16;
    Tlp a;
    Tlp u;
    Tlp b;
    Tlp w1;
    Tlp w2;
    int count;
    int first_eof;
    int second_sof;
    int beat_cycle;
    int unrouted_before;
    bit [31:0] value;
    start_up(0);
    for (int e = 0; e < 32; e++) begin
      reg_write(REG_ROUTE_KEY + 16'(e), {16'hffff, 16'h1000 + 16'(e)});
      reg_write(REG_ROUTE_DEST + 16'(e), route_dest_reg(e));
    end
    program_ports(1500, LIMIT_RESET);
    reg_write(REG_FRAME_LIMIT, 32'(LIMIT));
    set_macs(MAC_READY);
    drain();
    sb.log_frames = 1;
    sb.frame_log.delete();

    // input A, left out with +unrouted_input_b to see input B alone
    if (!$test$plusargs("unrouted_input_b")) begin
      a = build_tlp(stim.next_id, 16'h0e70, 16'h1000, K_CPLD, 6, 0, 0, 0);
      u = build_tlp(stim.next_id + 1, 16'h0e70, 16'h0000, K_CPLD, 7, 0, 0, 0);
      b = build_tlp(stim.next_id + 2, 16'h0e70, 16'h1000, K_CPLD, 6, 0, 0, 0);
      stim.next_id += 3;
      a.port = 0;
      b.port = 0;
      if (a.dw.size() != 9 || u.dw.size() != 10 || b.dw.size() != 9)
        fail($sformatf("input A: TLPs of %0d, %0d and %0d DW, expected 9, 10 and 9", a.dw.size(), u.dw.size(),
                       b.dw.size()));
      reg_read(REG_DROP_UNROUTED, value);
      unrouted_before = int'(value);
      for (int n = 0; n < BEATS; n++) begin
        stim.send(a, 0, 1);
        stim.send(u);
        stim.send(b);
      end
      wait_fabric(400, "input A");
      drain();
      count = 0;
      foreach (sb.frame_log[i]) begin
        if (sb.frame_log[i].port == 0) begin
          count++;
          if (sb.frame_log[i].tlps != 1 || sb.frame_log[i].payload > LIMIT)
            fail($sformatf("input A: port 0 queue %0d frame of %0d TLPs and %0d DW at FRAME_LIMIT %0d (sent at %0d)",
                           sb.frame_log[i].queue % QUEUES, sb.frame_log[i].tlps, sb.frame_log[i].payload, LIMIT,
                           sb.frame_log[i].sof));
        end
      end
      if (count != 2 * BEATS)
        fail($sformatf("input A: %0d frames on port 0 for %0d completions", count, 2 * BEATS));
      reg_read(REG_DROP_UNROUTED, value);
      if (int'(value) != unrouted_before + BEATS)
        fail($sformatf("input A: DROP_UNROUTED %0d after %0d unrouted TLPs, %0d before", value, BEATS, unrouted_before));
      note($sformatf("input A: %0d completions in %0d frames of one each, DROP_UNROUTED %0d", 2 * BEATS, count, value));
    end

    // input B
    set_deadlines(64);
    sb.mac_set_mode(1, MAC_STALL);
    sb.frame_log.delete();
    w1 = build_tlp(stim.next_id, 16'h0f00, 16'h1008, K_MWR, 2, 0, 0, 0);
    a = build_tlp(stim.next_id + 1, 16'h0e71, 16'h1000, K_CPLD, 6, 0, 0, 0);
    b = build_tlp(stim.next_id + 2, 16'h0e71, 16'h1000, K_CPLD, 6, 0, 0, 0);
    u = build_tlp(stim.next_id + 3, 16'h0e71, 16'h0000, K_CPLD, 7, 0, 0, 0);
    w2 = build_tlp(stim.next_id + 4, 16'h0f00, 16'h1000, K_MWR, 2, 0, 0, 0);
    stim.next_id += 5;
    w1.port = 1;
    a.port = 0;
    b.port = 0;
    w2.port = 0;
    if (w1.dw.size() != 5 || w2.dw.size() != 5)
      fail($sformatf("input B: writes of %0d and %0d DW, expected 5", w1.dw.size(), w2.dw.size()));
    alone(w1, 200);
    stim.send(a, 0, 1);
    stim.send(b, 0, 1);
    stim.send(u);
    stim.send(w2);
    wait_fabric(600, "input B");
    beat_cycle = last_accept;
    while (cycle - beat_cycle < 600)
      tick();
    sb.mac_set_mode(1, MAC_READY);
    drain();
    first_eof = -1;
    second_sof = -1;
    foreach (sb.frame_log[i]) begin
      if (sb.frame_log[i].port == 1 && sb.frame_log[i].writes > 0)
        first_eof = sb.frame_log[i].eof;
      if (sb.frame_log[i].port == 0 && sb.frame_log[i].writes > 0) begin
        second_sof = sb.frame_log[i].sof;
        if (!sb.frame_log[i].first_posted || sb.frame_log[i].first_requester != 16'h0f00)
          fail($sformatf("input B: the fenced write is not the first of its frame on port 0 (%0d TLPs, %0d DW, first from requester %h)",
                         sb.frame_log[i].tlps, sb.frame_log[i].payload, sb.frame_log[i].first_requester));
      end
      if (sb.frame_log[i].port == 0 && sb.frame_log[i].payload > LIMIT && sb.frame_log[i].tlps > 1)
        fail($sformatf("input B: port 0 frame of %0d TLPs and %0d DW at FRAME_LIMIT %0d", sb.frame_log[i].tlps,
                       sb.frame_log[i].payload, LIMIT));
    end
    if (first_eof < 0 || second_sof < 0)
      fail($sformatf("input B: write frames seen on port 1 %0d and port 0 %0d", first_eof >= 0, second_sof >= 0));
    if (second_sof <= first_eof)
      fail($sformatf("input B: the write on port 0 started at %0d, its requester's earlier write on port 1 ended at %0d",
                     second_sof, first_eof));
    note($sformatf("input B: write on port 1 sent by %0d, the fenced write's own frame on port 0 from %0d (beat at %0d)",
                   first_eof, second_sof, beat_cycle));
    sb.log_frames = 0;
  endtask

  // Beats of four 8-DW completions at DW 0, 8, 16 and 24 with fab_valid held high and every MAC
  // ready. Beat n sends its first two to one queue of port n % 4 and its last two to one queue of
  // port (n + 1) % 4, each queue picked at random, so every port gets two starts for one queue in
  // half of the beats. With two lanes or more each beat leaves in one part, and with one it takes
  // three. The rate is taken once the ingress ring has filled.
  // Then mac0 stalls while such pairs fill queue 0 from a row start plus one 8-DW TLP, so that the
  // first start of the last pair fits and the second must wait for the space the first one takes.
  task automatic run_lanes_queue_pairs();
    localparam int BEATS = 2000;
    localparam int SETTLE = 100;
    localparam int FULL_BEATS = 100;
    int accept[$];
    int taken;
    int start;
    int parts;
    int queue;
    real expected;
    real rate;
    start_up(0);
    configure(DEADLINE_RESET, LIMIT_RESET, 0);
    set_macs(MAC_READY);

    for (int n = 0; n < BEATS; n++) begin
      for (int half = 0; half < 2; half++) begin
        queue = (n + half) % PORTS * QUEUES + stim.range(0, QUEUES - 1);
        stim.send(stim.make(16'h0e60 + 16'(half), queue, K_CPLD, 5));
        stim.send(stim.make(16'h0e60 + 16'(half), queue, K_CPLD, 5));
      end
    end
    taken = beats_accepted;
    start = cycle;
    while (accept.size() < BEATS) begin
      if (cycle - start > 6 * BEATS)
        fail($sformatf("two starts for one queue: %0d of %0d beats taken in %0d cycles", accept.size(), BEATS,
                       cycle - start));
      tick();
      if (beats_accepted != taken) begin
        taken = beats_accepted;
        accept.push_back(last_accept);
      end
    end

    parts = tfa_pkg::LANES == 1 ? 3 : 1;
    expected = 1.0 / real'(2 * parts - 1);
    rate = real'(BEATS - SETTLE - 1) / real'(accept[BEATS - 1] - accept[SETTLE]);
    $display("FIGURE lanes_queue_pairs_beats_per_cycle %0.4f", rate);
    note($sformatf("two starts for one queue at two ports a beat with %0d lanes: beats taken at %0d to %0d, %0.4f beats a cycle after the first %0d, %0.4f expected",
                   tfa_pkg::LANES, accept[0], accept[BEATS - 1], rate, SETTLE, expected));
    if (rate < 0.99 * expected)
      fail($sformatf("two starts for one queue at two ports a beat at %0.4f beats a cycle, %0d lanes give %0.4f",
                     rate, tfa_pkg::LANES, expected));

    drain();
    align_queue(0, 0);
    drain();
    sb.mac_set_mode(0, MAC_STALL);
    stim.send(stim.make(16'h0e62, 0, K_CPLD, 5), 0, 1);
    stim.flush();
    for (int n = 0; n < FULL_BEATS; n++)
      for (int half = 0; half < 2; half++) begin
        stim.send(stim.make(16'h0e60 + 16'(half), half * QUEUES, K_CPLD, 5));
        stim.send(stim.make(16'h0e60 + 16'(half), half * QUEUES, K_CPLD, 5));
      end
    start = cycle;
    while (stall_run < 200) begin
      if (cycle - start > 4 * FULL_BEATS + 400)
        fail($sformatf("two starts for one queue: the fabric was not held with queue 0 full, %0d of %0d beats taken",
                       beats_accepted - taken, FULL_BEATS + 1));
      tick();
    end
    note($sformatf("queue 0 full with mac0 stalled: %0d of %0d beats taken", beats_accepted - taken,
                   FULL_BEATS + 1));
    sb.mac_set_mode(0, MAC_READY);
  endtask

  // ---------------------------------------------------------------------------
  // COUNTEREXAMPLES OF THE ORDERING MODELS
  // ---------------------------------------------------------------------------

  // One TLP alone in its beat, then the given number of cycles without a beat.
  task automatic alone(Tlp t, int idle_after = 0);
    stim.send(t, 0, 1);
    stim.flush();
    if (idle_after > 0)
      stim.idle(idle_after);
  endtask

  task automatic wait_frames(int port, int count, int timeout, string what);
    int start;
    start = cycle;
    while (sb.mac_frames[port] < count) begin
      if (cycle - start > timeout)
        fail($sformatf("%s: no frame on port %0d", what, port));
      tick();
    end
  endtask

  // A close reaching a queue whose frame the deadline has just taken.
  task automatic case_close_after_deadline();
    reg_write(REG_FRAME_LIMIT, 32'd16);
    set_deadline(0, 64);
    for (int k = 56; k <= 80; k += 3) begin
      alone(stim.write(16'h0100, 0, 8), k - 1);
      alone(stim.write(16'h0200, 0, 8));
      drain();
    end
    for (int k = 56; k <= 80; k += 6) begin
      sb.mac_set_mode(1, MAC_STALL);
      for (int r = 0; r < 31; r++)
        stim.send(stim.write(16'h0300 + 16'(r), 8, 8));
      wait_fabric(400, "31 slots taken");
      alone(stim.write(16'h0100, 0, 8), k - 1);
      alone(stim.write(16'h0200, 0, 8));
      wait_fabric(2000, "write held for a slot");
      sb.mac_set_mode(1, MAC_READY);
      drain();
    end
    stall_run_max = 0;
    for (int w = 0; w < 40; w++)
      stim.send(stim.write(16'h0100, 0, 8));
    drain();
    note($sformatf("40 writes closing frames at FRAME_LIMIT 16: fab_ready low for at most %0d cycles in a row", stall_run_max));
    if (stall_run_max > 128)
      fail($sformatf("fab_ready low for %0d cycles while a frame FIFO drains", stall_run_max));
    reg_write(REG_FRAME_LIMIT, 32'd512);
  endtask

  // A deadline report crossing an admission close on the same queue.
  task automatic case_deadline_report_race();
    int frames;
    int start;
    reg_write(REG_FRAME_LIMIT + 16'd1, 32'd16);
    set_deadline(1, 64);
    for (int k = 56; k <= 80; k += 3) begin
      frames = sb.queue_frames[8];
      start = cycle;
      sb.mac_set_mode(0, MAC_STALL);
      alone(stim.write(16'h0200, 0, 8));
      alone(stim.write(16'h0100, 8, 8), k - 1);
      alone(stim.write(16'h0100, 8, 8));
      alone(stim.write(16'h0200, 8, 8));
      while (cycle - start < 200)
        tick();
      sb.mac_set_mode(0, MAC_READY);
      drain();
      if (sb.queue_frames[8] - frames != 3)
        fail($sformatf("deadline report race, k %0d: %0d frames on port 1 queue 0, expected 3", k,
                       sb.queue_frames[8] - frames));
    end
    reg_write(REG_FRAME_LIMIT + 16'd1, 32'd512);
  endtask

  // The ordering loop: a fenced frame waits for the head that follows its predecessor's eof. A
  // third write back on queue 0 closes W1's frame at once, so that W1 waits for the head alone
  // and not for its own deadline.
  task automatic case_head_lag();
    int eof0;
    int frames;
    frames = sb.mac_frames[0];
    stim.send(stim.write(16'h0200, 0, 1), 0, 1);
    stim.send(stim.write(16'h0200, 8, 1));
    stim.flush();
    stim.send(stim.write(16'h0200, 0, 1), 0, 1);
    stim.flush();
    wait_frames(0, frames + 1, 400, "head lag");
    eof0 = sb.last_eof_cycle[0];
    drain();
    $display("FIGURE ordering_loop_cycles %0d", sb.last_sof_cycle[1] - eof0);
  endtask

  // A run extended in the cycle it retires.
  task automatic case_retire_extend();
    int frames;
    int start;
    bit [31:0] status;
    for (int g = 0; g <= 30; g += 3) begin
      frames = sb.mac_frames[0];
      alone(stim.write(16'h0200, 0, 1));
      wait_frames(0, frames + 1, 400, "retire and extend");
      start = cycle;
      sb.mac_set_mode(0, MAC_STALL);
      stim.idle(g);
      stim.send(stim.write(16'h0200, 0, 1), 0, 1);
      stim.send(stim.write(16'h0200, 0, 1));
      stim.flush();
      alone(stim.write(16'h0200, 8, 1));
      tick(100);
      reg_read(REG_STATUS, status);
      if (status[0])
        fail($sformatf("retire and extend, g %0d: STATUS %h shows a full tracker", g, status));
      while (cycle - start < 150)
        tick();
      sb.mac_set_mode(0, MAC_READY);
      drain();
    end
  endtask

  // Run tags wrapping while a partition still sees the old head.
  task automatic case_tag_alias();
    int frames;
    int start;
    reg_write(REG_FRAME_LIMIT, 32'd16);
    reg_write(REG_FRAME_LIMIT + 16'd1, 32'd16);
    for (int g = 0; g <= 12; g += 2) begin
      start = cycle;
      frames = sb.mac_frames[0];
      sb.mac_set_mode(1, MAC_STALL);
      stim.send(stim.write(16'h0200, 0, 1), 0, 1);
      stim.send(stim.write(16'h0200, 8, 1));
      stim.flush();
      wait_frames(0, frames + 1, 400, "tag alias");
      stim.idle(g);
      alone(stim.write(16'h0200, 0, 1));
      while (cycle - start < 200)
        tick();
      sb.mac_set_mode(1, MAC_READY);
      drain();
    end
    start = cycle;
    sb.mac_set_mode(1, MAC_STALL);
    for (int w = 0; w < 9; w++)
      stim.send(stim.write(16'h0200, w % 2 == 0 ? 0 : 8, 1));
    stim.flush();
    while (cycle - start < 300)
      tick();
    sb.mac_set_mode(1, MAC_READY);
    drain();
    reg_write(REG_FRAME_LIMIT, 32'd512);
    reg_write(REG_FRAME_LIMIT + 16'd1, 32'd512);
  endtask


endmodule

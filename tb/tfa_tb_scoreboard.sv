module tfa_tb_scoreboard;

  import tfa_tb_pkg::*;

  // Line rate in units of 1/59 bit: 400 Gb/s over 737.5 MHz is 32000/59 bits a clk_mac cycle.
  localparam int LINE_CREDIT = 32000;
  localparam int BYTE_COST = 8 * 59;
  localparam int FRAME_OVERHEAD = 24;   // preamble, IPG and FCS bytes
  localparam int CREDIT_CAP = 2 * LINE_CREDIT;

  // REGISTER SETTINGS IN FORCE
  typedef struct {
    bit [31:0] key_reg[32];
    bit [31:0] dest_reg[32];
    int from_cycle;
  } route_state_t;

  typedef struct {
    bit [31:0] da_lo;
    bit [31:0] da_hi;
    bit [31:0] sa_lo;
    bit [31:0] sa_hi;
    bit [31:0] ethertype;
    int limit;
    int from_cycle;
  } port_config_t;

  route_state_t routes[$];
  port_config_t configs[PORTS][$];
  int margin;                   // core cycles a register change may take to reach a TLP

  // PARSER MODEL
  bit in_tlp;
  bit [31:0] current[$];
  int current_header;
  int current_payload;
  int current_length;
  int current_start_beat;
  int current_start_cycle;
  bit after_end;
  int beat_serial;

  // EXPECTATIONS
  ExpTlp expected[GLOBAL_QUEUES][$];
  int seq_next[GLOBAL_QUEUES];
  int fill_dw[GLOBAL_QUEUES];
  int trunc_frame_tlps[GLOBAL_QUEUES];
  bit [31:0] frame[$];          // frame under check

  // ORDERING
  longint posted_count[int];
  longint sent_before[int];
  longint sent_now[int];
  int sent_cycle;
  longint last_order[int];      // latest posted write sent of each requester
  int last_queue[int];
  int last_eof[int];

  // MAC RESETS AND ECC
  int drop_credit[PORTS];
  int ecc_double_allowed[PORTS];

  // PREDICTED COUNTERS
  int unsigned c_unrouted;
  int unsigned c_malformed;
  int unsigned c_truncated;
  int unsigned c_long;
  int unsigned c_tlps_in;
  int unsigned c_frames[PORTS];
  int unsigned c_tlps_sent[PORTS];
  int unsigned c_ecc_corrected[PORTS];
  int unsigned c_ecc_uncorrectable[PORTS];
  int unsigned c_err_frames[PORTS];
  int unsigned c_trunc_frames[PORTS];
  int unsigned c_drops[PORTS];

  // STATISTICS
  int frames_checked;
  int tlps_checked;
  int tlps_lost;
  int last_sof_cycle[PORTS];
  int last_eof_cycle[PORTS];
  int queue_frames[GLOBAL_QUEUES];

  // Frames checked while log_frames is set, for runs that judge what each frame holds.
  typedef struct {
    int port;
    int queue;
    int tlps;
    int payload;
    int sof;
    int eof;
    bit [15:0] first_requester;
    bit first_posted;
    int writes;
  } frame_note_t;
  bit log_frames;
  frame_note_t frame_log[$];

  // MAC MODELS
  int mac_mode[PORTS];
  int mac_percent[PORTS];
  int mac_credit[PORTS];
  int mac_phase_count[PORTS];
  bit [31:0] mac_state[PORTS];
  bit mac_open[PORTS];
  bit [31:0] mac_frame[PORTS][$];
  int mac_bytes[PORTS];
  bit mac_err_seen[PORTS];
  int mac_sof_cycle[PORTS];
  bit mac_expect_close[PORTS];
  int mac_frames[PORTS];

  bit failed;
  string first_error;
  bit verbose;

  // ===========================================================================
  // SETUP
  // ===========================================================================

  function automatic route_state_t route_reset(int cycle);
    route_state_t r;
    for (int e = 0; e < 32; e++) begin
      r.key_reg[e] = 0;
      r.dest_reg[e] = 0;
    end
    r.from_cycle = cycle;
    return r;
  endfunction

  function automatic port_config_t config_reset(int cycle);
    port_config_t c;
    c.da_lo = 0;
    c.da_hi = 0;
    c.sa_lo = 0;
    c.sa_hi = 0;
    c.ethertype = ETHERTYPE_RESET;
    c.limit = LIMIT_RESET;
    c.from_cycle = cycle;
    return c;
  endfunction

  function automatic void start(bit [31:0] seed);
    margin = 24;
    routes.delete();
    routes.push_back(route_reset(0));
    for (int p = 0; p < PORTS; p++) begin
      configs[p].delete();
      configs[p].push_back(config_reset(0));
      mac_mode[p] = MAC_READY;
      mac_percent[p] = 50;
      mac_credit[p] = 0;
      mac_phase_count[p] = 0;
      mac_state[p] = mix32(seed + 32'(p) * 32'h1001) | 32'h1;
      mac_frames[p] = 0;
      mac_clear(p);
      last_sof_cycle[p] = -1;
      last_eof_cycle[p] = -1;
    end
    for (int g = 0; g < GLOBAL_QUEUES; g++)
      queue_frames[g] = 0;
    beat_serial = 0;
    sent_cycle = -1;
    frames_checked = 0;
    log_frames = 0;
    frame_log.delete();
    tlps_checked = 0;
    tlps_lost = 0;
    failed = 0;
    first_error = "";
    verbose = 0;
    core_reset();
  endfunction

  function automatic void fail(string message);
    if (!failed) begin
      failed = 1;
      first_error = message;
    end
    $display("BENCH ERROR %s", message);
  endfunction

  // Everything that a core reset clears, including the bench's view of the parser.
  function automatic void core_reset();
    in_tlp = 0;
    after_end = 0;
    current.delete();
    for (int g = 0; g < GLOBAL_QUEUES; g++) begin
      expected[g].delete();
      seq_next[g] = 0;
      fill_dw[g] = 0;
      trunc_frame_tlps[g] = 0;
    end
    for (int p = 0; p < PORTS; p++) begin
      drop_credit[p] = 0;
      ecc_double_allowed[p] = 0;
      c_frames[p] = 0;
      c_tlps_sent[p] = 0;
      c_ecc_corrected[p] = 0;
      c_ecc_uncorrectable[p] = 0;
      c_err_frames[p] = 0;
      c_trunc_frames[p] = 0;
      c_drops[p] = 0;
    end
    c_unrouted = 0;
    c_malformed = 0;
    c_truncated = 0;
    c_long = 0;
    c_tlps_in = 0;
  endfunction

  // ===========================================================================
  // REGISTER WRITES
  // ===========================================================================

  function automatic void prune(int cycle);
    while (routes.size() > 2 && routes[1].from_cycle + 4 * margin < cycle)
      void'(routes.pop_front());
    for (int p = 0; p < PORTS; p++)
      while (configs[p].size() > 2 && configs[p][1].from_cycle + 4 * margin < cycle)
        void'(configs[p].pop_front());
  endfunction

  function automatic void note_write(bit [15:0] address, bit [31:0] value, int cycle);
    route_state_t r;
    port_config_t c;
    int p;
    prune(cycle);
    if (address >= REG_ROUTE_KEY && address < REG_ROUTE_KEY + 16'd32) begin
      r = routes[$];
      r.key_reg[address[4:0]] = value;
      r.from_cycle = cycle;
      routes.push_back(r);
    end else if (address >= REG_ROUTE_DEST && address < REG_ROUTE_DEST + 16'd32) begin
      r = routes[$];
      r.dest_reg[address[4:0]] = value;
      r.from_cycle = cycle;
      routes.push_back(r);
    end else if (address >= REG_FRAME_LIMIT && address < REG_FRAME_LIMIT + 16'(PORTS)) begin
      p = int'(address - REG_FRAME_LIMIT);
      c = configs[p][$];
      c.limit = value > 512 ? 512 : (value < 16 ? 16 : int'(value));
      c.from_cycle = cycle;
      configs[p].push_back(c);
    end else if (address >= PORT_BASE && address < PORT_BASE + 16'h0400) begin
      p = int'(address[9:8]);
      c = configs[p][$];
      case (address[7:0])
        P_MAC_DA_LO: c.da_lo = value;
        P_MAC_DA_HI: c.da_hi = value & 32'hffff;
        P_MAC_SA_LO: c.sa_lo = value;
        P_MAC_SA_HI: c.sa_hi = value & 32'hffff;
        P_ETHERTYPE: c.ethertype = value & 32'hffff;
        default: ;
      endcase
      c.from_cycle = cycle;
      configs[p].push_back(c);
    end
  endfunction

  // A cfg reset returns every RW register to its reset value.
  function automatic void cfg_reset(int cycle);
    prune(cycle);
    routes.push_back(route_reset(cycle));
    for (int p = 0; p < PORTS; p++)
      configs[p].push_back(config_reset(cycle));
  endfunction

  // ===========================================================================
  // PARSER MODEL
  // ===========================================================================

  function automatic int lookup(route_state_t r, bit [15:0] key);
    int found;
    found = -1;
    for (int e = 31; e >= 0; e--)
      if (r.dest_reg[e][8] && ((key ^ r.key_reg[e][15:0]) & r.key_reg[e][31:16]) == 16'h0000)
        found = int'(r.dest_reg[e][4:0]);
    return found;
  endfunction

  // Every table in force within the margin of the TLP's arrival is asked; a TLP that one
  // of them routes and another drops is optional.
  function automatic void route(bit [15:0] key, int cycle, output int queue, output bit optional);
    int outcomes[$];
    int outcome;
    int start;
    int stop;
    bit known;
    for (int i = 0; i < routes.size(); i++) begin
      start = routes[i].from_cycle - margin;
      stop = i + 1 < routes.size() ? routes[i + 1].from_cycle + margin : 32'h7fff_ffff;
      if (cycle >= start && cycle <= stop) begin
        outcome = lookup(routes[i], key);
        known = 0;
        foreach (outcomes[k])
          if (outcomes[k] == outcome)
            known = 1;
        if (!known)
          outcomes.push_back(outcome);
      end
    end
    optional = 0;
    queue = -1;
    if (outcomes.size() == 1) begin
      queue = outcomes[0];
    end else if (outcomes.size() == 2 && (outcomes[0] == -1 || outcomes[1] == -1)) begin
      queue = outcomes[0] == -1 ? outcomes[1] : outcomes[0];
      optional = 1;
    end else begin
      fail($sformatf("bench: key %h has %0d possible routes at cycle %0d", key, outcomes.size(), cycle));
    end
  endfunction

  function automatic void end_tlp(bit early);
    int count;
    int queue;
    bit optional;
    bit [31:0] dw0;
    ExpTlp e;

    count = current.size();
    in_tlp = 0;
    if (current_payload > 256 || (early && (count < current_header || beat_serial == current_start_beat))) begin
      c_malformed++;
    end else begin
      route(current[2][31:16], current_start_cycle, queue, optional);
      if (queue < 0) begin
        c_unrouted++;
      end else begin
        dw0 = current[0];
        e = new();
        e.dw = current;
        e.queue = queue;
        e.requester = current[1][31:16];
        e.posted = (dw0[30] && dw0[28:24] == 5'b00000) || dw0[28:27] == 2'b10;
        e.trunc = early;
        e.optional = optional;
        e.accept_cycle = current_start_cycle;
        e.order = 0;
        if (e.posted) begin
          if (!posted_count.exists(e.requester))
            posted_count[e.requester] = 0;
          e.order = posted_count[e.requester];
          posted_count[e.requester] = e.order + 1;
        end
        if (early)
          c_truncated++;
        c_tlps_in++;
        fill_dw[queue] += count;
        expected[queue].push_back(e);
      end
    end
  endfunction

  // The parse rules of the fabric stream, DW by DW over the accepted beats.
  function automatic void parse_beat(bit [1023:0] beat_data, bit [31:0] beat_sop, bit [31:0] beat_eop, int cycle);
    bit [31:0] d;
    beat_serial++;
    for (int i = 0; i < BEAT_DW; i++) begin
      d = beat_data[32*i +: 32];
      if (beat_sop[i]) begin
        if (in_tlp)
          end_tlp(1);
        after_end = 0;
        in_tlp = 1;
        current.delete();
        current.push_back(d);
        current_start_beat = beat_serial;
        current_start_cycle = cycle;
        current_header = 3 + int'(d[29]);
        current_payload = d[30] ? (d[9:0] == 0 ? 1024 : int'(d[9:0])) : 0;
        current_length = current_header + current_payload + int'(d[15]);
      end else if (in_tlp) begin
        current.push_back(d);
      end else if (after_end && beat_eop[i]) begin
        c_long++;
        after_end = 0;
      end
      if (in_tlp) begin
        if (current.size() == current_length) begin
          end_tlp(0);
          after_end = !beat_eop[i];
        end else if (beat_eop[i]) begin
          end_tlp(1);
        end
      end
    end
  endfunction

  // ===========================================================================
  // QUEUES
  // ===========================================================================

  function automatic int outstanding(bit with_optional);
    int n;
    n = 0;
    for (int g = 0; g < GLOBAL_QUEUES; g++)
      foreach (expected[g][i])
        if (with_optional || !expected[g][i].optional)
          n++;
    return n;
  endfunction

  function automatic int backlog(int port);
    int n;
    n = 0;
    for (int q = 0; q < QUEUES; q++)
      foreach (expected[port * QUEUES + q][i])
        n += expected[port * QUEUES + q][i].dw.size();
    return n;
  endfunction

  // TLPs that a route change left in doubt and that never came out were dropped.
  function automatic void resolve_optional();
    ExpTlp kept[$];
    for (int g = 0; g < GLOBAL_QUEUES; g++) begin
      kept.delete();
      foreach (expected[g][i]) begin
        if (expected[g][i].optional) begin
          c_unrouted++;
          c_tlps_in--;
        end else begin
          kept.push_back(expected[g][i]);
        end
      end
      expected[g] = kept;
    end
  endfunction

  function automatic void clear_drop_credit();
    for (int p = 0; p < PORTS; p++)
      drop_credit[p] = 0;
  endfunction

  function automatic string describe(ExpTlp e);
    return $sformatf("TLP id %h requester %h queue %0d length %0d%s", {e.dw[1][15:0], e.dw[2][15:0]},
                     e.requester, e.queue, e.dw.size(), e.trunc ? " truncated" : "");
  endfunction

  // ===========================================================================
  // FRAMES
  // ===========================================================================

  function automatic bit [7:0] frame_byte(int k);
    return frame[k / 4][8 * (k % 4) +: 8];
  endfunction

  function automatic bit tlp_matches(ExpTlp e, int first);
    bit same;
    same = first + e.dw.size() <= frame.size();
    for (int i = 0; i < e.dw.size() && same; i++)
      if (frame[first + i] != e.dw[i])
        same = 0;
    return same;
  endfunction

  // After a MAC reset, frames that the port dropped before their sof was accepted show
  // up only as a gap in the queue's sequence and in its TLPs.
  function automatic void resync(int port, int queue, int seq);
    int skip;
    int found;
    skip = (seq - seq_next[queue]) & 16'hffff;
    found = -1;
    if (drop_credit[port] > 0)
      for (int i = expected[queue].size() - 1; i >= 0; i--)
        if (tlp_matches(expected[queue][i], 6))
          found = i;
    if (found > 0) begin
      if (skip == 0)
        skip = 1;
      if (skip > drop_credit[port] || skip > found) begin
        fail($sformatf("port %0d queue %0d: %0d frames and %0d TLPs missing after %0d MAC resets",
                       port, queue % QUEUES, skip, found, drop_credit[port]));
      end else begin
        for (int k = 0; k < found; k++)
          void'(expected[queue].pop_front());
        tlps_lost += found;
        drop_credit[port] -= skip;
        c_drops[port] += skip;
        seq_next[queue] = seq;
        if (verbose)
          $display("NOTE port %0d queue %0d: %0d frame(s) with %0d TLPs dropped by MAC reset", port,
                   queue % QUEUES, skip, found);
      end
    end
  endfunction

  function automatic bit [7:0] config_byte(port_config_t c, int k);
    case (k)
      0: return c.da_hi[15:8];
      1: return c.da_hi[7:0];
      2: return c.da_lo[31:24];
      3: return c.da_lo[23:16];
      4: return c.da_lo[15:8];
      5: return c.da_lo[7:0];
      6: return c.sa_hi[15:8];
      7: return c.sa_hi[7:0];
      8: return c.sa_lo[31:24];
      9: return c.sa_lo[23:16];
      10: return c.sa_lo[15:8];
      11: return c.sa_lo[7:0];
      12: return c.ethertype[15:8];
      default: return c.ethertype[7:0];
    endcase
  endfunction

  // A frame may carry the header fields and limit of any setting that was in force
  // between its first TLP's arrival and its sof.
  function automatic void check_config(int port, int first_cycle, int sof_cycle, int payload_dw, int tlps);
    bit matched;
    bit same;
    int allowed;
    int start;
    int stop;
    matched = 0;
    allowed = 0;
    for (int i = 0; i < configs[port].size(); i++) begin
      start = configs[port][i].from_cycle - margin;
      stop = i + 1 < configs[port].size() ? configs[port][i + 1].from_cycle + margin : 32'h7fff_ffff;
      if (stop >= first_cycle - margin && start <= sof_cycle) begin
        if (configs[port][i].limit > allowed)
          allowed = configs[port][i].limit;
        same = 1;
        for (int k = 0; k < 14; k++)
          if (frame_byte(k) != config_byte(configs[port][i], k))
            same = 0;
        if (same)
          matched = 1;
      end
    end
    if (!matched)
      fail($sformatf("port %0d: Ethernet header %h %h %h %h matches no register setting",
                     port, frame[0], frame[1], frame[2], frame[3]));
    // A TLP longer than the limit travels alone, since frames hold whole TLPs.
    if (payload_dw > allowed && tlps > 1)
      fail($sformatf("port %0d: frame of %0d TLPs with payload %0d DW over FRAME_LIMIT %0d", port, tlps,
                     payload_dw, allowed));
  endfunction

  // A posted write must never be sent before an earlier posted write of its requester.
  // Writes sent in the same cycle are not one before the other. A write that follows its
  // requester's previous write on another queue is fenced, or its run had already retired,
  // so its frame must not start before the previous write's frame was sent.
  function automatic void note_sent(ExpTlp e, int sof_cycle, int cycle);
    if (e.posted) begin
      if (last_order.exists(e.requester) && last_order[e.requester] == e.order - 1 &&
          last_queue[e.requester] != e.queue && sof_cycle <= last_eof[e.requester])
        fail($sformatf("fence: write %0d of requester %h started at cycle %0d, its previous write on queue %0d/%0d was sent at %0d",
                       e.order, e.requester, sof_cycle, last_queue[e.requester] / QUEUES,
                       last_queue[e.requester] % QUEUES, last_eof[e.requester]));
      if (!last_order.exists(e.requester) || e.order > last_order[e.requester]) begin
        last_order[e.requester] = e.order;
        last_queue[e.requester] = e.queue;
        last_eof[e.requester] = cycle;
      end
      if (cycle != sent_cycle) begin
        foreach (sent_now[r])
          if (!sent_before.exists(r) || sent_now[r] > sent_before[r])
            sent_before[r] = sent_now[r];
        sent_now.delete();
        sent_cycle = cycle;
      end
      if (sent_before.exists(e.requester) && sent_before[e.requester] > e.order)
        fail($sformatf("ordering: posted write %0d of requester %h sent at cycle %0d after its write %0d",
                       e.order, e.requester, cycle, sent_before[e.requester]));
      if (!sent_now.exists(e.requester) || sent_now[e.requester] < e.order)
        sent_now[e.requester] = e.order;
    end
  endfunction

  function automatic void frame_done(int port, int bytes, bit err, int sof_cycle, int eof_cycle);
    bit [7:0] version_flags;
    bit [7:0] queue_byte;
    int queue;
    int seq;
    int count;
    int payload;
    int offset;
    bit usable;
    bit head_differs;
    ExpTlp e;
    ExpTlp taken[$];

    frame = mac_frame[port];
    usable = 1;
    if (bytes < 24 || bytes % 4 != 0) begin
      fail($sformatf("port %0d: frame of %0d bytes", port, bytes));
      usable = 0;
    end else begin
      version_flags = frame_byte(14);
      queue_byte = frame_byte(15);
      seq = {frame_byte(16), frame_byte(17)};
      count = {frame_byte(18), frame_byte(19)};
      payload = {frame_byte(20), frame_byte(21)};
      queue = port * QUEUES + int'(queue_byte[2:0]);

      if (version_flags[7:4] != 4'h1 || version_flags[3:1] != 3'b000)
        fail($sformatf("port %0d: version and flags byte %h", port, version_flags));
      if (queue_byte[7:5] != 3'b000 || queue_byte[4:3] != 2'(port))
        fail($sformatf("port %0d: header byte 15 is %h, expected port %0d in bits 4:3", port, queue_byte, port));
      if (frame_byte(22) != 0 || frame_byte(23) != 0)
        fail($sformatf("port %0d: header bytes 22 and 23 are %h %h", port, frame_byte(22), frame_byte(23)));
      if (bytes != 24 + 4 * payload) begin
        fail($sformatf("port %0d queue %0d: frame of %0d bytes for %0d payload DW", port, queue % QUEUES, bytes, payload));
        usable = 0;
      end else if (count == 0) begin
        fail($sformatf("port %0d queue %0d: frame with no TLP", port, queue % QUEUES));
        usable = 0;
      end
    end

    if (usable) begin
      // The simulator evaluates both sides of &&, so the empty queue is tested apart.
      head_differs = 0;
      if (!err && expected[queue].size() > 0)
        head_differs = !tlp_matches(expected[queue][0], 6);
      if (seq != seq_next[queue] || head_differs)
        resync(port, queue, seq);
      if (seq != seq_next[queue])
        fail($sformatf("port %0d queue %0d: sequence %0d, expected %0d", port, queue % QUEUES, seq, seq_next[queue]));
      seq_next[queue] = (seq + 1) & 16'hffff;

      // whole TLPs in admission order
      offset = 0;
      while (usable && taken.size() < count) begin
        if (expected[queue].size() == 0) begin
          fail($sformatf("port %0d queue %0d: frame %0d holds %0d TLPs, only %0d were admitted",
                         port, queue % QUEUES, seq, count, taken.size()));
          usable = 0;
        end else begin
          e = expected[queue][0];
          if (!err && !tlp_matches(e, 6 + offset) && e.optional) begin
            // a TLP that the old route table would have sent here, dropped as unrouted
            void'(expected[queue].pop_front());
            c_unrouted++;
            c_tlps_in--;
          end else begin
            if (!err && !tlp_matches(e, 6 + offset)) begin
              report_mismatch(port, queue, seq, offset, e);
              usable = 0;
            end else begin
              void'(expected[queue].pop_front());
              taken.push_back(e);
              offset += e.dw.size();
            end
          end
        end
      end
      if (usable && offset != payload) begin
        fail($sformatf("port %0d queue %0d frame %0d: %0d TLPs take %0d DW, header says %0d",
                       port, queue % QUEUES, seq, count, offset, payload));
        usable = 0;
      end
    end

    if (usable) begin
      for (int i = 0; i + 1 < taken.size(); i++)
        if (taken[i].trunc)
          fail($sformatf("port %0d queue %0d frame %0d: truncated TLP %0d is not the last of its frame",
                         port, queue % QUEUES, seq, i));
      if (version_flags[0] != taken[taken.size() - 1].trunc)
        fail($sformatf("port %0d queue %0d frame %0d: TRUNC flag %0d, last TLP truncated %0d",
                       port, queue % QUEUES, seq, version_flags[0], taken[taken.size() - 1].trunc));
      if (err) begin
        if (ecc_double_allowed[port] == 0)
          fail($sformatf("port %0d queue %0d frame %0d: macN_err without a double ECC error", port, queue % QUEUES, seq));
        else
          ecc_double_allowed[port]--;
        c_err_frames[port]++;
      end

      check_config(port, taken[0].accept_cycle, sof_cycle, payload, count);
      foreach (taken[i])
        note_sent(taken[i], sof_cycle, eof_cycle);

      c_frames[port]++;
      c_tlps_sent[port] += count;
      if (version_flags[0]) begin
        c_trunc_frames[port]++;
        trunc_frame_tlps[queue] = count;
      end
      frames_checked++;
      tlps_checked += count;
      last_sof_cycle[port] = sof_cycle;
      last_eof_cycle[port] = eof_cycle;
      queue_frames[queue]++;
      if (log_frames) begin
        frame_note_t n;
        n.port = port;
        n.queue = queue;
        n.tlps = count;
        n.payload = payload;
        n.sof = sof_cycle;
        n.eof = eof_cycle;
        n.first_requester = taken[0].requester;
        n.first_posted = taken[0].posted;
        n.writes = 0;
        foreach (taken[i])
          if (taken[i].posted)
            n.writes++;
        frame_log.push_back(n);
      end
      if (verbose)
        $display("NOTE cycle %0d port %0d queue %0d frame %0d: %0d TLPs %0d DW%s%s", eof_cycle, port,
                 queue % QUEUES, seq, count, payload, version_flags[0] ? " TRUNC" : "", err ? " ERR" : "");
    end
  endfunction

  function automatic void report_mismatch(int port, int queue, int seq, int offset, ExpTlp e);
    int first;
    first = -1;
    for (int i = e.dw.size() - 1; i >= 0; i--)
      if (6 + offset + i >= frame.size() || frame[6 + offset + i] != e.dw[i])
        first = i;
    fail($sformatf("port %0d queue %0d frame %0d: payload DW %0d is %h, expected %h (DW %0d of %s)",
                   port, queue % QUEUES, seq, offset + first,
                   6 + offset + first < frame.size() ? frame[6 + offset + first] : 32'hxxxxxxxx,
                   e.dw[first], first, describe(e)));
  endfunction

  // A frame whose sof was accepted before a MAC reset, closed by the reset's closing beat.
  function automatic void frame_aborted(int port, int cycle);
    int queue;
    int seq;
    int count;
    int offset;
    ExpTlp e;
    frame = mac_frame[port];
    if (frame.size() < 6) begin
      fail($sformatf("port %0d: frame cut by MAC reset before its header", port));
    end else begin
      queue = port * QUEUES + int'(frame_byte(15) & 8'h07);
      seq = {frame_byte(16), frame_byte(17)};
      count = {frame_byte(18), frame_byte(19)};
      if (seq != seq_next[queue])
        resync(port, queue, seq);
      if (seq != seq_next[queue])
        fail($sformatf("port %0d queue %0d: cut frame has sequence %0d, expected %0d",
                       port, queue % QUEUES, seq, seq_next[queue]));
      seq_next[queue] = (seq + 1) & 16'hffff;
      offset = 6;
      for (int k = 0; k < count; k++) begin
        if (expected[queue].size() == 0) begin
          fail($sformatf("port %0d queue %0d: cut frame holds more TLPs than were admitted", port, queue % QUEUES));
        end else begin
          e = expected[queue].pop_front();
          for (int i = 0; i < e.dw.size() && offset + i < frame.size(); i++)
            if (frame[offset + i] != e.dw[i])
              fail($sformatf("port %0d queue %0d: cut frame DW %0d is %h, expected %h", port, queue % QUEUES,
                             offset + i - 6, frame[offset + i], e.dw[i]));
          offset += e.dw.size();
          tlps_lost++;
        end
      end
      if (drop_credit[port] > 0)
        drop_credit[port]--;
      c_drops[port]++;
      if (verbose)
        $display("NOTE cycle %0d port %0d queue %0d frame %0d cut by MAC reset after %0d DW", cycle, port,
                 queue % QUEUES, seq, frame.size());
    end
  endfunction

  // ===========================================================================
  // MAC MODELS
  // ===========================================================================

  function automatic void mac_clear(int port);
    mac_open[port] = 0;
    mac_frame[port].delete();
    mac_bytes[port] = 0;
    mac_err_seen[port] = 0;
    mac_expect_close[port] = 0;
  endfunction

  function automatic void mac_set_mode(int port, int policy, int value = 50);
    mac_mode[port] = policy;
    mac_percent[port] = value;
    mac_credit[port] = 0;
    mac_phase_count[port] = 0;
  endfunction

  // Called once a clk_mac cycle, after the edge's transfer, for the next edge.
  function automatic bit mac_next_ready(int port);
    bit ready;
    case (mac_mode[port])
      MAC_READY: ready = 1;
      MAC_STALL: ready = 0;
      MAC_LINE: begin
        mac_credit[port] += LINE_CREDIT;
        if (mac_credit[port] > CREDIT_CAP)
          mac_credit[port] = CREDIT_CAP;
        ready = mac_credit[port] > 0;
      end
      MAC_RANDOM: begin
        mac_state[port] = xorshift(mac_state[port]);
        ready = (mac_state[port] % 100) < 32'(mac_percent[port]);
      end
      default: begin
        mac_phase_count[port]++;
        if (mac_phase_count[port] >= 2 * mac_percent[port])
          mac_phase_count[port] = 0;
        ready = mac_phase_count[port] < mac_percent[port];
      end
    endcase
    return ready;
  endfunction

  function automatic void mac_accept(int port, bit [1023:0] beat, bit sof, bit eof, bit err, bit [6:0] empty, int cycle);
    int valid_bytes;
    valid_bytes = eof ? 128 - int'(empty) : 128;
    if (mac_mode[port] == MAC_LINE)
      mac_credit[port] -= BYTE_COST * (valid_bytes + (eof ? FRAME_OVERHEAD : 0));

    if (mac_expect_close[port]) begin
      // closing beat after a MAC reset
      if (sof || !eof || !err || empty != 7'd127 || beat[7:0] != 8'h00)
        fail($sformatf("port %0d: first beat after MAC reset is not the closing beat (sof %0d eof %0d err %0d empty %0d byte %h)",
                       port, sof, eof, err, empty, beat[7:0]));
      else
        frame_aborted(port, cycle);
      mac_clear(port);
    end else if (!sof && !mac_open[port]) begin
      fail($sformatf("port %0d: beat without sof at cycle %0d outside a frame", port, cycle));
    end else if (eof && valid_bytes % 4 != 0) begin
      fail($sformatf("port %0d: last beat with %0d empty bytes", port, empty));
      mac_clear(port);
    end else begin
      if (sof) begin
        if (mac_open[port])
          fail($sformatf("port %0d: sof at cycle %0d inside an open frame", port, cycle));
        mac_open[port] = 1;
        mac_frame[port].delete();
        mac_bytes[port] = 0;
        mac_err_seen[port] = 0;
        mac_sof_cycle[port] = cycle;
      end
      if (err && !eof)
        fail($sformatf("port %0d: macN_err on a beat that is not the last (cycle %0d)", port, cycle));
      for (int k = 0; k < valid_bytes / 4; k++)
        mac_frame[port].push_back(beat[32*k +: 32]);
      mac_bytes[port] += valid_bytes;
      mac_err_seen[port] = mac_err_seen[port] | err;
      if (eof) begin
        mac_frames[port]++;
        frame_done(port, mac_bytes[port], mac_err_seen[port], mac_sof_cycle[port], cycle);
        mac_clear(port);
      end
    end
  endfunction

endmodule

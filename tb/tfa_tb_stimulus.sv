module tfa_tb_stimulus;

  import tfa_tb_pkg::*;

  // STATE
  bit [31:0] state;            // own generator, so that a reseeded $urandom cannot change the stimulus
  bit [31:0] next_id;
  int mode;
  int turn;

  beat_t done[$];              // finished beats, oldest first
  bit [1023:0] data;
  bit [31:0] sop;
  bit [31:0] eop;
  int position;
  int starts;
  int port_starts[PORTS];
  int max_starts;
  int max_port_starts;
  int fenced_requesters;

  function automatic void start(bit [31:0] seed);
    state = mix32(seed ^ 32'h9e37_79b9);
    if (state == 0)
      state = 32'h1234_5678;
    next_id = 32'h0001_0000 ^ (seed << 20);
    mode = GEN_OFF;
    turn = 0;
    max_starts = 4;
    max_port_starts = 4;
    fenced_requesters = 40;
    done.delete();
    clear_beat();
  endfunction

  // RANDOM NUMBERS
  function automatic bit [31:0] random();
    state = xorshift(state);
    return state;
  endfunction

  function automatic int range(int low, int high);
    bit [31:0] span;
    bit [31:0] value;
    span = 32'(high - low + 1);
    value = random();
    return low + int'(value % span);
  endfunction

  function automatic bit chance(int percent);
    int value;
    value = range(0, 99);
    return value < percent;
  endfunction

  // BEATS
  function automatic void clear_beat();
    data = '0;
    sop = '0;
    eop = '0;
    position = 0;
    starts = 0;
    for (int p = 0; p < PORTS; p++)
      port_starts[p] = 0;
  endfunction

  // Close the beat; DWs after the last TLP carry noise that the parser must ignore.
  function automatic void finish();
    beat_t beat;
    for (int i = position; i < BEAT_DW; i++)
      data[32*i +: 32] = random();
    beat.idle = 0;
    beat.data = data;
    beat.sop = sop;
    beat.eop = eop;
    done.push_back(beat);
    clear_beat();
  endfunction

  function automatic void flush();
    if (position > 0)
      finish();
  endfunction

  function automatic void reset();
    done.delete();
    clear_beat();
  endfunction

  function automatic void idle(int cycles);
    beat_t beat;
    flush();
    beat.idle = 1;
    beat.data = '0;
    beat.sop = '0;
    beat.eop = '0;
    for (int i = 0; i < cycles; i++)
      done.push_back(beat);
  endfunction

  function automatic void put(bit [31:0] value, bit first, bit last);
    data[32*position +: 32] = value;
    sop[position] = first;
    eop[position] = last;
    position++;
    if (position == BEAT_DW)
      finish();
  endfunction

  function automatic void gap(int count);
    for (int i = 0; i < count; i++)
      put(random(), 1'b0, 1'b0);
  endfunction

  function automatic void send(Tlp t, int gap_dw = 0, bit new_beat = 0);
    if (new_beat)
      flush();
    gap(gap_dw);
    if (position > 0 && (starts >= max_starts || (t.port >= 0 && port_starts[t.port] >= max_port_starts)))
      finish();
    starts++;
    if (t.port >= 0)
      port_starts[t.port]++;
    for (int i = 0; i < t.dw.size(); i++)
      put(t.dw[i], i == 0, i == t.eop_at);
  endfunction

  // A TLP on beats of its own, with idle cycles between them, as from a fabric that pauses
  // inside a TLP.
  function automatic void send_paced(Tlp t, int pause);
    flush();
    starts++;
    for (int i = 0; i < t.dw.size(); i++) begin
      if (i > 0 && position == 0)
        idle(pause);
      put(t.dw[i], i == 0, i == t.eop_at);
    end
    flush();
  endfunction

  // TLPS
  function automatic Tlp make(bit [15:0] requester, int queue, int kind, int length,
                              bit digest = 0, bit four_dw = 0);
    Tlp t;
    bit [15:0] key;
    int tc;
    key = queue >= 0 ? route_key_for(queue, random()) : unrouted_key(random());
    tc = range(0, 7);
    t = build_tlp(next_id, requester, key, kind, length, digest, four_dw, tc);
    next_id++;
    t.port = queue >= 0 ? queue / QUEUES : -1;
    return t;
  endfunction

  function automatic Tlp write(bit [15:0] requester, int queue, int length);
    return make(requester, queue, K_MWR, length);
  endfunction

  // Append extra DWs after the header length, with fab_eop on the last.
  function automatic void stretch(Tlp t, int extra);
    for (int i = 0; i < extra; i++)
      t.dw.push_back(random());
    t.eop_at = t.dw.size() - 1;
  endfunction

  // GENERATORS
  function automatic int random_payload();
    int pick;
    pick = range(0, 99);
    if (pick < 50)
      return range(1, 16);
    if (pick < 80)
      return range(17, 64);
    return range(65, 256);
  endfunction

  function automatic bit [15:0] requester_id(int index);
    return 16'h0100 + 16'(index * 16'h0111);
  endfunction

  // One sustained-traffic TLP for the next port in turn. Requester r writes only to
  // global queue {r % 4, r / 4}, so no posted write is ever fenced.
  // Destinations of one port are not equally busy, so that their frames do not all fill and
  // close in the same cycles.
  function automatic int hot_queue();
    int pick;
    pick = range(0, 99);
    if (pick < 35)
      return 0;
    if (pick < 60)
      return 1;
    if (pick < 75)
      return 2;
    if (pick < 85)
      return 3;
    return range(4, 7);
  endfunction

  // One round of sustained traffic: a TLP of one kind and size for each port, so that the
  // ports stay evenly loaded. Requester r writes only to global queue {r % 4, r / 4}, so no
  // posted write is ever fenced.
  function automatic void produce_mixed(bit one_queue);
    int pick;
    int index;
    int queue;
    int length;
    int kind;
    bit digest;
    bit four_dw;
    Tlp t;
    pick = range(0, 99);
    if (pick < 88) begin
      kind = K_MWR;
      length = random_payload();
      digest = chance(10);
      four_dw = chance(25);
    end else if (pick < 95) begin
      kind = K_MRD;
      length = range(1, 1024);
      digest = 0;
      four_dw = chance(50);
    end else begin
      kind = K_CPLD;
      length = range(1, 32);
      digest = chance(20);
      four_dw = 0;
    end
    for (int k = 0; k < PORTS; k++) begin
      index = (turn + k) % PORTS + PORTS * hot_queue();
      queue = (turn + k) % PORTS * QUEUES;
      if (!one_queue)
        queue += kind == K_MWR ? index / PORTS : range(0, 7);
      t = make(requester_id(index), queue, kind, length, digest, four_dw);
      send(t);
    end
    turn++;
  endfunction

  // Small posted writes of more requesters than there are slots, each to any queue, so that
  // most writes open a fenced run and the slot table fills now and then.
  function automatic void produce_fenced();
    int index;
    int queue;
    Tlp t;
    for (int k = 0; k < PORTS; k++) begin
      index = range(0, fenced_requesters - 1);
      queue = (turn + k) % PORTS * QUEUES + range(0, QUEUES - 1);
      t = write(16'h5100 + 16'(index), queue, range(1, 5));
      send(t);
    end
    turn++;
  endfunction

  // One beat of four 8-DW completions, one to each port and all to one queue index. Beat b
  // serves queue index b % 8 and turns the lanes by one port every eight beats, so each queue
  // takes its TLPs through every lane.
  function automatic void produce_capacity();
    int port;
    Tlp t;
    flush();
    for (int k = 0; k < PORTS; k++) begin
      port = (k + turn / QUEUES) % PORTS;
      t = make(16'h0c10, port * QUEUES + turn % QUEUES, K_CPLD, 5);
      send(t);
    end
    turn++;
  endfunction

  function automatic void produce();
    Tlp t;
    int index;
    case (mode)
      GEN_WORKLOAD: produce_mixed(0);
      GEN_ONEQUEUE: produce_mixed(1);
      GEN_ROUNDROBIN: begin
        t = make(16'h0a0a, (turn % PORTS) * QUEUES, K_MWR, 256, 0, 1);
        turn++;
        send(t);
      end
      GEN_ALTERNATE: begin
        t = write(16'h0b0b, turn % 2, 8);
        turn++;
        send(t);
      end
      GEN_MANYREQ: begin
        for (int k = 0; k < PORTS; k++) begin
          index = (turn * PORTS + k) % 256;
          t = write(16'h2000 + 16'(index), k * QUEUES + (index / PORTS) % QUEUES, 5);
          send(t);
        end
        turn++;
      end
      GEN_FULLQUEUE: begin
        t = write(16'h0c0c, 0, random_payload());
        send(t);
      end
      GEN_FENCED: produce_fenced();
      default: ;
    endcase
  endfunction

endmodule

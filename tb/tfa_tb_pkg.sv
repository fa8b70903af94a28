package tfa_tb_pkg;

  // SIZES
  localparam int PORTS = 4;
  localparam int QUEUES = 8;
  localparam int GLOBAL_QUEUES = 32;
  localparam int BEAT_DW = 32;

  // REGISTER MAP
  localparam bit [15:0] REG_ID = 16'h0000;
  localparam bit [15:0] REG_STATUS = 16'h0001;
  localparam bit [15:0] REG_FRAME_LIMIT = 16'h0002;
  localparam bit [15:0] REG_DROP_UNROUTED = 16'h0010;
  localparam bit [15:0] REG_DROP_MALFORMED = 16'h0011;
  localparam bit [15:0] REG_TRUNCATED = 16'h0012;
  localparam bit [15:0] REG_LONG = 16'h0013;
  localparam bit [15:0] REG_TLPS_IN = 16'h0014;
  localparam bit [15:0] REG_ROUTE_KEY = 16'h0020;
  localparam bit [15:0] REG_ROUTE_DEST = 16'h0040;
  localparam bit [15:0] PORT_BASE = 16'h1000;

  localparam bit [7:0] P_DEADLINE = 8'h00;
  localparam bit [7:0] P_MAC_DA_LO = 8'h01;
  localparam bit [7:0] P_MAC_DA_HI = 8'h02;
  localparam bit [7:0] P_MAC_SA_LO = 8'h03;
  localparam bit [7:0] P_MAC_SA_HI = 8'h04;
  localparam bit [7:0] P_ETHERTYPE = 8'h05;
  localparam bit [7:0] P_ECC_INJECT = 8'h06;
  localparam bit [7:0] P_FRAMES_SENT = 8'h10;
  localparam bit [7:0] P_TLPS_SENT = 8'h11;
  localparam bit [7:0] P_ECC_CORRECTED = 8'h12;
  localparam bit [7:0] P_ECC_UNCORRECTABLE = 8'h13;
  localparam bit [7:0] P_ERR_FRAMES = 8'h14;
  localparam bit [7:0] P_TRUNC_FRAMES = 8'h15;
  localparam bit [7:0] P_MAC_RESET_DROPS = 8'h16;

  localparam bit [31:0] ID_VALUE = 32'h54464131;
  localparam int LIMIT_RESET = 512;
  localparam int DEADLINE_RESET = 1024;
  localparam bit [31:0] ETHERTYPE_RESET = 32'h0000_88B5;

  function automatic bit [15:0] port_reg(int port, bit [7:0] offset);
    return PORT_BASE + 16'(port * 256) + {8'h00, offset};
  endfunction

  // TLP KINDS
  localparam int K_MWR = 0;     // memory write, posted
  localparam int K_MRD = 1;     // memory read
  localparam int K_CPLD = 2;    // completion with data
  localparam int K_CFGWR = 3;   // configuration write, non-posted with data
  localparam int K_MSGD = 4;    // message with data, posted
  localparam int K_MSG = 5;     // message without data, posted

  // TRAFFIC GENERATOR MODES
  localparam int GEN_OFF = 0;
  localparam int GEN_WORKLOAD = 1;
  localparam int GEN_ONEQUEUE = 2;
  localparam int GEN_ROUNDROBIN = 3;
  localparam int GEN_ALTERNATE = 4;
  localparam int GEN_MANYREQ = 5;
  localparam int GEN_FULLQUEUE = 6;
  localparam int GEN_FENCED = 7;

  // MAC READY POLICIES
  localparam int MAC_READY = 0;
  localparam int MAC_LINE = 1;
  localparam int MAC_STALL = 2;
  localparam int MAC_RANDOM = 3;
  localparam int MAC_BURST = 4;

  // RANDOM NUMBERS
  function automatic bit [31:0] mix32(bit [31:0] value);
    bit [31:0] x;
    x = value;
    x = x ^ (x >> 16);
    x = x * 32'h7feb352d;
    x = x ^ (x >> 15);
    x = x * 32'h846ca68b;
    x = x ^ (x >> 16);
    return x;
  endfunction

  function automatic bit [31:0] xorshift(bit [31:0] state);
    bit [31:0] x;
    x = state;
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    return x;
  endfunction

  // ROUTE KEYS
  // The bench's route table sends key bits 15:14 = 01 to global queue 0 (entry 0, which
  // also overlaps the odd entries) and keys {00, any, g} to global queue g (entry g).
  function automatic bit [15:0] route_key_for(int queue, bit [31:0] random);
    bit [4:0] g;
    g = 5'(queue);
    if (queue == 0)
      return {2'b01, random[13:0]};
    return {2'b00, random[8:0], g};
  endfunction

  function automatic bit [15:0] unrouted_key(bit [31:0] random);
    if (random[20])
      return {1'b1, random[14:0]};
    return {2'b00, random[8:0], 5'b00000};
  endfunction

  function automatic bit [31:0] route_key_reg(int entry);
    if (entry == 0)
      return {16'hc000, 16'h4000};
    if (entry % 2 == 1)
      return {16'h801f, 16'(entry)};
    return {16'hc01f, 16'(entry)};
  endfunction

  function automatic bit [31:0] route_dest_reg(int entry);
    return 32'h100 | 32'(entry);
  endfunction

  // TLP
  // Records only: Verilator 5.046 drops assignments in class methods that call other
  // class methods, so every routine that works on these lives in a module or function.
  class Tlp;
    bit [31:0] id;
    bit [15:0] requester;
    bit [15:0] key;
    int kind;
    int header_dw;
    int payload_dw;
    int total_dw;
    bit posted;
    int port;            // port of its route, for the start-lane limit; -1 when not routed
    bit [31:0] dw[$];    // DWs put on the fabric
    int eop_at;          // fabric DW that carries fab_eop, -1 for none
  endclass

  class ExpTlp;
    bit [31:0] dw[$];
    int queue;             // global queue {port, queue}
    bit [15:0] requester;
    bit posted;
    bit trunc;
    bit optional;          // admitted only if the old route table was still in use
    longint order;         // posted-write number of its requester
    int accept_cycle;      // core edge that accepted the beat holding its first DW
  endclass

  // Keep the first count DWs and end them with fab_eop.
  function automatic void cut_tlp(Tlp t, int count);
    while (t.dw.size() > count)
      void'(t.dw.pop_back());
    t.eop_at = count - 1;
  endfunction

  function automatic Tlp build_tlp(bit [31:0] id, bit [15:0] requester, bit [15:0] key,
                                   int kind, int length, bit digest, bit four_dw, int tc);
    Tlp t;
    bit [2:0] fmt;
    bit [4:0] kind_type;
    bit [9:0] length_field;
    bit [31:0] dw0;

    t = new();
    t.port = -1;
    case (kind)
      K_MWR: begin
        fmt = {2'b01, four_dw};
        kind_type = 5'b00000;
      end
      K_MRD: begin
        fmt = {2'b00, four_dw};
        kind_type = 5'b00000;
      end
      K_CPLD: begin
        fmt = 3'b010;
        kind_type = 5'b01010;
      end
      K_CFGWR: begin
        fmt = 3'b010;
        kind_type = 5'b00100;
      end
      K_MSGD: begin
        fmt = 3'b011;
        kind_type = 5'b10010;
      end
      default: begin
        fmt = 3'b001;
        kind_type = 5'b10100;
      end
    endcase

    length_field = 10'(length);
    t.id = id;
    t.requester = requester;
    t.key = key;
    t.kind = kind;
    t.header_dw = 3 + int'(fmt[0]);
    t.payload_dw = fmt[1] ? (length_field == 0 ? 1024 : int'(length_field)) : 0;
    t.total_dw = t.header_dw + t.payload_dw + int'(digest);
    t.posted = (fmt[1] && kind_type == 5'b00000) || kind_type[4:3] == 2'b10;

    dw0 = {fmt, kind_type, 1'b0, 3'(tc), 4'b0000, digest, 1'b0, 4'b0000, length_field};
    t.dw.push_back(dw0);
    t.dw.push_back({requester, id[31:16]});
    t.dw.push_back({key, id[15:0]});
    if (fmt[0])
      t.dw.push_back(mix32(id ^ 32'h0f0f_5a5a));
    for (int j = 0; j < t.payload_dw; j++)
      t.dw.push_back(mix32(id * 32'h9e37_79b1 + 32'(j) + 1));
    if (digest)
      t.dw.push_back(mix32(~id));
    t.eop_at = t.dw.size() - 1;
    return t;
  endfunction

  // BEATS
  typedef struct {
    bit idle;
    bit [1023:0] data;
    bit [31:0] sop;
    bit [31:0] eop;
  } beat_t;

endpackage

// TLP parser: starts and header fields, end rule, lookahead and routing of each beat.
module tfa_parser
  import tfa_pkg::*;
#(
  parameter int ENTRIES = 5
) (
  input  logic                clk,
  input  logic                reset,

  // INPUT REGISTER
  input  logic                beat_valid,
  input  logic [1023:0]       beat_data,
  input  logic [31:0]         beat_sop,
  input  logic [31:0]         beat_eop,
  input  logic [2:0]          beat_index,
  input  logic [1:0][15:0]    fab_key,       // DW 0 and 1 keys of the beat the input register takes

  // ROUTE LOOKUPS
  output logic [5:0][15:0]    route_key,     // the starts' keys, then lookahead DW 0 and 1
  input  logic [5:0]          route_hit,
  input  logic [5:0][4:0]     route_queue,

  // BEAT ENTERING THE OUTPUT REGISTER
  output logic                next_load,
  output logic [3:0][15:0]    next_requester,
  output logic [3:0]          next_seg_posted,
  output logic [3:0][3:0]     next_same_requester,
  output logic [4:0]          next_seg_valid,
  output logic [4:0][4:0]     next_seg_first,
  output logic [4:0][4:0]     next_seg_last,
  output logic [4:0]          next_seg_end,
  output logic                next_cont_trunc,
  output logic [8:0]          next_cont_return,
  output logic [4:0][4:0]     next_seg_queue,
  output logic [4:0][31:0]    next_seg_select,
  output logic [3:0][8:0]     next_seg_length,

  // PARSED BEAT (segment 0 continuation, 1 to 4 starts)
  input  logic                out_take,
  output logic                out_valid,
  output logic [2:0]          out_index,
  output logic [4:0]          out_seg_valid,
  output logic [4:0][4:0]     out_seg_first,
  output logic [4:0][4:0]     out_seg_last,
  output logic [4:0]          out_seg_end,
  output logic                out_cont_trunc,
  output logic [8:0]          out_cont_return,  // DWs reserved but never received
  output logic [4:0][4:0]     out_seg_queue,    // {port, queue}
  output logic [4:0][31:0]    out_seg_select,   // the same queue, one-hot
  output logic [3:0][8:0]     out_seg_length,
  output logic [3:0]          out_seg_posted,
  output logic [3:0][15:0]    out_seg_requester,
  output logic [3:0][3:0]     out_same_requester,

  // COUNTER EVENTS
  output logic [2:0]          event_malformed,
  output logic [2:0]          event_unrouted,
  output logic                event_truncated,
  output logic [2:0]          event_long
);

  localparam logic [11:0] NONE = 12'hfff;

  // ==========================================================================
  // STAGE A: STARTS AND HEADER FIELDS
  // ==========================================================================

  logic [31:0][31:0] beat_dw;
  assign beat_dw = beat_data;

  // header decode at every DW position
  logic [31:0][11:0] pos_len_end;
  logic [31:0]       pos_hdr4;
  logic [31:0]       pos_bad_len;
  logic [31:0]       pos_posted;
  logic [31:0]       pos_in_beat;   // the header length ends by DW 31

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      logic [1:0]  fmt;
      logic [4:0]  kind;
      logic [10:0] payload;
      logic [5:0]  offset;
      fmt = beat_dw[i][30:29];
      kind = beat_dw[i][28:24];
      payload = '0;
      if (fmt[1]) begin
        payload = (beat_dw[i][9:0] == 10'd0) ? 11'd1024 : {1'b0, beat_dw[i][9:0]};
      end
      offset = 6'(i + 2) + {5'd0, fmt[0]} + {5'd0, beat_dw[i][15]};
      pos_hdr4[i] = fmt[0];
      pos_bad_len[i] = payload > 11'd256;
      pos_len_end[i] = {1'b0, payload} + {6'd0, offset};
      pos_posted[i] = (fmt[1] && kind == 5'd0) || (kind[4:3] == 2'b10);

      // The end inside the beat is compared against a constant instead of
      // taken from pos_len_end, so the lookahead flag does not wait for the sum.
      if (fmt[1]) begin
        pos_in_beat[i] = (i <= 29) && (beat_dw[i][9:5] == 5'd0) && (beat_dw[i][4:0] != 5'd0)
                         && ({1'b0, beat_dw[i][4:0]} + {5'd0, fmt[0]} + {5'd0, beat_dw[i][15]} <= 6'(29 - i));
      end else begin
        pos_in_beat[i] = offset <= 6'd31;
      end
    end
  end

  // first eop at or after each position
  logic [31:0]      next_eop_valid;
  logic [31:0][4:0] next_eop_pos;

  always_comb begin
    logic       found;
    logic [4:0] pos;
    found = 1'b0;
    pos = '0;
    for (int i = 31; i >= 0; i--) begin
      if (beat_eop[i]) begin
        found = 1'b1;
        pos = 5'(i);
      end
      next_eop_valid[i] = found;
      next_eop_pos[i] = pos;
    end
  end

  // Starts before each position, as a thermometer saturating at four, by a
  // Sklansky prefix, so the fourth start is as shallow as the first.
  logic [31:0][3:0] sop_count;
  logic [3:0][31:0] start_select;

  function automatic logic [3:0] count_join(input logic [3:0] low, input logic [3:0] high);
    logic [3:0] sum;
    sum[0] = low[0] | high[0];
    sum[1] = low[1] | high[1] | (low[0] & high[0]);
    sum[2] = low[2] | high[2] | (low[1] & high[0]) | (low[0] & high[1]);
    sum[3] = low[3] | high[3] | (low[2] & high[0]) | (low[1] & high[1]) | (low[0] & high[2]);
    return sum;
  endfunction

  always_comb begin
    logic [31:0][3:0] prefix;
    for (int i = 0; i < 32; i++) begin
      prefix[i] = {3'd0, beat_sop[i]};
    end
    for (int level = 0; level < 5; level++) begin
      for (int i = 0; i < 32; i++) begin
        if ((i >> level) % 2 == 1) begin
          prefix[i] = count_join(prefix[((i >> level) << level) - 1], prefix[i]);
        end
      end
    end
    sop_count[0] = '0;
    for (int i = 1; i < 32; i++) begin
      sop_count[i] = prefix[i-1];
    end
    for (int i = 0; i < 32; i++) begin
      start_select[0][i] = beat_sop[i] && !sop_count[i][0];
      start_select[1][i] = beat_sop[i] && sop_count[i][0] && !sop_count[i][1];
      start_select[2][i] = beat_sop[i] && sop_count[i][1] && !sop_count[i][2];
      start_select[3][i] = beat_sop[i] && sop_count[i][2] && !sop_count[i][3];
    end
  end

  logic [3:0]        a_valid;
  logic [3:0][4:0]   a_pos;
  logic [3:0][11:0]  a_len_end;
  logic [3:0]        a_hdr4;
  logic [3:0]        a_bad_len;
  logic [3:0]        a_posted;
  logic [3:0]        a_eop_valid;
  logic [3:0][4:0]   a_eop_pos;
  logic [3:0][15:0]  a_requester;
  logic [3:0][15:0]  a_key;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      a_valid[k] = |start_select[k];
      a_pos[k] = '0;
      a_len_end[k] = '0;
      a_hdr4[k] = 1'b0;
      a_bad_len[k] = 1'b0;
      a_posted[k] = 1'b0;
      a_eop_valid[k] = 1'b0;
      a_eop_pos[k] = '0;
      a_requester[k] = '0;
      a_key[k] = '0;
      for (int i = 0; i < 32; i++) begin
        a_pos[k] = a_pos[k] | (5'(i) & {5{start_select[k][i]}});
        a_len_end[k] = a_len_end[k] | (pos_len_end[i] & {12{start_select[k][i]}});
        a_hdr4[k] = a_hdr4[k] | (pos_hdr4[i] & start_select[k][i]);
        a_bad_len[k] = a_bad_len[k] | (pos_bad_len[i] & start_select[k][i]);
        a_posted[k] = a_posted[k] | (pos_posted[i] & start_select[k][i]);
        a_eop_valid[k] = a_eop_valid[k] | (next_eop_valid[i] & start_select[k][i]);
        a_eop_pos[k] = a_eop_pos[k] | (next_eop_pos[i] & {5{start_select[k][i]}});
      end
      for (int i = 0; i < 31; i++) begin
        a_requester[k] = a_requester[k] | (beat_dw[i+1][31:16] & {16{start_select[k][i]}});
      end
      for (int i = 0; i < 30; i++) begin
        a_key[k] = a_key[k] | (beat_dw[i+2][31:16] & {16{start_select[k][i]}});
      end
    end
  end

  // A beat waits for its successor unless an eop follows its last sop or the
  // last sop's header length ends inside the beat, because only then is no
  // TLP open at DW 31.
  logic a_no_lookahead;

  always_comb begin
    logic sop_after;
    sop_after = 1'b0;
    a_no_lookahead = 1'b0;
    for (int i = 31; i >= 0; i--) begin
      if (beat_eop[i] && !sop_after) begin
        a_no_lookahead = 1'b1;
      end
      if (beat_sop[i] && !sop_after && pos_in_beat[i]) begin
        a_no_lookahead = 1'b1;
      end
      sop_after = sop_after | beat_sop[i];
    end
  end

  // ==========================================================================
  // DESCRIPTOR RING
  // ==========================================================================

  // Entry e describes the beat in the ingress ring's entry e.
  typedef struct packed {
    logic [3:0]        start;
    logic [3:0][4:0]   pos;
    logic [3:0][11:0]  len_end;
    logic [3:0]        hdr4;
    logic [3:0]        bad_len;
    logic [3:0]        posted;
    logic [3:0]        eop_valid;
    logic [3:0][4:0]   eop_pos;
    logic [3:0][15:0]  requester;
    logic [3:0][15:0]  key;
    logic              first_eop_valid;
    logic [4:0]        first_eop_pos;
    logic              no_lookahead;
  } parsed_t;

  // the first DWs of a beat, lookahead for the beat before it
  typedef struct packed {
    logic [2:0]        sop;
    logic [1:0]        eop;
    logic [15:0]       field0;
    logic [15:0]       field1;
  } head_t;

  parsed_t a_entry;
  parsed_t ring [ENTRIES];
  head_t   a_head;
  head_t   head_ring [ENTRIES];

  always_comb begin
    a_entry.start = a_valid;
    a_entry.pos = a_pos;
    a_entry.len_end = a_len_end;
    a_entry.hdr4 = a_hdr4;
    a_entry.bad_len = a_bad_len;
    a_entry.posted = a_posted;
    a_entry.eop_valid = a_eop_valid;
    a_entry.eop_pos = a_eop_pos;
    a_entry.requester = a_requester;
    a_entry.key = a_key;
    a_entry.first_eop_valid = next_eop_valid[0];
    a_entry.first_eop_pos = next_eop_pos[0];
    a_entry.no_lookahead = a_no_lookahead;
    a_head.sop = beat_sop[2:0];
    a_head.eop = beat_eop[1:0];
    a_head.field0 = beat_dw[0][31:16];
    a_head.field1 = beat_dw[1][31:16];
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (beat_valid && (beat_index == 3'(e))) begin
        ring[e] <= a_entry;
        head_ring[e] <= a_head;
      end
    end
  end

  logic [2:0] b_index;
  logic [2:0] b_count;     // entries written and not yet parsed
  logic [2:0] b_next_index;
  logic       b_advance;
  parsed_t    b;
  parsed_t    b_following;
  head_t      head_following;

  assign b_next_index = (b_index == 3'(ENTRIES - 1)) ? 3'd0 : b_index + 3'd1;

  // Stage B works from a register that holds the ring entry it parses, so the
  // ring is read a cycle ahead. An entry written in the same cycle comes
  // straight from stage A. The head of the entry after it is read a cycle
  // ahead as well, for both outcomes of the advance.
  logic [2:0] b_after_index;
  head_t      head_stay;
  head_t      head_advance;

  assign b_after_index = (b_next_index == 3'(ENTRIES - 1)) ? 3'd0 : b_next_index + 3'd1;

  always_comb begin
    b_following = '0;
    head_stay = '0;
    head_advance = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      b_following = b_following | (ring[e] & {$bits(parsed_t){b_next_index == 3'(e)}});
      head_stay = head_stay | (head_ring[e] & {$bits(head_t){b_next_index == 3'(e)}});
      head_advance = head_advance | (head_ring[e] & {$bits(head_t){b_after_index == 3'(e)}});
    end
    if (beat_valid && (beat_index == b_next_index)) begin
      head_stay = a_head;
    end
    if (beat_valid && (beat_index == b_after_index)) begin
      head_advance = a_head;
    end
  end

  head_t head_following_next;

  assign head_following_next = b_advance ? head_advance : head_stay;

  always_ff @(posedge clk) begin
    head_following <= head_following_next;
  end

  always_ff @(posedge clk) begin
    if (b_advance) begin
      b <= (beat_valid && (beat_index == b_next_index)) ? a_entry : b_following;
    end else if (beat_valid && (beat_index == b_index)) begin
      b <= a_entry;
    end
  end

  // The lookahead source is registered on its own, so the count's adder and
  // compare stay off the route keys.
  logic [2:0] b_count_next;
  logic       la_ring;       // the successor is in the ring, not the input register

  assign b_count_next = b_count + {2'd0, beat_valid} - {2'd0, b_advance};

  always_ff @(posedge clk) begin
    if (reset) begin
      b_index <= '0;
      b_count <= '0;
      la_ring <= 1'b0;
    end else begin
      b_count <= b_count_next;
      la_ring <= b_count_next >= 3'd2;
      if (b_advance) begin
        b_index <= b_next_index;
      end
    end
  end

  // The two lookahead keys are chosen before the edge, from the successor's
  // head in the ring or from the fabric beat that the input register takes,
  // so the route lookup starts from flops.
  logic [1:0][15:0] la_key;

  always_ff @(posedge clk) begin
    if (b_count_next >= 3'd2) begin
      la_key[0] <= head_following_next.field0;
      la_key[1] <= head_following_next.field1;
    end else begin
      la_key[0] <= fab_key[0];
      la_key[1] <= fab_key[1];
    end
  end

  // ==========================================================================
  // STAGE B: END RULE, CONTINUATION, LOOKAHEAD AND ROUTING
  // ==========================================================================

  // The successor is in the ring, or still in the input register.
  logic        b_valid;
  logic        la_present;
  logic        b_wait;
  logic        la_sop0;
  logic        la_sop1;
  logic        la_sop2;
  logic        la_eop0;
  logic        la_eop1;
  logic [15:0] la_field0;

  assign b_valid = b_count != 3'd0;
  assign la_present = la_ring || beat_valid;

  always_comb begin
    if (la_ring) begin
      la_sop0 = head_following.sop[0];
      la_sop1 = head_following.sop[1];
      la_sop2 = head_following.sop[2];
      la_eop0 = head_following.eop[0];
      la_eop1 = head_following.eop[1];
      la_field0 = head_following.field0;
    end else begin
      la_sop0 = beat_valid && beat_sop[0];
      la_sop1 = beat_valid && beat_sop[1];
      la_sop2 = beat_valid && beat_sop[2];
      la_eop0 = beat_valid && beat_eop[0];
      la_eop1 = beat_valid && beat_eop[1];
      la_field0 = beat_dw[0][31:16];
    end
  end

  // continuation state: the TLP open at the end of the previous beat
  logic        cs_active;    // a TLP is open
  logic        cs_drop;      // it is malformed and its DWs are discarded
  logic        cs_tail;      // DWs after a TLP's last DW, up to its eop
  logic [11:0] cs_last;      // its last DW, counted from DW 0 of this beat
  logic        cs_unrouted;  // the open TLP matched no route
  logic [4:0]  cs_queue;
  logic        cs_tail_unrouted;

  logic        cs_active_next;
  logic        cs_drop_next;
  logic        cs_tail_next;
  logic [11:0] cs_last_next;

  // A beat with no start whose open TLP ends by its length inside it does not
  // wait either. The term comes from flops only, away from the route lookup.
  logic        cs_ends;

  assign cs_ends = cs_active && (cs_last[11:5] == 7'd0);
  assign b_wait = !b.no_lookahead && !(cs_ends && !b.start[0]) && !la_present;

  // segment results
  logic [4:0]       n_valid;
  logic [4:0][4:0]  n_last;
  logic [4:0]       n_end;
  logic             n_trunc;
  logic [8:0]       n_return;
  logic [3:0][8:0]  n_length;
  logic [3:0][15:0] n_requester;
  logic [4:0]       n_long;        // this segment's TLP was long, seen in this beat
  logic [4:0]       n_tail_open;   // this segment's TLP left a tail open at DW 31
  logic             n_long_tail;   // the tail carried in ended at an eop
  logic [2:0]       n_malformed;
  logic [3:0]       n_last_start;

  always_comb begin
    logic [3:0][11:0] bound;
    logic [3:0][11:0] cut;
    logic [3:0]       early;
    logic [3:0][11:0] end_pos;
    logic [3:0]       in_beat;
    logic [3:0]       malformed;
    logic [11:0]      eop_at;
    logic [11:0]      hdr_end;
    logic [11:0]      first_start;
    logic [11:0]      first_eop;
    logic [11:0]      cont_bound;
    logic [11:0]      cont_cut;
    logic [11:0]      cont_end;
    logic             cont_in_beat;
    logic             any_start;

    n_valid = '0;
    n_last = '0;
    n_end = '0;
    n_trunc = 1'b0;
    n_return = '0;
    n_length = '0;
    n_requester = '0;
    n_long = '0;
    n_tail_open = '0;
    n_long_tail = 1'b0;
    n_malformed = '0;

    any_start = b.start[0];
    first_start = b.start[0] ? {7'd0, b.pos[0]} : NONE;
    first_eop = b.first_eop_valid ? {7'd0, b.first_eop_pos} : NONE;

    // starts
    // The eop and the next start are both inside the beat, so their minimum is
    // a 5-bit compare and only the last step sees the length.
    for (int k = 0; k < 4; k++) begin
      n_last_start[k] = b.start[k] && ((k == 3) || !b.start[(k+1) % 4]);
      if (n_last_start[k]) begin
        bound[k] = la_sop0 ? 12'd31 : NONE;
      end else begin
        bound[k] = {7'd0, b.pos[(k+1) % 4]} - 12'd1;
      end
      eop_at = b.eop_valid[k] ? {7'd0, b.eop_pos[k]} : NONE;
      cut[k] = (eop_at < bound[k]) ? eop_at : bound[k];
      early[k] = cut[k] < b.len_end[k];
      end_pos[k] = early[k] ? cut[k] : b.len_end[k];
      in_beat[k] = early[k] || (b.len_end[k] <= 12'd31);

      // header ends inside the next beat's first DWs
      hdr_end = {7'd0, b.pos[k]} + 12'd2 + {11'd0, b.hdr4[k]};
      malformed[k] = b.bad_len[k] || early[k];
      if (n_last_start[k] && !in_beat[k]) begin
        if ((la_eop0 || la_sop1) && (hdr_end > 12'd32)) begin
          malformed[k] = 1'b1;
        end
        if ((la_eop1 || la_sop2) && (hdr_end > 12'd33)) begin
          malformed[k] = 1'b1;
        end
      end

      if (b.start[k]) begin
        n_malformed = n_malformed + {2'd0, malformed[k]};
      end

      n_valid[k+1] = b.start[k] && !malformed[k];
      n_last[k+1] = in_beat[k] ? end_pos[k][4:0] : 5'd31;
      n_end[k+1] = in_beat[k];
      n_length[k] = 9'(b.len_end[k] - {7'd0, b.pos[k]} + 12'd1);
      n_requester[k] = (b.pos[k] == 5'd31) ? la_field0 : b.requester[k];

      // An eop after the last DW and before the next start marks a long TLP
      if (n_valid[k+1] && in_beat[k] && !early[k]) begin
        if (b.eop_valid[k] && ({7'd0, b.eop_pos[k]} > b.len_end[k])
            && (n_last_start[k] || (b.eop_pos[k] < b.pos[(k+1) % 4]))) begin
          n_long[k+1] = 1'b1;
        end
        if (n_last_start[k] && !b.eop_valid[k]) begin
          n_tail_open[k+1] = 1'b1;
        end
      end
    end

    // continuation
    if (any_start) begin
      cont_bound = first_start - 12'd1;
    end else begin
      cont_bound = la_sop0 ? 12'd31 : NONE;
    end
    cont_cut = (first_eop < cont_bound) ? first_eop : cont_bound;
    cont_end = (cont_cut < cs_last) ? cont_cut : cs_last;
    cont_in_beat = cont_end <= 12'd31;

    n_valid[0] = cs_active && !cs_drop && !(any_start && (b.pos[0] == 5'd0));
    n_last[0] = cont_in_beat ? cont_end[4:0] : 5'd31;
    n_end[0] = cont_in_beat;
    n_trunc = cont_in_beat && (cont_cut < cs_last);
    if (n_trunc) begin
      n_return = 9'(cs_last - cont_end);
    end

    if (n_valid[0] && cont_in_beat && !(cont_cut < cs_last)) begin
      if (b.first_eop_valid && (first_eop > cs_last) && (first_eop < first_start)) begin
        n_long[0] = 1'b1;
      end
      if (!any_start && !b.first_eop_valid) begin
        n_tail_open[0] = 1'b1;
      end
    end

    n_long_tail = cs_tail && b.first_eop_valid && (first_eop < first_start);

    // next continuation state
    cs_active_next = cs_active;
    cs_drop_next = cs_drop;
    cs_tail_next = cs_tail;
    cs_last_next = cs_last - 12'd32;
    if (any_start) begin
      cs_active_next = 1'b0;
      cs_drop_next = 1'b0;
      cs_tail_next = 1'b0;
      for (int k = 0; k < 4; k++) begin
        if (n_last_start[k]) begin
          if (!in_beat[k]) begin
            cs_active_next = 1'b1;
            cs_drop_next = malformed[k];
            cs_last_next = b.len_end[k] - 12'd32;
          end else begin
            cs_tail_next = n_tail_open[k+1];
          end
        end
      end
    end else if (cs_tail) begin
      cs_tail_next = !b.first_eop_valid;
    end else if (cs_active) begin
      if (cont_in_beat) begin
        cs_active_next = 1'b0;
        cs_drop_next = 1'b0;
        cs_tail_next = n_tail_open[0];
      end
    end
  end

  // ROUTING
  // The keys inside the beat are looked up straight from the stage register
  // and both lookahead keys beside them, so a start picks its result after
  // the lookups and the lookahead source never reaches a compare.
  logic [3:0]      start_hit;
  logic [3:0][4:0] start_queue;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      route_key[k] = b.key[k];
    end
    route_key[4] = la_key[0];
    route_key[5] = la_key[1];
  end

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      if (b.pos[k] <= 5'd29) begin
        start_hit[k] = route_hit[k];
        start_queue[k] = route_queue[k];
      end else if (b.pos[k] == 5'd30) begin
        start_hit[k] = route_hit[4];
        start_queue[k] = route_queue[4];
      end else begin
        start_hit[k] = route_hit[5];
        start_queue[k] = route_queue[5];
      end
    end
  end

  logic [4:0] kept;

  always_comb begin
    kept[0] = n_valid[0] && !cs_unrouted;
    for (int k = 0; k < 4; k++) begin
      kept[k+1] = n_valid[k+1] && start_hit[k];
    end
  end

  // early output register
  logic                      early_valid;
  logic [2:0]                early_index;
  logic [4:0]                early_seg_valid;
  logic [4:0][4:0]           early_seg_first;
  logic [4:0][4:0]           early_seg_last;
  logic [4:0]                early_seg_end;
  logic                      early_cont_trunc;
  logic [8:0]                early_cont_return;
  logic [4:0][4:0]           early_seg_queue;
  logic [3:0][8:0]           early_seg_length;
  logic [3:0]                early_seg_posted;
  logic [3:0][15:0]          early_seg_requester;
  logic [3:0][3:0]           early_same_requester;

  // ADVANCE
  // Every beat goes to the output register, even with no segment left, so
  // ring entries are released in order.
  assign b_advance = b_valid && !b_wait && (!early_valid || next_load);

  always_ff @(posedge clk) begin
    if (reset) begin
      cs_active <= 1'b0;
      cs_drop <= 1'b0;
      cs_tail <= 1'b0;
      cs_last <= '0;
    end else if (b_advance) begin
      cs_active <= cs_active_next;
      cs_drop <= cs_drop_next;
      cs_tail <= cs_tail_next;
      cs_last <= cs_last_next;
    end
  end

  // The route of a tail left open is picked a cycle later as well, from the
  // beat's registered routes.
  logic [4:0] tail_open;          // the segment that left a tail open, one-hot
  logic [4:0] tail_kept;
  logic       tail_miss_held;

  always_ff @(posedge clk) begin
    if (reset) begin
      tail_open <= '0;
      tail_miss_held <= 1'b0;
    end else if (b_advance) begin
      tail_open <= n_tail_open;
      tail_miss_held <= cs_tail_unrouted;
    end
  end

  always_ff @(posedge clk) begin
    if (b_advance) begin
      tail_kept <= kept;
    end
  end

  assign cs_tail_unrouted = (tail_open != 5'd0) ? ((tail_open & ~tail_kept) != 5'd0) : tail_miss_held;

  // The route of a start left open is kept with the beat's other routes and
  // picked a cycle later, which keeps the pick off the route lookup.
  logic [3:0][4:0] open_route_queue;
  logic [3:0]      open_route_miss;
  logic [3:0]      open_start;      // the start left open, one-hot
  logic [4:0]      open_queue_held;
  logic            open_miss_held;
  logic [3:0]      open_start_next;

  always_comb begin
    open_start_next = '0;
    for (int k = 0; k < 4; k++) begin
      if (n_valid[k+1] && !n_end[k+1]) begin
        open_start_next = 4'd1 << k;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      open_start <= '0;
      open_queue_held <= '0;
      open_miss_held <= 1'b0;
    end else if (b_advance) begin
      open_start <= open_start_next;
      open_queue_held <= cs_queue;
      open_miss_held <= cs_unrouted;
    end
  end

  always_ff @(posedge clk) begin
    if (b_advance) begin
      open_route_queue <= start_queue;
      open_route_miss <= ~start_hit;
    end
  end

  always_comb begin
    cs_queue = open_queue_held;
    cs_unrouted = open_miss_held;
    if (open_start != 4'd0) begin
      cs_queue = '0;
      cs_unrouted = 1'b0;
      for (int k = 0; k < 4; k++) begin
        cs_queue = cs_queue | (open_route_queue[k] & {5{open_start[k]}});
        cs_unrouted = cs_unrouted | (open_route_miss[k] && open_start[k]);
      end
    end
  end

  // ==========================================================================
  // EARLY OUTPUT REGISTER
  // ==========================================================================

  // The beat waits here a cycle so that admission and the tracker see its
  // queues and requesters from registers a cycle ahead of its decision.
  always_ff @(posedge clk) begin
    if (reset) begin
      early_valid <= 1'b0;
    end else if (b_advance) begin
      early_valid <= 1'b1;
    end else if (next_load) begin
      early_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (b_advance) begin
      early_index <= b_index;
      early_seg_valid <= kept;
      early_seg_first[0] <= 5'd0;
      for (int k = 0; k < 4; k++) begin
        early_seg_first[k+1] <= b.pos[k];
      end
      early_seg_last <= n_last;
      early_seg_end <= n_end;
      early_cont_trunc <= n_trunc;
      early_cont_return <= n_return;
      early_seg_queue[0] <= cs_queue;
      for (int k = 0; k < 4; k++) begin
        early_seg_queue[k+1] <= start_queue[k];
      end
      early_seg_length <= n_length;
      early_seg_posted <= b.posted;
      early_seg_requester <= n_requester;
      for (int k = 0; k < 4; k++) begin
        for (int j = 0; j < 4; j++) begin
          early_same_requester[k][j] <= n_requester[k] == n_requester[j];
        end
      end
    end
  end

  // ==========================================================================
  // OUTPUT REGISTER
  // ==========================================================================

  assign next_load = early_valid && (!out_valid || out_take);
  assign next_requester = early_seg_requester;
  assign next_seg_posted = early_seg_posted;
  assign next_same_requester = early_same_requester;
  assign next_seg_valid = early_seg_valid;
  assign next_seg_first = early_seg_first;
  assign next_seg_last = early_seg_last;
  assign next_seg_end = early_seg_end;
  assign next_cont_trunc = early_cont_trunc;
  assign next_cont_return = early_cont_return;
  assign next_seg_queue = early_seg_queue;
  // The one-hot queue selects are decoded after the early register, which
  // keeps the decoder off the route lookup.
  always_comb begin
    for (int s = 0; s < 5; s++) begin
      next_seg_select[s] = 32'd1 << early_seg_queue[s];
    end
  end
  assign next_seg_length = early_seg_length;

  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
    end else if (next_load) begin
      out_valid <= 1'b1;
    end else if (out_take) begin
      out_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (next_load) begin
      out_index <= early_index;
      out_seg_valid <= early_seg_valid;
      out_seg_first <= early_seg_first;
      out_seg_last <= early_seg_last;
      out_seg_end <= early_seg_end;
      out_cont_trunc <= early_cont_trunc;
      out_cont_return <= early_cont_return;
      out_seg_queue <= early_seg_queue;
      out_seg_select <= next_seg_select;
      out_seg_length <= early_seg_length;
      out_seg_posted <= early_seg_posted;
      out_seg_requester <= early_seg_requester;
      out_same_requester <= early_same_requester;
    end
  end

  // COUNTER EVENTS
  // The terms are registered first and counted a cycle later, which keeps the
  // sums off the route lookup.
  logic       count_advance;
  logic [2:0] count_malformed;
  logic [4:0] count_valid;
  logic [3:0] count_hit;
  logic [4:0] count_kept;
  logic [4:0] count_long;
  logic       count_tail;
  logic       count_trunc;

  always_ff @(posedge clk) begin
    if (reset) begin
      count_advance <= 1'b0;
    end else begin
      count_advance <= b_advance;
    end
    count_malformed <= n_malformed;
    count_valid <= n_valid;
    count_hit <= start_hit;
    count_kept <= kept;
    count_long <= n_long;
    count_tail <= n_long_tail && !cs_tail_unrouted;
    count_trunc <= n_trunc;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      event_malformed <= '0;
      event_unrouted <= '0;
      event_truncated <= 1'b0;
      event_long <= '0;
    end else begin
      event_malformed <= count_advance ? count_malformed : 3'd0;
      event_unrouted <= count_advance ? event_unrouted_sum(count_valid, count_hit) : 3'd0;
      event_truncated <= count_advance && count_kept[0] && count_trunc;
      event_long <= count_advance ? event_long_sum(count_long, count_kept, count_tail) : 3'd0;
    end
  end

  function automatic logic [2:0] event_unrouted_sum(input logic [4:0] valid, input logic [3:0] hit);
    logic [2:0] sum;
    sum = '0;
    for (int k = 0; k < 4; k++) begin
      sum = sum + {2'd0, valid[k+1] && !hit[k]};
    end
    return sum;
  endfunction

  function automatic logic [2:0] event_long_sum(input logic [4:0] long_tlp, input logic [4:0] keep,
                                                input logic tail);
    logic [2:0] sum;
    sum = {2'd0, tail};
    for (int s = 0; s < 5; s++) begin
      sum = sum + {2'd0, long_tlp[s] && keep[s]};
    end
    return sum;
  endfunction

  // ASSERTIONS
  // The checks start once reset has been seen, because a random start state
  // breaks the invariants until then.
  logic checks_on = 1'b0;

  always_ff @(posedge clk) begin
    if (reset) begin
      checks_on <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset && checks_on) begin
      assert (b_count <= 3'(ENTRIES))
        else $error("parser descriptor ring overflow");
      assert (la_ring == (b_count >= 3'd2))
        else $error("lookahead source flag differs from the ring count");
      assert (la_key[0] == (la_ring ? head_following.field0 : beat_dw[0][31:16])
              && la_key[1] == (la_ring ? head_following.field1 : beat_dw[1][31:16]))
        else $error("lookahead route keys differ from the successor's head");
    end
  end

endmodule

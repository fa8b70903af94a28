// Posted-write order tracker: requester slots, runs, fences and head tags.
module tfa_order_tracker
  import tfa_pkg::*;
(
  input  logic                       clk,
  input  logic                       reset,

  // BEAT ENTERING THE PARSER OUTPUT REGISTER
  input  logic                       next_load,
  input  logic [3:0][15:0]           next_requester,
  input  logic [3:0]                 next_posted,
  input  logic [3:0][3:0]            next_same_requester,
  input  logic [3:0][4:0]            next_queue,

  // BEAT IN THE PARSER OUTPUT REGISTER
  input  logic [3:0]                 q_posted,
  input  logic [3:0][15:0]           q_requester,
  input  logic [3:0][3:0]            q_same_requester,
  input  logic [3:0][4:0]            q_queue,

  // PART CONTROL
  input  logic                       target_held,    // the decision stage recomputes the held beat
  input  logic                       target_held_next,
  input  logic                       overlay,        // the held beat's part is assumed to complete
  input  logic                       overlay_next,
  input  logic [3:0]                 target_range,   // starts that may go in the target's part
  input  logic                       hold_load,      // the held beat is replaced by the parser's
  input  logic [3:0]                 start_go,       // starts of the held beat that go now

  // DECISION FOR THE TARGET BEAT
  output logic [3:0]                 target_ok,      // a slot and a run entry are free
  output logic [3:0]                 target_fence,
  output logic [3:0]                 target_block,   // no slot or run entry: close-all

  // DECISION FOR THE HELD BEAT
  output logic [3:0]                 held_fence,
  output logic [3:0][TAG_W-1:0]      held_tag,
  output logic [3:0]                 held_request,   // close the previous run's queue
  output logic [3:0][4:0]            held_request_queue,

  // SENT FRAMES
  input  logic [PORTS-1:0]           sent_valid,
  input  logic [PORTS-1:0][2:0]      sent_queue,
  input  logic [PORTS-1:0][8:0]      sent_tlps,

  output logic [4*REQ_SLOTS-1:0]     ord_head,
  output logic                       status_full
);

  localparam int GQ = PORTS * QUEUES;
  localparam int NS = REQ_SLOTS;

  // ==========================================================================
  // SLOT STATE
  // ==========================================================================

  logic [NS-1:0]     slot_valid;
  logic [15:0]       slot_requester [NS];
  logic [2:0]        slot_count     [NS];   // runs held, 0 to 4
  logic [1:0]        slot_oldest    [NS];   // run FIFO read pointer
  logic [RUN_W-1:0]  slot_run       [NS];   // tag of the next run
  logic [RUN_W-1:0]  slot_run_next  [NS];   // the tag after it
  logic [4:0]        run_queue      [NS][RUNS];
  logic [CNT_W-1:0]  run_end        [NS][RUNS];
  logic [CNT_W-1:0]  admitted_count [GQ];
  logic [CNT_W-1:0]  sent_count     [GQ];

  // ==========================================================================
  // HELD BEAT
  // ==========================================================================

  logic [3:0]             d_posted;
  logic [3:0][15:0]       d_requester;
  logic [3:0][3:0]        d_same_requester;
  logic [3:0][4:0]        d_queue;
  logic [3:0][3:0]        d_same_queue;

  always_ff @(posedge clk) begin
    if (hold_load) begin
      for (int k = 0; k < 4; k++) begin
        for (int j = 0; j < 4; j++) begin
          d_same_queue[k][j] <= q_queue[k] == q_queue[j];
        end
      end
      d_posted <= q_posted;
      d_requester <= q_requester;
      d_same_requester <= q_same_requester;
      d_queue <= q_queue;
    end
  end

  // decision registers of the held beat's part
  logic [3:0]             h_track;         // posted and in range
  logic [3:0][NS-1:0]     h_slot;
  logic [3:0]             h_new;           // takes a free slot
  logic [3:0]             h_opens;
  logic [3:0][RUN_W-1:0]  h_run;           // slot run after it

  // starts of the held part that commit now
  logic [3:0] go;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      go[j] = start_go[j] && h_track[j];
    end
  end

  // ==========================================================================
  // RUN RETIREMENT
  // ==========================================================================

  // Four scanners visit eight slots each. Stage 1 reads the head run's end
  // and queue, stage 2 reads the sent count of that queue, stage 3 compares
  // them and stage 4 retires. The two reads are a cycle apart so that the
  // slot select and the queue select never meet in one cycle. A head run
  // extended while in stage 1, 2 or 3 is compared again on the next visit.
  // A slot that a waiting beat has matched is never freed, because the beat
  // may still extend its only run, but its older runs may retire.
  logic [2:0]               scan_step;
  logic [3:0]               scan_valid;
  logic [3:0][SLOT_W-1:0]   scan_slot;
  logic [3:0][CNT_W-1:0]    scan_end;
  logic [3:0][4:0]          scan_queue;
  logic [3:0]               sent_valid_scan;
  logic [3:0][SLOT_W-1:0]   sent_slot;
  logic [3:0][CNT_W-1:0]    sent_end;
  logic [3:0][CNT_W-1:0]    scan_sent;
  logic [NS-1:0]            retire;         // head run has been sent, slot by slot
  logic [NS-1:0]            pop;
  logic [NS-1:0]            freed;
  logic [NS-1:0]            in_view;
  logic [NS-1:0]            slot_write;
  logic [NS-1:0]            slot_open;
  logic [NS-1:0]            extend_only;    // the slot's only run is extended now

  typedef struct packed {
    logic [NS-1:0]    slot;
    logic [2:0]       count;
    logic [4:0]       newest;
    logic [RUN_W-1:0] run;
  } view_t;

  view_t [3:0] q_view;
  view_t [3:0] d_view;

  always_comb begin
    in_view = '0;
    for (int k = 0; k < 4; k++) begin
      in_view = in_view | q_view[k].slot | d_view[k].slot;
    end
  end

  always_comb begin
    slot_write = '0;
    slot_open = '0;
    for (int i = 0; i < NS; i++) begin
      for (int j = 0; j < 4; j++) begin
        if (go[j] && h_slot[j][i]) begin
          slot_write[i] = 1'b1;
          slot_open[i] = slot_open[i] | h_opens[j];
        end
      end
    end
  end

  always_comb begin
    for (int i = 0; i < NS; i++) begin
      extend_only[i] = slot_write[i] && !slot_open[i] && (slot_count[i] == 3'd1);
    end
  end

  logic [3:0] reached;

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      logic [CNT_W-1:0] distance;
      distance = scan_sent[m] - sent_end[m];
      reached[m] = sent_valid_scan[m] && !distance[CNT_W-1];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      scan_step <= '0;
      scan_valid <= '0;
      sent_valid_scan <= '0;
      retire <= '0;
    end else begin
      scan_step <= scan_step + 3'd1;
      for (int m = 0; m < 4; m++) begin
        logic [SLOT_W-1:0] i;
        i = {scan_step, 2'(m)};
        scan_valid[m] <= slot_valid[i] && !extend_only[i];
        sent_valid_scan[m] <= scan_valid[m] && !extend_only[scan_slot[m]];
      end
      for (int i = 0; i < NS; i++) begin
        retire[i] <= reached[i % 4] && (sent_slot[i % 4] == SLOT_W'(i)) && !extend_only[i];
      end
    end
  end

  // head run of the visited slot
  always_ff @(posedge clk) begin
    for (int m = 0; m < 4; m++) begin
      logic [SLOT_W-1:0] i;
      i = {scan_step, 2'(m)};
      scan_slot[m] <= i;
      scan_end[m] <= run_end[i][slot_oldest[i]];
      scan_queue[m] <= run_queue[i][slot_oldest[i]];
    end
  end

  // sent count of its queue
  always_ff @(posedge clk) begin
    for (int m = 0; m < 4; m++) begin
      sent_slot[m] <= scan_slot[m];
      sent_end[m] <= scan_end[m];
      scan_sent[m] <= sent_count[scan_queue[m]];
    end
  end

  always_comb begin
    for (int i = 0; i < NS; i++) begin
      pop[i] = retire[i] && ((slot_count[i] != 3'd1) || !in_view[i]);
      freed[i] = retire[i] && (slot_count[i] == 3'd1) && !in_view[i];
    end
  end

  // ==========================================================================
  // SLOT VIEWS
  // ==========================================================================

  // Each beat waiting for or in the decision stage keeps, for each start, the
  // slot of its requester with that slot's run count, newest queue and next
  // run, as the table stands after the last edge. Commits are matched by
  // requester, because a requester holds at most one slot.
  // A slot that retires a run or frees is never the one a commit allocates,
  // so retirement is applied to the old view and the commit selects last.
  function automatic view_t view_commit(input view_t view, input logic [3:0] same);
    view_t result;
    result = view;
    if ((view.slot & pop) != '0) begin
      result.count = view.count - 3'd1;
    end
    result.slot = view.slot & ~freed;
    for (int j = 0; j < 4; j++) begin
      if (go[j] && same[j]) begin
        result.slot = h_slot[j];
        result.count = result.count + {2'd0, h_opens[j]};
        result.run = h_run[j];
        result.newest = d_queue[j];
      end
    end
    return result;
  endfunction

  // Each slot as it will stand after the edge, so that the beat entering the
  // parser output register selects committed values after its requester match.
  logic [NS-1:0][2:0]       after_count;
  logic [NS-1:0][4:0]       after_newest;
  logic [NS-1:0][RUN_W-1:0] after_run;

  always_comb begin
    for (int i = 0; i < NS; i++) begin
      logic [4:0] queue;
      queue = '0;
      for (int j = 0; j < 4; j++) begin
        if (go[j] && h_slot[j][i]) begin
          queue = queue | d_queue[j];
        end
      end
      after_count[i] = slot_count[i] + {2'd0, slot_write[i] && slot_open[i]} - {2'd0, pop[i]};
      after_newest[i] = run_queue[i][2'(slot_oldest[i] + 2'(slot_count[i]) - 2'd1)];
      if (slot_write[i] && slot_open[i]) begin
        after_newest[i] = queue;
      end
      after_run[i] = slot_run[i] + RUN_W'(slot_write[i] && slot_open[i]);
    end
  end

  // requester match for the beat entering the parser output register
  logic [3:0][3:0] next_same_held;
  view_t [3:0]     fresh_view;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      fresh_view[k] = '0;
      for (int i = 0; i < NS; i++) begin
        fresh_view[k].slot[i] = slot_valid[i] && !freed[i] && (slot_requester[i] == next_requester[k]);
        for (int j = 0; j < 4; j++) begin
          if (go[j] && h_slot[j][i] && next_same_held[k][j]) begin
            fresh_view[k].slot[i] = 1'b1;
          end
        end
      end
      for (int i = 0; i < NS; i++) begin
        if (fresh_view[k].slot[i]) begin
          fresh_view[k].count = fresh_view[k].count | after_count[i];
          fresh_view[k].newest = fresh_view[k].newest | after_newest[i];
          fresh_view[k].run = fresh_view[k].run | after_run[i];
        end
      end
    end
  end

  // requester equality of the output register's beat with the held beat
  logic [3:0][3:0] q_same_held;
  logic [3:0][3:0] next_same_output;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      for (int j = 0; j < 4; j++) begin
        next_same_held[k][j] = next_requester[k] == d_requester[j];
        next_same_output[k][j] = next_requester[k] == q_requester[j];
      end
    end
  end

  view_t [3:0] q_view_next;
  view_t [3:0] d_view_next;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      if (next_load) begin
        q_view_next[k] = fresh_view[k];
      end else begin
        q_view_next[k] = view_commit(q_view[k], q_same_held[k]);
      end
      if (hold_load) begin
        d_view_next[k] = view_commit(q_view[k], q_same_held[k]);
      end else begin
        d_view_next[k] = view_commit(d_view[k], d_same_requester[k]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (next_load) begin
      q_same_held <= hold_load ? next_same_output : next_same_held;
    end
    q_view <= q_view_next;
    d_view <= d_view_next;
  end

  // ==========================================================================
  // DECISION
  // ==========================================================================

  // The target beat is chosen a cycle ahead, so the decision starts from
  // registers.
  logic [3:0]             t_posted;
  logic [3:0][3:0]        t_same;
  logic [3:0][4:0]        t_queue;
  view_t [3:0]            t_view;

  always_ff @(posedge clk) begin
    if (target_held_next) begin
      t_posted <= d_posted;
      t_same <= d_same_requester;
      t_queue <= d_queue;
      t_view <= d_view_next;
    end else if (next_load) begin
      t_posted <= next_posted;
      t_same <= next_same_requester;
      t_queue <= next_queue;
      t_view <= q_view_next;
    end else begin
      t_posted <= q_posted;
      t_same <= q_same_requester;
      t_queue <= q_queue;
      t_view <= q_view_next;
    end
  end

  // Free slots: the first four of the registered table, less those the held
  // part takes. Ranked by a saturating prefix count. The slots the held part
  // takes are registered with its decision.
  logic [NS-1:0]         taken;
  logic [NS-1:0]         free;
  logic [3:0][NS-1:0]    free_slot;
  logic [3:0]            free_present;
  logic [3:0][RUN_W-1:0] free_run;
  logic [3:0][RUN_W-1:0] free_run_next;

  function automatic logic [3:0] count_join(input logic [3:0] low, input logic [3:0] high);
    logic [3:0] sum;
    sum[0] = low[0] | high[0];
    sum[1] = low[1] | high[1] | (low[0] & high[0]);
    sum[2] = low[2] | high[2] | (low[1] & high[0]) | (low[0] & high[1]);
    sum[3] = low[3] | high[3] | (low[2] & high[0]) | (low[1] & high[1]) | (low[0] & high[2]);
    return sum;
  endfunction

  always_comb begin
    for (int i = 0; i < NS; i++) begin
      slot_run_next[i] = slot_run[i] + RUN_W'(1);
    end
  end

  always_comb begin
    logic [NS-1:0][3:0] prefix;
    logic [NS-1:0][3:0] earlier;
    free = ~slot_valid & ~taken;
    for (int i = 0; i < NS; i++) begin
      prefix[i] = {3'd0, free[i]};
    end
    for (int level = 0; level < SLOT_W; level++) begin
      for (int i = 0; i < NS; i++) begin
        if ((i >> level) % 2 == 1) begin
          prefix[i] = count_join(prefix[((i >> level) << level) - 1], prefix[i]);
        end
      end
    end
    earlier[0] = '0;
    for (int i = 1; i < NS; i++) begin
      earlier[i] = prefix[i-1];
    end
    for (int i = 0; i < NS; i++) begin
      free_slot[0][i] = free[i] && !earlier[i][0];
      free_slot[1][i] = free[i] && earlier[i][0] && !earlier[i][1];
      free_slot[2][i] = free[i] && earlier[i][1] && !earlier[i][2];
      free_slot[3][i] = free[i] && earlier[i][2] && !earlier[i][3];
    end
    free_present = prefix[NS-1];
    for (int n = 0; n < 4; n++) begin
      free_run[n] = '0;
      free_run_next[n] = '0;
      for (int i = 0; i < NS; i++) begin
        free_run[n] = free_run[n] | (slot_run[i] & {RUN_W{free_slot[n][i]}});
        free_run_next[n] = free_run_next[n] | (slot_run_next[i] & {RUN_W{free_slot[n][i]}});
      end
    end
  end

  // A part takes one posted write of each requester. A later one waits for the
  // next part, which sees the first in the table, and raises no close-all.
  logic [3:0]             track;
  logic [3:0]             repeated;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      track[k] = target_range[k] && t_posted[k];
      repeated[k] = 1'b0;
      for (int j = 0; j < k; j++) begin
        if (track[j] && t_same[k][j]) begin
          repeated[k] = 1'b1;
        end
      end
    end
  end

  // the requester's slot, with the held part's updates
  logic [3:0][3:0]        merge;
  logic [3:0]             merged;
  logic [3:0]             found;
  logic [3:0]             start_new;
  logic [3:0][1:0]        rank;
  logic [3:0][NS-1:0]     start_slot;
  logic [3:0][2:0]        start_count;
  logic [3:0][4:0]        start_newest;
  logic [3:0][RUN_W-1:0]  start_run;
  logic [3:0][RUN_W-1:0]  start_run_next;  // the run after it, chosen beside it
  logic [3:0]             no_slot;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      for (int j = 0; j < 4; j++) begin
        merge[k][j] = overlay && h_track[j] && q_same_held[k][j];
      end
      merged[k] = |merge[k];
      found[k] = merged[k] || (t_view[k].count != 3'd0);
      start_new[k] = track[k] && !repeated[k] && !found[k];
    end
    rank[0] = 2'd0;
    rank[1] = {1'b0, start_new[0]};
    rank[2] = {1'b0, start_new[0]} + {1'b0, start_new[1]};
    rank[3] = {1'b0, start_new[0]} + {1'b0, start_new[1]} + {1'b0, start_new[2]};
    for (int k = 0; k < 4; k++) begin
      start_slot[k] = t_view[k].slot;
      start_count[k] = t_view[k].count;
      start_newest[k] = t_view[k].newest;
      start_run[k] = t_view[k].run;
      start_run_next[k] = t_view[k].run + RUN_W'(1);
      for (int j = 0; j < 4; j++) begin
        if (merge[k][j]) begin
          start_slot[k] = h_slot[j];
          start_count[k] = t_view[k].count + {2'd0, h_opens[j]};
          start_newest[k] = d_queue[j];
          start_run[k] = h_run[j];
          start_run_next[k] = h_run[j] + RUN_W'(1);
        end
      end
      if (!found[k]) begin
        start_slot[k] = free_slot[rank[k]];
        start_count[k] = '0;
        start_newest[k] = '0;
        start_run[k] = free_run[rank[k]];
        start_run_next[k] = free_run_next[rank[k]];
      end
      no_slot[k] = start_new[k] && !free_present[rank[k]];
    end
  end

  // runs
  logic [3:0]             opens;
  logic [3:0]             full;
  logic [3:0][SLOT_W-1:0] start_index;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      opens[k] = (start_count[k] == 3'd0) || (start_newest[k] != t_queue[k]);
      full[k] = opens[k] && (start_count[k] == 3'd4);
      target_fence[k] = track[k] && opens[k] && (start_count[k] != 3'd0);
      target_block[k] = track[k] && !repeated[k] && (full[k] || no_slot[k]);
      target_ok[k] = !(track[k] && (repeated[k] || full[k] || no_slot[k]));
      start_index[k] = '0;
      for (int i = 0; i < NS; i++) begin
        start_index[k] = start_index[k] | (SLOT_W'(i) & {SLOT_W{start_slot[k][i]}});
      end
    end
  end

  logic [NS-1:0] taken_next;

  always_comb begin
    taken_next = '0;
    for (int k = 0; k < 4; k++) begin
      if (overlay_next && start_new[k]) begin
        taken_next = taken_next | start_slot[k];
      end
    end
  end

  always_ff @(posedge clk) begin
    h_track <= track & ~repeated;
    h_new <= start_new;
    taken <= taken_next;
    h_opens <= opens;
    h_slot <= start_slot;
    held_fence <= target_fence;
    held_request <= target_fence;
    for (int k = 0; k < 4; k++) begin
      h_run[k] <= opens[k] ? start_run_next[k] : start_run[k];
      held_tag[k] <= {start_index[k], start_run[k]};
      held_request_queue[k] <= start_newest[k];
    end
  end

  // ==========================================================================
  // TABLE UPDATE
  // ==========================================================================

  // End counts follow the admitted counts as they will stand at the commit,
  // which hold every earlier part. They are read when the beat enters the held
  // register and advanced by the commits that reach the same queue after that.
  // With more lanes a part can hold several starts of one queue, so each
  // advances by all of them, and a start that goes adds those ahead of it in
  // the part.
  logic [3:0][CNT_W-1:0] end_count;
  logic [3:0][CNT_W-1:0] q_end_count;
  logic [3:0][2:0]       going_ahead;     // starts of its queue ahead of it that go with it

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      logic [2:0] hits;
      hits = '0;
      for (int j = 0; j < 4; j++) begin
        if (LANES == 1) begin
          hits = hits | {2'd0, start_go[j] && (d_queue[j] == q_queue[k])};
        end else begin
          hits = hits + {2'd0, start_go[j] && (d_queue[j] == q_queue[k])};
        end
      end
      q_end_count[k] = admitted_count[q_queue[k]] + CNT_W'(1) + CNT_W'(hits);
    end
  end

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      going_ahead[k] = '0;
      for (int j = 0; j < k; j++) begin
        if (LANES > 1) begin
          going_ahead[k] = going_ahead[k] + {2'd0, start_go[j] && d_same_queue[k][j]};
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      logic [2:0] hits;
      hits = '0;
      for (int j = 0; j < 4; j++) begin
        if (LANES == 1) begin
          hits = hits | {2'd0, start_go[j] && d_same_queue[k][j]};
        end else begin
          hits = hits + {2'd0, start_go[j] && d_same_queue[k][j]};
        end
      end
      if (hold_load) begin
        end_count[k] <= q_end_count[k];
      end else if (hits != 3'd0) begin
        end_count[k] <= end_count[k] + ((LANES == 1) ? CNT_W'(1) : CNT_W'(hits));
      end
    end
  end

  // each slot takes at most one start of a part
  always_ff @(posedge clk) begin
    if (reset) begin
      slot_valid <= '0;
      for (int i = 0; i < NS; i++) begin
        slot_requester[i] <= '0;
        slot_count[i] <= '0;
        slot_oldest[i] <= '0;
        slot_run[i] <= '0;
        for (int r = 0; r < RUNS; r++) begin
          run_queue[i][r] <= '0;
          run_end[i][r] <= '0;
        end
      end
    end else begin
      for (int i = 0; i < NS; i++) begin
        logic             write;
        logic             fresh;
        logic             open_run;
        logic [15:0]      requester;
        logic [4:0]       queue;
        logic [CNT_W-1:0] end_value;
        logic [1:0]       entry;
        write = 1'b0;
        fresh = 1'b0;
        open_run = 1'b0;
        requester = '0;
        queue = '0;
        end_value = '0;
        for (int j = 0; j < 4; j++) begin
          if (go[j] && h_slot[j][i]) begin
            write = 1'b1;
            fresh = fresh | h_new[j];
            open_run = open_run | h_opens[j];
            requester = requester | d_requester[j];
            queue = queue | d_queue[j];
            end_value = end_value | (end_count[j] + CNT_W'(going_ahead[j]));
          end
        end
        entry = slot_oldest[i] + 2'(slot_count[i]) - (open_run ? 2'd0 : 2'd1);
        if (write && fresh) begin
          slot_valid[i] <= 1'b1;
          slot_requester[i] <= requester;
        end
        for (int r = 0; r < RUNS; r++) begin
          if (write && (entry == 2'(r))) begin
            run_end[i][r] <= end_value;
            if (open_run) begin
              run_queue[i][r] <= queue;
            end
          end
        end
        if (pop[i]) begin
          slot_oldest[i] <= slot_oldest[i] + 2'd1;
        end
        if (freed[i]) begin
          slot_valid[i] <= 1'b0;
        end
        slot_count[i] <= slot_count[i] + {2'd0, write && open_run} - {2'd0, pop[i]};
        slot_run[i] <= slot_run[i] + RUN_W'(write && open_run);
      end
    end
  end

  // QUEUE TLP COUNTS
  logic [PORTS-1:0]        sent_valid_q;
  logic [PORTS-1:0][2:0]   sent_queue_q;
  logic [PORTS-1:0][8:0]   sent_tlps_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      sent_valid_q <= '0;
    end else begin
      sent_valid_q <= sent_valid;
    end
    sent_queue_q <= sent_queue;
    sent_tlps_q <= sent_tlps;
  end

  // Admitted counts include every start that goes, posted or not, and with
  // more lanes every start of the queue in the part.
  logic [3:0] start_commit;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      start_commit[j] = start_go[j];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int q = 0; q < GQ; q++) begin
        admitted_count[q] <= '0;
        sent_count[q] <= '0;
      end
    end else begin
      for (int q = 0; q < GQ; q++) begin
        logic [2:0] hits;
        hits = '0;
        for (int j = 0; j < 4; j++) begin
          if (LANES == 1) begin
            hits = hits | {2'd0, start_commit[j] && (d_queue[j] == 5'(q))};
          end else begin
            hits = hits + {2'd0, start_commit[j] && (d_queue[j] == 5'(q))};
          end
        end
        if (hits != 3'd0) begin
          admitted_count[q] <= admitted_count[q] + ((LANES == 1) ? CNT_W'(1) : CNT_W'(hits));
        end
        if (sent_valid_q[q / QUEUES] && (sent_queue_q[q / QUEUES] == 3'(q % QUEUES))) begin
          sent_count[q] <= sent_count[q] + CNT_W'(sent_tlps_q[q / QUEUES]);
        end
      end
    end
  end

  // HEAD TAGS AND STATUS
  always_ff @(posedge clk) begin
    if (reset) begin
      ord_head <= '0;
      status_full <= 1'b0;
    end else begin
      for (int i = 0; i < NS; i++) begin
        ord_head[4*i +: 4] <= slot_run[i] - RUN_W'(slot_count[i]);
      end
      status_full <= &slot_valid;
    end
  end

  // ASSERTIONS
  // head run not yet sent, from the table as it stands
  function automatic logic distance_now(input int i);
    logic [CNT_W-1:0] distance;
    distance = sent_count[run_queue[i][slot_oldest[i]]] - run_end[i][slot_oldest[i]];
    return distance[CNT_W-1];
  endfunction

  // The checks start once reset has been seen, because a random start state
  // breaks the invariants until then.
  logic checks_on = 1'b0;

  always_ff @(posedge clk) begin
    if (reset) begin
      checks_on <= 1'b1;
    end
  end

  logic settled;

  always_ff @(posedge clk) begin
    if (reset) begin
      settled <= 1'b0;
    end else begin
      settled <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset && settled && checks_on) begin
      assert (taken == (((overlay && h_new[0]) ? h_slot[0] : '0) | ((overlay && h_new[1]) ? h_slot[1] : '0)
                        | ((overlay && h_new[2]) ? h_slot[2] : '0) | ((overlay && h_new[3]) ? h_slot[3] : '0)))
        else $error("slots taken by the held part differ from its decision");
      assert (t_view == (target_held ? d_view : q_view))
        else $error("tracker target view differs from the stage it comes from");
      assert (t_posted == (target_held ? d_posted : q_posted) && t_queue == (target_held ? d_queue : q_queue)
              && t_same == (target_held ? d_same_requester : q_same_requester))
        else $error("tracker target fields differ from the stage they come from");
      for (int j = 0; j < 4; j++) begin
        assert (!start_go[j] || (end_count[j] == admitted_count[d_queue[j]] + CNT_W'(1)))
          else $error("end count of start %0d differs from the admitted count of its queue", j);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset && checks_on) begin
      for (int i = 0; i < NS; i++) begin
        assert (slot_count[i] <= 3'd4)
          else $error("tracker slot %0d holds more than four runs", i);
        assert (!(slot_valid[i] && slot_count[i] == 3'd0))
          else $error("tracker slot %0d valid without a run", i);
        assert (!(freed[i] && (go & {h_slot[3][i], h_slot[2][i], h_slot[1][i], h_slot[0][i]}) != '0))
          else $error("tracker slot %0d freed while a part writes it", i);
        assert (!retire[i] || !distance_now(i))
          else $error("tracker slot %0d retires a head run whose queue has not sent its end", i);
      end
    end
  end

endmodule

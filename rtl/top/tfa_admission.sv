// Admission: queue space, frame FIFO and staging credit, frame closes and beat parts.
module tfa_admission
  import tfa_pkg::LANES, tfa_pkg::PORTS, tfa_pkg::QUEUES, tfa_pkg::TAG_W;
(
  input  logic                          clk,
  input  logic                          reset,

  // PARSER OUTPUT REGISTER
  output logic                          q_take,
  input  logic                          q_valid,
  input  logic [2:0]                    q_index,
  input  logic [4:0]                    q_seg_valid,
  input  logic [4:0][4:0]               q_seg_first,
  input  logic [4:0][4:0]               q_seg_last,
  input  logic [4:0]                    q_seg_end,
  input  logic                          q_cont_trunc,
  input  logic [8:0]                    q_cont_return,
  input  logic [4:0][4:0]               q_seg_queue,
  input  logic [4:0][31:0]              q_seg_select,
  input  logic [3:0][8:0]               q_seg_length,
  input  logic                          next_load,      // the parser's next beat enters its output register
  input  logic [4:0]                    next_seg_valid,
  input  logic [4:0][4:0]               next_seg_first,
  input  logic [4:0][4:0]               next_seg_last,
  input  logic [4:0]                    next_seg_end,
  input  logic                          next_cont_trunc,
  input  logic [8:0]                    next_cont_return,
  input  logic [4:0][4:0]               next_seg_queue,
  input  logic [4:0][31:0]              next_seg_select,
  input  logic [3:0][8:0]               next_seg_length,

  // TRACKER
  output logic                          target_held,
  output logic                          target_held_next,
  output logic                          overlay,
  output logic                          overlay_next,
  output logic [3:0]                    target_range,
  output logic                          hold_load,
  output logic [3:0]                    start_go,
  input  logic [3:0]                    target_ok,
  input  logic [3:0]                    target_fence,
  input  logic [3:0]                    target_block,
  input  logic [3:0]                    held_fence,
  input  logic [3:0][TAG_W-1:0]         held_tag,
  input  logic [3:0]                    held_request,
  input  logic [3:0][4:0]               held_request_queue,

  // CONFIGURATION
  input  logic [PORTS-1:0][9:0]         frame_limit,

  // PARTITION REPORTS
  input  logic [PORTS-1:0]              adm_row_valid,
  input  logic [PORTS-1:0][2:0]         adm_row_queue,
  input  logic [PORTS-1:0][3:0]         adm_stage_free,
  input  logic [PORTS-1:0][15:0]        adm_fifo_free,
  input  logic [PORTS-1:0]              adm_dl_valid,
  input  logic [PORTS-1:0][2:0]         adm_dl_queue,
  input  logic [PORTS-1:0][9:0]         adm_dl_dw,

  // INGRESS RING
  output logic                          release_beat,
  output logic [7:0][2:0]               read_index,     // one copy for each 128-bit slice of the ring

  // PARTS TO THE DISTRIBUTION STAGES (slot 0 continuation, slots 1 to LANES the starts)
  output logic [PORTS-1:0]              part_valid,
  output logic [PORTS-1:0][LANES:0]     part_seg_valid,
  output logic [PORTS-1:0][LANES:0][4:0] part_seg_first,
  output logic [PORTS-1:0][LANES:0][4:0] part_seg_last,
  output logic [PORTS-1:0][LANES:0][2:0] part_seg_queue,
  output logic [PORTS-1:0][LANES:0]     part_seg_end,
  output logic [PORTS-1:0][LANES:0]     part_seg_close,
  output logic [PORTS-1:0][LANES:0]     part_seg_fence,
  output logic [PORTS-1:0][LANES:0][TAG_W-1:0] part_seg_tag,
  output logic [PORTS-1:0][LANES:0]     part_seg_trunc,
  output logic [PORTS-1:0][7:0]         part_close,

  output logic [2:0]                    event_admitted,
  output logic                          status_closing,
  output logic                          status_blocked
);

  localparam int GQ = PORTS * QUEUES;
  localparam int TAKEN_W = (LANES == 1) ? 10 : 11;  // DWs a part takes on one queue

  // ==========================================================================
  // QUEUE AND PORT STATE
  // ==========================================================================

  logic [10:0]             space      [GQ];   // DWs that may still be admitted
  logic [1:0]              fifo_used  [GQ];   // admission-charged frame FIFO entries
  logic [9:0]              open_dw    [GQ];   // DWs of the open frame
  logic [9:0]              top        [GQ];   // wr_pos + pending, modulo 1024
  logic [4:0]              fill       [GQ];   // write pointer within its row
  logic [GQ-1:0]           busy;              // a TLP is still arriving
  logic [GQ-1:0]           pending;           // tracker or close-all close waiting
  logic [3:0]              stage_free [PORTS];

  // registered reports
  logic [GQ-1:0]           row_return;
  logic [GQ-1:0][1:0]      fifo_return;
  logic [PORTS-1:0][3:0]   stage_return;
  logic [PORTS-1:0]        dl_valid;
  logic [PORTS-1:0][2:0]   dl_queue;
  logic [PORTS-1:0][9:0]   dl_end;
  logic [GQ-1:0]           dl_report;         // registered once, reaches the figures next cycle
  logic [PORTS-1:0]        apply_valid;
  logic [PORTS-1:0][2:0]   apply_queue;
  logic [PORTS-1:0][9:0]   apply_end;
  logic [GQ-1:0]           dl_hit;            // reaches the figures now

  always_ff @(posedge clk) begin
    if (reset) begin
      row_return <= '0;
      fifo_return <= '0;
      stage_return <= '0;
      dl_valid <= '0;
    end else begin
      for (int q = 0; q < GQ; q++) begin
        row_return[q] <= adm_row_valid[q / QUEUES] && (adm_row_queue[q / QUEUES] == 3'(q % QUEUES));
        fifo_return[q] <= adm_fifo_free[q / QUEUES][2*(q % QUEUES) +: 2];
      end
      stage_return <= adm_stage_free;
      dl_valid <= adm_dl_valid;
    end
    dl_queue <= adm_dl_queue;
    dl_end <= adm_dl_dw;
  end

  // Deadline reports pass a second register before they reach the queue
  // figures. The part in the go stage then learns of every report that
  // crosses it from flops a cycle ahead, and the long wires from the
  // partitions end at a register.
  always_ff @(posedge clk) begin
    if (reset) begin
      apply_valid <= '0;
    end else begin
      apply_valid <= dl_valid;
    end
    apply_queue <= dl_queue;
    apply_end <= dl_end;
  end

  always_comb begin
    for (int q = 0; q < GQ; q++) begin
      dl_report[q] = dl_valid[q / QUEUES] && (dl_queue[q / QUEUES] == 3'(q % QUEUES));
      dl_hit[q] = apply_valid[q / QUEUES] && (apply_queue[q / QUEUES] == 3'(q % QUEUES));
    end
  end

  // ==========================================================================
  // HELD BEAT
  // ==========================================================================

  // The decision stage holds one beat. Its part was decided a cycle earlier,
  // so it goes now unless a report crossed it. A beat that keeps segments back
  // waits a cycle while the decision is made again on the updated state.
  logic                    d_valid;
  logic                    bubble;
  logic                    bubble_next;     // the held beat is decided again next cycle
  logic [4:0]              go;
  logic [7:0][2:0]         d_index;         // ring entry of the held beat, one copy a slice
  logic [4:0]              d_remain;
  logic [4:0][4:0]         d_first;
  logic [4:0][4:0]         d_last;
  logic [4:0]              d_end;
  logic                    d_trunc;
  logic [8:0]              d_return;
  logic [4:0][4:0]         d_queue;
  logic [3:0][8:0]         d_length;
  logic                    evaluate;
  logic                    evaluate_next;

  assign evaluate = d_valid && !bubble;
  assign target_held = bubble;
  assign target_held_next = bubble_next;
  assign overlay_next = evaluate_next;

  // ==========================================================================
  // DECISION FOR THE TARGET BEAT
  // ==========================================================================

  logic [4:0]              t_remain;
  logic [4:0][4:0]         t_first;
  logic [4:0][4:0]         t_last;
  logic [4:0]              t_end;
  logic                    t_trunc;
  logic [8:0]              t_return;
  logic [4:0][4:0]         t_queue;
  logic [3:0][8:0]         t_length;
  logic [4:0][PORTS-1:0]   t_port;          // port of each segment, one-hot
  logic [4:0][4:0]         t_same_port;
  logic [4:0][4:0]         t_same_queue;

  // The target is chosen a cycle ahead, so the bubble flop steers no decision
  // logic.
  logic [4:0] t_remain_next;

  always_comb begin
    if (bubble_next) begin
      t_remain_next = d_remain & ~go;
    end else if (next_load) begin
      t_remain_next = next_seg_valid;
    end else if (q_valid && !hold_load) begin
      t_remain_next = q_seg_valid;
    end else begin
      t_remain_next = '0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      t_remain <= '0;
    end else begin
      t_remain <= t_remain_next;
    end
  end

  always_ff @(posedge clk) begin
    if (bubble_next) begin
      t_first <= d_first;
      t_last <= d_last;
      t_end <= d_end;
      t_trunc <= d_trunc;
      t_return <= d_return;
      t_queue <= d_queue;
      t_length <= d_length;
    end else if (next_load) begin
      t_first <= next_seg_first;
      t_last <= next_seg_last;
      t_end <= next_seg_end;
      t_trunc <= next_cont_trunc;
      t_return <= next_cont_return;
      t_queue <= next_seg_queue;
      t_length <= next_seg_length;
    end else begin
      t_first <= q_seg_first;
      t_last <= q_seg_last;
      t_end <= q_seg_end;
      t_trunc <= q_cont_trunc;
      t_return <= q_cont_return;
      t_queue <= q_seg_queue;
      t_length <= q_seg_length;
    end
  end

  // queue and port matches within the target, made with it
  logic [4:0][4:0] t_queue_next;

  always_comb begin
    if (bubble_next) begin
      t_queue_next = d_queue;
    end else if (next_load) begin
      t_queue_next = next_seg_queue;
    end else begin
      t_queue_next = q_seg_queue;
    end
  end

  // The DW counts of the target's own segments are made with it, so the fill
  // sums of the decision have one late operand.
  logic [4:0][4:0] t_first_next;
  logic [4:0][4:0] t_last_next;
  logic [3:0][5:0] t_width;         // DWs of each start
  logic [5:0]      t_cont_step;     // continuation's last DW plus one
  logic [3:0][6:0] t_cont_width;    // that plus each start's DWs
  logic [3:0][8:0] t_length_next;
  logic [3:0][10:0] t_limit_room;   // frame limit of its port less each start's length

  always_comb begin
    if (bubble_next) begin
      t_first_next = d_first;
      t_last_next = d_last;
      t_length_next = d_length;
    end else if (next_load) begin
      t_first_next = next_seg_first;
      t_last_next = next_seg_last;
      t_length_next = next_seg_length;
    end else begin
      t_first_next = q_seg_first;
      t_last_next = q_seg_last;
      t_length_next = q_seg_length;
    end
  end

  // The limit is sampled a cycle before the decision, which the register's
  // next-frame rule allows.
  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      t_limit_room[k] <= {1'b0, frame_limit[t_queue_next[k+1][4:3]]} - {2'd0, t_length_next[k]};
    end
  end

  always_ff @(posedge clk) begin
    logic [5:0] width;
    t_cont_step <= {1'b0, t_last_next[0]} + 6'd1;
    for (int k = 0; k < 4; k++) begin
      width = {1'b0, t_last_next[k+1]} - {1'b0, t_first_next[k+1]} + 6'd1;
      t_width[k] <= width;
      t_cont_width[k] <= {2'd0, t_last_next[0]} + 7'd1 + {1'b0, width};
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 5; s++) begin
      for (int p = 0; p < PORTS; p++) begin
        t_port[s][p] <= t_queue_next[s][4:3] == 2'(p);
      end
      for (int j = 0; j < 5; j++) begin
        t_same_port[s][j] <= t_queue_next[s][4:3] == t_queue_next[j][4:3];
        t_same_queue[s][j] <= t_queue_next[s] == t_queue_next[j];
      end
    end
  end

  function automatic logic [3:0] room_at(input logic [PORTS-1:0][3:0] room, input logic [PORTS-1:0] port);
    logic [3:0] value;
    value = '0;
    for (int p = 0; p < PORTS; p++) begin
      value = value | (room[p] & {4{port[p]}});
    end
    return value;
  endfunction

  // A port takes LANES starts a part, whatever their queues, so the part can
  // reach only to the first start of a port that already has LANES earlier ones.
  logic [4:0] t_range;
  logic [4:0] t_last_queue;

  always_comb begin
    logic       stop;
    logic [2:0] ahead;
    stop = 1'b0;
    t_range[0] = t_remain[0];
    for (int k = 0; k < 4; k++) begin
      ahead = '0;
      for (int j = 0; j < k; j++) begin
        if (LANES == 1) begin
          if (t_remain[j+1] && t_remain[k+1] && t_same_port[j+1][k+1]) begin
            stop = 1'b1;
          end
        end else begin
          if (t_remain[j+1] && t_same_port[j+1][k+1]) begin
            ahead = ahead + 3'd1;
          end
        end
      end
      if ((LANES > 1) && t_remain[k+1] && (int'(ahead) >= LANES)) begin
        stop = 1'b1;
      end
      t_range[k+1] = t_remain[k+1] && !stop;
    end
    target_range = t_range[4:1];
  end

  // held part's results, used when it completes this cycle
  logic [4:0]              h_range;
  logic [4:0]              h_last_queue;    // last in range on its queue
  logic [4:0][9:0]         h_open;
  logic [4:0][9:0]         h_top;
  logic [4:0][4:0]         h_fill;
  logic [4:0]              h_busy;
  logic [4:0][TAKEN_W-1:0] h_space;         // space the part takes on its queue up to it
  logic [4:0][1:0]         h_fifo;          // FIFO entries the part takes on its queue up to it
  logic [4:0][1:0]         h_stage;         // staging places it takes
  logic [4:0]              h_row;           // it completes a row
  logic [3:0]              h_close;
  logic [3:0]              h_closed;        // it or an earlier start on its queue closes
  logic [PORTS-1:0][2:0]   h_stage_total;

  logic [4:0][GQ-1:0] d_select;
  logic [4:0]         request_hit;    // a held start's close request names the queue

  always_comb begin
    for (int s = 0; s < 5; s++) begin
      request_hit[s] = 1'b0;
      for (int k = 0; k < 4; k++) begin
        if (h_range[k+1] && held_request[k] && (held_request_queue[k] == q_seg_queue[s])) begin
          request_hit[s] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (hold_load) begin
      d_select <= q_seg_select;
    end
  end

  // in_close this cycle, from registered state only
  logic [GQ-1:0]           close_now;
  logic [PORTS-1:0]        close_port;

  // state of each target segment's queue before the part
  logic [4:0][9:0]         base_open;
  logic [4:0][9:0]         base_top;
  logic [4:0][4:0]         base_fill;
  logic [4:0][10:0]        base_space;
  logic [4:0][TAKEN_W-1:0] base_taken;
  logic [4:0][1:0]         base_fifo;
  logic [4:0]              base_pending;

  // state after the edge, queue by queue
  logic [10:0]             space_next   [GQ];
  logic [1:0]              fifo_next    [GQ];
  logic [9:0]              open_next    [GQ];
  logic [9:0]              top_next     [GQ];
  logic [4:0]              fill_next    [GQ];
  logic [GQ-1:0]           busy_next;
  logic [GQ-1:0]           pending_next;

  // queue lookup
  function automatic logic [38:0] queue_state(input logic [GQ-1:0] select);
    logic [9:0]  open_value;
    logic [9:0]  top_value;
    logic [4:0]  fill_value;
    logic [10:0] space_value;
    logic [1:0]  fifo_value;
    logic        pending_value;
    open_value = '0;
    top_value = '0;
    fill_value = '0;
    space_value = '0;
    fifo_value = '0;
    pending_value = 1'b0;
    for (int q = 0; q < GQ; q++) begin
      open_value = open_value | (open_next[q] & {10{select[q]}});
      top_value = top_value | (top_next[q] & {10{select[q]}});
      fill_value = fill_value | (fill_next[q] & {5{select[q]}});
      space_value = space_value | (space_next[q] & {11{select[q]}});
      fifo_value = fifo_value | (fifo_next[q] & {2{select[q]}});
      pending_value = pending_value | (pending_next[q] & select[q]);
    end
    return {open_value, top_value, fill_value, space_value, fifo_value, pending_value};
  endfunction

  // The lookup is made a cycle ahead, on the state after the edge and for the
  // beat that will be the target then, so the decision starts from registers.
  logic [4:0][GQ-1:0]      lookup_select;
  logic [4:0][38:0]        lookup;

  always_comb begin
    for (int s = 0; s < 5; s++) begin
      if (bubble_next) begin
        lookup_select[s] = d_select[s];
      end else if (next_load) begin
        lookup_select[s] = next_seg_select[s];
      end else begin
        lookup_select[s] = q_seg_select[s];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 5; s++) begin
      lookup[s] <= queue_state(lookup_select[s]);
    end
  end

  // The overlay applies only when the target is the parser's beat. Its
  // matches against the held part are also made a cycle ahead, from the
  // queues both beats will hold.
  logic [4:0][4:0] held_queue_next;
  logic [4:0][4:0] target_queue_next;
  logic [4:0][4:0] overlay_hit;

  // The overlay flag is a copy of evaluate from its own flop, so the held
  // beat's valid and bubble flops do not drive the decision.
  always_ff @(posedge clk) begin
    if (reset) begin
      overlay <= 1'b0;
    end else begin
      overlay <= evaluate_next;
    end
  end

  always_comb begin
    evaluate_next = hold_load || (d_valid && bubble);
    held_queue_next = hold_load ? q_seg_queue : d_queue;
    target_queue_next = next_load ? next_seg_queue : q_seg_queue;
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 5; s++) begin
      for (int j = 0; j < 5; j++) begin
        overlay_hit[s][j] <= evaluate_next && t_range[j] && t_last_queue[j]
                             && (held_queue_next[j] == target_queue_next[s]);
      end
    end
  end

  always_comb begin
    for (int s = 0; s < 5; s++) begin
      {base_open[s], base_top[s], base_fill[s], base_space[s], base_fifo[s], base_pending[s]} = lookup[s];
      base_taken[s] = '0;
      for (int j = 0; j < 5; j++) begin
        if (overlay_hit[s][j]) begin
          base_open[s] = h_open[j];
          base_top[s] = h_top[j];
          base_fill[s] = h_fill[j];
          base_taken[s] = h_space[j];
          base_fifo[s] = base_fifo[s] + h_fifo[j];
          if ((j != 0) && h_closed[j-1]) begin
            base_pending[s] = 1'b0;
          end
        end
      end
      if (overlay && request_hit[s]) begin
        base_pending[s] = 1'b1;
      end
    end
  end

  // staging places left to the target's part
  logic [PORTS-1:0][3:0]   stage_room;

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      logic [4:0] room;
      room = {1'b0, stage_free[p]};
      if (overlay) begin
        room = room - {2'd0, h_stage_total[p]};
      end
      if (close_port[p]) begin
        room = room - 5'd1;
      end
      stage_room[p] = room[4] ? 4'd0 : room[3:0];
    end
  end

  // continuation
  logic              c_in;
  logic [5:0]        c_fill_sum;
  logic              c_row;
  logic              c_trunc;
  logic [1:0]        c_stage;
  logic              c_fit;
  logic [9:0]        c_open;
  logic [9:0]        c_top;
  logic              c_busy;
  logic [1:0]        c_fifo;

  always_comb begin
    c_in = t_range[0];
    c_fill_sum = {1'b0, base_fill[0]} + t_cont_step;
    c_row = c_fill_sum[5];
    c_trunc = t_trunc && t_end[0];
    c_stage = {1'b0, c_row} + {1'b0, c_trunc};
    c_fit = (!c_trunc || (base_fifo[0] != 2'd3)) && ({2'd0, c_stage} <= room_at(stage_room, t_port[0]));
    c_open = c_trunc ? 10'd0 : base_open[0];
    c_top = c_trunc ? base_top[0] - {1'b0, t_return} : base_top[0];
    c_busy = !t_end[0];
    c_fifo = base_fifo[0] + {1'b0, c_trunc};
  end

  // QUEUE RUNS
  // With more lanes a part can hold several starts of one queue. Every sum
  // that a start needs of the earlier starts of its queue is made a cycle
  // ahead with the target, once for each earlier start that may close last,
  // so that the decision only selects among them with the close bits. A
  // start and the continuation are members of a run only when both they and
  // the target hold a routed start, so the queue field of a slot without one
  // (an unrouted TLP) never counts. The part's range is left out, because
  // the earlier starts of a queue are in range whenever the later one is.
  logic [3:0][3:0]              run_member;     // earlier start j of the target on the queue of start k
  logic [3:0][TAKEN_W-1:0]      taken_before;   // lengths of the earlier starts of its queue
  logic [3:0][TAKEN_W-1:0]      taken_through;  // and its own
  logic [3:0][11:0]             room_before;    // limit room less taken_before
  logic [3:0][4:0]              width_before;   // DWs written ahead of it on its queue, modulo a row
  logic [3:0][6:0]              width_through;  // and its own
  logic [3:0][3:0][TAKEN_W-1:0] run_length;     // lengths from start j up to it, when j closed last
  logic [3:0][3:0]              run_over;
  logic [3:0][3:0]              run_nonempty;
  logic [3:0][3:0][9:0]         run_open;       // open DWs after it when it does not close
  logic [3:0][3:0]              first_nonempty; // its frame is open when start j is the first of its queue to close
  logic [3:0][3:0]              first_plain;    // and it closes without a fence

  if (LANES > 1) begin : g_runs
    // The sums are made for every beat that can be the next target, the
    // parser's two beats and the held beat going on, and the choice of the
    // target selects after. A held beat that goes on loses the segments that
    // go now, which are the first of it, so its sums are made over its
    // segments before the go and the go only selects the first start of
    // each queue that is left.
    logic [2:0][4:0]      run_valid;
    logic [2:0][4:0]      run_gone;
    logic [2:0][4:0][4:0] run_queue;
    logic [2:0][4:0][4:0] run_first;
    logic [2:0][4:0][4:0] run_last;
    logic [2:0][3:0][8:0] run_size;
    logic [1:0]           run_source;

    always_comb begin
      run_valid = {d_remain, next_seg_valid, q_seg_valid};
      run_gone = {go, 5'd0, 5'd0};
      run_queue = {d_queue, next_seg_queue, q_seg_queue};
      run_first = {d_first, next_seg_first, q_seg_first};
      run_last = {d_last, next_seg_last, q_seg_last};
      run_size = {d_length, next_seg_length, q_seg_length};
      run_source = bubble_next ? 2'd2 : (next_load ? 2'd1 : 2'd0);
    end

    always_ff @(posedge clk) begin
      for (int b = 0; b < 3; b++) begin
        for (int k = 0; k < 4; k++) begin
          logic [3:0]              member;
          logic                    cont_member;
          logic [4:0]              cont_width;
          logic [5:0]              width_own;
          logic [10:0]             room;
          logic [3:0][TAKEN_W-1:0] run;
          logic [3:0][4:0]         width;
          logic [3:0][11:0]        room_left;
          logic [3:0][4:0]         ahead;
          logic [TAKEN_W-1:0]      taken;
          logic [11:0]             room_taken;
          logic [4:0]              ahead_taken;

          // earlier starts of its queue, and the continuation
          cont_member = run_valid[b][0] && !run_gone[b][0] && run_valid[b][k+1] && (run_queue[b][0] == run_queue[b][k+1]);
          cont_width = cont_member ? run_last[b][0] + 5'd1 : 5'd0;
          for (int j = 0; j < 4; j++) begin
            member[j] = (j < k) && run_valid[b][j+1] && (run_queue[b][j+1] == run_queue[b][k+1]);
          end
          width_own = {1'b0, run_last[b][k+1]} - {1'b0, run_first[b][k+1]} + 6'd1;
          room = {1'b0, frame_limit[run_queue[b][k+1][4:3]]} - {2'd0, run_size[b][k]};

          // sums from each earlier start on
          for (int j = 0; j < 4; j++) begin
            run[j] = '0;
            width[j] = '0;
            for (int i = j; i < k; i++) begin
              if (member[i]) begin
                run[j] = run[j] + TAKEN_W'(run_size[b][i]);
                width[j] = width[j] + run_last[b][i+1] - run_first[b][i+1] + 5'd1;
              end
            end
            room_left[j] = {room[10], room} - {1'b0, run[j]};
            ahead[j] = cont_width + width[j];
          end

          // from the first earlier start that is left
          taken = '0;
          room_taken = {room[10], room};
          ahead_taken = cont_width;
          for (int j = 3; j >= 0; j--) begin
            if (member[j] && !run_gone[b][j+1]) begin
              taken = run[j];
              room_taken = room_left[j];
              ahead_taken = ahead[j];
            end
          end

          if (run_source == 2'(b)) begin
            for (int j = 0; j < 4; j++) begin
              run_member[k][j] <= member[j] && !run_gone[b][j+1] && run_valid[b][k+1];
              run_length[k][j] <= run[j];
            end
            taken_before[k] <= taken;
            taken_through[k] <= taken + TAKEN_W'(run_size[b][k]);
            room_before[k] <= room_taken;
            width_before[k] <= ahead_taken;
            width_through[k] <= {2'd0, ahead_taken} + {1'b0, width_own};
          end
        end
      end
    end

    always_comb begin
      for (int k = 0; k < 4; k++) begin
        for (int j = 0; j < 4; j++) begin
          run_over[k][j] = t_limit_room[k][10] || (run_length[k][j] > t_limit_room[k]);
          run_nonempty[k][j] = run_length[k][j] != '0;
          run_open[k][j] = run_length[k][j][9:0] + {1'b0, t_length[k]};
        end
      end
    end

    // Once a start of the queue has closed, the closes after it follow from
    // the runs alone, so each first close is followed here and only the
    // first close is left to the decision.
    always_comb begin
      first_nonempty = '0;
      first_plain = '0;
      for (int f = 0; f < 4; f++) begin
        logic [3:0] last;
        last = 4'd1 << f;
        for (int k = f + 1; k < 4; k++) begin
          logic nonempty;
          logic plain;
          nonempty = 1'b0;
          plain = 1'b0;
          for (int j = 0; j < k; j++) begin
            if (last[j]) begin
              nonempty = run_nonempty[k][j];
              plain = run_nonempty[k][j] && run_over[k][j];
            end
          end
          if (run_member[k][f]) begin
            first_nonempty[k][f] = nonempty;
            first_plain[k][f] = plain;
            if (target_fence[k] ? nonempty : plain) begin
              last = 4'd1 << k;
            end
          end
        end
      end
    end
  end else begin : g_no_runs
    assign run_member = '0;
    assign taken_before = '0;
    assign taken_through = '0;
    assign room_before = '0;
    assign width_before = '0;
    assign width_through = '0;
    assign run_length = '0;
    assign run_over = '0;
    assign run_nonempty = '0;
    assign run_open = '0;
    assign first_nonempty = '0;
    assign first_plain = '0;
  end

  // A start completes a row when the DWs ahead of it on its queue and its
  // own pass a row boundary after the fill, which is the late operand of both adds.
  function automatic logic row_done(input logic [4:0] fill, input logic [4:0] ahead, input logic [6:0] through);
    logic [5:0] fill_ahead;
    logic [6:0] reach;
    fill_ahead = {1'b0, fill} + {1'b0, ahead};
    reach = {2'd0, fill} + through;
    return fill_ahead[5] ? (reach > 7'd63) : (reach > 7'd31);
  endfunction

  // starts
  // Each start is checked for both fence outcomes, and the tracker's late
  // fence picks one, which keeps the slot lookup off the credit compares.
  logic [3:0]        s_fit;
  logic [3:0]        s_adm_fit;
  logic [3:0]        s_close;
  logic [3:0][9:0]   s_open;
  logic [3:0][9:0]   s_top;
  logic [3:0][4:0]   s_fill;
  logic [3:0][TAKEN_W-1:0] s_space;
  logic [3:0][1:0]   s_fifo;
  logic [3:0][1:0]   s_stage;
  logic [3:0]        s_row;
  logic [3:0]        s_closed;      // it or an earlier start of the part on its queue closes

  always_comb begin
    logic [PORTS-1:0][3:0] port_stage;      // staging places of the part's starts so far
    logic [PORTS-1:0]      port_row;        // a start so far completes a row
    logic [PORTS-1:0][2:0] port_points;     // close points of the part's starts so far
    logic [3:0]            close_alone;     // it closes if no earlier start of its queue does
    logic [PORTS-1:0][2:0] port_rows;       // rows completed by the part's starts so far
    port_stage = '0;
    port_rows = '0;
    port_row = '0;
    port_points = '0;
    close_alone = '0;
    for (int k = 0; k < 4; k++) begin
      logic [3:0]  port_room;
      logic        after_cont;
      logic        same_port;
      logic [9:0]  open_in;
      logic [9:0]  top_in;
      logic [4:0]  fill_in;
      logic [1:0]  fifo_in;
      logic [1:0]  fifo_part;
      logic [10:0] room;
      logic [10:0] need;
      logic        nonempty;
      logic        over;
      logic [4:0]  fill_sum;
      logic        row;
      logic        space_fit;
      logic        row_fit;
      logic [6:0]  cont_sum;
      logic        row_own;
      logic        cont_row;
      logic        cont_trunc;
      logic        open_over;
      logic        open_some;
      logic        first;
      logic        early;
      logic [3:0]  stage_ok;
      logic        stage_plain;
      logic        stage_fenced;
      logic [2:0]  rows_ahead;
      logic [2:0]  closes_ahead;
      logic [5:0]  stage_left;
      logic [1:0]  extra_plain;
      logic [1:0]  extra_fenced;
      logic        fit_plain;
      logic        fit_fenced;
      logic [3:0]  stage_ahead;
      logic        row_ahead;
      logic [2:0]  points_ahead;
      logic        points_fit;
      logic        closes;
      logic        close_plain;
      logic [9:0]  open_plain;
      logic [9:0]  open_sum;

      port_room = room_at(stage_room, t_port[k+1]);
      after_cont = c_in && t_same_queue[0][k+1];
      same_port = c_in && t_same_port[0][k+1];
      open_in = after_cont ? c_open : base_open[k+1];
      top_in = after_cont ? c_top : base_top[k+1];
      fill_in = after_cont ? c_fill_sum[4:0] : base_fill[k+1];
      fifo_in = after_cont ? c_fifo : base_fifo[k+1];
      fifo_part = (after_cont && c_trunc) ? 2'd1 : 2'd0;

      // room left below the limit before this TLP, negative when the TLP alone passes it
      room = t_limit_room[k];

      if (LANES == 1) begin
        nonempty = open_in != 10'd0;
        over = room[10] || ({1'b0, open_in} > room);
        close_plain = nonempty && (over || base_pending[k+1]);
        open_sum = open_in + {1'b0, t_length[k]};
        s_space[k] = TAKEN_W'(t_length[k]);
        s_top[k] = top_in + {1'b0, t_length[k]};
        fill_sum = fill_in + t_width[k][4:0];

        // row completion, with the continuation's own fill taken in one add
        row_own = ({1'b0, base_fill[k+1]} + t_width[k]) > 6'd31;
        cont_sum = {2'd0, base_fill[0]} + t_cont_width[k];
        cont_row = c_row ? (cont_sum > 7'd63) : (cont_sum > 7'd31);
        row = after_cont ? cont_row : row_own;
      end else begin
        // The earlier starts of its queue go first. Their lengths are added
        // to the queue's figures unless one of them closes, and then only the
        // run from the last close is open. A continuation on the queue looks
        // up the same figures, so only its truncation and its DWs (in
        // width_before) are taken in. The limit compare is made on the lookup
        // and on each of the held part's figures, and the overlay match
        // selects after it.
        cont_trunc = after_cont && c_trunc;
        open_over = {2'd0, lookup[k+1][38:29]} > room_before[k][10:0];
        open_some = lookup[k+1][38:29] != 10'd0;
        for (int j = 0; j < 5; j++) begin
          if (overlay_hit[k+1][j]) begin
            open_over = {2'd0, h_open[j]} > room_before[k][10:0];
            open_some = h_open[j] != 10'd0;
          end
        end
        over = room_before[k][11] || (!cont_trunc && open_over);
        nonempty = (!cont_trunc && open_some) || (taken_before[k] != '0);
        close_plain = nonempty && (over || base_pending[k+1]);
        close_alone[k] = target_fence[k] ? nonempty : close_plain;
        open_sum = (cont_trunc ? 10'd0 : base_open[k+1]) + taken_through[k][9:0];
        first = 1'b0;
        for (int j = 0; j < k; j++) begin
          if (run_member[k][j] && close_alone[j] && !first) begin
            first = 1'b1;
            nonempty = first_nonempty[k][j];
            close_plain = first_plain[k][j];
          end
          if (run_member[k][j] && s_close[j]) begin
            open_sum = run_open[k][j];
          end
          if (run_member[k][j]) begin
            fifo_part = fifo_part + {1'b0, s_close[j]};
          end
        end
        fifo_in = base_fifo[k+1] + fifo_part;
        s_space[k] = taken_through[k];
        s_top[k] = top_in + taken_through[k][9:0];
        fill_sum = base_fill[k+1] + width_through[k][4:0];

        // row and space from the lookup and from each of the held part's
        // figures, selected after by the overlay match
        row = row_done(lookup[k+1][18:14], width_before[k], width_through[k]);
        space_fit = 11'(taken_through[k]) <= lookup[k+1][13:3];
        for (int j = 0; j < 5; j++) begin
          if (overlay_hit[k+1][j]) begin
            row = row_done(h_fill[j], width_before[k], width_through[k]);
            space_fit = 11'(taken_through[k]) + 11'(h_space[j]) <= lookup[k+1][13:3];
          end
        end
      end

      if (LANES == 1) begin
        need = 11'(s_space[k]) + 11'(base_taken[k+1]);
        space_fit = need <= base_space[k+1];
      end

      // The earlier starts of the part at the same port take staging places
      // and close points ahead of this one. The port's scheduler takes three
      // close points a beat (two closes and the in_close), so with more lanes
      // a part ends before a fourth.
      early = same_port && c_trunc;
      stage_ahead = '0;
      row_ahead = 1'b0;
      rows_ahead = '0;
      closes_ahead = '0;
      points_ahead = {2'd0, early};
      if (LANES > 1) begin
        for (int p = 0; p < PORTS; p++) begin
          if (t_port[k+1][p]) begin
            stage_ahead = port_stage[p];
            row_ahead = port_row[p];
            rows_ahead = port_rows[p];
            closes_ahead = port_points[p];
            points_ahead = points_ahead + port_points[p];
          end
        end
      end
      points_fit = (LANES == 1) || (points_ahead < 3'd3);
      row_fit = !(row && same_port && c_row) && !(row && row_ahead);

      // staging check, thresholds first and the late terms as a count
      if (LANES == 1) begin
        for (int v = 0; v < 4; v++) begin
          stage_ok[v] = ({3'd0, early} + 4'(v) + stage_ahead) <= port_room;
        end
        extra_plain = {1'b0, same_port && c_row} + {1'b0, row} + {1'b0, close_plain};
        extra_fenced = {1'b0, same_port && c_row} + {1'b0, row} + {1'b0, nonempty};
        stage_plain = stage_ok[extra_plain];
        stage_fenced = stage_ok[extra_fenced];
      end else begin
        // With more lanes the closes ahead come last, so the rows are taken
        // off the room first and the closes are counted against what is left.
        stage_left = {2'd0, port_room} - {5'd0, early} - {5'd0, same_port && c_row} - {5'd0, row}
                     - {3'd0, rows_ahead};
        stage_plain = !stage_left[5] && ({3'd0, closes_ahead} + {5'd0, close_plain} <= stage_left);
        stage_fenced = !stage_left[5] && ({3'd0, closes_ahead} + {5'd0, nonempty} <= stage_left);
      end
      fit_plain = (!close_plain || ((fifo_in != 2'd3) && points_fit)) && stage_plain;
      fit_fenced = (!nonempty || ((fifo_in != 2'd3) && points_fit)) && stage_fenced;

      // A fenced start always opens a frame of its own length, so the fence
      // selects between finished sums.
      closes = target_fence[k] ? nonempty : close_plain;
      s_close[k] = closes;
      s_adm_fit[k] = space_fit && row_fit && (target_fence[k] ? fit_fenced : fit_plain);
      s_fit[k] = s_adm_fit[k] && target_ok[k];
      open_plain = close_plain ? {1'b0, t_length[k]} : open_sum;
      s_open[k] = target_fence[k] ? {1'b0, t_length[k]} : open_plain;
      s_fill[k] = fill_sum;
      s_fifo[k] = fifo_part + {1'b0, s_close[k]};
      s_row[k] = row;
      s_stage[k] = {1'b0, row} + {1'b0, s_close[k]};
      s_closed[k] = closes;
      if (LANES > 1) begin
        for (int j = 0; j < k; j++) begin
          if (run_member[k][j] && s_closed[j]) begin
            s_closed[k] = 1'b1;
          end
        end
      end

      if (LANES > 1) begin
        for (int p = 0; p < PORTS; p++) begin
          if (t_range[k+1] && t_port[k+1][p]) begin
            port_stage[p] = port_stage[p] + {2'd0, row} + {3'd0, closes};
            port_row[p] = port_row[p] | row;
            port_rows[p] = port_rows[p] + {2'd0, row};
            port_points[p] = port_points[p] + {2'd0, closes};
          end
        end
      end
    end
  end

  // last segment in range on each queue
  always_comb begin
    for (int s = 0; s < 5; s++) begin
      t_last_queue[s] = t_range[s];
      for (int j = s + 1; j < 5; j++) begin
        if (t_range[j] && t_same_queue[j][s]) begin
          t_last_queue[s] = 1'b0;
        end
      end
    end
  end

  // Each segment's fit is registered on its own, and the part (every
  // remaining segment up to the first that does not fit) is formed from those
  // bits after the edge, which keeps the first-stop chain out of the decision.
  // A segment outside the part's range does not fit.
  logic [4:0] t_ok;               // not remaining, or in range and fits
  logic [4:0] t_block;            // in range and held for a slot or run entry

  always_comb begin
    logic [4:0] fit;
    fit = {s_fit, c_fit};
    for (int s = 0; s < 5; s++) begin
      t_ok[s] = !t_remain[s] || (t_range[s] && fit[s]);
    end
    t_block = t_range & {target_block, 1'b0};
  end

  // The results load every cycle. They belong to the held beat whenever it
  // is evaluated, because a hold is always followed by a recomputing cycle.
  logic [4:0] h_ok;
  logic [4:0] h_block;

  always_ff @(posedge clk) begin
    h_range <= t_range;
    h_ok <= t_ok;
    h_block <= t_block;
    h_last_queue <= t_last_queue;
    h_close <= s_close;
    h_open <= {s_open, c_open};
    h_top <= {s_top, c_top};
    h_fill <= {s_fill, c_fill_sum[4:0]};
    h_busy[0] <= c_busy;
    for (int k = 0; k < 4; k++) begin
      h_busy[k+1] <= !t_end[k+1];
    end
    h_space <= {s_space, TAKEN_W'(0)};
    h_fifo <= {s_fifo, 1'b0, c_trunc};
    h_stage <= {s_stage, c_stage};
    h_row <= {s_row, c_row};
  end

  // With one lane a queue has at most one start in a part, so its own close flag serves.
  if (LANES > 1) begin : g_closed
    always_ff @(posedge clk) begin
      h_closed <= s_closed;
    end
  end else begin : g_close
    assign h_closed = h_close;
  end

  // Staging the held part takes at each port, summed after the edge to keep
  // the adders off the decision. A port has the continuation and up to LANES
  // starts in a part, and which they are is registered with the part.
  logic [PORTS-1:0]        h_port_cont;
  logic [PORTS-1:0][3:0]   h_port_start;

  always_ff @(posedge clk) begin
    for (int p = 0; p < PORTS; p++) begin
      h_port_cont[p] <= t_range[0] && t_port[0][p];
      for (int k = 0; k < 4; k++) begin
        h_port_start[p][k] <= t_range[k+1] && t_port[k+1][p];
      end
    end
  end

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      logic [2:0] start_stage;
      start_stage = '0;
      for (int k = 0; k < 4; k++) begin
        if (LANES == 1) begin
          start_stage = start_stage | {1'b0, h_stage[k+1] & {2{h_port_start[p][k]}}};
        end else begin
          start_stage = start_stage + {1'b0, h_stage[k+1] & {2{h_port_start[p][k]}}};
        end
      end
      h_stage_total[p] = start_stage + {1'b0, h_stage[0] & {2{h_port_cont[p]}}};
    end
  end

  // ==========================================================================
  // HELD BEAT: PART AND HOLD
  // ==========================================================================

  logic       done;
  logic       tracker_stop;

  // A deadline report that reaches the figures of a queue of the part in its
  // go cycle or the one before is not in the part's figures, so the part
  // waits and is decided again. Both reports are in flops a cycle ahead, and
  // the pass of the part is registered with them.
  logic [4:0] d_deadline;
  logic [4:0] q_deadline_next;
  logic [4:0] d_deadline_next;
  logic [4:0] deadline_next;
  logic [4:0] held_remain_next;
  logic       pass;
  logic       pass_next;

  always_comb begin
    for (int s = 0; s < 5; s++) begin
      logic [4:0] qq;
      logic [4:0] dq;
      qq = q_seg_queue[s];
      dq = d_queue[s];
      q_deadline_next[s] = dl_hit[qq] || dl_report[qq];
      d_deadline_next[s] = dl_hit[dq] || dl_report[dq];
    end
    deadline_next = hold_load ? q_deadline_next : d_deadline_next;
    pass_next = evaluate_next && ((held_remain_next & t_range & deadline_next) == 5'd0);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      d_deadline <= '0;
      pass <= 1'b0;
    end else begin
      d_deadline <= deadline_next;
      pass <= pass_next;
    end
  end

  assign bubble_next = evaluate && !done;

  // part from the fit bits
  always_comb begin
    logic       stop;
    logic [4:0] ahead;
    ahead[0] = 1'b1;
    for (int s = 1; s < 5; s++) begin
      ahead[s] = ahead[s-1] && h_ok[s-1];
    end
    for (int s = 0; s < 5; s++) begin
      go[s] = pass && d_remain[s] && ahead[s] && h_ok[s];
    end
    done = pass && (&h_ok);
    stop = 1'b0;
    for (int s = 0; s < 5; s++) begin
      stop = stop || (ahead[s] && !h_ok[s] && h_block[s]);
    end
    tracker_stop = pass && stop;
  end

  assign start_go = go[4:1];
  assign hold_load = q_valid && (!d_valid || done);
  assign q_take = hold_load;
  assign release_beat = done;
  assign read_index = d_index;

  // A new hold for a slot or run asks every partition to close its frames once.
  logic blocked_last;
  logic close_all;

  assign close_all = tracker_stop && !blocked_last;

  always_ff @(posedge clk) begin
    if (reset) begin
      d_valid <= 1'b0;
      bubble <= 1'b0;
      d_remain <= '0;
      blocked_last <= 1'b0;
    end else begin
      if (hold_load) begin
        d_valid <= 1'b1;
        d_remain <= q_seg_valid;
      end else if (done) begin
        d_valid <= 1'b0;
        d_remain <= '0;
      end else if (evaluate) begin
        d_remain <= d_remain & ~go;
      end
      bubble <= bubble_next;
      if (evaluate) begin
        blocked_last <= tracker_stop;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (hold_load) begin
      d_index <= {8{q_index}};
      d_first <= q_seg_first;
      d_last <= q_seg_last;
      d_end <= q_seg_end;
      d_trunc <= q_cont_trunc;
      d_return <= q_cont_return;
      d_queue <= q_seg_queue;
      d_length <= q_seg_length;
    end
  end

  // ==========================================================================
  // TRACKER AND CLOSE-ALL CLOSES
  // ==========================================================================

  // A waiting close goes out on its own when no beat in the decision stages
  // touches its queue, or before the next start on the queue. Staging room is
  // kept for the held part's charges.
  // The queues both stages will hold are decoded ahead of the edge.
  logic [GQ-1:0] touched;
  logic [GQ-1:0] touched_next;

  always_comb begin
    if (hold_load) begin
      held_remain_next = q_seg_valid;
    end else if (done) begin
      held_remain_next = '0;
    end else if (evaluate) begin
      held_remain_next = d_remain & ~go;
    end else begin
      held_remain_next = d_remain;
    end
    touched_next = '0;
    for (int s = 0; s < 5; s++) begin
      if (held_remain_next[s]) begin
        touched_next[held_queue_next[s]] = 1'b1;
      end
      if (t_remain_next[s]) begin
        touched_next[t_queue_next[s]] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      touched <= '0;
    end else begin
      touched <= touched_next;
    end
  end

  // Queue state for the waiting closes is checked ahead of the edge as well.
  logic [GQ-1:0] close_ready;
  logic [GQ-1:0] close_ready_next;

  always_comb begin
    for (int q = 0; q < GQ; q++) begin
      close_ready_next[q] = pending_next[q] && (open_next[q] != 10'd0) && !busy_next[q]
                            && (fifo_next[q] != 2'd3) && !touched_next[q];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      close_ready <= '0;
    end else begin
      close_ready <= close_ready_next;
    end
  end

  // The in_close is the third close point of a beat, so it also waits while
  // the held part brings three to its port.
  always_comb begin
    close_now = '0;
    close_port = '0;
    for (int p = 0; p < PORTS; p++) begin
      logic [4:0] room;
      logic [2:0] points;
      logic       point_free;
      room = {1'b0, stage_free[p]};
      if (overlay) begin
        room = room - {2'd0, h_stage_total[p]};
      end
      points = {2'd0, h_port_cont[p] && h_fifo[0][0]};
      for (int k = 0; k < 4; k++) begin
        points = points + {2'd0, h_port_start[p][k] && h_close[k]};
      end
      point_free = (LANES == 1) || !overlay || (points < 3'd3);
      for (int q = p * QUEUES; q < (p + 1) * QUEUES; q++) begin
        if (close_ready[q] && !room[4] && (room != 5'd0) && !close_port[p] && point_free) begin
          close_now[q] = 1'b1;
          close_port[p] = 1'b1;
        end
      end
    end
  end

  // ==========================================================================
  // STATE UPDATE
  // ==========================================================================

  // Closes asked by the starts that go are set after the part, so they close
  // what the part wrote.
  logic [GQ-1:0] request_set;

  always_comb begin
    request_set = '0;
    for (int k = 0; k < 4; k++) begin
      if (go[k+1] && held_request[k]) begin
        request_set[held_request_queue[k]] = 1'b1;
      end
    end
  end

  // Space taken and given back by the part. With one lane a queue has at most
  // one start in a part, so its length is selected ahead of the go and not
  // summed after it. With more lanes the go selects the space taken up to the
  // last start of the queue that goes (h_space). The sums for the
  // continuation alone and for the whole part are made beside the go, which
  // only selects among them. A start that goes implies that a remaining
  // continuation goes too, because a part is a prefix.
  logic [GQ-1:0]       back_held;       // the held continuation gives DWs back on the queue
  logic [GQ-1:0]       cont_going;
  logic [GQ-1:0]       start_going;
  logic [GQ-1:0][10:0] taken_length;
  logic [GQ-1:0][10:0] back_dw;         // DWs the continuation gives back
  logic [GQ-1:0][10:0] part_dw;         // change of space by the whole part
  logic [GQ-1:0][10:0] space_none;
  logic [GQ-1:0][10:0] space_cont;
  logic [GQ-1:0][10:0] space_part;

  always_comb begin
    for (int q = 0; q < GQ; q++) begin
      back_held[q] = d_remain[0] && d_trunc && d_end[0] && d_select[0][q];
      cont_going[q] = go[0] && d_select[0][q];
      start_going[q] = 1'b0;
      taken_length[q] = '0;
      for (int k = 0; k < 4; k++) begin
        if ((LANES == 1) && h_range[k+1] && d_select[k+1][q]) begin
          taken_length[q] = taken_length[q] | {2'd0, d_length[k]};
        end
        if (go[k+1] && d_select[k+1][q]) begin
          start_going[q] = 1'b1;
        end
      end
      back_dw[q] = back_held[q] ? {2'd0, d_return} : 11'd0;
      part_dw[q] = back_dw[q] - taken_length[q];
      space_none[q] = space[q] + (row_return[q] ? 11'd32 : 11'd0);
      space_cont[q] = space_none[q] + back_dw[q];
      space_part[q] = space_none[q] + part_dw[q];
    end
  end

  always_comb begin
    for (int q = 0; q < GQ; q++) begin
      logic [9:0] behind;
      if (LANES == 1) begin
        if (start_going[q]) begin
          space_next[q] = space_part[q];
        end else if (cont_going[q]) begin
          space_next[q] = space_cont[q];
        end else begin
          space_next[q] = space_none[q];
        end
      end else begin
        logic [10:0] taken;
        taken = '0;
        for (int k = 0; k < 4; k++) begin
          if (go[k+1] && d_select[k+1][q]) begin
            taken = 11'(h_space[k+1]);
          end
        end
        space_next[q] = (cont_going[q] || start_going[q]) ? space_cont[q] - taken : space_none[q];
      end
      fifo_next[q] = fifo_used[q] - fifo_return[q];
      open_next[q] = open_dw[q];
      top_next[q] = top[q];
      fill_next[q] = fill[q];
      busy_next[q] = busy[q];
      pending_next[q] = pending[q] && (open_dw[q] != 10'd0);

      // A deadline report gives the end of the closed frame; the open frame
      // starts at the later of that end and the last close admission made.
      behind = top[q] - apply_end[q / QUEUES];
      if (dl_hit[q] && (behind < open_dw[q])) begin
        open_next[q] = behind;
      end

      if (close_now[q]) begin
        open_next[q] = '0;
        fifo_next[q] = fifo_next[q] + 2'd1;
        pending_next[q] = 1'b0;
      end

      for (int s = 0; s < 5; s++) begin
        if (go[s] && d_select[s][q]) begin
          if (s == 0) begin
            if (d_trunc && d_end[0]) begin
              fifo_next[q] = fifo_next[q] + 2'd1;
            end
          end else begin
            if (h_close[s-1]) begin
              fifo_next[q] = fifo_next[q] + 2'd1;
              pending_next[q] = 1'b0;
            end
          end
          open_next[q] = h_open[s];
          top_next[q] = h_top[s];
          fill_next[q] = h_fill[s];
          busy_next[q] = h_busy[s];
        end
      end

      if (request_set[q] || close_all) begin
        pending_next[q] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int q = 0; q < GQ; q++) begin
        space[q] <= 11'd1024;
        fifo_used[q] <= '0;
        open_dw[q] <= '0;
        top[q] <= '0;
        fill[q] <= '0;
      end
      busy <= '0;
      pending <= '0;
      for (int p = 0; p < PORTS; p++) begin
        stage_free[p] <= 4'd8;
      end
    end else begin
      for (int q = 0; q < GQ; q++) begin
        space[q] <= space_next[q];
        fifo_used[q] <= fifo_next[q];
        open_dw[q] <= open_next[q];
        top[q] <= top_next[q];
        fill[q] <= fill_next[q];
      end
      busy <= busy_next;
      pending <= pending_next;

      for (int p = 0; p < PORTS; p++) begin
        logic [3:0] stage_next;
        stage_next = stage_free[p] + stage_return[p] - {3'd0, close_port[p]};
        for (int s = 0; s < 5; s++) begin
          if (go[s] && (d_queue[s][4:3] == 2'(p))) begin
            stage_next = stage_next - {2'd0, h_stage[s]};
          end
        end
        stage_free[p] <= stage_next;
      end
    end
  end


  // ==========================================================================
  // PARTS
  // ==========================================================================

  always_comb begin
    part_valid = '0;
    part_seg_valid = '0;
    part_seg_first = '0;
    part_seg_last = '0;
    part_seg_queue = '0;
    part_seg_end = '0;
    part_seg_close = '0;
    part_seg_fence = '0;
    part_seg_tag = '0;
    part_seg_trunc = '0;
    part_close = '0;
    for (int p = 0; p < PORTS; p++) begin
      int lane;
      if (d_queue[0][4:3] == 2'(p)) begin
        part_seg_valid[p][0] = go[0];
        part_seg_first[p][0] = d_first[0];
        part_seg_last[p][0] = d_last[0];
        part_seg_queue[p][0] = d_queue[0][2:0];
        part_seg_end[p][0] = d_end[0];
        part_seg_trunc[p][0] = d_trunc;
      end
      // starts of the port in DW order, one lane each
      lane = 1;
      for (int k = 0; k < 4; k++) begin
        if (h_range[k+1] && (d_queue[k+1][4:3] == 2'(p))) begin
          part_seg_valid[p][lane] = go[k+1];
          part_seg_first[p][lane] = d_first[k+1];
          part_seg_last[p][lane] = d_last[k+1];
          part_seg_queue[p][lane] = d_queue[k+1][2:0];
          part_seg_end[p][lane] = d_end[k+1];
          part_seg_close[p][lane] = h_close[k];
          part_seg_fence[p][lane] = held_fence[k];
          part_seg_tag[p][lane] = held_tag[k];
          if (lane < LANES) begin
            lane = lane + 1;
          end
        end
      end
      part_close[p] = close_now[p*QUEUES +: QUEUES];
      part_valid[p] = (|part_seg_valid[p]) || (|part_close[p]);
    end
  end

  // EVENTS AND STATUS
  always_ff @(posedge clk) begin
    if (reset) begin
      event_admitted <= '0;
      status_closing <= 1'b0;
      status_blocked <= 1'b0;
    end else begin
      event_admitted <= 3'(go[1]) + 3'(go[2]) + 3'(go[3]) + 3'(go[4]);
      status_closing <= |pending;
      status_blocked <= blocked_last;
    end
  end

  // ==========================================================================
  // ASSERTIONS
  // ==========================================================================
  // The checks start once reset has been seen, because a random start state
  // breaks the invariants until then.
  logic checks_on = 1'b0;

  always_ff @(posedge clk) begin
    if (reset) begin
      checks_on <= 1'b1;
    end
  end

  logic [PORTS-1:0][1:0] rows_now;
  logic [PORTS-1:0][2:0] starts_now;
  logic [PORTS-1:0][2:0] points_now;

  always_comb begin
    rows_now = '0;
    for (int s = 0; s < 5; s++) begin
      if (go[s] && h_row[s]) begin
        rows_now[d_queue[s][4:3]] = rows_now[d_queue[s][4:3]] + 2'd1;
      end
    end
  end

  // starts and close points that reach each port this cycle
  always_comb begin
    starts_now = '0;
    for (int p = 0; p < PORTS; p++) begin
      points_now[p] = {2'd0, close_port[p]};
    end
    if (go[0] && d_trunc && d_end[0]) begin
      points_now[d_queue[0][4:3]] = points_now[d_queue[0][4:3]] + 3'd1;
    end
    for (int k = 0; k < 4; k++) begin
      if (go[k+1]) begin
        starts_now[d_queue[k+1][4:3]] = starts_now[d_queue[k+1][4:3]] + 3'd1;
        if (h_close[k]) begin
          points_now[d_queue[k+1][4:3]] = points_now[d_queue[k+1][4:3]] + 3'd1;
        end
      end
    end
  end

  // Registers made a cycle ahead must match what the current stage holds.
  function automatic logic [38:0] queue_state_now(input logic [GQ-1:0] select);
    logic [38:0] value;
    value = '0;
    for (int q = 0; q < GQ; q++) begin
      if (select[q]) begin
        value = value | {open_dw[q], top[q], fill[q], space[q], fifo_used[q], pending[q]};
      end
    end
    return value;
  endfunction

  function automatic logic [GQ-1:0] touched_now();
    logic [GQ-1:0] value;
    value = '0;
    for (int s = 0; s < 5; s++) begin
      if (d_valid && d_remain[s]) begin
        value[d_queue[s]] = 1'b1;
      end
      if (t_remain[s]) begin
        value[t_queue[s]] = 1'b1;
      end
    end
    return value;
  endfunction

  function automatic logic [2:0] stage_sum(input logic [1:0] port);
    logic [2:0] sum;
    sum = '0;
    for (int s = 0; s < 5; s++) begin
      if (h_range[s] && (d_queue[s][4:3] == port)) begin
        sum = sum + {1'b0, h_stage[s]};
      end
    end
    return sum;
  endfunction

  // lengths and DWs of the segments that go on a queue
  function automatic logic [10:0] going_length(input int q);
    logic [10:0] sum;
    sum = '0;
    for (int k = 0; k < 4; k++) begin
      if (go[k+1] && d_select[k+1][q]) begin
        sum = sum + {2'd0, d_length[k]};
      end
    end
    return sum;
  endfunction

  function automatic logic [4:0] going_fill(input int q);
    logic [4:0] sum;
    sum = '0;
    for (int s = 0; s < 5; s++) begin
      if (go[s] && d_select[s][q]) begin
        sum = sum + d_last[s] - d_first[s] + 5'd1;
      end
    end
    return sum;
  endfunction

  // lengths and DWs of the target's starts ahead of a start on its queue
  function automatic logic [TAKEN_W-1:0] taken_now(input int k);
    logic [TAKEN_W-1:0] sum;
    sum = '0;
    for (int j = 0; j < k; j++) begin
      if (t_range[j+1] && t_same_queue[j+1][k+1]) begin
        sum = sum + TAKEN_W'(t_length[j]);
      end
    end
    return sum;
  endfunction

  function automatic logic [4:0] width_now(input int k);
    logic [4:0] sum;
    sum = (t_range[0] && t_same_queue[0][k+1]) ? t_cont_step[4:0] : 5'd0;
    for (int j = 0; j < k; j++) begin
      if (t_range[j+1] && t_same_queue[j+1][k+1]) begin
        sum = sum + t_width[j][4:0];
      end
    end
    return sum;
  endfunction

  logic settled;
  logic [PORTS-1:0][9:0] limit_last;

  always_ff @(posedge clk) begin
    limit_last <= frame_limit;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      settled <= 1'b0;
    end else begin
      settled <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset && settled && checks_on) begin
      assert (overlay == evaluate)
        else $error("overlay flag differs from the held beat's evaluation");
      assert (pass == (evaluate && ((d_remain & h_range & d_deadline) == 5'd0)))
        else $error("registered pass of the held part differs from its deadline reports");
      assert (t_remain == (bubble ? d_remain : (q_valid ? q_seg_valid : 5'd0)))
        else $error("target segments differ from the stage they come from");
      for (int k = 0; k < 4; k++) begin
        if (t_remain[k+1]) begin
          assert (t_width[k] == {1'b0, t_last[k+1]} - {1'b0, t_first[k+1]} + 6'd1
                  && t_cont_width[k] == {2'd0, t_last[0]} + 7'd1 + {1'b0, t_width[k]})
            else $error("DW count of target start %0d differs from its fields", k);
        end
      end
      for (int k = 0; k < 4; k++) begin
        if (t_remain[k+1] && (frame_limit == limit_last)) begin
          assert (t_limit_room[k] == {1'b0, frame_limit[t_queue[k+1][4:3]]} - {2'd0, t_length[k]})
            else $error("limit room of target start %0d differs from its length", k);
        end
      end
      assert (t_remain == 5'd0 || t_cont_step == {1'b0, t_last[0]} + 6'd1)
        else $error("continuation step of the target differs from its last DW");
      if (t_remain != 5'd0) begin
        assert (t_queue == (bubble ? d_queue : q_seg_queue) && t_length == (bubble ? d_length : q_seg_length)
                && t_first == (bubble ? d_first : q_seg_first) && t_last == (bubble ? d_last : q_seg_last))
          else $error("target fields differ from the stage they come from");
      end
      for (int s = 0; s < 5; s++) begin
        for (int j = 0; j < 5; j++) begin
          assert (t_same_queue[s][j] == (t_queue[s] == t_queue[j]) && t_same_port[s][j] == (t_queue[s][4:3] == t_queue[j][4:3]))
            else $error("target queue matches differ from its queues");
        end
        assert (t_port[s] == (4'd1 << t_queue[s][4:3]))
          else $error("target port of segment %0d differs from its queue", s);
      end
      for (int k = 0; k < 4; k++) begin
        if ((LANES > 1) && t_range[k+1]) begin
          assert (taken_before[k] == taken_now(k) && taken_through[k] == taken_now(k) + TAKEN_W'(t_length[k])
                  && room_before[k] == {t_limit_room[k][10], t_limit_room[k]} - {1'b0, taken_now(k)}
                  && width_before[k] == width_now(k)
                  && width_through[k] == {2'd0, width_now(k)} + {1'b0, t_width[k]})
            else $error("queue run figures of target start %0d differ from its earlier starts", k);
          for (int j = 0; j < k; j++) begin
            assert (run_member[k][j] == (t_range[j+1] && t_same_queue[j+1][k+1]))
              else $error("queue run member %0d of target start %0d differs from its queues", j, k);
          end
        end
        if ((LANES > 1) && t_range[0] && t_range[k+1] && t_same_queue[0][k+1]) begin
          assert (base_open[0] == base_open[k+1] && base_fill[0] == base_fill[k+1] && base_fifo[0] == base_fifo[k+1])
            else $error("figures of the continuation and of start %0d differ on one queue", k);
        end
      end
      for (int q = 0; q < GQ; q++) begin
        assert (close_ready[q] == (pending[q] && (open_dw[q] != 10'd0) && !busy[q] && (fifo_used[q] != 2'd3) && !touched[q]))
          else $error("waiting close of queue %0d checked against stale state", q);
      end
      assert (touched == touched_now())
        else $error("queues held by the decision stages differ from their segments");
      for (int p = 0; p < PORTS; p++) begin
        assert (!evaluate || (h_stage_total[p] == stage_sum(2'(p))))
          else $error("staging total of port %0d differs from the held part", p);
      end
      for (int s = 0; s < 5; s++) begin
        if (t_remain[s]) begin
          assert (lookup[s] == queue_state_now(bubble ? d_select[s] : q_seg_select[s]))
            else $error("queue lookup of segment %0d is stale", s);
        end
        for (int j = 0; j < 5; j++) begin
          assert (overlay_hit[s][j] == (overlay && h_range[j] && h_last_queue[j] && (d_queue[j] == q_seg_queue[s])))
            else $error("overlay match %0d/%0d is stale", s, j);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset && checks_on) begin
      for (int q = 0; q < GQ; q++) begin
        assert (space[q] <= 11'd1024)
          else $error("space of queue %0d above 1024 DW", q);
        assert (space_next[q] == space[q] + (row_return[q] ? 11'd32 : 11'd0)
                + ((go[0] && d_trunc && d_end[0] && d_select[0][q]) ? {2'd0, d_return} : 11'd0)
                - going_length(q))
          else $error("space of queue %0d after the part differs from what went", q);
        assert (fill_next[q] == fill[q] + going_fill(q))
          else $error("fill of queue %0d after the part differs from what went", q);
      end
      for (int p = 0; p < PORTS; p++) begin
        assert (stage_free[p] <= 4'd8)
          else $error("staging credit of port %0d above eight", p);
        assert (rows_now[p] <= 2'd1)
          else $error("part completes more than one row at port %0d", p);
        assert (int'(starts_now[p]) <= LANES)
          else $error("part takes %0d starts at port %0d, more than its lanes", starts_now[p], p);
        assert (points_now[p] <= 3'd3)
          else $error("part brings %0d close points to port %0d, more than three", points_now[p], p);
      end
    end
  end

endmodule

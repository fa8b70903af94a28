-- CONSTANTS

const
  REQS: 2;
  WRITES: 3;                   -- posted writes of each requester
  SLOTS: 1;
  RUNS: 2;
  QUEUES: 2;                   -- queue q sits in port q
  LANES: 2;                    -- TLP starts a beat

  -- Run tags count modulo RUN_TAGS (2 to the tag width). The design needs
  -- RUN_TAGS > RUNS - 1 + the head lag, checked by "tag covers the waiting runs".
  RUN_TAGS: 4;

  HEAD_DELAY: 3;               -- table write to the scheduler's compare: ord_head, distribution, pin flop
  SEGMENT_DELAY: 1;            -- admission to the port's open frame, shorter than the design's
  SENT_DELAY: 1;               -- frame pick to sent_count, shorter than the design's
  HEAD_LAG: 1;                 -- runs a slot may retire while the ports still see an older head

  -- With 1 a part that extends a run in the cycle that run retires keeps it.
  -- With 0 the retire and the extension are merged without that bypass.
  RETIRE_BYPASS: 1;

  -- The retire scan reads a head run's end and queue in one cycle, the sent
  -- count of that queue in the next, compares them in the third and retires
  -- in the fourth. With 1 an extension of the only run in the second cycle
  -- cancels the compare, as in the first and third. With 0 it does not.
  SCAN_CANCEL: 1;

  TOTAL: REQS * WRITES;
  NOBODY: REQS;

-- TYPES

type
  Req: 0..REQS-1;
  LaneReq: 0..REQS;            -- NOBODY for an empty lane
  SeqNo: 0..WRITES-1;
  WriteCount: 0..WRITES;
  Slot: 0..SLOTS-1;
  RunIndex: 0..RUNS-1;
  RunCount: 0..RUNS;
  Tag: 0..RUN_TAGS-1;
  Ghost: 0..TOTAL;             -- run number without wrap, for the checks only
  Queue: 0..QUEUES-1;
  Count: 0..TOTAL;
  Index: 0..TOTAL-1;
  Lane: 0..LANES-1;
  LaneCount: 0..LANES;
  HeadStage: 0..HEAD_DELAY-1;
  SegmentStage: 0..SEGMENT_DELAY-1;
  SentStage: 0..SENT_DELAY-1;
  QueueMask: 0..3;             -- one bit a queue

  Segment: record
    req: Req;
    seq: SeqNo;
    queue: Queue;
    fence: boolean;
    slot: Slot;
    tag: Tag;
    ghost: Ghost;
  end;

  Part: record
    segments: array [Lane] of Segment;
    count: LaneCount;
    close: array [Queue] of boolean;   -- in_close after the part's segments
  end;

  Tlp: record
    req: Req;
    seq: SeqNo;
    fence: boolean;
    slot: Slot;
    tag: Tag;
    ghost: Ghost;
    first: boolean;
  end;

  QueueStore: record
    tlps: array [Index] of Tlp;
    count: Count;
    open_from: Count;
  end;

  RunEntry: record
    queue: Queue;
    last: Count;
  end;

  SlotEntry: record
    used: boolean;
    owner: Req;
    runs: array [RunIndex] of RunEntry;
    run_count: RunCount;
    next_tag: Tag;
    next_ghost: Ghost;
  end;

  Sent: record
    valid: boolean;
    tlps: Count;
  end;

  Beat: record
    req: array [Lane] of LaneReq;
    queue: array [Lane] of Queue;
    next: LaneCount;           -- first lane not yet admitted
  end;

  HeadView: record
    tag: array [Slot] of Tag;
    ghost: array [Slot] of Ghost;
  end;

  ScanRead: record
    valid: boolean;
    last: Count;
    queue: Queue;
  end;

-- STATE

var
  written: array [Req] of WriteCount;
  held: boolean;
  beat: Beat;
  close_all: boolean;

  slots: array [Slot] of SlotEntry;
  admitted: array [Queue] of Count;
  sent_count: array [Queue] of Count;

  segment_pipe: array [SegmentStage] of Part;
  head_pipe: array [HeadStage] of HeadView;
  sent_pipe: array [SentStage] of array [Queue] of Sent;

  store: array [Queue] of QueueStore;

  sent_upto: array [Req] of WriteCount;

  -- retire scan, one visit of a slot in flight at a time
  scan_read: array [Slot] of ScanRead;
  scan_reached: array [Slot] of boolean;
  scan_retire: array [Slot] of boolean;

-- FUNCTIONS

function head_tag(s: Slot): Tag;
begin
  return (slots[s].next_tag + RUN_TAGS - slots[s].run_count) % RUN_TAGS;
end;

function head_ghost(s: Slot): Ghost;
begin
  return slots[s].next_ghost - slots[s].run_count;
end;

procedure clear_part(var part: Part);
begin
  undefine part.segments;
  part.count := 0;
  for q: Queue do
    part.close[q] := false;
  endfor;
end;

procedure clear_sent(var report: array [Queue] of Sent);
begin
  for q: Queue do
    report[q].valid := false;
    undefine report[q].tlps;
  endfor;
end;

procedure port_close(q: Queue);
begin
  store[q].open_from := store[q].count;
end;

-- PORT ARRIVAL

procedure port_arrival(part: Part);
begin
  for l: Lane do
    if l < part.count then
      alias g: part.segments[l]; s: store[g.queue] do

        -- admission closes before a fenced write whose queue holds an open frame
        if g.fence then
          port_close(g.queue);
        endif;
        s.tlps[s.count].req := g.req;
        s.tlps[s.count].seq := g.seq;
        s.tlps[s.count].fence := g.fence;
        if g.fence then
          s.tlps[s.count].slot := g.slot;
          s.tlps[s.count].tag := g.tag;
          s.tlps[s.count].ghost := g.ghost;
        else
          undefine s.tlps[s.count].slot;
          undefine s.tlps[s.count].tag;
          undefine s.tlps[s.count].ghost;
        endif;
        s.tlps[s.count].first := s.open_from = s.count;
        s.count := s.count + 1;
      endalias;
    endif;
  endfor;
  for q: Queue do
    if part.close[q] then
      port_close(q);
    endif;
  endfor;
end;

-- PORT SEND

procedure port_send(q: Queue; var report: Sent);
var
  length: Count;
  done: boolean;
begin
  alias s: store[q] do
    length := 0;
    done := false;
    for i: Index do
      if !done & i < s.open_from & (i = 0 | !s.tlps[i].first) then
        if s.tlps[i].seq != sent_upto[s.tlps[i].req] then
          error "posted write sent ahead of an earlier one";
        endif;
        sent_upto[s.tlps[i].req] := sent_upto[s.tlps[i].req] + 1;
        length := length + 1;
      else
        done := true;
      endif;
    endfor;
    for i: Index do
      if i + length < s.count then
        s.tlps[i] := s.tlps[i + length];
      else
        undefine s.tlps[i];
      endif;
    endfor;
    s.count := s.count - length;
    s.open_from := s.open_from - length;
    report.valid := true;
    report.tlps := length;
  endalias;
end;

function may_send(q: Queue): boolean;
begin
  if store[q].open_from = 0 then
    return false;
  endif;
  if !store[q].tlps[0].fence then
    return true;
  endif;
  return head_pipe[HEAD_DELAY-1].tag[store[q].tlps[0].slot] = store[q].tlps[0].tag;
end;

-- INITIAL STATE

procedure initialize();
begin
  for r: Req do
    written[r] := 0;
    sent_upto[r] := 0;
  endfor;
  held := false;
  undefine beat;
  close_all := false;
  for s: Slot do
    slots[s].used := false;
    undefine slots[s].owner;
    undefine slots[s].runs;
    slots[s].run_count := 0;
    slots[s].next_tag := 0;
    slots[s].next_ghost := 0;
  endfor;
  for q: Queue do
    admitted[q] := 0;
    sent_count[q] := 0;
    undefine store[q].tlps;
    store[q].count := 0;
    store[q].open_from := 0;
  endfor;
  for i: SegmentStage do
    clear_part(segment_pipe[i]);
  endfor;
  for i: HeadStage do
    for s: Slot do
      head_pipe[i].tag[s] := 0;
      head_pipe[i].ghost[s] := 0;
    endfor;
  endfor;
  for i: SentStage do
    clear_sent(sent_pipe[i]);
  endfor;
  for s: Slot do
    scan_read[s].valid := false;
    undefine scan_read[s].last;
    undefine scan_read[s].queue;
    scan_reached[s] := false;
    scan_retire[s] := false;
  endfor;
end;

startstate "reset"
begin
  initialize();
end;

-- ONE CORE CYCLE

ruleset
  lane0: LaneReq; queue0: Queue;
  lane1: LaneReq; queue1: Queue;
  deadline: QueueMask;
  stall: QueueMask
do
  rule "cycle"
    -- new beat only when none is held, and empty lanes carry no queue choice
    (held -> (lane0 = NOBODY & queue0 = 0 & lane1 = NOBODY & queue1 = 0))
    & (lane0 = NOBODY -> (queue0 = 0 & lane1 = NOBODY))
    & (lane1 = NOBODY -> queue1 = 0)
    & (lane0 != NOBODY -> written[lane0] < WRITES)
    & (lane1 != NOBODY -> written[lane1] + (lane0 = lane1 ? 1 : 0) < WRITES)
    -- a deadline only closes a non-empty open frame, a stall only holds a sendable frame
    & forall q: Queue do
        ((deadline / (q = 0 ? 1 : 2)) % 2 = 1 -> store[q].open_from < store[q].count)
        & ((stall / (q = 0 ? 1 : 2)) % 2 = 1 -> may_send(q))
      endforall
  ==>
  var
    part: Part;
    report: array [Queue] of Sent;
    table: array [Slot] of SlotEntry;
    counts: array [Queue] of Count;
    extended: array [Slot] of boolean;
    retire: array [Slot] of boolean;
    scan_read_next: array [Slot] of ScanRead;
    scan_reached_next: array [Slot] of boolean;
    scan_retire_next: array [Slot] of boolean;
    found: boolean;
    free_found: boolean;
    s: Slot;
    r: Req;
    q: Queue;
    fenced: boolean;
    blocked: boolean;
    head: HeadView;
  begin

    -- LATCH BEAT
    if !held & lane0 != NOBODY then
      held := true;
      beat.req[0] := lane0;
      beat.queue[0] := queue0;
      beat.req[1] := lane1;
      beat.queue[1] := queue1;
      beat.next := 0;
    endif;

    -- RETIRE FROM THE SCAN'S LAST STAGE
    for i: Slot do
      retire[i] := scan_retire[i];
      extended[i] := false;
    endfor;

    -- TRACKER AND ADMISSION, LANES IN ORDER
    table := slots;
    counts := admitted;
    clear_part(part);
    blocked := false;
    if held then
      for l: Lane do
        if !blocked & l >= beat.next & beat.req[l] != NOBODY then
          r := beat.req[l];
          q := beat.queue[l];
          found := false;
          free_found := false;
          for i: Slot do
            if table[i].used & table[i].owner = r then
              found := true;
              s := i;
            endif;
          endfor;
          if !found then
            for i: Slot do
              if !table[i].used & !free_found then
                free_found := true;
                s := i;
              endif;
            endfor;
          endif;

          fenced := false;
          if !found then
            if !free_found then
              blocked := true;
            endif;
          elsif table[s].runs[table[s].run_count - 1].queue != q then
            if table[s].run_count = RUNS then
              blocked := true;
            else
              fenced := true;
            endif;
          endif;

          if !blocked then
            counts[q] := counts[q] + 1;
            if !found then
              table[s].used := true;
              table[s].owner := r;
              table[s].run_count := 1;
              table[s].runs[0].queue := q;
              table[s].runs[0].last := counts[q];
            elsif fenced then
              part.close[table[s].runs[table[s].run_count - 1].queue] := true;
              table[s].runs[table[s].run_count].queue := q;
              table[s].runs[table[s].run_count].last := counts[q];
              table[s].run_count := table[s].run_count + 1;
            else
              table[s].runs[table[s].run_count - 1].last := counts[q];
              if table[s].run_count = 1 then
                extended[s] := true;
              endif;
            endif;
            if !found | fenced then
              table[s].next_tag := (table[s].next_tag + 1) % RUN_TAGS;
              table[s].next_ghost := table[s].next_ghost + 1;
            endif;

            part.segments[part.count].req := r;
            part.segments[part.count].seq := written[r];
            part.segments[part.count].queue := q;
            part.segments[part.count].fence := fenced;
            part.segments[part.count].slot := s;
            part.segments[part.count].tag := (table[s].next_tag + RUN_TAGS - 1) % RUN_TAGS;
            part.segments[part.count].ghost := table[s].next_ghost - 1;
            if !fenced then
              undefine part.segments[part.count].slot;
              undefine part.segments[part.count].tag;
              undefine part.segments[part.count].ghost;
            endif;
            part.count := part.count + 1;
            written[r] := written[r] + 1;
            beat.next := l + 1;
          endif;
        endif;
      endfor;

      -- close-all goes down once, behind every segment admitted before it
      if blocked then
        if !close_all then
          for i: Queue do
            part.close[i] := true;
          endfor;
        endif;
        close_all := true;
      else
        held := false;
        undefine beat;
        close_all := false;
      endif;
    endif;

    -- SCAN STAGES, FROM REGISTERED STATE
    -- A slot is visited again only after its last visit has left the scan.
    for i: Slot do
      scan_retire_next[i] := scan_reached[i] & !extended[i];
      scan_reached_next[i] := scan_read[i].valid
                              & sent_count[scan_read[i].queue] >= scan_read[i].last
                              & !(SCAN_CANCEL = 1 & extended[i]);
      undefine scan_read_next[i];
      scan_read_next[i].valid := false;
      if !scan_read[i].valid & !scan_reached[i] & !scan_retire[i]
         & slots[i].run_count > 0 & !extended[i] then
        scan_read_next[i].valid := true;
        scan_read_next[i].last := slots[i].runs[0].last;
        scan_read_next[i].queue := slots[i].runs[0].queue;
      endif;
    endfor;

    -- MERGE RETIRE INTO THE TABLE
    for i: Slot do
      if retire[i] & !(RETIRE_BYPASS = 1 & extended[i]) then
        if slots[i].run_count = 1 & RETIRE_BYPASS = 0 then
          table[i].used := false;
          table[i].run_count := 0;
        else
          for k: RunIndex do
            if k < table[i].run_count - 1 then
              table[i].runs[k] := table[i].runs[k + 1];
            endif;
          endfor;
          table[i].run_count := table[i].run_count - 1;
          if table[i].run_count = 0 then
            table[i].used := false;
          endif;
        endif;
        for k: RunIndex do
          if k >= table[i].run_count then
            undefine table[i].runs[k];
          endif;
        endfor;
        if !table[i].used then
          undefine table[i].owner;
        endif;
      endif;
    endfor;

    -- HEAD TAG PIPELINE
    for i: Slot do
      head.tag[i] := head_tag(i);
      head.ghost[i] := head_ghost(i);
    endfor;

    -- PORTS: PICK, DEADLINE, ARRIVAL
    for i: Queue do
      report[i].valid := false;
      undefine report[i].tlps;
      if may_send(i) & (stall / (i = 0 ? 1 : 2)) % 2 = 0 then
        port_send(i, report[i]);
      endif;
      if (deadline / (i = 0 ? 1 : 2)) % 2 = 1 then
        port_close(i);
      endif;
    endfor;
    port_arrival(segment_pipe[SEGMENT_DELAY-1]);

    -- SENT COUNTS
    for i: Queue do
      if sent_pipe[SENT_DELAY-1][i].valid then
        sent_count[i] := sent_count[i] + sent_pipe[SENT_DELAY-1][i].tlps;
      endif;
    endfor;

    -- CLOCK EDGE
    slots := table;
    scan_read := scan_read_next;
    scan_reached := scan_reached_next;
    scan_retire := scan_retire_next;
    admitted := counts;
    for i: SegmentStage do
      if i < SEGMENT_DELAY - 1 then
        segment_pipe[SEGMENT_DELAY-1-i] := segment_pipe[SEGMENT_DELAY-2-i];
      endif;
    endfor;
    segment_pipe[0] := part;
    for i: HeadStage do
      if i < HEAD_DELAY - 1 then
        head_pipe[HEAD_DELAY-1-i] := head_pipe[HEAD_DELAY-2-i];
      endif;
    endfor;
    head_pipe[0] := head;
    for i: SentStage do
      if i < SENT_DELAY - 1 then
        sent_pipe[SENT_DELAY-1-i] := sent_pipe[SENT_DELAY-2-i];
      endif;
    endfor;
    sent_pipe[0] := report;
  endrule;
endruleset;

-- END OF A ROUND

rule "round complete"
  forall r: Req do sent_upto[r] = WRITES endforall
  & forall s: Slot do !slots[s].used endforall
  & forall i: SentStage do forall q: Queue do !sent_pipe[i][q].valid endforall endforall
==>
begin
  initialize();
endrule;

-- PROPERTIES

invariant "one slot per requester"
  forall i: Slot do forall j: Slot do
    (i != j & slots[i].used & slots[j].used) -> slots[i].owner != slots[j].owner
  endforall endforall;

invariant "every unsent write is tracked"
  forall r: Req do
    sent_upto[r] < written[r] -> exists s: Slot do slots[s].used & slots[s].owner = r endexists
  endforall;

invariant "head lag"
  forall s: Slot do head_ghost(s) - head_pipe[HEAD_DELAY-1].ghost[s] <= HEAD_LAG endforall;

invariant "tag covers the waiting runs"
  forall q: Queue do
    (store[q].open_from > 0 & store[q].tlps[0].fence)
    -> store[q].tlps[0].ghost - head_pipe[HEAD_DELAY-1].ghost[store[q].tlps[0].slot] < RUN_TAGS
  endforall;

liveness "every posted write is sent"
  forall r: Req do sent_upto[r] = WRITES endforall;

cover "close-all while the slot is taken"
  held & close_all;

cover "run table full"
  exists s: Slot do slots[s].run_count = RUNS endexists;

cover "two writes of one requester in a beat"
  exists i: SegmentStage do
    segment_pipe[i].count = 2 & segment_pipe[i].segments[0].req = segment_pipe[i].segments[1].req
  endexists;

cover "fenced frame waits at a stale head"
  exists q: Queue do
    store[q].open_from > 0 & store[q].tlps[0].fence
    & head_pipe[HEAD_DELAY-1].ghost[store[q].tlps[0].slot] < head_ghost(store[q].tlps[0].slot)
  endexists;

-- variant 0 is the design; 1 pair grant removed, 2 done before the last response,
-- 3 issue counted against requests in flight instead of free slots
const
  VARIANT: 0;
  NP: 3;
  NSLOT: 2;
  NREQ: 3;
  SKID: 2;
  QDEPTH: 2;
  SELF: 0;

type
  part: scalarset(NP);
  slot: 0..NSLOT-1;
  count: 0..NREQ;
  seqn: 0..NREQ-1;
  row: 0..1;

  request: record
    src: part;
    dst: part;
    tag: slot;
    seq: seqn;
  end;

  word: record
    src: part;
    dst: part;
    tag: slot;
    last: boolean;
    seq: seqn;
  end;

  request_fifo: record
    n: 0..SKID;
    e: array [0..SKID-1] of request;
  end;

  queue: record
    n: 0..QDEPTH;
    e: array [0..QDEPTH-1] of request;
    next_row: row;
  end;

  word_fifo: record
    n: 0..SKID;
    e: array [0..SKID-1] of word;
  end;

  slot_entry: record
    st: enum {Free, Wait, Half, Full};
    srv: part;
    seq: seqn;
  end;

  output_lock: record
    held: boolean;
    src: part;
  end;

var
  phase: array [part] of enum {Compute, Writing, Done};
  issued: array [part] of count;
  taken: array [part] of count;
  rob: array [part] of array [slot] of slot_entry;
  head: array [part] of slot;
  tail: array [part] of slot;
  req_in: array [part] of request_fifo;
  server_queue: array [part] of queue;
  rsp_in: array [part] of word_fifo;
  lock: array [part] of output_lock;

-- fifo helpers
procedure pop_request(var f: request_fifo);
begin
  for i: 0..SKID-2 do
    f.e[i] := f.e[i+1];
  end;
  undefine f.e[SKID-1];
  f.n := f.n - 1;
end;

procedure pop_queue(var q: queue);
begin
  for i: 0..QDEPTH-2 do
    q.e[i] := q.e[i+1];
  end;
  undefine q.e[QDEPTH-1];
  q.n := q.n - 1;
end;

procedure pop_word(var f: word_fifo);
begin
  for i: 0..SKID-2 do
    f.e[i] := f.e[i+1];
  end;
  undefine f.e[SKID-1];
  f.n := f.n - 1;
end;

function in_network(p: part): 0..NSLOT;
var n: 0..NSLOT;
begin
  n := 0;
  for s: slot do
    if rob[p][s].st = Wait | rob[p][s].st = Half then
      n := n + 1;
    end;
  end;
  return n;
end;

function half_pending(p: part): boolean;
begin
  return exists s: slot do rob[p][s].st = Half end;
end;

function can_issue(p: part): boolean;
begin
  if phase[p] != Compute | issued[p] = NREQ | req_in[p].n = SKID then
    return false;
  end;
  if VARIANT = 3 then
    return in_network(p) < NSLOT;
  end;
  return rob[p][tail[p]].st = Free;
end;

function nothing_in_flight(): boolean;
begin
  return forall p: part do
    req_in[p].n = 0 & server_queue[p].n = 0 & rsp_in[p].n = 0 & !lock[p].held
    & forall s: slot do rob[p][s].st = Free end
  end;
end;

startstate "reset"
begin
  for p: part do
    phase[p] := Done;
    issued[p] := 0;
    taken[p] := 0;
    for s: slot do
      undefine rob[p][s];
      rob[p][s].st := Free;
    end;
    head[p] := 0;
    tail[p] := 0;
    undefine req_in[p];
    req_in[p].n := 0;
    undefine server_queue[p];
    server_queue[p].n := 0;
    server_queue[p].next_row := 0;
    undefine rsp_in[p];
    rsp_in[p].n := 0;
    undefine lock[p];
    lock[p].held := false;
  end;
end;

-- sequencer command after the barrier
ruleset update_group: boolean do
  rule "start group"
    forall p: part do phase[p] = Done end
  ==>
  begin
    for p: part do
      issued[p] := 0;
      taken[p] := 0;
      if update_group then
        phase[p] := Writing;
      else
        phase[p] := Compute;
      end;
    end;
  end;
end;

-- client issues into its crossbar input
ruleset p: part; d: part do
  rule "issue"
    can_issue(p) & (SELF = 1 | d != p)
  ==>
  begin
    req_in[p].e[req_in[p].n].src := p;
    req_in[p].e[req_in[p].n].dst := d;
    req_in[p].e[req_in[p].n].tag := tail[p];
    req_in[p].e[req_in[p].n].seq := issued[p];
    req_in[p].n := req_in[p].n + 1;
    rob[p][tail[p]].st := Wait;
    rob[p][tail[p]].srv := d;
    rob[p][tail[p]].seq := issued[p];
    tail[p] := (tail[p] + 1) % NSLOT;
    issued[p] := issued[p] + 1;
  end;
end;

-- crossbar request output into the server queue
ruleset i: part do
  rule "route request"
    req_in[i].n > 0 & server_queue[req_in[i].e[0].dst].n < QDEPTH
  ==>
  var s: part;
  begin
    s := req_in[i].e[0].dst;
    if phase[s] = Writing then
      error "request reaches a partition in an update group";
    end;
    server_queue[s].e[server_queue[s].n] := req_in[i].e[0];
    server_queue[s].n := server_queue[s].n + 1;
    pop_request(req_in[i]);
  end;
end;

-- server reads one row into its response register and crossbar input
ruleset s: part do
  rule "answer word"
    server_queue[s].n > 0 & rsp_in[s].n < SKID
  ==>
  var r: request;
  begin
    if phase[s] = Writing then
      error "halo bank read in an update group";
    end;
    r := server_queue[s].e[0];
    rsp_in[s].e[rsp_in[s].n].src := s;
    rsp_in[s].e[rsp_in[s].n].dst := r.src;
    rsp_in[s].e[rsp_in[s].n].tag := r.tag;
    rsp_in[s].e[rsp_in[s].n].seq := r.seq;
    rsp_in[s].e[rsp_in[s].n].last := server_queue[s].next_row = 1;
    rsp_in[s].n := rsp_in[s].n + 1;
    if server_queue[s].next_row = 1 then
      server_queue[s].next_row := 0;
      pop_queue(server_queue[s]);
    else
      server_queue[s].next_row := 1;
    end;
  end;
end;

-- crossbar output grant and client port
ruleset o: part; i: part do
  rule "grant response word"
    rsp_in[i].n > 0 & rsp_in[i].e[0].dst = o
    & (VARIANT = 1 | !lock[o].held | lock[o].src = i)
  ==>
  var w: word;
  var e: slot_entry;
  begin
    w := rsp_in[i].e[0];
    pop_word(rsp_in[i]);
    if w.last then
      undefine lock[o];
      lock[o].held := false;
    else
      lock[o].held := true;
      lock[o].src := i;
    end;

    if phase[o] != Compute then
      error "response at a client that is not computing";
    end;
    e := rob[o][w.tag];
    if !w.last then
      if half_pending(o) then
        error "word 0 while word 1 of another link is expected";
      end;
      if e.st != Wait then
        error "word 0 for a slot that waits for none";
      end;
    else
      if e.st != Half then
        error "word 1 without its word 0";
      end;
    end;
    if e.srv != w.src | e.seq != w.seq then
      error "response carries another request's link";
    end;
    if w.last then
      rob[o][w.tag].st := Full;
    else
      rob[o][w.tag].st := Half;
    end;
  end;
end;

-- engine takes responses in request order
ruleset p: part do
  rule "engine takes response"
    rob[p][head[p]].st = Full
  ==>
  begin
    if rob[p][head[p]].seq != taken[p] then
      error "response delivered out of request order";
    end;
    undefine rob[p][head[p]];
    rob[p][head[p]].st := Free;
    head[p] := (head[p] + 1) % NSLOT;
    taken[p] := taken[p] + 1;
  end;
end;

ruleset p: part do
  rule "group done"
    (phase[p] = Compute & issued[p] = NREQ & (taken[p] = NREQ | VARIANT = 2))
    | phase[p] = Writing
  ==>
  begin
    phase[p] := Done;
  end;
end;

invariant "barrier: nothing in flight when every partition is done"
  (forall p: part do phase[p] = Done end) -> nothing_in_flight();

liveness "every group can complete"
  forall p: part do phase[p] = Done end;
